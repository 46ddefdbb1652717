Moresca-TRK interface specification
===================================

Moresca-TRK tracks the delay, frequency, phase and amplitude of decoded
packets. It takes chip windows from the chip-window memory controller,
code symbols from the remodulator and seeds from the preamble detector,
and sends one estimate record to the interference canceller after every
64-chip sub-block. This document gives everything that you can see at
the ports and registers. The reference model in ``model/`` computes
exactly what is written here, and the testbench checks the RTL against
it.

``NUM_LANES`` (written L below) is the number of lanes. Releases 1.0
and 1.1 of ``moresca_trk`` have two. The derivative ``moresca_trk3`` is
release 1.1 with three lanes, and `Three lanes`_ gives what differs
there. Lane tags are two bits wide for every lane count.

Ports
-----

Every output is driven by a register. No input reaches an output through
logic alone.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 122.88 MHz (138.24 MHz in the speed grade of release 3.0)
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low, asynchronous assertion
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 50 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     -
     - APB reset, active low, asynchronous assertion
   * - ``smp_valid``
     - in
     - 1
     - clk
     - a sample beat is presented
   * - ``smp_ready``
     - out
     - L
     - clk
     - bit k: lane k can take one more sample beat
   * - ``smp_first``
     - in
     - 1
     - clk
     - the beat is a window header
   * - ``smp_lane``
     - in
     - 2
     - clk
     - lane tag of the beat
   * - ``smp_data``
     - in
     - 64
     - clk
     - header or four samples
   * - ``dsc_valid``
     - in
     - 1
     - clk
     - a descriptor word is presented
   * - ``dsc_ready``
     - out
     - L
     - clk
     - bit k: lane k can take one more descriptor word
   * - ``dsc_last``
     - in
     - 1
     - clk
     - the word is the last of a descriptor
   * - ``dsc_lane``
     - in
     - 2
     - clk
     - lane tag of the word
   * - ``dsc_data``
     - in
     - 32
     - clk
     - descriptor word
   * - ``sym_valid``
     - in
     - 1
     - clk
     - a symbol word is presented
   * - ``sym_ready``
     - out
     - L
     - clk
     - bit k: lane k can take one more symbol word
   * - ``sym_first``
     - in
     - 1
     - clk
     - the word is a run header
   * - ``sym_lane``
     - in
     - 2
     - clk
     - lane tag of the word
   * - ``sym_data``
     - in
     - 32
     - clk
     - header or 16 code symbols
   * - ``est_valid``
     - out
     - 1
     - clk
     - an estimate beat is presented
   * - ``est_ready``
     - in
     - 1
     - clk
     - the canceller takes the beat
   * - ``est_last``
     - out
     - 1
     - clk
     - the beat is the second of a record
   * - ``est_data``
     - out
     - 64
     - clk
     - record beat
   * - ``paddr``
     - in
     - 12
     - pclk
     - APB address
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1 each
     - pclk
     - APB control
   * - ``pwdata``
     - in
     - 32
     - pclk
     - APB write data
   * - ``pstrb``
     - in
     - 4
     - pclk
     - APB byte strobes
   * - ``prdata``
     - out
     - 32
     - pclk
     - APB read data
   * - ``pready``
     - out
     - 1
     - pclk
     - APB ready
   * - ``pslverr``
     - out
     - 1
     - pclk
     - APB error
   * - ``test_mode``
     - in
     - 1
     -
     - static, high in scan test
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``scan_in``
     - in
     - 16
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - scan chain outputs

In functional mode ``test_mode`` and ``scan_en`` must be low. The scan
chains are stitched during layout. In the RTL ``scan_in`` is unread and
``scan_out`` is driven low.

Lane-tagged ports
-----------------

The sample, descriptor and symbol ports carry a lane tag and have one
registered ready bit per lane. A beat for lane k (k < L) transfers in a
cycle in which ``*_valid`` and ready bit k are both high. Ready bit k is
high only when lane k can take one more beat beyond those already in
flight, so a sender may present beats for lane k in every cycle in which
it sees the bit high.

Ready bit k also rises once lane k has room. On the sample and symbol
ports, when lane k has had room for one more header and one more data
beat or word throughout the last 16 cycles, and no beat for lane k has
transferred in them, ready bit k is high. The 16 cycles start at the end
of a core reset at the earliest. The descriptor ready bits are low only
while a core reset lasts and in the first cycle after it.

Because ready leaves the block late in the cycle, a sender normally
chooses its beat from the ready bits of the previous cycle. A beat whose
ready bit is low in the cycle in which it is presented does not
transfer. The sender may then withdraw it and present a beat for another
lane in the next cycle. The block never relies on a beat being held, so
a full lane never blocks the traffic of another lane.

A beat whose tag names a lane that is not built (tag of L or more) is
taken in the cycle in which it is presented, whatever the ready bits,
then dropped and counted in ``BAD_LANE``.

Samples
~~~~~~~

A chip window is a header beat (``smp_first`` high) followed by the data
beats of the window. The header holds:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - packet number
   * - 47:16
     - window length in data beats, N\ :sub:`b`
   * - 63:48
     - ignored

A data beat holds four consecutive samples of two per chip. Sample i
(i = 0 to 3) of the m-th data beat after the header is window sample
4m + i, with I in bits 16i+7:16i and Q in bits 16i+15:16i+8, both
two's complement. The window has 4 N\ :sub:`b` samples.

A data beat that arrives when no window is open (after a reset before
the first header, or after the N\ :sub:`b` declared beats) is dropped
and counted in ``STRAY_BEATS``. A header that arrives before the
declared beats of the previous window cuts that window: its length
becomes the number of data beats received.

Each lane stores samples in a ring of 2,048 samples and queues up to
four window headers, the window being tracked included. Ready bit k
needs room in both.

Descriptors
~~~~~~~~~~~

A descriptor is four words, the last marked by ``dsc_last``. Words are
collected per lane, so words of different lanes may interleave.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 15:0
     - packet number
   * - 0
     - 28:16
     - symbol count C\ :sub:`d` (counts above 4,096 are taken as 4,096)
   * - 0
     - 31:29
     - spreading-factor code; SF = 2\ :sup:`code+2` for codes 0 to 6
   * - 1
     - 31:0
     - scrambling-code seed
   * - 2
     - 21:0
     - delay seed, unsigned, 10 integer and 12 fraction bits (samples)
   * - 2
     - 23:22
     - ignored
   * - 2
     - 31:24
     - phase seed, in 1/256 of a turn
   * - 3
     - 15:0
     - frequency seed, two's complement, in 2\ :sup:`-24` turn per sample
   * - 3
     - 31:16
     - amplitude seed, unsigned

A descriptor is dropped and counted once in ``BAD_DESCRIPTORS`` when
``dsc_last`` comes with its first, second or third word, when its fourth
word lacks ``dsc_last`` (the following words of that lane are then
dropped up to and including the next word with ``dsc_last``), or when
its spreading-factor code is 7. A good descriptor is stored as a seed in
its lane's region of the seed queue, which holds 32 seeds. A seed keeps
its place in the region until its packet starts or it is discarded. A descriptor
for a full region is dropped and counted in ``SEED_OVERFLOWS``. A region
full of seeds does not lower the ready bit.

Symbols
~~~~~~~

A symbol run is a header word (``sym_first`` high) followed by
ceil(C\ :sub:`s` / 16) data words.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - packet number
   * - 28:16
     - symbol count C\ :sub:`s` (counts above 4,096 are taken as 4,096)
   * - 31:29
     - ignored

A run whose count was taken as 4,096 has 256 data words, and later data
words are stray. Symbol j of the run sits in data word floor(j / 16), bits
2(j mod 16)+1 : 2(j mod 16). Bit 0 of a symbol gives its I sign and bit
1 its Q sign, where 0 stands for +1 and 1 for -1. Bits of the last word
beyond the count are ignored.

A data word that arrives when no run is open is dropped and counted in
``STRAY_WORDS``. A header that arrives before the declared words of the
previous run cuts that run at 16 times the words received. Its count
C\ :sub:`s` stays as the header gave it, and a symbol at or beyond the
cut gives a chip reference of zero.

Each lane stores 4,096 symbols (256 data words) in a circular memory and
queues up to four run headers. Ready bit k needs room in both.

Pairing
-------

Each lane tracks one packet at a time, and the scheduler sends a lane's
seeds, windows and runs in ascending order of packet number, modulo
2\ :sup:`16`. Number a is older than number b when
(a - b) mod 2\ :sup:`16` is 2\ :sup:`15` or more.

While a lane is not tracking, it compares the number of its head seed
with the numbers of its oldest queued window and run, and applies the
first of these rules that holds:

1. A window older than the head seed is discarded and counted in
   ``WINDOWS_DISCARDED``.
2. A run older than the head seed is discarded and counted in
   ``RUNS_DISCARDED``.
3. When the window or the run is newer than the head seed, the packet of
   that seed can no longer complete. The seed is discarded and counted in
   ``SEEDS_DISCARDED``, and the comparison starts again with the next
   seed.
4. When the window and the run both carry the head seed's number, the
   lane starts that packet.

Without a seed nothing is discarded. A discarded window or run releases
its stored data at once, and its data still to come is dropped as it
arrives. One packet that never decodes therefore costs one seed and one
window, and the lane goes on with the next packet. Its seed stays in the
region until a run of a newer packet arrives, so after 32 such packets in
a row the lane's next descriptor overflows when it comes before that run.

A lane makes one decision at a time. It makes the next within 2 cycles
of discarding a window or run, and within 19 cycles of discarding a seed
when its region holds another seed. A window or run that arrives
meanwhile meets the head seed of that moment.

Tracking
--------

Sub-blocks
~~~~~~~~~~

A packet has N = floor(min(C\ :sub:`d`, C\ :sub:`s`) x SF / 64)
sub-blocks, numbered n = 0 to N-1. Sub-block n covers packet chips 64n
to 64n+63. A packet with N = 0 ends at once with no record and counts in
``PACKETS_DONE``. The lane
keeps a delay d (signed, 12 fraction bits, 32 bits), a phase Θ
(24 bits, in 2\ :sup:`-24` turn), a frequency f (signed, 24 bits, in
2\ :sup:`-24` turn per sample) and an amplitude a (16 bits). At the
start of a packet:

- d\ :sub:`0` is the delay seed,
- Θ\ :sub:`0` is the phase seed times 2\ :sup:`16`,
- f\ :sub:`0` is the frequency seed, sign-extended,
- a\ :sub:`0` is the amplitude seed.

In the formulas below, ``>>>`` is an arithmetic shift to the right (a
floor division by a power of two) and every result wraps to its stated
width.

Sample positions
~~~~~~~~~~~~~~~~

The prompt position of sub-block n is p\ :sub:`n` = 128n + d\ :sub:`n`
samples, which with 12 fraction bits is 2\ :sup:`19` n + d\ :sub:`n`. Its integer part is
P\ :sub:`n` = p\ :sub:`n` >>> 12 and its interpolation phase is
μ\ :sub:`n` = (p\ :sub:`n` >>> 7) mod 32. The sub-block reads the 132
window samples P\ :sub:`n` - 2 + k, k = 0 to 131. A window sample with
an index below 0 or at or above 4 N\ :sub:`b` reads as zero, so the lane
never waits for it.

Derotation
~~~~~~~~~~

Sample k is multiplied by the conjugate of the NCO phasor at phase
φ\ :sub:`k` = Θ\ :sub:`n` + k f\ :sub:`n` (24 bits). With
t = φ\ :sub:`k` >>> 16 (8 bits), the table values are
C(t) = round(511 cos(2πt/256)) and S(t) = round(511 sin(2πt/256)),
rounded to the nearest integer. The derotated sample y is

- y\ :sub:`I` = (x\ :sub:`I` C + x\ :sub:`Q` S) >>> 8,
- y\ :sub:`Q` = (x\ :sub:`Q` C - x\ :sub:`I` S) >>> 8.

Code
~~~~

The scrambling code of a packet comes from a 32-bit register G loaded
with the code seed. For each packet chip c = 0, 1, 2 and so on in turn,
the chip bit is b\ :sub:`c` = G[0], after which G becomes
(G >> 1) XOR (b\ :sub:`c` ? 0x80200003 : 0). The chip's reference is
r\ :sub:`c` = s\ :sub:`c` (d\ :sub:`I` + j d\ :sub:`Q`), where
s\ :sub:`c` = 1 - 2 b\ :sub:`c` and d is the symbol of index
floor(c / SF) in the packet's run.

Correlation
~~~~~~~~~~~

Six accumulators A\ :sub:`o`, o = -2 to 3, collect the sub-block's
samples at integer offsets from each chip's prompt position. Sample k
feeds accumulator o with chip c (0 to 63) when k - 2 = o + 2c, so each
sample feeds the three accumulators of its own parity:

- A\ :sub:`o,I` = Σ (r\ :sub:`I` y\ :sub:`I` + r\ :sub:`Q` y\ :sub:`Q`),
- A\ :sub:`o,Q` = Σ (r\ :sub:`I` y\ :sub:`Q` - r\ :sub:`Q` y\ :sub:`I`),

with r for packet chip 64n + c. The sums are exact (18 bits) and are
then reduced to A'\ :sub:`o` = A\ :sub:`o` >>> 6.

Interpolation
~~~~~~~~~~~~~

The cubic Lagrange weights of the phase u = μ/32 are

- h\ :sub:`-1` = -u(u-1)(u-2)/6,
- h\ :sub:`0` = (u+1)(u-1)(u-2)/2,
- h\ :sub:`1` = -(u+1)u(u-2)/2,
- h\ :sub:`2` = (u+1)u(u-1)/6,

and the table holds W\ :sub:`i`\ (μ) = floor(256 h\ :sub:`i` + 1/2),
computed exactly. Prompt, early (one sample before prompt) and late
(one sample after) are, for each of I and Q,

- Pr = (Σ\ :sub:`i` W\ :sub:`i` A'\ :sub:`i`) >>> 8,
- Ea = (Σ\ :sub:`i` W\ :sub:`i` A'\ :sub:`i-1`) >>> 8,
- La = (Σ\ :sub:`i` W\ :sub:`i` A'\ :sub:`i+1`) >>> 8,

with i from -1 to 2. The early-late spacing is fixed at one sample.

Discriminators
~~~~~~~~~~~~~~

The delay discriminator uses the early and late powers
e = Ea\ :sub:`I`\ :sup:`2` + Ea\ :sub:`Q`\ :sup:`2` and
l = La\ :sub:`I`\ :sup:`2` + La\ :sub:`Q`\ :sup:`2`. With
q = floor(log2(l + e)), the error is
ε = ((l - e) x 2\ :sup:`11`) >>> q, or 0 when l + e is 0, so that
\|ε\| stays below one sample.

The prompt goes through a vectoring CORDIC of 16-bit angles (2\ :sup:`16`
to a turn):

1. When Pr\ :sub:`I` is negative, x = -8 Pr\ :sub:`I`, y = -8 Pr\ :sub:`Q`
   and z = 0x8000. Otherwise x = 8 Pr\ :sub:`I`, y = 8 Pr\ :sub:`Q` and
   z = 0.
2. For i = 0 to 11, when y is 0 or more, x, y, z become
   x + (y >>> i), y - (x >>> i), z + α\ :sub:`i`. Otherwise they become
   x - (y >>> i), y + (x >>> i), z - α\ :sub:`i`.
3. The angle is φ = z mod 2\ :sup:`16` and the magnitude is m = x >>> 3.

The angle steps α\ :sub:`0` to α\ :sub:`11` are
round(2\ :sup:`16` atan(2\ :sup:`-i`) / 2π): 8192, 4836, 2555, 1297,
651, 326, 163, 81, 41, 20, 10 and 5. The magnitude carries the CORDIC
gain of about 1.647.

Loop update
~~~~~~~~~~~

After sub-block n, with the gains k\ :sub:`d`, k\ :sub:`f`, k\ :sub:`a`
and the coupling factor κ that the lane latched when the sub-block
started:

- Δφ = (φ\ :sub:`n` - φ\ :sub:`n-1`), as a signed 16-bit value, and 0
  for n = 0,
- f\ :sub:`n+1` = f\ :sub:`n` + ((2 Δφ) >>> k\ :sub:`f`),
- g = (f\ :sub:`n` κ) >>> 16,
- Δd = (ε >>> k\ :sub:`d`) + g, limited to the range -131071 to 131071
  (just under 32 samples),
- d\ :sub:`n+1` = d\ :sub:`n` + Δd,
- a\ :sub:`n+1` = a\ :sub:`n` + ((m - a\ :sub:`n`) >>> k\ :sub:`a`),
- Θ\ :sub:`n+1` = Θ\ :sub:`n` + 128 f\ :sub:`n`,
- ψ\ :sub:`n` = (Θ\ :sub:`n` >>> 8) + φ\ :sub:`n` (16 bits), the
  measured carrier phase.

The frequency loop is driven by the phase difference between sub-blocks,
and the frequency steers the delay through κ, which models the code
Doppler.

**Known limitation in release 1.0.** A sub-block whose prompt is zero in
both components (Pr\ :sub:`I` = Pr\ :sub:`Q` = 0) takes the y ≥ 0
branch at every CORDIC step, so φ\ :sub:`n` = 18,177, the sum of the
angle steps, and m = 0. Its record then carries
f\ :sub:`n+1` = f\ :sub:`n` + ((2 (18,177 - φ\ :sub:`n-1`)) >>> k\ :sub:`f`)
and ψ\ :sub:`n` = (Θ\ :sub:`n` >>> 8) + 18,177, neither of which follows
the signal. The next sub-block has Δφ = φ\ :sub:`n+1` - 18,177, so
f\ :sub:`n+2` takes the jump back up to the truncation of the two
shifts. The jump still reaches Θ\ :sub:`n+2` = Θ\ :sub:`n+1` + 128
f\ :sub:`n+1` and the delay steering g of sub-block n+1, and the loops
pull both back over the following sub-blocks. Over consecutive
zero-prompt sub-blocks f holds after the first. When the zero prompt is
sub-block 0, Δφ is 0 there, and sub-block 1 steps f by
(2 (φ\ :sub:`1` - 18,177)) >>> k\ :sub:`f` with nothing to take it
back. A prompt is zero on a sub-block whose samples all read as zero,
for example outside the window, or on a weak sub-block whose sums
truncate to zero.

Zero prompt (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.1, a sub-block n whose prompt is zero in both components
(Pr\ :sub:`I` = Pr\ :sub:`Q` = 0) takes the previous sub-block's angle,
φ\ :sub:`n` = φ\ :sub:`n-1`, in place of the CORDIC result. On the first
sub-block of a packet it takes φ\ :sub:`0` = 0. Δφ is then 0, so
f\ :sub:`n+1` = f\ :sub:`n`, and ψ\ :sub:`n` = (Θ\ :sub:`n` >>> 8) +
φ\ :sub:`n` carries the held angle. The magnitude is
still m = 0, so the amplitude update is the same as in release 1.0.
Consecutive zero-prompt sub-blocks all hold the same angle and f, and the
next sub-block with a prompt steps f by the usual
(2 Δφ) >>> k\ :sub:`f` from the held angle. When the zero prompt is
sub-block 0, sub-block 1 therefore steps f by
(2 φ\ :sub:`1`) >>> k\ :sub:`f`. Release 1.0 keeps the limitation
described above.

Records
~~~~~~~

After each sub-block the lane sends one record of two beats. The second
beat has ``est_last`` high. The two beats of a record leave one after the
other, with no beat of another record between them.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - 0
     - 15:0
     - packet number
   * - 0
     - 29:16
     - sub-block index n
   * - 0
     - 31:30
     - lane
   * - 0
     - 63:32
     - delay d\ :sub:`n+1`
   * - 1
     - 23:0
     - frequency f\ :sub:`n+1`
   * - 1
     - 39:24
     - carrier phase ψ\ :sub:`n`
   * - 1
     - 55:40
     - amplitude a\ :sub:`n+1`
   * - 1
     - 56
     - high for the packet's last sub-block (n = N-1)
   * - 1
     - 63:57
     - zero

A record beat is held on ``est_data`` with ``est_valid`` high until
``est_ready`` is high. Records of one lane leave in sub-block order. The
order between records of different lanes is free, including records
completed in the same cycle.

The record queue holds 129 records, 128 in its SRAM and one in its output
registers. A record counts until its second beat has been taken. With the
two records that each lane buffers, a lane that tracks alone completes
131 sub-blocks while ``est_ready`` stays low, and then waits at the next
sub-block boundary.

Timing of a lane
~~~~~~~~~~~~~~~~

A lane starts sub-block n when all of these hold:

- the window samples P\ :sub:`n` - 2 to P\ :sub:`n` + 129 that lie
  inside the window have arrived,
- the symbols of chips 64n to 64n+63 that lie inside the run (below its
  cut, if it was cut) have arrived,
- the lane has room for the sub-block's record (each lane buffers two
  records ahead of the record queue).

Otherwise it waits at the sub-block boundary. The sub-block's samples
enter the derotator in 132 consecutive cycles. The turnaround runs from
the cycle in which the last sample of sub-block n is read from its SRAM
to the cycle in which the first sample of sub-block n+1 enters the
derotator. It is at most 31 cycles, so a lane that does not wait
finishes a sub-block every 129 + T cycles, at most 160. After the last
sub-block the lane releases the rest of the window and the run, and
counts the packet in ``PACKETS_DONE``.

The gains and the coupling factor are latched at the start of each
sub-block, so an APB write never takes effect inside a sub-block.

Registers
---------

Register accesses are 32 bits wide. ``ID`` is answered in the ``pclk``
domain. Every other register is in the core domain and is reached
through a handshake across the clock domains, which adds wait states.
With ``pclk`` at 50 MHz and the core clock at 122.88 MHz, or at
138.24 MHz in the speed grade of release 3.0, an access ends within 16
``pclk`` cycles of the edge that ends its setup phase. An address that is
not listed ends at once with ``pslverr``. An access to a core-domain
register that meets a core reset, or follows its end too closely, ends
with ``pslverr`` and read data 0, as given under Resets; one that the
core answered before the reset may instead end normally, as given under
Concurrent requests. Writes to read-only registers are ignored and end
without error. ``pstrb`` selects the bytes that a write changes.
Counters are 16 bits unless stated, wrap, and are cleared only by a core
reset.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Bits
     - Reset
   * - 0x000
     - ``ID``
     - RO
     - 31:16 0x4D54, 15:8 version (0x01; 0x02 from release 2.1), 3:0 L
     - 0x4D54_0100 + L (0x4D54_0200 + L from release 2.1)
   * - 0x010
     - ``LOOP_GAIN``
     - RW
     - 3:0 k\ :sub:`d`, 7:4 k\ :sub:`f`, 11:8 k\ :sub:`a`, others read 0
     - 0x0000_0342
   * - 0x014
     - ``COUPLING``
     - RW
     - 15:0 κ (two's complement), others read 0
     - 0
   * - 0x020
     - ``BAD_LANE``
     - RO
     - 7:0 sample beats, 15:8 symbol words, 23:16 descriptor words (8-bit counters)
     - 0
   * - 0x024
     - ``BAD_DESCRIPTORS``
     - RO
     - 15:0
     - 0
   * - 0x100 + 0x20 k
     - ``PACKETS`` (lane k)
     - RO
     - 15:0 ``PACKETS_DONE``, 31:16 ``SEEDS_DISCARDED``
     - 0
   * - 0x104 + 0x20 k
     - ``DISCARDS`` (lane k)
     - RO
     - 15:0 ``WINDOWS_DISCARDED``, 31:16 ``RUNS_DISCARDED``
     - 0
   * - 0x108 + 0x20 k
     - ``ERRORS`` (lane k)
     - RO
     - 15:0 ``SEED_OVERFLOWS``, 23:16 ``STRAY_BEATS``, 31:24 ``STRAY_WORDS`` (8-bit counters)
     - 0
   * - 0x10C + 0x20 k
     - ``LANE_STATUS`` (lane k)
     - RO
     - 0 tracking, 1 waiting at a boundary, 7:2 seeds queued, 15:8 longest
       turnaround, 23:16 last sub-block period, 24 held (from release 2.1;
       reads 0 before), others read 0
     - 0

Lane registers exist for k < L only. The longest turnaround and the last
period count only sub-blocks after the first of a packet that started
without waiting, and the last period is the number of cycles from the
start of the sub-block before the latest such sub-block to its start
(255 when longer).

Held flag (release 2.1)
~~~~~~~~~~~~~~~~~~~~~~~

From release 2.1, ``LANE_STATUS`` bit 24 of lane k, ``held``, tells
software that lane k took the previous angle for a zero prompt (see
Zero prompt (release 1.1)) since the core last captured a read of that
lane's ``LANE_STATUS``. The bit is set in the core cycle in which lane k
starts the angle computation of a sub-block whose prompt is zero in both
components, before that sub-block's record is sent, whether or not the
packet ends after it. It is cleared by a read of that lane's ``LANE_STATUS``,
in the core cycle in which the core captures the read; a write to
``LANE_STATUS``, which the core also captures, and a read of any other
register leave it as it is. A read returns the bit as it was before the
capture, so a read that returns 1 has cleared it, and a hold that falls
in the capture cycle is kept for the next read (see Concurrent
requests). A core reset clears it; an APB reset does not. The flag is
never set in a packet whose prompts are all non-zero. Releases 1.0 to
2.0 and the three-lane derivative read the bit as 0 and ``ID`` version
0x01; release 2.1 reads version 0x02, so ``ID`` is 0x4D54_0202 in the
two-lane block.

Concurrent requests
-------------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - A ring read and a write to the same SRAM in one cycle
     - The read goes first. The write waits in that SRAM's write queue
       and is made in the next cycle in which the SRAM is not read. A
       sample is read only after it has been written.
   * - A symbol read and a symbol write in one cycle
     - The read goes first and the write waits, as for the ring.
   * - Seed writes from two descriptors and a seed hand-off
     - Order free. Seeds of one lane stay in arrival order.
   * - Records of two lanes completed in one cycle
     - Order free. Records of one lane stay in sub-block order.
   * - An APB write to ``LOOP_GAIN`` or ``COUPLING`` during a sub-block
     - Takes effect from the first sub-block that starts after the core
       takes the write, which happens during the access. Every sub-block
       that starts after the access has ended uses the new value.
   * - An APB access while the core is in reset
     - Ends with ``pslverr`` and read data 0, at once when the core has
       been in reset for 4 ``pclk`` cycles, else within 6 ``pclk`` cycles
       of the edge that ends its setup phase.
   * - An APB access just after the core reset ends
     - Ends with ``pslverr`` and read data 0 when its setup phase ends at
       one of the first four rising edges of ``pclk`` after ``rst_n``
       rises, as given under Resets.
   * - A core reset during an APB access that is waiting for the core
     - The access ends with ``pslverr`` within 6 ``pclk`` cycles of the
       assertion. An access that the core answered before the reset
       asserted may instead end normally, within 3 ``pclk`` cycles of the
       assertion. A write lands with its old or new value, never another.
   * - An APB reset during an access
     - The access is abandoned. A write lands with its old or new value,
       and the core returns to idle on its own.
   * - A zero-prompt hold of lane k in the core cycle in which a read of
       lane k's ``LANE_STATUS`` is captured (release 2.1)
     - The hold wins: the read returns ``held`` as it was before that
       cycle, and ``held`` is 1 after it, so the next read returns 1 and
       no hold is lost.
   * - An APB reset during a read of ``LANE_STATUS`` with ``held`` set
       (release 2.1)
     - The core may still capture the read, which clears ``held``, while
       the abandoned access returns nothing. The flag can then be lost:
       software that resets the APB side reads ``held`` as possibly lost
       for every lane. A reset in the last ``pclk`` cycle before
       ``pready`` would rise comes after the capture, so the flag is lost.

Resets
------

Each reset is asserted asynchronously and released through a
synchronizer, so its effect ends two cycles of its own clock after the
pin rises. In test mode the synchronizers are bypassed.

A core reset (``rst_n`` low) clears every lane, the seed queue, the
record queue, the counters, the loop gains and ``COUPLING``. While it
lasts every ready bit and ``est_valid`` are low. A record that was cut
after its first beat never sends its second beat. After a core reset the
sample and symbol sources must restart at a header, because data words
are dropped until one arrives. The APB block keeps running and answers as
listed above.

The APB block sees the core reset through a synchronizer and two more
``pclk`` flip-flops, so it serves the core-domain registers again only
from the fifth rising edge of ``pclk`` after ``rst_n`` rises. Take as
edge 1 the first rising edge of ``pclk`` that samples ``rst_n`` high. An
access to a core-domain register whose setup phase ends at edge 1, 2, 3
or 4 ends with ``pslverr`` and read data 0. When the core reset lasted
two ``pclk`` cycles or more, such an access ends at once, without a wait
state, and a write is ignored. After a shorter reset it ends within 6
``pclk`` cycles of the edge that ends its setup phase, and a write lands
with its old or new value, as for a core reset during an access. An
access whose setup phase ends at edge 5 or later is served normally.
``ID`` and unlisted addresses are answered as usual throughout. This
holds when the APB block has been out of its own reset for two ``pclk``
cycles or more before ``rst_n`` rises.

The window is counted in ``pclk`` edges alone. The core logic leaves its
own reset two ``clk`` cycles after ``rst_n`` rises, within 16.3 ns at
122.88 MHz, so it runs before edge 5 whatever the phase between ``clk``
and ``pclk``. At 50 MHz edge 4 comes 60 to 80 ns after ``rst_n`` rises,
depending on the phase of ``pclk``. For any phase, an access whose setup
phase ends less than 60 ns after the rise therefore ends with
``pslverr``, and one whose setup phase ends more than 80 ns after it is
served. The 80 ns bound is an upper bound, reached when ``rst_n`` rises
just after an edge of ``pclk``. When ``rst_n`` rises within the setup
time of an edge, the synchronizer may take the next edge as edge 1,
which adds one ``pclk`` cycle (20 ns).

An APB reset (``presetn`` low) clears the APB block only. While it lasts
``pready`` and ``pslverr`` are low, so an access started then waits and
completes once the reset has ended. The lanes keep their loaded gains
and go on tracking.

Three lanes
-----------

The derivative ``moresca_trk3`` contains release 1.1's block with L = 3
(instance ``u_trk``) and no other logic. Every rule above holds for it
with L = 3. The table gives what then differs from the two-lane block.

.. list-table::
   :header-rows: 1

   * - Item
     - Two lanes
     - Three lanes
   * - ``smp_ready``, ``dsc_ready``, ``sym_ready``
     - 2 bits
     - 3 bits
   * - Tags of lanes that are not built
     - 2 and 3
     - 3
   * - ``ID``
     - 0x4D54_0102
     - 0x4D54_0103
   * - Lane registers
     - 0x100 to 0x12C
     - 0x100 to 0x14C, lane 2 at 0x140 to 0x14C
   * - Seed queue
     - two regions of 32 seeds
     - three regions of 32 seeds
   * - Zero prompt
     - release 1.0's or release 1.1's rule
     - release 1.1's rule
   * - Next pairing decision after a discarded seed
     - within 19 cycles
     - within 17 cycles on lane 0 and 25 on lane 1; lane 2's seeds are
       handed over after those of lanes 0 and 1, and no bound is given
       for it

Sharing
~~~~~~~

The three lanes share the sample port, the seed queue and the record
queue. The sample port takes one beat a cycle for any lane. A lane
advances 32 data beats a sub-block, so three lanes need 96 beats in the
129 cycles or more of a sub-block, which the port can carry.

The seed queue's SRAM has four regions of 32 seeds, one for each tag.
Each built lane has its own, so a seed for lane 2 never takes the room
of another lane, and the region of tag 3 stays unused. Seeds are handed
to the lanes one at a time. Descriptor words of different lanes and the
hand-offs meet with the outcome given under `Concurrent requests`_, and
the order between lanes is free.

The record queue's 129 records are shared by all lanes. A lane that
tracks alone still completes 131 sub-blocks while ``est_ready`` stays
low. When several lanes track, every one of them waits at its next
boundary once the queue and its own two record buffers are full. Records
of one lane leave in sub-block order, and the order between lanes is
free.

Delivered throughput
~~~~~~~~~~~~~~~~~~~~

A record stands for 64 chips, and a chip lasts 32 ``clk`` cycles, so one
record in every 2,048 cycles is one chip rate. The delivered chip-rate
multiple D counts records at the estimate port, packet starts and every
wait included. Take as t\ :sub:`first` the latest, over the lanes, of the
cycle in which the lane's first record of the traffic is taken (its
second beat), and as t\ :sub:`last` the earliest, over the lanes, of the
cycle in which the lane's last record is taken. Every lane has work
between the two. With R the number of records of all lanes taken after
t\ :sub:`first` and no later than t\ :sub:`last`,

    D = 2,048 R / (t\ :sub:`last` - t\ :sub:`first`).

D holds for any lane count. Three lanes must deliver D of 38.0 or more
when every lane carries long packets back to back. Lanes that never wait
give at most L x 2,048 / (129 + T), so D falls short of that bound by
the packet starts and the waits at the shared ports and queues.

Compact derivative (release 4.0)
--------------------------------

The compact derivative (level ``moresca_trk_compact``) is release 2.1's
block with each lane's ring in one 512x64 SRAM instead of two 512x32
SRAMs. Its ports, register map, ``ID`` (0x4D54_0202), the held flag and
every rule above are release 2.1's, with the differences below.

Word m of a lane's ring SRAM holds samples 4m to 4m+3, so a sample beat
is one word. A lane that streams reads its ring once in four cycles, at
the slot of the first sample that it needs from a word, and keeps the
word until its four samples are used. A sub-block may start at any of
the four places in a word. The word that holds a sub-block's last sample
is therefore read q cycles before that sample's slot, q (0 to 3) being
the sample's place in its word.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.1
     - Compact derivative
   * - Turnaround T (longest turnaround in ``LANE_STATUS``)
     - 28 cycles
     - 28 + q cycles, at most 31
   * - Sub-block period of a lane that does not wait
     - 129 + T = 157 cycles
     - 157 cycles
   * - Last sub-block period in ``LANE_STATUS``
     - 157
     - 157

The turnaround keeps the definition of `Timing of a lane`_, counted from
the cycle in which the word that holds the last sample is read. Because
that read comes q cycles early while the read pipeline keeps its stages,
the period stays 157 cycles, and 129 + T does not give it on this level.
Beats that wait for the ring SRAM are held in a queue of four beats and
written in cycles without a read, so the ready bits and free counts
behave as in release 2.1.
