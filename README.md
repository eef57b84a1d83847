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

The picture is the routed base top of the layouts of commit `681e76e`,
drawn from its GDS (`make doc/images/l1d_routed.png`): the west strip with the top's logic,
the four banks, the three channels and the vertical channel that carry the
top's wires, the tag partition across the middle of the column with the
top's own areas beside its ends, and the top's supply straps, M8 every 5.4
um and M9 every 10.8 um. The final drop's routed tag partition, from the
same layouts, is in
[doc/images/l1d_tag_final_routed.png](doc/images/l1d_tag_final_routed.png);
the routed data bank in
[doc/images/l1d_bank_routed.png](doc/images/l1d_bank_routed.png) and the
top's floorplan in [doc/images/l1d_floorplan.png](doc/images/l1d_floorplan.png)
are drawn from earlier layouts (commits `cd566ba` and `1f82098`).

**Status: signed off.** One `make signoff` of commit `e57c8c2` in the
working tree (2026-12-23, 2 hours 16 minutes), which made every layout
again from the synthesized netlists, gave SIGNOFF PASS at every level of
both revisions, the lock check included, and every own check of both
revisions passed in it, the flat timing included
([runs/apb_first_access.rst](runs/apb_first_access.rst), Sign-off run).
Its figures equal those of the earlier `make signoff` from a clean
checkout of commit `4d2a0a8` in an empty build folder
([runs/l1d_top_trim.rst](runs/l1d_top_trim.rst), One make signoff from a
clean checkout) but for coverage, which the bench's new part `apb_first`
raised. Its layouts are made from the same inputs as those of commit
`681e76e`: the commits since change the bench, records and documents
alone. The pending list ([signoff/pending](signoff/pending)) is empty. The
release bars were not run on these layouts. Two
revisions are built: the base (A0) and the final drop with fill
forwarding, whose RTL and bench are the patches in [eco/](eco/). Release
1.0 was made from commit `1675597`
([runs/release_1.0.rst](runs/release_1.0.rst)).

| level | outline (die, um) | `make signoff` of `e57c8c2` | setup / hold, extracted (ps) | static IR drop |
|---|---|---|---|---|
| `l1d_bank` (both revisions) | 195.426 x 100.440 (core 2.160 0.270 193.266 100.170) | SIGNOFF PASS, 28 checks passed | +6.1 / +12.2 (estimate at SRAM pins) | 0.61% (estimate) |
| `l1d_tag` | 49.464 x 345.060 (core 2.160 0.270 47.304 344.790) | SIGNOFF PASS, 28 checks passed | +17.5 / +11.9 (estimate at SRAM pins) | 0.40% (estimate) |
| `l1d` | 300.078 x 463.860 (core 1.080 1.080 298.998 462.780) | SIGNOFF PASS, 29 checks passed | +6.7 / +12.4 (estimate: partitions' views) | 1.54% (estimate) |
| `l1d_tag_final` | base outline | SIGNOFF PASS, 29 checks passed | +19.6 / +8.5 (estimate at SRAM pins) | 0.40% (estimate) |
| `l1d_final` | base outline | SIGNOFF PASS, 30 checks passed | +23.3 / +12.4 (estimate: partitions' views) | 1.54% (estimate) |

Figures marked as estimates rest on the SRAMs' typical-only timing and
power views or, at the top, on the partitions' abstracts: the SRAMs'
clock-to-output and setup at the slow and fast corners (derated by 10%),
SRAM power, and therefore the IR drop and every slack on a path that
touches an SRAM or crosses a partition's pins at the top. Every figure in
this section and the next comes from the `make signoff` run of `e57c8c2`
above (sign-off figures in [runs/signoff.csv](runs/signoff.csv), written
by its runs; its summary and the own checks' lines in
[runs/apb_first_access.rst](runs/apb_first_access.rst)) unless a run is named.
The release bars (`--release`) were last run on the layouts of commit
`fa5b9bf`, not on these.

## Targets and results

| target | limit | base revision | final revision | source |
|---|---|---|---|---|
| load throughput, random aligned hits | at least 1.75 loads per cycle | 1.876 | 1.876 | bench `test=workload`, sign-off runs |
| load latency without conflicts | at most 7 cycles | 7 | 7; forwarded loads 7 (634 forwarded) | bench, sign-off runs |
| setup, slow corner, 5% OCV, 35 ps, extracted | 0 ps | bank +6.1, tag +17.5, top +6.7 ps | tag +19.6, top +23.3 ps | sign-off runs |
| hold, fast corner, extracted | 0 ps | bank +12.2, tag +11.9, top +12.4 ps | tag +8.5, top +12.4 ps | sign-off runs |
| static IR drop | 0.75% per partition, 1.75% top | bank 0.61%, tag 0.40%, top 1.54% (estimates: SRAM power) | tag 0.40%, top 1.54% | sign-off runs |
| global-route overflow | none short of free tracks | not read on this build; every level routed with no router violation, and sign-off passed routing and DRC | same | runs `l1d_closure`, `tag_final_split` for the earlier figures |
| clock insertion, flat | at most 595 ps | 544.8 ps | 495.2 ps | `make check-clock-tree` (`CHECK_REVISION=final` for the final) |
| clock skew, flat | at most 100 ps | 69.3 ps | 72.8 ps | same |
| flat timing, whole hierarchy | 0 ps | setup +7.5 ps at the slow corner (`st_addr[33]`, top only); hold +42.1 ps (slow) and +9.6 ps (fast, `st_data[72]` into the store buffer), both modes; `scan_en` hold in shift +51.0 ps at the `clk` and +332.9 ps at the `pclk` registers (fast) | setup +11.7 ps at the slow corner (`ln_ready`); hold +41.5 ps (slow), +4.1 ps (fast, the output `ld1_ret_data[228]`), both modes; `scan_en` hold in shift +61.2 / +480.0 ps (fast) | `make check-flat-timing` |
| utilization, data bank | 50% | 49.2% | shared | `make check-utilization` |
| utilization, tag partition | 45% base, 53% final | 43.9% | 48.0% (6,025 of 12,553 um2; 48.0 to 53.5% allowed): at the lower bound, 5 points under the target, since the outline was set by routing | `make check-utilization-l1d_tag_final` |
| die area goals | bank 19,430 to 19,830 um2, tag 16,200 to 17,250 um2 | 19,629 and 17,068 um2 | 17,068 um2 | sign-off runs (goals) |
| pins against the base | every pin kept | | bank 1,981 of 1,981, tag 4,538 of 4,538, top 1,779 of 1,779 | `make check-pins` |
| tag SRAM places against the base | unchanged | | 8 of 8 | `make check-final-macros` |
| bank files of the final top | the signed-off ones | | 5 of 5 identical (GDS, LEF, Liberty at three corners) | `make check-final-bank` |
| top channels | at most 12 um | 10.920 um | 10.920 um | `make check-channels` |
| outline | about 1.6:1 | 1.546 (300.1 x 463.9 um) | same outline | `make check-cells-outline` |
| SLVT share | at most 25% | 0% at every level | 0% | `make check-slvt` |
| scan chains | at most 1,000 flops | 48 of 48 chains of the routed top shifted through the partitions' chains, 24,053 flops, longest 987; bank 8 chains, 2,609 flops, longest 327; tag 8 chains, 6,575 flops, longest 822 | tag 8 chains, 7,634 flops, longest 955; 48 of 48 chains of the final top, 25,112 flops, longest 987 | `make check-scan` |
| equivalence, synthesized netlist against RTL | proved | bank, tag, top EQUIVALENT | tag, top EQUIVALENT against the patched RTL | `make equiv` |
| coverage | 90% of lines and branches | bank 100 / 100%, tag 99.2 / 96.3%, top 98.7 / 96.0% | tag 99.2 / 96.5%, top 98.7 / 96.1% | sign-off runs |
| mutants, all / control | 85% / 70% per level | bank 100 / 90%, tag 100 / 100%, top 96.7 / 95% | tag 100 / 100%, top 93.3 / 95% | sign-off runs |

The runs behind these figures are recorded in [runs/](runs/): the
closure of the base in [runs/l1d_closure.rst](runs/l1d_closure.rst) and
the top's grid in [runs/l1d_ir_grid.rst](runs/l1d_ir_grid.rst), the final
tag partition's routing in
[runs/l1d_tag_final_route.rst](runs/l1d_tag_final_route.rst) and the
final top in [runs/l1d_final.rst](runs/l1d_final.rst), with the table of
all runs in [runs/runs.csv](runs/runs.csv) and the sign-off figures in
[runs/signoff.csv](runs/signoff.csv).

### Cells

| level | synthesized cells | estimate | routed cells |
|---|---|---|---|
| `l1d_bank` (x4) | 14,743 | 20,000 | 21,870 |
| `l1d_tag` | 24,718 | 20,000 | 39,118 |
| `l1d_tag_final` | 27,482 | 23,500 | 40,455 |
| `l1d` own | 17,477 | 17,000 | |
| `l1d_final` own | 17,484 | 17,000 | |
| total, base | 101,167 | about 110,000 | |
| total, final | 103,938 | about 110,000 | |

The bank is 26% under its estimate in cells, but not in area. The
estimate came from the area that 50% utilization admits (3,529 um2) at an
average of 0.176 um2 a cell. The bank's cells average 0.201 um2 (2,963
um2 for 14,743 cells), since 2,609 of them are scan flip-flops of 0.365
um2, about a third of its cell area, and those cells fill its outline to
the 50% target. The tag partition is 24% over its base estimate and 17%
over its final one; the final drop adds the forwarding logic and a second
set of reload entries, and drops the reload registers (review item F10,
specification, Reload buffer of the final drop). Synthesized, the base
block has 101,167 cells and the final one 103,938, 92% and 94% of the
plan's 110,000.

## RTL

The base RTL was frozen at commit `c38deb1` for layout. Two changes came
after it, each from a trial route or a review and each given in its
commit and in [runs/l1d_tag_outline.rst](runs/l1d_tag_outline.rst): the
castout read data of the four banks is ORed in pairs beside the inner
banks' pins (`l1d_tag_read_pair`), and the reload poison bits have a
register for each half of the bank column. Release 1.0 was built from the
RTL of commit `a839474`. Commit `cbf0878` then mended three of its faults
([runs/l1d_repairs.rst](runs/l1d_repairs.rst)): the core side of the APB
bridge takes its reset from the synchronized APB reset, the core-in-reset
level outlasts the core reset by 40 `clk` cycles so that STATUS.CORE_RESET
shows a reset of any length, and each bank reports its first corrected and
its first uncorrectable word separately, so that CE_LOG and UE_LOG each
take the first error of their own kind. The bank's error report is two
sets of outputs (`err_ce_*`, `err_ue_*`), 40 bits in place of 21.

The final drop is the patch `eco/rtl.patch` on that RTL and
`eco/tb.patch` on the bench, which `make` applies to a copy of the tree in
`build/final`, so the base still builds unchanged. Its forwarding window,
return slot, reload buffer and ordering rules are in the specification
(Fill forwarding). Its bench adds eight forwarding parts in one run and
predicts forwarded hits in every run ([doc/testbench.rst](doc/testbench.rst)).

## What is closed and what is open

Closed: the specification, the interface and the design review tables
([doc/design_review.rst](doc/design_review.rst)), with the items left to
the built layouts judged there; the Murphi models
([doc/models.rst](doc/models.rst), `make model`); the RTL of every level
and of the final drop, with the five repairs of release 1.0; the
self-checking testbench of both revisions, each of its checks seen to fail
on a bad input ([runs/final_bench_faults.rst](runs/final_bench_faults.rst)
for the last three of the final bench, [runs/l1d_repairs.rst](runs/l1d_repairs.rst)
for `bridge_reset`, `reset_pulse` and `mixed_errors` on the RTL of release
1.0, [runs/apb_first_access.rst](runs/apb_first_access.rst) for `apb_first`
and the APB master's wait-state check); constraints by mode, with the hold of `scan_en` checked at both
clocks' scan flip-flops in `shift`; the floorplans at the outline targets,
pins, power grids, clock trees and scan of every level; the sign-off:
SIGNOFF PASS at every level of both revisions in one `make signoff` from a
clean checkout of `4d2a0a8` and again in one of `e57c8c2`, with the equivalence of every level's
synthesized netlist with its RTL, the final levels' with the patched RTL
(`make equiv`), the flat timing of both revisions
(setup +7.5 and +11.7 ps, hold +9.6 and +4.1 ps at the fast corner) and
every other own check of both revisions in the same run, each seen to
fail on a bad input (`make own-checks-selftest`, `make
check-pins-selftest`; the flat analysis's `scan_en` checks on the
constraints of release 1.0); the pin comparison between the revisions
(every pin kept).

Open:

- The final tag partition's utilization is 48.0%, at the lower bound of
  the band that the project's check allows (48.0 to 53.5%) and 5 points
  under the requirements' 53%: the outline was set by routing in the base
  and final drop alike, and cells are not added to reach a size.
- The release bars were not run on these layouts. Their hand-off views
  were collected (`make handoff REVISION=base` and `REVISION=final`, 33
  views each in `build/handoff/`).
- Surviving mutants in the `make signoff` runs of `4d2a0a8` and `e57c8c2`, each left
  with a reason and no test that catches it
  ([runs/mutant_survivors.rst](runs/mutant_survivors.rst)):
  - both tops: mutant 29 (the reset of the APB side's acknowledge
    synchronizer stuck inactive), which by reasoning and a directed run,
    not proof, only delays the push of the reset values after an APB reset
    pulse shorter than a `clk` period, for which no time is specified; control
    mutant 104 in `l1d_tag_req_queue` (`accept` stuck at 1 in the store
    queue's age write), which only writes into a slot that is empty after
    the edge the age that a request entering it gets anyway. Control mutant
    103 (the clear of a load queue's `held_age` stuck) survived in the base
    top's run of `12cafbc` and in none since, with the same RTL; it has no
    test of its own;
  - final top: mutant 19, bit 2 of WAY_DISABLE's core-reset value
    inverted in `l1d_core_regs`, which no lookup reads before the
    configuration arrives;
  - bank: control mutants 96 and 108 in `l1d_bank_sub.sv` (a write enable
    without its chip enable, and `lk0_valid` beside `lk0_hit`), neither
    seen at the ports;
  - the tag partitions have none: the bench's parts `age_order`,
    `free_grant` and the second sweep of `fill_copies` catch the former
    survivors 31 (32 in the final drop) and control 95, 98, 100 and 108
    (110).
- Gaps of the specification and one fault of the simulator build that the
  sign-off command runs, found while testing the arbiter and the line
  buffers and listed in
  [runs/mutant_survivors.rst](runs/mutant_survivors.rst) (Weaknesses left
  open): no time bound for STATUS.CONFIG_PENDING after an APB reset, the
  configuration sent twice after a `presetn` pulse shorter than a `clk`
  period, request ages that stop at 7, and store and fill orders that are
  implied rather than stated.
- In the final bench, the forwarding parts share one run, which stops at 20
  errors, so a fault found by an early part hides the checks of the later
  ones ([runs/final_bench_faults.rst](runs/final_bench_faults.rst)).
- The testbench's power-up checks of the bridge reset see the fault
  through a pending command, since the simulator starts every flip-flop at
  zero; castout reads with mixed errors are not tested.
- The APB master's timing rests on the simulator's order of events at the
  `pclk` edge, where the slave takes the master's drives at the edge that
  they follow; its wait-state check is placed for that order
  ([runs/apb_first_access.rst](runs/apb_first_access.rst), Not run). The
  fault that check was written for, the reset value of `pready` inverted
  in `l1d_apb_regs`, is caught by the part `apb_first` in RTL runs on a
  faulty copy, and was not run at gate level.

## Building and testing

The test command is `make ci`, which `.ci/run` calls: the sign-off
command's lock, design, bench, coverage and mutant checks at every level
of the base, and the lock, design and bench checks of the final drop at
the top, side by side on shares of the runner's cores; and, one job at a
time beside them, synthesis and the cell report, both partitions' flow
through global placement with the bank's equivalence check against the
RTL, the early constraint checks of every level (the partitions on their
placed layouts, whose scan chains are stitched) and the floorplan check of
the placed bank. It passed in 28 minutes on a clean clone of `18ec266`
(the commits after it change records and documents alone), with an empty
home, on 6 cores beside the end of a sign-off run.

`make signoff` proves every level's synthesized netlist equal to its RTL
(`make equiv`, the final levels against the patched RTL), takes every
level of both revisions to GDS, runs the sign-off command on each and then
the project's own checks of both revisions (the final's as
`own-checks-revision-final`), and writes `build/signoff-summary.txt`. It
took 2 hours 5 minutes from an empty build folder on this machine (commit
`4d2a0a8`), and 2 hours 16 minutes at `e57c8c2` in a build folder that
held an earlier build of the same sources, in which every layout was made again. `SIGNOFF_RECORD` gives every level's run its
flags (`--record` to write `runs/signoff.csv`, `--release` for the release
bars, which compare the figures with that file, so the two can't share a
run), and `SIGNOFF_FLAGS_<level>` one level's own. The release build ran
`make signoff SIGNOFF_RECORD=--release SIGNOFF_FLAGS_l1d_final=--record`.
The final drop is built from a copy of the tree in `build/final` with the
patches in `eco/` applied (`make final-tree`). Each level's layout runs
with a fixed thread count (bank 6, tag partitions 8, tops 8), so that a run
repeats exactly: the release build gave the working build's layouts byte
for byte. In the `make signoff` run of `4d2a0a8` a level's layout took 4 to 6 minutes, a
partition's sign-off run 17 to 22 minutes and a top's 28, most
of it LVS and DRC. A partition's run takes up to 15 GB and a top's most of the machine's
47 GB. The two base partitions' runs go side by side and each top's run
alone; two partitions' runs beside the flat checks ran out of memory. `make
own-checks CHECK_REVISION=final` runs the own checks on the final layouts,
`make handoff REVISION=base` and `REVISION=final` collect every level's
views into `build/handoff/`, and `make check-pins` compares the pins of the
two revisions.

The project needs the machine's `signoff` command (version 1.6d), which is
the sign-off of record, OpenROAD-flow-scripts with the ASAP7 platform
(`$FLOW_HOME`), Verilator, `patch`, and `rumur` for `make model` (Debian
package rumur). Synthesis, the router, the simulator and the equivalence
checker are named, with their versions and the steps they run, in
[tools/README.rst](tools/README.rst). `build/` is the work folder and is
never committed.
