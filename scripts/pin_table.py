# Pin order tables of a final database

import argparse
import hashlib
import os
import re
import sys

import odb

SIDES = ("north", "south", "west", "east")
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}


def fail(message):
    raise SystemExit(f"pins: FAIL {message}")


def micron(value, dbu):
    return value / dbu


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def split_name(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def side_of(box, die):
    if box.yMin() <= die.yMin():
        return "south"
    if box.yMax() >= die.yMax():
        return "north"
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    return None


# Group neighbouring bits of one bus into runs
def runs_of(pins):
    runs = []
    for pin in pins:
        last = runs[-1] if runs else None
        if last and pin["bus"] == last["bus"] and pin["bit"] is not None and last["bits"][-1] is not None \
                and pin["layer"] == last["layer"] and pin["direction"] == last["direction"]:
            step = pin["bit"] - last["bits"][-1]
            if abs(step) == 1 and (len(last["bits"]) == 1 or step == last["bits"][-1] - last["bits"][-2]):
                last["members"].append(pin)
                last["bits"].append(pin["bit"])
                continue
        runs.append({"bus": pin["bus"], "layer": pin["layer"], "direction": pin["direction"],
                     "members": [pin], "bits": [pin["bit"]]})
    return runs


def pitch_text(run, along):
    if len(run["members"]) < 2:
        return ""
    steps = [abs(b[along] - a[along]) for a, b in zip(run["members"], run["members"][1:])]
    low, high = min(steps), max(steps)
    return f"{low:.3f}" if high - low < 0.0005 else f"{low:.3f} to {high:.3f}"


def name_text(run):
    if run["bits"][0] is None:
        return f"``{run['bus']}``"
    if len(run["bits"]) == 1:
        return f"``{run['bus']}[{run['bits'][0]}]``"
    return f"``{run['bus']}[{run['bits'][0]}:{run['bits'][-1]}]``"


def point_text(pin):
    return f"{pin['x']:.3f}, {pin['y']:.3f}"


def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" if cell != "" else "     -" for cell in row[1:])
    lines.append("")
    return lines


parser = argparse.ArgumentParser(description="Write a level's pin order as reStructuredText tables")
parser.add_argument("--odb", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--run", default="", help="name of the run that built the database")
args = parser.parse_args(sys.argv[1:])

# Read the database
if not os.path.isfile(args.odb):
    fail(f"{args.odb} does not exist")
print(f"pins: reading {args.odb}", flush=True)
database = odb.dbDatabase.create()
if odb.read_db(database, args.odb) is None or database.getChip() is None:
    fail(f"{args.odb} not read")
block = database.getChip().getBlock()
design = block.getName()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = micron(die.xMax() - die.xMin(), dbu)
height = micron(die.yMax() - die.yMin(), dbu)

# Collect signal pins by side and supply pins by net
pins = {side: [] for side in SIDES}
supplies = []
sizes = {}
for bterm in block.getBTerms():
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if not boxes:
        fail(f"{bterm.getName()} has no pin shape")
    if bterm.getSigType() in ("POWER", "GROUND"):
        supplies.append((bterm.getName(), boxes))
        continue
    if len(boxes) != 1:
        fail(f"{bterm.getName()} has {len(boxes)} pin shapes, the tables take one")
    box = boxes[0]
    side = side_of(box, die)
    if side is None:
        fail(f"{bterm.getName()} is not on the die's edge")
    if bterm.getIoType() not in DIRECTIONS:
        fail(f"{bterm.getName()} has direction {bterm.getIoType()}")
    layer = box.getTechLayer().getName()
    bus, bit = split_name(bterm.getName())
    pins[side].append({
        "bus": bus, "bit": bit, "layer": layer, "direction": DIRECTIONS[bterm.getIoType()],
        "x": micron(box.xMin() + box.xMax(), dbu) / 2, "y": micron(box.yMin() + box.yMax(), dbu) / 2})
    extent = micron(box.getDX(), dbu), micron(box.getDY(), dbu)
    sizes.setdefault(layer, set()).add(tuple(sorted(extent)))
count = sum(len(side_pins) for side_pins in pins.values())
if count == 0:
    fail(f"{design} has no signal pins")
print(f"pins: {design}: {count} signal pins, {len(supplies)} supply pins", flush=True)

# Note the source
digest = file_digest(args.odb)[:16]
source = f"6_final.odb of run {args.run}" if args.run else args.odb
lines = [
    f".. Generated by scripts/pin_table.py (make pins) from {source}, sha256 {digest}. Do not edit.",
    "",
    f"{design} pin order",
    "=" * len(f"{design} pin order"),
    "",
    f"These tables are written by ``make pins`` from the final database of ``{design}``"
    + (f" (run {args.run})" if args.run else "") + ". "
    f"The die is {width:.3f} by {height:.3f} um. Positions are pin centres in um from the die's "
    "south-west corner. The order counts the pins of a side from 1, from the west end on the north "
    "and south sides and from the south end on the west and east sides.",
    "",
    "Each row is one pin, or a run of consecutive bits of one bus that stand next to each other on "
    "the side. A run is written from the bit of lower order to the bit of higher order "
    "(``tdata[0:31]`` has bit 0 first), and its first and last positions belong to those bits. The "
    "pitch is the spacing of neighbouring bits, given as a range where it varies, since the pins "
    "keep to routing tracks and clear of the supply straps. The exact shapes are in the LEF view.",
    "",
]
layers_by_shape = {}
for layer in sorted(sizes):
    shapes = ", ".join(f"{short:.3f} by {long:.3f} um" for short, long in sorted(sizes[layer]))
    layers_by_shape.setdefault(shapes, []).append(layer)
for shapes, layers in layers_by_shape.items():
    lines += [f"Signal pins on {' and '.join(layers)} are {shapes}.", ""]

# Supply pins
lines += ["Supply pins", "-" * len("Supply pins"), ""]
rows = []
for net, boxes in sorted(supplies):
    layers = sorted({box.getTechLayer().getName() for box in boxes})
    boxes = sorted(boxes, key=lambda box: (box.xMin(), box.yMin()))
    vertical = all(box.getDY() > box.getDX() for box in boxes)
    centres = [micron(box.xMin() + box.xMax(), dbu) / 2 if vertical else micron(box.yMin() + box.yMax(), dbu) / 2
               for box in boxes]
    steps = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
    pitch = "" if not steps else f"{steps[0]:.3f}" if len(steps) == 1 else f"{steps[0]:.3f} to {steps[-1]:.3f}"
    strap_width = {round(micron(min(box.getDX(), box.getDY()), dbu), 3) for box in boxes}
    if vertical:
        span = f"y {micron(min(box.yMin() for box in boxes), dbu):.3f} to {micron(max(box.yMax() for box in boxes), dbu):.3f}"
    else:
        span = f"x {micron(min(box.xMin() for box in boxes), dbu):.3f} to {micron(max(box.xMax() for box in boxes), dbu):.3f}"
    rows.append([f"``{net}``", ", ".join(layers), str(len(boxes)),
                 "vertical" if vertical else "horizontal",
                 ", ".join(f"{value:.3f}" for value in sorted(strap_width)),
                 f"{'x' if vertical else 'y'} {centres[0]:.3f}", pitch, span])
lines += list_table(["Net", "Layer", "Straps", "Direction", "Width", "First centre", "Pitch", "Span"], rows)

# Signal pins, side by side
for side in SIDES:
    along = "x" if side in ("north", "south") else "y"
    side_pins = sorted(pins[side], key=lambda pin: pin[along])
    if not side_pins:
        continue
    for order, pin in enumerate(side_pins, 1):
        pin["order"] = order
    runs = runs_of(side_pins)
    title = f"{side.capitalize()} side"
    lines += [title, "-" * len(title), "",
              f"{len(side_pins)} pins in {len(runs)} rows.", ""]
    rows = []
    for run in runs:
        first, last = run["members"][0], run["members"][-1]
        single = len(run["members"]) == 1
        rows.append([name_text(run), run["direction"], run["layer"],
                     str(first["order"]) if single else f"{first['order']} to {last['order']}",
                     point_text(first), "" if single else point_text(last), pitch_text(run, along)])
    lines += list_table(["Pins", "Dir", "Layer", "Order", "First (x, y)", "Last (x, y)", "Pitch"], rows,
                        widths=[26, 6, 7, 12, 18, 18, 13])
    print(f"pins: {side}: {len(side_pins)} pins in {len(runs)} rows", flush=True)

with open(args.out, "w") as stream:
    stream.write("\n".join(lines).rstrip() + "\n")
print(f"pins: wrote {args.out}", flush=True)
