Moresca-TRK integration notes
=============================

Moresca-TRK is a hard block of the gateway demodulator. You place it with
its north edge facing the chip-window memory controller and its south edge
facing the interference canceller. The descriptor and symbol sources
connect on the west edge, and APB, clocks, resets and test on the east
edge. The behaviour at the ports is given in the interface specification,
and the structure and budgets behind it in the design plan.

Outlines
--------

The block comes in two outlines that share one netlist and one cell name,
``moresca_trk``, so the chip netlist is the same for either.

.. list-table::
   :header-rows: 1

   * - Revision
     - Core (estimate)
     - Utilization
     - Aspect ratio
     - Neighbour to the south
   * - A
     - about 3,600 x 900 µm
     - 48%
     - 4:1
     - the current canceller
   * - B
     - about 3,600 x 779 µm
     - 55%
     - 4.6:1
     - the canceller's next revision, which takes a full-length strip off
       the block's south edge

The sizes are the plan's estimates. The outline is set from the first
synthesis and frozen at RTL freeze, and the LEF views give the final
figures. Revision B is revision A less a strip of h along the south edge,
where h is a multiple of 30.24 µm (120.96 µm for the estimate).

In the chip's frame revision B keeps the north edge of revision A. Each LEF
view has its origin at the block's south-west corner, so when you swap
revision B in, place its origin h further north than revision A's. Then:

- the north pins are unchanged,
- the west and east pins are unchanged in position, layer and size,
- the south pins move north with the edge by h and keep their order and x
  positions.

The hand-off's pin-identity check compares the two revisions in this frame.
It fails on any difference in the north, west and east pins, and on a kept
pin that is off its routing track in either revision.

Pins
----

Signal pins are on Metal4 on the north and south edges, and on Metal3 on
the west and east edges. The west and east pins lie within the part of the
edge that revision B keeps, between the two strips of SRAMs. The exact pin
positions come from the flow's pin placement script and will be listed here
once the block is placed. The counts are for three lanes, and each ready
bus is L bits wide.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer
     - Position
   * - North
     - ``smp_valid``, ``smp_ready[2:0]``, ``smp_first``, ``smp_lane[1:0]``,
       ``smp_data[63:0]``
     - 71
     - Metal4
     - centre, in the gap between the ring SRAMs
   * - South
     - ``est_valid``, ``est_ready``, ``est_last``, ``est_data[63:0]``
     - 67
     - Metal4
     - near the centre, beside the record queue
   * - West
     - ``dsc_valid``, ``dsc_ready[2:0]``, ``dsc_last``, ``dsc_lane[1:0]``,
       ``dsc_data[31:0]``, ``sym_valid``, ``sym_ready[2:0]``,
       ``sym_first``, ``sym_lane[1:0]``, ``sym_data[31:0]``
     - 78
     - Metal3
     - kept band
   * - East
     - ``paddr[11:0]``, ``psel``, ``penable``, ``pwrite``,
       ``pwdata[31:0]``, ``pstrb[3:0]``, ``prdata[31:0]``, ``pready``,
       ``pslverr``
     - 85
     - Metal3
     - kept band
   * - East
     - ``clk``, ``rst_n``, ``pclk``, ``presetn``
     - 4
     - Metal3
     - kept band
   * - East
     - ``test_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 34
     - Metal3
     - kept band
   * - Over the core
     - ``VDD``, ``VSS``
     - straps
     - TopMetal1
     - full height

Inside its outline the block routes signals on Metal1 to Metal5 and its
supply on Metal5 and TopMetal1. Over the block, the chip can route on
TopMetal2 only.

Every output comes from a register, and every input goes to a register near
its pin. Your logic and wiring outside the block may take the outside share
of each interface, in both directions, given in the design plan, section
Port budgets. On the lane-tagged ports ready leaves the block late in the
cycle, so a sender chooses its beat from the previous cycle's ready bits,
as the interface specification describes in section Lane-tagged ports.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Function
     - Rate
   * - ``clk``
     - core clock
     - 122.88 MHz (8.138 ns)
   * - ``pclk``
     - APB clock, asynchronous to ``clk``
     - 50 MHz (20 ns)
   * - ``rst_n``
     - core reset, active low
     - asynchronous
   * - ``presetn``
     - APB reset, active low
     - asynchronous

Both clocks enter on the east edge, and the block's clock trees start at
those pins. The Liberty views give the insertion delay of each clock to the
port registers, which lie within 300 ps of their mean arrival.

Each reset is asserted asynchronously and released inside the block
through a synchronizer, two cycles of its own clock after the pin rises.
You can assert either reset alone. A core reset clears the lanes, the
queues, the counters and the loop gains, holds all ready bits and
``est_valid`` low, and makes the APB block end accesses that need the core
with ``pslverr``. The sample and symbol sources must then restart at a
header. An APB reset clears the APB block only, and the lanes go on
tracking with their loaded gains. The interface specification gives the
full behaviour in sections Resets and Concurrent requests.

Test
----

The block has full scan with 16 chains, which shift at 25 MHz (40 ns) on
both clocks. Hold ``test_mode`` high throughout scan test and low in
functional mode. ``test_mode`` bypasses the reset synchronizers, so
``rst_n`` and ``presetn`` reach the registers directly. ``scan_en`` high
selects shift and forces the lane clock gates on. Chain k runs from
``scan_in[k]`` to ``scan_out[k]`` and holds registers of one clock only.
The chains are stitched during layout, so their order and lengths (about
470 flip-flops each) are known from the routed netlist.

Power
-----

``VDD`` and ``VSS`` are TopMetal1 straps over the full height of the block.
TopMetal2 belongs to the chip. Your TopMetal2 straps cross the block's
straps and feed the block where they cross. The block keeps its static drop
within 2.5% of the supply on each rail when the crossings are about 100 µm
apart along each strap, so keep your TopMetal2 pitch over the block at
100 µm or finer. Your grid's drop up to the crossings adds to the
block's, so budget it within the rest of the chip's limit. The SRAMs'
array supply is joined to ``VDD`` inside the block, and the block has no
other supply.

The pin-identity check covers signal pins. Compare the supply straps of the
two revisions in their LEF views.

Hand-off views
--------------

``make handoff`` builds both revisions and writes their views to
``build/handoff/moresca_trk/`` (revision A) and
``build/handoff/moresca_trk_shrink/`` (revision B). The views are build
products and are not kept in the repository.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Content
   * - Layout
     - ``moresca_trk.gds``
     - full layout with the SRAMs merged
   * - Abstract
     - ``moresca_trk.lef``
     - outline, pins and routing obstructions
   * - Timing
     - ``moresca_trk_slow.lib``, ``moresca_trk_typ.lib``,
       ``moresca_trk_fast.lib``
     - slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V,
       -40 C), one corner each
   * - Netlist
     - ``moresca_trk.v``
     - routed netlist with scan chains and clock tree
   * - Parasitics
     - ``moresca_trk_slow.spef``, ``moresca_trk_typ.spef``,
       ``moresca_trk_fast.spef``
     - extracted for each corner
   * - Constraints
     - ``moresca_trk_func.sdc``, ``moresca_trk_shift.sdc``
     - one for each mode
   * - Routed database
     - ``moresca_trk.def``
     - placed and routed design
   * - Pin placement
     - ``moresca_trk_pins.txt``
     - one line per pin with name, edge, layer and rectangle

``make handoff`` also writes ``build/handoff/pin_identity.txt``, the result
of the pin-identity check between the two revisions. The sign-off
configurations are ``signoff/moresca_trk.toml`` and
``signoff/moresca_trk_shrink.toml`` in the repository, and sign-off writes
its report for each to ``build/signoff/``.
