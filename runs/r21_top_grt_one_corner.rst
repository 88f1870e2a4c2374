r21: top global route on the slow corner alone
==============================================

Run r18 left the top's stage margins open: 63 of the 100 worst func setup endpoints at the slow corner, and 10 in
shift, read more than 0.3 ns below sign-off at global route. With the slow and fast corners loaded together the
router prices global routes from the gcell centres, whatever it is told, while sign-off extracts the routed wires.
The partition had already moved its global-route stage to the slow corner alone and was within 0.160 ns.

The top had kept both corners because, with the slow corner alone, its global-route repair inserted 12,446 buffers.
The repair log of that run (commit 17e8aec with ``CORNERS=slow``) shows why. Next to 4 fanout and 510 long-wire
repairs, 14,799 nets into or over the partitions were judged against the router's crosstalk threshold at slow-corner
edges ("need sharper edges"). No sign-off limit asks for that cure, and with both corners loaded it had not applied.
The global-route stage of the top now loads the slow corner alone and turns those noise cures off for that stage
alone (``tools/hooks/top_grt.tcl``, commits bbd1b5f and 395a323). Cures of the stages before it stand.
The stage timing of the top then takes the router's default estimate, as the partition's does.

``signoff run signoff/hengelo_bf.toml -j 10 --record`` on the layout of commit 395a323, reading the partition's PASS
of run r19, gave SIGNOFF PASS, 30 checks passed. ``runs/r21_top_signoff_excerpt.txt`` holds the check lines.

================================================ ======================= =======================
Figure                                           r18 (two corners)       r21 (slow corner)
================================================ ======================= =======================
buffers from repair at global route              163 and 552             453 and 0
cells placed, fill excluded                      40,938 and 4 SRAMs      40,753 and 4 SRAMs
utilization of the strip                         62.1%                   62.3%
global route overflow                            0                       0
setup, func slow, sign-off                       +0.920 ns               +0.578 ns
hold, func fast, sign-off                        +0.086 ns               +0.090 ns
setup, shift slow, sign-off                      +28.193 ns              +28.171 ns
func setup endpoints beyond 0.3 ns (of 100)      63, worst 0.446 ns      0, worst 0.289 ns
shift setup endpoints beyond 0.3 ns (of 100)     10, worst 0.587 ns      2, worst 0.360 ns
power on the workload                            165.8 mW                165.8 mW
================================================ ======================= =======================

Setup at sign-off is lower because the repair at global route no longer works against the pessimism of the centres
estimate. It still has 0.578 ns in hand.

The two endpoints left are ``scan_out[18]`` and ``scan_out[14]`` in shift, with 29.4 ns and 29.7 ns of slack at
sign-off. On ``scan_out[18]`` global route reads the clock at ``u_band3`` 0.10 ns later, the partition's arc 0.07 ns
slower and the output buffer into the pin's load 0.08 ns slower than sign-off. The port's reference register, which
the constraints choose by mean clock arrival in each session, also differs (0.14 ns). They stay open in
``signoff/pending``.

The worst hold endpoints at the fast corner are the sample input register behind ``smp_valid`` (+0.090 ns), the
compounder's command register (+0.102 ns) and scan links in the top registers and the configuration bridge
(+0.112 ns).

The project's own checks on this layout: scan shift through 4 and 20 chains, the four-state check, equivalence at
both levels, the floorplan checks (partition 62.0%, top strip 62.3%), passage use (at most 42%, middle channel), flat
timing (func setup +0.494 ns, hold +0.079 ns, across the partition edge +2.267 and +0.175 ns), RC correlation
(top within 4.81%, Metal5 capacitance, and partition within 3.64%) and the partition's stage margins pass. The top's
stage margins fail on the two endpoints above.
