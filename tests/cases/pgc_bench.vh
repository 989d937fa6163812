  localparam real CLK_PERIOD = 10.0;
  localparam LANES  = 2;
  localparam BINS   = 64;
  localparam M      = 8;
  localparam GROUPS = BINS / LANES;

  reg clk = 1'b0;
  reg cfg_clk = 1'b0;
  reg rst_n = 1'b0;
  reg cfg_rst_n = 1'b0;

  reg                  adc_valid = 1'b0;
  reg                  adc_shot = 1'b0;
  reg                  adc_sync = 1'b0;
  reg [14*LANES-1:0]   adc_data = 0;
  reg                  trace_in_valid = 1'b0;
  wire                 trace_out_valid;
  reg                  phase_tready = 1'b1;
  wire                 phase_tvalid;
  wire [31:0]          phase_tdata;
  wire [10:0]          phase_tuser;
  wire                 phase_tlast;

  reg                  s_axil_awvalid = 1'b0;
  wire                 s_axil_awready;
  reg  [7:0]           s_axil_awaddr = 8'd0;
  reg                  s_axil_wvalid = 1'b0;
  wire                 s_axil_wready;
  reg  [31:0]          s_axil_wdata = 32'd0;
  reg  [3:0]           s_axil_wstrb = 4'd0;
  wire                 s_axil_bvalid;
  reg                  s_axil_bready = 1'b1;
  wire [1:0]           s_axil_bresp;
  reg                  s_axil_arvalid = 1'b0;
  wire                 s_axil_arready;
  reg  [7:0]           s_axil_araddr = 8'd0;
  wire                 s_axil_rvalid;
  reg                  s_axil_rready = 1'b1;
  wire [31:0]          s_axil_rdata;
  wire [1:0]           s_axil_rresp;

  okanogan_pgc #(.LANES(LANES)) dut (
    .clk             (clk),
    .cfg_clk         (cfg_clk),
    .rst_n           (rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .adc_valid       (adc_valid),
    .adc_shot        (adc_shot),
    .adc_sync        (adc_sync),
    .adc_data        (adc_data),
    .trace_in_valid  (trace_in_valid),
    .trace_in_data   (128'd0),
    .trace_out_valid (trace_out_valid),
    .trace_out_data  (),
    .phase_tvalid    (phase_tvalid),
    .phase_tready    (phase_tready),
    .phase_tdata     (phase_tdata),
    .phase_tuser     (phase_tuser),
    .phase_tlast     (phase_tlast),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (8'd0),
    .scan_out        ()
  );

  // clocks, cfg_clk rising with every second rising edge of clk
  // +cfg_lead_ns=T moves cfg_clk's edges T ns ahead of clk's (negative: behind),
  // as the skew between the two ports allows.
  real cfg_lead = 0.0;

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    if (!$value$plusargs("cfg_lead_ns=%f", cfg_lead)) begin
      cfg_lead = 0.0;
    end
    #(CLK_PERIOD / 2 - cfg_lead);
    forever begin
      cfg_clk = ~cfg_clk;
      #(CLK_PERIOD);
    end
  end

  integer edge_count = 0;
  integer failures = 0;

  always @(posedge clk) begin
    edge_count = edge_count + 1;
  end

  task release_resets;
    begin
      repeat (4) @(posedge cfg_clk);
      #2;
      rst_n = 1'b1;
      cfg_rst_n = 1'b1;
      repeat (4) @(posedge cfg_clk);
    end
  endtask

  // axi4-lite master, driven and sampled 2 ns after cfg_clk edges
  task write_register(input [7:0] address, input [31:0] data, input [1:0] response);
    begin
      @(posedge cfg_clk);
      #2;
      s_axil_awvalid = 1'b1;
      s_axil_awaddr  = address;
      s_axil_wvalid  = 1'b1;
      s_axil_wdata   = data;
      s_axil_wstrb   = 4'hF;
      while (!s_axil_awready) begin
        @(posedge cfg_clk);
        #2;
      end
      @(posedge cfg_clk);
      #2;
      s_axil_awvalid = 1'b0;
      s_axil_wvalid  = 1'b0;
      while (!s_axil_bvalid) begin
        @(posedge cfg_clk);
        #2;
      end
      if (s_axil_bresp !== response) begin
        $display("write of %h to %h answered %b", data, address, s_axil_bresp);
        failures = failures + 1;
      end
      // with bready low the response is left waiting
      if (s_axil_bready) begin
        @(posedge cfg_clk);
      end
    end
  endtask

  // address phase, returning with the read data valid
  task request_read(input [7:0] address);
    begin
      @(posedge cfg_clk);
      #2;
      s_axil_arvalid = 1'b1;
      s_axil_araddr  = address;
      while (!s_axil_arready) begin
        @(posedge cfg_clk);
        #2;
      end
      @(posedge cfg_clk);
      #2;
      s_axil_arvalid = 1'b0;
      while (!s_axil_rvalid) begin
        @(posedge cfg_clk);
        #2;
      end
    end
  endtask

  task read_register(input [7:0] address, output [31:0] data);
    begin
      request_read(address);
      data = s_axil_rdata;
      if (s_axil_rresp !== 2'b00) begin
        $display("read of %h answered %b", address, s_axil_rresp);
        failures = failures + 1;
      end
      @(posedge cfg_clk);
    end
  endtask

  // sine table, then M = 8, BINS bins, K 0 and SHIFT 9
  task write_run_settings;
    integer entry;
    begin
      for (entry = 0; entry < 32; entry = entry + 1) begin
        write_register(8'h80 + 4 * entry, {16'd0, 16'($rtoi(30000.0 * $sin(6.283185307 * entry / 32.0)))}, 2'b00);
      end
      write_register(8'h10, 32'd0, 2'b00);
      write_register(8'h14, BINS, 2'b00);
      write_register(8'h18, 32'd0, 2'b00);
      write_register(8'h1C, 32'd9, 2'b00);
    end
  endtask

  // adc groups, shots back to back
  integer group_index = 0;
  integer shot_index = 0;

  task drive_group;
    begin
      adc_valid = 1'b1;
      adc_shot  = group_index == 0;
      adc_sync  = group_index == 0 && shot_index % M == 0;
      adc_data  = {14'(3 * edge_count + 1000), 14'(5 * edge_count - 2000)};
      group_index = group_index + 1;
      if (group_index == GROUPS) begin
        group_index = 0;
        shot_index  = shot_index + 1;
      end
    end
  endtask
