#!/usr/bin/env python3
# =============================================================================
# timing_correlation.py
# Flow stage slacks against sign-off's, per endpoint
# =============================================================================

"""Usage: timing_correlation.py SIGNOFF_TIMING_DIR LABEL=ENDPOINTS.tsv ...

SIGNOFF_TIMING_DIR is a sign-off run's timing/func folder. Each stage file is
written by write_endpoint_slacks (flow/common.tcl), which lists every
endpoint under a slack bound. The ten worst setup and five worst hold
endpoints of sign-off are listed with each stage's slack at the same corner,
as a reStructuredText table. An endpoint missing from a stage's list is
shown as above the largest slack that the list holds.
"""

import csv
import sys
from pathlib import Path

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
SIDES = {"setup": "max", "hold": "min"}


def signoff_slacks(timing_dir):
    slacks = {}
    for corner, folder in CORNERS.items():
        path = Path(timing_dir) / folder / "sta.tsv"
        if not path.is_file():
            sys.exit(f"timing_correlation: {path} is missing")
        with path.open() as handle:
            for fields in csv.reader(handle, delimiter="\t"):
                if fields[0] != "slack" or len(fields) < 6:
                    continue
                check = "setup" if fields[1] == "max" else "hold"
                key = (check, fields[5])
                slack = float(fields[4])
                if key not in slacks or slack < slacks[key][0]:
                    slacks[key] = (slack, corner)
    if not slacks:
        sys.exit(f"timing_correlation: no slack rows under {timing_dir}")
    return slacks


def stage_slacks(path):
    table = {}
    bound = {}
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames != ["check", "corner", "endpoint", "slack_ns"]:
            sys.exit(f"timing_correlation: {path} has an unknown header")
        for row in reader:
            key = (row["check"], row["corner"])
            slack = float(row["slack_ns"])
            table[(row["check"], row["corner"], row["endpoint"])] = slack
            bound[key] = max(bound.get(key, slack), slack)
    if not table:
        sys.exit(f"timing_correlation: {path} holds no endpoints")
    return table, bound


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    signoff = signoff_slacks(sys.argv[1])
    stages = []
    for argument in sys.argv[2:]:
        label, _, path = argument.partition("=")
        if not path:
            sys.exit(f"timing_correlation: {argument} is not LABEL=FILE")
        stages.append((label, *stage_slacks(path)))

    rows = []
    for check, count in (("setup", 10), ("hold", 5)):
        worst = sorted((value, endpoint) for (kind, endpoint), value in signoff.items() if kind == check)
        for (slack, corner), endpoint in worst[:count]:
            cells = [check, corner, endpoint]
            for label, table, bound in stages:
                value = table.get((check, corner, endpoint))
                if value is None:
                    cells.append(f"> {bound[(check, corner)]:.3f}")
                else:
                    cells.append(f"{value:.3f}")
            cells.append(f"{slack:.3f}")
            rows.append(cells)

    header = ["Check", "Corner", "Endpoint"] + [label for label, _, _ in stages] + ["Sign-off"]
    widths = [max(len(header[i]), *(len(row[i]) for row in rows)) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
