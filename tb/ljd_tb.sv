// ============================================================================
// ljd_tb  Self-checking top-level testbench of ljd_top
// ============================================================================
`timescale 1ns / 1ps

module ljd_tb;

  import ljd_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  // Vector memories
  localparam int RE_CAPACITY      = 32768;
  localparam int JOB_CAPACITY     = 1024;
  localparam int WORD_CAPACITY    = 16384;
  localparam int SEQ_RANGE        = 2 ** SEQ_WIDTH;

  // RE buffer and LLR shift
  localparam int BUFFER_RES       = 1024;
  localparam int FULL_MARGIN      = 16;
  localparam int LATE_MARGIN      = 1056;
  localparam int RELEASE_LAG      = 64;
  localparam int RE_WAIT_LIMIT    = 4;
  localparam int RE_RATE_SLACK    = 8;
  localparam int DEFAULT_SHIFT    = 6;
  localparam int LOW_SHIFT        = 4;
  localparam int HIGH_SHIFT       = 10;

  // Port timing and watchdogs, in edges of the port's clock
  localparam int READY_LIMIT      = 6;
  localparam int RING_READY_LIMIT = 13;
  localparam int RING_LATENCY     = 10;
  localparam int RING_TIMEOUT     = 200;
  localparam int RING_SETTLE      = 20;
  localparam int STALL_LIMIT      = 4000;
  localparam int QUIET_LIMIT      = 2000;
  localparam int BLOCKED_LIMIT    = 256;
  localparam int MAX_FAILURES     = 8;
  localparam int WATCHDOG_CYCLES  = 400000;

  // Release edges in capture mode, with the pins in place of the reset
  // synchronizers. In func the synchronizer takes two of the four edges to
  // the readies and two of the eleven to ring_in_ready.
  localparam int CAPTURE_READY_EDGE      = 2;
  localparam int CAPTURE_RING_READY_EDGE = 9;

  // Run shape
  localparam int SETTLE_CYCLES    = 300;
  localparam int IDLE_CYCLES      = 2000;
  localparam int ESTIMATE_WAIT    = 2000;
  localparam int LONG_STALL       = 400;
  localparam int LAST_WORD_STALL  = 500;
  localparam int STREAM_SETTLE    = 200;
  localparam int FOLLOW_RES       = 600;
  localparam int GATE_SETTLE      = 1000;
  localparam int OUTCOME_WAIT     = 4000;
  localparam real POOL_RATE      = 0.5;

  // Shift mode, in scan_clk cycles
  localparam int  SHIFT_DIVIDE    = 4;
  localparam int  SHIFT_PULSES    = 8;
  localparam int  SHIFT_START     = 12;
  localparam int  HOLD_CYCLES     = 4;
  localparam int  STOPPED_LIMIT   = 20000;
  localparam real SCAN_PERIOD_NS  = 2.5;
  localparam real EDGE_TOLERANCE  = 0.001;

  // Shift load for power, in shift clock pulses. The fill is longer than the
  // longest chain (the top's 9,216 flops in four chains), so the measured
  // pulses move scan data through every flop.
  localparam int  LOAD_FILL       = 3000;
  localparam int  LOAD_PULSES     = 400;

  // Ring nodes and registers
  localparam logic [2:0]   NODE_TOP            = 3'd0;
  localparam logic [2:0]   NODE_UNKNOWN        = 3'd6;
  localparam logic [3:0]   REG_CONTROL         = 4'd0;
  localparam logic [3:0]   REG_STATUS          = 4'd1;
  localparam logic [3:0]   REG_JOB_COUNT       = 4'd2;
  localparam logic [3:0]   REG_SYMBOL          = 4'd3;
  localparam logic [3:0]   REG_JOBS_DONE       = 4'd0;
  localparam logic [3:0]   REG_STATE           = 4'd1;
  localparam logic [3:0]   REG_UNUSED          = 4'd9;
  localparam logic [31:0]  CONTROL_RESET_VALUE = 32'h0000_0F06;
  localparam logic [31:0]  STATUS_LATE         = 32'h0000_0001;
  localparam logic [31:0]  STATUS_MALFORMED    = 32'h0000_0002;
  localparam logic [31:0]  READ_FILL           = 32'hA5C3_5A3C;
  localparam logic [31:0]  CONTROL_NO_SLICE    = 32'h0000_0006;
  localparam logic [31:0]  CONTROL_OLD         = 32'h0000_0104;
  localparam logic [31:0]  CONTROL_NEW         = 32'h0000_020A;

  // ==========================================================================
  // Ports and clocks
  // ==========================================================================
  logic        clk         = 1'b0;
  logic        ring_clk    = 1'b0;
  logic        scan_clk    = 1'b0;
  logic        rst_n       = 1'b1;
  logic        ring_rst_n  = 1'b1;
  logic        test_mode   = 1'b0;
  logic        scan_en     = 1'b0;
  logic        shift_hold  = 1'b0;
  wire         shift_clk_out;

  logic [95:0] s_re_tdata  = '0;
  logic        s_re_tvalid = 1'b0;
  logic        s_re_tlast  = 1'b0;
  logic [3:0]  s_re_tuser  = '0;
  wire         s_re_tready;

  logic [63:0] job_data    = '0;
  logic        job_valid   = 1'b0;
  wire         job_ready;

  wire  [95:0] m_llr_tdata;
  wire         m_llr_tvalid;
  wire         m_llr_tlast;
  wire  [7:0]  m_llr_tid;
  logic        m_llr_tready = 1'b0;

  logic [7:0]  ring_in_data  = '0;
  logic        ring_in_valid = 1'b0;
  wire         ring_in_ready;
  wire  [7:0]  ring_out_data;
  wire         ring_out_valid;

  logic [19:0] scan_in = '0;
  wire  [19:0] scan_out;

  real         period_ns    = 0.943;
  bit          clk_stopped  = 1'b0;
  bit          ring_stopped = 1'b0;

  // Split the period into whole picoseconds so that it stays exact
  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(high_ns)             clk = !clk_stopped;
      #(period_ns - high_ns) clk = 1'b0;
    end
  end

  always begin
    #5.0 ring_clk = !ring_stopped;
    #5.0 ring_clk = 1'b0;
  end

  always #1.25 scan_clk = ~scan_clk;

  ljd_top dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .scan_clk       (scan_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .shift_hold     (shift_hold),
    .shift_clk_out  (shift_clk_out),
    .s_re_tdata     (s_re_tdata),
    .s_re_tvalid    (s_re_tvalid),
    .s_re_tlast     (s_re_tlast),
    .s_re_tuser     (s_re_tuser),
    .s_re_tready    (s_re_tready),
    .job_data       (job_data),
    .job_valid      (job_valid),
    .job_ready      (job_ready),
    .m_llr_tdata    (m_llr_tdata),
    .m_llr_tvalid   (m_llr_tvalid),
    .m_llr_tlast    (m_llr_tlast),
    .m_llr_tid      (m_llr_tid),
    .m_llr_tready   (m_llr_tready),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================
  string  test_name  = "workload";
  string  case_name  = "";
  string  cases_root = "tests/cases";
  int     seed       = 1;
  int     failures   = 0;
  longint cycle      = 0;

  always @(posedge clk) begin : watchdog
    cycle <= cycle + 1;
    if (cycle == WATCHDOG_CYCLES) begin
      $display("BENCH FAIL %s at %0.3f ns: watchdog after %0d cycles", test_name, $realtime, WATCHDOG_CYCLES);
      $finish;
    end
  end

  // The cycle watchdog counts clk, which stops in shift mode
  int stopped_cycles = 0;

  always @(posedge scan_clk) begin : stopped_watchdog
    stopped_cycles <= clk_stopped ? stopped_cycles + 1 : 0;
    if (stopped_cycles == STOPPED_LIMIT) begin
      $display("BENCH FAIL %s at %0.3f ns: clk stopped for %0d scan_clk cycles", test_name, $realtime, STOPPED_LIMIT);
      $finish;
    end
  end

  function automatic void fail(string reason);
    failures++;
    $display("BENCH FAIL %s at %0.3f ns: %s", test_name, $realtime, reason);
    if (failures >= MAX_FAILURES)
      $finish;
  endfunction

  // ==========================================================================
  // Case vectors
  // ==========================================================================
  // re.hex   {3'b0, tlast, tuser[3:0], tdata[95:0]}
  // jobs.hex job word
  // llr.hex  {3'b0, tlast, tid[7:0], tdata[95:0]}
  logic [103:0] re_vector      [RE_CAPACITY];
  logic [63:0]  job_vector     [JOB_CAPACITY];
  logic [107:0] word_vector    [WORD_CAPACITY];
  logic [107:0] low_vector     [WORD_CAPACITY];
  logic [107:0] high_vector    [WORD_CAPACITY];
  logic [31:0]  count_vector   [3];
  logic [7:0]   status_vector  [1];

  int re_total;
  int case_jobs;
  int job_total;
  int word_total;
  bit low_loaded;
  bit high_loaded;

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(string name);
    string folder;
    folder = {cases_root, "/", name};
    foreach (count_vector[i])
      count_vector[i] = '0;
    status_vector[0] = '0;
    if (!file_exists({folder, "/counts.hex"}) || !file_exists({folder, "/re.hex"})
        || !file_exists({folder, "/jobs.hex"}) || !file_exists({folder, "/llr.hex"})
        || !file_exists({folder, "/status.hex"})) begin
      fail($sformatf("case %s lacks one of counts.hex, re.hex, jobs.hex, llr.hex, status.hex", folder));
      $finish;
    end

    $readmemh({folder, "/counts.hex"}, count_vector);
    re_total   = int'(count_vector[0]);
    case_jobs  = int'(count_vector[1]);
    word_total = int'(count_vector[2]);
    job_total  = case_jobs;
    if (re_total < 1 || re_total > RE_CAPACITY || case_jobs < 1 || case_jobs > JOB_CAPACITY - 8
        || word_total > WORD_CAPACITY) begin
      fail($sformatf("case %s counts %0d REs, %0d jobs and %0d words, beyond the bench's memories",
                     name, re_total, case_jobs, word_total));
      $finish;
    end

    $readmemh({folder, "/re.hex"}, re_vector, 0, re_total - 1);
    $readmemh({folder, "/jobs.hex"}, job_vector, 0, case_jobs - 1);
    $readmemh({folder, "/status.hex"}, status_vector);
    if (word_total > 0)
      $readmemh({folder, "/llr.hex"}, word_vector, 0, word_total - 1);
    low_loaded  = file_exists($sformatf("%s/llr_shift%0d.hex", folder, LOW_SHIFT));
    high_loaded = file_exists($sformatf("%s/llr_shift%0d.hex", folder, HIGH_SHIFT));
    if (low_loaded && word_total > 0)
      $readmemh($sformatf("%s/llr_shift%0d.hex", folder, LOW_SHIFT), low_vector, 0, word_total - 1);
    if (high_loaded && word_total > 0)
      $readmemh($sformatf("%s/llr_shift%0d.hex", folder, HIGH_SHIFT), high_vector, 0, word_total - 1);
    $display("case %s: %0d REs, %0d jobs, %0d LLR words, STATUS %h", name, re_total, case_jobs,
             word_total, status_vector[0]);
  endtask

  // ==========================================================================
  // Job word fields
  // ==========================================================================
  function automatic bit is_detection(logic [63:0] word);
    return word[JOB_KIND] == KIND_DETECTION;
  endfunction

  function automatic int first_re_of(logic [63:0] word);
    return int'(word[JOB_FIRST_RE_HI:JOB_FIRST_RE_LO]);
  endfunction

  function automatic int first_prb_of(logic [63:0] word);
    return int'(word[JOB_PRB_HI:JOB_PRB_LO]);
  endfunction

  function automatic int prb_count_of(logic [63:0] word);
    return int'(word[JOB_COUNT_HI:JOB_COUNT_LO]);
  endfunction

  function automatic logic [7:0] tid_of(logic [63:0] word);
    return word[JOB_ID_HI:JOB_ID_LO];
  endfunction

  function automatic logic [1:0] occasion_of(logic [63:0] word);
    return word[JOB_OCC_HI:JOB_OCC_LO];
  endfunction

  function automatic bit is_pair_member(logic [63:0] word);
    return is_detection(word) && (occasion_of(word) == OCC_FIRST || occasion_of(word) == OCC_SECOND);
  endfunction

  function automatic bit is_malformed(logic [63:0] word);
    if (prb_count_of(word) > MAX_PRB_COUNT || first_prb_of(word) + prb_count_of(word) > PRB_LIMIT)
      return 1'b1;
    return is_detection(word) && (occasion_of(word) == 2'd3 || word[JOB_RESERVED_HI:0] != '0);
  endfunction

  function automatic bit prb_overlap(logic [63:0] one, logic [63:0] other);
    return first_prb_of(one) < first_prb_of(other) + prb_count_of(other)
        && first_prb_of(other) < first_prb_of(one) + prb_count_of(one);
  endfunction

  // Signed distance of two sequence numbers modulo 2^18
  function automatic int sequence_offset(int later, int earlier);
    int offset;
    offset = (later - earlier) & (SEQ_RANGE - 1);
    return offset >= SEQ_RANGE / 2 ? offset - SEQ_RANGE : offset;
  endfunction

  // ==========================================================================
  // Job bookkeeping, indexed by position in the pass
  // ==========================================================================
  longint job_accept_cycle [JOB_CAPACITY];
  longint job_retire_cycle [JOB_CAPACITY];
  int     job_gate         [JOB_CAPACITY];
  bit     job_late         [JOB_CAPACITY];

  int     pass_number      = 0;
  int     current_shift    = DEFAULT_SHIFT;
  int     jobs_since_reset = 0;
  int     irregular_jobs   = 0;
  int     malformed_jobs   = 0;
  int     late_jobs        = 0;
  int     late_pair_jobs   = 0;
  int     max_job_lead     = 0;

  // Late behind the newest checked job
  function automatic void mark_late_jobs(int first, int last);
    int newest;
    bit seen;
    seen   = 1'b0;
    newest = 0;
    for (int j = 0; j <= last; j++) begin
      logic [63:0] word;
      bit          late;
      word = job_vector[j];
      late = !is_malformed(word) && seen && sequence_offset(first_re_of(word), newest) < 0;
      if (j >= first) begin
        job_late[j] = late;
        job_gate[j] = 0;
      end
      if (!is_malformed(word) && !late) begin
        newest = first_re_of(word);
        seen   = 1'b1;
      end
    end
  endfunction

  function automatic bit runs_on_slice(int job);
    return !is_malformed(job_vector[job]) && !job_late[job] && prb_count_of(job_vector[job]) > 0;
  endfunction

  function automatic bit makes_words(int job);
    return runs_on_slice(job) && is_detection(job_vector[job]) && occasion_of(job_vector[job]) != OCC_FIRST;
  endfunction

  // ==========================================================================
  // Expected LLR words by job identifier
  // ==========================================================================
  logic [96:0] expect_queue   [256][$];
  int          tid_jobs       [256][$];
  int          tid_words_seen [256];
  bit          tid_armed      [256];
  int          expected_outstanding = 0;

  longint      first_word_cycle;
  longint      last_word_cycle;
  realtime     first_word_ns;
  realtime     last_word_ns;
  int          words_seen;
  longint      quiet_cycles   = 0;
  longint      blocked_cycles = 0;
  int          oldest_open    = 0;

  // Words of one tid whose outcome the run judges itself
  int          capture_tid    = -1;
  logic [96:0] captured [$];

  function automatic void begin_pass();
    pass_number++;
    for (int t = 0; t < 256; t++) begin
      expect_queue[t].delete();
      tid_jobs[t].delete();
      tid_words_seen[t] = 0;
      tid_armed[t]      = 1'b0;
    end
    for (int j = 0; j < JOB_CAPACITY; j++) begin
      job_accept_cycle[j] = -1;
      job_retire_cycle[j] = -1;
    end
    mark_late_jobs(0, job_total - 1);
    expected_outstanding = 0;
    first_word_cycle     = -1;
    last_word_cycle      = -1;
    words_seen           = 0;
    irregular_jobs       = 0;
    jobs_since_reset     = 0;
  endfunction

  // Words at the llr_shift of the batch
  function automatic void expect_jobs(int first, int last);
    bit wanted [256];
    if (current_shift != DEFAULT_SHIFT && !(current_shift == LOW_SHIFT && low_loaded)
        && !(current_shift == HIGH_SHIFT && high_loaded))
      fail($sformatf("case %s has no expected words at llr_shift %0d", case_name, current_shift));
    foreach (wanted[t])
      wanted[t] = 1'b0;
    for (int j = first; j <= last; j++)
      if (is_detection(job_vector[j]))
        wanted[tid_of(job_vector[j])] = 1'b1;
    for (int t = 0; t < 256; t++)
      if (wanted[t] && tid_armed[t])
        fail($sformatf("case %s reuses job id %0d across batches", case_name, t));
    for (int w = 0; w < word_total; w++) begin
      logic [107:0] entry;
      case (current_shift)
        LOW_SHIFT:  entry = low_vector[w];
        HIGH_SHIFT: entry = high_vector[w];
        default:    entry = word_vector[w];
      endcase
      if (wanted[entry[103:96]] && !tid_armed[entry[103:96]]) begin
        expect_queue[entry[103:96]].push_back({entry[104], entry[95:0]});
        expected_outstanding++;
      end
    end
    for (int t = 0; t < 256; t++)
      if (wanted[t])
        tid_armed[t] = 1'b1;
  endfunction

  // A first occasion retires when its pair's second retires, and an estimate
  // job when a later detection job over its PRBs retires
  function automatic void note_retired(int job);
    logic [63:0] word;
    bit          pair_found;
    word = job_vector[job];
    if (job_retire_cycle[job] >= 0)
      return;
    job_retire_cycle[job] = cycle;
    pair_found = 1'b0;
    for (int earlier = job - 1; earlier >= oldest_open; earlier--) begin
      logic [63:0] other;
      other = job_vector[earlier];
      if (job_retire_cycle[earlier] < 0) begin
        if (!is_detection(other) && prb_overlap(word, other))
          job_retire_cycle[earlier] = cycle;
        if (!pair_found && occasion_of(word) == OCC_SECOND && is_pair_member(other)
            && occasion_of(other) == OCC_FIRST && other[JOB_HALF] == word[JOB_HALF]) begin
          job_retire_cycle[earlier] = cycle;
          pair_found = 1'b1;
        end
      end
    end
  endfunction

  function automatic void check_word(logic [7:0] tid, logic last, logic [95:0] data);
    logic [96:0] expected;
    string       place;
    if (expect_queue[tid].size() == 0) begin
      fail($sformatf("unexpected LLR word with tid %0d, tlast %0d", tid, last));
      return;
    end
    expected = expect_queue[tid].pop_front();
    expected_outstanding--;
    place = $sformatf("tid %0d word %0d", tid, tid_words_seen[tid]);
    tid_words_seen[tid]++;

    if (expected[96] != last)
      fail($sformatf("%s: tlast %0d, expected %0d", place, last, expected[96]));
    if (data != expected[95:0])
      fail($sformatf("%s: LLR word %h, expected %h", place, data, expected[95:0]));

    if (last && tid_jobs[tid].size() > 0)
      note_retired(tid_jobs[tid].pop_front());
  endfunction

  function automatic string missing_words();
    string text;
    int    listed;
    text   = "";
    listed = 0;
    for (int t = 0; t < 256 && listed < 6; t++)
      if (expect_queue[t].size() > 0) begin
        text = {text, $sformatf(" tid %0d (%0d words from word %0d)", t, expect_queue[t].size(),
                                tid_words_seen[t])};
        listed++;
      end
    return text;
  endfunction

  // ==========================================================================
  // RE source
  // ==========================================================================
  int         re_limit       = 0;
  int         re_gap_percent = 0;
  int         re_next        = 0;
  int         re_accepted    = 0;
  int         re_pass_seen   = 0;
  int         symbols_seen   = 0;
  logic [3:0] last_symbol    = '0;

  always @(posedge clk) begin : re_source
    int index;
    bit restart;
    restart = re_pass_seen != pass_number;
    index   = restart ? 0 : re_next;
    if (restart) begin
      re_accepted  <= 0;
      symbols_seen <= 0;
      last_symbol  <= '0;
    end else if (s_re_tvalid && s_re_tready) begin
      index = index + 1;
      re_accepted <= re_accepted + 1;
      if (s_re_tlast) begin
        symbols_seen <= symbols_seen + 1;
        last_symbol  <= s_re_tuser;
      end
    end
    re_pass_seen <= pass_number;
    re_next      <= index;

    if (!rst_n || restart) begin
      s_re_tvalid <= 1'b0;
    end else if (!s_re_tvalid || s_re_tready) begin
      if (index < re_limit && $urandom_range(99) >= re_gap_percent) begin
        s_re_tdata  <= re_vector[index][95:0];
        s_re_tuser  <= re_vector[index][99:96];
        s_re_tlast  <= re_vector[index][100];
        s_re_tvalid <= 1'b1;
      end else begin
        s_re_tvalid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Job source
  // ==========================================================================
  int job_limit       = 0;
  int job_gap_percent = 0;
  int job_next        = 0;
  int job_pass_seen   = 0;

  function automatic void note_accepted(int job);
    logic [63:0] word;
    word = job_vector[job];
    job_accept_cycle[job] = cycle;
    jobs_since_reset++;
    if (is_malformed(word))
      malformed_jobs++;
    if (job_late[job]) begin
      late_jobs++;
      if (is_pair_member(word))
        late_pair_jobs++;
    end
    if (is_malformed(word) || job_late[job])
      irregular_jobs++;
    else if (sequence_offset(first_re_of(word), re_accepted) > max_job_lead)
      max_job_lead = sequence_offset(first_re_of(word), re_accepted);
    if (makes_words(job))
      tid_jobs[tid_of(word)].push_back(job);
    else if (!runs_on_slice(job))
      job_retire_cycle[job] = cycle;
  endfunction

  // A late job waits until more than 1,024 REs from its first_re on are in,
  // or until every RE is in and the pool has drained. Any other gated job
  // waits for its REs unless the RE stream is blocked.
  function automatic bit gate_open(int job);
    if (job_late[job])
      return sequence_offset(re_accepted, first_re_of(job_vector[job])) > LATE_MARGIN
          || (re_accepted >= re_total && quiet_cycles >= QUIET_LIMIT);
    return re_accepted >= job_gate[job] || re_accepted >= re_total || blocked_cycles >= BLOCKED_LIMIT;
  endfunction

  always @(posedge clk) begin : job_source
    int index;
    bit restart;
    restart = job_pass_seen != pass_number;
    index   = restart ? 0 : job_next;
    if (!restart && job_valid && job_ready) begin
      note_accepted(index);
      index = index + 1;
    end
    job_pass_seen <= pass_number;
    job_next      <= index;

    if (!rst_n || restart) begin
      job_valid <= 1'b0;
    end else if (!job_valid || job_ready) begin
      if (index < job_limit && gate_open(index) && $urandom_range(99) >= job_gap_percent) begin
        job_data  <= job_vector[index];
        job_valid <= 1'b1;
      end else begin
        job_valid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // LLR sink
  // ==========================================================================
  int           ready_percent     = 100;
  bit           stall_stretches   = 1'b0;
  bit           stall_last_word   = 1'b0;
  bit           last_word_stalled = 1'b0;
  int           stall_left        = 0;
  bit           held_valid        = 1'b0;
  logic [104:0] held_word         = '0;
  int           reset_edges       = 0;
  bit           core_started      = 1'b0;

  // A word taken at the first two edges of a core reset still counts, except
  // in the power-on reset, where the port has never been out of reset
  always @(posedge clk) begin : llr_sink
    if ((rst_n || (core_started && reset_edges < 2)) && m_llr_tvalid && m_llr_tready) begin
      if (capture_tid >= 0 && m_llr_tid == 8'(capture_tid))
        captured.push_back({m_llr_tlast, m_llr_tdata});
      else
        check_word(m_llr_tid, m_llr_tlast, m_llr_tdata);
      if (first_word_cycle < 0) begin
        first_word_cycle = cycle;
        first_word_ns    = $realtime;
      end
      last_word_cycle = cycle;
      last_word_ns    = $realtime;
      words_seen++;
    end

    // AXI4-Stream master rules
    if (rst_n && held_valid) begin
      if (!m_llr_tvalid)
        fail("m_llr_tvalid fell before its handshake");
      else if ({m_llr_tlast, m_llr_tid, m_llr_tdata} != held_word)
        fail($sformatf("m_llr_ word changed while stalled, tid %0d to %0d", held_word[103:96], m_llr_tid));
    end
    held_valid  = rst_n && m_llr_tvalid && !m_llr_tready;
    held_word   = {m_llr_tlast, m_llr_tid, m_llr_tdata};
    reset_edges = rst_n ? 0 : reset_edges + 1;
    core_started |= rst_n;

    // Hold the last outstanding word, so its credits return to an idle pool
    if (stall_last_word && expected_outstanding == 1 && !last_word_stalled) begin
      stall_left        = LAST_WORD_STALL;
      last_word_stalled = 1'b1;
    end else if (stall_stretches && stall_left == 0 && $urandom_range(999) == 0) begin
      stall_left = LONG_STALL;
    end

    if (stall_left > 0) begin
      stall_left--;
      m_llr_tready <= 1'b0;
    end else begin
      m_llr_tready <= $urandom_range(99) < ready_percent;
    end
  end

  // ==========================================================================
  // Port monitors
  // ==========================================================================
  int since_release   = 0;
  bit re_ready_seen   = 1'b0;
  bit job_ready_seen  = 1'b0;
  int ring_since      = 0;
  bit ring_ready_seen = 1'b0;
  int ring_reset_edges = 0;

  always @(posedge clk) begin : reset_monitor
    if (!rst_n) begin
      if (s_re_tready)
        fail("s_re_tready high during core reset");
      if (job_ready)
        fail("job_ready high during core reset");
      if (reset_edges >= 2 && m_llr_tvalid)
        fail("m_llr_tvalid high after the second edge of a core reset");
      since_release   = 0;
      re_ready_seen   = 1'b0;
      job_ready_seen  = 1'b0;
    end else begin
      since_release++;
      re_ready_seen  |= s_re_tready;
      job_ready_seen |= job_ready;
      if (since_release == READY_LIMIT && !(re_ready_seen && job_ready_seen))
        fail($sformatf("s_re_tready or job_ready still low %0d cycles after core reset", READY_LIMIT));
      if (since_release > 8 && shift_clk_out)
        fail("shift_clk_out high in functional mode");
    end
  end

  always @(posedge ring_clk) begin : ring_reset_monitor
    if (!ring_rst_n) begin
      if (ring_in_ready)
        fail("ring_in_ready high during ring reset");
      // Samples the value that the previous edge left
      if (ring_reset_edges >= 2 && ring_out_valid)
        fail("ring_out_valid high after the second edge of a ring reset");
      ring_reset_edges++;
      ring_since      = 0;
      ring_ready_seen = 1'b0;
    end else begin
      ring_reset_edges = 0;
      ring_since++;
      ring_ready_seen |= ring_in_ready;
      if (ring_since == RING_READY_LIMIT && !ring_ready_seen)
        fail($sformatf("ring_in_ready still low %0d ring cycles after ring reset", RING_READY_LIMIT));
    end
  end

  // Hang detection
  longint stall_cycles = 0;

  always @(posedge clk) begin : progress_monitor
    bit moved;
    moved = (s_re_tvalid && s_re_tready) || (job_valid && job_ready) || (m_llr_tvalid && m_llr_tready);
    quiet_cycles   = (m_llr_tvalid && m_llr_tready) ? 0 : quiet_cycles + 1;
    blocked_cycles = (s_re_tvalid && !s_re_tready) ? blocked_cycles + 1 : 0;
    if (moved || !rst_n || (expected_outstanding == 0 && job_next >= job_limit))
      stall_cycles = 0;
    else
      stall_cycles++;
    if (stall_cycles == STALL_LIMIT) begin
      fail($sformatf("no transfer at any port for %0d cycles, job %0d of %0d next, RE %0d of %0d next, missing%s",
                     STALL_LIMIT, job_next, job_limit, re_next, re_limit, missing_words()));
      $finish;
    end
  end

  // ==========================================================================
  // RE writer rate
  // ==========================================================================
  // The release pointer is never below the first RE of the oldest job not
  // known to have retired, nor below the first RE of the newest job accepted
  // long enough ago. Below that bound the buffer has room, so s_re_tready may
  // fall only for the writer's turn in the bank rotation, which waits at most
  // four cycles and then moves four REs in five. The bound stops counting
  // after a malformed or late job.
  int occupancy_bound = 0;
  int lagged_jobs     = 0;
  int floor_pass_seen = 0;
  int re_wait         = 0;
  int burst_cycles    = 0;
  int burst_accepts   = 0;
  int longest_re_wait = 0;
  int rate_cycles     = 0;

  always @(posedge clk) begin : re_rate_monitor
    int newest;
    int release_floor;
    bit active;
    if (floor_pass_seen != pass_number) begin
      oldest_open     = 0;
      lagged_jobs     = 0;
      floor_pass_seen = pass_number;
    end
    while (oldest_open < job_next && job_retire_cycle[oldest_open] >= 0
           && job_retire_cycle[oldest_open] + RELEASE_LAG <= cycle)
      oldest_open++;
    while (lagged_jobs < job_next && job_accept_cycle[lagged_jobs] >= 0
           && job_accept_cycle[lagged_jobs] + RELEASE_LAG <= cycle)
      lagged_jobs++;
    newest        = lagged_jobs > 0 ? first_re_of(job_vector[lagged_jobs - 1]) : 0;
    release_floor = newest;
    if (oldest_open < job_next && first_re_of(job_vector[oldest_open]) < newest)
      release_floor = first_re_of(job_vector[oldest_open]);
    occupancy_bound = re_accepted - release_floor;

    active = rst_n && re_ready_seen && s_re_tvalid && irregular_jobs == 0
          && occupancy_bound <= BUFFER_RES - FULL_MARGIN;
    if (active && !s_re_tready) begin
      re_wait++;
      if (re_wait > longest_re_wait)
        longest_re_wait = re_wait;
      if (re_wait == RE_WAIT_LIMIT + 1)
        fail($sformatf("s_re_tready low for more than %0d cycles with at most %0d REs buffered",
                       RE_WAIT_LIMIT, occupancy_bound));
    end else begin
      re_wait = 0;
    end

    if (active && re_gap_percent == 0) begin
      rate_cycles++;
      burst_cycles++;
      burst_accepts += s_re_tready ? 1 : 0;
      if (burst_accepts + RE_RATE_SLACK < (4 * burst_cycles) / 5) begin
        fail($sformatf("RE writer took %0d REs in %0d full-rate cycles, below four in five",
                       burst_accepts, burst_cycles));
        burst_cycles  = 0;
        burst_accepts = 0;
      end
    end else begin
      burst_cycles  = 0;
      burst_accepts = 0;
    end
  end

  // ==========================================================================
  // Ring agent
  // ==========================================================================
  logic [7:0] ring_send    [$];
  logic [7:0] ring_receive [$];
  longint     ring_entered [$];
  longint     ring_edge = 0;
  int         ring_taken       = 0;
  longint     ring_taken_cycle = 0;

  always @(posedge ring_clk)
    ring_edge <= ring_edge + 1;

  always @(posedge ring_clk) begin : ring_source
    if (ring_in_valid && ring_in_ready) begin
      void'(ring_send.pop_front());
      ring_entered.push_back(ring_edge);
      ring_taken++;
      ring_taken_cycle = cycle;
    end
    if (ring_send.size() > 0) begin
      ring_in_data  <= ring_send[0];
      ring_in_valid <= 1'b1;
    end else begin
      ring_in_valid <= 1'b0;
    end
  end

  // A byte leaves after the tenth edge from the one that took it
  always @(posedge ring_clk) begin : ring_sink
    if (ring_rst_n && ring_out_valid) begin
      ring_receive.push_back(ring_out_data);
      if (ring_entered.size() == 0)
        fail("ring_out_valid with no byte on the ring");
      else if (ring_edge - ring_entered[0] != RING_LATENCY + 1)
        fail($sformatf("ring byte left %0d edges after it entered, expected %0d", ring_edge - ring_entered[0] - 1,
                       RING_LATENCY));
      if (ring_entered.size() > 0)
        void'(ring_entered.pop_front());
    end
  end

  // One packet round the ring
  task automatic ring_transfer(input logic [7:0] header, input logic [31:0] data,
                               output logic [31:0] returned);
    int waited;
    returned = '0;
    if (ring_receive.size() != 0) begin
      fail($sformatf("%0d stray bytes left ring_out", ring_receive.size()));
      ring_receive.delete();
    end
    ring_send.push_back(header);
    for (int b = 0; b < 4; b++)
      ring_send.push_back(data[8 * b +: 8]);

    waited = 0;
    while (ring_receive.size() < 5 && waited < RING_TIMEOUT) begin
      @(posedge ring_clk);
      waited++;
    end
    if (ring_receive.size() < 5) begin
      fail($sformatf("ring packet %h came back with %0d of 5 bytes after %0d ring cycles",
                     header, ring_receive.size(), RING_TIMEOUT));
      ring_send.delete();
      ring_receive.delete();
      return;
    end
    if (ring_receive[0] != header)
      fail($sformatf("ring header %h came back as %h", header, ring_receive[0]));
    returned = {ring_receive[4], ring_receive[3], ring_receive[2], ring_receive[1]};
    repeat (5)
      void'(ring_receive.pop_front());
  endtask

  task automatic ring_read(input logic [2:0] node, input logic [3:0] address, output logic [31:0] value);
    ring_transfer({node, 1'b0, address}, READ_FILL, value);
  endtask

  task automatic ring_expect(input logic [2:0] node, input logic [3:0] address,
                             input logic [31:0] expected, input string what);
    logic [31:0] value;
    ring_read(node, address, value);
    if (value != expected)
      fail($sformatf("%s, node %0d register %0d reads %h, expected %h", what, node, address, value, expected));
  endtask

  task automatic ring_write(input logic [2:0] node, input logic [3:0] address, input logic [31:0] value);
    logic [31:0] echo;
    ring_transfer({node, 1'b1, address}, value, echo);
    if (echo != value)
      fail($sformatf("write to node %0d register %0d came back as %h, sent %h", node, address, echo, value));
  endtask

  // CONTROL write and crossing
  task automatic write_control(input logic [31:0] value);
    ring_write(NODE_TOP, REG_CONTROL, value);
    ring_expect(NODE_TOP, REG_CONTROL, value, "CONTROL after a write");
    repeat (RING_SETTLE) @(posedge ring_clk);
    current_shift = int'(value[3:0]);
  endtask

  task automatic read_jobs_done(output int done [4]);
    logic [31:0] value;
    repeat (RING_SETTLE) @(posedge ring_clk);
    for (int s = 0; s < SLICE_COUNT; s++) begin
      ring_read(3'(s + 1), REG_JOBS_DONE, value);
      done[s] = int'(value);
    end
  endtask

  // Core counts come back after a ring reset, so they are zero only at power-on
  task automatic check_reset_registers(input string when, input bit counters);
    logic [31:0] value;
    ring_expect(NODE_TOP, REG_CONTROL, CONTROL_RESET_VALUE, {"CONTROL ", when});
    ring_expect(NODE_TOP, REG_STATUS,  '0,            {"STATUS ", when});
    ring_expect(NODE_TOP, REG_UNUSED,  '0,            {"unused top register ", when});
    if (counters) begin
      ring_expect(NODE_TOP, REG_JOB_COUNT, '0, {"JOB_COUNT ", when});
      ring_expect(NODE_TOP, REG_SYMBOL,    '0, {"SYMBOL ", when});
    end
    for (int s = 0; s < SLICE_COUNT; s++) begin
      if (counters)
        ring_expect(3'(s + 1), REG_JOBS_DONE, '0, $sformatf("slice %0d JOBS_DONE %s", s, when));
      ring_expect(3'(s + 1), REG_STATE,  '0, $sformatf("slice %0d STATE %s", s, when));
      ring_expect(3'(s + 1), REG_UNUSED, '0, $sformatf("slice %0d unused register %s", s, when));
    end
    ring_read(NODE_UNKNOWN, REG_CONTROL, value);
    if (value != READ_FILL)
      fail($sformatf("read of an unknown node came back as %h, expected %h unchanged", value, READ_FILL));
  endtask

  // ==========================================================================
  // Shift clock monitor
  // ==========================================================================
  // Every edge of shift_clk_out falls on a rising edge of scan_clk, pulses are
  // two scan_clk periods high and rise every four
  bit      shift_watch   = 1'b0;
  int      shift_rises   = 0;
  int      shift_falls   = 0;
  realtime scan_rise_ns  = 0.0;
  realtime shift_rise_ns = 0.0;

  always @(posedge scan_clk)
    scan_rise_ns = $realtime;

  always @(shift_clk_out) begin : shift_monitor
    realtime since_scan;
    realtime width;
    if (shift_watch) begin
      since_scan = $realtime - scan_rise_ns;
      if (since_scan > EDGE_TOLERANCE)
        fail($sformatf("shift_clk_out changed %0.3f ns after a scan_clk rise", since_scan));
      if (shift_clk_out) begin
        width = $realtime - shift_rise_ns;
        if (shift_rises > 0 && (width < SHIFT_DIVIDE * SCAN_PERIOD_NS - EDGE_TOLERANCE
                                || width > SHIFT_DIVIDE * SCAN_PERIOD_NS + EDGE_TOLERANCE))
          fail($sformatf("shift_clk_out rose %0.3f ns after its last rise, expected %0.3f ns", width,
                         SHIFT_DIVIDE * SCAN_PERIOD_NS));
        shift_rise_ns = $realtime;
        shift_rises++;
      end else begin
        width = $realtime - shift_rise_ns;
        if (width < SHIFT_DIVIDE * SCAN_PERIOD_NS / 2 - EDGE_TOLERANCE
            || width > SHIFT_DIVIDE * SCAN_PERIOD_NS / 2 + EDGE_TOLERANCE)
          fail($sformatf("shift_clk_out pulse of %0.3f ns, expected a whole pulse of %0.3f ns", width,
                         SHIFT_DIVIDE * SCAN_PERIOD_NS / 2));
        shift_falls++;
      end
    end
  end

  // Pulse gates closed in capture
  bit capture_watch = 1'b0;

  always @(posedge shift_clk_out)
    if (capture_watch)
      fail("shift_clk_out pulsed in capture mode");

  // Each chain takes one new random bit a shift cycle, half a scan_clk period
  // after its group's shift clock rises. The first negative edge after a rise
  // of shift_clk_out serves the top and slice 0, the next three slices 1 to 3.
  bit scan_driven = 1'b0;
  int scan_group  = 0;

  always @(posedge shift_clk_out)
    scan_group = 0;

  always @(negedge scan_clk) begin : scan_source
    if (scan_driven) begin
      case (scan_group)
        0:       scan_in[7:0]   = 8'($urandom);
        1:       scan_in[11:8]  = 4'($urandom);
        2:       scan_in[15:12] = 4'($urandom);
        3:       scan_in[19:16] = 4'($urandom);
        default: ;
      endcase
      scan_group++;
    end
  end

  // ==========================================================================
  // Sequencing helpers
  // ==========================================================================
  task automatic start_traffic(int jobs);
    re_limit  = re_total;
    job_limit = jobs;
  endtask

  // Resets fall after time 0, so that asynchronous resets see an edge
  bit powered = 1'b0;

  task automatic power_on();
    powered = 1'b1;
    #0.1;
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Assert and release mid-cycle, so the sources present in the first cycle.
  // Words may still be taken at the first two edges of the reset.
  task automatic core_reset(int hold_cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    begin_pass();
    re_limit  = 0;
    job_limit = 0;
    repeat (hold_cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic restart_case(int hold_cycles, int jobs);
    core_reset(hold_cycles);
    start_traffic(jobs);
  endtask

  task automatic ring_reset(int hold_cycles);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_send.delete();
    ring_receive.delete();
    ring_entered.delete();
    repeat (hold_cycles) @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  task automatic wait_done(int jobs, string what);
    longint waited;
    longint limit_cycles;
    limit_cycles = 100 * longint'(re_total) + 100000;
    waited       = 0;
    while ((job_next < jobs || expected_outstanding > 0) && waited < limit_cycles) begin
      @(posedge clk);
      waited++;
    end
    if (job_next < jobs)
      fail($sformatf("%s: job %0d of %0d not accepted after %0d cycles", what, job_next, jobs, limit_cycles));
    else if (expected_outstanding > 0)
      fail($sformatf("%s: %0d LLR words missing after %0d cycles:%s", what, expected_outstanding,
                     limit_cycles, missing_words()));
  endtask

  task automatic wait_res(int count, string what);
    longint waited;
    waited = 0;
    while (re_accepted < count && waited < 100 * longint'(count) + 10000) begin
      @(posedge clk);
      waited++;
    end
    if (re_accepted < count)
      fail($sformatf("%s: %0d of %0d REs accepted", what, re_accepted, count));
  endtask

  task automatic run_batch(int first, int last, string what);
    expect_jobs(first, last);
    job_limit = last + 1;
    wait_done(last + 1, what);
  endtask

  task automatic run_case(string what);
    start_traffic(case_jobs);
    expect_jobs(0, case_jobs - 1);
    if (!powered)
      power_on();
    wait_done(case_jobs, what);
  endtask

  // A batch ends on a detection job, with no merge pair left open
  function automatic int batch_end(int from, int goal);
    int open [2];
    open[0] = 0;
    open[1] = 0;
    for (int j = 0; j < case_jobs; j++) begin
      logic [63:0] word;
      word = job_vector[j];
      if (runs_on_slice(j) && is_pair_member(word)) begin
        if (occasion_of(word) == OCC_FIRST)
          open[word[JOB_HALF]]++;
        else if (open[word[JOB_HALF]] > 0)
          open[word[JOB_HALF]]--;
      end
      if (j >= from && j >= goal && open[0] == 0 && open[1] == 0 && is_detection(word))
        return j;
    end
    return case_jobs - 1;
  endfunction

  function automatic int count_slice_jobs(int first, int last);
    int total;
    total = 0;
    for (int j = first; j <= last; j++)
      if (runs_on_slice(j))
        total++;
    return total;
  endfunction

  function automatic int detected_res(int first, int last);
    int total;
    total = 0;
    for (int j = first; j <= last; j++)
      if (runs_on_slice(j) && is_detection(job_vector[j]))
        total += 12 * prb_count_of(job_vector[j]);
    return total;
  endfunction

  function automatic void require(bit condition, string what);
    if (!condition)
      fail({"case ", case_name, " cannot exercise this run, it ", what});
  endfunction

  // re_per_cycle counts the REs of every detection job run on a slice, both
  // occasions of a merge pair included, over the core cycles from the first
  // LLR word's handshake to the last one's. The window leaves out the first
  // job's latency, which a steady stream does not pay.
  function automatic real pool_rate();
    if (first_word_cycle < 0 || last_word_cycle <= first_word_cycle)
      return 0.0;
    return real'(detected_res(0, job_total - 1)) / real'(last_word_cycle - first_word_cycle + 1);
  endfunction

  function automatic void append_job(logic [63:0] word);
    job_vector[job_total] = word;
    job_total++;
    mark_late_jobs(job_total - 1, job_total - 1);
  endfunction

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Sustained workload and power windows
  task automatic run_workload();
    begin_pass();
    run_case("workload");
    wait_res(re_total, "workload REs");
    repeat (SETTLE_CYCLES) @(posedge clk);

    $display("FIGURE busy_start_ns %0.3f", first_word_ns);
    $display("FIGURE busy_end_ns %0.3f", last_word_ns);
    $display("FIGURE re_per_cycle %0.4f", pool_rate());
    $display("FIGURE idle_start_ns %0.3f", $realtime);
    repeat (IDLE_CYCLES) @(posedge clk);
    $display("FIGURE idle_end_ns %0.3f", $realtime);

    if (words_seen != word_total)
      fail($sformatf("workload gave %0d LLR words, expected %0d", words_seen, word_total));
    if (pool_rate() < POOL_RATE)
      fail($sformatf("pool detects %0.4f RE per cycle, below %0.2f", pool_rate(), POOL_RATE));
  endtask

  // One long detection job alone. The figure runs from the job's handshake to
  // its last word, so it includes dispatch, loading and output latency and
  // slightly overstates the slice's own cycles per RE.
  task automatic run_long_job();
    int detection;
    detection = -1;
    for (int j = case_jobs - 1; j >= 0; j--)
      if (is_detection(job_vector[j]))
        detection = j;
    require(detection > 0 && count_slice_jobs(detection, case_jobs - 1) == 1,
            "needs estimate jobs followed by one detection job");
    if (detection <= 0)
      return;

    begin_pass();
    start_traffic(detection);
    power_on();
    wait_res(re_total, "long_job REs");
    wait_done(detection, "long_job estimates");

    // Estimate jobs give no output, so their retirement is waited for
    repeat (ESTIMATE_WAIT) @(posedge clk);
    run_batch(detection, case_jobs - 1, "long_job detection");
    $display("FIGURE slice_cycles_per_re %0.4f",
             real'(last_word_cycle - job_accept_cycle[detection])
             / real'(12 * prb_count_of(job_vector[detection])));
  endtask

  // Merge pairs at full rate
  task automatic run_occasions();
    int pairs;
    pairs = 0;
    for (int j = 0; j < case_jobs; j++)
      if (is_pair_member(job_vector[j]) && occasion_of(job_vector[j]) == OCC_SECOND)
        pairs++;
    require(pairs >= 4, "has fewer than four merge pairs");

    begin_pass();
    run_case("occasions");
    $display("occasions: %0d pairs, %0d REs detected at %0.4f RE per cycle", pairs,
             detected_res(0, case_jobs - 1), pool_rate());
  endtask

  // Full-rate symbol bursts
  task automatic run_bursts();
    int burst_end;
    int bursts;
    begin_pass();
    expect_jobs(0, case_jobs - 1);
    job_limit = case_jobs;
    re_limit  = 0;
    power_on();

    bursts    = 0;
    burst_end = 0;
    while (burst_end < re_total) begin
      while (burst_end < re_total - 1 && !re_vector[burst_end][100])
        burst_end++;
      burst_end = burst_end + 1;
      re_limit  = burst_end;
      wait_res(burst_end, "bursts");
      bursts++;
      repeat (200 + $urandom_range(200)) @(posedge clk);
    end
    wait_done(case_jobs, "bursts");
    $display("bursts: %0d bursts, writer rate checked in %0d cycles, longest s_re_tready wait %0d cycles",
             bursts, rate_cycles, longest_re_wait);
    require(bursts >= 3, "has fewer than three symbols");
    require(rate_cycles >= re_total / 2, "leaves the writer rate unchecked in most cycles");
  endtask

  // Jobs a slot ahead, skipped slot
  task automatic run_slot_ahead();
    begin_pass();
    run_case("slot_ahead");
    $display("slot_ahead: a job was accepted %0d REs ahead of the stream", max_job_lead);
    require(max_job_lead >= 4096, "sends no job 4,096 REs or more ahead of the stream");
  endtask

  // Malformed and late jobs
  task automatic run_malformed();
    logic [31:0] status;
    require(status_vector[0] != '0, "expects no STATUS flag");
    begin_pass();
    run_case("malformed");
    require(malformed_jobs > 0 && late_jobs > 0 && late_pair_jobs > 0,
            "lacks malformed jobs, late jobs or a late member of a merge pair");

    status = {24'd0, status_vector[0]};
    repeat (RING_SETTLE) @(posedge ring_clk);
    ring_expect(NODE_TOP, REG_STATUS, status, "STATUS after malformed and late jobs");
    ring_write(NODE_TOP, REG_STATUS, status);
    ring_expect(NODE_TOP, REG_STATUS, '0, "STATUS after clearing");
  endtask

  // Ring registers and configuration
  task automatic run_ring();
    int first_end;
    int second_end;
    int done_before [4];
    int done_after  [4];
    int done_total;

    first_end  = batch_end(0, case_jobs / 3);
    second_end = batch_end(first_end + 1, first_end + 1);
    require(second_end < case_jobs - 1, "has fewer than three batches of detection jobs");
    require(low_loaded && high_loaded, "lacks llr_shift4.hex or llr_shift10.hex");

    // Reset values, before any RE
    begin_pass();
    power_on();
    check_reset_registers("after power-on", 1'b1);
    start_traffic(0);

    // Writes in idle gaps, second of two wins
    run_batch(0, first_end, "ring batch at llr_shift 6");
    write_control(32'h0000_0F04);
    run_batch(first_end + 1, second_end, "ring batch at llr_shift 4");
    ring_write(NODE_TOP, REG_CONTROL, 32'h0000_0F08);

    // llr_shift 10 sets the field's top bit
    write_control(32'h0000_0F0A);
    run_batch(second_end + 1, case_jobs - 1, "ring batch at llr_shift 10 after two writes");

    // Registers after traffic
    wait_res(re_total, "ring REs");
    repeat (RING_SETTLE) @(posedge ring_clk);
    ring_expect(NODE_TOP, REG_JOB_COUNT, 32'(jobs_since_reset), "JOB_COUNT after the case");
    ring_expect(NODE_TOP, REG_SYMBOL, {16'(symbols_seen), 12'd0, last_symbol}, "SYMBOL after the case");
    ring_expect(NODE_TOP, REG_STATUS, '0, "STATUS after well-formed jobs");
    read_jobs_done(done_after);
    done_total = 0;
    for (int s = 0; s < SLICE_COUNT; s++) begin
      done_total += done_after[s];
      ring_expect(3'(s + 1), REG_STATE, '0, $sformatf("slice %0d STATE when idle", s));
    end
    if (done_total != count_slice_jobs(0, case_jobs - 1))
      fail($sformatf("slices report %0d jobs done (%0d %0d %0d %0d), expected %0d", done_total, done_after[0],
                     done_after[1], done_after[2], done_after[3], count_slice_jobs(0, case_jobs - 1)));

    // Core reset alone keeps CONTROL and restarts the counts
    write_control(32'h0000_0F04);
    restart_case(16, 0);
    repeat (RING_SETTLE) @(posedge ring_clk);
    ring_expect(NODE_TOP, REG_CONTROL,   32'h0000_0F04, "CONTROL after a core reset alone");
    ring_expect(NODE_TOP, REG_JOB_COUNT, '0,            "JOB_COUNT after a core reset alone");
    run_batch(0, first_end, "ring batch at llr_shift 4 after a core reset");

    // Ring reset alone with the pool idle long enough for the root gates to
    // close, then the core counts return
    wait_res(re_total, "ring REs after a core reset");
    read_jobs_done(done_before);
    repeat (GATE_SETTLE) @(posedge clk);
    ring_reset(4);
    current_shift = DEFAULT_SHIFT;
    check_reset_registers("after a ring reset alone", 1'b0);
    repeat (RING_SETTLE) @(posedge ring_clk);
    ring_expect(NODE_TOP, REG_JOB_COUNT, 32'(jobs_since_reset), "JOB_COUNT after a ring reset alone");
    ring_expect(NODE_TOP, REG_SYMBOL, {16'(symbols_seen), 12'd0, last_symbol}, "SYMBOL after a ring reset alone");
    for (int s = 0; s < SLICE_COUNT; s++)
      ring_expect(3'(s + 1), REG_JOBS_DONE, 32'(done_before[s]),
                  $sformatf("slice %0d JOBS_DONE after a ring reset alone", s));
    run_batch(first_end + 1, case_jobs - 1, "ring batch after a ring reset");

    // STATUS flags from bench-made jobs
    read_jobs_done(done_before);
    append_job({KIND_ESTIMATE, 18'(first_re_of(job_vector[case_jobs - 1])), 9'd0, 4'd0, 32'd0});
    run_batch(job_total - 1, job_total - 1, "zero-PRB job");
    repeat (RING_SETTLE) @(posedge ring_clk);
    ring_expect(NODE_TOP, REG_STATUS, '0, "STATUS after a zero-PRB job");

    append_job({KIND_DETECTION, 18'(first_re_of(job_vector[case_jobs - 1])), 9'd0, 4'd1,
                8'd250, 12'd64, 2'd0, 2'd3, 1'b0, 7'd0});
    run_batch(job_total - 1, job_total - 1, "job with occasion 3");
    repeat (RING_SETTLE) @(posedge ring_clk);
    ring_expect(NODE_TOP, REG_STATUS, STATUS_MALFORMED, "STATUS after a malformed job");
    ring_write(NODE_TOP, REG_STATUS, STATUS_MALFORMED);
    ring_expect(NODE_TOP, REG_STATUS, '0, "STATUS after clearing the malformed flag");

    append_job({KIND_ESTIMATE, 18'd0, 9'd0, 4'd1, 1'b0, 31'd1});
    require(job_late[job_total - 1], "leaves no room for a late job at sequence number 0");
    run_batch(job_total - 1, job_total - 1, "late job");
    repeat (RING_SETTLE) @(posedge ring_clk);
    ring_expect(NODE_TOP, REG_STATUS, STATUS_LATE, "STATUS after a late job");
    ring_write(NODE_TOP, REG_STATUS, STATUS_LATE);
    ring_expect(NODE_TOP, REG_STATUS, '0, "STATUS after clearing the late flag");

    read_jobs_done(done_after);
    for (int s = 0; s < SLICE_COUNT; s++)
      if (done_after[s] != done_before[s])
        fail($sformatf("slice %0d ran a zero-PRB, malformed or late job", s));
  endtask

  // Single-domain resets in mid-traffic
  task automatic run_resets();
    int half;

    // Job and RE right after power-on
    begin_pass();
    run_case("after power-on");
    require(word_total >= 8, "has too few LLR words to cut in half");

    // Core reset alone
    ring_write(NODE_TOP, REG_CONTROL, 32'h0000_0706);
    restart_case(16, case_jobs);
    expect_jobs(0, case_jobs - 1);
    half = expected_outstanding / 2;
    while (expected_outstanding > half)
      @(posedge clk);
    fork
      begin
        restart_case(24, case_jobs);
        expect_jobs(0, case_jobs - 1);
      end
      ring_expect(NODE_TOP, REG_CONTROL, 32'h0000_0706, "CONTROL read across a core reset");
    join
    wait_done(case_jobs, "after a core reset in mid-traffic");
    ring_expect(NODE_TOP, REG_CONTROL, 32'h0000_0706, "CONTROL after a core reset alone");

    // Ring reset alone, header waiting
    restart_case(16, case_jobs);
    expect_jobs(0, case_jobs - 1);
    while (expected_outstanding > half)
      @(posedge clk);
    fork
      ring_reset(4);
      begin
        @(negedge ring_rst_n);
        ring_expect(NODE_TOP, REG_CONTROL, CONTROL_RESET_VALUE, "CONTROL read across a ring reset");
      end
    join
    wait_done(case_jobs, "after a ring reset in mid-traffic");

    run_capture_mode(half);

    // Core reset while the release pointer steps. Job 0 lies ahead of the
    // stream, so the pointer follows every RE taken. Jobs sent at once after
    // the reset meet the pointer's first values and none may be late.
    require(first_re_of(job_vector[0]) >= 2 * FOLLOW_RES, "has its first job too near the stream's start");
    restart_case(16, 1);
    wait_res(FOLLOW_RES, "stream behind a job ahead of it");
    restart_case(16, case_jobs);
    expect_jobs(0, case_jobs - 1);
    wait_done(case_jobs, "after a core reset while the release pointer stepped");

    // Stream ahead of every job after a core reset. No job has passed since
    // the reset, so the release pointer holds at 0, the stream stops after
    // 1,024 REs and the jobs sent then are not late.
    restart_case(16, 0);
    wait_res(BUFFER_RES, "stream after a core reset with no job");
    repeat (STREAM_SETTLE) @(posedge clk);
    if (re_accepted != BUFFER_RES)
      fail($sformatf("stream stopped after %0d REs with no job since a core reset, expected %0d",
                     re_accepted, BUFFER_RES));
    expect_jobs(0, case_jobs - 1);
    job_limit = case_jobs;
    wait_done(case_jobs, "jobs sent after the stream stopped");
    wait_res(re_total, "stream after the jobs");

    run_shift_mode();
  endtask

  // Capture mode with the clocks running. test_mode changes with scan_en
  // low, so no clock multiplexer switches and the pulse gates stay closed.
  task automatic run_capture_mode(int half);
    @(negedge clk);
    test_mode     = 1'b1;
    capture_watch = 1'b1;

    // Core reset with the pool idle
    ring_write(NODE_TOP, REG_CONTROL, 32'h0000_0B06);
    restart_case(16, case_jobs);
    expect_jobs(0, case_jobs - 1);
    check_pin_release("core reset in capture mode");

    // Core reset in mid-traffic, CONTROL kept
    while (expected_outstanding > half)
      @(posedge clk);
    fork
      begin
        restart_case(24, case_jobs);
        expect_jobs(0, case_jobs - 1);
        check_pin_release("core reset in capture mode in mid-traffic");
      end
      ring_expect(NODE_TOP, REG_CONTROL, 32'h0000_0B06, "CONTROL read across a core reset in capture mode");
    join
    wait_done(case_jobs, "after a core reset in capture mode in mid-traffic");
    repeat (RING_SETTLE) @(posedge ring_clk);
    ring_expect(NODE_TOP, REG_JOB_COUNT, 32'(jobs_since_reset), "JOB_COUNT after a core reset in capture mode");

    // Ring reset in mid-traffic, header waiting
    restart_case(16, case_jobs);
    expect_jobs(0, case_jobs - 1);
    check_pin_release("core reset in capture mode before a ring reset");
    while (expected_outstanding > half)
      @(posedge clk);
    fork
      begin
        ring_reset(4);
        check_ring_pin_release("ring reset in capture mode in mid-traffic");
      end
      begin
        @(negedge ring_rst_n);
        ring_expect(NODE_TOP, REG_CONTROL, CONTROL_RESET_VALUE, "CONTROL read across a ring reset in capture mode");
      end
    join
    wait_done(case_jobs, "after a ring reset in capture mode in mid-traffic");

    // Back to func
    @(negedge clk);
    test_mode     = 1'b0;
    capture_watch = 1'b0;
  endtask

  // Starts at the clk fall at which rst_n rose. Both sources hold valid from
  // the first edge, so each port takes its first transfer at the edge after
  // its ready rises.
  task automatic check_pin_release(string what);
    int re_rise;
    int job_rise;
    int re_taken;
    int job_taken;
    re_rise   = 0;
    job_rise  = 0;
    re_taken  = 0;
    job_taken = 0;
    for (int step = 1; step <= READY_LIMIT; step++) begin
      @(negedge clk);
      if (re_rise == 0 && s_re_tready)
        re_rise = step;
      if (job_rise == 0 && job_ready)
        job_rise = step;
      if (re_taken == 0 && re_accepted > 0)
        re_taken = step;
      if (job_taken == 0 && job_next > 0)
        job_taken = step;
    end
    if (re_rise != CAPTURE_READY_EDGE || job_rise != CAPTURE_READY_EDGE)
      fail($sformatf("%s: s_re_tready rose at edge %0d and job_ready at edge %0d after rst_n rose, expected %0d",
                     what, re_rise, job_rise, CAPTURE_READY_EDGE));
    if (re_taken != re_rise + 1 || job_taken != job_rise + 1)
      fail($sformatf("%s: first RE taken at edge %0d and first job at edge %0d, readies rose at %0d and %0d",
                     what, re_taken, job_taken, re_rise, job_rise));
  endtask

  // Starts at the ring_clk fall at which ring_rst_n rose
  task automatic check_ring_pin_release(string what);
    int rise;
    rise = 0;
    for (int step = 1; step <= RING_READY_LIMIT; step++) begin
      @(negedge ring_clk);
      if (rise == 0 && ring_in_ready)
        rise = step;
    end
    if (rise != CAPTURE_RING_READY_EDGE)
      fail($sformatf("%s: ring_in_ready rose at edge %0d after ring_rst_n rose, expected %0d", what, rise,
                     CAPTURE_RING_READY_EDGE));
  endtask

  // Shift mode by the tester rules of the specification, then the case again
  // in functional mode
  task automatic run_shift_mode();
    // Close the sink, so no word is taken outside functional mode
    ready_percent = 0;
    repeat (SETTLE_CYCLES) @(posedge clk);

    shift(SHIFT_PULSES, 0);
    restart_after_shift();
    ready_percent = 100;

    // Reset values, then the case
    check_reset_registers("after shift mode and both resets", 1'b1);
    start_traffic(case_jobs);
    expect_jobs(0, case_jobs - 1);
    wait_done(case_jobs, "after shift mode");
    $display("resets: shift_clk_out gave %0d pulses", shift_rises);
  endtask

  // Pulses since scan_en rose
  task automatic wait_pulses(int pulses);
    int waited;
    waited = 0;
    while (shift_rises < pulses && waited < SHIFT_START + SHIFT_DIVIDE * pulses) begin
      @(negedge scan_clk);
      waited++;
    end
    if (shift_rises < pulses)
      fail($sformatf("shift_clk_out gave %0d of %0d pulses in %0d scan_clk cycles of shift",
                     shift_rises, pulses, waited));
  endtask

  // Shift with random scan data. The clocks stay stopped afterwards. The
  // pulses after the first fill_pulses are measured, and the run prints the
  // window from the rise that ends the fill to the last rise.
  task automatic shift(int fill_pulses, int measured_pulses);
    int rises_at_hold;

    // Clocks stopped low, then test mode with scan_en low. Both resets stay
    // asserted from here until the clocks restart, so no functional logic
    // runs on the scan data that the shift leaves in the netlist's flops.
    @(negedge clk);
    clk_stopped = 1'b1;
    @(negedge ring_clk);
    ring_stopped = 1'b1;
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    repeat (SHIFT_DIVIDE) @(negedge scan_clk);
    test_mode = 1'b1;
    repeat (2 * SHIFT_DIVIDE) @(negedge scan_clk);
    if (shift_clk_out)
      fail("shift_clk_out high in capture mode");

    // Shift
    shift_watch = 1'b1;
    shift_rises = 0;
    shift_falls = 0;
    scan_driven = 1'b1;
    scan_en     = 1'b1;
    wait_pulses(fill_pulses);
    if (measured_pulses > 0) begin
      $display("FIGURE shift_start_ns %0.3f", shift_rise_ns);
      wait_pulses(fill_pulses + measured_pulses);
      $display("FIGURE shift_end_ns %0.3f", shift_rise_ns);
    end

    // Gates close on whole pulses before scan_en falls
    shift_hold = 1'b1;
    repeat (HOLD_CYCLES) @(negedge scan_clk);
    if (shift_clk_out)
      fail($sformatf("shift_clk_out high %0d scan_clk cycles after shift_hold rose", HOLD_CYCLES));
    rises_at_hold = shift_rises;
    scan_en     = 1'b0;
    scan_driven = 1'b0;
    repeat (SHIFT_DIVIDE) @(negedge scan_clk);
    shift_hold = 1'b0;
    test_mode  = 1'b0;
    repeat (2 * SHIFT_DIVIDE) @(negedge scan_clk);
    if (shift_rises != rises_at_hold || shift_clk_out)
      fail($sformatf("shift_clk_out pulsed %0d times after the pulse gates closed", shift_rises - rises_at_hold));
    if (shift_falls != shift_rises)
      fail($sformatf("shift_clk_out rose %0d times and fell %0d times", shift_rises, shift_falls));
    shift_watch = 1'b0;
  endtask

  // Assert both resets before the clocks restart, because shifting leaves
  // scan data in every flop of the netlist
  task automatic restart_after_shift();
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    ring_send.delete();
    ring_receive.delete();
    ring_entered.delete();
    clk_stopped  = 1'b0;
    ring_stopped = 1'b0;
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    core_reset(16);
  endtask

  // Shift activity for the shift-mode power run. The sink stays closed and no
  // job is sent, since the flops hold scan data until both resets have acted.
  task automatic run_shift_load();
    ready_percent = 0;
    power_on();
    shift(LOAD_FILL, LOAD_PULSES);
    restart_after_shift();
    $display("shift_load: shift_clk_out gave %0d pulses", shift_rises);
  endtask

  // LLR backpressure
  task automatic run_backpressure();
    int first_end;
    first_end = batch_end(0, case_jobs / 2);
    require(first_end < case_jobs - 1, "has fewer than two batches of detection jobs");

    ready_percent   = 40;
    stall_stretches = 1'b1;
    stall_last_word = 1'b1;
    re_gap_percent  = 20;
    begin_pass();
    start_traffic(0);
    power_on();
    run_batch(0, first_end, "backpressure first batch");
    if (!last_word_stalled)
      fail("the last word of the first batch was never held");

    // Jobs after the held word
    repeat (SETTLE_CYCLES) @(posedge clk);
    last_word_stalled = 1'b0;
    run_batch(first_end + 1, case_jobs - 1, "backpressure second batch");
  endtask

  // Random gaps on every port
  task automatic run_random();
    ready_percent   = 70;
    re_gap_percent  = 40;
    job_gap_percent = 60;
    begin_pass();
    run_case("random");
  endtask

  // Grants follow slice_enable
  task automatic run_slice_enable();
    int ends        [3];
    int masks       [3];
    int done_before [4];
    int done_after  [4];
    int first_job;
    ends[0]  = batch_end(0, case_jobs / 3);
    ends[1]  = batch_end(ends[0] + 1, ends[0] + 1);
    ends[2]  = case_jobs - 1;
    masks[0] = 4'b0010;
    masks[1] = 4'b1001;
    masks[2] = 4'b0100;
    require(ends[1] < case_jobs - 1, "has fewer than three batches of detection jobs");

    begin_pass();
    start_traffic(0);
    power_on();
    first_job = 0;
    for (int b = 0; b < 3; b++) begin
      int ran;
      write_control({20'd0, 4'(masks[b]), 8'h06});
      read_jobs_done(done_before);
      run_batch(first_job, ends[b], $sformatf("batch with slice_enable %b", 4'(masks[b])));
      read_jobs_done(done_after);
      ran = 0;
      for (int s = 0; s < SLICE_COUNT; s++) begin
        ran += done_after[s] - done_before[s];
        if (!masks[b][s] && done_after[s] != done_before[s])
          fail($sformatf("disabled slice %0d ran %0d jobs under slice_enable %b", s,
                         done_after[s] - done_before[s], 4'(masks[b])));
      end
      if (ran != count_slice_jobs(first_job, ends[b]))
        fail($sformatf("slices ran %0d jobs of batch %0d, expected %0d", ran, b,
                       count_slice_jobs(first_job, ends[b])));
      first_job = ends[b] + 1;
    end
  endtask

  // The seven-cycle bound from an estimate job's retirement to the issue of
  // its dependent detection job is not visible at the ports, so an assertion
  // in the RTL checks it. This run makes the case it covers. A zero-PRB job
  // opens the buffer, then each job waits for the REs of the next detection
  // job, so the pair and its detection job enter together with every RE
  // written and the detection job becomes ready as the pair retires.
  task automatic run_dependency();
    int gate;
    for (int j = case_jobs; j > 0; j--)
      job_vector[j] = job_vector[j - 1];
    job_vector[0] = {KIND_ESTIMATE, 18'(first_re_of(job_vector[1])), 9'd0, 4'd0, 32'd0};
    case_jobs++;
    job_total++;

    begin_pass();
    gate = 0;
    for (int j = case_jobs - 1; j > 0; j--) begin
      if (is_detection(job_vector[j]) && runs_on_slice(j))
        gate = first_re_of(job_vector[j]) + 12 * prb_count_of(job_vector[j]) + 8;
      if (!job_late[j])
        job_gate[j] = gate;
    end
    run_case("dependency");
  endtask

  // ==========================================================================
  // Zero-PRB pairs, late window and reset races
  // ==========================================================================

  // Zero-PRB pairs after a void first on each half, then pairs with output
  task automatic run_void_pair();
    int zero_pairs;
    zero_pairs = 0;
    for (int j = 0; j < case_jobs; j++)
      if (is_pair_member(job_vector[j]) && prb_count_of(job_vector[j]) == 0 && occasion_of(job_vector[j]) == OCC_SECOND)
        zero_pairs++;
    require(zero_pairs >= 2, "has fewer than two zero-PRB second occasions");

    begin_pass();
    run_case("void_pair");
  endtask

  // Case words of one tid at the current llr_shift
  function automatic void words_of(logic [7:0] tid, ref logic [96:0] words [$]);
    words.delete();
    for (int w = 0; w < word_total; w++) begin
      logic [107:0] entry;
      case (current_shift)
        LOW_SHIFT:  entry = low_vector[w];
        HIGH_SHIFT: entry = high_vector[w];
        default:    entry = word_vector[w];
      endcase
      if (entry[103:96] == tid)
        words.push_back({entry[104], entry[95:0]});
    end
  endfunction

  function automatic bit same_words(logic [96:0] one [$], logic [96:0] other [$]);
    if (one.size() != other.size())
      return 1'b0;
    foreach (one[w])
      if (one[w] != other[w])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic int differing_words(logic [96:0] expected [$]);
    int count;
    count = 0;
    foreach (captured[w])
      if (w >= expected.size() || captured[w] != expected[w])
        count++;
    return count;
  endfunction

  task automatic wait_captured(int words);
    int waited;
    waited = 0;
    while (captured.size() < words && waited < OUTCOME_WAIT) begin
      @(posedge clk);
      waited++;
    end
  endtask

  task automatic wait_stream_stop(string what);
    int last;
    int still;
    int waited;
    last   = -1;
    still  = 0;
    waited = 0;
    while (still < STREAM_SETTLE && waited < STALL_LIMIT) begin
      @(posedge clk);
      still = re_accepted == last ? still + 1 : 0;
      last  = re_accepted;
      waited++;
    end
    if (still < STREAM_SETTLE)
      fail($sformatf("%s: the stream still moves at RE %0d", what, re_accepted));
  endtask

  // Case jobs, kept while a pass rewrites job_vector
  logic [63:0] case_word [JOB_CAPACITY];

  function automatic void set_pass_jobs(int picks [$]);
    foreach (picks[i])
      job_vector[i] = case_word[picks[i]];
    job_total = picks.size();
  endfunction

  // A job behind the newest job, of either outcome. The bench sends it
  // whatever its lateness and counts it as irregular.
  function automatic void send_behind(int job);
    job_late[job] = 1'b0;
    job_gate[job] = 0;
    irregular_jobs++;
    capture_tid = int'(tid_of(job_vector[job]));
    captured.delete();
    job_limit = job + 1;
  endfunction

  // Flagged late with no output, or the LLRs of its own REs
  int behind_late    = 0;
  int behind_on_time = 0;

  task automatic judge_behind(int job, string what);
    logic [31:0] status;
    logic [96:0] expected [$];
    int          waited;
    waited = 0;
    while ((job_next <= job || expected_outstanding > 0) && waited < OUTCOME_WAIT) begin
      @(posedge clk);
      waited++;
    end
    if (job_next <= job)
      fail($sformatf("%s: J was not accepted", what));
    repeat (RING_SETTLE) @(posedge ring_clk);
    ring_read(NODE_TOP, REG_STATUS, status);
    words_of(tid_of(job_vector[job]), expected);
    if (status[0]) begin
      behind_late++;
      repeat (LAST_WORD_STALL) @(posedge clk);
      if (captured.size() > 0)
        fail($sformatf("%s: J at first_re %0d was flagged late and sent %0d words", what,
                       first_re_of(job_vector[job]), captured.size()));
      ring_write(NODE_TOP, REG_STATUS, STATUS_LATE);
    end else begin
      behind_on_time++;
      wait_captured(expected.size());
      if (captured.size() != expected.size())
        fail($sformatf("%s: J at first_re %0d was not flagged late and sent %0d of its %0d words", what,
                       first_re_of(job_vector[job]), captured.size(), expected.size()));
      else if (differing_words(expected) > 0)
        fail($sformatf("%s: J at first_re %0d was not flagged late and sent %0d words, %0d of them not the LLRs of its own REs",
                       what, first_re_of(job_vector[job]), captured.size(), differing_words(expected)));
    end
    capture_tid = -1;
  endtask

  // Jobs behind the newest job, with the release pointer moving. Case 1
  // sends J just inside the last 1,024 REs accepted while E loads and the
  // release pointer rises through E's REs. Case 2 sends J behind a waiting
  // job E, then K, with the stream stopped at the release pointer, and then
  // without K while the stream waits 1,024 REs on.
  localparam int LATE_ESTIMATE_A  = 0;
  localparam int LATE_ESTIMATE_B  = 1;
  localparam int LATE_LONG_JOB    = 2;
  localparam int LATE_FAR_ZERO    = 3;
  localparam int LATE_NEAR_ZERO   = 4;
  localparam int LATE_WAITING_JOB = 5;
  localparam int LATE_NEXT_JOB    = 6;
  localparam int LATE_CANDIDATE   = 7;
  localparam int LATE_OFFSETS     = 6;
  localparam int LATE_PHASES      = 4;
  localparam int LATE_PHASE_STEP  = 36;
  localparam int BEHIND_WAIT      = 2000;

  task automatic late_setup(int picks [$], int stream_end, int ready_jobs);
    set_pass_jobs(picks);
    restart_case(16, 0);
    re_limit = stream_end;
    job_limit = 2;
    repeat (ESTIMATE_WAIT) @(posedge clk);
    job_limit = ready_jobs;
  endtask

  function automatic int candidate_at(int first_re);
    int index;
    index = LATE_CANDIDATE + first_re - first_re_of(case_word[LATE_CANDIDATE]);
    if (index < LATE_CANDIDATE || index >= case_jobs) begin
      fail($sformatf("case %s has no candidate J at first_re %0d", case_name, first_re));
      return LATE_CANDIDATE;
    end
    return index;
  endfunction

  task automatic run_late_window();
    int    stopped;
    int    offset;
    int    positions [3];
    string what;
    require(case_jobs > LATE_CANDIDATE + 100, "lacks the candidate J jobs");
    for (int j = 0; j < case_jobs; j++)
      case_word[j] = job_vector[j];
    positions[0] = first_re_of(case_word[LATE_CANDIDATE]) + 9;
    positions[1] = (first_re_of(case_word[LATE_CANDIDATE]) + first_re_of(case_word[case_jobs - 1])) / 2;
    positions[2] = first_re_of(case_word[case_jobs - 1]) - 9;
    power_on();

    // Case 1, E loading with the stream full
    for (int trial = 0; trial < LATE_OFFSETS * LATE_PHASES; trial++) begin
      late_setup('{LATE_ESTIMATE_A, LATE_ESTIMATE_B, LATE_LONG_JOB, LATE_FAR_ZERO, LATE_CANDIDATE}, re_total, 2);
      expect_jobs(LATE_LONG_JOB, LATE_LONG_JOB);
      write_control(CONTROL_NO_SLICE);
      job_limit = 4;
      wait_stream_stop("late window case 1");
      stopped = re_accepted;
      fork
        ring_write(NODE_TOP, REG_CONTROL, CONTROL_RESET_VALUE);
        begin
          while (re_accepted == stopped)
            @(posedge clk);
          repeat ((trial / LATE_OFFSETS) * LATE_PHASE_STEP) @(posedge clk);
          offset = 1 + trial % LATE_OFFSETS;
          job_vector[4] = case_word[candidate_at(re_accepted - BUFFER_RES + offset)];
          send_behind(4);
          while (job_next < 5)
            @(posedge clk);
          what = $sformatf("late window case 1, next - 1024 + %0d at the send, + %0d at the handshake", offset,
                           first_re_of(job_vector[4]) - (re_accepted - BUFFER_RES));
        end
      join
      judge_behind(4, what);
    end

    // Case 2, J behind a waiting job E, then K
    foreach (positions[p]) begin
      late_setup('{LATE_ESTIMATE_A, LATE_ESTIMATE_B, LATE_NEAR_ZERO, LATE_WAITING_JOB,
                   candidate_at(positions[p]), LATE_NEXT_JOB}, first_re_of(case_word[LATE_NEAR_ZERO]), 3);
      write_control(CONTROL_NO_SLICE);
      expect_jobs(3, 3);
      expect_jobs(5, 5);
      send_behind(4);
      job_limit = 6;
      repeat (BEHIND_WAIT) @(posedge clk);
      re_limit = re_total;
      wait_stream_stop("late window case 2");
      write_control(CONTROL_RESET_VALUE);
      judge_behind(4, "late window case 2, J between a waiting job and K");
    end

    // Case 2 without K, stream waiting
    foreach (positions[p]) begin
      late_setup('{LATE_ESTIMATE_A, LATE_ESTIMATE_B, LATE_NEAR_ZERO, LATE_WAITING_JOB,
                   candidate_at(positions[p])}, re_total, 3);
      write_control(CONTROL_NO_SLICE);
      wait_stream_stop("late window case 2 without K");
      expect_jobs(3, 3);
      job_limit = 4;
      send_behind(4);
      wait_stream_stop("late window case 2 without K, after E and J");
      write_control(CONTROL_RESET_VALUE);
      judge_behind(4, "late window case 2, J behind a waiting job while the stream waits");
    end
    $display("late_window: %0d J flagged late, %0d not", behind_late, behind_on_time);
  endtask

  // CONTROL write racing a job's grant. The job must run on the slice and
  // with the llr_shift of one CONTROL value.
  localparam int SWITCH_FIRST_DELAY = 14;
  localparam int SWITCH_LAST_DELAY  = 40;

  task automatic run_control_switch();
    int          detection;
    int          job;
    int          delay;
    longint      written;
    int          done_before [2];
    int          done_after  [2];
    logic [31:0] value;
    logic [96:0] old_words [$];
    logic [96:0] new_words [$];
    bit          old_fit;
    bit          new_fit;
    detection = -1;
    for (int j = 0; j < case_jobs; j++)
      if (is_detection(job_vector[j]) && occasion_of(job_vector[j]) == OCC_SINGLE && runs_on_slice(j))
        detection = j;
    require(detection > 0 && low_loaded && high_loaded, "lacks a single job and llr_shift4.hex and llr_shift10.hex");
    if (detection <= 0)
      return;
    current_shift = LOW_SHIFT;
    words_of(tid_of(job_vector[detection]), old_words);
    current_shift = HIGH_SHIFT;
    words_of(tid_of(job_vector[detection]), new_words);
    current_shift = DEFAULT_SHIFT;
    require(old_words.size() > 0 && !same_words(old_words, new_words), "has no words that tell llr_shift 4 from 10");

    // Estimates and the stream first. The run sends the single job again for
    // each delay.
    job_total = detection;
    begin_pass();
    power_on();
    start_traffic(0);
    job_limit = detection;
    for (int j = 0; j < detection; j++)
      if (makes_words(j))
        expect_jobs(j, j);
    wait_res(re_total, "control_switch REs");
    wait_done(detection, "control_switch jobs before the switch");
    repeat (ESTIMATE_WAIT) @(posedge clk);

    for (delay = SWITCH_FIRST_DELAY; delay <= SWITCH_LAST_DELAY; delay++) begin
      write_control(CONTROL_OLD);
      repeat (RING_SETTLE) @(posedge ring_clk);
      for (int s = 0; s < 2; s++) begin
        ring_read(3'(s + 1), REG_JOBS_DONE, value);
        done_before[s] = int'(value);
      end

      append_job(job_vector[detection]);
      job = job_total - 1;
      capture_tid = int'(tid_of(job_vector[job]));
      captured.delete();
      fork
        ring_write(NODE_TOP, REG_CONTROL, CONTROL_NEW);
        begin
          int taken;
          taken = ring_taken + 5;
          while (ring_taken < taken)
            @(posedge clk);
          written = ring_taken_cycle;
          while (cycle < written + delay)
            @(posedge clk);
          job_limit = job_total;
        end
      join
      wait_captured(old_words.size());

      repeat (RING_SETTLE) @(posedge ring_clk);
      for (int s = 0; s < 2; s++) begin
        ring_read(3'(s + 1), REG_JOBS_DONE, value);
        done_after[s] = int'(value);
      end
      old_fit = done_after[0] == done_before[0] + 1 && done_after[1] == done_before[1] && same_words(captured, old_words);
      new_fit = done_after[1] == done_before[1] + 1 && done_after[0] == done_before[0] && same_words(captured, new_words);
      if (!old_fit && !new_fit)
        fail($sformatf("control_switch: job accepted %0d core cycles after the fifth byte of a CONTROL write ran %0d times on slice 0 and %0d times on slice 1 with %s",
                       job_accept_cycle[job] - written, done_after[0] - done_before[0], done_after[1] - done_before[1],
                       same_words(captured, old_words) ? "the words of llr_shift 4"
                       : same_words(captured, new_words) ? "the words of llr_shift 10"
                       : $sformatf("%0d words that fit neither llr_shift", captured.size())));
      capture_tid = -1;
    end
  endtask

  // Core and ring resets at many phases around crossing handshakes. Only the
  // held data of the crossings shows the fault, so ljd_crossing_tb judges
  // this run. A core reset lands in mid-traffic while the status of busy
  // slices crosses. A ring reset lands while the core is about to take a
  // CONTROL set that waited for the end of a core reset.
  localparam int  CROSSING_RESETS = 30;
  localparam int  RELEASE_STEPS   = 80;
  localparam real RELEASE_STEP_NS = 0.25;

  task automatic run_crossing_reset();
    int half;
    begin_pass();
    run_case("crossing_reset after power-on");
    require(word_total >= 8, "has too few LLR words to cut in half");

    // Core resets in mid-traffic
    for (int i = 0; i < CROSSING_RESETS; i++) begin
      restart_case(16, case_jobs);
      expect_jobs(0, case_jobs - 1);
      half = expected_outstanding * (1 + i % 3) / 4;
      while (expected_outstanding > half)
        @(posedge clk);
      repeat (i % 5) @(posedge ring_clk);
      repeat ($urandom_range(12)) @(posedge clk);
    end
    restart_case(16, case_jobs);
    expect_jobs(0, case_jobs - 1);
    wait_done(case_jobs, "crossing_reset after core resets");

    // Ring resets while the core takes a CONTROL set that waited for the end
    // of a core reset, released at steps across two ring cycles
    for (int i = 0; i < RELEASE_STEPS; i++) begin
      ring_write(NODE_TOP, REG_CONTROL, i % 2 ? 32'h0000_0F04 : 32'h0000_0F0A);
      repeat (RING_SETTLE) @(posedge ring_clk);
      @(negedge clk);
      rst_n = 1'b0;
      repeat (2) @(negedge clk);
      begin_pass();
      re_limit  = 0;
      job_limit = 0;
      repeat (RING_SETTLE / 2) @(posedge ring_clk);
      fork
        begin
          #(i * RELEASE_STEP_NS);
          rst_n = 1'b1;
        end
        ring_reset(4);
      join
      repeat (RING_SETTLE) @(posedge ring_clk);
    end
    current_shift = DEFAULT_SHIFT;
    restart_case(16, case_jobs);
    expect_jobs(0, case_jobs - 1);
    wait_done(case_jobs, "crossing_reset after ring resets");
  endtask

  // ==========================================================================
  // Demapper scale at the DMRS power of two CDM groups
  // ==========================================================================
  // sent_bits.hex {tid[7:0], 6'b0, mod_order[1:0], bits[15:0]} for each
  // detection RE in job order, bit 8l + b as sent on bit b of layer l
  logic [31:0] sent_vector [WORD_CAPACITY];

  // Amplitude unit of each constellation for a unit-power symbol at 2^15 / 12.
  // Every level of a noise-free symbol lies an odd number of units from zero,
  // so a field below half a unit is weak.
  localparam int CONSTELLATION_UNIT [4] = '{1931, 864, 421, 209};

  int sent_fields  [4];
  int wrong_signs  [4];
  int zero_fields  [4];
  int weak_fields  [4];
  int unused_set   [4];
  int unlike_words [4];

  function automatic string modulation_name(int order);
    case (order)
      0:       return "QPSK";
      1:       return "16QAM";
      2:       return "64QAM";
      default: return "256QAM";
    endcase
  endfunction

  function automatic void judge_fields(logic [95:0] data, logic [15:0] sent, int order);
    int floor_llr;
    floor_llr = (CONSTELLATION_UNIT[order] / 2) >> current_shift;
    for (int l = 0; l < 2; l++)
      for (int b = 0; b < 8; b++) begin
        logic signed [5:0] llr;
        llr = data[48 * l + 6 * b +: 6];
        if (b >= 2 * (order + 1)) begin
          if (llr != 0)
            unused_set[order]++;
        end else begin
          sent_fields[order]++;
          if (llr == 0)
            zero_fields[order]++;
          else if ((llr < 0) != sent[8 * l + b])
            wrong_signs[order]++;
          else if ((llr < 0 ? -int'(llr) : int'(llr)) < floor_llr)
            weak_fields[order]++;
        end
      end
  endfunction

  // Each detection job runs alone, after the estimate pair, and its words are
  // judged against the sent bits and against the reference
  task automatic run_dmrs_scale();
    string       path;
    int          sent_total;
    int          line;
    int          misses;
    string       summary;
    logic [96:0] expected [$];

    begin_pass();
    path       = {cases_root, "/", case_name, "/sent_bits.hex"};
    sent_total = detected_res(0, case_jobs - 1);
    require(file_exists(path) && sent_total > 0 && sent_total <= WORD_CAPACITY,
            "lacks sent_bits.hex or detection jobs");
    for (int j = 0; j < case_jobs; j++)
      require(!is_detection(job_vector[j]) || occasion_of(job_vector[j]) == OCC_SINGLE,
              "has a detection job that is not single");
    if (failures > 0)
      return;
    $readmemh(path, sent_vector, 0, sent_total - 1);
    foreach (sent_fields[m]) begin
      sent_fields[m]  = 0;
      wrong_signs[m]  = 0;
      zero_fields[m]  = 0;
      weak_fields[m]  = 0;
      unused_set[m]   = 0;
      unlike_words[m] = 0;
    end

    power_on();
    start_traffic(0);
    line = 0;
    for (int j = 0; j < case_jobs; j++) begin
      logic [7:0] tid;
      int         order;
      int         count;
      job_limit = j + 1;
      if (!is_detection(job_vector[j]))
        continue;

      tid   = tid_of(job_vector[j]);
      order = int'(job_vector[j][JOB_MOD_HI:JOB_MOD_LO]);
      count = 12 * prb_count_of(job_vector[j]);
      capture_tid = int'(tid);
      captured.delete();
      wait_captured(count);
      if (captured.size() != count)
        fail($sformatf("tid %0d sent %0d of its %0d words", tid, captured.size(), count));

      words_of(tid, expected);
      unlike_words[order] += differing_words(expected);
      for (int w = 0; w < count && w < captured.size(); w++) begin
        if (sent_vector[line + w][31:24] != tid || int'(sent_vector[line + w][17:16]) != order)
          fail($sformatf("case %s: sent_bits.hex line %0d is not for tid %0d", case_name, line + w, tid));
        judge_fields(captured[w][95:0], sent_vector[line + w][15:0], order);
      end
      line += count;
    end
    capture_tid = -1;

    misses  = 0;
    summary = "";
    for (int m = 0; m < 4; m++) begin
      int missed;
      if (sent_fields[m] == 0)
        continue;
      missed = wrong_signs[m] + zero_fields[m] + weak_fields[m] + unused_set[m];
      misses += missed;
      summary = {summary, $sformatf(", %s %0d of %0d", modulation_name(m), missed, sent_fields[m])};
      $display("dmrs_scale: %s %0d LLR fields, %0d of wrong sign, %0d zero, %0d weak, %0d unused fields set, %0d words unlike the reference",
               modulation_name(m), sent_fields[m], wrong_signs[m], zero_fields[m], weak_fields[m], unused_set[m],
               unlike_words[m]);
      if (unlike_words[m] > 0)
        fail($sformatf("%0d %s words differ from the reference's", unlike_words[m], modulation_name(m)));
    end
    if (misses > 0)
      fail({"LLR fields that miss the sent bits at a DMRS 3 dB above the data", summary});
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================
  function automatic string default_case(string test);
    case (test)
      "workload", "long_job", "occasions", "bursts", "slot_ahead", "malformed",
      "void_pair", "late_window", "dmrs_scale": return test;
      "backpressure": return "occasions";
      "random":       return "bursts";
      default:        return "small";
    endcase
  endfunction

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases_root));
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("case=%s", case_name))
      case_name = default_case(test_name);
    void'($urandom(seed));
    $display("run %s on case %s, clk period %0.3f ns, seed %0d", test_name, case_name, period_ns, seed);

    load_case(case_name);
    case (test_name)
      "workload":     run_workload();
      "long_job":     run_long_job();
      "occasions":    run_occasions();
      "bursts":       run_bursts();
      "slot_ahead":   run_slot_ahead();
      "malformed":    run_malformed();
      "ring":         run_ring();
      "resets":       run_resets();
      "backpressure": run_backpressure();
      "random":       run_random();
      "slice_enable": run_slice_enable();
      "dependency":   run_dependency();
      "shift_load":   run_shift_load();
      "void_pair":      run_void_pair();
      "late_window":    run_late_window();
      "control_switch": run_control_switch();
      "crossing_reset": run_crossing_reset();
      "dmrs_scale":     run_dmrs_scale();
      default:        fail({"unknown run ", test_name});
    endcase

    repeat (16) @(posedge clk);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d checks failed", test_name, failures);
    $finish;
  end

endmodule
