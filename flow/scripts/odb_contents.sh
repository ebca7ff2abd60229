#!/usr/bin/env bash
# Content checksums of a build's databases: odb_contents.sh BUILD [JOBS]
# A database (.odb) written by a threaded step can differ in its bytes between two builds whose
# layouts are the same, since the order in which its objects are stored follows the threads. For
# each database that a stage log of BUILD names in a "checksum" line, this writes the database as
# DEF in a session of OpenROAD (one thread) and prints "checksum SHA256 PATH#def", PATH as in the
# stage log. compare_builds.sh reads these lines from BUILD/contents.txt, and judges two databases
# by their DEF where their bytes differ. A database that can't be read fails the script.
set -euo pipefail
build=${1:?usage: odb_contents.sh BUILD [JOBS]}
jobs=${2:-4}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
(cd "$build" && grep -rh --include='*.log' '^checksum ' . ) | awk '$3 ~ /\.odb$/ { print $3 }' | sort -u > "$work/list"
if [ ! -s "$work/list" ]; then
    echo "odb_contents: no database in the checksum lines of $build" >&2
    exit 1
fi
n=0
while read -r path; do
    n=$((n + 1))
    # a stage log names its files relative to the checkout, as build/LEVEL/FILE
    file=$build/${path#build/}
    [ -f "$file" ] || { echo "odb_contents: $file is missing" >&2; exit 1; }
    printf '%s\t%s\t%s\n' "$n" "$path" "$file"
done < "$work/list" > "$work/jobs"
export work
xargs -P "$jobs" -L 1 -d '\n' bash -c '
    IFS=$'"'\t'"' read -r n path file <<< "$0"
    def=$work/$n.def
    printf "read_db {%s}\nwrite_def {%s}\n" "$file" "$def" > "$work/$n.tcl"
    openroad -exit -no_init -threads 1 "$work/$n.tcl" > "$work/$n.log" 2>&1 && [ -s "$def" ] \
        || { echo "odb_contents: $file could not be written as DEF" >&2; tail -n 5 "$work/$n.log" >&2; exit 255; }
    echo "checksum $(sha256sum "$def" | cut -d" " -f1) $path#def"
    rm -f "$def"
' < "$work/jobs" | sort -k 3
