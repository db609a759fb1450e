# ============================================================================
# scan_balance.py
# Scan chain lengths through the top and every partition copy
# ============================================================================

import fnmatch
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import database  # noqa: E402

CHAINS = 4
BALANCE = 0.05
BUFFERS = ("sg13g2_buf_*", "sg13g2_dlygate*")

# Pads pass a chain from one pin to the other
PADS = {
    "sg13g2_IOPadIn": ("pad", "p2c"),
    "sg13g2_IOPadOut*": ("c2p", "pad"),
}


class Broken(Exception):
    pass


fail = database.fail_with("scan_balance.py")


def plain(name):
    return name.replace("\\", "")


def matches(master, patterns):
    return any(fnmatch.fnmatch(master, pattern) for pattern in patterns)


def output_of(inst):
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    return outputs[0].getNet() if len(outputs) == 1 else None


def reached(net, partition):
    """Scan inputs, partition scan inputs and output ports that net reaches
    through buffers and pads."""
    scan_pins, entries, ports = [], [], []
    pending, seen = [net], set()
    while pending:
        net = pending.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        ports += [plain(bterm.getName()) for bterm in net.getBTerms()
                  if bterm.getIoType() == "OUTPUT"]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            if pin == "SCD":
                scan_pins.append(iterm)
            elif master == partition and pin.startswith("scan_in"):
                entries.append(iterm)
            elif matches(master, BUFFERS):
                pending.append(output_of(inst))
            else:
                for pattern, (entry, exit) in PADS.items():
                    if fnmatch.fnmatch(master, pattern) and pin == entry:
                        pending.append(inst.findITerm(exit).getNet())
    return scan_pins, entries, ports


def walk(net, partition, visited, label):
    """Flops from net to the next partition entry or output port."""
    count = 0
    while True:
        scan_pins, entries, ports = reached(net, partition)
        links = len(scan_pins) + len(entries)
        if links == 0:
            if not ports:
                raise Broken(f"{label} stops after {count} flops")
            return count, None, ports
        if links > 1:
            raise Broken(f"{label} forks after {count} flops")
        if entries:
            return count, entries[0], ports
        inst = scan_pins[0].getInst()
        if inst.getId() in visited:
            raise Broken(f"{label} loops at {plain(inst.getName())}")
        visited.add(inst.getId())
        count += 1
        net = inst.findITerm("Q").getNet()


def scan_flops(block):
    return {inst.getId() for inst in block.getInsts() if inst.findITerm("SCD") is not None}


def partition_segments(block):
    """Each segment of the partition, from scan_in[i] to its output port."""
    segments = {}
    visited = set()
    for chain in range(CHAINS):
        bterm = block.findBTerm(f"scan_in[{chain}]")
        if bterm is None or bterm.getNet() is None:
            raise Broken(f"{block.getName()} has no net on scan_in[{chain}]")
        label = f"{block.getName()} segment {chain}"
        count, entry, ports = walk(bterm.getNet(), None, visited, label)
        ends = [port for port in ports if port.startswith("scan_out")]
        if len(ends) != 1:
            raise Broken(f"{label} ends on {' '.join(ports) or 'nothing'}")
        segments[f"scan_in[{chain}]"] = (count, ends[0])
    missing = len(scan_flops(block) - visited)
    if missing:
        raise Broken(f"{missing} scan flops of {block.getName()} on no segment")
    return segments


def chip_chains(block, partition, segments):
    chains = []
    visited = set()
    passes = {}
    for chain in range(CHAINS):
        bterm = block.findBTerm(f"scan_in[{chain}]")
        if bterm is None or bterm.getNet() is None:
            raise Broken(f"no net on the chip's scan_in[{chain}]")
        label = f"chain {chain}"
        net = bterm.getNet()
        parts = []
        while True:
            count, entry, ports = walk(net, partition, visited, label)
            parts.append(("top", count))
            if entry is None:
                break
            copy = plain(entry.getInst().getName())
            pin = entry.getMTerm().getName()
            length, exit = segments[pin]
            parts.append((copy, length))
            passes[copy] = passes.get(copy, 0) + 1
            out = entry.getInst().findITerm(exit)
            if out is None or out.getNet() is None:
                raise Broken(f"{label}: nothing on {copy}/{exit}")
            net = out.getNet()
        ends = [port for port in ports if port.startswith("scan_out")]
        if ends != [f"scan_out[{chain}]"]:
            raise Broken(f"{label} ends on {' '.join(ports) or 'nothing'}")
        chains.append(parts)
    missing = len(scan_flops(block) - visited)
    if missing:
        raise Broken(f"{missing} top scan flops on no chain")
    return chains, passes


def main(chip_path, partition_path):
    chip = database.read_block(chip_path, fail)
    partition = database.read_block(partition_path, fail)
    name = partition.getName()
    copies = sorted(plain(inst.getName()) for inst in chip.getInsts()
                    if inst.getMaster().getName() == name)
    if not copies:
        fail(f"no instance of {name} in {chip_path}")

    try:
        segments = partition_segments(partition)
        chains, passes = chip_chains(chip, name, segments)
    except Broken as problem:
        fail(f"broken chain: {problem}")

    for copy in copies:
        if passes.get(copy, 0) != CHAINS:
            fail(f"{copy} carries {passes.get(copy, 0)} of {CHAINS} chains")

    print(f"{'chain':<6} {'total':>6}  segments in order")
    lengths = []
    for chain, parts in enumerate(chains):
        total = sum(count for _, count in parts)
        lengths.append(total)
        order = ", ".join(f"{where} {count}" for where, count in parts
                          if where != "top" or count > 0)
        print(f"{chain:<6} {total:>6}  {order}")

    spread = (max(lengths) - min(lengths)) / min(lengths) if min(lengths) else float("inf")
    print(f"longest {max(lengths)}, shortest {min(lengths)}, "
          f"{spread:.2%} longer (limit {BALANCE:.0%})")
    if spread > BALANCE:
        fail(f"longest chain {spread:.2%} over the shortest")
    print("scan_balance.py: PASS")


if len(sys.argv) != 3:
    sys.exit("usage: openroad -python scan_balance.py CHIP_DB PARTITION_DB")
main(sys.argv[1], sys.argv[2])
