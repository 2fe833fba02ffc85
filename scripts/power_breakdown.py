import argparse
import collections
import json
import math
import pathlib
import re
import sys

VOLTS = 1.2
TOLERANCE = 0.005
GROUPS = ("clock", "sequential", "combinational", "macro")
FIGURES = ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
           "workload_ns")
UNITS = ["u_pixel_in", "u_flat_field", "u_smooth", "u_run_detect", "u_labeler", "u_run_sums", "u_feature_store"]
UNITS += [f"u_feature_store.u_slice{slice}" for slice in range(8)]
UNITS += ["u_record_out", "u_regs", "u_mbist", "clock and reset", "other"]
ACTIVITY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def fail(message):
    print(f"POWER_BREAKDOWN FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def lines_of(path):
    if not path.is_file():
        fail(f"missing input {path}")
    return path.read_text().splitlines()


def table(path, columns):
    """Rows of a tab-separated file as dicts, with the named columns required and numbers parsed."""
    lines = lines_of(path)
    if not lines:
        fail(f"{path} is empty")
    header = lines[0].split("\t")
    if missing := [column for column, _ in columns if column not in header]:
        fail(f"{path} has no column {', '.join(missing)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"{path} line {number}: {len(fields)} fields where the header has {len(header)}")
        row = dict(zip(header, fields))
        for column, kind in columns:
            try:
                row[column] = kind(row[column])
            except ValueError:
                fail(f"{path} line {number}: {column} '{row[column]}' is not a number")
            if kind is float and not math.isfinite(row[column]):
                fail(f"{path} line {number}: {column} is {row[column]}")
        rows.append(row)
    return rows


def read_activity(path):
    """{pin or port: (transitions per second, duty)}, up to the loop that applies them."""
    activity = {}
    for number, line in enumerate(lines_of(path), 1):
        if line.startswith("foreach "):
            break
        if not line.strip():
            continue
        match = ACTIVITY.match(line)
        if not match:
            fail(f"{path} line {number}: cannot parse '{line[:80]}'")
        try:
            activity[re.sub(r"\\(.)", r"\1", match[1])] = (float(match[2]), float(match[3]))
        except ValueError:
            fail(f"{path} line {number}: cannot parse '{line[:80]}'")
    if not activity:
        fail(f"{path} holds no activity")
    return activity


def pattern(name):
    """A name with its yosys register suffix dropped and every index collapsed."""
    return re.sub(r"\[\d+\]", "[*]", name.split("$")[0])


def mw(watts):
    return f"{watts * 1e3:.3f}".replace("-0.000", "0.000")


def percent(part, whole):
    return f"{100 * part / whole:.1f}" if whole else "-"


def layout(rows, header):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                       for index, (cell, width) in enumerate(zip(row, widths))).rstrip()
             for row in [header] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_out", type=pathlib.Path)
    parser.add_argument("work", type=pathlib.Path)
    parser.add_argument("--output", type=pathlib.Path, required=True)
    args = parser.parse_args()
    out, work = args.signoff_out, args.work

    # SIGN-OFF FILES
    report_path = out / "report.json"
    try:
        figures = json.loads("\n".join(lines_of(report_path))).get("figures", {})
    except json.JSONDecodeError as error:
        fail(f"{report_path} cannot be parsed: {error}")
    if missing := [figure for figure in FIGURES if not isinstance(figures.get(figure), (int, float))]:
        fail(f"{report_path} has no figure {', '.join(missing)}")
    total_mw = figures["power_mw"]
    instances_path = out / "power" / "instances.tsv"
    instances = table(instances_path, [("instance", str), ("cell", str)]
                      + [(column, float) for column in ("internal_w", "switching_w", "leakage_w", "total_w")])
    power = {row["instance"]: row for row in instances}
    activity_path = out / "activity" / "activity.tcl"
    activity = read_activity(activity_path)
    clocks_path = out / "power" / "clocks.log"
    group_of = {}
    for line in lines_of(clocks_path):
        if match := re.match(r"GROUP (\w+) (\S+)$", line):
            group_of[match[2]] = match[1]
    if not group_of:
        fail(f"{clocks_path} names no GROUP")

    # DATABASE WALK
    units = table(work / "units.tsv", [("instance", str), ("cell", str), ("unit", str), ("method", str),
                                       ("macro", int)])
    cells = table(work / "clock_cells.tsv", [("instance", str), ("cell", str), ("kind", str), ("level", int),
                                             ("gate", str)])
    sinks = table(work / "clock_sinks.tsv", [("instance", str), ("cell", str), ("kind", str), ("pin", str),
                                             ("level", int), ("gate", str), ("pin_cap_f", float)])
    net_columns = [f"{part}_{what}" for part in ("register", "macro", "gate", "buffer", "other")
                   for what in ("pins", "cap_f")]
    nets = table(work / "clock_nets.tsv", [("net", str), ("driver", str), ("driver_pin", str), ("level", int)]
                 + [(column, int if column.endswith("pins") else float) for column in net_columns]
                 + [("pin_cap_f", float), ("wire_cap_f", float)])
    registers = table(work / "register_power.tsv", [("instance", str), ("total_w", float),
                                                     ("clock_internal_w", float)])
    unit_of = {row["instance"]: row for row in units}
    if missing := [name for name in power if name not in unit_of]:
        fail(f"{len(missing)} instances of {instances_path} are not in the database, {missing[0]} first")
    for name, row in unit_of.items():
        if row["macro"]:
            group_of[name] = "macro"

    # TOTALS
    summed = sum(row["total_w"] for row in instances) * 1e3
    report_groups = {group: figures[f"{group}_power_mw"] for group in GROUPS}
    instance_groups = collections.Counter()
    unit_power = collections.defaultdict(collections.Counter)
    method_power = collections.defaultdict(collections.Counter)
    for name, row in power.items():
        group = group_of.get(name, "combinational")
        unit = unit_of[name]["unit"] or "unassigned"
        instance_groups[group] += row["total_w"]
        unit_power[unit][group] += row["total_w"]
        method_power[unit][unit_of[name]["method"]] += row["total_w"]
    checks = [("instances.tsv total", summed), ("report.json groups", sum(report_groups.values())),
              ("units", sum(sum(groups.values()) for groups in unit_power.values()) * 1e3)]
    for label, value in checks:
        if abs(value - total_mw) > TOLERANCE * total_mw:
            fail(f"{label} sum to {value:.3f} mW against power_mw {total_mw:.3f} mW of {report_path}")
    for group in GROUPS:
        if abs(instance_groups[group] * 1e3 - report_groups[group]) > TOLERANCE * total_mw:
            fail(f"the {group} cells of {clocks_path} sum to {instance_groups[group] * 1e3:.3f} mW against "
                 f"{group}_power_mw {report_groups[group]:.3f} mW")

    text = [f"POWER BREAKDOWN OF {out}", "",
            "Sources (all of sign-off's power run at typ_1p20V_25C on its workload window):",
            f"  figures          {report_path}",
            f"  instance power   {instances_path}",
            f"  activity         {activity_path}",
            f"  group of a cell  {clocks_path} (GROUP lines, macros by their LEF class)",
            f"  database walk    {work}/*.tsv from scripts/power_breakdown.tcl on {out}/layout/final.odb",
            f"                   with {out}/parasitics/typ_1p20V_25C.spef",
            f"Window {figures['workload_ns']:.1f} ns. Power in mW, shares in percent unless stated.",
            f"power_mw {total_mw:.3f}, instances.tsv sums to {summed:.3f} mW over {len(instances)} instances."]

    # GROUPS AND UNITS
    text += ["", "1. POWER BY GROUP AND BY UNIT", "",
             "Groups as report.json gives them, beside the same groups summed from instances.tsv by the GROUP",
             "lines of clocks.log (register cells sequential, cells with a clock on an output clock, macros macro,",
             "all else combinational).", ""]
    rows = [[group, f"{report_groups[group]:.3f}", percent(report_groups[group], total_mw),
             mw(instance_groups[group])] for group in GROUPS]
    rows.append(["total", f"{sum(report_groups.values()):.3f}", percent(sum(report_groups.values()), total_mw),
                 mw(sum(instance_groups[group] for group in GROUPS))])
    text += layout(rows, ["group", "report.json", "%", "instances.tsv"])
    text += ["", "Units by instance name. An unnamed cell (_NNNNN_, place*, wire*, hold*, rebuffer*, port and repair",
             "buffers) takes the unit most of its load pins belong to, found through the database, after every",
             "unnamed load has its own. Reset pins vote for the clock and reset cells and scan-enable pins for other,",
             "since those trees span every unit. A cell whose loads name no unit takes the unit of its drivers.",
             "Clock tree cells are clock and reset. Other holds the top-level registers (px_*, sg_*, rd_*,",
             "line_count, bist_*) with their logic, the scan-enable tree and the filler cells.", ""]
    shown = [unit for unit in UNITS if unit in unit_power] + sorted(set(unit_power) - set(UNITS))
    rows = []
    for unit in shown:
        groups, methods = unit_power[unit], method_power[unit]
        watts = sum(groups.values())
        rows.append([unit] + [mw(groups[group]) for group in GROUPS] + [mw(watts), percent(watts * 1e3, total_mw)]
                    + [mw(methods[method]) for method in ("name", "clock", "loads", "drivers")])
    rows.append(["total"] + [mw(instance_groups[group]) for group in GROUPS]
                + [f"{summed:.3f}", "100.0", "", "", "", ""])
    text += layout(rows, ["unit"] + list(GROUPS) + ["total", "%", "by name", "clock tree", "by loads", "by drivers"])
    unassigned = sum(unit_power["unassigned"].values())
    assigned = collections.Counter()
    for unit in unit_power:
        for method, watts in method_power[unit].items():
            assigned[method] += watts
    count = collections.Counter(row["method"] for row in units)
    text += ["", f"Cells by name {count['name']} ({mw(assigned['name'])} mW), clock tree {count['clock']} "
             f"({mw(assigned['clock'])} mW), by loads {count['loads']} ({mw(assigned['loads'])} mW), by drivers "
             f"{count['drivers']} ({mw(assigned['drivers'])} mW), fillers {count['physical']}.",
             f"Unassigned: {count['none']} cells, {mw(unassigned)} mW ({percent(unassigned * 1e3, total_mw)}%)."]

    # CLOCK TREE
    clock_watts = sum(power[row["instance"]]["total_w"] for row in cells)
    text += ["", "2. CLOCK NETWORK CELLS", "",
             "Every cell from u_clock_mux down to the register, macro and clock-gate clock pins, from the database",
             "walk, with its power from instances.tsv. Level is the buffer depth from the mux (level 0), and a",
             "clock gate counts as a level.",
             f"The walk finds {len(cells)} cells with {mw(clock_watts)} mW against clock_power_mw "
             f"{report_groups['clock']:.3f}.", ""]
    by_cell = collections.defaultdict(list)
    for row in cells:
        by_cell[row["cell"]].append(power[row["instance"]])

    def size_key(cell):
        match = re.match(r"(.*)_(\d+)$", cell)
        return (match[1], -int(match[2])) if match else (cell, 0)

    rows = [[cell, len(members), mw(sum(row["internal_w"] for row in members)),
             mw(sum(row["switching_w"] for row in members)), mw(sum(row["total_w"] for row in members)),
             percent(sum(row["total_w"] for row in members) * 1e3, total_mw)]
            for cell, members in sorted(by_cell.items(), key=lambda item: size_key(item[0]))]
    rows.append(["total", len(cells), "", "", mw(clock_watts), percent(clock_watts * 1e3, total_mw)])
    text += layout(rows, ["cell", "count", "internal", "switching", "total", "% of power"])
    family = collections.defaultdict(list)
    for row in cells:
        match = re.match(r"(clkbuf_leaf|clkbuf|delaybuf|clkload)", row["instance"])
        family[match[1] if match else "other buffers" if row["kind"] == "buffer" else row["kind"]].append(
            power[row["instance"]]["total_w"])
    text += [""] + layout([[name, len(members), mw(sum(members))] for name, members in sorted(family.items())],
                          ["name or kind", "count", "total"])
    idle = [net["driver"] for net in nets
            if not any(net[column] for column in net_columns if column.endswith("pins"))]
    drivers = {net["driver"] for net in nets}
    open_outputs = [row["instance"] for row in cells if row["instance"] not in drivers]
    text += ["", f"Clock cells whose output net has no load: {len(idle)}, "
             f"{mw(sum(power[name]['total_w'] for name in idle))} mW" + (f" ({', '.join(idle[:5])})" if idle else "")
             + f". Clock cells with no output net: {len(open_outputs)}, "
             f"{mw(sum(power[name]['total_w'] for name in open_outputs))} mW."]
    levels = collections.defaultdict(collections.Counter)
    for row in cells:
        levels[row["level"]][row["kind"]] += 1
        levels[row["level"]]["watts"] += power[row["instance"]]["total_w"]
    for row in sinks:
        levels[row["level"]]["sink " + row["kind"]] += 1
    rows = [[level, counts["mux"] + counts["buffer"], counts["gate"], counts["sink register"], counts["sink macro"],
             mw(counts["watts"]), percent(counts["watts"] * 1e3, total_mw)] for level, counts in sorted(levels.items())]
    text += ["", "By level: the cells at that depth, and the register and macro clock pins that they drive.", ""]
    text += layout(rows, ["level", "mux/buffers", "gates", "register pins", "macro pins", "total", "% of power"])

    # CAPACITANCE
    text += ["", "3. CLOCK-NET CAPACITANCE AT TYP_1P20V_25C", "",
             "Pin capacitance from the typical Liberty, wire capacitance from the SPEF as OpenSTA read it, over",
             f"the {len(nets)} nets of the walk. Switching power is 0.5 C V^2 times the transitions per second of",
             f"the net's driver pin in activity.tcl, V = {VOLTS} V.", ""]
    parts = {"register": "register clock pins", "macro": "macro clock pins", "gate": "clock-gate CLK pins",
             "buffer": "buffer inputs", "other": "other pins (antenna diodes)", "wire": "wire"}
    capacitance, watts, pins = collections.Counter(), collections.Counter(), collections.Counter()
    unrated = [row["net"] for row in nets if f"{row['driver']}.{row['driver_pin']}" not in activity]
    for row in nets:
        transitions = activity.get(f"{row['driver']}.{row['driver_pin']}", (0.0, 0.0))[0]
        for part in parts:
            farads = row["wire_cap_f"] if part == "wire" else row[f"{part}_cap_f"]
            capacitance[part] += farads
            watts[part] += 0.5 * farads * VOLTS ** 2 * transitions
            pins[part] += 0 if part == "wire" else row[f"{part}_pins"]
    total_cap = sum(capacitance.values())
    rows = [[label, pins[part] if part != "wire" else "", f"{capacitance[part] * 1e12:.3f}",
             percent(capacitance[part], total_cap), mw(watts[part])] for part, label in parts.items()]
    rows.append(["total", sum(pins.values()), f"{total_cap * 1e12:.3f}", "100.0", mw(sum(watts.values()))])
    text += layout(rows, ["part", "pins", "pF", "%", "switching"])
    opensta_pins = sum(row["pin_cap_f"] for row in nets)
    driver_switching = sum(power[row["instance"]]["switching_w"] for row in cells)
    bare = sum(1 for row in nets if row["wire_cap_f"] == 0)
    text += ["", f"OpenSTA's pin capacitance of the same nets sums to {opensta_pins * 1e12:.3f} pF. The clock cells' "
             f"switching power in instances.tsv is {mw(driver_switching)} mW.",
             f"Nets without a driver activity: {len(unrated)}" + (f" ({', '.join(unrated[:3])})" if unrated else "")
             + f". Nets without wire capacitance: {bare}."]

    # CLOCK GATES
    registers_behind = collections.Counter(row["gate"] for row in sinks if row["kind"] == "register")
    gates = [row for row in cells if row["kind"] == "gate"]
    shares = {}
    for row in gates:
        clock, gated = activity.get(row["instance"] + ".CLK"), activity.get(row["instance"] + ".GCLK")
        if clock is None or gated is None or clock[0] == 0:
            fail(f"{activity_path} has no CLK and GCLK activity for the clock gate {row['instance']}")
        shares[row["instance"]] = gated[0] / clock[0]
    by_gate = collections.defaultdict(list)
    for row in gates:
        by_gate[pattern(re.sub(r"\.u_cell$", "", row["instance"]))].append(row["instance"])
    rows = []
    for name, members in sorted(by_gate.items(), key=lambda item: (-sum(registers_behind[gate] for gate in item[1]),
                                                                    item[0])):
        values = [shares[gate] for gate in members]
        rows.append([name, len(members), f"{100 * sum(values) / len(values):.2f}", f"{100 * max(values):.2f}",
                     sum(registers_behind[gate] for gate in members),
                     mw(sum(power[gate]["total_w"] for gate in members))])
    weighted = sum(shares[gate] * registers_behind[gate] for gate in shares)
    gated_registers = sum(registers_behind[gate] for gate in shares)
    text += ["", "4. CLOCK GATES", "",
             "Enabled share of stream cycles of each sg13g2_slgcp_1, as GCLK over CLK transitions in activity.tcl,",
             "grouped by name with indices collapsed. Registers are those whose nearest gate above is in the group.",
             "Power is the gates' own, from instances.tsv.", ""]
    text += layout(rows, ["gate group", "gates", "mean %", "max %", "registers", "gate power"])
    text += ["", f"{len(gates)} gates, mean share {100 * sum(shares.values()) / max(len(shares), 1):.2f}%, "
             f"{gated_registers} registers behind them at a register-weighted share of "
             f"{100 * weighted / max(gated_registers, 1):.2f}%."]

    # REGISTER LOADS
    register_power = {row["instance"]: row for row in registers}
    groups = {"ungated": collections.defaultdict(list), "gated": collections.defaultdict(list)}
    no_output = []
    deviation = 0.0
    for row in sinks:
        if row["kind"] != "register" or row["pin"] != "CLK":
            continue
        name = row["instance"]
        clock = activity.get(f"{name}.CLK")
        output = activity.get(f"{name}.Q") or activity.get(f"{name}.Q_N")
        if clock is None or output is None:
            no_output.append(name)
            continue
        if name not in register_power:
            fail(f"{work / 'register_power.tsv'} has no row for {name}")
        deviation = max(deviation, abs(register_power[name]["total_w"] - power[name]["total_w"]))
        pin_watts = register_power[name]["clock_internal_w"] + 0.5 * row["pin_cap_f"] * VOLTS ** 2 * clock[0]
        kind = "ungated" if row["gate"] == "-" else "gated"
        share = output[0] / (clock[0] / 2) if clock[0] else None
        groups[kind][pattern(name)].append((share, pin_watts, row["gate"]))
    text += ["", "5. REGISTER LOADS", "",
             "Share of its clock cycles in which a register takes a new value, as Q transitions over half its CLK",
             "transitions in activity.tcl. Q changes at most once a cycle, and a load of the value already held",
             "does not show, since it needs no clock edge. For an ungated register its clock cycles are the stream",
             "cycles. Clock-pin power is the register's internal power with every pin but CLK held still at its",
             "measured duty (OpenSTA on the annotated design), plus its CLK pin capacitance switched at its clock.",
             "Saving is count x mean clock-pin power x (1 - share), the clock power on edges that load nothing.",
             f"Grouped by name with indices collapsed. The session reproduces every register's total power of",
             f"instances.tsv within {deviation * 1e9:.3f} nW. Registers without CLK or Q activity: {len(no_output)}"
             + (f" ({', '.join(no_output[:3])})" if no_output else "") + ". A group whose clock never runs in the",
             "window has no share (-) and no saving."]
    for kind in ("ungated", "gated"):
        rows = []
        for name, members in groups[kind].items():
            clocked = [member[0] for member in members if member[0] is not None]
            share = sum(clocked) / len(clocked) if clocked else 1.0
            pin_watts = sum(member[1] for member in members)
            rows.append((pin_watts * (1 - share), [name, len(members), f"{100 * share:.2f}" if clocked else "-",
                                                   mw(pin_watts), mw(pin_watts * (1 - share))]
                         + ([len({member[2] for member in members})] if kind == "gated" else [])))
        rows.sort(key=lambda item: (-item[0], item[1][0]))
        registers_in = sum(len(members) for members in groups[kind].values())
        text += ["", f"{kind.capitalize()} register groups ({len(groups[kind])} groups, {registers_in} registers), "
                 f"by saving:", ""]
        text += layout([row for _, row in rows], ["register group", "count", "share %", "clock-pin power", "saving"]
                       + (["gates"] if kind == "gated" else []))
        text += [f"Sum: clock-pin power {mw(sum(sum(m[1] for m in members) for members in groups[kind].values()))} mW, "
                 f"saving {mw(sum(watts for watts, _ in rows))} mW."]

    # COUNTS
    holds = collections.Counter(row["cell"] for row in units if row["instance"].startswith("hold"))
    buffers = collections.Counter(row["cell"] for row in cells if row["kind"] == "buffer")
    register_sinks = [row for row in sinks if row["kind"] == "register" and row["pin"] == "CLK"]
    text += ["", "6. COUNTS", ""]
    rows = [[f"hold buffers {cell}", holds[cell]] for cell in sorted(holds, key=size_key)]
    rows += [["hold buffers", sum(holds.values())]]
    rows += [[f"clock buffers and inverters {cell}", buffers[cell]] for cell in sorted(buffers, key=size_key)]
    rows += [["clock buffers and inverters", sum(buffers.values())],
             ["of which dummy loads without an output net", len(open_outputs)], ["clock gates", len(gates)],
             ["registers on the clock tree", len(register_sinks)],
             ["registers gated", sum(1 for row in register_sinks if row["gate"] != "-")],
             ["registers ungated", sum(1 for row in register_sinks if row["gate"] == "-")],
             ["macro clock pins", sum(1 for row in sinks if row["kind"] == "macro")],
             ["deepest level", max(row["level"] for row in cells)]]
    text += layout(rows, ["figure", "count"])

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(text) + "\n")
    print(f"POWER_BREAKDOWN written {args.output}: {total_mw:.3f} mW, clock {report_groups['clock']:.3f} mW, "
          f"unassigned {mw(unassigned)} mW")


if __name__ == "__main__":
    main()
