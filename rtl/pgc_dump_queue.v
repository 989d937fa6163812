module pgc_dump_queue #(
  parameter LANES = 2
) (
  input  wire                clk,
  input  wire                rst_n,
  input  wire                test_mode,

  input  wire [LANES-1:0]    lane_valid,
  input  wire [32*LANES-1:0] lane_i,
  input  wire [32*LANES-1:0] lane_q,
  input  wire                in_end,
  input  wire [10:0]         in_bin,
  input  wire                in_first,
  input  wire                in_last,
  input  wire                in_set,

  output wire                dq_valid,
  input  wire                dq_ready,
  output wire [31:0]         dq_i,
  output wire [31:0]         dq_q,
  output wire [10:0]         dq_bin,
  output wire                dq_first,
  output wire                dq_last,
  output wire                dq_end,
  output wire                dq_set,

  output wire                busy
);

  // entry: {set, end, last, first, bin[10:0], q[31:0], i[31:0]}
  localparam WIDTH = 79;

  // at most one lane dumps in a cycle, and an end word comes alone
  reg [31:0] in_i;
  reg [31:0] in_q;
  integer    l;

  always @(*) begin
    in_i = 32'd0;
    in_q = 32'd0;
    for (l = 0; l < LANES; l = l + 1) begin
      in_i = in_i | (lane_i[32*l +: 32] & {32{lane_valid[l]}});
      in_q = in_q | (lane_q[32*l +: 32] & {32{lane_valid[l]}});
    end
  end

  wire             in_valid;
  wire [WIDTH-1:0] in_word;

  assign in_valid = (|lane_valid) | in_end;
  assign in_word  = {in_set, in_end, in_last, in_first, in_bin, in_q, in_i};

  // four entries in arrival order; the occupancy bound of two keeps head and tail apart
  reg  [1:0]       head_q;
  reg  [1:0]       tail_q;
  wire             empty;
  wire             push;
  wire             pop;
  wire [WIDTH-1:0] head_word;

  assign empty = (head_q == tail_q);
  assign pop   = ~empty & dq_ready;
  assign push  = in_valid & ~(empty & dq_ready);

  always @(posedge clk) begin
    if (!rst_n) begin
      head_q <= 2'd0;
      tail_q <= 2'd0;
    end else begin
      if (pop) begin
        head_q <= head_q + 2'd1;
      end
      if (push) begin
        tail_q <= tail_q + 2'd1;
      end
    end
  end

  // entries are written in under 4% of the workload's cycles, so their clock is gated
  reg [WIDTH-1:0] entry_q [0:3];
  wire            entry_clk;

  pgc_clock_gate u_entry_gate (
    .clk       (clk),
    .enable    (push),
    .test_mode (test_mode),
    .gclk      (entry_clk)
  );

  always @(posedge entry_clk) begin
    entry_q[tail_q] <= in_word;
  end

  assign head_word = entry_q[head_q];

  // an empty queue passes the new dump straight through
  wire [WIDTH-1:0] out_word;

  assign out_word = empty ? in_word : head_word;

  assign dq_valid = ~empty | in_valid;
  assign dq_i     = out_word[31:0];
  assign dq_q     = out_word[63:32];
  assign dq_bin   = out_word[74:64];
  assign dq_first = out_word[75];
  assign dq_last  = out_word[76];
  assign dq_end   = out_word[77];
  assign dq_set   = out_word[78];
  assign busy     = ~empty;

endmodule
