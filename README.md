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

<img src="doc/images/l1d_bank_routed.png" width="420" alt="routed data bank: four data SRAM columns, check-bit SRAMs at the channel ends, logic in two vertical channels">

The picture is the routed data bank of run `bank_taller`
(`make doc/images/l1d_bank_routed.png`). The top's floorplan is in
[doc/images/l1d_floorplan.png](doc/images/l1d_floorplan.png).

**Status: not signed off.** Both partitions are routed to GDS with no router
violation and have their LEF and Liberty views. The data bank passes 26
checks of its whole `signoff run` and stays open on the static IR drop
alone (1.10% against 0.75%). The tag partition is signed off: its whole run
at commit `240c023` ends in SIGNOFF PASS with 28 checks passed, its IR drop
0.49% and 0.51%. The top is placed and globally routed on the
partitions' placement abstracts only, with 14,243 of overflow left, so it
has no route, no GDS and no sign-off run. The partitions' layout and
sign-off figures come from commit `34be6a0` (runs `bank_m6_pairs` and
`tag_m6_pairs` in [runs/](runs/), whose figures the sign-off command
recorded in [runs/signoff.csv](runs/signoff.csv)), the top's from commit
`c8a3ea9` (run `top_result_pairs`). `make ci` passed on a clean clone of
commit `240c023` in 34 minutes.

## Targets and results

| target | limit | result | source |
|---|---|---|---|
| load throughput, random aligned hits | at least 1.75 loads per cycle | 1.876 | bench `test=workload`, sign-off run of `l1d_bank` |
| load latency without conflicts | at most 7 cycles | 7 | bench `test=latency` |
| setup, slow corner, 5% OCV, 35 ps, extracted | 0 ps | bank +10.8 ps, tag +6.4 ps (sign-off); top not routed | `make signoff-l1d_bank`, `make signoff-l1d_tag` |
| hold, fast corner, extracted | 0 ps | bank +9.6 ps, tag +9.7 ps (sign-off) | as above |
| detailed-route violations | none | bank 0, tag 0 | runs `bank_m6_pairs`, `tag_m6_pairs` |
| global-route overflow of the top | none | 14,243 in the middle channel (open) | run `top_result_pairs`, [runs/l1d_groute_strip.rst](runs/l1d_groute_strip.rst) |
| clock insertion, flat | at most 595 ps | bank alone 221.5 to 237.7 ps, tag alone 206.3 to 223.4 ps; flat not measured | runs `bank_m6_pairs`, `tag_m6_pairs` (cts) |
| clock skew, flat | at most 100 ps | bank alone 16.2 ps, tag alone 17.1 ps; flat not measured | as above |
| static IR drop | 0.75% per partition, 1.75% top | bank 1.10% (VDD) and 0.99% (VSS) (open), tag 0.49% and 0.51%; top not measured | sign-off runs of `l1d_bank` and `l1d_tag` |
| DRC and LVS | clean | bank and tag clean | sign-off runs |
| utilization, data bank | 50% | 49.7% routed | `make check-utilization-l1d_bank` |
| utilization, tag partition | about 45% (53% final) | 25.1% routed (open) | `make check-utilization-l1d_tag` |
| top channels | at most 12 um | 10.92 um | `make check-channels` |
| outline | about 1.6:1 | 1.55 (299.4 x 463.9 um) | `make check-cells-outline` |
| SLVT share | at most 25% | 0% at every level | `make check-slvt` |
| scan chains | at most 1,000 flops | bank 324, tag 822, top 974, every chain shifted | `make check-scan-l1d_bank`, `-l1d_tag`, `-l1d` |
| no control output unknown after reset | 0 | 0 of 10 (RTL) | `make check-reset` |
| cells, bank / tag / top own | estimates 20,000 / 20,000 / 17,000 | 14,690 / 24,247 / 17,371 | `make cells` |
| coverage | 90% of lines and branches | passes in both partitions' sign-off runs | sign-off runs |
| mutants, all / control | 85% / 70% per level | bank and tag pass; top 76.7% (23 of 30, open) | sign-off runs, `make bench-l1d` |

## What is closed and what is open

Closed: the specification, the interface and the design review tables (R1
to R16 and the second review's C1 to C5,
[doc/design_review.rst](doc/design_review.rst)), each case of the second
review with its directed test; the two Murphi models
([doc/models.rst](doc/models.rst), `make model`); the RTL of every level at
full size; the self-checking testbench with its reference model (twelve
runs, the directed cases sharing one); constraints by mode; the floorplans,
pins, power grids and scan of every level; both partitions to GDS with
their hand-off views (`make views-l1d_bank`, `make views-l1d_tag`); the
both partitions' whole sign-off runs but IR drop; the project's own checks
(`make own-checks`, each seen to fail on a bad input with
`make own-checks-selftest`).

Open, each with its figure in [signoff/pending](signoff/pending) or above:

- The top's middle channel overflows by 14,243 at global route, where the
  requests to the tag partition and the load ports' store-order compare
  share what port 1's forwarding reservation leaves. The top has no route,
  GDS or sign-off run, so flat timing, flat clock insertion and skew, the
  netlist reset check and the top's IR drop are not measured.
- The data bank's IR drop of 1.10%, worst at a check-bit SRAM.
- The tag partition's utilization of 25.1% at 58.3 um wide, a target of
  the project's own check that the sign-off command does not judge.
- Mutants of the top: 23 of 30 caught (bar 26).
- The Murphi message model does not include the state upgrade of a shared
  line, which the bench covers.
- The RTL freeze is not stated, because the top's layout may still call for
  RTL changes.
- The layout stages are redone when a hook script is newer than their
  database (the flow's own date rule); synthesis and the checks use content
  hashes.

## Building and testing

The test command is `make ci`, which `.ci/run` calls: the sign-off command's
lock, design, bench and mutant checks at every level; synthesis and the cell
report; the data bank's flow through global placement with its equivalence
check against the RTL; the early constraint checks of every level; and the
floorplan check of the placed bank. `make signoff` takes every level to GDS,
runs the sign-off command on each and then the project's own checks, and
writes `build/signoff-summary.txt`; it stops short at the top today.
`SIGNOFF_RECORD=--record` writes a level's figures to `runs/signoff.csv`.

The project needs the machine's `signoff` command (version 1.6d), which is
the sign-off of record, OpenROAD-flow-scripts with the ASAP7 platform
(`$FLOW_HOME`), Verilator, and `rumur` for `make model` (Debian package
rumur). Synthesis, the router, the simulator and the equivalence checker are
named, with their versions and the steps they run, in
[tools/README.rst](tools/README.rst). `build/` is the work folder and is
never committed.
