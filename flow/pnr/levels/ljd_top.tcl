# ============================================================================
# ljd_top.tcl  Flow settings of the top
# ============================================================================

# ============================================================================
# Floorplan
# ============================================================================

set top_aspect         2.0
set row_margin         60.0
set slice_channel      12.0
set bank_channel       28.0
set store_channel      28.0
set stack_gap          0.96

# ============================================================================
# Power grid
# ============================================================================

set bump_pitch         48.0

# ============================================================================
# Placement and routing
# ============================================================================

set max_route_layer    M7
set place_density      0.40
set place_adjustment   0.25

# ============================================================================
# Clock tree and repair
# ============================================================================

# Each SRAM input needs 50 ps of hold, several buffers a pin. The top's own
# hold pass after the tree takes the place of hold repair, which spent over
# five minutes on its first of 1,901 endpoints (run T13).
set repair_hold         0
set hold_buffer_percent 40

# Setup repair on the global route's parasitics spent over ten minutes on its
# first move in run T13, at -486 ps. From run T14 the route misses by tens of
# ps and the top repairs it again.
set route_setup_repair  1

# Margins of the route stage's repairs, a percentage of the slew limit and ps
# of hold, for the change from route parasitics to extracted ones, with a
# larger one for paths from the input ports. Runs T16 to T18 lost 10 to 20 ps
# of hold from the route stage to the final extraction, most of it on port
# paths, and 8 pins passed the slew limit after a margin of 20%.
set route_slew_margin      30
set route_hold_margin      10
set route_port_hold_margin 30

# Setup that a port path keeps past its hold buffers. The 50 ps of the other
# rounds left m_llr_tready to u_llr_merge.queue_count[0]_reg and [1] without
# a buffer, with about 50 ps of setup at SS and 6 to 9 ps of hold missed at
# FF (runs T24 and T25), and setup moved by under 1 ps from the route stage
# to sign-off in run T25.
set route_port_setup_keep  15

# ============================================================================
# Detailed route and ECO
# ============================================================================

# Route on 14 threads, since eight iterations at 8 took 1 h 36 min (run T15)
set route_threads       14

# Hold margin of the routed ECO's buffers, on extracted parasitics
set eco_hold_margin     3
