#!/usr/bin/env python3
import argparse
import os
import re
import sys

LANE_ITEM = re.compile(r"^((?:p\d_)?rx_clk\d)_(skew|insertion)\s+(PASS|FAIL)\s+(.*)$")
GRAY_LANE = re.compile(r"^(\S+)\s+(PASS|FAIL)\s+(\d+) bits, worst delay ([\d.]+) ps.*spread ([\d.]+) ps.*"
                       r"reset levels ([\d.]+|-) and ([\d.]+|-)")


def sections(text):
    found = []
    for block in text.split("\n== ")[1:]:
        label, _, body = block.partition("\n")
        found.append((label.strip(), body.splitlines()))
    return found


def header(text):
    return [line for line in text.split("\n== ")[0].splitlines() if line.strip()]


def verdicts(lines):
    return [line for line in lines if line.startswith("CHECK ")]


def span(values):
    return f"{min(values):.1f} to {max(values):.1f}"


# GRAY BUSES
def gray_bus(text, report_dir):
    out = []
    for label, lines in sections(text):
        lanes = [GRAY_LANE.match(line) for line in lines]
        lanes = [match for match in lanes if match]
        out.append(f"{label}:")
        if lanes:
            delays = [float(match.group(4)) for match in lanes]
            spreads = [float(match.group(5)) for match in lanes]
            held = [float(match.group(6)) for match in lanes if match.group(6) != "-"]
            reset = [float(match.group(7)) for match in lanes if match.group(7) != "-"]
            failing = [match.group(1) for match in lanes if match.group(2) == "FAIL"]
            worst = max(lanes, key=lambda match: float(match.group(4)))
            widest = max(lanes, key=lambda match: float(match.group(5)))
            out.append(f"  {len(lanes)} lanes, {len(lanes) - len(failing)} pass"
                       + (f", failing: {', '.join(failing[:8])}" if failing else ""))
            out.append(f"  worst bit delay per lane {span(delays)} ps (largest {worst.group(1)})")
            out.append(f"  arrival spread per bus {span(spreads)} ps (largest {widest.group(1)})")
            if held:
                out.append(f"  lane_held into core_clk {span(held)} ps, core reset into the lane clock {span(reset)} ps")
        out += [f"  {line}" for line in lines if line.startswith(("multi-bit", "report:"))]
        out += [f"  {line}" for line in verdicts(lines)]
        match = re.search(r"report: (\S+)", "\n".join(lines))
        if match and os.path.exists(match.group(1)):
            detail = open(match.group(1)).read().splitlines()
            out += [f"  {line}" for line in detail if line.startswith("other multi-bit")]
            rows = [line for line in detail if re.match(r"^\S+\s+(ptr\[\d+\]|lane_held|core_rst)\s", line)]
            if rows:
                bits = [float(row.split()[2]) for row in rows if "ptr[" in row.split()[1]]
                out.append(f"  {len(bits)} pointer bits, each {span(bits)} ps; first rows of {match.group(1)}:")
                out += [f"    {row}" for row in rows[:7]]
    return out


# CLOCKS
def clock(text, report_dir):
    out = []
    for label, lines in sections(text):
        out.append(f"{label}:")
        lane = {}
        for line in lines:
            match = LANE_ITEM.match(line)
            if match:
                figure = float(re.search(r"([\d.]+) ps", match.group(4)).group(1))
                lane.setdefault(match.group(2), []).append((figure, match.group(3), match.group(1)))
            elif re.match(r"^\S+\s+(PASS|FAIL|INFO)\s", line):
                out.append(f"  {line}")
        for kind, items in sorted(lane.items()):
            failing = [name for _, status, name in items if status == "FAIL"]
            out.append(f"  lane clock {kind}: {len(items)} clocks, {span([figure for figure, _, _ in items])} ps, "
                       f"{len(items) - len(failing)} pass" + (f", failing: {', '.join(failing[:6])}"
                                                            + (" and more" if len(failing) > 6 else "") if failing else ""))
        out += [f"  {line}" for line in verdicts(lines)]
    return out


# LATENCY
def latency(text, report_dir):
    out = []
    for label, lines in sections(text):
        out.append(f"{label}:")
        out += [f"  {line.split(':')[0]}" for line in lines if re.match(r"^u_bank\d+\s", line)]
        out += [f"  {line}" for line in verdicts(lines)]
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["gray_bus", "clock", "latency"])
    parser.add_argument("report")
    parser.add_argument("--layouts", required=True, help="the runs the layouts come from")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        text = open(args.report).read()
    except OSError as error:
        sys.exit(f"cannot read {args.report}: {error.strerror}")
    body = globals()[args.kind](text, os.path.dirname(args.report))
    if not any("CHECK " in line for line in body):
        sys.exit(f"{args.report}: no verdict to excerpt")
    lines = [f"Excerpt of {args.report}, written by flow/handoff_excerpt.py (make handoff-excerpts).",
             f"Layouts: {args.layouts}."] + header(text) + [""] + body
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
