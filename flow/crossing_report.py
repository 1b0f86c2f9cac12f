#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import clock_targets
import rst_table

CLOCK_PIN = re.compile(r"^(CLK|CLKA|CLKB|CLKW|CLKR|WCK|SCLK|ECLK|CLK[0-3])$")
CLOCK_NET = re.compile(r"(?:^|[.$])(clk_(?:mem_out|mem|sys|core|pix|usb|ref)|usb_clkout)$")
ASYNC = "async"


def fail(message):
    print("crossing_report: " + message, file=sys.stderr)
    sys.exit(1)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(text):
    text = unescape(text)
    instance, _, pin = text.rpartition("/")
    return instance, pin


def worst(triple):
    values = [float(v) for v in triple.split(":") if v]
    if not values:
        raise ValueError("empty delay")
    return max(values)


def read_sdf(path):
    interconnects = []
    arcs = collections.defaultdict(list)
    checks = collections.defaultdict(list)
    instance = None
    unparsed = 0
    interconnect = re.compile(r"^\(INTERCONNECT (\S+) (\S+) \(([-\d.:]*)\)")
    iopath = re.compile(r"^\(IOPATH (\S+) (\S+) \(([-\d.:]*)\)")
    setuphold = re.compile(r"^\(SETUPHOLD \((?:posedge|negedge) (\S+)\) \((?:posedge|negedge) (\S+)\) \(([-\d.:]*)\)")
    ignored = re.compile(r"^(\(|\)|\(DELAYFILE|\(SDFVERSION|\(DESIGN|\(VENDOR|\(PROGRAM|\(DIVIDER|\(TIMESCALE|"
                         r"\(CELL$|\(CELLTYPE|\(DELAY$|\(ABSOLUTE$|\(TIMINGCHECK$|\(WIDTH|\(PERIOD|\(HOLD|\(SETUP )")
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line:
                continue
            if line.startswith("(INSTANCE"):
                instance = unescape(line[len("(INSTANCE"):].rstrip(")").strip())
                continue
            match = interconnect.match(line)
            if match:
                interconnects.append((split_pin(match.group(1)), split_pin(match.group(2)), worst(match.group(3))))
                continue
            match = iopath.match(line)
            if match:
                arcs[instance].append((match.group(1), match.group(2), worst(match.group(3))))
                continue
            match = setuphold.match(line)
            if match:
                checks[instance].append((match.group(1), match.group(2), worst(match.group(3))))
                continue
            if not ignored.match(line):
                unparsed += 1
                if unparsed <= 5:
                    print("unparsed SDF line: " + line, file=sys.stderr)
    if unparsed:
        fail("%d SDF lines not understood" % unparsed)
    if not interconnects:
        fail("the SDF has no interconnect delays")
    return interconnects, arcs, checks


def read_netlist(path):
    design = json.load(open(path))
    modules = design.get("modules", {})
    tops = [m for m in modules.values() if str(m.get("attributes", {}).get("top", "0")).strip("0") != ""]
    if len(modules) == 1:
        tops = list(modules.values())
    if len(tops) != 1:
        fail("%s has %d top modules, expected one" % (path, len(tops)))
    module = tops[0]
    names = collections.defaultdict(list)
    instances_of_file = collections.defaultdict(collections.Counter)
    for name, net in module["netnames"].items():
        hdlname = net.get("attributes", {}).get("hdlname")
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names[bit].append((name, hdlname, index))
    # the cells of a file used by one instance mostly carry its path, so a
    # prefix held by most of them stands for the file
    for name, cell in module["cells"].items():
        source = cell.get("attributes", {}).get("src", "").split("|")[0].split(":")[0]
        if source and "." in name:
            instances_of_file[source][name.rpartition(".")[0]] += 1
    return module["cells"], names, instances_of_file


# per cell type: launching clock pin and its outputs, captured inputs and their clock
RAM_PORTS = {
    "DP16KD": [("CLKA", r"^DOA", r"^(DIA|ADA|CEA|OCEA|WEA|RSTA|CSA)"),
               ("CLKB", r"^DOB", r"^(DIB|ADB|CEB|OCEB|WEB|RSTB|CSB)")],
    "PDPW16KD": [("CLKR", r"^DO", r"^(ADR|CER|OCER|RST|CSR)"), ("CLKW", None, r"^(DI|ADW|BE|CEW|CSW)")],
    "TRELLIS_FF": [("CLK", r"^Q$", r"^(DI|M|CE|LSR)$")],
    "TRELLIS_DPR16X4": [("WCK", r"^DO$", r"^(DI|WAD|WRE)$")],
    "ODDRX1F": [("SCLK", r"^Q$", r"^(D0|D1|RST)$")],
}
COMBINATIONAL = {"LUT4", "CCU2C", "PFUMX", "L6MUX21", "MULT18X18D", "DELAYG"}


def structural_graph(cells):
    launches = []
    captures = []
    arcs = []
    for cell, entry in cells.items():
        kind = entry["type"]
        directions = entry.get("port_directions", {})
        ports = entry.get("connections", {})
        inputs = [p for p in ports if directions.get(p) == "input"]
        outputs = [p for p in ports if directions.get(p) == "output"]
        if kind in RAM_PORTS:
            for clock, launched, captured in RAM_PORTS[kind]:
                if launched:
                    launches += [(cell, clock, p) for p in outputs if re.match(launched, p)]
                captures += [(cell, p, clock) for p in inputs if re.match(captured, p)]
            if kind == "TRELLIS_DPR16X4":
                arcs += [(cell, "RAD", "DO")]
        elif kind in COMBINATIONAL:
            arcs += [(cell, i, o) for i in inputs for o in outputs]
        elif kind not in ("EHXPLLL", "TRELLIS_IO"):
            fail("cell type %s of %s is not known to the crossing report" % (kind, cell))
    return launches, captures, arcs


def domain_frequencies(lpf_path):
    try:
        constraints = clock_targets.read(lpf_path, kinds=("NET", "PORT"))
    except clock_targets.TargetError as error:
        fail(str(error))
    frequencies = {}
    for name, megahertz in constraints.items():
        match = CLOCK_NET.search(name)
        if not match:
            continue
        domain = "usb" if match.group(1) == "usb_clkout" else match.group(1).replace("clk_", "")
        if frequencies.setdefault(domain, megahertz) != megahertz:
            fail("%s gives the %s domain two frequencies" % (lpf_path, domain))
    return frequencies


def crossings_doc(path, domains):
    # rows of the handshake register table: instance, from, to, capturing and launching registers
    if not os.path.exists(path):
        fail("missing " + path)
    text = open(path).read()
    section = re.search(r"^Handshake registers\n-+\n(.*?)(?=^\S.*\n[-=~]+\n|\Z)", text, re.M | re.S)
    body = section.group(1) if section else ""
    if body.count(".. list-table::") != 1:
        fail("%s has no Handshake registers table, or more than one" % path)
    try:
        rows = rst_table.list_table_rows(body[body.index(".. list-table::"):])
    except rst_table.TableError as error:
        fail("the Handshake registers table of %s: %s" % (path, error))
    names = r"``[\w.]+``(?:, ``[\w.]+``)*"
    handshakes = []
    for row in rows[1:]:
        if (len(row) != 5 or not re.fullmatch(r"``[\w.]+``", row[0]) or row[1] not in domains
                or row[2] not in domains or row[1] == row[2]
                or not re.fullmatch(names, row[3]) or not re.fullmatch(names, row[4])):
            fail("malformed row in the Handshake registers table: " + " | ".join(row))
        handshakes.append({"instance": row[0].strip("`"), "from": row[1], "to": row[2],
                           "capture": re.findall(r"``([\w.]+)``", row[3]),
                           "launch": re.findall(r"``([\w.]+)``", row[4])})
    if not handshakes:
        fail("the Handshake registers table of %s has no row" % path)
    return handshakes


def rtl_sources(root):
    # module name -> file of the fpga view, and the text of every file
    listing = subprocess.run([os.path.join(root, "flow", "filelist.sh"), "fpga"], capture_output=True, text=True)
    if listing.returncode != 0 or not listing.stdout.split():
        fail("flow/filelist.sh fpga failed: " + listing.stderr.strip())
    modules = {}
    texts = {}
    for path in listing.stdout.split():
        relative = os.path.relpath(path, root)
        texts[relative] = open(path).read()
        for name in re.findall(r"^module\s+(\w+)", texts[relative], re.M):
            modules[name] = relative
    return modules, texts


def instantiations(text, modules):
    statements = re.findall(r"^\s*(\w+)\s*(?:#\s*\([^;]*?\)\s*)?(\w+)\s*\(", text, re.M)
    return [(module, instance) for module, instance in statements if module in modules]


def register_blocks(text, name):
    # first lines of the always_ff blocks that assign name, as in the src of their flops
    blocks = set()
    start = None
    for number, line in enumerate(text.split("\n"), 1):
        keyword = re.match(r"\s*(always\w*|assign|initial)\b", line)
        if keyword:
            start = number if keyword.group(1) == "always_ff" else None
        if start and re.search(r"(?:^|[;:)]|\bbegin|\belse)\s*" + re.escape(name) + r"\s*(?:\[[^\]]*\]\s*)?<=", line):
            blocks.add(start)
    return blocks


def longest_arrivals(successors, indegree, arrivals):
    nodes = set(successors) | set(indegree) | set(arrivals)
    ready = [node for node in nodes if indegree[node] == 0]
    visited = 0
    while ready:
        node = ready.pop()
        visited += 1
        here = arrivals.get(node)
        for sink, delay in successors.get(node, []):
            if here:
                there = arrivals[sink]
                for domain, (arrival, launch) in here.items():
                    if domain not in there or arrival + delay > there[domain][0]:
                        there[domain] = (arrival + delay, launch)
            indegree[sink] -= 1
            if indegree[sink] == 0:
                ready.append(sink)
    if visited != len(nodes):
        fail("%d nodes lie on combinational loops" % (len(nodes) - visited))


def main():
    parser = argparse.ArgumentParser(description="routed delay of every clock crossing")
    parser.add_argument("build", help="place-and-route build directory of flow/pnr_seeds.sh")
    parser.add_argument("--seed", help="seed to report (default: the seed of release_seed.txt, which is packed)")
    parser.add_argument("--netlist", action="store_true",
                        help="structure only, from the synthesized flowref_top.json, without delays")
    parser.add_argument("--doc", help="crossing chapter with the handshake register table")
    parser.add_argument("--lpf", help="constraints with the FREQUENCY of every clock")
    arguments = parser.parse_args()

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    lpf_path = arguments.lpf or os.path.join(root, "constraints", "flowref.lpf")
    frequencies = domain_frequencies(lpf_path)
    handshakes = crossings_doc(arguments.doc or os.path.join(root, "doc", "crossings.rst"), frequencies)
    seed = arguments.seed
    if arguments.netlist:
        netlist_path = os.path.join(arguments.build, "flowref_top.json")
        if not os.path.exists(netlist_path):
            fail("missing %s, run flow/synth_top.sh first" % netlist_path)
        cells, names, instances_of_file = read_netlist(netlist_path)
        label = "synthesized netlist, no delays"
    else:
        if seed is None:
            seed_file = os.path.join(arguments.build, "release_seed.txt")
            if not os.path.exists(seed_file):
                fail("missing %s, so no seed meets every clock; give --seed to report another" % seed_file)
            seed = open(seed_file).read().strip()
            if not seed:
                fail("%s is empty" % seed_file)
        run = os.path.join(arguments.build, "pnr_seed" + seed)
        sdf_path = os.path.join(run, "flowref_top.sdf")
        routed_path = os.path.join(run, "routed.json")
        for path in (sdf_path, routed_path):
            if not os.path.exists(path):
                fail("missing %s (nextpnr --sdf and --write of the seed %s run)" % (path, seed))
        cells, names, instances_of_file = read_netlist(routed_path)
        label = "seed %s" % seed

    def domain_of(cell, pin):
        bits = cells.get(cell, {}).get("connections", {}).get(pin, [])
        for bit in bits:
            for name, _, _ in names.get(bit, []):
                match = CLOCK_NET.search(name.replace("$glbnet$", ""))
                if match:
                    return "usb" if match.group(1) == "usb_clkout" else match.group(1).replace("clk_", "")
        return None

    # yosys names a mapped cell after the register it implements
    def register_name(cell):
        if re.search(r"\$(DPRAM_COMB\d+|RAMW_SLICE)$", cell):
            return cell.rpartition("$")[0]
        match = re.match(r"(.+?)_(TRELLIS_FF|TRELLIS_DPR16X4|TRELLIS_RAMW|DP16KD|PDPW16KD|MULT18X18D|"
                         r"OFS1P3[A-Z]X|IFS1P3[A-Z]X|ODDRX1F|IDDRX1F)", cell)
        if match and not re.search(r"_(LUT4|CCU2C|PFUMX|L6MUX21)_", match.group(1)):
            return match.group(1)
        for pin in ("Q", "Q0", "DOA0", "DO0", "F"):
            for bit in cells.get(cell, {}).get("connections", {}).get(pin, []):
                for _, hdlname, _ in names.get(bit, []):
                    if hdlname:
                        return ".".join(hdlname.split(" "))
        origin = [part for part in sources(cell).split("|") if part.startswith("rtl/") or "/rtl/" in part]
        location = re.match(r"(.+?):(\d+)", os.path.basename(origin[0])) if origin else None
        if location:
            # the cell name may come from a net of another module
            instances = instances_of_file.get(origin[0].split(":")[0])
            instance = cell.rpartition(".")[0]
            if instances and 2 * instances.most_common(1)[0][1] > sum(instances.values()):
                instance = instances.most_common(1)[0][0]
            return "%s.%s:%s" % (instance, location.group(1), location.group(2))
        return cell

    def sources(cell):
        return cells.get(cell, {}).get("attributes", {}).get("src", "")

    # the storage of an async_fifo is written on one clock and read on the
    # other, so its words reach any logic of the read side. those paths are
    # kept apart from register paths and bounded on their own.
    fifo_instances = set()
    for cell in cells:
        if "rtl/lib/async_fifo.sv" in sources(cell):
            fifo_instances.add(register_name(cell).rpartition(".")[0])

    def launch_class(cell):
        name = register_name(cell)
        for instance in fifo_instances:
            if name.startswith(instance + ".storage"):
                return "storage"
        return "register"

    successors = collections.defaultdict(list)
    predecessors = collections.defaultdict(list)
    indegree = collections.Counter()
    arrivals = collections.defaultdict(dict)
    launchers = collections.defaultdict(set)
    unclocked = set()
    capture_points = []

    def launch(node, domain, delay, cell):
        key = (domain, launch_class(cell))
        launchers[node].add((key, cell))
        previous = arrivals[node].get(key)
        if previous is None or delay > previous[0]:
            arrivals[node][key] = (delay, cell)

    if arguments.netlist:
        # nodes are net bits
        def bits(cell, port):
            return [b for b in cells[cell]["connections"].get(port, []) if isinstance(b, int)]

        launches, captures, cell_arcs = structural_graph(cells)
        for cell, clock, port in launches:
            domain = domain_of(cell, clock)
            if domain is None:
                unclocked.add(cell)
                continue
            for bit in bits(cell, port):
                launch(bit, domain, 0.0, cell)
        for cell, port_in, port_out in cell_arcs:
            for source in bits(cell, port_in):
                for sink in bits(cell, port_out):
                    successors[source].append((sink, 0.0))
                    predecessors[sink].append(source)
                    indegree[sink] += 1
        for cell, port, clock in captures:
            capture_points += [(cell, port, clock, bit, 0.0) for bit in bits(cell, port)]
        for cell, entry in cells.items():
            if entry.get("type") == "EHXPLLL":
                for bit in bits(cell, "LOCK"):
                    launch(bit, ASYNC, 0.0, cell)
            if entry.get("type") == "TRELLIS_IO":
                if any(name == "button_reset_n" for b in bits(cell, "B") for name, _, _ in names.get(b, [])):
                    for bit in bits(cell, "O"):
                        launch(bit, ASYNC, 0.0, cell)
    else:
        # nodes are cell pins of the routed netlist
        interconnects, sdf_arcs, checks = read_sdf(sdf_path)
        for source, sink, delay in interconnects:
            successors[source].append((sink, delay))
            predecessors[sink].append(source)
            indegree[sink] += 1
        for cell, arcs in sdf_arcs.items():
            for pin_in, pin_out, delay in arcs:
                if CLOCK_PIN.match(pin_in):
                    domain = domain_of(cell, pin_in)
                    if domain is None:
                        unclocked.add(cell)
                        continue
                    launch((cell, pin_out), domain, delay, cell)
                else:
                    successors[(cell, pin_in)].append(((cell, pin_out), delay))
                    predecessors[(cell, pin_out)].append((cell, pin_in))
                    indegree[(cell, pin_out)] += 1
        for cell, cell_checks in checks.items():
            capture_points += [(cell, pin, clock, (cell, pin), max(setup, 0.0)) for pin, clock, setup in cell_checks]

        # the read output of a lut ram has no arc from its write clock in the
        # timing model, so the stored word is launched at the output with no
        # write time of its own.
        for cell, cell_checks in checks.items():
            if any(clock == "WCK" for _, clock, _ in cell_checks) and any(o == "F" for _, o, _ in sdf_arcs.get(cell, [])):
                domain = domain_of(cell, "WCK")
                if domain is None:
                    unclocked.add(cell)
                else:
                    launch((cell, "F"), domain, 0.0, cell)
        for cell, entry in cells.items():
            if entry.get("type") == "EHXPLLL":
                launch((cell, "LOCK"), ASYNC, 0.0, cell)
            if entry.get("type") == "TRELLIS_IO":
                for bit in entry.get("connections", {}).get("B", []):
                    if any(name == "button_reset_n" for name, _, _ in names.get(bit, [])):
                        launch((cell, "O"), ASYNC, 0.0, cell)
    if unclocked:
        fail("no clock domain found for %d cells, such as %s" % (len(unclocked), sorted(unclocked)[0]))

    longest_arrivals(successors, indegree, arrivals)

    found = []
    for cell, pin, clock, node, setup in capture_points:
        capture_domain = domain_of(cell, clock)
        if capture_domain is None:
            fail("no clock domain for the capture cell %s pin %s" % (cell, clock))
        for (domain, klass), (arrival, launch_cell) in arrivals.get(node, {}).items():
            if domain != capture_domain:
                delay = None if arguments.netlist else (arrival + setup) / 1000.0
                found.append((launch_cell, domain, klass, cell, pin, capture_domain, delay, node))
    if not found:
        fail("no crossing found, which cannot be right for this design")

    # synthesis names a flop after any net of its cone, so a register of a
    # handshake row is found by the always_ff block that assigns it, which is
    # the src of its flops. an instantiated cell keeps its own name.
    modules, texts = rtl_sources(root)
    instance_counts = collections.Counter(kind for text in texts.values() for kind, _ in instantiations(text, modules))
    located = collections.defaultdict(set)
    for cell in cells:
        match = re.search(r"(?:^|/)(rtl/[^:|]+):(\d+)", sources(cell))
        if match:
            located[(match.group(1), int(match.group(2)))].add(cell)

    def register_cells(path):
        if "u_system." + path in cells:
            return {"u_system." + path}
        parent, _, name = path.rpartition(".")
        module = "flowref_system"
        for instance in parent.split(".") if parent else []:
            kinds = [kind for kind, label in instantiations(texts[modules[module]], modules) if label == instance]
            if len(kinds) != 1:
                fail("%s has no instance %s for %s of the Handshake registers table" % (module, instance, path))
            module = kinds[0]
            # a source line stands for one register only while its module has one instance
            if instance_counts[module] != 1:
                fail("%s has %d instances, so the flops of %s cannot be told apart"
                     % (module, instance_counts[module], path))
        blocks = register_blocks(texts[modules[module]], name)
        if not blocks:
            fail("%s is neither a cell of the netlist nor a register of %s" % (path, module))
        matched = set().union(*(located[(modules[module], line)] for line in blocks))
        if not matched:
            fail("%s, assigned at %s line %s, matches no cell of the netlist"
                 % (path, modules[module], ", ".join(map(str, sorted(blocks)))))
        return matched

    for row in handshakes:
        row["capture"] = {name: register_cells(row["instance"] + "." + name) for name in row["capture"]}
        row["launch"] = {name: register_cells(name) for name in row["launch"]}
        row["capture cells"] = set().union(*row["capture"].values())
        row["launch cells"] = set().union(*row["launch"].values())
        row["paths"] = []

    def launches_into(node, key):
        seen = {node}
        stack = [node]
        origins = set()
        while stack:
            here = stack.pop()
            origins |= {cell for origin, cell in launchers.get(here, ()) if origin == key}
            for source in predecessors.get(here, ()):
                if source not in seen:
                    seen.add(source)
                    stack.append(source)
        return origins

    # classify and bound
    groups = collections.OrderedDict()
    failures = []
    for launch, source_domain, klass, capture, pin, capture_domain, delay, node in sorted(found, key=lambda f: (f[3], f[0])):
        register = register_name(capture)
        launch_register = register_name(launch)
        capture_src = sources(capture)
        if capture_domain not in frequencies:
            fail("%s has no FREQUENCY for the %s domain" % (lpf_path, capture_domain))
        period_capture = 1000.0 / frequencies[capture_domain]
        fastest = min([period_capture] + ([1000.0 / frequencies[source_domain]] if source_domain in frequencies else []))
        rows = [row for row in handshakes
                if capture in row["capture cells"] and (row["from"], row["to"]) == (source_domain, capture_domain)]
        if klass == "storage":
            kind, bound = "async_fifo storage", 2 * period_capture
            register = launch_register.partition(".storage")[0] + ".storage"
        elif pin == "LSR" and "rtl/lib/reset_sync.sv" in capture_src:
            kind, bound = "reset_sync assertion", period_capture
        elif pin != "LSR" and "rtl/lib/sync_level.sv" in capture_src and register.endswith(".capture"):
            kind, bound = "sync_level", fastest
        elif pin != "LSR" and rows:
            # every register that launches into the capture must be named by the row
            origins = launches_into(node, (source_domain, klass))
            accepted = [row for row in rows if origins <= row["launch cells"]]
            if accepted:
                kind, bound = "handshake register", fastest
                accepted[0]["paths"].append((origins, capture))
            else:
                kind, bound = "UNLISTED", None
                launch = sorted(origins - rows[0]["launch cells"])[0]
                launch_register = register_name(launch)
        else:
            kind, bound = "UNLISTED", None
        if source_domain == ASYNC or delay is None:
            bound = None
        key = (register, source_domain, capture_domain, kind)
        group = groups.setdefault(key, {"bits": set(), "worst": None, "path": None, "bound": bound})
        group["bits"].add((capture, pin))
        if group["path"] is None or (delay is not None and delay >= group["worst"]):
            group["worst"] = delay
            group["path"] = "%s -> %s/%s" % (launch_register, capture, pin)

    print("%-64s %-5s %-5s %-20s %5s %8s %8s  %s" % ("capturing register", "from", "to", "structure", "bits",
                                                    "delay", "bound", "result"))
    counts = collections.Counter()
    for (register, source_domain, capture_domain, kind), group in groups.items():
        bound = group["bound"]
        if kind == "UNLISTED":
            verdict = "FAIL unlisted"
            failures.append("unlisted crossing %s -> %s: %s" % (source_domain, capture_domain, group["path"]))
        elif bound is None:
            verdict = "listed"
        elif group["worst"] is not None and group["worst"] < bound:
            verdict = "PASS"
        else:
            verdict = "FAIL bound"
            failures.append("%s at %.2f ns exceeds %.2f ns: %s" % (register, group["worst"], bound, group["path"]))
        counts[verdict.split()[0]] += 1
        print("%-64s %-5s %-5s %-20s %5d %8s %8s  %s" % (register[-64:], source_domain, capture_domain, kind,
                                                       len(group["bits"]),
                                                       "-" if group["worst"] is None else "%.2f" % group["worst"],
                                                       "-" if bound is None else "%.2f" % bound, verdict))
    print("%s: %d crossing registers, %d bits; %s" % (
        label, len(groups), sum(len(g["bits"]) for g in groups.values()),
        ", ".join("%d %s" % (n, v) for v, n in sorted(counts.items()))))
    if not arguments.netlist:
        print("delay is the launching clock to the capturing pin plus setup, worst routed corner, in ns")

    # a row that names a register outside its paths does not describe the design
    for row in handshakes:
        label = "row %s %s to %s" % (row["instance"], row["from"], row["to"])
        for name, matched in row["capture"].items():
            if not any(capture in matched for _, capture in row["paths"]):
                failures.append("%s: %s captures none of its crossings" % (label, name))
        for name, matched in row["launch"].items():
            if not any(origins & matched for origins, _ in row["paths"]):
                failures.append("%s: %s launches none of its crossings" % (label, name))
    for failure in failures:
        print("FAIL: " + failure)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
