#!/usr/bin/env python3
"""Cell count and area of each unit from yosys's hierarchical stat."""
import json
import sys

UNITS = ["qtx_ingest", "qtx_sched", "qtx_select", "qtx_split", "qtx_build", "qtx_pack", "qtx_stage", "qtx"]
MACROS = ("fakeram7_256x256", "fakeram_256x128")


def main():
    stat = json.load(open(sys.argv[1]))
    # Yosys names a uniquified module NAME$PATH, and every unit has one instance
    modules = {name.lstrip("\\").split("$")[0]: body for name, body in stat["modules"].items()}
    missing = [unit for unit in UNITS if unit not in modules]
    if missing:
        sys.exit(f"cells_by_unit: no stat for {', '.join(missing)}")

    # Hierarchical counts include macros, which are listed apart
    print(f"{'unit':<12} {'cells':>8} {'area_um2':>10} {'macros':>7}")
    for unit in UNITS:
        body = modules[unit]
        types = body["num_cells_by_type"]
        macros = sum(int(types[name]["count"]) for name in MACROS if name in types)
        cells = int(body["num_cells"]["count"]) - macros
        area = float(body["num_cells"]["area"])
        for name in MACROS:
            if name in types:
                area -= float(types[name]["area"])
        label = "qtx (all)" if unit == "qtx" else unit
        print(f"{label:<12} {cells:>8} {area:>10.0f} {macros:>7}")


if __name__ == "__main__":
    main()
