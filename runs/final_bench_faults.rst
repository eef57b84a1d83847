Faulty copies for three checks of the final bench
=================================================

Three checks of the final bench had not been seen to fail on a faulty
input: the fill notice after every forwarded return, the way-0 checks of
``forward_pair`` and ``forward_stale``, and the meeting case of the
two-load sweep in ``forward_pair``. Each was run on a copy of the final
tree (``make final-tree``) with one small design fault applied. The faults
are kept in ``tests/cases/final_bench`` and apply with ``patch -p1`` in
``build/final``. No bench file was changed.

Two kinds of run were made. A part run builds the bench with Verilator
5.046 from the faulty copy and runs one test part, or the whole seed-14
forwarding run, with ``+seed=14 +period_ns=1.25``; the simulator's own
front end stops on the final bench (``l1d_tb.sv`` line 1327, a pattern
whose items and target differ in number), so it was not used for these. A
bench run is ``signoff run signoff/l1d_final.toml --only lock,design,bench``
on the patched tree, with all twelve runs. On the unchanged tree the part
runs of ``forward_pair``, ``forward_stale`` and ``forward_backpressure``
and the whole seed-14 run print BENCH PASS.

Results
-------

============================ ================================ ============================== =============
check                        fault                            run                            fired
============================ ================================ ============================== =============
notice after forward (case)  ``returned_port0``               part, ``forward_backpressure`` yes
notice after forward (model) ``returned_port0``               part, ``forward_backpressure`` yes
notice after forward (model) ``returned_at_capture``          bench, seeds 5, 13 and 14      yes
way 0 in ``forward_pair``    ``copy1_way_swap``               part, ``forward_pair`` only    yes
victim in ``forward_stale``  ``lru_forward``                  part and bench (15 of 16 pass) yes
meeting never seen           ``tie_order``                    part and bench (14 of 16 pass) yes
outcome out of order         ``tie_order``                    part and bench                 yes
============================ ================================ ============================== =============

The faults:

- ``returned_port0``: both ports' counts of loads left at the reload grant
  (``loads_left`` in the line control) are decremented by port 0's return.
- ``returned_at_capture``: the load port reports a load as returned when its
  result enters the return queue, not at the return handshake.
- ``copy1_way_swap``: the read buses of tag copy 1's way-0 and way-1 SRAMs
  are swapped.
- ``lru_forward``: a forwarded load updates the pseudo-LRU state as a hit.
- ``tie_order``: the arbiter's tie rule is reversed, so loads beat the
  reload write at equal age.

Lines from the runs::

  ERROR cycle 435: port 1 forwarded load of 00000e0008e0 requested at 397 returned at 435, after the fill notice at 434
  ERROR cycle 445: forward_backpressure 0: forwarded load of 0000380023 returned at 435, fill notice at 435
  ERROR cycle 1500: port 0 forwarded load of 000003cd3300 requested at 1484 returned at 1500, after the fill notice at 1499
  ERROR cycle 1331: forward_pair meet 8: tag hit of the new line in way 1, expected 0
  ERROR cycle 611: forward_stale way 0 row 0: victim 00003603d4 in way 3, expected the way 0 line 00003600d4
  ERROR cycle 2418: forward_pair meet 7: outcome out of order
  ERROR cycle 2830: forward_pair: the reload request never met the two loads

Weaknesses
----------

- The bench stops a run at 20 errors, and the eight forwarding parts share
  one run. A fault that fails an early part hides the later parts' checks.
  ``returned_port0`` and ``copy1_way_swap`` end the seed-14 run in
  ``forward_race``, and ``returned_at_capture`` ends it before the case-end
  check of ``forward_backpressure`` runs, so those checks fired only in part
  runs.
- The way check of ``forward_pair`` fired only on a fault that the model's
  monitor reports one cycle earlier. A fault in victim choice can't reach
  it: with ways 1 to 3 disabled, every victim that the design computes is
  way 0. ``victim_free`` (a disabled invalid way taken as victim) makes the
  castout cases of the first sweep wait for ``co_valid`` until the watchdog
  ends the run, before the sweep with the check.
- The monitor and the case-end check date the same fill notice one cycle
  apart (434 and 435 above).
- ``forward_race`` does not exercise the count of loads at the reload grant.
  ``notice_port1`` (port 1's count taken from port 0's) passed there,
  because a busy tag copy takes the tag write only after 16 waiting cycles,
  which holds the notice past every forwarded return. Only the case-end
  check of ``forward_backpressure`` reaches that count.
