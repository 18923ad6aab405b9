===============================================
Row-end straps and end register swaps (run T25)
===============================================

1 Result
========

Run T25 builds the top from its grid stage at commit ``4f36f81`` and runs the
top's part of ``make signoff`` on it. The synthesis, the floorplan and the
whole slice are those of runs T23 and T24, since their inputs are unchanged
and each stage's input hash matched. The slice's sign-off of run S10 stands,
and the top's sign-off read its report.

The VDD drop in func mode falls from 1.911% to 1.09%, and the ``ljd_top:ir``
row of ``signoff/pending`` has nothing left to cover. The route ended with no
violation after 1 h 20 min at a peak of 35.7 GB on 14 threads, and the top's
sign-off took 93 minutes. It ended in SIGNOFF FAIL, on that pending row
alone. Setup is met with +0.5 ps at SS. Hold misses on ``m_llr_tready`` to
``u_llr_merge.queue_count[0]_reg`` by 6.5 ps at FF and now by 3.2 ps at TT,
and the flat timing check misses setup by 7.3 ps at SS.

.. image:: img/ljd_top_route_t25.png
   :width: 700

::

    FAIL  ir           2 of 3 items passed, 3782 s
            fail pending/*: nothing fails under the pending row ljd_top:ir: remove the row
    OPEN  slack        59 of 63 items passed, 3539 s
            fail hold/func/TT: -0.002119 ns (at least 0), m_llr_tready to u_llr_merge.queue_count[0]_reg/D; 1 of 21417 endpoints miss
            fail hold/func/FF: -0.005617 ns (at least 0), m_llr_tready to u_llr_merge.queue_count[0]_reg/D; 2 of 21417 endpoints miss
            fail hold/capture/TT: -0.003247 ns (at least 0), m_llr_tready to u_llr_merge.queue_count[0]_reg/D; 1 of 21406 endpoints miss
            fail hold/capture/FF: -0.006517 ns (at least 0), m_llr_tready to u_llr_merge.queue_count[0]_reg/D; 2 of 21406 endpoints miss
    SIGNOFF FAIL ljd_top (not signed off): 26 passed; failed: ir; open: mutants, rtl, slack

The drop maps of func mode before and after the change are shown below, VDD
of run T24 first.

.. image:: img/ljd_top_ir_func_VDD_t24.png
   :width: 600

.. image:: img/ljd_top_ir_func_VDD_t25.png
   :width: 600

.. image:: img/ljd_top_ir_func_VSS_t25.png
   :width: 600

The drop maps of run T25 in shift mode follow, VDD first.

.. image:: img/ljd_top_ir_shift_VDD_t25.png
   :width: 600

.. image:: img/ljd_top_ir_shift_VSS_t25.png
   :width: 600

The eco stage's report reads as follows.

::

    Routed, extracted parasitics
    corner      setup WNS    setup TNS     hold WNS     hold TNS
    ss              -22.5        -22.9         -0.5         -0.5
    ff              193.6          0.0         -9.3        -55.3

    hold round 1: 42 endpoints miss, 14 cells swapped slower {u_llr_merge.queue_count\[0\]_reg} ...
    hold round 4: 2 endpoints miss, 0 cells swapped slower

    After the swaps
    corner      setup WNS    setup TNS     hold WNS     hold TNS
    ss                0.5          0.0          5.9          0.0
    ff              193.6          0.0         -6.3         -7.1

2 Causes
========

Run T24's worst VDD drop lay on the M1 and M2 rail at 230.85 um, whose east
end at 241.92 um borders the halo of bank 1. The drop along that rail rose
evenly from 218 um to the end, 11 mV over 23 um, so the rail was fed from
the west alone. The grid's VDD strap at 241.464 to 242.008 um overhangs the
row end by 0.09 um, and pdngen had given it M2 to M7 stacks on only 33 of the
155 rails in that channel. The row-end rule counted a strap that lay half
over the row as a feed, so the end got no pair of its own. The repeater
``wire9223`` at that end draws 27.2 uW, the most of the tree's 162 repeaters,
and its current ran through the whole rail.

The hold misses keep their cause, the narrow window that sign-off leaves a
port path (review V34). Probes of run T24's sign-off sessions read the three
``queue_count`` paths at FF and SS with other flavors swapped in. An RVT
SDFHx1 needs 3.0 ps less hold at FF than the LVT one and 11 ps more setup at
SS, while the three paths share their first three cells with the path to
``queue_count[2]_reg``, which had 20.8 ps of setup. The eco stage therefore
found no cell to swap on them and kept the end registers' flavor.

3 Changes
=========

The changes of the run are listed in the following table.

================================  ==============================  ================================================
Change                            Where                           Reason
================================  ==============================  ================================================
a strap counts for a row end      ``ljd_top_pdn.tcl``             a strap that overhangs the end keeps few stacks,
only over the whole row, a pair                                   the east end of the bank 0 channel got a pair at
beyond reach is left out                                          238.564 um
hold swaps try the end register   ``eco.tcl`` (commit             less hold at one endpoint for setup at that pin
first, with 15 ps of setup kept   ``4f36f81``, reverted in        alone
                                  ``ff54fcb``)
================================  ==============================  ================================================

The grid stage logged the following row ends.

::

    Row end west-456.462: no strap pair, the nearest clear place is 6.252 um inside
    Row end east-241.920: strap pair at 238.564 um

The VSS strap at the west end of 456.462 um overhangs it by 0.054 um and kept
its stacks on all 242 rails, so that end needs no pair.

4 Before and after
==================

The figures of runs T24 and T25 are compared in the following table.

==============================  ======================  ======================
Figure                          T24                     T25
==============================  ======================  ======================
IR drop, func, VDD              1.911%, fails           1.09%, at
                                                        ``delaybuf_83_clk``
IR drop, func, VSS              1.28%                   1.29%
IR drop, shift, VDD and VSS     0.24% and 0.28%         0.19% and 0.27%
Setup, SS                       +8.9 ps                 +0.5 ps
Hold, FF, func and capture      -7.9 and -8.8 ps,       -5.6 and -6.5 ps,
                                3 endpoints             2 endpoints
Hold, TT, func and capture      +1.8 and +0.7 ps        -2.1 and -3.2 ps
Route time and peak             1 h 11 min, 29.7 GB     1 h 20 min, 35.7 GB
Power, workload                 52.516 mW               52.518 mW
Idle power share                9.69%                   9.71%
Hold buffer area                3.15%                   3.06%
Cell area                       7,653.9 um2             7,644.3 um2
Flat setup, SS, func and        met                     -5.9 and -7.3 ps
capture
Flat hold, FF, func and         -4.2 and -5.0 ps        -1.2 and -1.0 ps,
capture                                                 ``queue_count[0]``
Clock budget, register skew     140.1 ps SS, 96.0 FF    138.9 ps SS, 95.8 FF
==============================  ======================  ======================

The unit checks passed as in run T24: the hold buffer area, the SLVT share
(9.4%), utilization and channels, the four-state netlist checks, the scan
simulation of both levels, the idle power share and the RTL proof. The shift
and window configurations passed.

5 What failed and what was not checked
======================================

The end register swaps gained 2.3 ps of hold at FF on ``queue_count[0]``,
took ``queue_count[1]`` to -0.2 ps and closed ``queue_count[2]``, but the eco stage loads SS and FF alone, and at TT
``queue_count[0]`` went from +0.7 ps to -3.2 ps in capture mode. The RVT flop
on ``queue_count[2]`` costs the 11 ps of setup that the probe read, and flat
timing, which reads the slices' netlists in place of their views, missed
setup there by 7.3 ps. A probe of the eco stage with TT loaded as a third
corner, and a hold round undone when the worst hold falls, swapped the same
cells on this run's routed database: hold at TT fell from -0.9 to -3.1 ps,
since FF set the worst hold throughout. The change therefore adds failing
items, and commit ``ff54fcb`` reverts it. A swap judged at every corner that
sign-off reads is the next attempt. This is the fifth attempt on these paths.

A probe of the eco stage's buffer session on run T24's routed database, with
15 ps of setup kept in place of 50, put 30 buffers on 30 pins. Its detailed
route worked through the whole top: the first iteration took 23 minutes on
6 threads and left 755 violations, at a peak of 26.7 GB, and the probe was
stopped. A second probe on this run's routed database put 40 buffers and was
stopped at 30% of that iteration, since sign-off ran beside it and the
machine had 2 GB left. Whether these buffers close the hold misses was not
measured.

The clock budget fails as in run T24. Its two extreme registers have room in
both directions: ``u_dispatcher.slice_clock_enable[0]_reg``, 85.5 ps after
the register mean at SS, has 89.7 ps of setup at its input and 342.0 ps at
the slice clock gate that it drives, and ``u_dispatcher.candidate[73]_reg``,
53.4 ps before it, has 376.7 ps (read on run T24's sign-off session). Why
the tree places them there was not traced.

Run T25 is no release run: it reused run T24's databases up to the floorplan
and the slice's sign-off of run S10 in a copy of that build folder, and ran
no ``make signoff`` from a clean checkout. The views other than the drop maps
were not written.
