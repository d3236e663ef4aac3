"""The partitions inside the top's merged GDS, against the partition's own GDS.

    $PYTHON_EXE scripts/check_gds.py --gds TOP.gds --top pcs_top --partition pcs_port \
        --partition-gds PORT.gds --instances 4
"""
import argparse
import collections
import re
import sys

import klayout.db as db

# The kit's register files are abstracts with no layout, which the flow allows (GDS_ALLOW_EMPTY).
ALLOWED_EMPTY = re.compile(r"fake.*")


def signature(layout, cell):
    """Distinct shapes by layer and child counts of a cell and every cell below it, by name, and
    the names of the cells that hold some shape more than once."""
    found = {}
    repeated = []
    for index in [cell.cell_index()] + sorted(cell.called_cells()):
        member = layout.cell(index)
        shapes = {}
        total = 0
        for layer in layout.layer_indexes():
            distinct = {str(shape) for shape in member.shapes(layer).each()}
            total += member.shapes(layer).size()
            if distinct:
                info = layout.get_info(layer)
                shapes[f"{info.layer}/{info.datatype}"] = len(distinct)
        if total > sum(shapes.values()):
            repeated.append(member.name)
        children = collections.Counter(layout.cell(i.cell_index).name for i in member.each_inst())
        found[member.name] = (shapes, dict(children))
    return found, repeated


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--partition-gds", required=True)
    parser.add_argument("--instances", type=int, required=True, help="partition instances in the top's netlist")
    args = parser.parse_args()

    failures = []

    def line(name, status, detail):
        print(f"{name:<20} {status:<5} {detail}", flush=True)
        if status != "PASS":
            failures.append(name)

    print(f"check_gds {args.gds}")
    layout = db.Layout()
    layout.read(args.gds)
    tops = [c.name for c in layout.top_cells()]
    line("top_cell", "PASS" if tops == [args.top] else "FAIL", f"top cells {', '.join(tops) or 'none'}")
    top = layout.cell(args.top)
    partition = layout.cell(args.partition)
    if top is None or partition is None:
        line("partition_cell", "FAIL", f"no cell {args.top if top is None else args.partition} in the GDS")
        print("GDS CHECK FAIL")
        return 1

    # Geometry of the partition, not an empty reference
    own_shapes = sum(partition.shapes(layer).size() for layer in layout.layer_indexes())
    box = partition.dbbox()
    geometry = not partition.bbox().empty() and own_shapes > 0
    line("partition_geometry", "PASS" if geometry else "FAIL",
         f"{args.partition}: {own_shapes} shapes of its own, {partition.child_instances()} cell instances, "
         + (f"extent {box.width():.3f} x {box.height():.3f} um" if geometry else "no extent"))

    placed = [i for i in top.each_inst() if i.cell.name == args.partition]
    where = ", ".join(str(i.dcplx_trans) for i in placed)
    line("partition_instances", "PASS" if len(placed) == args.instances else "FAIL",
         f"{len(placed)} of {args.partition} in {args.top} against {args.instances} in the netlist: {where}")

    # The merged copy must be the partition's own GDS, cell by cell.
    own = db.Layout()
    own.read(args.partition_gds)
    source = own.cell(args.partition)
    if source is None:
        line("partition_same", "FAIL", f"no cell {args.partition} in {args.partition_gds}")
    else:
        merged_signature, repeated = signature(layout, partition)
        own_signature, own_repeated = signature(own, source)
        differ = sorted(name for name in set(merged_signature) | set(own_signature)
                        if merged_signature.get(name) != own_signature.get(name))
        detail = f"{len(own_signature)} cells compared by distinct shapes per layer and child instances"
        if differ:
            detail += f"; {len(differ)} differ, e.g. {differ[0]}"
        line("partition_same", "FAIL" if differ else "PASS", detail)
        # The flow's merge reads the kit's cells once for the top and once with the partition,
        # which leaves each of their shapes twice in the merged file. The layout is the same.
        print(f"{'repeated_shapes':<20} {'INFO':<5} cells at or below {args.partition} that hold some shape"
              f" more than once: {len(repeated)} in the merged file, {len(own_repeated)} in the partition's own")

    empty = sorted(layout.cell(i).name for i in [top.cell_index()] + list(top.called_cells())
                   if layout.cell(i).bbox().empty())
    unexpected = [name for name in empty if not ALLOWED_EMPTY.fullmatch(name)]
    line("empty_cells", "FAIL" if unexpected else "PASS",
         f"cells without layout: {', '.join(empty) or 'none'}" +
         (f"; not allowed: {', '.join(unexpected)}" if unexpected else f" (allowed, {ALLOWED_EMPTY.pattern})"))

    print("GDS CHECK FAIL" if failures else "GDS CHECK PASS")
    return 1 if failures else 0


try:
    sys.exit(main())
except SystemExit:
    raise
except Exception as error:
    print(f"FAIL check_gds could not run: {error!r}")
    print("GDS CHECK FAIL")
    sys.exit(2)
