#!/usr/bin/env python3
"""usage: icarus_copies.py REPO OUT_DIR

Copies the files of rtl/files.f to OUT_DIR and writes OUT_DIR/files.f."""

import os
import re
import sys

# Icarus Verilog refuses a name used before its declaration, which Verilator
# and Yosys accept, so each such declaration moves up to the end of the port
# list, and a localparam used in the port list is replaced by its value
# there. Every edit must apply exactly once, so that a changed source stops
# the run instead of passing unedited.
HOISTED = [
    ("rtl/dlink/dlink_rx.v", r"reg \[15:0\] crc = 16'hFFFF;"),
    ("rtl/dlink/dlink_rx.v", r"reg \[10:0\] room \[0:7\];"),
    ("rtl/dlink/dlink_rx.v", r"reg  \[10:0\] freed \[0:7\];"),
    ("rtl/switch/switch_link_port.v", r"reg \[3:0\] inflight_q \[0:7\];"),
    ("rtl/top/recorder_top.v", r"wire \[48:0\]     file_reg_request;"),
]

# (file, localparam whose value replaces its use in the port list)
INLINED = [
    ("rtl/lane/lane_train.v", "LOAD"),
]

# the planted fault under XCHECK_PLANT: a configuration chip select with
# neither reset nor initial value
PLANT_FILE = "rtl/cpu/cpu_subsystem.v"
PLANT = [
    (r"^(\s*)reg         cfg_select = 1'b0;\n",
     "`ifdef XCHECK_PLANT\n\\1reg         cfg_select;\n`else\n\\1reg         cfg_select = 1'b0;\n`endif\n"),
    (r"^(\s*)cfg_select  <= 1'b0;\n",
     "`ifndef XCHECK_PLANT\n\\1cfg_select  <= 1'b0;\n`endif\n"),
]


class EditError(Exception):
    pass


def header_end(text, path):
    match = re.search(r"^\s*\);\s*$", text, re.M)
    if match is None:
        raise EditError(f"{path}: no end of the port list")
    return match.end() + 1


def hoist(text, path, declaration):
    pattern = re.compile(r"^[ \t]*" + declaration + r"[ \t]*\n", re.M)
    found = pattern.findall(text)
    if len(found) != 1:
        raise EditError(f"{path}: '{declaration}' found {len(found)} times, expected once")
    text = pattern.sub("", text)
    end = header_end(text, path)
    return text[:end] + "\n" + found[0] + text[end:]


def inline(text, path, name):
    value = re.findall(r"localparam\s*(?:\[[^\]]*\])?\s*" + name + r"\s*=\s*([^;]+);", text)
    if len(value) != 1:
        raise EditError(f"{path}: localparam {name} found {len(value)} times, expected once")
    end = header_end(text, path)
    header, uses = re.subn(r"=\s*" + name + r"\b", "= " + value[0].strip(), text[:end])
    if uses != 1:
        raise EditError(f"{path}: {name} used {uses} times in the port list, expected once")
    return header + text[end:]


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    repo, out = sys.argv[1:]
    with open(os.path.join(repo, "rtl", "files.f")) as handle:
        files = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    edits = {}
    for path, declaration in HOISTED:
        edits.setdefault(path, []).append(("hoist", declaration))
    for path, name in INLINED:
        edits.setdefault(path, []).append(("inline", name))
    edits.setdefault(PLANT_FILE, []).append(("plant", None))
    missing = sorted(set(edits) - set(files))
    if missing:
        raise EditError(f"not in rtl/files.f: {', '.join(missing)}")

    listed = []
    for path in files:
        with open(os.path.join(repo, path)) as handle:
            text = handle.read()
        for kind, argument in edits.get(path, []):
            if kind == "hoist":
                text = hoist(text, path, argument)
            elif kind == "inline":
                text = inline(text, path, argument)
            else:
                for pattern, replacement in PLANT:
                    text, count = re.subn(pattern, replacement, text, flags=re.M)
                    if count != 1:
                        raise EditError(f"{path}: plant pattern {pattern!r} applied {count} times")
        target = os.path.abspath(os.path.join(out, path))
        os.makedirs(os.path.dirname(target), exist_ok=True)
        with open(target, "w") as handle:
            handle.write(text)
        listed.append(target)
    with open(os.path.join(out, "files.f"), "w") as handle:
        handle.write("\n".join(listed) + "\n")
    print(f"{len(listed)} files copied, {sum(len(e) for e in edits.values())} edits")


if __name__ == "__main__":
    try:
        main()
    except (EditError, OSError) as error:
        print(f"FAIL {error}")
        sys.exit(1)
