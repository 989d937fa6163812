module okanogan_pgc #(
  parameter LANES = 2
) (
  input  wire                clk,
  input  wire                cfg_clk,
  input  wire                rst_n,
  input  wire                cfg_rst_n,

  input  wire                adc_valid,
  input  wire                adc_shot,
  input  wire                adc_sync,
  input  wire [14*LANES-1:0] adc_data,

  input  wire                trace_in_valid,
  input  wire [127:0]        trace_in_data,
  output wire                trace_out_valid,
  output wire [127:0]        trace_out_data,

  output wire                phase_tvalid,
  input  wire                phase_tready,
  output wire [31:0]         phase_tdata,
  output wire [10:0]         phase_tuser,
  output wire                phase_tlast,

  input  wire                s_axil_awvalid,
  output wire                s_axil_awready,
  input  wire [7:0]          s_axil_awaddr,
  input  wire                s_axil_wvalid,
  output wire                s_axil_wready,
  input  wire [31:0]         s_axil_wdata,
  input  wire [3:0]          s_axil_wstrb,
  output wire                s_axil_bvalid,
  input  wire                s_axil_bready,
  output wire [1:0]          s_axil_bresp,
  input  wire                s_axil_arvalid,
  output wire                s_axil_arready,
  input  wire [7:0]          s_axil_araddr,
  output wire                s_axil_rvalid,
  input  wire                s_axil_rready,
  output wire [31:0]         s_axil_rdata,
  output wire [1:0]          s_axil_rresp,

  input  wire                test_mode,
  // scan ports are connected by scan insertion
  // verilator lint_off UNUSEDSIGNAL
  input  wire                scan_en,
  input  wire [7:0]          scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output wire [7:0]          scan_out
);

  localparam ADDR_WIDTH = (LANES == 1) ? 11 : 10;

  // reset synchronizers. The core logic takes its reset in the high half of
  // every clk cycle, the configuration logic in the high half of clk after the
  // middle edge of each cfg_clk cycle.
  wire core_rst_n;
  wire core_rst_n_port;
  wire config_rst_n;
  wire config_rst_n_port;
  wire config_rst_n_ready;
  wire mid_clk;

  pgc_mid_gate u_mid_gate (
    .clk       (clk),
    .cfg_clk   (cfg_clk),
    .test_mode (test_mode),
    .mid_clk   (mid_clk)
  );

  pgc_reset_sync u_core_reset (
    .clk         (clk),
    .latch_clk   (clk),
    .rst_n_in    (rst_n),
    .test_mode   (test_mode),
    .rst_n_port  (core_rst_n_port),
    .rst_n_logic (core_rst_n)
  );

  pgc_reset_sync u_config_reset (
    .clk         (cfg_clk),
    .latch_clk   (mid_clk),
    .rst_n_in    (cfg_rst_n),
    .test_mode   (test_mode),
    .rst_n_port  (config_rst_n_port),
    .rst_n_logic (config_rst_n)
  );

  pgc_ready_reset u_ready_reset (
    .cfg_clk     (cfg_clk),
    .rst_n_in    (config_rst_n_port),
    .rst_n_logic (config_rst_n),
    .test_mode   (test_mode),
    .rst_n_ready (config_rst_n_ready)
  );

  // registers
  wire         enable;
  wire [1:0]   m_sel;
  wire [11:0]  bin_count;
  wire [3:0]   k;
  wire         hold;
  wire [3:0]   shift;
  wire [15:0]  gain;
  wire [31:0]  threshold;
  wire [511:0] table_flat;
  wire         clear_core;
  wire         running;
  wire         short_shot;
  wire         sync_error;
  wire [31:0]  drop_count;

  pgc_regs #(
    .LANES (LANES)
  ) u_regs (
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (config_rst_n),
    .cfg_rst_n_port (config_rst_n_port),
    .cfg_rst_n_ready (config_rst_n_ready),
    .test_mode      (test_mode),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .running        (running),
    .short_shot     (short_shot),
    .sync_error     (sync_error),
    .drop_count     (drop_count),
    .enable         (enable),
    .m_sel          (m_sel),
    .bin_count      (bin_count),
    .k              (k),
    .hold           (hold),
    .shift          (shift),
    .gain           (gain),
    .threshold      (threshold),
    .table_flat     (table_flat),
    .clear_core     (clear_core)
  );

  // sample input
  wire                  queue_busy;
  wire                  be_busy;
  wire                  shot_start;
  wire [1:0]            run_m_sel;
  wire [4:0]            shot_mod;
  wire [14*LANES-1:0]   sample;
  wire [LANES-1:0]      lane_acc;
  wire [LANES-1:0]      lane_clear;
  wire [LANES-1:0]      lane_send;
  wire [ADDR_WIDTH-1:0] lane_addr;
  wire                  dump_end;
  wire [10:0]           dump_bin;
  wire                  dump_first;
  wire                  dump_last;
  wire                  dump_set;
  wire                  set_load;
  wire                  set_index;
  wire                  drop_clear;

  pgc_sample_in #(
    .LANES (LANES)
  ) u_sample_in (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .adc_valid  (adc_valid),
    .adc_shot   (adc_shot),
    .adc_sync   (adc_sync),
    .adc_data   (adc_data),
    .enable     (enable),
    .m_sel      (m_sel),
    .bin_count  (bin_count),
    .clear_core (clear_core),
    .queue_busy (queue_busy),
    .be_busy    (be_busy),
    .shot_start (shot_start),
    .run_m_sel  (run_m_sel),
    .shot_mod   (shot_mod),
    .sample     (sample),
    .lane_acc   (lane_acc),
    .lane_clear (lane_clear),
    .lane_send  (lane_send),
    .lane_addr  (lane_addr),
    .dump_end   (dump_end),
    .dump_bin   (dump_bin),
    .dump_first (dump_first),
    .dump_last  (dump_last),
    .dump_set   (dump_set),
    .set_load   (set_load),
    .set_index  (set_index),
    .drop_clear (drop_clear),
    .running    (running),
    .short_shot (short_shot),
    .sync_error (sync_error)
  );

  // carrier
  wire [15:0] c1;
  wire [15:0] c2;

  pgc_carrier u_carrier (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .table_flat (table_flat),
    .m_sel      (run_m_sel),
    .shot_mod   (shot_mod),
    .shot_start (shot_start),
    .c1         (c1),
    .c2         (c2)
  );

  // lanes
  wire [LANES-1:0]    lane_dump_valid;
  wire [32*LANES-1:0] lane_dump_i;
  wire [32*LANES-1:0] lane_dump_q;

  genvar l;
  generate
    for (l = 0; l < LANES; l = l + 1) begin : g_lane
      pgc_lane #(
        .LANES (LANES)
      ) u_lane (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .test_mode  (test_mode),
        .sample     (sample[14*l +: 14]),
        .c1         (c1),
        .c2         (c2),
        .acc        (lane_acc[l]),
        .clear      (lane_clear[l]),
        .send       (lane_send[l]),
        .addr       (lane_addr),
        .dump_valid (lane_dump_valid[l]),
        .dump_i     (lane_dump_i[32*l +: 32]),
        .dump_q     (lane_dump_q[32*l +: 32])
      );
    end
  endgenerate

  // dump queue
  wire        dq_valid;
  wire        dq_ready;
  wire [31:0] dq_i;
  wire [31:0] dq_q;
  wire [10:0] dq_bin;
  wire        dq_first;
  wire        dq_last;
  wire        dq_end;
  wire        dq_set;

  pgc_dump_queue #(
    .LANES (LANES)
  ) u_dump_queue (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .lane_valid (lane_dump_valid),
    .lane_i     (lane_dump_i),
    .lane_q     (lane_dump_q),
    .in_end     (dump_end),
    .in_bin     (dump_bin),
    .in_first   (dump_first),
    .in_last    (dump_last),
    .in_set     (dump_set),
    .dq_valid   (dq_valid),
    .dq_ready   (dq_ready),
    .dq_i       (dq_i),
    .dq_q       (dq_q),
    .dq_bin     (dq_bin),
    .dq_first   (dq_first),
    .dq_last    (dq_last),
    .dq_end     (dq_end),
    .dq_set     (dq_set),
    .busy       (queue_busy)
  );

  // back end
  wire        word_valid;
  wire [23:0] word_phase;
  wire        word_fade;
  wire        word_end;
  wire [10:0] word_bin;
  wire        word_last;

  pgc_backend u_backend (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .dq_valid   (dq_valid),
    .dq_i       (dq_i),
    .dq_q       (dq_q),
    .dq_bin     (dq_bin),
    .dq_first   (dq_first),
    .dq_last    (dq_last),
    .dq_end     (dq_end),
    .dq_set     (dq_set),
    .dq_ready   (dq_ready),
    .set_load   (set_load),
    .set_index  (set_index),
    .k          (k),
    .hold       (hold),
    .shift      (shift),
    .gain       (gain),
    .threshold  (threshold),
    .be_busy    (be_busy),
    .word_valid (word_valid),
    .word_phase (word_phase),
    .word_fade  (word_fade),
    .word_end   (word_end),
    .word_bin   (word_bin),
    .word_last  (word_last)
  );

  // stream out
  pgc_stream_out u_stream_out (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .rst_n_port   (core_rst_n_port),
    .test_mode    (test_mode),
    .word_valid   (word_valid),
    .word_phase   (word_phase),
    .word_fade    (word_fade),
    .word_end     (word_end),
    .word_bin     (word_bin),
    .word_last    (word_last),
    .drop_clear   (drop_clear),
    .phase_tvalid (phase_tvalid),
    .phase_tready (phase_tready),
    .phase_tdata  (phase_tdata),
    .phase_tuser  (phase_tuser),
    .phase_tlast  (phase_tlast),
    .drop_count   (drop_count)
  );

  // trace pipe
  pgc_trace_pipe u_trace_pipe (
    .clk       (clk),
    .rst_n      (core_rst_n),
    .rst_n_port (core_rst_n_port),
    .test_mode  (test_mode),
    .in_valid   (trace_in_valid),
    .in_data   (trace_in_data),
    .out_valid  (trace_out_valid),
    .out_data   (trace_out_data)
  );

  assign scan_out = 8'd0;

endmodule
