Moresca-TRK design plan
=======================

Moresca-TRK is the bank of decision-directed delay and frequency trackers
in the E-SSA satellite IoT gateway demodulator. It sits between the
chip-window memory controller to the north and the interference canceller
to the south. It is built on IHP SG13G2, and its core clock of 122.88 MHz
is 32 times the chip rate of 3.84 Mcps.

The preamble detector seeds the delay, frequency, phase and amplitude of
each packet. Once a packet has decoded, the remodulator sends its QPSK code
symbols. A lane re-spreads these symbols with the packet's scrambling code,
derotates the packet's buffered chip window with an NCO, and correlates
prompt, early and late over 64-chip sub-blocks at the interpolated delay.
After each sub-block the lane updates its coupled delay and frequency loops
and sends an estimate record to the canceller.

What you see at the ports and registers, and the arithmetic of a lane, are
given in the interface specification. This plan gives the structure behind
them and derives the main sizes and budgets. Tables marked as estimates
hold the plan's figures from before synthesis. Measured figures come from
the frozen RTL and name the run that gave them, which is recorded in
``runs/``.

Lanes and units
---------------

The lane count L (the parameter ``NUM_LANES``) sets the size of the block.
Three lanes were planned, and the first synthesis set two (see the run
record of the first synthesis). Each lane tracks one packet at a time,
and the shared units sit at the ends and at the centre of the block.

.. list-table:: Cell budget (estimates)
   :header-rows: 1

   * - Unit
     - Cells per lane
     - Shared cells
   * - Sample router and chip-window buffers
     - 600
     - 900
   * - Re-spreader
     - 450
     -
   * - Derotator (NCO, sine table, complex multiply)
     - 2,200
     -
   * - Correlator bank (six offset accumulators)
     - 1,200
     -
   * - Interpolator (cubic weights on the accumulators)
     - 1,100
     -
   * - Loop update engine
     - 2,900
     -
   * - Lane control, clock gate and reset
     - 400
     - 300
   * - Descriptor dispatch and seed queue
     -
     - 1,400
   * - APB registers and clock-domain crossing
     -
     - 1,800
   * - Record queue and estimate port
     -
     - 700
   * - Total for three lanes
     - 26,550
     - 5,100

The kit has no full-adder cell, so a multiplier of 8 x 10 bits costs about
360 cells. A cubic Farrow interpolator on each sample would need six such
multipliers in each lane and bring a lane to about 12,000 cells. The delay,
phase and frequency are fixed within a sub-block, so interpolation commutes
with correlation. The correlator bank therefore accumulates at six integer
sample offsets, and the interpolator applies the cubic weights to the six
sums once per sub-block.

About 7,500 flip-flops are expected. With scan flip-flops of 64 µm² each,
the standard cells take about 0.75 mm².

Lane count
~~~~~~~~~~

L is chosen from 2, 3 and 4 after the first synthesis, as the count whose
total comes nearest 31,500 cells. Lane tags stay two bits wide for all
lane counts, and throughput is in proportion to L. With the budget above a
lane costs 8,850 cells and the shared units 5,100.

.. list-table:: Lane count (estimates)
   :header-rows: 1

   * - Lanes
     - Cells
     - Macros
     - Chip-rate multiple at 157 cycles
   * - 2
     - 22,800
     - 8
     - 26.1
   * - 3
     - 31,650
     - 11
     - 39.1
   * - 4
     - 40,500
     - 14
     - 52.2

The first synthesis gave about 17,800 cells a lane and 5,000 shared cells,
twice the budget above, mostly in the window and run queues and the
load-enable multiplexers of the loop registers. Three lanes would have
taken 60,000 cells and two took 40,546, so L is 2. The run record of the
first synthesis gives the figures by module.

.. list-table:: Cells of the frozen RTL, from ``make synth``
   :header-rows: 1

   * - Part
     - Cells
     - Flip-flops
     - Area (µm²)
   * - Lane 0
     - 17,755
     - 2,645
     - 270,280
   * - Lane 1
     - 17,803
     - 2,645
     - 270,843
   * - Shared units
     - 4,988
     - 1,659
     - 111,771
   * - Total
     - 40,546
     - 6,949
     - 652,894

Lane pipeline
-------------

A lane consumes one sample a cycle. Ring word w holds samples 2w and 2w+1,
and even and odd words sit in separate SRAMs, so a 64-bit sample beat
writes both SRAMs at the same address. While a lane streams, its reads
alternate between the two SRAMs, and each SRAM is read one cycle in four.
Reads take priority. Each SRAM has a small write queue, and each half of a
beat is written in any cycle in which its own SRAM is not read. The read
data is registered at the macro's pins with no logic in between.

Early and late lie one sample (half a chip) either side of prompt. The
correlator bank accumulates the re-spread, derotated samples at the six
integer offsets -2 to +3 around the prompt position of each chip, and each
sample feeds the three accumulators of its own parity. A sub-block
therefore reads 132 samples.

Turnaround
~~~~~~~~~~

The loops need the estimates of sub-block n before sub-block n+1 can start,
so sub-blocks do not overlap. The turnaround T runs from the cycle in which
the last sample of sub-block n is read from its SRAM to the cycle in which
the first sample of sub-block n+1 enters the derotator with the updated
estimates. The specification's limit is 32 cycles.

.. list-table:: Planned turnaround
   :header-rows: 1

   * - Step
     - Cycles
     - Cumulative
   * - Read data registered at the macro
     - 1
     - 1
   * - Sample select and window
     - 1
     - 2
   * - Derotator (phase lookup, complex multiply)
     - 3
     - 5
   * - Despread and accumulate
     - 2
     - 7
   * - Interpolator (prompt, then early and late)
     - 3
     - 10
   * - Early-late power, and CORDIC vectoring of the prompt for phase and
       amplitude
     - 8
     - 18
   * - Phase difference, normalization and loop filters
     - 4
     - 22
   * - Next start address, fraction and NCO load
     - 2
     - 24
   * - First read of the next sub-block to the derotator
     - 4
     - 28

The 132 samples enter the derotator one a cycle, and each is read about two
cycles before it enters. A sub-block therefore takes 129 + T cycles. The
specification's period of 160 cycles caps T at 31 cycles, one below its
limit on the turnaround. The planned 28 cycles give a period of 157.

A lane that finishes 64 chips every P cycles, at 32 cycles a chip, tracks
2,048 / P times the chip rate. The specification asks for 12.8 per lane
(P = 160). The plan gives 13.04 per lane (P = 157). The testbench's
sustained workload measures a mean period of 156.68 cycles and a longest
turnaround of 28 cycles, or 13.07 times the chip rate per lane and 26.14
for the two lanes.

A lane that finds its ring short of samples, its symbols missing or no room
for its record waits at the sub-block boundary. Period and turnaround are
counted only over sub-blocks that did not wait. The record of sub-block n
is written to the record queue outside this loop. The testbench's sustained
workload reports the mean period, the longest turnaround and the chip-rate
multiple, and sign-off holds them to the limits above.

Memories
--------

Each lane has three single-port SRAMs and two more are shared, so the block
holds 3L + 2 macros. Each macro sits behind a wrapper in ``rtl/`` that
ties the bit mask high, ties ``A_DLY`` to 1 and holds the BIST port idle.

.. list-table:: Macros
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Size (µm)
     - Contents
   * - Ring, even words
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 1 per lane
     - 416.64 x 191.34
     - samples 4m and 4m+1
   * - Ring, odd words
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 1 per lane
     - 416.64 x 191.34
     - samples 4m+2 and 4m+3
   * - Symbols
     - RM_IHPSG13_1P_512x16_c2_bm_bist
     - 1 per lane
     - 236.80 x 191.34
     - 8 QPSK symbols a word, 4,096 a packet
   * - Seed queue
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 1
     - 784.48 x 118.78
     - a 64-word region for each lane tag, 2 words a seed
   * - Record queue
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 1
     - 784.48 x 118.78
     - one FIFO of 2-word records

The two lanes' eight macros take 0.60 mm² (595,859 µm²).

Floorplan
---------

The outline is about 4:1. Utilization is the standard-cell area of the
frozen scan netlist, as placed before timing repair and clock tree, plus
the macro area, over the core area. Both revisions share that netlist, so
their utilizations compare directly. Repair and the clock tree add about 15
to 20% to the cell area, so the floorplan check also reports utilization
after routing and the placement density of each lane column.

.. list-table:: Main sizes at RTL freeze (two lanes)
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - Standard-cell area
     - scan netlist of the frozen RTL
     - 754,025 µm²
   * - Macro area
     - 4 x 416.64 x 191.34 + 2 x 236.80 x 191.34 + 2 x 784.48 x 118.78 µm²
     - 595,859 µm²
   * - Core area, revision A
     - (754,025 + 595,859) / 0.48
     - 2.812 mm²
   * - Core outline, revision A
     - 221 rows of 3.78 µm at about 4:1
     - 3,366.24 x 835.38 µm (4.03:1)
   * - Die, revision A
     - core with 4.80 µm and 7.56 µm margins
     - 3,375.84 x 850.50 µm
   * - Strip height
     - 191.34 µm macro + 40 µm halo
     - 231.34 µm
   * - Band between the strips, revision A
     - 835.38 - 2 x 231.34
     - 372.7 µm
   * - North strip
     - 4 x 416.64 + 2 x 10.08 + 370 µm centre gap
     - 2,057 µm
   * - Shrink strip
     - 28 rows, against 835.38 x 7/55 = 106.3
     - 105.84 µm
   * - Core outline, revision B
     - 835.38 - 105.84
     - 3,366.24 x 729.54 µm (4.61:1)
   * - Utilization, revision B
     - 48.00% x 835.38 / 729.54
     - 54.97%
   * - Band between the strips, revision B
     - 729.54 - 2 x 231.34
     - 266.9 µm

The outline is derived from the scan netlist by ``scripts/utilization.py
--outline``, which picks the row count that gives 48% at about 4:1 and a
strip of whole rows that gives about 55% for revision B.

.. list-table:: Regions
   :header-rows: 1

   * - Region
     - Contents
   * - North strip
     - The two ring SRAMs of each lane above the lane's column, in
       orientation R0 so that their pins face south. A gap of about 370 µm
       at the centre holds the sample pins and the router.
   * - South strip
     - Macros in orientation MX so that their pins face north. The seed
       queue is at the west end below dispatch, and the record queue is at
       the centre with the estimate pins in the gap beside it. The symbol
       SRAM of each lane lies below the lane's column.
   * - Middle band
     - Lane columns from lane 0 in the west to lane L-1 in the east.
       Dispatch is at the west end. The APB block and the clock and reset
       entry are at the east end.

Macros are placed flush with the core's north and south edges, with 40 µm
halos as placement keep-outs. The pins of these SRAMs all lie on one long
edge, which faces the band in both strips. The strips block Metal1 to
Metal4, so the SRAM buses leave the strips only through their pin faces.

With two lanes the north strip holds four ring macros (1,687 µm) and the
centre gap, and each lane's pair sits above the middle of its column. The
rest of the edge lies at the two ends, above dispatch and the APB block.
The south strip holds 2,042 µm of macros, and the rest of its length holds
rows.

The router's write spine runs west and east along the pin face of the north
strip, and the dispatch and record spines run along the pin face of the
south strip. Each spine has a register stage at each lane column
boundary, so no single-cycle path is longer than one column, about 1 mm.
Lane-local signals stay within the lane's column. The capture registers of
the SRAM reads sit in the first rows beyond the halo, within 60 µm of the
data pins.

North and south pins are on Metal4, and west and east pins on Metal3. The
sample pins sit in the centre gap of the north strip, above the router,
and the estimate pins sit on the south edge beside the record queue.
Descriptor and symbol pins are on the west edge beside dispatch. APB,
clock, reset and test pins are on the east edge. West and east pins lie
within the band of revision B, so they keep their positions in both
revisions. The east edge carries the most pins, 123, which take 206 µm of
the 267 µm band at a pitch of 1.68 µm.

Clocks
------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Mode
     - Period
     - Uncertainty (setup, hold)
   * - ``clk``
     - functional
     - 8.138 ns (122.88 MHz)
     - 0.25 ns, 50 ps
   * - ``pclk``
     - functional, asynchronous to ``clk``
     - 20 ns (50 MHz)
     - 0.25 ns, 50 ps
   * - ``clk`` and ``pclk``
     - scan shift, with ``test_mode`` and ``scan_en`` high
     - 40 ns (25 MHz)
     - 0.25 ns, 50 ps

Lane clock gate
~~~~~~~~~~~~~~~

Each lane has one clock gate, a wrapper around ``sg13g2_slgcp_1`` that
``scan_en`` forces on. The gate covers the derotator, correlator bank,
interpolator and loop update engine. The parts of a lane that must follow
traffic while it is idle stay on the ungated clock:

- the write queues, and the ring and symbol write pointers,
- the fill counts, header matching and start condition,
- the seed hand-off and the record output register,
- the enable register of the gate.

The SRAMs and the router are also ungated. The enable is registered. It is
high while a seed hand-off is pending, a packet is in progress or a record
is waiting, and it rises one cycle before the first seed word reaches a
gated register.

SRAM timing
~~~~~~~~~~~

The SRAM read paths set the clock. At the slow corner the 512x32 macro
gives its data 6.38 to 6.52 ns after its clock, or about 6.85 ns with the
5% derate. The capture registers must therefore sit next to the data pins,
and the clock tree clocks every SRAM no later than its neighbouring
registers and up to 0.5 ns ahead of them.

.. list-table:: SRAM read budget at the slow corner
   :header-rows: 1

   * - Item
     - ns
   * - Clock period
     - 8.138
   * - Setup uncertainty
     - -0.25
   * - Access time with 5% derate (6.52 x 1.05)
     - -6.85
   * - Left for the wire and the capture register
     - 1.04
   * - Setup of the capture flip-flop (0.13 to 0.32 ns in the kit's
       Liberty, by slew)
     - about -0.25
   * - Left for the wire
     - about 0.8

The budget leaves out the early SRAM clock, which adds up to 0.5 ns.

The tree builder balances the SRAMs' internal clock latency, which left
the two queue SRAMs about 0.7 ns ahead of their registers at the slow
corner. After the tree, and before timing repair, the flow measures each
SRAM's lead over the registers that feed it or read it and adds buffers
ahead of its clock pin while the lead exceeds 0.4 ns. An SRAM that leads
its latest register by less than 0.15 ns would trail the earliest ones
once the registers spread after routing, so its clock pin moves up the
tree, one buffer level at a time, to the net that feeds its leaf buffer
(only the three-lane derivative has such an SRAM). ``make clocks``
checks the lead of every SRAM and the spread of the port registers on the
routed layout, at each corner.
Placing the capture registers beyond the 40 µm halo, within 60 µm of the
pins rather than 30 µm, costs about 10 ps of wire delay.

The same macros need 0.85 to 1.05 ns of hold on address and data at the
slow corner. An SRAM clocked ahead of the registers that drive it gains
that advance as hold margin, and hold buffers cover the rest. The early
clock therefore serves both the read path and the hold on the inputs. The
write paths give up the same advance in setup, which they can afford
because the macros' setup on address and data is negative (about -0.7 ns
at the slow corner).

Port budgets
~~~~~~~~~~~~

The specification gives each interface's outside share, the part of the
period that the neighbouring block and the wire to it take, in both
directions. The inside share is the period less the setup uncertainty and
the outside share. It holds the wire between pin and port register, the
register's delay or setup, and the clock latency at that register.
Registers on port paths stay within 300 ps of their mean clock arrival, so
one budget serves all bits of an interface.

.. list-table:: Port budgets
   :header-rows: 1

   * - Interface
     - Clock
     - Period (ns)
     - Outside share (ns)
     - Inside share (ns)
   * - Samples (``smp_``)
     - ``clk``
     - 8.138
     - 3.7
     - 4.188
   * - Descriptors and symbols (``dsc_``, ``sym_``)
     - ``clk``
     - 8.138
     - 3.3
     - 4.588
   * - Estimates (``est_``)
     - ``clk``
     - 8.138
     - 4.1
     - 3.788
   * - APB
     - ``pclk``
     - 20
     - 8
     - 11.75
   * - Every port in scan shift
     - both
     - 40
     - 16
     - 23.75

Clock-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

Every crossing between ``clk`` and ``pclk`` is a four-phase request and
acknowledge handshake through two-flip-flop synchronizers, and the data is
held stable while the request is high. The crossings are constrained with
``set_max_delay 8.0`` and ``set_false_path -hold``, and no multicycle path
is used. The bound lies below the 8.138 ns period of ``clk``. A
synchronized request reaches the receiving logic at least one receiving
period after it leaves, so data launched no later than the request has
settled by then. The registers that hold crossing data have no reset, to
avoid a reset of the sending side changing data that the other side may
still capture.

Resets
------

``rst_n`` and ``presetn`` are asserted asynchronously and released through
reset synchronizers, one for each region: each lane, dispatch, the router,
the record queue and the APB block. The raw resets reach only those
synchronizers. In ``test_mode`` the synchronizers are bypassed so that scan
controls the resets.

The APB block also has a synchronizer of ``rst_n`` in the ``pclk`` domain,
asserted asynchronously, which flags that the core is in reset. Because the
flag asserts asynchronously, it passes two more ``pclk`` flip-flops before
any logic uses it. A new handshake starts only when the synchronized
acknowledge is low. Both sides of a crossing return to idle when either
side is reset.

A reset of one domain alone leaves the other running. What you then see at
the ports is given in the interface specification, sections Resets and
Concurrent requests.

Scan
----

Full scan uses 16 chains, stitched by location after placement. The
6,949 flip-flops give 15 chains of 458 or 459 on ``clk`` and one of 74 on
``pclk``, so a load takes about 18.4 µs at 25 MHz. A chain never mixes ``clk`` and ``pclk`` registers, and no chain
ends on the first stage of a synchronizer. ``scan_en`` forces each lane's
clock gate on. A shift simulation covers all 16 chains.

Power grid
----------

The grid has Metal1 rails along the rows, TopMetal1 straps 2.2 µm wide at
a pitch of 75.6 µm over the full height, and Metal5 straps over every
SRAM. The rails join the TopMetal1 straps through via stacks. The Metal5
straps cross the macros' supply pins, which run on Metal4, and join
TopMetal1 above them. Metal5 straps along the rows were left out, because
they blocked the via stacks over 15 µm of rows and left rails unconnected.
The TopMetal1 straps are the block's VDD and VSS pins. TopMetal2 is left to
the chip.

The static drop must stay within 2.5% of the supply on each rail (30 mV at
1.2 V). Sign-off feeds the grid only where the chip's TopMetal2 straps cross
the TopMetal1 pins, at an assumed pitch of 100 µm, because a grid fed along
the whole of each strap shows almost no drop. In a hierarchy the drops of
the levels add, so the chip's limit is shared between its own grid and the
block's. The 2.5% is the block's share.

Second revision
---------------

The canceller's next revision adds buffering and takes a full-length strip
off the block's south edge, so the block is delivered in two outlines.
Revision A is the 4:1 outline at 48%. Revision B removes the strip, which
raises utilization to 55% and needs a core of 48/55 of revision A's, that
is a strip of 7/55 of the height (106.3 µm of 835.38 µm).

The strip is a whole number of rows, 28 rows or 105.84 µm, which gives
54.97%. The block's horizontal tracks on Metal3 have the technology LEF's
pitch of 0.42 µm from the die origin, and a row of 3.78 µm is nine of them,
so the kept west and east pins stay on their tracks in both revisions.
Revision B's aspect ratio follows from revision A's, 4 x 55/48 or about
4.6:1 (4.61:1).

The netlist is the frozen one. Macros, placement, clock tree, buffering and
routing are redone. The north edge and its pins stay put. West and east
pins keep their position, layer and size. South pins move with the south
edge and keep their order and x positions. Pins are compared in the chip's
frame, in which the north edge does not move. Both revisions must meet
every target, and revision B has a separate sign-off configuration with
the same limits.

Revision B's band is 267 µm tall against 373 µm, so its placement is judged
on the density of each lane column as well as on utilization.

RTL freeze
----------

The RTL is frozen at commit d6a0a05, which is the last commit that changed
``rtl/`` and the design description. From here on an RTL change needs a
reason from a report, a review or a failing test, written in its commit.
The frozen outline and size of revision A are:

.. list-table:: Revision A at RTL freeze
   :header-rows: 1

   * - Quantity
     - Value
   * - Die
     - 3,375.84 x 850.50 µm
   * - Core
     - 3,366.24 x 835.38 µm (4.03:1)
   * - Utilization by the plan's definition
     - 48.00%
   * - Cells after synthesis
     - 40,546, of which 6,949 flip-flops
   * - Cells after routing, without fill
     - 47,286
   * - Macros
     - 8

The utilization and cell figures come from ``make utilization`` and ``make
synth`` on the build of the flow at the sign-off run of revision A that
``runs/runs.rst`` records. After routing the same cells take 50.07% of the
core, and each lane column holds 48.7% and 48.9% of the band between the
strips.

Release 1.1
-----------

Release 1.1 changes the loop on a zero prompt (see the interface
specification, section Zero prompt (release 1.1)). The RTL stays frozen,
so the change is made as an ECO on each revision's routed layout of
release 1.0. The RTL and testbench changes are patches in ``eco/`` that
``make`` applies to a copy of the sources. Synthesis of the patched copy
gives the new fan-in cones of the 40 changed registers (the CORDIC's
``angle`` and ``step`` in both lanes), and the ECO stage replaces the old
cones by these in each routed database. Every other cell keeps its place,
and the clock tree, pins and outline stay as they are. The new cones sit
in the rows that the old ones free, next to their lane's loop engine, and
take about 0.3% more cells than release 1.0 (run record Release 1.1).

Three-lane derivative
---------------------

The derivative ``moresca_trk3`` is release 1.1's RTL with three lanes, the
plan's lane count, as a block of its own beside the two-lane one. Its top
is a wrapper around ``moresca_trk`` with ``NUM_LANES`` = 3, so every
instance path starts with ``u_trk``, and its sign-off settings name the
crossings under that prefix. It has one outline and no shrunk revision.
Grid, clocking, scan and hold margins are those of the two-lane block, so
the sections above hold for it with three lane columns.

.. list-table:: Cells of the three-lane RTL, from ``make synth DESIGN=moresca_trk3``
   :header-rows: 1

   * - Part
     - Cells
     - Flip-flops
     - Area (µm²)
   * - Lane 0
     - 17,885
     - 2,645
     - 271,116
   * - Lane 1
     - 17,875
     - 2,645
     - 270,887
   * - Lane 2
     - 17,939
     - 2,645
     - 271,181
   * - Shared units
     - 7,528
     - 2,512
     - 169,058
   * - Total
     - 61,227
     - 10,447
     - 982,242

This is 2.0% more than the three-lane count of the first synthesis
(60,027), and the shared units are within 7 cells of it. The lanes grew
by about 400 cells each: 260 of them came with the RTL changes up to the
freeze, which the two-lane lanes show as well (17,755 against 17,495),
and about 40 with release 1.1's change of the loop engine. The outline is
therefore set from this count.

.. list-table:: Main sizes of the three-lane outline
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - Standard-cell area
     - scan netlist of the three-lane RTL
     - 1,134,281 µm²
   * - Macro area
     - 6 x 416.64 x 191.34 + 3 x 236.80 x 191.34 + 2 x 784.48 x 118.78 µm²
     - 800,608 µm²
   * - Core area
     - (1,134,281 + 800,608) / 0.48
     - 4.031 mm²
   * - Core outline
     - 266 rows of 3.78 µm at about 4:1
     - 4,008.96 x 1,005.48 µm (3.99:1)
   * - Die
     - core with 4.80 µm and 7.56 µm margins
     - 4,018.56 x 1,020.60 µm
   * - Lane column
     - 4,008.96 / 3
     - 1,336.3 µm
   * - Band between the strips
     - 1,005.48 - 2 x 231.34
     - 542.8 µm
   * - North strip
     - 6 x 416.64 + 2 x 10.08 + 370.56 µm centre gap
     - 2,890 µm of 4,009
   * - South strip
     - 2 x 784.48 + 3 x 236.80 µm
     - 2,279 µm of 4,009
   * - Placement density
     - 39.4% of the free rows at placement, plus about 4 points of repair
       and clock tree
     - 0.45

``scripts/utilization.py --outline --shrunk 0`` derives the outline from
the three-lane scan netlist, and the settings are in ``flow/moresca_trk3.mk``,
which includes the two-lane settings for everything else.

The regions follow the data flow as for two lanes. Lane 0's ring pair
sits above the middle of the west column and lane 2's above the east
column. Lane 1 is the middle lane, so its two ring SRAMs stand on either
side of the 370 µm sample gap at the die centre, above its own column. In
the south strip the seed queue is at the west end below dispatch and the
record queue at the centre, with the estimate pins in the gap west of it.
Each symbol SRAM lies under its own column; lane 1's is moved east of the
record queue, still inside column 1. The router's spine has a register
stage at each of the two column boundaries. APB, clock, reset and test
pins are at the east end.

The tree gave lane 1's symbol SRAM, which stands apart from its column's
registers, a leaf buffer of its own, so its clock arrived 10 ps after the
earliest of its registers at the slow corner of the routed layout. The
flow now raises such a clock one tree level (section SRAM timing above),
which puts it 0.13 to 0.21 ns ahead of its registers.

The 10,447 flip-flops give 15 scan chains of 691 or 692 on ``clk`` and one
of 74 on ``pclk``, so a load takes about 27.7 µs at 25 MHz. The stitching
holds back a synchronizer's run of registers when it would take a chain
past its share, which keeps the chains of a clock within one flip-flop of
each other.

The placement density is set from the utilization. In the free rows
between the halos the cells take 39.4% at global placement and about 42%
after repair and the clock tree. With the two-lane block's density of 0.60
the placer packs the middle of the band to 55 to 60% and leaves the two
ends nearly empty (3% and 14% in the two west 200 µm bins and 7% in the
east one of a trial placement), away from the pins of dispatch and the
APB block. At 0.45 the band holds 39 to 46% in every whole 200 µm bin
after routing, and each lane keeps 95% or more of its cell area in its
own column. The run record Three-lane
derivative gives the trial placements and the slack of each clock.

Low-power revision
------------------

Release 2.0 brings the two-lane block from 55.70 mW (revision A) and
56.64 mW (revision B) to at most 50.0 mW at the sustained workload, as a
drop-in for release 1.1 in both outlines. The function is release 1.1's,
and the RTL is its patched copy, unchanged. The levels are
``moresca_trk_lp`` and ``moresca_trk_lp_shrink`` (flow variants ``lp`` and
``lp_shrink``), and the cell stays ``moresca_trk``.

The breakdown of release 1.1's power (run record Low-power revision) puts
61% in the flip-flops and 24% in the clock tree. About 5,200 of the 6,949
flip-flops change in fewer than 1% of cycles, and each costs about 4.8 µW
of clock-pin power and 1.3 µW of leaf buffers. The SRAMs take 3.0 mW, and
each wrapper enables its macro on exactly the cycles that read or write
it, so they are left alone.

Synthesis infers a clock gate (``sg13g2_slgcp_1``) for each bank of 4 to
8 register bits that share a load enable. Three groups stay on their
clock, and ``flow/ungated_registers.tcl`` finds them on release 1.1's
netlist with the clock check's own procedures:

.. list-table::
   :header-rows: 1

   * - Group
     - Registers
     - Reason
   * - Beside an SRAM (within four cells of its pins)
     - 1,264
     - a gate would move them against the SRAM's clock, which must lead
       them by 0 to 0.5 ns
   * - At a data port (within 16 cells)
     - 212
     - the chip times the ports against their arrival
   * - Behind a lane gate
     - 1,972
     - a second gate behind the lane gate makes the longest branch of the
       tree, and every other branch is padded to it

A trial that also gated the registers behind the lane gates read 36.8 mW,
but it moved the port registers' insertion by +0.26 ns (slow) in revision
A, far outside the chip's 50 ps. Without those gates the tree keeps
release 1.1's depth, and 362 gates cover 2,654 bits. To time the resets
as the gating needs, synthesis reads
``constraints/moresca_trk_lp_synthesis.sdc`` beside the functional
constraints. Layout and sign-off use the released constraints unchanged.

Each gate's test enable is ``scan_en``, so every flip-flop shifts. The
scan swap of the floorplan stage moves it there from the tie that
synthesis gives. The 16
chains keep their clock domains, 15 of 456 or 457 on ``clk`` and one of
74 on ``pclk``.

The outline, rows, pins and macros are release 1.1's. The smaller netlist
fills it to 47.0% (revision A) and 53.8% (revision B) by the plan's
definition, against 48% and 55% at the freeze, and no cell is added. The
placement density follows the free rows' fill, 0.45 in revision A and 0.50
in revision B, so the band holds 37 to 46% (A) and 43 to 52% (B) in every
200 µm bin after routing.

The chip's tree is balanced against release 1.1's insertion. After the
tree is built, a clock whose port registers arrive more than half a buffer
early gets root buffers, which move every register alike
(``CLOCK_INSERTION`` in ``flow/moresca_trk_lp.mk``). Revision A's ``pclk``
takes two. ``make clocks`` compares the mean arrival at the port
registers with release 1.1's at both corners and fails outside 50 ps.

A group of spare cells sits on each of 32 points, 16 across the logic band
and two rows high. Each group has an inverter, NAND2, NOR2, AND2, OR2, XOR2,
MUX2 and buffer, their inputs on a tie-low cell, and a scan flip-flop on
``clk`` whose data, scan and enable pins are tied low and its reset high.
The 352 cells are about 1% of the netlist. The gates and ties are
``dont_touch``, and the flip-flops are left to the tree builder, so each
already has a clock. The integration notes list the groups.

Metal-only change (release 2.1)
-------------------------------

Release 2.1 is the first change made in metal alone. It adds the ``held``
bit (bit 24) to each lane's ``LANE_STATUS`` and raises the ``ID`` version
to 0x02, as the interface specification describes under Held flag
(release 2.1). The change is made on release 2.0's routed database of each
outline with its spare cells, so the cells and their places, the clock
tree, the ports, pins, pin order and outline, and Via3 with every mask
above it stay as release 2.0 has them. Only Metal1, Via1, Metal2, Via2 and
Metal3 change. The levels are ``moresca_trk_lp_eco`` and
``moresca_trk_lp_shrink_eco`` (flow variants ``lp_eco`` and
``lp_shrink_eco``), both under release 2.0's limits, so every target and
the 50.0 mW goal hold unchanged.

The new RTL is a patch on a copy of release 1.1's sources
(``eco/held_status_rtl.patch``, ``make held-sources``). Each lane's flag is
a flip-flop on ``clk``, reset by the lane's core reset, beside the lane in
the layout. Its next state is ``hold | (held & ~read)``. ``hold`` is the
CORDIC's start with a zero prompt, taken in the lane without the spine
stages. ``read`` is the core's capture of a read of that lane's
``LANE_STATUS`` (``access`` and not the write flag, on the lane's status
decode), made at the core registers and sent west. The flag reaches the
read capture of bit 24 on a direct wire, where two multiplexers select it
on each lane's decode. The ``ID`` answer's bits 8 and 9 are changed in the
``pclk`` logic of ``prdata``, a multiplexer to the tie-low net clearing bit
8 and an OR gate setting bit 9 on the answer's node. Synthesis of this RTL
serves the sign-off's comparisons.

``make metal-eco`` performs the change in these steps:

.. list-table::
   :header-rows: 1

   * - Step
     - What it does
   * - Tap nodes (``scripts/eco_nodes.py``)
     - Finds the nets of the hold condition, the access, the write flag,
       each lane's status decode and the ``ID`` answer in release 2.0's
       routed netlist by their function, in bit-parallel simulation of
       2,048 patterns in which each query's sources take the queried
       value, and each source alone the other value, in shares of the
       patterns. Partial decodes therefore differ from the query.
   * - Mapping (``scripts/eco_held_map.py``)
     - Chooses each spare cell by query of the database, every tap at the
       nearest pin of a net with room for one more load (Liberty's fanout
       limit of 8), preferring nets without Via3 or higher shapes, and
       writes the edits as a readable Tcl list.
   * - Edits (``flow/eco_metal.tcl``)
     - Moves the pins in the database and writes a DEF.
   * - Cut-back (``scripts/eco_wires.py prune``)
     - Cuts the branch of each moved pin back to the nearest junction or
       kept pin, or to a Via3, whose wire then stays as a stub. It then
       chooses each branch's tap on its net's kept wire, the Metal2 or
       Metal3 piece of at least 1 µm nearest to the new pins, or the end
       of a stub.
   * - Branches (``flow/eco_branches.tcl``)
     - In a scratch session every net that does not change is held as
       special wiring, ``clk`` and ``pclk`` with all their tree levels
       included. A net that gains a branch holds its own wire the same way
       and keeps only its new pins and a pin on its tap, and the router
       routes the branches on Metal1 to Metal3. The tie nets of the used
       spare groups stay routed and may give way.
   * - Splice (``scripts/eco_wires.py splice``)
     - Adds each branch to its net's kept wire, drops the pieces that
       double the kept wire, and fails on any shape of Via3 or above that
       is added or moved.
   * - Check (``flow/eco_final.tcl``)
     - Counts the routing violations of the whole layout, which must be
       none, and saves the database for the flow's last stages, which
       write the final views and the GDS.
   * - Chain report (``scripts/chain_report.py``)
     - Traces the 16 chains from the ECO'd DEF, so that the scan shift and
       the floorplan check read the spliced chains.

Each lane's flip-flop is the spare in that lane's column beside a
flip-flop of a chain of 456 on ``clk``. It is spliced there, so two
chains reach 457 and all 15 stay within one of each other. Every pin of
it moves: D to the next-state logic, scan data to the chain neighbour's
output, scan enable to ``scan_en`` and reset to the lane's reset tree,
and its output to the next flip-flop of the chain, the keep gate and the
read path. The wires of about 2.7 mm from the core registers to lane 0
and back get a spare buffer every 450 µm. ``eco/held_status_avoid.txt``
lists the cells that the mapping leaves out, with the reason.

These own checks run on each ECO'd layout beside its sign-off run:
``make clocks`` against release 1.1's insertion, ``make scan-shift`` with
the ECO's chain report, ``make check-floorplan`` in drop-in mode on the
ECO'd DEF, the four-state check, ``make bench-netlist`` with the held-flag
cases on the routed netlist, and ``make metal-slack`` at the new endpoints.


Faster speed grade (release 3.0)
--------------------------------

Release 3.0 runs the two-lane block's core clock at 36 times the chip
rate, 138.24 MHz (7.233 ns, rounded down), for a gateway that tracks 12.5%
more chips per second in each lane. The function is release 2.1's (the
held flag, ``ID`` 0x4D54_0202), and the RTL is release 2.1's patched copy,
unchanged (``make held-sources``). The levels are ``moresca_trk_fast`` and
``moresca_trk_fast_shrink`` (flow variants ``fast`` and ``fast_shrink``),
the cell stays ``moresca_trk``, and each is a drop-in footprint for
release 2.1 of the same outline: die, core, pins and pin order are
release 2.1's, and macros, placement, tree, buffering and routing are new.
Synthesis, with release 2.0's gating scope, runs at the new period.

``pclk`` stays at 20 ns and scan shift at 40 ns. The port budgets are the
specification's (3.7, 3.3, 4.1 and 8 ns), since the neighbours' delays do
not shrink with the period. The chip's tree is balanced against release
1.1's insertion, which this block may miss by 50 ps, so
``constraints/moresca_trk_fast_func.sdc`` widens every core-clock budget by
50 ps for setup and for hold. After the setup uncertainty a sample path has
3.23 ns, a descriptor or symbol path 3.63 ns and an estimate path 2.83 ns
inside the block. The resets and scan controls are bounded by the new
period. Crossings keep their 8.0 ns bound, since the core loads crossing
data two ``clk`` edges after the synchronized request, about 14.5 ns after
launch.

The SRAM read path binds. The 512x32 macro's data comes 6.85 ns after its
clock at the slow corner with the 5% derate, against 6.98 ns of period
less uncertainty, so each SRAM's clock leads its read-capture registers by
0.3 to 0.8 ns at the slow corner. At the fast corner the lead is about
0.2 ns, and the macro's clock-to-output leaves the capture registers 1.4
to 2.1 ns of hold slack. The lead is set in three places:

.. list-table::
   :header-rows: 1

   * - Place
     - Setting
   * - Tree (``flow/cts_post.tcl``)
     - An SRAM clock whose latest capture register trails it by less than
       0.45 ns moves up one tree level at a time, one that leads by more
       than 0.70 ns gets delay buffers, and no delay buffer takes the
       earliest capture register under 0.45 ns
   * - ``make clocks``
     - Fails a lead outside 0.3 to 0.8 ns at the slow corner, or outside 0
       to 0.8 ns at the fast corner, over the capture registers alone
   * - Placement (``flow/capture_place.tcl``)
     - Keeps every capture register within 60 µm of its data pin
       (Manhattan, cell centre to pin centre), which ``make clocks`` also
       checks

Once the tree is built, each capture register farther than 50 µm from its
data pin moves in front of the pin, into the first three rows outside the
40 µm halo, and those rows along the pins become a fence for the SRAM's
capture registers. Moved registers that lie over 100 µm from their old
leaf buffer get a buffer of their own for each run of up to eight, fed from
the leaf's input. Moved before the tree, the registers made it one or two
levels deeper (11 or 12 instead of 10) and its insertion 0.1 to 0.3 ns later.

The SRAM inputs come from the lane control's ring-read registers and from
``smp_data`` through the write bypass, and get the period less the lead.
Read at the new clock with the lead in, the address, data and enables keep
1.5 to 4.2 ns of setup slack, so no register is added beside a macro and
the read latency is unchanged.

The tree builder's insertion moves by 0.1 to 0.2 ns from one placement to
the next, and the placement estimate reads the tree 0.17 to 0.26 ns later
than extraction, so the tree stage cannot hold a late tree to release
1.1's insertion. A stage after routing (``flow/insertion_eco.tcl``)
measures the port registers' mean arrival with the layout's own
extraction at the slow corner and, while they are more than 25 ps late,
takes the trunk's buffers to ``sg13g2_buf_16`` level by level from the
root. A level that would leave them farther early than they were late is
put back. The resized buffers are legalized with every other cell
locked, their nets are routed again, and the flow writes its final
views. An early clock still gets root buffers at the tree stage, as in
release 2.0.

The datapath meets 7.233 ns with synthesis at the new clock and the
flow's repair, so the RTL is release 2.1's. The turnaround stays 28
cycles and the sub-block period 156.68 cycles, against bounds of 31 and
160 in the bench's terms. The outlines, regions, macro places and spare
groups are release 2.1's, and the placement density stays at 0.45 (A)
and 0.50 (B), since the netlist is 0.5% larger than release 2.0's. Scan
keeps 16 chains by clock domain at 25 MHz.

Compact derivative (release 4.0)
--------------------------------

Release 4.0 is the two-lane block for a smaller gateway chip: release
2.1's function and register interface (the held flag, ``ID`` 0x4D54_0202)
at 122.88 MHz, with each lane's 2,048-sample ring in one 512x64 SRAM
instead of two 512x32 SRAMs, in an outline of its own. The level is
``moresca_trk_compact`` (flow variant ``compact``), and the cell stays
``moresca_trk`` with release 2.1's ports. It is not a drop-in for the
earlier releases: the outline and the pin places are new, and only the
edges, the order along each edge and the layers are release 2.1's.

Ring
~~~~

Word m of the ring SRAM holds samples 4m to 4m+3, so a sample beat is one
word and the ring keeps 512 words with a 9-bit wrap. A lane that streams
reads one word in four cycles, at the slot of the first sample that it
needs from it, and the 64-bit read data is registered at the macro's pins.
The macro drives its outputs only on a read, so the capture register holds
the word until its four samples are used. A sub-block that starts at place
p of a word reads at t and t + 4 - p, which for p = 3 is two reads in a
row. Reads take priority. A beat waits in a queue of four beats and is
written in any cycle without a read, so up to three beats in four cycles go
in while the lane streams, as with two macros. The fill count, release and
ready rules are release 2.1's.

The read pipeline keeps its stages, so the period stays 157 cycles. The
word that holds the last sample is read q cycles before that sample's
slot, so the turnaround by the specification's definition is 28 + q
cycles, at most 31. The new ring (``rtl/compact/trk_ring.v``), its wrapper
(``rtl/compact/trk_sram_512x64.v``) and the lane control with its read
cadence (``rtl/compact/trk_lane_control.v``) keep the module names and
ports of release 2.1's, so ``trk_lane`` and every other source are release
2.1's patched copy, and the design description of this level chooses the
three files. One 512x64 read costs 55.88 against 58.34 for two 512x32
reads in the slow corner's tables, which would save about 0.1 mW, and no
credit is taken for it. The sign-off power run, at the typical corner,
measures 39.5 pJ for a wide access against 17 pJ for a narrow one, so the
SRAMs take 3.51 mW against release 2.1's 3.00 mW (run record Compact
derivative).

Outline
~~~~~~~

Synthesis of this level with release 2.0's gating scope gives 36,467
cells. The scan netlist's standard cells take 721,999 µm² and the six
macros 577,184 µm², so 60% utilization by the plan's definition needs a
core of 2,165,305 µm². ``scripts/utilization.py --outline --target 60
--shrunk 0`` picks 195 rows of 3.78 µm (737.10 µm) and a width of
2,937.60 µm, 3.99:1. With the margins of 4.80 µm and 7.56 µm the die is
2,947.20 x 752.22 µm, 2,216,943 µm², 22.8% below release 2.1's revision A
(2,871,152 µm²) and under the bound of 2,296,900 µm², which would allow
down to 58.1% at 4:1. The settings are in ``flow/moresca_trk_compact.mk``.

.. list-table:: Compact derivative outline
   :header-rows: 1

   * - Item
     - Figure
   * - Cells of the scan netlist
     - 721,999 µm²
   * - Macros (two 512x64, two 512x16, two 256x64)
     - 577,184 µm²
   * - Core
     - 2,937.60 x 737.10 µm, 195 rows
   * - Die
     - 2,947.20 x 752.22 µm, 2,216,943 µm²
   * - North strip
     - 1,568.96 µm of macros, 685 µm gap at the centre
   * - South strip
     - 2,042.56 µm of macros, 69.5% of the edge
   * - Band between the strips and their halos
     - 274.42 µm

Floorplan
~~~~~~~~~

The regions are the two-lane block's. Each lane's ring SRAM sits above the
middle of its column in the north strip (R0, pins south), lane 0 at
346.56 µm and lane 1 at 1,815.84 µm, which leaves 685 µm in the centre for
the sample pins and the router. In the south strip (MX, pins north) the
seed queue is at the west end under dispatch and the record queue at the
die centre. Lane 1's symbol SRAM is under the middle of its column. Lane
0's is in the 292 µm gap between the two queues, because the seed queue
takes the west end of its column. The only gap left that the 67 estimate
pins fit in is the 224 µm east of the record queue, so they lie there
(``ESTIMATE_PIN_SIDE`` in the settings), at 1.92 µm pitch. West and east
pins are centred on the band, 76 and 123 of them, at 1.68 µm pitch.
``flow/layout_plan.tcl`` finds the ring macros by master, one or two a
lane, so the earlier releases keep their places.

The scan netlist fills about 54% of the free rows, and repair and the tree
bring it to about 63%, so the placement density is 0.62. Each lane keeps
its cells in its own column.

Clocks and power
~~~~~~~~~~~~~~~~

The clocks, modes and port budgets are release 2.0's, and so are the
constraints (``constraints/moresca_trk_func.sdc``). The insertion is this
level's own and is published in the integration notes. Each SRAM's clock
leads its registers by 0 to 0.5 ns at the slow corner, with the tree's
adjustment of release 2.0, and the read-capture registers move in front of
their data pins after the tree (64 a ring macro), as in release 3.0. A run
of moved capture registers on a clock buffer of its own arrives about
0.3 ns after the other registers of its SRAM, so the adjustment adds no
delay buffer that would take the earliest register's lead under 0.1 ns
(``SRAM_LEAD_FLOOR``).

Sign-off reads the wires at its maximum RC corner, 1.12 times the nominal
capacitance of the layout's own extraction, against which the flow
repairs. A stage after routing (``flow/electrical_eco.tcl``) therefore
checks the routed layout's extraction against the library's default slew
and load limits less 15% and puts a ``sg13g2_buf_4`` beside each weak
driver over them, then legalizes and routes only those nets again.

Gating follows release 2.0's scope. Release 2.0's ungated list was drawn
from release 1.1's netlist and cannot name the new ring's registers, so
``flow/ungated_registers.tcl`` draws this level's list from an ungated
synthesis of its own RTL (``build/compact/ungated``): the ring's write
queue, write address, head and count, and read-data registers, every other
register within four cells of an SRAM pin, the port registers and the
registers behind the lane gates, 261 words. ``make ring-gates`` lists the
inferred gates whose registers reach a ring SRAM's pins within four cells,
and the list must be empty.

The power grid is release 2.0's, with TopMetal1 straps at 75.6 µm. The
sustained workload may draw up to 50.0 mW in 2.22 mm², 22.5 mW/mm², against
14.7 mW/mm² for release 2.1's revision A at 42.22 mW. The current a strap
carries scales with that density at a fixed pitch, so the static drop of
about 0.07% in releases 2.0 to 3.0 becomes about 0.11%, far inside the
2.5%. A denser strap pitch would add via stacks from the rails in the
band, where the router's channels are narrowest, so the pitch stays.

Spare cells follow release 2.0: 16 columns by 2 rows of groups over the
band. Scan keeps 16 chains by clock domain at 25 MHz.
