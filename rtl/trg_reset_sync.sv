// Reset synchronizer

module trg_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst
);

  logic asserted;
  logic ready_async;
  logic asserted_late;
  logic ready;
  logic scan_mode_n;

  // Clear the first two stages asynchronously. These are the only flops
  // with an asynchronous clear and have no scan version, so they stay out of
  // the chains. The second stage is preset rather than cleared because its
  // QN output carries the opposite polarity.
  DFFASRHQNx1_ASAP7_75t_R u_async_first (
    .CLK(clk),
    .D(1'b1),
    .RESETN(rst_n),
    .SETN(1'b1),
    .QN(asserted)
  );

  DFFASRHQNx1_ASAP7_75t_R u_async_second (
    .CLK(clk),
    .D(asserted),
    .RESETN(1'b1),
    .SETN(rst_n),
    .QN(ready_async)
  );

  // Delay assertion and release by two plain stages
  DFFHQNx1_ASAP7_75t_R u_sync_first (
    .CLK(clk),
    .D(ready_async),
    .QN(asserted_late)
  );

  DFFHQNx1_ASAP7_75t_R u_sync_second (
    .CLK(clk),
    .D(asserted_late),
    .QN(ready)
  );

  // Hand the reset to the tester in scan mode
  INVx1_ASAP7_75t_R u_scan_mode_n (
    .A(scan_mode),
    .Y(scan_mode_n)
  );

  AOI22x1_ASAP7_75t_R u_bypass (
    .A1(scan_mode),
    .A2(rst_n),
    .B1(scan_mode_n),
    .B2(ready),
    .Y(rst)
  );

endmodule
