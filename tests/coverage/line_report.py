#!/usr/bin/env python3
"""usage: line_report.py DATA_DIR LOG_DIR "TEST..." RTL_DIR OUT_DIR"""
import os
import subprocess
import sys
from collections import defaultdict

TARGET = 90.0


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    data_dir, log_dir, tests, rtl, out = sys.argv[1:]
    tests = tests.split()
    rtl = os.path.realpath(rtl)
    os.makedirs(out, exist_ok=True)
    failures = []
    lines = []

    # one data file per test; a failed test still counts its lines
    files = []
    for test in tests:
        path = os.path.join(data_dir, f"{test}.dat")
        status_path = os.path.join(log_dir, f"{test}.status")
        status = open(status_path).read().strip() if os.path.exists(status_path) else "missing"
        if not os.path.exists(path) or os.path.getsize(path) == 0:
            failures.append(f"{test}: no coverage data (exit {status})")
            continue
        files.append(path)
        if status != "0":
            lines.append(f"miss {test}: the test failed (exit {status}); its lines are counted")
    if not tests:
        failures.append("no tests given")
    if not files:
        report(lines, failures)
        return 1

    merged = os.path.join(out, "merged.dat")
    info = os.path.join(out, "merged.info")
    for command in (["verilator_coverage", "--write", merged] + files,
                    ["verilator_coverage", "--write-info", info, merged],
                    ["verilator_coverage", "--annotate", os.path.join(out, "annotated"), merged]):
        run = subprocess.run(command, capture_output=True, text=True)
        if run.returncode != 0:
            failures.append(f"{' '.join(command[:2])} failed: {run.stderr.strip()[-300:]}")
            report(lines, failures)
            return 1

    # lcov records, lines of rtl/ only
    found = defaultdict(dict)
    current = None
    with open(info) as handle:
        for record in handle:
            record = record.strip()
            if record.startswith("SF:"):
                source = os.path.realpath(record[3:])
                current = source if source.startswith(rtl + os.sep) else None
            elif record.startswith("DA:") and current:
                number, count = record[3:].split(",")[:2]
                previous = found[current].get(int(number), 0)
                found[current][int(number)] = max(previous, int(count))
            elif record == "end_of_record":
                current = None
    if not found:
        failures.append(f"no line of {rtl} in {info}")
        report(lines, failures)
        return 1

    per_file = {}
    per_unit = defaultdict(lambda: [0, 0])
    for source, counts in found.items():
        hit = sum(1 for c in counts.values() if c > 0)
        relative = os.path.relpath(source, os.path.dirname(rtl))
        per_file[relative] = (hit, len(counts))
        unit = relative.split(os.sep)[1]
        per_unit[unit][0] += hit
        per_unit[unit][1] += len(counts)
    total_hit = sum(h for h, _ in per_file.values())
    total = sum(n for _, n in per_file.values())
    share = 100.0 * total_hit / total

    table = ["| Unit | Lines hit | Lines | Coverage |", "|---|---|---|---|"]
    for unit, (hit, count) in sorted(per_unit.items()):
        table.append(f"| rtl/{unit} | {hit} | {count} | {100.0 * hit / count:.1f}% |")
    table.append(f"| all | {total_hit} | {total} | {share:.1f}% |")
    table += ["", "| File | Lines hit | Lines | Coverage |", "|---|---|---|---|"]
    for relative, (hit, count) in sorted(per_file.items(), key=lambda item: item[1][0] / item[1][1]):
        table.append(f"| {relative} | {hit} | {count} | {100.0 * hit / count:.1f}% |")
    with open(os.path.join(out, "coverage.md"), "w") as handle:
        handle.write("\n".join(table) + "\n")
    lines += table
    lines.append("")
    verdict = f"line coverage of rtl/ is {share:.1f}% ({total_hit} of {total}) against {TARGET:.0f}%"
    if share < TARGET:
        failures.append(verdict)
    else:
        lines.append(f"ok   {verdict}")
    report(lines, failures)
    return 1 if failures else 0


def report(lines, failures):
    for line in lines:
        print(line)
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{0 if failures else 1} passed, {len(failures)} failed")


if __name__ == "__main__":
    sys.exit(main())
