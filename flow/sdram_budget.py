#!/usr/bin/env python3
"""SDRAM interface budget: figures, windows and margins of the memory chapter."""

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import rst_table

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DOC = os.path.join(ROOT, "doc", "memory.rst")
LPF = os.path.join(ROOT, "constraints", "flowref.lpf")
TOP = os.path.join(ROOT, "rtl", "top", "flowref_top.sv")
PARAMETER_FILES = [os.path.join(ROOT, path) for path in
                   ("rtl/mem/sdram_phy.sv", "rtl/mem/mem_system.sv", "tests/unit/mem_smoke/sdram_phy_fabric.sv")]
MISSES = os.path.join(ROOT, "tests", "known_misses.txt")

# settings the budget is made for
PERIOD = 8.0
PHASE_STEP = 0.25
PHASE_STEPS = 3
DELAY_TAPS = 80
DRIVE = "12"
SLEWRATE = "FAST"
VCCIO = 3.3
THRESHOLD = 1.5

# figures as (key, label, min, max, source); None where a side has no figure
FIGURES = [
    ("oddr", "ODDRX1F clock to output", 0.739, 0.743,
     "Project Trellis ECP5 timing database, speed grade 8, IOLOGIC MODE=ODDRX1F"),
    ("tsreg", "TSREG clock to output", 0.763, 0.763, "same, IOLOGIC MODE=TSREG"),
    ("ireg", "IREG setup, hold", 0.317, 0.258, "same, IOLOGIC MODE=IREG"),
    ("buffer", "LVCMOS33 output buffer into the reference load", 1.819, 2.193,
     "same, PIO IOTYPE=LVCMOS33, PADDO to PAD; assumed to hold for a short connection at any drive and slew"),
    ("setting", "DRIVE=12 SLEWRATE=FAST against that figure", -0.3, 0.3,
     "assumed, one setting on every SDRAM output"),
    ("tristate", "LVCMOS33 tristate enable", 2.113, 2.542, "Project Trellis, PADDT to PAD"),
    ("input", "LVCMOS33 input buffer", 0.921, 0.970, "Project Trellis, PAD to PADDI"),
    ("edge", "output edge, 10 to 90 %, DRIVE=12 SLEWRATE=FAST, reference load", None, 1.0, "assumed"),
    ("resistance", "output resistance at 12 mA (ohm)", None, 33.0,
     "assumed, 0.4 V low level at the rated 12 mA"),
    ("step", "DELAYG step", 0.0225, 0.0275, "assumed, 25 ps and a 10 % spread"),
    ("trace", "board trace, one way", 0.4, 0.8, "assumed"),
    ("line", "trace capacitance (pF)", 8.0, 16.0, "assumed, 50 ohm line of the trace delay above"),
    ("vias", "vias and pads per line (pF)", 1.0, 1.0, "assumed"),
    ("c_input", "SDRAM input capacitance, address, command, CKE (pF)", 2.5, 3.8,
     "assumed, typical 512 Mbit x16 SDR SDRAM"),
    ("c_clock", "SDRAM input capacitance, CLK (pF)", 2.5, 3.5, "assumed, as above"),
    ("c_data", "SDRAM input capacitance, DQ, DQM (pF)", 4.0, 6.0, "assumed, as above"),
    ("levels", "SDRAM input low and high levels (V)", 0.8, 2.0, "assumed, LVTTL levels"),
    ("skew", "CLKOP to CLKOS skew at the I/O cells, phase error included", -0.3, 0.3, "assumed"),
    ("setup_hold", "SDRAM tIS = tDS, tIH = tDH", 1.5, 0.8, "assumed, typical -75 grade part"),
    ("access", "SDRAM tAC (CL 3), tOH", 5.4, 2.7, "assumed, typical -75 grade part, at the board load"),
    ("bus", "SDRAM tHZ, tLZ", 5.4, 1.0, "assumed, typical -75 grade part"),
]

# lines by the SDRAM inputs on them; the clock is sampled at 1.5 V, the others
# at the input levels
LINES = [
    ("address, bank, command, CKE", "c_input", 2, True),
    ("DQ, DQM", "c_data", 1, True),
    ("CLK", "c_clock", 1, False),
]


def figures():
    return {key: (low, high) for key, label, low, high, source in FIGURES}


def loads(f):
    """Load, load adder and rise-time adder of each line, worst case."""
    resistance = f["resistance"][1]

    # a falling edge, the slower one to the input levels, reaches 1.5 V after
    # ln(3.3 / 1.5) time constants and the low level after ln(3.3 / 0.8)
    input_low = f["levels"][0]
    load_factor = resistance * math.log(VCCIO / THRESHOLD) / 1000.0
    level_factor = resistance * math.log(THRESHOLD / input_low) / 1000.0
    edge_rate = 0.8 * VCCIO / f["edge"][1]
    edge_adder = (THRESHOLD - input_low) / edge_rate
    rows = []
    for label, key, count, levels in LINES:
        low = count * f[key][0] + f["line"][0] + f["vias"][0]
        high = count * f[key][1] + f["line"][1] + f["vias"][1]
        rows.append((label, low, high, load_factor * high, edge_adder + level_factor * high if levels else 0.0))
    return load_factor, level_factor, edge_adder, rows


def windows(phase_steps=PHASE_STEPS, taps=DELAY_TAPS):
    f = figures()
    load_factor, level_factor, edge_adder, rows = loads(f)
    command, data, clock = rows
    half = PERIOD / 2
    phase = phase_steps * PHASE_STEP
    buffer_low = f["buffer"][0] + f["setting"][0]
    buffer_high = f["buffer"][1] + f["setting"][1]

    # The setting adder is common to clock and data, so it cancels between
    # them. A load is never credited: early edges leave the old input level
    # the unloaded edge's 1.5 V to 0.8 V ahead of the buffer figure.
    def at_sdram(line):
        early = half + f["oddr"][0] + f["buffer"][0] - edge_adder + f["trace"][0]
        late = half + f["oddr"][1] + f["buffer"][1] + line[3] + line[4] + f["trace"][1]
        return early, late

    clock_early = PERIOD + phase + f["oddr"][0] + f["buffer"][0] + f["trace"][0] + f["skew"][0]
    clock_late = PERIOD + phase + f["oddr"][1] + f["buffer"][1] + clock[3] + f["trace"][1] + f["skew"][1]
    setup, hold = f["setup_hold"]
    result = {"clock_early": clock_early, "clock_late": clock_late, "phase": phase}
    table = []
    for name, line in (("command and address", command), ("write data", data)):
        early, late = at_sdram(line)
        result[name] = (early, late)
        table.append(("%s setup" % name, "%.3f - %.3f >= %.1f" % (clock_early, late, setup),
                      clock_early - late - setup))
        table.append(("%s hold" % name, "%.0f + %.3f - %.3f >= %.1f" % (PERIOD, early, clock_late, hold),
                      PERIOD + early - clock_late - hold))

    # read: the clock's own setting adder enters here one for one
    access, hold_out = f["access"]
    read_late = clock_late + f["setting"][1] + 2 * PERIOD + access + f["trace"][1] + f["input"][1]
    read_early = clock_early + f["setting"][0] + 3 * PERIOD + hold_out + f["trace"][0] + f["input"][0]
    delay_low, delay_high = taps * f["step"][0], taps * f["step"][1]
    capture = 5 * PERIOD
    ireg_setup, ireg_hold = f["ireg"]
    table.append(("read setup at edge E + 5 (%.0f ns)" % capture,
                  "%.3f + %.3f <= %.0f - %.3f" % (read_late, delay_high, capture, ireg_setup),
                  capture - ireg_setup - read_late - delay_high))
    table.append(("read hold at edge E + 5",
                  "%.3f + %.3f >= %.0f + %.3f" % (read_early, delay_low, capture, ireg_hold),
                  read_early + delay_low - capture - ireg_hold))

    # bus turnarounds, SDRAM against FPGA drivers
    sdram_off = clock_late + f["setting"][1] + 2 * PERIOD + f["bus"][0] + f["trace"][1]
    fpga_on = capture + f["tsreg"][0] + f["tristate"][0] + f["setting"][0]
    table.append(("read to write turnaround at the FPGA pins",
                  "SDRAM off by 8N + %.2f, FPGA on from 8N + %.2f" % (sdram_off, fpga_on), fpga_on - sdram_off))
    fpga_off = PERIOD + f["tsreg"][1] + f["tristate"][1] + f["setting"][1] + f["trace"][1]
    sdram_on = clock_early + f["setting"][0] + 2 * PERIOD + f["bus"][1]
    table.append(("write to read turnaround at the SDRAM pins",
                  "FPGA off by 8N + %.2f, SDRAM on from 8N + %.2f" % (fpga_off, sdram_on), sdram_on - fpga_off))
    result["table"] = table
    result["loads"] = rows
    result["factors"] = (load_factor, level_factor, edge_adder)
    result["delay"] = (delay_low, delay_high)
    return result


def number(value):
    return ("%.4f" % value).rstrip("0").rstrip(".") if value is not None else ""


def print_budget(result):
    load_factor, level_factor, edge_adder = result["factors"]
    print("load factor %.4f ns/pF, level factor %.4f ns/pF, edge adder %.3f ns" % (load_factor, level_factor, edge_adder))
    for label, low, high, load, rise in result["loads"]:
        print("  %-30s %5.1f to %5.1f pF  load adder %.3f  rise-time adder %.3f" % (label, low, high, load, rise))
    print("clock at the SDRAM %.3f to %.3f ns, DELAYG %.3f to %.3f ns"
          % (result["clock_early"], result["clock_late"], result["delay"][0], result["delay"][1]))
    for name in ("command and address", "write data"):
        print("  %s at the SDRAM %.3f to %.3f ns" % ((name,) + result[name]))
    for window, arithmetic, margin in result["table"]:
        print("  %-45s %-48s %6.2f" % (window, arithmetic, margin))


def settings_in_tree():
    problems = []
    with open(LPF) as handle:
        for line in handle:
            match = re.match(r'IOBUF PORT "(sdram_[^"]+)"(.*);', line)
            if match:
                attributes = dict(item.split("=") for item in match.group(2).split())
                if (attributes.get("DRIVE"), attributes.get("SLEWRATE")) != (DRIVE, SLEWRATE):
                    problems.append("%s has DRIVE %s SLEWRATE %s, the budget is made for %s %s"
                                    % (match.group(1), attributes.get("DRIVE"), attributes.get("SLEWRATE"),
                                       DRIVE, SLEWRATE))
    with open(TOP) as handle:
        match = re.search(r"parameter\s+int\s+MEM_OUT_PHASE_STEPS\s*=\s*(\d+)", handle.read())
    if match is None:
        problems.append("%s has no MEM_OUT_PHASE_STEPS" % TOP)
    elif int(match.group(1)) != PHASE_STEPS:
        problems.append("MEM_OUT_PHASE_STEPS is %s, the budget is made for %d" % (match.group(1), PHASE_STEPS))
    for path in PARAMETER_FILES:
        with open(path) as handle:
            match = re.search(r"parameter\s+int\s+INPUT_DELAY_TAPS\s*=\s*(\d+)", handle.read())
        if match is None:
            problems.append("%s has no INPUT_DELAY_TAPS" % path)
        elif int(match.group(1)) != DELAY_TAPS:
            problems.append("INPUT_DELAY_TAPS of %s is %s, the budget is made for %d"
                            % (os.path.basename(path), match.group(1), DELAY_TAPS))
    return problems


def check(result):
    with open(DOC) as handle:
        text = handle.read()
    failures = settings_in_tree()
    tables = {}
    for title in ("Figures used (ns)", "Output loads", "Windows and margins (ns)"):
        try:
            rows = rst_table.titled_rows(text, title)
        except rst_table.TableError as error:
            failures.append("%s, table '%s': %s" % (DOC, title, error))
            rows = []
        if rows is None:
            failures.append("%s has no table '%s'" % (DOC, title))
        tables[title] = {row[0]: row for row in (rows or [])[1:]}

    documented = tables["Figures used (ns)"]
    for key, label, low, high, source in FIGURES:
        row = documented.pop(label, None)
        if row is None:
            failures.append("figure '%s' is not in the chapter" % label)
        elif row[1:3] != [number(low), number(high)]:
            failures.append("figure '%s' reads %s to %s in the chapter, the budget has %s to %s"
                            % (label, row[1], row[2], number(low), number(high)))
    failures += ["the chapter lists figure '%s', which the budget does not use" % label for label in documented]

    documented = tables["Output loads"]
    for label, low, high, load, rise in result["loads"]:
        row = documented.pop(label, None)
        expected = ["%.1f to %.1f" % (low, high), "%.2f" % load, "%.2f" % rise if rise else "none"]
        if row is None:
            failures.append("line '%s' is not in the output load table" % label)
        elif row[1:] != expected:
            failures.append("line '%s' reads %s in the chapter, the budget gives %s" % (label, row[1:], expected))
    failures += ["the chapter lists line '%s', which the budget does not have" % label for label in documented]

    listed = set()
    with open(MISSES) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                listed.add(line.split()[0])
    documented = tables["Windows and margins (ns)"]
    for window, arithmetic, margin in result["table"]:
        row = documented.pop(window, None)
        if row is None:
            failures.append("window '%s' is not in the chapter" % window)
            continue
        if row[1:] != [arithmetic, "%.2f" % margin]:
            failures.append("window '%s' reads %s in the chapter, the budget gives %s"
                            % (window, row[1:], [arithmetic, "%.2f" % margin]))
        miss = "sdram-budget-" + re.sub(r"[^a-z0-9]+", "-", window.split(" (")[0].lower()).strip("-")
        if margin < 0 and miss not in listed:
            failures.append("window '%s' misses by %.2f ns and %s is not listed in %s"
                            % (window, -margin, miss, MISSES))
        if margin >= 0 and miss in listed:
            failures.append("window '%s' closes, so %s must leave %s" % (window, miss, MISSES))
    failures += ["the chapter lists window '%s', which the budget does not have" % w for w in documented]

    for failure in failures:
        print("sdram_budget: " + failure, file=sys.stderr)
    if failures:
        return 1
    print("sdram_budget: %d figures, %d loads and %d windows as in the memory chapter, smallest margin %.2f ns; "
          "DRIVE=%s SLEWRATE=%s, %d phase steps and %d DELAYG taps as in the tree"
          % (len(FIGURES), len(result["loads"]), len(result["table"]), min(m for w, a, m in result["table"]),
             DRIVE, SLEWRATE, PHASE_STEPS, DELAY_TAPS))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", action="store_true", help="compare with the chapter and the tree")
    parser.add_argument("--phase-steps", type=int, default=PHASE_STEPS, help="CLKOS phase in steps of 0.25 ns")
    parser.add_argument("--taps", type=int, default=DELAY_TAPS, help="DELAYG steps")
    args = parser.parse_args()
    if args.check:
        return check(windows())
    print_budget(windows(args.phase_steps, args.taps))
    return 0


if __name__ == "__main__":
    sys.exit(main())
