=========================
Eibar-LJD design review
=========================

1 Review
========

The plan was reviewed before any design work against the requirements alone,
and its corrected form was reviewed a second time. Each review worked concrete
cases through the plan and kept only faults that it could show with a failing
case. Further faults found while the specification was written are listed after
them, and the faults found while verifying the RTL come last. Every fix except
that of V2, which concerns only how the RTL is written, is part of the
specification. The faults that the protocol model check found in
the plan are listed in the specification, section 16.

The severities are defined in the following table.

========  ==================================================================
Severity  Meaning
========  ==================================================================
high      wrong results, a hang, or a target that cannot be met
medium    lost rate or margin, or a hang that needs a host error to start
========  ==================================================================

2 Findings
==========

The findings are listed in the following table. Findings R1 to R11 come from
the first review, S1 to S6 from the second, D1 to D3 from writing the
specification, and V1 onwards from verifying the RTL. The last column says
which runs pass and which have not been run yet.

+--------------------------+--------------------------------------------------+------------+--------------------------------------------+--------------------------------+
| Finding                  | Failing case                                     | Severity   | Fix or reason for none                     | Test or run                    |
+==========================+==================================================+============+============================================+================================+
| R1 Sequence numbers      | With 12-bit sequence numbers, a job queued one   | high       | 18-bit sequence numbers compared modulo    | test=slot_ahead passes. Model  |
| alias                    | slot ahead (symbol 9 of a 51-PRB carrier, 4,284  |            | 2^18 from the release pointer, jobs less   | ljd_messages passes.           |
|                          | REs on) lands on the PRBs of the DMRS symbol,    |            | than 2^17 REs ahead, and zero-PRB jobs     |                                |
|                          | and its LLRs leave under a valid job_id.         |            | that only move the release point.          |                                |
+--------------------------+--------------------------------------------------+------------+--------------------------------------------+--------------------------------+
| R2 Issue bound stated    | Eleven detection jobs depend on one estimate     | high       | The bound covers the oldest dependent      | The issue latency assertion    |
| for every dependent      | pair and older ready estimate jobs take the      |            | detection job when it becomes the oldest   | holds in every run, and        |
|                          | freed slices first, so a seven-cycle check on    |            | ready entry while a slice is idle. Later   | test=dependency and            |
|                          | every dependent fails in the sustained workload. |            | dependents follow the oldest-ready rule.   | test=workload pass. Model      |
|                          |                                                  |            |                                            | ljd_pipeline passes, and its   |
|                          |                                                  |            |                                            | run with three repeater stages |
|                          |                                                  |            |                                            | fails.                         |
+--------------------------+--------------------------------------------------+------------+--------------------------------------------+--------------------------------+
| R3 Estimate retirement   | The slice could set its retire flag only two     | high       | The estimate store raises an estimate      | The issue latency assertion    |
| counted in the slice     | register stages after the estimate store's       |            | job's retirement at its last write and the | holds in every run, and        |
|                          | write, which left no spare cycle in the bound or |            | merge unit raises a detection job's. A     | test=dependency and            |
|                          | let a dependent issue before the write.          |            | slice reports only idle.                   | test=long_job pass. Model      |
|                          |                                                  |            |                                            | ljd_messages passes, and its   |
|                          |                                                  |            |                                            | run without the estimate wait  |
|                          |                                                  |            |                                            | fails.                         |
+--------------------------+--------------------------------------------------+------------+--------------------------------------------+--------------------------------+
| R4 Configuration lost    | A ring write during a slice's idle gap reaches   | high       | All configuration in the top's ring node,  | test=ring and test=resets      |
| across stopped clocks    | its synchronizer after its next job has sampled  |            | crossed to the ungated core clock as one   | pass.                          |
| and single resets        | the old value, two writes flip a toggle back,    |            | held set with request and acknowledge,     |                                |
|                          | and a core reset clears the core copy while the  |            | reloaded after either reset and sent with  |                                |
|                          | ring registers keep theirs.                      |            | each job word.                             |                                |
+--------------------------+--------------------------------------------------+------------+--------------------------------------------+--------------------------------+
| R5 RE writes lock a      | With write priority and a four-slot read         | medium     | A fixed five-slot rotation among the       | The bank slot wait assertion   |
| slice out of the banks   | rotation, a full-rate burst always takes the     |            | writer and the four slices, each at four   | holds in every run, and        |
|                          | bank that slice 2 needs next, and slice 2 loads  |            | REs in five cycles.                        | test=bursts and test=workload  |
|                          | nothing for about 824 cycles.                    |            |                                            | pass.                          |
+--------------------------+--------------------------------------------------+------------+--------------------------------------------+--------------------------------+
| R6 Root clock gates      | The grant register is a scan flop, so every 0    | high       | scan_en drives the test enable pin of      | Scan shift simulation through  |
| closed in shift          | shifted through it removes a shift pulse from    |            | every clock gate, root and register-       | every chain with zeros in      |
|                          | its slice, and the top's own enable sits behind  |            | level.                                     | every enable register, not yet |
|                          | its own gate.                                    |            |                                            | run.                           |
+--------------------------+--------------------------------------------------+------------+--------------------------------------------+--------------------------------+
| R7 Clock multiplexer     | Two of the four divider outputs are high in      | high       | Pulse gates on the divider outputs enabled | Gate-level load, capture and   |
| glitch when scan_en      | every divider state, so switching a multiplexer  |            | by scan_en retimed on scan_clk, with the   | unload from each divider       |
| changes                  | back to its shift clock makes an untimed edge,   |            | tester rules of the specification, section | state, not yet run. The shift  |
|                          | and chains in three groups shift or capture once |            | 10.3.                                      | sequence of test=resets passes |
|                          | too often.                                       |            |                                            | on the RTL.                    |
+--------------------------+--------------------------------------------------+------------+--------------------------------------------+--------------------------------+
| R8 Gated slices never    | The root gate is open only while reset is        | high       | A reset hold term keeps each root gate     | test=resets passes, with a job |
| leave reset              | applied and the slice's reset register sits      |            | open from a core reset until the top sees  | in the first cycle after each  |
|                          | behind it, so the slice stays in reset, idle     |            | idle rise. Ingress, dispatcher and reset   | reset and after power-on.      |
|                          | stays low, nothing is granted and both input     |            | logic run on the ungated clock.            |                                |
|                          | ports stall.                                     |            |                                            |                                |
+--------------------------+--------------------------------------------------+------------+--------------------------------------------+--------------------------------+
| R9 Merge dependencies    | A second occasion waits for its first occasion   | high       | Written bits on each merge buffer entry,   | test=occasions and             |
| halve the pool rate      | to retire, so only two slices work and the pool  |            | and merge dependencies that wait only for  | test=workload pass. Model      |
|                          | gives 0.38 RE per cycle against 0.5.             |            | the earlier job's issue.                   | ljd_messages passes.           |
+--------------------------+--------------------------------------------------+------------+--------------------------------------------+--------------------------------+
| R10 Spine too small for  | At 212 um of height, 5 um are left above the     | medium     | A top whose spine holds the banks above an | Placement of both levels, with |
| banks, registers and     | banks once the slice pin registers and halos sit |            | 8 um register row over the slices, with    | layout pictures. The floorplan |
| dispatcher               | below them, while the dispatcher needs about 850 |            | the dispatcher east of the merge buffer    | check passes on both placed    |
|                          | um2.                                             |            | under the job pins (specification, section | levels.                        |
|                          |                                                  |            | 13).                                       |                                |
+--------------------------+--------------------------------------------------+------------+--------------------------------------------+--------------------------------+
| R11 Platform SRAM views  | The fakeregfile Liberty charges 1.345 pJ on      | medium     | Project Liberty views of the three macros  | Power run, macro power against |
| overstate SRAM power     | every edge of both clocks, 5.7 mW per macro at   |            | with the platform's timing and the         | select activity times the      |
|                          | 1.06 GHz against the specified 2.2 mW.           |            | specified power, conditioned on the        | specified figure, not yet run. |
|                          |                                                  |            | select, at both levels and in both modes.  |                                |
+--------------------------+--------------------------------------------------+------------+--------------------------------------------+--------------------------------+
| S1 Result credits lost   | A slice raises idle after its last word, its     | high       | A credit hold term keeps the gate open     | test=workload and              |
| when a root gate closes  | gate closes, and the credit pulses for its last  |            | while the top owes the slice credits or a  | test=backpressure pass.        |
|                          | words arrive at a stopped clock. The slice loses |            | credit pulse is on its way.                |                                |
|                          | up to four credits per job and stops after a few |            |                                            |                                |
|                          | jobs.                                            |            |                                            |                                |
+--------------------------+--------------------------------------------------+------------+--------------------------------------------+--------------------------------+
| S2 Two pairs on one half | With F1, S1, F2 and S2 on one half, S2 may issue | high       | A second occasion waits for the retirement | test=occasions passes. Model   |
| combine each other's     | as soon as F2 has, find entries that F1 wrote    |            | of the earlier second on its half, and a   | ljd_messages passes, and its   |
| LLRs                     | and S1 has not yet read, and combine with them.  |            | first for the retirement of the earlier    | run with the old merge rule    |
|                          |                                                  |            | first.                                     | fails.                         |
+--------------------------+--------------------------------------------------+------------+--------------------------------------------+--------------------------------+
| S3 Rejected pair member  | A late second occasion retired at once leaves    | high       | A rejected first or second with a trusted  | test=malformed passes. Model   |
| hangs a slice or         | its first's entries written, so the next first   |            | half is entered as a void entry, which     | ljd_messages passes, and its   |
| mispairs                 | on the half holds its words for ever and keeps   |            | marks or clears its half in the merge unit | runs without the void rules    |
|                          | its slice. A rejected first leaves its second    |            | (specification, section 7.4).              | fail.                          |
|                          | waiting for written bits.                        |            |                                            |                                |
+--------------------------+--------------------------------------------------+------------+--------------------------------------------+--------------------------------+
| S4 Release pointer       | A zero-PRB job 2,000 REs ahead of the stream     | high       | The release pointer moves to the requested | test=slot_ahead passes. Model  |
| passes the write pointer | sets the requested release point beyond the      |            | point only as far as the write pointer.    | ljd_messages passes, and its   |
|                          | write pointer. The buffer then reads as full and |            |                                            | run with the old release rule  |
|                          | the stream stops for good.                       |            |                                            | fails.                         |
+--------------------------+--------------------------------------------------+------------+--------------------------------------------+--------------------------------+
| S5 Shift cannot end      | Lowering scan_en switches the clock multiplexers | high       | A shift_hold input closes the pulse gates  | Scan shift simulation ending   |
| cleanly                  | at once while the retimed pulse gate enable may  |            | on whole pulses while scan_en is still     | each shift with shift_hold,    |
|                          | still pass a shift pulse, so a multiplexer       |            | high, and shift_clk_out gives the tester   | not yet run. The shift         |
|                          | switches during a high pulse.                    |            | the shift phase at the boundary.           | sequence of test=resets passes |
|                          |                                                  |            |                                            | on the RTL.                    |
+--------------------------+--------------------------------------------------+------------+--------------------------------------------+--------------------------------+
| S6 Ring port cannot      | A packet sent while the slice nodes are still in | medium     | A ring_in_ready output, low from a ring    | test=ring and test=resets      |
| refuse a packet in reset | reset is framed by the top node but not by the   |            | reset until every ring node has left it.   | pass.                          |
|                          | slice nodes, which later take a data byte as a   |            |                                            |                                |
|                          | header and may apply a wrong write.              |            |                                            |                                |
+--------------------------+--------------------------------------------------+------------+--------------------------------------------+--------------------------------+
| D1 Slice seen idle after | A slice's idle passes its output register and    | high       | The dispatcher marks a slice busy from its | test=workload passes. Model    |
| its grant                | the top's pin register, so it reaches the        |            | grant until it has seen idle fall and rise | ljd_pipeline passes, and its   |
|                          | dispatcher about three cycles after a grant. The |            | again.                                     | run taking busy from the idle  |
|                          | next pick still sees the slice idle and issues a |            |                                            | pin fails.                     |
|                          | second job to it.                                |            |                                            |                                |
+--------------------------+--------------------------------------------------+------------+--------------------------------------------+--------------------------------+
| D2 Unpaired or           | A first occasion of 10 PRBs followed by a second | medium     | The job ingress checks the pairing of each | test=occasions and             |
| mismatched occasion      | of 5 PRBs leaves entries 60 to 119 written. The  |            | half. A first while the half has an        | test=malformed pass without a  |
| stops a half             | next first on the half holds its word for entry  |            | unpaired first, or a second while it has   | false reject. A run with       |
|                          | 60 for ever, its slice never goes idle, and the  |            | none, is retired as malformed, and a       | pairing errors is not yet run. |
|                          | table fills. A second with no first waits the    |            | second whose PRB count differs from its    |                                |
|                          | same way. Nothing is flagged.                    |            | first's becomes a void second              |                                |
|                          |                                                  |            | (specification, section 3).                |                                |
+--------------------------+--------------------------------------------------+------------+--------------------------------------------+--------------------------------+
| D3 Slice status frozen   | A slice's status crossing repeats a four-phase   | medium     | A status hold term keeps each root gate    | test=ring and                  |
| while its clock is gated | handshake that takes tens of clk cycles. When    |            | open for 256 clk cycles after the top sees | test=slice_enable pass.        |
|                          | its last job ends during a handshake, the new    |            | idle rise, enough for two handshakes at    |                                |
|                          | JOBS_DONE and busy bit wait for the next one,    |            | the ring clock's period. Grants are        |                                |
|                          | but the root gate closes about ten cycles after  |            | unaffected.                                |                                |
|                          | idle rises. STATE then reads busy and JOBS_DONE  |            |                                            |                                |
|                          | short for the whole idle gap.                    |            |                                            |                                |
+--------------------------+--------------------------------------------------+------------+--------------------------------------------+--------------------------------+
| V1 Slice counts lost     | A ring reset clears the ring side of each        | medium     | The top restarts the status hold of every  | test=ring passes at 0.943 ns.  |
| after a ring reset alone | slice's status crossing. A slice whose gate      |            | slice's root gate when the CONTROL         | The runs at the other periods  |
|                          | closed while its core side waited for the        |            | transfer that follows a ring reset reaches | are not yet repeated with the  |
|                          | acknowledge to fall never starts another         |            | the core (specification, section 10.4).    | fix.                           |
|                          | handshake, so JOBS_DONE reads 0 until the        |            |                                            |                                |
|                          | slice's next job. test=ring shows it at core     |            |                                            |                                |
|                          | periods of 0.9, 1.0, 1.05 and 1.2 ns.            |            |                                            |                                |
+--------------------------+--------------------------------------------------+------------+--------------------------------------------+--------------------------------+
| V2 LLR fields lost in    | The demapper wrote each LLR field of the word at | high       | Each field is written at a constant offset | The sign-off mutant check runs |
| synthesis                | a variable part-select offset. Yosys read that   |            | under a compare of its axis.               | the testbench on the RTL as    |
|                          | write so that only the first field reached the   |            |                                            | Yosys reads it, and every run  |
|                          | word, and every testbench run failed on the RTL  |            |                                            | passes.                        |
|                          | as Yosys reads it, while the simulators read it  |            |                                            |                                |
|                          | as written.                                      |            |                                            |                                |
+--------------------------+--------------------------------------------------+------------+--------------------------------------------+--------------------------------+
| V3 Slice outputs unknown | Synthesis folded the synchronous reset of two    | medium     | Synthesis keeps each synchronous reset as  | The four-state check passes on |
| in four-state netlist    | slice counters into logic of the form q OR ~q,   |            | the last gate before its flop, outside the | both levels' synthesis         |
| simulation               | which is 1 in silicon but X in simulation, so    |            | main ABC passes. The slice grew by 81      | netlists and the slice's final |
|                          | idle and result_valid went X after reset.        |            | cells and the top by 828.                  | netlist (run S6).              |
+--------------------------+--------------------------------------------------+------------+--------------------------------------------+--------------------------------+
| V4 Gate-level runs fail  | From random and all-ones starts the RTL          | medium     | Assertions start once a reset has acted,   | signoff gatesim passes 24 of   |
| from random starts       | assertions read the registered reset before any  |            | the bench holds both resets through a      | 24 on the slice (run S6).      |
|                          | reset had acted, the LLR sink counted a word in  |            | shift, and the ring and LLR monitors       |                                |
|                          | the power-on reset, and the crossbar assertion   |            | follow the interface.                      |                                |
|                          | saw scan data after a shift.                     |            |                                            |                                |
+--------------------------+--------------------------------------------------+------------+--------------------------------------------+--------------------------------+
| V5 Top hold after the    | The tree builder delays the top's ungated        | high       | The top's after-tree step puts tree        | Run T13's tree stage ends at   |
| clock tree               | registers by a chain of buffers to balance them  |            | buffers ahead of each early gate, one for  | -9.1 ps of hold at FF with     |
|                          | against the clock gates' subtrees, and the       |            | each 17 ps, and buffers every pin that     | placement parasitics, against  |
|                          | registers behind gates inside the data gate's    |            | misses hold and keeps setup slack, one for | -140.9 ps in run T12.          |
|                          | subtree then run up to 190 ps ahead of the       |            | each 10 ps.                                |                                |
|                          | others.                                          |            |                                            |                                |
+--------------------------+--------------------------------------------------+------------+--------------------------------------------+--------------------------------+
| V6 Top clock nets        | Global routing of the top clears the spine's     | high       | The macro row lies flush with the north    | Run T14's global route stage   |
| detoured in the spine    | overflow in 23 rounds of rerouting, and detours  |            | core edge, so the spine is one 47 um band  | report: no overflow after five |
|                          | that reach the clock nets add up to 180 ps to a  |            | open on M2, M4 and M6. The routing stage   | rounds, hold -9.4 ps at FF and |
|                          | leaf net, so hold at FF falls to -240 ps on the  |            | runs the hold pass again on the route's    | setup -50.9 ps at SS on the    |
|                          | route's parasitics.                              |            | parasitics.                                | route's parasitics.            |
+--------------------------+--------------------------------------------------+------------+--------------------------------------------+--------------------------------+
| V7 Top port driven twice | The top's hold pass moved the output port        | medium     | The pass keeps a port on its net and moves | The four-state check failed on |
| after the hold pass      | scan_out[2] to a new net behind its buffers, and |            | the net's driver to the head of the buffer | run T13's tree netlist and     |
|                          | the old net, which the netlist names after the   |            | chain.                                     | passed 8 of 8 on run T14's     |
|                          | port, still drove it.                            |            |                                            | final netlist.                 |
|                          |                                                  |            |                                            |                                |
+--------------------------+--------------------------------------------------+------------+--------------------------------------------+--------------------------------+
| V8 RE valid into a clock | s_re_tvalid reaches the enable of the clock      | high       | None yet. A probe that held the edge       | Run T14's global route stage   |
| gate's enable            | gate of the RE edge registers across about       |            | registers in a region at the west end      | report. The probe's trial      |
|                          | 190 um of the spine, since placement puts the    |            | moved the miss to the edge valid           | route read -52.2 ps against    |
|                          | gate beside the banks, and the gate's clock      |            | register's D pin. The handshake needs      | -30.0 ps.                      |
|                          | runs 180 ps ahead of its registers. It misses    |            | the ready state and the valid input        |                                |
|                          | setup by 51 ps on the route's parasitics.        |            | together at one end of the spine.          |                                |
+--------------------------+--------------------------------------------------+------------+--------------------------------------------+--------------------------------+
| V9 Stacked memories      | The lower memory of each stacked pair abuts the  | medium     | The memories of a column stand 0.96 um     | Run T16's router left no       |
| touch                    | upper one, whose lowest M4 pin lies 48 nm above  |            | apart, and the column drops by the gap.    | violation at the gap.          |
|                          | its edge. The router left three M4 spacing       |            |                                            |                                |
|                          | violations there in run T14.                     |            |                                            |                                |
+--------------------------+--------------------------------------------------+------------+--------------------------------------------+--------------------------------+
| V10 Grid vias break V6   | The core grid's stacked vias from the M2 rails   | high       | The connection splits only its V6 cuts     | Run T16's sign-off finds no V6 |
| spacing                  | to the M7 straps use pdngen's default arrays,    |            | onto a 0.08 um pitch (V13).                | spacing marker in its 271      |
|                          | whose V6 cuts stand closer than the deck's 45    |            |                                            | windows, but the split cuts'   |
|                          | nm. Sign-off drew 54,469 markers in run T14.     |            |                                            | M6 pads break M6 spacing       |
|                          |                                                  |            |                                            | (V15).                         |
+--------------------------+--------------------------------------------------+------------+--------------------------------------------+--------------------------------+
| V11 Row ends fed from    | Rows that end at a memory's halo reach the       | high       | The grid stage puts a strap pair at each   | Not yet judged by sign-off.    |
| one side                 | nearest M7 strap only from one side, up to 10 um |            | row end that lies over a quarter pitch     | Run T16's sign-off ended with  |
|                          | away. The clock buffers at the east end of the   |            | from a strap of either rail, nine in run   | the machine before its ir      |
|                          | channel between bank 3 and the estimate store    |            | T15.                                       | check.                         |
|                          | dropped 2.32% on VSS in run T14.                 |            |                                            |                                |
+--------------------------+--------------------------------------------------+------------+--------------------------------------------+--------------------------------+
| V12 Slice pins on both   | The slice views were written from the SDC's flow | medium     | The views are written in a mode with the   | The crossing check lists every |
| clocks                   | branch, which puts the shift clock on both clock |            | functional clocks alone. 357 pins now      | crossing on run T14's final    |
|                          | ports, so every timed slice pin related to clk   |            | relate to one clock and scan_en to both.   | netlist with the new views.    |
|                          | and ring_clk and the top's crossing check found  |            |                                            |                                |
|                          | 1,400 unlisted crossings a mode.                 |            |                                            |                                |
+--------------------------+--------------------------------------------------+------------+--------------------------------------------+--------------------------------+
| V13 Grid via pads block  | With the cut pitch on the M2 to M7 connection,   | high       | The cut pitch is on V6 alone.              | Run T16's route reached 20     |
| M3                       | every cut layer of the stack takes it, and the   |            |                                            | violations after seven         |
|                          | wider M3 pads at the M7 straps left 49 M3        |            |                                            | iterations and ended at 1, at  |
|                          | spacing and short violations against signals.    |            |                                            | a row-end strap pair's M3.     |
|                          | The router's first stubborn-tiles iteration on   |            |                                            |                                |
|                          | them grew past 47 GB and was killed.             |            |                                            |                                |
+--------------------------+--------------------------------------------------+------------+--------------------------------------------+--------------------------------+
| V14 Router starts over   | The eco stage extracted the routed top and then  | high       | Extraction, hold buffers and swaps run in  | Run T16's buffer session       |
| after an extraction      | put hold buffers and routed them in the same     |            | three sessions, and every cell but the new | routed incrementally, 59       |
|                          | session. The router treated the whole top as new |            | buffers is locked. Where the router finds  | violations at 20%, then        |
|                          | and stood at 1,346,909 violations at 60% of its  |            | a pin without an access point, the buffer  | stopped with DRT-1231 on a     |
|                          | first iteration.                                 |            | session destroys that pin's net's wires    | register beside no new buffer. |
|                          |                                                  |            | and routes again, up to three times.       | In run T17 it stopped the same |
|                          |                                                  |            |                                            | way on another scan enable     |
|                          |                                                  |            |                                            | pin, and the retry in the same |
|                          |                                                  |            |                                            | session stood at 821           |
|                          |                                                  |            |                                            | violations after its first     |
|                          |                                                  |            |                                            | iteration. From run T18 the    |
|                          |                                                  |            |                                            | eco stage puts no hold         |
|                          |                                                  |            |                                            | buffers, so the top's hold     |
|                          |                                                  |            |                                            | misses stay (signoff/pending). |
+--------------------------+--------------------------------------------------+------------+--------------------------------------------+--------------------------------+
| V15 Split V6 cuts break  | Sign-off's M6 horizontal spacing markers lie     | high       | The V6 cuts are split at a 0.112 um pitch, | Run T18's sign-off found no    |
| M6 spacing               | along the core grid's M7 straps, where the split |            | which leaves 58 nm of M6 between pads and  | M6.S.2 marker. The pads now    |
|                          | V6 cuts sit, most likely between the cuts' M6    |            | 80 nm between cuts.                        | join the V5 pad into a cross,  |
|                          | pads, which stand closer than the deck's 40 nm.  |            |                                            | item V20.                      |
+--------------------------+--------------------------------------------------+------------+--------------------------------------------+--------------------------------+
| V16 GDS loses joined     | The DEF reader joins a wire whose end segment is | high       | The GDS writer splits each joined path     | Run T18's sign-off found no    |
| wires                    | shorter than half its width, and the joined part |            | into its segments again, with half the     | gds/wires marker.              |
|                          | is missing from the GDS. The GDS writer stops on |            | width at every inner point, and fails      |                                |
|                          | the reader's warning.                            |            | where fewer are split than joined.         |                                |
+--------------------------+--------------------------------------------------+------------+--------------------------------------------+--------------------------------+
| V17 Route hold buffers   | The route stage's hold rounds follow its setup   | high       | A second setup repair follows the rounds,  | Run T17's route stage ends at  |
| cost setup               | repair and allow 25 ps of setup a buffer, but a  |            | with buffer removal off. A placement       | -39.9 ps and -0.128 ns of TNS, |
|                          | BUFx2 chain at a memory's write data cost about  |            | estimate first clears the nets that the    | against -70.6 ps and -4.455    |
|                          | 48 ps a buffer at SS. In run T17 the rounds took |            | rounds' edits leave marked, on which       | ns.                            |
|                          | the stage's TNS from -1.5 to -4.5 ns.            |            | repair_timing stopped twice with EST-0104. |                                |
+--------------------------+--------------------------------------------------+------------+--------------------------------------------+--------------------------------+
| V18 Hold buffers over    | The tree stage's hold pass put 10,830 buffers in | high       | The fixes of V22 to V26.                   | Closed by V22 to V26: run      |
| target                   | run T17 against 6,353 in run T16, on a placement |            |                                            | T20's tree stage put 1,152     |
|                          | that differs only through the grid's via pitch,  |            |                                            | hold buffers (1.13%) and its   |
|                          | and the route stage ends at 12.72% of cell area  |            |                                            | route stage 2,394 more (3.39%  |
|                          | in hold buffers against the 10% target. An own   |            |                                            | in all).                       |
|                          | probe of the tree stage's database reads the RE  |            |                                            |                                |
|                          | banks' clock pins at 847 to 866 ps against a     |            |                                            |                                |
|                          | register mean of 774 ps at SS with placement     |            |                                            |                                |
|                          | parasitics, and finds 823 of the buffer chains   |            |                                            |                                |
|                          | ending at memory inputs and 3,270 at cells.      |            |                                            |                                |
+--------------------------+--------------------------------------------------+------------+--------------------------------------------+--------------------------------+
| V19 Extraction drops     | The eco stage's swap session extracted the       | high       | The swaps read the SPEF of the extraction  | Run T18's final DEF holds      |
| router patches           | routed top before writing its database, and the  |            | session, and every database is written     | 89,287 patches and its         |
|                          | extraction rewrote the wires without the         |            | before any extraction in its session.      | sign-off found no V1.M2.EN.2   |
|                          | router's M2 patches, 89,633 in the routed        |            |                                            | marker.                        |
|                          | database against 18 after. Stacked VIA12 and     |            |                                            |                                |
|                          | VIA23 cuts then had no M2 end cap, run T16's     |            |                                            |                                |
|                          | 34,055 V1.M2.EN.2 markers.                       |            |                                            |                                |
+--------------------------+--------------------------------------------------+------------+--------------------------------------------+--------------------------------+
| V20 Split via stack      | At each M2 to M7 stack of the core grid the      | high       | The grid stage covered each stack's M6     | Run T20's sign-off drc finds   |
| bends M6                 | single V5 cut's M6 pad, 54 nm high, bridges two  |            | with one plate. From run T20 each stack    | no marker.                     |
|                          | split V6 cuts' pads of 32 nm, and the deck reads |            | takes one cut on every via layer, and the  |                                |
|                          | the cross as bent M6, 41,780 M6.AUX.3 markers in |            | plates are gone.                           |                                |
|                          | run T18.                                         |            |                                            |                                |
+--------------------------+--------------------------------------------------+------------+--------------------------------------------+--------------------------------+
| V21 Clock slew at TT     | Sign-off judges clock slew at TT and finds up to | medium     | The leaf split of V24.                     | 86.6 ps on 50 pins in run      |
|                          | 168.2 ps against 60 ps on 105 of 9,840 clock     |            |                                            | T20's sign-off. Open.          |
|                          | pins. The worst leaf net runs from its buffer to |            |                                            |                                |
|                          | 14 registers 22 to 38 um east of it, and its     |            |                                            |                                |
|                          | sinks see 171 ps at every corner against 16 ps   |            |                                            |                                |
|                          | at the buffer.                                   |            |                                            |                                |
+--------------------------+--------------------------------------------------+------------+--------------------------------------------+--------------------------------+
| V22 SRAM clocks late     | The top's SRAM clock pins hung on a copy of the  | high       | Each SRAM gets a branch of its own: a tap  | Run T20's tree: memories 55 ps |
|                          | nearest leaf buffer two levels above the leaf,   |            | buffer beside a tree net's driver,         | ahead to 7 ps behind the mean  |
|                          | placed at the pins. The long wire from that net  |            | repeaters at most 60 um apart and a buffer | at SS. Final: 57 ps ahead to   |
|                          | clocked the RE banks 68 to 86 ps after the       |            | at the pins. The tap and delay buffers aim | 8.5 ps behind; trps[1].u_low   |
|                          | register mean at SS, with 356 ps of slew at      |            | 40 ps ahead of the register mean, as far   | stays late for its write       |
|                          | clkbuf_sram_0/A, and memory inputs held 96 of    |            | as the write paths' setup allows.          | setup.                         |
|                          | the 157 ns of hold that the tree left at FF.     |            |                                            |                                |
+--------------------------+--------------------------------------------------+------------+--------------------------------------------+--------------------------------+
| V23 Skew budget          | The specification gave no skew budget, and the   | high       | The specification's clock tree budget      | Run T20's tree: 1,152 hold     |
|                          | tree stage's hold pass put 10,830 buffers (9.78% |            | (section 14.11) bounds register skew,      | buffers, 1.13%; register skew  |
|                          | of cell area) into run T19's tree.               |            | memory and slice offsets, hold buffers     | 90.5 ps at SS against 90.      |
|                          |                                                  |            | after the tree and leaf spans, and the own | Final database: 3.39% hold     |
|                          |                                                  |            | clock tree check judges it with the widest | buffers, register skew 86.4 ps |
|                          |                                                  |            | gate groups.                               | at SS and 92.5 at FF. Open,    |
|                          |                                                  |            |                                            | listed in signoff/pending.     |
+--------------------------+--------------------------------------------------+------------+--------------------------------------------+--------------------------------+
| V24 Clock leaf spans     | The tree builder ends a gated subtree of about a | medium     | The tree stage splits each leaf whose      | Clock slew at TT in run T20's  |
|                          | hundred registers on eight leaves, and leaf nets |            | registers span over 30 um into halves,     | sign-off: 86.6 ps on 50 pins   |
|                          | spanned up to 110 um. Run T18's sign-off read up |            | each with a copy of the leaf buffer on the | against 168.2 ps on 105 in run |
|                          | to 168 ps of clock slew at TT against 60.        |            | same parent.                               | T18. Open.                     |
+--------------------------+--------------------------------------------------+------------+--------------------------------------------+--------------------------------+
| V25 Scan links cross     | The chains followed placement across clock gate  | high       | Each chain takes one clock gate group      | Crossings 160 at the top and   |
| subtrees                 | groups, 4,206 links at the top joined different  |            | after another, and the chain description   | 80 in the slice. Run T20's     |
|                          | subtrees, and 6,128 scan inputs needed 48.7 ns   |            | counts the crossings.                      | sign-off meets shift hold at   |
|                          | of hold at FF after the tree.                    |            |                                            | SS and misses it at FF by 6.2  |
|                          |                                                  |            |                                            | ps on 5 endpoints; scan        |
|                          |                                                  |            |                                            | simulation passes on runs S8   |
|                          |                                                  |            |                                            | and T20.                       |
+--------------------------+--------------------------------------------------+------------+--------------------------------------------+--------------------------------+
| V26 Slices clocked early | With the SRAM branches and the leaf split, the   | high       | The top's tree stage puts a delay chain    | Run T20's tree: slices 8 to 14 |
|                          | slices' registers ran 31 to 54 ps ahead of the   |            | ahead of each slice's root gate, from the  | ps ahead of the mean at SS. On |
|                          | top's register mean at SS, and slice outputs     |            | slice pin's arrival plus the slice's own   | sign-off's extraction they run |
|                          | into top registers needed 12.6 ns of hold at FF  |            | insertion against the register mean.       | 13 to 45 ps after it, slice 2  |
|                          | after the tree (probe r10).                      |            |                                            | past the window, and flat      |
|                          |                                                  |            |                                            | shift-mode hold misses by 42.3 |
|                          |                                                  |            |                                            | ps inside slice 2. Open.       |
+--------------------------+--------------------------------------------------+------------+--------------------------------------------+--------------------------------+
| V27 IR margin            | Run T18's VSS drop was 1.88% against the top's   | medium     | Each rail has two M9 straps of 2 um under  | Run T20's sign-off: 1.24% on   |
|                          | 1.9%, worst at slice 2's supply node. An own PSM |            | each bump column, the deck's widest, fed   | VDD and 1.31% on VSS against   |
|                          | probe on run T18's final database gave 43% of    |            | by every bump of the rail, and the M8      | 1.9%.                          |
|                          | the worst drop to the M9 straps, 32% to M8 and   |            | straps are 2 um wide.                      |                                |
|                          | 27% to M7.                                       |            |                                            |                                |
+--------------------------+--------------------------------------------------+------------+--------------------------------------------+--------------------------------+
| V28 Route memory         | Run T17's detailed route of the top peaked at    | high       | The grid's M2 to M7 stacks take one cut a  | Run T20's route ended clean    |
|                          | 47.7 GB on 14 threads in its stubborn tiles      |            | layer, which removes the 0.5 um M3 and M5  | after 7 iterations in 45 min,  |
|                          | iterations, which chased one M3 spacing          |            | pads across the signal tracks, and the     | at a peak of 30.9 GB on 14     |
|                          | violation beside a grid stack for 64 iterations, |            | route stage fails on any violation left.   | threads.                       |
|                          | and took 1 h 43 min. A machine without swap      |            |                                            |                                |
|                          | could not run it.                                |            |                                            |                                |
+--------------------------+--------------------------------------------------+------------+--------------------------------------------+--------------------------------+
| V29 rtl check black      | Sign-off's rtl check reads the kit cells of the  | medium     | An own proof compares the top's RTL, with  | 14,053 of 14,053 points proved |
| boxes                    | top's clock unit as black boxes and finds 118 of |            | models of the ICGx1, ICGx2, AO22x2 and     | on the synthesized netlist; a  |
|                          | 119 outputs differing, at signoff 1.6d in runs   |            | INVx1 cells written from their Liberty     | copy with an OA22 core clock   |
|                          | T14, T18 and this session's retry. No own check  |            | functions, with the synthesized netlist    | multiplexer fails. The tool    |
|                          | stood in.                                        |            | (make rtl-equiv).                          | row stays open.                |
+--------------------------+--------------------------------------------------+------------+--------------------------------------------+--------------------------------+
| V30 Long tree nets       | The leaf split hangs each copy of a leaf buffer  | medium     | Run T22 put repeaters on every tree net    | Run T22: clock slew met, IR    |
|                          | on the leaf's parent net. On run T20's tree      |            | over 60 um after the split. It met clock   | 2.11% on VDD, port skew 66.2   |
|                          | those nets spanned up to 234 um, tree buffer     |            | slew, but IR drop and port skew failed,    | ps on 64 registers. Open.      |
|                          | inputs saw up to 257 ps of slew at TT, and 50    |            | and the change was reverted.               |                                |
|                          | register clock pins read up to 86.6 ps against   |            |                                            |                                |
|                          | 60.                                              |            |                                            |                                |
+--------------------------+--------------------------------------------------+------------+--------------------------------------------+--------------------------------+
| V31 Ring clocks in shift | In shift mode a slice's clk and ring_clk pins    | high       | Run T22 put delay chains at the ring       | Run T22: flat shift hold +0.1  |
| mode                     | carry one shift clock. The clk pin's path passes |            | multiplexers' shift clock inputs, to the   | ps at FF and +8.8 ps at SS.    |
|                          | the root gate and its delay chain, so ring_clk   |            | clk pin's arrival. The change was reverted | Open.                          |
|                          | ran 61 to 105 ps ahead at SS, and flat shift     |            | with V30.                                  |                                |
|                          | hold missed by 42.3 ps at FF inside slice 2 in   |            |                                            |                                |
|                          | run T20.                                         |            |                                            |                                |
+--------------------------+--------------------------------------------------+------------+--------------------------------------------+--------------------------------+
| V32 Eco name lookup      | The eco stage looked up swap candidates and slew | medium     | The eco stage finds each instance through  | Probe on run T20's routed      |
|                          | drivers by their timing names, which lack the    |            | its timing object (sta_to_db_inst).        | database: worst slew 325 to    |
|                          | escapes of the database's bus names. No bus      |            |                                            | 264 ps, misses 2 to 0. Runs    |
|                          | register was swapped, and the slew pass found no |            |                                            | T22 and T23: electrical met,   |
|                          | driver for the two pins over 320 ps.             |            |                                            | shift hold met in T23.         |
+--------------------------+--------------------------------------------------+------------+--------------------------------------------+--------------------------------+
| V33 Derate on port paths | The capture registers of m_llr_tready share the  | high       | None yet. Less clock path of their own for | Tree stage probe of run T23.   |
|                          | tree with the port budget's reference register   |            | the port registers, by shorter delay       | Open, listed in                |
|                          | only down to clkbuf_1_1_0_core_clock, past which |            | chains or by the reference register's      | signoff/pending.               |
|                          | 340 and 445 ps of clock path at SS are their     |            | branch, is the next attempt.               |                                |
|                          | own. On run T23's tree stage the 5% derate costs |            |                                            |                                |
|                          | the path to u_llr_merge.queue_count[2]_reg 78 ps |            |                                            |                                |
|                          | of hold and 82 ps of setup at SS, and 46 ps of   |            |                                            |                                |
|                          | hold at FF, against the same path timed without  |            |                                            |                                |
|                          | it.                                              |            |                                            |                                |
+--------------------------+--------------------------------------------------+------------+--------------------------------------------+--------------------------------+
| V34 Port registers       | Sign-off times each port path from a reference   | high       | Commits 5e31f4d and f35fe39 put repeaters  | Run T24: clock slew and port   |
| against the mean         | register near the register mean and gives it no  |            | of the tree buffer's master on clock nets  | skew met, setup +8.9 ps at SS. |
|                          | reconvergence credit (0.0 ps on the port paths   |            | over 60 um and, after the SRAM branches, a | Hold at FF still -8.8 ps on    |
|                          | of run T23), so the 5% derate takes about a      |            | chain ahead of each leaf or gate whose     | m_llr_tready, and VDD drop     |
|                          | tenth of the mean insertion, 63 ps at SS,        |            | port registers run early, sized at SS and  | 1.911% against 1.9%. Open,     |
|                          | however much tree the two registers share, and   |            | FF together.                               | listed in signoff/pending.     |
|                          | V33's next attempt would gain nothing. What the  |            |                                            |                                |
|                          | tree decides is each port register's offset from |            |                                            |                                |
|                          | the mean, which on run T23's tree stage ran from |            |                                            |                                |
|                          | -3.0 to +40.3 ps at SS and from -1.1 to +48.7 ps |            |                                            |                                |
|                          | at FF, branches with much wire being late at FF. |            |                                            |                                |
+--------------------------+--------------------------------------------------+------------+--------------------------------------------+--------------------------------+
| V35 Tree stage port      | The tree stage reads the SDC once, right after   | medium     | None in the tree stage. The global route   | Run T24: +2.2 ps of setup at   |
| reference                | the leaf split, so its repair counts port delays |            | stage reads the SDC afresh and repairs     | SS after the global route's    |
|                          | from the register that was nearest the mean      |            | against the current mean.                  | repair. Open.                  |
|                          | then. On run T24's tree its repair read +0.4 ps  |            |                                            |                                |
|                          | of setup at SS, while a fresh session on its     |            |                                            |                                |
|                          | database read -7.4 ps. The SDC helper of signoff |            |                                            |                                |
|                          | refuses a second reading of a port delay with a  |            |                                            |                                |
|                          | reference pin in one session.                    |            |                                            |                                |
+--------------------------+--------------------------------------------------+------------+--------------------------------------------+--------------------------------+
| V36 Row-end strap        | Run T24's worst VDD drop, 1.911% against 1.9%,   | high       | A strap counts for a row end only where    | Run T25: VDD drop 1.09% in     |
| overhang                 | lay at the east end of the bank 0 channel. The   |            | its whole width lies over the row, and a   | func mode, 0.19% in shift      |
|                          | VDD strap there overhangs the row end by 0.09    |            | pair that the straps push beyond a quarter | mode. Closed.                  |
|                          | um, pdngen gave it M2 to M7 stacks on 33 of the  |            | pitch is left out (commit f71fdf9). The    |                                |
|                          | 155 rails in the channel, and the row-end rule   |            | channel's east end gets a pair at 238.564  |                                |
|                          | counted it as a feed, so the rail at 230.85 um   |            | um.                                        |                                |
|                          | was fed from 23 um west.                         |            |                                            |                                |
+--------------------------+--------------------------------------------------+------------+--------------------------------------------+--------------------------------+
| V37 Eco swaps judged at  | The eco stage times SS and FF. Run T25's swaps   | medium     | Commit ff54fcb reverts the end register    | Probe of the eco stage with TT |
| two corners              | of the end registers to RVT took hold at FF from |            | swaps. Judging each swap at every corner   | loaded on run T25: hold at TT  |
|                          | -8.8 to -6.5 ps, but at TT queue_count[0]_reg    |            | that sign-off reads is the next attempt.   | -0.9 to -3.1 ps over the same  |
|                          | fell from +0.7 to -3.2 ps, and flat setup at SS  |            |                                            | swaps. Open.                   |
|                          | missed by 7.3 ps on the RVT flop of              |            |                                            |                                |
|                          | queue_count[2]_reg.                              |            |                                            |                                |
+--------------------------+--------------------------------------------------+------------+--------------------------------------------+--------------------------------+
| V38 Port hold buffers    | The route stage's port round gave a pin a hold   | high       | Commit e6c0ef8 keeps 15 ps of setup on     | Run T31 at cd1d7fc: hold at FF |
| kept out by setup        | buffer only where 50 ps of setup besides 25 ps a |            | port paths. Commit cd1d7fc moves the two   | +2.7 ps on queue_count[0]_reg  |
|                          | buffer remained. The m_llr_tready paths to       |            | capture registers earlier by SLVT clock    | and +6.2 ps on                 |
|                          | u_llr_merge.queue_count[0]_reg and [1] read 34.4 |            | buffers in the eco stage.                  | queue_count[1]_reg in capture. |
|                          | and 40.5 ps of setup there, against 49.6 and     |            |                                            | Closed.                        |
|                          | 55.6 ps at sign-off (run T24), so they got none  |            |                                            |                                |
|                          | and missed hold at FF in runs T20 to T25.        |            |                                            |                                |
+--------------------------+--------------------------------------------------+------------+--------------------------------------------+--------------------------------+
| V39 Register skew from   | The own clock tree check reads 156.0 ps of       | medium     | Commit 2415ba2 moves each level buffer of  | Run T32, final database with   |
| far leaves               | register skew at SS in func mode on run T26's    |            | the top's trees to the centre of its       | the finish stage's extraction: |
|                          | tree stage, against a budget of 90 ps. The       |            | loads, keeps the slice clock enable        | 116.1 ps at SS and 76.9 ps at  |
|                          | ungated core_clock_regs tree has its three       |            | registers among the core registers and     | FF, slice 3 22.6 ps after the  |
|                          | buffered levels within about 50 um of the clock  |            | pads leaves over 35 ps ahead of the        | mean. Not signed off. Open at  |
|                          | multiplexer near the die's centre, and leaves up |            | register mean.                             | SS.                            |
|                          | to 150 um away hang on repeated wire.            |            |                                            |                                |
|                          | u_dispatcher.slice_clock_enable[0]_reg sits at x |            |                                            |                                |
|                          | = 141 um and arrives 178 ps after its level-3    |            |                                            |                                |
|                          | buffer through five repeaters, while             |            |                                            |                                |
|                          | u_dispatcher.candidate[73]_reg, 10 um from its   |            |                                            |                                |
|                          | level-3 buffer, arrives 23 ps after it.          |            |                                            |                                |
+--------------------------+--------------------------------------------------+------------+--------------------------------------------+--------------------------------+
| V40 One window for       | After probe T28, m_llr_tready to                 | high       | Commit cd1d7fc gives queue_count[0]_reg    | Run T31 at cd1d7fc: setup +6.0 |
| queue_count[2]           | u_llr_merge.queue_count[2]_reg keeps about 1.3   |            | and [1] their own earlier capture clock    | ps at SS in capture and hold   |
|                          | ps between its hold at FF and its setup at SS at |            | and leaves queue_count[2]_reg on its leaf. | +9.7 ps at FF, flat setup -6.1 |
|                          | sign-off, less than one flavor step of a cell on |            |                                            | ps at SS. Open for flat        |
|                          | its path. The eco stage read its setup 4.2 ps    |            |                                            | timing.                        |
|                          | above sign-off's capture mode, and flat timing   |            |                                            |                                |
|                          | reads it 13.6 to 15.0 ps short. The finish       |            |                                            |                                |
|                          | stage's report on the flow's SDC took another    |            |                                            |                                |
|                          | register than sign-off as the port budget's      |            |                                            |                                |
|                          | reference.                                       |            |                                            |                                |
+--------------------------+--------------------------------------------------+------------+--------------------------------------------+--------------------------------+
| V41 Zero-PRB second      | A zero-PRB first void by the range or late check | high       | Commit 76f5fbe enters a passing zero-PRB   | void_pair run: fails at        |
| after a void first       | marks its half, and a passing zero-PRB second on |            | first or second as a void entry, so the    | e013a48 (tid 6 words of tid    |
|                          | the half became release-only and never reached   |            | merge unit sees every member of a pair and | 3), passes at 8877036.         |
|                          | the merge unit, so the mark stayed. The next     |            | a void first's mark is cleared by its      |                                |
|                          | second on the half was taken as the void first's |            | second.                                    |                                |
|                          | discarded second, and every later second         |            |                                            |                                |
|                          | combined with the first of the pair before it.   |            |                                            |                                |
+--------------------------+--------------------------------------------------+------------+--------------------------------------------+--------------------------------+
| V42 Job accepted behind  | The late check compared first_re with the        | high       | Commit 141d1c9 flags as late every job     | late_window run: fails at      |
| the newest job           | release pointer, which follows the table five    |            | whose first_re is behind the newest passed | e013a48 (J sends 12 words of   |
|                          | registered stages late, and the requested        |            | job, which the interface allows. Table     | other REs), passes at 8877036. |
|                          | release point held a job behind an older waiting |            | entries then stay in order of first_re,    |                                |
|                          | entry only through the newest-job record. A job  |            | and an RTL assertion checks that the       |                                |
|                          | behind the newest one within 1,024 REs could     |            | release pointer never passes an entry not  |                                |
|                          | pass the check and then send the LLRs of REs     |            | yet loaded.                                |                                |
|                          | 1,024 further on, with no flag.                  |            |                                            |                                |
+--------------------------+--------------------------------------------------+------------+--------------------------------------------+--------------------------------+
| V43 CONTROL mix at a     | The dispatcher granted a job with the slice_mask | medium     | Commit a652cd7 carries the llr_shift of    | control_switch run: fails at   |
| grant                    | of the pick cycle but loaded llr_shift into      |            | the pick cycle through the issue and       | e013a48 (slice 0 with the      |
|                          | job_config two cycles later, so a job granted as |            | repeater registers.                        | words of the new shift),       |
|                          | a new CONTROL value reached the core ran on the  |            |                                            | passes at 8877036.             |
|                          | old slice with the new shift.                    |            |                                            |                                |
+--------------------------+--------------------------------------------------+------------+--------------------------------------------+--------------------------------+
| V44 Held crossing data   | A core reset cleared the held status snapshots   | high       | Commit 5fa8f17 takes the reset off the     | crossing_reset run under       |
| under reset              | and the request, while the ring side could be    |            | held words and starts a new snapshot only  | ljd_crossing_tb: fails at      |
|                          | copying the held word at a ring_clk edge inside  |            | after its request has been low for 31 clk  | e013a48 (slice 1 held word     |
|                          | the reset edge's window, and a ring reset loaded |            | cycles, longer than the two ring_clk       | changed 0.208 ns before a      |
|                          | the held CONTROL set while the core could be     |            | periods in which the ring side still       | load), passes at 8877036.      |
|                          | taking it. The capturing register could take a   |            | copies. The CONTROL set loads only after   |                                |
|                          | mix of values or go metastable.                  |            | its request has been low for a ring_clk    |                                |
|                          |                                                  |            | cycle.                                     |                                |
+--------------------------+--------------------------------------------------+------------+--------------------------------------------+--------------------------------+
| V45 IR and idle power    | The functional sign-off configurations set no    | medium     | Commit 3153d84 counts the functional power | Run T29 at 8877036.            |
| off the targets' point   | power window and no corner, so the IR drop was   |            | on the workload's busy window at SS, runs  |                                |
|                          | judged on the whole workload run, lead-in and    |            | the shift and window configurations at SS, |                                |
|                          | idle tail included, at the typical corner, and   |            | and makes the idle power check fail on a   |                                |
|                          | the busy and idle windows of the idle power      |            | window run at another corner.              |                                |
|                          | check also ran at the typical corner.            |            |                                            |                                |
+--------------------------+--------------------------------------------------+------------+--------------------------------------------+--------------------------------+
| V46 Symbol scale at the  | The demapper's units u assumed a unit-power      | high       | Commit 8e3c779 sets the units for x at     | Run dmrs_scale fails before    |
| usual DMRS power         | symbol at 4096 on x, which section 8.4 of the    |            | 2^15/12 per unit-power symbol, and         | the mend and passes after it.  |
|                          | specification delivers only for a DMRS 0.51 dB   |            | interface 4.1 asks the host for the DMRS   | Closed.                        |
|                          | below the data. The pilot layout of section 8.3  |            | at the 3 dB boost.                         |                                |
|                          | holds two CDM groups without data, whose 3 dB    |            |                                            |                                |
|                          | boost gives 2,731, so 64QAM and 256QAM inner     |            |                                            |                                |
|                          | bits came out with the wrong sign and 16QAM      |            |                                            |                                |
|                          | inner bits weak.                                 |            |                                            |                                |
+--------------------------+--------------------------------------------------+------------+--------------------------------------------+--------------------------------+
| V47 Slice rtl check on   | signoff's rtl check reads every output, register | medium     | None in the design. The pending row        | Run T29 and its rerun at       |
| the crossing mend        | and macro input of the slice as different from   |            | ljd_slice:rtl holds it as a tool fault     | 03903f7, rtl checks on four    |
|                          | the RTL once the held status word has no reset   |            | with what stands in for the check.         | variants of the crossing.      |
|                          | and a load waits for the 31-cycle quiet count.   |            |                                            | Open.                          |
|                          | It passes with either change alone, and an own   |            |                                            |                                |
|                          | proof of the synthesized netlist proves the      |            |                                            |                                |
|                          | crossing's points and idle.                      |            |                                            |                                |
+--------------------------+--------------------------------------------------+------------+--------------------------------------------+--------------------------------+
