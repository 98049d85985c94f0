module credit_arbiter #(
  parameter int NUM_VC = 8,
  parameter int PTRW = 4
) (
  input  logic                      clk_tx,
  input  logic                      clk_fetch,
  input  logic                      rst,

  input  logic                      tx_cfg_update,
  input  logic [NUM_VC-1:0][11:0]   credit_limit,
  input  logic [NUM_VC-1:0][15:0]   credit_return,
  input  logic [NUM_VC-1:0][PTRW:0] q_wr_ptr,

  input  logic                      grant_allowed,
  output logic                      grant_valid,
  output logic [3:0]                grant_vc,

  output logic [15:0]               cnt_credit_errors
);

  // first snapshot after reset is the baseline
  logic snapshot_seen;
  logic baseline_done;

  always_ff @(posedge clk_tx) begin
    if (rst) begin
      snapshot_seen <= 1'b0;
    end else if (tx_cfg_update) begin
      snapshot_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk_fetch) begin
    if (rst) begin
      baseline_done <= 1'b0;
    end else if (snapshot_seen) begin
      baseline_done <= 1'b1;
    end
  end

  // snapshot differences
  // the clamp sums are formed two stages ahead, so the credit loop holds one adder and a multiplexer
  logic [NUM_VC-1:0][15:0] last_return;
  logic [NUM_VC-1:0][11:0] last_limit;
  logic [NUM_VC-1:0][15:0] return_gain;
  logic [NUM_VC-1:0][15:0] limit_change;
  logic [NUM_VC-1:0][11:0] limit_seen;
  logic [NUM_VC-1:0][15:0] gain_total;
  logic [NUM_VC-1:0][15:0] gain_less_four;
  logic [NUM_VC-1:0][15:0] over_offset;
  logic [NUM_VC-1:0]       gained;
  logic [NUM_VC-1:0][11:0] limit_value;

  always_ff @(posedge clk_fetch) begin
    for (int v = 0; v < NUM_VC; v++) begin
      logic [15:0] count;
      logic [15:0] last_count;
      logic [12:0] returned_low;
      logic [3:0]  returned_high;
      logic        clamped;
      // the return is clamped to 4096 when its top four bits, less the borrow of the low twelve,
      // are not zero. that test runs beside the low subtraction rather than after a full one.
      count = credit_return[v];
      last_count = last_return[v];
      returned_low = {1'b0, count[11:0]} - {1'b0, last_count[11:0]};
      returned_high = count[15:12] - last_count[15:12];
      clamped = returned_high != {3'd0, returned_low[12]};
      if (rst || !baseline_done) begin
        return_gain[v] <= '0;
        limit_change[v] <= '0;
      end else begin
        return_gain[v] <= clamped ? 16'd4096 : {4'd0, returned_low[11:0]};
        limit_change[v] <= {4'd0, credit_limit[v]} - {4'd0, last_limit[v]};
      end
      last_return[v] <= credit_return[v];
      last_limit[v] <= credit_limit[v];
      limit_seen[v] <= credit_limit[v];
    end
  end

  always_ff @(posedge clk_fetch) begin
    for (int v = 0; v < NUM_VC; v++) begin
      if (rst || !baseline_done) begin
        gain_total[v] <= '0;
        gain_less_four[v] <= 16'hFFFC;
        over_offset[v] <= 16'hFFFF;
        gained[v] <= 1'b0;
      end else begin
        gain_total[v] <= return_gain[v] + limit_change[v];
        gain_less_four[v] <= return_gain[v] + limit_change[v] - 16'd4;
        over_offset[v] <= return_gain[v] + limit_change[v] - {4'd0, limit_seen[v]} - 16'd1;
        gained[v] <= return_gain[v] != '0;
      end
      limit_value[v] <= limit_seen[v];
    end
  end

  // round robin
  // a queued word is seen straight from the pointers, not a register, to save a cycle on the loop through the fabric
  logic [NUM_VC-1:0][PTRW:0] grant_ptr;
  logic [NUM_VC-1:0] eligible;
  logic [NUM_VC-1:0] has_word;
  logic [NUM_VC-1:0] ready;
  logic [NUM_VC-1:0] priority_mask;
  logic [NUM_VC-1:0] masked;
  logic [NUM_VC-1:0] request;
  logic [NUM_VC-1:0] grant;

  always_comb begin
    for (int v = 0; v < NUM_VC; v++) begin
      has_word[v] = q_wr_ptr[v] != grant_ptr[v];
    end
  end

  assign ready = eligible & has_word;
  assign masked = ready & priority_mask;
  assign request = (masked != '0) ? masked : ready;
  assign grant = grant_allowed ? (request & (~request + 1'b1)) : '0;
  assign grant_valid = grant != '0;

  always_comb begin
    grant_vc = 4'd0;
    for (int v = 0; v < NUM_VC; v++) begin
      if (grant[v]) begin
        grant_vc = 4'(v);
      end
    end
  end

  always_ff @(posedge clk_fetch) begin
    if (rst) begin
      priority_mask <= '1;
    end else if (grant_valid) begin
      priority_mask <= ~(grant | (grant - 1'b1));
    end
  end

  // credit counters
  logic [NUM_VC-1:0][15:0] credit;
  logic [NUM_VC-1:0]       credit_error;

  always_ff @(posedge clk_fetch) begin
    for (int v = 0; v < NUM_VC; v++) begin
      logic signed [15:0] sum;
      logic signed [15:0] sum_less_four;
      logic signed [15:0] over_test;
      logic signed [15:0] limit;
      logic               over;
      sum = signed'(credit[v] + gain_total[v]);
      sum_less_four = signed'(credit[v] + gain_less_four[v]);
      over_test = signed'(credit[v] + over_offset[v]);
      limit = signed'({4'd0, limit_value[v]});
      over = gained[v] && over_test >= 16'sd0;
      if (rst) begin
        credit[v] <= '0;
        grant_ptr[v] <= '0;
        eligible[v] <= 1'b0;
        credit_error[v] <= 1'b0;
      end else if (!baseline_done) begin
        credit[v] <= {4'd0, credit_limit[v]};
        eligible[v] <= 1'b0;
        credit_error[v] <= 1'b0;
      end else begin
        credit_error[v] <= over;
        if (grant[v]) begin
          grant_ptr[v] <= grant_ptr[v] + 1'b1;
          credit[v] <= over ? 16'(limit - 16'sd4) : sum_less_four;
          eligible[v] <= over ? limit >= 16'sd8 : sum_less_four >= 16'sd4;
        end else begin
          credit[v] <= over ? 16'(limit) : sum;
          eligible[v] <= over ? limit >= 16'sd4 : sum >= 16'sd4;
        end
      end
    end
  end

  // credit error count
  logic [4:0] error_count;

  always_comb begin
    error_count = '0;
    for (int v = 0; v < NUM_VC; v++) begin
      error_count = error_count + 5'(credit_error[v]);
    end
  end

  always_ff @(posedge clk_fetch) begin
    if (rst) begin
      cnt_credit_errors <= '0;
    end else begin
      cnt_credit_errors <= cnt_credit_errors + 16'(error_count);
    end
  end

endmodule
