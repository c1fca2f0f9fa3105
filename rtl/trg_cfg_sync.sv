// Configuration handshake crossing

module trg_cfg_sync
  import trg_pkg::cfg_t;
(
  // hclk side
  input  logic hclk,
  input  logic rst_ahb,
  input  logic core_reset_ahb,
  input  logic commit,
  input  cfg_t shadow,
  output logic busy,

  // clk_core side
  input  logic clk_core,
  input  logic rst_core,
  output logic cfg_load,
  output cfg_t cfg_bundle
);

  localparam cfg_t CFG_RESET = '{
    enable: 1'b0,
    rise_en: 1'b1,
    fall_en: 1'b0,
    level: 8'h80,
    hyst: 8'h04,
    holdoff: '0
  };

  cfg_t bundle;
  logic request;
  logic request_core;
  logic acknowledge;
  logic acknowledge_ahb;
  logic capture;
  logic load_pending;

  // Capture the bundle at the commit write
  // The bundle has no reset because it is read only under the request, and
  // a bus reset must never change it while the core may be capturing it.
  always_ff @(posedge hclk) begin
    if (commit) begin
      bundle <= shadow;
    end
  end

  // Raise the request, drop it on acknowledge
  // A bus reset alone leaves a handshake in flight to finish. The request is
  // cleared only while the core is held in reset too, which sets it to zero
  // at power-up. While the core alone is in reset the request is held, so
  // the bundle loads again once the core leaves reset.
  always_ff @(posedge hclk) begin
    if (rst_ahb && core_reset_ahb) begin
      request <= 1'b0;
    end else if (commit) begin
      request <= 1'b1;
    end else if (acknowledge_ahb && !core_reset_ahb) begin
      request <= 1'b0;
    end
  end

  // Synchronize the acknowledge
  trg_sync u_acknowledge_sync (
    .clk(hclk),
    .async_in(acknowledge),
    .sync_out(acknowledge_ahb)
  );

  // Report busy from the request alone while the core is in reset, so that
  // BUSY read with CORE_READY low tells whether the bundle will load.
  assign busy = request | (acknowledge_ahb & ~core_reset_ahb);

  // Synchronize the request
  trg_sync u_request_sync (
    .clk(clk_core),
    .async_in(request),
    .sync_out(request_core)
  );

  // Follow the request with the acknowledge
  // A core reset clears the acknowledge, so a request still high when the
  // core leaves reset is taken again and its bundle loads then.
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_core;
    end
  end

  assign capture = request_core & ~acknowledge;

  // Register the bundle in the core domain
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      cfg_bundle <= CFG_RESET;
    end else if (capture) begin
      cfg_bundle <= bundle;
    end
  end

  // Signal the load when the bundle is in place
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      load_pending <= 1'b0;
    end else begin
      load_pending <= capture;
    end
  end

  // Drop a load that meets the core reset. The acknowledge is cleared by
  // the same reset, so the request is taken again afterwards.
  assign cfg_load = load_pending & ~rst_core;

endmodule
