Release 1.1 patches
===================

Release 1.1 changes how a lane treats a sub-block whose prompt is zero in
both components, as the interface specification describes under "Zero
prompt (release 1.1)". The change is made as an ECO on release 1.0's
routed databases, so ``rtl/``, ``tb/`` and ``tests/cases/`` stay as
release 1.0 has them. The source changes are two patches, which
``make eco-sources`` applies in this order with ``patch -p1`` to a copy
of those folders in ``build/eco/src``.

.. list-table::
   :header-rows: 1

   * - Patch
     - Change
   * - ``zero_prompt_rtl.patch``
     - ``trk_cordic.v`` loads angle 0 and step 12 at start when both
       prompt components are zero, so the loop engine sees no change of
       angle.
   * - ``zero_prompt_bench.patch``
     - The testbench reads its cases from ``build/eco/src/tests/cases``,
       and its ``zero_prompt`` run requires f to hold on the marked record
       and the next sub-block to step f by less than 1,024. The
       ``rec.hex`` files of ``edges`` and ``zero_prompt`` are replaced by
       release 1.1's records.

Only ``edges`` and ``zero_prompt`` have zero-prompt sub-blocks, so the
records of the other cases, and every stimulus file, are the same in both
releases. To write release 1.1's records again, use::

    python3 model/gen_cases.py --zero-prompt-hold --out build/eco/cases edges zero_prompt

and compare them with the patched copies in ``build/eco/src/tests/cases``.
``eco/design.json`` describes the patched design, so
``signoff run signoff/moresca_trk_eco.toml --only design,bench`` runs the
testbench on it from the repository root.

Release 2.1 patches
===================

Release 2.1 adds the held flag in bit 24 of each lane's ``LANE_STATUS`` and
raises the ``ID`` version to 0x02, as the interface specification describes
under "Held flag (release 2.1)". ``make held-sources`` copies release 1.1's
patched sources from ``build/eco/src`` to ``build/eco21/src`` and applies
``held_status_rtl.patch`` and then ``held_status_bench.patch``, so that the
sources of releases 1.0 to 2.0 stay as they are.

The bench patch points the testbench at ``build/eco21/src/tests/cases``,
expects ``ID`` = 0x4D54_0202, and gives the ``ID`` read of every case's
``apb.hex`` that value. Every run then also checks at the end of a case
that a lane reads ``held`` as 0 after a phase without a zero prompt, and as
1 when zero prompts came and nothing read ``LANE_STATUS`` before. The new
``held_status`` run takes the ``held_prompts`` case and performs the eight
cases of the flag in turn, which are also runs of their own:

.. list-table::
   :header-rows: 1

   * - Test
     - Case
   * - ``held_set``
     - a zero-prompt sub-block sets the flag of each lane
   * - ``held_read``
     - the read that returns the flag clears it
   * - ``held_write``
     - writes to ``LANE_STATUS`` and reads of other registers leave it set
   * - ``held_same_cycle``
     - a read captured in the cycle of a hold keeps the hold for the next read
   * - ``held_apb_reset``
     - an APB reset alone keeps the flag, and one late in a ``LANE_STATUS``
       read loses it without returning it
   * - ``held_core_reset``
     - a core reset in mid-traffic clears the flag of both lanes
   * - ``held_never``
     - packets without a zero prompt never set it
   * - ``held_id``
     - ``ID`` reads 0x4D54_0202

In phase 0 of ``held_prompts`` every sub-block has a zero prompt, and the
run holds back each lane's symbol words and lets one through for each
sub-block. A hold then comes at a fixed time after its word, and no hold
comes while a read is judged. The same-cycle case places a read on each
hold in turn, first by halving the interval in which the hold's capture
lies and then just below its upper end, and requires the probe and the
next read to return every hold exactly once. A probe that returned 0 less
than one core cycle below a setup phase that returned 1 was captured in
the hold's own cycle, and the run requires such a probe on both lanes.
``tb/held_capture_probe.sv`` counts the same coincidence on the RTL's own
signals. It is compiled only with the RTL, in ``make bench-netlist
NETLIST=rtl``, because a netlist lacks those names.

To stay within the bench's twelve runs, release 2.1's list runs
``held_symbols`` and then ``backpressure`` in one run (``+then=backpressure``),
after a core reset between them.

To write release 2.1's case files again, use::

    python3 model/gen_cases.py --zero-prompt-hold --held-flag held_prompts
    python3 model/gen_cases.py --zero-prompt-hold --held-flag --out build/eco21/cases

The first writes ``tests/cases/held_prompts``. The second writes the other
cases with version 0x02 in their ``ID`` read, for comparison with the
patched copies in ``build/eco21/src/tests/cases``, and differs from release
1.1's files in that line alone. ``make bench-netlist NETLIST=FILE`` runs
``held_status`` on a netlist of release 2.1 with the PDK's cell models.
