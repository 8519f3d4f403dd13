#!/usr/bin/env python3
# Gate-level cell library for simulation

import argparse
import glob
import os
import re
import subprocess
import sys

GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
FLAVORS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def fail(text):
    print(f"models: FAIL ({text})")
    sys.exit(1)


def hide_internals(text):
    """Keep each cell's ports in traces and leave out its internal nets."""
    lines = []
    ports = set()
    hidden = False
    for line in text.splitlines():
        header = re.match(r"^module \S+?\((.*)\);", line)
        declaration = re.match(r"^\s+(?:reg|wire)\s+(\S+);", line)
        if header:
            ports = {name.strip() for name in header.group(1).split(",")}
        elif declaration and declaration.group(1) not in ports and not hidden:
            lines.append("  /*verilator tracing_off*/")
            hidden = True
        elif line.startswith("endmodule") and hidden:
            lines.append("  /*verilator tracing_on*/")
            hidden = False
        lines.append(line)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write Verilog models of every ASAP7 cell for gate-level simulation.")
    parser.add_argument("--out", required=True, help="Verilog file to write")
    options = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    platform = os.path.join(flow_home, "platforms", "asap7")
    here = os.path.dirname(os.path.abspath(__file__))

    # Find the typical Liberty and the cell LEFs
    libraries = []
    for group in GROUPS:
        for flavor in FLAVORS.values():
            found = sorted(glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_{group}_{flavor}_TT_nldm_2*.lib*"))
            if not found:
                fail(f"no typical Liberty for {group} {flavor} in {platform}/lib/NLDM")
            libraries.append(found[-1])
    lefs = [f"{platform}/lef/asap7sc7p5t_28_{tag}_1x_220121a.lef" for tag in FLAVORS]
    for path in lefs:
        if not os.path.isfile(path):
            fail(f"missing {path}")

    # Derive logic and flop models from Liberty
    # Yosys writes no model for a cell that has a statetable (the clock
    # gates), and its latches are replaced below as well.
    liberty_models = options.out + ".liberty.v"
    script = " ".join(f"read_liberty -ignore_miss_func {path};" for path in libraries)
    script += f" delete DLL* DHL*; write_verilog -noattr {liberty_models}"
    print(f"models: reading {len(libraries)} typical Liberty files with Yosys")
    try:
        result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True, timeout=300)
    except FileNotFoundError:
        fail("yosys not found")
    except subprocess.TimeoutExpired:
        fail("yosys took longer than 300 s")
    if result.returncode != 0:
        print(result.stdout[-2000:], result.stderr[-2000:])
        fail("yosys could not read the Liberty files")
    with open(liberty_models) as handle:
        text = handle.read()
    modeled = set(re.findall(r"^module (\S+?)\(", text, re.MULTILINE))
    text = hide_internals(text)

    # Wrap the remaining cells of the LEFs
    wrappers = []
    missing = []
    for path in lefs:
        with open(path) as handle:
            cells = re.findall(r"^MACRO (\S+)", handle.read(), re.MULTILINE)
        for cell in cells:
            if cell in modeled:
                continue
            if cell.startswith("ICG"):
                wrappers.append(
                    f"module {cell} (input wire CLK, input wire ENA, input wire SE, output wire GCLK);\n"
                    f"  model_clock_gate u_gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\n"
                    f"endmodule\n")
            elif cell.startswith(("DLL", "DHL")):
                open_high = 1 if cell.startswith("DHL") else 0
                wrappers.append(
                    f"module {cell} (input wire CLK, input wire D, output wire Q);\n"
                    f"  model_latch #(.OPEN_HIGH({open_high})) u_latch (.CLK(CLK), .D(D), .Q(Q));\n"
                    f"endmodule\n")
            elif cell.startswith(("TAPCELL", "FILLER", "DECAP")):
                wrappers.append(f"module {cell} ();\nendmodule\n")
            else:
                missing.append(cell)
            modeled.add(cell)

    # Write one file for the simulator, with the memory models that the reset check uses too
    own = ""
    for path in (os.path.join(here, "cell_models.v"), os.path.join(here, "..", "models", "sram_models.v")):
        if not os.path.isfile(path):
            fail(f"missing {path}")
        with open(path) as handle:
            own += handle.read()
    with open(options.out, "w") as handle:
        handle.write(text)
        handle.write(own)
        handle.write("".join(wrappers))
    print(f"models: {len(modeled)} cells in {options.out}, {len(wrappers)} of them from cell_models.v")
    if missing:
        print(f"models: no model for {len(missing)} cells: {' '.join(missing[:10])}")


if __name__ == "__main__":
    main()
