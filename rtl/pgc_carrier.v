module pgc_carrier (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_mode,
  input  wire [511:0] table_flat,
  input  wire [1:0]   m_sel,
  input  wire [4:0]   shot_mod,
  input  wire         shot_start,
  output wire [15:0]  c1,
  output wire [15:0]  c2
);

  // index of the next shot in the period
  wire [4:0] next_mod;
  wire [4:0] first_index;
  wire [4:0] second_index;

  assign next_mod = shot_mod + 5'd1;

  assign first_index = (m_sel == 2'd0) ? {next_mod[2:0], 2'b00} :
                       (m_sel == 2'd1) ? {next_mod[3:0], 1'b0} :
                                         next_mod;
  assign second_index = {first_index[3:0], 1'b0};

  // one table read serves both values in turn, since a shot lasts at least 22 cycles
  reg         turn_q;
  reg  [15:0] next_c1_q;
  reg  [15:0] next_c2_q;
  wire [4:0]  read_index;
  wire [15:0] read_value;

  assign read_index = turn_q ? second_index : first_index;
  assign read_value = table_flat[16*read_index +: 16];

  always @(posedge clk) begin
    if (!rst_n) begin
      turn_q <= 1'b0;
    end else begin
      turn_q <= ~turn_q;
    end
  end

  always @(posedge clk) begin
    if (turn_q) begin
      next_c2_q <= read_value;
    end else begin
      next_c1_q <= read_value;
    end
  end

  // a shot with sync is either at index 0, which next_mod gives, or shot 0 of a run,
  // whose products priming discards, so sync needs no path of its own
  reg [15:0] shot_c1_q;
  reg [15:0] shot_c2_q;
  wire       shot_clk;

  pgc_clock_gate u_shot_gate (
    .clk       (clk),
    .enable    (shot_start),
    .test_mode (test_mode),
    .gclk      (shot_clk)
  );

  always @(posedge shot_clk) begin
    shot_c1_q <= next_c1_q;
    shot_c2_q <= next_c2_q;
  end

  assign c1 = shot_start ? next_c1_q : shot_c1_q;
  assign c2 = shot_start ? next_c2_q : shot_c2_q;

endmodule
