Flat setup at the tag partition's fill inputs: a layout margin for the flat derate
=================================================================================

The base top of the repairs (commit ``8ee0fe1``) missed the flat setup
check by 6.3 ps at the slow corner, from the input ``fill_last`` into the
tag partition's fill port. The sign-off command, which times the top with
the partitions' views, passed every level. This record keeps the flat
analysis's report lines before and after the change, the three layouts
tried, and the sign-off run that followed.

Before
------

The layouts of ``8ee0fe1`` were made again in a build folder of their own
(bank, tag partition and base top, ``make final-l1d``), and ``make
check-flat-timing`` on them repeated the recorded figures::

   FIGURE flat_setup_slack_func_SS_ps -6.3 (limit 0)
   FIGURE flat_hold_slack_func_SS_ps 42.6 (limit 0)
   FIGURE flat_setup_slack_func_FF_ps 243.7 (limit 0)
   FIGURE flat_hold_slack_func_FF_ps 13.1 (limit 0)
   FIGURE flat_setup_slack_shift_SS_ps 1226.3 (limit 0)
   FIGURE flat_hold_slack_shift_SS_ps 42.6 (limit 0)
   FIGURE flat_hold_slack_scan_en_clk_shift_SS_ps 169.6 (limit 0)
   FIGURE flat_hold_slack_scan_en_pclk_shift_SS_ps 1198.4 (limit 0)
   FIGURE flat_setup_slack_shift_FF_ps 1240.4 (limit 0)
   FIGURE flat_hold_slack_shift_FF_ps 13.1 (limit 0)
   FIGURE flat_hold_slack_scan_en_clk_shift_FF_ps 54.8 (limit 0)
   FIGURE flat_hold_slack_scan_en_pclk_shift_FF_ps 639.2 (limit 0)

The failing path, as the check printed it (``func``, SS; the launch
clock's expansion down to the top's reference register is cut here)::

   Startpoint: fill_last (input port clocked by clk)
   Endpoint: u_tag/u_fill_port.ready_q$_SDFF_PP0_
             (rising edge-triggered flip-flop clocked by clk)
     ...
     1.7  536.3 ^ u_load0.u_queue.g_slot[6].data[198]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   680.0 1216.3 ^ input external delay
     4.4 1220.7 ^ fill_last (in)
    20.0 1240.7 ^ input373/Y (BUFx12f_ASAP7_75t_L)
    26.0 1266.7 ^ u_tag/hold13666/Y (BUFx2_ASAP7_75t_R)
    33.2 1299.9 ^ u_tag/hold13667/Y (BUFx4_ASAP7_75t_R)
    43.3 1343.2 ^ u_tag/input1853/Y (BUFx3_ASAP7_75t_L)
    66.2 1409.5 ^ u_tag/rebuffer15308/Y (BUFx3_ASAP7_75t_L)
    31.8 1441.2 v u_tag/remap10175/Y (INVx1_ASAP7_75t_L)
    28.3 1469.6 ^ u_tag/remap10176/Y (NAND2x1_ASAP7_75t_L)
    70.2 1539.8 v u_tag/_37924_/SN (FAx1_ASAP7_75t_L)
    40.0 1579.8 ^ u_tag/_37927_/CON (FAx1_ASAP7_75t_L)
    19.8 1599.6 v u_tag/_37927_/SN (FAx1_ASAP7_75t_L)
    30.9 1630.5 v u_tag/remap10514/Y (AO21x1_ASAP7_75t_L)
    34.6 1665.1 v u_tag/_37931_/Y (AO32x1_ASAP7_75t_L)
     0.0 1665.1 v u_tag/u_fill_port.ready_q$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)
          1665.1   data arrival time
     ...
    53.8 1498.8 ^ partition_clock_feed_11/Y (BUFx12_ASAP7_75t_L)
    38.0 1536.8 ^ u_tag/clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
     ...
     2.7 1708.3 ^ u_tag/u_fill_port.ready_q$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
   -35.0 1673.3   clock uncertainty
     0.0 1673.3   clock reconvergence pessimism
   -14.5 1658.9   library setup time
          1658.9   data required time
          -1665.1   data arrival time
            -6.3   slack (VIOLATED)

Cause
-----

Inside the partition the path takes 424.4 ps of data, from the pin to the
D pin, and 209.5 ps of clock, from the partition's clock pin to
``ready_q``, both with the flat analysis's 5% derate (late for the data,
early for the clock). The top sees the same path through the setup arc of
the partition's timing view, which the views hold at nominal delays and
which the top does not derate, since a derate applies to delays and not
to check arcs. The flat analysis therefore takes 20.2 ps of data and
11.0 ps of clock, 31.2 ps in all, that neither the partition's sign-off
(against its budget of 720 ps) nor the top's sees. The partition's own
layout had met its budget with little to spare, with two hold buffers
(59 ps) behind the pin for the fill inputs' hold budget (change 40 ps
before the partition's mean clock arrival), so the difference became the
flat miss.

The same query over every partition input pin (a diagnostic script with
the check's own loading, ``find_timing_paths -through`` the pins) gave,
before the change, 9.8 ps or more at the banks (injection bits into bank
3; the lookup and store paths 88 ps or more), and 69.5 ps or more at the
tag partition's inputs other than fill and castout, whose budgets hold the
top's wiring share or the hop. ``co_ready`` had 32.4 ps.

Layouts tried
-------------

Each change is a constraint of the layout's own mode (``flow``); the
sign-off modes keep the budgets as given.

1. ``35b912f``, ``c681bbe``: every input of both partitions got the margin,
   5% of its share of the period and of the clock's insertion inside the
   partition (230 ps, the slow views' mean of 235.8 ps at the tag partition
   and 214.6 ps at the bank): 40 ps on an input of 650 ps, 36 ps on fill
   and castout, 52 ps on the castout-read buses. The bank's layout missed
   setup by 93.1 ps before its ECO, its route ended with 52 violations,
   and the ECO left 16, so extraction stopped (RCX-0577, 24 faults) and the
   bank's views were not written. Dropped for the bank.
2. ``4e34d55``: the margin on every input of the tag partition alone. The
   partition routed with no violation and its ECO ended at -11.4 ps in the
   flow, but its slew step routed a reload output again on a detour:
   -71.0 ps at ``rl1_data[205]``, a 531.8 ps slew at the output buffer's
   input. The base top's flat setup read +15.0 ps and hold +0.6 ps at the
   fast corner. Dropped: the partition would not have passed its sign-off.
3. ``df0a876``: the margin (36 ps) on the fill and castout inputs alone
   (``fill_*`` and ``co_ready``). The partition's flow ended at +0.71 ps
   setup and +11.86 ps hold after its slew step, and the base top's flat
   setup read +15.3 ps, hold +7.4 ps at the fast corner, in a trial build
   of this constraint. Taken. The whole ``make signoff`` from a clean
   checkout of this commit then failed the partition's sign-off on one
   slew, 0.348 ns at ``u_reload_data.rl_data[981]/D`` (limit 0.32 ns): the
   slew step had routed that register's input net again, longer (0.366 ns
   in the flow). Its setup was +17.1 ps and hold +6.8 ps, and the base
   top's flat setup read +15.3 ps there too. That run's bank sign-off
   stopped with SIGNOFF ERROR, since a sign-off process of an earlier,
   stopped run had written into its output folder. The bank's routed
   netlist, DEF and database were the same files, byte for byte, in every
   build here, since its inputs were those of ``8ee0fe1``.
4. ``12cafbc``: the slew step repeats, up to three rounds, while the
   extracted layout shows a slew or capacitance violation. On the same
   layout the second round mended the net and left two others over the
   limit, and the third cleared them, with setup at +0.71 ps and hold at
   +15.00 ps in the flow.

After
-----

One ``make signoff SIGNOFF_RECORD=--record`` from a clean checkout of
``12cafbc`` in an empty build folder (started 11:48 UTC, 2026-12-22).
Its summary (``build/signoff-summary.txt``), excerpt::

   equiv                        pass            2
   views-l1d_bank               pass           10
   views-l1d_tag                pass           12
   final-l1d                    pass            7
   views-l1d_tag_final          pass            7
   signoff-l1d_bank             pass           40  SIGNOFF PASS
   signoff-l1d_tag              pass           37  SIGNOFF PASS
   final-l1d_final              pass           10
   signoff-l1d_tag_final        pass           35  SIGNOFF PASS
   signoff-l1d                  pass           73  SIGNOFF PASS
   signoff-l1d_final            FAIL           79  SIGNOFF FAIL
   check-clock-tree             pass            1  FIGURE flat_clock_insertion_ps 544.8 (limit 595)
   check-flat-timing            FAIL            1  FIGURE flat_setup_slack_func_SS_ps 5.6 (limit 0)
   check-utilization-l1d_tag_final FAIL         1  FIGURE utilization_l1d_tag_pct 48.0 (target 53, allowed 48.0 to 53.5; ...)
   check-pins                   pass            1  FIGURE pins_kept_l1d_bank 1981 of 1981 (0 changed, 0 removed, 0 added)
   own-checks-revision-final    FAIL           19  FIGURE scan_chains_shifted_l1d_bank 8 of 8, 2609 flops, longest 327 (limit 1000)

Every level ran without the lock check, which found no locked limits
beside the clean checkout (``N/A lock``); ``signoff run --only lock`` on
each level's configuration in the working tree at the same commit passed
at all five levels.

The flat analysis of the base top after the change, from that run
(``func``; the shift mode's figures come from a run of ``make -k
own-checks`` on copies of the same layouts, since ``make signoff`` stops
the flat check at its first failing corner)::

   FIGURE flat_setup_slack_func_SS_ps 5.6 (limit 0)
   FIGURE flat_hold_slack_func_SS_ps 42.1 (limit 0)
   FIGURE flat_setup_slack_func_FF_ps 258.5 (limit 0)
   FIGURE flat_hold_slack_func_FF_ps -0.3 (limit 0)
   FIGURE flat_setup_slack_shift_SS_ps 1134.1 (limit 0)
   FIGURE flat_hold_slack_shift_SS_ps 42.1 (limit 0)
   FIGURE flat_hold_slack_scan_en_clk_shift_SS_ps 204.7 (limit 0)
   FIGURE flat_hold_slack_scan_en_pclk_shift_SS_ps 613.1 (limit 0)
   FIGURE flat_setup_slack_shift_FF_ps 1189.2 (limit 0)
   FIGURE flat_hold_slack_shift_FF_ps -0.3 (limit 0)
   FIGURE flat_hold_slack_scan_en_clk_shift_FF_ps 50.9 (limit 0)
   FIGURE flat_hold_slack_scan_en_pclk_shift_FF_ps 332.8 (limit 0)

The setup miss is closed: the worst setup path is now ``st_addr[33]`` into
``u_load0.tag_valid`` (+5.6 ps, top only), and the fill and castout
inputs have 50.9 ps or more (``co_ready`` into the line control; the
diagnostic query above). The fast corner's hold now misses by 0.3 ps at
two endpoints, ``st_data[52]`` into ``u_store.u_buffer.g_slot[0]`` and
``[1]``, with 152 endpoints under 10 ps, all store inputs into the store
buffer. The path, as the check printed it::

   Startpoint: st_data[52] (input port clocked by clk)
   Endpoint: u_store.u_buffer.g_slot[0].data[52]$_DFF_P_
    17.2  159.4 ^ u_tag/clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
    50.5  209.9 ^ u_tag/clkbuf_leaf_2_clk/Y (BUFx12_ASAP7_75t_L)
    17.5  227.4 ^ u_tag/u_castout.u_out_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
     ...
     1.1  275.3 ^ u_tag/u_castout.co_data[233]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     0.0  275.3 v input external delay
     1.0  276.3 v st_data[52] (in)
    12.3  288.5 v hold25433/Y (BUFx2_ASAP7_75t_R)
    ...
     3.3  338.6 v u_store.u_buffer.g_slot[0].data[52]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
     ...
     2.2  329.5 ^ u_store.u_buffer.g_slot[0].data[52]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     8.0  337.5   clock uncertainty
     1.4  338.8   library hold time
          -0.3   slack (VIOLATED)

The store inputs' budget counts from a register clock pin inside the tag
partition, whose clock path the flat analysis derates early; the top's
layout times it from the partition's nominal view. The new tag
partition's tree reaches that register at another time, and the top's
hold repair, which met its own margin, left 0.3 ps short in the flat
analysis. The top's own sign-off passed hold at +12.3 ps.

The final revision's own checks (``own-checks-revision-final``) failed
on the flat setup and on the final tag partition's utilization, and passed
the rest::

   FIGURE flat_clock_insertion_ps 533.7 (limit 595)
   FIGURE flat_clock_skew_ps 67.9 (limit 100)
   FIGURE flat_setup_slack_func_SS_ps -2.4 (limit 0)
   FIGURE flat_hold_slack_func_SS_ps 29.0 (limit 0)
   FIGURE flat_hold_slack_func_FF_ps 1.7 (limit 0)
   FIGURE flat_hold_slack_scan_en_clk_shift_FF_ps 23.3 (limit 0)
   FIGURE flat_hold_slack_scan_en_pclk_shift_FF_ps 387.5 (limit 0)
   FIGURE scan_chains_shifted_l1d 48 of 48, 25112 flops, longest 987 (limit 1000)

   Startpoint: u_core_regs.configured$_SDFFE_PP0P_
   Endpoint: u_bank3/u_sub0.s3_castout$_SDFF_PP0_
    94.1 1272.3 v u_bank3/hold12968/Y (BUFx4_ASAP7_75t_R)
    42.6 1314.9 v u_bank3/hold12969/Y (BUFx4_ASAP7_75t_R)
    ...
     0.0 1660.5 v u_bank3/u_sub0.s3_castout$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)
   -35.0 1677.9   clock uncertainty
   -19.9 1658.1   library setup time
          -2.4   slack (VIOLATED)

The final top was laid out again on the new final tag partition, and a
bank input's path, with two hold buffers behind the bank's pin, now takes
the flat derate that the top's view-based layout does not see: the same
cause as the base top's miss, at a bank input.

The final revision's own sign-off failed on two checks that the new final
tag partition brought into the final top's layout: hold -1.1 ps at the
fast corner, ``st_be[11]`` into ``u_store.u_buffer.g_slot[1].data[267]``
(4 endpoints, 3.3 ps in all), and slew 0.354 ns (limit 0.32) at
``u_tag/rl3_data[172]`` and the top's wire buffer it drives (8 pins at the
slow corner). The final tag partition's utilization read 47.98% (6,023 of
12,553 um2) against the lower bound of 48.0%.

Sign-off figures of that run (``runs/signoff.csv``):

=================  =========  ========  ========  =========  ===========
level              verdict    setup ps  hold ps   IR drop    power mW
=================  =========  ========  ========  =========  ===========
``l1d_bank``       PASS       +6.1      +12.2     0.61%      57.46
``l1d_tag``        PASS       +17.5     +11.9     0.40%      29.14
``l1d_tag_final``  PASS       +17.6     +7.8      0.40%      28.81
``l1d``            PASS       +6.8      +12.3     1.54%      266.65
``l1d_final``      FAIL       +30.7     -1.1      1.54%      265.19
=================  =========  ========  ========  =========  ===========

Pins: bank 1,981 of 1,981, tag partition 4,538 of 4,538, top 1,779 of
1,779 kept (``make check-pins`` in that run).

Open after this record, each in the pending list: the base top's flat
hold (-0.3 ps), the final top's flat setup (-2.4 ps), the final top's
hold (-1.1 ps) and slew (0.354 ns) in its sign-off, and the final tag
partition's utilization (47.98%). The next mend is the one this record
made for the tag partition's fill inputs, carried to the tops and to the
bank's inputs: a layout margin for the flat derate of the path inside a
partition, for hold as well as setup. The design is not signed
off.
