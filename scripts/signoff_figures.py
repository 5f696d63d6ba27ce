#!/usr/bin/env python3
"""Write the sign-off figures of the chip and of the mask ECO as reStructuredText.

    signoff_figures.py OUT LABEL=REPORT=RUN [LABEL=REPORT=RUN ...]

Each REPORT is the report.json that `signoff run` wrote, and RUN names the run that made it
(database and commit), printed above the design's tables. The tables give the worst setup and
hold slack of every mode and corner with their paths, the power of the workload with its
parts, and the static drop of each supply. Only figures that sign-off reported are printed; a
missing figure, item or report stops the script with an error, and nothing is written.
"""
import json
import re
import sys

MODES = ("func", "shift", "capture")
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
POWER_PARTS = (
    ("power_mw", "total"),
    ("macro_power_mw", "SRAMs and lanes (macros)"),
    ("clock_power_mw", "clock network"),
    ("sequential_power_mw", "registers"),
    ("combinational_power_mw", "logic"),
    ("pad_power_mw", "pads"),
    ("leakage_power_mw", "leakage (all cells)"),
)


def fail(message):
    sys.exit(f"signoff_figures: FAIL {message}")


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def items(report, group):
    checks = report.get("checks", {})
    if group not in checks:
        fail(f"{report['name']}: no {group} group in the report")
    return {item["name"]: item for item in checks[group].get("items", [])}


def path_of(text):
    # "0.0525 ns (at least 0), A/Q to B/D; 1 of ..." -> "A/Q to B/D"
    match = re.match(r"^\S+ ns \(at least 0\), ([^;]+)", text)
    if not match:
        fail(f"unparsed slack item text: {text!r}")
    return match.group(1).replace("$_", "_").strip()


def design(label, path, run):
    try:
        with open(path) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        fail(f"{path}: {error}")
    figures = report.get("figures", {})
    slack = items(report, "slack")
    lines = [label, "-" * len(label), "", f"Sign-off verdict: {report.get('verdict')} "
             f"({report.get('name')}). Run: {run}.", ""]

    kinds = {"setup": ("setup", "output_setup", "recovery"), "hold": ("hold", "output_hold", "removal")}
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            row = [mode, corner.split("_")[0]]
            paths = []
            for kind in ("setup", "hold"):
                key = f"{kind}_slack_{mode}_{corner}_ns"
                if key not in figures:
                    fail(f"{label}: no figure {key}")
                # The figure is the worst of the kind's checks; the path is that check's.
                found = None
                for check in kinds[kind]:
                    item = slack.get(f"{check}/{mode}/{corner}")
                    if item is None:
                        continue
                    value = float(item["text"].split()[0])
                    if abs(value - figures[key]) < 5e-4:
                        found = f"{check}: {path_of(item['text'])}"
                        break
                if found is None:
                    fail(f"{label}: no slack item gives {key} = {figures[key]}")
                row.append(f"{figures[key]:+.3f}")
                paths.append(found)
            rows.append(row + paths)
    lines.append("Worst slack in ns by mode and corner, each with its check and path (setup includes")
    lines.append("output setup and recovery, hold includes output hold and removal):")
    lines.append("")
    lines += table(["mode", "corner", "setup", "hold", "worst setup path", "worst hold path"], rows)
    lines.append("")

    power_rows = []
    for key, name in POWER_PARTS:
        if key not in figures:
            fail(f"{label}: no figure {key}")
        power_rows.append([name, f"{figures[key]:.2f}"])
    power = items(report, "power").get("total")
    if power is None:
        fail(f"{label}: no power total item")
    lines.append(f"Power in mW ({power['text']}):")
    lines.append("")
    lines += table(["part", "mW"], power_rows)
    lines.append("")

    drop = items(report, "ir")
    drop_rows = []
    for supply in ("VDD", "VSS"):
        item = drop.get(f"drop/{supply}")
        if item is None:
            fail(f"{label}: no ir item drop/{supply}")
        drop_rows.append([supply, item["text"]])
    lines.append("Static drop, workload's average current:")
    lines.append("")
    lines += table(["supply", "drop"], drop_rows)
    lines.append("")
    return lines


def main(argv):
    if len(argv) < 3:
        fail("usage: signoff_figures.py OUT LABEL=REPORT=RUN ...")
    out = argv[1]
    lines = [
        "Sign-off figures",
        "================",
        "",
        ".. This file is generated by scripts/signoff_figures.py (make doc-figures) from the",
        "   report.json of each sign-off run named below. Do not edit it by hand.",
        "",
        "The figures are sign-off's own, from `signoff run` on each design's final database",
        "and chip GDS, with the flow platform's standard-cell Liberty that sign-off reads, at the top",
        "the lanes' routed views, and parasitics that sign-off extracts at each corner.",
        "",
    ]
    for argument in argv[2:]:
        parts = argument.split("=", 2)
        if len(parts) != 3:
            fail(f"argument {argument!r} is not LABEL=REPORT=RUN")
        lines += design(*parts)
    with open(out, "w") as file:
        file.write("\n".join(lines).rstrip() + "\n")
    print(f"signoff_figures: PASS wrote {out} from {len(argv) - 2} reports")


if __name__ == "__main__":
    main(sys.argv)
