Data bank: routed to GDS on the poison-in-code RTL
==================================================

The bank was synthesized again after the poison bits moved into the
SEC-DED code (14,706 cells against 14,806) and laid out from the
floorplan with two changes. The ECO's setup repair may only size cells
up and add buffers. The south row of data SRAMs stands two rows (0.540)
above the core's south edge, where the last short of run
``bank_edge_block_rerun`` lay at the foot of a pin edge, and the die
grows by the same 0.540 to 100.440, so that the band between the rows
keeps its 5.688.

A first trial lifted the row inside the old die, which took the 0.540
from the band. Its detailed route stalled between 50 and 98 violations
after 15 iterations and was stopped. A second trial of the old floorplan
on the new netlist stopped at global route (GRT-0116). With the taller
die the detailed route converged in ten iterations:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 9689.
   ...
   [INFO DRT-0199]   Number of violations = 36.
   [INFO DRT-0199]   Number of violations = 0.

After extraction the routed bank met setup and hold, so the ECO found
nothing to repair and the finishing stage wrote the SPEF, the DEF and
the GDS:

.. code-block:: text

   eco: 5_3_eco_before setup 8.61 ps, hold 10.40 ps
   eco: 0 nets with routing faults

The sign-off command's timing and electrical checks, run alone on the
routed bank (``--only slack,electrical``), passed:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 254 s
   PASS  slack        36 of 36 items passed, 254 s
   figures: period_ns=1.25 setup_slack_ns=0.013507 hold_slack_ns=0.009746

====================================== ============== ==============
figure                                 last route     this run
====================================== ============== ==============
die                                    193.536 x      193.536 x
                                       99.900         100.440
cells after synthesis                  14,806         14,706
clock tree latency, skew (ps)          213 to 229,    212.5 to 231.0,
                                       15.4           18.5
global route congestion                318            413
detailed route violations              1              0
setup after routing (slow)             -104.40 ps     +8.61 ps
hold after routing (fast)              +2.38 ps       +10.40 ps
sign-off setup, hold (ns)                             +0.0135,
                                                      +0.0097
instances in the final DEF                            45,866
====================================== ============== ==============

The project's utilization check reads 51.2% (3,053 um2 of cells over
5,960 um2 of free core) against the target of 50% and its allowed 45.0
to 50.5%. Hold buffers and repair took the cell area from 2,648 at
placement to 3,053. It stands as a listed miss.

Not run here: the whole sign-off run, which follows once the bench is
updated for the RTL of the same commit.

Commands: ``make final-l1d_bank LAYOUT_THREADS=6``, ``make views-l1d_bank``,
``signoff run signoff/l1d_bank.toml --only slack,electrical --out
build/l1d_bank/signoff-timing``, ``make check-utilization-l1d_bank``.

IR drop
-------

The whole sign-off run of this layout passed every check but the static
IR drop:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 1200 s
           fail drop/VDD: 4.1069 % (at most 0.75), 28.7 mV at u_sub1.u_data1.u_ram (113.393, 24.168)
           fail drop/VSS: 4.1601 % (at most 0.75), 29.1 mV at u_sub1.u_data0.u_ram (113.393, 76.416)

The data SRAMs' M4 supply pins were fed over the 0.12 um M5 straps from the
single M6 pair in the band between the rows, up to 47 um away. A wider M5
strap set in the SRAMs' own grid cut the grid off at the check-bit SRAMs
(PSM-0069) and was dropped. Keeping every second M6 pair over the columns
(10.8 um apart, 6% of the M6 tracks there) was tried in a scratch folder
with the sign-off command's power and IR checks alone. Its first version
kept only the VDD straps, because the windows left in the blockage were
narrower than the pair:

.. code-block:: text

   fail drop/VDD: 1.0969 % (at most 0.75), 7.68 mV at u_sub1.u_check0.u_ram (141.317, 94.368)
   fail drop/VSS: 4.1656 % (at most 0.75), 29.2 mV at u_sub1.u_data0.u_ram (113.393, 76.416)

With both straps of each pair:

.. code-block:: text

   fail drop/VDD: 1.0967 % (at most 0.75), 7.68 mV at u_sub1.u_check0.u_ram (141.317, 94.368)
   fail drop/VSS: 0.98557 % (at most 0.75), 6.9 mV at u_sub1.u_check0.u_ram (141.317, 94.368)

The worst point is now a check-bit SRAM at the north end of sub-bank 1's
channel, which is still 0.35 points over the partition's share. The bank
was laid out again with the grid change (run ``bank_m6_pairs``): the
detailed route converged to no violation in ten iterations, the routed
layout met setup (+7.74 ps) and hold (+9.87 ps) after extraction, and the
project's utilization check reads 49.7%, within its bound.
