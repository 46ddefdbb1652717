Revision B
==========

Revision B is revision A's frozen netlist in a core 105.84 µm (28 rows)
lower, with the north edge in place. Macros, pins, placement, clock tree,
buffering and routing are redone by the same flow with ``VARIANT=shrink``.

.. image:: moresca_trk_shrink_layout.png
   :width: 600

First layout
------------

The first layout in the shrunk outline routed with no global-route
overflow and no router violations, and the pin-identity check found all
336 signal pins identical in the chip's frame and on their tracks. Its
whole sign-off run failed one check:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed, 304 s
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst pclk 12 (at most 8)

The tree builder had hung all twelve leaf buffers of ``pclk`` on the port
(path depth 1), where revision A's ``pclk`` tree had four levels. The hook
after the tree now splits the loads of a clock port that drives more than
eight pins into groups of up to eight, taken from west to east, each behind
its own buffer. ``pclk`` got two buffers. Revision A's ports drive eight
pins or fewer, and its rebuilt layout was identical to the one signed off.
That run was stopped at DRC once the layout it was reading had been
rebuilt.

Sign-off
--------

The whole sign-off run with ``--record`` on commit 90c473e gave SIGNOFF
PASS, with 30 checks passed, including ``frozen`` against revision A's
routed layout (ports and pin order kept) and the aspect-ratio goal.

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  frozen       2 of 2 items passed, 514 s
   PASS  drc          3 of 3 items passed, 3334 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS moresca_trk_shrink: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table:: Revision B against revision A
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - Core (µm)
     - 3,366.24 x 835.38 (4.03:1)
     - 3,366.24 x 729.54 (4.61:1)
   * - Utilization, plan's definition
     - 48.00%
     - 54.97%
   * - Utilization, routed
     - 50.07%
     - 57.21%
   * - Lane columns, routed density of the band
     - 48.7%, 48.9%
     - 55.2%, 54.2%
   * - Setup slack, slow, functional (ns)
     - +0.917
     - +1.009
   * - Hold slack, fast (ns)
     - +0.049
     - +0.050
   * - Setup slack, slow, scan shift (ns)
     - +3.260
     - +2.306
   * - Clock skew, sign-off (ns)
     - 0.141
     - 0.100
   * - SRAM clock lead, slow (ns)
     - 0.06 to 0.42
     - 0.16 to 0.40
   * - SRAM read slack, slow (ns)
     - 0.92 to 1.94
     - 1.00 to 1.82
   * - SRAM input hold slack, fast (ns)
     - 0.05 to 0.11
     - 0.07 to 0.10
   * - ``pclk`` insertion, slow (ns)
     - 0.60
     - 0.38
   * - Power (mW)
     - 55.7
     - 56.6
   * - Static IR drop
     - 0.10%
     - 0.08%
   * - Cells after routing
     - 47,339
     - 46,909
   * - Global-route overflow, router violations
     - 0, 0
     - 0, 0

The own checks passed on revision B: floorplan and scan targets (54.97%
against 55 ± 0.5%, 4.61:1 against 4.58 ± 0.25), ``make clocks`` at both
corners, the scan shift through all 16 chains and the pin-identity check.
Not checked, as for revision A: the DRC deck's density rules and the inside
of the SRAMs.
