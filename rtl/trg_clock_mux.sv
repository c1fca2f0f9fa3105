// Domain root clock mux

module trg_clock_mux (
  input  logic clk,
  input  logic scan_clk,
  input  logic scan_en,
  output logic clk_out
);

  logic scan_en_n;

  // Build the mux from fixed cells so that the constraints can name it.
  // The kit has no mux cell. The tester stops both clocks while scan_en
  // changes, so the select needs no glitch protection.
  INVx1_ASAP7_75t_R u_select_n (
    .A(scan_en),
    .Y(scan_en_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1(clk),
    .A2(scan_en_n),
    .B1(scan_clk),
    .B2(scan_en),
    .Y(clk_out)
  );

endmodule
