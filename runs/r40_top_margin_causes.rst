r40: the top's stage margins split into estimate and timers
===========================================================

The stage margins hold the 100 worst sign-off endpoints of each mode, check and corner to within 0.3 ns between
global-route slack and signed-off slack. At the top, two shift outputs missed on r21 (``scan_out[18]`` by 0.360 ns,
``scan_out[14]`` by 0.311 ns), and run r30 put 0.220 ns of ``scan_out[18]`` on the global-route estimate. We looked
for that pessimism at its cause on r21 and on the layout of run r39, which differs from r21 in its port hold budgets
only.

Method
------

``make hengelo-timing-extracted`` times the routed top in the router's timer on each corner's hand-off SPEF, which
carries sign-off's capacitance factor (1.12 at slow, 0.88 at fast), with the same constraints and partition views as
the global-route session. ``make hengelo-margins TOP_EXTRACTED_TIMING=...`` then splits each difference into the
estimate's part (global route against that timing) and the timers' part (that timing against sign-off's, which
holds the reference register's capture and sign-off's own extraction). Run r30 compared with the flow's SPEF at
nominal capacitance, which reads 12% less at slow than sign-off, so part of what it called estimate lies in the
timers' part here.

Split
-----

Shift setup at the slow corner, in ns (global route less sign-off; negative where global route is pessimistic):

===================================== ======== ========= ========= ======== ========= =========
Endpoint                              r21 all  estimate  timers    r39 all  estimate  timers
===================================== ======== ========= ========= ======== ========= =========
``scan_out[18]``                      -0.360   -0.173    -0.187    -0.260   +0.027    -0.287
``scan_out[14]``                      -0.311   -0.132    -0.179    -0.222   -0.020    -0.202
``scan_out[2]``                       -0.246   -0.047    -0.199    -0.479   -0.272    -0.207
``scan_out[6]``                       -0.213   -0.016    -0.197    -0.297   -0.102    -0.195
most optimistic APB input             +0.209   +0.262    -0.052    +0.235   +0.275    -0.040
===================================== ======== ========= ========= ======== ========= =========

The APB inputs are ``u_apb_slave.hold_wdata[16]`` (r21) and ``hold_wdata[30]`` (r39).

The timers' part lies between -0.18 and -0.29 ns on every clk scan output at the slow corner, because sign-off captures the
output budget's reference register late without reconvergence credit and the router's timer early with it (run r30).
That leaves an output some 0.1 ns of estimate error inside the 0.3 ns bound. On r39 ``scan_out[2]`` alone is beyond
the bound. The estimate's part reaches -0.27 ns on outputs and +0.28 ns on the APB inputs (global route
optimistic), and on r21 it is +0.346 ns at the func setup endpoint ``gen_band[3].u_statistics.square_older[30]``, which
the timers bring back to +0.289 ns.

Causes
------

Partition clock leaves. Global route takes each partition's clock leaf from its buffer round a detour, and the
estimate follows it, although the buffer stands 37 to 177 um from the pin:

=========== ====================== ================= ================== ===================
Clock pin   global route, r21 (um) global route, r39 routed, r39 (um)   wire C, r39 (pF),
                                   (um)                                 estimate / extracted
=========== ====================== ================= ================== ===================
``u_band0``  626                   634               44                 0.0714 / 0.0047
``u_band1``  439                   461               34                 0.0502 / 0.0038
``u_band2``  691                   698               215                0.0896 / 0.0258
``u_band3``  504                   533               40                 0.0572 / 0.0040
=========== ====================== ================= ================== ===================

The partition's abstract obstructs Metal1 to Metal5 over its whole outline, the pin strip along each edge included,
and global routing does not enter a pin under the obstruction. In a trial abstract whose Metal2 obstruction starts
at the pins' depth (0.72 um), global route took the four leaves in 72, 58, 274 and 58 um, with 0.0053, 0.0037,
0.0442 and 0.0039 pF of wire. Openings the size of each pin changed nothing, and openings reaching 1 um beyond each side of
a pin gave the same short routes. The partition's own router, however, puts jogs and wire ends of 63 shapes into that
strip, 20 of them clear of every pin and others up to 1.92 um beside one, so neither abstract is safe for the
top's router. The partition would have to keep its own routing out of the strip first. With the trial abstract and
a fresh global route (not the flow's), the shift endpoints beyond 0.3 ns went from 5 to 3, and ``scan_out[2]``
stayed at -0.48 ns, since its path never enters a partition.

Long, weakly driven nets of the top's own chains. ``scan_out[2]`` leaves ``u_sample_distributor.band_data[119]``,
whose ``sg13g2_sdfrbpq_1`` drives 606 um of wire into the middle channel, and its ``sg13g2_buf_1`` scan output buffer
drives 804 um to the pin, with slews of 0.6 to 0.8 ns. Global route prices these nets at 0.1214 and 0.1123 pF
against 0.0947 and 0.0982 pF extracted (+28% and +14%), the channel branch at 0.26 fF/um against 0.16 fF/um for the
whole net extracted, and the weak drivers turn that into 0.27 ns.

Estimate settings tried
-----------------------

Each variant timed the r39 global-route database once more, with the flow unchanged. Worst difference, most
optimistic difference and count beyond 0.3 ns, setup at the slow corner:

====================================================== ==================== ==================
Estimate                                               func                 shift
====================================================== ==================== ==================
layer values of the flow (as built)                    -0.147 / +0.030, 0   -0.479 / +0.235, 1
from the extraction rules, nominal capacitance         -0.089 / +0.096, 0   -0.266 / +0.304, 1
from the extraction rules, capacitance x 1.12          -0.241 / +0.005, 0   -0.364 / +0.191, 1
gcell centres                                          -0.731 / -0.361, 100 -0.475 / +0.207, 7
====================================================== ==================== ==================

The rules' estimate ignores the corner, so at nominal capacitance it moves global route to the optimistic side
(+0.304 ns at ``u_band2/scan_in[2]``), and scaled as sign-off scales it, it adds 0.1 ns of pessimism on the func
paths. None keeps every mode within 0.3 ns without becoming optimistic elsewhere, so the flow was left as it is.

Result
------

The row ``top_stage_margins`` stays in ``signoff/pending`` with this split. Nothing in the flow or the constraints
changed for it, so the partition's margins (within 0.160 ns, run r24), the func figures of the top and the layer
correlation stand, and ``make hengelo-correlation`` on r39 gives 3.35% at most. The cure for the clock leaves is a
keep-out for the partition's own signal routing over its pin strip, with the abstract's pin-layer obstruction then
stopping at the pins' depth. It needs a new partition layout and its sign-off, which were not run here. The
timers' part is a reading of sign-off's, reported with run r30.
