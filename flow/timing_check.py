#!/usr/bin/env python3
# ============================================================================
# timing_check.py    Routed clock and hold check of each seed
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

CELL_TIMING = "/usr/local/share/trellis/database/ECP5/timing/speed_{speed}/cells.json"

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# The clocks of the specification, section 7, with targets that are never
# eased. Each is known by the cell pin that drives it, because synthesis may
# name a clock net after any of its aliases (rx_clk came out as domain_clk[2]).

CLOCKS = [
    # name      target MHz  source cell   pin
    ("rx_clk",   140.0,     "rx_divider", "CDIVX"),
    ("dec_clk",   75.0,     "pll_dec",    "CLKOP"),
    ("tx_clk",   140.0,     "tx_divider", "CDIVX"),
    ("ctl_clk",   50.0,     "pll_dec",    "CLKOS"),
]
TARGET_TOLERANCE = 0.001

# Timing database family that holds the hold figures of each endpoint cell
HOLD_FAMILY = {
    "TRELLIS_FF":   "SLOGICB",
    "TRELLIS_COMB": "SDPRAME",
    "TRELLIS_RAMW": "SDPRAME",
    "DP16KD":       "DP16KD",
    "IOLOGIC":      "IOLOGIC",
    "SIOLOGIC":     "IOLOGIC",
    "MULT18X18D":   "MULT18X18D",
    "ALU54B":       "MULT18X18D",
}

# nextpnr prints a failing clock as an error line
FMAX_LINE = re.compile(
    r"^(?:Info|ERROR): Max frequency for clock\s+'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)")

# Hold comes from nextpnr itself. In nextpnr 0.11.1 the timing analysis after
# routing (timing_analysis in common/kernel/timing.cc, called by router1)
# runs with setup_only off and clock skew on, so get_min_delay_violations
# checks every same-clock register input against the cell hold time with min
# delays. log_crit_paths in common/kernel/timing_log.cc prints the count line
# and one non-fatal error per shown path only when a hold slack is at or
# below zero, and the error makes nextpnr exit with status 1. No count line
# after routing therefore means no violation was found.
HOLD_COUNT_LINE = re.compile(r"^Info: (\d+) Hold/min time violations")
HOLD_PATH_LINE = re.compile(
    r"^(?:ERROR|Warning): Hold/min time violation for (?:clock '([^']+)'|path '([^']+)' -> '([^']+)')")


class CheckError(Exception):
    pass


def read_routed(path):
    """The single flattened module of a netlist written by nextpnr --write."""
    try:
        design = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise CheckError(f"{path}: cannot read ({error})")
    modules = design.get("modules", {})
    if len(modules) != 1:
        raise CheckError(f"{path}: expected one flattened module, found {len(modules)}")
    return next(iter(modules.values()))


def clock_names(module):
    """Clock of the specification behind each clock net, found from the cell
    pin that drives the net, through a global buffer where there is one."""
    driver = {}
    for name, cell in module["cells"].items():
        for port, bits in cell.get("connections", {}).items():
            if cell.get("port_directions", {}).get(port) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        driver[bit] = (name, cell, port)

    names = {}
    for net, info in module["netnames"].items():
        bits = [bit for bit in info["bits"] if isinstance(bit, int)]
        if len(bits) != 1 or bits[0] not in driver:
            continue
        name, cell, port = driver[bits[0]]
        if cell["type"] == "DCCA":
            source = [bit for bit in cell["connections"].get("CLKI", []) if isinstance(bit, int)]
            if not source or source[0] not in driver:
                continue
            name, cell, port = driver[source[0]]
        for clock, _, source_cell, source_pin in CLOCKS:
            if (name == source_cell or name.endswith("." + source_cell)) and port == source_pin:
                names[net] = clock
    return names


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_report(path):
    try:
        report = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise CheckError(f"{path}: cannot read ({error})")
    for section in ("fmax", "critical_paths", "detailed_net_timings"):
        if section not in report:
            raise CheckError(f"{path}: no '{section}' section "
                             "(nextpnr needs --report and --detailed-timing-report)")
    return report


def read_log(path):
    """Post-route Fmax figures by clock net, the post-route hold violation
    count, the number of violating paths shown and the clock nets they name."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CheckError(f"{path}: cannot read ({error})")
    if not any(line.strip() == "Info: Program finished normally." for line in lines):
        raise CheckError(f"{path}: nextpnr did not finish normally")
    routed = [i for i, line in enumerate(lines) if line.strip() == "Info: Routing complete."]
    if not routed:
        raise CheckError(f"{path}: no 'Routing complete' line")
    after = lines[routed[-1]:]
    if not any(line.startswith("Info: Critical path report for clock") for line in after):
        raise CheckError(f"{path}: no post-route critical path report, so the hold analysis did not run")

    figures = {}
    violations = 0
    shown_paths = 0
    violated = set()
    for line in after:
        if re.match(r"^(Info|ERROR|Warning): Max frequency for clock", line):
            match = FMAX_LINE.match(line)
            if not match:
                raise CheckError(f"{path}: unparsed line: {line}")
            net, achieved, verdict, target = match.groups()
            figures[net] = (float(achieved), verdict, float(target))
        if "Hold/min time violation" in line:
            count = HOLD_COUNT_LINE.match(line)
            shown = HOLD_PATH_LINE.match(line)
            if count:
                violations += int(count.group(1))
            elif shown:
                shown_paths += 1
                violated |= {re.sub(r"^(posedge|negedge) ", "", event) for event in shown.groups() if event}
            else:
                raise CheckError(f"{path}: unparsed line: {line}")
    if not figures:
        raise CheckError(f"{path}: no post-route Fmax lines")
    if shown_paths > violations:
        raise CheckError(f"{path}: more hold violation paths than their count line gives")
    return figures, violations, shown_paths, violated


def read_status(path):
    """Exit status of nextpnr, as flow/full.sh records it."""
    try:
        text = Path(path).read_text().strip()
    except OSError as error:
        raise CheckError(f"{path}: cannot read ({error})")
    if not re.fullmatch(r"\d+", text):
        raise CheckError(f"{path}: no exit status in '{text}'")
    return int(text)


def read_hold_figures(speed):
    path = CELL_TIMING.format(speed=speed)
    try:
        database = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise CheckError(f"{path}: cannot read ({error})")
    worst = {}
    for name, entries in database.items():
        family = name.split(":")[0]
        for entry in entries:
            if entry.get("type") == "SetupHold":
                worst[family] = max(worst.get(family, 0), max(entry["hold"]) / 1000.0)
    for family in set(HOLD_FAMILY.values()):
        if family not in worst:
            raise CheckError(f"{path}: no hold figures for {family}")
    return worst


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_clocks(report, log_figures, names):
    """One row per clock: name, target, achieved, slack, verdict, note."""
    targets = {clock: target for clock, target, _, _ in CLOCKS}
    rows = []
    seen = {}
    for net in sorted(set(report["fmax"]) | set(log_figures)):
        name = names.get(net, net)
        if name in seen:
            rows.append((name, targets.get(name), None, None, "FAIL", f"also reported as {seen[name]}"))
            continue
        seen[name] = net
        if name not in targets:
            rows.append((name, None, None, None, "FAIL", "clock without a target"))
            continue
        target = targets[name]
        if net not in report["fmax"]:
            rows.append((name, target, None, None, "FAIL", "in the log but not in the report"))
            continue
        try:
            achieved = float(report["fmax"][net]["achieved"])
            constraint = float(report["fmax"][net]["constraint"])
        except (KeyError, TypeError, ValueError):
            rows.append((name, target, None, None, "FAIL", "unparsed report figures"))
            continue
        slack = 1000.0 / target - 1000.0 / achieved
        notes = []
        if abs(constraint - target) > TARGET_TOLERANCE * target:
            notes.append(f"constrained at {constraint:.2f} MHz")
        if net not in log_figures:
            notes.append("missing from log")
        elif abs(log_figures[net][0] - achieved) > 0.01:
            notes.append(f"log says {log_figures[net][0]:.2f} MHz")
        verdict = "PASS" if achieved >= target and achieved >= constraint and not notes else "FAIL"
        rows.append((name, target, achieved, slack, verdict, ", ".join(notes)))

    for name in [clock for clock, _, _, _ in CLOCKS if clock not in seen]:
        rows.append((name, targets[name], None, None, "FAIL", "missing from report and log"))
    return rows


def hold_margins(report, module, names, hold_figures):
    """Shortest same-clock data arrival and its margin over the worst cell
    hold time, skew left out, by clock: name -> (arrival, hold, margin,
    endpoint). This is a figure for the record, the verdict is nextpnr's."""
    cell_types = {name: cell["type"] for name, cell in module["cells"].items()}
    worst = {}
    for net in report["detailed_net_timings"]:
        launch = net.get("event")
        for endpoint in net.get("endpoints", []):
            capture = endpoint.get("event")
            if launch is None or capture is None or "delay" not in endpoint:
                raise CheckError(f"unparsed timing entry of net {net.get('net')}")
            if launch != capture or "<async>" in launch:
                continue
            cell_type = cell_types.get(endpoint["cell"])
            if cell_type is None:
                raise CheckError(f"endpoint cell {endpoint['cell']} not in the routed netlist")
            if cell_type not in HOLD_FAMILY:
                raise CheckError(f"no hold figure for endpoint {endpoint['cell']} ({cell_type})")
            arrival = min(float(value) for value in endpoint["delay"])
            hold = hold_figures[HOLD_FAMILY[cell_type]]
            margin = arrival - hold
            clock_net = launch.split()[-1]
            name = names.get(clock_net, clock_net)
            if name not in worst or margin < worst[name][2]:
                worst[name] = (arrival, hold, margin, f"{endpoint['cell']}.{endpoint['port']}")
    return worst


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def number(value, digits=2):
    return "-" if value is None else f"{value:.{digits}f}"


def check_seed(directory, hold_figures):
    directory = Path(directory)
    status = read_status(directory / "pnr.status")
    report = read_report(directory / "report.json")
    log_figures, violations, shown_paths, violated = read_log(directory / "pnr.log")
    module = read_routed(directory / "routed.json")
    names = clock_names(module)
    rows = check_clocks(report, log_figures, names)
    margins = hold_margins(report, module, names, hold_figures)
    violated_clocks = {names.get(net, net) for net in violated}

    print(f"{directory}")
    print(f"  {'clock':<9} {'target':>8} {'Fmax':>8} {'slack':>7} {'setup':<6} "
          f"{'min path':>8} {'hold':>6} {'margin':>7} {'hold':<6} note")
    failed = status != 0 or violations > 0
    for name, target, achieved, slack, verdict, note in rows:
        notes = [note] if note else []
        arrival, hold_time, margin, _ = margins.get(name, (None, None, None, None))
        if name in violated_clocks:
            hold_verdict = "FAIL"
            notes.append("hold violation reported by nextpnr")
        elif violations > shown_paths:
            hold_verdict = "FAIL"
            notes.append("not every hold violation is shown in the log")
        else:
            hold_verdict = "PASS"
        if margin is not None and margin < 0:
            hold_verdict = "FAIL"
            notes.append("shortest path below the worst cell hold time")
        failed |= verdict != "PASS" or hold_verdict != "PASS"
        print(f"  {name:<9} {number(target):>8} {number(achieved):>8} {number(slack):>7} "
              f"{verdict:<6} {number(arrival, 3):>8} {number(hold_time, 3):>6} "
              f"{number(margin, 3):>7} {hold_verdict:<6} {', '.join(notes)}")
    print(f"  nextpnr exit status {status}, {violations} hold/min time violations after routing.")
    print("  Fmax in MHz, slack in ns at the target. Hold is nextpnr's post-route check with clock")
    print("  skew. The margin is the shortest same-clock arrival less the worst cell hold time of")
    print("  the timing database, with skew left out, and is given for the record.")
    return not failed


def main(argv):
    parser = argparse.ArgumentParser(description="Check the routed timing of each seed")
    parser.add_argument("seeds", nargs="+",
                        help="seed folders with pnr.status, report.json, pnr.log and routed.json")
    parser.add_argument("--speed", default="7")
    parser.add_argument("--judged", type=int, default=3,
                        help="seeds after the committed one that count towards the verdict")
    args = parser.parse_args(argv)

    try:
        hold_figures = read_hold_figures(args.speed)
    except CheckError as error:
        print(f"timing_check: FAIL: {error}")
        return 1

    # The committed seed must pass, and so must one of the judged seeds that
    # follow it. Later seeds are reported only, as a measure of how often a
    # build of the netlist fails.
    results = []
    for directory in args.seeds:
        try:
            results.append(check_seed(directory, hold_figures))
        except CheckError as error:
            print(f"{directory}\n  FAIL: {error}")
            results.append(False)

    committed = results[0]
    judged = results[1:1 + args.judged]
    measured = results[1 + args.judged:]
    passed = committed and (not judged or any(judged))
    print(f"timing_check: committed seed {'PASS' if committed else 'FAIL'}, "
          f"{sum(judged)} of {len(judged)} judged seeds PASS, "
          f"{sum(measured)} of {len(measured)} measured seeds PASS")
    print(f"timing_check: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
