#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent
STANDARD_CELLS = {
    "slow_1p08V_125C": "sg13g2_stdcell_slow_1p08V_125C.lib",
    "fast_1p32V_m40C": "sg13g2_stdcell_fast_1p32V_m40C.lib",
}


class CheckError(Exception):
    pass


# MODEL PORTS
def model_ports(liberty):
    ports = {}
    name = None
    for line in liberty.read_text().splitlines():
        match = re.match(r'\s*pin\("([^"]+)"\)', line)
        if match:
            name = match.group(1)
            continue
        match = re.match(r"\s*direction\s*:\s*(\w+)", line)
        if match and name is not None:
            ports[name] = match.group(1)
            name = None
    if not ports:
        raise CheckError(f"no pins in {liberty}")
    return ports


def wrapper_netlist(ports, path):
    buses = {}
    for name, direction in ports.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        buses.setdefault(base, [direction, []])[1].append(index)
    lines = [f"module mitosis_evp_wrapper ({', '.join(buses)});"]
    for base, (direction, indices) in buses.items():
        width = "" if indices == [None] else f" [{max(indices)}:{min(indices)}]"
        lines.append(f"  {direction}{width} {base};")
    connections = ", ".join(f".{base}({base})" for base in buses)
    lines.append(f"  mitosis_evp u_block ({connections});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


# WRAPPER CONSTRAINTS
def read_latencies(path):
    latencies = {}
    for line in path.read_text().splitlines():
        match = re.fullmatch(r"latency \{(.+)\} (\S+) (\S+)", line)
        if not match:
            raise CheckError(f"{path}: cannot read '{line}'")
        latencies[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return latencies


def sdc_commands(path):
    command = ""
    for line in path.read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        if line.endswith("\\"):
            command += line[:-1] + " "
            continue
        yield command + line
        command = ""


def wrapper_constraints(standalone, latencies, path, derated):
    periods = {}
    sources = {}
    lines = []
    generated = []
    for command in sdc_commands(standalone):
        word = command.split()[0]
        if word == "current_design":
            continue
        if word == "create_clock":
            match = re.fullmatch(r"create_clock -name (\S+) -period (\S+) (\[get_ports \{\S+\}\])", command)
            if not match:
                raise CheckError(f"unsupported clock: {command}")
            periods[match.group(1)] = float(match.group(2))
            sources[match.group(3)] = match.group(1)
            lines.append(command)
        elif word == "create_generated_clock":
            # The model has no pin for an internal clock, so the clock is defined again on the
            # block's clock port with its own period and waveform.
            match = re.fullmatch(r"create_generated_clock -name (\S+) -source (\[get_ports \{\S+\}\]) "
                                 r"-edges \{(\d+) (\d+) (\d+)\} \[get_pins \{\S+\}\]", command)
            if not match:
                raise CheckError(f"unsupported generated clock: {command}")
            name, source = match.group(1), match.group(2)
            if source not in sources:
                raise CheckError(f"no clock on the source of {name}")
            master = sources[source]
            first, fall, second = (int(match.group(index)) for index in (3, 4, 5))
            half = periods[master] / 2
            lines.append(f"create_clock -name {name} -period {(second - first) * half:.4f} "
                         f"-waveform {{{(first - 1) * half:.4f} {(fall - 1) * half:.4f}}} -add {source}")
            lines.append(f"set_propagated_clock [get_clocks {{{name}}}]")
            generated.append((master, name))
        elif word in ("set_input_delay", "set_output_delay"):
            match = re.fullmatch(r"(set_\w+_delay) (\S+) (-clock \[get_clocks \{\S+\}\]) (-min|-max) -add_delay "
                                 r"-reference_pin \[get_pins \{(.+)\}\] (\[get_ports \{\S+\}\])", command)
            if not match:
                raise CheckError(f"unsupported port delay: {command}")
            kind, value, clock, side, reference, port = match.groups()
            if reference not in latencies:
                raise CheckError(f"no latency for reference pin {reference}")
            early, late = latencies[reference]
            if kind == "set_input_delay":
                delay = float(value) + (late if side == "-max" else early)
            else:
                delay = float(value) - (early if side == "-max" else late)
            lines.append(f"{kind} {delay:.4f} {clock} {side} -add_delay {port}")
        elif word == "set_timing_derate":
            if derated:
                lines.append(command)
        elif word in ("set_propagated_clock", "set_clock_uncertainty", "set_load", "set_driving_cell", "set_case_analysis",
                      "set_max_delay", "set_false_path"):
            if "get_pins" in command or "get_cells" in command:
                raise CheckError(f"constraint on an object inside the block: {command}")
            lines.append(command)
        else:
            raise CheckError(f"unsupported constraint: {command}")
    # Through the model's single clock pin every path would also be timed between the two clocks.
    # Inside the block each port belongs to one of them, so the crossings are cut in the wrapper.
    for master, name in generated:
        lines.append(f"set_false_path -from [get_clocks {master}] -to [get_clocks {name}]")
        lines.append(f"set_false_path -from [get_clocks {name}] -to [get_clocks {master}]")
    path.write_text("\n".join(lines) + "\n")


# A set_max_delay -ignore_clock_latency from a port (the asynchronous resets) is timed without the
# clock tree in the flat layout, while the model's recovery arc counts the tree's latency. Such
# port checks are listed, not compared.
def latency_free_ports(standalone):
    ports = set()
    for command in sdc_commands(standalone):
        if command.startswith("set_max_delay") and "-ignore_clock_latency" in command:
            ports.update(re.findall(r"\[get_ports \{(\S+)\}\]", command))
    return ports


# COMPARISON
def read_slacks(path):
    slacks = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) != 5 or fields[0] != "slack":
            raise CheckError(f"{path}: cannot read '{line}'")
        slacks[(fields[1], fields[3])] = (fields[2], None if fields[4] == "none" else float(fields[4]))
    if not slacks:
        raise CheckError(f"{path}: no slacks")
    return slacks


def compare(flat, model, tolerance, report, excluded):
    failures = []
    rows = []
    for key in sorted(set(flat) | set(model)):
        if key[0] in excluded and key[1] == "setup":
            continue
        if key not in flat or key not in model:
            failures.append(f"{key[0]} {key[1]}: only in the {'flat' if key in flat else 'model'} timing")
            continue
        direction, flat_slack = flat[key]
        model_slack = model[key][1]
        if flat_slack is None and model_slack is None:
            continue
        if flat_slack is None or model_slack is None:
            failures.append(f"{key[0]} {key[1]}: flat {flat_slack}, model {model_slack}")
            continue
        difference = model_slack - flat_slack
        rows.append((abs(difference), key[0], direction, key[1], flat_slack, model_slack, difference))
        if abs(difference) > tolerance:
            failures.append(f"{key[0]} {key[1]}: flat {flat_slack:.3f} ns, model {model_slack:.3f} ns, "
                            f"difference {difference * 1000:+.0f} ps")
    rows.sort(reverse=True)
    with open(report, "w") as out:
        out.write("port direction check flat_ns model_ns difference_ps\n")
        for _, port, direction, check, flat_slack, model_slack, difference in rows:
            out.write(f"{port} {direction} {check} {flat_slack:.4f} {model_slack:.4f} {difference * 1000:+.1f}\n")
    return rows, failures


def run_model(corner, liberty, wrapper, wrapper_sdc, report, log):
    report.unlink(missing_ok=True)
    environment = dict(os.environ, MODEL=str(liberty), WRAPPER=str(wrapper), WRAPPER_SDC=str(wrapper_sdc),
                       REPORT=str(report), SCRIPTS=str(SCRIPTS),
                       STANDARD_CELLS=f"{os.environ['FLOW_HOME']}/platforms/ihp-sg13g2/lib/{STANDARD_CELLS[corner]}")
    session = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(SCRIPTS / "check_views_model.tcl")],
                             env=environment, capture_output=True, text=True, timeout=600)
    log.write_text(session.stdout + session.stderr)
    if session.returncode != 0 or not report.is_file():
        raise CheckError(f"sta on the wrapper failed, see {log}")
    warnings = [line for line in (session.stdout + session.stderr).splitlines() if "Warning" in line or "Error" in line]
    if warnings:
        raise CheckError("sta on the wrapper: " + "; ".join(warnings[:5]))
    return read_slacks(report)


def summary(corner, label, rows):
    for check in ("setup", "hold"):
        chosen = [row for row in rows if row[3] == check]
        if chosen:
            worst = chosen[0]
            print(f"{corner} {label} {check}: {len(chosen)} port slacks, largest difference {worst[6] * 1000:+.0f} ps "
                  f"at {worst[1]} (flat {worst[4]:.3f} ns, model {worst[5]:.3f} ns)")


def main():
    parser = argparse.ArgumentParser(description="Port slacks of the Liberty view in a wrapper against the flat layout.")
    parser.add_argument("corner", choices=sorted(STANDARD_CELLS))
    parser.add_argument("--views", type=Path, required=True, help="folder with the Liberty and the standalone SDC")
    parser.add_argument("--work", type=Path, required=True,
                        help="folder with the flat slacks and reference latencies from check_views_flat.tcl")
    parser.add_argument("--liberty", type=Path, help="Liberty to check in place of the view's own")
    # 100 ps: the view's clock arcs start from an ideal edge at its clock pin, while the flat layout's
    # clock enters through the sg13g2_buf_4 of the constraints, so the first clock buffer switches
    # later there. That moves every port slack by up to 72 ps at the slow corner (run 006), and the
    # load and slew tables add a few picoseconds more.
    parser.add_argument("--tolerance", type=float, default=0.100, help="allowed slack difference in ns")
    arguments = parser.parse_args()

    try:
        corner = arguments.corner
        work = arguments.work
        liberty = arguments.liberty or arguments.views / f"mitosis_evp_{corner}.lib"
        standalone = arguments.views / "mitosis_evp_func.sdc"
        for needed in (liberty, standalone) + tuple(work / f"{kind}_{corner}.txt" for kind in
                                                    ("flat", "flat_ocv", "latency", "latency_ocv")):
            if not needed.is_file():
                raise CheckError(f"missing {needed}")

        wrapper = work / f"wrapper_{corner}.v"
        wrapper_netlist(model_ports(liberty), wrapper)
        excluded = latency_free_ports(standalone)
        results = {}
        for label, derated in (("nominal", False), ("ocv", True)):
            suffix = f"{'ocv_' if derated else ''}{corner}"
            wrapper_sdc = work / f"wrapper_{suffix}.sdc"
            wrapper_constraints(standalone, read_latencies(work / f"latency_{suffix}.txt"), wrapper_sdc, derated)
            model = run_model(corner, liberty, wrapper, wrapper_sdc, work / f"model_{suffix}.txt", work / f"model_{suffix}.log")
            results[label] = compare(read_slacks(work / f"flat_{suffix}.txt"), model, arguments.tolerance,
                                     work / f"compare_{suffix}.txt", excluded)
    except (CheckError, OSError, ValueError, KeyError, subprocess.TimeoutExpired) as error:
        print(f"check_views_timing: {error}")
        return 1

    # The derated comparison is reported only: the view is built at nominal delays, and the flat
    # layout gets back the common clock path's derate (CRPR), which no Liberty cell can carry.
    rows, failures = results["nominal"]
    summary(corner, "nominal", rows)
    summary(corner, "derated", results["ocv"][0])
    for port in sorted(excluded):
        print(f"{corner}: {port} setup not compared (set_max_delay -ignore_clock_latency in the constraints)")
    for failure in failures[:20]:
        print(f"  {failure}")
    if failures:
        print(f"FAIL: {len(failures)} port slacks of the {corner} Liberty view differ from the flat layout "
              f"by more than {arguments.tolerance * 1000:.0f} ps")
        return 1
    print(f"PASS: {corner} Liberty view within {arguments.tolerance * 1000:.0f} ps of the flat layout at "
          f"{len(rows)} port slacks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
