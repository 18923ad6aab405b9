// ============================================================================
// ljd_job_ingress  Job port, job checks and merge pairing
// ============================================================================
module ljd_job_ingress
  import ljd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reset_released,
  input  logic [63:0] job_data,
  input  logic        job_valid,
  output logic        job_ready,
  input  logic [17:0] release_pointer,
  input  logic [4:0]  free_entries,
  output logic [63:0] new_word,
  output logic        new_enter,
  output logic        new_void,
  output logic        new_release,
  output logic [17:0] new_end_re,
  output logic [9:0]  new_end_prb,
  output logic        job_event,
  output logic        late_event,
  output logic        malformed_event
);

  logic            ready;
  logic            new_valid;
  logic            accept;
  logic            edge_valid;
  logic [63:0]     edge_word;
  logic            detection;
  logic [1:0]      occasion;
  logic [17:0]     first_re;
  logic [8:0]      first_prb;
  logic [3:0]      prb_count;
  logic [9:0]      end_prb;
  logic [17:0]     end_re;
  logic            merge_member;
  logic            half;
  logic            field_bad;
  logic            range_bad;
  logic            pairing_bad;
  logic            count_bad;
  logic            paired;
  logic            rejected;
  logic [1:0]      open_first;
  logic [1:0][3:0] open_count;
  logic            late;
  logic            behind_newest;
  logic [17:0]     newest_first_re;
  logic            zero_prb;
  logic            release_only;
  logic            void_entry;
  logic            normal;
  logic [5:0]      in_flight;
  logic            ready_next;

  assign job_ready = ready && reset_released;
  assign accept    = job_valid && job_ready;

  // --------------------------------------------------------------------------
  // Edge register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edge_valid <= 1'b0;
      job_event  <= 1'b0;
    end else begin
      edge_valid <= accept;
      job_event  <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      edge_word <= job_data;
    end
  end

  // --------------------------------------------------------------------------
  // Field check
  // --------------------------------------------------------------------------
  assign detection = edge_word[JOB_KIND] == KIND_DETECTION;
  assign occasion  = edge_word[JOB_OCC_HI:JOB_OCC_LO];
  assign first_re  = edge_word[JOB_FIRST_RE_HI:JOB_FIRST_RE_LO];
  assign first_prb = edge_word[JOB_PRB_HI:JOB_PRB_LO];
  assign prb_count = edge_word[JOB_COUNT_HI:JOB_COUNT_LO];
  assign half      = edge_word[JOB_HALF];
  assign end_prb   = {1'b0, first_prb} + {6'd0, prb_count};
  assign end_re    = first_re + 18'({prb_count, 3'b000}) + 18'({prb_count, 2'b00});

  // Checks: range, field, pairing, count and late
  assign merge_member = detection && (occasion == OCC_FIRST || occasion == OCC_SECOND);
  assign field_bad    = detection && (occasion == 2'd3 || edge_word[JOB_RESERVED_HI:0] != '0);
  assign range_bad    = prb_count > 4'(MAX_PRB_COUNT) || end_prb > 10'(PRB_LIMIT);
  assign pairing_bad  = merge_member && (occasion == OCC_FIRST) == open_first[half];
  assign count_bad    = merge_member && occasion == OCC_SECOND && open_first[half] && prb_count != open_count[half];

  // Behind the release pointer or the newest passed job, modulo 2^18. A job
  // behind the newest one is refused, so table entries stay in order of
  // first_re and the requested release point can never pass a waiting job.
  assign behind_newest = 1'((first_re - newest_first_re) >> (SEQ_WIDTH - 1));
  assign late          = 1'((first_re - release_pointer) >> (SEQ_WIDTH - 1)) || behind_newest;

  // A first or second failing only the range, count or late check keeps its
  // place in the pairing of its half as a void entry. So does a passing one
  // with no PRBs, so that the merge unit sees every member of a pair.
  assign zero_prb     = prb_count == 4'd0;
  assign paired       = merge_member && !field_bad && !pairing_bad;
  assign void_entry   = paired && (range_bad || count_bad || late || zero_prb);
  assign rejected     = field_bad || pairing_bad || range_bad || count_bad || late;
  assign release_only = !rejected && zero_prb;
  assign normal       = !rejected && !zero_prb;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      new_valid       <= 1'b0;
      new_enter       <= 1'b0;
      new_void        <= 1'b0;
      new_release     <= 1'b0;
      late_event      <= 1'b0;
      malformed_event <= 1'b0;
    end else begin
      new_valid       <= edge_valid;
      new_enter       <= edge_valid && (normal || void_entry);
      new_void        <= edge_valid && void_entry;
      new_release     <= edge_valid && release_only;
      late_event      <= edge_valid && late;
      malformed_event <= edge_valid && (field_bad || pairing_bad || range_bad || count_bad);
    end
  end

  always_ff @(posedge clk) begin
    if (edge_valid) begin
      new_word    <= edge_word;
      new_end_re  <= end_re;
      new_end_prb <= end_prb;
    end
  end

  // Newest passed job, zero-PRB jobs included
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      newest_first_re <= '0;
    end else if (edge_valid && !rejected) begin
      newest_first_re <= first_re;
    end
  end

  // --------------------------------------------------------------------------
  // Merge pairing
  // --------------------------------------------------------------------------
  // On each half a first waits for its second; void occasions count too
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_first <= '0;
    end else if (edge_valid && paired) begin
      open_first[half] <= occasion == OCC_FIRST;
    end
  end

  always_ff @(posedge clk) begin
    if (edge_valid && paired && occasion == OCC_FIRST) begin
      open_count[half] <= prb_count;
    end
  end

  // --------------------------------------------------------------------------
  // Ready
  // --------------------------------------------------------------------------
  // Every job in flight may take an entry, and retirements ahead are not counted
  assign in_flight  = 6'(edge_valid) + 6'(new_valid) + 6'(accept) + 6'd1;
  assign ready_next = {1'b0, free_entries} >= in_flight;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= ready_next;
    end
  end

endmodule
