# ============================================================================
# utilization.py
# Cells of every level and SRAMs over the chip core
# ============================================================================

import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import database  # noqa: E402

# The specification's 56%, read as 54% to 57% of the chip's core
LOW = 0.54
HIGH = 0.57


fail = database.fail_with("utilization.py")


def area(master, dbu):
    return master.getWidth() * master.getHeight() / dbu ** 2


def cell_area(block):
    """Standard cell area and count, fill and decap (CORE SPACER) left out."""
    dbu = block.getDbUnitsPerMicron()
    total = 0.0
    count = 0
    spacers = 0
    for inst in block.getInsts():
        kind = inst.getMaster().getType()
        if kind == "CORE_SPACER":
            spacers += 1
        elif kind == "CORE" or kind.startswith("CORE_"):
            total += area(inst.getMaster(), dbu)
            count += 1
    return total, count, spacers


def main(chip_path, partition_path):
    chip = database.read_block(chip_path, fail)
    partition = database.read_block(partition_path, fail)
    dbu = chip.getDbUnitsPerMicron()
    core = chip.getCoreArea()
    core_area = core.dx() * core.dy() / dbu ** 2
    if core_area <= 0:
        fail(f"{chip_path} has no core area")

    # Partition copies by master name, the other blocks are the SRAMs
    name = partition.getName()
    copies = [inst for inst in chip.getInsts() if inst.getMaster().getName() == name]
    macros = [inst for inst in chip.getInsts()
              if inst.getMaster().isBlock() and inst.getMaster().getName() != name]
    if not copies:
        fail(f"no instance of {name} in {chip_path}")
    if not macros:
        fail(f"no SRAM macro in {chip_path}")

    top_cells, top_count, top_spacers = cell_area(chip)
    partition_cells, partition_count, partition_spacers = cell_area(partition)
    macro_area = sum(area(inst.getMaster(), dbu) for inst in macros)
    used = top_cells + len(copies) * partition_cells + macro_area
    share = used / core_area

    print(f"{'Term':<34} {'count':>7} {'um2':>12}")
    print(f"{'top standard cells':<34} {top_count:>7} {top_cells:>12.1f}")
    for inst in copies:
        label = inst.getName().replace("\\", "") + " standard cells"
        print(f"{label:<34} {partition_count:>7} {partition_cells:>12.1f}")
    print(f"{'SRAM macros':<34} {len(macros):>7} {macro_area:>12.1f}")
    print(f"{'total':<34} {'':>7} {used:>12.1f}")
    print(f"{'chip core':<34} {'':>7} {core_area:>12.1f}")
    print(f"fill and decap left out: {top_spacers} at the top, {partition_spacers} in {name}")
    print(f"utilization {share:.2%} (band {LOW:.0%} to {HIGH:.0%})")

    if not LOW <= share <= HIGH:
        fail(f"{share:.2%} outside {LOW:.0%} to {HIGH:.0%}")
    print("utilization.py: PASS")


if len(sys.argv) != 3:
    sys.exit("usage: openroad -python utilization.py CHIP_DB PARTITION_DB")
main(sys.argv[1], sys.argv[2])
