Compact derivative
==================

Release 4.0 lays out release 2.1's function at 122.88 MHz with each lane's
ring in one 512x64 SRAM, in an outline of its own (design plan, section
Compact derivative (release 4.0)). Its level is ``moresca_trk_compact``
(``make final VARIANT=compact``).

Synthesis
---------

Synthesis of this level's RTL with release 2.0's gating scope (``make
synth VARIANT=compact``, 8 threads) gave 36,467 cells, 6,889 of them
flip-flops, and 621,781 µm² before the scan swap. The ungated list came
from an ungated synthesis of the same RTL: 1,239 registers beside the
SRAMs, 212 more at the ports and 1,972 more behind the lane gates, in 261
words. Synthesis inferred 364 clock gates. ``make ring-gates`` found none
of the 757 registers within four cells of a ring SRAM behind an inferred
gate, and ``make ring-gates-fails``, which synthesizes with an empty
ungated list, listed 531 of 754 there, the write queues among them.

.. list-table:: Cells by module, ``cells_by_module.rpt``
   :header-rows: 1

   * - Part
     - Cells
     - Flip-flops
     - Area (µm²)
   * - Lane 0
     - 16,181
     - 2,617
     - 258,483
   * - Lane 1
     - 16,157
     - 2,617
     - 257,696
   * - Shared
     - 4,129
     - 1,655
     - 105,602
   * - Ring of one lane (``u_ring``), mean
     - 1,343
     - 336
     - 25,199
   * - Total
     - 36,467
     - 6,889
     - 621,781

Outline
-------

``scripts/utilization.py --outline --target 60 --shrunk 0`` on the
synthesized netlist:

.. code-block:: text

   outline: scan netlist 721999 um2 of cells, 577184 um2 of macros
   outline: core 2937.60 x 737.10 um (195 rows), 3.99:1, utilization 60.00 %

With the margins the die is 2,947.20 x 752.22 µm, 2,216,943 µm², 22.8%
below release 2.1's revision A and 79,957 µm² under the bound. The design
plan gives the strips and the band.

Placement and global route
--------------------------

The first layout (commit 9f058a7) placed the macros as planned and the
estimate pins east of the record queue:

.. code-block:: text

   macro: g_lane\[0\].u_lane.u_ring.u_sram.u_macro           346.56   553.32 R0
   macro: g_lane\[1\].u_lane.u_ring.u_sram.u_macro          1815.84   553.32 R0
   macro: u_dispatch.u_seed_queue.u_macro                      4.80     7.56 MX
   macro: u_record_queue.u_record_queue.u_macro             1081.44     7.56 MX
   macro: g_lane\[0\].u_lane.u_symbols.u_sram.u_macro        799.20     7.56 MX
   macro: g_lane\[1\].u_lane.u_symbols.u_sram.u_macro       2089.92     7.56 MX
   pins: 67 on the south edge around 1977.92 um

At global placement the cells took 61.41% of the core, and each lane
column 56.9% and 55.4% of the band, in 200 µm bins of 50 to 61%. Lane 0's
column held 95.4% of its cell area and lane 1's 100%. The global route had
no overflow on any layer, and its tightest spot filled 82% of what
detailed routing can take:

.. code-block:: text

   Metal2          144108         50497           35.04%             0 /  0 /  0
   Metal3          253487         89189           35.18%             0 /  0 /  0
   Metal4          349060         71655           20.53%             0 /  0 /  0
   Metal5          541882        128430           23.70%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (604.8, 187.2) (633.6, 216.0) um: 82% of what detailed routing can fill; 0.0% of the die is above 100%.

``make congestion-picture`` draws the routing heat map of OpenROAD's own
global route of the placed design, without the clock tree. Apart from the
macros, which block Metal1 to Metal4, the fullest bins lie along the pin
faces of the south strip, where the dispatch and record spines run. That
route has no overflow either (Metal2 55.7% and Metal3 51.1% used):

.. image:: moresca_trk_compact_congestion.png
   :width: 700

Detailed routing ended with no violation. The band is as low as release
2.0's revision B, but the cells fill it to less than the placement
density and the ring's 64 read-data nets leave each macro's face into one
lane, so the channels had room.

.. image:: moresca_trk_compact_lanes.png
   :width: 700

Worst paths by group
--------------------

``make groups`` at the slow corner after global placement (placement
estimate, ideal clocks) and after routing (flow's extraction, propagated
clocks), and hold at the fast corner after routing, with scan flip-flops,
gates, OCV derates and uncertainty in. The routed figures are the same on
the layouts of commits 86febe1 and 3abd950, before and after the ECO stage
below:

.. list-table::
   :header-rows: 1

   * - Group
     - After placement
     - After routing
     - Worst endpoint after routing
   * - SRAM read
     - +0.688 ns
     - +1.015 ns
     - lane 0's ring ``A_DOUT[1]`` to ``capture[1]``
   * - SRAM inputs, data
     - +2.856 ns
     - +2.346 ns
     - lane 1's ``ring_read`` to ``A_DIN[47]``
   * - SRAM inputs, enables
     - +4.230 ns
     - +3.817 ns
     - the router's ``port_lane[1]`` to lane 0's ring ``A_MEN``
   * - Datapath, lane 0
     - +0.800 ns (``u_loop``)
     - +1.073 ns (``u_loop``)
     - CORDIC ``magnitude[10]`` to ``amplitude[15]``
   * - Datapath, lane 1
     - +0.869 ns (``u_loop``)
     - +1.042 ns (``u_loop``)
     - CORDIC ``magnitude[3]`` to ``amplitude[15]``
   * - Ports, north (samples)
     - +1.966 ns in, +3.179 ns out
     - +2.003 ns in, +3.199 ns out
     - ``smp_lane[1]`` to lane 0's ready bit
   * - Ports, west (descriptors, symbols)
     - +0.755 ns in, +1.961 ns out
     - +1.886 ns in, +2.173 ns out
     - ``sym_first`` to lane 1's ready bit
   * - Ports, south (estimates)
     - +1.718 ns in, +3.063 ns out
     - +1.433 ns in, +2.610 ns out
     - ``est_ready`` to ``est_data[4]``'s register
   * - Crossing ``pclk`` to ``clk``
     - +2.774 ns
     - +3.691 ns
     - ``cross_address[5]`` to ``cross_read_data[6]``
   * - Hold, fast corner
     - not read
     - +0.085 ns
     - lane 1's ring ``queue3[31]`` to ``A_DIN[31]``

The APB port paths had more than 6 ns of slack and are not in the
listing. The SRAM read group is the nearest to the period, as planned:
the wide macro gives its data later than the narrow one, and the capture
registers sit within 54 µm of the ring's data pins.

Cause and fix: the record queue's clock
---------------------------------------

The first layout met timing and routed clean, but ``make clocks`` failed
on the record queue:

.. code-block:: text

   clocks: slow SRAM u_record_queue.u_record_queue.u_macro clock 1.819 ns, 134 registers 1.764 to 2.068 ns, lead -0.055 to 0.248 ns MISS

Eight of its read-capture registers (``capture[21]`` to ``capture[28]``)
had been moved in front of their pins on a clock buffer of their own,
fed from the leaf's output because the leaf's input net already had eight
loads, so they arrived about 0.3 ns after the queue's other registers.
The tree stage's SRAM adjustment adds delay buffers while the SRAM leads
its latest register by more than 0.4 ns, so it added eight, and that
took the clock past the earliest registers once routed. The floor that
release 3.0 uses for the same adjustment stops it before a buffer takes
the earliest register's lead under a set value. A trial layout with the
floor at 0.30 ns stopped at four buffers and left the queue 0.335 to
0.636 ns ahead, so the floor was set to 0.10 ns (commit 86febe1), which
stopped at seven:

.. list-table:: SRAM lead at the slow corner, ``make clocks``
   :header-rows: 1

   * - SRAM
     - First layout
     - Floor 0.30 ns (trial)
     - Floor 0.10 ns
   * - Record queue
     - -0.055 to 0.248 ns
     - 0.335 to 0.636 ns
     - 0.043 to 0.355 ns
   * - Seed queue
     - 0.150 to 0.265 ns
     - 0.337 to 0.448 ns
     - 0.150 to 0.262 ns
   * - Ring SRAMs
     - 0.301 to 0.412 ns
     - not read
     - 0.300 to 0.421 ns
   * - Symbol SRAMs
     - 0.165 to 0.381 ns
     - 0.251 to 0.472 ns
     - 0.161 to 0.378 ns

The other SRAMs kept their buffers. The layout of commit 86febe1 rebuilt
byte-identical to the trial of the 0.10 ns floor. The check of the 0.30 ns
trial was run by hand without the wide macro's library, so it skipped the
ring SRAMs without saying so. The clock check now fails when a macro of
the layout has no library among those it reads, and it did so on that
input.

Cause and fix: slew and load after routing
------------------------------------------

The first whole sign-off run on the layout of commit 86febe1 passed every
check but ``electrical``:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 2 pins over; worst remap9813/B 2.534 ns (at most 2.507), g_lane[1].u_lane.u_ring._1341_/Y 2.527 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_west_report.g_stage[0].value[0]$_DFF_PN0_/Q 327.4 fF (at most 300)

The layout's own extraction read the first net at 2.26 ns and the second
at 292 fF, both inside the limits. Sign-off reads the maximum RC corner
as 1.12 times the nominal capacitance, which the flow's repair after
global routing does not see: its slew margin of 20% stands against the
global route's estimate, and it keeps no load margin. The ring's net is an
``sg13g2_a22oi_1`` driving a long wire to one load, and the west report's
is a scan flip-flop driving two loads across the band.

The fix is a stage after routing (``flow/electrical_eco.tcl``, commit
3abd950) that checks the layout's own extraction against the library's
default limits less 15% and buffers each net of a weak driver (drive
strength 1 or 2) that is over them with an ``sg13g2_buf_4`` beside the
driver. The new buffers are legalized with every other cell locked, their
nets are routed again and the rows filled, with the route ending that the
insertion stage of release 3.0 now shares (``flow/eco_reroute.tcl``):

.. code-block:: text

   electrical: net3873 left on its driver sg13g2_inv_4
   electrical: net8423 left on its driver sg13g2_buf_4
   electrical: net2620 left on its driver sg13g2_buf_4
   electrical: net3876 left on its driver sg13g2_inv_4
   electrical: 24 pins on 23 signal nets over the limits less 15 %, 16 nets buffered
   [INFO DRT-0199]   Number of violations = 0.

The four nets left on their drivers carry 0.26 to 0.29 pF against those
drivers' own limit of 1.2 pF, and three more drive the ports ``scan_out[1]``
to ``scan_out[3]`` and were left as the script leaves every port net; sign-off
reads them within its limits. Both layouts of release 3.0 rebuilt
byte-identical with the shared route ending.

Sign-off
--------

The whole sign-off run with ``--record`` and the DRC deck's extra rules on
the layout of commit 3abd950 gave SIGNOFF PASS and wrote this level's rows
of ``runs/signoff.csv``:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 131 s
   PASS  slack        42 of 42 items passed, 135 s
   PASS  ir           2 of 2 items passed, 478 s
   PASS  mutants      2 of 2 items passed, 546 s
   PASS  lvs          12 of 12 items passed, 583 s
   PASS  drc          3 of 3 items passed, 1733 s
   goal die_area_um2 2.2169e+06 (at most 2.2969e+06)
   goal power_mw 41.578 (at most 50)
   SIGNOFF PASS moresca_trk_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Worst paths of the recorded run (sign-off's slack items; ``pclk`` from the layout tool's timer on sign-off's extraction)
   :header-rows: 1

   * - Check
     - Slack and path
   * - ``clk`` setup, slow corner
     - +1.023 ns, lane 0's CORDIC ``magnitude[10]`` to the loop's
       ``amplitude[15]``
   * - ``clk`` output setup, slow corner
     - +2.094 ns, lane 1's symbol ready bit to ``sym_ready[1]``
   * - ``pclk`` setup, slow corner
     - +8.05 ns, to ``prdata[30]``'s register
   * - Hold, fast corner
     - +0.084 ns, the record queue's ``sram_write_data[52]`` to its
       ``A_DIN[52]``
   * - Output hold, fast corner
     - +0.170 ns, ``pslverr``
   * - Scan shift, setup at slow corner
     - +3.369 ns

.. list-table:: Power by group at the sustained workload (mW), ``make power-breakdown``
   :header-rows: 1

   * - Group
     - 2.1, A
     - 4.0
   * - Clock network, clock gates included
     - 11.97
     - 10.91
   * - Registers
     - 21.91
     - 21.55
   * - Combinational
     - 5.34
     - 5.59
   * - SRAMs
     - 3.00
     - 3.51
   * - Total (with leakage)
     - 42.22
     - 41.58

The SRAMs take 0.51 mW more, not the 0.1 mW less that the plan expected.
Each ring SRAM is enabled in 36% of cycles (18% reads, 18% writes), as
each of the four narrow ones was, and takes 1.74 mW, 39.5 pJ an access at
the typical corner that sign-off's power run uses, against 0.74 mW and
17 pJ for a 512x32. The plan's figures were the slow corner's read
energies, 1.92 times for a wide read. A lane's ring therefore costs about
16% more than its pair of narrow SRAMs. No credit was taken for the ring,
and the clock network takes 1.06 mW less in the smaller outline, so the
total is 0.64 mW below release 2.1's revision A.

``tb/run_bench_compact.sh``, the locked bench's runs with the wide
macro's model beside the locked run script, passed all twelve runs (the
sustained workload at 156.68 cycles, turnaround 31 and 26.14 times the
chip rate). The own checks passed on the same layout: the floorplan check (60.00% by
the plan's definition, 63.27% after routing, 3.99:1; lane 0's column holds
95.4% of its cell area and lane 1's 100%), ``make clocks`` at both corners
(above), the scan shift through all 16 chains (15 of 454 or 455 on ``clk``
and one of 74 on ``pclk``), the four-state check (408 checks, no unknown
control output), the held-flag cases on the routed netlist (``make
bench-netlist``, 68 records and 231 register accesses), ``make
ring-gates`` and ``make compact-pin-order`` against release 2.1's revision
A (336 signal pins on the same edges and layers, in the same order, on
their tracks). Static IR drop is 0.101% on ``VDD`` and 0.082% on ``VSS``,
near the 0.11% that the plan derived. The size item counts 34,369 cells
against the bar of 63,000. The sign-off's coverage reached 99.7% of lines
and 98.3% of branches, and its mutant check caught 28 of 30 general and 18
of 20 control mutants, all eight drawn in the new sources among them. The
four survivors are the never-reset registers of release 2.1's units that
the earlier records analyse. The RTL comparison rests 101 of 22,143
compare points on 20,000 random cycles.

Release run
-----------

``make release`` ran from a clean checkout of commit 5b597a7 with an empty
build folder and took 116 minutes on 15 cores, 104 of them for ``make
signoff``. The commits after it change documents and add ``make
congestion-picture``, and none touches the flow's stages or the RTL. The compact derivative's layout rebuilt with the same ECO lines
and byte-identical to the recorded run, and every layout passed:

.. code-block:: text

   electrical: 24 pins on 23 signal nets over the limits less 15 %, 16 nets buffered
   SIGNOFF PASS moresca_trk_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   own check: compact-pin-order
   pins: PASS, 336 signal pins on the same edges and layers, in the same order and on their tracks
   signoff: releases 1.0, 1.1, 1.2, 2.0, 2.1, 3.0 and 4.0 took 104 min
   build/flow/results/ihp-sg13g2/moresca_trk/compact/6_final.def: OK

The other eleven layouts gave SIGNOFF PASS with the release bars (30 or 31
passed each), ``make release-defs`` found all twelve DEFs equal to the list,
and ``make handoff`` wrote the views of all twelve layouts, 0 of 12 slack
figures off by more than 5 ps in each. The compact derivative's own checks
passed again: the floorplan check, utilization, clocks at both corners,
scan shift through 16 chains, four-state, the held-flag cases on the routed
netlist and the gate listing beside the ring SRAMs.

Not checked
-----------

The lead window holds on the flow's extraction; the record queue's
earliest register has 43 ps of it at the slow corner. The unit testbench
of the ring leaves out a ring write in the first cycles after reset,
sub-blocks that wait, slots outside the window and more than one lane.
The density rules, the inside of the SRAMs and a chip-level read of the
hand-off views are not checked, as for the earlier releases.
