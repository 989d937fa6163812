module pgc_trace_pipe (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         rst_n_port,
  input  wire         test_mode,
  input  wire         in_valid,
  input  wire [127:0] in_data,
  output wire         out_valid,
  output wire [127:0] out_data
);

  reg         valid1_q;
  reg         valid2_q;
  reg [127:0] data1_q;
  reg [127:0] data2_q;
  wire        data1_clk;
  wire        data2_clk;

  // valid stages
  always @(posedge clk) begin
    if (!rst_n) begin
      valid1_q <= 1'b0;
      valid2_q <= 1'b0;
    end else begin
      valid1_q <= in_valid;
      valid2_q <= valid1_q;
    end
  end

  // data stages, loaded only with a beat
  pgc_clock_gate u_gate1 (
    .clk       (clk),
    .enable    (in_valid),
    .test_mode (test_mode),
    .gclk      (data1_clk)
  );

  always @(posedge data1_clk) begin
    data1_q <= in_data;
  end

  pgc_clock_gate u_gate2 (
    .clk       (clk),
    .enable    (valid1_q),
    .test_mode (test_mode),
    .gclk      (data2_clk)
  );

  always @(posedge data2_clk) begin
    data2_q <= data1_q;
  end

  // valid falls with the reset at once
  assign out_valid = valid2_q & rst_n_port;
  assign out_data  = data2_q;

endmodule
