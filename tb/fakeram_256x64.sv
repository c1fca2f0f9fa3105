// Extrema memory model

`timescale 1ns/1ps

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0] addr_in,
  input  logic we_in,
  input  logic [63:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  logic [63:0] mem [0:255];
  logic pins_known = 1'b0;

  // Write whole words and register the old word on every access
  // The output goes unknown on an idle cycle, as on the macro, so that no
  // reader can rely on it holding.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= 'x;
    end
  end

  // Arm the pin check once reset has driven the enables
  always @(posedge clk) begin
    if (!$isunknown({ce_in, we_in})) begin
      pins_known <= 1'b1;
    end
  end

  assert property (@(posedge clk) pins_known |-> !$isunknown(ce_in))
    else $error("fakeram_256x64: ce_in unknown after reset");

  assert property (@(posedge clk) pins_known && ce_in |-> !$isunknown({we_in, addr_in}))
    else $error("fakeram_256x64: we_in or addr_in unknown in an access");

endmodule
