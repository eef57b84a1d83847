Integration notes
=================

Entresol-L1D is delivered as one hardened macro, ``l1d``, for each core. It
contains four copies of the data bank partition ``l1d_bank`` and one tag
partition ``l1d_tag``, all hardened inside it, so the chip sees a single
block with one outline, one set of pins and one set of timing views. The
partitions' own views are delivered as well, for analyses that descend into
the block. The port list and protocols are in :doc:`interface`, and the
derivation of the budgets and limits quoted here is in :doc:`spec`.

Unless a table names another run, the measured figures below come from the
release build, one clean checkout taken to GDS by ``make signoff`` at
commit ``1675597``, where the sign-off command passed ``l1d_bank``,
``l1d_tag`` and ``l1d`` with its release bars, and from the project's own
checks on it. The layouts of the partitions are those of commit
``a70e264`` (runs ``bank_outline`` and ``tag_outline``), byte for byte,
and the base top's is that of commit ``e5cf6de`` (run ``top_trim``).
Which figures are estimates is listed in `Figures and estimates`_.

Outline and pins
----------------

The block is a rectangle 463.860 um tall and 300.078 um wide (1.55:1). Its
pins lie on M4 to M7 and are grouped by the unit that they face, so the
block is meant to sit with its west edge toward the load/store unit and its
east edge toward L2. Their coordinates are derived in :doc:`floorplan`.

========= ================================================================ =====
edge      interfaces                                                       pins
========= ================================================================ =====
west      ``clk``, ``rst_n``, load request and load return (both ports),   994
          store write, line event
east      fill, castout                                                    603
north     ``pclk``, ``presetn``, APB                                       83
south     ``scan_en``, ``scan_in``, ``scan_out``                           97
========= ================================================================ =====

Signals inside the block route up to M7, and M8 and M9 carry its power
grid. The abstract blocks every layer from M1 to M9 over the whole outline,
so chip-level signal wiring must not cross the block.

Ports and budgets
-----------------

Every port is registered inside the block next to its pin, so each
interface leaves the neighbouring unit most of a cycle. The budget is the
external delay that the block was closed against. It counts from the mean
clock arrival at the block's port registers, for inputs and outputs alike,
so the chip must launch and capture these signals with registers balanced
to the block's insertion delay (see `Clocks`_).

====================================== ===== ==== ======== ============= ==============
interface                              edge  pins clock    ``func`` (ps) ``shift`` (ps)
====================================== ===== ==== ======== ============= ==============
load request, both ports               west  86   ``clk``  500           4,000
load return, both ports                west  528  ``clk``  625           4,000
store write                            west  333  ``clk``  440           4,000
line event                             west  45   ``clk``  625           4,000
fill                                   east  303  ``clk``  680           4,000
castout                                east  300  ``clk``  680           4,000
APB                                    north 81   ``pclk`` 4,000         4,000
``scan_en``                            south 1    ``clk``  held at 0     4,000
``scan_in``, ``scan_out`` bits 0 to 46 south 94   ``clk``  not timed     4,000
``scan_in``, ``scan_out`` bit 47       south 2    ``pclk`` not timed     4,000
====================================== ===== ==== ======== ============= ==============

Inputs are assumed to be driven by a ``BUFx4_ASAP7_75t_L`` and outputs to
see a load of 5 fF. ``rst_n`` and ``presetn`` are not timed to a clock,
because their synchronizers bound the release to one core period. The
block's timing views hold the arcs of every port, and the chip's analysis
must use them with its own wire to each pin.

Clocks
------

``clk`` is the core clock at 800 MHz and enters on the west edge. ``pclk``
is the APB clock at 100 MHz, asynchronous to ``clk``, and enters on the
north edge. Both run at 10 ns in scan shift, with their rising edges
together.

The insertion delay from the ``clk`` pin to every register and SRAM inside
the block must not exceed 595 ps, so that the chip can balance the
load/store unit and L2 against it. The measured figures are from the flat
analysis of the routed hierarchy (``make check-clock-tree``), at the slow
corner and without derates.

=========================== ======== =========================================
figure                      value    sink
=========================== ======== =========================================
insertion delay, latest     544.8 ps ``u_tag/u_copy0_way3.u_ram/clk``
insertion delay, earliest   475.5 ps ``u_load0.tag_addr[7]`` (clock pin)
skew                        69.3 ps  limit 100 ps
=========================== ======== =========================================

The block's Liberty views carry the clock tree's delays at each corner,
nominal like the rest of the model, so the chip's analysis balances
against them at the typical and fast corners.

Resets
------

``rst_n`` and ``presetn`` are active low. Each may be asserted
asynchronously at any time, alone or together, and each is released inside
the block through its own synchronizer. The partitions are reset from the
top's synchronized core reset and never see ``rst_n`` directly.

====== ======== ============= =========================================== ==========================================
domain clock    reset         while asserted                              after release
====== ======== ============= =========================================== ==========================================
core   ``clk``  ``rst_n``     every ready and valid output of the load,   released two ``clk`` edges after
                              store, line-event, fill and castout ports   ``rst_n`` rises, then the APB side sends
                              is low, without waiting for a clock edge,   the configuration and ``u_tag`` clears
                              and transfers in flight are lost            the tags in 256 cycles, so the ports are
                                                                          ready about 330 ``clk`` cycles after
                                                                          ``rst_n`` rises
APB    ``pclk`` ``presetn``   ``apb_pready`` is low, an access in         released two ``pclk`` edges after
                              progress is abandoned, and the core runs    ``presetn`` rises, then the APB side
                              on                                          sends its reset values to the core
====== ======== ============= =========================================== ==========================================

The core leaves reset only after the APB configuration has arrived, so
``pclk`` must run and ``presetn`` be released before the ports can become
ready. Each step and its timing is specified in :doc:`registers` (Resets).
The chip's reset sequence must respect the following:

* The load/store unit and the store queue are reset with ``rst_n``, because
  a core reset abandons every transfer on their ports.
* L2 must be told of every core reset, because it must then drop a
  half-received castout of this cache, withdraw a first fill beat that it is
  presenting and cancel the lines requested before the reset that it has
  not started (:doc:`interface`, Resets in mid-transfer).
* ``rst_n`` and ``presetn`` are held high while the chains shift, because
  the reset synchronizers are not on the chains.

Scan
----

Scan is full and mux-D, shifted at 100 MHz with ``scan_en`` high in both
clock domains. The block has 48 chains, each in one clock domain and none
longer than 1,000 flip-flops. In functional operation ``scan_en`` must be
held at 0. All 48 chains of the routed top were shifted through the
partitions' netlists (``make check-scan``), 24,053 flip-flops in all.

======== ================================ ======== ===========================
chains   registers                        clock    length (flip-flops)
======== ================================ ======== ===========================
0 to 31  ``u_bank0`` to ``u_bank3``, 8    ``clk``  at most 327
         each
32 to 39 ``u_tag``                        ``clk``  at most 822
40 to 46 the top's own ``clk`` registers  ``clk``  at most 987
47       the top's own ``pclk`` registers ``pclk`` 134
======== ================================ ======== ===========================

Every stage is an SDFH flip-flop that inverts, so a chain of odd length
delivers the complement of what it was given. The tester must drive
``clk`` and ``pclk`` together, as the shift mode is timed that way.

Power
-----

The supply nets are ``VDD`` and ``VSS``. The block's supply pins are its
M9 straps, 28 of ``VSS`` and 27 of ``VDD``, 1.600 um wide at a pitch of
10.800 um and running the full height of the block (the first ``VSS``
strap centred at x = 5.080 um and the first ``VDD`` strap at x = 7.680 um).
The chip's grid must connect to those straps along their length. Inside
the block the M9 straps feed M8 straps every 5.4 um, and M8 feeds the M7
straps, which reach each partition's M6 supply pins. Both revisions have
the same grid.

The static IR-drop limit is 2.5% of the supply on each rail, measured from
the block's supply pins, and the chip's own drop comes on top of it. It is
divided as 1.75% for the top's grid and 0.75% for each partition's grid,
because a cell inside a partition sees the drop of both.

============ ======== ======== ========
level        share    ``VDD``  ``VSS``
============ ======== ======== ========
``l1d``      1.75%    1.54%    1.44%
``l1d_bank`` 0.75%    0.61%    0.56%
``l1d_tag``  0.75%    0.39%    0.40%
============ ======== ======== ========

The top's figures count every partition's power in its grid. They were
measured by the sign-off command on the release build, with M8 every
5.4 um, and were the same on a clean build of commit ``f913930``; with M8 every 21.6 um the top read 2.87% and 2.99%. The
worst points of the bank are its check-bit SRAMs. In the final revision
the tag partition reads 0.40% on ``VDD``.

What the neighbours must do
---------------------------

The cache relies on these rules at its ports, which are part of the
interface and are checked by the testbench's models of the load/store unit
and L2.

Load/store unit:

* hold ``valid`` and the payload of every request until its handshake,
* send a store only to a way that a load return showed in state E or M,
  never to a line after accepting its evict notice, and never to a way
  learned from a return between a line's evict notice and its next fill
  notice,
* keep at most one request to L2 outstanding for a line, and request it
  again only after the fill notice that answers the earlier request,
* forward its own store data only to loads of the same half-line that it
  sends before the store's handshake (a load accepted at or after that
  handshake sees the store),
* accept line events without waiting for any other port of the cache,
  except that it may hold an evict notice until a store to that line that it
  is already presenting has been accepted (``st_ready`` does not wait for a
  line event),
* accept load returns without waiting for a fill beat or a line event.

L2:

* send at most three lines partly at any time, with ``fill_state`` not 0
  and the same on both beats of a line,
* never make a last beat or ``co_ready`` wait for the fill port,
* order a castout that it has taken ahead of any later fill of that line,
* follow the core-reset rules above.

Hand-off views
--------------

Every level of a revision is delivered with the views below, in
``build/handoff/REVISION/LEVEL/`` of the build folder, with a
``manifest.txt`` that lists each file with its size and SHA-256. The views
are never committed.

============ ================================ ==============================================
view         files                            contents
============ ================================ ==============================================
GDS          ``LEVEL.gds``                    the layout, the top's with the partitions in it
LEF          ``LEVEL.lef``                    the abstract, with pins, supply pins and
                                              obstructions over every layer in use
Liberty      ``LEVEL_slow.lib``,              one timing model per corner, each written in
             ``LEVEL_typical.lib``,           a session of its own
             ``LEVEL_fast.lib``
netlist      ``LEVEL.v``                      the routed netlist, without physical-only cells
SPEF         ``LEVEL_slow.spef``,             the extracted parasitics of each corner
             ``LEVEL_typical.spef``,
             ``LEVEL_fast.spef``
SDC          ``LEVEL_func.sdc``,              the constraints of each mode
             ``LEVEL_shift.sdc``
============ ================================ ==============================================

``make handoff`` builds the views of the base revision and ``make handoff
REVISION=final`` those of the final one. The levels must be laid out and
signed off first (``make signoff``), because the hand-off takes each level
as it was finished and never lays one out again, so it delivers the files
that sign-off judged. From the final databases it writes the top's abstract
and timing model and every level's parasitics and mode constraints, then
copies every view into place. It fails, and writes no manifest, when a view
is missing or empty, or when a view is older than its level's database,
since such a view was written from an earlier layout.

The abstract and timing models are written the same way at every level.
Each corner's model is timed on the final database with the flow's
extraction and with the constraints less their ``set_driving_cell`` lines,
which would otherwise be counted into every arc. The models are nominal,
without derates, because the level above applies its own. The top's models
read the partitions' models of the same corner. A top's model keeps no
exception with a ``-through`` or ``-to`` point, such as the false path from
the tag partition's reset to ``fill_ready`` and ``co_valid``, so its arcs
there are pessimistic.

The parasitics are extracted from the final database with the platform's
extraction rules, in a session for each corner. The ASAP7 rules hold a
single model, so the three files, each named for its corner, carry the
same parasitics, and they give every net the total capacitance of the flow's
own extraction, from which the Liberty models were timed.

Each mode's constraints are read on the final database with the routed
parasitics at all three corners and written out whole, so they need none of
the procedures that the source constraints call. The port budgets are then
given against the register whose clock arrival lies nearest the mean, and
the partitions' constraints keep the doubled derate of their SRAMs.

Figures and estimates
---------------------

The SRAMs have only a typical Liberty view (0.7 V, 25 C), which sign-off
reads at every corner with a derate of 10%. Every figure that rests on it,
such as an SRAM's clock-to-output time and setup at the slow and fast
corners and its power, is an estimate. So is every timing, power and
IR-drop figure of the top's own sign-off, which sees the partitions through
their abstracts and timing models. The partitions' timing models carry no
power, so the top's power counts its own cells alone.

.. list-table::
   :header-rows: 1
   :widths: 30 22 20 28

   * - figure
     - value
     - run
     - estimate because of
   * - flat insertion delay and skew
     - 544.8 ps, 69.3 ps; final revision 495.2 ps, 72.8 ps
     - own checks in ``make signoff`` of ``4d2a0a8``, flat analysis
     -
   * - flat setup at the slow corner
     - +7.5 ps, final revision +11.7 ps
     - own checks in ``make signoff`` of ``4d2a0a8``, flat analysis
     - SRAM timing
   * - flat hold at the slow and fast corners
     - +42.1 ps, +9.6 ps; final revision +41.5 ps, +4.1 ps
     - own checks in ``make signoff`` of ``4d2a0a8``, flat analysis
     - SRAM timing
   * - sign-off setup and hold, top
     - +6.7 ps, +12.4 ps; final revision +23.3 ps, +12.4 ps
     - ``make signoff`` of ``4d2a0a8`` (layouts of ``681e76e``)
     - the partitions' abstracts
   * - sign-off setup and hold, data bank
     - +6.1 ps, +12.2 ps
     - ``make signoff`` of ``4d2a0a8`` (layouts of ``681e76e``)
     - SRAM timing
   * - sign-off setup and hold, tag partition
     - +17.5 ps, +11.9 ps; final revision +19.6 ps, +8.5 ps
     - ``make signoff`` of ``4d2a0a8`` (layouts of ``681e76e``)
     - SRAM timing
   * - static IR drop of every level
     - see `Power`_
     - the three runs
     - SRAM power, and at the top the partitions' abstracts
   * - sign-off power of the bank, the tag partition and the block
     - 57.5, 29.1 and 266.6 mW
     - ``make signoff`` of ``4d2a0a8`` (layouts of ``681e76e``)
     - SRAM power; the block's figure counts each partition with its own run
   * - power of one data SRAM and of one check-bit SRAM
     - 4.30 and 2.59 mW
     - ``bank_check_grid``
     - SRAM power
   * - power of all 72 SRAMs at full activity
     - 78.4 mW
     - none, planned in :doc:`spec`
     - SRAM power

The flat analysis reads every level's netlist and parasitics, not the
abstracts. The timing models of the partitions and of the block hold
nominal delays, and a level that times through them derates none of their
setup arcs, while the flat analysis derates the paths behind each input.
Behind bank 3's injection inputs that difference is 44 ps, so both tops'
layouts keep 50 ps more setup at every partition input (run ``top_trim``
and the final top's trim step), and the tag partition's layout keeps 36 ps
more setup at its fill and castout inputs (specification, Partition
budgets). The port budgets count from the register clock pin nearest the
mean clock arrival, which in the flat analysis lies inside the tag
partition and is derated early, so the flat analysis read a store input's
hold 12.6 ps worse than the top's own timing; both tops' layouts repair the
core inputs' hold with the inputs 13 ps early. A chip that times the block
by its model should keep similar margins at the block's inputs, and at its
outputs: the outputs' budgets have the same reference, and the final
revision's worst flat hold end is the output ``ld1_ret_data[228]`` at
+4.1 ps. The worst flat setup end of the base revision is the input
``st_addr[33]`` at +7.5 ps, and of the final revision ``ln_ready`` at
+11.7 ps.

Revisions
---------

Two revisions are delivered. The base revision is the A0 stepping. The
final revision adds fill forwarding, in which a load that misses, but whose
half-line has arrived from L2, returns as a hit with ``ldN_ret_state`` 0
within the same seven cycles. A load/store unit that is to work with both
revisions must treat a hit with state 0 as data that no store may use, and
must still wait for the fill notice before it counts the line as present.

The final revision's levels are ``l1d_bank``, ``l1d_tag_final`` and
``l1d_final``, laid out in the base outline. Its views follow the same
layout under ``build/handoff/final/``, and the data bank's views are the
same files in both revisions, since the final revision reuses the data
bank's layout unchanged.

The pin comparison of the two revisions keeps every pin: the data bank's
layout is shared, and all 4,538 pins of the tag partition and all 1,779
of the top have the same direction, layers and rectangles in both, with
no pin added. The tag partition's eight SRAMs stand where the base has
them. Integration can therefore place either revision's views in the same
place of the chip. The final tag partition's power is 28.81 mW against
29.14 mW in the base, an estimate that rests on the SRAMs' typical power.

Pin comparison
--------------

The final revision must keep every pin of every level where the base has it,
with the same direction, on the same layers and with the same rectangles.
Ports may be added for the forwarding path only, and the base already
reserves its pins on ``u_tag`` (:doc:`partitions`, Reserved pins). The pins
are read from each level's routed DEF, with every rectangle of a pin placed
at its pin's location and turned by its orientation, and each level of the
base is compared with the same level of the final revision. A level's pins
are also checked against its LEF abstract where one is given, so that the
views read by the level above and by the chip agree with the layout.

The status of each pin is one or more of the following.

=========== =================================================== ========
status      meaning                                             outcome
=========== =================================================== ========
same        direction, layers and rectangles unchanged          pass
added       the pin exists in the final revision alone          listed
moved       the centre of the pin's shapes is elsewhere         fail
resized     a shape is wider, narrower, taller or shorter       fail
layer       a shape is on another layer                         fail
direction   the pin's direction has changed                     fail
reshaped    the shapes are arranged otherwise about one centre  fail
removed     the pin exists in the base alone                    fail
=========== =================================================== ========

An added pin is listed but does not fail the comparison, so whether it
belongs to the forwarding path must be judged from its name. The comparison
also fails when the die area of a level differs between the revisions, when
a LEF abstract differs from its DEF in any pin or in its size, and when it
can't read its inputs. A missing DEF or LEF, a DEF that
does not end with ``END DESIGN``, a PINS section whose pin count is wrong and
a line of a pin that can't be parsed each fail the check rather than let it
pass on what was read.

``make check-pins`` compares the base DEF of each level
(``PINS_BASE_DEF_<level>``, the level's ``6_final.def``) with the DEF of the
same level of the final revision (``PINS_FINAL_DEF_<level>``, the
``6_final.def`` of ``l1d_tag_final`` and ``l1d_final``), and checks the
partitions' pins against their abstracts (``PINS_BASE_LEF_<level>`` and
``PINS_FINAL_LEF_<level>``). The data bank is shared by both revisions, so
its final DEF is the base one. The sign-off run does not
write the top's abstract, so the top's pins are checked against it only when
the build holds one (``make views-l1d``). The table of every pin (level,
pin, status, and the layer and corners of the pin in each revision, in um) is
written to ``build/checks/pins.rst`` and the messages to
``build/checks/logs/pins.log``.

``make check-pins-selftest`` changes one pin (``fill_valid``, or
``PINS_FAULT_PIN``) in copies of the tag partition's routed DEF. The
comparison must fail on the pin moved by one M4 track along its edge, on the
moved pin against the unchanged abstract, on the pin removed, on a rectangle
with a coordinate cut off and on a DEF that does not exist. It must pass on a
copy of the pin under a new name and list that pin as added.

