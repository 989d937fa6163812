import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))

from gate_models import cell_models  # noqa: E402

BENCH = ROOT / "tests" / "cases" / "drop_counter_tb.v"


# The register lockstep never reaches the counter's saturation, so its gate
# enable is compared here against release 2.0's RTL from a preloaded state.
def run_bench(folder, stream_out):
    old = subprocess.run(["git", "show", "5955cf1:rtl/pgc_stream_out.v"], cwd=ROOT, capture_output=True,
                         text=True, check=True).stdout
    old_path = folder / "old_pgc_stream_out.v"
    old_path.write_text(re.sub(r"\bmodule\s+pgc_stream_out\b", "module old_pgc_stream_out", old))
    models = cell_models(str(folder))
    binary = folder / "bench.vvp"
    subprocess.run(["iverilog", "-g2012", "-o", str(binary), str(BENCH), str(stream_out),
                    str(ROOT / "rtl" / "pgc_clock_gate.v"), str(old_path), *models], check=True)
    return subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True, timeout=120).stdout


def test_drop_counter_saturates_as_in_release_2_0(tmp_path):
    output = run_bench(tmp_path, ROOT / "rtl" / "pgc_stream_out.v")
    assert "DROP COUNTER PASS, 0 mismatches" in output, output


def test_gate_without_saturation_term_is_caught(tmp_path):
    text = (ROOT / "rtl" / "pgc_stream_out.v").read_text()
    wrong = text.replace("(drop & ~(&drop_count_q))", "drop")
    assert wrong != text
    stream_out = tmp_path / "pgc_stream_out.v"
    stream_out.write_text(wrong)
    output = run_bench(tmp_path, stream_out)
    assert "DROP COUNTER FAIL" in output, output
