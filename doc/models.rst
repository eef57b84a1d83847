Protocol models
===============

The line-event, reload and castout protocol and the arbiter of ``l1d_tag``
are checked by two Murphi models before the tag partition's RTL is written,
and fill forwarding by a third before the final drop's RTL is written. The
message model (``murphi/messages.m``) follows lines between the load/store
unit, the cache and L2 one message at a time. The pipeline model
(``murphi/pipeline.m``) follows the arbiter and its tables cycle by cycle. The
forwarding model (``murphi/forwarding.m``) follows the load pipeline, one
reload entry and the forwarding buses cycle by cycle. All three are
explicit-state models for the Rumur checker, and ``make model`` runs them. It
is not part of CI.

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

Forwarding model
----------------

The model holds one set of one bank with a single enabled way and two lines,
A and B (lines 0 and 1 of the model). B is in the way at the start, so every
fill replaces the other line, and A and B take turns as the buffered line and
the victim. There is one reload entry and one castout entry. Each step of
the model is one clock cycle, in which the load/store unit and L2 act at the
clock edge, the grants of two cycles earlier compare and use the SRAMs, the
grants of the previous cycle read their tag copy, and new loads and stores
are granted. Its parts are:

* the load pipeline of each port from the grant to the return register, and
  the port's return queue,
* the forwarding register of each port, loaded from the reload entry in cycle
  5 of a forwarded load and taken by the return OR in cycle 6,
* the reload entry with its half-valid bits, which goes from the first beat
  through the victim lookup, evict notice, store drain, castout read, reload
  write request and grant, data write two cycles after the grant, the pending
  tag of each copy, and the fill notice,
* the way (line, dirty bit and data of each half), the two tag copies and the
  castout buffer,
* a store path, in which a store is granted in the cycle of its handshake and
  written two cycles later,
* a load/store unit that loads either line on port 0 with up to two loads in
  flight and line A on port 1 with one, takes a store way from a hit in E,
  stops storing to a line when it takes the line's evict notice, asks L2 for
  a line after a miss, and takes returns and line events while its ready is
  high,
* L2, which sends the two halves of a requested line in either order, takes
  the castout beats at a clock edge of its choice and orders them ahead of
  later fills,
* one core reset at any cycle in which the reload entry is in use. L2 then
  cancels the lines that it has not started and finishes the one that it has.

Port N loads half N, so the two ports never meet on a sub-bank and can both
forward in one cycle. Stores write half 0 only, each with the inverse of its
latest value, and the latest value of each half is kept beside the model as
the reference. Half 1 is never stored, so its data only identifies the line.
No load or store is granted in a cycle with a reload write or a castout read.
A tag copy is written in the cycle after one in which its port had no grant.

=============================== ============================================
check                           how it is expressed
=============================== ============================================
forwarding                      a load granted before the reload write,
                                whose half has arrived by its compare, does
                                not miss
data                            a hit or a forwarded load returns the latest
                                value of its half at its grant; a reload
                                write carries every store to its line
                                granted before it and never covers dirty
                                data; a castout carries the latest data; no
                                store is written into a way that holds
                                another line
order                           forwarded data reaches the return OR in the
                                cycle of its own load; no miss returns after
                                the fill notice of its line
entry                           no load granted after the reload write
                                forwards; forwarding never reads a freed
                                entry or one that holds another line
=============================== ============================================

Each run must reach the scenarios below, which the model counts with cover
properties. The counts are those of the run in `Results`_.

=============================================================== ==============
scenario                                                        times reached
=============================================================== ==============
both ports forward in one cycle                                 6,900
forwarding from a half line                                     71,907
forwarding while the victim's castout waits                     47,424
a forwarded load in flight when the reload write is granted     17,836
a forwarded load holds the fill notice                          38,508
a forwarded load returns a store written before a castout       120,869
core reset with a forwarded load in flight                      271,063
orphan last beat dropped after the reset                        72,768
=============================================================== ==============

Results
-------

All three models pass with every rule on. The figures are from one
``make model`` run with four threads on the project's machine, with the C
compiled at ``-O2 -mcx16``. Other jobs held the machine's load average
between 12 and 20 during that run, so its times are longer than those of an
earlier run of the first two models on a quieter machine (192 s and 84 s).

========== ============== =============== ==========
model      states         rules fired     time
========== ============== =============== ==========
messages   3,412,336      14,666,282      224 s
pipeline   534,924        7,728,424       98 s
forwarding 3,927,973      22,909,081      115 s
========== ============== =============== ==========

The state upgrade made the message model about nine times larger. It had
395,692 states and 1,681,432 rules fired in 21 s without it. About 50 s of its
time is the search and the rest the liveness check, and repeated runs took
between 179 s and 202 s. The counterexample of ``READY_WHEN_ALL_OPEN``, a
liveness failure, needs the whole search as well and took 183 s. That leaves
about a third of the five-minute limit, so a further extension of this model
needs a bound of its own or a higher limit. On the loaded machine it left a
quarter.

The forwarding model gave the errors below with each rule turned off, each
within 10 s, in one run of ``make -C murphi counterexamples
MODELS=forwarding``. The trace length counts the clock cycles and castout
handshakes of the trace, and the F tests below come from these traces. The
search runs on four threads, so its order varies between runs. In a second
run every rule again gave an error, with other state counts, and the store
drain gave ``reload write overwrites dirty data``. There the store accepted at
the evict notice handshake was written after B had been judged clean, and
the reload write covered it.

========================= ==================================== ======== =====
rule turned off           error                                states   trace
========================= ==================================== ======== =====
``FORWARD_TO_DATA_WRITE`` a load of a complete half misses     20,006   15
``FORWARD_WITHOUT_WAY``   reload write misses a store to its   46,242   15
                          line
``FORWARD_IN_OWN_SLOT``   forwarded data arrives outside its   6,093    12
                          load's return cycle
``DRAIN_STORES``          castout carries stale data           11,733   14
``WAIT_CASTOUT``          a forwarded load returns stale data  467,290  27
``HOLD_FILL_NOTICE``      a miss returns after the fill notice 52,957   17
                          of its line
========================= ==================================== ======== =====

With the fill notice held only for loads that had not forwarded, the
forwarding model passed with 3,990,265 states and 23,282,357 rules fired in
102 s.

What the models leave out
-------------------------

All three models were cut down to finish within five minutes. The message
model at two loads in flight and with stores of either half and either value
reached 15 million states in 216 s before its liveness check, which then ran
past fifteen minutes, so the following are left out:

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
drop, which the forwarding model covers. ``FORCE_AFTER`` is 1 instead of 16,
which makes forced cycles frequent.

The forwarding model's first version loaded either line on both ports, with
two loads in flight on each, and stored to either half. It had reached 3.25
million states after ten minutes without finishing, so the version described
above leaves out:

* loads of line B on port 1 and a second load in flight on port 1. Port 0
  carries the order of a forwarded load against the port's other loads,
* stores to half 1,
* more ways, lines and reload entries. Victim choice and the serial lookup
  of one set are checked by the message model, and forwarding does not
  change them,
* the arbiter's age order, the force bound of tag writes and victim lookups,
  and partial stores, which the pipeline model checks. A reload write,
  castout read or store here simply blocks the loads of its cycle, and a tag
  copy is written at the first idle cycle of its port,
* the two castout beats as separate handshakes, which L2 takes at one edge,
* the state upgrade, fills in S or M, poison and the error log,
* the tag sweep after the core reset. Loads may follow the reset in the next
  cycle, which is earlier than the cache allows.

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
#. **Forwarding ends at the data write, in grant order.** The earlier
   wording "reload write not yet granted" is read in the order of grants. A
   reload entry forwards until the cycle of its data write, two cycles after
   its grant, in which the compare starts to take its pending tag. A load
   granted one cycle before the reload write compares one cycle after the
   grant, and an entry that stopped forwarding at the grant returned it a
   miss although its half had arrived (counterexample F1).
#. **Forwarded data meets its own load.** The entry is read in cycle 5 of the
   forwarded load into the port's forwarding register, which the return OR
   takes in cycle 6 beside the banks' zero result for that load. A register
   loaded one cycle early put the data in the return cycle of the load
   granted one cycle earlier (counterexample F3).
#. **No store reaches a reload entry.** Stores need a way from a hit in E or
   M, which a line gives only after its reload write, so they are always
   written into the data array. The forwarded return's state 0 is what keeps
   this true (counterexample F2).

The plan rules R1 (serial lookup), R7 (the fill notice waits for loads), the
store drain before the victim read, the idle-cycle tag writes forced after a
bound, and the pending tag in the compare were each turned off and each gave
an error, so each is needed. The same holds for the upgrade in place
(``UPGRADE_IN_PLACE``). With it off, the cache takes an upgrade down the
victim path and reports ``invariant "an upgraded line stays in its way in the
fill's state" failed``. When the victim is the line's own way, that path is
an evict notice and a reload write of a clean line, which passes every other
check of the model. Only the two upgrade invariants catch it.

The forwarding model turns off its three rules above and three plan rules
that forwarding depends on, the store drain before the victim read, the
castout before the reload write and the fill-notice hold. Each gave an error,
so each is needed with forwarding as well. A seventh run held the fill notice
only for loads that had not forwarded, and it passed (see `Results`_). A
forwarded load reads its entry at most three cycles after the reload write's
grant, and the entry can be freed four cycles after the grant at the
earliest, so the forwarded data does not depend on the hold. The
specification keeps the hold for every load granted before the reload write.

No rule of the forwarding model reaches its entry checks, because forwarding
stops at the data write and the compare takes the pending tag from then on.
Two altered copies of the model showed that the checks work. In one, the tags
were written at the data write and the fill notice waited for no load, and a
forwarded load read its entry after the notice had freed it (``forwarding
reads a freed entry``, 5,483 states). In the other, the compare had no pending
tag and entries forwarded until they were freed, and a load granted after the
reload write forwarded (``a load granted after the reload write forwards``,
25,645 states).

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

The F tests apply to the final drop and come from the forwarding model. After
reset, way disable is 0b1110 and B is filled into set S, so B sits in way 0
and every later fill of S replaces the line in way 0. Cycle *n* is step *n* of
the model's trace. A load or store listed in cycle *n* is granted in that
cycle, so its request handshake is at the end of cycle *n* - 1, and a beat or
line event listed in cycle *n* is taken at the edge that ends cycle *n*. Loads
of half 0 use port 0 and loads of half 1 port 1. In every F test a load of A
on port 1 is granted in cycle 1 and misses, and the load/store unit asks L2
for A when the miss returns, in cycle 7 or 8.

The testbench runs F1 to F7 in its forwarding parts (:doc:`testbench`). The
traces below come from the model, whose compare reads the reload entry in
cycle 3 of the load. The drop takes the entry state at the grant instead
(:doc:`design_review`, F6), so a load is forwarded only when its half's beat
was accepted at least one edge before its grant. The bench therefore sends
the beats of F2 and F3 before the loads that are to be forwarded, and a load
granted at the edge of its beat must miss.

F1, load granted one cycle before the reload write (decision 11)
  Beats A half 0 and A half 1 come in cycles 9 and 10. The evict notice of B
  is presented in cycle 11 and taken in cycle 12. A load of A half 0 is
  granted in cycle 13, the cycle in which A's reload write is requested, and
  the reload write is granted in cycle 14. Expected: the load compares in
  cycle 15 against the old tags and returns a forwarded hit with A's data in
  cycle 19. Loads of A sent in every cycle from 10 until the fill notice all
  return hits, with state 0 up to cycle 13 and E from cycle 15 on. With
  forwarding ended at the grant, the load of cycle 13 returned a miss.

F2, forwarded hit and a store to the buffered line (decision 13)
  A load of A half 0 is granted in cycle 7, beat A half 0 comes in cycle 8,
  and the load forwards at its compare in cycle 9. Beat A half 1 comes in
  cycle 11, and the evict notice of B is presented in cycle 12 and taken in
  cycle 13, at the edge of the forwarded return. Expected: the return shows
  state 0 and way 0, and the load/store unit sends no store to A before A's
  fill notice. With the return showing state E and way 0, it sent a store to
  A half 0 with ``st_way`` 0 in cycle 14. The reload write was granted in
  cycle 15 without the store, the store was written into B's way in cycle 16,
  and the reload write covered it in cycle 17.

F3, forwarded data in its own return cycle (decision 12)
  Loads of B on port 0 are granted in cycles 4 and 5 and hit. A load of A half
  1 is granted in cycle 8, beat A half 1 comes in cycle 9, and the load
  forwards at its compare in cycle 10. Expected: the load returns a hit with
  A's half 1 in cycle 14. The bench version also sends loads of B on port 1
  granted in cycles 7 and 9, which return B's data in cycles 13 and 15. With
  the forwarding register loaded one cycle early, A's data reached port 1's
  return OR in cycle 12, the return cycle of the load granted in cycle 7.

F4, store at the evict handshake (store drain)
  A load of B on port 0 is granted in cycle 2, and its return in cycle 8
  gives the load/store unit B's way. Beats of A come in cycles 8 and 9, and a
  store to B half 0 is sent in cycle 9. The evict notice of B is presented in
  cycle 10, and a second store to B half 0 is accepted in cycle 11, at the
  edge at which the notice is taken. Expected: the castout of B carries the
  second store's data, and a later load of B, forwarded from its refetch,
  returns it. With the drain off, the castout read in cycle 13 came before
  the second store was written, and the castout carried the first store's
  value.

F5, forwarding from the refetch of a victim (decision 2)
  A load of B on port 0 is granted in cycle 4, and its return in cycle 10
  gives B's way. Beats of A come in cycles 9 and 10. A store to B half 0 is
  sent in cycle 11, when the evict notice of B is presented, and the notice is
  taken in cycle 12. B is read for its castout in cycle 15, and ``co_ready``
  stays low from then on. A load of B is granted in cycle 17. Expected: A's
  reload write waits for both castout beats, so the load of cycle 17 hits with
  the store's data. Once L2 takes the castout and A is written, B misses, is
  refetched, and its forwarded loads return the store's data. With the reload
  write granted in cycle 16, ahead of the castout, the load of cycle 17 missed
  and B was requested at its return in cycle 23. A's fill notice was taken in
  cycle 23, a load of B was granted in that cycle, L2 sent B half 0 from its
  old copy in cycle 24 while the castout waited, and the load forwarded the
  old value.

F6, miss held behind the fill notice (R7)
  A load of A half 0 is granted in cycle 7. Beat A half 1 comes in cycle 8
  and beat A half 0 in cycle 9, one cycle too late for the load's compare,
  which misses. The evict notice of B is presented in cycle 10 and taken in
  cycle 11. ``ld0_ret_ready`` and ``ln_ready`` are low from cycle 12 to 16. A
  load of A half 1 granted in cycle 12 is forwarded, and the reload write is
  granted in cycle 13. Expected: the miss returns at the edge of cycle 17,
  and the fill notice of A follows it. With the hold off, the notice was
  taken at the same edge, ahead of the miss.

F7, core reset with a forwarded load in flight
  L2 sends A half 0, and a load of A half 0 is granted one cycle later.
  ``rst_n`` is asserted two cycles after the grant, before the return. L2
  finishes A after the reset. Expected: no return for the load, A's last beat
  is taken after the tag sweep and dropped as an orphan, the next load of A
  misses, and A is refetched and forwarded normally. This case is not a
  counterexample. The forwarding model reaches it in every run without an
  error.

Running the models
------------------

``make model`` at the top calls ``make -C murphi model``, which generates the
C of each model in ``build/murphi``, compiles it and runs it with a limit of
five minutes. It fails when Rumur is missing, when a model reports an error or
when the limit is reached. Rumur is the Debian package ``rumur``.

``make -C murphi counterexamples`` turns off each rule of each model in turn
and fails unless every run reports an error. ``MODELS=forwarding`` limits it
to one model, and ``BUILD`` moves the generated files and logs.
