// Engine clock gate

module trg_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // Instantiate the latch-based cell, since a behavioural latch settles
  // differently from the cell on the clock edge in a cycle simulation.
  ICGx1_ASAP7_75t_R u_gate (
    .CLK(clk),
    .ENA(enable),
    .SE(test_enable),
    .GCLK(gated_clk)
  );

endmodule
