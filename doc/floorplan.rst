Floorplan
=========

The cache is laid out as three hardened levels. Four copies of the data
bank ``l1d_bank`` are stacked north to south, the tag partition ``l1d_tag``
runs the full height of that column along the east edge, and the top
``l1d`` holds a strip of its own logic on the west side and the channels
between the partitions. This document derives each outline from the SRAM
views of the ASAP7 platform and the utilization targets of the
specification. The layout scripts in ``flow/`` find every macro and port
by name, so the numbers below appear in the scripts only where a level
takes a size from another level (``flow/common/outline.tcl``) and as the
die and core boxes of each level's ``config.mk``.

Units are microns. The placement site is 0.054 by 0.270, so widths are
whole multiples of 0.054 and heights of 0.270. SRAMs are placed with
their lower edge on a multiple of the M4 pitch (0.048), which puts their
pins, all on M4 along one edge, on the M4 tracks. Each pin lies in the
upper half of its pitch, so an SRAM mirrored about the horizontal axis is
placed half a pitch (0.024) higher or lower, whichever keeps it inside
the core.

=================== ======= ======== ========== ================
SRAM                width   height   area       pins
=================== ======= ======== ========== ================
``fakeram7_64x256`` 33.250  46.800   1,556.10   left edge, M4
``fakeram7_64x21``  5.510   11.200   61.71      left edge, M4
``fakeram7_256x34`` 8.930   42.000   375.06     left edge, M4
=================== ======= ======== ========== ================

Utilization is the standard-cell area, taps and clock-tree and repair
buffers included, fill and decap excluded, over the core area less the
macros' footprint. Each partition's width is set so that the finished
layout meets its target. Global placement already includes the scan
flops, the taps and the placer's own buffers, and the clock tree, hold
and timing repair are taken to add another 10% (the factor *g* = 1.10
below). ``scripts/check_floorplan.tcl`` projects every placed layout by
the same factor and fails when the result exceeds the target or falls
more than five points below it.

Data bank
---------

Sub-bank 0 forms the west half of the bank and sub-bank 1 the east half.
Each is a two-by-two group of ``fakeram7_64x256`` around a vertical logic
channel, where the way select, ECC and merge logic sit. Ways 0 and 1 form
the west column and ways 2 and 3 the east column, with the even way in the
north row. The west column is mirrored about the vertical axis and the
east column is not, so that all read, write, address and control pins
face the channel. The south row is also mirrored about the horizontal
axis, which puts the read ports of all four ways (the lowest 12.3 of each
macro's pin edge) next to the band between the rows.

============ ============= ====================== ===================
row          west column   east column            read ports, y
============ ============= ====================== ===================
north        MY            R0                     52.8 to 65.1
south        R180          MX                     34.8 to 47.1
============ ============= ====================== ===================

The four ``fakeram7_64x21`` check-bit SRAMs of a sub-bank sit back to back
at the ends of its channel, those of ways 0 and 1 facing west (R0) and
those of ways 2 and 3 facing east (MY), two at the north end and two at
the south end. There they face only the address and control pins of the
data SRAMs.

With both rows upright, the read data of the south row ran the length of
the channel to the way select, and the south check-bit SRAMs narrowed the
channel beside the south read ports. Only M3 and M5 run north-south in a
channel, and the trial route found 1,100 to 1,250 nets crossing each
height of the channels against about 1,000 usable tracks (total overflow
23,065, see the run records of the bank). Flipping the south row took
this to 7,227, and the pin order below to 275.

Height
~~~~~~

The two rows of data SRAMs take 2 x 46.800 = 93.600. Between them lies a
horizontal routing band. With the rows abutted, the only east-west layer
across the two middle columns is M6, and the first trial route of the
bank put 1,186 and 1,214 nets across them against 1,484 M6 tracks, with a
mean use of 100 to 103% of the gcells over those columns. A band of 5.76
adds M2, M4 and M6 tracks across the whole bank and also carries the M6
supply straps that feed the SRAMs (see `Power grid`_). The core is then
93.600 + 5.760 + 0.540 = 99.900 tall, or 370 rows, because the south row
of data SRAMs stands 0.540 (two rows) above the core's south edge. Flush
with the edge, the wires that run along it found no free M6 track past the
foot of a pin edge, and the router left a short there. The die adds one
row height (0.270) above and below the core, so that the outer M1 and M2
rails stay inside it, and is 100.440 tall.

Width
~~~~~

The sixteen SRAMs cover 8 x 1,556.10 + 8 x 61.71 = 12,942.5. The routed
bank of the first full pass (run ``bank_port_drivers``) takes A = 3,074 of
standard cells, taps, tree and repair buffers included, so at 50%
utilization the finished layout needs

  free area = A / 0.50 = 6,148

and the core is (6,148 + 12,942.5) / 99.900 = 191.1 wide, taken as 3,539
sites, 191.106. Each sub-bank is half of that, 95.553, and its channel is
95.553 - 2 x 33.250 = 29.053 wide. The first floorplan was sized from the
placed netlist alone with an allowance of 10% for the tree and repairs
(189.216), and the routed bank came out at 51.6%.

A margin of 2.160 on the west and east sides of the core holds no rows.
Pins sit on the die edge on M4 and M6, and the M4 pins need that room to
reach M5 before the SRAM, which blocks M1 to M4, begins. The die is
191.106 + 2 x 2.160 = 195.426 wide, 19,628 in area.

======== ======================= =====================
item     box                     size
======== ======================= =====================
die      0 0 195.426 100.440     195.426 x 100.440
core     2.160 0.270 193.266     191.106 x 99.900
         100.170
channel  two, one per sub-bank   29.053 wide
band     between the SRAM rows   5.688 after snapping
======== ======================= =====================

Pins
~~~~

Pins lie on the west and east edges only, on M4 and M6, with at least two
tracks between neighbours. Each group takes a stretch of its edge in
proportion to its number of pins, in the order below from south to north.

==== ======================================================================
edge groups, south to north
==== ======================================================================
west ``st_data_w[127:0]``, ``st_be_w[15:0]``; ``res0_*``; ``clk``,
     ``rst_n``, ``scan_*``, ``inj_*``, ``err_*``; ``res1_*``;
     ``st_data_w[255:128]``, ``st_be_w[31:16]``
east ``rl_data[255:0]``, ``rl_poison[0]`` and ``cr_*`` together;
     ``gnt_*``, ``lk0_*``, ``lk1_*``; ``st_data_e``, ``st_be_e``;
     ``rl_data[511:256]``, ``rl_poison[1]``
==== ======================================================================

The result buses sit in the middle of the west edge, nearest the ECC
logic at mid-height, and sub-bank 0's store data at the two ends, nearest
the write ports. The result registers of both ports are in sub-bank 0's
channel, so their fan-out to the pins crosses the west column on M6
instead of running along the channel. Reload half 0 shares the south half
of the east edge with the castout data, so that its crossing to sub-bank 0
spreads over twice the height.

Store data enters each half at its own edge, so that only sub-bank 1's
results, sub-bank 0's reload half and the castout read data must cross
the middle columns.

Clock tree
~~~~~~~~~~

The registers' tree is built with ``BUFx12`` and the SRAMs off it. Each
SRAM then gets a buffer of its own beside its clock pin, fed from the net
above the leaf buffer of the nearest ungated register, so that it passes
as many buffers as the registers do. The tree builder would otherwise put
the SRAMs on a tree of their own, clocked up to 178 ps ahead of the
registers, and every write into them would miss setup. The constraints
are read again once the tree stands, so that the port budgets are taken
against its mean arrival.

Routing
~~~~~~~

Signal routing uses M2 to M6. Over an SRAM only M5 and M6 are free, and
nets running along a channel would reach the free M5 tracks just inside a
pin edge by short M6 jogs, which collide with the buses crossing the SRAM
row. M5 is therefore blocked for 0.6 inside the pin edge of each data
SRAM during routing, clear of the tracks that serve the pins themselves.
A deeper blockage, up to the first supply strap, overflowed the global
route over ``u_sub1.u_data1``. With the 0.6 blockage the detailed route
leaves one short of 60, an M6 jog in the lowest track of the core by
``u_sub0.u_data3`` that reaches past the blockage to the next free M5
track.

Tag partition
-------------

The eight ``fakeram7_256x34`` form one column along the east side of the
partition, with their pins facing the logic to the west. Copy 0 is
stacked down from the north edge and copy 1 up from the south edge, way 0
of each copy nearest the middle, where the arbiter's neighbours, the line
buffers and the castout buffer lie. With the column on the west side, the
3,200 or so nets from the banks' pins crossed it on M6 and came down at
its pin edge, where the detailed route stopped at 113 M6 spacing and V5
cut faults.

Outline
~~~~~~~

The die area follows from the utilization target, 53% with the final
netlist. The routed base netlist takes 5,487 of standard cells, and the
final drop adds about 17.5%, so the free core is 5,487 x 1.175 / 0.53 =
12,165, and with the SRAMs (3,000.5) the core is about 15,165 and the die
about 17,068.

As a strip beside the whole bank column (434.160 tall) that area is 39.3
wide, and such a strip did not route: its logic area beside the SRAM
column is 25 wide, and nearly all of the partition's long wires run north
and south in it on M3 and M5 (runs/l1d_tag_outline.rst). The same area
as a shorter, wider rectangle gives each cut through it about 31% more
vertical tracks, and the logic spreads over less height:

  height = 8 x 42.000 + 6 x 0.540 + 5.280 + 2 x 0.270 = 345.060 (1,278 rows)

  width = 17,068 / 345.060 = 49.5, taken as 836 sites of core, 45.144,
  plus 2 x 2.160 = 49.464

The SRAM column leaves 5.280 between the two stacks. The partition lies
across the middle of the bank column, 33.600 above the column's origin
(``tag_offset``), where it faces 66.8 of bank 3, banks 2 and 1 in full
and 45.0 of bank 0, and the number of the end banks' pins beyond its
ends is about the same at both.

======== ======================= =====================
item     box                     size
======== ======================= =====================
die      0 0 49.464 345.060      49.464 x 345.060
core     2.160 0.270 47.304      45.144 x 344.520
         344.790
======== ======================= =====================

The castout read buses of banks 0 and 1 and of banks 2 and 3 are ORed in
kept modules, whose gates sit beside the inner bank's pins, so that one
256-bit bus from each half of the column reaches the castout buffer. Left
to synthesis, the four buses ran to one OR beside the buffer. The reload
data and its poison bits have a register for each half of the column.

Pins
~~~~

Positions are the partition's own, tag_offset below the column's. The
reload copy, castout-read bus and grant bits of bank *b* are placed from
the bank's abstract (``BANK_ABSTRACT`` in the level's settings): each pin
takes the layer and the y of the bank pin that it joins, plus the bank's
offset above the column's origin, less tag_offset, so that every hop
across the vertical channel is a straight wire. The bank's abstract must
therefore exist before the partition's floorplan, and a change of the
bank's east pins needs a new floorplan of this partition.

The pins of bank 0 and bank 3 whose partner lies beyond the partition's
ends, 327 at the north end and 334 at the south end, go on the north and
south edges on M5, every second track from the west. The top takes each
of their wires north or south and then west to the bank's edge in its own
area beside the column's ends, so the pins whose partners lie further out
stand further east, and no two of these wires cross.

The SRAM column covers the whole east side and blocks M1 to M4 there, so
the fill and castout pins cross it on M6, every second track outwards
from a centre 85 above the middle (``tag_port_offset``), the fill port
below it and the castout port above. The line buffers and the castout
buffer are registered beside them and so lie in the north half. Over the
column only every second pair of M6 straps stays.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - edge
     - where
     - ports
   * - west
     - level with bank *b*'s own pins, within the partition's height
     - ``rlb_data``, ``rlb_poison``, ``crb_data``, ``crb_poison``, and the grant bits of bank *b* (``gnt_valid[2b+1:2b]`` and so on)
   * - north
     - beyond its north end, on M5
     - bank 0's pins of the same kinds
   * - south
     - beyond its south end, on M5
     - bank 3's pins of the same kinds
   * - west
     - north channel, 14.8 on its centre
     - ``fwd_valid[0]``, ``fwd_data[0]``
   * - west
     - middle channel, 14.8 on its centre
     - ``fwd_valid[1]``, ``fwd_data[1]``
   * - west
     - between bank 2's pins and the forwarding pins
     - ``lk0_*``, ``lk1_*``, ``rst_n``
   * - west
     - between the forwarding pins and bank 1's pins
     - ``clk``
   * - west
     - facing bank 2's store pins
     - ``ld0_*``, ``ld1_*``, ``st_*``, then ``ln_*``
   * - west
     - between banks 3 and 2
     - ``init_done``, ``way_disable``, ``inj_*``, ``lose``, ``fill_dropped``, ``fill_orphan``, ``scan_*``
   * - east
     - below a centre 85 above the middle, on M6
     - ``fill_*`` of the fill port
   * - east
     - above that centre, on M6
     - ``co_*``

The partition has no pins of its own facing a bank's store pins, which
the store copy reaches down the vertical channel. The requests and the
line events use that room beside bank 2, just south of the middle, where
the arbiter, the grants and the line control then lie. With the fill and
castout pins in the middle, the placer put the line buffers there and
the control at one end, and the requests missed their budget by 108 to
160 ps after routing (runs/l1d_tag_outline.rst).

No reload pin of the banks beside a forwarding bus may lie within 2.2 of
its pins, and the pin script fails if one does. The forwarding pins are
placed in the base already, so that the final drop keeps every pin where
it is.

Final drop
~~~~~~~~~~

The final partition (``l1d_tag_final``) keeps the outline, every pin and
the eight SRAMs of the base, and takes its pins' shapes from the base's
routed DEF. Its routed cells take 6,008, 9.5% more than the base's and not
the 17.5% planned, so it fills 47.9% of the free core against the 53%
target. Its routing, not its area, decides the layout: the band north of
port 0's forwarding pins (y above 292) is a soft blockage, so that global
placement keeps the line buffers and their selects south of the cut that
the north banks' reload copy, castout read bus and port 0's bus must
cross, and M3 and M5 keep a reserve of 0.15 in the global route instead of
0.25. With the reload entries kept once for each half of the column
(specification, Reload buffer of the final drop), the global route ends 9
tracks over with no gcell edge short (run ``tag_final_split``).

Top
---

From west to east the top holds a strip of its own logic, the bank column,
a vertical channel, the tag partition and a gap of 4.320 with rows for the
port buffers between the tag partition's east pins and the core edge.
North and south of the column lies a margin of 13.770 with rows for the
top's cells, and the core is 1.080 inside the die on every side for the
pins. The tag partition is shorter than the column and leaves an area of
the top's own beside the north end of bank 0 and the south end of bank 3,
where the top's wires take the end banks' pins that lie beyond it.

Partition origins lie on a multiple of 0.192, where the M4 to M7 tracks of
the top and of the partitions coincide. The column's origin is centred in
the core and put on that grid, and each bank and the tag partition lie at
fixed offsets above it, the multiple of 0.192 nearest to the bank's place
in the column (``bank_offset``) and 33.600 for the tag partition
(``tag_offset``, both in ``flow/common/outline.tcl``). The tag partition's
pins take the same offsets, so every pin of a bank's east edge that faces
the tag partition lies exactly level with its partner.

====== ============ ==================
bank   offset       channel below
====== ============ ==================
0      333.696      10.728
1      222.528      10.920
2      111.168      10.728
3      0            none
====== ============ ==================

The vertical channel is 10.782 wide. All channels are under the limit
of 12.

Width: the west strip is 37.908 (702 sites). With it the die is

  1.080 + 37.908 + 195.426 + 10.800 + 49.464 + 4.320 + 1.080 = 300.078

wide, and the aspect ratio is 463.860 / 300.078 = 1.55. The outline is
fixed for both revisions from here on, so the strip is sized for the
final drop as well, whose two forwarding buses join the return ORs in it.
At 33.480 the final drop's wires were estimated to fill 92% of the strip's
vertical tracks, at 37.908 81%; a strip of 27.74 would give exactly 1.6:1. The gap of 4.320 east of the tag partition holds rows of 3.240 for
the buffers of the fill and castout ports, which sign-off wants at every
port; with a gap of 1.080 and no rows there, their hold buffers stood far
away and their wires crowded M7 over the tag partition. With a strip of 22.680 the top's global route overflowed by about
60,000 in the strip, where the four banks' result buses run north and
south to the return registers.

Height: 1.080 + 13.770 + 434.160 + 13.770 + 1.080 = 463.860.

Global placement keeps the top's cells out of the three channels between
the banks and out of the vertical channel by soft blockages, which leave
room for repair buffers and keep the channels' tap cells. Cells placed in
the channels between the banks took M2 and the ends of the crossing wires.
Without the blockage over the vertical channel, the load ports' request
registers and store-order compare were pulled towards the tag partition's
pins and their wires filled the middle channel (global-route overflow
10,948, against 490 with it). A fence that held every cell of the top in
the west strip was tried and took the global route's overflow to 481,476.

The top's clock tree serves its own registers only. Each partition's clock
pin is fed from the port by a chain of buffers at most 160 apart, and the
side that is early, the registers' tree or a partition's chain, gets small
delay buffers at its root until the mean arrival at the top's registers
and at each partition's registers (the pin's arrival plus the arrival
behind the pin that the partition's views record) lie within 10 ps of
the latest. The partitions' own trees then count fully toward the flat
insertion delay and skew.

Pins of the top:

====== ====================================================================
edge   ports
====== ====================================================================
west   ``clk``, ``rst_n``, ``ld0_req_*``, ``ld1_req_*``, ``ld0_ret_*``,
       ``ld1_ret_*``, ``st_*``, ``ln_*``, requests towards the north
       channel, line events towards the south one
north  ``pclk``, ``presetn``, ``apb_*``, over the west strip
south  ``scan_en``, ``scan_in``, ``scan_out``, over the west strip
east   ``fill_*``, ``co_*``, level with the tag partition's own pins
====== ====================================================================

Every port of the top has a buffer beside its pin, in the west strip, the
north and south margins or, for fill and castout, the rows east of the tag
partition. The ports are registered next to their pins, in the west strip
or, for fill and castout, inside the tag partition.

Global routing of the top keeps the tracks of the forwarding buses free in
the north and middle channels, from the west edge of the core to the tag
partition. A channel is about 10.7 tall and has about 390 tracks on M4 and
M6, and a bus takes 257 of them, 65 to 66% of each layer on top of the
layers' own margins (``flow/l1d/fastroute.tcl``).

Power grid
----------

Each partition has M1 and M2 rails along the rows, M5 straps (0.120 wide,
pitch 5.400) over the core and M6 straps (0.288 wide, pitch 5.400) whose
M6 shapes are the partition's supply pins. The SRAMs' supply pins are
horizontal M4 stripes across each macro, and the M5 straps that cross
them are joined to them.

Over the columns of the large SRAMs only every second pair of M6 straps
runs, 10.800 apart, which leaves 94% of the M6 tracks there to the
signals that cross them. One pair (power and ground) lies in the middle of
the band between the north and south rows, its offset computed from the
band, and the others at multiples of 10.800 from it. These straps cross
the M5 straps over the SRAMs and feed them, so that no SRAM pin is more
than about 5.4 of M5 from an M6 strap. With the band's pair alone the data
SRAMs saw a static drop of 4.1% and the tag partition's far SRAMs 86%.
The script marks the rest of each column with temporary routing blockages
on M6, which pdngen leaves its straps out of, and removes them once the
grid is built.

A check-bit SRAM of the bank is 5.510 wide, so the core's M5 pitch
crosses it with one strap of each net, and its whole current passed
through that strap and the one column of vias beneath it. The sign-off
power analysis gives each check-bit SRAM 2.6 mW, against 4.3 mW for a data
SRAM 25 times its area, and the static drop there was 1.10% on VDD and
0.99% on VSS. Each check-bit SRAM therefore has a grid of its own, two
pairs of M5 straps of the core's size at a pitch of 2.700, joined to its M4
pins and to the channel's M6 straps that cross it. pdngen leaves the
core's M5 straps out of the SRAM and its halo. With this grid the drop at
the check-bit SRAMs, still the largest in the bank, is 0.61% on VDD and
0.56% on VSS. Over the two check-bit SRAMs at each channel end run four
pairs of M5 straps, where the core's pitch put two or three.

The top has the same rails and M5 and M6 straps in its own rows, M7
straps (0.288 wide, pitch 10.800) over everything, and M8 and M9 straps
(1.600 wide, pitch 21.600) that carry the power and hold the top's supply
pins. The partitions' M6 pins are joined to the M7 straps that cross them.

Scan
----

After the floorplan every rising-edge flop (DFFHQN) is replaced by the
scan flop of the same drive and threshold voltage (SDFH). Both have only
QN, so the logic keeps its polarity and the chains invert at every stage.
Flops with an asynchronous reset, which are the reset synchronizers of the
top, have no scan twin and stay out of the chains.

After global placement the chains are stitched by location. The flops of
each clock domain are ordered along a path that runs up and down vertical
strips 5.4 wide from west to east, and the path is cut into chains of
equal length. Each domain gets a share of the level's eight chains in
proportion to its flops, at least one, and the largest domain takes the
first ports. A synchronizer's second stage always follows its first
stage, and no chain ends on a first stage or on a flop that already drives
a port. ``scan_en`` reaches the flops through a buffer tree.

========== ============== ========== =====================================
level      ports          chains     flops per chain
========== ============== ========== =====================================
l1d_bank   ``[7:0]``      8          326 or 327
l1d_tag    ``[7:0]``      8          821 or 822
l1d        ``[47:40]``    7 + 1      986 or 987 (``clk``), 134 (``pclk``)
========== ============== ========== =====================================

At the top, bank *b* takes ``scan_in`` and ``scan_out`` bits ``[b*8+:8]``
and the tag partition bits ``[32+:8]``, which the RTL connects.

Routing layers
--------------

The partitions route signals on M2 to M6 and the top on M2 to M7. Global
routing keeps 25% of each layer in reserve, and 10% of M6 and M7, which
carry long straight runs over the SRAM columns and along the channels with
no pins beneath them.
