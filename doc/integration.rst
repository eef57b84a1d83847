Integration notes
=================

Entresol-L1D is delivered as one hardened macro, ``l1d``, for each core. It
contains four copies of the data bank partition and one tag partition, all
hardened inside it, so the chip sees a single block with one outline, one set
of pins and one set of timing views. This document lists what the chip team
needs to place and connect it. The port list and protocols are in
:doc:`interface`, and the derivation of every figure quoted here is in
:doc:`spec`.

Outline and pins
----------------

The block is a rectangle 463.860 um tall and 302.616 um wide (1.53:1), with
the coordinates of its pins given in :doc:`floorplan`. The pins are grouped by
the unit that they face, so the block is meant to sit with its west edge
toward the load/store unit and its east edge toward L2.

========= ================================================================ =====
edge      interfaces                                                       pins
========= ================================================================ =====
west      ``clk``, ``rst_n``, load request and load return (both ports),   994
          store write, line event
east      fill, castout                                                    603
north     ``pclk``, ``presetn``, APB                                       83
south     ``scan_en``, ``scan_in``, ``scan_out``                           97
========= ================================================================ =====

Signals inside the block route up to M7, and M8 and M9 carry its power grid.
Chip-level signal wiring must not cross the block on any layer up to M9. The
outline, every pin and the placement of the tag SRAMs are the same in both
revisions.

Clocks and resets
-----------------

``clk`` is the core clock at 800 MHz and enters on the west edge. ``pclk`` is
the APB clock at 100 MHz, asynchronous to ``clk``, and enters on the north
edge. Both run at 10 ns in scan shift. The insertion delay from the ``clk``
pin to every register and SRAM inside the block is at most 595 ps, with a
skew of at most 100 ps, and the chip's clock tree should balance the
load/store unit and L2 control against that latency. The block's Liberty view
gives the latency at each corner.

``rst_n`` and ``presetn`` are active low. Each may be asserted asynchronously
at any time, alone or together, and is released inside the block through its
own synchronizer. The chip's reset sequence must respect the following:

* The load/store unit and the store queue are reset with ``rst_n``, because a
  core reset abandons every transfer on their ports.
* L2 must be told of every core reset, because it must then drop a
  half-received castout of this cache, withdraw a first fill beat that it is
  presenting and cancel the lines requested before the reset that it has not
  started (:doc:`interface`, Resets in mid-transfer).
* The cache leaves core reset only after the APB configuration has been sent
  to it, so ``pclk`` must run and ``presetn`` be released for the ports to
  become ready.

The behaviour of each reset alone, and the start-up sequence with its timing,
are specified in :doc:`registers` (Resets).

Port budgets
------------

Every port is registered inside the block next to its pin, so each interface
leaves the neighbouring unit most of a cycle. The external delays that the
block has been closed against are the following, counted from the mean clock
arrival at the block's port registers, for inputs and outputs alike.

==================================== =====================
interface                            external delay (ps)
==================================== =====================
load request                         500
load return, line event              625
store write                          440
fill, castout                        680
APB (on ``pclk``)                    4,000
every port in scan shift (10 ns)     4,000
==================================== =====================

Inputs are assumed to be driven by a ``BUFx4_ASAP7_75t_L`` and outputs to see
a load of 5 fF. The block's timing views hold the arcs for every port, and
the chip's timing must use them with the chip's own wire to the pin.

Scan
----

Scan is full and mux-D, shifted at 100 MHz with ``scan_en`` high in both
clock domains. The block has 48 chains, each of at most 1,000 flip-flops and
each in one clock domain. Chain 47 is clocked by ``pclk`` and the others by
``clk`` (the chain map is in :doc:`interface`, Scan). The block is timed for
shift with both clocks at 10 ns and their rising edges together, so the
tester must drive ``clk`` and ``pclk`` that way. Every stage is an SDFH
flip-flop that inverts, so a chain of odd length delivers the complement of
what it was given. In functional operation ``scan_en`` must be held at 0.

Power
-----

The supply nets are ``VDD`` and ``VSS``. The top level carries them on M8 and
M9 straps, which reach each partition's M6 pins through M7, and the block's
supply pins are its M9 straps. The chip's grid must connect to those straps
along their length. The static IR-drop limit of 2.5% per rail is measured
from the block's supply pins, and the chip's own drop comes on top of it. At
full activity the 72 SRAMs draw 78.4 mW. The block's total power at the
workload is given with the sign-off results.

Hand-off views
--------------

Each level (``l1d``, ``l1d_tag`` and ``l1d_bank``) is delivered in each
revision with the following views, built from a clean checkout by the
repository's Makefile and each signed off.

================ ===============================================================
view             contents
================ ===============================================================
GDS              the layout, with the partitions merged into the top
LEF              the abstract, with pins, obstructions and supply pins
Liberty          one view per corner (SS, TT and FF), each written on its own
netlist          the routed Verilog netlist
SPEF             the extracted parasitics
SDC              the constraints, one file per mode (``func``, ``shift``)
================ ===============================================================

The pins of the two revisions are compared level by level as described in
`Pin comparison`_.

Revisions
---------

Two revisions are delivered from the same outline and pins.

========== =================================================================
revision   contents
========== =================================================================
base       the A0 stepping, in which a load that misses returns a miss and
           the load/store unit retries it after the line's fill notice
final      the base with fill forwarding, in which a load that misses, but
           whose half-line has arrived from L2, returns as a hit with
           ``ldN_ret_state`` 0 within the same seven cycles
========== =================================================================

The final revision reuses the signed-off data bank database unchanged and
rebuilds only the tag partition and the top, so its partitions' views differ
from the base only for ``u_tag``. A load/store unit that is to work with both
revisions must treat a hit with state 0 as data that no store may use, and
must still wait for the fill notice before it counts the line as present.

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
(``PINS_BASE_DEF_<level>``, the level's ``6_final.def``) with its final DEF
(``PINS_FINAL_DEF_<level>``), and checks the partitions' base pins against
their abstracts (``PINS_BASE_LEF_<level>``). The final DEFs and their
abstracts (``PINS_FINAL_LEF_<level>``) are given on make's command line once
the final revision is built, for example::

   make check-pins PINS_FINAL_DEF_l1d_tag=<final tag DEF> \
     PINS_FINAL_LEF_l1d_tag=<final tag LEF> PINS_FINAL_DEF_l1d=<final top DEF>

Until then each level's final DEF is its base DEF, and the report states that
the base was compared against itself. The data bank is shared by both
revisions, so its final DEF stays the base one. The sign-off run does not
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

What the neighbours must do
---------------------------

The cache relies on these rules at its ports, which are part of the interface
and are checked by the testbench's models of the load/store unit and L2.

Load/store unit:

* hold ``valid`` and the payload of every request until its handshake,
* send a store only to a way that a load return showed in state E or M, never
  to a line after accepting its evict notice, and never to a way learned from
  a return between a line's evict notice and its next fill notice,
* forward its own store data only to loads of the same half-line that it
  sends before the store's handshake (a load accepted at or after that
  handshake sees the store),
* accept line events without waiting for any other port of the cache, and
  load returns without waiting for a fill beat or a line event.

L2:

* send at most three lines partly at any time, with ``fill_state`` not 0 and
  the same on both beats of a line,
* never make a last beat or ``co_ready`` wait for the fill port,
* order a castout that it has taken ahead of any later fill of that line,
* follow the core-reset rules above.
