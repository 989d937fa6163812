`timescale 1ns/1ps

module reset_phase_tb;

  localparam BENCH_NAME = "RESET PHASE";
  localparam WATCHDOG_CYCLES = 100000;

  `include "pgc_bench.vh"
  `include "pgc_cases.vh"

  localparam WATCHDOG = 5000;

  reg     show = 1'b0;

  initial begin
    show = $test$plusargs("show");
  end

  // a read whose data is left waiting, so that rvalid is high at the fall
  task leave_read_waiting(input [7:0] address);
    begin
      s_axil_rready = 1'b0;
      request_read(address);
    end
  endtask

  // port checks
  task check_config_ports(input [8*32-1:0] moment);
    begin
      if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0 ||
          s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0) begin
        $display("%0s: ready or valid high %0s (awready %b wready %b arready %b bvalid %b rvalid %b)",
                 case_name, moment, s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid,
                 s_axil_rvalid);
        case_errors = case_errors + 1;
      end
    end
  endtask

  // Just after a cfg_rst_n fall the valid outputs are low. The ready outputs
  // take the reset through two latches, one open while cfg_clk is high and
  // one in the high half of clk after the middle edge: they fall at once in
  // those three quarters of a cfg_clk cycle, and at the next cfg_clk edge in
  // the last quarter. write_held and read_held give the ready outputs that
  // must still be high. The checks come 0.1 ns after the event, past the
  // 0.05 ns that the cell models give a latch's output.
  task check_config_fall(input write_held, input read_held);
    begin
      if (s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0 || s_axil_awready !== write_held ||
          s_axil_wready !== write_held || s_axil_arready !== read_held) begin
        $display("%0s: ports just after the fall (awready %b wready %b arready %b bvalid %b rvalid %b), %0s",
                 case_name, s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid,
                 write_held ? "write ready held" : read_held ? "read ready held" : "all low");
        case_errors = case_errors + 1;
      end
      fork
        begin
          @(posedge cfg_clk);
          #0.1;
          check_config_ports("after the next cfg_clk edge");
        end
      join_none
    end
  endtask

  task check_core_ports(input [8*32-1:0] moment);
    begin
      if (phase_tvalid !== 1'b0 || phase_tlast !== 1'b0 || trace_out_valid !== 1'b0) begin
        $display("%0s: valid high %0s (phase_tvalid %b phase_tlast %b trace_out_valid %b)",
                 case_name, moment, phase_tvalid, phase_tlast, trace_out_valid);
        case_errors = case_errors + 1;
      end
    end
  endtask

  task close_case;
    begin
      cases = cases + 1;
      if (case_errors != 0) begin
        failed_cases = failed_cases + 1;
      end
    end
  endtask

  // adc stream, one group at every edge once started
  reg stream_on = 1'b0;

  always @(negedge clk) begin
    if (stream_on) begin
      drive_group;
    end
  end

  // control registers of each domain
  function config_at_reset();
    config_at_reset = dut.u_regs.enable_q == 1'b0 && dut.u_regs.m_sel_q == 2'd0 &&
                      dut.u_regs.bins_q == 12'h800 && dut.u_regs.k_q == 4'd0 &&
                      dut.u_regs.hold_q == 1'b0 && dut.u_regs.shift_q == 4'd0 &&
                      dut.u_regs.gain_q == 16'h4000 && dut.u_regs.threshold_q == 32'd0 &&
                      dut.u_regs.write_error_q == 1'b0 && dut.u_regs.bvalid_q == 1'b0;
  endfunction

  function config_as_written();
    config_as_written = dut.u_regs.enable_q == 1'b1 && dut.u_regs.m_sel_q == 2'd1 &&
                        dut.u_regs.bins_q == 12'd128 && dut.u_regs.k_q == 4'd5 &&
                        dut.u_regs.hold_q == 1'b1 && dut.u_regs.shift_q == 4'd3 &&
                        dut.u_regs.gain_q == 16'h1234 && dut.u_regs.threshold_q == 32'h0001_2345 &&
                        dut.u_regs.write_error_q == 1'b1 && dut.u_regs.bvalid_q == 1'b1;
  endfunction

  function core_at_reset();
    core_at_reset = dut.u_sample_in.run_q == 1'b0 && dut.u_sample_in.running_q == 1'b0 &&
                    dut.u_stream_out.drop_count_q == 32'd0 && dut.u_stream_out.out_valid_q == 1'b0 &&
                    dut.u_stream_out.count_q == 5'd0 && dut.u_trace_pipe.valid1_q == 1'b0 &&
                    dut.u_trace_pipe.valid2_q == 1'b0;
  endfunction

  function core_busy();
    core_busy = dut.u_sample_in.run_q == 1'b1 && dut.u_sample_in.running_q == 1'b1 &&
                dut.u_stream_out.drop_count_q != 32'd0 && dut.u_stream_out.out_valid_q == 1'b1 &&
                dut.u_stream_out.count_q == 5'd17 && dut.u_trace_pipe.valid1_q == 1'b1 &&
                dut.u_trace_pipe.valid2_q == 1'b1;
  endfunction

  // The core latch is open while clk is high, the configuration latch in the
  // high half of clk after the middle edge of a cfg_clk cycle. A
  // configuration reset that falls in the last quarter of a cfg_clk cycle,
  // more than 15 ns after its edge, passes the latch only after the next edge
  // and is taken at the second; so is a core reset that falls while clk is
  // low. offset counts from the last edge of the domain's clock.
  function integer config_edges(input real offset);
    config_edges = (offset > 15.0) ? 2 : 1;
  endfunction

  function ready_held(input real offset);
    ready_held = offset > 15.0;
  endfunction

  function [8*40-1:0] config_phase(input real offset);
    config_phase = (offset < 10.0) ? "cfg_clk high" : (offset < 15.0) ? "clk high after the middle edge" :
                   "clk low after the middle edge";
  endfunction

  function integer core_edges(input real offset);
    core_edges = (offset > 5.0) ? 2 : 1;
  endfunction

  integer    step;
  integer    behaviour;
  integer    edge_index;
  integer    reset_edge;
  integer    expected;
  integer    entry;
  integer    waited;
  real       offset;
  reg [15:0] old_value;
  reg [15:0] new_value;
  reg [15:0] expected_value;
  reg [31:0] read_value;
  reg [511:0] table_before;
  reg [511:0] table_mask;

  initial begin
    release_resets;

    // sweep a, configuration reset falling 0.5 ns to 19.5 ns after a cfg_clk edge
    for (step = 0; step < 20; step = step + 1) begin
      offset = 0.5 + step;
      $sformat(case_name, "A %4.1f ns after cfg_clk edge (%0s)", offset, config_phase(offset));
      case_errors = 0;

      write_register(8'h10, 32'd1, 2'b00);
      write_register(8'h14, 32'd128, 2'b00);
      write_register(8'h18, 32'h0000_0105, 2'b00);
      write_register(8'h1C, 32'd3, 2'b00);
      write_register(8'h24, 32'h0001_2345, 2'b00);
      write_register(8'h20, 32'h0000_1234, 2'b00);
      write_register(8'h04, 32'd0, 2'b10);

      // ENABLE answered and its response left waiting
      s_axil_bready = 1'b0;
      write_register(8'h00, 32'd1, 2'b00);

      // a read handshake in the cycle of the fall
      @(posedge cfg_clk);
      #2;
      s_axil_arvalid = 1'b1;
      s_axil_araddr  = 8'h20;
      @(posedge cfg_clk);
      #(offset);
      if (!config_as_written()) begin
        case_error("registers not as written before the fall");
      end
      if (s_axil_arready !== 1'b1 || s_axil_bvalid !== 1'b1) begin
        case_error("arready and bvalid not both high before the fall");
      end
      cfg_rst_n = 1'b0;
      fork
        begin
          #(2 * 2 * CLK_PERIOD);
          cfg_rst_n = 1'b1;
        end
      join_none
      #0.1;
      check_config_fall(1'b0, ready_held(offset));
      s_axil_arvalid = 1'b0;

      reset_edge = 0;
      for (edge_index = 1; edge_index <= 3; edge_index = edge_index + 1) begin
        @(posedge cfg_clk);
        #1;
        check_config_ports("during the reset");
        if (reset_edge == 0 && config_at_reset()) begin
          reset_edge = edge_index;
        end else if (reset_edge == 0 && !config_as_written()) begin
          case_error("registers neither as written nor at reset values");
        end
      end
      expected = config_edges(offset);
      if (reset_edge != expected) begin
        $display("%0s: configuration registers reset at cfg_clk edge %0d, documented %0d",
                 case_name, reset_edge, expected);
        case_errors = case_errors + 1;
      end else if (show) begin
        $display("%0s: reset at cfg_clk edge %0d", case_name, reset_edge);
      end

      s_axil_bready = 1'b1;
      repeat (3) @(posedge cfg_clk);
      close_case;
    end

    // sweep b, a table write cut by a reset falling 0.5 ns to 19.5 ns before its handshake edge
    for (behaviour = 0; behaviour < 2; behaviour = behaviour + 1) begin
      for (step = 0; step < 20; step = step + 1) begin
        offset = 0.5 + step;
        entry = (20 * behaviour + step) % 32;
        $sformat(case_name, "B %4.1f ns before the handshake edge (%0s), valids %0s", offset,
                 config_phase(2 * CLK_PERIOD - offset), behaviour ? "dropped with the reset" : "held to the edge");
        case_errors = 0;

        old_value = 16'h5A3C ^ entry;
        new_value = ~old_value;
        write_register(8'h80 + 4 * entry, {16'd0, old_value}, 2'b00);
        leave_read_waiting(8'h28);
        table_before = dut.u_regs.table_flat;

        // both valids sampled at edge c - 1, handshake at edge c
        @(posedge cfg_clk);
        #2;
        s_axil_awvalid = 1'b1;
        s_axil_awaddr  = 8'h80 + 4 * entry;
        s_axil_wvalid  = 1'b1;
        s_axil_wdata   = {16'd0, new_value};
        s_axil_wstrb   = 4'hF;
        @(posedge cfg_clk);
        #(2 * CLK_PERIOD - offset);
        if (s_axil_awready !== 1'b1 || s_axil_wready !== 1'b1 || s_axil_rvalid !== 1'b1) begin
          case_error("awready, wready and rvalid not all high before the fall");
        end
        cfg_rst_n = 1'b0;
        fork
          begin
            #(2 * 2 * CLK_PERIOD);
            cfg_rst_n = 1'b1;
          end
        join_none
        #0.1;
        check_config_fall(ready_held(2 * CLK_PERIOD - offset), 1'b0);
        if (behaviour == 1) begin
          s_axil_awvalid = 1'b0;
          s_axil_wvalid  = 1'b0;
        end

        // the waiting read data is lost at the edge that takes the reset
        reset_edge = 0;
        for (edge_index = 1; edge_index <= 3; edge_index = edge_index + 1) begin
          @(posedge cfg_clk);
          #1;
          check_config_ports("during the reset");
          s_axil_awvalid = 1'b0;
          s_axil_wvalid  = 1'b0;
          if (reset_edge == 0 && dut.u_regs.rvalid_q == 1'b0) begin
            reset_edge = edge_index;
          end
        end
        expected = config_edges(2 * CLK_PERIOD - offset);
        if (reset_edge != expected) begin
          $display("%0s: waiting read data cleared at cfg_clk edge %0d, documented %0d", case_name, reset_edge,
                   expected);
          case_errors = case_errors + 1;
        end

        repeat (3) @(posedge cfg_clk);
        s_axil_rready = 1'b1;
        read_register(8'h80 + 4 * entry, read_value);
        expected_value = ready_held(2 * CLK_PERIOD - offset) ? new_value : old_value;
        if (read_value[15:0] !== old_value && read_value[15:0] !== new_value) begin
          $display("%0s: TABLE[%0d] reads %h, neither old %h nor new %h", case_name, entry, read_value[15:0],
                   old_value, new_value);
          case_errors = case_errors + 1;
        end else if (read_value[15:0] !== expected_value) begin
          $display("%0s: TABLE[%0d] reads the %0s value %h, documented the %0s value", case_name, entry,
                   read_value[15:0] === new_value ? "new" : "old", read_value[15:0],
                   expected_value === new_value ? "new" : "old");
          case_errors = case_errors + 1;
        end else if (show) begin
          $display("%0s: TABLE[%0d] %0s", case_name, entry, read_value[15:0] === new_value ? "new" : "old");
        end
        table_mask = ~(512'hFFFF << (16 * entry));
        if ((dut.u_regs.table_flat & table_mask) !== (table_before & table_mask)) begin
          case_error("another table entry changed");
        end
        close_case;
      end
    end

    // sweep c, core reset falling 0.5 ns to 9.5 ns after a clk edge in a run with drops
    write_run_settings;
    write_register(8'h00, 32'd1, 2'b00);
    phase_tready = 1'b0;
    trace_in_valid = 1'b1;
    stream_on = 1'b1;

    for (step = 0; step < 10; step = step + 1) begin
      offset = 0.5 + step;
      $sformat(case_name, "C %4.1f ns after clk edge (clk %0s)", offset, offset > 5.0 ? "low" : "high");
      case_errors = 0;

      waited = 0;
      while (!core_busy() && waited < WATCHDOG) begin
        @(negedge clk);
        waited = waited + 1;
      end
      if (!core_busy()) begin
        case_error("no run with a full FIFO and drops before the fall");
      end

      @(posedge clk);
      #(offset);
      if (phase_tvalid !== 1'b1 || trace_out_valid !== 1'b1) begin
        case_error("phase_tvalid and trace_out_valid not both high before the fall");
      end
      rst_n = 1'b0;
      fork
        begin
          #(2 * CLK_PERIOD);
          rst_n = 1'b1;
        end
      join_none
      #0.01;
      check_core_ports("just after the fall");

      reset_edge = 0;
      for (edge_index = 1; edge_index <= 4; edge_index = edge_index + 1) begin
        @(posedge clk);
        #1;
        check_core_ports("during the reset");
        if (reset_edge == 0 && core_at_reset()) begin
          reset_edge = edge_index;
        end else if (reset_edge == 0 && !core_busy()) begin
          case_error("core registers neither running nor at reset values");
        end
      end
      expected = core_edges(offset);
      if (reset_edge != expected) begin
        $display("%0s: core registers reset at clk edge %0d, documented %0d", case_name, reset_edge, expected);
        case_errors = case_errors + 1;
      end else if (show) begin
        $display("%0s: reset at clk edge %0d", case_name, reset_edge);
      end
      close_case;
    end

    if (failures != 0) begin
      $display("%0d bus responses other than expected", failures);
    end
    if (failed_cases == 0 && failures == 0) begin
      $display("RESET PHASE PASS, %0d cases", cases);
    end else begin
      $display("RESET PHASE FAIL, %0d of %0d cases", failed_cases, cases);
    end
    $finish;
  end

endmodule
