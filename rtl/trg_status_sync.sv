// Status count crossing

module trg_status_sync (
  // clk_core side
  input  logic clk_core,
  input  logic rst_core,
  input  logic event0,
  input  logic event1,
  input  logic loss_ret0,
  input  logic loss_ret1,
  input  logic loss_queue,

  // hclk side
  input  logic hclk,
  input  logic rst_ahb,
  input  logic core_reset_ahb,
  output logic [31:0] event_count,
  output logic [31:0] loss_count
);

  // Size each counter for the steps between two hclk samples. A counter
  // steps at most once per clk_core cycle, so 8 bits leave a wide margin.
  localparam int COUNTERS = 5;
  localparam int COUNT_W = 8;

  logic [COUNTERS-1:0] step;
  logic [COUNTERS-1:0][COUNT_W-1:0] binary_core;
  logic [COUNTERS-1:0][COUNT_W-1:0] binary_next;
  logic [COUNTERS-1:0][COUNT_W-1:0] gray_core;
  logic [COUNTERS-1:0][COUNT_W-1:0] gray_ahb;
  logic [COUNTERS-1:0][COUNT_W-1:0] binary_ahb;
  logic [COUNTERS-1:0][COUNT_W-1:0] last_sample;
  logic [COUNTERS-1:0][1:0][COUNT_W-1:0] history;
  logic [COUNTERS-1:0][COUNT_W-1:0] delta;
  logic [31:0] event_delta;
  logic [31:0] loss_delta;

  assign step = {loss_queue, loss_ret1, loss_ret0, event1, event0};

  // Count in the core domain
  for (genvar counter = 0; counter < COUNTERS; counter++) begin : g_core
    assign binary_next[counter] = binary_core[counter] + COUNT_W'(step[counter]);

    always_ff @(posedge clk_core) begin
      if (rst_core) begin
        binary_core[counter] <= '0;
      end else begin
        binary_core[counter] <= binary_next[counter];
      end
    end

    // Register the Gray code so that only one bit changes per step
    always_ff @(posedge clk_core) begin
      if (rst_core) begin
        gray_core[counter] <= '0;
      end else begin
        gray_core[counter] <= binary_next[counter] ^ (binary_next[counter] >> 1);
      end
    end
  end

  // Synchronize the Gray codes
  trg_sync #(
    .WIDTH(COUNTERS * COUNT_W)
  ) u_gray_sync (
    .clk(hclk),
    .async_in(gray_core),
    .sync_out(gray_ahb)
  );

  // Convert back to binary and take the step since the last sample
  for (genvar counter = 0; counter < COUNTERS; counter++) begin : g_ahb
    always_comb begin
      binary_ahb[counter][COUNT_W-1] = gray_ahb[counter][COUNT_W-1];
      for (int bit_index = COUNT_W - 2; bit_index >= 0; bit_index--) begin
        binary_ahb[counter][bit_index] = binary_ahb[counter][bit_index+1] ^ gray_ahb[counter][bit_index];
      end
    end

    assign delta[counter] = binary_ahb[counter] - last_sample[counter];

    // Keep the two samples before the last
    always_ff @(posedge hclk) begin
      history[counter] <= {history[counter][0], binary_ahb[counter]};
    end

    // Hold the copy at zero while the core is in reset, so that the jump
    // of its counters to zero is never taken as a step. A bus reset alone
    // tracks the count two samples back, so that the count restarts from a
    // point no later than the release of rst_ahb_n and no event after the
    // release is missed.
    always_ff @(posedge hclk) begin
      if (core_reset_ahb) begin
        last_sample[counter] <= '0;
      end else if (rst_ahb) begin
        last_sample[counter] <= history[counter][1];
      end else begin
        last_sample[counter] <= binary_ahb[counter];
      end
    end
  end

  assign event_delta = 32'(delta[0]) + 32'(delta[1]);
  assign loss_delta = 32'(delta[2]) + 32'(delta[3]) + 32'(delta[4]);

  // Accumulate the register counts
  always_ff @(posedge hclk) begin
    if (rst_ahb || core_reset_ahb) begin
      event_count <= '0;
      loss_count <= '0;
    end else begin
      event_count <= event_count + event_delta;
      loss_count <= loss_count + loss_delta;
    end
  end

endmodule
