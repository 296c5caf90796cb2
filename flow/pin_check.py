#!/usr/bin/env python3
# ============================================================================
# pin_check.py    Pin and bank plan check against the package database
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

DEFAULT_IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA554"

# ----------------------------------------------------------------------------
# Port plan
# ----------------------------------------------------------------------------
# name, direction, width, I/O standard, allowed banks, role of bit i

PORTS = [
    ("fclk_p",       "in",    1, "LVDS",     (6,),   lambda i: "forwarded clock"),
    ("lane_p",       "in",   16, "LVDS",     (6, 7), lambda i: f"lane {i // 4} pair {i % 4}"),
    ("out0_d_p",     "out",   8, "LVDS",     (3,),   lambda i: f"link 0 data {i}"),
    ("out0_clk_p",   "out",   1, "LVDS",     (3,),   lambda i: "link 0 clock"),
    ("out1_d_p",     "out",   8, "LVDS",     (2,),   lambda i: f"link 1 data {i}"),
    ("out1_clk_p",   "out",   1, "LVDS",     (3,),   lambda i: "link 1 clock"),
    ("ref_clk",      "in",    1, "LVCMOS33", (1,),   lambda i: "25 MHz reference"),
    ("board_rst_n",  "in",    1, "LVCMOS33", (1,),   lambda i: "board reset"),
    ("spi_sck",      "in",    1, "LVCMOS33", (1,),   lambda i: "host SPI clock"),
    ("spi_cs_n",     "in",    1, "LVCMOS33", (1,),   lambda i: "host SPI select"),
    ("spi_mosi",     "in",    1, "LVCMOS33", (1,),   lambda i: "host SPI data in"),
    ("spi_miso",     "out",   1, "LVCMOS33", (1,),   lambda i: "host SPI data out"),
    ("host_irq_n",   "out",   1, "LVCMOS33", (1,),   lambda i: "host interrupt"),
    ("link_up",      "out",   1, "LVCMOS33", (1,),   lambda i: "link status"),
    ("blank_active", "out",   1, "LVCMOS33", (1,),   lambda i: "blanking status"),
    ("picture_sync", "out",   1, "LVCMOS33", (1,),   lambda i: "picture start"),
]

BANK_VCCIO = {1: "3.3", 2: "2.5", 3: "2.5", 6: "2.5", 7: "2.5"}

# Ports with a fixed package function, and the external clock frequencies
REQUIRED_FUNCTION = {"fclk_p": "PCLKT6_0"}
PLL_INPUT_PORTS = ("ref_clk",)
PORT_FREQUENCY_MHZ = {"fclk_p": 280.0, "ref_clk": 25.0}

# VCCIO that an I/O standard forces on its bank (LVDS inputs force none)
STANDARD_VCCIO = {
    "LVCMOS33": "3.3", "LVTTL33": "3.3", "LVCMOS25": "2.5", "LVCMOS18": "1.8",
    "LVCMOS15": "1.5", "LVCMOS12": "1.2",
}
LVCMOS33_DRIVE = {"4", "8", "12", "16"}
PULLMODES = {"UP", "DOWN", "NONE", "KEEPER"}
SLEWRATES = {"FAST", "SLOW"}


class PlanError(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def plan_bits():
    """Every port bit of the plan, as LPF name -> (port, index, row of PORTS)."""
    bits = {}
    for row in PORTS:
        name, _, width, _, _, _ = row
        if width == 1:
            bits[name] = (name, 0, row)
        else:
            for i in range(width):
                bits[f"{name}[{i}]"] = (name, i, row)
    return bits


def load_package(iodb_path):
    try:
        iodb = json.loads(Path(iodb_path).read_text())
    except (OSError, ValueError) as error:
        raise PlanError(f"cannot read package database {iodb_path}: {error}")
    if PACKAGE not in iodb.get("packages", {}):
        raise PlanError(f"package {PACKAGE} missing from {iodb_path}")
    meta = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
    balls = {}
    for ball, loc in iodb["packages"][PACKAGE].items():
        key = (loc["row"], loc["col"], loc["pio"])
        if key not in meta:
            raise PlanError(f"ball {ball} has no PIO metadata in {iodb_path}")
        m = meta[key]
        balls[ball] = {
            "ball": ball, "row": loc["row"], "col": loc["col"], "pio": loc["pio"],
            "bank": m["bank"], "function": m.get("function", ""), "dqs": m.get("dqs", ""),
        }
    return balls


def parse_lpf(lpf_path):
    """Statements of the LPF subset nextpnr reads. Anything else is an error."""
    try:
        text = Path(lpf_path).read_text()
    except OSError as error:
        raise PlanError(f"cannot read {lpf_path}: {error}")

    locate, iobuf, frequency, errors = {}, {}, {}, []
    pending, start_line = "", 0

    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("#", 1)[0].split("//", 1)[0]
        if not line.strip():
            continue
        if not pending:
            start_line = number
        pending += " " + line
        while ";" in pending:
            statement, pending = pending.split(";", 1)
            words = statement.split()
            where = f"{lpf_path}:{start_line}"
            start_line = number
            if not words:
                continue
            verb = words[0]
            names = [w.strip('"') for w in words]
            if verb == "LOCATE" and len(words) == 5 and words[1] == "COMP" and words[3] == "SITE":
                if names[2] in locate:
                    errors.append(f"{where}: second LOCATE for {names[2]}")
                locate[names[2]] = (names[4], where)
            elif verb == "IOBUF" and len(words) >= 4 and words[1] == "PORT":
                settings = iobuf.setdefault(names[2], {})
                for pair in words[3:]:
                    key, equals, value = pair.partition("=")
                    if not equals or not value:
                        errors.append(f"{where}: unparsed IOBUF setting '{pair}'")
                        continue
                    settings[key] = value
            elif verb == "FREQUENCY" and len(words) == 5 and words[1] in ("PORT", "NET"):
                scale = {"MHZ": 1.0, "KHZ": 1e-3, "HZ": 1e-6}.get(words[4].upper())
                try:
                    value = float(words[3])
                except ValueError:
                    value = None
                if scale is None or value is None:
                    errors.append(f"{where}: unparsed FREQUENCY '{statement.strip()}'")
                    continue
                frequency[(words[1], names[2])] = value * scale
            elif verb == "SYSCONFIG" and len(words) >= 2 and all("=" in w for w in words[1:]):
                pass
            elif verb == "BLOCK" and len(words) == 2 and words[1] in ("ASYNCPATHS", "RESETPATHS"):
                pass
            else:
                errors.append(f"{where}: unparsed statement '{statement.strip()}'")
    if pending.strip():
        errors.append(f"{lpf_path}: statement without ';' at end of file")
    return locate, iobuf, frequency, errors


def netlist_ports(netlist_path, top):
    try:
        netlist = json.loads(Path(netlist_path).read_text())
    except (OSError, ValueError) as error:
        raise PlanError(f"cannot read netlist {netlist_path}: {error}")
    modules = netlist.get("modules", {})
    if top not in modules:
        raise PlanError(f"top module {top} missing from {netlist_path}")
    ports = {}
    for name, port in modules[top]["ports"].items():
        direction = {"input": "in", "output": "out", "inout": "inout"}[port["direction"]]
        ports[name] = (direction, len(port["bits"]))
    return ports


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def complement(balls, site):
    partner = {"A": "B", "C": "D"}.get(site["pio"])
    if partner is None:
        return None
    for other in balls.values():
        if (other["row"], other["col"], other["pio"]) == (site["row"], site["col"], partner):
            return other
    return None


def resolve(lpf_path, iodb_path):
    """Ball record per plan bit, plus every fault found on the way."""
    balls = load_package(iodb_path)
    locate, iobuf, frequency, errors = parse_lpf(lpf_path)
    bits = plan_bits()
    placed = {}

    for name in sorted(set(locate) | set(iobuf)):
        if name not in bits:
            errors.append(f"{name}: constrained in the LPF but not a port of the plan")

    for bit, (port, index, row) in bits.items():
        _, direction, _, standard, banks, role = row
        if bit not in locate:
            errors.append(f"{bit}: no LOCATE, port without a ball")
            continue
        ball, where = locate[bit]
        if ball not in balls:
            errors.append(f"{bit}: ball {ball} ({where}) is not a {PACKAGE} I/O ball")
            continue
        site = balls[ball]
        settings = iobuf.get(bit, {})
        io_type = settings.get("IO_TYPE")
        if io_type is None:
            errors.append(f"{bit}: no IOBUF IO_TYPE")
        elif io_type != standard:
            errors.append(f"{bit}: IO_TYPE {io_type}, plan says {standard}")
        if site["bank"] not in banks:
            wanted = " or ".join(str(b) for b in banks)
            errors.append(f"{bit}: ball {ball} is in bank {site['bank']}, plan says bank {wanted}")

        pair = None
        if standard == "LVDS":
            if site["pio"] not in ("A", "C"):
                errors.append(f"{bit}: ball {ball} is PIO {site['pio']}, the complement side of its pair")
            else:
                pair = complement(balls, site)
                if pair is None:
                    errors.append(f"{bit}: ball {ball} has no bonded complement ball")
            if direction == "out" and site["pio"] != "A":
                errors.append(f"{bit}: LVDS output on PIO {site['pio']} of ball {ball}, "
                              f"true LVDS drivers exist only on A/B pairs")
            if direction == "out" and site["bank"] not in (2, 3, 6, 7):
                errors.append(f"{bit}: LVDS output in bank {site['bank']}, true LVDS drivers exist "
                              f"only in banks 2, 3, 6 and 7")
            if "DRIVE" in settings:
                errors.append(f"{bit}: DRIVE set on an LVDS port")
        else:
            pull = settings.get("PULLMODE")
            if pull is not None and pull not in PULLMODES:
                errors.append(f"{bit}: PULLMODE {pull} is not one of {sorted(PULLMODES)}")
            if direction == "out":
                if settings.get("DRIVE") not in LVCMOS33_DRIVE:
                    errors.append(f"{bit}: output needs DRIVE in {sorted(LVCMOS33_DRIVE, key=int)} mA")
                if settings.get("SLEWRATE", "SLOW") not in SLEWRATES:
                    errors.append(f"{bit}: SLEWRATE {settings['SLEWRATE']} is not FAST or SLOW")

        wanted_function = REQUIRED_FUNCTION.get(port)
        if wanted_function and site["function"] != wanted_function:
            errors.append(f"{bit}: ball {ball} is '{site['function'] or 'plain I/O'}', "
                          f"plan says {wanted_function}")
        if port in PLL_INPUT_PORTS and not re.fullmatch(r"\w+_GPLL\dT_IN", site["function"]):
            errors.append(f"{bit}: ball {ball} is '{site['function'] or 'plain I/O'}', "
                          f"not the true input of a PLL")

        placed[bit] = {"port": port, "index": index, "direction": direction, "standard": standard,
                       "role": role(index), "site": site, "pair": pair, "settings": settings}

    # balls used twice, complements included
    owner = {}
    for bit, record in placed.items():
        for site in (record["site"], record["pair"]):
            if site is None:
                continue
            if site["ball"] in owner:
                errors.append(f"ball {site['ball']} used twice, by {owner[site['ball']]} and {bit}")
            else:
                owner[site["ball"]] = bit

    # VCCIO within each bank
    forced = {}
    for bit, record in placed.items():
        bank = record["site"]["bank"]
        io_type = record["settings"].get("IO_TYPE", record["standard"])
        if io_type == "LVDS":
            voltage = "2.5" if record["direction"] == "out" else None
        elif io_type in STANDARD_VCCIO:
            voltage = STANDARD_VCCIO[io_type]
        else:
            errors.append(f"{bit}: IO_TYPE {io_type} has no known VCCIO")
            continue
        if voltage is not None:
            forced.setdefault(bank, {}).setdefault(voltage, []).append(bit)
        if bank not in BANK_VCCIO:
            errors.append(f"{bit}: bank {bank} has no VCCIO in the plan")
    for bank, voltages in sorted(forced.items()):
        if len(voltages) > 1:
            listing = ", ".join(f"{v} V by {users[0]}" for v, users in sorted(voltages.items()))
            errors.append(f"bank {bank}: VCCIO conflict, {listing}")
        for voltage, users in voltages.items():
            if bank in BANK_VCCIO and voltage != BANK_VCCIO[bank]:
                errors.append(f"bank {bank}: {users[0]} needs VCCIO {voltage} V, "
                              f"the bank runs at {BANK_VCCIO[bank]} V")

    for port, mhz in PORT_FREQUENCY_MHZ.items():
        given = frequency.get(("PORT", port))
        if given is None:
            errors.append(f"{port}: no FREQUENCY PORT constraint")
        elif abs(given - mhz) > 1e-6:
            errors.append(f"{port}: FREQUENCY {given:g} MHz, plan says {mhz:g} MHz")

    return placed, errors


def check_netlist(netlist_path, top):
    errors = []
    ports = netlist_ports(netlist_path, top)
    plan = {row[0]: (row[1], row[2]) for row in PORTS}
    for name in sorted(set(ports) | set(plan)):
        if name not in ports:
            errors.append(f"{name}: in the plan but not a port of {top}")
        elif name not in plan:
            errors.append(f"{name}: port of {top} but not in the plan")
        elif ports[name] != plan[name]:
            errors.append(f"{name}: {top} has {ports[name][0]} x{ports[name][1]}, "
                          f"plan says {plan[name][0]} x{plan[name][1]}")
    return errors


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Check the LPF against the pin and bank plan.")
    parser.add_argument("lpf", nargs="?", default="constraints/splitter.lpf")
    parser.add_argument("--iodb", default=DEFAULT_IODB)
    parser.add_argument("--netlist", help="Yosys JSON netlist whose top ports must match the plan")
    parser.add_argument("--top", default="splitter_top")
    args = parser.parse_args()

    try:
        placed, errors = resolve(args.lpf, args.iodb)
        if args.netlist:
            errors += check_netlist(args.netlist, args.top)
    except PlanError as error:
        print(f"pin_check: FAIL: {error}")
        return 1

    if errors:
        for error in errors:
            print(f"pin_check: FAIL: {error}")
        print(f"pin_check: {len(errors)} fault(s) in {args.lpf}")
        return 1

    banks = sorted({record["site"]["bank"] for record in placed.values()})
    balls = sum(2 if record["pair"] else 1 for record in placed.values())
    print(f"pin_check: PASS: {len(placed)} port bits on {balls} balls, "
          f"banks {' '.join(str(b) for b in banks)}, {args.lpf}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
