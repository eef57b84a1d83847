Tag partition at the width of its utilization target
====================================================

The utilization target of the tag partition (53% with the final netlist)
gives a core of 33.966 um by 433.620 um, or a die of 38.286 um by
434.160 um (core 2.160 0.270 36.126 433.890), against the present
58.320 um. The partition was placed and routed globally at that width
with the present pins, SRAM column and flow (commit ``d60a790``, four
threads, global route only), to see whether the outline can go into the
limits as it is.

It cannot. The placement reached 52% to 54% of the core, but the global
route stayed far over the routing resources. The run was stopped after
its seventh rip-up pass, when it was still falling by about 1% a pass:

================================ ======================= =======================
global route                     58.320 um (present)     38.286 um
================================ ======================= =======================
first routes                     259,826 tracks over on  404,436 tracks over on
                                 25,718 edges            33,623 edges
first rip-up pass                77,454 tracks, 2,037    258,575 tracks, 36,422
                                 edges short             edges short
last figure                      1,400 tracks, none      173,963 tracks, 20,595
                                 short (end of route)    edges short (seventh
                                                         pass, stopped)
================================ ======================= =======================

Nearly every one of the partition's 3,200 nets to the banks and the SRAM
pins leaves through the west edge, and the width sets how many vertical
tracks those nets share along the 434 um height. At 38.286 um they get
two thirds of the tracks that the present width gives, while the nets
that cross the west edge stay the same.

The outline therefore stays at 58.320 um, and utilization_l1d_tag stays
pending. A narrower partition needs its pins spread over more than one
edge, or fewer nets across its west edge.
