# ============================================================================
# load_spread.py
# Net load spread between two SPEF files
# ============================================================================

# Usage: load_spread.py FLOW.spef SIGNOFF.spef [min_fF]
# Prints, for nets above min_fF in the first file, the ratio of each net's
# total capacitance in the second file to the first, as percentiles and
# the largest ratios.

import re
import sys


def net_loads(path):
    loads = {}
    names = {}
    unit = 1.0
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, scale = line.split()[1:3]
                unit = float(value) * {"FF": 1.0, "PF": 1e3}[scale.upper()]
            elif line.startswith("*NAME_MAP"):
                continue
            elif re.match(r"^\*\d+ ", line):
                key, name = line.split(maxsplit=1)
                names[key] = name.strip()
            elif line.startswith("*D_NET"):
                _, key, total = line.split()[:3]
                loads[names.get(key, key).replace("\\", "")] = float(total) * unit
    return loads


if len(sys.argv) < 3:
    sys.exit("usage: load_spread.py FLOW.spef SIGNOFF.spef [min_fF]")
flow, signoff = net_loads(sys.argv[1]), net_loads(sys.argv[2])
floor = float(sys.argv[3]) if len(sys.argv) > 3 else 50.0
ratios = sorted((signoff[name] / load, name, load, signoff[name])
                for name, load in flow.items() if load >= floor and name in signoff)
if not ratios:
    sys.exit("ERROR no common nets above the floor")
print(f"nets {len(ratios)} above {floor:.0f} fF in {sys.argv[1]}")
for share in (0.5, 0.9, 0.99, 1.0):
    ratio = ratios[min(len(ratios) - 1, int(share * len(ratios)))][0]
    print(f"ratio at {share:.0%}: {ratio:.4f}")
for ratio, name, load, load_signoff in ratios[-5:]:
    print(f"  {name}: {load:.1f} -> {load_signoff:.1f} fF ({ratio:.4f})")
