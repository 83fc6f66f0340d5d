#!/usr/bin/env python3
"""Negative slack and router markers of a level's latest flow stage."""
import os
import re
import sys

STAGES = ["final", "route", "grepair", "groute", "cts", "tree"]
MARKERS = {"route": "route_repaired_drc.rpt", "final": "final_drc.rpt"}
COUNT = re.compile(r"^router violations: (\d+)\s*$")
LINE = re.compile(r"^(\w+)\s+(slow|fast|typical)\s+(setup|hold)\s+wns\s+(-?[\d.]+)\s+tns\s+(-?[\d.]+)\s*$")


def printed_count(path):
    """The router violation count that the finish stage printed, or None where it is missing."""
    if not os.path.isfile(path):
        print(f"missing {path}")
        return None
    with open(path) as report:
        for text in report:
            if text.startswith("router violations:"):
                match = COUNT.match(text)
                if not match:
                    print(f"unparsed line: {text.rstrip()}")
                    return None
                return int(match.group(1))
    print(f"no router violation count in {path}")
    return None


def main():
    if len(sys.argv) not in (2, 3):
        print("usage: stage_slack.py LEVEL [REPORTS]")
        print("CHECK stage_slack FAIL cannot run")
        return 1
    level = sys.argv[1]
    reports = sys.argv[2] if len(sys.argv) == 3 else os.path.join("build", level, "reports")
    stage = next((s for s in STAGES if os.path.isfile(os.path.join(reports, s + "_summary.rpt"))), None)
    if stage is None:
        print(f"no stage summary in {reports}")
        print("CHECK stage_slack FAIL cannot run")
        return 1

    # SLACK
    failed = False
    items = 0
    with open(os.path.join(reports, stage + "_summary.rpt")) as summary:
        for text in summary:
            if not text.strip():
                continue
            match = LINE.match(text)
            if not match:
                print(f"unparsed line: {text.rstrip()}")
                print("CHECK stage_slack FAIL cannot run")
                return 1
            name, corner, check, wns, tns = match.groups()
            if name != stage:
                continue
            items += 1
            verdict = "pass" if float(wns) >= 0 else "FAIL"
            failed |= verdict == "FAIL"
            print(f"{verdict:4}  {level} {stage} {corner} {check}: wns {wns} ps, tns {tns} ps")
    if items == 0:
        print(f"no {stage} lines in its summary")
        print("CHECK stage_slack FAIL cannot run")
        return 1

    # ROUTER MARKERS
    # The markers of the last check in the stage, after every step that routed: the repair on extracted wires in
    # the route stage; the ECO, routing rules and fill in the stages up to finish. At finish the count that the
    # stage printed must agree with its markers.
    if stage in ("route", "final"):
        markers_file = os.path.join(reports, MARKERS[stage])
        if not os.path.isfile(markers_file):
            print(f"missing {markers_file}")
            print("CHECK stage_slack FAIL cannot run")
            return 1
        with open(markers_file) as markers:
            count = sum(1 for text in markers if text.startswith("violation type:"))
        if stage == "final":
            printed = printed_count(os.path.join(reports, "final_checks.rpt"))
            if printed is None:
                print("CHECK stage_slack FAIL cannot run")
                return 1
            if printed != count:
                print(f"final_checks.rpt gives {printed} router violations, {MARKERS[stage]} holds {count} markers")
                print("CHECK stage_slack FAIL cannot run")
                return 1
        verdict = "pass" if count == 0 else "FAIL"
        failed |= count != 0
        print(f"{verdict:4}  {level} router markers at {stage}: {count} ({MARKERS[stage]})")

    print(f"CHECK stage_slack {'FAIL' if failed else 'PASS'} {level} at {stage}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
