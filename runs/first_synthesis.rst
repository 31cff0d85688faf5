First synthesis
===============

Run: ``make synth`` at commit f4a79aa (RTL complete at 18ba1ae gave the same figures within 0.3%),
SS LVT and SLVT libraries, 975 MHz period (1025.6 ps), 8 threads.

The whole RTL at full size (PEERS = 16) synthesized to 69,462 cells, of which 24 are macros, with
17,103 registers. Cell area is 9,969 um2 and macro area 14,981 um2. SLVT holds 0.8% of cells. The
plan's estimate was about 50,000 cells and 12,000 flops, so the design is 39% over in cells.

.. code-block:: text

   cells 69462
   registers 17103
   area 24949.736
   worst slack -287.5750

The unit syntheses show where the excess sits: the reorder state (15,146 cells against 4,000,
mostly set and clear logic of three 1,024-bit maps), the egress FIFO (5,202 against 3,600, the
289-bit storage of eight entries) and the ring-domain snapshot copies (regs and ring node 6,116
against 3,000).

The worst path ends in a combine lane's first adder stage (align and add), from an accumulator
bit through an inverter that drives 37 loads with a 371 ps slew. Synthesis' own estimate of the
wires is pessimistic here, and placement gave -58.6 ps on the same kind of path (see the record
of the first placement).

PEERS trial
-----------

The same script on a copy of the RTL with PEERS = 12 (build/peers12, not committed) gave 60,644
cells and 15,211 registers, still 21% above the estimate. PEERS stays 16, because the exit
criteria measure the sustained workload with 16 peers and the requirements name 24 SRAMs. The
size estimate stays an open item.

============ ======= ========= =========== ==========================
PEERS        cells   registers cell area   worst slack at 1.0256 ns
============ ======= ========= =========== ==========================
16           69,462  17,103    10,273 um2  -287.6 ps (synthesis)
12           60,644  15,211    8,940 um2   -305.3 ps (synthesis)
============ ======= ========= =========== ==========================

Cell areas in the table are synthesis' totals less the macros' Liberty areas. The 9,969 um2 above
is the layout database's figure before scan, taken with the LEF sizes; the two differ by 3%.
