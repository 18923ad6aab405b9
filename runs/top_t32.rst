======================================================
Top tree levels spread over their loads (run T32)
======================================================

1 Cause
=======

Run T30's ungated ``core_clock_regs`` registers spread over 184.7 ps at SS,
against 138.6 ps in release run T26 and a budget of 90 ps. The machine was
new, so the session rebuilt both levels at commit ``ade32cf``, the RTL and
flow of runs T30 and T31. The slice's rebuild (run S14) gave run S13's
figures in its reports and sign-off. The own clock tree check on the top's
tree stage database,
with placement parasitics, then showed three causes.

* The tree builder leaves every level buffer of a tree within a few tens of
  microns of its root. A far leaf hangs on a long repeated wire, and a leaf
  beside the root on a short one. ``clkbuf_3_0_0_core_clock_regs`` stood at
  (300, 197) um and drove a leaf at (140, 129) um through five repeaters.
* The four latest registers were ``u_dispatcher.slice_clock_enable[0..3]_reg``,
  which the tree stage moved beside the slices' root gates. Each hung alone on
  a leaf of the ungated tree, slice 0's 130.9 ps after the register mean at
  SS. Without them the tree spanned about 141 ps.
* Each slice's clock leaves its multiplexer beside the clock unit and runs to
  the slice's root gate on repeated wire. Slice 3's runs 220 um through six
  repeaters, the longest of the four.

The T26 database is gone, so the 46 ps between runs T26 and T30 was not traced
register by register. With the levels at the root, the latest arrival follows
the distance from the root to the farthest lone register, and the earliest
follows the registers beside the root. The RTL repairs moved the core's
placement, and no step of the tree stage balanced the two ends.

2 Fix
=====

Commit ``2415ba2`` changes the top's tree steps in ``flow/pnr/levels/``. The
slice's stages read none of these files.

* The enable registers stay among the core registers. The slice gates' enable
  paths keep 127 ps of setup at SS or more on the tree stage's estimate.
* Each level buffer moves to the centre of its loads, deepest level first,
  before the repeaters are placed, so that a leaf's path runs out along
  shared branches.
* Each leaf whose first register runs more than 35 ps ahead of the register
  mean of ``clk`` gets a chain of tree buffers. 118 buffers went ahead of 77
  leaves.
* Each SRAM branch left more than half a stage ahead of its target gets
  buffers ahead of its last buffer. Five branches got one each.
* The eco stage no longer runs ``flow/pnr/eco_port_clock.tcl``, whose swaps
  were chosen on run T30's tree.

Four trials of the tree stage ran on the same detail placement, each in a
folder of its own on eight threads. The figures of the own clock tree check
in func mode with placement parasitics are compared in the following table.

==============================  ============  ============  ============  ============  ============
Figure                          ``ade32cf``   A             B             C             D, commit
==============================  ============  ============  ============  ============  ============
Register skew, SS               193.4 ps      168.7 ps      168.7 ps      112.1 ps      112.1 ps
Register skew, FF               131.6 ps      102.0 ps      102.0 ps      73.1 ps       73.1 ps
Slices from the mean, SS        -10.7 to      -12.4 to      -7.6 to       -12.7 to      -12.7 to
                                +37.5 ps      -2.1 ps       +39.3 ps      -2.4 ps       -2.4 ps
Memories from the mean, SS      -55.3 to      -57.5 to      -57.4 to      -63.5 to      -46.3 to
                                -31.2 ps      -38.3 ps      -38.3 ps      -11.4 ps      -11.4 ps
==============================  ============  ============  ============  ============  ============

Trial A moved the level buffers and left the enable registers in place.
Trial B also moved each slice's multiplexer beside its gate. The register
mean then ran 60 ps later, since the tree of ``clk`` balanced its five sinks
across the die, and slice 2 got no delay chain. It was dropped. Trial C added
the early leaf chains, and trial D the SRAM trim, which brought
``u_llr_merge.u_high.u_macro`` back from -63.2 ps. The tree's clock power at
SS with the tool's default activity rose from 5.61 to 5.85 mW, with 2,327 tree
buffers against 2,184.

3 Layout
========

Run T32 lays out commit ``2415ba2`` from trial D's tree stage database, which
the committed scripts wrote on the same inputs and thread count. make took
its stamp as current and ran the global route, detailed route, eco, finish
and GDS. The detailed route took 1 h 35 min on 14 threads and ended with no
violation after four iterations.

.. image:: img/ljd_top_route_t32.png
   :width: 700

The global route ended with no overflow, setup -18.8 ps at SS on
``s_re_tvalid`` to ``u_re_ingress.ready_reg`` and hold -11.9 ps at FF. The
eco stage's extraction read setup +6.0 ps at SS and hold -7.0 ps at FF on 25
endpoints. Its hold round swapped 11 cells slower, took setup below zero and
was undone, so the finish reads the same.

::

    hold round 1: 25 endpoints miss, 11 cells swapped slower {u_llr_merge.granted\[57\]_reg} ...
    hold round 1 undone, setup now 6.0 ps
    ss                6.0          0.0          6.2          0.0
    ff              191.6          0.0         -7.0        -33.8
    hold buffer area               5.00 %

The worst hold path runs from ``u_llr_merge.granted[57]_reg`` to
``u_llr_merge.u_high.u_macro/wd_in[11]``, which needs 50 ps of hold. The
SRAM trim put one buffer (``clkdelay_129_0``) on this memory's branch when
the tree stage's estimate placed it at -63.2 ps. With the finish stage's
extraction the memory's clock arrives 5 ps before the register mean at FF,
about 40 ps later than that estimate, so the trim cost the inputs' hold.

4 Clock tree and flat timing
============================

The own clock tree check and flat timing ran on the final database with the
finish stage's extraction, which equals sign-off's in ASAP7. Flat timing read
the top's netlist and SPEF from the finish and the slice's from the slice's
sign-off. The figures are compared with those of runs T26 and T31 in the
following table.

================================  ===============  ===============  ===============
Figure                            T26              T31              T32
================================  ===============  ===============  ===============
Register skew, SS                 138.6 ps         176.6 ps         116.1 ps
Register skew, FF                 95.8 ps          120.1 ps         76.9 ps
Slice 3 after the mean, SS        46.3 ps          62.8 ps          22.6 ps
Memories from the mean, SS        in window        in window        -47.8 to -4.4 ps
Flat setup, SS                    met, +2.6 ps     -6.1 ps func,    +6.0 ps func
                                  capture          -5.7 ps capture  and capture
Flat hold, FF                     -2.1 ps func,    -1.2 ps func,    -7.0 ps in
                                  -4.4 ps capture  -2.0 ps capture  every mode
================================  ===============  ===============  ===============

::

    FAIL  func/SS/clk/register_skew  116.1 ps over 9673 registers, -43.4 to 72.7 ps around a mean of 711.8 ps, budget 90 ps
    PASS  func/FF/clk/register_skew  76.9 ps over 9673 registers, -32.3 to 44.6 ps around a mean of 423.0 ps, budget 90 ps
    PASS  func/SS/clk/slices  4 slices at +8.0, +18.0, +14.7, +22.6 ps from the register mean with 229.3 ps inside, window -40 to 40 ps
    PASS  func/SS/clk/memories  10 memories at -47.8 to -4.4 ps from the register mean, window -60 to 0 ps
    PASS  setup/func/SS  worst slack 6.0 ps
    FAIL  hold/func/FF  worst slack -7.0 ps

The four clock tree rows are within run T26's figures, and the register
skew meets the budget of 90 ps at FF and misses it at SS. Flat setup at SS is met
in every mode. Flat hold at FF misses by 7.0 ps in every mode on the SRAM
input path above, worse than run T26's 2.1 ps in func and 4.4 ps in capture.

5 Not run
=========

The top's ``signoff run`` started on run T32's GDS and had not ended when the
session closed, so run T32 is not signed off. The shift and window runs, the
idle power check, the own checks of the top other than those above and
``make views`` did not run on it. The slice's sign-off (SIGNOFF OPEN on the
``rtl`` tool row), its shift and window runs and its own checks ran and
passed, with run S13's figures. ``top_rtl_equiv`` (14,089 of 14,089 points)
and ``crossing_reset`` passed on the commit's netlist and RTL.

A probe on the final database and its extraction swapped the four buffers
of ``u_llr_merge.u_high``'s branch, ``clkdelay_129_0`` among them, to SLVT.
Hold at FF then read -2.2 ps on ``u_dispatcher.void_half_reg`` to
``u_llr_merge.full[98]_reg``, and setup at SS +5.9 ps. The probe wrote no
database. The next layout needs the SRAM trim to keep the memory's input hold
at FF, or no trim, since the estimate's error on the long branches is larger
than a stage. The idle power share was not measured, and the added tree and hold
buffers may raise it.
