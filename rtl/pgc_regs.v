module pgc_regs #(
  parameter LANES = 2
) (
  input  wire         cfg_clk,
  input  wire         cfg_rst_n,
  input  wire         cfg_rst_n_port,
  input  wire         cfg_rst_n_ready,
  input  wire         test_mode,

  input  wire         s_axil_awvalid,
  output wire         s_axil_awready,
  input  wire [7:0]   s_axil_awaddr,
  input  wire         s_axil_wvalid,
  output wire         s_axil_wready,
  input  wire [31:0]  s_axil_wdata,
  input  wire [3:0]   s_axil_wstrb,
  output wire         s_axil_bvalid,
  input  wire         s_axil_bready,
  output wire [1:0]   s_axil_bresp,
  input  wire         s_axil_arvalid,
  output wire         s_axil_arready,
  input  wire [7:0]   s_axil_araddr,
  output wire         s_axil_rvalid,
  input  wire         s_axil_rready,
  output wire [31:0]  s_axil_rdata,
  output wire [1:0]   s_axil_rresp,

  input  wire         running,
  input  wire         short_shot,
  input  wire         sync_error,
  input  wire [31:0]  drop_count,

  output wire         enable,
  output wire [1:0]   m_sel,
  output wire [11:0]  bin_count,
  output wire [3:0]   k,
  output wire         hold,
  output wire [3:0]   shift,
  output wire [15:0]  gain,
  output wire [31:0]  threshold,
  output wire [511:0] table_flat,
  output wire         clear_core
);

  localparam [1:0]  OKAY     = 2'b00;
  localparam [1:0]  SLVERR   = 2'b10;
  localparam [7:0]  REVISION = 8'd5;
  localparam [7:0]  LANES_ID = LANES[7:0];

  reg         write_ready_q;
  reg         bvalid_q;
  reg  [1:0]  bresp_q;
  reg         read_ready_q;
  reg         rvalid_q;
  reg  [1:0]  rresp_q;
  reg  [31:0] rdata_q;
  reg         write_error_q;
  reg         clear_core_q;
  reg         enable_q;
  reg  [1:0]  m_sel_q;
  reg  [11:0] bins_q;
  reg  [3:0]  k_q;
  reg         hold_q;
  reg  [3:0]  shift_q;
  reg  [15:0] gain_q;
  reg  [31:0] threshold_q;

  // handshakes
  // A request is taken into registers at the edge that raises its ready
  // signal, and the handshake acts on those registers and the latched reset
  // alone. A master that drops its valid signals with cfg_rst_n then cannot
  // move a clock-gate enable or a register's input near the handshake edge.
  wire write_start;
  wire read_start;
  wire write_fire;
  wire read_fire;

  assign write_start = s_axil_awvalid & s_axil_wvalid & ~write_ready_q & ~(bvalid_q & ~s_axil_bready);
  assign read_start  = s_axil_arvalid & ~read_ready_q & ~(rvalid_q & ~s_axil_rready);
  assign write_fire  = write_ready_q & cfg_rst_n;
  assign read_fire   = read_ready_q & cfg_rst_n;

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      write_ready_q <= 1'b0;
      read_ready_q  <= 1'b0;
    end else begin
      write_ready_q <= write_start;
      read_ready_q  <= read_start;
    end
  end

  // request registers
  reg  [7:0]  write_addr_q;
  reg  [31:0] write_data_q;
  reg  [3:0]  write_strb_q;
  reg  [7:0]  read_addr_q;
  wire        write_request_clk;
  wire        read_request_clk;

  pgc_clock_gate u_write_request_gate (
    .clk       (cfg_clk),
    .enable    (write_start),
    .test_mode (test_mode),
    .gclk      (write_request_clk)
  );

  always @(posedge write_request_clk) begin
    write_addr_q <= s_axil_awaddr;
    write_data_q <= s_axil_wdata;
    write_strb_q <= s_axil_wstrb;
  end

  pgc_clock_gate u_read_request_gate (
    .clk       (cfg_clk),
    .enable    (read_start),
    .test_mode (test_mode),
    .gclk      (read_request_clk)
  );

  always @(posedge read_request_clk) begin
    read_addr_q <= s_axil_araddr;
  end

  // write decode
  wire [7:0] waddr;
  wire       waddr_ctrl;
  wire       waddr_clear;
  wire       waddr_m_sel;
  wire       waddr_bins;
  wire       waddr_k;
  wire       waddr_shift;
  wire       waddr_gain;
  wire       waddr_threshold;
  wire       waddr_table;
  wire       waddr_writable;
  wire       waddr_locked;
  wire       value_bad;
  wire       write_bad;
  wire       write_ok;

  assign waddr           = write_addr_q;
  assign waddr_ctrl      = (waddr == 8'h00);
  assign waddr_clear     = (waddr == 8'h08);
  assign waddr_m_sel     = (waddr == 8'h10);
  assign waddr_bins      = (waddr == 8'h14);
  assign waddr_k         = (waddr == 8'h18);
  assign waddr_shift     = (waddr == 8'h1C);
  assign waddr_gain      = (waddr == 8'h20);
  assign waddr_threshold = (waddr == 8'h24);
  assign waddr_table     = waddr[7] & (waddr[1:0] == 2'b00);

  assign waddr_writable = waddr_ctrl | waddr_clear | waddr_m_sel | waddr_bins | waddr_k |
                          waddr_shift | waddr_gain | waddr_threshold | waddr_table;
  assign waddr_locked   = (waddr_m_sel | waddr_bins | waddr_table) & (enable_q | running);

  assign value_bad = (waddr_m_sel & (write_data_q[1:0] == 2'd3)) |
                     (waddr_bins & ((write_data_q[11:0] < 12'd64) | (write_data_q[11:0] > 12'd2048)));

  assign write_bad = ~waddr_writable | waddr_locked | value_bad | (write_strb_q != 4'b1111);
  assign write_ok  = write_fire & ~write_bad;

  // write response
  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      bvalid_q <= 1'b0;
      bresp_q  <= OKAY;
    end else if (write_fire) begin
      bvalid_q <= 1'b1;
      bresp_q  <= write_bad ? SLVERR : OKAY;
    end else if (s_axil_bready) begin
      bvalid_q <= 1'b0;
    end
  end

  // write error, cleared even by a clear that errors itself
  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      write_error_q <= 1'b0;
    end else if (write_fire & waddr_clear & write_data_q[1]) begin
      write_error_q <= 1'b0;
    end else if (write_fire & write_bad) begin
      write_error_q <= 1'b1;
    end
  end

  // core clear level, one cycle wide
  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      clear_core_q <= 1'b0;
    end else begin
      clear_core_q <= write_ok & waddr_clear & write_data_q[0];
    end
  end

  // configuration registers, read by the core
  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      enable_q <= 1'b0;
    end else if (write_ok & waddr_ctrl) begin
      enable_q <= write_data_q[0];
    end
  end

  wire m_sel_clk;
  wire bins_clk;
  wire k_clk;
  wire shift_clk;
  wire gain_clk;
  wire threshold_clk;

  // gates stay open in reset so that the synchronous reset can act
  pgc_clock_gate u_gate_m_sel (
    .clk       (cfg_clk),
    .enable    ((write_ok & waddr_m_sel) | ~cfg_rst_n),
    .test_mode (test_mode),
    .gclk      (m_sel_clk)
  );

  pgc_clock_gate u_gate_bins (
    .clk       (cfg_clk),
    .enable    ((write_ok & waddr_bins) | ~cfg_rst_n),
    .test_mode (test_mode),
    .gclk      (bins_clk)
  );

  pgc_clock_gate u_gate_k (
    .clk       (cfg_clk),
    .enable    ((write_ok & waddr_k) | ~cfg_rst_n),
    .test_mode (test_mode),
    .gclk      (k_clk)
  );

  pgc_clock_gate u_gate_shift (
    .clk       (cfg_clk),
    .enable    ((write_ok & waddr_shift) | ~cfg_rst_n),
    .test_mode (test_mode),
    .gclk      (shift_clk)
  );

  pgc_clock_gate u_gate_gain (
    .clk       (cfg_clk),
    .enable    ((write_ok & waddr_gain) | ~cfg_rst_n),
    .test_mode (test_mode),
    .gclk      (gain_clk)
  );

  pgc_clock_gate u_gate_threshold (
    .clk       (cfg_clk),
    .enable    ((write_ok & waddr_threshold) | ~cfg_rst_n),
    .test_mode (test_mode),
    .gclk      (threshold_clk)
  );

  always @(posedge m_sel_clk) begin
    if (!cfg_rst_n) begin
      m_sel_q <= 2'd0;
    end else begin
      m_sel_q <= write_data_q[1:0];
    end
  end

  always @(posedge bins_clk) begin
    if (!cfg_rst_n) begin
      bins_q <= 12'h800;
    end else begin
      bins_q <= write_data_q[11:0];
    end
  end

  always @(posedge k_clk) begin
    if (!cfg_rst_n) begin
      k_q    <= 4'd0;
      hold_q <= 1'b0;
    end else begin
      k_q    <= write_data_q[3:0];
      hold_q <= write_data_q[8];
    end
  end

  always @(posedge shift_clk) begin
    if (!cfg_rst_n) begin
      shift_q <= 4'd0;
    end else begin
      shift_q <= write_data_q[3:0];
    end
  end

  always @(posedge gain_clk) begin
    if (!cfg_rst_n) begin
      gain_q <= 16'h4000;
    end else begin
      gain_q <= write_data_q[15:0];
    end
  end

  always @(posedge threshold_clk) begin
    if (!cfg_rst_n) begin
      threshold_q <= 32'd0;
    end else begin
      threshold_q <= write_data_q;
    end
  end

  // carrier table, no reset
  genvar i;
  generate
    for (i = 0; i < 32; i = i + 1) begin : g_table
      reg  [15:0] value_q;
      wire        entry_clk;

      pgc_clock_gate u_gate (
        .clk       (cfg_clk),
        .enable    (write_ok & waddr_table & (waddr[6:2] == i)),
        .test_mode (test_mode),
        .gclk      (entry_clk)
      );

      always @(posedge entry_clk) begin
        value_q <= write_data_q[15:0];
      end

      assign table_flat[16*i +: 16] = value_q;
    end
  endgenerate

  // read decode
  wire [7:0]  raddr;
  wire        raddr_table;
  reg  [31:0] read_value;
  reg         read_mapped;

  assign raddr       = read_addr_q;
  assign raddr_table = raddr[7] & (raddr[1:0] == 2'b00);

  always @(*) begin
    read_mapped = 1'b1;
    case (raddr)
      8'h00: read_value = {31'd0, enable_q};
      8'h04: read_value = {28'd0, write_error_q, sync_error, short_shot, running};
      8'h08: read_value = 32'd0;
      8'h0C: read_value = drop_count;
      8'h10: read_value = {30'd0, m_sel_q};
      8'h14: read_value = {20'd0, bins_q};
      8'h18: read_value = {23'd0, hold_q, 4'd0, k_q};
      8'h1C: read_value = {28'd0, shift_q};
      8'h20: read_value = {16'd0, gain_q};
      8'h24: read_value = threshold_q;
      8'h28: read_value = {8'd0, REVISION, 8'd0, LANES_ID};
      default: begin
        read_mapped = raddr_table;
        read_value  = raddr_table ? {16'd0, table_flat[16*raddr[6:2] +: 16]} : 32'd0;
      end
    endcase
  end

  // read response
  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      rvalid_q <= 1'b0;
      rresp_q  <= OKAY;
    end else if (read_fire) begin
      rvalid_q <= 1'b1;
      rresp_q  <= read_mapped ? OKAY : SLVERR;
    end else if (s_axil_rready) begin
      rvalid_q <= 1'b0;
    end
  end

  // read data, clocked only on a read
  wire read_clk;

  pgc_clock_gate u_read_gate (
    .clk       (cfg_clk),
    .enable    (read_fire),
    .test_mode (test_mode),
    .gclk      (read_clk)
  );

  always @(posedge read_clk) begin
    rdata_q <= read_value;
  end

  // The ready outputs take the configuration reset as the handshakes do,
  // through latches of their own (pgc_ready_reset), so a master sees a
  // handshake at the edges at which a request acts. The valid outputs fall
  // with the reset at once.
  wire ready_rst_n;

  assign ready_rst_n    = cfg_rst_n_ready;
  assign s_axil_awready = write_ready_q & ready_rst_n;
  assign s_axil_wready  = write_ready_q & ready_rst_n;
  assign s_axil_bvalid  = bvalid_q & cfg_rst_n_port;
  assign s_axil_bresp   = bresp_q;
  assign s_axil_arready = read_ready_q & ready_rst_n;
  assign s_axil_rvalid  = rvalid_q & cfg_rst_n_port;
  assign s_axil_rresp   = rresp_q;
  assign s_axil_rdata   = rdata_q;

  assign enable     = enable_q;
  assign m_sel      = m_sel_q;
  assign bin_count  = bins_q;
  assign k          = k_q;
  assign hold       = hold_q;
  assign shift      = shift_q;
  assign gain       = gain_q;
  assign threshold  = threshold_q;
  assign clear_core = clear_core_q;

endmodule
