import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
sys.path.insert(0, str(ROOT / "scripts"))

from gate_models import cell_models, sram_models  # noqa: E402


# the design's files, one of them swapped for a changed copy of the same name
def design_files(replacement=None):
    files = [ROOT / name for name in json.loads((ROOT / "design.json").read_text())["files"]]
    return [replacement if replacement is not None and path.name == replacement.name else path for path in files]


# a copy of an rtl file in which the pattern is replaced exactly once
def changed_copy(folder, name, pattern, replacement):
    text, count = re.subn(pattern, replacement, (ROOT / "rtl" / name).read_text())
    assert count == 1
    path = folder / name
    path.write_text(text)
    return path


def run_bench(folder, top, sources, plusargs=()):
    binary = folder / "bench.vvp"
    models = cell_models(str(folder)) + sram_models()
    subprocess.run(["iverilog", "-g2012", "-DFUNCTIONAL", "-I", str(CASES), "-s", top, "-o", str(binary), *models,
                    *map(str, sources)], check=True, timeout=300)
    result = subprocess.run(["vvp", "-n", str(binary), *plusargs], capture_output=True, text=True, timeout=300)
    assert result.returncode == 0, result.stdout + result.stderr
    return result.stdout


def verdict(output, prefix):
    verdicts = [line for line in output.splitlines() if line.startswith(prefix)]
    assert len(verdicts) == 1, output
    return verdicts[0]
