module rate_ctrl (
  input  logic clk_tx,
  input  logic tx_link_rst,
  input  logic tx_rate_half,
  input  logic tx_flit_done,
  input  logic full_enable,
  input  logic half_enable,
  output logic tx_hold,
  output logic select_half,
  output logic rate_half_active,
  output logic switching
);

  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    CHANGE
  } state_t;

  state_t state;
  logic   target;
  logic   select;
  logic   full_seen;
  logic   half_seen;
  logic   changed;
  logic   done_before;

  // enables as seen on CK_TX
  sync_bit u_full_sync (.clk(clk_tx), .d(full_enable), .q(full_seen));
  sync_bit u_half_sync (.clk(clk_tx), .d(half_enable), .q(half_seen));

  assign changed = (half_seen == target) && (full_seen != target);

  always_ff @(posedge clk_tx) begin
    if (tx_link_rst || state != DRAIN) begin
      done_before <= 1'b0;
    end else begin
      done_before <= tx_flit_done;
    end
  end

  always_ff @(posedge clk_tx) begin
    if (tx_link_rst) begin
      state <= IDLE;
      target <= 1'b0;
      select <= 1'b0;
      tx_hold <= 1'b0;
      rate_half_active <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (tx_rate_half != rate_half_active) begin
            state <= DRAIN;
            target <= tx_rate_half;
            tx_hold <= 1'b1;
          end
        end
        // a flit that starts on the edge after the hold rose shows done for one cycle only,
        // so the boundary is taken when done is seen on two cycles in a row.
        DRAIN: begin
          if (tx_flit_done && done_before) begin
            state <= CHANGE;
            select <= target;
          end
        end
        CHANGE: begin
          if (changed) begin
            state <= IDLE;
            tx_hold <= 1'b0;
            rate_half_active <= target;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // the mux samples this on CK_TX before the register above has seen its first reset edge
  assign select_half = select && !tx_link_rst;
  assign switching = state != IDLE;

endmodule
