.. ----------------------------------------------------------------------
.. specification.rst      Design, floorplan and budgets of Wapiti-TSE
.. ----------------------------------------------------------------------

==================================
Wapiti-TSE design specification
==================================

1 Design
========

Wapiti-TSE searches trace that the protocol analyzer has already captured for
trigger patterns. The host arms a search over the register port. The memory
controller then returns the stored trace, 32 channels per sample and four
samples per 10 ns cycle, over a 128-bit valid/ready link. The top level writes
the samples into four segment banks, and a rotating crossbar gives each of four
engines one sample per cycle from a segment of its own. Each engine evaluates
sixteen pattern comparators and a four-level trigger sequencer and queues its
hits.

Every engine starts a segment from the idle state without waiting for the
segment before it. The dispatcher checks that start against the end state of the
preceding segment, replays the segment when the two differ, and commits hits in
sample order to two index banks that the host reads. The end state of every
segment is kept in a checkpoint table, so a search can resume at any of the last
256 segments.

The design has two levels. The top level ``tse_top`` contains the trace link,
the seven SRAMs, the crossbar, the dispatcher, the register block and the memory
BIST. The engine ``tse_engine`` contains no SRAM. It is hardened once and placed
four times as ``u_engine0`` to ``u_engine3``. The design is built in sky130 with
the ``sky130_fd_sc_hd`` library at 100 MHz (release 1.4), the speed grade of
the faster memory controller. Its layout also meets flat timing at 83.33 MHz
(run flat-12ns-53d512b, section 10.9). Ports, registers and the behaviour
seen at them are specified in the Wapiti-TSE interface specification and are not
repeated here.

The RTL is frozen at commit ``cf1f60d``. The outlines were drawn again after
the freeze for a smaller top floorplan (section 10.5), with the engine's
netlist unchanged. The engine's outline is 635.26 um x 695.52 um (0.442 mm2),
and the top's is 2770.12 um x 1846.88 um (5.116 mm2) at 18.6% of its
placeable area (floorplan check of the release run of 26ede2e), both derived
in section 10. A later change to the RTL needs a reason from a report, a
review or a failing test. The changes made since the freeze are listed below.

===================================================== ================================== =========
Change                                                Reason                             Section
===================================================== ================================== =========
cancel handshake on the trace request port            Wapiti-TSE design review, R11      8.2
(``trace_cancel_valid``, ``trace_cancel_ready``)
the other domain's reset asserted in each handshake   Wapiti-TSE design review, R12      8.2
side through a synchronizer of that side, the
captured access and held read data left unreset, and
a minimum length of 60 ns for ``host_rst_n`` in place of
100 ns
``HIT``, bit 3 of ``INTERRUPT_STATUS`` and            change request of release 1.1      5.2
``INTERRUPT_ENABLE``, set when a hit is written to    (Wapiti-TSE interface
an index bank                                         specification, section 6.2)
``REPLAY``, bit 4 of ``INTERRUPT_STATUS`` and         change request of release 1.3      10.8
``INTERRUPT_ENABLE``, set by each replay that         (Wapiti-TSE interface
``REPLAY_COUNT`` counts, and ``ID`` 0x5453_4502,      specification, section 6.2), so
made in the metal layers from spare cells             that software sees replays as
                                                      they happen and can tell the
                                                      metal revision from release 1.2
the same ``REPLAY`` bit and ``ID`` taken into the     change request of release 1.3;     5.2
base RTL (``tse_dispatcher``, ``tse_register_block``, both levels are laid out afresh
``tse_top``), with the bench of release 1.3           for release 1.4, so the change
                                                      leaves the metal revision for
                                                      the RTL, as ``HIT`` did
the dispatcher's receive register takes ``hit_data``  the 10 ns trial of release 1.4:    10.9
in every cycle, not only with ``hit_valid``, which    ``hit_valid`` fanned out to 34
only ``input_valid_q`` qualifies                      enables and the top took 6.224 ns
                                                      of the engine's 5.0 ns output
                                                      budget
the trace writer's bank write data register takes     the 10 ns trial of release 1.4:    10.9
the rotated beat in every cycle, since the banks      ``trace_valid`` fanned out to 137
ignore it without a write                             enables, leaving 0.332 ns of the
                                                      link's input budget
a clock gate for each comparator's configuration      the power breakdown of release      11
registers and one for the sequencer levels, opened    1.5 (Wapiti-TSE run records,
by their decoded configuration write, in reset and    section 2.25): the configuration
in shift                                              registers took 20.4 of the
                                                      engine's 36.351 mW at load and
                                                      are never written in a search
a clock gate for the BIST controller, open in BIST    the same breakdown: 0.74 mW of      12.2
mode, in reset and until its control registers are    the top's 20.24 mW idle
clear again
a clock gate for the trace writer's link registers    the same breakdown: with the        11
(link state, bank address and data, boundary          gates above, the top's idle ratio
samples), open with ``ready_q``, at a search start    was predicted at 18.5%, and these
and in reset, and one for the bank control's pass     registers took 5.9 mW of its
context registers, open while a half is written or    idle power
a pass is started
the engine's hit queue deepened from 32 to 80         hits early in consecutive          4.2
entries of 10 bits, with the end states' bits 31:8    segments throttled the link with
in an end store of four, and a pause while three end  no replay and no full bank
states are queued                                     (bench test ``hit_bursts``: 2,069
                                                      refused beats, 682.0 MB/s)
the dispatcher's write and read enables, addresses    ``rst_n`` cleared them between     8.2
and data of the index banks' and checkpoint table's   ``clk`` edges at the macro pins
ports lose their asynchronous reset                   (bench tests ``resets_clk`` and
                                                      ``resets_both``)
a clock gate for each engine's crossbar sample        the idle check at 12 ns: the       11
register, open with a read and in reset, one for each top's idle took 15.56% of full
bank output register, open at the edge after a read,  load (Wapiti-TSE design review,
and the dispatcher's write addresses and data on the  R53)
receive buffer clock
===================================================== ================================== =========

2 Units
=======

The units and their first size estimates are listed below. Every cell count in
this section is an estimate made before synthesis.

====================== ====== ================================================== ==========
Unit                   Level  Function                                           Cells
====================== ====== ================================================== ==========
``tse_comparator``     engine value and mask, rise and fall, range on a field    600 each
``tse_engine_config``  engine configuration registers, written by broadcast      3,500
``tse_sequencer``      engine four levels, occurrence counter, timer             900
``tse_hit_queue``      engine 80 entries with end markers and pass tags          1,400
``tse_trace_writer``   top    beats to bank port 0, half allocation, boundary    2,000
                              samples, cancel after reset
``tse_bank_control``   top    read address rotation, port 1 capture, bank clock  1,400
                              gate
``tse_crossbar``       top    rotating 4x4 selection of bank outputs             900
``tse_dispatcher``     top    start check, replay, ordered commit, checkpoints   2,500
``tse_register_block`` top    host port, clock crossing, control and status      2,200
``tse_bist``           top    march controller and comparators for seven macros  2,000
wrappers               both   SRAM, clock gate, synchronizer                     as used
====================== ====== ================================================== ==========

The engine target is 16,000 cells and the top target 12,000, about 76,000 cells
in all. With twelve comparators the engine units add up to 13,000 cells, which
leaves about 3,000 for the boundary registers, the sample path and the wrappers.
The top units add up to 11,000, which leaves about 1,000 for its boundary
registers and wrappers.

The comparator count is the parameter ``COMPARATORS``. It was 12 at first and
may be set between 8 and 16 to bring the engine nearest 16,000 cells. It
changes the area only, because an engine evaluates one sample per cycle
whatever the count. Trial synthesis at the slow corner gave 14,972 cells with
16 comparators, the count nearest the target, so ``COMPARATORS`` is 16
(Wapiti-TSE run records, section 2.1). The engine as built has about 16,700
cells after synthesis and the top about 10,000. The locked limits allow 32,000
cells per engine and 24,000 at the top.

3 Segment storage and crossbar
==============================

3.1 Bank mapping
----------------

Trace is cut into segments of 256 samples, and segment s holds samples 256 s to
256 s + 255. Each engine e owns two halves h of a ping-pong buffer, eight halves
in all. Sample j of a segment held by engine e in half h is stored in bank
(j + e) mod 4 at the 9-bit address {h, e, j[7:2]}, so each bank holds 512 words.
A link beat carries samples 4n to 4n + 3 of one segment and writes one word into
each of the four banks through port 0, at the same address in all four.

The example below follows beat 3 of a segment held by engine 2 in half 1. All
four words are written at address {1, 2, 3}, which is 256 + 128 + 3 = 387.

========== ================== ====================
Sample j   Bits of the beat   Bank (j + 2) mod 4
========== ================== ====================
12         31:0               2
13         63:32              3
14         95:64              0
15         127:96             1
========== ================== ====================

An engine reads sample j only in a cycle t with j mod 4 = t mod 4. Engine e then
reads bank (t + e) mod 4, so in every cycle the four engines read four different
banks and no port 1 is asked twice. The banks read in a cycle with t mod 4 = 1
are listed below.

======== ============ ===========================================================
Engine   Bank read    Example
======== ============ ===========================================================
0        1
1        2
2        3            sample 13 of the segment above, at address 387
3        0
======== ============ ===========================================================

The crossbar registers the four bank outputs and routes bank (t + e) mod 4 to
engine e, with t mod 4 delayed along with the data. Because of this rule an
engine starts, pauses and replays only in whole groups of four cycles.

3.2 Halves and boundary samples
-------------------------------

The trace writer gives each new segment the free half that was released first,
and the dispatcher records which engine and half hold each segment. A half is
busy from the first beat of its segment until the segment is confirmed and its
last pass has issued its last read. When no half is free at the first beat of a
segment, the writer holds ``trace_ready`` low. This stall is the only way in
which a slow or replaying engine slows the link, and trace is never overwritten
before it is read. No half is read before its 64 beats are written, so a bank
never sees a read and a write of one address in the same cycle.

The writer keeps the sample written just before each segment in a boundary
register beside its half (eight registers of 32 bits). It takes that sample
from the link when the last beat of the segment before is accepted, into a
register of its own, and never from the bank write data. The engine receives it
with the start of a pass as the preceding sample for the edge terms. A search
that starts at segment s > 0 requests one beat early, from beat 64 s - 1, and
only the last sample of that beat is kept. A search that starts at sample 0 has
no preceding sample.

3.3 Throughput and stagger
--------------------------

The link carries 16 bytes per cycle at 100 MHz, which is 1,600 MB/s. This is
the peak of the DDR3-800 memory behind the faster controller (800 MT/s on 16
bits), whose quarter-rate user clock is the main clock. With the DDR3-667
controller of releases 1.0 to 1.3 the clock is 83.33 MHz and the peak 1,333
MB/s. The four engines take four samples per cycle together, which is the same
rate, so without replays the link never waits for them. The bench goal of
1,584 MB/s is 99% of the peak and allows 41 idle cycles in the 4,096 beats of a
64-segment workload.

A segment is 64 beats, so at full rate a segment is complete every 64 cycles,
and an engine needs 256 cycles to evaluate one. Each engine starts a segment as
soon as its 64 beats are written. The engines therefore run staggered by 64
cycles, and each finishes a segment just as its next one is complete. The
timeline of segment s at full rate, counted from its first beat, is shown below.

=========== =======================================================================
Cycle       Event
=========== =======================================================================
0 to 63     beats of segment s written into a half of engine e
64          first read of segment s
255         last read of segment s - 1 on the engine before
319         last read of segment s, after which its half is free
320         first read of segment s + 4 on engine e
512         first beat of segment s + 8, which takes the half of segment s
=========== =======================================================================

The half of segment s is thus free 192 cycles before it is needed again, and at
full rate three of the eight halves are free at any time. The confirmation of
segment s needs the end state of segment s - 1, whose last read comes 64 cycles
before the last read of s. The end marker reaches the dispatcher through the
read path, the comparator and sequencer stages, the queue and the two boundary
registers in about a dozen cycles when no hits are queued ahead of it
(estimate), which is about 200 samples into the pass of s. The hits that s
makes before then cannot be committed, and wait in its engine's hit queue,
which takes 64 entries before it pauses the engine (section 4.2). The engine
therefore never waits for confirmation at full rate while no segment has 64 or
more hits (section 5.2).

A replay costs its engine at most one segment time of 256 cycles, and the
free-half rule passes part of it to the link as a stall. A stall cycle is a
``clk`` cycle in which the controller offers a beat and ``trace_ready`` refuses
it. The bench measures the costs listed below (``test=replays``, sign-off's
simulator).

====================================================== ================================= ========== ==========
Case                                                   Figure                            At 10 ns   At 12 ns
====================================================== ================================= ========== ==========
lone replay, the only one of a 34-segment search       ``replay_lone_stall_cycles``      17         15
later replay, 16 to 40 segments after an earlier one   ``replay_later_stall_cycles``     132.0      131.8
replays of the replay run, chains of two and three     ``link_stall_cycles_per_replay``  125.6      125.4
====================================================== ================================= ========== ==========

A lone replay costs 15 link cycles, against the 64 of one engine segment
(256 engine cycles). The speculative pass of segment r is dropped when the
replay starts, 204 cycles after it began, so the engine loses 204 cycles. The
half of r + 8 is needed 190 cycles after the half that the replay holds would
have been free, and the registered ``trace_ready`` adds one, so the link
stalls for 204 - 190 + 1 = 15 cycles at 12 ns. The bench measures 17 at
10 ns, with the same RTL. The two further cycles were not traced to their
cause. The likely one is the bench's register writes on the 20 ns
``host_clk``, which fall on other ``clk`` cycles at 10 ns.

The first replay uses up that slack of 190 cycles, and the engines and the
link run at the same rate afterwards, so the slack never returns within a
search. A later replay then costs the link between 60 and 205 cycles, set by
the engine that it falls on (its distance from the first replay modulo four),
and 132 on the mean. This is more than one segment's 64 cycles, because
segments are confirmed in order and a half stays busy until its segment is
confirmed: while a replay runs, the three segments after it hold their halves
with finished passes. Releasing a half earlier would let a replay overwrite
trace that a later replay may still read, which the free-half rule exists to
prevent (Wapiti-TSE design review, R1). Replays of consecutive segments are
serial, because each needs the final end state of the segment before it.

4 Engine
========

4.1 Comparators and sequencer
-----------------------------

Each comparator evaluates the value, rise, fall and range terms given in the
Wapiti-TSE interface specification, section 5.1, on the current and the
preceding sample. Its result is registered before the sequencer. The sequencer
follows section 5.2 of that specification and updates its level and occurrence
count once per sample, in one cycle. Its 32-bit state (level 2 bits, count 14
bits, timer 16 bits) is the checkpoint and fits one word of the checkpoint
table. The idle state is all zeros.

4.2 Hit queue and reserve
-------------------------

The hit queue holds 80 entries. A hit entry carries the sample offset, an end
marker carries the end state after sample 255, and every entry carries a
one-bit pass tag. The engine raises ``engine_pause`` while fewer than 16
entries are free, and the top then stops issuing reads after the current group
of four. The 64 entries below the reserve hold the hits that a segment makes
before its confirmation (section 3.3).

A hit's bits 31:8 are 0, so the queue keeps them apart. Its parts are listed
below.

============= ======= ==== ========================================================
Part          Entries Bits Content
============= ======= ==== ========================================================
entries       80      10   end bit, tag, and the offset or bits 7:0 of the end state
end store     4       24   bits 31:8 of each queued end state
output        1       34   entry sent to the top, with ``hit_valid``
============= ======= ==== ========================================================

An engine has at most two passes' end markers queued, since it starts a pass
only once its last one is confirmed. The engine also pauses while three end
states are queued, so that with the one end marker of the pause loop the end
store never overflows.

The reserve of 16 follows from the entries that can still arrive once the free
count has fallen below it. The count below assumes both repeater stages of
section 6, and each stage holds at most one sample.

=============================================================== =========
Stage of the pause loop                                         Entries
=============================================================== =========
``engine_pause`` register at the engine's pins                  1
``engine_pause`` register at the top                            1
bank read address register                                      1
SRAM, bank output, two repeaters, crossbar output, engine input 6
comparator result register                                      1
sequencer stage                                                 1
rest of the group of four                                       3
end marker                                                      1
Total                                                           15
=============================================================== =========

Entries are written at most one per sample, apart from the end marker that can
come with a hit on sample 255. In the first cycle with fewer than 16 free
entries, 15 are therefore still free, or 14 when that marker has just been
written and has left the loop. The rest of the loop fits in either case,
because a pass is 256 samples long and only one end marker falls in the loop.
Without repeaters the loop holds 13 entries.

5 Dispatcher
============

5.1 Confirmation and replay
---------------------------

The dispatcher confirms segments in order. The first segment of a search runs
from ``START_STATE`` and needs no check. Every later segment starts from the
idle state. Segment s is confirmed when segment s - 1 is confirmed and its end
state is idle. When segment s - 1 is confirmed with an end state that is not
idle, segment s is replayed on the engine that holds it, from that end state,
and its speculative pass is abandoned. The replay starts from the final state,
so it needs no further check, and segment s + 1 is then checked against the
end state of the replay. The entries of an abandoned pass are dropped by their pass tag,
whether they are still in the engine's queue or already across the boundary. An
engine starts its next segment only when its current one is confirmed or
replayed, so each queue holds its segments in commit order.

5.2 Commit
----------

Hits of confirmed segments are committed as 32-bit sample numbers
``{segment[23:0], offset[7:0]}`` at up to one per cycle. The 24-bit segment
number covers 2\ :sup:`32` samples (16 GiB of trace), which matches the 30-bit
beat address of the link request. The link delivers four samples per cycle, so
commits keep up with the link while hits average fewer than one per four
samples.

A segment's hits wait for its confirmation in its engine's hit queue and in the
dispatcher's receive buffer for that engine, which holds at most seven, so
about 71 entries fit before the engine pauses. A segment with fewer than 64
hits thus never pauses its engine, however early in the segment its hits fall.
Besides its hits, the commit point spends four cycles on each segment (the end
marker, the load of the next commit point, its tag, and one cycle in which the
next engine's receive buffer, drained from full, waits for its refill), so
consecutive segments of 61, 62 or 63 hits fall one, two or three cycles each
behind the link. An index bank
holds 512 hits, so a search without a full bank has at most eight such
segments, and the queues take up that delay (bench tests ``hit_bursts`` and
``hit_bound``).

The two index banks are a ping-pong of 512 entries each. When the filling bank
is full and the host has not released the other, commits stop, the queues fill,
the engines pause and the free-half rule throttles the link. An interrupt is
raised when a bank fills and when the search ends.

The end state of every committed segment is written to the checkpoint table at
address s mod 256. A search resumes at segment s from a start state that the
host writes. A host read of a table or index bank word in the cycle that the
dispatcher writes it is held for one cycle.

6 Read pipeline
===============

The path from bank read address to comparator input is registered in each
cycle, as listed below.

======= ========================================================= ===================
Cycle   Register                                                  Placed
======= ========================================================= ===================
0       bank read address, after the BIST multiplexer             beside the bank
1       SRAM input latch, data valid after the falling edge       in the macro
2       bank output register, half a cycle from the macro         beside the bank
3       crossbar output register                                  crossbar channel
4       engine sample input register, feeding the comparators     engine pins
======= ========================================================= ===================

The replay schedule and the hit queue reserve assume six cycles from address to
comparator input. The path uses four, so one repeater register can be added on
each side of the crossbar where the floorplan needs it.

The macros give read data after the falling edge of their clock, so the path
from the macro to the bank output register has half a cycle. The BIST
multiplexers on address, data and enables lie between the address register and
the macro pins, inside the wrapper, so they sit in the full-cycle input paths
and the wrapper keeps them next to the macro. The budget of the half-cycle read
at 10 ns is derived below.

================================================================ ==========
Item                                                             ns
================================================================ ==========
half period, falling edge to the next rising edge                5.00
setup uncertainty                                                -0.30
macro output delay after the falling edge, typical view          -0.53
remainder                                                        4.17
================================================================ ==========

The remainder must cover the wire to the bank output register, its setup and
the slower macro at ss. The macro's clock pins are behind the bank clock gate
and the bank output register behind a gate of its own, which a flop on the
free-running clock opens at the edge after each read. The difference of the
two gates' insertion delays adds to this path unless the clock tree balances
the macro pins against the register. The macro timing views are typical only (1.8 V, 25 C), so
this budget and every figure based on an SRAM view in this document is an
estimate.

7 Memories
==========

The seven macros are sky130 OpenRAM memories with one read-write and one read
port. Each stands behind a wrapper that holds its BIST multiplexers and the
clock gate on its clock pins. They are listed below with their LEF sizes and
the active power taken for the IR drop analysis.

================================ ===================================== ================ =================== =============== =======
Instance                         Macro                                 Size (um)        Port 0              Port 1          Power
================================ ===================================== ================ =================== =============== =======
``u_segment_bank0`` to ``3``     ``sky130_sram_2kbyte_1rw1r_32x512_8`` 683.1 x 416.54   trace writes        engine reads    4 mW
``u_index_bank0``, ``1``         ``sky130_sram_2kbyte_1rw1r_32x512_8`` 683.1 x 416.54   hit writes          host reads      4 mW
``u_checkpoint_table``           ``sky130_sram_1kbyte_1rw1r_32x256_8`` 479.78 x 397.5   checkpoint writes   host reads      3 mW
================================ ===================================== ================ =================== =============== =======

A read and a write of one address on the two ports in one cycle return
undefined data, so no function issues them. The busy halves keep them apart in
the segment banks, the dispatcher holds a colliding host read for one cycle,
and the BIST schedules its reads away from its writes.

Every macro input other than the clocks is driven by a pin buffer (section
10.1). The constraints hold these inputs to 0.35 ns of slew, beside the 1.0 ns
of the whole design. The run-time copy of the macros' Liberty carries the same
bound in place of their 0.04 ns pin limit, so that repair works to it, and
``make sram-slew`` checks it on the routed design in every mode, because the
timer takes no slew limit on a pin. The bound was set on the floorplan of RTL
freeze, where three table address pins reached 0.296 ns with their buffers
100 um away. The slews measured at ss_100C_1v60 on the routed design of the
release run of 26ede2e are listed below. They are the same in all three modes
to within 1 ps.

============================================ ============ ====================================
Inputs                                       Worst slew   Pin
============================================ ============ ====================================
every address, data, mask and control input  0.139 ns     ``u_segment_bank1.u_macro/addr1[8]``
clock pins, not held to the bound            0.223 ns     behind the bank clock gates
============================================ ============ ====================================

The SRAM Liberty's tables end at 0.04 ns of input and clock slew, and their
setup and hold values are the same at every index. The macros' setup, hold and
delay at the slews above are therefore extrapolated from the last index, and
are estimates.

8 Clocks, resets and modes
==========================

8.1 Clocks
----------

The clocks are listed below. Their names are those of the constraints, the
sign-off configuration and the locked limits.

============== ============== ============ ========= =================== ===================
Clock          Port           func, bist   shift     Setup uncertainty   Hold uncertainty
============== ============== ============ ========= =================== ===================
``clk``        ``clk``        10.0 ns      40.0 ns   0.3 ns              0.05 ns
``host_clk``   ``host_clk``   20.0 ns      40.0 ns   0.5 ns              0.05 ns
============== ============== ============ ========= =================== ===================

Setup and hold are met at ss, 1.60 V, 100 C, and hold also at the fast corner,
with extracted parasitics and 5% OCV. The two clocks are asynchronous. Every
crossing goes through a two-flop synchronizer and is bounded by
``set_max_delay`` with ``set_false_path -hold``, never by clock groups. The
register port is captured on ``host_clk`` and crosses to ``clk`` by a four-phase
request and done handshake, with address, write data and read data held stable
while they cross.

8.2 Resets
----------

Each domain has its own reset, asserted asynchronously and released through a
two-stage synchronizer of that domain. The resets are listed below. Their
effect at the ports is given in the Wapiti-TSE interface specification,
section 2.

================= ======================================== =========================================
Reset             Clears                                   Released by
================= ======================================== =========================================
``rst_n``         the ``clk`` domain                       the ``clk`` synchronizer, then a timed
                                                           registered tree that releases all four
                                                           engines in the same cycle
``host_rst_n``    the host side of the register port       the ``host_clk`` synchronizer
handshake clear   request, busy, done and acknowledge      a synchronizer on the side's clock that
of each side      stages of that side                      samples the other domain's reset
================= ======================================== =========================================

Each side of the register handshake clears its handshake stages at once on its
own reset. The other domain's reset reaches them through a two-stage
synchronizer on the side's clock, which the side's own reset clears, and then
clears them synchronously, at the edge after the second stage. It is thus
asserted and released at that side's clock edges, and never clears a running
flop between edges or changes an output in mid-cycle. The request and done
synchronizers need no clear of their own, because the other domain's reset
clears their source at once. The handshake clear keeps a stale synchronizer
stage from completing a transfer into a domain in reset. The access captured on
the host side (write flag, address and write data) and the read data held in
the ``clk`` domain for the host have no reset, so that a reset of one domain
never changes them while the other side may still be taking them.

This replaces a handshake reset that either reset pin asserted asynchronously
on both sides (Wapiti-TSE design review, R12). There, ``host_rst_n`` falling
just before the ``clk`` edge that performs a write cleared the ``clk`` side's
request stage within its setup window, and ``rst_n`` dropped
``reg_acknowledge`` asynchronously to the running ``host_clk``. Now the host
side keeps running for two ``host_clk`` edges after ``rst_n`` falls, and a
transfer that the ``clk`` domain completed before the fall can still be
acknowledged in that time with its correct read data. That acknowledge is a
full cycle or two long and is cleared at the third edge. In the same way the
``clk`` side can still perform a transfer in the two ``clk`` edges after
``host_rst_n`` falls, with the access that the host gave, but the host side
never acknowledges it.

A reset must last until every stage that it clears is cleared, on both sides.
In its own domain it clears every flop at once, and in gate simulation from a
random start the flops behind the opened clock gates clear at the next ``clk``
edge. On the other side of the handshake it takes up to four edges of that
side's clock: one that the asynchronous phase can cost, one for each
synchronizer stage and one for the clear. The reset falls in its own domain at
once, so both times run from the same instant and the longer one sets the
length. One cycle of the other clock is added as margin. The lengths are
derived below.

=============== ======================= =========================== ======== =========
Reset           Own domain              Other side of handshake     Needed   Minimum
=============== ======================= =========================== ======== =========
``rst_n``       2 ``clk`` edges, 24 ns  4 ``host_clk`` edges, 80 ns 80 ns    100 ns
``host_rst_n``  1 ``host_clk`` edge,    4 ``clk`` edges, 48 ns      48 ns    60 ns
                20 ns
=============== ======================= =========================== ======== =========

With these lengths the other side has cleared its handshake stages before the
reset pin rises, and each side leaves reset two edges of its own clock after
both domains have left reset. A request that the host still shows from before
the reset is therefore never performed a second time into a side that has just
left reset. Reset tests use exactly these lengths.

The trace link has a reset rule of its own (Wapiti-TSE design review, R11). A
memory controller that is not reset with ``rst_n`` can still owe beats of a
request from before the reset, and these were taken as the next search's trace.
In the failing case a search requested 6,400 beats, ``rst_n`` alone cut it
after 1,000, and the controller sent the other 5,400 as soon as the next search
raised ``trace_ready``. After every release of ``rst_n`` the trace writer now
raises ``trace_cancel_valid``, and it takes no beat and raises no request until
the controller, having dropped every owed beat, accepts the cancel. A search
started in the meantime runs, and its request waits for the cancel. Two flops
hold the cancel, and its done flag gates ``trace_ready`` and
``trace_request_valid``. In normal operation no cancel is needed, because a
search ends only after its last requested beat and ``START`` is taken only
while no search runs. The handshake is given in the Wapiti-TSE interface
specification, section 4.3.

The engine's root clock gate and the dispatcher's receive buffer gate also
open while their domain is in reset. A simulated flop whose asynchronous reset
is low from the start sees no reset edge and clears only at a clock edge, which
a closed gate never gives. With the gates open, gate simulation from a random
start state clears every flop within the minimum reset length.

The index banks and the checkpoint table keep every word through ``rst_n``.
The dispatcher's registers that drive their write ports (enables, addresses and
data), and the read enables that with the write enables open the wrappers'
clock gates, therefore have no reset and change only at ``clk`` edges. The
reset clears the commit and read decisions that they follow, so the enables
fall at the first ``clk`` edge of a reset. Cleared asynchronously, they had
reached the macro pins between edges, where a macro could take its select with
some address or data bits already cleared and write a wrong word, an older
checkpoint among them, and a gate's latch could close on a changing enable.

When ``test_mode`` is 1, every synchronizer output and every leaf of the engine
reset tree selects the raw reset pin, so shift data never resets a flop. The
minimum length therefore does not depend on the 40 ns shift clocks.

8.3 Modes
---------

The three modes are listed below. The engine level has ``func`` and ``shift``
only.

========== ============== ==================== ================== =============
Mode       ``test_mode``  ``test_scan_enable`` ``test_bist_mode`` Levels
========== ============== ==================== ================== =============
``func``   0              0                    0                  top, engine
``shift``  1              1                    0                  top, engine
``bist``   0              0                    1                  top
========== ============== ==================== ================== =============

``test_mode`` and ``test_scan_enable`` are static in each mode and are held by
case analysis.

8.4 Clock tree
--------------

The top's tree of ``clk`` is a trunk that the clock script builds from the
floorplan, and the tree builder is used only below the trunk's taps and
gates. A root buffer at the ``clk`` pin feeds, through a repeater in the bay,
two buffers in the middle of the dispatcher channel. ``clock_center`` heads
the engine branch, which ends at the four engine clock pins. ``clock_top``
heads the top branch, which feeds the south side of the engine row through
``clock_south``, the register gates on that side directly, and the north side
through a crossing of the engine row in the gap nearest its middle.

Every trunk net is held to the load that its driver carries within the
trunk's slew aim of 0.18 ns at ss_100C_1v60 (section 8.5). The clock script
puts repeaters in from the far end of each net toward its driver, each as near
the driver as its own net allows, so a long way becomes a chain of full spans
and the loads on one way share its repeaters. The way between two places runs
along the middle of the channel, clear of the macros' pin buffers, and leaves
it straight across to each end, so that it never crosses a macro or an engine.
The trunk cells are legalized once and then fixed, and repair leaves them
and their nets alone. The trunk nets are routed at twice the spacing of their
layers, and the crossings at twice the width too. Every routing stage holds
them to met3-met5 and to 1.15 times the spanning tree of their pins plus
20 um, the length that the load estimate counts, because the router had
taken trunk nets to the engines and gates onto met1 and through the
channels up to 84% longer (Wapiti-TSE run records, section 2.32). The kinds of trunk cell are
listed below.

=============================== =========================================== ==========================================
Cell                            Place                                       Drives
=============================== =========================================== ==========================================
``clock_root``                  12 um inside the ``clk`` pin                ``clock_top`` and ``clock_center``,
                                                                            through a repeater
``clock_top``                   middle of the four engine clock pins,       ``clock_south``, ``clock_cross`` and the
                                middle of the dispatcher channel            large register gates south of the engine
                                                                            row
``clock_center``                beside ``clock_top``, three rows below the  the four engine clock pins
                                engine row
``clock_south``                 beside ``clock_top``                        the taps, bank gates and small register
                                                                            gates south of the engine row
``clock_cross``                 two rows below the engine row, under the    the wire across the engine row
                                gap nearest its middle
``clock_north``                 one row above the engine row, over the      the taps, bank gates and register gates
                                same gap                                    north of the engine row
*driver*\ ``_``\ *n*            on the way from its driver to its loads,    the loads beyond it on that way
                                a span from the far end
``clock_tap_``\ *group*         centroid of the group's registers           the tree of the group
``clock_host_root``             12 um inside the ``host_clk`` pin           the tree of ``host_clk``
=============================== =========================================== ==========================================

Every trunk cell is a ``sky130_fd_sc_hd__clkbuf_16`` but the two of a
crossing. No cell may stand in the gaps between the engines (section 10.1), so
a crossing is a single net of about 720 um. A ``clkinv_16``, the strongest
clock driver of the library, drives it into the 6.8 fF input of a
``bufinv_16``, and the two inversions keep the clock's polarity.

The top registers are grouped by where placement put them, as listed below
with their counts in the release netlist, spare flops included. A group of
fewer than 40 registers joins the nearest group of its channel where that
channel has one of 40 or more. The registers behind a register gate form that
gate's group instead.

======================================= ===========================================
Group                                   Clock pins
======================================= ===========================================
``bay``                                 424
``dispatcher_1``                        266
``crossbar_0`` to ``_2``                31, 7 and 36
``west_column``                         33
receive buffer gate                     1,221 behind ``u_dispatcher.u_clock_gate``
trace writer link gate                  315 south and 163 north of the engine row,
                                        behind ``u_trace_writer.u_link_clock_gate``
pass context gate                       273 behind
                                        ``u_bank_control.u_context_clock_gate``
BIST controller                         72 south and 16 north of the engine row,
                                        behind ``u_bist.u_clock_gate``
crossbar sample gates                   32 to 35 each, behind
                                        ``u_crossbar.g_sample[e].u_clock_gate``
bank output gates                       32 to 34 each, behind the
                                        ``u_output_clock_gate`` of each wrapper
======================================= ===========================================

Each bank clock gate stands 12 um outside the face of its SRAM that carries
``clk1``, level with the pin, and is a load of its side's distribution like a
tap. A register gate stands at the centroid of its registers. A large
gate's tree is deeper than a tap's, so a gate of more than 60 registers south
of the engine row hangs on ``clock_top`` itself, one level above the taps,
with repeaters of its own. Smaller gates, such as the bank output gates
beside their SRAMs, and the gates north of the row are loads of their side's
distribution like a tap.

The BIST controller's registers lie on both sides of the engine row, beside
the SRAM ports that they drive and the read data that they compare. A tree
across the row would need a repeater in a gap, so the controller's gate
stands at the centroid of the larger side, the south one, and drives a tap
there and, through a crossing of its own (``clock_bist_crossing`` and
``clock_bist_receiver``), a tap on the north side. The trace writer's link
gate is split in the same way. Such a gate hangs on ``clock_top`` as the
receive buffer gate does, and each of its taps is a branch of the balance
step. The tree builder works on the tap nets, on the nets behind the bank
gates and the register gates and behind ``clock_host_root``, with up to 30
registers in a leaf cluster and a slew aim of 0.13 ns.

The tree builder meets its aim at the registers, but an upper level of its
tree can drive several leaf buffers far apart, which reached 0.32 ns at ss in
release 1.5. Before the delay cells, the balance step therefore sizes up
every tree buffer whose net is slower than 0.17 ns at ss on the placed
parasitics, and splits once each net that a ``clkbuf_16`` cannot bring under
that. Loads spread wider than their distance from the driver are halved along
their longer side, and each half, or the loads together where they lie
bunched far away, get a ``clkbuf_16`` halfway to their centroid. In the
release build 35 nets were split.

After the tree is built, a balance step times every branch at ss_100C_1v60
with the placed parasitics. The engine's insertion is read from its slow
Liberty view, as the mean of the min and max clock tree path of its ``clk``
pin at the slew of the engine pins. The top branches aim at the engine pins'
arrival plus that insertion, less 0.10 ns, which routing adds to the long
channel wires of the top branches and not to the engine branch. Delay cells
are put in front of ``clock_top`` for the delay that every top branch needs,
then in front of each tap and gate, until the branch lies within 0.04 ns of
its aim or a further cell would leave it further off. The cells are taken
longest first from ``clkdlybuf4s50_2``, ``clkdlybuf4s25_2``,
``clkdlybuf4s15_2``, ``clkbuf_2`` and ``clkbuf_1``, so the step is about
0.2 ns. Each bank gate is delayed in the same way until the ``clk1`` pin of
its SRAM lands on the mean of its 32 output registers, for the half-cycle
reads. Where a top branch arrives too late to meet its aim, the engine pins
get the delay cells instead. The number of cells between the ``clk`` port and
a clock pin in the release build is listed below, with the delay cells that
the balance step added apart.

================================= ======== ============ ======================================
Clock pins                        Cells    Delay cells  Made of
================================= ======== ============ ======================================
engine clock ports                5 to 7   0 to 2       root, repeater, centre, two to four
                                                        repeaters
top registers                     10 to 13 0 to 3       root, repeater, top, south or
                                                        crossing, up to four repeaters, tap,
                                                        tree of three to five levels
receive buffer registers          12       1            root, repeater, top, two repeaters,
                                                        gate, tree of six levels
segment and index bank clock      12 to 14 0 or 1       root, repeater, top, south or
pins                                                    crossing, repeaters, gate, tree of
                                                        five levels
checkpoint table clock pins       14       0            as the banks
================================= ======== ============ ======================================

The trunk of releases 1.4 and 1.5 had one ``clkbuf_16`` for each node and
spans of up to 1,560 um, and reached 0.695 ns at ss at the far end of
``clock_north_west``. The repeaters add stages, but each stage drives a
third of the load, so the engine pins are reached after 1.43 to 2.09 ns
at ss where they were reached after 1.674 ns, and the north side's
distribution starts after the crossing at 1.73 ns where
``clock_north_west`` put out its clock at 2.407 ns.

The insertion delay at ss_100C_1v60 is derived from the structure by a static
timing run on a netlist of the trunk that carries one path through each tree.
``make clock-tree-paths`` writes the structure from the database after the
clock tree into ``tests/clock_tree/structure.tcl``: every trunk cell with its
place, every trunk net with its loads, and for every tree the levels, mean
fanout, mean wire, most frequent cell and clock pins of each level. ``make
clock-derivation`` builds the netlist from it and prints the tables below. The
wire of each trunk net is the half perimeter of its driver and loads, at the
clock layer's 0.215 fF per um, lumped on the driver, with no derate. A branch
arrives at the mean of its clock pins, each at the level on which it hangs.
The engine's insertion is the mean of the min and max clock tree paths of its
slow Liberty view at the slew of its ``clk`` pin. The trunk is listed below
net by net, with the slew at its loads and their arrival.

.. The tables up to the next comment are generated by tests/clock_tree/derivation.tcl.

============================ ========== ======= ========== ========== ========== ============
Net                          Driver     Fanout  Wire (um)  Load (pF)  Slew (ns)  Loads (ns)
============================ ========== ======= ========== ========== ========== ============
``clk`` port                 port       1       17         0.011      0.109      0.075
``clock_root``               clkbuf_16  1       345        0.082      0.156      0.390
``clock_root_1``             clkbuf_16  2       387        0.099      0.180      0.744
``clock_center``             clkbuf_16  2       268        0.073      0.144      1.081
``clock_top``                clkbuf_16  3       88         0.076      0.147      1.084
``clock_cross``              clkinv_16  1       723        0.162      0.185      1.305
``clock_south``              clkbuf_16  2       184        0.055      0.118      1.386
``clock_center_5``           clkbuf_16  1       246        0.061      0.126      1.389
``clock_top_2``              clkbuf_16  2       221        0.060      0.125      1.391
``clock_center_4``           clkbuf_16  2       360        0.097      0.176      1.428
``clock_south_7``            clkbuf_16  1       250        0.062      0.127      1.683
``clock_south_6``            clkbuf_16  2       371        0.096      0.175      1.720
``clock_center_3``           clkbuf_16  2       360        0.097      0.177      1.727
``gate_bist``                sdlclkp_4  1       16         0.011      0.100      1.728
``clock_north``              bufinv_16  2       182        0.055      0.116      1.728
``clock_top_1``              clkbuf_16  1       452        0.101      0.183      1.734
``clock_center_2``           clkbuf_16  1       405        0.098      0.179      1.791
``clock_south_5``            clkbuf_16  3       364        0.098      0.178      2.024
``clock_bist_gate_1``        clkbuf_16  2       111        0.073      0.143      2.028
``clock_north_9``            clkbuf_16  3       341        0.093      0.172      2.058
``clock_north_8``            clkbuf_16  2       376        0.097      0.176      2.061
``clock_south_4``            clkbuf_16  2       399        0.102      0.183      2.086
``clock_center_1``           clkbuf_16  1       409        0.099      0.180      2.091
``clock_bist_crossing``      clkinv_16  1       728        0.164      0.186      2.248
``clock_south_3``            clkbuf_16  1       340        0.081      0.154      2.369
``clock_north_7``            clkbuf_16  2       387        0.099      0.179      2.419
``clock_north_5``            clkbuf_16  2       387        0.095      0.174      2.421
``clock_north_6``            clkbuf_16  1       433        0.101      0.182      2.422
``clock_south_2``            clkbuf_16  2       341        0.085      0.160      2.438
``clock_bist_receiver``      bufinv_16  1       340        0.081      0.152      2.699
``clock_south_1``            clkbuf_16  1       475        0.106      0.190      2.730
``clock_north_4``            clkbuf_16  1       377        0.089      0.165      2.774
``clock_north_3``            clkbuf_16  2       400        0.098      0.178      2.787
``clock_north_2``            clkbuf_16  1       479        0.107      0.191      2.793
``clock_north_1``            clkbuf_16  1       428        0.100      0.181      3.133
============================ ========== ======= ========== ========== ========== ============

The engine branch is listed below, each engine from its clock pin to the mean
of its registers.

========== ====== ========== ========== =========== ==============
Engine     Cells  Pin (ns)   Slew (ns)  Inside (ns) Registers (ns)
========== ====== ========== ========== =========== ==============
u_engine0  7      2.091      0.180      2.708       4.800
u_engine1  6      1.727      0.177      2.707       4.434
u_engine2  5      1.428      0.176      2.706       4.134
u_engine3  6      1.791      0.179      2.708       4.499
========== ====== ========== ========== =========== ==============

Each top branch is listed below from the trunk cell that feeds it to the mean
of its clock pins, before any delay cell is added. Cells are counted from the
``clk`` port to the last level.

================= ============================ ========== ====== ====== ========== ==========
Branch            Feed                         Feed (ns)  Cells  Pins   Mean (ns)  Last (ns)
================= ============================ ========== ====== ====== ========== ==========
bay               ``clock_south_6``            1.720      11     480    3.338      3.338
bist_north        ``clock_bist_receiver``      2.699      10     6      3.169      3.169
bist_south        ``clock_bist_gate_1``        2.028      10     79     3.160      3.160
crossbar_0        ``clock_north_3``            2.787      12     110    4.004      4.004
crossbar_1        ``clock_north_7``            2.419      12     110    3.772      3.772
crossbar_2        ``clock_north_8``            2.061      12     149    3.699      3.699
dispatcher_0      ``clock_south_2``            2.438      11     201    3.580      3.580
dispatcher_1      ``clock_south_4``            2.086      12     429    3.678      3.798
dispatcher_2      ``clock_south_5``            2.024      11     368    3.456      3.456
west_column       ``clock_north_1``            3.133      13     149    4.218      4.218
checkpoint_table  ``clock_north_2``            2.793      14     2      4.644      4.644
receive           ``clock_top_1``              1.734      12     1135   3.914      4.029
index_bank0       ``clock_south_5``            2.024      12     2      3.925      3.925
index_bank1       ``clock_south_1``            2.730      14     2      4.626      4.626
segment_bank0     ``clock_north_3``            2.787      14     2      4.683      4.683
segment_bank1     ``clock_north_9``            2.058      12     2      3.951      3.951
segment_bank2     ``clock_north_5``            2.421      13     2      4.315      4.315
segment_bank3     ``clock_south_2``            2.438      13     2      4.327      4.327
================= ============================ ========== ====== ====== ========== ==========

.. End of the tables of tests/clock_tree/derivation.tcl.

The engine branch sets the aim. Its repeaters reach the four engine pins
after five to seven cells, 1.43 to 2.09 ns after the port, and the balance
step delays the earlier three to the latest, so every engine's registers
are derived at 4.800 ns. The latest top branch, ``west_column`` at 4.218 ns,
lies 0.48 ns earlier even with the routing allowance, so every top branch
is delayed to the engines and the top registers and the SRAM clock pins
are derived at 4.800 ns too. The engine's own insertion of 2.71 ns, 0.30 ns
more than in release 1.5, comes from the group gates behind its root gate.
The crossing puts the north side's first repeaters at 1.73 ns, where
``clock_north_west`` of release 1.5 put out its clock at 2.41 ns, and the
trunk's derived slews stay within 0.191 ns.

The insertion delays of the rising edge, timed on both levels as one design
with their extracted parasitics at ss_100C_1v60, are listed below in ns,
beside the derivation. They are measured by ``make clock-tree`` on the
sign-off netlists and parasitics of run trunk-10, and are the same in all three
modes. Skew is the spread of the late arrivals within a group, and the offset
is the group's mean less the mean of the top's registers.

=================== =========== ========= ======= ======= ======= ======== ========== ==========
Group               Clock pins  Earliest  Latest  Mean    Skew    Offset   Derived    Deviation
=================== =========== ========= ======= ======= ======= ======== ========== ==========
``u_engine0``       4,364       4.399     5.157   4.775   0.295   -0.030   4.80       -0.5%
``u_engine1``       4,364       4.440     5.202   4.818   0.295   +0.013   4.80       +0.4%
``u_engine2``       4,364       4.463     5.227   4.842   0.295   +0.037   4.80       +0.9%
``u_engine3``       4,364       4.366     5.120   4.740   0.295   -0.065   4.80       -1.3%
SRAM clock pins     14          4.478     5.493   4.926   0.543   +0.121   4.80       +2.6%
top registers       3,216       4.432     5.181   4.805   0.283   0        4.80       +0.1%
=================== =========== ========= ======= ======= ======= ======== ========== ==========

Every group lies within 3% of the derived 4.800 ns. The engines' means
lie within 0.10 ns of each other, as the balance step brought their pins
together. The SRAM clock pins come latest, 0.12 ns after the top registers,
since the bank trees reach ``clk0`` across the macro from the gate at the
``clk1`` face, and the balance step cannot make a late bank tree earlier.
Over all groups the late arrivals spread by 0.667 ns and the group means
by 0.186 ns. At ff_n40C_1v95 the means are 1.737 to 1.762 ns for the
engines, 1.807 ns for the SRAM clock pins and 1.759 ns for the top
registers, and the late arrivals spread by 0.270 ns.

A small change of the netlist moves no trunk cell but the taps and the
repeaters whose loads they are, and every branch is balanced again to an aim
that the trunk sets. The delay cells come in steps of about 0.2 ns, so each
balanced branch can land up to 0.1 ns either side of its aim, and two builds
can differ by 0.2 ns on that account alone. The engine branch is timed on the
placement and not trimmed after routing, whose coupling on its trunk wires
varies, and that moves it by about 0.1 ns more.

The clock path limit of section 8.5 holds every pin of the tree, and the
slews that the routed design reaches are given there.

Inside each engine its own tree takes over: one clock buffer beside the
engine's root gate drives that gate and the reset stage's gate, an always open
gate of the same cell beside it. The reset stage samples ``rst_n`` ahead of
the root gate, and a chain of small clock buffers behind its own gate brings
it near the arrival of the gated registers. With one cell for both gates, the
two branches track across corners. Every clock gate is kept at its size
through repair. On the design above, the reset stage's gate puts out its
clock 0.126 ns earlier than the root gate at ss_100C_1v60 and 0.049 ns
earlier at ff_n40C_1v95, and the stage's flop is clocked 0.048 to 0.056 ns
after the mean of its engine's registers at ss and 0.044 to 0.047 ns before
it at ff.

Below the root gate the engine has 17 group gates of the same cell, one for
the configuration registers of each comparator and one for the four
sequencer levels and the last level. About two thirds of the engine's
registers sit behind them, and they are clocked only in the cycles that
write them. Each configuration register lies beside the bit slice of the
comparator logic that it feeds, so every group spans most of the engine. The
root gate drives two ``sky130_fd_sc_hd__clkbuf_16`` beside it, which head
the two branches listed below.

========================== ==================================== ====================================
Branch                     Tree                                 Clock pins (release 1.6 netlist)
========================== ==================================== ====================================
``clock_register_branch``  built by the tree builder, slew aim  1,503 root-level registers
                           0.14 ns at ss
``clock_group_branch``     built by the tree builder to the     17 group gates, each at the centroid
                           gates                                of its registers
behind each group gate     three levels built by the clock      166 to 168 for a comparator, 194
                           script                               for the sequencer
========================== ==================================== ====================================

Behind each group gate the clock script halves the group's registers across
the longer side of their box until no part holds more than 16 or spans more
than 200 um (half the perimeter of its box). A ``clkbuf_16`` at the
centroid of each part drives it. Root ``clkbuf_16`` cells drive up to four
of these leaves each, from two thirds of the way between the gate and the
middle of their leaves, and ``clkbuf_16`` cells beside the gate drive up to
three roots each. The tree builder's own trees for such spread groups
arrived up to 0.47 ns apart. A first script tree, with the roots beside the
gate driving the leaves directly, kept the groups within 0.11 ns of each
other but drove nets across half the engine and reached 0.271 ns at ss
against the clock path limit of 0.22 ns (section 8.5). In the present tree
no net spans the engine, the gate drives few inputs, and the engine's clock
nets keep to met3 and met4, where the long spans were 0.02 ns faster than
with met2.

The balance step then brings both branches together at ss on the placed
parasitics. Routed and extracted, the groups came out about 0.1 ns later
against the root-level registers than the placement had them. Every path
between a group and the root level runs from a configuration register into
the comparators or the sequencer, or from the configuration inputs into a
configuration register, and an early group helps both, so the groups aim
0.10 ns ahead of the root-level registers. Delay cells go behind the
register branch buffer and behind the gate of every group that is early,
where they run only while the gate is open. ``make clock-tree`` traces every
engine register back to its nearest clock gate and lists each group's mean
against the mean of the root-level registers at both corners. It fails
where a group lies more than 0.25 ns from them, where a register is behind
no gate, and where a group gate is not clocked from the root gate. The
groups hold about two thirds of the registers, so an offset of about
0.46 ns would take the port registers 0.3 ns from the engine's mean, which
sign-off's clock check does not allow, and the bound is half of that.

``make clock-slew`` reads the slew of both edges at every pin of each level's
clock network, in every mode of the level's sign-off configuration at all
three corners, on the sign-off netlist and parasitics. Each pin is held to
the clock-path limit (``set_max_transition -clock_path``) that the mode's
constraints leave on its clock, as the timer writes them back. The network is
the timer's own, traced with the mode's case analysis from the clock ports
through buffers, delay cells, inverters, clock gates and any other logic to
the register and macro clock pins. The top reads the engines through their
timing views, so each engine's ``clk`` pin is a macro clock pin there, and the
engine's own run covers the tree inside.

The check fails on a pin over its limit and on a clock without such a limit.
It also fails on an ideal clock, a pin without a slew, a clock net without its
parasitics, a load or gate output left outside the network, and a count of
reached register and macro clock pins below the design's. On the release 1.5
top with a limit of 0.40 ns it fails at ss_100C_1v60 on 16 trunk pins, the
worst at 0.695 ns at the far end of ``clock_north_west``
(``make clock-slew-bad-inputs`` on the release build of 4213a27).

Every path that a falling edge of ``clk`` launches or captures is a macro
read, from ``dout1`` after the falling edge at ``clk1`` to the output register
on the next rising edge. The worst slack of each macro's reads in ``func`` and
``bist`` on the same design is listed below in ns, with the insertion delays
of the falling edge at ``clk1`` and of the rising edge at the capturing
register. Setup takes the late launch and the early capture, hold the
reverse. In ``shift`` the 40 ns clock adds 15 ns to every slack.

====================== ======= ======== ========== ======= ======== ==========
Macro                  Setup   ``clk1`` Register   Hold    ``clk1`` Register
====================== ======= ======== ========== ======= ======== ==========
``u_segment_bank0``    2.820   5.413    4.587      5.604   4.898    5.082
``u_segment_bank1``    3.127   5.094    4.658      5.183   4.609    5.157
``u_segment_bank2``    3.182   4.987    4.548      5.101   4.512    5.121
``u_segment_bank3``    3.089   5.014    4.523      5.285   4.537    5.008
``u_index_bank0``      2.984   5.106    4.677      5.179   4.620    5.154
``u_index_bank1``      2.879   5.291    4.626      5.742   4.787    5.115
``u_checkpoint_table`` 3.052   5.217    4.606      5.616   4.721    5.091
====================== ======= ======== ========== ======= ======== ==========

The output registers stand within 40 um of each macro's port 1 face (section
10.1). These slacks rest on the typical SRAM view with a late derate of 10%
and are estimates. ``make clock-tree`` measures both tables on the routed
design and fails on a negative slack or on a group with no timed clock pin.

8.5 Clock path slew
-------------------

Every pin of the clock network at both levels, from the ``clk`` and
``host_clk`` ports through the trunk, the trees and the clock gates to the
register and SRAM clock pins, is held to 0.22 ns at every corner. Both levels'
constraints set the limit with ``set_max_transition -clock_path`` on all
clocks and keep its value in the variable ``clock_path_max_slew``. The top's
trunk is built to meet it at ss_100C_1v60, the slowest corner.

The limit is set by the register clock pins. Sign-off holds every register
clock pin to 0.15 ns at tt_025C_1v80. The slew at such a pin is the output
transition of the tree buffer that drives it, and for the same load that
transition is 1.50 to 1.79 times as large at ss_100C_1v60 as at
tt_025C_1v80. The smallest ratio, 1.497 for a ``clkbuf_16`` with 0.2 pF or
more, makes 0.15 ns at tt equal to 0.225 ns at ss. A limit of 0.22 ns at ss
therefore keeps every register clock pin within sign-off's bound at tt,
and a looser one would let a pin pass the limit and fail sign-off. The
ratios are listed below, at input slews of 0.20 ns at ss and 0.13 ns at tt.

.. The tables up to the next comment are generated by tests/clock_tree/slew_basis.py.

============ ====== ====== ====== ====== ====== ====== ======
Cell         0.01   0.02   0.05   0.1    0.15   0.2    0.3
============ ====== ====== ====== ====== ====== ====== ======
clkbuf_4     1.67   1.63   1.59   1.56   1.56   1.55   1.55
clkbuf_8     1.66   1.62   1.58   1.55   1.54   1.53   1.53
clkbuf_16    1.63   1.60   1.55   1.53   1.51   1.50   1.50
sdlclkp_4    1.79   1.72   1.64   1.59   1.58   1.58   1.57
============ ====== ====== ====== ====== ====== ====== ======

At the limit the clock cells stay well inside their characterized range.
The delay of every clock cell grows by 0.07 to 0.08 ns at ss when its input
slew rises from 0.05 ns to 0.22 ns, and by 0.25 to 0.29 ns when it rises to
0.70 ns, as the trunk of release 1.5 had at its far end. The difference
between a cell's falling and rising delay, which the half-cycle SRAM reads
see, stays within 0.06 ns at 0.22 ns and at every corner, but for the
``bufinv_16`` of a crossing, whose difference the ``clkinv_16`` ahead of it
partly cancels. The growth is listed below for the cells of the trunk, the
trees, the gates and the delay cells and for the register, each at a load
that it carries in the tree.

================ ====== ======== ====== ========= ======== ====== ========= ======== ====== =========
Cell             Load   ss +0.22 +0.70  fall-rise tt +0.22 +0.70  fall-rise ff +0.22 +0.70  fall-rise
================ ====== ======== ====== ========= ======== ====== ========= ======== ====== =========
clkbuf_16        0.1    0.080    0.286  +0.019    0.067    0.204  +0.029    0.051    0.133  +0.042
clkbuf_4         0.03   0.079    0.287  +0.001    0.068    0.203  +0.017    0.052    0.131  +0.032
clkinv_16        0.15   0.076    0.254  +0.009    0.066    0.191  -0.019    0.051    0.128  -0.035
bufinv_16        0.1    0.078    0.249  -0.052    0.057    0.156  -0.075    0.037    0.090  -0.092
sdlclkp_4        0.05   0.072    0.268  -0.041    0.062    0.201  +0.023    0.049    0.130  +0.047
clkdlybuf4s50_2  0.01   0.076    0.253  +0.013    0.061    0.172  +0.014    0.045    0.111  +0.023
sdfrtp_1         0.005  0.078    0.250  +0.060    0.049    0.118  +0.025    0.020    0.017  +0.017
================ ====== ======== ====== ========= ======== ====== ========= ======== ====== =========

The register's setup and hold constraints are indexed at clock slews of 0.01,
2.5 and 5.0 ns only, so between 0.01 and 2.5 ns they are a straight line and
show no shape of their own. Over 0.05 to 0.22 ns they move by less than
0.05 ns at every corner, as listed below.

====================== ======= ======= ======= ======= ======= ======= ======= ======= =======
Arc                    ss 0.05 ss 0.22 ss 0.7  tt 0.05 tt 0.22 tt 0.7  ff 0.05 ff 0.22 ff 0.7
====================== ======= ======= ======= ======= ======= ======= ======= ======= =======
sdfrtp_1 D setup       0.677   0.635   0.516   0.328   0.295   0.231   0.198   0.196   0.206
sdfrtp_1 D hold        -0.212  -0.191  -0.131  -0.106  -0.093  -0.075  -0.060  -0.067  -0.101
====================== ======= ======= ======= ======= ======= ======= ======= ======= =======

The trunk aims at 0.18 ns at ss, 0.04 ns under the limit for what routing and
coupling add to the estimate. The clock script counts the wire at 0.21 fF per
um of a rectilinear spanning tree over a net's driver and loads, and holds
each driver to the load at which its output transition reaches the aim with
the aim at its input, as listed below. A crossing cannot take a repeater, so
its ``clkinv_16`` is given the load of 0.19 ns, 0.166 pF.

============ =========== ========== ==========
Cell         Input (pF)  Load (pF)  Delay (ns)
============ =========== ========== ==========
clkbuf_16    0.0075      0.099      0.366
bufinv_16    0.0068      0.100      0.469
clkinv_16    0.0383      0.155      0.218
sdlclkp_4    0.0040      0.031      0.431
============ =========== ========== ==========

.. End of the tables of tests/clock_tree/slew_basis.py.

``make clock-slew-basis`` prints these tables from the kit's Liberty files.

The SRAM views' clock tables end at 0.04 ns, so they give no basis for any
limit above that, and every SRAM figure at the slews of the tree is
extrapolated and an estimate. The SRAM clock pins are clock network pins, so
the limit holds them too, tighter than the 1.0 ns of the constraints and the
0.5 ns default of the SRAM Liberty that held them before. The address and mask
pins stay under the sign-off configuration's ``[[timing.macro_pin]]`` entry
and the bound of section 7, as before.

The worst slews on the flat routed design of run trunk-10, in the functional
mode, are listed below by kind of pin against those of release 1.5. The other
two modes give the same figures. The engines are those of run
engine-gates-3, whose layout and views the top takes.

============================ ======================== ========================
Pins                         Release 1.5, ss/tt/ff    trunk-10, ss/tt/ff
============================ ======================== ========================
trunk and delay cells        0.695, 0.406, 0.289      0.206, 0.127, 0.092
top trees                    0.347, 0.202, 0.143      0.195, 0.121, 0.089
top clock gates              0.175, 0.099, 0.069      0.166, 0.105, 0.075
top register clock pins      0.138, 0.087, 0.065      0.140, 0.087, 0.064
SRAM clock pins              0.132, 0.076, 0.054      0.141, 0.088, 0.064
antenna diodes on clock nets 0.294, 0.179, 0.127      0.095, 0.057, 0.042
engine trees                 0.287, 0.180, 0.134      0.266, 0.166, 0.121
engine clock gates           0.224, 0.130, 0.092      0.238, 0.140, 0.101
engine register clock pins   0.160, 0.101, 0.075      0.243, 0.150, 0.108
============================ ======================== ========================

Every pin of the top meets the limit at every corner, with 0.014 ns left
at the worst trunk pin, the input of ``clock_north_1`` at the end of a
428 um span, and 0.025 ns at the worst tree pin. The engines of the nested gates do not. At ss 744 of their
pins are over the limit, up to 0.266 ns at the inputs of the leaf buffers
behind the group gates, 0.238 ns at the group gates' outputs and 0.243 ns at
register clock pins. The last reads 0.150 ns at tt, exactly sign-off's bound,
as the ratio above predicts, and the engine's own tree must come under the
limit before either level signs off against it.

9 Boundaries and port budgets
=============================

9.1 Engine boundary
-------------------

The engine's ports are grouped as the Wapiti-TSE interface specification,
section 7, lists them. The ports of the ``sample_``, ``segment_``, ``config_``
and ``hit_`` groups, ``engine_pause`` and ``engine_busy`` are registered on both
sides of the boundary. A path between the two registers has one cycle, 9.7 ns
after setup uncertainty, for the launch, the wire, the buffers and the setup.
The engine's constraints give the outside at least half of the period as input
and output delay, counted from the mean clock arrival at the engine's
registers. The time that the top takes outside the ports is wire and buffers,
which do not shrink with the period, so each group's budget is the larger of
half the period and a floor set from the routed pair of release 1.3 at 12 ns
(Wapiti-TSE port budgets of that release, section 1.1): the group's latest
time there plus about 0.6 ns. The budgets at 10 ns are listed below in ns.

=============== ============== ====== ============ ======================
Group           Latest at 1.3  Floor  Budget       Engine's part
=============== ============== ====== ============ ======================
data inputs     5.171          5.8    5.8          3.9
data outputs    4.299          4.9    5.0          4.7
control inputs  3.633          4.3    5.0          4.7
test inputs     4.557          5.2    5.2          4.5
test outputs    5.118          5.8    5.8          3.9
=============== ============== ====== ============ ======================

The engine's part is the period less the setup uncertainty and the budget. In
``shift`` every group keeps half of 40 ns.

The other ports are not registered at the boundary. ``engine_clock_enable``
drives the latch of the root clock gate at the engine's clock port directly,
and the engine's reset stage is clocked ahead of that gate, so both work while
the gate is closed. The top raises the enable ahead of a configuration write
and holds it as section 7.3 of the interface specification states, and keeps
it high while a search is armed. A segment start reaches an engine only after
64 cycles of open gate, a rule that the engine's RTL checks in every bench
run. ``test_mode`` and ``test_scan_enable`` are held
by case analysis, and the scan inputs and outputs run straight to the chains.

9.2 Top ports
-------------

The budgets of the top's ports are listed below, with the share left inside the
die after setup uncertainty.

=================== ====== ============ ============ ==========
Ports               Edge   Clock        Outside      Inside
=================== ====== ============ ============ ==========
``trace_`` inputs   west   ``clk``      5.0 ns       4.7 ns
``trace_`` outputs  west   ``clk``      5.4 ns       4.3 ns
``reg_`` both ways  south  ``host_clk`` 8.0 ns       11.5 ns
``test_``           south  ``clk``      by the flow  by the flow
=================== ====== ============ ============ ==========

Clocks and resets enter on the south edge near its centre.

10 Floorplan
============

10.1 Arrangement
----------------

The top die is a 2770.12 um x 1846.88 um rectangle (1.5:1, 5.116 mm2) with a
core of 2749.88 um x 1825.12 um. Three segment banks and the checkpoint table
stand in a row along the north edge, segment bank 3 and the two index banks in
a row along the south edge, and the four engines in one row between them. The
crossbar channel lies between the engine row and the north row, and the
dispatcher channel between the engine row and the south row. The macros and
engines are placed as listed below.

======================== ======= ============================================== ============
Instance                 Row     Place                                          Orientation
======================== ======= ============================================== ============
``u_segment_bank0`` to 2 north   from the west edge gap eastward, 57.04 um      MX
                                 apart
``u_checkpoint_table``   north   east end, 25 um from the core edge             MX
``u_engine0`` to 3       middle  from the west column eastward, 29.90 um apart  R0
``u_segment_bank3``      south   west end, below the trace writer               R0
``u_index_bank0``, 1     south   east end, 50.14 um apart, 25 um from the core  R0
                                 edge
======================== ======= ============================================== ============

Every macro turns port 1 toward the engine row, so its read data enters the
crossbar channel from the north row and the dispatcher channel from the south
row. The read data reaches each macro's 32 output registers half a cycle after
the falling clock edge, so a region of rows within 40 um of the port 1 face,
beyond the halo, holds them. Segment bank 3's data then runs up the west
column to the crossbar, and the index banks' and the table's data to the
register block, as full-cycle paths. Port 0, which takes writes a full cycle
after their registers, faces the edge gaps. No macro is turned by 90 degrees,
because its met4 supply pins would then run parallel to the met5 straps and
never meet them. A first layout with the index banks' and the table's port 1
on the edge gaps failed the half-cycle read of segment bank 3 and left 95 pins
over the slew and load limits (Wapiti-TSE run records, section 2.9).

The west column, 109.48 um between the core edge and the first engine, holds
the link pins, the trace writer and the north to south buses of the west end.
The bay of the south row, 599.84 um between segment bank 3 and index bank 0,
holds the register block and the BIST controller. The trace pins lie on the
west edge over the height of the engine row. The register port, the test port,
the clocks and the resets lie on the south edge in the bay, with the clocks
and resets at its east end, nearest the middle of the die.

Both macros have used pins on all four faces, so every macro face keeps a
routing gap to the core edge and to its neighbours. Each macro has a 10 um halo
and each engine a 5 um halo. The gaps between the engines hold no cells,
because a repeater's pins there would block more tracks than the north to
south nets can spare. The gaps between the macros of one row take buffers
only. The width that the engine row leaves over in the north row widens its
three gaps alike, to 57 um, and the index banks stand 50 um apart, so that
the pins on the macros' side faces get rows for their buffers beyond the
halos. Every macro input other than the clocks is driven by a buffer fixed on
the nearest free site outside the halo (397 in all), so that no long net drops
from met5 straight into a small macro input gate and breaks the antenna rule.

The engine routes on met1 to met4 and the top on met1 to met5. The macros block
met1 to met4, and the engines use them, so the top crosses both on met5 only.
Met5 runs east to west, and no vertical layer leads onto it over a macro or an
engine, so a bus in a channel cannot use the met5 tracks over the rows beside
it. Wiring between the rows therefore runs in the channels, the west column,
the bay and the gaps between the blocks.

10.2 Engine outline
-------------------

The engine is a 635.26 um x 695.52 um rectangle (441,835 um2). Its core holds
the cell area after synthesis, counted with the scan flops that replace the
plain flops after the floorplan, at the 50% starting utilization. Its height is
chosen for the top, as section 10.4 derives, and its width then follows from
the area. The width of release 1.0 is kept since then, because the top's
channels are built on it, and the floorplan check holds the utilization that
it gives (50.0% of the core in release 1.2, with the reset stage's gate and
the spare cells). The engine's figures are listed below.

============================================== ========================
Item                                           Value
============================================== ========================
cell area with scan flops, 16 comparators      214,548 um2
core at 50% utilization                        626.06 um x 685.44 um
core margin                                    4.6 um
die                                            635.26 um x 695.52 um
============================================== ========================

The ``sample_`` pins face north toward the crossbar. Segment context,
configuration, hits, handshakes and the scan ports face south toward the
dispatcher, bank control and the register block, with ``clk`` and ``rst_n``
within 8 um of the middle of that face. No engine bus therefore crosses the
engine row. The outline of RTL freeze, 571.32 um x 774.64 um, was drawn for the
arrangement of the plan and changed with this floorplan, while the engine's
netlist did not.

10.3 Channels and gaps
----------------------

Each channel is sized from the nets that cross its busiest cut, which lies
under the middle of the engine row in both channels. The counts were taken on
the routed trial of this arrangement (Wapiti-TSE run records, section 2.9),
which routed without violations. The channel offers the east to west tracks of
met1, met3 and met5, less the router's adjustment on each layer, as listed
below.

======= =========== ============== ==============
Layer   Pitch (um)  Share usable   Tracks per um
======= =========== ============== ==============
met1    0.34        0.55           1.62
met3    0.68        0.80           1.18
met5    3.40        0.90           0.26
sum                                3.06
======= =========== ============== ==============

Each channel is sized to fill 110% of these tracks. The global router then
overfills the adjusted tracks, which detailed routing still completes on the
raw ones, and the trial kept its setup slack. A trial at about 125% also routed
cleanly but lost 0.8 ns of setup slack to detours, and one at about 150% failed
global routing. The channels are listed below.

============= ============ ============== ===============
Channel       Nets at cut  Width at 110%  Width placed
============= ============ ============== ===============
crossbar      263          79 um          81.1 um
dispatcher    509          152 um         159.2 um
============= ============ ============== ===============

The placed channels are wider because each macro row is snapped to a 6.9 um
grid (its top edge 0.8 um above a multiple of 6.9 um, where the macro pins route
cleanly) and the core height is rounded up to whole rows. The dispatcher
channel takes the rounding, since its buses are the widest.

North to south wiring runs in the west column and in the gaps between the
engines. In the trial the west column carried 91 nets and the three gaps 88,
84 and 47, most of them the table's buses, the bank read addresses and BIST.
A 29.9 um gap offers about 97 vertical tracks on met2 and met4.

10.4 Die size
-------------

The height of the die is the stack of rows from south to north, derived below.
The 25 um edge gaps carry the port nets of each row within the halos and keep
a row of sites beyond them for the buffers at those pins.

============================================ ============
Item                                         Height (um)
============================================ ============
edge gap below the south row                 25.00
south macro row                              416.54
snap allowance of the south row              6.90
dispatcher channel                           152.00
engine row                                   695.52
crossbar channel                             79.00
snap allowance of the north row              6.90
north macro row                              416.54
edge gap above the north row                 25.00
stack                                        1,823.40
core, in whole rows of 2.72 um               1,825.12
die, with margins of 10.88 um                1,846.88
============================================ ============

The 1.5:1 ratio then gives a die width of 2770.32 um, or a core of 2749.88 um
in whole sites and a die of 2770.12 um. The two rows of the width need less,
as the sums below show, so the stack sets the die. The engine row's spare
9.14 um widens the west column, and the north row's 110.80 um widens its three
gaps from 20 um to 57 um.

============================================ ============ ============
Item                                         North row    Engine row
============================================ ============ ============
edge gap or column at the west end           25.00        100.00
three 512x32 macros, 20 um apart             2,089.30
checkpoint table, 20 um from the last macro  499.78
four engines, 29.9 um apart                               2,630.74
edge gap or margin at the east end           25.00        10.00
sum                                          2,639.08     2,740.74
core                                         2,749.88     2,749.88
============================================ ============ ============

The engine height of 695.52 um makes the stack and the engine row meet. A
taller engine raises the stack and with it the width, and a lower one makes
the engine row wider than the die, so this height gives the smallest die of
the arrangement. The engines are placed on the met4 pitch of 0.92 um across
and the met5 pitch of 3.4 um up, so that their pins and straps meet the top's
tracks. Their step of 665.16 um is the engine width and the 30 um gap rounded
down to that pitch, which leaves 29.90 um between engines, within the 30 um
allowed between partitions.

10.5 Arrangements compared
--------------------------

Four arrangements were drawn and taken through global routing, with the
placed timing at ss, the routing overflow and the utilization recorded in the
Wapiti-TSE run records, section 2.9. Their results are listed below.

The plan's rows, the compact rows chosen here, a centre column and an
engine row along the north edge differ in where the table and the dispatcher
stand and in which channels the buses share. The rows kinds keep the
crossbar and the dispatcher in channels of their own on either side of the
engine row. The centre column puts the table and the dispatcher's core
between engines 1 and 2, so that every engine's bus to the dispatcher is
short. The north kind stands the engines flush with the north edge, with
every engine pin on the south face, one channel below them for the crossbar
and the dispatcher, and both macro rows to the south. Their results are
listed below. Utilization is at the floorplan, and setup is the worst slack
at ss in the functional mode after global routing (GR) or detailed routing
(DR). Every trial used the engine's Liberty views of RTL freeze with an
abstract of the new outline, so its timing is an estimate.

=================== ================= ===================== ======= ======= ================================ ===========
Arrangement         Engine (um)       Die (um)              mm2     Util.   Global route                     Setup (ns)
=================== ================= ===================== ======= ======= ================================ ===========
plan's rows         571.32 x 774.64   3047.50 x 2031.84     6.192   8.6%    2,753 edges over adjusted        +1.04
                                                                            capacity, routed and signed off  (sign-off)
compact rows,       635.26 x 695.52   2770.12 x 1846.88     5.116   15.6%   6,950 edges over adjusted        +1.18 (DR)
chosen                                                                      capacity, all with free tracks
compact rows,       607.66 x 728.18   2684.56 x 1789.76     4.805   21.7%   failed: 796 nets across 571      ``-``
channels 41 and 112                                                         tracks in the dispatcher channel
compact rows,       621.46 x 712.08   2741.60 x 1827.84     5.011   17.2%   passed, up to 149% of adjusted   +0.45 (DR)
channels 61 and 142                                                         capacity locally
centre column       529.92 x 834.44   2949.52 x 1966.56     5.800   10.2%   399 edges over adjusted          +1.01 (GR)
                                                                            capacity
north engine row    701.50 x 630.20   2900.76 x 1933.92     5.610   10.9%   724 edges over adjusted          +1.76 (GR)
                                                                            capacity
=================== ================= ===================== ======= ======= ================================ ===========

The centre column is set by the width of the engine row, which holds the
642 um column of the table and its two gaps of 68 um and 94 um for the 211
nets that run north and south beside the table. Both macro rows then keep
large empty bays. The north kind is set by the width of its middle macro row,
whose gaps must carry the buses that cross it: segment bank 3's read data to
the crossbar, the index banks' writes and the top's own logic between the
register block and the dispatcher, about 380 nets. Its shared channel carried
531 nets and its second channel 429. The compact rows give the smallest die
that routes and keeps its setup slack: 17% smaller than the plan's, and
9% and 12% smaller than the north and centre kinds. Two tighter trials of it
show the limit. With channels of 41 um and 112 um global routing failed in
the dispatcher channel, and with 61 um and 142 um the design routed but lost
0.8 ns of setup slack to detours. The dimensioned drawings of the centre and
north kinds, with every channel, gap and its counted nets, are kept with the
Wapiti-TSE run records, section 2.9.

10.6 Area and utilization
-------------------------

The areas of the outline in release 1.2 are listed below. The macro and engine
areas come from their LEF sizes, and the top's cell area is measured at the
floorplan of the release run of 26ede2e, with scan flops and before the spare
cells are placed.

============================================== ==========
Item                                           Area (mm2)
============================================== ==========
six 512x32 macros, 683.1 um x 416.54 um each   1.707
one 256x32 macro, 479.78 um x 397.5 um         0.191
four engines, 635.26 um x 695.52 um each       1.767
core                                           5.019
placeable rows of the top                      1.085
top cells                                      0.170
die                                            5.116
============================================== ==========

The top's utilization is its cell area over its placeable area, the rows that
remain after the macros, the engines, their halos and the keep-outs. In the
release run of 26ede2e it is 15.7% of 1.085 mm2 at the floorplan and 18.6% on
the placed design with the spare cells (floorplan check), against the 45%
starting target. Release 1.0 placed 17.3% of 1.085 mm2. The die of 5.116 mm2
is 16% over the 4.4 mm2 goal. Both misses are open. The arithmetic below, made
on release 1.0, limits them.

- The north row needs 2,639 um of core width for its four macros, their halos
  and the edge gaps. A 4.4 mm2 die at 1.5:1 has a core of about 2,549 um x
  1,691 um, so the macros alone already need a die of about 2,659 um x
  1,773 um (4.72 mm2) with channels of no width.
- The channels need 231 um of the height for the 772 nets at their busiest
  cuts, and the four engines need 2,541 um of the width at any height that
  leaves room for the channels. With both, the smallest 1.5:1 die is the one
  above.
- The channels alone hold about 0.6 mm2 of rows across the die, where 45% of
  the top's 0.17 mm2 of cells needs about 0.38 mm2 in all. The rows of the
  bay, the west column and the edge gaps come on top.

The starting utilization thus follows from the channels that the buses of the
frozen RTL need, and 45% could be reached only with fewer nets between the
engines and the dispatcher, which is an architectural change.

10.7 ECO provision
------------------

Both levels carry clusters of spare cells, so that a later change can be
made in the metal layers alone. A cluster holds the cells listed below. The
flops are the design's own scan flop, and the gates are the kinds from which
small logic is built. Each gate has the smallest drive that carries a longer
wire than the design's flop (derived below), and the buffer the drive that
carries twice the reach, the distance between two clusters that share one
change. The tie cell
holds every input of the cluster.

=============== ============================== ======= ==========================================
Kind            Cell                           Count   Use
=============== ============================== ======= ==========================================
flop            ``sky130_fd_sc_hd__sdfrtp_1``  2       new register
nand2           ``sky130_fd_sc_hd__nand2_2``   5       logic
nor2            ``sky130_fd_sc_hd__nor2_4``    2       logic
inv             ``sky130_fd_sc_hd__inv_2``     3       logic, polarity
mux2            ``sky130_fd_sc_hd__mux2_2``    1       select
a21oi           ``sky130_fd_sc_hd__a21oi_4``   1       logic
o21ai           ``sky130_fd_sc_hd__o21ai_4``   1       logic
buf             ``sky130_fd_sc_hd__buf_4``     1       repeater between clusters
tie             ``sky130_fd_sc_hd__conb_1``    1       LO for every input, HI for ``RESET_B``
=============== ============================== ======= ==========================================

A cluster thus holds 14 gates, 2 flops and a tie cell in 182.7 um2.

The one change on record, the ``HIT`` status bit of release 1.1, took 2
registers and 38 gates at the top. Built from the spare kinds, with each gate
of the patch replaced by the fewest NAND2, NOR2, inverters and AOI or OAI
gates that give its function, it needs 84 spare gates, as listed below. The
likely changes of the engine, a comparator or sequencer fix, are taken to be of
the same size.

============================== ======= =================================== =========
Gate of the patch              Count   Spare gates for one                 Spare gates
============================== ======= =================================== =========
``nand2``, ``inv``             10      the same                            10
``nor2``, ``a21oi``, ``o21ai`` 3       the same                            3
``and2``                       5       nand2, inv                          10
``and3``                       5       nand2, inv, nor2                    15
``and4``                       1       two nand2, nor2                     3
``nand4``                      1       two nand2, nor2, inv                4
``a22o``                       4       three nand2                         12
``a22oi``                      1       nand2, inv, a21oi                   3
``a221o``                      2       a21oi, two nand2                    6
``a221oi``                     1       two a21oi, inv                      3
``nor3``                       1       two nor2, inv                       3
``nor3b``                      1       nor2, nand2, inv                    3
``nor2b``                      1       nor2, inv                           2
``nor4``                       1       two nor2, nand2, inv                4
``or4``                        1       two nor2, nand2                     3
sum                            38                                          84
============================== ======= =================================== =========

By kind these are 39 NAND2, 22 inverters, 16 NOR2, 6 AOI and 1 OAI gate, so
the cluster carries NAND2, inverters and NOR2 in about that ratio. A NAND2 or
a NOR2 also serves as an inverter with one input tied, and an AOI or OAI gate
as a NAND2 or NOR2. Seven clusters hold the 84 gates of such a change, since
the buffer stands in for none of them. Coverage
asks for more: on the placement of release 1.0, the placement script needed 7
clusters to bring every row site of the engine within the reach, and 40 at the
top, whose rows lie in long channels and edge gaps between the macros. The
engine's count adds one cluster to that. At the top, 44 clusters left a later
placement within 1 um of the reach, so its count adds one in five, which left
14.6 um in hand in the release run of 26ede2e. Of those 48, 47 served the core
outside the register block, which now gets clusters of its own (section
10.7.2), so the top plans 60, and the register block takes 12 of them in the
layout of release 1.4.

Two flops a cluster serve only where a register of their clock lies within 100
um of the cluster as placed (the flop reach). The flow decides on the first
placement, at 60 um, and again after the timing-driven placement, which moves
registers far (section 10.7.3). Each spare flop then takes the clock net of
the nearest register of its own clock port, so its chain keeps one clock, and
a spare flop with no such register within 60 um is taken out of its chain and
removed (two in the layout of release 1.4). The 40 um
left to the flop reach cover legalization and repair. Such a flop adds one
leaf to the clock tree and no branch. A flop in the top's edge gaps and
corners, far from every register, made the tree reach out to it, and the whole
tree's latency rose by up to 1.2 ns. Clusters farther from every register
carry the gates and the tie cell alone, and their flop sites stay free. Every
engine cluster lies within the flop reach. At the top, the clusters of the
data flow regions do, and the plan asks for at least 24 spare flops. The
counts are listed below, the top's as placed in the layout of release 1.4,
with the clusters that the register block adds after the timing-driven
placement.

============== ================ =========== =================== ============
Level          Clusters         Spare gates Spare flops         Tie cells
============== ================ =========== =================== ============
``tse_engine`` 8                112         16                  8
``tse_top``    60 and 8 added   952         64 (at least 24)    68
============== ================ =========== =================== ============

A spare gate can only be reached over the wire that the change adds, so every
row site of the core must lie within a reach of a cluster, in Manhattan
distance. The reach is the longest wire that every cell of a change can drive
within the 1.0 ns transition limit of the constraints at ss_100C_1v60, and
within the 12 ns period less the 0.3 ns setup uncertainty under the 5% late
derate, at the 10 ns period of the 100 MHz grade, which covers 12 ns as well.
The wire takes the resistance of met2 (0.893 ohm/um) and the
capacitance of met3 (0.215 fF/um) from the flow's estimates, the worse of the
two layers that a change routes on. Each cell drives the whole capacitance of
its wire and of the largest input of the cluster's gates (9.3 fF), the wire
adds its Elmore delay, and the transition at its far end grows by ln 9 times
that delay, added in quadrature. The launching register sees a clock transition of 0.3 ns, and a
spare gate the worst input transition that the limit allows, 1.0 ns. The first
table below gives the longest wire of each kind and drive. The design's flop,
which starts every change, sets the reach, and every gate of the cluster
reaches farther. The second table times a change at the reach as a register of
the region, four spare gates in series and a register of the region, with each
of its five wires as long as the reach, as if each gate took its input from the
region and gave its output back to it. Each gate stage is the slowest kind of
the cluster. The third and fourth tables apply the same model to the cells
that drive the nets of the routed netlists (section 10.7.1). The tables are
generated from the Liberty of the slow corner by ``tests/spares/reach.py``,
which ``make spare-reach`` runs at the design's period on both routed
netlists.

.. The tables up to the next comment are generated by tests/spares/reach.py.

============================= ======= ======= ======= =====
Kind                          _1 (um) _2 (um) _4 (um) Drive
============================= ======= ======= ======= =====
``sdfrtp``, the design's flop 310                     1
``nand2``                     235     490     920     2
``nor2``                      105     205     405     4
``inv``                       310     570     985     2
``mux2``                      290     530     970     2
``a21oi``                     85      185     355     4
``o21ai``                     95      195     350     4
``buf``                       205     565     1010    4
============================= ======= ======= ======= =====

The flop's wire of 310 um, rounded down to 10 um, gives the reach of 310 um. The path of a fix with 4 spare gates at that reach is listed below, at a period of 10 ns. With up to 5 gates in series it still meets the period, so the transition limit and not the period sets the reach.

===================================== ========= ========= ========== ===============
Stage                                 Wire (um) Load (fF) Delay (ns) Transition (ns)
===================================== ========= ========= ========== ===============
``sdfrtp_1``                          310       75.9      1.384      0.990
``mux2_2``                            310       75.9      1.292      0.627
``mux2_2``                            310       75.9      1.199      0.625
``mux2_2``                            310       75.9      1.198      0.625
``mux2_2``                            310       68.2      1.171      0.564
sum with the late derate of 1.05      1550                6.555
setup of the capturing register                           0.632
required, 10 ns less 0.3 ns and setup                     9.068
slack                                                     2.513
===================================== ========= ========= ========== ===============

The drive-0 cells of the routed netlists and the longest wire that each carries as a further branch of its net are listed below.

============= ============== =========== =========
Cell          ``tse_engine`` ``tse_top`` Wire (um)
============= ============== =========== =========
``a2111oi_0`` 0              1           0
``o311ai_0``  0              1           0
``a21boi_0``  2              9           30
``o21ai_0``   542            288         30
``or2_0``     33             6           130
``and2_0``    85             90          140
============= ============== =========== =========

95.7% of the 36415 cells that drive a net in the routed netlists carry 75 um or more, the spacing of the clusters where changes land. On 220 um the model gives an ``o21ai_0`` a transition of 3.03 ns at the far end. All driving cells by their longest wire are listed below.

============ ============== =========== =====================================
Wire (um)    ``tse_engine`` ``tse_top`` Commonest
============ ============== =========== =====================================
under 75     974            609         ``o21ai_0``, ``a221oi_1``, ``nor3_1``
75 to 310    9294           6719        ``a22o_1``, ``nand2_1``, ``a22oi_1``
310 and over 7183           11636       ``sdfrtp_1``, ``inv_2``, ``buf_2``
============ ============== =========== =====================================

.. End of the generated tables.

The slack holds for a change that a register launches. A change that reads a
combinational net of the base has less time, by that net's arrival, so a
change reading a net later than about 4 ns at ss cannot take four gates at the
reach. A metal revision must therefore time every path through its patch,
as the connection stage of release 1.3 did.

10.7.1 Weak base drivers
~~~~~~~~~~~~~~~~~~~~~~~~

The reach takes every wire of a change to be driven by a cell at least as
strong as the design's flop. A change also hangs wires on the nets of the base
design, whose drivers can be far weaker. In release 1.3 an ``o21ai_0`` of the
base drove 220 um to a spare NAND2 and reached a transition of 2.97 ns at ss,
which the model above reproduces. The drive-0 cells carry 30 um to 140 um, and
some drive-1 cells with stacked inputs (``a221oi_1``, ``nor4_1``) carry less,
so the drive number alone does not rank a base driver. The rule below replaces
the weighting of the wire by drive that release 1.3 used (section 10.8).

A change may hang a wire on a base net no longer than the longest wire of the
net's driver, found in the slow Liberty as above. Where the wire must be
longer, the change reads the net at a strong driver of its tree instead: an
equal net of its buffer tree, the input of its inverter for the complement,
or the driving gate rebuilt from its own inputs on spare gates (an
``o21ai_0`` on a spare ``o21ai_4``, an ``and2_0`` on a NAND2 and an
inverter). A spare buffer or inverter serves as a repeater only where a
cluster lies within the driver's own wire, which a drive-0 driver rarely has.
Because 95% of the driving cells carry 75 um or more, clusters within 75 um of
the registers where changes land let a change read nearly every net there
directly. Each read of a weaker net costs one or two spare gates more.

10.7.2 Register block
~~~~~~~~~~~~~~~~~~~~~

Function changes land in the register block, and both changes on record were
made there. The change of release 1.3 took 13 NAND2, 6 inverters, 1 MUX2 and
2 flops, and it used up the NAND2 and inverters of the two clusters beside the
block, which left a row site 462.2 um from a cluster with its full mix. The
register block therefore gets a cluster within 75 um of each of its registers,
and at least six clusters, because 26 NAND2 for two such changes at five a
cluster need six. The mix of a cluster stays as it is. The plan asks for the
following at the register block:

- every register of the block lies within 75 um of a cluster centre,
- the clusters within 75 um of the block's registers hold at least 26 NAND2,
  12 inverters, 2 MUX2 and 4 flops on the free-running ``clk``, the spares of
  two changes of release 1.3's size,
- with the clusters that one such change takes set aside, taken in order of
  distance from the block's centroid until they hold its spares, every row
  site still lies within the reach of a cluster with its full mix.

In the layout of release 1.4, 22 clusters lie within 75 um of the block's
334 registers and hold 22 spare flops on ``clk``, the farthest register is
69.2 um from a cluster, and with clusters 63, 60 and 6 set aside the farthest
row site is 291.3 um from a cluster with its full mix (floorplan check of the
release run of 53d512b). A register that the placer puts in the mouth of a
channel between engines, where no cluster may stand, is left to the
clusters beside the mouth, and the check reports how many; the release
layout has none.

10.7.3 Placement
~~~~~~~~~~~~~~~~

The clusters are placed after the first global placement. The register block's
clusters come first. Each goes to the middle of the block's registers within
70 um of one register not yet covered, the one whose middle covers the most,
until every register is covered, and further ones up to six go to the register
farthest from them. The flow spaces them at 70 um, which leaves 5 um of the
plan's 75 um for legalization and repair. The registers move far in the
timing-driven placement that follows (70 um at the median and up to 275 um in
the 100 MHz grade), so the flow covers the block once more after it, and
adds a cluster at each region's centroid that has moved beyond the reach. A
register or a centroid counts at its nearest row point, since before the
legalization it may stand over a block. The clusters added after the
timing-driven placement carry no flops, since the chains are stitched by
then, and their number follows from the layout: 8 in release 1.4, for 68 at
the top in all. One cluster then goes to the
centroid of the registers of each other region listed below, or to the nearest
free rows, and further clusters go where a row site lies farthest from every
cluster, moved toward the rows that no cluster covers yet as far as that site
stays covered. The planned count is always placed, and the flow stops if it
does not cover the core. No cluster stands within 60 um of an engine channel
and 120 um of the engine row's edge, where the nets that cross the row and
their repeaters are. A cluster fills the free sites of at most four rows
(twelve in narrow stretches such as the edge gaps beside the macros), around
the taps, fixed cells and placement blockages, and is fixed there. The tie
cell keeps a free site on either side, as the placement padding of the flow
gives every tie cell. Cells are named ``spare_<cluster>_<kind>_<number>``, for
example ``spare_3_nand2_1``.

================ ================================================================
Level            Regions (instance names)
================ ================================================================
``tse_engine``   comparators (``g_comparator*.u_comparator``), sequencer
                 (``u_sequencer``)
``tse_top``      ``u_register_block``, ``u_dispatcher``, ``u_bank_control``,
                 ``u_bist``, ``u_crossbar``, ``u_trace_writer``
================ ================================================================

Every input of a spare gate and the ``D`` input of each spare flop are tied to
the cluster's LO, and ``RESET_B`` to its HI. Gate outputs are left open. The
gates, the tie cell and both tie nets are kept under dont_touch, so that
repair, buffering and the top's tie fanout repair leave them as they are. The
flops are not, because the tree builder stops at a sink under dont_touch.

Each spare flop takes the clock net of the nearest register of its region
before the tree is built (in the engine, the gated net of the root clock gate,
so the idle figure holds), and ``SCE`` the scan enable. The tree builder then
balances it as a sink like any other, so a later change that uses the flop
changes no cell of the clock tree. The spare flops join the scan chains, which
are stitched by location after the clusters are placed. A spare flop that a
change takes into use is then already on a chain, so the change needs no scan
restitch, as release 1.1 did, and every shift tests every spare flop. With
them the engine's chains hold 545 or 546 flops and the top's clk chains 457 to
460, within 600 (release run of 53d512b).

In the engine every register, and so every spare flop, lies behind the root
clock gate. At the top most registers run on the free-running ``clk``, so most
spare flops there take a leaf of that tree. Those whose nearest register lies
behind a register gate take that gate's net, and those near the register port
take ``host_clk``. The top's idle figure includes them.

The floorplan check holds the placed layout of each level to this plan: the
count and mix of the clusters (the planned count, and any that the register
block adds without flops), the register block's items of section 10.7.2, that every spare cell is fixed and every spare
input tied, that every spare flop lies within the flop reach of a register on
its own clock net and that each level has at least its planned flops, that each region's centroid lies within the reach of a cluster and
every spare flop on a chain, and the largest Manhattan distance from any row
site to the nearest cluster centre. That distance is computed exactly, from
the row ends and the crossings of the clusters' distance functions along each
row.

10.8 Metal revision of release 1.3
----------------------------------

Release 1.3 adds the ``REPLAY`` interrupt source and the new ``ID`` of the
Wapiti-TSE interface specification, section 6.2, to the routed top of release
1.2 in the metal layers alone. Every cell, tap and filler keeps its master
and its place, and only wires and vias on met1 to met3 change. The RTL, model
and bench changes are patches that make applies to a copy of the sources, so
the base design of release 1.2 is built unchanged and the revision is made on
its database.

The patch is found by comparing the synthesized netlists of the base and the
patched RTL. Every register input whose function changes is rebuilt over nets
of the routed top, and every substitution is proved by a solver. The patch
then reads no net whose release 1.2 wiring has a shape on via3 or above, since
rerouting such a net would change those masks. A read of one takes an equal
net of its buffer tree or the input of its inverter, and a changed register
input on one moves up through its buffer. Three nets were avoided in this
way. The patch is mapped onto the spare gate masters alone by synthesis, and
each gate takes the nearest free spare of its kind within the reach, where
the wire from a base driver weaker than the design's flop counts four times
(drive 1) or eight times (drive 0). The two new registers take the spare flops
of cluster 41, which are leaves of the free-running ``clk`` tree beside the
register block, as the RTL's registers are. Their ``RESET_B`` joins the
nearest leaf of the register block's reset tree, and they stay on their scan
chains.

The patch uses the spare cells listed below.

=========== ======= ============================================================
Kind        Count   Use
=========== ======= ============================================================
flop        2       ``interrupt_enable_q[4]`` and ``interrupt_status_q[4]``
nand2       13      status set and clear, read data, interrupt
inv         6       complements, among them the ``ID`` read select
mux2        1       enable write
sum         22      in clusters 0 (8), 41 (11), 36 (2) and 37 (1)
=========== ======= ============================================================

Four base pins move to the patch: ``D`` of ``interrupt_q`` and of
``read_data_hold_q[1]``, and ``A`` of the buffers ahead of
``read_data_hold_q[0]`` and ``read_data_hold_q[4]``. The mapping table of the
build (``build/tse_top_eco/reports/eco_mapping.rpt``) lists each gate with
its spare cell, its cluster and its nets.

The sign-off goals of the revision were set from this patch before its first
sign-off run. No cell is added, removed, moved or resized. Each new net,
each base net that gains or loses a pin and each tie net that loses a load
is routed again, and no other net.

==================== ===== ===================================================
Goal                 Bound Derivation
==================== ===== ===================================================
``cells_added``      0     a metal-only change
``cells_removed``    0     a metal-only change
``cells_moved``      0     a metal-only change
``cells_resized``    0     a metal-only change
``nets_rerouted``    40    20 new nets, one for each spare gate's output, 15
                           base nets that the patch reads (among them the 4
                           that lose a moved pin, the reset leaf and the two
                           spare flops' outputs) and 5 tie nets that lose a
                           load
==================== ===== ===================================================

The clusters that the patch used keep the cells listed below. The other 44
clusters keep their full mix.

======= ======= ======= ===== ===== ===== ===== ===== ===== =====
Cluster x (um)  y (um)  nand2 nor2  inv   mux2  a21oi o21ai flop
======= ======= ======= ===== ===== ===== ===== ===== ===== =====
0       1009.7  229.8   0     2     0     1     1     1     2
36      1052.0  469.2   3     2     3     1     1     1     2
37      868.7   145.5   4     2     3     1     1     1     0
41      1009.9  314.2   0     2     0     0     1     1     0
all 48                  227   96    138   47    48    48    34
======= ======= ======= ===== ===== ===== ===== ===== ===== =====

Every cluster keeps its buffer and its tie cell. The farthest row site from
a cluster with its full mix now lies 462.2 um away, at 875.9 um, 216.2 um
beside the register block, beyond the reach of 310 um. A further change there
takes its NAND2 and inverters from clusters 36 and 37, or reaches farther
clusters through a spare buffer. The floorplan check reports these figures
from the final layout, and lists the reach of what is left as a miss.

10.9 Speed grade of release 1.4
-------------------------------

The memory controller's faster grade runs DDR3-800, whose quarter-rate user
clock is 100 MHz, so the link's peak becomes 1,600 MB/s. Release 1.4 closes
both levels with ``clk`` at 10 ns from the RTL of release 1.3 with the two
changes of section 1 that its trial called for. The release layout was also
timed with ``clk`` at 12 ns (``make flat-timing-period``), flat across both
levels in every mode at ss and ff with the same parasitics, the half-cycle
reads and the crossings included. It meets every check there, with setup
+2.427 ns and hold +0.131 ns (run flat-12ns-53d512b in the Wapiti-TSE run
records). The grade was first built in configurations of its own
beside the 12 ns design, and became the one design once both levels closed.
Both levels' constraints take the main period from one setting
(``CLK_PERIOD``, which make takes from the design descriptions), and the
crossing and reset-pin bounds and the engine's port budgets (section 9.1)
follow it. The targets are listed below. Those beyond the specification's
limits are goals of the sign-off configurations.

=================================== =====================================================
Target                              Value at 100 MHz
=================================== =====================================================
``clk`` in ``func`` and ``bist``    10 ns (goal ``period_ns`` at most 10), setup
                                    uncertainty 0.3 ns, hold 0.05 ns, 5% OCV, setup at
                                    ss_100C_1v60, hold at ff_n40C_1v95
``host_clk``, scan shift            20 ns and 40 ns, as at 12 ns
trace link                          input delay 5.0 ns, read-request output delay
                                    5.4 ns, against ``clk``
register port and interrupt         8 ns on ``host_clk``
link throughput without replays     at least 1,584 MB/s, 99% of 1,600 (goal
                                    ``bench_link_mbytes_per_s``)
replay                              at most one segment of one engine
BIST at speed                       at most 20,000 cycles
comparators                         16 per engine
idle power, static IR drop          15% of full load, 1.5% a level, from 100 MHz
                                    activity
scan chains                         8 per engine instance and 8 at the top, at most
                                    600 flops each
engine die                          at most 445,000 um2, channels at most 30 um
top outline                         at most that of release 1.2, 2770.12 x 1846.88 um
spare cells                         the ECO provision of section 10.7
=================================== =====================================================

Three rules of the pipeline stay fixed. The sequencer updates its level and
count in one cycle per sample. The bank read address reaches the comparator
input in at most six cycles, which the replay schedule assumes (section 6).
The hit queue's pause loop (section 4.2) holds at most 15 entries against the
reserve of 16. Every register of the loop counts, from the engine's
``engine_pause`` register through the top's pause register, the read issue
and the read path to the comparator, sequencer and queue write. The loop of
release 1.3 counts 15 with both repeater stages that section 6 allows, so at
most two stages in all may be added anywhere in the loop, on ``engine_pause``
as in the read path, and each one takes one of them. A larger reserve would
change the interface specification.

The engine's port budgets at 10 ns were set from the routed pair of release
1.3 before the first 10 ns run, as section 9.1 lists them.

The engine's area is nearly used up. Its cells fill about half of a core
whose die lies 3,165 um2 under the limit of 445,000 um2, and the top's engine
row has 9 um to spare, 2.25 um for each engine. Widening the engine by that
much gives 1,565 um2 of die, or about 780 um2 of cells at the starting
utilization of 50%, while one register stage on the range field of all 16
comparators alone is 256 flops, 6,700 to 8,000 um2, and a range field select
held decoded with the configuration (17 offsets in place of 5 bits) 192
flops. The engine's area budget at 10 ns is therefore its release 1.3 cell
area plus 780 um2, the cells that the widest outline the row allows would
take at 50%. Fixes that add no flop come first: restructured logic, sizing
and placement. Where these are not enough, the engine keeps the outline of
release 1.2 and the miss that is listed is a denser engine core in that die,
held to the floorplan check's utilization bound of 55%, so that the die limit
and the top's engine row stay as they are.

The trial at 10 ns (run records, section 2.17) needed no stage in the read
path and no change of the engine's RTL. The engine met 10 ns with its
comparators as they are, and its repair took 2,019 um2 of cells more than
at 12 ns, beyond the budget of 780 um2. The engine is therefore the denser
core in the same die that was named for this case, at 53.0% of its core as
placed against 52.6% at 12 ns, within the check's bound. At the top, two
data registers behind a late valid lost their enables (section 1), which
added nothing.

11 Power
========

The engine's grid has met1 rails and met4 straps, with its supply pins on met4.
The top adds met4 and met5 straps. Its met5 straps cross the macros' met4
supply pins and the engines' met4 straps, and its supply is fed at their ends.

The static IR drop is limited to 3% per rail. The drops of the two levels add,
so the limit is split into 1.5% inside the engine and 1.5% at the top. The
analysis takes each 512x32 macro at 4 mW and the 256x32 at 3 mW, 27 mW for all
seven (estimate). On the routed design of the release run of db1343d the
worst rail dropped 0.010% inside the engine and 0.27% at the top, fed at both
ends of every met5 strap, the latter an estimate because it rests on that
macro power.

With no search armed, the engine clock gates, the bank clock gates and the
top's register gates are closed. Standard-cell power in that state must stay
at 15% of full load or below, with ``clk`` at 10 ns and at the requirements'
12 ns, where the full load is smaller and the idle power hardly changes. The
sign-off command does not measure this target, so the project's own
idle-power check does, at both periods. On the layout of run top-idle-5 the
idle state took 10.87% of full load at the top at 10 ns (11.477 mW against
105.549 mW) and 12.64% at 12 ns (11.334 mW against 89.705 mW), and 0.55% and
0.59% in the engine. The check also requires every clock gate to be closed
while idle, except the always open gate of each engine's reset stage, whose
enable is tied on and which clocks the stage's single flop.

The configuration registers of the comparators and the sequencer load only
between searches, and the 17 group gates of section 8.4 keep them still at
full load. In the engine's idle-power check the standard-cell power at full
load fell from 36.351 mW in release 1.5 to 16.940 mW at tt, and that of its
clock tree from 10.660 mW to 4.944 mW (release run of db1343d, with the group
trees of section 8.4).

At the top the configuration gates cut the load by about 80 mW but leave the
idle state as it was, since the engines' root gates already stop those
registers there. The power breakdown of release 1.5 (Wapiti-TSE run records,
section 2.25) therefore predicted an idle ratio of 18.5% at the top with the
configuration and BIST gates and a rebuilt trunk, over the 15% limit. The
trace writer's link registers and the bank control's pass context registers
took 5.9 mW of the idle power and load only while a search runs, so both
were put behind gates of their own, which open only then (section 1). The
prediction with them is 13.7%, and the release run of db1343d measured 12.78%,
with the top's full load at 112.033 mW, 40.6% below release 1.5.

Release 1.7's smaller full load left the top at 15.56% with ``clk`` at 12 ns.
Of the registers still on the free-running clock, three kinds load only with
a read or a commit: the crossbar's sample registers (1.09 mW of the idle at
12 ns), the bank output registers (about 1.7 mW) and the dispatcher's write
addresses and data (0.5 mW). Each engine's sample register now has a gate
that a read opens, and each bank output register one that a flop opens at
the edge after a read of its macro. The write addresses and data run on the
receive buffer clock, which passes every edge of a search. The enables of
the write and read ports stay on the free-running clock, so that they fall
after a write or a read, and the path from bank read address to comparator
input keeps its four cycles (section 6).

The project's own sign-off configurations hold the sign-off command's
power on the workload to goals taken from the aims of release 1.6: the
engine at least 20% below release 1.5's 20.895 mW, 16.7 mW or less, and the
top at least 10% below its 156.1 mW, 140.4 mW or less. The idle-power check
prices the same aims on its own full-load window, 29.08 mW for the engine
and 169.74 mW for the top.

After detailed routing both levels pass a downsizing stage. On the
extracted parasitics of both corners, every cell off the clock network
whose outputs keep the setup margin of the flow (0.10 ns) and 0.25 ns more
in every scene, and whose output slew stays under 0.6 ns at ss, goes one
drive strength down. The cells are taken in rounds of 400 from the most
slack to the least. A round gives back the cells of every path that then
falls under the margin and of every net that breaks a slew or load limit,
and the whole round where that is not enough. The changed cells are
legalized with all others locked, and their nets are routed again. The
ECO stage then repairs what is left. A cell whose output slew passes 1.2 ns
at ss after the change is given back too, since sign-off's extraction reads
a few percent above the flow's. In the engine the stage resized 1,113 cells
and saved 1,957 um2 of cell area, 0.8%, but only 0.070 mW of the power at
full load (0.4%), because the clock tree and the registers take most of it
(run engine-gates-3 against the same layout without the stage).

12 Test
=======

12.1 Scan
---------

Flops are replaced by scan flops after the floorplan and stitched by location
after global placement. The chains are listed below. The test port map gives
each chain's ports, clock and length, and section 8 of the interface
specification gives the numbering.

====================== ============ ============== ============== ==========
Chains                 Level        Clock          Flops, built   Limit
====================== ============ ============== ============== ==========
0 to 6                 top          ``clk``        456 or 457     600 each
7                      top          ``host_clk``   92             600
8 e + 8 to 8 e + 15    engine e     ``clk``        545 or 546     600 each
====================== ============ ============== ============== ==========

The top holds 3,285 flops and each engine 4,364, as the chain trace of the
routed databases of the release run of 26ede2e counts them. These include the
spare flops (36 at the top and 16 in each engine), which are stitched with the
other flops, so every shift tests them. The ``host_clk`` flops have a chain of
their own, so no chain crosses clocks, and no chain ends on the first stage of
a synchronizer. Clock gates are sky130 ``sdlclkp`` cells with
``test_scan_enable`` on their scan enable, so every gate is open during shift.

12.2 Memory BIST
----------------

The BIST controller runs after reset when ``test_bist_mode`` is 1, on the main
clock. It tests all seven macros in parallel with a march that writes through
port 0 and reads through port 1, and never reads and writes one address on both
ports in the same cycle. It reports ``test_bist_done`` and ``test_bist_fail``
within 20,000 cycles. The 512-word macros set the time, so the march may spend
up to 39 cycles per word, read latency included. Every functional path to or
from a macro must close with the BIST multiplexers in place.

13 Verification
===============

A reference model of the search (comparators, sequencer, segment replay and
ordered hits) is written before the RTL. The dispatcher protocol is
model-checked before its RTL with two Murphi models, run by ``make model``. One
covers the messages between the dispatcher and the engines, and a message that
a state does not expect is an error in it. The other follows the dispatcher
pipeline cycle by cycle with all its tables. Both check ownership of the
halves, data, commit order and deadlock at the smallest size at which requests
collide.

The top testbench checks itself against the reference model. The figures that
it prints and their goals are listed below.

========================== ================================================== ================
Figure                     Run                                                Goal
========================== ================================================== ================
``link_mbytes_per_s``      workload of at least 64 segments without replays   1,320 or more
``bist_cycles``            BIST run                                           20,000 or less
========================== ================================================== ================

Sign-off uses the level names ``tse_top`` and ``tse_engine``, the modes of
section 8.3 and the limits in ``signoff/tse_top.limits.toml`` and
``signoff/tse_engine.limits.toml``. The findings of the design review and the
tests that cover them are listed in the Wapiti-TSE design review.
