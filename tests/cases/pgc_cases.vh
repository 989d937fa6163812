  // case bookkeeping of the reset benches, which set BENCH_NAME and
  // WATCHDOG_CYCLES before the include
  integer cases = 0;
  integer failed_cases = 0;
  integer case_errors;
  reg [8*96-1:0] case_name;

  // a master that waits for a ready signal forever must not hang the run
  initial begin
    #(WATCHDOG_CYCLES * CLK_PERIOD);
    $display("watchdog at %0.1f ns in %0s", $realtime, case_name);
    $display("%0s FAIL, watchdog", BENCH_NAME);
    $finish;
  end

  task case_error(input [8*96-1:0] message);
    begin
      $display("%0s: %0s", case_name, message);
      case_errors = case_errors + 1;
    end
  endtask

  // no write response from a cut write's fall to the end of its case
  reg watch_response = 1'b0;

  always @(posedge cfg_clk) begin
    if (watch_response && s_axil_bvalid !== 1'b0) begin
      case_error("a write response came for the cut write");
    end
  end
