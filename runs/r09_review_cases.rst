r09: review cases R10 to R12 and the reset's assertion
======================================================

Commits 715b330 (RTL, specification) and 123a79c (bench). Design review R10 to
R12 came from a second reading of the plan after runs r07 and r08 had signed
both levels off. Each was run on the design as it stood before anything was
changed.

R10, clearing RUN while the lanes read the kernel
-------------------------------------------------

The bench now clears RUN 50 cycles after a ping's last sample and starts a
kernel write 100 cycles after it. On the signed-off RTL the write ended 1,048
cycles after the last sample, after the lanes were idle, and every pixel of the
last two rows matched the model with the old kernel. No change was needed. The
check was seen to fail on a copy of the RTL whose kernel grant does not wait for
idle lanes::

    kernel write ended 153 cycles after the last sample, before the lanes can be idle

R11, asynchronous assertion of the core reset
---------------------------------------------

Each SRAM wrapper now asserts that no input moves while its clock is low. On
the signed-off reset synchronizer (asserted asynchronously) the bench fails in
two runs::

    fail run/test=resets,seed=6: %Error: sram_1p_64x64.sv:50: Assertion failed in
        hengelo_bf_tb.dut.u_band0.u_input.u_shading
    fail run/test=registers,seed=8: (the same)

Flat timing gained a check of the assertion: with the SRAM enables of the
reset synchronizers held low, no path through a register's clear pin may reach
an SRAM input whose check is live (the kit's views make every input check
conditional on A_MEN or B_MEN). On the layouts of runs r07 and r08 it fails::

    setup reset_assertion enable_flops 0 live_sram_pins 256 untimed 128 failing 3
    flat_timing: 132 reset assertion paths into the SRAMs are untimed or failing at func_slow

The 128 untimed paths start at the rst_n port, and the worst timed one arrived
at A_WEN of the shading table 0.60 ns late, through 3.8 ns of reset buffers.
The fix synchronizes rst_n on both edges through three flops without reset.
The second enables every SRAM (A_MEN, B_MEN), the third drives the core reset,
so the SRAMs are disabled one edge before any register clears. The same
synchronizer sits in each partition. On the new layouts the check finds five
enable flops and no live SRAM pin in either mode or corner, and the bench's new
late resets (0.3 and 1.5 ns before an edge, five points of a range bin) read
the tables back intact.

R12, shading write against a pending swap
-----------------------------------------

The bench wrote set 1 with a swap pending and saw the write performed, which
lets a ping start between its bytes. Shading accesses now end with pslverr
while SWAP_PENDING is 1. The refusal check fails with the old rule::

    write 1100: pslverr 0, expected 1

Range-bin opening in band_input
-------------------------------

Found by reasoning in an earlier session: band_input took a sample that
followed no smp_first as element 0. It now keeps a range bin open from
smp_first to element 63 and drops samples outside it.

Layout and own checks
---------------------

Both levels were synthesized and laid out again from the new RTL, and the top
took its own wire values (commit 92b5137). Figures from the flow's reports and
the project's own checks, slow corner:

===================================== ================ ================
Figure                                r07 / r08        new layouts
===================================== ================ ================
partition cells (synthesis)           42,648           42,988
top cells (synthesis)                 35,254           35,168
partition setup, flow report          +0.41 ns         +0.43 ns
top setup, flow report                +0.67 ns         +0.66 ns
router DRC, both levels               0                0
top global-route overflow             4 tracks         4 tracks
flat setup / hold, func               +0.361 / +0.166  +0.431 / +0.078
reset assertion, live SRAM pins       256 (fail)       0
top RC correlation, worst layer [1]   -24.7% (Metal5)  -2.9% (Metal3)
partition RC correlation, worst       +3.4%            +4.6% (Metal4)
===================================== ================ ================

[1] The first figure was measured on the new RTL's first top layout, which still
took the partition's wire values. The top's values are the mean of two
extractions (-24.7% and +9.2% on Metal5 around them).

Clock arrival at the slow corner, from the flat run in mode func: the
partitions' registers between 1.93 and 2.34 ns, the top's between 1.76 and
1.97 ns, the line buffers at 1.25 to 1.46 ns. Skew is 0.15 ns within a
partition and 0.21 ns among the top's registers.

The new partition layout first failed the project's floorplan check: hold
repair had put sg13g2_dlygate4sd2_1 on smp_data[22] and smp_data[31] and
sg13g2_buf_1 on run, between the port and its port buffer. The port nets are
now kept out of repair after the tree (commit of the partition flow's
post_cts.tcl), and the check passes.

Not run here: the whole sign-off runs, which follow in r10 and r11.

Line-buffer straps
------------------

The README listed one VDD strap across each line buffer against the two that
design review R8 asks for. A query of the routed top (TopMetal2 straps of each
net over each line buffer and the Via4 stacks under them) shows six VDD and six
VSS straps over every line buffer, two of the VDD straps over its VDD! band
(38.8 um tall), each with 36 stacked vias down to the Metal4 stripes. The
README line was wrong and is withdrawn. The query was run by hand and is not a
committed check.
