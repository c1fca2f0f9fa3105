// Drava-TRG shared types

package trg_pkg;

  // sizes
  localparam int SEQ_W = 6;
  localparam int BLOCK_W = 43;
  localparam int ROB_DEPTH = 16;
  localparam int QUEUE_DEPTH = 32;
  localparam int HOLDOFF_W = 24;
  localparam int CATCHUP_SPAN = 960;

  // configuration bundle
  typedef struct packed {
    logic enable;
    logic rise_en;
    logic fall_en;
    logic [7:0] level;
    logic [7:0] hyst;
    logic [HOLDOFF_W-1:0] holdoff;
  } cfg_t;

  localparam int CFG_W = $bits(cfg_t);

  // candidate queue entry
  typedef struct packed {
    logic [BLOCK_W-1:0] block;
    logic [SEQ_W-1:0] seq;
    logic [7:0] prev_sample;
    logic hint_valid;
    logic hint_fall;
    logic after_loss;
    logic start;
    logic catchup;
  } cand_t;

  // engine result
  typedef struct packed {
    cand_t cand;
    logic lost;
    logic [32:0][7:0] samples;
    logic [31:0] rise_fire_disarmed;
    logic [31:0] rise_fire_armed;
    logic [31:0] fall_fire_disarmed;
    logic [31:0] fall_fire_armed;
    logic rise_exit_disarmed;
    logic rise_exit_armed;
    logic fall_exit_disarmed;
    logic fall_exit_armed;
  } result_t;

  // queue entry of the front, block number cut to its low bits
  localparam int QBLOCK_W = 16;
  localparam int QUEUE_HEADS = 4;

  typedef struct packed {
    logic [QBLOCK_W-1:0] block;
    logic [SEQ_W-1:0] seq;
    logic [7:0] prev_sample;
    logic hint_valid;
    logic hint_fall;
    logic after_loss;
    logic start;
    logic catchup;
  } qcand_t;

endpackage
