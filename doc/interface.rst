.. ----------------------------------------------------------------------
.. interface.rst      Ports, registers and behaviour of Wapiti-TSE
.. ----------------------------------------------------------------------

==========================================
Wapiti-TSE interface specification
==========================================

1 Overview
==========

Wapiti-TSE searches captured trace for trigger patterns. The host programs the
comparators and the trigger sequencer, writes the first segment, the segment
count and the start state, and starts a search. The top level then requests the
trace from the memory controller, stores it in four segment banks, and lets four
identical engines evaluate one segment of 256 samples each. Hits are written in
sample order to two index banks, and the end state of every segment is written to
the checkpoint table. The host reads both over the register port.

The design has two levels. ``tse_top`` is the top level. ``tse_engine`` is the
hardened partition, placed four times as ``u_engine0`` to ``u_engine3``.

2 Clocks and resets
===================

The clocks and resets are listed in the table below.

============== ===== ========== ==========================================================
Port           Dir   Period     Use
============== ===== ========== ==========================================================
``clk``        in    10.0 ns    main clock: trace link, banks, engines, dispatcher, BIST
``host_clk``   in    20.0 ns    register port, asynchronous to ``clk``
``rst_n``      in    --         reset of the ``clk`` domain, active low
``host_rst_n`` in    --         reset of the ``host_clk`` domain, active low
============== ===== ========== ==========================================================

The period of ``clk`` is its shortest. The design also meets its timing and
the reset lengths below with ``clk`` at 12 ns, the clock of a DDR3-667 memory
controller.

Both resets are asserted asynchronously in their own domain and released there
through a two-stage synchronizer. The domain leaves reset at the second rising
edge of its clock after the reset pin rises. The register handshake also takes
each reset into the other domain, through a two-stage synchronizer on that
domain's clock, where it clears the handshake stages synchronously. The
minimum lengths, with both clocks running, are listed below.

================ ========= ===============================================
Reset            Minimum   Set by
================ ========= ===============================================
``rst_n``        100 ns    host side of the handshake, 4 ``host_clk`` edges
``host_rst_n``   60 ns     ``clk`` side of the handshake, 4 ``clk`` edges
================ ========= ===============================================

The effect of each reset is given below.

- ``rst_n`` clears the whole ``clk`` domain: configuration, registers, banks'
  control, dispatcher and engines. A running search ends without a result.
  ``rst_n`` leaves every word of the index banks and the checkpoint table as
  the last write before it left it.
  While it is low every ``trace_`` output is low. After it the link first
  cancels the beats that the controller may still owe (section 4.3).
- ``host_rst_n`` clears only the host side of the register port. A running
  search continues, and every register keeps its value. ``reg_acknowledge`` and
  ``reg_interrupt`` are low from the fall of ``host_rst_n`` until the host side
  of the handshake leaves reset.
- A register transfer that either reset cuts may or may not take effect, and is
  never acknowledged. A transfer is cut when the reset reaches the host side of
  the handshake before its acknowledge rises. If the host keeps ``reg_request``
  high across the reset, the request is taken as a new transfer once both sides
  have left reset.
- A request raised in the first ``host_clk`` cycle after a reset ends is
  performed and acknowledged as soon as both sides have left reset.

Each side of the handshake enters and leaves reset as the table below gives.
Edges are rising edges counted from the change of the reset pin. A side enters
reset when its handshake stages are cleared, and it leaves reset at the edge
after which they run again, so its first step is at the next edge. Where a pin
changes within the setup window of an edge, a side can take one edge more.

================ ========= ================================== ==========================================
Reset            Side      Enters reset                       Leaves reset
================ ========= ================================== ==========================================
``rst_n``        ``clk``   at the fall                        4th ``clk`` edge after the rise
``rst_n``        host      3rd ``host_clk`` edge after the    2nd ``host_clk`` edge after the ``clk``
                           fall                               domain leaves reset
``host_rst_n``   host      at the fall                        4th ``host_clk`` edge after the rise
``host_rst_n``   ``clk``   3rd ``clk`` edge after the fall    2nd ``clk`` edge after the host domain
                                                              leaves reset
================ ========= ================================== ==========================================

A transfer that the ``clk`` domain completed before ``rst_n`` fell can
therefore still be acknowledged, with its read data, at the first or second
``host_clk`` edge after the fall. That acknowledge is cleared at the third
edge, before ``reg_request`` falls, and is high for one or two cycles. As seen
at the fourth ``host_clk`` edge after ``rst_n`` falls and after it,
``reg_acknowledge`` is low. A transfer that the ``clk`` side performs in the
two ``clk`` cycles after ``host_rst_n`` falls uses the access that the host
gave, because the captured address and data have no reset.

When ``test_mode`` is 1, every reset synchronizer and the engines' reset tree
pass the reset pin unchanged, so scan shift never resets a flop.

3 Top-level ports
=================

Ports are grouped by interface. The trace and test ports are timed on ``clk``,
the register port on ``host_clk``.

========================== ===== ======= ====================================================
Port                       Dir   Width   Function
========================== ===== ======= ====================================================
``trace_valid``            in    1       beat valid
``trace_ready``            out   1       beat accepted when both are high at a ``clk`` edge
``trace_data``             in    128     samples 4n to 4n+3, sample 4n in bits 31:0
``trace_request_valid``    out   1       read request valid, held until accepted
``trace_request_ready``    in    1       request accepted when both are high
``trace_request_beat``     out   30      first beat of the request
``trace_request_count``    out   30      number of beats
``trace_cancel_valid``     out   1       cancel of beats owed from before ``rst_n``, held until accepted
``trace_cancel_ready``     in    1       cancel accepted when both are high
``reg_request``            in    1       four-phase request
``reg_write``              in    1       1 for a write
``reg_address``            in    16      word address
``reg_write_data``         in    32      write data
``reg_acknowledge``        out   1       four-phase acknowledge
``reg_read_data``          out   32      read data, valid while ``reg_acknowledge`` is high
``reg_interrupt``          out   1       level interrupt
``test_mode``              in    1       scan mode, static
``test_scan_enable``       in    1       scan shift enable
``test_scan_in``           in    40      scan chain inputs
``test_scan_out``          out   40      scan chain outputs
``test_bist_mode``         in    1       run the memory BIST after reset, static
``test_bist_done``         out   1       BIST finished
``test_bist_fail``         out   1       BIST found a fault, valid with ``test_bist_done``
========================== ===== ======= ====================================================

4 Trace link
============

4.1 Request
-----------

A write of 1 to ``CONTROL.START`` with no search running starts a search of
``SEGMENT_COUNT`` segments from segment ``START_SEGMENT`` (s). The top raises
``trace_request_valid`` with the beat address and count below and holds them
until ``trace_request_ready`` is seen high at a clock edge. Each search makes one
request. ``START_SEGMENT`` + ``SEGMENT_COUNT`` must not exceed 2\ :sup:`24`. Beat b holds samples 4b to 4b+3, and segment s holds beats 64s to
64s+63.

================ ========================== ==========================
Start segment    ``trace_request_beat``     ``trace_request_count``
================ ========================== ==========================
s = 0            0                          64 N
s > 0            64 s - 1                   64 N + 1
================ ========================== ==========================

For s > 0 the first beat only gives the sample before the search (sample
256 s - 1, bits 127:96 of that beat), which edge terms on the first sample are
compared with. For s = 0, edge terms on sample 0 are false.

A search covers whole segments, so it always ends after its last requested
beat. Where a capture ends inside a segment, the host searches the segment
that holds its last sample and discards hits whose sample number lies beyond
the capture.

4.2 Beats
---------

A beat is transferred at a rising ``clk`` edge with both ``trace_valid`` and
``trace_ready`` high. The top accepts exactly ``trace_request_count`` beats for
a search. ``trace_ready`` is low when no search is running, after the last beat,
during ``rst_n`` and until the cancel after it is accepted, in BIST mode, and at
the first beat of a segment while no segment half is free. A half is freed only
when its segment is confirmed and its last pass has read its last sample, so
trace is never overwritten before it is read. ``trace_ready`` rises with
``trace_request_valid``. Without replays and without full index banks, and
while no segment of the search has 64 or more hits, wherever in the segment they
fall, ``trace_ready`` stays high from the first to the last beat of the search.

4.3 Cancel after reset
----------------------

A controller that is not reset with ``rst_n`` can still owe beats of a request
from before it. After every release of ``rst_n``, power-up included, the top
therefore cancels them before it takes a beat or raises a request. The steps
are listed below.

====== ========================================================================
Step   Rule
====== ========================================================================
1      During ``rst_n`` every ``trace_`` output is low.
2      ``trace_cancel_valid`` rises at the first ``clk`` edge after the ``clk``
       domain leaves reset, which is the third rising edge after ``rst_n``
       rises (the fourth where ``rst_n`` rises within the setup window of the
       first).
3      The controller drops every beat that it owes for earlier requests and
       holds ``trace_valid`` low. Only then may it raise
       ``trace_cancel_ready``. A controller whose read port is reset by
       ``rst_n`` owes nothing and may tie ``trace_cancel_ready`` high.
4      The cancel is accepted at the first rising ``clk`` edge with
       ``trace_cancel_valid`` and ``trace_cancel_ready`` both high.
       ``trace_cancel_valid`` falls after that edge and stays low until the
       next ``rst_n``.
5      From the edge after the cancel on, beats and requests follow sections
       4.1 and 4.2.
====== ========================================================================

While the cancel is pending, ``trace_ready`` and ``trace_request_valid`` are
low, so no beat is taken whatever ``trace_valid`` is, and
``trace_request_ready`` has no effect. ``trace_cancel_ready`` has no effect
while ``trace_cancel_valid`` is low. A ``rst_n`` during a pending cancel
starts it again after its release.

A ``START`` written while the cancel is pending starts the search as usual, and
``STATUS.RUNNING`` rises, but its request waits. ``trace_request_valid`` and
``trace_ready`` then rise just after the edge that accepts the cancel, so the
first request of the search can be accepted at the next edge.

No cancel is needed in normal operation. A search ends only after it has
accepted every beat it requested, and ``START`` is taken only while no search
is running, so the controller owes nothing when a new request is raised.
``host_rst_n`` does not touch the link.

5 Search function
=================

5.1 Comparators
---------------

Each engine has ``COMPARATORS`` comparators (16). Comparator c matches sample x,
with the preceding sample p, when all four terms below are true.

=========== ==============================================================
Term        True when
=========== ==============================================================
value       ``((x ^ VALUE) & MASK) == 0``
rise        ``(~p & x & RISE) == RISE``
fall        ``(p & ~x & FALL) == FALL``
range       ``RANGE_CONTROL.ENABLE == 0``, or ``LOW <= x[OFFSET +: 16] <= HIGH``
=========== ==============================================================

The preceding sample of sample j is sample j - 1 of the trace, across segment
boundaries. For sample 0 of the trace there is none, and the rise and fall terms
are true only when RISE and FALL are 0. OFFSET values above 16 select 16. The
range compare is unsigned.

5.2 Trigger sequencer
---------------------

The sequencer state is 32 bits: level L (bits 31:30), occurrence count C (bits
29:16) and timer T (bits 15:0). The idle state is all zeros. Level L has the
settings ``SELECT``, ``ALL``, ``COUNT`` and ``TIMEOUT``, and ``LAST`` is the last
level. The condition of level L is true when ``SELECT`` is not 0 and any selected
comparator matches, or with ``ALL`` set, every selected comparator matches. For
each sample, in order::

    occurred  = condition of level L on this sample
    count     = C + occurred
    advance   = occurred and count >= max(COUNT[L], 1)
    if advance and L == LAST:   hit at this sample, next state idle
    elif advance:               next state ((L + 1) mod 4, 0, 0)
    else:
        started = L != 0 or count != 0
        timer   = started ? min(T + 1, 65535) : 0
        if started and TIMEOUT[L] != 0 and timer >= TIMEOUT[L]:
                                next state idle
        else:                   next state (L, count, timer)

The result of a search is that of this rule applied to every sample in order,
from ``START_STATE`` at the first sample of the search. Replays change timing
only, never the result.

5.3 Results
-----------

Every hit is written as its sample number ``{segment[23:0], offset[7:0]}``, in
increasing order, to the index banks. Entries 0 to 511 of a search go to index
bank 0, entries 512 to 1023 to bank 1, and so on alternately. The end state of
every segment of the search, after its sample 255, is written to the checkpoint
table at address ``segment mod 256``.

A bank that holds 512 entries is full: its ``INTERRUPT_STATUS`` bit is set and
the other bank fills next once the host has released it with ``INDEX_RELEASE``.
Until then commits stop, the engines pause, and the link is throttled. A search
is done when its last segment is committed: ``STATUS.DONE`` and
``INTERRUPT_STATUS.DONE`` are set.

The engines read in groups of four cycles, which count from the ``clk`` edge at
which the ``clk`` domain leaves reset (section 2). Without link stalls, replays
or full banks, and while no segment of the search has 64 or more hits,
``STATUS.DONE`` is therefore set at a fixed phase of that grid: at the first
``clk`` edge that is at least 270 edges after the edge that accepts the search's
last trace beat and is 4k + 1 edges after the domain leaves reset, or one edge
later when the search's last sample is a hit. ``STATUS.DONE`` can come up to
three edges later than this for each segment of the search with 61 to 63 hits.
``INTERRUPT_STATUS.DONE`` is set at the next edge. ``STATUS.RUNNING`` falls at
the edge that sets ``STATUS.DONE``.

6 Register port
===============

6.1 Handshake
-------------

A transfer is a four-phase handshake on ``host_clk``. The host sets
``reg_write``, ``reg_address`` and ``reg_write_data`` and raises ``reg_request``.
The top performs the access, drives ``reg_read_data`` (0 for a write) and raises
``reg_acknowledge``. The host lowers ``reg_request``, and the top then lowers
``reg_acknowledge``. The host holds its outputs stable from raising
``reg_request`` until it sees ``reg_acknowledge`` high, and raises the next request
only after it sees ``reg_acknowledge`` low. Every request is acknowledged, whatever
its address, except as section 2 states for a reset.

6.2 Register map
----------------

Addresses are word addresses. An address not listed reads 0 and ignores writes.
Writes to read-only registers are ignored. Reset values are 0 unless stated.

=============== ======================= ====== =====================================================
Address         Name                    Access Fields
=============== ======================= ====== =====================================================
0x0000          ``ID``                  RO     0x5453_4502 (0x5453_4501 in releases 1.0 to 1.2)
0x0001          ``CONTROL``             W      bit 0 ``START``; reads 0
0x0002          ``STATUS``              RO     bit 0 ``RUNNING``, 1 ``DONE``, 2 ``BANK0_FULL``,
                                               3 ``BANK1_FULL``, 4 ``FILLING`` (bank being filled)
0x0003          ``START_SEGMENT``       RW     bits 23:0
0x0004          ``SEGMENT_COUNT``       RW     bits 23:0
0x0005          ``START_STATE``         RW     bits 31:0, sequencer state at the first sample
0x0006          ``INDEX_RELEASE``       W      bit 0 bank 0, bit 1 bank 1; reads 0
0x0007          ``INDEX_COUNT``         RO     bits 9:0 bank 0 entries, bits 25:16 bank 1 entries
0x0008          ``INTERRUPT_STATUS``    RW1C   bit 0 ``BANK0_FULL``, 1 ``BANK1_FULL``, 2 ``DONE``,
                                               3 ``HIT`` (release 1.1), 4 ``REPLAY`` (release 1.3)
0x0009          ``INTERRUPT_ENABLE``    RW     bits 4:0, as ``INTERRUPT_STATUS``
0x000A          ``HIT_COUNT``           RO     hits committed in this search
0x000B          ``SEGMENT_DONE``        RO     segments committed in this search
0x000C          ``REPLAY_COUNT``        RO     segments of this search after the first whose
                                               predecessor ended away from idle, whether or not
                                               a pass of theirs was abandoned
0x0100-0x0190   engine configuration    W      section 6.3, written to all engines; reads 0
0x1000-0x11FF   index bank 0            RO     entry at offset 0 to 511
0x1200-0x13FF   index bank 1            RO     entry at offset 0 to 511
0x2000-0x20FF   checkpoint table        RO     end state of segment s at offset s mod 256
=============== ======================= ====== =====================================================

``START`` clears ``DONE``, ``HIT_COUNT``, ``SEGMENT_DONE``, ``REPLAY_COUNT``,
both bank counts and full flags, and makes bank 0 the filling bank. A ``START``
with ``SEGMENT_COUNT`` 0 is ignored. ``INDEX_RELEASE`` of a full bank clears its
count and full flag. ``reg_interrupt`` is ``|(INTERRUPT_STATUS &
INTERRUPT_ENABLE)``, passed through a synchronizer into the ``host_clk`` domain.

Each ``INTERRUPT_STATUS`` bit is set by its event and cleared only by a host
write of 1 to it or by ``rst_n``. ``START`` leaves every bit as it is, so
software that wants the events of one search alone clears them before its
``START``. ``HIT`` is set in the cycle in which a hit is written to an index
bank, and reads 1 from the next cycle on, as ``BANK0_FULL`` and ``BANK1_FULL``
do for the write that fills their bank.

``REPLAY`` is set by each segment that ``REPLAY_COUNT`` counts. It is set at the
``clk`` edge at which ``REPLAY_COUNT`` takes the new count, so both read the new
value from the same cycle on, and replays in consecutive segments set it again
while it is set.

With its ``INTERRUPT_ENABLE`` bit set, ``reg_interrupt`` rises at the second or
third ``host_clk`` edge after the ``clk`` edge that follows the one that sets an
``INTERRUPT_STATUS`` bit.

Release 1.0 has no ``HIT`` bit, and releases 1.0 to 1.2 have no ``REPLAY`` bit.
There, those bits of both registers read 0 and writes to them are ignored, and
``ID`` reads 0x5453_4501. Release 1.3 changes only these bits and ``ID``.

6.3 Engine configuration
------------------------

The configuration of all engines is written at 0x0100 plus the engine address
below. It is write-only, and all fields reset to 0, which gives no hits.

=============== =================== =======================================================
Engine address  Name                Fields
=============== =================== =======================================================
8c + 0          ``VALUE``           comparator c (0 to 15), bits 31:0
8c + 1          ``MASK``            bits 31:0
8c + 2          ``RISE``            bits 31:0
8c + 3          ``FALL``            bits 31:0
8c + 4          ``RANGE``           bits 15:0 ``LOW``, bits 31:16 ``HIGH``
8c + 5          ``RANGE_CONTROL``   bits 4:0 ``OFFSET``, bit 8 ``ENABLE``
0x80 + 4L + 0   ``LEVEL_SELECT``    level L (0 to 3): bits 15:0 ``SELECT``, bit 16 ``ALL``
0x80 + 4L + 1   ``LEVEL_COUNT``     bits 13:0
0x80 + 4L + 2   ``LEVEL_TIMEOUT``   bits 15:0
0x90            ``SEQUENCER``       bits 1:0 ``LAST``
=============== =================== =======================================================

Writes to comparators at or above ``COMPARATORS``, and ``SELECT`` bits of such
comparators, have no effect.

6.4 Requests that meet
----------------------

The outcome where two requests meet on one register or memory is given below.

- ``START``, ``START_SEGMENT``, ``SEGMENT_COUNT``, ``START_STATE`` and
  configuration writes while a search is running: ``START`` and configuration
  writes are ignored. The other three take effect for the next search.
- A host read of an index bank or checkpoint table word in the cycle that the
  search writes it is held for one cycle and returns the new value. A read of a
  word not yet written in this search returns its old content.
- ``INTERRUPT_STATUS`` clear and a new event of the same bit in one cycle: the
  bit stays set. For ``HIT`` the event is the index bank write of a hit, and
  for ``REPLAY`` the replay that ``REPLAY_COUNT`` counts at the same edge.
- ``INTERRUPT_ENABLE`` write and a new event in one cycle: the status bit is
  set, and ``reg_interrupt`` follows the new enable from the next cycle.
- ``INDEX_RELEASE`` of a bank that is not full is ignored.
- ``START`` while the cancel after ``rst_n`` is pending: the search starts, and
  its trace request waits for the cancel (section 4.3).

7 Engine partition ports
========================

The engine's ports are listed below. All ports of the ``sample_``, ``segment_``,
``config_`` and ``hit_`` groups, ``engine_pause`` and ``engine_busy`` are registered
at the engine's pins and at the top's side.

============================== ===== ====== ===================================================
Port                           Dir   Width  Function
============================== ===== ====== ===================================================
``clk``                        in    1      main clock, ungated
``rst_n``                      in    1      reset from the top's reset tree, active low
``sample_valid``               in    1      a sample in this cycle
``sample_data``                in    32     the sample
``sample_first``               in    1      offset 0 of a pass, with ``sample_valid``
``segment_start``              in    1      one-cycle pulse: context of the next pass
``segment_start_state``        in    32     sequencer state at offset 0
``segment_preceding``          in    32     sample before offset 0
``segment_preceding_valid``    in    1      0 only for sample 0 of the trace
``segment_replay``             in    1      with ``segment_start``: abandon the pass in progress
``segment_pass_tag``           in    1      tag of the next pass's entries
``config_write``               in    1      configuration write strobe
``config_address``             in    8      engine address, section 6.3
``config_data``                in    32     write data
``hit_valid``                  out   1      one queue entry in this cycle
``hit_data``                   out   34     bit 33 end marker, bit 32 pass tag, bits 31:0 payload
``hit_ready``                  in    1      level: the top can take four more entries
``engine_clock_enable``        in    1      enable of the engine's root clock gate
``engine_pause``               out   1      free queue entries below the reserve
``engine_busy``                out   1      a pass in progress or entries queued
``test_mode``                  in    1      scan mode, static
``test_scan_enable``           in    1      scan shift enable
``test_scan_in``               in    8      scan chain inputs
``test_scan_out``              out   8      scan chain outputs
============================== ===== ====== ===================================================

7.1 Passes
----------

A pass evaluates the 256 samples of one segment, offsets 0 to 255, in order. The
top pulses ``segment_start`` with the pass's context in the cycle in which it
issues the pass's first read, so the pulse reaches the engine before the pass's
``sample_first``. The engine stores the context, and loads it into the sequencer,
the preceding-sample register and the tag at ``sample_first``. Two
``segment_start`` pulses to one engine are at least 8 cycles apart.

A pass reads in groups of four samples and pauses only between groups. Samples
of a pass arrive in offset order with gaps of whole groups. After offset 255 the
engine queues an end marker with the state after that sample.

With ``segment_replay`` 1, the engine stops the pass in progress at once: it
ignores every sample until the next ``sample_first`` and queues no end marker
for it. Entries of the abandoned pass that are already queued stay in the queue
and are dropped by the top by their tag.

The top makes its start check in every cycle on the registered commit point,
not only when an end marker commits. A segment whose pass starts in the cycle
its predecessor's end marker commits is therefore still checked and, if needed,
replayed. A segment that reaches the commit point before its pass has started
is started once from the known end state, and no pass is abandoned.

7.2 Hit queue and handshake
---------------------------

The queue holds 80 entries. A hit entry has bit 33 at 0, bits 31:8 at 0 and the
offset in bits 7:0. An end marker has bit 33 at 1 and the end state in bits 31:0. Bit 32 is the
pass tag. ``engine_pause`` is high while fewer than 16 entries are free, and
while three end markers are queued.

``hit_valid`` is high for one cycle per entry, with no per-entry acknowledge. The
engine registers ``hit_ready`` and sends an entry only in a cycle after it saw
``hit_ready`` high. The top holds ``hit_ready`` low unless its receive buffer,
counting the entry in its input register as taken, can take four more entries.

7.3 Configuration and clock enable
----------------------------------

A ``config_write`` is registered at the pin and written one cycle later.
``engine_clock_enable`` drives the latch of the engine's root clock gate
directly, through an OR with the engine's internal reset, so the gate is also
open while the engine is in reset. The top raises it one cycle before ``config_write`` reaches the engine,
holds it for three cycles after, and keeps it high while a search is running.
The engine's reset stage is clocked ahead of the root gate, through an
always open gate of the same cell.

A ``segment_start`` reaches an engine only while ``engine_clock_enable`` is
high, and only after the enable has been high for at least 64 cycles. The top
raises the enable one cycle after ``START`` is taken and keeps it high while
the search runs, and the first segment of a search starts only once its 256
samples are written, at least 64 link cycles later. A start that met a closed
gate would be lost. Every engine checks the rule in simulation, and a start
that breaks it fails the run.

The top also keeps an engine quiet while its gate is closed. No
``sample_valid`` or ``segment_start`` reaches the engine while
``engine_clock_enable`` is low or in the six cycles before it falls. After a
sample or a start, the enable falls only in a cycle three cycles after one in
which ``engine_busy`` was low, with no sample or start since, because a
search ends only when every engine reports that it is idle. An engine whose
gate closed with a pass in progress or entries queued would hold them until
its gate opened again.

8 Test
======

Scan chains 0 to 7 are the top level's, with chain 7 on ``host_clk``. Chains
8e + 8 to 8e + 15 are engine e's, whose ``test_scan_in[k]`` is the top's
``test_scan_in[8e + 8 + k]``. No chain is longer than 600 flops. In shift mode
``test_mode`` and ``test_scan_enable`` are 1 and both clocks run at 40 ns.

With ``test_bist_mode`` at 1 when ``rst_n`` is released, the BIST controller
tests all seven memories in parallel at speed. It writes through port 0 and reads
through port 1, raises ``test_bist_done`` within 20,000 cycles of the release and
holds it, with ``test_bist_fail`` set if any read differed. In BIST mode no search
can start. With ``test_bist_mode`` at 0 both outputs are 0.
