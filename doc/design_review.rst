Design review
=============

The plan was reviewed before any design work, against the requirements alone, by working concrete cases through it:
area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans,
and the design's own hazards. Every finding below was shown with a failing case. The plan was fixed before RTL was
written, and each row names the test or run that covers the fix. Bench runs are those of the top-level testbench
(``tb/hengelo_bf_tb.sv``), named by their ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The kernel start register was filled only in the idle read slot of each group. After reset, or after a kernel
       reload with RUN clear, group 0 of the first range bin started from zeros or the old h[0] to h[5], so beams 0 to 5
       carried wrong taps and pixels 0 to 6 of rows 0 and 1 were wrong in every band.
     - High
     - The start register is loaded by LANES reads when RUN is set, and no range bin starts before it is loaded.
     - Bench run ``kernel_reload`` (load, run, clear RUN, reload a different kernel, run, check every pixel).
   * - R2
     - Clock gates enabled "between bursts" or "between samples" stalled pipelines in flight. The first pixel left about
       410 cycles late, element 63 waited four samples (181 cycles against 160), and the last range bin of a ping never
       drained.
     - High
     - Each gate is enabled while any input is valid, any pipeline stage holds valid data or a memory access is pending.
     - Bench run ``workload`` (latency figure with every gate active) and ``drain`` (stream stops after the last sample,
       every pixel of rows R-2 and R-1 must leave).
   * - R3
     - With pings back to back, the next ping's first beams arrive about 59 cycles after beam 95 of row R-1, while the
       96-word replay of row R-1 is still reading the single-port line buffers. Beams cannot wait.
     - Medium
     - Beam write-backs and their prefetch reads have priority on the line-buffer port, the replay pauses for them, and
       the window-to-division path takes one column per cycle.
     - Bench run ``back_to_back`` (two pings with no gap and with the smallest legal gap, every pixel checked).
   * - R4
     - A prefetched shading word missed a table write made after reset or in the gap between pings before a swap.
       Element 0 feeds every beam, so all 96 beams of range bin 0 were wrong in every band.
     - High
     - The coefficient is read when the sample arrives, which costs 2 cycles of latency (123 of 160).
     - Bench run ``swap`` (write the inactive set between pings, request a swap, check range bin 0 of the next ping;
       load the tables right after reset and set RUN).
   * - R5
     - An APB reset while a write request was in the core synchronizer cleared the held address and data, so the core
       took a read of address 0. A core reset after a read acknowledge cleared the read data, so APB returned 0 with no
       error.
     - High
     - Only the request and acknowledge flags and the state machines of the bridge are reset. The held address, data,
       direction and read data have no reset, so a transfer completes whole or not at all. The interface
       specification gives the outcome for each phase of a transfer.
     - Bench run ``resets`` (each reset alone and both together, asserted in each cycle of a write and of a read, at
       the minimum length, and an access in the first cycle after each reset ends).
   * - R6
     - Only range-bin starts crossed the partitions, so the compounder counted range bins about 1,100 cycles behind the
       distributor. A stream stopped mid-ping followed by a RUN toggle, or a PING_LENGTH write while running, built
       rows from the wrong ping.
     - Medium
     - The ping marks travel with each range bin and return on the beams. PING_LENGTH is taken at the start of a ping.
     - Bench run ``ping_stop`` (ping stopped mid-way, RUN cleared and set, new ping checked pixel by pixel, PING_LENGTH
       written mid-ping).
   * - R7
     - With 40 um side margins and a 32-bit configuration bus the west margin needed about 171 vertical nets in 166
       tracks, and top utilization came to about 49%.
     - Medium
     - Byte-wide configuration bus, partition sample and beam pins on the southern parts of their edges, side margins
       sized from track counts at no more than half the tracks, and top utilization counted over the top's placement
       area. At LANES = 3 the top's TopMetal1 keeps all its tracks in global route, since it has no cell pins to reach
       (the last overflow was three clock leaf nets on TopMetal1).
     - Global route with no overflow at both levels (``make band-grt``, ``make hengelo-grt``) and the nets counted
       across each passage of the routed top by ``make hengelo-check`` (at most 42% of the tracks), both in the
       floorplan documents.
   * - R8
     - The line buffers bring their supplies out as upright Metal4 stripes and TopMetal1 straps are upright too, so
       some line buffers would have unconnected supplies.
     - High
     - Horizontal TopMetal2 straps in a macro grid over each line buffer, at least two VDD and two VSS across its height,
       drop stacked vias to the stripes.
     - Sign-off checks ``grid`` and ``macros`` at the top, and the top's IR-drop figure. A query of the routed top
       (``runs/r09_review_cases.rst``) counts six VDD and six VSS straps over each line buffer, two VDD straps over
       its VDD! band, each with 36 stacked vias.
   * - R9
     - A count of registers and multipliers gave about 30,000 to 40,000 cells per partition at LANES = 6 against the
       28,000 the outlines were sized on.
     - Medium
     - LANES is set from the cell count of the first synthesis, and the outlines are derived from that count.
     - First synthesis of each level, recorded in ``runs/r01_first_synthesis.rst``. It gave 42,486 cells at LANES = 6,
       so LANES = 3 comes nearest 28,000. The block is built at LANES = 3 (26,521 standard cells per partition) and the
       outlines are derived from that synthesis.

Later findings
--------------

A second reading of the plan against the requirements, after both levels had been signed off, raised three more cases.
Each was run on the design as it stood. R10 held already, and R11 and R12 were fixed in the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R10
     - RUN is cleared 50 cycles after the last sample of a ping, while the lanes still work on that range bin, and a
       kernel write starts 100 cycles after that sample. If the write took the table port from the datapath, later
       taps would use new coefficients and the last two rows would be wrong. If clearing RUN stopped the lanes, the
       rows would be lost.
     - High
     - None needed. A kernel access waits until every lane array is idle, complete range bins drain with the old
       kernel, an incomplete one is dropped, and RUN set again lets queued range bins finish first. The interface
       specification now says that ``pready`` of such an access follows the last beam.
     - Bench run ``kernel_reload`` (write 100 cycles after the last sample, ``pready`` no earlier than
       (96/LANES - 1) x 64 cycles after it, 1,984 at LANES = 3, every pixel of the last two rows checked) and ``back_to_back`` (RUN set again while the lanes hold range
       bins).
   * - R11
     - ``rst_n`` falls just before a clk edge while the kernel table is read. The asynchronous clear moves the address
       and enable registers inside the SRAM's setup window, which can disturb a stored word or land a table write at a
       wrong address, while reset tables and sign-off show nothing.
     - High
     - ``rst_n`` is synchronized on both edges. The second flop of the synchronizer disables every SRAM one edge before
       the third clears the registers, and enables them one edge before the release.
     - An assertion in each SRAM wrapper that no input moves while its clock is low, which fails in bench runs
       ``resets`` and ``registers`` with the asynchronous assertion. Bench run ``resets`` (``rst_n`` asserted 0.3 and
       1.5 ns before an edge during traffic, tables read back). ``make flat-timing``, whose reset check finds no clear
       that reaches an enabled SRAM input (it fails on the layouts of runs r07 and r08 with 128 untimed paths).
   * - R12
     - With a swap pending, a shading write to the inactive set is split by the ping start that makes the set active.
       Its last byte changes the active table during the ping.
     - Medium
     - A shading access to either set ends with ``pslverr`` while a swap is pending.
     - Bench run ``swap`` (refused reads and writes while the swap is pending, no effect, then a write to the newly
       inactive set) and the register model of the ``random`` runs.

Review of LANES = 3
-------------------

Moving the lane count from 6 to 3 changes the architecture, so the changed plan was reviewed again against the
requirements, by working concrete cases at LANES = 3 through it: the start register and preload with three reads,
32 groups, the latency to the first pixel, element-queue slots at half the sample rate, samples faster than
24/LANES, the compounder's three beams every 64 cycles, and R1 to R12 again. R1 to R12 hold. R3's gap between beam
95 of row R-1 and the next ping's first beam is 62 cycles at LANES = 3, and R10's bound is
(96/LANES - 1) x 64 = 1,984 cycles. The case that the lanes are free with no spare cycle at the nominal rate was
settled in the RTL, which starts the next range bin in the cycle its predecessor ends.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R13
     - The rate rule only limited how far the stream ran ahead of a schedule fixed when RUN was set. After a pause
       the stream could send one sample per cycle until it was one range bin ahead again. With range bin 0 at the
       nominal rate and bins 1 to 5 as a burst from cycle 9,000, bin 5 overwrote slot 1 while bin 1 was in group 12,
       and beams 36 to 95 of bin 1 were wrong in every band.
     - High
     - The rule follows a schedule that a pause does not advance: e(i+1) = max(e(i), t(i)) + T, and sample i comes
       no earlier than e(i) - 256*T. At most three complete range bins then wait behind the one in the lanes.
     - Bench run ``pause_burst`` (a nominal range bin, a 5,000-cycle pause, then four range bins as fast as the
       rule allows, every pixel checked) and a check in every run that no sample comes before the rule allows
       (``runs/r15_rate_rule_bench.rst``).
   * - R14
     - The latency bound was stated for range bins accepted no closer than 6,144/LANES apart. One early range bin
       leaves a backlog that the lanes, with no spare rate, never drain: bin 1 in a burst after a nominal bin 0, then
       bins 2.. exactly 2,048 apart, and every later row left 2,171 cycles after its last sample.
     - Medium
     - The bounds count from A(r) = max(T(r), A(r-1) + 6,144/LANES), the earliest cycle in which the lanes can take
       range bin r. Any legal stream then meets 160 + 6,144/LANES cycles from T(r).
     - Every row of every run is checked against A(r) + 160 cycles, and ``pause_burst`` has three range bins exactly
       2,048 cycles apart behind a burst (106 cycles from A(r), 369 from T(r)). Bench run ``sustained`` (42 range
       bins at one sample every 8 cycles, every row 106 cycles after A(r)).
   * - R15
     - The plan's outline was derived from 28,000 partition cells at 1.85:1. At LANES = 3 that core leaves 150 to
       201 um between the shading and kernel tables for the 44 south pins, which need 206.4 um, and the block comes
       to 1.40:1 instead of 3:2.
     - Medium
     - The partition's floorplan script derives the outline from the synthesized netlist at 62% and 2:1, and the
       kernel table moves to the north-east corner so that the south pins sit east of the shading table. The block
       is 1.50:1.
     - ``make band-check`` and ``make hengelo-check`` on the routed layouts (aspect, utilization, pin sides, macro
       places), and the outline figures in the floorplan documents.
   * - R16
     - RUN set again while the lanes still hold range bins reloads the kernel start register, and the lanes read
       the kernel table in 63 of every 64 cycles. The plan did not say whether the three reads take the port from
       the lanes or wait.
     - Low
     - The RTL loads the start register only between range bins, so no lane read is displaced, and a queued range
       bin then starts at most 8 cycles late. The interface specification now states it.
     - The second half of bench run ``pause_burst``: RUN cleared and set again in the last three groups of the range
       bin in the lanes, with one queued. The queued range bin's first pixel comes 111 cycles after A(r) (limit
       168).

Status at release 1.0
---------------------

Every finding was taken again on the released layouts. The bench runs named below are all part of the sign-off bench
of both levels (``designs/*.json``), so each sign-off run executes them and checks every pixel against the model.
Sign-off runs r24 (partition) and r25 (top) passed on the layouts of runs r19 and r21, and the project's own checks
were run on the same layouts.

.. list-table::
   :header-rows: 1
   :widths: 6 54 15 25

   * - Item
     - Test or run at release
     - Holds
     - Run
   * - R1
     - Bench run ``kernel_reload``
     - yes
     - sign-off bench, r24 and r25
   * - R2
     - Bench runs ``workload`` (latency 106 cycles with every gate active) and ``drain``; the clock-gate idle monitor
       of the extra benches
     - yes
     - sign-off bench and goals, r24 and r25
   * - R3
     - Bench run ``back_to_back``
     - yes
     - sign-off bench, r24 and r25
   * - R4
     - Bench run ``swap``
     - yes
     - sign-off bench, r24 and r25
   * - R5
     - Bench run ``resets``
     - yes
     - sign-off bench, r24 and r25
   * - R6
     - Bench run ``ping_stop``
     - yes
     - sign-off bench, r24 and r25
   * - R7
     - Global route overflow 0 at both levels, and the routed passages of ``make hengelo-check``. The middle
       channel carries 108 nets in 178 tracks (61%) at the foot of the lower row, above the plan's half, which the
       check reports and does not judge (``runs/r31_passage_plan.rst``)
     - yes, with the middle channel's foot listed open
     - flow logs of r19 and r21, r31
   * - R8
     - Sign-off ``grid``, ``macros`` and ``ir`` at the top (static drop 0.057%)
     - yes
     - r25
   * - R9
     - Synthesis record of the first synthesis and of LANES = 3
     - yes
     - r01, r12
   * - R10
     - Bench runs ``kernel_reload`` and ``back_to_back``
     - yes
     - sign-off bench, r24 and r25
   * - R11
     - SRAM wrapper assertions in bench runs ``resets`` and ``registers``, and the reset check of
       ``make flat-timing`` (no clear reaches an enabled SRAM input)
     - yes
     - sign-off bench r24 and r25, ``make flat-timing`` on r19 and r21
   * - R12
     - Bench runs ``swap`` and ``random``
     - yes
     - sign-off bench, r24 and r25
   * - R13
     - Bench run ``pause_burst`` and the rate-rule check in every run
     - yes
     - sign-off bench, r25
   * - R14
     - Latency from A(r) checked on every row of every run, bench run ``sustained``
     - yes
     - sign-off bench and goals, r25
   * - R15
     - ``make band-check`` and ``make hengelo-check``, and sign-off's die area goals (partition 1,030,071 um2,
       top 6,143,586 um2, both within their bounds)
     - yes
     - r24, r25, floorplan checks on r19 and r21
   * - R16
     - Second half of bench run ``pause_burst`` (111 cycles after A(r), limit 168)
     - yes
     - sign-off bench, r25

Review of the release 1.1 power plan
------------------------------------

The change plan of the specification's "Workload power" section was reviewed before the RTL was changed, against the
requirements, the specification and the release 1.0 RTL, by working concrete cases through it: a gate closed on a
cycle whose data is used, the enable paths at 150 MHz with the tree's insertion, scan shift, reset entry and exit,
and the lanes at LANES = 2 and 8. The cases were simulated on variants of the RTL with the top-level testbench and
its clock-gate idle check. R18 is a fault of release 1.0 that the review found while checking P1's effect on the
element buffer.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R17
     - P5 as written opened the band input's gate for a pending shading read, which is the bus request. A bus read of
       a shading word with the partition idle drops its request on the edge the macro reads, so the gate was closed
       on the next edge, where the read data register must take the word. The reply carried the last coefficient
       (bench run ``swap``: 0a500019 for 0a500000), or an unknown word before the first sample (run ``registers``).
     - High
     - The enable takes a register that is set on the edge of every table read, for a sample or for the bus
       (``shading_read`` in ``band_input``), so the gate opens on the edge that registers the data. The read data
       register has a clock port of its own in ``sram_1p_64x64``, and the macro stays on ``clk``.
     - Bench runs ``swap`` and ``registers`` and the clock-gate idle check, sign-off bench of runs r43 and r44
   * - R18
     - Release 1.0's rate rule lets the element buffer's writer reach the slot that the lanes read. One range bin at
       the nominal rate, a pause of 5,000 cycles, four range bins as fast as the rule allows, then three times RUN
       cleared and set again at once, each followed by four range bins at the rule's limit. Each rise over busy
       lanes leaves the lanes one range bin further behind, and at the third rise element 0 of the new ping
       overwrites the slot that the lanes are in (group 29). Pixel 88 of row 0 of ping 3 was 0cf1 for 0cc4. The
       claim that the lanes are idle 3 * 6,144/LANES cycles after RUN is cleared is also wrong, since four range
       bins of work can remain.
     - High
     - The interface specification's rate rule now asks that RUN, when range bins remain in the lanes, be set again
       no earlier than 2 * 6,144/LANES cycles after it was cleared, and states that the lanes are idle
       4 * 6,144/LANES cycles after the clear. With six such rises the least margin to the slot being read was 5,951
       cycles in the review's simulation.
     - Partition bench run ``rate_rule`` (``tb/rate_rule_tb.sv``): RUN set again 2 * 6,144/LANES cycles after each
       clear, four times in a row over busy lanes, with the stream at the rule's limit, and a burst
       4 * 6,144/LANES cycles after a clear, every beam against the reference model. It is an extra bench of the
       partition's sign-off, so it runs in coverage and mutants on the RTL and not at a release. Its run on the
       partition's final netlist is ``make rate-rule-netlist``, part of ``make signoff``, and it passes on the release
       1.1 netlist. With RUN set again one cycle after each clear it fails.
   * - R19
     - P2 named whole 33-bit products without saying that all three factors are signed. Release 1.0 declares the
       pre-sums unsigned and signs only their slices, so a literal product is unsigned: a = 1, b = -2, c = 1 gave
       k1 = 131,071 for -1, and every tap with a negative pre-sum was wrong.
     - Low
     - The pre-sums and products are declared signed, and the products are sign-extended to the accumulators'
       40 bits.
     - Every bench run (beams bit-exact against the reference model), equivalence of the final netlist, r43
   * - R20
     - T1 did not say which valid flag loads which stage, and ``window_statistics`` had no valid inputs. Loading the
       window sums on ``valid_3`` misses the repeat cycle of pixel 95 and shifts the left-edge clamp (workload run:
       0006 for 0003 at ping 1, row 0, beam 1).
     - Low
     - The mapping was written out (``column_valid``, ``valid_2``, ``window_shift``, ``pixel_4``, ``pixel_delay``,
       ``valid_10``, the divider's own flags) and passed every run. T1 was then measured in a layout and not kept
       (R22).
     - Layout row T1 in run r42
   * - R21
     - P4 saves nothing in ``band_input``: between samples the stage inputs already hold their last values, so the
       toggle counts of the coefficient, the partial products and the sums were identical with and without P4, while
       P4 adds about 300 load-enable multiplexers a partition. In the detector it cut the stage toggles by 25 to 39%.
     - Low
     - P4 was measured in a layout with the detector part: 0.46 mW more per partition and 1,277 cells more, so P4 is
       not kept in either unit.
     - Layout row P4 in run r42
   * - R22
     - T1's saving comes from the column registers alone (their toggles fell by 56%, and the squarers' by as much).
       The later stages' enables changed their toggles by under 1% and added about 1,700 load-enable bits.
     - Low
     - T1 was measured in a layout: the top's own power fell by 0.19 mW for 6,163 more cells and 0.38 ns less setup
       slack, so T1 is not kept, and no part of it.
     - Layout row T1 in run r42
   * - R23
     - P5's saving was overstated. The ``smp_valid`` term opens the band input's gate on one more edge per element
       (seven instead of six), which clocks about 470 registers once more, about 55 to 80 uW.
     - Low
     - The saving of each change is taken from its layout row, not from the plan's estimate.
     - Layout row P5 in run r42

Release 1.2 flow changes
------------------------

The flow changes for release 1.2 (Technology and flow set-up, "Changes at release 1.2") were reviewed before any of
them was committed, against the requirements, the specification and that plan, by working concrete cases through
it on the release 1.1 layouts and the first trial layout: a top route entering an opened pin strip beside a
partition wire, a net with a spacing rule in the middle channel at the passage plan's track use, a corner-scaled
estimate at the fast corner's hold, and a stronger driver on a scan output in shift.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R24
     - With the transition limit, the tree builder made ``pclk`` one level deep, so the port drove 11 leaf buffers
       against the kit's fanout limit of 8 (sign-off: "worst pclk 11 (at most 8)" in every mode and corner). The
       flow bounds only the leaves by cluster size.
     - High
     - Both levels' constraints set ``set_max_fanout 8``, which the tree builder reads.
     - Sign-off ``electrical`` on the release 1.2 top (19 of 19), runs r52 to r57 and r59
   * - R25
     - The routed stage of ``make band-timing`` and ``make hengelo-timing`` reads the hand-off SPEF of each corner,
       which only the abstract step writes. ``make signoff`` builds the top to its GDS only, so the top's SPEF was
       missing in a clean build, and stale in a reused one.
     - Medium
     - Both timing targets depend on their level's abstract step.
     - ``make signoff`` in a clean clone, run r63
   * - R26
     - The 0.5 ns limit, read by sign-off too, can fail there: a stage kept at 0.4 ns by repair and priced a third to
       a half light ends at 0.56 to 0.59 ns at sign-off (net ``_00583_``: 70 fF at global route, 105 fF at sign-off),
       and the flow has no repair after routing. Three stages at 0.5 ns with a third more load also add 0.33 to
       0.36 ns, so the plan's derivation does not hold by its own numbers.
     - Medium
     - The limit binds the layout flow only. Sign-off keeps the library's limits. The derivation in the technology
       note uses the measured stage errors.
     - Sign-off ``electrical`` at both levels, runs r56 and r59; stage margins, runs r53 to r60
   * - R27
     - The views' constraints kept the 0.5 ns limit, so the hand-off Liberty's inputs dropped from 2.36 to 2.51 ns to
       0.41 to 0.50 ns, which changes the interface given to chip integration.
     - Medium
     - The views' constraints leave out the transition and fanout limits, as they leave out the driving cells.
     - ``max_transition`` of the release 1.2 views, 2.36 to 2.51 ns as at release 1.1, run r60
   * - R28
     - A spacing rule for the nets over the glitch rule cannot be set before the route that decides them (2, 1 and
       14 nets on runs r21, r41 and r44), only 1 of the 14 runs in the middle channel, and double spacing on all 334
       nets into the partitions needs 154 of the channel foot's 178 tracks, one more than it has at its
       adjustments.
     - Medium
     - The limit on transition gives every net into a partition a stronger driver at the top. Spacing goes only to
       nets chosen before routing by their kind: the pixel outputs' repeater chains and the partitions' scan
       outputs, which the crosstalk report of run r54 showed beside each other (one at 0.354 V).
     - Crosstalk report on the release 1.2 top, runs r55 and r60
   * - R29
     - The plan said the output budgets move by the reference register's late minus early arrival, which leaves the
       router's reconvergence credit (0.101 ns at ``scan_out[2]``). The code counts from the clock edge plus the late
       arrival instead, but with two corners loaded it uses the slow corner's arrival (about 1.99 ns) for the fast
       corner too (about 0.88 ns), so setup at outputs reads about 1.1 ns optimistic at fast in the repair sessions.
     - Low
     - The technology note describes the code. Fast-corner setup at the outputs has over 2 ns of slack at sign-off,
       and the stage timing, one corner a session, takes each corner's own arrival.
     - Stage margins at the fast corner, runs r55 and r60
   * - R30
     - Repair at global route loads the slow corner alone and leaves fast-corner hold unchecked: ``u_band3/scan_in[1]``
       went from 0.187 ns after the tree's repair to 0.065 ns at sign-off on the first trial.
     - Low
     - Hold repair after the tree keeps 0.1 ns more at the partitions' clock pins and at the clk scan outputs, and
       0.05 ns more at the pixel outputs (0.13 ns from release 1.3, run r67), in the flow only.
     - Sign-off hold at the fast corner and the crosstalk report's hold with coupling removed, runs r59 and r60

Review of the release 1.3 fill plan
-----------------------------------

The fill plan of release 1.3 (Technology note, Changes at release 1.3) was reviewed before any of it was built, by
trial fills of both release 1.2 routed databases with the plan's shape sizes and spacings, and by reading the kit's
decks, filler macros and the platform's extraction rules. Figures are per level unless the row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R31
     - The 1.0 um keep-out for the clock and spaced nets has no mechanism. Density fill takes one spacing to other
       metal per layer, so the trial at the plan's rules puts fill 0.42 um from 29,112 of 35,925 um of the top's
       clock wiring on Metal2 and 31,368 of 49,224 um on Metal3, from 735 and 2,062 um of the spaced nets there, and
       from 16,941 and 23,212 um of the partition's clock wiring. At 0.42 um the extraction rules give 0.087 fF/um
       per side on Metal4 over Metal3 against 0.047 fF/um with no neighbour, which is 28% of the layer's value. A
       keep-out that does hold 1.0 um takes up to 2.3 points of the partition's Metal2 (19,544 um of clock wire, two
       bands of 0.58 um), and the partition's Metal2 passes by 1.28 points after fill.
     - High
     - Blocking shapes on the temporary net cover each listed net's wires grown by 0.58 um before the fill step.
       Partition Metal2 is filled with the 5 by 2 um and smaller shapes closer to the cells, or the keep-out is
       limited to the nets that the glitch and estimate rows name, so that Metal2 keeps at least 36%.
     - Distance from every listed net to the nearest fill shape on the filled databases, and the density deck on
       the filled partition
   * - R32
     - Fill tied to ground is the only extraction with fill. The GDS fill has no net and floats, so two signals on
       either side of a fill shape couple through it in series (about half of the 0.087 fF/um of each side at
       0.42 um), where grounded fill shields them. The grounded copy gives the worst wire capacitance but the best
       case for the crosstalk report, the glitch on ``u_band3/beam_data[4]`` included.
     - Medium
     - The crosstalk report and the hold figures are taken with floating fill, and the setup figures with grounded
       fill. Both copies are listed per layer.
     - Crosstalk report and stage margins on both extractions of the filled top
   * - R33
     - The decap cells before detailed routing do not close Activ and take the antenna sites. The kit's cells carry
       43.8% (``sg13g2_decap_8``), 48.7% (``sg13g2_decap_4``) and 36.7% (``sg13g2_fill_8``) Activ, not 38, 34 and 28%.
       Swapping all 48,954 eight-site and 6,992 four-site filler cells of the release top gains 57,750 um2, which
       gives 35.04% global Activ, 0.04 points over the limit, and the 17,446 one- and two-site fillers cannot change.
       With the free sites taken before routing, antenna repair after routing finds no room (298 diodes on release
       1.2). The decaps also add 208,000 um2 of Metal1 (50% against 23.3%, 3.5 points) under the router and about
       10 uW of leakage at the slow corner.
     - High
     - Filler cells are swapped for decap cells after routing and antenna repair, only where the decap's Metal1 is
       clear of routed Metal1, and Activ and GatPoly fill to the kit's filler rules (3.4 um squares, AFil.c and d)
       goes into the line buffers' halos and the strip's unrowed areas, with at least 35.5% global Activ.
     - Density deck (AFil.g) on the merged top and the antenna check after the swap
   * - R34
     - The rule values are not those of the cited sources. The rule table has MFil_a1 2.0, MFil_b 0.6 and MFil_a 4.0,
       while 1.0 and 0.42 are literals in the extra deck's code. A script reading the table cannot yield the plan's
       1 by 1 um shapes or 0.42 um fill spacing on Metal2 and Metal3. The kit's own filler keeps 1.5 um (Metal1 and
       Metal2) and 2.0 um (Metal3 to Metal5) from wires, and places TopMetal fill 3.05 um apart because exactly 3.0 um
       gives random TM1Fil.b violations, where the plan keeps 3.0 um.
     - Medium
     - The rule script names each value's source, takes fill spacing of at least 0.6 um from the table, and keeps
       TopMetal fill 3.05 um from fill and wires.
     - Extra deck (M*Fil.a1, b and TM*Fil.b) on both filled GDS
   * - R35
     - The top's fill reaches the partitions without the keep-out. The trial fill of the top places 3,091 Metal2 and
       3,003 Metal3 shapes across the partitions' edges into the 0.72 um pin strip (none on Metal4 and Metal5 at
       1.0 um), because the abstract obstructs Metal2 to Metal5 only from 0.72 um inside. The partition's own fill
       stays 3.78 um or more inside the edge, so the two levels' fill keeps at least 4.2 um apart once the top's
       keeps 0.42 um outside the outline.
     - Medium
     - The temporary net covers each partition's outline on Metal1 to Metal5, pin strip included, and the stage
       fails if any fill overlaps an outline after the net is removed.
     - Count of top fill inside the partitions' outlines on the filled top
   * - R36
     - The wider clock spacing costs passage tracks that the plan does not count. At 1.0 um with 0.2 um wires on
       the 0.48 um pitch each clock wire takes five tracks (two blocked each side) against three at 0.56 um. The
       estimate of a third is about a quarter by distance scaling (430 um at 0.63 um and 300 um at 1.05 um give a
       coupling 26% lower), so the glitch would fall from 0.281 V to about 0.21 V.
     - Low
     - The passage check counts the clock nets at five tracks, and the crosstalk report on the filled top gives the
       figure.
     - Passage check and crosstalk report on the filled top

Where the release differs from the fixes above, and where each was shown:

* R31. The keep-out is built as planned for every net with a spacing rule, which in the partition is its 32 clock
  nets above the leaves, so leaf clock nets keep the layer's clearance and the partition's Metal2 ends at 35.76%.
  The stage fails on any fill within 1.0 um of such a net, and did so on the release 1.2 partition filled without
  the keep-outs (287 shapes, run r64).
* R32. Sign-off's extraction leaves fill out entirely, so the figures it signs are those without fill, and the
  project's own extraction grounds it (``signoff_fill_extraction``). The crosstalk report ran on the filled top once
  with the fill grounded and once with it left out (run r65), which brackets the floating case for every pair of
  nets that a fill shape does not separate. A pair on either side of one fill shape stands at least 1.84 um apart
  (2.42 um beside a spaced net), where the series coupling through the shape is no larger than that of a direct
  neighbour at about 1 um.
* R33. The decap cells stay before detailed routing, but only ``sg13g2_decap_4`` is placed, and the fillers that
  close each gap are taken out again, so up to three sites of every gap stay free for antenna repair after routing.
  The merged top reaches 35.62% Activ on the first filled layout (run r64), antenna repair placed its diodes, and
  the router's antenna check ends at 0 violations on the release top.
* R34. The rule script names each value's source and keeps top-metal fill 3.05 um from fill and wires. Fill spacing
  on Metal2 and Metal3 stays at the extra deck's 0.42 um, because the table's 0.6 um is read by no deck and the
  partition's Metal2 needs the denser fill.
* R35 and R36 as planned. The passage check counts nets, not their tracks, and passes at the release top; the
  crosstalk report finds no net over the glitch rule (run r65).

Review of the release 1.4 ECO plan
----------------------------------

The ECO plan of release 1.4 (Technology note, Changes at release 1.4) was reviewed before any of it was built, against
the requirements, the specification and the release 1.3 RTL and layouts. The guard was written into a copy of the
RTL as the plan reads, and the cases were simulated on it with a copy of the partition's rate-rule bench that removes
the beams of dropped range bins from the expected stream. The release 1.3 and the patched RTL were synthesized with
the release's script, and the free sites and clock leaves near the touched units were read from the 1.3 partition.
The design has LANES = 3, so 2 x 6,144/LANES is 4,096 cycles. The review found no fault in the guard itself.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R37
     - The plan finds the changed registers by comparing fan-in cones with the 1.3 synthesis. By structure, the
       patched synthesis differs at 1,442 register and macro input pins in every unit (136 pins of the lanes'
       ``kernel_out``, 120 of ``sum_i``, the multiplier stages and the shading and kernel macros), although only
       the guard's cones change in function. A structural diff would rebuild about 23,000 cells.
     - Medium
     - The netlist step compares by function. The router's netlist update pairs registers, macros and ports by name,
       proves the nets that still carry the same signal equal with a solver, and builds only what differs. On the
       1.3 partition it proved 2,848 nets equal, gave up on none, and changed 39 register, macro and port inputs.
       Sign-off's equivalence proves the ECO netlist equal to the patched synthesis.
     - ECO stage log (``eco:`` lines), ECO sign-off ``equiv``
   * - R38
     - The counts are too low for a rebuild of whole cones. The changed cones of the patched synthesis hold 114
       cells (``cfg_rdata[1]`` alone 49, through the table-read byte multiplexer), so with the 7 flops a rebuild
       from register outputs adds 121 cells against a ``cells_added`` goal of at most 120.
     - Medium
     - The goals stand as set before the first run. Since the netlist update reuses the 1.3 gates that still serve,
       the ECO adds 34 cells (7 flops and 27 gates), removes none, moves none and routes 92 nets again.
     - ECO sign-off ``goals`` and ``frozen``
   * - R39
     - Appending the new flops to the end of the shortest chain (a tie between chains 0 and 2 at 610 flops) makes a
       new flop drive ``scan_out[0]`` or ``scan_out[2]`` over a new wire of 0.9 to 1.7 mm, so the timing views change
       at a scan output and not only at ``cfg_rdata[1]``, whose flop and wire stay.
     - Low
     - Each new flop is stitched into a chain right behind a flop of its own unit (``write_slot[1]`` for the
       queue's, ``read_enable`` for the sequencer's, ``overflow`` for ``dropped``), so every scan port keeps its
       driver. The chains are 616, 611, 610 and 612 flops long.
     - Scan shift simulation of the ECO netlist, ECO views against the release's
   * - R40
     - The plan leaves the interface specification saying that the design does not detect a breach of the rule, the
       0x808 row without DROPPED and the ordering table without the clear-and-drop case, and the specification listing
       the release 1.3 corruption. A bench written from them would expect bits [31:1] of 0x808 to read 0.
     - Low
     - Both documents describe the guard, the bit and the outcome of a drop from release 1.4.
     - The ECO bench's tests, written from the documents

Faults found after release 1.4
------------------------------

Two faults were found in the release 1.4 RTL after its sign-off, and the design was checked for others of each kind.
Every configuration value that the datapath reads was traced from its register to each stage that reads it, and every
register was listed that takes as data a value which another reset clears asynchronously.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R41
     - ``beam_detector`` added the rounding constant from the live DET_SHIFT when it registered a beam's power and
       shifted by the live DET_SHIFT one edge later. A write landing between the two edges gave the beam neither
       value: at the top, a write of 0 over 31 gave (0 + 2^30) >> 0, saturated to 65535, for a beam of zero.
     - High
     - The shift is registered with the power it rounded, and the output stage shifts by that copy. No other
       configuration value is read at two stages for one item: BEAM_SHIFT and WEIGHT are read once a beam or pixel,
       PING_LENGTH and the shading set once a ping, and the kernel table only while the lanes are idle.
     - ``band_live_write_tb`` (``det_shift``, ``beam_shift``), guard bench ``det_shift_toggle``,
       ``make live-write-before``
   * - R42
     - The raw ``rst_n`` cleared the pclk side's core-alive synchronizer at once, and its output fed the next state
       of ``req``, ``pready``, ``pslverr`` and ``prdata``, which only ``presetn`` clears. A fall near a pclk edge could
       let ``pready`` take an OKAY response while ``pslverr`` kept 0, for a write that the core never committed.
     - High
     - The pclk side takes ``rst_n`` through two flops without reset, and only their output clears the flag, so the
       flag and the response registers change just after a pclk edge. A transfer cut by the reset ends with
       ``pslverr`` by the third pclk edge; one acknowledged before may end normally at the first or second.
       The check then finds three groups, the APB slave's hold registers against ``presetn``, each allowed with its
       reason in ``tests/reset_crossings/allowed.toml``. The core's resets are asserted on ``clk`` edges, so no clk
       register takes a value that is cleared between its edges.
     - ``make reset-crossings`` and its probe, which fails on the RTL before the fix; the locked bench's reset sweep
   * - R43
     - A kernel access is granted when the sequencer is idle, and a range bin still being written into the element
       buffer does not count as busy. Software clears RUN before a kernel access, and the next APB transfer takes
       two handshakes across the bridge, far longer than the 9 cycles in which the last range bin becomes visible,
       so no access meets one today.
     - Low
     - None, since no case fails. The margin rests on the bridge's latency, and a faster bridge would call for the
       grant to wait for the writer too.
     - Listed in the README's open items
