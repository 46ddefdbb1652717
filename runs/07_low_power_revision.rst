Low-power revision
==================

Release 2.0 is the two-lane block at 50.0 mW or less in both of release
1.1's outlines, as a drop-in for release 1.1 (design plan, section
Low-power revision). Its levels are ``moresca_trk_lp`` (revision A's
outline) and ``moresca_trk_lp_shrink`` (revision B's). The RTL is release
1.1's patched copy, unchanged, and the testbench is release 1.1's.

Power of release 1.1
--------------------

``make power-breakdown`` splits the sign-off power check's own figures
(``power/instances.tsv``, the activity of the sustained workload on the
routed netlist, 16,247 cycles at 8.138 ns) by group and by unit. The
clock network is every cell found by tracing back from a register, gate
or SRAM clock pin to a port. Leakage is its own line.

.. list-table:: Release 1.1 at the sustained workload (mW)
   :header-rows: 1

   * - Group
     - Revision A
     - Revision B
   * - Flip-flops
     - 33.94
     - 34.02
   * - Clock network
     - 13.08
     - 13.87
   * - Combinational
     - 5.69
     - 5.76
   * - SRAMs
     - 3.00
     - 3.00
   * - Leakage
     - 0.01
     - 0.01
   * - Total (sign-off ``power_mw``)
     - 55.71
     - 56.65

The flip-flops are 61% of the power. 5,194 of the 6,949 change their Q in
fewer than 1% of cycles, and such a flip-flop costs 4.83 µW of clock-pin
power, so the flip-flops' cost is almost all clock. The leaf buffers add
1.32 µW a register (revision A). A register gated with enable share e
therefore saves about (1 - e) x 6.2 µW. The lane gates pass 85.7% of
``clk`` edges in this workload, so they save little.

By unit, the registers that rarely change are in the queues and stores:
``u_runs`` and ``u_records`` (every register quiet), ``u_windows`` (95%),
dispatch (95%), ``u_control`` (83%), the core registers (100%) and, behind
the lane gate, ``u_loop`` (76%). The derotator and correlator registers
change in most cycles.

Each SRAM wrapper enables its macro on exactly the cycles that read or
write it. The activity shows enabled cycles equal to read plus write
cycles on all eight macros in both revisions. The four ring SRAMs are
enabled in 35 to 36% of cycles (18% reads, 18% writes) and take 0.74 mW
each, 17 pJ an access. The symbol SRAMs and the queues are enabled in
under 5% of cycles. So the SRAMs keep their enables.

Clock gates
-----------

Synthesis infers one ``sg13g2_slgcp_1`` for each bank of 4 to 8 bits that
share a load enable (``tools/synth.tcl``). ``flow/ungated_registers.tcl``
lists the registers to leave on their clock, found on release 1.1's
netlist with the procedures of the clock check: 1,264 beside an SRAM, 212
at the data ports, and 1,972 behind the two lane gates.

The first layout also gated the registers behind the lane gates: 590
gates on 4,267 bits. It read 36.82 mW (A) and 36.35 mW (B), but the gates
nested behind a lane gate made the longest branch of the tree, and the
tree builder padded every other branch to it. The port registers' mean
arrival rose by 0.260 ns (slow) and 0.070 ns (fast) in revision A and by
0.195 and 0.094 ns in B, far outside the chip's 50 ps. With the lane
gates' registers left alone, 362 gates cover 2,654 bits and the tree keeps
release 1.1's depth.

The gate-level run of the workload on the synthesized netlist
(``make enable-share``) measures each gate's enable:

.. list-table:: Enable share of the inferred gates, each lane alike
   :header-rows: 1

   * - Unit
     - Gated bits
     - Gates
     - Enable share
   * - ``u_control``
     - 287
     - 39
     - 14.5%
   * - ``u_windows``
     - 305
     - 42
     - 3.2%
   * - ``u_runs``
     - 222
     - 34
     - 0.1%
   * - ``u_records``
     - 238
     - 30
     - 0.3%
   * - dispatch
     - 342
     - 45
     - 0.0%
   * - core registers
     - 160
     - 20
     - 0.0%
   * - symbol router
     - 33
     - 5
     - 0.3%
   * - record queue
     - 16
     - 3
     - 1.7%

By the estimate above, the 2,654 gated bits save about 15.8 mW less the
gates' own clock power (about 1.8 mW), so about 14 mW. The measured
saving is in the table under Recorded sign-off.

To gate a register with an asynchronous reset, synthesis needs the reset
timed to the clock, so it reads ``constraints/moresca_trk_lp_synthesis.sdc``
beside the functional constraints: the resets lose their exceptions there,
and ``test_mode`` gets an input delay. Without it no enable of the ``clk``
domain was taken. The 28 registers that are constant or equal to another
in release 1.1's netlist go, because a kept register keeps its enable
multiplexer. The sign-off RTL comparison passed with them gone.

Layout
------

The floorplan, pins and macros are release 1.1's. The gates take
``scan_en`` as test enable in the floorplan hook, which removes 101 tie
buffers. 32 groups of spare cells (352 cells) are placed after global
placement. The root of revision A's ``pclk`` takes two buffers, because
its port registers arrived 0.19 ns ahead of release 1.1's.

Revision B's first routed layout had five SRAM data pins over their
0.595 ns slew limit (up to 0.69 ns after extraction), each driven by a
NAND3 across the 40 µm halo. A 20% slew margin in the repair after global
routing left them, since the router's estimate was below the extraction.
A hook before global routing now buffers every SRAM input whose driver
stands across the halo (771 buffers) and keeps the 20% margin in that
repair alone, which also buffered a 940 µm net into lane 0's ring that
read 2.64 ns. Revision A met every limit without the hook, and with it
two flip-flops of the west report pipeline went over their load limit,
so only revision B uses it. A margin on every repair stage changed the
clock tree and put revision B's ``clk`` insertion 77 ps high.

Recorded sign-off
-----------------

A whole sign-off run of each configuration with ``--record``, the DRC
deck's extra rules included, on commit beef6fd (revision A's DEF MD5
f58ce619a85191529cc17a4f923f9383, revision B's
8c57ed5310229ecc3fd616798e5b1b43), wrote the rows of ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS moresca_trk_lp: 30 passed; not applicable: rebuilt, levels, faults, record
   figures: power_mw=42.220 setup_slack_ns=0.886 hold_slack_ns=0.0436 drc 2291 s
   SIGNOFF PASS moresca_trk_lp_shrink: 30 passed; not applicable: rebuilt, levels, faults, record
   figures: power_mw=41.921 setup_slack_ns=1.007 hold_slack_ns=0.0634

.. list-table:: Power by group at the sustained workload (mW), ``make power-breakdown``
   :header-rows: 1

   * - Group
     - 1.1, A
     - 2.0, A
     - 1.1, B
     - 2.0, B
   * - Flip-flops and gates' own registers
     - 33.94
     - 21.91
     - 34.02
     - 21.85
   * - Clock network, clock gates included
     - 13.08
     - 11.97
     - 13.87
     - 11.35
   * - Combinational
     - 5.69
     - 5.33
     - 5.76
     - 5.71
   * - SRAMs
     - 3.00
     - 3.00
     - 3.00
     - 3.00
   * - Leakage
     - 0.01
     - 0.01
     - 0.01
     - 0.01
   * - Total
     - 55.71
     - 42.22 (-24.2%)
     - 56.65
     - 41.92 (-26.0%)

The flip-flops save 12.0 and 12.2 mW and the tree 1.1 and 2.5 mW, against
the estimate of about 14 mW. Both revisions are 8 mW under the goal of
50.0 mW, so the next levers (tree power, operand holding) were not needed.

.. list-table:: Both revisions against release 1.1
   :header-rows: 1

   * - Figure
     - 1.1, A
     - 2.0, A
     - 1.1, B
     - 2.0, B
   * - Setup, slow corner (ns)
     - +0.641
     - +0.886
     - +0.824
     - +1.007
   * - Hold, fast corner (ns)
     - +0.050
     - +0.044
     - +0.050
     - +0.063
   * - Scan shift setup, slow (ns)
     - not read
     - +3.051
     - not read
     - +3.216
   * - Synthesized cells
     - 40,638
     - 36,778
     - 40,638
     - 36,778
   * - Utilization, plan's definition (routed)
     - 48.0%
     - 47.0% (49.3%)
     - 55.0%
     - 53.8% (56.5%)
   * - Static IR drop
     - not read
     - 0.069%
     - not read
     - 0.065%
   * - Mutants, general and control
     - not read
     - 28 of 30, 18 of 20
     - not read
     - 28 of 30, 18 of 20

The release 1.1 figures are those of ``runs/signoff.csv``. The mutant
figures are the sign-off command's own run.

Worst paths at the slow corner
------------------------------

Read from the setup and hold reports of the recorded runs (functional
mode):

- ``clk``, setup: revision A +0.886 ns from lane 0's CORDIC ``magnitude[3]``
  to the loop's ``amplitude[14]``, revision B +1.007 ns from ``u_loop.turn[0]``
  to the interpolator's ``total_q[21]``. Both lie behind the lane gate,
  which the inferred gates leave alone.
- ``pclk``, setup: +8.742 ns (A) and +8.911 ns (B), from ``paddr`` to
  ``prdata`` in the APB block.
- Bounded paths: A +3.051 ns from ``cross_address[8]`` to
  ``cross_read_data[3]``; B +1.364 ns from ``scan_en`` to a ring write-queue
  register, under the 8 ns bound of the static ports.
- Recovery: +1.935 ns (A) and +2.022 ns (B), from a reset synchronizer to
  dispatch's and lane 0's registers.
- Hold at the fast corner: ``clk`` +0.044 ns (A) and +0.063 ns (B), from
  ``sym_data`` to the symbol router's port register; ``pclk`` +0.134 and
  +0.142 ns, from ``paddr[11]`` to ``cross_address[9]``.

The gates' enable checks are timed as the latch inputs of the gate cells,
and none of them is among the worst paths of any mode or corner.

Own checks
----------

On the recorded layouts:

- ``make check-floorplan`` in drop-in mode: 0 failures on both. Die and
  rows equal release 1.1's. Utilization 47.01% (A) and 53.83% (B),
  reported. Lane columns hold 95.8% and 100.0% (A) and 93.0% and 100.0%
  (B) of each lane's cell area.
- ``make utilization``: band density after routing 37 to 46% (A) and 43 to
  52% (B) in every 200 µm bin.
- ``make clocks``: PASS at both corners on both. SRAM leads 0.10 to 0.36 ns
  (A) and 0.22 to 0.41 ns (B) at the slow corner. Port registers within
  40 ps (A) and 42 ps (B) of their mean. The insertion against release
  1.1's is in the table below.
- ``make scan-shift``: 16 of 16 chains on both routed netlists, 15 of 456
  or 457 on ``clk`` and one of 74 on ``pclk``.
- ``make fourstate VARIANT=lp``: 408 checks, none with an unknown control
  output.
- ``make lp-pin-identity``: 336 signal pins equal to release 1.1's in each
  outline, and revision B's kept edges equal to revision A's.

.. list-table:: Mean arrival at the port registers against release 1.1 (ns)
   :header-rows: 1

   * - Clock, corner
     - 1.1, A
     - 2.0, A
     - 1.1, B
     - 2.0, B
   * - ``clk``, slow
     - 1.681
     - 1.701 (+0.020)
     - 1.688
     - 1.728 (+0.040)
   * - ``clk``, fast
     - 0.776
     - 0.757 (-0.019)
     - 0.747
     - 0.775 (+0.028)
   * - ``pclk``, slow
     - 0.597
     - 0.550 (-0.047)
     - 0.376
     - 0.336 (-0.040)
   * - ``pclk``, fast
     - 0.264
     - 0.236 (-0.028)
     - 0.158
     - 0.145 (-0.013)

The new checks were each seen to reject a bad input:
``make check-floorplan-fails`` runs the drop-in mode on a floorplan with
another die and no rows, and ``make clocks-insertion-fails`` feeds a
report whose ``clk`` mean moved by 60 ps. The same-outline pin comparison
rejects a west pin moved by one track (``make pin-identity-fails``).

Not checked
-----------

- Revision A's ``pclk`` lies 47 ps under release 1.1's at the slow corner,
  3 ps inside the band. A third root buffer would put it about 50 ps over,
  and no finer step was tried.
- The spare cells were not used in a trial ECO.
- The enable shares come from the synthesized netlist in the simulator,
  not from the routed one.
- 100 of 22,295 compare points of the RTL comparison rest on random
  simulation.
- The mutant survivors of release 1.2 remain, since the testbench is
  locked for this release.
- The density rules and the inside of the SRAMs, as for earlier releases.

Release run
-----------

``make release`` from a clean checkout of commit 78ed1cf, with
``build/`` on an empty cache folder:

.. code-block:: text

   SIGNOFF PASS moresca_trk: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS moresca_trk_shrink: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS moresca_trk_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS moresca_trk_shrink_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS moresca_trk_lp: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS moresca_trk_lp_shrink: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS moresca_trk3: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff: releases 1.0, 1.1, 1.2 and 2.0 took 73 min

Every own check passed, the clock insertion band of both low-power
revisions included, and ``make release-defs`` found the seven DEFs equal
to their recorded runs (the low-power ones f58ce619 and 8c57ed53). The
hand-off step was still running when this record was written and has no
result here.
