==========
Run table
==========

1 Runs
======

Each run of the flow that decided something is listed in the following table,
oldest first. Every run is at the slow corner (SS, 0.63 V, 100 C) with scan
flops and clock gates in. Placement rows give setup WNS and TNS with ideal
clocks and parasitics from a trial global route, and the design area with
macros. Clock tree rows give the figures with propagated clocks before timing
repair, hold at the fast corner, and the standard-cell area. Sign-off rows give
the figures of ``signoff run``, with hold at the fast corner, overflow at the
global route and the router's violation count, and the standard-cell area.
The records named in the last column give cause, fix and tool lines.

========  =========  ================  ==========  ==========  ======  ========  =====  ==========  =============================
Run       Level      Stage reached     WNS (ps)    TNS (ns)    Hold    Overflow  DRC    Cells area  Record
========  =========  ================  ==========  ==========  ======  ========  =====  ==========  =============================
S1        ljd_slice  detail placement  -191.5      -77.1       none    none      none   7,354 um2   first slice netlist, 52,271
                                                                                                    cells (flow notes only)
S2        ljd_slice  detail placement  -143.8      -14.3       none    0         none   7,085 um2   ``slice_place_timing.rst``
S3        ljd_slice  detail placement  +42.1       0.0         none    0         none   none        ``slice_place_timing.rst``
S4        ljd_slice  detail placement  +60.3       0.0         none    0         none   5,706 um2   outline from the synthesized
                                                                                                    area, 88.6 x 123.1 um
T1        ljd_top    detail placement  -4,235.3    -102.2      none    0         none   70,442 um2  ``top_place_timing.rst`` (A)
T2        ljd_top    detail placement  -4,221.3    -4.5        none    none      none   none        ``top_place_timing.rst`` (B)
T3        ljd_top    detail placement  -3.6        -0.007      none    0         none   70,352 um2  ``top_place_timing.rst`` (C)
T4        ljd_top    detail placement  -46.5       -0.133      none    0         none   none        ``top_place_timing.rst`` (D)
T5        ljd_top    detail placement  -141.9      -4.571      none    0         none   60,194 um2  this table (``img/ljd_top_place_t5.png``)
T6        ljd_top    detail placement  -78.1       -0.665      none    0         none   none        ``top_route.rst``
T7        ljd_top    detail placement  -61.2       -0.066      none    0         none   60,246 um2  ``top_route.rst``
S5        ljd_slice  GDS               +19.3       0.0         +3.5    0         0      4,813 um2   ``slice_route.rst``
S6        ljd_slice  GDS, sign-off     +28.0       0.0         +1.2    0         0      4,794 um2   ``slice_route.rst``
T8        ljd_top    clock tree        -340.3      -8.727      -213.9  none      none   7,053 um2   ``top_route.rst``
T9        ljd_top    detail placement  -52.6       -1.432      none    0         none   65,861 um2  ``top_route.rst``
T10       ljd_top    clock tree        -205.7      -5.366      -140.9  none      none   7,131 um2   ``top_route.rst``
T11       ljd_top    clock tree        -221.6      -18.927     -206.1  none      none   7,093 um2   ``top_route.rst``
T12       ljd_top    global route      -20.7       -0.021      -140.9  stopped   none   7,133 um2   ``top_route.rst``, after
                                                                                                    setup repair
S7        ljd_slice  GDS, sign-off     +21.0       0.0         +4.7    0         0      4,879 um2   ``slice_s7.rst``
S8        ljd_slice  GDS, sign-off     +24.3       0.0         +1.4    0         0      4,771 um2   ``slice_s8.rst``, chains by
                                                                                                    gate group, SRAM branches
T13       ljd_top    clock tree        -99.2       -3.404      -1.6    none      none   7,590 um2   ``top_t13.rst``, after the
                                                                                                    hold pass
T13       ljd_top    global route      -255.4      -56.204     -240.0  0         none   7,771 um2   ``top_t13.rst``, route
                                                                                                    parasitics
T14       ljd_top    detail placement  -30.0       -2.352      none    0         none   62,852 um2  ``top_t14.rst``, macro row
                                                                                                    flush north
T14       ljd_top    clock tree        -135.8      -5.098      -8.6    none      none   7,584 um2   ``top_t14.rst``, after the
                                                                                                    hold pass
T14       ljd_top    global route      -50.9       -0.132      -9.4    0         none   7,664 um2   ``top_t14.rst``, route
                                                                                                    parasitics
T14       ljd_top    GDS               -1.6        -0.002      -20.7   0         3      7,664 um2   ``top_t14.rst``, final
                                                                                                    extraction, sign-off not
                                                                                                    ended
T15       ljd_top    detail placement  -44.1       -1.500      none    0         none   62,854 um2  ``top_t15.rst``, stacked
                                                                                                    memories apart, row-end
                                                                                                    straps
T15       ljd_top    clock tree        -117.5      -1.621      -3.1    none      none   7,645 um2   ``top_t15.rst``, after the
                                                                                                    hold pass
T15       ljd_top    global route      +0.9        0.0         -2.1    0         none   8,002 um2   ``top_t15.rst``, route
                                                                                                    parasitics, margins
T15       ljd_top    detailed route    none        none        none    0         49     8,002 um2   ``top_t15.rst``, killed for
                                                                                                    memory at the stubborn
                                                                                                    tiles
T16       ljd_top    detail placement  -34.6       -0.242      none    0         none   62,853 um2  ``top_t16.rst``, grid's V6
                                                                                                    cuts split
T16       ljd_top    clock tree        -135.1      -3.596      -9.1    none      none   7,735 um2   ``top_t16.rst``, after the
                                                                                                    hold pass
T16       ljd_top    global route      -15.0       -0.031      -27.8   0         none   8,119 um2   ``top_t16.rst``, route
                                                                                                    parasitics
T16       ljd_top    final             +6.4        0.0         -9.6    0         1      8,119 um2   ``top_t16.rst``, flow's
                                                                                                    extraction, sign-off lost
                                                                                                    with the machine
T17       ljd_top    detail placement  -20.7       -0.693      none    0         none   62,858 um2  ``top_t17.rst``, V6 cuts
                                                                                                    0.112 um apart
T17       ljd_top    clock tree        -115.1      -4.312      -30.4   none      none   8,074 um2   ``top_t17.rst``, after the
                                                                                                    hold pass
T17       ljd_top    global route      -39.9       -0.128      -23.2   0         none   8,408 um2   ``top_t17.rst``, second
                                                                                                    setup repair
T17       ljd_top    detailed route    -55.9       -1.359      -16.5   0         1      8,408 um2   ``top_t17.rst``, own
                                                                                                    extraction, eco stage not
                                                                                                    ended
T18       ljd_top    final             +0.1        0.0         -16.5   0         1      8,408 um2   ``top_t18.rst``, swaps
                                                                                                    without hold buffers, own
                                                                                                    extraction
T18       ljd_top    GDS, sign-off     +0.1        0.0         -12.1   0         1      8,408 um2   ``top_t18.rst``, SIGNOFF
                                                                                                    FAIL, patches kept
T19       ljd_top    global route      -39.9       -0.128      -23.2   0         none   8,408 um2   ``top_t18.rst``, M6 plates,
                                                                                                    same as T17 to the last line
T20       ljd_top    clock tree        -172.5      -6.078      -10.5   none      none   7,413 um2   ``top_t20.rst``, SRAM
                                                                                                    branches, 1.13% hold buffers
T20       ljd_top    global route      +0.9        0.0         -25.6   0         none   7,634 um2   ``top_t20.rst``, route
                                                                                                    parasitics, 3.39% hold
T20       ljd_top    detailed route    -5.9        -0.006      -27.6   0         0      7,634 um2   ``top_t20.rst``, extracted,
                                                                                                    7 iterations, 30.9 GB
T20       ljd_top    GDS, sign-off     -2.3        -0.002      -9.5    0         0      7,634 um2   ``top_t20.rst``, SIGNOFF
                                                                                                    FAIL, drc and routing clean
T21       ljd_top    GDS, sign-off     -2.3        -0.002      -9.5    0         0      7,634 um2   ``release.rst``, make signoff
                                                                                                    at 2a8dbb9, repeats T20
T22       ljd_top    GDS, sign-off     +0.6        0.0         -9.0    0         0      not kept    ``top_t22.rst``, tree
                                                                                                    repeaters, IR and port skew
                                                                                                    fail
S10       ljd_slice  GDS, sign-off     +24.3       0.0         +1.4    0         0      4,771 um2   ``release.rst``, release 1.0,
                                                                                                    SIGNOFF PASS
T23       ljd_top    GDS, sign-off     -1.6        -0.002      -9.5    0         0      7,634 um2   ``release.rst``, release 1.0,
                                                                                                    eco swaps reach registers
T24       ljd_top    clock tree        -189.3      -18.216     -12.5   none      none   7,480 um2   ``top_t24.rst``, port register
                                                                                                    chains, repeaters, probe
T24       ljd_top    global route      +2.2        0.0         -5.5    0         none   7,654 um2   ``top_t24.rst``, route
                                                                                                    parasitics, 3.15% hold
T24       ljd_top    GDS, sign-off     +8.9        0.0         -8.8    0         0      7,654 um2   ``top_t24.rst``, clocks met,
                                                                                                    IR 1.911% fails
T25       ljd_top    clock tree        -189.3      -18.216     -12.5   none      none   7,480 um2   ``top_t25.rst``, row-end
                                                                                                    straps, tree as in T24
T25       ljd_top    global route      +1.2        0.0         -4.8    0         none   7,644 um2   ``top_t25.rst``, route
                                                                                                    parasitics, 3.06% hold
T25       ljd_top    GDS, sign-off     +0.5        0.0         -6.5    0         0      7,644 um2   ``top_t25.rst``, IR 1.09%,
                                                                                                    hold at TT fails
S11       ljd_slice  GDS, sign-off     +24.3       0.0         +1.4    0         0      4,771 um2   ``release.rst``, run T26,
                                                                                                    SIGNOFF PASS
T26       ljd_top    clock tree        -189.3      -18.216     -12.5   none      none   7,480 um2   ``release.rst``, clean
                                                                                                    checkout, new machine
T26       ljd_top    global route      +1.2        0.0         -4.8    0         none   7,644 um2   ``release.rst``, port round
                                                                                                    keeps 15 ps of setup
T26       ljd_top    GDS, sign-off     +6.3        0.0         -7.4    0         0      7,644 um2   ``release.rst``, SIGNOFF OPEN,
                                                                                                    hold met at TT
T27       ljd_top    global route      +1.2        0.0         -2.1    0         none   7,645 um2   ``release.rst``, probe, port
                                                                                                    round keeps no setup
T28       ljd_top    global route      +1.2        0.0         -2.1    0         none   7,645 um2   ``release.rst``, probe, 32 ps
                                                                                                    a port buffer, as T27
T28       ljd_top    GDS, sign-off     -0.4        -0.000      -0.06   0         0      7,645 um2   ``release.rst``, probe, eco
                                                                                                    guard 12 ps, SIGNOFF OPEN
S12       ljd_slice  GDS, sign-off     +7.4        0.0         +4.1    0         0      4,704 um2   ``release.rst``, run T29,
                                                                                                    mended RTL, rtl tool row
T29       ljd_top    clock tree        -128.1      -2.401      -9.0    none      none   7,510 um2   ``release.rst``, clean
                                                                                                    checkout of ``8877036``
T29       ljd_top    global route      +6.5        0.0         -10.9   0         none   7,677 um2   ``release.rst``, queue count
                                                                                                    select
T29       ljd_top    GDS, sign-off     -6.1        -0.016      -8.5    0         0      7,677 um2   ``release.rst``, ended at
                                                                                                    macros, clocks fail
S13       ljd_slice  GDS, sign-off     +15.7       0.0         +0.08   0         0      4,698 um2   ``release.rst``, run T30,
                                                                                                    units, slice eco stage
T30       ljd_top    clock tree        -124.3      -1.556      -1.1    none      none   7,530 um2   ``release.rst``, route and
                                                                                                    eco stages of T26
T30       ljd_top    global route      +0.3        0.0         -12.3   0         none   7,699 um2   ``release.rst``, route
                                                                                                    parasitics, 2.82% hold
T30       ljd_top    GDS, sign-off     +9.9        0.0         -6.1    0         0      7,699 um2   ``release.rst``, SIGNOFF FAIL
                                                                                                    on clocks and record
T31       ljd_top    GDS, sign-off     +6.0        0.0         +0.27   0         0      7,699 um2   ``release.rst``, eco of T30,
                                                                                                    SLVT port register clocks
S14       ljd_slice  GDS, sign-off     +15.7       0.0         +0.08   0         0      4,698 um2   ``top_t32.rst``, rebuild of
                                                                                                    S13, same figures
T32       ljd_top    clock tree        -117.0      -1.114      -5.4    none      none   7,690 um2   ``top_t32.rst``, levels at
                                                                                                    their loads, early leaves
T32       ljd_top    global route      -18.8       -0.022      -11.9   0         none   7,912 um2   ``top_t32.rst``, 5.00% hold
                                                                                                    buffers
T32       ljd_top    GDS, finish       +6.0        0.0         -7.0    0         0      7,912 um2   ``top_t32.rst``, flow's
                                                                                                    extraction, not signed off
========  =========  ================  ==========  ==========  ======  ========  =====  ==========  =============================

Run T5 places the committed RTL and synthesis script of run S4 on the top
outline that the smaller slices give, 462.2 x 231.1 um. With placement
parasitics its worst setup slack is +33.4 ps and no endpoint fails. With the
trial global route the worst paths are the crossbar's load registers beside
the outer slices (``u_crossbar.slice_load_data``), 141.9 ps short, which is
the crossbar reach that the plan names as a known risk. A repeater register on
that path or a bank placement nearer the outer slices is the next fix, and has
not been tried. The floorplan check first failed on T5 because repair had
strung 65 buffers on ``scan_en`` and the check stopped tracing at 64; with the
bound raised it passes 118 items.

Runs T6 to T27 and S5 to S11 are described in their records.


2 Cell counts
=============

The synthesis counts of each level are listed in the following table, from
``flow/synth/synth.tcl`` at ``CMAC_COUNT`` 2 on the RTL of runs S6 and T9
(commit ``a840191``). The first synthesis gave 52,271 slice cells, and
``CMAC_COUNT`` stays at 2, the lowest legal value, since the slice is above
25,000 cells even there. The top grew from 38,627 cells in run T5 by the two
repeater registers and the reset gates that synthesis now keeps.

=========  ==========  ==========  ============================================
Level      Plan        Measured    Largest units
=========  ==========  ==========  ============================================
ljd_slice  25,000      32,711      CMAC array, Hermitian solver
ljd_top    15,000      40,678      crossbar, dispatcher, job table, pin registers
=========  ==========  ==========  ============================================
