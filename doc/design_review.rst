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

Narrow tag partition
--------------------

The tag partition's die-area goal (16,200 to 17,250 um2) allows a
full-height strip at most 39.7 um wide. The change under review narrowed
the partition to 39.312 x 434.160 um (core 2.160 0.270 37.152 433.890),
ORed the castout-read buses of banks 0 and 1 and of banks 2 and 3 in two
kept modules (``l1d_tag_read_pair``) beside the inner bank's pins, widened
the data bank to 195.426 x 100.440 um, and took the top to 289.926 x
463.860 um (1.600) with a west strip of 37.908 um. The final drop was to be
laid out in the same outline. The change was reviewed against the
requirements, the plan, the run records and the trial layout at 39.312 um,
with the cases below. Positions are in the tag partition's coordinates. A
cut count is the number of placed nets whose bounding box spans a
horizontal line, and the tracks of a cut are the router's M3 and M5
resources after its reserve, averaged over the height (about 1,200 at
39.312 um and 1,848 at 58.320 um).

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 32 28

   * - item
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - N1
     - At 39.312 um the partition can't be routed, even with the base
       netlist and the read pairs. At the trial's placement 1,778 nets
       cross the cut at y = 250 and 1,245 the cut at y = 318, against about
       1,200 tracks. The global route is still 112,594 tracks over after
       ten passes and falls by under 1% a pass, with M3 at 89% and M5 at
       85%. The router finds 59% of the die over what detailed routing can
       fill (156% at x = 27.4, y = 264.5, the foot of copy 0's way 0).
       After the clock tree it stops, because 3,060 nets must cross the
       area from y = 116.8 to 264.5, which has 2,330 tracks. At 58.320 um
       the worst cut held 1,814 nets (98%), and that layout routed. With
       the compare and the line buffers in the middle, about 920 nets cross
       the cut at y = 318 in any placement (bank 0's reload copy 514, its
       castout-read bus 256, its grants 26 and copy 0's upper tag SRAMs
       124), which is 77% of the tracks at 39.312 um before any other
       wire.
     - high
     - The outline is not narrowed. The partition keeps at least 58.320 um
       until a trial of the final netlist (N2) shows a narrower width that
       routes. The die-area goal and the utilization target stay pending
       with these figures and their cause. No floorplan of the present
       interfaces reaches the goal. A reload written one sub-bank at a time
       from a 256-bit copy per bank halves the reload nets at each bank,
       but it changes the arbiter, the bank and the protocol models, and
       it still leaves about 51 um for the final netlist.
     - the trial global route at 39.312 um, repeated on its placement with
       the flow's layer settings, against the same route on the placement
       of the routed 58.320 um layout (1,220 tracks over on 1,168 gcell
       edges, all with free tracks)
   * - N2
     - The final drop's bus of port 0 runs from the reload entries in the
       middle (y about 217) to its pins at the north channel (y = 320.9 to
       335.7), so its 257 nets cross every cut in between, where the
       partition is already fullest. At 39.312 um the cut at y = 250 would
       carry about 2,035 nets (169% of its tracks), and even an ideal
       placement fills 98% of the cut at y = 318. At 58.320 um the cut at
       y = 290 goes from 1,552 to about 1,809 nets, 98% of 1,848, as full
       as the base layout's worst cut, with no margin. The bus has no other
       way. The vertical channel already carries about 500 nets on its 690
       tracks, and the top reaches M7 over the partition only through the
       168 M7 tracks of that channel. The pairs give no relief above bank
       1's castout-read pins (y = 262).
     - high
     - Before outlines and pins freeze, the final netlist, or a stand-in
       with a 3:1 half-line select per port from the reload entries and the
       output registers of both buses, is placed and routed globally at
       58.320 um and one step wider. The base takes the narrowest width at
       which the final leaves only scattered overflow, as the requirements
       ask for a partition sized for the final netlist.
     - the final netlist's trial route (to come)
   * - N3
     - The forwarding outputs carry the output delay of an ordinary
       crossing (1,000 ps), which leaves 215 ps inside the partition, but
       port 0's pins lie about 60 to 165 um from the reload entries. Bank
       0's grants missed the same 215 ps by 63 ps, and at 39.312 um they
       miss their present 565 ps by up to 80 ps at global route.
     - medium
     - Each forwarding bus is registered beside its own pins in cycle 5, so
       the select from the entries has a whole cycle to cross and the
       215 ps cover only the output buffer. Port 0's 257 registers take
       about 94 um2 beside the north channel pins, which the trial of N2
       includes.
     - the final netlist's timing at global route (to come)
   * - N4
     - The top's west strip has no trial with the final drop. Port 0's bus
       enters the strip at the north channel and runs about 110 um south to
       the return registers at mid-height. On the base top's placement
       1,225 nets cross the strip 48 um above its middle, against about
       1,600 tracks of M3, M5 and M7 after the reserves at 33.480 um
       (estimated from the pitches and straps). The final adds 257 there,
       about 92% of the tracks at 33.480 um and 81% at 37.908 um. The base
       top keeps the buses' tracks free in the channels only.
     - medium
     - The base top's global route also keeps 257 vertical tracks free in
       the strip between the north channel and the return registers, and
       the strip's width is taken from the final top's trial route rather
       than from the aspect ratio alone.
     - the final top's trial route (to come), with R12
   * - N5
     - The top's outline follows the tag partition's width. With the
       partition at 58.320 um (N1), the strip of 37.908 um and the bank of
       195.426 um give 308.934 x 463.860 um, 1.501, at the edge of the
       outline check's 1.5. A bank of 196.560 um (N9) gives 1.496, which
       fails it.
     - medium
     - The height grows instead of the strip narrowing. North and south
       margins of 22.140 um (82 rows) give 480.600 um and 1.550 with the
       strip of 37.908 um, the bank of 196.560 um and the partition of
       58.320 um, for about 5,200 um2 more of the top's rows. A ratio of 1.6
       needs margins of 29.970 um (496.260 um).
     - the top's outline check
   * - N6
     - The column of tag SRAMs blocks 248 M3 tracks (8.93 um) over 339 um
       of the height, across every cut that the reload copies, the
       castout-read buses and the forwarding bus of port 0 cross. The
       trial's worst gcells lie at the corners of both stacks beside the
       middle gap (x = 27.4 at y = 264.5 and 169.9), and the final drop
       keeps the base's SRAM placement.
     - medium
     - A placement to try with N2, before the base freezes: each copy as
       two columns of two SRAMs at its own end, the west column mirrored so
       that both face a pin channel between them (copy 0 from y = 349.35,
       copy 1 up to y = 84.81). M3 is then free across the whole width from
       y = 85 to 349, 186 more tracks per cut after the reserve (10% at
       58.320 um), while the cuts at the ends carry at most 802 nets. The
       farthest SRAM stays as far from the compare as now. The grid script
       must then find two columns at each end.
     - the final netlist's trial route (to come)
   * - N7
     - At 39.312 um the worst setup path at global route is -360.76 ps
       (TNS -62,480 ps), from ``u_line_ctl.state[0][1]`` through the entry
       select into ``u_reload_data.rl_data[695]``. The select is decoded
       from the entries' state in the grant cycle and steers 1,024 flops,
       which lie from y = 109 to 340. A tenth of copy 1's bits sit north of
       y = 317, so ``rl3_data[397]`` misses by 247 ps. The same route at
       58.320 um reads -168.95 ps (TNS -3,856 ps), which the routed layout
       closed.
     - medium
     - The one-hot select is kept in a register of its own, one copy per
       reload register, written from the entries' next state. This is
       needed at any width below 58.320 um.
     - timing at global route of the next trial
   * - N8
     - At 39.312 um the gap between the stacks (94.4 um tall) holds
       1,990 um2 of cells, 565 um2 of them the dirty and pseudo-LRU arrays
       (1,792 cells), which need only a set index and a few bits. Of the
       reload buffer's 935 um2, 799 lie outside the gap (median y = 304),
       and the fill port's beat registers reach y = 340. The spill adds
       vertical nets (317 of the reload buffer and 224 of the fill data at
       y = 250). At 58.320 um the gap holds 612 um2 of the reload buffer
       and 164 um2 of the two arrays.
     - low
     - A narrower width is tried again only with the dirty and pseudo-LRU
       arrays held at one end of the partition, so that the gap keeps the
       256-bit datapaths and the final's forwarding select.
     - a later trial at a narrower width
   * - N9
     - At 195.426 um the routed bank's cells (3,075 um2, 51.6% of the
       present free core) fill 50.0% of the new free core of 6,149 um2,
       0.5 points under the check's ceiling of 50.5%. The last grid change
       and the hold ECO alone moved the bank by 1.9 points. The trial at
       39.312 um also used the abstract of the 193.536 um bank, so the tag
       partition's pins, its 2.2 um clearance check and the top's hops have
       not seen the new bank's east pins, which the pin step places again.
     - low
     - The bank is sized for 49% of its routed cells, for example
       196.560 x 100.440 um (core 2.160 0.270 194.400 100.170, 19,742 um2,
       49.1%). The bank, the tag partition and the top are rebuilt in that
       order, and the pin comparison is run on the bank's east edge between
       the two abstracts.
     - the bank's utilization check and the pin comparison
   * - N10
     - The read pairs give the same OR as before, because only one castout
       read is granted per cycle and each bank loads zeros into its
       castout-read register in the cycle after its read. The castout path
       keeps +166 ps at global route (+176 ps at 58.320 um). Every poisoned
       castout of the bench comes from bank 0 or 2 (sets 2, 14 and 44 of
       test=errors and test=poison_code), the upper inputs of both pairs,
       so a mutant that holds ``lower_poison`` of a pair at 0 passes every
       run. The equivalence check and the netlist bench have not read the
       partition's first hierarchical netlist (``l1d_tag_read_pair`` and
       ``l1d_tag_read_pair$1``).
     - low
     - test=errors casts out a poisoned line from each bank, and the
       equivalence check and the netlist bench are run on the netlist with
       the pairs before they are taken.
     - test=errors, the mutant check, the equivalence check
   * - N11
     - The partition's eight chains are fixed by its scan ports, and at
       6,573 flops each holds 821 or 822. The final drop can add at most
       1,427 flops before a chain passes 1,000. The two forwarding
       registers take 514, and a second stage for both buses another 514.
     - low
     - The final drop's flops are counted against 1,427 at its first
       synthesis.
     - the scan report of the final layout

The trial's placed database at 39.312 um and the placement of the routed
58.320 um layout were read for cut counts, cell positions by module and pin
spacing on both edges. Both placements were routed globally again with the
flow's layer settings and timed at placement and at global route, and the
trial's clock tree was timed at the port registers. The read pairs, the
bank's castout-read register, the castout buffer, the bench's poisoned
castouts, the grid's M5 straps and the top's outline arithmetic were read.
Nothing was found against the clock tree (the trial's latency is 200.6 to
224.8 ps and its skew 24.1 ps, against 211.5 to 239.4 ps and 27.9 ps at
58.320 um) or the clock spread at the port registers (13.6 ps for the fill
beat registers and 15.4 ps for the castout port registers). The east-edge
pins (y = 171.1 to 255.7) face the gap between the stacks at either width.
The west-edge pins are the bank's own, with 88% of the M4 pins and 85% of
the M6 pins two pitches from a neighbour, and only the room behind them
changes (25.0 um of rows beside the SRAM column against 44.0 um). Two M5
pairs cross each tag SRAM at 39.312 um, against one at 58.320 um, where
sign-off's worst drop was 0.49% on VDD and 0.51% on VSS, at the SRAMs. The
vertical channel comes to 10.782 um with the proposed widths. Not run:
detailed routing at 39.312 um, any netlist of the final drop (none exists),
the widened bank, static IR drop and hold repair at 39.312 um, equivalence,
the bench and the mutants with the pairs, and the top at any new outline.
Figures at placement and global route are estimates, and SRAM timing rests
on the typical view.

Outcome. The narrow strip was not built: the trial routes confirmed N1
(runs/l1d_tag_outline.rst), and the partition took the shorter outline
reviewed next, which has about 31% more vertical tracks a cut. N4 is
taken: the west strip is 37.908 wide. N5 no longer applies (the top is
300.078 wide, 1.55:1). N6 was not taken, since the shorter outline gives
more. N7 is met in the kept layout (the reload output registers and
their select close after routing). N10 is taken: the bench now sends
poisoned castouts from every bank. N2, N3 and N11 are inputs to the
final drop's first layout and stay open.

Shorter tag partition
---------------------

To meet its locked die area, the tag partition was given an outline of
49.464 x 345.060 um, placed 33.600 um above the south edge of bank 3, so
that it covers 66.8 um of bank 3 and 45.0 um of bank 0. The pins of those
two banks that lie beyond its ends moved to its north and south edges on
M5, the fill and castout pins moved to M6 over the SRAM column, the
castout-read buses are ORed in pairs, and the data bank grew to 195.426 um.
The change was reviewed from the requirements, the plan and a trial layout
of the partition in the new outline. The trial was placed, given its clock
tree and routed in detail, but not repaired after routing. Figures called
A/B below come from global placement and global routing of the same netlist
with pins moved or instances fixed, without timing repair, and compare only
with each other.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 32 28

   * - item
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - S1
     - The placer does not put the arbiter near the middle. In the trial it
       sits at y = 35 um of the partition (68.6 um of the column) and the
       grant registers at y = 49 um, against 168 um and 162 um of the
       column in the present layout. The store request pins face bank 1 at
       y = 239 to 264 um, so the routed trial has a worst setup slack of
       -160.5 ps (``st_addr[7]`` to ``u_grant.st_valid``) and a total of
       -35.3 ns, and most failing endpoints start at ``st_addr``. Fixing
       the arbiter, grant and request-queue registers around the middle
       does not help. In the A/B it raised the global overflow from 19,266
       to 47,010 tracks, the tracks over 115% from 3,935 to 24,929, and
       left the grants to bank 0 at -213.3 ps.
     - high
     - Place the store request pins in the gap between bank 3's grant pins
       and its upper reload pins (y = 15.2 to 42.7 um), beside the place
       that the arbiter takes. In the A/B this moved the worst store input
       from -296.9 to +22.4 ps, the grants to bank 0 from -133.6 to
       +6.2 ps, and the overflow from 19,266 to 12,199 tracks. Moving the
       load request pins there as well raised the overflow to 38,037 and
       is not proposed. The top's store request then runs down the
       vertical channel from the south channel, beside the store copy for
       bank 3.
     - a trial of the partition to detailed routing with the store pins
       moved, and its timing after repair
   * - S2
     - The base routes, but with no room left in its south half and middle, and
       the final drop has not been routed. The trial's global route was 21,121
       tracks over the derated capacity after placement, almost all vertical
       and at y = 40 to 140 um, and 22,486 tracks on 17,292 edges after the
       clock tree. The detailed route still closed, from 13,801 violations to
       none in seven iterations. Between 1,449 and 1,639 placed nets longer
       than 10 um cross each horizontal cut of the south half, against 1,217 to
       1,315 in the north half. The forwarding bus of port 0 adds 257 nets to
       every cut between the reload entries (median y = 143 um) and its pins at
       y = 287 to 302 um, which brings the north half to about 1,470 to 1,570.
       The forwarding data path must sit by the reload entries, and in S1 about
       460 registers fixed in that band were enough to raise the tracks over
       115% from 3,935 to 24,929.
     - high
     - Before the outline and pins are frozen, lay out the final netlist
       (the drop's patch applied to a copy) in this outline to detailed
       routing, with every base pin and tag SRAM in place. If it does not
       close, the outline must change while the base can still follow.
     - a trial of the final netlist to detailed routing in the base
       outline
   * - S3
     - The widened bank has no margin on its utilization limit. Its routed
       layout holds 3,103.5 um2 of cells in 6,149.0 um2 of free core, which
       is 50.47% against the allowed 50.5%. The bank database is reused
       unchanged in the final drop, so a few more hold buffers in its last
       repair would fail the check for both revisions.
     - medium
     - Widen the bank by 23 more sites, to 196.668 um, which gives 49.5%.
       The top becomes 296.892 um wide and 1.562:1.
     - the utilization check of the bank after its sign-off rebuild
   * - S4
     - The bank's sign-off configuration runs the whole cache testbench and
       lists the tag partition's RTL files itself. The new
       ``l1d_tag_read_pair.sv`` is added to the tag partition's and the
       top's file lists, but not to the bank's, so the bank's testbench
       can't elaborate ``u_cr_north``.
     - medium
     - Add the file to the bench list of the bank's design file as well.
     - ``signoff run --only design,bench`` of the bank
   * - S5
     - The SRAM column now covers the whole east edge, so the fill and
       castout registers can't sit next to their pins. They are at least
       12 um away across the column, and the trial spread the fill port's
       registers from y = 45 to 171 um (10% to 90%). Before repair the
       routed trial misses the clock-gate enables behind the handshake
       pins by 70.7 ps (``fill_valid`` to the fill data gate) and 75.5 ps
       (``co_ready`` to the castout output gate), inside the 495 ps that
       the partition keeps for these ports.
     - medium
     - Hold the fill and castout port registers and their clock gates in a
       placement region west of the column between y = 131 and 213 um,
       level with their pins, and recheck these paths after repair. The
       handshake pins already lie in the gap between the two SRAM stacks.
     - the partition's timing after repair, fill and castout groups
   * - S6
     - ``rl_poison`` is one register in ``u_grant`` for all four reload
       copies, while ``rl_data`` is held once per half of the column. With
       ``u_grant`` at the south end, the worst path to bank 0's reload pins
       starts at ``u_grant.rl_poison[1]`` (-20.9 ps in the routed trial,
       with the top's wire as load).
     - medium
     - Hold the two poison bits with each ``rl_data`` copy, four flip-flops
       more.
     - the partition's timing, reload outputs
   * - S7
     - The end banks' hops are no longer about 11 um. The top's wires from
       the north edge to bank 0 are 13.2 to 89.5 um long (median 64.9 um),
       and from the south edge to bank 3 13.6 to 70.5 um (median 41.4 um).
       Bank 0's grants are the shortest, 19.4 to 23.2 um. At 0.18 fF/um
       and 1.5 fF for the bank's pin, the load reaches 17.6 fF against the
       5 fF of the partitions' constraints. With those loads the routed
       trial's output slacks move by at most 2.7 ps and the castout read
       of bank 3 by 22.9 ps, and the RC delay of the longest wire is about
       14 ps. This fits the 50 ps of the hop and the 35 ps to spare, but
       only as an estimate.
     - low
     - Set each end pin's load in the tag partition's constraints from its
       wire length, so that its port drivers are sized for it. The flat
       timing check of the routed top decides. In a flat analysis of the
       present routed levels the grants to bank 0 have 121.7 ps, the
       reload to bank 0 226.5 ps and the castout read from bank 3 328.9 ps.
     - the flat timing check of the top with this outline
   * - S8
     - The pin script places the end and east pins without regard to the
       supply straps. On each end, 16 M5 pins lie on a track of the
       partition's own M5 straps, which stop 0.16 um short of the pin, and
       18 under the top's M5 straps in the rows beside the partition. Of
       the 603 east pins, 32 are level with a partition M6 strap that runs
       to the SRAM's east edge, and 72 face a top M6 strap in the gap. The
       partition's side routed clean in the trial. The top's side has not
       been routed.
     - low
     - Skip the tracks under both levels' straps, whose pitch and offsets
       are fixed. Each end then needs about 6 um more of its edge, which
       fits in 45.5 um.
     - the top's first detailed route with this outline
   * - S9
     - The top spreads its fill and castout pins over 2 to 46 um either
       side of the partition's middle, while the partition puts its own
       on every second M6 track over 2.0 to 40.7 um. Every stub in the
       4.32 um gap must then jog by up to about 5 um.
     - low
     - Place the top's east pins with the same rule and at the same y as
       the partition's.
     - the top's pin comparison against the partition's abstract
   * - S10
     - The floorplan check still expects the tag SRAMs as MY, while the
       macro script has placed them R0 since the column moved east. It
       fails the trial with eight orientation errors, and CI with it.
     - low
     - Expect R0 for ``u_copy*_way*``.
     - the floorplan check of the partition
   * - S11
     - The routed base holds 5,403.5 um2 of cells in 12,552.5 um2 of free
       core, 43.0%. The final netlist needs at least 48% in this outline,
       622 um2 or 11.5% more cells in the partition. The drop is expected
       to add about 3,500 cells in the partition and the top together,
       which may not reach it. The locked area goal is met either way.
     - low
     - Estimate the drop's cell area in the partition before the freeze.
       If it stays under 622 um2, the final utilization target stays
       open with that reason.
     - the utilization check of the final netlist

The review also looked at the following and found no fault. The trial's clock
tree has a latency of 216.8 to 240.5 ps and a skew of 23.7 ps, against 211.5 to
239.4 ps and 27.9 ps in the present partition. At the fast corner the routed
trial holds by 13.4 ps at the fill inputs, 16.9 ps at the castout outputs, 20.7
ps at the castout-read inputs, 42.6 ps at the reload outputs and 50.5 ps at the
grants, before repair. Its eight scan chains hold 821 or 822 flip-flops each.
The scan table of :doc:`floorplan` still gives 755 or 756, although the present
partition has the same 6,573 flip-flops. The top is 295.650 x 463.860 um
(1.569:1) with a vertical channel of 10.782 um. The worst static drop of the
present partition lies at the tag SRAMs (0.49% on VDD and 0.51% on VSS), whose
grid does not change. Not checked were a top layout in the new outline (routing
in the free areas beside the ends, the top's straps at the partition's pins,
flat timing with the real hop wires), the partition's repair after routing and
its sign-off, IR drop in the new outline, and the final netlist, which does not
exist yet.

Outcome. S1 is taken in another form: the store requests facing bank 3
made the global route after the clock tree stop 12 gcell edges short, so
the fill and castout pins were moved 85 um north of the middle instead,
which puts the line buffers and the castout buffer in the north half,
and the requests face bank 2, beside the control that the placer then
keeps south of the middle; the trial of this layout routed with setup at
-2.87 ps ahead of its ECO (run ``tag_short_ports``). S4, S6, S9 and S10
are fixed: the bank's design list names the pair module, the reload
poison bits have a register for each half, the top's fill and castout
pins take the partition's pitch, and the floorplan check expects R0. S2,
S3, S5, S7, S8 and S11 are judged on the built layouts and the final
drop, and stay open where they are not closed there.

Fill forwarding
---------------

The final drop's fill forwarding was reviewed on its own, from the
requirements, the specification, the interface, the floorplan, the RTL of
``u_tag`` and the top, and the pin and global-routing scripts. Nothing was
built or simulated for it. The cases are numbered in order of severity.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 32 28

   * - item
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - F1
     - Lines Y and Z of one set, with way disable at 0b1110. The load/store
       unit misses Y twice and requests it twice, which the interface does not
       forbid (:doc:`interface`, Where requests meet). L2 completes Y, then Z,
       then the second copy of Y in three entries. The first Y is installed, a
       load returns it in state E, and a store writes it. Z's lookup then
       evicts Y, and the castout carries the store. At the second copy's lookup
       no older entry holds Y and the tags no longer do, so the copy that L2
       sent before it took the castout is installed and the store is lost. In
       the final drop every load of Y between Z's reload write and that install
       is also forwarded from the stale copy. The RTL's duplicate check can't
       fire, because an entry never looks up while an older entry of its set
       holds a line. A second copy is therefore dropped only while the first is
       still in the tags.
     - high
     - Decide a duplicate when it completes, not at its lookup. An entry that
       completes while another entry holds the same line, and an open half of a
       line that another entry completes, are marked to be dropped, and the
       mark stands whatever the tags hold at the lookup. The forwarding compare
       takes only the oldest entry of a line, and never one marked to be
       dropped. This also changes the base RTL.
     - not covered. The message model with a load/store unit that may request a
       line twice, and test=fills with way disable 0b1110, a store between the
       two copies and, in the final drop, loads of the line between Z's reload
       write and the second copy's install
   * - F2
     - Port 0's bus runs inside ``u_tag`` from the line buffers in the gap
       between the SRAM stacks (y = 170 to 264) to its pins on the north
       channel (y = 321 to 336), so the final netlist adds 257 nets across
       every horizontal cut in between. The partition's width of 58.320 um was
       set by the global route of the base netlist alone. The records count
       about 1,750 nets across each cut near the middle against about 1,780
       tracks after the router's reserve, and the first pass of the routed
       partition's global route was 1,502 tracks over. The cuts north of the
       gap also carry the reload copy of banks 0 and 1, the castout-read bus
       and grants of bank 0 and most of bank 1, the store requests and the nets
       of the copy-0 SRAMs. No run has routed these nets, and the outline, pins
       and SRAM placement freeze with the base, although the requirements size
       this partition for the final netlist.
     - high
     - Route ``u_tag`` globally in the base outline and pins with the
       forwarding datapath in place (the drop's RTL, or its registers and
       selects driving the reserved pins), with port 0's select beside the
       entries so that only 256 wires run north, before the outline goes into
       the limits. If it does not route, the width is set from that route while
       the outlines can still change.
     - not run. The trial global route of the final ``u_tag`` in the base
       outline, with its overflow and band in a run record
   * - F3
     - Half 1 of line Y arrives with ``fill_poison`` set, and a load of that
       half misses the tags before the reload write. The forwarded half returns
       with ``ldN_ret_err`` low, because the return's error comes only from the
       banks' ``resN_err``, which is low on a miss, and the reserved pins carry
       no error bit. Poisoned data is returned as good, which R3 closed for the
       SRAMs. UE_COUNT and UE_LOG have no rule for this case either.
     - high
     - Add ``fwd_err[1:0]``, the poison bit of the forwarded half, to ``u_tag``
       now, tied low in the base beside each bus's pins (R16c counts 269 pin
       slots in a span of 14.8 um, of which a bus takes 257), and reserve 258
       tracks per channel. The final top ORs it into ``ldN_ret_err`` and counts
       it in UE_COUNT, and UE_LOG is not written for it, since it has no way or
       syndrome. Otherwise a poisoned half is not forwarded, and the load
       returns a miss and reads the poisoned word after the fill notice. The
       specification must state which.
     - not covered. The drop's test=forward with a poisoned beat and a load of
       that half before the reload write, checked against ``ldN_ret_err`` and
       UE_COUNT
   * - F4
     - Each port's return is the OR of the four banks' result buses and, in the
       final drop, that port's forwarding bus, so the bus must be zero whenever
       ``fwd_valid`` is low. An output register behind a clock gate enabled
       only by a forward, as the rule for wide register groups invites, keeps
       the last forwarded half, which is then ORed into every later return of
       that port. After a core reset, a register without reset keeps the half
       forwarded before it, or X in the four-state simulation.
     - high
     - State that ``fwd_data[N]`` is zero in every cycle in which
       ``fwd_valid[N]`` is low, also during and after a core reset. Build it as
       the bank builds its result buses, clocked while it forwards and once
       more to clear, with the live flag reset high so that it also clears
       during reset. An assertion in ``u_tag`` checks it.
     - not covered. The assertion, and test=forward with a forwarded load
       followed by hits and misses on the same port and by a core reset
   * - F5
     - ``lkN_hit`` is one net from ``u_tag`` to the top and to all four banks,
       and the pseudo-LRU of ``u_tag`` is updated from it. If the drop raised
       ``lkN_hit`` for a forwarded load to make the top return a hit, the bank
       would select way 0 of the row (the returned way) and OR that line's half
       into the forwarded data, and the set's pseudo-LRU would mark way 0 as
       most recently used.
     - medium
     - A forwarded load keeps the lookup result of its tag miss, so the banks
       return zero and the pseudo-LRU is untouched. The top sets
       ``ldN_ret_hit`` at the return register from the delayed lookup hit ORed
       with ``fwd_valid[N]``, and the way and state stay 0. The bank database
       is reused unchanged, so no other form works.
     - test=forward, with another line in way 0 of the forwarded line's row
   * - F6
     - The specification forwards a half that is complete in an entry whose
       reload write has not yet been granted, and the interface says such a
       load may be forwarded, but neither gives the edges. A load granted one
       cycle before the reload write, or accepted at the edge at which its
       half's fill beat is accepted, is a forwarded hit or a miss depending on
       where the compare sits, so the reference model can't predict it. The
       load pipeline table has no place for the compare, the select or the
       output register.
     - medium
     - The compare takes the entry states in the tag read cycle (cycle 2), as
       the pending tags do, and a match is registered per port at edge 2. The
       grant register must then also keep address bit 5. Edge 4 qualifies the
       match with the registered miss, and cycle 5 selects the half into the
       output register, so the SRAM-to-compare path of cycle 3 gains no logic
       and the top captures the return at edge 6 as usual. A load granted at
       edge g is then forwarded exactly when its tags miss, its half's beat was
       accepted at least one edge before g, and the entry's reload write is
       granted after g. Loads granted after the reload write hit through the
       pending tag, so the fill notice rule stays as it is. That rule also
       keeps the entry's data until the load returns, so only the match is
       carried to cycle 5. The interface then says such a load is forwarded,
       and that an error injection taken by the reload write does not reach a
       forwarded load.
     - test=forward with a load granted one cycle before its reload write, and
       one accepted at the edge of its half's beat. The pipeline model with a
       forwarding entry
   * - F7
     - ``fwd_*`` carry the ordinary output budget of ``u_tag`` (1,000 ps
       outside, 215 ps inside). Port 0's bus leaves the line buffers 60 to 160
       um south of its pins. The grants to bank 0, 125 to 205 um from the
       arbiter with the same 215 ps, missed by 63 ps after routing
       (:doc:`spec`, Partition budgets).
     - medium
     - Place port 0's output register at its pins, with the select beside the
       entries in cycle 5, or move part of the top's 1,000 ps into ``u_tag`` as
       was done for the grants. The top's share is about 205 um of channel, a
       stretch of the strip and one more OR input, which needs far less than
       1,000 ps. Both levels' constraints carry the split with its reason.
     - the drop's timing runs of ``u_tag`` and the top, and the flat timing
       check
   * - F8
     - The reservation in ``flow/l1d/fastroute.tcl`` takes 257 tracks from M2,
       M4 and M6 in proportion, 37.3% of each layer in the north channel and
       36.6% in the middle one (689 and 701 tracks at the ASAP7 pitches). The
       specification (Channels) and the floorplan (Top) derive 257 of about 390
       M4 and M6 tracks, 65 to 66%. The base route thus kept about 146 M4 and
       M6 tracks for a bus, and about 111 of its wires would run some 220 um on
       M2 (46 ohm per um against 20 and 12 on M4 and M6 in the platform's RC),
       under the rails of the channels' rows. The reservation also ends at the
       channel. The 14.8 um pin spans overhang the 10.7 um channels by 2 um on
       each side at their east mouths, and port 0's bus must then run about 110
       um south in the west strip to the return register at mid-height, where
       the strip's vertical tracks overflowed before the result pairs.
     - medium
     - Derive the reservation once, either as the script makes it, with the
       final bus timed on M2, or on M4 and M6 as documented, and route the base
       again with it. Extend it over each channel's east mouth. Join port 0's
       bus into the north pair of its return OR, which sits beside bank 1's
       pins below the north channel, so that only the pair's existing output
       runs south. Port 1's bus joins at the return register beside the middle
       channel.
     - the base top's global route with the reservation as derived, then the
       final top's route (no horizontal gcell edge over capacity in the
       channels, no vertical one in the strip)
   * - F9
     - The requirements hold the feature until the ordering rules for buffered
       lines are approved. The pipeline model leaves out the forwarding bus,
       and the message model's L2 never sends a line twice, so neither model
       reaches a forwarded load or the case of F1.
     - medium
     - Before the drop's RTL, add to the message model a load that reads a half
       from an entry before its reload write and a load/store unit that may
       request a line twice, and to the pipeline model the compare of F6. Each
       counterexample becomes a test.
     - ``make model``
   * - F10
     - The base ``u_tag`` already takes 24,247 cells, above the final estimate
       of 23,500. The drop adds two 256-bit output registers, two 256-bit
       selects of six halves, the compares and the repeaters of port 0's run,
       at least about 2,000 cells, so the final partition lands near 26,000.
       The cell report holds every level to 25% over one estimate, 20,000 for
       ``u_tag``, and would fail it at 25,000.
     - low
     - Restate the final estimate from the base's count plus the drop's logic,
       and give the cell report the final configuration's own estimate.
     - the cell report of the drop's first synthesis
   * - F11
     - The drop's test plan has two loads, one per port, forwarded from the two
       halves of one buffered line in one cycle, each returning in seven
       cycles. If the entry requests its reload write in that cycle, the reload
       ranks first at equal age and takes both sub-banks, so both loads lose a
       cycle and then hit the pending tag in eight. That is correct, but the
       test fails.
     - low
     - The test holds the entry short of its reload request (``co_ready`` low
       over a dirty victim, or ``ln_ready`` low over an evict notice) while
       both loads are granted. A second part lets the reload request meet them
       and checks the two hits in eight cycles.
     - test=forward

The review also worked these cases through without a fault. Each bus has
one driver, ``u_tag``, and is read only by its port's return OR. Two
forwarded loads to the two halves of a line use different sub-banks and
separate selects, and two to one half are served one cycle apart. A store
needs a return in state E or M, which a line gets only after its reload
write, when forwarding from that entry has stopped, so no forwarded load
can miss a store to its own entry (F1 aside). Forwarded loads are counted
among the loads granted before the reload write, so the fill notice and
the freeing of the entry wait for their returns, with or without return
backpressure. A line held in S hits during its upgrade and is never
forwarded, and loads of an evicted victim hit it until the reload write as
in the base. Both pin spans lie 5.5 um or more from every bank pin on
M4 and M6, facing the vertical channel. About 530 new flip-flops over
``u_tag``'s eight chains keep the longest under 1,000. Not checked: the
drop's RTL, which does not exist yet, any synthesis, placement, route or
simulation of it, its power and IR drop, and the pin comparison between the
revisions. The cell, track and distance figures above are estimates from
the run records and the ASAP7 views. R12 above still describes one bus
granted by the arbiter, which C4 replaced.

Outcome. F1 is closed by a rule of the interface rather than in the RTL:
the load/store unit keeps at most one request to L2 outstanding for a
line, and requests it again only after the fill notice that answers the
earlier one (:doc:`interface`, Line events). The testbench's load/store
unit keeps that rule and checks it, and a directed part runs the case
with the rule kept. The other items are inputs to the final drop and
stay open until its RTL and layout exist.

Open items on the built layouts
-------------------------------

The items that were left to the built layouts were read again on the layouts
of the clean sign-off build of c2aa2be.

- N2 and S2 are closed. The final netlist was laid out in the base outline of
  the tag partition with every base pin and tag SRAM in place. Its global
  route left 9 tracks over capacity with none short, its detailed route has
  no violation, and its whole sign-off run passes (runs ``tag_final_split``
  and ``tag_final_pins``).
- N3 is closed. The final partition's sign-off meets setup at every end,
  the forwarding outputs included, with +13.7 ps worst at the slow corner.
- N11 is closed. The final partition's eight chains hold 7,634 flip-flops,
  the longest 955.
- S3 is closed. The bank's utilization check reads 49.7% against its 50.5%
  bound.
- S5 is closed. The base partition's sign-off meets setup at every end, the
  fill and castout groups included, with +11.5 ps worst at the slow corner.
- S7 is closed. The flat analysis of the routed base top, with the real hop
  wires, meets setup by 2.6 ps (the input ``fill_data[52]``) after the top's
  setup step, and hold by 10.9 ps at the fast corner (run ``top_trim``).
- S8 is closed. The top's detailed route ends with no violation, and the
  sign-off DRC of the base top passes.
- S11 stays open. The final partition holds 47.9% against the 48.0% that
  its target allows, and cells are not added to reach a size.
