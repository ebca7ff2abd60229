#!/usr/bin/env bash
# Compares two builds stage by stage: compare_builds.sh A B, or compare_builds.sh --list BUILD
# A and B are each a build folder or a list that --list wrote from one. The lists are the
# "checksum" lines that each stage writes at the end of its log (flow/scripts/checksums.sh), and
# the databases' content checksums in BUILD/contents.txt where flow/scripts/odb_contents.sh wrote
# them there. For each output that both builds wrote it prints "same" or "DIFFERS", and the outputs
# that only one build has. A database (.odb) whose bytes differ while its DEF is the same in both
# is "same DEF": the layout is the same, and only the order in which its objects are stored
# differs; without both DEF checksums it DIFFERS. It exits 1 when an output differs or either
# build has no checksum lines, so a comparison that found nothing to compare fails.
set -euo pipefail
collect() {
    # path relative to the build folder, and its checksum
    if [ -f "$1" ]; then
        grep -v '^#' "$1" | awk 'NF >= 2 { print $1, $2 }'
        return
    fi
    {
        (cd "$1" && grep -rh --include='*.log' '^checksum ' . ) || true
        [ ! -f "$1/contents.txt" ] || grep '^checksum ' "$1/contents.txt"
    } | awk '{ sub(/^(\.\/)?build\//, "", $3); print $3, $2 }' | sort -u
}
if [ "${1:-}" = "--list" ]; then
    list=$(collect "${2:?usage: compare_builds.sh --list BUILD}")
    [ -n "$list" ] || { echo "compare: $2 has no checksum lines" >&2; exit 1; }
    echo "# checksums of the build in $2, written by flow/scripts/compare_builds.sh --list"
    echo "$list"
    exit 0
fi
a=${1:?usage: compare_builds.sh A B}
b=${2:?usage: compare_builds.sh A B}
list_a=$(collect "$a" | sort -u)
list_b=$(collect "$b" | sort -u)
if [ -z "$list_a" ] || [ -z "$list_b" ]; then
    echo "compare: a build has no checksum lines ($a: $(echo -n "$list_a" | grep -c . || true), $b: $(echo -n "$list_b" | grep -c . || true))"
    exit 1
fi
join -a 1 -a 2 -e MISSING -o 0,1.2,2.2 <(echo "$list_a") <(echo "$list_b") | awk -v a="$a" -v b="$b" '
    { path[NR] = $1; ca[$1] = $2; cb[$1] = $3 }
    END {
        for (i = 1; i <= NR; i++) {
            p = path[i]
            if (p ~ /#def$/) continue
            if (cb[p] == "MISSING") { printf "only in %s: %s\n", a, p; only++; continue }
            if (ca[p] == "MISSING") { printf "only in %s: %s\n", b, p; only++; continue }
            if (ca[p] == cb[p]) { printf "same     %s\n", p; same++; continue }
            d = p "#def"
            if (p ~ /\.odb$/ && (d in ca) && ca[d] != "MISSING" && cb[d] != "MISSING" && ca[d] == cb[d]) {
                printf "same DEF %s (its bytes differ)\n", p; samedef++; continue
            }
            printf "DIFFERS  %s\n", p; differ++
        }
        printf "%d outputs the same, %d databases with the same DEF and other bytes, %d differ, %d in one build only\n", same, samedef, differ, only
        exit (differ > 0)
    }'
