// ============================================================================
// ljd_demapper  Max-log LLRs for two layers
// ============================================================================
module ljd_demapper
  import ljd_pkg::*;
#(
  parameter int CMAC_COUNT = 2
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        clear,
  input  logic [1:0]                  mod_order,
  input  logic [3:0]                  llr_shift,
  input  logic [CMAC_COUNT-1:0]       result_valid,
  input  logic [1:0]                  result_phase,
  input  logic                        result_odd,
  input  logic [CMAC_COUNT-1:0][33:0] result_real,
  input  logic [CMAC_COUNT-1:0][33:0] result_imag,
  output logic                        llr_valid,
  output logic [95:0]                 llr_word
);

  // Axes of a symbol in order, layer 0 I and Q, then layer 1 I and Q
  typedef logic signed [3:0][15:0] symbol_t;

  function automatic logic [15:0] saturate(logic signed [33:0] value);
    if (value > 34'sd32767) begin
      return 16'h7fff;
    end else if (value < -34'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  function automatic logic [5:0] soft_bit(logic signed [16:0] value, logic [3:0] shift);
    logic signed [16:0] scaled;
    scaled = value >>> shift;
    if (scaled > 17'sd31) begin
      return 6'h1f;
    end else if (scaled < -17'sd32) begin
      return 6'h20;
    end else begin
      return scaled[5:0];
    end
  endfunction

  // K - |v| in one adder
  function automatic logic signed [16:0] fold(logic signed [16:0] level, logic signed [16:0] value);
    return value[16] ? level + value : level - value;
  endfunction

  // --------------------------------------------------------------------------
  // Layer pairing
  // --------------------------------------------------------------------------
  // Lane results arrive in sum order, layer 0 before layer 1 of each RE. With
  // an odd lane count an RE can span two rounds, so a lone layer 0 is carried.
  localparam int AXES    = (CMAC_COUNT + 1) / 2;
  localparam int STEPS   = 4 / AXES;
  localparam bit CARRIED = CMAC_COUNT % 2 == 1;

  logic             detect;
  logic [1:0]       ready_count;
  symbol_t          ready_symbol [2];
  logic [1:0][15:0] carry;
  logic [1:0][15:0] carry_next;

  assign detect = |result_valid && result_phase == PHASE_DETECT;

  always_comb begin
    ready_count     = '0;
    ready_symbol[0] = '0;
    ready_symbol[1] = '0;
    carry_next      = carry;
    for (int lane = 0; lane < CMAC_COUNT; lane++) begin
      logic [15:0] axis_real;
      logic [15:0] axis_imag;
      logic        layer;
      axis_real = saturate($signed(result_real[lane]) >>> 9);
      axis_imag = saturate($signed(result_imag[lane]) >>> 9);
      layer     = result_odd ^ lane[0];
      if (result_valid[lane]) begin
        if (!layer) begin
          carry_next = {axis_imag, axis_real};
        end else begin
          ready_symbol[ready_count[0]] = {axis_imag, axis_real, carry_next[1], carry_next[0]};
          ready_count                  = ready_count + 2'd1;
        end
      end
    end
  end

  if (CARRIED) begin : carried
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        carry <= '0;
      end else if (detect) begin
        carry <= carry_next;
      end
    end
  end else begin : paired
    assign carry = '0;
  end

  // --------------------------------------------------------------------------
  // Symbol queue
  // --------------------------------------------------------------------------
  // Axes are demapped AXES at a time. A round of the lanes lasts four cycles
  // and completes at most AXES symbols, so AXES slots are enough.
  symbol_t    queue [AXES];
  logic [1:0] queued;
  logic [1:0] step;
  logic       pop;
  logic       push;

  assign push = detect && ready_count != 2'd0;
  assign pop  = queued != 2'd0 && step == 2'(STEPS - 1);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      queued <= '0;
      step   <= '0;
    end else begin
      queued <= queued - 2'(pop) + (push ? ready_count : 2'd0);
      if (pop) begin
        step <= '0;
      end else if (queued != 2'd0) begin
        step <= step + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int slot = 0; slot < AXES; slot++) begin
        queue[slot] <= '0;
      end
    end else begin
      if (pop) begin
        for (int slot = 0; slot < AXES - 1; slot++) begin
          queue[slot] <= queue[slot+1];
        end
      end
      if (push) begin
        if (queued == 2'(pop)) begin
          queue[0] <= ready_symbol[0];
          if (AXES > 1) begin
            queue[AXES-1] <= ready_symbol[1];
          end
        end else begin
          queue[AXES-1] <= ready_symbol[0];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Levels
  // --------------------------------------------------------------------------
  logic signed [16:0] first_level;
  logic signed [16:0] second_level;
  logic signed [16:0] third_level;

  always_comb begin
    case (mod_order)
      2'd1: begin
        first_level  = 17'(UNIT_QAM16) <<< 1;
        second_level = 17'sd0;
        third_level  = 17'sd0;
      end
      2'd2: begin
        first_level  = 17'(UNIT_QAM64) <<< 2;
        second_level = 17'(UNIT_QAM64) <<< 1;
        third_level  = 17'sd0;
      end
      2'd3: begin
        first_level  = 17'(UNIT_QAM256) <<< 3;
        second_level = 17'(UNIT_QAM256) <<< 2;
        third_level  = 17'(UNIT_QAM256) <<< 1;
      end
      default: begin
        first_level  = 17'sd0;
        second_level = 17'sd0;
        third_level  = 17'sd0;
      end
    endcase
  end

  logic       level1_valid;
  logic       level1_last;
  logic [1:0] level1_step;
  logic       level2_valid;
  logic       level2_last;
  logic [1:0] level2_step;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      level1_valid <= 1'b0;
      level1_last  <= 1'b0;
      level1_step  <= '0;
      level2_valid <= 1'b0;
      level2_last  <= 1'b0;
      level2_step  <= '0;
      llr_valid    <= 1'b0;
    end else begin
      level1_valid <= queued != 2'd0;
      level1_last  <= pop;
      level1_step  <= step;
      level2_valid <= level1_valid;
      level2_last  <= level1_valid && level1_last;
      level2_step  <= level1_step;
      llr_valid    <= level2_valid && level2_last;
    end
  end

  logic [2*AXES-1:0]         unit_axis;
  logic [24*AXES-1:0]        unit_fields;

  for (genvar unit = 0; unit < AXES; unit++) begin : units

    logic [1:0]         axis;
    logic [5:0]         level1_soft;
    logic signed [16:0] level1_value;
    logic [5:0]         level2_soft_zero;
    logic [5:0]         level2_soft_one;
    logic signed [16:0] level2_value;
    logic [1:0]         level2_axis;

    assign axis = 2'(step * AXES + unit);

    // v0 and v1
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        level1_soft  <= '0;
        level1_value <= '0;
      end else if (queued != 2'd0) begin
        level1_soft  <= soft_bit(17'($signed(queue[0][axis])), llr_shift);
        level1_value <= fold(first_level, 17'($signed(queue[0][axis])));
      end
    end

    // v2
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        level2_soft_zero <= '0;
        level2_soft_one  <= '0;
        level2_value     <= '0;
      end else if (level1_valid) begin
        level2_soft_zero <= level1_soft;
        level2_soft_one  <= soft_bit(level1_value, llr_shift);
        level2_value     <= fold(second_level, level1_value);
      end
    end

    assign level2_axis = 2'(level2_step * AXES + unit);

    // v3 and the axis's four fields, those above 2q cleared
    assign unit_axis[2*unit +: 2]      = level2_axis;
    assign unit_fields[24*unit +: 6]    = level2_soft_zero;
    assign unit_fields[24*unit+6 +: 6]  = mod_order >= 2'd1 ? level2_soft_one : 6'd0;
    assign unit_fields[24*unit+12 +: 6] = mod_order >= 2'd2 ? soft_bit(level2_value, llr_shift) : 6'd0;
    assign unit_fields[24*unit+18 +: 6] = mod_order == 2'd3 ? soft_bit(fold(third_level, level2_value), llr_shift) : 6'd0;

  end

  // --------------------------------------------------------------------------
  // LLR word
  // --------------------------------------------------------------------------
  // Axis 2l + p fills fields 2j + p of layer l. The target axis is a loop
  // constant, because Yosys mis-reads a part-select write at a variable offset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      llr_word <= '0;
    end else if (level2_valid) begin
      for (int unit = 0; unit < AXES; unit++) begin
        for (int target = 0; target < 4; target++) begin
          if (unit_axis[2*unit +: 2] == 2'(target)) begin
            for (int j = 0; j < 4; j++) begin
              llr_word[48*(target/2) + 6*(2*j + target%2) +: 6] <= unit_fields[24*unit+6*j +: 6];
            end
          end
        end
      end
    end
  end

endmodule
