#!/usr/bin/env python3
import argparse
import collections
import json
import re
import sys

FREQUENCY = re.compile(r'^FREQUENCY\s+(NET|PORT)\s+"([^"]+)"\s+([\d.]+)\s+MHz\s*;\s*$')


class TargetError(Exception):
    pass


def read(lpf_path, kinds=("NET",)):
    # every FREQUENCY line must parse, so a mistyped constraint is never skipped
    targets = collections.OrderedDict()
    try:
        lines = open(lpf_path).read().splitlines()
    except OSError as error:
        raise TargetError("cannot read %s: %s" % (lpf_path, error.strerror))
    for number, line in enumerate(lines, 1):
        if not line.startswith("FREQUENCY"):
            continue
        match = FREQUENCY.match(line)
        if not match:
            raise TargetError("%s:%d: unparsed FREQUENCY line: %s" % (lpf_path, number, line))
        kind, name, megahertz = match.groups()
        if kind not in kinds:
            continue
        if name in targets:
            raise TargetError("%s:%d: second FREQUENCY for %s" % (lpf_path, number, name))
        targets[name] = float(megahertz)
    if not targets:
        raise TargetError("%s has no FREQUENCY %s constraint" % (lpf_path, " or ".join(kinds)))
    return targets


def parameter(cell, name):
    value = str(cell["parameters"].get(name, "")).strip()
    if value and set(value) <= {"0", "1"}:
        return int(value, 2)
    if value.isdigit():
        return int(value)
    raise TargetError("%s of a PLL is %r, not a number" % (name, value))


def pll_outputs(netlist_path, lpf_path):
    # output frequency of every PLL, with its feedback taken from CLKOP
    inputs = read(lpf_path, kinds=("PORT",))
    design = json.load(open(netlist_path))
    outputs = collections.OrderedDict()
    for module in design["modules"].values():
        names = collections.defaultdict(list)
        for name, net in module["netnames"].items():
            for bit in net["bits"]:
                names[bit].append(name)
        for instance, cell in sorted(module["cells"].items()):
            if cell["type"] != "EHXPLLL":
                continue
            if str(cell["parameters"].get("FEEDBK_PATH", "")).strip() != "CLKOP":
                raise TargetError("PLL %s does not feed back from CLKOP" % instance)
            source = [name for bit in cell["connections"]["CLKI"] for name in names[bit] if name in inputs]
            if len(source) != 1:
                raise TargetError("PLL %s has no input with a FREQUENCY PORT" % instance)
            clkop = inputs[source[0]] * parameter(cell, "CLKFB_DIV") / parameter(cell, "CLKI_DIV")
            vco = clkop * parameter(cell, "CLKOP_DIV")
            for port in ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3"):
                frequency = vco / parameter(cell, port + "_DIV")
                for bit in cell["connections"].get(port, []):
                    for name in names[bit]:
                        outputs[name] = (frequency, instance, port)
    return outputs


def check_plls(netlist_path, lpf_path):
    outputs = pll_outputs(netlist_path, lpf_path)
    problems = []
    for name, target in read(lpf_path).items():
        if name not in outputs:
            problems.append("no PLL output drives %s" % name)
            continue
        frequency, instance, port = outputs[name]
        verdict = "matches"
        if abs(frequency - target) > 1e-6 * target:
            verdict = "DIFFERS"
            problems.append("%s is constrained to %g MHz, but %s %s makes %g MHz" % (
                name, target, instance, port, frequency))
        print("%-12s %9g MHz  %s %-6s %9g MHz  %s" % (name, target, instance, port, frequency, verdict))
    return problems


def main():
    parser = argparse.ArgumentParser(description="clock targets of the FREQUENCY constraints of an LPF")
    parser.add_argument("lpf")
    parser.add_argument("clock", nargs="?", help="print the target of this clock net alone")
    parser.add_argument("--netlist", help="compare every target with the PLL output of this netlist")
    arguments = parser.parse_args()
    try:
        targets = read(arguments.lpf)
        if arguments.netlist:
            problems = check_plls(arguments.netlist, arguments.lpf)
            for problem in problems:
                print("FAIL: " + problem)
            return 1 if problems else 0
        if arguments.clock is None:
            for name, megahertz in targets.items():
                print("%s %g" % (name, megahertz))
        elif arguments.clock in targets:
            print("%g" % targets[arguments.clock])
        else:
            raise TargetError("%s has no FREQUENCY NET for %s" % (arguments.lpf, arguments.clock))
    except (TargetError, OSError, ValueError, KeyError) as error:
        print("clock_targets: %s" % error, file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
