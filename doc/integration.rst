.. ----------------------------------------------------------------------
.. integration.rst    Notes for chip integration of Wapiti-TSE
.. ----------------------------------------------------------------------

=====================================
Wapiti-TSE integration notes
=====================================

1 Deliverables
==============

Wapiti-TSE is delivered as the top level ``tse_top`` with the engine
partition ``tse_engine`` hardened once and placed four times. ``make views``
rebuilds both levels from the RTL and writes the hand-off views of each level
to ``build/LEVEL/views/``, as listed below.

==================================== ==================================================
File                                 Content
==================================== ==================================================
``LEVEL.gds``                        layout, pin shapes on both pin datatypes
``LEVEL.lef``                        abstract for placement and routing
``LEVEL_CORNER.lib``                 timing view at ss_100C_1v60, tt_025C_1v80 and
                                     ff_n40C_1v95, each written in a session of its own
``LEVEL.v``, ``LEVEL_powered.v``     routed netlist, without and with supply pins
``LEVEL_CORNER.spef``                extracted parasitics of each corner
``LEVEL.sdc``                        constraints of the functional mode
==================================== ==================================================

The constraints of every mode are ``constraints/tse_top.sdc`` (func, shift
and bist, chosen by ``SIGNOFF_MODE``) and ``constraints/tse_engine.sdc`` (func
and shift). The scan chains are listed in the Wapiti-TSE test port map, which
``make scan-map`` generates from the routed databases.

2 Physical data
===============

The outlines, layers and supplies of the two levels are given below.

================== ================================== ==============================
Item               ``tse_top``                        ``tse_engine``
================== ================================== ==============================
Outline            2770.1 um x 1846.9 um              635.3 um x 695.5 um
Routing layers     met1 to met5                       met1 to met4
Supply pins        VPWR, VGND on met5 straps          VPWR, VGND on met4 straps
Strap pitch        27.2 um (met5), 27.14 um (met4)    50 um (met4)
SRAM supplies      vccd1, vssd1 joined to VPWR and    none
                   VGND by met5 straps
================== ================================== ==============================

The top's supply is fed at both ends of every met5 strap, on the west and
east edges of the die. The feed points used for the drop analysis are in
``signoff/tse_top.power.toml``, which the floorplan generates. The static drop
limit of 3% per rail is shared as 1.5% inside the engine and 1.5% at the top,
so a chip grid feeding the top must keep its own drop to the top's pins out of
those figures.

Trace pins lie on the west edge along the engine row. The register port, the
test port, the clocks and the resets lie on the south edge, in the bay between
segment bank 3 and index bank 0, with the clocks and resets within 101 um of
the middle of the edge.

3 Clocks and timing
===================

``clk`` (12 ns) and ``host_clk`` (20 ns) are asynchronous. No clock groups are
used. Every crossing is bounded by ``set_max_delay -ignore_clock_latency`` of
one ``clk`` period, with hold removed by ``set_false_path -hold``, and both
reset pins by the same bound. In shift mode both clocks run at 40 ns.

Port delays count from the mean clock arrival at the level's registers. The
trace ports have 5.0 ns outside for inputs and 5.4 ns for outputs, the
register port 8.0 ns both ways, and the test ports 2.0 ns. The engine's
registered ports give half of the 12 ns period to the outside. Flat timing of
the routed pair showed the top using at most 4.83 ns of an engine input port's
6.0 ns (``test_scan_in``) and 4.80 ns of an output port's (``hit_valid``), so
the budgets hold with margin. The scan outputs take 6.16 ns in ``func``, where
they carry no function; in ``shift`` the period is 40 ns.

The insertion delay of ``clk`` from its port to the registers and SRAM clock
pins of both levels is 3.95 to 4.89 ns at the slow corner, with group means of
4.20 to 4.53 ns, on the routed design of the release run. A chip tree that
drives ``clk`` must allow for it. The Wapiti-TSE design specification, section
8.4, gives the figures of each group and the slack of the half-cycle SRAM
reads, which ``make clock-tree`` measures.

Each engine's timing view is written from the engine's functional
constraints. The engine's test-mode reset bypass therefore has no arc in the
view, and only flat timing (``make flat-timing``) times the shift-mode path
from the top's ``rst_n`` pin into the engines' flops.

4 Memories
==========

The seven SRAMs are sky130 OpenRAM macros with a typical timing view only
(1.8 V, 25 C). They are timed at every corner from that view with 10% derates,
and their power is taken as 4 mW for each 512x32 and 3 mW for the 256x32.
Every figure that rests on an SRAM view, the read paths' slack, the power and
the IR drop, is therefore an estimate. The flow reads run-time copies of the
SRAM views, made by ``flow/views/sram_views.tcl``, that add antenna gate area
to the input pins and drop the 0.04 ns pin slew limit of the Liberty files.
Sign-off holds those pins to the constraints' 1.0 ns limit instead. Every
SRAM input other than the clocks is driven by a pin buffer and is held to a
tighter bound, which the constraints give as ``sram_input_max_slew`` and
``make sram-slew`` checks on the routed design, since the timer takes no slew
limit on a pin. The measured slews are given in the Wapiti-TSE design
specification, section 7. Every such slew lies beyond the last index of the
SRAM Liberty (0.04 ns), so the macros' setup and hold there are extrapolated
estimates.

5 Test
======

Scan is inserted by the flow: every flop becomes a scan flop after the
floorplan and the chains are stitched by placement. The engines have eight
chains each and the top has eight, of which chain 7 holds the ``host_clk``
flops. ``test_mode`` and ``test_scan_enable`` are static in each mode. The BIST
runs when ``test_bist_mode`` is 1 at reset release and needs 6,162 ``clk``
cycles from the release of ``rst_n`` in simulation.
