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
[doc/interface.rst](doc/interface.rst).

<img src="doc/images/l1d_routed.png" width="420" alt="routed top: the west strip, four data banks stacked north to south, the channels between them, the tag partition along the east edge, and the M8 and M9 supply straps over all">

The picture is the routed top of run `l1d_balanced` drawn from its GDS
(`make doc/images/l1d_routed.png`): the west strip with the top's logic,
the four banks, the three channels and the vertical channel that carry the
top's wires, the tag partition, and the top's supply straps. The routed
data bank is in [doc/images/l1d_bank_routed.png](doc/images/l1d_bank_routed.png)
and the top's floorplan in [doc/images/l1d_floorplan.png](doc/images/l1d_floorplan.png).


**Status: not signed off.** `make signoff` ran once from a clean checkout
of commit `d60a790` (build folder empty, thread counts pinned), which laid
out every level from its netlist to GDS, ran the sign-off command whole on
each level in both modes (`func`, `shift`) at the slow, typical and fast
corners, and then the project's own checks. The figures below come from
that run (run `l1d_balanced` in [runs/](runs/)) and its records in
[runs/signoff.csv](runs/signoff.csv). Later commits change the finishing
rule of the layout (below), documents, the pending list and records. Its
summary:

```text
target                       status    minutes  verdict or first error
views-l1d_bank               pass            7
views-l1d_tag                pass            6
final-l1d                    pass           12
signoff-l1d_bank             pass           29  SIGNOFF PASS
signoff-l1d_tag              FAIL           33  SIGNOFF FAIL
signoff-l1d                  FAIL           92  SIGNOFF FAIL
check-scan                   pass           16
check-reset                  pass            1
check-reset-netlist          pass            1
check-utilization            FAIL            1  utilization_l1d_bank_pct 51.6
check-channels               pass            1
check-slvt                   pass            1
check-clock-tree             pass            1
check-flat-timing            FAIL            2  flat_hold_slack_func_FF_ps -0.9
check-cells-outline          pass            1
```

It took 190 minutes. The layouts it made are the same, to the byte of
their DEF, as those of the working build that the flow changes were
judged on.

| level | whole sign-off run | open |
|---|---|---|
| `l1d_bank` | SIGNOFF PASS, 26 checks passed | none |
| `l1d_tag` | 25 of 26 checks passed; slack failed | hold -0.98 ps at one endpoint (`fill_last` into the fill port) at the fast corner in `func` |
| `l1d` | 27 checks passed, DRC, LVS, IR, slack and electrical among them; levels failed | the partitions' own runs (below) |

The top failed the levels check alone. Its build had merged both
partitions' GDS again after their own runs, which stamped a new date into
each file, so no run of theirs had judged those exact files. The
finishing rule now leaves a finished level's GDS alone (commit
`632378e`). On the same layouts, with that commit, the partitions' whole
runs were repeated: the bank's reads SIGNOFF PASS (27 checks) and the tag
partition's SIGNOFF OPEN, on its hold miss alone. The top's levels check,
run alone after them, passes the bank and leaves the tag partition open.
The tag partition's hold miss is on the pending list, and with it the
top's levels check, which a partition's open run leaves open. The RTL is
frozen (below).

## Targets and results

| target | limit | result | source |
|---|---|---|---|
| load throughput, random aligned hits | at least 1.75 loads per cycle | 1.876 | bench `test=workload`, sign-off runs |
| load latency without conflicts | at most 7 cycles | 7 | bench `test=latency` |
| setup, slow corner, 5% OCV, 35 ps, extracted | 0 ps | bank +5.2 ps, tag +12.7 ps, top +29.0 ps | sign-off runs |
| hold, fast corner, extracted | 0 ps | bank +10.4 ps, tag -0.98 ps at 1 of 13,501 endpoints (open), top +6.9 ps | sign-off runs |
| detailed-route violations | none | 0 at every level | run `l1d_balanced` |
| global-route overflow of the top | none | 50 tracks on 50 gcell edges, all within free tracks, none horizontal in the channels | run `l1d_balanced` |
| clock insertion, flat | at most 595 ps | 537.2 ps | `make check-clock-tree` |
| clock skew, flat | at most 100 ps | 84.0 ps | `make check-clock-tree` |
| flat timing, whole hierarchy | 0 ps | setup +10.2 ps (slow); hold +20.9 ps (slow), -0.9 ps (fast, open): the store port's inputs, whose budget counts from a tag register's clock in the flat analysis | `make check-flat-timing` |
| static IR drop | 0.75% per partition, 1.75% top | bank 0.61% (VDD) and 0.56% (VSS), tag 0.49% and 0.51%, top 0.45% and 0.51% | sign-off runs |
| DRC and LVS | clean | clean at every level (the top's DRC on 292 of its 1,457 windows, as the sign-off command draws them) | sign-off runs |
| electrical (slew, capacitance, port buffers) | clean | clean at every level | sign-off runs |
| utilization, data bank | 50% | 51.6% (open) | `make check-utilization-l1d_bank` |
| utilization, tag partition | about 45% (53% final) | 26.9% (open); a trial at the target's width did not route ([runs/l1d_tag_narrow.rst](runs/l1d_tag_narrow.rst)) | `make check-utilization-l1d_tag` |
| top channels | at most 12 um | 10.92 um | `make check-channels` |
| outline | about 1.6:1 | 1.53 (302.6 x 463.9 um) | `make check-cells-outline` |
| SLVT share | at most 25% | 0% at every level | `make check-slvt` |
| scan chains | at most 1,000 flops | 48 of 48 chains of the routed top shifted through the partitions' chains, 23,881 flops, longest 974; bank 8 chains, longest 324; tag 8 chains, longest 822 | `make check-scan` |
| no control output unknown after reset | 0 | 0 of 10, in the RTL and in the final netlists | `make check-reset`, `make check-reset-netlist` |
| cells, bank / tag / top own | estimates 20,000 / 20,000 / 17,000 | 14,690 / 24,247 / 17,371 | `make cells` |
| coverage | 90% of lines and branches | bank 100% / 100%, tag 98.9% / 96.0%, top 98.3% / 95.5% | `make ci` (`bench-*`), sign-off runs |
| mutants, all / control | 85% / 70% per level | bank 100% / 95%, tag 96.7% / 80%, top 96.7% / 90% | `make ci` (`bench-*`); [runs/l1d_mutants.rst](runs/l1d_mutants.rst) |

## RTL freeze

The RTL is frozen at commit `c38deb1`: nothing under `rtl/` has changed
since, and the runs above were made from it. Every item that is still
open is layout or constraint work. From the freeze on, an RTL change
needs a reason from a report, a review or a failing test, given in its
commit and in a run record, and the coverage check runs in CI with the
bench and the mutants.

## What is closed and what is open

Closed: the specification, the interface and the design review tables (R1
to R16 and the second review's C1 to C5,
[doc/design_review.rst](doc/design_review.rst)), each case of the second
review with its directed test; the two Murphi models, the message model
with the state upgrade of a shared line ([doc/models.rst](doc/models.rst),
`make model`); the RTL of every level at full size, frozen; the
self-checking testbench with its reference model (twelve runs, several of
which run more than one directed part,
[doc/testbench.rst](doc/testbench.rst)); constraints by mode; the
floorplans, pins, power grids, clock trees and scan of every level; every
level to GDS, the partitions with their hand-off views (`make
views-l1d_bank`, `make views-l1d_tag`); the data bank's sign-off (SIGNOFF
PASS); the project's own checks (`make own-checks`, each seen to fail on a
bad input with `make own-checks-selftest`); the mutant and coverage bars at
every level; one `make signoff` from a clean checkout.

Open, each with its figure in [signoff/pending](signoff/pending) or above:

- The tag partition's hold: -0.98 ps at the fast corner at one endpoint
  (`fill_last` into the fill port's ready register), whose input budget
  starts 40 ps early so that the top's hold is paid inside. The layout's
  ECO could not reach its margin there and read +1.4 ps by its own
  extraction. It leaves the top's levels check open too.
- The flat hold of the store port's inputs at the fast corner (-0.9 ps in
  the project's flat analysis). The sign-off command times the top by the
  partitions' views and passes (+6.9 ps).
- Utilization: the data bank at 51.6% (target 50%) and the tag partition
  at 26.9% (target 45%, 53% with the final netlist). A trial of the tag
  partition at the target's width (38.286 um) did not route
  ([runs/l1d_tag_narrow.rst](runs/l1d_tag_narrow.rst)), so that outline
  needs pins on more than one edge first.
- The outline that the tag partition's target gives is not in the limits,
  for the reason above.

## Building and testing

The test command is `make ci`, which `.ci/run` calls: the sign-off command's
lock, design, bench, coverage and mutant checks at every level; synthesis
and the cell report; the data bank's flow through global placement with
its equivalence check against the RTL; the early constraint checks of
every level; and the floorplan check of the placed bank. It took 38
minutes on a clean clone of `d60a790`.

`make signoff` takes every level to GDS, runs the sign-off command on each
and then the project's own checks, and writes `build/signoff-summary.txt`.
Each level's layout runs with a fixed thread count (bank 6, tag partition
8, top 8), so that a run repeats exactly. A partition's sign-off run takes
about 30 minutes and the top's 92 minutes, most of it DRC, and each
takes 10 to 16 GB of memory, so the runs go one after the other; only the
top's layout runs beside the bank's sign-off. The whole `make signoff`
took 190 minutes.

The project needs the machine's `signoff` command (version 1.6d), which is
the sign-off of record, OpenROAD-flow-scripts with the ASAP7 platform
(`$FLOW_HOME`), Verilator, and `rumur` for `make model` (Debian package
rumur). Synthesis, the router, the simulator and the equivalence checker are
named, with their versions and the steps they run, in
[tools/README.rst](tools/README.rst). `build/` is the work folder and is
never committed.
