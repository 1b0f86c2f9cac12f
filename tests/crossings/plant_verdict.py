#!/usr/bin/env python3
import argparse
import re
import sys

PLANTS = [("u_display", "sys", "pix"), ("u_core_control", "sys", "core")]

parser = argparse.ArgumentParser(description="judge the crossing report of the planted build")
parser.add_argument("mode", choices=("netlist", "routed"))
parser.add_argument("status", type=int, help="exit status of flow/crossing_report.py")
parser.add_argument("output", help="its standard output")
parser.add_argument("errors", help="its standard error")
parser.add_argument("misses", help="tests/known_misses.txt")
arguments = parser.parse_args()
output = open(arguments.output).read()
errors = open(arguments.errors).read()
status = arguments.status

# a report that stopped before its summary could not judge the plant
label = r"synthesized netlist, no delays" if arguments.mode == "netlist" else r"seed \S+"
summary = re.search(r"^(%s): \d+ crossing registers.*$" % label, output, re.M)
if status not in (0, 1) or "Traceback" in errors or not summary:
    sys.stderr.write(errors[-2000:])
    sys.exit("crossing plant: the report did not run to its summary (exit %d), so the plant is not judged" % status)
print(summary.group(0))

# the planted launch or capture flop by its own name, because synthesis may
# name neighbouring flops after the planted nets
caught = []
others = []
failures = re.findall(r"^FAIL: .*$", output, re.M)
for line in failures:
    match = re.match(r"FAIL: unlisted crossing (\w+) -> (\w+): (.*) -> (.*)/[^/]*$", line)
    plant = None
    for instance, source, destination in PLANTS:
        prefix = "u_system." + instance
        if match and (match.group(1), match.group(2)) == (source, destination) and \
                (match.group(3) == prefix + ".planted_level"
                 or match.group(4) in (prefix + ".planted_capture", prefix + ".planted_capture_TRELLIS_FF_Q")):
            plant = instance
    if plant:
        caught.append(plant)
        print("caught " + line)
    else:
        others.append(line)
        print("other failure " + line)

missed = [instance for instance, _, _ in PLANTS if instance not in caught]
for instance in missed:
    rows = [" ".join(row.split()) for row in output.splitlines() if re.search(r"%s\.planted_" % instance, row)]
    print("not caught in %s: %s" % (instance, "; ".join(rows) or "no row names the plant"))
if status != (1 if failures else 0):
    sys.exit("crossing plant: exit %d does not agree with %d FAIL lines" % (status, len(failures)))
if others:
    sys.exit("crossing plant: the report fails on paths other than the planted levels, so the check is void")

# a miss passes only while it is listed, and a listed miss that is met fails
name = "crossing-plant-" + arguments.mode
listed = {}
for line in open(arguments.misses):
    if line.strip() and not line.startswith("#"):
        key, _, reason = line.strip().partition(" ")
        listed[key] = reason.strip()
if not missed:
    if name in listed:
        sys.exit("crossing plant: both plants are caught, so %s must leave tests/known_misses.txt" % name)
    print("crossing plant: the %s report rejects both planted levels as unlisted" % arguments.mode)
elif name in listed:
    print("crossing plant: KNOWN MISS %s: %s (%s)" % (name, " and ".join(missed), listed[name]))
else:
    sys.exit("crossing plant: FAILED, the %s report accepts the raw level in %s" % (arguments.mode, " and ".join(missed)))
