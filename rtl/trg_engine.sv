// Refinement engine

module trg_engine
  import trg_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic cfg_rise_en,
  input  logic cfg_fall_en,
  input  logic [7:0] cfg_level,
  input  logic [7:0] cfg_hyst,
  input  logic xb_valid,
  input  cand_t xb_cand,
  input  logic xb_lost,
  input  logic [127:0] xb_word0,
  input  logic [127:0] xb_word1,
  output logic res_valid,
  output result_t res,
  output logic busy
);

  // input register
  logic in_valid;
  cand_t in_cand;
  logic in_lost;
  logic [32:0][7:0] in_samples;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= xb_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_cand <= xb_cand;
    in_lost <= xb_lost;
    in_samples <= {xb_word1, xb_word0, xb_cand.prev_sample};
  end

  // thresholds
  logic [8:0] level_wide;
  logic [8:0] level_high;
  logic [9:0] level_low;
  logic rise_can_arm;
  logic fall_can_arm;

  assign level_wide = {1'b0, cfg_level};
  assign level_high = level_wide + {1'b0, cfg_hyst};
  assign level_low = {1'b0, level_wide} - {2'b00, cfg_hyst};
  assign rise_can_arm = cfg_rise_en & ~level_low[9];
  assign fall_can_arm = cfg_fall_en & ~level_high[8];

  // compare every sample
  logic [31:0] rise_set;
  logic [31:0] rise_hit;
  logic [31:0] fall_set;
  logic [31:0] fall_hit;

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      rise_set[k] = rise_can_arm & ({1'b0, in_samples[k+1]} < level_low[8:0]);
      rise_hit[k] = in_samples[k+1] >= cfg_level;
      fall_set[k] = fall_can_arm & ({1'b0, in_samples[k+1]} > level_high);
      fall_hit[k] = in_samples[k+1] <= cfg_level;
    end
  end

  // compare register
  logic cmp_valid;
  cand_t cmp_cand;
  logic cmp_lost;
  logic [32:0][7:0] cmp_samples;
  logic [31:0] cmp_rise_set;
  logic [31:0] cmp_rise_hit;
  logic [31:0] cmp_fall_set;
  logic [31:0] cmp_fall_hit;

  always_ff @(posedge clk) begin
    if (rst) begin
      cmp_valid <= 1'b0;
    end else begin
      cmp_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    cmp_cand <= in_cand;
    cmp_lost <= in_lost;
    cmp_samples <= in_samples;
    cmp_rise_set <= rise_set;
    cmp_rise_hit <= rise_hit;
    cmp_fall_set <= fall_set;
    cmp_fall_hit <= fall_hit;
  end

  // set/reset prefix per machine
  // Bit k of prefix_generate is set when the machine is armed after sample k from any entry state,
  // bit k of prefix_propagate when samples 0..k leave the entry state as it was.
  logic [1:0][31:0] set_bits;
  logic [1:0][31:0] hit_bits;
  logic [5:0][1:0][31:0] prefix_generate;
  logic [5:0][1:0][31:0] prefix_propagate;
  logic [1:0][31:0] fire_disarmed;
  logic [1:0][31:0] fire_armed;
  logic [1:0] exit_disarmed;
  logic [1:0] exit_armed;

  assign set_bits = {cmp_fall_set, cmp_rise_set};
  assign hit_bits = {cmp_fall_hit, cmp_rise_hit};

  for (genvar m = 0; m < 2; m++) begin : g_machine
    assign prefix_generate[0][m] = set_bits[m];
    assign prefix_propagate[0][m] = ~set_bits[m] & ~hit_bits[m];

    for (genvar step = 0; step < 5; step++) begin : g_step
      for (genvar k = 0; k < 32; k++) begin : g_bit
        if (k >= (1 << step)) begin : g_join
          assign prefix_generate[step+1][m][k] = prefix_generate[step][m][k]
                                               | (prefix_propagate[step][m][k] & prefix_generate[step][m][k-(1<<step)]);
          assign prefix_propagate[step+1][m][k] = prefix_propagate[step][m][k] & prefix_propagate[step][m][k-(1<<step)];
        end else begin : g_pass
          assign prefix_generate[step+1][m][k] = prefix_generate[step][m][k];
          assign prefix_propagate[step+1][m][k] = prefix_propagate[step][m][k];
        end
      end
    end
  end

  // fire masks and exit states
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      fire_disarmed[m][0] = 1'b0;
      fire_armed[m][0] = hit_bits[m][0];
      for (int k = 1; k < 32; k++) begin
        fire_disarmed[m][k] = hit_bits[m][k] & prefix_generate[5][m][k-1];
        fire_armed[m][k] = hit_bits[m][k] & (prefix_generate[5][m][k-1] | prefix_propagate[5][m][k-1]);
      end
      exit_disarmed[m] = prefix_generate[5][m][31];
      exit_armed[m] = prefix_generate[5][m][31] | prefix_propagate[5][m][31];
    end
  end

  // result register
  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= cmp_valid;
    end
  end

  always_ff @(posedge clk) begin
    res.cand <= cmp_cand;
    res.lost <= cmp_lost;
    res.samples <= cmp_samples;
    res.rise_fire_disarmed <= fire_disarmed[0] & {32{cfg_rise_en}};
    res.rise_fire_armed <= fire_armed[0] & {32{cfg_rise_en}};
    res.fall_fire_disarmed <= fire_disarmed[1] & {32{cfg_fall_en}};
    res.fall_fire_armed <= fire_armed[1] & {32{cfg_fall_en}};
    res.rise_exit_disarmed <= exit_disarmed[0] & cfg_rise_en;
    res.rise_exit_armed <= exit_armed[0] & cfg_rise_en;
    res.fall_exit_disarmed <= exit_disarmed[1] & cfg_fall_en;
    res.fall_exit_armed <= exit_armed[1] & cfg_fall_en;
  end

  // Hold busy high in reset, so that the gated clock runs and the valid bits clear.
  assign busy = rst | in_valid | cmp_valid | res_valid;

endmodule
