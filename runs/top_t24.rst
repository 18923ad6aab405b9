=====================================================
Port register chains and tree repeaters (run T24)
=====================================================

1 Result
========

Run T24 builds the top from its tree stage at commit ``f35fe39`` and runs the
top's part of ``make signoff`` on it. The stages up to detailed placement and
the whole slice are those of run T23, since their inputs are unchanged and
each stage's input hash matched. The slice's sign-off of run S10 stands, and
the top's sign-off read its report.

The route ended with no violation after 1 h 11 min at a peak of 29.7 GB on
14 threads, and the top's sign-off took 81 minutes. It ended in SIGNOFF FAIL.
Clock slew at TT and the port skew are met at every corner, so the
``ljd_top:clocks`` row of ``signoff/pending`` had nothing left to cover, and
setup is met with +8.9 ps at SS. Hold at FF still misses on the three paths
from ``m_llr_tready``, by 7.9 ps in func and 8.8 ps in capture. IR drop on
VDD in func mode fails by 0.011 points, 1.911% against 1.9%, at a tree
repeater on the spot of run T23's worst drop.

.. image:: img/ljd_top_route_t24.png
   :width: 700

::

    FAIL  ir           1 of 2 items passed, 3176 s
            fail drop/VDD: 1.9113 % (at most 1.9), 13.4 mV at wire9223 (241.326, 230.85)
    OPEN  slack        61 of 63 items passed, 3482 s
            fail hold/func/FF: -0.007902 ns (at least 0), m_llr_tready to u_llr_merge.queue_count[0]_reg/D; 3 of 21417 endpoints miss
            fail hold/capture/FF: -0.008802 ns (at least 0), m_llr_tready to u_llr_merge.queue_count[0]_reg/D; 3 of 21406 endpoints miss
    FAIL  clocks       24 of 25 items passed, 4559 s
            fail pending/*: nothing fails under the pending row ljd_top:clocks: remove the row
    SIGNOFF FAIL ljd_top (not signed off): 25 passed; failed: ir, clocks; open: mutants, rtl, slack

The eco stage's report reads as follows.

::

    Routed, extracted parasitics
    corner      setup WNS    setup TNS     hold WNS     hold TNS
    ss               -8.8        -10.9          3.4          0.0
    ff              196.0          0.0        -10.5        -40.6

    After the swaps
    corner      setup WNS    setup TNS     hold WNS     hold TNS
    ss                8.9          0.0          3.4          0.0
    ff              196.0          0.0        -10.5        -18.8

The run's steps were those of ``flow/ci/signoff.sh`` for the top, started by
hand in three lanes once the top's GDS was written, since the slice needed no
new run. The shift and window configurations and the unit checks ran beside
the top's sign-off, and the clock tree checks and flat timing after it.

2 Causes
========

Sign-off times each port path from a reference register near the register
mean, and the report of every port path of run T23 shows no reconvergence
credit between that register's clock path and the capture register's. The
5% derate therefore takes about a tenth of the mean insertion from each port
path's window, 63 ps at SS, however much tree the two registers share, and
the next attempt named by review V33 would have gained nothing. What the
tree decides is each port register's own offset from the mean. On run T23's
tree stage these offsets ran from -3.0 to +40.3 ps at SS and from -1.1 to
+48.7 ps at FF, and the capture registers of ``m_llr_tready`` ran late at FF
behind a 70 ps wire into ``clkbuf_leaf_18_data_clock_regs``. Wire delay is
the same in every corner while cell delay scales, so a branch with much wire
is early at SS and late at FF against the mean, which narrows its port
paths from both sides (review V34).

Run T22 took the wire out with repeaters on every clock net over 60 um, but
left the port registers where the repeaters moved them, up to 66 ps early at
SS. This run adds a pass that puts a chain ahead of each leaf or gate whose
port registers run early, chosen at SS and FF together. Its first version ran
ahead of the SRAM branches, and on that tree the offsets at SS ended about
40 ps below where the pass had left them (-48.9 to +33.6 ps), so the pass now
runs after the branches. The tree of commit ``5e31f4d`` then showed a second
fault. ``repair_clock_nets`` gives its repeaters BUFx4f to BUFx16f masters of
several flavors, while the walks of the gate chains and of the SRAM branches
pass BUFx12f tree buffers alone. Only 5 gates got a chain, against 55 in run
T23, and the SRAM branches tapped the root of their subtree with up to 14
delay buffers at a memory's clock pin, beside the spot of run T23's worst VDD
drop at (241.7, 231.4) um. At commit ``f35fe39`` each repeater takes the tree
buffer's master.

The tree stage reads the SDC once, right after the leaf split, so its repair
counts port delays from the register that was nearest the mean at that time.
On this run's tree its repair read +0.4 ps of setup at SS, and a fresh session
on its database read -7.4 ps. The global route stage reads the SDC afresh and
repairs against the current mean (review V35).

3 Changes
=========

The changes of the run are listed in the following table.

================================  ============================  ================================================
Change                            Where                         Reason
================================  ============================  ================================================
repeaters on tree nets over       ``ljd_top_after_tree.tcl``    parent nets of split leaves up to 234 um,
60 um, with the tree buffer's                                   50 register clock pins over 60 ps at TT
master
chains at the ring                ``ljd_top_after_tree.tcl``    ``ring_clk`` 61 to 105 ps ahead of ``clk`` in
multiplexers' shift inputs                                      shift mode (review V31)
port register chains after the    ``ljd_top_tree_hold.tcl``     port registers off the mean at SS and FF
SRAM branches                                                   (review V34)
================================  ============================  ================================================

4 Before and after
==================

The tree stage was judged with one corner loaded a session, as sign-off
loads them, on placement parasitics. Offsets are those of the 281 port
registers from the register mean of ``clk``.

==================================  ==================  ==================  ==================
Tree stage figure                   T23                 ``5e31f4d``         T24
==================================  ==================  ==================  ==================
Port register offsets, SS           -3.0 to +40.3 ps    -13.9 to +25.3 ps   -2.2 to +40.5 ps
Port register offsets, FF           -1.1 to +48.7 ps    -11.3 to +30.4 ps   -0.3 to +34.2 ps
Port register offsets, TT           -1.2 to +43.6 ps    -8.4 to +29.1 ps    +0.1 to +36.3 ps
Register clock pins over 60 ps, TT  50                  0                   0
SRAM branch delay buffers           6                   88                  4
Gates with a chain, buffers         55, 110             5, 11               38, 70
Hold buffers of the tree stage      1,152               2,598               1,546
Global route setup, SS              +0.9 ps             +0.5 ps             +2.2 ps
Global route hold, SS and FF        -2.0 and -25.6 ps   -18.6 and -18.3 ps  +10.6 and -5.5 ps
Global route hold buffer area       3.39%               4.11%               3.15%
==================================  ==================  ==================  ==================

The four slice clock pins read 69 ps at TT on both trees of this run. The
slew check counts the 9,840 register clock pins, and the slices' pins are
not among them.

The figures of runs T23 and T24 are compared in the following table.

==============================  ======================  ======================
Figure                          T23                     T24
==============================  ======================  ======================
Setup, SS, func and capture     -0.2 and -1.6 ps        +8.9 ps
Hold, FF, func and capture      -8.6 and -9.5 ps,       -7.9 and -8.8 ps,
                                3 endpoints             3 endpoints
Clock slew, TT                  86.6 ps on 50 pins      met
Port skew, FF                   58.2 ps                 met
IR drop, func, VDD              1.24%                   1.911%, fails
IR drop, shift                  0.32%                   0.28%
Power, workload                 52.724 mW               52.516 mW
Idle power share                9.70%                   9.69%
Hold buffer area                3.39%                   3.15%
Cell area                       7,634.3 um2             7,653.9 um2
Flat setup, SS                  -18.6 ps                met
Flat hold, FF, func and         -5.2 and -6.2 ps        -4.2 and -5.0 ps
capture
Flat hold, shift, FF and SS     -42.3 and -20.9 ps      met
Clock budget, register skew     86.4 ps SS, 92.5 FF     140.1 ps SS, 96.0 FF
==============================  ======================  ======================

The unit checks passed as in run T23: the hold buffer area, the SLVT share
(9.4%), utilization and channels, the four-state netlist checks, the scan
simulation of both levels, the idle power share and the RTL proof, which read
the same synthesized netlist as run T23. The shift and window configurations
passed.

5 What failed and what was not checked
======================================

The hold misses on ``m_llr_tready`` keep their cause. At FF the capture
registers run 34.5 ps behind the reference register nominally, and the
derate adds about 37 ps, while the port's minimum input delay is 0. Setup
has 8.9 ps to spare at SS, too little for a hold buffer on these paths, and
the eco stage's buffer session stays off.

The VDD drop lies at ``wire9223``, one of the 162 repeaters, in the north row
of memories where runs T22 and T23 had their worst drop as well. Which share
of the drop the repeaters' current takes, against the hold buffers and delay
chains around them, was not examined, and no drop map of this run was drawn,
since ``make views`` was not run on it. The clock tree budget's wider register
skew was not traced to its registers. The endpoints of the flat hold misses
at FF were not read. The tree stage's own repair still times port paths from
a stale reference register (review V35).

Run T24 is no release run: it reused run T23's databases up to detailed
placement and the slice's sign-off of run S10 in a copy of that build folder,
and ran no ``make signoff`` from a clean checkout. The views were not written.
