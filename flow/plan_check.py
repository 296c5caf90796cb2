#!/usr/bin/env python3
# ============================================================================
# plan_check.py    Pin and clock plan against a routed run
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import pin_check  # noqa: E402
import pin_table  # noqa: E402

# Frequency tolerance of nextpnr's derived clock constraints, which it
# rounds to whole picoseconds (140 MHz comes out as 140.017)
REPORT_TOLERANCE = 0.001

# Range of the ECP5 PLL's oscillator and phase detector, as ecppll uses them
VCO_RANGE = (400.0, 800.0)
PFD_RANGE = (3.125, 400.0)

PLL_OUTPUTS = ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3")
PLL_WORDS = ("CLKI_DIV", "CLKFB_DIV", "CLKOP_DIV", "CLKOS_DIV", "CLKOS2_DIV", "CLKOS3_DIV")
BUFFERS = {"TRELLIS_ECLKBUF": "ECLKI", "DCCA": "CLKI"}

# Gearing primitives named in the clock table, as the packer configures them
GEARBOXES = {"IDDRX2F": ("IDDRXN.MODE", "IDDRX2"), "ODDRX2F": ("ODDRXN.MODE", "ODDRX2")}


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Documents
# ----------------------------------------------------------------------------

RULE = re.compile(r"^=+( +=+)*\s*$")


def simple_tables(lines):
    """Every rST simple table in lines, as rows of cell texts. A row whose
    first cell is empty continues the row above it."""
    tables = []
    i = 0
    while i < len(lines):
        if not RULE.match(lines[i]):
            i += 1
            continue
        spans = [match.span() for match in re.finditer(r"=+", lines[i])]
        starts = [start for start, _ in spans]
        rules = [i]
        j = i + 1
        while j < len(lines) and len(rules) < 3:
            if RULE.match(lines[j]):
                rules.append(j)
            elif not lines[j].strip():
                break
            j += 1
        if len(rules) < 3:
            i = j
            continue

        def cells(text):
            return [text[start:(starts[k + 1] if k + 1 < len(starts) else None)].strip()
                    for k, start in enumerate(starts)]

        header = cells(lines[rules[0] + 1])
        rows = []
        for text in lines[rules[1] + 1:rules[2]]:
            row = cells(text)
            if rows and not row[0]:
                rows[-1] = [f"{old} {new}".strip() for old, new in zip(rows[-1], row)]
            else:
                rows.append(row)
        tables.append((header, rows))
        i = rules[2] + 1
    return tables


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read {path} ({error})")


def read_pin_table(path):
    tables = simple_tables(read_text(path).splitlines())
    if len(tables) != 1:
        raise CheckError(f"{path}: expected one table, found {len(tables)}")
    header, rows = tables[0]
    wanted = ["Ball", "Complement", "Bank", "PIO", "Port", "Direction", "I/O standard", "Function"]
    if header != wanted:
        raise CheckError(f"{path}: columns {header}, expected {wanted}")
    pins = {}
    for ball, partner, bank, pio, port, direction, standard, function in rows:
        bit = port.split("/")[0]
        if bit in pins:
            raise CheckError(f"{path}: port {bit} listed twice")
        pins[bit] = {"ball": ball, "complement": partner, "bank": bank, "pio": pio,
                     "direction": direction, "standard": standard, "function": function}
    return pins


def read_clock_plan(path):
    """Rows of the clock table of the section titled Clocks, and the local
    reference frequency stated there."""
    lines = read_text(path).splitlines()
    heading = re.compile(r"^\d+ \S")
    starts = [i for i, line in enumerate(lines)
              if heading.match(line) and i + 1 < len(lines) and re.match(r"^=+$", lines[i + 1])]
    section = [i for i in starts if re.fullmatch(r"\d+ Clocks", lines[i])]
    if len(section) != 1:
        raise CheckError(f"{path}: no single section titled Clocks")
    first = section[0]
    last = min([i for i in starts if i > first] or [len(lines)])
    body = lines[first + 2:last]

    reference = re.search(r"local reference is an? ([0-9.]+) MHz", " ".join(body))
    if not reference:
        raise CheckError(f"{path}: the Clocks section states no local reference frequency")
    tables = [table for table in simple_tables(body) if table[0][:3] == ["Clock", "Frequency", "Source"]]
    if not tables:
        raise CheckError(f"{path}: the Clocks section has no table of clocks")
    plan = []
    for row in tables[0][1]:
        frequency = re.fullmatch(r"([0-9.]+) MHz", row[1])
        if not frequency:
            raise CheckError(f"{path}: clock {row[0]}: unparsed frequency '{row[1]}'")
        plan.append({"clock": row[0], "mhz": float(frequency.group(1)), "source": row[2],
                     "logic": row[3] if len(row) > 3 else ""})
    return plan, float(reference.group(1))


# ----------------------------------------------------------------------------
# Routed design
# ----------------------------------------------------------------------------

class Design:
    def __init__(self, path):
        try:
            design = json.loads(read_text(path))
        except ValueError as error:
            raise CheckError(f"cannot read {path} ({error})")
        modules = design.get("modules", {})
        if len(modules) != 1:
            raise CheckError(f"{path}: expected one flattened module, found {len(modules)}")
        module = next(iter(modules.values()))
        self.path = path
        self.ports = module["ports"]
        self.cells = module["cells"]
        self.nets = {}
        for name, net in module["netnames"].items():
            for bit in net["bits"]:
                if isinstance(bit, int):
                    self.nets.setdefault(name, bit)
        self.driver = {}
        self.sinks = {}
        for name, cell in self.cells.items():
            for port, bits in cell.get("connections", {}).items():
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if cell.get("port_directions", {}).get(port) == "output":
                        self.driver[bit] = (name, port)
                    else:
                        self.sinks.setdefault(bit, []).append((name, port))

    def bit(self, cell, port):
        bits = [bit for bit in self.cells[cell]["connections"].get(port, []) if isinstance(bit, int)]
        return bits[0] if bits else None

    def source(self, cell, port):
        """Driver of an input pin, looked through clock buffers."""
        bit = self.bit(cell, port)
        while bit in self.driver:
            name, pin = self.driver[bit]
            kind = self.cells[name]["type"]
            if kind not in BUFFERS:
                return name, pin
            bit = self.bit(name, BUFFERS[kind])
        return None

    def of_type(self, kind):
        return [name for name, cell in self.cells.items() if cell["type"] == kind]

    def port_cell(self, bit_name):
        """The I/O cell of one port bit, found by the pad net it drives."""
        match = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", bit_name)
        port = self.ports.get(match.group(1)) if match else None
        if port is None:
            return None
        index = int(match.group(2) or 0)
        if index >= len(port["bits"]):
            return None
        pad = port["bits"][index]
        for name in self.of_type("TRELLIS_IO"):
            if self.bit(name, "B") == pad:
                return name
        return None

    def port_bits(self):
        names = []
        for port, info in self.ports.items():
            width = len(info["bits"])
            names += [port] if width == 1 else [f"{port}[{i}]" for i in range(width)]
        return names


def location(cell):
    bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
    match = re.fullmatch(r"X(\d+)/Y(\d+)/(\w+)", bel)
    if not match:
        raise CheckError(f"cell without placement ({bel or 'no NEXTPNR_BEL'})")
    return int(match.group(1)), int(match.group(2)), match.group(3)


def number(value):
    """A parameter as nextpnr writes it: decimal text or a bit string."""
    text = str(value).strip()
    if re.fullmatch(r"[01]{32}", text):
        return int(text, 2)
    return int(float(text))


# ----------------------------------------------------------------------------
# Bitstream configuration
# ----------------------------------------------------------------------------

def read_textcfg(path):
    """Settings of each tile or tile group, keyed by every tile name in it."""
    tiles = {}
    current = None
    for line in read_text(path).splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] in (".tile", ".tile_group"):
            current = {}
            for name in words[1:]:
                tiles[name] = current
        elif words[0] in ("enum:", "word:") and current is not None and len(words) >= 3:
            current[words[1]] = words[2]
    if not tiles:
        raise CheckError(f"{path}: no tile settings")
    return tiles


def tile_setting(tiles, pattern, key):
    found = [settings[key] for name, settings in tiles.items() if re.fullmatch(pattern, name) and key in settings]
    return found[0] if len(set(found)) == 1 else None


def pio_tile_pattern(x, y, pio, right_column):
    """Tile that holds a PIO's settings, after nextpnr's ECP5 bitstream writer."""
    if y == 0:
        return rf"MIB_R0C{x + (pio == 'PIOB')}:PIOT\d.*"
    if x in (0, right_column):
        side = "L" if x == 0 else "R"
        return rf"MIB_R{y + 1}C{x}:PIC{side}1.*"
    return rf"MIB_R{y}C{x}:PICB\d.*"


# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

def check_pins(pins, design, tiles, lpf_path, iodb_path):
    problems = []
    balls = pin_check.load_package(iodb_path)
    right_column = max(site["col"] for site in balls.values())
    locate, iobuf, _, errors = pin_check.parse_lpf(lpf_path)
    problems += [f"LPF: {error}" for error in errors]

    ports = design.port_bits()
    for bit in sorted(set(ports) - set(pins)):
        problems.append(f"{bit}: port of the routed design, missing from the pin table")
    for bit in sorted(set(pins) - set(ports)):
        problems.append(f"{bit}: in the pin table, not a port of the routed design")
    for bit in sorted(set(locate) - set(pins)):
        problems.append(f"{bit}: located in the LPF, missing from the pin table")

    vccio = {}
    for bit in sorted(set(pins) & set(ports)):
        row = pins[bit]
        standard = row["standard"]
        direction = "OUTPUT" if row["direction"].startswith("out") else "INPUT"

        # constraints
        if locate.get(bit, (None,))[0] != row["ball"]:
            problems.append(f"{bit}: LPF site {locate.get(bit, ('none',))[0]}, pin table {row['ball']}")
        if iobuf.get(bit, {}).get("IO_TYPE") != standard:
            problems.append(f"{bit}: LPF IO_TYPE {iobuf.get(bit, {}).get('IO_TYPE')}, pin table {standard}")

        # package
        site = balls.get(row["ball"])
        if site is None:
            problems.append(f"{bit}: ball {row['ball']} is no I/O ball of the package")
            continue
        partner = pin_check.complement(balls, site) if standard == "LVDS" else None
        if str(site["bank"]) != row["bank"]:
            problems.append(f"{bit}: ball {row['ball']} is in bank {site['bank']}, pin table says {row['bank']}")
        if (partner["ball"] if partner else "") != row["complement"]:
            problems.append(f"{bit}: complement {partner['ball'] if partner else 'none'}, "
                            f"pin table {row['complement'] or 'none'}")
        if pin_table.pio_name(site, partner, right_column) != row["pio"]:
            problems.append(f"{bit}: PIO {pin_table.pio_name(site, partner, right_column)}, "
                            f"pin table {row['pio']}")

        # routed design
        name = design.port_cell(bit)
        if name is None:
            problems.append(f"{bit}: no I/O cell drives or reads its pad in the routed design")
            continue
        cell = design.cells[name]
        attributes, parameters = cell.get("attributes", {}), cell.get("parameters", {})
        try:
            x, y, pio = location(cell)
        except CheckError as error:
            problems.append(f"{bit}: {error}")
            continue
        if (y, x, pio) != (site["row"], site["col"], "PIO" + site["pio"]):
            problems.append(f"{bit}: placed at X{x}/Y{y}/{pio}, ball {row['ball']} is "
                            f"X{site['col']}/Y{site['row']}/PIO{site['pio']}")
        if attributes.get("LOC") != row["ball"]:
            problems.append(f"{bit}: routed LOC {attributes.get('LOC')}, pin table {row['ball']}")
        if attributes.get("IO_TYPE") != standard:
            problems.append(f"{bit}: routed IO_TYPE {attributes.get('IO_TYPE')}, pin table {standard}")
        if parameters.get("DIR") != direction:
            problems.append(f"{bit}: routed direction {parameters.get('DIR')}, pin table {row['direction']}")

        # bitstream
        base = tile_setting(tiles, pio_tile_pattern(x, y, pio, right_column), f"{pio}.BASE_TYPE")
        if base != f"{direction}_{standard}":
            problems.append(f"{bit}: bitstream {pio}.BASE_TYPE {base}, pin table {direction}_{standard}")
        if standard == "LVCMOS33":
            vccio.setdefault(site["bank"], set()).add("3V3")
        elif standard == "LVDS" and direction == "OUTPUT":
            vccio.setdefault(site["bank"], set()).add("2V5")

    for bank, wanted in sorted(vccio.items()):
        given = tile_setting(tiles, rf"MIB_R\d+C\d+:BANKREF{bank}", "BANK.VCCIO")
        if len(wanted) != 1 or given not in wanted:
            problems.append(f"bank {bank}: bitstream VCCIO {given}, its ports need {'/'.join(sorted(wanted))}")
    return problems


# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

class ClockTree:
    def __init__(self, design, tiles, pins, lpf_path, report):
        self.design = design
        self.tiles = tiles
        self.pins = pins
        _, _, self.port_mhz, _ = pin_check.parse_lpf(lpf_path)
        self.report = report
        self.problems = []
        self.used = set()
        self.letters = {}

    def fail(self, text):
        if text not in self.problems:
            self.problems.append(text)

    # frequencies
    def pll_dividers(self, name):
        """Dividers of a PLL, each compared with its bitstream word, which
        holds the divider less one."""
        cell = self.design.cells[name]
        dividers = {word: number(cell["parameters"][word]) for word in PLL_WORDS
                    if word in cell.get("parameters", {})}
        _, _, bel = location(cell)
        corner = re.fullmatch(r"EHXPLL_(\w+)", bel)
        pattern = rf"MIB_R\d+C\d+:PLL0_{corner.group(1) if corner else 'none'}"
        for word, value in dividers.items():
            bits = tile_setting(self.tiles, pattern, word)
            if bits is None or not re.fullmatch(r"[01]+", bits) or int(bits, 2) + 1 != value:
                self.fail(f"{name}: {word} {value} in the routed design, bitstream word {bits}")
        given = tile_setting(self.tiles, pattern, "FEEDBK_PATH")
        if given != cell["parameters"].get("FEEDBK_PATH"):
            self.fail(f"{name}: feedback {cell['parameters'].get('FEEDBK_PATH')} in the routed design, "
                      f"bitstream {given}")
        return dividers

    def mhz(self, cell_name, port):
        cell = self.design.cells[cell_name]
        kind = cell["type"]
        if kind == "TRELLIS_IO":
            pad = self.design.bit(cell_name, "B")
            ports = [bit for bit in self.design.port_bits() if self.design.port_cell(bit) == cell_name]
            if not ports or ("PORT", ports[0]) not in self.port_mhz:
                raise CheckError(f"{cell_name}: clock pad {pad} has no FREQUENCY PORT in the LPF")
            return self.port_mhz[("PORT", ports[0])]
        if kind == "ECLKSYNCB":
            return self.mhz(*self.input_source(cell_name, "ECLKI"))
        if kind == "CLKDIVF":
            divide = float(cell["parameters"].get("DIV", "0"))
            x, _, bel = location(cell)
            side = "L" if x == 0 else "R"
            given = tile_setting(self.tiles, r".*", f"CLKDIV_{side}{bel[-1]}.DIV")
            if given is None or float(given) != divide:
                self.fail(f"{cell_name}: DIV {divide:g} in the routed design, bitstream {given}")
            return self.mhz(*self.input_source(cell_name, "CLKI")) / divide
        if kind == "EHXPLLL":
            parameters = cell["parameters"]
            dividers = self.pll_dividers(cell_name)
            feedback = parameters.get("FEEDBK_PATH")
            if feedback not in PLL_OUTPUTS or self.design.source(cell_name, "CLKFB") != (cell_name, feedback):
                raise CheckError(f"{cell_name}: feedback is not taken from one of its own outputs")
            reference = self.mhz(*self.input_source(cell_name, "CLKI"))
            detector = reference / dividers["CLKI_DIV"]
            feedback_mhz = detector * dividers["CLKFB_DIV"]
            vco = feedback_mhz * dividers[f"{feedback}_DIV"]
            if not PFD_RANGE[0] <= detector <= PFD_RANGE[1]:
                self.fail(f"{cell_name}: phase detector at {detector:g} MHz, outside {PFD_RANGE}")
            if not VCO_RANGE[0] <= vco <= VCO_RANGE[1]:
                self.fail(f"{cell_name}: VCO at {vco:g} MHz, outside {VCO_RANGE}")
            if parameters.get(f"{port}_ENABLE", "ENABLED") == "DISABLED" and port != feedback:
                self.fail(f"{cell_name}: {port} is used but not enabled")
            return vco / dividers[f"{port}_DIV"]
        raise CheckError(f"{cell_name}: no clock source of type {kind}")

    def input_source(self, cell, port):
        source = self.design.source(cell, port)
        if source is None:
            raise CheckError(f"{cell}.{port} has no driver")
        return source

    # sources named in the clock table
    def resolve(self, row, known):
        terms = [term.strip() for term in row["source"].split(",")]
        first = terms[0]
        forwarded = re.fullmatch(r"forwarded pair on (\w+)", first)
        divided = re.fullmatch(r"CLKDIVF /(\d+) of (\w+)", first)
        pll = re.fullmatch(r"PLL (\w) from the reference", first)

        if forwarded:
            ports = [bit for bit, pin in self.pins.items() if forwarded.group(1) in pin["function"]]
            if len(ports) != 1:
                raise CheckError(f"{row['clock']}: {len(ports)} pins carry {forwarded.group(1)}")
            io = self.design.port_cell(ports[0])
            if io is None:
                raise CheckError(f"{row['clock']}: port {ports[0]} has no I/O cell")
            candidates = [(io, "O")]
        elif divided:
            if divided.group(2) not in known:
                raise CheckError(f"{row['clock']}: source clock {divided.group(2)} is not listed before it")
            candidates = [(name, "CDIVX") for name in self.design.of_type("CLKDIVF")
                          if self.design.source(name, "CLKI") == known[divided.group(2)]
                          and float(self.design.cells[name]["parameters"].get("DIV", 0)) == float(divided.group(1))]
        elif pll:
            ports = [bit for bit, pin in self.pins.items() if "reference" in pin["function"]]
            if len(ports) != 1:
                raise CheckError(f"{row['clock']}: {len(ports)} pins are named the reference")
            if not re.search(r"GPLL\d\w*_IN", self.pins[ports[0]]["function"]):
                self.fail(f"{ports[0]}: the reference is not on a PLL input ball")
            io = self.design.port_cell(ports[0])
            plls = [name for name in self.design.of_type("EHXPLLL")
                    if self.design.source(name, "CLKI") == (io, "O")]
            candidates = [(name, output) for name in plls for output in PLL_OUTPUTS
                          if self.design.bit(name, output) is not None]
        else:
            raise CheckError(f"{row['clock']}: unparsed source '{row['source']}'")

        for term in terms[1:]:
            if term != "ECLKSYNCB":
                raise CheckError(f"{row['clock']}: unparsed source term '{term}'")
            candidates = [(name, "ECLKO") for name in self.design.of_type("ECLKSYNCB")
                          if self.design.source(name, "ECLKI") in candidates]

        # the table's name picks one of several outputs of one PLL
        named = self.named_source(row["clock"])
        if len(candidates) > 1 and named in candidates:
            candidates = [named]
        if len(candidates) != 1:
            raise CheckError(f"{row['clock']}: {len(candidates)} cells match the source '{row['source']}'")
        driver = candidates[0]
        if named is not None and named != driver:
            self.fail(f"{row['clock']}: the net of that name comes from {named[0]}.{named[1]}, "
                      f"the table's source is {driver[0]}.{driver[1]}")
        # every clock output on the way counts as described
        step = driver
        while step is not None and step not in self.used:
            self.used.add(step)
            kind = self.design.cells[step[0]]["type"]
            if pll and kind == "EHXPLLL":
                self.letters.setdefault(pll.group(1), set()).add(step[0])
            step = self.design.source(step[0], "ECLKI") if kind == "ECLKSYNCB" else None
        return driver

    def named_source(self, clock):
        names = [name for name in self.design.nets if name == clock or name.endswith("." + clock)]
        if len(names) != 1:
            return None
        bit = self.design.nets[names[0]]
        return self.design.driver.get(bit)

    def check_logic(self, row, driver):
        for primitive, (key, value) in GEARBOXES.items():
            if primitive not in row["logic"]:
                continue
            gearboxes = [name for name in self.design.of_type("IOLOGIC")
                         if self.design.cells[name]["parameters"].get(key) == value]
            if not gearboxes:
                self.fail(f"{row['clock']}: no {primitive} in the routed design")
            for name in gearboxes:
                if self.design.source(name, "ECLK") != driver:
                    self.fail(f"{row['clock']}: {primitive} {name} takes its edge clock elsewhere")

    def check(self, plan, reference_mhz):
        ref_ports = [bit for bit, pin in self.pins.items() if "reference" in pin["function"]]
        for bit in ref_ports:
            given = self.port_mhz.get(("PORT", bit))
            if given != reference_mhz:
                self.fail(f"{bit}: LPF FREQUENCY {given} MHz, the Clocks section states {reference_mhz:g} MHz")

        known = {}
        for row in plan:
            try:
                driver = self.resolve(row, known)
                mhz = self.mhz(*driver)
            except CheckError as error:
                self.fail(str(error))
                continue
            known[row["clock"]] = driver
            row["found"] = mhz
            if abs(mhz - row["mhz"]) > 1e-6 * row["mhz"]:
                self.fail(f"{row['clock']}: {mhz:.4f} MHz from the routed design, table says {row['mhz']:g} MHz")
            self.check_logic(row, driver)

        for letter, cells in self.letters.items():
            if len(cells) != 1:
                self.fail(f"PLL {letter}: the table's clocks come from {len(cells)} PLLs")
        owners = [next(iter(cells)) for cells in self.letters.values() if len(cells) == 1]
        if len(set(owners)) != len(owners):
            self.fail("two PLL letters of the table name the same PLL")

        # no clock of the design outside the table
        outputs = [(name, port) for name in self.design.of_type("EHXPLLL") for port in PLL_OUTPUTS]
        outputs += [(name, "ECLKO") for name in self.design.of_type("ECLKSYNCB")]
        outputs += [(name, "CDIVX") for name in self.design.of_type("CLKDIVF")]
        for name, port in outputs:
            bit = self.design.bit(name, port)
            feedback_only = all(sink == (name, "CLKFB") for sink in self.design.sinks.get(bit, []))
            if bit is not None and not feedback_only and (name, port) not in self.used:
                self.fail(f"{name}.{port} clocks logic but is in no row of the clock table")

        # nextpnr's constraint of every clock it timed
        by_driver = {driver: row for row in plan for driver in [known.get(row["clock"])] if driver}
        for net, figures in (self.report or {}).get("fmax", {}).items():
            bit = self.design.nets.get(net)
            driver = None
            if bit in self.design.driver:
                name, port = self.design.driver[bit]
                driver = (name, port)
                if self.design.cells[name]["type"] in BUFFERS:
                    driver = self.design.source(name, BUFFERS[self.design.cells[name]["type"]])
            row = by_driver.get(driver)
            if row is None:
                self.fail(f"{net}: timed by nextpnr but traced to no clock of the table")
                continue
            row["timed"] = figures["constraint"]
            if abs(figures["constraint"] - row["mhz"]) > REPORT_TOLERANCE * row["mhz"]:
                self.fail(f"{row['clock']}: nextpnr timed it at {figures['constraint']:.4f} MHz, "
                          f"table says {row['mhz']:g} MHz")
        return self.problems


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main(argv):
    parser = argparse.ArgumentParser(description="Check the pin and clock plan against a routed run")
    parser.add_argument("run", help="run folder with routed.json, splitter_top.config and report.json")
    parser.add_argument("--pins", default="doc/pin_table.rst")
    parser.add_argument("--spec", default="doc/specification.rst")
    parser.add_argument("--lpf", default="constraints/splitter.lpf")
    parser.add_argument("--iodb", default=pin_check.DEFAULT_IODB)
    parser.add_argument("--netlist", help="routed JSON, run/routed.json without it")
    parser.add_argument("--textcfg", help="nextpnr --textcfg output, run/splitter_top.config without it")
    parser.add_argument("--report", help="nextpnr --report output, run/report.json without it")
    args = parser.parse_args(argv)
    run = Path(args.run)

    try:
        pins = read_pin_table(args.pins)
        plan, reference_mhz = read_clock_plan(args.spec)
        design = Design(args.netlist or run / "routed.json")
        tiles = read_textcfg(args.textcfg or run / "splitter_top.config")
        report = json.loads(read_text(args.report or run / "report.json"))
        problems = check_pins(pins, design, tiles, args.lpf, args.iodb)
        problems += ClockTree(design, tiles, pins, args.lpf, report).check(plan, reference_mhz)
    except (CheckError, ValueError, KeyError) as error:
        print(f"plan_check: FAIL: {error}")
        return 1

    for row in plan:
        found = f"{row['found']:.4f}" if "found" in row else "--"
        timed = f"{row['timed']:.4f}" if "timed" in row else "not timed"
        print(f"plan_check: {row['clock']:<8} {row['mhz']:>8g} MHz  routed {found:>9}  nextpnr {timed}")
    for problem in problems:
        print(f"plan_check: FAIL: {problem}")
    if problems:
        print(f"plan_check: {len(problems)} mismatch(es) between the plan and {run}")
        return 1
    print(f"plan_check: PASS: {len(pins)} ports on their balls and standards, {len(plan)} clocks at their "
          f"frequencies and sources, {run}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
