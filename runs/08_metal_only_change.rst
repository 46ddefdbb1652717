Metal-only change
=================

Release 2.1 adds the ``held`` bit of ``LANE_STATUS`` and ``ID`` version
0x02 to release 2.0 in both outlines, in Metal1 to Metal3 alone, with the
spare cells (design plan, section Metal-only change (release 2.1)). Its
levels are ``moresca_trk_lp_eco`` (revision A's outline) and
``moresca_trk_lp_shrink_eco`` (revision B's). ``make metal-eco`` starts
from release 2.0's routed database of each outline, which rebuilt
byte-identical to the release list on this machine.

Change
------

.. list-table:: Size of the change, ``make metal-eco``
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - Spare cells used, of 288
     - 29 (2 flip-flops, 4 AND2/NAND2, 5 OR2, 1 NOR2, 3 MUX2, 14 buffers)
     - 27 (2 flip-flops, 4 AND2/NAND2, 5 OR2, 1 NOR2, 3 MUX2, 12 buffers)
   * - Nets changed, of them new
     - 65, 29
     - 65, 27
   * - Changed nets with shapes on Via3 or above
     - 4, none of those shapes added or moved
     - 6, none of those shapes added or moved
   * - Existing nets that gain a branch, all their wire kept
     - 17
     - 17
   * - Wire pieces cut back from moved pins
     - 141 on 24 nets
     - 158 on 27 nets
   * - Tie-net pieces that gave way to the branches
     - 138 on 9 tie nets
     - 124 on 10 tie nets
   * - Lane 0 wires (clear and flag)
     - 2,743 and 2,734 µm, 6 repeaters each
     - 2,729 and 2,719 µm, 6 repeaters each
   * - Routing violations of the spliced layout
     - 0
     - 0

The changed nets with shapes on Via3 or above are taps: the access node,
lane 1's inverted start and zero-prompt nodes and the ``ID`` answer in
both revisions, and in revision B also the read data of bit 24, whose
Metal4 piece stays as a stub that the new branch meets at its end, and a
chain neighbour. The access node has no copy, and the others' copies all
reach Metal4, so the list is not empty. Their shapes from Via3 up are held
as special wiring while the branches are routed, and the splice fails on
any such shape that is added or moved. Every functional net keeps all of
its wire. Only the tie nets of the used spare groups gave way, within
Metal1 to Metal3.

.. list-table:: Masks against release 2.0's GDS, ``scripts/mask_diff.py``
   :header-rows: 1

   * - Mask
     - Revision A, differing area (µm²)
     - Revision B, differing area (µm²)
   * - Activ, GatPoly, Cont, pSD, nSD, NWell
     - 0
     - 0
   * - Metal1
     - 5.4
     - 24.3
   * - Via1
     - 2.9
     - 2.8
   * - Metal2
     - 559.1
     - 662.6
   * - Via2
     - 9.5
     - 10.9
   * - Metal3
     - 1,869.8
     - 1,554.8
   * - Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2
     - 0
     - 0

Attempts
--------

Three ways of routing the branches were tried on revision A before the
one that the stage uses.

1. The changed nets gaining a branch kept only their tap and new pins and
   held their own wire as special wiring, with the tap at a pin. The
   router's new via into the tap pin doubled the kept via there, which
   the check of the whole layout read as 12 violations (cut shorts and
   overlaps at four taps, and one short at a spare AND2 whose output pin
   is shut in). Dropping the doubled vias and the pieces that lie on the
   kept wire left 1 to 8.
2. Every changed net was loaded as routed, with its pins, and the router
   was left to add the branches and mend the taps. With the top layer at
   Metal3 it routed anew the three nets that reach Metal4; with Metal5 it
   moved Metal4 pieces of the ``ID`` answer (revision A) and of the read
   data (revision B). The splice rejected both.
3. The tap became a piece of the kept wire: in the scratch session a pin
   marks a Metal2 or Metal3 piece of at least 1 µm nearest to the new pins,
   and the branch is routed to it. The tie nets of the used groups stay
   routed and may give way, which cleared the shut-in pins. The whole
   layout then has no violation in either revision.

The comparisons found two taps that the first node search had taken from
too few patterns. The write flag's copy was the register's next state,
equal to it except in the cycle that loads it, so the clear path began at
``paddr`` and missed setup by 6.86 ns. Lane 1's zero-prompt node decoded
16 of the 22 prompt bits, so the equivalence check found the lane's flag
unmatched. The query now flips each biased source alone in a share of
the patterns, and the write flag is taken only from the register's own
output and its buffers. ``eco/held_status_avoid.txt`` keeps two cells
out of the mapping, each with the reason seen in one of these runs.

Own checks
----------

.. list-table:: Own checks on both ECO'd layouts
   :header-rows: 1

   * - Check
     - Revision A
     - Revision B
   * - ``make scan-shift`` with the ECO's chain report
     - 16 of 16; chains 1 and 11 hold 457
     - 16 of 16; chains 1 and 13 hold 457
   * - ``make check-floorplan`` on the ECO'd DEF, drop-in mode
     - 0 failures; 15 chains on ``clk`` of 456 to 457
     - 0 failures; 15 chains on ``clk`` of 456 to 457
   * - ``make clocks``, port registers against release 1.1 (slow, fast)
     - ``clk`` +0.021, -0.019 ns; ``pclk`` -0.046, -0.028 ns
     - ``clk`` +0.040, +0.028 ns; ``pclk`` -0.039, -0.013 ns
   * - ``make fourstate VARIANT=lp_eco`` (release 2.1 RTL)
     - 408 checks, none unknown
     - same RTL
   * - ``make bench-netlist`` on the routed netlist
     - BENCH PASS
     - BENCH PASS

Revision A's ``pclk`` mean is 1 ps further inside the band than release
2.0's (-0.046 against -0.047 ns).

.. list-table:: Slack at the new endpoints, ``make metal-slack`` with the recorded runs' extraction (ns)
   :header-rows: 1

   * - Endpoint
     - A, setup (slow)
     - A, hold (fast)
     - B, setup (slow)
     - B, hold (fast)
   * - Lane 0 flag, D
     - +0.939
     - +0.359
     - +1.775
     - +0.452
   * - Lane 1 flag, D
     - +2.020
     - +0.443
     - +3.477
     - +0.380
   * - Read capture of bit 24, D
     - +2.852
     - +0.583
     - +3.130
     - +0.394
   * - ``prdata`` bits 8 and 9, D
     - +6.152, +6.286
     - +0.269, +0.250
     - +6.002, +6.000
     - +0.388, +0.394
   * - Scan data of both flags and of their successors (shift mode)
     - +38.634
     - +0.120
     - +38.350
     - +0.201

The lane 0 flag's worst path is the clear from the write flag, a ``pclk``
register, across about 2.7 mm to the lane. It is timed against the 8 ns
bound of the crossings, in both modes. No hold repair was needed.

Sign-off
--------

Both configurations ran whole, with the DRC deck's extra rules and
``--record``, on the layouts of commit 34f61b8, which wrote their rows of
``runs/signoff.csv``. Revision A:

.. code-block:: text

   PASS  antenna 1 of 1 items passed, 71 s
   PASS  bench 16 of 16 items passed, 133 s
   PASS  slack 42 of 42 items passed, 158 s
   PASS  equiv 6 of 6 items passed, 204 s
   PASS  frozen 12 of 12 items passed, 282 s
   PASS  clocks 16 of 16 items passed, 284 s
   PASS  power 4 of 4 items passed, 474 s
   PASS  routing 6 of 6 items passed, 508 s
   PASS  lvs 12 of 12 items passed, 712 s
   PASS  mutants 2 of 2 items passed, 728 s
   PASS  rtl 7 of 7 items passed, 733 s
   PASS  drc 3 of 3 items passed, 2041 s
   PASS  goals 7 of 7 items passed, 0 s
   SIGNOFF PASS moresca_trk_lp_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Revision B:

.. code-block:: text

   PASS  antenna 1 of 1 items passed, 74 s
   PASS  bench 16 of 16 items passed, 98 s
   PASS  equiv 6 of 6 items passed, 155 s
   PASS  slack 42 of 42 items passed, 160 s
   PASS  clocks 16 of 16 items passed, 284 s
   PASS  frozen 12 of 12 items passed, 286 s
   PASS  power 4 of 4 items passed, 459 s
   PASS  routing 6 of 6 items passed, 490 s
   PASS  mutants 2 of 2 items passed, 638 s
   PASS  lvs 12 of 12 items passed, 692 s
   PASS  rtl 7 of 7 items passed, 713 s
   PASS  drc 3 of 3 items passed, 1893 s
   PASS  goals 7 of 7 items passed, 0 s
   SIGNOFF PASS moresca_trk_lp_shrink_eco: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table:: Release 2.1 against release 2.0 (recorded runs)
   :header-rows: 1

   * - Figure
     - 2.0, A
     - 2.1, A
     - 2.0, B
     - 2.1, B
   * - Power, sustained workload
     - 42.22 mW
     - 42.22 mW
     - 41.92 mW
     - 41.93 mW
   * - Setup, slow corner
     - +0.886 ns
     - +0.886 ns
     - +1.007 ns
     - +1.007 ns
   * - Hold, fast corner
     - +0.044 ns
     - +0.044 ns
     - +0.063 ns
     - +0.063 ns
   * - Scan shift setup, slow corner
     - +3.051 ns
     - +0.940 ns
     - +3.216 ns
     - +1.775 ns
   * - Static IR drop, VDD and VSS
     - 0.069%
     - 0.065%, 0.069%
     - 0.065%
     - 0.065%, 0.060%
   * - RTL comparison, registers proved
     - not read
     - 6,862 of 6,961
     - not read
     - 6,861 of 6,961
   * - Mutants, general and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - Lines, branches covered (release 2.1 RTL)
     - 99.7%, 98.3%
     - 99.72%, 98.33%
     - 99.7%, 98.3%
     - 99.72%, 98.33%

The worst scan-shift setup path is now the lane 0 flag's clear from
``cross_address`` under the crossings' 8 ns bound, which the shift mode
times as well. The other registers' next states of the RTL comparison rest
on 64 random runs of 20,000 cycles with no difference.

Release run
-----------

``make release`` from a clean checkout of commit 5309402 with an empty
build folder took 89 minutes on 15 cores, 80 of them for ``make signoff``
of all five releases:

.. code-block:: text

   SIGNOFF PASS moresca_trk: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS moresca_trk_shrink: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS moresca_trk_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS moresca_trk_shrink_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS moresca_trk_lp_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS moresca_trk_lp_shrink_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS moresca_trk_lp: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS moresca_trk_lp_shrink: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS moresca_trk3: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff: releases 1.0, 1.1, 1.2, 2.0 and 2.1 took 80 min
   build/flow/results/ihp-sg13g2/moresca_trk/lp_eco/6_final.def: OK
   build/flow/results/ihp-sg13g2/moresca_trk/lp_shrink_eco/6_final.def: OK
   pins: PASS, 336 signal pins identical in the chip's frame and on their tracks
   handoff: views of both revisions of releases 1.0, 1.1, 2.0 and 2.1, and of the three-lane derivative, written to build/handoff

Every own check of every layout passed, ``make release-defs`` found all
nine DEFs equal to their recorded runs (the ECO stage rebuilt both release
2.1 layouts byte for byte), and the hand-off's slack comparison found 0
of 12 figures more than 5 ps from sign-off's for each of the nine layouts.

Mutant survivors of the three-lane derivative
---------------------------------------------

The derivative's mutant check (default draw) left seven survivors, with
26 of 30 and 17 of 20 caught. Two of them need traffic that no case of
the main testbench sends: a cut symbol run whose later sub-blocks lie
beyond the cut while the symbol memory is full, and a packet whose
sub-blocks all lie past the end of its window while the window's beats
are held back. The cases ``cut_release`` and ``outside_window`` (test
cases, section Three-lane edge cases) send them, in a second testbench of
the same top named under ``[[extra_bench]]`` in the derivative's
sign-off configuration. Its two runs take under 0.1 s.

.. code-block:: text

   29,all,caught,"moresca_trk3_survivors_tb.test=cut_release,case=cut_release",...
   BENCH FAIL MISMATCH lane 2 record 12 (packet 0x0321 sub-block 0): delay 0xcc2b, expected 0xce86; ...
   110,control,caught,"moresca_trk3_survivors_tb.test=outside_window,case=outside_window",...
   BENCH FAIL no progress for 30000 cycles: records 12/12/0 of 12/12/12, beats sent 555/24/21 of 832/24/21

The other five change nothing that the interface specification lets you
see at the ports. Each was applied to its own instance in a copy of the
RTL, and the port outputs were compared with the unchanged RTL at every
edge of ``clk`` and ``pclk`` in the twelve main runs and the two new ones.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no case can catch it
   * - 3
     - ``trk_reset_sync.v:14``, lane 1 ``stage1`` stuck at 1, so lane 1
       leaves a core reset one ``clk`` cycle early
     - Only lane 1's sample and symbol ready bits rise one cycle earlier
       after a reset (cycle 13 instead of 14, and 14 instead of 15). The
       specification asks for ready bits low while the reset lasts and
       high within 16 cycles once a lane has room, and both timings meet
       that. Every later output is the same.
   * - 24
     - ``trk_pipe.v:23``, lane 1's free-count return stage in the symbol
       router is never reset
     - Equivalent. The router's reset lasts at least two ``clk`` edges
       after ``rst_n`` rises. At each of them the stage samples lane 1's
       free counts, which the lane's own reset holds at 0, so the stage
       holds 0 when the router starts.
   * - 28
     - ``trk_clock_gate.v:10``, SCE of lane 1's engine clock gate
       inverted, so that gate stays open in functional mode
     - Power only. The enable closes only when the lane is idle, and every
       engine register that the next packet reads is loaded at the packet
       load or the sub-block start, or holds still while the lane is idle.
   * - 101
     - ``trk_apb_regs.v:137``, ``(state == IDLE) & psel`` becomes
       ``psel``, so the access held for the core is reloaded while
       ``psel`` stays high
     - APB holds the address, direction, data and strobes stable within a
       transfer. Back-to-back transfers with ``psel`` held high (17 a run
       in the new testbench) gave identical traces. A difference shows
       only when ``paddr`` changes after the setup phase, which APB does
       not allow.
   * - 104
     - ``trk_lane_control.v:263``, lane 1 ``read_slot_theta`` set in the
       first slot of each sub-block
     - Equivalent. The derotator loads its phase from theta at the
       sub-block start, one cycle before that slot, and the extra capture
       writes theta with its own value.

.. list-table:: Mutant check of the derivative
   :header-rows: 1

   * - Run
     - Caught, all
     - Caught, control
     - Lines, branches
   * - Recorded run of release 1.2 (main testbench)
     - 26 of 30
     - 17 of 20
     - 99.7%, 98.3%
   * - ``--only design,bench,coverage,mutants`` with the second testbench
     - 27 of 30
     - 18 of 20
     - 99.72%, 98.32%

A release counts the main testbench alone, so its figures stay at 26 of
30 and 17 of 20, which meet the bars of 85% and 70%. The gate-level
simulation was not run with the second testbench.

Not checked
-----------

The changed nets with shapes on Via3 or above are not an empty list (see
Change above). The node search is a simulation, not a proof, and the
sign-off's comparisons are the proof of the mapping. Revision B's read
data of bit 24 keeps a Metal4 stub of release 2.0's wire. The metal-only
stage has no trial on a third outline, and the router's violation count
is its own check beside the sign-off's routing and DRC checks.
