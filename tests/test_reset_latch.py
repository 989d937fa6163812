import re
import subprocess

import icarus

BENCH = icarus.ROOT / "tb" / "okanogan_pgc_tb.sv"
WAIT_BENCH = icarus.CASES / "reset_wait_tb.v"


# Revision 7 for comparison, with the latch cell: the configuration logic's
# latch open while cfg_clk is high, and the ready outputs from it.
def revision7_top(folder):
    text = (icarus.ROOT / "rtl" / "okanogan_pgc.v").read_text()
    text, latch = re.subn(r"(u_config_reset \(\s*\.clk\s*\(cfg_clk\),\s*\.latch_clk\s*)\(mid_clk\)", r"\1(cfg_clk)", text)
    text, ready = re.subn(r"\.cfg_rst_n_ready\s*\(config_rst_n_ready\)", ".cfg_rst_n_ready (config_rst_n | test_mode)", text)
    assert (latch, ready) == (1, 1)
    path = folder / "okanogan_pgc.v"
    path.write_text(text)
    return path


# The sign-off bench on the RTL with Verilator, as the sign-off's bench check
# builds it, one run.
def signoff_bench(folder, test, top=None):
    models = icarus.cell_models(str(folder)) + icarus.sram_models()
    sources = [str(path) for path in icarus.design_files(top)]
    build = subprocess.run(["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
                            "-Wno-style", "-DFUNCTIONAL", "--top-module", "okanogan_pgc_tb", "-o", "bench", "-j", "4",
                            "--Mdir", str(folder / "obj"), *models, *sources, str(BENCH)],
                           capture_output=True, text=True, timeout=900)
    assert build.returncode == 0, build.stdout[-3000:] + build.stderr[-3000:]
    result = subprocess.run([str(folder / "obj" / "bench"), f"+test={test}", "+period_ns=10",
                             f"+cases={icarus.CASES}"], capture_output=True, text=True, timeout=900)
    return result.stdout + result.stderr


def verdicts(output):
    return [line for line in output.splitlines() if line in ("BENCH PASS", "BENCH FAIL")]


# The bench's resets run drops cfg_rst_n just after clk edges, half of them
# edges at which cfg_clk falls, and expects the configuration registers to
# take each fall at the next cfg_clk edge.
def test_signoff_resets_run_on_rtl(tmp_path):
    output = signoff_bench(tmp_path, "resets")
    assert verdicts(output) == ["BENCH PASS"], output[-3000:]


# With the latch opened by cfg_clk (revision 7), a fall after edge 5913, at
# which cfg_clk falls, waits a whole cfg_clk cycle, and the end word of the
# shot that the reset cuts is missing at edge 5936.
def test_signoff_resets_run_fails_on_revision7(tmp_path):
    output = signoff_bench(tmp_path, "resets", revision7_top(tmp_path))
    assert verdicts(output) == ["BENCH FAIL"], output[-3000:]
    assert "FAIL edge 5936: word skipped" in output, output[-3000:]


def run_wait_bench(folder, replacement=None, plusargs=()):
    output = icarus.run_bench(folder, "reset_wait_tb", icarus.design_files(replacement) + [WAIT_BENCH], plusargs)
    return icarus.verdict(output, "RESET WAIT "), output


# A write waits for its handshake while cfg_rst_n falls 0.1 to 2 ns after the
# middle edge, or after the edge that raised the ready signals: the ready
# signals are low at the next clk edge, and ENABLE and K hold their reset
# values from the next cfg_clk edge on.
def test_write_waiting_at_a_fall(tmp_path):
    verdict, output = run_wait_bench(tmp_path)
    assert verdict == "RESET WAIT PASS, 8 cases", output


# Revision 7 holds a fall after the middle edge to the next cfg_clk edge: the
# ready signals are still high there and the registers take the reset one
# cfg_clk edge late, in the four cases of sweep M.
def test_write_waiting_fails_on_revision7(tmp_path):
    verdict, output = run_wait_bench(tmp_path, revision7_top(tmp_path))
    assert verdict == "RESET WAIT FAIL, 4 of 8 cases", output


# With cfg_clk 0.3 ns ahead of clk, inside the skew that the ports may have,
# the clk_mid gate still opens at the middle edges alone, because the latch
# ahead of it takes cfg_clk's level only while clk is high.
def test_write_waiting_with_cfg_clk_ahead(tmp_path):
    verdict, output = run_wait_bench(tmp_path, plusargs=["+cfg_lead_ns=0.3"])
    assert verdict == "RESET WAIT PASS, 8 cases", output


# With that latch held open (a surviving mutant of the sign-off bench, whose
# clocks have no skew), the gate takes cfg_clk's new level before the edges
# at which cfg_clk rises and opens there instead of at the middle edges.
def test_phase_latch_held_open_is_caught(tmp_path):
    mid_gate = icarus.changed_copy(tmp_path, "pgc_mid_gate.v", r"\.GATE\s*\(clk\)", ".GATE (1'b1)")
    verdict, output = run_wait_bench(tmp_path, mid_gate, plusargs=["+cfg_lead_ns=0.3"])
    assert verdict == "RESET WAIT FAIL, 4 of 8 cases", output
