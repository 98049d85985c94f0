`timescale 1ps/1ps

module cdc_mailbox_tb;

  localparam int NUM_VC = 8;

  int tx_half_ps = 470;

  logic clk_fab = 1'b0;
  logic clk_tx = 1'b0;
  logic rst_fab_n;
  logic rst_tx_n;

  always #500 clk_fab = !clk_fab;
  always #(tx_half_ps) clk_tx = !clk_tx;

  logic fab_reg_rst_n;
  logic fab_reg_rst;
  logic fab_link_rst;
  logic fab_ready_hold;
  logic tx_link_rst;
  logic tx_valid_clr_n;

  link_reset u_link_reset (
    .clk_fab       (clk_fab),
    .clk_tx        (clk_tx),
    .rst_fab_n     (rst_fab_n),
    .rst_tx_n      (rst_tx_n),
    .scan_mode     (1'b0),
    .fab_reg_rst_n (fab_reg_rst_n),
    .fab_reg_rst   (fab_reg_rst),
    .fab_link_rst  (fab_link_rst),
    .fab_ready_hold(fab_ready_hold),
    .tx_link_rst   (tx_link_rst),
    .tx_valid_clr_n(tx_valid_clr_n)
  );

  // fabric side values, all made from one count
  int unsigned fab_count = 0;
  logic [NUM_VC-1:0][11:0] cfg_credit_limit;
  logic [NUM_VC-1:0][15:0] st_credit_return;
  logic [NUM_VC-1:0][15:0] st_rev_credit;

  always_comb begin
    for (int v = 0; v < NUM_VC; v++) begin
      cfg_credit_limit[v] = 12'(fab_count + v);
      st_credit_return[v] = 16'(3 * fab_count + v);
      st_rev_credit[v] = 16'(5 * fab_count + v);
    end
  end

  // transmit side values, all made from one count
  int unsigned tx_count = 0;

  logic [15:0]             fab_nak_replays;
  logic [15:0]             fab_timer_replays;
  logic [15:0]             fab_data_flits;
  logic [15:0]             fab_credit_errors;
  logic                    fab_link_down;
  logic                    fab_replaying;
  logic                    fab_rate_half_active;
  logic                    fab_switching;
  logic                    tx_cfg_update;
  logic [NUM_VC-1:0][11:0] credit_limit;
  logic [NUM_VC-1:0][15:0] credit_return;
  logic [11:0]             rev_ack;
  logic [7:0]              rev_nak_count;
  logic [11:0]             rev_nak_seq;
  logic [NUM_VC-1:0][15:0] rev_credit;
  logic [15:0]             replay_timeout;
  logic [3:0]              replay_limit;
  logic                    tx_rate_half;

  mailbox #(.NUM_VC(NUM_VC)) u_mailbox (
    .clk_fab             (clk_fab),
    .fab_link_rst        (fab_link_rst),
    .cfg_credit_limit    (cfg_credit_limit),
    .cfg_replay_timeout  (16'(fab_count)),
    .cfg_replay_limit    (4'(fab_count)),
    .cfg_rate_half       (fab_count[0]),
    .st_credit_return    (st_credit_return),
    .st_rev_ack          (12'(7 * fab_count)),
    .st_rev_nak_count    (8'(fab_count)),
    .st_rev_nak_seq      (12'(11 * fab_count)),
    .st_rev_credit       (st_rev_credit),
    .fab_nak_replays     (fab_nak_replays),
    .fab_timer_replays   (fab_timer_replays),
    .fab_data_flits      (fab_data_flits),
    .fab_credit_errors   (fab_credit_errors),
    .fab_link_down       (fab_link_down),
    .fab_replaying       (fab_replaying),
    .fab_rate_half_active(fab_rate_half_active),
    .fab_switching       (fab_switching),
    .clk_tx              (clk_tx),
    .tx_link_rst         (tx_link_rst),
    .tx_cfg_update       (tx_cfg_update),
    .credit_limit        (credit_limit),
    .credit_return       (credit_return),
    .rev_ack             (rev_ack),
    .rev_nak_count       (rev_nak_count),
    .rev_nak_seq         (rev_nak_seq),
    .rev_credit          (rev_credit),
    .replay_timeout      (replay_timeout),
    .replay_limit        (replay_limit),
    .tx_rate_half        (tx_rate_half),
    .cnt_nak_replays     (16'(tx_count)),
    .cnt_timer_replays   (16'(2 * tx_count)),
    .cnt_data_flits      (16'(3 * tx_count)),
    .cnt_credit_errors   (16'(4 * tx_count)),
    .link_down           (tx_count[0]),
    .replaying           (tx_count[1]),
    .rate_half_active    (tx_count[2]),
    .switching           (tx_count[3])
  );

  // NAK and ack crossings
  logic        nak_take = 1'b0;
  logic [11:0] nak_take_seq = '0;
  logic [7:0]       nak_valid;
  logic [7:0][11:0] nak_seq;
  logic [7:0]       nak_upper;
  logic [11:0] last_ack = 12'd4095;
  logic [11:0] fab_next_seq;
  logic [11:0] tx_next_seq = '0;
  logic [11:0] ack_seq;

  nak_sync u_nak_sync (
    .clk_fab     (clk_fab),
    .fab_link_rst(fab_link_rst),
    .nak_take    (nak_take),
    .nak_take_seq(nak_take_seq),
    .clk_tx      (clk_tx),
    .tx_link_rst (tx_link_rst),
    .nak_valid   (nak_valid),
    .nak_seq     (nak_seq),
    .nak_upper   (nak_upper)
  );

  ack_sync u_ack_sync (
    .clk_fab     (clk_fab),
    .fab_link_rst(fab_link_rst),
    .last_ack    (last_ack),
    .fab_next_seq(fab_next_seq),
    .clk_tx      (clk_tx),
    .tx_link_rst (tx_link_rst),
    .tx_next_seq (tx_next_seq),
    .ack_seq     (ack_seq)
  );

  int errors = 0;

  task automatic fail(input string message);
    if (errors < 20) $display("ERROR: %s at %0t", message, $time);
    errors++;
  endtask

  // every snapshot is whole, and none is older than 40 CK_FAB cycles
  bit          running = 1'b0;
  time         last_update = 0;
  int          updates = 0;

  always @(posedge clk_fab) begin
    if (!fab_link_rst && ($urandom % 3) == 0) begin
      fab_count <= fab_count + 1;
    end
  end

  always @(posedge clk_tx) begin
    int unsigned k;
    bit          whole;
    if (running && tx_cfg_update) begin
      k = 32'(replay_timeout);
      whole = (replay_limit == 4'(k)) && (tx_rate_half == k[0]) && (rev_ack == 12'(7 * k)) &&
              (rev_nak_count == 8'(k)) && (rev_nak_seq == 12'(11 * k));
      for (int v = 0; v < NUM_VC; v++) begin
        whole &= (credit_limit[v] == 12'(k + v)) && (credit_return[v] == 16'(3 * k + v)) &&
                 (rev_credit[v] == 16'(5 * k + v));
      end
      if (!whole) fail("torn snapshot");
      if (updates > 0 && $time - last_update > 40 * 1000) fail("snapshot interval over 40 CK_FAB cycles");
      last_update = $time;
      updates++;
    end else if (running && $time - last_update > 40 * 1000) begin
      fail("no snapshot for 40 CK_FAB cycles");
      last_update = $time;
    end
  end

  // the time at which the count left each value, for the age of a record
  time tx_left_at [64];

  always @(posedge clk_tx) begin
    if (!tx_link_rst && ($urandom % 3) == 0) begin
      tx_left_at[tx_count % 64] = $time;
      tx_count <= tx_count + 1;
    end
  end

  // return values reach CK_FAB whole and recent
  int unsigned seen_tx_count = 0;
  time         seen_tx_time = 0;

  always @(posedge clk_fab) begin
    int unsigned j;
    if (running) begin
      j = 32'(fab_nak_replays);
      if (fab_timer_replays != 16'(2 * j) || fab_data_flits != 16'(3 * j) || fab_credit_errors != 16'(4 * j) ||
          fab_link_down != j[0] || fab_replaying != j[1] || fab_rate_half_active != j[2] || fab_switching != j[3]) begin
        fail("torn return record");
      end
      if (j != seen_tx_count) begin
        seen_tx_count = j;
        seen_tx_time = $time;
      end else if (16'(tx_count) != 16'(j) && $time - tx_left_at[j % 64] > 40 * 1000) begin
        fail("return record older than 40 CK_FAB cycles");
        seen_tx_time = $time;
      end
    end
  end

  // ack moves forward one step at a time on CK_FAB, never past the applied value
  logic [11:0] last_ack_seq = 12'd4095;

  always @(posedge clk_tx) begin
    logic [11:0] step;
    if (running) begin
      step = ack_seq - last_ack_seq;
      if (step[11]) fail("ack_seq moved backward");
      if (12'(last_ack - ack_seq) >= 12'd2048) fail("ack_seq passed the applied ack");
      last_ack_seq <= ack_seq;
    end
  end

  always @(posedge clk_fab) begin
    logic [11:0] step;
    if (running) begin
      step = tx_next_seq - fab_next_seq;
      if (step >= 12'd2048) fail("fab_next_seq passed tx_next_seq");
    end
  end

  // NAK capture, in order
  int   nak_pulses = 0;
  logic [11:0] nak_seen = '0;
  logic [11:0] nak_order [$];
  time  nak_time;
  int   worst_nak_cycles = 0;

  always @(posedge clk_tx) begin
    for (int k = 0; k < 16; k++) begin
      int slot;
      slot = k % 8;
      if (running && nak_valid[slot] && (nak_upper[slot] == (k < 8))) begin
        nak_pulses++;
        nak_seen = nak_seq[slot];
        nak_order.push_back(nak_seq[slot]);
      end
    end
  end

  task automatic send_nak(input logic [11:0] seq);
    @(posedge clk_fab);
    nak_take <= 1'b1;
    nak_take_seq <= seq;
    @(posedge clk_fab);
    nak_take <= 1'b0;
    nak_time = $time;
  endtask

  task automatic expect_nak(input int pulses, input logic [11:0] seq);
    int cycles;
    cycles = 0;
    while (nak_pulses < pulses && cycles < 20) begin
      @(posedge clk_tx);
      cycles++;
    end
    if (cycles > worst_nak_cycles) worst_nak_cycles = cycles;
    repeat (20) @(posedge clk_tx);
    if (nak_pulses != pulses || nak_seen != seq) begin
      fail($sformatf("NAK %0d: %0d pulses, flit %0d, expected flit %0d", pulses, nak_pulses, nak_seen, seq));
    end
  endtask

  initial begin
    if ($test$plusargs("slow_tx")) tx_half_ps = 941;
    // a NAK that comes while another is crossing is dropped
    if ($test$plusargs("bad_drop")) force u_nak_sync.nak_full = u_nak_sync.write_toggle != u_nak_sync.read_toggle_fab;
    if ($test$plusargs("bad_stall")) force u_mailbox.forward_request = 1'b0;
    rst_fab_n = 1'b0;
    rst_tx_n = 1'b0;
    #20000;
    rst_fab_n = 1'b1;
    rst_tx_n = 1'b1;
    wait (fab_link_rst === 1'b0);
    repeat (2) @(posedge clk_tx);
    if (ack_seq !== 12'd4095 || credit_limit[0] === 'x) fail("reset values missing");
    last_update = $time;
    seen_tx_time = $time;
    running = 1'b1;

    // single NAKs, at changing phase
    for (int i = 0; i < 40; i++) begin
      #($urandom % 997);
      send_nak(12'(100 + i));
      expect_nak(i + 1, 12'(100 + i));
    end

    // a second NAK while the first crosses comes out after it
    for (int i = 0; i < 10; i++) begin
      send_nak(12'(500 + i));
      send_nak(12'(600 + i));
      expect_nak(42 + 2 * i, 12'(600 + i));
      if (nak_order[nak_order.size() - 2] != 12'(500 + i)) fail("NAKs out of order");
    end

    // acks and sequence numbers running
    for (int i = 0; i < 2000; i++) begin
      @(posedge clk_fab);
      if (($urandom % 4) == 0) last_ack <= last_ack + 12'($urandom % 6);
      @(posedge clk_tx);
      if (($urandom % 4) == 0) tx_next_seq <= tx_next_seq + 12'd1;
    end
    repeat (40) @(posedge clk_fab);
    if (ack_seq != last_ack) fail("ack_seq did not reach the applied ack");
    if (fab_next_seq != tx_next_seq) fail("fab_next_seq did not reach tx_next_seq");

    $display("%0d snapshots, worst NAK delay %0d CK_TX cycles from capture", updates, worst_nak_cycles);
    if (updates < 100) fail("too few snapshots");
    if (errors == 0) begin
      $display("PASS cdc_mailbox");
    end else begin
      $display("FAIL cdc_mailbox (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #50000000;
    $display("FAIL cdc_mailbox (watchdog)");
    $finish;
  end

endmodule
