#!/usr/bin/env python3
"""Chain lengths of the top, by group, from the chain table of the scan trace.

Usage: chain_lengths.py CHAINS_TXT

Reads the table that scripts/scan_trace.tcl writes for the top (make
scan-sim-top) and prints the flops per chain of each group that the chip
integration notes give: chains 12b to 12b + 11 of bank b, the top's own
chains 96 to 126 on clk, and chain 127 on ctl_clk; then the total and the
longest. It fails on a missing, unparsed or untraced chain.
"""
import sys

BANK_CHAINS = 12
BANKS = 8
TOP_FIRST, CONTROL_CHAIN = 96, 127


def main(path):
    lengths = {}
    unchained = None
    with open(path) as table:
        for line in table:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain" and len(words) == 5:
                chain, length, traced = int(words[1]), int(words[2]), words[4]
                if traced != "1":
                    sys.exit(f"chain-lengths: chain {chain} was not traced clean")
                lengths[chain] = length
            elif words[0] == "unchained" and len(words) == 2:
                unchained = int(words[1])
            else:
                sys.exit(f"chain-lengths: unparsed line: {line.rstrip()}")
    missing = [c for c in range(CONTROL_CHAIN + 1) if c not in lengths]
    if missing or unchained is None or len(lengths) != CONTROL_CHAIN + 1:
        sys.exit(f"chain-lengths: {path} lacks chains {missing} or its unchained count")

    def span(chains):
        values = [lengths[c] for c in chains]
        return f"{min(values)} to {max(values)} flops, {sum(values)} in all"

    for bank in range(BANKS):
        first = BANK_CHAINS * bank
        print(f"chain-lengths: bank {bank}, chains {first} to {first + BANK_CHAINS - 1}: "
              f"{span(range(first, first + BANK_CHAINS))}")
    print(f"chain-lengths: all bank chains 0 to {TOP_FIRST - 1}: {span(range(TOP_FIRST))}")
    print(f"chain-lengths: top clk chains {TOP_FIRST} to {CONTROL_CHAIN - 1}: "
          f"{span(range(TOP_FIRST, CONTROL_CHAIN))}")
    print(f"chain-lengths: ctl_clk chain {CONTROL_CHAIN}: {lengths[CONTROL_CHAIN]} flops")
    longest = max(lengths.values())
    print(f"chain-lengths: {sum(lengths.values())} flops on {len(lengths)} chains, the longest "
          f"{longest} (chain {min(c for c in lengths if lengths[c] == longest)}), {unchained} on no chain")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    main(sys.argv[1])
