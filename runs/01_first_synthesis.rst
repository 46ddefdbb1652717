First synthesis and the lane count
==================================

The full RTL of commit 92a736f (three lanes, the default at the time) was
synthesized at the slow corner (1.08 V, 125 C) with every register kept,
before scan insertion. The synthesis estimate of the layout met the
8.138 ns clock with 0.28 ns to spare. Its netlist timing report, which
uses longer wires, showed a worst slack of -1.12 ns.

.. list-table:: Cells by part (three lanes)
   :header-rows: 1

   * - Part
     - Cells
     - Registers
     - Cell area (um2)
   * - Lane 0
     - 17,495
     - 2,531
     - 263,097
   * - Lane 1
     - 17,488
     - 2,531
     - 263,479
   * - Lane 2
     - 17,523
     - 2,531
     - 263,649
   * - Shared part
     - 7,521
     - 2,512
     - 168,642
   * - Total
     - 60,027
     - 10,105
     - 958,867

.. list-table:: Lane units against the plan's budget (mean of three lanes)
   :header-rows: 1

   * - Unit
     - Cells
     - Budget
   * - Derotator with sine table
     - 2,397
     - 2,200
   * - Correlator bank
     - 1,672
     - 1,200
   * - Interpolator with weight table
     - 1,514
     - 1,100
   * - Loop update engine with CORDIC
     - 3,410
     - 2,900
   * - Re-spreader
     - 481
     - 450
   * - Ring, symbol store, window and run queues
     - 5,141
     - 600
   * - Lane control and record buffer
     - 2,820
     - 400
   * - Total lane
     - 17,495
     - 8,850

The datapath units are within 40% of their budgets. The lane's storage
and control take about 8,000 cells against 1,000 planned, because the
four-deep window and run queues, the write queues, the 32-bit window
counters and the two-record buffer are flip-flops, and 2,117 of the
lane's 2,645 registers have a load enable, which costs a multiplexer
each in this library.

Decision
--------

The lane count is chosen among two to four so that the cell count comes
nearest 31,500. From the figures above, two lanes give about 42,500
cells (17,500 per lane and 7,500 shared) and three lanes 60,000. Two
lanes are therefore built: ``NUM_LANES`` is 2, the block has eight SRAMs
(two ring SRAMs and one symbol SRAM per lane, the seed queue and the
record queue), and its throughput is two thirds of the plan's, 26 times
the chip rate at a 157-cycle sub-block period. Lane tags stay two bits
wide, so tags 2 and 3 name lanes that are not built.

Not checked here: the cell count after scan insertion and repair, and
timing after placement, which the placement record gives.
