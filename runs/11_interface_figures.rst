Interface figures
=================

Two figures of the documents came from runs rather than from the RTL
alone: the insertion of revision B's clocks in the integration notes, and
the pace of the pairing decisions in the interface specification. This
record gives both runs.

Revision B's clock insertion
----------------------------

The integration notes gave revision B's ``pclk`` insertion as 0.317 ns
slow and 0.135 ns fast, figures of the first revision B layout. That
layout failed sign-off on the fanout of ``pclk`` at its port, and the
loads were then split behind two buffers (record Revision B), which put
the port registers at 0.376 ns and 0.158 ns in the signed-off layout.
Revision B's ``clk`` row also came from the first layout.

Both revisions of release 1.0 were rebuilt on commit 152207c with
``make final`` (``VARIANT=base`` and ``VARIANT=shrink``), and both DEFs
matched ``runs/release_defs.md5``, so these are the signed-off layouts.
``make clocks`` then gave, for revision B:

.. code-block:: text

   clocks: slow clk registers 6875, insertion 1.641 to 1.747 ns, mean 1.698 ns, skew 0.106 ns
   clocks: slow pclk registers 74, insertion 0.372 to 0.380 ns, mean 0.376 ns, skew 0.008 ns
   clocks: fast clk registers 6875, insertion 0.728 to 0.771 ns, mean 0.751 ns, skew 0.044 ns
   clocks: fast pclk registers 74, insertion 0.157 to 0.160 ns, mean 0.158 ns, skew 0.004 ns

.. list-table:: Revision B's insertion in the integration notes (ns)
   :header-rows: 1

   * - Clock, corner
     - Before
     - After
   * - ``clk``, slow
     - 1.689 (1.636 to 1.742)
     - 1.698 (1.641 to 1.747)
   * - ``clk``, fast
     - 0.747 (0.723 to 0.770)
     - 0.751 (0.728 to 0.771)
   * - ``pclk``, slow
     - 0.317 (0.315 to 0.321)
     - 0.376 (0.372 to 0.380)
   * - ``pclk``, fast
     - 0.135 (0.133 to 0.137)
     - 0.158 (0.157 to 0.160)

The same run gave revision A's rows exactly as the notes had them
(``clk`` 1.683 and 0.776 ns, ``pclk`` 0.596 and 0.264 ns, with the same
ranges), and the compact derivative's layout, rebuilt equal to its record,
gave its port-register figures as its section states.

Pace of the pairing decisions
-----------------------------

A lane makes its pairing decisions one at a time. After it discards a
window or a run, the queue's head moves at the next clock edge and the
next decision follows 2 cycles after the first. This was read from the
RTL (``trk_lane_control.v``, ``trk_window_queue.v`` and
``trk_run_queue.v``) and not measured.

After it discards a seed, the lane takes the next one from its hand-off
register, and the dispatch then reads the seed after it from the seed
queue: two SRAM reads, made only in cycles without a descriptor write,
then the capture register and one spine stage a lane column. With nothing
in the way this gives a decision every 8 cycles on lane 0, 10 on lane 1
and 12 on lane 2. The reader serves the lowest waiting lane first, and a
descriptor writes the SRAM at its second and fourth words. Every write but
the first of each lane in an interval therefore follows a word of the same
lane that does not write, which bounds the writes that can delay a read.
With two lanes at most one read of the other lane comes first, which gives
16 cycles on lane 0 and 19 on lane 1. With three lanes it gives 17 on lane
0 and 25 on lane 1, where up to two reads come first. Lane 2 can be passed
over by lanes 0 and 1 several times in a row while both keep discarding,
limited in the end by the space in the seed regions, so the specification
gives no bound for it.

``make pairing-pace`` on commit e6ce03b ran the testbench of
``tests/unit/pairing/`` with 400,000 descriptor words at the full rate:

.. code-block:: text

   pairing pace: lane 0, 24964 seeds discarded, largest gap 16 cycles (bound 19), ...
   pairing pace: lane 1, 36646 seeds discarded, largest gap 19 cycles (bound 19), ...
   pairing pace: lane 0, 33454 seeds discarded, largest gap 17 cycles (bound 17), ...
   pairing pace: lane 1, 27529 seeds discarded, largest gap 25 cycles (bound 25), ...
   pairing pace: lane 2, 25652 seeds discarded, largest gap 41 cycles (bound none), ...

Every bound was reached and none exceeded, on these and on the other
seeds and mixes of lanes that were tried while the bench was written, and
``make pairing-pace-fails`` rejects the two-lane run against a bound of
18 cycles. Lane 2's largest gap was 43 cycles over those runs.

Not checked
-----------

The other statements that the interface specification gained with these
figures were read from the RTL and not simulated on their own: a gain or
coupling write in force before its access ends, the last period after a
sub-block that waited, an access answered before a core reset ending
normally within 3 ``pclk`` cycles, ``COUPLING`` cleared by a core reset,
the descriptor ready bits and the order of a record's beats. The
top-level testbench's cases do not read ``LANE_STATUS``. No bound is given
for lane 2 of the three-lane derivative.
