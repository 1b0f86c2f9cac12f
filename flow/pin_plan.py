#!/usr/bin/env python3
"""Pin and bank plan of flowref_top on the LFE5U-85F in CABGA381."""

import argparse
import collections
import difflib
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TRELLIS = "/usr/local/share/trellis/database/ECP5"
DATABASE = os.path.join(TRELLIS, "LFE5U-85F", "iodb.json")
TILEGRID = os.path.join(TRELLIS, "LFE5U-85F", "tilegrid.json")
PACKAGE = "CABGA381"
LPF = os.path.join(ROOT, "constraints", "flowref.lpf")
PINS_DOC = os.path.join(ROOT, "doc", "pins.rst")
TOP = os.path.join(ROOT, "rtl", "top", "flowref_top.sv")
IO_TYPE = "LVCMOS33"
TABLE_BEGIN = ".. pin table begin"
TABLE_END = ".. pin table end"

# interfaces in placement order: (port, width, banks, fixed pin function or ball by bit, I/O cell use)
TOP_PINS = [
    ("clk_ref", 1, (0,), {0: "PCLKT0_0"}, ""),
    ("button_reset_n", 1, (0,), {}, ""),
    ("led", 4, (0,), {}, ""),
    ("trace_trigger", 1, (1,), {}, ""),
]

SDRAM_PINS = [
    ("sdram_clk", 2, (7, 6), {}, "oddr"),
    ("sdram_dq", 32, (7, 6), {}, "oddr treg delay ireg"),
    ("sdram_dqm", 4, (7, 6), {}, "oddr"),
    ("sdram_a", 13, (7, 6), {}, "oddr"),
    ("sdram_ba", 2, (7, 6), {}, "oddr"),
    ("sdram_cs_n", 1, (7, 6), {}, "oddr"),
    ("sdram_ras_n", 1, (7, 6), {}, "oddr"),
    ("sdram_cas_n", 1, (7, 6), {}, "oddr"),
    ("sdram_we_n", 1, (7, 6), {}, "oddr"),
    ("sdram_cke", 1, (7, 6), {}, "oddr"),
]

VIDEO_PINS = [
    ("video_clk", 1, (2,), {}, "oddr"),
    ("video_r", 8, (2, 3), {}, "oreg"),
    ("video_g", 8, (2, 3), {}, "oreg"),
    ("video_b", 8, (2, 3), {}, "oreg"),
    ("video_hsync", 1, (2, 3), {}, "oreg"),
    ("video_vsync", 1, (2, 3), {}, "oreg"),
    ("video_de", 1, (2, 3), {}, "oreg"),
]

# Bank 8 by configuration function. Signals that the FT232H drives at all
# times (RXF_N, TXE_N) and the FPGA strobe OE_N, which must stay high, sit on
# pins that SPI configuration neither drives nor reads. RD_N takes the flash
# select, which is harmless while OE_N is high. The data pins take the rest,
# because the FT232H drives D only while OE_N is low. WRITEN (T3) has no I/O
# cell words in the bitstream database, and every USB signal is registered in
# its I/O cell, so WR_N leaves bank 8 for P1 in the bottom corner of bank 6,
# next to CLKOUT on P3.
USB_PINS = [
    ("usb_clkout", 1, (6,), {0: "LLC_GPLL0T_IN"}, ""),
    ("usb_d", 8, (8,), {0: "D0/MOSI/IO0", 1: "D1/MISO/IO1", 2: "D2/IO2", 3: "D3/IO3",
                        4: "HOLDN/DI/BUSY/CSSPIN/CEN", 5: "DOUT/CSON", 6: "D6/IO6",
                        7: "D7/IO7"}, "oreg treg delay ireg"),
    ("usb_rxf_n", 1, (8,), {0: "D4/MOSI2/IO4"}, "delay ireg"),
    ("usb_txe_n", 1, (8,), {0: "D5/MISO2/IO5"}, "ireg"),
    ("usb_rd_n", 1, (8,), {0: "SN/CSN"}, "oreg"),
    ("usb_wr_n", 1, (6,), {0: "P1"}, "oreg"),
    ("usb_oe_n", 1, (8,), {0: "CS1N"}, "oreg"),
]

# Drive and slew of every SDRAM output. One setting for all of them keeps the
# buffer delay of the forwarded clocks and of the lines they sample alike. The
# setting and its adders are in the interface budget (flow/sdram_budget.py).
SDRAM_DRIVE = "12"
SDRAM_SLEWRATE = "FAST"
OUTPUT_SETTINGS = {port: (SDRAM_DRIVE, SDRAM_SLEWRATE) for port, width, banks, pinned, cell in SDRAM_PINS}
DRIVES = ("4", "8", "12", "16")
SLEWRATES = ("SLOW", "FAST")

# I/O cell features, as named in the pin table
CELL_NAMES = {"oddr": "ODDRX1F", "oreg": "output FF", "treg": "tristate FF", "delay": "DELAYG", "ireg": "input FF"}

# Configuration words that an I/O cell feature needs in the tile of its pin
# (x is the PIO letter). nextpnr writes a delay word for every I/O cell.
CELL_WORDS = {
    "": ("IOLOGICx.MODE", "IOLOGICx.DELAY.DEL_VALUE"),
    "oddr": ("IOLOGICx.MODE=IDDRX1_ODDRX1", "PIOx.DATAMUX_ODDR"),
    "oreg": ("IOLOGICx.OUTREG.OUTREGMODE", "PIOx.DATAMUX_OREG"),
    "treg": ("IOLOGICx.TSREG.OUTREGMODE", "PIOx.TRIMUX_TSREG"),
    "delay": ("IOLOGICx.DELAY.DEL_VALUE",),
    "ireg": ("IOLOGICx.FF.INREGMODE",),
}

INTERFACES = [
    ("Board", TOP_PINS),
    ("SDRAM", SDRAM_PINS),
    ("Video", VIDEO_PINS),
    ("USB FIFO", USB_PINS),
]

# clocks entering the fabric, by port or by the net that a PLL output drives
CLOCKS = [
    ("PORT", "clk_ref", "25.000000", "board oscillator"),
    ("PORT", "usb_clkout", "60.000000", "FT232H CLKOUT"),
    ("NET", "clk_mem", "125.000000", "PLL A CLKOP"),
    ("NET", "clk_mem_out", "125.000000", "PLL A CLKOS"),
    ("NET", "clk_sys", "62.500000", "PLL A CLKOS2"),
    ("NET", "clk_core", "50.000000", "PLL A CLKOS3"),
    ("NET", "clk_pix", "71.000000", "PLL B CLKOS"),
    ("NET", "clk_usb", "60.000000", "PLL C CLKOS"),
]

SYSCONFIG = "SYSCONFIG MASTER_SPI_PORT=DISABLE SLAVE_SPI_PORT=DISABLE SLAVE_PARALLEL_PORT=DISABLE CONFIG_IOVOLTAGE=3.3;"


def load_pins():
    with open(DATABASE) as handle:
        database = json.load(handle)
    metadata = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    pins = []
    for name, location in database["packages"][PACKAGE].items():
        key = (location["row"], location["col"], location["pio"])
        if key not in metadata:
            sys.exit("pin_plan: no metadata for pin %s" % name)
        meta = metadata[key]
        pins.append({
            "pin": name,
            "bank": meta["bank"],
            "function": meta.get("function", ""),
            "order": (location["row"], location["col"], location["pio"]),
            "row": location["row"],
            "col": location["col"],
            "pio": location["pio"],
        })
    return pins


def assign(pins):
    by_bank = collections.defaultdict(list)
    for pin in sorted(pins, key=lambda p: p["order"]):
        by_bank[pin["bank"]].append(pin)
    by_function = {p["function"]: p for p in pins if p["function"]}
    by_ball = {p["pin"]: p for p in pins}
    used = set()
    rows = []

    # fixed pins first, so the ordered fill cannot take them
    fixed = {}
    for interface, ports in INTERFACES:
        for port, width, banks, pinned, cell in ports:
            for bit, function in pinned.items():
                pin = by_function.get(function, by_ball.get(function))
                if pin is None or pin["bank"] not in banks:
                    sys.exit("pin_plan: %s[%d] pin %s not in banks %s" % (port, bit, function, banks))
                fixed[(port, bit)] = pin
                used.add(pin["pin"])

    for interface, ports in INTERFACES:
        for port, width, banks, pinned, cell in ports:
            for bit in range(width):
                pin = fixed.get((port, bit))
                if pin is None:
                    free = [p for b in banks for p in by_bank[b] if p["pin"] not in used]
                    if not free:
                        sys.exit("pin_plan: banks %s are full at %s[%d]" % (banks, port, bit))
                    pin = free[0]
                    used.add(pin["pin"])
                name = port if width == 1 else "%s[%d]" % (port, bit)
                rows.append((interface, name, pin, cell))
    return rows


def lpf_text(rows):
    lines = ["# generated by flow/pin_plan.py from the Trellis I/O database, do not edit", ""]
    lines.append("# configuration pins of bank 8 are released to user I/O")
    lines.append(SYSCONFIG)
    lines.append("")
    lines.append("# clocks, PLL outputs at the frequencies nextpnr derives from clk_ref")
    for kind, name, mhz, source in CLOCKS:
        lines.append('FREQUENCY %s "%s" %s MHz;' % (kind, name, mhz))
    current = None
    for interface, name, pin, cell in rows:
        if interface != current:
            lines.append("")
            lines.append("# %s" % interface.lower())
            current = interface
        lines.append('LOCATE COMP "%s" SITE "%s";' % (name, pin["pin"]))
        settings = OUTPUT_SETTINGS.get(name.split("[")[0])
        if settings:
            lines.append('IOBUF PORT "%s" IO_TYPE=%s DRIVE=%s SLEWRATE=%s;' % ((name, IO_TYPE) + settings))
        else:
            lines.append('IOBUF PORT "%s" IO_TYPE=%s;' % (name, IO_TYPE))
    return "\n".join(lines) + "\n"


def table_text(rows):
    header = ("Interface", "Port", "Pin", "Bank", "Pin function", "I/O cell")
    body = [(i, n, p["pin"], str(p["bank"]), p["function"] or "", ", ".join(CELL_NAMES[f] for f in c.split()))
            for i, n, p, c in rows]
    widths = [max(len(r[c]) for r in body + [header]) for c in range(len(header))]

    def line(cells):
        return "   " + "  ".join(c.ljust(w) for c, w in zip(cells, widths)).rstrip()

    rule = "   " + "  ".join("=" * w for w in widths)
    out = [TABLE_BEGIN, "", "The table below is generated by flow/pin_plan.py.", "", rule, line(header), rule]
    out += [line(r) for r in body]
    out += [rule, "", TABLE_END]
    return "\n".join(out)


def doc_text(rows):
    with open(PINS_DOC) as handle:
        text = handle.read()
    begin = text.find(TABLE_BEGIN)
    end = text.find(TABLE_END)
    if begin < 0 or end < begin:
        sys.exit("pin_plan: %s has no pin table markers" % PINS_DOC)
    return text[:begin] + table_text(rows) + text[end + len(TABLE_END):]


def top_ports():
    with open(TOP) as handle:
        text = handle.read()
    header = re.search(r"module\s+flowref_top\s*#\s*\(.*?\)\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit("pin_plan: cannot find the port list of flowref_top")
    ports = {}
    for declaration in header.group(1).split(","):
        declaration = re.sub(r"//.*", "", declaration).strip()
        if not declaration:
            continue
        match = re.fullmatch(r"(input|output|inout)\s+(?:logic|wire)\s*(\[(\d+):(\d+)\])?\s*(\w+)", declaration)
        if match is None:
            sys.exit("pin_plan: cannot parse port declaration '%s'" % declaration)
        direction, name = match.group(1), match.group(5)
        if match.group(2):
            high, low = int(match.group(3)), int(match.group(4))
            for bit in range(min(high, low), max(high, low) + 1):
                ports["%s[%d]" % (name, bit)] = direction
        else:
            ports[name] = direction
    return ports


# LOCATE sites and IOBUF attributes by port
def lpf_constraints(text):
    located, buffers = {}, {}
    for line in text.splitlines():
        line = line.split("#")[0].strip()
        match = re.fullmatch(r'LOCATE COMP "([^"]+)" SITE "([^"]+)";', line)
        if match:
            located[match.group(1)] = match.group(2)
        match = re.fullmatch(r'IOBUF PORT "([^"]+)"((?:\s+\w+=\w+)+)\s*;', line)
        if match:
            buffers[match.group(1)] = dict(item.split("=") for item in match.group(2).split())
        elif line.startswith("IOBUF"):
            sys.exit("pin_plan: cannot parse LPF line '%s'" % line)
    return located, buffers


class Tiles:
    def __init__(self):
        with open(TILEGRID) as handle:
            grid = json.load(handle)
        self.at = collections.defaultdict(list)
        for name, tile in grid.items():
            match = re.search(r"R(\d+)C(\d+):", name)
            if match is None:
                sys.exit("pin_plan: cannot read the position of tile %s" % name)
            self.at[(int(match.group(1)), int(match.group(2)))].append((name, tile["type"]))
        self.last_row = max(row for row, col in self.at)
        self.last_col = max(col for row, col in self.at)
        self.words = {}

    # the tile that holds the I/O cell words of a PIO, by the rule of the nextpnr bitstream writer
    def pic_tile(self, row, col, pio):
        if row == 0:
            offset = "AB".index(pio)
            place, types = (1, col + offset), ("PICT%d" % offset,)
        elif row == self.last_row:
            offset = "AB".index(pio)
            place = (row, col + offset)
            types = ("PICB0", "EFB0_PICB0", "EFB2_PICB0", "SPICB0") if offset == 0 else ("PICB1", "EFB1_PICB1", "EFB3_PICB1")
        elif col in (0, self.last_col):
            side = "L" if col == 0 else "R"
            if pio in "AB":
                place, types = (row, col), ("PIC%s0" % side, "PIC%s0_DQS2" % side)
            else:
                place, types = (row + 2, col), ("PIC%s2" % side, "PIC%s2_DQS1" % side, "MIB_CIB_LR" + ("" if side == "L" else "_A"))
        else:
            sys.exit("pin_plan: R%dC%d is not on the edge of the device" % (row, col))
        found = [t for t in self.at[place] if t[1] in types]
        if len(found) != 1:
            sys.exit("pin_plan: R%dC%d PIO%s has %d tiles of type %s" % (row, col, pio, len(found), "/".join(types)))
        return found[0]

    # the tile that holds the pad words of a PIO. On the left and right edges all
    # four PIOs of a row keep them in the PIC tile one row below.
    def pio_tile(self, row, col):
        if col not in (0, self.last_col) or row in (0, self.last_row):
            sys.exit("pin_plan: no pad word rule for R%dC%d, only for the left and right edges" % (row, col))
        side = "L" if col == 0 else "R"
        types = ("PIC%s1" % side, "PIC%s1_DQS0" % side, "PIC%s1_DQS3" % side)
        found = [t for t in self.at[(row + 1, col)] if t[1] in types]
        if len(found) != 1:
            sys.exit("pin_plan: R%dC%d has %d pad tiles of type %s" % (row + 1, col, len(found), "/".join(types)))
        return found[0][0]

    # configuration words of a tile type, each with its enum values (None for a bit word)
    def tile_words(self, tile_type):
        if tile_type not in self.words:
            words = {}
            with open(os.path.join(TRELLIS, "tiledata", tile_type, "bits.db")) as handle:
                current = None
                for line in handle:
                    line = line.strip()
                    if line.startswith(".config_enum "):
                        current = line.split()[1]
                        words[current] = set()
                    elif line.startswith(".config "):
                        words[line.split()[1]] = None
                        current = None
                    elif line.startswith("."):
                        current = None
                    elif line and current is not None:
                        words[current].add(line.split()[0])
            self.words[tile_type] = words
        return self.words[tile_type]

    def missing(self, tile_type, wanted):
        words = self.tile_words(tile_type)
        missing = []
        for word in wanted:
            name, _, value = word.partition("=")
            if name not in words or (value and value not in (words[name] or ())):
                missing.append(word)
        return missing


def cell_words(cell, pio):
    wanted = []
    for feature in [""] + cell.split():
        wanted += [w.replace("IOLOGICx", "IOLOGIC" + pio).replace("PIOx", "PIO" + pio) for w in CELL_WORDS[feature]]
    return sorted(set(wanted))


def check(rows):
    failures = []
    for path, expected in ((LPF, lpf_text(rows)), (PINS_DOC, doc_text(rows))):
        with open(path) as handle:
            actual = handle.read()
        if actual != expected:
            diff = difflib.unified_diff(expected.splitlines(), actual.splitlines(), "generated", path, lineterm="")
            failures.append("%s is not the generated text:\n%s" % (path, "\n".join(list(diff)[:20])))

    with open(LPF) as handle:
        located, buffers = lpf_constraints(handle.read())
    ports = top_ports()
    driven = 0
    for port, direction in ports.items():
        if port not in located:
            failures.append("port %s has no LOCATE" % port)
        attributes = buffers.get(port, {})
        if attributes.get("IO_TYPE") != IO_TYPE:
            failures.append("port %s has no IO_TYPE=%s" % (port, IO_TYPE))

        # the SDRAM budget holds only for the drive and slew it was made for
        if port.startswith("sdram_") and direction != "input":
            driven += 1
            if attributes.get("DRIVE") not in DRIVES:
                failures.append("SDRAM output %s has no DRIVE (one of %s)" % (port, ", ".join(DRIVES)))
            if attributes.get("SLEWRATE") not in SLEWRATES:
                failures.append("SDRAM output %s has no SLEWRATE (one of %s)" % (port, ", ".join(SLEWRATES)))
        unknown = set(attributes) - {"IO_TYPE", "DRIVE", "SLEWRATE"}
        if unknown:
            failures.append("port %s has IOBUF attributes %s, which the plan does not set" % (port, ", ".join(sorted(unknown))))
    if not driven:
        failures.append("flowref_top has no SDRAM output")
    for name in located:
        if name not in ports:
            failures.append("LOCATE of %s names no port of flowref_top" % name)
    sites = collections.Counter(located.values())
    failures += ["site %s is used %d times" % (s, n) for s, n in sites.items() if n > 1]

    # every registered port on a pin whose tile has the words of its I/O cell
    tiles = Tiles()
    registered = 0
    for interface, name, pin, cell in rows:
        if not cell:
            continue
        registered += 1
        tile, tile_type = tiles.pic_tile(pin["row"], pin["col"], pin["pio"])
        missing = tiles.missing(tile_type, cell_words(cell, pin["pio"]))
        if missing:
            failures.append("%s on %s needs an I/O cell (%s), but tile %s has no %s"
                            % (name, pin["pin"], cell, tile, ", ".join(missing)))

    for failure in failures:
        print("pin_plan: " + failure, file=sys.stderr)
    if failures:
        return 1
    print("pin_plan: %d ports, each with a pin and IO_TYPE=%s; %d SDRAM outputs with DRIVE and SLEWRATE; "
          "%d I/O cells on pins whose tiles have their words; generated files current"
          % (len(ports), IO_TYPE, driven, registered))
    return 0


# I/O cell features read back from the parameters that the nextpnr packer gives the cell
def netlist_features(params):
    features = []
    if params.get("MODE", "").strip() == "IDDRX1_ODDRX1":
        features.append("oddr")
    if "OUTREG.OUTREGMODE" in params:
        features.append("oreg")
    if "TSREG.OUTREGMODE" in params:
        features.append("treg")
    if int(params.get("DELAY.DEL_VALUE", "0").strip() or "0", 2):
        features.append("delay")
    if "FF.INREGMODE" in params:
        features.append("ireg")
    return " ".join(features)


def config_tiles(path):
    found = set()
    buffers = set()
    tile = None
    with open(path) as handle:
        for line in handle:
            if line.startswith(".tile "):
                tile = line.split()[1]
            match = re.match(r"(?:word|enum): IOLOGIC([A-D])\.", line)
            if match and tile:
                found.add((tile, match.group(1)))
            match = re.match(r"enum: PIO([A-D])\.(DRIVE|SLEWRATE) (\w+)", line)
            if match and tile:
                buffers.add((tile, match.group(1), match.group(2), match.group(3)))
    return found, buffers


def check_netlist(rows, lpf_path, netlist_path, list_path, config_path):
    with open(lpf_path) as handle:
        located, buffers = lpf_constraints(handle.read())
    with open(netlist_path) as handle:
        netlist = json.load(handle)
    modules = [m for m in netlist["modules"].values() if m.get("cells")]
    if len(modules) != 1:
        sys.exit("pin_plan: %s holds %d modules with cells, expected one" % (netlist_path, len(modules)))
    by_ball = {p["pin"]: p for p in load_pins()}
    port_at = {}
    for port, ball in located.items():
        if ball not in by_ball:
            sys.exit("pin_plan: %s places %s on %s, which the package does not have" % (lpf_path, port, ball))
        pin = by_ball[ball]
        port_at[(pin["col"], pin["row"], pin["pio"])] = port
    declared = {name: cell for interface, name, pin, cell in rows}

    tiles = Tiles()
    failures = []
    found = {}
    listing = []
    predicted = set()
    planned_buffers = set()
    for cell_name, cell in modules[0]["cells"].items():
        if cell["type"] not in ("IOLOGIC", "SIOLOGIC", "TRELLIS_IO"):
            continue
        attributes = cell.get("attributes", {})
        bel = attributes.get("NEXTPNR_BEL", attributes.get("BEL", ""))
        match = re.fullmatch(r"X(\d+)/Y(\d+)/(?:S?IOLOGIC|PIO)([A-D])", bel)
        if match is None:
            failures.append("%s %s has no I/O site (BEL '%s')" % (cell["type"], cell_name, bel))
            continue
        col, row, pio = int(match.group(1)), int(match.group(2)), match.group(3)
        port = port_at.get((col, row, pio))
        if port is None:
            failures.append("%s %s at %s is on no pin of %s" % (cell["type"], cell_name, bel, lpf_path))
            continue
        params = {k: str(v).strip() for k, v in cell.get("parameters", {}).items()}
        listing.append("%s %s %s %s" % (port, located[port], cell["type"],
                                        " ".join("%s=%s" % item for item in sorted(params.items()))))
        if cell["type"] == "TRELLIS_IO":
            attributes = {k: str(v).strip() for k, v in cell.get("attributes", {}).items()}
            setting = OUTPUT_SETTINGS.get(port.split("[")[0])
            if setting:
                planned_buffers.add((tiles.pio_tile(row, col), pio, "DRIVE", setting[0]))
                planned_buffers.add((tiles.pio_tile(row, col), pio, "SLEWRATE", setting[1]))
            if (attributes.get("DRIVE"), attributes.get("SLEWRATE")) != (setting or (None, None)):
                failures.append("%s on %s has DRIVE %s and SLEWRATE %s, the plan gives %s"
                                % (port, located[port], attributes.get("DRIVE", "unset"),
                                   attributes.get("SLEWRATE", "unset"), " and ".join(setting or ("none",))))
            continue
        found[port] = netlist_features(params)
        tile, tile_type = tiles.pic_tile(row, col, pio)
        predicted.add((tile, pio))
        wanted = []
        for name, value in params.items():
            word = "IOLOGIC%s.%s" % (pio, name)
            wanted.append(word if name == "DELAY.DEL_VALUE" else "%s=%s" % (word, value))
        missing = tiles.missing(tile_type, wanted)
        if missing:
            failures.append("%s on %s has an I/O cell, but tile %s has no %s"
                            % (port, located[port], tile, ", ".join(missing)))

    # the tile rule above against the tiles that nextpnr wrote the I/O cells to
    if config_path:
        written, buffer_words = config_tiles(config_path)
        failures += ["nextpnr wrote IOLOGIC%s words to %s, where no I/O cell was expected" % (p, t)
                     for t, p in sorted(written - predicted)]
        failures += ["nextpnr wrote no IOLOGIC%s words to %s" % (p, t) for t, p in sorted(predicted - written)]

        # drive and slew words of the pads against the plan
        failures += ["nextpnr wrote PIO%s.%s %s to %s, which the plan does not give" % (p, w, v, t)
                     for t, p, w, v in sorted(buffer_words - planned_buffers)]
        failures += ["nextpnr wrote no PIO%s.%s %s to %s" % (p, w, v, t)
                     for t, p, w, v in sorted(planned_buffers - buffer_words)]

    # the declared use of every port must be what the packer built
    for port in sorted(set(found) | {p for p, c in declared.items() if c}):
        if port not in declared:
            failures.append("%s has an I/O cell but is not in the pin plan" % port)
        elif found.get(port, "") != declared[port]:
            failures.append("%s is planned with I/O cell '%s', the netlist has '%s'"
                            % (port, declared[port], found.get(port, "")))

    for failure in failures:
        print("pin_plan: " + failure, file=sys.stderr)
    if list_path:
        with open(list_path, "w") as handle:
            handle.write("\n".join(sorted(listing)) + "\n")
    if failures:
        return 1
    print("pin_plan: %d I/O cells in %s, each as planned and on a tile that has every word it sets%s; "
          "%d pads with DRIVE %s and SLEWRATE %s as planned"
          % (len(found), os.path.basename(netlist_path), ", tiles as written by nextpnr" if config_path else "",
             len(planned_buffers) // 2, SDRAM_DRIVE, SDRAM_SLEWRATE))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", action="store_true", help="verify instead of writing")
    parser.add_argument("--netlist", help="packed or routed nextpnr netlist, whose I/O cells are checked instead")
    parser.add_argument("--lpf", default=LPF, help="constraints that place the netlist (with --netlist)")
    parser.add_argument("--io-cells", help="file that receives the I/O cells of the netlist, one per line")
    parser.add_argument("--config", help="nextpnr text configuration of the routed netlist, to check the tile rule")
    args = parser.parse_args()

    rows = assign(load_pins())
    if args.netlist:
        return check_netlist(rows, args.lpf, args.netlist, args.io_cells, args.config)
    if args.check:
        return check(rows)

    lpf = lpf_text(rows)
    doc = doc_text(rows)
    with open(LPF, "w") as handle:
        handle.write(lpf)
    with open(PINS_DOC, "w") as handle:
        handle.write(doc)
    print("pin_plan: wrote %s and the table of %s (%d pins)" % (LPF, PINS_DOC, len(rows)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
