==================
Release runs
==================

1 Runs
======

Release 1.0 is commit ``201abcd`` with run T23.

A release run is one ``make signoff`` from a clean checkout of the release
commit, with ``build/`` empty, followed by ``make views`` on its databases.
The release runs are listed in the following table.

=====  ===========  ============  ==========  ==========================================
Run    Commit       make signoff  Views       Outcome
=====  ===========  ============  ==========  ==========================================
T21    ``2a8dbb9``  4 h 11 min    not ended   slice SIGNOFF PASS (S9), top SIGNOFF OPEN
T23    ``201abcd``  5 h 22 min    VIEWS PASS  slice SIGNOFF PASS (S10), top SIGNOFF FAIL,
                                              on a pending row with nothing left to cover
T26    ``e6c0ef8``  5 h 9 min     VIEWS PASS  slice SIGNOFF PASS (S11), top SIGNOFF OPEN,
                                              on slack, mutants and rtl
T29    ``8877036``  not ended     not run     slice SIGNOFF FAIL (S12) on record and the
                                              rtl tool row, top misses setup and hold
T30    ``502d0f7``  4 h 7 min     VIEWS PASS  slice SIGNOFF OPEN (S13) on the rtl tool row,
                                              top SIGNOFF FAIL on clocks and record
T31    ``cd1d7fc``  2 h 22 min    VIEWS PASS  eco of T30's databases, slice SIGNOFF OPEN on the
                                              rtl tool row, top SIGNOFF OPEN on mutants,
                                              rtl and levels at ``00c9066``
=====  ===========  ============  ==========  ==========================================

2 Run T21
=========

Run T21 was the first ``make signoff`` to run end to end in one call. It
rebuilt both levels from the RTL and repeated runs S8 and T20 to the last
figure. The slice passed sign-off. The top ended in SIGNOFF OPEN, since
every failing item stood under its row in ``signoff/pending``, and
``signoff`` counts a run with pending items as open rather than passed.

The figures of run T21 are listed in the following table.

==============================  ==========================================
Figure                          T21
==============================  ==========================================
Setup, SS                       -2.3 ps, ``m_llr_tready`` to
                                ``u_llr_merge.queue_count[2]_reg``
Hold, FF                        -9.5 ps, ``m_llr_tready`` to
                                ``u_llr_merge.queue_count[0]_reg``
Electrical slew, SS             325.1 ps on 2 pins
Clock slew, TT                  86.6 ps on 50 pins
IR drop, func                   1.24% VDD, 1.31% VSS
Power, workload                 52.724 mW
Cell area                       7,634.3 um2
Own checks                      28 passed, 12 failed
==============================  ==========================================

The own checks that failed are the flat timing of top and slices together
(setup -18.6 ps at SS in func, hold -6.2 ps at FF in func, -42.3 ps at FF and
-20.9 ps at SS in shift) and the clock tree budget (register skew 92.5 ps at
FF, ``trps[1].u_low`` 8.5 ps behind the mean and slice 2 44.6 ps after it at
SS).

``make views`` was started on the run's databases and had not ended when the
machine that held them was replaced, so run T21 has no views, and its logs
are lost. The figures above were noted from its reports at the time.


3 Run T23
=========

Run T23 is the release run of version 1.0. It ran ``make signoff`` on a clean
checkout of commit ``201abcd``, which adds to run T21's commit the eco
stage's lookup of instances by their database names and the slice's sign-off
beside the top's layout. The slice's layout took 35 minutes, the top's 2 h 8
min, and the top's ``signoff run`` 84 minutes, while a probe of the eco
buffer session ran beside them for an hour (section 4).

.. image:: img/ljd_top_route_t23.png
   :width: 700

The slice passed sign-off with the figures of run S8 (run S10). The top's
stages up to the route repeated run T20 to the last figure, and the eco stage
now swapped registers as well. Its swaps closed the slew on the two pins at
SS, the shift mode's hold on ``u_re_ingress.accepted[9]_reg`` and part of the
port path's setup. Sign-off ended in SIGNOFF FAIL only because the
``ljd_top:electrical`` row of ``signoff/pending`` had nothing left to cover.
Every other failing item stood under its row.

::

    FAIL  electrical   19 of 20 items passed, 2599 s
            fail pending/*: nothing fails under the pending row ljd_top:electrical: remove the row
    OPEN  slack        59 of 63 items passed, 2602 s
            fail setup/capture/SS: -0.001585 ns (at least 0), m_llr_tready to u_llr_merge.queue_count[2]_reg/D; 1 of 21421 endpoints miss
            fail hold/capture/FF: -0.009524 ns (at least 0), m_llr_tready to u_llr_merge.queue_count[0]_reg/D; 3 of 21406 endpoints miss
    OPEN  clocks       19 of 24 items passed, 3864 s
            fail slew/func/TT: 86.602 ps (at most 60), u_ring_node.out_data[4]_reg/CLK; 50 of 9840 pins over
            fail port_skew/func/FF/clk: 0.05822 ns (at most 0.04715), u_core_reset_sync.second_reg/CLK at 0.42, mean 0.3618
    SIGNOFF FAIL ljd_top (not signed off): 25 passed; failed: electrical; open: mutants, rtl, slack, clocks

The eco stage's report reads as follows.

::

    hold round 1: 16 endpoints miss, 7 cells swapped slower input8854 {u_re_ingress.accepted\[9\]_reg} {u_crossbar.queue\[1820\]_reg} {u_re_ingress.queue\[63\]_reg} {u_re_ingress.queue\[12\]_reg}
    slew: 1 drivers over the limit, 1 swapped faster

    After the swaps
    corner      setup WNS    setup TNS     hold WNS     hold TNS
    ss                0.4          0.0          7.3          0.0
    ff              204.5          0.0        -23.2        -61.8

The figures of runs T21 and T23 are compared in the following table.

==============================  ======================  ======================
Figure                          T21                     T23
==============================  ======================  ======================
Setup, SS, func and capture     -0.9 and -2.3 ps        -0.2 and -1.6 ps
Hold, FF, func and capture      -8.6 and -9.5 ps,       -8.6 and -9.5 ps,
                                8 endpoints             3 endpoints
Hold, shift, FF                 -6.2 ps                 met
Electrical slew, SS             325.1 ps on 2 pins      met
Clock slew, TT                  86.6 ps on 50 pins      86.6 ps on 50 pins
Port skew, FF                   58.2 ps                 58.2 ps
IR drop, func, VDD and VSS      1.24% and 1.31%         1.24% and 1.31%
Power, workload                 52.724 mW               52.724 mW
Cell area                       7,634.3 um2             7,634.3 um2
Own checks that fail            flat timing, clock      flat timing, clock
                                budget                  budget
==============================  ======================  ======================

``make signoff`` ended with 24 steps passed and 13 failed: the top's
sign-off, the six runs of the own clock tree check on the top and the six of
flat timing. The hold buffer area (3.39%), the SLVT share (9.4%),
utilization and channels, the idle power share (9.70%), the four-state
netlist checks, the scan simulation of both levels and the RTL proof (14,053
of 14,053 points) passed. Flat timing misses setup by 18.6 ps at SS and hold
by 6.2 ps at FF on the port path from ``m_llr_tready``, and hold by 42.3 ps at
FF in shift mode inside the slices. The clock tree budget misses as in run
T21.

The remaining port path misses come from the 5% derate on clock paths that
the port registers do not share with the port budget's reference register.
On the tree stage's database of this run, the capture registers of
``m_llr_tready`` share the tree with that register only down to
``clkbuf_1_1_0_core_clock``, past which 340 and 445 ps of clock path at SS
are their own. Timed without the derate, the path to
``u_llr_merge.queue_count[2]_reg`` gains 82 ps of setup and 78 ps of hold at
SS and 46 ps of hold at FF (review V33).

4 Eco buffer probe
==================

A copy of run T23's routed database ran the eco stage with its hold buffer
session (``make build/ljd_top/9_eco.odb TOP_ECO_BUFFERS=1``). The session put
17 buffers at 17 of the 23 pins under 3 ps of hold, none of them on the paths
from ``m_llr_tready``, whose pins lack the setup slack that the session keeps.
Its route stopped as in run T20's probe, and each retry destroyed the named
net's wires and routed the whole top again, at 29 to 30 GB, about 11 minutes
an iteration.

::

    [INFO DRT-0199]   Number of violations = 508.
    [INFO DRT-0199]   Number of violations = 454.
    [ERROR DRT-1231] Pin u_re_buffer.banks\[2\].u_bank.u_macro/wd_in[7] does not have access point
    Pin u_re_buffer.banks\[2\].u_bank.u_macro/wd_in[7] has no access point, so the wires of net net6329 are routed again
    [INFO DRT-0199]   Number of violations = 962.
    [INFO DRT-0199]   Number of violations = 908.
    [ERROR DRT-1231] Pin u_llr_merge.combine\[17\]_reg/D does not have access point
    Pin u_llr_merge.combine\[17\]_reg/D has no access point, so the wires of net _25595_ are routed again
    [INFO DRT-0199]   Number of violations = 1416.

The violations after each retry's first iteration rose, and the probe was
stopped after an hour to leave the memory to the release run's sign-off. The
cause of the missing access points was not found. Destroying every signal
wire and routing from the kept guides was not tried.

5 Not checked
=============

``make views`` ran on the release run's databases in the same build folder,
the slice's views once the slice's sign-off had ended and the top's once its
``signoff run``, shift and window runs had ended, beside the own checks. It
wrote and checked all 36 views of both levels in under four minutes.

::

    CHAINS PASS ljd_slice: 4 chains, 3456 cells in the netlist, 80 crossings between gated subtrees
    VIEWS PASS build/views: 36 views of ljd_slice, ljd_top

The ``ljd_top:electrical`` row was removed from ``signoff/pending`` after the
run, and no ``signoff run`` has judged the top with the row removed. The eco
buffer probe was stopped before its route ended, so no sign-off judged its
buffers. The cause of DRT-1231 on pins that the buffers did not touch is not
known.


6 Run T26
=========

Run T26 ran ``make signoff`` on a clean checkout of commit ``e6c0ef8`` on a
new machine, with ``build/`` empty. The commit adds to run T25's flow one
change, which lets the route stage's port round buffer a port path while 15
ps of setup remain, where the other rounds keep 50 ps (review V38). The
slice's layout took 30 minutes and the top's 2 h 21 min, of which the
detailed route took 1 h 18 min over 7 iterations on 14 threads, at a peak of
33.4 GB, and ended with no violation. The top's ``signoff run`` took 71
minutes and its shift configuration 16.

.. image:: img/ljd_top_route_t26.png
   :width: 700

The slice passed sign-off with the figures of runs S8 and S10 (run S11). The
top ended in SIGNOFF OPEN, since every failing item stands under its row in
``signoff/pending``, and it is not signed off. Setup is met with +6.3 ps at
SS, and hold is met at SS, at TT and in shift mode. At FF, hold misses on
``m_llr_tready`` to ``u_llr_merge.queue_count[0]_reg`` by 6.5 ps in func and
7.4 ps in capture, where ``queue_count[2]_reg`` misses by 0.8 ps as well.

::

    OPEN  slack        61 of 63 items passed, 2210 s
            fail hold/func/FF: -0.006452 ns (at least 0), m_llr_tready to u_llr_merge.queue_count[0]_reg/D; 1 of 21417 endpoints miss
            fail hold/capture/FF: -0.007351 ns (at least 0), m_llr_tready to u_llr_merge.queue_count[0]_reg/D; 2 of 21406 endpoints miss
    PASS  ir           2 of 2 items passed, 3941 s
    PASS  routing      6 of 6 items passed, 4232 s
    SIGNOFF OPEN ljd_top (not signed off): 27 passed; open: mutants, rtl, slack; not applicable: lock, frozen, antenna, faults

The port round of the route stage put one buffer at ``queue_count[1]_reg``,
which then met hold, and none at ``queue_count[0]_reg``. The round's log on
the same tree (probe T27 below) reads these pins as follows.

::

    Round route-ports: u_llr_merge.queue_count[0]_reg/D    hold    -4.8 setup    34.4 buffers 1
    Round route-ports: u_llr_merge.queue_count[1]_reg/D    hold     0.1 setup    40.5 buffers 1
    Round route-ports: u_llr_merge.queue_count[2]_reg/D    hold     2.1 setup     2.1 buffers 0

With 15 ps kept and 25 ps a buffer, ``queue_count[0]_reg`` needed 40 ps of
setup at the route stage and had 34.4, while sign-off read 49.6 ps on that
path in run T24. The figures of runs T25 and T26 are compared in the
following table.

==============================  ======================  ======================
Figure                          T25                     T26
==============================  ======================  ======================
Setup, SS                       +0.5 ps                 +6.3 ps
Hold, FF, func and capture      -5.6 and -6.5 ps,       -6.5 and -7.4 ps,
                                2 endpoints             2 endpoints
Hold, TT, func and capture      -2.1 and -3.2 ps        +2.9 and +1.8 ps
Hold, shift, FF                 met                     +0.2 ps
IR drop, func, VDD and VSS      1.09% and 1.29%         1.09% and 1.30%
IR drop, shift, VDD and VSS     0.19% and 0.27%         0.19% and 0.28%
Power, workload                 52.518 mW               52.521 mW
Cell area                       7,644.3 um2             7,644.4 um2
Route time and peak             1 h 20 min, 35.7 GB     1 h 18 min, 33.4 GB
==============================  ======================  ======================

``make signoff`` took 5 h 9 min and ended with 29 steps passed and 8
failed: the six runs of the own clock tree check on the top and flat timing
at FF in func and capture. The hold buffer area (3.06%), the SLVT share
(9.4%), utilization and channels, the idle power share (9.71%), the
four-state netlist checks, the scan simulation of both levels and the RTL
proof passed. Flat timing meets setup in every mode (+2.6 ps at SS in
capture) and misses hold at FF by 2.1 ps in func and 4.4 ps in capture on
``queue_count[0]_reg``. The clock tree budget misses with 138.6 ps of
register skew at SS and 95.8 ps at FF. On run T26's tree stage database the
extreme registers lie in the ungated ``core_clock_regs`` tree, whose three
buffered levels stand within about 50 um of the clock multiplexer, so that
a leaf 135 um away arrives 178 ps after its level-3 buffer through five
repeaters (review V39). ``make views`` then ran on the run's databases in 10
minutes and wrote and checked all 36 views.

::

    PASS  top_rtl_equiv  961 s
    PASS  top_scan_sim  314 s
    FAIL  flat_timing_capture_FF  108 s
    29 passed, 8 failed
    VIEWS PASS build/views: 36 views of ljd_slice, ljd_top

7 Probe T27
===========

Probe T27 ran the route stage of commit ``2970b7f`` on a copy of run T26's
tree stage database, by hand. The commit keeps no setup on port paths past
their hold buffers, since sign-off reads these paths' setup about 15 ps
above the route stage. The port round then put one buffer at
``queue_count[0]_reg`` as well, and the stage ended at hold -2.1 ps at FF on
route parasitics, against -4.8 ps in run T26, with its worst pin now at an
estimate store memory input. ``queue_count[2]_reg``, with 2.1 ps of setup at
this stage, still got none.

::

    Round route-ports: 44 pins under 30 ps of hold, 43 with setup slack to spare
    Round route-ports: 66 buffers

    After repair
    corner      setup WNS    setup TNS     hold WNS     hold TNS
    ss                1.2          0.0         19.0          0.0
    ff              171.9          0.0         -2.1         -3.1

The probe's detailed route was started once run T26's route had ended, and
stopped after a few minutes to leave the cores and memory to run T26's
sign-off. No detailed route, extraction or sign-off has judged commit
``2970b7f``.

8 Probe T28
===========

Probe T28 ran the top's route, eco and finish stages of commit ``a5a2199``
by hand on a copy of run T26's tree stage database, and then ``signoff
run`` on the top with run S11's slice. The stages ahead of the global route
read nothing that changed after run T26, so their databases stand. The
commit makes two changes aimed at the two hold misses of run T26.

* The route stage's port round charges each BUFx2_ASAP7_75t_R 32 ps of
  setup, its delay at SS in the kit's table, in place of 25 ps, and keeps
  no setup past the buffers (commit ``2970b7f``).
* The eco stage swaps a cell to a slower flavor with 12 ps of setup at its
  output in place of 30 ps. One flavor step costs about 8 ps at SS, and the
  stage's extraction read sign-off's setup at SS to 0.1 ps in run T26, where
  ``queue_count[2]_reg`` had 18.3 ps of setup and missed hold by 0.8 ps.

.. image:: img/ljd_top_route_t28.png
   :width: 700

The global route repeats probe T27: one buffer at ``queue_count[0]_reg`` and
none at ``[2]``, hold at FF -2.1 ps on route parasitics. The detailed route
took 1 h 20 min over seven iterations, ended with no violation and peaked at
37.5 GB on 14 threads. The eco stage then slowed the shared input buffer
``input8854`` of the ``m_llr_tready`` paths from SLVT to RVT, and ended at
setup +3.8 ps at SS and hold -0.7 ps at FF on one endpoint.

::

    hold round 1: 38 endpoints miss, 5 cells swapped slower max_length9132 place8761 wire9138 input8854 max_length9269
    hold round 4: 1 endpoints miss, 0 cells swapped slower

    After the swaps
    corner      setup WNS    setup TNS     hold WNS     hold TNS
    ss                3.8          0.0          1.1          0.0
    ff              190.4          0.0         -0.7         -0.7

Sign-off ends with two misses under half a picosecond, both in capture
mode. The ``queue_count`` paths now meet hold, and ``[2]`` misses setup at
SS instead.

::

    OPEN  slack        61 of 63 items passed, 2923 s
        fail setup/capture/SS: -0.000357 ns (at least 0), m_llr_tready to u_llr_merge.queue_count[2]_reg/D
        fail hold/capture/FF: -5.9e-05 ns (at least 0), s_re_tdata[47] to u_re_ingress.edge_data[47]_reg/D
    PASS  routing      6 of 6 items passed, 5384 s
    SIGNOFF OPEN ljd_top (not signed off): 27 passed; open: mutants, rtl, slack; not applicable: lock, frozen, antenna, faults

The figures of both runs on these endpoints are compared in the following
table, from sign-off's slack tables in capture mode.

===================================================  ============  ============
Figure                                               T26           T28
===================================================  ============  ============
``queue_count[0]_reg`` hold, FF                      -7.4 ps       +6.4 ps
``queue_count[2]_reg`` hold, FF                      -0.8 ps       +1.7 ps
``queue_count[0]_reg`` setup, SS                     +45.4 ps      +1.0 ps
``queue_count[2]_reg`` setup, SS                     +16.9 ps      -0.4 ps
``edge_data[47]_reg`` hold, FF                       +2.1 ps       -0.06 ps
Worst setup, SS, func                                +6.3 ps       +1.1 ps
===================================================  ============  ============

As RVT, ``input8854`` takes 40.7 ps on the setup path at SS, against a table
delay of 19.0 ps for its SLVT flavor at 2.88 fF, and sign-off's port budget
reference register moved from ``u_config_crossing.symbol_count_held[2]_reg``
in run T26 to ``u_re_buffer.banks[2].u_bank.read_data[52]_reg``, a register at
the mean arrival. With the two changes together, ``queue_count[2]_reg`` keeps
about 1.3 ps between its hold at FF and its setup at SS, less than one flavor
step of any cell on its path. The eco stage read the worst setup at SS as +3.8
ps after its swaps, 4.2 ps above sign-off's capture mode on this path.
``edge_data[47]_reg`` lost 2.2 ps of hold at FF against run T26 on a path
whose three cells were RVT after the eco stage's swaps, and that stage, which
places no buffers, had nothing left to swap there.

Elsewhere sign-off reads as in run T26. drc, lvs, routing, electrical, IR drop
(1.09% VDD and 1.29% VSS in func) and power (52.52 mW) pass, and the mutants
and ``rtl`` rows stand as before. The own checks ran on the probe's final
database with sign-off's extraction. Flat timing meets hold at FF in every
mode (+0.6 ps, against -4.4 ps in run T26), meets shift mode, and misses setup
at SS by 13.6 ps in func and 15.0 ps in capture on ``m_llr_tready`` to
``queue_count[2]_reg``, against +2.6 ps in capture in run T26. The clock tree
budget misses as before, with 139.4 ps of register skew at SS and 96.5 ps at
FF. The hold buffer area is 3.06%. The probe is not a clean ``make signoff``,
its shift and window configurations, the scan simulation and the
RTL proof were not run on it, and run T26 stays the release run whose figures
the README's table gives.

9 Run T29
=========

Run T29 is ``make signoff`` on a clean checkout of commit ``8877036`` with
``build/`` empty, on a new machine. The commit holds the mended RTL of both
levels (review V41 to V44), the queue count select of the LLR merge unit
(commit ``5421163``), an eco stage that leaves clock-net repeaters at their
flavor (commit ``7cd8159``), and sign-off of IR drop and idle power at SS on
the workload's busy window (commit ``3153d84``, review V45). The slice's
layout took 38 minutes and the top's 2 h 58 min, of which the detailed route
took 1 h 29 min over six iterations at a peak of 31.1 GB and ended with no
violation. The shift and window configurations of the top ran by hand on the
run's databases beside the top's ``signoff run``, since the session could not
wait for the script to reach them.

.. image:: img/ljd_top_route_t29.png
   :width: 700

The slice met timing (setup +7.4 ps at SS, hold +4.1 ps at FF) and IR drop at
SS on the busy window (0.49% on VDD and 0.37% on VSS against 0.5%), and ended
in SIGNOFF FAIL on two checks. The ``record`` check failed on the moved
power (11.23 mW at SS on the busy window, recorded 8.87 mW over the whole run
at TT) and excepted endpoints, and commit ``e04e73c`` renews the record. The
``rtl`` check read every point of the slice as different from the RTL,
which review V47 and the pending row ``ljd_slice:rtl`` hold as a tool fault.

::

    FAIL  rtl          3 of 6 items passed, 660 s
            fail outputs: 152 of 152 outputs differ from the RTL: idle, result_kind, result_last, result_valid, ring_out_valid and 147 more
    FAIL  record       19 of 21 items passed, 0 s
            fail power_mw: 11.226, recorded as 8.8691 (within 0.177)

The check passes on the RTL of commit ``e013a48`` with its own netlist, on a
copy whose held status word has its reset back and on a copy without the
quiet wait. It fails on the design's netlist from the floorplan stage on, so
layout does not cause it. The following table lists the rtl check on the
slice's synthesized netlist for each variant of ``ljd_status_crossing``.

====================================================  ===========
Variant of the crossing                               rtl check
====================================================  ===========
as in ``e013a48`` (held word reset, no quiet wait)    PASS
held word reset, quiet wait                           PASS
held word without reset, no quiet wait                PASS
held word without reset, quiet wait (the design)      FAIL
as the design, quiet counter reset written apart      FAIL
====================================================  ===========

At the top the global route ended with no overflow, setup +6.5 ps at SS and
hold -10.9 ps at FF on route parasitics. The port round buffered
``queue_count[0]_reg`` and ``[1]`` and left ``[2]`` unbuffered with 12.7 ps
of setup, so the queue count select gained no setup on that register in the
placed design, where synthesis of the whole top kept seven cells between
``m_llr_tready`` and its D pin. The eco stage then swapped cells slower over
two rounds and undid a third that took setup below its level.

::

    Round route-ports: u_llr_merge.queue_count[0]_reg/D     hold   -16.3 setup    47.9 buffers 1
    Round route-ports: u_llr_merge.queue_count[2]_reg/D     hold    -8.6 setup    12.7 buffers 0
    hold round 3 undone, setup now 0.5 ps

    After the swaps
    corner      setup WNS    setup TNS     hold WNS     hold TNS
    ss                0.5          0.0        -10.0        -18.1
    ff              189.3          0.0         -8.5        -26.4

On the finish stage's extraction hold misses at SS on two port paths,
``s_re_tdata`` to ``u_re_ingress.edge_data[74]_reg`` (-10.0 ps) and ``[69]``,
and at FF on ``u_llr_merge.eligible_ready[0]_reg`` (-8.5 ps), ``[1]`` and
``[3]``, on ``queue_count[2]_reg`` (-4.1 ps) and on the same two
``edge_data`` registers.

The window runs at SS give 52.20 mW of standard-cell power busy and 9.33 mW
idle, top and four slices, 17.87% against 14%, where run T26 read 9.71% at
the typical corner. The idle top keeps its core clock tree running (2.84 mW of
clock power) and each gated slice leaks 1.05 mW. The shift configuration at
SS meets IR drop with 0.27% on VDD and 0.32% on VSS.

The top's ``signoff run`` had not ended when the session closed. Its log
reached the ``macros`` check after 1 h 34 min, and the checks after it did not
run. Up to there it failed ``clocks`` and ``mutants`` and left ``slack`` and
``rtl`` open under their rows. Every other check passed, among them drc, lvs,
routing, electrical, ir, power and gatesim.

::

    ERROR mutants      0 of 1 items passed, 346 s
            error run: the bench does not build: %Error: tb/ljd_crossing_tb.sv:13:31: Can't find definition of 'u_slice0' ...
    OPEN  slack        56 of 63 items passed, 4099 s
    FAIL  clocks       15 of 24 items passed, 5659 s
            fail port_skew/func/SS/clk: 0.063768 ns (at most 0.04715), u_re_ingress.edge_valid_reg/CLK at 0.6895, mean 0.6257; 1 of 280 port registers over
            fail slew/func/TT: 63.929 ps (at most 60), u_dispatcher.end_re[166]_reg/CLK; 13 of 9871 pins over

The mutants check flattens the design, where ``crossing_reset`` names the
slices by hierarchy, and commit ``03903f7`` moved that run to a script of its
own. The clock slew comes from the leaf net of ``clkbuf_3_2_0__19039_``, a
gated group of ``u_dispatcher.end_re``, whose 17 registers see 57 to 64 ps
behind a 12.7 ps driver slew. ``u_re_ingress.edge_valid_reg`` hangs on a leaf
behind three wire repeaters and runs 64 ps after the register mean at SS.

Setup misses at SS by 6.1 ps in func and 7.5 ps in
capture on ``m_llr_tready`` to a clock gate and to the three
``queue_count`` registers, and hold misses at FF by 8.5 ps in func, capture
and shift on ``u_crossbar.queue[290]_reg`` to
``u_llr_merge.eligible_ready[0]_reg`` (three endpoints), by 6.2 ps on
``scan_out[2]`` in shift mode, and at SS by 0.1 ps on ``s_re_tdata[74]`` in
capture. The eco stage had slowed the crossbar queue registers that start the
``eligible_ready`` paths, and undid its third round when setup fell below
its level. The clock gate ``_56747_`` takes its enable from ``m_llr_tready``
through four cells, with 67.7 ps of setup at SS, and its clock arrives 199 ps
before the port budget's reference register. IR drop at SS on the busy window
reads 1.51% on VDD and 1.78% on VSS against 1.9%.

::

    func/SS/setup.rpt    m_llr_tready to _56747_ (clock gating check)             -0.0061
    func/SS/setup.rpt    m_llr_tready to u_llr_merge.queue_count[0]_reg           -0.0056
    func/FF/hold.rpt     u_crossbar.queue[290]_reg to u_llr_merge.eligible_ready[0]_reg   -0.0085
    shift/FF/hold.rpt    u_config_crossing.symbol_number_ring[3]_reg to scan_out[2]       -0.0062
    capture/SS/hold.rpt  s_re_tdata[74] to u_re_ingress.edge_data[74]_reg        -0.0001
    VDD.log              Percentage drop  : 1.51 %
    VSS.log              Percentage drop  : 1.78 %

The figures of runs T26 and T29 are compared in the following table.

==============================  ======================  ======================
Figure                          T26                     T29
==============================  ======================  ======================
Setup, SS                       +6.3 ps                 -6.1 ps func,
                                                        -7.5 ps capture
Hold, FF                        -6.5 ps func,           -8.5 ps in every mode
                                -7.4 ps capture
IR drop, func, VDD and VSS      1.09% and 1.30%, TT,    1.51% and 1.78%, SS,
                                whole run               busy window
IR drop, shift, VDD and VSS     0.19% and 0.28%, TT     0.27% and 0.32%, SS
Idle power share                9.71%, TT               17.87%, SS
Cell area                       7,644.4 um2             7,677.4 um2 (eco
                                                        stage's report)
Route time and peak             1 h 18 min, 33.4 GB     1 h 29 min, 31.1 GB
==============================  ======================  ======================

Not run on run T29 in the session: the top's verdict and the checks after
``macros``, the own checks (clock tree budget, flat timing, SLVT share,
hold buffer area, utilization, four-state checks, scan simulation, RTL proof
and ``crossing_reset`` on the run's checkout) and ``make views``. The slice's
mutants check passed, with the crossing's quiet counter among the control
survivors, and ``crossing_reset`` fails with that counter's wait removed
(``assign quiet = 1'b1``), so that run catches it outside sign-off.

10 Run T30
==========

Run T30 is ``make signoff`` at commit ``502d0f7``. The commit holds the
repaired RTL of run T29 with the demapper units for a DMRS 3 dB above one data
layer (commit ``8e3c779``, review V46), the LLR merge queue count as one sum
again (commit ``96feb5f``), the route and eco stages of release run T26 (commit
``ec5dd4b``), and an eco stage for the slice (commit ``502d0f7``). The top's
synthesized netlist of commit ``01d62c5`` equals run T29's byte for byte
before the merge revert, so the demapper units reach only the slice.

The slice's stages up to the detailed route ran first in a sibling folder at
commit ``8e3c779``, whose slice inputs differ only in ``ljd_llr_merge.sv``,
which the slice does not read. They were copied into the run's empty build
folder, and make reran the slice's synthesis, got the same netlist byte for
byte and took the later stamps as current. The first start of ``make signoff``
was stopped after the slice's finish report read hold at FF at -4.6 ps on the
scan hop from ``demapper.queue[0][29]_reg`` to
``ctrl.coefficient_address[1]_reg/SI``, since no stage of the slice mended
hold on the routed database. Commit ``502d0f7`` runs the eco stage's
extraction and swaps at both levels, and the run started again.

.. image:: img/ljd_top_route_t30.png
   :width: 700

The slice (run S13) meets timing and IR drop, and ends in SIGNOFF OPEN with
only the ``rtl`` tool row open. The eco stage swapped the hop's start register
to RVT.

::

    hold round 1: 2 endpoints miss, 1 cells swapped slower {demapper.queue\[0\]\[29\]_reg}
    ss                12.7          0.0         21.7          0.0
    ff               242.0          0.0          0.1          0.0
    SIGNOFF OPEN ljd_slice (not signed off): 27 passed; open: rtl; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The top's layout took 2 h 22 min, of which the detailed route took 1 h 15 min
at a peak of 30.5 GB and ended with no violation. The global route ended with
no overflow, setup +0.3 ps at SS and hold -12.3 ps at FF on route parasitics.
The eco stage swapped two clock-net repeaters faster for setup and 14 cells
slower for hold over three rounds.

::

    setup round 1: 1 endpoints miss, 1 cells swapped faster max_length8799
    hold round 2: 9 endpoints miss, 7 cells swapped slower {u_crossbar.slice_load_data\[507\]_reg} ...
    After the swaps
    ss                 9.9          0.0          3.3          0.0
    ff               205.0          0.0         -8.5        -13.5

The finish stage's report reads setup +9.9 ps at SS and hold +0.3 ps at FF.
Sign-off reads the same setup and misses hold at FF on two endpoints, both
``m_llr_tready`` to ``u_llr_merge.queue_count``. Sign-off takes the port
budget's reference register at its own mean arrival, and its window on this
port is about 6 ps narrower than the flow's.

::

    fail hold/func/FF: -0.005207 ns (at least 0), m_llr_tready to u_llr_merge.queue_count[0]_reg/D; 2 of 21482 endpoints miss
    fail hold/capture/FF: -0.00608 ns (at least 0), m_llr_tready to u_llr_merge.queue_count[0]_reg/D; 2 of 21471 endpoints miss
    func/FF/hold.rpt     m_llr_tready to u_llr_merge.queue_count[1]_reg   -0.0017
    capture/FF/hold.rpt  m_llr_tready to u_llr_merge.queue_count[1]_reg   -0.0026

The window runs at SS give 51.77 mW of standard-cell power busy and 9.14 mW
idle, top and four slices, 17.66% against 14%. The shift configuration at SS
meets IR drop with 0.22% on VDD and 0.31% on VSS. The own checks pass for the
SLVT share (slice 21.7%, top 10.3%), hold buffer area (slice 1.16%, top
2.82%), utilization and channels, the four-state outputs of both levels, the
scan simulation through all 20 chains, the RTL proof (14,089 of 14,089
points) and ``crossing_reset``. The clock tree budget fails at the top with
184.7 ps of register skew at SS and 125.6 ps at FF, and slice 3 62.2 ps after
the register mean at SS. Flat timing meets setup in func at SS (+6.2 ps) and
shift mode, and misses hold at FF in func by 2.9 ps.

The top's ``signoff run`` took 1 h 40 min and ended in SIGNOFF FAIL. The
``clocks`` check failed on port skew of ``u_re_ingress.edge_valid_reg``, as in
run T29, while the clock slew at TT that run T29 missed is met. The ``record``
check failed on the power of the busy window at SS, which the record holds as
run T26's whole-run power at TT, and on three fewer excepted endpoints. The
``levels`` check is open on the slice's ``rtl`` tool row. IR drop at SS on
the busy window reads 1.05% on VDD and 1.73% on VSS against 1.9%, and drc,
lvs, routing, electrical and power pass. The three new rows of
``signoff/pending`` hold clocks, record and levels, and the record was not
renewed, since a ``--record`` run of the top repeats the whole sign-off.

::

    FAIL  clocks       18 of 24 items passed, 5415 s
            fail port_skew/func/SS/clk: 0.067285 ns (at most 0.04715), u_re_ingress.edge_valid_reg/CLK at 0.6727, mean 0.6055; 1 of 280 port registers over
    FAIL  record       19 of 21 items passed, 0 s
            fail excepted_endpoints: 1025, recorded as 1028 (within 0.02)
            fail power_mw: 65.514, recorded as 52.724 (within 1.05)
    SIGNOFF FAIL ljd_top (not signed off): 24 passed; failed: clocks, record; open: mutants, rtl, slack, levels; not applicable: lock, frozen, antenna, faults

The time of 4 h 7 min runs from the second start of ``make signoff`` to the
top's verdict. The script then ran the shift and window configurations and the
own checks again, which had already run by hand beside the top's sign-off on
the same databases and gave the figures above.

The figures of runs T26, T29 and T30 are compared in the following table.

==============================  ==================  ==================  ==================
Figure                          T26                 T29                 T30
==============================  ==================  ==================  ==================
Setup, SS                       +6.3 ps             -6.1 ps func,       +9.9 ps
                                                    -7.5 ps capture
Hold, FF                        -6.5 ps func,       -8.5 ps in every    -5.2 ps func,
                                -7.4 ps capture     mode                -6.1 ps capture
Hold endpoints missing at FF    queue_count[0],     eligible_ready[0],  queue_count[0],
                                queue_count[2]      [1] and [3]         queue_count[1]
Slice setup SS, hold FF         +24.3, +1.4 ps      +7.4, +4.1 ps       +15.7, +0.08 ps
Idle power share                9.71%, TT           17.87%, SS          17.66%, SS
Route time, peak memory          78 min, 33.4 GB     89 min, 31.1 GB     75 min, 30.5 GB
==============================  ==================  ==================  ==================


11 Run T31
==========

Run T31 is an ECO of run T30's layout. ``make signoff`` ran at commit
``cd1d7fc`` in a build folder that held run T30's databases of both levels.
The slice's stages and the top's stages up to the detailed route were
current, so make reran the top's eco stage, its finish and GDS, and every
sign-off run and own check. The slice's databases are those of run S13.

Run T30's sign-off missed hold at FF on ``m_llr_tready`` into
``u_llr_merge.queue_count[0]_reg`` and ``queue_count[1]_reg``, and the port
window at SS on ``u_re_ingress.edge_valid_reg``. Sign-off times a port path
from the register nearest the mean clock arrival of one corner and gives the
shared part of the tree no reconvergence credit on it. The flow times both
corners in one session and picks another reference register, so its finish
report read hold +0.3 ps at FF where sign-off read -5.2 ps. The capture
registers hang on ``clkbuf_leaf_11_data_clock_regs``, and their data paths
are RVT from the input buffer's load onwards, so no flavor swap on the data
side was left. ``edge_valid_reg`` hangs behind four repeaters of the ungated
``core_clock_regs`` tree, 67.3 ps after the mean at SS.

A probe ran sign-off's own timing script of run T30 for func at each corner,
one corner a session, on run T30's final database and extraction, with flavor
swaps made right after the database was read. Slowing the three data cells
that are not RVT (``input8457``, ``_56444_`` and ``_56447_``) left
``queue_count[0]_reg`` at -0.5 ps of hold at FF and took setup at SS to
-0.4 ps on ``queue_count[2]_reg``. SLVT clock buffers above the registers
served both misses. The first set below, six levels above ``edge_valid_reg``
and three above the queue count registers, reached the port window with
0.5 ps to spare at SS and left ``queue_count[0]_reg`` at 0.0 ps. One more
level above ``edge_valid_reg`` and two more above the queue count registers
gave the figures of the second set.

The probe's figures are compared in the following table.

========================================  ==========  ==========  ==========
Probe on run T30's database, func         no swaps    6 and 3     7 and 5
                                                      levels      levels
========================================  ==========  ==========  ==========
Hold at FF, ``queue_count[0]_reg``        -5.2 ps     0.0 ps      +3.6 ps
Hold at FF, ``queue_count[1]_reg``        -1.7 ps     +3.5 ps     +7.1 ps
Worst hold at FF                          -5.2 ps     0.0 ps      +0.7 ps
Worst setup at SS                         +9.9 ps     +9.9 ps     +7.4 ps
``edge_valid_reg`` after the mean, SS     67.3 ps     46.7 ps     43.6 ps
``edge_valid_reg`` after the mean, TT     58.2 ps     45.5 ps     43.7 ps
``edge_valid_reg`` after the mean, FF     52.9 ps     45.8 ps     44.8 ps
========================================  ==========  ==========  ==========

Commit ``cd1d7fc`` adds a third session to the top's eco stage
(``flow/pnr/eco_port_clock.tcl``), which swaps five buffer levels above the
two queue count registers and seven above ``edge_valid_reg`` to SLVT. Delay
chains, clock gates and the multiplexer keep their flavor. It swapped 11
buffers, as in the probe's second set, since ``wire8725`` was SLVT already.

::

    Port registers after the clock swaps, ps after the mean
      u_llr_merge.queue_count[0]_reg     ss  -18.3   ff    0.2
      u_llr_merge.queue_count[1]_reg     ss  -18.1   ff    0.4
      u_re_ingress.edge_valid_reg        ss   43.6   ff   44.8
    After the clock swaps
    corner      setup WNS    setup TNS     hold WNS     hold TNS
    ss               -1.1         -1.1         10.0          0.0
    ff              191.7          0.0          0.3          0.0

The flow's session reads setup -1.1 ps at SS on ``queue_count[2]_reg`` from
its own reference register, where sign-off reads +7.4 ps in func and +6.0 ps
in capture. The layout picture of the final database equals run T30's pixel
for pixel (``compare -metric AE`` reads 0), since a flavor swap changes only
the implant, so ``img/ljd_top_route_t30.png`` stands for both runs.

The top's ``signoff run`` in ``make signoff`` took 1 h 46 min and met every
timing, clock, IR and layout check. It ended in SIGNOFF FAIL because the
pending rows of ``slack``, ``clocks`` and ``record`` stood over nothing, and
wrote the run's figures to ``runs/signoff.csv``. Commit ``00c9066`` takes the
three rows out, and a second ``signoff run`` of the top at that commit, on
the same databases and with ``--record``, gave the verdict.

::

    FAIL  slack        63 of 64 items passed, 2659 s
            fail pending/*: nothing fails under the pending row ljd_top:slack: remove the row
    FAIL  clocks       24 of 25 items passed, 4250 s
            fail pending/*: nothing fails under the pending row ljd_top:clocks: remove the row
    PASS  ir           2 of 2 items passed, 4594 s
    PASS  drc          3 of 3 items passed, 6373 s
    SIGNOFF FAIL ljd_top (not signed off): 24 passed; failed: slack, clocks, record; open: mutants, rtl, levels; not applicable: lock, frozen, antenna, faults

The second run took 1 h 40 min.

::

    PASS  slack        63 of 63 items passed, 2898 s
    PASS  clocks       24 of 24 items passed, 4581 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN ljd_top (not signed off): 26 passed; open: mutants, rtl, levels; not applicable: lock, frozen, antenna, faults, record

Setup at SS is least on ``m_llr_tready`` to ``queue_count[2]_reg``, which
keeps its leaf, and hold at FF on the crossbar's load registers into slice 3,
whose launch clock the swap of ``clkbuf_0_data_clock_regs`` moved earlier.

::

    capture/SS setup  0.006017  u_llr_merge.queue_count[2]_reg/D  from m_llr_tready
    func/FF hold      0.000729  u_dispatcher.issue_shift[2]_reg/D  from u_config_crossing.llr_shift[2]_reg
    capture/FF hold   0.002750  u_llr_merge.queue_count[0]_reg/D  from m_llr_tready
    capture/FF hold   0.000269  u_slice3/load_data[104]  from u_crossbar.slice_load_data[488]_reg

IR drop at SS on the busy window reads 1.05% on VDD at
``clkbuf_1_0_0_data_clock`` and 1.73% on VSS at ``u_slice2``, as in run T30.
The shift configuration reads 0.22% and 0.31%. The window runs give 51.80 mW
of standard-cell power busy and 9.16 mW idle, 17.68% against 14%. In the idle
top's 4.99 mW the clock tree's buffers and gates draw 2.5 mW, the clock pins
of the flops 1.5 mW and leakage 1.0 mW. The own checks ran by hand beside the
sign-off on the same databases, and ``make signoff`` ran them again after the
top's verdict. The SLVT share (slice 21.7%, top 10.3%), the hold buffer area
(slice 1.16%, top 2.82%), utilization and channels, the four-state outputs of
both levels, the scan simulation through all 20 chains, the RTL proof (14,089
of 14,089 points) and ``crossing_reset`` pass. The clock tree budget misses at
the top with 176.6 ps of register skew at SS and 120.1 ps at FF, and slice 3
62.8 ps after the register mean at SS. Flat timing misses setup at SS by 6.1
ps in func and 5.7 ps in capture on ``queue_count[2]_reg`` and hold at FF by
1.2 ps in func and 2.0 ps in capture on
``u_crossbar.slice_load_data[482]_reg`` to ``u_slice3/load_data_in[98]_reg``.
``make views`` wrote and checked all 36 views (``VIEWS PASS build/views: 36
views of ljd_slice, ljd_top``).

The figures of runs T26, T30 and T31 are compared in the following table.

==============================  ==================  ==================  ==================
Figure                          T26                 T30                 T31
==============================  ==================  ==================  ==================
Setup, SS                       +6.3 ps             +9.9 ps             +6.0 ps capture,
                                                                        +7.4 ps func
Hold, FF                        -6.5 ps func,       -5.2 ps func,       +0.73 ps func,
                                -7.4 ps capture     -6.1 ps capture     +0.27 ps capture
Hold endpoints missing at FF    queue_count[0],     queue_count[0],     none
                                queue_count[2]      queue_count[1]
Port window at SS               met                 67.3 ps             43.6 ps
                                                    (edge_valid_reg)    (edge_valid_reg)
Flat setup SS, hold FF          met, -4.4 ps        +6.2 ps, -2.9 ps    -6.1 ps, -2.0 ps
Clock tree register skew, SS    138.6 ps            184.7 ps            176.6 ps
Idle power share                9.71%, TT           17.66%, SS          17.68%, SS
==============================  ==================  ==================  ==================

Setup at SS is 0.3 ps below run T26's, and flat setup now misses on
``queue_count[2]_reg``, since flat timing takes its reference register from a
mean that holds the slices' registers too. The flow's own reference register
still differs from sign-off's, so the eco stage cannot tell the port paths'
margins by itself. The registers and levels of the clock swaps were chosen
from the probe on sign-off's scripts, and a later layout with other clock
paths needs the probe again. The idle power share, the clock tree budget and
flat timing stay open in ``signoff/pending`` with the causes given there. The
probe's scripts are copies of sign-off's own timing script with the swaps
added, kept outside the repository, and they timed func mode alone.
