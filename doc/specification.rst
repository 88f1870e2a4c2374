Hengelo-BF specification
========================

Hengelo-BF is the receive beamformer of a forward-looking sonar. It takes pulse-compressed baseband samples for 64
elements in four subbands, forms 96 beams in each band by a chirp-z zoom, detects them, and compounds the four bands
into one 16-bit image with per-pixel adaptive weights. It is built in IHP SG13G2 for a 150 MHz core clock as a top
level, ``hengelo_bf``, that holds four instances of one hardened partition, ``band_beamformer``, one per subband.

Everything seen at the ports and registers, including the outcome of colliding requests and of each reset, is
specified in ``doc/interface.rst``. This document covers the function, the data flow and the sizes behind it.

Function
--------

For each range bin the front end delivers 256 samples, one per element and band. In each band we:

- multiply every element sample by a complex coefficient from the shading table, which holds the element taper and
  the input chirp of the zoom,
- convolve the 64 shaded samples with a 159-tap chirp kernel, which gives 96 beams on the common beam grid,
- scale each beam to 16-bit I/Q and detect it as I squared plus Q squared, scaled to a 16-bit unsigned value.

The output chirp of the zoom has unit magnitude, so it is dropped ahead of detection.

The top then forms, for every beam and range line, a 3 by 3 beam-by-range window in each band. The local mean and
variance of the window select an 8-bit weight per band, and the pixel is the weighted mean of the four bands' centre
values. Rows leave one range bin late, because the window needs the next line.

Data flow
---------

Top level
~~~~~~~~~

Samples arrive in a fixed order inside each range bin: element 0 bands 0 to 3, then element 1 bands 0 to 3, and so on
to element 63 band 3. There is no framing signal, so the top counts samples from the first one after RUN is set.

- ``sample_distributor`` registers the stream and counts element, band and range bin. It holds bands 0 to 2 of each
  element until band 3 arrives, so that all four partitions receive element n in the same cycle and run in lockstep.
  It marks element 0 of each range bin (``smp_first``), the first and last range bins of each ping
  (``smp_ping_first``, ``smp_ping_last``), and carries the active shading set (``smp_set``). PING_LENGTH and a
  pending set swap are taken at the first sample of each ping.
- ``band_beamformer`` x4 (``u_band0`` to ``u_band3``) each process one band.
- ``compounder`` keeps the two previous range lines of each band in its line buffer, forms the windows, computes the
  weights and emits pixels. The ping marks come back with the beams (``beam_first``, ``beam_ping_first``,
  ``beam_ping_last``), so the compounder never counts range bins itself.
- ``apb_slave`` (pclk domain) and ``config_bridge`` (clk domain) carry APB3 accesses across the clock domains with a
  request and acknowledge handshake. ``top_registers`` holds the top's registers in the clk domain.

Partition
~~~~~~~~~

- ``band_input`` registers the band stream, reads the element's coefficient from the shading table when the sample
  arrives, multiplies and rounds the product to 16-bit I/Q. The coefficient is not prefetched, because a prefetched
  word would miss a table write or a swap made in the gap between pings.
- ``element_queue`` writes the product into the two-port element buffer, which holds four range bins of 64 elements,
  so one range bin is written while another is read.
- ``lane_sequencer`` starts a range bin when its 64 elements are written and the lanes are free, and issues the
  element and kernel addresses.
- ``kernel_feed`` reads the kernel table, forms the kernel pre-sums and drives the kernel shift chain.
- ``cmac_lane`` x LANES are complex multiply-accumulators with three real multipliers, a 40-bit accumulator per
  component and a hold register.
- ``beam_detector`` takes the LANES hold registers in turn, scales each beam, detects it and scales the power.
- ``band_config`` decodes the partition's configuration bus and arbitrates table accesses against the datapath.

Number formats and rounding
---------------------------

All words carry I in bits [31:16] and Q in bits [15:0], as two's complement. Shading coefficients and kernel
coefficients are Q1.15. Every shift below is arithmetic, and every rounding adds half an LSB before the shift, so it
rounds half towards plus infinity.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Stage
     - Operation
   * - band_input
     - Full complex product x * c, with real = xI*cI - xQ*cQ and imag = xI*cQ + xQ*cI as 33-bit signed values. Each
       component is rounded as (p + 2^14) >> 15 and saturated to [-32768, 32767]. This stage sets no flag, because
       only products near -1 * -1 saturate.
   * - lanes
     - y[k] = sum over n of x'[n] h[k - n + 63], exact, in 40-bit signed accumulators.
   * - beam scale
     - With s = BEAM_SHIFT (0 to 31), t = y for s = 0, else t = (y + 2^(s-1)) >> s. Each component is saturated to
       16-bit signed, and a saturation sets the partition's sticky OVERFLOW flag.
   * - detection
     - p = tI^2 + tQ^2 as a 32-bit unsigned value (at most 2^31). With u = DET_SHIFT (0 to 31), v = p for u = 0, else
       v = (p + 2^(u-1)) >> u. v is saturated to 65535, which also sets OVERFLOW.
   * - compounder
     - Integer statistics, an 8-bit weight per band and a rounded division, given under Compounding.

The beam value v is 16-bit unsigned on ``beam_data``. Software chooses the two shifts for the signal level. A shift
of 15 keeps the scale of x' through the lanes, and the 64 elements can add up to 6 bits of coherent gain.

Lane array schedule
-------------------

The chirp convolution is y[k] = sum over n of x'[n] h[k - n + 63] for k = 0 to 95 and n = 0 to 63, so the kernel
has 64 + 96 - 1 = 159 coefficients. With LANES lanes a range bin is 96/LANES groups of 64 taps. In group g, lane l
computes beam LANES*g + l. Taps run from n = 63 down to n = 0, and the element sample x'[n] is broadcast to every
lane.

Lane l needs h[LANES*g + l + 63 - n]. At each tap the kernel chain therefore shifts one lane towards lane 0, and one
new coefficient enters at lane LANES-1. A group needs 63 new coefficients, and the first LANES of them are
the chain's starting values for the next group. We copy them into a preload chain as they pass, so group g+1 starts in
the cycle after group g ends, with one kernel read per cycle and no idle lane. Group 0 of every range bin starts from
h[0] to h[LANES-1], held in a start register. The start register is loaded by LANES reads when ``run`` rises, and
``lane_sequencer`` starts no range bin until it is loaded. The kernel table cannot change while RUN is set, so the
register stays valid. The last group reads up to h[158].

At the end of a group each lane moves its sums into its hold register and restarts its accumulator with the next
product, so there is no bubble between groups. Beams leave in ascending order, group by group.

Each lane forms the complex product with three real multiplies, following the split-and-recombine method of
"Analysis of GF(2m) Multiplication Algorithm: Classic Method v/s Karatsuba-Ofman Multiplication Method", section 3
(Karatsuba-Ofman Multiplication), applied to one complex digit. With a = x'I, b = x'Q, c = hI and d = hQ:

.. code-block:: text

   k1 = c * (a + b)
   k2 = a * (d - c)
   k3 = b * (c + d)
   yI += k1 - k3          (= a*c - b*d)
   yQ += k1 + k2          (= a*d + b*c)

The pre-sums are formed once. The sample side adds a + b before the broadcast, and ``kernel_feed`` forms c, d - c and
c + d where it reads the table, so the chain is 16 + 17 + 17 = 50 bits wide and no lane has a pre-adder. The three
products are 16 by 17 bits and take two pipeline stages. The element read command is registered, and the
element buffer's output register and the pre-sum a + b feed one sample register in each lane, so the net of a
sample bit fans out to one register per lane and to no multiplier across the array.

Compounding
-----------

For band b and pixel (k, r) the window holds the beam values v for beams k-1 to k+1 and range lines r-1 to r+1.
Beams outside 0 to 95 and lines outside 0 to R-1 of the same ping repeat the nearest edge. For each band:

.. code-block:: text

   S1 = sum of the 9 values                         (20 bits)
   S2 = sum of their squares                        (36 bits)
   D  = 9*S2 - S1^2    (81 times the variance)      (40 bits, not negative)
   P  = S1^2                                        (40 bits)
   q  = 0                                           if D = 0
   q  = clamp(msb(D) - msb(P) + 12, 0, 15)          otherwise
   w  = WEIGHT[b][q]                                (8 bits)

msb(x) is the index of the highest set bit. D over P is the squared speckle contrast, which is about 1 (q about 12)
in fully developed speckle and at most 8 (q = 15) for one bright value among eight zeros, so the upper clamp is not
reached. A window of nine equal values gives D = 0 and q = 0.

The pixel is

.. code-block:: text

   N   = sum over b of w_b * v_b(k, r)              (26 bits)
   W   = sum over b of w_b                          (10 bits)
   pix = 0                                          if W = 0
   pix = floor((2*N + W) / (2*W))                   otherwise

which is the weighted mean rounded half up. It is not larger than the largest v, so it fits 16 bits.

Row r of a ping is emitted while range bin r+1 arrives, beam by beam. When the range bin marked ``ping_last`` (bin
R-1) arrives, row R-2 is emitted as usual and then row R-1 is replayed from the line buffers, with line R-1 standing
in for line R. With R = 1 the only range bin is both first and last, so no row leaves on its arrival and row 0 is then
replayed with all three lines equal to line 0. A ping stopped by clearing RUN gets no replay.

A line-buffer word k holds beam k of lines r-1 and r. The compounder reads it before beam k of line r+1 arrives, and
writes it back with lines r and r+1. A beam column is taken when all four partitions present it, which happens in
every cycle of a beam burst because they run in lockstep. The window, statistics, weight and division path is fully
pipelined and takes one column per cycle. On the single port of each line buffer, beam write-backs and their prefetch
reads come first and the row R-1 replay pauses for them. This matters when pings follow each other, because the next
ping's first beams arrive about 59 cycles after beam 95 of row R-1, before the 96-word replay is done. The replay
reads word k before the next ping writes it.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 16 34 8 42

   * - Instance
     - Macro
     - Count
     - Use
   * - element buffer
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 4
     - port A writes x', port B feeds the lanes, address {slot[1:0], element[5:0]}
   * - shading table
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 4
     - word n holds set 0 in [31:0] and set 1 in [63:32] for element n, written by bit mask
   * - kernel table
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 4
     - word k holds h[k], k = 0 to 158, words 159 to 255 are storage only
   * - line buffer
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 4
     - one per band at the top, words 0 to 95

Every macro sits behind a wrapper (``sram_2p_256x32``, ``sram_1p_64x64``, ``sram_1p_256x32``) that ties the BIST
inputs off and A_DLY and B_DLY to 1. There is no memory BIST. Clock-to-output is about 5.3 ns at the slow corner, so
each read output goes straight into a register placed at the macro's pin edge, with no logic or multiplexer between.
No reset clears the memories.

The kernel table is read by the datapath in 63 of every 64 cycles of a range bin, so software accesses it only while
RUN is clear and the lane array is idle. The shading table is read once per element. The inactive set can be accessed
while no swap is pending, and the active set only while RUN is clear and no swap is pending.

The element buffer has four slots. Range bins are written into them in turn as they complete, and the lanes read them
in the same order. With the sample rate rule of the interface specification, including its spacing of RUN rises over
busy lanes, the writer does not reach the slot that the lanes read.

The element queue guards the slots. A slot is used from the edge that completes its range bin until
the lanes have issued its last read, the read of element 0 in the last group, one cycle after the sequencer's
``bin_end`` (``slot_release``). The queue counts its used slots, up on each completion and down on each release:

- At the first element of a range bin (``element_index`` 0), before it is written, the range bin is kept if fewer
  than four slots are used and dropped otherwise, since with four used the write slot is the one the lanes read.
- A dropped range bin writes nothing, does not complete, does not move the write slot and is not queued. Its later
  elements are dropped too, up to the next first element, which decides again.
- Only the writer adds used slots, so the slot of a kept first element stays free until its range bin completes, and
  no lane reads a replaced sample.
- A dropped range bin that carries the ping-first mark passes it to the next range bin that completes, so the
  compounder never joins two pings. Its ping-last mark is lost, and the ping ends with no replay.
- A drop sets the sticky DROPPED bit of the partition's word at 0x808.

The decision rests on the element stream and the lanes' progress, which the top gives all four partitions alike,
and bus accesses never delay either, so the four partitions drop the same range bins in the same cycle. No more than
three complete range bins wait behind the one in the lanes. Without the guard, the fourth range bin after range bin r
would be written over r's slot element by element as it arrived, and r's beams would be wrong from the group in
progress at that write onwards, with no flag (design review R18).

The partition bench ``tb/rate_rule_tb.sv`` (run ``+test=rate_rule``) keeps a stream at the rule's limit and sets RUN
again at the least spacing that the rule allows, four times in a row over busy lanes, then starts a burst at the time
after a clear at which the lanes must be idle. It checks every beam against the reference model and that element 0
of range bin r+4 enters the partition only after the last beam of range bin r has left. With RUN set again one cycle
after each clear instead, the failing case of design review R18, the guard must drop range bins. The bench predicts
the guard's drops from the partition's ports, checks every beam of the kept range bins and reads DROPPED, and it also
runs with RUN set again 4,095 cycles and 1 cycle after each clear. ``make rate-rule-netlist`` runs all three on the
partition's final netlist.

The guard's tests at the top, and a test of live DET_SHIFT writes, are in their own bench,
``tb/hengelo_bf_guard_tb.sv``, which watches the partitions' ports to know which range bins must be dropped and
checks every pixel against the model with those range bins left out, and DROPPED in every partition:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Test
     - Case
   * - ``r18_case``
     - design review R18: a nominal range bin, a pause, four range bins at the rule's limit, then three times RUN
       cleared and set again at once with four range bins after each
   * - ``run_gap``
     - RUN set again as soon as the bus allows (21 cycles at the partitions) three times over busy lanes, then
       4,095 and 4,096 cycles after a clear with the stream within the rule, where nothing may be dropped
   * - ``rule_ahead``
     - a burst one sample ahead of the rule (no drop), then two range bins ahead
   * - ``guard_release``
     - a first element one cycle before and at the cycle the oldest slot is released
   * - ``guard_ping_end``
     - drops while a row R-1 replay waits or leaves, and of a ping's last range bin
   * - ``guard_swap``
     - a drop of the first range bin of a ping that takes a shading swap
   * - ``guard_run_clear``
     - a drop in the cycle that RUN is cleared
   * - ``guard_reset``
     - a core reset swept around a drop
   * - ``guard_alike``
     - the four partitions give the same beams and marks in every cycle, and a dropped first range bin's mark
   * - ``dropped_clear``
     - a write of 1 to DROPPED in the same cycle as a drop, and at other times
   * - ``dropped_read``
     - reads of DROPPED across the APB crossing aimed at a drop, three seeds
   * - ``det_shift_toggle``
     - partition 3's DET_SHIFT toggled between 31 and 0 over APB at the rate limit, with band 3's samples zero, until
       a write of 0 over 31 has met a beam at every offset from 2 to 11 cycles

The partition bench ``tb/band_live_write_tb.sv`` keeps the lanes busy and checks every beam against the model. Its
``det_shift`` and ``beam_shift`` runs land 512 writes of the register 1 to 64 cycles into a beam burst, and every
beam must carry the old value or the new one, with no old value after the first new one. Its ``run_twice`` run sets
``run`` again while the kernel start register loads, with the lanes idle and busy and a range bin waiting.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 6.666 ns (150 MHz)
     - datapath, configuration registers, every SRAM, ``config_bridge``
   * - ``pclk``
     - 20 ns (50 MHz), asynchronous to clk
     - ``apb_slave`` only

``clk`` runs at four times the array's 37.5 MHz sampling clock and comes from the same source. At LANES = 3 the
block accepts one sample every 8 cycles. Two modes are
constrained:

- ``func``, the functional mode, with the periods above,
- ``shift``, scan shift with ``scan_en`` high and both clocks at 40 ns (25 MHz).

``rst_n`` and ``presetn`` are active low. ``rst_n`` passes through a two-flop synchronizer without reset and a third
flop that drives the core's reset, so the core enters and leaves reset on clock edges. The second flop enables the
SRAMs, which are therefore disabled while the core's registers clear, and a register cleared by the reset never moves
the input of an enabled SRAM. Each partition synchronizes ``rst_n`` again in the same way. ``presetn`` is asserted asynchronously and released through a two-flop
synchronizer in the pclk domain. The APB slave sees ``rst_n`` through two pclk flops of its own, without reset, and
only their output clears its copy of the core-alive flag, so the flag and every APB response register change just
after a pclk edge. The synchronizers are not on a scan chain. ``clk`` and ``pclk`` must run while ``rst_n`` is low,
and both clocks while a reset is released. The bridge keeps its held
address, data, direction and read data without reset, so a transfer completes whole or not at all. What each reset
clears, its minimum length, and the outcome of each reset in each phase of a bridge transfer are given in the
interface specification.

Setup is signed off at slow_1p08V_125C with 200 ps uncertainty and 5% OCV, and hold at the slow and fast corners with
50 ps uncertainty.

Full scan uses muxed scan flops, with four chains per partition and four at the top (three in clk, one in pclk), so no
chain mixes clocks. The RTL declares the scan ports with outputs tied low, and the chains are stitched by location
after placement. Clock gates are the kit's integrated gate behind the ``clock_gate`` wrapper, with the test enable on
``scan_en``. They gate the lanes, the detector, ``band_input`` and the compounder, each with an enable that is high
while any input is valid, any pipeline stage holds valid data or a memory access is pending, so that a gate never
stalls data in flight. The configuration registers are gated on their write enables.

Latency
-------

The bound is 160 cycles from the cycle in which the last sample of range bin r is captured at ``smp_data`` to the
cycle in which the first pixel of row r-1 is on ``pix_data``. It holds whenever range bins arrive no closer than
6,144/LANES cycles apart (see the interface specification for a stream that bursts). No stage of the budget below
depends on LANES. A stage that grows takes its
cycles from the margin.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Stage
     - Cycles
   * - input register, distributor, long wire, partition port
     - 4
   * - shading read, multiply and rounding
     - 6
   * - element write, start decision
     - 2
   * - element read (command register, macro, output register)
     - 3
   * - lane sample register
     - 1
   * - Karatsuba multiply and accumulate, first tap
     - 4
   * - remaining 63 taps
     - 63
   * - hold, scale and round
     - 2
   * - detection
     - 3
   * - beams 0 and 1 out, partition port, long wire
     - 4
   * - window, statistics and weight lookup
     - 10
   * - weighted sum
     - 3
   * - division and output register
     - 18
   * - total
     - 123
   * - margin, held for the floorplan
     - 37

Pixel 0 of row r-1 needs beams 0 and 1 of line r, so the budget runs to the second beam of the first group.

Workload power
--------------

Release 1.0 draws 165.8 mW on the workload at the typical corner (sign-off power, run r21), of which the four
partitions take 4 x 37.1 mW and the top's own logic 17.5 mW. Sign-off's instance list of the release 1.0 layouts
(runs r24 and r25) and the breakdown of ``make power-report`` (run r36) give, per partition, 15.5 mW in registers,
about 10 mW in combinational logic, 4.9 mW in the clock tree and 6.7 mW in the SRAMs (3.4 mW kernel table, 3.1 mW
element buffer). The lanes run in about 88% of the workload window, so most of that is work, and the SRAM reads are
all taken. Power is drawn without work in these places:

- registers that copy a value another register already holds: the broadcast sample, registered once per lane at the
  source and again in each lane (3 x 49 source flops at about 9.6 uW each);
- pipeline registers that hold a product in parts: each lane keeps six partial products of 24 and 25 bits where
  three 33-bit products carry the same information (48 flops per lane), and its accumulator then adds six terms
  instead of three;
- register inputs that toggle on every cycle into registers that load once a group: the hold registers take the
  accumulators' outputs, and lane LANES-1's preload and start registers take the kernel chain word (about 2 uW a
  flop for the input toggles alone);
- registers on the free clock that load once in 32 cycles: the band input's sample port register and the shading
  table's read data register (96 flops at about 5 uW each);
- the clock tree, whose builder sized between 17 and 55 of its buffers as ``sg13g2_buf_16`` from layout to layout.

The locked testbench lists every clock gate by instance and checks that each one closes when the block is idle, so
release 1.1 keeps the set of gates of release 1.0 and adds or removes none. The changes are register removals,
input masking, two registers moved onto an existing gated clock, and the tree's cell list:

.. list-table::
   :header-rows: 1
   :widths: 6 20 52 22

   * - Item
     - Unit
     - Change
     - Layout (run r42)
   * - P1
     - ``lane_sequencer``
     - The element read command (enable, slot and element) is registered, and the broadcast source registers are
       removed, so each lane's ``tap_sample`` takes the read data and its pre-sum a + b straight from the element
       buffer's output register. The sample reaches the lanes in the same cycle as before.
     - 138 flops, 37.10 to 35.49 mW
   * - P2
     - ``cmac_lane``
     - k1, k2 and k3 are registered as whole signed 33-bit products of signed factors, sign-extended to 40 bits, and
       the accumulators add k1 - k3 and k1 + k2.
     - 48 flops a lane, to 33.01 mW
   * - P3
     - ``cmac_lane``
     - The hold registers take the sums ANDed with ``sum_last``, and in lane LANES-1 the preload and start registers
       take the chain word ANDed with their pending flag, which is their own gate's enable.
     - lane registers 9.29 to 8.45 mW
   * - P5
     - ``band_input``
     - The sample port register and the shading table's read data register move from ``clk`` onto the band
       input's gated clock. Its enable also takes ``smp_valid`` and ``shading_read``, a register set on the edge of
       every table read, for a sample or for the bus, so the gate is open on the edge that registers the data.
     - band input registers 0.93 to 0.61 mW
   * - tree
     - partition
     - The tree is built from ``sg13g2_buf_4`` and ``sg13g2_buf_8`` alone, with the same skew bound.
     - tree 4.03 to 3.65 mW, 31.45 mW

P1 and P2 leave the number of cycles of every stage unchanged. P1 moves one cycle from the broadcast registers to
the element read (see Latency). P2 deepens the product stage by the addition of the high and low parts and
shortens the accumulate stage by three terms. P5's ``smp_valid`` enters the gate's enable from the partition port,
with over 1 ns of setup slack at the slow corner. Gates that open in reset still open in reset.

Two more changes were laid out and dropped. P4 gave each data stage register of ``band_input`` and ``beam_detector`` a
load enable from its stage's valid flag: the stage inputs already hold still between samples, so it added 1,277
cells and no saving. T1 gave the compounder's column registers, the ``window_statistics`` stages, the weighted sum and
the divider stages load enables: the top's own power fell by 0.19 mW for 6,163 more cells and 0.38 ns less setup
slack. Design review R17 to R23 records the faults found in the plan.

The target is 149 mW for the block by sign-off's figure, 10% below release 1.0, with every release 1.0 figure kept.

Sizing
------

LANES is the sizing parameter of ``band_beamformer`` and is 3. The lanes must not idle, so it must divide 96 (beams
per range bin) and 6,144 (taps per range bin). The legal values are 2, 3, 4, 6 and 8.

- A range bin is 96 beams times 64 taps, which is 6,144 complex multiply-accumulates. Spread over LANES lanes it takes
  6,144/LANES cycles, 2,048 at LANES = 3.
- A range bin carries 256 samples, so the sample interval is (6,144/LANES)/256 = 24/LANES cycles, 8 at LANES = 3.
  At 150 MHz that is 18.75 million samples a second. The block's sample rate follows LANES.
- Groups per range bin are 96/LANES, 32 at LANES = 3, and each takes 64 cycles.
- The kernel has 64 + 96 - 1 = 159 coefficients, and the last group reads h[158].
- One tap adds a*c - b*d, whose magnitude is below 2 * 2^15 * 2^15 = 2^31. Sixty-four taps stay below 2^37, which
  needs 38 bits and a sign. The accumulators are 40 bits, so they cannot wrap.
- The beam detector sees LANES beams every 64 cycles, one per cycle, so it is idle 61 cycles in 64 at LANES = 3.

LANES is chosen so that a partition comes nearest 28,000 cells at synthesis. The first synthesis (run r01) gave
42,486 cells at LANES = 6, about 5,200 of them in each lane, so LANES = 4 would give about 32,100 and LANES = 3 about
26,900. LANES = 3 comes nearest. Synthesis at LANES = 3 gives 26,521 standard cells, 2,726 of them registers, and the
three SRAMs.

The tables below count each unit synthesized alone against a bare clock (``make unit-sizes``), so the units' sums
differ a little from the level's own synthesis, which optimizes across unit edges. Each unit's SRAMs count as one
cell each, and the level's own row counts standard cells alone, as sign-off does (``synth_cells``, runs r24 and r25).

.. list-table:: ``band_beamformer`` at LANES = 3
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Unit
     - Instances
     - Cells
     - Registers
     - Cells in all
   * - ``band_input`` (shading table, multiplier, rounding)
     - 1
     - 5,491
     - 479
     - 5,491
   * - ``element_queue`` (element buffer)
     - 1
     - 72
     - 43
     - 72
   * - ``lane_sequencer``
     - 1
     - 335
     - 205
     - 335
   * - ``kernel_feed`` (kernel table, pre-sums, chains)
     - 1
     - 336
     - 76
     - 336
   * - ``cmac_lane``
     - 3
     - 5,167
     - 518
     - 15,501
   * - ``beam_detector``
     - 1
     - 3,845
     - 275
     - 3,845
   * - ``band_config``
     - 1
     - 321
     - 91
     - 321
   * - ``reset_sync``
     - 1
     - 3
     - 2
     - 3
   * - units together
     -
     -
     - 2,725
     - 25,904
   * - ``band_beamformer`` as synthesized, standard cells
     -
     -
     - 2,726
     - 26,521

The top's own logic is about 35,400 cells, against the requirements' estimate of 22,000, and LANES does not change
it. Nearly all of it is the compounder:

- Each band has a ``window_statistics`` unit, about 5,100 cells and 712 registers. It squares the three new 16-bit
  values of each column in one cycle, keeps the 3 by 3 sums S1 and S2 over the sliding window, and forms
  9*S2 - S1^2, with the 20-bit S1 squared from three 10 by 10 bit products, and the base-2 logarithms of both. The
  kit has no full-adder cell, so every multiplier is built from simple gates.
- The eight prefetch slots hold 8 words of 4 bands by 32 bits, 1,024 registers, which cover a burst of up to eight
  beams while the single port of each line buffer also serves write-backs and the row R-1 replay.
- ``pixel_divider`` divides the 27-bit numerator by the 10-bit weight sum for a 16-bit quotient, pipelined in 8
  stages, about 1,200 cells.
- ``top_registers`` holds the weight map, 64 entries of 8 bits, as 527 registers.

The top's planned size is therefore about 36,000 cells, not 22,000, with the function unchanged.

.. list-table:: ``hengelo_bf`` own logic
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Unit
     - Instances
     - Cells
     - Registers
     - Cells in all
   * - ``sample_distributor``
     - 1
     - 502
     - 191
     - 502
   * - ``compounder``
     - 1
     - 32,176
     - 4,933
     - 32,176
   * - of which ``window_statistics``
     - 4
     - 5,140
     - 712
     - 20,560
   * - of which ``pixel_divider``
     - 1
     - 1,218
     - 276
     - 1,218
   * - ``apb_slave``
     - 1
     - 190
     - 86
     - 190
   * - ``config_bridge``
     - 1
     - 645
     - 163
     - 645
   * - ``top_registers``
     - 1
     - 1,106
     - 527
     - 1,106
   * - ``reset_sync``
     - 2
     - 3
     - 2
     - 6
   * - units together
     -
     -
     - 5,904
     - 34,625
   * - ``hengelo_bf`` as synthesized, standard cells
     -
     -
     - 5,905
     - 35,375

The block as synthesized is 4 x 26,521 + 35,375 = 141,459 standard cells with 16 SRAMs. The outlines are derived from these
counts (see the floorplan documents). The latency bound does not depend on LANES.

Floorplan
---------

The floorplan, pin placement, power grid and passage track counts are in ``doc/floorplan.rst`` for the partition
and in ``doc/floorplan_top.rst`` for the top level.

Reference model and vectors
---------------------------

``model/hengelo_bf_model.py`` is the bit-exact reference model of the whole function, in Python. It computes every
convolution twice, directly and in the lane array schedule with the three-multiply form, and asserts that they agree.
A ping in the model is a list of whole range bins with its PING_LENGTH and shading set. A ping with fewer range bins
than its length was stopped by clearing RUN, and gets no row R-1 replay. The model takes the shifts and weights as
constant for a run.

``tests/test_model.py`` checks the model against hand-computed values and checks that the stored cases are current.
It runs under ``python3 -m pytest tests/test_model.py`` or as ``python3 tests/test_model.py``.

``model/make_cases.py`` writes the cases into ``tests/cases/NAME/``:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Case
     - Content
   * - ``basic``
     - one ping of 3 range bins, chirp kernels and shading, plane-wave echoes with noise, no saturation
   * - ``saturate``
     - one ping of 2 range bins with strong echoes, shifts that saturate the beam scale in partitions 1 and 3 and the
       detection in partitions 2 and 3, weight entries 0, 11 and 12 zero in every band, so some pixels have W = 0
   * - ``single``
     - PING_LENGTH 1, two pings, the first with shading set 0 and the second with set 1

Each file is text for ``$readmemh``. Its first line is a comment that names the generating script, and every further
line holds one value in hexadecimal, 8 digits for a 32-bit value and 4 for a 16-bit value, with no address marks.

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - File
     - Width
     - Content, by index i
   * - ``params.hex``
     - 32
     - 0 number of pings P, 1 number of samples, 2 number of pixels, 3 number of beam values,
       4 + b BEAM_SHIFT of partition b, 8 + b DET_SHIFT of partition b, 12 + b expected OVERFLOW of partition b after
       the last pixel, then for each ping p: 16 + 3p PING_LENGTH, 17 + 3p shading set active during the ping,
       18 + 3p number of range bins
   * - ``shading.hex``
     - 32
     - 512 words, i = 128b + 64s + n is set s, element n of partition b, at APB address
       0x1000*(b+1) + 0x100*s + 4n
   * - ``kernel.hex``
     - 32
     - 1,024 words, i = 256b + k is kernel word k of partition b, at 0x1000*(b+1) + 0x400 + 4k (words 159 to 255
       are 0)
   * - ``weights.hex``
     - 32
     - 16 words, i = 4b + j is WEIGHT word j of band b, at 0x100 + 0x10*b + 4j
   * - ``samples.hex``
     - 32
     - the samples of every ping in arrival order, 256 a range bin
   * - ``beams.hex``
     - 16
     - i = 384m + 96b + k is beam k of partition b in the m-th range bin of the case, counting across pings
   * - ``pixels.hex``
     - 16
     - the pixels in output order, 96 a row

A testbench runs a case by loading both shading sets, the kernels, the weights and the shifts with RUN clear, writing
PING_LENGTH and setting RUN, then streaming the samples at any rate that keeps the rate rule. Where the shading set of
ping p+1 differs from that of ping p, it requests a swap after the first sample of ping p is accepted and before the
first sample of ping p+1. It compares every pixel in order and, after the last one, reads OVERFLOW in each partition.
The files are regenerated with ``python3 model/make_cases.py``, which is deterministic.

RTL freeze
----------

The RTL was first frozen at commit 280c77f, at LANES = 6. The freeze was reopened for one reason, to build the block
at the lane count that the sizing rule gives (LANES = 3, see Sizing), together with the design review of that change
and the replicated compounder selects that placement needed. The RTL is frozen again at commit 9c1dff7, after
synthesis of both levels at LANES = 3 (``runs/r12_lanes3_synthesis.rst``). From then on an RTL change needs a reason
from a report, a review finding or a failing test, written in its commit message and in a record under ``runs/``.
Coverage of the RTL runs in CI from the freeze.
