Tag partition: hold at fill_last closed in the ECO
==================================================

The sign-off run of the tag partition's layout (``make signoff`` of
``d60a790``) failed hold at the fast corner in func mode at one of 13,501
endpoints, the fill port's ready register behind ``fill_last``. The
layout's ECO had repaired hold towards its 15 ps margin, but stopped at
+1.4 ps on that input:

.. code-block:: text

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   eco: 5_3_eco_after setup 8.97 ps, hold 1.41 ps
   fail hold/func/FF: -0.000977 ns (at least 0), fill_last to u_fill_port.ready_q$_SDFF_PP0_/D

This run compares the flow's timing of the fill and castout inputs with
sign-off's on the same layout, and adds a step to the ECO that pads the
ends that hold repair leaves under its margin.

Correlation
-----------

The flow's figures were read on ``6_final.odb`` as the ECO reads its
layout: the SDC of the routed database (``5_1_grt.sdc``), the ECO's own
extraction written as SPEF and read for each corner, and the router's
timer. Sign-off's were read from its own parasitics and constraints in an
OpenROAD session set up as its fast-corner session, which reproduces the
hold slack that sign-off reports at each of the 8,407 endpoints under
40 ps to within 0.001 ps. All times are at the fast corner.

========================================= ===================== =====================
stage of fill_last to ready_q             flow                  sign-off
========================================= ===================== =====================
reference register of the input delay     ``u_grant.gnt_way``   ``u_dirty.bits``
                                          ``[15]``, 118.18 ps   ``[183][3]``, 116.82 ps
input delay (-40 ps from the reference)   78.18 ps              76.82 ps
port and wire to ``input1853``            0.62 ps               0.64 ps
``input1853`` (BUFx2) and wire            20.79 + 4.77 ps,      20.16 + 4.67 ps,
                                          9.49 fF               8.95 fF
``_24557_`` (AND2x2) and wire             19.81 + 0.73 ps,      19.37 + 0.76 ps,
                                          4.02 fF               3.88 fF
``_24573_`` (FAx1, A to SN)               9.87 ps               9.74 ps
``remap12084`` (OR2x2)                    12.44 ps              12.39 ps
``_37575_`` (AOI21x1)                     5.11 ps               5.08 ps
arrival at ``ready_q/D``                  152.47 ps             149.79 ps
clock at ``ready_q/CLK``                  134.72 ps             134.46 ps
uncertainty and library hold time         8.00 + 8.33 ps        8.00 + 8.30 ps
slack                                     +1.42 ps              -0.98 ps
========================================= ===================== =====================

The 2.40 ps between the two come from two causes of about equal size.

The input's budget counts from a reference register, which the
constraints pick as the register nearest the mean clock arrival when they
are read. The flow read them once the clock tree was built, before
routing, and the routed database carries that choice,
``u_grant.gnt_way[15]``. On the routed and extracted tree that register is
clocked 1.4 ps after the one that sign-off picks, so that the fill inputs
start 1.2 to 1.4 ps later in the flow. Sign-off's constraints and timer,
on the flow's own parasitics, read +0.23 ps, and the router's timer with
the constraints read again on the extracted tree reads +0.03 ps.

The flow's extraction gives the data nets behind the port buffer 7 to 50%
more capacitance than sign-off's, from the same rules, with about 2% less
resistance. The data path is 1.3 ps slower for it, and the capture clock
0.3 ps later:

====================== =========== ========== ============ ==========
net                    C flow (fF) C sign-off R flow (ohm) R sign-off
====================== =========== ========== ============ ==========
``net1853``            8.18        7.64       1,246        1,263
``_08435_``            2.10        1.96       256          260
``_08452_``            0.062       0.041      73           75
``_21464_``            0.077       0.064      59           60
``clknet_leaf_13_clk`` 13.09       11.64      3,594        3,673
====================== =========== ========== ============ ==========

Capacitance is the net's total wire capacitance in the SPEF, and
resistance the sum of its resistors. With sign-off's parasitics read into
the flow's session, the flow reads +0.23 ps. Given the same parasitics,
the router's timer and sign-off's agree to 0.05 ps on each stage.

Over all 374 endpoints behind the fill and castout inputs (``fill_*``
and ``co_ready``), the flow's hold slack from those inputs against
sign-off's:

====================================== ======= ======== ======= =======
flow less sign-off (ps)                mean    median   95%     most
====================================== ======= ======== ======= =======
flow as the ECO times it               +1.58   +1.28    +4.46   +7.09
constraints read on the extracted tree +0.19   -0.11    +3.07   +5.70
sign-off's session, flow's parasitics  +0.80   +0.50    +3.27   +5.84
====================================== ======= ======== ======= =======

The two slacks correlate with r = 0.996 and a slope of 0.99. The largest
offsets lie at ``fill_data`` registers with 35 to 70 ps of slack, whose
paths end in long wires (23 fF on the last net to ``beat_data[236]``).
Among the ends that sign-off reads under 25 ps, the flow is 0.6 to 3.6 ps
kinder at the fill and castout inputs (176 ends) and up to 3.8 ps at the
others (2,451 ends).
Over all 8,177 ends under 40 ps it is 0.78 ps kinder on average, and
5.1 ps at most.

The ECO's hold margin stays at 15 ps, which is twice the largest offset
measured. The fill input missed because hold repair did not reach that
margin, not because the margin was short.

Change
------

Hold repair could not pad ``fill_last``'s path: its last three cells
carry the store address's setup path to the same register, which had
10.9 ps of setup slack at the slow corner, and the two paths meet at the
full adder ``_24573_``. The ECO (``flow/common/eco_route.tcl``) now takes
each end that hold repair leaves under its margin and walks its early path
back from the end. The first input pin whose setup slack exceeds the setup
margin by three times the larger of the shortfall and the hold margin
gets a BUFx2_ASAP7_75t_R in front of it, and the round repeats until no
end is short or no cell goes in. A cell costs about 2.3 times its
fast-corner delay at the slow corner. Pins on a port's own net are left
alone, so that each port keeps its buffer, and a cell after which the pin's
setup slack falls under the setup margin is taken out again.

On this layout the step put two cells ahead of ``_24573_/A``, the adder's
input from ``fill_last``'s gate, where 173 ps of setup slack remained:

.. code-block:: text

   eco: 5_3_eco_before setup 8.97 ps, hold 1.01 ps
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   eco: u_fill_port.ready_q$_SDFF_PP0_/D gets 2 delay cells, ahead of _24573_/A
   eco: 0 ends stay under the hold margin
   eco: 2161 nets routed again
   eco: 5_3_eco_after setup 8.97 ps, hold 15.02 ps

Hold repair made the same 863 buffers and 188 resized cells as before,
and the detailed route ended with no violation. Apart from the two cells
and the fillers beside them, the cells of the final DEF are those of the
earlier layout.

A first version asked for setup slack of only three times the remaining
shortfall. After the first cell the shortfall was small, so that the
second cell went on the register's D pin and setup fell to -16.74 ps.
The spare slack is now tied to the margin as well, and the pin's setup
slack is checked after each cell. The check was tried once with the spare
slack set to the setup margin alone, on the routed database before hold
repair. It took out 10 cells that would have left setup between -3.2 and
-24.8 ps, among them on ``ready_q/D``, and setup stayed at 8.97 ps.

Results
-------

============================== ======================== ========================
figure                         layout of ``d60a790``    this run
============================== ======================== ========================
flow after the ECO             setup +8.97, hold        setup +8.97, hold
                               +1.41 ps                 +15.02 ps
delay cells of the new step    none                     2
router violations              0                        0
sign-off hold, func FF         -0.98 ps, ``fill_last``  +12.84 ps, ``cr1_data``
                               to ``ready_q``           ``[212]`` to castout
``ready_q`` hold, FF / TT / SS -0.98 / +16.60 /         +13.30 / +36.89 /
                               +45.10 ps                +76.90 ps
sign-off setup, func SS        +12.65 ps                +12.65 ps
``ready_q`` setup, SS          +13.16 ps                +13.35 ps
sign-off hold, shift FF        +12.84 ps                +12.84 ps
sign-off electrical, routing   pass                     pass
============================== ======================== ========================

The figures of the first column come from the whole sign-off run of
``d60a790`` and from ``signoff run signoff/l1d_tag.toml --only slack`` on a
copy of its layout, which gave the same slack. Those of the second come
from ``--only slack,electrical,routing`` on the new layout:

.. code-block:: text

   pass hold/func/FF: 0.01284 ns (at least 0), cr1_data[212] to u_castout.g_slot[0].g_half[0].data_q[212]$_DFF_P_/D
   pass setup/func/SS: 0.012652 ns (at least 0), st_addr[7] to u_grant.gnt_valid[2]$_SDFF_PP0_/D
   fail pending/*: nothing fails under the pending row l1d_tag:slack: remove the row
   PASS  routing      5 of 5 items passed
   PASS  electrical   13 of 13 items passed

All 36 timing items pass. The slack check fails only on the pending row
for the hold miss, which must go once this layout is taken.

Not done in this run: the whole sign-off run of the new layout, the
partition's views (``make views-l1d_tag``) and the top that reads them.
The ECOs of the bank and the top run the same script and were not run
again here. The new step does nothing where hold repair reaches its
margin, as it did at both in their last runs (no RSZ-0064 in their logs).
The constraints are not read again in the ECO, so the flow's view of
every port path still carries the reference register of the clock tree
stage.

Commands: ``make final-l1d_tag`` on a copy of the partition's build folder
(``LAYOUT_BUILD``, with ``-o`` on the abstract of the bank and the
layout's inputs, so that only the ECO and the finishing steps ran), and
``signoff run signoff/l1d_tag.toml -D synth=... -D layout=... --only
slack,electrical,routing``.
