import icarus

BENCH = icarus.CASES / "fifo_pause_tb.v"


def run_bench(folder, stream_out=None):
    output = icarus.run_bench(folder, "fifo_pause_tb", icarus.design_files(stream_out) + [BENCH])
    return icarus.verdict(output, "FIFO PAUSE "), output


def test_receiver_pause_of_64_cycles_loses_no_word(tmp_path):
    verdict, output = run_bench(tmp_path)
    assert verdict == "FIFO PAUSE PASS, 128 pauses, 0 words lost", output


def test_sixteen_word_fifo_is_caught(tmp_path):
    stream_out = icarus.changed_copy(tmp_path, "pgc_stream_out.v", r"\blocalparam\s+ENTRIES\s*=\s*\d+\s*;",
                                     "localparam ENTRIES = 15;")
    verdict, output = run_bench(tmp_path, stream_out)
    assert verdict.startswith("FIFO PAUSE FAIL"), output
