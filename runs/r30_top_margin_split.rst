r30: the top's two open stage margins split by component
=======================================================

Two shift-mode outputs of the top read more than 0.3 ns below sign-off at global route in run r21 (``scan_out[18]``
by 0.360 ns, ``scan_out[14]`` by 0.311 ns). We timed both again at global route and on the flow's final
extraction with ``make hengelo-path-split`` (shift mode, slow corner, the router's timer, the partition's timing
view), and split each path into the clock to the partition's pin, the partition's arc, the output buffer with the
wire to the pin, and the capture side, beside sign-off's own report of the same path (``timing/shift/slow_1p08V_125C/setup.rpt``
of run r25, layout of run r21). Every path is launched in ``u_band3`` and leaves through one top buffer.

Split
-----

``scan_out[18]``, in ns (sign-off minus global route, positive where global route is pessimistic):

============================================ ============ ======== ========== ==========================
Component                                    Global route Final    Sign-off   Sign-off less global route
============================================ ============ ======== ========== ==========================
clock to ``u_band3/clk``                     1.0285       0.9008   0.9320     -0.0965
partition arc, clock to ``scan_out[2]``      2.7819       2.6989   2.7126     -0.0693
output buffer and wire to the pin            0.9529       0.8238   0.8991     -0.0538
reference register's clock arrival           1.8975       1.8102   2.1015     +0.2040
uncertainty, reconvergence, external delay   -8.1368      -8.1401  -8.2000    -0.0632
slack                                        28.9974      29.2466  29.3578    +0.3604
============================================ ============ ======== ========== ==========================

``scan_out[14]`` is not among the paths in sign-off's report. Global route against the final extraction reads
0.107 ns slower to the partition's clock pin, 0.031 ns in the arc, 0.120 ns in the buffer and wire, and the same
reference register, 0.167 ns in all. The remaining 0.144 ns lies between the router's timer on the final extraction
and sign-off. For ``scan_out[18]`` that part is 0.111 ns: the reference register's capture (+0.291 ns, less 0.060 ns
of reconvergence credit) against 0.120 ns that sign-off's extraction adds on the launch side.

Causes
------

- Estimate, 0.220 ns on ``scan_out[18]``. Global route prices the clock leaf to the partition's pin, the partition's
  output net and the 247 fF wire from the buffer to the pin above extraction. Each error is on the safe side and
  within the 5% layer correlation of the wire itself (``make hengelo-correlation``, Metal5 C -4.81%); the largest
  part is the slew that the long wires give at the partition's clock pin (0.144 ns at global route, 0.092 ns
  extracted), which the partition's arc and the clock pin's delay both follow. We keep this pessimism, since the
  repair sees it as margin.
- Reference register, 0.141 ns net. The output budget is taken against the register nearest the clock's mean
  arrival, chosen in each session. Sign-off chose ``u_config_bridge.rdata[24]``, the router's timer a compounder
  register, both at the mean (a probe session in OpenROAD on sign-off's own database, SPEF and Liberty gave a mean
  of 1.983 ns, with the two registers at 1.983 and 1.971 ns). The capture side differs in how the timers derate it. Sign-off's
  timer times the reference register's clock path with the same delays as the launch path (0.1293 ns on
  ``clkbuf_0_clk`` in both) and credits no reconvergence, which reads the capture 5% late: 2.1015 ns. The router's
  timer times it early (0.1204 ns against 0.1353 ns at launch) and credits 0.063 ns of reconvergence: 1.8975 ns.
  Both are about 2.00 ns before derating.

Result
------

No estimate is wrong in a way that a change of layer values or of the flow would fix without making global route
optimistic elsewhere, so the row ``top_stage_margins`` stays in ``signoff/pending`` with this split. The reference
register's derate is a difference between the timers, not a layout effect. It makes sign-off about 0.14 ns more
optimistic than the router's timer at every output whose budget has a reference register. The least output setup
slack at sign-off is 1.72 ns in func mode (``pix_data[5]``, slow), so no port is near its budget. It is listed in the
README as a weakness of the sign-off reading, not as a failing item.
