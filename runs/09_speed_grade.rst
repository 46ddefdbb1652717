Speed grade
===========

Release 3.0 runs the two-lane block's core clock at 138.24 MHz (7.233 ns)
with release 2.1's function, as a drop-in footprint for release 2.1 in both
outlines (design plan, section Faster speed grade (release 3.0)). Its
levels are ``moresca_trk_fast`` (revision A's outline) and
``moresca_trk_fast_shrink`` (revision B's). Synthesis of release 2.1's RTL
at 7.233 ns, with release 2.0's gating scope, gave 36,814 cells (release
2.1: 36,650) and met the period by its own estimate with 7 ps to spare,
the SRAM read path being its latest.

Cause
-----

Both outlines ran to global placement and through the clock tree with the
new constraints (50 ps on each core-clock port budget) and release 2.0's
SRAM clock adjustment (flow of commit 4dd8e20, ``SRAM_LEAD_RAISE_BELOW=0.15
SRAM_LEAD_DELAY_ABOVE=0.4 SRAM_LEAD_CAPTURE=0``, 6 threads, in a build
folder of its own). ``make groups`` then listed the setup endpoints at the
slow corner by group, with scan flip-flops, clock gates, OCV derates and
uncertainty in, and with the placement estimate of the wires:

.. list-table:: Worst setup slack (ns) and failing endpoints by group, slow corner, before the fixes
   :header-rows: 1

   * - Group
     - A, placed
     - A, tree
     - B, placed
     - B, tree
     - Fix it calls for
   * - SRAM read (``A_DOUT`` to capture)
     - -0.062, 128
     - -0.037, 17
     - -0.066, 128
     - +0.089, 0
     - the SRAM clock 0.3 to 0.8 ns ahead of its capture registers, which
       stay beside the data pins
   * - SRAM inputs: ``A_DIN``
     - +1.810
     - +1.455
     - +2.202
     - +1.750
     - none
   * - SRAM inputs: ``A_MEN``, ``A_WEN``
     - +2.414, +2.562
     - +2.513, +2.610
     - +3.084, +3.272
     - +2.798, +2.938
     - none
   * - SRAM inputs: ``A_ADDR``, ``A_REN``
     - +4.713, +4.935
     - +4.552, +4.730
     - +4.496, +4.418
     - +4.048, +4.208
     - none
   * - Datapath, worst unit (lane 0 loop in each)
     - +0.300
     - +0.210
     - +0.185
     - +0.140
     - none beyond the flow's repair
   * - Ports, north / west / south input
     - +0.587 / +0.686 / +0.846
     - +0.434 / +0.711 / +0.906
     - +1.165 / +0.586 / +1.000
     - +1.031 / +0.577 / +0.921
     - none
   * - Ports, outputs (worst)
     - +1.498 (west)
     - +1.242 (west)
     - +1.730 (west)
     - +1.150 (west)
     - none
   * - Ports, east (APB)
     - over +6
     - over +6
     - over +6
     - over +6
     - none
   * - Crossings, ``pclk`` to ``clk``
     - +2.575
     - +2.620
     - +2.201
     - +1.897
     - none

Only the SRAM read group failed. At global placement the clocks are ideal,
so every ring SRAM's 32 capture registers missed by about 0.06 ns. After
the tree, release 2.0's adjustment left leads of 0.18 to 0.39 ns (A) and
0.31 to 0.40 ns (B), by the estimate, and lane 0's first ring SRAM (lead
0.18 ns) missed in revision A. The SRAM inputs keep 1.4 ns or more with
the lead in, so no register was added beside a macro and the read latency
is unchanged. The datapath met the period with synthesis and the flow's
repair, so the RTL is release 2.1's. The clock tree's insertion was a
second cause: the port registers came 0.28 ns (A) and 0.26 ns (B) late by
the estimate at the tree stage, where release 1.1's insertion allows 50 ps.

Fixes
-----

Each fix came from those reports, and each was judged on a routed layout
with the flow's extraction before the next.

1. The SRAM window of 0.3 to 0.8 ns at the slow corner, measured over the
   capture registers alone: the tree's adjustment raises an SRAM clock
   whose capture registers trail it by less than 0.45 ns and delays one
   that leads by more than 0.70 ns. The first routed layouts then had
   leads of 0.41 to 0.66 ns, read slack of +0.29 ns and setup of +0.282
   (A) and +0.242 ns (B), but capture registers up to 658 µm from their
   pins (A), and ``clk`` port registers 37 ps (A) and 90 ps (B) late
   against release 1.1.
2. The capture registers within 60 µm of their data pins. Moved in front
   of the pins after global placement, with or without fences, they made
   the tree 11 or 12 levels deep instead of 10 and its insertion 0.1 to
   0.3 ns later, which six upsized trunk levels could not take back in
   revision A. They now move once the tree is built, into three fenced
   rows outside the halo. The seed queue's delay buffers, judged on the
   moved registers' long leaf wires, then took its lead to 0.26 ns, so no
   delay buffer may now take the earliest capture register under 0.45 ns
   by the estimate. Left on their old leaves, one register 600 µm away
   read 155 (A) and 167 ps (B) of clock slew at the typical corner
   against 150 ps. One buffer for each leaf at the middle of its moved
   registers spread them along the macro and read 214 and 254 ps. Runs
   of up to eight within 100 µm, each with a buffer fed from the leaf,
   spread lane 0's symbol SRAM to a lead of 0.21 ns (B). Fed from the
   leaf's input, they passed.
3. The insertion: the placement estimate read the tree 0.17 to 0.26 ns
   later than extraction across these runs, so the tree stage cannot
   steer a late tree. A stage after routing (``flow/insertion_eco.tcl``)
   measures with the layout's extraction and upsizes the trunk level by
   level, putting back a level that overshoots. It upsized one buffer
   (A, 1.726 to 1.691 ns by its own measure) and two (B, 1.774 to 1.701
   ns).

.. code-block:: text

   capture_place: 260 read-capture registers farther than 50 um placed in front of the data pins of 8 SRAMs, 14 clock buffers for them
   insertion: clk port registers at 1.726 ns, 1.691 ns after 2 trunk levels, target 1.681 ns
   insertion: 1 buffers upsized, 2 nets to route

Result
------

.. list-table:: Worst setup slack (ns) by group, slow corner, routed layouts of commit 28d7f41 with the flow's extraction (``make groups``)
   :header-rows: 1

   * - Group
     - A, before (tree)
     - A, after
     - B, before (tree)
     - B, after
   * - SRAM read
     - -0.037 (17 failing)
     - +0.289
     - +0.089
     - +0.230
   * - SRAM inputs, worst (``A_DIN``)
     - +1.455
     - +1.893
     - +1.750
     - +1.493
   * - Enables (``A_MEN``, ``A_WEN``, ``A_REN``)
     - +2.513
     - +2.659
     - +2.798
     - +2.414
   * - Datapath, worst
     - +0.210
     - +0.458 (lane 0 interpolator)
     - +0.140
     - +0.203 (lane 0 loop)
   * - Ports, worst input
     - +0.434 (north)
     - +0.713 (south)
     - +0.577 (west)
     - +1.048 (south)
   * - Crossings, ``pclk`` to ``clk``
     - +2.620
     - +3.385
     - +1.897
     - +2.861

.. list-table:: SRAM window, ``make clocks`` (flow's extraction)
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - Lead at the slow corner, lane SRAMs
     - 0.409 to 0.503 ns
     - 0.334 to 0.512 ns
   * - Lead at the slow corner, queue SRAMs
     - 0.446 to 0.788 ns
     - 0.414 to 0.745 ns
   * - Lead at the fast corner
     - 0.18 to 0.33 ns
     - 0.17 to 0.32 ns
   * - Read setup slack, slow corner (lane / queue SRAMs)
     - +0.289 to +0.416 / +1.570 ns
     - +0.230 to +0.439 / +1.501 ns
   * - Capture registers' hold slack, fast corner
     - +1.450 to +2.032 ns
     - +1.448 to +2.015 ns
   * - Farthest capture register from its data pin
     - 58.9 µm
     - 58.9 µm
   * - ``clk`` port registers against release 1.1 (slow, fast)
     - +28, +5 ps
     - +13, +18 ps
   * - ``pclk`` port registers against release 1.1 (slow, fast)
     - -30, -22 ps
     - -23, -6 ps

Port paths
----------

Each interface's worst port path with the sign-off run's extraction, and
the figure less the measured insertion change against release 1.1
(``make port-insertion``; slow corner for setup, fast for hold, d the
port-register mean's change at that corner):

.. list-table:: Revision A (ns)
   :header-rows: 1

   * - Interface
     - Setup, slack less d
     - Worst setup path
     - Hold, slack less d
     - Worst hold path
   * - North, in
     - 0.681 - 0.028
     - ``smp_valid`` to lane 1's ready bit
     - 0.102 - 0.005
     - ``smp_data[8]`` to the sample router's port register
   * - North, out
     - 2.021 - 0.028
     - ready bit to ``smp_ready[1]``
     - 0.117 - 0.005
     - ready bit to ``smp_ready[0]``
   * - West, in
     - 0.954 - 0.028
     - ``sym_valid`` to lane 1's ready bit
     - 0.067 - 0.005
     - ``sym_data[6]`` to the symbol router's port register
   * - West, out
     - 1.794 - 0.028
     - ready bit to ``sym_ready[1]``
     - 0.130 - 0.005
     - ``u_dispatch.accepting`` to ``dsc_ready[1]``
   * - South, in
     - 0.718 - 0.028
     - ``est_ready`` to ``est_data[55]``
     - 0.143 - 0.005
     - ``est_ready`` to ``est_valid``
   * - South, out
     - 1.345 - 0.028
     - ``est_data[7]``
     - 0.083 - 0.005
     - ``est_data[40]``
   * - East, in
     - 8.260 - 0.030
     - ``paddr[10]`` to ``prdata[23]``'s register
     - 0.139 - 0.022
     - ``pwdata[7]`` to ``cross_write_data[7]``
   * - East, out
     - 10.921 - 0.030
     - ``prdata[4]``
     - 0.163 - 0.022
     - ``pready``

.. list-table:: Revision B (ns)
   :header-rows: 1

   * - Interface
     - Setup, slack less d
     - Worst setup path
     - Hold, slack less d
     - Worst hold path
   * - North, in
     - 1.117 - 0.013
     - ``smp_lane[1]`` to lane 1's ready bit
     - 0.089 - 0.018
     - ``smp_data[18]`` to the sample router's port register
   * - North, out
     - 2.174 - 0.013
     - ready bit to ``smp_ready[1]``
     - 0.127 - 0.018
     - ready bit to ``smp_ready[0]``
   * - West, in
     - 0.999 - 0.013
     - ``sym_valid`` to lane 1's ready bit
     - 0.067 - 0.018
     - ``sym_lane[1]`` to the symbol router's port register
   * - West, out
     - 1.627 - 0.013
     - ready bit to ``sym_ready[1]``
     - 0.152 - 0.018
     - ``u_dispatch.accepting`` to ``dsc_ready[1]``
   * - South, in
     - 1.018 - 0.013
     - ``est_ready`` to ``est_data[52]``
     - 0.092 - 0.018
     - ``est_ready`` to ``est_valid``
   * - South, out
     - 1.392 - 0.013
     - ``est_last``
     - 0.070 - 0.018
     - ``est_data[46]``
   * - East, in
     - 8.329 - 0.023
     - ``paddr[8]`` to ``pslverr``'s register
     - 0.159 - 0.006
     - ``pwdata[1]`` to ``cross_write_data[1]``
   * - East, out
     - 10.958 - 0.023
     - ``prdata[25]``
     - 0.163 - 0.006
     - ``prdata[3]``

The smallest figures are 0.062 ns (A) and 0.049 ns (B), both on west input
hold, with the 50 ps of the widened budgets already inside the slack. The
script takes the output paths from the layout tool's timer, which reads
them 7 to 122 ps below sign-off's for setup and 19 to 52 ps below for
hold, so the output figures err low.

Releases 2.0 and 2.1 have no widened budgets. Their figures, from the
sign-off runs of release 2.1 (recorded runs of the layouts of commit
34f61b8) and the ``make clocks`` logs of both:

.. list-table:: Worst port-path figure, slack less the insertion change (ns)
   :header-rows: 1

   * - Layout
     - Worst setup
     - Worst hold
   * - 2.1, A
     - 1.773 (south input)
     - 0.024 (west input, ``sym_data[10]``)
   * - 2.1, B
     - 1.542 (south input)
     - 0.035 (west input, ``sym_data[29]``)

None is negative, so none is open. Release 2.0's figures, from its
sign-off runs in the release run below, are 0.024 ns (A) and 0.035 ns (B)
on west input hold.

Sign-off
--------

Both configurations ran whole, with the DRC deck's extra rules and
``--record``, on the layouts of commit 28d7f41, which wrote their rows of
``runs/signoff.csv``. Commit 511fb1b writes the widened port budgets as
plain numbers, and both layouts rebuilt from it byte-identical (``make
release-defs``).

.. code-block:: text

   PASS  size         2 of 2 items passed
   PASS  slack        42 of 42 items passed
   PASS  frozen       4 of 4 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed, 2133 s
   PASS  goals        7 of 7 items passed
   SIGNOFF PASS moresca_trk_fast: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS  drc          3 of 3 items passed, 1998 s
   SIGNOFF PASS moresca_trk_fast_shrink: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table:: Release 3.0 against release 2.1 (recorded runs)
   :header-rows: 1

   * - Figure
     - 2.1, A
     - 3.0, A
     - 2.1, B
     - 3.0, B
   * - Setup slack, slow corner, functional
     - +0.886 ns (8.138 ns)
     - +0.293 ns
     - +1.007 ns (8.138 ns)
     - +0.173 ns
   * - Hold slack, fast corner
     - +0.044 ns
     - +0.067 ns
     - +0.063 ns
     - +0.067 ns
   * - Scan shift, setup at slow corner
     - +0.940 ns
     - +3.145 ns
     - +1.775 ns
     - +2.553 ns
   * - Tracked chip rate per lane (goal 14.4 at least)
     - 13.07
     - 14.71
     - 13.07
     - 14.71
   * - Power, sustained workload
     - 42.22 mW
     - 47.45 mW
     - 41.93 mW
     - 47.89 mW
   * - Clock network, registers, logic, SRAMs (mW)
     - 11.97, 21.91, 5.34, 3.00
     - 13.44, 24.70, 5.93, 3.36
     - 11.36, 21.85, 5.71, 3.00
     - 13.41, 24.69, 6.43, 3.36
   * - Cells synthesized, placed
     - 36,652, 43,779
     - 36,816, 43,737
     - 36,652, 44,559
     - 36,816, 44,182
   * - Utilization after routing
     - 49.3%
     - 49.3%
     - 56.9%
     - 56.9%
   * - Static IR drop
     - 0.069%
     - 0.075%
     - 0.065%
     - 0.098%

.. list-table:: Worst paths of the recorded runs (sign-off's slack items; ``pclk`` from ``make port-insertion``)
   :header-rows: 1

   * - Check
     - Revision A
     - Revision B
   * - ``clk`` setup, slow corner
     - +0.293 ns, ring SRAM ``A_DOUT[1]`` to its capture register (lane 0)
     - +0.173 ns, lane 0's interpolator ``total_q[10]`` to the loop's
       ``delay_step[24]``
   * - ``clk`` output setup, slow corner
     - +1.467 ns, ``est_data[7]``
     - +1.472 ns, ``est_last``
   * - ``pclk`` setup, slow corner
     - +8.260 ns, ``paddr[10]`` to ``prdata[23]``'s register
     - +8.329 ns, ``paddr[8]`` to ``pslverr``'s register
   * - Hold, fast corner
     - +0.067 ns, lane 1's symbol write address into ``A_ADDR[5]``
     - +0.067 ns, ``sym_lane[1]`` to the symbol router's port register
   * - ``pclk`` hold, fast corner
     - +0.139 ns, ``pwdata[7]`` to ``cross_write_data[7]``
     - +0.159 ns, ``pwdata[1]`` to ``cross_write_data[1]``
   * - Scan shift, setup and hold
     - +3.146 ns (a crossing register), +0.067 ns
     - +2.553 ns (a crossing register), +0.095 ns

The power breakdown (``make power-breakdown`` with the four runs) grows
every group by 11 to 13%, near the clock ratio of 12.5%, except revision
B's clock network, which grows by 18% and was not broken down further.
Each group keeps its share of release 2.1's within a point. The budget
leaves 2.55 mW (A) and 2.11 mW (B).

The own checks passed on both layouts: the floorplan check in drop-in mode
against release 2.1's DEF (utilization 47.05% (A) and 53.87% (B) by the
plan's definition; lane 0's column holds 94.4% and 92.9% of its cell area,
lane 1's 100%), ``make clocks`` with the new window and the insertion
band, scan shift through all 16 chains (456 or 457 on ``clk``), the
four-state check, the held-flag cases on both routed netlists at 7.233 ns
(``make bench-netlist``, 68 records and 221 register accesses), the port
figure (``make port-insertion``), and pin identity against releases 2.1
and 1.1 and between the outlines (``make fast-pin-identity``). ``make
clocks-window-fails`` shows the window rejecting release 2.0's revision A
(leads of 0.12 to 0.34 ns and queue capture registers far from their
pins), ``make port-insertion-fails`` the figure rejecting an insertion
moved by 0.5 ns and a missing path, and ``make apb-rate-fails`` the APB
bench rejecting a core clock at a sixteenth of its rate.

Not checked: the insertion stage and ``make clocks`` read the flow's
extraction, not sign-off's. The APB bench runs on the RTL without stream
traffic. The output paths of the port figure are read below sign-off's,
as above.

Release run
-----------

``make release`` ran from a clean checkout of commit 4963ed3 with an empty
build folder and took 108 minutes on 15 cores, 96 of them for ``make
signoff``. The speed grade's layouts rebuilt byte-identical to the
recorded runs, with the same insertion stage:

.. code-block:: text

   insertion: clk port registers at 1.726 ns, 1.691 ns after 2 trunk levels, target 1.681 ns
   insertion: clk port registers at 1.774 ns, 1.701 ns after 2 trunk levels, target 1.688 ns
   SIGNOFF PASS moresca_trk: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS moresca_trk_shrink: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS moresca_trk_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS moresca_trk_shrink_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS moresca_trk3: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS moresca_trk_lp: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS moresca_trk_lp_shrink: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS moresca_trk_lp_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS moresca_trk_lp_shrink_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS moresca_trk_fast: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS moresca_trk_fast_shrink: 31 passed; not applicable: rebuilt, levels, faults
   signoff: releases 1.0, 1.1, 1.2, 2.0, 2.1 and 3.0 took 96 min

The release bars leave out the DRC deck's extra rules for a design of
over 10,000 cells, so those rules stand on the recorded runs. The size
items read 34,792 cells (3.0), 34,680 (2.0), 37,982 (1.0) and 57,371 (the
derivative) against the bar of 63,000. Every own check passed, and
release 2.0's port figure less its insertion change came out 0.024 ns (A)
and 0.035 ns (B), both on west input hold (``sym_data[10]`` and
``sym_data[29]``), with 1.775 and 1.542 ns as the worst setup figures.
``make release-defs`` found all eleven DEFs equal to the list, and ``make
handoff`` wrote the views of all eleven layouts, 22 of 22 slack checks
within 5 ps of sign-off (0 of 12 figures off in each).

``make release`` ran again from a clean checkout of commit 407c2a4, which
differs from commit 4963ed3 in the documents, in one make function for
the pin tables of releases 2.1 and 3.0 (``metal-pin-identity`` and
``fast-pin-identity``) and in a comment, with an empty build folder on a new machine. It took 107 minutes, 97 of
them for ``make signoff``, with the same insertion lines and eleven
SIGNOFF PASS lines as above, every own check passed, ``make
release-defs`` found all eleven DEFs equal to the list, and ``make
handoff`` wrote the views of all eleven layouts, 0 of 12 figures off by
more than 5 ps in each. The views are written one corner to a session
(integration notes, section Hand-off views); in this run the first
entry of ``est_valid``'s clock-to-output table reads 2.732 ns in revision
A's slow functional view and 1.163 ns in its fast one (revision B: 2.542
and 1.089 ns), so the fast view carries the fast corner's delays.
