// The mutant runs flatten the design and keep only the kit cell, so the
// monitor goes on the cell rather than on the clock_gate wrapper.
bind sg13g2_slgcp_1 clock_gate_monitor u_idle_monitor (
  .clk    (CLK),
  .enable (GATE),
  .gclk   (GCLK)
);
