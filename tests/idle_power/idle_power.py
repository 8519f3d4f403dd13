#!/usr/bin/env python3
# Idle power check

import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", ".."))
LIMIT_PCT = 15.0
THREADS = 4
WINDOWS = ("workload", "idle")
MIN_ANNOTATED_PCT = 95.0


def say(text):
    print(f"idle-power: {text}", flush=True)


def fail(text):
    say(f"RESULT: FAIL ({text})")
    sys.exit(1)


def relative(path):
    return os.path.relpath(path, ROOT)


def start(command, log, cwd=ROOT, env=None):
    try:
        return subprocess.Popen(command, stdout=open(log, "w"), stderr=subprocess.STDOUT, cwd=cwd, env=env)
    except FileNotFoundError:
        fail(f"{command[0]} not found")


def finish(process, log, limit):
    try:
        return process.wait(timeout=limit)
    except subprocess.TimeoutExpired:
        process.kill()
        fail(f"{os.path.basename(process.args[0])} ran longer than {limit} s, see {relative(log)}")


def run(command, log, limit, env=None):
    return finish(start(command, log, env=env), log, limit)


def write_netlist(odb, verilog):
    script = verilog + ".tcl"
    with open(script, "w") as handle:
        handle.write(f"read_db {{{odb}}}\nwrite_verilog {{{verilog}}}\n")
    say(f"writing {relative(verilog)} from {relative(odb)}")
    status = run(["openroad", "-exit", "-no_splash", "-threads", "1", script], verilog + ".log", 900)
    if status != 0 or not os.path.isfile(verilog):
        fail(f"OpenROAD could not write {verilog}")
    return verilog


def plain_names(source, target):
    """Copy a netlist or SPEF file with no hierarchy divider inside its names."""
    with open(source) as handle:
        text = handle.read()
    if source.endswith(".spef"):
        lines = text.split("\n")
        text = "\n".join(line if line.startswith("*DIVIDER") else line.replace("/", ".") for line in lines)
    else:
        text = re.sub(r"\\\S+", lambda match: match.group(0).replace("/", "."), text)
    with open(target, "w") as handle:
        handle.write(text)
    return target


def pick_netlists(options, out_dir):
    """Take the given netlists, else the final ones, else the synthesised ones."""
    if options.cluster_netlist or options.slice_netlist:
        if not (options.cluster_netlist and options.slice_netlist):
            fail("give both --cluster-netlist and --slice-netlist")
        chosen = {"cluster": os.path.abspath(options.cluster_netlist), "slice": os.path.abspath(options.slice_netlist)}
        kind = "given"
    else:
        chosen = {}
        for level in ("cluster", "slice"):
            for name in ("final.v", "final.odb"):
                path = os.path.join(ROOT, "build", level, name)
                if os.path.isfile(path):
                    chosen[level] = path
                    break
        kind = "final"
        if len(chosen) < 2:
            chosen = {level: os.path.join(ROOT, "build", level, "synth.v") for level in ("cluster", "slice")}
            kind = "synthesised"
            say("final netlists not found at both levels, so the synthesised netlists are used")
    for level, path in chosen.items():
        if not os.path.isfile(path):
            fail(f"no {level} netlist {relative(path)}")
        if path.endswith(".odb"):
            chosen[level] = write_netlist(path, os.path.join(out_dir, f"{level}.v"))
    return chosen, kind


def trim_saif(path, length_ps):
    """Make a SAIF file from Verilator readable for OpenSTA, or say what is wrong with it."""
    with open(path) as handle:
        text = handle.read()

    # Count the duration from the start of the window
    # The trace starts with the window, but DURATION counts from time zero.
    scale = re.search(r"\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\)", text)
    if not scale:
        return "no TIMESCALE"
    unit_ps = int(scale.group(1)) * {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}[scale.group(2)]
    text, count = re.subn(r"\(DURATION\s+\d+\)", f"(DURATION {round(length_ps / unit_ps)})", text, count=1)
    if count != 1:
        return "no DURATION"

    # Keep the testbench's hierarchy alone
    # Each package gets a top-level instance of its own, which OpenSTA's
    # reader refuses.
    tops = [match.start() + 1 for match in re.finditer(r"\n \(INSTANCE ", text)]
    kept = None
    for index, begin in enumerate(tops):
        if text[begin:].split(None, 2)[1] == "idle_power_tb":
            end = tops[index + 1] if index + 1 < len(tops) else text.rstrip().rfind(")")
            kept = text[begin:end].rstrip()
    if kept is None:
        return "no idle_power_tb instance"
    with open(path, "w") as handle:
        handle.write(text[:tops[0]] + kept + "\n)\n")
    return None


def up_to_date(obj_dir, binary, command, record=False):
    """Tell whether the simulator was built by this command from these files, or record that it was."""
    digest = hashlib.sha256(" ".join(command).encode())
    for path in command:
        if os.path.isfile(path):
            with open(path, "rb") as handle:
                digest.update(handle.read())
    stamp = os.path.join(obj_dir, "sources.sha256")
    if record:
        with open(stamp, "w") as handle:
            handle.write(digest.hexdigest())
        return True
    return os.path.isfile(binary) and os.path.isfile(stamp) and open(stamp).read() == digest.hexdigest()


def read_power(log):
    """Read the group totals of report_power, in watts."""
    groups = {}
    with open(log) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 5 and fields[0] in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
                try:
                    groups[fields[0]] = [float(value) for value in fields[1:5]]
                except ValueError:
                    continue
    return groups


def read_annotation(log):
    """Read the share of pins that report_activity_annotation finds annotated from SAIF."""
    counts = {}
    with open(log) as handle:
        for line in handle:
            match = re.match(r"^(saif|unannotated|vcd|user|clock|constant|propagated|default|input|unknown)\s+(\d+)\s*$", line)
            if match:
                counts[match.group(1)] = int(match.group(2))
    if "saif" not in counts and "unannotated" not in counts:
        return None
    return 100.0 * counts.get("saif", 0) / max(1, sum(counts.values()))


def main():
    parser = argparse.ArgumentParser(description="Compare the slice's standard-cell power idle and at full load.")
    parser.add_argument("--cluster-netlist", help="cluster netlist, .v or .odb (default: final, else synth.v)")
    parser.add_argument("--slice-netlist", help="slice netlist, .v or .odb (default: final, else synth.v)")
    parser.add_argument("--cluster-spef", help="cluster parasitics (default: build/cluster/final.spef with final netlists)")
    parser.add_argument("--slice-spef", help="slice parasitics (default: build/slice/final_slow.spef with final netlists)")
    parser.add_argument("--cycles", type=int, default=2000, help="core cycles in each window (default 2000)")
    parser.add_argument("--bad-input", action="store_true",
                        help="keep instr_valid high with NOP instructions through the idle window; the check must fail")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "idle_power"), help="output folder")
    options = parser.parse_args()

    out_dir = os.path.abspath(options.out)
    os.makedirs(out_dir, exist_ok=True)
    for tool in ("verilator", "yosys", "sta"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    if not os.path.isdir(os.path.join(flow_home, "platforms", "asap7")):
        fail(f"no ASAP7 platform under {flow_home}")

    # Choose the netlists and parasitics
    netlists, kind = pick_netlists(options, out_dir)
    say(f"{kind} netlists: {relative(netlists['cluster'])} and {relative(netlists['slice'])}")

    # Replace the dividers inside names
    # A netlist written from a database keeps the flattened hierarchy in names
    # such as \element[0].u_element/u_alu/_1234_. OpenSTA's SAIF reader takes
    # no divider inside a name, so the simulation and OpenSTA read copies of
    # the netlists and parasitics with dots there.
    for level in ("cluster", "slice"):
        netlists[level] = plain_names(netlists[level], os.path.join(out_dir, f"{level}_plain.v"))

    # Find the parasitics
    # ASAP7 has one set of extraction rules, so the slow corner's file of a
    # level serves as well as a typical one.
    spef = {"cluster": options.cluster_spef, "slice": options.slice_spef}
    if any(spef.values()):
        for level, path in spef.items():
            if not path or not os.path.isfile(path):
                fail(f"no {level} parasitics {path}")
    elif kind == "final":
        for level in ("cluster", "slice"):
            for name in ("final.spef", "final_typical.spef", "final_slow.spef"):
                path = os.path.join(ROOT, "build", level, name)
                if os.path.isfile(path) and not spef[level]:
                    spef[level] = path
        if not all(spef.values()):
            spef = {"cluster": None, "slice": None}
    if all(spef.values()):
        say(f"parasitics: {relative(spef['cluster'])} and {relative(spef['slice'])}")
        for level in ("cluster", "slice"):
            spef[level] = plain_names(spef[level], os.path.join(out_dir, f"{level}_plain.spef"))
    else:
        say("parasitics: none found, so net loads are pin capacitances only")

    # Build the cell models and the simulator
    models = os.path.join(out_dir, "cells.v")
    log = os.path.join(out_dir, "models.log")
    status = run([sys.executable, os.path.join(ROOT, "tests", "scan_shift", "models.py"), "--out", models], log, 600)
    print(open(log).read(), end="")
    if status != 0:
        fail("cell models could not be written")
    sources = [models, netlists["cluster"], netlists["slice"], os.path.join(ROOT, "rtl", "pea_pkg.sv"),
               os.path.join(ROOT, "tb", "pea_model.sv"), os.path.join(HERE, "idle_power_tb.sv")]
    for path in sources:
        if not os.path.isfile(path):
            fail(f"missing {relative(path)}")

    # Leave the packages out of the trace
    control = os.path.join(out_dir, "trace.vlt")
    with open(control, "w") as handle:
        handle.write("`verilator_config\n")
        for path in sources[3:5]:
            handle.write(f'tracing_off -file "{path}"\n')
    sources.insert(0, control)
    obj_dir = os.path.join(out_dir, "obj")
    binary = os.path.join(obj_dir, "Vidle_power_tb")
    command = ["verilator", "--binary", "--timing", "--trace-saif", "--trace-underscore", "-j", str(THREADS),
               "--build-jobs", str(THREADS), "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MULTIDRIVEN", "--x-initial", "unique", "-CFLAGS", "-O0", "--top-module", "idle_power_tb",
               "-Mdir", obj_dir] + sources
    if up_to_date(obj_dir, binary, command):
        say("simulator is up to date")
    else:
        say(f"building the simulator with Verilator on {THREADS} threads (about 5 minutes)")
        shutil.rmtree(obj_dir, ignore_errors=True)
        log = os.path.join(out_dir, "build.log")
        status = run(command, log, 5400)
        if status != 0 or not os.path.isfile(binary):
            fail(f"Verilator could not build the netlists, see {relative(log)}")
        up_to_date(obj_dir, binary, command, record=True)

    # Simulate both windows side by side
    label = "bad_input_" if options.bad_input else ""
    runs = {}
    for window in WINDOWS:
        saif = os.path.join(out_dir, f"{label}{window}.saif")
        log = os.path.join(out_dir, f"{label}{window}.log")
        arguments = [f"+window={window}", f"+saif={saif}", f"+cycles={options.cycles}",
                     "+verilator+rand+reset+2", "+verilator+seed+11"]
        if options.bad_input and window == "idle":
            arguments.append("+nop_stream")
        if os.path.exists(saif):
            os.remove(saif)
        say(f"simulating the {window} window, {options.cycles} core cycles")
        runs[window] = (start([binary] + arguments, log), saif, log)
    lengths = {}
    for window, (process, saif, log) in runs.items():
        status = finish(process, log, 1800)
        text = open(log).read()
        match = re.search(r"window \S+ ends at \d+ ps, \d+ cycles, (\d+) ps long", text)
        if status != 0 or not match or not os.path.isfile(saif):
            fail(f"{window} simulation did not finish its window, see {relative(log)}")
        lengths[window] = int(match.group(1))

        problem = trim_saif(saif, lengths[window])
        if problem:
            fail(f"{problem} in {relative(saif)}")
        say(f"{window} window: {lengths[window] / 1000.0:.1f} ns in {relative(saif)}")

    # Report power in OpenSTA at the typical corner
    results = {}
    sessions = {}
    for window in WINDOWS:
        log = os.path.join(out_dir, f"{label}{window}_power.log")
        env = dict(os.environ, FLOW_HOME=flow_home,
                   POWER_CLUSTER_NETLIST=netlists["cluster"], POWER_SLICE_NETLIST=netlists["slice"],
                   POWER_SDC=os.path.join(ROOT, "constraints", "slice_func.sdc"),
                   POWER_CLUSTER_SPEF=spef["cluster"] or "", POWER_SLICE_SPEF=spef["slice"] or "",
                   POWER_SAIF=runs[window][1], POWER_SCOPE="idle_power_tb/dut")
        say(f"reporting {window} power in OpenSTA")
        sessions[window] = (start(["sta", "-no_splash", "-exit", os.path.join(HERE, "power.tcl")], log, env=env), log)
    for window, (process, log) in sessions.items():
        status = finish(process, log, 1800)
        groups = read_power(log)
        annotated = read_annotation(log)
        if status != 0 or "Total" not in groups or "Macro" not in groups:
            fail(f"no power report for the {window} window, see {relative(log)}")
        if annotated is None:
            fail(f"no activity annotation report for the {window} window, see {relative(log)}")
        if annotated < MIN_ANNOTATED_PCT:
            fail(f"SAIF annotates {annotated:.1f}% of the {window} window's pins, below {MIN_ANNOTATED_PCT}%")
        if spef["slice"]:
            text = open(log).read()
            match = re.search(r"Found (\d+) unannotated drivers", text)
            sorted_drivers = re.search(r"Unannotated drivers listed: (\d+), with loads: (\d+)", text)
            if not match or not sorted_drivers:
                fail(f"no parasitic annotation report for the {window} window, see {relative(log)}")
            if int(sorted_drivers.group(1)) != int(match.group(1)):
                fail(f"{window}: OpenSTA found {match.group(1)} drivers without parasitics but listed "
                     f"{sorted_drivers.group(1)}, see {relative(log)}")
            say(f"{window}: {match.group(1)} drivers without parasitics, {sorted_drivers.group(2)} of them with loads")
            for line in re.findall(r"^  unannotated with loads: (.*)$", text, re.MULTILINE)[:5]:
                say(f"  {line}")
            if int(sorted_drivers.group(2)):
                fail(f"{sorted_drivers.group(2)} drivers with loads have no parasitics in the {window} window "
                     f"and could change the figure, see {relative(log)}")
        pad = groups.get("Pad", [0.0] * 4)
        cells = groups["Total"][3] - groups["Macro"][3] - pad[3]
        results[window] = cells
        say(f"{window}: standard cells {cells * 1e3:.4f} mW (sequential {groups['Sequential'][3] * 1e3:.4f}, "
            f"combinational {groups['Combinational'][3] * 1e3:.4f}, clock {groups['Clock'][3] * 1e3:.4f}, "
            f"cell leakage {(groups['Total'][2] - groups['Macro'][2]) * 1e3:.4f}); "
            f"memories {groups['Macro'][3] * 1e3:.4f} mW left out; {annotated:.1f}% of pins annotated")

    # Judge the ratio
    if results["workload"] <= 0:
        fail("full-load power is not positive")
    ratio = 100.0 * results["idle"] / results["workload"]
    say(f"idle / full load = {results['idle'] * 1e3:.4f} / {results['workload'] * 1e3:.4f} mW = {ratio:.2f}%, "
        f"limit {LIMIT_PCT:.0f}%")
    if ratio > LIMIT_PCT:
        fail(f"idle power is {ratio:.2f}% of full load, above {LIMIT_PCT:.0f}%")
    say(f"RESULT: PASS (idle {ratio:.2f}% of full load on the {kind} netlists)")


if __name__ == "__main__":
    main()
