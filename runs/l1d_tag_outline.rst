Tag partition: outline at its utilization target
================================================

The tag partition's die area now has a goal of 16,200 to 17,250 um2, the
outline that 53% utilization gives with the final netlist. The routed
partition was 58.320 x 434.160 um (25,320 um2), a full-height strip beside
the bank column, whose width had been set by vertical routing. Four
attempts were judged at global route, each with the present pins and
flow unless stated, on the bank's pins of its previous width (the last
attempt on the widened bank's).

Causes
------

At the trial width of 39.312 um the strip keeps a logic area of 25 um
beside the SRAM column, and nearly every long net of the partition runs
north and south in it on M3 and M5. A cut through the strip near the
middle crossed 1,760 nets at 58.320 um (run ``tag_port_drivers``), made up
of the reload copies to the two banks of a half (about 520), the castout
read buses of both banks of a half running to one OR beside the castout
buffer (512), copy 0's tag SRAM outputs (136), the grants and requests,
and the logic that spreads over the height. At 39.312 um a cut has about
1,070 tracks after the router's reserve, against about 1,750 at 58.320 um.

Attempts
--------

``tag_narrow_base``: the present RTL at 39.312 um. The placement's
wirelength rose from 573,635 um (58.320 um) to 636,643 um, because the
logic spreads along the strip.

``tag_narrow_region``: the castout read buses ORed in pairs (below), and
the two reload output copies held in a 40 um band each side of the
middle by placement regions. The placer closes a region's rows to every
other cell, so the reload entries and the fill port were pushed out of
the middle, and the wirelength rose to 709,770 um. Regions that covered
the two halves left no rows for the rest (GPL-0301).

``tag_narrow_pairs``: the castout read data of banks 0 and 1 and of banks
2 and 3 are ORed in kept modules (``l1d_tag_read_pair``), whose gates sit
beside the inner bank's pins, so that one 256-bit bus from each half of
the column reaches the castout buffer. The wirelength fell to 530,838 um,
below the 58.320 um layout's, but the strip's vertical tracks still
fell short at the corners of the two SRAM stacks beside the middle gap,
where the full-width gap narrows to the logic strip. After the clock tree
the flow's global route stopped with 2,936 gcell edges short of tracks
(GRT-0116).

``tag_short``: the same area as a shorter and wider rectangle, 49.464 x
345.060 um (core 45.144 um wide), across the middle of the column 33.600
um above its origin, with the pairs. A cut gets about 31% more vertical
tracks, and the logic spreads over 20% less height. The pins of bank 0
and bank 3 beyond its ends (327 and 334) go on its north and south edges
on M5, ordered so that the top's wires to the banks do not cross; the
top routes them in its free areas beside the column's ends. The SRAM
column now covers the whole east side, so the 603 fill and castout pins
cross it on M6, on every second track.

================================ ============ ============ ============ ============ ============
figure                           58.320 um    base         region       pairs        short
                                 (routed)     39.312 um    39.312 um    39.312 um    49.464 um
================================ ============ ============ ============ ============ ============
placement wirelength (um)        573,635      636,643      709,770      530,838      572,634
first routes, tracks over        259,826      397,800      424,753      361,515      226,660
tracks over, last pass           1,400        147,895      248,662      112,594      21,121
gcell edges short, last pass     0            18,844       33,959       327          0
M3 / M5 use after global route   60% / 55%                 117% / 115%  89% / 85%    92% / 88%
setup at placement, slow (ps)    not run      +40.96       -34.94       +28.66       -9.71
projected utilization            26.9% (1)    42.1%                     42.5%        40.7%
================================ ============ ============ ============ ============ ============

(1) routed. The projected figures are the floorplan check's, placed area
times 1.10 over the free core, against 45% for the base netlist.

Only the shorter outline leaves no gcell edge short of tracks at global
route. Its hot spot (144% of what detailed routing can fill) lies at
(39.9, 63.8) um, beside the south SRAM stack.

Timing of the shorter outline
-----------------------------

The shorter outline routed in detail with no violation at the first try,
but missed setup by 160.50 ps after routing (TNS -35,343.87 ps, 549
endpoints), nearly all on the store request inputs:

.. code-block:: text

   Startpoint: st_addr[7] (input port clocked by clk)
   Endpoint: u_grant.st_valid$_SDFF_PP0_
    650.00  891.26 v input external delay
   ... eight inverters of wire, then the arbitration logic
   -160.50   slack (VIOLATED)

The placer had put the line buffers and the castout buffer in the middle,
beside the fill and castout pins, and the arbiter, the grants, the line
control and the lookups (about 1,000 registers and their logic) at the
south end (arbiter at y = 37, line control at 14), 200 um from the store
pins facing bank 1. In the 58.320 um strip the middle gap was wide enough
for both. Moving the request pins alone did not hold the control in
place: with both request groups facing bank 3 (``tag_short_requests``)
the control moved to the middle and the line buffers north, and the load
requests missed by 107.68 ps after routing; with only the store requests
facing bank 3 and the reload poison bits held per half
(``tag_short_store``), the global route after the clock tree stopped with
12 edges short (GRT-0116).

The layout that was kept (``tag_short_ports``) moves the cause: the fill
and castout pins are centred 85 um above the middle, so the line buffers
and the castout buffer sit in the north half beside them, and the
requests face bank 2 just south of the middle, where the control then
lies (arbiter at y = 128, line control at 164).

================================ =========== ============ ============ ============
figure                           short       requests     store        ports
                                             at bank 3    at bank 3    north
================================ =========== ============ ============ ============
placement wirelength (um)        572,634     529,360                   554,546
first routes, tracks over        226,660     250,197                   216,412
tracks over, last trial pass     21,121      20,014                    14,169
setup at placement, slow (ps)    -9.71       +31.59                    +61.16
after the tree, flow (ps)        -55.28      +15.90                    +21.77
after routing, slow (ps)         -160.50     -107.68      not routed   -2.87
TNS after routing (ps)           -35,343.87  -23,889.91                -2.87
hold after routing, fast (ps)    -1.28       +5.24                     +2.26
detailed route                   0 faults    0 faults     stopped at   0 faults
                                                          global route
================================ =========== ============ ============ ============

The routed figures are the flow's own, ahead of its ECO. The kept layout's
one failing end is the reload output gate's enable from ``ld0_addr[6]``.

Commands: ``make synth-l1d_tag`` and ``make groute-l1d_tag -o
abstract-l1d_bank`` with ``BANK_ABSTRACT`` set to the bank's abstract,
in a build folder of their own, four threads (``tag_narrow_region`` eight,
the shorter outlines five to eight), from commit ``2fc091f`` with the
changes of each attempt; the shorter outlines then ``make route-l1d_tag``. ``tag_narrow_pairs`` went on to the clock tree and global route
(``make route-l1d_tag``), which stopped as above. Setup is the trial's
placement figure after the placement's repair, with ideal clocks; the
trial script was not run on the 58.320 um layout.
