#!/usr/bin/env python3
# Idle root clock gate check

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", ".."))
THREADS = 4

# Hold the staging gate enable on, so that the gate never shuts
BAD_INPUT = ("staging_enable_q <= staging_active_next || reset_term;", "staging_enable_q <= 1'b1;")


def say(text):
    print(f"gate-idle: {text}", flush=True)


def fail(text):
    say(f"RESULT: FAIL ({text})")
    sys.exit(1)


def run(command, log, limit):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=limit, cwd=ROOT)
    except FileNotFoundError:
        fail(f"{command[0]} not found")
    except subprocess.TimeoutExpired:
        fail(f"{os.path.basename(command[0])} ran longer than {limit} s, see {log}")
    return result.returncode


def main():
    parser = argparse.ArgumentParser(description="Run the slice testbench with an assertion that every root clock "
                                                 "gate shuts once the slice is idle.")
    parser.add_argument("--rtl", help="check a copy of the RTL in this folder instead of rtl/")
    parser.add_argument("--bad-input", action="store_true",
                        help="hold the staging root gate enable on in a copy of the RTL; the check must then fail")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "gate_idle"), help="output folder")
    options = parser.parse_args()

    out_dir = os.path.abspath(options.out)
    os.makedirs(out_dir, exist_ok=True)
    if shutil.which("verilator") is None:
        fail("verilator not found")

    # Read the RTL and bench lists of the slice
    with open(os.path.join(ROOT, "designs", "slice.json")) as handle:
        design = json.load(handle)
    rtl_files = [os.path.join(ROOT, path) for path in design["files"]]
    bench_files = [os.path.join(ROOT, path) for path in design["bench"]["files"]]
    plusargs = design["bench"]["plusargs"]
    period = design["clocks"][0]["period_ns"]

    # Take another RTL folder, or make the bad copy
    rtl_dir = os.path.join(ROOT, "rtl")
    if options.rtl:
        rtl_dir = os.path.abspath(options.rtl)
    if options.bad_input:
        copy = os.path.join(out_dir, "bad_rtl")
        shutil.rmtree(copy, ignore_errors=True)
        shutil.copytree(rtl_dir, copy)
        path = os.path.join(copy, "pea_clock_control.sv")
        with open(path) as handle:
            text = handle.read()
        if BAD_INPUT[0] not in text:
            fail(f"cannot make the bad input: no '{BAD_INPUT[0]}' in {path}")
        with open(path, "w") as handle:
            handle.write(text.replace(*BAD_INPUT))
        rtl_dir = copy
        say(f"bad input: staging root gate enable held at 1 in {os.path.relpath(path, ROOT)}")
    rtl_files = [os.path.join(rtl_dir, os.path.basename(path)) for path in rtl_files]
    models = [os.path.join(ROOT, "tests", "models", "sram_models.v"),
              os.path.join(ROOT, "tests", "reset_xcheck", "cell_models.v")]
    sources = models + rtl_files + bench_files + [os.path.join(HERE, "pea_gate_idle_check.sv")]
    missing = [path for path in sources if not os.path.isfile(path)]
    if missing:
        fail("missing " + ", ".join(missing))
    say(f"RTL from {os.path.relpath(rtl_dir, ROOT)}, {len(plusargs)} testbench runs, output in {out_dir}")

    # Build
    obj_dir = os.path.join(out_dir, "obj")
    shutil.rmtree(obj_dir, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "-j", str(THREADS), "--build-jobs", str(THREADS),
               "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
               "-Wno-MULTIDRIVEN", "--x-initial", "unique", "--x-assign", "unique", "-CFLAGS", "-O1",
               "--top-module", "pea_slice_tb", "-Mdir", obj_dir,
               "-I" + os.path.join(ROOT, "rtl")] + sources
    say(f"building the testbench with Verilator on {THREADS} threads")
    log = os.path.join(out_dir, "build.log")
    status = run(command, log, 1800)
    binary = os.path.join(obj_dir, "Vpea_slice_tb")
    if status != 0 or not os.path.isfile(binary):
        fail(f"Verilator could not build the testbench, see {log}")

    # Run every testbench run and read both verdicts
    failed = []
    limit = None
    for plusarg in plusargs:
        name = re.sub(r"\W+", "_", plusarg.strip("+")).strip("_")
        log = os.path.join(out_dir, f"{name}.log")
        status = run([binary, "+verilator+seed+1"] + plusarg.split() + [f"+period_ns={period}"], log, 300)
        with open(log) as handle:
            text = handle.read()
        summary = re.search(r"^gate-idle: (\d+) idle intervals, (\d+) idle edges checked, (\d+) with a root gate "
                            r"open; latest fall in edges after idle: (.*) limit (\d+)$", text, re.MULTILINE)
        bench_pass = re.search(r"^BENCH PASS$", text, re.MULTILINE) and not re.search(r"^BENCH FAIL", text, re.MULTILINE)
        gate_pass = re.search(r"^GATE IDLE PASS$", text, re.MULTILINE)
        if not summary:
            say(f"{plusarg}: no gate-idle summary, see {log}")
            failed.append(plusarg)
            continue
        limit = summary.group(5)
        verdict = "ok" if status == 0 and bench_pass and gate_pass else "FAIL"
        say(f"{plusarg:18s} {summary.group(1):>4s} intervals, {summary.group(2):>6s} edges checked, "
            f"{summary.group(3)} open; latest falls: {summary.group(4)}; bench {'passed' if bench_pass else 'FAILED'}; {verdict}")
        for line in re.findall(r"^gate-idle: (ERROR: .*)$", text, re.MULTILINE)[:1]:
            say(f"  first {line.strip()}")
        if verdict != "ok":
            failed.append(plusarg)

    if failed:
        fail(f"{len(failed)} of {len(plusargs)} runs failed: {' '.join(failed)}")
    say(f"RESULT: PASS (every root gate shut within {limit} edges of idle in all {len(plusargs)} runs)")


if __name__ == "__main__":
    main()
