// Drava-TRG trigger edge finder

module drava_trg
  import trg_pkg::*;
#(
  parameter int NUM_ENGINES = 2
) (
  // core clock and samples
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic smp_valid,
  input  logic [127:0] smp_data,

  // time-stamp port
  output logic ts_valid0,
  output logic [63:0] ts_event0,
  output logic ts_valid1,
  output logic [63:0] ts_event1,
  output logic ts_origin,

  // AHB-Lite slave
  input  logic hclk,
  input  logic rst_ahb_n,
  input  logic ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic ahb_hreadyout,
  output logic ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // scan
  input  logic scan_clk,
  input  logic scan_en,
  input  logic scan_mode,
  // the chains are stitched in the layout, so scan_in has no reader here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  // clocks and resets
  logic core_clock;
  logic ahb_clock;
  logic rst_core;
  logic rst_ahb;
  logic core_reset_ahb;

  // ingest to ring, xmem and search
  logic wr_valid;
  logic [2:0] wr_bank;
  logic [7:0] wr_addr;
  logic [127:0] wr_data;
  logic [43:0] word_count;
  logic excl_valid;
  logic [1:0] excl_pair;
  logic blk_valid;
  logic [31:0] blk_extrema;
  logic [BLOCK_W-1:0] blk_next;
  logic blk_ending;
  logic ent_pending;
  logic ent_held;
  logic [BLOCK_W-2:0] ent_entry;
  logic [63:0] ent_data;
  logic xw_valid;
  logic xw_macro;
  logic [7:0] xw_addr;
  logic [63:0] xw_data;
  logic origin;

  // search, xmem and queue
  logic xr_valid;
  logic xr_macro;
  logic [7:0] xr_addr;
  logic [63:0] xr_data;
  logic [5:0] q_count;
  logic [1:0] ins_valid;
  qcand_t [1:0] ins_cand;
  logic [QUEUE_HEADS-1:0] head_valid;
  qcand_t [QUEUE_HEADS-1:0] head_cand;
  logic [QUEUE_HEADS-1:0] remove;

  // grants, crossbar and engines
  logic [NUM_ENGINES-1:0] gnt_valid;
  qcand_t [NUM_ENGINES-1:0] gnt_cand;
  logic [NUM_ENGINES-1:0] xb_valid;
  cand_t [NUM_ENGINES-1:0] xb_cand;
  logic [NUM_ENGINES-1:0] xb_lost;
  logic [NUM_ENGINES-1:0][127:0] xb_word0;
  logic [NUM_ENGINES-1:0][127:0] xb_word1;
  logic [NUM_ENGINES-1:0] engine_clock;
  logic [NUM_ENGINES-1:0] engine_busy;
  logic [NUM_ENGINES-1:0] res_valid;
  result_t [NUM_ENGINES-1:0] res;

  // retirement and status
  // ENABLE is read inside the search alone
  /* verilator lint_off UNUSEDSIGNAL */
  cfg_t cfg;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [SEQ_W-1:0] retire_seq;
  logic [SEQ_W-1:0] retire_credit;
  logic retire_empty;
  logic event0;
  logic event1;
  logic loss_ret0;
  logic loss_ret1;
  logic loss_queue;

  // bus side
  logic access_valid;
  logic access_write;
  logic [11:0] access_addr;
  logic access_error;
  logic [31:0] access_rdata;
  logic busy;
  logic commit;
  cfg_t shadow;
  logic cfg_load;
  cfg_t cfg_bundle;
  logic [31:0] event_count;
  logic [31:0] loss_count;

  // Select the shift clock at each domain root
  trg_clock_mux u_clock_mux_core (
    .clk(clk_core),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .clk_out(core_clock)
  );

  trg_clock_mux u_clock_mux_ahb (
    .clk(hclk),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .clk_out(ahb_clock)
  );

  // Synchronize each reset in its own domain
  trg_reset_sync u_reset_sync_core (
    .clk(core_clock),
    .rst_n(rst_core_n),
    .scan_mode(scan_mode),
    .rst(rst_core)
  );

  trg_reset_sync u_reset_sync_ahb (
    .clk(ahb_clock),
    .rst_n(rst_ahb_n),
    .scan_mode(scan_mode),
    .rst(rst_ahb)
  );

  // Take the core reset into hclk as well
  trg_reset_sync u_reset_sync_core_ahb (
    .clk(ahb_clock),
    .rst_n(rst_core_n),
    .scan_mode(scan_mode),
    .rst(core_reset_ahb)
  );

  // Front end
  trg_ingest u_ingest (
    .clk(core_clock),
    .rst(rst_core),
    .smp_valid(smp_valid),
    .smp_data(smp_data),
    .wr_valid(wr_valid),
    .wr_bank(wr_bank),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .word_count(word_count),
    .excl_valid(excl_valid),
    .excl_pair(excl_pair),
    .blk_valid(blk_valid),
    .blk_extrema(blk_extrema),
    .blk_next(blk_next),
    .blk_ending(blk_ending),
    .xr_valid(xr_valid),
    .xr_macro(xr_macro),
    .ent_pending(ent_pending),
    .ent_held(ent_held),
    .ent_entry(ent_entry),
    .ent_data(ent_data),
    .xw_valid(xw_valid),
    .xw_macro(xw_macro),
    .xw_addr(xw_addr),
    .xw_data(xw_data),
    .origin(origin)
  );

  trg_ring #(
    .NUM_ENGINES(NUM_ENGINES)
  ) u_ring (
    .clk(core_clock),
    .rst(rst_core),
    .wr_valid(wr_valid),
    .wr_bank(wr_bank),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .word_count(word_count),
    .gnt_valid(gnt_valid),
    .gnt_cand(gnt_cand),
    .xb_valid(xb_valid),
    .xb_cand(xb_cand),
    .xb_lost(xb_lost),
    .xb_word0(xb_word0),
    .xb_word1(xb_word1)
  );

  trg_xmem u_xmem (
    .clk(core_clock),
    .xw_valid(xw_valid),
    .xw_macro(xw_macro),
    .xw_addr(xw_addr),
    .xw_data(xw_data),
    .xr_valid(xr_valid),
    .xr_macro(xr_macro),
    .xr_addr(xr_addr),
    .xr_data(xr_data)
  );

  trg_search u_search (
    .clk(core_clock),
    .rst(rst_core),
    .cfg_load(cfg_load),
    .cfg_bundle(cfg_bundle),
    .cfg(cfg),
    .blk_valid(blk_valid),
    .blk_extrema(blk_extrema),
    .blk_next(blk_next),
    .blk_ending(blk_ending),
    .ent_pending(ent_pending),
    .ent_held(ent_held),
    .ent_entry(ent_entry),
    .ent_data(ent_data),
    .xr_valid(xr_valid),
    .xr_macro(xr_macro),
    .xr_addr(xr_addr),
    .xr_data(xr_data),
    .q_count(q_count),
    .ins_valid(ins_valid),
    .ins_cand(ins_cand),
    .retire_seq(retire_seq),
    .retire_empty(retire_empty),
    .loss_queue(loss_queue)
  );

  trg_queue u_queue (
    .clk(core_clock),
    .rst(rst_core),
    .ins_valid(ins_valid),
    .ins_cand(ins_cand),
    .head_valid(head_valid),
    .head_cand(head_cand),
    .remove(remove),
    .q_count(q_count)
  );

  trg_arbiter #(
    .NUM_ENGINES(NUM_ENGINES)
  ) u_arbiter (
    .clk(core_clock),
    .rst(rst_core),
    .head_valid(head_valid),
    .head_cand(head_cand),
    .remove(remove),
    .excl_valid(excl_valid),
    .excl_pair(excl_pair),
    .retire_credit(retire_credit),
    .gnt_valid(gnt_valid),
    .gnt_cand(gnt_cand)
  );

  // Gate each engine while it has no work
  for (genvar engine = 0; engine < NUM_ENGINES; engine++) begin : g_engine
    trg_clock_gate u_clock_gate (
      .clk(core_clock),
      .enable(xb_valid[engine] | engine_busy[engine]),
      .test_enable(scan_en),
      .gated_clk(engine_clock[engine])
    );

    trg_engine u_engine (
      .clk(engine_clock[engine]),
      .rst(rst_core),
      .cfg_rise_en(cfg.rise_en),
      .cfg_fall_en(cfg.fall_en),
      .cfg_level(cfg.level),
      .cfg_hyst(cfg.hyst),
      .xb_valid(xb_valid[engine]),
      .xb_cand(xb_cand[engine]),
      .xb_lost(xb_lost[engine]),
      .xb_word0(xb_word0[engine]),
      .xb_word1(xb_word1[engine]),
      .res_valid(res_valid[engine]),
      .res(res[engine]),
      .busy(engine_busy[engine])
    );
  end

  // Back end
  trg_retire #(
    .NUM_ENGINES(NUM_ENGINES)
  ) u_retire (
    .clk(core_clock),
    .rst(rst_core),
    .scan_en(scan_en),
    .cfg_rise_en(cfg.rise_en),
    .cfg_fall_en(cfg.fall_en),
    .cfg_level(cfg.level),
    .cfg_hyst(cfg.hyst),
    .cfg_holdoff(cfg.holdoff),
    .res_valid(res_valid),
    .res(res),
    .origin(origin),
    .retire_seq(retire_seq),
    .retire_credit(retire_credit),
    .retire_empty(retire_empty),
    .event0(event0),
    .event1(event1),
    .loss_ret0(loss_ret0),
    .loss_ret1(loss_ret1),
    .ts_valid0(ts_valid0),
    .ts_event0(ts_event0),
    .ts_valid1(ts_valid1),
    .ts_event1(ts_event1),
    .ts_origin(ts_origin)
  );

  // Bus slave and registers
  trg_ahb u_ahb (
    .hclk(ahb_clock),
    .rst_ahb(rst_ahb),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_error(access_error),
    .access_rdata(access_rdata)
  );

  trg_regs u_regs (
    .hclk(ahb_clock),
    .rst_ahb(rst_ahb),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(ahb_hwdata),
    .access_error(access_error),
    .access_rdata(access_rdata),
    .core_ready(~core_reset_ahb),
    .busy(busy),
    .event_count(event_count),
    .loss_count(loss_count),
    .shadow(shadow),
    .commit(commit)
  );

  // Cross between the domains
  trg_cfg_sync u_cfg_sync (
    .hclk(ahb_clock),
    .rst_ahb(rst_ahb),
    .core_reset_ahb(core_reset_ahb),
    .commit(commit),
    .shadow(shadow),
    .busy(busy),
    .clk_core(core_clock),
    .rst_core(rst_core),
    .cfg_load(cfg_load),
    .cfg_bundle(cfg_bundle)
  );

  trg_status_sync u_status_sync (
    .clk_core(core_clock),
    .rst_core(rst_core),
    .event0(event0),
    .event1(event1),
    .loss_ret0(loss_ret0),
    .loss_ret1(loss_ret1),
    .loss_queue(loss_queue),
    .hclk(ahb_clock),
    .rst_ahb(rst_ahb),
    .core_reset_ahb(core_reset_ahb),
    .event_count(event_count),
    .loss_count(loss_count)
  );

  assign scan_out = '0;

endmodule
