Protocol models
===============

The line-event, reload and castout protocol and the arbiter of ``l1d_tag``
are checked by two Murphi models before the tag partition's RTL is written.
The message model (``murphi/messages.m``) follows lines between the load/store
unit, the cache and L2 one message at a time. The pipeline model
(``murphi/pipeline.m``) follows the arbiter and its tables cycle by cycle.
Both are explicit-state models for the Rumur checker, and ``make model`` runs
them. It is not part of CI.

Each plan rule that a model depends on is a boolean constant at the top of the
model. ``make -C murphi counterexamples`` turns each one off in turn, expects
an error and leaves the trace in ``build/murphi``. The counterexamples below
came from those runs and from the first versions of the models, and each is
written as a directed test for the testbench.

Message model
-------------

The model holds one set of two ways with three line addresses, so that two
fills always compete for a victim. Its parts are:

* the ways (line, state, dirty bit, data of each half),
* three reload entries that go from the first beat through the victim lookup,
  evict notice, store drain, castout, reload write, tag write and fill notice,
  or from the lookup of a state upgrade straight to the tag write,
* a castout buffer of one entry that sends two beats in either order,
* a store port of depth one between the load/store unit and the array,
* one load port with one load in flight between grant and return,
* a load/store unit that stores only into a way learned from a hit in E or
  M, asks L2 for a line after a miss and for write permission after a hit in
  S, and keeps one request per line,
* L2, which sends the two halves of a requested line in either order with
  ``fill_last`` on the second, interleaves at most three lines and holds a
  presented beat until it is taken. It answers a miss in S or E and a
  request for write permission in E or M,
* one core reset, allowed while a reload entry holds half a line.

The victim is any invalid way, else any way. That covers every pseudo-LRU
state and way-disable setting except all four ways disabled, which the
registers refuse. A victim in M is cast out like a dirty one. Data is one
bit per half. Each store writes the inverse of the latest value of half 0, so
that a lost store always shows, and the latest value of every half is kept
beside the model as the reference.

A fill in E or M of a line held in S is a state upgrade. Its lookup takes
the line's way and writes the fill's state there, which every later load
sees, and the entry goes on to its tag write and fill notice with no victim,
castout or reload write. The fill's data is dropped. Loads in flight at the
lookup hold the fill notice as they would at a reload write (decision 10).
A line that was
evicted while its request for write permission was open is installed as
an ordinary fill, since the lookup no longer finds it.

L2 sends at most one fill in S in a run (``SHARED_FILLS``), so at most one
line is ever upgraded from S. Without the bound the model reached 12.9
million states in 195 s, and its liveness check had not finished seven
minutes later.

Messages that a state doesn't expect are errors: a beat that repeats an open
half, a first beat with no free entry, a last beat that matches no entry, a
duplicate fill (a fill of a present line that is not an upgrade, or of a line
held in another entry) and a fill notice for a line that was not requested.
The last three are allowed after the core reset, where they are the expected
result of the reset.

=============================== ============================================
check                           how it is expressed
=============================== ============================================
ownership                       a store is written only into a way that
                                holds its line; no line is in two ways; a
                                reload write never covers a line that was
                                not evicted, nor dirty data
data                            every valid way holds the latest data of its
                                line; a load that hits returns it; a castout
                                beat and a reload write carry the latest
                                data; a line held nowhere dirty has the
                                latest data in L2
order                           no miss returns after the fill notice of its
                                line
state upgrade                   from its lookup to its fill notice, an
                                upgraded line stays valid in the way that its
                                fill notice names, in the fill's state, and
                                is never a victim or in the castout buffer;
                                its data is covered by the data check
deadlock                        from every state the model can reach a state
                                with the fill bus idle, every entry free, the
                                castout buffer empty and no line awaited
=============================== ============================================

The deadlock check is a liveness property (from every state, a drained state
can be reached), so it assumes that the load/store unit takes line events and
load returns and that L2 takes castout beats sooner or later.

Pipeline model
--------------

The model holds one bank, so its two sub-banks share a row address, with two
rows, the two tag copies, one reload entry and five requesters in the tie
order reload, castout, store, load 0, load 1. Each step of the model is one
clock cycle, in which new requests arrive, the grants of two cycles earlier
use the SRAMs, the grants of the previous cycle read their tag copy, and the
arbiter grants. The tables are:

* the grant pipeline of each sub-bank (one to four cycles after the grant),
  which gives a partial store's busy cycles, read in cycle 3 and write in
  cycle 5,
* the age order of the waiting requests, where a loser keeps its place,
* the reload entry's phase: victim lookup, data write request, pending tag
  for each copy with its force counter,
* the tag copies, the data of row 0 and the reference line and data.

The arbiter grants in age order. The oldest requester of a sub-bank holds it
even when it can't be granted this cycle. A sub-bank is blocked for a grant
whose SRAM cycle is a partial store's write cycle, and for a grant to the same
row in the cycle between the read and the write. A load is blocked when its
tag copy is taken by a forced tag write or a forced victim lookup. A tag write
and a victim lookup use a copy whose load port has no grant, and are forced
after ``FORCE_AFTER`` cycles. The compare takes the reload entry's tag from
the cycle after its data write until both copies have been written.

Only row 0 and half 0 of row 0 are checked for data; row 1 is there to give a
partial store's middle cycle a request for another row. Stores go to row 0,
load 1 to row 0, castout reads to sub-bank 1 of row 1, and load 0 anywhere.

=============================== ============================================
check                           how it is expressed
=============================== ============================================
no starvation                   the oldest request is granted within
                                ``OLDEST_BOUND`` (3) cycles of becoming the
                                oldest, so every request is granted
store then load                 a load returns the data of every store
                                granted before it
reload and loads                a load granted before the reload write
                                compares and reads the old line, one granted
                                after it the new one, in the tag compare and
                                in the data
no lost cycle                   a loser that is then the oldest requester of
                                its sub-banks, and is not blocked by a busy
                                cycle or a forced tag write, is granted in
                                the next cycle
tag copies                      a tag copy is never read and written in one
                                cycle
=============================== ============================================

Results
-------

Both models pass with every rule on. The figures are from a ``make model``
run with four threads on the project's machine, with the C compiled at
``-O2 -mcx16``.

========== ============== =============== ==========
model      states         rules fired     time
========== ============== =============== ==========
messages   3,412,336      14,666,282      192 s
pipeline   534,924        7,728,424       84 s
========== ============== =============== ==========

The state upgrade made the message model about nine times larger. It had
395,692 states and 1,681,432 rules fired in 21 s without it. About 50 s of its
time is the search and the rest the liveness check, and repeated runs took
between 179 s and 202 s. The counterexample of ``READY_WHEN_ALL_OPEN``, a
liveness failure, needs the whole search as well and took 183 s. That leaves
about a third of the five-minute limit, so a further extension of this model
needs a bound of its own or a higher limit.

What the models leave out
-------------------------

Both models were cut down to finish within five minutes. The message model at
two loads in flight and with stores of either half and either value reached
15 million states in 216 s before its liveness check, which then ran past
fifteen minutes, so the following are left out:

* more than one load in flight and the second load port; returns are in order
  per port, so one port covers the order of a return against line events,
* stores to half 1 and the data of half 1 apart from fills and castouts,
* a miss answered in state M, which leads to the same castout as a dirty
  bit. M is reached only through an upgrade,
* more than one fill in S per run, as described above,
* the pseudo-LRU state, because the victim is any way. That the upgrade keeps
  it is not checked,
* error poison and the error log, way disable apart from victim choice,
* more than one set; R1 and the fill-notice order are questions of one set,
* the timing of the store port and the top's store buffer, which is reduced to
  one store between its handshake and its write.

Some properties of the upgrade can't show in the message model. A line in S
is always clean, because stores need E or M, and L2 holds its latest data.
An upgrade that cleared the dirty bit, or wrote the fill's data over the
line, would therefore leave the same state, so the kept dirty bit and the
dropped data are checked only by the testbench's ``upgrade`` test. The
model's L2 keeps the interface rules and the core reset cancels every
request, so no run reaches the drop of a duplicate fill, with or without a
reset. The drop of a fill of a present line that is not an upgrade is left to
the same test. The message model changes the state at the lookup in one
step, and the pipeline model holds no line state, so the compare stage taking
the new state for loads granted after the lookup is not modelled.

The pipeline model leaves out the other three banks (sets of other banks share
no sub-bank or tag row), a second reload entry (the message model serializes
entries of one set), castout reads of row 0, load 1 to row 1, the return queue
and ``ldN_ret_ready``, the store data path and the forwarding bus of the final
drop. ``FORCE_AFTER`` is 1 instead of 16, which makes forced cycles frequent.

Decisions
---------

These rules were not stated in the plan, or were stated in a way that the
models showed to be wrong or incomplete. The specification takes them over.

#. **Victim lookups of one set wait for the fill notice.** A second entry of
   the same set waits before its lookup until the first entry's fill notice
   has been taken, not only until its tag write. Otherwise a line can be
   chosen as victim while its own fill notice is still held, the load/store
   unit sees the evict notice before the fill notice, and a miss granted after
   the eviction returns after the fill notice (counterexample M2).
#. **The reload write waits for the victim's castout.** Over a dirty victim,
   the reload write waits until L2 has taken both castout beats. Until then
   the victim stays in its way and loads keep hitting it. Otherwise a load
   misses the victim while its only current copy sits in the castout buffer,
   the load/store unit asks L2 for the line, and L2 returns its old copy
   (counterexample M5). L2 must take castout beats without waiting for
   ``fill_ready``, and must order a castout that it has taken ahead of any
   later fill of that line.
#. **Fill ready with three open lines.** ``fill_ready`` is high while a
   reload entry is free or while all three entries hold half a line. A ready
   that needs a free entry stops the fill bus for ever once three lines are
   open (counterexample M3). With two complete entries and one open, ready is
   low until an entry frees, which needs no fill beat.
#. **A reload entry is freed when its fill notice is taken.** The fill bus
   then depends on ``ln_ready`` and on load returns, which is deadlock-free as
   long as the load/store unit takes line events and returns without waiting
   for a fill.
#. **Core reset and L2.** At a core reset, L2 withdraws a first beat that it is
   presenting, cancels every requested line whose first beat it has not sent
   and finishes the lines that it has started, whose second beats become
   orphans. The first model version let L2 serve requests made before the
   reset. The reset load/store unit then missed such a line before its reload
   write and asked for it again, and the second copy, read from L2 before the
   first copy was modified and cast out, was written over the newer data. The
   duplicate check can't catch it because it runs at the lookup, which came
   after the first copy had been evicted.
#. **Stores and stale hits.** The load/store unit takes no store way from a
   hit on a line between that line's evict notice and its next fill notice
   (counterexample M7). The fill notice waits for every load granted before
   its reload write, so no hit from before the eviction can return after it.
#. **Losers hold their sub-banks.** Among requests for a sub-bank the oldest
   wins it even when it can't be granted, because another of its sub-banks is
   taken or busy. This costs a cycle now and then (counterexample P1): a
   reload that loses one sub-bank to an older load leaves its other sub-bank
   idle for that cycle. Giving the idle sub-bank to a younger request instead
   starves a reload behind a stream of partial stores that alternate between
   its two sub-banks (counterexample P2). With the rule, the oldest request
   waits at most three cycles in the model. The rule that back-to-back
   conflicts lose no cycle holds in this form: a loser that is then the oldest
   requester of its sub-banks and not blocked is granted in the next cycle.
#. **The pending tag stays until the write has been done.** The compare takes
   the reload entry's tag until the cycle in which the tag SRAM write takes
   place, not only until the write is scheduled. A load whose tag read came
   one cycle before the write compares in the write cycle and needs the
   override (counterexample P3).
#. **The reload request ranks ahead of the requests of its cycle.** A reload
   entry's data write request is made in the cycle its lookup ends and ties
   with the requests that arrive in that cycle, which it precedes by the tie
   order.
#. **The fill notice of an upgrade waits for loads granted before its
   lookup.** The rule of the fill notice holds with the lookup in place of the
   reload write. Otherwise a load granted just before the lookup returns a
   hit in S after the fill notice, the load/store unit asks for write
   permission again, and L2's fill in E of a line already held in E is
   dropped as a protocol error.

The plan rules R1 (serial lookup), R7 (the fill notice waits for loads), the
store drain before the victim read, the idle-cycle tag writes forced after a
bound, and the pending tag in the compare were each turned off and each gave
an error, so each is needed. The same holds for the upgrade in place
(``UPGRADE_IN_PLACE``). With it off, the cache takes an upgrade down the
victim path and reports ``invariant "an upgraded line stays in its way in the
fill's state" failed``. When the victim is the line's own way, that path is
an evict notice and a reload write of a clean line, which passes every other
check of the model. Only the two upgrade invariants catch it.

Directed tests
--------------

Each test is a sequence of port events with the expected outcome. Set S is one
set index, lines A, B, C and X, Y of set S differ in the tag only. Unless
stated, every ready is high and L2 answers requests with the line's current
L2 data.

M1, two fills to one set (R1)
  After reset, L2 sends A half 0, B half 1, B half 0 (last) and A half 1
  (last) in four cycles. Expected: A and B take different ways, both are
  announced with ``ln_kind`` fill, and loads of A and B both hit with their
  fill data. With the rule off, both lookups chose the same invalid way and
  B's reload write covered A without an evict notice.

M2, victim whose fill notice is still held (decision 1)
  Way disable is 0b1110, so every fill of set S goes to way 0, which holds
  line Y. Fill C into S, and grant a load of C on port 0 one cycle before C's
  reload write, with ``ld0_ret_ready`` low for 20 cycles. L2 sends A right
  after C. Expected: line events in the order evict Y, fill C (after the
  held miss returns), evict C, fill A. No load of C returns a miss after the
  fill notice of C. With the rule off, A evicted C before C's fill notice, and
  a load of C granted between A's reload write and C's fill notice returned a
  miss after that notice.

M3, three open lines (R2, decision 3)
  L2 sends A half 0, B half 1 and C half 0 without ``fill_last``, then A
  half 1, B half 0 and C half 1 with it. Expected: ``fill_ready`` is high for
  the first four beats, because an entry is free or all three hold half a
  line. Once A is complete, B half 0 and C half 1 may wait until A's entry
  frees, and A, B and C are all filled. Then, with ``ln_ready`` low, L2
  completes D and E and opens F: ``fill_ready`` goes low and rises again once
  ``ln_ready`` rises and an entry frees. With ready computed from free
  entries alone, the second beats of A, B and C were never taken.

M4, store before the evict handshake
  Line X is dirty in way w of a full set. The load/store unit sends a store
  to X with ``st_way`` w in the cycle before it takes the evict notice of X.
  Expected: the castout of X carries the store's data, and the line that
  replaces X does not. With the drain off, the victim was read first and the
  store landed in the new line.

M5, refetch of a line being cast out (decision 2)
  Line X is dirty in way w. Y is filled into S and evicts X, and ``co_ready``
  is held low for 30 cycles. Loads of X are sent all the while. Expected:
  every load of X hits with X's dirty data until both castout beats of X are
  taken; only then is Y written. A later miss of X is refetched, and L2
  returns the castout data. With the rule off, Y was written while the
  castout waited, X missed, and the refetch brought back L2's old copy.

M6, load granted before the reload write (R7)
  A load of X is granted one cycle before X's reload write, with
  ``ldN_ret_ready`` low for 10 cycles, and again with it high. Expected: the
  load returns a miss, and the fill notice of X comes after its return
  handshake. With the rule off, the miss returned after the notice.

M7, hit after the evict handshake (decision 6)
  The evict notice of X is taken, then a load of X is granted before the
  reload write over X and returns a hit with way w. Expected: the data is
  X's and the testbench's load/store unit sends no store to X with way w
  until the next fill notice of X. With the rule off in the load/store unit,
  a store to X was written into way w after the new line had replaced X.

M8, core reset between two beats (R2, decision 5)
  L2 sends A half 0, and ``rst_n`` is pulsed before A half 1. L2 withdraws
  any first beat it was presenting and cancels the lines it had not started,
  then sends A half 1 with ``fill_last`` once ``fill_ready`` rises after the
  tag sweep. Expected: the beat is taken, dropped, and ``fill_orphan``
  pulses. No line event follows for A, and the next miss of A is filled
  normally.

M9, state upgrade (decision 10)
  Line X is filled in S into way w. A load of X returns a hit with state S,
  and the load/store unit asks L2 for X with write permission. A load of X is
  granted one cycle before the upgrade's lookup, with ``ldN_ret_ready`` low
  for 20 cycles. L2 sends X in E with data that differs from X's. Expected: no
  evict notice and no castout, the held load returns a hit in S with way w,
  then the fill notice of X names way w. Later loads return state E, way w
  and X's own data. A store to X then makes it dirty, and X is cast out when
  it is replaced. With M instead of E and no store, X is cast out as well.
  The testbench's ``upgrade`` test makes these checks. With the rule off, the
  lookup chose the invalid way as the victim and X would have been put into
  a second way. With the hold left out for the upgrade, the held load
  returned state S after the fill notice, and the next fill of X was dropped.

P1, idle sub-bank behind a reload (decision 7)
  In cycle 1 a castout read of bank b sub-bank 0 and a load on port 1 to the
  same sub-bank arrive; the castout is granted. In cycle 2 the reload write of
  bank b and a load on port 0 to bank b sub-bank 1 arrive. Expected grants:
  load 1 in cycle 2, the reload in cycle 3, load 0 in cycle 4, with
  ``lose`` showing load 1 once, the reload once and load 0 twice.

P2, partial stores around a reload (decision 7)
  In cycle 1 a partial store to bank b sub-bank 1 row r and a load on port 0
  to sub-bank 0 arrive, and a line of a set in row r of bank b completes. In
  cycle 3 a partial store to sub-bank 0 row r arrives. Expected: the reload
  write is granted in cycle 4 and the second partial store in cycle 5. If the
  store were granted first, further partial stores to alternating sub-banks
  would hold the reload off for ever.

P3, loads on both ports after a reload write (decision 8)
  The reload write to set S is granted in cycle t, loads to S on both ports
  are granted in cycle t + 1, and no load is sent in cycles t + 2 and t + 3,
  so that both tag writes go out at once. Expected: both loads hit the new
  line and return its data. With the override dropped when the writes were
  scheduled, both compared against the old tag.

P4, forced victim lookup and tag write
  A line completes while both load ports get a grant in every cycle.
  Expected: within 16 cycles load 0 loses one cycle to the forced victim
  lookup, and within 16 cycles of the reload's data write each port loses
  one cycle to the forced tag write of its copy. Every load after the data
  write hits the new line. With the force off, the lookup never took place.

Running the models
------------------

``make model`` at the top calls ``make -C murphi model``, which generates the
C of each model in ``build/murphi``, compiles it and runs it with a limit of
five minutes. It fails when Rumur is missing, when a model reports an error or
when the limit is reached. Rumur is the Debian package ``rumur``.
