"""Feed points of the top's supply nets for the IR-drop analysis.

The chip's bumps sit above the die as one array of 16 um pads, centred on the
die, 30 um apart in x and 25 um apart in y. VDD and VSS alternate along every
row and every column, with VDD on the south-west pad. A pad feeds each M9 strap
of its rail that lies wholly under it, at points 3.2 um apart along the strap
over the pad's length. The points are written into the [power] table of the
top's sign-off configuration, between its marker lines.

    openroad -python -exit scripts/bump_sources.py ODB TOML
"""
import sys

from openroad import Design, Tech

PAD_UM = 16.0
COLUMN_PITCH_UM = 30.0
ROW_PITCH_UM = 25.0
POINT_STEP_UM = 3.2
BEGIN = "# Bump feed points: written by scripts/bump_sources.py, do not edit"
END = "# End of bump feed points"


def straps(block, net_name, dbu):
    net = block.findNet(net_name)
    if net is None:
        sys.exit(f"bump_sources: no net {net_name}")
    found = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer().getName() != "M9":
                continue
            found.append(((box.xMin() + box.xMax()) / 2 / dbu, (box.xMax() - box.xMin()) / dbu,
                          box.yMin() / dbu, box.yMax() / dbu))
    if not found:
        sys.exit(f"bump_sources: {net_name} has no M9 straps")
    return found


def pads(width, height):
    columns = int((width - PAD_UM) // COLUMN_PITCH_UM) + 1
    rows = int((height - PAD_UM) // ROW_PITCH_UM) + 1
    if columns * rows % 2:
        sys.exit(f"bump_sources: {columns} x {rows} pads cannot give both rails the same count")
    x0 = (width - (columns - 1) * COLUMN_PITCH_UM) / 2
    y0 = (height - (rows - 1) * ROW_PITCH_UM) / 2
    rails = {"VDD": [], "VSS": []}
    for i in range(columns):
        for j in range(rows):
            rails["VDD" if (i + j) % 2 == 0 else "VSS"].append((x0 + i * COLUMN_PITCH_UM, y0 + j * ROW_PITCH_UM))
    return columns, rows, rails


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    odb_path, toml_path = sys.argv[1:]
    tech = Tech()
    design = Design(tech)
    design.readDb(odb_path)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    columns, rows, rails = pads(die.dx() / dbu, die.dy() / dbu)
    print(f"pads: {columns} x {rows}, {PAD_UM:g} um, {COLUMN_PITCH_UM:g} x {ROW_PITCH_UM:g} um pitch")

    steps = int((PAD_UM / 2) // POINT_STEP_UM)
    lines = [BEGIN]
    for net_name, centres in rails.items():
        points = []
        for pad_x, pad_y in centres:
            under = 0
            for x, strap_width, y_min, y_max in straps(block, net_name, dbu):
                if abs(x - pad_x) + strap_width / 2 > PAD_UM / 2:
                    continue
                under += 1
                for step in range(-steps, steps + 1):
                    y = pad_y + step * POINT_STEP_UM
                    if y_min + strap_width / 2 <= y <= y_max - strap_width / 2:
                        points.append(f'["M9", {x:.3f}, {y:.3f}]')
            if not under:
                sys.exit(f"bump_sources: the {net_name} pad at ({pad_x:.3f}, {pad_y:.3f}) has no strap of its rail under it")
        lines.append(f"sources.{net_name} = [")
        lines += [f"  {point}," for point in points]
        lines.append("]")
        print(f"{net_name}: {len(centres)} pads, {len(points)} feed points")
    lines.append(END)

    text = open(toml_path).read()
    if BEGIN not in text or END not in text:
        sys.exit(f"bump_sources: {toml_path} has no marker lines")
    head, rest = text.split(BEGIN, 1)
    tail = rest.split(END, 1)[1]
    open(toml_path, "w").write(head + "\n".join(lines) + tail)


main()
