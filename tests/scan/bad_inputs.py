"""Bad inputs for the ECO design's scan flush, each made to fail it.

Run as: bad_inputs.py ECO_NETLIST ECO_CHAINS FROZEN_CHAINS OUT_DIR
Writes OUT_DIR/without_new.txt, the ECO chain list without the flops that the frozen list lacks, and
OUT_DIR/swapped_links.v, the ECO netlist with the scan inputs of the second and fourth of those flops
swapped, so that the chain skips two of them and they shift among themselves.
"""

import re
import sys
from pathlib import Path

HEADER = re.compile(r"^chain (\d+) length (\d+)(.*)$")


def fail(message):
    sys.exit(f"bad inputs: {message}")


def chain_names(path):
    return [line.strip() for line in Path(path).read_text().splitlines() if line.startswith("  ")]


def main():
    if len(sys.argv) != 5:
        fail(__doc__.strip().splitlines()[1])
    netlist, eco_chains, frozen_chains, out = sys.argv[1:]
    out = Path(out)
    frozen = set(chain_names(frozen_chains))
    new = [name for name in chain_names(eco_chains) if name not in frozen]
    if len(new) < 4:
        fail(f"{eco_chains} has {len(new)} flops that {frozen_chains} lacks, and the cases need four")

    # chain list without the new flops, each header at its chain's new length
    chains = []
    for line in Path(eco_chains).read_text().splitlines():
        header = HEADER.match(line)
        if header:
            chains.append([header, []])
        elif line.startswith("  ") and line.strip() not in new:
            chains[-1][1].append(line)
    lines = []
    for header, members in chains:
        lines.append(f"chain {header.group(1)} length {len(members)}{header.group(3)}")
        lines += members
    (out / "without_new.txt").write_text("\n".join(lines) + "\n")

    # netlist with the scan inputs of two new flops swapped
    text = Path(netlist).read_text()
    nets = []
    spans = []
    for name in (new[1], new[3]):
        plain = name.replace("\\", "")
        match = re.search(r"^ SDFH\w+ (?:\\" + re.escape(plain) + r" |" + re.escape(plain) + r")\s*\((.*?)\);",
                          text, re.M | re.S)
        if not match:
            fail(f"{netlist} has no scan flop {plain}")
        pin = re.search(r"\.SI\(([^()]*)\)", match.group(1))
        if not pin:
            fail(f"{plain} has no SI connection in {netlist}")
        nets.append(pin.group(1))
        spans.append((match.start(1) + pin.start(1), match.start(1) + pin.end(1)))
    if nets[0] == nets[1]:
        fail("the two scan inputs are on one net")
    (first, second) = sorted(zip(spans, reversed(nets)))
    text = text[:first[0][0]] + first[1] + text[first[0][1]:second[0][0]] + second[1] + text[second[0][1]:]
    (out / "swapped_links.v").write_text(text)
    print(f"bad inputs: {len(new)} new flops left out of the list; SI of {new[1]} and {new[3]} swapped")


if __name__ == "__main__":
    main()
