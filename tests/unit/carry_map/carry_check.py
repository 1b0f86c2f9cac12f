#!/usr/bin/env python3
import argparse
import copy
import json
import re
import subprocess
import sys
from pathlib import Path

WIDTHS = list(range(5, 25)) + [28, 32, 33]


def say(passed, name, detail=""):
    print(("PASS " if passed else "FAIL ") + name + (": " + detail if detail else ""))
    return passed


# bare $alu cases

def operand_variants(width):
    full = [(width, width, 0, 0, "uu"), (width, width, 1, 1, "ss")]
    if width > 24:
        return full
    return full + [
        (width - 1, width - 3, 0, 0, "uu"),
        (width - 3, width - 1, 1, 1, "ss"),
        (width + 2, width // 2, 1, 1, "ss"),
        (3, width + 1, 0, 0, "uu"),
    ]


def alu_module(name, y, a, b, a_signed, b_signed, ci, bi):
    lines = ["module \\" + name,
             "  wire width %d input 1 \\A" % a,
             "  wire width %d input 2 \\B" % b]
    port = 3
    for pin, value in (("CI", ci), ("BI", bi)):
        if value == "port":
            lines.append("  wire input %d \\%s" % (port, pin))
            port += 1
    for pin in ("X", "Y", "CO"):
        lines.append("  wire width %d output %d \\%s" % (y, port, pin))
        port += 1
    lines += ["  cell $alu \\alu",
              "    parameter \\A_SIGNED %d" % a_signed,
              "    parameter \\B_SIGNED %d" % b_signed,
              "    parameter \\A_WIDTH %d" % a,
              "    parameter \\B_WIDTH %d" % b,
              "    parameter \\Y_WIDTH %d" % y]
    for pin in ("A", "B", "X", "Y", "CO"):
        lines.append("    connect \\%s \\%s" % (pin, pin))
    for pin, value in (("CI", ci), ("BI", bi)):
        lines.append("    connect \\%s %s" % (pin, "\\" + pin if value == "port" else "1'%d" % value))
    lines += ["  end", "end", ""]
    return "\n".join(lines)


# a single CCU2C whose sum bit 0 follows the open CIN, so the proof must fail
CONTROL = r"""
module \control_gold
  wire width 2 input 1 \A
  wire width 2 input 2 \B
  wire width 2 output 3 \Y
  cell $add \add
    parameter \A_SIGNED 0
    parameter \B_SIGNED 0
    parameter \A_WIDTH 2
    parameter \B_WIDTH 2
    parameter \Y_WIDTH 2
    connect \A \A
    connect \B \B
    connect \Y \Y
  end
end

module \control_gate
  wire width 2 input 1 \A
  wire width 2 input 2 \B
  wire width 2 output 3 \Y
  cell \CCU2C \chain
    parameter \INIT0 16'1001011010101010
    parameter \INIT1 16'1001011010101010
    parameter \INJECT1_0 "NO"
    parameter \INJECT1_1 "NO"
    connect \A0 \A [0]
    connect \B0 \B [0]
    connect \C0 1'0
    connect \D0 1'1
    connect \A1 \A [1]
    connect \B1 \B [1]
    connect \C1 1'0
    connect \D1 1'1
    connect \S0 \Y [0]
    connect \S1 \Y [1]
  end
end
"""


def proof_script(il_path, json_stem, gold_names, kept_names, map_path, models, controls=()):
    script = ["read_rtlil %s" % il_path,
              "select %s" % " ".join(gold_names + kept_names),
              "write_json -selected %s.before.json" % json_stem,
              "select -clear"]
    for name in gold_names + kept_names:
        script.append("copy %s gate_%s" % (name, name))
    script += ["techmap -map %s gate_*" % map_path,
               "select gate_*",
               "write_json -selected %s.after.json" % json_stem,
               "select -clear",
               "read_verilog " + " ".join(models),
               "hierarchy",
               "proc",
               "flatten -wb gate_* %s" % " ".join(gate for _, gate in controls)]
    for gold, gate in [(name, "gate_" + name) for name in gold_names] + list(controls):
        script += ["log proof %s" % gold,
                   "miter -equiv %s %s miter_%s" % (gold, gate, gold),
                   "flatten miter_%s" % gold,
                   "setundef -undriven -expose miter_%s" % gold,
                   "sat -prove trigger 0 -timeout 120 miter_%s" % gold]
    script.append("log proof end")
    return "\n".join(script) + "\n"


def alu_cases(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    groups = []

    for y in WIDTHS:
        mapped, text = [], []
        for a, b, a_signed, b_signed, tag in operand_variants(y):
            for ci in (0, 1):
                for bi in (0, 1):
                    name = "alu_y%d_a%d_b%d_%s_ci%d_bi%d" % (y, a, b, tag, ci, bi)
                    mapped.append(name)
                    text.append(alu_module(name, y, a, b, a_signed, b_signed, ci, bi))
        groups.append(("y%d" % y, mapped, [], text, ()))

    kept, text = [], []
    for y in (1, 2, 3, 4):
        for ci in (0, 1):
            for bi in (0, 1):
                name = "keep_y%d_ci%d_bi%d" % (y, ci, bi)
                kept.append(name)
                text.append(alu_module(name, y, y, y, 0, 0, ci, bi))
    for y in (8, 16):
        for ci, bi in (("port", 0), ("port", 1), (0, "port"), (1, "port"), ("port", "port")):
            name = "keep_y%d_ci%s_bi%s" % (y, ci, bi)
            kept.append(name)
            text.append(alu_module(name, y, y, y, 1, 1, ci, bi))
    text.append(CONTROL)
    groups.append(("kept", [], kept, text, (("control_gold", "control_gate"),)))

    index = []
    for group, mapped, kept, text, controls in groups:
        stem = out / group
        Path("%s.il" % stem).write_text("\n".join(text))
        Path("%s.ys" % stem).write_text(
            proof_script("%s.il" % stem, str(stem), mapped, kept, args.map, args.models, controls))
        index.append({"group": group, "mapped": mapped, "kept": kept})
    (out / "cases.json").write_text(json.dumps(index))
    return 0


# proof log

def proof_results(log_path):
    results, exposed, current = {}, {}, None
    for line in Path(log_path).read_text(errors="replace").splitlines():
        marker = re.match(r"^proof (\S+)$", line)
        if marker:
            current = marker.group(1)
            results.setdefault(current, [])
            exposed.setdefault(current, [])
            continue
        if current is None:
            continue
        if line.startswith("Exposing undriven wire "):
            exposed[current].append(line.split()[3])
        elif line in ("SAT proof finished - no model found: SUCCESS!", "Induction step proven: SUCCESS!"):
            results[current].append("pass")
        elif "FAIL!" in line or "proof failed" in line:
            results[current].append("fail")
    return results, exposed


def verdict(results, name):
    outcome = results.get(name)
    if outcome is None:
        return None, "no proof in the log"
    if outcome == ["pass"]:
        return True, ""
    if outcome == ["fail"]:
        return False, "counterexample found"
    return None, "proof not decided (%s)" % (", ".join(outcome) or "no result")


def cells_of(design, module):
    return design["modules"][module]["cells"]


def chain_problems(cells):
    carries = {name: cell for name, cell in cells.items() if cell["type"] == "CCU2C"}
    if not carries:
        return "no CCU2C"
    if any(cell["type"] == "$alu" for cell in cells.values()):
        return "an $alu is left"
    couts = {}
    for name, cell in carries.items():
        bit = cell["connections"].get("COUT", ["x"])[0]
        if isinstance(bit, int):
            couts[bit] = name
    heads, links = [], {}
    for name, cell in carries.items():
        cin = cell["connections"].get("CIN", [])
        if not cin:
            heads.append(name)
        elif isinstance(cin[0], int) and cin[0] in couts:
            links[couts[cin[0]]] = links.get(couts[cin[0]], 0) + 1
        else:
            return "%s has CIN %s, neither open nor a carry out" % (name, cin)
    if len(heads) != 1:
        return "%d chain heads with an open CIN" % len(heads)
    if any(count > 1 for count in links.values()):
        return "a carry out feeds two carry ins"
    return None


def alu_verdict(args):
    out = Path(args.out)
    ok = True
    for group in json.loads((out / "cases.json").read_text()):
        stem = out / group["group"]
        log = Path("%s.log" % stem)
        if not log.exists() or not Path("%s.after.json" % stem).exists():
            ok &= say(False, "group " + group["group"], "no proof log or mapped netlist")
            continue
        before = json.loads(Path("%s.before.json" % stem).read_text())
        after = json.loads(Path("%s.after.json" % stem).read_text())
        results, exposed = proof_results(log)

        for name in group["mapped"]:
            problem = chain_problems(cells_of(after, "gate_" + name))
            passed, detail = verdict(results, name)
            free = [wire for wire in exposed.get(name, []) if wire.endswith(".CIN")]
            if problem is None and len(free) != 1:
                problem = "open CIN exposed %d times" % len(free)
            ok &= say(problem is None, "map-structure " + name, problem or "")
            ok &= say(passed is True, "proof " + name, detail)

        for name in group["kept"]:
            gold = before["modules"][name]
            gate = after["modules"]["gate_" + name]
            same = gold["cells"] == gate["cells"] and gold["ports"] == gate["ports"]
            ok &= say(same, "not-mapped " + name, "" if same else "the $alu was rewritten")

        if "control_gold" in results:
            passed, detail = verdict(results, "control_gold")
            free = [wire for wire in exposed.get("control_gold", []) if wire.endswith(".CIN")]
            good = passed is False and len(free) == 1
            ok &= say(good, "control open-cin-is-free",
                      "" if good else "a proof that depends on the open CIN gave %s with %d free CIN"
                      % (passed, len(free)))
    return 0 if ok else 1


# netlist helpers

def readers_of(module):
    readers = {}
    for name, cell in module.get("cells", {}).items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port) == "output":
                continue
            for bit in bits:
                if isinstance(bit, int):
                    readers.setdefault(bit, []).append((name, port))
    for port_name, port in module.get("ports", {}).items():
        if port["direction"] != "input":
            for bit in port["bits"]:
                if isinstance(bit, int):
                    readers.setdefault(bit, []).append(("", port_name))
    return readers


def bit_string(value):
    text = str(value).strip()
    if not re.fullmatch(r"[01]+", text):
        raise ValueError("parameter value %r is not a bit string" % value)
    return text


def ignores_carry_in(cell, readers):
    connections = cell["connections"]
    if any(connections.get(port) != ["1"] for port in ("C0", "D0")):
        return False
    if int(bit_string(cell["parameters"].get("INIT0", "0")), 2) >> 12:
        return False
    if cell["parameters"].get("INJECT1_0", "YES").strip() != "NO":
        return False
    return not any(readers.get(bit) for bit in connections.get("S0", []) if isinstance(bit, int))


def trim_changes(raw, final):
    problems, opened = [], 0
    if set(raw["modules"]) != set(final["modules"]):
        return ["module set changed"], 0
    restored = copy.deepcopy(final)
    for module_name, module in raw["modules"].items():
        readers = readers_of(module)
        final_cells = restored["modules"][module_name].get("cells", {})
        if set(final_cells) != set(module.get("cells", {})):
            problems.append("%s: cell set changed" % module_name)
            continue
        for name, cell in module.get("cells", {}).items():
            if cell["type"] != "CCU2C":
                continue
            before = cell["connections"]
            after = final_cells[name]["connections"]
            cout = before.get("COUT", ["x"])
            must_open_out = isinstance(cout[0], int) and not readers.get(cout[0])
            cin = before.get("CIN", [])
            must_open_in = cin in (["0"], ["1"]) and ignores_carry_in(cell, readers)
            for port, must in (("COUT", must_open_out), ("CIN", must_open_in)):
                is_open = after.get(port) == ["x"] and before.get(port) != ["x"]
                if must and not is_open:
                    problems.append("%s %s: %s %s left connected" % (module_name, name, port, before.get(port)))
                if is_open and not must:
                    problems.append("%s %s: %s %s opened against the rule" % (module_name, name, port, before.get(port)))
                if is_open:
                    opened += 1
                    after[port] = before[port]
    if restored != raw:
        problems.append("something other than an opened CIN or COUT changed")
    return problems, opened


def trim_check(args):
    raw = json.loads(Path(args.raw).read_text())
    final = json.loads(Path(args.final).read_text())
    problems, opened = trim_changes(raw, final)
    print("%s: %d carry ports opened" % (args.name, opened))
    return 0 if say(not problems, "trim-rule " + args.name, "; ".join(problems[:4])) else 1


def open_x(args):
    design = json.loads(Path(args.input).read_text())
    module = design["modules"][args.top]
    used = [bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int)]
    used += [bit for port in module["ports"].values() for bit in port["bits"] if isinstance(bit, int)]
    next_bit = max(used + [1]) + 1
    count = 0
    for cell in module["cells"].values():
        for bits in cell["connections"].values():
            for index, bit in enumerate(bits):
                if bit in ("x", "z"):
                    bits[index] = next_bit
                    module["netnames"]["open_%d" % next_bit] = {"hide_name": 0, "bits": [next_bit], "attributes": {}}
                    next_bit += 1
                    count += 1
    Path(args.output).write_text(json.dumps(design))
    print("%s: %d open cell pins made free nets" % (args.top, count))
    return 0


def equivalence_script(args):
    models = " ".join(args.models)
    script = """read_json {gate}
rename {top} gate
delete =A:blackbox
read_verilog -overwrite {models}
hierarchy -check -top gate
proc
flatten -wb gate
{gold}
rename {top} gold
proc gold
flatten gold
log proof {name}
miter -equiv gold gate miter
flatten miter
setundef -undriven -expose miter
async2sync miter
dffunmap miter
sat -tempinduct -prove trigger 0 -set-init-zero -maxsteps 8 -timeout 120 miter
log proof end
""".format(gate=args.gate, top=args.top, models=models, gold=args.gold_command, name=args.name)
    Path(args.output).write_text(script)
    return 0


def equivalence_verdict(args):
    results, exposed = proof_results(args.log)
    passed, detail = verdict(results, args.name)
    free = len(exposed.get(args.name, []))
    if args.expect_fail:
        good = passed is False and free > 0
        return 0 if say(good, "control " + args.name,
                        "" if good else "proof gave %s with %d free pins" % (passed, free)) else 1
    print("%s: %d open pins free in the proof" % (args.name, free))
    return 0 if say(passed is True, "proof " + args.name, detail) else 1


# nextpnr feed cells

def feed_cells(packed_path):
    packed = json.loads(Path(packed_path).read_text())
    names = set()
    total = 0
    for module in packed["modules"].values():
        for name in module.get("cells", {}):
            total += 1
            match = re.match(r"^\$nextpnr_CCU2C_(\d+)\$", name)
            if match:
                names.add(match.group(1))
    if total == 0:
        raise ValueError("%s holds no cells" % packed_path)
    return len(names)


def needed_feeds(netlist, top):
    module = netlist["modules"][top]
    readers = readers_of(module)
    cells = module["cells"]
    couts = {}
    for name, cell in cells.items():
        if cell["type"] == "CCU2C":
            bit = cell["connections"].get("COUT", ["x"])[0]
            if isinstance(bit, int):
                couts[bit] = name
    feed_in = feed_out = 0
    for name, cell in cells.items():
        if cell["type"] != "CCU2C":
            continue
        cin = cell["connections"].get("CIN", ["x"])[0]
        if cin in ("0", "1") and not ignores_carry_in(cell, readers):
            feed_in += 1
        elif isinstance(cin, int) and cin not in couts:
            feed_in += 1
        cout = cell["connections"].get("COUT", ["x"])[0]
        if isinstance(cout, int):
            users = readers.get(cout, [])
            fabric = [user for user in users if not (user[1] == "CIN" and cells.get(user[0], {}).get("type") == "CCU2C")]
            if fabric or len(users) > 1:
                feed_out += 1
    return feed_in, feed_out


def pack_check(args):
    final = json.loads(Path(args.final).read_text())
    raw = json.loads(Path(args.raw).read_text())
    feed_in, feed_out = needed_feeds(final, args.top)
    trimmed = feed_cells(args.final_packed)
    untrimmed = feed_cells(args.raw_packed)
    _, opened = trim_changes(raw, final)
    print("%s: feed cells packed %d untrimmed, %d trimmed, %d needed (%d in, %d out)"
          % (args.top, untrimmed, trimmed, feed_in + feed_out, feed_in, feed_out))
    ok = say(trimmed == feed_in + feed_out, "pack-trimmed " + args.top,
             "" if trimmed == feed_in + feed_out else "%d feed cells packed, %d needed" % (trimmed, feed_in + feed_out))
    if opened:
        ok &= say(untrimmed > trimmed, "pack-untrimmed " + args.top,
                  "" if untrimmed > trimmed else "the untrimmed netlist packs no extra feed cells")
    return 0 if ok else 1


# carry_trim rule cases on small hand-made netlists

def rule_netlist(cell_edits, lut_b=22, lut_c=6, outputs=()):
    ports = {"a": {"direction": "input", "bits": list(range(2, 10))},
             "y": {"direction": "output", "bits": [30] + list(outputs)}}
    cell = {
        "hide_name": 0, "type": "CCU2C",
        "parameters": {"INIT0": "0000111100001010", "INIT1": "1001011010101010",
                       "INJECT1_0": "NO", "INJECT1_1": "NO"},
        "attributes": {},
        "port_directions": {pin: "input" for pin in ("CIN", "A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1")},
        "connections": {"CIN": ["0"], "A0": [2], "B0": [3], "C0": ["1"], "D0": ["1"],
                        "A1": [4], "B1": [5], "C1": ["0"], "D1": ["1"],
                        "S0": [20], "S1": [21], "COUT": [22]},
    }
    cell["port_directions"].update({"S0": "output", "S1": "output", "COUT": "output"})
    cell_edits(cell)
    reader = {
        "hide_name": 0, "type": "LUT4", "parameters": {"INIT": "0110100110010110"}, "attributes": {},
        "port_directions": {"A": "input", "B": "input", "C": "input", "D": "input", "Z": "output"},
        "connections": {"A": [21], "B": [lut_b], "C": [lut_c], "D": [7], "Z": [30]},
    }
    netnames = {name: {"hide_name": 0, "bits": port["bits"], "attributes": {}} for name, port in ports.items()}
    return {"creator": "rule case", "modules": {"rules": {"attributes": {"top": "1"}, "ports": ports,
                                                         "cells": {"carry": cell, "reader": reader},
                                                         "netnames": netnames}}}


def no_edit(cell):
    pass


def set_pin(pin, value):
    def edit(cell):
        if value is None:
            del cell["connections"][pin]
        else:
            cell["connections"][pin] = value
    return edit


def set_parameter(key, value):
    def edit(cell):
        cell["parameters"][key] = value
    return edit


# the base cell takes no carry in and its COUT is read by a LUT
RULE_CASES = [
    # name, edit, readers, expected open (COUT, CIN)
    ("cin-zero", no_edit, {"lut_b": 8}, (True, True)),
    ("cin-one", set_pin("CIN", ["1"]), {"lut_b": 8}, (True, True)),
    ("cout-read-by-cell", no_edit, {}, (False, True)),
    ("cout-read-by-port", no_edit, {"lut_b": 8, "outputs": [22]}, (False, True)),
    ("cin-net", set_pin("CIN", [8]), {}, (False, False)),
    ("c0-zero", set_pin("C0", ["0"]), {}, (False, False)),
    ("c0-net", set_pin("C0", [9]), {}, (False, False)),
    ("c0-open", set_pin("C0", None), {}, (False, False)),
    ("d0-zero", set_pin("D0", ["0"]), {}, (False, False)),
    ("d0-open", set_pin("D0", None), {}, (False, False)),
    ("init0-bit12", set_parameter("INIT0", "0001111100001010"), {}, (False, False)),
    ("init0-bit13", set_parameter("INIT0", "0010111100001010"), {}, (False, False)),
    ("init0-bit14", set_parameter("INIT0", "0100111100001010"), {}, (False, False)),
    ("init0-bit15", set_parameter("INIT0", "1000111100001010"), {}, (False, False)),
    ("inject-yes", set_parameter("INJECT1_0", "YES"), {}, (False, False)),
    ("s0-read-by-cell", no_edit, {"lut_c": 20}, (False, False)),
    ("s0-read-by-port", no_edit, {"outputs": [20]}, (False, False)),
    ("s0-open", set_pin("S0", None), {}, (False, True)),
]


def trim_rules(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    ok = True
    for name, edit, readers, (open_out, open_in) in RULE_CASES:
        design = rule_netlist(edit, **readers)
        raw_path = out / ("%s.raw.json" % name)
        final_path = out / ("%s.json" % name)
        raw_path.write_text(json.dumps(design, indent=1))
        run = subprocess.run([sys.executable, args.trim, str(raw_path), str(final_path)],
                             capture_output=True, text=True)
        if run.returncode != 0 or not final_path.exists():
            last = (run.stderr.strip().splitlines() or ["no output"])[-1]
            ok &= say(False, "trim-case " + name, "carry_trim exited %d (%s)" % (run.returncode, last))
            continue
        final = json.loads(final_path.read_text())
        connections = final["modules"]["rules"]["cells"]["carry"]["connections"]
        got = (connections.get("COUT") == ["x"], connections.get("CIN") == ["x"])
        problems, _ = trim_changes(design, final)
        good = got == (open_out, open_in) and not problems
        ok &= say(good, "trim-case " + name,
                  "" if good else "opened COUT %s CIN %s, expected %s %s%s"
                  % (got[0], got[1], open_out, open_in, "; " + problems[0] if problems else ""))
    return 0 if ok else 1


def control(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    gold = CONTROL.split("module \\control_gate")[0].replace("\\control_gold", "\\control")
    (out / "control_gold.il").write_text(gold)

    def edit(cell):
        cell["parameters"]["INIT0"] = "1001011010101010"
        cell["connections"].update({"CIN": ["x"], "A0": [2], "B0": [4], "C0": ["0"], "A1": [3], "B1": [5],
                                    "S0": [30], "S1": [31], "COUT": ["x"]})
    design = rule_netlist(edit)
    module = design["modules"].pop("rules")
    del module["cells"]["reader"]
    module["ports"] = {"A": {"direction": "input", "bits": [2, 3]},
                       "B": {"direction": "input", "bits": [4, 5]},
                       "Y": {"direction": "output", "bits": [30, 31]}}
    module["netnames"] = {name: {"hide_name": 0, "bits": port["bits"], "attributes": {}}
                          for name, port in module["ports"].items()}
    design["modules"]["control"] = module
    (out / "control.json").write_text(json.dumps(design, indent=1))
    return 0


def plant(args):
    text = Path(args.source).read_text()
    if args.kind == "init":
        # one bit of the sum and propagate LUT, used whenever B is not inverted
        pattern = re.compile(r"(BIT_INIT\s*=\s*16'b)([01]{16})")
        found = pattern.findall(text)
        if len(found) != 1:
            sys.exit("plant init: BIT_INIT found %d times" % len(found))
        bits = list(found[0][1])
        bits[6] = "1" if bits[6] == "0" else "0"
        text = pattern.sub(lambda match: match.group(1) + "".join(bits), text)
    else:
        # a carry out with a single reader counts as unread
        old = "readers.get(bit, 0) == 0"
        if text.count(old) != 1:
            sys.exit("plant trim: '%s' found %d times" % (old, text.count(old)))
        text = text.replace(old, "readers.get(bit, 0) <= 1")
    Path(args.output).write_text(text)
    print("plant %s: %s written" % (args.kind, args.output))
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("alu-cases")
    command.add_argument("--out", required=True)
    command.add_argument("--map", required=True)
    command.add_argument("--models", nargs="+", required=True)
    command.set_defaults(run=alu_cases)

    command = commands.add_parser("alu-verdict")
    command.add_argument("--out", required=True)
    command.set_defaults(run=alu_verdict)

    command = commands.add_parser("trim-check")
    command.add_argument("--name", required=True)
    command.add_argument("raw")
    command.add_argument("final")
    command.set_defaults(run=trim_check)

    command = commands.add_parser("trim-rules")
    command.add_argument("--trim", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=trim_rules)

    command = commands.add_parser("open-x")
    command.add_argument("--top", required=True)
    command.add_argument("input")
    command.add_argument("output")
    command.set_defaults(run=open_x)

    command = commands.add_parser("equivalence-script")
    command.add_argument("--top", required=True)
    command.add_argument("--name", required=True)
    command.add_argument("--gate", required=True)
    command.add_argument("--gold-command", required=True)
    command.add_argument("--models", nargs="+", required=True)
    command.add_argument("--output", required=True)
    command.set_defaults(run=equivalence_script)

    command = commands.add_parser("equivalence-verdict")
    command.add_argument("--name", required=True)
    command.add_argument("--log", required=True)
    command.add_argument("--expect-fail", action="store_true")
    command.set_defaults(run=equivalence_verdict)

    command = commands.add_parser("pack-check")
    command.add_argument("--top", required=True)
    command.add_argument("--raw", required=True)
    command.add_argument("--final", required=True)
    command.add_argument("--raw-packed", required=True)
    command.add_argument("--final-packed", required=True)
    command.set_defaults(run=pack_check)

    command = commands.add_parser("control")
    command.add_argument("--out", required=True)
    command.set_defaults(run=control)

    command = commands.add_parser("plant")
    command.add_argument("--kind", choices=("init", "trim"), required=True)
    command.add_argument("--source", required=True)
    command.add_argument("--output", required=True)
    command.set_defaults(run=plant)

    args = parser.parse_args()
    return args.run(args)


if __name__ == "__main__":
    sys.exit(main())
