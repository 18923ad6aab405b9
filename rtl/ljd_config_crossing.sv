// ============================================================================
// ljd_config_crossing  Top registers held across ring and core clocks
// ============================================================================
module ljd_config_crossing
  import ljd_pkg::*;
(
  input  logic         ring_clock,
  input  logic         ring_rst_n,
  input  logic         write_valid,
  input  logic [3:0]   write_address,
  input  logic [31:0]  write_data,
  output logic [127:0] read_value,

  input  logic       core_clock,
  input  logic       core_rst_n,
  input  logic       job_event,
  input  logic       late_event,
  input  logic       malformed_event,
  input  logic       symbol_event,
  input  logic [3:0] symbol_number,
  output logic [3:0] llr_shift,
  output logic [3:0] slice_mask,
  output logic       config_valid,
  output logic       config_update
);

  localparam logic [7:0] CONFIG_RESET = {CONTROL_RESET[11:8], CONTROL_RESET[3:0]};

  // Ring side
  logic [7:0]  control;
  logic        config_pending;
  logic        config_request;
  logic [7:0]  config_held;
  logic        config_acknowledge_ring;
  logic        reload_request_ring;
  logic        config_start;
  logic        control_write;
  logic        status_write;
  logic [1:0]  status;
  logic [31:0] job_count_ring;
  logic [3:0]  symbol_number_ring;
  logic [15:0] symbol_count_ring;
  logic        status_request_ring;
  logic        status_acknowledge;
  logic        status_arrival;

  // Core side
  logic        config_request_core;
  logic        config_acknowledge;
  logic        reload_request;
  logic        config_arrival;
  logic        late_pending;
  logic        malformed_pending;
  logic [31:0] job_count;
  logic [3:0]  symbol_number_core;
  logic [15:0] symbol_count;
  logic        status_request;
  logic        status_acknowledge_core;
  logic [4:0]  status_quiet_count;
  logic        status_quiet;
  logic        status_start;
  logic [1:0]  status_held;
  logic [31:0] job_count_held;
  logic [3:0]  symbol_number_held;
  logic [15:0] symbol_count_held;

  // ==========================================================================
  // Ring side
  // ==========================================================================
  assign control_write = write_valid && write_address == 4'd0;
  assign status_write  = write_valid && write_address == 4'd1;

  always_ff @(posedge ring_clock) begin
    if (!ring_rst_n) begin
      control <= CONFIG_RESET;
    end else if (control_write) begin
      control <= {write_data[11:8], write_data[3:0]};
    end
  end

  // --------------------------------------------------------------------------
  // Configuration transfer, four-phase request and acknowledge
  // --------------------------------------------------------------------------
  ljd_sync #(.WIDTH(2)) u_config_ring_sync (
    .clk   (ring_clock),
    .rst_n (ring_rst_n),
    .d     ({config_acknowledge, reload_request}),
    .q     ({config_acknowledge_ring, reload_request_ring})
  );

  assign config_start = !config_request && !config_acknowledge_ring && (config_pending || reload_request_ring);

  // Pending from reset, so the core reloads after every ring reset
  always_ff @(posedge ring_clock) begin
    if (!ring_rst_n) begin
      config_pending <= 1'b1;
    end else if (control_write) begin
      config_pending <= 1'b1;
    end else if (config_start) begin
      config_pending <= 1'b0;
    end
  end

  always_ff @(posedge ring_clock) begin
    if (!ring_rst_n) begin
      config_request <= 1'b0;
    end else if (config_start) begin
      config_request <= 1'b1;
    end else if (config_acknowledge_ring) begin
      config_request <= 1'b0;
    end
  end

  // No reset, so that a ring reset never changes the set under a copy. The
  // request has been low for a ring_clk cycle at every load, longer than the
  // two clk cycles in which the core can still copy after its last sample.
  always_ff @(posedge ring_clock) begin
    if (config_start) begin
      config_held <= control;
    end
  end

  // --------------------------------------------------------------------------
  // Status copies
  // --------------------------------------------------------------------------
  ljd_sync u_status_ring_sync (
    .clk   (ring_clock),
    .rst_n (ring_rst_n),
    .d     (status_request),
    .q     (status_request_ring)
  );

  assign status_arrival = status_request_ring && !status_acknowledge;

  always_ff @(posedge ring_clock) begin
    if (!ring_rst_n) begin
      status_acknowledge <= 1'b0;
    end else begin
      status_acknowledge <= status_request_ring;
    end
  end

  // Write one to clear, and a flag that arrives in the same cycle wins
  always_ff @(posedge ring_clock) begin
    if (!ring_rst_n) begin
      status <= 2'b00;
    end else begin
      status <= (status & ~(status_write ? write_data[1:0] : 2'b00)) | (status_arrival ? status_held : 2'b00);
    end
  end

  always_ff @(posedge ring_clock) begin
    if (!ring_rst_n) begin
      job_count_ring     <= '0;
      symbol_number_ring <= '0;
      symbol_count_ring  <= '0;
    end else if (status_arrival) begin
      job_count_ring     <= job_count_held;
      symbol_number_ring <= symbol_number_held;
      symbol_count_ring  <= symbol_count_held;
    end
  end

  // Register file: CONTROL, STATUS, JOB_COUNT, SYMBOL
  assign read_value[31:0]   = {20'd0, control[7:4], 4'd0, control[3:0]};
  assign read_value[63:32]  = {30'd0, status};
  assign read_value[95:64]  = job_count_ring;
  assign read_value[127:96] = {symbol_count_ring, 12'd0, symbol_number_ring};

  // ==========================================================================
  // Core side
  // ==========================================================================
  ljd_sync #(.WIDTH(2)) u_core_sync (
    .clk   (core_clock),
    .rst_n (core_rst_n),
    .d     ({config_request, status_acknowledge}),
    .q     ({config_request_core, status_acknowledge_core})
  );

  assign config_arrival = config_request_core && !config_acknowledge;

  always_ff @(posedge core_clock) begin
    if (!core_rst_n) begin
      config_acknowledge <= 1'b0;
    end else begin
      config_acknowledge <= config_request_core;
    end
  end

  // Reload requested from reset until the first set arrives
  always_ff @(posedge core_clock) begin
    if (!core_rst_n) begin
      reload_request <= 1'b1;
      config_valid   <= 1'b0;
    end else if (config_arrival) begin
      reload_request <= 1'b0;
      config_valid   <= 1'b1;
    end
  end

  always_ff @(posedge core_clock) begin
    if (!core_rst_n) begin
      config_update <= 1'b0;
    end else begin
      config_update <= config_arrival;
    end
  end

  always_ff @(posedge core_clock) begin
    if (!core_rst_n) begin
      llr_shift  <= CONFIG_RESET[3:0];
      slice_mask <= CONFIG_RESET[7:4];
    end else if (config_arrival) begin
      llr_shift  <= config_held[3:0];
      slice_mask <= config_held[7:4];
    end
  end

  // --------------------------------------------------------------------------
  // Status counters and snapshot transfer
  // --------------------------------------------------------------------------
  always_ff @(posedge core_clock) begin
    if (!core_rst_n) begin
      job_count <= '0;
    end else if (job_event) begin
      job_count <= job_count + 32'd1;
    end
  end

  always_ff @(posedge core_clock) begin
    if (!core_rst_n) begin
      symbol_number_core <= '0;
      symbol_count       <= '0;
    end else if (symbol_event) begin
      symbol_number_core <= symbol_number;
      symbol_count       <= symbol_count + 16'd1;
    end
  end

  // Request low for 31 cycles before each snapshot
  // The ring side can still copy the snapshot up to two ring_clk periods after
  // its last sample of a high request, also once a reset of either side has
  // cut the handshake short. The snapshot changes only after that time.
  always_ff @(posedge core_clock) begin
    if (!core_rst_n || status_request) begin
      status_quiet_count <= '0;
    end else if (!status_quiet) begin
      status_quiet_count <= status_quiet_count + 5'd1;
    end
  end

  assign status_quiet = &status_quiet_count;
  assign status_start = !status_request && !status_acknowledge_core && status_quiet;

  // Flags gathered since the last snapshot
  always_ff @(posedge core_clock) begin
    if (!core_rst_n) begin
      late_pending      <= 1'b0;
      malformed_pending <= 1'b0;
    end else begin
      late_pending      <= late_event || (late_pending && !status_start);
      malformed_pending <= malformed_event || (malformed_pending && !status_start);
    end
  end

  always_ff @(posedge core_clock) begin
    if (!core_rst_n) begin
      status_request <= 1'b0;
    end else if (status_start) begin
      status_request <= 1'b1;
    end else if (status_acknowledge_core) begin
      status_request <= 1'b0;
    end
  end

  // No reset, so that a core reset never changes the snapshot under a copy
  always_ff @(posedge core_clock) begin
    if (status_start) begin
      status_held        <= {malformed_pending, late_pending};
      job_count_held     <= job_count;
      symbol_number_held <= symbol_number_core;
      symbol_count_held  <= symbol_count;
    end
  end

endmodule
