#!/usr/bin/env python3
"""Hand-off folder of one level: GDS, abstract, Liberty and SPEF a corner, netlist and SDC a mode."""

import argparse
import hashlib
import os
import re
import shutil
import sys
import tomllib
from pathlib import Path

CORNERS = ("ss", "tt", "ff")
CORNER_NAMES = {"ss": "SS", "tt": "TT", "ff": "FF"}


def fail(message):
    sys.exit(f"handoff: {message}")


def read_config(path):
    try:
        with open(path, "rb") as source:
            return tomllib.load(source)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {path}: {error}")


def modes(config, path):
    found = [(mode["name"], mode["sdc"]) for mode in config.get("mode", [])]
    if not found:
        fail(f"{path} lists no mode with its SDC")
    return found


def sram_names(config, netlist):
    """Macros with the platform's single typical view, and the macros with views of their own."""
    cells = set(re.findall(r"^\s*(\w+)\s+\S+\s*\(", netlist.read_text(), re.MULTILINE))
    platform = sorted(m["name"] for m in config.get("macro", []) if "lib" not in m and m["name"] in cells)
    hardened = sorted(m["name"] for m in config.get("macro", []) if "lib" in m and m["name"] in cells)
    return platform, hardened


def estimate_note(platform, hardened):
    note = (f"Estimate: the SRAMs ({', '.join(platform)}) have one typical view, which is used at "
            "every corner under a wider derate")
    if hardened:
        note += f", and the {', '.join(hardened)} views rest on the same SRAM views"
    return note + "."


def mark_liberty(source, target, note):
    """Copy a Liberty view with the estimate in its library comment."""
    text = source.read_text()
    marked, count = re.subn(r'^(\s*comment\s*:\s*)"";', lambda m: f'{m.group(1)}"{note}";', text,
                            count=1, flags=re.MULTILINE)
    if count != 1:
        fail(f"{source} has no empty library comment to carry the estimate note")
    target.write_text(marked)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def readme(level, build, mode_list, sdc_sources, platform, hardened, note, view_note):
    layout = f"layout; the SRAMs ({', '.join(platform)}) are empty cells, since the platform has no layout for them"
    if hardened:
        layout += f", and {', '.join(hardened)} is taken from its own GDS"
    sdc_modes = {}
    for name, files in mode_list:
        for file in files:
            sdc_modes.setdefault(Path(file).name, []).append(name)
    lines = [
        f"# {level} hand-off views",
        "",
        f"These are the views of `{level}` as built in `{build}`. The folder is written by "
        "`flow/handoff.py` (`make handoff`) and is replaced as a whole when its inputs change.",
        "",
        "| file | content |",
        "|---|---|",
        f"| `{level}.gds` | {layout} |",
        f"| `{level}.lef` | abstract written by `write_abstract_lef` from the final database |",
    ]
    for corner in CORNERS:
        lines.append(f"| `{level}_{corner}.lib` | timing view at {CORNER_NAMES[corner]} (an estimate, see below) |")
    lines.append(f"| `{level}.v` | final netlist, without taps and fill |")
    for corner in CORNERS:
        lines.append(f"| `{level}_{corner}.spef` | parasitics for {CORNER_NAMES[corner]} |")
    for file, names in sdc_modes.items():
        lines.append(f"| `{file}` | constraints of the {' and '.join(names)} mode{'s' if len(names) > 1 else ''} |")
    lines.append(f"| `{level}_scan_chains.txt` | scan chains, each from `scan_in[i]` to `scan_out[i]` in shift order: "
                 "a `chain` line with its length, then its flops (SDFH has only QN, so each link inverts)"
                 + (", lockup latches and partition crossings" if level != "pic_partition" else "") + " |")
    lines.append("| `SHA256SUMS` | hashes of every file above |")
    lines += [
        "",
        "## Modes",
        "",
        "Each mode reads its SDC files in this order.",
        "",
        "| mode | SDC files |",
        "|---|---|",
    ]
    for name, files in mode_list:
        lines.append(f"| {name} | {', '.join(f'`{Path(file).name}`' for file in files)} |")
    if sdc_sources:
        lines += ["", "The SDC files source " + ", ".join(f"`{s}`" for s in sorted(sdc_sources)) +
                  " for `at_mean_arrival`, which sets the port budgets against the layout's mean clock "
                  "arrival, so that file must be present where they are read."]
    lines += [
        "",
        "## Timing views",
        "",
        "Each Liberty view was written by `write_timing_model` in a session with its own corner only, "
        "from the functional SDC without the port drivers and with `scan_en` left free, so that the "
        "view keeps its scan arcs. A driving cell on the clock port would otherwise be counted into "
        "every arc. " + view_note,
        "",
        f"{note} The library comment of each view says the same.",
        "",
        "## Parasitics",
        "",
        "ASAP7 has one set of extraction rules, so the flow extracts once (`6_final.spef`) and uses "
        "that extraction at every corner. The three SPEF files are hard links to one copy of it.",
        "",
    ]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--list-sdc", metavar="CONFIG", help="print the SDC files of CONFIG's modes and stop")
    parser.add_argument("--level")
    parser.add_argument("--config")
    parser.add_argument("--build", help="level build folder with 6_final.gds, .v and .spef")
    parser.add_argument("--gds", help="the level's GDS, if not the build folder's 6_final.gds")
    parser.add_argument("--lef")
    parser.add_argument("--chains", help="the level's scan chain list")
    parser.add_argument("--libs", nargs=3, metavar=("SS", "TT", "FF"))
    parser.add_argument("--view-note", default="", help="a sentence on where the views came from")
    parser.add_argument("--out")
    args = parser.parse_args()

    if args.list_sdc:
        files = {file for _, sdc in modes(read_config(args.list_sdc), args.list_sdc) for file in sdc}
        print(" ".join(sorted(files)))
        return

    for option in ("level", "config", "build", "lef", "libs", "chains", "out"):
        if getattr(args, option) is None:
            parser.error(f"--{option.replace('_', '-')} is needed")

    level = args.level
    build = Path(args.build)
    config = read_config(args.config)
    mode_list = modes(config, args.config)
    inputs = {
        f"{level}.gds": Path(args.gds) if args.gds else build / "6_final.gds",
        f"{level}.lef": Path(args.lef),
        f"{level}.v": build / "6_final.v",
        f"{level}_ss.spef": build / "6_final.spef",
        f"{level}_scan_chains.txt": Path(args.chains),
    }
    for corner, lib in zip(CORNERS, args.libs):
        inputs[f"{level}_{corner}.lib"] = Path(lib)
    sdc_files = sorted({file for _, files in mode_list for file in files})
    for file in sdc_files:
        inputs[Path(file).name] = Path(file)
    missing = [str(path) for path in inputs.values() if not path.is_file()]
    if missing:
        fail("missing " + ", ".join(missing))

    platform, hardened = sram_names(config, inputs[f"{level}.v"])
    if not platform:
        fail(f"no SRAM of {args.config} found in {inputs[f'{level}.v']}")
    note = estimate_note(platform, hardened)

    sdc_sources = set()
    for file in sdc_files:
        sdc_sources.update(re.findall(r"^\s*source\s+(\S+)", Path(file).read_text(), re.MULTILINE))

    # A fresh folder beside the old one, swapped in once complete.
    out = Path(args.out)
    partial = out.with_name(out.name + ".partial")
    shutil.rmtree(partial, ignore_errors=True)
    partial.mkdir(parents=True)
    for name, source in inputs.items():
        if name.endswith(".lib"):
            mark_liberty(source, partial / name, note)
        else:
            shutil.copyfile(source, partial / name)
    for corner in CORNERS[1:]:
        os.link(partial / f"{level}_ss.spef", partial / f"{level}_{corner}.spef")
    (partial / "README.md").write_text(readme(level, build, mode_list, sdc_sources, platform, hardened, note, args.view_note))
    names = sorted(path.name for path in partial.iterdir())
    (partial / "SHA256SUMS").write_text("".join(f"{sha256(partial / name)}  {name}\n" for name in names))

    shutil.rmtree(out, ignore_errors=True)
    partial.rename(out)
    print(f"{level}: {len(names) + 1} files in {out}")


if __name__ == "__main__":
    main()
