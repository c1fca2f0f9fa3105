// Search checks on the design's internals

`timescale 1ns/1ps

module trg_search_checks
  import trg_pkg::*;
(
  input logic                 clk,
  input logic                 rst,
  input logic [2:0]           state,
  input logic [BLOCK_W-2:0]   scan_entry,
  input logic [BLOCK_W-1:0]   blk_next,
  input logic                 sd_valid,
  input logic [1:0]           s1_valid,
  input logic [5:0]           q_count,
  input logic [SEQ_W-1:0]     retire_seq,
  input logic [SEQ_W-1:0]     seq_next,
  input logic                 retire_empty
);

  localparam logic [2:0] STATE_SCAN = 3'd1;
  localparam logic [2:0] STATE_STOP = 3'd4;

  logic                 was_stop;
  logic [BLOCK_W-1:0]   stop_write;
  logic [BLOCK_W-1:0]   resume_block;
  logic [BLOCK_W-1:0]   behind;

  // keep the write point of the cycle that decides the resume
  // The distance is taken from the write point rounded down to an even
  // block, as the start rule rounds, so an odd write point adds no block.
  always_ff @(posedge clk) begin
    was_stop <= ~rst & (state == STATE_STOP);
    stop_write <= {blk_next[BLOCK_W-1:1], 1'b0};
  end

  assign resume_block = {scan_entry, 1'b0};
  assign behind = stop_write - resume_block;

  // report every start and resume of the scan
  always_ff @(posedge clk) begin
    if (!rst && was_stop && state == STATE_SCAN) begin
      $display("checks: t=%0t scan starts at block %0d, %0d blocks behind the write point %0d", $realtime,
               resume_block, behind, stop_write);
    end
  end

  resume_distance: assert property (@(posedge clk) disable iff (rst)
    (was_stop && state == STATE_SCAN) |-> behind <= BLOCK_W'(CATCHUP_SPAN));

  drained_queue: assert property (@(posedge clk) disable iff (rst)
    (~sd_valid && s1_valid == 2'b00 && retire_seq == seq_next && retire_empty) |-> q_count == 6'd0);

endmodule

bind trg_search trg_search_checks u_checks (
  .clk(clk),
  .rst(rst),
  .state(state),
  .scan_entry(scan_entry),
  .blk_next(blk_next),
  .sd_valid(sd_valid),
  .s1_valid(s1_valid),
  .q_count(q_count),
  .retire_seq(retire_seq),
  .seq_next(seq_next),
  .retire_empty(retire_empty)
);
