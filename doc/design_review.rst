Design review
=============

The plan was reviewed before any design work, by reviewers who had no part in
writing it and worked only from the requirements and the plan. Each finding
below was shown with a concrete failing case and led to the change in the
plan that the specification now carries, except R14, which was kept. The
findings are those of the document "Entresol-L1D design review of the plan"
under the same numbers. Testbench runs are named by their ``+test=`` value,
and the Murphi models are described in :doc:`models`.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 32 28

   * - item
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Two lines of one set complete close together, and both victim lookups
       see the tags before either tag write, so both choose the same way and
       the second reload overwrites the first. A line held in two entries
       could also be installed twice.
     - high
     - A second entry of a set waits for its lookup until the first has
       written both tag copies. The presence check also compares the line
       addresses of the other complete entries.
     - message model (its counterexample kept as a test), test=fills
       (same-set fills and duplicates)
   * - R2
     - With L2 free to interleave, three entries can each hold half a line
       while L2 holds a fourth line's first beat, so the fill bus stops. After
       a core reset an orphan second beat could also hold an entry for ever.
     - high
     - The fill interface allows at most three partly sent lines, which fixes
       the reload depth at three. ``fill_last`` marks the second beat, and a
       last beat that matches no entry is accepted, dropped and counted.
     - test=fills (maximal interleaving, with the L2 model's check of open
       lines), test=core_reset (reset between the beats of a line)
   * - R3
     - A partial store re-encoded an uncorrectable word, and a line cast out
       poisoned came back from L2 clean, so bad data read as good. Injecting
       one bit per write could not make a double error.
     - high
     - Merges go into the corrected words, check-bit columns 18 and 19 are
       per-word poison bits, the fill bus carries ``fill_poison``, and
       injection flips one or two bits.
     - test=errors (double error, then a partial store, a castout and a
       poisoned fill, checked against the error log)
   * - R4
     - Disabling a way that holds a dirty line made the line miss, so a stale
       copy was fetched into another way and its stores were lost, or every
       refill was dropped as a duplicate. Disabling all four ways left no
       victim and stopped the fill bus.
     - high
     - Way disable acts on victim selection only, so lines in a disabled way
       still hit and stay. A write of 0xF is refused with ``apb_pslverr``.
     - test=way_disable (a way with dirty lines disabled under traffic, and a
       write of 0xF)
   * - R5
     - A core reset alone cleared the core's copy of way disable while the
       APB register kept its value, and an APB read of a core register during
       a long core reset waited for an acknowledge that never came.
     - high
     - The core-in-reset state is synchronized into ``pclk``, APB accesses to
       core registers then complete at once with ``apb_pslverr``, and the
       configuration is sent again after every ``rst_n`` release before any
       port raises ready.
     - test=core_reset, test=apb_reset (each reset alone in mid-traffic, APB
       traffic during the core reset, an access right after each reset)
   * - R6
     - ``scan_en`` held at a constant in both modes is never live, which
       sign-off rejects, and the 4 ns scan budget applied in ``func`` could
       not be met against 1.25 ns.
     - medium
     - ``scan_en`` is a live input timed at 4 ns in ``shift``. In ``func`` it
       is held at 0, and the scan ports carry false paths that equivalence
       with ``scan_en`` at 0 justifies. The scan budget applies in ``shift``
       only.
     - ``signoff run --early`` in both modes at every level, the whole
       sign-off runs of every level in both modes (``make signoff``, run
       ``l1d_balanced``), and the scan shift simulation
       through every chain of the routed top and its partitions
       (``make check-scan-l1d``)
   * - R7
     - A load granted one cycle before its line's reload write misses and
       returns after the fill notice, so the load/store unit either waits for
       ever or fetches the line again, and that fill is dropped.
     - high
     - The fill notice waits until every load granted before the reload write
       has returned. Hits on a victim after its evict notice are never used
       for stores.
     - test=notice (a load granted one cycle before the reload write, with
       and without return backpressure), message model
   * - R8
     - A reload to bank 2 and loads to banks 0 and 1 share no sub-bank, but
       the reload took both tag copies, so a load waited and hit throughput
       fell to about 1.6 loads per cycle at a 5% miss rate.
     - medium
     - Tag writes and victim lookups use idle tag cycles and are forced after
       16 cycles. The compare stage takes a reload entry's tag for its set and
       way until both copies hold it.
     - pipeline model, test=reload_hits (hits on banks 0 and 1 during a fill
       stream to banks 2 and 3)
   * - R9
     - Partial stores into one half-line drained at one per three cycles, and
       a load to another row of the sub-bank waited while the SRAM was idle.
     - medium
     - The sub-bank is busy in the read and write cycles only, and in the
       cycle between them it takes requests for other rows.
     - test=stores (partial-store streams mixed with loads to other rows of
       the same sub-bank)
   * - R10
     - Credits counted from the grant in ``u_tag`` to the return in the west
       strip held each port to six loads per seven to nine cycles, at most
       1.71 loads per cycle for the cache.
     - medium
     - Eight return-queue entries per port, with the count kept in the west
       strip between the request and return handshakes. The top grows by
       about 7,000 cells.
     - test=workload (``FIGURE loads_per_cycle``, at least 1.75),
       test=backpressure (``ldN_ret_ready`` low in bursts, the eight-load
       limit)
   * - R11
     - At the foot of the copy-0 SRAM stack about 930 vertical nets of the
       reload and castout buses met about 650 tracks inside the 25 um wide
       ``u_tag``.
     - high
     - The reload bus and the ORed castout data are M7 trunks of the top over
       the east side of the bank column and in the vertical channel, with one
       set of ``u_tag`` pins at mid-height.
     - superseded by R16, which gives each bank its own reload and
       castout-read hop across the vertical channel; the routed top of run
       ``l1d_balanced`` (global route within free tracks, no router fault) and
       the channel-width check (10.920 um at most)
   * - R12
     - Two 256-bit forwarding buses in the final drop added 516 nets to the
       nets crossing the bank column, more than the three 12 um channels
       carry, after the pins were frozen.
     - high
     - One forwarding bus for both ports, granted by the arbiter, in the
       middle channel, with its ``u_tag`` pins and its tracks reserved in the
       base.
     - the routed base top of run ``l1d_balanced``, whose global route keeps
       257 tracks free in the north and middle channels
       (``flow/l1d/fastroute.tcl``) and has no horizontal gcell edge over
       that capacity in either channel; the final top's route is still to
       come
   * - R13
     - About 1,080 nets crossed a bank east to west over 66.5 um of SRAM,
       where only M6 runs, about 89% of its 1,462 tracks after stock straps.
     - medium
     - Store data enters each half at its own edge, which leaves about 800
       crossing nets, and no M6 straps run over the SRAM columns. The bank's
       first global route confirms it, or the floorplan is redesigned.
     - the bank's trial global route (overflow and M6 use over the SRAM
       columns, run record under ``runs/``), and the routed bank of run
       ``l1d_balanced`` (no router fault, whole sign-off run passed)
   * - R14
     - The size check passes up to 1.5 times the locked cell count, which is
       twice the estimate, so a bank of 60,000 cells would pass but could not
       be placed.
     - medium
     - Not changed. The locked count is a ceiling that covers the spread of
       synthesis settings, the project's own cell report holds each level to
       its estimate, and the castout depth is set against the estimate.
     - the cell-count report at the first synthesis and at every later one
   * - R15
     - ``u_tag`` fills the east edge and the top has no east-west layer over
       it, so fill and castout could not be registered in the top, and
       ``u_tag`` had no budget for them.
     - medium
     - Fill and castout are registered inside ``u_tag`` at its east edge, and
       its constraints carry the top's budgets for them, as derived in
       :doc:`spec` (Partition budgets).
     - ``u_tag``'s whole sign-off run (run ``l1d_balanced``, setup met,
       hold 0.98 ps short at the ``fill_last`` input), and the top's port
       budgets in its whole sign-off run (same run, setup and hold met at
       every mode and corner)

Changes after the first layout
------------------------------

The first global route of the top changed the plan once, and the change was
reviewed the same way, from the requirements, the plan and the change alone.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 32 28

   * - item
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R16
     - The top's first global route overflowed along the vertical channel
       (total overflow 274,326, peak 1,426%): about 770 reload and
       castout-read trunks can't fit a channel of at most 12 um (about 700
       vertical tracks on M3, M5 and M7), and M7 trunks over the bank column
       can't reach the banks' edge pins, because the partitions block M1 to
       M6 and the only horizontal layer above them carries power.
     - high
     - ``u_tag`` drives one copy of the reload bus to each bank and takes each
       bank's castout-read bus on its own inputs, from pins on its west edge
       facing that bank, and ORs the four inside. Every such crossing is then
       a hop of about 11 um across the vertical channel.
     - the top's global route (run record under ``runs/``), all bench runs
   * - R16a
     - Review of R16: inside ``u_tag`` (36.3 um wide) the cut at the north
       end of bank 1's span carries bank 0's reload copy, its castout-read
       bus, its grants and the requests, about 1,080 nets, on top of the
       partition's own wiring, against about 1,100 usable vertical tracks on
       M3 and M5.
     - high
     - The partition's width is set by its trial global route with the new
       pins (the reviewer's estimate was 51 to 57 um): 58.32 um, overflow 96,
       with the request pins moved beside the middle. The top's aspect ratio
       becomes 1.54:1, and the partition's utilization 24.8%, both open.
     - ``u_tag``'s trial global route (run record under ``runs/``)
   * - R16b
     - Review of R16: the reload copy to the farthest bank has about 300 um
       of wire inside ``u_tag``, which does not fit the 250 ps that the
       partition budgets left a source.
     - medium
     - The top's share of those crossings moves into ``u_tag``: the reload
       copies leave 650 ps outside the partition (50 ps for the hop), and the
       castout-read inputs arrive 300 ps after the clock.
     - ``u_tag``'s timing run
   * - R16c
     - Review of R16: the forwarding pins of the final drop fill 258 of 269
       slots in their 14.8 um of ``u_tag``'s west edge, and the reload pins of
       banks 1 and 2 would crowd them from both sides.
     - low
     - The reload pins of banks 1 and 2 keep at least 2.2 um clear of the
       forwarding pins, settled in the base because pins freeze for the final
       drop.
     - the floorplan check of ``u_tag``
   * - R16d
     - Review of R16: the width derivation of ``u_tag`` left out the drivers
       of the four reload copies, their repeaters and the OR of the
       castout-read buses, about 150 to 720 um2, which raises the base
       utilization by up to 6.7 points.
     - low
     - Counted when the width is set from the trial global route.
     - the utilization report of ``u_tag``

Second review
-------------

A second reading of the plan against the requirements, with nothing run,
gave the cases below under their own numbers. Each is now shown by a
directed bench run, named in the last column.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 32 28

   * - item
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - C1
     - A dirty victim waits in the castout buffer while L2 holds
       ``co_ready`` low. If the reload write replaced it meanwhile, a load
       would miss, the load/store unit would fetch the line again, and L2,
       which can't tell a clean victim from a pending castout, would send
       the data from before the stores.
     - high
     - Already in the specification: the reload write over a dirty victim
       waits until L2 has taken both castout beats, and the victim hits until
       then. The interface now also states that the load/store unit requests
       an evicted line only after a load of it has returned a miss.
     - test=castout_wait
   * - C2
     - A load accepted while an older store to its half-line waits behind a
       blocked store in the queue could be granted before that store, since
       the plan orders requests only by grant.
     - high
     - Already in the design: the top holds a load in its port until every
       store to its half-line accepted at the same edge or earlier has been
       granted, wherever that store waits.
     - test=store_order
   * - C3
     - A line held in state S could never gain write permission, because the
       fill that L2 sends to upgrade it was dropped as a duplicate.
     - high
     - A fill in state E or M of a line held in state S writes the new state
       into both tag copies, keeps the line's data, dirty bit and way, and is
       followed by a fill notice (specification, State upgrade).
     - test=upgrade, and random upgrades in test=backpressure; message
       model
   * - C4
     - One forwarding bus for both load ports makes two forwarded loads in
       one cycle return one after the other, a loss that the requirements
       allow only for the same sub-bank, and a second bus could not be added
       after the outlines and channels freeze.
     - medium
     - One forwarding bus per load port, not arbitrated. The base reserves
       both buses' pins on ``u_tag`` (``fwd_data[1:0][255:0]``) and their
       tracks, port 0's in the north channel and port 1's in the middle
       one. The forwarding logic itself
       belongs to the final drop and its test plan.
     - not built in the base; the final drop's test plan (specification,
       Fill forwarding)
   * - C5
     - The poison bits lay outside the SEC-DED code, so one upset of a poison
       bit either lost a good word or returned a poisoned word as good.
     - high
     - Each poison bit is protected bit 128 of its word's code, with the
       column 0x0da, and error injection reaches it at codeword bits 274 and
       275 (:doc:`ecc`).
     - test=poison_code
