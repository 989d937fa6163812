module pgc_stream_out (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        rst_n_port,
  input  wire        test_mode,
  input  wire        word_valid,
  input  wire [23:0] word_phase,
  input  wire        word_fade,
  input  wire        word_end,
  input  wire [10:0] word_bin,
  input  wire        word_last,
  input  wire        drop_clear,
  output wire        phase_tvalid,
  input  wire        phase_tready,
  output wire [31:0] phase_tdata,
  output wire [10:0] phase_tuser,
  output wire        phase_tlast,
  output wire [31:0] drop_count
);

  // fifo word: {end, fade, phase[23:0], bin[10:0]}, last kept apart
  localparam WIDTH   = 37;

  // 17 entries behind the output register hold 18 words
  localparam ENTRIES = 17;

  reg  [WIDTH-1:0]         out_data_q;
  reg                      out_last_q;
  reg                      out_valid_q;
  wire [WIDTH*ENTRIES-1:0] entry_data;
  wire [ENTRIES-1:0]       entry_last;
  reg  [4:0]               head_q;
  reg  [4:0]               tail_q;
  reg  [4:0]               count_q;
  reg  [31:0]              drop_count_q;

  wire [WIDTH-1:0]         word_data;
  wire                     pop;
  wire                     full;
  wire                     drop;
  wire                     accept;
  wire                     out_free;
  wire                     buffer_empty;
  wire                     load_out;
  wire                     load_from_buffer;
  wire                     push;
  wire [4:0]               head_next;
  wire [4:0]               tail_next;
  wire [4:0]               newest;

  // end words carry no phase, fade or bin
  assign word_data = {word_end, word_fade & ~word_end, word_phase & {24{~word_end}}, word_bin & {11{~word_end}}};

  // occupancy
  assign pop          = out_valid_q & phase_tready;
  assign full         = out_valid_q & (count_q == ENTRIES);
  assign drop         = word_valid & full;
  assign accept       = word_valid & ~full;
  assign out_free     = ~out_valid_q | pop;
  assign buffer_empty = (count_q == 5'd0);

  assign load_from_buffer = out_free & ~buffer_empty;
  assign load_out         = load_from_buffer | (out_free & accept);
  assign push             = accept & ~(out_free & buffer_empty);

  assign head_next = (head_q == ENTRIES - 1) ? 5'd0 : head_q + 5'd1;
  assign tail_next = (tail_q == ENTRIES - 1) ? 5'd0 : tail_q + 5'd1;
  assign newest    = (tail_q == 5'd0) ? ENTRIES - 1 : tail_q - 5'd1;

  // pointers and valid
  always @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      head_q      <= 5'd0;
      tail_q      <= 5'd0;
      count_q     <= 5'd0;
    end else begin
      out_valid_q <= load_out | (out_valid_q & ~phase_tready);
      if (load_from_buffer) begin
        head_q <= head_next;
      end
      if (push) begin
        tail_q <= tail_next;
      end
      if (push & ~load_from_buffer) begin
        count_q <= count_q + 5'd1;
      end else if (load_from_buffer & ~push) begin
        count_q <= count_q - 5'd1;
      end
    end
  end

  // output register
  wire out_clk;

  pgc_clock_gate u_gate_out (
    .clk       (clk),
    .enable    (load_out),
    .test_mode (test_mode),
    .gclk      (out_clk)
  );

  always @(posedge out_clk) begin
    if (load_from_buffer) begin
      out_data_q <= entry_data[head_q*WIDTH +: WIDTH];
      out_last_q <= entry_last[head_q];
    end else begin
      out_data_q <= word_data;
      out_last_q <= word_last;
    end
  end

  // buffer entries
  genvar i;
  generate
    for (i = 0; i < ENTRIES; i = i + 1) begin : g_entry
      reg  [WIDTH-1:0] data_q;
      reg              last_q;
      wire             write;
      wire             entry_clk;

      assign write = push & (tail_q == i);

      pgc_clock_gate u_gate (
        .clk       (clk),
        .enable    (write),
        .test_mode (test_mode),
        .gclk      (entry_clk)
      );

      always @(posedge entry_clk) begin
        data_q <= word_data;
      end

      // a dropped last word hands its flag to the newest held word
      always @(posedge clk) begin
        if (write) begin
          last_q <= word_last;
        end else if (drop & word_last & (newest == i)) begin
          last_q <= 1'b1;
        end
      end

      assign entry_data[i*WIDTH +: WIDTH] = data_q;
      assign entry_last[i]                = last_q;
    end
  endgenerate

  // drop counter, read by the configuration domain
  // It changes only on a reset, a clear or a drop, so its clock is gated.
  wire drop_count_load;
  wire drop_clk;

  assign drop_count_load = ~rst_n | drop_clear | (drop & ~(&drop_count_q));

  pgc_clock_gate u_drop_gate (
    .clk       (clk),
    .enable    (drop_count_load),
    .test_mode (test_mode),
    .gclk      (drop_clk)
  );

  always @(posedge drop_clk) begin
    if (!rst_n) begin
      drop_count_q <= 32'd0;
    end else if (drop_clear) begin
      drop_count_q <= {31'd0, drop};
    end else begin
      drop_count_q <= drop_count_q + 32'd1;
    end
  end

  // the port's valid falls with the reset at once
  assign phase_tvalid = out_valid_q & rst_n_port;
  assign phase_tdata  = {6'd0, out_data_q[36:11]};
  assign phase_tuser  = out_data_q[10:0];
  // the output register has no reset, so tlast is held low with tvalid
  assign phase_tlast  = phase_tvalid & out_last_q;
  assign drop_count   = drop_count_q;

endmodule
