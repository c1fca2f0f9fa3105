// AHB-Lite slave

module trg_ahb (
  input  logic hclk,
  input  logic rst_ahb,

  // bus
  input  logic ahb_hsel,
  input  logic [11:0] ahb_haddr,
  // SEQ and NONSEQ are served alike, so HTRANS[0] is not read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0] ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic ahb_hready,
  output logic ahb_hreadyout,
  output logic ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // register file
  output logic access_valid,
  output logic access_write,
  output logic [11:0] access_addr,
  input  logic access_error,
  input  logic [31:0] access_rdata
);

  logic transfer;
  logic size_word;
  logic serve;
  logic reject;
  logic error_second;

  // Capture the address phase
  // These registers have no reset and load on every cycle with HREADY high.
  // The bus is idle during reset, so they hold no transfer after its first
  // edge, and a transfer that arrives before the synchronized reset ends is
  // kept until it can be served.
  always_ff @(posedge hclk) begin
    if (ahb_hready) begin
      transfer <= ahb_hsel & ahb_htrans[1];
      access_addr <= ahb_haddr;
      access_write <= ahb_hwrite;
      size_word <= ahb_hsize == 3'b010;
    end
  end

  // Serve the data phase once out of reset
  assign serve = transfer & ~rst_ahb & ~error_second;
  assign reject = serve & (~size_word | access_error);
  assign access_valid = serve & ~reject;

  // Finish an ERROR response even when the reset rises in its first cycle.
  // No reset is needed, because reject is low while rst_ahb is high.
  always_ff @(posedge hclk) begin
    error_second <= reject;
  end

  // Drive the response
  assign ahb_hreadyout = ~(transfer & rst_ahb & ~error_second) & ~reject;
  assign ahb_hresp = reject | error_second;
  assign ahb_hrdata = (access_valid & ~access_write) ? access_rdata : '0;

endmodule
