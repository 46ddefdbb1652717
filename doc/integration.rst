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
     - Die
     - Core
     - Utilization
     - Aspect ratio
     - Neighbour to the south
   * - A
     - 3,375.84 x 850.50 µm
     - 3,366.24 x 835.38 µm
     - 48.00%
     - 4.03:1
     - the current canceller
   * - B
     - 3,375.84 x 744.66 µm
     - 3,366.24 x 729.54 µm
     - 54.97%
     - 4.61:1
     - the canceller's next revision, which takes a full-length strip off
       the block's south edge

These are the built outlines, as ``make utilization`` and each revision's
sign-off run report them. Utilization is the standard-cell area of the
scan netlist plus the SRAM area over the core area, so the two revisions
compare directly. The LEF views have the same outlines.

Revision B is revision A less a strip of 105.84 µm (28 rows of 3.78 µm)
along the south edge. The horizontal tracks on Metal3 have a pitch of
0.42 µm from the die origin, nine to a row, so a strip of whole rows
leaves the west and east pins on their tracks in both revisions.

In the chip's frame revision B keeps the north edge of revision A. Each LEF
view has its origin at the block's south-west corner, so when you swap
revision B in, place its origin 105.84 µm further north than revision A's.
Then:

- the north pins are unchanged,
- the west and east pins are unchanged in position, layer and size,
- the south pins move north with the edge by 105.84 µm and keep their
  order and x positions.

The hand-off's pin-identity check compares the two revisions in this frame.
It fails on any difference in the north, west and east pins, and on a kept
pin that is off its routing track in either revision.

Pins
----

The block is built with two lanes, so every ready bus is 2 bits wide, and
it has 336 signal pins. Each signal pin is 0.28 µm wide and reaches 1.0 µm into the
block. The pins are on Metal4 at a pitch of 1.92 µm on the north and south
edges, and on Metal3 at a pitch of 1.68 µm on the west and east edges. The
west and east pins lie within the part of the edge that revision B keeps,
between the two strips of SRAMs. The table gives the range of pin centres
along each edge, from the block's south-west corner. The pin table of the
hand-off (``moresca_trk_pins.txt``) gives the rectangle of every pin.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer
     - Revision A (µm)
     - Revision B (µm)
   * - North
     - ``smp_ready[1:0]``, ``smp_valid``, ``smp_first``, ``smp_lane[1:0]``,
       ``smp_data[63:0]``
     - 70
     - Metal4
     - x 1,621.92 to 1,754.40
     - same
   * - South
     - ``est_ready``, ``est_valid``, ``est_last``, ``est_data[63:0]``
     - 67
     - Metal4
     - x 1,102.56 to 1,229.28
     - same
   * - West
     - ``sym_data[31:0]``, ``sym_lane[1:0]``, ``sym_first``,
       ``sym_valid``, ``sym_ready[1:0]``, ``dsc_ready[1:0]``,
       ``dsc_valid``, ``dsc_last``, ``dsc_lane[1:0]``, ``dsc_data[31:0]``
     - 76
     - Metal3
     - y 414.96 to 540.96
     - y 309.12 to 435.12
   * - East
     - ``scan_out[15:0]``, ``scan_in[15:0]``, ``scan_en``, ``test_mode``
     - 34
     - Metal3
     - y 525.00 to 580.44
     - y 419.16 to 474.60
   * - East
     - ``presetn``, ``pclk``, ``clk``, ``rst_n``
     - 4
     - Metal3
     - y 518.28 to 523.32
     - y 412.44 to 417.48
   * - East
     - ``paddr[11:0]``, ``psel``, ``penable``, ``pwrite``,
       ``pwdata[31:0]``, ``pstrb[3:0]``, ``prdata[31:0]``, ``pready``,
       ``pslverr``
     - 85
     - Metal3
     - y 375.48 to 516.60
     - y 269.64 to 410.76
   * - Over the core
     - ``VDD``, ``VSS``
     - 89 straps
     - TopMetal1
     - full height
     - full height

The pins of each row follow the order of the ports column, from west to
east on the north and south edges and from north to south on the west and
east edges, with buses from bit 0 up.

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
those pins. The insertion delays below are the mean arrival over each
clock's flip-flops, with the range in parentheses, as ``make clocks``
measures them on release 1.0's signed-off layouts without OCV derates.
They include the delay of the constraints' driving cell
(``sg13g2_buf_4``) into the pin.

.. list-table::
   :header-rows: 1

   * - Clock
     - Revision
     - Slow (ns)
     - Fast (ns)
   * - ``clk``
     - A
     - 1.683 (1.590 to 1.753)
     - 0.776 (0.745 to 0.788)
   * - ``clk``
     - B
     - 1.698 (1.641 to 1.747)
     - 0.751 (0.728 to 0.771)
   * - ``pclk``
     - A
     - 0.596 (0.591 to 0.601)
     - 0.264 (0.262 to 0.267)
   * - ``pclk``
     - B
     - 0.376 (0.372 to 0.380)
     - 0.158 (0.157 to 0.160)

The registers at the ports lie within 300 ps of their clock's mean
arrival. The timing views give each tree from the pin onward as a function
of the slew at the pin, so the delay of your own driver comes on top.

Each reset is asserted asynchronously and released inside the block
through a synchronizer, two cycles of its own clock after the pin rises.
You can assert either reset alone. A core reset clears the lanes, the
queues, the counters, the loop gains and ``COUPLING``, holds all ready
bits and ``est_valid`` low, and makes the APB block end accesses that
need the core with ``pslverr``. The sample and symbol sources must then
restart at a header. An APB reset clears the APB block only, and the
lanes go on tracking with their loaded gains. The interface specification
gives the full behaviour in sections Resets and Concurrent requests.

Test
----

The block has full scan with 16 chains, which shift at 25 MHz (40 ns) on
both clocks. Hold ``test_mode`` high throughout scan test and low in
functional mode. ``test_mode`` bypasses the reset synchronizers, so
``rst_n`` and ``presetn`` reach the registers directly. ``scan_en`` high
selects shift and forces the lane clock gates on. Chain k runs from
``scan_in[k]`` to ``scan_out[k]`` and holds registers of one clock only.
Chains 0 to 14 hold the 6,875 flip-flops on ``clk``, 458 or 459 each, and
chain 15 holds the 74 flip-flops on ``pclk``. The chains are stitched by
location during layout, so the two revisions have the same chain lengths
but a different order within each chain. Take the order from the routed
netlist of the revision that you use.

Power
-----

``VDD`` and ``VSS`` are TopMetal1 straps over the full height of the block,
2.2 µm wide and alternating every 37.8 µm from the first ``VDD`` strap at
x = 17.3 µm. TopMetal2 belongs to the chip. Your TopMetal2 straps cross the
block's straps and feed the block where they cross. The block keeps its static drop
within 2.5% of the supply on each rail when the crossings are about 100 µm
apart along each strap, so keep your TopMetal2 pitch over the block at
100 µm or finer. Your grid's drop up to the crossings adds to the
block's, so budget it within the rest of the chip's limit. The SRAMs'
array supply is joined to ``VDD`` inside the block, and the block has no
other supply.

The pin-identity check covers signal pins. The supply straps of the two
revisions have the same x positions, and you can compare them in the pin
tables or the LEF views.

Hand-off views
--------------

``make handoff`` writes the views of both revisions to
``build/handoff/moresca_trk/`` (revision A) and
``build/handoff/moresca_trk_shrink/`` (revision B). It reads the routed
results and the sign-off run of each revision as they are and never
rebuilds them, so run ``make signoff`` first (or ``make final`` and the
sign-off run for each ``VARIANT``). The views are build products and are
not kept in the repository. ``make release`` runs both in one go.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Content
     - Written by
   * - Layout
     - ``moresca_trk.gds``
     - full layout with the SRAMs merged
     - the flow's last stage, copied
   * - Abstract
     - ``moresca_trk.lef``
     - outline, pins with their antenna figures, and an obstruction over
       the whole outline on Metal1 to TopMetal1
     - the slow functional session
   * - Timing, functional
     - ``moresca_trk_func_slow.lib``, ``moresca_trk_func_typ.lib``,
       ``moresca_trk_func_fast.lib``
     - functional mode at slow (1.08 V, 125 C), typical (1.20 V, 25 C)
       and fast (1.32 V, -40 C)
     - one session a corner
   * - Timing, scan shift
     - ``moresca_trk_shift_slow.lib``, ``moresca_trk_shift_typ.lib``,
       ``moresca_trk_shift_fast.lib``
     - shift mode at the same corners, with ``test_mode`` and ``scan_en``
       high
     - one session a corner
   * - Netlist
     - ``moresca_trk.v``
     - routed netlist with scan chains and clock tree, without fill cells
       and antenna diodes
     - the slow functional session
   * - Parasitics
     - ``moresca_trk_slow.spef``, ``moresca_trk_typ.spef``,
       ``moresca_trk_fast.spef``
     - the sign-off extraction of the routed layout at each corner
     - the sign-off run, copied
   * - Constraints
     - ``moresca_trk_func_slow.sdc`` and the other five files, one for
       each mode and corner
     - plain SDC in which every port delay is a number
     - ``scripts/standalone_sdc.py``
   * - Routed design
     - ``moresca_trk.def``, ``moresca_trk.odb``
     - placed and routed design, as DEF and as an OpenROAD database
     - the flow's last stage; the database is read from the DEF by
       OpenROAD
   * - Pin placement
     - ``moresca_trk_pins.txt``
     - one line for each signal pin and each supply strap with name, edge,
       layer and rectangle in µm
     - the slow functional session

The views of release 1.0 were built by its release run from commit
7168b09 (run record Release 1.0).

Release 1.1
~~~~~~~~~~~

Release 1.1 changes how a lane treats a zero prompt, as the interface
specification describes in section Zero prompt (release 1.1). The change
was made as an ECO on the routed layout of each revision, which keeps the
outline, the pins and their order, the placement of every other cell and
the clock tree. Release 1.1 is therefore a drop-in replacement for release
1.0 in either outline: the LEF views and pin tables are the same, and only
the layout, netlist, parasitics, timing views and the numbers in the
stand-alone constraints change. ``make handoff`` writes release 1.1's
views to ``build/handoff/moresca_trk_eco/`` (revision A) and
``build/handoff/moresca_trk_shrink_eco/`` (revision B), in the same form
as release 1.0's, and checks the pin identity between them
(``build/handoff/pin_identity_eco.txt``).

Each timing view is written in a session that loads only its own corner's
libraries, because with several corners loaded the fast view would get the
slow clock-to-output. The SRAMs' fast libraries are characterized at
-55 C. The setup and hold arcs include the block's 5% OCV derates. The
delays and clock tree paths carry no derate, so your own derates apply to
them as to any cell. The cell area in the timing views is the area of the
die. The shift views let your scan test time the block at 25 MHz with the
chains selected. Use the functional views for every other purpose.

The layout tool writes its database in a newer schema than OpenROAD reads,
so the hand-off database is read by OpenROAD from the routed DEF and the
kit's LEF files. It has the same instances, nets and wiring as the DEF.

Constraints
~~~~~~~~~~~

The design's own constraints (``constraints/``) set each port budget
against the clock arrival at a register near the middle of the block's
spread, which a helper of the sign-off command finds on the routed layout.
Your tools have neither the helper nor that arrival, so the hand-off
constraints give each port delay as a number. Each input delay is its
budget plus the reference register's late arrival (``-max``) or early
arrival (``-min``), and each output delay is its budget less the early
arrival (``-max``) or the late arrival (``-min``). The arrivals differ by
about 0.8 ns between the slow and the fast corner and by a few ps between
the revisions, so each revision has one file for each mode and corner.
The head of each file names its reference registers and their arrivals.
Each exception keeps the comment that gives its reason.

Read each file with its corner's libraries and parasitics. The files set
the clocks as propagated, because they time the routed clock tree. An
output path in these files gets no credit for the clock path that it
shares with the reference register, so it can read up to about 60 ps
worse than in sign-off. The worst slack of each mode and corner is not on
such a path.

The hand-off checks this on every build. Each timing session reads the
stand-alone file without the helper (it fails if the helper's commands
exist), and ``build/handoff/moresca_trk*/slack_check.txt`` compares its
worst setup and hold slack with the sign-off run's. The hand-off fails
when a figure differs by more than 5 ps.

``make handoff`` also writes ``build/handoff/pin_identity.txt``, the result
of the pin-identity check between the two revisions, and fails when that
check fails. The log of each session is in ``build/handoff/logs/``. The
sign-off configurations are ``signoff/moresca_trk.toml`` and
``signoff/moresca_trk_shrink.toml`` in the repository, and sign-off writes
its report for each to ``build/signoff/``.

Three-lane derivative
---------------------

``moresca_trk3`` is a block of its own, with release 1.1's function and
three lanes, for a chip that needs about 38 times the chip rate instead of
26. Its cell name, views and outline differ from ``moresca_trk``, so it is
not a drop-in replacement for either revision. It has one outline.

.. list-table::
   :header-rows: 1

   * - Die
     - Core
     - Utilization
     - Aspect ratio
   * - 4,018.56 x 1,020.60 µm
     - 4,008.96 x 1,005.48 µm
     - 48.00%
     - 3.99:1

The ports are those of the two-lane block, except that ``smp_ready``,
``dsc_ready`` and ``sym_ready`` are 3 bits wide, so it has 339 signal
pins. They sit on the same edges, layers and pitches, every pin on its
track, in the order that the table under Pins gives. Tag 3 names the lane
that is not built. Clocks, resets, test and power are connected as for
the two-lane block.

.. list-table:: Pin centres of the derivative, from the south-west corner
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Range (µm)
   * - North (samples)
     - 71
     - Metal4
     - x 1,942.08 to 2,076.48
   * - South (estimates)
     - 67
     - Metal4
     - x 1,263.36 to 1,390.08
   * - West (symbols and descriptors)
     - 78
     - Metal3
     - y 445.62 to 574.98
   * - East (scan and test)
     - 34
     - Metal3
     - y 557.34 to 612.78
   * - East (clocks and resets)
     - 4
     - Metal3
     - y 550.62 to 555.66
   * - East (APB)
     - 85
     - Metal3
     - y 407.82 to 548.94

``make handoff`` writes its views to ``build/handoff/moresca_trk3/``, in
the form of the two-lane block's and with file names that begin with
``moresca_trk3``. The stand-alone constraints, the slack check, the
pin table and the database are made in the same way. The sign-off
configuration is ``signoff/moresca_trk3.toml``.

Low-power revision (release 2.0)
--------------------------------

Release 2.0 replaces release 1.1 in either outline. It has release 1.1's
function, cell name, ports, clocks, modes and port budgets, and the chip
sees the same die, pins and pin order: the pin tables of each revision
equal release 1.1's of the same outline, and revision B's kept edges equal
revision A's, as ``make lp-pin-identity`` checks
(``build/handoff/pin_identity_lp.txt``). Placement, clock tree and routing
are new, so take every view from the release 2.0 set. The block has
clock gates inside, each with ``scan_en`` as its test enable, so the scan
protocol is unchanged.

The tree is balanced against release 1.1's insertion. At the port
registers the mean arrival of each clock stays within 50 ps of release
1.1's at both corners (``make clocks``):

.. list-table:: Mean clock arrival at the port registers (ns), ``make clocks``
   :header-rows: 1

   * - Clock, corner
     - Release 1.1, A
     - Release 2.0, A
     - Release 1.1, B
     - Release 2.0, B
   * - ``clk``, slow
     - 1.681
     - 1.701
     - 1.688
     - 1.728
   * - ``clk``, fast
     - 0.776
     - 0.757
     - 0.747
     - 0.775
   * - ``pclk``, slow
     - 0.597
     - 0.550
     - 0.376
     - 0.336
   * - ``pclk``, fast
     - 0.264
     - 0.236
     - 0.158
     - 0.145

These means are taken over the registers at the data ports, with the
flow's extraction, so they differ by a few ps from the means over all
flip-flops given under Clocks.

The views are written by ``make handoff`` to
``build/handoff/moresca_trk_lp/`` (revision A) and
``build/handoff/moresca_trk_lp_shrink/`` (revision B), in the form of
release 1.1's, with file names that begin with ``moresca_trk``. Their
power at the sustained workload and their timing figures are:

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - Power, sustained workload (release 1.1)
     - 42.22 mW (55.71 mW)
     - 41.92 mW (56.65 mW)
   * - Setup slack, slow corner, functional
     - +0.886 ns
     - +1.007 ns
   * - Hold slack, fast corner, functional
     - +0.044 ns
     - +0.063 ns
   * - ``clk`` and ``pclk`` pin capacitance, slow view
     - 17.6 fF and 22.5 fF
     - 25.9 fF and 55.6 fF
   * - Area in the timing views (the die)
     - 2,871,151.92 µm²
     - 2,513,853.01 µm²

The slacks are those of the recorded sign-off runs (run record Low-power
revision). The hand-off's slack check put the stand-alone constraints
within 5 ps of them in all 12 mode, corner and check combinations of each
revision.

Spare cells
~~~~~~~~~~~

Each revision holds 32 groups of spare cells for a later metal-only
change, 16 across the logic band and two rows high. A group named
``spare_rR_cCC`` holds ``spare_rR_cCC_inv``, ``_nand2``, ``_nor2``,
``_and2``, ``_or2``, ``_xor2``, ``_mux2`` and ``_buf`` (drive 1), whose
inputs are on the net ``spare_rR_cCC_low`` of the tie cell
``spare_rR_cCC_tielo``, and the scan flip-flop ``spare_rR_cCC_flop``
(``sg13g2_sdfrbpq_1``) with its data, scan data and scan enable on that
net, its reset on ``spare_rR_cCC_high`` of ``spare_rR_cCC_tiehi``, and its
clock on ``clk`` through the tree. The outputs are open. The table gives
the lower-left corner of each group's cells in the routed layout. The
cells lie side by side in one or two rows from there. It was written by
``scripts/spare_cells.py`` from the routed DEFs of release 2.0's recorded
runs.

.. list-table::
   :header-rows: 1

   * - Group
     - Revision A, x and y (µm)
     - Revision B, x and y (µm)
   * - ``spare_r0_c00``
     - 107.52, 332.64
     - 112.32, 306.18
   * - ``spare_r0_c01``
     - 325.92, 332.64
     - 326.40, 302.40
   * - ``spare_r0_c02``
     - 536.64, 328.86
     - 527.52, 302.40
   * - ``spare_r0_c03``
     - 744.00, 332.64
     - 746.88, 302.40
   * - ``spare_r0_c04``
     - 955.68, 328.86
     - 952.32, 306.18
   * - ``spare_r0_c05``
     - 1162.08, 332.64
     - 1165.44, 302.40
   * - ``spare_r0_c06``
     - 1374.72, 328.86
     - 1377.60, 302.40
   * - ``spare_r0_c07``
     - 1582.08, 332.64
     - 1577.76, 302.40
   * - ``spare_r0_c08``
     - 1796.16, 328.86
     - 1793.28, 302.40
   * - ``spare_r0_c09``
     - 2009.28, 332.64
     - 2009.28, 306.18
   * - ``spare_r0_c10``
     - 2217.12, 328.86
     - 2210.40, 306.18
   * - ``spare_r0_c11``
     - 2425.44, 328.86
     - 2424.00, 306.18
   * - ``spare_r0_c12``
     - 2630.88, 328.86
     - 2636.64, 302.40
   * - ``spare_r0_c13``
     - 2844.96, 328.86
     - 2849.28, 302.40
   * - ``spare_r0_c14``
     - 3057.12, 328.86
     - 3059.04, 302.40
   * - ``spare_r0_c15``
     - 3274.08, 328.86
     - 3266.40, 306.18
   * - ``spare_r1_c00``
     - 112.80, 514.08
     - 110.88, 434.70
   * - ``spare_r1_c01``
     - 326.88, 514.08
     - 316.80, 430.92
   * - ``spare_r1_c02``
     - 534.72, 517.86
     - 529.92, 430.92
   * - ``spare_r1_c03``
     - 746.40, 517.86
     - 744.96, 438.48
   * - ``spare_r1_c04``
     - 954.24, 517.86
     - 957.60, 434.70
   * - ``spare_r1_c05``
     - 1164.00, 514.08
     - 1170.24, 434.70
   * - ``spare_r1_c06``
     - 1374.72, 517.86
     - 1372.32, 430.92
   * - ``spare_r1_c07``
     - 1585.92, 514.08
     - 1587.36, 434.70
   * - ``spare_r1_c08``
     - 1791.36, 517.86
     - 1798.08, 434.70
   * - ``spare_r1_c09``
     - 2009.76, 514.08
     - 2005.92, 434.70
   * - ``spare_r1_c10``
     - 2212.80, 517.86
     - 2220.00, 434.70
   * - ``spare_r1_c11``
     - 2430.24, 514.08
     - 2424.00, 434.70
   * - ``spare_r1_c12``
     - 2636.16, 517.86
     - 2637.60, 434.70
   * - ``spare_r1_c13``
     - 2849.28, 514.08
     - 2843.52, 434.70
   * - ``spare_r1_c14``
     - 3063.84, 514.08
     - 3058.08, 430.92
   * - ``spare_r1_c15``
     - 3266.88, 517.86
     - 3268.32, 434.70

Metal-only change (release 2.1)
-------------------------------

Release 2.1 replaces release 2.0 in either outline by a change in Metal1
to Metal3 alone. The chip sees three changes:

.. list-table::
   :header-rows: 1

   * - Change
     - What you see
   * - ``LANE_STATUS`` bit 24, ``held``
     - set when a sub-block of the lane took the previous angle for a zero
       prompt, cleared by the core's capture of a read of that register
       (interface specification, Held flag (release 2.1))
   * - ``ID`` version
     - 0x02, so ``ID`` reads 0x4D54_0202
   * - Masks
     - Metal1, Via1, Metal2, Via2 and Metal3 differ from release 2.0's
       GDS; the base layers and Via3 up are release 2.0's (table below)

Everything else is release 2.0's: cell name, ports, clocks, modes and port
budgets, die, pins and pin order, placement and the clock tree. The pin
tables equal release 2.0's and release 1.1's of the same outline, and
revision B's kept edges equal revision A's (``make metal-pin-identity``,
``build/handoff/pin_identity_lp_eco.txt``). Take the timing views,
extraction, netlist, DEF and GDS from the release 2.1 set, since the new
paths and the moved wires are in them.

.. list-table:: Masks against release 2.0's GDS, ``scripts/mask_diff.py``
   :header-rows: 1

   * - Layers
     - Revision A
     - Revision B
   * - Activ, GatPoly, Cont, pSD, nSD, NWell
     - same
     - same
   * - Metal1 to Metal3 with Via1 and Via2
     - differ (Metal2 559 µm², Metal3 1,870 µm² of changed area)
     - differ (Metal2 663 µm², Metal3 1,555 µm² of changed area)
   * - Via3 to TopMetal1
     - same
     - same

Each lane's flag adds one scan flip-flop to a chain of 456 on ``clk``, so
the chains hold 456 or 457 flip-flops as before. The scan protocol is
unchanged.

Of the 288 usable spare cells (the groups' 64 tie cells are not counted),
revision A uses 29 and revision B 27, so 259 and 261 remain for a later
change. The spare flip-flops of the other 30 groups are still free. The
used cells are no longer ``dont_touch``.

.. list-table:: Spare cells used by release 2.1, written by scripts/spare_usage.py
   :header-rows: 1

   * - Group
     - Used in revision A
     - Used in revision B
   * - ``spare_r0_c02``
     - and2, or2, flop
     - and2, or2, flop
   * - ``spare_r0_c03``
     - buf
     - none
   * - ``spare_r0_c04``
     - buf
     - buf
   * - ``spare_r0_c05``
     - buf
     - buf
   * - ``spare_r0_c06``
     - buf
     - buf
   * - ``spare_r0_c07``
     - buf
     - buf
   * - ``spare_r0_c08``
     - buf
     - buf
   * - ``spare_r0_c09``
     - buf
     - buf
   * - ``spare_r0_c10``
     - buf
     - buf
   * - ``spare_r0_c11``
     - buf
     - buf
   * - ``spare_r0_c12``
     - nor2, or2, buf, flop
     - buf
   * - ``spare_r0_c13``
     - and2, buf
     - buf
   * - ``spare_r0_c14``
     - or2, mux2, buf
     - nor2, and2, or2, mux2, flop
   * - ``spare_r0_c15``
     - nand2, or2, mux2
     - nand2, or2, mux2
   * - ``spare_r1_c04``
     - none
     - buf
   * - ``spare_r1_c13``
     - buf
     - buf
   * - ``spare_r1_c14``
     - buf
     - or2
   * - ``spare_r1_c15``
     - nand2, or2, mux2
     - nand2, or2, mux2

Speed grade (release 3.0)
-------------------------

Release 3.0 is a speed grade of release 2.1 for a core clock of
138.24 MHz. It has release 2.1's function (``ID`` reads 0x4D54_0202), cell
name, ports, modes and scan protocol, and the chip sees the same die, pins
and pin order: the pin tables of each outline equal release 2.1's and
release 1.1's, and revision B's kept edges equal revision A's (``make
fast-pin-identity``, ``build/handoff/pin_identity_fast.txt``). Placement,
clock tree and routing are new, so take every view from the release 3.0
set in ``build/handoff/moresca_trk_fast/`` (revision A) and
``build/handoff/moresca_trk_fast_shrink/`` (revision B).

.. list-table::
   :header-rows: 1

   * - Item
     - Release 3.0
   * - ``clk``
     - 7.233 ns (138.24 MHz), 0.25 ns setup and 50 ps hold uncertainty
   * - ``pclk``, scan shift
     - 20 ns, and 40 ns for both clocks in shift, as before
   * - Port budgets
     - the specification's 3.7 ns (samples), 3.3 ns (descriptors and
       symbols), 4.1 ns (estimates) and 8 ns (APB), from the block's mean
       clock arrival
   * - Insertion margin
     - the block meets every core-clock budget with 50 ps more, for setup
       and hold, so its ports hold when its insertion is up to 50 ps off
       the published one
   * - APB access
     - ends within 16 ``pclk`` cycles of the edge that ends its setup
       phase, as at 122.88 MHz

The published insertion is release 1.1's. The block's own, measured at
the port registers with the flow's extraction (``make clocks``), is:

.. list-table:: Mean clock arrival at the port registers (ns)
   :header-rows: 1

   * - Clock, corner
     - Release 1.1, A
     - Release 3.0, A
     - Release 1.1, B
     - Release 3.0, B
   * - ``clk``, slow
     - 1.681
     - 1.709
     - 1.688
     - 1.701
   * - ``clk``, fast
     - 0.776
     - 0.781
     - 0.747
     - 0.765
   * - ``pclk``, slow
     - 0.597
     - 0.567
     - 0.376
     - 0.353
   * - ``pclk``, fast
     - 0.264
     - 0.242
     - 0.158
     - 0.152

Each SRAM's clock leads its read-capture registers by 0.33 to 0.79 ns at
the slow corner and 0.17 to 0.33 ns at the fast corner, and the capture
registers lie within 59 µm of their data pins. The lead is inside the
block, so the chip sees nothing of it beyond the timing views.

Their power at the sustained workload and their timing figures are:

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - Power, sustained workload at 138.24 MHz (release 2.1 at 122.88 MHz)
     - 47.45 mW (42.22 mW)
     - 47.89 mW (41.93 mW)
   * - Setup slack, slow corner, functional
     - +0.293 ns
     - +0.173 ns
   * - Hold slack, fast corner, functional
     - +0.067 ns
     - +0.067 ns
   * - Worst port-path figure less the insertion change (``make
       port-insertion``)
     - +0.062 ns (west input hold)
     - +0.049 ns (west input hold)
   * - ``clk`` and ``pclk`` pin capacitance, slow view
     - 41.9 fF and 13.4 fF
     - 36.7 fF and 65.1 fF
   * - Area in the timing views (the die)
     - 2,871,151.92 µm²
     - 2,513,853.01 µm²

The slacks are those of the recorded sign-off runs (run record Speed
grade), and the hand-off's slack check put the stand-alone constraints
within 5 ps of them in all 12 mode, corner and check combinations of each
revision. The ``clk`` pin capacitance is that of the tree's first
buffer, an ``sg13g2_buf_16`` in both outlines. The power leaves 2.55 mW (A) and 2.11 mW (B) of the block's
50.0 mW budget.

Spare cells
~~~~~~~~~~~

Each outline holds the 32 spare groups of release 2.0, with the same
names, cells and ties, placed anew. The table gives the lower-left corner
of each group's cells in the routed layout. It was written by
``scripts/spare_cells.py`` from the routed DEFs of release 3.0's recorded
runs. All 288 usable spare cells are free.

.. list-table::
   :header-rows: 1

   * - Group
     - Revision A, x and y (µm)
     - Revision B, x and y (µm)
   * - ``spare_r0_c00``
     - 117.60, 328.86
     - 112.80, 302.40
   * - ``spare_r0_c01``
     - 319.20, 328.86
     - 323.04, 306.18
   * - ``spare_r0_c02``
     - 532.32, 328.86
     - 533.28, 306.18
   * - ``spare_r0_c03``
     - 743.04, 332.64
     - 752.64, 302.40
   * - ``spare_r0_c04``
     - 948.00, 328.86
     - 952.32, 302.40
   * - ``spare_r0_c05``
     - 1160.64, 332.64
     - 1165.92, 302.40
   * - ``spare_r0_c06``
     - 1376.64, 328.86
     - 1375.20, 302.40
   * - ``spare_r0_c07``
     - 1582.56, 332.64
     - 1585.92, 306.18
   * - ``spare_r0_c08``
     - 1793.28, 328.86
     - 1797.12, 306.18
   * - ``spare_r0_c09``
     - 2002.56, 328.86
     - 2001.12, 302.40
   * - ``spare_r0_c10``
     - 2214.24, 332.64
     - 2215.20, 306.18
   * - ``spare_r0_c11``
     - 2423.52, 328.86
     - 2419.68, 302.40
   * - ``spare_r0_c12``
     - 2641.44, 332.64
     - 2636.64, 302.40
   * - ``spare_r0_c13``
     - 2844.48, 328.86
     - 2848.32, 306.18
   * - ``spare_r0_c14``
     - 3059.52, 328.86
     - 3054.24, 302.40
   * - ``spare_r0_c15``
     - 3270.72, 328.86
     - 3264.96, 302.40
   * - ``spare_r1_c00``
     - 113.76, 514.08
     - 110.88, 434.70
   * - ``spare_r1_c01``
     - 326.88, 514.08
     - 323.52, 434.70
   * - ``spare_r1_c02``
     - 534.72, 514.08
     - 529.44, 434.70
   * - ``spare_r1_c03``
     - 745.92, 514.08
     - 741.12, 434.70
   * - ``spare_r1_c04``
     - 955.20, 514.08
     - 958.08, 434.70
   * - ``spare_r1_c05``
     - 1163.04, 514.08
     - 1172.16, 434.70
   * - ``spare_r1_c06``
     - 1375.20, 510.30
     - 1373.76, 438.48
   * - ``spare_r1_c07``
     - 1586.88, 514.08
     - 1583.52, 434.70
   * - ``spare_r1_c08``
     - 1799.04, 514.08
     - 1797.12, 434.70
   * - ``spare_r1_c09``
     - 2008.80, 514.08
     - 2008.80, 434.70
   * - ``spare_r1_c10``
     - 2221.44, 510.30
     - 2217.60, 434.70
   * - ``spare_r1_c11``
     - 2424.96, 514.08
     - 2429.28, 434.70
   * - ``spare_r1_c12``
     - 2637.60, 517.86
     - 2641.44, 434.70
   * - ``spare_r1_c13``
     - 2851.20, 514.08
     - 2846.88, 438.48
   * - ``spare_r1_c14``
     - 3062.88, 514.08
     - 3062.88, 434.70
   * - ``spare_r1_c15``
     - 3266.88, 514.08
     - 3266.40, 434.70

Compact derivative (release 4.0)
--------------------------------

Release 4.0 is a block of its own for a smaller gateway chip. It has
release 2.1's function (``ID`` reads 0x4D54_0202), cell name, ports,
clocks, modes, port budgets and scan protocol at 122.88 MHz, with each
lane's ring in one 512x64 SRAM, in an outline 22.8% smaller in area than
release 2.1's revision A. It is not a drop-in for the earlier releases: the
die and the pin places are new, so take every view from the release 4.0
set in ``build/handoff/moresca_trk_compact/``, with file names that begin
with ``moresca_trk``. The sign-off configuration is
``signoff/moresca_trk_compact.toml``.

The die is 2,947.20 x 752.22 µm (2,216,943 µm²) with the core at
(4.80, 7.56) µm, 2,937.60 x 737.10 µm. The pins keep release 2.1's edges,
layers, sizes and pitches and the order along each edge, every pin on its
track (``make compact-pin-order`` against release 2.1's revision A,
``build/handoff/pin_order_compact.txt``). The table gives the range of
pin centres along each edge, from the block's south-west corner. The
estimate pins lie east of the record queue, not west of it as in the
earlier releases.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer
     - Range (µm)
   * - North
     - samples, as under Pins
     - 70
     - Metal4
     - x 1,407.36 to 1,539.84
   * - South
     - estimates
     - 67
     - Metal4
     - x 1,914.72 to 2,041.44
   * - West
     - symbols and descriptors
     - 76
     - Metal3
     - y 312.90 to 438.90
   * - East
     - ``scan_out[15:0]``, ``scan_in[15:0]``, ``scan_en``, ``test_mode``
     - 34
     - Metal3
     - y 422.94 to 478.38
   * - East
     - ``presetn``, ``pclk``, ``clk``, ``rst_n``
     - 4
     - Metal3
     - y 416.64 to 421.26
   * - East
     - APB
     - 85
     - Metal3
     - y 273.42 to 414.54

The block's own insertion, measured at the port registers with the flow's
extraction (``make clocks``), is the one to balance the chip's tree
against:

.. list-table:: Mean clock arrival at the port registers (ns)
   :header-rows: 1

   * - Clock
     - Slow corner
     - Fast corner
   * - ``clk``
     - 1.764 (1.709 to 1.793)
     - 0.793 (0.765 to 0.810)
   * - ``pclk``
     - 0.383 (0.379 to 0.385)
     - 0.164 (0.162 to 0.165)

Each SRAM's clock leads its registers by 0.04 to 0.42 ns at the slow
corner and 0.03 to 0.18 ns at the fast corner, and the read-capture
registers lie within 59 µm of their data pins. The lead is inside the
block, so the chip sees nothing of it beyond the timing views.

Its power at the sustained workload and its timing figures are:

.. list-table::
   :header-rows: 1

   * - Figure
     - Compact derivative
   * - Power, sustained workload (release 2.1, A)
     - 41.58 mW (42.22 mW)
   * - Setup slack, slow corner, functional
     - +1.023 ns
   * - Hold slack, fast corner, functional
     - +0.084 ns
   * - ``clk`` and ``pclk`` pin capacitance, slow view
     - 26.8 fF and 64.6 fF
   * - Area in the timing views (the die)
     - 2,216,942.78 µm²

The slacks are those of the recorded sign-off run (run record Compact
derivative), and the hand-off's slack check put the stand-alone
constraints within 5 ps of them in all 12 mode, corner and check
combinations. The power leaves 8.42 mW of the block's 50.0 mW budget.
The supply straps are release 2.0's TopMetal1 straps at a pitch of
75.6 µm, fed as under Power. The static drop is 0.10% with feed points
100 µm apart along each strap.

Spare cells
~~~~~~~~~~~

The block holds the 32 spare groups of release 2.0, with the same names,
cells and ties (352 cells, 0.8% of the layout's cells), placed over this
outline's band. The table gives the lower-left corner of each group's
cells in the routed layout. It was written by ``scripts/spare_cells.py``
from the routed DEF of release 4.0's recorded run. All 288 usable spare
cells are free.

.. list-table::
   :header-rows: 1

   * - Group
     - Lower-left corner, x and y (µm)
   * - ``spare_r0_c00``
     - 102.72, 302.40
   * - ``spare_r0_c01``
     - 288.96, 302.40
   * - ``spare_r0_c02``
     - 467.52, 302.40
   * - ``spare_r0_c03``
     - 647.04, 302.40
   * - ``spare_r0_c04``
     - 835.20, 302.40
   * - ``spare_r0_c05``
     - 1016.16, 298.62
   * - ``spare_r0_c06``
     - 1204.80, 302.40
   * - ``spare_r0_c07``
     - 1382.88, 306.18
   * - ``spare_r0_c08``
     - 1567.68, 302.40
   * - ``spare_r0_c09``
     - 1758.24, 302.40
   * - ``spare_r0_c10``
     - 1935.36, 302.40
   * - ``spare_r0_c11``
     - 2120.16, 302.40
   * - ``spare_r0_c12``
     - 2299.68, 306.18
   * - ``spare_r0_c13``
     - 2485.92, 302.40
   * - ``spare_r0_c14``
     - 2667.36, 306.18
   * - ``spare_r0_c15``
     - 2853.60, 306.18
   * - ``spare_r1_c00``
     - 97.92, 442.26
   * - ``spare_r1_c01``
     - 283.68, 442.26
   * - ``spare_r1_c02``
     - 460.32, 442.26
   * - ``spare_r1_c03``
     - 646.08, 446.04
   * - ``spare_r1_c04``
     - 834.72, 442.26
   * - ``spare_r1_c05``
     - 1017.60, 442.26
   * - ``spare_r1_c06``
     - 1201.92, 446.04
   * - ``spare_r1_c07``
     - 1381.92, 442.26
   * - ``spare_r1_c08``
     - 1568.64, 446.04
   * - ``spare_r1_c09``
     - 1754.40, 442.26
   * - ``spare_r1_c10``
     - 1931.04, 442.26
   * - ``spare_r1_c11``
     - 2116.32, 442.26
   * - ``spare_r1_c12``
     - 2304.96, 442.26
   * - ``spare_r1_c13``
     - 2486.88, 442.26
   * - ``spare_r1_c14``
     - 2673.12, 442.26
   * - ``spare_r1_c15``
     - 2848.80, 438.48
