module status_in #(
  parameter int NUM_VC = 8
) (
  input  logic                    clk_fab,
  input  logic                    fab_link_rst,
  input  logic                    st_valid,
  // reserved bits 61:53 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]             st_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [11:0]             fab_next_seq,

  output logic [11:0]             last_ack,
  output logic                    nak_take,
  output logic [11:0]             nak_take_seq,
  input  logic                    nak_full,
  output logic                    ack_error,
  output logic                    nak_error,

  output logic [NUM_VC-1:0][15:0] st_credit_return,
  output logic [11:0]             st_rev_ack,
  output logic [7:0]              st_rev_nak_count,
  output logic [11:0]             st_rev_nak_seq,
  output logic [NUM_VC-1:0][15:0] st_rev_credit
);

  // status register
  logic        word_valid;
  logic [52:0] word;
  logic [1:0]  kind;

  always_ff @(posedge clk_fab) begin
    if (fab_link_rst) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= st_valid;
    end
  end

  always_ff @(posedge clk_fab) begin
    if (st_valid) begin
      word <= st_data[52:0];
      kind <= st_data[63:62];
    end
  end

  // fields
  logic [11:0] ack;
  logic [7:0]  nak_count;
  logic [11:0] nak_seq;
  logic [3:0]  credit_vc;
  logic [15:0] credit_count;
  logic        credit_valid;
  logic        kind0;
  logic        kind1;
  logic        credit_legal;

  assign ack = word[11:0];
  assign nak_count = word[19:12];
  assign nak_seq = word[31:20];
  assign credit_vc = word[35:32];
  assign credit_count = word[51:36];
  assign credit_valid = word[52];
  assign kind0 = word_valid && (kind == 2'd0);
  assign kind1 = word_valid && (kind == 2'd1);
  assign credit_legal = credit_valid && (32'(credit_vc) < NUM_VC);

  // kind 0 ack, applied before the NAK
  logic [11:0] outstanding;
  logic [11:0] ack_step;
  logic        ack_apply;
  logic [11:0] acked;

  assign outstanding = fab_next_seq - last_ack - 12'd1;
  assign ack_step = ack - last_ack;
  assign ack_apply = kind0 && (ack_step != 12'd0) && (ack_step <= outstanding);
  assign acked = ack_apply ? ack : last_ack;

  // kind 0 NAK
  // the window test is made against both acks and picked by ack_apply, so that the ack
  // compare and the NAK compare run side by side rather than one after the other.
  logic [7:0]  nak_count_seen;
  logic [7:0]  nak_step;
  logic        nak_advance;
  logic        nak_inside_new;
  logic        nak_inside_last;

  function automatic logic nak_inside(input logic [11:0] seq, input logic [11:0] next, input logic [11:0] base);
    logic [11:0] nak_offset;
    logic [11:0] outstanding_after;
    nak_offset = seq - base - 12'd1;
    outstanding_after = next - base - 12'd1;
    nak_inside = nak_offset < outstanding_after;
  endfunction

  assign nak_step = nak_count - nak_count_seen;
  assign nak_advance = kind0 && (nak_step != 8'd0) && !nak_step[7];
  assign nak_inside_new = nak_inside(nak_seq, fab_next_seq, ack);
  assign nak_inside_last = nak_inside(nak_seq, fab_next_seq, last_ack);
  assign nak_take = nak_advance && (ack_apply ? nak_inside_new : nak_inside_last);
  assign nak_take_seq = nak_seq;

  always_ff @(posedge clk_fab) begin
    if (fab_link_rst) begin
      last_ack <= 12'd4095;
      nak_count_seen <= '0;
      ack_error <= 1'b0;
      nak_error <= 1'b0;
    end else begin
      last_ack <= acked;
      if (nak_advance) begin
        nak_count_seen <= nak_count;
      end
      ack_error <= kind0 && (ack_step > outstanding) && !ack_step[11];
      // a NAK that finds the queue full is lost, so it counts as an error
      nak_error <= nak_advance && !(nak_take && !nak_full);
    end
  end

  // kind 0 credit returns
  always_ff @(posedge clk_fab) begin
    for (int v = 0; v < NUM_VC; v++) begin
      logic [15:0] step;
      step = credit_count - st_credit_return[v];
      if (fab_link_rst) begin
        st_credit_return[v] <= '0;
      end else if (kind0 && credit_legal && (credit_vc == 4'(v)) && (step != 16'd0) && !step[15]) begin
        st_credit_return[v] <= credit_count;
      end
    end
  end

  // kind 1 values for our headers
  logic [11:0] rev_ack_step;
  logic [7:0]  rev_nak_step;

  assign rev_ack_step = ack - st_rev_ack;
  assign rev_nak_step = nak_count - st_rev_nak_count;

  always_ff @(posedge clk_fab) begin
    if (fab_link_rst) begin
      st_rev_ack <= 12'd4095;
      st_rev_nak_count <= '0;
      st_rev_nak_seq <= '0;
    end else if (kind1) begin
      if ((rev_ack_step != 12'd0) && !rev_ack_step[11]) begin
        st_rev_ack <= ack;
      end
      if ((rev_nak_step != 8'd0) && !rev_nak_step[7]) begin
        st_rev_nak_count <= nak_count;
        st_rev_nak_seq <= nak_seq;
      end
    end
  end

  always_ff @(posedge clk_fab) begin
    for (int v = 0; v < NUM_VC; v++) begin
      logic [15:0] step;
      step = credit_count - st_rev_credit[v];
      if (fab_link_rst) begin
        st_rev_credit[v] <= '0;
      end else if (kind1 && credit_legal && (credit_vc == 4'(v)) && (step != 16'd0) && !step[15]) begin
        st_rev_credit[v] <= credit_count;
      end
    end
  end

endmodule
