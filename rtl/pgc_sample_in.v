module pgc_sample_in #(
  parameter LANES      = 2,
  parameter ADDR_WIDTH = (LANES == 1) ? 11 : 10
) (
  input  wire                  clk,
  input  wire                  rst_n,

  input  wire                  adc_valid,
  input  wire                  adc_shot,
  input  wire                  adc_sync,
  input  wire [14*LANES-1:0]   adc_data,

  input  wire                  enable,
  input  wire [1:0]            m_sel,
  input  wire [11:0]           bin_count,
  input  wire                  clear_core,
  input  wire                  queue_busy,
  input  wire                  be_busy,

  output wire                  shot_start,
  output wire [1:0]            run_m_sel,
  output wire [4:0]            shot_mod,

  output wire [14*LANES-1:0]   sample,
  output wire [LANES-1:0]      lane_acc,
  output wire [LANES-1:0]      lane_clear,
  output wire [LANES-1:0]      lane_send,
  output wire [ADDR_WIDTH-1:0] lane_addr,

  output wire                  dump_end,
  output wire [10:0]           dump_bin,
  output wire                  dump_first,
  output wire                  dump_last,
  output wire                  dump_set,

  output wire                  set_load,
  output wire                  set_index,

  output wire                  drop_clear,
  output wire                  running,
  output wire                  short_shot,
  output wire                  sync_error
);

  localparam [11:0] STEP = LANES;

  // port registers
  reg                valid_q;
  reg                shot_q;
  reg                sync_q;
  reg [14*LANES-1:0] data_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      shot_q  <= 1'b0;
      sync_q  <= 1'b0;
    end else begin
      valid_q <= adc_valid;
      shot_q  <= adc_shot;
      sync_q  <= adc_sync;
    end
  end

  always @(posedge clk) begin
    data_q <= adc_data;
  end

  // run state and shot counters
  reg                  run_q;
  reg [4:0]            shot_mod_q;
  reg                  sending_q;
  reg                  steady_q;
  reg                  set_q;
  reg [11:0]           next_bin_q;
  reg [ADDR_WIDTH-1:0] next_addr_q;
  reg                  done_q;
  reg                  last_done_q;

  // copies of M and BINS follow the registers while waiting and hold during a run
  reg [1:0]  m_run_q;
  reg [11:0] bins_run_q;

  always @(posedge clk) begin
    if (!run_q) begin
      m_run_q    <= m_sel;
      bins_run_q <= bin_count;
    end
  end

  wire [1:0]  m_now;
  wire [11:0] bins_now;
  wire [4:0]  mask;
  wire [5:0]  m_size;

  assign m_now    = run_q ? m_run_q : m_sel;
  assign bins_now = run_q ? bins_run_q : bin_count;
  assign mask     = (m_now == 2'd0) ? 5'd7 : (m_now == 2'd1) ? 5'd15 : 5'd31;
  assign m_size   = {1'b0, mask} + 6'd1;

  // shot start checks
  wire       start;
  wire [4:0] next_mod;
  wire       wrap;
  wire       short_found;
  wire       sync_found;
  wire       fault;
  wire       begin_run;
  wire       continue_run;
  wire       next_group;
  wire       accept;
  wire       cut;

  assign start        = valid_q & shot_q;
  assign next_mod     = (shot_mod_q + 5'd1) & mask;
  assign wrap         = (next_mod == 5'd0);
  assign short_found  = enable & start & run_q & ~done_q;
  assign sync_found   = enable & start & run_q & (sync_q ^ wrap);
  assign fault        = short_found | sync_found;
  assign begin_run    = enable & start & sync_q & (~run_q | fault);
  assign continue_run = enable & start & run_q & ~fault;
  assign next_group   = enable & valid_q & ~shot_q & run_q & ~done_q;
  assign accept       = begin_run | continue_run | next_group;

  // a sending shot that stops before its last closing bin gets an end word
  assign cut = run_q & sending_q & ~last_done_q & (~enable | start);

  // shot of the current group
  wire       advance;
  wire [4:0] group_mod;
  wire       group_sending;
  wire       group_steady;
  wire       group_set;

  assign advance       = continue_run & wrap;
  assign group_mod     = begin_run ? 5'd0 : (continue_run ? next_mod : shot_mod_q);
  assign group_sending = ~begin_run & (sending_q | advance);
  assign group_steady  = ~begin_run & (steady_q | (advance & sending_q));

  assign set_load  = continue_run & group_sending;
  assign set_index = ~set_q;
  assign group_set = set_load ? ~set_q : set_q;

  // bins of the group
  wire [11:0]           first_bin;
  wire [ADDR_WIDTH-1:0] addr;
  wire [11:0]           group_end;
  wire                  group_done;

  assign first_bin  = start ? 12'd0 : next_bin_q;
  assign addr       = start ? {ADDR_WIDTH{1'b0}} : next_addr_q;
  assign group_end  = first_bin + STEP;
  assign group_done = (group_end >= bins_now);

  wire [LANES-1:0]    lane_in;
  wire [LANES-1:0]    lane_close;
  wire [LANES-1:0]    lane_last;
  wire [11*LANES-1:0] lane_bin;

  genvar l;
  generate
    for (l = 0; l < LANES; l = l + 1) begin : g_bin
      localparam [11:0] OFFSET = l;
      wire [11:0] bin;
      wire [11:0] bin_plus_m;

      assign bin        = first_bin + OFFSET;
      assign bin_plus_m = bin + {6'd0, m_size};

      assign lane_in[l]            = (bin < bins_now);
      assign lane_close[l]         = lane_in[l] & ((bin[4:0] & mask) == group_mod);
      assign lane_last[l]          = lane_close[l] & (bin_plus_m >= bins_now);
      assign lane_bin[11*l +: 11]  = bin[10:0];
    end
  endgenerate

  // the closing bin, at most one per group
  reg [10:0] close_bin;
  reg        last_hit;
  integer    i;

  always @(*) begin
    close_bin = 11'd0;
    last_hit  = 1'b0;
    for (i = 0; i < LANES; i = i + 1) begin
      close_bin = close_bin | (lane_bin[11*i +: 11] & {11{lane_close[i]}});
      last_hit  = last_hit | lane_last[i];
    end
  end

  assign lane_acc   = lane_in & {LANES{accept}};
  assign lane_clear = lane_close & {LANES{accept}};
  assign lane_send  = lane_close & {LANES{accept & group_sending}};
  assign lane_addr  = addr;

  // state update
  wire run_next;

  assign run_next = enable & (begin_run | (run_q & ~(start & fault)));

  always @(posedge clk) begin
    if (!rst_n) begin
      run_q       <= 1'b0;
      shot_mod_q  <= 5'd0;
      sending_q   <= 1'b0;
      steady_q    <= 1'b0;
      set_q       <= 1'b0;
      next_bin_q  <= 12'd0;
      next_addr_q <= {ADDR_WIDTH{1'b0}};
      done_q      <= 1'b0;
      last_done_q <= 1'b0;
    end else begin
      run_q <= run_next;
      if (begin_run | continue_run) begin
        shot_mod_q <= group_mod;
        sending_q  <= group_sending;
        steady_q   <= group_steady;
      end
      if (set_load) begin
        set_q <= ~set_q;
      end
      if (accept) begin
        next_bin_q  <= group_end;
        next_addr_q <= addr + 1'b1;
        done_q      <= group_done;
        last_done_q <= last_hit | (last_done_q & ~start);
      end
    end
  end

  // dump descriptor, aligned with the lanes' dump registers
  reg        busy1_q;
  reg        busy2_q;
  reg        busy3_q;
  reg        end1_q;
  reg        end2_q;
  reg        end3_q;
  reg [10:0] bin1_q;
  reg [10:0] bin2_q;
  reg [10:0] bin3_q;
  reg        first1_q;
  reg        first2_q;
  reg        first3_q;
  reg        last1_q;
  reg        last2_q;
  reg        last3_q;
  reg        set1_q;
  reg        set2_q;
  reg        set3_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      busy1_q <= 1'b0;
      busy2_q <= 1'b0;
      busy3_q <= 1'b0;
      end1_q  <= 1'b0;
      end2_q  <= 1'b0;
      end3_q  <= 1'b0;
    end else begin
      busy1_q <= accept | cut;
      busy2_q <= busy1_q;
      busy3_q <= busy2_q;
      end1_q  <= cut;
      end2_q  <= end1_q;
      end3_q  <= end2_q;
    end
  end

  always @(posedge clk) begin
    bin1_q   <= close_bin;
    bin2_q   <= bin1_q;
    bin3_q   <= bin2_q;
    first1_q <= group_sending & ~group_steady;
    first2_q <= first1_q;
    first3_q <= first2_q;
    last1_q  <= last_hit | cut;
    last2_q  <= last1_q;
    last3_q  <= last2_q;
    set1_q   <= group_set;
    set2_q   <= set1_q;
    set3_q   <= set2_q;
  end

  // core status, read by the configuration domain
  reg clear_seen_q;
  reg running_q;
  reg short_shot_q;
  reg sync_error_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      clear_seen_q <= 1'b0;
    end else begin
      clear_seen_q <= clear_core;
    end
  end

  assign drop_clear = clear_core & ~clear_seen_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      running_q    <= 1'b0;
      short_shot_q <= 1'b0;
      sync_error_q <= 1'b0;
    end else begin
      running_q    <= run_q | busy1_q | busy2_q | busy3_q | queue_busy | be_busy;
      short_shot_q <= (short_shot_q & ~drop_clear) | short_found;
      sync_error_q <= (sync_error_q & ~drop_clear) | sync_found;
    end
  end

  assign shot_start = start;
  assign run_m_sel  = m_run_q;
  assign shot_mod   = shot_mod_q;
  assign sample     = data_q;
  assign dump_end   = end3_q;
  assign dump_bin   = bin3_q;
  assign dump_first = first3_q;
  assign dump_last  = last3_q;
  assign dump_set   = set3_q;
  assign running    = running_q;
  assign short_shot = short_shot_q;
  assign sync_error = sync_error_q;

endmodule
