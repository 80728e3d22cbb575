import re
import sys

import klayout.db as db

design, def_path = sys.argv[1:3]
layouts = sys.argv[3:]
failures = []


def check(name, ok, detail):
    print(f"{name:<28} {detail:<60} {'pass' if ok else 'FAIL'}")
    if not ok:
        failures.append(name)


# die and pins of the DEF
die = None
def_pins = None
with open(def_path) as handle:
    for line in handle:
        match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
        if match:
            die = [int(value) for value in match.groups()]
        match = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line)
        if match:
            def_units = int(match.group(1))
        match = re.match(r"PINS (\d+) ;", line)
        if match:
            def_pins = int(match.group(1))
            break
if die is None or def_pins is None:
    print(f"{def_path}: no DIEAREA or PINS section")
    sys.exit(1)
die_width = (die[2] - die[0]) / def_units
die_height = (die[3] - die[1]) / def_units
print(f"DEF die {die_width:.3f} x {die_height:.3f} um, {def_pins} pins")


def read_back(kind, path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        check(f"{kind} read", False, str(error).splitlines()[0][:60])
        return None
    tops = [cell.name for cell in layout.top_cells()]
    check(f"{kind} top cell", tops == [design], " ".join(tops) or "none")
    if tops != [design]:
        return None
    top = layout.top_cell()
    box = top.dbbox()
    check(f"{kind} size", abs(box.width() - die_width) < 0.001 and abs(box.height() - die_height) < 0.001,
          f"{box.width():.3f} x {box.height():.3f} um")
    check(f"{kind} origin", box.left == 0 and box.bottom == 0, f"{box.left:.3f} {box.bottom:.3f}")

    # one label for each pin, on its pin or label layer
    names = set()
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each(db.Shapes.STexts):
            names.add(shape.text_string)
    check(f"{kind} pins", len(names) == def_pins, f"{len(names)} labelled, {def_pins} in the DEF")
    return names


# every layout read must carry the same pin names
pin_names = {}
for path in layouts:
    kind = "GDS" if path.lower().endswith((".gds", ".gds.gz")) else "LEF"
    pin_names[path] = read_back(kind, path)
if len(layouts) > 1 and None not in pin_names.values():
    sets = list(pin_names.values())
    differ = set().union(*sets) - set.intersection(*sets)
    check("pin names alike", not differ, f"{len(differ)} differ")

if not layouts:
    check("layouts", False, "none given")
if failures:
    print(f"layout views: {len(failures)} checks failed")
    sys.exit(1)
print("layout views: every check passed")
