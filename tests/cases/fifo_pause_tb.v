`timescale 1ns/1ps

module fifo_pause_tb;

  localparam real CLK_PERIOD = 10.0;
  localparam LANES        = 2;
  localparam BINS         = 64;
  localparam M            = 8;
  localparam GROUPS       = BINS / LANES;
  localparam WORDS        = BINS;
  localparam PAUSE_EDGES  = 64;
  localparam SETTLE_WORDS = 64;
  localparam WATCHDOG     = 100000;

  reg clk = 1'b0;
  reg cfg_clk = 1'b0;
  reg rst_n = 1'b0;
  reg cfg_rst_n = 1'b0;

  reg                  adc_valid = 1'b0;
  reg                  adc_shot = 1'b0;
  reg                  adc_sync = 1'b0;
  reg [14*LANES-1:0]   adc_data = 0;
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
  wire [1:0]           s_axil_bresp;
  reg                  s_axil_arvalid = 1'b0;
  wire                 s_axil_arready;
  reg  [7:0]           s_axil_araddr = 8'd0;
  wire                 s_axil_rvalid;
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
    .trace_in_valid  (1'b0),
    .trace_in_data   (128'd0),
    .trace_out_valid (),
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
    .s_axil_bready   (1'b1),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (1'b1),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (8'd0),
    .scan_out        ()
  );

  // clocks, cfg_clk rising with every second rising edge of clk
  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(CLK_PERIOD / 2);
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

  // axi4-lite master, driven and sampled 2 ns after cfg_clk edges
  task write_register(input [7:0] address, input [31:0] data);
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
      if (s_axil_bresp !== 2'b00) begin
        $display("write of %h to %h answered %b", data, address, s_axil_bresp);
        failures = failures + 1;
      end
      @(posedge cfg_clk);
    end
  endtask

  task read_register(input [7:0] address, output [31:0] data);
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
      data = s_axil_rdata;
      if (s_axil_rresp !== 2'b00) begin
        $display("read of %h answered %b", address, s_axil_rresp);
        failures = failures + 1;
      end
      @(posedge cfg_clk);
    end
  endtask

  // adc stream, one group at every edge and shots back to back
  // A gap of one group before a shot moves every later dump by one edge
  // against the back end's two-edge slot, which gives the second alignment.
  integer group_index = 0;
  integer shot_index = 0;
  integer sync_edge = -1;
  reg     gap_request = 1'b0;
  reg     gap_done = 1'b0;
  reg     all_done = 1'b0;

  always @(negedge clk) begin
    if (all_done) begin
      adc_valid = 1'b0;
      adc_shot  = 1'b0;
      adc_sync  = 1'b0;
    end else if (rst_n) begin
      if (group_index == 0 && gap_request && !gap_done) begin
        adc_valid = 1'b0;
        adc_shot  = 1'b0;
        adc_sync  = 1'b0;
        gap_done  = 1'b1;
      end else begin
        adc_valid = 1'b1;
        adc_shot  = group_index == 0;
        adc_sync  = group_index == 0 && shot_index % M == 0;
        adc_data  = {14'(3 * edge_count + 1000), 14'(5 * edge_count - 2000)};
        if (adc_sync) begin
          sync_edge = edge_count + 1;
        end
        group_index = group_index + 1;
        if (group_index == GROUPS) begin
          group_index = 0;
          shot_index  = shot_index + 1;
        end
      end
    end
  end

  // word index within an 8-shot period: shot residue, then bin order
  function integer word_of_bin(input integer bin);
    word_of_bin = (bin % M) * (BINS / M) + bin / M;
  endfunction

  // pause controller and word counts, all at the negedge so that the FIFO's
  // input is settled and the word it shows enters at the next edge
  localparam IDLE  = 0;
  localparam PAUSE = 1;
  localparam DRAIN = 2;

  integer state = IDLE;
  integer alignment = 0;
  integer words_in = 0;
  integer words_out = 0;
  integer drops = 0;
  integer settle_start = 0;
  integer pause_edges = 0;
  integer pause_bin = 0;
  integer pause_window = 0;
  integer in_start = 0;
  integer out_start = 0;
  integer drops_start = 0;
  integer pauses_done = 0;
  integer pauses_lossy = 0;
  integer words_lost = 0;
  integer end_words = 0;
  reg [WORDS-1:0] covered = 0;
  integer delay [0:1];
  integer most_words [0:1];
  integer lossy [0:1];
  integer lost_count;
  integer drop_delta;
  integer held_head = 0;
  integer held_tail = 0;
  reg [10:0] held_bins [0:63];

  initial begin
    delay[0] = -1;
    delay[1] = -1;
    most_words[0] = 0;
    most_words[1] = 0;
    lossy[0] = 0;
    lossy[1] = 0;
  end

  wire        word_valid = dut.u_stream_out.word_valid;
  wire [10:0] word_bin   = dut.u_stream_out.word_bin;
  wire        word_end   = dut.u_stream_out.word_end;
  wire        word_drop  = dut.u_stream_out.drop;

  always @(negedge clk) begin
    if (rst_n) begin

      // close a drained pause
      if (state == DRAIN && !phase_tvalid) begin
        lost_count = (words_in - in_start) - (words_out - out_start);
        drop_delta = drops - drops_start;
        if (lost_count != 0 || drop_delta != 0) begin
          $display("pause at word %0d (bin %0d), alignment %0d: %0d words in %0d edges, %0d lost, %0d dropped",
                   word_of_bin(pause_bin), pause_bin, alignment, pause_window, PAUSE_EDGES + 1, lost_count,
                   drop_delta);
          pauses_lossy = pauses_lossy + 1;
          lossy[alignment] = lossy[alignment] + 1;
          words_lost = words_lost + lost_count;
        end
        if (pause_window > most_words[alignment]) begin
          most_words[alignment] = pause_window;
        end
        pauses_done = pauses_done + 1;
        state = IDLE;

        if (&covered) begin
          $display("alignment %0d: bin 0 reaches the FIFO %0d edges after its capture (%0s)",
                   alignment, delay[alignment], delay[alignment] % 2 ? "odd" : "even");
          $display("alignment %0d: up to %0d words in a pause, %0d of %0d pauses lost words",
                   alignment, most_words[alignment], lossy[alignment], WORDS);
          covered = 0;
          if (alignment == 0) begin
            alignment = 1;
            gap_request = 1'b1;
          end else begin
            all_done = 1'b1;
          end
        end
      end

      // capture to FIFO delay of bin 0, which must not change within an alignment
      if (word_valid && !word_end && word_bin == 0 && (alignment == 0 || gap_done)) begin
        if (delay[alignment] < 0) begin
          delay[alignment] = edge_count + 1 - sync_edge;
          settle_start = words_in;
        end else if (delay[alignment] != edge_count + 1 - sync_edge) begin
          $display("alignment %0d: bin 0 reached the FIFO %0d edges after its capture, earlier %0d",
                   alignment, edge_count + 1 - sync_edge, delay[alignment]);
          failures = failures + 1;
        end
      end

      // start a pause at a word that finds the FIFO empty
      if (state == IDLE && !all_done && word_valid && !word_end && !phase_tvalid && delay[alignment] >= 0
          && words_in - settle_start >= SETTLE_WORDS && !covered[word_of_bin(word_bin)]) begin
        state = PAUSE;
        phase_tready = 1'b0;
        pause_edges = 0;
        pause_bin = word_bin;
        pause_window = 0;
        in_start = words_in;
        out_start = words_out;
        drops_start = drops;
        covered[word_of_bin(word_bin)] = 1'b1;
      end else if (state == PAUSE) begin
        pause_edges = pause_edges + 1;
      end

      // words reaching the FIFO at edges A to A+64
      if (state == PAUSE) begin
        pause_window = pause_window + word_valid;
        if (pause_edges == PAUSE_EDGES) begin
          phase_tready = 1'b1;
          state = DRAIN;
        end
      end

      // words out in the order taken, none skipped but the dropped ones
      if (phase_tvalid && phase_tready) begin
        while (held_head != held_tail && phase_tuser != held_bins[held_head % 64]) begin
          $display("edge %0d: bin %0d missing from the port", edge_count + 1, held_bins[held_head % 64]);
          failures = failures + 1;
          held_head = held_head + 1;
        end
        if (held_head == held_tail) begin
          $display("edge %0d: bin %0d on the port was never taken in", edge_count + 1, phase_tuser);
          failures = failures + 1;
        end else begin
          held_head = held_head + 1;
        end
      end
      if (word_valid && !word_drop) begin
        held_bins[held_tail % 64] = word_bin;
        held_tail = held_tail + 1;
      end

      // counts for the next edge
      words_in = words_in + word_valid;
      words_out = words_out + (phase_tvalid && phase_tready);
      drops = drops + word_drop;
      end_words = end_words + (word_valid && word_end);
    end
  end

  // table, settings and enable
  integer i;
  reg [31:0] drop_count;
  reg [31:0] status;

  initial begin
    repeat (4) @(posedge cfg_clk);
    #2;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (4) @(posedge cfg_clk);

    for (i = 0; i < 32; i = i + 1) begin
      write_register(8'h80 + 4 * i, {16'd0, 16'($rtoi(30000.0 * $sin(6.283185307 * i / 32.0)))});
    end
    write_register(8'h10, 32'd0);
    write_register(8'h14, BINS);
    write_register(8'h18, 32'd0);
    write_register(8'h1C, 32'd9);
    write_register(8'h20, 32'h4000);
    write_register(8'h24, 32'd0);
    write_register(8'h00, 32'd1);

    // pauses run from the negedge block
    fork : run
      wait (all_done) disable run;
      begin
        wait (edge_count >= WATCHDOG);
        $display("watchdog: %0d pauses done after %0d edges", pauses_done, edge_count);
        failures = failures + 1;
        disable run;
      end
    join

    // the stream stops with the last pause, then the back end and FIFO empty
    repeat (64) @(negedge clk);
    #1;
    if (phase_tvalid || dut.u_backend.be_busy) begin
      $display("words still in flight 64 edges after the stream stopped");
      failures = failures + 1;
    end
    if (words_in != words_out + drops) begin
      $display("%0d words reached the FIFO, %0d left it and %0d were dropped", words_in, words_out, drops);
      failures = failures + 1;
    end
    read_register(8'h0C, drop_count);
    if (drop_count != drops) begin
      $display("DROP_COUNT reads %0d, %0d drops seen", drop_count, drops);
      failures = failures + 1;
    end
    read_register(8'h04, status);
    if (status[2:1] != 2'b00) begin
      $display("STATUS reads %h, the run was cut", status);
      failures = failures + 1;
    end
    if (end_words != 0) begin
      $display("%0d end words reached the FIFO", end_words);
      failures = failures + 1;
    end
    if (delay[0] < 0 || delay[1] < 0 || delay[0] % 2 == delay[1] % 2) begin
      $display("alignments not both exercised: bin 0 delays %0d and %0d", delay[0], delay[1]);
      failures = failures + 1;
    end
    if (pauses_done != 2 * WORDS) begin
      $display("%0d of %0d pauses done", pauses_done, 2 * WORDS);
      failures = failures + 1;
    end

    $display("%0d words in, %0d out, %0d dropped, DROP_COUNT %0d, %0d edges",
             words_in, words_out, drops, drop_count, edge_count);
    if (failures == 0 && pauses_lossy == 0 && drop_count == 0) begin
      $display("FIFO PAUSE PASS, %0d pauses, 0 words lost", pauses_done);
    end else begin
      $display("FIFO PAUSE FAIL, %0d of %0d pauses lost words, %0d words lost, %0d other failures",
               pauses_lossy, 2 * WORDS, words_lost, failures);
    end
    $finish;
  end

endmodule
