==============================================================
Top rebuilt with spaced grid cuts and a routed ECO (run T17)
==============================================================

1 Result
========

Run T17 rebuilt both levels from synthesis on a new machine. The slice
repeated run S7 to the last figure and passed ``signoff run`` with SIGNOFF
PASS, with the same window and shift figures. The top's placement differed
from run T16's from the grid stage on, and its tree stage put 10,830 hold
buffers against 6,353. The route stage's hold rounds then broke setup, which a
second setup repair mended to -39.9 ps on the route's parasitics, with
12.72% of cell area in hold buffers, over the 10% target.

Detailed routing ended with one violation, which the eco stage took with 69
hold buffers. Its route stopped with DRT-1231 on a scan enable pin, and the
retry that the stage now makes routed nearly the whole top again and was
stopped at 768 violations in its second iteration. The swaps, the final stage, the GDS and sign-off were not
reached, so none of the fixes for run T16's drc failures has a sign-off
result yet.

2 Changes
=========

Run T17 rebuilds both levels from synthesis on a new machine, since run T16's
build folder was lost with the old one. The slice's flow and sign-off repeat
run S7 to the last figure. The top carries the changes in the following
table.

=============================  ============================================  ==========================================
Change                         Run T16 result                                Files
=============================  ============================================  ==========================================
The grid's split V6 cuts       84,681 M6.S.2 markers, 26 nm between the      ``ljd_top_pdn.tcl``
stand 0.112 um apart           cuts' M6 pads
The GDS writer splits the      118 wires missing from the GDS                ``write_gds.py``, ``test_write_gds.py``
wires that the DEF reader
joins back into segments
The eco stage routes again     DRT-1231 on a register's scan enable pin,     ``eco_buffers.tcl``
the net of a pin that loses    so no hold buffer was kept
its access point
Up to 20 router violations     One M3 spacing violation at a row-end strap   ``Makefile``, ``eco_buffers.tcl``
go to the eco stage, which     stopped the route stage
routes their nets again
A second setup repair after    Not in run T16 (section 3)                    ``ljd_top_after_route.tcl``
the route stage's hold
buffers
=============================  ============================================  ==========================================

3 Placement, clock tree and global route
========================================

The slice's views and the top's synthesis are those of run T16, with 40,728
cells. From the grid stage on, the top's placement differs from run T16's,
since the new via pitch changes the routing resources that the timing-driven
placer reads. The clock tree stage's hold pass then met 4,113 pins under 0 ps
of hold against run T16's fewer and put 10,830 buffers, against 6,353.

The first global route stage (T17a) ended with setup -70.6 ps and TNS -4.455
ns at SS, where its setup repair had left -1.462 ns of TNS before the hold
rounds. Its worst path ends at ``wd_in[32]`` of the estimate store's lower
memory behind five hold buffers, which add 241 ps, about 48 ps a buffer at
SS, where the hold rounds allow 25 ps of setup a buffer. The stage therefore
repairs setup once more after its hold rounds, with buffer removal off so
that the hold buffers stay. That repair stopped twice with EST-0104
(inconsistent parasitics state), since the rounds' database edits leave nets
marked that a route estimate does not clear. A placement estimate ahead of
the route estimate clears them, which a probe on the tree stage's database
showed before the stage ran again (T17b).

::

    Round route-1: 3161 pins under 8 ps of hold, 3150 with setup slack to spare
    Round route-1: 3820 buffers
    [INFO RSZ-0094] Found 237 endpoints with setup violations.
    [ERROR EST-0104] inconsistent parasitics state

The stage figures are compared in the following table, at SS for setup and FF
for hold, in ps unless a unit is given.

=============================  ==========  ==========  ==========
Figure                         T16         T17a        T17b
=============================  ==========  ==========  ==========
placed, trial route, setup     -34.6       -20.7       -20.7
placed, trial route, TNS (ns)  -0.242      -0.693      -0.693
tree, before repair, setup     -135.1      -115.1      -115.1
tree, after repair, setup      -16.3       +0.2        +0.2
tree, after repair, hold       -23.9       -45.1       -45.1
tree, hold buffers             6,353       10,830      10,830
route, before repair, setup    -204.7      -116.3      -116.3
route, after repair, setup     -15.0       -70.6       -39.9
route, after repair, TNS (ns)  -0.031      -4.455      -0.128
route, after repair, hold      -27.8       -18.3       -23.2
hold buffers                   10,747      14,675      14,675
hold buffer area               9.65%       12.72%      12.72%
standard cells                 55,056      58,955      58,959
slew misses                    4           11          11
=============================  ==========  ==========  ==========

The detailed placement is drawn below, with the slices along the south edge
and the memories along the north edge.

.. image:: img/ljd_top_detail_t17.png
   :width: 900

The second repair took the route stage's TNS from -4.455 to -0.128 ns with
106 resized cells, 89 of them to a faster flavor, and no buffer removed. Four
endpoints still miss setup. The worst path now runs from the ``s_re_tvalid``
input to the enable of the RE edge registers' clock gate, the path of review
item V8, at -39.9 ps. The hold buffers stand at 12.72% of cell area, over the
10% target, since the tree stage's hold pass put 10,830 of them.

::

    [INFO RSZ-0094] Found 237 endpoints with setup violations.
    [INFO RSZ-0099] Repairing 237 out of 237 (100.00%) violating endpoints...
       Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
              | Buffers |  Gates  | Buffers  |  Gates | Swaps |          |          |            |            | Endpts | St/EnPt
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -70.624 |    -1206.2 |    -4455.0 |    237 | u_estimate_store.trps\[0\].u_low.u_macro/wd_in[32]
         325* |       0 |      76 |        1 |      3 |     3 |    +0.0% |  -39.800 |      -70.7 |     -121.1 |    237 | _59999_/ENA
        final |       0 |     106 |        1 |      3 |     3 |    +0.0% |  -39.824 |      -40.1 |     -104.5 |      4 | _59999_/ENA

4 Detailed route
================

Detailed routing ran on 14 threads from 16:23. Its counts after each
iteration are compared with run T16's in the following table.

=========  ============  ============
Iteration  T16           T17
=========  ============  ============
0          22,753        23,632
1          3,418         5,084
2          1,824         3,445
3          114           505
4          41            69
5          20            33
6          20            31
7          4             31
29         1             2
42         1             1
64         1             1
=========  ============  ============

Pin access took 17 minutes and the 64 iterations 1 h 29 min, 1 h 43 min in
all, with a peak of 47.7 GB, which the machine's 32 GB of swap space carried.
One violation stayed to the end, again M3 spacing between VSS and a signal at
a via stack of the grid. The route stage hands it to the eco stage, which
routes that net again with its hold buffers.

::

    violation type: Metal Spacing
    	srcs: net:VSS net:net2001
    	bbox = (402.5160, 130.1570) - (402.5340, 130.1710) on Layer M3

5 ECO on the routed database
============================

The extraction session read the routed top's own extraction, whose figures
are compared with run T16's routed database in the following table.

=========================  ==========  ==========
Figure                     T16         T17
                           routed      routed
=========================  ==========  ==========
setup WNS, SS              -33.1       -55.9
setup TNS, SS (ns)         -0.275      -1.359
hold WNS, SS               -16.5       -18.5
hold WNS, FF               -12.0       -16.5
slew violations            0           8
=========================  ==========  ==========

The buffer session found 57 pins under 3 ps of hold, 53 of them with setup to
spare, put 69 buffers with every other cell locked, and took the route's
leftover violation. Its route stood at 53 violations at 20% of the first
iteration and at 291 at 60%, and stopped after 13 minutes with DRT-1231 on
another scan enable pin beside no new buffer. The session then destroyed the
wires of that pin's net, as the stage now does, and routed again.

::

    Round eco: 57 pins under 3 ps of hold, 53 with setup slack to spare
    Round eco: 69 buffers
    [ERROR DRT-1231] Pin u_crossbar.repeat_data\[10\]_reg/SE does not have access point
    Pin u_crossbar.repeat_data\[10\]_reg/SE has no access point, so the wires of net net1669 are routed again

The second route ran pin access again and did not stay incremental. Its first
iteration ended at 821 violations against the first route's 291 at 60%, and
its second stood at 768 at 60% when it was stopped, since it was not
converging and the session was ending. A retry in the same session therefore costs a near full route, and the
destroyed net alone does not explain the count.

::

    [INFO DRT-0199]   Number of violations = 821.
    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 60% with 768 violations.

6 Not done
==========

The following were not done or not judged in this run.

- The eco stage's swaps, the final stage, the GDS and the top's sign-off were
  not reached, so the spaced V6 cuts, the split joined wires, the row-end
  straps' IR drop, slack and slew have no sign-off result.
- The own checks and flat timing did not run on a run T17 final database.
- The hold buffer area of 12.72% at the route stage is over the 10% target,
  and its cause in the tree stage's hold pass is not known.
- The cause of run T16's V1.M2.EN.2 markers is not known.
- The top's sign-off run has never ended. ``make signoff`` was not run in one
  call.
