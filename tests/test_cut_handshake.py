import icarus

BENCH = icarus.CASES / "cut_handshake_tb.v"


def run_bench(folder, regs=None):
    output = icarus.run_bench(folder, "cut_handshake_tb", icarus.design_files(regs) + [BENCH])
    return icarus.verdict(output, "CUT HANDSHAKE "), output


# A TABLE write and a CLEAR.CORE write whose handshake edge follows a
# cfg_rst_n fall by 1 to 19.5 ns act exactly when the master, which keeps its
# valid signals up to that edge, sees valid and ready high there: for the 8
# falls of each write that come in the low half of clk before that edge.
def test_cut_write_acts_only_with_its_handshake(tmp_path):
    verdict, output = run_bench(tmp_path)
    assert verdict == "CUT HANDSHAKE PASS, 46 cases, 16 with the handshake", output


# With the ready signals taken from the synchronizer's last stage, as in
# release 3.0, they fall at once, while the logic takes a fall in the low half
# of clk before the handshake edge only after that edge: each write 1 to
# 4.5 ns after the fall acts without a handshake.
def test_ready_from_synchronizer_is_caught(tmp_path):
    regs = icarus.changed_copy(tmp_path, "pgc_regs.v",
                               r"assign\s+ready_rst_n\s*=\s*cfg_rst_n_ready\s*;",
                               "assign ready_rst_n    = cfg_rst_n_port;")
    verdict, output = run_bench(tmp_path, regs)
    assert verdict == "CUT HANDSHAKE FAIL, 16 of 46 cases", output
