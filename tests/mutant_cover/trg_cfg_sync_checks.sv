// Configuration crossing capture and acknowledge checks

module trg_cfg_sync_checks
  import trg_pkg::cfg_t;
(
  input logic clk_core,
  input logic rst_core,
  input logic hclk,
  input logic core_reset_ahb,
  input cfg_t bundle,
  input logic capture,
  input logic request_taken
);

  int captures;
  int acknowledge_differences;
  int masked_cycles;
  int steady_edges;
  int closest_change = -1;
  realtime masked_at = -1.0;
  realtime closest_release = -1.0;

  // Take the core-side values at the falling edge, where the cell flops
  // have settled, and apply them at the next rising edge. A capture from
  // the power-up state before the first core reset is not counted.
  bit core_reset_done;
  bit capture_next;
  bit difference_next;
  bit acknowledge_difference;

  always @(negedge clk_core) begin
    core_reset_done = core_reset_done || rst_core === 1'b1;
    capture_next = capture === 1'b1 && rst_core === 1'b0 && core_reset_done;
    difference_next = rst_core === 1'b1 && request_taken === 1'b1;
  end

  // Hold the bundle steady over the two clk_core edges before a capture
  capture_bundle_steady: assert property (@(posedge clk_core) disable iff (rst_core !== 1'b0 || !core_reset_done)
    capture === 1'b1 |-> bundle === $past(bundle, 1) && bundle === $past(bundle, 2));

  // Count the clk_core edges since the bundle last changed
  cfg_t bundle_before;

  always @(posedge clk_core) begin
    steady_edges = bundle === bundle_before ? steady_edges + 1 : 0;
    bundle_before = bundle;
    if (capture_next) begin
      captures++;
      if (closest_change < 0 || steady_edges < closest_change) begin
        closest_change = steady_edges;
      end
    end
  end

  // Model the acknowledge that a core reset edge would not clear
  // Without the reset branch the acknowledge follows request_taken at a
  // reset edge too, so it differs exactly where both are high. Nothing in
  // the core reads the difference, because request_seen_low clears at the
  // same edge, so only its path through the acknowledge synchronizer counts.
  always @(posedge clk_core) begin
    acknowledge_difference <= difference_next;
    if (difference_next) begin
      acknowledge_differences++;
    end
  end

  // Follow the difference through the two hclk stages of the synchronizer
  bit difference_first;
  bit difference_sync;

  always @(posedge hclk) begin
    difference_first <= acknowledge_difference;
    difference_sync <= difference_first;
  end

  // Require CORE_READY low wherever the difference reaches the request and BUSY
  acknowledge_difference_masked: assert property (@(posedge hclk)
    difference_sync |-> core_reset_ahb === 1'b1);

  // Measure how long CORE_READY stays low after the difference
  bit core_reset_seen;

  always @(negedge hclk) begin
    if (difference_sync) begin
      masked_cycles++;
      masked_at = $realtime;
    end
    if (core_reset_seen && core_reset_ahb === 1'b0 && masked_at >= 0.0) begin
      if (closest_release < 0.0 || $realtime - masked_at < closest_release) begin
        closest_release = $realtime - masked_at;
      end
      masked_at = -1.0;
    end
    core_reset_seen = core_reset_ahb === 1'b1;
  end

  // Report the cases that the checks met
  final begin
    $display("cfg checks: %0d captures, bundle steady for at least %0d clk_core edges before each", captures,
             closest_change);
    $display("cfg checks: %0d acknowledge differences, %0d hclk cycles at the synchronizer output", acknowledge_differences,
             masked_cycles);
    if (closest_release >= 0.0) begin
      $display("cfg checks: CORE_READY returned at least %0.3f ns after the difference left the synchronizer",
               closest_release);
    end
  end

endmodule

bind trg_cfg_sync trg_cfg_sync_checks u_checks (
  .clk_core       (clk_core),
  .rst_core       (rst_core),
  .hclk           (hclk),
  .core_reset_ahb (core_reset_ahb),
  .bundle         (bundle),
  .capture        (capture),
  .request_taken  (request_taken)
);
