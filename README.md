Haboob-SRE
==========

Haboob-SRE is the sparse-union reduction engine of a collective-offload SmartNIC. It merges sixteen
peer streams, each sorted by a 32-bit index, into one union stream and sums the sixteen BF16
values of every index that several peers send, in FP32 in pop order, rounded once to BF16. It is
one flat ASAP7 block of 293.76 x 185.76 um with 16 key-queue register files and 8 value SRAMs,
built for 937.5 MHz at SS (0.63 V, 100 C) and then for 975 MHz and a 1.05 GHz speed grade by
timing ECO on the routed database.

![placed base, cells coloured by unit](runs/haboob_units.png)

The placed base, drawn by `make unit-picture` (`scripts/unit_picture.py`) in the release 1.1 run,
whose placement equals release 1.0's, since the chains are rebuilt only after the clock tree. The
sixteen key queues stand along the north edge, peer 0 westmost, and the eight value macros along
the south edge, two to a bank. Registers and clock gates keep their hierarchical names and give
their unit directly. Every other cell takes the unit that most named cells on its nets belong to,
counted outward from the registers with each net's vote divided among its cells and the clock and
scan pins left out. Each 1.08 um tile shows the unit with the most cell area in it. The routed
base of the release 1.1 run is drawn in `runs/haboob_routed.png` (`make routed-picture`).

| colour | unit | instances | cells |
|---|---|---|---|
| blue | ingress writer and credit return | u_ingress, u_credit | 11,997 |
| teal | reorder state and head staging | u_reorder, g_staging[*] | 26,661 |
| red | select | u_select | 6,416 |
| purple | value read | u_value_read | 1,887 |
| green, two shades by lane | combine lanes | g_lane[*].u_lane | 16,578 |
| orange | egress packer | u_egress | 5,717 |
| gold | register ring, registers, reset synchronisers | u_ring_node, u_regs, u_core_reset, u_ring_reset | 6,714 |
| grey | tap and end cells, scan repeaters | | 10,795 |

All three revisions are **signed off**, and **release 1.2** is commit 167f57e. One `make signoff`
run from a clean checkout at commit 4c285e2 rebuilt all three to GDS, and the `signoff` command
gave SIGNOFF PASS for the base (`signoff/haboob.toml`, 937.5 MHz), the ECO revision
(`signoff/haboob_eco.toml`, 975 MHz) and the speed grade (`signoff/haboob_fast.toml`, 1.05 GHz).
The project's own checks passed on the three databases. At commit 167f57e, which changes only
documents and records, `make release` ran `signoff run --release` on the three configurations, and
all three passed (`runs/release.rst`, section Release 1.2). No item is open in
`signoff/pending`.

Release 1.2 adds the speed grade, a third revision at a core_clk period of 952.4 ps for
small-message traffic. It is closed by one timing ECO round on the routed base of release 1.1,
which stays unchanged, as does the 975 MHz revision (`runs/fast_grade.rst`). The round takes 48
hold cells off the lanes' accumulator inputs, where they also delayed the FP32 loop, swaps 819
cells to SLVT and pads five short paths again on their own branches. The chain check now also
compares every routed layout's chains with the order that the chain rebuild wrote.

| figure | base, 937.5 MHz | ECO, 975 MHz | speed grade, 1.05 GHz |
|---|---|---|---|
| setup slack at SS, functional mode | +69.8 ps | +28.7 ps | +7.9 ps |
| hold slack at FF, both modes | +5.7 ps | +5.7 ps | +5.7 ps |
| cells touched by the ECO (limit 3,203) | n/a | 0 | 877 |
| SLVT share | 3.97% | 3.97% | 4.96% |
| power at the workload | 182.4 mW | 187.4 mW | 197.9 mW |
| IR drop VDD, VSS | 1.86%, 2.60% | 1.92%, 2.67% | 2.06%, 2.84% |

**Release 1.1** is commit 78b4145 and **release 1.0** is commit 31a650d. Both still build from
their commits. Release 1.1 built the scan chains again by clock-tree leaf after the clock tree
(`runs/scan_reorder.rst`), and release 1.0 stitched them by location before it. The base and the
975 MHz revision of release 1.2 equal those of release 1.1, routed DEF for DEF.

Targets and results
-------------------

Figures come from the release 1.2 run of commit 4c285e2 (`runs/release.rst`, section Release 1.2),
unless the row names another run.

| target | requirement | measured | status |
|---|---|---|---|
| core clock, base | 937.5 MHz (1.0667 ns) at SS with 5% OCV, hold at FF | setup +69.8 ps, hold +5.7 ps at FF | met |
| core clock, ECO | 975 MHz (1.0256 ns), at most 4% of instances touched | setup +28.7 ps, hold +5.7 ps; the round touches 0 of 80,076 cells (limit 3,203), netlist proved equal to the frozen one | met |
| core clock, speed grade | 1.05 GHz (952.4 ps), by timing ECO, at most 4% of instances touched | setup +7.9 ps, hold +5.7 ps; one round touches 877 of 80,076 cells (1.10%), netlist proved equal to the frozen one | met |
| ring clock | 200 MHz, asynchronous | every ring_clk path inside the block's worst slacks above (all positive, both modes, SS, TT and FF); crossings check passes | met |
| port budgets | ingress 65%, credits 65%, egress 40%, ring 50% | sdc and clocks checks pass | met |
| sustained workload | at least 750 pops per kcycle, 16 peers, a quarter of pops extending a run | 784 over the whole stream, boundaries included; 790 within collectives (test=workload) | met |
| distinct keys | one pop per cycle | 1000 pops per kcycle within collectives (test=distinct) | met |
| latency | run's sum out at most 8 cycles after its last pop, unstalled | worst 7 cycles over 9,614 runs timed in all twelve bench runs (`make check-latency`) | met |
| size | about 50,000 cells, an estimate | 69,270 standard cells and 24 macros at synthesis (70,614 with every unit kept apart), 80,076 placed; the difference by unit is in the specification, section Units | 39% over the estimate, mostly storage |
| outline | 1.6:1 at 54% | die 293.76 x 185.76 um, core 289.44 x 181.44 um, 52.6% | met |
| static IR drop | 3% per rail, fed at the bumps | base 1.86% VDD, 2.60% VSS; ECO 1.92%, 2.67%; speed grade 2.06%, 2.84% | met |
| DRC and LVS | clean | 0 markers, LVS clean | met |
| SLVT share | at most 32%, base 28% | 3.97% of cells in the base and the ECO revision, 4.96% in the speed grade | met |
| scan | full scan, clock gating | 17,081 flops on 17 chains, built by clock-tree leaf; flush through every chain and read-out of every flop against the chain order view pass; chain rules and the rebuild's order hold on the three routed databases | met |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.7% and 98.4%; 96.7% and 100% | met, one survivor listed below |
| equivalence | netlists equal to the RTL; ECO rounds equal to the frozen netlist | equiv and rtl pass on all three; each ECO netlist proved equal register by register | met |
| hand-off views | GDS, abstract and timing model per revision | models within 0.8 ps of the block's own timing at SS and FF; abstracts equal to the routed DEFs; scan chain order as listing and SCANDEF | met (`runs/views.rst`) |

Known weaknesses, each with its record:

- One mutant survives the bench: the test enable of lane 5's accumulator clock gate tied high. Three
  sequential equivalence searches (the whole block twice, one lane in a wrapper once) found no
  output that differs but ended without a proof, so it is listed as unproved (`doc/design_review.rst`,
  DR-23).
- The run latency is measured on the RTL only. The sign-off's bench may not reach inside the
  design, and the gate-level and mutation runs are flat, so the select probe is bound only in
  `make check-latency`.
- 2,570 hold cells remain in the base and the ECO revision. 195 pad scan links between leaves whose clocks part,
  and 2,375 pad other pins. Those on flop D and SRAM pins rose from 2,008 in release 1.0, mostly
  by buffers from the repair after global route, and were not traced to their paths
  (`runs/scan_reorder.rst`).
- The base and the ECO revision lost 7.3 ps of setup slack against release 1.0 in the functional
  mode. The worst path, lane 3's FP32 accumulation loop, carries 64.7 ps of hold cells on the
  accumulator's D pin, which also ends short paths (`runs/scan_reorder.rst`). Both keep positive
  slack, and the speed grade takes those hold cells off (`runs/fast_grade.rst`).
- The speed grade keeps little margin: +7.9 ps of setup at SS, and 2.84% of VSS drop against the
  3% limit. Its round aims at the layout tool's timing, which read setup 0.9 to 35.4 ps below
  sign-off and hold 12.8 ps below to 9.3 ps above it per endpoint (`doc/design_review.rst`,
  DR-35 and DR-36), so only sign-off shows its hold. The chaining of several rounds in
  `flow/fast.mk` has run with one round only.
- The SRAMs have typical-only timing views, so figures that rest on them are estimates.

The RTL is frozen at commit 18ba1ae (specification, section RTL freeze).

Hand-off views
--------------

`make handoff` writes each revision's views into `build/flow/handoff/base`,
`build/flow/handoff/eco` and `build/flow/handoff/fast`: GDS (the SRAM macros as empty cells), LEF abstract, Liberty timing
models at SS and FF, the routed netlist, SPEF, the functional SDC and the scan chain order
(`haboob_scan_chains.txt` and `haboob.scandef`), each folder with a README.rst. `make views-check` holds each model to the block's own timing within 5 ps and each
abstract to its routed DEF and the bump sites. The chip team's rules are in
`doc/integration.rst`.

Documents
---------

| document | content |
|---|---|
| `doc/spec.rst` | the specification: pipeline, sizes, floorplan, clocking, budgets |
| `doc/interface.rst` | ports, registers, ring frames, credits, resets, outcomes where requests meet |
| `doc/integration.rst` | rules for the chip around the block, clocks, bumps, hand-off views |
| `doc/design_review.rst` | review findings and the test or run that covers each |
| `doc/protocol_model.rst` | the Murphi check of the slot, terminator and credit protocol |
| `doc/reference_model.rst` | the Python reference model and the bench's case files |
| `runs/runs.rst` | table of layout runs and a record of each run that decided something |

Test
----

The test command, which CI runs from a clean checkout through `.ci/run`:

    make ci

It runs the reference model's self-checks, the sign-off command on the sources (lock, design,
bench, coverage and mutants), the run-latency measurement on the RTL, synthesis and the layout
flow through global placement, the floorplan and scan check on the placed design, the equivalence
check of the placed netlist against the RTL, and the sign-off command's early run on the placed
DEF.

Outside CI, `make signoff` rebuilds the three revisions from synthesis to GDS and hand-off views,
proves each ECO netlist equal to the frozen netlist, runs the whole sign-off of the three
configurations and then the own checks (`make checks` on the three databases: scan flush through every chain and read-out
of every flop, with the chains taken from the hand-off views, chain rules and the rebuild's order on the routed layout,
four-state reset runs, layout report; `make check-latency`; `make views-check`; `make cell-report` and
`make exception-table`), and logs each step's wall time in `build/signoff_times.txt`.
`make release` applies the release bars to the three configurations, `make model` runs the protocol
models, and `make mutant-proof` and `make mutant-proof-lane` the equivalence searches of the
surviving mutant.

Tools
-----

- the `signoff` command (version 1.6d), which is the project's sign-off and is not part of this
  repository;
- the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, with their
  versions and the step each one runs;
- OpenROAD-flow-scripts in `$FLOW_HOME` with its asap7 platform, OpenSTA (`sta`) for the timing
  model checks, OpenROAD and KLayout for pictures and the GDS merge;
- the ASAP7 kit in `$PDK_ROOT`;
- Verilator 5, Python 3 with numpy and pytest, and rumur (Debian package) for `make model`.
