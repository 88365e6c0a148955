.. ----------------------------------------------------------------------
.. integration.rst    Notes for chip integration of Wapiti-TSE
.. ----------------------------------------------------------------------

=====================================
Wapiti-TSE integration notes
=====================================

1 Deliverables
==============

Wapiti-TSE is delivered as the top level ``tse_top``, which holds seven SRAM
macros and four instances (``u_engine0`` to ``u_engine3``) of the engine
partition ``tse_engine``. The engine is hardened once and placed four times.
Both levels are delivered as views, which ``make views`` writes from the
routed databases to ``build/tse_top/views/`` and ``build/tse_engine/views/``.
These notes describe release 1.3. Its top is the routed top of release 1.2
with the ``REPLAY`` interrupt source and ``ID`` 0x5453_4502 of the Wapiti-TSE
interface specification, section 6.2, made in the metal layers from the
top's spare cells. Its views are written to ``build/tse_top_eco/views/``
under the name ``tse_top``. The engine is that of release 1.2.

Against release 1.2 a chip sees two changes. The register map gains bit 4
of ``INTERRUPT_STATUS`` and ``INTERRUPT_ENABLE`` and the new ``ID``, which
software reads to tell the revision. The masks li1, mcon, met1, via, met2,
via2 and met3 of the top change, as the rerouted nets and the connections to
the spare cells' pins need. Every cell of both levels keeps its master and
its place, taps and fill included, and via3, met4, via4 and met5 are those of
release 1.2. The top's outline, pins, pin order, supply pins and scan chains
are unchanged, so a chip that integrated release 1.2 keeps its floorplan, its
grid and its routing to the top, and takes the new GDS and views.

Release 1.2 had laid both levels out again from the RTL with the ``HIT``
interrupt, which release 1.1 had added to the routed top of release 1.0 by an
ECO. Against the abstract of release 1.0, the top's register port, clock and
reset pins stand in their places, the 194 ``trace_`` pins on the west edge
stand 54.4 um further south, and the 85 test pins on the south edge
(``test_scan_in``, ``test_scan_out``, ``test_mode``, ``test_scan_enable`` and
``test_bist_*``) stand two met2 tracks (1.84 um) further west. A chip that
integrated release 1.0 or 1.1 keeps its floorplan and grid, and must route
again to the trace and test pins.

Both levels carry clusters of spare cells, 8 in the engine and 48 at the top,
so that a later change can be made in the metal layers alone. The clusters are
fixed in place, the inputs of their free gates are tied and the outputs left
open. Their cells, count and placement are given in the Wapiti-TSE design
specification, section 10.7. The 16 spare flops of each engine and the 36 of
the top are on the scan chains, so a change that takes one of them into use
needs no new scan stitching.

The revision of release 1.3 took 22 of the top's spare cells in four
clusters: 13 NAND2, 6 inverters, 1 MUX2 and the 2 spare flops of cluster 41,
which now hold ``interrupt_enable_q[4]`` and ``interrupt_status_q[4]`` (design
specification, section 10.8). What those clusters keep is listed below, and
the other 44 clusters keep their full mix.

======= ======= ======= ===== ===== ===== ===== ===== ===== =====
Cluster x (um)  y (um)  nand2 nor2  inv   mux2  a21oi o21ai flop
======= ======= ======= ===== ===== ===== ===== ===== ===== =====
0       1009.7  229.8   0     2     0     1     1     1     2
36      1052.0  469.2   3     2     3     1     1     1     2
37      868.7   145.5   4     2     3     1     1     1     0
41      1009.9  314.2   0     2     0     0     1     1     0
all 48                  227   96    138   47    48    48    34
======= ======= ======= ===== ===== ===== ===== ===== ===== =====

Every cluster keeps its buffer and tie cell. The farthest row site from a
cluster with its full mix lies 462.2 um from one, beside the register block,
where the reach of the provision is 310 um. A later change there takes its
NAND2 and inverters from clusters 36 and 37, or reaches farther through a
spare buffer.

The timing views of each corner are written in a session of their own, so
that the fast view never carries the slow corner's clock to output delay. Each
mode's constraints are written out resolved by the timer's own SDC writer,
with the mode applied and every port budget tied to a register clock pin of
the routed layout. ``make views-check`` reads each of them into a fresh
session of the open timer with only the views and the kit's Liberty, at the
slow and the fast corner, and fails on a warning, on an object that matches
nothing or on a negative slack.

The views are built for timing and assembly as listed below.

- The timing view of ``tse_top`` models ``func`` and ``bist``, which differ only
  in ``test_bist_mode``. That input is left free in it, so it has the arcs of
  ``test_bist_done`` and ``test_bist_fail``. The engine's view models ``func``.
  Scan shift is timed from the netlist, the parasitics and the shift-mode SDC.
- The area of a timing view is that of its standard cells. The outline is in
  the LEF (section 2).
- The plain netlist leaves out the fill and tap cells, which have no timing
  model. The powered netlist holds every cell, for LVS.
- The parasitics and the timing views come from the layout flow's own
  extraction with the kit's RC rules of each corner. Sign-off extracts the
  same layout again with its own tool, which reads less wire capacitance
  (engine 154.6 pF against 171.8 pF at ss, top 484.4 pF against 488.1 pF), so
  the slack that the views give is somewhat smaller than sign-off's. The
  views' slack is listed below, and sign-off's follows the table.

The views of the release are listed below.

.. views-table-begin

This table is generated by ``tests/views/views_table.py`` from the build
of the run ``d2ca59e``.

================================ ============== ===================== ============== =========
File                             Level          Kind                  Corner or mode Size (kB)
================================ ============== ===================== ============== =========
``tse_engine.gds``               ``tse_engine`` layout                                  28,006
``tse_engine.lef``               ``tse_engine`` abstract                                    93
``tse_engine.v``                 ``tse_engine`` netlist                                  3,164
``tse_engine_powered.v``         ``tse_engine`` netlist with supplies                    8,446
``tse_engine_ss_100C_1v60.lib``  ``tse_engine`` timing                ss_100C_1v60         523
``tse_engine_tt_025C_1v80.lib``  ``tse_engine`` timing                tt_025C_1v80         609
``tse_engine_ff_n40C_1v95.lib``  ``tse_engine`` timing                ff_n40C_1v95         609
``tse_engine_ss_100C_1v60.spef`` ``tse_engine`` parasitics            ss_100C_1v60      34,685
``tse_engine_tt_025C_1v80.spef`` ``tse_engine`` parasitics            tt_025C_1v80      34,020
``tse_engine_ff_n40C_1v95.spef`` ``tse_engine`` parasitics            ff_n40C_1v95      33,161
``tse_engine_func.sdc``          ``tse_engine`` constraints           func                  99
``tse_engine_shift.sdc``         ``tse_engine`` constraints           shift                100
``tse_top.gds``                  ``tse_top``    layout                                  96,195
``tse_top.lef``                  ``tse_top``    abstract                                   183
``tse_top.v``                    ``tse_top``    netlist                                  2,756
``tse_top_powered.v``            ``tse_top``    netlist with supplies                   17,523
``tse_top_ss_100C_1v60.lib``     ``tse_top``    timing                ss_100C_1v60         906
``tse_top_tt_025C_1v80.lib``     ``tse_top``    timing                tt_025C_1v80       1,043
``tse_top_ff_n40C_1v95.lib``     ``tse_top``    timing                ff_n40C_1v95       1,068
``tse_top_ss_100C_1v60.spef``    ``tse_top``    parasitics            ss_100C_1v60      46,613
``tse_top_tt_025C_1v80.spef``    ``tse_top``    parasitics            tt_025C_1v80      44,268
``tse_top_ff_n40C_1v95.spef``    ``tse_top``    parasitics            ff_n40C_1v95      42,060
``tse_top_func.sdc``             ``tse_top``    constraints           func                 173
``tse_top_shift.sdc``            ``tse_top``    constraints           shift                173
``tse_top_bist.sdc``             ``tse_top``    constraints           bist                 173
================================ ============== ===================== ============== =========

Each mode's constraints, read with the level's netlist, its parasitics
and the timing views of the blocks that it places, give the worst
slack listed below in ns, at the slow and the fast corner.

============== ===== =================== ================== =================== ==================
Level          Mode  Setup, ss_100C_1v60 Hold, ss_100C_1v60 Setup, ff_n40C_1v95 Hold, ff_n40C_1v95
============== ===== =================== ================== =================== ==================
``tse_engine`` func                0.762              0.434               4.551              0.074
``tse_engine`` shift              14.762              0.434              17.957              0.074
``tse_top``    func                1.366              0.605               4.190              0.131
``tse_top``    shift               4.686              0.605               9.383              0.131
``tse_top``    bist                1.366              0.605               4.190              0.131
============== ===== =================== ================== =================== ==================

.. views-table-end

Sign-off's own extraction of the same layout gives the top +1.447 ns of
setup slack at ss and +0.130 ns of hold slack at ff, and the engine +0.972 ns
and +0.076 ns, as the worst over every mode.

The engine's views serve only inside ``tse_top``. A chip integrates
``tse_top`` through its own views, and its ``tse_engine`` views are needed to
merge the GDS, to read the powered netlist and to time the design flat.

2 Supplies and power grid
=========================

Both levels have one supply pair, ``VPWR`` and ``VGND`` at 1.8 V, on the grid
listed below.

================== ================================== ==============================
Item               ``tse_top``                        ``tse_engine``
================== ================================== ==============================
Outline            2770.12 um x 1846.88 um            635.26 um x 695.52 um
Routing layers     met1 to met5                       met1 to met4
Supply pins        ``VPWR``, ``VGND`` on met5 straps  ``VPWR``, ``VGND`` on met4
                   running east to west               straps running north to south
Strap pitch        27.2 um (met5), 27.14 um (met4)    50 um (met4)
Signal pins        met2 on the south edge, met3 on    met2 on the north and south
                   the west edge                      faces
SRAM supplies      ``vccd1``, ``vssd1``, joined to    none
                   ``VPWR`` and ``VGND`` by the met5
                   straps
================== ================================== ==============================

The static IR drop is limited to 3% per rail from the top's supply feed
points to any cell. The chip's own grid up to those points is outside that
limit. The limits of the two levels split it as listed below, against the
drops measured at the typical corner in the release run of d2ca59e, with the
switching activity of the workload.

================== =========== =============== ============== ====================================
Level              Limit       ``VPWR`` drop   ``VGND`` drop  Fed at
================== =========== =============== ============== ====================================
``tse_engine``     1.5%        0.0067%         0.0083%        every met4 supply pin (39 and 36)
``tse_top``        1.5%        0.260%          0.317%         both ends of every met5 strap (134
                                                              and 142 points)
================== =========== =============== ============== ====================================

The two levels together use 0.33% of the 3%.

The top's analysis draws each engine's current at its pins, and the engine's
own analysis feeds it at every met4 supply pin, which the top's met5 straps
cross every 27.2 um. The top is fed at both ends of every met5 strap. These
are the west and east edges of the die, and for four short ``VGND`` straps
along the south edge, which the pin bay interrupts, their inner ends at
y = 18.7 um (x = 118.88, 335.60, 1394.46, 1638.32, 1720.14, 1801.16, 2127.24
and 2371.10 um). A chip must feed the top at those points, or along the
straps, to keep the top's figure.

The power behind the drop is listed below. It is that of the release run of
d2ca59e at the typical corner on the workload.

================================= ============ ===================================================
Part                              Power        Basis
================================= ============ ===================================================
top standard cells                26.1 mW      extracted parasitics, workload activity
each engine                       18.4 mW      the engine's own sign-off run on its workload
seven SRAMs                       37.9 mW      27 mW taken for active macros (4 mW for each
                                               512x32, 3 mW for the 256x32), added to 10.9 mW
                                               from their typical Liberty at the workload's
                                               activity
total                             137.6 mW
================================= ============ ===================================================

The engine figure is the mean over its workload. In the full-load window of
the idle-power check an engine's standard cells draw 30.4 mW, 1.65 times as
much. The drop grows at most in proportion to the currents, so with every
engine at that power the top's drop would stay under 0.53%, within its 1.5%.
The SRAM power is an estimate, so the top's drop is an estimate too (section
8).

3 Clocks
========

The clocks are listed below with their insertion delay from the port to the
registers. The delays are those of the rising edge at ss_100C_1v60, timed on
both levels as one design with their extracted parasitics by ``make
clock-tree`` in the release run of d2ca59e, and are the same in every mode.

============== ================ =========== =========================== ==================
Clock port     Period           Registers   Insertion delay, mean       Skew, late
                                            (earliest to latest)        arrivals
============== ================ =========== =========================== ==================
``clk``        12 ns, 40 ns in  3,193 top   5.216 ns (4.852 to 5.575)   0.212 ns
               shift            17,456 in   4.937 to 4.998 ns by        0.065 ns in each
                                engines     engine (4.661 to 5.281)     engine
                                14 SRAM     5.265 ns (4.700 to 5.748)   0.553 ns
                                clock pins
``host_clk``   20 ns, 40 ns in  92 top      1.004 ns (0.944 to 1.080)   0.036 ns
               shift
============== ================ =========== =========================== ==================

Over every ``clk`` register and SRAM clock pin the late arrivals spread by
0.597 ns. At ff_n40C_1v95 the group means of ``clk`` lie between 1.819 and
1.927 ns and their late arrivals spread by 0.266 ns, and ``host_clk`` reaches
its registers after 0.388 ns. Each engine's clock port is reached 2.448 to
2.514 ns after the top's ``clk`` port, and the engine's own tree adds 2.475 to
2.489 ns to the mean of its registers. ``clk`` and ``host_clk`` are
asynchronous, and every crossing between them is synchronized inside the top.
A chip tree must therefore balance neither clock against the other, but must
allow for the 5.2 ns of ``clk`` when it times the top's ports.

Every port budget of either level counts from the mean clock arrival at that
level's registers, not from the clock port. The resolved constraints name one
register clock pin for each budget (``-reference_pin``), so the budgets hold
only where the clock is propagated through the delivered netlist and
parasitics. Both SRAM reads of each cycle are half-cycle paths launched by the
falling edge at the macro's clock pin. Their slack is given in section 8.

4 Resets
========

Both reset pins are active low, asserted asynchronously and released through
a two-stage synchronizer in the domain that they clear. Their minimum lengths
are listed below.

================ ============================================ ===========
Pin              Clears                                       Minimum
================ ============================================ ===========
``rst_n``        the ``clk`` domain: engines, banks, trace    100 ns
                 writer, dispatcher, BIST and the ``clk``
                 side of the register handshake
``host_rst_n``   the ``host_clk`` side of the register port   60 ns
================ ============================================ ===========

Each length lets the other side of the register handshake clear its stages
through its own synchronizer, at up to four edges of its clock, before the pin
rises. Either pin can be pulsed alone while the other clock runs.

``rst_n`` alone clears the whole ``clk`` domain. A running search ends
without a result, and every ``trace_`` output is low while the pin is low. The
register port's host side keeps running until the reset reaches it through its
synchronizer, at the third ``host_clk`` edge after the fall. A transfer that the
``clk`` domain had completed before the fall can still be acknowledged, with its
read data, in the first two ``host_clk`` edges. ``host_rst_n`` alone clears only
the host side of the register port. A running search continues, every register
keeps its value, and ``reg_acknowledge`` and ``reg_interrupt`` are low from the
fall until the host side leaves reset. A register transfer that either reset
cuts may or may not take effect and is never acknowledged. A request that the
host holds high across the reset is taken as a new transfer once both sides
have left reset. The edges at which each side enters and leaves reset are given
in the Wapiti-TSE interface specification, section 2.

A memory controller that is not reset with ``rst_n`` must honour the cancel
after it. After every release of ``rst_n``, power-up included, the top raises
``trace_cancel_valid`` at the third rising ``clk`` edge after the pin rises, and
takes no beat and
raises no request until the cancel is accepted. The controller must first
drop every beat that it still owes for earlier requests and hold
``trace_valid`` low, and only then raise ``trace_cancel_ready``. A controller
whose read port is reset by ``rst_n`` owes nothing and may tie
``trace_cancel_ready`` high. The handshake is given in the Wapiti-TSE
interface specification, section 4.3.

When ``test_mode`` is 1, every reset synchronizer output of the top and every
leaf of each engine's reset tree selects the reset pin itself, so the tester
holds both pins high through shift and capture and resets the design only
through them. The Wapiti-TSE test port map gives the rules.

5 Port budgets
==============

The engine was closed with half of the 12 ns period outside every port, and the
top with 5.0 ns outside its link inputs, 5.4 ns outside its link outputs and
8.0 ns outside its register port, each counted from the mean clock arrival at
the level's registers. The Wapiti-TSE port budgets give every port group's
budget, the time that the routed design takes of it in each mode at
ss_100C_1v60, and the margin. Their smallest margins in func, from the flat
timing of the release run of d2ca59e, are listed below.

========================== ======================= =========== =========== ==========
Port group                 Set by                  Budget      Used        Margin
========================== ======================= =========== =========== ==========
engine data inputs         ``config_data``         6.000 ns    5.171 ns    0.829 ns
engine data outputs        ``hit_valid``           6.000 ns    4.299 ns    1.701 ns
engine scan inputs         ``test_scan_in``        6.000 ns    4.557 ns    1.443 ns
engine scan outputs        ``test_scan_out``       6.000 ns    5.118 ns    0.882 ns
top link inputs            ``trace_valid``         6.700 ns    5.191 ns    1.509 ns
top link outputs           ``trace_request_count`` 6.300 ns    3.769 ns    2.531 ns
top register inputs        ``reg_address``         11.500 ns   1.658 ns    9.842 ns
========================== ======================= =========== =========== ==========

For the engine the budget is the time outside its ports, and for the top the
time left inside its ports after the delay outside and the setup uncertainty.
The top's figures are timed under its delivered constraints, whose port delays
count from the register that they name. None of these worst paths runs through an SRAM.

6 Placement of the engines
==========================

The four engines stand in one row at the locations listed below, in the
orientation of their abstract (N), with their lower left corners on the met4
pitch of 0.92 um across and the met5 pitch of 3.4 um up. Their pins and
straps then meet the top's routing tracks.

=============== ============== ==============
Instance        x (um)         y (um)
=============== ============== ==============
``u_engine0``   119.60         615.40
``u_engine1``   784.76         615.40
``u_engine2``   1449.92        615.40
``u_engine3``   2115.08        615.40
=============== ============== ==============

The engines are 29.90 um apart and each has a 5 um halo. The gaps between them
hold no cells, and the nets between the rows above and below run there on
met2 and met4. Over an engine the top routes on met5 only, east to west,
because the engine uses met1 to met4 and its pins are on met2 at its north and
south faces. The top's met5 supply straps cross every met4 strap of each engine
and connect to it there. An engine must never be turned by 90 degrees, since
its met4 straps would then run parallel to the met5 straps and never meet them.

7 Test
======

Scan is inserted by the flow in both levels. The design has 40 chains, eight
of the top's own flops and eight through each engine, the longest with 546
flops, shifted at 40 ns on both clocks. Every spare flop of both levels is on
a chain, and the two that release 1.3 took into use stay on theirs. The
memory BIST tests all seven macros in parallel when
``test_bist_mode`` is 1 at the release of ``rst_n``. The chains, the test
inputs' rules, the BIST sequence and the reset bypass are
given in the Wapiti-TSE test port map, which ``make scan-map`` generates
from the routed layouts and which lists the spare flops in use.

8 Memories and estimates
========================

The seven SRAMs are sky130 OpenRAM macros that come with a typical timing view
only (1.8 V, 25 C). That view stands in at every corner with a 10% derate each
way, and its power and the IR drop rest on the assumed macro power of section
2. Every figure that rests on an SRAM view is therefore an estimate. These are
listed below, as measured in the release run of d2ca59e.

========================================== ============================ ================================
Figure                                     Value at the release         Rests on
========================================== ============================ ================================
Worst half-cycle SRAM read, setup          2.127 ns slack, func, ss     typical Liberty, 10% derate
(``u_index_bank1``)
Worst SRAM read, hold                      6.227 ns slack, func, ff     typical Liberty, 10% derate
(``u_segment_bank2``)
Worst SRAM input slew                      0.139 ns at ss, bound 0.35   Liberty tables, which end at
                                                                        0.04 ns, so setup and hold of
                                                                        the macro are extrapolated
Top power on the workload                  137.6 mW, tt                 4 mW or 3 mW for each macro
IR drop at the top                         0.317% ``VGND``, 0.260%      the same macro power
                                           ``VPWR``
Port budget figures that run through an    see the Wapiti-TSE port      typical Liberty, 10% derate
SRAM                                       budgets
========================================== ============================ ================================

The flow reads run-time copies of the SRAM views that add antenna gate area
to each input pin and drop the 0.04 ns slew limit of the Liberty files, which
no cell meets. These copies are not part of the delivery. A timer that reads
the kit's own SRAM Liberty with the delivered views therefore reports input
pins of all seven macros over that limit. Sign-off lists the 152
``addr0``, ``addr1`` and ``wmask0`` pins that carry it and holds them to the
constraints' general limit of 1.0 ns instead. Every SRAM input other than the clocks is also driven by a
buffer on the nearest site outside the macro's halo and is held to 0.35 ns.
The timer takes no slew limit on a single pin, so that bound is not in the
delivered SDC. It is a value of the top's source constraints that ``make
sram-slew`` checks on the routed design. A chip that has characterized views
of these macros at ss and ff should time the top again with them.
