// ============================================================================
// ljd_pkg  Shared job word fields and constants
// ============================================================================
package ljd_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int SEQ_WIDTH       = 18;
  localparam int PRB_WIDTH       = 9;
  localparam int COUNT_WIDTH     = 4;
  localparam int MAX_PRB_COUNT   = 10;
  localparam int PRB_LIMIT       = 256;
  localparam int TABLE_ENTRIES   = 16;
  localparam int INDEX_WIDTH     = 4;
  localparam int SLICE_COUNT     = 4;
  localparam int RESULT_CREDITS  = 4;
  localparam int RE_WIDTH        = 96;
  localparam int WORD_WIDTH      = 128;
  localparam int LLR_WIDTH       = 96;
  localparam int CONFIG_WIDTH    = 8;

  // --------------------------------------------------------------------------
  // Job word fields
  // --------------------------------------------------------------------------
  localparam int JOB_KIND        = 63;
  localparam int JOB_FIRST_RE_HI = 62;
  localparam int JOB_FIRST_RE_LO = 45;
  localparam int JOB_PRB_HI      = 44;
  localparam int JOB_PRB_LO      = 36;
  localparam int JOB_COUNT_HI    = 35;
  localparam int JOB_COUNT_LO    = 32;
  localparam int JOB_TRP         = 31;
  localparam int JOB_CINIT_HI    = 30;
  localparam int JOB_ID_HI       = 31;
  localparam int JOB_ID_LO       = 24;
  localparam int JOB_NOISE_HI    = 23;
  localparam int JOB_NOISE_LO    = 12;
  localparam int JOB_MOD_HI      = 11;
  localparam int JOB_MOD_LO      = 10;
  localparam int JOB_OCC_HI      = 9;
  localparam int JOB_OCC_LO      = 8;
  localparam int JOB_HALF        = 7;
  localparam int JOB_RESERVED_HI = 6;

  localparam logic       KIND_ESTIMATE  = 1'b0;
  localparam logic       KIND_DETECTION = 1'b1;

  localparam logic [1:0] OCC_SINGLE     = 2'd0;
  localparam logic [1:0] OCC_FIRST      = 2'd1;
  localparam logic [1:0] OCC_SECOND     = 2'd2;

  localparam logic       LOAD_RE        = 1'b0;
  localparam logic       LOAD_ESTIMATE  = 1'b1;

  localparam logic       RESULT_ESTIMATE = 1'b0;
  localparam logic       RESULT_LLR      = 1'b1;

  // --------------------------------------------------------------------------
  // Demapper units by modulation order
  // --------------------------------------------------------------------------
  localparam logic [11:0] UNIT_QPSK   = 12'd1931;
  localparam logic [11:0] UNIT_QAM16  = 12'd864;
  localparam logic [11:0] UNIT_QAM64  = 12'd421;
  localparam logic [11:0] UNIT_QAM256 = 12'd209;

  // --------------------------------------------------------------------------
  // Slice operation phases
  // --------------------------------------------------------------------------
  localparam logic [1:0] PHASE_GRAM     = 2'd0;
  localparam logic [1:0] PHASE_FILTER   = 2'd1;
  localparam logic [1:0] PHASE_DETECT   = 2'd2;
  localparam logic [1:0] PHASE_ESTIMATE = 2'd3;

  // --------------------------------------------------------------------------
  // Top level
  // --------------------------------------------------------------------------
  localparam int RE_BANKS         = 4;
  localparam int ROTATION_SLOTS   = 5;
  localparam int RE_BUFFER_DEPTH  = 1024;
  localparam int RE_FIFO_DEPTH    = 4;
  localparam int TRP_COUNT        = 2;
  localparam int MERGE_HALF_SIZE  = 128;
  localparam int LLR_FIELDS       = 16;
  localparam int OUTPUT_DEPTH     = 4;

  localparam logic [31:0] CONTROL_RESET = 32'h0000_0F06;

  // Round-robin pick among four requesters, starting at the pointer
  function automatic logic [3:0] round_robin(input logic [3:0] request, input logic [1:0] pointer);
    logic [3:0] grant;
    logic [1:0] candidate;
    grant = '0;
    for (int k = 0; k < 4; k++) begin
      candidate = pointer + 2'(k);
      if (request[candidate] && grant == 4'd0) begin
        grant[candidate] = 1'b1;
      end
    end
    return grant;
  endfunction

  // --------------------------------------------------------------------------
  // Carry-save multiplication
  // --------------------------------------------------------------------------
  // Radix-4 Booth rows of a 16-bit multiplicand and an 18-bit multiplier,
  // summed as rows modulo 2^34 so that a pipeline register can sit inside
  // the adder tree.
  localparam int ROW_WIDTH    = 34;
  localparam int BOOTH_DIGITS = 9;
  localparam int MAX_ROWS     = 19;

  // Row i of a set occupies bits ROW_WIDTH*i and up
  typedef logic [ROW_WIDTH-1:0]              row_t;
  typedef logic [3*BOOTH_DIGITS-1:0]         digits_t;
  typedef logic [BOOTH_DIGITS*ROW_WIDTH-1:0] booth_rows_t;
  typedef logic [MAX_ROWS*ROW_WIDTH-1:0]     row_set_t;

  // Digit k is {negative, double, single}. Negating every digit negates the
  // product, which stays exact even for a multiplier of -2^17.
  function automatic digits_t booth_digits(logic [17:0] multiplier, logic negate);
    digits_t     digits;
    logic [18:0] bits;
    bits = {multiplier, 1'b0};
    for (int k = 0; k < BOOTH_DIGITS; k++) begin
      logic [2:0] triple;
      logic       single;
      logic       double;
      triple = bits[2*k +: 3];
      single = triple[0] ^ triple[1];
      double = triple == 3'b011 || triple == 3'b100;
      digits[3*k]   = single;
      digits[3*k+1] = double;
      digits[3*k+2] = (triple[2] ^ negate) && (single || double);
    end
    return digits;
  endfunction

  // Row k holds the digit's multiple at bit 2k with its sign bit inverted,
  // and the +1 of a negative row k-1 at bit 2k-2. The caller adds the last
  // row's +1 and row_offset() once per product.
  function automatic booth_rows_t booth_rows(logic [15:0] multiplicand, digits_t digits);
    booth_rows_t rows;
    for (int k = 0; k < BOOTH_DIGITS; k++) begin
      logic [17:0] multiple;
      row_t        row;
      multiple = '0;
      if (digits[3*k]) begin
        multiple = {{2{multiplicand[15]}}, multiplicand};
      end else if (digits[3*k+1]) begin
        multiple = {multiplicand[15], multiplicand, 1'b0};
      end
      if (digits[3*k+2]) begin
        multiple = ~multiple;
      end
      row = row_t'({~multiple[17], multiple[16:0]}) << (2 * k);
      if (k > 0) begin
        row = row | (row_t'(digits[3*k-1]) << (2 * k - 2));
      end
      rows[ROW_WIDTH*k +: ROW_WIDTH] = row;
    end
    return rows;
  endfunction

  // Removes the 2^17 that each inverted sign bit adds
  function automatic row_t row_offset();
    row_t offset;
    offset = '0;
    for (int k = 0; k < BOOTH_DIGITS; k++) begin
      offset = offset - (row_t'(1) << (17 + 2 * k));
    end
    return offset;
  endfunction

  // Three-to-two compression until at most `target` rows remain
  function automatic row_set_t compress(row_set_t rows, int count, int target);
    row_set_t level;
    row_set_t next;
    int       size;
    int       out;
    level = rows;
    size  = count;
    for (int pass = 0; pass < 8; pass++) begin
      if (size > target) begin
        next = '0;
        out  = 0;
        for (int i = 0; i < MAX_ROWS; i += 3) begin
          if (i + 2 < size) begin
            row_t first;
            row_t second;
            row_t third;
            first  = level[ROW_WIDTH*i +: ROW_WIDTH];
            second = level[ROW_WIDTH*(i+1) +: ROW_WIDTH];
            third  = level[ROW_WIDTH*(i+2) +: ROW_WIDTH];
            next[ROW_WIDTH*out +: ROW_WIDTH]     = first ^ second ^ third;
            next[ROW_WIDTH*(out+1) +: ROW_WIDTH] = ((first & second) | (first & third) | (second & third)) << 1;
            out = out + 2;
          end else begin
            for (int j = i; j < size; j++) begin
              next[ROW_WIDTH*out +: ROW_WIDTH] = level[ROW_WIDTH*j +: ROW_WIDTH];
              out = out + 1;
            end
          end
        end
        level = next;
        size  = out;
      end
    end
    return level;
  endfunction

endpackage
