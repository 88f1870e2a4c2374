bind clock_gate clock_gate_monitor u_idle_monitor (
  .clk    (clk),
  .enable (enable),
  .gclk   (gclk)
);
