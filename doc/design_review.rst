.. ----------------------------------------------------------------------
.. design_review.rst      Review findings, fixes and covering tests
.. ----------------------------------------------------------------------

============================
Wapiti-TSE design review
============================

1 Result
========

The architecture was reviewed before design work by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
the boundary and the corners, the clock and power structure, and the design's
own hazards. Eight faults were shown, each with a failing case, and each is
fixed in the Wapiti-TSE design specification. Later findings that change the
architecture are reviewed in the same way and added here. Two were added
later, R9 from the model of the dispatcher pipeline and R10 from gate
simulation from random start states. R11 to R16 came from a second review of
the plan, and R17 to R26 from a review of the redrawn top floorplan, made from
the requirements and the floorplan section alone before it was laid out. R27
to R29 came from the review of release 1.1, and R30 to R40 from the review
of the 100 MHz plan of release 1.4, its port budgets, pipeline rules, clock
structure and spare plan, made from the requirements and the specification
alone. R41 to R43 came from the review of release 1.4, and R44 from the
proofs of the top's surviving mutants in release 1.5. R45 to R49 came from
the review of the power plan of release 1.6 (clock gates on the engine's
configuration registers and the BIST controller, a clock path limit and a
downsizing stage), made from the requirements and the plan alone. R50 and
R51 are defects of release 1.6 found against the requirements and the
interface specification, R52 came from the bench of the link-rate bound
that followed R50, and R53 from the update of the integration notes to
release 1.7.

The findings are listed below with their severity, their fix and the test or
run that covers each. A row is closed when its test or run passes, and the
status names the passing runs. Run names are those of the Wapiti-TSE run
records.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 27 18 14

   * - Row
     - Finding and failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Segment halves were reused without flow control. With replays of
       segments s and s + 1 at full link rate, s + 9 is written into the half
       of s + 1 from cycle 64 s + 576 while the replay reads it up to cycle
       64 s + 775. Samples 75 to 255 are then evaluated from the wrong segment,
       and one address is read and written on both ports in one cycle.
     - high
     - A half stays busy from its first beat until its segment is confirmed and
       its last pass has issued its last read. The writer holds ``trace_ready``
       low rather than write into a busy half.
     - ``test=replays`` (chains of two and three replays and single
       replays on one engine, ten in all), checked against the reference
       model, and an assertion in the trace
       writer that no busy half is written.
     - closed by ``test=replays``
   * - R2
     - Segment s always went to engine s mod 4. Engines and link run at the
       same rate, so an engine that has replayed once has no slack left, and a
       second replay on it stalls the link for 256 cycles instead of about 64.
     - high
     - Each new segment takes the free half that was released first, and the
       dispatcher records the engine and half of every segment. Chained
       replays stay serial, as the Wapiti-TSE design
       specification, section 3.3, states.
     - The dispatcher models (``make model``). The link stall per replay,
       which both replay runs print.
     - closed by ``make model`` and ``test=replays`` (125.3 link stall
       cycles per replay over ten replays)
   * - R3
     - The hit queue reserve of 8 (read depth plus 4) left out the pause loop
       through the two boundary registers and the group of four. With every
       sample a hit and commits stopped by two full index banks, 10 to 12 hits
       arrive into 7 free entries. Entries already across the boundary could
       not be dropped on a replay.
     - high
     - The reserve covers the whole loop (16 with both repeaters) in a
       32-entry queue. Every entry carries a pass tag, by which the dispatcher
       drops an abandoned pass wherever its entries are.
     - ``test=full_banks`` with every sample a hit, both index banks full and
       a replay in flight, and an assertion that no queue overflows.
     - closed by ``test=full_banks``
   * - R4
     - The engine's clock enable, reset stage and test inputs were registered
       behind its own root clock gate. The gate is closed after reset, so the
       enable register never captures a 1, the first configuration write is
       lost and no engine chain can shift.
     - high
     - ``engine_clock_enable`` drives the gate's latch directly, the reset
       stage runs on the ungated clock, and the enable is held until a write
       has passed the configuration register. ``test_mode``,
       ``test_scan_enable`` and the scan ports are not registered at the
       boundary.
     - ``test=registers`` with a configuration write in the first cycle after
       reset. The scan shift simulation through all 40 chains
       (``tests/scan_shift``). ``signoff run --early`` on the engine in shift
       mode.
     - closed by ``test=registers``, ``make scan`` on a routed top (all 40
       chains) and early sign-off of the engine
   * - R5
     - The reset synchronizers and the engine reset tree became scan flops
       with no bypass. In shift, a 0 passing through a tree register clears
       about 3,000 engine flops in mid-shift.
     - high
     - With ``test_mode`` at 1, every synchronizer output and every leaf of the
       reset tree selects the raw reset pin. No chain ends on the first stage
       of a synchronizer.
     - The scan shift simulation with random data (``tests/scan_shift``). The
       crossings entries for the resets in each mode.
     - closed by ``make scan`` and the crossings check of sign-off, which
       passed in ``func`` and ``bist`` and lists the reset as an ``other``
       crossing in ``shift``
   * - R6
     - Each side of the register handshake was reset by its own reset only. A
       done already in the first host stage still raises ``reg_acknowledge`` up
       to 40 ns into ``rst_n``, and a request already in the first ``clk`` stage
       still performs a write after ``host_rst_n`` has cleared its address and
       data.
     - high
     - A handshake reset, asserted by either reset and released on each side
       through that side's synchronizer, clears the request, done and
       acknowledge stages. A transfer cut by a reset is never acknowledged, and
       each reset lasts at least 100 ns.
     - ``test=resets_clk``, ``test=resets_host`` and ``test=resets_both``,
       each reset alone and both together at minimum length, in each cycle
       of a register transfer.
     - closed by ``test=resets_clk``, ``test=resets_host`` and
       ``test=resets_both``
   * - R7
     - The trace request was addressed in segments, so a search that starts at
       segment 1000 could not fetch the beat before it, and a rising edge on
       sample 256,000 was missed.
     - medium
     - The request is addressed in beats and begins at beat 64 s - 1. The writer
       keeps only the last sample of that beat, as the preceding sample.
     - ``test=start_resume``, starting at s > 0 with an edge on the first
       sample, and starting at 0.
     - closed by ``test=start_resume``
   * - R8
     - The floorplan did not fit its die. A 2x2 block of segment banks, a 2x2
       block of engines and a south row of index banks and table need at least
       2.67 mm x 1.78 mm, where the top would be about 12% utilized. Both macros
       have used pins on all four faces, so placing them flush blocks pins.
     - high
     - The outline is derived from the LEF sizes. Macro rows along the north
       and south edges hold the engine row between them, faces with pins keep a
       routing gap, north to south wiring is counted against channel tracks,
       and the 45% top utilization is measured on the real outline.
     - The floorplan run, which fails on an illegal macro, and the floorplan
       check (``tests/check_floorplan``) on the placed utilization of both
       levels.
     - open. The floorplan is legal and routed (top-5, top-6), but the top
       utilization is 8.6% against the 45% target.
   * - R9
     - The model of the dispatcher pipeline found two faults. With
       ``hit_ready`` taken from the receive buffer count alone, five entries
       can reach a four-entry buffer after its last cycle with four free
       places, and the buffer overflows. With the start check made only when
       an end marker is committed, a segment whose speculative start falls in
       that cycle is never replayed, so it is never confirmed and the search
       stops.
     - high
     - ``hit_ready`` counts the entry in the top's input register as taken,
       which leaves four entries in flight. The start check runs every cycle
       on the registered commit point. The Wapiti-TSE interface
       specification, sections 7.1 and 7.2, states both rules.
     - ``make model``, and ``test=full_banks`` with every sample a hit.
     - closed by ``make model`` and ``test=full_banks``
   * - R10
     - Gate simulation from random start states. A flop whose asynchronous
       reset starts low sees no reset edge and clears only at a clock edge,
       which a closed clock gate never gives. Engine flops and the
       dispatcher's receive buffers kept their random state through reset,
       and workload runs hung or gave a wrong ``HIT_COUNT`` from 3 of 12
       seeds.
     - high
     - The engine's root clock gate and the dispatcher's buffer gate also
       open while their domain is in reset.
     - The gate simulation of sign-off from random starts and from all ones,
       and 56 bench runs from random starts.
     - closed by the gate simulation of engine-release-2 (24 of 24 items)
       and the 56 random-start runs
   * - R11
     - Trace beats owed from before ``rst_n`` are searched as the next
       search's data: a search requests 6,400 beats, ``rst_n`` alone cuts it
       after 1,000, and the controller keeps sending the remaining 5,400 as
       soon as the next search raises ``trace_ready``.
     - high
     - After every release of ``rst_n`` the top raises
       ``trace_cancel_valid``, and it takes no beat and raises no request
       until the controller, having dropped every owed beat, accepts the
       cancel with ``trace_cancel_ready``. A search started meanwhile waits
       for the cancel (interface specification, section 4.3).
     - ``test=resets_clk`` and ``test=resets_both``. The controller model has
       its own reset and keeps its owed beats across ``rst_n`` until the top
       cancels them. ``rst_n`` cuts a 6,401-beat request at random beats, and
       the next search, over other segments, is checked against the
       reference model (hits, checkpoints and counts). One case repeats
       ``rst_n`` during the pending cancel and writes ``START`` before the
       cancel is accepted. The model fails any beat or request taken before
       the cancel and checks the cancel's edges.
     - fixed
   * - R12
     - One domain's reset clears handshake flops that feed the other domain's
       running logic asynchronously: ``host_rst_n`` falling just before the
       ``clk`` edge that performs a write clears the clk-side request stage
       inside its setup window, and ``rst_n`` drops ``reg_acknowledge``
       asynchronously to the running ``host_clk``.
     - medium
     - Each side of the handshake clears its stages at once on its own
       reset, and synchronously on the other domain's reset, which reaches
       it through a two-stage synchronizer on its own clock that its own
       reset clears. The captured access and the read data held for the host
       have no reset. ``rst_n`` lasts at least 100 ns and ``host_rst_n``
       60 ns (design specification, section 8.2).
     - ``test=resets_clk``, ``test=resets_host`` and ``test=resets_both``:
       each reset alone and both together at their minimum lengths, at a
       random point of each ``clk`` cycle of a register write, a register
       read and a memory read. Every rise of ``reg_acknowledge`` is logged
       as it happens, and none may come between the edge at which the reset
       reaches the host side and the end of the reset. The first access
       after each reset reads a register just given a random value.
       Zero-delay simulation cannot show metastability itself, so sign-off's
       crossings check holds each reset's path into the other domain to a
       two-stage synchronizer.
     - fixed
   * - R13
     - A search whose length is not a multiple of 64 beats would never end,
       or would search old memory contents.
     - medium
     - Searches are given in whole segments, so the request is always 64 N
       (or 64 N + 1) beats and the last segment always completes. The
       interface specification, section 4.1, says how the host trims hits
       beyond the end of a capture.
     - Every bench run ends with ``STATUS.DONE``.
     - closed, already handled by the segment count
   * - R14
     - ``rst_n`` alone during a register read leaves the host waiting, if a
       cut transfer is never served while the host holds ``reg_request``.
     - medium
     - A request still high when both sides have left reset is served as a
       new transfer (interface specification, section 2).
     - ``test=resets_clk`` and ``test=resets_both`` hold the request across
       the reset.
     - closed, already handled
   * - R15
     - Clock gates closed at search end would stop the host's reads and
       releases of the last hits, and leave stale bank ownership for the next
       search.
     - medium
     - Each bank's gate opens for every read and write of that bank, and
       ``START`` sets the bank ownership afresh.
     - ``test=workload`` reads its index entries after ``STATUS.DONE``, and
       ``test=full_banks`` runs searches that fill both banks one after
       another.
     - closed, already handled
   * - R16
     - The plan's arrangement cannot be tightened to 45% top utilization at
       1.5:1.
     - medium
     - Three further arrangements were drawn and taken through global
       routing, and the compact rows were carried to sign-off: 5.116 mm2 at
       17.3%, from 6.192 mm2 at 8.6% (design specification, section 10.5).
       The channels that the frozen RTL's buses need limit both figures
       (section 10.6).
     - The floorplan check, ``tests/check_floorplan.tcl``, and the trials of
       the Wapiti-TSE run records, section 2.9.
     - open, listed
   * - R17
     - Port 0 of the three north segment banks faces the 25 um north edge
       gap, and the trace writer's 114 write nets to them must run along it
       and through the gaps of the north row, which at 20 um (two halos)
       hold no rows.
     - high
     - The north row's spare 110.8 um widens its three gaps to 57 um, with
       rows beyond the halos, and the index banks stand 50 um apart. The
       BIST reads through port 1 only, so no ``dout0`` net leaves a macro.
     - Detailed routing of the chosen floorplan with no violation, and
       sign-off's routing and drc checks.
     - closed: flow run top-7 and sign-off run top-7
   * - R18
     - Macro inputs on the side faces inside a 20 um gap get their pin
       buffers on the nearest free site, up to 194 um away, and their slew
       then misses the SRAM Liberty's 0.04 ns limit.
     - high
     - The wider gaps give those pins rows beside them. The 0.04 ns limit is
       the last index of the macro's own tables and no cell meets it, so the
       pins are held to 0.35 ns (design specification, section 7) and the
       timing there is an extrapolated estimate.
     - ``make sram-slew`` on the routed design in every mode.
     - closed: sram-slew of the release run
   * - R19
     - The half-cycle SRAM reads have no stated margin, their capturing
       registers no stated place, and the SRAM has no ss view, so a slow
       macro could break them unseen.
     - medium
     - Every macro turns port 1 to a channel, and a region of rows within
       40 um of that face holds its 32 output registers. A first layout with
       two macros' port 1 on the edge gaps failed segment bank 3's read by
       0.14 ns, which showed the case. The margin of every half-cycle read is
       measured on the flat routed design and given in section 8.4 with the
       macro's typical delay and the late derate of 10%.
     - ``make clock-tree``, which fails on a negative half-cycle slack.
     - closed: clock-tree of the release run
   * - R20
     - The three gaps between the engines carry 88, 84 and 47 nets (the
       table's buses, the bank read addresses and BIST) across 720 um with
       no cell, which is over their adjusted tracks and long enough to break
       the antenna rule.
     - medium
     - None in the floorplan, since the gaps may not exceed 30 um. The
       router completes them on the raw tracks, and antenna repair puts
       diodes at the sinks.
     - Router DRC and antenna check of every flow run, sign-off's antenna
       check.
     - closed: flow run top-7 and sign-off run top-7
   * - R21
     - The busiest cut of each channel is claimed at the middle of the
       engine row without a count at the ends, where the write buses of the
       north row join.
     - medium
     - Crossings were counted on the routed trial at five cuts: 185, 186,
       263, 148 and 74 nets in the crossbar channel and 250, 284, 509, 330
       and 206 in the dispatcher channel, at x = 700, 1100, 1400, 1800 and
       2200 um, so the middle is the busiest.
     - The trial record, Wapiti-TSE run records, section 2.9.
     - closed
   * - R22
     - The engine's outline changed after RTL freeze, from 571.32 um x
       774.64 um to 635.26 um x 695.52 um.
     - medium
     - The netlist did not change, and the engine's die-area goal holds for
       any shape (441,835 um2 against 445,000 um2). Its port budgets come
       from the top's timing, not from the pin places, and flat timing
       checks them across the boundary. The engine is laid out and signed
       off again.
     - Sign-off of ``tse_engine`` and ``make flat-timing``.
     - closed: release run
   * - R23
     - The floorplan states no clock plan: the clock pin is 0.8 mm to 1.7 mm
       from the engines' clock pins and about 3 mm from the farthest macro,
       and no buffer can stand in the gaps between engines.
     - medium
     - The top's tree is built from the south pin through the channels,
       with every clock gate kept at its size, and the engine's tree only
       behind its root gate. The insertion delays and skews of every group
       are measured and stated in section 8.4.
     - ``make clock-tree`` and sign-off's clocks check.
     - closed: release run
   * - R24
     - The supply feed is not stated. A met5 strap fed at one end only drops
       about 3.6% across the die.
     - low
     - Every met5 strap is fed at both ends, as the feed points in
       ``signoff/tse_top.power.toml``, generated from the floorplan, give.
     - Sign-off's ir check and ``make check-power-sources``.
     - closed: release run
   * - R25
     - Sizing the channels at 110% of their adjusted tracks leaves global
       routing over capacity by design, which could hide an overflow.
     - low
     - The overflow of every run is recorded, and detailed routing must
       finish with no violation. The 110% fill is the highest at which the
       trial kept its setup slack.
     - The run table, Wapiti-TSE run records, section 1.
     - closed
   * - R26
     - Arithmetic of the section: the west column is given off its 0.92 um
       grid, and the margins of both axes are written as one.
     - low
     - The figures were taken from the placed design (109.48 um west
       column, 10.12 um and 10.88 um margins).
     - This document and the floorplan check.
     - closed
   * - R27
     - The engine's reset stage was delayed to the gated registers by a
       chain of ``clkbuf_1`` cells alone, in place of the root gate's
       ``sdlclkp_4`` and the tree behind it. The two branches then differ
       in kind, so a chain matched at ss lands elsewhere at ff.
     - low
     - The stage is clocked through an always open gate of the root gate's
       cell, placed beside it, and the chain matches only the tree behind
       the root gate (Wapiti-TSE design specification, section 8.4).
     - ``make clock-tree``, which reports both gates and the stage's clock
       pin of every engine at ss and ff.
     - closed: release run
   * - R28
     - The top is not shown never to send a segment start to an engine
       whose root clock gate is closed. The formal search for mutant 13
       found such a start at engine scope, where it would be lost.
     - medium
     - The rule is stated (Wapiti-TSE interface specification, section
       7.3): a start reaches an engine only after 64 cycles of open gate.
       Each engine's RTL checks it in simulation.
     - Every bench run. The check with a lead of 100 cycles fails the
       workload run (shortest lead seen: 70 cycles).
     - closed by the bench. The top is still not proved to keep the rule:
       ``make mutant-proofs`` proves mutant 13's engine half and the
       configuration window at top scope, and leaves the start and drain
       rules undecided (run records, section 2.23).
   * - R29
     - Neither level had spare cells, so any later fix needed new cells, a
       placement change and a scan restitch, as release 1.1's ECO did.
     - medium
     - Clusters of spare gates, flops and tie cells at both levels, sized
       and spaced as the Wapiti-TSE design specification, section 10.7,
       derives, with the spare flops on the scan chains.
     - ``make check-floorplan-tse_engine`` and
       ``make check-floorplan-tse_top``, which hold the count, the mix and
       the reach to the plan.
     - closed: release run
   * - R30
     - The engine's port floors at 10 ns (release 1.3's latest time plus
       0.6 ns) are not evidence for a new layout: in the 10 ns trial the
       top took 6.224 ns of ``hit_valid``'s 5.0 ns, and the new trunk
       changes the clock offset between the engines and the top's
       registers, with 5% OCV on about 3.6 ns of unshared path a side.
     - high
     - The floors stand as the split, and the routed 10 ns pair is held
       to them: the trial's ``hit_valid`` miss was removed at its cause
       (specification, section 1), and flat timing of the final layout
       with the trunk and OCV gives every group's use and margin.
     - ``make flat-timing`` and ``make budgets`` on the release build
       (Wapiti-TSE port budgets, section 1).
     - closed: release run
   * - R31
     - The budget table of section 10.9 gave the engine the period less
       the budget, leaving out the 0.3 ns of setup uncertainty.
     - low
     - The table moved to section 9.1 with the engine's part as the
       period less the uncertainty and the budget.
     - This document.
     - closed
   * - R32
     - The bound of 0.15 ns on how far the insertion may move between two
       builds is below what the structure allows: a delay cell step of
       about 0.2 ns leaves up to 0.1 ns a branch, and the coupling on the
       untrimmed engine branch (0.26 against 0.36 pF on ``clock_center``)
       moves it about 0.1 ns more.
     - medium
     - The bound is stated from those two terms (specification, section
       8.4).
     - The run records, section 2.18, which measure the movement between
       two builds that differ by a small netlist change.
     - closed
   * - R33
     - If the boundary sample were taken from the bank write data
       register, which now loads in every cycle, a stall or a gap in
       ``trace_valid`` at a segment boundary would overwrite it.
     - medium
     - None needed: the sample is taken from the link into a register of
       its own when the last beat of a segment is accepted. The
       specification, section 3.2, now says so.
     - The bench's replay, stall and resume runs (``test=replays``,
       ``test=start_resume``, ``test=random``).
     - closed
   * - R34
     - The pause-loop rule counted only stages in the read path or behind
       the comparator input, so a stage on ``engine_pause`` across the
       engine row would have been allowed and overfilled the queue.
     - medium
     - Every register of the loop counts (specification, section 10.9).
       Release 1.4 adds none.
     - The hit queue's overflow assertion in every bench run, with
       ``test=full_banks`` pausing the engines.
     - closed
   * - R35
     - The engine's area budget of 780 um2 came from widening the engine
       but was stated in the old outline, and a decoded field select costs
       192 flops, not none.
     - low
     - The budget and the listed miss are restated (specification,
       section 10.9).
     - This document, and the floorplan check's utilization item.
     - closed
   * - R36
     - Six clusters do not hold the 84 gates of one change: a cluster has
       13 logic gates, since its buffer stands in for none.
     - low
     - Seven (specification, section 10.7).
     - This document.
     - closed
   * - R37
     - The register block's dense clusters counted spare flops on any
       clock, though a function change's new registers run on ``clk``.
     - low
     - Only spare flops whose clock traces to the ``clk`` port count.
     - ``make check-floorplan-tse_top`` (``spare_dense``), seen to fail
       when no flop counts.
     - closed: release run
   * - R38
     - Cell and flop counts of sections 8.4 and 10.7 come from different
       builds and do not reconcile with the chain lengths.
     - low
     - Both sections take their counts from the release run.
     - This document.
     - closed: release run
   * - R39
     - Figures that do not scale with the clock, the idle ratio and the
       SRAM power behind the IR drop, may be worse at 12 ns than at 10 ns.
     - low
     - The idle check also runs with ``clk`` at 12 ns on the 10 ns
       layout, and the SRAM power stays the requirements' figure, marked
       as an estimate.
     - ``make idle-power CLK_PERIOD=12.0`` on the release build (run
       records, section 2.19).
     - closed: release run
   * - R40
     - The spare reach's slack holds only for a change that a register
       launches. A change reading a combinational net that arrives late
       has less.
     - low
     - Stated in the specification, section 10.7: a metal revision times
       every path through its patch, as release 1.3's connection stage
       did.
     - This document.
     - closed
   * - R41
     - The README stated that the 10 ns design meets its timing at
       83.33 MHz, and no run of the release commit showed it.
     - low
     - ``make flat-timing-period`` times the routed pair with ``clk`` at
       12 ns: the top's mode constraints written again at that period,
       flat timing in every mode at ss and ff, the half-cycle reads, the
       crossings and the SRAM slew. It is one of the sign-off checks.
     - Run flat-12ns-53d512b (run records, section 2.21) and the release
       run of release 1.5.
     - closed: release run
   * - R42
     - The README compared the engine's placed utilization, 53.0%, with
       the 50% starting target, which applies to the floorplan.
     - low
     - The README gives the figure at the floorplan stage and the placed
       one apart for both levels, each read by the floorplan check
       (``CHECK_STAGE=floorplan`` for the first).
     - ``make check-floorplan-tse_engine`` and
       ``make check-floorplan-tse_top``, with and without
       ``CHECK_STAGE=floorplan``, on the release build.
     - closed: release run
   * - R43
     - The top's trunk nets reach 0.695 ns of slew at ss at the far end of
       ``clock_north_west`` (design specification, section 8.4). The figure
       was read once, and nothing checks it.
     - low
     - Release 1.6 sets a clock path limit of 0.22 ns in both levels'
       constraints (design specification, section 8.5) and rebuilds the
       trunk from repeaters to meet it at ss (run records, section 2.28).
     - ``make clock-slew`` reads every clock network pin of both levels in
       every mode at every corner and fails on one over the limit. It fails
       on release 1.5's top at 0.695 ns (``make clock-slew-bad-inputs``).
     - closed: release run
   * - R44
     - The own proof of mutant 14 (the checkpoint table's clock enable
       stuck on) stayed undecided at 20 minutes, so the table's extra
       edges were not shown harmless to what the host and the BIST read.
     - low
     - The BIST's mismatch register is a proved and merged point of the
       proof, beside the register block's hold register, and the scope's
       three readers of the table data are each shown needed (run records,
       section 2.22).
     - ``make mutant-proofs``: mutant 14 proved in 23.2 s with abc pdr.
     - closed: release run
   * - R45
     - A gate opened only by configuration writes stays closed through
       reset, and the engine's internal reset comes from a flop. A gate
       simulation from a random start then keeps random configuration in
       fields that the locked bench never writes (comparator 0's rise and
       fall, level 0's timeout), and the hits differ from the model.
     - high
     - Every new gate's enable is ORed with its domain's internal reset, as
       the root gate's is (design specification, section 1).
     - ``make config-gate-random``: the workload passes from three random
       starts, and a copy without the reset term fails two of them
       (``HIT_COUNT`` 0x14 and 0x20 against 0x2b). Sign-off's gate
       simulation from random starts passes at both levels.
     - closed: release run
   * - R46
     - A gate opened by register writes runs in the idle window, where the
       locked bench writes ``START_SEGMENT``, ``SEGMENT_COUNT``,
       ``START_STATE`` and ``INTERRUPT_ENABLE``, and fails the rule that
       every gate stays closed while idle (design specification, section
       11).
     - medium
     - No new gate opens on a register write. The register block keeps the
       free clock, and the new gates at the top open only in BIST mode, with
       an accepted trace beat or a search start, or while a half is written
       or a pass started. The idle rule stays as it was.
     - The idle-power check, which fails on any gate open in the idle
       window.
     - closed: release run
   * - R47
     - The own mutant-proof flow refused a gate behind a gate and would
       flatten the whole top with its engines, so the nested gates left all
       five survivor proofs unbuilt.
     - medium
     - A flop behind a chain of gates takes the root clock and the AND of
       every gate's enable along the chain, each latched as the cell does.
       A loop of gates, or a gate clocked by no design input, is refused
       (run records, section 2.26).
     - ``make mutant-proofs-bad-chains`` (an open comparator gate gives a
       counterexample, wrong nestings are refused) and ``make
       mutant-proofs``, which builds every survivor's proof. On the draw of
       release 1.8 it proves 1 of the top's four, and 92 (the BIST gate's
       enable stuck on) in 883 s in run top-idle-5, which the release run,
       beside CI, left undecided at 1,200 s.
     - open: survivors 12 (index bank 0's output gate enable stuck on) and
       94 (the table write address loaded without a commit) end in
       counterexamples on scopes that leave the dispatcher's search inputs
       or the host side free, and 92's proof does not finish within 1,200 s
       in every run (run records, sections 2.32 and 2.33)
   * - R48
     - About 65% of the engine's flops move one gate level down. With the
       tree builder alone the group trees arrive up to 0.47 ns apart, so the
       port registers leave sign-off's 300 ps window around the engine's
       mean, and the engine's Liberty insertion, which the top's balance
       step aims at, moves.
     - medium
     - Script-built group trees and a balance step that aims every group
       0.10 ns ahead of the root-level registers (design specification,
       section 8.4). The top's derivation takes the new insertion.
     - Sign-off's clocks check, and ``make clock-tree``, which lists each
       group's offset and fails over 0.25 ns (``make
       clock-tree-bad-input`` fails on a late group).
     - closed: release run
   * - R49
     - The engines take 145.4 of the top's 188.6 mW at load and almost none
       of its 20.24 mW idle. Gating their configuration registers cuts the
       top's load but not its idle, so the idle ratio rises to a predicted
       18.5%, over the 15% limit, and trunk repeaters add to the idle.
     - high
     - Two further gates at the top, on the trace writer's link registers
       and the bank control's pass context registers, which took 5.9 mW of
       the idle power and load only while a search runs. Predicted ratio
       13.7% (run records, section 2.25).
     - The idle-power check at the top.
     - closed: release run
   * - R50
     - Hits early in consecutive segments throttle the link with no replay
       and no full bank. A segment's hits wait for its predecessor's end
       marker, about 200 samples into its pass, in about 20 entries of the
       hit queue and the receive buffer. With more, the engine pauses, its
       end marker and the next confirmation come late, and the delays add
       up until the free-half rule holds ``trace_ready`` low: 2,069 refused
       beats with 32 early hits in each of 12 segments.
     - high
     - The engine's hit queue holds 80 entries of 10 bits with the end
       states' upper 24 bits in an end store of four, and pauses at 64, so
       a segment with fewer than 64 hits never pauses its engine (design
       specification, sections 3.3, 4.2 and 5.2). The zero-stall rule of
       the interface specification, section 4.2, and its DONE rule of
       section 5.3 hold while no segment has 64 or more hits.
     - The locked bench's ``test=hit_bursts`` (no stall, DONE within three
       cycles and two ``host_clk`` cycles of a search without hits), and the
       extra bench ``tests/hit_bound`` (63 hits early, late and spread in
       12 to 16 segments), which fails on release 1.6's queue.
     - closed: release run
   * - R51
     - ``rst_n`` clears the dispatcher's write registers of the index banks
       and the checkpoint table asynchronously, and with them the enables of
       the wrappers' clock gates. Between ``clk`` edges a macro can take its
       select with some address or data bits already cleared and write a
       wrong word, an older checkpoint among them.
     - high
     - The write enables, addresses and data, and the read enables, have no
       reset and change only at ``clk`` edges. The reset clears the commit
       and read decisions that they follow (design specification, section
       8.2).
     - The RTL of the dispatcher's write and read enables, addresses and
       data for the index banks and the checkpoint table, which have no
       reset and change only at ``clk`` edges. The equivalence proofs of
       the final netlists against that RTL, and the locked bench's
       ``test=resets_clk`` and ``test=resets_both``, in which no port shows
       the race. Both tests fail on release 1.6.
     - closed: release run
   * - R52
     - The DONE rule of the interface specification, section 5.3, does not
       hold exactly with 61 to 63 hits in a segment. The commit point spends
       four cycles on each segment besides its hits, so consecutive segments
       of 61, 62 or 63 hits fall one, two or three cycles each behind the
       link, and DONE comes that much later for each of them.
     - low
     - Section 5.3 states the delay of up to three edges for each segment
       with 61 to 63 hits. The commit point is unchanged, since its tag
       cycle belongs to the start check of the dispatcher protocol models.
     - ``tests/hit_bound``, ``test=done_latency`` with ``host_clk`` locked to
       ``clk``, which allows the three edges for 61 to 63 hits in the last
       segment and the rule's own edge otherwise. The delay of runs of such
       segments and the fourth cycle (the refill of the next engine's
       receive buffer) were traced cycle by cycle once, with a probe of the
       dispatcher that is not kept, and no bench checks runs of them.
     - closed: stated, not removed
   * - R53
     - The idle limit does not follow the period: the top's idle power
       hardly falls with a longer clock while its full load does. Release
       1.7's smaller load at 10 ns (105.2 against 112.0 mW) left the top at
       13.41% there, but at 12 ns, the requirements' clock, its idle takes
       15.56% of the full load.
     - high
     - The registers that load only with a read or a commit are taken off
       the free-running clock: each engine's crossbar sample register has a
       gate that a read opens, each bank output register one that a flop
       opens at the edge after a read of its macro, and the dispatcher's
       write addresses and data run on the receive buffer clock (design
       specification, section 11). Run top-idle-5 gives 10.87% at 10 ns and
       12.64% at 12 ns.
     - ``make idle-power-slow``, the idle check at 12 ns, which ``make
       signoff`` now runs beside the one at 10 ns. It fails on the release
       build of 5a3617d (15.56%).
     - closed: release run
