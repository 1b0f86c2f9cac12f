#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import clock_targets

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
NO_HOLD = "no hold violation reported"
OTHERS = 3


def read_text(path, problems, what):
    try:
        return open(path).read()
    except OSError:
        problems.append("no %s (%s)" % (what, os.path.basename(path)))
        return None


def clock_name(text):
    return text.replace("$glbnet$", "").replace("posedge ", "").replace("negedge ", "").strip()


def check_run(run, targets):
    result = {"fmax": {}, "hold": "not checked", "crossings": [], "half_cycle": [], "problems": []}
    problems = result["problems"]

    # routed timing
    report = None
    text = read_text(os.path.join(run, "report.json"), problems, "nextpnr report")
    if text is not None:
        try:
            report = json.loads(text)
        except ValueError as error:
            problems.append("report.json does not parse: %s" % error)
    log = read_text(os.path.join(run, "pnr.log"), problems, "nextpnr log")
    routed = None
    if log is not None:
        if "Routing complete." in log:
            routed = log[log.rfind("Routing complete."):]
        else:
            problems.append("the log has no 'Routing complete.'")
    if routed is not None and "Max frequency for clock" not in routed:
        problems.append("the routed log has no Fmax section")
        routed = None

    achieved = {}
    if report is not None:
        if not isinstance(report.get("fmax"), dict):
            problems.append("report.json has no fmax section")
        else:
            achieved = {clock_name(name): entry for name, entry in report["fmax"].items()}
    for clock, target in targets.items():
        entry = achieved.get(clock)
        if entry is None:
            if routed is not None and ("Clock '$glbnet$%s' has no interior paths" % clock) in routed:
                result["fmax"][clock] = (None, "no interior path")
            else:
                result["fmax"][clock] = (None, "missing")
                if report is not None:
                    problems.append("no Fmax reported for %s" % clock)
            continue
        fmax, constraint = float(entry["achieved"]), float(entry["constraint"])
        # nextpnr holds a period in whole picoseconds, 71 MHz becomes 71.0026
        if abs(1e6 / constraint - 1e6 / target) >= 1.0:
            problems.append("%s was routed against %.2f MHz, the LPF asks %.2f MHz" % (clock, constraint, target))
            result["fmax"][clock] = (fmax, "FAIL")
        elif fmax <= target:
            problems.append("%s at %.2f MHz against %.2f MHz" % (clock, fmax, target))
            result["fmax"][clock] = (fmax, "FAIL")
        else:
            result["fmax"][clock] = (fmax, "PASS")
    for clock in sorted(set(achieved) - set(targets)):
        problems.append("clock %s of the report has no FREQUENCY NET in the LPF" % clock)

    # nextpnr lists hold paths with its critical paths, and only when one fails
    if routed is not None:
        if "Critical path report for clock" not in routed:
            problems.append("hold not checked, the routed log has no critical path report")
        else:
            counts = [int(n) for n in re.findall(r"^Info: (\d+) Hold/min time violations", routed, re.M)]
            paths = routed.split("Hold/min time violation for ")[1:]
            slacks = []
            for path in paths:
                match = re.search(r"(-?[\d.]+) ns logic, (-?[\d.]+) ns routing", path)
                if match:
                    slacks.append(float(match.group(1)) + float(match.group(2)))
            if not counts and not paths:
                result["hold"] = NO_HOLD
            elif len(counts) != 1 or not paths or len(slacks) != len(paths):
                problems.append("hold report not understood (%d counts, %d paths, %d slacks)" % (
                    len(counts), len(paths), len(slacks)))
            else:
                result["hold"] = "%d, worst %.2f ns" % (counts[0], min(slacks))
                problems.append("%d hold violations, worst slack %.2f ns" % (counts[0], min(slacks)))

    # a crossing path must arrive within one period of the clock that samples it
    if routed is not None:
        delays = re.findall(r"^Info: Max delay (.+?)\s+-> (.+?)\s*: ([\d.]+) ns", routed, re.M)
        if not delays:
            problems.append("the routed log has no cross-domain delay")
        for start, end, delay in delays:
            start, end, delay = clock_name(start), clock_name(end), float(delay)
            if end in targets and start != "<async>":
                bound = 1000.0 / targets[end]
                if delay >= bound:
                    problems.append("crossing %s -> %s at %.2f ns exceeds %.2f ns" % (start, end, delay, bound))
                result["crossings"].append((start, end, delay, bound))
            else:
                result["crossings"].append((start, end, delay, None))

    # nextpnr times the falling-edge TXE_N register as if it ran on the rising edge
    half_cycle = read_text(os.path.join(run, "half_cycle.txt"), problems, "half-cycle result")
    if half_cycle is not None:
        lines = half_cycle.splitlines()
        if not any(line.startswith("worst path") for line in lines):
            problems.append("the half-cycle result has no worst path")
        problems += [line[6:] for line in lines if line.startswith("FAIL: ")]
        result["half_cycle"] = [line for line in lines if not line.startswith(("FAIL: ", "  through"))]

    config = read_text(os.path.join(run, "flowref_top.config"), problems, "bitstream configuration")
    if config is not None:
        for port in ("MASTER_SPI_PORT", "SLAVE_SPI_PORT", "SLAVE_PARALLEL_PORT"):
            if not re.search(r"enum: SYSCONFIG\.%s DISABLE" % port, config):
                problems.append("SYSCONFIG %s is not disabled in the bitstream configuration" % port)
    return result


def print_run(result, targets):
    print("%-12s %10s %10s  %s" % ("clock", "target", "Fmax", "result"))
    for clock, target in targets.items():
        fmax, verdict = result["fmax"][clock]
        print("%-12s %10.2f %10s  %s" % (clock, target, "-" if fmax is None else "%.2f" % fmax, verdict))
    print("hold: " + result["hold"])
    print("crossings, longest routed path against the destination period:")
    for start, end, delay, bound in result["crossings"]:
        if bound is None:
            print("  %-20s -> %-20s %7.2f ns  (pin path)" % (start, end, delay))
        else:
            print("  %-20s -> %-20s %7.2f ns  bound %6.2f ns  %s" % (
                start, end, delay, bound, "PASS" if delay < bound else "FAIL"))
    print("half-cycle paths from the falling-edge TXE_N register:")
    for line in result["half_cycle"]:
        print("  " + line)
    for problem in result["problems"]:
        print("FAIL: " + problem)


def seed_table(build, seeds, targets):
    rows = []
    for seed in seeds:
        run = os.path.join(build, "pnr_seed" + seed)
        result = check_run(run, targets)
        try:
            status = int(open(os.path.join(run, "exit_status")).read())
            if status != 0 and not result["problems"]:
                result["problems"].append("flow/pnr_top.sh exit %d" % status)
        except (OSError, ValueError):
            result["problems"].append("no exit status of flow/pnr_top.sh")
        rows.append((seed, result))

    names = [clock.replace("clk_", "") for clock in targets]
    width = max(len(NO_HOLD), 18)
    print("Fmax in MHz per clock, worst hold slack in ns")
    print("%-6s" % "seed" + "".join("%9s" % name for name in names) + "  %-*s %s" % (width, "hold", "result"))
    print("%-6s" % "target" + "".join("%9.2f" % target for target in targets.values()))
    for seed, result in rows:
        cells = ""
        for clock in targets:
            fmax, verdict = result["fmax"][clock]
            cells += "%9s" % ("%.2f" % fmax if fmax is not None else
                              "none" if verdict == "no interior path" else "-")
        verdict = "met" if not result["problems"] else "FAIL: " + "; ".join(result["problems"])
        print("%-6s" % seed + cells + "  %-*s %s" % (width, result["hold"], verdict))
    print("nextpnr prints hold paths only when one fails, so a seed without a hold violation has no")
    print("hold slack figure. 'none' is a clock that nextpnr reports without interior paths.")

    met = [seed for seed, result in rows if not result["problems"]]
    committed, others = seeds[0], seeds[1:]
    print("committed seed %s: %s" % (committed, "meets every clock" if committed in met else "does NOT meet every clock"))
    others_met = [seed for seed in others if seed in met]
    print("other seeds meeting every clock: %s of %s" % (" ".join(others_met) or "none", " ".join(others)))
    release = committed if committed in met else (met[0] if met else None)
    return committed in met and bool(others_met), release


def main():
    parser = argparse.ArgumentParser(description="timing, hold and configuration of routed place-and-route runs")
    parser.add_argument("--lpf", default=os.path.join(ROOT, "constraints", "flowref.lpf"))
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("seed", help="one run directory of flow/pnr_top.sh")
    one.add_argument("run")
    table = commands.add_parser("seeds", help="the committed seed and three others of flow/pnr_seeds.sh")
    table.add_argument("build")
    table.add_argument("seeds", nargs="+")
    arguments = parser.parse_args()

    try:
        targets = clock_targets.read(arguments.lpf)
    except clock_targets.TargetError as error:
        print("pnr_summary: %s" % error, file=sys.stderr)
        return 1

    if arguments.command == "seed":
        result = check_run(arguments.run, targets)
        print_run(result, targets)
        return 1 if result["problems"] else 0

    if len(arguments.seeds) != 1 + OTHERS or len(set(arguments.seeds)) != len(arguments.seeds):
        print("pnr_summary: give the committed seed and %d other seeds, all different" % OTHERS, file=sys.stderr)
        return 2
    passed, release = seed_table(arguments.build, arguments.seeds, targets)

    # the bitstream and the routed crossing report take this seed
    release_file = os.path.join(arguments.build, "release_seed.txt")
    if release is None:
        if os.path.exists(release_file):
            os.remove(release_file)
        print("no seed meets every clock, so none can be packed")
    else:
        with open(release_file, "w") as handle:
            handle.write(release + "\n")
        print("seed %s is taken for the bitstream and the routed crossing report" % release)
    print("committed seed and at least one of the %d others: %s" % (OTHERS, "met" if passed else "NOT met"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
