Release 1.1, the zero-prompt ECO
================================

Release 1.1 makes a lane keep the previous angle on a sub-block whose
prompt is zero in both components, in place of the CORDIC's 18,177. The
change was made as an ECO on the routed databases of both revisions of
release 1.0, which keeps their placement, clock tree and pins.

The change
----------

The RTL patch makes ``trk_cordic`` load angle 0 and step 12 at its start
when both prompt components are zero, so the loop engine sees no change of
angle and the frequency holds. It changes the next state of 20 registers
in each lane, the 16 of ``angle`` and the 4 of ``step``. The testbench
patch reads release 1.1's records, which the reference model gives with its
zero-prompt switch on. Only the cases ``edges`` and ``zero_prompt`` hold
zero prompts, so only their records change.

On release 1.0's RTL with the patched testbench, the ``zero_prompt`` run
fails as it should:

.. code-block:: text

   ERROR ...: lane 0: f stepped by 3633 on the zero prompt of record line 66 instead of holding
   ERROR ...: lane 0: f jumped by -3749 on the sub-block after a zero prompt
   run zero_prompt: 40 errors, 38 mismatched records of 104
   BENCH FAIL MISMATCH lane 0 record 66 (packet 0x0e00 sub-block 66, case lane 0): frequency 0x1848, expected 0xa17; phase 0x276c, expected 0xb5e0;

On the patched RTL it passes, and so do the other eleven runs:

.. code-block:: text

   zero prompts: 1 marked in the case, 1 seen, 1 held
   run zero_prompt: 264 records checked, 39 register accesses
   BENCH PASS

On release 1.0's RTL, ``edges`` fails as well, and the other ten runs pass.

The ECO stage
-------------

No tool computes a functional patch, so the stage copies logic from the
resynthesized patched RTL. ``scripts/eco_cones.py`` walks back from the D
pin of each changed register to registers, macros and ports, and writes
the 488 cells of these cones, with their leaves named by register, as
edits for the database. ``flow/eco.tcl`` then works on each revision's
routed release database:

#. removes the fill cells and starts incremental global routing,
#. adds the cone cells, moves each changed register's D pin onto its new
   cone and sweeps the old cone's gates, which now drive nothing,
#. starts each new cell at the centre of the placed cells that it
   connects, and legalizes the new cells with every release cell locked,
#. repairs fanout and setup (margin 0.3 ns) on the new logic alone, with
   every release cell and net held except the cone leaves,
#. routes the new and changed nets, repairs antennas and fills the rows.

Signing off the first version showed the need for the last two steps. The
new cones came straight from synthesis, so the ``step`` registers drove up
to 11 loads (the limit is 8) and the worst setup slack fell to +0.118 ns on
a ripple path through the new ``angle`` adder:

.. code-block:: text

   fail fanout/func/slow_1p08V_125C: 6 pins over; worst g_lane[1].u_lane.u_loop.u_cordic.step[1]$_DFFE_PN0P_/Q 11 (at most 8)
   figures: setup_slack_ns=0.11806 hold_slack_ns=0.050158

Repair of the new logic then buffered the six overloaded nets, took out
the buffers that synthesis had left in the cones and resized cells on the
new ``angle`` paths, which brought the worst setup slack back to +0.641 ns.
A run after that found that repair had shifted nine release cells
next to the new ones, by up to 5.3 µm. A pattern in the frozen table's
exceptions had hidden this. The release cells now stay locked through
repair, and the frozen table lists every removed cell by name
(``make eco-frozen`` writes the list from the stage's report, and the
stage fails when the list no longer matches).

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - Cone cells copied
     - 488
     - 488
   * - Cells removed (old cones and their buffers)
     - 379
     - 373
   * - Cells added, after repair
     - 458
     - 461
   * - Nets routed by the stage
     - 666
     - 672
   * - Stage run time, four threads
     - about 1 minute
     - about 1 minute

Sign-off
--------

Each ECO configuration keeps the locked limits and adds a frozen table
against its revision's routed release database (ports, pins, pin order,
outline, placement and clock tree, with the removed cells listed), and
goals on cells added (at most 560, from the 488 cone cells and their
buffers) and nets rerouted (at most 1,400, from the stage's 670 nets and
as many neighbours again). equiv compares the final netlist with the
resynthesized patched RTL, and rtl with the patched Verilog.

The whole runs with ``--record`` on commit bd663a2 (the ECO of c6eb5a7), which wrote the ECO
rows of ``signoff.csv``, gave:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  drc          3 of 3 items passed, 3623 s
   SIGNOFF PASS moresca_trk_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS  drc          3 of 3 items passed, 3402 s
   SIGNOFF PASS moresca_trk_shrink_eco: 30 passed; not applicable: rebuilt, levels, faults, record

These runs include the DRC deck's extra rules. No start cell moved
(``cells_moved`` 0) in either revision.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A, 1.0
     - Revision A, 1.1
     - Revision B, 1.0
     - Revision B, 1.1
   * - Setup slack, slow, functional
     - +0.917 ns
     - +0.641 ns
     - +1.009 ns
     - +0.824 ns
   * - Hold slack, fast
     - +0.049 ns
     - +0.050 ns
     - +0.050 ns
     - +0.050 ns
   * - Setup slack, slow, shift
     - +3.260 ns
     - +3.260 ns
     - +2.306 ns
     - +2.306 ns
   * - Power
     - 55.70 mW
     - 55.71 mW
     - 56.64 mW
     - 56.65 mW
   * - Static IR drop
     - 0.10%
     - 0.10%
     - 0.08%
     - 0.08%
   * - Cells added, removed
     -
     - 458, 379
     -
     - 461, 373
   * - Nets rerouted
     -
     - 1,112
     -
     - 1,123
   * - Lines, branches covered
     - 99.7%, 98.3%
     - 99.7%, 98.3%
     - same
     - same
   * - Mutants caught, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
     - same
     - same

The worst setup path of release 1.1 runs from ``step`` through the new ``angle`` adder of a
CORDIC, which synthesis built as a ripple chain. It meets with +0.641 ns,
above the 0.3 ns margin of the stage's repair.

From a clean checkout
---------------------

A clean checkout of commit c6eb5a7 ran ``make release``. It rebuilt
release 1.0 with the same DEF of both revisions as the release run of
release 1.0, and both release sign-offs passed again. Both ECO stages and
their sign-offs then ran, and every check passed but ``record``, since
``signoff.csv`` had no ECO rows yet, so that run stopped before the
hand-off. After the recorded runs had written the rows (commit d859bbc),
the same checkout, brought to that commit, ran the ECO stage and sign-off
of each revision again with the release bars, the own checks and the
hand-off:

.. code-block:: text

   SIGNOFF PASS moresca_trk_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS moresca_trk_shrink_eco: 31 passed; not applicable: rebuilt, levels, faults
   SCAN SHIFT PASS: 16 of 16 chains
   pins: PASS, 336 signal pins identical in the chip's frame and on their tracks
   compare_slack: 0 of 12 figures off by more than 5 ps

``make clocks`` passed on both ECO'd revisions. The ECO stage gave the same
DEF in the clean checkout as in the working tree, and the removed cells
matched the committed lists. The hand-off's LEF views and pin tables of
release 1.1 are the same files as release 1.0's, and its stand-alone
constraints gave sign-off's worst slack within 0.5 ps.

Not checked
-----------

A single ``make signoff`` from a clean checkout through release 1.0 and
both ECOs with every check passing was not run in one piece: the pieces
above ran from the same checkout, before and after the ECO rows of
``signoff.csv`` were committed. The density rules of the DRC deck were not
run, and the SRAMs' insides are not checked by DRC or LVS.
