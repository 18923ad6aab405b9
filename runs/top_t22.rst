===================================================
Tree repeaters and ring clock chains (run T22)
===================================================

1 Result
========

Run T22 is one ``make signoff`` from a clean checkout of commit ``74995c9``.
It changed the top's tree stage in two ways and kept the eco stage's corrected
instance lookup of commit ``f5c573b``. The slice passed sign-off as in run S9.
The top ended in SIGNOFF FAIL. Setup, electrical slew, clock slew and the flat
shift-mode hold were met, but IR drop on VDD rose over its share and port skew
failed at SS on 64 port registers. Hold at FF stayed short on the same port
path as in runs T20 and T21. The tree change was reverted in commit
``a9048aa``, and the eco fix stays.

The run's logs and databases were lost with the machine that ran it. The
figures below were noted from its reports at the time, and no tool line of
this run is kept.

2 Causes
========

A probe of run T20's tree stage read the clock slew at every tree buffer
input. The leaf split of run T20 hangs each copy of a leaf buffer on the
leaf's parent net. Those parent nets then spanned up to 234 um, and tree
buffer inputs saw up to 257 ps of slew at TT, 82 inputs over 120 ps. That
slew carries to the leaf nets, and it set the clock slew at TT on the 50
register pins of run T20. The same probe found that the insertion to most
registers is wire delay, which runs at one speed in every corner while cell
delay scales, so port registers move against the register mean from SS to FF.
The capture registers of ``m_llr_tready`` sat 29 ps early at SS and 39 ps
late at FF.

In shift mode a slice's ``clk`` and ``ring_clk`` pins carry one shift clock,
and the slice's sign-off times them as one clock. The ``clk`` pin's path
passes the slice's root gate and its delay chain, so the ``ring_clk`` pins ran
61 to 105 ps at SS ahead of the ``clk`` pins. That offset is the flat shift
hold miss of run T20 (-42.3 ps at FF inside slice 2).

The two pins over the slew limit at SS are on one net. The crossbar's
``slice_load_data[103]_reg`` at x = 215 um drives slice 0's pin at x = 86 um,
130 um and 34 fF away. The eco stage's slew pass should have buffered it, but
it looked up drivers by their timing names, which lack the escapes of the
database's bus names, so it found none and no bus register was ever swapped.

3 Changes
=========

The changes of the run are listed in the following table.

===============================  ==================================  ================================================
Change                           Where                               Reason
===============================  ==================================  ================================================
repeaters on tree nets over      ``ljd_top_after_tree.tcl``,         parent nets of split leaves up to 234 um
60 um (``repair_clock_nets``)    ``ljd_top.tcl``
chains at the ring               ``ljd_top_after_tree.tcl``          ``ring_clk`` 61 to 105 ps ahead of ``clk`` in
multiplexers' shift inputs                                           shift mode
eco lookup by database           ``flow/pnr/eco.tcl``                no bus register found for swaps or slew repair
instance                                                             (kept)
===============================  ==================================  ================================================

A first probe with ``-distance_between_buffers 60`` in the tree builder made
the slew worse, 370 tree buffer inputs over 120 ps, and was dropped. On run
T20's placement, repeaters after the split took the inputs over 120 ps from
82 to 11 and the register pins over 60 ps from 44 to 1. A probe of the eco
fix alone on run T20's routed database took the worst slew from 325 to 264 ps
and the slew misses from 2 to 0.

4 Before and after
==================

Run T21 repeats run T20 and stands as the reference in the following table.

==============================  ======================  ======================
Figure                          T21                     T22
==============================  ======================  ======================
Tree stage hold buffers         1,152 (1.13%)           2,252 (2.18%)
Final hold buffers              3,546 (3.39%)           3.98%
Setup, SS                       -2.3 ps                 +0.6 ps
Hold, FF                        -9.5 ps                 -9.0 ps
Electrical slew, SS             2 pins, 325.1 ps        met
Clock slew, TT                  50 pins, 86.6 ps        met
Port skew                       58.2 ps at FF, 1 reg    66.2 ps at SS, 64 regs
IR drop, VDD                    1.24%                   2.11%
Flat hold, shift, FF and SS     -42.3 and -20.9 ps      +0.1 and +8.8 ps
Flat hold, func, FF             -6.2 ps                 -14.2 ps
==============================  ======================  ======================

5 What failed and what was not checked
======================================

The worst VDD drop, 2.11% against the 1.9% share, lay at (241.2, 230.85) um.
Whether the repeaters' current or a change of the cell spread caused it was
not examined, and no drop map of the run is kept. The 64 port registers that
failed port skew at SS, ``u_job_ingress.edge_word`` among them, moved with the
repeaters, which took wire delay out of the insertion. The hold path from
``m_llr_tready`` to ``u_llr_merge.queue_count[0]_reg`` kept its miss. The
flat capture mode held -11.2 ps at FF. The views and windows of the run were
not written.
