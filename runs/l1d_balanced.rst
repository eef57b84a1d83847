Top: tree balanced by branch, nominal views, partition outputs at their pins
===========================================================================

The first routed top (run ``top_routed``) left three things open: the
flat clock skew (105.8 ps), a hold miss of 1.2 ps at the store buffer's
inputs, and slew over 0.32 ns at 109 pins where the tag partition's
outputs leave it. This pass found one cause for each and changed the flow
in three places. All three levels were laid out again from the floorplan
(``make views-l1d_bank views-l1d_tag final-l1d``, commit ``78d2f84``).

Causes
------

One half of the top's register tree was 65 ps late. The tree builder put
``clkbuf_1_1_0_clk`` 127 um north of the two buffers it drives, and the
router took that net over 260 um of M6 and M7 around the crowded west
strip. The 3,748 registers behind it were clocked from 492 to 512 ps, the
other half from 406 to 445 ps (slow corner, extracted, no derates).

The partitions' timing views were written with the constraints' derates
in them, and the top applied its own again. At the fast corner the top
read a bank's clock-to-output 10% late (194 ps where the flat analysis
read 166), so that its hold repair left misses that only the flat
analysis showed.

The placer left 1,051 of the tag partition's 3,051 outputs, and 259 of
the bank's, more than 50 um from their pins (up to 240 um for
``scan_out[6]``). The top sees such an output only through the driver's
tables in the view, so its repair took the driver for a strong one beside
the pin, and the wire inside the partition came on top of the top's own.

Changes
-------

- The ECO of the routed top reads the clock arrivals of its registers
  branch by branch, and every branch that carries 50 registers or more
  and comes more than 12 ps before its sibling gets a small delay buffer
  at its input, one a round (``flow/l1d/eco_clock.tcl``). The sides are
  then balanced against the partitions as before.
- The views and the recorded clock arrivals are nominal
  (``unset_timing_derate`` in ``flow/common/views.tcl``).
- At placement, an output whose driver lies more than 50 um from its pin
  gets its driver beside the pin, unless its setup slack is under 100 ps
  (``flow/common/port_drivers.tcl``). A first try without the slack floor
  moved ``st_ready``'s buffer as well, and the tag partition's ECO ended
  at -29.3 ps on that output. With the floor, 1,051 drivers moved in the
  tag partition and 1 stayed, and 8 of the bank's 259 moved (the others
  have less than 100 ps).

The flat analyses of the project's own checks also changed timer. The
open timer annotated none of the nets that cross a partition's edge
(9,287 drivers partly annotated), and the router's timer joins each from
both levels' parasitics. On the same layout this moved the flat hold at
the fast corner from -22.3 to -0.9 ps and the flat skew from 72.1 to
84.0 ps.

Results
-------

================================= ==================== ====================
figure                            top_routed           this run
================================= ==================== ====================
flow after the ECO, bank          setup +3.5, hold     setup +3.1, hold
                                  +10.6 ps             +10.7 ps
flow after the ECO, tag           setup -10.7, hold    setup +9.0, hold
                                  +6.4 ps              +1.4 ps
flow after the ECO, top           setup -7.6, hold     setup +17.9, hold
                                  +5.1 ps              +6.9 ps
top global route                  64 tracks on 64      50 tracks on 50
                                  edges                edges
detailed route, every level       0 violations         0 violations
sign-off slack, top               hold -1.2 ps         setup +29.0, hold
                                                       +6.9 ps
sign-off electrical, top          109 pins over        passes
                                  0.32 ns
flat insertion / skew             512.3 / 105.8 ps     537.2 / 84.0 ps
flat setup / hold (slow, fast)    +10.9 / -24.3,       +10.2 / +20.9,
                                  -33.1 ps             -0.9 ps
================================= ==================== ====================

The sign-off figures of this table come from ``signoff run
signoff/l1d.toml --only slack,electrical`` on this layout, which passes
both checks:

.. code-block:: text

   figures: period_ns=1.25 setup_slack_ns=0.028997 hold_slack_ns=0.006937
   note: timed by the project's Liberty views as given, not flat: l1d_bank, l1d_tag

The top's global route leaves 50 gcell edges one track over the adjusted
capacity, all with free tracks. 46 lie in the west strip and 4 on the
west edge of the banks. Four of them lie in the rows of the middle and
north channels, all vertical, so that no horizontal edge in either channel
is over the capacity that the forwarding buses' reservation leaves (R12).

The flat hold miss of 0.9 ps is an input of the store port. Its budget
counts from the mean clock arrival, which falls at a register of the tag
partition in the flat analysis and at one of the top's own in the
layout's. At the fast corner the top's tree, whose wires do not speed up
with the cells, clocks the store buffer 58 ps after that register.

Not done in this pass: the utilization of either partition, which is
unchanged (bank 51.6%, tag 26.9%).

Whole sign-off from a clean checkout
------------------------------------

``make signoff SIGNOFF_RECORD=--record`` ran on a clean clone of
``d60a790`` with an empty build folder and an empty home, in 190 minutes.
Its layouts are the same, to the byte of their DEF, as those above. The
sign-off command's verdicts:

.. code-block:: text

   SIGNOFF PASS l1d_bank: 26 passed
   FAIL  slack        35 of 36 items passed
         fail hold/func/FF: -0.000977 ns (at least 0), fill_last to u_fill_port.ready_q$_SDFF_PP0_/D; 1 of 13501 endpoints miss
   SIGNOFF FAIL l1d_tag (not signed off): 25 passed; failed: slack
   PASS  drc          3 of 3 items passed, 5409 s
   FAIL  levels       0 of 2 items passed
         fail l1d_bank: no run of its own has judged this GDS; see 'signoff help levels'
         fail l1d_tag: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL l1d (not signed off): 27 passed; failed: levels

The levels check failed because the top's make target ran each
partition's finishing steps again, and the flow's GDS merge, which is
always out of date, wrote each partition's GDS anew with a new date in it,
after the partitions' own runs. The finishing rule now merges a level's
GDS only when its ECO database or a block's GDS is newer (``632378e``).
The tag partition's hold miss is the fill port's ``fill_last`` input,
whose budget starts 40 ps early so that the top's hold is met inside the
partition; the layout's ECO read +1.4 ps there and could not reach its
15 ps margin.

The project's own checks in the same run: scan shift 48 of 48 chains at
the top (23,881 flops, longest 974), no control output unknown after
reset in the RTL or the final netlists, channels 10.920 um, SLVT 0%,
outline 1.533, flat insertion 537.2 ps and skew 84.0 ps, flat setup
+10.2 ps, flat hold +20.9 ps (slow) and -0.9 ps (fast), utilization of
the bank 51.6% (off its target).
