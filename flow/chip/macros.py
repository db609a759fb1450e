# ============================================================================
# macros.py
# SRAM and partition placement of the chip
# ============================================================================

import fnmatch
import math
import re
import sys

import odb
from openroad import Design, Tech

SITE = 0.48
ROW = 3.78

# Margins, um
SRAM_GAP = 40.0          # least space between side-by-side SRAMs
LOWER_BAND = 380.0       # engine, MBIST, SPI and registers
PIN_CHANNEL = 60.0       # master dump pins to the partitions' north edge
CAPTURE_STRIP = 100.0    # sample capture, west of the partitions
PARTITION_GAP = 40.0
HALO = 10.0              # no cells against a macro's edge
STRAP_PITCH = 75.6       # core TopMetal1 straps, as in pdn.tcl
STRAP_WIDTH = 2.2

tech = Tech()
design = Design(tech)
database = sys.argv[1]
design.readDb(database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
core_x = core.xMin() / dbu
core_y = core.yMin() / dbu
core_width = core.dx() / dbu
core_height = core.dy() / dbu


def find(master_pattern, name_pattern="*"):
    found = [inst for inst in block.getInsts()
             if fnmatch.fnmatch(inst.getMaster().getName(), master_pattern)
             and fnmatch.fnmatch(inst.getName(), name_pattern)]
    return sorted(found, key=lambda inst: inst.getName())


def one(master_pattern, name_pattern="*"):
    found = find(master_pattern, name_pattern)
    assert len(found) == 1, (master_pattern, name_pattern, len(found))
    return found[0]


def size(inst):
    master = inst.getMaster()
    return master.getWidth() / dbu, master.getHeight() / dbu


def snap(value, step, round_up=False):
    steps = value / step
    return (math.ceil(steps - 1e-9) if round_up else math.floor(steps + 1e-9)) * step


def place(inst, x, y, orient):
    """Places inst with its lower-left corner at core offset (x, y)."""
    inst.setOrient(orient)
    inst.setLocation(round((core_x + x) * dbu), round((core_y + y) * dbu))
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    print("%-40s %-5s %9.2f %9.2f %9.2f %9.2f" % (
        inst.getName(), orient, box.xMin() / dbu, box.yMin() / dbu,
        box.xMax() / dbu, box.yMax() / dbu))


def block_area(x0, y0, x1, y1):
    odb.dbBlockage_create(block,
                          round((core_x + x0) * dbu), round((core_y + y0) * dbu),
                          round((core_x + x1) * dbu), round((core_y + y1) * dbu))


# ============================================================================
# South row, pins up
# ============================================================================

# From the west edge, so that the east end of the lower band reaches down
# to the core's south edge for the register file
table = one("RM_IHPSG13_1P_1024x32*")
score0, score1 = find("RM_IHPSG13_2P_1024x32*")
table_width, table_height = size(table)
score_width, score_height = size(score0)
score0_x = snap(table_width + SRAM_GAP, SITE, True)
score1_x = snap(score0_x + score_width + SRAM_GAP, SITE, True)

place(table, 0.0, 0.0, "MX")
place(score0, score0_x, 0.0, "MX")
place(score1, score1_x, 0.0, "MX")

# ============================================================================
# Middle row, pins up
# ============================================================================

# One macro flush with each edge, so that the passage between them lies
# under the middle of both bands, where the engine, register file and
# slave loop cross (runs/chip_connections.rst). The loop state stands east,
# under the free part of the upper band that the slave loop can spread into.
slave_dump = one("RM_IHPSG13_1P_256x64*", "*slave_dump*")
loop_state = one("RM_IHPSG13_1P_256x64*", "*loop_state*")
middle_width, middle_height = size(slave_dump)
middle_y = snap(score_height + LOWER_BAND, ROW, True)

place(slave_dump, 0.0, middle_y, "MX")
place(loop_state, snap(core_width - middle_width, SITE), middle_y, "MX")
passage = (loop_state.getBBox().xMin() - slave_dump.getBBox().xMax()) / dbu
print("middle passage %.1f um" % passage)

# ============================================================================
# North row, pins down
# ============================================================================

# Flush east, so that the master dump writer at the east end of the upper
# band reaches both pin edges.
master0, master1 = find("RM_IHPSG13_1P_512x64*")
north_width, north_height = size(master0)
north_y = snap(core_height - north_height, ROW)
master1_x = snap(core_width - north_width, SITE)
master0_x = snap(master1_x - SRAM_GAP - north_width, SITE)

place(master0, master0_x, north_y, "R0")
place(master1, master1_x, north_y, "R0")

# ============================================================================
# Partitions
# ============================================================================

# West to east under the master dumps' pin channel, their south pins over
# the slave loop's strip
partitions = sorted(find("nanyuki_correlator"),
                    key=lambda inst: int(re.search(r"g_corr\\?\[(\d+)", inst.getName()).group(1)))
partition_width, partition_height = size(partitions[0])
partition_y = snap(north_y - PIN_CHANNEL - partition_height, ROW)
x = snap(CAPTURE_STRIP, SITE, True)
for partition in partitions:
    place(partition, x, partition_y, "R0")
    x = snap(x + partition_width + PARTITION_GAP, SITE, True)
upper_band = partition_y - (middle_y + middle_height)
print("slave loop strip %.1f um, lower band %.1f um" % (upper_band, middle_y - score_height))

# ============================================================================
# Keep-outs
# ============================================================================

# A halo round every macro and partition
for inst in find("RM_IHPSG13_*") + partitions:
    box = inst.getBBox()
    block_area(box.xMin() / dbu - core_x - HALO, box.yMin() / dbu - core_y - HALO,
               box.xMax() / dbu - core_x + HALO, box.yMax() / dbu - core_y + HALO)

# The gaps between side-by-side SRAMs carry only supply straps, so they are
# closed to cells, which would otherwise crowd their mouths.
for west, east in ((table, score0), (score0, score1), (master0, master1)):
    west_box = west.getBBox()
    east_box = east.getBBox()
    block_area(west_box.xMax() / dbu - core_x, max(west_box.yMin(), east_box.yMin()) / dbu - core_y,
               east_box.xMin() / dbu - core_x, min(west_box.yMax(), east_box.yMax()) / dbu - core_y)

# The sample clock buffer was kept through buffer removal. It is released
# now, or global_connect would leave its supply pins on no net.
block.findInst("u_smp_clk_buf.u_cell").setDoNotTouch(False)

# Rows end at the halos, so the Metal1 rails stop short of every macro.
# A row narrower than one TopMetal1 strap pitch plus a strap may meet no
# strap of one net, so such rows go, and with them the gaps between macros.
design.evalTclString("cut_rows -halo_width_x %.2f -halo_width_y %.2f -row_min_width %.2f"
                     % (HALO, HALO, STRAP_PITCH + STRAP_WIDTH))

design.writeDb(database)
