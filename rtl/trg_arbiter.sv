// Bank pair arbiter

module trg_arbiter
  import trg_pkg::*;
#(
  parameter int NUM_ENGINES = 2
) (
  input  logic                          clk,
  input  logic                          rst,

  input  logic [QUEUE_HEADS-1:0]        head_valid,
  input  qcand_t [QUEUE_HEADS-1:0]      head_cand,
  output logic [QUEUE_HEADS-1:0]        remove,

  input  logic                          excl_valid,
  input  logic [1:0]                    excl_pair,
  input  logic [SEQ_W-1:0]              retire_credit,

  output logic [NUM_ENGINES-1:0]        gnt_valid,
  output qcand_t [NUM_ENGINES-1:0]      gnt_cand
);

  // find the heads that may be read now
  logic [QUEUE_HEADS-1:0] request;
  logic [1:0]             pair [QUEUE_HEADS];

  always_comb begin
    for (int i = 0; i < QUEUE_HEADS; i++) begin
      logic [SEQ_W-1:0] distance;
      pair[i] = head_cand[i].block[1:0];
      distance = head_cand[i].seq - retire_credit;
      request[i] = head_valid[i] & (distance < SEQ_W'(ROB_DEPTH)) & ~(excl_valid & (pair[i] == excl_pair));
    end
  end

  // grant oldest first, one read per pair
  logic [QUEUE_HEADS-1:0] grant;

  always_comb begin
    logic [3:0] pair_taken;
    int         granted;
    pair_taken = '0;
    granted = 0;
    grant = '0;
    for (int i = 0; i < QUEUE_HEADS; i++) begin
      if (request[i] && !pair_taken[pair[i]] && granted < NUM_ENGINES) begin
        grant[i] = 1'b1;
        pair_taken[pair[i]] = 1'b1;
        granted = granted + 1;
      end
    end
  end

  assign remove = grant;

  // hand the granted heads to the engines in order
  logic [NUM_ENGINES-1:0] next_valid;
  qcand_t [NUM_ENGINES-1:0] next_cand;

  always_comb begin
    int rank;
    next_valid = '0;
    next_cand = head_cand[NUM_ENGINES-1:0];
    rank = 0;
    for (int i = 0; i < QUEUE_HEADS; i++) begin
      if (grant[i]) begin
        for (int e = 0; e < NUM_ENGINES; e++) begin
          if (rank == e) begin
            next_valid[e] = 1'b1;
            next_cand[e] = head_cand[i];
          end
        end
        rank = rank + 1;
      end
    end
  end

  // register the grants
  always_ff @(posedge clk) begin
    if (rst) begin
      gnt_valid <= '0;
    end else begin
      gnt_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    gnt_cand <= next_cand;
  end

endmodule
