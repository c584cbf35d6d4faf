#!/usr/bin/env python3
"""Stand-in for yosys in the flow tests: writes a netlist that names the case.

Only the form `yosys -q -l LOG -c SCRIPT` of flow/synth.tcl is accepted. The
case comes from FLOW_CASE, and an image's synthesis script must carry the
chparam line of flow/images.mk with an existing firmware file.
"""
import json
import os
import re
import sys


def refuse(message):
    sys.exit(f"fake yosys: {message}")


def main():
    args = sys.argv[1:]
    if len(args) != 5 or args[0] != "-q" or args[1] != "-l" or args[3] != "-c":
        refuse(f"unexpected arguments {' '.join(args)}")
    log_path, script = args[2], args[4]
    text = open(script).read()
    if not re.search(r"^set build \$::env\(TOP_BUILD\)$", text, re.M) or \
       not re.search(r"^write_json \$build/recorder\.json$", text, re.M):
        refuse(f"{script} does not write $::env(TOP_BUILD)/recorder.json")
    for name in ("FLOW_WORK", "FLOW_CASE", "TOP_BUILD"):
        if not os.environ.get(name):
            refuse(f"{name} is not set")
    work = os.path.realpath(os.environ["FLOW_WORK"])
    build = os.path.realpath(os.environ["TOP_BUILD"])
    if not build.startswith(work + os.sep):
        refuse(f"TOP_BUILD {build} is outside {work}")

    image = None
    chparam = re.findall(r"^chparam -set FIRMWARE \{\"([^\"]+)\"\} -set PRIMARY ([01]) recorder_top$", text, re.M)
    if chparam:
        firmware, primary = chparam[0]
        if not os.path.isfile(firmware):
            refuse(f"firmware {firmware} does not exist")
        image = "primary" if primary == "1" else "golden"
        if os.path.basename(firmware) != image + ".hex":
            refuse(f"{firmware} given to the {image} image")

    os.makedirs(build, exist_ok=True)
    with open(os.path.join(build, "recorder.json"), "w") as handle:
        json.dump({"creator": "flow test stand-in", "case": os.environ["FLOW_CASE"], "image": image,
                   "modules": {"recorder_top": {"cells": {}}}}, handle)
    with open(log_path, "w") as handle:
        handle.write(f"fake yosys: {script}, case {os.environ['FLOW_CASE']}, image {image}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
