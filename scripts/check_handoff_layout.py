# $PYTHON_EXE scripts/check_handoff_layout.py with HANDOFF set in the environment
import os
import re
import sys

import klayout.db as db

folder = os.environ["HANDOFF"]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
failures = 0


def verdict(name, ok, detail):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} layout {name}: {detail}")
    if not ok:
        failures += 1


def finish():
    print("layout views passed" if failures == 0 else f"layout views failed: {failures} items")
    sys.exit(1 if failures else 0)


def um(value):
    return round(value, 3)


# ports of the netlist, bit by bit
ports = {}
try:
    with open(os.path.join(folder, "acu.v")) as netlist:
        for line in netlist:
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_]\w*)\s*;\s*$", line)
            if match:
                direction, msb, lsb, name = match.groups()
                if msb is None:
                    ports[name] = direction
                else:
                    for bit in range(int(lsb), int(msb) + 1):
                        ports[f"{name}[{bit}]"] = direction
            elif re.match(r"\s*(input|output|inout)\b", line):
                verdict("netlist", False, f"unparsed port line '{line.strip()}'")
except OSError as error:
    verdict("netlist", False, str(error))
    finish()
verdict("netlist", len(ports) > 0, f"{len(ports)} port bits in acu.v")

# the abstract as KLayout reads it, after the kit's technology LEF
options = db.LoadLayoutOptions()
options.lefdef_config.produce_pins = True
options.lefdef_config.produce_lef_pins = True
options.lefdef_config.produce_labels = True
options.lefdef_config.produce_lef_labels = True
options.lefdef_config.produce_obstructions = True
abstract = db.Layout()
try:
    abstract.read(os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"), options)
    abstract.read(os.path.join(folder, "acu.lef"), options)
except RuntimeError as error:
    verdict("lef", False, str(error))
    finish()
macro = abstract.cell("acu")
if macro is None:
    verdict("lef", False, "no macro acu")
    finish()


def abstract_layer(name):
    for index in abstract.layer_indexes():
        if abstract.get_info(index).name == name:
            return index
    return None


def abstract_region(name):
    index = abstract_layer(name)
    return db.Region() if index is None else db.Region(macro.begin_shapes_rec(index))


# pins of the abstract: each label names the pin shape that holds it
pins = {}
for layer in [f"M{number}" for number in range(1, 10)]:
    label_layer = abstract_layer(f"{layer}.LABEL")
    if label_layer is None:
        continue
    shapes = abstract_region(f"{layer}.PIN")
    for text in macro.shapes(label_layer).each(db.Shapes.STexts):
        point = db.Point(text.text.x, text.text.y)
        boxes = [polygon.bbox() for polygon in shapes.each() if polygon.bbox().contains(point)]
        if len(boxes) != 1:
            verdict("lef_pins", False, f"label {text.text.string} on {layer} in {len(boxes)} pin shapes")
            continue
        pins.setdefault(text.text.string, []).append((layer, boxes[0]))

# the layout as the GDS holds it
layout = db.Layout()
try:
    layout.read(os.path.join(folder, "acu.gds"))
except RuntimeError as error:
    verdict("gds", False, str(error))
    finish()
tops = [cell.name for cell in layout.top_cells()]
verdict("gds_top", tops == ["acu"], f"top cells {tops}")
if tops != ["acu"]:
    finish()
top = layout.top_cell()

# The kit gives the SRAM no layout, so its cell stays empty for the chip's merge to fill. Every other cell
# must have come in with its shapes.
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name != "acu")
srams = sum(1 for instance in top.each_inst() if instance.cell.name == "fakeregfile_128x64")
verdict("gds_cells", empty == ["fakeregfile_128x64"] and srams == 8,
        f"{layout.cells()} cells, empty {empty}, {srams} SRAM instances")


def gds_region(layer, datatype):
    index = layout.find_layer(layer, datatype)
    return db.Region() if index is None else db.Region(top.begin_shapes_rec(index))


def gds_labels(layer):
    index = layout.find_layer(layer, 2)
    labels = {}
    if index is not None:
        for text in top.shapes(index).each(db.Shapes.STexts):
            labels.setdefault(text.text.string, []).append(db.DPoint(text.text.x * layout.dbu, text.text.y * layout.dbu))
    return labels


# outline: the abstract's size, the GDS's die area and its extent agree
outline = abstract_region("OUTLINE").bbox().to_dtype(abstract.dbu)
die = gds_region(235, 0).bbox().to_dtype(layout.dbu)
extent = top.dbbox()
verdict("size", outline == die and die.left == 0 and die.bottom == 0 and extent.inside(die),
        f"abstract {um(outline.width())} x {um(outline.height())} um, GDS die area {die}, GDS extent {extent}")
width = die.width()
height = die.height()

# every port is a pin, with no pin beyond the ports and the supplies
signal_pins = {name: shapes for name, shapes in pins.items() if name not in ("VDD", "VSS")}
missing = sorted(set(ports) - set(signal_pins))
extra = sorted(set(signal_pins) - set(ports))
verdict("pins", not missing and not extra,
        f"{len(signal_pins)} signal pins, missing {len(missing)} {missing[:4]}, not in the netlist {len(extra)} {extra[:4]}")

# sides and layers as the floorplan places them: request, return, clk_core and rst_core_n on the west edge in
# M4, the rest on the north edge in M5
misplaced = []
west = []
north = []
for name, shapes in sorted(signal_pins.items()):
    layer, box = shapes[0]
    box = box.to_dtype(abstract.dbu)
    if re.match(r"(req_|ret_|clk_core$|rst_core_n$)", name):
        if len(shapes) != 1 or layer != "M4" or box.left != 0:
            misplaced.append(f"{name} {layer} x {um(box.left)}")
        west.append((box.center().y, name))
    else:
        if len(shapes) != 1 or layer != "M5" or um(box.top) != um(height):
            misplaced.append(f"{name} {layer} y {um(box.top)}")
        north.append((box.center().x, name))
verdict("pin_sides", not misplaced and west and north,
        f"{len(west)} west on M4, {len(north)} north on M5, {len(misplaced)} elsewhere {misplaced[:4]}")

# west edge from bit 0 at the south to bit 31, lanes interleaved, one control group between bits 15 and 16
expected = []
for bit in range(32):
    if bit == 16:
        expected.append("control")
    for lane in range(8):
        expected += [f"req_lane_data[{32 * lane + bit}]", f"ret_lane_data[{32 * lane + bit}]"]
seen = []
for y, name in sorted(west):
    if "_lane_data[" in name:
        seen.append(name)
    elif not seen or seen[-1] != "control":
        seen.append("control")
verdict("pin_order_west", seen == expected, "bit bands south to north, lanes interleaved, control between bits 15 and 16")

# north edge from west to east
expected = []
for chain in range(8):
    expected += [f"scan_in[{chain}]", f"scan_out[{chain}]"]
expected += ["scan_en", "hsel", "hwrite", "hready"]
for bus, count in (("htrans", 2), ("hsize", 3), ("haddr", 12), ("hwdata", 32)):
    expected += [f"{bus}[{index}]" for index in range(count)]
expected += ["hclk", "hresetn"] + [f"hrdata[{index}]" for index in range(32)]
expected += ["hreadyout", "hresp", "scan_in[16]", "scan_out[16]"]
for chain in range(8, 16):
    expected += [f"scan_in[{chain}]", f"scan_out[{chain}]"]
verdict("pin_order_north", [name for x, name in sorted(north)] == expected, "scan chains 0 to 7, AHB-Lite, hclk, chain 16, chains 8 to 15")

# pitches, for the integration notes
west_data = [y for y, name in sorted(west) if "_lane_data[" in name]
steps = sorted({um(b - a) for a, b in zip(west_data, west_data[1:])})
band_pitch = [um((west_data[first + 15] - west_data[first]) / 15) for first in range(0, len(west_data), 16)]
band_starts = [um(b - a) for a, b in zip(west_data[0:256:16], west_data[16:256:16])]
control = [y for y, name in sorted(west) if "_lane_data[" not in name]
north_x = [x for x, name in sorted(north)]
print(f"INFO layout pitch: west data 16 pins a band at a mean {min(band_pitch)} to {max(band_pitch)} um (steps {steps[:2]} um), "
      f"bands {min(band_starts)} to {max(band_starts)} um apart; control {len(control)} pins at a mean "
      f"{um((control[-1] - control[0]) / (len(control) - 1))} um from y {um(control[0])} to {um(control[-1])}; "
      f"north {len(north_x)} pins at a mean {um((north_x[-1] - north_x[0]) / (len(north_x) - 1))} um "
      f"from x {um(north_x[0])} to {um(north_x[-1])}")

# each pin of the abstract matches a pin shape and a label of the same name in the GDS
gds_layers = {f"M{number}": number * 10 for number in range(1, 10)}
unmatched = []
for layer in ("M4", "M5"):
    shapes = [polygon.bbox().to_dtype(layout.dbu) for polygon in gds_region(gds_layers[layer], 251).each()]
    labels = gds_labels(gds_layers[layer])
    for name, pin_shapes in signal_pins.items():
        for pin_layer, box in pin_shapes:
            if pin_layer != layer:
                continue
            dbox = box.to_dtype(abstract.dbu)
            covered = any(shape.contains(dbox.p1) and shape.contains(dbox.p2) for shape in shapes)
            labelled = any(dbox.contains(point) for point in labels.get(name, []))
            if not covered or not labelled:
                unmatched.append(f"{name} shape {covered} label {labelled}")
verdict("gds_pins", not unmatched, f"{len(unmatched)} pins without their GDS shape and label {unmatched[:4]}")

# supplies: VDD and VSS only on M9, straps over the core's height, the same metal in the GDS with its labels.
# KLayout labels only one shape of a pin, so the supply pins' shapes are read from the LEF's text.
supply_shapes = {}
with open(os.path.join(folder, "acu.lef")) as lef:
    net = None
    layer = None
    for line in lef:
        words = line.split()
        if words[:1] == ["PIN"]:
            net = words[1] if words[1] in ("VDD", "VSS") else None
        elif net and words[:1] == ["LAYER"]:
            layer = words[1]
        elif net and words[:1] == ["RECT"]:
            left, bottom, right, top_edge = (float(value) for value in words[1:5])
            supply_shapes.setdefault(net, []).append((layer, db.DBox(left, bottom, right, top_edge).to_itype(abstract.dbu)))
        elif net and words[:1] == ["END"] and words[1:2] == [net]:
            net = None
straps = {}
for net in ("VDD", "VSS"):
    shapes = supply_shapes.get(net, [])
    boxes = [box.to_dtype(abstract.dbu) for layer, box in shapes]
    layers = sorted({layer for layer, box in shapes})
    lengths = sorted({um(box.height()) for box in boxes})
    straps[net] = boxes
    metal = gds_region(90, 0)
    covered = all((db.Region(box.to_itype(layout.dbu)) - metal).is_empty() for box in boxes)
    labelled = any(any(box.contains(point) for box in boxes) for point in gds_labels(90).get(net, []))
    verdict(f"supply_{net}", layers == ["M9"] and len(boxes) >= 2 and min(lengths) > 0.95 * height and covered and labelled,
            f"{len(boxes)} straps on {layers}, {um(min(box.width() for box in boxes)) if boxes else 0} um wide, "
            f"{lengths} um long, at x {[um(box.left) for box in sorted(boxes, key=lambda box: box.left)]}, "
            f"in the GDS {covered}, labelled {labelled}")

# obstructions: M1 to M8 over the die, M9 open, and nothing on M9 in the GDS beyond the straps
covering = []
for number in range(1, 9):
    obstruction = abstract_region(f"M{number}.OBS").bbox().to_dtype(abstract.dbu)
    if obstruction == die:
        covering.append(f"M{number}")
m9_obstruction = abstract_region("M9.OBS")
supply_region = db.Region()
for boxes in straps.values():
    for box in boxes:
        supply_region.insert(box.to_itype(layout.dbu))
stray = gds_region(90, 0) - supply_region
verdict("obstructions", covering == [f"M{number}" for number in range(1, 9)] and m9_obstruction.is_empty() and stray.is_empty(),
        f"over the die on {covering}, M9 obstruction {'none' if m9_obstruction.is_empty() else m9_obstruction.bbox()}, "
        f"GDS M9 outside the straps {stray.area() * layout.dbu ** 2:.3f} um2")

finish()
