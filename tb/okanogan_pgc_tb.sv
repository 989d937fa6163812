`timescale 1ns/1ps

module okanogan_pgc_tb;

  // The sign-off bench keeps the design as it stands. The lane-count runs of
  // make test set PGC_LANES, which alone overrides the parameter.
`ifdef PGC_LANES
  localparam int LANES = `PGC_LANES;
`else
  localparam int LANES = 2;
`endif
  localparam int STIM_DEPTH = 1 << 16;
  localparam int EXPECT_DEPTH = 1 << 18;
  localparam int LATENCY_LIMIT = 26;
  localparam int END_WAIT = 2000;
  localparam int END_QUIET = 64;
  localparam int LATE_HANDSHAKE = 400;
  localparam int FAIL_LIMIT = 10;
  localparam int READ_QUEUE = 256;

  // The back end hands a word to the output FIFO 20 to 22 edges after its
  // capture edge. Widened by the latency reserve, these bounds give the edges
  // at which DROP_COUNT may count a dropped word.
  localparam int DROP_EARLY = 17;
  localparam int DROP_LATE = 27;

  localparam bit [3:0] OP_END = 4'd0;
  localparam bit [3:0] OP_ADC = 4'd1;
  localparam bit [3:0] OP_WRITE = 4'd2;
  localparam bit [3:0] OP_READ = 4'd3;
  localparam bit [3:0] OP_TREADY = 4'd4;
  localparam bit [3:0] OP_RST = 4'd5;
  localparam bit [3:0] OP_CFGRST = 4'd6;
  localparam bit [3:0] OP_TRACE = 4'd7;
  localparam bit [3:0] OP_SEED = 4'd8;
  localparam bit [3:0] OP_MARK = 4'd9;

  localparam bit [7:0] ADDR_CLEAR = 8'h08;
  localparam bit [7:0] ADDR_INFO = 8'h28;
  localparam int REVISION = 5;
  localparam bit [31:0] INFO_VALUE = {8'd0, 8'(REVISION), 8'd0, 8'(LANES)};

  // ports
  logic clk;
  logic cfg_clk;
  logic rst_n;
  logic cfg_rst_n;
  logic adc_valid;
  logic adc_shot;
  logic adc_sync;
  logic [14*LANES-1:0] adc_data;
  logic trace_in_valid;
  logic [127:0] trace_in_data;
  wire trace_out_valid;
  wire [127:0] trace_out_data;
  wire phase_tvalid;
  logic phase_tready;
  wire [31:0] phase_tdata;
  wire [10:0] phase_tuser;
  wire phase_tlast;
  logic s_axil_awvalid;
  wire s_axil_awready;
  logic [7:0] s_axil_awaddr;
  logic s_axil_wvalid;
  wire s_axil_wready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  wire s_axil_bvalid;
  logic s_axil_bready;
  wire [1:0] s_axil_bresp;
  logic s_axil_arvalid;
  wire s_axil_arready;
  logic [7:0] s_axil_araddr;
  wire s_axil_rvalid;
  logic s_axil_rready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  wire [7:0] scan_out;

`ifdef PGC_LANES
  okanogan_pgc #(.LANES(LANES)) dut (
`else
  okanogan_pgc dut (
`endif
    .clk(clk),
    .cfg_clk(cfg_clk),
    .rst_n(rst_n),
    .cfg_rst_n(cfg_rst_n),
    .adc_valid(adc_valid),
    .adc_shot(adc_shot),
    .adc_sync(adc_sync),
    .adc_data(adc_data),
    .trace_in_valid(trace_in_valid),
    .trace_in_data(trace_in_data),
    .trace_out_valid(trace_out_valid),
    .trace_out_data(trace_out_data),
    .phase_tvalid(phase_tvalid),
    .phase_tready(phase_tready),
    .phase_tdata(phase_tdata),
    .phase_tuser(phase_tuser),
    .phase_tlast(phase_tlast),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run state
  real period_ns;
  string test_name;
  string case_folder;
  bit started;
  bit finished;
  int edge_now;
  int last_edge;
  int failures;

  logic [63:0] stim [STIM_DEPTH];
  logic [63:0] expected [EXPECT_DEPTH];
  int stim_count;
  int stim_ptr;
  int expect_count;
  int expect_ptr;

  // sample player
  bit [31:0] noise;
  int adc_left;
  bit adc_first;
  bit adc_first_shot;
  bit adc_first_sync;
  int adc_shift;
  bit adc_constant;
  logic signed [13:0] adc_value;

  // stream checker
  bit core_checked;
  int core_reset_edge;
  bit stall_held;
  logic [31:0] stall_data;
  logic [10:0] stall_user;
  logic stall_last;
  int ready_lows [];
  int last_low_edge;
  bit moved_last;
  int moved_last_edge;
  bit held_known;
  bit held_last;
  int held_edge;
  int tready_mode;
  int words_matched;
  int words_dropped;
  int words_lost;
  int words_timed;
  int worst_latency;
  int best_latency;
  int dropped_capture [EXPECT_DEPTH];

  // trace pipe checker
  bit trace_on;
  bit rst_seen [5];
  bit trace_valid_seen [3];
  logic [127:0] trace_data_seen [3];
  bit trace_held;
  logic [127:0] trace_last_data;
  int trace_beats;

  // resets
  bit cfg_checked;
  bit rst_releasing;
  int rst_release_edge;
  bit cfg_releasing;
  int cfg_release_edge;
  int drop_clear_edge;
  bit clear_pending;
  int clear_edge;

  // AXI4-Lite master, a request and a response per channel
  typedef struct packed {
    int cmd_edge;
    logic [7:0] addr;
    logic [31:0] data;
    logic [3:0] strb;
    logic [1:0] resp;
    logic [3:0] hold;
    logic timed;
  } write_t;

  typedef struct packed {
    int cmd_edge;
    logic [7:0] addr;
    logic [31:0] mask;
    logic [31:0] data;
    logic [1:0] resp;
    logic [3:0] hold;
    logic drops;
    logic timed;
    logic final_read;
  } read_t;

  write_t write_request;
  bit write_busy;
  bit aw_pending;
  bit w_pending;
  int aw_raise_edge;
  int w_raise_edge;
  int aw_edge;
  int w_edge;
  int write_due_edge;
  int write_taken_edge;
  write_t write_response;
  bit bresp_open;
  bit bresp_seen;
  int bresp_hold;
  int write_hs_edge;
  logic [1:0] bresp_first;
  read_t read_request;
  bit read_busy;
  int read_due_edge;
  int read_taken_edge;
  read_t read_response;
  bit rresp_open;
  bit rresp_seen;
  int rresp_hold;
  int read_hs_edge;
  logic [1:0] rresp_first;
  logic [31:0] rdata_first;
  int writes_done;
  int reads_done;

  // deferred DROP_COUNT reads
  int drop_read_edge [READ_QUEUE];
  int drop_read_clear [READ_QUEUE];
  int drop_read_cmd [READ_QUEUE];
  bit [31:0] drop_read_value [READ_QUEUE];
  bit [31:0] drop_read_mask [READ_QUEUE];
  int drop_read_head;
  int drop_read_tail;

  // throughput windows
  bit window_open;
  int window_start;
  longint window_cycles;
  longint window_groups;
  int windows;

  // end of run
  bit ending;
  int end_edge;
  int quiet_edges;
  bit tail_done;
  bit info_issued;

  task automatic fail(string message);
    failures++;
    if (failures <= FAIL_LIMIT)
      $display("FAIL edge %0d: %s", edge_now, message);
    if (failures == FAIL_LIMIT)
      finish_run();
  endtask

  function automatic int word_capture(logic [63:0] word);
    return int'(word[63:40]);
  endfunction

  function automatic string word_text(logic [63:0] word);
    string notes;
    notes = "";
    if (word[38])
      notes = {notes, ", optional"};
    if (word[39])
      notes = {notes, ", not timed"};
    return $sformatf("bin %0d phase %06h fade %0d end %0d last %0d (capture %0d%s)",
                     word[36:26], word[23:0], word[24], word[25], word[37], word_capture(word), notes);
  endfunction

  function automatic string port_text();
    return $sformatf("bin %0d phase %06h fade %0d end %0d last %0d (tdata %08h)",
                     phase_tuser, phase_tdata[23:0], phase_tdata[24], phase_tdata[25],
                     phase_tlast, phase_tdata);
  endfunction

  // clocks
  initial begin
    clk = 1'b0;
    cfg_clk = 1'b0;
    wait (started);
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      cfg_clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
      #(period_ns / 2.0);
      clk = 1'b1;
      cfg_clk = 1'b0;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // case files and start-up state
  initial begin
    int op;
    bit has_end;
    bit has_rst;
    bit has_cfgrst;
    string stim_file;
    string expect_file;

    started = 1'b0;
    finished = 1'b0;
    failures = 0;
    edge_now = -1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 10.0;
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("FAIL: no +test=NAME given");
      failures++;
    end

    if (!$value$plusargs("cases=%s", case_folder))
      case_folder = "tests/cases";

    stim_file = $sformatf("%s/%s/stim.hex", case_folder, test_name);
    expect_file = $sformatf("%s/%s/expect.hex", case_folder, test_name);
    stim[0] = '1;
    expected[0] = '1;
    $readmemh(stim_file, stim);
    $readmemh(expect_file, expected);
    if (stim[0] >= 64'(STIM_DEPTH) || expected[0] >= 64'(EXPECT_DEPTH)) begin
      $display("FAIL: cannot read %s and %s, or they exceed %0d and %0d words",
               stim_file, expect_file, STIM_DEPTH - 1, EXPECT_DEPTH - 1);
      failures++;
      stim_count = 1;
      expect_count = 1;
    end else begin
      stim_count = int'(stim[0]) + 1;
      expect_count = int'(expected[0]) + 1;
    end

    // stimulus sanity
    has_end = 1'b0;
    has_rst = 1'b0;
    has_cfgrst = 1'b0;
    last_edge = 0;
    for (int i = 1; i < stim_count; i++) begin
      op = int'(stim[i][63:60]);
      if (int'(stim[i][59:32]) < last_edge) begin
        $display("FAIL: stimulus word %0d at edge %0d is out of order", i, stim[i][59:32]);
        failures++;
      end
      last_edge = int'(stim[i][59:32]);
      if (op == int'(OP_END))
        has_end = 1'b1;
      if (op == int'(OP_RST))
        has_rst = 1'b1;
      if (op == int'(OP_CFGRST))
        has_cfgrst = 1'b1;
      if (op == int'(OP_WRITE) || op == int'(OP_READ))
        i++;
      else if (op > int'(OP_MARK)) begin
        $display("FAIL: stimulus word %0d has unknown opcode %0d", i, op);
        failures++;
      end
    end
    if (failures == 0 && (!has_end || !has_rst || !has_cfgrst)) begin
      $display("FAIL: stimulus lacks END, RST or CFGRST");
      failures++;
    end
    for (int i = 2; i < expect_count; i++)
      if (word_capture(expected[i]) < word_capture(expected[i - 1])) begin
        $display("FAIL: expected word %0d is out of capture order", i);
        failures++;
        break;
      end
    if (failures != 0) begin
      $display("BENCH FAIL");
      $finish;
    end else
      $display("test %s: %0d stimulus words, %0d expected words, last command at edge %0d, clk %0.3f ns",
             test_name, stim_count - 1, expect_count - 1, last_edge, period_ns);

    // inputs before the first edge
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    adc_valid = 1'b0;
    adc_shot = 1'b1;
    adc_sync = 1'b1;
    adc_data = {LANES{14'h2AAA}};
    trace_in_valid = 1'b0;
    trace_in_data = '0;
    phase_tready = 1'b1;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr = '0;
    s_axil_wvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_bready = 1'b1;
    s_axil_arvalid = 1'b0;
    s_axil_araddr = '0;
    s_axil_rready = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    // checker state, set here because gate-level runs randomize the rest
    stim_ptr = 1;
    expect_ptr = 1;
    noise = 32'h1;
    adc_left = 0;
    adc_first = 1'b0;
    adc_first_shot = 1'b0;
    adc_first_sync = 1'b0;
    adc_shift = 0;
    adc_constant = 1'b0;
    adc_value = '0;
    core_checked = 1'b0;
    core_reset_edge = -1;
    stall_held = 1'b0;
    stall_data = '0;
    stall_user = '0;
    stall_last = 1'b0;
    last_low_edge = -1;
    ready_lows = new[last_edge + END_WAIT + END_QUIET + LATE_HANDSHAKE + 16];
    moved_last = 1'b0;
    moved_last_edge = 0;
    held_known = 1'b0;
    held_last = 1'b0;
    held_edge = 0;
    tready_mode = 1;
    words_matched = 0;
    words_dropped = 0;
    words_lost = 0;
    words_timed = 0;
    worst_latency = 0;
    best_latency = 0;
    trace_on = 1'b0;
    for (int i = 0; i < 5; i++)
      rst_seen[i] = 1'b0;
    for (int i = 0; i < 3; i++) begin
      trace_valid_seen[i] = 1'b0;
      trace_data_seen[i] = '0;
    end
    trace_held = 1'b0;
    trace_last_data = '0;
    trace_beats = 0;
    cfg_checked = 1'b0;
    rst_releasing = 1'b0;
    rst_release_edge = 0;
    cfg_releasing = 1'b0;
    cfg_release_edge = 0;
    drop_clear_edge = 0;
    clear_pending = 1'b0;
    clear_edge = 0;
    write_request = '0;
    write_response = '0;
    write_busy = 1'b0;
    aw_pending = 1'b0;
    w_pending = 1'b0;
    aw_raise_edge = 0;
    w_raise_edge = 0;
    write_taken_edge = -8;
    bresp_open = 1'b0;
    bresp_seen = 1'b0;
    bresp_hold = 0;
    read_request = '0;
    read_response = '0;
    read_busy = 1'b0;
    read_taken_edge = -8;
    rresp_open = 1'b0;
    rresp_seen = 1'b0;
    rresp_hold = 0;
    writes_done = 0;
    reads_done = 0;
    drop_read_head = 0;
    drop_read_tail = 0;
    window_open = 1'b0;
    window_start = 0;
    window_cycles = 0;
    window_groups = 0;
    windows = 0;
    ending = 1'b0;
    end_edge = 0;
    quiet_edges = 0;
    tail_done = 1'b0;
    info_issued = 1'b0;
    started = failures == 0;
  end

  // per-edge player and checker
  always @(posedge clk) begin
    if (started) begin
      edge_now = edge_now + 1;
      take_history();
      check_quiet();
      check_stream();
      check_trace();
      if (edge_now % 2 == 0)
        check_bus();
      apply_clear();
      release_resets();
      if (!ending)
        run_commands();
      drive_inputs();
      if (ending)
        close_run();
      if (edge_now > last_edge + END_WAIT + END_QUIET + LATE_HANDSHAKE) begin
        fail($sformatf("watchdog: run still open %0d edges after its last command", edge_now - last_edge));
        finish_run();
      end
    end
  end

  task automatic take_history();
    for (int i = 4; i > 0; i--)
      rst_seen[i] = rst_seen[i - 1];
    rst_seen[0] = rst_n;
    for (int i = 2; i > 0; i--) begin
      trace_valid_seen[i] = trace_valid_seen[i - 1];
      trace_data_seen[i] = trace_data_seen[i - 1];
    end
    trace_valid_seen[0] = trace_in_valid;
    trace_data_seen[0] = trace_in_data;
  endtask

  // ports quiet in reset
  task automatic check_quiet();
    if (core_checked && !rst_n && (phase_tvalid || trace_out_valid))
      fail($sformatf("rst_n low but phase_tvalid %0d trace_out_valid %0d", phase_tvalid, trace_out_valid));
    if (core_checked && !phase_tvalid && phase_tlast !== 1'b0)
      fail($sformatf("phase_tlast %b while phase_tvalid is low", phase_tlast));
    if (cfg_checked && !cfg_rst_n && (s_axil_awready || s_axil_wready || s_axil_arready))
      fail($sformatf("cfg_rst_n low but awready %0d wready %0d arready %0d",
                     s_axil_awready, s_axil_wready, s_axil_arready));
    if (cfg_checked && !cfg_rst_n && (s_axil_bvalid || s_axil_rvalid))
      fail($sformatf("cfg_rst_n low but bvalid %0d rvalid %0d", s_axil_bvalid, s_axil_rvalid));
  endtask

  // output stream
  task automatic check_stream();
    ready_lows[edge_now] = (edge_now > 0 ? ready_lows[edge_now - 1] : 0) + (phase_tready ? 0 : 1);
    if (!phase_tready)
      last_low_edge = edge_now;
    if (!core_checked)
      return;
    if (stall_held && rst_n && rst_seen[1]
        && (!phase_tvalid || phase_tdata != stall_data || phase_tuser != stall_user || phase_tlast != stall_last))
      fail($sformatf("stalled word changed: held tdata %08h tuser %0d tlast %0d, now tvalid %0d tdata %08h tuser %0d tlast %0d",
                     stall_data, stall_user, stall_last, phase_tvalid, phase_tdata, phase_tuser, phase_tlast));
    stall_held = rst_n && phase_tvalid && !phase_tready;
    stall_data = phase_tdata;
    stall_user = phase_tuser;
    stall_last = phase_tlast;

    if (rst_n && phase_tvalid && phase_tready)
      match_word();
  endtask

  // a core reset loses every word captured up to its edge
  function automatic bit same_kind(logic [63:0] word);
    return word[36:26] == phase_tuser && word[25] == phase_tdata[25] && word_capture(word) > core_reset_edge;
  endfunction

  function automatic bit same_content(logic [63:0] word);
    return phase_tdata == {6'd0, word[25:0]} && phase_tuser == word[36:26];
  endfunction

  task automatic match_word();
    int found;
    int latency;
    bit last_passed;
    logic [63:0] word;

    found = expect_ptr;
    while (found < expect_count && !same_kind(expected[found]))
      found++;
    if (found == expect_count) begin
      fail($sformatf("unexpected word: %s", port_text()));
      return;
    end

    // several windows of one bin can lie among dropped words, so take the one that matches
    if (!same_content(expected[found]) && ready_low(word_capture(expected[expect_ptr]), edge_now))
      for (int i = found + 1; i < expect_count; i++)
        if (same_kind(expected[i]) && same_content(expected[i])) begin
          found = i;
          break;
        end

    pass_over(found, 1'b0, last_passed);
    if (moved_last && !last_passed)
      fail($sformatf("tlast at edge %0d stood on a word that expects none, and no dropped word after it had tlast",
                     moved_last_edge));
    moved_last = 1'b0;

    word = expected[found];
    expect_ptr = found + 1;
    words_matched++;
    if (!same_content(word))
      fail($sformatf("word mismatch: expected %s, got %s", word_text(word), port_text()));
    if (phase_tlast && !word[37]) begin
      moved_last = 1'b1;
      moved_last_edge = edge_now;
    end else if (phase_tlast != word[37])
      fail($sformatf("tlast missing: expected %s, got %s", word_text(word), port_text()));
    held_known = 1'b1;
    held_last = phase_tlast;
    held_edge = edge_now;

    latency = edge_now - word_capture(word);
    if (latency <= 0)
      fail($sformatf("word arrived before its capture edge: expected %s, got %s", word_text(word), port_text()));
    else if (!word[39] && last_low_edge < word_capture(word)) begin
      words_timed++;
      if (words_timed == 1 || latency > worst_latency)
        worst_latency = latency;
      if (words_timed == 1 || latency < best_latency)
        best_latency = latency;
      if (latency > LATENCY_LIMIT)
        fail($sformatf("latency %0d over %0d cycles: %s", latency, LATENCY_LIMIT, word_text(word)));
    end
    resolve_drop_reads(1'b0);
  endtask

  // whether phase_tready was sampled low at some edge from first to last
  function automatic bit ready_low(int first, int last);
    int from;
    int to;
    from = first < 0 ? 0 : first;
    to = last > edge_now ? edge_now : last;
    if (from > to)
      return 1'b0;
    return ready_lows[to] - (from > 0 ? ready_lows[from - 1] : 0) != 0;
  endfunction

  // Expected words skipped up to index stop, and whether one of them had
  // tlast. A word can only have been dropped if phase_tready was low at some
  // edge while it could still meet a full FIFO.
  task automatic pass_over(int stop, bit at_end, output bit last_passed);
    string what;
    if (at_end)
      what = "word never arrived";
    else
      what = "word skipped";
    last_passed = 1'b0;
    for (int i = expect_ptr; i < stop; i++) begin
      if (expected[i][38]) begin
        words_lost++;
        continue;
      end
      if (!ready_low(word_capture(expected[i]), word_capture(expected[i]) + DROP_LATE))
        fail($sformatf("%s, phase_tready high from its capture until it was due: %s", what, word_text(expected[i])));
      dropped_capture[words_dropped] = word_capture(expected[i]);
      words_dropped++;
      if (expected[i][37]) begin
        if (held_known && !held_last)
          fail($sformatf("dropped word had tlast, but the word before it (edge %0d) came without: %s",
                         held_edge, word_text(expected[i])));
        last_passed = 1'b1;
      end
    end
  endtask

  // DROP_COUNT reads, compared once every word that it could count is settled
  task automatic resolve_drop_reads(bit at_end);
    int low;
    int high;
    int read_edge;
    int clear_from;
    bit matched;
    while (drop_read_head != drop_read_tail) begin
      read_edge = drop_read_edge[drop_read_head % READ_QUEUE];
      clear_from = drop_read_clear[drop_read_head % READ_QUEUE];
      if (!at_end && expect_ptr < expect_count
          && word_capture(expected[expect_ptr]) + DROP_EARLY <= read_edge - 1)
        break;
      low = 0;
      high = 0;
      for (int i = 0; i < words_dropped; i++) begin
        if (dropped_capture[i] + DROP_EARLY >= clear_from && dropped_capture[i] + DROP_LATE <= read_edge - 1)
          low++;
        if (dropped_capture[i] + DROP_LATE >= clear_from && dropped_capture[i] + DROP_EARLY <= read_edge - 1)
          high++;
      end
      matched = 1'b0;
      for (int count = low; count <= high; count++)
        if (((drop_read_value[drop_read_head % READ_QUEUE] ^ 32'(count)) & drop_read_mask[drop_read_head % READ_QUEUE]) == 0)
          matched = 1'b1;
      if (!matched)
        fail($sformatf("DROP_COUNT read at edge %0d (command edge %0d) gave %0d, testbench counts %0d to %0d dropped words since edge %0d",
                       read_edge, drop_read_cmd[drop_read_head % READ_QUEUE],
                       drop_read_value[drop_read_head % READ_QUEUE], low, high, clear_from));
      drop_read_head++;
    end
  endtask

  // trace pipe
  task automatic check_trace();
    bit expect_valid;
    if (!core_checked)
      return;
    expect_valid = trace_valid_seen[2];
    for (int i = 0; i < 5; i++)
      if (!rst_seen[i])
        expect_valid = 1'b0;
    if (!rst_n)
      trace_held = 1'b0;
    if (trace_out_valid != expect_valid)
      fail($sformatf("trace_out_valid %0d, expected %0d", trace_out_valid, expect_valid));
    else if (trace_out_valid && trace_out_data != trace_data_seen[2])
      fail($sformatf("trace_out_data %032h, expected %032h", trace_out_data, trace_data_seen[2]));
    else if (!trace_out_valid && trace_held && trace_out_data != trace_last_data)
      fail($sformatf("trace_out_data %032h changed while valid low, last beat %032h", trace_out_data, trace_last_data));
    if (trace_out_valid) begin
      trace_held = 1'b1;
      trace_last_data = trace_out_data;
      trace_beats++;
    end
  endtask

  // AXI4-Lite handshakes and responses, at cfg_clk edges
  task automatic check_bus();
    check_write_response();
    check_write_request();
    check_read_response();
    check_read_request();
  endtask

  // a response held off by a low ready stays on the port unchanged
  task automatic check_write_response();
    if (!bresp_open) begin
      if (cfg_checked && s_axil_bvalid)
        fail("write response with no write outstanding");
      return;
    end
    if (!s_axil_bvalid) begin
      fail($sformatf("write to %02h: no response at edge %0d after its handshake at edge %0d",
                     write_response.addr, edge_now, write_hs_edge));
      close_write_response();
      return;
    end
    if (!bresp_seen) begin
      bresp_seen = 1'b1;
      bresp_first = s_axil_bresp;
      if (s_axil_bresp != write_response.resp)
        fail($sformatf("write to %02h data %08h strobes %h: BRESP %0d, expected %0d",
                       write_response.addr, write_response.data, write_response.strb, s_axil_bresp,
                       write_response.resp));
    end else if (s_axil_bresp != bresp_first)
      fail($sformatf("write to %02h from edge %0d: BRESP changed from %0d to %0d while BREADY was low",
                     write_response.addr, write_response.cmd_edge, bresp_first, s_axil_bresp));
    if (bresp_hold > 0)
      bresp_hold--;
    else begin
      writes_done++;
      close_write_response();
    end
  endtask

  task automatic close_write_response();
    bresp_open = 1'b0;
    write_taken_edge = edge_now;
    if (write_busy && write_due_edge < edge_now + 2)
      write_due_edge = edge_now + 2;
  endtask

  task automatic check_write_request();
    if (!write_busy)
      return;
    if (aw_pending && edge_now > aw_raise_edge && s_axil_awready) begin
      aw_pending = 1'b0;
      aw_edge = edge_now;
      s_axil_awvalid <= 1'b0;
    end
    if (w_pending && edge_now > w_raise_edge && s_axil_wready) begin
      w_pending = 1'b0;
      w_edge = edge_now;
      s_axil_wvalid <= 1'b0;
    end
    if (!aw_pending && !w_pending) begin
      write_busy = 1'b0;
      write_hs_edge = edge_now;
      if (aw_edge != w_edge)
        fail($sformatf("write to %02h: address handshake at edge %0d, data handshake at edge %0d",
                       write_request.addr, aw_edge, w_edge));
      else if (write_request.timed && edge_now != write_due_edge)
        fail($sformatf("write to %02h from edge %0d: handshake at edge %0d, expected %0d",
                       write_request.addr, write_request.cmd_edge, edge_now, write_due_edge));
      if (bresp_open)
        fail($sformatf("write to %02h: handshake at edge %0d while the response to the write from edge %0d waits",
                       write_request.addr, edge_now, write_response.cmd_edge));
      write_response = write_request;
      bresp_open = 1'b1;
      bresp_seen = 1'b0;
      bresp_hold = int'(write_request.hold);
      if (write_request.addr == ADDR_CLEAR && write_request.strb == 4'hF && write_request.data[0]
          && write_request.resp == 2'd0) begin
        clear_pending = 1'b1;
        clear_edge = edge_now + 1;
      end
    end else if (write_request.timed && !bresp_open && edge_now >= write_due_edge) begin
      fail($sformatf("write to %02h from edge %0d: no handshake at edge %0d",
                     write_request.addr, write_request.cmd_edge, edge_now));
      write_request.timed = 1'b0;
    end else if (edge_now > write_request.cmd_edge + LATE_HANDSHAKE) begin
      fail($sformatf("write to %02h from edge %0d: no handshake", write_request.addr, write_request.cmd_edge));
      abandon_write();
    end
  endtask

  task automatic check_read_response();
    if (!rresp_open) begin
      if (cfg_checked && s_axil_rvalid)
        fail("read data with no read outstanding");
      return;
    end
    if (!s_axil_rvalid) begin
      fail($sformatf("read of %02h: no data at edge %0d after its handshake at edge %0d",
                     read_response.addr, edge_now, read_hs_edge));
      close_read_response();
      return;
    end
    if (!rresp_seen) begin
      rresp_seen = 1'b1;
      rresp_first = s_axil_rresp;
      rdata_first = s_axil_rdata;
      check_read();
    end else if (s_axil_rresp != rresp_first || s_axil_rdata != rdata_first)
      fail($sformatf("read of %02h from edge %0d: RRESP %0d data %08h changed to %0d %08h while RREADY was low",
                     read_response.addr, read_response.cmd_edge, rresp_first, rdata_first,
                     s_axil_rresp, s_axil_rdata));
    if (rresp_hold > 0)
      rresp_hold--;
    else begin
      reads_done++;
      close_read_response();
    end
  endtask

  task automatic close_read_response();
    rresp_open = 1'b0;
    read_taken_edge = edge_now;
    if (read_busy && read_due_edge < edge_now + 2)
      read_due_edge = edge_now + 2;
  endtask

  task automatic check_read_request();
    if (!read_busy)
      return;
    if (s_axil_arready) begin
      read_busy = 1'b0;
      read_hs_edge = edge_now;
      s_axil_arvalid <= 1'b0;
      if (read_request.timed && edge_now != read_due_edge)
        fail($sformatf("read of %02h from edge %0d: handshake at edge %0d, expected %0d",
                       read_request.addr, read_request.cmd_edge, edge_now, read_due_edge));
      if (rresp_open)
        fail($sformatf("read of %02h: handshake at edge %0d while the data of the read from edge %0d waits",
                       read_request.addr, edge_now, read_response.cmd_edge));
      read_response = read_request;
      rresp_open = 1'b1;
      rresp_seen = 1'b0;
      rresp_hold = int'(read_request.hold);
    end else if (read_request.timed && !rresp_open && edge_now >= read_due_edge) begin
      fail($sformatf("read of %02h from edge %0d: no handshake at edge %0d",
                     read_request.addr, read_request.cmd_edge, edge_now));
      read_request.timed = 1'b0;
    end else if (edge_now > read_request.cmd_edge + LATE_HANDSHAKE) begin
      fail($sformatf("read of %02h from edge %0d: no handshake", read_request.addr, read_request.cmd_edge));
      abandon_read();
    end
  endtask

  task automatic check_read();
    if (s_axil_rresp != read_response.resp)
      fail($sformatf("read of %02h from edge %0d: RRESP %0d, expected %0d (data %08h)",
                     read_response.addr, read_response.cmd_edge, s_axil_rresp, read_response.resp, s_axil_rdata));
    if (read_response.addr == ADDR_INFO && s_axil_rresp == 2'd0 && s_axil_rdata[7:0] != 8'(LANES))
      fail($sformatf("INFO reads %08h, but the testbench has LANES = %0d", s_axil_rdata, LANES));
    if (read_response.final_read && s_axil_rdata != INFO_VALUE)
      fail($sformatf("final INFO read %08h, expected %08h", s_axil_rdata, INFO_VALUE));
    if (read_response.drops) begin
      if (drop_read_tail - drop_read_head >= READ_QUEUE)
        fail("too many DROP_COUNT reads waiting");
      else begin
        drop_read_edge[drop_read_tail % READ_QUEUE] = read_hs_edge;
        drop_read_clear[drop_read_tail % READ_QUEUE] = drop_clear_edge;
        drop_read_cmd[drop_read_tail % READ_QUEUE] = read_response.cmd_edge;
        drop_read_value[drop_read_tail % READ_QUEUE] = s_axil_rdata;
        drop_read_mask[drop_read_tail % READ_QUEUE] = read_response.mask;
        drop_read_tail++;
        resolve_drop_reads(1'b0);
      end
    end else if (((s_axil_rdata ^ read_response.data) & read_response.mask) != 0)
      fail($sformatf("read of %02h from edge %0d: data %08h, expected %08h under mask %08h",
                     read_response.addr, read_response.cmd_edge, s_axil_rdata, read_response.data,
                     read_response.mask));
  endtask

  // cfg_rst_n ends both the request and the response of a channel
  task automatic abandon_write();
    if (bresp_open)
      write_taken_edge = edge_now;
    write_busy = 1'b0;
    bresp_open = 1'b0;
    aw_pending = 1'b0;
    w_pending = 1'b0;
    s_axil_awvalid <= 1'b0;
    s_axil_wvalid <= 1'b0;
  endtask

  task automatic abandon_read();
    if (rresp_open)
      read_taken_edge = edge_now;
    read_busy = 1'b0;
    rresp_open = 1'b0;
    s_axil_arvalid <= 1'b0;
  endtask

  // CLEAR.CORE acts at the clk edge after its handshake unless cfg_rst_n fell first
  task automatic apply_clear();
    if (clear_pending && edge_now == clear_edge) begin
      clear_pending = 1'b0;
      if (cfg_rst_n)
        drop_clear_edge = edge_now;
    end
  endtask

  task automatic release_resets();
    if (rst_releasing && edge_now == rst_release_edge) begin
      rst_n <= 1'b1;
      rst_releasing = 1'b0;
    end
    if (cfg_releasing && edge_now == cfg_release_edge) begin
      cfg_rst_n <= 1'b1;
      cfg_releasing = 1'b0;
    end
  endtask

  task automatic run_commands();
    logic [63:0] command;
    logic [63:0] extra;
    int command_edge;
    bit [31:0] argument;
    while (!ending && stim_ptr < stim_count && int'(stim[stim_ptr][59:32]) <= edge_now) begin
      command = stim[stim_ptr];
      command_edge = int'(command[59:32]);
      argument = command[31:0];
      extra = (stim_ptr + 1 < stim_count) ? stim[stim_ptr + 1] : '0;
      stim_ptr++;
      if (command_edge != edge_now)
        fail($sformatf("stimulus command %016h for edge %0d reached late", command, command_edge));
      case (command[63:60])
        OP_END: begin
          ending = 1'b1;
          end_edge = edge_now;
          if (window_open)
            fail("throughput window still open at END");
        end
        OP_ADC: begin
          if (adc_left != 0)
            fail($sformatf("ADC command while %0d groups of the previous one remain", adc_left));
          adc_left = int'(argument[15:0]);
          adc_first = 1'b1;
          adc_first_shot = argument[16];
          adc_first_sync = argument[17];
          adc_shift = int'(argument[21:18]);
          adc_constant = argument[22];
          adc_value = 14'($signed(argument[31:23]));
        end
        OP_WRITE: begin
          stim_ptr++;
          start_write(argument[7:0], extra[31:0], argument[11:8], argument[13:12], argument[18:15], argument[21:19],
                      argument[22], !argument[14]);
        end
        OP_READ: begin
          stim_ptr++;
          start_read(argument[7:0], extra[63:32], extra[31:0], argument[9:8], argument[15:12], argument[10],
                     !argument[11], 1'b0);
        end
        OP_TREADY:
          tready_mode = int'(argument[1:0]);
        OP_RST: begin
          rst_n <= 1'b0;
          rst_releasing = 1'b1;
          rst_release_edge = edge_now + int'(argument[15:0]);
          core_checked = 1'b1;
          core_reset_edge = edge_now;
          drop_clear_edge = edge_now + 1;
          held_known = 1'b0;
        end
        OP_CFGRST: begin
          cfg_rst_n <= 1'b0;
          cfg_releasing = 1'b1;
          cfg_release_edge = edge_now + int'(argument[15:0]);
          cfg_checked = 1'b1;
          abandon_write();
          abandon_read();
        end
        OP_TRACE:
          trace_on = argument[0];
        OP_SEED: begin
          if (argument == 0)
            fail("sample generator seeded with zero");
          noise = argument;
        end
        OP_MARK: begin
          if (argument[0] && !window_open) begin
            window_open = 1'b1;
            window_start = edge_now;
          end else if (!argument[0] && window_open) begin
            window_open = 1'b0;
            window_cycles += longint'(edge_now) - longint'(window_start);
            windows++;
          end else
            fail("unbalanced MARK");
        end
        default:
          fail($sformatf("unknown stimulus command %016h", command));
      endcase
    end
  endtask

  task automatic start_write(bit [7:0] addr, bit [31:0] data, bit [3:0] strb, bit [1:0] resp, bit [3:0] hold,
                             bit [2:0] lead, bit data_first, bit timed);
    if (write_busy)
      fail($sformatf("write to %02h issued while the write from edge %0d is open", addr, write_request.cmd_edge));
    if (edge_now % 2 != 0)
      fail($sformatf("write to %02h issued at an odd edge", addr));
    write_busy = 1'b1;
    aw_pending = 1'b1;
    w_pending = 1'b1;
    write_request.cmd_edge = edge_now;
    write_request.addr = addr;
    write_request.data = data;
    write_request.strb = strb;
    write_request.resp = resp;
    write_request.hold = hold;
    write_request.timed = timed;

    // the leading channel goes up now, the other one lead cfg_clk cycles later
    aw_raise_edge = edge_now + (data_first ? 2 * int'(lead) : 0);
    w_raise_edge = edge_now + (data_first ? 0 : 2 * int'(lead));
    write_due_edge = edge_now + 2 * int'(lead) + 4;
    if (!bresp_open && write_due_edge < write_taken_edge + 2)
      write_due_edge = write_taken_edge + 2;
  endtask

  task automatic start_read(bit [7:0] addr, bit [31:0] mask, bit [31:0] data, bit [1:0] resp, bit [3:0] hold,
                            bit drops, bit timed, bit final_read);
    if (read_busy)
      fail($sformatf("read of %02h issued while the read from edge %0d is open", addr, read_request.cmd_edge));
    if (edge_now % 2 != 0)
      fail($sformatf("read of %02h issued at an odd edge", addr));
    read_busy = 1'b1;
    read_request.cmd_edge = edge_now;
    read_request.addr = addr;
    read_request.mask = mask;
    read_request.data = data;
    read_request.resp = resp;
    read_request.hold = hold;
    read_request.drops = drops;
    read_request.timed = timed;
    read_request.final_read = final_read;
    read_due_edge = edge_now + 4;
    if (!rresp_open && read_due_edge < read_taken_edge + 2)
      read_due_edge = read_taken_edge + 2;
    s_axil_arvalid <= 1'b1;
    s_axil_araddr <= addr;
  endtask

  // a constant command still advances the generator
  task automatic next_group(output logic [14*LANES-1:0] group);
    logic signed [13:0] sample;
    for (int lane = 0; lane < LANES; lane++) begin
      noise = noise ^ (noise << 13);
      noise = noise ^ (noise >> 17);
      noise = noise ^ (noise << 5);
      sample = noise[13:0];
      group[14*lane +: 14] = adc_constant ? adc_value : sample >>> adc_shift;
    end
  endtask

  // inputs for the next edge
  task automatic drive_inputs();
    logic [14*LANES-1:0] group;
    logic [127:0] trace_word;

    if (adc_left > 0 && !ending) begin
      next_group(group);
      adc_valid <= 1'b1;
      adc_shot <= adc_first && adc_first_shot;
      adc_sync <= adc_first && adc_first_sync;
      adc_data <= group;
      adc_first = 1'b0;
      adc_left--;
      if (window_open)
        window_groups++;
    end else begin
      adc_valid <= 1'b0;
      adc_shot <= 1'b1;
      adc_sync <= 1'b1;
      adc_data <= {LANES{14'h2AAA}};
    end

    case (tready_mode)
      0: phase_tready <= 1'b0;
      1: phase_tready <= 1'b1;
      2: phase_tready <= $urandom_range(1, 0) == 0;
      default: phase_tready <= $urandom_range(7, 0) == 0;
    endcase

    trace_word = {$urandom, $urandom, $urandom, $urandom};
    trace_in_valid <= trace_on && !ending && $urandom_range(1, 0) == 0;
    trace_in_data <= trace_word;

    // a write channel whose valid is not up yet is idle, so its inputs are random
    if (aw_pending && edge_now == aw_raise_edge) begin
      s_axil_awvalid <= 1'b1;
      s_axil_awaddr <= write_request.addr;
    end else if (!aw_pending || edge_now < aw_raise_edge)
      s_axil_awaddr <= 8'($urandom);
    if (w_pending && edge_now == w_raise_edge) begin
      s_axil_wvalid <= 1'b1;
      s_axil_wdata <= write_request.data;
      s_axil_wstrb <= write_request.strb;
    end else if (!w_pending || edge_now < w_raise_edge) begin
      s_axil_wdata <= $urandom;
      s_axil_wstrb <= 4'($urandom);
    end
    if (!read_busy)
      s_axil_araddr <= 8'($urandom);

    // ready is free while nothing waits, and low for the cycles a response is held off
    if (bresp_open)
      s_axil_bready <= bresp_hold == 0;
    else if (edge_now % 2 == 0)
      s_axil_bready <= $urandom_range(1, 0) == 0;
    if (rresp_open)
      s_axil_rready <= rresp_hold == 0;
    else if (edge_now % 2 == 0)
      s_axil_rready <= $urandom_range(1, 0) == 0;
  endtask

  // END: let the stream drain, then read INFO and finish
  task automatic close_run();
    bit last_passed;
    if (expect_ptr == expect_count && !write_busy && !bresp_open && !read_busy && !rresp_open && !phase_tvalid)
      quiet_edges++;
    else
      quiet_edges = 0;

    if (!tail_done && (quiet_edges >= END_QUIET || edge_now >= end_edge + END_WAIT)) begin
      pass_over(expect_count, 1'b1, last_passed);
      if (moved_last && !last_passed)
        fail($sformatf("tlast at edge %0d stood on a word that expects none, and no dropped word after it had tlast",
                       moved_last_edge));
      moved_last = 1'b0;
      expect_ptr = expect_count;
      resolve_drop_reads(1'b1);
      tail_done = 1'b1;
    end

    if (tail_done && !info_issued && !write_busy && !bresp_open && !read_busy && !rresp_open && edge_now % 2 == 0) begin
      if (!cfg_rst_n || cfg_releasing) begin
        fail("configuration domain in reset at END, INFO not read");
        finish_run();
      end else begin
        info_issued = 1'b1;
        start_read(ADDR_INFO, '1, INFO_VALUE, 2'd0, 2'd0, 1'b0, 1'b1, 1'b1);
      end
    end

    if (info_issued && !read_busy && !rresp_open)
      finish_run();
  endtask

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    started = 1'b0;
    if (window_open)
      fail("throughput window never closed");
    if (test_name == "workload" && windows == 0)
      fail("workload has no throughput window");
    $display("FIGURE cycles %0d", edge_now + 1);
    $display("FIGURE latency_cycles %0d", worst_latency);
    if (windows > 0)
      $display("FIGURE bins_per_cycle %0.3f",
               real'(window_groups * LANES) / real'(window_cycles));
    $display("words %0d matched, %0d dropped, %0d optional not seen, %0d timed (latency %0d to %0d); %0d writes, %0d reads; %0d trace beats",
             words_matched, words_dropped, words_lost, words_timed, best_latency, worst_latency,
             writes_done, reads_done, trace_beats);
    if (failures != 0) begin
      $display("%0d failures", failures);
      $display("BENCH FAIL");
    end else
      $display("BENCH PASS");
    $finish;
  endtask

endmodule
