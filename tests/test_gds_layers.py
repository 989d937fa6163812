import subprocess
import sys
from pathlib import Path

import klayout.db as db

SCRIPT = Path(__file__).resolve().parents[1] / "scripts" / "check_gds_layers.py"


def write_gds(path, layers):
    layout = db.Layout()
    top = layout.create_cell("okanogan_pgc")
    for layer, datatype in layers:
        top.shapes(layout.layer(layer, datatype)).insert(db.Box(0, 0, 5000, 1000))
    layout.write(str(path))


def run(path):
    return subprocess.run([sys.executable, str(SCRIPT), str(path)], capture_output=True, text=True)


def test_clean_gds_passes(tmp_path):
    gds = tmp_path / "clean.gds"
    write_gds(gds, [(126, 0), (133, 0)])
    result = run(gds)
    assert result.returncode == 0, result.stdout + result.stderr


def test_top_metal2_fails(tmp_path):
    gds = tmp_path / "bad.gds"
    write_gds(gds, [(133, 0), (134, 0)])
    result = run(gds)
    assert result.returncode == 1
    assert "TopMetal2" in result.stdout
