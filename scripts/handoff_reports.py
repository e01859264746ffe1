#!/usr/bin/env python3
"""Hand-off reports of the final database.

    handoff_reports.py pin-map MAP --interface RST [--committed CSV]
        The pin map against the interface specification's slot table (and against the committed copy)
    handoff_reports.py ir --signoff DIR --pin-map MAP --out FILE
        Static IR drop of each rail at 1.25 times peak power, from the sign-off run's IR analysis
    handoff_reports.py em --log LOG --out FILE
        Supply EM of each rail, layer by layer, from the EM check's log
    handoff_reports.py bist --log LOG --out FILE
        Memory BIST of the final netlist, from the simulation's log
    handoff_reports.py index --handoff DIR --signoff DIR --level NAME --odb ODB --gds GDS --out FILE
        The list of hand-off views of one level, each with its generator and the build it came from

Each command fails (exit 1) on a missing or unreadable input, and never writes a report from a part of one.
"""

import csv
import hashlib
import json
import re
import subprocess
import sys
from pathlib import Path

SIDES = ("left", "bottom", "right", "top")
SLOTS = 18
MARGIN = 1.25
IR_LIMIT_PCT = 2.0
EM_DESIGN_SHARE = 38.0
EM_SPEC_SHARE = 60.0
# Lifetime basis of the plan (Power grid, Electromigration): the kit's rating of 11 years at 105 C, moved to
# 125 C by Black's equation with n = 2 and Ea = 0.7 eV, is 3.74 years at the full LEF limit.
KIT_YEARS_125C = 3.74
NEEDED_YEARS = 25.0
BIST_MACROS = ("ring 0", "ring 1", "ring 2", "ring 3", "bank 0", "bank 1", "forward store", "replica store 0",
               "replica store 1", "delay line 0", "delay line 1", "result store")

program = "handoff_reports"


def say(message):
    print(f"{program}: {message}", flush=True)


def fail(message):
    say(f"FAIL {message}")
    sys.exit(1)


def read_text(path):
    path = Path(path)
    if not path.is_file():
        fail(f"{path} does not exist")
    return path.read_text()


def write(path, lines):
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines) + "\n")
    say(f"wrote {path}")


# Pin map -------------------------------------------------------------------------------------------------

def read_map(path):
    rows = [line for line in read_text(path).splitlines() if line and not line.startswith("#")]
    if not rows or rows[0] != "side,slot,pad_instance,pad_cell,net,kind,direction,bond_pad_x_um,bond_pad_y_um":
        fail(f"{path} has no pin map header")
    pads = {}
    for row in csv.DictReader(rows):
        key = (row["side"], int(row["slot"]))
        if key in pads:
            fail(f"{path}: {key[0]} slot {key[1]} appears twice")
        pads[key] = row
    return rows, pads


def expand_ports(cell):
    """``a[0]``, ``[1]`` -> a[0], a[1]; ``a[0]`` to ``[5]`` -> a[0] .. a[5]; ``clk`` -> clk"""
    names = re.findall(r"``([^`]*)``", cell)
    if not names:
        fail(f"cannot read the ports of '{cell}'")
    base = re.match(r"^([A-Za-z_0-9]+)(\[(\d+)\])?$", names[0])
    if not base:
        fail(f"cannot read the port '{names[0]}'")
    if " to " in cell:
        first, last = int(base[3]), int(re.match(r"^\[(\d+)\]$", names[1])[1])
        return [f"{base[1]}[{index}]" for index in range(first, last + 1)]
    ports = [names[0]]
    for name in names[1:]:
        index = re.match(r"^\[(\d+)\]$", name)
        if not index:
            fail(f"cannot read the port '{name}' in '{cell}'")
        ports.append(f"{base[1]}[{index[1]}]")
    return ports


def read_interface(path):
    """The slot table of the interface specification: (side, slot) -> (net, direction, pad cell)"""
    text = read_text(path)
    section = text.split("\nPorts\n-----\n", 1)
    if len(section) != 2:
        fail(f"{path} has no Ports section")
    ports_text = section[1].split("\nReceiver port\n", 1)[0]
    expected = {}
    cells = {}
    found = re.search(r"Inputs use ``(\w+)``\s+and outputs ``(\w+)``", ports_text)
    if not found:
        fail(f"{path}: the pad cells of inputs and outputs are not stated")
    cells = {"in": found[1], "out": found[2]}
    rows = re.findall(r"^   \* - (.+)\n     - (in|out)\n     - (left|bottom|right|top) ([0-9, ]+)\n", ports_text, re.M)
    if not rows:
        fail(f"{path}: no rows in the port table")
    for port_cell, direction, side, slots in rows:
        ports = expand_ports(port_cell)
        numbers = [int(number) for number in re.split(r",\s*", slots.strip())]
        if len(ports) != len(numbers):
            fail(f"{path}: {len(ports)} ports but {len(numbers)} slots in '{port_cell}'")
        for port, slot in zip(ports, numbers):
            if (side, slot) in expected:
                fail(f"{path}: {side} slot {slot} is given twice")
            expected[(side, slot)] = (port, direction, cells[direction])
    paragraph = " ".join(ports_text.split())
    core = re.search(r"Core supply pads stand at slots (\d+), (\d+) and (\d+) of every side: (\w+), (\w+), (\w+) on "
                     r"the left and right sides, (\w+), (\w+), (\w+) on the bottom and top\. IOVDD stands at slot "
                     r"(\d+) and IOVSS at slot (\d+) of every side\.", paragraph)
    if not core:
        fail(f"{path}: the supply pads' slots are not stated as expected")
    core_slots = [int(core[i]) for i in (1, 2, 3)]
    supply_cells = {"VDD": "sg13g2_IOPadVdd", "VSS": "sg13g2_IOPadVss", "IOVDD": "sg13g2_IOPadIOVdd",
                    "IOVSS": "sg13g2_IOPadIOVss"}
    for side in SIDES:
        nets = [core[i] for i in ((4, 5, 6) if side in ("left", "right") else (7, 8, 9))]
        for slot, net in list(zip(core_slots, nets)) + [(int(core[10]), "IOVDD"), (int(core[11]), "IOVSS")]:
            if (side, slot) in expected:
                fail(f"{path}: {side} slot {slot} holds a port and a supply pad")
            expected[(side, slot)] = (net, "supply", supply_cells[net])
    return expected


def pin_map(arguments):
    map_path = arguments[0]
    options = dict(zip(arguments[1::2], arguments[2::2]))
    rows, pads = read_map(map_path)
    expected = read_interface(options["--interface"])
    say(f"{len(pads)} pads in {map_path}, {len(expected)} in the slot table of {options['--interface']}")
    failures = []
    for side in SIDES:
        for slot in range(1, SLOTS + 1):
            key = (side, slot)
            want = expected.get(key)
            have = pads.get(key)
            if want is None and have is None:
                failures.append(f"{side} slot {slot}: in neither the map nor the specification")
            elif want is None:
                failures.append(f"{side} slot {slot}: {have['net']} in the map, nothing in the specification")
            elif have is None:
                failures.append(f"{side} slot {slot}: {want[0]} in the specification, no pad in the map")
            else:
                got = (have["net"], have["direction"], have["pad_cell"])
                if got != want:
                    failures.append(f"{side} slot {slot}: the map has {' '.join(got)}, "
                                    f"the specification {' '.join(want)}")
    for failure in failures:
        say(f"FAIL {failure}")
    if "--committed" in options:
        committed, _ = read_map(options["--committed"])
        if committed != rows:
            changed = sum(1 for a, b in zip(committed, rows) if a != b) + abs(len(committed) - len(rows))
            failures.append(f"{options['--committed']} differs from {map_path} in {changed} rows")
            say(f"FAIL {failures[-1]}")
        else:
            say(f"the committed copy {options['--committed']} equals the built map")
    if failures:
        fail(f"{len(failures)} disagreements")
    say(f"PASS all 72 pads agree with the interface specification's slot table")


# Workload window -----------------------------------------------------------------------------------------

def workload_window(report):
    figures = report.get("figures", {})
    power = report.get("checks", {}).get("power", {})
    for note in power.get("notes", []):
        found = re.search(r"activity is counted from ([-+0-9.eE]+) to ([-+0-9.eE]+) ns of the run's ([-+0-9.eE]+)", note)
        if found:
            start, end, run = (float(value) for value in found.groups())
            named = ""
            if all(isinstance(figures.get(name), (int, float)) for name in ("bench_peak_from_ns", "bench_peak_to_ns")):
                start, end = figures["bench_peak_from_ns"], figures["bench_peak_to_ns"]
                named = f", between the bench's lines FIGURE peak_from_ns {start:.0f} and FIGURE peak_to_ns {end:.0f}"
            return (f"Window: one block period of sustained processing, {start / 1000:.3f} to {end / 1000:.3f} us"
                    f" of the run's {run / 1000:.3f} us ({end - start:.0f} ns, 61,440 clk cycles at 8.68 ns){named}.")
    if not isinstance(figures.get("workload_ns"), (int, float)):
        fail("the sign-off report has no figure workload_ns")
    return (f"Window: the whole run, 0 to {figures['workload_ns'] / 1000:.3f} us ({figures['workload_ns']:.0f} ns);"
            " the configuration sets no narrower window.")


# IR drop -------------------------------------------------------------------------------------------------

def ir(arguments):
    options = dict(zip(arguments[0::2], arguments[1::2]))
    folder = Path(options["--signoff"])
    try:
        report = json.loads(read_text(folder / "report.json"))
    except json.JSONDecodeError as error:
        fail(f"{folder / 'report.json'} is not JSON: {error}")
    figures = report.get("figures", {})
    check = report.get("checks", {}).get("ir")
    power = report.get("checks", {}).get("power")
    if not isinstance(check, dict) or not isinstance(power, dict):
        fail("the sign-off report has no ir or power check")
    for name in ("power_mw", "workload_ns", "ir_drop_pct"):
        if not isinstance(figures.get(name), (int, float)):
            fail(f"the sign-off report has no figure {name}")
    total = next((item["text"] for item in power.get("items", []) if item.get("name") == "total"), None)
    if total is None:
        fail("the power check has no total item")
    volts = None
    _, pads = read_map(options["--pin-map"])
    lines = ["Static IR drop at 1.25 times peak power",
             "=======================================",
             "",
             f"Written by scripts/handoff_reports.py (make handoff) from the sign-off run's IR analysis in {folder}",
             f"(signoff {report.get('version')}, verdict {report.get('verdict')}) and the pin map.",
             "",
             "Workload",
             "--------",
             "",
             f"The peak power is the average power of the bench's sustained workload run over the window below, {total}.",
             workload_window(report),
             f"Power {figures['power_mw']:.2f} mW: internal {figures.get('internal_power_mw', 0):.2f}, switching "
             f"{figures.get('switching_power_mw', 0):.2f}, leakage {figures.get('leakage_power_mw', 0):.3f} mW; clock "
             f"{figures.get('clock_power_mw', 0):.2f}, macros {figures.get('macro_power_mw', 0):.2f}, pads "
             f"{figures.get('pad_power_mw', 0):.2f} mW. At 1.25 times: {MARGIN * figures['power_mw']:.2f} mW.",
             "Static drop scales with current, so the drop at 1.25 times peak power is 1.25 times the drop that",
             "the analysis gives at the workload's power.",
             "",
             "Drop per rail",
             "-------------",
             ""]
    table = [("Rail", "At workload (mV)", "At workload (%)", "At 1.25x (mV)", "At 1.25x (%)", "Limit", "Result",
              "Worst node")]
    failed = []
    worst_rows = {}
    for item in check.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        net = item["name"].split("/", 1)[1]
        found = re.match(r"\s*([-+0-9.eE]+)\s*%.*?,\s*([-+0-9.eE]+)\s*mV at (\S+) \(([-0-9.]+), ([-0-9.]+)\)",
                         item.get("text", ""))
        if not found:
            fail(f"cannot read the drop of {net} from '{item.get('text')}'")
        pct, mv = float(found[1]), float(found[2])
        volts = mv / 10 / pct if pct else volts
        # The worst node's layer and terminal, from the analysis's own voltage table
        voltages = folder / "ir" / f"{net}.voltage.csv"
        if not voltages.is_file():
            fail(f"{voltages} does not exist")
        worst = None
        with open(voltages) as handle:
            for row in csv.DictReader(handle):
                # The ground rail's worst node is its highest, the supply's its lowest
                value = float(row["Voltage"]) if net == "VSS" else -float(row["Voltage"])
                if worst is None or value > worst[0]:
                    worst = (value, row)
        if worst is None:
            fail(f"{voltages} holds no node")
        where = (f"{found[3]} ({found[4]}, {found[5]}); lowest node of the voltage table: {worst[1]['Instance']}/{worst[1]['Terminal']} on "
                 f"{worst[1]['Layer']} at ({float(worst[1]['X location']):.2f}, {float(worst[1]['Y location']):.2f})")
        worst_rows[net] = where
        scaled = MARGIN * pct
        result = "pass" if scaled <= IR_LIMIT_PCT else "FAIL"
        if scaled > IR_LIMIT_PCT:
            failed.append(net)
        table.append((net, f"{mv:.2f}", f"{pct:.4f}", f"{MARGIN * mv:.2f}", f"{scaled:.4f}", f"{IR_LIMIT_PCT}%",
                      result, where))
    if len(table) < 3:
        fail("the ir check gives no drop for the core rails")
    widths = [max(len(row[i]) for row in table) for i in range(len(table[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines += [rule, "  ".join(cell.ljust(width) for cell, width in zip(table[0], widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in table[1:]]
    lines += [rule, "", f"Supply {volts:.2f} V." if volts else "", ""]

    # Feed pads: the six of each core rail, as the pin map gives them, and the sources that the analysis used
    lines += ["Feed pads", "---------", "",
              "Each core rail is fed only at the bond pads of its six pads (TopMetal2). The analysis's own source",
              "list is compared with the pin map's bond pads below.", ""]
    for net in ("VDD", "VSS"):
        feed = sorted((row for row in pads.values() if row["net"] == net),
                      key=lambda row: (SIDES.index(row["side"]), int(row["slot"])))
        if len(feed) != 6:
            fail(f"{net} has {len(feed)} pads in the pin map, not 6")
        script = read_text(folder / "ir" / f"{net}.tcl")
        found = re.search(r"set ::so::sources \[list (.*)\]\s*$", script, re.M)
        if not found:
            fail(f"{folder / 'ir' / (net + '.tcl')} names no sources")
        boxes = re.findall(r'\[list "(\w+)" \[list "(\d+)" "(\d+)" "(\d+)" "(\d+)"\]\]', found[1])
        centres = sorted(((int(x1) + int(x2)) / 2000.0, (int(y1) + int(y2)) / 2000.0, layer)
                         for layer, x1, y1, x2, y2 in boxes)
        mapped = sorted((float(row["bond_pad_x_um"]), float(row["bond_pad_y_um"]), "TopMetal2") for row in feed)
        agree = centres == mapped
        lines.append(f"{net}: " + "; ".join(f"{row['pad_instance']} ({row['side']} {row['slot']}) at "
                                           f"({float(row['bond_pad_x_um']):.1f}, {float(row['bond_pad_y_um']):.1f})"
                                           for row in feed))
        lines.append(f"    analysis sources: {len(centres)} on "
                     f"{', '.join(sorted(set(layer for _, _, layer in centres)))}, "
                     f"{'the same six bond pads' if agree else 'NOT the pin map bond pads'}")
        if not agree:
            failed.append(f"{net} sources")
    lines += ["", f"Result: {'FAIL ' + ', '.join(failed) if failed else 'PASS'}: worst rail "
              f"{MARGIN * figures['ir_drop_pct']:.3f}% at 1.25 times peak power, limit {IR_LIMIT_PCT}% per rail."]
    write(options["--out"], lines)
    if failed:
        fail(", ".join(failed))
    say(f"PASS worst rail {MARGIN * figures['ir_drop_pct']:.3f}% at 1.25 times peak power")


# Electromigration -----------------------------------------------------------------------------------------

def em(arguments):
    options = dict(zip(arguments[0::2], arguments[1::2]))
    text = read_text(options["--log"])
    rows = re.findall(r"^em_check: (VDD|VSS)\s+(\w+)\s+(\d+)\s+([0-9.]+)%\s+(pass|FAIL)\s+(.*)$", text, re.M)
    verdict = re.search(r"^em_check: (PASS|FAIL) (.*)$", text, re.M)
    if not rows or not verdict:
        fail(f"{options['--log']} holds no per-layer results or no verdict of the EM check")
    layers = [row[1] for row in rows if row[0] == "VDD"]
    if layers != [row[1] for row in rows if row[0] == "VSS"] or len(layers) != 13:
        fail(f"{options['--log']} does not give all 13 metal and via layers of both rails")
    limits = re.findall(r"^em_check:\s+(\w+)\s+([0-9.]+) (mA/um|mA per cut)\s+design limit ([0-9.]+)$", text, re.M)
    report_path = Path(options["--signoff"]) / "report.json"
    try:
        report = json.loads(read_text(report_path))
    except json.JSONDecodeError as error:
        fail(f"{report_path} is not JSON: {error}")
    power_mw = report.get("figures", {}).get("power_mw")
    if not isinstance(power_mw, (int, float)):
        fail(f"{report_path} has no figure power_mw")
    lines = ["Supply electromigration at 1.25 times peak current",
             "==================================================",
             "",
             f"Written by scripts/handoff_reports.py (make handoff) from the EM check's log ({options['--log']}).",
             "The check (scripts/em_check.py) reads each supply segment's and via's current from the sign-off",
             "run's IR analysis at the workload's power, scales it by 1.25 and divides it by the technology LEF's",
             "DC limit (DCCURRENTDENSITY, per um of width for metal and per cut for vias).",
             "",
             "Workload",
             "--------",
             "",
             f"Power {power_mw:.2f} mW in the sign-off run's power check ({report_path}), {MARGIN * power_mw:.2f} mW"
             " at 1.25 times.",
             workload_window(report),
             "",
             "LEF limits",
             "----------",
             ""]
    lines += [f"{name:10} {value:>6} {unit:11} design limit (38%) {design}" for name, value, unit, design in limits]
    lines += ["", "Worst share per rail and layer", "------------------------------", ""]
    table = [("Rail", "Layer", "Items", "Share of LEF limit", "Design 38%", "Spec 60%", "Where")]
    worst = 0.0
    for net, layer, count, share, _, where in rows:
        value = float(share)
        worst = max(worst, value)
        table.append((net, layer, count, f"{value:.2f}%", "pass" if value <= EM_DESIGN_SHARE else "FAIL",
                      "pass" if value <= EM_SPEC_SHARE else "FAIL", where.strip()))
    widths = [max(len(row[i]) for row in table) for i in range(len(table[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines += [rule, "  ".join(cell.ljust(width) for cell, width in zip(table[0], widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in table[1:]]
    lines += [rule, ""]
    lifetime = KIT_YEARS_125C / (worst / 100.0) ** 2 if worst > 0 else float("inf")
    lines += ["Lifetime basis",
              "--------------",
              "",
              "The kit rates the LEF limits for 11 years at 105 C (SG13G2 Process Specification, section 2.15 and",
              "note A.v). Black's equation, MTTF proportional to J^-n exp(Ea / kT), with n = 2 (DoITPoMS,",
              "Electromigration, section Avoiding electromigration problems) and Ea = 0.7 eV for aluminium",
              "(Electromigration lecture notes, slides Black's Equation and Activation Energies), moves the rating",
              "to 125 C by exp(-1.08) = 0.340: 3.74 years at the full limit, and 3.74 / f^2 years at a share f.",
              f"The part must last {NEEDED_YEARS:.0f} years at 125 C, which needs f <= 38.7%; the design limit is 38%",
              "(25.9 years), and the specification's 60% gives 10.4 years.",
              "",
              f"Worst share {worst:.2f}% at 1.25 times peak current: {lifetime:.1f} years at 125 C on this basis.",
              f"Against the design limit of {EM_DESIGN_SHARE:.0f}%: {'pass' if worst <= EM_DESIGN_SHARE else 'FAIL'}."
              f" Against the specification's {EM_SPEC_SHARE:.0f}%: {'pass' if worst <= EM_SPEC_SHARE else 'FAIL'}.",
              f"EM check: {verdict[1]} {verdict[2]}"]
    write(options["--out"], lines)
    if verdict[1] != "PASS" or worst > EM_DESIGN_SHARE:
        fail(f"worst share {worst:.2f}%")
    say(f"PASS worst share {worst:.2f}% of the LEF limit")


# Memory BIST ---------------------------------------------------------------------------------------------

def bist(arguments):
    options = dict(zip(arguments[0::2], arguments[1::2]))
    text = read_text(options["--log"])
    result = re.search(r"^bist_netlist: STATUS\.BIST_FAIL (\d), STATUS\.BIST_REJECT (\d), BIST_FAIL_MAP ([0-9a-fA-F]{4})$",
                       text, re.M)
    cycles = re.search(r"^bist_netlist: BIST done after about (\d+) core cycles", text, re.M)
    verdict = re.search(r"^bist_netlist: (PASS|FAIL) .*$", text, re.M)
    netlist = re.search(r"^bist_netlist: netlist (\S+)$", text, re.M)
    if not result or not cycles or not verdict:
        fail(f"{options['--log']} holds no BIST result, cycle count or verdict")
    fail_map = int(result[3], 16)
    lines = ["Memory BIST of the final netlist",
             "================================",
             "",
             f"Written by scripts/handoff_reports.py (make handoff) from the simulation log {options['--log']}.",
             "scripts/bist_netlist.sh writes the netlist of the final database (fill, decap, antenna, bond pad and",
             "pad filler cells left out), simulates it in Icarus Verilog with the kit's cell, pad and SRAM models",
             "(zero-delay cells with a 100 ps clock-to-Q), with clk at 8.68 ns (115.2 MHz, the functional clock),",
             "and runs the BIST through the SPI port as the interface specification describes (Memory BIST).",
             "",
             f"Netlist: {netlist[1] if netlist else 'not named in the log'}",
             f"Cycles: BIST done after about {cycles[1]} core cycles.",
             f"STATUS.BIST_FAIL {result[1]}, STATUS.BIST_REJECT {result[2]}, BIST_FAIL_MAP {result[3]}.",
             "",
             "Bit  SRAM              Result",
             "===  ================  ======"]
    for bit, name in enumerate(BIST_MACROS):
        lines.append(f"{bit:<3}  {name:16}  {'FAIL' if fail_map >> bit & 1 else 'pass'}")
    lines += ["===  ================  ======", "", "Simulation's own lines:", ""]
    lines += ["    " + line for line in text.splitlines() if line.startswith("bist_netlist:")]
    write(options["--out"], lines)
    if verdict[1] != "PASS" or fail_map or result[1] != "0" or result[2] != "0":
        fail(f"BIST_FAIL {result[1]}, BIST_REJECT {result[2]}, BIST_FAIL_MAP {result[3]}")
    say(f"PASS all twelve SRAMs, {cycles[1]} core cycles")


# Index ---------------------------------------------------------------------------------------------------

GENERATORS = {
    "{level}.gds": "flow/gds.py (make gds), copied by flow/handoff.tcl",
    "{level}.lef": "flow/handoff.tcl, write_abstract_lef",
    "{level}.v": "flow/handoff.tcl, write_verilog",
    "{level}.sdc": "flow/handoff.tcl, write_sdc",
    "pin_map.csv": "scripts/pin_map.tcl",
    "ir_report.txt": "scripts/handoff_reports.py ir",
    "em_report.txt": "scripts/handoff_reports.py em",
    "em_check.log": "scripts/em_check.py",
    "ir_check.log": "scripts/ir_check.py",
    "bist_report.txt": "scripts/handoff_reports.py bist",
    "bist_netlist.log": "scripts/bist_netlist.sh",
}


def index(arguments):
    options = dict(zip(arguments[0::2], arguments[1::2]))
    folder = Path(options["--handoff"])
    try:
        report = json.loads(read_text(Path(options["--signoff"]) / "report.json"))
    except json.JSONDecodeError as error:
        fail(f"the sign-off report is not JSON: {error}")
    try:
        commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
        dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                               text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"git cannot name the commit: {error}")

    # Name the database and the GDS by their own checksums, which the sign-off run must have read
    signed = set(report.get("inputs", {}).values())
    digests = {}
    for option in ("--odb", "--gds"):
        path = Path(options[option])
        if not path.is_file():
            fail(f"{path} does not exist")
        digests[option] = hashlib.sha256(path.read_bytes()).hexdigest()
        if digests[option] not in signed:
            fail(f"the sign-off run in {options['--signoff']} did not read {path} (sha256 {digests[option][:16]})")
        say(f"{path}: sha256 {digests[option][:16]}, read by the sign-off run")
    odb, gds = digests["--odb"], digests["--gds"]
    lines = ["Peccary-DVL hand-off index",
             "",
             f"Written by scripts/handoff_reports.py (make handoff). Built from commit {commit}"
             f"{' with uncommitted changes' if dirty else ''}. Every view comes from final.odb "
             f"(sha256 {odb[:16]}) or the GDS streamed from it (final.gds, sha256 {gds[:16]}), on which",
             f"the sign-off run gave SIGNOFF {report.get('verdict')} "
             f"(signoff {report.get('version')}{', release run' if report.get('release') else ''}).",
             "",
             f"{'File':32} {'Bytes':>12}  sha256 (first 16)  Generator"]
    level = options["--level"]
    generators = {name.format(level=level): generator for name, generator in GENERATORS.items()}
    expected = list(generators) + [f"{level}_{corner}.{kind}" for corner in
                                   ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C") for kind in ("lib", "spef")]
    missing = [name for name in expected if not (folder / name).is_file()]
    if missing:
        fail(f"missing hand-off files: {', '.join(missing)}")
    for name in expected:
        path = folder / name
        digest = hashlib.sha256(path.read_bytes()).hexdigest()[:16]
        generator = generators.get(name, "flow/handoff.tcl, one session per corner (write_spef, write_timing_model)")
        lines.append(f"{name:32} {path.stat().st_size:>12}  {digest}   {generator}")
    write(options["--out"], lines)
    say(f"PASS {len(expected)} hand-off files listed")


def main():
    commands = {"pin-map": pin_map, "ir": ir, "em": em, "bist": bist, "index": index}
    if len(sys.argv) < 2 or sys.argv[1] not in commands:
        print(__doc__)
        sys.exit(2)
    global program
    program = f"handoff_{sys.argv[1].replace('-', '_')}"
    try:
        commands[sys.argv[1]](sys.argv[2:])
    except KeyError as error:
        fail(f"missing option {error}")


if __name__ == "__main__":
    main()
