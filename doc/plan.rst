maluku-fsi specification
========================

maluku-fsi is the absolute-distance processor of a multi-target frequency-scanned
interferometry chip. Two tunable lasers sweep in opposite directions. Each laser
passes through a reference interferometer and two target fibers, and the chip's ADC
receiver delivers the six resulting channels as 14-bit samples at 40 MS/s. The block
resamples each fiber channel at the reference channel's zero crossings, correlates
every buffered sweep against four zoom bins around each target's last peak,
interpolates the peak, unwraps its phase against the target's history and averages
laser A and laser B, which cancels sweep drift. Up to 32 targets (16 on each fiber)
are reported on a 64-bit result stream, and a host programs and reads the block over
AHB-Lite.

The block is one flat level, ``maluku_fsi``, in sky130 (sky130_fd_sc_hd) with ten
sky130_sram_2kbyte_1rw1r_32x512_8 macros. It runs at 75 MHz. Ports and registers are
specified in :doc:`interface`, and the review of this plan in :doc:`design_review`.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - channel
     - adc_data bits
     - signal
   * - 0
     - 13:0
     - laser A reference
   * - 1
     - 27:14
     - laser A fiber 1
   * - 2
     - 41:28
     - laser A fiber 2
   * - 3
     - 55:42
     - laser B reference
   * - 4
     - 69:56
     - laser B fiber 1
   * - 5
     - 83:70
     - laser B fiber 2

Samples are 14-bit two's complement. The data path, in order:

- ``adc_capture`` registers ``adc_data`` and ``adc_frame`` on clk_adc. A sample set
  is written into the FIFOs in each clk_adc cycle in which the registered
  ``adc_frame`` is high.
- ``adc_fifo`` (six, one per channel, 8 entries of 14 bits, Gray pointers, two-flop
  synchronizers) crosses each channel to clk_core. The read side pops all six in the
  same cycle, and only when all six hold a sample.
- ``dc_remove`` (six) subtracts a running mean from each channel.
- ``resampler`` (two, one per laser) finds the reference channel's zero crossings and
  interpolates the laser's two fiber channels at each crossing. ``sweep_control``
  handles the trigger, the buffer sets and the drop counters.
- ``sweep_buffer`` holds the eight sweep SRAMs, a ping and a pong for each fiber
  channel.
- ``lane_array`` holds ``LANES`` (6) ``zoom_lane`` units, which evaluate one zoom bin
  each per pass over a buffered sweep.
- ``tracker`` turns each target's eight bins into one result. ``phase_history`` holds
  the two history SRAMs.
- ``result_fifo`` crosses results to clk_fab. ``ahb_slave``, ``host_bridge``,
  ``reg_file`` and ``target_table`` give the host its registers.

Arithmetic
----------

Every figure below is bit-exact. The reference model (``model/``) computes the same
figures in the same order, and the result stream must match it exactly. Shifts of
signed values are arithmetic (floor), and ``wrap16(v)`` is ``v`` reduced to a signed
16-bit value (two's complement, modulo 65,536).

DC removal
~~~~~~~~~~

Each channel keeps a 25-bit signed accumulator ``acc``, cleared by reset. For each
popped sample ``x`` (sign-extended from 14 bits)::

    mean = acc >>> 10
    y    = x - mean            (16-bit signed)
    acc  = acc + y

The output ``y`` always lies within -16,383 to +16,383. The accumulator is kept
through RUN changes and sweeps and is cleared only by ``rst_core_n``.

Zero crossings and interpolation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For laser L the resampler sees the DC-free sample sets ``(r[n], f1[n], f2[n])`` in
pop order. A crossing lies between samples n-1 and n when the sign bits of
``r[n-1]`` and ``r[n]`` differ. Its fraction and the two interpolated points are::

    a    = |r[n-1]|
    b    = |r[n]|
    frac = min(255, floor(256 * a / (a + b)))            (8 bits)
    p1   = f1[n-1] + (((f1[n] - f1[n-1]) * frac) >>> 8)
    p2   = f2[n-1] + (((f2[n] - f2[n-1]) * frac) >>> 8)

``a + b`` is never zero because the signs differ. ``p1`` and ``p2`` are 16-bit
signed and always fit, since the fiber samples lie within +/-16,383.

The sign history runs on every popped sample, whether a sweep is being recorded or
not, so the first crossing of a sweep can lie between the last sample before the
trigger and the first after it. ``r[n-1]`` is the last sample popped before ``r[n]``,
even across a FIFO flush.

The fraction comes from an 8-stage pipelined restoring divider, so the resampler
accepts a sample in every cycle and never back-pressures the FIFOs. Each fiber
channel has an 8-sample delay line ahead of a two-sample interpolation register.
The crossing's flag travels in the delay line beside sample n, and its fraction
waits in a 8-entry fraction queue. When sample n+8 is popped, the interpolation
register holds ``f[n-1]`` and ``f[n]`` with the flag, the queue's head is taken and
the two points are written.

Resampler window
~~~~~~~~~~~~~~~~

At 75/40 any 8 sample intervals take at least 15 core cycles, and a FIFO
synchronizer can take one of them off, so sample n+8 leaves the FIFO at least 14
core cycles after sample n. The fraction of a crossing at n must therefore be in
the queue within 14 cycles of ``r[n]`` leaving the FIFO. The pipeline takes 11
cycles (pop register, DC removal, crossing and magnitudes, 8 divider stages), which
leaves 3 cycles. The RTL asserts that the queue is never empty when a flagged
sample reaches the interpolation register, and the testbench drives the cadence
phases and synchronizer latencies that test it.

Zoom lanes
~~~~~~~~~~

A pass reads one fiber channel's 1,024 points ``x[0..1023]`` (16-bit signed) and
each lane evaluates one bin with its own 16-bit frequency word ``F``::

    theta[n] = (n * F) mod 65536
    k        = theta[n] >> 6                               (10 bits)
    c[n]     = S((k + 256) mod 1024)
    s[n]     = S(k)
    I_acc    = sum over n of x[n] * c[n]                   (38-bit signed)
    Q_acc    = sum over n of x[n] * s[n]
    I        = I_acc >>> 14                                (24-bit signed)
    Q        = Q_acc >>> 14

``S`` is a 1,024-entry sine built from a 256-entry quarter table with a half-step
offset, ``T[a] = round(2047 * sin(2 * pi * (a + 0.5) / 1024))`` for a = 0 to 255::

    q = k[9:8], a = k[7:0]
    S(k) = T[a] (q = 0), T[255 - a] (q = 1), -T[a] (q = 2), -T[255 - a] (q = 3)

``F`` is in units of 1/65,536 of a turn per point, so one DFT bin of the 1,024-point
sweep is 64. Bin i (0 to 3) of target t on laser L uses
``F = (centre_L[t] + 64 * i - 96) mod 65536``, that is, -1.5, -0.5, +0.5 and +1.5
bins around the centre.

Peak, phase and unwrap
~~~~~~~~~~~~~~~~~~~~~~

Magnitude and phase of each bin come from a vectoring CORDIC on ``(I, Q)``,
sign-extended to 27 bits as ``x`` and ``y``, with ``z`` a 16-bit angle (65,536 to
the turn)::

    if x < 0: x, y, z = -x, -y, 0x8000   else: z = 0
    for i in 0..14:
        if y >= 0: x, y, z = x + (y >>> i), y - (x >>> i), z + A[i]
        else:      x, y, z = x - (y >>> i), y + (x >>> i), z - A[i]
    m = x                         (magnitude times the CORDIC gain)
    phi = z mod 65536

The right-hand sides use the values before the step. ``A[i]`` is
8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1 for i = 0 to 14.

For each target and laser, with ``m0..m3`` and ``phi0..phi3`` of its four bins::

    p      = the index of the largest m (the lowest index on a tie)
    num    = 3 * (m3 - m0) + (m2 - m1)
    den    = m0 + m1 + m2 + m3
    q      = 0 if den = 0, else sign(num) * floor(32 * |num| / den)     (|q| <= 96)
    pos_L  = (centre_L[t] + q) mod 65536
    ph_L   = (phi_p - 32768 * p + 49152 + 512 * q) mod 65536

The phase of a bin over points 0 to 1,023 turns by about half a turn per bin of
offset from the tone, so ``ph_L`` refers the peak bin's phase to the interpolated
position (``phi_p - 512 * (F_p - pos_L)``, with ``F_p`` the peak bin's frequency
word). Without it, the phase would jump by half a turn whenever the peak moves
between the two middle bins, and by about 31 degrees for every 11/64-bin centre
update.

The phase history stores extended phases, 32-bit signed with 65,536 to the turn.
``seq`` is the sweep-pair sequence number (see below), ``slot = seq mod 16`` and
``prev = (seq - 1) mod 16``. With ``valid[t]`` the target's history-valid bit::

    if valid[t]:
        ext_A = hist_A[t][prev] + wrap16(ph_A - hist_A[t][prev])
        ext_B = hist_B[t][prev] + wrap16(ph_B - hist_B[t][prev])
    else:                                   (seeding)
        ext_A = wrap16(ph_A)
        ext_B = ext_A + wrap16(ph_B - ext_A)
    phase    = (ext_A + ext_B) >>> 1         (33-bit sum, 32-bit result)
    position = (pos_A + pos_B) >> 1          (17-bit unsigned sum, 16-bit result)

``wrap16(ph - h)`` uses the low 16 bits of ``h``. Seeding laser B against laser A's
seed keeps the two within half a turn, so the average carries no half-turn error.
Both lasers are always seeded from the same sweep pair, so one valid bit per target
serves both histories. After the result, ``hist_A[t][slot] = ext_A``,
``hist_B[t][slot] = ext_B``, ``valid[t] = 1``, ``centre_A[t] = pos_A`` and
``centre_B[t] = pos_B``.

The unwrap correction is one 16-bit subtract and one 32-bit add, which closes in
one cycle.

Sweep control
-------------

The host writes the target table, then sets ``RUN``. A rising edge on
``sweep_trigger`` (asynchronous, two-flop synchronizer and edge detector on the
ungated trunk) starts a sweep pair. ``sweep_trigger`` must be high and low for at
least 30 ns each.

There are two buffer sets. Set 0 is the four ping SRAMs and set 1 the four pong
SRAMs. A set is free, recording, full (waiting for the lanes) or being read. On a
trigger, with ``RUN`` set:

- A pair still recording (either laser short of 1,024 points) is dropped, its set
  becomes free and ``DROP_SHORT`` counts it.
- Then, if a set is free, recording starts in it (set 0 first when both are free).
  Otherwise ``DROP_BUSY`` counts the trigger.

While a pair records, each accepted crossing takes the next point index (0 to
1,023) of its laser, and crossings after the 1,024th are ignored. Both fibers of a
laser are written at the same index. Point n goes to word n >> 1, in bits 15:0 for
even n and 31:16 for odd n, using the SRAM byte mask. When both lasers have written
their 1,024th point, the set is full.

The lanes take full sets in the order they filled. Clearing ``RUN`` while a pair
records drops it (``DROP_STOP``). A pair cut by ``rst_adc_n`` is dropped
(``DROP_ADC_RESET``). A pair cut by ``rst_core_n`` is not counted, because that
reset clears the counters. Full sets are still processed after ``RUN`` clears.
Setting ``RUN`` (a change from 0 to 1) flushes the ADC FIFOs, and recording starts
at the next trigger. Writing 1 while ``RUN`` is set changes nothing.
Triggers while ``RUN`` is clear are ignored and not counted.

A trigger is matched to a sample only to within two samples, because of the
synchronizers. A point is written when sample n+8 of its crossing pops, so a
crossing up to 11 samples before a trigger is still written after it. The
testbench keeps reference crossings out of the 16 samples on each side of a
trigger, counted in sample sets framed on ``adc_data`` from the set on the bus when
the trigger rises. Where a crossing inside them lands is free.

Passes and throughput
---------------------

A sweep pair has 2 lasers x 2 fibers x 16 targets x 4 bins = 256 bins. The lanes
work on one channel at a time, in the order laser A fiber 1, laser A fiber 2,
laser B fiber 1, laser B fiber 2. Within a channel, bin b (0 to 63) is bin
``b mod 4`` of target ``16 * fiber + (b >> 2)``, and pass j evaluates bins
``6j`` to ``6j + 5`` on lanes 0 to 5. With 6 lanes a channel takes 11 passes (the
last uses 4 lanes), so a pair takes 44 passes. Every target is evaluated, enabled
or not.

A pass reads one SRAM word every second cycle and feeds one point a cycle to the
lanes, so it lasts 1,024 cycles. The next pass's frequency words are loaded from
the target table during the current pass, and results move to a result register
per lane at the end of the pass, so passes run back to back with at most 16 idle
cycles between them. That gives at most 44 x 1,040 = 45,760 cycles a pair against
the 46,000-cycle limit (1.5 kHz sweeps leave 50,000). A finished pass's sums move
into the result registers once the tracker has taken the pass before, and wait in
the lanes until then. A pass starts only once the tracker has taken the pass two
before it. The tracker takes a pass when it starts the CORDIC on the pass's last
lane. The next pair's first pass starts once the tracker has finished the pair
before, about 105 idle cycles after its last pass with 6 lanes and 197 with 8 when
results are not held back.

``seq`` counts the pairs that the lanes have started since ``rst_core_n``. The pair
being processed carries the value before the increment (the first pair is 0).
``LANE_CYCLES`` holds, for the last completed pair, the number of clk_core cycles
from the start of its first pass to its last results entering the result registers.
This is the figure ``bin_cycles`` of the testbench.

Tracker order and collisions
----------------------------

The tracker takes each pass's results in lane order, runs the CORDIC on each bin,
and completes target t for laser L when its fourth bin arrives. For laser A it keeps
``ph_A`` and ``pos_A`` in flops. On laser B it computes the result, writes both
histories and the target table, and writes the result into the result FIFO. Results
therefore leave in the order targets 0 to 15 (after laser B fiber 1), then 16 to 31.
A disabled target gets no result and changes no state.

A host write to either word of target t sets the target's ``written`` flag and
clears ``valid[t]``. While ``written`` is set, the tracker discards that target's
result, history writes and centre updates. The flag clears when the lanes start the
next pair, which then uses the new entry for both lasers. A host write in the same
cycle as a pair start leaves the flag set.

When the tracker cannot write a result (result FIFO full), it stops, and the lanes
stop by the rule in Passes and throughput. A set is released once its last pass has
been read, even while its results wait, so a trigger during a stall can record into
it. Back-pressure never corrupts a sweep.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - func period
     - setup / hold uncertainty
     - shift period
   * - clk_core
     - chip PLL, west
     - 13.333 ns
     - 0.40 / 0.05 ns
     - 40 ns
   * - clk_adc
     - ADC receiver, west
     - 25.0 ns
     - 0.75 / 0.05 ns
     - 40 ns
   * - clk_fab
     - SoC fabric, north
     - 20.0 ns
     - 0.60 / 0.05 ns
     - 40 ns

The three clocks are asynchronous to each other. In ``func`` the SDC holds
``scan_en`` and ``test_mode`` at 0. In ``shift`` both are 1 and every clock runs at
40 ns, with 1.20 ns of setup uncertainty. Every crossing is one of the listed
schemes (ADC FIFOs, result FIFO, host bridge toggles, the RUN level into clk_adc,
``sweep_trigger`` and the reset synchronizers), bounded by
``set_max_delay -ignore_clock_latency`` of at most 13.333 ns with
``set_false_path -hold``.

clk_core regions
~~~~~~~~~~~~~~~~

clk_core reaches four regions through a planned trunk, each behind one
``clock_gate`` (sky130_fd_sc_hd__sdlclkp_4, test enable on ``test_mode``):

.. list-table::
   :header-rows: 1

   * - region
     - gate
     - contents
     - enabled while
   * - front
     - u_cg_front
     - FIFO read sides, dc_remove, resamplers, sweep_control
     - RUN is set, the resampler is busy, the clk_adc gate is still open, a set
       release is pending, or a reset flush is running
   * - buf
     - u_cg_buf
     - eight sweep SRAMs (clk0 and clk1), write and capture registers
     - a point is written or the lanes read
   * - lane
     - u_cg_lane
     - lane_array
     - a pass runs or waits, or a full set is waiting
   * - trk
     - u_cg_trk
     - tracker, history SRAMs (clk0 and clk1), reg_file, target_table, result
       FIFO write side, bridge core side
     - the tracker has work, a host access is pending, a pair start is due, or a
       flush is running

Only the enable registers and the synchronizers whose outputs compute the enables
sit on the ungated trunk, in ``clock_control``: the four enable registers, the
``sweep_trigger`` synchronizer and edge detector, the host request synchronizer,
the clk_core reset synchronizer, the synchronizers of ``rst_adc_n`` and
``rst_fab_n`` into clk_core, and the synchronizer that returns the clk_adc gate's
state, which the front enable needs. Each region computes its request one cycle ahead, so
that a region leaf (about 3.0 ns of insertion) never has to reach an enable
register near the root (about 1 ns) in one cycle. An event that one region sends to
another is also a wake-up request for the receiving region's gate in the cycle
before it.

The ADC capture register and the FIFO storage sit behind one clk_adc gate, opened
by ``RUN`` synchronized into clk_adc. clk_fab has a plain tree, since the AHB slave
must answer while the block is idle.

Resets
------

Each domain has its own active-low reset. ``rst_core_n`` and ``rst_adc_n`` are
asserted asynchronously and released through a two-flop synchronizer in their own
domain. ``rst_fab_n`` is the fabric's HRESETn, released synchronously to clk_fab by
the SoC, so the AHB slave uses it directly and can accept a transfer at the first
clk_fab edge after its release. ``test_mode`` bypasses the synchronizers.

A reset never reaches another domain asynchronously. Each foreign reset is
synchronized, assertion and release, by two flops in the receiving domain and acts
there as a synchronous clear, with the receiving region's gate held open while it
acts. A shared FIFO or handshake is kept consistent as follows:

- The write pointer of each ADC FIFO is cleared only by ``rst_core_n``, synchronized
  into clk_adc. ``rst_adc_n`` stops writes but leaves the pointer, and the read side
  drains the FIFO by setting its read pointer to the synchronized write pointer.
- The read pointer of the result FIFO is cleared only by ``rst_core_n``,
  synchronized into clk_fab. ``rst_fab_n`` holds ``res_valid`` low from the second
  clk_fab edge after it falls and leaves the pointer. The flag behind ``res_valid``
  samples the reset, so the sink and the pointer see the same ``res_valid`` at
  every edge. The pointer is kept in Gray code alone, and a pop reaches only the
  bit it flips. In clk_core, the synchronized ``rst_fab_n`` holds the trk gate open, adds
  the FIFO's occupancy to ``DROP_RESULT`` and empties the FIFO by setting the write
  pointer to the synchronized read pointer.
- The bridge's fab-side request toggle and its held address, data and direction are
  not reset by ``rst_fab_n``. A core-side access in progress completes, and its
  acknowledge is taken without effect on the reset AHB slave. The held address and
  data have no reset at all. They follow the slave while the bridge is idle and
  stay fixed from a launch until its acknowledge. The toggle is the only flop that
  samples the launch request, so a launch that ``rst_fab_n`` cuts is whole or
  absent.
- The acknowledge toggle and the result FIFO's write pointer cross into clk_fab
  through three flops, one more than the ``rst_core_n`` synchronizer, so a value
  cleared by ``rst_core_n`` is never seen before the synchronized reset. A transfer
  whose acknowledge arrives on the edge that first sees the reset still ends with
  ERROR, and the synchronized reset holds ``res_valid`` low from that edge.
- The ADC input register samples ``rst_adc_n`` rather than clearing at once, so the
  FIFO write pointers, which that reset leaves alone, take whole steps.

What each reset alone does:

- ``rst_adc_n`` flushes the six ADC FIFOs and drops the pair being recorded
  (``DROP_ADC_RESET``).
- ``rst_core_n`` returns every clk_core register to its reset value (counters,
  target table, valid bits, ``RUN``) and flushes the ADC FIFOs, the result FIFO and
  the bridge. The reset reaches clk_fab through a synchronizer, so from the third
  clk_fab edge after it falls until two to three edges after it rises, AHB
  accesses get an ERROR response and ``res_valid`` is low. Edges are counted from
  the first edge that sees the fall. A fall within a synchronizer's setup time and
  wire delay of an edge may be seen at the next one. An access whose address
  phase is at the fourth clk_fab edge after the release, or later, is carried
  out.
- ``rst_fab_n`` resets the AHB slave and flushes the result FIFO, and the results
  dropped are counted in ``DROP_RESULT``.

Minimum reset lengths, with all three clocks running:

.. list-table::
   :header-rows: 1

   * - reset
     - must clear
     - minimum
   * - rst_core_n
     - synchronizer into clk_adc (3 edges) and clear (1), synchronizer into
       clk_fab (3 edges) and clear (1), acknowledge and write pointer settled in
       clk_fab through three flops (4), own synchronizer
     - 6 clk_adc cycles (150 ns)
   * - rst_adc_n
     - own synchronizer, synchronizer into clk_core (3), gate open (2), write
       pointer settled in clk_core (3), drain (1)
     - 6 clk_adc cycles (150 ns)
   * - rst_fab_n
     - synchronizer into clk_core (3), gate open (2), count and empty (2), write
       pointer settled in clk_fab through three flops (4 clk_fab edges)
     - 10 clk_fab cycles (200 ns)

Each figure rounds the sum up with at least one cycle of margin in the slowest
clock involved.

Scan
----

Flops become scan flops in the flow, and 12 chains are stitched by location, each
within one clock domain and one clk_core region: front 2, buf 1, lane 4, trk 3,
adc 1, fab 1. No chain ends on a synchronizer's first stage. The scan ports stand
in the RTL with ``scan_out`` tied low.

Unit boundaries
---------------

The RTL is split along these boundaries. Valid signals are single-cycle unless
stated.

.. list-table:: front to sweep_buffer (one per laser)
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - point_valid
     - 1
     - write the two points this cycle
   * - point_set
     - 1
     - buffer set
   * - point_index
     - 10
     - point index n
   * - point_fiber1, point_fiber2
     - 16 each
     - ``p1`` and ``p2``

.. list-table:: lane_array to sweep_buffer
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - read_enable
     - 1
     - read a word of the selected SRAM this cycle
   * - read_set, read_channel
     - 1, 2
     - set, and fiber channel 0 to 3 (A1, A2, B1, B2)
   * - read_address
     - 9
     - word address
   * - read_data (back)
     - 32
     - the word, three cycles after read_enable (capture register beside the
       macro, then a registered channel mux)

.. list-table:: set ownership (sweep_control and lane_array)
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - set_full
     - 2
     - level from sweep_control, per set
   * - set_oldest
     - 1
     - the full set that filled first
   * - set_release
     - 2
     - toggle from lane_array per set, flipped after the set's last read

.. list-table:: lane_array to target_table
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - centre_select
     - 6
     - laser (bit 5) and target (4:0)
   * - centre
     - 16
     - current centre, read combinationally
   * - pair_start
     - 1
     - a pair starts (also clears the ``written`` flags)

.. list-table:: lane_array to tracker
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - results_valid
     - 1
     - level, the result registers hold a pass
   * - results_channel, results_pass
     - 2, 4
     - channel and pass index
   * - results_i, results_q
     - 24 x LANES each
     - ``I`` and ``Q`` per lane
   * - results_taken (back)
     - 1
     - the tracker has copied the pass
   * - pair_seq
     - 16
     - ``seq`` of the pair being processed

The tracker reads and updates the target table (centre, enable, valid and written
flags) and drives port 0 of the history SRAMs through ``phase_history``, which gives
the tracker priority and serves host reads in free cycles. It writes results through
a valid and full pair into ``result_fifo``. The bridge's core side hands each host
access to ``reg_file`` as a request with write, word address and data, and gets a
done pulse with read data.

Size
----

Synthesis gives 79,150 standard cells (79,160 instances with the ten SRAMs) and
0.525 mm2 of standard-cell area with six lanes. The area is the 0.5 mm2 that the
outline was planned for. The count is about twice the statement of work's 38,000,
because the flow maps for delay at 13.333 ns (a Kogge-Stone carry tree and ABC's
``map`` with buffering and sizing), which gives many small cells. One zoom lane
comes to 7,081 cells with the flow's script and 3,251 with ABC's stock script, and
the stock adders leave the 38-bit accumulate path at about 14.8 ns. The
specification's planned ceiling is 76,000 cells, and its size check allows 1.5
times that.

Four lanes would come nearest 38,000 cells (about 64,900), but a sweep pair would
then take about 65,500 cycles against the 46,000-cycle limit of 1.5 kHz sweeps.
Six lanes is the smallest count that meets it (runs/r01).

Floorplan
---------

Utilization is standard-cell area with taps plus macro area, over core area, on the
placed database with scan flops. The ten SRAMs (683.1 x 416.54 um each) take
2.845 mm2. With about 0.5 mm2 of standard cells, 45% needs a core of about
7.4 mm2, which at 3:2 is about 3,340 x 2,230 um. The outline was fixed at RTL
freeze from the measured cell area: 581,022 um2 of cells counted at scan-flop
size and 81,812 um2 of taps gave a core of 3,419.18 x 2,279.36 um (45.01%) inside
a die of 3,439.42 x 2,301.12 um, 7.915 mm2. ``flow/floorplan.tcl`` holds these
figures as constants, so later synthesis or ECO changes leave the outline as it
is, and the floorplan check reports the utilization that they give.

- The south-west 200 x 200 um corner is kept free for the chip's process and
  temperature monitor. It has no rows, no cells and no met1 to met3 shapes. The met4
  and met5 straps may cross it.
- The front strip (x below about 470 um) holds adc_capture, the FIFOs, dc_remove and
  the resamplers. The ADC pins sit in the middle of the west edge and clk_core level
  with the middle write channel.
- The sweep SRAMs form a stack of two columns by four rows at about x = 500 to
  1,926 um, 60 um apart. Rows alternate R0 and MX so that port 0 faces a write
  channel and port 1 a read channel. From the south: row 1 (R0, laser A fiber 1),
  read channel 1, row 2 (MX, laser A fiber 2), the middle write channel, row 3 (R0,
  laser B fiber 1), read channel 2, row 4 (MX, laser B fiber 2). The ping SRAM of
  each channel is in the west column and the pong in the east.
- The 32 capture flops of each SRAM are placed within 50 um of its dout1 pins,
  because dout1 can drive only 27.6 fF.
- Every SRAM address and mask pin is driven by a register or strong buffer beside
  the pin. The Liberty view sets a 0.04 ns transition limit on addr0, wmask0 and
  addr1 that no routed cell meets at ss (a buf_16 reaches 0.049 ns). The flow's
  run-time copy of the view asks 0.10 ns of these pins, and repair works to that.
  An SDC cannot set a transition limit on a pin (OpenSTA stops with STA-0100), so
  sign-off holds them to the design-wide 0.75 ns and lists the Liberty figure as a
  macro pin limit. The project's own SRAM pin check (``scripts/check_sram_pins.tcl``)
  holds them to 0.10 ns at ss on the scan stage's database, on the final layout
  with its extracted parasitics and after every metal ECO, and fails above it.
- The lanes form a column east of the stack, with the broadcast register midway
  along its west side between the two read channels.
- The two history SRAMs stand at the middle of the east edge, the lower one MX and
  the upper R0, so port 0 of both faces a shared channel. Port 1 is unused
  (``csb1`` high), but ``clk1`` is still clocked from the trk gate. The tracker
  fills the east side around them, and the clk_fab logic the north-east corner.
- Signals route on met1 to met4. Power uses met1 rails, met4 straps outside the
  macros and met5 straps over everything, crossing each SRAM and joining its met4
  ring.

Spare cells
-----------

A change after tape-out should cost a metal respin, not an all-layer one, so the
layout carries clusters of unused cells that an ECO can wire in metal alone. One
cluster holds what a small state change and a compare need, all at drive 2:

.. list-table::
   :header-rows: 1

   * - type
     - cell
     - count
   * - inverter
     - inv_2
     - 2
   * - buffer
     - buf_2
     - 1
   * - NAND, NOR, AND, OR
     - nand2_2, nor2_2, and2_2, or2_2
     - 2, 1, 1, 1
   * - XOR, mux
     - xor2_2, mux2_2
     - 1 each
   * - AND-OR-invert, OR-AND-invert
     - a21oi_2, o21ai_2
     - 1 each
   * - flip-flop with asynchronous reset
     - dfrtp_2
     - 2
   * - tie
     - conb_1
     - 1

A cluster takes 146.4 um2. The tie cell's LO output holds every spare input and
its HI output holds the flops' RESET_B, so an ECO first cuts a pin from the tie
net and then joins it to the new net. Instances are named
``spare_<region>_<index>_<type>`` (``spare_lane_07_and2``, ``spare_trk_03_tie``),
which a change list and a ``[frozen]`` except can match.

Placement
~~~~~~~~~

The spares stage (``flow/spares.tcl``, with the plan's figures in
``flow/spare_plan.tcl``) runs on the scan stage's database, before the clock
trees, and inserts the clusters; ``detailed_placement`` then puts them in free
sites. A logic cell belongs to the region of the nearest register or SRAM input
that it feeds. The core is divided into 200 um squares, and each square that
holds at least 150 logic cells of a region gets a cluster of that region at the
centre of those cells. The buf region's logic lies in the 60 um channels along
the SRAMs, so 40 of its cells earn a cluster, and the ungated clock_control
flops earn one where four of them share a square. A region's clusters that come
within 100 um of each other merge.

No spare lies in the sweep SRAM stack, between the history SRAMs or within
10 um of either. The channels between the SRAMs are the block's most crowded
routing, and nearly all of the global route's overflow lies inside them along
the SRAM edges (``scripts/overflow_places.tcl``). A spot whose cluster would
come within 25 um of that keep-out moves to the nearest point that clears it,
since legalization can move a spare by up to 30 um. The buf region's channel
logic and the cells in the gap between the SRAM columns are therefore served
from the channel mouths and the stack's north and south edges: 95% of them lie
within 770 um of a spare gate. For the front, lane and trk regions, 95% of the
logic cells lie within 150 um of a spare gate of every kind, and within 190 um
of a spare flop on their own clock, except the lane region's (520 um), whose
clusters in the trk area carry trk flops. The buf region's two spare flops lie
2,670 um from 95% of its logic. The floorplan check prints these figures for
the final layout; those here are its figures on the spares stage's database.

The spares stage gives 78 clusters (1,160 cells and 11,156 um2), 1.70% of the
other standard-cell area. The flops' clock and place follow the rules below.

.. list-table::
   :header-rows: 1

   * - region
     - clusters
     - flops on
   * - front
     - 16
     - clock_front 15, clock_trk 1
   * - buf
     - 13
     - clock_buf 1, clock_front 3 (west mouths), clock_lane 4 (east mouths),
       none 5 (north and south edges)
   * - lane
     - 24
     - clock_lane 18, clock_trk 6
   * - trk
     - 15
     - clock_trk 13, clock_lane 2
   * - clock_control (ctl)
     - 2
     - clock_front (west), clock_lane (east)
   * - clk_adc
     - 4
     - clock_adc_gated
   * - clk_fab
     - 4
     - clk_fab

Spare flops
~~~~~~~~~~~

Spare flops are clocked from a gated clock, so that an ECO joins only data
wires and never a clock net in metal. The cost is two sinks a cluster on a
region's tree (146 in all, against about 7,900 clk_core sinks), and a little
clock power while the region runs. A clk_core cluster's flops hang on the gate
of the clk_core region with the most registers within 200 um of the cluster,
which is the cluster's own region except where regions meet. At the channel
mouths that is front (west) or lane (east), not buf. Buf flops there cost
release 1.2's first layout its clock: the buf tree hauled a clock net through
the middle write channel to them, and the trunk then lost its met3 track there
and ran 830 um on met1, 0.14 ns slower to the east gates (runs/r23). Every flop
still sits behind exactly one gate, since only the enables' own flops may sit
on the ungated trunk, so a ctl cluster's flops hang on a region's gate as well.
The clk_adc spares hang on clock_adc_gated and the clk_fab spares on clk_fab.

A cluster's two flops are placed beside the register of their clock nearest to
the cluster, at least 12 um outside the keep-outs, so that they share its leaf
and add no haul to the tree. A cluster with no such register within 200 um
gets no flops. Flops placed at the cluster itself drew their own hauls: in r24
a buf spare flop on the stack's north edge ended at 3.707 ns, 0.37 ns after the
buf region's other sinks (runs/r24). The buf registers outside the channels
are few, so the buf clock has only two spare flops, on the stack's west side,
and the five clusters on the north and south edges have none. A buf change
that needs a new register is therefore a placement ECO.

A ctl spare flop stops while its gate is closed, so a metal ECO cannot add a
new ungated state bit; a ctl cluster's gates can still change the enable logic.
A lane or buf change near another region's clusters uses a flop of that
region's clock, and must be timed as a crossing between the two gates of
clk_core, which share the trunk.

Spare flops stay off the scan chains and are plain dfrtp_2 cells. Putting them
in the chains would tie an ECO to the chain order, and a used spare would then
need its scan input cut and rejoined. A spare flop that an ECO uses is
therefore not scan-tested, and the ECO's record must say so.

The combinational spares and the tie cells are dont_touch, so that no repair
removes, resizes or reuses them. The flops are left free, because the tree
builder stops on a dont_touch sink, and no repair touches them anyway, since
their D input is constant and Q is open.

Decap and fill
--------------

Decap cells (decap_3 to decap_12) go beside the clock first. The clock stage
fills the free sites within 15 um of each trunk stage, trunk-flop buffer, region
gate, stem, root, delay-chain cell and ungated clock_control flop, in its own
row and two rows either side, before global routing, so that the router sees
them. The final stage then fills every other free site with decap where three or
more sites are free and with fill_2 or fill_1 elsewhere. A fill_1 goes first
beside each conb_1, so that no decap abuts a tie cell.

Decap costs nothing that the power figures show. The Liberty files give
3.0 to 3.8 pW of leakage a cell at ss, so about 340,000 cells add about 1.2 uW
to 126.5 mW, and the idle-power ratio does not move. We therefore fill the
whole core. The cells hold only li1 and mcon, on which no signal is routed, so
the final stage can add them after routing. A trial on the release 1.1 route
database, filled with decap and fill by ``filler_placement`` alone (no clock
decap and no fill_1 beside the ties), passed sign-off's routing, placement,
grid, drc and lvs checks (runs/r23).

Liberty gives decap no capacitance. We estimate each cell's from its gate area
(poly over diffusion in the kit's layout, ``scripts/decap_gate_area.py``) at
8.3 fF/um2, the thin oxide's 4.15 nm. The figure leaves out depletion and
series resistance, so it is an upper bound:

.. list-table::
   :header-rows: 1

   * - cell
     - gate area (um2)
     - capacitance (fF)
   * - decap_3
     - 0.838
     - 7.0
   * - decap_4
     - 1.491
     - 12.4
   * - decap_6
     - 2.797
     - 23.2
   * - decap_8
     - 4.104
     - 34.1
   * - decap_12
     - 6.717
     - 55.8

The final stage writes the count and the estimate to ``decap.txt``.

Clock trunk
-----------

The trunk runs from the clk_core pin on the west edge, level with the middle write
channel, east along that channel on double-width met3. One clkbuf_16 at the pin
drives all 1.95 mm. A clkbuf_16 costs about 0.27 ns at ss before its load. The
wire's own RC over the whole span is about 0.08 ns at ss (extraction gives the
double-width met3 about 0.25 ohm per um, since its rules know one width per
layer), so every added stage costs more than the wire it saves. Two 1 mm spans took 0.41 and 0.52 ns routed (the second slowed by 0.30 ns
of input slew), and one span reaches the east gates at about 0.78 ns on placement
estimates with 0.66 ns of slew. The slower edge costs each gate about 0.11 ns, so
the single span gains about 0.22 ns at every east region (runs/r19).

The clock nets are global-routed alone, in a session of their own, and at the
detailed route stage, after its first antenna round, those guides replace the full
route's on the trunk and on every clock net that the full route took more than
50 um out of its way, so that the detailed router keeps them on direct paths. On the repaired RTL's placement the full route took the
trunk's east half 450 um south around congestion in the row just west of the
east gates, and no capacity setting of the row kept it there; it also took long
trk and lane mid nets up to 970 um round congestion north of the phase history
SRAMs, which made their sinks the latest of clk_core. The global and detailed
route stages fail if a trunk net's own guides stray more than 30 um from the row
(runs/r28). Detailed routing (``flow/droute.tcl``) is a stage of its own, ahead
of the route stage's antenna rounds, repair and ECO (``flow/route.tcl``), so
that its three hours survive a stop of the later steps; the route stage reads
its database back from disk, and its global router takes its routes from the
guides in it, the clock nets' own guides among them.

The front gate sits at the trunk's start, the buf gate in the gap between the SRAM
columns, and the lane and trk gates at the stack's east end, about 2.0 mm from the
pin. Each gate's output net gets its own tree: a stem buffer beside the gate,
clkbuf_16 roots beside the stem that drive the long hauls, two clkinv_16 levels and
clkbuf_16 leaves of at most 24 sinks. The flops of clock_control hang on three
clkbuf_8 buffers on the trunk, west, in the gap and east.

A mid more than 500 um from its root stands 30% of the way to its taps, so that
the clkinv_16 rather than the root drives most of the haul. On the 2.9 mm haul
of the r27 clock-stage database, a mid at 60% left the root 0.48 pF and the mid
0.72 ns of input slew, and its branch's latest sink came at 3.615 ns on placement
estimates; at 30% it came at 3.503 ns with 0.39 and 0.63 ns of slew at the mid
and tap inputs, and at 20% at 3.471 ns with 0.72 ns at the tap, too near the
0.75 ns limit (``scripts/probe_haul.tcl``, runs/r28_clock_stage). A clkbuf_16
repeater or a pair of clkinv_16 repeaters on the same haul, tried in an
interactive OpenROAD session whose script was not kept, made it later (3.705 and 3.519 ns at
best), since every stage costs more than the wire it shortens.

A sink far from its gate cannot be brought in time by its tree. A region's
flops more than 2.8 mm (Manhattan) from its gate move as one group, in x,
towards the gate, until the farthest is 2.8 mm away; their logic stays where
the placer put it, and the data wires they then need are repaired at the clock
stage (design repair, then timing repair). In r27 this group was the 64 DROP
counter flops of u_sweep_control (front), 3.58 mm from the front gate, whose
branch alone set the balancing target at 3.628 ns. Every other clk_core sink
lies within 2.1 mm of its gate.

The gates' CLK pins see about 0.6 ns of slew at ss. They are no register clock
pins, so sign-off's 150 ps at tt does not apply to them, and they are held to the
SDC's 0.75 ns transition limit. The sdlclkp_4's setup and hold tables are
characterized at that slew, and its enables have over 9 ns of setup margin at ss
and 0.94 ns of hold margin at ff.

Branches are balanced by our own delay chains ahead of the roots, since the tree
builder does not balance gated branches. The target is the latest sink of the
branches without a chain, the least insertion that the trees allow. Every other
branch takes the sum of delay cells that best fills its room below the target
without passing it, and comes out again only when it ends more than 0.03 ns past
the target. No chain then makes a region much later than its slowest tree. In T6
the latest sinks ended 0.024 to 0.039 ns past the target, from that tolerance and
the legalization after balancing. The trunk flops are balanced the same way.
A root chain moves all of its mids alike, and a root's mids can lie at very
different distances, so each mid whose earliest sink lies more than 0.40 ns
before the latest clk_core sink then gets one cell ahead of its input that fills
its room to 0.02 ns below that sink. A mid's input (clkinv_16) is five times a
root's, so mids have their own menu (clkbuf_8 0.255, clkbuf_4 0.37, clkbuf_2
0.49, clkdlybuf4s15_2 0.67 and clkdlybuf4s25_2 0.79 ns at ss, as measured ahead
of four mids). We
plan at most 3.35 ns at the latest sink once each region's estimate error of r18 is
taken off (0.15 ns under the limit), which is 3.41 ns or less on placement
estimates, and 0.5 ns of skew across the regions, against limits of 3.5 and 0.6
ns. The route stage's ECO
swaps a chain cell in a region that ends past 3.47 ns after routing, and, while
the clk_core sinks span more than 0.55 ns, on the branch that holds the earliest
sink, for the menu cell that brings that branch to the latest sink less 0.55 ns
with the least move, without delaying the latest clk_core sink. On a
two-iteration trial of the repaired RTL's layout (runs/r28, "Span") that step
swapped five chain cells and took the span from 0.649 to 0.542 ns, on the
trial's extraction.

Insertion budget
~~~~~~~~~~~~~~~~

Each row follows a region's latest sink from the port, at ss with the 5% late
derate (``scripts/clock_budget.tcl``). A cell's step runs from its input to the
next cell's input and includes the wire it drives. The r18 and r20 figures are the
final layouts', with the clock report's extraction. The planned figures are the
clock stage of trial T6 on placement estimates, and the last column adds the
region's error between r18's clock-stage estimate and its routed figure.

.. list-table::
   :header-rows: 1

   * - region
     - trunk
     - gate
     - stem
     - chain
     - root and haul
     - mid and tap
     - leaf
     - latest (ns)
     - corrected (ns)
   * - front, r18
     - 0.455
     - 0.403
     - 0.246
     - 0.903
     - 0.553
     - 0.634
     - 0.298
     - 3.492
     - 
   * - front, planned
     - 0.681
     - 0.528
     - 0.263
     - 0.538
     - 0.509
     - 0.578
     - 0.297
     - 3.395
     - 3.282
   * - front, r20
     - 0.597
     - 0.497
     - 0.259
     - 0.535
     - 0.523
     - 0.628
     - 0.299
     - 3.338
     - 
   * - buf, r18
     - 1.014
     - 0.408
     - 0.242
     - 0.218
     - 0.503
     - 0.832
     - 0.335
     - 3.553
     - 
   * - buf, planned
     - 0.764
     - 0.535
     - 0.236
     - 0.218
     - 0.569
     - 0.708
     - 0.325
     - 3.355
     - 3.328
   * - buf, r20
     - 0.702
     - 0.513
     - 0.236
     - 0.217
     - 0.508
     - 0.819
     - 0.337
     - 3.332
     - 
   * - lane, r18
     - 1.030
     - 0.405
     - 0.250
     - 0.401
     - 0.543
     - 0.510
     - 0.309
     - 3.447
     - 
   * - lane, planned
     - 0.778
     - 0.537
     - 0.254
     - 0.401
     - 0.567
     - 0.542
     - 0.315
     - 3.394
     - 3.224
   * - lane, r20
     - 0.716
     - 0.516
     - 0.257
     - 0.443
     - 0.459
     - 0.584
     - 0.324
     - 3.299
     - 
   * - trk, r18
     - 1.030
     - 0.406
     - 0.306
     - 0.265
     - 0.522
     - 0.691
     - 0.321
     - 3.542
     - 
   * - trk, planned
     - 0.778
     - 0.541
     - 0.321
     - 0.261
     - 0.522
     - 0.670
     - 0.318
     - 3.410
     - 3.280
   * - trk, r20
     - 0.716
     - 0.521
     - 0.323
     - 0.256
     - 0.528
     - 0.704
     - 0.287
     - 3.333
     - 

What each change must gain follows from r18's rows:

- buf and trk were 0.053 and 0.042 ns over, and 3.35 ns asks 0.20 ns of both. Their
  chains (0.22 and 0.27 ns) held the latest sinks only because each chain took the
  nearest cell; without them the slowest trees end at 3.335 and 3.464 ns routed.
  Filling below the target removes that excess, and the single span's 0.22 ns
  brings trk's slowest tree under 3.35 ns.
- The front gate is now 0.23 ns later, which front can afford: its slowest tree
  ended at 2.77 ns routed and its latest sink is set by a chain.
- The trunk flops were balanced to 3.42 to 3.49 ns, and seven of them were pushed
  to 3.710 ns by a repeater. They now take the same chains as the regions, behind
  clkbuf_8 buffers that meet the clock slew limit of the global route stage.

clk_adc and clk_fab have local trees, planned at 1.5 ns and 0.2 ns against limits
of 3.0 and 0.5 ns.

Timing budget
-------------

At ss a full adder or mux4 takes about 1.2 ns, and scan flops cost each path about
0.18 ns. After 0.40 ns of uncertainty and 5% derating, a clk_core stage has about
11 ns for logic. The lane multipliers take two stages, and each lane's 38-bit
accumulator add closes in one cycle, as does the unwrap correction.

The SRAM read completes after the falling edge, about 7.3 ns after the rising edge
with the 10% derate that a typical-only view gets, so the capture flop beside the
pins has about 5 ns of margin. The read data reaches the lanes in two more
registered stages (channel mux, broadcast register) and the lane input register.
Figures that rest on the SRAM's typical-only Liberty view are estimates.

Power
-----

Static IR drop is limited to 3% of the supply on each rail at ss, with each SRAM
taken as 6 mW. Idle standard-cell power, with ``RUN`` clear and the ADC still
streaming, must be at most 15% of the power in the workload run, both from
simulated activity on the routed netlist at ss. The testbench's workload run holds
such an idle window.
