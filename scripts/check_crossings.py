#!/usr/bin/env python3
"""usage: check_crossings.py NETLIST.json [--allow ALLOWED.csv] [--clocks CLOCKS.csv]
                          [--out REPORT.md] [--routed REPORT.json --bounds BOUNDS.csv]"""
import argparse
import csv
import json
import re
import sys
from collections import defaultdict


class NetlistError(Exception):
    pass


# cell library

# MULT18X18D without registers is logic, and with them a clocked cell
COMBINATIONAL = {"LUT4", "PFUMX", "L6MUX21", "CCU2C", "TRELLIS_IO", "BB", "IB", "OB",
                 "DELAYF", "DELAYG", "MULT18X18D"}
IGNORED = {"$scopeinfo", "GSR", "SGSR", "PUR", "USRMCLK"}
CLOCK_CELLS = {"EHXPLLL": ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3"),
               "CLKDIVF": ("CDIVX",),
               "ECLKSYNCB": ("ECLKO",),
               "DCCA": ("CLKO",)}
PLL_STATUS = ("LOCK", "INTLOCK")
# inputs that stop, reset or gate a clock, which logic could glitch
CLOCK_CONTROLS = {"ECLKSYNCB": ("STOP",), "CLKDIVF": ("RST", "ALIGNWD"), "DCCA": ("CE",)}
IO_REGISTERS = {"IDDRX1F", "IDDRX2F", "ODDRX1F", "ODDRX2F"}
GENERIC_FF = re.compile(r"^\$_(DFF|DFFE|SDFF|SDFFE|SDFFCE|ALDFF|ALDFFE|DFFSR|DFFSRE)_([PN])")
WORD_FF = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff",
           "$aldffe", "$dffsr", "$dffsre"}
LATCH = re.compile(r"^\$_?(DLATCH|dlatch|adlatch|dlatchsr|SR_)")
UNSUPPORTED_WORD = {"$mem", "$mem_v2", "$memrd", "$memrd_v2", "$memwr", "$memwr_v2",
                    "$meminit", "$meminit_v2", "$fsm", "$print", "$check", "$assert",
                    "$assume", "$cover"}
ASYNC_PINS = {"ARST", "AD", "ALOAD", "SET", "CLR", "R", "S", "L"}


class Endpoint:
    """A clocked cell seen from one clock: the inputs it captures, the outputs it launches."""

    def __init__(self, cell, clock_bit, negedge, inputs, outputs, kind, async_inputs=()):
        self.cell = cell
        self.clock_bit = clock_bit
        self.negedge = negedge
        self.inputs = inputs
        self.outputs = outputs
        self.kind = kind
        self.async_inputs = set(async_inputs)


def bits_of(cell, port):
    return cell["connections"].get(port, [])


def ram_endpoints(name, cell, loaded):
    # DP16KD has two ports, each on its own clock; PDPW16KD has a write and a read clock
    connections = cell["connections"]
    groups = defaultdict(lambda: ([], []))
    if cell["type"] == "DP16KD":
        widths = [parameter_value(cell, f"DATA_WIDTH_{side}", 18) for side in "AB"]
        # At 36 bits the cell is one write port on CLKA with data on DIA and
        # DIB, and one read port on CLKB with data on DOA and DOB.
        wide = widths[0] == 36
        if widths[1] == 36 and not wide:
            raise NetlistError(f"{name}: DP16KD with a 36-bit port B alone is not supported")
        for port in connections:
            match = re.match(r"^(DI|AD|DO|CS|CE|OCE|WE|RST)([AB])\d*$", port)
            if match:
                side = match.group(2)
                if wide and match.group(1) == "DI":
                    side = "A"
                elif wide and match.group(1) == "DO":
                    side = "B"
                target = groups[side][1] if match.group(1) == "DO" else groups[side][0]
                target.append(port)
        clocks = {"A": "CLKA", "B": "CLKB"}
    else:
        for port in connections:
            if port.startswith("DO"):
                groups["R"][1].append(port)
            elif re.match(r"^(ADR|CER|OCER|CSR|RST)", port):
                groups["R"][0].append(port)
            elif port not in ("CLKW", "CLKR"):
                groups["W"][0].append(port)
        clocks = {"W": "CLKW", "R": "CLKR"}
    result = []
    for side, (inputs, outputs) in groups.items():
        clock = bits_of(cell, clocks[side])
        if not clock or not isinstance(clock[0], int):
            # a port left unused, as synthesis does for a single-port memory
            if any(isinstance(b, int) for p in inputs for b in bits_of(cell, p)) or \
                    any(isinstance(b, int) and loaded(b) for p in outputs for b in bits_of(cell, p)):
                raise NetlistError(f"{name}: RAM port {side} is used but has no clock")
            continue
        result.append(Endpoint(name, clock[0], False, inputs, outputs, "ram"))
    return result


def endpoints_of(name, cell, loaded=lambda bit: True):
    kind = cell["type"]
    params = cell.get("parameters", {})
    ports = list(cell["connections"])
    directions = cell.get("port_directions", {})
    inputs = [p for p in ports if directions.get(p) == "input"]
    outputs = [p for p in ports if directions.get(p) == "output"]

    if kind == "TRELLIS_FF":
        negedge = params.get("CLKMUX", "CLK").strip() == "INV"
        asynchronous = params.get("SRMODE", "LSR_OVER_CE").strip() == "ASYNC"
        data = [p for p in ("DI", "CE", "LSR", "M") if p in cell["connections"]]
        return [Endpoint(name, bits_of(cell, "CLK")[0], negedge, data, ["Q"], "ff",
                         ["LSR"] if asynchronous else [])]
    match = GENERIC_FF.match(kind)
    if match:
        data = [p for p in inputs if p != "C"]
        synchronous = match.group(1).startswith("SDFF")
        return [Endpoint(name, bits_of(cell, "C")[0], match.group(2) == "N", data, ["Q"], "ff",
                         [] if synchronous else [p for p in data if p in ASYNC_PINS])]
    if kind in WORD_FF:
        polarity = str(params.get("CLK_POLARITY", "1"))
        data = [p for p in inputs if p != "CLK"]
        return [Endpoint(name, bits_of(cell, "CLK")[0], polarity.strip("0") == "", data, ["Q"],
                         "ff", [p for p in data if p in ASYNC_PINS])]
    if kind in ("DP16KD", "PDPW16KD"):
        return ram_endpoints(name, cell, loaded)
    if kind == "TRELLIS_DPR16X4":
        return [Endpoint(name, bits_of(cell, "WCK")[0], False, ["DI", "WAD", "WRE"], ["DO"],
                         "lutram")]
    if kind in IO_REGISTERS:
        data = [p for p in inputs if p not in ("SCLK", "ECLK")]
        return [Endpoint(name, bits_of(cell, "SCLK")[0], False, data, outputs, "io")]
    if kind == "MULT18X18D":
        return multiplier_endpoints(name, cell, params, inputs, outputs)
    return None


def parameter_value(cell, parameter, default):
    value = str(cell.get("parameters", {}).get(parameter, default)).strip()
    if value and set(value) <= {"0", "1"} and len(value) > 1:
        return int(value, 2)
    try:
        return int(value)
    except ValueError:
        return value.strip('"')


# MULT18X18D registers of the ECP5 library: input A, input B, input C,
# pipeline and output, each on NONE or CLK0 to CLK3
MULTIPLIER_REGISTERS = ("INPUTA", "INPUTB", "INPUTC", "PIPELINE", "OUTPUT")


def multiplier_endpoints(name, cell, params, inputs, outputs):
    used = {}
    for register in MULTIPLIER_REGISTERS:
        clock = str(params.get(f"REG_{register}_CLK", "NONE")).strip()
        if clock != "NONE":
            used[register] = clock
    if not used:
        return None
    clocks = set(used.values())
    if len(clocks) != 1 or not re.fullmatch(r"CLK[0-3]", next(iter(clocks))):
        raise NetlistError(f"{name}: MULT18X18D with registers on {', '.join(sorted(clocks))} "
                           "is not supported")
    if not ({"PIPELINE", "OUTPUT"} & set(used) or {"INPUTA", "INPUTB"} <= set(used)):
        # part of the product would pass the cell without a register
        raise NetlistError(f"{name}: MULT18X18D with the registers {', '.join(sorted(used))} "
                           "alone is not supported")
    clock = bits_of(cell, next(iter(clocks)))
    if not clock or not isinstance(clock[0], int):
        raise NetlistError(f"{name}: MULT18X18D registers on an unconnected {next(iter(clocks))}")

    # every data input is taken as captured, which can only add crossings
    controls = set()
    for register in used:
        for kind in ("CE", "RST"):
            controls.add(str(params.get(f"REG_{register}_{kind}", f"{kind}0")).strip())
    data = [p for p in inputs if not re.fullmatch(r"(CLK|CE|RST)[0-3]", p)] + \
        [p for p in inputs if p in controls]
    asynchronous = str(params.get("RESETMODE", "SYNC")).strip() == "ASYNC"
    resets = [p for p in data if p.startswith("RST")] if asynchronous else []
    return [Endpoint(name, clock[0], False, data, outputs, "ff", resets)]


class Netlist:
    def __init__(self, path):
        try:
            with open(path) as handle:
                document = json.load(handle)
        except (OSError, ValueError) as error:
            raise NetlistError(f"cannot read {path}: {error}")
        modules = document.get("modules") if isinstance(document, dict) else None
        if not modules:
            raise NetlistError(f"{path} holds no modules")
        tops = [n for n, m in modules.items()
                if str(m.get("attributes", {}).get("top", "0")).strip("0") != ""]
        if len(tops) != 1:
            raise NetlistError(f"{path}: expected one top module, found {len(tops)}")
        self.top = tops[0]
        module = modules[self.top]
        self.module_names = set(modules) - {self.top}
        self.cells = module.get("cells", {})
        self.ports = module.get("ports", {})
        self.names = defaultdict(list)
        self.name_files = {}
        for net, entry in module.get("netnames", {}).items():
            if entry.get("hide_name"):
                continue
            self.name_files[net] = source_files(entry)
            width = len(entry["bits"])
            offset = int(entry.get("offset", 0))
            for index, bit in enumerate(entry["bits"]):
                if isinstance(bit, int):
                    label = net if width == 1 else f"{net}[{index + offset}]"
                    self.names[bit].append(label)
        self.drivers = {}
        self.loads = defaultdict(list)
        self.pads = {}
        for port, entry in self.ports.items():
            width = len(entry["bits"])
            for index, bit in enumerate(entry["bits"]):
                if isinstance(bit, int) and entry["direction"] in ("input", "inout"):
                    label = port if width == 1 else f"{port}[{index}]"
                    self.drivers[bit] = ("port", label, None)
                    self.pads[bit] = label
        for name, cell in self.cells.items():
            kind = cell["type"]
            if kind in self.module_names and not modules[kind].get("attributes", {}).get("blackbox"):
                raise NetlistError(f"{name}: instance of {kind}; the netlist must be flattened")
            directions = cell.get("port_directions")
            if directions is None or (cell["connections"] and not directions):
                raise NetlistError(f"{name}: cell {kind} has no port directions")
            for port, bits in cell["connections"].items():
                direction = directions.get(port)
                if direction is None:
                    raise NetlistError(f"{name}: port {port} of {kind} has no direction")
                for index, bit in enumerate(bits):
                    if not isinstance(bit, int):
                        continue
                    if direction == "output":
                        if bit in self.pads:
                            # a tristate driver of a pad; its loads see the pin
                            continue
                        if bit in self.drivers and self.drivers[bit][0] != "port":
                            other = self.drivers[bit][1]
                            raise NetlistError(f"net {self.label(bit)} driven by {name} and {other}")
                        self.drivers[bit] = ("cell", name, (port, index))
                    else:
                        self.loads[bit].append((name, port, index))

    def label(self, bit):
        names = self.names.get(bit)
        if not names:
            return f"net{bit}"
        return min(names, key=lambda n: (n.count("."), len(n), n))

    def cell_label(self, name):
        cell = self.cells[name]
        outputs = [b for p, d in cell.get("port_directions", {}).items() if d == "output"
                   for b in cell["connections"].get(p, []) if isinstance(b, int)]
        names = self.names.get(outputs[0], []) if outputs else []
        marked = [n for n in names if register_of(n).endswith(("_meta", "_sync"))]
        if marked:
            return max(marked, key=lambda n: (n.count("."), -len(n), n))
        # synth_ecp5 names a flop after its register
        match = re.match(r"^(.*)_TRELLIS_FF_Q(_\d+)?$", name)
        if match:
            same = [n for n in names if register_of(n) == match.group(1)]
            return same[0] if same else f"{match.group(1)}[{name}]"
        plain = [n for n in names if not MAPPED_NAME.search(n)]
        if plain:
            files = source_files(cell)
            return max(plain, key=lambda n: (
                bool(files & self.name_files.get(register_of(n), set())),
                n.count("."), -len(n), n))
        return name

    def register_aliases(self, name):
        cell = self.cells[name]
        outputs = [b for p, d in cell.get("port_directions", {}).items() if d == "output"
                   for b in cell["connections"].get(p, []) if isinstance(b, int)]
        return {register_of(n) for b in outputs[:1] for n in self.names.get(b, [])}


MAPPED_NAME = re.compile(r"_(LUT4|TRELLIS_FF|CCU2C|PFUMX|L6MUX21|TRELLIS_DPR16X4|DP16KD)_")


def source_files(item):
    source = item.get("attributes", {}).get("src", "")
    return {part.split(":")[0] for part in source.split("|") if part}


def register_of(label):
    return re.sub(r"\[\d+\]$", "", label)


# clock domains

class Clocks:
    def __init__(self, netlist, mapping):
        self.netlist = netlist
        self.mapping = mapping
        self.cache = {}
        self.problems = []
        self.sources = {}

    def resolve(self, bit):
        if bit in self.cache:
            return self.cache[bit]
        netlist = self.netlist
        if not isinstance(bit, int):
            raise NetlistError(f"a clocked cell has the constant clock {bit}")
        driver = netlist.drivers.get(bit)
        aliases = netlist.names.get(bit, [])
        if driver is None:
            raise NetlistError(f"clock net {netlist.label(bit)} has no driver")
        if driver[0] == "port":
            source = f"pin {driver[1]}"
            aliases = aliases + [driver[1]]
        else:
            cell = netlist.cells[driver[1]]
            kind = cell["type"]
            if kind in CLOCK_CELLS and driver[2][0] in CLOCK_CELLS[kind]:
                source = f"{kind} {driver[2][0]}"
            elif kind in ("LUT4", "PFUMX", "L6MUX21", "TRELLIS_IO", "BB", "IB") \
                    or kind.startswith("$_BUF") or kind.startswith("$_NOT"):
                # follow plain buffers of a port; anything else is a derived clock
                inputs = [b for p, d in cell["port_directions"].items() if d == "input"
                          for b in cell["connections"][p] if isinstance(b, int)]
                if kind in ("TRELLIS_IO", "BB", "IB") or kind.startswith("$_BUF"):
                    if len(inputs) == 1:
                        name = self.resolve(inputs[0])
                        self.cache[bit] = name
                        return name
                source = f"logic ({kind})"
                self.problems.append(f"clock {netlist.label(bit)} is made by logic ({kind} {driver[1]})")
            else:
                source = f"{kind} {driver[2][0]}"
                self.problems.append(f"clock {netlist.label(bit)} comes from {kind} {driver[1]}")
        name = self.documented_name(aliases)
        if name is None:
            name = netlist.label(bit)
            if self.mapping:
                self.problems.append(f"clock {name} ({source}) has no documented name")
        self.cache[bit] = name
        self.sources[name] = (source, netlist.label(bit))
        return name

    def documented_name(self, aliases):
        for pattern, template in self.mapping:
            for alias in aliases:
                match = pattern.fullmatch(alias)
                if match:
                    return match.expand(template)
        return None


def read_clock_map(path):
    mapping = []
    if not path:
        return mapping
    for row in read_csv(path, ("net", "clock")):
        mapping.append((re.compile(row["net"]), row["clock"]))
    return mapping


def read_csv(path, columns):
    try:
        with open(path, newline="") as handle:
            lines = [line for line in handle if line.strip() and not line.lstrip().startswith("#")]
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error}")
    reader = csv.DictReader(lines)
    if reader.fieldnames is None or any(c not in reader.fieldnames for c in columns):
        raise NetlistError(f"{path}: header must hold {', '.join(columns)}")
    rows = []
    for number, row in enumerate(reader, 2):
        if any(row.get(c) in (None, "") for c in columns):
            raise NetlistError(f"{path}: row {number} is incomplete")
        rows.append({k: v.strip() for k, v in row.items() if k})
    return rows


# tracing

class Tracer:
    def __init__(self, netlist, clocks):
        self.netlist = netlist
        self.launch = {}
        self.endpoints = []
        self.memo = {}
        self.by_cell = defaultdict(list)
        for name, cell in netlist.cells.items():
            kind = cell["type"]
            if kind in IGNORED or kind in CLOCK_CELLS:
                continue
            if LATCH.match(kind):
                raise NetlistError(f"{name}: latch {kind} is not supported")
            if kind in UNSUPPORTED_WORD:
                raise NetlistError(f"{name}: cell {kind} is not supported; map memories first")
            found = endpoints_of(name, cell, lambda bit: bool(netlist.loads.get(bit)))
            if found is None:
                if kind in COMBINATIONAL or kind.startswith("$"):
                    continue
                raise NetlistError(f"{name}: unknown cell type {kind}")
            for endpoint in found:
                endpoint.domain = clocks.resolve(endpoint.clock_bit)
                self.endpoints.append(endpoint)
                self.by_cell[name].append(endpoint)
                for port in endpoint.outputs:
                    for bit in bits_of(cell, port):
                        if isinstance(bit, int):
                            self.launch[bit] = endpoint

    def sources(self, bit):
        """Sources of a net: (kind, name, domain) tuples for launching cells, pins and PLL status."""
        if not isinstance(bit, int):
            return frozenset()
        if bit in self.memo:
            return self.memo[bit]
        stack = [(bit, False)]
        active = set()
        while stack:
            current, expanded = stack.pop()
            if current in self.memo:
                continue
            if expanded:
                active.discard(current)
                self.memo[current] = frozenset(self.gather(current))
                continue
            if current in active:
                continue
            active.add(current)
            stack.append((current, True))
            for upstream in self.upstream(current):
                if upstream not in self.memo and upstream not in active:
                    stack.append((upstream, False))
        return self.memo[bit]

    def upstream(self, bit):
        driver = self.netlist.drivers.get(bit)
        if driver is None or driver[0] == "port" or bit in self.launch:
            extra = []
            endpoint = self.launch.get(bit)
            if endpoint is not None and endpoint.kind == "lutram":
                extra = [b for b in bits_of(self.netlist.cells[endpoint.cell], "RAD")
                         if isinstance(b, int)]
            return extra
        cell = self.netlist.cells[driver[1]]
        kind = cell["type"]
        if kind in CLOCK_CELLS:
            return []
        if kind in ("DELAYF", "DELAYG") and driver[2][0] == "Z":
            return [b for b in bits_of(cell, "A") if isinstance(b, int)]
        if kind in ("TRELLIS_IO", "BB", "IB"):
            return [b for p in ("B", "I") for b in bits_of(cell, p) if isinstance(b, int)]
        return [b for p, d in cell["port_directions"].items() if d == "input"
                for b in cell["connections"][p] if isinstance(b, int)]

    def gather(self, bit):
        netlist = self.netlist
        driver = netlist.drivers.get(bit)
        endpoint = self.launch.get(bit)
        found = set()
        if endpoint is not None:
            found.add(("cell", endpoint.cell, endpoint.domain))
        elif driver is None:
            return found
        elif driver[0] == "port":
            found.add(("pin", driver[1], "pin"))
            return found
        else:
            cell = netlist.cells[driver[1]]
            if cell["type"] == "EHXPLLL" and driver[2][0] in PLL_STATUS:
                found.add(("lock", netlist.label(bit), "pll lock"))
                return found
            if cell["type"] in CLOCK_CELLS:
                found.add(("clock", driver[1], "clock as data"))
                return found
        for upstream in self.upstream(bit):
            found |= self.memo.get(upstream, frozenset())
        return found


# classification

class Crossing:
    def __init__(self, source_domain, destination_domain, register, kind):
        self.source_domain = source_domain
        self.destination_domain = destination_domain
        self.register = register
        self.kind = kind
        self.bits = set()
        self.entries = []
        self.aliases = {register}
        self.source_registers = set()
        self.problems = []
        self.mechanism = None
        self.reason = ""
        self.passed = False


def classify(netlist, tracer, allowed, related):
    crossings = {}
    for endpoint in tracer.endpoints:
        cell = netlist.cells[endpoint.cell]
        label = netlist.cell_label(endpoint.cell)
        register = register_of(label)
        for port in endpoint.inputs:
            for bit in bits_of(cell, port):
                for kind, source, domain in tracer.sources(bit):
                    if domain == endpoint.domain:
                        continue
                    if kind == "pin" and endpoint.kind == "io":
                        continue
                    key = (domain, endpoint.domain, register)
                    if key not in crossings:
                        crossings[key] = Crossing(domain, endpoint.domain, register, endpoint.kind)
                    crossing = crossings[key]
                    crossing.bits.add(label)
                    crossing.aliases |= netlist.register_aliases(endpoint.cell)
                    crossing.source_registers.add(
                        register_of(netlist.cell_label(source)) if kind == "cell" else source)
                    crossing.entries.append((endpoint, port, bit, kind, source))

    for crossing in crossings.values():
        judge(netlist, tracer, crossing, allowed, related)

    # a clock control comes straight from a flop, or is a constant
    for name, cell in netlist.cells.items():
        for port in CLOCK_CONTROLS.get(cell["type"], ()):
            for bit in bits_of(cell, port):
                if not isinstance(bit, int):
                    continue
                endpoint = tracer.launch.get(bit)
                domain = endpoint.domain if endpoint is not None else "logic"
                register = f"{name} {port}"
                crossing = Crossing(domain, "clock control", register, "control")
                crossing.bits.add(register)
                crossing.mechanism = "clock control from a flop"
                if endpoint is None or endpoint.kind != "ff":
                    sources = tracer.sources(bit)
                    crossing.source_registers = {register_of(netlist.cell_label(s[1])) if s[0] == "cell"
                                                 else s[1] for s in sources}
                    crossing.problems.append("clock control through logic")
                else:
                    crossing.source_registers.add(register_of(netlist.cell_label(endpoint.cell)))
                crossing.passed = not crossing.problems
                crossings[("clock control", name, port, bit)] = crossing

    # an asynchronous set or reset belongs in a reset synchronizer alone
    for endpoint in tracer.endpoints:
        cell = netlist.cells[endpoint.cell]
        used = [p for p in endpoint.async_inputs
                if any(isinstance(b, int) for b in bits_of(cell, p))]
        register = register_of(netlist.cell_label(endpoint.cell))
        if used and not register.endswith("reset_meta"):
            key = ("asynchronous reset", endpoint.domain, register)
            if key not in crossings:
                crossing = Crossing("asynchronous reset", endpoint.domain, register, endpoint.kind)
                crossing.mechanism = "asynchronous reset"
                crossing.problems.append("asynchronous set or reset outside a reset synchronizer")
                crossings[key] = crossing
            crossings[key].bits.add(netlist.cell_label(endpoint.cell))
    return sorted(crossings.values(),
                  key=lambda c: (c.source_domain, c.destination_domain, c.register))


def pll_status(netlist, bit):
    """a net driven straight by a PLL lock output"""
    driver = netlist.drivers.get(bit)
    return driver is not None and driver[0] == "cell" and \
        netlist.cells[driver[1]]["type"] == "EHXPLLL" and driver[2][0] in PLL_STATUS


def synchronizer_problems(netlist, tracer, crossing):
    problems = set()
    reset_chain = crossing.register.endswith("reset_meta")
    for endpoint, port, bit, kind, source in crossing.entries:
        label = netlist.cell_label(endpoint.cell)
        if reset_chain:
            if port not in endpoint.async_inputs:
                problems.add(f"{label}: foreign source on {port} of a reset synchronizer")
            continue
        if port not in ("DI", "D"):
            problems.add(f"{label}: foreign source reaches {port}")
        elif bit not in tracer.launch and netlist.drivers.get(bit, ("",))[0] != "port" \
                and not pll_status(netlist, bit):
            problems.add(f"{label}: logic before the first flop")

    chained = 0
    for cell_name in sorted({e[0].cell for e in crossing.entries}):
        endpoint = tracer.by_cell[cell_name][0]
        label = netlist.cell_label(cell_name)
        for out_bit in bits_of(netlist.cells[cell_name], "Q"):
            loads = netlist.loads.get(out_bit, [])
            followers = [l for l in loads if l[1] in ("DI", "D") and
                         any(e.kind == "ff" for e in tracer.by_cell.get(l[0], []))]
            if reset_chain:
                same = [l for l in followers
                        if register_of(netlist.cell_label(l[0])) == crossing.register]
                if not same:
                    continue
                chained += 1
                if len(loads) != 1:
                    problems.add(f"{label}: reset stage feeds {len(loads)} loads, "
                                 "not the next stage alone")
                continue
            if len(loads) != 1 or len(followers) != 1:
                problems.add(f"{label}: first flop must feed the second flop alone "
                             f"({len(loads)} loads, {len(followers)} of them flop data inputs)")
                continue
            second = tracer.by_cell[followers[0][0]][0]
            if second.domain != endpoint.domain or second.negedge != endpoint.negedge:
                problems.add(f"{label}: second flop is on another clock or edge")
    if reset_chain and chained == 0:
        problems.add("reset synchronizer has a single stage")
    return sorted(problems)


def judge(netlist, tracer, crossing, allowed, related):
    pair = (crossing.source_domain, crossing.destination_domain)
    name = crossing.register.split(".")[-1]
    rule = next((r for r in allowed if r["from"].fullmatch(pair[0]) and r["to"].fullmatch(pair[1])
                 and any(r["pattern"].fullmatch(a) for a in sorted(crossing.aliases))), None)
    if rule is not None:
        rule["used"] += 1

    if pair in related or (pair[1], pair[0]) in related:
        crossing.mechanism = "related clocks, timed path"
        crossing.reason = related.get(pair) or related.get((pair[1], pair[0]))
        crossing.passed = True
        return

    if name.endswith("_meta") or (rule is not None and rule["kind"] == "pin"):
        crossing.problems = synchronizer_problems(netlist, tracer, crossing)
        if name.endswith("reset_meta"):
            crossing.mechanism = "reset synchronizer"
        elif rule is not None and rule["kind"] == "pin":
            crossing.mechanism = "input register and one more flop"
            crossing.reason = rule["reason"]
        else:
            crossing.mechanism = "two-flop synchronizer"
        sources = {e[4] for e in crossing.entries}
        if not name.endswith("reset_meta") and len(crossing.bits) > 1:
            if rule is None or rule["kind"] not in ("bus", "pin"):
                crossing.problems.append(f"{len(crossing.bits)} bits synchronized bit by bit "
                                         "with no entry in the allowed list")
            else:
                crossing.mechanism = "two-flop synchronizer per bit"
                crossing.reason = rule["reason"]
        elif len(sources) > len(crossing.bits) and not name.endswith("reset_meta"):
            crossing.problems.append("more than one source per synchronizer flop")
        crossing.passed = not crossing.problems
        return

    if rule is not None and rule["kind"] in ("held", "memory"):
        crossing.mechanism = {"held": "held word", "memory": "dual-clock memory read"}[rule["kind"]]
        crossing.reason = rule["reason"]
        crossing.passed = True
        return

    crossing.mechanism = "none"
    crossing.problems.append("no synchronizer and no entry in the allowed list")
    crossing.passed = False


def read_allowed(path):
    allowed, related = [], {}
    if not path:
        return allowed, related
    for row in read_csv(path, ("kind", "from", "to", "register", "reason")):
        if row["kind"] == "related":
            related[(row["from"], row["to"])] = row["reason"]
            continue
        if row["kind"] not in ("bus", "held", "memory", "pin"):
            raise NetlistError(f"{path}: unknown kind {row['kind']}")
        try:
            compiled = {column: re.compile(".*" if row[column] == "*" else row[column])
                        for column in ("from", "to", "register")}
        except re.error as error:
            raise NetlistError(f"{path}: bad pattern in {row}: {error}")
        allowed.append(dict(row, pattern=compiled["register"], used=0,
                            **{"from": compiled["from"], "to": compiled["to"]}))
    return allowed, related


# routed delays

def check_routed(report_path, bounds_path, clocks, crossings):
    results = []
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise NetlistError(f"cannot read {report_path}: {error}")
    if "critical_paths" not in report:
        raise NetlistError(f"{report_path} has no critical_paths section")
    bounds = {}
    for row in read_csv(bounds_path, ("from", "to", "bound_ns", "reason")):
        try:
            bounds[(row["from"], row["to"])] = (float(row["bound_ns"]), row["reason"])
        except ValueError:
            raise NetlistError(f"{bounds_path}: bound {row['bound_ns']} is not a number")

    # nextpnr names a clock by any one of the names of its net
    aliases = {}
    for bit, name in clocks.cache.items():
        for alias in clocks.netlist.names.get(bit, []):
            aliases[alias] = name

    def rename(label):
        edge, _, net = label.partition(" ")
        if not net:
            raise NetlistError(f"{report_path}: clock {label!r} has no edge")
        net = re.sub(r"^\$glbnet\$", "", net)
        name = aliases.get(net) or clocks.documented_name([net]) or net
        return f"{edge} {name}"

    seen_pairs = set()
    asynchronous = []
    cross = 0
    for path in report["critical_paths"]:
        if "from" not in path or "to" not in path or "path" not in path:
            raise NetlistError(f"{report_path}: critical path entry without from, to or path")
        if "<async>" in (path["from"], path["to"]):
            # pins and asynchronous resets; the clock plan gives them no bound
            asynchronous.append((path["from"], path["to"],
                                 sum(float(step["delay"]) for step in path["path"])))
            continue
        source, destination = rename(path["from"]), rename(path["to"])
        if source.split(" ", 1)[1] == destination.split(" ", 1)[1]:
            continue
        cross += 1
        try:
            delay = sum(float(step["delay"]) for step in path["path"])
        except (KeyError, TypeError, ValueError):
            raise NetlistError(f"{report_path}: path {source} -> {destination} has a bad step")
        seen_pairs.add((source.split(" ", 1)[1], destination.split(" ", 1)[1]))
        bound = bounds.get((source, destination))
        if bound is None:
            results.append((source, destination, delay, None, False, "no bound for this pair, worst path"))
        else:
            results.append((source, destination, delay, bound[0], delay <= bound[0], "worst path"))
    if cross == 0:
        raise NetlistError(f"{report_path} holds no cross-clock paths; run nextpnr with "
                           "--report and --detailed-timing-report on the whole design")

    # every routed net between two clocks, by its own delay
    if "detailed_net_timings" not in report:
        raise NetlistError(f"{report_path} has no detailed_net_timings; run nextpnr with "
                           "--detailed-timing-report")
    worst = {}
    for net in report["detailed_net_timings"]:
        source_event = net.get("event", "")
        for endpoint in net.get("endpoints", []):
            sink_event = endpoint.get("event", "")
            if " " not in source_event or " " not in sink_event:
                continue
            source, destination = rename(source_event), rename(sink_event)
            if source.split(" ", 1)[1] == destination.split(" ", 1)[1]:
                continue
            try:
                delay = max(float(value) for value in endpoint["delay"])
            except (KeyError, TypeError, ValueError):
                raise NetlistError(f"{report_path}: net {net.get('net')} has a bad delay")
            key = (source, destination)
            if key not in worst or delay > worst[key][0]:
                worst[key] = (delay, f"{net.get('net')} to {endpoint.get('cell')}")
    for (source, destination), (delay, where) in sorted(worst.items()):
        bound = bounds.get((source, destination))
        note = f"worst net {where}"
        if bound is None:
            results.append((source, destination, delay, None, False, "no bound for this pair, " + note))
        else:
            results.append((source, destination, delay, bound[0], delay <= bound[0], note))
    if crossings is not None:
        clocked = {(c.source_domain, c.destination_domain) for c in crossings
                   if c.source_domain not in ("pin", "pll lock", "clock as data", "logic")
                   and c.destination_domain != "clock control"}
        for pair in sorted(clocked - seen_pairs):
            results.append((pair[0], pair[1], None, None, False,
                            "crossing in the netlist with no routed path in the report"))
    for source, destination, delay in asynchronous:
        print(f"note routed {rename_async(source, rename)} -> {rename_async(destination, rename)}: "
              f"{delay:.2f} ns, asynchronous, not bounded")
    return results


def rename_async(label, rename):
    return label if label == "<async>" else rename(label)


# report

def write_report(path, netlist_path, clocks, crossings, routed, allowed, failures):
    lines = [f"# Clock crossings of {netlist_path}", "", "## Clock domains", "",
             "| Clock | Net | Source |", "|---|---|---|"]
    for name, (source, net) in sorted(clocks.sources.items()):
        lines.append(f"| {name} | {net} | {source} |")
    lines += ["", "## Crossings", "",
              "| Result | From | To | Mechanism | Destination | Bits | Sources | Reason or problem |",
              "|---|---|---|---|---|---|---|---|"]
    for c in crossings:
        if c.mechanism.startswith("related"):
            continue
        sources = ", ".join(sorted(c.source_registers)[:3])
        if len(c.source_registers) > 3:
            sources += f" and {len(c.source_registers) - 3} more"
        note = "; ".join(c.problems) if c.problems else c.reason
        lines.append(f"| {'pass' if c.passed else 'FAIL'} | {c.source_domain} | "
                     f"{c.destination_domain} | {c.mechanism} | {c.register} | {len(c.bits)} | "
                     f"{sources} | {note} |")
    lines += ["", "## Related clocks", "",
              "| From | To | Destination | Bits | Sources |", "|---|---|---|---|---|"]
    for c in crossings:
        if c.mechanism.startswith("related"):
            sources = ", ".join(sorted(c.source_registers)[:3])
            if len(c.source_registers) > 3:
                sources += f" and {len(c.source_registers) - 3} more"
            lines.append(f"| {c.source_domain} | {c.destination_domain} | {c.register} | "
                         f"{len(c.bits)} | {sources} |")
    unused = [r for r in allowed if not r["used"]]
    if unused:
        lines += ["", "## Allowed entries with no crossing", ""]
        lines += [f"* {r['kind']} {r['from'].pattern} to {r['to'].pattern}: `{r['register']}`"
                  for r in unused]
    if routed is not None:
        lines += ["", "## Routed delays", "", "| Result | From | To | Delay (ns) | Bound (ns) | Note |",
                  "|---|---|---|---|---|---|"]
        for source, destination, delay, bound, ok, note in routed:
            shown = "-" if delay is None else f"{delay:.2f}"
            limit = "-" if bound is None else f"{bound:.2f}"
            lines.append(f"| {'pass' if ok else 'FAIL'} | {source} | {destination} | {shown} | "
                         f"{limit} | {note} |")
    lines += ["", "## Other failures", ""] + ([f"* {f}" for f in failures] or ["none"])
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--allow")
    parser.add_argument("--clocks")
    parser.add_argument("--out")
    parser.add_argument("--routed")
    parser.add_argument("--bounds")
    args = parser.parse_args()
    if bool(args.routed) != bool(args.bounds):
        parser.error("--routed and --bounds go together")

    passed = failed = 0
    try:
        netlist = Netlist(args.netlist)
        clocks = Clocks(netlist, read_clock_map(args.clocks))
        allowed, related = read_allowed(args.allow)
        tracer = Tracer(netlist, clocks)
        crossings = classify(netlist, tracer, allowed, related)
        routed = None
        if args.routed:
            routed = check_routed(args.routed, args.bounds, clocks, crossings)
    except NetlistError as error:
        print(f"FAIL {error}")
        print("0 passed, 1 failed")
        return 1

    failures = list(clocks.problems)

    for c in crossings:
        status = "ok  " if c.passed else "FAIL"
        note = "; ".join(c.problems) if c.problems else c.mechanism
        print(f"{status} {c.source_domain} -> {c.destination_domain} {c.register} "
              f"({len(c.bits)} bits): {note}")
        if c.passed:
            passed += 1
        else:
            failed += 1
    for source, destination, delay, bound, ok, note in routed or []:
        shown = "no path" if delay is None else f"{delay:.2f} ns"
        limit = "no bound" if bound is None else f"bound {bound:.2f} ns"
        print(f"{'ok  ' if ok else 'FAIL'} routed {source} -> {destination}: {shown}, {limit} ({note})")
        passed, failed = passed + ok, failed + (not ok)
    for failure in failures:
        print(f"FAIL {failure}")
        failed += 1
    if args.out:
        write_report(args.out, args.netlist, clocks, crossings, routed, allowed, failures)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
