Runs
====

Each run that decided something is listed here. The RTL is that of commit
d6a0a05 throughout (release 1.1 patches a copy of it), and each row names the flow's commit. The later runs
have the records Revision A at RTL freeze and Revision B.
The release run of release 1.0 rebuilt both revisions from a clean
checkout in 53 minutes, and each sign-off run with the release bars passed
with ``record`` within 2% of ``signoff.csv``, which it did not write. Its
own checks passed: floorplan and scan targets, utilization, clocks, scan
shift for each revision, then the four-state and pin-identity checks. Its
record is Release 1.0, and that of the zero-prompt ECO is Release 1.1.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (µm²)
   * - First synthesis, three lanes
     - synthesis
     - -1.12 (netlist estimate)
     - not read
     - not run
     - not run
     - not run
     - 958,867 cells
   * - Revision A, 3.45:1 outline, full sign-off (aa0510a)
     - GDS and sign-off
     - +0.986 (slow, func)
     - 0
     - +0.056 (fast)
     - 0
     - 0
     - 804,216 cells, 2,812,166 core
   * - Revision A, 4:1 outline, SRAM clocks in the window, ``make
       signoff`` from a clean checkout (278083f)
     - GDS, sign-off (FAIL on ``record`` only) and own checks
     - +0.917 (slow, func)
     - 0
     - +0.049 (fast)
     - 0
     - 0
     - 812,506 cells, 2,812,090 core
   * - Revision B, first layout (278083f)
     - GDS and sign-off, stopped at DRC
     - not read
     - not read
     - not read
     - 0
     - not run
     - ``pclk`` fanout 12 at the port
   * - Revision A, recorded sign-off (90c473e)
     - GDS and sign-off, SIGNOFF PASS
     - +0.917 (slow, func)
     - 0
     - +0.049 (fast)
     - 0
     - 0
     - 812,506 cells, 2,812,090 core
   * - Revision B, recorded sign-off (90c473e)
     - GDS and sign-off, SIGNOFF PASS
     - +1.009 (slow, func)
     - 0
     - +0.050 (fast)
     - 0
     - 0
     - 809,250 cells, 2,455,807 core
   * - Both revisions, ``make signoff`` from a clean checkout (7c626b6)
     - GDS, sign-off and own checks, SIGNOFF PASS for each
     - +0.917 and +1.009 (slow, func)
     - 0
     - +0.049 and +0.050 (fast)
     - 0
     - 0
     - same layouts as the recorded runs
   * - Release 1.0, ``make release`` from a clean checkout (7168b09)
     - GDS, sign-off with the release bars, own checks and hand-off,
       SIGNOFF PASS for each
     - +0.917 and +1.009 (slow, func)
     - 0
     - +0.049 and +0.050 (fast)
     - 0
     - 0
     - same layouts as the recorded runs
   * - Release 1.1, zero-prompt ECO, recorded sign-off (bd663a2)
     - ECO on both routed revisions, SIGNOFF PASS for each
     - +0.641 and +0.824 (slow, func)
     - 0
     - +0.050 and +0.050 (fast)
     - 0
     - 0
     - 458 and 461 cells added, 379 and 373 removed
   * - Release 1.1, ECO sign-off with the release bars from a clean
       checkout (d859bbc)
     - ECO, sign-off, own checks and hand-off, SIGNOFF PASS for each
     - +0.641 and +0.824 (slow, func)
     - 0
     - +0.050 and +0.050 (fast)
     - 0
     - 0
     - same layouts
   * - Three-lane derivative, ``make signoff`` from a clean checkout
       (d2fbae4)
     - GDS and sign-off, FAIL on ``power`` and ``ir`` (workload not
       matched); own check ``clocks`` FAIL (an SRAM 10 ps late)
     - +0.818 (slow, func)
     - 0
     - +0.026 (fast)
     - 0
     - 0
     - 61,229 cells, 4,030,929 core
   * - Three-lane derivative, recorded sign-off (5fdab47)
     - GDS, sign-off and own checks, SIGNOFF PASS
     - +0.818 (slow, func)
     - 0
     - +0.024 (fast)
     - 0
     - 0
     - 61,229 cells, 4,030,929 core
   * - Release 1.2, ``make release`` from a clean checkout (a702ace)
     - GDS, sign-off of all five layouts with the release bars, own
       checks, rebuilt DEFs and hand-off, SIGNOFF PASS for each
     - +0.818 (derivative), +0.917, +1.009, +0.641, +0.824
     - 0
     - +0.024 (derivative), +0.049, +0.050, +0.050, +0.050
     - 0
     - 0
     - same layouts as the recorded runs
   * - Low-power revision, first layout with gates behind the lane gates
       (22f63d5, 7 threads)
     - GDS, power, slack and frozen checks, own clock check FAIL
     - +0.839 (A), +0.864 (B)
     - 0
     - +0.056 (A), +0.039 (B)
     - 0
     - not run
     - 36.82 mW (A), 36.35 mW (B); ``clk`` insertion +0.260 ns (A slow)
   * - Low-power revision, recorded sign-off (beef6fd)
     - GDS, sign-off and own checks, SIGNOFF PASS for both
     - +0.886 (A), +1.007 (B)
     - 0
     - +0.044 (A), +0.063 (B)
     - 0
     - 0
     - 36,778 cells; 42.22 mW (A), 41.92 mW (B)
   * - Metal-only change, first routing: branches with pin taps (revision A)
     - spliced layout checked
     - not run
     - not run
     - not run
     - 0
     - 12 violations at the taps
     - 29 spare cells
   * - Metal-only change, changed nets loaded as routed (both)
     - spliced layout checked
     - not run
     - not run
     - not run
     - 0
     - Metal4 pieces moved, rejected by the splice
     - 29 (A), 27 (B) spare cells
   * - Metal-only change, first tap search (both)
     - sign-off without the decks
     - -6.859 (A, from ``paddr``)
     - not read
     - +0.044 (A)
     - 0
     - 0
     - equivalence failed on bit 24 of the read data
   * - Metal-only change, recorded sign-off (layouts of 34f61b8)
     - sign-off and own checks, SIGNOFF PASS for both
     - +0.886 (A), +1.007 (B)
     - 0
     - +0.044 (A), +0.063 (B)
     - 0
     - 0
     - 29 (A), 27 (B) spare cells; 42.22 mW (A), 41.93 mW (B)
   * - Speed grade, through the tree with release 2.0's SRAM adjustment
       (4dd8e20)
     - clock tree, ``make groups``
     - -0.037 (A), +0.089 (B), estimated wires
     - not read
     - not read
     - not run
     - not run
     - SRAM read the only failing group (17 endpoints in A)
   * - Speed grade, first routed layouts (4dd8e20)
     - GDS, flow's extraction
     - +0.282 (A), +0.242 (B)
     - 0
     - +0.05 (A)
     - 0
     - not run
     - ``clk`` insertion +37 (A) and +90 ps (B); capture registers up to
       658 µm from their pins
   * - Speed grade, capture registers moved before the tree
     - GDS, flow's extraction
     - not read
     - not read
     - not read
     - 0
     - not run
     - tree 11 or 12 levels instead of 10; ``clk`` insertion up to
       +0.15 ns after six upsized trunk levels
   * - Speed grade, recorded sign-off (layouts of 28d7f41)
     - sign-off and own checks, SIGNOFF PASS for both
     - +0.293 (A), +0.173 (B)
     - 0
     - +0.067 (A), +0.067 (B)
     - 0
     - 0
     - 47.45 mW (A), 47.89 mW (B); 14.71 times the chip rate per lane
   * - Compact derivative, first layout (9f058a7)
     - GDS, flow's extraction, ``make clocks``
     - +1.006
     - 0
     - +0.088 (fast)
     - 0
     - 0
     - record queue SRAM 55 ps behind its earliest register; 2,216,943
       die
   * - Compact derivative, lead floor of 0.1 ns (86febe1)
     - GDS, sign-off (FAIL on ``electrical`` only) and own checks
     - +1.023
     - 0
     - +0.084 (fast)
     - 0
     - 0
     - 2 slews and 1 load just over their limits at sign-off's maximum RC
   * - Compact derivative, slew and load ECO after routing (3abd950)
     - GDS, sign-off with ``--record``, SIGNOFF PASS, and own checks
     - +1.023
     - 0
     - +0.084 (fast)
     - 0
     - 0
     - 41.58 mW; 43,628 cells, 2,216,943 die
   * - Release run of commit 5b597a7, all twelve layouts
     - ``make release`` from a clean checkout, SIGNOFF PASS with the release
       bars for every layout
     - +1.023 (compact)
     - 0
     - +0.084 (compact, fast)
     - 0
     - 0
     - 116 min; twelve DEFs equal to their recorded runs
   * - Release 1.0's revisions rebuilt for ``make clocks`` (152207c)
     - GDS, both DEFs equal to the release run, clock report at both
       corners
     - not read
     - not read
     - not read
     - not read
     - not run
     - ``pclk`` of revision B 0.376 ns slow, 0.158 ns fast

Revision A sign-off in the 3.45:1 outline
-----------------------------------------

The whole sign-off ran on the routed revision A. Every check passed but
two: the mutant check failed only because its pending row had become
stale (27 of 30 were caught by then) and ``record`` had no
``runs/signoff.csv`` yet. A later run of bench, coverage, mutants, size,
placement, slack, clocks, power, ir and goals with ``--record`` passed
every one of them and wrote ``runs/signoff.csv``. A run of bench,
coverage and mutants on the final cases caught 28 of 30 general and 18
of 20 control mutants. The survivors are registers left out of reset.
For the derotator's sample select and the coupling step count, reading
the RTL shows that the stale value is never used, because the valid bits
beside them are reset. The correlator's add strobe and the record
queue's write strobe are analysed in the record Revision A at RTL freeze.

Commit 31866c4 says that its cases add resets in mid sub-block and
catch 27 of 30 mutants. They add no such resets, and the measured figure
is 28 of 30.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed, 4042 s
   PASS  lvs          12 of 12 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   figures: setup_slack_ns=0.98616 hold_slack_ns=0.056191 power_mw=55.232
            lane_chip_rate_multiple=13.07

Utilization by the plan's definition is 48.00 % (scan netlist 754,025
um2 and macros 595,859 um2 over a core of 2,812,166 um2), 49.78 % after
routing, and each lane column holds 46.9 % and 47.5 % of the band.
Static IR drop is 0.09 % with the chip's feed points at a 100 um pitch.

That layout was replaced by the 4:1 outline, so these figures no longer
describe the design.
