import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))

from gate_models import cell_models, sram_models  # noqa: E402

BENCH = ROOT / "tests" / "cases" / "reset_phase_tb.v"


def run_bench(folder, reset_sync=None):
    sources = [ROOT / name for name in json.loads((ROOT / "design.json").read_text())["files"]]
    if reset_sync is not None:
        sources = [reset_sync if path.name == "pgc_reset_sync.v" else path for path in sources]
    binary = folder / "bench.vvp"
    models = cell_models(str(folder)) + sram_models()
    subprocess.run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "reset_phase_tb", "-o", str(binary), *models,
                    *map(str, sources), str(BENCH)], check=True, timeout=300)
    output = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True, timeout=300).stdout
    verdicts = [line for line in output.splitlines() if line.startswith("RESET PHASE ")]
    assert len(verdicts) == 1, output
    return verdicts[0], output


def test_reset_taken_at_documented_edge_in_either_clk_phase(tmp_path):
    verdict, output = run_bench(tmp_path)
    assert verdict == "RESET PHASE PASS, 70 cases", output


# Without the latch a fall in the low half of clk reaches the registers at
# once, so every low-half case of the three sweeps takes one edge too early.
def test_reset_without_latch_is_caught(tmp_path):
    text = (ROOT / "rtl" / "pgc_reset_sync.v").read_text()
    unlatched, count = re.subn(r"assign\s+rst_n_logic\s*=\s*test_mode\s*\?\s*rst_n_in\s*:\s*held_n\s*;",
                               "assign rst_n_logic = test_mode ? rst_n_in : stage2_q;", text)
    assert count == 1
    reset_sync = tmp_path / "pgc_reset_sync.v"
    reset_sync.write_text(unlatched)
    verdict, output = run_bench(tmp_path, reset_sync)
    assert verdict == "RESET PHASE FAIL, 20 of 70 cases", output
