#!/usr/bin/env python3
"""Run the release timing targets of the root Makefile on the cases of tests/cases/pnr.

usage: run_cases.py [--tree TREE] [--work FOLDER] [--make-flag FLAG]... [CASE...]

nextpnr-ecp5 and yosys are replaced on the path by the stand-ins of this
folder. ecppack, ecpmulti and ecpunpack are the installed tools.
"""
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", ".."))
CASES = os.path.join(ROOT, "tests", "cases", "pnr")
MAKE_TIME_LIMIT = 300
ROW = re.compile(r"^\| (\d+)( \(committed\))? \| ([^|]*) \| ([^|]*) \|$")
NEXTPNR = ["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "8",
           "--lpf", os.path.join(ROOT, "constraints", "recorder.lpf")]


def load(name):
    with open(os.path.join(CASES, name + ".json")) as handle:
        return json.load(handle)


def tool_folder(work):
    folder = os.path.join(work, "bin")
    os.makedirs(folder, exist_ok=True)
    for tool, script in (("nextpnr-ecp5", "fake_nextpnr.py"), ("yosys", "fake_yosys.py")):
        path = os.path.join(folder, tool)
        with open(path, "w") as handle:
            handle.write(f"#!/bin/sh\nexec python3 {os.path.join(HERE, script)} \"$@\"\n")
        os.chmod(path, 0o755)
    return folder


def environment(work, folder, case_name):
    env = {key: value for key, value in os.environ.items()
           if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES", "BUILD", "TOP_BUILD")}
    env["PATH"] = folder + os.pathsep + env.get("PATH", "")
    env["FLOW_WORK"] = work
    env["FLOW_CASE"] = case_name
    return env


def write_netlist(build, case_name):
    os.makedirs(os.path.join(build, "top"), exist_ok=True)
    with open(os.path.join(build, "top", "recorder.json"), "w") as handle:
        json.dump({"creator": "flow test stand-in", "case": case_name, "image": None,
                   "modules": {"recorder_top": {"cells": {}}}}, handle)


def run_make(arguments, work, folder, case_name, case, log_name):
    build = os.path.join(work, "build")
    command = ["make", "-C", arguments.tree, case["target"], f"BUILD={build}", "PNR_NEEDS=",
               f"PNR_TIME_LIMIT={case.get('time_limit', '60')}"] + arguments.make_flag
    if case["target"] == "images":
        firmware = os.path.join(work, "fw")
        os.makedirs(firmware, exist_ok=True)
        for image in ("golden", "primary"):
            with open(os.path.join(firmware, image + ".hex"), "w") as handle:
                handle.write("00000013\n")
        command.append(f"FW_BUILD={firmware}")
    else:
        write_netlist(build, case_name)
    log_path = os.path.join(work, log_name)
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                    env=environment(work, folder, case_name), timeout=MAKE_TIME_LIMIT)
            status = result.returncode
        except subprocess.TimeoutExpired:
            status = None
    return status, open(log_path, errors="replace").read(), log_path


def check_status(case, status, problems, command="make"):
    if status is None:
        problems.append(f"{command} did not end within {MAKE_TIME_LIMIT} s")
    elif case["status"] == "pass" and status != 0:
        problems.append(f"{command} exited {status}, expected 0")
    elif case["status"] == "fail" and status == 0:
        problems.append(f"{command} exited 0, expected non-zero")


def check_rows(case, output, problems):
    rows = {}
    for line in output.splitlines():
        match = ROW.match(line.strip())
        if match:
            seed, committed, state, misses = match.groups()
            if seed in rows:
                problems.append(f"seed {seed} reported twice")
            state = state.strip()
            rows[seed] = ("met" if state == "met" else "missed" if state == "missed" else "no result",
                          misses.strip(), bool(committed))
    if sorted(rows) != sorted(case["rows"]):
        problems.append(f"seeds reported: {', '.join(sorted(rows)) or 'none'}, expected "
                        f"{', '.join(sorted(case['rows']))}")
        return
    for seed, expected in sorted(case["rows"].items()):
        state, misses, committed = rows[seed]
        if state != expected:
            problems.append(f"seed {seed} reported as {state}, expected {expected}")
        if committed != (seed == "1"):
            problems.append(f"seed {seed} {'marked' if committed else 'not marked'} as the committed seed")
        wanted = case.get("misses", {}).get(seed)
        if wanted and wanted not in misses:
            problems.append(f"seed {seed} misses '{misses}', expected to name {wanted}")


def check_files(case, build, problems):
    images = os.path.join(build, "fw-images")
    for path in case.get("present", []):
        if not os.path.exists(os.path.join(images, path)):
            problems.append(f"{path} is missing")
    for path in case.get("absent", []):
        if os.path.exists(os.path.join(images, path)):
            problems.append(f"{path} exists")


def check_verdict(case, summary_path, problems):
    if not os.path.exists(summary_path):
        problems.append("no summary.md")
        return
    verdicts = re.findall(r"^All clocks met: (yes|no)$", open(summary_path).read(), re.M)
    if verdicts != [case["verdict"]]:
        problems.append(f"summary verdict {verdicts}, expected {case['verdict']}")


def run_report(arguments, work, folder, case_name, case, problems):
    seed_folder = os.path.join(work, "seed1")
    build = os.path.join(work, "build")
    write_netlist(build, case_name)
    os.makedirs(seed_folder)
    env = environment(work, folder, case_name)
    nextpnr = subprocess.run(
        NEXTPNR + ["--json", os.path.join(build, "top", "recorder.json"), "--seed", "1",
                   "--write", os.path.join(seed_folder, "routed.json"),
                   "--textcfg", os.path.join(seed_folder, "recorder.config"),
                   "--report", os.path.join(seed_folder, "report.json"),
                   "--log", os.path.join(seed_folder, "pnr.log")],
        capture_output=True, text=True, env=env)
    if nextpnr.returncode not in (0, 1):
        problems.append(f"stand-in nextpnr exited {nextpnr.returncode}: {nextpnr.stderr.strip()}")
        return ""
    summary = os.path.join(seed_folder, "summary.md")
    report = subprocess.run(
        ["python3", os.path.join(arguments.tree, "scripts", "pnr_report.py"), "--log",
         os.path.join(seed_folder, "pnr.log"), os.path.join(seed_folder, "report.json"),
         os.path.join(seed_folder, "routed.json"), summary, os.path.join(seed_folder, "placement.png"), ""],
        capture_output=True, text=True, env=env)
    check_status(case, report.returncode, problems, "pnr_report.py")
    if "Traceback" in report.stderr:
        problems.append("pnr_report.py crashed")
    if case["status"] == "pass":
        check_verdict(case, summary, problems)
    elif os.path.exists(summary):
        problems.append("summary.md written for a bad input")
    elif not report.stderr.startswith("pnr_report: ") or "usage:" in report.stderr:
        problems.append("pnr_report.py gave no reason")
    return report.stderr.strip().splitlines()[-1] if report.stderr.strip() else ""


def run_case(arguments, folder, case_name):
    case = load(case_name)
    work = os.path.join(arguments.work, case_name)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    problems = []
    note = ""
    if case["target"] == "report":
        note = run_report(arguments, work, folder, case_name, case, problems)
        return case, problems, note, None

    if "after" in case:
        run_make(arguments, work, folder, case["after"], load(case["after"]), "make-before.log")
    status, output, log_path = run_make(arguments, work, folder, case_name, case, "make.log")
    if re.search(r"-C fw all|Entering directory '[^']*/fw'", output):
        problems.append("the firmware was rebuilt into the checkout's build folder")
    check_status(case, status, problems)
    build = os.path.join(work, "build")
    if case["target"] == "pnr-seeds":
        check_rows(case, output, problems)
    elif case["target"] == "pnr":
        check_verdict(case, os.path.join(build, "top", "seed1", "summary.md"), problems)
    elif case["target"] == "images":
        check_files(case, build, problems)
    return case, problems, note, log_path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tree", default=ROOT)
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "flow"))
    parser.add_argument("--make-flag", action="append", default=[])
    parser.add_argument("cases", nargs="*")
    arguments = parser.parse_args()
    arguments.tree = os.path.abspath(arguments.tree)
    arguments.work = os.path.abspath(arguments.work)

    for tool in ("make", "ecppack", "ecpmulti", "ecpunpack"):
        if shutil.which(tool) is None:
            sys.exit(f"run_cases: {tool} is not on the path")
    names = arguments.cases or sorted(name[:-5] for name in os.listdir(CASES)
                                      if name.endswith(".json") and name != "outcomes.json")
    os.makedirs(arguments.work, exist_ok=True)
    folder = tool_folder(arguments.work)

    passed, failed, known = 0, [], []
    for name in names:
        start = time.monotonic()
        case, problems, note, log_path = run_case(arguments, folder, name)
        seconds = time.monotonic() - start
        where = f" (see {log_path})" if log_path and problems else ""
        if case.get("known_miss"):
            if problems:
                known.append(name)
                print(f"KNOWN MISS {name}: {problems[0]}{where}")
                print(f"    {case['known_miss']}")
            else:
                failed.append(name)
                print(f"FAIL {name}: passes, but is listed as a known miss")
            continue
        if problems:
            failed.append(name)
            print(f"FAIL {name}{where}")
            for problem in problems:
                print(f"    {problem}")
        else:
            passed += 1
            print(f"PASS {name}, {seconds:.0f} s" + (f" ({note})" if note else ""))

    if failed:
        print(f"failed: {' '.join(failed)}")
    print(f"{passed} passed, {len(failed)} failed, {len(known)} known misses (not counted)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
