include = ["signoff/band_beamformer.limits.toml", "signoff/band_beamformer_common.toml"]
name = "band_beamformer-eco"
design = "designs/band_beamformer_eco.json"

# CI reads the routed layout before fill (layout = "5_route"), and every other run the
# final one.
[vars]
layout = "6_final"

# RELEASE 1.4 ECO
# The range-bin guard is built into the routed and filled release 1.3 partition, and
# equivalence compares the ECO layout with the patched RTL's own synthesis.
[files]
synth = "build/eco/band_beamformer/synth/band_beamformer.v"
def = "build/band_beamformer/results/ihp-sg13g2/band_beamformer/eco/$layout.def"
gds = "build/band_beamformer/results/ihp-sg13g2/band_beamformer/eco/6_final.gds"

# Only the new cells are placed, and every start cell stays where it was. The new flops
# join leaves of the existing clock tree, and fillers where the new cells stand give way.
[frozen]
start = "build/band_beamformer/results/ihp-sg13g2/band_beamformer/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_queue.used*", "u_queue.dropping*", "u_queue.carried_first*", "u_sequencer.slot_release*",
          "u_config.dropped*"]
reason = "the guard's seven new flops are new sinks of the clock tree"

[[goal]]
figure = "cells_added"
max = 120

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 300

# The partition benches of the release, from the patched copy. The rate-rule bench also
# sets RUN again 4,095 cycles and 1 cycle after each clear over busy lanes, where the
# guard must drop range bins.
[[extra_bench]]
top = "band_beamformer_tb"
files = ["build/eco/sources/tb/hengelo_bf_ref_pkg.sv", "build/eco/sources/tb/clock_gate_monitor.sv",
         "build/eco/sources/tb/clock_gate_bind.sv", "build/eco/sources/tb/band_beamformer_tb.sv"]
plusargs = ["+test=ports"]

[[extra_bench]]
top = "rate_rule_tb"
files = ["build/eco/sources/tb/hengelo_bf_ref_pkg.sv", "build/eco/sources/tb/rate_rule_tb.sv"]
plusargs = ["+test=rate_rule +seed=1", "+test=rate_rule +seed=1 +rise_early=1", "+test=rate_rule +seed=1 +rise_early=4095"]

# The guard's tests (release 1.4), in a bench of their own because they watch the
# partitions' ports to know which range bins the guard must drop. Each fails on the
# release 1.3 RTL (make eco-guard-tests-base).
[[extra_bench]]
top = "hengelo_bf_guard_tb"
files = ["build/eco/sources/rtl/sync_2ff.sv",
         "build/eco/sources/rtl/sample_distributor.sv",
         "build/eco/sources/rtl/window_statistics.sv",
         "build/eco/sources/rtl/pixel_divider.sv",
         "build/eco/sources/rtl/compounder.sv",
         "build/eco/sources/rtl/top_registers.sv",
         "build/eco/sources/rtl/config_bridge.sv",
         "build/eco/sources/rtl/apb_slave.sv",
         "build/eco/sources/rtl/hengelo_bf.sv",
         "build/eco/sources/tb/hengelo_bf_ref_pkg.sv",
         "build/eco/sources/tb/clock_gate_monitor.sv",
         "build/eco/sources/tb/hengelo_bf_guard_tb.sv"]
plusargs = ["+test=r18_case +seed=21",
            "+test=run_gap +seed=1",
            "+test=rule_ahead +seed=1",
            "+test=guard_release +seed=1",
            "+test=guard_ping_end +seed=1",
            "+test=guard_swap +seed=1",
            "+test=guard_run_clear +seed=1"]

[[extra_bench]]
top = "hengelo_bf_guard_tb"
files = ["build/eco/sources/rtl/sync_2ff.sv",
         "build/eco/sources/rtl/sample_distributor.sv",
         "build/eco/sources/rtl/window_statistics.sv",
         "build/eco/sources/rtl/pixel_divider.sv",
         "build/eco/sources/rtl/compounder.sv",
         "build/eco/sources/rtl/top_registers.sv",
         "build/eco/sources/rtl/config_bridge.sv",
         "build/eco/sources/rtl/apb_slave.sv",
         "build/eco/sources/rtl/hengelo_bf.sv",
         "build/eco/sources/tb/hengelo_bf_ref_pkg.sv",
         "build/eco/sources/tb/clock_gate_monitor.sv",
         "build/eco/sources/tb/hengelo_bf_guard_tb.sv"]
plusargs = ["+test=guard_reset +seed=1",
            "+test=guard_alike +seed=1",
            "+test=dropped_clear +seed=1",
            "+test=dropped_read +seed=1",
            "+test=dropped_read +seed=2",
            "+test=dropped_read +seed=3"]
