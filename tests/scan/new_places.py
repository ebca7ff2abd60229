"""Places of the ECO's new scan flops in a flush: new_places.py ELEMENTS ECO_CHAINS FROZEN_CHAINS [COPIES]

ELEMENTS is the elements.txt of a scan flush. The new flops are those of the ECO partition's chain
list that the frozen one lacks. Each must appear COPIES times among the flush's flops (1 for the
partition's own flush, 4 for the top's), and each place is printed.
"""

import sys
from pathlib import Path


def fail(message):
    sys.exit(f"new places: {message}")


def names(path):
    return [line.strip().replace("\\", "") for line in Path(path).read_text().splitlines() if line.startswith("  ")]


def main():
    if len(sys.argv) not in (4, 5):
        fail(__doc__.strip().splitlines()[0])
    elements, eco, frozen = sys.argv[1:4]
    copies = int(sys.argv[4]) if len(sys.argv) == 5 else 1
    frozen_names = set(names(frozen))
    new = [name for name in names(eco) if name not in frozen_names]
    if not new:
        fail(f"{eco} has no flop that {frozen} lacks")
    places = {name: [] for name in new}
    for line in Path(elements).read_text().splitlines():
        fields = line.split()
        if len(fields) < 7 or fields[5] != "flop":
            continue
        name = fields[6].split("/", 1)[-1]
        if name in places:
            places[name].append(f"chain {fields[2]} position {fields[4]} as {fields[6]}")
    for name in new:
        if len(places[name]) != copies:
            fail(f"{name} is at {len(places[name])} places of the flush, not {copies}")
        for place in places[name]:
            print(f"new flop {name}: {place}")
    print(f"PASS new scan flops: {len(new)} flops at {len(new) * copies} places of the flush")


if __name__ == "__main__":
    main()
