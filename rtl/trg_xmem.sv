// Extrema memory

module trg_xmem (
  input  logic        clk,

  input  logic        xw_valid,
  input  logic        xw_macro,
  input  logic [7:0]  xw_addr,
  input  logic [63:0] xw_data,

  input  logic        xr_valid,
  input  logic        xr_macro,
  input  logic [7:0]  xr_addr,
  output logic [63:0] xr_data
);

  logic [63:0] rdata [2];
  logic        read_macro;

  // drive both macros
  for (genvar m = 0; m < 2; m++) begin : g_macro
    logic write;
    logic read;

    assign write = xw_valid & (xw_macro == m[0]);
    assign read = xr_valid & (xr_macro == m[0]);

    trg_sram_256x64 u_sram (
      .clk   (clk),
      .ce    (write | read),
      .we    (write),
      .addr  (write ? xw_addr : xr_addr),
      .wdata (xw_data),
      .rdata (rdata[m])
    );
  end

  // select the macro read at the last edge
  always_ff @(posedge clk) begin
    read_macro <= xr_macro;
  end

  assign xr_data = read_macro ? rdata[1] : rdata[0];

endmodule
