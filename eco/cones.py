#!/usr/bin/env python3
# Fan-in cones of the registers that the patch changes

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

# Registers whose next state the patch changes, by name before the flop suffix
# The trailer is launched apart from the payload, so the word, header and read registers keep their
# functions and only these take new cones. Equivalence of the final netlist with the patched netlist
# confirms the list.
CHANGED = re.compile(
    r"^u_core\.u_result_tx\.(byte_index|res_data|res_valid|res_last|crc)(\[\d+\])?$"
    r"|^u_core\.u_spi_regs\.read_data\[[01]\]$")
FLOP = re.compile(r"^sg13g2_(s?df|dl)")
BOUNDARY = re.compile(r"^(RM_IHPSG13_|sg13g2_IOPad)")


def say(message):
    print(f"cones: {message}", flush=True)


def register_name(cell):
    return cell.split("$")[0]


# Write the netlist as JSON with the cells' port directions
def netlist_json(netlist, work):
    platform = Path(subprocess.os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/lib"
    sram = Path(subprocess.os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
    libs = [platform / "sg13g2_stdcell_slow_1p08V_125C.lib", platform / "sg13g2_io_slow_1p08V_3p0V_125C.lib"]
    libs += sorted(sram.glob("RM_IHPSG13_*_c2_bm_bist_slow_1p08V_125C.lib"))
    output = work / "synth.json"
    script = "".join(f"read_liberty -lib {lib}; " for lib in libs) + f"read_verilog {netlist}; write_json {output}"
    subprocess.run(["yosys", "-q", "-p", script], check=True)
    return json.loads(output.read_text())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)

    design = netlist_json(Path(args.netlist), out.parent)
    modules = design["modules"]
    top = modules["peccary_chip"]
    directions = {name: {port: value["direction"] for port, value in module.get("ports", {}).items()}
                  for name, module in modules.items() if name != "peccary_chip"}
    cells = top["cells"]

    # Index each bit's driver
    driver = {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if directions[cell["type"]].get(port) == "output":
                for bit in bits:
                    driver[bit] = (name, port)

    # Walk back from each changed register's data input to registers, memories and pads
    targets = sorted(name for name, cell in cells.items()
                     if FLOP.match(cell["type"]) and CHANGED.match(register_name(name)))
    cone = set()
    boundary = {}
    stack = []
    for name in targets:
        stack.extend(cells[name]["connections"]["D"])
    while stack:
        bit = stack.pop()
        if isinstance(bit, str):
            sys.exit(f"cones: constant {bit} inside a cone")
        if bit not in driver:
            sys.exit(f"cones: bit {bit} has no driver")
        name, port = driver[bit]
        cell = cells[name]
        if FLOP.match(cell["type"]) or BOUNDARY.match(cell["type"]):
            boundary[bit] = {"instance": register_name(name) if FLOP.match(cell["type"]) else name, "pin": port,
                             "register": bool(FLOP.match(cell["type"]))}
            continue
        if name in cone:
            continue
        cone.add(name)
        for other, bits in cell["connections"].items():
            if directions[cell["type"]].get(other) == "input":
                stack.extend(bits)

    # Describe the cone cells, the registers' new data nets and the boundary
    def net(bit):
        return f"eco1_net_{bit}"

    result = {
        "cells": [{"name": "eco1" + re.sub(r"[^A-Za-z0-9]+", "_", name).rstrip("_"), "master": cells[name]["type"],
                   "pins": {port: net(bits[0]) for port, bits in sorted(cells[name]["connections"].items())}}
                  for name in sorted(cone)],
        "registers": [{"name": register_name(name), "cell": name, "master": cells[name]["type"],
                       "data": net(cells[name]["connections"]["D"][0]), "output": net(cells[name]["connections"]["Q"][0])}
                      for name in targets],
        "boundary": {net(bit): value for bit, value in sorted(boundary.items())},
    }
    out.write_text(json.dumps(result, indent=1) + "\n")
    say(f"{len(targets)} changed registers, {len(cone)} cone cells, {len(boundary)} boundary nets, written to {out}")


if __name__ == "__main__":
    main()
