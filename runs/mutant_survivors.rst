Survivors of the mutant checks in both revisions
================================================

The sign-off command's mutant checks left survivors at every level: two at
the top (``l1d`` and ``l1d_final``), one more at the final top, five in the
tag partition (``l1d_tag`` and ``l1d_tag_final``) and two in the data bank.
Each was read against the specification. Five change behaviour that the
specification fixes at the ports and are now caught by two new test parts,
``age_order`` and ``free_grant``, and by a second sweep of ``fill_copies``.
The other five change nothing that the ports can show, for the reasons
below. No RTL was changed.

Method
------

A mutant names one expression, and where that expression sits in a loop
the report does not say which iteration was drawn. Every iteration was
therefore tried. The mutations were written by hand into a copy of the RTL
outside the repository, each switched on at run time, and the bench was
built by the simulator from that copy with the base bench and with the
final bench on the final tree. With no mutation on, every run of every
level's list passes on the copy. A mutation counts as caught when one run of
its level's list fails with it.

Caught
------

============================================================== ===============
mutant                                                         caught by
============================================================== ===============
``u_ld0_queue``, age written on append, ``!(grant && !held)``  ``age_order``
at 0 (control 100), slot 0 (also ``store_age``) and slot 1
``u_ld0_queue``, bit 1 of the age increment at 1 (survivor     ``age_order``
31, 32 in the final), slots 0 and 1
``u_line_ctl.older`` at 1 out of reset (control 95), every     ``fill_copies``
pair of entries
``u_line_ctl.older`` at 0 (control 108, 110 in the final),     ``fill_copies``
bit *o* of entry *e* with *e* < *o*
``u_arbiter`` hold term without ``valid[j] & shared``          ``free_grant``
(control 98)
============================================================== ===============

The first errors, in the order of the table::

  ERROR cycle 3853: store_age 0: load on port 0 returned 8 cycles after its request, expected 9
  ERROR cycle 1044: age_order 0: load 0 on port 0 returned 8 cycles after its request, expected 12
  ERROR cycle 1044: age_order 0: load 1 on port 0 returned 12 cycles after its request, expected 13
  ERROR cycle 1044: age_order 0: load 0 on port 0 returned 11 cycles after its request, expected 12
  ERROR cycle 1044: age_order 0: load 1 on port 0 returned 12 cycles after its request, expected 13
  ERROR cycle 2158: fill_copies entries 0 then 1: the copies of 0000e64083 got no fill notice beside loads on both ports
  ERROR cycle 1271: fill notice for line 0000e6438f, which has no fill pending

The arbiter's hold term was drawn for one pair of requesters *i* held by
*j*. Nine of the twenty pairs already fail in ``latency``, ``store_age`` or
``workload``, because a request then loses its first cycle to an idle
requester that ranks ahead of it. The other eleven fail only in
``free_grant``:

=============================== ========================================================
pairs (*i* held by *j*)         first error
=============================== ========================================================
load 0 by load 1                load on port 0 returned 8 cycles after its request,
                                expected 7
store by load 0 or load 1       LOSE_STORE reads 8, expected 0
castout by reload, store or     LOSE_CASTOUT reads 16 to 32, expected 0
loads
reload by store or loads        LOSE_RELOAD reads 13 to 15, expected 0
reload by castout               LOSE_RELOAD rose by 1 with one reload in bank 3 and
                                castouts held, offset -3
=============================== ========================================================

The last pair needs a castout read that waits in the very cycle of another
line's reload request, which is why the third sweep of ``free_grant`` steps
the evict notice across 20 offsets. With seed 2 it fired at offsets -3 to
-1, in both revisions, and with seeds 3, 5 and 7 first at -3.

The report calls the ``older`` mutant of control 95 the value after the
complete-beat branch stuck at 1, which was taken as ``older[e][o]`` at one
whenever the reset is off. Read as a reset value of one instead, it would
be cleared at the first edge after the reset, when no entry holds a line.

Not visible at the ports
------------------------

- ``u_apb.u_acknowledge_sync`` without its reset (survivor 29, top and
  final top). The core side's acknowledge is cleared at the first ``clk``
  edge of an APB reset, because the bridge's own synchronizer asserts at
  once, and the unreset synchronizer copies that zero at every ``pclk``
  edge of the reset. It can keep a stale one only when ``presetn`` falls
  less than a ``clk`` period before a ``pclk`` edge and rises before it,
  with the acknowledge toggle at one. The APB side then sees the bridge
  busy after the release and sends its reset values to the core later. An
  access in the first cycle after the release is served at the same edge
  either way, STATUS reads the same, and no time is specified for the
  sending. A directed part, not kept in the bench, placed 30 ps pulses of ``presetn``
  just after a ``clk`` edge and 30 ps before a ``pclk`` edge, four times,
  with one more core-domain read before every other pulse.
  STATUS.CONFIG_PENDING fell 56 or 57 ``clk`` cycles after each pulse
  without the mutant, and with it 80 cycles after the two pulses that met
  the toggle at one. A bound on that time after an APB reset would make the
  mutant testable.
- ``u_st_queue.accept`` at 1 in the age write (control 104, top). It only
  writes age one into the slot that is empty after the edge, which a
  request entering it gets anyway, as in the run record of the top's
  mutants.
- Bit 2 of WAY_DISABLE's core reset value (survivor 19, final top). ``u_tag`` and the
  banks stay in reset until the configuration has arrived, and the same
  edge that sets ``configured`` loads the working copy, so the reset value
  never reaches a victim choice.
- ``u_line_ctl.older`` at 0 for bit *o* of entry *e* with *e* > *o*. The
  lookup takes the lowest-numbered ready entry, so the older entry *o* goes
  first anyway, and an entry that blocks *o* blocks *e* as well. The
  duplicate check that also reads ``older`` can't fire while the lookup
  order holds.
- ``u_sub1`` write enable of a way without ``s5_way == way`` (control 96,
  bank). In a partial store's write cycle the arbiter has granted nothing on
  that sub-bank, so only the written way's SRAM is enabled, and an SRAM
  ignores its write enable while its chip enable is low.
- ``lk0_valid`` at 1 in ``u_sub1``'s way select (control 108, bank).
  ``u_tag`` registers ``lk0_hit`` as the lookup's valid and its hit, so the
  hit is never high without the valid, and the term is read only with a
  port 0 load in stage 4, whose own lookup result is on the bus.

Monitors in the copy confirmed the two bank conditions over every run of
the top's list: no other way's chip enable in a partial store's write cycle,
no port 0 load in stage 4 without ``lk0_valid`` and no ``lk0_hit`` without
``lk0_valid``. With the acknowledge mutant on, no run of the list leaves
an APB reset with a stale acknowledge.

Runs
----

The new parts go into run 2 of every level, after ``lookup_copy``, so the
number of runs stays at twelve. ``fill_copies`` keeps its place in run 4.
Each level's bench check passes with all twelve runs on the unchanged RTL:

================= ============ ============ ========= ============ ===========
level             run 2 cycles run 4 cycles run 2 (s) all runs (s) longest (s)
================= ============ ============ ========= ============ ===========
``l1d``           16,610       9,968        0.24      6.4          1.9
``l1d_tag``       16,610       9,968        0.33      8.1          2.5
``l1d_bank``      16,610       9,968        0.30      8.0          2.4
``l1d_final``     16,610       10,249       0.25      7.3          2.1
``l1d_tag_final`` 16,610       10,249       0.41      7.2          2.1
================= ============ ============ ========= ============ ===========

Run 2 took 7,763 cycles and run 4 8,669 before (0.16 s and 0.21 s in the
tag partition's run). The times are wall times on a loaded machine. The
sign-off command's mutant checks in the ``make signoff`` run of
``4d2a0a8`` (``runs/l1d_top_trim.rst``, One make signoff from a clean
checkout), with this bench, caught 30 of 30 and 20 of 20 control mutants in
both tag partitions, and left the survivors named above at the bank (96 and
108) and the tops (29 and 104, and 19 at the final top).

Weaknesses left open
--------------------

Found while writing these parts, by reasoning and the directed run above;
none is tested, and none changes the RTL:

- The specification gives no time within which STATUS.CONFIG_PENDING must
  fall, that is, within which the APB side pushes its values to the core
  after an APB reset; without one, mutant 29 cannot be caught.
- In the directed run, a ``presetn`` pulse shorter than a ``clk`` period
  sent the configuration to the core twice and kept CONFIG_PENDING high
  for about seven ``pclk`` cycles. The specification neither allows nor
  forbids this.
- The arbiter's request ages stop at 7. The specification orders requests
  by age but says nothing of ages beyond that count, and the bench tests
  the order only below it.
- The age of a store queued behind another store, and the order in which
  two fills to one set are installed, are implied by the specification
  (Requests and arbitration; Reload write) rather than stated; ``age_order`` and
  ``fill_copies`` test the reading given in the bench document.
- The sign-off command's simulator build was seen to fail when the bench's
  long function ``pool_of``, which takes a ``ref`` argument, was split in
  two; the bench keeps it whole.
