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
These notes describe releases 1.4 to 1.8, the 100 MHz grade. Both levels were
laid out afresh for release 1.4 from the RTL, which now holds the ``REPLAY``
interrupt source and ``ID`` 0x5453_4502 that release 1.3 made in the metal
layers, together with the two changes that the Wapiti-TSE design
specification, section 1, lists for this grade. Release 1.5 rebuilt the same
layout from the same RTL. Release 1.6 laid out both levels again with clock
gates that cut their power, a clock path limit and a repeater trunk. Its
interface specification states in section 7.3 how the top keeps an engine
quiet while the engine's clock gate is closed, which the design already did.
Release 1.7 changes the engine's hit queue and the write registers of the
top's dispatcher, and lays out both levels again. Release 1.8 puts the top's
registers that load only with a read or a commit behind clock gates, so that
the idle power holds its limit with ``clk`` at 12 ns, and lays out the top
again. Its engine is that of release 1.7, layout and views alike. Releases
1.6 to 1.8 keep the outlines and the places of the engine's pins, and leave
the ports, the register map and the supply pins unchanged, but each has new
views and masks of the top. The interface specification of release 1.7 adds
the bound on the link rate (section 4.2), the delay of ``DONE`` (section 5.3)
and what ``rst_n`` leaves in the memories (section 2), and that of release
1.8 gives the delay of ``DONE`` for each segment with 61 to 63 hits.

The figures in these notes are those of the release run of 2b13e03, and the
view table, the port budgets and the test port map are written from that
run.

A chip that integrated release 1.2 or 1.3 sees the changes listed below.

============================== ============================================ =====================================
Item                           Release 1.4                                  Against releases 1.2 and 1.3
============================== ============================================ =====================================
``clk`` period                 10 ns (100 MHz)                              12 ns before, met at 12 ns in flat
                                                                            timing (release run of 2b13e03)
Register map                   ``REPLAY`` (bit 4) and ``ID`` 0x5453_4502    as release 1.3, and new against 1.2
Masks                          every layer of both levels                   new layout
Outlines                       top 2770.12 um x 1846.88 um, engine          unchanged
                               635.26 um x 695.52 um
Engine and macro places        section 6                                    unchanged
Supply pins                    ``VPWR`` and ``VGND`` on met5 at the top     unchanged, shape for shape
                               and on met4 in the engine
Register, clock, reset and     south edge, met2                             unchanged
test pins of the top
``trace_`` pins of the top     west edge, met3, 194 pins                    54.4 um further north, in the same
                                                                            order and pitch
Engine signal pins             met2 on the north and south faces            same faces, new places along them
Spare cells                    69 clusters at the top, 8 in the engine      new plan, no spare cell in use
============================== ============================================ =====================================

A chip that integrated release 1.2 or 1.3 therefore keeps its floorplan, its
grid and its routing to the top's south edge, and must route again to the
trace pins on the west edge. In the engine, the sample group on the north face
stands 144.44 um further east. Its south face now runs from west to east
through the hit group, the control group, the test pins with ``clk`` and
``rst_n``, and the segment and configuration groups, where release 1.3 began
with the segment and configuration groups. A chip takes the GDS and the views
of both levels from this release together, because the views of one release do
not match the layout of another. The register map is that of release 1.3, and
``ID`` still reads 0x5453_4502, so software sees no difference between the two
releases.

A chip may keep ``clk`` at 12 ns, the period of releases 1.0 to 1.3. The top's
port delays are fixed in ns (section 5), so the longer period only adds setup
slack. The idle power limit is the one target that does not follow the
period, because the idle power hardly changes with the period while the full
load falls with it. The idle check prices the layout at 10 ns and at 12 ns,
with the results listed below against the limit of 15% (release run of
2b13e03).

============== ======= ============== =================== ============
Level          Period  Idle (mW)      Full load (mW)      Idle share
============== ======= ============== =================== ============
``tse_top``    10 ns   11.477         105.549             10.87%
``tse_top``    12 ns   11.334         89.705              12.64%
``tse_engine`` 10 ns   0.086          15.563              0.55%
``tse_engine`` 12 ns   0.076          12.974              0.59%
============== ======= ============== =================== ============

Both levels carry clusters of spare cells, so that a later change can be made
in the metal layers alone. The clusters are fixed in place, the inputs of
their gates and flops are tied to the cluster's tie cell, and the gate outputs
are left open. Their cells and placement are given in the Wapiti-TSE design
specification, section 10.7. The release holds the spare cells listed below,
and none of them is in use.

============== ========= ============ ============ ==========
Level          Clusters  Spare gates  Spare flops  Tie cells
============== ========= ============ ============ ==========
``tse_engine`` 8         112          16           8
``tse_top``    69        966          56           69
============== ========= ============ ============ ==========

The top's 60 planned clusters were placed after the first global placement, 19
of them at the register block, where function changes land. The timing-driven
placement then moved that block's registers, so the flow added 9 clusters
without flops around it, after which each of the block's 334 registers, but for
3 at the mouths of the channels, lies within 72.9 um of a cluster. Spare flops
stand only where a register of their clock is near, in all 8 clusters of the
engine and in 28 of the top. All of them are on the scan chains, so a change
that takes one into use needs no new scan stitching. No row site lies farther
than 289.1 um from a cluster in the engine, or 293.6 um at the top, within the
reach of 310 um.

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
  (engine 149.9 pF against 166.6 pF at ss, top 470.9 pF against 473.5 pF), so
  the views and sign-off give somewhat different slack. The views' slack is
  listed below, and sign-off's follows the table.

The views of the release are listed below.

.. views-table-begin

This table is generated by ``tests/views/views_table.py`` from the build
of the run ``2b13e03``.

================================ ============== ===================== ============== =========
File                             Level          Kind                  Corner or mode Size (kB)
================================ ============== ===================== ============== =========
``tse_engine.gds``               ``tse_engine`` layout                                  26,896
``tse_engine.lef``               ``tse_engine`` abstract                                    94
``tse_engine.v``                 ``tse_engine`` netlist                                  3,031
``tse_engine_powered.v``         ``tse_engine`` netlist with supplies                    8,267
``tse_engine_ss_100C_1v60.lib``  ``tse_engine`` timing                ss_100C_1v60         526
``tse_engine_tt_025C_1v80.lib``  ``tse_engine`` timing                tt_025C_1v80         613
``tse_engine_ff_n40C_1v95.lib``  ``tse_engine`` timing                ff_n40C_1v95         609
``tse_engine_ss_100C_1v60.spef`` ``tse_engine`` parasitics            ss_100C_1v60      31,917
``tse_engine_tt_025C_1v80.spef`` ``tse_engine`` parasitics            tt_025C_1v80      31,278
``tse_engine_ff_n40C_1v95.spef`` ``tse_engine`` parasitics            ff_n40C_1v95      30,448
``tse_engine_func.sdc``          ``tse_engine`` constraints           func                  99
``tse_engine_shift.sdc``         ``tse_engine`` constraints           shift                 99
``tse_top.gds``                  ``tse_top``    layout                                  95,039
``tse_top.lef``                  ``tse_top``    abstract                                   171
``tse_top.v``                    ``tse_top``    netlist                                  2,853
``tse_top_powered.v``            ``tse_top``    netlist with supplies                   17,475
``tse_top_ss_100C_1v60.lib``     ``tse_top``    timing                ss_100C_1v60         893
``tse_top_tt_025C_1v80.lib``     ``tse_top``    timing                tt_025C_1v80       1,042
``tse_top_ff_n40C_1v95.lib``     ``tse_top``    timing                ff_n40C_1v95       1,055
``tse_top_ss_100C_1v60.spef``    ``tse_top``    parasitics            ss_100C_1v60      44,874
``tse_top_tt_025C_1v80.spef``    ``tse_top``    parasitics            tt_025C_1v80      42,499
``tse_top_ff_n40C_1v95.spef``    ``tse_top``    parasitics            ff_n40C_1v95      40,201
``tse_top_func.sdc``             ``tse_top``    constraints           func                 170
``tse_top_shift.sdc``            ``tse_top``    constraints           shift                170
``tse_top_bist.sdc``             ``tse_top``    constraints           bist                 170
================================ ============== ===================== ============== =========

Each mode's constraints, read with the level's netlist, its parasitics
and the timing views of the blocks that it places, give the worst
slack listed below in ns, at the slow and the fast corner.

============== ===== =================== ================== =================== ==================
Level          Mode  Setup, ss_100C_1v60 Hold, ss_100C_1v60 Setup, ff_n40C_1v95 Hold, ff_n40C_1v95
============== ===== =================== ================== =================== ==================
``tse_engine`` func                0.133              0.585               3.105              0.129
``tse_engine`` shift              15.325              0.581              18.166              0.129
``tse_top``    func                0.284              0.636               3.086              0.137
``tse_top``    shift               1.250              0.636               6.930              0.137
``tse_top``    bist                0.284              0.636               3.086              0.137
============== ===== =================== ================== =================== ==================

.. views-table-end

Sign-off's own extraction of the same layout gives the top +0.141 ns of
setup slack at ss and +0.140 ns of hold slack at ff, and the engine +0.349 ns
and +0.130 ns, as the worst over every mode.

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
drops measured at the typical corner, with the switching activity of the
workload at 10 ns.

================== =========== =============== ============== ====================================
Level              Limit       ``VPWR`` drop   ``VGND`` drop  Fed at
================== =========== =============== ============== ====================================
``tse_engine``     1.5%        0.0062%         0.0096%        every met4 supply pin (39 and 36)
``tse_top``        1.5%        0.245%          0.265%         both ends of every met5 strap (134
                                                              and 142 points)
================== =========== =============== ============== ====================================

The two levels together use 0.27% of the 3%. The top's worst drop is on
``VGND`` at a repeater of the ``clk`` trunk just north of ``u_engine1``.

The top's analysis draws each engine's current at its pins, and the engine's
own analysis feeds it at every met4 supply pin, which the top's met5 straps
cross every 27.2 um. The top is fed at both ends of every met5 strap. These
are the west and east edges of the die, and for four short ``VGND`` straps
along the south edge, which the pin bay interrupts, their inner ends at
y = 18.7 um (x = 118.88, 335.60, 1394.46, 1638.32, 1720.14, 1801.16, 2127.24
and 2371.10 um). A chip must feed the top at those points, or along the
straps, to keep the top's figure.

The power behind the drop is listed below. It is that of the typical corner
on the workload, with ``clk`` at 10 ns.

================================= ============ ===================================================
Part                              Power        Basis
================================= ============ ===================================================
top standard cells                29.9 mW      extracted parasitics, workload activity
each engine                       8.8 mW       the engine's own sign-off run on its workload
seven SRAMs                       39.3 mW      27 mW taken for active macros (4 mW for each
                                               512x32, 3 mW for the 256x32), added to 12.3 mW
                                               from their typical Liberty at the workload's
                                               activity
total                             104.2 mW
================================= ============ ===================================================

The engine figure is the mean over its workload. In the full-load window of
the idle-power check an engine's standard cells draw 15.6 mW, 1.78 times as
much. The drop grows at most in proportion to the currents, so with every
engine at that power the top's drop would stay under 0.48%, within its 1.5%.
The SRAM power is an estimate, so the top's drop is an estimate too (section
8).

3 Clocks
========

The clocks are listed below with their insertion delay from the port to the
registers. The delays are those of the rising edge at ss_100C_1v60, timed on
both levels as one design with their extracted parasitics by ``make
clock-tree``, and are the same in every mode.

============== ================ =========== =========================== ==================
Clock port     Period           Registers   Insertion delay, mean       Skew, late
                                            (earliest to latest)        arrivals
============== ================ =========== =========================== ==================
``clk``        10 ns, 40 ns in  3,221 top   5.516 ns (5.058 to 6.207)   0.617 ns
               shift            16,736 in   5.458 to 5.521 ns by        0.325 ns in each
                                engines     engine (5.028 to 5.948)     engine
                                14 SRAM     5.487 ns (5.053 to 5.982)   0.397 ns
                                clock pins
``host_clk``   20 ns, 40 ns in  94 top      0.976 ns (0.924 to 1.029)   0.007 ns
               shift
============== ================ =========== =========================== ==================

Over every ``clk`` register and SRAM clock pin the late arrivals spread by
0.650 ns, and the group means by 0.063 ns. At ff_n40C_1v95 the group means of
``clk`` lie between 2.008 and 2.026 ns and their late arrivals spread by
0.240 ns, and ``host_clk`` reaches its registers after 0.372 ns. Each
engine's clock port is reached 2.098 to 2.396 ns after the top's ``clk``
port, and the engine's own tree adds 3.125 to 3.139 ns to the mean of its
registers. ``clk`` and ``host_clk`` are asynchronous, and every crossing
between them is synchronized inside the top. A chip tree must therefore
balance neither clock against the other, but must allow for the 5.5 ns of
``clk`` when it times the top's ports. Every clock network pin of both levels
is held to 0.22 ns of slew (Wapiti-TSE design specification, section 8.5),
and both levels meet that limit at all three corners. The worst pins, at
ss_100C_1v60, reach 0.208 ns at the top and 0.217 ns in the engine.

The top's ``clk`` tree is a trunk of ``clkbuf_16`` cells and repeaters that
the clock script places from the floorplan and fixes. A root buffer beside the ``clk`` pin
drives an engine branch to the four engine clock pins and a top branch through
the dispatcher and crossbar channels, which ends in one tap for each group of
top registers and in the bank clock gates. The tree builder works only below
the taps and gates, and delay cells then bring every branch, the engine branch
included, to one aim, so the top's registers, the SRAM clock pins and the
engines' registers are clocked within 0.06 ns of one another in the mean. The Wapiti-TSE design
specification, section 8.4, gives the structure.

Every port budget of either level counts from the mean clock arrival at that
level's registers, not from the clock port. The resolved constraints name one
register clock pin for each budget (``-reference_pin``), so the budgets hold
only where the clock is propagated through the delivered netlist and
parasitics. Both SRAM reads of each cycle are half-cycle paths launched by the
falling edge at the macro's clock pin, with 5 ns of the 10 ns period. Their
slack is given in section 8.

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

The engine was closed with the larger of half the 10 ns period and a floor of
its port group outside every port, counted from the mean clock arrival at its
registers. The floors are the times that the top took outside the ports in
release 1.3, with about 0.6 ns added (Wapiti-TSE design specification,
section 9.1). The top was closed with 5.0 ns outside its link inputs, 5.4 ns
outside its link outputs and 8.0 ns outside its register port, each counted
from the mean clock arrival at its registers. The Wapiti-TSE port budgets give
every port group's budget, the time that the routed design takes of it in each
mode at ss_100C_1v60, and the margin. Their smallest margins in func, from the
flat timing of both levels, are listed below.

=========================== ============================ ========= ========== ========== ==========
Port group                  Set by                       Floor     Budget     Used       Margin
=========================== ============================ ========= ========== ========== ==========
engine data inputs          ``config_data``              5.8 ns    5.800 ns   4.318 ns   1.482 ns
engine data outputs         ``hit_data``                 4.9 ns    5.000 ns   3.043 ns   1.957 ns
engine control inputs       ``rst_n``                    4.3 ns    5.000 ns   3.984 ns   1.016 ns
engine scan inputs          ``test_scan_in``             5.2 ns    5.200 ns   5.103 ns   0.097 ns
engine scan outputs         ``test_scan_out``            5.8 ns    5.800 ns   4.936 ns   0.864 ns
top link inputs             ``trace_valid``                        4.700 ns   4.227 ns   0.473 ns
top link outputs            ``trace_request_beat[22]``             4.300 ns   3.981 ns   0.319 ns
top register inputs         ``reg_write_data[11]``                 11.500 ns  1.625 ns   9.875 ns
top register outputs        ``reg_read_data[15]``                  11.500 ns  2.252 ns   9.248 ns
=========================== ============================ ========= ========== ========== ==========

For the engine the budget is the time outside its ports, and for the top the
time left inside its ports after the delay outside and the setup uncertainty.
The top's figures are timed under its delivered constraints, whose port delays
count from the register that they name. The smallest hold margins are 0.094 ns
at the engine's data inputs and 0.140 ns at the top's register inputs, both at
ff_n40C_1v95. None of these worst paths runs through an SRAM. Timed flat
across both levels, func has +0.140 ns of setup slack at ss_100C_1v60 and
+0.130 ns of hold slack at ff_n40C_1v95.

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
of the top's own flops and eight through each engine, shifted at 40 ns on both
clocks. The top's seven ``clk`` chains hold 458 to 461 flops and its
``host_clk`` chain 94, and each engine's chains hold 523, so the
longest chain has 523 flops. Every spare flop of both levels (56 at the top
and 16 in each engine) is on a chain, and none of them is in use. The memory
BIST tests all seven macros in parallel when ``test_bist_mode`` is 1 at the
release of ``rst_n``, and finished in 6,162 cycles in the release run. The
chains, the test inputs' rules, the BIST sequence and the reset bypass are
given in the Wapiti-TSE test port map, which ``make scan-map`` generates from
the routed layouts.

8 Memories and estimates
========================

The seven SRAMs are sky130 OpenRAM macros that come with a typical timing view
only (1.8 V, 25 C). That view stands in at every corner with a 10% derate each
way, and its power and the IR drop rest on the assumed macro power of section
2. Every figure that rests on an SRAM view is therefore an estimate. These are
listed below.

========================================== ============================ ================================
Figure                                     Value at the release         Rests on
========================================== ============================ ================================
Worst half-cycle SRAM read, setup          2.776 ns slack, func, ss     typical Liberty, 10% derate
(``u_index_bank0``)
Worst SRAM read, hold                      5.244 ns slack, func, ff     typical Liberty, 10% derate
(``u_segment_bank1``)
Worst path into an SRAM, setup             2.993 ns slack, func, ss     typical Liberty, 10% derate
(``csb0`` of ``u_segment_bank1``)
Worst SRAM input slew                      0.137 ns at ss, bound 0.35   Liberty tables, which end at
(``din0[9]`` of ``u_index_bank0``)                                      0.04 ns, so setup and hold of
                                                                        the macro are extrapolated
Top power on the workload                  104.2 mW, tt                 4 mW or 3 mW for each macro
IR drop at the top                         0.265% ``VGND``, 0.245%      the same macro power
                                           ``VPWR``
Port budget figures that run through an    none of the worst paths      typical Liberty, 10% derate
SRAM                                       (Wapiti-TSE port budgets)
========================================== ============================ ================================

The flow reads run-time copies of the SRAM views that add antenna gate area
to each input pin and drop the 0.04 ns slew limit of the Liberty files, which
no cell meets. These copies are not part of the delivery. A timer that reads
the kit's own SRAM Liberty with the delivered views therefore reports input
pins of all seven macros over that limit. Sign-off lists the 152
``addr0``, ``addr1`` and ``wmask0`` pins that carry it and holds them to the
constraints' general limit of 1.0 ns instead. Every SRAM input other than the
clocks is also driven by a buffer on the nearest site outside the macro's halo
and is held to 0.35 ns. The timer takes no slew limit on a single pin, so that
bound is not in the delivered SDC. It is a value of the top's source
constraints that ``make sram-slew`` checks on the routed design, where the 397
SRAM input pins stay within it and the clock pins see at most 0.138 ns. A chip
that has characterized views of these macros at ss and ff should time the top
again with them.
