// Configuration crossing window checks

module trg_cfg_sync_window
  import trg_pkg::cfg_t;
(
  input logic clk_core,
  input logic rst_core,
  input logic hclk,
  input logic core_reset_ahb,
  input logic commit,
  input logic request,
  input logic cfg_load,
  input cfg_t cfg_bundle
);

  // The candidate's outputs as the unit comparison takes them
  logic candidate_busy;
  logic candidate_load;
  cfg_t candidate_bundle;

  assign candidate_busy = unit_compare_shadow.out_busy;
  assign candidate_load = unit_compare_shadow.out_cfg_load;
  assign candidate_bundle = unit_compare_shadow.out_cfg_bundle;

  // window state, from the values sampled at earlier clk_core edges
  bit open;
  bit ready_fell;
  bit ready_back;
  bit reference_loaded;
  bit candidate_loaded;
  cfg_t loaded_bundle;
  cfg_t held_bundle;

  int windows;
  int completed;
  int withdrawn;
  realtime opened_at;
  realtime ready_at;
  realtime reference_load_at;
  realtime candidate_load_at;

  // decide the window and the expected outputs at this edge
  // Every test is made with === so that an unknown value before the first
  // reset neither opens a window nor turns an expectation into X.
  logic start;
  logic ready_now;
  logic reference_load_now;
  logic load_expected;
  logic finished;
  logic dropped;
  logic active;
  cfg_t loaded_now;
  cfg_t bundle_expected;

  always_comb begin
    start = !open && request === 1'b1 && rst_core === 1'b1;
    ready_now = ready_back || (ready_fell && core_reset_ahb === 1'b0);
    reference_load_now = reference_loaded || cfg_load === 1'b1;
    loaded_now = reference_loaded ? loaded_bundle : cfg_bundle;
    load_expected = candidate_load === 1'b1 && !candidate_loaded && reference_load_now && ready_now;
    finished = open && candidate_loaded && candidate_busy === 1'b0;
    dropped = open && !reference_load_now && request === 1'b0;
    active = (open || start) && !finished && !dropped;

    // The candidate keeps the bundle that the reference had before its load
    // until its own load, which must bring the bundle that the reference loaded.
    if (candidate_loaded || load_expected) begin
      bundle_expected = loaded_now;
    end else if (reference_load_now) begin
      bundle_expected = held_bundle;
    end else begin
      bundle_expected = cfg_bundle;
    end
  end

  // follow the window
  always @(posedge clk_core) begin
    if (!active) begin
      if (finished) begin
        completed++;
        $display("cfg window: %0d closed at t=%0t, opened t=%0t, CORE_READY back t=%0t, reference load t=%0t, candidate load t=%0t, bundle %h",
                 windows, $realtime, opened_at, ready_at, reference_load_at, candidate_load_at, loaded_bundle);
      end
      if (dropped) begin
        withdrawn++;
        $display("cfg window: %0d closed at t=%0t, opened t=%0t, request cleared before any load", windows, $realtime, opened_at);
      end
      open <= 1'b0;
      ready_fell <= 1'b0;
      ready_back <= 1'b0;
      reference_loaded <= 1'b0;
      candidate_loaded <= 1'b0;
      held_bundle <= cfg_bundle;
    end else begin
      if (start) begin
        windows++;
        opened_at = $realtime;
        $display("cfg window: %0d opened at t=%0t, request held in a core reset", windows, $realtime);
      end
      open <= 1'b1;

      if (core_reset_ahb === 1'b1) begin
        ready_fell <= 1'b1;
      end
      if (ready_now && !ready_back) begin
        ready_back <= 1'b1;
        ready_at = $realtime;
      end

      if (cfg_load === 1'b1) begin
        if (reference_loaded) begin
          $error("cfg window: the reference loads a second time at t=%0t, which the window does not cover", $realtime);
        end
        reference_loaded <= 1'b1;
        loaded_bundle <= cfg_bundle;
        reference_load_at = $realtime;
      end
      if (!reference_load_now) begin
        held_bundle <= cfg_bundle;
      end

      if (candidate_load === 1'b1 && !candidate_loaded) begin
        candidate_loaded <= 1'b1;
        candidate_load_at = $realtime;
      end

      if (reference_loaded && rst_core === 1'b1) begin
        $error("cfg window: core reset again at t=%0t before the candidate's handshake ended, which the window does not cover",
               $realtime);
      end
    end
  end

  // A COMMIT accepted by the reference while the candidate is still busy would
  // give the two units different requests, so it ends the check.
  always @(posedge hclk) begin
    if (open && commit === 1'b1) begin
      $error("cfg window: COMMIT at t=%0t while window %0d is open", $realtime, windows);
    end
  end

  // report the windows
  final begin
    if (open && candidate_loaded) begin
      $error("cfg window: window %0d opened at t=%0t is still open at the end, the candidate stays busy after its load",
             windows, opened_at);
    end else if (open) begin
      $error("cfg window: window %0d opened at t=%0t is still open at the end, the candidate never loaded", windows, opened_at);
    end
    $display("cfg window: summary windows %0d completed %0d withdrawn %0d", windows, completed, withdrawn);
  end

endmodule

bind trg_cfg_sync trg_cfg_sync_window u_window (
  .clk_core       (clk_core),
  .rst_core       (rst_core),
  .hclk           (hclk),
  .core_reset_ahb (core_reset_ahb),
  .commit         (commit),
  .request        (request),
  .cfg_load       (cfg_load),
  .cfg_bundle     (cfg_bundle)
);
