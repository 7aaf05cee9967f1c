#!/usr/bin/env python3
"""Cut the signal pins of a block abstract out of its obstructions.

OpenROAD's write_abstract_lef -bloat_occupied_layers blocks each occupied
layer with one rectangle over the whole block, pins included, so the
detailed router of the level above finds no access point on them
(DRT-0073). This script rewrites the abstract with each signal pin cut out
of the obstruction of its own layer: the pin grown by one track pitch on
every side, and carried out through the obstruction's edge where the pin
touches the block's outline, so that a wire can leave the pin outward.
Supply pins stay covered; the level above joins them by its power grid.

    abstract_cutouts.py IN.lef OUT.lef     write the cut abstract
    abstract_cutouts.py --check LEF        fail if an obstruction covers a
                                           signal pin or its way out

The output file is generated; it says so in a comment at its top.
"""
import re
import sys

# Track pitches of the kit's routing layers (um), as in the flow's
# make_tracks; a layer that is not listed here stops the script.
PITCH = {"M1": 0.036, "M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048,
         "M6": 0.064, "M7": 0.064, "M8": 0.080, "M9": 0.080}
EPS = 1e-6


def fail(message):
    print(f"abstract-cutouts: {message}", file=sys.stderr)
    sys.exit(1)


def parse(lines):
    """Return the macro's size, its signal pins' rectangles by layer, and
    the line span and rectangles of its OBS section by layer."""
    size = None
    pins = []
    obs_span = None
    obs = {}
    pin_name = None
    pin_use = None
    pin_rects = []
    layer = None
    section = None
    for number, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        key = words[0]
        if key == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif key == "PIN":
            section, pin_name, pin_use, pin_rects = "pin", words[1], None, []
        elif key == "USE" and section == "pin":
            pin_use = words[1]
        elif key == "END" and section == "pin" and len(words) > 1 and words[1] == pin_name:
            pins.append((pin_name, pin_use, pin_rects))
            section = None
        elif key == "OBS":
            section, obs_span = "obs", [number, None]
        elif key == "END" and section == "obs" and len(words) == 1:
            obs_span[1] = number
            section = None
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            rect = tuple(float(value) for value in words[1:5])
            if section == "pin":
                pin_rects.append((layer, rect))
            elif section == "obs":
                obs.setdefault(layer, []).append(rect)
            else:
                fail(f"line {number + 1}: RECT outside a pin or OBS section")
        elif key in ("POLYGON", "VIA"):
            fail(f"line {number + 1}: {key} is not handled")
    if size is None:
        fail("no SIZE statement")
    if obs_span is None or obs_span[1] is None:
        fail("no complete OBS section")
    signal = [(name, rects) for name, use, rects in pins
              if use not in ("POWER", "GROUND")]
    if not signal:
        fail("no signal pin")
    return size, signal, obs_span, obs


def cutout(layer, rect, size, obs_rects):
    """The pin grown by one pitch, carried past the obstruction where the
    pin touches the outline."""
    if layer not in PITCH:
        fail(f"no track pitch for layer {layer}")
    pitch = PITCH[layer]
    x1, y1, x2, y2 = rect
    width, height = size
    low_x = min(r[0] for r in obs_rects) - 1.0
    low_y = min(r[1] for r in obs_rects) - 1.0
    high_x = max(r[2] for r in obs_rects) + 1.0
    high_y = max(r[3] for r in obs_rects) + 1.0
    cut = [x1 - pitch, y1 - pitch, x2 + pitch, y2 + pitch]
    if y1 <= EPS:
        cut[1] = low_y
    if x1 <= EPS:
        cut[0] = low_x
    if y2 >= height - EPS:
        cut[3] = high_y
    if x2 >= width - EPS:
        cut[2] = high_x
    return tuple(cut)


def overlaps(a, b):
    return a[0] < b[2] - EPS and b[0] < a[2] - EPS and a[1] < b[3] - EPS and b[1] < a[3] - EPS


def subtract(rect, cut):
    """rect minus cut, as up to four rectangles."""
    if not overlaps(rect, cut):
        return [rect]
    x1, y1, x2, y2 = rect
    cx1, cy1, cx2, cy2 = max(cut[0], x1), max(cut[1], y1), min(cut[2], x2), min(cut[3], y2)
    pieces = []
    if cy1 > y1 + EPS:
        pieces.append((x1, y1, x2, cy1))
    if cy2 < y2 - EPS:
        pieces.append((x1, cy2, x2, y2))
    if cx1 > x1 + EPS:
        pieces.append((x1, cy1, cx1, cy2))
    if cx2 < x2 - EPS:
        pieces.append((cx2, cy1, x2, cy2))
    return pieces


def cuts_by_layer(size, signal, obs):
    cuts = {}
    for name, rects in signal:
        if not rects:
            fail(f"pin {name} has no shape")
        for layer, rect in rects:
            if layer not in obs:
                continue
            cuts.setdefault(layer, []).append((name, cutout(layer, rect, size, obs[layer])))
    return cuts


def check(path):
    lines = open(path).read().splitlines()
    size, signal, _, obs = parse(lines)
    cuts = cuts_by_layer(size, signal, obs)
    covered = []
    for layer, entries in cuts.items():
        for name, cut in entries:
            if any(overlaps(cut, rect) for rect in obs[layer]):
                covered.append(name)
    pins = len(signal)
    if covered:
        for name in covered[:10]:
            print(f"abstract-cutouts: {path}: obstruction covers signal pin {name} or its way out")
        print(f"abstract-cutouts: {len(covered)} of {pins} signal pins covered, FAILED")
        return 1
    print(f"abstract-cutouts: {path}: {pins} signal pins, none covered by an obstruction, PASS")
    return 0


def rewrite(source, target):
    lines = open(source).read().splitlines()
    size, signal, (first, last), obs = parse(lines)
    cuts = cuts_by_layer(size, signal, obs)
    body = []
    for layer, rects in obs.items():
        for _, cut in cuts.get(layer, []):
            rects = [piece for rect in rects for piece in subtract(rect, cut)]
        body.append(f"    LAYER {layer} ;")
        body.extend(f"     RECT  {r[0]:.3f} {r[1]:.3f} {r[2]:.3f} {r[3]:.3f} ;" for r in rects)
    header = [f"# Generated by scripts/abstract_cutouts.py from {source}: do not edit."]
    out = header + lines[:first + 1] + body + lines[last:]
    with open(target, "w") as handle:
        handle.write("\n".join(out) + "\n")
    count = sum(len(entries) for entries in cuts.values())
    print(f"abstract-cutouts: {target}: {count} pin shapes cut out of the obstructions")


def main(argv):
    if len(argv) == 3 and argv[1] == "--check":
        return check(argv[2])
    if len(argv) == 3:
        rewrite(argv[1], argv[2])
        return check(argv[2])
    fail("usage: abstract_cutouts.py IN.lef OUT.lef | --check LEF")


if __name__ == "__main__":
    sys.exit(main(sys.argv))
