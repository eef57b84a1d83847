Top: a wider west strip, the store pins by the south channel and paired result ORs
==================================================================================

The top was taken through placement and the trial global route on the
partitions' placement abstracts (``LAYOUT_VIEWS=abstract``), with the bank
of run ``bank_taller`` and the tag partition of run ``tag_sram_west``,
after both forwarding buses got their pins and tracks (port 0's in the
north channel, port 1's in the middle one). Each trial changed one thing
and was judged at global route from the congestion report, summed by
region with the bank column's outline.

====================================== ========== ==================================
trial                                  overflow   where
====================================== ========== ==================================
strip 33.480, margins 13.770 (1.55:1)  64,257     north channel 43,700: the store
                                                  copy for the east edges on top of
                                                  the forwarding reservation
soft placement blockages over the      72,865     north channel 67,700
channels
store pins in the south quarter of     15,820     west strip beside banks 1 and 2,
the west edge                                     vertical, about 14,500
bank results joined in pairs before    14,243     middle channel 13,600; west strip
the return register                               under 100
fence holding all top cells in the     481,476    the strip; dropped
west strip
fence holding only the load and store  577,460    everywhere; dropped
ports' request registers in the strip
====================================== ========== ==================================

The pairs are kept modules (``l1d_return_pair``) in each load port, one for
banks 0 and 1 and one for banks 2 and 3, so that synthesis does not fold
the four results into one gate. With them the strip's vertical overflow
went from about 14,500 to under 100. The store pins moved to the south
quarter of the west edge, so that the store copy for the banks' east
edges crosses the south channel, which no forwarding bus reserves.

What is left lies in the middle channel: the requests and lookups to the
tag partition's pins beside the middle, and the store-order compare of the
load ports, which the placer pulls from the west strip towards those pins,
share the 63% of the channel that the reservation of port 1's forwarding
bus leaves. Setup at placement is -663 ps on that compare
(``st_addr[34]`` to ``u_load0.tag_valid``), since the store slots now sit
in the south quarter and the load ports north of the middle. At global
route the worst path is the asynchronous assertion of ``rst_n`` into its
synchronizer (-602.70 ps recovery), as in run ``top_final_rtl``.

Open: the middle channel's overflow, the compare's placement, and the
reset's recovery path. The top was not taken further than global route.

Commands: ``make groute-l1d LAYOUT_VIEWS=abstract -o abstract-l1d_bank -o
abstract-l1d_tag``, with the congestion report
``3_9_congestion.rpt`` summed by region.
