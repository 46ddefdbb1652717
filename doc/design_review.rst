Moresca-TRK design review
=========================

The design plan was reviewed against the requirements before any RTL was
written. Each row below is a failing case worked through the plan, with
its severity, the fix that the plan and the interface specification now
carry, and the run that covers it. Rows 13 to 16 come from a second review
of the revised plan. They were found by reading, and each is settled in the
interface specification. Rows 17 to 20 are the points of the three-lane
derivative, found by reading its plan against the two-lane block. Rows P1
to P4 are the faults found in the plan of the low-power revision (release
2.0), by reading it against the released design's RTL, Liberty figures,
runs and integration notes. Rows M1 to M4 are the faults found in the plan
of the metal-only change (release 2.1), by reading it against the released
register RTL, spare-cell script, ECO stage, interface specification and
the low-power run record. Rows F1 to F5 are the faults found in the plan of
the speed grade (release 3.0), by reading it against the requirements, the
released design's run records, constraints, clock scripts, ring wrapper
and testbench, and the SRAM macros' timing at the slow and fast corners.
Rows G1 to G3 are the faults found in the plan of the compact derivative
(release 4.0), by reading it against the released ring, lane control,
lane, derotator and window queue, the kit's SRAM model, and the wide and
narrow macros' sizes and slow-corner timing.

Testbench runs are named by their test name. Flow runs record their
figures in ``runs/``. Rows 1 to 16 were found and fixed on paper, and
none of their covering runs had been made when they were written. The
covering runs of rows 17 to 20 are those of release 1.2 (run record
Three-lane derivative), those of rows P1 to P4 are release 2.0's (run
record Low-power revision), those of rows M1 to M4 are release 2.1's
(run record Metal-only change), those of rows F1 to F5 are release
3.0's (run record Speed grade), and those of rows G1 to G3 are release
4.0's (run record Compact derivative).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - With one ready bit on the lane-tagged ports, a lane whose symbol
       memory is full holds back the symbols of the other lanes. Lane 0's
       ring then fills with its next window and blocks the sample port,
       and lane 1 starves of samples. The block deadlocks, and short of
       that one waiting lane idles all of them.
     - high
     - One registered ready bit per lane on the sample, descriptor and
       symbol ports. A sender presents beats only for lanes whose bit is
       high.
     - Testbench runs deadlock (that order at the smallest spreading
       factor, with a watchdog) and held_symbols (one lane's symbols held
       back for 20,000 cycles while the other lanes keep a period of 160
       cycles or less).
   * - 2
     - A sample beat writes both ring SRAMs at once, so it waits for a
       cycle in which neither is read. While a lane streams only half the
       cycles qualify, and 32-beat bursts for one lane at a time stretch a
       round to 162 to 192 cycles.
     - medium
     - A write queue for each SRAM. Each half of a beat is written in any
       cycle in which its own SRAM is not read.
     - Testbench run bursts, with 32-beat bursts for one lane at a time and
       a period of 160 cycles or less.
   * - 3
     - An early-late spacing that can be set to half a sample needs three
       interpolation phases, 192 interpolated values per sub-block and a
       period of over 217 cycles.
     - medium
     - The spacing is fixed at one sample (half a chip), with no register
       for it.
     - Testbench run workload against the reference model at that spacing.
       The register map has no spacing field.
   * - 4
     - The cubic window needs 132 samples, so a sub-block takes 129 + T
       cycles, and a turnaround of 32 gives 161 cycles against a period of
       160.
     - medium
     - The turnaround is capped at 31 cycles by design and planned at 28,
       for a period of 157.
     - Testbench run workload, over delays of both sample alignments,
       reporting the period and the longest turnaround.
   * - 5
     - Seeds, windows and symbol runs paired by arrival order. A dropped
       descriptor, a 33rd seed for one lane or a core reset in mid-packet
       shifts the pairing of every later packet on that lane.
     - high
     - Packet numbers in the descriptor, the window header and the symbol
       run header. A lane pairs by number, and discards and counts what
       does not match. After a core reset alone the sources restart at a
       header, and a record cut after its first beat has no ``est_last``.
     - Testbench runs descriptors (3-word and 5-word descriptors, and 33
       queued for one lane) and resets (``rst_n`` asserted in mid symbol
       run), each followed by two good packets whose records match the
       model.
   * - 6
     - The APB side saw a core reset only as a missing acknowledge, so
       accesses hung or ended without error. A ``presetn`` during a write
       cleared the held data while the core still saw the request, and
       wrote 0 into a loop gain.
     - high
     - A synchronizer of ``rst_n`` in the ``pclk`` domain ends accesses
       that need the core with ``pslverr`` and abandons a waiting
       handshake. The registers that hold crossing data have no reset.
     - Testbench run resets, with each reset asserted alone at 1 ns steps
       across a write and a read handshake, and ``rst_n`` held low for
       10,000 cycles while all accesses end in ``pslverr`` within the
       stated time.
   * - 7
     - The lane clock gate, enabled only while a packet was held, also
       stopped the write queue, write pointers, fill count and start
       condition, so the lane could never wake. A last record waiting on
       ``est_ready`` lost its clock.
     - high
     - The wake-up logic and the record output register stay on the
       ungated clock. The enable covers a pending seed hand-off, a packet
       in progress and a waiting record, and rises a cycle before the first
       seed word reaches a gated register.
     - Testbench run idle (gaps of 1,000 cycles or more between packets on
       one lane, and a last record held across the packet end by
       ``est_ready`` low), on RTL and in gate-level simulation.
   * - 8
     - A shrink of 48/55 of the height (a strip of 114.545 µm) leaves the
       kept west and east Metal3 pins 0.175 µm off their tracks in revision
       B.
     - medium
     - The strip is a whole number of rows. The block's Metal3 tracks have
       the technology LEF's pitch of 0.42 µm from the die origin, nine to a
       row, so a strip of whole rows keeps the pins on their tracks. The
       frozen strip is 28 rows (105.84 µm).
     - Pin-identity script (``make pin-identity``), which also checks that
       each kept pin lies on its track in both revisions. DRC of revision B
       at sign-off.
   * - 9
     - Utilization taken from the scan netlist leaves out the 15 to 20%
       that repair and the clock tree add. Routed utilization then reads
       about 52% and 60%, and lane 0's column in the band of revision B
       reaches a density of 70 to 80%.
     - high as found
     - Utilization is defined once, on the frozen scan netlist as placed
       before repair. That is what 48% at freeze measures, and both
       revisions share it. Routed utilization and the density of each lane
       column are reported as well, and revision B's placement is judged
       on them.
     - Floorplan check in CI. Global placement and route of each revision,
       with per-column density and overflow in ``runs/``.
   * - 10
     - Without a full-adder cell, a cubic Farrow interpolator on each
       sample needs six multipliers in each lane. A lane then reaches
       12,000 cells and three lanes 41,000, and the sizing rule would
       choose two lanes.
     - medium
     - Interpolation after correlation. Six accumulators at integer
       offsets, and the cubic weights applied once per sub-block. A trial
       synthesis of one lane checks the unit budgets before the lane count
       is set.
     - First synthesis, with the cell count of each module and the
       lane-count decision in ``runs/``.
   * - 11
     - Revision B's outline is 4.6:1 against about 4:1.
     - low
     - None. Revision B follows from revision A by a full-length strip at
       55%, which fixes its aspect ratio at 4 x 55/48. Revision A is 4.03:1
       and revision B 4.61:1.
     - Floorplan check, which holds each revision's aspect ratio within
       0.25 of 4:1 and of 4 x 55/48, and a goal on the aspect ratio in each
       sign-off configuration.
   * - 12
     - SRAM capture registers within 30 µm of the data pins cannot stand
       outside a 40 µm halo.
     - low
     - The capture registers sit in the first rows beyond the halo, within
       60 µm. The extra wire costs about 10 ps.
     - Slow-corner slack of every SRAM read path after placement and after
       routing, in ``runs/``.
   * - 13
     - Pairing by equal packet numbers only. One packet that never decodes
       keeps its seed at the head, and the lane discards all later windows
       and symbol runs.
     - high
     - Packet numbers ascend modulo 2\ :sup:`16` in each lane. A window or
       run older than the head seed is discarded, and a newer one discards
       the head seed.
     - Testbench run pairing.
   * - 14
     - Ready leaves the block late and valid must arrive early, so a sender
       cannot choose its beat from the ready bits of the same cycle. A beat
       held for a full lane could also deadlock two lanes.
     - high
     - A beat whose ready bit is low does not transfer and may be
       withdrawn. The sender may present another lane's beat in the next
       cycle, and the block never relies on a beat being held.
     - Testbench runs deadlock and backpressure, whose drivers choose beats
       from the previous cycle's ready bits.
   * - 15
     - The core-in-reset flag asserted asynchronously into running
       ``pclk`` logic (``pready``, ``pslverr`` and the handshake state).
     - high
     - The flag passes two more ``pclk`` flip-flops before any logic uses
       it. A new handshake starts only when the synchronized acknowledge is
       low.
     - Testbench run resets, with ``rst_n`` swept in 1 ns steps across a
       read and a write handshake. Crossing check of sign-off.
   * - 16
     - A window that ends before the drifted delay needs its last samples
       hung the lane, or mixed in samples of the next packet.
     - high
     - The window header carries its length in beats. Samples outside the
       window read as zero, so the lane does not wait for them.
     - Testbench run edges.
   * - 17
     - The three-lane derivative wraps the block in an instance ``u_trk``,
       so every instance path moves. Settings that name instances, such as
       the crossings, would match nothing at the derivative's level.
     - high
     - The derivative has its own sign-off configuration with every
       instance name under ``u_trk``, and the two-lane settings stay as
       they are.
     - The crossings, constrained and exceptions checks of the
       derivative's whole sign-off run.
   * - 18
     - Cases written for two lanes take tag 2 as a lane that is not built.
       On three lanes those beats reach lane 2, and tag 3 goes untested.
     - high
     - The three-lane cases are generated with the model's lane count of
       three, carry traffic for all three lanes, and drop and count tag 3
       as the unbuilt lane. The generator checks the promised counts,
       lane 2's registers included, and fails for a lane count that it has
       no table for.
     - Testbench runs descriptors and edges on the three-lane cases, and
       the model's self-test.
   * - 19
     - Gate simulation and mutants repeat every bench run many times, so
       three lanes' longer traffic could take the bench past its run count
       and time.
     - medium
     - Twelve runs, with the three-lane checks folded into the existing
       ones, each timed on the three-lane RTL first.
     - The derivative's bench check: twelve runs in 22.8 s together.
   * - 20
     - The chip-rate figure comes from the period between sub-blocks of one
       packet, so it leaves out packet starts and the waits at the shared
       sample port, seed queue and record queue, and it can overstate what
       three lanes deliver.
     - medium
     - The sustained workload also measures the delivered multiple over
       every record of the interval in which every lane has work (interface
       specification, section Delivered throughput), against the goal of
       38.0.
     - Testbench run workload on the three-lane cases, and the goal of the
       derivative's sign-off run.

The review also checked these parts of the plan and found them sound:

- the packing of the ring, symbol and queue memories,
- code alignment across sub-block edges,
- the pin orientation of the SRAMs (R0 in the north strip, MX in the south),
- the SRAM read budget at the slow corner and the input hold with the
  early SRAM clock,
- the pin counts of each edge within the kept band,
- the port budgets against the period,
- spine stages of about 1 mm,
- 16 scan chains of about 470 flip-flops shifting at 25 MHz,
- the static drop of the planned grid,
- a four-lane north strip (3,703 µm) within a 4:1 core.
   * - P1
     - Each SRAM wrapper already enables its macro only on a read or a
       write, and the ring is read on even sample slots only, so the SRAM
       enables save about nothing. The goal needs 10.2% off revision A and
       11.7% (6.64 mW) off revision B, with both lanes busy for the whole
       workload, so the lane gates save nothing either.
     - high
     - The breakdown of release 1.1's power in both outlines confirms the
       SRAM enables and leaves them alone. The saving comes from clock
       gates inferred on the banks whose enables are idle, budgeted against
       revision B. The tree's own power and operand holding stay as the
       next levers.
     - ``make power-breakdown`` on the sign-off power runs of releases 1.1
       and 2.0, and each revision's sign-off power check.
   * - P2
     - Gates replace thousands of enable multiplexers with fewer, larger
       cells, so the kept outline holds less than the 48% and 55% of the
       freeze, and the floorplan check's bands fail.
     - high
     - The outline is release 1.0's and stays. The utilization is
       reported beside the freeze's and no cell is added. The floorplan
       check has a drop-in mode that requires release 1.1's die and rows
       and reports the utilization.
     - ``make check-floorplan`` in drop-in mode on both revisions,
       ``make check-floorplan-fails``, and the sign-off's frozen outline.
   * - P3
     - The chip balances its tree against the block's published insertion.
       Gates deepen the tree and move the mean arrival at the port
       registers by up to about 0.29 ns slow and 0.13 ns fast, while the
       block's own port checks, taken from its own mean, still pass. At the
       chip the estimates launch later and the inputs lose hold.
     - high
     - The mean arrival of ``clk`` and ``pclk`` at their port registers
       stays within 50 ps of release 1.1's at the slow and fast corners.
       Gates are kept out of the lane gates' branches, which set the
       tree's depth, and a clock whose port registers arrive early gets
       buffers at its root.
     - ``make clocks`` on both revisions against release 1.1's layouts, and
       ``make clocks-insertion-fails``.
   * - P4
     - Gating everywhere reaches the ring's write queues and address
       registers, which the clock check groups with each SRAM, so one
       unbalanced gate takes a lead out of its 0 to 0.5 ns window.
     - medium
     - Synthesis leaves ungated the registers that the clock check finds
       beside an SRAM or at a data port, found on release 1.1's netlist
       with the check's own procedures. The saving is measured on the
       gated pool.
     - ``make clocks`` on both revisions, and the enable-share run of the
       gated netlist.
   * - M1
     - A spare flip-flop has D, scan data and scan enable on its group's
       tie-low net. Splicing only its scan data and output leaves scan
       enable low, so it loads D during shift and breaks its chain. The
       start layout's chain report still expects 456 or 457, so a spliced
       chain of 458 is seen by nothing.
     - high
     - Every pin of the flip-flop moves (D, scan data, scan enable to
       ``scan_en``, reset to the lane's reset, output). The flip-flop is
       spliced beside a chain of 456, and the ECO writes its own chain
       report from its DEF.
     - ``make scan-shift`` on both ECO'd netlists with the ECO's chain
       report, ``make check-floorplan`` on the ECO'd DEFs (chain trace and
       lengths within one), and ``make metal-checks-fail``.
   * - M2
     - Release 1.1's ECO destroys the whole wire of each changed net, and
       the router moves neighbours and clock trunks, so a tapped net that
       release 2.0 routed on Metal4 or Metal5 loses those shapes, and a new
       or removed Via3 changes Metal4.
     - high
     - A changed net keeps its wire and gains only its branch, tapped on a
       Metal2 or Metal3 piece of its kept wire or at a pin. Every other net
       is held as special wiring, and the branches are routed on Metal1 to
       Metal3. A cut-back stops at a Via3.
     - The map's listing of the changed nets with shapes on Via3 or above,
       the splice's check that none of those shapes is added or moved, and
       the sign-off's frozen check with ``base_layers`` and the held layers.
   * - M3
     - The core captures a read on ``access`` whatever the APB side does
       later, and the crossing data have no APB reset, so an APB reset
       during a read of ``LANE_STATUS`` clears ``held`` without returning
       it. The specification said only that such an access is abandoned.
     - medium
     - The concurrency table states the outcome: the flag can be cleared
       and not returned.
     - ``held_apb_reset`` on the RTL, and ``held_status`` on both ECO'd
       netlists (``make bench-netlist``).
   * - M4
     - Revision A's ``pclk`` mean insertion is 47 ps below release 1.1's
       against a 50 ps band, and the ``ID`` re-wire sits beside the
       ``pclk`` registers. Rerouted clock wires or new coupling can push it
       out.
     - medium
     - ``clk`` and ``pclk`` with all their tree levels are held as special
       wiring while the branches are routed, and the band stays against
       release 1.1's.
     - ``make clocks`` with the insertion band on both ECO'd layouts.

   * - F1
     - Port budgets scaled with the period (3.29, 2.94 and 3.65 ns)
       against the specification's 3.7, 3.3 and 4.1 ns. The neighbours'
       clock-to-output and wires do not shrink, so a port path that signs
       off could miss by 0.36 to 0.45 ns in the chip.
     - high
     - The speed grade keeps the specification's budgets, so the block's
       share after uncertainty falls to 3.28, 3.68 and 2.88 ns.
     - Sign-off timing of both speed-grade levels, with each interface's
       worst setup and hold path in the run record Speed grade.
   * - F2
     - Sign-off counts port delays from the block's own mean clock
       arrival, while the chip's tree is balanced against release 1.1's
       insertion, which the block may miss by 50 ps. Release 2.0's worst
       hold path (``sym_data`` into the symbol router, +0.044 ns) becomes
       -0.006 ns with its port register 50 ps late.
     - medium
     - ``constraints/moresca_trk_fast_func.sdc`` adds 50 ps to each
       core-clock port budget for setup and hold.
     - Fast-corner hold and slow-corner setup of the port paths with those
       budgets, beside ``make clocks``; ``make port-insertion`` for
       releases 2.0, 2.1 and 3.0 (slack less the measured insertion
       change).
   * - F3
     - The lead window stayed at 0 to 0.5 ns in the clock check and 0.15
       to 0.4 ns in the tree's adjustment, and release 2.0 ended with
       leads of 0.10 to 0.36 ns, which at 0.10 ns leave the read path about
       -0.05 ns at the new period. The SRAM inputs were taken as launched
       beside the macro, though they are decoded from the lane control and
       the write bypass, and the enables need up to about 1 ns of setup.
     - medium
     - One window of 0.3 to 0.8 ns at the slow corner in the plan, the
       clock check and the tree's adjustment, capture registers within
       60 µm of their pins, and the input paths read at the new clock with
       the lead in; a failing one gets a register beside the macro.
     - ``make clocks`` at both corners with the window (and ``make
       clocks-window-fails`` on release 2.0's layout); setup from
       ``A_DOUT`` to the capture registers and into ``A_ADDR``,
       ``A_DIN``, ``A_MEN``, ``A_WEN`` and ``A_REN`` in the run record.
   * - F4
     - The bench states rates at 122.88 MHz, so a throughput goal scaled
       by a fixed 1.125 reduces to the sub-block period goal and passes at
       any clock the layout reaches.
     - medium
     - The goal rescales the bench's per-lane rate by 8.138 over the
       period that timing supports and requires 14.4.
     - The goal's figure in each speed-grade sign-off report.
   * - F5
     - Sign-off's size check allows 1.5 times ``cells``, so 63,000 set a
       bar of 94,500 cells, not the 63,000 that the limits' comment
       stated.
     - medium
     - ``cells = 42000`` in every limits file.
     - The size item of every configuration's sign-off run, releases 1.0
       to 2.1 included.
   * - G1
     - Release 2.0's gating scope gates every bank of 4 to 8 bits that
       share a load enable, except registers listed from release 1.1's
       netlist. The wide ring's write queue loads by entry, so its 256 bits
       a lane would form about 32 gated banks, and they drive ``A_DIN``,
       ``A_ADDR`` and ``A_MEN``. A gate there moves them against the SRAM
       clock's 0 to 0.5 ns lead.
     - medium
     - The ungated list is drawn again from an ungated synthesis of this
       level's RTL: the ring's write queue, write address and read data
       registers, and every register within four cells of an SRAM pin,
       stay ungated.
     - ``make ring-gates VARIANT=compact`` (no inferred gate clocks a
       register within four cells of a ring SRAM; ``make ring-gates-fails``
       shows it listing the write queue when nothing is kept ungated);
       ``make clocks`` with the 0 to 0.5 ns lead at both corners.
   * - G2
     - The draft expected the ring's read energy to fall because it reads
       half as often. At the slow corner one 512x64 read costs 55.88
       against 58.34 for two 512x32 reads, writes 66.28 against 70.09,
       and leakage is equal. The SRAMs took 3.0 mW in release 2.0, so the
       saving is about 0.1 mW.
     - low
     - The plan states about 0.1 mW and takes no credit for it.
     - The sign-off power report by group, SRAMs beside release 2.1's
       revision A.
   * - G3
     - The specification counts the turnaround from the read of the last
       sample. The word holding it is read up to three cycles before that
       sample's slot, so T is 28 + q while the period stays 157, and
       129 + T reads 160 for q = 3.
     - low
     - The lane status counts T = 28 + q, and the interface
       specification gives this level's period as 157 cycles.
     - The unit testbench of the ring (``make ring-bench``), q = 0 to 3
       with the status's turnaround and last period; the locked bench's
       turnaround and period checks.
