# ============================================================================
# pinout.py
# Pad and bond pad table from the chip database
# ============================================================================

import hashlib
import os
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
import database  # noqa: E402

PAD_MASTER = "sg13g2_IOPad"
BOND_MASTER = "bondpad_"
BOND_LAYER = "TopMetal2"
PADS_PER_SIDE = 12

# QFN numbering, counter-clockwise seen from above with number 1 at the
# north end of the west side. Each side is counted from the corner where
# its numbering starts.
SIDES = [
    ("west", "north-west"),
    ("south", "south-west"),
    ("east", "south-east"),
    ("north", "north-east"),
]


fail = database.fail_with("pinout.py")


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            sha.update(chunk)
    return sha.hexdigest()


def plain(name):
    return name.replace("\\", "")


def um(value, dbu):
    return value / dbu


def layer_box(inst, layer):
    """Bounding box of the instance's pin shapes on layer, in die coordinates."""
    box = None
    for iterm in inst.getITerms():
        for shape_layer, rect in iterm.getGeometries():
            if shape_layer is None or shape_layer.getName() != layer:
                continue
            if box is None:
                box = odb.Rect(rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
            else:
                box.merge(rect)
    return box


def outline_of(inst):
    box = inst.getBBox()
    return odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())


def touches(first, second):
    return (first.xMin() <= second.xMax() and second.xMin() <= first.xMax()
            and first.yMin() <= second.yMax() and second.yMin() <= first.yMax())


def side_of(box, die):
    distances = {
        "west": box.xMin() - die.xMin(),
        "east": die.xMax() - box.xMax(),
        "south": box.yMin() - die.yMin(),
        "north": die.yMax() - box.yMax(),
    }
    return min(distances, key=distances.get)


def along(side, x, y):
    """Sort key that follows the counter-clockwise numbering."""
    return {"west": -y, "south": x, "east": y, "north": -x}[side]


def pad_net(inst):
    iterm = inst.findITerm("pad")
    return None if iterm is None else iterm.getNet()


def describe(pad, bond):
    """Name, direction and supply domain that the bond pad carries."""
    net = pad_net(bond)
    if net is None:
        fail(f"bond pad {plain(bond.getName())} is on no net")
    kind = net.getSigType()
    if kind in ("POWER", "GROUND"):
        domain = "I/O" if net.getName().upper().startswith("IO") else "core"
        return net.getName(), kind.lower(), domain

    if pad_net(pad) is None or pad_net(pad).getId() != net.getId():
        fail(f"bond pad {plain(bond.getName())} is not on the pad net of {plain(pad.getName())}")
    ports = list(net.getBTerms())
    if len(ports) != 1:
        fail(f"net {net.getName()} of {plain(pad.getName())} has {len(ports)} ports")
    direction = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}[ports[0].getIoType()]

    # Signal pads switch at the I/O supply on the board side
    return plain(ports[0].getName()), direction, "I/O"


def table(header, rows, right=()):
    widths = [max(len(text) for text in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(texts):
        return "  ".join(text.rjust(width) if index in right else text.ljust(width)
                         for index, (text, width) in enumerate(zip(texts, widths))).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def main(database_path, output_path):
    block = database.read_block(database_path, fail)
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()

    pads = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith(PAD_MASTER)]
    bonds = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith(BOND_MASTER)]
    if not pads:
        fail(f"no {PAD_MASTER}* instance in {database_path}")
    if len(bonds) != len(pads):
        fail(f"{len(pads)} pads but {len(bonds)} bond pads")

    # Bond pad of every pad, the one that abuts its outline
    rows = []
    used = set()
    bond_sizes = set()
    for pad in pads:
        outline = outline_of(pad)
        found = [bond for bond in bonds if touches(outline_of(bond), outline)]
        if len(found) != 1:
            fail(f"{plain(pad.getName())} abuts {len(found)} bond pads")
        bond = found[0]
        if bond.getId() in used:
            fail(f"bond pad {plain(bond.getName())} abuts two pads")
        used.add(bond.getId())

        metal = layer_box(bond, BOND_LAYER)
        if metal is None:
            fail(f"bond pad {plain(bond.getName())} has no {BOND_LAYER} pin shape")
        bond_sizes.add((metal.dx(), metal.dy(), bond.getMaster().getName()))
        name, direction, domain = describe(pad, bond)
        x = (metal.xMin() + metal.xMax()) / 2
        y = (metal.yMin() + metal.yMax()) / 2
        rows.append({
            "name": name,
            "side": side_of(metal, die),
            "x": x,
            "y": y,
            "cell": pad.getMaster().getName(),
            "domain": domain,
            "direction": direction,
            "edge": min(metal.xMin() - die.xMin(), die.xMax() - metal.xMax(),
                        metal.yMin() - die.yMin(), die.yMax() - metal.yMax()),
        })
    if len(bond_sizes) != 1:
        fail(f"bond pads of several sizes: {sorted(bond_sizes)}")
    bond_width, bond_height, bond_master = bond_sizes.pop()

    # Numbering
    ordered = []
    pitches = []
    for side, corner in SIDES:
        on_side = sorted((row for row in rows if row["side"] == side),
                         key=lambda row: along(side, row["x"], row["y"]))
        if len(on_side) != PADS_PER_SIDE:
            fail(f"{len(on_side)} pads on the {side} side, the package takes {PADS_PER_SIDE}")
        for index, row in enumerate(on_side, 1):
            row["index"] = index
            row["number"] = len(ordered) + 1
            ordered.append(row)
        pitches += [abs(along(side, second["x"], second["y"]) - along(side, first["x"], first["y"]))
                    for first, second in zip(on_side, on_side[1:])]

    # Outline
    die_width = um(die.dx(), dbu)
    die_height = um(die.dy(), dbu)
    edge = um(min(row["edge"] for row in rows), dbu)
    outline = [
        ("Die", f"{die_width:,.2f} x {die_height:,.2f} um, origin at the south-west corner"),
        ("Seal ring", f"the kit's seal ring, inside the {edge:.2f} um between the die edge and the bond pads"),
        ("Bond pad", f"{um(bond_width, dbu):.2f} x {um(bond_height, dbu):.2f} um on {BOND_LAYER} "
                     f"({bond_master}), {len(rows)} in all"),
        ("Bond pad pitch", f"{um(min(pitches), dbu):.2f} um least, centre to centre along a side"),
    ]

    header = ["No.", "Pad", "Side", "Index", "Cell", "Domain", "Direction", "x (um)", "y (um)"]
    cells = [[str(row["number"]), row["name"], row["side"], str(row["index"]), row["cell"],
              row["domain"], row["direction"], f"{um(row['x'], dbu):.3f}", f"{um(row['y'], dbu):.3f}"]
             for row in ordered]

    lines = [
        f".. Generated by scripts/handoff/pinout.py from {database_path} "
        f"(sha256 {digest(database_path)[:16]}), do not edit.",
        "",
        "The table gives the outline of the die.",
        "",
    ]
    lines += table(["Item", "Value"], [list(item) for item in outline])
    corners = [f"the {side} side from the {corner} corner" for side, corner in SIDES]
    corners = ", ".join(corners[:-1]) + " and " + corners[-1]
    lines += [
        "",
        "Pads are numbered counter-clockwise seen from above, as on a QFN package, starting at the "
        "north end of the west side. The index counts along each side from the corner where its "
        f"numbering starts: {corners}. The table lists every pad with the centre of its bond pad "
        f"on {BOND_LAYER}, in die coordinates.",
        "",
    ]
    lines += table(header, cells, right=[0, 3, 7, 8])

    with open(output_path, "w") as out:
        out.write("\n".join(lines) + "\n")
    for side, corner in SIDES:
        count = sum(1 for row in rows if row["side"] == side)
        print(f"pinout.py: {side:5s} {count} pads")
    print(f"pinout.py: die {die_width:.2f} x {die_height:.2f} um, bond pads {um(bond_width, dbu):.2f} um, "
          f"{edge:.2f} um from the die edge")
    print(f"pinout.py: wrote {output_path} ({len(rows)} pads)")


if len(sys.argv) != 3:
    sys.exit("usage: openroad -python pinout.py CHIP_DB OUTPUT_RST")
main(sys.argv[1], sys.argv[2])
