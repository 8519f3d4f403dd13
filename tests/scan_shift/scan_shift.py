#!/usr/bin/env python3
# Scan shift check

import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", ".."))
CLUSTERS = 4
CLUSTER_CHAINS = 10
TOP_CHAINS = 6
CHAINS = CLUSTERS * CLUSTER_CHAINS + TOP_CHAINS
FIRST_TOP_CHAIN = CLUSTERS * CLUSTER_CHAINS
MAX_FLOPS = 500
THREADS = 4
COLUMNS = ["chain", "length", "inversions", "lockups"]


def say(text):
    print(f"scan-shift: {text}", flush=True)


def fail(text):
    say(f"RESULT: FAIL ({text})")
    sys.exit(1)


def run(command, log, limit, cwd=None):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=limit, cwd=cwd)
    except FileNotFoundError:
        fail(f"{command[0]} not found")
    except subprocess.TimeoutExpired:
        fail(f"{os.path.basename(command[0])} ran longer than {limit} s, see {log}")
    return result.returncode


def first_existing(paths):
    for path in paths:
        if os.path.isfile(path):
            return path
    return None


def read_chains(path):
    """Read a chain description: one chain a line, by number, with its flop count, inversions and lockups."""
    chains = {}
    order = COLUMNS
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines, 1):
        header = re.sub(r"^\s*(#|//)", "", line).strip().lower()
        names = [field for field in re.split(r"[\s,;]+", header) if field]
        if all(column in names for column in COLUMNS[:3]):
            order = names
            continue
        line = re.sub(r"(#|//).*", "", line).strip()
        if not line:
            continue
        fields = [field for field in re.split(r"[\s,;]+", line) if field]
        try:
            values = {name: int(fields[order.index(name)]) for name in COLUMNS[:3]}
            place = order.index("lockups") if "lockups" in order else len(fields)
            values["lockups"] = int(fields[place]) if place < len(fields) else 0
        except (ValueError, IndexError):
            fail(f"{path} line {number} is not 'chain length inversions [lockups]': {line}")
        if values["chain"] in chains:
            fail(f"{path} lists chain {values['chain']} twice")
        chains[values["chain"]] = values
    return chains


def count_cells(path):
    """Count the flops, scan flops and latches instantiated in a netlist."""
    counts = {"scan": 0, "plain": 0, "latch": 0}
    pattern = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if not match:
                continue
            cell = match.group(1)
            if cell.startswith("SDF"):
                counts["scan"] += 1
            elif cell.startswith("DFF"):
                counts["plain"] += 1
            elif cell.startswith(("DLL", "DHL")):
                counts["latch"] += 1
    return counts


def write_netlist(odb, verilog, out_dir):
    script = os.path.join(out_dir, "write_netlist.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {{{odb}}}\nwrite_verilog {{{verilog}}}\n")
    log = verilog + ".log"
    say(f"writing {os.path.relpath(verilog, ROOT)} from {os.path.relpath(odb, ROOT)}")
    status = run(["openroad", "-exit", "-no_splash", "-threads", "1", script], log, 900)
    if status != 0 or not os.path.isfile(verilog):
        fail(f"OpenROAD could not write {verilog}, see {log}")
    return verilog


def netlist_path(given, level, out_dir):
    if given:
        path = os.path.abspath(given)
    else:
        path = first_existing([os.path.join(ROOT, "build", level, name) for name in ("final.v", "final.odb")])
        if path is None:
            return None
    if not os.path.isfile(path):
        return None
    if path.endswith(".odb"):
        return write_netlist(path, os.path.join(out_dir, f"{level}.v"), out_dir)
    return path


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


def main():
    parser = argparse.ArgumentParser(
        description="Shift a random pattern through every scan chain of the slice netlist in Verilator.")
    parser.add_argument("--cluster-netlist", help="cluster netlist, .v or .odb (default build/cluster/final.v or final.odb)")
    parser.add_argument("--slice-netlist", help="slice netlist, .v or .odb (default build/slice/final.v or final.odb)")
    parser.add_argument("--cluster-chains", default=os.path.join(ROOT, "build/cluster/scan_chains.txt"))
    parser.add_argument("--slice-chains", default=os.path.join(ROOT, "build/slice/scan_chains.txt"))
    parser.add_argument("--bad-input", action="store_true",
                        help="drop scan_en for one cycle late in the shift; every chain must then fail")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "scan_shift"), help="output folder")
    options = parser.parse_args()

    out_dir = os.path.abspath(options.out)
    os.makedirs(out_dir, exist_ok=True)
    for tool in ("verilator", "yosys"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")

    # Read the chain descriptions
    missing = [path for path in (options.cluster_chains, options.slice_chains) if not os.path.isfile(path)]
    if missing:
        fail("no chain description: " + ", ".join(os.path.relpath(path, ROOT) for path in missing))
    cluster_chains = read_chains(options.cluster_chains)
    slice_chains = read_chains(options.slice_chains)
    say(f"chains from {os.path.relpath(options.cluster_chains, ROOT)} ({len(cluster_chains)}) "
        f"and {os.path.relpath(options.slice_chains, ROOT)} ({len(slice_chains)})")

    # Number the top chains as slice ports
    # A file that lists the top chains as 0 to 5 is read as scan_in[40] to
    # scan_in[45].
    if slice_chains and max(slice_chains) < TOP_CHAINS:
        say(f"slice chains numbered 0 to {TOP_CHAINS - 1}, read as {FIRST_TOP_CHAIN} to {CHAINS - 1}")
        slice_chains = {number + FIRST_TOP_CHAIN: dict(values, chain=number + FIRST_TOP_CHAIN)
                        for number, values in slice_chains.items()}
    problems = []
    for number in range(CLUSTER_CHAINS):
        if number not in cluster_chains:
            problems.append(f"cluster chain {number} is not described")
    for number in range(FIRST_TOP_CHAIN, CHAINS):
        if number not in slice_chains:
            problems.append(f"slice chain {number} is not described")
    for number in list(cluster_chains) + list(slice_chains):
        if not 0 <= number < CHAINS:
            problems.append(f"chain {number} does not exist")
    if problems:
        fail("; ".join(problems))

    # Expect each slice chain from the level that it runs through
    # A slice file may describe a cluster chain as seen from the slice pins,
    # which then replaces the cluster's own line.
    expected = {}
    for number in range(CHAINS):
        if number in slice_chains:
            expected[number] = slice_chains[number]
        else:
            expected[number] = dict(cluster_chains[number % CLUSTER_CHAINS], chain=number)

    # Find the netlists
    cluster_netlist = netlist_path(options.cluster_netlist, "cluster", out_dir)
    slice_netlist = netlist_path(options.slice_netlist, "slice", out_dir)
    missing = [level for level, path in (("cluster", cluster_netlist), ("slice", slice_netlist)) if path is None]
    if missing:
        fail("no final netlist for " + " and ".join(missing))
    say(f"cluster netlist {os.path.relpath(cluster_netlist, ROOT)}")
    say(f"slice netlist {os.path.relpath(slice_netlist, ROOT)}")

    # Compare the netlists with the descriptions
    results = []
    for level, path, chains in (("cluster", cluster_netlist, [cluster_chains[n] for n in range(CLUSTER_CHAINS)]),
                                ("slice top", slice_netlist, [slice_chains[n] for n in range(FIRST_TOP_CHAIN, CHAINS)])):
        counts = count_cells(path)
        flops = sum(chain["length"] for chain in chains)
        lockups = sum(chain["lockups"] for chain in chains)
        say(f"{level}: {counts['scan']} scan flops, {counts['plain']} flops without scan, {counts['latch']} latches; "
            f"chains hold {flops} flops and {lockups} lockups")
        if counts["plain"]:
            results.append(f"{level} has {counts['plain']} flops without scan")
        if counts["scan"] != flops:
            results.append(f"{level} chains hold {flops} of {counts['scan']} scan flops")
        if counts["latch"] != lockups:
            results.append(f"{level} has {counts['latch']} latches, its chains {lockups} lockups")

    # Build the cell models and the simulator
    models = os.path.join(out_dir, "cells.v")
    status = run([sys.executable, os.path.join(HERE, "models.py"), "--out", models], os.path.join(out_dir, "models.log"), 600)
    with open(os.path.join(out_dir, "models.log")) as handle:
        print(handle.read(), end="")
    if status != 0:
        fail("cell models could not be written")
    sources = [models, cluster_netlist, slice_netlist, os.path.join(HERE, "scan_shift_tb.sv")]
    obj_dir = os.path.join(out_dir, "obj")
    binary = os.path.join(obj_dir, "Vscan_shift_tb")
    command = ["verilator", "--binary", "--timing", "-j", str(THREADS), "--build-jobs", str(THREADS),
               "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
               "--x-initial", "unique", "-CFLAGS", "-O1", "--top-module", "scan_shift_tb",
               "-Mdir", obj_dir] + sources
    if up_to_date(obj_dir, binary, command):
        say("simulator is up to date")
    else:
        say(f"building the simulator with Verilator on {THREADS} threads (about 5 minutes)")
        shutil.rmtree(obj_dir, ignore_errors=True)
        log = os.path.join(out_dir, "build.log")
        status = run(command, log, 2400)
        if status != 0 or not os.path.isfile(binary):
            fail(f"Verilator could not build the netlists, see {log}")
        up_to_date(obj_dir, binary, command, record=True)

    # Shift
    # Every chain gets the flush of its own length and then at least 200
    # checked bits. A chain that is longer than its file says is still found.
    longest = max(chain["length"] for chain in expected.values())
    cycles = max(longest, MAX_FLOPS) + 200
    arguments = [f"+cycles={cycles}", "+verilator+rand+reset+2", "+verilator+seed+7"]
    label = "shift"
    if options.bad_input:
        arguments.append(f"+capture_at={cycles - 150}")
        label = "bad_input"
    log = os.path.join(out_dir, f"{label}.log")
    say(f"shifting {cycles} cycles at 10 ns{' with scan_en dropped for one cycle' if options.bad_input else ''}")
    status = run([binary] + arguments, log, 600)
    if status != 0:
        fail(f"simulation exited with {status}, see {log}")
    sent = []
    seen = []
    finished = False
    with open(log) as handle:
        for line in handle:
            match = re.match(r"shift (\d+) ([0-9a-fA-F]+) ([0-9a-fA-F]+)$", line.strip())
            if match:
                sent.append(int(match.group(2), 16))
                seen.append(int(match.group(3), 16))
            elif line.startswith("scan_shift_tb: done"):
                finished = True
    if not finished or len(sent) != cycles:
        fail(f"simulation log has {len(sent)} of {cycles} cycles, see {log}")

    # Check every chain
    say("chain  level      length  inversions  lockups  measured         result")
    failed_chains = 0
    for number in range(CHAINS):
        chain = expected[number]
        bits_in = [(value >> number) & 1 for value in sent]
        bits_out = [(value >> number) & 1 for value in seen]
        length = chain["length"]
        parity = chain["inversions"] % 2
        errors = []
        if length > MAX_FLOPS:
            errors.append(f"longer than {MAX_FLOPS} flops")
        if length < 1 or length >= cycles:
            errors.append("length out of range")
            mismatches = cycles
        else:
            mismatches = sum(1 for k in range(length, cycles) if bits_out[k] != bits_in[k - length] ^ parity)
            if mismatches:
                errors.append(f"{mismatches} of {cycles - length} bits differ")

        # Measure the chain from its output
        measured = None
        for delay in range(1, cycles - 64):
            for inverted in (0, 1):
                if all(bits_out[k] == bits_in[k - delay] ^ inverted for k in range(delay, cycles)):
                    measured = (delay, inverted)
                    break
            if measured:
                break
        if measured is None:
            text = "no pattern"
        else:
            text = f"{measured[0]} {'inverted' if measured[1] else 'true'}"
            if measured[0] != length:
                errors.append(f"returns the pattern after {measured[0]} cycles")
            elif measured[1] != parity and measured[1] == (chain["inversions"] + length) % 2:
                errors.append("inversion count seems to leave out the flops' own QN")
        level = f"cluster {number // CLUSTER_CHAINS}" if number < FIRST_TOP_CHAIN else "top"
        verdict = "ok" if not errors else "FAIL " + "; ".join(errors)
        say(f"{number:5d}  {level:9s}  {length:6d}  {chain['inversions']:10d}  {chain['lockups']:7d}  {text:15s}  {verdict}")
        if errors:
            failed_chains += 1
    if failed_chains:
        results.append(f"{failed_chains} of {CHAINS} chains failed")

    say(f"longest chain {longest} flops, limit {MAX_FLOPS}")
    if results:
        fail("; ".join(results))
    say(f"RESULT: PASS ({CHAINS} chains returned their pattern, log {os.path.relpath(log, ROOT)})")


if __name__ == "__main__":
    main()
