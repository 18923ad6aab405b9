// ============================================================================
// ljd_crossing_tb  Held crossing data checked inside the top testbench
// ============================================================================
`timescale 1ns / 1ps

module ljd_crossing_tb;

  ljd_tb bench ();

  // Held word of one request and acknowledge crossing against the loads of
  // the side that captures it
  ljd_crossing_check #(.WIDTH(33), .NAME("slice 0 status")) slice0_check (
    .capture_clock (bench.dut.u_slice0.status_crossing.ring_clk),
    .load          (bench.dut.u_slice0.status_crossing.request_seen && !bench.dut.u_slice0.status_crossing.acknowledge),
    .held          (bench.dut.u_slice0.status_crossing.held)
  );

  ljd_crossing_check #(.WIDTH(33), .NAME("slice 1 status")) slice1_check (
    .capture_clock (bench.dut.u_slice1.status_crossing.ring_clk),
    .load          (bench.dut.u_slice1.status_crossing.request_seen && !bench.dut.u_slice1.status_crossing.acknowledge),
    .held          (bench.dut.u_slice1.status_crossing.held)
  );

  ljd_crossing_check #(.WIDTH(33), .NAME("slice 2 status")) slice2_check (
    .capture_clock (bench.dut.u_slice2.status_crossing.ring_clk),
    .load          (bench.dut.u_slice2.status_crossing.request_seen && !bench.dut.u_slice2.status_crossing.acknowledge),
    .held          (bench.dut.u_slice2.status_crossing.held)
  );

  ljd_crossing_check #(.WIDTH(33), .NAME("slice 3 status")) slice3_check (
    .capture_clock (bench.dut.u_slice3.status_crossing.ring_clk),
    .load          (bench.dut.u_slice3.status_crossing.request_seen && !bench.dut.u_slice3.status_crossing.acknowledge),
    .held          (bench.dut.u_slice3.status_crossing.held)
  );

  ljd_crossing_check #(.WIDTH(54), .NAME("top status snapshot")) snapshot_check (
    .capture_clock (bench.dut.u_config_crossing.ring_clock),
    .load          (bench.dut.u_config_crossing.status_arrival),
    .held          ({bench.dut.u_config_crossing.status_held, bench.dut.u_config_crossing.job_count_held,
                     bench.dut.u_config_crossing.symbol_number_held, bench.dut.u_config_crossing.symbol_count_held})
  );

  ljd_crossing_check #(.WIDTH(8), .NAME("CONTROL set")) control_check (
    .capture_clock (bench.dut.u_config_crossing.core_clock),
    .load          (bench.dut.u_config_crossing.config_arrival),
    .held          (bench.dut.u_config_crossing.config_held)
  );

endmodule

// A change of the held word within one core cycle of a load on the other
// side fails, before the load edge or after it
module ljd_crossing_check #(
  parameter int    WIDTH = 1,
  parameter string NAME  = ""
) (
  input logic             capture_clock,
  input logic             load,
  input logic [WIDTH-1:0] held
);

  realtime changed_ns  = -1.0e9;
  realtime captured_ns = -1.0e9;

  always @(held) begin
    changed_ns = $realtime;
    if (changed_ns - captured_ns < ljd_crossing_tb.bench.period_ns)
      ljd_crossing_tb.bench.fail($sformatf("%s crossing: held word changed %0.3f ns after the other side loaded it", NAME,
                            changed_ns - captured_ns));
  end

  always @(posedge capture_clock) begin
    if (load) begin
      captured_ns = $realtime;
      if (captured_ns - changed_ns < ljd_crossing_tb.bench.period_ns)
        ljd_crossing_tb.bench.fail($sformatf("%s crossing: the other side loaded the held word %0.3f ns after it changed", NAME,
                              captured_ns - changed_ns));
    end
  end

endmodule
