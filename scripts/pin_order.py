#!/usr/bin/env python3
"""Pin order of the block, read from its database.

    openroad -python -exit scripts/pin_order.py DATABASE OUTPUT
"""

import sys

import odb

EDGES = ("west", "north", "east", "south")


def pin_row(block, bterm):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    pins = bterm.getBPins()
    if len(pins) != 1:
        sys.exit(f"pin_order: {bterm.getName()} has {len(pins)} pins, one expected")
    boxes = pins[0].getBoxes()
    if len(boxes) != 1:
        sys.exit(f"pin_order: {bterm.getName()} has {len(boxes)} shapes, one expected")
    box = boxes[0]
    x = (box.xMin() + box.xMax()) / 2
    y = (box.yMin() + box.yMax()) / 2
    distances = {
        "west": box.xMin() - die.xMin(),
        "east": die.xMax() - box.xMax(),
        "south": box.yMin() - die.yMin(),
        "north": die.yMax() - box.yMax(),
    }
    edge = min(EDGES, key=lambda name: distances[name])
    if distances[edge] != 0:
        sys.exit(f"pin_order: {bterm.getName()} does not touch the die edge")
    along = y if edge in ("west", "east") else x
    return {
        "pin": bterm.getName(),
        "direction": bterm.getIoType().lower(),
        "edge": edge,
        "layer": box.getTechLayer().getName(),
        "along": along,
        "position": f"{along / dbu:.3f}",
    }


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: pin_order.py DATABASE OUTPUT")
    database, output = sys.argv[1:]
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()

    rows = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        rows.append(pin_row(block, bterm))

    # west and east run from the north end, south and north from the west end
    lines = [f"# written by scripts/pin_order.py from {database}", "pin\tdirection\tedge\torder\tlayer\tposition_um"]
    for edge in EDGES:
        on_edge = [row for row in rows if row["edge"] == edge]
        descending = edge in ("west", "east")
        on_edge.sort(key=lambda row: (-row["along"] if descending else row["along"], row["pin"]))
        for order, row in enumerate(on_edge, start=1):
            lines.append("\t".join([row["pin"], row["direction"], edge, str(order), row["layer"], row["position"]]))

    with open(output, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"pin_order: {len(rows)} pins written to {output}")


main()
