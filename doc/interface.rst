=============================
Eibar-LJD interface
=============================

1 Scope
=======

This description covers what is seen at the ports of ``ljd_top`` and
``ljd_slice`` and at the ring registers. It gives the timing of every transfer,
the behaviour of each port in reset and in the first cycles after it, and the
outcome wherever two requests meet on one address or resource. The
specification holds the job word (section 3), the arithmetic and the LLR word
(section 8) and the ring packets and register bit layout (section 9). A
testbench written from the two documents needs nothing else.


2 Conventions
=============

Every valid/ready port follows the AXI4-Stream handshake. A transfer takes
place at a rising clock edge at which valid and ready are both high. Once a
source raises valid it keeps valid high and its data unchanged until the
transfer. A ready output never waits for valid. Every output of the top and of
the slice is driven from a register, apart from the ready outputs of the top,
which are also forced low by the asynchronously asserted reset (section 6).

A cycle is a period of the port's clock. Edges are counted from the event they
follow, so the first edge after a reset pin changes is the first rising edge of
the domain's clock after the change. Sequence numbers and pointers wrap modulo
2^18 and are compared as the specification describes in section 5.3.


3 Top ports
===========

3.1 Clocks, resets and test
---------------------------

The clock, reset and test ports of ``ljd_top`` are listed in the following
table.

===================  ====  =====  ===========================  ========================================================
Port                 Dir   Width  Timing                       Meaning
===================  ====  =====  ===========================  ========================================================
``clk``              in    1                                   core clock, 1.06 GHz
``ring_clk``         in    1                                   ring clock, 100 MHz
``scan_clk``         in    1                                   shift reference, 400 MHz
``rst_n``            in    1      asserts asynchronously       core reset, active low
``ring_rst_n``       in    1      asserts asynchronously       ring reset, active low
``test_mode``        in    1      static in each mode          test mode
``scan_en``          in    1      static in each mode          shift enable
``shift_hold``       in    1      ``scan_clk``                 closes the shift clock pulse gates while ``scan_en`` is high
``shift_clk_out``    out   1      forwarded ``shift_clk0``     shift phase at the boundary, low outside shift
===================  ====  =====  ===========================  ========================================================

3.2 RE stream
-------------

The RE stream is an AXI4-Stream slave on ``clk``. Its ports are listed in the
following table.

=================  ====  =====  ===============================================================
Port               Dir   Width  Meaning
=================  ====  =====  ===============================================================
``s_re_tdata``     in    96     antenna ``a``: I at ``[24a+11:24a]``, Q at ``[24a+23:24a+12]``,
                                12-bit signed
``s_re_tvalid``    in    1      RE valid
``s_re_tlast``     in    1      last RE of a symbol
``s_re_tuser``     in    4      symbol number within the slot, 0 to 13, recorded at ``tlast``
``s_re_tready``    out   1      RE accepted at this edge if valid
=================  ====  =====  ===============================================================

3.3 Job port
------------

The job port is a valid/ready port on ``clk``. Its ports are listed in the
following table.

=================  ====  =====  ===============================================================
Port               Dir   Width  Meaning
=================  ====  =====  ===============================================================
``job_data``       in    64     job word, laid out in the specification, section 3
``job_valid``      in    1      job word valid
``job_ready``      out   1      job accepted at this edge if valid
=================  ====  =====  ===============================================================

3.4 LLR stream
--------------

The LLR stream is an AXI4-Stream master on ``clk``. Its ports are listed in the
following table.

=================  ====  =====  ===============================================================
Port               Dir   Width  Meaning
=================  ====  =====  ===============================================================
``m_llr_tdata``    out   96     LLR word, laid out in the specification, section 8.5
``m_llr_tvalid``   out   1      word valid
``m_llr_tlast``    out   1      last word of a job
``m_llr_tid``      out   8      ``job_id`` of the word's job
``m_llr_tready``   in    1      word accepted at this edge if valid
=================  ====  =====  ===============================================================

3.5 Ring
--------

The ring ports run on ``ring_clk``. They are listed in the following table.

==================  ====  =====  ==============================================================
Port                Dir   Width  Meaning
==================  ====  =====  ==============================================================
``ring_in_data``    in    8      ring byte in
``ring_in_valid``   in    1      byte valid
``ring_in_ready``   out   1      high once every ring node has left reset, a byte is taken
                                 only while it is high
``ring_out_data``   out   8      ring byte out
``ring_out_valid``  out   1      byte valid, with no ready
==================  ====  =====  ==============================================================

3.6 Scan
--------

The scan ports are used in shift mode only. They are listed in the following
table.

================  ====  =====  ===========================================================
Port              Dir   Width  Meaning
================  ====  =====  ===========================================================
``scan_in``       in    20     chain inputs, bit ``c`` on the shift clock of chain ``c``
``scan_out``      out   20     chain outputs, bit ``c`` on the shift clock of chain ``c``
================  ====  =====  ===========================================================

Each chain runs on the shift clock that the specification lists in section 12.
``shift_clk_out`` shows the phase of ``shift_clk0``, and the other shift clocks
follow it as section 10.1 of the specification gives. A chain takes ``scan_in``
at the rising edge of its clock and changes ``scan_out`` after that edge. The
budgets are those of the specification, section 14.1. In the RTL the chains are
not yet stitched, so ``scan_out`` is low and ``scan_in`` is unread.


4 Top transfers
===============

4.1 RE stream
-------------

Each accepted RE gets the next sequence number, starting from 0 after a core
reset, and is written into the RE buffer. ``s_re_tready`` is low while the
buffer is full or its write queue has no room (specification, section 5.3) and
while the core domain is in reset. With room in the buffer and ``s_re_tvalid``
held high, the stream moves at the writer's rate of the bank rotation
(specification, section 5.2).
``s_re_tlast`` and ``s_re_tuser`` affect only the ``SYMBOL`` register, and a
symbol may have any number of REs.

The host sends the REs of a DMRS symbol 3 dB above one data layer, the boost
of two CDM groups without data in TS 38.214. The demapper's thresholds hold at
that power alone (specification, section 8.5).

4.2 Job port
------------

``job_ready`` is high while the free table entries outnumber the accepted jobs
that have not yet reached the table, and low in reset. It does not depend on
``job_data``, so a malformed, late or zero-PRB job also waits for a free entry
although only those that become void entries (specification, section 7.4)
take one. Each accepted job is counted in ``JOB_COUNT`` and checked as the
specification describes in section 3.

A job whose ``first_re`` is behind that of the newest job that passed the
checks is always late. A job at or after it is never late while it is less
than ``2^17 - 1024`` ahead of the next RE to be accepted. Further ahead the
outcome depends on the release pointer, which moves with the slices'
progress, and either is correct. A job that is not late always gets the LLRs
of its own REs.

4.3 LLR stream
--------------

Each single or second occasion sends one word per RE of the job, in RE order,
with ``m_llr_tid`` set to the job's ``job_id`` and ``m_llr_tlast`` on its last
word. A first occasion, a void entry, a second occasion that discards its words
and a malformed, late or zero-PRB job send nothing. Words of different jobs may
interleave, and their order is free. A held word keeps ``m_llr_tvalid``,
``m_llr_tdata``, ``m_llr_tlast`` and ``m_llr_tid`` unchanged until the
transfer.

While ``m_llr_tready`` is low the output stage holds its word. The slices then
hold their results, the table fills and ``job_ready`` falls, and once the
release pointer stops the buffer fills and ``s_re_tready`` falls. No word is
lost or repeated, and the pool resumes where it stopped when ``m_llr_tready``
rises.

4.4 Ring
--------

A byte enters at a ``ring_clk`` edge at which ``ring_in_valid`` and
``ring_in_ready`` are both high. The packet format and node behaviour are those
of the specification, section 9.1. Each node passes one byte per cycle, so the
ring never stalls and ``ring_in_ready`` is low only around a ring reset. The
bytes of a packet may be separated by idle cycles. A byte accepted at a
``ring_clk`` edge leaves on ``ring_out_data`` with ``ring_out_valid`` after the
tenth edge from it, and bytes leave in the order they entered. A write leaves
unchanged. A read leaves with its data bytes replaced by the value of the
addressed register at the time the header passed its node. ``ring_out_valid``
has no ready, so the host must take every byte.

4.5 Test
--------

``test_mode`` and ``scan_en`` select the mode as the specification lists in
section 10.3, and the tester follows the rules given there. ``shift_hold``
closes the pulse gates of all four shift clocks on whole pulses while
``scan_en`` is still high, so the tester can end a shift with every shift clock
low. ``shift_clk_out`` is low in ``func`` and ``capture`` and whenever the
pulse gates are closed.


5 Registers
===========

The register bit layout and reset values are those of the specification,
section 9.2. Two bounds apply at the ring. A ``CONTROL`` value reaches the core
at most 10 ``ring_clk`` cycles after it has taken effect at the node. A change
of a core count or a new error event reaches its register at most 16
``ring_clk`` cycles after it happened, while the clock of its domain runs. The
top keeps a slice's clock running for longer than that after the slice goes
idle (status hold, specification, section 10.4), so the bound holds for the
slice registers too. What
a testbench sees of each register is listed in the following table.

=============  =============  ==================================================================
Node           Register       Behaviour at the ring
=============  =============  ==================================================================
top            ``CONTROL``    A write takes effect at the node one cycle after its fifth byte.
                              Jobs granted after the value has reached the core use it, and
                              jobs granted earlier keep the old value. A ring reset returns it
                              to its reset value, a core reset leaves it.
top            ``STATUS``     A flag rises after a late or malformed job is accepted and stays
                              set until a write of 1 to its bit clears it. A flag that arrives
                              in the same cycle as the clear stays set. A ring reset clears
                              both flags, a core reset leaves them, although an event less
                              than the crossing time before a core reset may be lost.
top            ``JOB_COUNT``  The core's count of jobs accepted on the job port, including
                              malformed, late and zero-PRB jobs. A core reset restarts it at
                              0. A ring reset shows 0 until the next snapshot restores the
                              core's count.
top            ``SYMBOL``     The core's record of ``s_re_tuser`` at the last RE with
                              ``s_re_tlast`` and its count of such REs. Resets act as on
                              ``JOB_COUNT``.
slice s        ``JOBS_DONE``  Slice s's count of completed estimate and detection jobs.
                              Zero-PRB, malformed, late and void entries never reach a slice.
                              Resets act as on ``JOB_COUNT``.
slice s        ``STATE``      Bit 0 is high while slice s holds a job. Resets act as on
                              ``JOB_COUNT``.
=============  =============  ==================================================================

A read returns the value captured when the header passed the node.

After a ring reset alone, ``JOB_COUNT``, ``SYMBOL`` and the ``JOBS_DONE`` and
``STATE`` of every slice, including a slice that is idle or disabled in
``CONTROL``, show their core domain's values again within 16 ``ring_clk``
cycles after ``ring_in_ready`` rises.
The top restarts each slice's status hold when the ``CONTROL`` transfer that follows
the ring reset reaches the core, so the slice's clock runs while its status
crosses again.


6 Resets at the top ports
=========================

6.1 Core reset
--------------

``rst_n`` asserts the core reset asynchronously. From that moment
``s_re_tready`` and ``job_ready`` are low, so no RE or job is accepted at any
edge at which ``rst_n`` is low. The core domain takes its reset values at the
second ``clk`` edge after ``rst_n`` falls, and ``m_llr_tvalid`` is low after
that edge. Up to then the output stage behaves as usual, so a word taken at the
first or the second edge is a normal transfer. Every other RE, job and result
held inside is discarded, and the slices are reset through the registered
fan-out. ``rst_n`` must stay low for at least 8 ``clk`` cycles with ``clk``
running, so that the synchronous resets behind the fan-out act.

When ``rst_n`` rises, the synchronizer releases the core domain at the second
``clk`` edge, and the registered fan-out at the third. ``s_re_tready`` and
``job_ready`` are low in the first cycle after ``rst_n`` rises and rise at the
fourth edge, or the fifth where the synchronizer resolves late. The first RE
accepted then gets sequence number 0. An RE or job held valid across the reset
is accepted at the first edge with ready high, and nothing offered earlier is
accepted. ``m_llr_tvalid`` stays low until a new job has produced a word. Jobs
are accepted at once, but none is granted before the core has reloaded
``CONTROL`` and the slices have left reset. The reload needs ``ring_rst_n``
high, and the specification gives in section 11 when ``ring_clk`` may stop.

A core reset also clears the newest-job record of the release rule. With no
job sent after the reset, the stream takes exactly 1,024 REs, sequence numbers
0 to 1,023, and ``s_re_tready`` then stays low until a job arrives. A job that
follows in order is not late.

The ring ports are unaffected by a core reset. ``CONTROL`` and ``STATUS`` keep
their values, and the first job after the reset uses the current ``CONTROL``.

6.2 Ring reset
--------------

``ring_rst_n`` asserts the ring reset asynchronously. ``ring_in_ready`` is low
at every ``ring_clk`` edge at which ``ring_rst_n`` is low, so no byte is
accepted. ``ring_out_valid`` is low from the second ``ring_clk`` edge after
``ring_rst_n`` falls. A packet that was on the ring is lost, and every node
starts the next packet at its header. ``ring_rst_n`` must stay low for at least
4 ``ring_clk`` cycles with ``ring_clk`` running.

When ``ring_rst_n`` rises, ``ring_in_ready`` is low in the first cycle and
stays low until every ring node, including those in the slices at the end of
the registered fan-out, has left reset. It rises at the eleventh ``ring_clk``
edge after ``ring_rst_n`` rises, or the twelfth where the synchronizer resolves
late. A byte that arrives while ``ring_in_ready`` is low is not accepted, so
the host waits for ``ring_in_ready`` before it sends a header.

The core ports are unaffected by a ring reset. Jobs keep flowing, and a job
already granted completes with the configuration it started with. The reset
value of ``CONTROL`` reaches the core after the ring reset ends, within the
bound of section 5, and applies to jobs granted after that.

6.3 Test signals
----------------

In test mode the reset synchronizers are bypassed by the pins, so a reset
applied in ``capture`` mode acts and releases at the pin. It asserts as
sections 6.1 and 6.2 describe. Its release skips the synchronizer's two edges,
so ``s_re_tready`` and ``job_ready`` rise at the second ``clk`` edge after
``rst_n`` rises and ``ring_in_ready`` at the ninth ``ring_clk`` edge after
``ring_rst_n`` rises. These counts hold for a pin that rises clear of a rising
edge of its clock. A pin that rises close to one may add one edge, because it
then reaches the reset fan-out registers without a synchronizer.


7 Slice ports
=============

7.1 Port list
-------------

Every slice input and output is registered inside the slice, and every top
signal to or from a slice is registered in the top beside the slice pins. The
ports of ``ljd_slice`` are listed in the following table.

==================  ====  =====  ============  ===================================================
Port                Dir   Width  Clock         Meaning
==================  ====  =====  ============  ===================================================
``clk``             in    1                    gated core clock, ``shift_clk<s>`` in shift
``ring_clk``        in    1                    ring clock, ``shift_clk<s>`` in shift
``rst_n``           in    1      ``clk``       synchronous core reset, active low
``ring_rst_n``      in    1      ``ring_clk``  synchronous ring reset, active low
``test_mode``       in    1      static        test mode
``scan_en``         in    1      static        shift enable
``scan_in``         in    4      shift_clk     chain inputs
``scan_out``        out   4      shift_clk     chain outputs, low in the RTL
``job_valid``       in    1      ``clk``       one-cycle pulse, a job is issued
``job_word``        in    64     ``clk``       job word as received on the job port
``job_index``       in    4      ``clk``       table entry of the job, returned with each result
``job_config``      in    8      ``clk``       ``[3:0]`` ``llr_shift`` at issue, ``[7:4]`` zero
``load_valid``      in    1      ``clk``       one load word
``load_kind``       in    1      ``clk``       0 RE word, 1 estimate word
``load_data``       in    128    ``clk``       RE in ``[95:0]`` with zero above, or estimate word
``result_valid``    out   1      ``clk``       one result word
``result_kind``     out   1      ``clk``       0 estimate, 1 LLR word
``result_last``     out   1      ``clk``       last word of the job
``result_index``    out   4      ``clk``       ``job_index`` of the job
``result_addr``     out   7      ``clk``       PRB offset (0 to 9) of an estimate, RE offset
                                               (0 to 119) of an LLR word
``result_data``     out   128    ``clk``       estimate word, or LLR word in ``[95:0]`` with zero above
``result_credit``   in    1      ``clk``       one pulse per result word taken by the top
``idle``            out   1      ``clk``       no job held and every result sent
``ring_in_data``    in    8      ``ring_clk``  ring byte in
``ring_in_valid``   in    1      ``ring_clk``  byte valid
``ring_out_data``   out   8      ``ring_clk``  ring byte out
``ring_out_valid``  out   1      ``ring_clk``  byte valid
==================  ====  =====  ============  ===================================================

7.2 Job and loads
-----------------

The top raises ``job_valid`` for one cycle only while the slice's ``idle`` is
high and the slice has been granted nothing since. ``job_word``, ``job_index``
and ``job_config`` are valid in that cycle only, and the slice keeps its own
copy. The slice reads ``kind``, ``first_prb``, ``prb_count``, ``trp``,
``c_init``, ``noise_var`` and ``mod_order`` from the job word and ignores the
other fields. ``idle`` is low from the ``clk`` edge after the one that samples
``job_valid``. A ``job_valid`` that reaches a slice holding a job is ignored.

Loads start no earlier than the cycle after ``job_valid``. A detection job's
loads are all its estimate words first, for each PRB in order the TRP 0 word
then the TRP 1 word, followed by its REs in sequence order. An estimate job's
loads are its REs in order. A load word arrives in any cycle with
``load_valid`` high, and cycles without a load may come between any two. The
whole job fits the staging buffer, so the load port has no flow control and the
slice takes every load word.

7.3 Results and credits
-----------------------

The slice starts with four result credits. It spends one for each cycle with
``result_valid`` high and regains one for each ``result_credit`` pulse, one
cycle after the pulse, and it never sends with no credit left. An estimate job
sends one word per PRB in PRB order, and a detection job one LLR word per RE in
RE order. ``result_last`` marks the last word of the job. ``idle`` rises at the
``clk`` edge after the one that samples the job's last ``result_valid``, which
may be before its credits have come back. A job with no PRBs, which the top
never issues, ends at once without a result and still counts in ``JOBS_DONE``.

7.4 Ring hop
------------

The slice's ring node behaves as the specification describes in section 9.1.
At the slice's own ports a packet for the slice carries node 1 in its header,
and the slice forwards every header with the slice numbers rotated down by one.
A testbench of the slice alone therefore addresses it as node 1, and sees a
header for node 2 leave as node 1 and a header for node 1 leave as node 4.

7.5 Slice resets
----------------

``rst_n`` acts at a ``clk`` edge at which it is low. The slice then drops any
job, ``result_valid`` and ``idle`` are low, and its credits return to four, so
the top drops the credits it owes on the same reset. The root clock gate is
held open from a core reset until the top sees ``idle`` rise, so the reset
always reaches the slice. ``idle`` rises at the first ``clk`` edge at which
``rst_n`` is high, and a job may be issued from then on. A ``job_valid``, load
or ``result_credit`` during the reset is ignored, and the top sends none
because it is in reset itself.

``ring_rst_n`` acts at a ``ring_clk`` edge at which it is low. The node drops
the packet in progress and ``ring_out_valid`` is low. The node takes bytes again
from the first ``ring_clk`` edge at which ``ring_rst_n`` is high, and the first
byte it takes is a header. A core reset alone leaves the slice's ring node
running and a ring reset alone leaves its job running.


8 Shared resources and ordering
===============================

The places where two requests can meet, and the outcome at each, are listed in
the following table.

=========================  ===========================================  ================================================================
Resource                   Requests that meet                           Outcome
=========================  ===========================================  ================================================================
RE bank slot               RE writer and four loading slices            Fixed five-slot rotation. Every client gets four slots in five,
                                                                        whatever the others do, so no client is locked out.
Estimate store pair        estimate write and detection load            The write goes first, and the load waits while a write for the
                                                                        pair is pending.
Estimate store pair        two writes or two loads from different       Round robin between slices. The dependencies keep their
                           slices                                       addresses apart, so only the timing depends on the order.
Merge buffer entry         first occasion write and second occasion     A second's word waits until its entry is written, a first's
                           read                                         word until its entry has been read and its half is not marked.
                                                                        Pairs on one half complete in table order, and a second only
                                                                        combines with its own first.
Merge half                 a first occasion while the half has an       The job is retired as malformed and the half is untouched
                           unpaired first                               (specification, section 3).
Merge buffer port          words from several slices                    Round robin among the slices whose words can proceed, at most
                                                                        one word every two cycles from each. A held word blocks only
                                                                        its own slice.
LLR output                 words of different jobs                      Order free across jobs. RE order within a job, ``tlast`` on
                                                                        each job's last word.
Slice                      several ready entries                        The oldest ready entry goes to the lowest-numbered idle slice
                                                                        enabled in ``CONTROL``, one issue per cycle.
Job table                  new job and full table                       ``job_ready`` is low until an entry retires.
Ring node                  bytes of one packet                          One byte per cycle. A read addressed to the node leaves with
                                                                        the register value captured at the header, a write is applied
                                                                        one cycle after its fifth byte. A packet for another node
                                                                        passes unchanged. The specification, section 9.1, gives
                                                                        what a read right behind a write returns.
``STATUS`` flag            flag raised and write of 1 in one cycle      The flag stays set.
``CONTROL``                ring write and job issue                     A job uses either the whole old or the whole new value, never
                                                                        a mix. Jobs issued after the crossing use the new value.
Ring input                 byte while ``ring_in_ready`` is low          Not accepted. A packet whose header is refused is not on the
                                                                        ring.
RE or job port             transfer during or right after a core        Not accepted while ready is low. A valid held across the reset
                           reset                                        is accepted at the first edge with ready high.
=========================  ===========================================  ================================================================


9 Testbench runs
================

The top-level testbench drives and observes only the ports of ``ljd_top``. In
every run it compares each LLR word with the reference model's words for its
``m_llr_tid`` in order, checks ``m_llr_tlast`` and the handshake rules of
section 2, and fails when no port moves for 4,000 cycles while work is
outstanding. The RTL's own assertions check the issue latency bound and the
bank slot wait in every run. The runs are listed in the following table.

================  ==============  ===========================================================================
Run               Case            What it adds
================  ==============  ===========================================================================
``workload``      workload        sustained pool rate of at least 0.5 detected RE per cycle, and busy and idle
                                  windows for power
``long_job``      long_job        one 10-PRB 256QAM job alone, cycles per RE
``occasions``     occasions       merge pairs at full rate on both halves
``bursts``        bursts          PRBs 205 to 255 with estimate pairs from PRBs 208, 224 and 240, one symbol
                                  per burst with 200 to 400 idle cycles between bursts
``slot_ahead``    slot_ahead      a job accepted at least 4,096 REs ahead, zero-PRB jobs over a skipped slot
``malformed``     malformed       ``STATUS`` flags from each kind of rejected job, void firsts and seconds,
                                  then the write-1 clear
``resets``        small           power-on, core reset alone and ring reset alone in mid-traffic, a transfer
                                  in the first cycle after each, the same resets in ``capture`` mode with
                                  their release edges, a core reset while the release pointer follows the
                                  stream with every job sent at once after it, the stream with no job after
                                  a core reset, and a shift sequence with random ``scan_in`` ended by
                                  ``shift_hold``
``ring``          small           ring latency and node behaviour, two ``CONTROL`` writes in one gap with
                                  ``llr_shift`` 4 and then 10, ``JOBS_DONE`` and ``STATE`` once the pool is
                                  idle and after a ring reset alone
``backpressure``  occasions       random ``m_llr_tready``, 400-cycle stalls and a last word held 500 cycles
``random``        bursts          random gaps on REs and jobs and random ``m_llr_tready``
``slice_enable``  small           three batches under ``slice_enable`` 0010, 1001 and 0100, ``JOBS_DONE`` of
                                  every slice
``dependency``    small           a zero-PRB job first, then each job held until the REs of the next
                                  detection job are in, which makes the issue latency case
================  ==============  ===========================================================================

The design's bench holds at most twelve runs, so five further runs are kept
apart. The top's sign-off configuration holds the first four, which the
coverage and mutant checks run beside the twelve, and ``tb/run_crossing.sh``
runs ``crossing_reset`` in CI and in ``make signoff``. They are listed in the
following table.

==================  ==============  ===========================================================================
Run                 Case            What it adds
==================  ==============  ===========================================================================
``void_pair``       void_pair       zero-PRB seconds after void firsts on both halves, then pairs whose
                                    combined words must be their own
``late_window``     late_window     jobs behind the newest job within 1,024 REs, each flagged late with no
                                    output or sending its own REs' LLRs
``control_switch``  small           a ``CONTROL`` write racing a job's grant over a range of phases, the job's
                                    slice and ``llr_shift`` from one value
``dmrs_scale``      dmrs_scale      a DMRS 3 dB above the data, then one 6-PRB symbol of each modulation with
                                    noise_var 0, each LLR field with the sign of its sent bit, not zero and at
                                    least half a constellation unit
``crossing_reset``  small           core and ring resets at many phases around the crossing handshakes
==================  ==============  ===========================================================================

``crossing_reset`` runs under ``ljd_crossing_tb``, which wraps the testbench
and reads the held word of each request and acknowledge crossing inside the
design. It fails when a held word changes within one core cycle of a load by
the side that captures it.

The shift-mode power runs of both levels start the testbench with
``+test=shift_load``, which is not one of the twelve sign-off runs. After
power-on it shifts by the tester rules for 3,400 shift clock pulses, with a
new random bit on every chain in every shift cycle, half a ``scan_clk`` period
after the chain's shift clock rises. The first 3,000 pulses fill every chain,
and ``FIGURE shift_start_ns`` and ``FIGURE shift_end_ns`` bound the last 400.
The run then resets both domains and sends no job.

The sixteen runs under sign-off pass its bench and coverage checks with a
0.943 ns clock, and ``crossing_reset`` passes on its own. The cases use PRBs 0 to 45 and 205 to 255 of the estimate store. No run wraps
the sequence numbers at 2^18, and no case saturates ``g00``, ``g11``, ``g01``
or ``W``. The slice's unit testbench covers the saturating channels.

The ``resets`` run's core reset while the release pointer follows the stream
shows a release pointer pipeline that keeps state across the reset only
through a job refused as late. Such a job must enter on a cycle at which the
wrong pointer value lies ahead of its ``first_re``. Case ``small`` with the
bench's timing has one, and a case with other job timing may have none.
