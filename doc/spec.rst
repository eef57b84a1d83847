Entresol-L1D specification
==========================

Entresol-L1D is the level-one data cache of one core of a 96-core server
processor. It holds 64 KB in 256 sets of four ways of 64-byte lines, and it is
built in ASAP7 for a core clock of 800 MHz (a period of 1,250 ps). The data is
interleaved over eight sub-banks, so that in one cycle the cache can serve two
aligned 32-byte loads, one store write, one full-line reload from L2 and one
32-byte castout read, as long as no two of them need the same sub-bank. A
request that loses a sub-bank to another is served in the next cycle.

The cache is delivered in two revisions from one repository. The base revision
is the one the A0 stepping ships. The final drop adds fill forwarding (see
`Fill forwarding`_) in the base outline, with the data bank database reused
unchanged.

The ports, their protocols and the outcome of colliding requests are specified
in :doc:`interface`, the APB registers in :doc:`registers`, the error code in
:doc:`ecc`, the signals between the levels in :doc:`partitions`, the protocol
models in :doc:`models` and the placement in :doc:`floorplan`. Notes for the
chip team are in :doc:`integration`.

Organization
------------

The cache is built as three hardened levels. Each level has its own RTL
module, synthesis, layout and sign-off configuration under the same name.

.. list-table::
   :header-rows: 1
   :widths: 12 18 44 8 18

   * - level
     - instances
     - contents
     - SRAMs
     - cells (estimate)
   * - ``l1d_bank``
     - ``u_bank0`` to ``u_bank3``
     - two sub-banks of data and check bits, the read-modify-write of partial
       stores, ECC encode and check, way select
     - 16
     - 20,000
   * - ``l1d_tag``
     - ``u_tag``
     - two copies of the tags, compare, pseudo-LRU, dirty bits, the sub-bank
       arbiter, reload and castout buffers, the fill and castout ports
     - 8
     - 20,000 (23,500 final)
   * - ``l1d``
     - top
     - request and store ports, store buffer, load-return OR and return
       queues, line events, APB registers, clock and reset distribution
     - 0
     - 17,000 (17,500 final)

The bank index is address bits 7:6, so ``u_bankN`` holds every line whose
bits 7:6 equal N. The top's estimate includes about 7,000 cells of return
queues. The final drop configurations are named ``l1d_final`` and
``l1d_tag_final``.

=========== ========================================================================
item        names
=========== ========================================================================
clocks      ``clk`` (core, 1,250 ps), ``pclk`` (APB, 10 ns, asynchronous to ``clk``)
resets      ``rst_n`` (core domain), ``presetn`` (APB domain), both active low
modes       ``func`` (``scan_en`` held at 0), ``shift`` (both clocks at 10 ns,
            ``scan_en`` a live input)
=========== ========================================================================

Addresses
---------

A physical address has 46 bits. Loads and stores name an aligned 32-byte
half-line by bits 45:5, and fills, castouts and line events name a line by
bits 45:6.

========== ======== ============================================================
bits       field    use
========== ======== ============================================================
45:14      tag      compared with the 32-bit tag of each way
13:6       set      one of 256 sets, the tag SRAM row
7:6        bank     selects ``u_bank0`` to ``u_bank3``
13:8       row      row of the data and check-bit SRAMs inside the bank
5          half     sub-bank inside the bank (0 west, 1 east)
4:0        byte     byte in the half-line, always zero on the ports
========== ======== ============================================================

Bits 7:6 belong to both the set and the bank, so the four sets that share a
row of the data SRAMs lie in four different banks. Each load or store touches
exactly one sub-bank, numbered bank * 2 + half.

Storage
-------

Every SRAM is an ASAP7 fakeram macro behind a wrapper module
(``sram_data``, ``sram_check``, ``sram_tag``). The macro's read data is only
valid in the cycle after the read, so it is always captured by a register in
that cycle.

=================== ======== ========= ====================================================
macro               per bank in u_tag   contents
=================== ======== ========= ====================================================
``fakeram7_64x256`` 8        0         one way of one sub-bank, 64 rows of one half-line
``fakeram7_64x21``  8        0         the check bits of that way and sub-bank
``fakeram7_256x34`` 0        8         one way of one tag copy, with the tag in bits 31:0
                                       and the state in bits 33:32
=================== ======== ========= ====================================================

The cache holds 72 SRAMs in all. Each check-bit word protects one 256-bit
half-line as two 128-bit words.

========= ========================================================
bits      contents of a ``fakeram7_64x21`` word
========= ========================================================
8:0       SEC-DED check bits of data bits 127:0 and bit 18 (word 0)
17:9      SEC-DED check bits of data bits 255:128 and bit 19 (word 1)
18        poison bit of word 0
19        poison bit of word 1
20        spare, written as zero
========= ========================================================

The code, the syndrome and the error injection bit numbers are defined in
:doc:`ecc`. A word whose poison bit is set reads as uncorrectable whatever its
syndrome. Poison is how an uncorrectable error survives a rewrite, so that
neither a partial store nor a round trip through L2 can turn bad data into
good. The poison bit is covered by its word's code, so a single upset of it
is corrected like one of a data bit.

Tag copy 0 serves load port 0 and copy 1 serves load port 1. Both hold the
same contents, and every tag write goes to both. The state codes are below.

====== ============ ==========================================================
code   state        meaning
====== ============ ==========================================================
0      I            invalid
1      S            clean, and other caches may hold copies
2      E            clean, and no other cache holds a copy
3      M            dirty, because the line came from L2 already modified
====== ============ ==========================================================

Stores never write the tags. A store sets the line's dirty bit, which lives in
flip-flops in ``u_tag`` (256 sets by 4 ways), and leaves the state code as it
was. A line is written back to L2 when it is replaced while its dirty bit is
set or its state is M. The pseudo-LRU state is three bits per set, also in
flip-flops.

Requests and arbitration
------------------------

The arbiter in ``u_tag`` decides every cycle which requests use which
resources. The resources are the eight sub-banks and the two tag copies. The
forwarding buses of the final drop are not arbitrated, because each load port
has its own.

=============== =================================== ===================================
requester       resources of one operation          source
=============== =================================== ===================================
reload write    both sub-banks of its bank          a complete entry of the reload
                                                    buffer
castout read    one sub-bank (two reads per line)   a dirty victim
store           its sub-bank                        the top's store buffer
load 0          its sub-bank and tag copy 0         load port 0
load 1          its sub-bank and tag copy 1         load port 1
=============== =================================== ===================================

Only the sub-banks are contended between requesters. Each load port owns its
tag copy, so a reload never takes a load's slot unless both want the same
sub-bank.

The rules are these:

* Among the requests for one resource the oldest wins. Age counts the cycles
  that a request has waited at the arbiter. A load's age counts from its
  transfer into ``u_tag``, also while it waits behind an older load of its
  port.
* Requests of equal age win in the order reload, castout, store, load 0,
  load 1. A reload entry's write request is made in the cycle in which its
  victim lookup ends and ranks ahead of the requests that arrive in that
  cycle.
* A request that loses keeps its place and is older than every new request in
  the next cycle.
* The oldest request for a sub-bank holds it even in a cycle in which it
  can't be granted, because another sub-bank that it needs is taken or busy.
  A younger request does not get the idle sub-bank. Otherwise partial stores
  that alternate between the two sub-banks of a reload's bank can hold the
  reload off for ever.
* Stores are granted in the order of their handshakes, one per cycle at most.
* The grant and the busy state that it sets form a single-cycle loop in
  ``u_tag``. The arbiter grants at the end of the cycle in which a request
  arrives.

Back-to-back conflicting requests lose no cycle in this sense: a loser that
is then the oldest request for each of its sub-banks, and is not blocked by a
partial store's busy cycle or by a forced tag write, is granted in the next
cycle. Holding a sub-bank for the oldest request costs a cycle now and then,
when a reload loses one sub-bank to an older load and its other sub-bank
stays idle. In return the oldest request was granted within three cycles in
the pipeline model (:doc:`models`), so no requester can starve.

A full store (every byte enabled) encodes and writes its way in one SRAM
cycle. A partial store reads its way, merges the enabled bytes into the
corrected words, re-encodes and writes two cycles later. Its sub-bank is busy
in the read cycle and in the write cycle. In the cycle between them the
sub-bank takes requests for other rows only, because a read of the same row
would miss the write. A request granted after a store therefore always sees
that store's data. A store that waits behind an older store, in the top's
store buffer or in ``u_tag``, is not yet a request for its sub-bank, so the
top holds a load in its port register while a store to the same half-line,
accepted in the same cycle or earlier, has not been granted. The order and
the latency that the ports then show are specified in :doc:`interface`
(Stores).

Tag writes and victim lookups use idle tag cycles, so that reloads cost the
load ports nothing on a hit workload. A reload entry keeps its new tag after
its data write. It writes the tag into each copy in a cycle in which that
copy's load port has no grant, and forces the write after 16 cycles of
waiting. A forced write holds that port's load for one cycle. Until both
copies hold the new tag, the compare stage takes the entry's tag in place of
the SRAM's for that set and way, for every load granted after the reload
write. A victim lookup reads whichever copy is idle, under the same 16-cycle
bound.

Load pipeline
-------------

Latency is counted from the request handshake to the return handshake. With
no conflict it is exactly seven cycles, and a stage can only be added by
merging two others. Edge *n* is the clock edge that ends cycle *n*, and the
request handshake is edge 0.

====== ===================================================================== ===================
cycle  work                                                                  level
====== ===================================================================== ===================
0      request captured in the port register                                 top, west strip
1      arbitration, grant registered                                         ``u_tag``
2      tag SRAM read, and grant, row and sub-bank enable registered at the   ``u_tag``, bank
       bank
3      tag compare of four ways and state, with the reload entries'          ``u_tag``, bank
       pending tags, hit way registered, and data and check-bit SRAM read of
       all four ways
4      hit way sent to every bank, way select, registered                    bank
5      SEC-DED check and correction, result registered on the bank's port    bank
       0 or port 1 result bus (zero when idle)
6      OR of the four banks' result buses per port, return register          top, west strip
7      the load/store unit captures the return                               outside
====== ===================================================================== ===================

A miss returns zero data with ``ldN_ret_hit`` low. The lookup result is
delayed by two cycles in the top so that it meets the data in the return
register. Each load port has an eight-entry return queue in the west strip. A
port accepts a load only while fewer than eight of its loads are between their
request and return handshakes. With ``ldN_ret_ready`` high the queue is
bypassed and the latency stays at seven cycles. Returns are in request order
per port.

Reload, castout and line events
-------------------------------

Fill beats
~~~~~~~~~~

L2 sends a line as two 256-bit beats, either half first, with ``fill_last``
on the second. Beats of different lines may interleave, but at most three
lines may be partly sent at any time. That limit is the depth of the reload
buffer and is part of the fill interface. The first beat of a line takes a
free reload entry, and the second completes it. A last beat that matches no
entry (an orphan, as after a core reset between the two beats) is accepted,
dropped and counted.

``fill_ready`` is high while a reload entry is free or while all three
entries hold half a line. In the second case the next beat can only be a
second beat, because L2 may have no more than three lines open, and it
completes an entry. A ready that waited for a free entry would stop the fill
bus for ever once three lines are open. While no entry is free and one or
more are complete, ``fill_ready`` is low until an entry frees, which needs no
fill beat.

When a line is complete, ``u_tag`` looks up its set, but not while another
entry of the same set is between its own victim lookup and the handshake of
its fill notice. Two entries of one set therefore never choose the same way,
and no line is chosen as a victim while its own fill notice is still held,
which would put its evict notice ahead of that fill notice and let a miss
granted after the eviction return after the fill notice. If the line is
held complete in another entry, or is present in the tags other than as the
upgrade below, the fill is dropped and logged as a protocol error. Otherwise
a victim is chosen in that set.

State upgrade
~~~~~~~~~~~~~

A line held in state S gets write permission through a fill. When the lookup
finds the line present in state S and the fill's state is E or M, no victim
is chosen and no sub-bank is requested. The entry takes the line's way and
writes the fill's state into both tag copies, in idle tag cycles under the
same 16-cycle bound as after a reload write, and the compare stage takes the
new state for that set and way for every load granted after the lookup. The
line keeps its data, dirty bit and pseudo-LRU state, and the fill's data and
poison bits are dropped. A fill notice with the line's way follows under the
rule of `Fill notice`_, and the entry is freed when it is taken. A fill of a
present line in state E or M, or a fill in state S of a present line, is a
protocol error and is dropped.

Victim selection
~~~~~~~~~~~~~~~~

The victim is the lowest-numbered way that is invalid and not disabled. If
every enabled way is valid, it is the pseudo-LRU way among the enabled ones.
Way disable acts on victim selection only. A line already in a disabled way
still hits, and it stays there until a reset or until the way is enabled again
and the line is chosen as a victim, so nothing is lost when a way is disabled
under traffic. A setting that disables all four ways is refused by the
register (:doc:`registers`), so a victim always exists.

The pseudo-LRU state is a three-bit tree per set. A load hit and a reload
write make their way the most recently used. Which enabled valid way the tree
names is an implementation choice that the ports do not expose.

Evict notice and store drain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A valid victim is announced on the line-event port (``ln_kind`` evict, its
line address and way) before it is touched. The load/store unit accepts the
notice only when it will send no more stores to that line. The cache then
writes every store accepted up to that handshake before it reads the victim.
Loads to the victim keep hitting until the reload write and return the
victim's data, and the load/store unit must not use that way for a store. An
invalid victim needs no notice.

Castout
~~~~~~~

A victim whose dirty bit is set or whose state is M takes the castout buffer,
after waiting for it while another line holds it, and is read by two castout
reads, one per sub-bank. The data is corrected on the way, and a half with an
uncorrectable or poisoned word is sent with ``co_poison`` set. The line leaves
on the castout port as two beats, half 0 and then half 1, with no beat of
another line between them. A clean victim is dropped without a castout.

Reload write
~~~~~~~~~~~~

Over a dirty victim the reload write waits until L2 has taken both castout
beats. Until then the victim stays in its way and loads keep hitting it. If
the way were written earlier, a load could miss the line while its only
current copy sits in the castout buffer, and the load/store unit would then
fetch the old copy from L2.

The reload write puts both halves into the victim way in one cycle, with fresh
check bits and with the poison bits of a half set when its beat came with
``fill_poison``. The line's dirty bit is cleared, its state is taken from the
fill, and it becomes the most recently used way. The new tag then goes into
both copies in idle tag cycles.

Fill notice
~~~~~~~~~~~

A second line event (``ln_kind`` fill, with the line address and way) tells
the load/store unit that the line is present, so that it can retry the loads
that missed it. The notice is held until every load granted before the reload
write has returned. No miss of that line can therefore return after its fill
notice. A dropped fill gives no notice.

The reload entry is freed when the load/store unit takes the fill notice. The
fill port then depends on ``ln_ready`` and on load returns, which can't
deadlock as long as the load/store unit takes line events and returns without
waiting for a fill.

Fill forwarding
---------------

The final drop adds fill forwarding. A load that misses the tags, but whose
half-line has arrived in a reload entry before that entry's reload write,
returns the half-line as a hit within the same seven cycles. It returns with
``ldN_ret_hit`` high and with ``ldN_ret_state`` and ``ldN_ret_way`` zero, so
that the load/store unit never uses its way for a store. The data comes from
``u_tag`` on a 256-bit forwarding bus of the load's own port and joins that
port's return OR in the west strip. Each port has its own bus, so two
forwarded loads in one cycle, one per port, both return in seven cycles, and
the buses are not an arbitrated resource. A single shared bus would make one
of them lose to a request for another resource, which the requirements allow
only for a request to the same sub-bank. The base reserves the pins of both
buses on ``u_tag`` (``fwd_data[1:0][255:0]``) and their tracks, port 0's bus
in the north channel between the banks and port 1's in the middle one,
because the outlines and pins are frozen before the drop.

A half whose beat came with ``fill_poison`` set is not forwarded, because the
forwarding bus carries no error bit. Its load returns a miss as in the base,
and the load/store unit reads the poisoned word after the fill notice.

The rules below order loads, stores and line events against a buffered line.
They were checked by the forwarding model (:doc:`models`), whose
counterexamples F1 to F6 are directed tests of the drop. The test plan of the
drop also includes two forwarded loads, one per port, to the two halves of one
buffered line in the same cycle, each returning in seven cycles with the
entry's data.

In the base, such a load reports a miss, and the load/store unit retries it
after the fill notice. The drop is applied as a patch to a copy of the RTL and
testbench, so the base RTL and scripts rebuild unchanged.

Forwarding window
~~~~~~~~~~~~~~~~~

The load's address is compared with the line address and the half-valid bits
of every reload entry in the tag read cycle (cycle 2), as the pending tags
are, and the match is registered per port at edge 2. At edge 4 the match is
kept only for a load whose tags missed, so the path from the tag SRAMs
through the compare in cycle 3 gains no logic. A load granted at edge *g* is
forwarded exactly when all of the following hold:

* its tags miss,
* its half's beat was accepted at edge *g* - 1 or earlier,
* the entry's reload write is granted after edge *g*.

A beat is written into its entry one edge after it is accepted, from the fill
port's register. A load accepted at the same edge as its half's beat is
therefore forwarded when it is granted without delay, and a load granted at
that edge misses.

Whether the reload write has been granted is judged in grant order, not at
the compare. A load granted one cycle before the reload write compares one
cycle after that grant and still forwards, and an entry that stopped
forwarding at the grant would return that load a miss (F1). The compare of a
load granted after the reload write takes the entry's pending tag and hits
the new line. No load of the line is granted at the same edge as its reload
write, which takes both sub-banks of the line's bank. Once a half-line has
arrived, no load of it granted one edge or more after its beat returns a miss
until the line is replaced again or the core is reset, unless the half is
poisoned.

A fill of a line that the tags already hold, such as a state upgrade, is never
forwarded, because its loads hit.

Return slot
~~~~~~~~~~~

The entry's half-line is read in cycle 5 of the load into the port's
forwarding register, which drives the forwarding bus in cycle 6. The six
halves of the three entries are selected ahead of that register, and the
register drives the pins of ``u_tag`` directly. In cycle 6 the banks drive
zero for the load, because the compare registered no hit way, and the return
OR takes the forwarded data in the load's own slot. A forwarded load therefore
returns in request order with the port's other loads. Data placed on the bus
one cycle early would join the return of the port's previous load (F3).

A forwarded load keeps its miss on ``lkN_hit``, so the banks return zero for it
and its set's pseudo-LRU state is not changed. The top sets ``ldN_ret_hit``
from the delayed lookup hit ORed with ``fwd_valid[N]``, and the way and state
stay 0. ``fwd_data[N]`` is zero in every cycle in which ``fwd_valid[N]`` is
low, also during and after a core reset, because the return OR takes the bus
without a qualifier.

Reload buffer of the final drop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the final drop the reload buffer keeps each entry's data twice, once for
each half of the bank column, and every beat is written into both. The north
set feeds the reload copy of banks 0 and 1 and port 0's forwarding register,
the south set those of banks 2 and 3 and port 1. Each reload copy is the
selected entry itself, behind a select register loaded at the reload grant,
in place of the base's 512-bit reload registers. An entry is written again
only after its fill notice, at least four cycles after the grant, so the
copy holds its data through the reload write. With one set, the reload and
forwarding selects needed about 1,950 nets across the partition's column
north of port 0's forwarding pins, where the router has 1,659 tracks, and
the partition did not route in its base outline (run ``tag_final_shared``).
The second set adds 1,536 flip-flops and the select register replaces 1,024,
so the final partition has 7,634 flip-flops, 954 on its longest scan chain.

Stores and buffered lines
~~~~~~~~~~~~~~~~~~~~~~~~~

No store is written into a reload entry. The load/store unit can store to a
line only through a way learned from a hit in state E or M, and a line gives
such a hit only from its reload write on. Every store to the line is then
written into its way in the data array, and every load granted after the
reload write reads it there. The state 0 of a forwarded return keeps this
true. A forwarded return that showed the fill's state and the victim's way
would let a store be written into the victim's line before the reload write,
which then covers it (F2).

A forwarded load returns the newest data of its half-line in the order of its
port's requests. Stores written to a line before its eviction leave with its
castout, because every store accepted up to the evict notice handshake is
written before the victim is read (F4). The reload write over that victim
waits until L2 has taken the castout, the line can miss only after that
write, and L2 orders the castout ahead of the later fill. The copy of the line
that a refetch places in the reload buffer therefore contains those stores
(F5).

Fill notice and reset
~~~~~~~~~~~~~~~~~~~~~

The fill notice waits for every load granted before the reload write,
forwarded loads included, as in `Fill notice`_ (F6). The forwarded data does
not depend on this hold. A forwarded load reads its entry at most three cycles
after the reload write's grant, and the entry is freed four cycles after the
grant at the earliest.

A core reset drops forwarded loads with every other load in flight and clears
the reload entries. No load after the reset can forward a half-line that
arrived before it, and the last beat of a line that L2 finishes after the
reset is dropped as an orphan.

Clocks and crossings
--------------------

``clk`` drives every SRAM and every register except the APB slave and its
registers, which run on ``pclk``. The error log and the conflict counters
count in ``clk``. The two clocks meet only at the APB bridge and at three
status levels. The bridge sends a request with held data from ``pclk`` to
``clk`` and returns a held snapshot, each by a toggle through a two-flop
synchronizer (the ``sync_2ff`` wrapper). The core-in-reset, configured and
injection-armed levels cross into ``pclk`` through the same wrapper. In
``func`` every path between the domains is bounded by one core period. The
bridge, its timing and the status bits are specified in :doc:`registers`.

Each reset input has its own ``reset_sync`` in each domain that it resets,
with asynchronous assertion and release two edges after its input rises. The
one of ``presetn`` in ``clk``, for the core side of the bridge, takes the
output of the one in ``pclk``. All other registers reset synchronously,
because no ASAP7 scan flip-flop has an asynchronous reset.

Resets
------

``rst_n`` resets the core domain and ``presetn`` the APB domain, and each can
be asserted alone at any time. What each does alone, at the ports and in the
registers, is specified once in :doc:`registers` (Resets). In short, a core
reset empties the cache and abandons every transfer on the load, store,
line-event, fill and castout ports, and APB accesses to core-domain registers
are refused until shortly after it ends. An APB reset returns the APB
registers to their reset values, and the core runs on.

After the core reset is released and the configuration has arrived, ``u_tag``
clears all tags in a sweep of 256 cycles that writes tag zero with state I in
one row of all eight tag SRAMs per cycle. Every port holds ready low until the
sweep has ended (the sequence and its timing are in :doc:`registers`,
Resets). The dirty bits, pseudo-LRU state and line buffers are cleared by the
reset itself.

Scan and clock gating
---------------------

Scan is full and mux-D, with SDFH flip-flops whose inverted output makes each
chain invert at every stage. Every level has eight chains of at most 1,000
flip-flops, each in one clock domain, and no chain ends on the first stage of
a synchronizer. The top's own eight chains are seven on ``clk`` and one on
``pclk``, so the block has 48 chains in all (``scan_in[47:0]``,
``scan_out[47:0]``), listed with the scan ports in :doc:`interface`. Scan
ports are declared in every level's RTL with the outputs tied low, and the
chains are stitched after placement.

Chains are shifted at 100 MHz with ``scan_en`` high. In ``shift`` both clocks
come from the tester at 10 ns and are timed together for setup, so the 4 ns
budget of ``scan_en`` holds at the ``pclk`` registers as well as at the
``clk`` registers. Its hold is checked at the registers of each clock with a
minimum delay of 0 referenced to that clock.

Clock gates are ASAP7 ICG cells behind the ``clock_gate`` wrapper, with the
test enable tied to ``scan_en``, so that every gated register shifts. They are
placed on every wide register group, which covers the reload and castout
buffers, the return queues, the store buffer and the bank's datapath stages.

Floorplan
---------

The outline is a rectangle taller than it is wide (1.55:1, see `Outlines and
utilization`_), so that the long west and east edges carry the load/store
unit's and L2's pins. The banks are stacked north to south, ``u_bank0`` at the
north, with their west edges on the west strip, where the top's ports, store
buffer, return queues and return OR sit. ``u_tag`` lies along the east side
of the column across its middle, so that fill and castout meet the east edge, and every bank's
grant, reload, castout-read and hit-way pins are one hop across the vertical
channel.

::

    north: APB
    +-------+------------------------+---+--------+
    |       | u_bank0                |   |        |
    | west  +------------------------+ v | u_tag  |
    | strip | u_bank1                | e |        |
    |       +------------------------+ r |        |  east: fill, castout
    |       | u_bank2                | t |        |
    |       +------------------------+   |        |
    |       | u_bank3                |   |        |
    +-------+------------------------+---+--------+
    south: scan

    west: clk, rst_n, load requests, load return, store, line events

Inside a bank, sub-bank 0 is the west half and sub-bank 1 the east half. Each
sub-bank is a 2 by 2 array of ``fakeram7_64x256`` facing a central channel
(the west column mirrored with pins east, the east column unmirrored with pins
west), in which the four ``fakeram7_64x21`` and the way select, ECC and merge
logic sit. Store data enters each half at its own edge, because only M6 runs
east-west over the SRAM columns. ``u_tag`` has its eight SRAMs in one column,
copy 0 to the north and copy 1 to the south, with the arbiter at mid-height.

Partitions route signals up to M6 and the top up to M7. M7 is vertical and
M8 carries power, so the top's east-west wiring runs only in the three
channels between the banks, and no top wire over a partition can reach that
partition's edge pins. The channels carry the requests to ``u_tag``, the
tag's replies, the line events, one copy of the store bus for the banks' east
edges and, in the final drop, the two forwarding buses in the north and middle
channels.

``u_tag`` drives one copy of the reload bus to each bank (``rl0_data`` to
``rl3_data`` with their poison bits) and takes each bank's castout-read bus on
its own inputs (``cr0_data`` to ``cr3_data``), ORing the four inside, since
each bank drives zero when idle. These pins, and the grant bits of each bank,
lie on ``u_tag``'s west edge level with the bank's own east pins, so every
such crossing is a straight hop of about 11 um across the vertical channel.
The vertical channel itself carries only the store bus copy, the lookup
results, the requests and replies on their way between the channels and
``u_tag``'s pins, and the clock. The reload copies and castout-read buses run
north-south inside ``u_tag`` instead, and its width is set by them (see
`Outlines and utilization`_). The coordinates are in :doc:`floorplan`.

Sizes and margins
-----------------

The figures below are derived from the targets of the Entresol-L1D
requirements and from the ASAP7 views. Timing figures of the SRAMs rest on
their only Liberty view, which is typical (0.7 V, 25 C), and are therefore
estimates at the slow corner.

Stage budgets
~~~~~~~~~~~~~

A cycle is 1,250 ps, of which 35 ps is setup uncertainty. A scan flip-flop
(SDFHx1, RVT, slow corner, 20 ps clock slew and 3 to 6 fF of load) takes about
100 ps from clock to output and needs about 40 ps of setup. The SRAMs take
218 ps from clock to output and need 50 ps of setup. Sign-off derates
instances with only a typical view by 10%, which makes the clock to output
240 ps. A path between two levels also carries the skew between their clock
trees, up to 100 ps.

============================ =================================== ========================
path                         arithmetic (ps)                     left for logic and wire
============================ =================================== ========================
register to register         1,250 - 35 - 100 - 40               1,075 ps
register to register across  1,250 - 35 - 100 - 40 - 100         975 ps
levels
register to SRAM             1,250 - 35 - 100 - 50               1,065 ps
SRAM to register             1,250 - 35 - 240 - 40               935 ps
============================ =================================== ========================

Each pipeline cycle falls into one of these classes. Cycles 1 (request
register to grant), 2 (grant to bank), 4 (hit way to way select) and 6 (bank
result to return register) cross levels and have 975 ps. Cycle 3 in ``u_tag``
and cycle 4 in the bank start at an SRAM and have 935 ps. Cycle 5 is inside
the bank and has 1,075 ps. The 5% on-chip-variation derate of sign-off takes
about another 50 ps from a full cycle of logic.

Port budgets
~~~~~~~~~~~~

External delays count from the mean clock arrival at the registers that take
or drive the port, so the clock insertion delay does not consume them. The
time left inside the block is the period less the external delay and the
uncertainty. For an input it ends at the setup of the port register, and for
an output it starts at that register's clock.

================== ======== ============================= ========== ==========
interface          external inside the block                input      output
================== ======== ============================= ========== ==========
load request       500      1,250 - 500 - 35 = 715        675        615
store write        440      1,250 - 440 - 35 = 775        735        675
load return        625      1,250 - 625 - 35 = 590        550        490
line event         625      590                           550        490
fill               680      1,250 - 680 - 35 = 535        495        435
castout            680      535                           495        435
APB (``pclk``)     4,000    10,000 - 4,000 - 35 = 5,965   5,925      5,865
every port in      4,000    5,965                         5,925      5,865
``shift``
================== ======== ============================= ========== ==========

All figures are in ps, and each interface has both directions because of its
ready or valid signal. The input column is what remains after 40 ps of setup,
and the output column what remains after 100 ps of clock to output. Every west
and north port has its register in the west strip next to its pin. The port
registers of one interface must sit within the sign-off port-skew window of
the mean clock arrival, so each interface hangs on one leaf group of the west
strip's clock tree.

Partition budgets
~~~~~~~~~~~~~~~~~

Fill and castout are registered inside ``u_tag`` at its east edge, because the
top has no east-west layer over ``u_tag``. The budgets of both levels count
from the mean clock arrival at their own registers, and the top's registers
are balanced to the partitions' latency (see `Clock insertion and skew`_), so
the 150 ps that the top's tree spends before ``u_tag``'s clock pin appears in
both references and cancels. What remains between the block pin and the tag
pin is the top's stub and the residual offset between the tag's registers and
the top's mean, for which 40 ps is held back. The tag's constraints therefore
carry 680 + 40 = 720 ps outside, and ``u_tag`` keeps 1,250 - 720 - 35 =
495 ps inside for fill and castout, ample for registers at the pins.

Every other signal between levels leaves a register of its source and ends at
a register or at the arbiter of its destination, so each crossing has one
period. The source keeps 250 ps for clock to output and the drive to its pin,
the top's wires get 400 ps, and the destination keeps the rest. The banks'
result buses end at the top's return registers, behind the OR of the four
banks in the west strip, so the top has 1,000 ps for that wire and logic.

The reload copies and the castout-read buses cross only the vertical channel.
Their top share is 50 ps for the hop, and ``u_tag`` takes the rest of what the
top would have had, because its reload register drives about 300 um of wire to
the pins of the farthest bank (:doc:`design_review`, R16b). The reload
register is held twice, one copy for banks 0 and 1 and one for banks 2 and 3,
so that each drives only half of the column. With a single register the copy
to bank 3 missed its budget by 313 ps at the partition's global route. The
sub-bank grants take the same split, since their pins also face the bank's
own across the vertical channel. With 215 ps, those of bank 0 missed by 63 ps
after routing. A reload copy
therefore leaves ``u_tag`` with 650 ps outside the partition (50 ps for the
hop and 600 ps in the bank), and a castout-read bus arrives 250 + 50 = 300 ps
after the clock, which leaves ``u_tag`` its wire to the OR and the capture
register.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - crossing
     - source (ps)
     - top (ps)
     - destination (ps)
   * - partition to partition (lookup results)
     - 1,250 - 1,000 - 35 = 215
     - 400
     - 1,250 - 650 - 35 = 565
   * - reload copy and sub-bank grants, ``u_tag`` to a bank
     - 1,250 - 650 - 35 = 565
     - 50
     - 565
   * - castout-read bus, a bank to ``u_tag``
     - 215
     - 50
     - 1,250 - 300 - 35 = 915
   * - partition to a register of the top
     - 215
     - 1,000, wire and logic up to the register
     -
   * - register of the top to a partition
     -
     - 650, clock to output and wire
     - 565

In the partitions' constraints an output therefore has an output delay of
1,000 ps and an input an input delay of 650 ps, except ``u_tag``'s reload
outputs (650 ps) and castout-read inputs (300 ps). Each level's own analysis
subtracts the 35 ps uncertainty, so the flat analysis has 35 ps to spare.
Each level's analysis also holds its own registers' spread about its mean
clock arrival, so what a crossing must still cover is the offset between the
two levels' means, which the top balances to within 50 ps (see `Clock
insertion and skew`_). The top's 400 ps cover it on an ordinary crossing. On
a hop the 50 ps and the 35 ps to spare cover it and the wire of about 11 um.
The hit way to the banks is the tightest ordinary crossing, because it fans
out to the way select of all eight sub-banks, and the bank's 565 ps covers
that buffer tree as well as the 4-to-1 select and the setup.

The top times a path into a partition through the setup check of the
partition's timing view, which holds the path's delays inside the partition
at their nominal values, while the flat analysis derates the data there late
and the clock early, by 5% each. The fill and castout inputs of ``u_tag``
hold back only the 40 ps stub, so the partition's layout closes them 36 ps
later, 5% of their 495 ps share and of the clock's insertion inside the
partition (about 230 ps). Every other partition input's budget holds the
top's wiring share or the hop, which its flat path does not use up: before
this margin, those paths kept 69.5 ps or more at ``u_tag`` and 9.8 ps or
more at the banks in the flat analysis, and the bank's layout missed setup
by 93 ps and did not route clean with 40 ps added to every input. Sign-off
times the partitions against the budgets above.

The block's own port budgets count from the register clock pin nearest the
mean clock arrival. In the flat analysis that pin lies inside ``u_tag``,
whose clock path there is derated early, while the top's layout and its
sign-off take one of the top's own registers. The flat analysis read a
store input's hold 12.6 ps worse than the top's sign-off, so the layouts of
both tops repair the hold of the core inputs with those inputs launched
13 ps early, and they keep 50 ps more setup at every partition input, for
the derate of the path inside the partition. Sign-off times the block
against its budgets as given.

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

The insertion delay from the ``clk`` pin to every register and SRAM must be at
most 595 ps, to balance with the load/store unit and L2. The top buffers
``clk`` from the west edge to one clock pin per partition in about 150 ps, and
each partition's own tree may take up to 420 ps. The sum of 570 ps leaves
25 ps for the difference between a partition's timing view and its routed
database. The top's own registers are balanced to the partitions' latency, so
that every register sees about 570 ps.

The flat skew limit of 100 ps is split as 50 ps inside each partition and
50 ps for the top's balancing of the partitions' mean latencies against each
other and against its own registers. Each partition reports its mean latency
in its timing view, and the top pads its branches to match.

Outlines and utilization
~~~~~~~~~~~~~~~~~~~~~~~~

Utilization is the standard-cell area (with taps, tree and repair buffers,
without fill and decap) over the core area less the SRAMs. The macro sizes are
taken from the ASAP7 LEF views.

=================== ================= ================
macro               size (um)         area (um2)
=================== ================= ================
``fakeram7_64x256`` 33.25 x 46.80     1,556.1
``fakeram7_64x21``  5.51 x 11.20      61.7
``fakeram7_256x34`` 8.93 x 42.00      375.1
=================== ================= ================

The plan sized each level as follows. A bank is two SRAMs tall (2 x 46.8 =
93.6 um), so with a row of margin at each edge it is about 100 um tall. Its
SRAMs take 8 x 1,556.1 + 8 x 61.7 = 12,942 um2. At 200 x 100 um the core has
20,000 um2, the free area is 7,058 um2, and 50% utilization admits 3,529 um2
of cells, which is 20,000 cells at an average of 0.176 um2. The four columns
of data SRAMs take 4 x 33.25 = 133 um of the width, leaving about 33 um for
each sub-bank's central channel.

``u_tag`` runs the height of the bank column, 4 x 100 + 3 x 12 = 436 um. Its
SRAM column is 8 x 42.0 = 336 um tall, leaving 100 um at mid-height for the
arbiter. At 25 um wide the core has 10,900 um2, the SRAMs take 8 x 375.1 =
3,001 um2, and the free area is 7,899 um2. At 53% with the final netlist that
admits 4,187 um2 of cells, or 23,500 cells at 0.178 um2. The base netlist of
20,000 cells fills about 45% of the same outline.

The block is 436 um tall plus its edge rows. A width of 272 um gives 1.6:1,
made of the west strip (about 35 um), the bank (200 um), the vertical channel
(12 um) and ``u_tag`` (25 um). The west strip then holds the top's 17,000
cells at well under half its area, which leaves room for the return OR's
wiring and the port buffers.

The outlines as laid out are below. Their derivation from the placed
netlists and the trial global routes is in :doc:`floorplan`.

============ ==================== ========================== =====================
level        planned (um)         laid out (um)              set by
============ ==================== ========================== =====================
``l1d_bank`` 200 x 100            195.426 x 100.440          cells at 50%
``l1d_tag``  25 x 436             49.464 x 345.060           area at 53% final,
                                                             north-south routing
``l1d``      272 x 436 (1.6:1)    300.078 x 463.860 (1.55:1) the partitions and
                                                             the west strip
============ ==================== ========================== =====================

The bank's core is sized for 50% from the routed cell area of its first
full layout (49.7% after routing). A band of 5.76 um between the two SRAM
rows, which carries the east-west crossing (see `Channels`_), and two rows
below the south SRAMs, which keep the router's wires clear of their pin
edges, make it 100.440 um tall.

``u_tag`` has the area that 53% with the final netlist gives, but not the
planned shape. The per-bank reload copies and castout-read buses (see
`Floorplan`_) run north-south inside it, and as a 39 um strip the height of
the column it did not route: its vertical tracks, M3 beside the SRAM column
and M5, fell short at every cut near the middle. As a rectangle 345.060 um
tall across the middle of the column it has about 31% more vertical tracks
a cut, and the pins of bank 0 and bank 3 beyond its ends leave through its
north and south edges to the top's wires. Its base netlist fills 43.0% of
the core after routing.

The top's width is the west strip (37.908 um), a bank, the vertical
channel, ``u_tag``, the rows for the east ports' buffers and the pin
margins, 300.078 um. Its height is the bank column's 434.160 um plus rows
of 13.770 um and pin margins of 1.080 um at the north and south, 463.860
um in all. The strip is wider than planned, for the four banks' result
buses that run north and south in it to the return registers and for the
final drop's forwarding buses, which join the return ORs there.

Channels
~~~~~~~~

The technology LEF gives M3 a pitch of 36 nm (vertical), M4 48 nm
(horizontal), M5 48 nm (vertical), M6 64 nm (horizontal) and M7 64 nm
(vertical). The channels between the banks are 10.728, 10.920 and 10.728 um
tall from north to south, and the vertical channel is 10.752 um wide, all
within the 12 um limit. An outer channel holds 10.728 / 0.064 = 167 tracks on
M6 and 10.728 / 0.048 = 223 on M4, 390 horizontal tracks in all, and the
middle channel 170 + 227 = 397.

================================================= ======== ========
nets crossing the bank column east-west            base     final
================================================= ======== ========
load requests (two ports, with ready)              86       86
store requests and grants                          47       47
lookup results, line events and their replies      60       60
status, injection and event pulses                 15       15
store data and byte enables for the east edges     288      288
forwarding buses (``fwd_valid``, ``fwd_data``)     0        514
total                                              496      1,010
================================================= ======== ========

The three channels hold 1,177 tracks, so the crossing uses 42% of them in the
base and 86% in the final drop. M6 alone (504 tracks) would not carry the
final drop, so the channels use M4 as well. The north and middle channels
each keep 257 tracks (66% and 65%) for one forwarding bus, and the base nets
use the south channel first (496 of the 663 tracks left, 75%). The south
channel's own pins on ``u_tag`` (line events, settings and scan) leave no
room for a third of the buses there.

North-south, the vertical channel carries the store bus copy for the banks'
east edges (288 nets), the lookup results, the requests, replies and line
events between the channels and their pins on ``u_tag``, and the clock, at
most about 500 nets at any height. Its 10.752 um hold 298 tracks on M3, 224
on M5 and 168 on M7, 690 in all. The reload copies (514 nets each with
poison), the castout-read buses (258 each) and the grants (26 per bank) only
cross it, each on a hop between pins at the same height.

Inside a bank, only M6 runs east-west over the SRAM columns, 93.6 / 0.064 =
1,462 tracks, of which every second pair of M6 straps takes 6%. The plan counted about 800
nets crossing a sub-bank's SRAMs (the other sub-bank's result, reload half and
castout data), 55% of those tracks. The bank's first trial global route put
about 1,200 nets across each of the two middle columns and used the gcells
over them at 100 to 103%, so the band of 5.76 um between the SRAM rows adds
M2, M4 and M6 tracks across the whole bank.

Static IR drop
~~~~~~~~~~~~~~

The limit is 2.5% of the supply on each rail. A cell inside a partition sees
the drop of the top's grid down to the partition's M6 pins plus the drop of
the partition's own grid, so the limit is divided as 1.75% for the top and
0.75% for each partition. At the typical corner's 0.7 V that is 12.25 mV and
5.25 mV. Partitions do not add to each other.

At full activity each ``fakeram7_64x256`` draws 2.0 mW, each
``fakeram7_64x21`` 0.3 mW and each ``fakeram7_256x34`` 0.6 mW. A bank's SRAMs
then draw 8 x 2.0 + 8 x 0.3 = 18.4 mW (26 mA at 0.7 V), the tag's
8 x 0.6 = 4.8 mW, and all 72 SRAMs 78.4 mW (112 mA), on top of the logic's
own power from the workload run.

Line buffers
~~~~~~~~~~~~

The reload buffer has three entries, because L2 may have three lines partly
sent. A reload entry holds 512 data bits, two poison bits, the 40-bit line
address, the state, two half-valid bits and the victim way, about 560
flip-flops. A castout entry holds about the same. The castout depth is
therefore the parameter that sizes ``u_tag``. It may be one to three, and it
was set at the first synthesis to the depth that came nearest the estimate of
20,000 cells. The counts of that synthesis are below.

============= ============ ===============
castout depth line buffers ``u_tag`` cells
============= ============ ===============
1             4            21,442
2             5            22,600
3             6            23,277
============= ============ ===============

The castout depth is therefore one, where the plan had expected two, and
``u_tag`` has four line buffers in all (three reload entries and one castout
entry), within the four to six that the requirements allow.

Three reload entries also cover the traffic. At 1.75 loads per cycle and a
miss rate of 5%, a line arrives every 11 cycles. An entry is held for about
25 cycles (two beats, lookup, evict handshake, castout reads and beats,
reload write, up to 16 cycles for the tag writes, and the fill notice), so on
average 0.09 x 25 = 2.2 entries are in use. The castout entry is held for
about six cycles, two reads and two beats, so even with every victim dirty it
is busy 0.09 x 6 = 0.5 of the time. A dirty victim that finds it busy waits
in its reload entry until it frees.

Return queue
~~~~~~~~~~~~

A port that counts N credits over a loop of L cycles can start at most N / L
loads per cycle. The credit is held from the request handshake to the return
handshake in the west strip, which is seven cycles without a conflict and
eight for a load that lost one arbitration. With eight entries a port keeps
one load per cycle in both cases. Six entries would allow 6 / 7 = 0.86 per
port, 1.71 for the cache, below the target.

Load throughput
~~~~~~~~~~~~~~~

Each port can start one load per cycle, the return queue does not limit it,
and each tag copy serves one port, so only sub-bank conflicts cost loads. With
two loads to random sub-banks every cycle, they meet with probability 1/8, and
one of them waits a cycle. The cache then serves 2 - 1/8 = 1.875 loads per
cycle. Other traffic that takes b sub-bank cycles per cycle (a full store 1, a
partial store 2, a reload 2, a castout line 2) costs each load about b / 8, so
throughput is about 1.875 - b / 4. The target of 1.75 holds while b stays at
0.5 or below, for example 0.3 full stores and 0.05 reloads per cycle.

Verification models
-------------------

The line-event, reload and castout protocol and the arbiter pipeline were
model-checked before the tag partition's RTL was written. The models, what
they leave out and what their writer had to decide are described in
:doc:`models`.
