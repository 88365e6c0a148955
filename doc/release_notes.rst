.. ----------------------------------------------------------------------
.. release_notes.rst  Releases of Wapiti-TSE and their runs
.. ----------------------------------------------------------------------

==========================
Wapiti-TSE release notes
==========================

1 Releases
==========

A release of Wapiti-TSE is a commit of this repository together with its
release run. The release run is ``make -k signoff`` in a clean clone of the
commit, with ``build/`` as an empty folder. It builds both levels from the
RTL to GDS and the hand-off views, signs off each level, runs every check of
the project's own and writes the generated documents. ``signoff run
--release`` then checks the engine's release bars on the same build. A level
is signed off only where sign-off reports SIGNOFF PASS. Figures that rest on
the SRAMs' typical-only views (their read paths' slack, power and IR drop)
are estimates. Every run named here is listed in the Wapiti-TSE run records,
section 1.

The releases and the verdicts of their release runs are listed below. The
number in parentheses is the count of checks passed, and make exits 2 where
one of the project's own checks fails.

======= =========== ======= =============== ============ ============================== ==============
Release Commit      ``clk`` Release run     tse_engine   tse_top                        Time, exit
======= =========== ======= =============== ============ ============================== ==============
1.8     ``2b13e03`` 10 ns   release-2b13e03 PASS (29)    OPEN (31) on the die area      68 min, 2
1.7     ``5a3617d`` 10 ns   release-5a3617d OPEN (28) on OPEN (29) on the bench item,   71 min, 2
                                            the bench    the die area and the engine
                                            item         report
1.6     ``db1343d`` 10 ns   release-db1343d PASS (29)    OPEN (31) on the die area      57 min, 2
1.5     ``4213a27`` 10 ns   release-4213a27 PASS (29)    OPEN (31) on the die area      66 min, 2
1.4     ``53d512b`` 10 ns   release-53d512b PASS (29)    OPEN (31) on the die area      54 min, 2
1.3     ``d2ca59e`` 12 ns   release-d2ca59e PASS (29)    OPEN (31), revision OPEN (32), 89 min, 2
                                                         both on the die area
1.2     ``26ede2e`` 12 ns   release-26ede2e PASS (29)    OPEN (31) on the die area      51 min, 2
1.1     ``2e22f19`` 12 ns   release-2e22f19 PASS (29)    OPEN (30) on mutants and the   89 min, 2
                                                         die area, ECO OPEN (32) on
                                                         the die area and rerouted nets
1.0     ``9f43d8c`` 12 ns   release-9f43d8c PASS (29)    OPEN (30) on mutants and the   30 min, 0
                                                         die area
======= =========== ======= =============== ============ ============================== ==============

The engine passed the release bars of ``signoff run --release`` in releases
1.0 to 1.6 (runs engine-release-5 to engine-release-11). In release 1.7 it
failed them on the locked bench's binds alone (run engine-release-12), and
in release 1.8, whose bench has no binds, it passes them again (run
engine-release-13). The ECOs of releases
1.1 and 1.3 and their scripts stand at their commits. They were retired from
the releases after them, whose RTL holds their changes. Release 1.3 is the
last release at 12 ns and stays buildable at its commit.

2 Release 1.8
=============

Release 1.8 is commit ``2b13e03``. It takes the top's registers that load
only with a read or a commit off the free-running clock, so that the idle power holds its limit
with ``clk`` at 12 ns as well as at 10 ns, and lays out the top again in the
same outline. The engine is that of release 1.7,
and its layout repeats exactly. It takes in the findings R51 to R53 of the
Wapiti-TSE design review.

2.1 Changes
-----------

- Each engine's crossbar sample register has a clock gate that a read or
  the reset opens, each bank output register a gate that a flop opens at
  the edge after a read of its macro, and the dispatcher's write addresses
  and data run on the receive buffer clock (R53). ``make signoff`` runs the
  idle check at 12 ns (``idle-power-slow``) beside the one at 10 ns.
- The locked top-level testbench no longer binds a memory write check into
  the SRAM models, so sign-off's design check passes its bench items at
  both levels. ``tb/tse_memory_write_check.sv`` is gone from the tree and
  every bench list (R51).
- The interface specification, section 5.3, gives the delay of ``DONE`` for
  each segment of the search with 61 to 63 hits, and the design
  specification, section 5.2, the four cycles that the commit point spends
  on each segment besides its hits (R52).
- The top's clock script hangs register gates of at most 60 registers on
  their side's distribution like a tap, and every routing stage holds the
  trunk nets to met3-met5 and to 1.15 times the spanning tree of their pins
  plus 20 um (Wapiti-TSE run records, section 2.32).

2.2 Release run
---------------

The figures of both levels in the release run are listed below against
release 1.7. Power is the idle-power check's at tt on the workload windows
and sign-off's on the whole workload.

=============================== ================ ================
Figure                          release-5a3617d  release-2b13e03
=============================== ================ ================
top, idle over full load, 10 ns 13.41%           10.87%
top, idle over full load, 12 ns 15.56%           12.64%
top, full load at 10 ns         105.213 mW       105.549 mW
top, sign-off power             104.96 mW        104.19 mW
engine, setup and hold          +0.349, +0.130   +0.349, +0.130
top, setup and hold             +0.087, +0.132   +0.141, +0.140
flat, setup at 10 and 12 ns     +0.098, +2.098   +0.140, +2.140
worst clock pin slew, top       0.207 ns         0.208 ns
top cells after synthesis       9,640            9,531
=============================== ================ ================

The release run of ``2b13e03`` took 68 minutes. ``tse_engine`` is SIGNOFF
PASS with 29 checks passed and passes ``signoff run --release`` (run
engine-release-13). ``tse_top`` is SIGNOFF OPEN with 31 checks passed, on
the die area alone. The idle check passes at 10 and at 12 ns. Every own
check passes but the proofs of the top's surviving mutants, which prove 1
of the four: 12 and 94 end in counterexamples on their scopes, and 92,
proved in 883 s on the same draw in run top-idle-5, stayed undecided at
1,200 s while CI ran beside the release run. So make exits 2. CI passed on
``2b13e03`` in 21 minutes.

3 Release 1.7
=============

Release 1.7 is commit ``5a3617d``. It mends two defects of release 1.6 in the
RTL and lays out both levels again in the same outlines, with the engine's
pins in the same places. It takes in the findings R50 to R52 of the
Wapiti-TSE design review.

3.1 Changes
-----------

- Hits early in consecutive segments no longer throttle the link (R50).
  The engine's hit queue holds 80 entries of 10 bits, with bits 31:8 of the
  end states in an end store of four, and pauses with fewer than 16 entries
  free or three end states queued. A segment with fewer than 64 hits thus
  never pauses its engine while it waits for its confirmation. The locked
  bench's ``test=hit_bursts`` now runs at the top, and the extra bench
  ``tests/hit_bound`` runs 63 hits early, late and spread.
- ``rst_n`` leaves the index banks and the checkpoint table as the last
  write left them (R51). The dispatcher's write and read enables,
  addresses and data of their ports have no reset and change only at
  ``clk`` edges. The locked bench's memory write check watches every write
  input of those macros.
- The interface specification states the link-rate bound in section 4.2,
  the same condition for the DONE rule of section 5.3 and its delay of up
  to three edges with 61 to 63 hits in the last segment (R52), and what
  ``rst_n`` leaves in the memories in section 2. It also states eight points
  that it left open: the count of ``REPLAY_COUNT`` and the ``REPLAY`` bit,
  the wrap of a level 3 advance, the fall of ``STATUS.RUNNING``, one
  interrupt latency for every bit, ``trace_ready`` at the start of a search,
  bits 31:8 of a hit entry and the limit of ``START_SEGMENT`` plus
  ``SEGMENT_COUNT``. The test port map says at which edge
  ``test_bist_done`` changes.
- The layout flow gives each crossing of the engine row its own met4 lane
  clear of the supply straps, routes the top's upper clock nets from met3,
  keeps each engine group gate to three driver buffers, bounds downsizing by
  each level's own slew limit, and gives gap repeaters to every net over 90%
  of the slew limit (Wapiti-TSE run records, section 2.30).
- The top's bench keeps twelve runs, the most that sign-off allows, and runs
  the locked bench's second random seed as an extra bench.

3.2 Release run
---------------

The figures of both levels in the release run are listed below against
release 1.6. Power is the idle-power check's at tt on the workload windows
and sign-off's on the whole workload.

=============================== ================ ================
Figure                          release-db1343d  release-5a3617d
=============================== ================ ================
hit_bursts, refused beats       2,069            0
engine, setup and hold          +0.482, +0.131   +0.349, +0.130
top, setup and hold             +0.268, +0.077   +0.087, +0.132
flat, setup at 10 and 12 ns     +0.265, +2.281   +0.098, +2.098
engine, full load               16.940 mW        15.563 mW
top, full load                  112.033 mW       105.213 mW
top, idle over full load        12.78%           13.41%
worst clock pin slew, top       0.226 ns         0.207 ns
engine cells after synthesis    16,691           14,677
=============================== ================ ================

The release run of ``5a3617d`` took 71 minutes. ``tse_engine`` is SIGNOFF
OPEN with 28 checks passed and ``tse_top`` SIGNOFF OPEN with 29, both on the
locked bench's two binds of its memory write check into the SRAM models,
which sign-off's design check counts as reaching inside the design. The top
is also open on the die area and on the engine's open report. ``signoff run
--release`` fails on the engine for the same bench item (run
engine-release-12). Every own check passes but the proof of the top's
surviving mutant 92, which stays undecided, so make exits 2. The idle check
at 12 ns, run afterwards on the same build, finds the top's idle at 15.56%
of full load, over the 15% limit (R53), against 13.41% at 10 ns. CI on
``5a3617d`` stopped at the engine's equivalence job, which now starts from
a reset, and passed on ``c87280a`` in 20 minutes.

4 Release 1.6
=============

Release 1.6 is commit ``db1343d``, the design at 100 MHz with its power
taken down at the same function, period and outline. Both levels were laid
out again. It takes in the findings R45 to R49 of the Wapiti-TSE design
review and closes R43.

4.1 Changes
-----------

- A power breakdown of release 1.5 split both levels' power by category,
  unit and register group (``make power-breakdown``, Wapiti-TSE run
  records, section 2.25). Clocking took 86% of the engine's 36.351 mW at
  full load, and the configuration registers alone 20.4 mW, though no
  search writes them.
- Each comparator's configuration registers and the sequencer settings now
  run behind a clock gate of their own, opened by their decoded write, in
  reset and in shift (R45). Their trees are built by the clock script and
  balanced against the root-level registers (R48, run records, section
  2.26).
- At the top, the BIST controller, the trace writer's link registers and
  the bank control's pass context registers run behind gates that open only
  in BIST mode or while a search runs (R46). Without the last two the
  top's idle ratio was predicted at 18.5% (R49).
- Both levels' constraints hold every clock network pin to 0.22 ns, derived
  from the clock cells' Liberty (Wapiti-TSE design specification, section
  8.5). The top's trunk is built from repeaters to that limit (run records,
  section 2.28), and ``make clock-slew`` checks every clock pin in every
  mode at every corner (R43).
- A downsizing stage after routing sizes cells down on paths with slack
  (run records, section 2.27). It saved 0.8% of the engine's cell area and
  0.4% of its power, and kept no smaller cell at the top.
- The own mutant proofs model nested clock gates (R47). The top's draw on
  the new RTL has three survivors, 1, 14 and 93, all proved. Mutant 13 is
  no longer drawn.
- The engine's pins keep their places of release 1.5 from a generated
  table, so the top's floorplan stays.

4.2 Release run
---------------

The power of both levels in the idle-power check (tt, workload windows at
10 ns) and in sign-off is listed below against release 1.5.

=============================== ================ ================
Figure                          release-4213a27  release-db1343d
=============================== ================ ================
engine, full load               36.351 mW        16.940 mW
engine, idle over full load     0.19%            0.50%
top, full load                  188.596 mW       112.033 mW
top, idle                       20.240 mW        14.318 mW
top, idle over full load        10.73%           12.78%
engine, sign-off power          20.895 mW        9.689 mW
top, sign-off power             156.1 mW         108.96 mW
=============================== ================ ================

The release run of ``db1343d`` took 57 minutes. ``tse_engine`` is SIGNOFF
PASS with 29 checks, and ``signoff run --release`` passes on the same build
(run engine-release-11). ``tse_top`` is SIGNOFF OPEN with 31 checks passed, on
the die area alone. CI passed on ``db1343d`` in 15 minutes. Three of the
project's own checks fail, so make exits 2, and ``signoff/pending`` lists each.

- ``make clock-slew`` finds index bank 0's tree at 0.226 ns at ss at two pins
  against the limit of 0.22 ns. Every other clock pin of both levels meets
  it, the engine's worst at 0.209 ns.
- The floorplan check finds spare cluster 14 with one spare flop, where the
  plan allows none or two. Placement removed its twin, which had no register
  on its clock port's nets within 100 um.
- ``make mutant-proofs`` proves 1, 14 and 94 of the top's four survivors.
  Survivor 92, the BIST controller's gate enable stuck on, stays undecided at
  1,200 s. The draw moved with the BIST gate's registered state, which came
  after the draw that the proofs were first run on.

Flat timing passes in every mode at ss and ff, with setup +0.265 ns and hold
+0.055 ns at 10 ns, and setup +2.281 ns at 12 ns. The idle-power check, the
BIST, scan, four-state, random-start and BIST exit checks pass. Excerpts are
in ``runs/release-db1343d.txt`` and ``runs/release-db1343d-engine-release.txt``.

5 Release 1.5
=============

Release 1.5 is commit ``4213a27``, the design at 100 MHz. It is the layout
of release 1.4, built again from the same RTL. It takes up the top's two open
mutant survivors with the project's own proofs, times the layout at 12 ns in
the release run, and takes in the findings R41 to R44 of the Wapiti-TSE
design review.

5.1 Changes
-----------

- Mutant 14, the checkpoint table's clock enable stuck on, is proved. Its
  proof had left the BIST's compare of the table data to the last step,
  which did not end in 20 minutes. The BIST's mismatch register is now a
  proved and merged point, and the proof takes 23.2 s in run mutant-14-1
  and 20.9 s in the release run (Wapiti-TSE run records, section 2.22).
- Mutant 13, engine 2's root clock gate always on, is split into two halves
  by the own proofs' new guarantees. These are rules that the unmodified top
  is proved to keep on an engine's inputs with the engines cut (Wapiti-TSE
  run records, section 2.23). The engine half is proved under three rules on
  the engine's inputs. At the top the configuration window is proved, and
  the segment start rule and the drain rule stay undecided at 20 minutes, so
  the mutant stays listed in ``signoff/pending``. No trace shows the top
  breaking either rule.
- The drain rule, which the design kept but the specification did not
  state, is now stated in the Wapiti-TSE interface specification, section
  7.3, with the start rule and the configuration window.
- ``make flat-timing-period`` times the routed pair with ``clk`` at 12 ns,
  and the release run includes it. Flat timing now reports the crossings
  between ``clk`` and ``host_clk`` with their bounds.
- The README gives the starting utilization at the floorplan stage and as
  placed, and lists the slew of the top's clock trunk as a known weakness.

5.2 Release run
---------------

The release run, release-4213a27, was ``make -k signoff`` with four threads
in a clean clone, 66 minutes from 13:44 UTC on 2026-12-26. Both levels'
finished DEFs and netlists, and every hand-off view but the GDS files, equal
those of release-53d512b byte for byte. ``tse_engine`` is SIGNOFF PASS with 29
checks, and ``signoff run --release`` passes with nothing open (run
engine-release-10). ``tse_top`` is SIGNOFF OPEN with 31 checks passed, on the
die area alone, so the design is not signed off. make exited 2 only because
the own proof of mutant 13 fails.

The top's die is 5.116 mm2 against the goal of 4.4 mm2, which four
arrangements of the top floorplan missed (Wapiti-TSE design specification,
section 10.5). The north macro row alone needs a die of 4.72 mm2, and the
channels that the buses need set the rest (Wapiti-TSE design specification,
section 10.6). For the same reason the top's starting utilization is 18.7%
of its placeable area against 45%, which ``signoff/pending`` lists too.
Every release so far was open on the same goal.

The project's own checks that passed are the hand-off SDC of every mode read
stand-alone, scan shift through all 40 chains, BIST on the routed netlists,
the four-state reset check, idle power, flat timing of both levels in every
mode with every port budget met and the crossings reported, flat timing with
``clk`` at 12 ns, clock insertion and skew with the half-cycle SRAM reads and
the engines' reset stages, SRAM input slew, the floorplan check with the
spare plan, and the supply feed points. Mutants 1, 14, 20 and 93 are proved,
and mutant 13 is not.

The figures of release 1.5 that differ from those of release 1.4 are listed
below, each from its release run.

=============================== ======================== ========================
Figure                          release-53d512b (1.4)    release-4213a27 (1.5)
=============================== ======================== ========================
flat timing at 12 ns            not run                  setup +2.427 ns, hold
                                                         +0.131 ns, every mode
half-cycle reads at 12 ns       not run                  +4.313 ns (estimate)
crossings in flat timing        not reported             +7.086 ns at 10 ns,
                                                         +9.086 ns at 12 ns (ss),
                                                         against bounds of one
                                                         period
mutant proofs                   3 of 5 (1, 20, 93)       4 of 5 (1, 14, 20, 93)
mutant 14                       undecided, 1,217.6 s     proved, 20.9 s
mutant 13                       counterexample at        engine half proved, top
                                engine scope, 41.8 s     half undecided for two
                                                         of three rules
run time                        54 min                   66 min
=============================== ======================== ========================

Every other figure is that of release 1.4 (section 4.2). The floorplan check
read the starting utilization on the release build at the floorplan stage
(``make check-floorplan-LEVEL CHECK_STAGE=floorplan``) and as placed. The
engine is at 50.1% and 53.0%, the top at 13.8% and 18.7%.

What was not checked is listed below.

- Neither level's sign-off ran at 12 ns.
- The top's trunk slew, 0.695 ns at ss at the far end of
  ``clock_north_west``, was read once on release-53d512b and is read by no
  check.
- No check counts the two bank output registers that stand outside their
  regions.

6 Release 1.4
=============

Release 1.4 is commit ``53d512b``, the 100 MHz grade of the release 1.3
function for the DDR3-800 memory controller, whose quarter-rate user clock
is 100 MHz (Wapiti-TSE design specification, section 10.9). Both levels
were laid out afresh at 10 ns.

6.1 Changes
-----------

- The testbench is now locked with the specification's limits. It is the
  bench of release 1.3, with the ``REPLAY`` interrupt and ``ID`` 0x5453_4502,
  which are now in ``rtl/``. The metal revision of release 1.3 was retired
  from main and stays buildable at its commit.
- Both levels' constraints take the main period from one setting
  (``CLK_PERIOD``, from the design descriptions), and the crossing and
  reset-pin bounds and the engine's port budgets follow it. The engine's
  budgets were set from release 1.3's routed figures before the first 10 ns
  run (Wapiti-TSE design specification, section 9.1).
- The 10 ns trial showed the engine meeting 10 ns unchanged and two late
  valids at the top that enabled wide data registers. Both data registers
  now load in every cycle, which removed a port budget miss and 1,176 cells
  (Wapiti-TSE run records, section 2.17). No pipeline stage was added.
- The top's clock is a trunk that the clock script builds from the
  floorplan, with the tree builder used only below its taps, and a balance
  step that aims every branch at the engines' arrival (Wapiti-TSE design
  specification, section 8.4, and run records, section 2.18).
- The spare plan was derived again at 10 ns, with the weak base drivers of
  the routed netlists and dense clusters around the register block, where
  function changes land (Wapiti-TSE design specification, section 10.7).
- The regions that hold each bank's output registers beside its read face
  had lost their members to the scan swap since release 1.0. They are made
  after the swap now (Wapiti-TSE run records, section 2.19).
- A review of the plan's changes found eleven faults, R30 to R40 of the
  Wapiti-TSE design review, each with its fix and covering run.

6.2 Release run
---------------

The release run, release-53d512b, built both levels from the RTL at 10 ns in
a clean clone in 54 minutes and gave the same layouts as main-10ns-7, DEF for
DEF. ``tse_engine`` is SIGNOFF PASS with 29 checks and passes the release bars
(run engine-release-9). ``tse_top`` is SIGNOFF OPEN with 31 checks passed, on
the die area alone. The own checks passed but the proofs of the top's
surviving mutants, of which 3 of 5 were proved. Its main figures are listed
below, from sign-off for slack, cells, area, power and IR drop, and from the
project's checks for flat timing, clock insertion, the idle ratio and the
port budgets (Wapiti-TSE run records, section 2.20).

=================================== =========================================
Figure                              release-53d512b
=================================== =========================================
engine setup, hold                  +0.790, +0.085 ns
top setup, hold (func, bist)        +0.431, +0.130 ns
flat setup, hold                    +0.427, +0.131 ns
flat shift setup, ss                +3.901 ns
worst half-cycle read, setup        +3.313 ns (estimate)
``clk`` insertion at ss             top registers 4.647 ns, engines 4.461 to
                                    4.622 ns, SRAM pins 4.516 ns
synthesized cells, engine and top   15,201 and 9,720
cell area, engine and top           233,624 and 219,738 um2
power, engine and top (tt)          20.9 and 156.1 mW
idle over full load, engine, top    0.19%, 10.73%
static IR drop, top                 0.361% (estimate)
smallest engine port margin         0.518 ns (scan inputs)
smallest top link margin            0.666 ns (link inputs)
spare clusters, engine and top      8 and 68
=================================== =========================================

The engine met 10 ns with the RTL of release 1.3. Its cells grew by
2,018 um2, beyond the 780 um2 of its area budget, as a denser core in the
same die (53.0% of its core as placed). The balance step of the top's clock
waits on the slowest top branch, so the engines are delayed by one or two
delay cells each. The 12 ns implementation of release 1.3 was not rebuilt.

7 Release 1.3
=============

Release 1.3 is commit ``d2ca59e``. It changes the routed release 1.2 top in
the metal layers alone, as a chip would be changed once its base layers are
made (Wapiti-TSE design specification, section 10.8).

7.1 Changes
-----------

- The change request gives ``INTERRUPT_STATUS`` and ``INTERRUPT_ENABLE`` a
  bit 4, ``REPLAY``, set by each replay that ``REPLAY_COUNT`` counts, and
  ``ID`` 0x5453_4502. The RTL, model and bench changes are patches in
  ``eco/``, and the bench tests the bit from the Wapiti-TSE interface
  specification.
- At its commit, ``make eco`` synthesizes the patched copy, compares it with
  the base synthesis by function, rebuilds each changed register input over
  nets of the routed top and maps that patch onto the spare gate masters. The
  connection stage picks each gate's spare by query within the reach, takes
  the spare flops on the register block's clock leaves with its reset, and
  touches no net whose release 1.2 wiring reaches via3 or above. The 40
  touched nets are routed on met1 to met3 in a scratch session that holds
  every other net as fixed wiring, and their wiring is spliced into the DEF
  and compared with the start.
- The patch uses 13 NAND2, 6 inverters, a MUX2 and 2 flops in four clusters.
  The spares left, by cluster and kind, are in the Wapiti-TSE design
  specification, section 10.8, and the Wapiti-TSE integration notes.

7.2 Release run
---------------

The release run, release-d2ca59e, rebuilt release 1.2 and the revision
(``tse_top_eco``) in a clean clone in 89 minutes. ``tse_engine`` is SIGNOFF
PASS with 29 checks (run engine-release-8), and ``tse_top`` (31) and
``tse_top_eco`` (32) are SIGNOFF OPEN on the die area alone. The own checks of
both tops passed but the proofs of their surviving mutants, 3 of 5 each. A
first release run, release-4efa940, gave the same verdicts but wrote the
hand-off documents from the base top last, which ``d2ca59e`` corrects.

Against release 1.2 only the register map and the masks li1 to met3 of the
top change. The revision's figures against those of release 1.2 are listed
below, from the same release run (Wapiti-TSE run records, section 2.16).

=================================== ===================== =====================
Figure                              Release 1.2           Release 1.3
=================================== ===================== =====================
top setup, func, ss                 +1.447 ns             +1.447 ns
top setup, shift, ss                +4.868 ns             +4.800 ns
top hold, ff                        +0.130 ns             +0.130 ns
nets rerouted                                             40
cells added, removed, moved,                              0
resized
=================================== ===================== =====================

The paths through the spares have +2.326 ns of setup and +0.378 ns of hold
slack in the flow's timing of the extracted layout (run metal-3).

.. image:: ../runs/tse_top_eco_cells.png
   :width: 500
   :alt: The register block of the release 1.3 top with its spares in use and rerouted wires

The picture shows the spares in use filled in red and the rerouted nets in
cyan (``make picture-tse_top_eco`` at its commit). The Wapiti-TSE run
records, section 2.16, give the runs that set the method, the figures
before and after, and what failed or went unchecked.

8 Release 1.2
=============

Release 1.2 is commit ``26ede2e``. It takes the ``HIT`` interrupt of release
1.1 into ``rtl/`` and the bench, with the ``DONE`` timing test that the
formal search for mutant 9 gave. It adds spare cells to both levels and takes
in three findings of the review of release 1.1 (Wapiti-TSE design review, R27
to R29). Both levels were laid out again in the outlines of release 1.0.

8.1 Changes
-----------

- Spare cells are placed in clusters of 14 gates (NAND2, NOR2, inverters,
  MUX2, AOI, OAI, a buffer), two scan flops and a tie cell, fixed after the
  first placement, 8 in the engine and 48 at the top, so that no row site
  lies farther than 310 um from one. The count, the mix and the reach are derived in the
  Wapiti-TSE design specification, section 10.7. Spare flops stand only in
  clusters within reach of a register of their clock, so that each adds a
  leaf to the tree and no branch, and they are on the scan chains.
- The engine's reset stage is clocked through an always open gate of the root
  gate's cell, so that its clock tracks the root gate's across corners.
- Every engine checks in simulation that a segment start finds its root gate
  open for at least 64 cycles.

8.2 Release run
---------------

The release run, release-26ede2e, was ``make -k signoff`` in a clean clone
(51 minutes). It gave ``tse_engine`` SIGNOFF PASS with 29 checks (run
engine-release-7) and ``tse_top`` SIGNOFF OPEN with 31 checks passed, on the
die area alone. The own checks passed but the proofs of the top's five
surviving mutants, which proved 1, 20 and 93, ended in a counterexample for 13
at engine scope and left 14 undecided at 20 minutes. The new draw of the
top's mutants catches 26 of 30 and 19 of 20. Its main figures are listed
below (Wapiti-TSE run records, section 2.15).

=================================== =====================================
Figure                              release-26ede2e
=================================== =====================================
engine setup, hold                  +0.972, +0.076 ns
top setup, hold                     +1.447, +0.130 ns
flat setup, hold                    +0.972, +0.112 ns
utilization as placed               engine 52.6%, top 18.6%
idle power, top and engine          10.14%, 0.21%
static IR drop, engine and top      0.008%, 0.32% (estimate)
worst half-cycle SRAM read, setup   +2.127 ns (estimate)
spare clusters, farthest site       engine 8, 300.5 um, top 48, 295.4 um
=================================== =====================================

.. image:: ../runs/tse_top_spares.png
   :width: 600
   :alt: Release 1.2 top with its 48 spare clusters framed in yellow

The top's clusters are framed in yellow, with the diamond of each cluster's
310 um reach in blue (``make picture-spares``, release run of ``26ede2e``).
The Wapiti-TSE run records, section 2.15, give the engine's picture, the
trial runs that set the plan, and the figures before and after.

9 Release 1.1
=============

Release 1.1 is commit ``2e22f19``. It added the ``HIT`` bit to
``INTERRUPT_STATUS`` and ``INTERRUPT_ENABLE`` as a functional ECO on the
routed top of release 1.0, with 40 cells. The RTL and bench changes are
patches applied to a copy, and the ECO has a sign-off configuration of its
own, ``tse_top_eco``, with a ``[frozen]`` table (Wapiti-TSE run records,
section 2.13).

The release run, release-2e22f19, built release 1.0, the ECO and both tops'
checks in 89 minutes. It gave ``tse_engine`` SIGNOFF PASS with 29 checks (run
engine-release-6), ``tse_top_eco`` SIGNOFF OPEN on the die area and on its own
goal of 100 rerouted nets (131), and the frozen top of release 1.0 SIGNOFF
OPEN on mutants and the die area. The own checks passed but the proofs of the
surviving mutants, 3 of 6 and 3 of 5 (Wapiti-TSE run records, section
2.14). The router moved the wires of 45 nets that the ECO did not touch,
neighbours of the new cells whose pins it could not reach past them.

The ECO's sign-off figures (run signoff-eco-2) against those of the top's
sign-off run of release 1.0 are listed below.

===================== =========== ===========
Figure                Release 1.0 Release 1.1
===================== =========== ===========
setup, func, ss (ns)       +1.312      +1.312
setup, shift, ss (ns)      +4.926      +4.922
hold, func, ff (ns)        +0.138      +0.138
power (mW)                 135.40      135.41
cells added                                40
nets rerouted                             131
===================== =========== ===========

10 Release 1.0
==============

Release 1.0 is commit ``9f43d8c``, both levels from RTL freeze at 12 ns. Its
release run, release-9f43d8c, was ``make -k signoff`` with four threads in a
clean clone, started at 13:17 UTC on 2026-12-25 and finished after 30 minutes
with exit 0. It rebuilt both levels from the RTL to GDS, signed them off
(``tse_engine`` PASS, ``tse_top`` OPEN on mutants and the die area), ran every
check of the project's own and wrote the generated documents of that release.
``signoff run --release`` then passed ``tse_engine`` (run engine-release-5).

The figures of the release run are listed below.

=================================== =====================================
Figure                              release-9f43d8c
=================================== =====================================
engine setup, hold                  +1.342, +0.075 ns
top setup, hold                     +1.312, +0.138 ns
flat setup, hold                    +1.311, +0.138 ns
utilization as placed               engine 52.3%, top 17.3%
=================================== =====================================
