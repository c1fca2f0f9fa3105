// Search and extrema memory group

module search_xmem_group
  import trg_pkg::*;
(
  input  logic                 search__clk,
  input  logic                 search__rst,
  input  logic                 search__cfg_load,
  input  cfg_t                 search__cfg_bundle,
  output cfg_t                 search__cfg,
  input  logic                 search__blk_valid,
  input  logic [31:0]          search__blk_extrema,
  input  logic [BLOCK_W-1:0]   search__blk_next,
  input  logic                 search__blk_ending,
  input  logic                 search__ent_pending,
  input  logic                 search__ent_held,
  input  logic [BLOCK_W-2:0]   search__ent_entry,
  input  logic [63:0]          search__ent_data,
  output logic                 search__xr_valid,
  output logic                 search__xr_macro,
  input  logic [5:0]           search__q_count,
  output logic [1:0]           search__ins_valid,
  output qcand_t [1:0]         search__ins_cand,
  input  logic [SEQ_W-1:0]     search__retire_seq,
  input  logic                 search__retire_empty,
  output logic                 search__loss_queue,
  input  logic                 xmem__xw_valid,
  input  logic                 xmem__xw_macro,
  input  logic [7:0]           xmem__xw_addr,
  input  logic [63:0]          xmem__xw_data
);

  logic [7:0]  xr_addr;
  logic [63:0] xr_data;

  trg_search u_search (
    .clk(search__clk),
    .rst(search__rst),
    .cfg_load(search__cfg_load),
    .cfg_bundle(search__cfg_bundle),
    .cfg(search__cfg),
    .blk_valid(search__blk_valid),
    .blk_extrema(search__blk_extrema),
    .blk_next(search__blk_next),
    .blk_ending(search__blk_ending),
    .ent_pending(search__ent_pending),
    .ent_held(search__ent_held),
    .ent_entry(search__ent_entry),
    .ent_data(search__ent_data),
    .xr_valid(search__xr_valid),
    .xr_macro(search__xr_macro),
    .xr_addr(xr_addr),
    .xr_data(xr_data),
    .q_count(search__q_count),
    .ins_valid(search__ins_valid),
    .ins_cand(search__ins_cand),
    .retire_seq(search__retire_seq),
    .retire_empty(search__retire_empty),
    .loss_queue(search__loss_queue)
  );

  trg_xmem u_xmem (
    .clk(search__clk),
    .xw_valid(xmem__xw_valid),
    .xw_macro(xmem__xw_macro),
    .xw_addr(xmem__xw_addr),
    .xw_data(xmem__xw_data),
    .xr_valid(search__xr_valid),
    .xr_macro(search__xr_macro),
    .xr_addr(xr_addr),
    .xr_data(xr_data)
  );

endmodule
