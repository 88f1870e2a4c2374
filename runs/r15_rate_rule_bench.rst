r15: top bench on the rate rule, A(r) latency and RUN set over busy lanes
=========================================================================

Commits e884ea9, 31fd996 and c4a1f68 (bench only, RTL of 9c1dff7). The top
bench now holds its sample driver to the interface's rate rule and judges
every row from A(r) in every run, and two runs were added. The RTL was not
changed.

Rate rule and latency
---------------------

The driver's bucket took a sample only while a full T of credit was left. The
rule lets sample i in at e(i) - 256 T, so a burst after a pause was one sample
short of the fastest legal stream. The driver now takes a sample while the
credit left after the last sample is not negative. After a RUN rise over busy
lanes it also keeps the first two range bins to the nominal schedule. Every
accepted sample is checked against the rule, computed from e(i) apart from the
driver's bucket.

Rows used to be judged from T(r), and only while range bins came at least
2,048 cycles apart, so the burst runs had no latency check at all. The bench
now computes A(r) for every range bin and checks every first pixel against
A(r) + 160 (A(R-1) + 160 + 2,048 for the replayed row). A range bin that
starts after a RUN rise over busy lanes is allowed 8 cycles more, which carries
over to the range bins that follow it back to back.

New runs
--------

``pause_burst`` sends one range bin at the nominal rate, pauses 5,000 cycles
and sends four range bins as fast as the rule allows. The burst reaches the
rule's limit and gains nothing from the pause. The last three burst range bins
come exactly 2,048 cycles apart but wait 263 cycles for the lanes. RUN is then
cleared after the ping's last range bin, with one range bin in the lanes and
one queued, and set again 176 to 153 cycles before the one in the lanes ends,
inside its last three groups. The bench places the write from A(r) of the range
bin in the lanes and checks that the whole APB transfer lies in that window. A
two-bin ping follows at the nominal rate.

``sustained`` sends 42 range bins (three pings of 14) at exactly one sample
every 8 cycles, checked sample by sample. The last row may leave no later after
A(r) than the first, because lanes that lose cycles fall behind by more with
every range bin and the 160-cycle bound alone catches that only after about 55
range bins.

========================================= ============= ============
Row, first pixel                          after T(r)    after A(r)
========================================= ============= ============
pause_burst, row 0 (lanes idle)           106           106
pause_burst, rows 1 and 2                 369           106
pause_burst, row 3 (queued at RUN rise)   374           111
pause_burst, row 0 of the next ping       271           111
sustained, all 39 rows                    106           106
back_to_back, random (worst)              912 to 1,040  106
========================================= ============= ============

The queued range bin started 5 cycles late (111 against 106), within the 8 that
the interface allows. We see it only at the pixel port: its row's first pixel
is 111 cycles after A(r), against a limit of 168.

Checks seen to fail
-------------------

Each new check was run once on a temporary copy of the bench or the RTL, with
the faults below switched on one at a time.

=============================================== ==================================================================
Fault                                           Result
=============================================== ==================================================================
driver with one more sample of credit           sample 549 of the run accepted at cycle 48277, 3 cycles before
                                                the rate rule allows (also back_to_back and random seed 9)
driver credit not capped over the pause         the same, at sample 549
driver's old bucket limit                       the burst kept 8 cycles of credit, so it never reached the rate
                                                rule
fast stream after RUN set over busy lanes       sample 1 after RUN was set again over busy lanes accepted at
                                                cycle 54232, before the nominal 54239
sustained stream off the nominal pace           sample 2 of the run accepted 12 cycles after the one before
rows judged from T(r)                           row 1 of ping 1 started 369 cycles after A(r), limit 160
replayed row without the 2,048 cycles           replayed row 4 of ping 1 started 2104 cycles after A(r), limit 168
row with no range bin on record                 row 0 of ping 1 has no range bin accepted at cycle 56551
RTL: start register reload held 400 cycles      row 3 of ping 1 started 342 cycles after A(r), limit 168
RTL: lanes lose a cycle between range bins      the lanes fell behind: the last row left 147 cycles after A(r),
                                                the first 107 (the 160 bound passes)
no pause before the burst                       the first burst range bin did not find the lanes idle
RUN set two groups too early                    RUN set from cycle 54143 to 54164, outside the last three groups
no range bin queued                             no range bin queued behind the one in the lanes
RUN rise not seen as over busy lanes            the RUN rise was not taken as one over busy lanes
row count off by one                            39 rows checked in 42 range bins
=============================================== ==================================================================

SRAM input-timing assertion
---------------------------

Since 9c1dff7 the wrappers' assertion holds only while the macro is enabled. On
a copy of the RTL with every wrapper's enable tied high, ``resets`` and
``registers`` still pass. The core reset is asserted on a clock edge, so the
clears move the SRAM inputs only while the clock is high, and a high enable
alone gives the assertion nothing to catch. With the core reset asserted at
once on a falling ``rst_n`` (the asynchronous assertion of R11), ``resets``
fails at the first reset in traffic, with or without the tied enable::

    [359771000] %Error: sram_2p_256x32.sv:81: Assertion failed in
        hengelo_bf_tb.dut.u_band0.u_queue.u_buffer: 'assert' failed.

Sign-off
--------

===================================== ============== ==============
Figure                                9c1dff7        c4a1f68
===================================== ============== ==============
bench runs                            10             12
bench, wall time with -j 4            50 s           57 s
simulation, all runs                  10.9 s         11.8 s
bench_latency_cycles                  106            106
bench_lanes_latency_cycles                           106 (max 111)
mutants, all                          28 of 30       28 of 30
mutants, control                      18 of 20       18 of 20
===================================== ============== ==============

The mutants took 421 s before and 434 s after. The new runs catch nothing
that the others missed. The four survivors are the same before and after:

- ``re && enable`` stuck at 1 on the read port of u_band2's element buffer
  (sram_2p_256x32), which reads while no output uses the data.
- ``sum_q[17]`` stuck at 1 in the rounding of u_band0's shading product
  (band_input), which needs a product whose top three bits are all set.
- ``shift_pending`` stuck at 0 in lane 1 of u_band3 (cmac_lane).
- ``port_index != 63`` stuck at 1 in u_band3's ``bin_open`` (band_input).

Not run: coverage, gate-level simulation and the clock-gate extra bench on the
new bench.
