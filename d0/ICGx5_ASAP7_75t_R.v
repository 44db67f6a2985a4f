// Simulation model of the ICGx5 clock gate

module ICGx5_ASAP7_75t_R (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  // Gate as the smaller cell does, which the clock tree resizes to this one
  ICGx4_ASAP7_75t_R u_gate (
    .CLK (CLK),
    .ENA (ENA),
    .SE  (SE),
    .GCLK(GCLK)
  );

endmodule
