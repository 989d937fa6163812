`timescale 1ns/1ps

module scan_flush_tb;

  localparam CHAINS = 8;
  localparam MAX_EDGES = 16384;
  localparam real PERIOD = 40.0;

  reg clk = 1'b0;
  reg cfg_clk = 1'b0;
  reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;

  okanogan_pgc dut (
    .clk             (clk),
    .cfg_clk         (cfg_clk),
    .rst_n           (1'b1),
    .cfg_rst_n       (1'b1),
    .adc_valid       (1'b0),
    .adc_shot        (1'b0),
    .adc_sync        (1'b0),
    .adc_data        (28'd0),
    .trace_in_valid  (1'b0),
    .trace_in_data   (128'd0),
    .trace_out_valid (),
    .trace_out_data  (),
    .phase_tvalid    (),
    .phase_tready    (1'b1),
    .phase_tdata     (),
    .phase_tuser     (),
    .phase_tlast     (),
    .s_axil_awvalid  (1'b0),
    .s_axil_awready  (),
    .s_axil_awaddr   (8'd0),
    .s_axil_wvalid   (1'b0),
    .s_axil_wready   (),
    .s_axil_wdata    (32'd0),
    .s_axil_wstrb    (4'd0),
    .s_axil_bvalid   (),
    .s_axil_bready   (1'b0),
    .s_axil_bresp    (),
    .s_axil_arvalid  (1'b0),
    .s_axil_arready  (),
    .s_axil_araddr   (8'd0),
    .s_axil_rvalid   (),
    .s_axil_rready   (1'b0),
    .s_axil_rdata    (),
    .s_axil_rresp    (),
    .test_mode       (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  integer length [0:CHAINS-1];
  reg pattern [0:CHAINS*MAX_EDGES-1];
  reg [1:0] seen [0:CHAINS*MAX_EDGES-1];

  integer chain;
  integer value;
  integer edge_count;
  integer stream;
  integer longest;
  integer seed;
  integer edge_index;
  integer delay;
  integer errors;
  integer unknown;
  integer failed;
  integer found;
  reg [255:0] name;

  // bit t of a chain's stream: 0011 repeated through one chain length, then
  // random bits
  function pattern_bit(input integer chain_index, input integer t);
    begin
      if (t < 0 || t >= stream) begin
        pattern_bit = 1'b0;
      end else begin
        pattern_bit = pattern[chain_index * MAX_EDGES + t];
      end
    end
  endfunction

  // mismatches between the output and the stream delayed by a given length
  function integer mismatches(input integer chain_index, input integer shift);
    integer k;
    reg [1:0] value;
    begin
      mismatches = 0;
      for (k = shift; k < shift + stream && k <= edge_count; k = k + 1) begin
        value = seen[chain_index * MAX_EDGES + k - 1];
        if (value[1] || value[0] !== pattern_bit(chain_index, k - shift)) begin
          mismatches = mismatches + 1;
        end
      end
      if (shift + stream - 1 > edge_count) begin
        mismatches = mismatches + 1;
      end
    end
  endfunction

  initial begin
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $sformat(name, "length%0d=%%d", chain);
      if (!$value$plusargs(name, value) || value < 2) begin
        $display("SCAN FLUSH FAIL: no length for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end

    stream = 2 * longest;
    edge_count = longest + stream;
    if (edge_count > MAX_EDGES) begin
      $display("SCAN FLUSH FAIL: chains too long for the bench");
      $finish;
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      for (edge_index = 0; edge_index < stream; edge_index = edge_index + 1) begin
        if (edge_index < longest) begin
          pattern[chain * MAX_EDGES + edge_index] = edge_index[1];
        end else begin
          pattern[chain * MAX_EDGES + edge_index] = $random(seed);
        end
      end
    end

    // shift: scan_in changes after the falling edge, scan_out is read just
    // before the next rising edge
    #(PERIOD);
    for (edge_index = 0; edge_index < edge_count; edge_index = edge_index + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        scan_in[chain] = pattern_bit(chain, edge_index);
      end
      #(PERIOD / 4);
      clk = 1'b1;
      cfg_clk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
      cfg_clk = 1'b0;
      #(PERIOD / 4 - 1);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        seen[chain * MAX_EDGES + edge_index] = {scan_out[chain] === 1'bx || scan_out[chain] === 1'bz,
                                                scan_out[chain] === 1'b1};
      end
      #1;
    end

    // compare each output with the stream after exactly its chain's length
    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      errors = mismatches(chain, length[chain]);
      unknown = 0;
      for (edge_index = length[chain] - 1; edge_index < edge_count; edge_index = edge_index + 1) begin
        if (seen[chain * MAX_EDGES + edge_index][1]) begin
          unknown = unknown + 1;
        end
      end
      if (errors == 0) begin
        $display("chain %0d: %0d bits out after %0d edges, as expected", chain, stream, length[chain]);
      end else begin
        failed = failed + 1;
        found = 0;
        for (delay = 1; delay <= edge_count && found == 0; delay = delay + 1) begin
          if (mismatches(chain, delay) == 0) begin
            found = delay;
          end
        end
        if (found > 0) begin
          $display("chain %0d: %0d mismatches after %0d edges; the stream comes out after %0d edges",
                   chain, errors, length[chain], found);
        end else begin
          $display("chain %0d: %0d mismatches after %0d edges, %0d unknown bits; the stream comes out after no length",
                   chain, errors, length[chain], unknown);
        end
      end
    end
    if (failed == 0) begin
      $display("SCAN FLUSH PASS: %0d chains, %0d edges", CHAINS, edge_count);
    end else begin
      $display("SCAN FLUSH FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
