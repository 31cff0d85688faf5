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
which halves the block's power, by a second change on that routed database. Release 1.5 puts 693
spare cells into that database and then numbers the terminators by a change in the metal and via
layers alone, made on the spares. Release 1.6 adds haboob12, the same engine with twelve peer
streams (PEERS = 12) and 20 SRAMs on a 277.614 x 174.960 um die, built from synthesis to GDS by
the base's scripts with its spare cells for 937.5 MHz, and haboob12_eco, a 975 MHz timing round on
its routed database.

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

**Release 1.6 is commit 8ab733c.** One `make signoff` run from a clean checkout of that commit,
laid beside the specification's lock so that the sign-off's lock check compared it in every run,
with an empty build folder, rebuilt all eight levels to GDS in 150.9 minutes. The `signoff` command
gave SIGNOFF PASS for the six 16-peer levels and for haboob12 (`signoff/haboob12.toml`,
937.5 MHz), and SIGNOFF OPEN for haboob12_eco (`signoff/haboob12_eco.toml`, 975 MHz), whose one
open item is the frozen check, which cannot compare a round that touched nothing (open items
below). Every own check passed on the eight databases (`runs/release.rst`, section Release 1.6).
The six 16-peer routed DEFs equal release 1.5's byte for byte. `signoff run --release` passed on
haboob12 at the same commit. `make release` was not run on all eight levels at this commit, and
haboob12_eco cannot pass it while its frozen item is open. At the same commit, `signoff run --release` passed on the delivered
16-peer revisions haboob_metal and haboob_eco as well. Later commits change
documents only.

In release 1.5 all six levels were **signed off** at commit 2457705. One `make signoff` run from a clean checkout
of that commit, laid beside the specification's lock so that the sign-off's lock check compared it
in every run, with an empty build folder, rebuilt all six to GDS, and the `signoff` command gave
SIGNOFF PASS for the frozen base (`signoff/haboob.toml`, 937.5 MHz), haboob_summary
(`signoff/haboob_summary.toml`, 937.5 MHz), haboob_power (`signoff/haboob_power.toml`,
937.5 MHz), haboob_metal (`signoff/haboob_metal.toml`, 937.5 MHz), the ECO revision
(`signoff/haboob_eco.toml`, 975 MHz) and the speed grade (`signoff/haboob_fast.toml`, 1.05 GHz).
The project's own checks passed on the six databases (`runs/release.rst`, section Release 1.5).
`make release` applied the release bars to the six configurations at the same commit and on the
same build, and all six gave SIGNOFF PASS, so **release 1.5** is commit 2457705.

Release 1.5 adds SEQUENCE to each terminator, in out_data[40:33]: the number of terminators
written to the egress store since the last core reset, modulo 256 (`doc/interface.rst`, section
Collective summary), so that the consumer can tell a lost terminator or a core reset from the
stream. The change is made without new base layers. A stage after the clock gates places 33
clusters of 21 spare cells (693 cells, flops on the scan chains, inputs tied low) in the gaps of
haboob_power's routed database without moving any cell (`doc/spec.rst`, section Spare cells).
The metal change haboob_metal maps the 8-bit count onto 54 of them and routes 72 nets again,
with no cell added, removed, resized or moved, fill included, and its GDS differs from
haboob_power's in V1 to M7 alone (`runs/metal_eco.rst`). The gates of release 1.4 are now ICGx5,
whose clock pin loads the tree as the removed leaf buffers did, so no clock sink outside the
macros moves by more than 5 ps against haboob_summary (1,944 moved by up to 29 ps with ICGx8DC).
The 975 MHz and 1.05 GHz rounds now run on haboob_metal's routed database with every spare held,
and haboob_metal, haboob_eco and haboob_fast are the delivered revisions. `rtl/`, `tb/`,
`tests/cases/`, `eco/summary/` and `eco/power/rtl.patch` stay as they were at release 1.4, and
the change is the patch set `eco/metal`, applied after the others to a copy in `build/metal`.

![spare cells over the die: orange free, blue used by the metal change](runs/metal_spares.png)

The spare cells of the release 1.5 build, drawn by `make metal-picture`
(`scripts/region_picture.py`) over haboob_metal's routed DEF: orange spares are free, blue ones
carry SEQUENCE.

| figure | base, 937.5 MHz | haboob_summary, 937.5 MHz | haboob_power, 937.5 MHz | haboob_metal, 937.5 MHz | ECO, 975 MHz | speed grade, 1.05 GHz |
|---|---|---|---|---|---|---|
| delivered | no | no | no | yes | yes | yes |
| terminator summary, SEQUENCE | no, no | yes, no | yes, no | yes, yes | yes, yes | yes, yes |
| macro clocks gated, spare cells | no, no | no, no | yes, yes | yes, yes | yes, yes | yes, yes |
| power at the workload, TT | 182.4 mW | 182.5 mW | 91.8 mW | 91.8 mW | 93.2 mW | 96.3 mW |
| setup slack at SS, functional mode | +69.8 ps | +45.5 ps | +45.6 ps | +45.6 ps | +19.3 ps | +8.7 ps |
| hold slack at FF, both modes | +5.7 ps | +5.7 ps | +7.3 ps | +7.3 ps | +7.3 ps | +7.2 ps |
| cells touched (800 against the start; 3,203 against the base with the spares and the rounds) | n/a | 588 | 253 and 693 spares | none; 54 spares used | 1,534 | 2,426 |
| SLVT share | 3.97% | 4.01% | 3.97% | 3.97% | 3.97% | 5.00% |
| IR drop VDD, VSS | 1.86%, 2.60% | 1.86%, 2.60% | 0.98%, 1.78% | 0.98%, 1.78% | 1.02%, 1.84% | 1.09%, 1.95% |

The earlier releases still build from their commits: **release 1.5** is commit 2457705,
**release 1.4** commit fcf1865, **release 1.3** commit e982278, **release 1.2** commit 167f57e,
**release 1.1** commit 78b4145 and **release 1.0** commit 31a650d. Each was built and signed off
from its commit. Release 1.5 numbered the terminators by a metal change on spare cells
(`runs/metal_eco.rst`), release 1.4 gated the macro clocks by a change on haboob_summary's routed database (`runs/power_eco.rst`),
release 1.3 added the collective summary by a functional ECO on the routed base (`runs/summary_eco.rst`),
release 1.2 added the speed grade by one timing ECO round (`runs/fast_grade.rst`), release 1.1
built the scan chains again by clock-tree leaf after the clock tree (`runs/scan_reorder.rst`),
and release 1.0 stitched them by location before it. The base is built by the scripts of releases
1.1 to 1.3.

Twelve-peer derivative
----------------------

haboob12 has the ports, budgets, register map and collective summary of the 16-peer block, with
in_peer and cr_peer limited to peers 0 to 11 (`doc/interface.rst`, section Twelve-peer
derivative). Its RTL is the triply patched copy with PEERS = 12, so synthesis builds the summary,
SEQUENCE and the macro clock gates, and its layout runs the base's steps on its own outline and
then the spare stage (`doc/spec.rst`, section Twelve-peer derivative). Figures come from the record
sign-off runs of haboob12 and haboob12_eco and the derivative's own checks (`runs/haboob12.rst`).

![routed haboob12, signal and clock wires over the cells](runs/haboob12_routed.png)

The routed derivative before its spare stage, drawn by `make haboob12-routed-picture` from its
final DEF in the build of `runs/haboob12.rst`, with the twelve key queues along the north edge.

| target | requirement | measured | status |
|---|---|---|---|
| core clock, haboob12 | 937.5 MHz (1.0667 ns) at SS with 5% OCV, hold at FF | setup +95.6 ps, hold +7.2 ps at FF; SIGNOFF PASS | met |
| core clock, haboob12_eco | 975 MHz (1.0256 ns) by timing ECO on haboob12, at most 4% of cells touched | setup +54.5 ps, hold +7.2 ps; 0 of 70,573 cells touched (limit 2,822); every sign-off check passes but frozen, which cannot run on an unchanged layout | timing met, not signed off |
| sustained workload | at least 750 pops per kcycle, a quarter of pops extending a run | 795 over the whole stream (4,439 pops in 5,583 cycles), 799 within collectives, start-up 81 cycles | met |
| distinct keys | one pop per cycle | 1000 pops per kcycle (test=distinct) | met |
| latency | run's sum out at most 8 cycles after its last pop, unstalled | worst 7 cycles over 11,253 runs (`make check-latency-haboob12`) | met on the RTL |
| size | at most 88,000 cells, and by unit against the 16-peer netlist | 61,070 standard cells and 20 macros at synthesis, 15,257 registers, against 69,680 and 17,133 for the 16-peer copy; by unit in the specification, section Twelve-peer derivative | met |
| outline | about 1.6:1 at 54%, die at most 50,500 um2 | die 277.614 x 174.960 um (48,571 um2), core 273.294 x 170.640 um (1.602:1), 54.21% with the spares | met |
| power at the workload, TT | at most 91.8 mW (haboob12), 93.2 mW (haboob12_eco) | 82.59 mW, 83.97 mW | met, estimates |
| spare cells | at most 1%, on a grid, flops on the chains | 462 in 22 clusters of 21 (0.58% of 79,070 placed instances), 44 flops on core_clk chains, no cell moved | met |
| scan | chains within 40 flops of each other, flush and read-out of every flop | 17 chains, core_clk chains 911 to 919 flops; 15,295 flops shifted and read out on both databases | met |
| static IR drop | 3% per rail | 1.00% VDD, 1.83% VSS; haboob12_eco 1.02%, 1.88% | met, estimates |
| SLVT share | at most 32% | 4.72% (3,334 of 70,573) | met |
| DRC, LVS, antenna, slew, capacitance, fanout | clean | 0 router and deck markers, LVS clean, 0 antenna violations by the router (the kit has no antenna rules), worst slew 245.5 ps (limit 320), worst load 10.76 fF (limit 23.04); no fanout limit is set, so fanout is not checked | met, fanout not checked |
| equivalence | netlists equal to the RTL, the round equal to its start | equiv and rtl pass in both runs; both routed netlists proved equal to the synthesized netlist, and the round to haboob12 with the scan ports (exit 0 each) | met |
| hand-off views | GDS, abstract and timing model per level | models within 2.16 ps of the block's own timing at SS and FF (limit 5 ps); abstracts equal to the routed DEF and the bump sites | met |

Findings of release 1.5, fixed in release 1.6 without a change to any 16-peer DEF
(`runs/findings_1_5.rst`):

- The mask check counts only M2 to M9 and V1 to V9 as metal or via layers (DR-56).
  `make masks-demo` adds one V0 cut to a copy of haboob_power's GDS and passes only when the check
  fails on it.
- The spare stage and the metal change name the nets whose wires the router moved without a changed
  pin, 54 and 4 (DR-57).
- The metal change times the paths through its new nets (DR-58): hold 35.6 ps at FF in the count
  loop, setup 330.6 ps at SS into out_data[40], and 18.8 ps of hold on the count flops' scan links.
- `make equiv-metal-demo` shows the metal change's equivalence ending with a difference: with the
  count flops named after their reference registers the copy is proved equal (exit 0), and with
  bits 33 and 34 crossed it is found different (exit 1).
- The triply patched copy's model tests run in CI (`make model-test-metal`).

Targets and results
-------------------

The table covers the six 16-peer levels. Figures come from the clean `make signoff` run of release 1.5 (`runs/release.rst`, section
Release 1.5), unless the row names another run.

| target | requirement | measured | status |
|---|---|---|---|
| core clock, base | 937.5 MHz (1.0667 ns) at SS with 5% OCV, hold at FF | setup +69.8 ps, hold +5.7 ps at FF | met |
| collective summary | functional ECO on the routed base, at most 800 cells (1%) touched, no base cell moved, new flops on core_clk chains within 40 flops of each other | haboob_summary: setup +45.5 ps, hold +5.7 ps; 588 cells touched (429 added, 159 removed, 0 moved); chains 1,019 to 1,052 flops; netlist proved equal to the patched netlist | met |
| macro clock gating | power at most 93.5 mW at 937.5 MHz, at most 800 cells touched against haboob_summary and none moved, clock sinks outside the macros within 5 ps of haboob_summary at SS | haboob_power: 91.8 mW; 253 cells touched (40 ICGx5 gates, 40 leaf buffers removed, 161 hold cells on macro inputs, 12 enable repair cells, 0 moved); no sink outside the macros moved by more than 2 ps by the gates, 4.8 ps at most with the spare flops; layout report core_clk skew 54.5 ps (55.9 in haboob_summary); setup +45.6 ps, hold +7.3 ps; netlist proved equal to the doubly patched netlist | met |
| spare cells | at most 800 (1% of the base's 80,076), no cell moved, the sign-off of haboob_power passes with them | 693 cells in 33 clusters: 66 SDFHx1, 99 each NAND2xp67 and NOR2xp67, 66 INVx1, 33 each AND2x2, OR2x2, XOR2xp5, XNOR2xp5, AO21x1, OA21x2, AO22x1, BUFx2, HB1xp67, TIELOx1 and TIEHIx1; 0 cells moved; core chains 1,019 to 1,056 flops; SIGNOFF PASS with the spares named under the frozen table's except | met |
| metal change | SEQUENCE on spares alone: no cell added, removed, resized or moved, fill included; only metal and via masks differ from haboob_power; setup and hold of the new paths met with spares and routing | haboob_metal: 54 spares used in 4 clusters, 72 nets routed by the script (the sign-off's frozen check counts 76 nets rerouted, see DR-57); base layers, pins, outline, clock tree and the grid's V7 to M9 unchanged (frozen check); masks V1 to M7; setup +45.6 ps, hold +7.3 ps; netlist proved equal to the triply patched netlist, and a copy with two SEQUENCE bits crossed does not pass | met |
| core clock, ECO | 975 MHz (1.0256 ns), power at most 95.0 mW, at most 4% of instances touched | setup +19.3 ps, hold +7.3 ps, 93.2 mW; 1,534 of 80,076 cells touched with the summary, the gates and the spares (limit 3,203); proved equal to the triply patched netlist and, scan included, to haboob_metal | met |
| core clock, speed grade | 1.05 GHz (952.4 ps) by timing ECO, power at most 98.2 mW, at most 4% touched | setup +8.7 ps, hold +7.2 ps, 96.3 mW; 2,426 of 80,076 (3.03%); proved equal as the ECO revision | met |
| ring clock | 200 MHz, asynchronous | every ring_clk path inside the block's worst slacks above (all positive, both modes, SS, TT and FF); crossings check passes | met |
| port budgets | ingress 65%, credits 65%, egress 40%, ring 50% | sdc and clocks checks pass on the six levels | met |
| sustained workload | at least 750 pops per kcycle, 16 peers, a quarter of pops extending a run | 784 over the whole stream, boundaries included; 790 within collectives (test=workload), frozen and patched benches | met |
| distinct keys | one pop per cycle | 1000 pops per kcycle within collectives (test=distinct) | met |
| latency | run's sum out at most 8 cycles after its last pop, unstalled | worst 7 cycles over 9,614 runs timed in the frozen bench's twelve runs, over 10,687 in the doubly patched copy's and over 11,345 in the triply patched copy's (`make check-latency`) | met on the RTL |
| size | about 50,000 cells, an estimate | 69,270 standard cells and 24 macros at synthesis (69,599 in the doubly and 69,680 in the triply patched netlist), 80,076 placed in the base; the difference by unit is in the specification, section Units | 39% over the estimate, mostly storage |
| outline | 1.6:1 at 54% | die 293.76 x 185.76 um, core 289.44 x 181.44 um, 52.8% with the spares | met |
| static IR drop | 3% per rail, fed at the bumps | worst: base and haboob_summary 1.86% VDD, 2.60% VSS; speed grade 1.09% and 1.95% | met |
| DRC and LVS | clean | 0 markers, LVS clean on the six levels | met |
| SLVT share | at most 32%, base 28% | 3.97% in the base, haboob_power, haboob_metal and the ECO revision, 4.01% in haboob_summary, 5.00% in the speed grade | met |
| scan | full scan, clock gating | 17,081 flops on 17 chains in the base, 17,119 in haboob_summary, 17,185 with the spare flops; flush through every chain and read-out of every flop against the chain order view pass; chain rules and the intended order hold on the six routed databases | met |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | frozen bench 99.7% and 98.4%, 29 of 30 and 20 of 20; patched, doubly and triply patched benches 99.7% and 98.4%, 29 of 30 and 20 of 20 | met, survivors listed below |
| equivalence | netlists equal to the RTL; ECO rounds equal to their start | equiv and rtl pass on the six levels; each patched revision and round proved equal to its patched netlist register by register | met |
| hand-off views | GDS, abstract and timing model per delivered revision | models within 5 ps of the block's own timing at SS and FF; abstracts equal to the routed DEFs; scan chain order as listing and SCANDEF (`runs/views.rst`) | met |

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
- The ICGx5 gates reach the macro clock pins 20.6 to 23.4 ps later at SS than the removed leaf
  buffers did (about 8 ps at FF), so the change needs 161 hold cells on macro inputs where
  release 1.4 needed 48 (`runs/power_eco.rst`).
- `make equiv-metal` still ends without an answer (exit 2, registers without partner) on a fault
  behind the count flops, because the checker pairs them with the reference's registers by what
  they feed and the fault breaks that pairing. It fails such a change but does not name the
  difference. Only the copy of `make equiv-metal-demo`, whose count flops carry the reference's
  names, ends with a difference (exit 1). Free spare flops are left out of the checked copy
  (`tools/README.rst`).
- haboob12_eco is not signed off. The 975 MHz round found no failing endpoint on haboob12 and
  touched no cell, so its routed DEF equals haboob12's, and the sign-off's frozen check stops with
  "frozen.start is the final layout itself" instead of comparing. Every other check passed. The
  item stands in `signoff/pending` as a fault of the command, and `make haboob12-eco-frozen`, which
  passes only while the two DEFs are equal, stands in for it (`runs/haboob12.rst`, section Sign-off).
- Two mutants survive the derivative's bench. One is the test enable of peer 2's key queue read
  gate tied high, as in the 16-peer copies, proved harmless only on one 16-peer key queue (DR-55)
  and not on haboob12. The other is peer 2's `fetch && !scan_en` stuck at 1, which reads the key
  queue every cycle. The read data is used only after a fetch, so no port shows it, but this rests
  on reasoning and is not proved.
- The derivative's record runs had no goal on synthesized cells or power, which were added after
  them (DR-64). The clean run of release 1.6 and the release run of haboob12 held both goals.
- The comment beside the die goal in the derivative's limits says that the outline is scaled from
  the 16-peer block's area, while it comes from the derivative's own routed area. The limits are
  the specification's locked copy and stay as they are (DR-65).
- The derivative's layout report gives a core_clk skew of 92.7 ps on estimated wires against
  54.5 ps in haboob_metal, while its sign-off gives 50.2 ps. The spread was not traced to its sinks.
- On haboob12 the sign-off's DRC deck ran on 101 of the die's 504 windows, and 53,255 markers in
  14 rules that stock blocks also break were not judged.
- The run latency is measured on the RTL only (frozen, doubly and triply patched, and the
  derivative's copy). The sign-off's bench may not reach inside the design, and the gate-level and
  mutation runs are flat.
- 2,570 hold cells remain in the base (release 1.1 run). The cell report's paths part classes each
  by the worst hold path that it pads at FF: 973 input port, 719 macro input, 712 register to
  register and 166 scan link (`runs/haboob12.rst`, section Hold cells). haboob12 needs 1,448.
- The speed grade keeps little setup margin: +8.7 ps at SS. Its round aims at the layout tool's
  timing, which read setup 0.9 to 35.4 ps below sign-off per endpoint in release 1.2
  (`doc/design_review.rst`, DR-35 and DR-36), and the chaining of several rounds in
  `flow/fast.mk` has run with one round only.
- The functional ECO reuses nets of the base where random simulation finds them equal to the
  patched netlist's. Each reuse rests on simulation alone, and the whole database is proved equal
  to the patched netlist (DR-41).
- The new count path is repaired only in the layout tool at the 975 MHz period, so it is the worst
  setup path of haboob_summary, haboob_power, haboob_metal and the ECO revision (+45.5, +45.6,
  +45.6 and +19.3 ps).
- The SRAMs have typical-only timing views and their power is what Liberty and the specification
  state, so figures that rest on them, power and IR drop among them, are estimates.

The RTL is frozen at commit 18ba1ae (specification, section RTL freeze).

Hand-off views
--------------

`make handoff` writes each delivered revision's views into `build/flow/handoff/metal`,
`build/flow/handoff/eco` and `build/flow/handoff/fast` (and those of the frozen base,
haboob_summary and haboob_power into `build/flow/handoff/base`, `build/flow/handoff/summary` and
`build/flow/handoff/power`), and those of haboob12 and haboob12_eco into
`build/flow/handoff/haboob12` and `build/flow/handoff/haboob12_eco`: GDS (the SRAM macros as empty cells), LEF abstract, Liberty timing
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
| `runs/power_eco.rst` | the macro clock gating, its clock trace and the spare cells |
| `runs/metal_eco.rst` | the metal change, its mask list and the rounds on it |
| `runs/findings_1_5.rst` | the fixes of the release 1.5 findings, rerun on the release 1.5 build |
| `runs/haboob12.rst` | the twelve-peer derivative, its builds, round and sign-off |

Test
----

The test command, which CI runs from a clean checkout through `.ci/run`:

    make ci

It runs the reference model's self-checks and those of the triply patched and the derivative's
copies, the sign-off command on the sources (lock, design, bench, coverage and mutants) and on the
patched, doubly and triply patched copies and the derivative's copy (lock, design and bench), the
equivalence search of the macro gate mutant in one key queue with its failing demonstration, the
run-latency measurement on the frozen RTL and on the doubly and triply patched copies, synthesis
and the layout flow through global placement of the base and of haboob12, the floorplan and scan
check on both placed designs, the equivalence check of the base's placed netlist against the RTL,
and the sign-off command's early run on both placed DEFs. On a clean clone of commit 8ab733c with
an empty HOME it passed in 1,011 s (16.9 minutes), measured while the clean sign-off's builds ran
beside it.

Outside CI, `make signoff` rebuilds the base from synthesis to GDS, the functional ECO, the macro
clock gating and the spare cells on it, the metal change on those and the two timing rounds on
that, then haboob12 with its spare cells and its 975 MHz round, and the hand-off views. It proves
each ECO database and both derivative databases equal to their netlists, checks the metal change's
mask list, runs the whole sign-off of the eight configurations, two at a time, and then the own
checks (`make checks` on the eight databases: scan flush through every chain and read-out of every
flop, with the chains taken from the hand-off views, chain rules and the rebuild's order on the
routed layout, four-state reset runs, layout report; `make check-latency` and
`make check-latency-haboob12`; `make haboob12-eco-frozen`; `make views-check`; `make cell-report`,
on haboob12 with the hold paths, and `make exception-table`), and logs each step's wall time in
`build/signoff_times.txt`. `make release` applies the release bars to the eight configurations,
`make masks-demo` and `make equiv-metal-demo` run the failing demonstrations of the mask check and
the metal equivalence, `make model` runs the protocol models, and `make mutant-proof`, `make mutant-proof-lane`, `make mutant-proof-macro` and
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
