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
