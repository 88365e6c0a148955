.. ----------------------------------------------------------------------
.. protocol.rst      Model checking of the dispatcher protocol
.. ----------------------------------------------------------------------

==========================================
Wapiti-TSE dispatcher protocol models
==========================================

1 Design
========

The dispatcher lets the engines run segments ahead of confirmation. A
segment that is not at the commit point starts idle. It is confirmed when its
predecessor is committed with an end state equal to the state it started
from, and is otherwise replayed on the same engine from that end state. The
entries of the abandoned pass are dropped by their pass tag, hits of
confirmed segments are committed in sample order, and a segment half is
freed once its segment is confirmed and its last pass has issued its last
read. These rules are checked by two Murphi models before the dispatcher RTL
is written:

- ``model/dispatcher_messages.m`` checks the messages between the trace
  writer, the dispatcher, the engines and the host, in any order.
- ``model/dispatcher_pipeline.m`` checks the dispatcher cycle by cycle, with
  its receive buffers, tag registers, segment table, commit stage, memory
  write ports and host read port.

``make model`` builds both with rumur, compiles the verifiers with
``cc -O2 -mcx16`` and runs them on two threads. A run fails on an error, an
invariant, a deadlock (a state whose every successor is itself), a failed
liveness property, a cover point that is never reached, or a run longer than
five minutes. Outputs are written to ``build/model``.

Both models check data against a sequential evaluation. The sequencer is
reduced to two levels (0 idle, 1 armed), and the samples of each segment are
chosen when the segment is written. A reference runs the sequencer over the
trace in order at the same time and records, for each segment, its start
state, its hits and its end state. Every committed hit must be a reference
hit of the segment at the commit point, the hits of a segment must be
committed in offset order, and its end marker must carry the reference end
state and follow all its hits. Every committed entry must come from a pass
that started from the reference start state, so an abandoned entry is never
committed.

2 Message model
===============

2.1 Messages
------------

Each actor takes one message per step, in any interleaving. The messages,
and the states in which a receiver reports a message as unexpected, are
listed below.

==================================== ===================== ==============================================
Message                              From, to              Unexpected when
==================================== ===================== ==============================================
segment written (segment, half)      writer, dispatcher    the half still holds a segment
pass start (segment, state, tag,     dispatcher, engine    a start without replay while the engine's pass
replay)                                                    still reads, or a replay of another segment
bank read (half, offset)             engine, bank          the half is free or holds another segment
hit entry, end marker (tag)          engine, dispatcher    an entry with the expected tag that is not of
                                                           the engine's oldest running segment, or a
                                                           dropped entry of a valid pass
half release (engine, half)          dispatcher, writer    the half does not hold that segment
index release (bank)                 host, dispatcher      never, the host releases only a full bank
==================================== ===================== ==============================================

An engine reads one sample at a time with one sample in flight. It reads
only while at least ``RESERVE`` queue entries are free, which must hold the
hit of the sample in flight and the end marker. An entry crosses the
boundary into the dispatcher's receive buffer when the buffer has room. The
host releases an index bank only when commits wait for it, which is the
slowest host that can still finish a search.

2.2 Properties
--------------

The properties and how each is checked are listed below.

============== ================================================================
Property       Check
============== ================================================================
ownership      no half is written while it holds a segment, no bank read meets
               a free half or a half that holds another segment
data           committed hits and end states equal the sequential evaluation
order          commits follow segment order (invariant) and offset order, and
               no entry of an abandoned pass is committed
deadlock       rumur's deadlock check, and the liveness property that every
               state can reach the end of the search
============== ================================================================

Seven cover points must be reached: the writer waiting for a free half, an
engine paused by the reserve, a replay issued while its speculative pass
reads, an abandoned entry in a receive buffer, abandoned and replayed entries
in one hit queue, both index banks full, and two segments waiting on one
engine.

3 Pipeline model
================

Each rule of the pipeline model is one clock cycle under one choice of the
inputs: whether each engine reads a sample, whether bank control issues a
pending pass start, whether the link finishes a segment and with which
samples, whether the host reads, and whether it releases an index bank. All
registers change at the end of the cycle. The registers of the model are
listed below.

==================== ============================================================
Register             Content
==================== ============================================================
``hit_ready``        top side, per engine, from the receive buffer count
engine pin register  ``hit_ready`` as seen by the engine
engine output        one queue entry, sent in a cycle after ``hit_ready`` was seen
top input register   the entry from the engine, written to the receive buffer
receive buffer       per engine, ``BUFFER`` entries
expected tag         per engine, the tag of the pass that counts
segment table        engine, half, status, start state, last read done, released
commit point         segment at the commit point and its predecessor's end state
pending start        per engine, the start or replay waiting in bank control
index write port     bank, address and sample number, written to the macro
                     in the next cycle
table write port     address ``segment mod TABLE`` and end state, likewise
host read            request, held, and the value expected after a hold
==================== ============================================================

The stalls are the ones that the specification states, and there is no
bypass. ``hit_ready`` falls
when the receive buffer cannot take four more entries, a hit waits while the
filling index bank is full, the writer waits for a free half, and a host read
that meets a write of its own word is held for one cycle. Abandoned entries
are dropped at the head of every receive buffer, one per engine and cycle,
and one entry is committed per cycle from the engine of the commit point.

The host reads a word only in the cycle before it is written, because a read
of a word that no write meets returns stable data. It watches word 0 of index
bank 1 and word 0 of the checkpoint table, and the check reports a read and a
write of one word in one cycle and a held read that does not return the word
just written.

Six cover points must be reached: a full receive buffer, a replay pending
while its speculative pass reads, an abandoned entry in the top input
register, a held read of an index word and of the checkpoint table, both
index banks full, and the link waiting for a free half.

4 Sizes and results
===================

The model sizes, against the block's, are given below. The models are sized
so that requests meet: more segments than halves, passes that fill the hit
port, and index banks that fill at every hit.

========================== ================= ================= ==========
Item                       Message model     Pipeline model    Block
========================== ================= ================= ==========
engines                    2                 2                 4
halves per engine          2                 1                 2
segments per search        5                 3                 any
samples per segment        2                 4                 256
segment contents           4                 3                 any
hit queue, reserve         3, 2              4, 2              80, 16
receive buffer             2                 4                 RTL
``hit_ready`` margin       none              4                 4
index bank entries         1                 1                 512
checkpoint table words     none              2                 256
========================== ================= ================= ==========

The results below were measured with ``make model`` on this machine, with
two threads. A new search starts after each finished search, so the state
graphs are closed.

======================== ============ ================ ========== ======
Model                    States       Rules fired      Time       Result
======================== ============ ================ ========== ======
dispatcher_messages      2,674,464    10,024,225       96 s       pass
dispatcher_pipeline      2,731,589    23,378,446       171 s      pass
======================== ============ ================ ========== ======

Each model was also run once with one rule broken, in a copy that is not
kept. Each broken rule was found, as listed below.

================================================= ========== =============================================== ==========
Rule broken                                       Model      Reported                                        States
================================================= ========== =============================================== ==========
half freed at confirmation, before its last read  messages   bank read of a free half                        228
reserve of 1 entry                                messages   hit queue overflow                              119,818
expected tag kept at a replay                     messages   bank read of a free half                        229,068
next pass started before the current is confirmed messages   replay abandons a pass of another segment       683,101
``hit_ready`` from the buffer alone               pipeline   receive buffer overflow                         535,681
``hit_ready`` margin of 3                         pipeline   receive buffer overflow                         293,337
last read counted for an abandoned pass           pipeline   bank read of a free half                        614,990
no hold of a host read                            pipeline   host read and write of one word in one cycle    41,361
start check only on the end marker                pipeline   deadlock                                        2,204,838
================================================= ========== =============================================== ==========

5 Counterexamples
=================

The pipeline model found two faults in the rules as first written. Both are
fixed in the model, and each needs a test in the top testbench.

5.1 Receive buffer overflow
---------------------------

With ``hit_ready`` computed from the receive buffer count alone, five entries
can reach the buffer after the last cycle in which it had four free places.
The loop holds four registers (``hit_ready``, the engine pin register, the
engine output register and the top input register), and the entry that the
count first sees has already passed all four. In the trace, segment 1 runs
speculatively on an idle engine while segment 0 has not started, every sample
of segment 1 is a hit, and its four hits and end marker all reach an empty
four-entry buffer that cannot drain.

The fix counts the entry in the top input register as taken, which leaves
four entries in flight. A margin of three then fails, so four is the least.

Test: a comparator that matches every sample and a search from segment 0 at
full link rate, so that the second engine's hits wait about 190 cycles for
the first engine's end marker, with an assertion that no receive buffer is
written while full. The same run is repeated with a link stall of 1 to 16
cycles before the last beat of segment 0.

5.2 Replay missed in the cycle of an end marker
-----------------------------------------------

With the start check made only when an end marker is committed, a segment
whose speculative start is decided in that same cycle is never replayed. The
start logic reads the registered commit point, which still names the
predecessor, so it starts the segment idle, while the end-marker check reads
the segment as not yet started. The segment is then never confirmed and the
search stops. In the trace, segment 0 ends at level 1, and segment 1 is
written to an idle engine one cycle before segment 0's end marker is
committed.

The fix makes the start check every cycle on the registered commit point: a
started segment at the commit point whose start state differs from its
predecessor's end state is replayed.

Test: segment s - 1 ends non-idle (the sequencer at level 1 after sample
255), and segment s goes to an idle engine and is written completely in the
cycle before, at or after the commit of segment s - 1's end marker. Sweep the
link stall before the last beat of segment s over 0 to 300 cycles in steps of
one. Every run must set ``STATUS.DONE`` with the reference model's hits and
checkpoints. ``REPLAY_COUNT`` is 1 wherever segment s starts, before, at or
after that commit.

6 Decisions
===========

The rules below were not stated by the specification and were decided while
the models were written. Both models hold them.

#. A pass of the segment at the commit point starts from its predecessor's
   end state, and every other pass starts idle. The first segment of a search
   therefore starts from ``START_STATE``, and a segment that reaches the
   commit point before its pass starts is started once from the known state,
   and no pass is abandoned.
#. ``REPLAY_COUNT`` counts the segments of a search after the first whose
   predecessor ended away from idle, whether or not a pass of theirs was
   abandoned.
#. The pass tag changes only at a replay. Every other pass of an engine takes
   the engine's current expected tag. One bit is enough, because a second
   replay on one engine needs every earlier segment committed, and every
   abandoned entry ahead of those commits has been dropped.
#. Entries whose tag differs from the expected tag are dropped at the head of
   each receive buffer in every cycle, whether or not that engine holds the
   commit point.
#. A pass's last read counts toward freeing its half only when the pass's tag
   is the expected tag. A replay decided in the same cycle clears it and takes
   priority, so the last read of the abandoned pass never frees the half.
#. A replay request replaces a start that bank control has not yet issued to
   that engine. The engine's previous pass has ended by then, because every
   earlier segment is committed.
#. An engine takes the next segment only when its last segment is confirmed
   and that segment's last pass has issued its last read. A replay makes its
   segment confirmed at once.
#. The writer's free list starts with half 0 of every engine in engine order,
   then half 1, so the first segments spread over all engines.
#. The filling index bank changes when a bank fills, and a hit waits while
   the filling bank is full, so entries alternate strictly between the banks.
#. A host read is compared with the write that reaches the macro in the same
   cycle. After its one-cycle hold it is performed without a second check,
   which is safe because an index word is written again no sooner than 1,024
   commits later and a table word no sooner than 256 segments later.

Two rules of the Wapiti-TSE interface specification change with the
counterexamples. In section 7.2 the top holds ``hit_ready`` low unless its
receive buffer, counting the entry in its input register, can take four more
entries. In section 7.1 the dispatcher makes its start check every cycle on
the registered commit point, as section 5.2 here describes.

7 What the models leave out
===========================

The message model leaves out the checkpoint table, host reads, the cycle
timing of every port and the ``hit_ready`` margin, for which an entry crosses
the boundary whenever the receive buffer has room. Releases of halves are
made in the step that makes them due, as the block's logic does in the same
cycle.

The pipeline model leaves out the engine's read pipeline, so a sample's entry
is queued in the cycle of its read. It also leaves out bank control's
grouping of reads in fours and the eight cycles between two starts, and
issues a pending start after any delay of one cycle or more. It has one half
per engine. Its Match symbol, a hit at either level that keeps the level,
is not a real sequencer setting, but it lets one pass make up to five
entries, which the receive margin needs. Its host reads only the watched
words, in the cycle before they are written. Its liveness is not proved,
because rumur's proof ran at about 400 states a second and would take more
than an hour. Deadlock is checked. Livelock is excluded by argument only:
within one search every change of state other than the shifting of the hit
port registers is progress, since a host read needs a commit and an index
release needs both banks full.

Neither model has the sequencer's counter or timeout, more than two engines,
or the register port.
