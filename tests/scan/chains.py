"""Scan elements of a netlist in chain order, from the scan stage's chain reports, for the flush bench.

Run as: chains.py OUT_DIR NETLIST CHAIN_REPORT [PARTITION_NETLIST PARTITION_CHAIN_REPORT]
"""

import re
import sys
from pathlib import Path

CHAINS = 8

HEADER = re.compile(r"^chain (\d+) length (\d+)(?: wire \d+)?(?: lockups (\d+))?(?: inverting ([01]))?$")
LOCKUP = re.compile(r"^  lockup (\S+)$")
PARTITION = re.compile(
    r"^  partition (\S+) scan_in\[(\d+)\] scan_out\[(\d+)\] length (\d+)(?: inverting ([01]))?$")
FLOP = re.compile(r"^  (\S+)$")


def fail(message):
    sys.exit(f"scan chains: {message}")


def parse_netlist(path):
    """Module name, port declarations and {instance: cell} of the netlist's first module."""
    text = Path(path).read_text()
    module = re.search(r"^module (\S+)", text, re.M)
    if not module:
        fail(f"{path} has no module")
    end = text.find("\nendmodule", module.end())
    body = text[module.end():end]
    ports = re.findall(r"^ (input|output|inout) (?:\[(\d+):(\d+)\] )?(\S+);", body, re.M)
    cells = {}
    for cell, name in re.findall(r"^ (\w+) (\\\S+ |\w+) ?\(", body, re.M):
        cells[name.strip().lstrip("\\")] = cell
    return module.group(1), ports, cells


def parse_report(path):
    """{chain: (header, [(kind, name, fields)])} in report order."""
    chains = {}
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        header = HEADER.match(line)
        lockup = LOCKUP.match(line)
        partition = PARTITION.match(line)
        flop = FLOP.match(line)
        if header:
            current = int(header.group(1))
            if current in chains:
                fail(f"{path} line {number}: chain {current} appears twice")
            chains[current] = (header.groups(), [])
        elif current is None:
            fail(f"{path} line {number}: no chain header before this line")
        elif lockup:
            chains[current][1].append(("lockup", lockup.group(1).replace("\\", ""), None))
        elif partition:
            chains[current][1].append(("partition", partition.group(1).replace("\\", ""), partition.groups()))
        elif flop:
            chains[current][1].append(("flop", flop.group(1).replace("\\", ""), None))
        else:
            fail(f"{path} line {number}: cannot read '{line}'")
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{path} lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    return chains


def reference(path, name):
    """Hierarchical reference to an instance, escaping names that are not plain identifiers."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return f"{path}.{name}"
    return f"{path}.\\{name} "


def flop_elements(chain, entries, cells, where, path, label):
    """Scan flops of one chain's flop lines, checked against the netlist."""
    elements = []
    for kind, name, _ in entries:
        if kind != "flop":
            continue
        cell = cells.get(name)
        if cell is None:
            fail(f"chain {chain}: {name} is not an instance of {where}")
        if not cell.startswith("SDFH"):
            fail(f"chain {chain}: {name} is a {cell}, not a scan flop")
        elements.append(("flop", reference(path, name) + ".QN", label + name))
    return elements


def scan_flops(cells):
    return {name for name, cell in cells.items() if cell.startswith("SDFH")}


def plain_flops(cells):
    """Flip-flops without a scan input, which no chain can reach."""
    return sorted(name for name, cell in cells.items() if cell.startswith(("DFF", "ASYNC_DFF")))


def main():
    if len(sys.argv) not in (4, 6):
        fail(__doc__.strip().splitlines()[-1])
    out = Path(sys.argv[1])
    module, ports, cells = parse_netlist(sys.argv[2])
    report = parse_report(sys.argv[3])
    partition = None
    if len(sys.argv) == 6:
        partition_module, _, partition_cells = parse_netlist(sys.argv[4])
        partition = (partition_module, partition_cells, parse_report(sys.argv[5]))

    # Every flop of each netlist is a scan flop.
    for where, netlist_cells in [(module, cells)] + ([(partition[0], partition[1])] if partition else []):
        plain = plain_flops(netlist_cells)
        if plain:
            fail(f"{where} has {len(plain)} flops with no scan input, on no chain: {', '.join(plain[:6])}")

    # Every scan flop of each netlist is on exactly one chain of its report.
    listed = [name for _, entries in report.values() for kind, name, _ in entries if kind == "flop"]
    if sorted(listed) != sorted(scan_flops(cells)):
        fail(f"{sys.argv[3]} lists {len(listed)} flops ({len(set(listed))} distinct), "
             f"and {module} has {len(scan_flops(cells))} scan flops")
    if partition:
        partition_module, partition_cells, partition_report = partition
        inner = [name for _, entries in partition_report.values() for kind, name, _ in entries]
        if sorted(inner) != sorted(scan_flops(partition_cells)):
            fail(f"{sys.argv[5]} lists {len(inner)} flops ({len(set(inner))} distinct), "
                 f"and {partition_module} has {len(scan_flops(partition_cells))} scan flops")
        for chain, (header, entries) in partition_report.items():
            if any(kind != "flop" for kind, _, _ in entries):
                fail(f"{sys.argv[5]} chain {chain} has crossings")
            if int(header[1]) != len(entries):
                fail(f"{sys.argv[5]} chain {chain}: length {header[1]}, and {len(entries)} flops listed")

    # The first element is the scan_in port and the last the scan_out port.
    chains = []
    crossed = set()
    for chain in range(CHAINS):
        header, entries = report[chain]
        elements = [("source", f"scan_in[{chain}]", f"scan_in[{chain}]")]
        own = 0
        visited = set()
        for kind, name, fields in entries:
            if kind == "flop":
                elements += flop_elements(chain, [(kind, name, fields)], cells, module, "dut", "")
                own += 1
            elif kind == "lockup":
                cell = cells.get(name)
                if cell is None or not cell.startswith("DLL"):
                    fail(f"chain {chain}: lockup {name} is a {cell}, not a latch open while the clock is low")
                elements.append(("pass", reference("dut", name) + ".Q", name))
            else:
                if partition is None:
                    fail(f"chain {chain}: {name} is a partition crossing, and no partition netlist was given")
                partition_module, partition_cells, partition_report = partition
                if cells.get(name) != partition_module:
                    fail(f"chain {chain}: {name} is a {cells.get(name)}, not a {partition_module}")
                if name in visited:
                    fail(f"chain {chain}: {name} is crossed twice")
                visited.add(name)
                inner_in, inner_out, length = int(fields[1]), int(fields[2]), int(fields[3])
                if inner_in != inner_out:
                    fail(f"chain {chain}: {name} enters at scan_in[{inner_in}] and leaves at scan_out[{inner_out}]")
                if (name, inner_in) in crossed:
                    fail(f"chain {chain}: {name} chain {inner_in} is already on another chain")
                crossed.add((name, inner_in))
                _, inner_entries = partition_report[inner_in]
                if length != len(inner_entries):
                    fail(f"chain {chain}: {name} chain {inner_in} has length {length} here "
                         f"and {len(inner_entries)} flops in the partition's report")
                if fields[4] is not None and int(fields[4]) != length % 2:
                    fail(f"chain {chain}: {name} inverting {fields[4]} with {length} flops")
                elements += flop_elements(chain, inner_entries, partition_cells, partition_module,
                                          reference("dut", name), f"{name}/")
        flops = sum(kind == "flop" for kind, _, _ in elements)
        if int(header[1]) != own:
            fail(f"chain {chain}: length {header[1]}, and {own} flops of {module} listed")
        if header[2] is not None and int(header[2]) != sum(kind == "pass" for kind, _, _ in elements):
            fail(f"chain {chain}: {header[2]} lockups in the header, and a different number listed")
        if header[3] is not None and int(header[3]) != flops % 2:
            fail(f"chain {chain}: inverting {header[3]} in the header, and {flops} inverting flops")
        if partition and len(visited) != 4:
            fail(f"chain {chain} crosses {len(visited)} partitions, not 4")
        elements.append(("pass", f"scan_out[{chain}]", f"scan_out[{chain}]"))
        chains.append(elements)

    write_bench(out, module, ports, chains)


def write_bench(out, module, ports, chains):
    """Writes chains.svh for the bench and elements.txt, which names each element's index."""
    elements = [element for chain in chains for element in chain]
    count = len(elements)
    flops = sum(1 << i for i, (kind, _, _) in enumerate(elements) if kind == "flop")
    passes = sum(1 << i for i, (kind, _, _) in enumerate(elements) if kind == "pass")
    longest = max(sum(kind == "flop" for kind, _, _ in chain) for chain in chains)

    lines = [f"localparam int ELEMENTS = {count};",
             f"localparam int LONGEST = {longest};",
             f"localparam bit [ELEMENTS-1:0] FLOPS = {count}'h{flops:x};",
             f"localparam bit [ELEMENTS-1:0] PASSES = {count}'h{passes:x};",
             "",
             "wire [ELEMENTS-1:0] probe;"]
    for index, (_, signal, _) in enumerate(elements):
        lines.append(f"assign probe[{index}] = {signal};")

    # Functional inputs are held idle, and reset is held off so that the pattern alone moves the chains.
    connections = []
    for direction, msb, _, name in ports:
        if name == "clk":
            value = "clk"
        elif name in ("scan_in", "scan_out"):
            value = name
        elif name in ("scan_en", "rst_n"):
            value = "1'b1"
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{name}({value})")
    lines += ["", f"{module} dut (", ",\n".join(connections), ");"]
    (out / "chains.svh").write_text("\n".join(lines) + "\n")

    with open(out / "elements.txt", "w") as table:
        index = 0
        for chain, members in enumerate(chains):
            for position, (kind, _, name) in enumerate(members):
                table.write(f"{index} chain {chain} position {position} {kind} {name}\n")
                index += 1


if __name__ == "__main__":
    main()
