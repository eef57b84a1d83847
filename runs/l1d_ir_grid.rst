Top grid for the partitions' current
====================================

The top's whole sign-off run at commit a70e264 failed the static IR drop
alone, 2.87% on VDD and 2.99% on VSS against 1.75%. Sign-off now counts each
partition's whole power in the top's grid (4 x 57.45 and 28.88 mW from their
own runs, estimates that rest mostly on the SRAMs' typical-only power).

Diagnosis
---------

The largest currents of the run's current map sit in stacks from M8 down to
the banks' M6 supply pins, about 4 mA each::

   M6 (88.912, 225.084) - M6 (89.864, 225.084)   4.731e-03 A
   M6 (89.864, 225.084) - M7 (89.864, 225.084)   4.230e-03 A
   M7 (89.747, 202.860) - M7 (89.864, 203.484)   4.114e-03 A
   M8 (89.747, 202.548) - M8 (93.339, 202.707)   3.763e-03 A

Each bank's current enters through the M7 straps that cross its M6 pins.
With M8 every 21.6 um, most of those crossings lie up to 10.8 um of a
0.288 um M7 strap (1.4 ohm per um) from the nearest M8 strap, so the current
crowds into the few crossings under an M8 strap, through four V6 cuts each.
The V7 and V8 arrays (84 and 196 cuts) carry it easily.

Trials
------

Each grid below was built again on the routed top of a70e264 and solved
with the router's static IR analysis, with the partitions' and cells'
power of the sign-off run and the M9 straps as sources. The unchanged grid
read exactly what sign-off read.

=====================================  ========  ========  =====================
grid                                   VDD       VSS       M7 routing tracks
=====================================  ========  ========  =====================
as built: M7 10.8, M8 21.6, M9 21.6    2.87%     2.99%     unchanged
M8 and M9 every 10.8 um                2.05%               unchanged
M7 straps 0.576 um wide                2.06%               about 5% fewer
M7 0.576 um, M8 and M9 10.8 um         1.63%               about 5% fewer
M8 5.4 um, M9 10.8 um (taken)          1.54%     1.44%     unchanged
M8 and M9 every 5.4 um                 1.52%     1.44%     unchanged
M8 2.0 um wide at 5.4 um, M9 10.8 um   1.54%     1.43%     unchanged
=====================================  ========  ========  =====================

An M8 strap every 5.4 um puts one within 2.7 um of every M7 crossing, and
costs no signal track, since the top routes up to M7. M9 beyond 10.8 um
and wider M8 gain nothing more, so the rest of the drop lies in the M7
stretches and V6 cuts, which only more M7 would shorten; the trial of a70e264
with M7 at 5.4 um lost 17 ps of setup.

Result
------

The top was laid out again with M8 every 5.4 um and M9 every 10.8 um. On
its routed layout the same analysis reads 1.54% on VDD and 1.44% on VSS.
The flow's ECO ended at -1.07 ps of setup and +9.19 ps of hold (the path
from ``u_core_regs.inj_a_en`` to ``u_bank3/inj_a_en``), against +4.95 ps
and +13.92 ps on the layout of a70e264; the flow's figures have read 5 to 25
ps below sign-off's on this top.
