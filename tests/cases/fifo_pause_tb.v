`timescale 1ns/1ps

module fifo_pause_tb;

  `include "pgc_bench.vh"

  localparam WORDS        = BINS;
  localparam PAUSE_EDGES  = 64;
  localparam SETTLE_WORDS = 64;
  localparam WATCHDOG     = 100000;

  // adc stream, one group at every edge and shots back to back
  // A gap of one group before a shot moves every later dump by one edge
  // against the back end's two-edge slot, which gives the second alignment.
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
        drive_group;
        if (adc_sync) begin
          sync_edge = edge_count + 1;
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
  reg [31:0] drop_count;
  reg [31:0] status;

  initial begin
    release_resets;
    write_run_settings;
    write_register(8'h20, 32'h4000, 2'b00);
    write_register(8'h24, 32'd0, 2'b00);
    write_register(8'h00, 32'd1, 2'b00);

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
