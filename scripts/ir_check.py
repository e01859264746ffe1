#!/usr/bin/env python3
# Static IR drop at 1.25 times peak power

import json
import re
import sys
from pathlib import Path

MARGIN = 1.25
LIMIT_PCT = 2.0
RAILS = ("VDD", "VSS")


def say(message):
    print(f"ir_check: {message}", flush=True)


def fail(message):
    say(f"FAIL {message}")
    sys.exit(1)


def main():
    folder = Path(sys.argv[1] if len(sys.argv) > 1 else "build/signoff/peccary")
    report_path = folder / "report.json"
    if not report_path.is_file():
        fail(f"{report_path} does not exist; run the sign-off with the power and ir checks first")
    say(f"reading {report_path}")
    try:
        report = json.loads(report_path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{report_path} is not JSON: {error}")

    # Find the ir check and its drop per rail
    ir = report.get("checks", {}).get("ir")
    if not isinstance(ir, dict):
        fail("the report has no ir check; the run left it out")
    drops = {}
    rounding = {}
    for item in ir.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        net = name.split("/", 1)[1]
        if item.get("status") == "error":
            fail(f"the ir check could not analyse {net}: {item.get('text')}")
        found = re.match(r"\s*([-+0-9.eE]+)\s*%", item.get("text", ""))
        if not found:
            fail(f"cannot read the drop of {net} from '{item.get('text')}'")
        drops[net] = (float(found[1]), item.get("text"))
        # The item prints the drop rounded, so it is compared with the run's figure to its last printed digit
        digits = len(found[1].split(".", 1)[1]) if "." in found[1] else 0
        rounding[net] = 0.5 * 10 ** -digits
    if missing := [rail for rail in RAILS if rail not in drops]:
        fail(f"the ir check gives no drop for {', '.join(missing)} (status {ir.get('status')})")

    # Compare with the run's own figure
    figure = report.get("figures", {}).get("ir_drop_pct")
    if figure is None:
        fail("the report has no ir_drop_pct figure")
    worst_net = max(drops, key=lambda net: drops[net][0])
    worst = drops[worst_net][0]
    if abs(worst - figure) > rounding[worst_net] + 1e-9:
        fail(f"ir_drop_pct is {figure:.4g}%, but the worst rail reads {worst:.4g}%")
    power = report.get("figures", {}).get("power_mw")
    say(f"workload power {power:.4g} mW" if isinstance(power, (int, float)) else "workload power not in the report")

    # Scale each rail to 1.25 times peak
    failed = []
    say(f"{'rail':6} {'at workload':>12} {'at 1.25x':>10} {'limit':>7}")
    for net, (value, text) in sorted(drops.items()):
        scaled = MARGIN * value
        verdict = "pass" if scaled <= LIMIT_PCT else "FAIL"
        say(f"{net:6} {value:11.4f}% {scaled:9.4f}% {LIMIT_PCT:6.2f}%  {verdict}  ({text})")
        if scaled > LIMIT_PCT:
            failed.append(net)
    if failed:
        fail(f"{', '.join(failed)} over {LIMIT_PCT}% at {MARGIN} times peak power "
             f"({LIMIT_PCT / MARGIN:.2f}% at the workload's own power)")
    say(f"PASS worst rail {MARGIN * worst:.3f}% at {MARGIN} times peak power, limit {LIMIT_PCT}%")


if __name__ == "__main__":
    main()
