#!/usr/bin/env python3
# ============================================================================
# crossings.py    Clock crossings of the routed design and their bounds
# ============================================================================

import argparse
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from timing_check import clock_names  # noqa: E402

sys.setrecursionlimit(100000)

ASYNC = "<async>"

# ----------------------------------------------------------------------------
# Cell timing model
# ----------------------------------------------------------------------------
# Clocked inputs and outputs of each sequential cell type, by clock pin. Other
# pins of these cells are not data.

FF_PORTS = {"CLK": ({"DI", "M", "CE", "LSR"}, {"Q"})}
IOLOGIC_PORTS = {"CLK": ({"TXDATA0", "TXDATA1", "TXDATA2", "TXDATA3", "TXDATA4", "TXDATA5",
                          "TXDATA6", "TSDATA0", "TSDATA1", "CE", "LSR", "MOVE", "LOADN",
                          "DIRECTION"},
                         {"RXDATA0", "RXDATA1", "RXDATA2", "RXDATA3", "RXDATA4", "RXDATA5",
                          "RXDATA6", "INFF", "CFLAG"})}
RAM_PORT = re.compile(r"^(DI|AD|DO|CS)([AB])\d+$|^(CE|OCE|WE|RST)([AB])$")
LUTRAM_WRITE = ("WD", "WAD0", "WAD1", "WAD2", "WAD3", "WRE")

COMBINATIONAL = {"TRELLIS_COMB", "TRELLIS_RAMW"}
CLOCK_CELLS = {"DCCA", "TRELLIS_ECLKBUF", "ECLKBRIDGECS", "DCSC", "GSR"}

# Sinks that belong to no clock of their own: the edge-clock start-up controls
CLOCK_CONTROLS = {("CLKDIVF", "RST"), ("ECLKSYNCB", "STOP")}

# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------
# Bound of each rule in destination periods, None where safety rests on the
# protocol and the delay is printed only. A Gray pointer is bounded by the
# shorter of its launch and capture periods.

RULES = {
    "gray pointer":   (1.0,  "Gray code, delay and bit skew below the shorter period"),
    "fifo memory":    (None, "read only behind the synchronized write pointer"),
    "queue table":    (None, "used reads 5 us from every write, section 10.4"),
    "bridge payload": (2.0,  "held while the toggle crosses, delay below two periods"),
    "synchronizer":   (1.0,  "two-flop synchronizer, delay below one period"),
    "reset release":  (1.0,  "asynchronous assert, two-flop release"),
    "reset request":  (None, "asynchronous assert, released behind its synchronized cause"),
    "clock start":    (None, "changed only while the edge clock is stopped, section 8.1"),
}


class CrossingError(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, path):
        try:
            design = json.loads(Path(path).read_text())
        except (OSError, ValueError) as error:
            raise CrossingError(f"{path}: cannot read ({error})")
        modules = design.get("modules", {})
        if len(modules) != 1:
            raise CrossingError(f"{path}: expected one flattened module, found {len(modules)}")
        module = next(iter(modules.values()))
        self.cells = module["cells"]
        self.clocks = clock_names(module)

        self.names = {}
        for name, net in sorted(module["netnames"].items(), key=lambda item: len(item[0])):
            for bit in net["bits"]:
                if isinstance(bit, int):
                    self.names.setdefault(bit, name)

        self.driver = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell.get("connections", {}).items():
                bits = [bit for bit in bits if isinstance(bit, int)]
                if len(bits) > 1:
                    raise CrossingError(f"cell {name} port {port} is not split into bits")
                if bits and directions.get(port) == "output":
                    self.driver[bits[0]] = (name, port)

        self.module_of_prefix = {}
        flops = defaultdict(Counter)
        for name, cell in self.cells.items():
            source = self.own_source(name)
            if not source:
                continue
            prefix = name
            while "." in prefix:
                prefix = prefix.rsplit(".", 1)[0]
                flops[prefix][source] += 1
        for prefix, sources in flops.items():
            self.module_of_prefix[prefix] = sources.most_common(1)[0][0]

    def net(self, cell, port):
        bits = [bit for bit in self.cells[cell]["connections"].get(port, []) if isinstance(bit, int)]
        return bits[0] if bits else None

    def net_name(self, bit):
        return self.names.get(bit, f"net{bit}")

    def own_source(self, cell):
        for part in self.cells[cell].get("attributes", {}).get("src", "").split("|"):
            path = part.split(":")[0]
            if path.startswith("rtl/"):
                return path
        return ""

    def source_file(self, cell):
        """RTL file of a cell. Memories and some registers carry only the
        file of the library that mapped them, so the file that most cells of
        the enclosing instance come from stands in."""
        own = self.own_source(cell)
        if own:
            return own
        prefix = cell
        while "." in prefix:
            prefix = prefix.rsplit(".", 1)[0]
            if prefix in self.module_of_prefix:
                return self.module_of_prefix[prefix]
        return ""


def clock_domain(net, clocks):
    """Clock of the specification for a clock net, else the net's own name."""
    if net in clocks:
        return clocks[net]
    net = net[len("$glbnet$"):] if net.startswith("$glbnet$") else net
    return clocks.get(net, net.split("$")[0])


def domain_of(netlist, bit):
    return clock_domain(netlist.net_name(bit), netlist.clocks)


# ----------------------------------------------------------------------------
# Clock of each cell pin
# ----------------------------------------------------------------------------

def clocked_ports(netlist, name):
    """(inputs, outputs) of a cell, each as port -> clock domain."""
    cell = netlist.cells[name]
    kind = cell["type"]
    inputs, outputs = {}, {}

    def clock(port):
        bit = netlist.net(name, port)
        return None if bit is None else domain_of(netlist, bit)

    def assign(table):
        for clock_port, (clocked_in, clocked_out) in table.items():
            domain = clock(clock_port)
            if domain is None:
                continue
            inputs.update({port: domain for port in clocked_in})
            outputs.update({port: domain for port in clocked_out})

    if kind == "TRELLIS_FF":
        assign(FF_PORTS)
    elif kind in ("IOLOGIC", "SIOLOGIC"):
        assign(IOLOGIC_PORTS)
    elif kind == "DP16KD":
        # In the 36-bit mode every data input belongs to the write port A and
        # every data output to the read port B.
        wide = int(cell["parameters"].get("DATA_WIDTH_A", "0"), 2) == 36
        for port in cell["connections"]:
            match = RAM_PORT.match(port)
            if not match:
                continue
            side = match.group(2) or match.group(4)
            if wide and port.startswith("DI"):
                side = "A"
            elif wide and port.startswith("DO"):
                side = "B"
            domain = clock("CLK" + side)
            if domain is None:
                continue
            (outputs if port.startswith("DO") else inputs)[port] = domain
    elif kind == "TRELLIS_COMB" and cell["parameters"].get("MODE") == "DPRAM":
        domain = clock("WCK")
        if domain is not None:
            inputs.update({port: domain for port in LUTRAM_WRITE})
            outputs["F"] = domain
    return inputs, outputs


def is_ram(netlist, name):
    cell = netlist.cells[name]
    return cell["type"] == "DP16KD" or (cell["type"] == "TRELLIS_COMB"
                                        and cell["parameters"].get("MODE") == "DPRAM")


class Tracer:
    """Launch points behind each net, through combinational cells."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.clocked = {name: clocked_ports(netlist, name) for name in netlist.cells}
        self.memo = {}

    def launches(self, bit, stack=()):
        """Set of (cell, port, domain, through logic) launching onto a net."""
        if bit in self.memo:
            return self.memo[bit]
        if bit in stack:
            raise CrossingError(f"combinational loop at net {self.netlist.net_name(bit)}")
        found = set()
        driver = self.netlist.driver.get(bit)
        if driver is not None:
            name, port = driver
            cell = self.netlist.cells[name]
            kind = cell["type"]
            clocked_in, clocked_out = self.clocked[name]
            if port in clocked_out:
                found.add((name, port, clocked_out[port], False))
            # A LUT RAM output is launched by its write clock and is also a
            # function of its read address.
            if kind in COMBINATIONAL:
                for in_port, in_bits in cell["connections"].items():
                    if cell["port_directions"].get(in_port) != "input":
                        continue
                    if in_port in clocked_in or in_port == "WCK":
                        continue
                    for in_bit in in_bits:
                        if isinstance(in_bit, int):
                            for launch in self.launches(in_bit, stack + (bit,)):
                                found.add(launch[:3] + (True,))
            elif port not in clocked_out and kind not in CLOCK_CELLS:
                found.add((name, port, ASYNC, False))
        self.memo[bit] = frozenset(found)
        return self.memo[bit]


# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

def read_arrivals(path, clocks):
    """(cell, port) -> [(capture domain, min, max)] in ns. The report gives a
    net one launch clock even when several launch onto it, so the launch is
    not kept and a crossing takes the longest arrival at its sink."""
    try:
        report = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise CrossingError(f"{path}: cannot read ({error})")
    if "detailed_net_timings" not in report:
        raise CrossingError(f"{path}: no detailed_net_timings (nextpnr --detailed-timing-report)")
    arrivals = defaultdict(list)
    for net in report["detailed_net_timings"]:
        for endpoint in net["endpoints"]:
            delay = [float(value) for value in endpoint["delay"]]
            capture = ASYNC if endpoint["event"] == ASYNC else clock_domain(endpoint["event"].split()[-1], clocks)
            arrivals[(endpoint["cell"], endpoint["port"])].append((capture, min(delay), max(delay)))
    return arrivals


def read_frequencies(path, clocks):
    """Clock frequency in MHz by domain, from the constraints nextpnr derived."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CrossingError(f"{path}: cannot read ({error})")
    frequencies = {}
    for match in re.finditer(r"Derived frequency constraint of ([0-9.]+) MHz for net (\S+)", text):
        frequencies.setdefault(clock_domain(match.group(2), clocks), float(match.group(1)))
    for match in re.finditer(r"constraining clock net '([^']+)' to ([0-9.]+) MHz", text):
        frequencies.setdefault(clock_domain(match.group(1), clocks), float(match.group(2)))
    if not frequencies:
        raise CrossingError(f"{path}: no clock constraints found")
    return frequencies


# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

def find_crossings(netlist, tracer):
    """Every sink pin whose launches include another clock, with those launches."""
    crossings = []
    for name, cell in sorted(netlist.cells.items()):
        inputs = tracer.clocked[name][0]
        for port, bits in sorted(cell["connections"].items()):
            if cell["port_directions"].get(port) != "input":
                continue
            control = (cell["type"], port) in CLOCK_CONTROLS
            if port not in inputs and not control:
                continue
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                sink_domain = "edge clock" if control else inputs[port]
                foreign = [launch for launch in tracer.launches(bit) if launch[2] != sink_domain]
                if foreign:
                    crossings.append({"sink": name, "port": port, "domain": sink_domain,
                                      "launches": sorted(foreign)})
    return crossings


def prefix(name):
    return name.rsplit(".", 1)[0] if "." in name else ""


def instance(netlist, name):
    """Hierarchical instance of a cell. Synthesis names a cell after a net it
    drives, which can be an alias in the parent, so the nets it drives and
    then its data input are asked when the cell name is at the top."""
    for port in (None, "Q", "F", "M", "DI"):
        bit = netlist.net(name, port) if port else None
        label = prefix(name) if port is None else (prefix(netlist.net_name(bit)) if bit is not None else "")
        if label:
            return label
    return "(top)"


def register(netlist, name):
    bit = netlist.net(name, "Q")
    label = netlist.net_name(bit) if bit is not None else name
    return re.sub(r"(\[\d+\])+$", "", label)


def classify(netlist, crossing):
    """Rule and group of one crossing sink, or None when no rule covers it."""
    sink = crossing["sink"]
    port = crossing["port"]
    sink_file = netlist.source_file(sink)
    sink_type = netlist.cells[sink]["type"]
    launches = crossing["launches"]
    sources = sorted({launch[0] for launch in launches})
    source_files = {netlist.source_file(source) for source in sources}
    through_logic = any(launch[3] for launch in launches)
    all_flops = all(netlist.cells[source]["type"] == "TRELLIS_FF" for source in sources)
    all_async = all(launch[2] == ASYNC for launch in launches)
    group = (instance(netlist, sink), crossing["domain"])

    if (sink_file.endswith("async_fifo.sv") and sink_type == "TRELLIS_FF" and port in ("M", "DI")
            and source_files == {sink_file} and all_flops and not through_logic):
        return "gray pointer", group

    if all(is_ram(netlist, source) for source in sources):
        if source_files == {"rtl/common/async_fifo.sv"}:
            return "fifo memory", group
        if source_files == {"rtl/queue/chunk_queue.sv"}:
            return "queue table", (instance(netlist, sources[0]), crossing["domain"])

    if (sink_file.endswith("sync_bit.sv") and sink_type == "TRELLIS_FF" and port in ("M", "DI")
            and len(sources) == 1 and not through_logic):
        return "synchronizer", group

    # Synthesis copies some held registers with their enable in a LUT, so a
    # payload may reach its capture register through logic.
    bridge = {"ctl_clk": {"rtl/ctl/bus_bridge_target.sv"}}.get(crossing["domain"], {"rtl/ctl/bus_bridge.sv"})
    if all_flops and source_files == bridge and sink_type == "TRELLIS_FF":
        return "bridge payload", group

    if sink_file.endswith("reset_sync.sv") and port == "LSR":
        return "reset release", group

    if sink_file.endswith("supervisor.sv") and port == "LSR" and all_async:
        return "reset request", group

    control = (sink_type, port) in CLOCK_CONTROLS
    gearbox = sink_type in ("IOLOGIC", "SIOLOGIC") and port == "LSR"
    if (control or gearbox) and all_flops and not through_logic:
        return "clock start", ("edge clock controls", crossing["domain"])

    return None


def dual_clock_rams(netlist):
    """Block RAMs written on one clock and read on another, with their rule."""
    found = []
    for name, cell in sorted(netlist.cells.items()):
        if cell["type"] != "DP16KD":
            continue
        clocks = sorted({domain_of(netlist, netlist.net(name, port))
                         for port in ("CLKA", "CLKB") if netlist.net(name, port) is not None})
        if len(clocks) > 1:
            source = netlist.source_file(name)
            rule = ("fifo memory" if source.endswith("async_fifo.sv") else
                    "queue table" if source.endswith("chunk_queue.sv") else None)
            found.append((name, clocks, rule))
    return found


def evaluate(netlist, crossings, arrivals, frequencies):
    groups = defaultdict(list)
    uncovered = []
    for crossing in crossings:
        rule = classify(netlist, crossing)
        if rule is None:
            uncovered.append(crossing)
        else:
            groups[rule].append(crossing)

    rows = [judge(rule, where, domain, members, arrivals, frequencies)
            for (rule, (where, domain)), members in sorted(groups.items())]
    return rows, uncovered


def judge(rule, where, domain, members, arrivals, frequencies):
    """Row of one crossing group, with its delay and skew against its bound."""
    limit, reason = RULES[rule]
    figures, missing = [], 0
    for crossing in members:
        timed = [(low, high) for capture, low, high in arrivals.get((crossing["sink"], crossing["port"]), [])
                 if capture in (domain, ASYNC) or domain == "edge clock"]
        if timed:
            figures.extend(timed)
        elif not all(launch[2] == ASYNC for launch in crossing["launches"]):
            missing += 1
    longest = max((high for _, high in figures), default=None)
    skew = (max(high for _, high in figures) - min(low for low, _ in figures)) if figures else None
    sources = sorted({launch[2] for crossing in members for launch in crossing["launches"]})

    # A Gray pointer changes once in every launch cycle, so its skew must
    # stay inside the launch period as well as the capture period.
    bounding = [domain] + (sources if rule == "gray pointer" else [])
    unknown = [name for name in bounding if name not in frequencies]
    period = None if unknown else min(1000.0 / frequencies[name] for name in bounding)

    notes = []
    if missing and limit is not None:
        notes.append(f"{missing} sinks missing from the timing report")
    if limit is not None and unknown:
        notes.append(f"no frequency for {','.join(unknown)}")
    if limit is not None and period is not None and longest is not None and longest >= limit * period:
        notes.append(f"delay {longest:.2f} ns over {limit:g} x {period:.2f} ns")
    if rule == "gray pointer" and period is not None and skew is not None and skew >= period:
        notes.append(f"skew {skew:.2f} ns over {period:.2f} ns")
    through_logic = sum(any(launch[3] for launch in crossing["launches"]) for crossing in members)
    if through_logic and not notes and rule == "bridge payload":
        reason += f", {through_logic} through logic"
    return {
        "rule": rule, "where": where, "to": domain, "bits": len(members),
        "from": ",".join(sources),
        "delay": longest, "skew": skew if rule == "gray pointer" else None,
        "bound": None if limit is None or period is None else limit * period,
        "verdict": "FAIL" if notes else "PASS", "note": "; ".join(notes) or reason,
    }


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

def number(value):
    return "-" if value is None else f"{value:.2f}"


def write_table(rows, rams, uncovered, netlist, out):
    lines = [f"{'rule':<15} {'instance':<44} {'from':<16} {'to':<10} {'bits':>4} "
             f"{'delay':>6} {'skew':>6} {'bound':>6} {'verdict':<7} note"]
    for row in rows:
        lines.append(f"{row['rule']:<15} {row['where']:<44} {row['from']:<16} {row['to']:<10} "
                     f"{row['bits']:>4} {number(row['delay']):>6} {number(row['skew']):>6} "
                     f"{number(row['bound']):>6} {row['verdict']:<7} {row['note']}")

    # A block RAM instantiated in a generate loop is counted with the
    # instance that holds the loop.
    ram_groups = defaultdict(list)
    for name, clocks, rule in rams:
        owner = name
        while "." in owner:
            owner = owner.rsplit(".", 1)[0]
            if owner in netlist.module_of_prefix and not owner.endswith("]"):
                break
        ram_groups[(rule, owner, tuple(clocks))].append(name)
    for (rule, where, clocks), names in sorted(ram_groups.items(), key=lambda item: str(item[0])):
        verdict = "PASS" if rule else "FAIL"
        note = RULES[rule][1] if rule else "dual-clock block RAM of no known structure"
        lines.append(f"{(rule or 'block RAM'):<15} {where:<44} {clocks[0]:<16} {clocks[1]:<10} "
                     f"{len(names):>4} {'-':>6} {'-':>6} {'-':>6} {verdict:<7} {note} (block RAMs)")

    unmatched = defaultdict(list)
    for crossing in uncovered:
        sources = sorted({register(netlist, launch[0]) if netlist.cells[launch[0]]["type"] == "TRELLIS_FF"
                          else f"{launch[0]}.{launch[1]}" for launch in crossing["launches"]})
        domains = ",".join(sorted({launch[2] for launch in crossing["launches"]}))
        logic = " through logic" if any(launch[3] for launch in crossing["launches"]) else ""
        key = (register(netlist, crossing["sink"]) + "." + crossing["port"], domains, crossing["domain"], logic)
        unmatched[key].append(sources)
    for (sink, source_domains, domain, logic), members in sorted(unmatched.items()):
        sources = sorted({source for group in members for source in group})
        shown = ", ".join(sources[:3]) + (f" and {len(sources) - 3} more" if len(sources) > 3 else "")
        lines.append(f"{'UNCOVERED':<15} {sink:<44} {source_domains:<16} {domain:<10} "
                     f"{len(members):>4} {'-':>6} {'-':>6} {'-':>6} {'FAIL':<7} from {shown}{logic}")

    lines.append("Delays in ns from the launching clock edge, the longest arrival at the sinks, "
                 "clock-network delay not modelled.")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if out:
        Path(out).parent.mkdir(parents=True, exist_ok=True)
        Path(out).write_text("# Generated by flow/crossings.py\n" + text)


def main(argv):
    parser = argparse.ArgumentParser(description="List and bound the clock crossings of a routed design")
    parser.add_argument("--netlist", required=True, help="routed JSON written by nextpnr --write")
    parser.add_argument("--report", required=True, help="nextpnr --report with --detailed-timing-report")
    parser.add_argument("--log", required=True, help="nextpnr log, for the clock frequencies")
    parser.add_argument("--output", help="copy of the table")
    args = parser.parse_args(argv)

    try:
        netlist = Netlist(args.netlist)
        tracer = Tracer(netlist)
        arrivals = read_arrivals(args.report, netlist.clocks)
        frequencies = read_frequencies(args.log, netlist.clocks)
        crossings = find_crossings(netlist, tracer)
        rows, uncovered = evaluate(netlist, crossings, arrivals, frequencies)
        rams = dual_clock_rams(netlist)
    except CrossingError as error:
        print(f"crossings: FAIL: {error}")
        return 1

    write_table(rows, rams, uncovered, netlist, args.output)
    if not rows and not rams:
        print("crossings: FAIL: no clock crossing found")
        return 1
    failed = uncovered or any(row["verdict"] != "PASS" for row in rows) or any(rule is None for _, _, rule in rams)
    print(f"crossings: {'FAIL' if failed else 'PASS'}: {len(rows)} groups, {len(rams)} dual-clock block RAMs, "
          f"{len(uncovered)} uncovered sinks")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
