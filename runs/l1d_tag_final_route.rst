Final tag partition in the base outline
=======================================

The final drop's ``u_tag`` must route in the base outline (49.464 x 345.060
um), with every base pin and the eight tag SRAMs where the base has them. Its
first netlist, one set of reload entries read by the reload registers and
by both ports' forwarding selects, did not. Each attempt below was judged at
the global route after the clock tree, as the flow runs it.

Runs
----

========================  ====================================  =========  =========================
run                       change                                overflow   tightest cut (nets/tracks)
========================  ====================================  =========  =========================
``tag_final_shared``      final netlist, base settings          59,167     y = 291.8 um: 1,909/1,506
``tag_final_reserve``     M3 and M5 reserve 0.15 (was 0.25)     31,201     y = 291.8 um: 1,922/1,659
``tag_final_dense``       and placement density 0.75            34,343     y = 291.8 um: 1,945/1,659
``tag_final_north``       0.62 again, soft blockage north of    8,642      y = 227.4 um: 1,833/1,665
                          port 0's forwarding pins
``tag_final_split``       entries kept once for each half of    9          none
                          the column, reload copies read from
                          their entries
========================  ====================================  =========  =========================

An attempt with the entries kept twice and the base's reload registers as
well stopped in placement: 8,655 flip-flops make scan chains of 1,082, over
the limit of 1,000, and the partition's eight chains are fixed with its pins.
A further trial without any reserve on M5 counted the same 1,665 tracks
across the middle cut and was not kept.

Diagnosis
---------

The failing route names one horizontal cut of the narrow column::

   [WARNING GRT-1285] 1909 nets must cross the edge of the area from (0.0, 0.0)
   to (49.5, 291.8) um, but at these settings the router counts 1506 tracks
   across it, so the route can't finish.

Port 0's forwarding pins (y = 287 to 302 um on the west edge) lie on that
cut, above it the north banks' reload copy (512 pins) and castout read bus
(256). With one set of entries, the 1,536 entry flip-flops feed the reload
select of both column halves and both ports' forwarding selects, so any
placement leaves a select on the far side of a cut from the entries that
it reads. Counted on the placed layout, about 1,000 of the nets across the
cut were select logic, 241 reload flip-flops and 226 castout slots. Keeping
placement out of the band north of the cut only moved the cut south, to the
middle of the column between the two ports' pins.

With a set of entries for each half of the column, every beat is written
into both, the north set feeds the north reload copy and port 0, the south
set the south copy and port 1, and only the 256-bit beat crosses. A reload
copy is its entry through a select register loaded at the reload grant, in
place of the base's two 512-bit reload registers, since an entry is written
again only after its fill notice, at least four cycles after the grant.
This adds 1,536 flip-flops and removes 1,024 (7,634 in all, 954 on the
longest chain); the partition has 27,458 cells against 27,015.

Result
------

``tag_final_split`` routed: global route 9 tracks over on 9 gcell edges,
none short, and no fault left by detailed routing. Its first layout kept
the place_pins step of the base, which orders the pins inside each span by
their connections. The final netlist connects the forwarding pins, so 682
pins moved within their spans and sign-off's frozen check failed on pins
and pin order; placed again with place_pin, 303 M6 pins of 69 database
units came back 70 wide. The final levels now copy every signal pin's shape
from their base level's routed DEF, and the run ``tag_final_pins`` keeps all
4,538 pins and the eight SRAMs (pin and macro comparison against the base).

=====================  ===============  ===============  ==================
run                    setup, flow ECO  hold, flow ECO   pins kept
=====================  ===============  ===============  ==================
``tag_final_split``    -4.49 ps         +15.04 ps        3,856 of 4,538
``tag_final_pins``     +2.45 ps         +14.93 ps        4,538 of 4,538
=====================  ===============  ===============  ==================

The worst path of ``tag_final_split`` ran from port 0's forwarding valid
register, on a clock branch 80 ps later than the mean, to ``fwd_valid[0]``.
The sign-off run of that layout passed its slack check before it was
stopped for the pins.
