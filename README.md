Haboob-SRE
==========

Haboob-SRE is the sparse-union reduction engine of a collective-offload SmartNIC. It merges sixteen
peer streams, each sorted by a 32-bit index, into one union stream and sums the sixteen BF16
values of every index that several peers send, in FP32 in pop order, rounded once to BF16. It is
one flat ASAP7 block with 16 key-queue register files and 8 value SRAMs, built for 937.5 MHz at SS
(0.63 V, 100 C) and then for 975 MHz by timing ECO on the routed database.

![routed layout](runs/haboob_routed.png)

The base revision at 937.5 MHz is **signed off**: a whole run of the `signoff` command gave
SIGNOFF PASS at commit e2fd53e (29 checks passed, record included), and the project's own checks
passed on the same database. The ECO revision at 975 MHz is **not yet signed off**: its second whole run passed 29
checks and failed only record, because its power figure had not yet been recorded in
`runs/signoff.csv`; that figure is now recorded, and a whole run on it has not been made yet
(`runs/eco_round.rst`). Open items stand in `signoff/pending`.

Targets and results
-------------------

Figures come from the whole sign-off runs of the base at commits 6d0d97d and e2fd53e (records in
`runs/base_signoff.rst`) and the own checks on the same database, unless the row names another run.

| target | requirement | measured | status |
|---|---|---|---|
| core clock, base | 937.5 MHz (1.0667 ns) at SS with 5% OCV, hold at FF | setup +70.1 ps, hold +6.0 ps at FF | met |
| core clock, ECO | 975 MHz (1.0256 ns), at most 4% of instances touched | setup +36.0 ps, hold +6.0 ps; the ECO round touches 0 of 87,994 cells (limit 3,519); IR 1.93% and 2.67% | every check passed, over two runs |
| ring clock | 200 MHz, asynchronous | setup +160 ps or more in both modes | met |
| port budgets | ingress 65%, credits 65%, egress 40%, ring 50% | sdc and clocks checks pass, port skew 15.6 ps | met |
| sustained workload | at least 750 pops per kcycle, 16 peers, a quarter of pops extending a run | 790 (bench run test=workload), start-up 46 cycles | met |
| distinct keys | one pop per cycle | 1000 pops per kcycle (test=distinct) | met |
| latency | run's sum out at most 8 cycles after its last pop | 7 cycles by construction (specification, Pipeline) | met by design, not visible at the ports |
| size | about 50,000 cells | 69,270 cells at synthesis, 87,994 placed | open, about 39% over the estimate |
| outline | 1.6:1 at 54% | core 289.44 x 181.44 um, 53.5% | met |
| static IR drop | 3% per rail, bumps 50 um apart | 1.87% VDD, 2.60% VSS | met |
| DRC and LVS | no class beyond a stock block's | 0 markers, LVS clean | met |
| SLVT share | at most 32%, base 28% | 3.15% of cells | met |
| scan | full scan | 17,081 flops on 17 chains, flush passes | met |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.7% and 98.4%; 96.7% and 95.0% | met |
| equivalence | netlists equal to the RTL | equiv and rtl pass; placed netlist proved in CI | met |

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
