# Latency figures against their bounds

import re
import sys

FIGURE = re.compile(r"^FIGURE ([a-z_]+) ([0-9]+(\.[0-9]+)?)$")


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: latency_check.py BUILD 'NAME=MOST NAME>=LEAST ...' LOG [MORE_LOGS]")
    build = sys.argv[1]
    logs = sys.argv[3:]
    prefix = "latency-%s:" % build
    faults = []

    # read the bounds, an upper bound as NAME=MOST and a lower one as NAME>=LEAST
    bounds = {}
    lower = set()
    for item in sys.argv[2].split():
        name, _, value = item.partition("=")
        if name.endswith(">"):
            name = name[:-1]
            lower.add(name)
        try:
            bounds[name] = float(value)
        except ValueError:
            sys.exit("%s FAIL, unparsed bound '%s'" % (prefix, item))
    if not bounds:
        sys.exit("%s FAIL, no bounds given" % prefix)

    # collect the figures of each log, which must end in a pass
    worst = {}
    printed = set()
    for path in logs:
        try:
            lines = open(path, errors="replace").read().splitlines()
        except OSError as error:
            faults.append("cannot read %s: %s" % (path, error.strerror))
            continue
        run = path.rsplit("/", 1)[-1].removesuffix(".log")
        seen = {}
        for number, line in enumerate(lines, 1):
            if not line.startswith("FIGURE"):
                continue
            match = FIGURE.match(line.strip())
            if not match:
                faults.append("unparsed line %s:%d: '%s'" % (path, number, line))
                continue
            name, value = match.group(1), float(match.group(2))
            if name in seen:
                faults.append("%s prints %s twice" % (path, name))
            seen[name] = value
            printed.add(name)
            print("%s %s (%s)" % (prefix, line.strip(), run))
            if name not in bounds:
                print("%s %s has no bound, not judged" % (prefix, name))
            elif name not in worst or (value < worst[name][0] if name in lower else value > worst[name][0]):
                worst[name] = (value, run)
        verdicts = [line.strip() for line in lines if line.startswith("BENCH ")]
        if verdicts != ["BENCH PASS"]:
            faults.append("%s has %s in place of one BENCH PASS line" % (path, verdicts or "no verdict"))
        errors = [line for line in lines if "%Error" in line]
        if errors:
            faults.append("%s reports %d errors, first: %s" % (path, len(errors), errors[0]))

    # judge the worst value of each figure, the largest or for a lower bound the smallest
    for name, bound in bounds.items():
        if name not in printed:
            faults.append("no FIGURE %s line in %s" % (name, ", ".join(logs)))
            continue
        value, run = worst[name]
        if name in lower:
            met = value >= bound
            print("%s %s %g (%s) against the lower bound of %g: %s" % (prefix, name, value, run, bound, "met" if met else "MISSED"))
            if not met:
                faults.append("%s is %g, under the bound of %g" % (name, value, bound))
            continue
        verdict = "met" if value <= bound else "MISSED"
        print("%s %s %g (%s) against the bound of %g: %s" % (prefix, name, value, run, bound, verdict))
        if value > bound:
            faults.append("%s is %g, over the bound of %g" % (name, value, bound))

    for fault in faults:
        print("%s FAIL, %s" % (prefix, fault))
    if faults:
        sys.exit(1)
    print("%s PASS, every figure within its bound" % prefix)


main()
