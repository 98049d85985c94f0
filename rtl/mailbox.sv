module mailbox #(
  parameter int NUM_VC = 8
) (
  input  logic                    clk_fab,
  input  logic                    fab_link_rst,
  input  logic [NUM_VC-1:0][11:0] cfg_credit_limit,
  input  logic [15:0]             cfg_replay_timeout,
  input  logic [3:0]              cfg_replay_limit,
  input  logic                    cfg_rate_half,
  input  logic [NUM_VC-1:0][15:0] st_credit_return,
  input  logic [11:0]             st_rev_ack,
  input  logic [7:0]              st_rev_nak_count,
  input  logic [11:0]             st_rev_nak_seq,
  input  logic [NUM_VC-1:0][15:0] st_rev_credit,
  output logic [15:0]             fab_nak_replays,
  output logic [15:0]             fab_timer_replays,
  output logic [15:0]             fab_data_flits,
  output logic [15:0]             fab_credit_errors,
  output logic                    fab_link_down,
  output logic                    fab_replaying,
  output logic                    fab_rate_half_active,
  output logic                    fab_switching,

  input  logic                    clk_tx,
  input  logic                    tx_link_rst,
  output logic                    tx_cfg_update,
  output logic [NUM_VC-1:0][11:0] credit_limit,
  output logic [NUM_VC-1:0][15:0] credit_return,
  output logic [11:0]             rev_ack,
  output logic [7:0]              rev_nak_count,
  output logic [11:0]             rev_nak_seq,
  output logic [NUM_VC-1:0][15:0] rev_credit,
  output logic [15:0]             replay_timeout,
  output logic [3:0]              replay_limit,
  output logic                    tx_rate_half,
  input  logic [15:0]             cnt_nak_replays,
  input  logic [15:0]             cnt_timer_replays,
  input  logic [15:0]             cnt_data_flits,
  input  logic [15:0]             cnt_credit_errors,
  input  logic                    link_down,
  input  logic                    replaying,
  input  logic                    rate_half_active,
  input  logic                    switching
);

  localparam int FORWARD_WIDTH = NUM_VC * 44 + 53;
  localparam int RETURN_WIDTH = 68;

  // forward record layout
  logic [FORWARD_WIDTH-1:0] forward_live;
  logic [FORWARD_WIDTH-1:0] forward_reset;
  logic [FORWARD_WIDTH-1:0] forward_held;
  logic [FORWARD_WIDTH-1:0] forward_tx;

  assign forward_live = {cfg_credit_limit, st_credit_return, st_rev_credit, st_rev_ack, st_rev_nak_count,
                         st_rev_nak_seq, cfg_replay_timeout, cfg_replay_limit, cfg_rate_half};
  assign forward_reset = {{NUM_VC{12'd2048}}, {(NUM_VC*32){1'b0}}, 12'd4095, 8'd0,
                          12'd0, 16'd1024, 4'd4, 1'b0};
  assign {credit_limit, credit_return, rev_credit, rev_ack, rev_nak_count,
          rev_nak_seq, replay_timeout, replay_limit, tx_rate_half} = forward_tx;

  // forward handshake
  logic forward_request;
  logic forward_request_tx;
  logic forward_acknowledge;
  logic forward_acknowledge_fab;

  always_ff @(posedge clk_fab) begin
    if (fab_link_rst) begin
      forward_request <= 1'b0;
    end else if (forward_acknowledge_fab == forward_request) begin
      forward_request <= !forward_request;
    end
  end

  always_ff @(posedge clk_fab) begin
    if (forward_acknowledge_fab == forward_request) begin
      forward_held <= forward_live;
    end
  end

  sync_bit u_forward_request_sync (.clk(clk_tx), .d(forward_request), .q(forward_request_tx));
  sync_bit u_forward_acknowledge_sync (.clk(clk_fab), .d(forward_acknowledge), .q(forward_acknowledge_fab));

  always_ff @(posedge clk_tx) begin
    if (tx_link_rst) begin
      forward_acknowledge <= 1'b0;
      forward_tx <= forward_reset;
      tx_cfg_update <= 1'b0;
    end else begin
      forward_acknowledge <= forward_request_tx;
      tx_cfg_update <= forward_request_tx != forward_acknowledge;
      if (forward_request_tx != forward_acknowledge) begin
        forward_tx <= forward_held;
      end
    end
  end

  // return record layout
  logic [RETURN_WIDTH-1:0] return_live;
  logic [RETURN_WIDTH-1:0] return_held;
  logic [RETURN_WIDTH-1:0] return_fab;

  assign return_live = {cnt_nak_replays, cnt_timer_replays, cnt_data_flits, cnt_credit_errors,
                        link_down, replaying, rate_half_active, switching};
  assign {fab_nak_replays, fab_timer_replays, fab_data_flits, fab_credit_errors,
          fab_link_down, fab_replaying, fab_rate_half_active, fab_switching} = return_fab;

  // return handshake
  logic return_request;
  logic return_request_fab;
  logic return_acknowledge;
  logic return_acknowledge_tx;

  always_ff @(posedge clk_tx) begin
    if (tx_link_rst) begin
      return_request <= 1'b0;
      return_held <= '0;
    end else if (return_acknowledge_tx == return_request) begin
      return_request <= !return_request;
      return_held <= return_live;
    end
  end

  sync_bit u_return_request_sync (.clk(clk_fab), .d(return_request), .q(return_request_fab));
  sync_bit u_return_acknowledge_sync (.clk(clk_tx), .d(return_acknowledge), .q(return_acknowledge_tx));

  always_ff @(posedge clk_fab) begin
    if (fab_link_rst) begin
      return_acknowledge <= 1'b0;
      return_fab <= '0;
    end else begin
      return_acknowledge <= return_request_fab;
      if (return_request_fab != return_acknowledge) begin
        return_fab <= return_held;
      end
    end
  end

endmodule
