#!/usr/bin/env python3
# Flat timing of the slice and of two abutted slices

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
HERE = os.path.dirname(os.path.abspath(__file__))

# Library groups as the ASAP7 platform names them
GROUPS = [("AO", "211120", ".gz"), ("INVBUF", "220122", ".gz"), ("OA", "211120", ".gz"),
          ("SEQ", "220123", ""), ("SIMPLE", "211120", ".gz")]
THRESHOLDS = ["LVT", "RVT", "SLVT"]
MEMORIES = ["fakeram7_256x32.lib", "fakeram_256x128.lib"]
CORNERS = {"slow": ("SS", ["SS", "slow"]), "fast": ("FF", ["FF", "fast"])}
MODES = {"func": "constraints/slice_func.sdc", "shift": "constraints/slice_shift.sdc"}
OPPOSITE = {"n": "s", "s": "n", "e": "w", "w": "e", "ne": "sw", "sw": "ne", "nw": "se", "se": "nw"}
NUMBER = r"(-?[0-9.]+(?:e[-+]?[0-9]+)?|INF|-INF)"


class CheckError(Exception):
    pass


def say(text):
    print(f"flat-timing: {text}", flush=True)


def need(path, what):
    if not os.path.isfile(path):
        raise CheckError(f"{what} not found: {path}")
    return path


def libraries(corner, out):
    """Liberty files of one corner, with the clock-gate conditions removed."""
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
    process = CORNERS[corner][0]
    files = []
    for threshold in THRESHOLDS:
        for group, date, suffix in GROUPS:
            path = need(os.path.join(platform, f"asap7sc7p5t_{group}_{threshold}_{process}_nldm_{date}.lib{suffix}"),
                        "Liberty")
            if group == "SEQ":
                path = ungated_copy(path, out)
            files.append(path)
    files += [need(os.path.join(platform, name), "Liberty") for name in MEMORIES]
    return files


def ungated_copy(path, out):
    # OpenSTA passes no rising edge through an ICG arc whose 'when' holds
    # ENA or SE at 1, so in shift every gated register would go untimed.
    # The copy drops that condition and keeps the arc.
    folder = os.path.join(out, "liberty")
    os.makedirs(folder, exist_ok=True)
    copy = os.path.join(folder, os.path.basename(path))
    with open(path) as source:
        text = source.read()
    text, count = re.subn(r'^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n', "", text, flags=re.M)
    if count == 0:
        raise CheckError(f"no clock-gate condition found in {path}")
    with open(copy, "w") as target:
        target.write(text)
    return copy


def final_inputs(args):
    """Netlists and SPEF of both levels from the sign-off runs, or as named."""
    found = {"clocks": "propagated", "what": "sign-off layouts with extracted parasitics"}
    for level, folder in (("slice", args.slice_dir), ("cluster", args.cluster_dir)):
        named = getattr(args, f"{level}_netlist")
        found[f"{level}_netlist"] = need(named or os.path.join(folder, "layout", "final.v"), f"{level} netlist")
        for corner, (_, names) in CORNERS.items():
            named = getattr(args, f"{level}_spef_{corner}")
            if named:
                found[f"{level}_spef_{corner}"] = need(named, f"{level} parasitics at the {corner} corner")
                continue
            tried = [os.path.join(folder, "parasitics", f"{name}.spef") for name in names]
            present = [path for path in tried if os.path.isfile(path)]
            if not present:
                raise CheckError(f"{level} parasitics at the {corner} corner not found: {' or '.join(tried)}")
            found[f"{level}_spef_{corner}"] = present[0]
    return found


def database_inputs(args, out):
    """Netlists and placement estimates written from the flow's databases."""
    # Before the tree is built every clock is ideal.
    clocks = "ideal" if args.stage == "place" else "propagated"
    found = {"clocks": clocks, "what": f"{args.stage} databases with estimated parasitics and {clocks} clocks"}
    libs = " ".join(libraries("slow", out))
    for level, database in (("slice", args.slice_db), ("cluster", args.cluster_db)):
        database = database or f"build/{level}/{args.stage}.odb"
        need(database, f"{level} database")
        folder = os.path.join(out, args.stage, level)
        os.makedirs(folder, exist_ok=True)
        say(f"writing the {level} netlist and parasitics from {database}")
        environment = dict(os.environ, EXPORT_DB=os.path.abspath(database), EXPORT_DIR=folder, FLAT_LIBS=libs)
        log = os.path.join(folder, "export.log")
        run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", os.path.join(HERE, "export.tcl")],
            environment, log, args.timeout)
        if "export: " not in open(log).read():
            raise CheckError(f"export of {database} did not finish, see {log}")
        found[f"{level}_netlist"] = need(os.path.join(folder, "final.v"), f"{level} netlist")
        for corner in CORNERS:
            found[f"{level}_spef_{corner}"] = need(os.path.join(folder, "estimated.spef"), f"{level} parasitics")
    return found


def run(command, environment, log, timeout):
    if shutil.which(command[0]) is None:
        raise CheckError(f"{command[0]} is not installed")
    with open(log, "w") as file:
        try:
            result = subprocess.run(command, env=environment, stdout=file, stderr=subprocess.STDOUT,
                                    timeout=timeout, cwd=ROOT)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{' '.join(command[:1])} ran past {timeout} s, see {log}")
    if result.returncode != 0:
        raise CheckError(f"{command[0]} ended with code {result.returncode}, see {log}")


def slice_ports(netlist):
    """Direction and width of every port of pea_slice in a netlist."""
    with open(netlist) as file:
        text = file.read()
    module = re.search(r"^module pea_slice\b.*?;(.*?)^endmodule", text, flags=re.S | re.M)
    if module is None:
        raise CheckError(f"no module pea_slice in {netlist}")
    ports = {}
    for direction, high, low, names in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", module.group(1), flags=re.M):
        width = abs(int(high) - int(low)) + 1 if high else 1
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    if not ports:
        raise CheckError(f"no port declarations in pea_slice of {netlist}")
    return ports


def pair_netlist(netlist, path):
    """Two slices joined on every edge and corner, each X-net word to its opposite."""
    ports = slice_ports(netlist)
    lines = []
    connections = {"copy_a": [], "copy_b": []}
    links = {}

    # Join the X-net words
    # Copy A's output of each edge and corner meets copy B's opposite input,
    # and copy B's meets copy A's, as if B stood on every side of A at once.
    # Each link is timed as in a pair of its own as long as no path runs
    # from an X-net input to an X-net output, which the sessions count.
    for side, opposite in OPPOSITE.items():
        output = f"xnet_{side}_out"
        partner = f"xnet_{opposite}_in"
        if output not in ports or partner not in ports:
            raise CheckError(f"pea_slice has no {output} or {partner}")
        width = ports[output][1]
        if ports[partner][1] != width:
            raise CheckError(f"{output} has {width} bits and {partner} {ports[partner][1]}")
        for source, sink in (("a", "b"), ("b", "a")):
            net = f"{source}_{side}_to_{sink}_{opposite}"
            lines.append(f"  wire [{width - 1}:0] {net};")
            connections[f"copy_{source}"].append(f".{output}({net})")
            connections[f"copy_{sink}"].append(f".{partner}({net})")
            links[net] = (f"copy_{source}", output, f"copy_{sink}", partner, width)
    xnet = [name for name in ports if name.startswith("xnet_")]
    if len(xnet) != 16:
        raise CheckError(f"pea_slice has {len(xnet)} X-net ports, not 16")

    # Share every other input and give each copy its own outputs
    top = []
    for name, (direction, width) in sorted(ports.items()):
        if name.startswith("xnet_"):
            continue
        if direction == "input":
            top.append(("input", name, width))
            for copy in connections:
                connections[copy].append(f".{name}({name})")
        else:
            for copy in connections:
                top.append(("output", f"{copy}_{name}", width))
                connections[copy].append(f".{name}({copy}_{name})")

    with open(path, "w") as file:
        file.write("// Two abutted copies of pea_slice, written by scripts/flat_timing/run.py\n")
        file.write(f"module pea_slice_pair ({', '.join(name for _, name, _ in top)});\n")
        for direction, name, width in top:
            file.write(f"  {direction} {'[%d:0] ' % (width - 1) if width > 1 else ''}{name};\n")
        file.write("\n".join(lines) + "\n")
        for copy, pins in connections.items():
            file.write(f"  pea_slice {copy} (\n    " + ",\n    ".join(pins) + ");\n")
        file.write("endmodule\n")
    return links


def pair_parasitics(links, jumper, path):
    """SPEF of the links: pin to pin on an edge, a jumper on M7 over a corner."""
    setrc = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "setRC.tcl")
    match = re.search(r"set_layer_rc -layer M7 -resistance (\S+) -capacitance (\S+)", open(need(setrc, "RC file")).read())
    if match is None:
        raise CheckError(f"no M7 resistance and capacitance in {setrc}")
    jumper_kohm = float(match.group(1)) * jumper
    jumper_ff = float(match.group(2)) * jumper
    say(f"corner jumper of {jumper} um on M7: {jumper_kohm * 1000:.0f} ohm, {jumper_ff:.2f} fF")
    with open(path, "w") as file:
        file.write('*SPEF "ieee 1481-1999"\n*DESIGN "pea_slice_pair"\n*DATE ""\n*VENDOR ""\n'
                   '*PROGRAM "scripts/flat_timing/run.py"\n*VERSION ""\n*DESIGN_FLOW "NAME_SCOPE LOCAL"\n'
                   '*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER []\n'
                   '*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 KOHM\n*L_UNIT 1 HENRY\n\n')
        for net, (source, output, sink, partner, width) in links.items():
            corner = len(net.split("_")[1]) == 2
            kohm = jumper_kohm if corner else 1e-6
            ff = jumper_ff if corner else 0.0
            for bit in range(width):
                start = f"{source}:{output}[{bit}]"
                end = f"{sink}:{partner}[{bit}]"
                file.write(f"*D_NET {net}[{bit}] {ff:.4f}\n*CONN\n*I {start} O\n*I {end} I\n"
                           f"*CAP\n1 {start} {ff / 2:.4f}\n2 {end} {ff / 2:.4f}\n"
                           f"*RES\n1 {start} {end} {kohm:.6f}\n*END\n\n")


def session(kind, mode, corner, inputs, args, out):
    folder = os.path.join(out, f"abutted_{mode}_{corner}" if kind == "abutted" else f"{mode}_{corner}")
    os.makedirs(folder, exist_ok=True)
    environment = dict(os.environ,
                       FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_OUT=folder, FLAT_SDC=MODES[mode],
                       FLAT_LIBS=" ".join(inputs[f"libs_{corner}"]), FLAT_CLOCKS=inputs["clocks"],
                       FLAT_SLICE_NETLIST=inputs["slice_netlist"], FLAT_CLUSTER_NETLIST=inputs["cluster_netlist"],
                       FLAT_SLICE_SPEF=inputs[f"slice_spef_{corner}"],
                       FLAT_CLUSTER_SPEF=inputs[f"cluster_spef_{corner}"],
                       FLAT_PAIR_NETLIST=inputs.get("pair_netlist", ""),
                       FLAT_PAIR_SPEF=inputs.get("pair_spef", ""), FLAT_SKEW=str(args.skew))
    script = os.path.join(HERE, "abutted.tcl" if kind == "abutted" else "flat.tcl")
    log = os.path.join(folder, "sta.log")
    start = time.time()
    run(["sta", "-no_splash", "-exit", script], environment, log, args.timeout)
    say(f"{kind} {mode} {corner} finished in {time.time() - start:.0f} s")
    return log


def judge(kind, mode, corner, log, links):
    """Rows of (what, wns, tns, endpoints) from one session's log."""
    text = open(log).read()
    errors = [line for line in text.splitlines() if re.match(r"^(Error|\[ERROR)", line)]
    if errors:
        raise CheckError(f"{kind} {mode} {corner}: {errors[0]} (see {log})")
    for line in text.splitlines():
        match = re.match(r"^Warning 198: .* module (\S+) not found", line)
        if match and not re.match(r"(TAPCELL|FILLER|DECAP)", match.group(1)):
            raise CheckError(f"{kind} {mode} {corner}: cell {match.group(1)} has no model (see {log})")
    done = "abutted: done" if kind == "abutted" else "flat: done"
    if done not in text:
        raise CheckError(f"{kind} {mode} {corner}: the session did not finish (see {log})")
    rows = []
    missing = None
    feedthrough = None
    for line in text.splitlines():
        if not line.startswith("RESULT"):
            continue
        match = re.fullmatch(r"RESULT (?:abutted )?(\S+) (\S+) parasitics missing (\d+)", line)
        if match:
            missing = int(match.group(3))
            continue
        if kind == "flat":
            match = re.fullmatch(rf"RESULT {mode} {corner} (setup|hold) wns {NUMBER} tns {NUMBER}", line)
            if not match:
                raise CheckError(f"unparsed line in {log}: {line}")
            rows.append((f"{mode} {corner} {match.group(1)}", match.group(2), match.group(3), None, 0))
            continue
        match = re.fullmatch(rf"RESULT abutted {mode} {corner} feedthrough paths (\d+)", line)
        if match:
            feedthrough = int(match.group(1))
            continue
        match = re.fullmatch(rf"RESULT abutted {mode} {corner} link (\S+) (setup|hold) wns {NUMBER} tns {NUMBER} "
                             r"endpoints (\d+) untimed (\d+)", line)
        if not match:
            raise CheckError(f"unparsed line in {log}: {line}")
        rows.append((f"abutted {mode} {corner} {match.group(1)} {match.group(2)}", match.group(3), match.group(4),
                     int(match.group(5)), int(match.group(6))))
    if missing is None:
        raise CheckError(f"{kind} {mode} {corner}: no parasitic annotation count (see {log})")
    if missing:
        raise CheckError(f"{kind} {mode} {corner}: {missing} loaded nets have no parasitics (see {log})")
    if kind == "abutted" and feedthrough is None:
        raise CheckError(f"abutted {mode} {corner}: no feedthrough count (see {log})")
    if feedthrough:
        raise CheckError(f"abutted {mode} {corner}: {feedthrough} paths pass through two links, which the pair "
                         f"times only in part (see {log})")
    expected = 2 * links if kind == "abutted" else 2
    if len(rows) != expected:
        raise CheckError(f"{kind} {mode} {corner}: {len(rows)} results, expected {expected} (see {log})")
    return rows


def figure(value):
    return value if "INF" in value else f"{float(value):.1f}"


def main():
    parser = argparse.ArgumentParser(description="Flat timing across the hierarchy, alone and abutted.")
    parser.add_argument("--stage", choices=["final", "place", "cts", "route"], default="final",
                        help="final: sign-off netlists and SPEF; otherwise the flow's database of that stage "
                             "with estimated parasitics")
    parser.add_argument("--slice-dir", default="build/slice_signoff", help="sign-off output of the slice")
    parser.add_argument("--cluster-dir", default="build/cluster_signoff", help="sign-off output of the cluster")
    for level in ("slice", "cluster"):
        parser.add_argument(f"--{level}-netlist", help=f"{level} netlist in place of the sign-off output's")
        for corner in CORNERS:
            parser.add_argument(f"--{level}-spef-{corner}",
                                help=f"{level} SPEF at the {corner} corner in place of the sign-off output's")
    parser.add_argument("--slice-db", help="slice database for a flow stage (build/slice/STAGE.odb)")
    parser.add_argument("--cluster-db", help="cluster database for a flow stage (build/cluster/STAGE.odb)")
    parser.add_argument("--out", default="build/checks/flat_timing")
    parser.add_argument("--skew", type=float, default=30.0,
                        help="clock skew between abutted copies in ps, added to the uncertainty")
    parser.add_argument("--jumper", type=float, default=15.0, help="length of a corner jumper on M7 in um")
    parser.add_argument("--only", choices=["flat", "abutted"], help="run one part alone")
    parser.add_argument("--jobs", type=int, default=4, help="sta sessions at once, at most 4")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each session")
    args = parser.parse_args()
    os.chdir(ROOT)
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    jobs = max(1, min(args.jobs, 4))

    try:
        # Find the inputs
        inputs = final_inputs(args) if args.stage == "final" else database_inputs(args, out)
        say(f"inputs: {inputs['what']}")
        for key in sorted(key for key in inputs if key.endswith(("netlist", "spef_slow", "spef_fast"))):
            say(f"  {key} {inputs[key]}")
        for corner in CORNERS:
            inputs[f"libs_{corner}"] = libraries(corner, out)

        # Write the pair
        links = 0
        if args.only != "flat":
            inputs["pair_netlist"] = os.path.join(out, "pea_slice_pair.v")
            pair = pair_netlist(inputs["slice_netlist"], inputs["pair_netlist"])
            inputs["pair_spef"] = os.path.join(out, "pea_slice_pair.spef")
            pair_parasitics(pair, args.jumper, inputs["pair_spef"])
            links = len(pair)
            say(f"wrote {inputs['pair_netlist']} with {links} links")

        # Run one sta session for each mode and corner
        sessions = []
        if args.only != "abutted":
            sessions += [("flat", mode, corner) for mode in MODES for corner in CORNERS]
        if args.only != "flat":
            sessions += [("abutted", mode, corner) for mode in MODES for corner in CORNERS]
        say(f"running {len(sessions)} sta sessions, {jobs} at a time")
        with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
            futures = {pool.submit(session, kind, mode, corner, inputs, args, out): (kind, mode, corner)
                       for kind, mode, corner in sessions}
            logs = {futures[future]: future.result() for future in concurrent.futures.as_completed(futures)}

        # Judge the slack
        failures = []
        print(f"{'timing':48} {'WNS ps':>10} {'TNS ps':>12} {'ends':>6} {'untimed':>8}")
        for kind, mode, corner in sessions:
            for what, wns, tns, ends, untimed in judge(kind, mode, corner, logs[(kind, mode, corner)], links):
                print(f"{what:48} {figure(wns):>10} {figure(tns):>12} {'' if ends is None else ends:>6} "
                      f"{'' if ends is None else untimed:>8}")
                if wns == "INF" or ends == 0:
                    failures.append(f"{what}: nothing timed")
                elif float(wns) < 0:
                    failures.append(f"{what}: WNS {float(wns):.1f} ps, TNS {float(tns):.1f} ps")
                if untimed:
                    failures.append(f"{what}: {untimed} bits of the link carry no timed path")
    except CheckError as error:
        print(f"FAIL flat-timing: {error}")
        return 1
    except Exception as error:
        print(f"FAIL flat-timing: the runner stopped on {type(error).__name__}: {error}")
        return 1

    if failures:
        for failure in failures:
            print(f"  {failure}")
        print(f"FAIL flat-timing: {len(failures)} timings fail ({inputs['what']})")
        return 1
    print(f"PASS flat-timing: no negative slack ({inputs['what']})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
