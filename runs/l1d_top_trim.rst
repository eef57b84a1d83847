Flat hold, final top's hold and slew: the tops' trim steps and the final tag partition's ports
==============================================================================================

The layout margin for the flat derate at the tag partition's fill inputs
(``runs/l1d_flat_margin.rst``) closed the base top's flat setup, and the
``make signoff`` run of ``12cafbc`` left five misses: the final top's
sign-off (hold -1.1 ps, slew 0.354 ns), the base top's flat hold
(-0.3 ps), the final top's flat setup (-2.4 ps) and the final tag
partition's utilization (47.98%). This record keeps the flat analysis's
lines before and after, the cause of each miss and the layout steps that
followed.

Before
------

From the ``make signoff`` run of ``12cafbc`` (``runs/l1d_flat_margin.rst``,
After), base top, then final top (``own-checks-revision-final``)::

   FIGURE flat_setup_slack_func_SS_ps 5.6 (limit 0)
   FIGURE flat_hold_slack_func_FF_ps -0.3 (limit 0)
   ...
   FIGURE flat_setup_slack_func_SS_ps -2.4 (limit 0)
   FIGURE flat_hold_slack_func_FF_ps 1.7 (limit 0)

Final top's sign-off (``signoff run``, same run): SIGNOFF FAIL, hold
-1.1 ps at ``st_be[11]`` into ``u_store.u_buffer.g_slot[1].data[267]``,
slew 0.354 ns at ``u_tag/rl3_data[172]`` and ``wire41464/A``.

Causes
------

1. Base top, flat hold at ``st_data[52]``. The port budgets count from the
   register clock pin nearest the mean clock arrival. In the flat analysis
   that pin lies inside the tag partition
   (``u_tag/u_castout.co_data[233]``), and its clock path is derated early;
   the top's own timing picks one of its own registers. At the fast corner
   the flat analysis read the store inputs' hold 12.6 ps worse than the
   top's sign-off (-0.3 against +12.3 ps), while the top's trim step had
   repaired hold to 13 ps.
2. Final top, hold at ``st_be[11]`` in its own sign-off. The final top's
   trim step added clock delay cells to early leaves and repaired hold, but
   did not read the port budgets again on the routed layout, as the base
   top's step does; the budgets' reference then moved with the tree.
3. Final top, flat setup into bank 3. The final top's trim step had none of
   the base step's setup margin on partition inputs (50 ps, for the flat
   derate of the path inside the partition), so the path from
   ``u_core_regs.configured`` into ``u_bank3/u_sub0.s3_castout``, with two
   hold buffers behind the bank's pin, kept only the views' margin.
4. Final top, slew at ``u_tag/rl3_data[172]``. The final netlist reads
   each bank's reload copy from the entries of its half of the column, so
   bank 3's reload outputs are driven from beside bank 2's pins, up to
   112 um from their own. Port placement kept those drivers for their
   setup slack (``PORT_DRIVER_SLACK``), and the partition's timing, read on
   its layout with a diagnostic script, gave 0.366 ns at the port
   ``rl3_data[172]`` with the 5 fF budget load, and 13 reload outputs over
   0.288 ns; the partition's sign-off had passed on that layout. The top
   had a wire buffer 2 um from the pin already, so the slew lies inside
   the partition and the top's repair can't reach it (three rounds of a
   slew step in the top left the 8 pins as they were, in a trial layout of
   the top).

Changes
-------

- ``flow/l1d/eco_trim.tcl`` (``189661e``): after the budgets are read
  again, the core inputs (``ld*``, ``st_*``, ``ln_*``, ``fill_*``,
  ``co_*``) launch 13 ps early for hold, so the hold repair leaves the
  flat analysis its 12.6 ps. The trim step's own log::

     trim: budgets read again, setup -2.78 ps, hold 13.25 ps
     trim: core inputs 13 ps early for hold, hold 3.21 ps
     trim: 5_4_trim_after setup 2.50 ps, hold 13.12 ps

- ``flow/l1d_tag_final/eco_trim.tcl`` (``b7f388f``): the final tag
  partition gets a slew step of its own, the base partition's with the
  output ports held to the 0.32 ns limit, and setup repaired in each round
  with 5 ps in hand. Its first layout, without the setup repair, ended at
  -0.24 ps at ``rl3_data[146]`` behind a new slew buffer. The log::

     trim: 5_4_trim_before setup 4.93 ps, hold 14.98 ps
     trim: round 1 leaves 0 slew and 0 capacitance violations, setup -4.95 ps
     trim: round 2 leaves 0 slew and 0 capacitance violations, setup 5.22 ps

- ``flow/l1d_final/eco_trim.tcl`` (``681e76e``): the final top's step reads
  the budgets again after its clock delay cells, takes the core inputs'
  hold margin and the partitions' setup margin of the base step, repairs
  setup and hold twice as the base step does, and ends with a slew step on
  the routed wires. The log::

     trim: budgets read again, setup 16.36 ps, hold 13.27 ps
     trim: core inputs 13 ps early for hold, partition inputs 50 ps for setup: setup -33.06 ps, hold 0.39 ps
     trim: 5_4_trim_after setup 1.09 ps, hold 13.33 ps
     trim: slew round 1 starts with 0 slew and 0 capacitance violations

- ``flow/flow.mk`` (``c63d5a1``): a level's own trim script counts in its
  ECO's digest, so a change to it redoes the ECO and the step from the
  ECO's result; the final top's step had been run again on its own earlier
  output.

The data bank and the base tag partition are unchanged: their netlists,
constraints and scripts are those of ``12cafbc``, and their sign-off runs
below gave the figures of that run to the last digit.

After
-----

Every level was laid out in one working build folder at these commits
(the layouts of ``681e76e``), and each level's sign-off run and the own
checks were run there, one level or two at a time, not as one ``make
signoff`` from a clean checkout. Base top, ``make check-flat-timing``::

   FIGURE flat_setup_slack_func_SS_ps 7.5 (limit 0)
   FIGURE flat_hold_slack_func_SS_ps 42.1 (limit 0)
   FIGURE flat_setup_slack_func_FF_ps 258.6 (limit 0)
   FIGURE flat_hold_slack_func_FF_ps 9.6 (limit 0)
   FIGURE flat_setup_slack_shift_SS_ps 1134.1 (limit 0)
   FIGURE flat_hold_slack_shift_SS_ps 42.1 (limit 0)
   FIGURE flat_hold_slack_scan_en_clk_shift_SS_ps 206.6 (limit 0)
   FIGURE flat_hold_slack_scan_en_pclk_shift_SS_ps 613.3 (limit 0)
   FIGURE flat_setup_slack_shift_FF_ps 1189.2 (limit 0)
   FIGURE flat_hold_slack_shift_FF_ps 9.6 (limit 0)
   FIGURE flat_hold_slack_scan_en_clk_shift_FF_ps 51.0 (limit 0)
   FIGURE flat_hold_slack_scan_en_pclk_shift_FF_ps 332.9 (limit 0)

Final top, ``make -k own-checks-revision-final`` (every check passed)::

   FIGURE flat_clock_insertion_ps 495.2 (limit 595)
   FIGURE flat_clock_skew_ps 72.8 (limit 100)
   FIGURE flat_setup_slack_func_SS_ps 11.7 (limit 0)
   FIGURE flat_hold_slack_func_SS_ps 41.5 (limit 0)
   FIGURE flat_setup_slack_func_FF_ps 271.7 (limit 0)
   FIGURE flat_hold_slack_func_FF_ps 4.1 (limit 0)
   FIGURE flat_setup_slack_shift_SS_ps 1237.9 (limit 0)
   FIGURE flat_hold_slack_shift_SS_ps 41.5 (limit 0)
   FIGURE flat_hold_slack_scan_en_clk_shift_SS_ps 114.9 (limit 0)
   FIGURE flat_hold_slack_scan_en_pclk_shift_SS_ps 926.3 (limit 0)
   FIGURE flat_setup_slack_shift_FF_ps 1245.4 (limit 0)
   FIGURE flat_hold_slack_shift_FF_ps 4.1 (limit 0)
   FIGURE flat_hold_slack_scan_en_clk_shift_FF_ps 61.2 (limit 0)
   FIGURE flat_hold_slack_scan_en_pclk_shift_FF_ps 480.0 (limit 0)
   FIGURE scan_chains_shifted_l1d 48 of 48, 25112 flops, longest 987 (limit 1000)
   FIGURE utilization_l1d_tag_pct 48.0 (target 53, allowed 48.0 to 53.5; cells 6025 um2, free core 12553 um2)
   FIGURE pins_kept_l1d_bank 1981 of 1981 (0 changed, 0 removed, 0 added)
   FIGURE pins_kept_l1d_tag 4538 of 4538 (0 changed, 0 removed, 0 added)
   FIGURE pins_kept_l1d 1779 of 1779 (0 changed, 0 removed, 0 added)

The worst ends, read with a diagnostic script that loads the design as the
check does (``find_timing_paths``, five groups):

- base, setup at the slow corner: ``st_addr[33]`` into
  ``u_load0.tag_valid`` +7.5 ps, ``ld1_ret_ready`` into
  ``u_load1.req_ready`` +7.8 ps;
- base, hold at the fast corner: ``st_data[72]`` and ``st_data[23]`` into
  the store buffer +9.6 ps;
- final, setup at the slow corner: ``ln_ready`` into
  ``u_line.u_event.in_ready`` +11.7 ps, then the injection controls into
  bank 3's SRAM write data, +13.4 ps or more;
- final, hold at the fast corner: ``u_load1.u_queue.g_copy[0].data[228]``
  to the output ``ld1_ret_data[228]`` +4.1 ps. An output's budget has the
  same reference as an input's, and the trim steps give outputs no hold
  margin; the check passes with 4.1 ps.

Sign-off runs on the same layouts (``make signoff-<level>
SIGNOFF_RECORD=--record``; figures in ``runs/signoff.csv``). Each run's
last line::

   SIGNOFF PASS l1d_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS l1d_tag: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS l1d_tag_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS l1d: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS l1d_final: 30 passed; not applicable: antenna, rebuilt, faults, record

=================  =========  ========  ========  =========  ===========
level              verdict    setup ps  hold ps   IR drop    power mW
=================  =========  ========  ========  =========  ===========
``l1d_bank``       PASS       +6.1      +12.2     0.61%      57.46
``l1d_tag``        PASS       +17.5     +11.9     0.40%      29.14
``l1d_tag_final``  PASS       +19.6     +8.5      0.40%      28.81
``l1d``            PASS       +6.7      +12.4     1.54%      266.65
``l1d_final``      PASS       +23.3     +12.4     1.54%      264.98
=================  =========  ========  ========  =========  ===========

The final top's first run on these layouts stopped, by hand, after its
slack and electrical checks had failed on the pending list alone
(``nothing fails under the pending row l1d_final:slack:hold/*/FF: remove
the row``, and the same for ``electrical:slew/*``); the rows were removed
and the run above was made afresh. The rows ``l1d`` and
``l1d_tag_final`` of ``runs/signoff.csv``, which their runs had written,
were undone in the working tree by mistake before that run and written
back from the same runs' ``report.json``, with the same figures.

The other checks of ``make signoff`` on these layouts passed too: ``make
equiv`` (EQUIVALENT at all five levels),
``check-final-macros`` (8 tag SRAMs kept), ``check-final-bank`` (5 of 5
files identical), ``check-cells-final`` and
``check-utilization-l1d_tag_final`` (48.0%). The base revision's own checks
(``make -k own-checks``) passed with the base figures of
``runs/l1d_flat_margin.rst`` but for the flat timing above: insertion
544.8 ps, skew 69.3 ps, scan 48 of 48 chains, 24,053 flops, longest 987.

``make handoff REVISION=base`` and ``REVISION=final`` collected 33 views
of each revision from these layouts. ``.ci/run`` passed on a clean clone of
``ffdd800`` with an empty home in 43 minutes, on 6 cores beside the final
top's sign-off run.

One make signoff from a clean checkout
--------------------------------------

One ``make signoff SIGNOFF_RECORD=--record`` from a clean clone of
``4d2a0a8`` in an empty build folder, started 00:12 UTC, 2026-12-23, ended
with exit status 0 at 02:17 (2 hours 5 minutes). The commits after
``681e76e`` change the bench, records and documents alone, so its layouts
are made from the same inputs as those above; every figure of its runs
and own checks equals the figure above, and ``runs/signoff.csv``, which
its runs wrote again, is unchanged. Its summary
(``build/signoff-summary.txt``), excerpt::

   sign-off summary of commit 4d2a0a8, 2026-12-23 00:12 UTC

   target                       status    minutes  verdict or first error
   equiv                        pass            1
   views-l1d_bank               pass            4
   views-l1d_tag                pass            6
   final-l1d                    pass            4
   views-l1d_tag_final          pass            4
   signoff-l1d_bank             pass           17  SIGNOFF PASS
   signoff-l1d_tag              pass           22  SIGNOFF PASS
   final-l1d_final              pass            4
   signoff-l1d_tag_final        pass           18  SIGNOFF PASS
   signoff-l1d                  pass           28  SIGNOFF PASS
   signoff-l1d_final            pass           28  SIGNOFF PASS
   check-scan                   pass            6  FIGURE scan_chains_shifted_l1d_bank 8 of 8, 2609 flops, longest 327 (limit 1000)
   check-reset                  pass            1  FIGURE reset_unknown_controls 0 (limit 0, 10 outputs from cycle 60 to 680)
   check-reset-netlist          pass            1  FIGURE reset_unknown_controls 0 (limit 0, 10 outputs from cycle 60 to 680)
   check-utilization            pass            1  FIGURE utilization_l1d_bank_pct 49.2 (target 50, allowed 45.0 to 50.5; ...)
   check-channels               pass            1  FIGURE top_channel_width_um 10.920 (widest, limit 12.0)
   check-slvt                   pass            1  FIGURE slvt_share_l1d_bank_pct 0.0 (0 of 21870 cells, limit 25)
   check-clock-tree             pass            1  FIGURE flat_clock_insertion_ps 544.8 (limit 595)
   check-flat-timing            pass            1  FIGURE flat_setup_slack_func_SS_ps 7.5 (limit 0)
   check-cells-outline          pass            1  FIGURE outline_aspect_ratio 1.546 (463.9 um tall, 300.1 um wide; allowed 1.5 to 1.7)
   check-final-macros           pass            1  FIGURE macros_kept 8
   check-final-bank             pass            1  FIGURE shared_files_identical 5
   check-utilization-l1d_tag_final pass         1  FIGURE utilization_l1d_tag_pct 48.0 (target 53, allowed 48.0 to 53.5; ...)
   check-cells-final            pass            1
   check-pins                   pass            1  FIGURE pins_kept_l1d_bank 1981 of 1981 (0 changed, 0 removed, 0 added)
   own-checks-revision-final    pass            9  FIGURE scan_chains_shifted_l1d_bank 8 of 8, 2609 flops, longest 327 (limit 1000)

The last line of each level's run::

   SIGNOFF PASS l1d_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS l1d_tag: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS l1d_tag_final: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS l1d: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS l1d_final: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

The lock check found no locked limits beside the clean clone (not
applicable); ``signoff run signoff/<level>.toml --only lock`` in the
working tree at ``4d2a0a8`` passed at all five levels (2, 2, 2, 1 and 1
items). The flat analysis (``check-flat-timing`` and, in
``own-checks-revision-final``, the final one) and the clock tree gave the
lines of `After`_ figure for figure: base setup +7.5 ps and hold +9.6 ps,
final setup +11.7 ps and hold +4.1 ps; insertion 544.8 and 495.2 ps, skew
69.3 and 72.8 ps.

The runs' mutant checks ran the bench of ``4d2a0a8``, with the parts
``age_order`` and ``free_grant`` and the second sweep of ``fill_copies``
(``runs/mutant_survivors.rst``):

=================  ==============  ==============  ===================
level              all mutants     control         survivors
=================  ==============  ==============  ===================
``l1d_bank``       30 of 30        18 of 20        control 96, 108
``l1d_tag``        30 of 30        20 of 20        none
``l1d_tag_final``  30 of 30        20 of 20        none
``l1d``            29 of 30        19 of 20        29; control 104
``l1d_final``      28 of 30        19 of 20        19, 29; control 104
=================  ==============  ==============  ===================

Coverage of lines and branches is as before: bank 100 / 100%, tag 98.9 /
96.0%, final tag 99.0 / 96.2%, top 98.3 / 95.5%, final top 98.4 / 95.6%.

``.ci/run`` passed on another clean clone of ``4d2a0a8`` with an empty home
in 23 minutes (00:23 to 00:46 UTC, 6 cores), beside the first half of the
run above.

Not done on these layouts: the release bars (``--release``).
