`timescale 1ns/1ps

// A write whose handshake edge follows a cfg_rst_n fall. The master raises
// both valid signals after edge e0, the slave raises its ready signals at e1,
// and the handshake is due at e2. cfg_rst_n falls OFFSET ns before e2 and
// stays low for four clk cycles. The master samples the handshake just before
// e2, keeps its valid signals up to e2, drops them 2 ns after it and never
// repeats the write. The write must act if and only if the master saw valid
// and ready high at e2, which the specification gives for a fall in the last
// quarter cfg_clk cycle before e2, the low half of clk before it. Two writes
// are cut: TABLE[i] with a new value, and CLEAR with CORE set while
// STATUS.SHORT_SHOT is set.

module cut_handshake_tb;

  localparam BENCH_NAME = "CUT HANDSHAKE";
  localparam WATCHDOG_CYCLES = 200000;

  `include "pgc_bench.vh"
  `include "pgc_cases.vh"

  localparam [1:0] OKAY = 2'b00;

  integer handshakes = 0;
  reg     show = 1'b0;

  initial begin
    show = $test$plusargs("show");
  end

  // a run that meets a shot start after four groups: STATUS.SHORT_SHOT
  integer group;

  task set_short_shot;
    reg [31:0] status;
    begin
      write_register(8'h00, 32'd1, OKAY);
      repeat (4) @(posedge clk);
      for (group = 0; group < 6; group = group + 1) begin
        @(negedge clk);
        adc_valid = 1'b1;
        adc_shot  = group == 0 || group == 5;
        adc_sync  = group == 0;
        adc_data  = {14'(100 * group), 14'(-50 * group)};
      end
      @(negedge clk);
      adc_valid = 1'b0;
      adc_shot  = 1'b0;
      adc_sync  = 1'b0;
      write_register(8'h00, 32'd0, OKAY);
      status = 32'd1;
      while (status[0]) begin
        read_register(8'h04, status);
      end
      if (status[1] !== 1'b1) begin
        case_error("STATUS.SHORT_SHOT not set before the cut write");
      end
    end
  endtask

  // the cut write; seen is the master's view of the handshake at e2
  task cut_write(input [7:0] address, input [31:0] data, input real offset, output reg seen);
    begin
      @(posedge cfg_clk);
      #2;
      s_axil_awvalid = 1'b1;
      s_axil_awaddr  = address;
      s_axil_wvalid  = 1'b1;
      s_axil_wdata   = data;
      s_axil_wstrb   = 4'hF;
      @(posedge cfg_clk);
      #0.2;
      if (s_axil_awready !== 1'b1 || s_axil_wready !== 1'b1) begin
        case_error("awready and wready not high after e1");
      end
      #(2 * CLK_PERIOD - 0.2 - offset);
      cfg_rst_n = 1'b0;
      watch_response = 1'b1;
      fork
        begin
          #(4 * CLK_PERIOD);
          cfg_rst_n = 1'b1;
        end
      join_none
      #(offset - 0.01);
      seen = s_axil_awvalid === 1'b1 && s_axil_awready === 1'b1 &&
             s_axil_wvalid === 1'b1 && s_axil_wready === 1'b1;
      @(posedge cfg_clk);
      #2;
      s_axil_awvalid = 1'b0;
      s_axil_wvalid  = 1'b0;
      wait (cfg_rst_n === 1'b1);
      repeat (4) @(posedge cfg_clk);
      watch_response = 1'b0;
    end
  endtask

  // Falls up to 5 ns before e2 come while clk is low and pass the reset
  // latches only after e2; the others reach the logic before e2 and are given
  // no handshake.
  function documented_handshake(input real offset);
    documented_handshake = offset < 5.0;
  endfunction

  task close_case(input reg seen, input reg acted, input real offset);
    begin
      if (seen !== documented_handshake(offset)) begin
        case_error(seen ? "handshake seen, none documented" : "no handshake seen, one documented");
      end
      if (acted !== seen) begin
        case_error(acted ? "the write acted without a handshake" : "the write did not act after its handshake");
      end else if (show) begin
        $display("%0s: handshake %0s, write %0s", case_name, seen ? "seen" : "not seen",
                 acted ? "acted" : "did not act");
      end
      cases = cases + 1;
      handshakes = handshakes + (seen ? 1 : 0);
      if (case_errors != 0) begin
        failed_cases = failed_cases + 1;
      end
    end
  endtask

  integer    kind;
  integer    step;
  integer    entry;
  real       offset;
  reg        seen;
  reg        acted;
  reg [15:0] old_value;
  reg [15:0] new_value;
  reg [31:0] value;

  initial begin
    release_resets;
    write_run_settings;

    for (kind = 0; kind < 2; kind = kind + 1) begin
      // 1 to 4.5 ns in half ns steps, then 5.5 to 19.5 ns in one ns steps
      for (step = 0; step < 23; step = step + 1) begin
        offset = (step < 8) ? 1.0 + 0.5 * step : 5.5 + (step - 8);
        case_errors = 0;
        if (kind == 0) begin
          entry = step % 32;
          $sformat(case_name, "TABLE[%0d] write, fall %4.1f ns before the handshake edge", entry, offset);
          old_value = 16'hBECD ^ entry;
          new_value = 16'h12E3 ^ (entry << 4);
          write_register(8'h80 + 4 * entry, {16'd0, old_value}, OKAY);
          cut_write(8'h80 + 4 * entry, {16'd0, new_value}, offset, seen);
          read_register(8'h80 + 4 * entry, value);
          if (value[15:0] !== old_value && value[15:0] !== new_value) begin
            case_error("TABLE entry neither old nor new");
          end
          acted = value[15:0] === new_value;
        end else begin
          $sformat(case_name, "CLEAR.CORE write, fall %4.1f ns before the handshake edge", offset);
          set_short_shot;
          cut_write(8'h08, 32'd1, offset, seen);
          read_register(8'h04, value);
          acted = value[1] === 1'b0;
        end
        close_case(seen, acted, offset);
      end
    end

    if (failures != 0) begin
      $display("%0d bus responses other than expected", failures);
    end
    if (failed_cases == 0 && failures == 0) begin
      $display("CUT HANDSHAKE PASS, %0d cases, %0d with the handshake", cases, handshakes);
    end else begin
      $display("CUT HANDSHAKE FAIL, %0d of %0d cases", failed_cases, cases);
    end
    $finish;
  end

endmodule
