Closure on the outline targets
==============================

Every level was laid out again on the outlines that the utilization
targets give: the data bank 195.426 x 100.440 um, the tag partition
49.464 x 345.060 um across the middle of the bank column
(runs/l1d_tag_outline.rst), and the top 300.078 x 463.860 um with a west
strip of 37.908 um. This record gives the failures met on the way, their
causes and the fixes, in the order of the levels.

Data bank
---------

Widened to 195.426 um, the bank placed its pins again, and its first
sign-off run failed setup by 4.97 ps at ten SRAM write-data ends behind
the injection bits. The flow's own ECO had stopped at -14.48 ps, on the
error-log outputs (``err_row``), and taking more area per picosecond
(``tools/layout_eco.tcl``) changed nothing:

.. code-block:: text

   fail setup/func/SS: -0.004974 ns (at least 0), inj_b_bit[8] to u_sub0.u_data3.u_ram/wd_in[186]
   eco: 5_3_eco_after setup -14.48 ps, hold 11.29 ps
   [WARNING RSZ-0062] Unable to repair all setup violations.

Aiming 20 ps further at the tree's and the global route's repairs made
it worse (-58.19 ps at ``err_row[2]`` after global route). The path is
short, a register, its port buffer and two inverters, but the register
is clocked 247 ps after the clock's entry, 49 ps after the register that
the port budgets count from, and a partition output had 250 ps. The
castout-read outputs (``cr_data``) are made the same way and were next
(-17.23 ps). Both go a short way, to the top's error log beside the
bank's west edge or across the vertical channel to the tag partition, so
they take 100 ps of the other side's share: the bank's ``err_*`` and
``cr_*`` outputs are due at 350 ps, and the tag partition's ``cr*``
inputs at 400 ps, which leaves the tag partition 850 ps to its castout
buffer.

Tag partition
-------------

Built on the trial's layout (``tag_short_ports``) with the bank's final
pins, the partition's ECO ended at -41.64 ps on the line events, whose
pins lay in the south channel, 90 um from the line control:

.. code-block:: text

   Startpoint: u_line_ctl.ln_addr[36]$_DFFE_PP_
   Endpoint: ln_addr[36] (output port clocked by clk)
      -39.85   slack (VIOLATED)

The line events moved to bank 2's store stretch beside the requests.
Routed, the partition then missed by 3.75 ps ahead of its ECO, which
ended at +5.77 ps setup and +11.60 ps hold; the new step of the ECO that
pads ends which hold repair leaves short (runs/l1d_tag_hold_eco.rst)
padded one.

Top
---

The top's trial global routes, on the tag partition's earlier views,
found global placement putting the top's registers into the new room
beside the tag partition: the line events' skid registers beside the
column's south end, and a load port's request registers in the rows east
of the partition, both far from their other ends. Soft blockages over
those areas, as over the channels, fixed both; closing also the rows
beside the fill and castout pins pushed the port buffers away and made
the partition's east edge crowded, so those rows stay open.

======================================= ============ ============ ============ ============
trial global route of the top           no keep-out  column ends  and east     but port
                                                                  rows         rows open
======================================= ============ ============ ============ ============
tracks over, last pass                  356          110          7,681        584
gcell edges short of tracks             118          87           5,744        89
======================================= ============ ============ ============ ============

The flow's global route of the final top ended 3 tracks over on 3 gcell
edges, none short, and the detailed route left no violation. The ECO
balanced three branches of the top's tree and the partitions' clock
pins, and repaired hold to 13 ps: the flat analysis counts the store
inputs' budgets from the mean arrival over every register of the block,
the partitions' included, which the top's own timing can't see, and read
their hold 7.8 ps worse than the top's timing on the first full pass.

The top's whole sign-off run passed 28 checks, DRC and LVS among them,
and failed the static IR drop alone:

.. code-block:: text

   fail drop/VDD: 2.8711 % (at most 1.75), 20.1 mV at u_bank0 (136.689, 399.012)
   fail drop/VSS: 2.9864 % (at most 1.75), 20.9 mV at u_bank2 (136.689, 176.1)
   note: each l1d_bank counts with the 57.45 mW of its own run
   note: each l1d_tag counts with the 28.88 mW of its own run

The sign-off command now counts each partition's whole power, 258.7 mW
in all, in the top's grid; the run of the first full pass counted the
top's own 7.5 mW and read 0.45% and 0.51%. A trial with the top's M7
straps at 5.4 um instead of 10.8 um (same layouts otherwise, ``--only
power,ir``) read 1.93% and 2.06%, and the top's ECO then ended at -12.12 ps
of setup against +4.95 ps, since the straps take M7 tracks from the
top's wires. The grid above M7 has to carry more as well; this is open.

Results
-------

====================================== ============== ============== ==============
figure                                 l1d_bank       l1d_tag        l1d
====================================== ============== ============== ==============
die (um)                               195.426 x      49.464 x       300.078 x
                                       100.440        345.060        463.860
flow after ECO, setup / hold (ps)      +4.22 / +10.92 +5.77 / +11.60 +4.95 / +13.92
sign-off setup / hold (ps)             +6.5 / +10.3   +11.5 / +12.2  +10.1 / +13.7
static IR drop (worst net)             0.61%          0.40%          2.99% (open)
utilization after routing              49.7%          43.0%          14.2%
sign-off verdict                       SIGNOFF PASS   SIGNOFF PASS   FAIL on ir alone
====================================== ============== ============== ==============

The project's own checks on these layouts (``make own-checks``) all pass:
flat clock insertion 519.0 ps and skew 78.0 ps; flat setup +7.3 ps at the
slow corner and hold +10.9 ps at the fast one in both modes; scan 48 of
48 top chains through the partitions, 23,883 flops, longest 974; outline
1.546; widest channel 10.920 um; SLVT 0%; no control output unknown after
reset; every pin of every level kept against itself.

Not run: ``make signoff`` from a clean checkout on these layouts; the
levels were built and signed off one by one in the working build, and
the sign-off of record for each level is the run named in the README.
