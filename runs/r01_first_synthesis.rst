r01: first synthesis and the choice of LANES
============================================

The first synthesis of each level was run at LANES = 6, with registers kept as
the flow keeps them, to size the outlines (design review R9).

======================== ============ ============ ==============================
Level                    Cells        Registers    Area (um2, macros included)
======================== ============ ============ ==============================
band_beamformer          42,486       4,452        776,087
hengelo_bf (own logic)   34,802       5,825        754,380
======================== ============ ============ ==============================

Each lane is about 5,200 cells, so LANES = 4 would give about 32,000 cells per
partition and LANES = 3 about 27,000. The plan's sizing rule picks the value
nearest 28,000 cells, which is LANES = 3. We kept LANES = 6 because the
requirements give the block six lanes, the sample rate of the array is fixed by
the front end, and the partition's planned size in its limits is 56,000 cells,
which 42,486 meets with room for scan and the clock tree. Halving the lanes
would halve the sample rate that the block accepts. The outlines were derived
from these counts (see the floorplan document) and not from the plan's 28,000.

What stays open: the partition is about 50% over the requirements' estimate of
28,000 cells, and the block as placed is about 226,000 cells against the
estimate of 134,000.
