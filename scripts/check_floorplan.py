# ============================================================================
# check_floorplan.py
# Placed design against floorplan and scan rules
# ============================================================================

import fnmatch
import re
import sys

import odb

# One entry per level. Pin groups are port names without the bit index.
RULES = {
    "correlator": {
        "config": "flow/correlator/config.mk",
        # 60% at the floorplan and up to 12 points of repair growth
        "utilization": (0.55, 0.72),
        "halo_um": 0.0,
        "macro_orients": (),
        "pin_sides": {
            "south": [
                "clk", "rst_n", "scan_en", "sample", "slot", "run", "restart",
                "config_valid", "config_channel", "config_field", "config_data",
                "offset_valid", "offset_channel", "offset_value",
                "dump_valid", "dump_ready", "dump_channel", "dump_epoch",
                "dump_data", "latency_valid", "latency_value",
            ],
            "west": ["scan_in"],
            "east": ["scan_out"],
        },
        "pin_layers": ("Metal2", "Metal3", "Metal4", "Metal5"),
        "signal_top_layer": "Metal5",
        "supply_layers": ("TopMetal1",),
        "scan_chains": 4,
        "scan_balance_pct": 5.0,
    },
    "chip": {
        "config": "flow/chip/config.mk",
        # Cells, SRAMs and partitions over the core: 55% at placement, and
        # the specification's 56% with room for the tree and later repair
        "utilization": (0.52, 0.60),
        "count_macros": True,
        "halo_um": 10.0,
        # South and middle rows mirrored, pins up; north row upright, pins down
        "macro_orients": ("R0", "MX"),
        # Ports stand on their pads' own pin, Metal5 at the pad's outer edge
        "pin_sides": {
            "west": ["fe_a_i", "fe_a_q", "fe_b_i", "fe_b_q"],
            "north": ["fe_a_clk", "fe_b_clk", "clk_core", "rst_n", "irq", "epoch"],
            "east": [
                "spi_sclk", "spi_cs_n", "spi_mosi", "spi_miso",
                "bist_pass", "bist_fail", "test_mode", "scan_en",
            ],
            "south": ["scan_in", "scan_out"],
        },
        "pin_layers": ("Metal5",),
        "pad_terminals": True,
        "signal_top_layer": "Metal5",
        "supply_layers": ("TopMetal1", "TopMetal2"),
        "scan_chains": 4,
        "scan_balance_pct": 5.0,
        # Chains pass through the pads and each partition's own segment, and
        # only the top's flops are counted.
        "pass_through": {
            "sg13g2_IOPadIn": ("pad", "p2c"),
            "sg13g2_IOPadOut*": ("c2p", "pad"),
            "nanyuki_correlator": ("scan_in", "scan_out"),
        },
    },
}

SUPPLY = ("POWER", "GROUND")


class Report:
    def __init__(self):
        self.failed = False

    def result(self, rule, problems, detail=""):
        if problems:
            self.failed = True
            print(f"FAIL  {rule}: {'; '.join(problems[:8])}"
                  + (f" and {len(problems) - 8} more" if len(problems) > 8 else ""))
        else:
            print(f"PASS  {rule}{': ' + detail if detail else ''}")


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def base_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def check_utilization(block, rules, report):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu ** 2
    cells = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if (master.getType() == "CORE" or master.getType().startswith("CORE_")
                or (rules.get("count_macros") and master.isBlock())):
            cells += master.getWidth() * master.getHeight() / dbu ** 2
    low, high = rules["utilization"]
    share = cells / core_area
    problems = []
    if not low <= share <= high:
        problems.append(f"{share:.1%} of the core, outside {low:.0%} to {high:.0%}")
    report.result("utilization", problems, f"{share:.1%} of {core_area:.0f} um2")


def check_macros(block, rules, report):
    dbu = block.getDbUnitsPerMicron()
    halo = round(rules["halo_um"] * dbu)
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    problems = []
    for inst in macros:
        if inst.getOrient() not in rules["macro_orients"]:
            problems.append(f"{inst.getName()} in {inst.getOrient()}")
    report.result("macro orientation", problems, f"{len(macros)} macros")

    problems = []
    for macro in macros:
        box = macro.getBBox()
        keepout = odb.Rect(box.xMin() - halo, box.yMin() - halo,
                           box.xMax() + halo, box.yMax() + halo)
        for inst in block.getInsts():
            if inst.getMaster().isBlock() or not inst.isPlaced():
                continue
            other = inst.getBBox()
            if (other.xMin() < keepout.xMax() and other.xMax() > keepout.xMin()
                    and other.yMin() < keepout.yMax() and other.yMax() > keepout.yMin()):
                problems.append(f"{inst.getName()} in the halo of {macro.getName()}")
    report.result("keep-outs", problems, f"halo {rules['halo_um']} um")


def pin_side(box, die, pad_terminal):
    if box.yMin() <= die.yMin():
        return "south"
    if box.yMax() >= die.yMax():
        return "north"
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    # A pad terminal stands inside the pad ring, nearest its own side.
    if pad_terminal:
        gaps = {
            "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax(),
            "west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
        }
        return min(gaps, key=gaps.get)
    return "inside"


def check_pins(block, rules, report):
    die = block.getDieArea()
    expected = {}
    for side, groups in rules["pin_sides"].items():
        for group in groups:
            expected[group] = side
    sides = []
    layers = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in SUPPLY:
            continue
        name = bterm.getName()
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            sides.append(f"{name} not placed")
            continue
        for box in boxes:
            side = pin_side(box, die, rules.get("pad_terminals", False))
            want = expected.get(base_name(name), "no side in the rules")
            if side != want:
                sides.append(f"{name} on {side}, wanted {want}")
            if box.getTechLayer().getName() not in rules["pin_layers"]:
                layers.append(f"{name} on {box.getTechLayer().getName()}")
    report.result("pin sides", sides)
    report.result("pin layers", layers, " ".join(rules["pin_layers"]))


def check_layers(block, settings, rules, report):
    tech = block.getDataBase().getTech()
    top = rules["signal_top_layer"]
    top_level = tech.findLayer(top).getRoutingLevel()
    problems = []

    layers = settings.get("SIGNAL_LAYERS", "")
    if layers.split("-")[-1] != top:
        problems.append(f"SIGNAL_LAYERS is '{layers}', wanted a top of {top}")
    if block.getMaxRoutingLayer() != top_level:
        problems.append(f"database routes signals up to level {block.getMaxRoutingLayer()}")

    for net in block.getNets():
        if net.isSpecial() or net.getWire() is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while True:
            step = decoder.next()
            if step == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > top_level:
                problems.append(f"{net.getName()} on {layer.getName()}")
                break
    report.result("signal layers", problems, f"up to {top}")

    problems = []
    supply_pins = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() not in SUPPLY:
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                supply_pins += 1
                if box.getTechLayer().getName() not in rules["supply_layers"]:
                    problems.append(f"{bterm.getName()} pin on {box.getTechLayer().getName()}")
    if supply_pins == 0:
        problems.append("no supply pins")
    allowed = max(tech.findLayer(name).getRoutingLevel() for name in rules["supply_layers"])
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer()
                if layer is not None and layer.getRoutingLevel() > allowed:
                    problems.append(f"{net.getName()} wire on {layer.getName()}")
                    break
    report.result("supply layers", problems, " ".join(rules["supply_layers"]))


def is_buffer(inst):
    return re.match(r"sg13g2_(buf|dlygate)", inst.getMaster().getName()) is not None


def passed_pin(iterm, through):
    """The output that a pass-through instance gives for this input, or None."""
    master = iterm.getInst().getMaster().getName()
    name = iterm.getMTerm().getName()
    for pattern, (entry, exit) in through.items():
        if fnmatch.fnmatch(master, pattern) and base_name(name) == entry:
            return iterm.getInst().findITerm(exit + name[len(entry):])
    return None


def next_links(net, through=None):
    """Scan inputs and ports reached from net through buffers only."""
    scan_pins, ports = [], []
    pending, visited = [net], set()
    while pending:
        net = pending.pop()
        if net.getId() in visited:
            continue
        visited.add(net.getId())
        ports += [b.getName() for b in net.getBTerms() if b.getIoType() == "OUTPUT"]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            passed = passed_pin(iterm, through or {})
            if iterm.getMTerm().getName() == "SCD":
                scan_pins.append(iterm)
            elif passed is not None:
                if passed.getNet() is not None:
                    pending.append(passed.getNet())
            elif is_buffer(inst):
                output = [i for i in inst.getITerms() if i.isOutputSignal()][0]
                if output.getNet() is not None:
                    pending.append(output.getNet())
    return scan_pins, ports


def check_scan(block, settings, rules, report):
    count = rules["scan_chains"]
    problems = []
    if int(settings.get("SCAN_CHAINS", "0")) != count:
        problems.append(f"SCAN_CHAINS is {settings.get('SCAN_CHAINS')}, wanted {count}")

    flops = {inst.getName() for inst in block.getInsts() if inst.findITerm("SCD") is not None}
    lengths = []
    seen = set()
    for chain in range(count):
        bterm = block.findBTerm(f"scan_in[{chain}]")
        net = bterm.getNet() if bterm else None
        length = 0
        while net is not None:
            scan_pins, ports = next_links(net, rules.get("pass_through"))
            ends = [name for name in ports if name.startswith("scan_out")]
            if ends and not scan_pins:
                if ends != [f"scan_out[{chain}]"]:
                    problems.append(f"chain {chain} ends on {' '.join(ends)}")
                break
            if len(scan_pins) != 1:
                problems.append(f"chain {chain} forks or stops after {length} flops")
                break
            inst = scan_pins[0].getInst()
            if inst.getName() in seen:
                problems.append(f"chain {chain} loops at {inst.getName()}")
                break
            seen.add(inst.getName())
            length += 1
            net = inst.findITerm("Q").getNet()
        lengths.append(length)

    if flops and not seen:
        report.result("scan chains", ["not stitched"])
        return
    missing = len(flops - seen)
    if missing:
        problems.append(f"{missing} scan flops on no chain")
    if lengths and max(lengths) > 0:
        spread = (max(lengths) - min(lengths)) / max(lengths) * 100
        if spread > rules["scan_balance_pct"]:
            problems.append(f"lengths differ by {spread:.1f}%")
    report.result("scan chains", problems, f"lengths {' '.join(map(str, lengths))}")


def main(level, path):
    if level not in RULES:
        sys.exit(f"check_floorplan.py: no rules for level {level}")
    rules = RULES[level]
    settings = read_settings(rules["config"])

    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()

    report = Report()
    check_utilization(block, rules, report)
    check_macros(block, rules, report)
    check_pins(block, rules, report)
    check_layers(block, settings, rules, report)
    check_scan(block, settings, rules, report)
    if report.failed:
        print(f"check_floorplan.py: {level} FAILED")
        sys.exit(1)
    print(f"check_floorplan.py: {level} passed")


main(sys.argv[1], sys.argv[2])
