==================================================
Top routed with split grid cuts and ECO (run T16)
==================================================

1 Result
========

Run T16 took the top from the grid stage to a GDS. Detailed routing ended
with one violation, a signal's M3 against a row-end strap pair. The eco stage
put no hold buffer, since its route stopped with DRT-1231, so only its flavor
swaps took effect. The final database meets setup at SS by +6.4 ps and misses
hold by 9.7 ps at SS and 9.6 ps at FF, with no slew, capacitance or antenna
miss.

Its ``signoff run`` did not end. The machine was replaced while it ran, and
the build folder went with it. Before that, the run had
failed ``drc`` on seven rules and on 118 wires missing from the GDS (section
7). The shift and window configurations and the own checks on the final
databases had passed, apart from the flat timing and the scan simulation,
whose results were lost with the machine.

2 Changes
=========

Run T16 starts from run T15's floorplan, at the grid stage, with the changes
in the following table.

=============================  ============================================  ==========================================
Change                         Run T15 result                                Files
=============================  ============================================  ==========================================
The grid's M2 to M7 stacks     49 router violations, all M3 spacing or       ``ljd_top_pdn.tcl``
split only their V6 cuts onto  shorts against VDD or VSS at the M7 straps,
a 0.08 um pitch                where the whole-stack cut pitch had widened
                               the M3 and M4 pads
Detailed route of the top on   Eight iterations took 1 h 36 min on eight     ``settings.tcl``, ``detail_route.tcl``,
14 threads                     threads                                       ``ljd_top.tcl`` (``route_threads``)
The ``eco`` stage reads the    Setup read -1,231.6 ps after a swap round     ``eco.tcl``
SPEF again after each round    and after its undo
of swaps
Hold buffers on the routed     Hold -14.1 ps at SS and -13.6 ps at FF        ``eco_buffers.tcl``, ``Makefile``
database, in a session of      after extraction, with no slower flavor
their own, with every other    left on most of the paths
cell locked
=============================  ============================================  ==========================================

3 Placement, clock tree and global route
========================================

The stages from the grid to the global route ran on eight threads in 62
minutes. Detailed placement reads +6.3 ps of setup slack with placement
parasitics and -34.6 ps (TNS -0.242 ns) at its trial route, with no overflow.
The stage figures are compared with run T15 in the following table, at SS for
setup and FF for hold, with the route stage's own parasitics.

=============================  ==========  ==========
Figure                         T15         T16
=============================  ==========  ==========
placed, trial route, setup     -44.1       -34.6
tree, before repair, setup     -117.5      -135.1
tree, after repair, setup      -0.9        -16.3
tree, after repair, hold       -6.8        -23.9
route, before repair, setup    -37.6       -204.7
route, after repair, setup     +0.9        -15.0
route, after repair, hold      -2.1        -27.8
hold buffers                   9,659       10,747
hold buffer area               8.80%       9.65%
standard cells                 53,803      55,056
slew misses                    2           4
=============================  ==========  ==========

The route stage's two hold rounds put 4,341 and 53 buffers. Its worst setup
path after repair runs from the dispatcher's slice clock enable register into
slice 0's root gate, whose clock arrives 456 ps ahead of the register's.

4 Detailed route
================

Detailed routing ran on 14 threads in 1 h 16 min. It reached 20 violations
after seven iterations, as run T15 reached 49, and went on into the stubborn
tiles iterations. The first of them, iteration 7, raised the router's memory
from 23.5 GB to a peak of 44.9 GB on the machine's 47 GB and took 6.5
minutes. Later iterations took under a minute each. The count is given in the
following table.

=========  ============  ============
Iteration  T15           T16
=========  ============  ============
0          22,503        22,753
1          4,367         3,418
2          3,702         1,824
3          250           114
4          87            41
5          51            20
6          49            20
7          49            4
29         none          1
64         none          1
=========  ============  ============

One violation stayed to the end, so the stage wrote ``9_route_failed.odb``
and stopped with its error. That database was taken on as ``9_route.odb``.
The violation lies at the west row-end strap pair at x = 460.868 um, where a
signal passes the pair's via stack on M3.

::

    violation type: Metal Spacing
      srcs: net:VSS net:net2079
      bbox = (460.8720, 177.6770) - (460.8900, 177.6910) on Layer M3

No router violation lies at the V6 cuts or at the stacked memories' gap.

5 ECO on the routed database
============================

The ``eco`` stage first ran as one session, which extracted the routed
database, put hold buffers and routed them. Its detailed route treated the
whole top as new and stood at 1,346,909 violations at 60% of its first
iteration, so it was stopped. Run T15's probe had put 142 buffers on its own
route in a session that read a SPEF and did not extract, and that route stood
at 660 violations after its first iteration. The stage now runs three
sessions, ``eco_extract.tcl``, ``eco_buffers.tcl`` and ``eco.tcl``.

The buffer session read the extraction of the first session, found 56 pins
under 3 ps of hold, 52 of them with setup to spare, and put 59 buffers with
every other cell locked. Its route was incremental this time, with 59
violations at 20% of the first iteration, but it stopped after three minutes
with DRT-1231.

::

    Round eco: 56 pins under 3 ps of hold, 52 with setup slack to spare
    Round eco: 59 buffers
    [ERROR DRT-1231] Pin u_dispatcher.slice_job_index\[12\]_reg/SE does not have access point

A second start that also routed again the nets of the 356 cells within
0.5 um of a new buffer stopped at the same pin. A probe placed the same
buffers with two sites of padding and listed the cells within 1 um of that
register. No new buffer was among them, so the pin most likely loses its
access for another reason, which is not known yet. The probe's padding then
failed the placement check, so its route did not run. The swaps therefore ran
on the routed database without new buffers, and the report's second table,
headed for routed buffers, repeats the first.

The swaps read the SPEF again after each round. Four setup rounds took the
fanout buffers of ``u_crossbar.read_slot[4]_reg`` (``place8374`` to
``place8377``) to a faster flavor. That path feeds the write data of the
estimate store's lower memories. Four hold rounds swapped 16 cells slower, and 27 endpoints still missed
hold, with no slower flavor left on their paths.

=========================  ==========  ==========
Figure                     Routed      After
                                       swaps
=========================  ==========  ==========
setup WNS, SS              -33.1       +6.4
setup TNS, SS (ns)         -0.275      0.0
hold WNS, SS               -16.5       -9.7
hold WNS, FF               -12.0       -9.6
hold TNS, FF (ns)          -0.107      -0.068
slew violations            0           0
=========================  ==========  ==========

6 Final timing
==============

The final stage extracted the database of the swaps again and gave the same
figures, with no slew or capacitance miss and no antenna violation. Against
run T14's final, setup now meets and the hold misses are half as deep, at 9.65%
of cell area in hold buffers against 5.31%.

=========================  ==========  ==========
Figure                     T14 final   T16 final
=========================  ==========  ==========
setup WNS, SS              -1.6        +6.4
hold WNS, SS               -27.1       -9.7
hold WNS, FF               -20.7       -9.6
hold TNS, FF (ns)          -0.550      -0.068
slew violations            58          0
standard cells             49,510      55,056
hold buffer area           5.31%       9.65%
router violations          3           1
=========================  ==========  ==========

The routed top is drawn below.

.. image:: img/ljd_top_route_t16.png
   :width: 900

The GDS writer first stopped on 118 warnings of the DEF reader, which joins
a wire whose first or last segment is shorter than half its width. With that
warning let pass for this run alone, the writer streamed the GDS, and
sign-off's drc then found the same 118 wires missing from it (section 7). A
joined path with a zero extension at its end is cut square there, so the
corner that the database's longer segment covers is lost. From run T17 the
writer splits each joined path into its segments again, with half the width
at every inner point, and fails where fewer paths are split than joined.

::

    FAIL  DEF reader gave 118 warnings, the first: Warning: Joining path (or parts of it) because of short-edged begin or end segments (layer M2 (20/0), first point 1392660,529668) (line=2776975, cell=, file=final.def)

7 Sign-off
==========

``signoff run signoff/ljd_top.toml -j 12 --record`` started on the final
database and GDS. The checks that had ended before the machine was replaced
are listed in the following table.

===============================  ========  ==============================================
Check                            Verdict   Figure or cause
===============================  ========  ==============================================
lock, rebuilt, size, design      PASS
structure, bench, equiv          PASS
coverage, gatesim, placement     PASS
power, grid                      PASS
frozen, antenna                  N/A
mutants                          OPEN      25 of 30, one short of the bar, as before
rtl                              OPEN      kit cells of the clock unit read as black
                                           boxes, the tool row in ``signoff/pending``
drc                              OPEN      gds/wires 118, M6.S.2 84,681, V1.M2.EN.2
                                           34,055, M3.S.6 2,526, M2.S.6 478, V1.S.3 21,
                                           M2.S.2 3
===============================  ========  ==============================================

The M6.S.2 markers repeat every 10.8 um in x along the M7 straps, where the
split V6 cuts sit. Each split cut has its own M6 pad of 54 nm, and at the
0.08 um pitch two pads stand 26 nm apart against the deck's 40 nm. Sign-off
found no V6 spacing marker. The V1.M2.EN.2 markers lie at signal VIA12 cuts
in the logic between x = 220 and 420 um and y = 130 and 250 um, and their
cause was not found before the results were lost. The ``macros``, ``ir``,
``electrical``, ``slack``, ``crossings`` and ``clock_tree`` checks had not
ended, so the run has no verdict.

The shift configuration gave 7.23 mW and an IR drop of 0.40% (2.81 mV), and
the window configuration 23.88 mW in the busy window and 5.80 mW in the idle
one.

8 Own checks
============

The own checks on the final databases gave the results in the following
table.

===============================  ========  ==============================================
Check                            Result    Figure
===============================  ========  ==============================================
SLVT share                       PASS      8.2%
hold buffer area                 PASS      9.65%
utilization and channels         PASS
clock skew and insertion         PASS      all six clocks
four-state control outputs       PASS
floorplan and scan               PASS
idle power against full load     PASS      9.15% (busy 60.08 mW, idle 5.50 mW)
flat timing                      none      started after sign-off, lost with the machine
scan simulation                  none      started after sign-off, lost with the machine
===============================  ========  ==============================================

9 Not done
==========

The following were not done or not judged in this run.

- The sign-off run has no verdict, and ``ir``, ``electrical``, ``slack``,
  ``crossings``, ``macros`` and ``clock_tree`` have no result on this
  database.
- The 59 hold buffers of the eco stage were not routed, so the 27 endpoints
  that miss hold with no slower flavor left stay open.
- The router's last violation at the west row-end strap pair was not mended.
- The cause of the V1.M2.EN.2 markers is not known.
- Flat timing and the scan simulation of the final netlists have no result.
