"""Static drop at the lane cells: the top's drop at each lane's supply pins plus the lane's own."""
import csv
import json
import pathlib
import re
import sys

SUPPLY_V = 1.2  # typical corner, as sign-off's drop analysis
LIMIT_PCT = 3.0  # per core rail, from the requirements


def fail(message):
    print(f"ir_sum: FAIL {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: ir_sum.py TOP_SIGNOFF_DIR LANE_SIGNOFF_DIR")
    top = pathlib.Path(sys.argv[1])
    lane = pathlib.Path(sys.argv[2])
    report = lane / "report.json"
    if not report.is_file():
        fail(f"missing {report}")
    figures = json.loads(report.read_text()).get("figures", {})
    if "ir_drop_mv" not in figures:
        fail(f"{report} has no ir_drop_mv")
    lane_mv = float(figures["ir_drop_mv"])

    worst = 0.0
    for rail in ("VDD", "VSS"):
        table = top / "ir" / f"{rail}.voltage.csv"
        if not table.is_file():
            fail(f"missing {table}")
        drops = {}
        with table.open() as handle:
            for row in csv.DictReader(handle):
                name = row["Instance"]
                if re.fullmatch(r"u_lane_\d+", name) and row["Terminal"] == rail:
                    volts = float(row["Voltage"])
                    drops[name] = (SUPPLY_V - volts if rail == "VDD" else volts) * 1000.0
        if not drops:
            fail(f"no lane supply pins in {table}")
        for name in sorted(drops):
            total = drops[name] + lane_mv
            percent = 100.0 * total / 1000.0 / SUPPLY_V
            worst = max(worst, percent)
            print(f"ir_sum: {rail} {name}: top {drops[name]:.2f} mV + lane {lane_mv:.2f} mV = {total:.2f} mV ({percent:.2f}%)")
    if worst > LIMIT_PCT:
        fail(f"worst {worst:.2f}% over {LIMIT_PCT}%")
    print(f"ir_sum: PASS worst {worst:.2f}% at the lane cells (at most {LIMIT_PCT}% per rail)")


main()
