// Register file

module trg_regs
  import trg_pkg::cfg_t;
(
  input  logic hclk,
  input  logic rst_ahb,

  // slave
  input  logic access_valid,
  input  logic access_write,
  input  logic [11:0] access_addr,
  // no register has bits above 23
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] access_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic access_error,
  output logic [31:0] access_rdata,

  // crossings
  input  logic core_ready,
  input  logic busy,
  input  logic [31:0] event_count,
  input  logic [31:0] loss_count,
  output cfg_t shadow,
  output logic commit
);

  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_LEVEL = 12'h004;
  localparam logic [11:0] ADDR_HOLDOFF = 12'h008;
  localparam logic [11:0] ADDR_COMMIT = 12'h00C;
  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam logic [11:0] ADDR_EVENT_COUNT = 12'h014;
  localparam logic [11:0] ADDR_LOSS_COUNT = 12'h018;

  logic mapped;
  logic write;

  // Decode the address
  always_comb begin
    case (access_addr)
      ADDR_CTRL,
      ADDR_LEVEL,
      ADDR_HOLDOFF,
      ADDR_COMMIT,
      ADDR_STATUS,
      ADDR_EVENT_COUNT,
      ADDR_LOSS_COUNT: mapped = 1'b1;
      default: mapped = 1'b0;
    endcase
  end

  // Refuse a commit while one is in flight or the core is in reset
  // The decision uses no write data, since HWDATA arrives too late in the
  // cycle to reach HRESP.
  assign access_error = ~mapped | (access_write & (access_addr == ADDR_COMMIT) & (busy | ~core_ready));

  assign write = access_valid & access_write;

  // Write the shadow registers
  always_ff @(posedge hclk) begin
    if (rst_ahb) begin
      shadow.enable <= 1'b0;
      shadow.rise_en <= 1'b1;
      shadow.fall_en <= 1'b0;
    end else if (write && access_addr == ADDR_CTRL) begin
      shadow.enable <= access_wdata[0];
      shadow.rise_en <= access_wdata[1];
      shadow.fall_en <= access_wdata[2];
    end
  end

  always_ff @(posedge hclk) begin
    if (rst_ahb) begin
      shadow.level <= 8'h80;
      shadow.hyst <= 8'h04;
    end else if (write && access_addr == ADDR_LEVEL) begin
      shadow.level <= access_wdata[7:0];
      shadow.hyst <= access_wdata[15:8];
    end
  end

  always_ff @(posedge hclk) begin
    if (rst_ahb) begin
      shadow.holdoff <= '0;
    end else if (write && access_addr == ADDR_HOLDOFF) begin
      shadow.holdoff <= access_wdata[23:0];
    end
  end

  assign commit = write & (access_addr == ADDR_COMMIT) & access_wdata[0];

  // Select the read data
  // The counts read zero from the cycle CORE_READY falls, one cycle before
  // the accumulators clear.
  always_comb begin
    case (access_addr)
      ADDR_CTRL: access_rdata = {29'b0, shadow.fall_en, shadow.rise_en, shadow.enable};
      ADDR_LEVEL: access_rdata = {16'b0, shadow.hyst, shadow.level};
      ADDR_HOLDOFF: access_rdata = {8'b0, shadow.holdoff};
      ADDR_COMMIT: access_rdata = {31'b0, busy};
      ADDR_STATUS: access_rdata = {30'b0, busy, core_ready};
      ADDR_EVENT_COUNT: access_rdata = core_ready ? event_count : '0;
      ADDR_LOSS_COUNT: access_rdata = core_ready ? loss_count : '0;
      default: access_rdata = '0;
    endcase
  end

endmodule
