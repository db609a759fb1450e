# ============================================================================
# connections.py
# Nets between units and across the SRAM rows
# ============================================================================

import collections
import itertools
import os
import re
import sys

from openroad import Design, Tech

ROUNDS = 30
BIN = 100.0
BAR = 60

# The chain order follows placement, so scan pins say nothing about the
# traffic between units and are left out of every count.
SCAN_PINS = {"SCD", "SCE"}
SCAN_PORTS = re.compile(r"^scan_(in|out|en)\b")


def fail(message):
    print(f"connections.py: FAIL ({message})")
    sys.exit(1)


def title(text):
    print()
    print("=" * 78)
    print(text)
    print("=" * 78)


def table(header, rows, text_last=False):
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    for index, row in enumerate(cells):
        line = "  ".join(value.ljust(width) if column == 0 or text_last and column == len(header) - 1
                         else value.rjust(width)
                         for column, (value, width) in enumerate(zip(row, widths)))
        print(line.rstrip())
        if index == 0:
            print("  ".join("-" * width for width in widths))


# ============================================================================
# Database
# ============================================================================

arguments = [argument for argument in sys.argv[1:] if not argument.startswith("--")]
options = {argument for argument in sys.argv[1:] if argument.startswith("--")}
if len(arguments) != 1 or not options <= {"--rows"}:
    fail("usage: connections.py DB [--rows]")
path = arguments[0]
if not os.path.isfile(path):
    fail(f"{path} missing")

tech = Tech()
design = Design(tech)
design.readDb(path)
block = design.getBlock()
if block is None:
    fail(f"{path} holds no design")
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
print(f"database  {path}")
print(f"design    {block.getName()}, core {core.dx() / dbu:.2f} x {core.dy() / dbu:.2f} um")

# ============================================================================
# Units
# ============================================================================

def is_sram(inst):
    return inst.getMaster().getType() == "BLOCK" and inst.getMaster().getName().startswith("RM_IHPSG13_")


def is_partition(inst):
    return inst.getMaster().getType() == "BLOCK" and not is_sram(inst)


def is_pad(inst):
    kind = inst.getMaster().getType()
    return kind.startswith("PAD") or kind == "COVER"


def macro_unit(inst):
    parts = inst.getName().split(".")
    if is_sram(inst):
        wrapper = parts[-2] if len(parts) > 1 and parts[-1] == "u_macro" else parts[-1]
        return re.sub(r"^u_", "", wrapper)
    index = re.search(r"\[(\d+)\\?\]", parts[0])
    return "corr" + index.group(1) if index else parts[0]


unit = {}
named = collections.Counter()
macros = []
for inst in block.getInsts():
    name = inst.getName()
    if is_sram(inst) or is_partition(inst):
        unit[name] = macro_unit(inst)
        macros.append(inst)
    elif is_pad(inst):
        unit[name] = "pads"
    elif "." in name:
        unit[name] = name.split(".")[0]
    else:
        continue
    named[unit[name]] += 1
if not macros:
    fail(f"{path} has no SRAM or partition")
macro_units = [macro_unit(inst) for inst in sorted(macros, key=lambda inst: (is_partition(inst), inst.getName()))]

# ============================================================================
# Nets
# ============================================================================

def counted_pins(net):
    pins = []
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        if mterm.getName() in SCAN_PINS or SCAN_PORTS.match(mterm.getName()):
            continue
        pins.append(iterm)
    return pins


# A clock net has the CLOCK type or feeds a clock pin (flop, clock gate, SRAM
# or partition). That takes in clk_core, the gated clocks, the SPI clock mux
# output and, after CTS, every clock-tree buffer's output.
def is_clock(net):
    if net.getSigType() == "CLOCK":
        return True
    return any(iterm.getMTerm().getSigType() == "CLOCK" and iterm.isInputSignal()
               for iterm in net.getITerms())


signal_nets = []
clock_nets = []
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    if is_clock(net):
        clock_nets.append(net)
        continue
    pins = counted_pins(net)
    if len(pins) >= 2:
        signal_nets.append((net, pins))

# ============================================================================
# Attribution of cells without a unit prefix
# ============================================================================

# Each unnamed cell takes the unit with the largest vote among the cells on
# its nets that already have one, a net weighing 1 / (pins - 1) so that reset
# and enable trees hardly count. Macros and pads do not vote. Each round uses
# the units known at its start, so the result does not depend on the order of
# the cells. Votes that are revised after the spread oscillate and drift to
# the largest unit, so a cell keeps the unit it first took.
neighbours = collections.defaultdict(list)
for net, pins in signal_nets:
    names = [iterm.getInst().getName() for iterm in pins]
    weight = 1.0 / (len(names) - 1)
    for name in names:
        if name not in unit:
            neighbours[name].append((names, weight))

logic = set(name for name, value in unit.items()
            if value.startswith("u_"))
unnamed = [inst.getName() for inst in block.getInsts()
           if inst.getName() not in unit and inst.getName() in neighbours]


def vote(name):
    votes = collections.Counter()
    for names, weight in neighbours[name]:
        for other in names:
            if other != name and other in logic:
                votes[unit[other]] += weight
    return max(sorted(votes), key=votes.get) if votes else None


spread = []
for _ in range(ROUNDS):
    found = {name: vote(name) for name in unnamed if name not in unit}
    found = {name: value for name, value in found.items() if value}
    if not found:
        break
    for name, value in found.items():
        unit[name] = value
        logic.add(name)
    spread.append(len(found))

attributed = collections.Counter(unit[name] for name in unnamed if name in unit)
left = [name for name in unnamed if name not in unit]
for name in left:
    unit[name] = "unattributed"

title("1. Units")
print(f"Cells without a unit prefix: {len(unnamed)}, {len(unnamed) - len(left)} attributed by net vote, "
      f"{len(left)} left unattributed")
print(f"Rounds of the vote: {len(spread)} ({', '.join(str(count) for count in spread)} cells)")
print("Cells on no counted signal net (scan-only or unconnected) are left out.")
print()
order = sorted(set(named) | set(attributed) | ({"unattributed"} if left else set()),
               key=lambda value: -(named[value] + attributed[value]))
table(["unit", "by name", "by vote", "total"],
      [[value, named[value], attributed[value] if value != "unattributed" else len(left),
        named[value] + (attributed[value] if value != "unattributed" else len(left))]
       for value in order])


def short(value):
    return value[2:] if value.startswith("u_") else value


# Flops that synthesis named after a top-level net, by the unit they took
groups = collections.defaultdict(collections.Counter)
for name in unnamed:
    match = re.match(r"^([A-Za-z]\w*?)(\\?\[|\$)", name)
    if match:
        groups[match.group(1)][short(unit[name])] += 1
if groups:
    print()
    table(["register", "cells", "units"],
          [[register, sum(counts.values()),
            ", ".join(f"{value} {count}" for value, count in counts.most_common())]
           for register, counts in sorted(groups.items(), key=lambda item: -sum(item[1].values()))],
          text_last=True)


# ============================================================================
# Nets between units
# ============================================================================

pairs = collections.Counter()
to_macro = collections.defaultdict(collections.Counter)
for net, pins in signal_nets:
    units = sorted(set(unit[iterm.getInst().getName()] for iterm in pins), key=short)
    for first, second in itertools.combinations(units, 2):
        pairs[(first, second)] += 1
    for value in units:
        if value in macro_units:
            for other in units:
                if other != value:
                    to_macro[other][value] += 1

title("2. Signal nets between units")
clock_names = sorted(net.getName() for net in clock_nets)
print(f"Signal nets counted: {len(signal_nets)}. Clock nets left out: {len(clock_nets)} "
      f"(CLOCK type or feeding a clock pin): {', '.join(clock_names[:6])}"
      + (", ..." if len(clock_names) > 6 else ""))
print("Scan pins (SCD, SCE, partition scan_in, scan_out, scan_en) are not counted.")
print()
table(["unit", "unit", "nets"],
      [[short(first), short(second), count] for (first, second), count in
       sorted(pairs.items(), key=lambda item: (-item[1], item[0]))])

title("2.1 Nets from each unit to each SRAM and partition")
rows = [[short(value)] + [to_macro[value][macro] or "." for macro in macro_units]
        for value in sorted(to_macro, key=lambda value: -sum(to_macro[value].values()))]
table(["unit"] + macro_units, rows)

if "--rows" not in options:
    sys.exit(0)

# ============================================================================
# SRAM rows
# ============================================================================

cells = [inst for inst in block.getInsts() if inst.getMaster().getType().startswith("CORE")]
unplaced = sum(1 for inst in cells if inst.getPlacementStatus() not in ("PLACED", "FIRM", "LOCKED", "FIXED", "COVER"))
if not cells or unplaced > 0:
    fail(f"{path} has {unplaced} of {len(cells)} standard cells unplaced, --rows needs a placed database")

# SRAMs whose boxes share a span of y form one row.
srams = sorted((inst for inst in macros if is_sram(inst)), key=lambda inst: inst.getBBox().yMin())
sram_rows = []
for inst in srams:
    box = inst.getBBox()
    if sram_rows and box.yMin() < sram_rows[-1]["top"]:
        row = sram_rows[-1]
        row["top"] = max(row["top"], box.yMax())
    else:
        row = {"bottom": box.yMin(), "top": box.yMax(), "macros": []}
        sram_rows.append(row)
    row["macros"].append(inst)
if not sram_rows:
    fail(f"{path} has no SRAM rows")


def inside_core(x, y):
    return core.xMin() <= x <= core.xMax() and core.yMin() <= y <= core.yMax()


def pin_position(iterm):
    inst = iterm.getInst()
    if inst.getMaster().getType() == "BLOCK":
        found, x, y = iterm.getAvgXY()
        if found:
            return x, y
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


positions = []
for net, pins in signal_nets:
    points = []
    for iterm in pins:
        x, y = pin_position(iterm)
        if inside_core(x, y):
            points.append((x, y, unit[iterm.getInst().getName()]))
    if len(points) >= 2:
        positions.append(points)

# A row closer to the core's edge than one cell row leaves no room for cells.
margin = min(row.getSite().getHeight() for row in block.getRows()) if block.getRows() else 1
bins = int(-(-core.dx() // round(BIN * dbu)))
for number, row in enumerate(sram_rows, 1):
    names = ", ".join(macro_unit(inst) for inst in sorted(row["macros"], key=lambda inst: inst.getBBox().xMin()))
    spans = [(inst.getBBox().xMin(), inst.getBBox().xMax()) for inst in row["macros"]]
    crossings = collections.defaultdict(list)
    histogram = [0] * bins
    total = 0
    blocked = 0
    for points in positions:
        below = set(value for x, y, value in points if y < row["bottom"])
        above = set(value for x, y, value in points if y > row["top"])
        if not below or not above:
            continue
        x = sum(point[0] for point in points) / len(points)
        stopped = any(low <= x <= high for low, high in spans)
        total += 1
        blocked += stopped
        histogram[min(bins - 1, int((x - core.xMin()) / (BIN * dbu)))] += 1
        for pair in itertools.product(sorted(below), sorted(above)):
            crossings[pair].append((x, stopped))

    title(f"3.{number} SRAM row {number}: {names}")
    print(f"Row y {row['bottom'] / dbu:.2f} to {row['top'] / dbu:.2f} um. "
          f"Crossing nets: {total}, {blocked} with their mean pin x inside a macro of the row.")
    if row["bottom"] - core.yMin() < margin or core.yMax() - row["top"] < margin:
        print("The row stands on the core's edge, so no net can cross it.")
    print("x in um from the core's west edge. A net counts once for each pair of a unit")
    print("below and a unit above.")
    print()
    origin = core.xMin()
    table(["below", "above", "nets", "blocked", "x min", "x mean", "x max"],
          [[short(first), short(second), len(items), sum(stopped for x, stopped in items),
            f"{(min(x for x, _ in items) - origin) / dbu:.0f}",
            f"{(sum(x for x, _ in items) / len(items) - origin) / dbu:.0f}",
            f"{(max(x for x, _ in items) - origin) / dbu:.0f}"]
           for (first, second), items in sorted(crossings.items(), key=lambda item: (-len(item[1]), item[0]))])

    print()
    print("Crossings by mean pin x, 100 um bins (M: bin overlaps a macro of the row)")
    print()
    peak = max(histogram) or 1
    for index, count in enumerate(histogram):
        low = origin + round(index * BIN * dbu)
        high = min(core.xMax(), low + round(BIN * dbu))
        covered = "M" if any(low < end and start < high for start, end in spans) else " "
        bar = "#" * round(count * BAR / peak)
        print(f"{(low - origin) / dbu:6.0f} {(high - origin) / dbu:6.0f}  {covered}  {count:5d}  {bar}")
