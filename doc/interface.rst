Hengelo-BF interface
====================

Hengelo-BF takes a stream of 32-bit baseband samples and returns a stream of 16-bit pixels, with an APB3 port for its
tables and registers. The top level, ``hengelo_bf``, holds four ``band_beamformer`` partitions, one per subband. This
document gives what is seen at the ports of both levels and at the registers. The function and number formats are in
``doc/specification.rst``, and ``model/hengelo_bf_model.py`` computes every pixel and beam bit for bit.

Values below are given at LANES = 3 where a figure depends on it. The sample interval is then T = 24/LANES = 8 cycles
and the range-bin period is 6,144/LANES = 2,048 cycles of ``clk``.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 10 58

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 150 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``smp_valid``
     - in
     - 1
     - clk
     - a sample is on ``smp_data``
   * - ``smp_data``
     - in
     - 32
     - clk
     - sample, I in [31:16] and Q in [15:0]
   * - ``pix_valid``
     - out
     - 1
     - clk
     - a pixel is on ``pix_data``, high for one cycle per pixel
   * - ``pix_data``
     - out
     - 16
     - clk
     - pixel value, unsigned
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 50 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1 each
     - pclk
     - APB3 control
   * - ``paddr``
     - in
     - 16
     - pclk
     - byte address, [1:0] ignored
   * - ``pwdata``
     - in
     - 32
     - pclk
     - write data
   * - ``prdata``
     - out
     - 32
     - pclk
     - read data, valid with ``pready``
   * - ``pready``
     - out
     - 1
     - pclk
     - ends the access phase
   * - ``pslverr``
     - out
     - 1
     - pclk
     - error, valid with ``pready``
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable and clock-gate test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20 each
     -
     - scan chains, 0 to 2 the top's clk chains, 3 its pclk chain, 4b + 4 to 4b + 7 those of ``u_band`` b

Every output comes from a flop. ``smp_valid``, ``smp_data`` and the APB inputs are registered at the port.
``prdata``, ``pready`` and ``pslverr`` come from pclk flops. The scan outputs are tied low in the RTL and are
driven by the chains that layout stitches.

Partition ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 20 6 8 66

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - core clock and reset, resynchronized inside the partition
   * - ``smp_valid``
     - in
     - 1
     - an element sample is on ``smp_data``
   * - ``smp_data``
     - in
     - 32
     - band sample of one element, I in [31:16] and Q in [15:0]
   * - ``smp_first``
     - in
     - 1
     - with element 0 of a range bin
   * - ``smp_ping_first``, ``smp_ping_last``
     - in
     - 1 each
     - the range bin is the first or the last of its ping, constant over its 64 elements
   * - ``smp_set``
     - in
     - 1
     - shading set to read, constant over a ping
   * - ``beam_valid``
     - out
     - 1
     - a beam value is on ``beam_data``
   * - ``beam_data``
     - out
     - 16
     - beam value v, unsigned
   * - ``beam_first``
     - out
     - 1
     - with beam 0 of a range bin
   * - ``beam_ping_first``, ``beam_ping_last``
     - out
     - 1 each
     - copies of the range bin's ``smp_ping_first`` and ``smp_ping_last``, constant over its 96 beams
   * - ``cfg_valid``
     - in
     - 1
     - one-cycle request on the configuration bus
   * - ``cfg_write``
     - in
     - 1
     - the request is a write
   * - ``cfg_addr``
     - in
     - 12
     - byte address in the partition's configuration space
   * - ``cfg_wdata``
     - in
     - 8
     - write byte
   * - ``cfg_ready``
     - out
     - 1
     - one-cycle completion of a write
   * - ``cfg_rvalid``
     - out
     - 1
     - one-cycle completion of a read
   * - ``cfg_rdata``
     - out
     - 8
     - read byte, valid with ``cfg_rvalid``
   * - ``run``
     - in
     - 1
     - CTRL.RUN of the top, registered
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan, outputs tied low in the RTL

Every partition input is registered inside the partition and every output comes straight from a flop, so a partition
timing budget is a register-to-port path. All partition ports are in the clk domain.

Sample stream
-------------

A sample is accepted when ``smp_valid`` is high at a rising edge of ``clk``, RUN is 1 and the core is out of reset.
RUN here is the register's value before that edge, so a RUN write that lands in the same cycle does not affect the
sample. A sample that arrives while RUN is 0 or while the core is in reset (see Resets) is dropped. There is no
back-pressure.

Each range bin is 256 samples in this order: element 0 bands 0 to 3, element 1 bands 0 to 3, and so on to element 63
band 3. The first accepted sample after RUN is set is element 0, band 0 of range bin 0 of a new ping. A ping is
PING_LENGTH range bins, and the next sample starts the next ping.

The stream may pause at any time and for any length. Bursts are allowed within this rate rule, which follows a
nominal schedule of one sample every T cycles that a pause does not advance. With t(i) the cycle in which sample i
(counted from 0) is accepted, e(0) the cycle of the first sample accepted after RUN is set and
e(i+1) = max(e(i), t(i)) + T, sample i must not be accepted before cycle e(i) - 256*T. The stream therefore runs no
more than one range bin ahead of that schedule, and at most three complete range bins wait in a partition besides
the one in its lanes. A stream that has paused cannot make up the lost time with a longer burst. The allowance
assumes that the lane arrays are idle when RUN is set, which is always so 4 * 6,144/LANES cycles after RUN was
cleared, since up to four range bins of work can remain. RUN must not be set again earlier than
2 * 6,144/LANES cycles after it was cleared, and if it is set before the lanes are idle, the stream keeps to the
nominal schedule (t(i) >= e(0) + T*i) for its first two range bins. Each early rise leaves the lanes behind the new
schedule, and with rises closer than that the element buffer's writer can reach the slot that the lanes read.

Each partition guards its element buffer against a stream that breaks the rule. A range bin whose first element
would be written into a slot that the lanes have not finished reading is dropped whole, before any of its elements
is written, and DROPPED (partition offset 0x808, bit 1) is set. The four partitions see the same stream and the same
lane timing, so they drop the same range bins. Every pixel that leaves is then exact for the range bins that the
partitions kept: a ping's pixels are those of the same ping with the dropped range bins left out of its stream, so
each row is compounded from the kept range bins next to it and the ping has one row fewer for each drop. A dropped
first range bin passes its ping-first mark to the next range bin kept, and a ping whose last range bin is dropped
ends like a ping stopped by clearing RUN, with no row R-1 replay. A stream that keeps the rule never causes a drop.
Software that reads DROPPED as 1 discards the images since it last cleared the bit, clears it by writing 1 and keeps
to the rule.

Pixel stream
------------

``pix_valid`` is high for one cycle per pixel, with the pixel on ``pix_data``. Pixels can leave in consecutive cycles.
``pix_data`` is not defined in other cycles. There is no back-pressure.

Rows leave in order, and the pixels of a row leave in beam order 0 to 95. Row r of a ping leaves while range bin r+1
is processed, in bursts that follow the beam bursts of that range bin. After row R-2, row R-1 is replayed from the
line buffers. A ping of R = 1 gives only the replayed row 0. A ping stopped by clearing RUN gives rows 0 to m-2 of its
m complete range bins and no replay.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Timing
     - Bound
   * - first pixel of row r-1 after A(r)
     - at most 160 cycles
   * - first pixel of row R-1 after A(R-1)
     - at most 160 + 6,144/LANES cycles
   * - last pixel of row R-1 after its first pixel
     - at most 256 cycles

The bounds count from A(r) = max(T(r), A(r-1) + 6,144/LANES), where T(r) is the cycle in which the last sample of
range bin r is accepted: A(r) is the earliest cycle in which the lanes can take range bin r, since they have no
spare rate. When range bins are accepted no closer than 6,144/LANES cycles apart, A(r) = T(r). Under the rate rule
A(r) - T(r) is at most 6,144/LANES, so for any legal stream the first pixel of row r-1 leaves within
160 + 6,144/LANES cycles of T(r). The sample that ends a range bin is the one with element 63, band 3.

Partition streams
-----------------

The top presents element n of all four bands to the four partitions in the same cycle, in the order 0 to 63. An
element sample is at least 4 cycles after the previous one. ``smp_first``, ``smp_ping_first``, ``smp_ping_last``
and ``smp_set`` are valid in every cycle with ``smp_valid``.

``smp_first`` starts a range bin and restarts the element count. A range bin is complete when 64 elements have
arrived from its ``smp_first``. An incomplete range bin is dropped when the next ``smp_first`` arrives, and a sample
that follows no ``smp_first`` is dropped. ``run`` has no effect on range bins that are being written or queued.

Each complete range bin gives 96 beams in ascending order, in bursts of LANES beams on consecutive cycles, one burst
per 64 cycles. ``beam_first`` is high with beam 0 only. Range bins leave in the order in which they arrived.

A partition keeps at most four complete range bins, the one in the lanes included, and drops a range bin whose
``smp_first`` sample would need a fifth. At the partition's ports a kept range bin holds its place from the cycle
its 64th element arrives until 64 x 96/LANES - 80 cycles after its ``beam_first`` leaves (1,968 at LANES = 3), which
is LANES + 15 cycles before its last beam. A ``smp_first`` sample in cycle P is dropped, with every later sample of
its range bin, if four range bins are held in cycle P. The partition's own latencies that this rests on are these:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - From, at the partition's ports
     - Cycles
   * - a sample to its write into the element buffer
     - 6
   * - the lanes taking a range bin to its ``beam_first``
     - 75
   * - a range bin's 64th element to its ``beam_first``, lanes idle
     - 83
   * - the ``clk`` edge that samples ``cfg_valid`` to the edge after which a written partition register holds its new
       value, and just before which a read samples it
     - 2

A drop sets DROPPED at the sixth ``clk`` edge after the one that samples the dropped range bin's ``smp_first``
sample, and no beam of a dropped range bin leaves.

Registers
---------

APB transfers
~~~~~~~~~~~~~

APB3 transfers are 32 bits wide, and ``paddr[1:0]`` is ignored. Every transfer crosses into the clk domain, so it
has wait states. ``pready`` is high for one cycle to end the access phase, and ``prdata`` and ``pslverr`` are valid
in that cycle. A read that ends with ``pslverr`` returns 0, and a write that ends with it has no effect, except under
a core reset as given in the reset tables.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Transfer
     - ``pready`` after the access phase starts
   * - any, while the core is in reset
     - at most 3 pclk cycles
   * - top register
     - at most 16 pclk cycles
   * - partition register or shading table
     - at most 48 pclk cycles
   * - kernel table, RUN = 0
     - at most 48 pclk cycles after the lane arrays are idle

``pslverr`` is 1 in these cases only:

- The core is in reset, or has not yet signalled the pclk side that it has left reset.
- A kernel table access (partition offset 0x400 to 0x7FF) while RUN is 1.
- An access to the active shading set while RUN is 1. The active set is STATUS.ACTIVE_SET.
- A shading table access, to either set, while a swap is pending (STATUS.SWAP_PENDING).

RUN, ACTIVE_SET and SWAP_PENDING are checked once, when the core takes the access. None of them can change while an
access that passed the check is in progress, because a swap is only requested by an APB write and a pending swap
refuses every shading access. Addresses that no register or table decodes read
0, ignore writes and give no error.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 18 10 12 38

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x0000
     - CTRL
     - RW
     - 0x0
     - see below
   * - 0x0004
     - STATUS
     - RO
     - 0x0
     - see below
   * - 0x0008
     - PING_LENGTH
     - RW
     - 0x010
     - [11:0] range bins per ping, 0 acts as 4,096
   * - 0x0100 + 0x10*b + 4*j
     - WEIGHT band b, word j
     - RW
     - 0x0
     - weight entry q = 4j + i in bits [8i+7:8i], b and j 0 to 3
   * - 0x1000*(b+1) + off
     - partition b
     -
     -
     - configuration space of ``u_band`` b, off = paddr[11:0]

.. list-table::
   :header-rows: 1
   :widths: 14 10 14 10 52

   * - Register
     - Bits
     - Field
     - Access
     - Function
   * - CTRL
     - [0]
     - RUN
     - RW
     - 1 accepts samples
   * - CTRL
     - [1]
     - SWAP
     - W1S
     - writing 1 requests a shading set swap, reads 1 while the swap is pending
   * - STATUS
     - [0]
     - ACTIVE_SET
     - RO
     - shading set used by the current ping
   * - STATUS
     - [1]
     - SWAP_PENDING
     - RO
     - a swap is requested and has not yet taken effect

Unlisted bits read 0 and ignore writes. Every CTRL write writes RUN, so a swap is requested while running by writing
0x3.

Partition configuration space
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 14 12 52

   * - Offset
     - Access
     - Reset
     - Content
   * - 0x000 + 4n
     - RW
     - none
     - shading set 0, element n (0 to 63)
   * - 0x100 + 4n
     - RW
     - none
     - shading set 1, element n
   * - 0x400 + 4k
     - RW
     - none
     - kernel word k (0 to 255), h[k] for k up to 158
   * - 0x800
     - RW
     - 16
     - BEAM_SHIFT in [4:0]
   * - 0x804
     - RW
     - 16
     - DET_SHIFT in [4:0]
   * - 0x808
     - W1C
     - 0
     - OVERFLOW in [0], sticky, set by any saturation of the beam scale or the detection. DROPPED in [1],
       sticky, set when the partition drops a range bin. Each bit is cleared by writing 1 to it
   * - other
     - RO
     - 0
     - reads 0, ignores writes

Tables are SRAM and keep their contents through every reset. Kernel words 159 to 255 are read and written like the
others but do not reach the datapath.

Configuration bus
~~~~~~~~~~~~~~~~~

The top carries an APB access to partition b as four byte transfers on that partition's configuration bus, to
cfg_addr = off[11:2]*4 + i for bytes i = 0, 1, 2, 3 in that order. Byte i is bits [8i+7:8i] of the word. The top
assembles the four bytes of a read into ``prdata``.

- A request is a one-cycle ``cfg_valid`` pulse, with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` valid in that
  cycle. The top issues the next request only after the completion of the previous one.
- The partition answers every request with exactly one one-cycle completion: ``cfg_ready`` for a write, or
  ``cfg_rvalid`` with ``cfg_rdata`` for a read. The completion comes at least 2 cycles after the request, and at most
  16 cycles after it for a register or shading access. A kernel read or byte-3 write waits until the lane array is
  idle (no range bin queued or in progress) and completes at most 16 cycles after that.
- A table write of bytes 0 to 2 only loads that byte of a staging register and completes as a register write does.
  The byte-3 write commits {``cfg_wdata``, staging[23:0]} to the addressed word in one macro write. A shading write
  uses the macro's bit mask, so the other set's half of the word is unchanged. The staging register has no reset.
- A table read of any byte reads the macro word and returns byte i.
- A register byte 0 write sets the register. Bytes 1 to 3 of a register read 0 and ignore writes.
- A shading read or byte-3 write waits while ``band_input`` reads the table, because the datapath comes first.
- The top issues kernel accesses only while RUN is 0. The partition does not check ``run`` for them.
- A request while the partition is in reset, or in the three cycles after ``rst_n`` rises, is ignored and gets no
  completion. The top issues none then.

Run control
-----------

Setting RUN starts a ping at the next accepted sample. At that sample the top takes PING_LENGTH for the whole ping
and, if a swap is pending, toggles ACTIVE_SET and clears SWAP_PENDING. The ping uses one shading set throughout.
When ``run`` rises, each partition loads its kernel start register from h[0] to h[LANES-1] and starts no range bin
until it is loaded. Clearing RUN stops the acceptance of samples at once. Range bins already complete are processed,
and their beams and pixels leave as usual.

Software loads the tables with RUN clear, sets RUN, and changes shading sets while running by writing the inactive
set and then writing CTRL = 0x3. The swap takes effect at the first sample of the next ping. Until then
SWAP_PENDING reads 1 and every shading access ends with ``pslverr``, so software polls STATUS before it writes the
set that has become inactive. A table therefore never changes during a ping that uses it.

Colliding requests
------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Requests
     - Outcome
   * - shading access and the datapath read of the same word
     - The datapath reads first and the access waits. A write changes only the inactive half of the word, so the
       datapath does not see it. Order free.
   * - access to the active shading set while RUN is 1
     - ``pslverr``, no effect.
   * - shading access while a swap is pending, to either set
     - ``pslverr``, no effect. The set that the swap makes active cannot change between the request and the ping
       start, and a write in progress can never meet a swap.
   * - SWAP write in the same cycle as the first sample of a ping
     - The swap takes effect at the next ping.
   * - SWAP write while a swap is pending, or with RUN 0
     - One swap, at the first sample of the next ping.
   * - PING_LENGTH write while running
     - Applies from the next ping. A write in the same cycle as the first sample of a ping applies from the ping after
       it. Reads return the written value at once.
   * - kernel access while RUN is 1
     - ``pslverr``, no effect.
   * - kernel access with RUN 0 while range bins are still in the lane arrays
     - Waits until every partition's lane array is idle, then is performed, so ``pready`` comes after the last beam of
       those range bins has left the lanes. Their beams and pixels use the old kernel, and the next run uses the new
       one. A kernel write therefore never displaces a datapath read.
   * - RUN cleared in the middle of a range bin
     - The partial range bin is dropped in the top and in the partitions. Complete range bins finish, rows 0 to m-2
       leave, and the ping gets no row R-1 replay.
   * - RUN cleared after the last sample of range bin R-1
     - The ping is complete and row R-1 is replayed.
   * - RUN set again while range bins of the previous run remain
     - They finish first, and the new ping's range bins follow in order. The rate rule tightens as given above. The
       kernel start register is loaded again only between range bins, so the load never displaces a lane's kernel
       read. A range bin queued behind the one in the lanes then starts at most LANES + 5 cycles late.
   * - WEIGHT, BEAM_SHIFT or DET_SHIFT write while running
     - Applies from the next pixel or beam that reaches the stage, so one row or range bin can mix old and new values.
   * - OVERFLOW write of 1 in the same cycle as a saturation
     - OVERFLOW stays 1.
   * - DROPPED write of 1 in the same cycle as a drop
     - DROPPED stays 1.
   * - row R-1 replay and the next ping's beams on a line buffer
     - The beams and their prefetch reads come first and the replay pauses. The replay reads word k before the next
       ping writes it, so no pixel changes. Order fixed by design.
   * - element buffer write and lane read
     - Different slots under the rate rule, so they do not meet. A range bin that would meet the lanes' slot is
       dropped before its first write.
   * - two APB transfers
     - Never overlap, because each ends before the next can start. A read after a write returns the written value.

Resets
------

``rst_n`` is synchronized to ``clk`` on both edges, through two flops and a third that drives the core's reset. The
core enters reset on the third or fourth rising edge of ``clk`` after ``rst_n`` falls, and leaves it on the third or
fourth after ``rst_n`` rises. The second flop enables every SRAM, so the SRAMs are disabled one edge before the
registers clear and enabled again one edge before they are released. A register cleared by the reset therefore moves
an SRAM input only while that SRAM is disabled, and a falling ``rst_n`` can never disturb a stored word or land a
write at a wrong address. Each partition synchronizes its ``rst_n`` again in the same way, so it enters and leaves
reset three or four edges after the top's core. ``clk`` and ``pclk`` must run while ``rst_n`` is low.

``presetn`` is asserted asynchronously and released on the second rising edge of ``pclk``, which must run while it is
released. The pclk domain drives no SRAM.

.. list-table::
   :header-rows: 1
   :widths: 12 12 38 38

   * - Reset
     - Minimum
     - Clears
     - Keeps
   * - ``rst_n``
     - 16 clk cycles
     - the datapath pipelines, the distributor, element and compounder counters and queues, every register (RUN,
       PING_LENGTH, WEIGHT, ACTIVE_SET, SWAP_PENDING, BEAM_SHIFT, DET_SHIFT, OVERFLOW, DROPPED), the clk side of the bridge
       (request synchronizer, ack, state machine) and the core-alive flag in both domains, the pclk side's copy on the
       second pclk edge after ``rst_n`` falls
     - every SRAM (shading, kernel, element and line buffers), the bridge's held address, data and read data, the
       staging registers
   * - ``presetn``
     - 4 pclk cycles
     - the pclk side of the bridge (state machine, req, ``pready``, ``pslverr``, its synchronizers)
     - the held address, write data and direction, and everything in the clk domain

The minimum lengths follow from the bridge handshake:

- Under ``rst_n`` the pclk side must see the core reset and drop req. Its synchronizer clears the core-alive flag on
  the second pclk edge that samples ``rst_n`` low, and req falls on the third, about 60 ns (9 clk cycles) after
  the fall. The core's request synchronizer is held clear from the fourth clk edge on, so the core cannot take the
  aborted request when it leaves reset. 16 cycles (107 ns) gives 47 ns more than that.
- Under ``presetn`` the core must see req low, which takes at most 3 clk edges, and drop ack or mark its transfer
  aborted one edge later (27 ns). The pclk side then samples a low ack when it leaves reset. 4 pclk cycles (80 ns)
  gives three times that.

A reset of one domain alone leaves the other domain running. ``rst_n`` alone stops the samples and pixels and ends
every APB transfer that the core has not acknowledged with ``pslverr``. ``presetn`` alone has no effect on the
datapath or on any register.

First access after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

Cycles count from the first rising ``pclk`` edge after the reset rises, so the setup phase driven after that edge is
in the first cycle.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Access
     - Outcome
   * - APB transfer whose setup phase is in the first pclk cycle after ``presetn`` rises
     - Performed normally. The slave leaves reset on the second pclk edge and then takes the access phase, which the
       master holds until ``pready``. The core-alive flag is not cleared by ``presetn``.
   * - APB transfer whose setup phase is in the first or second pclk cycle after ``rst_n`` rises
     - ``pslverr``, no effect. The core leaves reset on the third or fourth clk edge and raises the core-alive flag
       8 cycles later, at least 60 ns after ``rst_n`` rises, so the pclk side still sees it low.
   * - APB transfer whose setup phase starts 7 pclk cycles (140 ns) or more after ``rst_n`` rises
     - Performed. The flag reaches the pclk side at most 12 clk and 3 pclk periods (140 ns) after ``rst_n`` rises.
   * - sample in the first clk cycle after ``rst_n`` rises
     - Dropped, as is every sample until RUN is set.
   * - partition request or sample in the first clk cycle after the partition's ``rst_n`` rises
     - Ignored, with no completion.

Clock-domain bridge
~~~~~~~~~~~~~~~~~~~

An APB transfer crosses with a four-phase handshake. Each flag passes through a two-flop synchronizer.

- The pclk side takes an access phase when no transfer is pending and its synchronized ack is low. It latches the
  address, write data and direction into hold registers without reset, then raises req.
- The clk side takes a request when its synchronized req is high, it is idle, and it has seen req low since its
  previous take or its reset. It copies the hold registers into its own registers without reset and performs the
  access, which is a top register access or four byte transfers to one partition. It writes the read data and the
  error bit into hold registers without reset, and then raises ack if req has stayed high since the take. It drops ack
  when it sees req low.
- The pclk side ends the APB transfer when it sees ack high, with ``prdata`` and ``pslverr`` from the clk side's hold
  registers, and drops req. It raises no new req before it sees ack low again.
- The clk side raises its core-alive flag 8 clk cycles after it leaves reset. The flag crosses into the pclk domain
  through a two-flop synchronizer. The pclk side sees ``rst_n`` through two flops of its own, without reset, whose
  output clears that synchronizer on the second pclk edge that samples ``rst_n`` low and releases it on the second
  that samples it high. ``presetn`` clears neither. The flag and every response register that reads it therefore
  change only just after a pclk edge. While the flag is low there, the pclk side ends any access phase at the next
  edge with ``pslverr`` and drops req, even if it has seen ack high.

The clk side performs at most one access for each rising edge of req, and never an access that mixes the held values
of two transfers. The phases of a transfer are:

- A, req raised: from the pclk edge that raises req to the core's take, 2 to 3 clk edges later if the core is idle.
- B, taken: from the take until ack rises.
- C, acknowledged: from ack rising until ``pready``, 2 to 3 pclk edges later.
- D, completed: after ``pready``, while req and then ack return low.

Under ``rst_n`` the response is given by the third pclk edge that samples ``rst_n`` low. Only a transfer that the
core acknowledged before its reset can end normally, and then only at the first or second such edge.

.. list-table:: ``rst_n`` asserted alone
   :header-rows: 1
   :widths: 8 40 26 26

   * - Phase
     - Write
     - Read
     - APB response
   * - A
     - Not performed. The core can still take the request in the edges before it enters reset, but it commits no
       table word before the reset and a register it writes is cleared.
     - Not performed.
     - ``pslverr``, ``prdata`` 0
   * - B
     - A top or partition register write is cleared by the reset. A table word is written whole if the partition
       committed its byte-3 write before the partition disabled its SRAMs, at most seven clk edges after ``rst_n``
       falls, and is unchanged otherwise.
     - Abandoned, no side effect.
     - ``pslverr``, ``prdata`` 0
   * - C
     - Performed. A register is then cleared by the reset, and a table word keeps the new value.
     - Performed. The data is returned with a normal response and discarded with ``pslverr``.
     - normal at the first or second edge, with ``prdata`` and ``pslverr`` from the core; otherwise ``pslverr``,
       ``prdata`` 0 at the third
   * - D
     - Performed. A register is then cleared by the reset, and a table word keeps the new value.
     - Performed.
     - already given, normal

.. list-table:: ``presetn`` asserted alone
   :header-rows: 1
   :widths: 8 46 26 20

   * - Phase
     - Write
     - Read
     - APB response
   * - A
     - Not performed, unless the core's synchronizer had already captured req while the core was idle. Then the core
       takes it within 3 clk edges and performs it whole.
     - No side effect either way.
     - none, the transfer ends with the reset
   * - B
     - Performed whole. The core raises no ack for it, or drops the ack when it sees req low.
     - Performed, data discarded.
     - none
   * - C
     - Performed. The core drops ack when it sees req low.
     - Performed, data discarded.
     - none
   * - D
     - Performed.
     - Performed.
     - already given, normal

If ``presetn`` ends a transfer in phase B, the core may still be performing it when the next APB transfer raises
req. The core takes the next request after it finishes, from the hold registers that the new transfer latched, and
the new transfer ends with its own data. With both resets asserted together, the clk side behaves as under ``rst_n``
alone and the APB transfer ends with the reset, with no response.

Scan
----

In mode ``shift`` ``scan_en`` is high and both clocks run at 40 ns. The functional outputs are not defined then, and a
core reset follows a return to mode ``func``. The reset synchronizers are not on a chain.
