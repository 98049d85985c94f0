module cfg_regs #(
  parameter int NUM_VC = 8
) (
  input  logic                    clk_fab,
  input  logic                    fab_reg_rst_n,
  input  logic                    fab_reg_rst,

  input  logic                    cfg_read_take,
  input  logic                    cfg_req_valid,
  input  logic                    cfg_req_write,
  input  logic [7:0]              cfg_req_addr,
  // no register has bits above 15
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]             cfg_req_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                    fab_in_cfg_ready,
  output logic                    cfg_rsp_valid,
  output logic [31:0]             cfg_rsp_data,

  input  logic                    dropped_word,
  input  logic                    ack_error,
  input  logic                    nak_error,

  input  logic [15:0]             fab_nak_replays,
  input  logic [15:0]             fab_timer_replays,
  input  logic [15:0]             fab_data_flits,
  input  logic [15:0]             fab_credit_errors,
  input  logic                    fab_link_down,
  input  logic                    fab_replaying,
  input  logic                    fab_rate_half_active,
  input  logic                    fab_switching,

  output logic [NUM_VC-1:0][11:0] cfg_credit_limit,
  output logic [15:0]             cfg_replay_timeout,
  output logic [3:0]              cfg_replay_limit,
  output logic                    cfg_rate_half
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_REPLAY_TIMEOUT = 8'h02;
  localparam logic [7:0] ADDR_REPLAY_LIMIT = 8'h03;
  localparam logic [7:0] ADDR_STATUS = 8'h04;
  localparam logic [7:0] ADDR_CREDIT_LIMIT = 8'h10;
  localparam logic [7:0] ADDR_DROPPED_WORDS = 8'h20;
  localparam logic [7:0] ADDR_ACK_ERRORS = 8'h21;
  localparam logic [7:0] ADDR_NAK_ERRORS = 8'h22;
  localparam logic [7:0] ADDR_NAK_REPLAYS = 8'h23;
  localparam logic [7:0] ADDR_TIMER_REPLAYS = 8'h24;
  localparam logic [7:0] ADDR_DATA_FLITS = 8'h25;
  localparam logic [7:0] ADDR_CREDIT_ERRORS = 8'h26;

  logic        write;
  logic [15:0] replay_timeout;
  logic [3:0]  replay_limit;
  logic [15:0] dropped_words;
  logic [15:0] ack_errors;
  logic [15:0] nak_errors;

  assign write = cfg_req_valid && cfg_req_write;

  // writable registers
  always_ff @(posedge clk_fab) begin
    if (fab_reg_rst) begin
      cfg_rate_half <= 1'b0;
      replay_timeout <= 16'd1024;
      replay_limit <= 4'd4;
    end else if (write) begin
      if (cfg_req_addr == ADDR_CONTROL) begin
        cfg_rate_half <= cfg_req_data[0];
      end
      if (cfg_req_addr == ADDR_REPLAY_TIMEOUT) begin
        replay_timeout <= cfg_req_data[15:0];
      end
      if (cfg_req_addr == ADDR_REPLAY_LIMIT) begin
        replay_limit <= cfg_req_data[3:0];
      end
    end
  end

  always_ff @(posedge clk_fab) begin
    for (int v = 0; v < NUM_VC; v++) begin
      if (fab_reg_rst) begin
        cfg_credit_limit[v] <= 12'd2048;
      end else if (write && cfg_req_addr == ADDR_CREDIT_LIMIT + 8'(v)) begin
        cfg_credit_limit[v] <= cfg_req_data[11:0];
      end
    end
  end

  // values below the floor act as the floor
  assign cfg_replay_timeout = (replay_timeout < 16'd16) ? 16'd16 : replay_timeout;
  assign cfg_replay_limit = (replay_limit == 4'd0) ? 4'd1 : replay_limit;

  // CK_FAB counters
  always_ff @(posedge clk_fab) begin
    if (fab_reg_rst) begin
      dropped_words <= '0;
      ack_errors <= '0;
      nak_errors <= '0;
    end else begin
      dropped_words <= dropped_words + 16'(dropped_word);
      ack_errors <= ack_errors + 16'(ack_error);
      nak_errors <= nak_errors + 16'(nak_error);
    end
  end

  // read
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (cfg_req_addr)
      ADDR_ID: read_value = 32'h4C54_0000 + 32'(NUM_VC);
      ADDR_CONTROL: read_value = {31'd0, cfg_rate_half};
      ADDR_REPLAY_TIMEOUT: read_value = {16'd0, replay_timeout};
      ADDR_REPLAY_LIMIT: read_value = {28'd0, replay_limit};
      ADDR_STATUS: read_value = {28'd0, fab_replaying, fab_switching, fab_rate_half_active, fab_link_down};
      ADDR_DROPPED_WORDS: read_value = {16'd0, dropped_words};
      ADDR_ACK_ERRORS: read_value = {16'd0, ack_errors};
      ADDR_NAK_ERRORS: read_value = {16'd0, nak_errors};
      ADDR_NAK_REPLAYS: read_value = {16'd0, fab_nak_replays};
      ADDR_TIMER_REPLAYS: read_value = {16'd0, fab_timer_replays};
      ADDR_DATA_FLITS: read_value = {16'd0, fab_data_flits};
      ADDR_CREDIT_ERRORS: read_value = {16'd0, fab_credit_errors};
      default: begin
        for (int v = 0; v < NUM_VC; v++) begin
          if (cfg_req_addr == ADDR_CREDIT_LIMIT + 8'(v)) begin
            read_value = {20'd0, cfg_credit_limit[v]};
          end
        end
      end
    endcase
  end

  logic        read_pending;
  logic [31:0] read_data;

  always_ff @(posedge clk_fab) begin
    if (fab_reg_rst) begin
      read_pending <= 1'b0;
      read_data <= '0;
    end else begin
      read_pending <= cfg_req_valid && !cfg_req_write;
      read_data <= (cfg_req_valid && !cfg_req_write) ? read_value : '0;
    end
  end

  // response and request handshake
  always_ff @(posedge clk_fab or negedge fab_reg_rst_n) begin
    if (!fab_reg_rst_n) begin
      cfg_rsp_valid <= 1'b0;
      fab_in_cfg_ready <= 1'b0;
    end else begin
      cfg_rsp_valid <= read_pending;
      fab_in_cfg_ready <= !cfg_read_take && !(cfg_req_valid && !cfg_req_write);
    end
  end

  always_ff @(posedge clk_fab) begin
    if (fab_reg_rst) begin
      cfg_rsp_data <= '0;
    end else begin
      cfg_rsp_data <= read_data;
    end
  end

endmodule
