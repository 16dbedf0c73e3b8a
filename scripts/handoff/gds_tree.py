#!/usr/bin/env python3
# ============================================================================
# gds_tree.py    Cell tree of the engine's GDS
# ============================================================================
"""Reads a GDS once with KLayout and lists its top cell and every cell below
it, with the number of placements in the whole tree and whether the cell
holds shapes of its own. Fails unless the file has one top cell named as
given, the lane appears eight times with layout, and the sensor once."""

import argparse
import sys

import klayout.db as db

results = {"passed": 0, "failed": 0}


def judge(name, ok, text):
    results["passed" if ok else "failed"] += 1
    print(f"{'PASS' if ok else 'FAIL':5s} {name:20s} {text}")


def main():
    parser = argparse.ArgumentParser(description="Cell tree of a GDS")
    parser.add_argument("gds")
    parser.add_argument("--top", default="wge")
    parser.add_argument("--lane", default="wge_lane")
    parser.add_argument("--lanes", type=int, default=8)
    parser.add_argument("--sensor", default="wge_sensor")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    tops = [cell.name for cell in layout.top_cells()]
    judge("top_cell", tops == [arguments.top], f"top cells: {', '.join(tops) or 'none'}")
    if not tops:
        return finish()
    top = layout.top_cells()[0]
    box = top.dbbox()
    print(f"NOTE  {'outline':20s} {top.name} bounding box {box.left:.3f} {box.bottom:.3f} "
          f"{box.right:.3f} {box.top:.3f} um, {layout.dbu * 1000:g} nm database unit")

    # Placements of each cell in the whole tree, counted through its parents
    counts = {top.cell_index(): 1}
    for cell_index in top.called_cells():
        counts[cell_index] = 0
    order = [top.cell_index()] + sorted(top.called_cells(),
                                       key=lambda index: layout.cell(index).hierarchy_levels(),
                                       reverse=True)
    for parent_index in order:
        parent = layout.cell(parent_index)
        for instance in parent.each_inst():
            counts[instance.cell_index] += counts[parent_index] * instance.size()

    def own_shapes(cell):
        return sum(cell.shapes(layer).size() for layer in layout.layer_indexes())

    def direct_children(cell):
        found = {}
        if cell is not None:
            for instance in cell.each_inst():
                found[instance.cell_index] = found.get(instance.cell_index, 0) + instance.size()
        return found

    children = direct_children(top)
    lane_children = direct_children(layout.cell(arguments.lane))
    print(f"{'Cell':32s} {'in ' + top.name:>10s} {'in ' + arguments.lane:>12s} {'in tree':>10s} "
          f"{'own shapes':>11s}")
    for index in sorted(counts, key=lambda index: layout.cell(index).name):
        if index == top.cell_index():
            continue
        cell = layout.cell(index)
        print(f"{cell.name:32s} {children.get(index, 0):10d} {lane_children.get(index, 0):12d} "
              f"{counts[index]:10d} {own_shapes(cell):11d}")
    print(f"NOTE  {'cells':20s} {len(counts) - 1} cells below {top.name}, "
          f"{sum(children.values())} placements in {top.name}, {sum(counts.values()) - 1} in the tree")

    lane = layout.cell(arguments.lane)
    if lane is None:
        judge("lane", False, f"no cell {arguments.lane}")
    else:
        lane_shapes = own_shapes(lane) + sum(own_shapes(layout.cell(index)) for index in lane.called_cells())
        judge("lane", children.get(lane.cell_index(), 0) == arguments.lanes and lane_shapes > 0,
              f"{children.get(lane.cell_index(), 0)} placements of {arguments.lane} in {top.name}, "
              f"{lane_shapes} shapes in its tree")
    sensor = layout.cell(arguments.sensor)
    if sensor is None:
        judge("sensor", False, f"no cell {arguments.sensor}")
    else:
        judge("sensor", children.get(sensor.cell_index(), 0) == 1,
              f"{children.get(sensor.cell_index(), 0)} placement of {arguments.sensor} in {top.name}, "
              f"{own_shapes(sensor)} shapes of its own (the analog team's layout is not merged)")
    return finish()


def finish():
    print(f"gds_tree: {results['passed']} passed, {results['failed']} failed")
    return 1 if results["failed"] else 0


if __name__ == "__main__":
    sys.exit(main())
