First APB access after an APB reset
===================================

The APB slave's response register (``pready``, ``pslverr`` and ``prdata`` in
``l1d_apb_regs``) is reset from the synchronized ``presetn``, and the top
drives ``apb_pready`` as that register ANDed with the synchronized reset. A
fault that inverts the reset value of ``pready`` in ``l1d_apb_regs`` passed
every run of every level. With it, ``apb_pready`` stays low while
``presetn`` is low but is high for one ``pclk`` cycle after the synchronizer
releases, until the next edge loads the register. An access that reaches the
slave in that cycle is completed with read data and ``apb_pslverr`` at zero
before the slave has looked at it. This breaks two rules of
Registers and resets (Bus protocol, and APB reset alone): every transfer has
a wait state, and an access in the first cycle after the release is served
normally.

Why the old runs passed it
--------------------------

Only ``apb_reset`` starts an access just after ``presetn`` rises, and it
reads WAY_DISABLE, whose value after the reset is zero with no error, so
the early completion returns the expected answer. ``bridge_reset`` reads
STATUS just after its short ``presetn`` pulses, and zero is also a correct
STATUS there. The APB master counted no wait state, so nothing else looked
at the time of the response.

The simulator applies the master's drives at the ``pclk`` edge that they
follow (a small test bench shows a register taking the new value at that
edge). The slave therefore sees the setup phase one edge earlier than the
master's own edge count suggests. With the setup phase at the first edge
after the release, as in ``apb_reset``, the faulty response falls in the
second cycle of the access phase, the one where a correct response may
come, and only the wrong data shows it. With the setup phase at the second
edge, it falls in the first cycle of the access phase, and the slave never
answers the access itself.

Checks added
------------

- The APB master requires ``apb_pready`` low at the end of the first cycle
  of every access phase and names the address otherwise. On the correct RTL
  the response of an APB-domain register comes in the second cycle, so no
  access of any run meets the check.
- The test part ``apb_first``, in the run that holds ``apb_reset`` at every
  level (run 11 of the base lists, run 9 of the final drop). It releases
  ``presetn`` at five phases of the ``pclk`` period, starts the first access
  at the first, second or third edge after the release, and uses accesses
  whose correct answer is not zero without error: a legal WAY_DISABLE write
  read back, a refused write of 0xF and a read outside the map.

Runs on the faulty copy
-----------------------

The fault was applied to copies of the RTL outside the repository, one of
the base tree and one of the final tree (``make build/final/tree.done``),
and the bench of ``e57c8c2`` (the final bench for the final tree) was built
by Verilator 5.046 with ``--binary --timing``, with a behavioural model of
the clock-gate cell. The runs are the base top's run 11 (``+test=bridge_reset,apb_reset,apb_first +seed=12``)
and the final top's run 9 (``+test=bridge_reset,way_disable,apb_reset,apb_first +seed=11``),
each with ``+period_ns=1.25``. Both fail at their 21st error, inside
``apb_first``. The first lines of the base run::

  ERROR cycle 19757: apb_first: release 0.3 ns after a pclk edge, setup at edge 1: WAY_DISABLE reads 00000000 (pslverr 0) after a write of 2
  ERROR cycle 19805: apb_first: release 0.3 ns after a pclk edge, setup at edge 1: WAY_DISABLE write of f got no pslverr
  ERROR cycle 19878: apb_first: release 0.3 ns after a pclk edge, setup at edge 1: read of unmapped 00c gave 00000000 with pslverr 0, expected 0 with pslverr 1
  ERROR cycle 19926: apb access to 000 completed with no wait state
  ERROR cycle 19950: apb_first: release 0.3 ns after a pclk edge, setup at edge 2: WAY_DISABLE reads 00000000 (pslverr 0) after a write of 3

The final run gives the same lines from cycle 26078 on. The wait-state
check fires in every case with the setup phase at the second edge (six
times in the base run before the error limit), and the data checks fire at
the first and second edges.

============================================================ ======== ============
run on the faulty copy                                       base     final
============================================================ ======== ============
run with ``apb_first``                                       FAIL     FAIL
the same run without ``apb_first``, wait-state check on      PASS     PASS
``apb_first`` alone (seed 12 base, 11 final)                 FAIL     FAIL
============================================================ ======== ============

The wait-state check alone does not catch the fault in ``apb_reset`` or
``bridge_reset``, because neither starts an access at the second edge
after a release. It catches it only within ``apb_first``.

Runs on the correct RTL
-----------------------

``make bench-<level>`` (the sign-off command's lock, design, bench,
coverage and mutant checks) at ``e57c8c2``, with ``BENCH_CORES`` of 3 to 5. Every level passed its bench check with all twelve
runs. The figures before are those of the ``make signoff`` run of
``4d2a0a8`` (``runs/l1d_top_trim.rst``).

==================== ============= ============= ============= ============= ======== ======== =========
level                run cycles,   run cycles,   lines /       lines /       mutants  control  all runs
                     before        after         branches (%), branches (%),                   (s)
                                                 before        after
==================== ============= ============= ============= ============= ======== ======== =========
``l1d``              19,541        23,937        98.3 / 95.5   98.7 / 96.0   29 of 30 19 of 20 8.2
``l1d_tag``          4,426         8,830         98.9 / 96.0   99.2 / 96.3   30 of 30 20 of 20 6.7
``l1d_bank``         4,426         8,830         100 / 100     100 / 100     30 of 30 18 of 20 8.4
``l1d_final``        25,862        30,265        98.4 / 95.6   98.7 / 96.1   28 of 30 19 of 20 8.6
``l1d_tag_final``    25,862        30,265        99.0 / 96.2   99.2 / 96.5   30 of 30 20 of 20 8.7
==================== ============= ============= ============= ============= ======== ======== =========

The run is the one that holds ``apb_first``, and its cycle counts before
come from the same bench without that part. The mutant figures equal those
before at every level. All runs is the sum of the twelve runs' wall times in
the bench check, where the longest run took 1.9 to 2.7 s and the run with
``apb_first`` 0.2 to 0.9 s, well inside the 40 s budget.

The mutant survivors are those of ``runs/mutant_survivors.rst``, none of
which ``apb_first`` reaches: the acknowledge synchronizer's reset (29) and
the store queue's age write (control 104) at the tops, WAY_DISABLE's core
reset value (19) at the final top, and control 96 and 108 in the bank.

Sign-off run
------------

``make signoff SIGNOFF_RECORD=--record`` in a working tree at ``e57c8c2``
(the bench commits above), started 16:30 UTC on 2026-12-23, made every layout again from the
synthesized netlists and ran the sign-off command at every level of both
revisions with the new bench, its gate-level runs of the netlists included.
Every level gave SIGNOFF PASS, with the setup and hold slacks, mutant
figures and survivors of the run of ``4d2a0a8`` and the coverage of the
table above. Its summary::

  equiv                        pass            1
  views-l1d_bank               pass            5
  views-l1d_tag                pass            6
  final-l1d                    pass            4
  views-l1d_tag_final          pass            4
  signoff-l1d_bank             pass           19  SIGNOFF PASS
  signoff-l1d_tag              pass           19  SIGNOFF PASS
  final-l1d_final              pass            4
  signoff-l1d_tag_final        pass           15  SIGNOFF PASS
  signoff-l1d                  pass           32  SIGNOFF PASS
  signoff-l1d_final            pass           34  SIGNOFF PASS
  check-scan                   pass            8  FIGURE scan_chains_shifted_l1d_bank 8 of 8, 2609 flops, longest 327 (limit 1000)
  check-reset                  pass            1  FIGURE reset_unknown_controls 0 (limit 0, 10 outputs from cycle 60 to 680)
  check-clock-tree             pass            1  FIGURE flat_clock_insertion_ps 544.8 (limit 595)
  check-flat-timing            pass            2  FIGURE flat_setup_slack_func_SS_ps 7.5 (limit 0)
  check-pins                   pass            1  FIGURE pins_kept_l1d_bank 1981 of 1981 (0 changed, 0 removed, 0 added)
  own-checks-revision-final    pass           11  FIGURE scan_chains_shifted_l1d_bank 8 of 8, 2609 flops, longest 327 (limit 1000)

The run took 2 hours 16 minutes and ended with exit 0. Every own check of
both revisions passed with the figures of the run of ``4d2a0a8`` (flat
setup +7.5 and +11.7 ps, flat hold at the fast corner +9.6 and +4.1 ps,
clock insertion 544.8 and 495.2 ps, skew 69.3 and 72.8 ps, 48 of 48 scan
chains with the longest at 987 flops).

Lines of the sign-off runs::

  SIGNOFF PASS l1d_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS l1d_tag: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS l1d_tag_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS l1d: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS l1d_final: 30 passed; not applicable: antenna, rebuilt, faults, record

Each level passed one check more than in the run of ``4d2a0a8``, the lock
check, which a clean clone cannot run and which this working tree ran.
The recorded figures left ``runs/signoff.csv`` unchanged.

Not run
-------

The faulty copies were built by hand and not through the sign-off
command, so the fault was not run at gate level.

The APB master drives its signals with non-blocking assignments after the
``pclk`` edge, and the slave in the simulator takes them at that same
edge, so the bench's timing rests on the order of events at the edge. The
wait-state check is placed for that order. A simulator that orders them
the other way would move the slave's answer one edge later, and the check
would then never fire, without failing a correct access.
