// Reorder buffer and event retirement

module trg_retire
  import trg_pkg::*;
#(
  parameter int NUM_ENGINES = 2
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic cfg_rise_en,
  input  logic cfg_fall_en,
  input  logic [7:0] cfg_level,
  input  logic [7:0] cfg_hyst,
  input  logic [HOLDOFF_W-1:0] cfg_holdoff,
  input  logic [NUM_ENGINES-1:0] res_valid,
  input  result_t [NUM_ENGINES-1:0] res,
  input  logic origin,
  output logic [SEQ_W-1:0] retire_seq,
  output logic [SEQ_W-1:0] retire_credit,
  output logic retire_empty,
  output logic event0,
  output logic event1,
  output logic loss_ret0,
  output logic loss_ret1,
  output logic ts_valid0,
  output logic [63:0] ts_event0,
  output logic ts_valid1,
  output logic [63:0] ts_event1,
  output logic ts_origin
);

  localparam int GAP_W = 20;

  // Entry and exit states are {falling armed, rising armed}. A slot keeps the fire mask of each
  // machine entered disarmed, and the one extra fire that an armed entry adds (the first crossing
  // before any arming sample) as an index.
  typedef struct packed {
    logic [BLOCK_W-1:0] block;
    logic lost;
    logic start;
    logic after_loss;
    logic catchup;
    logic fixed_sel;
    logic [1:0] fixed_entry;
    logic [1:0] loss_entry;
    logic [31:0] rise_fire;
    logic [31:0] fall_fire;
    logic rise_extra_valid;
    logic [4:0] rise_extra_index;
    logic fall_extra_valid;
    logic [4:0] fall_extra_index;
    logic rise_exit_disarmed;
    logic rise_exit_armed;
    logic fall_exit_disarmed;
    logic fall_exit_armed;
  } slot_t;

  localparam int SLOT_W = $bits(slot_t);

  // reciprocal table, R(d) = ceil(2^22 / d)
  function automatic logic [255:0][21:0] reciprocal_values();
    logic [255:0][21:0] values;
    for (int d = 0; d < 256; d++) begin
      if (d < 2) begin
        values[d] = '0;
      end else begin
        values[d] = 22'(((1 << 22) + d - 1) / d);
      end
    end
    return values;
  endfunction

  localparam logic [255:0][21:0] RECIPROCAL = reciprocal_values();

  // three times the reciprocal, so that each two bits of n select a multiple without an adder
  function automatic logic [255:0][23:0] reciprocal_triples();
    logic [255:0][23:0] values;
    for (int d = 0; d < 256; d++) begin
      values[d] = 24'(3 * RECIPROCAL[d]);
    end
    return values;
  endfunction

  localparam logic [255:0][23:0] RECIPROCAL_TRIPLE = reciprocal_triples();

  // lowest set bit, one-hot, by a log-depth prefix OR
  function automatic logic [31:0] first_set(input logic [31:0] bits);
    logic [31:0] below;
    below = {bits[30:0], 1'b0};
    for (int step = 1; step < 32; step = step * 2) begin
      below = below | (below << step);
    end
    return bits & ~below;
  endfunction

  function automatic logic [31:0] decode(input logic valid, input logic [4:0] index);
    return {31'b0, valid} << index;
  endfunction

  function automatic logic [4:0] encode(input logic [31:0] onehot);
    logic [4:0] index;
    index = '0;
    for (int k = 0; k < 32; k++) begin
      if (onehot[k]) begin
        index = index | 5'(k);
      end
    end
    return index;
  endfunction

  // static configuration terms
  logic [9:0] level_low;
  logic [8:0] level_high;
  logic rise_can_arm;
  logic fall_can_arm;
  logic [GAP_W-2:0] holdoff_blocks;
  logic [4:0] holdoff_rest;
  logic [GAP_W-1:0] pair_gap;
  logic [GAP_W-1:0] hold_blocks;
  logic [GAP_W-1:0] hold_blocks_carry;
  logic [31:0] carry_mask;

  assign level_low = {2'b00, cfg_level} - {2'b00, cfg_hyst};
  assign level_high = {1'b0, cfg_level} + {1'b0, cfg_hyst};
  assign rise_can_arm = cfg_rise_en & ~level_low[9];
  assign fall_can_arm = cfg_fall_en & ~level_high[8];
  assign holdoff_blocks = cfg_holdoff[HOLDOFF_W-1:5];
  assign holdoff_rest = cfg_holdoff[4:0];
  assign hold_blocks = {1'b0, holdoff_blocks};
  assign hold_blocks_carry = hold_blocks + 1'b1;

  // Two candidates retire together only when the second block starts at least 31 + holdoff
  // samples after the first, so pair_gap = ceil((31 + holdoff) / 32) blocks.
  assign pair_gap = {1'b0, holdoff_blocks} + (holdoff_rest >= 5'd2 ? GAP_W'(2) : GAP_W'(1));

  // mark fire positions whose holdoff end carries into the next block
  always_comb begin
    for (int k = 0; k < 32; k++) begin
      carry_mask[k] = (6'(k) + {1'b0, holdoff_rest}) >= 6'd32;
    end
  end

  // reorder buffer
  logic [ROB_DEPTH-1:0] slot_present;
  slot_t slot_info [ROB_DEPTH];
  logic [32:0][7:0] slot_samples [ROB_DEPTH];
  logic [GAP_W-1:0] slot_gap [ROB_DEPTH];
  logic [ROB_DEPTH-1:0] slot_far;

  // retirement state
  // While hold_active is set, the holdoff ends hold_remaining blocks after the block last retired,
  // at sample hold_index + holdoff_rest (modulo 32) of that block.
  logic [ROB_DEPTH-1:0] head_select;
  logic [ROB_DEPTH-1:0] next_select;
  logic [1:0] last_exit;
  logic last_lost;
  logic [BLOCK_W-1:0] last_block;
  logic last_valid;
  logic hold_active;
  logic [GAP_W-1:0] hold_remaining;
  logic [4:0] hold_index;
  logic loss_pending;

  assign next_select = {head_select[ROB_DEPTH-2:0], head_select[ROB_DEPTH-1]};

  // decode writes and neighbour gaps
  logic [NUM_ENGINES-1:0][SEQ_W-1:0] write_seq;
  logic [NUM_ENGINES-1:0][BLOCK_W-1:0] write_block;
  logic [NUM_ENGINES-1:0][ROB_DEPTH-1:0] write_hit;
  logic [NUM_ENGINES-1:0][ROB_DEPTH-1:0] successor_hit;
  logic [NUM_ENGINES-1:0][GAP_W-1:0] own_gap;
  logic [NUM_ENGINES-1:0] own_far;
  logic [NUM_ENGINES-1:0][GAP_W-1:0] successor_gap;
  logic [NUM_ENGINES-1:0] successor_far;
  logic [NUM_ENGINES-1:0][1:0] write_fixed_entry;
  logic [NUM_ENGINES-1:0][1:0] write_loss_entry;
  slot_t [NUM_ENGINES-1:0] write_info;
  logic [ROB_DEPTH-1:0] slot_write;

  always_comb begin
    slot_write = '0;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      logic [SEQ_W-1:0] previous_seq;
      logic [3:0] next_slot;
      logic [3:0] distance;
      logic previous_known;
      logic [BLOCK_W-1:0] previous_block;
      logic [BLOCK_W-1:0] next_block;
      logic [BLOCK_W-GAP_W-1:0] high_less;
      logic [BLOCK_W-GAP_W-1:0] high_more;
      logic [GAP_W:0] own_low;
      logic [GAP_W:0] next_low;
      logic own_near;
      logic next_near;
      logic [7:0] prev_sample;

      write_seq[e] = res[e].cand.seq;
      write_block[e] = res[e].cand.block;
      previous_seq = write_seq[e] - 1'b1;
      next_slot = write_seq[e][3:0] + 1'b1;
      distance = write_seq[e][3:0] - retire_seq[3:0];

      // Find the predecessor block. A present slot s-1 can only hold sequence s-1, since at most
      // 16 results are unretired. Slot s+1 may still hold s-15 when s is 15 ahead of retire_seq,
      // so its successor gap is only written otherwise.
      previous_known = 1'b0;
      previous_block = '0;
      if (retire_seq == write_seq[e]) begin
        previous_known = last_valid;
        previous_block = last_block;
      end else if (slot_present[previous_seq[3:0]]) begin
        previous_known = 1'b1;
        previous_block = slot_info[previous_seq[3:0]].block;
      end
      for (int other = 0; other < NUM_ENGINES; other++) begin
        if (other != e && res_valid[other] && res[other].cand.seq == previous_seq) begin
          previous_known = 1'b1;
          previous_block = res[other].cand.block;
        end
      end

      // Gap to the predecessor in blocks, modulo 2^43. A gap of 2^20 or more, or an unknown one,
      // is only flagged as far. The flag compares the high parts for equality with the written
      // block, or with it minus one when the low parts borrow, so that no 43-bit subtraction
      // follows the predecessor select.
      high_less = write_block[e][BLOCK_W-1:GAP_W] - 1'b1;
      high_more = write_block[e][BLOCK_W-1:GAP_W] + 1'b1;
      own_low = {1'b0, write_block[e][GAP_W-1:0]} - {1'b0, previous_block[GAP_W-1:0]};
      if (own_low[GAP_W]) begin
        own_near = previous_block[BLOCK_W-1:GAP_W] == high_less;
      end else begin
        own_near = previous_block[BLOCK_W-1:GAP_W] == write_block[e][BLOCK_W-1:GAP_W];
      end
      own_gap[e] = own_low[GAP_W-1:0];
      own_far[e] = !previous_known || !own_near;

      // gap of a successor already waiting
      next_block = slot_info[next_slot].block;
      next_low = {1'b0, next_block[GAP_W-1:0]} - {1'b0, write_block[e][GAP_W-1:0]};
      if (next_low[GAP_W]) begin
        next_near = next_block[BLOCK_W-1:GAP_W] == high_more;
      end else begin
        next_near = next_block[BLOCK_W-1:GAP_W] == write_block[e][BLOCK_W-1:GAP_W];
      end
      successor_gap[e] = next_low[GAP_W-1:0];
      successor_far[e] = !next_near;

      // entry states fixed by the candidate itself
      prev_sample = res[e].samples[0];
      if (res[e].cand.hint_valid) begin
        write_fixed_entry[e] = res[e].cand.hint_fall ? 2'b10 : 2'b01;
        write_loss_entry[e] = write_fixed_entry[e];
      end else begin
        write_fixed_entry[e] = 2'b00;
        write_loss_entry[e][0] = rise_can_arm & ({2'b00, prev_sample} < level_low);
        write_loss_entry[e][1] = fall_can_arm & ({1'b0, prev_sample} > level_high);
      end

      // slot contents
      write_info[e].block = res[e].cand.block;
      write_info[e].lost = res[e].lost;
      write_info[e].start = res[e].cand.start;
      write_info[e].after_loss = res[e].cand.after_loss;
      write_info[e].catchup = res[e].cand.catchup;
      write_info[e].fixed_sel = res[e].cand.start | res[e].cand.hint_valid;
      write_info[e].fixed_entry = write_fixed_entry[e];
      write_info[e].loss_entry = write_loss_entry[e];
      write_info[e].rise_fire = res[e].rise_fire_disarmed;
      write_info[e].fall_fire = res[e].fall_fire_disarmed;
      write_info[e].rise_extra_valid = (res[e].rise_fire_armed & ~res[e].rise_fire_disarmed) != '0;
      write_info[e].rise_extra_index = encode(res[e].rise_fire_armed & ~res[e].rise_fire_disarmed);
      write_info[e].fall_extra_valid = (res[e].fall_fire_armed & ~res[e].fall_fire_disarmed) != '0;
      write_info[e].fall_extra_index = encode(res[e].fall_fire_armed & ~res[e].fall_fire_disarmed);
      write_info[e].rise_exit_disarmed = res[e].rise_exit_disarmed;
      write_info[e].rise_exit_armed = res[e].rise_exit_armed;
      write_info[e].fall_exit_disarmed = res[e].fall_exit_disarmed;
      write_info[e].fall_exit_armed = res[e].fall_exit_armed;

      // one-hot slot strobes
      for (int s = 0; s < ROB_DEPTH; s++) begin
        write_hit[e][s] = res_valid[e] && write_seq[e][3:0] == 4'(s);
        successor_hit[e][s] = res_valid[e] && next_slot == 4'(s) && slot_present[s] && distance != 4'd15;
      end
      slot_write = slot_write | write_hit[e];
    end
  end

  // write slots behind their own clock gates
  // Each slot loads only in the cycle it is written, so its flops need no hold path. The data
  // input is a plain select between engines.
  logic [ROB_DEPTH-1:0] slot_clock;

  for (genvar s = 0; s < ROB_DEPTH; s++) begin : g_slot
    slot_t slot_next;
    logic [32:0][7:0] samples_next;

    always_comb begin
      slot_next = write_info[0];
      samples_next = res[0].samples;
      for (int e = 1; e < NUM_ENGINES; e++) begin
        if (write_hit[e][s]) begin
          slot_next = write_info[e];
          samples_next = res[e].samples;
        end
      end
    end

    trg_clock_gate u_slot_gate (
      .clk(clk),
      .enable(slot_write[s]),
      .test_enable(scan_en),
      .gated_clk(slot_clock[s])
    );

    slot_t info_stored;
    logic [32:0][7:0] samples_stored;

    always_ff @(posedge slot_clock[s]) begin
      info_stored <= slot_next;
      samples_stored <= samples_next;
    end

    assign slot_info[s] = info_stored;
    assign slot_samples[s] = samples_stored;
  end

  // write gaps, also when a successor finds its predecessor
  always_ff @(posedge clk) begin
    for (int s = 0; s < ROB_DEPTH; s++) begin
      for (int e = 0; e < NUM_ENGINES; e++) begin
        if (write_hit[e][s]) begin
          slot_gap[s] <= own_gap[e];
          slot_far[s] <= own_far[e];
        end
        if (successor_hit[e][s]) begin
          slot_gap[s] <= successor_gap[e];
          slot_far[s] <= successor_far[e];
        end
      end
    end
  end

  // read the two oldest slots
  slot_t head;
  slot_t second;
  logic [GAP_W-1:0] head_gap;
  logic [GAP_W-1:0] second_gap;
  logic head_far;
  logic second_far;
  logic head_present;
  logic second_present;

  always_comb begin
    head = '0;
    second = '0;
    head_gap = '0;
    second_gap = '0;
    for (int s = 0; s < ROB_DEPTH; s++) begin
      head = head | (slot_info[s] & {SLOT_W{head_select[s]}});
      second = second | (slot_info[s] & {SLOT_W{next_select[s]}});
      head_gap = head_gap | (slot_gap[s] & {GAP_W{head_select[s]}});
      second_gap = second_gap | (slot_gap[s] & {GAP_W{next_select[s]}});
    end
    head_far = |(slot_far & head_select);
    second_far = |(slot_far & next_select);
    head_present = |(slot_present & head_select);
    second_present = |(slot_present & next_select);
  end

  // resolve the oldest candidate
  logic [1:0] head_entry;
  logic [31:0] head_mask;
  logic [1:0] head_exit;
  logic [4:0] hold_threshold;
  logic [31:0] threshold_mask;
  logic head_free;
  logic head_partial;
  logic [31:0] head_eligible;
  logic [31:0] head_first;
  logic head_send;
  logic [4:0] head_index;

  always_comb begin
    if (head.fixed_sel) begin
      head_entry = head.fixed_entry;
    end else if (head.after_loss || last_lost) begin
      head_entry = head.loss_entry;
    end else begin
      head_entry = last_exit;
    end
    head_mask = head.rise_fire
              | head.fall_fire
              | decode(head_entry[0] & head.rise_extra_valid, head.rise_extra_index)
              | decode(head_entry[1] & head.fall_extra_valid, head.fall_extra_index);
    head_exit[0] = head_entry[0] ? head.rise_exit_armed : head.rise_exit_disarmed;
    head_exit[1] = head_entry[1] ? head.fall_exit_armed : head.fall_exit_disarmed;

    // apply the holdoff to the block
    hold_threshold = hold_index + holdoff_rest;
    for (int k = 0; k < 32; k++) begin
      threshold_mask[k] = 5'(k) >= hold_threshold;
    end
    head_free = head.start || !hold_active || head_far || head_gap > hold_remaining;
    head_partial = head_gap == hold_remaining;
    if (head.lost) begin
      head_eligible = '0;
    end else if (head_free) begin
      head_eligible = head_mask;
    end else if (head_partial) begin
      head_eligible = head_mask & threshold_mask;
    end else begin
      head_eligible = '0;
    end

    // pick the first fired sample
    head_first = first_set(head_eligible);
    head_send = head_present && head_eligible != '0;
    head_index = encode(head_first);
  end

  // resolve the second candidate behind it
  logic retire_two;
  logic [1:0] second_entry;
  logic [31:0] second_eligible;
  logic [1:0] second_exit;
  logic [31:0] second_first;
  logic second_send;
  logic [4:0] second_index;

  always_comb begin
    retire_two = head_present && second_present && (second_far || second_gap >= pair_gap);
    if (second.fixed_sel) begin
      second_entry = second.fixed_entry;
    end else if (second.after_loss || head.lost) begin
      second_entry = second.loss_entry;
    end else begin
      second_entry = head_exit;
    end
    if (second.lost) begin
      second_eligible = '0;
    end else begin
      second_eligible = second.rise_fire
                      | second.fall_fire
                      | decode(second_entry[0] & second.rise_extra_valid, second.rise_extra_index)
                      | decode(second_entry[1] & second.fall_extra_valid, second.fall_extra_index);
    end
    second_exit[0] = second_entry[0] ? second.rise_exit_armed : second.rise_exit_disarmed;
    second_exit[1] = second_entry[1] ? second.fall_exit_armed : second.fall_exit_disarmed;
    second_first = first_set(second_eligible);
    second_send = retire_two && second_eligible != '0;
    second_index = encode(second_first);
  end

  // loss flags in retirement order
  logic head_loss_flag;
  logic head_loss_after;
  logic second_loss_flag;
  logic second_loss_after;

  assign head_loss_flag = loss_pending | head.after_loss;
  assign head_loss_after = ~head_send & (head_loss_flag | head.lost);
  assign second_loss_flag = head_loss_after | second.after_loss;
  assign second_loss_after = ~second_send & (second_loss_flag | second.lost);

  // update the retirement state
  always_ff @(posedge clk) begin
    if (rst) begin
      head_select <= ROB_DEPTH'(1);
      retire_seq <= '0;
      last_exit <= 2'b00;
      last_lost <= 1'b0;
      last_valid <= 1'b0;
      hold_active <= 1'b0;
      hold_remaining <= '0;
      hold_index <= '0;
      loss_pending <= 1'b0;
    end else if (head_present) begin
      last_valid <= 1'b1;
      if (retire_two) begin
        head_select <= {next_select[ROB_DEPTH-2:0], next_select[ROB_DEPTH-1]};
        retire_seq <= retire_seq + SEQ_W'(2);
        last_exit <= second_exit;
        last_lost <= second.lost;
        loss_pending <= second_loss_after;
      end else begin
        head_select <= next_select;
        retire_seq <= retire_seq + 1'b1;
        last_exit <= head_exit;
        last_lost <= head.lost;
        loss_pending <= head_loss_after;
      end

      // Start a new holdoff from the last event sent. Without one, a paired retirement always
      // ends the holdoff, because the second block lies beyond it.
      if (second_send) begin
        hold_active <= hold_blocks != '0 || (second_first & carry_mask) != '0;
        hold_remaining <= (second_first & carry_mask) != '0 ? hold_blocks_carry : hold_blocks;
        hold_index <= second_index;
      end else if (retire_two) begin
        hold_active <= 1'b0;
      end else if (head_send) begin
        hold_active <= hold_blocks != '0 || (head_first & carry_mask) != '0;
        hold_remaining <= (head_first & carry_mask) != '0 ? hold_blocks_carry : hold_blocks;
        hold_index <= head_index;
      end else if (head.start) begin
        hold_active <= 1'b0;
      end else begin
        hold_active <= hold_active & ~head_far & (head_gap < hold_remaining);
        hold_remaining <= hold_remaining - head_gap;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_present) begin
      if (retire_two) begin
        last_block <= second.block;
      end else begin
        last_block <= head.block;
      end
    end
  end

  // present bits
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_present <= '0;
    end else begin
      slot_present <= (slot_present & ~(head_present ? head_select : '0) & ~(retire_two ? next_select : '0)) | slot_write;
    end
  end

  // credit the filled run at the head
  // The run counts results present or written at this edge, up to six. They are all present when
  // the arbiter uses the credit in the next cycle, and retirement takes at least the head in every
  // cycle (holdoff, losses and start only change what is sent), so all six have left by the fifth
  // cycle after that, before the slot write of a grant made then.
  localparam int CREDIT_CAP = 6;

  logic [ROB_DEPTH-1:0] slot_filled;
  logic [CREDIT_CAP-1:0] run_open;
  logic [SEQ_W-1:0] credit_next;

  assign slot_filled = slot_present | slot_write;

  // walk the run with the one-hot head, and pick a precomputed sum
  always_comb begin
    logic [ROB_DEPTH-1:0] probe;
    probe = head_select;
    for (int k = 0; k < CREDIT_CAP; k++) begin
      if (k == 0) begin
        run_open[k] = (slot_filled & probe) != '0;
      end else begin
        run_open[k] = run_open[k-1] && (slot_filled & probe) != '0;
      end
      probe = {probe[ROB_DEPTH-2:0], probe[ROB_DEPTH-1]};
    end
    credit_next = retire_seq;
    for (int k = 0; k < CREDIT_CAP; k++) begin
      if (run_open[k]) begin
        credit_next = retire_seq + SEQ_W'(k + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      retire_credit <= '0;
    end else begin
      retire_credit <= credit_next;
    end
  end

  // selection register
  // Both candidates are kept as resolved, and the next stage assigns the lanes, to keep the send
  // decisions off the wide register inputs.
  logic select_head_send;
  logic select_second_send;
  logic [ROB_DEPTH-1:0] select_head_slot;
  logic [ROB_DEPTH-1:0] select_second_slot;
  logic [4:0] select_head_index;
  logic [4:0] select_second_index;
  logic select_head_rise_armed;
  logic select_second_rise_armed;
  logic select_head_loss;
  logic select_second_loss;

  always_ff @(posedge clk) begin
    if (rst) begin
      select_head_send <= 1'b0;
      select_second_send <= 1'b0;
      loss_ret0 <= 1'b0;
      loss_ret1 <= 1'b0;
    end else begin
      select_head_send <= head_send;
      select_second_send <= second_send;
      loss_ret0 <= head_present & head.lost;
      loss_ret1 <= retire_two & second.lost;
    end
  end

  always_ff @(posedge clk) begin
    select_head_slot <= head_select;
    select_second_slot <= next_select;
    select_head_index <= head_index;
    select_second_index <= second_index;
    select_head_rise_armed <= head_entry[0];
    select_second_rise_armed <= second_entry[0];
    select_head_loss <= head_loss_flag;
    select_second_loss <= second_loss_flag;
  end

  // assign the lanes, lane 0 takes the earlier event
  logic [1:0] select_valid;
  logic [1:0][ROB_DEPTH-1:0] select_slot;
  logic [1:0][4:0] select_index;
  logic [1:0] select_rise_armed;
  logic [1:0] select_loss;

  always_comb begin
    select_valid[0] = select_head_send | select_second_send;
    select_valid[1] = select_head_send & select_second_send;
    if (select_head_send) begin
      select_slot[0] = select_head_slot;
      select_index[0] = select_head_index;
      select_rise_armed[0] = select_head_rise_armed;
      select_loss[0] = select_head_loss;
    end else begin
      select_slot[0] = select_second_slot;
      select_index[0] = select_second_index;
      select_rise_armed[0] = select_second_rise_armed;
      select_loss[0] = select_second_loss;
    end
    select_slot[1] = select_second_slot;
    select_index[1] = select_second_index;
    select_rise_armed[1] = select_second_rise_armed;
    select_loss[1] = select_second_loss;
  end

  // fetch the straddling pair
  logic [1:0] straddle_valid;
  logic [1:0][BLOCK_W-1:0] straddle_block;
  logic [1:0][4:0] straddle_index;
  logic [1:0] straddle_rise;
  logic [1:0] straddle_catchup;
  logic [1:0] straddle_loss;
  logic [1:0][7:0] straddle_prior;
  logic [1:0][7:0] straddle_fired;
  logic [1:0][BLOCK_W-1:0] fetch_block;
  logic [1:0] fetch_rise;
  logic [1:0] fetch_catchup;
  logic [1:0][7:0] fetch_prior;
  logic [1:0][7:0] fetch_fired;

  always_ff @(posedge clk) begin
    if (rst) begin
      straddle_valid <= '0;
    end else begin
      straddle_valid <= select_valid;
    end
  end

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      logic [32:0][7:0] samples;
      slot_t info;

      samples = '0;
      info = '0;
      for (int s = 0; s < ROB_DEPTH; s++) begin
        samples = samples | (slot_samples[s] & {264{select_slot[lane][s]}});
        info = info | (slot_info[s] & {SLOT_W{select_slot[lane][s]}});
      end
      fetch_prior[lane] = samples[select_index[lane]];
      fetch_fired[lane] = samples[6'(select_index[lane]) + 6'd1];
      fetch_rise[lane] = info.rise_fire[select_index[lane]]
                       | (select_rise_armed[lane] & info.rise_extra_valid & info.rise_extra_index == select_index[lane]);
      fetch_block[lane] = info.block;
      fetch_catchup[lane] = info.catchup;
    end
  end

  always_ff @(posedge clk) begin
    straddle_block <= fetch_block;
    straddle_index <= select_index;
    straddle_rise <= fetch_rise;
    straddle_catchup <= fetch_catchup;
    straddle_loss <= select_loss;
    straddle_prior <= fetch_prior;
    straddle_fired <= fetch_fired;
  end

  // form n and d, look up the reciprocal and its triple
  logic [1:0] recip_valid;
  logic [1:0][47:0] recip_count;
  logic [1:0] recip_rise;
  logic [1:0] recip_catchup;
  logic [1:0] recip_loss;
  logic [1:0][7:0] recip_numerator;
  logic [1:0][21:0] recip_single;
  logic [1:0][23:0] recip_triple;
  logic [1:0][7:0] numerator;
  logic [1:0][7:0] difference;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      if (straddle_rise[lane]) begin
        numerator[lane] = cfg_level - straddle_prior[lane];
        difference[lane] = straddle_fired[lane] - straddle_prior[lane];
      end else begin
        numerator[lane] = straddle_prior[lane] - cfg_level;
        difference[lane] = straddle_prior[lane] - straddle_fired[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      recip_valid <= '0;
    end else begin
      recip_valid <= straddle_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      recip_single[lane] <= RECIPROCAL[difference[lane]];
      recip_triple[lane] <= RECIPROCAL_TRIPLE[difference[lane]];
      if (numerator[lane] == difference[lane]) begin
        recip_count[lane] <= {straddle_block[lane], straddle_index[lane]};
      end else begin
        recip_count[lane] <= {straddle_block[lane], straddle_index[lane]} - 48'd1;
      end
    end
    recip_numerator <= numerator;
    recip_rise <= straddle_rise;
    recip_catchup <= straddle_catchup;
    recip_loss <= straddle_loss;
  end

  // multiply by two bits of n at a time and assemble the event word
  // A crossing that lands on s(i) keeps the count of s(i). Its fraction comes out zero without a
  // select, because d * R(d) lies in [2^22, 2^22 + 255] and R(1) is zero.
  logic [1:0] word_valid;
  logic [1:0][63:0] word;
  logic [1:0][63:0] word_next;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      logic [3:0][23:0] part;
      logic [29:0] product;
      logic [5:0] fraction;

      for (int k = 0; k < 4; k++) begin
        case (recip_numerator[lane][2*k+:2])
          2'd0: part[k] = '0;
          2'd1: part[k] = 24'(recip_single[lane]);
          2'd2: part[k] = {1'b0, recip_single[lane], 1'b0};
          default: part[k] = recip_triple[lane];
        endcase
      end
      product = 30'(part[0])
              + {4'b0000, part[1], 2'b00}
              + {2'b00, part[2], 4'b0000}
              + {part[3], 6'b000000};
      fraction = 6'(product >> 16);
      word_next[lane] = {6'b000000, recip_loss[lane], recip_catchup[lane], ~recip_rise[lane], recip_rise[lane], fraction, recip_count[lane]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= '0;
    end else begin
      word_valid <= recip_valid;
    end
  end

  always_ff @(posedge clk) begin
    word <= word_next;
  end

  // port registers
  always_ff @(posedge clk) begin
    if (rst) begin
      ts_valid0 <= 1'b0;
      ts_valid1 <= 1'b0;
      ts_event0 <= '0;
      ts_event1 <= '0;
      event0 <= 1'b0;
      event1 <= 1'b0;
    end else begin
      ts_valid0 <= word_valid[0];
      ts_valid1 <= word_valid[1];
      ts_event0 <= word_valid[0] ? word[0] : '0;
      ts_event1 <= word_valid[1] ? word[1] : '0;
      event0 <= word_valid[0];
      event1 <= word_valid[1];
    end
  end

  // count origin
  logic [1:0] origin_delay;

  always_ff @(posedge clk) begin
    if (rst) begin
      origin_delay <= '0;
      ts_origin <= 1'b0;
    end else begin
      origin_delay <= {origin_delay[0], origin};
      ts_origin <= origin_delay[1];
    end
  end

  assign retire_empty = slot_present == '0
                     && select_valid == '0
                     && straddle_valid == '0
                     && recip_valid == '0
                     && word_valid == '0;

  // check that a slot is written only after its previous result has retired
  slot_overwrite: assert property (@(posedge clk) disable iff (rst) (slot_write & slot_present) == '0);

endmodule
