// Simulation model of the kit's integrated clock gate.
module ICGx1_ASAP7_75t_R (
  GCLK,
  ENA,
  SE,
  CLK
);

  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  reg enable_latched;

  // Transparent while CLK is low, so the enable is frozen for the high phase.
  // verilator lint_off LATCH
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end
  // verilator lint_on LATCH

  assign GCLK = CLK & enable_latched;

endmodule
