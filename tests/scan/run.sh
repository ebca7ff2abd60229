#!/usr/bin/env bash
# Scan shift flush of a netlist: run.sh NETLIST CHAIN_REPORT OUT_DIR [PARTITION_NETLIST PARTITION_CHAIN_REPORT]
set -euo pipefail

netlist=$1
chains=$2
out=$3
partition=("${@:4}")
here=$(dirname "$0")
if [ "${#partition[@]}" -ne 0 ] && [ "${#partition[@]}" -ne 2 ]; then
    echo "a partition needs both its netlist and its chain report"
    exit 1
fi
mkdir -p "$out"
rm -f "$out/scan_flush.log"

# chain order, probes and the design's ports, from the reports and netlists
python3 "$here/chains.py" "$out" "$netlist" "$chains" "${partition[@]}"
netlists=("$netlist")
if [ "${#partition[@]}" -eq 2 ]; then
    netlists=("${partition[0]}" "$netlist")
fi

# cell models
MODELS="$out/cells.v" yosys -q -l "$out/models.log" -c "$here/models.tcl"
{
    for cell in $(cat "${netlists[@]}" | grep -oE '^\s*SDFHx[0-9]+_ASAP7_75t_[A-Z]+' | sort -u); do
        echo "\`SCAN_FLOP($cell)"
    done
    for cell in $(cat "${netlists[@]}" | grep -oE '^\s*DFFHQNx[0-9]+_ASAP7_75t_[A-Z]+' | sort -u); do
        echo "\`PLAIN_FLOP($cell)"
    done
    for cell in $(cat "${netlists[@]}" | grep -oE '^\s*ICG[0-9a-zA-Z]+_ASAP7_75t_[A-Z]+' | sort -u); do
        echo "\`CLOCK_GATE($cell)"
    done
    for cell in $(cat "${netlists[@]}" | grep -oE '^\s*DLLx[0-9]+_ASAP7_75t_[A-Z]+' | sort -u); do
        echo "\`LOCKUP_LATCH($cell)"
    done
} > "$out/sequential_used.v"

iverilog -g2012 -I "$out" -o "$out/scan_flush" -s scan_flush_tb \
    "$here/sequential_cells.v" "$out/sequential_used.v" "$out/cells.v" "${netlists[@]}" "$here/scan_flush_tb.sv"
status=0
vvp -n "$out/scan_flush" > "$out/scan_flush.log" 2>&1 || status=$?

# Mismatches name their element by index, which elements.txt resolves.
awk 'NR == FNR { name[$1] = $0; next } { print } / element [0-9]+ shows/ { print "    " name[$4] }' \
    "$out/elements.txt" "$out/scan_flush.log"
if [ "$status" -ne 0 ] || ! grep -q "scan flush passed" "$out/scan_flush.log"; then
    exit 1
fi
