#!/usr/bin/env python3
"""Summary of several runs of the link-wait bench (make link-waits-chip, make link-waits-drift).

The first form reads FOLDER/mask_1.log to mask_MASKS.log and random_1.log to random_SEEDS.log; the
second reads FOLDER/NAME.log for each NAME given. Each is a log of tb/squilla_wbx_link_waits_tb.sv.
Prints the least and most wait states of each row of each run and over all runs, and ends with
LINK WAITS LABEL PASS or FAIL (LABEL is CHIP in the first form). Fails when a log is missing, has
no pass line, or lacks one of the rows' summary lines, or when no run is named.

Usage: link_waits_summary.py FOLDER MASKS SEEDS | link_waits_summary.py --label LABEL FOLDER NAME...
"""
import re
import sys
from pathlib import Path

ROWS = {
    "hresetn": re.compile(r"^first access after hresetn: (\d+) to (\d+) wait states \(most: (.*)\)$"),
    "core reset alone": re.compile(
        r"^access right after STATUS bit 0 reads 0, +core reset alone: (\d+) cases, (\d+) to (\d+) wait states \(most: (.*)\)$"),
    "core reset near hresetn": re.compile(
        r"^access right after STATUS bit 0 reads 0, +core reset near hresetn: (\d+) cases, (\d+) to (\d+) wait states \(most: (.*)\)$"),
    "two core resets": re.compile(
        r"^access right after STATUS bit 0 reads 0, +two core resets: (\d+) cases, (\d+) to (\d+) wait states \(most: (.*)\)$"),
}


def read_run(path):
    """Returns {row: (least, most, case)} of one log, or raises ValueError."""
    if not path.is_file():
        raise ValueError(f"{path}: missing")
    lines = path.read_text().splitlines()
    if "LINK WAITS PASS" not in lines:
        failed = [line for line in lines if line.startswith("LINK WAITS FAIL")]
        raise ValueError(f"{path}: no pass line ({failed[0] if failed else 'no result line'})")
    rows = {}
    for line in lines:
        for row, pattern in ROWS.items():
            match = pattern.match(line)
            if match:
                values = match.groups()
                if row == "hresetn":
                    rows[row] = (int(values[0]), int(values[1]), values[2])
                else:
                    if int(values[0]) == 0:
                        raise ValueError(f"{path}: row {row} has no case")
                    rows[row] = (int(values[1]), int(values[2]), values[3])
    missing = [row for row in ROWS if row not in rows]
    if missing:
        raise ValueError(f"{path}: no summary line for {', '.join(missing)}")
    return rows


def main():
    arguments = sys.argv[1:]
    if len(arguments) >= 2 and arguments[0] == "--label":
        label = arguments[1]
        if len(arguments) < 3:
            print(__doc__.strip().splitlines()[-1], file=sys.stderr)
            return 2
        folder = Path(arguments[2])
        names = arguments[3:]
    elif len(arguments) == 3 and not arguments[0].startswith("-"):
        label = "CHIP"
        folder = Path(arguments[0])
        names = [f"mask_{mask}" for mask in range(1, int(arguments[1]) + 1)]
        names += [f"random_{seed}" for seed in range(1, int(arguments[2]) + 1)]
    else:
        print(__doc__.strip().splitlines()[-1], file=sys.stderr)
        return 2
    if not names:
        print(f"LINK WAITS {label} FAIL: no run named")
        return 1
    errors = []
    overall = {row: [None, None, ""] for row in ROWS}
    for name in names:
        try:
            rows = read_run(folder / f"{name}.log")
        except ValueError as error:
            errors.append(str(error))
            continue
        print(name + ": " + "; ".join(f"{row} {least} to {most}" for row, (least, most, _) in rows.items()))
        for row, (least, most, case) in rows.items():
            if overall[row][0] is None or least < overall[row][0]:
                overall[row][0] = least
            if overall[row][1] is None or most > overall[row][1]:
                overall[row][1] = most
                overall[row][2] = case
    for row, (least, most, case) in overall.items():
        if least is not None:
            print(f"all runs, {row}: {least} to {most} wait states (most: {case})")
    for error in errors:
        print("ERROR " + error)
    print(f"LINK WAITS {label} {'PASS' if not errors else 'FAIL'}: {len(names) - len(errors)} of {len(names)} runs pass")
    return 0 if not errors else 1


if __name__ == "__main__":
    sys.exit(main())
