Haboob-SRE
==========

Haboob-SRE is the sparse-union reduction engine of a collective-offload SmartNIC. It merges sixteen
peer streams, each sorted by a 32-bit index, into one union stream and sums the sixteen BF16
values of every index that several peers send, in FP32 in pop order, rounded once to BF16. It is
one flat ASAP7 block of 293.76 x 185.76 um with 16 key-queue register files and 8 value SRAMs,
built for 937.5 MHz at SS (0.63 V, 100 C) and then for 975 MHz and a 1.05 GHz speed grade by
timing ECO on the routed database. From release 1.3 each collective's terminator carries its
summary, the number of runs that it sent and whether a protocol error was counted in it, added by
a functional ECO on the routed base. From release 1.4 each SRAM clock is gated by its own enable,
which halves the block's power, by a second change on that routed database.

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

All five levels are **signed off**, and **release 1.4** is commit fcf1865. One `make signoff`
run from a clean checkout at commit fcf1865 rebuilt all five to GDS, and the `signoff` command
gave SIGNOFF PASS for the frozen base (`signoff/haboob.toml`, 937.5 MHz), haboob_summary
(`signoff/haboob_summary.toml`, 937.5 MHz), haboob_power (`signoff/haboob_power.toml`,
937.5 MHz), the ECO revision (`signoff/haboob_eco.toml`, 975 MHz) and the speed grade
(`signoff/haboob_fast.toml`, 1.05 GHz). The project's own checks passed on the five databases.
`make release` ran `signoff run --release` on the five configurations at the same commit
(`runs/release.rst`, section Release 1.4 at commit fcf1865). In that run the sign-off's lock check
had nothing to compare in the base's and haboob_summary's sign-off runs and in the base's release
run, because of where the clone lay; the other runs compared it and passed, and
`signoff run --only lock` passed on those two configurations at the same commit. No item is open
in `signoff/pending`.

Release 1.4 gates the clock of each of the 24 SRAMs (40 clock pins) with the enable that its
wrapper already computes (`doc/spec.rst`, section Macro clock gating). The macros' Liberty
charges every clock edge whatever the enable, so the ungated pins took about 101 mW. Nothing
changes at the ports. `rtl/`, `tb/`, `tests/cases/` and `eco/summary/` stay as they were at
release 1.3. The RTL change is a patch in `eco/power`, applied after the summary's patches to a
copy in `build/power`, and a script on haboob_summary's routed database puts each clock gate in
place of its macro pin's own leaf buffer (`runs/power_eco.rst`). The 975 MHz and 1.05 GHz rounds
now run on that database, and those three revisions are the delivered ones. haboob_summary, the
functional ECO of release 1.3 with its leaf choice corrected, and the frozen base are the starts
of the ECOs and are not delivered.

| figure | base, 937.5 MHz | haboob_summary, 937.5 MHz | haboob_power, 937.5 MHz | ECO, 975 MHz | speed grade, 1.05 GHz |
|---|---|---|---|---|---|
| terminator summary | no | yes | yes | yes | yes |
| macro clocks gated | no | no | yes | yes | yes |
| power at the workload, TT | 182.4 mW | 182.5 mW | 91.7 mW | 93.2 mW | 96.3 mW |
| setup slack at SS, functional mode | +69.8 ps | +45.5 ps | +45.5 ps | +19.3 ps | +10.0 ps |
| hold slack at FF, both modes | +5.7 ps | +5.7 ps | +6.4 ps | +6.4 ps | +6.4 ps |
| cells touched (limit 800 against the start, 3,203 against the base with the rounds) | n/a | 588 | 128 | 716 | 2,111 |
| SLVT share | 3.97% | 4.01% | 4.01% | 4.01% | 5.66% |
| IR drop VDD, VSS | 1.86%, 2.60% | 1.86%, 2.60% | 0.98%, 1.78% | 1.02%, 1.84% | 1.09%, 1.95% |

**Release 1.3** is commit e982278, **release 1.2** is commit 167f57e, **release 1.1** is commit
78b4145 and **release 1.0** is commit 31a650d. Each was built and signed off from its commit. Release
1.3 added the collective summary by a functional ECO on the routed base (`runs/summary_eco.rst`),
release 1.2 added the speed grade by one timing ECO round (`runs/fast_grade.rst`), release 1.1
built the scan chains again by clock-tree leaf after the clock tree (`runs/scan_reorder.rst`),
and release 1.0 stitched them by location before it. The base is built by the scripts of releases
1.1 to 1.3.

Targets and results
-------------------

Figures come from the release 1.4 run of commit fcf1865 (`runs/release.rst`, section Release 1.4
at commit fcf1865), which equal those of its first run at commit 9e99d16, unless the row names
another run.

| target | requirement | measured | status |
|---|---|---|---|
| core clock, base | 937.5 MHz (1.0667 ns) at SS with 5% OCV, hold at FF | setup +69.8 ps, hold +5.7 ps at FF | met |
| collective summary | functional ECO on the routed base, at most 800 cells (1%) touched, no base cell moved, new flops on core_clk chains within 40 flops of each other | haboob_summary: setup +45.5 ps, hold +5.7 ps; 588 cells touched (429 added, 159 removed, 0 moved); chains 1,019 to 1,052 flops; netlist proved equal to the patched netlist | met |
| macro clock gating | power at most 109.5 mW at 937.5 MHz, at most 800 cells touched against haboob_summary and none moved, clock tree changed only at the gates and macro pins | haboob_power: 91.7 mW (182.5 before); 128 cells touched (40 gates, 40 leaf buffers removed, 48 hold cells, 0 moved); frozen check passes with the gates, macros and removed buffers named; setup +45.5 ps, hold +6.4 ps; netlist proved equal to the doubly patched netlist | met |
| core clock, ECO | 975 MHz (1.0256 ns), power at most 112.5 mW, at most 4% of instances touched | setup +19.3 ps, hold +6.4 ps, 93.2 mW; 716 of 80,076 cells touched with the summary and the gates (limit 3,203); proved equal to the doubly patched netlist and, scan included, to haboob_power | met |
| core clock, speed grade | 1.05 GHz (952.4 ps) by timing ECO, power at most 118.8 mW, at most 4% touched | setup +10.0 ps, hold +6.4 ps, 96.3 mW; 2,111 of 80,076 (2.64%); proved equal as the ECO revision | met |
| ring clock | 200 MHz, asynchronous | every ring_clk path inside the block's worst slacks above (all positive, both modes, SS, TT and FF); crossings check passes | met |
| port budgets | ingress 65%, credits 65%, egress 40%, ring 50% | sdc and clocks checks pass on the five levels | met |
| sustained workload | at least 750 pops per kcycle, 16 peers, a quarter of pops extending a run | 784 over the whole stream, boundaries included; 790 within collectives (test=workload), frozen and patched bench | met |
| distinct keys | one pop per cycle | 1000 pops per kcycle within collectives (test=distinct) | met |
| latency | run's sum out at most 8 cycles after its last pop, unstalled | worst 7 cycles over 9,614 runs timed in the frozen bench's twelve runs and over 10,687 in the doubly patched copy's (`make check-latency`) | met on the RTL |
| size | about 50,000 cells, an estimate | 69,270 standard cells and 24 macros at synthesis (69,575 in the doubly patched netlist), 80,076 placed in the base; the difference by unit is in the specification, section Units | 39% over the estimate, mostly storage |
| outline | 1.6:1 at 54% | die 293.76 x 185.76 um, core 289.44 x 181.44 um, 52.6% | met |
| static IR drop | 3% per rail, fed at the bumps | worst: base and haboob_summary 1.86% VDD, 2.60% VSS; speed grade 1.09% and 1.95% | met |
| DRC and LVS | clean | 0 markers, LVS clean on the five levels | met |
| SLVT share | at most 32%, base 28% | 3.97% in the base, 4.01% in haboob_summary, haboob_power and the ECO revision, 5.66% in the speed grade | met |
| scan | full scan, clock gating | 17,081 flops on 17 chains in the base, 17,119 in the patched revisions; flush through every chain and read-out of every flop against the chain order view pass; chain rules and the intended order hold on the five routed databases | met |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | frozen bench 99.7% and 98.4%, 29 of 30 and 20 of 20; patched and doubly patched bench 99.7% and 98.4%, 29 of 30 and 20 of 20 | met, survivors listed below |
| equivalence | netlists equal to the RTL; ECO rounds equal to their start | equiv and rtl pass on the five levels; each patched revision and round proved equal to its patched netlist register by register | met |
| hand-off views | GDS, abstract and timing model per delivered revision | models within 0.78 ps of the block's own timing at SS and FF (3.47 ps with the driving cell); abstracts equal to the routed DEFs; scan chain order as listing and SCANDEF (`runs/views.rst`) | met |

Known weaknesses, each with its record:

- A mutant survives the frozen bench: the test enable of lane 5's accumulator clock gate tied high.
  Four sequential equivalence searches found no output that differs but ended without a proof, so
  it is listed as unproved (`doc/design_review.rst`, DR-23).
- In the doubly patched copy the survivor is the test enable of peer 2's key queue read gate tied
  high. The macro clock then runs every cycle and the macro ignores it, so no port can show it. An
  equivalence search of the whole block, with the macros as boxes, finds the designs different at
  the macro's clock pin, which it compares as an enable; one key queue with the bench's model of the
  macro is proved equal to its mutant with scan_en low, and not equal once the model reads without
  its enable (`make mutant-proof-queue`, DR-55).
- The macro clocks of haboob_power arrive 8 to 28 ps later at SS than before, and 1,944 other clock
  sinks under the six parent nets that the gates share with other leaves arrive up to 29 ps later,
  because the ICGx8DC clock pin takes 5.7 fF where the removed buffer took 2.3 fF. The sign-off's
  clocks check passes (port skew 21.5 ps, at most 53.3 ps), and the smaller gate on those parents
  that would keep them was not tried (`runs/power_eco.rst`, DR-48).
- The layout report, on estimated parasitics, reads 70.5 ps of core_clk skew in the gated revisions
  (55.9 ps before) and the port registers within 34.8 ps of the mean latency (11.3 ps before),
  for the same cause (`runs/release.rst`, Release 1.4).
- The run latency is measured on the RTL only (frozen and doubly patched). The sign-off's bench
  may not reach inside the design, and the gate-level and mutation runs are flat.
- 2,570 hold cells remain in the base (release 1.1 run). 195 pad scan links between leaves whose clocks part, and
  2,375 pad other pins, which were not traced to their paths (`runs/scan_reorder.rst`).
- The speed grade keeps little setup margin: +10.0 ps at SS. Its round aims at the layout tool's
  timing, which read setup 0.9 to 35.4 ps below sign-off per endpoint in release 1.2
  (`doc/design_review.rst`, DR-35 and DR-36), and the chaining of several rounds in
  `flow/fast.mk` has run with one round only.
- The functional ECO reuses nets of the base where random simulation finds them equal to the
  patched netlist's. Each reuse rests on simulation alone, and the whole database is proved equal
  to the patched netlist (DR-41).
- The new count path is repaired only in the layout tool at the 975 MHz period, so it is the worst
  setup path of haboob_summary, haboob_power and the ECO revision (+45.5, +45.5 and +19.3 ps).
- The SRAMs have typical-only timing views and their power is what Liberty and the specification
  state, so figures that rest on them, power and IR drop among them, are estimates.

The RTL is frozen at commit 18ba1ae (specification, section RTL freeze).

Hand-off views
--------------

`make handoff` writes each delivered revision's views into `build/flow/handoff/power`,
`build/flow/handoff/eco` and `build/flow/handoff/fast` (and those of the frozen base and
haboob_summary into `build/flow/handoff/base` and `build/flow/handoff/summary`): GDS (the SRAM macros as empty cells), LEF abstract, Liberty timing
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
| `runs/summary_eco.rst` | the functional ECO of the collective summary, its leaf trace and the rounds on it |
| `runs/power_eco.rst` | the macro clock gating and the rounds on it |

Test
----

The test command, which CI runs from a clean checkout through `.ci/run`:

    make ci

It runs the reference model's self-checks, the sign-off command on the sources (lock, design,
bench, coverage and mutants) and on the patched and doubly patched copies (lock, design and bench),
the equivalence search of the macro gate mutant in one key queue with its failing demonstration, the run-latency measurement on the frozen RTL and on the doubly patched copy, synthesis and the layout
flow through global placement, the floorplan and scan check on the placed design, the equivalence
check of the placed netlist against the RTL, and the sign-off command's early run on the placed
DEF.

Outside CI, `make signoff` rebuilds the base from synthesis to GDS, the functional ECO, the macro
clock gating on it and the two timing rounds on that, and the hand-off views, proves each ECO
database equal to its patched netlist, runs the whole sign-off of the five configurations and then
the own checks (`make checks` on the five databases: scan flush through every chain and read-out
of every flop, with the chains taken from the hand-off views, chain rules and the rebuild's order on the routed layout,
four-state reset runs, layout report; `make check-latency`; `make views-check`; `make cell-report` and
`make exception-table`), and logs each step's wall time in `build/signoff_times.txt`.
`make release` applies the release bars to the five configurations, `make model` runs the protocol
models, and `make mutant-proof`, `make mutant-proof-lane`, `make mutant-proof-macro` and
`make mutant-proof-queue` the equivalence searches of the surviving mutants; CI runs the last.

Tools
-----

- the `signoff` command (version 1.6d), which is the project's sign-off and is not part of this
  repository;
- the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, with their
  versions and the step each one runs;
- OpenROAD-flow-scripts in `$FLOW_HOME` with its asap7 platform, OpenSTA (`sta`) for the timing
  model checks, OpenROAD and KLayout for pictures and the GDS merge;
- the ASAP7 kit in `$PDK_ROOT`;
- Verilator 5, Python 3 with numpy and pytest, and rumur (Debian package) for `make model`. `.ci/run`
  installs the distribution's Python packages and puts that Python first on PATH, since another
  `python3` earlier on PATH may lack pytest.
