===============================
Eibar-LJD integration notes
===============================

1 Block
=======

Eibar-LJD is delivered to chip integration as one hard block, the top
``ljd_top`` with its four hardened slices ``ljd_slice`` inside. The chip sees
the top's abstract, timing models and netlist, and the slice's views serve
only where the top is timed again from its parts. ``make views`` writes every
view of both levels from the final databases, as the README lists them in
section 5. The block is not signed off, and the items that stay open are
listed in section 7.

Every measured figure below names its run. The figures come from release
1.0, whose release run made the top's run T23 and the slice's run S10 from
one ``make signoff`` on a clean checkout of commit ``201abcd``. Its record is
kept with the run table.


2 Placement
===========

2.1 Outline and pins
--------------------

The top is a 2:1 rectangle with the four slices in a row along its south
edge, and each slice a rectangle of about 1:1.4 standing in y. The outlines
are those of the specification, sections 13 and 15, and the LEF views give
them exactly. The pins lie on the edges that face the data flow, as listed in
the following table. The LEF views give each pin's layer and position.

==============  ==========  ======  ==========================================================
Level           Edge        Layer   Pins
==============  ==========  ======  ==========================================================
``ljd_top``     west        M4      ``s_re_*``, level with the spine
``ljd_top``     east        M4      ``m_llr_*``, level with the spine
``ljd_top``     north       M5      ``job_*`` and ``ring_*``, ``ring_clk`` and ``ring_rst_n``
                                    included, above the dispatcher
``ljd_top``     north       M5      ``clk``, ``scan_clk``, ``rst_n``, ``test_mode``, ``scan_en``,
                                    ``shift_hold``, ``shift_clk_out``, ``scan_in`` and
                                    ``scan_out``, west of the RE banks
``ljd_top``     whole area  M9      ``VDD`` and ``VSS``, the straps under the bump columns
``ljd_slice``   north       M5      every signal pin, facing the top's spine
``ljd_slice``   whole area  M6      ``VDD`` and ``VSS``, the slice's M6 straps
==============  ==========  ======  ==========================================================

The south edge of the top has no pin. A slice's job and load pins lie over its
west channel, and its result, idle, clock, reset, ring and scan pins over its
east channel (specification, section 13).

2.2 Layers and keep-outs
------------------------

The slices route signals on M1 to M6 and the top on M1 to M7. M7 also holds
the top's straps that reach each slice's M6 pins, and M8 and M9 hold only the
top's power grid. The routing and power layers of each level are listed in the
specification, section 13.

The chip may route nothing over the block. The top's LEF view obstructs M1 to
M9 over its whole outline, and its bump array covers the whole outline as
well. The chip connects to the signal pins at the west, east and north edges
on the pins' own layers, and to the supplies only through the bumps. No chip
cell may lie inside the outline.

The block's own keep-outs, the memories' halos and the plain channels between
the slices, lie inside its outline, and the channels hold no cell (run T18,
own check).


3 Power
=======

3.1 Bumps and rails
-------------------

The block takes VDD and VSS from a bump array over its whole area, with VDD
and VSS bumps alternating along each column, on the pitch that the
specification gives in section 13. The chip's bump array must match the block's bumps, whose
positions are listed in ``signoff/ljd_top.bumps.toml``. Each column of bumps
has a VDD and a VSS strap beneath it on M9, and M8 straps cross them. The M9
straps are the top's supply pins in its LEF view. Below M8, the top's M7 pairs
feed the rails and the memories' straps and join each slice's M6 pins, so a
slice takes its current over its whole area.

3.2 IR drop
-----------

The static IR limit is shared between the two levels as the specification
derives in section 14.7, with the same shares in both modes. The drops were measured by sign-off's ``ir`` check in functional mode
and by the shift configuration of each level, with the results in the
following table.

=============  =====  =======  =======  =====================================
Level          Mode   VDD      VSS      Run
=============  =====  =======  =======  =====================================
``ljd_top``    func   1.24%    1.31%    T23, sign-off
``ljd_top``    shift  0.21%    0.32%    T23, shift configuration
``ljd_slice``  func   0.31%    0.29%    S10, sign-off
``ljd_slice``  shift  0.04%    0.04%    S10, shift configuration
=============  =====  =======  =======  =====================================

Each level meets its share in both modes, and the sums of the two levels,
1.60% on VSS and 1.55% on VDD in functional mode, stay within the limit of
both levels together. The IR views give each rail's worst terminal and a drop
map of each rail and mode. In run T23 the top's worst functional drop on VDD
lies at (241.7, 231.4) um and on VSS at (298.9, 220.9) um, both in the spine
beside the estimate store, and in shift mode at (311.0, 173.1) and
(334.0, 181.4) um, at the spine's south edge above slice 2. The slice's worst
drops lie at the north-west corner of its core in functional mode, and at an
SRAM clock buffer in shift mode.

.. image:: ../runs/img/ljd_top_ir_func_VSS_t23.png
   :width: 640

.. image:: ../runs/img/ljd_top_ir_func_VDD_t23.png
   :width: 640

The shift maps are ``runs/img/ljd_top_ir_shift_VDD_t23.png`` and
``runs/img/ljd_top_ir_shift_VSS_t23.png``.

Sign-off's analysis takes the supply as 0.7 V, as the IR views record, and
its percentages are of that supply. The specification's section 14.7 also
gives the shares in mV of the SS corner's supply. The top's 1.31% on VSS
is 9.1 mV at 0.7 V, within the top's share both as a percentage and in mV.
The chip's budget must still say which supply its percentages count from.

3.3 Power
---------

The power of both levels is listed in the following table. The busy and idle
windows are those of the workload run, which the testbench reports, and the
shift figures come from the shift load run.

=====================================  ==============  ==============================
Figure                                 Power           Run
=====================================  ==============  ==============================
whole block, workload                  52.72 mW        T23, sign-off
each slice, workload                   8.87 mW         S10, sign-off
top's own cells and memories, busy     23.11 mW        T23, window configuration
window
top's own cells and memories, idle     6.07 mW         T23, window configuration
window
slice, busy window                     12.53 mW        S10, window configuration
slice, idle window                     0.574 mW        S10, window configuration
standard cells of the top and four     59.46 mW        T23 and S10 windows, own check
slices, busy window
standard cells of the top and four     5.77 mW, 9.70%  T23 and S10 windows, own check
slices, idle window                    of busy
top, shift mode                        7.20 mW         T23, shift configuration
slice, shift mode                      3.18 mW         S10, shift configuration
=====================================  ==============  ==============================

The idle figure meets the limit against full load of the specification's
section 14.9, which also says what the block draws in idle.


4 Clocks and modes
==================

4.1 Clocks
----------

The block has three clock inputs, ``clk``, ``ring_clk`` and ``scan_clk``,
which are asynchronous to each other. The top divides ``scan_clk`` into the
four shift clocks ``shift_clk0`` to ``shift_clk3``, each a quarter of
``scan_clk`` and each rising a quarter of its own period after the one
before. ``shift_clk0`` clocks the top's chains and slice 0, and
``shift_clk1`` to ``shift_clk3`` clock slices 1 to 3. The output
``shift_clk_out`` forwards ``shift_clk0``, so the tester sees the phase of the
scan ports at the boundary. The periods, sources and the registers that each
clock reaches are listed in the specification, section 10.1, and the modes
that select them in section 10.3. The SDC views hold the constraints of each
mode as sign-off reads them.

4.2 Port budgets
----------------

The port budgets of the top are those of the specification, section 14.1. Each
input and output delay counts from the mean arrival of the port's clock at the
block's registers, at every corner, and not from the clock pin. The SDC views
name the register nearest that mean at SS as each delay's reference pin, as
sign-off's SS session does. In the Liberty views the mean is the clock tree
path of each clock pin, so that a tree builder in the chip balances the pin
against the block's registers. The Liberty views are written with an ideal
edge at every pin, as each arc of the model is, while sign-off drives the
clock pins through the SDC's driving cell, so sign-off's mean lies later than
the clock tree path.

4.3 Insertion delay and skew
----------------------------

The clock trees were measured by the project's own clock tree check, with the
results in the following table.

=====================================  ======================================  ===========
Tree                                   Insertion and skew at SS                Run
=====================================  ======================================  ===========
top, ``clk``                           607.1 to 717.4 ps, skew 110.3 ps over   T23
                                       9,652 sinks
top, ``clk`` at the slice pins         441.7 to 473.1 ps                       T23
top, ``ring_clk``                      473.2 to 523.1 ps, skew 49.9 ps over    T23
                                       195 sinks
slice, ``clk``                         228.3 to 308.1 ps, skew 79.8 ps, 3,378  S10
                                       sinks
slice, ``ring_clk``                    151.5 to 153.6 ps, skew 2.1 ps          S10
=====================================  ======================================  ===========

The top's sinks include the ten SRAM clock pins, which the tree clocks ahead
of the register mean on purpose. Over the registers alone
it is 86.4 ps at SS and 92.5 ps at FF. Sign-off's clocks check also holds
the registers on each port path close to their clock's mean. In run T23 it
failed on clock slew at TT and on the port skew of one register, which
section 7 lists.


5 Resets
========

The block has two reset pins, ``rst_n`` for the core domain and
``ring_rst_n`` for the ring domain. Each asserts asynchronously and is
released through a synchronizer in the top, which then resets the slices
through registered fan-out. What a reset of one domain alone clears and keeps
is listed in the specification, section 11, and the cycle-level behaviour at
the ports in the interface description, section 6.

Either domain may be reset alone. A core reset leaves the ring ports working,
and a ring reset leaves the core ports working. No job is granted after a core
reset until the configuration has crossed from the ring domain again, which
needs ``ring_clk`` running and ``ring_rst_n`` high, so the first grant waits
for the later of the two releases. Each pin must stay low for the number of
its clock's cycles that the interface description gives in sections 6.1 and
6.2, with that clock running.

When each port accepts its first transfer after a reset is listed in the
following table.

==============================  ======================================================  ===========
Port                            First transfer                                          Interface
==============================  ======================================================  ===========
``s_re_*`` and ``job_*``        once ``s_re_tready`` and ``job_ready`` rise after the   6.1
                                core domain and its fan-out have left reset
``m_llr_*``                     the first word of a job accepted after the reset        6.1
``ring_in_*``                   once ``ring_in_ready`` rises after every ring node,     6.2
                                the slices' included, has left reset
any port, in ``capture``        as above, with the synchronizers bypassed by the pins   6.3
==============================  ======================================================  ===========


6 Test
======

6.1 Tester sequence
-------------------

The block has full scan on 20 chains, with the shift clocks of section 4.1.
The tester loads, captures and unloads in the following order, which keeps
every clock multiplexer switch between two low clocks (specification,
section 10.3).

1. With ``scan_en`` low, raise ``test_mode``. Stop ``clk`` and ``ring_clk``
   low.
2. Raise ``scan_en`` with ``shift_hold`` low and ``scan_clk`` running. The
   pulse gates open on whole pulses once the retimed enable has arrived, and
   ``shift_clk_out`` starts to pulse.
3. Shift as many pulses as the longest chain holds. Each chain takes its
   ``scan_in`` bit at the rising edge of its own shift clock and changes its
   ``scan_out`` bit after that edge.
4. Raise ``shift_hold`` with ``scan_en`` still high, wait four ``scan_clk``
   cycles for the pulse gates to close, then lower ``scan_en``. Keep
   ``scan_clk`` running until ``scan_en`` has fallen, and lower ``shift_hold``
   once it has.
5. Capture with ``test_mode`` high and ``scan_en`` low on ``clk`` and
   ``ring_clk``, the clocks that ``capture`` mode times. Stop both clocks low
   again before ``scan_en`` rises.
6. Unload by shifting again as in steps 2 to 4, which loads the next pattern
   at the same time. A chain's ``scan_out`` gives the complement of its bits
   where the chain view gives parity 1.

A reset pin applied in ``capture`` mode acts and releases at the pin (section
5). ``test_mode`` changes only while ``scan_en`` is low.

6.2 Stagger
-----------

The four stagger groups shift a quarter of the shift period apart, so the
tester drives and samples each chain on its own group's clock. The
testbench's shift load run drives each chain's new bit half a ``scan_clk``
period after its shift clock rises (interface description, section 9). The
scan ports' budget is the specification's (section 14.1), counted from the
mean arrival of the chain's shift clock. ``shift_clk_out`` shows the phase of
``shift_clk0``, and the other groups follow it by one, two and three quarters
of its period.

6.3 Chains
----------

The chains are listed by level, ``scan_in`` and ``scan_out`` bits and shift
clock in the specification, section 12. Chain ``4 + 4s + i`` passes slice s on
its own chain i. The top's chain view describes all 20 chains with their
ports, clock, length, parity, the crossings between gated clock subtrees and
the flops in shift order, and it is checked against both netlists when it is
written. Run T23's scan simulation shifted 23,657 flops through the 20 chains
at gate level, and run S10's 3,456 through a slice's four. The top's own four
chains hold the other 9,833, so a top chain is the longest and sets the
number of shift pulses.


7 Open items
============

The block is not signed off. The items that stay open after run T23 are listed
in the following table, each with its figure. Their causes and what was tried
are in ``signoff/pending`` and in the run records.

=========================  ====================================================  ===========
Item                       Figure                                                Run
=========================  ====================================================  ===========
``ljd_top:slack``          setup misses by 1.6 ps at SS and hold by 9.5 ps at    T23
                           FF on the paths from ``m_llr_tready``
``ljd_top:clocks``         clock slew of 86.6 ps against 60 ps at TT on 50 of    T23
                           9,840 clock pins, port skew of 58.2 ps against
                           47.15 ps at FF on one register
``flat_timing``            setup misses by 18.6 ps at SS on the same port        T23
                           path, hold by 6.2 ps at FF on it and by 42.3 ps at
                           FF in shift mode inside the slices
``clock_budget``           register skew 92.5 ps at FF against 90 ps, one        T23
                           memory and slice 2 outside their windows at SS
``ljd_top:mutants:all``    25 of 30 mutants caught, one short of the bar         T23
``ljd_top:rtl``            the check's RTL read takes the kit cells of the       T23
                           clock unit as black boxes, a tool row
=========================  ====================================================  ===========
