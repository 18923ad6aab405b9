=========================
Eibar-LJD specification
=========================

1 Design and data flow
======================

Eibar-LJD is the multi-TRP PDSCH layer-job dispatcher and detector pool of a
5G handset modem. It takes four-antenna resource elements (REs) from the FFT,
holds them in a shared buffer and runs two kinds of job on four identical
detector slices. An estimate job computes the least-squares channel of one
transmission point (TRP) from its DMRS pilots and smooths it over each PRB. A
detection job runs two-layer MMSE detection, with one layer from each TRP,
followed by max-log demapping up to 256QAM. An LLR merge unit soft-combines the
two occasions of a repeated transmission and sends 96-bit LLR words to the
decoder.

The design is built in ASAP7 at 1.06 GHz on two levels. The hardened slice
``ljd_slice`` is placed four times inside the top ``ljd_top``, which holds every
shared unit. The slices are the whole detector pool of the modem.

Data flows from west to east. REs enter at the west edge, where each one is
given an 18-bit sequence number, and are written into four RE banks in the
middle of the top. Jobs enter at the north edge into a 16-entry job table. The
dispatcher issues a job to an idle slice once the jobs it depends on have
issued or retired as required and its REs are in the banks. The slice loads the
job's REs over the crossbar, together with the channel estimates for a
detection job. An estimate job returns one channel estimate per PRB to the
estimate store. A detection job returns one LLR word per RE to the merge unit,
which sends the words out at the east edge and combines the two occasions of a
pair on the way.

The sample widths are listed in the following table.

==================================  ==========================
Quantity                            Width
==================================  ==========================
RE sample per antenna               12-bit signed I and Q
Channel estimate per antenna        16-bit signed I and Q
Multiplier operand                  16-bit signed
LLR on the output                   6-bit signed
LLR sum in the merge buffer         8-bit signed
==================================  ==========================


2 Units
=======

Each unit is one module in one file. The units are listed in the following
table.

========================  ==========================  =====  ==========================================================
Unit                      Module                      Level  Function
========================  ==========================  =====  ==========================================================
RE ingress                ``ljd_re_ingress``          top    AXI4-Stream slave, sequence counter, two register stages
                                                             from the west edge to the banks
RE buffer                 ``ljd_re_buffer``           top    four 256x128 banks, five-slot rotation, write and release
                                                             pointers
Crossbar                  ``ljd_crossbar``            top    four 128-bit load paths from the banks and the estimate
                                                             store to the slices, registered at both ends
Job ingress               ``ljd_job_ingress``         top    job port, field checks, table write
Dispatcher                ``ljd_dispatcher``          top    job table, dependency and age matrices, oldest-ready pick,
                                                             slice grant, root clock enables
Estimate store            ``ljd_estimate_store``      top    four 256x64 macros, estimate writes, detection loads,
                                                             estimate job retirement
LLR merge                 ``ljd_llr_merge``           top    two 256x64 macros as one 256x128 buffer, occasion
                                                             combining, detection job retirement, LLR output
Ring node                 ``ljd_ring_node``           both   one hop of the register ring
Configuration crossing    ``ljd_config_crossing``     top    top registers, configuration to the core, status snapshots
                                                             to the ring
Status crossing           ``ljd_status_crossing``     slice  slice status snapshots from the core clock to the ring clock
Clock unit                ``ljd_clock_unit``          top    shift clock divider, pulse gates, clock multiplexers,
                                                             root clock gates
Slice control             ``ljd_slice_ctrl``          slice  job sequencer, load and result flow control
Staging buffer            ``ljd_stage_buffer``        slice  four 128x64 two-port macros, two for REs and two for
                                                             coefficients
CMAC array                ``ljd_cmac_array``          slice  ``CMAC_COUNT`` pipelined 16x16 complex multiply-accumulate
                                                             units and a sign-and-add path for pilot despreading
Pilot generator           ``ljd_pilot_gen``           slice  length-31 Gold sequence, advanced to the first pilot in
                                                             steps of 16 PRBs and of one PRB
Hermitian solver          ``ljd_hermitian_solver``    slice  2x2 Hermitian inverse with noise loading and a radix-4
                                                             reciprocal
Demapper                  ``ljd_demapper``            slice  max-log LLRs for two layers, QPSK to 256QAM
========================  ==========================  =====  ==========================================================

Every SRAM, clock gate, clock multiplexer and synchronizer sits behind a
wrapper. The wrappers are listed in the following table.

========================  ==========================================================
Wrapper                   Content
========================  ==========================================================
``ljd_clock_gate``        an instantiated ASAP7 integrated clock gate
``ljd_clock_mux``         clock multiplexer, switched only while both inputs are low
``ljd_sync``              two-flop synchronizer with synchronous reset
``ljd_reset_sync``        reset synchronizer, asynchronous assertion, synchronous
                          release, bypassed by the pin in test mode
``ljd_ram_256x128``       one ``fakeram_256x128``
``ljd_ram_256x64``        one ``fakeram_256x64``
``ljd_regfile_128x64``    one ``fakeregfile_128x64``
========================  ==========================================================

``CMAC_COUNT`` is a parameter of ``ljd_slice``, passed down to
``ljd_cmac_array``. It is 2 by default and may be set from 2 to 4. Section 15
gives the value chosen at the first synthesis. The top instantiates the slices
without overriding it.


3 Job word
==========

A job covers one PRB range of one OFDM symbol, at most 10 PRBs. Its REs carry
the contiguous sequence numbers ``first_re`` to
``first_re + 12 * prb_count - 1``, so a job fits one staging buffer and one half
of the merge buffer. The 64-bit job word is laid out as in the following table.

=========  ==============  ==========  ==================================================
Bits       Field           Jobs        Meaning
=========  ==============  ==========  ==================================================
[63]       ``kind``        all         0 estimate, 1 detection
[62:45]    ``first_re``    all         sequence number of the job's first RE
[44:36]    ``first_prb``   all         first PRB
[35:32]    ``prb_count``   all         number of PRBs, 0 to 10
[31]       ``trp``         estimate    TRP whose pilots are estimated
[30:0]     ``c_init``      estimate    DMRS scrambling initialization
[31:24]    ``job_id``      detection   returned on ``m_llr_tid``
[23:12]    ``noise_var``   detection   noise variance, unsigned
[11:10]    ``mod_order``   detection   0 QPSK, 1 16QAM, 2 64QAM, 3 256QAM
[9:8]      ``occasion``    detection   0 single, 1 first, 2 second, 3 not allowed
[7]        ``merge_half``  detection   merge buffer half of a first or second occasion
[6:0]      reserved        detection   must be 0
=========  ==============  ==========  ==================================================

The host sends jobs in non-decreasing order of ``first_re``, and sends every
estimate job before the detection jobs that use its estimates. Sequence numbers
are compared modulo 2^18 from the release pointer (section 5.3).

The job ingress checks every job word as it is accepted. The checks are listed
in the following table. Each failed check sets its sticky flag in the
``STATUS`` register (section 9.2).

==========  ==============================================================  ==========
Check       Condition                                                       Flag
==========  ==============================================================  ==========
range       ``prb_count > 10`` or ``first_prb + prb_count > 256``           malformed
field       ``occasion = 3``, or a reserved bit set in a detection job      malformed
pairing     a first occasion while its half already has an unpaired         malformed
            first, or a second occasion while its half has none
count       a second occasion whose ``prb_count`` differs from that of      malformed
            the unpaired first on its half
late        ``(first_re - release) mod 2^18 >= 2^17``, or                   late
            ``(first_re - newest) mod 2^18 >= 2^17`` with ``newest`` the
            newest-job record (section 5.3)
==========  ==============================================================  ==========

A job that fails a check is retired at once without output and takes no table
entry. The one exception is a first or second occasion that fails only the
range, count or late checks. It still holds its place in the pairing of its
half, so it is entered as a void entry (section 7.4). The pairing check counts
void occasions like valid ones, so on each half firsts and seconds alternate.

The host must send the second occasion of a pair before the next first
occasion on the same half. The pairing check enforces this rule. A first sent
too early is retired as malformed, so the merge unit never holds a first
occasion that waits for a second not yet accepted (section 16).

A job with a ``prb_count`` of zero that passes the checks moves the requested
release point (section 5.3) and sends nothing. A zero-PRB estimate or single
job retires at once without an error. A zero-PRB first or second occasion is
entered as a void entry (section 7.4), so it counts in the pairing of its half
and its partner fails the count check unless it has zero PRBs too.
The late check also bounds how far ahead a job may be sent, which is less than
2^17 REs beyond the release pointer.


4 Dispatcher
============

4.1 Dependencies
----------------

The dispatcher holds a 16-entry job table. A job that passes the checks, or
that becomes a void entry (section 7.4), takes a free entry, and ``job_ready``
is low while no entry is free. On entry the job is compared with every older
valid entry. Each conflict is recorded as a bit in a 16x16 dependency matrix,
and the bit clears when the older entry reaches the event in the last column of
the following table.

===============  ===============  =============================  ===========
Later job        Earlier job      Condition                      Waits for
===============  ===============  =============================  ===========
detection        estimate         PRB ranges overlap             retirement
estimate         detection        PRB ranges overlap, any TRP    retirement
estimate         estimate         same TRP, PRB ranges overlap   retirement
second occasion  first occasion   same merge half                issue
first occasion   second occasion  same merge half                issue
second occasion  second occasion  same merge half                retirement
first occasion   first occasion   same merge half                retirement
===============  ===============  =============================  ===========

Each row exists for the following reason.

1. A detection job reads the estimates that an earlier estimate job writes, so
   it waits until the last of them is in the estimate store.
2. An estimate job would overwrite estimates that an earlier detection job
   still has to load. A detection job reads both TRPs, so the TRP does not
   matter.
3. Two estimate jobs for the same TRP and PRB must leave the later estimate in
   the store, which holds only if the later job starts after the earlier one
   has written its last estimate.
4. A second occasion combines its LLRs with the entries that its first
   occasion writes. The written bit of each entry orders the two at the word
   level (section 7.2), so the second only has to wait until the first holds a
   slice. That guarantees that the words it waits for are being produced.
5. A first occasion overwrites entries that the previous second occasion on the
   half still has to read. For the same reason as row 4, waiting for the
   second's issue is enough.
6. Two second occasions on one half could both find an entry written and the
   later one would combine with the earlier pair's LLRs. The later second
   therefore starts only when the earlier second has read every entry.
7. Two first occasions on one half could write an entry out of order, so that
   the earlier pair's entry is overwritten before it is read. The later first
   therefore starts only when the earlier first has written every entry.

Rows 6 and 7 keep the pairs of one half in table order. Every dependency points
to an older entry, so the matrix holds no cycle.

4.2 Ready rule, pick and grant
------------------------------

An entry is ready when its dependency row is clear and its last RE has been
written, that is when ``(first_re + 12 * prb_count - 1 - release) mod 2^18`` is
below ``(write - release) mod 2^18``. A void entry (section 7.4) needs no REs
and is ready when its row is clear.

Each cycle the dispatcher picks the oldest ready entry from a 16x16 age matrix.
A job entry is granted to the lowest-numbered slice that is idle and enabled in
``CONTROL.slice_enable``. A void entry is issued to the merge unit instead. The
pick and grant take one cycle and at most one entry is issued per cycle. When
the oldest ready entry is a job and no slice is free, nothing is issued in that
cycle. After a core reset no job is granted until the configuration has been
reloaded from the ring (section 9.3), and no slice is granted before its reset
hold has ended (section 10.4).

The table cannot deadlock. Every dependency points to an older entry, the
oldest entry always gets its REs (section 5.3), and with the pairing order of
section 3 every word that the merge unit holds waits for a job that has
already issued.

A slice counts as busy from its grant until the dispatcher sees the slice's
``idle`` fall and rise again. The slice's ``idle`` reaches the dispatcher
through two registers, so it still reads high for a few cycles after a grant.
The mark therefore relies on every job holding ``idle`` low for at least one
cycle, which the slice does. The issue sends the job word, the table index
and the ``llr_shift`` that the core holds in the grant cycle, together with
the ``slice_enable`` that made the grant, so a job runs on one whole
``CONTROL`` value and keeps it until it retires.

The table's registers follow three rules at the edge where they change
together. The ready register drops the entry granted in the same cycle, so one
entry never reaches two slices. A new entry's dependency row and issue bits
leave out the columns cleared at the same edge, so a retirement that is being
captured is never recorded as a new wait. A new entry writes both its row and
its column of the age matrix, so no age from the entry's previous job
remains.

4.3 Issue latency
-----------------

When an estimate job retires and its oldest dependent detection job becomes
the oldest ready entry while a slice is idle, that detection job is issued at
the slice at most seven cycles later. Later dependents issue one per cycle as
slices free up, and an older ready entry takes a freed slice first. The
pipeline takes six cycles, as listed in the following table. A repeater
register after the table read spends one of the two spare cycles, and the
other is kept as margin. An assertion in the dispatcher checks the bound
wherever its condition holds.

=====  =====================================================  ===========================
Cycle  Step                                                   Place
=====  =====================================================  ===========================
0      last estimate written, retirement raised               estimate store
1      retirement captured                                    dispatcher
2      dependency column cleared, ready bit set               dispatcher
3      pick and grant, issued bit and clock enable            dispatcher, enable register
       register loaded                                        beside the root gate
4      repeater register holds the job word                   top, along the spine
5      job register drives ``job_valid``                      top, beside the slice pins
6      job register holds the job                             slice
=====  =====================================================  ===========================


5 RE buffer
===========

5.1 Banks
---------

The RE buffer holds 1,024 REs in four single-port 256x128 banks. An RE takes
96 bits of a 128-bit row, and the top 32 bits are written as zero. The RE with
sequence number ``seq`` is stored as in the following table.

===============  ===========================
Quantity         Value
===============  ===========================
bank             ``seq mod 4``
bank address     ``(seq >> 2) mod 256``
===============  ===========================

Each bank output is registered before any logic, because the macro's access
time is 218 ps before derating.

5.2 Bank rotation
-----------------

Five clients share the banks. Client 0 is the RE writer and client 1 + s is
slice s. They meet the banks on a fixed rotation of five slots, counted by a
slot counter ``c`` that runs modulo 5 from core reset. In slot ``c``, client
``k`` owns bank ``(c + k) mod 5``, and the value 4 means that the client waits.
In every cycle four clients each own a different bank and one waits. The
counter runs on the datapath's gated clock, so it pauses while that clock is
stopped.

Each client meets the banks in ascending order, which is the order in which a
run of consecutive sequence numbers lies in them. A client with consecutive REs
to move therefore moves four REs every five cycles. The writer and every slice
get this rate whatever the other clients do, so no client is ever locked out.

5.3 Write and release pointers
------------------------------

The RE ingress gives each accepted RE the value of its sequence counter
``next``. The write pointer ``write`` is the sequence number of the next RE to
be written into a bank, and the release pointer ``release`` is the oldest RE
still held. All three reset to 0 at core reset and wrap modulo 2^18.
``s_re_tready`` is low while ``(next - release) mod 2^18 >= 1024``, while the
four-word write queue in front of the banks has no room for the REs in flight,
and in reset. The condition uses ``next`` rather than ``write`` so that REs
still in the ingress pipeline can never overwrite an unreleased RE.

The dispatcher keeps a newest-job record, the ``first_re`` of the newest job
that passed the checks, zero-PRB jobs included. A job that fails a check never
changes it, and a core reset sets it to 0. The requested release point is
the smallest of the newest-job record, the ``first_re`` of the oldest entry
that no sequencer has taken yet, and the next RE of every loading sequencer.
A job behind the newest-job record fails the late check (section 3). The job
ingress keeps its own copy of the record for the check, updated one cycle
before the dispatcher's, so that it already holds the job accepted just
before. Table entries therefore hold ``first_re`` in age order, and the oldest
waiting entry holds the smallest ``first_re`` of the waiting entries. A job
that passes the check lies at or above every requested point still in the
pipeline, and the record holds the point for it until it has an entry, so the
release pointer never passes one of its REs. A fully loaded job or a void
entry needs no REs. The candidates are compared as offsets in a window of
2,048 above ``release``. A candidate further ahead lies beyond ``write`` and
cannot hold the pointer. Because the point never passes the newest job's
``first_re``, a job sent in order is never late, and the stream stops 1,024
REs beyond the newest job until the host sends another one. After a core reset
with no job sent, the stream therefore stops after sequence numbers 0 to 1,023.

The release pointer moves to the requested point, but never backwards and
never past the write pointer. It follows the table and the sequencers five
cycles late, which only holds REs a little longer. With ``r`` the requested
point, the next release pointer is as follows.

::

    if (r - release) mod 2^18 >= 2^17
        release unchanged
    else if (r - release) mod 2^18 <= (write - release) mod 2^18
        release = r
    else
        release = write

The cap matters when a job is sent ahead of the stream, which the host may do
by up to 2^17 REs (section 3). Without it the pointer would pass ``write``, the
buffer would read as full and the stream would stop for good.

The oldest table entry always gets its REs. Its ``first_re`` is the smallest of
the table, so ``release`` is at or below it and the writer can always reach its
last RE, at most 119 REs further on.


6 Estimate store and retirement
===============================

6.1 Estimate store
------------------

The estimate store holds one 128-bit estimate per PRB and TRP. It consists of
four single-port 256x64 macros, two for each TRP side by side, so that estimate
``est[t][p]`` sits at address ``p`` of TRP ``t``'s pair. Each macro output is
registered before any logic.

Slices write estimates and detection loads read them. Each TRP pair serves one
access per cycle. A write goes first, and a load for that pair waits while a
write for it is pending. Writes and loads are each served in round-robin order
between slices. The dependencies of section 4.1 keep a write and a read of the
same address apart, so the order decides only the timing.

6.2 Retirement
--------------

A job retires when its last result has reached its destination, and its table
entry is then free. The retirement events are listed in the following table.

============================  =====================================================
Job                           Retires when
============================  =====================================================
estimate                      the estimate store writes its last estimate
detection, single or second   its last word enters the LLR output queue
detection, first              its last word is written into the merge buffer
void first                    the merge unit sets the discard mark (section 7.4)
void second                   the merge unit receives it (section 7.4)
malformed or late             at once, without a table entry
zero-PRB estimate or single   at once, without a table entry
============================  =====================================================

Both the estimate store and the merge unit lie in the spine next to the
dispatcher and raise the retirement themselves. The store writes at most one
estimate and the merge unit handles at most one word per cycle, so the
dispatcher captures up to two retirements per cycle in two registers and
clears both columns at the same edge. A slice reports only ``idle``, which
rises once the slice has sent its last result.


7 LLR merge
===========

7.1 Merge buffer
----------------

The merge buffer is two 256x64 macros used side by side as one 256x128 buffer.
Half ``h`` owns addresses ``128h`` to ``128h + 127``, and a job's word for RE
offset ``n`` uses entry ``128h + n``. A job has at most 120 REs, so the last
eight addresses of each half are never used. An entry holds 16 LLRs as 8-bit
signed values, field ``j = 8l + b`` at bits ``[8j+7:8j]`` for layer ``l`` and
bit ``b``.

The occasion field decides what happens to each word, as listed in the following
table.

=========  ====================================================================
Occasion   Word handling
=========  ====================================================================
single     sent out unchanged
first      written into its entry, sign-extended to 8 bits, and not sent
second     added to its entry (section 8.5), sent out, and the entry is freed
=========  ====================================================================

7.2 Written bits and pairing
----------------------------

Each entry has a written bit, which a first occasion sets when it writes the
entry and a second occasion clears when it reads it. The bit therefore tells
whether the entry has been written and not yet read. A second occasion's word
is held until its entry is written. A first occasion's word is held until its
entry has been read by the second of the previous pair, and while its half
carries the discard mark (section 7.4). The bits are flops, so a read and a
write of the same entry in consecutive cycles see each other. Core reset clears
every bit.

Together with rows 4 to 7 of section 4.1, the bits keep the pairs of one half
in table order. The first of a pair writes every entry before the next first
starts, and the second reads every entry before the next second starts, so a
second can only ever combine with its own first.

A held word stays at the head of its slice's result queue in the top and
blocks only that slice. The queue holds three words and the pin register beside
the slice holds a fourth, one word for each result credit. The merge unit
serves the slices whose words can proceed in round-robin order, at most one
word every two cycles from each slice and one word per cycle in all. A first
occasion's write never waits for ``m_llr_tready``. Every held word waits for a
job that has already issued, so the wait always ends.

7.3 Output
----------

Words of one job leave in RE order, and ``m_llr_tlast`` marks the job's last
word. Words of different jobs may interleave on the output, each with its own
``m_llr_tid``. A first occasion sends nothing.

7.4 Rejected pair members
-------------------------

A first or second occasion that fails only the range, count or late checks of
section 3 is not simply dropped, because its partner would then wait for ever.
It is entered as a void entry with the merge dependencies of its occasion. A
first or second occasion with zero PRBs that passes the checks is entered as a
void entry too, so that its partner finds the merge state of its half as the
pairing left it. A void entry takes no estimate store dependency, and no job
waits for it on the estimate store. A void second waits for the retirement, not
only the issue, of the earlier first on its half. A void entry needs no REs and
no slice, and is issued to the merge unit when it is the oldest ready entry, in
age order with the jobs. The outcome is listed in the following table.

============  ==================================================================
Void entry    Action at issue
============  ==================================================================
void first    The merge unit holds the void first until no entry of its half is
              written and the half carries no discard mark, so that the
              previous second occasion still combines normally. It then sets
              the mark, and the void first retires. The next second occasion
              on the half runs on a slice as usual, but the merge unit discards
              its words. It writes and reads nothing, sends nothing on
              ``m_llr_`` and clears the mark with its last word.
void second   The merge unit clears the written bits of the half, which drops
              the first occasion's words, clears the discard mark and retires
              the void second at once.
============  ==================================================================

A job that fails the field or pairing checks is retired at once and leaves the
merge state and the pairing of its half untouched.


8 Arithmetic
============

8.1 Notation
------------

The arithmetic is bit-exact, and the reference model and the RTL both implement
exactly what follows. Values are two's complement, ``>>>`` is an arithmetic
shift right (floor), and ``sat_N(x)`` clamps ``x`` to the range
``[-2^(N-1), 2^(N-1) - 1]``. An intermediate value is exact wherever no shift or
saturation is written, and section 8.6 gives the widths that hold it. An RE is
``y_a = (yI_a, yQ_a)`` for antenna ``a = 0..3``.

8.2 Pilots
----------

The pilot sequence is the Gold sequence of TS 38.211 clause 5.2.1, seeded from
``c_init``.

::

    x1(0) = 1,  x1(1..30) = 0
    x2(i) = bit i of c_init,  i = 0..30
    x1(n+31) = x1(n+3) xor x1(n)
    x2(n+31) = x2(n+3) xor x2(n+2) xor x2(n+1) xor x2(n)
    c(n)     = x1(n+1600) xor x2(n+1600)

8.3 Estimation
--------------

An estimate job for TRP ``t`` computes, for each PRB ``p`` from ``first_prb``
to ``first_prb + prb_count - 1``, the sum of the least-squares estimates of its
six pilots. Pilot ``i = 0..5`` sits on subcarrier ``k = 2i + t`` of the PRB, so
the RE has sequence number ``first_re + 12 (p - first_prb) + k``, and its pilot
index is ``m = 6p + i``.

::

    sI = 1 - 2 c(2m)                 sQ = 1 - 2 c(2m + 1)
    eI_a = yI_a * sI + yQ_a * sQ     eQ_a = yQ_a * sI - yI_a * sQ
    HI_a = sum over i of eI_a        HQ_a = sum over i of eQ_a

The sums fit 16 bits without saturation. The estimate word holds antenna ``a``
as ``HI_a`` at bits ``[32a+15:32a]`` and ``HQ_a`` at bits ``[32a+31:32a+16]``,
and is written as ``est[t][p]``.

8.4 Detection
-------------

For each PRB ``p`` of a detection job, ``H0 = est[0][p]`` and ``H1 = est[1][p]``
are loaded, and the slice forms the regularized Gram matrix, its determinant
and the filter. Sums run over the antennas ``a``.

::

    P00  = sum H0I_a^2 + H0Q_a^2            P11 = sum H1I_a^2 + H1Q_a^2
    P01I = sum H0I_a*H1I_a + H0Q_a*H1Q_a    P01Q = sum H0I_a*H1Q_a - H0Q_a*H1I_a

    g00  = min((P00 >>> 14) + noise_var, 32767)
    g11  = min((P11 >>> 14) + noise_var, 32767)
    g01I = sat_16(P01I >>> 14)              g01Q = sat_16(P01Q >>> 14)

    det  = g00*g11 - g01I^2 - g01Q^2,  and det = 1 where det < 1
    s    = leading zeros of det as a 32-bit word
    D    = bits [31:16] of (det << s)       2^15 <= D < 2^16
    R    = floor(2^30 / D)                  2^14 <= R <= 2^15
    sh   = max(26 - s, 0)

    U0I_a =  g11*H0I_a - (g01I*H1I_a + g01Q*H1Q_a)
    U0Q_a = -g11*H0Q_a - (g01Q*H1I_a - g01I*H1Q_a)
    U1I_a = -(g01I*H0I_a - g01Q*H0Q_a) + g00*H1I_a
    U1Q_a =  (g01I*H0Q_a + g01Q*H0I_a) - g00*H1Q_a

    Wr = sat_16(U >>> 10)                   for each of the 16 components U
    W  = sat_16((Wr * R) >>> sh)

Each of the 12 REs of the PRB is then equalized in order, for layers
``l = 0, 1``.

::

    accI_l = sum WI_la*yI_a - WQ_la*yQ_a
    accQ_l = sum WI_la*yQ_a + WQ_la*yI_a
    xI_l   = sat_16(accI_l >>> 9)           xQ_l = sat_16(accQ_l >>> 9)

8.5 Demapping, LLR word and combining
-------------------------------------

Each axis value ``v`` (``xI_l`` or ``xQ_l``) gives ``q = mod_order + 1``
levels. The unit ``u`` depends on the modulation, as listed in the following
table.

=========  =====  ======
Order      q      u
=========  =====  ======
QPSK       1      1931
16QAM      2      864
64QAM      3      421
256QAM     4      209
=========  =====  ======

The pilots of section 8.3 fill every subcarrier of a DMRS symbol with two CDM
groups and no data, so the DMRS takes the 3 dB boost of TS 38.214 and stands at
amplitude ``beta = sqrt(2)`` relative to one data layer. The estimate of
section 8.3 is ``6 sqrt(2) beta`` times the channel, 12 times at that power.
``W`` of section 8.4 is then about ``2^24`` times the pseudo-inverse of the
estimate, and ``x`` about ``2^15 / 12``, or 2,731, times the unit-power symbol.
Each unit is ``2^15 / 12`` times the amplitude unit of its constellation in
TS 38.211 (``1/sqrt(2)``, ``1/sqrt(10)``, ``1/sqrt(42)`` and ``1/sqrt(170)``),
rounded, so the thresholds ``2^(q-j) u`` below fall between the levels of the
constellation. The RE scaling cancels between the estimate and the data. It
only has to keep ``g00``, ``g11``, ``g01``, ``Wr`` and ``W`` unsaturated and
``g00`` and ``g11`` at 100 or above, where the floors of the shifts move the
scale by under 1%. A ``noise_var`` above zero shrinks ``x`` as MMSE detection
does. A DMRS at another power moves ``x`` by ``sqrt(2) / beta``, which biases
the inner-bit LLRs of 16QAM and above, so the host sends the DMRS at the 3 dB
boost (interface, section 4.1).

::

    v0 = v
    v1 = 2^(q-1) * u - |v0|          for q >= 2
    v2 = 2^(q-2) * u - |v1|          for q >= 3
    v3 = 2^(q-3) * u - |v2|          for q >= 4
    LLR of level j = sat_6(vj >>> llr_shift)

The I axis gives bits 0, 2, 4 and 6 from
levels 0 to 3 of ``xI_l``, and the Q axis gives bits 1, 3, 5 and 7 from levels 0
to 3 of ``xQ_l``, in the bit order of TS 38.211. A positive LLR means that the
bit is 0. ``llr_shift`` is taken from ``job_config`` (section 9.3).

The 96-bit LLR word holds layer ``l``, bit ``b = 0..7`` at bits
``[48l + 6b + 5 : 48l + 6b]``. Bits at or above ``2q`` of each layer are zero.
One word is produced per RE, in RE order.

A second occasion combines each field with its merge buffer entry (section
7.1) as follows.

::

    out_j = sat_6(entry_j + llr_j)       j = 8l + b

The combination covers all 16 fields, whatever the ``mod_order`` of either
occasion, so a field that one occasion leaves at zero carries the other's LLR.

8.6 Intermediate widths
-----------------------

The widths that hold each intermediate value exactly are listed in the following
table. They follow from 12-bit REs and 16-bit estimates.

=======================================  ==========================
Value                                    Width
=======================================  ==========================
``eI``, ``eQ``                           14-bit signed
``HI``, ``HQ``                           16-bit signed
``P00``, ``P11``                         33-bit unsigned
``P01I``, ``P01Q``                       34-bit signed
``g00``, ``g11``                         15-bit unsigned
``det`` before the floor of 1            32-bit signed
``U``                                    33-bit signed
``Wr * R``                               31-bit signed
``accI``, ``accQ``                       30-bit signed
``v0`` to ``v3`` and their magnitudes     17-bit signed
merge sum ``entry_j + llr_j``            8-bit signed
=======================================  ==========================


9 Register ring
===============

9.1 Packets
-----------

Control and status are reached over a daisy-chained byte ring on ``ring_clk``.
A packet is five bytes, a header followed by four data bytes that carry the
register value least significant byte first. The header is laid out as in the
following table.

=======  ==============  ===========================================
Bits     Field           Meaning
=======  ==============  ===========================================
[7:5]    node            0 top, 1 to 4 slice 0 to 3
[4]      write           1 write, 0 read
[3:0]    address         register address
=======  ==============  ===========================================

The chain runs from ``ring_in_data`` through the top node and the nodes of
slices 0 to 3 back to ``ring_out_data``. The top registers the bytes at the ring
input and beside the pins of each slice, and each node delays every byte by one
``ring_clk`` cycle. Each node counts the bytes that pass with valid high, so the
bytes of a packet may be separated by idle cycles. For a read addressed to it,
the node replaces the four data bytes with the register value captured when the
header passed. A write addressed to it takes effect one cycle after its fifth
byte has passed, so a read whose header directly follows that byte returns the
value before the write. A packet for an unknown node passes unchanged, and a
read of an unknown register of a known node returns 0. A write to a read-only
or unknown register is ignored.

The four slices are copies of one hardened block and cannot know their place in
the chain. Every slice node therefore answers to node 1 and forwards each header
with the slice numbers rotated down by one, as listed in the following table.
After the four slices every header has its original value again, so the host
sees its own headers at ``ring_out_data``.

================  =================
Node in           Node out
================  =================
1                 4
2, 3, 4           1, 2, 3
0, 5, 6, 7        unchanged
================  =================

9.2 Registers
-------------

All configuration lives in the top node. The top node's registers are listed in
the following table. Every register is 32 bits wide and unused bits read 0.

====  ==============  ======  ================  ====================================================
Addr  Name            Access  Reset             Bits
====  ==============  ======  ================  ====================================================
0     ``CONTROL``     RW      ``0x00000F06``    [3:0] ``llr_shift``, [11:8] ``slice_enable``
1     ``STATUS``      RW1C    0                 [0] late job, [1] malformed job, both sticky
2     ``JOB_COUNT``   RO      0                 jobs accepted on the job port, wrapping
3     ``SYMBOL``      RO      0                 [3:0] ``s_re_tuser`` at the last ``tlast``,
                                                [31:16] REs received with ``tlast``,
                                                wrapping
====  ==============  ======  ================  ====================================================

Each slice node holds status only. Its registers are listed in the following
table.

====  ==============  ======  ================  ====================================================
Addr  Name            Access  Reset             Bits
====  ==============  ======  ================  ====================================================
0     ``JOBS_DONE``   RO      0                 jobs completed by the slice, wrapping
1     ``STATE``       RO      0                 [0] busy
====  ==============  ======  ================  ====================================================

9.3 Crossings
-------------

``CONTROL`` crosses into the top's ungated core clock as one held set with a
request and an acknowledge. The ring side raises a request after every write
and when it leaves reset, and the core side asks for a reload when it leaves its
own reset. A write made while a transfer is under way goes out with the next
one. The dispatcher sends ``llr_shift`` to the slice in ``job_config`` with each
job, so no slice synchronizes configuration on its gated clock.

The status runs the other way. ``JOB_COUNT`` and ``SYMBOL`` are counted in the
top's core domain, and the late and malformed events are gathered there. A
snapshot of them crosses to the ring node as held data with a request and an
acknowledge, and a new snapshot starts once the previous one has been
acknowledged. The ring node copies the counts and sets the ``STATUS`` flags from
each snapshot, so the flags stay sticky in the ring domain while the counts
follow the core.

Each slice crosses ``JOBS_DONE`` and its busy bit from the slice's core clock to
its ring clock in the same way, repeating the handshake about every six
``ring_clk`` cycles. The handshake needs the slice's core clock, so the top keeps
each slice's root gate open after the slice goes idle and after a ring reset
(status hold, section 10.4). Apart from these and the reset synchronizers, the
design has no clock-domain crossing.

In every crossing the sending side loads the held data only as it raises a new
request, and no reset changes the held data. The receiving side copies the
data at most two of its own clock cycles after its last sample of a high
request, so each new request waits until the previous one has been low for
longer than that. A ``CONTROL`` request follows at least one ``ring_clk`` cycle
after the previous one fell. A status request follows at least 31 ``clk``
cycles (29 ns) after the previous one fell, which covers two ``ring_clk``
periods. The rule holds however a handshake was cut short, by a reset of either
side or by a slice clock stopped at its root gate, so the receiving side always
copies a whole held value. A reset loses at most the transfer under way, and the
next transfer starts from the states that the reset leaves. After a core reset
a status register therefore shows its old value until the first snapshot taken
after the reset arrives.


10 Clocks and modes
===================

10.1 Clocks
-----------

The clocks are listed in the following table. The names are the SDC names used
in the sign-off limits.

==================================  ==========================  ===========================  ===========================================
Clock                               Source                      Period                       Reaches
==================================  ==========================  ===========================  ===========================================
``clk``                             port ``clk``                0.943 ns                     core flops in ``func`` and ``capture``
``ring_clk``                        port ``ring_clk``           10 ns                        ring nodes in ``func`` and ``capture``
``scan_clk``                        port ``scan_clk``           2.5 ns                       shift clock divider and pulse gates
``shift_clk0`` to ``shift_clk3``    divider in the top          10 ns, edges 2.5 ns apart    top and slice 0 (``shift_clk0``), slices 1
                                                                                             to 3 in ``shift``
``shift_clk`` in the slice          slice ports ``clk`` and     10 ns                        every slice flop in ``shift``
                                    ``ring_clk``
==================================  ==========================  ===========================  ===========================================

``clk``, ``ring_clk`` and ``scan_clk`` are asynchronous to each other. The
cycle counts and bounds of the interface description hold at the periods of
this table, at any phase between the clocks. The ring bounds of its section 5
and the status hold of section 10.4 depend on the ratio of ``clk`` to
``ring_clk``. The output ``shift_clk_out`` forwards ``shift_clk0`` to the
tester, so the scan ports have the phase of their clock at the boundary.
``shift_clk1`` to ``shift_clk3`` follow it by 2.5, 5 and 7.5 ns.

10.2 Shift clock generation
---------------------------

The divider is a two-flop Johnson counter on ``scan_clk``, held in reset while
``test_mode`` is low. Its two outputs and their inverses give four 10 ns clocks
2.5 ns apart. Each passes a pulse gate whose enable is
``scan_en and not shift_hold``, retimed by one ``scan_clk`` flop, so the shift
clocks start and stop on whole pulses and are low outside shift. The pulse gates
are the only clock gates without ``scan_en`` on their test enable, so that
``shift_hold`` can stop them. The four shift clocks are
generated clocks on the pulse gate outputs, with their edges taken from
``scan_clk``, so every path between stagger groups is timed for setup and hold.

For the top and for each slice, the clock unit holds one multiplexer for the
core clock and one for the ring clock. Each selects the group's shift clock
while ``test_mode`` and ``scan_en`` are both high. A multiplexer switches only
while both of its inputs are low. In shift mode both clock ports of a slice
therefore carry the same shift clock.

10.3 Modes
----------

The modes are listed in the following table.

===========  =============  ===========  ===========================================
Mode         ``test_mode``  ``scan_en``  Timed clocks
===========  =============  ===========  ===========================================
``func``     0              0            ``clk``, ``ring_clk``, ``scan_clk``
``shift``    1              1            ``scan_clk``, ``shift_clk0`` to ``shift_clk3``
``capture``  1              0            ``clk``, ``ring_clk``, ``scan_clk``
===========  =============  ===========  ===========================================

The tester follows these rules, which keep every multiplexer switch between two
low clocks.

1. ``test_mode`` changes only while ``scan_en`` is low.
2. ``clk`` and ``ring_clk`` are stopped low while ``scan_en`` changes.
3. Shifting starts when ``scan_en`` rises with ``shift_hold`` low. The pulse gates
   open on whole pulses once the retimed enable has arrived.
4. To end a shift, the tester raises ``shift_hold`` while ``scan_en`` is still
   high, waits four ``scan_clk`` cycles for the pulse gates to close on whole
   pulses, and only then lowers ``scan_en``. ``shift_hold`` may fall again once
   ``scan_en`` is low.
5. ``scan_clk`` keeps running from the rise of ``shift_hold`` until ``scan_en``
   has fallen.

Rule 4 matters because the multiplexers follow ``scan_en`` at once while the
pulse gates follow it only after retiming. Lowering ``scan_en`` first would
switch a multiplexer while its shift clock could still be high.

10.4 Root clock gates
---------------------

Each slice's core clock passes a root clock gate in the top, after its
multiplexer. The enable of slice s's gate is the OR of the terms in the
following table, and ``scan_en`` drives the gate's test enable pin.

====================  ===================================================================
Term                  Holds the gate open
====================  ===================================================================
grant                 from the grant cycle until the slice is idle again (section 4.2),
                      from a register placed beside the gate
reset hold            from a core reset until the top sees the slice's ``idle`` high, and
                      at least seven cycles after the dispatcher leaves reset, so the
                      slice's synchronous reset completes
credit hold           while a result of the slice waits in its pin register or queue, or
                      a credit pulse is on its way and not yet captured by the slice
status hold           for 256 cycles after the top sees the slice's ``idle`` rise, and
                      for 256 cycles again when the ``CONTROL`` transfer that follows a
                      ring reset reaches the core
``scan_en``           on the test enable pin, so every shift pulse reaches the slice
====================  ===================================================================

The credit hold term exists because the slice raises ``idle`` after its last
result has left, while the credits for its last words are still coming back.
Without it the gate closes on the returning pulses, the slice loses credits and
after a few jobs stops for good.

The status hold term lets the slice's status crossing (section 9.3) finish
after the slice's last change. The hold lasts about 240 ns, more than two
handshakes at the ring clock's period. A ring reset clears the ring side of
every slice's crossing. A slice whose gate has closed could then wait with a
stopped clock for a handshake that the ring side never starts, and read zero
counts until its next job. The renewed hold after a ring reset lets every
slice, enabled or not, send its status again. The hold does not delay any
grant.

The top's ingress registers, dispatcher, ring crossing and reset logic run on
the ungated core clock. The top's datapath behind them (banks, crossbar,
estimate store and merge unit) has a root gate of its own. The dispatcher opens
it while the table holds an entry or any datapath register holds a word or a
pulse, and for the first seven cycles after a core reset. Inside the top
and the slices, synthesis adds register-level clock gates on every enable group
of eight or more flops, with ``scan_en`` on their test enable.


11 Resets
=========

The design has two functional reset domains. ``rst_n`` resets the core domain
and ``ring_rst_n`` the ring domain. Both assert asynchronously at their pins
and are released through a reset synchronizer in the top. They then reach the
slices as synchronous resets through registered fan-out, on the slice ports
``rst_n`` and ``ring_rst_n``. Every other flop has a synchronous reset, because
no ASAP7 scan flop has an asynchronous one. In test mode the synchronizer
outputs are bypassed by the pins.

A reset of one domain alone acts as listed in the following table.

=======================  ==========================================================  ==========================================================
Reset                    Clears                                                      Keeps
=======================  ==========================================================  ==========================================================
core (``rst_n``)         job table, every pipeline, the slices, the sequence         ``CONTROL`` and the ``STATUS`` flags, and the core reloads
                         counter, write and release pointers, newest-job record,     ``CONTROL`` when it leaves reset
                         pairing state of both halves, written bits and discard
                         marks, result credits, and the core counts behind
                         ``JOB_COUNT``, ``SYMBOL`` and ``JOBS_DONE``
ring (``ring_rst_n``)    every ring register back to its reset value, the packet     jobs, REs and results in flight, the core's configuration
                         position in every node                                      until the reset values have crossed
=======================  ==========================================================  ==========================================================

After a ring reset the counts return with the snapshots from the core, within
the bound that the interface description gives in section 5. This holds for an
idle slice too, because the renewed status hold of section 10.4 runs its clock.
After a core reset no job is granted until the ``CONTROL`` reload has arrived
from the ring domain.

In ``func``, ``ring_clk`` runs whenever ``clk`` runs. It may stop low while
``rst_n`` is low and stay stopped after the core reset ends, and the host then
sends no job until ``ring_clk`` runs again. The ring side answers the core's
reload request during the reset, so the reload can arrive with ``ring_clk``
stopped and jobs can be granted. A slice that finishes a job and whose status
hold ends before ``ring_clk`` runs again keeps a stale ``JOBS_DONE`` until its
next job, beyond the bound of section 5 of the interface description.

SRAM contents are not cleared by either reset and hold no valid data after a
core reset. The core samples configuration only at issue, so a job in flight
completes with the configuration it started with, whatever a ring reset or a
write does in the meantime.

No port accepts a transfer while the logic behind it is in reset. In particular
``s_re_tready`` and ``job_ready`` are low during a core reset and
``ring_in_ready`` is low from a ring reset until every ring node has left it.
The interface description gives the cycle-level behaviour of each port.


12 Scan
=======

Full scan uses the platform's scan flops. They are swapped in and stitched by
the project's own scripts after synthesis and again after global placement.
There are 20 chains, and no chain crosses a stagger group, so none needs a
lockup latch. The chains are listed in the following table.

=========  ===============================  ===========  ==================
Chains     Bits of ``scan_in``,             Level        Clock
           ``scan_out``
=========  ===============================  ===========  ==================
0 to 3     3:0                              top          ``shift_clk0``
4 to 7     7:4                              slice 0      ``shift_clk0``
8 to 11    11:8                             slice 1      ``shift_clk1``
12 to 15   15:12                            slice 2      ``shift_clk2``
16 to 19   19:16                            slice 3      ``shift_clk3``
=========  ===============================  ===========  ==================

Chain ``4 + 4s + i`` enters slice s on its ``scan_in[i]`` and leaves on its
``scan_out[i]``.

Every root and register-level clock gate takes ``scan_en`` on its test enable
pin, and every SRAM select is held off while ``scan_en`` is high. The reset
synchronizers, the divider and the divider's retimed pulse gate enable are the
only flops outside the chains, and no chain ends on the first stage of a
synchronizer. In the RTL, ``scan_out`` is
tied low and ``scan_in`` is unread until the chains are stitched.

The chains are stitched after global placement. The scan flops of a level are
split from west to east into four strips of equal count. Inside a strip a
chain takes the flops of one clock gate group after another, a group being
the flops behind the same nearest clock gate or the same ungated root, so
that a link joins two clock subtrees only at a group's end. The groups follow
the path down the half of the strip nearer the scan input and back up the
other half, and each group runs in the order that gives the shortest wire.
A synchronizer's first stage always shifts into its own second stage. In shift
mode the core and ring clock trees of a level carry the same shift clock, so a
chain may pass from one to the other without a lockup latch. Each chain takes
the core tree's flops first and the ring tree's last. The ring tree has far
fewer sinks and the earlier clock, so the one crossing in a chain launches late
and captures early, which adds to its hold margin.

The chain description of a level is the text file
``build/<level>/<level>_chains.txt``. Lines that begin with ``#`` are comments.
Each record is a block of lines, each a keyword and its values, as listed in
the following table.

==========  ================================================================
Keyword     Value
==========  ================================================================
chain       chain number, 0 to 19 at the top
scan_in     scan input port
scan_out    scan output port
clock       shift clock, ``shift_clk`` in the slice, ``shift_clk0`` to
            ``shift_clk3`` at the top
length      number of scan flops
parity      1 when ``scan_out`` gives the complement of the bit shifted in
            ``length`` shifts earlier, else 0
crossings   number of links between flops of different clock gate groups
cell        one line a flop in shift order from ``scan_in``, with its netlist
            instance name and the functional clock of its tree (``clk`` or
            ``ring_clk``)
end         end of the record
==========  ================================================================

At the top a slice's flops carry the slice instance name and a slash
(``u_slice2/ring_node.hit_reg``). Every scan flop is an SDFH, which has only an
inverted output, so a chain of even length has parity 0.


13 Floorplan
============

The top is a 2:1 rectangle, and each slice a rectangle of about 1:1.4 with its
height along y. Section 15 gives the placed outlines. The top's width is set by
the row of slices and its height follows from the 2:1 ratio.

The four slices lie in a row along the south edge, west to east as slices 0 to
3, with plain 12 um channels between them. The row is 399 um long and leaves
60 um at each end, and the top is 519.5 x 259.7 um. The memories form a macro
row flush with the north core edge, and the spine is the band of about 47 um
between that row and the slices. It holds the top's registers for each slice's
pins, directly above those pins, and carries the crossbar's east-west traffic
on M2, M4 and M6 over its whole height.

Until run T14 the macro row stood on a 14 um register row above the slices,
with a band of 33 um above it. The macros block M1 to M4, so the east-west
traffic split between the two bands and the global route overflowed under
banks 1 and 2. With the macro row flush north, the trial route of run T14 has
no overflow.

The RE banks sit in the middle of the macro row, over the channel between
slices 1 and 2. From there the crossbar reaches the outer slices over about
one and a half slice pitches instead of three. The banks form two pairs, each
facing a 28 um channel that holds the pins of both and their read registers.
The estimate store sits east of the banks as two stacked columns facing a
28 um channel, and the merge buffer follows as one column with its pins east,
towards the merge logic and the LLR output. The two memories of a column stand
0.96 um apart, since the upper one's lowest pin lies 48 nm above its edge and
a wire to it broke M4 spacing against the lower one in run T14. The dispatcher lies east of the
merge buffer under the job and ring pins on the north edge. RE ingress
occupies the west end of the spine and the LLR output stage its east end. The
clock, reset and scan pins enter on the north edge west of the banks.

Every macro is placed with its pin edge facing its logic. The platform macros
have their pins on their west edge, so a macro is placed in R0 to face west and
in MY to face east. Macros lie on the manufacturing grid, flush with a core edge
or with a channel wide enough for their pins.

Slice pins lie on the slice's north edge, facing the spine. Inside a slice the
four staging macros lie along the north edge in two pairs, each facing a
channel. The outer macros are flush with the west and east core edges and the
inner two stand back to back in the middle. The job and load pins sit over the
west channel, and the result, idle, clock, reset, ring and scan pins over the
east one. The CMAC array, solver and demapper fill the south of the slice.

The routing and power layers are listed in the following table.

==========  =================  ========================================================
Level       Signal routing     Power grid
==========  =================  ========================================================
slice       M1 to M6           rails on M1 and M2, straps on M5 and M6, M6 pins
top         M1 to M7           rails on M1 and M2, M5 straps over every SRAM, straps
                               on M7, M8 and M9
==========  =================  ========================================================

The slice's M6 straps lie on a 5.4 um pitch and its M5 straps on half that,
2.7 um, so that the M1 and M2 rails that end at a staging macro's halo reach an
M5 strap close to their ends (run S7).

In the top, M8 and M9 carry power from a bump array on a 48 um pitch, with VDD
and VSS bumps alternating. The top's M7 straps connect to each slice's M6 pins.
The M7 pairs lie on a 10.8 um pitch. A row that ends at a memory's halo more
than a quarter pitch from the nearest strap of either rail gets a pair of its
own at that end, since such an end is fed from one side only. The clock
buffers at the east end of a bank channel dropped 2.32% on VSS there in run
T14. The V6 cuts of the stacks from the M2 rails to the M7 straps are split onto a
0.08 um pitch, the connections from the memories' and slices' M6 to M7 take a
cut pitch of 0.08 um, and those from M8 to M9 one of 0.114 um, since the
default arrays break the deck's via spacing. A cut pitch on the whole M2 to M7
stack widened its M3 pads, which the router could not clear in run T15.


14 Budgets
==========

14.1 Clock and port budgets
---------------------------

The core clock period is 943 ps, with 28 ps setup and 8 ps hold uncertainty and
a 5% derate on cells and nets at SS, 0.63 V, 100 C. Hold is also checked at FF.
The SRAM macros have typical views only and carry a 10% derate.

The share of a port path left inside the design is

.. math::

   t_\mathrm{inside} = T - u_\mathrm{setup} - t_\mathrm{outside}

where ``T`` is the period of the port's clock, ``u_setup`` the setup uncertainty
and ``t_outside`` the input or output delay. The budgets of the top ports are
listed in the following table.

=====================  ======  ===========  ===========
Ports                  T       Outside      Inside
=====================  ======  ===========  ===========
``s_re_*``             943 ps  425 ps       490 ps
``job_*``              943 ps  375 ps       540 ps
``m_llr_*``            943 ps  520 ps       395 ps
``ring_*``             10 ns   5 ns         4.97 ns
``scan_*``             10 ns   4 ns         5.97 ns
``shift_hold``         2.5 ns  1.25 ns      1.22 ns
=====================  ======  ===========  ===========

``shift_hold`` is timed in ``shift`` against ``scan_clk``, whose 2.5 ns period
cannot hold the 4 ns of the scan ports, so it gets half the period outside.

Every core port is registered at the edge, so the inside share holds only the
port buffer, the wire to the edge register and its setup or clock-to-output
time. An SS RVT flop takes about 110 ps from clock to output and 30 ps of
setup, which leaves more than 200 ps of wire even on the LLR outputs.

14.2 Slice port budgets
-----------------------

The slice's port budgets come from the top's timing. Every slice port is
registered inside the slice, and every top signal to or from a slice is
registered in the top directly above the slice pins. The top's side of each
boundary path is therefore a clock-to-output time and about 10 um of wire, and
most of the period is left to the slice. The starting budgets are listed in the
following table. They are first estimates, to be replaced by the figures that
the top's first timing run gives.

==============================================  =============  =====================  =====================
Ports                                           Clock          Input delay            Output delay
==============================================  =============  =====================  =====================
``job_*``, ``load_*``, ``result_credit``,       ``clk``        300 ps, first          none
``rst_n``                                                      estimate
``result_*``, ``idle``                          ``clk``        none                   300 ps, first
                                                                                      estimate
``ring_in_*``, ``ring_rst_n``                   ``ring_clk``   300 ps, first          none
                                                               estimate
``ring_out_*``                                  ``ring_clk``   none                   300 ps, first
                                                                                      estimate
``scan_in``, ``scan_out``                       ``shift_clk``  300 ps, first          300 ps, first
                                                               estimate               estimate
``test_mode``, ``scan_en``                      none           static in each mode    none
==============================================  =============  =====================  =====================

At 300 ps outside, a slice input register gets ``943 - 28 - 300 = 615`` ps for
its pin-to-register path. The same 300 ps on the 10 ns ring and shift clocks
leaves those ports far from binding. The boundary holds only if the top's clock
tree balances the slice's internal clock insertion delay at its clock pin.
Otherwise the difference appears as hold on every slice input.

14.3 Crossbar reach
-------------------

A crossbar load path takes three cycles. In the first, the macro's output is
registered beside its bank. In the second, that register drives the slice's
multiplexer and a repeater register, which placement puts along the spine
between the banks and the slice. In the third, the repeater register drives
the top's load register above the slice pins. The banks are centred on
x = 260 um, and the far end of slice 0 or slice 3 lies 200 um away along x.
Together with up to about 130 um along y from the banks' pins down to the
slice pins, the longest load wire is about 330 um, and each of the two
register-to-register cycles carries about half of it.

Split into repeated segments of 75 um on M5 (19.3 ohm and 0.172 fF per um),
each segment has 1.45 kohm and 13 fF. A BUFx4 at SS drives it in about 65 ps,
and the wire adds ``0.5 * 1.45 kohm * 13 fF = 9`` ps, so the 330 um take about
330 ps. With the flop's 110 ps, two levels of multiplexer at about 50 ps each,
30 ps of setup and the 5% derate, one cycle for the whole wire needs about
600 ps of the 915 ps left after uncertainty. That estimate held with placement
parasitics (run T5, +33.4 ps) but not with the wires of a trial global route
(-141.9 ps), where the routed wire and its buffers took far longer than the
repeated-segment figure. The repeater register halves the wire a cycle. Loads
have no flow control and arrive in order, so the extra cycle only delays the
first load of a job, by one cycle after its job word.

14.4 Root gate enable and pick
------------------------------

The grant register sits beside its root gate, so the enable path spends only
the register's clock-to-output time, a short wire and the gate's setup of about
70 ps. That is about 200 ps. The register is a leaf of the ungated tree while
the gate sits near its root, so the insertion delay between the two also comes
off the period. The tree may spend up to about 600 ps there before the path
fails. The dispatcher's late logic, the oldest-ready pick and the grant, ends at
that register's input and has the whole cycle.

14.5 Throughput
---------------

With ``C = CMAC_COUNT`` complex multipliers, the slice works on ``C`` sums at a
time. For one PRB of a detection job the Gram matrix takes six sums of two
terms, the filter two passes of four sums of two terms, and the 12 REs take 24
sums of four terms, one for each RE and layer. A PRB therefore takes the
following number of cycles.

.. math::

   N_\mathrm{PRB} = 2 \lceil 6/C \rceil + 4 \lceil 4/C \rceil
                    + 4 \lceil 24/C \rceil

At ``C = 2`` this gives 6 + 8 + 48 = 62 cycles for 12 REs, or 5.17 cycles per
RE against the 8 allowed. The slice overlaps the phases of consecutive PRBs in
the order Gram 0, filter 0, Gram 1, REs 0, filter 1, Gram 2, REs 1 and so on,
so only the first PRB of a job adds its loads, Gram matrix and reciprocal. In
the slice's unit testbench a 10-PRB job with back-to-back loads gives its first
result 57 cycles and its last 658 cycles after ``job_valid``, 5.48 cycles per
RE. ``C = 3`` and ``C = 4`` would give 3.67 and 2.67 cycles per RE by the
formula, but there the multipliers stop being the limit. The solver's shared
multiplier and the loads then set the rate, and the same job measures 4.37 and
4.06 cycles per RE.

The pool's four slices then detect ``4 / 5.17 = 0.77`` RE per cycle, against the
0.5 required. The margin covers job overheads. A whole 10-PRB job loads 20
estimate words and 120 REs, which take 170 cycles at the bank rotation's rate.
Even with no overlap between loading and computing, the job takes
``620 + 170 = 790`` cycles for 120 REs, 6.6 cycles per RE and 0.61 RE per cycle
for the pool. Both occasions of a merge pair run at once on two slices, so
repetition costs no rate.

The RE writer moves four REs every five cycles, 0.8 RE per cycle, which is above
the 0.5 that the pool consumes.

The top-level testbench measures both rates on the full design at
``CMAC_COUNT`` 2, detected REs per cycle in the workload run and cycles per
RE in the long_job run, from the job's acceptance to its last word, dispatch
and loading included. The figures of sign-off's bench check on the frozen RTL
(section 17) stand, with their run, in the status table of the Eibar-LJD
README, section 1.

14.6 Cells and area
-------------------

The area figures use 0.16 um2 per placed cell and the platform macro sizes. The
slice is held to 54% utilization, counted as cells and macros over the core.
The resulting outlines are listed in the following table. They are first
estimates, corrected at the first synthesis (section 15).

================================  ==============  ==============
Quantity                          Slice           Top
================================  ==============  ==============
cells (first estimate)            25,000          15,000
cells (corrected estimate)        33,000          41,000
cell area                         4,000 um2       2,400 um2
macros                            4 x 8.36 x      4 x 16.72 x 84,
                                  33.6 um         6 x 16.72 x 42 um
macro area                        1,124 um2       9,830 um2
cells and macros                  5,124 um2       12,230 um2
core for 54%                      9,488 um2       not limited
outline                           83 x 116 um     440 x 220 um
utilization in the outline        53%             21% outside slices
================================  ==============  ==============

The top's outline is set by the slice row and the spine rather than by its own
cells. The row of four slices and three channels is 368 um long, and the spine
above the 116 um slices must hold the 84 um banks and a row of registers.
The top therefore holds 38,512 um2 of slices, 9,830 um2 of macros and
2,400 um2 of cells in 96,800 um2. The first estimates gave
``4 x 25,000 + 15,000 = 115,000`` cells for the whole design. The estimates
were corrected to 33,000 for the slice and 41,000 for the top after the first
synthesis at the lowest ``CMAC_COUNT`` (section 15), since the top's function
needs the cells that run T14 counted, which gives ``4 x 33,000 + 41,000 =
173,000`` cells. The top's cell limit is twice its corrected estimate, 82,000,
and the slice's stays at 50,000, twice its first estimate. Both outlines are
frozen at 90.72 x 126.36 um for the slice and 519.48 x 259.74 um for the top,
at most 11,465 and 134,935 um2 of die area.

14.7 IR drop
------------

The static IR limit is 3% at 1.25 times the full-pool workload's average power.
The drop scales with current, so at the workload's own power the limit is
``3% / 1.25 = 2.4%``, 15.1 mV of the 0.63 V supply. The drops of the two levels
add, so the limit is shared as 1.9% (12.0 mV) for the top and 0.5% (3.2 mV) for
the slice. The slice takes the small share because its current reaches its M6
pins from the top's M7 straps all over its area and travels only a few tens of
um inside it. The same split applies in functional and in shift mode.

Sign-off judges the drop at SS, 0.63 V and 100 C. The functional drop is taken
at the average power of the workload's busy window, in which all four slices
run, and the shift drop at that of the shift window.

14.8 SRAM power
---------------

The platform's Liberty views charge the macro clock pins on every edge whether
the macro is selected or not, which gives a 128x64 macro 5.7 mW at 1.06 GHz. The
project therefore writes its own Liberty view of each macro, with the platform's
timing figures and the specified power. A macro selected in every cycle at
1.06 GHz draws its active figure, and a deselected macro draws 0.1 mW. The
figures are listed in the following table.

=======================  =====  ==========  ===========  ==============================
Macro                    Count  Active      Deselected   Energy per selected access
=======================  =====  ==========  ===========  ==============================
``fakeregfile_128x64``   16     2.2 mW      0.1 mW       0.99 pJ per read and per write
``fakeram_256x64``       6      2.6 mW      0.1 mW       2.36 pJ
``fakeram_256x128``      4      3.8 mW      0.1 mW       3.49 pJ
=======================  =====  ==========  ===========  ==============================

The deselected figure is the macro's leakage, and the energy per selected
access is ``(active - deselected) / 1.06 GHz``. The two-port register file
splits that energy evenly between its read and write ports, so a cycle that
both reads and writes draws the active figure. The views are used at both
levels, in every mode and in the IR analysis. Their timing is the platform's
typical view at every corner, with the 10% derate of section 14.1, so power and
timing figures that rest on them are estimates.

14.9 Threshold voltage, hold buffers and idle power
---------------------------------------------------

At most 35% of the cells may be SLVT. SLVT cells leak far more than the others.
At SS and 100 C a BUFx4 leaks 3.3 nW as RVT, 22.6 nW as LVT and 143.7 nW as
SLVT, so one SLVT cell leaks as much as 44 RVT cells. The SLVT share therefore
counts against the idle budget below as well as against its own limit.

Hold buffers must stay under 10% of the cell area. At 0.16 um2 per cell and
0.058 um2 per HB1xp67, the limit allows one hold buffer per 3.6 cells. The SRAM
input pins are the largest known need, 3,342 in all (584 in each slice and
1,006 in the top). Even two buffers on every pin take 1.7% of a slice's cell
area and 4.9% of the top's. The rest of the budget is left for shift-mode hops
inside a stagger group and for the top-to-slice boundary (section 14.2).

Idle standard-cell power, with clocks running and no jobs, must be at most 14%
of the full-load workload's. In idle every slice root gate is closed, so the
slices draw leakage only, and the top's datapath gate is closed too. What
remains is leakage of every cell, the ungated top logic (ingress registers,
dispatcher, ring crossing and reset logic) with its clock tree, and the ring
domain at 100 MHz. At 35% SLVT and the BUFx4 figure, leakage alone would be
about ``115,000 x 0.35 x 144 nW = 5.8`` mW, so the SLVT share is kept well
below its limit to meet the idle budget. The full-load figure is the power of
the workload's busy window and the idle figure that of its idle window, both
at SS, 0.63 V and 100 C, where leakage is largest.

14.10 Shift timing
------------------

The shift clocks run at 10 ns, and the stagger groups are 2.5 ns apart. A path
inside a group has the whole period for setup and the usual hold check. A path
from one group to the next has at least 2.5 ns for setup, and a path back has at
least 2.5 ns of hold margin, so no crossing between groups needs hold buffers.

14.11 Clock tree budget
-----------------------

The clock trees are built to a budget that keeps the hold buffers within
their share of section 14.9 and takes no more than a tenth of the period from
setup. The budget is listed in the following table. The own clock tree check
judges it on the clock of each mode at SS and FF, and reports the widest
spread inside each clock gate group with its earliest and latest register.

================================================  ===============  ===============
Quantity                                          Slice            Top
================================================  ===============  ===============
register skew of the mode's clock, SS and FF      at most 90 ps    at most 90 ps
memory clock pins against the register mean       -60 to 0 ps      -60 to 0 ps
slice registers against the top's register mean                    -40 to +40 ps
hold buffers after the tree stage                 under 7%         under 7%
registers under one leaf buffer                   within 30 um     within 30 um
================================================  ===============  ===============

A register skew of 90 ps is about a tenth of the 943 ps period, the setup that
a late launch may take from its capture beyond the setup uncertainty. A hold
buffer adds about 10 ps at FF and takes 0.073 um2, so the top's 10% share of
about 8,000 um2 of cells holds about 11,000 buffers, or about 110 ns of
repaired hold. The route stage's repair added about 3 points of area in runs T17
and T18, so the tree stage spends at most 7%. A link between two registers
with no logic between them, a scan link or a flop that feeds the next through
one inverter, meets hold at FF by about 5 ps when both ends share a clock
arrival, and each further ps of skew costs a tenth of a buffer. The chains
therefore leave a clock gate group only at its end (section 12).

Each memory input needs about 50 ps of hold, so each memory's clock pin runs
up to 60 ps ahead of the register mean, as far as the setup of its write paths
allows. A slice counts by its registers, reached at its clock pin plus its own
insertion, the clock tree path of its timing view. It stays within 40 ps of
the top's register mean either way, since its outputs feed top registers and
its inputs come from them. A leaf buffer's registers lie within 30 um of each
other, which keeps the clock slew at the registers within the 60 ps that
sign-off's clock check allows at TT.


15 First synthesis
==================

The first synthesis ran ``flow/synth/synth.tcl`` on both levels at
``CMAC_COUNT`` 2, and the outlines come from the placed databases of both
levels. The results are listed in the following table. Cell areas leave out
the macros.

================================  ==============================  ==============================
Quantity                          Slice                           Top
================================  ==============================  ==============================
``CMAC_COUNT``                    2
cells                             37,392                          43,799, about 40,500 without
                                                                  buffers
flops                             3,670                           9,216
clock gates                       53                              94
SLVT share                        16.4%                           15.7%
cell area                         4,620 um2                       5,800 um2
outline                           98.1 x 136.6 um (1:1.39)        501.1 x 250.6 um (2:1)
utilization after placement       54.5%
================================  ==============================  ==============================

``CMAC_COUNT`` stays at 2, the lowest legal value, because the slice is already
above its estimate of section 14.6 at 2. The largest units are listed in the
following table.

=========================  =====  ==========  ===================================================
Unit                       Level  Cells       Content
=========================  =====  ==========  ===================================================
``ljd_cmac_array``         slice  18,346      two CMAC lanes with carry-save Booth rows,
                                              despreading
``ljd_hermitian_solver``   slice  10,092      Gram, adjugate, reciprocal and scaling
``ljd_crossbar``           top    14,470      result queues and the registers beside the slice
                                              pins
``ljd_dispatcher``         top    13,420      job table with its dependency and age matrices
``ljd_llr_merge``          top    7,638       entry states and output queue
=========================  =====  ==========  ===================================================

Most of the top's cells are flops with their output inverters in the result
queues, the pin registers and the job table. The top's count is above its cell
limit of section 14.6. The slice's outline follows its placed netlist at the
utilization target, and the top's width is set by the row of four slices with
12 um channels. The outlines join the limits at RTL freeze, which has not been
declared.

The timing closure of both levels changed these figures, as listed in the
following table. The synthesis script now maps each flop with its inverter in
front of the data input, and the slice's units take one mapping pass. The
slice's core is sized from the floorplan's cell area of 4,557 um2, in which
every flop already counts as a scan flop. That area grows by 1.05 for the clock
tree, repair and hold buffers, so the core for 54% is
``(4,557 x 1.05 + 1,124) / 0.54 = 10,942`` um2, which whole sites and pairs of
rows at 1:1.4 round up to the figures of run S7 in the table.

================================  ==============================  ==============================
Quantity                          Slice                           Top
================================  ==============================  ==============================
cells                             32,634                          38,627
outline                           90.7 x 126.4 um (1:1.39),       set by the slice row, 2:1
                                  run S7
core                              88.56 x 124.20 um,
                                  10,999 um2, run S7
utilization, routed               54.6%, run S7
setup slack, placed, SS           +60.3 ps (trial route)          see the run table
================================  ==============================  ==============================


16 Protocol model check
=======================

16.1 Models
-----------

The dispatcher's ordering rules were model-checked with rumur before its RTL
was written. The message model ``model/murphi/ljd_messages.m`` takes each job
word, grant, load, result word, retirement and release as one step, in every
order that the units allow, and stops on any message that the receiving unit
does not expect in its state. The pipeline model ``model/murphi/ljd_pipeline.m``
updates the dispatcher's valid bits, matrices, ready register, issued bits,
retirement captures, busy state, job registers and repeater stages on one clock
edge, with only the stalls and bypasses that this specification states. Both
run at the smallest size at which requests collide, as listed in the following
table.

==================  =====================================================  ============================  =========  ======
Model               Checks                                                 Size                          States     Time
==================  =====================================================  ============================  =========  ======
``ljd_messages``    a grant reaches only an idle slice, one writer per     3 slices, 4 entries, 2 TRPs,  3,642,620  78 s
                    estimate entry, estimates loaded after their write     2 PRB ranges, 2 halves of 2
                    and before the next, REs loaded only while written     entries, 4 sequence numbers,
                    and held, a second combines only with its own first,   a buffer of 2, 1 RE a job
                    pairs use a half in acceptance order, release never
                    passes write, every job retires once the host
                    stops
``ljd_pipeline``    the pick is the oldest ready entry, no entry granted   2 slices, 4 entries, 2        2,025,458  91 s
                    twice or before a job it depends on, no job word       repeater stages, a job holds
                    reaches a busy slice, the seven-cycle bound,           a slice 1 to 3 cycles
                    freedom from deadlock
==================  =====================================================  ============================  =========  ======

``make model`` runs both models. The times are for four threads, with the
generated C compiled with ``-O2 -mcx16``. Three slices is the smallest pool in
which a first occasion, its second and the next pair's first run at once, so
the pair order faults need them. The models' own ``faults`` target runs each
model again with one rule changed. All 18 such runs stop with their named
error, together in 183 s.

16.2 What the models leave out
------------------------------

The message model leaves out single detection jobs, which take the estimate
dependencies of any detection job and touch no merge entry, and jobs retired
at once as malformed. A result word is sent and taken in one step, so result
credits and the bank rotation are absent, and a retirement is captured in the
step that raises it. Sequence numbers are held as distances from the release
pointer.

The pipeline model leaves out void entries, merge holds and the RE buffer. REs
become written for the oldest entry that lacks them, estimate jobs have one
TRP and occasions use one merge half.

Job contents, arithmetic, resets, the ring and clock gating are outside both
models. The rule that rejected jobs never change the newest-job record
(section 5.3) is reasoned, not checked. No run used fewer than two enabled
slices, although with the host rule of section 3 one slice suffices.

16.3 Findings
-------------

The faults that the models found in the plan, and the rule now in the design,
are listed in the following table. Each was shown by a run that fails without
the rule.

===========================================  ====================================  ======================================================
Failing case                                 Run                                   Rule in the design
===========================================  ====================================  ======================================================
Merge dependencies that wait only for        ``messages_old_merge_rule``           rows 6 and 7 of section 4.1
issue let F1, S1 and F2 on one half run on
three slices at once, and F2 writes entry
0 before F1.
A zero-PRB job ahead of the stream moves     ``messages_old_release_rule``         the release pointer stops at the write pointer
the release pointer past the write                                                 (section 5.3)
pointer.
F1 and F2 on one half before S1. F2 holds    ``messages_two_firsts_ahead``         the host rule of section 3, enforced by the pairing
a slice until S1 reads the half, jobs that                                         check
wait for F2 fill the table, and S1 is
never accepted.
A void first marks its half while the        ``messages_void_first_after_issue``   the void first waits in the merge unit for a half with
previous second still runs. The second                                             no written entry and no mark, and first-occasion
discards its own words, or the mark is                                             words wait while their half is marked (sections 7.2
absorbed and the next second waits for                                             and 7.4)
ever.
A void second clears the half while the      ``messages_void_second_after_issue``  the void second waits for the retirement of the
earlier first still writes.                                                        earlier first (section 7.4)
Both members void leave the mark set, and    ``messages_void_second_leaves_mark``  the void second clears the mark (section 7.4)
the next pair's second discards its words.
One detection job goes to both slices.       ``pipeline_ready_keeps_granted``      the ready register drops the entry granted in the
                                                                                   same cycle (section 4.2)
A job entered as a retirement is captured    ``pipeline_row_ignores_clear``        the new row leaves out columns cleared at the same
keeps that wait for ever.                                                          edge (section 4.2)
Busy taken from the ``idle`` pin sends a     ``pipeline_busy_from_idle_pin``       busy from the grant until ``idle`` is seen to fall
second job word to a busy slice.                                                   and rise (section 4.2)
An age column kept from the entry's          ``pipeline_age_column_kept``          the new entry writes its row and its column (section
previous job lets a younger job win.                                               4.2)
Three repeater stages on the job path.       ``pipeline_three_repeaters``          the bound holds with two stages and no margin, and
                                                                                   the RTL uses none (section 4.3)
===========================================  ====================================  ======================================================

The other seven fault runs each remove a dependency, the ready rule or the
busy check of section 4, and confirm that the checks see it.

The RTL's form of the void first rule, a wait in the merge unit instead of a
dependency on the previous second's retirement, passes a copy of the message
model at the same size (3,872,748 states, 81 s). The committed model keeps the
dependency form. The models also showed that void entries can wait in age
order behind jobs without a deadlock, so they need no separate path.

Where the plan left a choice open, the models fixed it as sections 3, 5.3, 6.2
and 7.4 now state. The k-th second on a half pairs with the k-th first, void
ones counted. A second whose first was void runs on a slice and nothing of it
reaches ``m_llr_``. Void entries never hold the release point. The merge unit
acts on a void entry before any word of a later job, and the dispatcher takes
two retirements in one cycle.

16.4 Tests
----------

Each counterexample is written up as a directed testbench case. The testbench
and the unit testbenches cover the findings as follows. The occasions run sends
pairs back to back on each half, and the malformed run a void first behind a
running second and a void second behind a writing first. The slot_ahead run
sends zero-PRB jobs ahead of the stream, and the resets run streams with no
job after a core reset. The dispatcher's unit testbench checks every ordering
rule, the oldest-ready pick and slice ownership at each issue. The issue
latency assertion checks the bound in every run, and the dependency run makes
its case. Three cases are not yet bench runs: two firsts sent ahead on one
half, both members of a pair void, and a job entered in the cycles around a
retirement.


17 RTL freeze
=============

The RTL of both levels is frozen at commit ``96feb5f``. The first pass of
scan, clock trees, routing and sign-off called for two repeater registers, on
the load path and the job path, for reset gates that synthesis keeps apart
from the logic, and for assertions that start once a reset has acted. The top's
open items after that pass lie in its clock tree and routing, not in its RTL.
From the freeze on, an RTL change needs a reason from a report, a review or a
failing test, named in its commit, and CI runs the bench's coverage beside the
mutants.
