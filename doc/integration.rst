Haboob-SRE integration notes
============================

Haboob-SRE is one of the four sparse-union reduction engines of the SmartNIC. It is a flat ASAP7
block of 286.254 x 181.44 um (first placement, commit 36c3aff) with the transport ingress and
credit return on its west edge, egress on its east edge, and the register ring, clocks, resets
and scan on its north edge. Ports, registers and the behaviour seen at them are specified in the
Haboob-SRE interface.

Clocks and resets
-----------------

core_clk runs at 937.5 MHz in the base revision and at 975 MHz in the ECO revision. ring_clk runs
at 200 MHz, asynchronous to core_clk. Both are driven from the chip with no division at the
block's boundary, and both must run while their reset is asserted.

core_rst_n and ring_rst_n are asynchronous, active low and synchronised inside the block. A reset
of one domain alone must hold its pin low for at least two rising edges of its own clock. The
block's ports go idle two edges after the pin is sampled low and can transfer again four edges
after it is sampled high, as the Haboob-SRE interface, section Resets, gives in detail. A reset of
one domain alone leaves the other running, and after it software must write the whole
configuration again and commit it.

At power-up, and whenever the chip asserts both resets together, the reset controller must keep
core_rst_n low until ring_clk has had at least five rising edges after ring_rst_n fell, and for at
least two core_clk edges. Until the ring reset has acted, the ring's commit request is unknown,
and a core released first can load an unknown configuration from it.

Port timing
-----------

The budgets count from the mean clock arrival at the block's port registers. The chip's clock
tree must therefore bring core_clk to the neighbours' flops at the block's mean port-register
latency, which the block's timing model states. The table gives the share left to the chip at
each period.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - ports
     - chip's share
     - at 1.0667 / 1.0256 ns
   * - in_valid, in_data, in_peer, in_slot, in_last
     - 65%
     - 693 / 667 ps from the transport's launch clock to the block's pin
   * - in_ready, cr_valid, cr_peer, cr_count
     - 65%
     - 693 / 667 ps from the block's pin to the transport's capture flop, setup included
   * - out_valid, out_data, out_last
     - 40%
     - 427 / 410 ps from the block's pin to the egress capture flop, setup included
   * - out_ready
     - 40%
     - 427 / 410 ps from the egress launch clock to the block's pin
   * - ring_in_*, ring_out_*
     - 50%
     - 2,500 ps each way on ring_clk

The transport sits beyond the packet buffer, so its wires to the west edge are the long ones. Its
launching and capturing flops must be placed at the packet buffer's edge facing the block, close
enough that clock to output, the wire across the buffer and any repeaters fit in the chip's 65%.
The block's own landing flops stand within 20 um of their pins and use the remaining 35%. The
block keeps nothing for the chip's wire, so a transport path that misses its share cannot be
absorbed inside the block.

Transport
---------

The transport logic must keep the rules of the Haboob-SRE interface, section Transport rules. At
chip level this means that its per-engine credit counters and sequence numbers are cleared by the
same reset as core_rst_n, and that it never resends a slot. A COMMIT that changes the peer set is
written only once the collective before the one it is meant for has started, and the transport
learns COMMIT_COUNT over the register ring before it sends any element of the collective that the
commit is meant for. A commit that changes only limits may be written at any time. A commit
reaches COMMIT_COUNT within about 20 ring cycles of being applied.

Supply
------

VDD and VSS enter the block only on M9, at the chip's bump sites. The bump pitch is 50 um per
rail in each direction, with the two rails offset by 25 um in both directions. Measured from the
block's lower-left corner, VDD bumps sit at (25 + 50i, 25 + 50j) um and VSS bumps at
(50 + 50i, 50 + 50j) um, which gives 24 VDD and 15 VSS sites on the 293.76 x 185.76 um block.
The block's M9 straps pass over these sites, and its IR analysis feeds each rail at them.

The block's static drop is at most 3% per rail from the bump down, with about 260 mA per rail at
the typical corner. That share is the block's own. The drop in the package and the chip's grid
above the bumps adds to it and is the chip's part of its IR budget.

Register ring
-------------

The block is one node of the chip's register ring. A frame is addressed by its hop count, which
every node ahead of the target decrements, and each node adds one ring_clk cycle of latency. Frames
are exactly six bytes followed by at least one idle cycle, and the ring has no backpressure. After
a ring reset the node forwards nothing until it has seen an idle cycle, so a frame cut by the reset
is dropped downstream. The frame format and register map are in the Haboob-SRE interface,
sections Register ring and Registers.

Scan
----

The block has full scan in 17 chains. Chains 0 to 15 shift on core_clk and chain 16 on ring_clk,
each from scan_in[n] to scan_out[n]. In the shift mode both clocks run at 10 ns, scan_mode is high
and scan_en selects shift. scan_mode high also makes the reset pins act on the logic directly,
bypassing the synchronisers, which are not on any chain. scan_en also drives the test enable of
every clock gate. In the functional mode scan_mode and scan_en must be held low. Scan ports have
50% of the clock in both modes. The chain lengths are those of the delivered netlist.

Hand-off views
--------------

Two revisions are delivered from the same frozen netlist, the base at 937.5 MHz and the ECO
revision at 975 MHz. The outline, pins, macros and clock tree are frozen between them, so both
have the same abstract.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - view
     - content, for each revision
   * - GDS
     - full layout with the macros merged
   * - LEF
     - abstract with pins, obstructions on M1 to M9 and the M9 supply pins at the bump sites
   * - Liberty
     - timing model at the slow and fast corners, with the port timing and clock latencies
   * - netlist
     - routed Verilog with the scan chains
   * - SPEF
     - extracted parasitics of the routed block
   * - SDC
     - constraints for the func and shift modes

The SRAM macros have typical-only timing views, derated by 10% in the block's timing. Figures that
rest on them, in the block's timing model too, are estimates.
