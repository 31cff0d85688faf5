Haboob-SRE
==========

Haboob-SRE is the sparse-union reduction engine of a collective-offload SmartNIC. It merges sixteen
peer streams, each sorted by a 32-bit index, into one union stream and sums the sixteen BF16
values of every index that several peers send, in FP32 in pop order, rounded once to BF16. It is
one flat ASAP7 block of 293.76 x 185.76 um with 16 key-queue register files and 8 value SRAMs,
built for 937.5 MHz at SS (0.63 V, 100 C) and then for 975 MHz and a 1.05 GHz speed grade by
timing ECO on the routed database. From release 1.3 each collective's terminator carries its
summary, the number of runs that it sent and whether a protocol error was counted in it, added by
a functional ECO on the routed base.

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

All four levels are **signed off**, and **release 1.3** is commit e982278. One `make signoff`
run from a clean checkout at commit e982278 rebuilt all four to GDS, and the `signoff` command
gave SIGNOFF PASS for the frozen base (`signoff/haboob.toml`, 937.5 MHz), haboob_summary
(`signoff/haboob_summary.toml`, 937.5 MHz), the ECO revision (`signoff/haboob_eco.toml`,
975 MHz) and the speed grade (`signoff/haboob_fast.toml`, 1.05 GHz). The project's own checks
passed on the four databases. `make release` ran `signoff run --release` on the four
configurations at commit e982278, on the same build beside the sign-off runs, and all four passed (`runs/release.rst`, section Release 1.3).
No item is open in `signoff/pending`.

Release 1.3 adds the collective summary of the terminator (`doc/interface.rst`, section Collective
summary): the run count in out_data[31:0] and a protocol error flag in bit 32. `rtl/`, `tb/` and
`tests/cases/` stay as they were at release 1.2, and the base is rebuilt from them unchanged. The
change is a set of patches in `eco/summary`, which make applies to a copy in `build/summary`, and
a script on the base's routed database that copies the changed cones from the patched netlist
by register name, removes what the change leaves dead, places the new cells with every base cell
locked, puts each of the 38 new scan flops on its nearest clock leaf and chain, and routes the
changed nets (`runs/summary_eco.rst`). The 975 MHz and 1.05 GHz rounds now run on that database.
The three revisions that send the summary are the delivered ones; the frozen base is the start of
the ECOs and is not delivered after release 1.2.

| figure | base, 937.5 MHz | haboob_summary, 937.5 MHz | ECO, 975 MHz | speed grade, 1.05 GHz |
|---|---|---|---|---|
| terminator summary | no | yes | yes | yes |
| setup slack at SS, functional mode | +69.8 ps | +56.1 ps | +21.6 ps | +8.7 ps |
| hold slack at FF, both modes | +5.7 ps | +4.6 ps | +4.6 ps | +5.8 ps |
| cells touched against the base (limit 800, and 3,203 with the rounds) | n/a | 598 | 599 | 1,450 |
| SLVT share | 3.97% | 4.01% | 4.02% | 5.00% |
| power at the workload | 182.4 mW | 182.5 mW | 187.5 mW | 198.0 mW |
| IR drop VDD, VSS | 1.86%, 2.60% | 1.86%, 2.60% | 1.92%, 2.68% | 2.06%, 2.84% |

**Release 1.2** is commit 167f57e, **release 1.1** is commit 78b4145 and **release 1.0** is commit
31a650d. All three still build from their commits. Release 1.2 added the speed grade by one timing
ECO round on the routed base (`runs/fast_grade.rst`), release 1.1 built the scan chains again by
clock-tree leaf after the clock tree (`runs/scan_reorder.rst`), and release 1.0 stitched them by
location before it. The base of release 1.3 equals that of releases 1.1 and 1.2, routed DEF for
DEF.

Targets and results
-------------------

Figures come from the release 1.3 run of commit e982278 (`runs/release.rst`, section Release 1.3),
unless the row names another run.

| target | requirement | measured | status |
|---|---|---|---|
| core clock, base | 937.5 MHz (1.0667 ns) at SS with 5% OCV, hold at FF | setup +69.8 ps, hold +5.7 ps at FF | met |
| collective summary | functional ECO on the routed base, at most 800 cells (1%) touched, no base cell moved, new flops on core_clk chains within 40 flops of each other | haboob_summary: setup +56.1 ps, hold +4.6 ps; 598 cells touched (439 added, 159 removed, 0 moved); chains 1,019 to 1,051 flops; netlist proved equal to the patched netlist | met |
| core clock, ECO | 975 MHz (1.0256 ns), at most 4% of instances touched | setup +21.6 ps, hold +4.6 ps; the round touches 1 cell, 599 of 80,076 with the functional change (limit 3,203); proved equal to the patched netlist and, scan included, to haboob_summary | met |
| core clock, speed grade | 1.05 GHz (952.4 ps), by timing ECO, at most 4% of instances touched | setup +8.7 ps, hold +5.8 ps; one round touches 863 cells, 1,450 of 80,076 (1.81%) with the functional change; proved equal as the ECO revision | met |
| ring clock | 200 MHz, asynchronous | every ring_clk path inside the block's worst slacks above (all positive, both modes, SS, TT and FF); crossings check passes | met |
| port budgets | ingress 65%, credits 65%, egress 40%, ring 50% | sdc and clocks checks pass on the four levels | met |
| sustained workload | at least 750 pops per kcycle, 16 peers, a quarter of pops extending a run | 784 over the whole stream, boundaries included; 790 within collectives (test=workload), frozen and patched bench | met |
| distinct keys | one pop per cycle | 1000 pops per kcycle within collectives (test=distinct) | met |
| latency | run's sum out at most 8 cycles after its last pop, unstalled | worst 7 cycles over 9,614 runs timed in all twelve runs of the frozen bench (`make check-latency`) | met on the frozen RTL |
| size | about 50,000 cells, an estimate | 69,270 standard cells and 24 macros at synthesis (69,642 patched), 80,076 placed in the base; the difference by unit is in the specification, section Units | 39% over the estimate, mostly storage |
| outline | 1.6:1 at 54% | die 293.76 x 185.76 um, core 289.44 x 181.44 um, 52.6% | met |
| static IR drop | 3% per rail, fed at the bumps | worst: speed grade 2.06% VDD, 2.84% VSS | met |
| DRC and LVS | clean | 0 markers, LVS clean on the four levels | met |
| SLVT share | at most 32%, base 28% | 3.97% in the base, 4.01% and 4.02% in haboob_summary and the ECO revision, 5.00% in the speed grade | met |
| scan | full scan, clock gating | 17,081 flops on 17 chains in the base, 17,119 in the patched revisions; flush through every chain and read-out of every flop against the chain order view pass; chain rules and the intended order hold on the four routed databases | met |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | frozen bench 99.7% and 98.4%, 96.7% and 100%; patched bench 99.7% and 98.4%, 29 of 30 and 20 of 20 | met, one survivor listed below |
| equivalence | netlists equal to the RTL; ECO rounds equal to their start | equiv and rtl pass on the four levels; the functional ECO and each round proved equal to the patched netlist register by register | met |
| hand-off views | GDS, abstract and timing model per delivered revision | models within 0.78 ps of the block's own timing at SS and FF (3.48 ps with the driving cell); abstracts equal to the routed DEFs; scan chain order as listing and SCANDEF | met (`runs/views.rst`) |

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
- The functional ECO reuses nets of the base where random simulation finds them equal to the
  patched netlist's. Each reuse rests on simulation alone, and the whole database is proved equal
  to the patched netlist (`doc/design_review.rst`, DR-41).
- The new count path is repaired only in the layout tool at the 975 MHz period, so it is the worst
  setup path of haboob_summary and the ECO revision (+56.1 and +21.6 ps), and the speed grade's
  round spends part of its cells on it.
- Hold at FF fell from +5.7 to +4.6 ps in haboob_summary and the ECO revision, on
  u_ingress.g_queue[2].first_data[50] into value bank 2, whose cells the change does not touch.
  The new sinks load leaves of the shared clock tree, which is the likely cause; it was not traced.
- The layout report's core_clk skew rose from 55.9 to 88.7 ps with the 38 new sinks. The
  sign-off's clocks check passed, and the cause was not traced (`runs/release.rst`, Release 1.3).
- The patched bench's run latency was not measured: the probe is bound only into the frozen
  bench's runs.
- The SRAMs have typical-only timing views, so figures that rest on them are estimates.

The RTL is frozen at commit 18ba1ae (specification, section RTL freeze).

Hand-off views
--------------

`make handoff` writes each revision's views into `build/flow/handoff/summary`,
`build/flow/handoff/eco` and `build/flow/handoff/fast` (and the frozen base's into
`build/flow/handoff/base`): GDS (the SRAM macros as empty cells), LEF abstract, Liberty timing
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
| `runs/summary_eco.rst` | the functional ECO of the collective summary and the rounds on it |

Test
----

The test command, which CI runs from a clean checkout through `.ci/run`:

    make ci

It runs the reference model's self-checks, the sign-off command on the sources (lock, design,
bench, coverage and mutants) and on the patched copy (lock, design and bench), the run-latency measurement on the RTL, synthesis and the layout
flow through global placement, the floorplan and scan check on the placed design, the equivalence
check of the placed netlist against the RTL, and the sign-off command's early run on the placed
DEF.

Outside CI, `make signoff` rebuilds the base from synthesis to GDS, the functional ECO and the two
timing rounds on it, and the hand-off views, proves each ECO database equal to the patched
netlist, runs the whole sign-off of the four configurations and then the own checks (`make checks`
on the four databases: scan flush through every chain and read-out
of every flop, with the chains taken from the hand-off views, chain rules and the rebuild's order on the routed layout,
four-state reset runs, layout report; `make check-latency`; `make views-check`; `make cell-report` and
`make exception-table`), and logs each step's wall time in `build/signoff_times.txt`.
`make release` applies the release bars to the four configurations, `make model` runs the protocol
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
