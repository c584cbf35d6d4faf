#!/usr/bin/env python3
"""Judge the place-and-route seeds of the whole device against the release bar.

usage: pnr_judge.py --committed SEED DIR...

Each DIR is a seed folder of make pnr (seedN), holding the summary.md that
scripts/pnr_report.py wrote. Every folder is reported. The bar is met when the
committed seed and at least one other meet every clock, setup and hold. A
folder without a summary, or a summary without its verdict line, counts as a
seed that did not meet the bar.
"""
import os
import re
import sys


def fail(message):
    sys.exit(f"pnr_judge: {message}")


def read_seed(folder):
    match = re.search(r"seed(\d+)$", os.path.normpath(folder))
    if not match:
        fail(f"{folder} is not a seed folder (seedN)")
    seed = int(match.group(1))
    path = os.path.join(folder, "summary.md")
    if not os.path.exists(path):
        return seed, None, "no summary (the run did not finish or did not route)", []
    text = open(path).read()
    verdicts = re.findall(r"^All clocks met: (yes|no)$", text, re.MULTILINE)
    holds = re.findall(r"^Hold violations after routing: (\d+)$", text, re.MULTILINE)
    if len(verdicts) != 1 or len(holds) != 1:
        return seed, None, "summary without one verdict and one hold line", []
    missed = []
    for line in text.splitlines():
        cells = [cell.strip() for cell in line.strip().strip("|").split("|")]
        if len(cells) == 4 and cells[3] in ("yes", "no") and cells[0] != "Clock":
            if cells[3] == "no":
                missed.append(f"{cells[0]} {cells[1]} of {cells[2]} MHz")
    in_setup = False
    for line in text.splitlines():
        if line.startswith("Setup failures in the log after routing:"):
            in_setup = True
        elif in_setup and line.startswith("- "):
            missed.append(f"log: {line[2:]}")
        elif line.strip():
            in_setup = False
        if line.startswith("nextpnr exit status"):
            missed.append(line)
    if int(holds[0]):
        missed.append(f"{holds[0]} hold violations")
    met = verdicts[0] == "yes"
    if met and missed:
        fail(f"{path} says every clock is met but lists {', '.join(missed)}")
    if not met and not missed:
        fail(f"{path} says a clock misses but lists none")
    return seed, met, "met" if met else "missed", missed


def main():
    args = sys.argv[1:]
    if len(args) < 3 or args[0] != "--committed":
        fail(__doc__)
    committed = int(args[1])
    results = [read_seed(folder) for folder in args[2:]]
    seeds = [seed for seed, _, _, _ in results]
    if len(set(seeds)) != len(seeds):
        fail("a seed is given twice")
    if committed not in seeds:
        fail(f"the committed seed {committed} is not among the folders")
    if len(seeds) < 4:
        fail(f"{len(seeds)} seeds given, the bar needs the committed seed and three others")

    print("| Seed | Result | Misses |")
    print("|---|---|---|")
    for seed, met, state, missed in sorted(results):
        print(f"| {seed}{' (committed)' if seed == committed else ''} | {state} | {', '.join(missed)} |")
    committed_met = any(met for seed, met, _, _ in results if seed == committed)
    others_met = sum(1 for seed, met, _, _ in results if seed != committed and met)
    if committed_met and others_met:
        print(f"release bar met: the committed seed and {others_met} other seed(s) meet every clock")
        return 0
    print("release bar missed: " + ("the committed seed misses" if not committed_met
                                    else "no other seed meets every clock"))
    return 1


if __name__ == "__main__":
    sys.exit(main())
