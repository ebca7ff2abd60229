"""Give the ECO netlist's flops the register names of the frozen netlist.

Synthesis names a flop after one of the wires that its output drives. In the
delay lines and accumulator rings of some lanes, the patched RTL made Yosys
pick a wide alias instead (ring_imag[0][66] for ring_imag[3][0]), so that a
name can stand for another register in each netlist. A flop whose D pin is
another flop's QN is one step down a chain, so we key every flop by the head
of its chain and its distance from it, and rename the ECO flops to the frozen
names of the same key. Flops that only the ECO has keep their names.

    python3 eco/register_names.py FROZEN.v ECO.v OUT.v
"""

import re
import sys

CELL = re.compile(r"^(\s*)(DFF\w+)(\s+)(\\\S+|\w+)(\s*\()(.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def read_flops(path):
    text = open(path).read()
    flops = {}
    for match in CELL.finditer(text):
        pins = dict(PIN.findall(match.group(6)))
        flops[match.group(4)] = (pins["D"], pins["QN"])
    return text, flops


def chain_keys(flops):
    driver = {qn: name for name, (d, qn) in flops.items()}
    keys = {}
    for name in flops:
        steps = 0
        head = name
        while flops[head][0] in driver and steps <= len(flops):
            head = driver[flops[head][0]]
            steps += 1
        if steps > len(flops):
            sys.exit(f"flop {name} lies on a loop of direct flop connections")
        keys[name] = (head, steps)
    return keys


def main(frozen_path, eco_path, out_path):
    _, frozen = read_flops(frozen_path)
    text, eco = read_flops(eco_path)
    frozen_by_key = {key: name for name, key in chain_keys(frozen).items()}
    eco_keys = chain_keys(eco)

    renames = {}
    for name, (head, steps) in eco_keys.items():
        frozen_name = frozen_by_key.get((head, steps))
        if frozen_name is None:
            if name in frozen:
                sys.exit(f"{name} is in both netlists but at different places in its chain")
            continue
        if frozen_name != name:
            renames[name] = frozen_name

    final_names = [renames.get(name, name) for name in eco]
    if len(set(final_names)) != len(final_names):
        sys.exit("renaming would give two flops one name")

    def rename(match):
        name = renames.get(match.group(4), match.group(4))
        return match.group(1) + match.group(2) + match.group(3) + name + match.group(5) + match.group(6) + ");"

    with open(out_path, "w") as out:
        out.write(CELL.sub(rename, text))
    added = sorted(set(final_names) - set(frozen))
    print(f"{len(renames)} flops renamed, {len(added)} flops only in the ECO netlist:")
    for name in added:
        print(f"  {name}")


if __name__ == "__main__":
    main(*sys.argv[1:])
