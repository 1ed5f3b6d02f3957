# ==============================================================================
# gds.py  Layout stream of the block against its abstract
# ==============================================================================
# Run as: klayout -b -r gds.py -rd gds=FILE -rd lef=FILE

import os
import re
import sys

import pya


def result(status, text):
    print(f"RESULT {'gds':<18} {status}  {text}")


def outline(lef):
    with open(lef) as stream:
        match = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", stream.read(), re.M)
    if not match:
        raise RuntimeError(f"{lef} gives no SIZE")
    return float(match.group(1)), float(match.group(2))


def check():
    for path in (gds, lef):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise RuntimeError(f"{path} is missing or empty")
    width, height = outline(lef)

    layout = pya.Layout()
    layout.read(gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != ["dunedin_ime"]:
        raise RuntimeError(f"top cells {tops}, not dunedin_ime alone")
    box = layout.top_cell().dbbox()
    if box.empty():
        raise RuntimeError("dunedin_ime holds no shape")

    # The shapes must stay inside the abstract's outline and fill it.
    grid = layout.dbu
    inside = box.left >= -grid and box.bottom >= -grid and box.right <= width + grid and box.top <= height + grid
    share = box.width() * box.height() / (width * height)
    cells = layout.cells()
    summary = f"{box.width():.3f} x {box.height():.3f} um of {width:.3f} x {height:.3f}, {cells} cells"
    if not inside or share < 0.99:
        result("FAIL", f"shapes reach {box}, outside or short of the LEF outline; {summary}")
        return 1
    result("PASS", summary)
    return 0


try:
    status = check()
except Exception as error:
    result("FAIL", str(error).splitlines()[0] if str(error) else type(error).__name__)
    status = 1
# os._exit skips Python's own flush, and with stdout on a file and
# PYTHONUNBUFFERED unset the RESULT line was lost (run full-5), so the
# check reported no result.
sys.stdout.flush()
os._exit(status)
