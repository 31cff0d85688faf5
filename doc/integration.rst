Haboob-SRE integration notes
============================

Haboob-SRE is one of the four sparse-union reduction engines of the SmartNIC. It is a flat ASAP7
block of 293.76 x 185.76 um with the transport ingress and credit return on its west edge, egress
on its east edge, and the register ring, clocks, resets and scan on its north edge. Ports,
registers and the behaviour seen at them are specified in the Haboob-SRE interface. Figures below
without a run named are from the release run recorded in the runs table.

Clocks and resets
-----------------

core_clk runs at 937.5 MHz in the base, haboob_summary, haboob_power and haboob_metal, at 975 MHz
in the ECO revision and at 1.05 GHz in the speed grade. ring_clk runs
at 200 MHz, asynchronous to core_clk. Both are driven from the chip with no division at the
block's boundary, and both must run while their reset is asserted.

The clock trees are the same in every revision, apart from the 38 sinks that the functional ECO
added to leaves of the ungated core clock and, from haboob_power on, the 40 macro clock gates that
stand in place of the macros' own leaf buffers and the two spare flops of each cluster of spare
cells, which sit on ungated leaves. In release 1.5 the gates are ICGx5, whose clock pins load their
parent nets as the removed buffers did, so the other sinks keep their clock, and the macro clocks
arrive about 20 ps later at SS (Haboob-SRE specification, sections Macro clock gating and Spare
cells). The metal change leaves the tree as it is. The speed grade's latencies differ by under 0.1
ps, because some of its scan flops take the SLVT cell of the same size. Every port register is
ungated, drives its pin directly and sits close to its tree's mean latency (core_clk port registers
within 11.3 ps of the mean in the layout report), so the chip balances its own flops to the
latencies below. They are the tree paths of the timing model, which equal the block's own timing on
the routed database with its parasitics, without derates and without source latency. The table gives
the figures of release 1.4. The timing model of each revision states its own.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - clock
     - sinks
     - tree latency at SS (ps)
     - tree latency at FF (ps)
   * - core_clk
     - 16,357
     - 215.7 to 288.0, registers' mean 255.0
     - 128.8 to 172.5, registers' mean 153.7
   * - ring_clk
     - 770
     - 105.5 to 115.6
     - 65.5 to 72.5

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
same reset as core_rst_n, and that it never resends a slot. When a COMMIT may be written, and
when the collective that it is meant for may start, are given in that section: the transport
learns COMMIT_COUNT over the register ring before it sends any element of that collective. An
applied commit shows in COMMIT_COUNT within the age bound of a snapshot register, given in the
Haboob-SRE interface, section Registers.

Credits come as one message a cycle on cr_valid, cr_peer and cr_count, with no ready, so the
transport must take one every cycle. The transport may send an element only against a credit
that it holds for that peer. Peers with credits pending are served round robin from the peer
after the last message, so a peer waits at most 15 messages. After a core reset every enabled peer
is granted its limit in peer order, one a cycle.

Supply
------

VDD and VSS enter the block only on M9, at the chip's bump sites. The bump pitch is 50 um per
rail in each direction, with the two rails offset by 25 um in both directions. Measured from the
block's lower-left corner, VDD bumps sit at (25 + 50i, 25 + 50j) um and VSS bumps at
(50 + 50i, 50 + 50j) um, which gives 24 VDD and 15 VSS sites on the 293.76 x 185.76 um block.
The block's M9 straps pass over these sites, and its IR analysis feeds each rail at them.

The block's static drop is at most 3% per rail from the bump down. The sign-off analysis feeds
each rail at the points of the M9 straps under its bumps (648 points for VDD and 405 for VSS,
generated into ``signoff/haboob_bumps.toml`` by ``make bumps``) and gives 1.86% on VDD and 2.60%
on VSS for the base and haboob_summary, and with the macro clocks gated 0.98% and 1.78% for
haboob_power, 1.02% and 1.84% for the ECO revision and 1.09% and 1.95% for the speed grade, at the
power of the workload (sign-off runs of release 1.4). That share
is the block's own. The drop in the package and the chip's grid above the bumps adds to it and is
the chip's part of its IR budget.

Routing over the block
----------------------

The block routes its signals on M2 to M7 and its grid on M1, M2 and M5 to M9 (M8 straps 2.0 um
wide every 5 um, M9 straps 1.7 um wide every 2.78 um, alternating VDD and VSS). The abstract
obstructs M1 to M9 over the whole outline, so no layer is left free above the block and chip
wires pass around it.

Register ring
-------------

The block is one node of the chip's register ring. A frame is addressed by its hop count, which
every node ahead of the target decrements, and each node adds one ring_clk cycle of latency. Frames
are exactly six bytes followed by at least one idle cycle, and the ring has no backpressure. After
a ring reset the node forwards nothing until it has sampled an idle cycle at ring_clk edge R1 + 3
or later (R1 as in the Haboob-SRE interface, section Resets), so a frame cut by the reset is
dropped downstream. The frame format and register map are in the Haboob-SRE interface,
sections Register ring and Registers.

Scan
----

The block has full scan in 17 chains, each from scan_in[n] to scan_out[n]. In the shift mode both
clocks run at 10 ns, scan_mode is high and scan_en selects shift. scan_mode high also makes the
reset pins act on the logic directly, bypassing the synchronisers, which are not on any chain.
scan_en also drives the test enable of every clock gate. In the functional mode scan_mode and
scan_en must be held low. Scan ports have 50% of the clock in both modes. All flops shift on the
rising edge.

===== =========== ============ ======== ===== ========= ===== ==============
chain scan input  scan output  clock    base  base at   1.4   1.4 at
                                        flops scan_out  flops scan_out
===== =========== ============ ======== ===== ========= ===== ==============
0     scan_in[0]  scan_out[0]  core_clk 1,019 inverted  1,019 inverted
1     scan_in[1]  scan_out[1]  core_clk 1,020 true      1,020 true
2     scan_in[2]  scan_out[2]  core_clk 1,019 inverted  1,019 inverted
3     scan_in[3]  scan_out[3]  core_clk 1,020 true      1,020 true
4     scan_in[4]  scan_out[4]  core_clk 1,020 true      1,020 true
5     scan_in[5]  scan_out[5]  core_clk 1,019 inverted  1,019 inverted
6     scan_in[6]  scan_out[6]  core_clk 1,020 true      1,020 true
7     scan_in[7]  scan_out[7]  core_clk 1,020 true      1,020 true
8     scan_in[8]  scan_out[8]  core_clk 1,019 inverted  1,024 true
9     scan_in[9]  scan_out[9]  core_clk 1,020 true      1,052 true
10    scan_in[10] scan_out[10] core_clk 1,019 inverted  1,019 inverted
11    scan_in[11] scan_out[11] core_clk 1,020 true      1,020 true
12    scan_in[12] scan_out[12] core_clk 1,020 true      1,021 inverted
13    scan_in[13] scan_out[13] core_clk 1,019 inverted  1,019 inverted
14    scan_in[14] scan_out[14] core_clk 1,020 true      1,020 true
15    scan_in[15] scan_out[15] core_clk 1,020 true      1,020 true
16    scan_in[16] scan_out[16] ring_clk   767 inverted    767 inverted
===== =========== ============ ======== ===== ========= ===== ==============

The columns marked 1.4 hold for the four patched revisions of release 1.4 (haboob_summary,
haboob_power, haboob_eco and haboob_fast), whose functional ECO put each of its 38 new flops into
the chain of the nearest flop on its clock leaf (Haboob-SRE specification, section Collective
summary by functional ECO), and the others for the frozen base. The clock gates of haboob_power
change no chain. In release 1.3 chain 9 held 1,051 flops and chain 14 held 1,021, both inverted,
and the leaf choice of release 1.4 moved one flop between them. The kit's scan flop has only an
inverted output, so a chain inverts from scan_in to scan_out exactly when its length is odd.

From release 1.5 the spare cells of haboob_power put two flops of each cluster into one core chain,
so haboob_power, haboob_metal, haboob_eco and haboob_fast have longer chains than the column marked
1.4 gives. Their core chains hold 1,019 to 1,056 flops in the release 1.5 build. Each chain grows by
an even number of flops, so its polarity at scan_out is still the one in the column marked 1.4, and
the metal change and the timing rounds change no chain.

The chains are built by clock-tree leaf after the clock tree (Haboob-SRE specification, section
Scan), so the order of flops along a chain follows the tree and not the placement. Each revision's
views hold that order, written from its routed database, in ``haboob_scan_chains.txt`` and in
``haboob.scandef``. The listing gives each chain's ports, clock, edge, length and polarity, then its
flops from scan_in onwards, each with the polarity of the bit that it stores against the bit shifted
in. Pattern generation for the chip must take the chains from these files. The own checks shift
every chain of every revision from these files and read every flop against its listed position, and
hold each routed layout's chains to the order that the rebuild wrote, with the functional ECO's
flops in place for the patched revisions and the spare flops in place from haboob_power on.

Spare cells and metal changes
-----------------------------

haboob_power holds 21-cell clusters of spare cells on a grid of 9 by 6 centres, with the centres
near a macro or far from a suitable clock leaf left out (33 clusters and 693 cells in the release
1.5 build, against a limit of 800). Each cluster holds two scan flops, two-input gates,
inverters, an XOR2 and an XNOR2, AO21, OA21 and AO22 gates, a buffer and a hold delay cell, and
tie cells. The gates' inputs and the flops' D pins are tied low in their cluster, their outputs
are open, and the flops already sit on ungated core_clk leaves and in the scan chains (Haboob-SRE
specification, section Spare cells). To the chip they are ordinary cells of the block. They take
part in scan like every other flop and draw only leakage and the clock power of the flops.

A later change of function is made as a metal change on the block's routed database, as
haboob_metal was made from haboob_power. It is done within the block's own flow, in these steps
(Haboob-SRE specification, section Metal change):

#. The RTL change is written as a patch, and the patched copy is synthesized as the reference.
#. A script connects free spares to the nets of the change, on the routed database of the
   revision that the change starts from, and routes again only the nets whose pins changed. It adds, removes, resizes and moves no
   cell, fill included, and an antenna violation stops it.
#. The new paths are timed at SS and FF in both modes. A miss is fixed with spares and routing
   alone.
#. The routed netlist is proved equivalent to the reference.
#. The GDS is compared with that of the start layer by layer, and the layers that differ, all
   metal or via layers, are the masks to be made again. The base layers stay those of
   haboob_power.
#. The timing rounds at 975 MHz and 1.05 GHz are run again on the new database.

The spare list, written by the spare insertion into haboob_power's build folder
(``build/flow/power/7_power.spares.tsv``), gives each spare's cell name, master, kind, cluster and
place in um. It is the list of spares for every change. A change records the spares that it used
(for haboob_metal, 54 cells in four clusters near the egress store), and a later change takes
only spares that no change before it used. Every timing round reads the spare list and holds every
spare, used or free, so no round sizes, swaps or removes one, and the spares stay in place for the
next change. The spare list is not among the hand-off views.

Hand-off views
--------------

Release 1.5 delivers three revisions, all of which send the collective summary with SEQUENCE in each
terminator (Haboob-SRE interface, section Collective summary), gate their macro clocks and hold the
spare cells: haboob_metal at 937.5 MHz, the metal change on haboob_power's routed database, and the
timing ECO rounds on it at 975 MHz (haboob_eco) and 1.05 GHz (haboob_fast). The outline, pins,
macros and clock tree are frozen between them, so all three have the same abstract, and their scan
chains are the same. Their ports behave as those of release 1.4, except that the terminator carries
SEQUENCE in out_data bits 40:33, which were zero: the number of terminators written since the last
core reset, modulo 256, so the first after a core reset carries 0. A ring reset does not change it.
``make handoff`` writes each revision's views into a folder of its own,
``build/flow/handoff/metal``, ``build/flow/handoff/eco`` and ``build/flow/handoff/fast``, with a
README.rst that repeats the notes below. Use the metal folder for a chip that runs core_clk at 937.5
MHz, the eco folder for 975 MHz and the fast folder for 1.05 GHz. A faster revision also meets the
slower clocks, but its timing model is written at its own period only. The frozen base,
haboob_summary and haboob_power (``build/flow/handoff/base``, ``build/flow/handoff/summary`` and
``build/flow/handoff/power``) are still built and signed off as the starts of the changes, and are
not delivered.

The power on the sign-off's workload at the typical corner, with the macros' own Liberty power and
the 1.5 mW per key queue and 3 mW per value macro of the specification, is that of the sign-off runs
of the release 1.5 build (runs table, release 1.5 build, recorded):

.. list-table::
   :header-rows: 1

   * - revision
     - core_clk
     - power
     - of which macros
   * - haboob_metal
     - 937.5 MHz
     - 91.8 mW
     - 62.1 mW
   * - haboob_eco
     - 975 MHz
     - 93.2 mW
     - 62.4 mW
   * - haboob_fast
     - 1.05 GHz
     - 96.3 mW
     - 63.2 mW

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - file
     - content, for each revision
   * - haboob.gds
     - routed layout of 293.76 x 185.76 um. The 24 SRAM macros are empty cells, because the kit
       has only their LEF and Liberty views.
   * - haboob.lef
     - abstract of the same outline. Signal pins are on M4 at the west and east edges and on M5 at
       the north edge. VDD and VSS are the M9 straps, 52 a net, which pass over every bump site.
       M1 to M9 are obstructed over the whole outline.
   * - haboob_slow.lib, haboob_fast.lib
     - timing model of the functional mode at the SS and FF corners
   * - haboob.v
     - routed netlist with the scan chains, without tap and filler cells
   * - haboob_scan_chains.txt, haboob.scandef
     - order of the scan chains from the routed database: each chain's ports, clock, edge, length
       and polarity, and its flops in shift order (SCANDEF with one ordered section a chain)
   * - haboob_slow.spef, haboob_fast.spef
     - parasitics of the routed layout. The kit has one set of extraction rules, so the two files
       are the same.
   * - haboob.sdc
     - the block's own constraints of the functional mode, as it is signed off

The model is written with propagated clocks, no source latency, no driving cell on the inputs and
no clock uncertainty, so the chip adds its own. Its setup and hold checks hold the block's 5% OCV
derate, while its clock-to-output arcs and clock tree paths hold none: the chip must apply its
cell-delay derate to the block as to any other cell. Read without a derate at SS, the latest
clock to output comes up to 30 ps too soon. Only the functional mode is modelled. scan_mode and
scan_en are held low there and have no arcs, and the shift mode has no model. The reset pins have
a setup arc to their clock in the model, although the block bounds them by a maximum delay of 1 ns
from the pin and checks no hold.

``make views-check`` holds each model to the block's own timing on its routed database within
5 ps at both corners, for every input's setup and hold, every output's earliest and latest clock
to output and each clock's tree latency, and each abstract to its routed DEF and the bump sites
(record Hand-off views against the routed block). No port arc passes through a macro, since every port path starts
or ends at a flop beside its pin. The SRAM macros have typical-only timing views, derated by 10% in
the block's timing, so the minimum period and the internal paths through them are estimates.

Twelve-peer derivative
----------------------

haboob12 is the engine with twelve peer streams at 937.5 MHz, and haboob12_eco the same at 975 MHz
(Haboob-SRE specification, section Twelve-peer derivative). It has the same ports, port budgets,
pin order on each edge, register ring node, resets and scan ports as the 16-peer block, and sends
the collective summary with SEQUENCE. The figures below are from the haboob12 build of the release
1.6 work, and its sign-off figures, tree latencies, IR drop and power follow in its run record.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - item
     - 16-peer block
     - haboob12
   * - die
     - 293.76 x 185.76 um, 54,569 um2
     - 277.614 x 174.960 um, 48,571 um2
   * - macros
     - 24
     - 20
   * - pitch of the 313 west pins
     - about 0.57 um
     - about 0.54 um
   * - core_clk pin on the north edge
     - x = 156.88 um, alone in the middle gap
     - x = 148.86 um, alone in the middle gap
   * - VDD and VSS bump sites
     - 24 and 15
     - 18 and 15
   * - IR feed points, VDD and VSS
     - 648 and 405
     - 459 and 405
   * - M9 straps of the supply pins, VDD and VSS
     - 52 and 52
     - 50 and 49
   * - core_clk scan chains
     - 1,019 to 1,056 flops
     - 911 to 919 flops
   * - in_peer accepted
     - 0 to 15
     - 0 to 11
   * - cr_peer with cr_valid high
     - 0 to 15
     - 0 to 11
   * - PEER_ENABLE after a ring reset
     - 0x0000FFFF
     - 0x00000FFF

The chip's floorplan must reserve the smaller outline. Both edges with signal pins are shorter, so
the transport lands the same 313 west pins over 170.64 um of core height in place of 181.44 um, and
egress its 291 east pins likewise. The north pins sit in five gaps between the key-queue pairs in
place of seven. core_clk keeps the middle gap to itself, scan_en, scan_mode and core_rst_n share
the second gap with scan chains 4 to 7, and the ring pins share the fourth gap with chain 16
(Haboob-SRE specification, section Twelve-peer derivative). The chip's clock and reset wiring must
reach the new places.

The transport serves peers 0 to 11 and sends nothing with in_peer 12 to 15, because such an element
or terminator is dropped and counted, takes no slot and ends no stream. Credits come for peers 0 to
11 only, so a peer with credits pending waits at most 11 messages, and cr_peer is valid only with
cr_valid high. Software reaches the same register map. CREDIT_LIMIT and ACTIVE_LIMIT of peers 12 to
15 read 0 and ignore writes, and the ID is the same as on the 16-peer block, so software that serves
both tells them apart by PEER_ENABLE (Haboob-SRE interface, section Twelve-peer derivative).

The bump sites follow the rule of section Supply on the smaller die, which gives 18 VDD and 15 VSS
sites. The IR analysis feeds each rail at the M9 straps under its bumps, generated into
``signoff/haboob12_bumps.toml`` by ``make haboob12-bumps`` from the derivative's final DEF. The
block's share of the IR budget stays 3% per rail.

The macro clocks are gated as in the 16-peer revisions of release 1.5, but each macro clock pin has
a clock buffer behind its gate, so the macro clock arrivals are those of the derivative's own timing
model. The spare cells are placed by the same stage as in the 16-peer block, 22 clusters with 462 cells, and
are ordinary cells to the chip. The chains keep their ports and clocks, and their lengths, order and
polarity must be taken from the derivative's own chain listing and SCANDEF.

``make handoff`` writes the derivative's views into ``build/flow/handoff/haboob12`` (937.5 MHz) and
``build/flow/handoff/haboob12_eco`` (975 MHz). They are the files of section Hand-off views, and
each folder has a README.rst of the derivative.

Wide value memory derivative
----------------------------

haboob_v256 is the 16-peer engine with one 256-bit value macro a bank, at 975 MHz (Haboob-SRE
specification, section Wide value memory derivative). It has the same ports, port budgets, pin
sides and pin order on each edge, register ring node, resets and scan ports as the 16-peer block,
and it sends the collective summary with SEQUENCE. Its behaviour at the ports is that of
haboob_eco. The figures below are from the haboob_v256 build of the release 1.7 work, and its
sign-off figures, tree latencies, IR drop and power follow in its run record.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - item
     - 16-peer block
     - haboob_v256
   * - die
     - 293.76 x 185.76 um, 54,569 um2
     - 289.818 x 183.600 um, 53,211 um2
   * - core_clk
     - 937.5 MHz, 975 MHz and 1.05 GHz revisions
     - 975 MHz only
   * - macros
     - 24, with eight fakeram_256x128
     - 20, with four fakeram7_256x256
   * - pitch of the 313 west pins, the 291 east pins
     - 0.573 um, 0.617 um
     - 0.566 um, 0.609 um
   * - core_clk pin on the north edge
     - x = 156.88 um, alone in the middle gap
     - x = 154.96 um, alone in the middle gap
   * - VDD and VSS bump sites
     - 24 and 15
     - 24 and 15
   * - IR feed points, VDD and VSS
     - 648 and 405
     - 630 and 405
   * - M9 straps of the supply pins, VDD and VSS
     - 52 and 52
     - 52 and 51
   * - macro clock gates
     - 40, ICGx5 in place of the macros' leaf buffers
     - 36, ICGx2 with a clock buffer behind each
   * - spare cells
     - 693 in 33 clusters
     - 714 in 34 clusters
   * - core_clk scan chains
     - 1,019 to 1,056 flops
     - 1,022 to 1,033 flops

The chip's floorplan must reserve the smaller outline. The pin sides do not change. The transport
lands the same 313 west pins over 179.28 um of core height in place of 181.44 um, and egress its
291 east pins likewise. The north pins keep their seven gaps between the key-queue pairs, which are
narrower (8.25 um in place of 8.81 um), so the chip's clock and reset wiring must reach the new
places.

The bump sites follow the rule of section Supply on the smaller die and give the same 24 VDD and
15 VSS sites. The IR analysis feeds each rail at the M9 straps under its bumps, generated into
``signoff/haboob_v256_bumps.toml`` by ``make haboob_v256-bumps`` from the derivative's final DEF.
The block's share of the IR budget stays 3% per rail. The specification charges each value macro
6.0 mW for it, the power of the pair that it replaces, so the block's own drop rests on the same
macro power as in the 16-peer block.

The macro clocks are gated as in haboob12, with a clock buffer behind each gate, so the macro clock
arrivals are those of the derivative's own timing model. The spare cells are placed by the same
stage as in the 16-peer block and are ordinary cells to the chip. The chains keep their ports and
clocks, and their lengths, order and polarity must be taken from the derivative's own chain listing
and SCANDEF.

``make handoff`` writes the derivative's views into ``build/flow/handoff/haboob_v256``. They are the
files of section Hand-off views, timed at 1.0256 ns (975 MHz) only, and the folder has a README.rst
of the derivative. The block also meets the slower clock of 937.5 MHz, since a longer period only
adds setup margin, but it is signed off and modelled at 975 MHz alone.
