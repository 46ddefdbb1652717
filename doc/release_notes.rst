Moresca-TRK release notes
=========================

Release 1.0 delivered the two-lane tracker bank in two outlines. Every
later release is either an ECO on the routed databases of an earlier one
or a level of its own beside them. The earlier releases therefore still
build as they were, and ``make signoff`` signs off every level of every
release. Each release names the runs that its figures come from.

Release 1.0
-----------

Release 1.0 is the two-lane block at 122.88 MHz in revision A
(``moresca_trk``) and revision B (``moresca_trk_shrink``). Its figures
against the specification's targets are given in the README, section
Targets and results. They come from the release run of release 1.0, whose
record is the run record Release 1.0.

Release 1.0 is commit 7168b09. Its release run rebuilt both revisions from
a clean checkout, and each revision's whole sign-off run with the release
bars gave SIGNOFF PASS, so both revisions are signed off. Every own check
passed: floorplan and scan targets, utilization, clock insertion and SRAM
clock lead (``make clocks``), the scan shift through all 16 chains of each
routed netlist (``make scan-shift``), the four-state check after reset
(``make fourstate``) and the pin-identity check between the revisions
(``make pin-identity``). ``make handoff`` then wrote the views of both
revisions, and the stand-alone constraints of each mode and corner gave
sign-off's worst setup and hold slack within 2.8 ps.

Signed off: the RTL (frozen at d6a0a05) with its testbench (twelve runs,
99.7% of lines and 98.3% of branches, 28 of 30 general and 18 of 20
control mutants), the functional and scan shift modes, and both revisions
through GDS, with the hand-off views that the integration notes list.

Known limitation: a sub-block whose prompt is zero in both components
gives the CORDIC angle 18,177, so the frequency jumps on that sub-block
and back on the next. The interface specification states it in section
Loop update, and the bench run ``zero_prompt`` shows it against the
reference model.

Not checked: the release bars leave out the DRC deck's extra rules for a
block of this size, and these last ran, clean, in the recorded whole runs
of commit 90c473e. The density rules were not run, because the block has
no metal fill and the chip adds it. The inside of the SRAMs is the kit's
and is not checked by DRC or LVS. 97 of 22,343 compare points of the RTL
comparison rest on 20,000 random cycles instead of a proof. Four mutant
survivors remove resets that no test can observe (see the run record
Revision A at RTL freeze). The power grid has Metal5 straps over the SRAMs
only, because Metal5 straps along the rows blocked the vias from the
rails to TopMetal1. The hand-off views were not read by a chip-level tool.

Release 1.1
-----------

Release 1.1 changes the loop on a zero prompt: such a sub-block keeps the
previous sub-block's angle, so the frequency holds (interface
specification, section Zero prompt (release 1.1)). It was made as an ECO on
the routed databases of release 1.0, so release 1.0 still builds exactly
as it was. The ECO'd layouts are the levels ``moresca_trk_eco`` and
``moresca_trk_shrink_eco``. ``make eco`` runs the ECO stage on both routed
revisions, ``make signoff`` rebuilds release 1.0 and then both ECOs, and
``make handoff`` writes release 1.1's views beside release 1.0's. The run
record Release 1.1, the zero-prompt ECO gives the cells added, the nets
rerouted, the slack before and after, and the verdicts.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - Cells added, removed
     - 458, 379
     - 461, 373
   * - Nets rerouted
     - 1,112
     - 1,123
   * - Setup slack at slow corner, before and after
     - +0.917, +0.641 ns
     - +1.009, +0.824 ns
   * - Hold slack at fast corner, before and after
     - +0.049, +0.050 ns
     - +0.050, +0.050 ns

Both ECO'd revisions gave SIGNOFF PASS in whole runs with ``--record``
(commit bd663a2), the DRC deck's extra rules included, and again with the
release bars from a clean checkout (commit d859bbc), where the own checks
(clock report, scan shift through all 16 chains, pin identity between the
ECO'd revisions) and the hand-off passed. The frozen table found no start
cell moved, and the clock tree, pins, pin order and outline unchanged. The
new case ``zero_prompt`` fails on release 1.0's RTL and passes on release
1.1's.

Release 1.2
-----------

Release 1.2 is the three-lane derivative ``moresca_trk3``: release 1.1's
RTL with ``NUM_LANES`` = 3 in a wrapper, eleven SRAMs, and an outline of
its own (design plan, section Three-lane derivative; integration notes,
section Three-lane derivative). Releases 1.0 and 1.1 are unchanged, and
their rebuilt DEFs match the MD5 sums of their release runs
(``make release-defs``). The figures below come from the whole sign-off
run with ``--record`` on commit 5fdab47, which gave SIGNOFF PASS with the
DRC deck's extra rules included, and from the own checks on the same
layout; the run record Three-lane derivative has them with the worst
paths of each clock.

.. image:: ../runs/moresca_trk3_lanes.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - Target
     - Required
     - ``moresca_trk3``
   * - Core clock, setup at slow corner
     - 8.138 ns, slack 0 or more
     - +0.818 ns
   * - Hold, fast corner
     - 0 or more
     - +0.024 ns
   * - Scan shift at 25 MHz, setup at slow corner
     - slack 0 or more
     - +2.970 ns
   * - Lanes
     - 3
     - 3
   * - Delivered chip-rate multiple (interface specification, section
       Delivered throughput)
     - 38.0 or more
     - 39.05
   * - Sub-block period, three lanes contending
     - 160 cycles at most
     - 157 cycles
   * - Turnaround
     - 32 cycles at most
     - 28 cycles
   * - Chip rate per lane
     - 12.8 or more
     - 13.04 (39.13 for three lanes)
   * - Cells
     - 63,000 planned, 94,500 at most
     - 57,371 without buffers and ties (61,229 synthesized)
   * - Outline
     - about 4:1 (3.75 to 4.25)
     - core 4,008.96 x 1,005.48 µm, 3.99:1; die 4,018.56 x 1,020.60 µm
       (4,101,342 µm²)
   * - Utilization by the plan's definition
     - 48%
     - 48.00% (50.15% routed)
   * - Lane columns, share of each lane's cell area
     - each lane in its own column
     - 98.2%, 95.0%, 100.0%
   * - Static IR drop
     - 2.5% per rail
     - 0.099% (VDD), 0.069% (VSS)
   * - Power, sustained workload
     - no limit; recorded
     - 87.23 mW
   * - SRAM clock lead over its registers
     - 0 to 0.5 ns
     - 0.128 to 0.370 ns (slow)
   * - Port registers from their mean clock arrival
     - 300 ps at most
     - 55 ps (slow)
   * - Scan chains
     - 16 by clock domain, lengths within one
     - 15 of 691 to 692 on ``clk``, one of 74 on ``pclk``; all 16 shift
   * - Coverage, mutants
     - the bench's bars
     - 99.7% lines, 98.3% branches; 26 of 30 and 17 of 20 caught
   * - DRC, LVS, antennas
     - clean
     - clean

The two-lane block's delivered multiple, measured by the same definition
with ``+delivered`` on release 1.0's and 1.1's bench without changing it,
is 25.91, above two lanes' share of 38 (25.3), so it is not a finding on
those releases.

Release 1.2 is commit a702ace. One ``make release`` from a clean checkout
of it took 41 minutes on 15 cores, 37 of them for ``make signoff`` of all
three releases. It gave SIGNOFF PASS with the release bars for the
derivative and for the four layouts of releases 1.0 and 1.1, each with
``record`` within 2% of ``runs/signoff.csv``; every own check passed
(floorplan and scan targets, utilization, clocks, scan shift through all
16 chains of every layout, four-state on both designs, and pin identity
before and after the ECO); the rebuilt DEFs of releases 1.0 and 1.1
matched their release runs; the derivative's DEF equalled that of the
recorded run; and ``make handoff`` wrote the views of all five layouts,
the derivative's stand-alone constraints within 3.2 ps of sign-off's
slack in every mode and corner. The run record Three-lane derivative
gives the verdict lines.

Mutant survivors of release 1.2: a second testbench of the same top,
named under ``[[extra_bench]]`` in ``signoff/moresca_trk3.toml``
(``tb/moresca_trk3_survivors_tb.sv``), kills #29 (a cut symbol run whose
later sub-blocks lie beyond the cut) and #110 (a window that ends before
its packet's sub-blocks). The derivative's function group then caught 27
of 30 and 18 of 20 (run of ``--only design,bench,coverage,mutants`` in the
working tree at the commit that added it, 1c3880e). A release run counts
the main testbench alone and stays at 26 of 30 and 17 of 20. The other
five change nothing that the ports show, each shown by comparing every
port output of the mutant with the RTL's at each clock edge in all runs:
#3 (lane 1's reset released one cycle early, within the specified ready
time), #24 (a never-reset stage that samples 0 while its source is in
reset), #28 (a lane clock gate held open, power only), #101 (a reload of
the held address while ``psel`` stays high, which APB forbids to differ)
and #104 (a theta capture that writes its own value). The run record
Metal-only change lists their diffs. 147 of 10,451
registers of the RTL comparison rest on 64 random runs of 20,000 cycles
instead of a proof; the density rules, the inside of the SRAMs and a
chip-level read of the hand-off views, as for release 1.0; ``make bench``
runs the two-lane bench only, and the three-lane runs go through the
sign-off command's bench check.

Release 2.0
-----------

Release 2.0 brings the two-lane block under 50.0 mW at the sustained
workload in both outlines, with release 1.1's function, cell, ports,
outline, pins and port budgets (design plan, section Low-power revision;
integration notes, section Low-power revision (release 2.0)). The levels
are ``moresca_trk_lp`` and ``moresca_trk_lp_shrink`` (``make final
VARIANT=lp`` or ``lp_shrink``). Synthesis infers 362 clock
gates on the register banks whose enables are idle, and leaves ungated the
registers beside the SRAMs, at the data ports and behind the lane gates.
32 groups of spare cells are placed in each layout. The figures come from
the whole sign-off runs with ``--record`` on commit beef6fd, which gave
SIGNOFF PASS for both configurations with the DRC deck's extra rules, and
from the own checks on the same layouts (run record Low-power revision).

.. image:: ../runs/moresca_trk_lp_lanes.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - Target
     - Required
     - Release 1.1, A
     - 2.0, A (``moresca_trk_lp``)
     - Release 1.1, B
     - 2.0, B (``moresca_trk_lp_shrink``)
   * - Power, sustained workload
     - 50.0 mW at most
     - 55.71 mW
     - 42.22 mW
     - 56.65 mW
     - 41.92 mW
   * - Core clock, setup at slow corner
     - slack 0 or more
     - +0.641 ns
     - +0.886 ns
     - +0.824 ns
     - +1.007 ns
   * - Hold, fast corner
     - 0 or more
     - +0.050 ns
     - +0.044 ns
     - +0.050 ns
     - +0.063 ns
   * - Scan shift at 25 MHz, setup at slow corner
     - slack 0 or more
     - not read
     - +3.051 ns
     - not read
     - +3.216 ns
   * - Sub-block period, turnaround, chip rate per lane
     - 160 cycles, 32 cycles, 12.8
     - 157, 28, 13.07
     - 157, 28, 13.07
     - 157, 28, 13.07
     - 157, 28, 13.07
   * - Outline and pins
     - release 1.1's
     - 3,375.84 x 850.50 µm die
     - equal (frozen check, pin identity)
     - 3,375.84 x 744.66 µm die
     - equal (frozen check, pin identity)
   * - Port-register insertion, ``clk`` slow and fast
     - within 50 ps of release 1.1's
     - 1.681, 0.776 ns
     - +20, -19 ps
     - 1.688, 0.747 ns
     - +40, +28 ps
   * - Port-register insertion, ``pclk`` slow and fast
     - within 50 ps of release 1.1's
     - 0.597, 0.264 ns
     - -47, -28 ps
     - 0.376, 0.158 ns
     - -40, -13 ps
   * - Utilization by the plan's definition
     - reported, outline kept
     - 48%
     - 47.01%
     - 55%
     - 53.83%
   * - SRAM clock lead over its registers
     - 0 to 0.5 ns
     - in the window
     - 0.10 to 0.36 ns (slow)
     - in the window
     - 0.22 to 0.41 ns (slow)
   * - Scan chains
     - 16 by clock domain, lengths within one
     - 16
     - 15 of 456 or 457 on ``clk``, one of 74 on ``pclk``; all 16 shift
     - 16
     - the same
   * - Static IR drop
     - 2.5% per rail
     - within
     - 0.069%
     - within
     - 0.065%
   * - Coverage, mutants
     - the bench's bars
     - met
     - 99.7% lines, 98.3% branches; 28 of 30 and 18 of 20 caught
     - met
     - the same
   * - DRC, LVS, antennas
     - clean
     - clean
     - clean
     - clean
     - clean

By group, the flip-flops went from 33.94 to 21.91 mW (A) and 34.02 to
21.85 mW (B), the clock network from 13.08 to 11.97 mW and 13.87 to
11.35 mW, the combinational logic from 5.69 to 5.33 and 5.76 to 5.71 mW,
and the SRAMs stayed at 3.00 mW (``make power-breakdown``, which gives
power by group, unit and SRAM from the sign-off power runs of releases 1.1
and 2.0).

Release 2.0 is commit 78ed1cf. ``make release`` from a clean checkout of
it ran ``make signoff`` of all four releases in 73 minutes on 15 cores:
SIGNOFF PASS with the release bars for both low-power revisions (31
passed each, ``record`` within 2% of ``runs/signoff.csv``), for the four
layouts of releases 1.0 and 1.1 and for the derivative with its new
die-area goal. Every own check passed (floorplan and scan targets in
drop-in mode, utilization, clocks with the insertion band, scan shift
through all 16 chains, four-state, and pin identity against release 1.1
and between the outlines), and ``make release-defs`` found all seven DEFs
equal to their recorded runs. ``make handoff`` was still writing the views
of the earlier releases when this was written, so that step of the
release run has no result here. The views of both low-power revisions
were written from the recorded runs' layouts in the working build, each
with its stand-alone constraints within 5 ps of sign-off's slack in 12 of
12 mode, corner and check combinations.

Not checked for release 2.0: revision A's ``pclk`` insertion lies 3 ps
inside its band at the slow corner; the enable shares come from the
synthesized netlist, not the routed one; 100 of 22,295 compare points of
the RTL comparison rest on random simulation; and the density rules, the
inside of the SRAMs and a chip-level read of the hand-off views, as for
the earlier releases. Release 2.1 is the first change that uses the spare
cells.

CI runs the lock and design checks of both configurations, revision A's
flow to global placement, its equivalence with the gates as enables, and
the rejection of a moved insertion. ``make enable-share`` gives the share
of cycles in which each inferred clock gate is open, from a gate-level run
of the sustained workload.

Release 2.1
-----------

Release 2.1 adds the ``held`` bit (bit 24) of each lane's ``LANE_STATUS``
and ``ID`` version 0x02 (``ID`` reads 0x4D54_0202) to release 2.0 in both
outlines, as a change in Metal1 to Metal3 with the spare cells (interface
specification, section Held flag (release 2.1); design plan, section
Metal-only change (release 2.1); integration notes, section Metal-only
change (release 2.1)). ``make metal-eco`` makes it on release 2.0's routed
database of each outline (``VARIANT=lp_eco`` or ``lp_shrink_eco``), which
gives the levels ``moresca_trk_lp_eco`` and ``moresca_trk_lp_shrink_eco``.
The figures come from the whole sign-off runs
with ``--record`` on the layouts of commit 34f61b8, which gave SIGNOFF
PASS for both configurations with the DRC deck's extra rules, and from
the own checks on the same layouts (run record Metal-only change). Commit
5309402 rebuilds these layouts byte for byte.

.. image:: ../runs/moresca_trk_lp_eco_change.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - Target
     - Required
     - 2.0, A
     - 2.1, A (``moresca_trk_lp_eco``)
     - 2.0, B
     - 2.1, B (``moresca_trk_lp_shrink_eco``)
   * - Power, sustained workload
     - 50.0 mW at most
     - 42.22 mW
     - 42.22 mW
     - 41.92 mW
     - 41.93 mW
   * - Core clock, setup at slow corner
     - slack 0 or more
     - +0.886 ns
     - +0.886 ns
     - +1.007 ns
     - +1.007 ns
   * - Hold, fast corner
     - 0 or more
     - +0.044 ns
     - +0.044 ns
     - +0.063 ns
     - +0.063 ns
   * - Scan shift at 25 MHz, setup at slow corner
     - slack 0 or more
     - +3.051 ns
     - +0.940 ns (the new clear path)
     - +3.216 ns
     - +1.775 ns
   * - Masks changed against release 2.0
     - Metal1 to Metal3 only
     - (start)
     - Metal1, Via1, Metal2, Via2, Metal3
     - (start)
     - Metal1, Via1, Metal2, Via2, Metal3
   * - Frozen against release 2.0: ports, pins, order, outline, base layers,
       clock tree, Via3 to TopMetal1
     - no change
     - (start)
     - 0 changes in 12 items
     - (start)
     - 0 changes in 12 items
   * - Port-register insertion against release 1.1 (slow, fast)
     - within 50 ps
     - ``clk`` +20/-19, ``pclk`` -47/-28 ps
     - ``clk`` +21/-19, ``pclk`` -46/-28 ps
     - ``clk`` +40/+28, ``pclk`` -40/-13 ps
     - ``clk`` +40/+28, ``pclk`` -39/-13 ps
   * - Scan chains
     - 16 by clock domain, lengths within one
     - 456 to 457 on ``clk``
     - 456 to 457; all 16 shift
     - 456 to 457 on ``clk``
     - 456 to 457; all 16 shift
   * - Coverage, mutants (release 2.1 RTL)
     - the bench's bars
     - 99.7%, 98.3%; 28 of 30, 18 of 20
     - 99.72%, 98.33%; 28 of 30, 18 of 20
     - same
     - same
   * - DRC, LVS, antennas, IR drop
     - clean, 2.5% per rail
     - clean, 0.069%
     - clean, 0.069%
     - clean, 0.065%
     - clean, 0.065%

The change uses 29 of the 288 usable spare cells in revision A and 27 in
revision B (two flip-flops, the next-state and clear gates, two
multiplexers on the read data, two gates for the ``ID`` bits and 12 to 14
buffers on the 2.7 mm wires to lane 0), and changes 65 nets, 29 and 27 of
them new. Every functional net keeps all of its wire and gains only its
branch. The tie nets of the used spare groups lost the branches to the
moved pins and gave way to the new ones. The splice found no shape on
Via3 or above added or moved, and the sign-off's frozen check found the
base layers, the clock tree and Via3 to TopMetal1 unchanged. The layer
comparison of the GDS (``scripts/mask_diff.py``) finds Metal1, Via1,
Metal2, Via2 and Metal3 changed and the other 14 masks equal.

The eight cases of the flag (set in each lane, cleared by a read and not
by a write, the same-cycle hold and read, an APB reset during the read, a
core reset, never set without a zero prompt, and the ``ID``) pass on the
RTL in the sign-off's bench check, on the synthesized netlist, and on both
ECO'd routed netlists (``make bench-netlist``). They fail on release 2.0's
design, and the checks that release 2.0 passes were each seen to fail on a
hand-made faulty copy of the RTL. The sign-off's RTL and equivalence
comparisons pass on both ECO'd netlists.

Not checked for release 2.1: the listing of changed nets with shapes on
Via3 or above is not empty, since the access node, lane 1's start and
zero-prompt nodes and the ``ID`` answer (and in revision B the read data
of bit 24 and a chain neighbour) have no copy without Metal4; their
shapes from Via3 up are held and unchanged, but the list is 4 nets in
revision A and 6 in revision B. Revision B's read data of bit 24 keeps a
Metal4 stub of release 2.0's wire, which its new branch meets at the end.
The tap search is a simulation, not a proof, and rests on the sign-off's
comparisons. 99 and 100 of 6,961 registers' next states in the RTL
comparison rest on 64 random runs of 20,000 cycles, with no difference.
The density rules, the inside of the SRAMs and a chip-level read of the
hand-off views, as for the earlier releases.

Release 2.1 is commit 5309402. ``make release`` from a clean checkout of
it, with an empty build folder, took 89 minutes on 15 cores, 80 of them
for ``make signoff``. It gave SIGNOFF PASS with the release bars for all
nine layouts (1.0 A and B, 1.1 A and B, the derivative, 2.0 A and B, 2.1 A
and B), each with ``record`` within 2% of ``runs/signoff.csv``. Every own
check passed: the floorplan and scan targets, utilization, clocks with the
insertion band, scan shift through all 16 chains of every layout,
four-state, the held-flag cases on both ECO'd netlists, the new-path
slack, and pin identity within each release, against release 1.1 and
2.0, and between the outlines. ``make release-defs`` found all nine DEFs
equal to their recorded runs, and ``make handoff`` wrote the views of all
nine layouts, each with its stand-alone constraints within 5 ps of
sign-off's slack in 12 of 12 mode, corner and check combinations. This
is the first release run whose hand-off step finished, so it also gives
release 2.0's views their first result from a clean checkout.

CI runs the lock, design and bench checks, four-state, the held-flag cases
with the probe of the capture cycle, and the rejection test of the ECO
stage's own checks. ``make bench-netlist`` runs the held-flag cases on a
netlist (``NETLIST=FILE``), or on the RTL with the probe of the capture
cycle (``NETLIST=rtl``). ``make metal-slack``, ``make metal-picture`` and
``make metal-pin-identity`` report on the change, and ``make
metal-checks-fail`` shows its own checks failing on bad inputs.

Release 3.0
-----------

Release 3.0 runs the core clock at 36 times the chip rate, 138.24 MHz
(7.233 ns), with release 2.1's function and RTL, in both outlines, as a
drop-in footprint for release 2.1: the die, core and every pin are
release 2.1's, and macros, placement, tree and routing are new (design
plan, section Faster speed grade (release 3.0); integration notes,
section Speed grade (release 3.0); run record Speed grade). The levels
are ``moresca_trk_fast`` and ``moresca_trk_fast_shrink`` (``make final
VARIANT=fast`` or ``fast_shrink``). The figures come from the whole
sign-off runs with ``--record`` on the layouts of commit 28d7f41, which
gave SIGNOFF PASS for both configurations with the DRC deck's extra
rules, and from the own checks on the same layouts. Commit 511fb1b
rebuilds these layouts byte for byte.

.. image:: ../runs/moresca_trk_fast_layout.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - Target
     - Required
     - 2.1, A
     - 3.0, A (``moresca_trk_fast``)
     - 2.1, B
     - 3.0, B (``moresca_trk_fast_shrink``)
   * - Core clock, setup at slow corner
     - 7.233 ns (3.0), slack 0 or more
     - +0.886 ns at 8.138 ns
     - +0.293 ns
     - +1.007 ns at 8.138 ns
     - +0.173 ns
   * - Hold, fast corner, 50 ps uncertainty
     - 0 or more
     - +0.044 ns
     - +0.067 ns
     - +0.063 ns
     - +0.067 ns
   * - Port budgets
     - specification's; 3.0 with 50 ps more each way
     - met
     - met, worst figure less the insertion change +0.062 ns
     - met
     - met, worst figure less the insertion change +0.049 ns
   * - Power, sustained workload
     - 50.0 mW at most
     - 42.22 mW
     - 47.45 mW
     - 41.93 mW
     - 47.89 mW
   * - Tracked chip rate per lane
     - 14.4 times at least (3.0)
     - 13.07 times
     - 14.71 times
     - 13.07 times
     - 14.71 times
   * - Sub-block period, turnaround
     - 160 and 32 cycles at most
     - 156.68, 28
     - 156.68, 28
     - 156.68, 28
     - 156.68, 28
   * - SRAM lead at slow corner
     - 0.3 to 0.8 ns (3.0)
     - 0.10 to 0.36 ns
     - 0.41 to 0.79 ns
     - 0.10 to 0.36 ns
     - 0.33 to 0.75 ns
   * - Capture registers from their data pin
     - 60 µm at most (3.0)
     - no target
     - 58.9 µm
     - no target
     - 58.9 µm
   * - Port-register insertion against release 1.1 (slow, fast)
     - within 50 ps
     - ``clk`` +21/-19, ``pclk`` -46/-28 ps
     - ``clk`` +28/+5, ``pclk`` -30/-22 ps
     - ``clk`` +40/+28, ``pclk`` -39/-13 ps
     - ``clk`` +13/+18, ``pclk`` -23/-6 ps
   * - Scan chains
     - 16 by clock domain, lengths within one
     - 456 to 457; all 16 shift
     - 456 to 457; all 16 shift
     - 456 to 457; all 16 shift
     - 456 to 457; all 16 shift
   * - Cells (size bar 63,000)
     - 
     - 36,652 synthesized
     - 36,816 synthesized, 43,737 placed
     - 36,652 synthesized
     - 36,816 synthesized, 44,182 placed
   * - Frozen against release 2.1: ports, pins, order, outline
     - no change
     - (start)
     - 0 changes
     - (start)
     - 0 changes
   * - Coverage, mutants
     - the bench's bars
     - 99.72%, 98.33%; 28 of 30, 18 of 20
     - same RTL, same figures
     - same
     - same
   * - DRC, LVS, antennas, IR drop
     - clean, 2.5% per rail
     - clean, 0.069%
     - clean, 0.075%
     - clean, 0.065%
     - clean, 0.098%

Only the SRAM read paths failed at 7.233 ns before the fixes, by up to
0.066 ns, and the clock tree came out 90 ps (B) late against the published
insertion. The SRAM clocks now lead their read-capture registers by 0.3 to
0.8 ns, the capture registers are moved in front of their data pins once
the tree is built, and a stage after routing upsizes the clock trunk until
the port registers meet release 1.1's insertion. The datapath met the
period with synthesis and repair, so the RTL is unchanged and the sub-block
period and turnaround stay at 156.68 and 28 cycles. Power grew by 12.4%
(A) and 14.2% (B) against the clock ratio's 12.5%, and the clock network
and registers keep their shares of release 2.1. The locked testbench
passes on the RTL at 7.233 ns in the sign-off's bench check and its held-flag cases on
both routed netlists (``make bench-netlist``). The APB access bound of 16
``pclk`` cycles, which the locked bench leaves out at 7.233 ns, is checked
by ``make apb-rate`` at that clock over eight phase offsets (7 cycles at
most), and ``make apb-rate-fails`` shows it failing with the core clock
at a sixteenth of its rate. Releases 2.0 and 2.1 get the port-path figure
less their insertion change from ``make port-insertion`` (run record Speed
grade); none is negative.

Not checked for release 3.0: the port figures take output paths from the
layout tool's timer, which reads them below sign-off's, and the APB bench
runs on the RTL without stream traffic. The insertion stage measures with
the flow's extraction, not sign-off's, so the band is met by ``make
clocks`` on the flow's extraction, as for the earlier releases. The
density rules, the inside of the SRAMs and a chip-level read of the
hand-off views, as before.

Release 3.0 is commit 4963ed3. ``make release`` from a clean checkout of
it, with an empty build folder, took 108 minutes on 15 cores, 96 of them
for ``make signoff``. It gave SIGNOFF PASS with the release bars for all
eleven layouts (1.0 A and B, 1.1 A and B, the derivative, 2.0 A and B, 2.1
A and B, 3.0 A and B), each with ``record`` within 2% of
``runs/signoff.csv``, and every size item under the new bar of 63,000
cells (the derivative, at 57,371, is the largest). Every own check passed,
among them the port figure less the insertion change for releases 2.0 to
3.0 (2.0: 0.024 ns (A) and 0.035 ns (B), both on west input hold), the
speed grade's SRAM window and its rejection of release 2.0's layout, the
APB access bench and pin identity of release 3.0 against releases 2.1 and
1.1 and between the outlines. ``make release-defs`` found all eleven DEFs
equal to their recorded runs, and ``make handoff`` wrote the views of all
eleven layouts, each with its stand-alone constraints within 5 ps of
sign-off's slack in 12 of 12 combinations.

``make release`` ran again from a clean checkout of commit 407c2a4, which
differs from commit 4963ed3 in the documents, in one make function for
the pin tables of releases 2.1 and 3.0 and in a comment, with an empty
build folder on a new machine. It took 107 minutes, 97 of them for
``make signoff``, and gave SIGNOFF PASS with the release bars for the same
eleven layouts. Every own check passed, all eleven DEFs were equal to their
recorded runs and every layout's stand-alone constraints came within 5 ps
of sign-off's slack (run record Speed grade, section Release run).

CI runs the lock and design checks of both configurations, revision A's
flow to global placement at 7.233 ns, the APB access bench and its
rejection of a slow core clock, and the rejection test of the port-path
figure. ``make port-insertion`` gives each interface's worst port-path
slack less the port registers' insertion change against release 1.1, for
releases 2.0 to 3.0. A negative figure fails release 3.0 and is listed for
the others. ``make groups`` lists the setup endpoints by group (SRAM read,
SRAM inputs, each lane unit, ports by interface, crossings) at a stage
(``STAGE=3_3_place_gp``, ``4_1_cts`` or ``6_final``), or the hold
endpoints with ``GROUPS_CORNER=fast``.

Release 4.0
-----------

Release 4.0 is the compact derivative ``moresca_trk_compact``: release
2.1's function and register interface (the held flag, ``ID`` 0x4D54_0202)
at 122.88 MHz, with each lane's 2,048-sample ring in one 512x64 SRAM
instead of two 512x32 SRAMs, six macros instead of eight, in an outline of
its own at 60% utilization (design plan, section Compact derivative
(release 4.0); interface specification, section Compact derivative
(release 4.0); integration notes, section Compact derivative (release
4.0); run record Compact derivative). ``make final VARIANT=compact``
builds it. The new ring, its wrapper and the lane control's read cadence
are in ``rtl/compact/`` and are chosen by this level's design description,
so release 2.1's sources and every earlier layout stay as they were. The
figures come from the whole sign-off run with ``--record`` on the layout
of commit 3abd950, which gave SIGNOFF PASS with the DRC deck's extra
rules, and from the own checks on the same layout. A stage after routing
buffers the nets that sign-off's maximum RC would take over the slew and
load limits (run record Compact derivative).

.. image:: ../runs/moresca_trk_compact_layout.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - Target
     - Required
     - 2.1, A
     - 4.0 (``moresca_trk_compact``)
   * - Die area
     - 2,296,900 µm² at most
     - 2,871,152 µm²
     - 2,216,943 µm² (-22.8%)
   * - Utilization by the plan's definition
     - about 60%
     - 47.0%
     - 60.00% (63.27% after routing)
   * - Core outline
     - about 4:1
     - 3,366.24 x 835.38 µm
     - 2,937.60 x 737.10 µm, 3.99:1
   * - Core clock, setup at slow corner
     - 8.138 ns, slack 0 or more
     - +0.886 ns
     - +1.023 ns
   * - Hold, fast corner
     - 0 or more
     - +0.044 ns
     - +0.084 ns
   * - Power, sustained workload
     - 50.0 mW at most
     - 42.22 mW
     - 41.58 mW
   * - Static IR drop
     - 2.5% per rail
     - 0.069%
     - 0.101%
   * - Sub-block period, turnaround
     - 160 and 32 cycles at most
     - 156.68, 28
     - 156.68, 31
   * - Tracked chip rate per lane
     - 12.8 times at least
     - 13.07 times
     - 13.07 times
   * - SRAM lead at slow corner
     - 0 to 0.5 ns
     - 0.10 to 0.36 ns
     - 0.04 to 0.42 ns
   * - Capture registers from their data pin
     - 60 µm at most
     - no target
     - 58.9 µm
   * - Port registers from their mean clock arrival
     - 300 ps at most
     - met
     - 55 ps (slow)
   * - Pins against release 2.1
     - same edges, layers and order, on track
     - not applicable
     - 336 of 336 (``make compact-pin-order``)

The locked testbench passes on the RTL (the sign-off's bench check, 12
runs, and ``tb/run_bench_compact.sh``, which names the wide macro's model
beside the locked run script) and on the synthesized and routed netlists
(the sign-off's gate-level check),
and the held-flag cases pass on the routed netlist (``make
bench-netlist``). The ring's unit testbench (``make ring-bench``) checks
the ring against a plain memory model, with sub-blocks starting at each
place of a word, for which the lane status reports turnarounds of 28 to
31 cycles and a period of 157, and ``make ring-bench-fails`` shows it
rejecting a ring that writes a new beat ahead of the waiting ones. The
sign-off's mutant check caught all eight mutants drawn in the new sources.
``make ring-gates`` finds no inferred gate on the 757 registers within
four cells of a ring SRAM (review row G1).

The SRAMs take 3.51 mW against release 2.1's 3.00 mW. Each wide access
costs 39.5 pJ at the typical corner of the power run, 2.3 times a narrow
one, so the plan's expected saving of about 0.1 mW (review row G2) turned
into 0.51 mW more. No credit had been taken for it, and the block's total
is 41.58 mW.

Not checked for release 4.0: the SRAM lead window holds on the flow's
extraction, with 43 ps to spare on the record queue's earliest register.
The unit testbench leaves out a ring write in the first cycles after
reset, sub-blocks that wait, slots outside the window and more than one
lane. The density rules, the inside of the SRAMs and a chip-level read of
the hand-off views, as for the earlier releases.

``make release`` ran from a clean checkout of commit 5b597a7 with an
empty build folder and took 116 minutes, 104 of them for ``make signoff``.
It gave SIGNOFF PASS with the release bars for all twelve layouts (1.0 A
and B, 1.1 A and B, the three-lane derivative, 2.0 A and B, 2.1 A and B,
3.0 A and B, and the compact derivative), each with ``record`` within 2%
of ``runs/signoff.csv``. Every own check passed, the compact derivative's
pin order against release 2.1 among them, ``make release-defs`` found all
twelve DEFs equal to their recorded runs, and ``make handoff`` wrote the
views of all twelve layouts, 0 of 12 slack figures off by more than 5 ps
in each. Release 3.0's insertion stage, which now shares its route ending
with the compact derivative's ECO stage, gave the same lines and DEFs as
in release 3.0's own release run.

CI runs the lock, design and bench checks of the level, the ring's unit
testbench and its rejection case, the flow to global placement with its
equivalence check and early sign-off, the floorplan check, the listing of
gates beside the ring SRAMs and the pin-order check's rejection of a
swapped pair. ``make signoff-4.0`` signs off the level with its own
checks, and ``make ring-gates-fails`` shows the gate listing naming the
write queues when nothing is kept ungated.
