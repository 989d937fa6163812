`timescale 1ns/1ps

module xcheck_tb;

  localparam real CLK_PERIOD = 10.0;
  localparam CONTROLS = 16;

  reg clk = 1'b0;
  reg cfg_clk = 1'b0;
  reg rst_n = 1'b1;
  reg cfg_rst_n = 1'b1;

  wire s_axil_awready;
  wire s_axil_wready;
  wire s_axil_bvalid;
  wire s_axil_arready;
  wire s_axil_rvalid;
  wire phase_tvalid;
  wire phase_tlast;
  wire trace_out_valid;
  wire [7:0] scan_out;

  okanogan_pgc dut (
    .clk             (clk),
    .cfg_clk         (cfg_clk),
    .rst_n           (rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .adc_valid       (1'b0),
    .adc_shot        (1'b0),
    .adc_sync        (1'b0),
    .adc_data        (28'd0),
    .trace_in_valid  (1'b0),
    .trace_in_data   (128'd0),
    .trace_out_valid (trace_out_valid),
    .trace_out_data  (),
    .phase_tvalid    (phase_tvalid),
    .phase_tready    (1'b1),
    .phase_tdata     (),
    .phase_tuser     (),
    .phase_tlast     (phase_tlast),
    .s_axil_awvalid  (1'b0),
    .s_axil_awready  (s_axil_awready),
    .s_axil_awaddr   (8'd0),
    .s_axil_wvalid   (1'b0),
    .s_axil_wready   (s_axil_wready),
    .s_axil_wdata    (32'd0),
    .s_axil_wstrb    (4'd0),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (1'b1),
    .s_axil_bresp    (),
    .s_axil_arvalid  (1'b0),
    .s_axil_arready  (s_axil_arready),
    .s_axil_araddr   (8'd0),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (1'b1),
    .s_axil_rdata    (),
    .s_axil_rresp    (),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (8'd0),
    .scan_out        (scan_out)
  );

  // clocks, cfg_clk rising with every second rising edge of clk
  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(CLK_PERIOD / 2);
    forever begin
      cfg_clk = ~cfg_clk;
      #(CLK_PERIOD);
    end
  end

  // control outputs, and their domains (1 for rst_n, 0 for cfg_rst_n)
  wire [CONTROLS-1:0] controls = {
    s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid,
    phase_tvalid, phase_tlast, trace_out_valid, scan_out
  };
  localparam [CONTROLS-1:0] CORE_DOMAIN = 16'b00000_111_01111111;

  function [8*16-1:0] control_name(input integer index);
    reg [8*16-1:0] text;
    begin
      case (index)
        15: control_name = "s_axil_awready";
        14: control_name = "s_axil_wready";
        13: control_name = "s_axil_bvalid";
        12: control_name = "s_axil_arready";
        11: control_name = "s_axil_rvalid";
        10: control_name = "phase_tvalid";
        9: control_name = "phase_tlast";
        8: control_name = "trace_out_valid";
        default: begin
          $sformat(text, "scan_out[%0d]", index);
          control_name = text;
        end
      endcase
    end
  endfunction

  integer core_cycles;
  integer config_cycles;
  integer idle_cycles;
  integer cycle;
  integer index;
  integer unknown_before;
  integer failures;
  integer first_bad [0:CONTROLS-1];
  integer bad_count [0:CONTROLS-1];
  reg core_released;
  reg config_released;

  initial begin
    // the minimum reset length is two cycles of each domain's own clock
    if (!$value$plusargs("core_reset_cycles=%d", core_cycles)) begin
      core_cycles = 2;
    end
    if (!$value$plusargs("config_reset_cycles=%d", config_cycles)) begin
      config_cycles = 2;
    end
    if (!$value$plusargs("idle_cycles=%d", idle_cycles)) begin
      idle_cycles = 300;
    end
    core_released = 1'b0;
    config_released = 1'b0;
    for (index = 0; index < CONTROLS; index = index + 1) begin
      first_bad[index] = -1;
      bad_count[index] = 0;
    end

    // the clocks run a few cycles from the unknown start before the resets
    #1;
    unknown_before = 0;
    for (index = 0; index < CONTROLS; index = index + 1) begin
      if (controls[index] === 1'bx || controls[index] === 1'bz) begin
        unknown_before = unknown_before + 1;
      end
    end
    $display("xcheck: %0d of %0d control outputs unknown at the start", unknown_before, CONTROLS);
    #(4 * CLK_PERIOD + 1);

    // both resets asserted together between clock edges, a count of 0
    // leaves one out
    if (core_cycles > 0) begin
      rst_n = 1'b0;
    end
    if (config_cycles > 0) begin
      cfg_rst_n = 1'b0;
    end
    fork
      begin
        #(core_cycles * CLK_PERIOD);
        rst_n = 1'b1;
        core_released = 1'b1;
      end
      begin
        #(config_cycles * 2 * CLK_PERIOD);
        cfg_rst_n = 1'b1;
        config_released = 1'b1;
      end
    join
    $display("xcheck: rst_n low for %0d clk cycles, cfg_rst_n low for %0d cfg_clk cycles",
             core_cycles, config_cycles);

    for (cycle = 0; cycle < idle_cycles; cycle = cycle + 1) begin
      @(posedge clk);
    end

    failures = 0;
    for (index = CONTROLS - 1; index >= 0; index = index - 1) begin
      if (bad_count[index] > 0) begin
        failures = failures + 1;
        $display("%0s: unknown in %0d cycles after its reset, first at %0d ns",
                 control_name(index), bad_count[index], first_bad[index]);
      end
    end
    if (failures == 0) begin
      $display("XCHECK PASS: %0d control outputs known for %0d cycles after reset", CONTROLS, idle_cycles);
    end else begin
      $display("XCHECK FAIL: %0d control outputs unknown after reset", failures);
    end
    $finish;
  end

  // every control output is read in the middle of each clk cycle once its
  // domain's reset has ended
  integer bit_index;

  always @(negedge clk) begin
    for (bit_index = 0; bit_index < CONTROLS; bit_index = bit_index + 1) begin
      if ((CORE_DOMAIN[bit_index] ? core_released : config_released)
          && (controls[bit_index] === 1'bx || controls[bit_index] === 1'bz)) begin
        if (first_bad[bit_index] < 0) begin
          first_bad[bit_index] = $time;
        end
        bad_count[bit_index] = bad_count[bit_index] + 1;
      end
    end
  end

endmodule
