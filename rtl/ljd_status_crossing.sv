// ============================================================================
// ljd_status_crossing  Held status from core clock to ring clock
// ============================================================================
module ljd_status_crossing #(
  parameter int WIDTH = 33
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] data,
  input  logic             ring_clk,
  input  logic             ring_rst_n,
  output logic [WIDTH-1:0] value
);

  logic             request;
  logic             request_seen;
  logic             acknowledge;
  logic             acknowledge_seen;
  logic [4:0]       quiet_count;
  logic             quiet;
  logic             start;
  logic [WIDTH-1:0] held;

  // --------------------------------------------------------------------------
  // Core side
  // --------------------------------------------------------------------------
  // Four-phase handshake, repeated without end, so a ring reset alone is
  // followed by a fresh copy.
  ljd_sync #(.WIDTH(1)) acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  // Request low for 31 cycles before each load
  // The ring side can still copy the held word up to two ring_clk periods
  // after its last sample of a high request, also once a reset of either side
  // has cut the handshake short. The word changes only after that time.
  always_ff @(posedge clk) begin
    if (!rst_n || request) begin
      quiet_count <= '0;
    end else if (!quiet) begin
      quiet_count <= quiet_count + 5'd1;
    end
  end

  assign quiet = &quiet_count;
  assign start = !request && !acknowledge_seen && quiet;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (request && acknowledge_seen) begin
      request <= 1'b0;
    end
  end

  // No reset, so that a core reset never changes the word under a copy
  always_ff @(posedge clk) begin
    if (start) begin
      held <= data;
    end
  end

  // --------------------------------------------------------------------------
  // Ring side
  // --------------------------------------------------------------------------
  ljd_sync #(.WIDTH(1)) request_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      acknowledge <= 1'b0;
      value       <= '0;
    end else if (request_seen && !acknowledge) begin
      acknowledge <= 1'b1;
      value       <= held;
    end else if (!request_seen && acknowledge) begin
      acknowledge <= 1'b0;
    end
  end

endmodule
