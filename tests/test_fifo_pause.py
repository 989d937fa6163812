import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))

from gate_models import cell_models, sram_models  # noqa: E402

BENCH = ROOT / "tests" / "cases" / "fifo_pause_tb.v"


def run_bench(folder, stream_out=None):
    sources = [ROOT / name for name in json.loads((ROOT / "design.json").read_text())["files"]]
    if stream_out is not None:
        sources = [stream_out if path.name == "pgc_stream_out.v" else path for path in sources]
    binary = folder / "bench.vvp"
    models = cell_models(str(folder)) + sram_models()
    subprocess.run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "fifo_pause_tb", "-o", str(binary), *models,
                    *map(str, sources), str(BENCH)], check=True, timeout=300)
    output = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True, timeout=300).stdout
    verdicts = [line for line in output.splitlines() if line.startswith("FIFO PAUSE ")]
    assert len(verdicts) == 1, output
    return verdicts[0], output


def test_receiver_pause_of_64_cycles_loses_no_word(tmp_path):
    verdict, output = run_bench(tmp_path)
    assert verdict == "FIFO PAUSE PASS, 128 pauses, 0 words lost", output


def test_sixteen_word_fifo_is_caught(tmp_path):
    text = (ROOT / "rtl" / "pgc_stream_out.v").read_text()
    shallow, count = re.subn(r"\blocalparam\s+ENTRIES\s*=\s*\d+\s*;", "localparam ENTRIES = 15;", text)
    assert count == 1
    stream_out = tmp_path / "pgc_stream_out.v"
    stream_out.write_text(shallow)
    verdict, output = run_bench(tmp_path, stream_out)
    assert verdict.startswith("FIFO PAUSE FAIL"), output
