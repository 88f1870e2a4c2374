r14, r17 and r18: top sign-off at LANES = 3
===========================================

``signoff run signoff/hengelo_bf.toml -j 10 --record`` on the layout of commit 1982b46, reading the partition's
PASS of run r13, gave SIGNOFF PASS, 30 checks passed (r14). The project's RC correlation then read the top's Metal5
capacitance 6.4% above extraction, so the top's Metal3 and Metal5 values became the means of two extractions and
both levels were rebuilt (commit 3626648). Run r17, on that layout and reading the partition's PASS of run r16,
gave SIGNOFF PASS, 30 checks passed, with hold +0.056 ns at the fast corner on scan links, below the +0.077 ns of
r11. The top's hold margin at repair went from 0.1 to 0.15 ns (commit 474fd2a, 463 delay cells after the tree),
and run r18 on that layout gave SIGNOFF PASS, 30 checks passed. Its figures are recorded in ``runs/signoff.csv``,
and ``runs/r18_top_signoff_excerpt.txt`` holds the report's check lines. The table gives r17 and r18.

.. list-table::
   :header-rows: 1

   * - Figure
     - r11 (LANES = 6)
     - r17 (LANES = 3)
     - r18 (LANES = 3)
   * - top cells synthesized
     - 35,134
     - 35,375 (34,365 logic)
     - 35,375 (34,365 logic)
   * - top cells placed, fill excluded
     - not recorded
     - 40,705 and 4 SRAMs
     - 40,938 and 4 SRAMs
   * - block, logic cells at all levels
     - 202,267
     - 138,353
     - 138,353
   * - die
     - 3,446.88 x 2,302.02 um
     - 3,037.92 x 2,022.30 um (6.144 mm2), 1.50:1
     - the same
   * - core
     - 3,443.04 x 2,294.46 um
     - 3,034.08 x 2,014.74 um (6.113 mm2)
     - the same
   * - utilization of the strip
     - 63.1%
     - 61.9%
     - 62.1%
   * - setup, func slow
     - +0.538 ns
     - +0.776 ns
     - +0.920 ns
   * - hold, func fast
     - +0.077 ns
     - +0.056 ns
     - +0.086 ns
   * - setup, shift slow
     - +28.521 ns
     - +28.269 ns
     - +28.193 ns
   * - global route overflow
     - 4 tracks
     - 0
     - 0
   * - router and kit DRC
     - 0, 0
     - 0, 0
     - 0, 0
   * - static IR drop (limit 1%)
     - 0.08%
     - 0.057% (0.69 mV)
     - 0.057% (0.69 mV)
   * - power on the workload
     - 270.8 mW
     - 165.8 mW
     - 165.8 mW
   * - coverage, lines and branches
     - 99.6%, 98.1%
     - 99.6%, 99.4%
     - 99.6%, 99.4%
   * - mutants, all and control
     - 29 of 30, 18 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - range-bin cycles x lanes; latency
     - 1,024 x 6; 106
     - 2,048 x 3 = 6,144; 106
     - 2,048 x 3 = 6,144; 106

In r18 the worst hold endpoint at the fast corner is the sample input register behind ``smp_valid`` (+0.086 ns),
then scan links in the compounder's window statistics fed from the sample distributor (+0.109 ns). Fast-corner
hold is repaired after the tree and again at global route, and routing took about 0.04 ns of what was in hand.

Survivors, each with its reason:

- ``re && enable`` stuck at 1 in ``sram_2p_256x32``: the only extra access is one read at the edge between the SRAM
  enable falling and the reset clearing ``busy``. A read stores nothing, and its data goes to lanes held in reset.
- ``sum_q[17]`` stuck at 1 in ``band_input``: it only matters when ``sum_q[17:15]`` is 3'b011, which the product's
  range cannot reach (at most 65,536).
- ``shift_pending`` stuck at 0 in ``cmac_lane`` (r14 only; r17 caught 19 of 20 control mutants): it is high only
  with ``sample_valid``, so the mutant is redundant; the partition's run proved it equivalent.
- ``port_index != 63`` stuck at 1 in ``band_input``: the top always sends exactly 64 elements after ``smp_first``,
  so no stimulus at the top's ports reaches it; the partition's bench catches it.

The mutants ``shift_pending`` inverted and ``product_valid`` stuck at 1 in ``cmac_lane``, which only keep the lane
clock running, are caught by the clock-gate idle check, which binds a monitor onto every gate cell and needs each
gate closed over 256 idle cycles. That check runs in the top's and the partition's extra benches, since the
sign-off bench may not reach inside the design.

The project's own checks on the r18 layouts, ``make own-checks``: scan shift through 4 and 20 chains, the
four-state check, equivalence at both levels, both floorplan checks (62.0% and 62.1%) and passage use (at most 42%),
flat timing in both modes at both corners, RC correlation at both levels, and the partition's stage margins pass.
The top's stage margins fail: 63 of the 100 worst func setup endpoints at the slow corner and 10 in shift read more
than 0.3 ns below sign-off at global route (worst 0.446 ns in func, 0.587 ns in shift), listed in
``signoff/pending``.

The kit's extra DRC rules are left out of this run; they ran on the same GDS on their own (see the README).
