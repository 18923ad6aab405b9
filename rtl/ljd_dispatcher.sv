// ============================================================================
// ljd_dispatcher  Job table, oldest-ready issue and root clock enables
// ============================================================================
module ljd_dispatcher
  import ljd_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic [63:0] new_word,
  input  logic        new_enter,
  input  logic        new_void,
  input  logic        new_release,
  input  logic [17:0] new_end_re,
  input  logic [9:0]  new_end_prb,
  output logic [4:0]  free_entries,

  input  logic [TABLE_ENTRIES-1:0]     retire_estimate,
  input  logic [TABLE_ENTRIES-1:0]     retire_merge,
  input  logic [17:0]                  write_pointer,
  input  logic [SLICE_COUNT-1:0]       engine_need,
  input  logic [SLICE_COUNT-1:0][17:0] engine_cursor,
  output logic [17:0]                  release_pointer,

  output logic [TABLE_ENTRIES-1:0][8:0] entry_first_prb,
  output logic [TABLE_ENTRIES-1:0]      entry_trp,
  output logic [TABLE_ENTRIES-1:0]      entry_half,
  output logic [TABLE_ENTRIES-1:0][1:0] entry_occasion,
  output logic [TABLE_ENTRIES-1:0][7:0] entry_job_id,

  input  logic [3:0]             llr_shift,
  input  logic [SLICE_COUNT-1:0] slice_mask,
  input  logic                   config_valid,
  input  logic                   config_update,

  output logic [SLICE_COUNT-1:0]       engine_start,
  output logic [63:0]                  engine_word,
  output logic [SLICE_COUNT-1:0]       slice_job_valid,
  output logic [SLICE_COUNT-1:0][63:0] slice_job_word,
  output logic [SLICE_COUNT-1:0][3:0]  slice_job_index,
  output logic [SLICE_COUNT-1:0][7:0]  slice_job_config,
  input  logic [SLICE_COUNT-1:0]       slice_idle,

  output logic       void_valid,
  output logic [3:0] void_index,
  output logic [1:0] void_occasion,
  output logic       void_half,

  input  logic [SLICE_COUNT-1:0] credit_hold,
  input  logic                   datapath_busy,
  output logic [SLICE_COUNT-1:0] slice_clock_enable,
  output logic                   data_clock_enable
);

  // Assertions start once a reset has acted, so a random or all-ones start
  // of a gate-level run is not judged
  bit checks_on = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  localparam int N = TABLE_ENTRIES;

  // Offset of a sequence number above a base, and whether it lies under 2048.
  // Unreleased REs never exceed 1024, so this window answers every question
  // the table asks, with an 11-bit carry chain instead of an 18-bit one.
  function automatic logic [11:0] window_offset(input logic [17:0] value, input logic [17:0] base);
    logic [11:0] low;
    logic        contained;
    low    = {1'b0, value[10:0]} - {1'b0, base[10:0]};
    contained = low[11] ? value[17:11] == base[17:11] + 7'd1 : value[17:11] == base[17:11];
    return contained ? {1'b0, low[10:0]} : 12'hFFF;
  endfunction

  typedef enum logic [1:0] {
    SLICE_AVAILABLE = 2'd0,
    SLICE_STARTING  = 2'd1,
    SLICE_RUNNING   = 2'd2
  } slice_state_t;

  // Table
  logic [N-1:0]        valid;
  logic [N-1:0]        void_entry;
  logic [N-1:0]        issued;
  logic [N-1:0]        handed;
  logic [N-1:0]        written;
  logic [N-1:0][63:0]  word;
  logic [N-1:0][17:0]  end_re;
  logic [N-1:0][9:0]   end_prb;
  logic [N-1:0][N-1:0] wait_retire;
  logic [N-1:0][N-1:0] wait_issue;
  logic [N-1:0][N-1:0] older;
  logic [N-1:0]        ready;

  // Entry fields
  logic [N-1:0]       entry_kind;
  logic [N-1:0][17:0] entry_first_re;
  logic [N-1:0]       entry_occasion_job;

  // New entry
  logic [N-1:0] insert;
  logic [N-1:0] live;
  logic         new_kind;
  logic         new_trp;
  logic [1:0]   new_occasion;
  logic         new_half;
  logic [8:0]   new_first_prb;
  logic         new_occasion_job;
  logic [N-1:0] new_wait_retire;
  logic [N-1:0] new_wait_issue;

  // Retirement, ready and pick
  logic [N-1:0]           retiring;
  logic [N-1:0]           written_now;
  logic [N-1:0]           inserted;
  logic                   inserted_passed;
  logic [N-1:0]           ready_next;
  logic [N-1:0]           pick;
  logic                   pick_any;
  logic                   pick_void;
  logic [SLICE_COUNT-1:0] available;
  logic [SLICE_COUNT-1:0] chosen_slice;
  logic [N-1:0]           grant;
  logic [SLICE_COUNT-1:0] grant_slice;

  // Issue registers
  logic                   issue_valid;
  logic                   issue_void;
  logic [SLICE_COUNT-1:0] issue_slice;
  logic [3:0]             issue_index;
  logic [3:0]             pick_index;
  logic [3:0]             engine_index;
  logic [63:0]            issue_word;
  logic [3:0]             issue_shift;
  logic [SLICE_COUNT-1:0] repeat_slice;
  logic [3:0]             repeat_index;
  logic [63:0]            repeat_word;
  logic [3:0]             repeat_shift;

  // Slices
  slice_state_t [SLICE_COUNT-1:0] slice_state;
  logic [SLICE_COUNT-1:0]         idle_seen;
  logic [SLICE_COUNT-1:0]         reset_hold;
  logic [SLICE_COUNT-1:0]         idle_previous;
  logic [SLICE_COUNT-1:0][7:0]    status_hold;
  logic                           data_hold;
  logic [2:0]                     settle_count;
  logic                           settled;

  // Release pointer
  logic [N-1:0]                 unloaded;
  logic [17:0]                  waiting_first_re;
  logic [SLICE_COUNT+1:0]       candidate_valid;
  logic [SLICE_COUNT+1:0][17:0] candidate;
  logic [17:0]                  newest_first_re;
  logic [17:0]                  release_base;
  logic [SLICE_COUNT+2:0][11:0] offset;
  logic [17:0]                  pair_base;
  logic [1:0][11:0]             pair_offset;
  logic [17:0]                  advance_base;
  logic [10:0]                  advance;

  // Bound check
  logic [N-1:0]      retire_seen;
  logic [N-1:0]      bound_start;
  logic [N-1:0]      tracked;
  logic [N-1:0][2:0] tracked_age;

  // ==========================================================================
  // Entry fields
  // ==========================================================================
  for (genvar i = 0; i < N; i++) begin : fields
    assign entry_kind[i]         = word[i][JOB_KIND];
    assign entry_first_re[i]     = word[i][JOB_FIRST_RE_HI:JOB_FIRST_RE_LO];
    assign entry_first_prb[i]    = word[i][JOB_PRB_HI:JOB_PRB_LO];
    assign entry_trp[i]          = word[i][JOB_TRP];
    assign entry_half[i]         = word[i][JOB_HALF];
    assign entry_occasion[i]     = word[i][JOB_OCC_HI:JOB_OCC_LO];
    assign entry_job_id[i]       = word[i][JOB_ID_HI:JOB_ID_LO];
    assign entry_occasion_job[i] = entry_kind[i] == KIND_DETECTION && (entry_occasion[i] == OCC_FIRST || entry_occasion[i] == OCC_SECOND);
  end

  always_comb begin
    free_entries = '0;
    for (int i = 0; i < N; i++) begin
      free_entries = free_entries + 5'(!valid[i]);
    end
  end

  // ==========================================================================
  // Entry of a new job
  // ==========================================================================
  // Lowest free entry; the job port keeps one free for every job in flight
  always_comb begin
    insert = '0;
    for (int i = N - 1; i >= 0; i--) begin
      if (!valid[i]) begin
        insert = '0;
        insert[i] = new_enter;
      end
    end
  end

  assign new_kind         = new_word[JOB_KIND];
  assign new_trp          = new_word[JOB_TRP];
  assign new_occasion     = new_word[JOB_OCC_HI:JOB_OCC_LO];
  assign new_half         = new_word[JOB_HALF];
  assign new_first_prb    = new_word[JOB_PRB_HI:JOB_PRB_LO];
  assign new_occasion_job = new_kind == KIND_DETECTION && (new_occasion == OCC_FIRST || new_occasion == OCC_SECOND);

  // An entry whose retirement is applied this cycle takes no new dependency
  assign live = valid & ~retiring;

  // --------------------------------------------------------------------------
  // Dependencies on older entries
  // --------------------------------------------------------------------------
  // Void entries take no estimate store dependency either way; a void second
  // waits for the retirement of the first it stands in for
  always_comb begin
    logic overlap;
    logic estimate_hazard;
    logic same_half;
    for (int j = 0; j < N; j++) begin
      overlap = {1'b0, new_first_prb} < end_prb[j] && {1'b0, entry_first_prb[j]} < new_end_prb;
      estimate_hazard = overlap && !new_void && !void_entry[j]
                        && ((new_kind == KIND_DETECTION && entry_kind[j] == KIND_ESTIMATE)
                         || (new_kind == KIND_ESTIMATE && entry_kind[j] == KIND_DETECTION)
                         || (new_kind == KIND_ESTIMATE && entry_kind[j] == KIND_ESTIMATE && new_trp == entry_trp[j]));
      same_half = new_occasion_job && entry_occasion_job[j] && new_half == entry_half[j];
      new_wait_retire[j] = live[j] && (estimate_hazard
                                       || (same_half && new_occasion == entry_occasion[j])
                                       || (same_half && new_void && new_occasion == OCC_SECOND && entry_occasion[j] == OCC_FIRST));
      new_wait_issue[j]  = live[j] && same_half && new_occasion != entry_occasion[j]
                           && !(new_void && new_occasion == OCC_SECOND)
                           && !issued[j] && !grant[j];
    end
  end

  // --------------------------------------------------------------------------
  // Table registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= (valid & ~retiring) | insert;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < N; i++) begin
      if (insert[i]) begin
        word[i]       <= new_word;
        end_re[i]     <= new_end_re;
        end_prb[i]    <= new_end_prb;
        void_entry[i] <= new_void;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued <= '0;
      handed <= '0;
    end else begin
      issued <= (issued | grant) & ~insert;
      for (int i = 0; i < N; i++) begin
        if (insert[i]) begin
          handed[i] <= 1'b0;
        end else if (engine_start != '0 && engine_index == 4'(i)) begin
          handed[i] <= 1'b1;
        end
      end
    end
  end

  // All of a job's REs are in the banks once the write pointer has passed its
  // end. The window is checked once, on the new job, and after that an equal
  // compare sees the pointer pass, since it moves one RE at a time.
  always_ff @(posedge clk) begin
    logic [11:0] passed;
    passed = window_offset(write_pointer, new_end_re);
    if (!rst_n) begin
      inserted        <= '0;
      inserted_passed <= 1'b0;
    end else begin
      inserted        <= insert;
      inserted_passed <= !passed[11];
    end
  end

  always_comb begin
    for (int i = 0; i < N; i++) begin
      written_now[i] = end_re[i] == write_pointer || (inserted[i] && inserted_passed);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= '0;
    end else begin
      written <= (written | written_now) & ~insert;
    end
  end

  // Dependency and age matrices: row i lists the entries i waits for and the
  // entries older than i
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_retire <= '0;
      wait_issue  <= '0;
      older       <= '0;
    end else begin
      for (int i = 0; i < N; i++) begin
        if (insert[i]) begin
          wait_retire[i] <= new_wait_retire;
          wait_issue[i]  <= new_wait_issue;
          older[i]       <= live;
        end else begin
          wait_retire[i] <= wait_retire[i] & ~retiring;
          wait_issue[i]  <= wait_issue[i] & ~retiring & ~grant;
          older[i]       <= older[i] & ~insert;
        end
      end
    end
  end

  // ==========================================================================
  // Retirement, ready and pick
  // ==========================================================================
  // Retirement captured beside the table, applied in the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retiring <= '0;
    end else begin
      retiring <= retire_estimate | retire_merge;
    end
  end

  always_comb begin
    for (int i = 0; i < N; i++) begin
      ready_next[i] = valid[i] && !retiring[i] && !issued[i] && !grant[i]
                      && (wait_retire[i] & ~retiring) == '0
                      && (wait_issue[i] & ~retiring & ~grant) == '0
                      && (void_entry[i] || written[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= '0;
    end else begin
      ready <= ready_next;
    end
  end

  // Oldest ready entry
  always_comb begin
    for (int i = 0; i < N; i++) begin
      pick[i] = ready[i] && (ready & older[i]) == '0;
    end
  end

  assign pick_any  = pick != '0;
  assign pick_void = (pick & void_entry) != '0;

  // Lowest-numbered idle slice
  always_comb begin
    for (int s = 0; s < SLICE_COUNT; s++) begin
      available[s] = slice_state[s] == SLICE_AVAILABLE && !reset_hold[s] && slice_mask[s] && config_valid;
    end
    chosen_slice = '0;
    for (int s = SLICE_COUNT - 1; s >= 0; s--) begin
      if (available[s]) begin
        chosen_slice = '0;
        chosen_slice[s] = 1'b1;
      end
    end
  end

  // A void entry goes to the merge unit and needs no slice
  assign grant       = pick_void || available != '0 ? pick : '0;
  assign grant_slice = pick_any && !pick_void ? chosen_slice : '0;

  always_comb begin
    pick_index = '0;
    for (int i = 0; i < N; i++) begin
      if (pick[i]) begin
        pick_index = pick_index | 4'(i);
      end
    end
  end

  // ==========================================================================
  // Issue
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_void  <= 1'b0;
      issue_slice <= '0;
    end else begin
      issue_valid <= grant_slice != '0;
      issue_void  <= pick_void;
      issue_slice <= grant_slice;
    end
  end

  // The shift is taken with the slice_mask that made the grant, so a job
  // never mixes two CONTROL values
  always_ff @(posedge clk) begin
    if (pick_any) begin
      issue_index <= pick_index;
      issue_shift <= llr_shift;
    end
  end

  assign issue_word = word[issue_index];

  // Repeater register after the table read, so the word crosses the spine to
  // the job registers in a cycle of its own. It spends one of the two spare
  // cycles under the seven-cycle bound.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      repeat_slice <= '0;
    end else begin
      repeat_slice <= issue_slice;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_slice != '0) begin
      repeat_word  <= issue_word;
      repeat_index <= issue_index;
      repeat_shift <= issue_shift;
    end
  end

  // Job registers beside the slice pins, with the configuration of the grant
  for (genvar s = 0; s < SLICE_COUNT; s++) begin : job_pins
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slice_job_valid[s] <= 1'b0;
      end else begin
        slice_job_valid[s] <= repeat_slice[s];
      end
    end

    always_ff @(posedge clk) begin
      if (repeat_slice[s]) begin
        slice_job_word[s]   <= repeat_word;
        slice_job_index[s]  <= repeat_index;
        slice_job_config[s] <= {4'd0, repeat_shift};
      end
    end
  end

  // Copy for the load sequencers beside the banks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_start <= '0;
    end else begin
      engine_start <= issue_slice;
    end
  end

  // The entry stays in the release point until its sequencer holds the cursor
  always_ff @(posedge clk) begin
    if (issue_valid) begin
      engine_word  <= issue_word;
      engine_index <= issue_index;
    end
  end

  // Void entries to the merge unit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      void_valid <= 1'b0;
    end else begin
      void_valid <= issue_void;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_void) begin
      void_index    <= issue_index;
      void_occasion <= issue_word[JOB_OCC_HI:JOB_OCC_LO];
      void_half     <= issue_word[JOB_HALF];
    end
  end

  // ==========================================================================
  // Slices and root clock enables
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_seen <= '0;
    end else begin
      idle_seen <= slice_idle;
    end
  end

  // Busy from the grant until idle has been seen to fall and rise again
  for (genvar s = 0; s < SLICE_COUNT; s++) begin : slice_states
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slice_state[s] <= SLICE_AVAILABLE;
      end else begin
        case (slice_state[s])
          SLICE_AVAILABLE: begin
            if (grant_slice[s]) begin
              slice_state[s] <= SLICE_STARTING;
            end
          end
          SLICE_STARTING: begin
            if (!idle_seen[s]) begin
              slice_state[s] <= SLICE_RUNNING;
            end
          end
          default: begin
            if (idle_seen[s]) begin
              slice_state[s] <= SLICE_AVAILABLE;
            end
          end
        endcase
      end
    end
  end

  // Slice idle is trusted only once the slice's own reset has had time to act
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 3'd1;
    end
  end

  assign settled = settle_count == 3'd7;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_hold <= '1;
      data_hold  <= 1'b1;
    end else begin
      reset_hold <= reset_hold & ~(settled ? idle_seen : '0);
      data_hold  <= data_hold && !settled;
    end
  end

  // Each slice's clock keeps running for 256 cycles after its idle rises, so
  // the slice's status crossing to the ring clock completes. A configuration
  // transfer, which follows every ring reset, restarts the hold, because a
  // ring reset clears the ring copy that a stopped slice would never renew.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_previous <= '0;
      status_hold   <= '0;
    end else begin
      idle_previous <= idle_seen;
      for (int s = 0; s < SLICE_COUNT; s++) begin
        if ((idle_seen[s] && !idle_previous[s]) || config_update) begin
          status_hold[s] <= 8'd255;
        end else if (status_hold[s] != 8'd0) begin
          status_hold[s] <= status_hold[s] - 8'd1;
        end
      end
    end
  end

  // Enable registers beside the root gates, open throughout reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_clock_enable <= '1;
      data_clock_enable  <= 1'b1;
    end else begin
      for (int s = 0; s < SLICE_COUNT; s++) begin
        slice_clock_enable[s] <= grant_slice[s] || slice_state[s] != SLICE_AVAILABLE || reset_hold[s] || credit_hold[s] || status_hold[s] != 8'd0 || (idle_seen[s] && !idle_previous[s]);
      end
      data_clock_enable <= data_hold || valid != '0 || datapath_busy;
    end
  end

  // ==========================================================================
  // Release pointer
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      newest_first_re <= '0;
    end else if (new_release || (new_enter && !new_void)) begin
      newest_first_re <= new_word[JOB_FIRST_RE_HI:JOB_FIRST_RE_LO];
    end
  end

  // Requested point: the smallest first unloaded RE of the waiting entries and
  // the loading sequencers, never beyond the newest job's first RE. Jobs come
  // in order of first RE, so the oldest waiting entry has the smallest.
  // The point is three cycles late, which only holds REs longer.
  always_comb begin
    waiting_first_re = '0;
    for (int i = 0; i < N; i++) begin
      if (unloaded[i] && (unloaded & older[i]) == '0) begin
        waiting_first_re = waiting_first_re | entry_first_re[i];
      end
    end
  end

  assign unloaded = valid & ~void_entry & ~handed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= '0;
      candidate       <= '0;
    end else begin
      candidate_valid <= {engine_need, unloaded != '0, 1'b1};
      candidate       <= {engine_cursor, waiting_first_re, newest_first_re};
    end
  end

  // Offsets above the release pointer; the write pointer's offset is the cap.
  // A candidate beyond the window cannot hold the pointer, which stays within
  // 1024 of the write pointer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_base <= '0;
      offset       <= '0;
    end else begin
      release_base <= release_pointer;
      for (int k = 0; k < SLICE_COUNT + 2; k++) begin
        offset[k] <= candidate_valid[k] ? window_offset(candidate[k], release_pointer) : 12'hFFF;
      end
      offset[SLICE_COUNT+2] <= window_offset(write_pointer, release_pointer);
    end
  end

  // Smallest offset, in two stages
  always_ff @(posedge clk) begin
    logic [11:0] first;
    logic [11:0] second;
    if (!rst_n) begin
      pair_base   <= '0;
      pair_offset <= '0;
    end else begin
      first  = offset[0] < offset[1] ? offset[0] : offset[1];
      second = offset[2] < offset[3] ? offset[2] : offset[3];
      pair_offset[0] <= first < second ? first : second;
      first  = offset[4] < offset[5] ? offset[4] : offset[5];
      pair_offset[1] <= first < offset[6] ? first : offset[6];
      pair_base      <= release_base;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advance_base <= '0;
      advance      <= '0;
    end else begin
      advance_base <= pair_base;
      advance      <= pair_offset[0] < pair_offset[1] ? pair_offset[0][10:0] : pair_offset[1][10:0];
    end
  end

  // Five cycles late, which only holds REs longer; the requested point only
  // moves forward, so adding to an older base never moves the pointer back
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_pointer <= '0;
    end else begin
      release_pointer <= advance_base + {7'd0, advance};
    end
  end

  // ==========================================================================
  // Bound from estimate retirement to dependent issue
  // ==========================================================================
  // Follows a detection entry whose last wait is the estimate retirement now
  // pulsing; if it then becomes the oldest ready entry with a slice free, its
  // job must reach the slice's job register within seven cycles of the pulse
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_seen <= '0;
    end else begin
      retire_seen <= (retire_seen | retire_estimate | retire_merge) & valid & ~insert;
    end
  end

  always_comb begin
    for (int i = 0; i < N; i++) begin
      bound_start[i] = valid[i] && entry_kind[i] == KIND_DETECTION && !void_entry[i] && !issued[i] && written[i]
                       && (wait_retire[i] & retire_estimate) != '0
                       && (wait_retire[i] & ~retire_estimate & ~retire_seen) == '0
                       && wait_issue[i] == '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tracked     <= '0;
      tracked_age <= '0;
    end else begin
      for (int i = 0; i < N; i++) begin
        if (bound_start[i]) begin
          tracked[i]     <= 1'b1;
          tracked_age[i] <= 3'd1;
        end else if (insert[i] || (ready[i] && !grant[i])) begin
          tracked[i] <= 1'b0;
        end else if (tracked[i] && tracked_age[i] != 3'd7) begin
          tracked_age[i] <= tracked_age[i] + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      for (int s = 0; s < SLICE_COUNT; s++) begin
        if (slice_job_valid[s] && tracked[slice_job_index[s]]) begin
          assert (tracked_age[slice_job_index[s]] <= 3'd6);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!(new_enter && valid == '1));
    end
  end

  // The release pointer never passes the first RE of an entry not yet loaded
  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      for (int i = 0; i < N; i++) begin
        if (unloaded[i]) begin
          assert (!1'((entry_first_re[i] - release_pointer) >> (SEQ_WIDTH - 1)));
        end
      end
    end
  end

endmodule
