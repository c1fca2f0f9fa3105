// Candidate queue

module trg_queue
  import trg_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  input  logic [1:0]              ins_valid,
  input  qcand_t [1:0]            ins_cand,

  output logic [QUEUE_HEADS-1:0]   head_valid,
  output qcand_t [QUEUE_HEADS-1:0] head_cand,
  input  logic [QUEUE_HEADS-1:0]   remove,

  output logic [5:0]              q_count
);

  // Only the heads close the loop with the arbiter. The body shifts one cycle
  // late, by the removals of the cycle before (lag), so its wide shift is
  // selected from a register. Queue entry k (k >= HEADS) sits in body slot
  // k + lag. At most three entries leave in a cycle.
  localparam int HEADS = QUEUE_HEADS;
  localparam int SLOTS = QUEUE_DEPTH + 3;

  qcand_t [HEADS-1:0]     head;
  qcand_t [SLOTS-1:HEADS] body;
  logic  [1:0]       lag;
  logic  [5:0]       count;

  // count the removals and insertions
  logic [2:0] removed;
  logic [1:0] inserted;
  logic [3:0] heads_valid;
  logic [3:0] survivors;
  logic [5:0] body_count;

  always_comb begin
    removed = '0;
    for (int i = 0; i < HEADS; i++) begin
      removed = removed + {2'd0, remove[i]};
    end
  end

  assign inserted = {1'b0, ins_valid[0]} + {1'b0, ins_valid[1]};
  assign heads_valid = (count >= 6'(HEADS)) ? 4'(HEADS) : count[3:0];
  assign survivors = heads_valid - {1'b0, removed};
  assign body_count = (count > 6'(HEADS)) ? count - 6'(HEADS) : 6'd0;

  // read the three oldest body entries
  qcand_t [2:0] body_front;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      body_front[k] = body[HEADS+k];
      for (int s = 1; s < 4; s++) begin
        if (lag == 2'(s)) begin
          body_front[k] = body[HEADS+k+s];
        end
      end
    end
  end

  // compact the heads and refill them from the body, then the inserts
  qcand_t [HEADS-1:0] kept;
  qcand_t [HEADS-1:0] head_next;

  always_comb begin
    int n;
    kept = head;
    n = 0;
    for (int j = 0; j < HEADS; j++) begin
      if (!remove[j]) begin
        for (int i = 0; i < HEADS; i++) begin
          if (n == i) begin
            kept[i] = head[j];
          end
        end
        n = n + 1;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < HEADS; i++) begin
      logic [3:0] from_body;
      logic       from_insert;
      from_body = 4'(i) - survivors;
      from_insert = from_body[0] ^ ((body_count > 6'd3) | body_count[0]);
      if (4'(i) < survivors) begin
        head_next[i] = kept[i];
      end else if ({2'd0, from_body} < body_count) begin
        head_next[i] = body_front[0];
        for (int k = 1; k < 3; k++) begin
          if (from_body == 4'(k)) begin
            head_next[i] = body_front[k];
          end
        end
      end else begin
        head_next[i] = ins_cand[from_insert];
      end
    end
  end

  always_ff @(posedge clk) begin
    head <= head_next;
  end

  // shift the body by the last lag and append behind the last entry
  always_ff @(posedge clk) begin
    for (int i = HEADS; i < SLOTS; i++) begin
      if (ins_valid[0] && 6'(i) == count) begin
        body[i] <= ins_cand[0];
      end else if (ins_valid[1] && 6'(i) == count + 6'd1) begin
        body[i] <= ins_cand[1];
      end else begin
        body[i] <= body[i];
        for (int s = 1; s < 4; s++) begin
          if (lag == 2'(s) && i + s < SLOTS) begin
            body[i] <= body[i+s];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      lag <= '0;
    end else begin
      count <= count - {3'd0, removed} + {4'd0, inserted};
      lag <= removed[1:0];
    end
  end

  // show the oldest entries
  always_comb begin
    for (int i = 0; i < HEADS; i++) begin
      head_valid[i] = count > 6'(i);
    end
  end

  assign head_cand = head;
  assign q_count = count;

endmodule
