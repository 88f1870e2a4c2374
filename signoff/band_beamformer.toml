include = ["signoff/band_beamformer.limits.toml", "signoff/band_beamformer_common.toml"]
design = "designs/band_beamformer.json"

[files]
synth = "build/band_beamformer/synth/band_beamformer.v"
def = "build/band_beamformer/results/ihp-sg13g2/band_beamformer/base/6_final.def"
gds = "build/band_beamformer/results/ihp-sg13g2/band_beamformer/base/6_final.gds"

# A partition-level bench for the port rules that the top cannot show: beam_first
# with beam 0 only, a request in the reset release getting no completion, and
# samples outside a range bin opened by smp_first being dropped. It also binds a
# monitor into every clock_gate and checks that each gate closes when idle.
[[extra_bench]]
top = "band_beamformer_tb"
files = ["tb/hengelo_bf_ref_pkg.sv", "tb/clock_gate_monitor.sv", "tb/clock_gate_bind.sv", "tb/band_beamformer_tb.sv"]
plusargs = ["+test=ports"]

# A partition-level bench for the rate rule over busy lanes (design review R18):
# RUN set again exactly 2 x 6,144/LANES cycles after each clear, four times in a
# row over busy lanes, with the samples at the rule's limit, then a burst
# exactly 4 x 6,144/LANES cycles after a clear. Every beam is checked against
# the reference model, and every element buffer slot against its next writer.
# The second and third runs set RUN again 1 cycle and 4,095 cycles after each
# clear, where the guard must drop range bins.
[[extra_bench]]
top = "rate_rule_tb"
files = ["tb/hengelo_bf_guard_ref_pkg.sv", "tb/rate_rule_tb.sv"]
plusargs = ["+test=rate_rule +seed=1", "+test=rate_rule +seed=1 +rise_early=1", "+test=rate_rule +seed=1 +rise_early=4095"]

# The element-buffer guard's tests, in a bench of their own because they watch the
# partitions' ports to know which range bins the guard must drop.
[[extra_bench]]
top = "hengelo_bf_guard_tb"
files = ["rtl/sync_2ff.sv",
         "rtl/sample_distributor.sv",
         "rtl/window_statistics.sv",
         "rtl/pixel_divider.sv",
         "rtl/compounder.sv",
         "rtl/top_registers.sv",
         "rtl/config_bridge.sv",
         "rtl/apb_slave.sv",
         "rtl/hengelo_bf.sv",
         "tb/hengelo_bf_guard_ref_pkg.sv",
         "tb/clock_gate_monitor.sv",
         "tb/hengelo_bf_guard_tb.sv"]
plusargs = ["+test=r18_case +seed=21",
            "+test=run_gap +seed=1",
            "+test=rule_ahead +seed=1",
            "+test=guard_release +seed=1",
            "+test=guard_ping_end +seed=1",
            "+test=guard_swap +seed=1",
            "+test=guard_run_clear +seed=1"]

[[extra_bench]]
top = "hengelo_bf_guard_tb"
files = ["rtl/sync_2ff.sv",
         "rtl/sample_distributor.sv",
         "rtl/window_statistics.sv",
         "rtl/pixel_divider.sv",
         "rtl/compounder.sv",
         "rtl/top_registers.sv",
         "rtl/config_bridge.sv",
         "rtl/apb_slave.sv",
         "rtl/hengelo_bf.sv",
         "tb/hengelo_bf_guard_ref_pkg.sv",
         "tb/clock_gate_monitor.sv",
         "tb/hengelo_bf_guard_tb.sv"]
plusargs = ["+test=guard_reset +seed=1",
            "+test=guard_alike +seed=1",
            "+test=dropped_clear +seed=1",
            "+test=dropped_read +seed=1",
            "+test=dropped_read +seed=2",
            "+test=dropped_read +seed=3",
            "+test=det_shift_toggle +seed=1"]

# A partition-level bench for BEAM_SHIFT and DET_SHIFT writes while range bins
# are in the lanes. The writes land at every cycle of the 64-cycle beam period,
# each step of the value sequence at each cycle, and every beam must carry the
# old or the new value, with no old value after the first new one. The run_twice
# test sets run again across the kernel start register load, with the lanes idle
# and busy and a range bin waiting, and every beam must be exact.
[[extra_bench]]
top = "band_live_write_tb"
files = ["tb/hengelo_bf_guard_ref_pkg.sv", "tb/band_live_write_tb.sv"]
plusargs = ["+test=det_shift +seed=1", "+test=beam_shift +seed=1", "+test=run_twice +seed=1"]
