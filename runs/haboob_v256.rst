Wide value memory derivative
============================

haboob_v256 is the 16-peer block on one fakeram7_256x256 a value bank, built from its own RTL copy
by the base's synthesis and layout steps at 1,025.6 ps and then the spare stage (Haboob-SRE
specification, section Wide value memory derivative). Its cells and registers by unit against the
triply patched netlist are given in the specification, section Wide value memory derivative,
subsection Size: 70,525 cells and 17,133 registers kept by module against 71,049 and 17,133, and
69,475 cells in the flow's flat synthesis against 69,680.

Runs: ``make haboob_v256-synth`` to ``haboob_v256-final``, ``haboob_v256-bumps``, ``haboob_v256``,
``haboob_v256-routed-picture``, ``haboob_v256-equiv``, ``equiv-haboob_v256``,
``equiv-haboob_v256_rtl``, the hand-off views with their check, the own checks and the cell report
(``build/checks/haboob_v256``), a power stand-in run, and ``signoff run --record`` on
``signoff/haboob_v256.toml`` on 7 threads, in the working tree of the release 1.7 work at commit
9b350ab. The sign-off on the specification's corrected limits is the record run of release 1.7.1
(section Sign-off), on the same routed database. Timing before sign-off is the layout tool's, on extracted parasitics at the end of the
flow. The figures below are those of the third build unless another build is named.

Builds
------

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - build
     - settings
     - result
   * - 1
     - outline from the synthesized estimate (core 49,100 um2)
     - routed, setup +48.8 ps and hold +8.1 ps at 1,025.6 ps; cells, taps and macros 27,507 um2,
       56.02% of the core, so the outline was frozen from this area
   * - 2
     - ROUTED_AREA_UM2 = 27507, spare stage
     - routed, setup +31.0 ps and hold +8.4 ps after the spare stage; the views check missed the
       block's own timing at scan_in[5] by 6.41 ps at SS with the constraints' driving cell (5 ps
       allowed), design review DR-66
   * - 3
     - PORT_BUFFER_REACH_UM = 50, rebuilt from the clock tree
     - the release database: setup +33.1 ps and hold +8.6 ps after the spare stage, views check
       passing at both corners

The second build's miss is the one that haboob12 had on the same port, and it has the same fix:
13 inputs whose first cell lay more than 50 um from the pin got a BUFx2 there (``port buffers: 13
inputs farther than 50 um from their first cell``).

Floorplan and outline
---------------------

The core is sized from ROUTED_AREA_UM2 = 27507 at 54% and 1.6:1. The floorplan and macro steps
report:

.. code-block:: text

   core sizing: cells 11380.0 um2, port buffers 48.0, macros 14917.3, taps 8154 (237.8 um2)
   core sizing: 285.498 x 179.280 um, utilisation 0.519
   macros: value row 27.16 to 196.17 um, key row at y 153.36 with 8.25 um gaps

The die is 289.818 x 183.600 um (53,211 um2, goal at most 54,600), 1,358 um2 under the 16-peer
die. The layout report of the own checks gives 53.91% utilisation (27,592 of 51,184 um2) after the
spare stage. The four value macros stand along the south edge of the core in R0, pins west, each
behind a 12 um channel, at x = 27.16, 72.41, 117.67 and 162.92 um. The key queues stand along the
north edge in peer order. The picture shows the routed block before the spare stage, from
``6_final.def``, with the signal and clock wires drawn over the cells (``make
haboob_v256-routed-picture``). North is up.

.. image:: haboob_v256_routed.png

Placement and routing
---------------------

Global placement ended at an overflow of 0.0983 with 729,911 um of HPWL. Global routing left
6 gcell edges over their adjusted capacity by one track each (M4 1, M6 5), all with free tracks,
against 14 on the 16-peer base and 18 on haboob12. The detailed router reported no violation and
no antenna violation.

.. code-block:: text

   4_cts period 1025.60 ps: setup wns 26.5 tns 0.0, hold wns 10.0 tns 0.0 (ps)
   5_1_grt period 1025.60 ps: setup wns 25.5 tns 0.0, hold wns 10.0 tns 0.0 (ps)
   6_final period 1025.60 ps: setup wns 34.4 tns 0.0, hold wns 8.6 tns 0.0 (ps)
   [INFO GRT-0018] Total wirelength: 985932 um
   [INFO DRT-0199]   Number of violations = 0.

Clock tree and clock gates
--------------------------

The synthesized netlist holds 136 ICGx2 clock gates: 100 inferred on registers, as in the 16-peer
netlist, and 36 macro gates, one a value bank (4) and two a key queue (32), where the triply
patched netlist holds 40 macro gates for its 8 value macros. The tree builder reported:

.. code-block:: text

   [INFO CTS-0901]  Latency 256.4 - 312.6 ps, skew 56.2 ps, largest slew at a register 39.3 ps, wire 39617 um
   [INFO CTS-0901]  Latency 133.4 - 135.1 ps, skew 1.8 ps, largest slew at a register 31.2 ps, wire 1090 um

The layout report of the own checks gives a core_clk skew of 61.0 ps (macro clock pins included,
as the record of the twelve-peer derivative explains), insertion delay 315.0 ps and port registers
within 11.6 ps of the mean, and ring_clk 1.8 ps.

Hold cells
----------

The cell report (``make cell-report`` with the paths part) classes every hold cell by the hold path
that it pads at FF, the tightest of the two modes. haboob_power is the 16-peer revision of the same
RTL lineage whose hold cells were placed by the flow of the base; its figures are from the same
report on its database.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - class
     - haboob_v256
     - haboob_power
     - change
   * - input port
     - 1,198
     - 973
     - +225
   * - macro input
     - 629
     - 892
     - -263
   * - register to register
     - 113
     - 713
     - -600
   * - scan link
     - 133
     - 185
     - -52
   * - all
     - 2,073
     - 2,763
     - -690

The macro inputs take 263 fewer cells because four macros hold the pins that eight held in
pairs, and by the pins they pad 544 delay cells and 76 buffers sit on 662 SRAM input pins
(haboob_power 763 and 127 on 991). The register-to-register class falls by 600 and the input
ports gain 225. Neither change was traced to its paths. haboob_power's cells were placed by the
base's flow and its later ECO steps, where haboob_v256's come from one build, so the two hold
repairs saw different placements.

Spare cells and scan
--------------------

.. code-block:: text

   clusters: 34 of 54 grid points, pitch 32.20 x 30.60 um, 21 cells each, 714 cells in all
   spare flops: 68, each pair at most 30.6 um from the flop whose leaf and chain it joins
   core_clk chains with the spare flops: 1022 to 1033 flops
   spare cells added: 714, no cell of the start moved, resized or removed
   nets whose wires differ from the start: 247, 43 of them with no changed pin

The 714 spares are 0.88% of the 80,750 placed standard cells. The own checks passed: scan
listing and shift (17 chains, 17,195 flops, every flop read in 1,089 cycles), chain rules, reset
unknowns on the RTL and the netlist, utilisation, SLVT 5.80% in the layout report, clock trees,
and failing cones (126 cells on one endpoint failing at 1,025.6 ps on the report's estimates,
under the limit of 1,000). The run latency on the copy's RTL is at most 7 cycles over 11,345 runs
(``make check-latency-haboob_v256``).

Equivalence
-----------

.. code-block:: text

   make haboob_v256-equiv      placed netlist against the RTL, registers free: exit 0
   make equiv-haboob_v256      routed netlist against the synthesized netlist, register by register: exit 0
   make equiv-haboob_v256_rtl  routed netlist against the RTL, registers free: exit 0

Each treats the 20 macros as boxes, compared at their pins. The sign-off's own equiv and rtl checks
compare the synthesized netlist with the RTL.

Power and IR
------------

The specification's limits for haboob_v256 name the macros the level holds, fakeregfile_64x64 at
1.5 mW and fakeram7_256x256 at 6.0 mW. At release 1.7 they also gave fakeram_256x128 at 3.0 mW, a
macro this level does not hold. That entry misstated the requirements, and the sign-off rightly
refused it, so in release 1.7 the power and IR checks and the power goal measured nothing and stood
in the pending list (design review DR-67). A stand-in run then ran the same checks on a copy of the
limits without the entry. With the corrected limits of release 1.7.1 the sign-off measures them
itself (record run of 1.7.1, ``signoff run -j 7 --record signoff/haboob_v256.toml``):

.. code-block:: text

   PASS  power        4 of 4 items passed, 831 s
   PASS  ir           2 of 2 items passed, 1048 s
   PASS  goals        3 of 3 items passed, 0 s
   power total   88.58 mW on the run test=workload +period_ns=1.0256, mode func, corner TT
   ir drop/VDD   1.2317 % (at most 3), 8.62 mV at clkbuf_8_4__f_core_clk (108.216, 8.37)
   ir drop/VSS   2.342 % (at most 3), 16.4 mV at _096248_ (115.047, 2.7)
   goals power_mw 88.583 (at most 93.2)

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - sign-off, release 1.7.1
     - stand-in, release 1.7
   * - workload power at TT
     - 88.58 mW
     - 88.58 mW
   * - IR drop, VDD
     - 1.2317%
     - 1.2317%
   * - IR drop, VSS
     - 2.342%
     - 2.342%

The figures are the same, since the stand-in's copy of the limits equals the corrected file.

Against haboob_eco's whole sign-off run of release 1.6 (the delivered 16-peer part at the same
clock):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - workload power at TT, 975 MHz
     - haboob_v256
     - haboob_eco
     - change
   * - macros
     - 58.17 mW
     - 62.44 mW
     - -4.27 mW
   * - standard cells (total less macros)
     - 30.41 mW
     - 30.79 mW
     - -0.38 mW
   * - total (goal at most 93.2)
     - 88.58 mW
     - 93.23 mW
     - -4.65 mW

The macro share falls because the view of fakeram7_256x256 charges one access what one
fakeram_256x128 access costs, and four macro clock pins and leakages fewer remain. This rests on
the kit's generated view, so the figure is an estimate (design review DR-68). The standard cells
draw 0.38 mW less than haboob_eco's.

Sign-off
--------

The record run of release 1.7.1 (``signoff run -j 7 --record``, 21 minutes alone on the machine,
peak resident memory 22.3 GB) passed on the corrected limits. Its record added power_mw to
``runs/signoff.csv``, and every other figure equals release 1.7's record:

.. code-block:: text

   setup/func/SS  0.042728 ns, u_value_read.lane_value[216]$_DFF_P_/QN to g_lane[13].u_lane.sum_raw[26]$_DFF_P_/D
   hold/func/FF   0.008463 ns, u_ingress.g_queue[1].first_data[180]$_DFF_P_/QN to u_value_read.g_bank[1].u_ram.u_ram/wd_in[180]
   setup/shift/SS 0.10692 ns, ring_rst_n to u_ring_node.copy_limit[53]$_DFFE_PP_/D
   hold/shift/FF  0.008584 ns, g_staging[13].u_staging.stage_key[78]$_DFFE_PP_/QN to g_staging[13].u_staging.stage_key[12]$_DFFE_PP_/SI
   figures: bench_pops_per_kcycle=784 synth_cells=69455 die_area_um2=53211 core_area_um2=51184 power_mw=88.583 setup_slack_ns=0.042728 hold_slack_ns=0.008463
   SIGNOFF PASS haboob_v256: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

In release 1.7 the same record run ended OPEN on power, ir and goals, for the limits entry above.

Coverage is 99.7% of lines and 98.4% of branches, and 29 of 30 mutants and 20 of 20 control
mutants are caught. The worst setup path runs from a lane value register into a combine lane, as in
haboob12, and the worst hold path ends at a value macro's write data pin. The views check passed at
both corners, with a largest difference of 1.68 ps (input setup of scan_in[11] at SS with the
constraints' driving cell).

Not run or open
---------------

- The register-to-register and input-port hold-cell changes against haboob_power were counted and
  not traced to their paths.
- The read wire lengths and per-bank read slacks of the specification come from the second build;
  the third was not measured for them.
- The mutant survivor of the bench (peer 2's key-queue read-gate test enable tied high) is the
  DR-55 case: ``make mutant-proof-queue`` proves it on a key queue whose source equals
  haboob_v256's, with the macro's behavioural model and scan_en low.
- SRAM timing and power come from the kit's generated views and are estimates.
