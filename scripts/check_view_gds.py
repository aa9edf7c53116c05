import re
import sys

import klayout.db as db


def stop(message):
    print(f"view_gds: FAIL, {message}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        stop(f"cannot read {path}: {error}")


# LAYERS
# The kit's layer map, as its KLayout technology gives it for LEF and DEF.
layer_map = {}
for name, purpose, number, datatype in re.findall(r"'(\w+)(?:\.(\w+))? : (\d+)/(\d+)'", read(layers)):
    layer_map[(name, purpose or "")] = (int(number), int(datatype))
if ("DIEAREA", "") not in layer_map:
    stop(f"no DIEAREA layer in {layers}")

# ABSTRACT
text = read(lef)
macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S)
if not macro:
    stop(f"no macro in {lef}")
name, body = macro.groups()
size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", body, re.M)
origin = re.search(r"^\s*ORIGIN ([-0-9.]+) ([-0-9.]+) ;", body, re.M)
if not size:
    stop(f"{lef} gives no size for {name}")
width, height = float(size.group(1)), float(size.group(2))
shift = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)

pins = {}
for pin, pin_body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.M | re.S):
    use = re.search(r"USE (\w+) ;", pin_body)
    rects = []
    for port in re.findall(r"PORT\n(.*?)END", pin_body, re.S):
        layer = None
        for line in port.splitlines():
            found = re.match(r"\s*LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) ;", line)
            if found:
                rects.append((layer, [float(value) for value in found.groups()]))
    pins[pin] = (use.group(1) if use else "SIGNAL", rects)
if not pins:
    stop(f"no pins in {name} of {lef}")

# LAYOUT
layout = db.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    stop(f"cannot read {gds}: {error}")
cell = layout.cell(name)
if cell is None:
    stop(f"{gds} has no cell {name}")
dbu = layout.dbu


def region(key):
    if key not in layer_map:
        return db.Region()
    index = layout.find_layer(*layer_map[key])
    return db.Region() if index is None else db.Region(cell.shapes(index))


def box(values):
    x0, y0, x1, y1 = values
    return db.Box(round((x0 + shift[0]) / dbu), round((y0 + shift[1]) / dbu),
                  round((x1 + shift[0]) / dbu), round((y1 + shift[1]) / dbu))


# SIZE
outline = region(("DIEAREA", "")).bbox()
expected = box((0.0, 0.0, width, height))
print(f"{name}: {width} x {height} um in the abstract, die area {outline.width() * dbu:.3f} x "
      f"{outline.height() * dbu:.3f} um in the layout")
failures = []
if outline != expected:
    failures.append(f"the layout's die area {outline} differs from the abstract's {expected} (in {dbu} um)")

# PINS
# Each rectangle of a pin must be covered by the layout's shapes on the same
# layer, pin or drawing purpose, and a signal pin must carry its name as a
# label on that layer within one of its rectangles.
shapes = {}
labels = {}
uncovered = []
unlabelled = []
rects = 0
for pin, (use, pin_rects) in sorted(pins.items()):
    labelled = False
    for layer, values in pin_rects:
        rects += 1
        if layer not in shapes:
            shapes[layer] = region((layer, "PIN")) + region((layer, ""))
            labels[layer] = []
            if (layer, "LABEL") in layer_map:
                index = layout.find_layer(*layer_map[(layer, "LABEL")])
                if index is not None:
                    for shape in cell.shapes(index).each():
                        if shape.is_text():
                            labels[layer].append((shape.text.string, shape.text.trans.disp))
        target = db.Region(box(values))
        if not (target - shapes[layer]).is_empty():
            uncovered.append(f"{pin} on {layer} at {values}")
        for string, point in labels[layer]:
            if string == pin and box(values).contains(db.Point(point.x, point.y)):
                labelled = True
    if use == "SIGNAL" and not labelled:
        unlabelled.append(pin)
signals = sum(1 for use, _ in pins.values() if use == "SIGNAL")
print(f"{name}: {len(pins)} pins ({signals} signals), {rects} rectangles, {len(uncovered)} not covered by the "
      f"layout's shapes, {len(unlabelled)} signals without a label")
for entry in uncovered[:5]:
    print(f"  not covered: {entry}")
for entry in unlabelled[:5]:
    print(f"  no label: {entry}")
if uncovered:
    failures.append(f"{len(uncovered)} pin rectangles not in the layout, first {uncovered[0]}")
if unlabelled:
    failures.append(f"{len(unlabelled)} signal pins without a label, first {unlabelled[0]}")
if failures:
    stop("; ".join(failures))
print("view_gds: pass")
