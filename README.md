# Entresol-L1D

Entresol-L1D is the 64 KB, eight-bank level-one data cache of a server core,
in ASAP7 at 800 MHz. It holds 256 sets of four 64-byte lines with SEC-DED
per 128 bits (the poison bit of each word inside the code), serves two
32-byte loads, a store, a line reload and a castout read each cycle, and is
built as three hardened levels: the data bank partition `l1d_bank` (placed
four times, 16 SRAMs each), the tag and line-buffer partition `l1d_tag`
(8 tag SRAMs, arbiter, reload and castout buffers) and the top `l1d` (ports,
return queues, APB registers). The specification is in
[doc/spec.rst](doc/spec.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), and what chip integration needs in
[doc/integration.rst](doc/integration.rst).

<img src="doc/images/l1d_routed.png" width="420" alt="routed top: the west strip, four data banks stacked north to south with the channels between them, the shorter tag partition east of the column's middle with the top's own areas beside its ends, and the M8 and M9 supply straps over all">

The picture is the routed top of commit `a70e264` drawn from its GDS
(`make doc/images/l1d_routed.png`): the west strip with the top's logic,
the four banks, the three channels and the vertical channel that carry the
top's wires, the tag partition across the middle of the column with the
top's own areas beside its ends, and the top's supply straps. The routed
data bank is in [doc/images/l1d_bank_routed.png](doc/images/l1d_bank_routed.png)
and the top's floorplan in [doc/images/l1d_floorplan.png](doc/images/l1d_floorplan.png).

**Status: not signed off as a whole.** On the outlines that the
utilization targets give, both partitions are signed off by whole runs
of the sign-off command in both modes at the slow, typical and fast
corners (commit `a70e264`, layouts of the working build): `l1d_bank`
SIGNOFF PASS with 29 checks, `l1d_tag` SIGNOFF PASS with 28. The top's
whole run on the same layouts is recorded in the table below. The
project's own checks all pass on them. `make signoff` from a clean
checkout was not run on these outlines; its last run was on the earlier
floorplan (`d60a790`, 190 minutes). The pending list holds the top's IR
drop (below). The bench gained two directed parts after these runs
(commit `576ef38`); with them the top's bench, coverage and mutants and
the partitions' benches pass, as the table gives.

| level | outline (die, um) | whole sign-off run (commit `a70e264`) | setup / hold, extracted (ps) | static IR drop |
|---|---|---|---|---|
| `l1d_bank` | 195.426 x 100.440 (core 2.160 0.270 193.266 100.170) | SIGNOFF PASS, 29 checks | +6.5 / +10.3 (estimate at SRAM pins) | 0.61% (estimate) |
| `l1d_tag` | 49.464 x 345.060 (core 2.160 0.270 47.304 344.790) | SIGNOFF PASS, 28 checks | +11.5 / +12.2 (estimate at SRAM pins) | 0.40% (estimate) |
| `l1d` | 300.078 x 463.860 (core 1.080 1.080 298.998 462.780) | SIGNOFF FAIL on ir alone, 28 checks passed (DRC on the 292 windows that the sign-off command draws, LVS, levels and goals among them); ir is now pending | +10.1 / +13.7 (estimate: partitions' views) | 2.87% / 2.99% (open, limit 1.75%; estimate) |

Figures marked as estimates rest on the SRAMs' typical-only timing and
power views or, at the top, on the partitions' abstracts: the SRAMs'
clock-to-output and setup at the slow and fast corners (derated by 10%),
SRAM power, and therefore the IR drop and every slack on a path that
touches an SRAM or crosses a partition's pins at the top.

## Targets and results

| target | limit | result | source |
|---|---|---|---|
| load throughput, random aligned hits | at least 1.75 loads per cycle | 1.876 | bench `test=workload`, sign-off runs |
| load latency without conflicts | at most 7 cycles | 7 | bench `test=latency` |
| setup, slow corner, 5% OCV, 35 ps, extracted | 0 ps | bank +6.5 ps, tag +11.5 ps, top +10.1 ps (estimates where SRAMs are on the path) | sign-off runs, `a70e264` |
| hold, fast corner, extracted | 0 ps | bank +10.3 ps, tag +12.2 ps, top +13.7 ps | sign-off runs, `a70e264` |
| detailed-route violations | none | 0 at every level | run `l1d_closure` |
| global-route overflow of the top | none | 3 tracks on 3 gcell edges, none short of free tracks | run `l1d_closure` |
| clock insertion, flat | at most 595 ps | 519.0 ps | `make check-clock-tree`, `a70e264` |
| clock skew, flat | at most 100 ps | 78.0 ps | `make check-clock-tree`, `a70e264` |
| flat timing, whole hierarchy | 0 ps | setup +7.3 ps (slow); hold +32.8 ps (slow), +10.9 ps (fast), both modes | `make check-flat-timing`, `a70e264` |
| static IR drop | 0.75% per partition, 1.75% top | bank 0.61%, tag 0.40%, top 2.87% and 2.99% (open) (estimates: SRAM power) | sign-off runs |
| DRC and LVS | clean | bank and tag clean; top clean (0 violations) | sign-off runs |
| utilization, data bank | 50% | 49.7% | `make check-utilization-l1d_bank` |
| utilization, tag partition | about 45% (53% final) | 43.0% with the base netlist | `make check-utilization-l1d_tag` |
| die area goals | bank 19,430 to 19,830 um2, tag 16,200 to 17,250 um2 | 19,629 and 17,068 um2 | sign-off runs (goals) |
| top channels | at most 12 um | 10.920 um | `make check-channels` |
| outline | about 1.6:1 | 1.546 (300.1 x 463.9 um) | `make check-cells-outline` |
| SLVT share | at most 25% | 0% at every level | `make check-slvt` |
| scan chains | at most 1,000 flops | 48 of 48 chains of the routed top shifted through the partitions' chains, 23,883 flops, longest 974; bank 8 chains, longest 324; tag 8 chains, longest 822 | `make check-scan` |
| no control output unknown after reset | 0 | 0 of 10, in the RTL and in the final netlists | `make check-reset`, `make check-reset-netlist` |
| coverage | 90% of lines and branches | bank 100% / 100%, tag 98.9% / 96.0%, top 98.3% / 95.5% | sign-off runs |
| mutants, all / control | 85% / 70% per level | bank 100% / 95%, tag 96.7% / 80%, top 96.7% / 90% | sign-off runs; [runs/l1d_mutants.rst](runs/l1d_mutants.rst) |

The runs behind these figures are recorded in [runs/](runs/): the
outline trials of the tag partition in
[runs/l1d_tag_outline.rst](runs/l1d_tag_outline.rst), its hold ECO in
[runs/l1d_tag_hold_eco.rst](runs/l1d_tag_hold_eco.rst), and the closure
of every level in [runs/l1d_closure.rst](runs/l1d_closure.rst), with the
table of all runs in [runs/runs.csv](runs/runs.csv) and the sign-off
figures in [runs/signoff.csv](runs/signoff.csv).

### Cells

| level | synthesized cells | estimate | routed instances |
|---|---|---|---|
| `l1d_bank` (x4) | 14,749 | 20,000 | 22,646 |
| `l1d_tag` | 24,682 | 20,000 (23,500 final) | 38,007 |
| `l1d` own | 17,376 | 17,000 | 43,000 |
| total | 101,054 | about 110,000 | |

The bank is 26% under its estimate in cells, but not in area. The
estimate came from the area that 50% utilization admits (3,529 um2) at an
average of 0.176 um2 a cell. The bank's cells average 0.203 um2 (2,991
um2 for 14,749 cells), since 2,590 of them are scan flip-flops of 0.365
um2, about a third of its cell area, and those cells fill its outline to
the 50% target. The tag partition is 23% over its base estimate and above
its final one; the final drop's cells come on top (review item F10).
Synthesized, the whole block has 101,054 cells, 92% of the plan's
110,000.

## RTL

The RTL was frozen at commit `c38deb1` for layout. Two changes came
after it, each from a trial route or a review and each given in its
commit and in [runs/l1d_tag_outline.rst](runs/l1d_tag_outline.rst): the
castout read data of the four banks is ORed in pairs beside the inner
banks' pins (`l1d_tag_read_pair`), and the reload poison bits have a
register for each half of the bank column. Equivalence, the tag
partition's bench, coverage and mutants, and both partitions' whole
sign-off runs passed on them. The base RTL has not changed since commit
`a839474`.

## What is closed and what is open

Closed: the specification, the interface and the design review tables
(R1 to R16, C1 to C5, and the reviews of the narrow and the shorter tag
partition and of the final drop, [doc/design_review.rst](doc/design_review.rst));
the three Murphi models, the message model with the state upgrade and the
forwarding model of the final drop ([doc/models.rst](doc/models.rst),
`make model`); the RTL of every level; the self-checking testbench
([doc/testbench.rst](doc/testbench.rst)); constraints by mode; the
floorplans at the outline targets, pins, power grids, clock trees and
scan of every level; every level to GDS; the partitions' sign-off (both
SIGNOFF PASS); the project's own checks, each seen to fail on a bad input
(`make own-checks-selftest`, `make check-pins-selftest`); the pin
comparison between revisions ([doc/integration.rst](doc/integration.rst));
the hand-off views of the base revision (`make handoff`).

Open:

- The top's static IR drop: 2.87% on `VDD` and 2.99% on `VSS` against its
  1.75% share, at the banks' supply pins in the middle of the column (whole
  run of commit `a70e264`). The sign-off command now counts each
  partition's whole power in the top's grid, 4 x 57.45 and 28.88 mW from
  the partitions' own runs (estimates, mostly SRAM power), where the first
  full pass's run counted the top's own 7.5 mW (0.45% and 0.51% then). The
  top's M7 straps cross the partitions every 10.8 um; a trial at 5.4 um
  took the drop to 1.93% and 2.06% and setup after the ECO from +4.95 to
  -12.12 ps, so the fix needs a heavier grid above M7 as well, and was not
  taken. It stands in the pending list.
- `make signoff` from a clean checkout on the new outlines, which takes
  about three hours; the levels were signed off one by one on the
  working build.
- The final drop (fill forwarding): its RTL and testbench patches in
  `eco/`, its layout in the base outline, the `l1d_tag_final` and
  `l1d_final` configurations and their sign-off, and release 1.0. The
  forwarding model, the review of the drop's plan, the pin comparison and
  the hand-off machinery for both revisions are in place. The drop must
  fit the tag partition's outline; with the base netlist at 43.0%, the
  drop's cells decide whether the 53% target is met (review item S11).
- The review items that are inputs to the final drop (N2, N3, N11, S2,
  S5, S7, S8, S11, F2 to F11).

## Building and testing

The test command is `make ci`, which `.ci/run` calls: the sign-off
command's lock, design, bench, coverage and mutant checks at every level,
the three levels side by side on shares of the runner's cores; and, one
job at a time beside them, synthesis and the cell report, both
partitions' flow through global placement with the bank's equivalence
check against the RTL, the early constraint checks of every level (the
partitions on their placed layouts, whose scan chains are stitched) and
the floorplan check of the placed bank. It took 17 minutes on a clean clone of `79042ed`.

`make signoff` takes every level to GDS, runs the sign-off command on each
and then the project's own checks, and writes `build/signoff-summary.txt`.
Each level's layout runs with a fixed thread count (bank 6, tag partition
8, top 8), so that a run repeats exactly. A partition's sign-off run takes
about 30 minutes and the top's about 90, most of it DRC, and each takes
10 to 16 GB of memory. `make handoff` collects every level's views into
`build/handoff/`, and `make check-pins` compares the pins of the two
revisions.

The project needs the machine's `signoff` command (version 1.6d), which is
the sign-off of record, OpenROAD-flow-scripts with the ASAP7 platform
(`$FLOW_HOME`), Verilator, and `rumur` for `make model` (Debian package
rumur). Synthesis, the router, the simulator and the equivalence checker are
named, with their versions and the steps they run, in
[tools/README.rst](tools/README.rst). `build/` is the work folder and is
never committed.
