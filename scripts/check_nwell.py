"""Runs the kit's KLayout nwell rule table on a whole GDS, SRAMs and pads
included, and fails on any marker, on a run that writes no report, or on a
report that cannot be read. It stands in for NW.b1 in sign-off's drc, which
reads the kit's SRAMs as black boxes and keeps their NWell without the taps
and metal that join it (doc/integration.rst, sign-off's open items).

Usage: check_nwell.py GDS TOPCELL RUN_DIR"""
import glob
import os
import shutil
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

gds, top, run_dir = sys.argv[1:4]


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


if not os.path.isfile(gds):
    fail(f"missing layout {gds}")
deck = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py")
if not os.path.isfile(deck):
    fail(f"missing kit DRC runner {deck}")
shutil.rmtree(run_dir, ignore_errors=True)
os.makedirs(run_dir)
command = [sys.executable, deck, f"--path={os.path.abspath(gds)}", f"--topcell={top}", "--table=nwell",
           f"--run_dir={os.path.abspath(run_dir)}", "--no_density"]
print(" ".join(command), flush=True)
result = subprocess.run(command)
reports = glob.glob(os.path.join(run_dir, "**", "*nwell*.lyrdb"), recursive=True)
if not reports:
    fail(f"the nwell table wrote no report under {run_dir} (runner exit {result.returncode})")
markers = {}
for report in reports:
    try:
        root = ElementTree.parse(report).getroot()
    except ElementTree.ParseError as error:
        fail(f"cannot read {report}: {error}")
    items = root.find("items")
    if items is None:
        fail(f"{report} has no items section")
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        markers[category] = markers.get(category, 0) + 1
for category, count in sorted(markers.items()):
    print(f"{category}: {count} markers")
if markers:
    fail(f"{sum(markers.values())} nwell markers in {gds}")
print(f"PASS nwell: no marker in {gds} ({len(reports)} report)")
