Release build of 1.0
====================

One clean checkout of ``ed6a7ff`` with an empty build folder and an empty
home ran::

  make signoff SIGNOFF_RECORD=--release SIGNOFF_FLAGS_l1d_final=--record

so that every level with a record in ``runs/signoff.csv`` was judged with
the release bars, and the final top, which had no record, wrote one. The
run started at 11:35 and its summary ended at 14:54 (UTC). Three commits were
pulled into the checkout during it, before the base top's sign-off run:
``e5cf6de`` (the base top's setup step after its ECO, run ``top_trim``),
``c2aa2be`` (the tops' sign-off cores) and ``1675597`` (each make writes
its own temporary of an input stamp). The first laid the base top out again
from its ECO; every layout stage is redone by the content of its inputs,
and no other level's layout changed.

Summary of the run (``build/signoff-summary.txt``)::

  target                       status    minutes  verdict or first error
  views-l1d_bank               pass           11
  views-l1d_tag                pass           18
  final-l1d                    pass            7
  signoff-l1d_bank             pass           27  SIGNOFF PASS
  views-l1d_tag_final          pass            9
  signoff-l1d_tag              pass           36  SIGNOFF PASS
  final-l1d_final              pass           10
  signoff-l1d_tag_final        FAIL            1  make[1]: *** [Makefile:94: build/final/inputs.sha] Error 1
  signoff-l1d                  FAIL           11
  signoff-l1d_final            FAIL           76  SIGNOFF FAIL
  check-scan                   pass           11  FIGURE scan_chains_shifted_l1d_bank 8 of 8, 2590 flops, longest 324 (limit 1000)
  check-reset                  pass            1  FIGURE reset_unknown_controls 0 (limit 0, 10 outputs from cycle 60 to 680)
  check-reset-netlist          pass            1  FIGURE reset_unknown_controls 0 (limit 0, 10 outputs from cycle 60 to 680)
  check-utilization            pass            1  FIGURE utilization_l1d_bank_pct 49.7 (target 50, allowed 45.0 to 50.5; ...
  check-channels               pass            1  FIGURE top_channel_width_um 10.920 (widest, limit 12.0)
  check-slvt                   pass            1  FIGURE slvt_share_l1d_bank_pct 0.0 (0 of 22646 cells, limit 25)
  check-clock-tree             pass            1  FIGURE flat_clock_insertion_ps 527.5 (limit 595)
  check-flat-timing            pass            2  FIGURE flat_setup_slack_func_SS_ps 2.6 (limit 0)
  check-cells-outline          pass            1  FIGURE outline_aspect_ratio 1.546 (463.9 um tall, 300.1 um wide; ...
  check-final-macros           pass            1  FIGURE macros_kept 8
  check-final-bank             FAIL            1  make[1]: *** [scripts/checks.mk:142: check-final-bank] Error 1
  check-utilization-l1d_tag_final FAIL            1  FIGURE utilization_l1d_tag_pct 47.9 (target 53, allowed 48.0 to 53.5; ...
  check-cells-final            pass            1
  check-pins                   pass            1  FIGURE pins_kept_l1d_bank 1962 of 1962 (0 changed, 0 removed, 0 added)

Failures and runs made again
----------------------------

- ``signoff-l1d_tag_final`` stopped at its start: it and
  ``final-l1d_final`` ran side by side, both makes rewrote the final tree's
  input stamp through one temporary file, and one moved it away from the
  other (``mv: cannot stat 'build/final/inputs.sha.new'``). Fixed in
  ``1675597``.
- ``signoff-l1d`` was killed by the kernel's out-of-memory handler after 11
  minutes, when the final tag partition's run was started again beside it
  by hand. Both were then run again alone on the same build, with the
  release bars (``make signoff-l1d SIGNOFF_RECORD=--release``, 64 minutes,
  and ``make signoff-l1d_tag_final SIGNOFF_RECORD=--release``).
- ``signoff-l1d_final`` failed ``levels`` alone (29 checks passed), since
  no passing run of the final tag partition had judged its GDS. After that
  run passed, ``signoff run signoff/l1d_final.toml --only levels`` passed 2
  of 2 items (a partial run, not a sign-off).
- ``check-final-bank`` found no report of the base top, whose run had been
  killed. Run again after that run, it passes: all 5 bank files that the
  final top read are identical to those of the signed-off runs.
- ``check-utilization-l1d_tag_final`` fails at 47.9%: an open item.

Whole runs on the release build
-------------------------------

============== =================== ======= =============== ======== ============ ===========
level          verdict             passed  setup / hold    IR drop  coverage     mutants
============== =================== ======= =============== ======== ============ ===========
l1d_bank       PASS, release bars  29      +6.5 / +10.3 ps 0.61%    100 / 100%   100 / 95%
l1d_tag        PASS, release bars  29      +11.5 / +12.2   0.40%    98.9 / 96.0% 96.7 / 80%
l1d            PASS, release bars  30      +20.4 / +10.4   1.54%    98.3 / 95.5% 96.7 / 90%
l1d_tag_final  PASS, release bars  30      +13.7 / +14.1   0.40%    99.0 / 96.2% 96.7 / 80%
l1d_final      FAIL on levels      29      +2.2 / +14.7    1.54%    98.4 / 95.6% 93.3 / 90%
============== =================== ======= =============== ======== ============ ===========

The partitions' figures equal their records, since their layouts are
those of the working build byte for byte. The base top's setup is 10 ps
better than its record, from the setup step. Slacks and IR drops rest on
the SRAMs' typical-only views and are estimates.

Own checks of the final revision on the release build (``make -k
own-checks CHECK_REVISION=final``): scan 48 of 48 chains of the final top,
24,942 flops, longest 974; flat insertion 546.8 ps and skew 99.4 ps; flat
setup +7.3 ps, flat hold +32.8 ps (slow) and +10.9 ps (fast) in both modes;
pins 1,962, 4,538 and 1,779 kept; SLVT 0%; utilization of the final tag
partition 47.9% (fails). ``make handoff REVISION=base`` and
``REVISION=final`` wrote 33 views each.

Not run: a release run of ``l1d_final``, and ``make signoff`` once more
without interruption.
