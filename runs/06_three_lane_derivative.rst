Three-lane derivative
=====================

Release 1.2 builds the plan's three-lane configuration, ``moresca_trk3``,
from release 1.1's sources. The wrapper sets ``NUM_LANES`` = 3 over the
patched copy of the RTL, and the block gets its own design description,
sign-off configuration, cases and layout settings. Releases 1.0 and 1.1
keep theirs.

Synthesis and outline
---------------------

``make synth DESIGN=moresca_trk3`` gave 61,227 cells (10,447 flip-flops):
17,875 to 17,939 for each lane and 7,528 shared. The record First
synthesis and the lane count gave 60,027 for three lanes, so the count is
2.0% higher. The shared part is within 7 cells of it, and the lanes carry
the difference: the RTL changes up to the freeze added about 260 cells to
each lane (the two-lane lanes show the same), and release 1.1's loop
change about 40. The outline was derived from the scan netlist of this
count (design plan, section Three-lane derivative): a core of 4,008.96 x
1,005.48 µm, 3.99:1, at 48.00%.

Placement density
-----------------

The placer fills the free rows between the halos to 39.4% at global
placement. The two-lane density of 0.60 lets it pack the middle of the
band and leave both ends nearly empty, as revision A's routed DEF also
shows (the east 166 µm of its band are 1% full). Three placements of
the same floorplan were compared, with ``make utilization`` reading the
placed DEF in 200 µm bins along the band. The slack is the placer's own
estimate at the end of global placement.

.. list-table::
   :header-rows: 1

   * - Density
     - Placer's slack estimate
     - Two west bins
     - East bin
     - Lane columns (band density)
   * - 0.60
     - +0.565 ns
     - 3%, 14%
     - 7%
     - 40.3%, 48.9%, 45.2%
   * - 0.50
     - +0.546 ns
     - 25%, 48%
     - 44%
     - 43.2%, 45.1%, 45.6%
   * - 0.45
     - +0.495 ns
     - 42%, 43%
     - 44%
     - 42.0%, 42.4%, 42.0%

Both the 0.60 and the 0.45 placement were routed and timed by the
sign-off command's slack check. The 0.60 layout had +0.878 ns of setup
slack and +0.034 ns of hold slack, the 0.45 layout +0.820 ns and
+0.026 ns. The 0.45 density was kept: it spreads the cells over the whole
band, next to the pins of dispatch at the west end and of the APB block at
the east end, and the 58 ps that it costs leave the clock met with
margin. Each lane then keeps 95% or more of its cell area in its own
column, which ``make check-floorplan`` now checks (at least 85%), and the
picture ``moresca_trk3_lanes.png`` shows each lane's cells in a colour of
their own (lane 0 red, lane 1 green, lane 2 blue, shared logic yellow).

.. image:: moresca_trk3_lanes.png
   :width: 600

Scan chains
-----------

The first stitching of the three-lane placement gave chains of 690 to 693
flip-flops on ``clk``, because a run of synchronizer registers, which
stays together, could take a chain past its share. The stitching now holds
such a run back for the next chain, which gives 691 and 692. The two-lane
placements of both revisions came out byte-identical with the change, and
the floorplan check now asks for lengths within one.

First whole run from a clean checkout
-------------------------------------

``make signoff`` from a clean checkout of commit d2fbae4 built all three
designs. The derivative's sign-off run failed on ``power`` and ``ir``:
its power workload named the run ``test=workload,case=three_lanes/sustained``,
which the sign-off command did not match to a bench run, so neither check
ran. The own check ``make clocks`` also failed. Lane 1's symbol SRAM,
which stands east of the record queue apart from most of its registers,
hung on a leaf buffer of its own (a ``sg13g2_buf_1`` 112 µm from its clock
pin) and its clock arrived at 2.084 ns, while its 85 registers arrived at
2.073 to 2.165 ns: a lead of -0.010 to 0.082 ns against the plan's window
of 0 to 0.5 ns. Every other check of that run passed, the DRC deck's
extra rules included (2,903 s). That run was stopped before releases 1.0
and 1.1 had finished, since the next commit changes the flow.

Commit 5fdab47 names the workload by its plusargs
(``+test=workload +case=three_lanes/sustained``), and after the tree the
flow now raises the clock pin of an SRAM that leads its latest register
by less than 0.15 ns to the net that feeds its leaf buffer, one level at a
time, and removes a buffer that is left without load. On the derivative
that moved lane 1's symbol SRAM up one level (lead 0.185 ns at the tree's
estimate). No SRAM of the two-lane block leads by less than 0.171 ns at
that point, so their layouts do not change: the rebuilt DEFs of both
revisions have the MD5 sums of ``release_defs.md5``.

Recorded sign-off
-----------------

The whole sign-off run with ``--record`` on commit 5fdab47, the DRC
deck's extra rules included, wrote the derivative's rows of
``signoff.csv`` (committed in a702ace):

.. code-block:: text

   PASS  slack        42 of 42 items passed, 170 s
   PASS  clocks       16 of 16 items passed, 330 s
   PASS  power        4 of 4 items passed, 440 s
   PASS  rtl          7 of 7 items passed, 553 s
   PASS  ir           2 of 2 items passed, 600 s
   PASS  mutants      2 of 2 items passed, 646 s
   PASS  lvs          12 of 12 items passed, 706 s
   PASS  drc          3 of 3 items passed, 3119 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS moresca_trk3: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Figures of the recorded run (commit 5fdab47)
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, slow, functional
     - +0.818 ns
   * - Setup slack, slow, shift
     - +2.970 ns
   * - Hold slack, fast, functional and shift
     - +0.024 ns
   * - Hold slack, slow
     - +0.084 ns
   * - Power, sustained workload on three lanes
     - 87.23 mW (clock 21.38 mW)
   * - Static IR drop, VDD and VSS
     - 0.099% (1.19 mV), 0.069%
   * - Clock insertion at the slow corner, skew, port skew
     - 2.315 ns, 0.143 ns, 0.083 ns
   * - Lines, branches covered
     - 99.7%, 98.3%
   * - Mutants caught, all and control
     - 26 of 30, 17 of 20
   * - Delivered chip-rate multiple, sub-block period, turnaround, lanes
     - 39.05, 157 cycles, 28 cycles, 3
   * - Routed cells, utilization of the core
     - 71,040 cells, 50.15%
   * - RTL comparison
     - 10,304 of 10,451 registers' next states proved, the other 147 with
       0 differences in 64 random runs of 20,000 cycles; all 109 outputs,
       clocks, resets and 1,776 macro inputs proved

Worst paths at the slow corner
------------------------------

Read from the setup and hold reports of that run (functional mode):

- ``clk``, setup +0.818 ns: lane 2's ring SRAM ``g_side[1]`` ``A_DOUT[22]``
  to its capture register ``capture[22]``. The SRAM's clock-to-output
  (6.78 ns) is the path; the capture register sits beside the pin.
- ``pclk``, setup +8.904 ns: input ``paddr[8]`` to ``prdata[31]`` in the
  APB block.
- The bounded crossing from ``pclk`` to ``clk`` (8 ns maximum delay),
  +2.970 ns: ``cross_address[6]`` to ``cross_read_data[17]`` in the core
  registers. It is also the worst path of the shift mode.
- Recovery, +1.031 ns: dispatch's reset synchronizer to
  ``g_lane[1].held[25]``.
- Hold at the fast corner: ``clk`` +0.024 ns, from ``queue3[9]`` of lane
  1's ring to the input of its SRAM ``g_side[1]``; ``pclk`` +0.155 ns,
  from ``pwdata[2]`` to ``cross_write_data[2]``.

Own checks
----------

On the recorded layout (DEF MD5 bbb327e9b030a5098e4afe1e0fc2bd90):

- ``make check-floorplan DESIGN=moresca_trk3``: 0 failures. Utilization
  48.00%, aspect 3.99:1, 11 macros with keep-outs, 339 pins, lane columns
  holding 98.2%, 95.0% and 100.0% of their lane's cell area at band
  densities of 41.4%, 41.7% and 41.4%, 15 chains of 691 to 692 on
  ``clk`` and one of 74 on ``pclk``, all 16 traced.
- ``make utilization DESIGN=moresca_trk3``: 48.00% by the plan's
  definition, 50.15% routed; band density in every whole 200 µm bin 39
  to 46% after routing (the last, 9 µm wide bin reads 9%).
- ``make clocks DESIGN=moresca_trk3``: PASS at both corners. SRAM leads
  0.128 to 0.370 ns at the slow corner and 0.062 to 0.159 ns at the fast
  one; port registers within 0.055 ns (``clk``) and 0.002 ns (``pclk``)
  of their mean arrival.
- ``make scan-shift DESIGN=moresca_trk3``: 16 of 16 chains pass on the
  routed netlist.
- ``make fourstate DESIGN=moresca_trk3``: 408 checks, none with an
  unknown control output.

Release run
-----------

A clean checkout of commit a702ace ran ``make release`` (15 cores,
``THREADS=8``; the derivative's sign-off on 6 cores beside releases 1.0
and 1.1 on 8). The whole took 41 minutes, of which ``make signoff`` of
all three releases took 37 (``signoff: releases 1.0, 1.1 and 1.2 took
37 min``). The release bars leave out the DRC deck's extra rules for
blocks of this size; the recorded run above ran them.

.. code-block:: text

   SIGNOFF PASS moresca_trk: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS moresca_trk_shrink: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS moresca_trk_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS moresca_trk_shrink_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS moresca_trk3: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       22 of 22 items passed, 0 s    (moresca_trk3)
   signoff: releases 1.0, 1.1 and 1.2 took 37 min
   md5sum -c runs/release_defs.md5: OK for base, shrink, base_eco and shrink_eco
   pins: PASS, 336 signal pins identical in the chip's frame and on their tracks (1.0 and 1.1)

Own checks of the derivative in that run: floorplan and scan targets met
with 0 failures, utilization 48.00%, ``clocks: PASS`` at both corners,
``SCAN SHIFT PASS: 16 of 16 chains``, and the four-state check with 408
checks and no unknown control output. The own checks of releases 1.0 and
1.1 passed as well. The derivative's routed DEF has the MD5 sum of the
recorded run (bbb327e9b030a5098e4afe1e0fc2bd90), and its figures are the
recorded ones to the digits shown above.

``make handoff`` then wrote the views of all five layouts. The
derivative's are in ``build/handoff/moresca_trk3/``: GDS, LEF, netlist,
DEF, database, pin table, SPEF of each corner, and Liberty and
stand-alone constraints for both modes at each corner, each Liberty from
a session with one corner loaded. The stand-alone constraints gave
sign-off's worst slack within 3.2 ps in all 12 mode, corner and check
combinations (``compare_slack: 0 of 12 figures off by more than 5 ps``).
The constraints name commit a702ace.
