==================
Release runs
==================

1 Runs
======

A release run is one ``make signoff`` from a clean checkout of the release
commit, with ``build/`` empty, followed by ``make views`` on its databases.
The release runs are listed in the following table.

=====  ===========  ============  ==========  ==========================================
Run    Commit       make signoff  Views       Outcome
=====  ===========  ============  ==========  ==========================================
T21    ``2a8dbb9``  4 h 11 min    not ended   slice SIGNOFF PASS (S9), top SIGNOFF OPEN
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
