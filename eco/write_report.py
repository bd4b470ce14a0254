#!/usr/bin/env python3
# ------------------------------------------------------------------
# write_report.py  Report of a functional ECO
# ------------------------------------------------------------------
"""Gathers the change list, the implant's and the timing ECO's reports and the slacks of the changed points."""

import argparse
import os
import re
import sys


def read_rows(path):
    if not os.path.isfile(path):
        sys.exit(f"eco report: FAIL {path} is missing")
    with open(path) as text:
        return [line.rstrip("\n").split("\t") for line in text if line.strip()]


def read_slacks(path):
    slacks = {}
    for row in read_rows(path):
        if len(row) != 3:
            sys.exit(f"eco report: FAIL {path} has a line that cannot be read: {row}")
        slacks[row[0]] = (float(row[1]), float(row[2]))
    return slacks


def view_summary(path):
    """Setup and hold WNS of each view from a final timing summary."""
    figures = {}
    if not os.path.isfile(path):
        sys.exit(f"eco report: FAIL {path} is missing")
    with open(path) as text:
        for line in text:
            match = re.match(r"^(\w+)\s+(slow|fast)\s+setup_wns_ps\s+(-?[\d.]+).*hold_wns_ps\s+(-?[\d.]+)", line)
            if match:
                figures[f"{match.group(1)}-{match.group(2)}"] = (float(match.group(3)), float(match.group(4)))
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--change", required=True)
    parser.add_argument("--implant", required=True)
    parser.add_argument("--timing-eco", required=True)
    parser.add_argument("--slacks", required=True)
    parser.add_argument("--views", nargs="+", required=True)
    parser.add_argument("--before", required=True, help="final timing summary of the release")
    parser.add_argument("--after", required=True, help="final timing summary of the ECO")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    change = read_rows(arguments.change)
    implant = read_rows(arguments.implant)
    points = [row for row in change if row[0] == "changed"]
    added = [row for row in implant if row[0] == "added"]
    removed = [row for row in implant if row[0] == "removed"]
    resized = [row for row in implant if row[0] == "resized"]
    moved = [row for row in implant if row[0] == "moved"]
    rerouted = [row for row in implant if row[0] == "rerouted"]
    deleted = [row for row in implant if row[0] == "deleted"]
    counts = {row[0]: row[1] for row in implant if row[0].endswith("_violations")}
    if len(counts) != 2:
        sys.exit("eco report: FAIL the implant report gives no router or antenna count")

    lines = ["Functional ECO on the routed database", ""]
    lines.append(f"{len(points)} changed points, {len(added)} cells added, {len(removed)} cells removed, "
                 f"{len(resized)} cells of the release resized in place, "
                 f"{len(moved)} pins moved, {len(deleted)} nets deleted, {len(rerouted)} nets rerouted; "
                 f"router violations {counts['router_violations']}, antenna violations {counts['antenna_violations']}.")
    lines.append("")

    # Worst slack of each view before and after
    before = view_summary(arguments.before)
    after = view_summary(arguments.after)
    lines.append(f"{'View':<12} {'Setup before':>12} {'Setup after':>12} {'Hold before':>12} {'Hold after':>12}")
    for view in arguments.views:
        if view not in before or view not in after:
            sys.exit(f"eco report: FAIL view {view} is missing from a timing summary")
        lines.append(f"{view:<12} {before[view][0]:>12.1f} {after[view][0]:>12.1f} "
                     f"{before[view][1]:>12.1f} {after[view][1]:>12.1f}")
    lines.append("")

    # Slacks at the changed points
    lines.append("Slacks at the changed points (ps), before in the release's final layout, after in the ECO's")
    lines.append("")
    header = f"{'Point':<48}"
    for view in arguments.views:
        header += f" {view + ' setup':>21}  {view + ' hold':>21} "
    lines.append(header.rstrip())
    tables = {}
    for side in ("before", "after"):
        for view in arguments.views:
            tables[side, view] = read_slacks(os.path.join(arguments.slacks, f"{side}_{view}.txt"))
    for row in points:
        name = f"{row[1]}/{row[2]}"
        text = f"{name:<48}"
        for view in arguments.views:
            for index in (0, 1):
                values = []
                for side in ("before", "after"):
                    if name not in tables[side, view]:
                        sys.exit(f"eco report: FAIL {name} has no {side} slack in {view}")
                    values.append(tables[side, view][name][index])
                text += f" {values[0]:>10.1f} {values[1]:>10.1f} "
        lines.append(text.rstrip())
    lines.append("")

    sections = [("Cells added (name, master, x, y in um)", added),
                ("Cells removed (name, master, x, y in um)", removed),
                ("Cells of the release resized in place (name, old master, new master)", resized),
                ("Pins moved to a new net (cell, pin, old net, new net)", moved),
                ("Nets rerouted", rerouted)]
    for title, rows in sections:
        lines.append(title)
        lines.extend("    " + "  ".join(row[1:]) for row in rows)
        lines.append("")
    lines.append("Timing ECO stage")
    with open(arguments.timing_eco) as text:
        lines.extend("    " + line.rstrip() for line in text)

    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
