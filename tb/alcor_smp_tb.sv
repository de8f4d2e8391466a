// ============================================================================
// alcor_smp_tb.sv
// Self-checking top-level testbench of the sampling unit
// ============================================================================

`timescale 1ns / 1ps

// A patched copy of the design names its own case folder, because the bench
// always runs from the repository root.
`ifndef CASE_ROOT
`define CASE_ROOT "tests/cases/"
`endif

module alcor_smp_tb;

  // --------------------------------------------------------------------------
  // Limits and fixed figures
  // --------------------------------------------------------------------------

  localparam int MAX_DESC       = 8192;
  localparam int MAX_LOGITS     = 262144;
  localparam int MAX_SCALED     = 131072;
  localparam int MAX_RESULTS    = 1024;
  localparam int MAX_REQUESTS   = 2048;
  localparam int RING_SIZE      = 64;

  localparam int RESET_SETTLE   = 4;
  localparam int CLEAR_CYCLES   = 128;
  localparam int READY_DEADLINE = 300;
  localparam int EAST_CREDITS   = 8;
  localparam int APB_SETTLE     = 4;
  localparam int APB_WAIT_LIMIT = 50;
  localparam int CROSSING_WAIT  = 300;
  localparam int STOP_PAUSE     = 10;
  localparam int STOP_SETTLE    = 25;
  localparam int BUSY_READS     = 500;
  localparam int IDLE_LIMIT     = 20000;
  localparam int CYCLE_LIMIT    = 1000000;
  localparam int TAIL_CYCLES    = 500;
  localparam int LONG_RESET     = 100;
  localparam int RESULT_HOLD    = 3000;
  localparam int RESULT_SPACING = 4;

  // A beat accepted on edge n sits in the output register after edge n+5,
  // so with sl_ready high it transfers on edge n+6.
  localparam int EAST_LATENCY   = 6;

  localparam logic [11:0] ADDR_ID     = 12'h000;
  localparam logic [11:0] ADDR_CTRL   = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  real period_ns = 1.0;

  logic clk      = 1'b0;
  logic apb_pclk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // The APB clock starts off the core grid so that no edges coincide.
  initial begin
    #3.3;
    forever begin
      apb_pclk = ~apb_pclk;
      #5.0;
    end
  end

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  logic         rst_n       = 1'b0;
  logic         apb_presetn = 1'b0;

  logic         lg_valid    = 1'b0;
  logic         lg_ready;
  logic [255:0] lg_data     = '0;
  logic [15:0]  lg_pmask    = '0;
  logic         lg_last     = 1'b0;

  logic         desc_valid  = 1'b0;
  logic         desc_ready;
  logic [63:0]  desc_data   = '0;
  logic         desc_last   = 1'b0;

  logic         sl_valid;
  logic         sl_ready    = 1'b0;
  logic [255:0] sl_data;
  logic         sl_last;

  logic         res_valid;
  logic         res_ready   = 1'b0;
  logic [31:0]  res_data;

  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'b0;
  logic [11:0]  apb_paddr   = '0;
  logic [31:0]  apb_pwdata  = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic         scan_en     = 1'b0;
  logic         scan_mode   = 1'b0;
  logic [15:0]  scan_in     = '0;
  logic [15:0]  scan_out;

  alcor_smp dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .lg_valid    (lg_valid),
    .lg_ready    (lg_ready),
    .lg_data     (lg_data),
    .lg_pmask    (lg_pmask),
    .lg_last     (lg_last),
    .desc_valid  (desc_valid),
    .desc_ready  (desc_ready),
    .desc_data   (desc_data),
    .desc_last   (desc_last),
    .sl_valid    (sl_valid),
    .sl_ready    (sl_ready),
    .sl_data     (sl_data),
    .sl_last     (sl_last),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // --------------------------------------------------------------------------
  // Failure reporting
  // --------------------------------------------------------------------------

  int cycle     = 0;
  int apb_cycle = 0;
  int failures  = 0;

  function automatic void fail(input string message);
    failures = failures + 1;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (failures >= 10) begin
      $fatal(1, "BENCH FAIL: too many failures");
    end
  endfunction

  // --------------------------------------------------------------------------
  // Pseudo-random sources
  // --------------------------------------------------------------------------

  logic [31:0] random_state = 32'h2545_F491;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic logic [255:0] random_beat();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) begin
      value[32*i +: 32] = random_word();
    end
    return value;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % limit);
  endfunction

  // --------------------------------------------------------------------------
  // Case files
  // --------------------------------------------------------------------------

  // Every array is one bit wider than its file words or has spare top bits,
  // and starts with those bits set, so that a word the file did not supply
  // is seen as such.
  logic [67:0]  desc_words   [MAX_DESC];
  logic [275:0] logit_words  [MAX_LOGITS];
  logic [259:0] scaled_words [MAX_SCALED];
  logic [32:0]  result_words [MAX_RESULTS];
  logic [32:0]  count_words  [8];

  string test;
  string case_dir;

  int desc_count;
  int logit_count;
  int scaled_count;
  int result_count;
  int pre_desc_count;
  int pre_logit_count;

  function automatic bit file_present(input string name);
    int handle;
    handle = $fopen(name, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_cases();
    string names [5];

    names = '{"counts.hex", "desc.hex", "logits.hex", "scaled.hex", "results.hex"};
    foreach (names[i]) begin
      if (!file_present({case_dir, names[i]})) begin
        fail({"missing case file ", case_dir, names[i]});
      end
    end

    foreach (count_words[i])  count_words[i]  = {1'b1, 32'hFFFF_FFFF};
    foreach (desc_words[i])   desc_words[i]   = {4'hF, 64'hFFFF_FFFF_FFFF_FFFF};
    foreach (logit_words[i])  logit_words[i]  = {4'hF, 272'h0};
    foreach (scaled_words[i]) scaled_words[i] = {4'hF, 256'h0};
    foreach (result_words[i]) result_words[i] = {1'b1, 32'h0};

    $readmemh({case_dir, "counts.hex"},  count_words);
    $readmemh({case_dir, "desc.hex"},    desc_words);
    $readmemh({case_dir, "logits.hex"},  logit_words);
    $readmemh({case_dir, "scaled.hex"},  scaled_words);
    $readmemh({case_dir, "results.hex"}, result_words);

    for (int i = 0; i < 4; i++) begin
      if (count_words[i][32]) begin
        fail($sformatf("counts.hex has no word %0d", i));
      end
    end
    desc_count   = int'(count_words[0][31:0]);
    logit_count  = int'(count_words[1][31:0]);
    scaled_count = int'(count_words[2][31:0]);
    result_count = int'(count_words[3][31:0]);

    if (test == "core_reset") begin
      if (count_words[4][32] || count_words[5][32]) begin
        fail("counts.hex has no pre-reset counts");
      end
      pre_desc_count  = int'(count_words[4][31:0]);
      pre_logit_count = int'(count_words[5][31:0]);
    end else begin
      pre_desc_count  = 0;
      pre_logit_count = 0;
    end

    if (desc_count > MAX_DESC - 1 || logit_count > MAX_LOGITS - 1 ||
        scaled_count > MAX_SCALED - 1 || result_count > MAX_RESULTS - 1) begin
      $fatal(1, "BENCH FAIL: case larger than the bench arrays");
    end

    for (int i = 0; i <= desc_count; i++) begin
      if ((desc_words[i][67:65] != 3'b000) != (i == desc_count)) begin
        fail($sformatf("desc.hex word %0d missing or extra", i));
        break;
      end
    end
    for (int i = 0; i <= logit_count; i++) begin
      if ((logit_words[i][275:273] != 3'b000) != (i == logit_count)) begin
        fail($sformatf("logits.hex word %0d missing or extra", i));
        break;
      end
    end
    for (int i = 0; i <= scaled_count; i++) begin
      if ((scaled_words[i][259:257] != 3'b000) != (i == scaled_count)) begin
        fail($sformatf("scaled.hex word %0d missing or extra", i));
        break;
      end
    end
    for (int i = 0; i <= result_count; i++) begin
      if (result_words[i][32] != (i == result_count)) begin
        fail($sformatf("results.hex word %0d missing or extra", i));
        break;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Request framing
  // --------------------------------------------------------------------------

  // Beat flags
  localparam int FLAG_PASS1       = 0;
  localparam int FLAG_REQUEST_END = 1;
  localparam int FLAG_ROW_END     = 2;

  int          request_count;
  int          post_reset_request;
  int          request_desc_first [MAX_REQUESTS];
  int          request_desc_next  [MAX_REQUESTS];
  int          request_logit_first[MAX_REQUESTS];
  int          request_logit_next [MAX_REQUESTS];
  int          request_rows       [MAX_REQUESTS];
  bit          desc_opens_request [MAX_DESC];
  logic [2:0]  beat_flags         [MAX_LOGITS];
  int          beat_scaled        [MAX_LOGITS];
  int          pass1_total;

  // A request ends at its desc_last beat and owns 2 x rows row-passes, each
  // closed by lg_last. The pre-reset part of core_reset may stop inside one.
  task automatic frame_requests(input int desc_first, input int desc_end,
                                input int logit_first, input int logit_end,
                                input bit may_truncate);
    int d;
    int g;
    int passes;
    int r;

    d = desc_first;
    g = logit_first;
    while (d < desc_end) begin
      r = request_count;
      request_count = request_count + 1;
      request_desc_first[r] = d;
      request_rows[r]       = int'(desc_words[d][10:8]) + 1;
      desc_opens_request[d] = 1'b1;
      while (d < desc_end && !desc_words[d][64]) begin
        d = d + 1;
      end
      if (d == desc_end && !may_truncate) begin
        fail($sformatf("descriptor of request %0d has no desc_last", r));
      end
      if (d < desc_end) begin
        d = d + 1;
      end
      request_desc_next[r] = d;

      request_logit_first[r] = g;
      passes = 0;
      while (g < logit_end && passes < 2 * request_rows[r]) begin
        beat_flags[g][FLAG_PASS1] = (passes % 2 == 0);
        if (logit_words[g][272]) begin
          beat_flags[g][FLAG_ROW_END] = 1'b1;
          passes = passes + 1;
        end
        g = g + 1;
      end
      request_logit_next[r] = g;
      if (passes == 2 * request_rows[r]) begin
        beat_flags[g - 1][FLAG_REQUEST_END] = 1'b1;
      end else if (!may_truncate) begin
        fail($sformatf("logits.hex ends inside request %0d", r));
      end
    end
    if (g != logit_end) begin
      fail($sformatf("logits.hex holds %0d beats that no descriptor frames", logit_end - g));
    end
  endtask

  task automatic frame_cases();
    int ordinal;

    request_count = 0;
    foreach (desc_opens_request[i]) desc_opens_request[i] = 1'b0;
    foreach (beat_flags[i])         beat_flags[i]         = 3'b000;
    foreach (beat_scaled[i])        beat_scaled[i]        = -1;

    if (test == "core_reset") begin
      if (pre_logit_count == 0 || pre_desc_count == 0) begin
        fail("core_reset needs a pre-reset part");
      end
      frame_requests(0, pre_desc_count, 0, pre_logit_count, 1'b1);
      post_reset_request = request_count;
      frame_requests(pre_desc_count, desc_count, pre_logit_count, logit_count, 1'b0);
    end else begin
      frame_requests(0, desc_count, 0, logit_count, 1'b0);
      post_reset_request = 0;
    end

    // Pass-1 beats in stream order, pre-reset ones included
    ordinal = 0;
    for (int g = 0; g < logit_count; g++) begin
      if (beat_flags[g][FLAG_PASS1]) begin
        beat_scaled[g] = ordinal;
        ordinal = ordinal + 1;
      end
    end
    pass1_total = ordinal;
    if (scaled_count != pass1_total) begin
      fail($sformatf("scaled.hex holds %0d beats, the logits frame %0d pass-1 beats",
                     scaled_count, pass1_total));
    end

    if (result_count != request_count - post_reset_request) begin
      fail($sformatf("results.hex holds %0d results for %0d requests",
                     result_count, request_count - post_reset_request));
    end
  endtask

  // --------------------------------------------------------------------------
  // Run knobs
  // --------------------------------------------------------------------------

  bit random_gaps;
  bit east_exact;
  bit random_ready;
  bit hold_first_result;
  bit core_reset_armed = 1'b0;

  int desc_stop  = 0;
  int logit_stop = 0;
  int offer_from = RESET_SETTLE;

  int desc_ready_low_until = 0;
  bit stopping             = 1'b0;

  int stall_at_pass1       = -1;
  int stall_cycles         = 0;
  int result_hold_until    = 0;

  int reset_pulse_cycles   = 0;
  int probe_total          = 0;

  // --------------------------------------------------------------------------
  // Core clock domain state
  // --------------------------------------------------------------------------

  // Sampled on the edge
  logic         seen_rst_n;
  logic         seen_lg_valid;
  logic         seen_lg_ready;
  logic [275:0] seen_lg_word;
  logic         seen_desc_valid;
  logic         seen_desc_ready;
  logic [64:0]  seen_desc_word;
  logic         seen_sl_valid;
  logic         seen_sl_ready;
  logic [256:0] seen_sl_word;
  logic         seen_res_valid;
  logic         seen_res_ready;
  logic [31:0]  seen_res_data;

  // Previous edge, for the handshake rules
  logic         last_rst_n       = 1'b1;
  logic         lg_waiting       = 1'b0;
  logic [275:0] lg_waiting_word  = '0;
  logic         desc_waiting     = 1'b0;
  logic [64:0]  desc_waiting_word = '0;
  logic         sl_waiting       = 1'b0;
  logic [256:0] sl_waiting_word  = '0;
  logic         res_waiting      = 1'b0;
  logic [31:0]  res_waiting_data = '0;

  // Reset windows
  int quiet_from      = 0;
  int quiet_to        = 0;
  int ready_deadline  = 0;
  bit awaiting_ready  = 1'b0;
  bit control_absent  = 1'b0;
  int apb_quiet_from  = 0;
  int apb_quiet_to    = 0;
  int reset_release   = -1;
  int reset_drop      = -1;
  bit core_reset_done = 1'b0;

  // Stream progress
  int desc_index        = 0;
  int logit_index       = 0;
  int results_seen      = 0;
  int results_history [1024];
  int scaled_seen       = 0;
  int scaled_dropped    = 0;
  int scaled_missed     = 0;
  int pass1_accepted    = 0;
  int last_progress     = 0;

  int requests_started   = 0;
  int requests_described = 0;
  int requests_finished  = 0;
  int started_history   [8];
  int described_history [8];
  int finished_history  [8];

  // Pass-1 beats on their way east
  int east_due   [RING_SIZE];
  int east_entry [RING_SIZE];
  int east_head  = 0;
  int east_count = 0;

  // Figures
  int first_logit_edge   = -1;
  int first_result_edge  = -1;
  int pass1_first_edge   = -1;
  int pass1_last_edge    = -1;
  int lanes              = 16;

  // Probe descriptors, not in the case files
  int probe_accepted = 0;
  bit probe_offered  = 1'b0;

  // Drivers
  int desc_gap       = 0;
  bit desc_gap_drawn = 1'b0;
  int logit_gap      = 0;
  bit logit_gap_drawn = 1'b0;

  // --------------------------------------------------------------------------
  // Core clock domain checks
  // --------------------------------------------------------------------------

  function automatic void track_core_reset();
    if (!seen_rst_n && last_rst_n) begin
      quiet_from     = cycle - 1 + RESET_SETTLE;
      quiet_to       = CYCLE_LIMIT;
      awaiting_ready = 1'b0;
      control_absent = !apb_presetn && apb_cycle > APB_SETTLE && apb_cycle >= apb_quiet_from;
    end
    if (seen_rst_n && !last_rst_n) begin
      quiet_to       = cycle - 1 + CLEAR_CYCLES;
      ready_deadline = cycle - 1 + READY_DEADLINE;
      awaiting_ready = !control_absent;
    end
  endfunction

  function automatic void check_quiet_outputs();
    if (cycle >= quiet_from && cycle <= quiet_to) begin
      if (seen_lg_ready)   fail("lg_ready high in or just after a core reset");
      if (seen_desc_ready) fail("desc_ready high in or just after a core reset");
      if (seen_sl_valid)   fail("sl_valid high in or just after a core reset");
      if (seen_res_valid)  fail("res_valid high in or just after a core reset");
    end
    if (awaiting_ready) begin
      if (seen_desc_ready) begin
        awaiting_ready = 1'b0;
      end else if (cycle > ready_deadline) begin
        fail("desc_ready did not rise after the core reset");
        awaiting_ready = 1'b0;
      end
    end
  endfunction

  // A raised valid keeps its data until the transfer, on inputs and outputs.
  function automatic void check_handshakes();
    bit enabled;

    enabled = seen_rst_n && last_rst_n && cycle > quiet_to;
    if (enabled) begin
      if (lg_waiting && (!seen_lg_valid || seen_lg_word != lg_waiting_word))
        fail("lg_ beat withdrawn or changed before lg_ready");
      if (desc_waiting && (!seen_desc_valid || seen_desc_word != desc_waiting_word))
        fail("desc_ beat withdrawn or changed before desc_ready");
      if (sl_waiting && (!seen_sl_valid || seen_sl_word != sl_waiting_word))
        fail("sl_ beat withdrawn or changed before sl_ready");
      if (res_waiting && (!seen_res_valid || seen_res_data != res_waiting_data))
        fail("res_ beat withdrawn or changed before res_ready");
    end

    lg_waiting        = seen_lg_valid && !seen_lg_ready;
    lg_waiting_word   = seen_lg_word;
    desc_waiting      = seen_desc_valid && !seen_desc_ready;
    desc_waiting_word = seen_desc_word;
    sl_waiting        = seen_sl_valid && !seen_sl_ready;
    sl_waiting_word   = seen_sl_word;
    res_waiting       = seen_res_valid && !seen_res_ready;
    res_waiting_data  = seen_res_data;
    last_rst_n        = seen_rst_n;
  endfunction

  // lg_ready and desc_ready are registered, so they may lag a change of the
  // request queue by one edge but never by two.
  function automatic void check_readiness();
    int one_back;
    int two_back;

    if (cycle < 3 || !seen_rst_n) begin
      return;
    end
    one_back = (cycle - 1) % 8;
    two_back = (cycle - 2) % 8;
    if (seen_lg_ready && started_history[one_back] == finished_history[two_back]) begin
      fail("lg_ready high with no descriptor present");
    end
    if (seen_desc_ready && described_history[two_back] - finished_history[one_back] >= 2) begin
      fail("desc_ready high with the active and the queued slot both taken");
    end
    if (seen_desc_ready && cycle <= desc_ready_low_until) begin
      fail("desc_ready high with CTRL.ENABLE = 0");
    end

    // A core reset that starts inside an APB reset gets no control word until
    // the APB side is out of reset, so neither stream may open before then.
    if ((seen_desc_ready || seen_lg_ready) && control_absent && cycle >= quiet_from) begin
      fail("desc_ready or lg_ready high before a control word followed the core reset");
    end
  endfunction

  function automatic void record_history();
    started_history[cycle % 8]   = requests_started;
    described_history[cycle % 8] = requests_described;
    finished_history[cycle % 8]  = requests_finished;
  endfunction

  function automatic void observe_descriptors();
    if (!(seen_desc_valid && seen_desc_ready)) begin
      return;
    end
    last_progress = cycle;
    if (probe_offered) begin
      if (probe_accepted % 4 == 0) begin
        if (requests_started - requests_finished >= 2) begin
          fail("third descriptor accepted with the active and the queued slot taken");
        end
        requests_started = requests_started + 1;
      end
      if (probe_accepted % 4 == 3) begin
        requests_described = requests_described + 1;
      end
      probe_accepted = probe_accepted + 1;
      return;
    end
    if (desc_index >= desc_count) begin
      fail("descriptor beat accepted beyond the case");
      return;
    end
    if (desc_opens_request[desc_index]) begin
      if (requests_started - requests_finished >= 2) begin
        fail("third descriptor accepted with the active and the queued slot taken");
      end
      requests_started = requests_started + 1;
    end
    if (desc_words[desc_index][64]) begin
      requests_described = requests_described + 1;
      if (stopping) begin
        desc_ready_low_until = CYCLE_LIMIT;
      end
    end
    desc_index = desc_index + 1;
  endfunction

  function automatic void observe_logits();
    if (!(seen_lg_valid && seen_lg_ready)) begin
      return;
    end
    last_progress = cycle;
    if (logit_index >= logit_count) begin
      fail("lg_ beat accepted beyond the case");
      return;
    end
    if (requests_started <= requests_finished) begin
      fail("lg_ beat accepted with no descriptor present");
    end
    if (first_logit_edge < 0) begin
      first_logit_edge = cycle;
    end

    if (beat_flags[logit_index][FLAG_PASS1]) begin
      if (east_count == RING_SIZE) begin
        fail("east tracking overflow");
      end else begin
        east_due[(east_head + east_count) % RING_SIZE]   = cycle + EAST_LATENCY;
        east_entry[(east_head + east_count) % RING_SIZE] = beat_scaled[logit_index];
        east_count = east_count + 1;
      end
      pass1_accepted = pass1_accepted + 1;
      if (pass1_first_edge < 0) begin
        pass1_first_edge = cycle;
      end
      if (beat_flags[logit_index][FLAG_ROW_END] && pass1_last_edge < 0) begin
        pass1_last_edge = cycle;
      end
    end
    if (beat_flags[logit_index][FLAG_REQUEST_END]) begin
      requests_finished = requests_finished + 1;
    end
    logit_index = logit_index + 1;
  endfunction

  function automatic void observe_scaled();
    int entry;

    if (east_exact && east_count > 0 && east_due[east_head] < cycle) begin
      fail($sformatf("pass-1 beat accepted on edge %0d not on sl_ %0d edges later",
                     east_due[east_head] - EAST_LATENCY, EAST_LATENCY - 1));
      scaled_missed = scaled_missed + 1;
      east_head  = (east_head + 1) % RING_SIZE;
      east_count = east_count - 1;
    end

    if (seen_sl_valid && seen_sl_ready) begin
      last_progress = cycle;
      if (east_count == 0) begin
        fail("sl_ beat with no pass-1 beat outstanding");
      end else begin
        if (east_exact && east_due[east_head] != cycle) begin
          fail($sformatf("pass-1 beat accepted on edge %0d left on sl_ after %0d cycles",
                         east_due[east_head] - EAST_LATENCY,
                         cycle - east_due[east_head] + EAST_LATENCY - 1));
        end
        entry = east_entry[east_head];
        if (seen_sl_word != scaled_words[entry][256:0]) begin
          fail($sformatf("sl_ beat %0d: got last %0d data %h, expected last %0d data %h",
                         entry, seen_sl_word[256], seen_sl_word[255:0],
                         scaled_words[entry][256], scaled_words[entry][255:0]));
        end
        scaled_seen = scaled_seen + 1;
        east_head  = (east_head + 1) % RING_SIZE;
        east_count = east_count - 1;
      end
    end

    if (east_count > EAST_CREDITS) begin
      fail($sformatf("%0d pass-1 beats accepted and not yet sent east", east_count));
    end
  endfunction

  // When the held result leaves, the next result must already wait in the
  // sampler and the third request's first pass must be in, so that three
  // requests and their error flags are in the block at once.
  int first_result_sent = -1;

  function automatic void check_held_results();
    int pass1_end;

    if (results_seen == 0) begin
      first_result_sent = cycle;
      pass1_end = request_count > 2 ? request_logit_first[2] : logit_count;
      while (pass1_end < logit_count && !beat_flags[pass1_end][FLAG_ROW_END]) begin
        pass1_end = pass1_end + 1;
      end
      if (logit_index <= pass1_end) begin
        fail("the held result left before the third request's first pass was taken");
      end
    end else if (results_seen == 1 && cycle - first_result_sent > RESULT_SPACING) begin
      fail($sformatf("the second result followed the held one after %0d cycles",
                     cycle - first_result_sent));
    end
  endfunction

  function automatic void observe_results();
    if (seen_res_valid && first_result_edge < 0) begin
      first_result_edge = cycle - 1;
    end
    if (!(seen_res_valid && seen_res_ready)) begin
      return;
    end
    last_progress = cycle;
    if (results_seen >= result_count) begin
      fail($sformatf("unexpected result %h", seen_res_data));
      return;
    end
    if (hold_first_result) begin
      check_held_results();
    end
    if (seen_res_data != result_words[results_seen][31:0]) begin
      fail($sformatf("result %0d: got %h, expected %h",
                     results_seen, seen_res_data, result_words[results_seen][31:0]));
    end
    results_seen = results_seen + 1;
  endfunction

  // --------------------------------------------------------------------------
  // Core reset in mid-traffic
  // --------------------------------------------------------------------------

  // Beats whose output edge falls after the reset reaches the core are lost,
  // and the earlier ones must still leave on time. Post-reset items are only
  // offered once the core shows reset, because an ingress that has not yet
  // seen it would take them into the aborted request.
  function automatic void start_core_reset();
    reset_release   = cycle + 5;
    core_reset_done = 1'b1;

    while (east_count > 0 &&
           east_due[(east_head + east_count - 1) % RING_SIZE] >= cycle + RESET_SETTLE) begin
      scaled_dropped = scaled_dropped + 1;
      east_count     = east_count - 1;
    end

    requests_finished  = requests_started;
    requests_described = requests_started;
    if (desc_index < pre_desc_count) begin
      desc_index = pre_desc_count;
    end
    desc_stop  = desc_count;
    logit_stop = logit_count;
    offer_from = cycle + RESET_SETTLE;
  endfunction

  // --------------------------------------------------------------------------
  // Core reset pulses and probe descriptors
  // --------------------------------------------------------------------------

  // Requests held in the core are given up once the core shows the reset,
  // as lg_ready may stay high until then.
  function automatic void start_reset_pulse();
    rst_n              = 1'b0;
    reset_release      = cycle + reset_pulse_cycles;
    reset_drop         = cycle + RESET_SETTLE - 1;
    reset_pulse_cycles = 0;
  endfunction

  function automatic void drop_held_requests();
    requests_finished  = requests_started;
    requests_described = requests_started;
  endfunction

  // A well-formed one-row request of 16 tokens, which is never given logits
  function automatic logic [63:0] probe_word(input int beat);
    case (beat)
      0:       return {10'd0, 16'h8000, 10'd0, 17'd15, 3'd0, 8'hA5};
      1:       return {32'h1357_9BDF, 16'h3F80, 16'h3F80};
      default: return 64'd0;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Drivers
  // --------------------------------------------------------------------------

  function automatic bit gap_passed(inout int gap, inout bit drawn, input bit opens_request);
    if (!random_gaps) begin
      return 1'b1;
    end
    if (!drawn) begin
      drawn = 1'b1;
      gap   = 0;
      if (opens_request && random_below(2) == 0) begin
        gap = 20 + random_below(80);
      end else if (random_below(32) == 0) begin
        gap = 10 + random_below(40);
      end else if (random_below(4) == 0) begin
        gap = 1 + random_below(4);
      end
    end
    if (gap > 0) begin
      gap = gap - 1;
      return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic drive_streams(input bit flush);
    bit desc_fire;
    bit logit_fire;

    desc_fire  = seen_desc_valid && seen_desc_ready;
    logit_fire = seen_lg_valid && seen_lg_ready;

    // Descriptor stream
    if (flush || !seen_desc_valid || desc_fire) begin
      probe_offered = 1'b0;
      if (!flush && probe_accepted < probe_total) begin
        probe_offered = 1'b1;
        desc_valid = 1'b1;
        desc_data  = probe_word(probe_accepted % 4);
        desc_last  = probe_accepted % 4 == 3;
      end else if (!flush && cycle >= offer_from && desc_index < desc_stop &&
          gap_passed(desc_gap, desc_gap_drawn, desc_opens_request[desc_index])) begin
        desc_valid = 1'b1;
        desc_data  = desc_words[desc_index][63:0];
        desc_last  = desc_words[desc_index][64];
        desc_gap_drawn = 1'b0;
      end else begin
        desc_valid = 1'b0;
        desc_data  = {random_word(), random_word()};
        desc_last  = random_word() % 2 == 1;
      end
    end

    // Logit stream
    if (flush || !seen_lg_valid || logit_fire) begin
      if (!flush && cycle >= offer_from && logit_index < logit_stop &&
          gap_passed(logit_gap, logit_gap_drawn, 1'b0)) begin
        lg_valid = 1'b1;
        lg_data  = logit_words[logit_index][255:0];
        lg_pmask = logit_words[logit_index][271:256];
        lg_last  = logit_words[logit_index][272];
        logit_gap_drawn = 1'b0;
      end else begin
        lg_valid = 1'b0;
        lg_data  = random_beat();
        lg_pmask = 16'(random_word());
        lg_last  = random_word() % 2 == 1;
      end
    end

    // Backpressure east
    if (stall_at_pass1 >= 0 && pass1_accepted >= stall_at_pass1) begin
      stall_at_pass1 = -1;
      stall_cycles   = 200;
    end
    if (cycle < RESET_SETTLE - 1) begin
      sl_ready = 1'b0;
    end else if (stall_cycles > 0) begin
      stall_cycles = stall_cycles - 1;
      sl_ready = 1'b0;
    end else if (random_ready) begin
      sl_ready = random_below(10) >= 3;
    end else begin
      sl_ready = 1'b1;
    end

    if (cycle < RESET_SETTLE - 1) begin
      res_ready = 1'b0;
    end else if (hold_first_result) begin
      if (first_result_edge >= 0 && result_hold_until == 0) begin
        result_hold_until = first_result_edge + 1 + RESULT_HOLD;
      end
      res_ready = result_hold_until != 0 && cycle >= result_hold_until;
    end else if (random_ready) begin
      res_ready = random_below(10) >= 3;
    end else begin
      res_ready = 1'b1;
    end
  endtask

  // --------------------------------------------------------------------------
  // Power-on resets
  // --------------------------------------------------------------------------

  initial begin
    repeat (20) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
  end

  initial begin
    repeat (8) @(posedge apb_pclk);
    #1.0;
    apb_presetn = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Core clock domain
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    bit flush;

    seen_rst_n      = rst_n;
    seen_lg_valid   = lg_valid;
    seen_lg_ready   = lg_ready;
    seen_lg_word    = {3'b000, lg_last, lg_pmask, lg_data};
    seen_desc_valid = desc_valid;
    seen_desc_ready = desc_ready;
    seen_desc_word  = {desc_last, desc_data};
    seen_sl_valid   = sl_valid;
    seen_sl_ready   = sl_ready;
    seen_sl_word    = {sl_last, sl_data};
    seen_res_valid  = res_valid;
    seen_res_ready  = res_ready;
    seen_res_data   = res_data;

    #0.2;
    cycle = cycle + 1;

    // Reset and handshake rules
    track_core_reset();
    check_quiet_outputs();
    check_handshakes();
    check_readiness();

    // Transfers, once the power-on reset has acted
    if (cycle >= RESET_SETTLE) begin
      observe_descriptors();
      observe_logits();
      observe_scaled();
      observe_results();
    end
    results_history[cycle % 1024] = results_seen;

    // Mid-traffic core reset
    flush = 1'b0;
    if (core_reset_armed && !core_reset_done && logit_index == pre_logit_count) begin
      start_core_reset();
      flush = 1'b1;
      rst_n = 1'b0;
    end
    if (reset_pulse_cycles > 0) begin
      start_reset_pulse();
    end
    if (cycle == reset_release) begin
      rst_n = 1'b1;
    end
    if (cycle == reset_drop) begin
      drop_held_requests();
    end

    record_history();
    drive_streams(flush);

    // Watchdog
    if (cycle - last_progress > IDLE_LIMIT || cycle > CYCLE_LIMIT) begin
      fail("watchdog: no progress");
      $fatal(1, "BENCH FAIL: watchdog");
    end
  end

  // --------------------------------------------------------------------------
  // APB domain
  // --------------------------------------------------------------------------

  logic seen_presetn;
  logic seen_pready;
  logic last_presetn    = 1'b1;

  always @(posedge apb_pclk) begin
    seen_presetn = apb_presetn;
    seen_pready  = apb_pready;
    #1.0;
    apb_cycle = apb_cycle + 1;

    if (!seen_presetn && last_presetn) begin
      apb_quiet_from = apb_cycle - 1 + APB_SETTLE;
      apb_quiet_to   = CYCLE_LIMIT;
    end
    if (seen_presetn && !last_presetn) begin
      apb_quiet_to = apb_cycle + 1;
      if (control_absent) begin
        control_absent = 1'b0;
        ready_deadline = cycle + READY_DEADLINE;
        awaiting_ready = rst_n;
      end
    end
    last_presetn = seen_presetn;

    if (apb_cycle >= apb_quiet_from && apb_cycle <= apb_quiet_to && seen_pready) begin
      fail("apb_pready high in or just after an APB reset");
    end
  end

  // One transfer, called just after an APB edge: setup now, access on the
  // next edge, then as many wait states as pready asks for.
  task automatic apb_transfer(input bit write, input logic [11:0] address,
                              input logic [31:0] write_data,
                              output logic [31:0] read_data, output logic error);
    int waits;
    int access_cycle;

    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write_data;
    @(posedge apb_pclk);
    #1.0;
    apb_penable  = 1'b1;
    access_cycle = apb_cycle;

    waits = 0;
    forever begin
      @(posedge apb_pclk);
      if (apb_pready) begin
        break;
      end
      waits = waits + 1;
      if (waits > APB_WAIT_LIMIT) begin
        fail($sformatf("APB access to %h never completed", address));
        break;
      end
    end
    read_data = apb_prdata;
    error     = apb_pslverr;
    if (waits > 0 && access_cycle > apb_quiet_to + 1) begin
      fail($sformatf("APB access to %h took %0d wait states", address, waits));
    end

    #1.0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = random_word() % 2 == 1;
    apb_paddr   = 12'(random_word());
    apb_pwdata  = random_word();
  endtask

  task automatic apb_read(input logic [11:0] address, input logic [31:0] expected,
                          input logic expected_error);
    logic [31:0] read_data;
    logic        error;

    @(posedge apb_pclk);
    #1.0;
    apb_transfer(1'b0, address, random_word(), read_data, error);
    if (error !== expected_error) begin
      fail($sformatf("APB read of %h: pslverr %0d, expected %0d", address, error, expected_error));
    end
    if (read_data !== expected) begin
      fail($sformatf("APB read of %h: %h, expected %h", address, read_data, expected));
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] write_data,
                           input logic expected_error);
    logic [31:0] read_data;
    logic        error;

    @(posedge apb_pclk);
    #1.0;
    apb_transfer(1'b1, address, write_data, read_data, error);
    if (error !== expected_error) begin
      fail($sformatf("APB write of %h: pslverr %0d, expected %0d", address, error, expected_error));
    end
    if (read_data !== 32'h0) begin
      fail($sformatf("APB write of %h: prdata %h, expected 0", address, read_data));
    end
  endtask

  function automatic int errors_in_first(input int results);
    int errors;

    errors = 0;
    for (int i = 0; i < results && i < result_count; i++) begin
      if (result_words[i][29] || result_words[i][30]) begin
        errors = errors + 1;
      end
    end
    return errors;
  endfunction

  function automatic logic [31:0] expected_status(input int results, input bit busy);
    return {16'(results), 8'(errors_in_first(results)), 7'b0, busy};
  endfunction

  // STATUS trails the result port by the crossing, so a read may report any
  // count from a few hundred cycles back up to now, with its matching errors.
  // BUSY is left out because its edges are not tied to a port transfer.
  task automatic read_status_in_flight();
    logic [31:0] status;
    logic        error;
    int          low;
    int          high;
    int          results;

    @(posedge apb_pclk);
    #1.0;
    apb_transfer(1'b0, ADDR_STATUS, random_word(), status, error);
    low     = cycle > 300 ? results_history[(cycle - 300) % 1024] : 0;
    high    = results_seen;
    results = int'(status[31:16]);
    if (error || results < low || results > high ||
        status[15:8] != 8'(errors_in_first(results)) || status[7:1] != 7'b0) begin
      fail($sformatf("STATUS %h with %0d to %0d results sent", status, low, high));
    end
  endtask

  bit polling     = 1'b0;
  bit poll_active = 1'b0;

  task automatic poll_status();
    while (polling) begin
      wait_cycles(400);
      if (!polling) begin
        break;
      end
      poll_active = 1'b1;
      read_status_in_flight();
      poll_active = 1'b0;
    end
  endtask

  task automatic check_register_defaults();
    read_id();
    apb_read(ADDR_CTRL, 32'h0000_0001, 1'b0);
    read_status_in_flight();
  endtask

  task automatic read_id();
    logic [31:0] id;
    logic        error;

    @(posedge apb_pclk);
    #1.0;
    apb_transfer(1'b0, ADDR_ID, random_word(), id, error);
    if (error || id[31:16] != 16'h534D || id[7:0] != 8'h01 ||
        (id[15:8] != 8'd16 && id[15:8] != 8'd8)) begin
      fail($sformatf("ID read %h, pslverr %0d", id, error));
    end else begin
      lanes = int'(id[15:8]);
    end
  endtask

  // --------------------------------------------------------------------------
  // Run sequences
  // --------------------------------------------------------------------------

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic release_requests(input int requests);
    if (requests >= request_count) begin
      desc_stop  = desc_count;
      logit_stop = logit_count;
    end else begin
      desc_stop  = request_desc_first[requests];
      logit_stop = request_logit_first[requests];
    end
  endtask

  task automatic wait_apb_out_of_reset();
    wait (apb_cycle > apb_quiet_to + 1);
  endtask

  task automatic run_plain();
    release_requests(request_count);
    wait_apb_out_of_reset();
    check_register_defaults();
    if (test == "workload") begin
      $display("FIGURE lanes %0d", lanes);
      wait (logit_index >= 2000 || logit_index >= logit_count);
      apb_read(ADDR_STATUS, expected_status(0, 1'b1), 1'b0);
    end else begin
      polling = 1'b1;
      fork
        poll_status();
      join_none
    end
  endtask

  // The first requests of the apb run are stopped inside their descriptors
  // after the beats listed here. The request after them is offered while the
  // block is stopped and must wait until ENABLE is set again.
  localparam int STOP_REQUESTS              = 4;
  localparam int STOP_BEATS [STOP_REQUESTS] = '{2, 1, 3, 4};

  task automatic stop_inside_descriptor(input int r);
    logic [31:0] status;
    logic        error;
    int          first;
    int          reads;

    first      = request_desc_first[r];
    desc_stop  = first + STOP_BEATS[r];
    logit_stop = request_logit_next[r];

    // Restart after the previous stop
    if (r > 0) begin
      stopping             = 1'b0;
      desc_ready_low_until = cycle;
      apb_write(ADDR_CTRL, 32'h0000_0001, 1'b0);
    end

    // Stop between two beats
    wait (desc_index == desc_stop);
    apb_write(ADDR_CTRL, 32'h0000_0000, 1'b0);
    stopping = 1'b1;

    // Rest of the descriptor and the next one's first beat
    repeat (STOP_PAUSE) @(posedge apb_pclk);
    desc_stop = request_desc_next[r] + 1;

    // Poll until idle
    repeat (STOP_SETTLE - STOP_PAUSE) @(posedge apb_pclk);
    #1.0;
    reads = 0;
    do begin
      apb_transfer(1'b0, ADDR_STATUS, random_word(), status, error);
      reads = reads + 1;
    end while (status[0] && reads < BUSY_READS);
    if (status[0]) begin
      fail($sformatf("stop %0d: STATUS.BUSY still 1 after %0d reads, %0d of %0d beats taken",
                     r, reads, desc_index - first, request_desc_next[r] - first));
      $fatal(1, "BENCH FAIL: the block did not stop");
    end
    if (error || status != expected_status(r + 1, 1'b0)) begin
      fail($sformatf("STATUS %h once idle after stop %0d, expected %h",
                     status, r, expected_status(r + 1, 1'b0)));
    end
    if (results_seen != r + 1) begin
      fail($sformatf("BUSY fell with %0d results sent, expected %0d", results_seen, r + 1));
    end
    if (desc_index != request_desc_next[r]) begin
      fail("descriptor beat accepted while stopped");
    end
  endtask

  task automatic run_clean_stop();
    for (int r = 0; r < STOP_REQUESTS; r++) begin
      stop_inside_descriptor(r);
    end

    // Restart
    stopping             = 1'b0;
    desc_ready_low_until = cycle;
    release_requests(STOP_REQUESTS + 1);
    apb_write(ADDR_CTRL, 32'h0000_0001, 1'b0);
    wait (results_seen == STOP_REQUESTS + 1);
  endtask

  task automatic run_apb();
    int first;

    first = STOP_REQUESTS + 1;
    if (request_count < first + 2) begin
      fail("the apb run needs two requests after the stopped ones");
    end
    wait_apb_out_of_reset();
    check_register_defaults();
    run_clean_stop();

    // CTRL fields and reserved bits
    apb_write(ADDR_CTRL, 32'hFFFF_FFFF, 1'b0);
    apb_read (ADDR_CTRL, 32'h03FF_0001, 1'b0);
    apb_write(ADDR_CTRL, 32'h02AA_0000, 1'b0);
    apb_read (ADDR_CTRL, 32'h02AA_0000, 1'b0);
    apb_write(ADDR_CTRL, 32'h0155_0001, 1'b0);
    apb_read (ADDR_CTRL, 32'h0155_0001, 1'b0);
    apb_write(ADDR_CTRL, 32'hFC05_FFFF, 1'b0);
    apb_read (ADDR_CTRL, 32'h0005_0001, 1'b0);

    // Unmapped and misaligned addresses, one address bit at a time
    for (int bit_index = 4; bit_index < 12; bit_index++) begin
      apb_read (12'(1 << bit_index), 32'h0, 1'b1);
      apb_write(12'(1 << bit_index) | ADDR_CTRL, 32'h0, 1'b1);
    end
    apb_read (12'h00C,     32'h0,         1'b1);
    apb_write(12'h00C,     32'hFFFF_FFFF, 1'b1);
    apb_read (12'h001,     32'h0,         1'b1);
    apb_read (12'h002,     32'h0,         1'b1);
    apb_read (12'h007,     32'h0,         1'b1);
    apb_read (12'h00A,     32'h0,         1'b1);
    apb_write(12'h005,     32'h0,         1'b1);
    apb_write(12'h006,     32'h0,         1'b1);

    // Read-only registers refuse writes
    apb_write(ADDR_ID,     32'hFFFF_FFFF, 1'b1);
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF, 1'b1);
    apb_read (ADDR_CTRL,   32'h0005_0001, 1'b0);
    apb_read (ADDR_STATUS, expected_status(first, 1'b0), 1'b0);
    read_id();
    wait_cycles(CROSSING_WAIT);

    // First request alone
    release_requests(first + 1);
    wait (results_seen >= first + 1);
    wait_cycles(200);
    apb_read(ADDR_STATUS, expected_status(first + 1, 1'b0), 1'b0);
    @(posedge clk);
    #0.2;
    if (!seen_desc_ready) begin
      fail("desc_ready low while idle and enabled");
    end

    // Descriptors held off while disabled
    apb_write(ADDR_CTRL, 32'h0005_0000, 1'b0);
    apb_read (ADDR_CTRL, 32'h0005_0000, 1'b0);
    wait_cycles(100);
    desc_ready_low_until = cycle + 200;
    release_requests(first + 2);
    wait_cycles(200);
    apb_write(ADDR_CTRL, 32'h0005_0001, 1'b0);
    release_requests(request_count);
  endtask

  task automatic run_core_reset();
    wait_apb_out_of_reset();
    check_register_defaults();
    apb_write(ADDR_CTRL, 32'h0003_0001, 1'b0);
    apb_read (ADDR_CTRL, 32'h0003_0001, 1'b0);
    wait_cycles(CROSSING_WAIT);

    // Long core reset
    // It spans several APB cycles, so the control handshake is cut midway
    // and has to resume before desc_ready can rise again.
    reset_pulse_cycles = LONG_RESET;
    wait (reset_pulse_cycles == 0);
    wait_cycles(LONG_RESET + READY_DEADLINE);

    // One-cycle core reset with both slots taken
    // Both probe requests must be dropped, so lg_ready stays low after it.
    probe_total = 8;
    wait (probe_accepted == probe_total);
    wait_cycles(10);
    reset_pulse_cycles = 1;
    wait (reset_pulse_cycles == 0);
    wait_cycles(CLEAR_CYCLES + READY_DEADLINE);

    desc_stop  = pre_desc_count;
    logit_stop = pre_logit_count;
    core_reset_armed = 1'b1;
    wait (core_reset_done && cycle > reset_release + CLEAR_CYCLES);
    apb_read(ADDR_CTRL, 32'h0003_0001, 1'b0);
  endtask

  task automatic run_apb_reset();
    logic [31:0] read_data;
    logic        error;
    int          midpoint;

    if (request_count != 3) begin
      fail("the apb_reset run needs three requests");
    end
    wait_apb_out_of_reset();
    check_register_defaults();

    // Core reset inside an APB reset
    @(posedge apb_pclk);
    #1.0;
    apb_presetn = 1'b0;
    repeat (APB_SETTLE + 1) @(posedge apb_pclk);
    @(posedge clk);
    #0.2;
    rst_n         = 1'b0;
    reset_release = cycle + 5;
    wait_cycles(CLEAR_CYCLES + CROSSING_WAIT);
    if (!control_absent) begin
      fail("the core reset did not start inside the APB reset");
    end
    @(posedge apb_pclk);
    #1.0;
    apb_presetn = 1'b1;
    repeat (2) @(posedge apb_pclk);
    wait_apb_out_of_reset();
    apb_read(ADDR_CTRL, 32'h0000_0001, 1'b0);
    wait_cycles(CROSSING_WAIT);

    apb_write(ADDR_CTRL, 32'h0007_0001, 1'b0);
    apb_read (ADDR_CTRL, 32'h0007_0001, 1'b0);
    wait_cycles(CROSSING_WAIT);

    release_requests(1);
    wait (results_seen >= 1);
    release_requests(2);

    // APB reset in the middle of the second request's first pass
    midpoint = request_logit_first[1];
    while (midpoint < logit_count && !beat_flags[midpoint][FLAG_ROW_END]) begin
      midpoint = midpoint + 1;
    end
    midpoint = (request_logit_first[1] + midpoint) / 2;
    wait (logit_index > midpoint);
    @(posedge apb_pclk);
    #1.0;
    apb_presetn = 1'b0;
    repeat (3) @(posedge apb_pclk);
    #1.0;
    apb_presetn = 1'b1;
    apb_transfer(1'b0, ADDR_CTRL, random_word(), read_data, error);
    if (error || read_data != 32'h0000_0001) begin
      fail($sformatf("CTRL read in the first cycle after the APB reset: %h, pslverr %0d",
                     read_data, error));
    end

    // The first status word takes three APB cycles to cross after the reset
    // is released, so the read that follows at once still sees zero.
    apb_transfer(1'b0, ADDR_STATUS, random_word(), read_data, error);
    if (error || read_data != 32'h0) begin
      fail($sformatf("STATUS read just after the APB reset: %h, pslverr %0d", read_data, error));
    end

    if (logit_index >= request_logit_next[1]) begin
      fail("the APB reset did not overlap the second request");
    end

    wait (results_seen >= 2);
    wait_cycles(2000);
    release_requests(3);
  endtask

  task automatic finish_run();
    wait (results_seen == result_count &&
          scaled_seen + scaled_dropped + scaled_missed == scaled_count &&
          desc_index == desc_count && logit_index == logit_count);
    wait_cycles(TAIL_CYCLES);
    polling = 1'b0;
    wait (!poll_active);

    apb_read(ADDR_STATUS, expected_status(result_count, 1'b0), 1'b0);
    @(posedge clk);
    #0.2;
    if (!seen_desc_ready) begin
      fail("desc_ready low at the end of the run");
    end
    if (east_count != 0) begin
      fail($sformatf("%0d pass-1 beats never left on sl_", east_count));
    end

    if (test == "workload" || test == "typical") begin
      if (first_result_edge < 0 || first_logit_edge < 0) begin
        fail("no row time measured");
      end else if (test == "workload") begin
        $display("FIGURE row_cycles %0d", first_result_edge - first_logit_edge);
      end else begin
        $display("FIGURE row_cycles_typical %0d", first_result_edge - first_logit_edge);
      end
    end
    if (test == "workload") begin
      if (pass1_last_edge - pass1_first_edge > (pass1_total * 16 / lanes) + 15) begin
        fail($sformatf("pass 1 of %0d beats took %0d cycles", pass1_total,
                       pass1_last_edge - pass1_first_edge + 1));
      end
    end
  endtask

  initial begin : run
    if (!$value$plusargs("test=%s", test)) begin
      test = "";
    end
    case_dir = {`CASE_ROOT, test, "/"};
    case (test)
      "workload", "typical", "multirow", "conflicts", "caps", "reject",
      "buffer_reuse", "backpressure", "errors", "apb", "core_reset", "apb_reset": ;
      default: $fatal(1, "BENCH FAIL: unknown run '%s'", test);
    endcase

    random_gaps       = test == "multirow";
    random_ready      = test == "backpressure";
    east_exact        = test != "backpressure";
    hold_first_result = test == "buffer_reuse";

    load_cases();
    frame_cases();
    if (failures != 0) begin
      $fatal(1, "BENCH FAIL: case files of run '%s' unusable", test);
    end
    if (test == "backpressure") begin
      stall_at_pass1 = pass1_total / 3;
    end

    case (test)
      "apb":        run_apb();
      "core_reset": run_core_reset();
      "apb_reset":  run_apb_reset();
      default:      run_plain();
    endcase
    finish_run();

    $display("%s: %0d descriptor beats, %0d lg_ beats, %0d sl_ beats, %0d results in %0d cycles",
             test, desc_index, logit_index, scaled_seen, results_seen, cycle);
    if (failures == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $fatal(1, "BENCH FAIL: %0d checks failed", failures);
    end
  end

endmodule
