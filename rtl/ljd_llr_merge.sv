// ============================================================================
// ljd_llr_merge  Occasion combining buffer and LLR stream output
// ============================================================================
module ljd_llr_merge
  import ljd_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic [SLICE_COUNT-1:0]       head_request,
  input  logic [SLICE_COUNT-1:0]       head_last,
  input  logic [SLICE_COUNT-1:0][3:0]  head_index,
  input  logic [SLICE_COUNT-1:0][7:0]  head_address,
  input  logic [SLICE_COUNT-1:0][1:0]  head_occasion,
  input  logic [SLICE_COUNT-1:0][7:0]  head_job_id,
  input  logic [SLICE_COUNT-1:0][95:0] head_data,
  output logic [SLICE_COUNT-1:0]       head_pop,
  input  logic [SLICE_COUNT-1:0]       head_taken,

  input  logic       void_valid,
  input  logic [3:0] void_index,
  input  logic [1:0] void_occasion,
  input  logic       void_half,

  output logic [95:0] m_llr_tdata,
  output logic        m_llr_tvalid,
  output logic        m_llr_tlast,
  output logic [7:0]  m_llr_tid,
  input  logic        m_llr_tready,

  output logic [TABLE_ENTRIES-1:0] retire,
  output logic                     busy
);

  // Assertions start once a reset has acted, so a random or all-ones start
  // of a gate-level run is not judged
  bit checks_on = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  // A job has at most 120 REs, so the last 8 entries of each half stay empty
  localparam int JOB_ENTRIES = 12 * MAX_PRB_COUNT;
  localparam int QUEUE_BITS  = $clog2(OUTPUT_DEPTH);

  typedef enum logic [1:0] {
    PASS    = 2'd0,
    STORE   = 2'd1,
    COMBINE = 2'd2,
    DROP    = 2'd3
  } operation_t;

  typedef struct packed {
    logic        valid;
    operation_t  operation;
    logic        last;
    logic [3:0]  index;
    logic [7:0]  job_id;
    logic [95:0] data;
  } stage_t;

  typedef struct packed {
    logic        last;
    logic [7:0]  job_id;
    logic [95:0] data;
  } output_t;

  logic [1:0][JOB_ENTRIES-1:0]  full;
  logic [1:0]                   half_empty;
  logic [1:0]                   mark;
  logic [1:0]                   mark_set;
  logic [1:0]                   mark_clear;
  logic [1:0]                   void_pending;
  logic [1:0][3:0]              pending_index;
  logic [SLICE_COUNT-1:0]       eligible;
  logic [SLICE_COUNT-1:0]       eligible_ready;
  logic [SLICE_COUNT-1:0]       grantable;
  logic [SLICE_COUNT-1:0]       grant;
  operation_t                   winner_operation;
  logic                         winner_last;
  logic [3:0]                   winner_index;
  logic [7:0]                   winner_address;
  logic [7:0]                   winner_job_id;
  logic [95:0]                  winner_data;
  logic [1:0]                   pointer;
  operation_t [SLICE_COUNT-1:0] head_operation;
  logic                         room;
  logic [2:0]                   in_flight;
  stage_t                       granted;
  logic [7:0]                   granted_address;
  stage_t                       access;
  stage_t                       combine;
  logic [127:0]                 entry_write_data;
  logic [127:0]                 entry_read_data;
  logic [95:0]                  combined;
  logic [TABLE_ENTRIES-1:0]     retire_next;
  output_t [OUTPUT_DEPTH-1:0]   queue;
  output_t                      pushed;
  logic [QUEUE_BITS-1:0]        queue_write;
  logic [QUEUE_BITS-1:0]        queue_read;
  logic [QUEUE_BITS:0]          queue_count;
  logic                         queue_push;
  logic                         queue_pop;
  logic                         output_load;
  logic                         void_second;
  logic                         void_first;

  function automatic logic entry_full(input logic [1:0][JOB_ENTRIES-1:0] state, input logic [7:0] address);
    return address[6:0] < 7'(JOB_ENTRIES) && state[address[7]][address[6:0]];
  endfunction

  // ==========================================================================
  // Word arbitration
  // ==========================================================================
  // Eligibility is registered, so the grant never waits on the entry lookup,
  // and a queue whose head was taken waits one cycle. A second-occasion
  // word waits for its entry to be written, a first-occasion word for the
  // previous second occasion to read it and for its half's mark to clear. The
  // ordering rules keep a grant in the same cycle from making a registered
  // eligibility false.
  always_comb begin
    logic [7:0] address;
    for (int s = 0; s < SLICE_COUNT; s++) begin
      address = head_address[s];
      case (head_occasion[s])
        OCC_FIRST: begin
          head_operation[s] = STORE;
        end
        OCC_SECOND: begin
          head_operation[s] = mark[address[7]] ? DROP : COMBINE;
        end
        default: begin
          head_operation[s] = PASS;
        end
      endcase
    end
  end

  always_comb begin
    logic [7:0] address;
    for (int s = 0; s < SLICE_COUNT; s++) begin
      address = head_address[s];
      case (head_occasion[s])
        OCC_FIRST: begin
          eligible[s] = head_request[s] && !entry_full(full, address) && !mark[address[7]];
        end
        OCC_SECOND: begin
          eligible[s] = head_request[s] && (mark[address[7]] || entry_full(full, address));
        end
        default: begin
          eligible[s] = head_request[s];
        end
      endcase
    end
  end

  // A head taken this cycle is replaced, so its eligibility is not kept
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eligible_ready <= '0;
    end else begin
      eligible_ready <= eligible & ~head_taken;
    end
  end

  // Words in flight that will need an output queue slot
  assign in_flight = 3'(granted.valid && (granted.operation == PASS || granted.operation == COMBINE))
                   + 3'(access.valid && (access.operation == PASS || access.operation == COMBINE))
                   + 3'(combine.valid && (combine.operation == PASS || combine.operation == COMBINE));
  assign room = 5'(queue_count) + 5'(in_flight) < 5'(OUTPUT_DEPTH);

  // Words that go out need a slot in the output queue, checked as granted
  always_comb begin
    for (int s = 0; s < SLICE_COUNT; s++) begin
      grantable[s] = eligible_ready[s] && head_request[s] && (room || head_operation[s] == STORE || head_operation[s] == DROP);
    end
  end

  assign grant    = round_robin(grantable, pointer);
  assign head_pop = grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else begin
      for (int s = 0; s < SLICE_COUNT; s++) begin
        if (grant[s]) begin
          pointer <= 2'(s + 1);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted.valid <= 1'b0;
    end else begin
      granted.valid <= grant != '0;
    end
  end

  // The granted word; PASS stands for no grant in the entry update below
  always_comb begin
    winner_operation = PASS;
    winner_last      = 1'b0;
    winner_index     = '0;
    winner_address   = '0;
    winner_job_id    = '0;
    winner_data      = '0;
    for (int s = 0; s < SLICE_COUNT; s++) begin
      if (grant[s]) begin
        winner_operation = operation_t'(head_operation[s]);
        winner_last      = head_last[s];
        winner_index     = head_index[s];
        winner_address   = head_address[s];
        winner_job_id    = head_job_id[s];
        winner_data      = head_data[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant != '0) begin
      granted.operation <= winner_operation;
      granted.last      <= winner_last;
      granted.index     <= winner_index;
      granted.job_id    <= winner_job_id;
      granted.data      <= winner_data;
      granted_address   <= winner_address;
    end
  end

  // ==========================================================================
  // Entry states and void occasions
  // ==========================================================================
  assign void_first  = void_valid && void_occasion == OCC_FIRST;
  assign void_second = void_valid && void_occasion == OCC_SECOND;

  // A void second drops its half; the dependency rules keep that half quiet
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= '0;
    end else begin
      if (winner_operation == STORE) begin
        full[winner_address[7]][winner_address[6:0]] <= 1'b1;
      end
      if (winner_operation == COMBINE) begin
        full[winner_address[7]][winner_address[6:0]] <= 1'b0;
      end
      if (void_second) begin
        full[void_half] <= '0;
      end
    end
  end

  // A void first marks its half once the previous pair has left it, so that
  // only the next second occasion discards; that second clears the mark with
  // its last word
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      half_empty[h] = full[h] == '0;
      mark_set[h]   = void_pending[h] && !mark[h] && half_empty[h];
      mark_clear[h] = void_second && void_half == 1'(h);
      if (winner_operation == DROP && winner_last && winner_address[7] == 1'(h)) begin
        mark_clear[h] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark         <= '0;
      void_pending <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (mark_set[h]) begin
          mark[h] <= 1'b1;
        end else if (mark_clear[h]) begin
          mark[h] <= 1'b0;
        end
        if (void_first && void_half == 1'(h)) begin
          void_pending[h] <= 1'b1;
        end else if (mark_set[h]) begin
          void_pending[h] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (void_first && void_half == 1'(h)) begin
        pending_index[h] <= void_index;
      end
    end
  end

  // ==========================================================================
  // Merge buffer access
  // ==========================================================================
  always_comb begin
    logic [95:0] fields;
    fields = granted.data;
    for (int j = 0; j < LLR_FIELDS; j++) begin
      entry_write_data[8*j +: 8] = {{2{fields[6*j+5]}}, fields[6*j +: 6]};
    end
  end

  ljd_ram_256x64 u_low (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .select     (granted.valid && (granted.operation == STORE || granted.operation == COMBINE)),
    .write      (granted.operation == STORE),
    .address    (granted_address),
    .write_data (entry_write_data[63:0]),
    .read_data  (entry_read_data[63:0])
  );

  ljd_ram_256x64 u_high (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .select     (granted.valid && (granted.operation == STORE || granted.operation == COMBINE)),
    .write      (granted.operation == STORE),
    .address    (granted_address),
    .write_data (entry_write_data[127:64]),
    .read_data  (entry_read_data[127:64])
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access.valid  <= 1'b0;
      combine.valid <= 1'b0;
    end else begin
      access.valid  <= granted.valid;
      combine.valid <= access.valid;
    end
  end

  always_ff @(posedge clk) begin
    if (granted.valid) begin
      access.operation <= granted.operation;
      access.last      <= granted.last;
      access.index     <= granted.index;
      access.job_id    <= granted.job_id;
      access.data      <= granted.data;
    end
  end

  always_ff @(posedge clk) begin
    if (access.valid) begin
      combine.operation <= access.operation;
      combine.last      <= access.last;
      combine.index     <= access.index;
      combine.job_id    <= access.job_id;
      combine.data      <= access.data;
    end
  end

  // Stored entry plus the second occasion's LLR, saturated to six bits
  always_comb begin
    logic signed [8:0] sum;
    logic [95:0]       fields;
    fields = combine.data;
    for (int j = 0; j < LLR_FIELDS; j++) begin
      sum = 9'(signed'(entry_read_data[8*j +: 8])) + 9'(signed'(fields[6*j +: 6]));
      if (sum > 9'sd31) begin
        combined[6*j +: 6] = 6'sd31;
      end else if (sum < -9'sd32) begin
        combined[6*j +: 6] = -6'sd32;
      end else begin
        combined[6*j +: 6] = sum[5:0];
      end
    end
  end

  // ==========================================================================
  // Retirement
  // ==========================================================================
  // First occasions retire with the write of their last word, the others as
  // their last word enters the output queue; a void first retires with its
  // mark and a void second at once
  always_comb begin
    retire_next = '0;
    if (granted.valid && granted.last && granted.operation == STORE) begin
      retire_next[granted.index] = 1'b1;
    end
    if (combine.valid && combine.last && combine.operation != STORE) begin
      retire_next[combine.index] = 1'b1;
    end
    if (void_second) begin
      retire_next[void_index] = 1'b1;
    end
    for (int h = 0; h < 2; h++) begin
      if (mark_set[h]) begin
        retire_next[pending_index[h]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire <= '0;
    end else begin
      retire <= retire_next;
    end
  end

  // ==========================================================================
  // Output queue and stream register
  // ==========================================================================
  assign queue_push  = combine.valid && (combine.operation == PASS || combine.operation == COMBINE);
  assign output_load = !m_llr_tvalid || m_llr_tready;
  assign queue_pop   = output_load && queue_count != '0;

  assign pushed.last   = combine.last;
  assign pushed.job_id = combine.job_id;
  assign pushed.data   = combine.operation == COMBINE ? combined : combine.data;

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue[queue_write] <= pushed;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write == QUEUE_BITS'(OUTPUT_DEPTH - 1) ? '0 : queue_write + 1'b1;
      end
      if (queue_pop) begin
        queue_read <= queue_read == QUEUE_BITS'(OUTPUT_DEPTH - 1) ? '0 : queue_read + 1'b1;
      end
      queue_count <= queue_count + (QUEUE_BITS + 1)'(queue_push) - (QUEUE_BITS + 1)'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_llr_tvalid <= 1'b0;
      m_llr_tdata  <= '0;
      m_llr_tlast  <= 1'b0;
      m_llr_tid    <= '0;
    end else if (output_load) begin
      m_llr_tvalid <= queue_count != '0;
      if (queue_count != '0) begin
        m_llr_tdata <= queue[queue_read].data;
        m_llr_tlast <= queue[queue_read].last;
        m_llr_tid   <= queue[queue_read].job_id;
      end
    end
  end

  assign busy = granted.valid || access.valid || combine.valid || queue_count != '0 || m_llr_tvalid || retire != '0 || void_pending != '0;

  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!(queue_push && !queue_pop && queue_count == (QUEUE_BITS + 1)'(OUTPUT_DEPTH)));
    end
  end

endmodule
