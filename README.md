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

The picture is the routed base top of commit `e5cf6de` drawn from its GDS
(`make doc/images/l1d_routed.png`): the west strip with the top's logic,
the four banks, the three channels and the vertical channel that carry the
top's wires, the tag partition across the middle of the column with the
top's own areas beside its ends, and the top's supply straps, M8 every 5.4
um and M9 every 10.8 um. The routed data bank is in
[doc/images/l1d_bank_routed.png](doc/images/l1d_bank_routed.png), the final
drop's tag partition in
[doc/images/l1d_tag_final_routed.png](doc/images/l1d_tag_final_routed.png)
and the top's floorplan in [doc/images/l1d_floorplan.png](doc/images/l1d_floorplan.png).

**Status: release 1.0 is made from commit `1675597` and is not signed off
as a whole.** On the release build, a clean checkout taken to GDS by `make signoff`, the sign-off command passed `l1d_bank`, `l1d_tag`, `l1d` and `l1d_tag_final` with its release bars. `l1d_final` passed every check but `levels` in its whole run, and `levels` passes alone once the final tag partition's run is there. The own checks pass but the final tag partition's utilization. Two revisions are built: the base (A0) and the
final drop with fill forwarding, whose RTL and bench are the patches in
[eco/](eco/).

The release build is one clean checkout with an empty build folder and
home. `make signoff` started on it at `ed6a7ff` and took every level of
both revisions to GDS, with the sign-off command's release bars at every
level that has a record and a recording run at the final top, which had
none (`make signoff SIGNOFF_RECORD=--release
SIGNOFF_FLAGS_l1d_final=--record`). Three commits were pulled into the
checkout during the run, before the base top's sign-off: the base top's
setup step after its ECO (`e5cf6de`, which laid the top out again from
its ECO), the tops' sign-off cores (`c2aa2be`) and a fix of a race between
two makes on one input stamp (`1675597`). The race had stopped the final
tag partition's run at its start, and the base top's run was killed when
the machine ran out of memory with a second run beside it. Both were run
again alone on the same build, as the release runs of their levels. Every
layout stage is redone by the content of its inputs, and the partitions'
and the final top's layouts were not touched by the pulled commits.

| level | outline (die, um) | sign-off run on the release build | setup / hold, extracted (ps) | static IR drop |
|---|---|---|---|---|
| `l1d_bank` (both revisions) | 195.426 x 100.440 (core 2.160 0.270 193.266 100.170) | SIGNOFF PASS with the release bars, 29 checks passed | +6.5 / +10.3 (estimate at SRAM pins) | 0.61% (estimate) |
| `l1d_tag` | 49.464 x 345.060 (core 2.160 0.270 47.304 344.790) | SIGNOFF PASS with the release bars, 29 checks passed | +11.5 / +12.2 (estimate at SRAM pins) | 0.40% (estimate) |
| `l1d` | 300.078 x 463.860 (core 1.080 1.080 298.998 462.780) | SIGNOFF PASS with the release bars, 30 checks passed (run again alone, see above) | +20.4 / +10.4 (estimate: partitions' views) | 1.54% (estimate) |
| `l1d_tag_final` | base outline | SIGNOFF PASS with the release bars, 30 checks passed (run again alone, see above) | +13.7 / +14.1 (estimate at SRAM pins) | 0.40% (estimate) |
| `l1d_final` | base outline | whole run with `--record`: SIGNOFF FAIL on `levels` alone, 29 checks passed; `levels` found no passing run of the final tag partition on its GDS, since that run had stopped on the race (see above); `levels` alone, after that run passed: 2 of 2 items (`signoff run --only levels`, not a sign-off) | +2.2 / +14.7 (estimate: partitions' views) | 1.54% (estimate) |

Figures marked as estimates rest on the SRAMs' typical-only timing and
power views or, at the top, on the partitions' abstracts: the SRAMs'
clock-to-output and setup at the slow and fast corners (derated by 10%),
SRAM power, and therefore the IR drop and every slack on a path that
touches an SRAM or crosses a partition's pins at the top. Every figure in
this section and the next comes from the release build (commit `1675597`,
summary excerpt in [runs/release_1.0.rst](runs/release_1.0.rst)) unless a
run is named.

## Targets and results

| target | limit | base revision | final revision | source |
|---|---|---|---|---|
| load throughput, random aligned hits | at least 1.75 loads per cycle | 1.876 | 1.876 | bench `test=workload`, sign-off runs |
| load latency without conflicts | at most 7 cycles | 7 | 7; forwarded loads 7 (653 forwarded) | bench, sign-off runs |
| setup, slow corner, 5% OCV, 35 ps, extracted | 0 ps | bank +6.5, tag +11.5, top +20.4 ps | tag +13.7, top +2.2 ps | sign-off runs |
| hold, fast corner, extracted | 0 ps | bank +10.3, tag +12.2, top +10.4 ps | tag +14.1, top +14.7 ps | sign-off runs |
| static IR drop | 0.75% per partition, 1.75% top | bank 0.61%, tag 0.40%, top 1.54% (estimates: SRAM power) | tag 0.40%, top 1.54% | sign-off runs |
| global-route overflow | none short of free tracks | every level | tag 9 tracks over, none short | runs `l1d_closure`, `tag_final_split` |
| clock insertion, flat | at most 595 ps | 527.5 ps | 546.8 ps | `make check-clock-tree` (`CHECK_REVISION=final` for the final) |
| clock skew, flat | at most 100 ps | 91.1 ps | 99.4 ps | same |
| flat timing, whole hierarchy | 0 ps | setup +2.6 ps (slow); hold +32.8 ps (slow), +10.9 ps (fast), both modes | setup +7.3 ps; hold +32.8 ps (slow), +10.9 ps (fast), both modes | `make check-flat-timing` |
| utilization, data bank | 50% | 49.7% | shared | `make check-utilization` |
| utilization, tag partition | 45% base, 53% final | 43.0% | 47.9% (miss: 48.0 to 53.5% allowed) | `make check-utilization-l1d_tag_final` |
| die area goals | bank 19,430 to 19,830 um2, tag 16,200 to 17,250 um2 | 19,629 and 17,068 um2 | 17,068 um2 | sign-off runs (goals) |
| pins against the base | every pin kept | | bank 1,962 of 1,962, tag 4,538 of 4,538, top 1,779 of 1,779 | `make check-pins` |
| tag SRAM places against the base | unchanged | | 8 of 8 | `make check-final-macros` |
| bank files of the final top | the signed-off ones | | 5 of 5 identical (GDS, LEF, Liberty at three corners) | `make check-final-bank` |
| top channels | at most 12 um | 10.920 um | 10.920 um | `make check-channels` |
| outline | about 1.6:1 | 1.546 (300.1 x 463.9 um) | same outline | `make check-cells-outline` |
| SLVT share | at most 25% | 0% at every level | 0% | `make check-slvt` |
| scan chains | at most 1,000 flops | 48 of 48 chains of the routed top shifted through the partitions' chains, 23,883 flops, longest 974; bank 8 chains, longest 324; tag 8 chains, longest 822 | tag 8 chains, 7,634 flops, longest 955; 48 of 48 chains of the final top, 24,942 flops, longest 974 | `make check-scan` |
| coverage | 90% of lines and branches | bank 100 / 100%, tag 98.9 / 96.0%, top 98.3 / 95.5% | tag 99.0 / 96.2%, top 98.4 / 95.6% | sign-off runs |
| mutants, all / control | 85% / 70% per level | bank 100 / 95%, tag 96.7 / 80%, top 96.7 / 90% | tag 96.7 / 80%, top 93.3 / 90% | sign-off runs |

The runs behind these figures are recorded in [runs/](runs/): the
closure of the base in [runs/l1d_closure.rst](runs/l1d_closure.rst) and
the top's grid in [runs/l1d_ir_grid.rst](runs/l1d_ir_grid.rst), the final
tag partition's routing in
[runs/l1d_tag_final_route.rst](runs/l1d_tag_final_route.rst) and the
final top in [runs/l1d_final.rst](runs/l1d_final.rst), with the table of
all runs in [runs/runs.csv](runs/runs.csv) and the sign-off figures in
[runs/signoff.csv](runs/signoff.csv).

### Cells

| level | synthesized cells | estimate | routed instances |
|---|---|---|---|
| `l1d_bank` (x4) | 14,749 | 20,000 | 22,646 |
| `l1d_tag` | 24,682 | 20,000 | 38,007 |
| `l1d_tag_final` | 27,458 | 23,500 | 40,144 |
| `l1d` own | 17,376 | 17,000 | |
| `l1d_final` own | 17,401 | 17,000 | |
| total, base | 101,054 | about 110,000 | |
| total, final | 103,855 | about 110,000 | |

The bank is 26% under its estimate in cells, but not in area. The
estimate came from the area that 50% utilization admits (3,529 um2) at an
average of 0.176 um2 a cell. The bank's cells average 0.203 um2 (2,991
um2 for 14,749 cells), since 2,590 of them are scan flip-flops of 0.365
um2, about a third of its cell area, and those cells fill its outline to
the 50% target. The tag partition is 23% over its base estimate and 17%
over its final one; the final drop adds the forwarding logic and a second
set of reload entries, and drops the reload registers (review item F10,
specification, Reload buffer of the final drop). Synthesized, the base
block has 101,054 cells and the final one 103,855, 92% and 94% of the
plan's 110,000.

## RTL

The base RTL was frozen at commit `c38deb1` for layout. Two changes came
after it, each from a trial route or a review and each given in its
commit and in [runs/l1d_tag_outline.rst](runs/l1d_tag_outline.rst): the
castout read data of the four banks is ORed in pairs beside the inner
banks' pins (`l1d_tag_read_pair`), and the reload poison bits have a
register for each half of the bank column. The base RTL has not changed
since commit `a839474`.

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
and of the final drop; the self-checking testbench of both revisions, each
of its checks seen to fail on a bad input
([runs/final_bench_faults.rst](runs/final_bench_faults.rst) for the last
three of the final bench); constraints by mode; the floorplans at the
outline targets, pins, power grids, clock trees and scan of every level;
every level of both revisions to GDS on one clean build; SIGNOFF PASS with
the release bars at `l1d_bank`, `l1d_tag` and `l1d` and `l1d_tag_final`; the base
revision's flat setup (-37.5 to +2.6 ps, run `top_trim`,
[runs/l1d_flat_setup.rst](runs/l1d_flat_setup.rst)); every own check of
both revisions but one (below), each seen to fail on a bad input (`make
own-checks-selftest`, `make check-pins-selftest`); the pin comparison
between the revisions; the hand-off views of both revisions (`make
handoff`, 33 views each, on the release build).

Open:

- The final top's sign-off. Its whole run on the release build passed 29
  checks and failed `levels` alone, because the final tag partition's own
  run in the same `make signoff` had stopped on the race of two makes.
  The final tag partition's run passed when it was run again alone, and `levels` then passes on its own (`signoff run --only levels`), but no whole run of the final top has been made since. No release run of `l1d_final` was made.
- One uninterrupted `make signoff`: the release build's run took three
  commits during its course and two runs were repeated (see the status).
- Utilization of the final tag partition: 47.9% against its 53% target
  (48.0 to 53.5% allowed), which `make signoff` reports as a failed own
  check. The outline was set by routing, in the base and in the final
  drop alike, and the drop added 9.5% of cell area, not 17.5%. Cells are
  not added to reach a size.
- The flat setup margin of the base top is thin: +2.6 ps at the input
  `fill_data[52]`, with a partition margin of 50 ps in the top's last
  repair that covers the derate behind the bank's deepest input.
- In the final bench, the forwarding parts share one run, which stops at 20
  errors, so a fault found by an early part hides the checks of the later
  ones ([runs/final_bench_faults.rst](runs/final_bench_faults.rst)).

## Building and testing

The test command is `make ci`, which `.ci/run` calls: the sign-off
command's lock, design, bench, coverage and mutant checks at every level
of the base, and the lock, design and bench checks of the final drop at
the top, side by side on shares of the runner's cores; and, one job at a
time beside them, synthesis and the cell report, both partitions' flow
through global placement with the bank's equivalence check against the
RTL, the early constraint checks of every level (the partitions on their
placed layouts, whose scan chains are stitched) and the floorplan check of
the placed bank. It took 20 minutes on a clean clone of `11c2f35`, with
an empty home.

`make signoff` takes every level of both revisions to GDS, runs the
sign-off command on each and then the project's own checks, and writes
`build/signoff-summary.txt`. `SIGNOFF_RECORD` gives every level's run its
flags (`--record` to write `runs/signoff.csv`, `--release` for the release
bars, which compare the figures with that file, so the two can't share a
run), and `SIGNOFF_FLAGS_<level>` one level's own. The release build ran
`make signoff SIGNOFF_RECORD=--release SIGNOFF_FLAGS_l1d_final=--record`.
The final drop is built from a copy of the tree in `build/final` with the
patches in `eco/` applied (`make final-tree`). Each level's layout runs
with a fixed thread count (bank 6, tag partitions 8, tops 8), so that a run
repeats exactly: the release build gave the working build's layouts byte
for byte. On this machine a level's layout takes 7 to 18 minutes, a
partition's sign-off run 27 to 36 and a top's 64 to 76, most of it LVS and
DRC. A top's run needs most of the machine's 47 GB: beside a partition's
run it ran out of memory, so the sign-off runs go one at a time. `make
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
