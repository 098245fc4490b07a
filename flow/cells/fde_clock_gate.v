// Synthesis view of fde_clock_gate: one ASAP7 integrated clock gate, read in place of rtl/fde_clock_gate.sv

module fde_clock_gate (
  input  clk,
  input  enable,
  input  test_enable,
  output gated_clock
);

  ICGx1_ASAP7_75t_R gate (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clock)
  );

endmodule
