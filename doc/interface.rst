Entresol-L1D interface
======================

This document specifies what is seen at the ports and registers of the
Entresol-L1D top level ``l1d``, fully enough to verify the block from its
pins. Every port except APB and scan is synchronous to the rising edge of
``clk``. The APB port is synchronous to ``pclk``, which is asynchronous to
``clk``. How the cache works inside is described in :doc:`spec`.

Transfers
---------

Every interface except APB and scan is valid/ready. A transfer takes place at
each rising edge of ``clk`` at which both ``valid`` and ``ready`` are high.
The sender must not wait for ``ready`` before raising ``valid``, and once
``valid`` is high it must hold ``valid`` and the payload unchanged until the
transfer. The receiver may raise and lower ``ready`` at any time, with or
without ``valid``. The only exception is a reset of the sender's or the
receiver's domain, which abandons a pending transfer (see `Resets in
mid-transfer`_).

No port of the cache transfers while the logic behind it is in reset. Ready
and valid outputs are low during ``rst_n`` and until the tag clear sweep has
ended, and ``apb_pready`` is low during ``presetn``.

Ports
-----

Widths are in bits. The budget is the external delay in ps, counted from the
mean clock arrival at the block's port registers, and applies to inputs and
outputs of the interface alike, in mode ``func``. In mode ``shift`` every port
has 4,000 ps at a period of 10 ns. How much of each period is left inside the
block is derived in :doc:`spec`.

Clock and reset (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

============ ==== ===== =============================================== ======
port         dir  width meaning                                         budget
============ ==== ===== =============================================== ======
``clk``      in   1     core clock, 1,250 ps                            clock
``rst_n``    in   1     core reset, active low, asserted asynchronously asynch
============ ==== ===== =============================================== ======

Load request, ports 0 and 1 (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================== ==== ===== ========================================== ======
port               dir  width meaning                                    budget
================== ==== ===== ========================================== ======
``ldN_req_valid``  in   1     a load request is presented                500
``ldN_req_ready``  out  1     the port takes a request at this edge      500
``ldN_req_addr``   in   41    bits 45:5 of the aligned 32-byte half-line 500
================== ==== ===== ========================================== ======

Load return, ports 0 and 1 (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================== ==== ===== ========================================== ======
port               dir  width meaning                                    budget
================== ==== ===== ========================================== ======
``ldN_ret_valid``  out  1     a return is presented                      625
``ldN_ret_ready``  in   1     the load/store unit takes it at this edge  625
``ldN_ret_data``   out  256   the half-line, byte *i* in bits 8i+7:8i,   625
                              zero on a miss
``ldN_ret_hit``    out  1     the half-line was found                    625
``ldN_ret_way``    out  2     way of the hit, zero on a miss             625
``ldN_ret_state``  out  2     state of the line (0 I, 1 S, 2 E, 3 M),    625
                              zero on a miss
``ldN_ret_err``    out  1     the data holds an uncorrectable word       625
================== ==== ===== ========================================== ======

Store write (west edge)
~~~~~~~~~~~~~~~~~~~~~~~

============ ==== ===== ================================================ ======
port         dir  width meaning                                          budget
============ ==== ===== ================================================ ======
``st_valid`` in   1     a store is presented                             440
``st_ready`` out  1     the port takes a store at this edge              440
``st_addr``  in   41    bits 45:5 of the half-line                       440
``st_way``   in   2     way that holds the line, from an earlier return  440
``st_be``    in   32    byte enables, bit *i* for byte *i*               440
``st_data``  in   256   data, byte *i* in bits 8i+7:8i                   440
============ ==== ===== ================================================ ======

Line event (west edge)
~~~~~~~~~~~~~~~~~~~~~~

============ ==== ===== ================================================ ======
port         dir  width meaning                                          budget
============ ==== ===== ================================================ ======
``ln_valid`` out  1     a line event is presented                        625
``ln_ready`` in   1     the load/store unit takes it at this edge        625
``ln_kind``  out  1     0 evict notice, 1 fill notice                    625
``ln_addr``  out  40    bits 45:6 of the line                            625
``ln_way``   out  2     way of the line                                  625
============ ==== ===== ================================================ ======

Fill (east edge)
~~~~~~~~~~~~~~~~

=============== ==== ===== ============================================= ======
port            dir  width meaning                                       budget
=============== ==== ===== ============================================= ======
``fill_valid``  in   1     a fill beat is presented                      680
``fill_ready``  out  1     the cache takes a beat at this edge           680
``fill_addr``   in   40    bits 45:6 of the line                         680
``fill_half``   in   1     half-line carried by this beat                680
``fill_last``   in   1     second beat of the line                       680
``fill_state``  in   2     state of the line (1 S, 2 E, 3 M)             680
``fill_poison`` in   1     the beat's data is uncorrectable              680
``fill_data``   in   256   data of the half-line                         680
=============== ==== ===== ============================================= ======

Castout (east edge)
~~~~~~~~~~~~~~~~~~~

=============== ==== ===== ============================================= ======
port            dir  width meaning                                       budget
=============== ==== ===== ============================================= ======
``co_valid``    out  1     a castout beat is presented                   680
``co_ready``    in   1     L2 takes the beat at this edge                680
``co_addr``     out  40    bits 45:6 of the line                         680
``co_half``     out  1     half-line carried by this beat                680
``co_poison``   out  1     the beat holds an uncorrectable word          680
``co_data``     out  256   corrected data of the half-line               680
=============== ==== ===== ============================================= ======

APB (north edge)
~~~~~~~~~~~~~~~~

================ ==== ===== ============================================ ======
port             dir  width meaning                                      budget
================ ==== ===== ============================================ ======
``pclk``         in   1     APB clock, 10 ns                             clock
``presetn``      in   1     APB reset, active low, asserted              asynch
                            asynchronously
``apb_psel``     in   1     select                                       4,000
``apb_penable``  in   1     access phase                                 4,000
``apb_pwrite``   in   1     write                                        4,000
``apb_paddr``    in   12    byte address, bits 1:0 ignored               4,000
``apb_pwdata``   in   32    write data                                   4,000
``apb_prdata``   out  32    read data                                    4,000
``apb_pready``   out  1     the access completes at this edge            4,000
``apb_pslverr``  out  1     the access is refused                        4,000
================ ==== ===== ============================================ ======

Scan (south edge)
~~~~~~~~~~~~~~~~~

=============== ==== ===== ============================================= ======
port            dir  width meaning                                       budget
=============== ==== ===== ============================================= ======
``scan_en``     in   1     shift enable, held at 0 in ``func``           4,000
``scan_in``     in   48    chain inputs                                  4,000
``scan_out``    out  48    chain outputs                                 4,000
=============== ==== ===== ============================================= ======

The scan budgets apply in ``shift``. In ``func`` the scan inputs and outputs
are not timed, because ``scan_en`` is 0. Each chain runs in one clock domain.

======== ================================ ========
chains   registers                        clock
======== ================================ ========
0 to 7   ``u_bank0``                      ``clk``
8 to 15  ``u_bank1``                      ``clk``
16 to 23 ``u_bank2``                      ``clk``
24 to 31 ``u_bank3``                      ``clk``
32 to 39 ``u_tag``                        ``clk``
40 to 46 the top's own ``clk`` registers  ``clk``
47       the top's own ``pclk`` registers ``pclk``
======== ================================ ========

The budgets of ``scan_in[47]`` and ``scan_out[47]`` count from ``pclk``, and
those of ``scan_en`` and the other scan ports from ``clk``. The release of
``rst_n`` and ``presetn`` is bounded to one core period by their synchronizers
and is not timed to a clock.

Loads
-----

A load names an aligned 32-byte half-line. Each port takes at most one load
per cycle, and only while fewer than eight of its loads are between their
request and return handshakes. Returns come back on the same port in request
order.

With no conflict and ``ldN_ret_ready`` high, the return is presented so that
its handshake comes exactly seven cycles after the request handshake. A load
that loses arbitration to an older or higher-ranked request returns one cycle
later for each cycle lost. A return that the load/store unit does not take
waits in the port's queue, and later returns wait behind it.
``ldN_ret_ready`` must not wait for a fill beat or a line event, because a
fill notice, and the reload entry that it frees, wait for the returns of
earlier loads.

A hit returns the half-line with ``ldN_ret_hit`` high and the way and state
of the line. Single-bit errors are corrected in the returned data and are not
reported on the port. ``ldN_ret_err`` is high when either 128-bit word of the
half-line is uncorrectable or poisoned. A miss returns ``ldN_ret_hit`` low,
zero data and zero way and state, and ``ldN_ret_err`` low. The load/store unit
fetches the line from L2 and retries the load after the line's fill notice.

The state is the one held in the tags. Stores do not change it, so a line
that the cache has written with stores still returns state E until it is
replaced. A store is allowed only to a line that returned state E or M.

In the final drop a load that misses the tags is forwarded when its
half-line's beat was accepted at least one edge before the load's grant and
the line's reload write is granted after it (specification, Forwarding
window). It returns the data with ``ldN_ret_hit`` high, ``ldN_ret_state`` 0
and ``ldN_ret_way`` 0, within the same seven cycles. The load/store unit must
never use a return with state 0 for a store. A half whose beat came with
``fill_poison`` is not forwarded, and an error injection taken by the reload
write does not reach a forwarded load. In the base revision such a load
returns a miss.

Stores
------

A store writes the enabled bytes of one half-line into the way given by
``st_way``, without a tag check. The way must come from a load return of the
same line that showed state E or M, and the line must not have been the
subject of an evict notice that the load/store unit has since accepted. A
return that comes after the load/store unit has accepted the line's evict
notice and before the line's next fill notice still hits the old line, but
gives no way for a store. The cache checks none of this. A store with every
byte enabled replaces the half-line. Any other store is merged with the
half-line's present contents. A store with no byte enabled leaves the data
unchanged. Every store sets the line's dirty bit, so the line is cast out when
it is replaced.

Stores are written in the order of their handshakes. A load returns data
that includes every store to its half-line whose handshake came at the same
edge as the load's request handshake or earlier, whichever load port it uses.
Such a load waits in its port until those stores have won arbitration, and it
enters arbitration two cycles after the last of them at the earliest. A load
accepted at the same edge as a store to its half-line therefore returns no
earlier than nine cycles after its request handshake. A load accepted before
a store's handshake returns the half-line with or without that store. Loads
and stores to different half-lines are unordered.

The load/store unit can count a store as visible to loads from its
handshake on, and needs to forward store data only to loads that it sends
before the handshake of the store that they depend on.

Line events
-----------

The cache presents one line event at a time. An evict notice (``ln_kind`` 0)
names a valid line that the cache is about to replace, with its way. A fill
notice (``ln_kind`` 1) names a line that the cache has just installed, with
its way.

For each line that L2 delivers and the cache does not drop, the order is:

#. evict notice of the victim, if the chosen way holds a valid line,
#. castout of the victim on the castout port, if it is dirty or in state M,
#. fill notice of the new line.

The load/store unit accepts an evict notice once it will send no more stores
to that line. Every store accepted at or before that handshake is written
before the victim is read, so the castout contains it. Loads to the victim
keep hitting after the notice and return its data, until the new line is
written. The new line is written only after L2 has taken both castout beats,
so the castout is always complete before the fill notice.

A fill notice is presented only after every load that could have missed the
line has returned. No miss of a line is therefore returned after that line's
fill notice. A load accepted after the fill notice hits, unless the line has
been replaced again. The load/store unit must accept line events without
waiting for any other port of the cache, except that it may hold an evict
notice until a store to that line that it is already presenting has been
accepted. ``st_ready`` does not wait for a line event.

The load/store unit keeps at most one request to L2 outstanding for a line,
and requests a line again only after the fill notice that answers the
earlier request. Two copies of one line in the fill port would otherwise
both be installed if the first were evicted between them, and the second,
sent by L2 before it took the castout, would hold stale data.

The load/store unit requests a line that it has seen evicted only after a
load of that line has returned a miss. The miss comes after the new line is
written, and so after L2 has taken the castout of a dirty victim, which L2
orders ahead of the new request (see `Castout`_). A line held in state S
gets write permission by a request to L2, which answers with a fill of the
same line in state E or M. That fill is a state upgrade (see `Where requests
meet`_), and its fill notice tells the load/store unit that a load of the
line now returns the new state and a way for stores.

Fill
----

L2 delivers a line as two beats of 256 bits, one for each half, in either
order. Both beats carry the line address, the state and their own poison
bit. The beat with ``fill_last`` high is the second. ``fill_state`` must be
the same on both beats and must not be 0. Beats of different lines may
interleave, but at most three lines may be partly sent at any time. With three
lines open, L2 must send no first beat until one of them has had its last
beat accepted. L2 must not make a last beat wait for
anything other than ``fill_ready``.

The cache may hold ``fill_ready`` low for any beat, for instance while every
reload entry is busy (the rule is in :doc:`spec`, Fill beats), and it accepts
every beat within a bounded time as long as L2 keeps these rules and the
castout and line-event ports are served. A beat with ``fill_poison`` high is
written with both of its words poisoned, so that loads return it with
``ldN_ret_err`` high.

Castout
-------

A dirty line leaves as two beats, half 0 and then half 1, with no beat of
another line between them. Both carry the line address. The data is
corrected, and ``co_poison`` is high on a beat that holds an uncorrectable or
poisoned word. L2 must not make ``co_ready`` depend on the fill port, because
the reload write over a dirty victim waits until L2 has taken both of its
castout beats. L2 must also order a castout that it has taken ahead of any
later fill of the same line, so that a line fetched again after its castout
returns the castout's data.

Where requests meet
-------------------

The table gives the outcome wherever two requests meet on one address, line,
set or sub-bank, or states that the order is free. Lost cycles add to the
latency of the loser only.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - load accepted at the same edge as a store to the same half-line, or
       later
     - the load returns the data with the store, and may wait for the store
       in its port
   * - load accepted before a store to the same half-line
     - order free, so the load returns the data before or after the store
   * - load and store to different half-lines
     - order free
   * - two stores to the same half-line
     - written in handshake order, a partial store merging into the result of
       the one before
   * - two loads to one sub-bank at the same edge
     - load 0 first and load 1 one cycle later, both with correct data, unless
       load 1 is older after losing an earlier cycle
   * - two loads to the same half-line on both ports
     - both return the same data unless a store is written between their
       reads
   * - load or store and a reload write to one sub-bank
     - the reload write first at equal age, the other one cycle later
   * - store and castout read to one sub-bank
     - the castout read first at equal age, and stores to the victim line
       are all written before its castout read
   * - partial store and a load to another row of the same sub-bank
     - the load may use the cycle between the store's read and write
   * - load to a line that is being filled
     - a miss until the new line is written and a hit after it, or in the
       final drop a forwarded hit once its half has arrived
   * - load to a victim after its evict notice
     - a hit with the victim's data until the new line is written, a miss
       after. A hit that returns before the line's next fill notice gives no
       way for a store
   * - store to a victim after its evict notice was accepted
     - not allowed, because the data may be lost or land in the new line
   * - fill in state E or M of a line held in state S
     - a state upgrade: the line keeps its way, data and dirty bit, takes the
       fill's state, and a fill notice with its way follows. No evict notice
       and no castout
   * - any other fill of a line already in the cache
     - both beats accepted, the line dropped and counted in FILL_DROPPED, no
       line event, the cache unchanged
   * - two fills of the same line, which the load/store unit's single
       request per line excludes
     - the copy completed first is installed, and the later one is dropped
       and counted in FILL_DROPPED while the line is still in the cache at
       its lookup, and installed again otherwise
   * - two fills to one set
     - the second waits for its victim lookup until the fill notice of the
       first has been taken, so they take different ways
   * - last fill beat that matches no open line
     - accepted, dropped and counted in FILL_ORPHAN
   * - fill of a line whose castout L2 has not yet taken
     - installed as a new line. Its victim lookup waits until the line that
       replaces it has had its fill notice taken, which comes after L2 has
       taken the castout
   * - APB write of way disable during a fill
     - the victim may be chosen with the old or the new setting, and a line
       placed in a newly disabled way stays and hits
   * - APB write of 0xF to way disable
     - refused with ``apb_pslverr``, no change
   * - error injection armed while stores and reloads are in flight
     - the first store or reload write granted after the arm reaches the core
       takes it
   * - ``ldN_ret_ready`` low while the line of a waiting return is replaced
     - the return keeps the data that was read, and the fill notice of the new
       line waits for it

Resets in mid-transfer
~~~~~~~~~~~~~~~~~~~~~~

A core reset abandons every transfer on the load, store, line-event, fill and
castout ports. Loads accepted before it never return, and stores not yet
written are lost. An evict notice that was presented is withdrawn. A line of
which L2 had sent one beat is never installed, and its last beat, when it
comes, is an orphan. A castout of which one beat was taken is not completed,
so L2 must drop a half-received castout of this cache when ``rst_n`` is
asserted. The load/store unit and store queue are expected to be reset with
the cache.

At a core reset L2 must also withdraw a first beat that it is presenting and
cancel every line that was requested before the reset and of which it has not
sent a beat. It may finish the lines that it had started, whose last beats
the cache accepts and drops. Otherwise the load/store unit, reset too, can
miss such a line before its reload write and request it again, and the second
copy, read from L2 before the first was modified and cast out, is then
installed over the newer data.

An APB reset abandons the APB access in progress. An access in the first
cycle after either reset ends waits for the port's ready and is then served
normally. The behaviour of the registers during and after each reset is given
under Resets below.

Errors
------

The data and check bits use a SEC-DED code per 128-bit word, defined in
:doc:`ecc`, with a poison bit per word. The outcomes at the ports are these:

================================= ==============================================
event                             outcome
================================= ==============================================
single-bit error read by a load   corrected data, ``ldN_ret_err`` low, counted
                                  in CE_COUNT, logged in CE_LOG if first
double-bit error or poisoned word ``ldN_ret_err`` high, counted in UE_COUNT,
read by a load                    logged in UE_LOG if first
partial store into a half-line    the enabled bytes merged, and the
with an uncorrectable word        uncorrectable word written back poisoned,
                                  even when the store enables all its bytes
castout of an uncorrectable word  ``co_poison`` high on that beat
fill beat with ``fill_poison``    both words of that half written poisoned
================================= ==============================================

Loads do not write corrected data back, and a partial store writes its
half-line back corrected. Only a full store or a reload writes a word afresh
and clears its poison bit.

Latency and throughput
----------------------

The load latency is at most seven cycles from request handshake to return
handshake with no conflict and ``ldN_ret_ready`` high. On random aligned
addresses that hit, the cache sustains at least 1.75 loads per cycle over
both ports. The testbench prints the measured figures as
``FIGURE load_latency_cycles N`` and ``FIGURE loads_per_cycle X``.

Registers
---------

.. include:: registers.rst
   :start-line: 2
