# ============================================================================
# test_write_gds.py  GDS writer on wires that the DEF reader joins
# ============================================================================

import os
import subprocess
import sys
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parents[2]
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
CASE = ROOT / "tests" / "cases" / "gds" / "joined_wire.def"


def write(tmp_path):
    out = tmp_path / "joined_wire.gds"
    result = subprocess.run(
        [sys.executable, str(ROOT / "flow" / "gds" / "write_gds.py"),
         "--def", str(CASE), "--top", "joined_wire", "--out", str(out),
         "--tech", str(PLATFORM / "KLayout" / "asap7.lyt"),
         "--lef", str(PLATFORM / "lef" / "asap7_tech_1x_201209.lef")],
        capture_output=True, text=True)
    return result, out


def test_joined_wire_keeps_its_corner(tmp_path):
    result, out = write(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "joined wires split                1" in result.stdout

    layout = db.Layout()
    layout.read(str(out))
    metal2 = layout.find_layer(20, 0)
    region = db.Region(layout.top_cell().begin_shapes_rec(metal2)).merged()

    # 18 nm M2 at 4 units a nm: the long segment ends 9 nm past x = 900 nm,
    # which a path joined with a zero end extension cuts off at 900 nm
    corner = db.Box(900 * 4, 100 * 4 - 36, 900 * 4 + 36, 100 * 4 + 36)
    assert (db.Region(corner) - region).is_empty()
