Haboob-SRE
==========

Haboob-SRE is the sparse-union reduction engine of a collective-offload SmartNIC. It merges sixteen
peer streams, each sorted by a 32-bit index, into one union stream. Where several peers send the
same index, their sixteen BF16 values are summed in FP32 in pop order and rounded once to BF16. It
is one flat ASAP7 block of 293.76 x 185.76 um with 16 key-queue register files and 8 value SRAMs,
timed at SS (0.63 V, 100 C). The frozen base is closed at 937.5 MHz, and the later 16-peer levels
are changes on its routed database. Two derivatives are built from synthesis by the base's scripts
on their own outlines: haboob12 with twelve peers, and haboob_v256 with one 256x256 value SRAM a
bank in place of each pair.

| level | what it is | core clock |
|---|---|---|
| haboob | frozen base | 937.5 MHz |
| haboob_summary | collective summary in each terminator, by functional ECO on the routed base | 937.5 MHz |
| haboob_power | macro clocks gated and spare cells placed, on haboob_summary | 937.5 MHz |
| haboob_metal | SEQUENCE in each terminator by a metal change on the spares, delivered | 937.5 MHz |
| haboob_eco | timing ECO on haboob_metal, delivered | 975 MHz |
| haboob_fast | speed grade, timing ECO on haboob_metal, delivered | 1.05 GHz |
| haboob12 | twelve-peer derivative (PEERS = 12, 20 SRAMs) with its spare cells | 937.5 MHz |
| haboob12_eco | timing ECO round on haboob12 | 975 MHz |
| haboob_v256 | the 16-peer function on one 256x256 value SRAM a bank (4 value SRAMs), built from its own synthesis | 975 MHz |

![placed base, cells coloured by unit](runs/haboob_units.png)

The placed base of the release 1.1 run, drawn by `make unit-picture`. The key queues stand along
the north edge and the value macros along the south edge. How each cell gets its unit, and the cell
count of each unit, are given in `doc/spec.rst`, section Units.

Targets and results
-------------------

| figure | target | haboob_eco | haboob12, haboob12_eco | haboob_v256 |
|---|---|---|---|---|
| core clock | 937.5 MHz, then 975 MHz by timing ECO | 975 MHz (1.0256 ns) | 937.5 MHz (1.0667 ns), 975 MHz (1.0256 ns) | 975 MHz (1.0256 ns), from its own synthesis |
| setup slack, SS, 5% OCV | not negative | +19.3 ps | +95.6 ps, +54.5 ps | +42.7 ps |
| hold slack, FF | not negative | +7.3 ps | +7.2 ps, +7.2 ps | +8.5 ps |
| power at the workload, TT, estimate | the level's own goal | 93.2 mW (at most 95.0) | 82.59 mW (at most 91.8), 83.97 mW (at most 93.2) | 88.58 mW (at most 93.2) |
| sustained workload | at least 750 pops per kcycle | 784 (790 within collectives) | 795 (799 within collectives) | 784 (790 within collectives) |
| run latency, on the RTL | at most 8 cycles after the last pop | worst 7 over 11,345 runs | worst 7 over 11,253 runs | worst 7 over 11,345 runs |
| cells at synthesis | about 50,000, an estimate | 69,656 standard cells, 24 macros | 61,070 standard cells, 20 macros (at most 88,000) | 69,455 standard cells, 20 macros (at most 100,000) |
| cells touched by ECO | at most 4% | 1,534 of 80,076 with the summary, gates and spares (limit 3,203) | 0 of 70,573 by the round (limit 2,822) | none, built at 975 MHz from synthesis |
| die, core aspect | about 1.6:1 at 54% | 293.76 x 185.76 um (54,569 um2), 1.595, 52.8% | 277.614 x 174.960 um (48,571 um2), 1.602, 54.21% | 289.818 x 183.600 um (53,211 um2, at most 54,600), 1.592, 53.91% |
| spare cells | at most 1%, flops on the chains | 693 in 33 clusters, 54 used by the metal change, all held by the round | 462 in 22 clusters (0.58%), 44 flops | 714 in 34 clusters (0.88%), 68 flops |
| scan chains | full scan, chains within 40 flops | 17 chains, 17,185 flops, core_clk chains 1,019 to 1,056 | 17 chains, 15,295 flops, core_clk chains 911 to 919 | 17 chains, 17,195 flops, core_clk chains 1,022 to 1,033 |
| static IR drop VDD, VSS, estimate | 3% per rail | 1.02%, 1.84% | 1.00%, 1.83% and 1.02%, 1.88% | 1.23%, 2.34% |
| SLVT share | at most 32% | 3.97% | 4.72% | 5.80% (layout report) |
| DRC, LVS | clean | 0 markers, clean | 0 markers, clean, deck on 101 of 504 windows | 0 markers, clean, deck on 111 of 551 windows |
| equivalence | netlists equal to the RTL, rounds to their start | proved equal to the triply patched netlist and, scan included, to haboob_metal | routed netlists equal to the synthesized netlist, the round to haboob12 with scan | placed and routed netlists equal to the RTL, routed netlist equal to its synthesized netlist |
| sign-off | SIGNOFF PASS and the release bars | PASS in the clean run of 1.7.2, release bars passed at 6e10de7 | haboob12 PASS in the clean run of 1.7.2 with the release bars at 6e10de7, haboob12_eco OPEN (frozen) | PASS in the clean run of 1.7.2 with the release bars at a82df63 |

Figures of haboob_eco are from the clean `make signoff` run of release 1.5 at 2457705, whose 16-peer
DEFs releases 1.6 to 1.7.2 rebuilt byte for byte. Figures of haboob12 and haboob12_eco are from their record
sign-off runs (`runs/haboob12.rst`), whose DEFs the clean runs of releases 1.6 to 1.7.2 rebuilt byte for byte,
and their run latency from that clean run. Figures of haboob_v256 are from its record sign-off
run of release 1.7.1 on the corrected limits and its own checks (`runs/haboob_v256.rst`). The runs are in
`runs/release.rst`, whose section Targets and results holds the full tables of the levels.

Releases
--------

| release | commit | what it added |
|---|---|---|
| 1.7.2 | a82df63 | the ECO steps stop the build where they touch more cells than their limits allow |
| 1.7.1 | 576ebb1 | haboob_v256 signed off on its corrected limits, the sign-off runs one at a time within the machine's memory |
| 1.7 | 6e10de7 | haboob_v256 on one 256x256 value SRAM a bank at 975 MHz, the open items of release 1.6 traced |
| 1.6 | 8ab733c | the twelve-peer derivative haboob12 and its 975 MHz round haboob12_eco, fixes of the release 1.5 findings |
| 1.5 | 2457705 | 693 spare cells, and SEQUENCE in each terminator by a metal change on them |
| 1.4 | fcf1865 | each SRAM clock gated by its own enable, which halves the block's power |
| 1.3 | e982278 | the collective summary in each terminator (runs sent, protocol error counted), by a functional ECO on the routed base |
| 1.2 | 167f57e | the 1.05 GHz speed grade, by one timing ECO round |
| 1.1 | 78b4145 | scan chains built again by clock-tree leaf after the clock tree |
| 1.0 | 31a650d | the base at 937.5 MHz and its 975 MHz timing ECO, chains stitched by location before the tree |

The earlier releases still build from their commits. Each release run, with its sign-off lines
and wall times, is recorded in `runs/release.rst`.

Open items
----------

- haboob12_eco is not signed off. Its round touched no cell, so its DEF equals its start byte for
  byte, and the sign-off's frozen check refuses to compare a layout with itself (SIGNOFF OPEN). The
  item stands in `signoff/pending` as a 'tool:' row, since the check cannot judge a round that
  changed nothing, and `make haboob12-eco-frozen` stands in for it. It cannot pass the release bars
  while the row stands.
- The release bars passed at release 1.7.2 (a82df63) on haboob_summary, haboob_power and
  haboob_v256, applied one level at a time after its clean run of 270.6 minutes. The other passing
  levels had them on the same DEFs: haboob at release 1.7.1, and haboob_eco, haboob_metal,
  haboob_fast and haboob12 at release 1.7 (6e10de7) (`runs/release.rst`, section Release 1.7.2).
- The known weaknesses are listed in `runs/release.rst`, section Known weaknesses, and the review
  findings in `doc/design_review.rst`.

Test
----

The test command, which CI runs from a clean checkout through `.ci/run`:

    make ci

| target | what it does |
|---|---|
| `make ci` | model self-checks, sign-off on the sources and copies, placement, equivalence and early checks |
| `make signoff` | rebuilds the nine levels to GDS with their views, runs the whole sign-off and the own checks |
| `make release` | the release bars on the nine levels, after a passing `make signoff` |
| `make handoff` | GDS, abstract, timing models, netlist, SPEF, SDC and scan order of each level |
| `make model` | the protocol models, outside CI |

The full list of what these run is in `runs/release.rst`, section Builds and checks.

Tools
-----

- the `signoff` command (version 1.6d), which is the project's sign-off and is not part of this
  repository
- the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, with their
  versions and the step each one runs
- OpenROAD-flow-scripts in `$FLOW_HOME` with its asap7 platform, OpenSTA (`sta`) for the timing
  model checks, OpenROAD and KLayout for pictures and the GDS merge
- the ASAP7 kit in `$PDK_ROOT`
- Verilator 5, Python 3 with numpy and pytest, and rumur (Debian package) for `make model`. `.ci/run`
  installs the distribution's Python packages and puts that Python first on PATH, since another
  `python3` earlier on PATH may lack pytest.

Documents
---------

| document | content |
|---|---|
| `doc/spec.rst` | the specification: units, pipeline, sizes, floorplan, clocking, budgets, ECOs |
| `doc/interface.rst` | ports, registers, ring frames, credits, resets, outcomes where requests meet |
| `doc/integration.rst` | rules for the chip around the block, clocks, bumps, hand-off views |
| `doc/design_review.rst` | review findings and the test or run that covers each |
| `doc/protocol_model.rst` | the Murphi check of the slot, terminator and credit protocol |
| `doc/reference_model.rst` | the Python reference model and the bench's case files |
| `runs/runs.rst` | table of layout runs and a record of each run that decided something |
| `runs/release.rst` | targets and results, known weaknesses and the run of each release |
