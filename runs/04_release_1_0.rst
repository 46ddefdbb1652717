Release 1.0
===========

The release run built both revisions from a clean checkout of commit
7168b09 with ``make release``: synthesis, the flow to GDS and the whole
sign-off run with the release bars (``--release``) for each revision, the
own checks, then ``make handoff``. It started on 2026-12-22 at 22:52 and
took 52 minutes 50 seconds on ten sign-off threads and eight flow threads.
It ended with exit status 0.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS moresca_trk: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS moresca_trk_shrink: 31 passed; not applicable: rebuilt, levels, faults

Both runs passed ``lock`` against the locked limits, which now hold the
frozen outline (die area at most 2,871,200 µm²), and ``record`` against
``signoff.csv``, which this run did not write. With the release bars, a
block of over 10,000 cells runs the kit's main DRC rules (590 of them) and
leaves out its extra rules. The extra rules last ran, clean, in the
recorded whole runs of commit 90c473e, whose timing, power and area figures
this run repeated.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - Setup slack, slow, functional
     - +0.917 ns
     - +1.009 ns
   * - Hold slack, fast
     - +0.049 ns
     - +0.050 ns
   * - Setup slack, slow, shift
     - +3.260 ns
     - +2.306 ns
   * - Clock skew, port skew
     - 0.141 ns, 0.083 ns
     - 0.100 ns, 0.052 ns
   * - Power, static IR drop
     - 55.7 mW, 0.10%
     - 56.6 mW, 0.08%
   * - Die area
     - 2,871,152 µm²
     - 2,513,853 µm²
   * - Core aspect ratio
     - 4.03
     - 4.61
   * - Lines, branches covered
     - 99.7%, 98.3%
     - same RTL and bench
   * - Mutants caught, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20

Own checks
----------

Every own check passed on both revisions: the floorplan and scan targets
(0 failures), utilization by the plan's definition (48.00% and 54.97%),
``make clocks`` at slow and fast (port registers within 89 ps and 47 ps of
their mean arrival), the scan shift through all 16 chains of each routed
netlist (``SCAN SHIFT PASS: 16 of 16 chains``), the four-state check (408
checks, 0 with an unknown control output) and the pin-identity check (336
signal pins identical in the chip's frame and on their tracks).

Hand-off constraints
--------------------

The hand-off now has constraints that stand alone, written by
``scripts/standalone_sdc.py`` from the design's own SDC and the clock
arrivals at the reference registers of the routed layout. The first
version wrote one file per mode, with ``-max`` delays from the slow
corner's arrivals and ``-min`` delays from the fast corner's. The slack
comparison with sign-off rejected it:

.. code-block:: text

   mode   corner check    sign-off   hand-off  diff ps
   func   slow   hold        0.164     -0.672   -835.7 FAIL
   func   typ    setup       2.343      1.683   -660.4 FAIL
   func   typ    hold        0.090     -0.175   -265.1 FAIL
   func   fast   setup       2.843      1.801  -1041.9 FAIL
   compare_slack: 6 of 12 figures off by more than 5 ps

The clock arrives about 0.8 ns later at the slow corner than at the fast
one, so a port delay that is right at one corner is wrong by that much at
the other, and the port paths bind at the corners that the first version
got wrong. Each revision now has one file for each mode and corner. In the
release run each timing session read its file without the sign-off
command's helper, and all 24 figures of each revision matched sign-off:

.. code-block:: text

   mode   corner check    sign-off   hand-off  diff ps
   func   slow   setup       0.917      0.914     -2.8 ok
   func   slow   hold        0.164      0.164      0.3 ok
   func   fast   hold        0.049      0.049     -0.0 ok
   shift  slow   setup       3.260      3.260      0.1 ok
   compare_slack: 0 of 12 figures off by more than 5 ps

The 2.8 ps of functional setup at the slow corner is the credit for the
clock path that a port path shares with its reference register, which a
number cannot carry. Revision B's largest difference was 0.5 ps.

Not checked
-----------

The DRC deck's density rules were not run, because the block has no metal
fill. The inside of the SRAMs is the kit's and is not checked by DRC or
LVS. The timing views were not read by a chip-level tool in this run.
