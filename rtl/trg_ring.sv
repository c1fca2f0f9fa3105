// Raw sample ring and read crossbar

module trg_ring
  import trg_pkg::*;
#(
  parameter int NUM_ENGINES = 2
) (
  input  logic                           clk,
  input  logic                           rst,

  input  logic                           wr_valid,
  input  logic [2:0]                     wr_bank,
  input  logic [7:0]                     wr_addr,
  input  logic [127:0]                   wr_data,
  input  logic [43:0]                    word_count,

  input  logic [NUM_ENGINES-1:0]         gnt_valid,
  input  qcand_t [NUM_ENGINES-1:0]       gnt_cand,

  output logic [NUM_ENGINES-1:0]         xb_valid,
  output cand_t [NUM_ENGINES-1:0]        xb_cand,
  output logic [NUM_ENGINES-1:0]         xb_lost,
  output logic [NUM_ENGINES-1:0][127:0]  xb_word0,
  output logic [NUM_ENGINES-1:0][127:0]  xb_word1
);

  // measure each grant against the write point
  logic [BLOCK_W-1:0]                   write_block;
  logic [NUM_ENGINES-1:0][QBLOCK_W-1:0] age;

  assign write_block = word_count[43:1];

  always_comb begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      age[e] = write_block[QBLOCK_W-1:0] - gnt_cand[e].block;
    end
  end

  // route each grant to its pair
  logic [3:0]       read_pair;
  logic [3:0][7:0]  read_addr;

  always_comb begin
    read_pair = '0;
    read_addr = '0;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      for (int p = 0; p < 4; p++) begin
        if (gnt_valid[e] && gnt_cand[e].block[1:0] == 2'(p)) begin
          read_pair[p] = 1'b1;
          read_addr[p] = gnt_cand[e].block[9:2];
        end
      end
    end
  end

  // delay each write by one stage
  // The extra stage puts the write of a word in the cycle after the grant
  // decision that sees it in the input register, so the arbiter excludes
  // its pair only when it is valid.
  logic         stage_valid;
  logic [2:0]   stage_bank;
  logic [7:0]   stage_addr;
  logic [127:0] stage_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_bank <= wr_bank;
    stage_addr <= wr_addr;
    stage_data <= wr_data;
  end

  // register pair addresses, write data and enables
  logic [3:0][127:0] pair_wdata;
  logic [3:0][7:0]   pair_addr;
  logic [7:0]        bank_ce;
  logic [7:0]        bank_we;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      pair_wdata[p] <= stage_data;
      if (stage_valid && stage_bank[2:1] == 2'(p)) begin
        pair_addr[p] <= stage_addr;
      end else begin
        pair_addr[p] <= read_addr[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_ce <= '0;
      bank_we <= '0;
    end else begin
      for (int b = 0; b < 8; b++) begin
        bank_we[b] <= stage_valid & (stage_bank == 3'(b));
        bank_ce[b] <= (stage_valid & (stage_bank == 3'(b))) | read_pair[b/2];
      end
    end
  end

  // connect the banks
  logic [7:0][127:0] bank_rdata;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    trg_sram_256x128 u_sram (
      .clk   (clk),
      .ce    (bank_ce[b]),
      .we    (bank_we[b]),
      .addr  (pair_addr[b/2]),
      .wdata (pair_wdata[b/2]),
      .rdata (bank_rdata[b])
    );
  end

  // carry each read beside the banks
  logic [NUM_ENGINES-1:0]               address_valid;
  qcand_t [NUM_ENGINES-1:0]             address_cand;
  logic [NUM_ENGINES-1:0][QBLOCK_W-1:0] address_age;
  logic [BLOCK_W-1:0]                   address_block;
  logic                                 address_odd;
  logic [NUM_ENGINES-1:0]               data_valid;
  cand_t [NUM_ENGINES-1:0]              data_cand;
  logic [NUM_ENGINES-1:0]               data_lost;

  always_ff @(posedge clk) begin
    if (rst) begin
      address_valid <= '0;
      data_valid <= '0;
    end else begin
      address_valid <= gnt_valid;
      data_valid <= address_valid;
    end
  end

  always_ff @(posedge clk) begin
    address_cand <= gnt_cand;
    address_age <= age;
    address_block <= write_block;
    address_odd <= word_count[0];
  end

  // rebuild the full block number and mark overwritten blocks
  // A block counts as lost once the word 2,048 after its first is ahead of the
  // input register's word at the grant. Every such word is written before the
  // read, except the one in the write stage, whose write meets the read at one
  // edge and would leave the old data readable. Its pair was excluded by the
  // arbiter, so that case never reaches this test.
  always_ff @(posedge clk) begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      data_cand[e].block <= address_block - BLOCK_W'(address_age[e]);
      data_cand[e].seq <= address_cand[e].seq;
      data_cand[e].prev_sample <= address_cand[e].prev_sample;
      data_cand[e].hint_valid <= address_cand[e].hint_valid;
      data_cand[e].hint_fall <= address_cand[e].hint_fall;
      data_cand[e].after_loss <= address_cand[e].after_loss;
      data_cand[e].start <= address_cand[e].start;
      data_cand[e].catchup <= address_cand[e].catchup;
      data_lost[e] <= {address_age[e], address_odd} > (QBLOCK_W+1)'(2048);
    end
  end

  // select each engine's pair
  always_comb begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      logic [1:0] p;
      p = data_cand[e].block[1:0];
      xb_word0[e] = bank_rdata[{p, 1'b0}];
      xb_word1[e] = bank_rdata[{p, 1'b1}];
    end
  end

  assign xb_valid = data_valid;
  assign xb_cand = data_cand;
  assign xb_lost = data_lost;

endmodule
