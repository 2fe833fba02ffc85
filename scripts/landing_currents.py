#!/usr/bin/env python3
import csv
import os
import re
import sys

LANDING_WIDTH = 20.0  # um, as flow/pdn.tcl draws it
# The window reaches half a strap pitch of one rail inward from the landing centre, so it holds the
# rail's outermost strap under the landing and never the next strap of the same rail.
INWARD_REACH = 50.4 / 2
TOLERANCE = 1e-3  # um
# The IR log prints the power to three figures, so the sums are held to 1% of it.
MATCH = 0.01
SCALE = 1.25
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


def fail(message):
    print(f"landing_currents: {message}", file=sys.stderr)
    sys.exit(1)


# LANDINGS
def read_landings(path):
    landings = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 5 or fields[0] not in ("VDD", "VSS") or fields[4] not in ("north", "south"):
            fail(f"{path}:{number}: unparsed line: {line}")
        try:
            x, y = float(fields[2]), float(fields[3])
        except ValueError:
            fail(f"{path}:{number}: unparsed line: {line}")
        landings.append({"net": fields[0], "layer": fields[1], "x": x, "y": y, "side": fields[4],
                         "current": 0.0, "segments": 0})
    for net in ("VDD", "VSS"):
        if not any(landing["net"] == net for landing in landings):
            fail(f"{path}: no {net} landing")
    return landings


def inside(landing, layer, x, y):
    if layer != landing["layer"] or abs(x - landing["x"]) > LANDING_WIDTH / 2 + TOLERANCE:
        return False
    if landing["side"] == "north":
        return y >= landing["y"] - INWARD_REACH
    return y <= landing["y"] + INWARD_REACH


# SEGMENTS LEAVING EACH LANDING
def sum_currents(ir_dir, net, landings):
    path = os.path.join(ir_dir, f"{net}.current.csv")
    try:
        handle = open(path, newline="")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with handle:
        rows = csv.reader(handle)
        if next(rows, None) != HEADER:
            fail(f"{path}: unexpected header")
        for number, row in enumerate(rows, 2):
            try:
                layer0, x0, y0 = row[0], float(row[1]), float(row[2])
                layer1, x1, y1 = row[3], float(row[4]), float(row[5])
                current = float(row[6])
            except (IndexError, ValueError):
                fail(f"{path}:{number}: unparsed line: {','.join(row)}")
            for landing in landings:
                if inside(landing, layer0, x0, y0) != inside(landing, layer1, x1, y1):
                    landing["current"] += abs(current)
                    landing["segments"] += 1


# TOTAL FROM THE IR LOGS
def log_figure(ir_dir, net, label, unit):
    path = os.path.join(ir_dir, f"{net}.log")
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    match = re.search(rf"^{label}\s*:\s*(\S+)\s*{unit}\s*$", text, re.MULTILINE)
    if not match:
        fail(f"{path}: no '{label}' line")
    return float(match.group(1))


# The VSS log gives its supply as 0 V, so both rails take the voltage of the VDD run.
def total_current(ir_dir, net):
    volts = log_figure(ir_dir, "VDD", "Supply voltage", "V")
    if volts <= 0:
        fail(f"{ir_dir}/VDD.log: supply voltage {volts} V")
    return log_figure(ir_dir, net, "Total power", "W") / volts


def main():
    if len(sys.argv) != 3:
        fail("usage: landing_currents.py POWER_TAPS IR_DIR")
    landings = read_landings(sys.argv[1])
    ir_dir = sys.argv[2]

    errors = []
    sums = {}
    for net in ("VDD", "VSS"):
        own = [landing for landing in landings if landing["net"] == net]
        sum_currents(ir_dir, net, own)
        total = total_current(ir_dir, net)
        for landing in own:
            if landing["segments"] == 0:
                errors.append(f"{net} landing at ({landing['x']:.3f}, {landing['y']:.3f}) has no solver segment")
        sums[net] = sum(landing["current"] for landing in own)
        print(f"{net}: {len(own)} landings carry {sums[net] * 1e3:.2f} mA, the IR log gives "
              f"{total * 1e3:.2f} mA", file=sys.stderr)
        if abs(sums[net] - total) > MATCH * total:
            errors.append(f"{net} landings carry {sums[net] * 1e3:.2f} mA against {total * 1e3:.2f} mA "
                          f"in the IR log (more than {MATCH:.0%} apart)")
    if errors:
        for error in errors:
            print(f"landing_currents: {error}", file=sys.stderr)
        sys.exit(1)

    # RST TABLE
    rows = []
    for landing in landings:
        current = landing["current"] * 1e3
        rows.append([landing["net"], landing["side"], f"{landing['x']:.3f}", f"{landing['y']:.3f}",
                     f"{current:.1f}", f"{current * SCALE:.1f}",
                     f"{landing['current'] / sums[landing['net']]:.1%}"])
    for net in ("VDD", "VSS"):
        rows.append([net, "all", "", "", f"{sums[net] * 1e3:.1f}", f"{sums[net] * 1e3 * SCALE:.1f}", "100%"])
    columns = ["rail", "side", "x (um)", "y (um)", "peak (mA)", "1.25 x peak (mA)", "share"]
    widths = [max(len(cell) for cell in column) for column in zip(columns, *rows)]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    print(" ".join(cell.ljust(width) for cell, width in zip(columns, widths)).rstrip())
    print(rule)
    for row in rows:
        print(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
