.. ----------------------------------------------------------------------
.. index.rst              Table and records of the design runs
.. ----------------------------------------------------------------------

==========================
Wapiti-TSE run records
==========================

1 Runs
======

The runs are listed below by level, each level in the order of its runs. A
sign-off run carries the name of its report excerpts in this folder (for
example ``engine-1-timing.txt``), and a flow run is named by its level and its
order. Setup is the worst slack at ss, 1.60 V, 100 C and hold the worst slack
at ff, both in ns. A flow run gives the figures of the flow's own report after
its last stage, and a sign-off run those of sign-off. TNS is 0 wherever the
worst slack is positive. A dash marks a stage that the run did not reach, and
"n/r" a figure that was not recorded.

The top's utilization is its cell area over its placeable rows, as the
floorplan check measures it. Sign-off's own figure counts the macros and taps
with the cells, and gives 64.15% for the top and 55.48% for the engine. Every
timing figure of the top rests on the typical SRAM views, and its power and IR
drop on the power taken for the SRAMs, so they are estimates.

.. list-table::
   :header-rows: 1
   :widths: 14 6 14 7 7 7 12 6 11 16

   * - Run
     - Level
     - Stage reached
     - Setup
     - TNS
     - Hold
     - Global route overflow
     - Router DRC
     - Area or utilization
     - Result
   * - engine-synthesis
     - engine
     - synthesis, 8, 12, 14 and 16 comparators
     - +0.01 to +0.50 (estimate)
     - 0
     - ``-``
     - ``-``
     - ``-``
     - 10,281 to 14,972 cells
     - pass, 16 comparators chosen (section 2.1)
   * - engine-layout-0
     - engine
     - sign-off of timing, layout, logic and decks
     - +1.639
     - 0
     - +0.082
     - 3 edges over the router's adjusted capacity
     - 0
     - 55.4%, 598.46 um x 739.22 um
     - pass, 21 of 21 checks
   * - engine-layout-1
     - engine
     - finish
     - +1.23
     - 0
     - +0.19
     - n/r
     - n/r
     - 524 um x 845 um
     - pass, context pins south (section 2.2)
   * - engine-layout-2
     - engine
     - finish, constraints loaded after the clock tree
     - +1.168
     - 0
     - +0.089
     - n/r
     - n/r
     - 524 um x 845 um
     - pass
   * - engine-layout-3
     - engine
     - finish
     - +0.834
     - 0
     - +0.084
     - 0
     - 0
     - 55.5%, 571.32 um x 774.64 um
     - pass (section 2.5)
   * - engine-1, engine-2, engine-3
     - engine
     - sign-off of timing, layout, logic and decks
     - +1.086
     - 0
     - +0.078
     - 0
     - 0
     - 55.5%, 15,132 cells
     - pass, 21 of 21 checks
   * - engine-release-1
     - engine
     - full sign-off (``make signoff``)
     - +1.086
     - 0
     - +0.078
     - n/r
     - 0
     - 15,132 cells
     - fail, gate simulation 0 of 24, mutants 70% (section 2.8)
   * - engine-release-2
     - engine
     - full sign-off (``make signoff``)
     - +1.038
     - 0
     - +0.091
     - n/r
     - 0
     - 15,045 cells
     - fail, mutants 70% and no sign-off record, gate simulation 24 of 24
   * - top-trial-north
     - top
     - routed, sign-off of timing
     - -0.472
     - -13.36
     - +0.108
     - 2,250 edges
     - n/r
     - n/r
     - fail, setup and 86 slew pins (section 2.2)
   * - top-trial-south
     - top
     - routed, sign-off of timing
     - +1.276
     - 0
     - +0.081
     - 204 edges
     - n/r
     - n/r
     - pass, 8 of 8 timing checks (section 2.2)
   * - top-layout-0
     - top
     - global route
     - ``-``
     - ``-``
     - ``-``
     - failed, 578 nets on 326 tracks
     - ``-``
     - n/r, die 2851.5 um x 1901.3 um
     - fail (section 2.3)
   * - top-layout-1
     - top
     - detailed route
     - n/r
     - n/r
     - n/r
     - n/r
     - 0
     - n/r, die 3153.8 um x 2102.6 um
     - fail, 1 antenna violation (section 2.4)
   * - top-layout-2
     - top
     - finish
     - +1.69
     - 0
     - +0.125
     - n/r
     - 0
     - n/r, die 3153.8 um x 2102.6 um
     - pass (section 2.5)
   * - top-layout-3
     - top
     - finish
     - +2.191
     - 0
     - +0.143
     - n/r
     - 0
     - 8.7%, die 3047.50 um x 2031.84 um
     - pass, utilization target missed (section 2.5)
   * - top-1
     - top
     - sign-off of timing, layout and logic
     - +2.228
     - 0
     - +0.143
     - n/r
     - 0
     - 8.7%
     - fail, antenna (section 2.6)
   * - top-2
     - top
     - sign-off of timing, layout and logic
     - +2.227
     - 0
     - +0.145
     - n/r
     - 0
     - 8.7%
     - pass, 20 of 20 checks
   * - top-3
     - top
     - sign-off of decks
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - fail, LVS cells differ, DRC stopped (section 2.7)
   * - top-4
     - top
     - sign-off of decks
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - fail, DRC passed, LVS of the engine's inside not vouched for
       (section 2.7)
   * - top-5
     - top
     - sign-off of timing, layout and logic
     - +2.227
     - 0
     - +0.145
     - 0, with 2,882 edges over the adjusted capacity
     - 0
     - 8.7%
     - pass, 20 of 20 checks
   * - top-6
     - top
     - sign-off of decks
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - pass, DRC 3 of 3 and LVS 12 of 12
   * - release-e3e441b
     - both
     - ``make -k signoff`` in a clean clone, GDS and every check
     - engine +1.038, top +1.653, flat +1.037
     - 0
     - engine +0.091, top +0.147, flat +0.147
     - n/r
     - 0
     - engine 55.6% (sign-off), top 8.7% (floorplan check)
     - engine SIGNOFF PASS; top SIGNOFF OPEN on mutants (24 of 30); own checks pass
   * - release-9578d3c
     - both
     - ``make -k signoff`` in a clean clone, GDS and every check, exit 0
     - engine +1.038, top +1.653, flat +1.037
     - 0
     - engine +0.091, top +0.147, flat +0.147
     - n/r
     - 0
     - engine 52.2%, top 8.6% (floorplan check)
     - engine SIGNOFF PASS; top SIGNOFF OPEN on mutants (24 of 30), faults pass; own checks pass
   * - trial-rows-1
     - top
     - detailed route, compact rows, channels 98 and 166 um
     - +1.537
     - 0
     - +0.127
     - 0, with 9,112 edges over the adjusted capacity
     - 0
     - 14.3%, 5.253 mm2
     - pass; dispatcher channel crowded at its middle (section 2.9)
   * - trial-rows-2
     - top
     - global route, channels 41 and 112 um
     - ``-``
     - ``-``
     - ``-``
     - failed: 796 nets across 571 tracks
     - ``-``
     - 21.7%, 4.805 mm2
     - fail, dispatcher channel and the middle engine gap
   * - trial-rows-3
     - top
     - global route, channels 40 and 224 um
     - ``-``
     - ``-``
     - ``-``
     - failed in the crossbar channel
     - ``-``
     - 14.2%, 5.253 mm2
     - fail, crossbar channel too narrow
   * - trial-rows-4
     - top
     - detailed route, channels 94 and 227 um
     - +1.443
     - 0
     - n/r
     - 0, with 5,391 edges over the adjusted capacity
     - 0
     - 12.2%, 5.484 mm2
     - pass
   * - trial-rows-5
     - top
     - detailed route, channels 73 and 152 um
     - +1.224
     - 0
     - +0.142
     - 0, with 9,638 edges over the adjusted capacity
     - 0
     - 16.1%, 5.101 mm2
     - pass; its crossings size the channels (section 2.9)
   * - trial-rows-6
     - top
     - detailed route, channels 61 and 142 um
     - +0.450
     - 0
     - +0.113
     - 0, up to 149% of the adjusted capacity locally
     - 0
     - 17.2%, 5.011 mm2
     - pass, but 0.8 ns of setup lost to detours
   * - trial-centre
     - top
     - global route, centre column
     - +1.006 (global route)
     - 0
     - n/r
     - 0, with 399 edges over the adjusted capacity
     - ``-``
     - 10.2%, 5.800 mm2
     - pass, larger die
   * - trial-north
     - top
     - global route, engines along the north edge
     - +1.760 (global route)
     - 0
     - n/r
     - 0, with 724 edges over the adjusted capacity
     - ``-``
     - 10.9%, 5.610 mm2
     - pass, larger die
   * - engine-7
     - engine
     - flow to GDS, 635.26 um x 695.52 um
     - +1.160
     - 0
     - +0.073
     - 0
     - 0
     - 52.3% (floorplan check)
     - pass (section 2.10)
   * - engine-release-3
     - engine
     - sign-off of engine-7, every check
     - +1.342
     - 0
     - +0.075
     - ``-``
     - 0
     - 0.442 mm2
     - SIGNOFF PASS, 28 checks
   * - top-7
     - top
     - flow to GDS, compact rows, port 1 of every SRAM on a channel
     - +1.182
     - 0
     - +0.142
     - 0, with 6,950 edges over the adjusted capacity
     - 0
     - 17.3% (floorplan check), 5.116 mm2
     - pass, no slew, load or fanout miss
   * - top-release-3
     - top
     - sign-off of top-7, every check
     - +1.312
     - 0
     - +0.138
     - ``-``
     - 0
     - 5.116 mm2
     - SIGNOFF OPEN, 29 checks passed; mutants (25 of 30, tool) and the die-area goal open
   * - release-08451e2
     - both
     - ``make -k signoff`` in a clean clone, GDS and every check, exit 0
     - engine +1.342, top +1.312, flat +1.311
     - 0
     - engine +0.075, top +0.138, flat +0.138
     - 0, with 6,950 edges over the adjusted capacity
     - 0
     - engine 52.3%, top 17.3% (floorplan check)
     - engine SIGNOFF PASS (29); top SIGNOFF OPEN (30 passed) on mutants (tool) and the die-area goal; own checks pass
   * - release-2135d5a
     - both
     - ``make -k signoff`` in a clean clone, GDS, hand-off views and every check, exit 0 in 34 min
     - engine +1.342, top +1.312, flat +1.311
     - 0
     - engine +0.075, top +0.138, flat +0.138
     - 0, with 6,950 edges over the adjusted capacity
     - 0
     - engine 52.3%, top 17.3% (floorplan check)
     - engine SIGNOFF PASS (29); top SIGNOFF OPEN (30 passed) on mutants (tool) and the die-area goal; own checks pass, hand-off SDCs, BIST on the routed netlists and port budgets included (section 2.11)
   * - engine-release-4
     - engine
     - ``signoff run --release`` on the build of release-2135d5a
     - +1.342
     - 0
     - +0.075
     - ``-``
     - 0
     - 0.442 mm2
     - SIGNOFF PASS, 29 checks, release bars passed
   * - release-9f43d8c
     - both
     - ``make -k signoff`` in a clean clone of release 1.0, after the hand-off review (section 2.12), exit 0 in 30 min
     - engine +1.342, top +1.312, flat +1.311
     - 0
     - engine +0.075, top +0.138, flat +0.138
     - 0, with 6,950 edges over the adjusted capacity
     - 0
     - engine 52.3%, top 17.3% (floorplan check)
     - engine SIGNOFF PASS (29); top SIGNOFF OPEN (30 passed) on mutants (tool) and the die-area goal; own checks pass, views timed alone at ss and ff included
   * - engine-release-5
     - engine
     - ``signoff run --release`` on the build of release-9f43d8c
     - +1.342
     - 0
     - +0.075
     - ``-``
     - 0
     - 0.442 mm2
     - SIGNOFF PASS, 29 checks, release bars passed

The overflow counts of the two trials are those recorded at the time, and
the record does not say whether they count the edges over the router's
adjusted capacity (the capacity less the adjustment of each layer) or over
the real capacity. For the final top (top-5) the router reported 2,882 edges
over its adjusted capacity and none over the real capacity.

The static IR drop was 0.23% at the top in top-1, which counted no power
inside the engines, and 0.39% in top-2 and top-5, which counted each engine
at the power of its own run. Both are estimates, since they rest on the 4 mW
and 3 mW taken for the macros. Inside the engine the drop was 0.008%.

2 Records
=========

2.1 Comparator count
--------------------

The comparator count sets the engine's size and leaves its throughput
unchanged, so it was chosen by synthesis alone. The engine was synthesized at
the slow corner with four counts, and synthesis reported the results listed
below. The slack is synthesis's estimate of the laid-out design.

=========== ========== ============ ============ =====================
Comparators Cells      Registers    Area (um2)   Slack estimate (ns)
=========== ========== ============ ============ =====================
8           10,281     2,980        124,115      +0.19
12          12,357     3,664        155,457      +0.50
14          13,723     4,006        170,801      +0.01
16          14,972     4,348        188,622      +0.19
=========== ========== ============ ============ =====================

Every count met the clock. Sixteen comparators come nearest the planned
16,000 cells, so ``COMPARATORS`` was set to 16. The engine as laid out later
gave this line in sign-off (engine-1):

.. code-block:: text

   PASS  size         2 of 2 items passed, 4 s
           note: the design has 15122 of the 32000 cells planned

Only the engine with 16 comparators was laid out. The slack figures of the
other counts are estimates that no layout has checked, and the 14-comparator
engine had 0.01 ns to spare by that estimate.

2.2 Engine context pins
-----------------------

The first trial of the top (top-trial-north) used the first engine outline,
598.46 um x 739.22 um, with the segment context and the configuration ports on
the engine's north face. Sign-off's timing group reported these lines:

.. code-block:: text

   FAIL  electrical   19 of 28 items passed, 65 s
           fail slew/func/ss_100C_1v60: 86 pins over; worst load_slew11371/A 2.149 ns (at most 1), antbuf11484/A 2.029 ns (at most 1)
   FAIL  slack        67 of 69 items passed, 65 s
           fail setup/func/ss_100C_1v60: -0.47207 ns (at least 0), u_dispatcher.head_half_q[0]$_DFFE_PP0P_/Q to u_bank_control.segment_start_state_q[2]$_DFFE_PP0P_/D; 64 of 7173 endpoints miss, by 13.36 ns in all

The segment context comes from the dispatcher and bank control, and the
configuration from the register block, all of which lie south of the engine
row. About 300 nets therefore crossed the engine row through the 30 um gaps
between the engines, and the router overflowed 2,250 global-route edges. The
detours around the crowded gaps lengthened these nets, which gave the slow
slews and the failing paths above. The worst path ends on the start state that
bank control sends to an engine.

The fix moved every engine port but the ``sample_`` group to the south face,
beside the hits, so no engine bus crosses the engine row. The same trial with
the pins moved (top-trial-south) compares with the first as listed below.

================================== =================== ===================
Item                               Pins north          Pins south
================================== =================== ===================
overflowed global-route edges      2,250               204
setup, ss                          -0.472 ns           +1.276 ns
TNS, ss                            -13.36 ns           0
failing setup endpoints            64 of 7,173         0
worst hold, ff                     +0.108 ns           +0.081 ns
slew pins over 1 ns, ss            86                  0
================================== =================== ===================

The engine took a taller outline of 524 um x 845 um with the same change
(engine-layout-1) and still closed. Only sign-off's timing group ran on the
two trials. Their flow reports were overwritten by later runs, so their
router DRC count and utilization are not recorded, and the overflow counts
are those noted when the pins were moved.

2.3 Top channels
----------------

The first floorplan of the top (top-layout-0) sized the crossbar channel at
60 um and the dispatcher channel at 70 um, from an estimate of 160 and 200
east to west nets at about 2.5 tracks per um. Its die was 2851.5 um x
1901.3 um with the 524 um x 845 um engine. Global routing stopped on
congestion. The router found 4% of the die asking for more than detailed
routing can fill, up to 207%, and 578 nets that had to cross the edge from
(1380.0, 455.4) um to (1731.9, 538.2) um, between ``u_engine2`` and
``u_index_bank0``, where it counted 326 tracks.

Cut counts on the placed design showed 450 to 700 nets crossing the
dispatcher channel at the middle of the engine row and about 260 crossing the
crossbar channel. Each engine's south face has 168 signal pins (segment
context 68, configuration 41 shared by all engines, hits 36, and control and
scan), fed from the dispatcher and bank control in the south of the die. The
crossbar channel carries the four 32-bit bank buses past every engine.

The fix derives both widths in the floorplan script by query, from the nets
on the channel's face of the two eastern engines (a shared net once) and the
port 1 read data of the macros that face the channel, over 3.06 east to west
tracks per um at 60% fill. The Wapiti-TSE design specification, section
10.3, gives the derivation. The floorplan script printed this line for the
new widths:

.. code-block:: text

   floorplan: 3.06 east-west tracks per um, crossbar channel 196 nets, 107 um, dispatcher channel 382 nets, 209 um

The two floorplans compare as listed below.

================================== ======================= =======================
Item                               top-layout-0            top-layout-1
================================== ======================= =======================
crossbar channel                   60 um, 160 nets         107 um, 196 nets
                                   estimated               counted
dispatcher channel                 70 um, 200 nets         209 um, 382 nets
                                   estimated               counted
die                                2851.5 um x 1901.3 um   3153.8 um x 2102.6 um
global route                       failed                  completed
detailed route                     not reached             0 DRC, 1 antenna (2.4)
================================== ======================= =======================

Only a 60% fill was tried, so the narrowest channels that route are not known.
The use of each channel's tracks after routing was not measured.

2.4 SRAM input buffers
----------------------

The top with the derived channels (top-layout-1) routed with no DRC marker,
but the flow stopped after detailed routing on one antenna violation, at the
input ``addr0[6]`` of ``u_segment_bank0``:

.. code-block:: text

   route: 1 antenna violations left

The floorplan puts a buffer next to every macro input so that the last
stretch of each input net is short and stays below met5. Global placement had
moved this buffer 700 um east, and repair then added another buffer on the
pin net, so a long net again ended on the macro's small input gate, where no
diode fits inside the halo.

The fix places each of these buffers on the nearest free legal site next to
its pin after the power grid, fixes it there and marks its output net so that
repair leaves it alone. The runs before and after compare as listed below.

================================== =================== ===================
Item                               top-layout-1        top-layout-2
================================== =================== ===================
antenna violations after routing   1                   0
router DRC                         0                   0
setup, ss                          not reached         +1.69 ns
worst hold, ff                     not reached         +0.125 ns
================================== =================== ===================

The delay of the fixed buffers into the macro inputs was judged only by the
later sign-off timing, which rests on the typical SRAM views.

2.5 Engine outline
------------------

With the 524 um x 845 um engine and the derived channels (top-layout-2), the
stack of rows set a die of 3153.8 um x 2102.6 um. The engine row was
narrower than that die, so the west column between the core edge and the
first engine grew to 403 um, most of it unused. The engine
was reshaped to 571.32 um x 774.64 um at the same 50% starting utilization,
so that the stack height and the width of the engine row meet at 1.5:1. The
floorplan script printed these lines for the new outline (top-layout-3):

.. code-block:: text

   floorplan: die 3047.50 x 2031.84 um (1.500:1), core 3027.26 x 2010.08 um, west column 107.2 um
   floorplan: crossbar channel 109.9 um, dispatcher channel 216.9 um
   floorplan: placeable 2140059 um2, top cells 187203 um2, utilization 8.7%

The two outlines compare as listed below. The engine figures are those of the
flow's finish stage (engine-layout-2 and engine-layout-3), with the
constraints loaded after the clock tree in both.

================================== =================== =======================
Item                               524 um x 845 um     571.32 um x 774.64 um
================================== =================== =======================
top die                            3153.8 um x         3047.50 um x
                                   2102.6 um           2031.84 um
die area                           6.63 mm2            6.19 mm2
west column                        403 um              107.2 um
top setup, ss                      +1.69 ns            +2.191 ns
top worst hold, ff                 +0.125 ns           +0.143 ns
engine setup, ss                   +1.168 ns           +0.834 ns
engine worst hold, ff              +0.089 ns           +0.084 ns
top utilization                    n/r                 8.7%
================================== =================== =======================

Both levels routed with no DRC marker. The top's utilization of 8.7% misses
the 45% starting target, because two macro rows, the engine row and the
derived channels set the height and the 1.5:1 ratio then sets the width. The
miss stays open. No engine height other than these two was tried with the
derived channels.

2.6 Engine input antenna
------------------------

Sign-off of the top (top-1) failed on one antenna violation at an engine
input:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 55 s
           fail nets: 1 nets break an antenna rule: net1403 on met2 at u_engine3/segment_start_state[29] (ratio 463.76, at most 400.00)

     Pin:   u_engine3/segment_start_state[29] (tse_engine)
       Layer: met2
         Partial area ratio:  463.76
         Required ratio:  400.00 (Side area) (VIOLATED)

The engine's abstract stated the gate area of each input together with the
layer on which the engine's own wire reaches the gate, met3 for this pin. The
router's antenna check at the top then left the gate out when it judged the
top's met2 wire and left the net as it was, while sign-off counts the gate on
every layer. The fix drops the layer from the gate area of every input in the
abstract (157 pins), so the top's antenna repair judges the same nets as
sign-off. Global routing then found 378 nets to repair and inserted 104
diodes. The runs before and after compare as listed below.

================================== =================== ===================
Item                               top-1               top-2
================================== =================== ===================
nets over an antenna rule          1                   0
sign-off antenna check             0 of 1 items        1 of 1 items
router DRC                         0                   0
setup, ss                          +2.228 ns           +2.227 ns
worst hold, ff                     +0.143 ns           +0.145 ns
================================== =================== ===================

The antenna check of the top reads the engine through its abstract. No
antenna check was run on the flattened layout of both levels.

2.7 GDS stream and LVS
----------------------

The deck checks of the top (top-3) failed in LVS, because the macros of the
GDS did not stand where the database placed them:

.. code-block:: text

   FAIL  lvs          1 of 3 items passed, 129 s
           fail gds/cells: 8 cells differ between the GDS and the database: u_checkpoint_table.u_macro (sky130_sram_1kbyte_1rw1r_32x256_8) is not at (2762.07, 885.35) in the GDS, u_segment_bank0.u_macro (sky130_sram_2kbyte_1rw1r_32x512_8) is not at (459.31, 1772.83) in the GDS, ...
           error compare: the connections were not compared, since the cells differ

The stream script gave the layout reader relative LEF paths, which it
resolves from the DEF's folder. It found no LEF there and made empty
stand-ins of zero size, so the mirrored north macros and the rotated table
lost their offset and landed one macro height away. The fix passes absolute
LEF paths. DRC of that run was stopped unfinished.

With the GDS corrected (top-4), DRC passed and LVS stopped at the engine:

.. code-block:: text

   ERROR lvs          12 of 13 items passed, 521 s
           error inside/tse_engine: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

The top's sign-off configuration now names the engine's own sign-off report,
in which DRC and LVS passed on the same engine GDS. The three runs compare as
listed below.

================================== ============ ============== ============
Item                               top-3        top-4          top-6
================================== ============ ============== ============
macros placed as in the database   no, 8 differ yes            yes
DRC                                stopped      3 of 3         3 of 3
LVS                                1 of 3       12 of 13       12 of 12
================================== ============ ============== ============

The SRAM macros are the kit's and are checked as black boxes. The engine's
inside is checked by its own sign-off (engine-3) and not again within the
top. Neither level's DRC checked density.

2.8 Random-start gate simulation
--------------------------------

The first full sign-off of the engine (engine-release-1) failed in gate
simulation. Every bench run failed from the second random start, as in this
line for the workload run:

.. code-block:: text

   FAIL  gatesim      0 of 24 items passed, 396 s
           fail synth/test=workload: fails from seed2: BENCH FAIL test=workload at 18000 ps: link: trace_ready or trace_request_valid high during rst_n

Gate simulation starts each run from three random flop states and from all
ones. A flop whose asynchronous reset is low from the start sees no reset
edge and clears only at its first clock edge. The bench judged the outputs
held in reset from the first clock edge, before the flops behind them had
been clocked. Behind a closed clock gate no edge came at all, so engine flops
and the dispatcher's receive buffers kept their random state through reset.
Workload runs then hung or gave a wrong ``HIT_COUNT`` from 3 of 12 seeds.

Two changes followed. The engine's root clock gate now opens while
``engine_clock_enable`` is high or the engine is in reset, and the dispatcher's
buffer gate while a search runs or its reset is asserted. The bench judges
``trace_ready``, ``trace_request_valid`` and ``reg_acknowledge`` in reset from
the second ``clk`` edge and the third ``host_clk`` edge of the reset. The runs
before and after compare as listed below.

================================== =================== ===================
Item                               Before the fixes    After the fixes
================================== =================== ===================
sign-off gate simulation           0 of 24 items       24 of 24 items
                                   (engine-release-1)  (engine-release-2)
workload from random starts        3 of 12 seeds fail  12 of 12 pass
bench runs from random starts      n/r                 56 pass
bench runs from all ones           n/r                 10 pass
engine cells after synthesis       15,132              15,045
engine setup, ss                   +1.086 ns           +1.038 ns
engine worst hold, ff              +0.078 ns           +0.091 ns
================================== =================== ===================

The reports of the runs that hung were not kept. The top level's own gate
simulation has not run on the fixed design, because ``make signoff`` skips the
top's sign-off while the engine's fails, and the engine still fails on its
mutant score (70% against 85%) and on the missing sign-off record.

2.9 Top floorplan arrangements
------------------------------

The plan's rows arrangement gave a 6.19 mm2 die at 8.6% utilization. Its
routed layout (release-9578d3c) was read at cuts across the channels to find
what sets them: 541 nets crossed the dispatcher channel at the middle of the
engine row and 144 the crossbar channel, and 231 nets ran north to south in
the west column, 38, 66 and 8 in the gaps between the engines and 46 in the
gap before the table. Over the macros and engines met5 carried almost
nothing, because no vertical layer leads onto it there.

The compact rows move the table into the north row and shape the engines so
that the engine row and the stack of rows meet at 1.5:1. Six trials of it,
each from the floorplan through routing on the engine's abstract of the new
outline and its Liberty views of RTL freeze, found the channels' limit, as
the run table gives. The wide trial (trial-rows-1) routed with its congestion
in the middle of the dispatcher channel and in the middle gap between the
engines. Narrowing both channels at once (trial-rows-2) failed global routing
there. Narrowing only the crossbar channel (trial-rows-3) failed in that
channel. Trial-rows-5 routed without violations at 5.10 mm2, and its
crossings at five cuts are listed below.

============= ===== ===== ===== ===== =====
Cut x (um)    700   1100  1400  1800  2200
============= ===== ===== ===== ===== =====
crossbar      185   186   263   148   74
dispatcher    250   284   509   330   206
============= ===== ===== ===== ===== =====

The engine gaps carried 88, 84 and 47 nets, most of them the table's buses,
and the west column 91. The east column carried 7, so it was dropped. The
floorplan sizes each channel from the middle cut at 110% of its adjusted
tracks. Trial-rows-6, at about 125%, routed too but lost 0.8 ns of setup
slack to detours, as this excerpt of its report shows next to trial-rows-5.

.. code-block:: text

   trial-rows-5  flow_ss_100C_1v60  setup  1.224 ns  tns 0.000 ns  hold 0.523 ns
   trial-rows-6  flow_ss_100C_1v60  setup  0.450 ns  tns 0.000 ns  hold 0.501 ns

Two arrangements of other kinds were drawn with every channel and gap sized
from counted nets, and taken through global routing. Their drawings and
scripts are kept in ``runs/arrangements/``. The centre column (table and
dispatcher between engines 1 and 2) is set by an engine row 642 um wider
for the column, and gave 5.80 mm2. The north kind (engines along the north
edge, every engine pin south, both macro rows below) is set by its middle
macro row, whose gaps carry about 380 crossing nets, and gave 5.61 mm2. Both
routed globally with little congestion, but on larger dies than the compact
rows.

A review of the chosen floorplan from the requirements and its section
alone (design review, R17 to R26) found that the north row's 20 um gaps held
no rows for the buffers of the side-face pins. The width that the engine row
leaves over in the north row now widens its three gaps to 57 um, and the
index banks stand 50 um apart. Top-7 is that floorplan with the reshaped
engine (engine-7), routed without violations.

A first layout of the chosen floorplan turned the index banks' and the
table's port 1 to the edge gaps, so that their write ports faced the
dispatcher. Their output registers then drifted away from the macros or
crowded the edge gaps. Sign-off found four pins over the 1.0 ns slew limit,
and once repeaters were added, segment bank 3's half-cycle read failed:

.. code-block:: text

   u_segment_bank3.u_macro/dout1[28] -> u_segment_bank3.read_data_q[28]   -0.14 slack (VIOLATED)

A region that held each macro's output registers near an edge-gap face left 95
pins over the load limit of the macro's outputs (0.03 pF). Every macro now
turns port 1 to its channel, as the plan's rule said, with the region of its
output registers in that channel. Sign-off then found three pins over the slew
limit on the net of the top's only tie-high cell, which repair had buffered
across the die, since a constant net has no timing. Each constant load now
gets a tie cell of its own, and top-7 ends with no slew, load or fanout miss
and setup +1.182 ns.

The trials were run with the floorplan script of this commit, with the
channel widths and the engine height given for each, and the centre and north
trials with the scripts in ``runs/arrangements/``. Their databases were not
kept.

2.10 Clock insertion
--------------------

In the first flow run of the compact rows, with the engine's tree of RTL
freeze, the top's registers were clocked up to 5.07 ns after the clock port at
ss, balanced to the engines, whose own tree took up to 2.95 ns: two buffer
levels stood between the engine's clock port and its root gate, and repair had
sized the root gate and five of the top's bank gates down to their smallest
size. Every clock gate is now kept at its size. Three engine trees were tried,
as listed below, each with the top laid out on its views.

===================================== ================ ================ ===============
Engine tree                           Engine sign-off  Top setup (flow) Top insertion
===================================== ================ ================ ===============
whole port net, gate kept (freeze)    n/r              +0.004, 15 slew  5.64 ns
                                                       misses
behind the gate only                  fails            +1.27            4.54 ns
                                      port_buffers,
                                      port_skew
port buffer, reset stage delayed      PASS             +1.18            4.36 ns
by 14 clock buffers to 0.25 ns short
of the mean (engine-7)
===================================== ================ ================ ===============

The top runs of the first two rows predate the port 1 change of section 2.9,
and the first also an earlier form of the top's repair, so their top figures
compare the trees only roughly. The tree behind the gate alone left the clock port with no buffer before the
gate, and the reset stage, which samples ``rst_n`` on the ungated clock, 2.2 ns
ahead of the other port registers:

.. code-block:: text

   fail port_buffers: 1 ports meet logic with no buffer or pad between: clk
   fail port_skew/func/ss_100C_1v60/clk: 2.2042 ns (at most 0.3), u_reset.stage_q$_DFF_PN0_/CLK at 0.06526, mean 2.269

One clock buffer beside the root gate now drives the gate and the reset
stage, and a chain of small clock buffers on the reset stage's clock pin
brings it near the gated registers' mean arrival. A first chain, stopped
0.1 ns short of the mean, landed 0.3 ns late after routing and made the reset
stage the engine's latest clock arrival, which the top's tree then balanced
(top insertion 5.46 ns), so the chain now stops 0.25 ns short.

2.11 Hand-off views and checks
------------------------------

The views of release-08451e2 carried each level's SDC as written, which
sources a script of the sign-off installation and takes its mode from an
environment variable. Each mode is now read on the routed layout and written
out by the timer's SDC writer. Two faults of the raw written file showed when
it was read into a fresh session of the open timer with only the hand-off
views: its SRAM derates named the library of the flow's run-time copy, so
they matched nothing in the kit's Liberty (four warnings 353), and it stated
no units. Both are mended in the views script. Read with the hand-off netlist
and ss parasitics, the written and the original constraints then gave the
same slack in every mode, as listed below in ns.

============== ================= ================= ================ ================
Level, mode    Setup, original   Setup, hand-off   Hold, original   Hold, hand-off
============== ================= ================= ================ ================
top func       1.1907            1.1907            0.6438           0.6438
top shift      4.8495            4.8495            0.6438           0.6438
top bist       1.1907            1.1907            0.6438           0.6438
engine func    1.1603            1.1603            0.3488           0.3485
engine shift   15.8377           15.8381           0.3488           0.3485
============== ================= ================= ================ ================

The engine's few tenths of a picosecond come from the reference register,
which the hand-off file fixes at the one nearest the mean at ss and the
original chooses again at each reading. Each new check was seen to fail once
on a bad input, as listed below.

================================= ==================================== =======================================================
Check                             Bad input                            Result
================================= ==================================== =======================================================
``make views-check``              top func SDC with ``reg_address[0]`` ``Warning 366 ... port 'reg_adress[0]' not found``,
                                  renamed                              ``matches nothing: get_ports reg_adress[0]``, FAIL
``make views-check``              engine shift SDC with an input delay ``Warning 441 ... set_input_delay relative to a clock
                                  on the clock port added              defined on the same port/pin not allowed``, FAIL
``make views-check``              shift SDC checked as func            ``clock clk period 40.000 ns, 12.000 ns expected``, FAIL
``make budgets``                  a flat report with a negative        ``func: hit_valid misses its setup budget by 0.100 ns``
                                  output margin
``make budgets``                  a report line cut short              ``line not understood``
``make scan-map``                 shift SDC with ``test_scan_enable``  ``is not the shift mode: test_scan_enable is held at 0,
                                  held at 0                            not 1``
``make scan-map``                 BIST rerun log of 6,163 cycles       ``ends its runs after 6162 and 6163 cycles``
``make bist-gates``               a fault name with no macro           ``FAIL nomacro``, make exits 2
``make views-check``              engine ss parasitics cut short       ``parasitics not read: ... syntax error``, FAIL
``make views-check``              engine func SDC with 2.0 ns of       ``setup slack -0.540 ns``, FAIL
                                  setup uncertainty
``make views-table``              one check report missing             ``cannot read ... tse_top_bist_ff_n40C_1v95.rpt``,
                                                                       the notes left as they were
================================= ==================================== =======================================================

The views rule chained its runs with ``&&`` ahead of the stamp, so a run that
failed on a broken database still ended in a written stamp. Its runs are now
separate commands, and the same broken database stops make with exit 2. The
BIST of the routed netlists took 6,162 cycles, as on the RTL, and a netlist
copy with ``test_bist_fail`` tied low failed the stuck-cell run. Two rules of
the test port map are not simulated: the tester's handling of ``test_mode`` and
``test_scan_enable`` with the clocks stopped, and the release of a reset pin
one shift period before the next edge in a capture. No timing mode covers an
at-speed capture with ``test_mode`` at 1, so the map gives the capture the
shift waveform.

The sign-off command's version 1.6d asks again for every row marked as its
fault. The top's mutants were run again with it at patience 3: 25 of 30
caught, the same five survivors, each proof stopped at 20 s and a second proof
of each survivor at 45 s of processor time, so the row stays open.

2.12 Hand-off review
--------------------

The views, the integration notes, the port budgets and the test port map of
release-2135d5a were read by a reviewer who had no part in them, as a chip
integrator would: the top was linked and timed in the open timer from the
views and the kit's Liberty alone, and every figure of the notes was set
against the reports. Every mode timed clean from the views. The faults that
were shown, and what was done about each, are listed below.

=========================================== ================ ===============================================
Fault shown                                 Kind             Fix
=========================================== ================ ===============================================
Slack from the views (top func +1.191 ns)   wrong figure     The views' parasitics come from the layout
differs from sign-off's (+1.312 ns)                          flow's extraction, which reads 11% more wire
                                                             capacitance in the engine. ``make views-check``
                                                             now times every mode from the views at ss and
                                                             ff, and the notes give both figures.
Top port margins on ``clk`` did not         wrong figure     Flat timing now reads the delivered SDC of each
reproduce with the delivered SDC                             mode, so both count from the same register.
                                                             Trace inputs read 1.838 ns, not 1.980 ns.
Top timing view has no arcs on              missing item     The view leaves ``test_bist_mode`` free and so
``test_bist_done`` and ``test_bist_fail``                    models func and bist.
SRAM power behind the drop given as 27 mW   wrong figure     The notes give 37.9 mW: 27 mW taken for active
                                                             macros plus 10.9 mW from their Liberty.
Engine power behind the drop is the         wrong figure     The notes give both and bound the top's drop
workload mean, 18.2 mW, against 30.1 mW                      at 0.52% with every engine at 30.1 mW.
at full load
Top signal pin edges stated wrongly         minor            met2 on the south edge, met3 on the west edge.
Kit SRAM Liberty gives 152 slew faults      missing item     The notes say so, and that the 0.35 ns bound
that the views do not explain                                is the project's own check, not in the SDC.
Eight feed points lie inside the die        minor            The notes list them.
3% split over the levels and also given     minor            The limit counts from the top's feed points,
to the chip grid                                             and the chip grid is outside it.
README gave shift hold at ss                minor            Shift hold is +0.138 ns at ff.
Liberty area is the cell area               minor            Stated in the notes. The outline is in the LEF.
Plain netlist holds fill and tap cells      minor            They are left out of the plain netlist, and
without a model                                              kept in the powered one.
SRAM read hold given only at ss             minor            ``make clock-tree`` now runs at ff as well.
                                                             The worst read hold is 6.223 ns there.
=========================================== ================ ===============================================

Not checked by the review: DRC, LVS and antennas of a merged chip GDS, and
the reset edge table of the interface specification cycle by cycle.
