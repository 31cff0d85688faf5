Hand-off views against the routed block
=======================================

Run: ``make views-check`` at commit a60a6cf, on the hand-off views that ``make handoff`` wrote
into build/flow/handoff/{base,eco}. The base revision is 6_final of the base that signed off at
commit 6d0d97d (database, DEF and SPEF of 02:25). The ECO revision is 7_eco of the ECO stage,
remade at 04:27. Its views were written at 02:29 from the 7_eco before that, and they still agree
with the newer database, because the ECO round touches no cell. The release run (commit cfae95d)
wrote both revisions' views afresh and passed this check on them (134 s).

Timing model
------------

scripts/compare_views.tcl times each revision twice at each corner. The router's timer reads the
routed database with its SPEF and the SS or FF cell libraries. OpenSTA reads the timing model as
the only cell of a top with the same ports. Both read the functional constraints as
flow/handoff.tcl does, with propagated clocks, no source latency and no driving cell, and both
then remove the clock uncertainty, load every output with the constraints' 4 fF and time every
port from zero on its own clock. An input's setup time is the period less the setup slack and its
hold time the negated hold slack. An output's latest and earliest clock to output are its
arrivals. The clock tree latency is taken without derates, as the model's clock tree paths hold
it. scripts/compare_views.py groups the ports and fails any port that differs by more than 5 ps.
A second pass keeps the constraints' driving cell (BUFx2) on the inputs, which brings in the
model's pin capacitances and its slew tables.

The table gives the worst of each group in ps. The base and ECO revisions gave the same figures
within 0.01 ps, so one table serves both. The last two columns give the largest difference of any
single port over both revisions and corners.

.. list-table::
   :header-rows: 1

   * - group
     - figure
     - ports
     - SS model
     - SS block
     - FF model
     - FF block
     - largest difference
     - with driving cell
   * - transport ingress
     - input setup
     - 300
     - -58.89
     - -58.89
     - -52.25
     - -52.25
     - 0.01
     - 0.93
   * - transport ingress
     - input hold
     - 300
     - 201.44
     - 201.44
     - 127.23
     - 127.23
     - 0.01
     - 0.75
   * - transport ingress
     - in_ready, latest
     - 1
     - 435.42
     - 435.26
     - 244.97
     - 244.83
     - 0.16
     - 0.30
   * - transport ingress
     - in_ready, earliest
     - 1
     - 367.37
     - 367.56
     - 211.70
     - 211.80
     - 0.19
     - 0.13
   * - credit return
     - clock to output, latest
     - 12
     - 514.93
     - 514.37
     - 289.28
     - 289.30
     - 0.56
     - 0.70
   * - credit return
     - clock to output, earliest
     - 12
     - 338.73
     - 338.88
     - 199.56
     - 199.61
     - 0.54
     - 0.47
   * - egress
     - out_ready setup
     - 1
     - 212.54
     - 212.54
     - 115.27
     - 115.27
     - 0.00
     - 0.04
   * - egress
     - out_ready hold
     - 1
     - 160.11
     - 160.11
     - 106.93
     - 106.93
     - 0.00
     - 0.10
   * - egress
     - clock to output, latest
     - 290
     - 579.72
     - 579.90
     - 318.99
     - 318.84
     - 0.61
     - 0.75
   * - egress
     - clock to output, earliest
     - 290
     - 331.96
     - 331.97
     - 192.66
     - 192.72
     - 0.59
     - 0.53
   * - register ring
     - input setup
     - 9
     - 671.51
     - 671.51
     - 355.46
     - 355.46
     - 0.06
     - 1.04
   * - register ring
     - input hold
     - 9
     - 65.79
     - 65.79
     - 44.19
     - 44.19
     - 0.00
     - 0.74
   * - register ring
     - clock to output, latest
     - 9
     - 331.64
     - 331.47
     - 179.49
     - 179.51
     - 0.45
     - 0.62
   * - register ring
     - clock to output, earliest
     - 9
     - 246.06
     - 246.13
     - 141.32
     - 141.34
     - 0.30
     - 0.23
   * - scan
     - scan_in setup
     - 17
     - -5.55
     - -5.55
     - -11.31
     - -11.31
     - 0.00
     - 3.44
   * - scan
     - scan_in hold
     - 17
     - 226.02
     - 226.02
     - 132.40
     - 132.40
     - 0.00
     - 2.99
   * - scan
     - scan_out, latest
     - 17
     - 618.31
     - 618.28
     - 346.12
     - 345.81
     - 0.53
     - 0.66
   * - scan
     - scan_out, earliest
     - 17
     - 243.92
     - 243.93
     - 141.59
     - 141.60
     - 0.36
     - 0.34
   * - core_clk
     - tree latency, earliest and latest
     - 1
     - 215.68, 287.98
     - 215.68, 287.98
     - 128.83, 172.49
     - 128.83, 172.49
     - 0.00
     - 0.15
   * - ring_clk
     - tree latency, earliest and latest
     - 1
     - 105.51, 115.60
     - 105.51, 115.60
     - 65.49, 72.48
     - 65.49, 72.48
     - 0.00
     - 0.15

scan_en and scan_mode carry no port delay in the functional mode, where case analysis holds them
low, and neither view has a path from them. The reset pins were not compared, because the block's
constraints bound them by a maximum delay from the pin, while the model gives each a setup arc to
its clock (core_rst_n -164.3 ps at SS). The model's minimum period of core_clk, 999.2 ps at SS,
equals the block's own, 967.2 ps, with the 32 ps setup uncertainty added.

The model needs no fix. Its setup and hold checks hold the block's 5% derate, while its clock to
output arcs and clock tree paths hold none and take the derate of the level above, as the model
side does here. Read without that derate, the same model misses by up to 29.4 ps (base SS,
scan_out[9]). The tolerance of 5 ps covers the interpolation of the model's tables between their
index points, which gave at most 0.6 ps at the constraints' load and 3.4 ps with the driving cell.

The comparison was seen to fail on a model written from the same database with ideal clocks,
which holds no clock tree latency.

.. code-block:: text

   FAIL views: base slow, driving cell none: transport ingress input setup: in_data[128] differs by +244.93 ps
   FAIL views: base slow, driving cell none: credit return clock to output, late: cr_peer[2] differs by -299.56 ps
   FAIL views: base slow, driving cell none: core_clk tree latency, late: core_clk differs by -287.98 ps

A model written with the constraints' driving cell left in was the same file, byte for byte, as
the one written without it (base, SS).

Abstract
--------

scripts/check_abstract.py reads the abstract, the routed DEF and the PDK's technology and cell
LEF. It compares the outline and every pin's name, direction, use, layer, shape and side, checks
that every shape of a routing layer in the DEF (wires, vias and the cells' own layers over their
outlines) lies under an obstruction or a pin of the abstract, and that every bump site of the
Haboob-SRE integration notes, section Supply, and every feed point in signoff/haboob_bumps.toml
lies on an M9 shape of its own supply pin. Both revisions pass (about 30 s each).

.. code-block:: text

   size: abstract 293.76 x 185.76 um, die 293.76 x 185.76 um
   pins: 664 in the abstract, 664 in the DEF; signal pins by side east 291, north 58, west 313; pins by layer M4 604, M5 58, M9 2
   layer M1: 862712 shapes, obstructed, 0 not covered
   layer M9: 2080 shapes, obstructed, 0 not covered
   supply VDD: 52 M9 straps, 24 bump sites, 648 of 648 feed points on the pin
   supply VSS: 52 M9 straps, 15 bump sites, 405 of 405 feed points on the pin
   abstract: pass

A copy of the base abstract with in_data[5] moved 0.5 um north failed, and so did a copy whose M7
obstruction stopped 5.76 um short of the north edge over the east half.

.. code-block:: text

   FAIL abstract: pin in_data[5]: shape [('M4', (0, 173060, 84, 173084))] in the abstract, [('M4', (0, 172560, 84, 172584))] in the DEF
   FAIL abstract: layer M7: 178 of 55447 shapes not covered, such as (184780, 179813, 185040, 180187), ...

Release 1.1
-----------

The release 1.1 run (commit 7fdf180, record Releases, section Release 1.1) wrote both revisions'
views from its rebuilt base and passed this check in 97 s. The largest difference of any port was
0.78 ps without a driving cell and 3.42 ps with it, and both abstracts passed with the same pin
and supply figures as above. The scan chain order files of that release are checked by the scan
shift check of ``make checks`` instead, which takes its chains from them.

Release 1.2
-----------

``make views-check`` on the speed grade's views (``build/flow/handoff/fast``), written from the
database of its first ECO round at 952.4 ps, gave a largest difference of 0.78 ps without a
driving cell and 3.41 ps with it, and its abstract passed with the same pin and supply figures as
the base's. The clock tree latencies of the grade's models differ from the base's by under 0.1 ps.
The release 1.2 run repeats the check on all three revisions (record Releases,
section Release 1.2).

Not checked
-----------

* The shift mode, which has no model, and the resets and minimum pulse widths.
* The model's tables away from the constraints' load and the two input slews used here.
* The cut layers V1 to V8, which the abstract leaves open. A via over the block needs metal on
  M1 to M9, which are closed.
* Wires of the clock tree's wider rule are taken at the default width, and generated vias from
  their cut array and enclosures.
* The abstract holds no antenna data on its pins, and its M9 obstruction overlaps the M9 supply
  pins. Whether the chip's router accepts both was not tried.
* The GDS, netlist, SPEF and SDC views.

Release 1.3
-----------

``make views-check`` in the release 1.3 run (commit e982278) checked the views of the base,
haboob_summary, the ECO revision and the speed grade: largest difference 0.78 ps without a driving
cell and 3.48 ps with the constraints' driving cell, against the 5 ps tolerance, and every abstract
passed against its routed DEF and the bump sites.

Release 1.4
-----------

``make views-check`` in the release 1.4 run (commit 9e99d16) checked the views of the base,
haboob_summary, haboob_power, the ECO revision and the speed grade: largest difference 0.78 ps
without a driving cell and 3.47 ps with the constraints' driving cell, against the 5 ps tolerance,
and every abstract passed against its routed DEF and the bump sites. The delivered revisions'
views are in ``build/flow/handoff/power``, ``eco`` and ``fast``.
The release 1.4 run of commit fcf1865 passed ``make views-check`` on the same routed DEFs, with the
same largest differences, 0.78 ps and 3.47 ps.
