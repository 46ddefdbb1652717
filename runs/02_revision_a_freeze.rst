Revision A at RTL freeze
========================

Revision A was laid out again in a 4:1 outline, with the SRAM clocks held
within the plan's window, and signed off from a clean checkout with ``make
signoff`` (flow of commit 278083f, RTL of d6a0a05; recorded again on 90c473e).

Outline
-------

The earlier layout used a core of 3,112.8 x 903.42 µm (3.45:1), because a
strip for revision B had to be a multiple of 30.24 µm and no such strip
gave both 4:1 and 55%. That step came from the platform's 0.48 µm tracks,
but the block's own Metal3 tracks have the technology LEF's pitch of 0.42
µm, nine to a row, and the west and east pins sit on them. A strip of whole
rows therefore keeps the pins on their tracks. ``scripts/utilization.py
--outline`` then gave 221 rows at 3,366.24 µm, that is 4.03:1 at 48.00%,
with a strip of 28 rows (105.84 µm) for 54.97% in revision B.

SRAM clocks
-----------

The tree builder balances the SRAMs' internal clock latency, so the two
queue SRAMs were clocked well ahead of their registers. ``make clocks`` on
the first layout in the new outline read::

   clocks: slow SRAM u_dispatch.u_seed_queue.u_macro clock 0.813 ns, 138 registers 1.491 to 1.519 ns, lead 0.677 to 0.706 ns MISS
   clocks: slow SRAM u_record_queue.u_record_queue.u_macro clock 0.820 ns, 138 registers 1.499 to 1.543 ns, lead 0.679 to 0.723 ns MISS

The hook after the tree now adds buffers ahead of each SRAM clock pin
while the SRAM leads its registers by more than 0.4 ns, before the timing
repair. It added five buffers to the seed queue, four to the record queue
and one and two to two ring SRAMs.

.. list-table:: SRAM clock lead over the neighbouring registers, slow corner
   :header-rows: 1

   * - SRAM
     - Before (ns)
     - After (ns)
   * - Lane 0 ring, even words
     - 0.336 to 0.380
     - 0.315 to 0.421
   * - Lane 0 ring, odd words
     - 0.361 to 0.406
     - 0.244 to 0.350
   * - Lane 0 symbols
     - 0.135 to 0.198
     - 0.063 to 0.155
   * - Lane 1 ring, even words
     - 0.408 to 0.470
     - 0.244 to 0.296
   * - Lane 1 ring, odd words
     - 0.290 to 0.356
     - 0.304 to 0.349
   * - Lane 1 symbols
     - 0.192 to 0.255
     - 0.302 to 0.346
   * - Seed queue
     - 0.677 to 0.706
     - 0.195 to 0.296
   * - Record queue
     - 0.679 to 0.723
     - 0.216 to 0.320

The "before" column is the 3.45:1 layout, and the "after" column the 4:1
one. At the fast corner every lead lies between 0.048 and 0.174 ns.

Clock tree
----------

``make clocks`` on the routed layout, without the OCV derates:

.. list-table::
   :header-rows: 1

   * - Branch
     - Registers
     - Insertion, slow (ns)
     - Skew, slow (ns)
     - Insertion, fast (ns)
   * - ``clk``
     - 6,875
     - 1.590 to 1.753
     - 0.163
     - 0.745 to 0.788
   * - Lane 0 clock gate
     - 986
     - 1.659 to 1.730
     - 0.071
     - 0.758 to 0.783
   * - Lane 1 clock gate
     - 986
     - 1.645 to 1.703
     - 0.059
     - 0.761 to 0.787
   * - ``pclk``
     - 74
     - 0.591 to 0.601
     - 0.010
     - 0.262 to 0.267
   * - Port registers of ``clk``
     - 212
     - 1.590 to 1.742, within 0.089 of the mean
     -
     - within 0.029 of the mean

With the derates, the SRAM read paths have 0.92 to 1.94 ns of slack at the
slow corner (the ring and symbol SRAMs 0.92 to 1.22 ns, the queues 1.71 and
1.94 ns), and the SRAM inputs 0.05 to 0.11 ns of hold slack at the fast
corner.

Sign-off
--------

The clean checkout ran ``make signoff``: synthesis, the flow to GDS, the
whole sign-off and the own checks, in 65 minutes on 8 flow and 10 sign-off
cores. Every check passed but ``record``, which failed only because five
figures were new to ``runs/signoff.csv``. ``lock`` was not applicable there,
because that checkout had no locked limits beside it. A second whole run in
the project's own checkout, with ``--record``, is recorded in ``runs.rst``.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 240 s
   PASS  clocks       16 of 16 items passed, 435 s
   PASS  gatesim      24 of 24 items passed, 495 s
   PASS  mutants      2 of 2 items passed, 731 s
   PASS  ir           2 of 2 items passed, 887 s
   PASS  lvs          12 of 12 items passed, 1154 s
   PASS  drc          3 of 3 items passed, 3717 s
   FAIL  record       14 of 15 items passed, 0 s
           fail listed: 5 figures are not in runs/signoff.csv (--record writes them)

The own checks in the same run passed: floorplan and scan targets,
utilization (48.00% by the plan's definition, 48.88% placed, 50.07%
routed, lane columns 48.7% and 48.9% routed), ``make clocks`` at both
corners, the scan shift through all 16 chains and the four-state check.

.. list-table:: Revision A before and after
   :header-rows: 1

   * - Figure
     - 3.45:1 outline
     - 4:1 outline
   * - Setup slack, slow, functional (ns)
     - +0.986
     - +0.917
   * - Hold slack, fast (ns)
     - +0.056
     - +0.049
   * - Setup slack, slow, scan shift (ns)
     - not read
     - +3.260
   * - Clock skew, sign-off (ns)
     - 0.112
     - 0.141
   * - Power (mW)
     - 55.2
     - 55.7
   * - Static IR drop
     - 0.09%
     - 0.10%
   * - Cells after routing
     - not read
     - 47,339

Not checked: the DRC deck's density rules (the block has no metal fill,
which the chip adds), and the inside of the SRAMs in DRC and LVS, which
sign-off treats as the kit's black boxes. Of 22,343 compare points of the
``rtl`` check, 97 in the derotator's products rest on 20,000 random cycles
rather than a proof.

Mutant survivors
----------------

28 of 30 general and 18 of 20 control mutants were caught. Each survivor
removes the reset of one register, and reading the RTL shows that none of
them can change an output:

- ``u_derotator.select_first`` and ``u_loop.coupling_steps`` are read only
  while valid bits beside them are set, and those are reset.
- ``u_correlator.add_valid`` holds its old value only for the first cycle
  after reset. In that cycle the sum and difference that it would add are
  reset to zero, so an accumulator gains zero.
- ``u_record_queue.sram_write`` held high through reset writes zero to
  word 0 of the record queue. The queue is empty after reset and its first
  record is written to word 0 before any read.

No test can tell these mutants from the design, so they stand as listed.
