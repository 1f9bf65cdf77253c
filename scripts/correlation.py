#!/usr/bin/env python3
# Flow timing against sign-off's

import sys

# tolerances in ns for the worst slack, and the largest and mean difference on the worst endpoints,
# as the integration notes give them (section Timing correlation)
TOLERANCES = {"setup": (0.025, 0.100, 0.020), "hold": (0.025, 0.030, 0.010)}

MODES = ("func", "shift")
CORNERS = ("slow", "typ", "fast")
CHECKS = ("setup", "hold")


def read_report(path):
    worst = {}
    ends = {check: [] for check in CHECKS}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "worst" and len(fields) == 4 and fields[1] in CHECKS:
                    worst[fields[1]] = (float(fields[2]), float(fields[3]))
                    continue
                if fields[0] == "endpoint" and len(fields) == 6 and fields[1] in CHECKS:
                    ends[fields[1]].append((fields[2], float(fields[4]), float(fields[5])))
                    continue
            except ValueError:
                pass
            raise ValueError(f"{path}:{number}: unread line: {line.strip()}")
    for check in CHECKS:
        if check not in worst or not ends[check]:
            raise ValueError(f"{path}: no {check} figures")
    return worst, ends


def main():
    if len(sys.argv) != 2:
        print("usage: correlation.py REPORT_FOLDER")
        return 2
    folder = sys.argv[1]
    problems = []
    for check, (worst, largest, mean) in TOLERANCES.items():
        print(f"correlation: {check} tolerances {worst * 1e3:.0f} ps on the worst slack, "
              f"{largest * 1e3:.0f} ps largest and {mean * 1e3:.0f} ps mean on the worst endpoints")
    print(f"{'mode':6} {'corner':6} {'check':6} {'flow ns':>9} {'sign-off':>9} {'diff ps':>8} "
          f"{'ends':>5} {'largest ps':>11} {'mean ps':>8}  largest at")
    for mode in MODES:
        for corner in CORNERS:
            path = f"{folder}/{mode}_{corner}.tsv"
            try:
                worst, ends = read_report(path)
            except (OSError, ValueError) as error:
                problems.append(f"{mode} {corner}: {error}")
                print(f"{mode:6} {corner:6} missing: {error}")
                continue
            for check in CHECKS:
                flow, signoff = worst[check]
                difference = flow - signoff
                spread = sorted(((flow - signoff, pin) for pin, flow, signoff in ends[check]),
                                key=lambda item: -abs(item[0]))
                largest, pin = spread[0]
                mean = sum(abs(item[0]) for item in spread) / len(spread)
                worst_limit, largest_limit, mean_limit = TOLERANCES[check]
                marks = []
                if abs(difference) > worst_limit:
                    marks.append("worst")
                if abs(largest) > largest_limit:
                    marks.append("largest")
                if mean > mean_limit:
                    marks.append("mean")
                print(f"{mode:6} {corner:6} {check:6} {flow:+9.4f} {signoff:+9.4f} {difference * 1e3:+8.1f} "
                      f"{len(spread):5d} {largest * 1e3:+11.1f} {mean * 1e3:8.1f}  {pin}"
                      + (f"  OFF: {', '.join(marks)}" if marks else ""))
                if marks:
                    problems.append(f"{mode} {corner} {check}: {', '.join(marks)} outside the tolerance")
    for problem in problems:
        print(f"correlation: FAIL {problem}")
    if problems:
        print(f"correlation: FAILED, {len(problems)} problems")
        return 1
    print("correlation: PASS, every mode and corner within the tolerances")
    return 0


if __name__ == "__main__":
    sys.exit(main())
