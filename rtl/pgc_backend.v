module pgc_backend (
  input clk,
  input rst_n,
  input test_mode,
  input dq_valid,
  input [31:0] dq_i,
  input [31:0] dq_q,
  input [10:0] dq_bin,
  input dq_first,
  input dq_last,
  input dq_end,
  input dq_set,
  output dq_ready,
  input set_load,
  input set_index,
  input [3:0] k,
  input hold,
  input [3:0] shift,
  input [15:0] gain,
  input [31:0] threshold,
  output be_busy,
  output word_valid,
  output [23:0] word_phase,
  output word_fade,
  output word_end,
  output [10:0] word_bin,
  output word_last
);

  // atan(2^-i) in units of pi/2^17, entry i at bits 18i+17:18i
  localparam [16*18-1:0] ATAN = {
    18'd1, 18'd3, 18'd5, 18'd10, 18'd20, 18'd41, 18'd81, 18'd163,
    18'd326, 18'd652, 18'd1303, 18'd2604, 18'd5188, 18'd10221, 18'd19344, 18'd32768
  };

  function [19:0] clamp20;
    input [35:0] value;
    begin
      if (value[35:19] == {17{value[35]}})
        clamp20 = value[19:0];
      else
        clamp20 = {value[35], {19{~value[35]}}};
    end
  endfunction

  // index of the leading one counted from bit 39, 39 when there is none
  function [5:0] lead_shift;
    input [39:0] value;
    integer b;
    begin
      lead_shift = 6'd39;
      for (b = 0; b < 40; b = b + 1)
        if (value[b])
          lead_shift = 6'd39 - b[5:0];
    end
  endfunction

  // left shift of a 41-bit part, bits 40 to 19 of the result
  function [21:0] normalize;
    input [40:0] value;
    input [5:0] amount;
    reg [40:0] by32;
    reg [40:4] by16;
    reg [40:12] by8;
    reg [40:16] by4;
    reg [40:18] by2;
    begin
      by32 = amount[5] ? {value[8:0], 32'd0} : value;
      by16 = amount[4] ? {by32[24:0], 12'd0} : by32[40:4];
      by8 = amount[3] ? by16[32:4] : by16[40:12];
      by4 = amount[2] ? by8[36:12] : by8[40:16];
      by2 = amount[1] ? by4[38:16] : by4[40:18];
      normalize = amount[0] ? by2[39:18] : by2[40:19];
    end
  endfunction

  // a + b + c + d + extra, two carry-save layers and one carry-propagate add
  function [40:0] sum4;
    input [40:0] a;
    input [40:0] b;
    input [40:0] c;
    input [40:0] d;
    input [1:0] extra;
    reg [40:0] sum1;
    reg [40:0] carry1;
    reg [40:0] sum2;
    reg [40:0] carry2;
    begin
      sum1 = a ^ b ^ c;
      carry1 = {(a[39:0] & b[39:0]) | (a[39:0] & c[39:0]) | (b[39:0] & c[39:0]), extra[0]};
      sum2 = sum1 ^ carry1 ^ d;
      carry2 = {(sum1[39:0] & carry1[39:0]) | (sum1[39:0] & d[39:0]) | (carry1[39:0] & d[39:0]), extra[1]};
      sum4 = sum2 + carry2;
    end
  endfunction

  // phase step of iterations 4j to 4j+3 from their direction bits, mod 2^18
  function [17:0] group_step;
    input [3:0] direction;
    input integer group;
    integer i;
    reg [17:0] atan;
    begin
      group_step = 18'd0;
      for (i = 0; i < 4; i = i + 1) begin
        atan = ATAN[18*(4*group+i) +: 18];
        group_step = direction[i] ? group_step - atan : group_step + atan;
      end
    end
  endfunction

  // slot cadence and stage valids
  reg ready_q;
  reg [15:0] valid_q;
  wire accept = dq_valid & ready_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      valid_q <= 16'd0;
    end else begin
      ready_q <= ~ready_q;
      valid_q <= {valid_q[14:0], accept};
    end
  end

  assign dq_ready = ready_q;
  assign be_busy = |valid_q;

  // stage clocks
  // Stage 3 also takes the stage 4 edge of a word judged on its input, to
  // load x into the multiplier operands. Its other registers load the same
  // values again there, because stage 2 still holds the word.
  wire input_square;
  wire [15:0] stage_enable = {valid_q[14:3], valid_q[2] | input_square, valid_q[1:0], accept};
  wire [15:0] stage_clk;

  genvar n;
  generate
    for (n = 0; n < 16; n = n + 1) begin : g_stage
      pgc_clock_gate u_clock_gate (
        .clk(clk),
        .enable(stage_enable[n]),
        .test_mode(test_mode),
        .gclk(stage_clk[n])
      );
    end
  endgenerate

  // settings sets
  wire set0_clk;
  wire set1_clk;
  reg [3:0] set0_k_q;
  reg [3:0] set0_shift_q;
  reg [15:0] set0_gain_q;
  reg [31:0] set0_threshold_q;
  reg set0_hold_q;
  reg [3:0] set1_k_q;
  reg [3:0] set1_shift_q;
  reg [15:0] set1_gain_q;
  reg [31:0] set1_threshold_q;
  reg set1_hold_q;

  pgc_clock_gate u_set0_gate (
    .clk(clk),
    .enable(set_load & ~set_index),
    .test_mode(test_mode),
    .gclk(set0_clk)
  );

  pgc_clock_gate u_set1_gate (
    .clk(clk),
    .enable(set_load & set_index),
    .test_mode(test_mode),
    .gclk(set1_clk)
  );

  always @(posedge set0_clk) begin
    set0_k_q <= k;
    set0_shift_q <= shift;
    set0_gain_q <= gain;
    set0_threshold_q <= threshold;
    set0_hold_q <= hold;
  end

  always @(posedge set1_clk) begin
    set1_k_q <= k;
    set1_shift_q <= shift;
    set1_gain_q <= gain;
    set1_threshold_q <= threshold;
    set1_hold_q <= hold;
  end

  // A dump loads each stage only at its own edge, and the next dump comes two
  // edges later, so every stage register holds for two edges. Fields that are
  // only carried along are therefore registered in every second stage.

  // stage 0: shift and saturation
  wire [3:0] shift_sel = dq_set ? set1_shift_q : set0_shift_q;
  wire signed [31:0] shifted_i = $signed(dq_i) >>> shift_sel;
  wire signed [31:0] shifted_q = $signed(dq_q) >>> shift_sel;
  reg signed [19:0] x_i_0_q;
  reg signed [19:0] x_q_0_q;
  reg [10:0] bin_0_q;
  reg first_0_q;
  reg end_0_q;
  reg last_0_q;
  reg set_0_q;

  always @(posedge stage_clk[0]) begin
    x_i_0_q <= clamp20({{4{shifted_i[31]}}, shifted_i});
    x_q_0_q <= clamp20({{4{shifted_q[31]}}, shifted_q});
    bin_0_q <= dq_end ? 11'd0 : dq_bin;
    first_0_q <= dq_first;
    end_0_q <= dq_end;
    last_0_q <= dq_last;
    set_0_q <= dq_set;
  end

  // stage 1: gain partial products
  wire [15:0] gain_sel = set_0_q ? set1_gain_q : set0_gain_q;
  reg signed [27:0] gain_high_q;
  reg signed [27:0] gain_low_q;

  always @(posedge stage_clk[1]) begin
    gain_high_q <= x_q_0_q * $signed({1'b0, gain_sel[15:8]});
    gain_low_q <= x_q_0_q * $signed({1'b0, gain_sel[7:0]});
  end

  // stage 2: gain rounding, state data captured
  wire signed [35:0] gain_sum = {gain_high_q, 8'd0} + {{8{gain_low_q[27]}}, gain_low_q} + 36'd8192;
  reg signed [19:0] x_i_2_q;
  reg signed [19:0] x_q_2_q;
  reg [10:0] bin_2_q;
  reg first_2_q;
  reg end_2_q;
  reg last_2_q;
  reg set_2_q;

  always @(posedge stage_clk[2]) begin
    x_i_2_q <= x_i_0_q;
    x_q_2_q <= clamp20(gain_sum >>> 14);
    bin_2_q <= bin_0_q;
    first_2_q <= first_0_q;
    end_2_q <= end_0_q;
    last_2_q <= last_0_q;
    set_2_q <= set_0_q;
  end

  // state banks
  // A held word (HOLD of its set, input below THRESHOLD, not a first dump)
  // leaves its bin's state as it was: neither bank is enabled for its write.
  reg [10:0] bin_14_q;
  reg end_14_q;
  reg fade_14_q;
  reg y_fade_14_q;
  reg hold_14_q;
  wire keep_phase = hold_14_q & fade_14_q;
  reg [23:0] word_phase_q;
  reg [39:0] y_15_q;
  wire [127:0] bank_data;

  genvar b;
  generate
    for (b = 0; b < 2; b = b + 1) begin : g_state
      localparam [0:0] BANK = b;
      wire read_here = accept & ~dq_first & ~dq_end & (dq_bin[0] == BANK);
      wire write_here = valid_q[14] & ~end_14_q & ~keep_phase & (bin_14_q[0] == BANK);
      wire capture = valid_q[1] & ~first_0_q & ~end_0_q & (bin_0_q[0] == BANK);
      wire capture_clk;
      wire [63:0] read_data;
      reg enable_q;
      reg write_q;
      reg [9:0] address_q;
      reg [63:0] data_q;

      always @(posedge clk) begin
        if (!rst_n) begin
          enable_q <= 1'b0;
          write_q <= 1'b0;
        end else begin
          enable_q <= read_here | write_here;
          write_q <= write_here;
        end
      end

      always @(posedge clk) begin
        address_q <= write_here ? bin_14_q[10:1] : dq_bin[10:1];
      end

      pgc_state_ram u_state_ram (
        .clk(clk),
        .en(enable_q),
        .we(write_q),
        .addr(address_q),
        .wdata({word_phase_q, y_15_q}),
        .rdata(read_data)
      );

      // the macro output goes straight into this register
      pgc_clock_gate u_clock_gate (
        .clk(clk),
        .enable(capture),
        .test_mode(test_mode),
        .gclk(capture_clk)
      );

      always @(posedge capture_clk) begin
        data_q <= read_data;
      end

      assign bank_data[64*b +: 64] = data_q;
    end
  endgenerate

  wire [63:0] state_word = bin_2_q[0] ? bank_data[127:64] : bank_data[63:0];
  wire signed [19:0] state_i = state_word[19:0];
  wire signed [19:0] state_q = state_word[39:20];
  wire [23:0] state_phase = state_word[63:40];

  // stage 3: low-pass
  // The difference is formed for both banks so that the bank select, which
  // has a large fanout, runs in parallel with the subtraction.
  wire [3:0] k_sel = set_2_q ? set1_k_q : set0_k_q;
  wire signed [20:0] delta_i_0 = x_i_2_q - $signed(bank_data[19:0]);
  wire signed [20:0] delta_i_1 = x_i_2_q - $signed(bank_data[83:64]);
  wire signed [20:0] delta_q_0 = x_q_2_q - $signed(bank_data[39:20]);
  wire signed [20:0] delta_q_1 = x_q_2_q - $signed(bank_data[103:84]);
  wire signed [20:0] delta_i = bin_2_q[0] ? delta_i_1 : delta_i_0;
  wire signed [20:0] delta_q = bin_2_q[0] ? delta_q_1 : delta_q_0;
  wire signed [20:0] step_i = delta_i >>> k_sel;
  wire signed [20:0] step_q = delta_q >>> k_sel;
  // the sum lies between x and the state, so its top bit is a sign copy
  /* verilator lint_off WIDTHTRUNC */
  wire signed [19:0] filter_i = state_i + step_i;
  wire signed [19:0] filter_q = state_q + step_q;
  /* verilator lint_on WIDTHTRUNC */
  reg signed [19:0] y_i_3_q;
  reg signed [19:0] y_q_3_q;
  reg signed [19:0] s_i_3_q;
  reg signed [19:0] s_q_3_q;
  reg signed [19:0] operand_i_q;
  reg signed [19:0] operand_q_q;
  wire signed [19:0] y_i_next = first_2_q ? x_i_2_q : filter_i;
  wire signed [19:0] y_q_next = first_2_q ? x_q_2_q : filter_q;

  // A word of a set with HOLD that is not a first dump is judged for fade on
  // its input vector, so the multiplier operands take x at its stage 4 edge,
  // after the complex product has taken y.
  assign input_square = valid_q[3] & (set_2_q ? set1_hold_q : set0_hold_q) & ~first_2_q;

  always @(posedge stage_clk[3]) begin
    y_i_3_q <= y_i_next;
    y_q_3_q <= y_q_next;
    s_i_3_q <= state_i;
    s_q_3_q <= state_q;
    operand_i_q <= input_square ? x_i_2_q : y_i_next;
    operand_q_q <= input_square ? x_q_2_q : y_q_next;
  end

  // stage 4: products, second operand split into ten-bit halves
  // The units for yI sI and yQ sQ are idle at the edge after stage 4, because
  // dumps are two edges apart, so they form the squares for the fade there.
  wire square = valid_q[4];
  wire signed [19:0] second_i = square ? operand_i_q : s_i_3_q;
  wire signed [19:0] second_q = square ? operand_q_q : s_q_3_q;
  wire signed [10:0] second_i_low = {1'b0, second_i[9:0]};
  wire signed [10:0] second_q_low = {1'b0, second_q[9:0]};
  wire signed [9:0] second_i_high = second_i[19:10];
  wire signed [9:0] second_q_high = second_q[19:10];
  wire signed [10:0] s_i_low = {1'b0, s_i_3_q[9:0]};
  wire signed [10:0] s_q_low = {1'b0, s_q_3_q[9:0]};
  wire signed [9:0] s_i_high = s_i_3_q[19:10];
  wire signed [9:0] s_q_high = s_q_3_q[19:10];
  wire signed [29:0] product_ii_low = operand_i_q * second_i_low;
  wire signed [29:0] product_ii_high = operand_i_q * second_i_high;
  wire signed [29:0] product_qq_low = operand_q_q * second_q_low;
  wire signed [29:0] product_qq_high = operand_q_q * second_q_high;
  reg signed [29:0] cmul_ii_low_q;
  reg signed [29:0] cmul_ii_high_q;
  reg signed [29:0] cmul_qq_low_q;
  reg signed [29:0] cmul_qq_high_q;
  reg signed [29:0] cmul_qi_low_q;
  reg signed [29:0] cmul_qi_high_q;
  reg signed [29:0] cmul_iq_low_q;
  reg signed [29:0] cmul_iq_high_q;
  reg [23:0] phase_4_q;
  reg [10:0] bin_4_q;
  reg first_4_q;
  reg end_4_q;
  reg last_4_q;
  reg set_4_q;

  always @(posedge stage_clk[4]) begin
    cmul_ii_low_q <= product_ii_low;
    cmul_ii_high_q <= product_ii_high;
    cmul_qq_low_q <= product_qq_low;
    cmul_qq_high_q <= product_qq_high;
    cmul_qi_low_q <= operand_q_q * s_i_low;
    cmul_qi_high_q <= operand_q_q * s_i_high;
    cmul_iq_low_q <= operand_i_q * s_q_low;
    cmul_iq_high_q <= operand_i_q * s_q_high;
    phase_4_q <= state_phase;
    bin_4_q <= bin_2_q;
    first_4_q <= first_2_q;
    end_4_q <= end_2_q;
    last_4_q <= last_2_q;
    set_4_q <= set_2_q;
  end

  // stage 5: product sums, squares
  wire [40:0] real_sum = sum4({cmul_ii_high_q[29], cmul_ii_high_q, 10'd0}, {cmul_qq_high_q[29], cmul_qq_high_q, 10'd0},
    {{11{cmul_ii_low_q[29]}}, cmul_ii_low_q}, {{11{cmul_qq_low_q[29]}}, cmul_qq_low_q}, 2'b00);
  // subtrahends enter inverted, with their two carry-ins
  wire [40:0] imag_sum = sum4({cmul_qi_high_q[29], cmul_qi_high_q, 10'd0}, ~{cmul_iq_high_q[29], cmul_iq_high_q, 10'd0},
    {{11{cmul_qi_low_q[29]}}, cmul_qi_low_q}, ~{{11{cmul_iq_low_q[29]}}, cmul_iq_low_q}, 2'b11);
  reg [40:0] cmul_real_q;
  reg [40:0] cmul_imag_q;
  reg signed [29:0] power_i_low_q;
  reg signed [29:0] power_i_high_q;
  reg signed [29:0] power_q_low_q;
  reg signed [29:0] power_q_high_q;
  reg [39:0] y_5_q;

  always @(posedge stage_clk[5]) begin
    cmul_real_q <= real_sum;
    cmul_imag_q <= imag_sum;
    power_i_low_q <= product_ii_low;
    power_i_high_q <= product_ii_high;
    power_q_low_q <= product_qq_low;
    power_q_high_q <= product_qq_high;
    y_5_q <= {y_q_3_q, y_i_3_q};
  end

  // stage 6: normalization, quadrant correction, fade
  wire [39:0] magnitude = (cmul_real_q[39:0] ^ {40{cmul_real_q[40]}}) | (cmul_imag_q[39:0] ^ {40{cmul_imag_q[40]}});
  wire [5:0] norm_shift = lead_shift(magnitude);
  wire turn = cmul_real_q[40];
  wire [21:0] norm_x = normalize(turn ? cmul_imag_q : cmul_real_q, norm_shift);
  wire [21:0] norm_y = normalize(turn ? cmul_real_q : cmul_imag_q, norm_shift);
  wire [23:0] norm_x_wide = {{2{norm_x[21]}}, norm_x};
  wire [23:0] norm_y_wide = {{2{norm_y[21]}}, norm_y};
  reg [23:0] norm_x_q;
  reg [23:0] norm_y_q;
  reg [1:0] quadrant_6_q;
  wire [31:0] threshold_sel = set_4_q ? set1_threshold_q : set0_threshold_q;
  wire [40:0] power = sum4({power_i_high_q[29], power_i_high_q, 10'd0}, {power_q_high_q[29], power_q_high_q, 10'd0},
    {{11{power_i_low_q[29]}}, power_i_low_q}, {{11{power_q_low_q[29]}}, power_q_low_q}, 2'b00);
  reg fade_6_q;
  wire hold_sel = set_4_q ? set1_hold_q : set0_hold_q;
  reg hold_6_q;
  reg [23:0] phase_6_q;
  reg [10:0] bin_6_q;
  reg first_6_q;
  reg end_6_q;
  reg last_6_q;
  reg set_6_q;

  always @(posedge stage_clk[6]) begin
    norm_x_q <= (turn & cmul_imag_q[40]) ? -norm_x_wide : norm_x_wide;
    norm_y_q <= (turn & ~cmul_imag_q[40]) ? -norm_y_wide : norm_y_wide;
    quadrant_6_q <= {turn & cmul_imag_q[40], turn};
    fade_6_q <= ~end_4_q & ((power >> 9) < {9'd0, threshold_sel});
    hold_6_q <= hold_sel & ~first_4_q;
    phase_6_q <= phase_4_q;
    bin_6_q <= bin_4_q;
    first_6_q <= first_4_q;
    end_6_q <= end_4_q;
    last_6_q <= last_4_q;
    set_6_q <= set_4_q;
  end

  // stages 6 to 8: fade of y for a word of the HOLD rule
  // The power above is that of x for a word with HOLD in its set that is not
  // a first dump. Its y is squared here on clocks that run for such words
  // alone, so nothing below toggles while HOLD is clear. The bit only adds to
  // the flag, because the hold follows fade_*_q.
  wire y_square = hold_sel & ~first_4_q & ~end_4_q;
  wire y_square_6 = hold_6_q & ~end_6_q;
  wire y_operand_clk;
  wire y_power_clk;

  pgc_clock_gate u_y_operand_gate (
    .clk(clk),
    .enable(valid_q[5] & y_square),
    .test_mode(test_mode),
    .gclk(y_operand_clk)
  );

  pgc_clock_gate u_y_power_gate (
    .clk(clk),
    .enable(valid_q[6] & y_square_6),
    .test_mode(test_mode),
    .gclk(y_power_clk)
  );

  reg signed [19:0] y_operand_i_q;
  reg signed [19:0] y_operand_q_q;

  always @(posedge y_operand_clk) begin
    y_operand_i_q <= y_5_q[19:0];
    y_operand_q_q <= y_5_q[39:20];
  end

  // squares, second operand split into ten-bit halves as in stage 4
  // y * y[19:10] is never negative and stays below 2^29, and bits 1 and 0
  // of y * y[9:0] are those of y^2, which carry nothing into bit 2 of the
  // sum. Those bits stay out of the registers, because synthesis would
  // remove them and leave their RTL registers without a partner.
  wire signed [10:0] y_operand_i_low = {1'b0, y_operand_i_q[9:0]};
  wire signed [10:0] y_operand_q_low = {1'b0, y_operand_q_q[9:0]};
  wire signed [9:0] y_operand_i_high = y_operand_i_q[19:10];
  wire signed [9:0] y_operand_q_high = y_operand_q_q[19:10];
  /* verilator lint_off UNUSEDSIGNAL */
  wire signed [29:0] y_product_i_low = y_operand_i_q * y_operand_i_low;
  wire signed [29:0] y_product_i_high = y_operand_i_q * y_operand_i_high;
  wire signed [29:0] y_product_q_low = y_operand_q_q * y_operand_q_low;
  wire signed [29:0] y_product_q_high = y_operand_q_q * y_operand_q_high;
  /* verilator lint_on UNUSEDSIGNAL */
  reg [29:2] y_power_i_low_q;
  reg [28:0] y_power_i_high_q;
  reg [29:2] y_power_q_low_q;
  reg [28:0] y_power_q_high_q;

  always @(posedge y_power_clk) begin
    y_power_i_low_q <= y_product_i_low[29:2];
    y_power_i_high_q <= y_product_i_high[28:0];
    y_power_q_low_q <= y_product_q_low[29:2];
    y_power_q_high_q <= y_product_q_high[28:0];
  end

  // sum and comparison as in stage 6
  wire [31:0] y_threshold_sel = set_6_q ? set1_threshold_q : set0_threshold_q;
  wire [40:0] y_power = sum4({2'b00, y_power_i_high_q, 10'd0}, {2'b00, y_power_q_high_q, 10'd0},
    {{11{y_power_i_low_q[29]}}, y_power_i_low_q, 2'b00}, {{11{y_power_q_low_q[29]}}, y_power_q_low_q, 2'b00}, 2'b00);
  reg y_fade_8_q;

  always @(posedge stage_clk[8]) begin
    y_fade_8_q <= y_square_6 & ((y_power >> 9) < {9'd0, y_threshold_sel});
  end

  // stages 7 to 14: CORDIC, iterations 2c and 2c+1 in stage 7+c
  // Each stage keeps the direction bits so far (bit i set when Y was negative
  // before iteration i) instead of a running angle, because the angle's low
  // bits are constant in some stages and synthesis removes those registers.
  // Synthesis also removes the last stage's vector and the low bits of the
  // one before, which feed nothing.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [24*9-1:0] cordic_x_chain;
  wire [24*9-1:0] cordic_y_chain;
  /* verilator lint_on UNUSEDSIGNAL */
  wire [71:0] cordic_direction_chain;

  assign cordic_x_chain[23:0] = norm_x_q;
  assign cordic_y_chain[23:0] = norm_y_q;

  genvar c;
  generate
    for (c = 0; c < 8; c = c + 1) begin : g_cordic
      wire signed [23:0] x_in = cordic_x_chain[24*c +: 24];
      wire signed [23:0] y_in = cordic_y_chain[24*c +: 24];
      wire signed [23:0] x_mid = y_in[23] ? x_in - (y_in >>> (2*c)) : x_in + (y_in >>> (2*c));
      wire signed [23:0] y_mid = y_in[23] ? y_in + (x_in >>> (2*c)) : y_in - (x_in >>> (2*c));
      wire signed [23:0] x_out = y_mid[23] ? x_mid - (y_mid >>> (2*c+1)) : x_mid + (y_mid >>> (2*c+1));
      wire signed [23:0] y_out = y_mid[23] ? y_mid + (x_mid >>> (2*c+1)) : y_mid - (x_mid >>> (2*c+1));
      reg [23:0] cordic_x_q;
      reg [23:0] cordic_y_q;
      reg [2*c+1:0] cordic_direction_q;

      always @(posedge stage_clk[7+c]) begin
        cordic_x_q <= x_out;
        cordic_y_q <= y_out;
      end

      if (c == 0) begin : g_first
        always @(posedge stage_clk[7]) begin
          cordic_direction_q <= {y_mid[23], y_in[23]};
        end
      end else begin : g_next
        always @(posedge stage_clk[7+c]) begin
          cordic_direction_q <= {y_mid[23], y_in[23], cordic_direction_chain[(c-1)*c +: 2*c]};
        end
      end

      assign cordic_x_chain[24*(c+1) +: 24] = cordic_x_q;
      assign cordic_y_chain[24*(c+1) +: 24] = cordic_y_q;
      assign cordic_direction_chain[c*(c+1) +: 2*c+2] = cordic_direction_q;
    end
  endgenerate

  // carried fields
  reg [39:0] y_7_q;
  reg [1:0] quadrant_8_q;
  reg [1:0] quadrant_10_q;
  reg [1:0] quadrant_12_q;
  reg [1:0] quadrant_14_q;
  reg fade_8_q;
  reg hold_8_q;
  reg [23:0] phase_8_q;
  reg [10:0] bin_8_q;
  reg first_8_q;
  reg end_8_q;
  reg last_8_q;
  reg [39:0] y_9_q;
  reg fade_10_q;
  reg y_fade_10_q;
  reg hold_10_q;
  reg [23:0] phase_10_q;
  reg [10:0] bin_10_q;
  reg first_10_q;
  reg end_10_q;
  reg last_10_q;
  reg [39:0] y_11_q;
  reg fade_12_q;
  reg y_fade_12_q;
  reg hold_12_q;
  reg [23:0] phase_12_q;
  reg [10:0] bin_12_q;
  reg first_12_q;
  reg end_12_q;
  reg last_12_q;
  reg [39:0] y_13_q;
  reg [23:0] phase_14_q;
  reg first_14_q;
  reg last_14_q;

  always @(posedge stage_clk[7]) begin
    y_7_q <= y_5_q;
  end

  always @(posedge stage_clk[8]) begin
    quadrant_8_q <= quadrant_6_q;
    fade_8_q <= fade_6_q;
    hold_8_q <= hold_6_q;
    phase_8_q <= phase_6_q;
    bin_8_q <= bin_6_q;
    first_8_q <= first_6_q;
    end_8_q <= end_6_q;
    last_8_q <= last_6_q;
  end

  always @(posedge stage_clk[9]) begin
    y_9_q <= y_7_q;
  end

  always @(posedge stage_clk[10]) begin
    quadrant_10_q <= quadrant_8_q;
    fade_10_q <= fade_8_q;
    y_fade_10_q <= y_fade_8_q;
    hold_10_q <= hold_8_q;
    phase_10_q <= phase_8_q;
    bin_10_q <= bin_8_q;
    first_10_q <= first_8_q;
    end_10_q <= end_8_q;
    last_10_q <= last_8_q;
  end

  always @(posedge stage_clk[11]) begin
    y_11_q <= y_9_q;
  end

  always @(posedge stage_clk[12]) begin
    quadrant_12_q <= quadrant_10_q;
    fade_12_q <= fade_10_q;
    y_fade_12_q <= y_fade_10_q;
    hold_12_q <= hold_10_q;
    phase_12_q <= phase_10_q;
    bin_12_q <= bin_10_q;
    first_12_q <= first_10_q;
    end_12_q <= end_10_q;
    last_12_q <= last_10_q;
  end

  always @(posedge stage_clk[13]) begin
    y_13_q <= y_11_q;
  end

  always @(posedge stage_clk[14]) begin
    quadrant_14_q <= quadrant_12_q;
    fade_14_q <= fade_12_q;
    y_fade_14_q <= y_fade_12_q;
    hold_14_q <= hold_12_q;
    phase_14_q <= phase_12_q;
    bin_14_q <= bin_12_q;
    first_14_q <= first_12_q;
    end_14_q <= end_12_q;
    last_14_q <= last_12_q;
  end

  // stage 15: phase sum, word and state write data
  wire [15:0] direction = cordic_direction_chain[56 +: 16];
  wire [17:0] step_low = group_step(direction[3:0], 0);
  wire [17:0] step_mid_low = group_step(direction[7:4], 1);
  wire [17:0] step_mid_high = group_step(direction[11:8], 2);
  wire [17:0] step_high = group_step(direction[15:12], 3) + {quadrant_14_q, 16'd0};
  wire [17:0] step_sum1 = step_low ^ step_mid_low ^ step_mid_high;
  wire [17:0] step_carry1 = {(step_low[16:0] & step_mid_low[16:0]) | (step_low[16:0] & step_mid_high[16:0]) |
    (step_mid_low[16:0] & step_mid_high[16:0]), 1'b0};
  wire [17:0] step_sum2 = step_sum1 ^ step_carry1 ^ step_high;
  wire [17:0] step_carry2 = {(step_sum1[16:0] & step_carry1[16:0]) | (step_sum1[16:0] & step_high[16:0]) |
    (step_carry1[16:0] & step_high[16:0]), 1'b0};
  wire [17:0] phase_step = step_sum2 + step_carry2;
  wire [23:0] phase_sum = phase_14_q + {{6{phase_step[17]}}, phase_step};
  // a held word carries the stored phase, and the flag takes both fade bits
  reg word_fade_q;
  reg word_end_q;
  reg [10:0] word_bin_q;
  reg word_last_q;

  always @(posedge stage_clk[15]) begin
    word_phase_q <= keep_phase ? phase_14_q : ((first_14_q | end_14_q) ? 24'd0 : phase_sum);
    word_fade_q <= fade_14_q | y_fade_14_q;
    word_end_q <= end_14_q;
    word_bin_q <= bin_14_q;
    word_last_q <= last_14_q;
    y_15_q <= y_13_q;
  end

  assign word_valid = valid_q[15];
  assign word_phase = word_phase_q;
  assign word_fade = word_fade_q;
  assign word_end = word_end_q;
  assign word_bin = word_bin_q;
  assign word_last = word_last_q;

endmodule
