# ============================================================================
# em_grid.py
# DC current density of the supply grid
# ============================================================================

import csv
import math
import os
import sys
import time
from collections import Counter, defaultdict

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import database  # noqa: E402

# Limits
# SG13G2 Process Specification, Rev. 1.2, section 2.15 (Maximum Current
# Densities) with measurement condition A.v of section 4 (Attachment A). They
# hold for 11 years at 105 C with fewer than 0.01% failures, and the document
# gives no rule to carry them to another temperature. A wire up to the narrow
# width is held to a fixed current instead. The tech LEF's DCCURRENTDENSITY
# has the same figures, without the narrow-wire rule and without Cont.
LIMIT_TEMPERATURE_C = 105
TARGET_TEMPERATURE_C = 125

# The kit gives no limit at the specification's 125 C, so its figures are
# carried there by Black's equation, J^-n exp(Ea / kT), with the usual
# aluminium-copper figures Ea = 0.9 eV and n = 2. This is the project's
# assumption, not the kit's, and it halves every limit.
ACTIVATION_EV = 0.9
CURRENT_EXPONENT = 2.0
BOLTZMANN_EV = 8.617e-5
DERATING = math.exp(ACTIVATION_EV / (CURRENT_EXPONENT * BOLTZMANN_EV)
                    * (1.0 / (TARGET_TEMPERATURE_C + 273.15)
                       - 1.0 / (LIMIT_TEMPERATURE_C + 273.15)))

# layer: (mA per um of width, mA in a narrow wire, narrow width in um)
WIRE_LIMITS = {
    "Metal1":    (1.0,  0.36, 0.36),
    "Metal2":    (2.0,  0.6,  0.3),
    "Metal3":    (2.0,  0.6,  0.3),
    "Metal4":    (2.0,  0.6,  0.3),
    "Metal5":    (2.0,  0.6,  0.3),
    "TopMetal1": (15.0, None, 0.0),
    "TopMetal2": (16.0, None, 0.0),
}

# cut layer: mA per cut
VIA_LIMITS = {
    "Cont":    0.3,
    "Via1":    0.4,
    "Via2":    0.4,
    "Via3":    0.4,
    "Via4":    0.4,
    "TopVia1": 1.4,
    "TopVia2": 10.0,
}

RAILS = ("VDD", "VSS")
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]

# The grid solver merges nodes closer than ten routing pitches (at most
# 10 um) on one shape, and splits a via array wider than that into single
# cuts. A table node can therefore sit up to half that pitch from the via
# it stands for.
NODE_PITCH_UM = 10.0
NODE_PITCH_TRACKS = 10
BUCKET_UM = 10.0

# A pin gives the width only where no grid shape holds the segment, because
# a cell's pin stub beside a rail would read as a wide wire.
GRID_SHAPES = ("special wire", "via metal", "block pin")


fail = database.fail_with("em_grid.py")


# ============================================================================
# Shapes of a supply net
# ============================================================================

class Buckets:
    """Rectangles per layer on a coarse grid."""

    def __init__(self, size):
        self.size = size
        self.cells = defaultdict(list)

    def add(self, layer, x0, y0, x1, y1, tag):
        for bx in range(x0 // self.size, x1 // self.size + 1):
            for by in range(y0 // self.size, y1 // self.size + 1):
                self.cells[(layer, bx, by)].append((x0, y0, x1, y1, tag))

    def at(self, layer, x, y):
        return [item for item in self.cells.get((layer, x // self.size, y // self.size), ())
                if item[0] <= x <= item[2] and item[1] <= y <= item[3]]

    def near(self, layer, x, y, reach):
        found = []
        for bx in range((x - reach) // self.size, (x + reach) // self.size + 1):
            for by in range((y - reach) // self.size, (y + reach) // self.size + 1):
                found.extend(self.cells.get((layer, bx, by), ()))
        return found


def node_pitches(tech, dbu):
    return {layer.getName(): min(int(NODE_PITCH_UM * dbu),
                                 NODE_PITCH_TRACKS * max(1, layer.getPitch()))
            for layer in tech.getLayers() if layer.getRoutingLevel() > 0}


def pin_kind(inst):
    kind = inst.getMaster().getType()
    if kind == "BLOCK":
        return "macro pin"
    if kind.startswith("PAD"):
        return "pad pin"
    return "cell pin"


def net_shapes(block, net, pitch):
    """Wires and pins of the net, and the via resistors of the grid solver."""
    size = int(BUCKET_UM * block.getDbUnitsPerMicron())
    wires = Buckets(size)
    vias = Buckets(size)

    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia():
                wires.add(box.getTechLayer().getName(),
                          box.xMin(), box.yMin(), box.xMax(), box.yMax(), "special wire")
                continue
            via = box.getTechVia() or box.getBlockVia()
            bottom = via.getBottomLayer().getName()
            top = via.getTopLayer().getName()
            cut_centers = [((cut.xMin() + cut.xMax()) // 2, (cut.yMin() + cut.yMax()) // 2)
                           for cut in via.getBoxes()
                           if cut.getTechLayer() is not None
                           and cut.getTechLayer().getType() == "CUT"]
            if not cut_centers:
                fail(f"via {via.getName()} on {net.getName()} has no cut")
            x, y = box.getViaXY()
            for metal in via.getBoxes():
                layer = metal.getTechLayer()
                if layer is not None and layer.getRoutingLevel() > 0:
                    wires.add(layer.getName(), x + metal.xMin(), y + metal.yMin(),
                              x + metal.xMax(), y + metal.yMax(), "via metal")
            span = max(box.xMax() - box.xMin(), box.yMax() - box.yMin())
            if span < min(pitch[bottom], pitch[top]):
                resistors = [(x, y, len(cut_centers))]
            else:
                resistors = [(x + dx, y + dy, 1) for dx, dy in cut_centers]
            for rx, ry, count in resistors:
                vias.add((bottom, top), rx, ry, rx, ry, (count, via.getName()))

    for port in net.getBTerms():
        for pin in port.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer()
                if layer is not None and layer.getRoutingLevel() > 0:
                    wires.add(layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax(),
                              "block pin")

    for iterm in net.getITerms():
        inst = iterm.getInst()
        if not inst.isPlaced():
            continue
        kind = pin_kind(inst)
        for layer, rect in iterm.getGeometries():
            if layer.getRoutingLevel() > 0:
                wires.add(layer.getName(), rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax(), kind)
    return wires, vias


# ============================================================================
# Segments
# ============================================================================

def across(shape, dx, dy):
    """Width of a shape across a current that runs mainly along x or y."""
    return shape[3] - shape[1] if dx > dy else shape[2] - shape[0]


def wire_width(wires, layer, a, b):
    """Width of the widest shape holding both ends, grid shapes first."""
    dx = abs(b[0] - a[0])
    dy = abs(b[1] - a[1])
    at_a = wires.at(layer, *a)
    at_b = wires.at(layer, *b)
    both = [shape for shape in at_a if shape in at_b]
    for group in ([shape for shape in both if shape[4] in GRID_SHAPES], both):
        if group:
            widest = max(group, key=lambda shape: across(shape, dx, dy))
            return across(widest, dx, dy), widest[4]

    # Ends in two touching shapes, so the narrower side is taken
    if at_a and at_b:
        width = min(max(across(shape, dx, dy) for shape in at_a),
                    max(across(shape, dx, dy) for shape in at_b))
        return width, "two shapes"
    return None, None


def via_cuts(vias, pitch, lower, upper, a, b):
    """Fewest cuts of a via resistor that both ends can stand for."""
    reach_a = pitch[lower] // 2 + 1
    reach_b = pitch[upper] // 2 + 1
    found = []
    for x, y, _, _, (count, name) in vias.near((lower, upper), a[0], a[1], reach_a):
        if (abs(x - a[0]) <= reach_a and abs(y - a[1]) <= reach_a
                and abs(x - b[0]) <= reach_b and abs(y - b[1]) <= reach_b):
            found.append((count, abs(x - a[0]) + abs(y - a[1]), x, y, name))
    if not found:
        return None
    return min(found)


class Worst:
    def __init__(self, unit):
        self.unit = unit
        self.count = 0
        self.over = 0
        self.ratio = -1.0
        self.density = 0.0
        self.limit = 0.0
        self.where = ""
        self.shape = ""

    def add(self, ratio, density, limit, where, shape):
        self.count += 1
        if ratio > 1.0:
            self.over += 1
        if ratio > self.ratio:
            self.ratio, self.density, self.limit, self.where, self.shape = (
                ratio, density, limit, where, shape)


def resistor_count(path):
    """Resistor count that the grid solver logged beside its table."""
    if not os.path.isfile(path):
        fail(f"{path} missing")
    with open(path) as handle:
        counts = [line.split(":")[1].strip() for line in handle
                  if line.startswith("Number of resistors")]
    if len(counts) != 1 or not counts[0].isdigit():
        fail(f"{path}: no single 'Number of resistors' line")
    return int(counts[0])


def read_rows(path):
    if not os.path.isfile(path):
        fail(f"{path} missing")
    if os.path.getsize(path) == 0:
        fail(f"{path} is empty")
    with open(path, "rb") as handle:
        handle.seek(-1, os.SEEK_END)
        if handle.read(1) != b"\n":
            fail(f"{path} does not end with a full line")
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or [field.strip() for field in header] != HEADER:
            fail(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, start=2):
            try:
                if len(row) != 7:
                    raise ValueError(f"{len(row)} fields")
                values = (row[0].strip(), float(row[1]), float(row[2]),
                          row[3].strip(), float(row[4]), float(row[5]), float(row[6]))
                if not all(math.isfinite(value) for value in values[1:3] + values[4:]):
                    raise ValueError("not a finite number")
                if values[6] < 0:
                    raise ValueError("negative current")
            except ValueError as problem:
                fail(f"{path} line {number} unparsed ({problem}): {','.join(row)}")
            yield values


def check_rail(block, net, ir_dir, pitch):
    path = os.path.join(ir_dir, f"{net.getName()}.current.csv")
    dbu = block.getDbUnitsPerMicron()
    tech = block.getTech()
    wires, vias = net_shapes(block, net, pitch)
    order = [layer.getName() for layer in tech.getLayers()]
    results = {}
    kinds = Counter()
    unmatched = Counter()
    examples = []
    rows = 0

    for layer0, x0, y0, layer1, x1, y1, amperes in read_rows(path):
        rows += 1
        a = (round(x0 * dbu), round(y0 * dbu))
        b = (round(x1 * dbu), round(y1 * dbu))
        milliamps = amperes * 1e3
        where = f"({x0:.3f}, {y0:.3f}) {layer0} to ({x1:.3f}, {y1:.3f}) {layer1}"

        if layer0 == layer1:
            if layer0 not in WIRE_LIMITS:
                fail(f"{path}: no limit for layer {layer0}")
            width, kind = wire_width(wires, layer0, a, b)
            if width is None or width <= 0:
                unmatched[layer0] += 1
                examples.append(where)
                continue
            per_um, narrow_current, narrow_width = WIRE_LIMITS[layer0]
            microns = width / dbu
            limit = per_um * microns
            if narrow_current is not None and microns <= narrow_width:
                limit = narrow_current
            limit *= DERATING
            entry = results.setdefault(layer0, Worst("mA/um"))
            entry.add(milliamps / limit, milliamps / microns, limit / microns,
                      where, f"{kind}, {microns:.2f} um")
            kinds[kind] += 1
            continue

        lower = tech.findLayer(layer0)
        upper = tech.findLayer(layer1)
        if lower is None or upper is None:
            fail(f"{path}: unknown layer in {where}")
        if lower.getRoutingLevel() > upper.getRoutingLevel():
            lower, upper, a, b = upper, lower, b, a
        cut = lower.getUpperLayer()
        if cut is None or cut.getUpperLayer() is None \
                or cut.getUpperLayer().getName() != upper.getName():
            unmatched[f"{layer0}-{layer1}"] += 1
            examples.append(where)
            continue
        if cut.getName() not in VIA_LIMITS:
            fail(f"{path}: no limit for {cut.getName()}")
        match = via_cuts(vias, pitch, lower.getName(), upper.getName(), a, b)
        if match is None:
            unmatched[cut.getName()] += 1
            examples.append(where)
            continue
        count, _, vx, vy, name = match
        limit = VIA_LIMITS[cut.getName()] * DERATING
        entry = results.setdefault(cut.getName(), Worst("mA/cut"))
        entry.add(milliamps / count / limit, milliamps / count, limit,
                  f"via at ({vx / dbu:.3f}, {vy / dbu:.3f})", f"{name}, {count} cut(s)")
        kinds["via"] += 1

    if rows == 0:
        fail(f"{path} holds no segment")
    expected = resistor_count(os.path.join(ir_dir, f"{net.getName()}.log"))
    if rows != expected:
        fail(f"{path} holds {rows} segments, its log counts {expected} resistors")
    layers = sorted(results, key=order.index)
    return rows, [(layer, results[layer]) for layer in layers], kinds, unmatched, examples


# ============================================================================
# Report
# ============================================================================

def main(arguments):
    if len(arguments) % 3 or not arguments:
        sys.exit("usage: openroad -python em_grid.py LEVEL DB IR_DIR [LEVEL DB IR_DIR ...]")
    start = time.time()
    problems = []
    worst_use = 0.0

    print(f"{'level':<11} {'rail':<4} {'layer':<9} {'segments':>8} {'worst':>9} "
          f"{'limit':>7} {'unit':<6} {'use %':>7} {'margin %':>8}  worst at, shape")
    for index in range(0, len(arguments), 3):
        level, db_path, ir_dir = arguments[index:index + 3]
        block = database.read_block(db_path, fail)
        pitch = node_pitches(block.getTech(), block.getDbUnitsPerMicron())
        for rail in RAILS:
            net = block.findNet(rail)
            if net is None:
                fail(f"{db_path} has no net {rail}")
            rows, layers, kinds, unmatched, examples = check_rail(block, net, ir_dir, pitch)
            for layer, worst in layers:
                use = 100.0 * worst.ratio
                worst_use = max(worst_use, use)
                print(f"{level:<11} {rail:<4} {layer:<9} {worst.count:>8} {worst.density:>9.4f} "
                      f"{worst.limit:>7.3f} {worst.unit:<6} {use:>7.2f} {100.0 - use:>8.2f}  "
                      f"{worst.where}, {worst.shape}")
                if worst.over:
                    problems.append(f"{level} {rail} {layer}: {worst.over} segment(s) over the limit")
            print(f"{level:<11} {rail:<4} {rows} segments from {ir_dir}, matched to "
                  + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
            if unmatched:
                print(f"{level:<11} {rail:<4} unmatched: "
                      + ", ".join(f"{layer} {count}" for layer, count in sorted(unmatched.items())))
                for where in examples[:5]:
                    print(f"    {where}")
                problems.append(f"{level} {rail}: {sum(unmatched.values())} segment(s) "
                                "matched to no shape")

    print(f"limits at {TARGET_TEMPERATURE_C} C are {DERATING:.3f} of the kit's "
          f"{LIMIT_TEMPERATURE_C} C figures")
    print(f"highest use of the {TARGET_TEMPERATURE_C} C limits: {worst_use:.2f}% "
          f"({worst_use * DERATING:.2f}% of the {LIMIT_TEMPERATURE_C} C limits)")
    print(f"run time {time.time() - start:.1f} s")
    if problems:
        fail("; ".join(problems))
    print("em_grid.py: PASS")


try:
    main(sys.argv[1:])
except Exception as problem:
    fail(f"stopped: {type(problem).__name__}: {problem}")
