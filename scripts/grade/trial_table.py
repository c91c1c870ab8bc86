#!/usr/bin/env python3
"""Groups the endpoints of a timing table by the cause that the paths share and prints an RST table."""
import argparse
import csv
import re
import sys

# CAUSES
# The first pattern that matches a path's start or end decides its group.
CAUSES = [
    ("transform copy into work_write_data", "end", r"work_write_data"),
    ("factor unit combine_value", "end", r"u_factor_unit\.combine_value"),
    ("factor unit multipliers", "end", r"u_factor_unit\.multiply_"),
    ("factor unit accumulator and totals", "end", r"u_factor_unit\.(accumulator|total_value|result_data)"),
    ("reciprocal square root", "end", r"u_factor_unit\.u_rsqrt\."),
    ("lane multipliers behind isolation gates", "end", r"g_lane\[\d\]\.u_mac_lane\.(product|high_product)"),
    ("lane operand feed", "end", r"g_lane\[\d\]\.u_mac_lane\.operand_"),
    ("SRAM read stage", "start", r"\.u_macro/"),
    ("lane read paths", "start", r"read_data"),
    ("ports", "start", r"^[a-z_]+(\[\d+\])?$"),
    ("ports", "end", r"^[a-z_]+(\[\d+\])?$"),
]
COLUMNS = ["slack_ns", "start", "end", "levels", "distance_um", "arrival_ns"]


def cause_of(row):
    for name, side, pattern in CAUSES:
        if re.search(pattern, row[side]):
            return name
    return "other"


def bus(name):
    name = re.sub(r"\$_[A-Z0-9_]+_$", "", name.split("/")[0])
    return re.sub(r"\[\d+\]", "[*]", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("--title", required=True)
    arguments = parser.parse_args()
    with open(arguments.table) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames != COLUMNS:
            sys.exit(f"ERROR unexpected columns {reader.fieldnames}")
        rows = list(reader)
    groups = {}
    for row in rows:
        try:
            row["slack"] = float(row["slack_ns"])
            int(row["levels"])
            float(row["distance_um"])
        except ValueError:
            sys.exit(f"ERROR unparsed line {row}")
        groups.setdefault(cause_of(row), []).append(row)
    lines = [
        ("Cause", "Failing", "Below +0.3 ns", "Worst ns", "Worst path", "Cells", "Start to end um"),
    ]
    for cause, members in sorted(groups.items(), key=lambda item: min(row["slack"] for row in item[1])):
        worst = min(members, key=lambda row: row["slack"])
        lines.append((cause, str(sum(row["slack"] < 0 for row in members)), str(sum(row["slack"] < 0.3 for row in members)), f"{worst['slack']:+.3f}",
                      f"``{bus(worst['start'])}`` to ``{bus(worst['end'])}``", worst["levels"], worst["distance_um"]))
    widths = [max(len(line[column]) for line in lines) for column in range(len(lines[0]))]
    rule = "  ".join("=" * width for width in widths)
    print(arguments.title)
    print()
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(lines[0], widths)).rstrip())
    print(rule)
    for line in lines[1:]:
        print("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
    print(rule)
    failing = sum(row["slack"] < 0 for row in rows)
    print()
    print(f"FIGURE failing_endpoints {failing}")
    print(f"FIGURE worst_slack_ns {min(row['slack'] for row in rows):.3f}" if rows else "FIGURE worst_slack_ns none")


if __name__ == "__main__":
    main()
