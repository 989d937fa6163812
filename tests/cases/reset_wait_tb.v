`timescale 1ns/1ps

// A write that waits for its handshake while cfg_rst_n falls just after a
// rising edge of clk, as logic clocked by clk drops it. ENABLE is set and K
// holds 1. The master raises both valid signals for a write of 3 to K, the
// slave raises its ready signals at a cfg_clk edge e1, and cfg_rst_n falls
// DELAY ns after the middle edge of the cfg_clk cycle that follows, the
// rising edge of clk at which cfg_clk falls (sweep M), or DELAY ns after e1
// itself (sweep E). The master keeps its valid signals up to the next cfg_clk
// edge e2. The ready signals must be low at the next rising edge of clk after
// the fall, ENABLE and K must hold their reset values from e2 on (checked
// 0.1 ns after it), and no write response may come. DELAY counts from the
// edge of clk, so a lead of cfg_clk (+cfg_lead_ns, 0 or more) moves no fall.

module reset_wait_tb;

  localparam BENCH_NAME = "RESET WAIT";
  localparam WATCHDOG_CYCLES = 100000;

  `include "pgc_bench.vh"
  `include "pgc_cases.vh"

  task cut_case(input middle, input real delay);
    begin
      case_errors = 0;
      $sformat(case_name, "%0s %3.1f ns after the %0s", middle ? "M" : "E", delay,
               middle ? "middle edge" : "ready edge");
      write_register(8'h18, 32'd1, 2'b00);
      write_register(8'h00, 32'd1, 2'b00);

      // valids after e0, ready signals raised at e1
      @(posedge cfg_clk);
      #2;
      s_axil_awvalid = 1'b1;
      s_axil_awaddr  = 8'h18;
      s_axil_wvalid  = 1'b1;
      s_axil_wdata   = 32'd3;
      s_axil_wstrb   = 4'hF;
      @(posedge cfg_clk);
      if (middle) begin
        @(negedge cfg_clk);
      end
      #(cfg_lead + delay);
      if (s_axil_awready !== 1'b1 || s_axil_wready !== 1'b1) begin
        case_error("awready and wready not high before the fall");
      end
      if (dut.u_regs.enable_q !== 1'b1 || dut.u_regs.k_q !== 4'd1) begin
        case_error("ENABLE and K not 1 before the fall");
      end
      cfg_rst_n = 1'b0;
      watch_response = 1'b1;
      fork
        begin
          #(4 * CLK_PERIOD);
          cfg_rst_n = 1'b1;
        end
      join_none

      // the next rising edge of clk
      @(posedge clk);
      if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0) begin
        $display("%0s: awready %b wready %b at the next clk edge, both low documented", case_name,
                 s_axil_awready, s_axil_wready);
        case_errors = case_errors + 1;
      end
      if (!middle) begin
        @(posedge cfg_clk);
      end
      #0.1;
      if (dut.u_regs.enable_q !== 1'b0 || dut.u_regs.k_q !== 4'd0) begin
        $display("%0s: ENABLE %b K %0d after the next cfg_clk edge, both 0 documented", case_name,
                 dut.u_regs.enable_q, dut.u_regs.k_q);
        case_errors = case_errors + 1;
      end
      #1.9;
      s_axil_awvalid = 1'b0;
      s_axil_wvalid  = 1'b0;
      wait (cfg_rst_n === 1'b1);
      repeat (4) @(posedge cfg_clk);
      watch_response = 1'b0;

      cases = cases + 1;
      if (case_errors != 0) begin
        failed_cases = failed_cases + 1;
      end
    end
  endtask

  integer middle_case;
  integer step;

  initial begin
    release_resets;
    for (middle_case = 1; middle_case >= 0; middle_case = middle_case - 1) begin
      for (step = 0; step < 4; step = step + 1) begin
        cut_case(middle_case, (step == 0) ? 0.1 : (step == 1) ? 0.5 : (step == 2) ? 1.0 : 2.0);
      end
    end
    if (failures != 0) begin
      $display("%0d bus responses other than expected", failures);
    end
    if (failed_cases == 0 && failures == 0) begin
      $display("RESET WAIT PASS, %0d cases", cases);
    end else begin
      $display("RESET WAIT FAIL, %0d of %0d cases", failed_cases, cases);
    end
    $finish;
  end

endmodule
