#!/usr/bin/env python3
"""Summarize a nextpnr-ecp5 run: utilization, clocks, worst paths, EBR rows.

usage: pnr_report.py --log PNR.log REPORT.json ROUTED.json OUT.md OUT.png [TARGETS]
       pnr_report.py --montage OUT.png PLACEMENT.png...

TARGETS is a comma-separated list of clock=MHz pairs. A clock in the report
without a target, a target without a clock, or a missing report section makes
the script fail. Hold is judged from the log: nextpnr's timing summary after
routing lists its hold (min time) violations, and prints that part only when
there is at least one, so the summary itself must be found after "Routing
complete". The second form puts placement pictures written by the first side
by side at half size, for a run record.
"""
import json
import os
import re
import struct
import sys
import zlib

COLUMNS, ROWS = 127, 96
EBR_ROWS = (22, 46, 70, 82)


def fail(message):
    sys.exit(f"pnr_report: {message}")


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3])
                    for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def read_png(path):
    data = open(path, "rb").read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        fail(f"{path} is not a PNG")
    offset, idat = 8, b""
    while offset < len(data):
        length, kind = struct.unpack(">I4s", data[offset:offset + 8])
        body = data[offset + 8:offset + 8 + length]
        if kind == b"IHDR":
            width, height, depth, colour = struct.unpack(">IIBB", body[:10])
            if (depth, colour) != (8, 2):
                fail(f"{path} is not 8-bit RGB")
        elif kind == b"IDAT":
            idat += body
        offset += 12 + length
    raw = zlib.decompress(idat)
    stride = width * 3 + 1
    if any(raw[y * stride] != 0 for y in range(height)):
        fail(f"{path} uses a PNG row filter this script does not write")
    return width, height, b"".join(raw[y * stride + 1:(y + 1) * stride] for y in range(height))


def montage(out_png, paths):
    pictures = [read_png(path) for path in paths]
    width, height = pictures[0][0] // 2, pictures[0][1] // 2
    if any((w // 2, h // 2) != (width, height) for w, h, _ in pictures):
        fail("pictures differ in size")
    gap = 4
    total = len(pictures) * width + (len(pictures) - 1) * gap
    pixels = bytearray([255, 255, 255] * total * height)
    for index, (full_width, _, source) in enumerate(pictures):
        left = index * (width + gap)
        for y in range(height):
            for x in range(width):
                at = ((2 * y) * full_width + 2 * x) * 3
                to = (y * total + left + x) * 3
                pixels[to:to + 3] = source[at:at + 3]
    write_png(out_png, total, height, pixels)


def cell_colour(cell_type):
    if cell_type == "DP16KD":
        return (40, 90, 230)
    if cell_type in ("MULT18X18D", "ALU54B"):
        return (230, 140, 20)
    if cell_type in ("TRELLIS_IO", "IOLOGIC", "SIOLOGIC"):
        return (20, 170, 60)
    if cell_type in ("EHXPLLL", "ECLKSYNCB", "CLKDIVF", "DCCA", "TRELLIS_ECLKBUF"):
        return (220, 30, 30)
    return None


UNIT_COLOURS = (
    (r"switch\.", (70, 110, 200)),
    (r"(files|scrub|playback)\.", (230, 150, 40)),
    (r"decoders\.", (190, 60, 170)),
    (r"flash\[", (40, 160, 70)),
    (r"link\[", (30, 170, 190)),
)


def unit_colour(name):
    for pattern, colour in UNIT_COLOURS:
        if re.match(pattern, name):
            return colour
    return (120, 120, 120)


def hold_violations(log_path):
    try:
        text = open(log_path, errors="replace").read()
    except OSError as error:
        fail(f"cannot read the log: {error}")
    routed_at = text.rfind("Routing complete")
    if routed_at < 0:
        fail(f"{log_path} has no \"Routing complete\" line")
    after = text[routed_at:]
    if not re.search(r"^(Info|Warning|ERROR): Max frequency for clock", after, re.MULTILINE):
        fail(f"{log_path} has no timing summary after routing")
    counts = re.findall(r"^Info: (\d+) Hold/min time violations", after, re.MULTILINE)
    listed = len(re.findall(r"Hold/min time violation for (clock|path) ", after))
    if len(counts) > 1:
        fail(f"{log_path} has {len(counts)} hold summaries after routing")
    if listed and not counts:
        fail(f"{log_path} lists hold violations without their count")
    # a failing frequency of a clock or of a pair of related clocks
    setup = re.findall(r"^(?:ERROR|Warning): Max frequency for (.*?): [\d.]+ MHz \(FAIL at",
                       after, re.MULTILINE)
    return (int(counts[0]) if counts else 0), setup


def main():
    if len(sys.argv) > 3 and sys.argv[1] == "--montage":
        montage(sys.argv[2], sys.argv[3:])
        return
    if len(sys.argv) not in (7, 8) or sys.argv[1] != "--log":
        fail(__doc__)
    log_path = sys.argv[2]
    report_path, routed_path, out_md, out_png = sys.argv[3:7]
    targets = {}
    if len(sys.argv) == 8 and sys.argv[7]:
        for item in sys.argv[7].split(","):
            name, value = item.split("=")
            targets[name] = float(value)
    holds, log_misses = hold_violations(log_path)
    status_path = os.path.join(os.path.dirname(log_path), "nextpnr_status")
    status = int(open(status_path).read().strip() or 0) if os.path.exists(status_path) else 0

    report = json.load(open(report_path))
    for section in ("utilization", "fmax", "critical_paths"):
        if section not in report:
            fail(f"report has no {section} section")
    routed = json.load(open(routed_path))
    modules = list(routed["modules"].values())
    if len(modules) != 1:
        fail("routed netlist must hold one module")
    cells = modules[0]["cells"]

    lines = ["| Resource | Used | Available | Share |", "|---|---|---|---|"]
    for name in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D",
                 "TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "EHXPLLL", "ECLKSYNCB", "CLKDIVF", "DCCA"):
        entry = report["utilization"].get(name)
        if entry is None:
            fail(f"utilization has no {name}")
        share = 100.0 * entry["used"] / entry["available"] if entry["available"] else 0.0
        lines.append(f"| {name} | {entry['used']} | {entry['available']} | {share:.1f}% |")

    lines += ["", "| Clock | Achieved (MHz) | Target (MHz) | Met |", "|---|---|---|---|"]
    met_all = True
    seen = set()
    for clock, entry in sorted(report["fmax"].items()):
        achieved = entry["achieved"]
        target = targets.get(clock, entry.get("constraint"))
        if target is None:
            fail(f"clock {clock} has no target")
        seen.add(clock)
        met = achieved >= target
        met_all &= met
        lines.append(f"| {clock} | {achieved:.1f} | {target:.1f} | {'yes' if met else 'no'} |")
    for clock in targets:
        if clock not in seen:
            fail(f"target clock {clock} is not in the report")

    lines += ["", "Worst path of each clock pair:", "", "```"]
    for path in report["critical_paths"]:
        steps = path.get("path", [])
        total = sum(step.get("delay", 0.0) for step in steps)
        start = steps[0]["from"]["cell"] if steps else "?"
        end = steps[-1]["to"]["cell"] if steps else "?"
        lines.append(f"{path['from']} -> {path['to']}: {total:.2f} ns, {len(steps)} steps, "
                     f"{start} -> {end}")
    lines.append("```")

    ebr_rows = {}
    ebr_units = {}
    pixels = bytearray([250, 250, 250] * COLUMNS * 4 * ROWS * 4)
    density = {}
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            continue
        x, y = int(match.group(1)), int(match.group(2))
        if cell["type"] == "DP16KD":
            ebr_rows[y] = ebr_rows.get(y, 0) + 1
            unit = re.sub(r"\[\d+\]$", "", name.split(".")[0])
            ebr_units.setdefault(unit, {})
            ebr_units[unit][y] = ebr_units[unit].get(y, 0) + 1
        colour = cell_colour(cell["type"])
        if colour is None:
            tile = density.setdefault((x, y), {})
            unit = unit_colour(name)
            tile[unit] = tile.get(unit, 0) + 1
            continue
        for dy in range(4):
            for dx in range(4):
                offset = ((y * 4 + dy) * COLUMNS * 4 + x * 4 + dx) * 3
                pixels[offset:offset + 3] = bytes(colour)
    # logic tiles take the colour of the unit with most cells there, paler
    # where the tile is less full
    for (x, y), units in density.items():
        unit = max(units, key=units.get)
        strength = min(1.0, sum(units.values()) / 16.0)
        shade = bytes(int(250 - (250 - part) * (0.35 + 0.65 * strength)) for part in unit)
        for dy in range(4):
            for dx in range(4):
                offset = ((y * 4 + dy) * COLUMNS * 4 + x * 4 + dx) * 3
                if pixels[offset:offset + 3] == bytearray([250, 250, 250]):
                    pixels[offset:offset + 3] = shade
    write_png(out_png, COLUMNS * 4, ROWS * 4, pixels)

    lines += ["", "| EBR row | Used | Sites | " + " | ".join(sorted(ebr_units)) + " |",
              "|---|---|---|" + "---|" * len(ebr_units)]
    for row in EBR_ROWS:
        lines.append(f"| {row} | {ebr_rows.get(row, 0)} | 52 | " +
                     " | ".join(str(ebr_units[unit].get(row, 0)) for unit in sorted(ebr_units)) + " |")
    stray = sorted(set(ebr_rows) - set(EBR_ROWS))
    if stray:
        fail(f"EBR cells on rows outside {EBR_ROWS}: {stray}")

    # the log's own verdicts count too, so a failing pair of related clocks,
    # which the report's fmax section does not show, is not passed over
    lines += ["", f"Setup failures in the log after routing: {len(log_misses)}"]
    lines += [f"- {miss}" for miss in log_misses]
    lines += ["", f"Hold violations after routing: {holds}"]
    unexplained = status != 0 and met_all and holds == 0 and not log_misses
    if unexplained:
        lines += ["", f"nextpnr exit status {status} with no miss listed"]
    met = met_all and holds == 0 and not log_misses and not unexplained
    lines += ["", f"All clocks met: {'yes' if met else 'no'}"]
    with open(out_md, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
