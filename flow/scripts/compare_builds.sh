#!/usr/bin/env bash
# Compares two builds stage by stage: compare_builds.sh BUILD_A BUILD_B
# Reads the "checksum" lines that each stage writes at the end of its log (flow/scripts/checksums.sh)
# and prints, for each output that both builds wrote, "same" or "DIFFERS", and the outputs that only
# one build has. It exits 1 when an output differs or either build has no checksum lines, so a
# comparison that found nothing to compare fails.
set -euo pipefail
a=$1
b=$2
collect() {
    # path relative to the build folder, and its checksum
    (cd "$1" && grep -rh --include='*.log' '^checksum ' . ) | awk '{ sub(/^(\.\/)?build\//, "", $3); print $3, $2 }' | sort -u
}
list_a=$(collect "$a")
list_b=$(collect "$b")
if [ -z "$list_a" ] || [ -z "$list_b" ]; then
    echo "compare: a build has no checksum lines ($a: $(echo -n "$list_a" | grep -c . || true), $b: $(echo -n "$list_b" | grep -c . || true))"
    exit 1
fi
join -a 1 -a 2 -e MISSING -o 0,1.2,2.2 <(echo "$list_a") <(echo "$list_b") | awk -v a="$a" -v b="$b" '
    $2 == "MISSING" { printf "only in %s: %s\n", b, $1; only++; next }
    $3 == "MISSING" { printf "only in %s: %s\n", a, $1; only++; next }
    $2 == $3 { printf "same     %s\n", $1; same++; next }
    { printf "DIFFERS  %s\n", $1; differ++ }
    END { printf "%d outputs the same, %d differ, %d in one build only\n", same, differ, only; exit (differ > 0) }'
