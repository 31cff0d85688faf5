Haboob-SRE
==========

Haboob-SRE is the sparse-union reduction engine of a collective-offload SmartNIC. It merges sixteen
peer streams, each sorted by a 32-bit index, into one union stream and sums the sixteen BF16
values of every index that several peers send, in FP32 in pop order, rounded once to BF16. It is
one flat ASAP7 block with 16 key-queue register files and 8 value SRAMs, built for 937.5 MHz at SS
(0.63 V, 100 C) and then for 975 MHz by timing ECO on the routed database.

![routed layout](runs/haboob_routed.png)

The design is **not signed off**. No whole sign-off run has passed yet, and the open items stand
in `signoff/pending`.

Targets and results
-------------------

Figures come from the first whole sign-off run (commit 1e2beb0, record in `runs/first_signoff.rst`)
unless the row names another run.

| target | requirement | measured | status |
|---|---|---|---|
| core clock, base | 937.5 MHz (1.0667 ns) at SS with 5% OCV, hold at FF | setup +72.5 ps, hold +5.1 ps at FF | met |
| core clock, ECO | 975 MHz (1.0256 ns) | flow estimate +26.0 ps on the frozen outline (commit 8b4a1c8) | ECO revision not signed off |
| ring clock | 200 MHz, asynchronous | setup +160 ps or more in both modes | met |
| port budgets | ingress 65%, credits 65%, egress 40%, ring 50% | sdc and clocks checks pass, port skew 15.8 ps | met |
| sustained workload | at least 750 pops per kcycle, 16 peers, a quarter of pops extending a run | 790 (bench run test=workload), start-up 46 cycles | met |
| distinct keys | one pop per cycle | 1000 pops per kcycle (test=distinct) | met |
| latency | run's sum out at most 8 cycles after its last pop | 7 cycles by construction (specification, Pipeline) | met by design, not visible at the ports |
| size | about 50,000 cells | 69,462 cells at synthesis, 89,432 placed | open, 39% over the estimate |
| outline | 1.6:1 at 54% | 289.44 x 181.44 um core, 53.7% (commit 8b4a1c8) | met on the frozen outline |
| static IR drop | 3% per rail | 9.48% VDD, 6.25% VSS | open |
| DRC and LVS | no class beyond a stock block's | LVS passes; 189 M6.W.2 markers in the power grid | open |
| SLVT share | at most 32%, base 28% | 3.8% of cells (own layout report) | met |
| scan | full scan, 17 chains | 17,081 flops on 17 chains, flush passes (own scan check) | met |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.7% and 98.4%; 96.7% and 95.0% | met |
| equivalence | placed and final netlist equal to the RTL | equiv and rtl pass; placed netlist proved in CI | met |

The RTL is frozen at commit 18ba1ae (specification, section RTL freeze).

Documents
---------

| document | content |
|---|---|
| `doc/spec.rst` | the specification: pipeline, sizes, floorplan, clocking, budgets |
| `doc/interface.rst` | ports, registers, ring frames, credits, resets, outcomes where requests meet |
| `doc/integration.rst` | rules for the chip around the block, bumps, hand-off views |
| `doc/design_review.rst` | review findings and the test or run that covers each |
| `doc/protocol_model.rst` | the Murphi check of the slot, terminator and credit protocol |
| `doc/reference_model.rst` | the Python reference model and the bench's case files |
| `runs/runs.rst` | table of layout runs and a record of each run that decided something |

Test
----

The test command, which CI runs from a clean checkout through `.ci/run`:

    make ci

It runs the reference model's self-checks, the sign-off command on the sources (lock, design,
bench and mutants), synthesis and the layout flow through global placement, the floorplan and scan
check on the placed design, the equivalence check of the placed netlist against the RTL, and the
sign-off command's early run on the placed DEF. Outside CI, `make model` runs the protocol model
check, `make final` builds the routed database and GDS, `make checks` runs the project's own checks
(scan flush through every chain, four-state reset run, layout report) and `make signoff` runs the
whole sign-off.

Tools
-----

- the `signoff` command (version 1.6d), which is the project's sign-off and is not part of this
  repository;
- the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, with their
  versions and the step each one runs;
- OpenROAD-flow-scripts in `$FLOW_HOME` with its asap7 platform, and OpenROAD for pictures;
- the ASAP7 kit in `$PDK_ROOT`;
- Verilator 5, Python 3 with numpy and pytest, and rumur (Debian package) for `make model`.
