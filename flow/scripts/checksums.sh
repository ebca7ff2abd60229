#!/usr/bin/env bash
# Checksums of what a stage wrote: checksums.sh START TARGET
# Prints one line "checksum SHA256 PATH" for the target and for each database, netlist, parasitics,
# constraints, view or report file beside it, or in a folder beside it, whose name starts with the
# target's stem, where each is newer than START, the marker that the stage's run touched before it
# began. Pictures and GDS count only as a target, since another stage may write them meanwhile.
# Two builds are compared by these lines (flow/scripts/compare_builds.sh), by content, not dates.
set -euo pipefail
start=$1
target=$2
dir=$(dirname "$target")
stem=$(basename "$target")
stem=${stem%%.*}
if [ ! -e "$start" ]; then
    echo "checksums: no start marker $start" >&2
    exit 1
fi
{
    find "$target" -maxdepth 0 -type f -newer "$start" -print 2>/dev/null || true
    find "$dir" -maxdepth 2 -type f -newer "$start" -name "${stem}*" \
        \( -name '*.odb' -o -name '*.def' -o -name '*.v' -o -name '*.spef' -o -name '*.sdc' -o -name '*.txt' \
        -o -name '*.lib' -o -name '*.lef' -o -name '*.rpt' \) -print
} | sort -u | while read -r file; do
    # A SPEF file carries the date it was written, which is left out of its checksum.
    case $file in
        *.spef) echo "checksum $(sed '/^\*DATE /d' "$file" | sha256sum | cut -d' ' -f1) $file (without its *DATE line)" ;;
        *) echo "checksum $(sha256sum "$file" | cut -d' ' -f1) $file" ;;
    esac
done
