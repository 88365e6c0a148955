.. ----------------------------------------------------------------------
.. centre.rst         Top arrangement with a centre column
.. ----------------------------------------------------------------------

=====================================
Wapiti-TSE top, centre arrangement
=====================================

1 Arrangement
=============

The four engines stand in one row between two SRAM rows, split in pairs by a
centre column. The checkpoint table stands at the top of that column and the
dispatcher core takes the rows under it, so that every engine's hit and
segment buses reach the dispatcher within one engine width. The north row
holds segment banks 0 to 2 and leaves a bay at its east end. The south row
holds segment bank 3 at the west end, a bay for the register block, the BIST
controller and the south pins, and the two index banks at the east end. The
die is 2949.52 um x 1966.56 um (1.5:1, 5.800 mm2).

The macros are placed as listed below.

======================== ======= ======================================= ============
Instance                 Row     Place (lower left, um)                  Orientation
======================== ======= ======================================= ============
``u_segment_bank0`` to 2 north   x 42.32, 785.68, 1529.04, y 1502.46     MX
``u_engine0``, 1         engine  x 118.68, 678.04, y 591.60              R0
``u_checkpoint_table``   engine  x 1276.04, y 1024.70                    R180
``u_engine2``, 3         engine  x 1850.12, 2409.48, y 591.60            R0
``u_segment_bank3``      south   x 42.32, y 46.56                        R0
``u_index_bank0``, 1     south   x 1480.74, 2224.10, y 46.56             MX
======================== ======= ======================================= ============

The north row turns port 1 south to the crossbar channel and takes the trace
writes on its north edge gap, which they reach from the west column. Segment
bank 3 faces the dispatcher channel with port 1, and its read data climbs the
west column to the crossbar. The index banks turn port 0 north to the
dispatcher and give their read data to the register block along the south
edge gap. The table is turned by 180 degrees: its read data faces the
dispatcher core and the register block below, its port 1 address the west
gap, its write data the crossbar channel and its port 0 control the east gap.
The engines take the split pin plan, with ``sample_`` pins north and all
other pins south.

Turning the index banks so that port 1 faces the dispatcher channel, as the
architecture plan's floorplan rule asks (Wapiti-TSE architecture plan,
section 11), was tried. The hit writes then run in the south edge gap, the
read data crosses the dispatcher channel to the bay, the die grows to
2973.90 um x 1982.88 um and global routing ends 997 tracks over the adjusted
capacity instead of 425, so the mirrored banks are kept.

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

The met5 tracks over the near half of the engine row (97) also carry long
buses past a channel. Those over the SRAM rows are left to the trace writes
along the north edge gap and to the host reads along the south edge gap. The
top's own logic runs about 160 nets between the crossbar and bank control
above and the dispatcher below. The routed rows arrangement carried 158 of
them across its engine row, and here the two gaps beside the table share
them. The channels and gaps are listed below, with the nets counted for each
and the nets that the global routes of section 5 cross at its worst cut.

=================== ========================================= ====== ======== ======== ========
Channel or gap      Nets counted at the worst cut             Nets   Planned  Placed   Routed
                                                                     (um)     (um)     nets
=================== ========================================= ====== ======== ======== ========
crossbar channel    samples of E2 and E3, read data of all    230    73       76.4     183
                    four segment banks, table write data
dispatcher channel  buses of E2 and E3 at the column's east   321    124      128.5    284
                    edge and the index banks' write data
                    (286 for E0 and E1 at its west edge)
west column         trace writes to the north row, read data  144    108      110.8    193
                    of segment bank 3
gap west of table   table port 1 address, half the logic      88     66       68.1     121
gap east of table   table write data and port 0 control,      123    93       94.3     34
                    half the logic
gaps E0-E1, E2-E3   none counted, wires only                         30       29.44    9, 0
=================== ========================================= ====== ======== ======== ========

The busiest routed cut of the dispatcher channel lies between engines 0 and
1 (284 nets), where engine 0's hits and the trace writer's request buses
pass, and each edge of the centre column carries about 218. The smallest
channel is 36.8 um (both halos and four rows of cells). The
crossbar channel is also held to 60 um at least, because the table and the
north row must stand 60 um apart like any two SRAMs.

3 Outline
=========

The stack of rows from south to north sets the height, as derived below.
Each SRAM row is snapped so that its top edge lies 0.8 um above a multiple of
6.9 um, which can take up to 6.9 um from its channel. The edge gaps are 32 um,
because a gap under 30 um must stay free of cells, and the buffers at the
pins stand beyond the 10 um halo. Engines have a 5 um halo.

============================================ ============
Item                                         Height (um)
============================================ ============
edge gap below the south row                 32.00
south SRAM row                               416.54
snap allowance                               6.90
dispatcher channel                           124.00
engine row                                   834.44
crossbar channel                             73.00
snap allowance                               6.90
north SRAM row                               416.54
edge gap above the north row                 32.00
stack                                        1,942.32
core, in whole rows of 2.72 um               1,944.80
die, with margins of 10.88 um                1,966.56
============================================ ============

The engine row sets the width, as summed below. Engine 3 stands flush with
the east edge of the core, since its east face has no pins.

============================================ ============
Item                                         Width (um)
============================================ ============
west column                                  108.00
four engines                                 2,119.68
two gaps between engines                     60.00
gap west of the table                        66.00
checkpoint table                             479.78
gap east of the table                        93.00
engine row                                   2,926.46
core at 1.5:1, in whole sites                2,929.28
============================================ ============

The west column takes the 2.82 um left over. With the engine area fixed, the
row width falls and the stack rises with the engine height, and the two
meet at about 835 um. The engine outline of 529.92 um x 834.44 um is that
height, so no other engine shape gives a smaller die for this arrangement.
The north row needs 2,233 um and the south row, with the smallest bay for
the 173 south pins, 2,352 um, so neither sets the width.

4 Area and utilization
======================

The areas of the outline are listed below. The top's cells are measured at
the floorplan, with scan flops and the fixed SRAM input buffers.

============================================== ==========
Item                                           Area (mm2)
============================================== ==========
six 512x32 SRAMs                               1.707
one 256x32 SRAM                                0.191
four engines, 529.92 um x 834.44 um each       1.769
core                                           5.697
placeable rows of the top                      1.772
top cells at the floorplan                     0.181
die                                            5.800
============================================== ==========

The top's utilization is 10.2% of its placeable rows at the floorplan and
10.5% after placement, against the 45% starting target. The bay at the east
end of the north row (727 um x 417 um), the south bay (755 um x 417 um) and
the rows under the table hold most of the free area.

5 Exploration run
=================

The arrangement was taken through the floorplan, placement, clock tree and
global routing stages with the same top netlist as the compact rows
arrangement. The engines are an abstract of the engine floorplan at this
outline, with the Liberty views of the earlier engine outline, and the SRAMs
have a typical view only, so every timing figure is an estimate. The results at the slow corner are listed below.

============================ ============== ============== ==============
Stage                        flow mode      shift mode     bist mode
                             WNS / TNS (ns) WNS / TNS (ns) WNS / TNS (ns)
============================ ============== ============== ==============
placement                    +1.312 / 0     +4.207 / 0     +1.312 / 0
clock tree                   +2.489 / 0     +6.280 / 0     +2.489 / 0
global routing               +1.006 / 0     +4.373 / 0     +1.397 / 0
============================ ============== ============== ==============

Global routing completed. After the repairs 399 gcell edges hold 425 tracks
more than their adjusted capacity, all within their free tracks, and 185
diodes were inserted for 428 antenna violations. The excess sits in the
crossbar channel over engine 1 and the west half of the table (x 1100 um to
1300 um), where the sample buses, the north row's read data and the table's
write data meet, and in the dispatcher channel over index bank 0 (x 1900 um
to 2100 um). The compact rows arrangement of the same netlist (2684.56 um x
1789.76 um) stopped in global routing, with 796 nets to cross the edge of its
dispatcher channel between engines 1 and 2 against 571 tracks.

The project's floorplan check of the placed design fails three items, and
passes the die ratio, macro legality, SRAM spacing, edge gaps, pins and the
eight scan chains:

- ``engine_channels``: engines 1 and 2 stand 642.16 um apart, where the
  architecture plan allows 30 um between partitions. The centre column is
  this arrangement itself.
- ``keep_outs``: the check counts the whole span between engines 1 and 2 as
  an engine channel, so the 3,776 cells of the dispatcher core under the
  table fail it.
- ``sram_orientation``: port 1 of the index banks faces the south edge gap,
  as in the rows arrangement. Section 1 gives the reason.

Utilization stays a listed miss. Detailed routing, extraction and sign-off
were not run.
