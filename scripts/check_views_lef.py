#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# GDS layer numbers of the kit's routing layers (drawing, pin and label datatypes are 0, 2 and 25)
LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
PIN_TYPE = 2
LABEL_TYPE = 25
OUTLINE = (189, 4)
GRID = 0.005

# PIN SIDES
SIDES = [
    (r"pix_.*", "west"),
    (r"rec_.*", "east"),
    (r"axil_.*|core_clk|scan_clk|core_rst_n|ctl_rst_n|ctl_clk_en|test_mode|scan_en|scan_in\[\d+\]|scan_out\[\d+\]", "south"),
]
LANDINGS = {"north": 3, "south": 2}


class CheckError(Exception):
    pass


# LEF
def read_lef(path):
    size = None
    pins = {}
    obstructions = {}
    pin = None
    layer = None
    section = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"use": "SIGNAL", "rects": []}
            section = "pin"
        elif words[0] == "USE" and section == "pin":
            pins[pin]["use"] = words[1]
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "LAYER":
            layer = words[1]
            if layer not in LAYERS:
                raise CheckError(f"{path}:{number}: unknown layer {layer}")
        elif words[0] == "RECT":
            rect = tuple(float(value) for value in words[1:5])
            if section == "pin":
                pins[pin]["rects"].append((layer, rect))
            elif section == "obs":
                obstructions.setdefault(layer, []).append(rect)
            else:
                raise CheckError(f"{path}:{number}: RECT outside a pin or OBS")
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            section = None
    if size is None or not pins:
        raise CheckError(f"{path}: no SIZE or no PIN")
    return size, pins, obstructions


# GDS
def read_gds(path):
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    scale = layout.dbu
    outline = [box for box in top.shapes(layout.layer(*OUTLINE)).each()]
    if len(outline) != 1:
        raise CheckError(f"{path}: {len(outline)} outline shapes on {OUTLINE[0]}/{OUTLINE[1]}")
    box = outline[0].bbox()
    die = (box.left * scale, box.bottom * scale, box.right * scale, box.top * scale)

    pins = {}
    for layer, number in LAYERS.items():
        labels = [(shape.text.string, shape.text.trans.disp) for shape in
                  top.shapes(layout.layer(number, LABEL_TYPE)).each() if shape.is_text()]
        for shape in top.shapes(layout.layer(number, PIN_TYPE)).each():
            box = shape.bbox()
            names = {name for name, point in labels if box.contains(point)}
            if len(names) != 1:
                raise CheckError(f"{path}: pin shape {box} on {layer} has labels {sorted(names)}")
            rect = (box.left * scale, box.bottom * scale, box.right * scale, box.top * scale)
            pins.setdefault(names.pop(), []).append((layer, rect))
    return die, pins


# COMPARISON
def text(rect):
    return "(" + " ".join(f"{value:.3f}" for value in rect) + ")"


def close(first, second):
    return all(abs(a - b) <= GRID / 2 for a, b in zip(first, second))


def side_of(rect, width, height):
    x0, y0, x1, y1 = rect
    touching = [side for side, at_edge in (("west", x0 <= GRID / 2), ("east", x1 >= width - GRID / 2),
                                           ("south", y0 <= GRID / 2), ("north", y1 >= height - GRID / 2)) if at_edge]
    return touching[0] if len(touching) == 1 else None


def check(lef_path, gds_path):
    failures = []
    (width, height), lef_pins, obstructions = read_lef(lef_path)
    die, gds_pins = read_gds(gds_path)

    if not close((0.0, 0.0, width, height), die):
        failures.append(f"outline: LEF {width:.3f} x {height:.3f}, GDS {text(die)}")

    for name in sorted(set(lef_pins) | set(gds_pins)):
        if name not in lef_pins or name not in gds_pins:
            failures.append(f"pin {name}: only in the {'LEF' if name in lef_pins else 'GDS'}")
            continue
        unmatched = list(gds_pins[name])
        for layer, rect in lef_pins[name]["rects"]:
            match = next((shape for shape in unmatched if shape[0] == layer and close(shape[1], rect)), None)
            if match is None:
                failures.append(f"pin {name}: LEF {layer} {text(rect)} has no GDS pin shape")
            else:
                unmatched.remove(match)
        for layer, rect in unmatched:
            failures.append(f"pin {name}: GDS {layer} {text(rect)} is not in the LEF")

    landings = {}
    for name, pin in sorted(lef_pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            for layer, rect in pin["rects"]:
                side = "north" if rect[1] > height / 2 else "south"
                landings[(name, side)] = landings.get((name, side), 0) + 1
                if layer != "TopMetal2":
                    failures.append(f"pin {name}: supply landing on {layer}")
            continue
        expected = next((side for pattern, side in SIDES if re.fullmatch(pattern, name)), None)
        if expected is None:
            failures.append(f"pin {name}: no side is planned for it")
            continue
        for layer, rect in pin["rects"]:
            if side_of(rect, width, height) != expected:
                failures.append(f"pin {name}: {layer} {text(rect)} is not on the {expected} edge")
    for name in sorted({name for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND")}):
        for side, count in LANDINGS.items():
            if landings.get((name, side), 0) != count:
                failures.append(f"pin {name}: {landings.get((name, side), 0)} landings on the {side} side, planned {count}")

    for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"):
        if not any(close(rect, (0.0, 0.0, width, height)) for rect in obstructions.get(layer, [])):
            failures.append(f"obstruction: {layer} is not closed over the outline")
    if not obstructions.get("TopMetal2"):
        failures.append("obstruction: no TopMetal2 straps")

    signal = sum(1 for pin in lef_pins.values() if pin["use"] not in ("POWER", "GROUND"))
    return failures, signal, len(lef_pins) - signal, (width, height)


def main():
    parser = argparse.ArgumentParser(description="Outline and pins of the abstract LEF against the routed GDS.")
    parser.add_argument("lef", type=Path)
    parser.add_argument("gds", type=Path)
    arguments = parser.parse_args()
    try:
        failures, signal, supply, size = check(arguments.lef, arguments.gds)
    except (CheckError, OSError, ImportError, ValueError, IndexError) as error:
        print(f"check_views_lef: {error}")
        return 1
    for failure in failures[:30]:
        print(f"  {failure}")
    if failures:
        print(f"FAIL: {len(failures)} differences between {arguments.lef.name} and {arguments.gds.name}")
        return 1
    print(f"PASS: outline {size[0]:.3f} x {size[1]:.3f} um, {signal} signal and {supply} supply pins agree "
          f"with the GDS within {GRID / 2 * 1000:.1f} nm")
    return 0


if __name__ == "__main__":
    sys.exit(main())
