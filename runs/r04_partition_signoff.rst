r04: first whole sign-off of the partition
==========================================

Commit e93980f (partition RTL with explicit byte lanes), layout of 21:57.

The first attempt stopped in the mutation check: with no mutant on, no bench
run passed on the RTL as sign-off reads it through Yosys. Table words read back
with bytes 1 and 2 cleared (``read of 167c returned 8900000b, expected
895c790b``). The cause was Yosys's form of an indexed part-select on the left of
an assignment (``staging[8*byte_index +: 8] <= ...``), which it wrote out as an
out-of-range select. The staging register and the bridge's read-data register
now write explicit byte lanes, which is the same logic.

The second attempt gave SIGNOFF FAIL with 26 checks passed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1143 s
   PASS  lvs          12 of 12 items passed, 449 s
   PASS  slack        42 of 42 items passed, 194 s
   PASS  ir           2 of 2 items passed, 602 s
   FAIL  gatesim      18 of 20 items passed, 478 s
   FAIL  mutants      1 of 2 items passed, 768 s
           fail all: 83.333 % (at least 85), 25 of 30 caught
   ERROR record       runs/signoff.csv has no row for band_beamformer

Figures: setup +0.365 ns, hold +0.067 ns, 42,648 synthesized cells, power
63.3 mW on the workload.

gatesim. From a random power-up state with the core reset already low, the
top's weight-map registers, which sit behind clock gates opened only by a
write, saw neither a reset edge nor a clock edge and kept random values
(``read of 0100 returned d8083bfe, expected 00000000``). The partition is
simulated there inside the top's RTL, so the fault is the top's. The
weight-map and compounder gates are now open while in reset, as the
partition's lane gates already were.

mutants. Five mutants over all modules survive (a register that is never reset
in band_input and a lane, one stuck flag in the detector, the reset
synchronizer's first stage, one inverted shift flag in the last lane). The
testbench is being sharpened for them.
