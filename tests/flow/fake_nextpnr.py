#!/usr/bin/env python3
"""Stand-in for nextpnr-ecp5 0.11.1 in the flow tests.

The netlist given with --json names a case of tests/cases/pnr, and the case
names an outcome of tests/cases/pnr/outcomes.json for the seed (or for the
image the netlist was built for). The log lines, the report sections and the
exit status follow those of nextpnr-ecp5 0.11.1.
"""
import json
import os
import sys
import time

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "cases", "pnr")

REQUIRED = {"--85k": None, "--package": "CABGA554", "--speed": "8"}
WITH_VALUE = ("--package", "--speed", "--lpf", "--json", "--seed", "--write", "--textcfg",
              "--report", "--log", "--placer", "--pre-place")
FLAGS = ("--85k", "--detailed-timing-report")
REFUSED = ("--timing-allow-fail", "--lpf-allow-unconstrained", "--ignore-rel-clk",
           "--ignore-loops", "--force", "-f")

RESOURCES = {
    "TRELLIS_COMB": (76265, 83640), "TRELLIS_FF": (47146, 83640), "TRELLIS_RAMW": (641, 10455),
    "DP16KD": (170, 208), "MULT18X18D": (3, 156), "ALU54B": (0, 78), "TRELLIS_IO": (198, 365),
    "IOLOGIC": (40, 224), "SIOLOGIC": (44, 141), "EHXPLLL": (3, 4), "ECLKSYNCB": (4, 10),
    "CLKDIVF": (2, 4), "DCCA": (9, 56), "TRELLIS_ECLKBUF": (0, 8), "DCSC": (0, 2), "DCUA": (0, 2),
    "DDRDLL": (0, 4), "DLLDELD": (0, 8), "DQSBUFM": (0, 14), "DTR": (0, 1), "ECLKBRIDGECS": (0, 2),
    "EXTREFB": (0, 2), "GSR": (0, 1), "JTAGG": (0, 1), "OSCG": (0, 1), "PCSCLKDIV": (0, 2),
    "SEDGA": (0, 1), "USRMCLK": (1, 1),
}


def refuse(message):
    sys.stderr.write(f"ERROR: {message}\n")
    sys.exit(2)


def parse(argv):
    options = {}
    index = 0
    while index < len(argv):
        name = argv[index]
        if name in REFUSED:
            refuse(f"{name} given, the release flow allows no such option")
        if name in FLAGS:
            options[name] = None
            index += 1
        elif name in WITH_VALUE and index + 1 < len(argv):
            options[name] = argv[index + 1]
            index += 2
        else:
            refuse(f"unexpected argument {name}")
    for name, value in REQUIRED.items():
        if name not in options or (value is not None and options[name] != value):
            refuse(f"{name} {value or ''} missing")
    for name in ("--lpf", "--json", "--seed", "--textcfg", "--report", "--log"):
        if name not in options:
            refuse(f"{name} missing")
    for name in ("--lpf", "--json", "--pre-place"):
        if name in options and not os.path.isfile(options[name]):
            refuse(f"{name} {options[name]} does not exist")
    work = os.environ.get("FLOW_WORK")
    if not work:
        refuse("FLOW_WORK is not set")
    for name in ("--json", "--write", "--textcfg", "--report", "--log"):
        if name in options and not os.path.realpath(options[name]).startswith(os.path.realpath(work) + os.sep):
            refuse(f"{name} {options[name]} is outside {work}")
    return options


def outcome_for(options):
    netlist = json.load(open(options["--json"]))
    case = json.load(open(os.path.join(CASES, netlist["case"] + ".json")))
    table = json.load(open(os.path.join(CASES, "outcomes.json")))
    if netlist.get("image"):
        name = case["images"][netlist["image"]]
    else:
        name = case["seeds"][options["--seed"]]
    outcome = table["outcomes"][name]
    clocks = table["clocks"]
    achieved = {}
    for index, (clock, target) in enumerate(sorted(clocks.items())):
        figure = target * outcome.get("scale", 1.04 + 0.03 * (index % 4))
        achieved[clock] = outcome.get("achieved", {}).get(clock, figure)
    return outcome, clocks, achieved


class Log:
    def __init__(self, path):
        self.handle = open(path, "w")
        self.errors = 0

    def line(self, text=""):
        if text.startswith("ERROR: "):
            self.errors += 1
        self.handle.write(text + "\n")
        self.handle.flush()


def frequency_lines(log, clocks, achieved, after_routing):
    width = max(len(clock) for clock in clocks)
    for clock in sorted(clocks):
        target = clocks[clock]
        passed = target < achieved[clock]
        prefix = "ERROR" if after_routing and not passed else "Info"
        log.line(f"{prefix}: Max frequency for clock {' ' * (width - len(clock))}'{clock}': "
                 f"{achieved[clock]:.02f} MHz ({'PASS' if passed else 'FAIL'} at {target:.02f} MHz)")


def path_lines(log, start, end):
    log.line("Info:       type curr  total name")
    log.line(f"Info:   clk-to-q  0.52  0.52 Source {start}_TRELLIS_FF_Q.Q")
    log.line(f"Info:    routing  3.84  4.36 Net {start} (41,30) -> (77,52)")
    log.line(f"Info:                          Sink {end}_LUT4_Z.B")
    log.line(f"Info:      logic  0.24  4.60 Source {end}_LUT4_Z.Z")
    log.line(f"Info:      setup  0.08  4.68 Source {end}_TRELLIS_FF_Q.DI")
    log.line("Info: 0.84 ns logic, 3.84 ns routing")


def placement(log, clocks, achieved):
    log.line("Info: constraining clock net 'ref_clk' to 50.00 MHz")
    log.line("Info: constraining clock net 'p0_rx_p[4]' to 250.00 MHz")
    log.line("Info: constraining clock net 'p1_rx_p[4]' to 250.00 MHz")
    log.line()
    log.line("Info: Packing IOs..")
    log.line("Info: Generating derived timing constraints...")
    for clock in sorted(clocks):
        log.line(f"Info:     Derived frequency constraint of {clocks[clock]:.1f} MHz for net "
                 f"{clock.replace('$glbnet$', '')}")
    log.line("Info: Promoting globals...")
    log.line()
    log.line("Info: Device utilisation:")
    for name, (used, available) in sorted(RESOURCES.items()):
        log.line(f"Info: \t{name:>20}: {used:>7}/{available:>7} {100 * used // available:>5}%")
    log.line()
    log.line("Info: Running Static placer...")


def main():
    options = parse(sys.argv[1:])
    outcome, clocks, achieved = outcome_for(options)
    stop = outcome.get("stop")
    log = Log(options["--log"])
    placement(log, clocks, achieved)

    if stop == "placement":
        log.line("ERROR: Unable to find legal placement for all cells, design is probably at utilisation limit.")
        log.line("0 warnings, 1 error")
        return 1
    if stop == "hang":
        time.sleep(600)
        return 1

    log.line("Info:   of which strict legalisation: 1843.12s")
    log.line()
    frequency_lines(log, clocks, {clock: value * 1.05 for clock, value in achieved.items()}, False)
    log.line()
    log.line("Info: Routing globals...")
    log.line()
    log.line("Info: Routing..")
    log.line("Info: Setting up routing queue.")
    log.line("Info: Routing 612408 arcs.")
    log.line("Info: Routing complete.")
    log.line("Info: Router1 time 4125.73s")
    log.line("Info: Checksum: 0x5d2a41c8")

    if stop != "after routing":
        for clock in sorted(clocks):
            log.line()
            log.line(f"Info: Critical path report for clock '{clock}' (posedge -> posedge):")
            path_lines(log, clock.replace("$glbnet$", ""), "capture")
        holds = outcome.get("hold", [])
        if holds:
            log.line()
            if "hold count" not in outcome.get("omit", []):
                log.line(f"Info: {len(holds)} Hold/min time violations (showing 10 worst paths):")
            for clock in holds[:10]:
                log.line()
                log.line(f"ERROR: Hold/min time violation for clock '{clock}':")
                path_lines(log, clock.replace("$glbnet$", ""), "capture")
        log.line()
        frequency_lines(log, clocks, achieved, True)
        log.line()
        for launch, capture, figure, target in outcome.get("related", []):
            prefix, verdict = ("Info", "PASS") if target < figure else ("ERROR", "FAIL")
            log.line(f"{prefix}: Max frequency for posedge {launch} -> posedge {capture}: "
                     f"{figure:.02f} MHz ({verdict} at {target:.02f} MHz)")
        log.line()
        log.line("Info: Max delay posedge $glbnet$sys_clk -> posedge $glbnet$cpu_clk: 7.41 ns")
        log.line()
        log.line("Info: Slack histogram:")
        log.line("Info:  legend: * represents 1324 endpoint(s)")
        log.line("Info:          + represents [1,1324) endpoint(s)")
        log.line("Info: [  -310,   1604) |+")
        log.line("Info: [  1604,   3518) |************************************************************ ")

    # outputs
    omit = outcome.get("omit", [])
    report = {
        "utilization": {name: {"available": available, "used": used}
                        for name, (used, available) in RESOURCES.items() if name not in omit},
        "fmax": {clock: {"achieved": achieved[clock], "constraint": clocks[clock]} for clock in clocks},
        "critical_paths": [
            {"from": f"posedge {clock}", "to": f"posedge {clock}", "path": [
                {"delay": 0.52, "from": {"cell": "launch", "loc": [41, 30], "port": "CLK"},
                 "to": {"cell": "launch", "loc": [41, 30], "port": "Q"}, "type": "clk-to-q"},
                {"delay": 1000.0 / achieved[clock] - 0.52,
                 "from": {"cell": "launch", "loc": [41, 30], "port": "Q"},
                 "to": {"cell": "capture", "loc": [77, 52], "port": "DI"}, "type": "routing"}]}
            for clock in sorted(clocks)],
        "detailed_net_timings": [],
    }
    for section in ("fmax", "critical_paths"):
        if section in omit:
            del report[section]
    with open(options["--report"], "w") as handle:
        json.dump(report, handle, indent=1)
    if "--write" in options:
        cells = {
            "switch.buffer.ram_0": {"type": "DP16KD", "attributes": {"NEXTPNR_BEL": "X4/Y22/EBR"}},
            "decoders.decoder[0].pool.ram": {"type": "DP16KD", "attributes": {"NEXTPNR_BEL": "X40/Y70/EBR"}},
            "flash[3].channel.state_TRELLIS_FF_Q": {"type": "TRELLIS_FF",
                                                    "attributes": {"NEXTPNR_BEL": "X60/Y40/SLICEA.FF0"}},
            "cpu.core.pc_LUT4_Z": {"type": "TRELLIS_COMB", "attributes": {"NEXTPNR_BEL": "X90/Y12/SLICEB.LUT0"}},
        }
        with open(options["--write"], "w") as handle:
            json.dump({"creator": "flow test stand-in", "modules": {"recorder_top": {"cells": cells}}}, handle)
    with open(options["--textcfg"], "w") as handle:
        handle.write(".device LFE5U-85F\n\n")

    log.line()
    log.line(f"0 warnings, {log.errors} error{'' if log.errors == 1 else 's'}")
    log.line()
    log.line("Info: Program finished normally.")
    return 1 if log.errors else 0


if __name__ == "__main__":
    sys.exit(main())
