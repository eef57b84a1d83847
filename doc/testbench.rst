Entresol-L1D testbench
======================

The testbench ``l1d_tb`` verifies the top level ``l1d`` from its ports, as
specified in :doc:`interface`. It never reaches inside the design, so the
same bench also serves the data bank and the tag partition, each tested
where it stands in the top. Every run ends with ``BENCH PASS`` or
``BENCH FAIL`` and stops with a failure at its 21st error or at its watchdog.

Structure
---------

=================== ==============================================================
module or package   contents
=================== ==============================================================
``l1d_tb``          clocks, resets, the APB master, the test parts and the run
                    sequence
``l1d_tb_lsu``      the load/store unit: loads on both ports, stores, return and
                    line-event handshakes, L2 requests after misses, retries
                    after fill notices
``l1d_tb_l2``       L2: fill beats, random or in a directed order, and the
                    castout sink, which keeps what it takes for later fills
``l1d_tb_pkg``      the reference model: every incarnation of every line, its
                    way, state and store versions, the expected castouts and the
                    expected register counts
=================== ==============================================================

The reference model accepts a hit only if its way, state, data and error
flag match an incarnation of the line and a store version that the rules of
:doc:`interface` (Stores, Where requests meet) allow at the return. A miss is
accepted only while the line was not present for the whole flight of the
load. Line events, castout beats, ``fill_ready`` and the event counters are
checked against the same model. ``clk`` runs at the period given by
``+period_ns`` and ``pclk`` at 10.026 ns, so that the two clocks drift
through every phase.

L2 requests
-----------

The load/store unit keeps at most one request to L2 open for a line, as
:doc:`integration` (What the neighbours must do) requires. A request is
opened by a miss, by a state upgrade of a line that returned state S, or by
a test part that fills a line, and it is closed when the line's fill notice
is taken. A load that misses while its line has a request open waits for
that fill notice and is then retried. A second request of a line with a
request open is reported as an error.

The L2 model sends nothing for a request of a line that the cache already
holds or is receiving, and closes it instead. Loads that were waiting for
it are retried, unless a fill of the line is still to be noticed. Some
parts make L2 misbehave on purpose, sending a line that nobody requested or
a requested line twice (``fills``, ``fill_copies``, the dropped fill of
``core_reset`` and the drops of ``upgrade``). These copies bypass the
request bookkeeping, so the parts do not rely on the rule.

The ``refetch`` case of ``fills`` enables way 0 alone (way disable
0b1110). It fills a line Y, writes both halves with full stores, and then
fills a line Z of the same set, which evicts Y with its castout. A load of
Y must then miss, and only that miss requests Y again. Y must be sent
exactly once more, after the miss, and both halves must return the stored
data.

Runs
----

A run names one or more test parts, separated by commas. Both domains are
reset between parts, and each part adds 60,000 cycles to the watchdog.

=== ========================================================= ======
run parts                                                     seed
=== ========================================================= ======
1   ``workload``                                              1
2   ``latency``, ``store_age``, ``lookup_copy``               2
3   ``stores``                                                3
4   ``fills``, ``fill_copies``, ``tag_bits``                  4
5   ``notice``, ``victim_order``                              5
6   ``reload_hits``                                           6
7   ``backpressure``                                          7
8   ``errors``                                                8
9   ``way_disable``                                           11
10  ``core_reset``, ``log_reset``                             10
11  ``apb_reset``                                             12
12  ``models``, ``castout_wait``, ``store_order``,            13
    ``upgrade``, ``poison_code``
=== ========================================================= ======

Run 1 prints ``FIGURE loads_per_cycle`` and run 2 ``FIGURE
load_latency_cycles``. Every run prints ``FIGURE cycles``.

Test parts
----------

================= ==========================================================
part              stimulus and checks
================= ==========================================================
``workload``      512 lines, two loads per cycle for 5,000 cycles (at least
                  1.75 loads per cycle), then mixed traffic with stores,
                  fills and backpressure
``latency``       isolated loads, pairs on two banks and misses (exactly 7
                  cycles), then one same-cycle conflict per pair, counted in
                  LOSE_LOAD1
``stores``        full and partial stores under load conflicts, streams of
                  partial stores into one half-line, castouts of the dirty
                  lines, and a sweep that sets and clears every dirty bit
``fills``         interleaved and same-set fills, a line refetched after its
                  castout, duplicates, two copies of a line, castouts and
                  line events under backpressure
``notice``        loads to a line around its reload write, with and without
                  held returns
``reload_hits``   hits on banks 0 and 1 beside a fill stream to banks 2 and
                  3, which must not add latency, and tag writes beside
                  gapless loads
``backpressure``  random backpressure on every port, upgrades, and exactly
                  eight loads per port with returns held
``errors``        injected single and double errors at every codeword
                  position, poison through partial stores, castouts and
                  fills, a poisoned and a clean castout half from every
                  bank, CE_LOG and UE_LOG fields
``way_disable``   way disable under traffic, a refused write of 0xF and a
                  single enabled way
``core_reset``    a core reset in mid-traffic, APB accesses during it, and
                  the tag clear sweep after it
``apb_reset``     an APB reset in mid-traffic with an injection armed across
                  it
``models``        the counterexamples of the protocol models (:doc:`models`)
``castout_wait``  a dirty victim whose castout L2 holds off
``store_order``   a load that waits for stores held behind a partial store
``upgrade``       shared lines taken to E or M, and fills that are dropped
``poison_code``   the poison bit as bit 128 of its word's code
``store_age``     a store and a load that meet at equal age after a partial
                  store's write cycle
``lookup_copy``   victim lookups and pending tags beside one busy load port
``fill_copies``   two copies of a line that complete on consecutive edges
``tag_bits``      every tag bit high and low in both tag copies
``victim_order``  pseudo-LRU order in full sets
``log_reset``     UE_LOG reads that meet a core reset
================= ==========================================================

Arbiter, tag and error-log cases
--------------------------------

The last six parts check rules whose effect at the ports is a single
cycle, a single way or a single register read. Their expected values are
derived below from :doc:`spec` (Requests and arbitration, Victim
selection) and :doc:`registers`.

``store_age`` sends a partial store S0, then a store S1 and a load L to the
same sub-bank, both with their handshakes two edges after S0's. S0 writes in
the cycle in which S1 and L arrive, so both lose it and meet in the next
cycle at an age of one. The store ranks ahead of the load at equal age, so
L loses a second cycle and returns exactly 9 cycles after its handshake. The
three lines lie in three rows of one bank, so no half-line is shared and the
top holds nothing in the load port. Sixteen cases cover both ports, both
halves, all four banks, and S1 full or partial. At the end LOSE_STORE must
read 16 and LOSE_LOAD0 and LOSE_LOAD1 must each read 16, two per case.

``lookup_copy`` keeps one load port busy in every cycle with hits on banks 0
and 1, leaves the other port idle, and fills eight empty sets of another
bank, one line at a time. The victim lookup must use the idle copy, so the
busy port loses only the forced tag write into its own copy, once per fill.
LOSE_LOAD of the busy port must read 8, that of the idle port 0, and
LOSE_RELOAD 0. The part runs once with port 0 busy and once with port 1.

A third pass keeps port 1 busy and fills four lines into each of two more
sets, one at a time, so that the pending tag is taken in every way. Port 0
loads half 0 of each line twice, a few cycles after its last beat, and port 1
then loads half 1 in 14 consecutive cycles. Copy 1 takes the new tag only when the write
is forced, so port 1's loads hit through the reload entry's pending tag. With
returns taken at once a load is granted six edges before its return, and
once a load of the line has hit, no load granted later may miss.

``fill_copies`` sends a filler line and two copies of another line, in the
states E (or M) and S, so that the copy in state E completes first, the copy
in state S occupies the last reload entry, and the two last beats are taken
on consecutive edges. The filler's last beat leaves no entry free, so both
last beats wait for the filler's notice. The copy completed first must be
installed, so the line returns state E or M, and the other is counted in
FILL_DROPPED. Four cases place the first copy in entry 0 or 1.

``tag_bits`` fills 64 lines whose tags are 1 << b and ~(1 << b) for every
bit b, loads each on both ports, stores to each and evicts them with ways 1
to 3 disabled, so that every tag bit is written, compared, named in an evict
notice and sent on the castout port both high and low.

``victim_order`` fills two sets completely and then, for sixteen cases per
set, loads way u, then its partner v in the same pair, then a way w of the
other pair, each load returned before the next. A fill of the set must then
evict way u: the tree points away from w at the root and away from v in v's
pair. The cases cover every v, both ports for v and both ways w.

Each set has its own tree, so the part then fills all 256 sets and runs four
rounds over every set, with (u, v, w) equal to (0, 1, 2), (1, 0, 3), (2, 3,
1) and (3, 2, 0). Ways u and w are loaded on one port and v on the other,
and the port alternates between rounds. Every set must evict way u in every
round.

``log_reset`` logs an uncorrectable error from a poisoned fill, then reads
UE_LOG while ``rst_n`` falls 0 to 31 core cycles after the read's setup
phase. A read that completes must return the logged value or zero, the
reset value, and never VALID low with fields set. Both outcomes must occur
in the sweep, so that one reset is known to have met the read's snapshot.

Castouts from every bank
------------------------

The castout read data and poison bits of the four banks are joined in two
pairs, banks 0 and 1 and banks 2 and 3, before the castout buffer. A fault
in one term of a pair shows at the castout port only in a castout from that
bank, and a fault in one poison bit only when that word is bad. The
``errors`` part therefore sends poisoned and clean castouts from every bank
in both halves.

Eight lines in sets 32 to 39, two per bank, are filled and loaded once.
Lines in sets 32 to 35 take a double error in one word of half 0 and a full
store to half 1, and lines in sets 36 to 39 the reverse. The bad word
alternates, so that every bank has word 0 uncorrectable in one half and word
1 in the other. With ways 1 to 3 disabled, one fill per set evicts each
line. Every line must leave as two castout beats, the poisoned half with
``co_poison`` set and the other half clear, and the reference model checks
the data of every good word. UE_COUNT then counts one error per poisoned
half.

Mutants
-------

The sign-off command's mutant check runs all twelve runs on each drawn
mutant. Each check of the last six parts was seen to fail on a copy of the
RTL with the fault that it targets, outside the repository. The castout case
was seen to fail in the same way on copies in which a pair drops the data or
the poison of its odd bank, or only one poison bit of it, and on copies in
which only one pair reaches the castout buffer. The request check was seen
to fail on a copy of the bench whose load/store unit asks again on a miss
while a test part's fill or its own upgrade of the line is open, and the
``refetch`` case on a copy whose L2 discards the castouts that it takes.
The figures of the runs are in the run record of the top's mutants.
