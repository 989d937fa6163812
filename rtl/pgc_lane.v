module pgc_lane #(
  parameter LANES      = 2,
  parameter ADDR_WIDTH = (LANES == 1) ? 11 : 10
) (
  input  wire                  clk,
  input  wire                  rst_n,
  input  wire                  test_mode,
  input  wire [13:0]           sample,
  input  wire [15:0]           c1,
  input  wire [15:0]           c2,
  input  wire                  acc,
  input  wire                  clear,
  input  wire                  send,
  input  wire [ADDR_WIDTH-1:0] addr,
  output wire                  dump_valid,
  output wire [31:0]           dump_i,
  output wire [31:0]           dump_q
);

  localparam WORDS = 1 << ADDR_WIDTH;

  // control pipeline
  reg                  acc1_q;
  reg                  acc2_q;
  reg                  acc3_q;
  reg                  clear1_q;
  reg                  clear2_q;
  reg                  send1_q;
  reg                  send2_q;
  reg                  dump_valid_q;
  reg [ADDR_WIDTH-1:0] addr1_q;
  reg [ADDR_WIDTH-1:0] addr2_q;
  reg [ADDR_WIDTH-1:0] addr3_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      acc1_q       <= 1'b0;
      acc2_q       <= 1'b0;
      acc3_q       <= 1'b0;
      clear1_q     <= 1'b0;
      clear2_q     <= 1'b0;
      send1_q      <= 1'b0;
      send2_q      <= 1'b0;
      dump_valid_q <= 1'b0;
    end else begin
      acc1_q       <= acc;
      acc2_q       <= acc1_q;
      acc3_q       <= acc2_q;
      clear1_q     <= clear;
      clear2_q     <= clear1_q;
      send1_q      <= send;
      send2_q      <= send1_q;
      dump_valid_q <= send2_q;
    end
  end

  always @(posedge clk) begin
    addr1_q <= addr;
    addr2_q <= addr1_q;
    addr3_q <= addr2_q;
  end

  // mixer stage 1, partial products of the upper and lower carrier bytes
  wire signed [13:0] x;
  wire signed [21:0] upper_i;
  wire signed [21:0] upper_q;
  // verilator lint_off UNUSEDSIGNAL
  wire signed [21:0] lower_i;
  wire signed [21:0] lower_q;
  // verilator lint_on UNUSEDSIGNAL
  reg  signed [21:0] upper_i_q;
  reg  signed [21:0] upper_q_q;
  reg  signed [17:0] lower_i_q;
  reg  signed [17:0] lower_q_q;

  assign x       = sample;
  assign upper_i = x * $signed(c1[15:8]);
  assign upper_q = x * $signed(c2[15:8]);
  assign lower_i = x * $signed({1'b0, c1[7:0]});
  assign lower_q = x * $signed({1'b0, c2[7:0]});

  // the upper term is zero below bit 8, so the four bits dropped here cannot carry
  always @(posedge clk) begin
    upper_i_q <= upper_i;
    upper_q_q <= upper_q;
    lower_i_q <= lower_i[21:4];
    lower_q_q <= lower_q[21:4];
  end

  // mixer stage 2, (x * c) >>> 4
  reg signed [25:0] product_i_q;
  reg signed [25:0] product_q_q;

  always @(posedge clk) begin
    product_i_q <= {upper_i_q, 4'd0} + {{8{lower_i_q[17]}}, lower_i_q};
    product_q_q <= {upper_q_q, 4'd0} + {{8{lower_q_q[17]}}, lower_q_q};
  end

  // accumulator read, registered straight from the macro
  wire [31:0] ram_i_data;
  wire [31:0] ram_q_data;
  reg  [31:0] rd_i_q;
  reg  [31:0] rd_q_q;

  always @(posedge clk) begin
    rd_i_q <= ram_i_data;
    rd_q_q <= ram_q_data;
  end

  // accumulate, zero at a close
  wire [31:0] total_i;
  wire [31:0] total_q;
  reg  [31:0] sum_i_q;
  reg  [31:0] sum_q_q;
  reg  [31:0] dump_i_q;
  reg  [31:0] dump_q_q;

  assign total_i = rd_i_q + {{6{product_i_q[25]}}, product_i_q};
  assign total_q = rd_q_q + {{6{product_q_q[25]}}, product_q_q};

  always @(posedge clk) begin
    sum_i_q <= clear2_q ? 32'd0 : total_i;
    sum_q_q <= clear2_q ? 32'd0 : total_q;
  end

  // the dump registers load in about one cycle in 28 of the workload, so their clock is gated
  wire dump_clk;

  pgc_clock_gate u_dump_gate (
    .clk       (clk),
    .enable    (send2_q),
    .test_mode (test_mode),
    .gclk      (dump_clk)
  );

  always @(posedge dump_clk) begin
    dump_i_q <= total_i;
    dump_q_q <= total_q;
  end

  // accumulator macros, read at edge 1 and written at edge 4
  pgc_acc_ram #(
    .WORDS (WORDS)
  ) u_ram_i (
    .clk     (clk),
    .rd_en   (acc),
    .rd_addr (addr),
    .rd_data (ram_i_data),
    .wr_en   (acc3_q),
    .wr_addr (addr3_q),
    .wr_data (sum_i_q)
  );

  pgc_acc_ram #(
    .WORDS (WORDS)
  ) u_ram_q (
    .clk     (clk),
    .rd_en   (acc),
    .rd_addr (addr),
    .rd_data (ram_q_data),
    .wr_en   (acc3_q),
    .wr_addr (addr3_q),
    .wr_data (sum_q_q)
  );

  assign dump_valid = dump_valid_q;
  assign dump_i     = dump_i_q;
  assign dump_q     = dump_q_q;

endmodule
