# ============================================================================
# antenna_strict.py
# Kit antenna deck without diode credit on a chip GDS
# ============================================================================

import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import klayout.rdb as rdb

# KLayout takes a relative report path from the layout's folder
gds, run_dir = Path(sys.argv[1]).resolve(), Path(sys.argv[2]).resolve()
top = os.environ.get("DESIGN_TOP", "nanyuki_chip")
threads = os.environ.get("THREADS", "2")
deck_dir = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"

if not gds.is_file():
    sys.exit(f"ERROR {gds} is missing")

# ----------------------------------------------------------------------------
# Deck copy
# ----------------------------------------------------------------------------

# The kit's deck credits a gate with a diode anywhere on its net, so a long
# lower-metal run that reaches its diode only through a higher metal
# passes. The copy takes that credit away, as the sign-off tool's notes
# give it. Each change must apply exactly once, or the kit's deck has
# changed under the copy.
text = (deck_dir / "antenna.drc").read_text()
changes = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    (r"\{ var =>", '{ "d" => diode, var =>'),
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : \g<0>"),
    (r"^ *script_dir = .*$", f"script_dir = '{deck_dir}'"),
]
for pattern, replacement in changes:
    text, count = re.subn(pattern, replacement, text, flags=re.M)
    if count != 1:
        sys.exit(f"ERROR the kit's antenna deck matched '{pattern}' {count} times")

shutil.rmtree(run_dir, ignore_errors=True)
run_dir.mkdir(parents=True)
deck = run_dir / "antenna_strict.drc"
deck.write_text(text)

# ----------------------------------------------------------------------------
# Run and markers
# ----------------------------------------------------------------------------

report = run_dir / "antenna.lyrdb"
run = subprocess.run(["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}",
                      "-rd", f"topcell={top}", "-rd", f"report={report}",
                      "-rd", f"threads={threads}"],
                     stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
(run_dir / "run.out").write_text(run.stdout)
if run.returncode != 0 or not report.is_file():
    print(run.stdout[-3000:])
    sys.exit(f"ERROR the antenna deck did not finish (exit {run.returncode})")

database = rdb.ReportDatabase("antenna")
database.load(str(report))
markers = 0
for item in database.each_item():
    category = database.category_by_id(item.category_id()).name()
    values = [value.to_s() for value in item.each_value()]
    print(f"FAIL {category} {' '.join(values)}")
    markers += 1
if markers:
    sys.exit(f"{markers} marker(s), report {report}")
print(f"antenna pass, report {report}")
