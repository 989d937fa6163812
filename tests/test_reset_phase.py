import icarus

BENCH = icarus.CASES / "reset_phase_tb.v"


def run_bench(folder, reset_sync=None):
    output = icarus.run_bench(folder, "reset_phase_tb", icarus.design_files(reset_sync) + [BENCH])
    return icarus.verdict(output, "RESET PHASE "), output


def test_reset_taken_at_documented_edge_in_either_clk_phase(tmp_path):
    verdict, output = run_bench(tmp_path)
    assert verdict == "RESET PHASE PASS, 70 cases", output


# Without the logic's latch a fall in the last quarter of a cfg_clk cycle, or
# while clk is low, reaches the registers at once, and each of the 20 such
# cases of the three sweeps fails: the registers take the reset one edge too
# early, and a cut write with its handshake does not act. The ready outputs
# keep their own latches and hold.
def test_reset_without_latch_is_caught(tmp_path):
    reset_sync = icarus.changed_copy(tmp_path, "pgc_reset_sync.v",
                                     r"assign\s+rst_n_logic\s*=\s*test_mode\s*\?\s*rst_n_in\s*:\s*held_n\s*;",
                                     "assign rst_n_logic = test_mode ? rst_n_in : stage2_q;")
    verdict, output = run_bench(tmp_path, reset_sync)
    assert verdict == "RESET PHASE FAIL, 20 of 70 cases", output
