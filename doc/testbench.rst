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
load. The model predicts fill forwarding as described in `Fill forwarding`_
below. ``+forward=0`` turns that prediction off, so that the base revision
can be judged, and then a forwarded hit is an error. Line events, castout beats, ``fill_ready`` and the event counters are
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

APB master
----------

The master drives ``apb_psel`` with the address and write data at a
``pclk`` edge and ``apb_penable`` at the next, then samples ``apb_pready``
at every edge and takes ``apb_prdata`` and ``apb_pslverr`` at the edge
where it is high. An access without ``apb_pready`` in 100 ``pclk`` cycles
is an error, and one that meets a fall of ``presetn`` is abandoned.

Every transfer has at least one wait state (:doc:`registers`, Bus
protocol), so ``apb_pready`` must be low at the end of the first cycle of
the access phase. The simulator applies the master's drives at the edge that
they follow, so that sample is the one read at the edge that raises
``apb_penable``. A high ``apb_pready`` there is an error that names the
address, and the access completes on it, as with a real master. The check
applies to every access of every part except the back-to-back reads of
``reset_pulse``, which have a master of their own.

Runs
----

A run names one or more test parts, separated by commas. Both domains are
reset between parts, and each part adds 60,000 cycles to the watchdog.

=== ========================================================= ======
run parts                                                     seed
=== ========================================================= ======
1   ``workload``                                              1
2   ``latency``, ``store_age``, ``lookup_copy``,              2
    ``age_order``, ``free_grant``
3   ``stores``                                                3
4   ``fills``, ``fill_copies``, ``tag_bits``                  4
5   ``notice``, ``victim_order``                              5
6   ``reload_hits``                                           6
7   ``backpressure``                                          7
8   ``errors``, ``mixed_errors``                              8
9   ``bridge_reset``, ``way_disable``, ``apb_reset``,         11
    ``apb_first``
10  ``core_reset``, ``log_reset``, ``reset_pulse``            10
11  ``models``, ``castout_wait``, ``store_order``,            13
    ``upgrade``, ``poison_code``
12  ``forward_race``, ``forward_pair``, ``forward_stores``,   14
    ``forward_stale``, ``forward_poison``,
    ``forward_backpressure``, ``forward_reset``,
    ``forward_traffic``
=== ========================================================= ======

These are the runs of the final drop. The sign-off command allows twelve
runs, so there ``bridge_reset``, ``apb_reset`` and ``apb_first`` share run
9. The base revision runs ``way_disable`` alone in run 9, ``bridge_reset``,
``apb_reset`` and ``apb_first`` with seed 12 in run 11 (``apb_reset`` and
``apb_first`` in the partitions' lists), ``models`` and its companions in run
12, and no forwarding part. Its bench is the base files without the patch in
``eco/``.
Run 1 prints ``FIGURE loads_per_cycle`` and run 2 ``FIGURE
load_latency_cycles``. Run 12 prints ``FIGURE forwarded_loads`` and
``FIGURE forward_latency_cycles``, the longest forwarded load among those
sent without a conflict, which must not exceed 7. Every run prints
``FIGURE cycles`` and its count of forwarded loads.

Test parts
----------

========================== ==========================================================
part                       stimulus and checks
========================== ==========================================================
``workload``               512 lines, two loads per cycle for 5,000 cycles (at least
                           1.75 loads per cycle), then mixed traffic with stores,
                           fills and backpressure
``latency``                isolated loads, pairs on two banks and misses (exactly 7
                           cycles), then one same-cycle conflict per pair, counted in
                           LOSE_LOAD1
``stores``                 full and partial stores under load conflicts, streams of
                           partial stores into one half-line, castouts of the dirty
                           lines, and a sweep that sets and clears every dirty bit
``fills``                  interleaved and same-set fills, a line refetched after its
                           castout, duplicates, two copies of a line, castouts and
                           line events under backpressure
``notice``                 loads to a line around its reload write, with and without
                           held returns
``reload_hits``            hits on banks 0 and 1 beside a fill stream to banks 2 and
                           3, which must not add latency, and tag writes beside
                           gapless loads
``backpressure``           random backpressure on every port, upgrades, and exactly
                           eight loads per port with returns held
``errors``                 injected single and double errors at every codeword
                           position, poison through partial stores, castouts and
                           fills, a poisoned and a clean castout half from every
                           bank, CE_LOG and UE_LOG fields
``way_disable``            way disable under traffic, a refused write of 0xF and a
                           single enabled way
``core_reset``             a core reset in mid-traffic, APB accesses during it, and
                           the tag clear sweep after it
``apb_reset``              an APB reset in mid-traffic with an injection armed across
                           it
``apb_first``              the first access after an APB reset alone, at five
                           release phases and three setup edges: a WAY_DISABLE
                           write read back, a refused write and an unmapped read
``models``                 the counterexamples of the protocol models (:doc:`models`)
``castout_wait``           a dirty victim whose castout L2 holds off
``store_order``            a load that waits for stores held behind a partial store
``upgrade``                shared lines taken to E or M, and fills that are dropped
``poison_code``            the poison bit as bit 128 of its word's code
``store_age``              a store and a load that meet at equal age after a partial
                           store's write cycle
``lookup_copy``            victim lookups and pending tags beside one busy load port
``fill_copies``            two copies of a line that complete on consecutive edges,
                           also while both wait for their victim lookups, in every
                           pair of reload entries
``age_order``              loads of both ports held off by two partial stores, then
                           granted oldest first
``free_grant``             loads, stores, castout reads and reloads on a sub-bank
                           that no other request wants, beside older requests that
                           wait elsewhere
``tag_bits``               every tag bit high and low in both tag copies
``victim_order``           pseudo-LRU order in full sets
``log_reset``              UE_LOG reads that meet a core reset
``bridge_reset``           power-ups with ``pclk`` stopped and ``presetn`` pulses that
                           no ``pclk`` edge sees, after a pending bridge command
``reset_pulse``            ``rst_n`` pulses of 1 ps to 5 ns under back-to-back STATUS
                           reads
``mixed_errors``           a corrected and an uncorrectable word in the reads of one
                           bank, in CE_LOG and UE_LOG
``forward_race``           a load in every cycle across a half's beat, the reload
                           write and the fill notice, with an invalid, clean and
                           dirty victim
``forward_pair``           two forwarded loads in one cycle, one per port, and the
                           reload request meeting them
``forward_stores``         stores around a buffered line (F2, F4, F5)
``forward_stale``          forwarded loads among hits and misses of one port, and a
                           line in way 0 of the forwarded line's row
``forward_poison``         a poisoned beat with loads of its half before the reload
                           write
``forward_backpressure``   forwarded returns held in the return queue
``forward_reset``          a core reset with a forwarded load in flight (F7), and an
                           APB reset under forwarding
``forward_traffic``        random loads and stores beside slow, interleaved fills
========================== ==========================================================

Arbiter, tag and error-log cases
--------------------------------

The parts from ``store_age`` to ``log_reset``, and ``age_order`` and
``free_grant``, check rules whose effect at the ports is a single cycle, a
single way or a single register read. Their expected values are derived
below from :doc:`spec` (Requests and arbitration, Victim selection) and
:doc:`registers`.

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

A second sweep keeps both load ports busy with hits in every cycle, so that a
victim lookup waits for its forced tag cycle (:doc:`spec`, Requests and
arbitration) and both copies are complete before either looks up. Reload entries are taken
in order, lowest free entry first, so the order of the three first beats
places the copy completed first in each entry in turn and the other copy in
each other entry, six cases in all. The copy completed first must be
installed in every case, and a pair that waits for each other shows as a fill
notice that never comes. In the directed beats of the L2 model a last beat
completes the copy that misses its half, as the cache does, so that L2 and
the cache agree on which copy completed.

``age_order`` sends two partial stores S0 and S1 to one half-line with
handshakes at edges 0 and 1, and two loads of each of two other lines of the
same set on the two ports, the older port at edges 1 and 2 and the other
port at edges 2 and 3. S0 is granted at edge 1. Its write cycle and the cycle
before it keep S1 and every load off the row, and S1 ranks ahead of the load
of equal age, so S1 is granted at edge 4 and blocks the loads up to edge 6.
From edge 7 on the loads are granted one per cycle, oldest first and port 0
first at equal age, and each returns six edges after its grant. The first
load of the older port has waited five cycles by then, and the second load
of a port counts its age while it waits behind the first. Latencies are 12
and 13 cycles, and a load that is taken for older or younger than it is
returns early or late. Sixteen cases cover all four banks, both halves and
either port as the older one. LOSE_STORE must read 2 per case.

``free_grant`` checks that only the sub-banks are contended. In its first
sweep loads of both ports meet on one sub-bank at edge 0, so port 1's load
waits in cycle 2. A port 0 load to another bank at edge 1 must return in 7
cycles, and a full store to another bank at edge 1, or at edge 2 after a
second port 0 load has lost cycle 2 to port 1, must not lose a cycle.
LOSE_STORE must read 0, LOSE_LOAD1 one per case and LOSE_LOAD0 one per case
with a second port 0 load. In the second sweep both ports and the store port contend for
bank 0 while lines are filled one at a time over dirty victims in bank 3,
and LOSE_CASTOUT and LOSE_RELOAD must read 0. In the third sweep the castout
read of a dirty victim waits behind loads on half 0 of bank 0, L2 holds the
castouts, and a line goes to an invalid way in bank 3. The victim's evict
notice is released from 8 cycles before to 11 cycles after that line's beats
are sent, so that its reload request meets the waiting castout read. LOSE_RELOAD must
not change in any of the 20 cases.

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

Reset and mixed-error cases
---------------------------

The four parts below check the resets of :doc:`registers` (Resets) for
any length and with the other clock idle, and the error logs for a read that
holds both kinds of error.

``bridge_reset`` stops ``pclk`` low and holds ``rst_n`` and ``presetn`` low
for 12 ``clk`` cycles. ``rst_n`` rises first and ``presetn`` at the same
instant or 1 to 400 cycles later, chosen at random. No load, store or fill
port may become ready in the 1,000 cycles after ``presetn`` rises. Once
``pclk`` runs again the ports must open, with WAY_DISABLE and INJECT at zero
and STATUS reading 0 in its three bits. When the part comes first in its
run, its first power-up is the one at time 0. The simulator starts every
flip-flop at zero, so that power-up shows a fault only from random or
all-ones start values. Each later power-up therefore follows a way disable
write and an INJECT write with both enables, so that the APB side holds the
last command when ``pclk`` stops. A core side that leaves reset on its own
performs that command again and opens the ports. Which value the request
toggle holds is not visible at the ports, so every other power-up is
preceded by one more core-domain read. There are six power-ups.

The second half of ``bridge_reset`` runs with both clocks. It clears
LOSE_LOAD1 and sends nine pairs of loads, one per port to one sub-bank at the
same edge, so that port 1 loses nine cycles. ``presetn`` then falls 0 to 1
ns after a rising ``pclk`` edge and stays low for 0.5 to 3 ns. No ``pclk``
edge sees it low, and LOSE_LOAD1 must still read 9. In a second sweep an
INJECT write with two bits of one word is taken by a full store before the
pulse, and STATUS.INJECT_ARMED must read 0 after it. Both sweeps have four
rounds, with the extra read in every other one.

``reset_pulse`` reads STATUS back to back, with ``apb_psel`` held high so
that each setup phase follows the last access phase, and drives ``rst_n``
low for 1 ps to 5 ns at a random time. Every pulse must show CORE_RESET at
1 in a read that ends after the assertion. A read whose access phase
begins later than 43 ``clk`` cycles and three ``pclk`` cycles after the
release must show 0.
This is the release synchronizer, the 40 cycles that the core-in-reset
level is held, and the two-flop synchronizer into ``pclk``. After each
pulse the cache must restart with the tag sweep. There are 30 pulses.

``apb_first`` holds ``presetn`` low across two ``pclk`` edges with loads
running on both ports, and releases it 0.3, 2.6, 5.0, 7.4 or 9.7 ns after a
``pclk`` edge. The first access after the release has its setup phase at the
first, second or third ``pclk`` edge after it. The slave leaves reset two
edges after the release, and an access that began while it was leaving
reset must be served normally (:doc:`registers`, Bus protocol and APB reset
alone). Each of the 15 combinations is run three times, with a different
first access:

* a write of a legal value (1 to 14) to WAY_DISABLE, which must end without
  ``apb_pslverr``, and a read that must return the value,
* a write of 0xF to WAY_DISABLE, which must end with ``apb_pslverr``, and a
  read that must return zero, because the reset cleared the value written
  before it and the refused write has no effect,
* a read of 0x00C, 0x12C or 0x800, outside the map, which must end with
  ``apb_pslverr`` and read data zero.

Every access must also have its wait state. A slave whose response
register leaves reset high answers the access in the first cycle after the
release, with read data and ``apb_pslverr`` at zero, before it has looked at
it, which these checks see. At the end STATUS must read 0 in its three bits,
WAY_DISABLE zero, and the loads must have gone on.

``mixed_errors`` makes one word of a half-line uncorrectable with both
injections in a full store, then flips one bit of the other word with a
partial store of byte 0. The partial store writes the bad word back
poisoned with check bits over its data, so its syndrome is zero. A load of
the half-line must then log the corrected word in CE_LOG and the poisoned
word in UE_LOG, and a further partial store must log both again through its
read. Four cases cover both orders of word 0 and word 1 and both halves. A
second sweep places a single error in one half and a double error in the
other, and loads both halves on the two ports in one cycle, in both
arrangements of the sub-banks. The read counts in both CE_COUNT and
UE_COUNT in every case.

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

Fill forwarding
---------------

A load granted at edge *g* is forwarded exactly when its tags miss, its
half's fill beat was accepted at edge *g* - 1 or earlier, and the reload
write of that entry is granted after *g*. This is the rule of the design
review (Fill forwarding, F6). A load granted after the reload write hits the
new line through the pending tag. A half whose beat carried ``fill_poison``
is never forwarded, so its loads miss until the reload write and read the
poisoned words with ``ldN_ret_err`` afterwards.

The bench sees neither the grant nor the reload write, so the model bounds
them from the ports. A load whose request handshake came at edge *h* is
granted at *h* + 1 or later, and one returned at edge *r* was granted at
*r* - 6 or earlier. The reload write comes after the line's last beat and
before its fill notice. The model therefore holds every half-line from its
beat to the line's fill notice, and checks each return as follows:

* A miss is an error when a clean half of the line was accepted at *h* or
  earlier and its fill notice had not been taken by *h*.
* A forwarded hit (``ldN_ret_hit`` high, state 0) must show way 0 and
  ``ldN_ret_err`` low, and its data must equal a clean half accepted at
  *r* - 7 or earlier. The fill notice must come after *r*, and no store to
  the half may have been accepted by *h*, because the load must return the
  newest data of its half.
* A tag hit on a new line must return at least eight cycles after the
  line's last beat.
* A store is an error unless its line's current incarnation has returned a
  hit in state E or M, so a forwarded return never gives a store way.

A beat that opens a second copy of a line, which only the parts that make
L2 misbehave send, leaves the line out of the miss rule, because which copy
forwards is not specified. An orphan last beat is never held, and a core
reset clears every held half.

The directed parts check the exact edges where the timing at the ports
fixes the grant. A load returned exactly seven cycles after its handshake
was granted at *h* + 1, so ``forward_race`` requires a miss for *h* before
the beat's edge and a hit from that edge on. Its stream of loads in every
cycle must show misses, then forwarded hits, then tag hits. The first tag
hit returns in eight cycles, because it lost its sub-banks to the reload
write. When the load just before it came one cycle earlier and returned in
seven, it was granted one edge before the reload write and must be
forwarded (F1). The castout reads of a dirty victim can delay that load, so
only four of the eight streams are required to reach the case. The fill
notice must follow every forwarded return (F6).

``forward_pair`` holds the entry short of its reload request, by holding
``ln_ready`` low over a clean victim's evict notice or ``co_ready`` low
over a dirty victim's castout, while loads of both halves arrive on both
ports in one cycle. Both must be forwarded in exactly seven cycles with the
entry's data, and loads of the victim, which shares the row, follow on the
same ports. A second sweep releases the evict notice and sends the pair 3
cycles before to 12 cycles after the release. Both loads must give the same
result in each case, forwarded hits in seven cycles while they come first,
then exactly one case in which the reload request meets them and both hit
in eight, then tag hits in seven.

``forward_stores`` runs the F2, F4 and F5 tests of :doc:`models` with way
disable 0b1110. In F2 a store to the buffered line waits until the line has
returned a tag hit in E. In F4 the load/store unit takes the evict notice
at the edge of a store to the victim, and the castout and the later
forwarded loads of the refetched victim must carry that store. In F5 the
victim hits with its stored data while L2 holds its castout, and the
refetch forwards the same data. The refetches are sent as directed beats,
with loads of the half between the two beats.

``forward_stale`` sends, on one port, hits of other lines, misses and four
forwarded loads of one half in consecutive cycles, so that a forwarding
register left loaded would show in a later return. Its second case fills a
set in the order of its ways and loads ways 0, 1 and 2 or 3, so that the
tree names way 0 as the victim. Loads of both halves of a new line are
then forwarded while way 0 of the same row holds another line, and the new
line must still evict way 0, which shows that the forwarded loads left the
pseudo-LRU state alone.

``forward_reset`` asserts ``rst_n`` 0 to 7 cycles after the grant of a
forwarded load. After the tag sweep, loads of the line and of another line
on the same port must miss with zero data, the last beat must be counted in
FILL_ORPHAN, and a refetch of the line must forward again. An APB reset
leaves the core running, so loads accepted while ``presetn`` is low must
still be forwarded.

Mutants
-------

The sign-off command's mutant check runs all twelve runs on each drawn
mutant. The forwarding parts were seen to fail on the base revision, where
every load of a buffered half misses. Each check of the parts from
``store_age`` to ``log_reset`` was seen to fail on a copy of the RTL with
the fault that it targets, outside the repository. ``bridge_reset``,
``reset_pulse`` and ``mixed_errors`` were seen to fail on the RTL of
release 1.0, which has the faults that they target. The castout case
was seen to fail in the same way on copies in which a pair drops the data or
the poison of its odd bank, or only one poison bit of it, and on copies in
which only one pair reaches the castout buffer. The request check was seen
to fail on a copy of the bench whose load/store unit asks again on a miss
while a test part's fill or its own upgrade of the line is open, and the
``refetch`` case on a copy whose L2 discards the castouts that it takes.
The checks of the fill notice after a forwarded return, of way 0 in
``forward_pair`` and ``forward_stale``, and of the meeting case were seen to
fail on the design faults kept in ``tests/cases/final_bench``, which apply
to the final tree in ``build/final`` (run record ``final_bench_faults``).
Two of them fired only when their part ran alone, because the bench stops a
run at 20 errors and the eight forwarding parts share one run, so that a
fault found by an earlier part hides the later checks. The way check of
``forward_pair`` can be reached only by a fault in how a way is read or
reported, since with one way enabled every victim is way 0.
The figures of the runs are in the run record of the top's mutants.

The second sweep of ``fill_copies``, ``age_order`` and ``free_grant`` answer
survivors of the tag partition's and the top's mutant checks. Each was seen
to fail, in both revisions, on copies of the RTL with one fault each: the
order of every pair of reload entries forced either way (``fill_copies``),
either slot of load port 0's queue taking a new request's age from the slot
or counting 3 to 6 (``age_order``), and the arbiter's hold term of every
pair of requesters that the other runs pass, taken without its valid and
sub-bank terms (``free_grant``). The survivors that no port can show are
listed with their reasons in the run record ``mutant_survivors``.
