"""Top chain list of the ECO design: the frozen top's, with each partition crossing at the length of
the ECO partition's chain. The top's netlist and its own flops do not change.

Run as: top_chains.py TOP_CHAINS FROZEN_PARTITION_CHAINS ECO_PARTITION_CHAINS OUT
"""

import re
import sys
from pathlib import Path

HEADER = re.compile(r"^chain (\d+) length (\d+)")
CROSSING = re.compile(r"^(  partition \S+ scan_in\[(\d+)\] scan_out\[\d+\] length )(\d+)( inverting ([01]))?$")


def fail(message):
    sys.exit(f"top chains: {message}")


def partition_lengths(path):
    """{chain: length} from a partition's chain list, checked against the flops it lists."""
    lengths, listed = {}, {}
    current = None
    for line in Path(path).read_text().splitlines():
        header = HEADER.match(line)
        if header:
            current = int(header.group(1))
            lengths[current] = int(header.group(2))
            listed[current] = 0
        elif line.startswith("  ") and current is not None:
            listed[current] += 1
        elif line.strip():
            fail(f"{path}: cannot read '{line}'")
    if not lengths or lengths != listed:
        fail(f"{path}: the chain lengths {lengths} do not match the flops listed {listed}")
    return lengths


def main():
    if len(sys.argv) != 5:
        fail(__doc__.strip().splitlines()[-1])
    top, frozen_path, eco_path, out = sys.argv[1:]
    frozen = partition_lengths(frozen_path)
    eco = partition_lengths(eco_path)
    if sorted(frozen) != sorted(eco):
        fail(f"the frozen partition has chains {sorted(frozen)} and the ECO partition {sorted(eco)}")
    lines = []
    changed = 0
    for line in Path(top).read_text().splitlines():
        crossing = CROSSING.match(line)
        if crossing:
            chain, length = int(crossing.group(2)), int(crossing.group(3))
            if length != frozen[chain]:
                fail(f"{top} crosses partition chain {chain} at length {length}, "
                     f"and the frozen partition's is {frozen[chain]}")
            line = crossing.group(1) + str(eco[chain])
            if crossing.group(4):
                line += f" inverting {eco[chain] % 2}"
            changed += eco[chain] != length
        lines.append(line)
    Path(out).write_text("\n".join(lines) + "\n")
    print(f"top chains: {changed} partition crossings take the ECO partition's new lengths")


if __name__ == "__main__":
    main()
