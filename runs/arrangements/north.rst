.. ----------------------------------------------------------------------
.. north.rst          Top arrangement with the engines along the north edge
.. ----------------------------------------------------------------------

=====================================
Wapiti-TSE top, north arrangement
=====================================

1 Arrangement
=============

The four engines stand in one row flush with the north edge of the core,
with every engine pin on the south face. Below them one shared channel holds
the crossbar and the dispatcher. A middle SRAM row holds segment banks 0 to 2
and the checkpoint table, a second channel runs under it, and the south SRAM
row holds segment bank 3, a bay for the register block, the BIST controller
and the south pins, and the two index banks. Nothing crosses the engine row,
so its engines stand only their halos apart. The die is 2900.76 um x
1933.92 um (1.5:1, 5.610 mm2).

The macros are placed as listed below.

======================== ======= ============================================ ============
Instance                 Row     Place (lower left, um)                       Orientation
======================== ======= ============================================ ============
``u_engine0`` to 3       engine  x 32.20, 743.36, 1454.52, 2165.68, y 1292.00 R0
``u_segment_bank0`` to 2 middle  x 43.70, 832.14, 1635.30, y 619.26           R0
``u_checkpoint_table``   middle  x 2378.66, y 638.30                          MX
``u_segment_bank3``      south   x 69.46, y 46.56                             R0
``u_index_bank0``, 1     south   x 1431.98, 2175.34, y 46.56                  MX
======================== ======= ============================================ ============

Each port faces the logic that it serves, as listed below.

======================== ============================== ==============================
Instance                 Port 0 (writes) faces          Port 1 (reads) faces
======================== ============================== ==============================
segment banks 0 to 2     second channel, trace writer   shared channel, crossbar
checkpoint table         shared channel, dispatcher     second channel, register block
segment bank 3           south edge gap, reached from   second channel, then the gap
                         the writer west of the bank    over the bay to the crossbar
index banks              second channel, reached from   south edge gap, register block
                         the dispatcher beside the
                         table
======================== ============================== ==============================

Turning the table and the index banks the other way, with port 1 toward the
engine row as the architecture plan's floorplan rule asks (Wapiti-TSE
architecture plan, section 11), would send both of the table's buses and the
index banks' write data across the middle row a second time. That turn was
not tried.

2 Channels and gaps
===================

Every channel and gap is sized from the nets that must cross its worst cut,
counted on the pins of the macros that open onto it, and filled to 60% of
its tracks. Clocks, resets and the static test inputs are left out, since
they run in trees of their own. The tracks per micron are the routing layers
across the cut, less the router's adjustment on each and the share of the
supply straps (3.2 um of met4 in 27.14 um, of met5 in 27.2 um), as listed
below.

============= ========================= ===============
Direction     Layers and usable share   Tracks per um
============= ========================= ===============
east-west     met1 0.55, met3 0.80,     3.03
              met5 0.79
north-south   met2 0.65, met4 0.75      2.23
============= ========================= ===============

The met5 tracks over the near half of the engine row (74) also carry long
buses past the shared channel. Those over the SRAM rows are left to the
buses beside them. Buses across the middle row run in the gaps between its
macros. The top's own logic runs about 160 nets between the register block
and the dispatcher. The routed rows arrangement carried 158 of them across
its engine row, and here one gap is sized for them. The channels and gaps
are listed below, with the nets counted for each and the nets that the
global routes of section 5 cross at its worst cut.

=================== ========================================= ====== ======== ======== ========
Channel or gap      Nets counted at the worst cut             Nets   Planned  Placed   Routed
                                                                     (um)     (um)     nets
=================== ========================================= ====== ======== ======== ========
shared channel      buses of E0 and E1, samples among them,   482    225      256.2    531
                    read data of all four segment banks
second channel      trace writes to segment banks 1 and 2,    232    128      156.2    429
                    table read data, engine scan ports
west column         control pins of segment bank 0            9      32       33.6     29
bay gap (S0-S1)     read data of segment bank 3, engine       140    105      105.3    92
                    configuration, clock enables, scan ports
logic gap (S1-S2)   the top's logic, register block to        160    120      120.1    194
                    dispatcher
table gap (S2-T)    index banks' writes                       45     60       60.3     29
bank 3 gap          writes of segment bank 3                  78     59       59.3     44
engine gaps         none                                             10       9.66     0
=================== ========================================= ====== ======== ======== ========

The placer keeps the boundary samples in the shared channel, beside the
registers that drive the engines, so the west column holds only the trace
writer and the control pins of segment bank 0. SRAMs stand 60 um apart, so
no gap between them and neither SRAM-row channel is narrower.

3 Outline
=========

The middle row sets the width, as summed below.

============================================ ============
Item                                         Width (um)
============================================ ============
west column                                  32.00
three segment banks                          2,049.30
bay gap                                      105.00
logic gap                                    120.00
table gap                                    60.00
checkpoint table                             479.78
edge gap                                     32.00
middle row                                   2,878.08
core at 1.5:1, in whole sites                2,880.52
============================================ ============

The south row needs 2,379 um with the smallest bay for the 173 south pins.
The stack from south to north is listed below. Each SRAM row is snapped so
that its top edge lies 0.8 um above a multiple of 6.9 um. The edge gaps are
32 um, because a gap under 30 um must stay free of cells, and the buffers at
the pins stand beyond the 10 um halo. Engines have a 5 um halo.

============================================ ============
Item                                         Height (um)
============================================ ============
edge gap below the south row                 32.00
south SRAM row                               416.54
snap allowance                               6.90
second channel                               128.00
middle SRAM row                              416.54
snap allowance                               6.90
shared channel                               225.00
engine row, flush with the core edge         630.20
stack                                        1,862.08
core at 1.5:1, in whole rows of 2.72 um      1,912.16
die, with margins of 10.88 um                1,933.92
============================================ ============

The 50.08 um left over is split between the two channels. Engines of the
same area fit this die from 629 um to 680 um in height: at the lower end
their row is as wide as the core, less a column of 19 um at each end that
keeps rows with taps up to the north edge, and at the upper end the stack
fills the core. The engine outline of 701.50 um x 630.20 um is the lower
end, which leaves the channels the most height.

4 Area and utilization
======================

The areas of the outline are listed below. The top's cells are measured at
the floorplan, with scan flops and the fixed SRAM input buffers.

============================================== ==========
Item                                           Area (mm2)
============================================== ==========
six 512x32 SRAMs                               1.707
one 256x32 SRAM                                0.191
four engines, 701.50 um x 630.20 um each       1.768
core                                           5.508
placeable rows of the top                      1.633
top cells at the floorplan                     0.178
die                                            5.610
============================================== ==========

The top's utilization is 10.9% of its placeable rows at the floorplan and
11.5% after placement, against the 45% starting target. The shared channel
(about 0.7 mm2 of rows) and the south bay (679 um x 417 um) hold most of the
free area.

5 Exploration run
=================

The arrangement was taken through the floorplan, placement, clock tree and
global routing stages with the same top netlist as the compact rows
arrangement. The engines are an abstract of the engine floorplan at this
outline, with the Liberty views of the earlier engine outline, and the SRAMs
have a typical view only, so every timing figure is an estimate. The results
at the slow corner are listed below.

============================ ============== ============== ==============
Stage                        flow mode      shift mode     bist mode
                             WNS / TNS (ns) WNS / TNS (ns) WNS / TNS (ns)
============================ ============== ============== ==============
placement                    +1.174 / 0     +4.198 / 0     +1.174 / 0
clock tree                   +2.271 / 0     +6.240 / 0     +2.271 / 0
global routing               +1.760 / 0     +5.053 / 0     +1.760 / 0
============================ ============== ============== ==============

Global routing completed. After the repairs 724 gcell edges hold 1,182
tracks more than their adjusted capacity, all within their free tracks, and
51 diodes were inserted for 264 antenna violations. The excess sits in the
second channel at the mouth of the logic gap, over the west end of index
bank 0 (x 1400 um to 1600 um, y 400 um to 700 um), where the register
block's buses, the index banks' read data, the engine scan ports and the
trace writes to segment bank 2 meet. The shared channel carries 531 nets at
the middle of the engine row, 68% of its tracks, without excess. With the
spare height all in the shared channel, the second channel was 128.6 um
wide and the excess was 2,614 tracks on 1,233 edges at the same place.

The project's floorplan check of the placed design fails two items, and
passes the die ratio, macro legality, engine channels, SRAM spacing, edge
gaps, keep-outs, pins and the eight scan chains:

- ``engine_orientation``: every engine has its ``sample_`` pins on the
  south face, which this arrangement needs.
- ``sram_orientation``: port 1 of the table and of the index banks faces
  south, for the reasons of section 1.

Utilization stays a listed miss. Detailed routing, extraction and sign-off
were not run.
