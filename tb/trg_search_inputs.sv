// Search input checks

module trg_search_inputs
  import trg_pkg::*;
(
  input logic               clk,
  input logic               rst,
  input logic               blk_valid,
  input logic [BLOCK_W-1:0] blk_next,
  input logic               blk_ending
);

  // check the block count step
  // The search sets up its scan flags and arming start a cycle ahead from
  // blk_next + blk_ending. An unknown reset disables both checks, so that
  // four-state runs start clean.
  block_step: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    $past(rst) === 1'b0 |-> blk_next == $past(blk_next) + BLOCK_W'($past(blk_ending)));

  // check the block spacing
  // live_step is formed over two cycles, so the live search must never take
  // blocks in three cycles running. Ingest offers one every other cycle at most.
  block_spacing: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(blk_valid && $past(blk_valid) && $past(blk_valid, 2)));

endmodule

bind trg_search trg_search_inputs u_search_inputs (
  .clk        (clk),
  .rst        (rst),
  .blk_valid  (blk_valid),
  .blk_next   (blk_next),
  .blk_ending (blk_ending)
);
