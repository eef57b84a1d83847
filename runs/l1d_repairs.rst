Repairs of release 1.0: bridge reset, short core reset, mixed-error logs, scan_en hold, final equivalence
========================================================================================================

Five faults of release 1.0 were mended together, in the RTL, the top's
constraints and the build, and every level of both revisions was laid out
again from its synthesized netlist and signed off. The data bank is shared
by both revisions again unchanged.

Bridge reset
------------

The core side of the APB bridge (request synchronizer, acknowledge,
snapshot) had its own synchronizer of ``presetn`` into ``clk``, so it left
reset two ``clk`` edges after ``presetn`` rose. The APB side's request
toggle and its held fields reset synchronously, at a ``pclk`` edge. With
``pclk`` stopped at power-up, or after a ``presetn`` pulse that no ``pclk``
edge saw, the core side compared a stale toggle with an acknowledge of 0
and performed the command again. Its reset synchronizer now takes the APB
reset as synchronized in ``pclk`` (``u_bridge_reset`` behind
``u_apb_reset``), so it leaves reset only after a ``pclk`` edge has cleared
the toggle.

The testbench part ``bridge_reset`` powers the block up with ``pclk``
stopped and a command pending, and sends ``presetn`` pulses that fall
between ``pclk`` edges after a LOSE_LOAD1 clear and after an INJECT write
whose injection was taken. On the RTL of release 1.0 it fails::

   ERROR cycle 2827: a port was ready 263 cycles after presetn rose (0 after rst_n), with pclk stopped
   register 008 reads 00000004, expected 00000000
   register 128 reads 00000000, expected 00000009

The simulator starts every flip-flop at zero, so the power-up at time 0
shows nothing, and the part reaches the fault through later power-ups
that follow a pending command. With the simulator's random start values
the first power-up failed in 7 of 10 seeds on the old RTL and passed in
10 of 10 on the new one; that option is in no bench run.

Short core reset
----------------

``core_in_reset`` followed the synchronized core reset plus one edge, 2 to
4 ``clk`` cycles for a short pulse, and the APB side's two-flop
synchronizer missed a level shorter than a ``pclk`` period. The level now
stays up for 40 ``clk`` cycles after the synchronized release
(``RESET_HOLD``), at least 42 cycles in all, so that it is seen in at least
four ``pclk`` cycles and a read of STATUS catches it. The start-up is
about 40 cycles longer (ports ready about 330 ``clk`` cycles after
``rst_n`` rises). The part ``reset_pulse`` pulses ``rst_n`` for 1 ps to
5 ns at random phases under back-to-back STATUS reads. On the old RTL::

   ERROR cycle 22705: no STATUS read showed CORE_RESET after a 3.347 ns core reset at 28211.458 ns

It also bounds the fall of CORE_RESET at 43 ``clk`` and 3 ``pclk`` cycles
after the release; on a scratch copy a hold of 8 cycles failed the first
check and a hold of 56 the bound.

Mixed-error logs
----------------

Each bank reported one error a cycle, the first word read whatever its
kind, so a read with a corrected and an uncorrectable word logged only one
of them. The bank now reports the first corrected and the first
uncorrectable word separately (``err_ce_*``, ``err_ue_*``, 20 more outputs
on the west edge), and each log takes the first report of its own kind,
lowest bank first. The part ``mixed_errors`` covers both word orders in
one half-line, through a load and through a partial store's read, and one
read in each sub-bank at the same edge. On the old RTL::

   ERROR cycle 71471: register 100 reads 00000000, expected 80016261
   register 104 reads 00000000, expected 80116200

The reference model now counts a read with both kinds of error in both
CE_COUNT and UE_COUNT, as the registers document states.

scan_en hold at the pclk chain
------------------------------

In ``shift`` the top gave ``scan_en`` a delay referenced to ``clk`` alone,
and the hold false paths between ``clk`` and ``pclk`` apply in every mode,
so the 134 scan-enable pins of the ``pclk`` chain had no hold check, and
the layout's mode false-pathed them as well. ``scan_en`` now also launches
at ``pclk`` (maximum 4 ns, minimum 0), so its hold at those flip-flops is
checked in ``shift`` and repaired by the layout, which leaves only its
setup to the shift mode. The flat analysis reports the worst hold path
from ``scan_en`` to each clock's registers in ``shift`` and fails when
either check is missing; on the constraints of release 1.0 it stopped
with::

   flat timing: no hold check from scan_en to the pclk registers in shift at FF

On the new layout of the base top (fast corner)::

   Startpoint: scan_en (input port clocked by pclk)
   Endpoint: u_apb.prdata[21]$_SDFF_PP0_
      37.1   37.1 v input external delay
     695.3          data arrival time
      56.0          data required time
   FIGURE flat_hold_slack_scan_en_pclk_shift_FF_ps 639.2 (limit 0)
   FIGURE flat_hold_slack_scan_en_clk_shift_FF_ps 54.8 (limit 0)

Equivalence of the final levels
-------------------------------

The final tag partition's ``[[retimed]]`` reason cited the proof of the
base netlist. ``make equiv-l1d_tag_final`` and ``make equiv-l1d_final``
now prove the final netlists equal to the patched RTL, and ``make equiv``,
the first step of ``make signoff``, runs all five levels. All five read
EQUIVALENT on this build.

Layout
------

The data bank's ECO put a slew buffer on a castout data bit in the
channel above ``u_sub0.u_data3``, and the router reached it round the
SRAM's foot, 78 um of wire for pins 21 um apart. Setup in the flow fell
from -6.6 to -73.7 ps. A step on the routed bank after the ECO
(``flow/l1d_bank/eco_trim.tcl``) repairs setup on the routed wires and
routes again every net of a failing path whose wire runs far beyond its
pins; the flow then read -7.5 ps at ``res1_data[33]``, as before the ECO,
and sign-off +6.1 ps.

The tag partition's first sign-off run failed slew at one pin (0.329 ns,
limit 0.32), at the far end of an input buffer's net (139 um of wire to a
hold buffer 68 um away). A step after its ECO (``flow/l1d_tag/eco_trim.tcl``)
repairs slew with 10% of the limit in hand, then hold only where that
took it below the ECO's result: the first version padded every narrow end
up to the ECO's margin (590 buffers) and cost the top 25 ps of flat setup.

The base top's ECO timed its ports with the budgets of the global route,
whose reference register the ECO's clock balance had moved. The flow read
+13.1 ps of hold, and the constraints read afresh on the same layout,
with the partitions' views, -8.6 ps at ``st_data[116]``. The top's step
after the ECO now reads the budgets again on the extracted layout and
repairs setup and hold twice, since hold padding on the store address
inputs had taken a load port's hazard path to -2.4 ps.

================================ ============ ============
base top, partitions' views      before       after
================================ ============ ============
setup, slow corner               +21.8 ps     +8.5 ps
hold, fast corner                -8.6 ps      +13.1 ps
================================ ============ ============

Sign-off runs
-------------

Every level was laid out again in one build folder from the synthesized
netlists, and each sign-off run was made with ``--record``. The runs
below are the last whole run of each level; they ran one or two at a
time, on the commits named.

============== ======= ================ ============== ====== ============== ==============
level          commit  result           setup / hold   IR     coverage       mutants
============== ======= ================ ============== ====== ============== ==============
l1d_bank       985beac SIGNOFF PASS, 28 +6.1 / +12.2   0.61%  100 / 100%     100 / 90%
l1d_tag        8d28b54 SIGNOFF PASS, 28 +3.7 / +13.4   0.40%  98.9 / 96.0%   96.7 / 80%
l1d_tag_final  8d28b54 SIGNOFF PASS, 29 +7.9 / +13.9   0.40%  99.0 / 96.2%   96.7 / 80%
l1d            2bae895 SIGNOFF PASS, 29 +13.3 / +13.3  1.54%  98.3 / 95.5%   96.7 / 95%
l1d_final      2bae895 SIGNOFF PASS, 30 +56.0 / +11.0  1.54%  98.4 / 95.6%   93.3 / 95%
============== ======= ================ ============== ====== ============== ==============

Slacks are in ps, extracted, at the slow and fast corners; coverage is
lines and branches, mutants all and control. Runs that did not end in a
verdict of their own are listed here too:

* The first run of ``l1d_tag`` failed ``electrical`` on the slew above;
  its second run, on the partition with the slew step, was killed by the
  out-of-memory handler while the flat checks of the final revision ran
  beside it and ``l1d_tag_final``. The third ran alone and passed.
* The first run of ``l1d`` failed ``crossings``: the synchronized APB reset
  into ``u_bridge_reset`` had no ``[[crossing]]`` entry. It was stopped,
  the entry was added (commit ``2bae895``) and the run made again.
* The bank's first run passed on ``f1ea3f9``; it was made again on
  ``985beac``, after the bench's last change, and passed again.

The tops' runs and the own checks ran in one ``signoff_summary.sh`` pass
on commit ``2bae895`` (``build/signoff-summary.txt``)::

   signoff-l1d                  pass           28  SIGNOFF PASS
   signoff-l1d_final            pass           28  SIGNOFF PASS
   check-scan                   pass            7  FIGURE scan_chains_shifted_l1d_bank 8 of 8, 2609 flops, longest 327 (limit 1000)
   check-reset                  pass            1  FIGURE reset_unknown_controls 0 (limit 0, 10 outputs from cycle 60 to 680)
   check-utilization            pass            1  FIGURE utilization_l1d_bank_pct 49.2 (target 50, allowed 45.0 to 50.5; ...)
   check-clock-tree             pass            1  FIGURE flat_clock_insertion_ps 570.3 (limit 595)
   check-flat-timing            FAIL            1  FIGURE flat_setup_slack_func_SS_ps -6.3 (limit 0)
   check-utilization-l1d_tag_final pass         1  FIGURE utilization_l1d_tag_pct 48.0 (target 53, allowed 48.0 to 53.5; ...)
   check-pins                   pass            1  FIGURE pins_kept_l1d_bank 1981 of 1981 (0 changed, 0 removed, 0 added)

``make -k own-checks CHECK_REVISION=final`` then passed every check of the
final revision: 48 of 48 chains (25,112 flip-flops, longest 987), flat
insertion 519.5 ps and skew 64.9 ps, flat setup +22.3 ps and hold +3.1 ps,
pins 1,981, 4,538 and 1,779 kept.

On commit ``fa5b9bf``, which changes none of their inputs, every level's
whole run was made once more with the release bars, which compare the
figures with the record above, on the same build::

   sign-off summary of commit fa5b9bf, 2026-12-22 03:02 UTC

   signoff-l1d_bank             pass           16  SIGNOFF PASS
   signoff-l1d_tag              pass           21  SIGNOFF PASS
   signoff-l1d_tag_final        pass           19  SIGNOFF PASS
   signoff-l1d                  pass           30  SIGNOFF PASS
   signoff-l1d_final            pass           28  SIGNOFF PASS

The surviving mutants are listed in the README. At the top, mutant 29
(the reset of the APB side's acknowledge synchronizer stuck inactive)
survives: the synchronizer's input is 0 by the first ``pclk`` edge of
every APB reset, so the mutant can at most hold the bridge busy for one
cycle after the release, which no access can observe, since the
registers document leaves an access's length to the synchronizers. This
was reasoned, not proved.

Open
----

Flat setup of the base top misses by 6.3 ps at the slow corner, from
``fill_last`` into the tag partition's fill port (``u_fill_port.ready_q``).
The tag partition's own path from its pin is 425 ps, with 59 ps of hold
buffers behind the pin, and the flat analysis derates it where the
partition's timing view does not, so the top, which holds only the input
buffer of that path, can't recover it. The final revision's flat timing
passes.
