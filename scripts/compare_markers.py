import argparse
import collections
import os
import sys

from classify_markers import MarkerError, read_report

# Reports give boxes in um to four decimals, so a unit of 0.1 nm keeps them exact
UNITS_PER_UM = 10000


def marker_key(marker):
    return marker.kind, marker.layer, marker.box, frozenset(marker.sources)


def net_names(marker):
    return {name.replace("\\", "") for kind, name in marker.sources if kind == "net"}


def grid_distance(marker, period):
    step = period * UNITS_PER_UM
    return min(abs(value - step * round(value / step)) for value in marker.box) / UNITS_PER_UM


def describe(marker):
    sources = " ".join(f"{kind}:{name}" for kind, name in marker.sources)
    box = ", ".join(f"{value / UNITS_PER_UM:.4f}" for value in marker.box)
    return f"{marker.kind} {marker.layer} ({box}) {sources}"


def read_nets(path):
    if not os.path.isfile(path):
        raise MarkerError(f"{path}: no such net list")
    with open(path) as stream:
        nets = {line.strip().replace("\\", "") for line in stream if line.strip()}
    if not nets:
        raise MarkerError(f"{path}: no nets")
    return nets


def main():
    parser = argparse.ArgumentParser(description="Compare the router check of a database before and after an ECO.")
    parser.add_argument("before", help="check_drc report of the database before the ECO")
    parser.add_argument("after", help="check_drc report of the database after the ECO")
    parser.add_argument("--changed", required=True, help="nets that the ECO routed, one a line")
    parser.add_argument("--period", type=float, required=True, help="grid period in um to measure markers against")
    parser.add_argument("--near", type=float, default=0.06, help="distance in um counted as on the grid")
    arguments = parser.parse_args()

    before = read_report(arguments.before, UNITS_PER_UM)
    after = read_report(arguments.after, UNITS_PER_UM)
    changed = read_nets(arguments.changed)

    # COUNTS
    for name, markers in (("before", before), ("after", after)):
        kinds = collections.Counter((marker.kind, marker.layer) for marker in markers)
        on_grid = sum(grid_distance(marker, arguments.period) <= arguments.near for marker in markers)
        print(f"{name}: {len(markers)} markers, {on_grid} within {arguments.near} um of the "
              f"{arguments.period} um grid in x or y")
        for (kind, layer), count in sorted(kinds.items(), key=lambda item: (-item[1], item[0])):
            print(f"  {count:5d} {kind} {layer}")

    # DIFFERENCES
    before_keys = {marker_key(marker) for marker in before}
    after_keys = {marker_key(marker) for marker in after}
    added = [marker for marker in after if marker_key(marker) not in before_keys]
    removed = [marker for marker in before if marker_key(marker) not in after_keys]
    on_changed = [marker for marker in after if net_names(marker) & changed]
    print(f"Only after the ECO: {len(added)}")
    for marker in added:
        print(f"  {describe(marker)}, {grid_distance(marker, arguments.period):.4f} um from the grid")
    print(f"Only before the ECO: {len(removed)}")
    for marker in removed:
        print(f"  {describe(marker)}")
    print(f"On the {len(changed)} changed nets: {len(on_changed)}")
    for marker in on_changed:
        print(f"  {describe(marker)}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except MarkerError as error:
        print(f"ERROR: {error}", file=sys.stderr)
        sys.exit(1)
