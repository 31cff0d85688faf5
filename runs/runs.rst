Runs
====

One row a run that reached a stage or decided something. Timing is at SS with 5% derates and 3%
setup uncertainty; WNS and TNS are given at 1.0667 ns and, after the slash, at 1.0256 ns, and for
the speed grade's runs at 0.9524 ns alone. Before
the clock tree, clocks are ideal and wires are placement estimates. Areas are standard cells
without macros (14,981 um2 in the 16-peer block, 14,045 um2 in haboob12).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - first synthesis
     - f4a79aa
     - synthesis
     - n/a / -287.6 (synthesis estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 10,273 (Liberty)
     - First synthesis
   * - PEERS = 12 trial
     - f4a79aa, RTL copy
     - synthesis
     - n/a / -305.3 (synthesis estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 8,940 (Liberty)
     - First synthesis
   * - first placement
     - 36c3aff
     - global placement
     - -58.6 / -98.4
     - -246 / -1,022
     - not timed
     - 327 tracks
     - not run
     - 11,520
     - First placement
   * - first routed base
     - 1e2beb0
     - final, whole sign-off
     - +72.5 (sign-off) / +22.3 (flow)
     - 0 / 0
     - +5.1 (FF)
     - 29 tracks left by global route
     - 0 router, 189 deck
     - 13,006
     - Clock tree and routing of the first netlist; First whole sign-off
   * - frozen outline
     - 8b4a1c8
     - final
     - +65.9 / +26.0 (flow, extracted)
     - 0 / 0
     - +5.2 (flow)
     - 18 tracks left by global route
     - 0 router, deck not run
     - 53.7% utilisation
     - First whole sign-off (last section)
   * - base on the bump grid
     - 6d0d97d
     - whole sign-off, all checks pass
     - +70.1 / +26.4 (flow)
     - 0 / 0
     - +6.0 (FF)
     - 18 tracks left by global route
     - 0 router, 0 deck
     - 12,847
     - Whole sign-off of the base on the bump-fed grid
   * - ECO round, 975 MHz
     - 6d0d97d
     - ECO round, whole sign-off less power and ir
     - n/a / +36.0 (sign-off)
     - 0 / 0
     - +6.0 (FF)
     - no reroute
     - 0 router, 0 deck
     - 12,847 (0 cells touched)
     - ECO round at 975 MHz
   * - clean rebuild, preliminary
     - 066d9e8
     - make signoff from a clean clone, both whole sign-offs
     - +70.1 / +36.0 (sign-off)
     - 0 / 0
     - +6.0 (FF)
     - 18 tracks left by global route
     - 0 router, 0 deck
     - 12,847
     - Releases, section Release 1.0
   * - release run
     - cfae95d
     - make signoff from a clean clone, both whole sign-offs, own checks, views
     - +70.1 / +36.0 (sign-off)
     - 0 / 0
     - +6.0 (FF)
     - 18 tracks left by global route
     - 0 router, 0 deck
     - 12,847 (ECO: 0 cells touched)
     - Releases, section Release 1.0
   * - release 1.0
     - 31a650d
     - signoff run --release on both configurations, build of cfae95d
     - +70.1 / +36.0 (sign-off)
     - 0 / 0
     - +6.0 (FF)
     - 18 tracks left by global route
     - 0 router, 0 deck
     - 12,847 (ECO: 0 cells touched)
     - Releases, section Release 1.0, subsection The release bars
   * - scan chains by clock-tree leaf
     - a7739ef
     - final, whole sign-off of both revisions
     - +69.8 / +28.7 (sign-off)
     - 0 / 0
     - +5.7 (FF)
     - 14 tracks left by global route
     - 0 router, 0 deck
     - 12,339 (ECO: 0 cells touched)
     - Scan chains rebuilt by clock-tree leaf
   * - release run 1.1
     - 7fdf180
     - make signoff from a clean clone, both whole sign-offs, own checks, views
     - +69.8 / +28.7 (sign-off)
     - 0 / 0
     - +5.7 (FF)
     - 14 tracks left by global route
     - 0 router, 0 deck
     - 12,339 (ECO: 0 cells touched)
     - Releases, section Release 1.1
   * - release 1.1
     - 78b4145
     - signoff run --release on both configurations, build of 7fdf180
     - +69.8 / +28.7 (sign-off)
     - 0 / 0
     - +5.7 (FF)
     - 14 tracks left by global route
     - 0 router, 0 deck
     - 12,339 (ECO: 0 cells touched)
     - Releases, section Release 1.1
   * - speed grade, base at 0.9524 ns
     - cf6bdde
     - routed base of release 1.1, timed only
     - -55.4 (layout tool)
     - -9,590.4
     - +8.4 (FF, layout tool)
     - n/a
     - n/a
     - 12,339
     - Speed grade at 1.05 GHz (Failing endpoints before repair)
   * - speed grade, exploratory rounds
     - before cf6bdde
     - ECO round to routing, five variants, not used
     - -15.3 to +8.1 (layout tool)
     - n/a
     - +8.4 to +12.0 (FF, layout tool)
     - n/a
     - not read
     - 532 to 2,209 cells touched
     - Speed grade at 1.05 GHz (Exploratory rounds)
   * - speed grade, round 1
     - cf6bdde
     - ECO round, whole sign-off of the grade
     - +7.9 (sign-off)
     - 0
     - +5.7 (FF)
     - n/a (22 nets routed again)
     - 0 router, 0 deck
     - 877 cells touched (1.10%)
     - Speed grade at 1.05 GHz (Round 1, Sign-off)
   * - release run 1.2
     - 4c285e2
     - make signoff from a clean clone, three whole sign-offs, own checks, views
     - +69.8 / +28.7, grade +7.9 (sign-off)
     - 0 / 0, grade 0
     - +5.7 (FF)
     - 14 tracks left by global route
     - 0 router, 0 deck
     - 12,339 (ECO: 0 cells, grade: 877 cells touched)
     - Releases, section Release 1.2
   * - release 1.2
     - 167f57e
     - signoff run --release on the three configurations, build of 4c285e2
     - +69.8 / +28.7, grade +7.9 (sign-off)
     - 0 / 0, grade 0
     - +5.7 (FF)
     - 14 tracks left by global route
     - 0 router, 0 deck
     - 12,339 (ECO: 0 cells, grade: 877 cells touched)
     - Releases, section Release 1.2
   * - functional ECO, first two databases (no setup repair, then repair; nearest flop of any leaf)
     - working tree before d364fbb
     - ECO routed, layout tool timing
     - n/a / -64.2, then -7.2 (layout tool)
     - n/a / -542.5, then -7.2
     - +1.1, then +0.5 (FF, layout tool)
     - n/a
     - 0 router
     - n/a (528, then 589 cells touched)
     - Collective summary by functional ECO (scan links between leaves, DR-40)
   * - functional ECO, first sign-off
     - working tree before d364fbb
     - signoff run on haboob_summary
     - +56.1 (sign-off)
     - 0
     - +4.6 (FF)
     - n/a
     - 0 deck
     - 12,375
     - Collective summary by functional ECO (failed only gatesim and mutants, bench in change)
   * - functional ECO and rounds, recorded
     - e982278 scripts on the release 1.2 base
     - signoff run --record on haboob_summary, haboob_eco, haboob_fast
     - +56.1 / +21.6, grade +8.7 (sign-off)
     - 0 / 0, grade 0
     - +4.6, +4.6, grade +5.8 (FF)
     - n/a
     - 0 router, 0 deck
     - 12,375 (598, 599 and 1,450 cells touched against the base)
     - Collective summary by functional ECO
   * - release 1.3, make signoff and make release
     - e982278
     - signoff run and signoff run --release on the four configurations
     - +69.8, summary +56.1 / +21.6, grade +8.7 (sign-off)
     - 0 / 0, grade 0
     - +5.7, +4.6, +4.6, grade +5.8 (FF)
     - n/a
     - 0 router, 0 deck
     - 12,375 (598, 599 and 1,450 cells touched against the base)
     - Releases, section Release 1.3
   * - summary leaf choice corrected
     - 4fe0167
     - functional ECO on the base
     - -15.8 at 1.0256 ns (layout tool)
     - n/a / -15.8
     - +8.4 (FF, layout tool)
     - n/a
     - 0 router
     - n/a (588 cells touched, skew 55.9 ps)
     - Collective summary by functional ECO, section Leaf choice and macro nets
   * - macro gates 1, ICGx2 beside the macro, tap by estimate
     - working tree before bf5902e
     - power ECO on release 1.3's haboob_summary
     - -6.0 at 1.0256 ns (layout tool)
     - n/a
     - -3.5 (FF, layout tool)
     - n/a
     - 0 router
     - n/a (macro clocks +10 to +46 ps at SS)
     - Macro clock gating, section Attempts
   * - macro gates 2, ICGx5, tap at both corners
     - working tree before bf5902e
     - power ECO on release 1.3's haboob_summary
     - -6.0 at 1.0256 ns (layout tool)
     - n/a
     - +4.0 (FF, layout tool)
     - n/a
     - 0 router
     - n/a (macro clocks -29 to +23 ps at SS)
     - Macro clock gating, section Attempts
   * - macro gates 3, taps moved after a first route
     - working tree before bf5902e
     - power ECO on the corrected haboob_summary
     - -15.8 at 1.0256 ns (layout tool)
     - n/a
     - -11.6 (FF, layout tool)
     - n/a
     - 0 router
     - n/a (macro clocks up to 57 ps later at SS)
     - Macro clock gating, section Attempts
   * - macro gates 4, in place of the leaf buffers, recorded
     - bf5902e
     - signoff run --record on haboob_power, haboob_eco, haboob_fast, haboob_summary
     - +45.5 / +19.3, grade +10.0 (sign-off)
     - 0 / 0, grade 0
     - +6.4, +6.4, grade +6.4 (FF)
     - n/a
     - 0 router, 0 deck
     - 12,395 (128 against haboob_summary; 716 and 2,111 against the base)
     - Macro clock gating
   * - release 1.4, make signoff and make release
     - fcf1865
     - signoff run and signoff run --release on the five configurations
     - +69.8, summary +45.5, power +45.5 / +19.3, grade +10.0 (sign-off)
     - 0 / 0, grade 0
     - +5.7, +5.7, +6.4, +6.4, grade +6.4 (FF)
     - n/a
     - 0 router, 0 deck
     - 12,395 (588 summary; 128 against haboob_summary; 716 and 2,111 against the base)
     - Releases, section Release 1.4 at commit fcf1865
   * - macro gates 5, ICGx5 in place of the leaf buffers (6fba732), gate stage
     - 6defbad, release 1.5 build
     - power ECO gate stage on haboob_summary
     - +25.3 / n/a (layout tool)
     - 0 / n/a
     - +9.6 (FF, layout tool)
     - n/a
     - 0 router
     - n/a (253 cells touched, no other clock sink moved by 2 ps)
     - Macro clock gating, section Gate size and spare cells, release 1.5
   * - spare cells (59fd44c), 33 clusters of 21
     - 6defbad, release 1.5 build
     - spare stage on the gated database, own checks
     - +25.3 / n/a (layout tool)
     - 0 / n/a
     - +8.9 (FF, layout tool)
     - n/a
     - 0 router
     - n/a (693 spares added, no cell moved)
     - Macro clock gating, section Gate size and spare cells, release 1.5
   * - metal change 1, end_delay[2] traced with its polarity inverted
     - working tree before 6defbad
     - stopped at the anchors
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Sequence number by metal change, section Attempts
   * - metal change 2
     - working tree before 6defbad
     - stopped on a fault of the script, database unchanged
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Sequence number by metal change, section Attempts
   * - metal change 3, inverse of end_delay[2] from the flop's QN
     - working tree before 6defbad
     - signoff run on haboob_metal, failed electrical (slew 344.8 ps at SS on 12 pins, at most 320)
     - +45.6 (sign-off)
     - 0
     - +7.3 (FF)
     - n/a
     - 0 router, 0 deck
     - 12,464
     - Sequence number by metal change, section Attempts
   * - metal change, kept
     - 6defbad, release 1.5 build
     - metal change on haboob_power, mask list, equivalence
     - +25.3 / n/a (layout tool)
     - 0 / n/a
     - +8.9 (FF, layout tool)
     - n/a (72 nets routed)
     - 0 router
     - n/a (54 spares used, no cell touched)
     - Sequence number by metal change
   * - ECO rounds on haboob_metal
     - 6defbad, release 1.5 build
     - 975 MHz and 1.05 GHz rounds, equivalence
     - n/a / -1.2, grade +0.9 (layout tool)
     - n/a
     - +8.9, grade +8.5 (FF, layout tool)
     - n/a (8 and 31 nets routed again)
     - 0 router
     - n/a (3 and 903 cells touched by the rounds)
     - Sequence number by metal change, section Rounds on haboob_metal
   * - release 1.5 build, recorded
     - working tree of 6defbad to 3c2f8b5
     - signoff run --record on haboob_power, haboob_metal, haboob_eco, haboob_fast
     - +45.6, metal +45.6 / +19.3, grade +8.7 (sign-off)
     - 0 / 0, grade 0
     - +7.3, +7.3, +7.3, grade +7.2 (FF)
     - n/a
     - 0 router, 0 deck
     - 12,464, grade 12,461 (1,534 and 2,426 cells against the base)
     - Sequence number by metal change, section Sign-off, and Macro clock gating, section Gate size and spare cells, release 1.5
   * - release 1.5 findings, spare stage and metal change with the release 1.6 scripts
     - c8a2678 on the release 1.5 build
     - spare stage and metal change run again, mask and equivalence demonstrations, model tests
     - as release 1.5 (DEFs equal byte for byte)
     - as release 1.5
     - as release 1.5
     - n/a (98 and 72 nets routed, 54 and 4 more moved by the router)
     - not run again
     - n/a (no cell touched)
     - Findings of release 1.5
   * - 16-peer levels with the derivative's script changes
     - working tree of 4e855d9 to 52b5aea, copy of the build
     - the six 16-peer levels rebuilt
     - as release 1.5 (six DEFs equal byte for byte)
     - as release 1.5
     - as release 1.5
     - as release 1.5
     - as release 1.5
     - as release 1.5
     - Twelve-peer derivative, section Builds
   * - haboob12, build 1, core from the synthesized estimate (269.082 x 168.480 um)
     - working tree before 4e855d9
     - final
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - 25,212 um2 of cells, taps and macros
     - Twelve-peer derivative, section Builds
   * - haboob12, build 2, core 273.294 x 170.640 um from that area
     - working tree before 4e855d9
     - final, spare stage, hand-off views, views check failed (scan_in[5] 5.27 ps at FF, limit 5)
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - Twelve-peer derivative, section Builds
   * - haboob12, build 3, port buffers at 50 um
     - 4e855d9
     - final, spare stage, round, views check passed, core_clk pin 25 um west of centre
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - Twelve-peer derivative, section Builds
   * - haboob12, build 4, core_clk alone in the middle gap
     - working tree of 52b5aea
     - final and spare stage, own checks
     - +83.7 / +42.6 (flow)
     - 0 / 0
     - +9.8 (FF, flow)
     - 18 tracks left by global route
     - 0 router
     - 10,988
     - Twelve-peer derivative
   * - haboob12_eco, round at 975 MHz on build 4
     - working tree of 52b5aea
     - ECO round, equivalence
     - n/a / +42.6 (layout tool)
     - n/a / 0
     - +9.8 (FF, layout tool)
     - no reroute
     - 0 router
     - 10,988 (0 of 70,573 cells touched, limit 2,822)
     - Twelve-peer derivative, section Round at 975 MHz
   * - haboob12 and haboob12_eco, recorded
     - content of 9500b71, build 4
     - signoff run --record; haboob12 SIGNOFF PASS, haboob12_eco SIGNOFF FAIL (frozen check cannot run on an unchanged layout)
     - +95.6 / +54.5 (sign-off)
     - 0 / 0
     - +7.2, +7.2 (FF)
     - n/a
     - 0 router, 0 deck
     - 10,988 (0 cells touched by the round)
     - Twelve-peer derivative, section Sign-off
   * - release 1.6, eight levels
     - 8ab733c, clean clone beside the lock, empty build folder
     - make signoff; six 16-peer levels and haboob12 SIGNOFF PASS, haboob12_eco SIGNOFF OPEN (frozen, tool row); every own check passed; 150.9 min
     - +95.6 / +54.5 (haboob12 / haboob12_eco, sign-off)
     - 0 / 0
     - +7.2, +7.2 (FF)
     - n/a
     - 0 router, 0 deck
     - 10,988
     - Releases, section Release 1.6
   * - haboob12, release bars
     - 8ab733c, build 4
     - signoff run --release; SIGNOFF PASS with goals and record
     - +95.6 (sign-off)
     - 0
     - +7.2 (FF)
     - n/a
     - 0 router, 0 deck
     - 10,988
     - Releases, section Release 1.6
   * - haboob_v256, build 1, core from the synthesized estimate (49,100 um2)
     - working tree before 859aa06
     - final
     - +48.8 (layout tool, 1,025.6 ps)
     - 0
     - +8.1 (layout tool)
     - 3 gcell edges after repair, all with free tracks
     - 0 router
     - 27,507 um2 of cells, taps and macros
     - Wide value memory derivative, section Builds
   * - haboob_v256, build 2, core 285.498 x 179.280 um from that area
     - 859aa06
     - final, spare stage, whole sign-off, hand-off views; views check failed (scan_in[5] 6.41 ps at SS, limit 5)
     - +41.0 (sign-off)
     - 0
     - +8.5 (FF)
     - 4 gcell edges, all with free tracks
     - 0 router, 0 deck
     - 12,398
     - Wide value memory derivative, section Builds
   * - haboob_v256, build 3, port buffers at 50 um, recorded
     - content of 9b350ab
     - final, spare stage, hand-off views, views check passed; signoff run --record SIGNOFF OPEN (power, IR, power goal pending: the limits name an absent macro); power stand-in passed (88.58 mW)
     - +42.7 (sign-off)
     - 0
     - +8.5 (FF)
     - 6 gcell edges, all with free tracks
     - 0 router, 0 deck
     - 12,405
     - Wide value memory derivative, section Sign-off
   * - release 1.7, nine levels
     - 6e10de7, clean clone beside the lock, empty build folder
     - make signoff; six 16-peer levels and haboob12 SIGNOFF PASS (haboob_eco after its OOM-killed run was run again), haboob12_eco OPEN (frozen, tool row), haboob_v256 OPEN (power, IR, power goal pending, since the limits then named a macro it does not hold); every own check passed; 178.8 min
     - +42.7 (haboob_v256, sign-off)
     - 0
     - +8.5 (FF)
     - n/a
     - 0 router, 0 deck
     - 12,405 (haboob_v256)
     - Releases, section Release 1.7
   * - haboob_eco, haboob12, haboob_metal and haboob_fast, release bars
     - 6e10de7, clean run's build
     - signoff run --release; SIGNOFF PASS all four
     - as the clean run
     - 0
     - as the clean run
     - n/a
     - 0 router, 0 deck
     - as the clean run
     - Releases, section Release 1.7
   * - haboob_v256, build 3, on the corrected limits of release 1.7.1
     - 576ebb1
     - signoff run --record SIGNOFF PASS, power and IR measured by the sign-off (88.58 mW; 1.23%, 2.34%); 21.0 min alone, peak 22.3 GB
     - +42.7 (sign-off)
     - 0
     - +8.5 (FF)
     - as build 3
     - 0 router, 0 deck
     - 12,405
     - Wide value memory derivative, section Sign-off
   * - release 1.7.1, nine levels
     - 576ebb1, clean clone beside the lock, empty build folder
     - make signoff, sign-off runs one at a time; six 16-peer levels, haboob12 and haboob_v256 SIGNOFF PASS, haboob12_eco OPEN (frozen); every own check and the memory check passed; nine DEFs equal release 1.7's; 259.2 min
     - +42.7 (haboob_v256, sign-off)
     - 0
     - +8.5 (FF)
     - n/a
     - 0 router, 0 deck
     - 12,405 (haboob_v256)
     - Releases, section Release 1.7.1
   * - ECO touched-cell checks, each limit lowered in an uncommitted copy
     - bbb38b7, on release 1.7.1's reference build
     - make of the step's target alone; each stopped with an error and exit 2: round 1,534 cells over 1,500, speed grade 2,426 over 2,400, functional change 588 over 500
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Releases, section Release 1.7.2, subsection Touched-cell limits
   * - release 1.7.2, nine levels
     - a82df63, clean clone beside the lock, empty build folder
     - make signoff, sign-off runs one at a time; six 16-peer levels, haboob12 and haboob_v256 SIGNOFF PASS, haboob12_eco OPEN (frozen); every own check and the memory check passed; nine DEFs equal release 1.7.1's; 270.6 min
     - +42.7 (haboob_v256, sign-off)
     - 0
     - +8.5 (FF)
     - n/a
     - 0 router, 0 deck
     - 12,405 (haboob_v256)
     - Releases, section Release 1.7.2
   * - haboob_summary, haboob_v256 and haboob_power, release bars
     - a82df63, clean run's build
     - make release, one level at a time; SIGNOFF PASS all three (1,443 s, 24.3 GB; 1,508 s, 21.2 GB; 1,622 s, 22.4 GB)
     - as the clean run
     - 0
     - as the clean run
     - n/a
     - 0 router, 0 deck
     - as the clean run
     - Releases, section Release 1.7.2
