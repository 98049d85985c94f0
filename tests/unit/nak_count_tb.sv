`timescale 1ps/1ps

module nak_count_tb;

  parameter int NUM_VC = 5;

  logic ck_txf = 1'b0;
  logic ck_txh = 1'b0;
  logic ck_fab = 1'b0;
  logic ck_scan = 1'b0;

  always begin
    #470 ck_txf = 1'b1;
    #471 ck_txf = 1'b0;
  end

  always #941 ck_txh = ~ck_txh;
  always #500 ck_fab = ~ck_fab;

  logic              rst_fab_n = 1'b1;
  logic              rst_tx_n = 1'b1;
  logic              fab_in_valid = 1'b0;
  logic [3:0]        fab_in_vc = '0;
  logic              fab_in_cfg = 1'b0;
  logic [511:0]      fab_in_data = '0;
  logic [NUM_VC-1:0] fab_in_ready;
  logic              fab_in_cfg_ready;
  logic              cfg_rsp_valid;
  logic [31:0]       cfg_rsp_data;
  logic              st_valid = 1'b0;
  logic [63:0]       st_data = '0;
  logic              tx_valid;
  logic [511:0]      tx_data;
  logic [17:0]       scan_out;

  link_tx #(.NUM_VC(NUM_VC)) u_link_tx (
    .ck_fab(ck_fab), .ck_txf(ck_txf), .ck_txh(ck_txh), .ck_scan(ck_scan),
    .rst_fab_n(rst_fab_n), .rst_tx_n(rst_tx_n), .scan_mode(1'b0), .scan_en(1'b0),
    .scan_in(18'd0), .scan_out(scan_out),
    .fab_in_valid(fab_in_valid), .fab_in_vc(fab_in_vc), .fab_in_cfg(fab_in_cfg), .fab_in_data(fab_in_data),
    .fab_in_ready(fab_in_ready), .fab_in_cfg_ready(fab_in_cfg_ready),
    .cfg_rsp_valid(cfg_rsp_valid), .cfg_rsp_data(cfg_rsp_data),
    .st_valid(st_valid), .st_data(st_data), .tx_valid(tx_valid), .tx_data(tx_data));

  // CK_TX as the block's flip-flops see it
  wire clk_tx = u_link_tx.clk_tx;

  localparam int NAKED_AFTER_HELD = 10;
  localparam int SENT_AFTER_HELD = 60;
  localparam int COUNT_DELAY = 40;

  int    errors = 0;
  string case_name;

  task automatic fail(input string message);
    $display("ERROR: %s at %0.3f ns", message, $realtime / 1000.0);
    errors++;
  endtask

  // fabric: data words round robin over the VCs, and one configuration request when asked for
  bit          cfg_wanted = 1'b0;
  bit          cfg_write = 1'b0;
  logic [7:0]  cfg_address = '0;
  logic [31:0] cfg_value = '0;
  int          next_vc = 0;
  int          words = 0;

  always @(posedge ck_fab) begin
    if (fab_in_valid && fab_in_cfg && fab_in_cfg_ready) cfg_wanted = 1'b0;
    if (fab_in_valid && !fab_in_cfg && fab_in_ready[fab_in_vc]) words++;
    if (cfg_wanted) begin
      fab_in_valid <= 1'b1;
      fab_in_cfg <= 1'b1;
      fab_in_data <= {448'd0, cfg_value, 16'd0, cfg_address, 7'd0, cfg_write};
    end else begin
      fab_in_valid <= 1'b1;
      fab_in_cfg <= 1'b0;
      fab_in_vc <= 4'(next_vc);
      fab_in_data <= {16{32'(words)}};
      next_vc <= (next_vc + 1) % NUM_VC;
    end
  end

  task automatic write_register(input logic [7:0] address, input logic [31:0] value);
    cfg_write = 1'b1;
    cfg_address = address;
    cfg_value = value;
    cfg_wanted = 1'b1;
    wait (!cfg_wanted);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    int count;
    cfg_write = 1'b0;
    cfg_address = address;
    cfg_value = '0;
    cfg_wanted = 1'b1;
    wait (!cfg_wanted);
    count = 0;
    do begin
      @(posedge ck_fab);
      #1;
      count++;
    end while (cfg_rsp_valid !== 1'b1 && count < 8);
    if (cfg_rsp_valid !== 1'b1) fail($sformatf("no response to the read of register 0x%02h", address));
    value = cfg_rsp_data;
  endtask

  // partner: acks the newest data flit seen up to ack_limit, frees 2 slots for every valid unit of
  // a new data flit, and takes one entry of nak_plan a cycle. an entry names a flit in a new NAK,
  // or is -1 for a word that repeats the ack and the NAK count.
  int          newest = -1;
  int          ack_limit = 4095;
  int          freed[NUM_VC];
  int          credit_vc = 0;
  logic [7:0]  nak_count = '0;
  logic [11:0] nak_seq = '0;
  int          nak_plan[$];
  bit          nak_driven = 1'b0;
  int          naks_taken = 0;
  time         nak_times[$];

  initial foreach (freed[v]) freed[v] = 0;

  always @(posedge ck_fab) begin
    logic [11:0] ack;
    int          named;
    if (st_valid && nak_driven) begin
      naks_taken++;
      nak_times.push_back($time);
    end
    nak_driven = 1'b0;
    if (nak_plan.size() > 0) begin
      named = nak_plan.pop_front();
      if (named >= 0) begin
        nak_seq = 12'(named);
        nak_count = nak_count + 8'd1;
        nak_driven = 1'b1;
      end
    end
    ack = newest < 0 ? 12'hFFF : 12'(newest < ack_limit ? newest : ack_limit);
    st_valid <= rst_fab_n;
    st_data <= {2'd0, 9'd0, 1'b1, 16'(freed[credit_vc]), 4'(credit_vc), nak_seq, nak_count, ack};
    credit_vc = (credit_vc + 1) % NUM_VC;
  end

  // north pins: word 0 of every data flit as first sent, and the jumps in the data flit sequence
  // while watching. done_flit is the last data flit whose four words have left since the last jump.
  logic [511:0] first_word [4096];
  bit           first_seen [4096];
  int           position = 0;
  int           expected = -1;
  int           current = -1;
  bit           current_data = 1'b0;
  bit           watching = 1'b0;
  int           jumps[$];
  time          jump_times[$];
  int           done_flit = -1;
  int           resent = 0;

  always @(posedge clk_tx) begin
    int seq;
    bit data;
    #1;
    if (tx_valid && position == 0) begin
      seq = tx_data[12:1];
      data = tx_data[0];
      current_data = data;
      if (data && seq > newest) begin
        newest = seq;
        first_word[seq] = tx_data;
        first_seen[seq] = 1'b1;
        for (int u = 0; u < 7; u++) begin
          if (tx_data[85 + 5 * u] && tx_data[89 + 5 * u -: 4] < NUM_VC) freed[tx_data[89 + 5 * u -: 4]] += 2;
        end
      end else if (data) begin
        resent++;
        if (!first_seen[seq]) fail($sformatf("flit %0d sent again but never sent", seq));
        else if (tx_data !== first_word[seq]) fail($sformatf("flit %0d sent again with word 0 unlike its first", seq));
      end

      if (data && watching && seq != expected) begin
        jumps.push_back(seq);
        jump_times.push_back($time - 1);
        done_flit = -1;
        $display("flit %0d follows flit %0d at %0.3f ns", seq, expected - 1, ($time - 1) / 1000.0);
      end
      if (data) begin
        expected = seq + 1;
        current = seq;
      end
    end

    if (tx_valid && position == 3 && current_data) done_flit = current;
    position = tx_valid ? (position + 1) % 4 : 0;
  end

  task automatic wait_traffic();
    int run_length;
    int count;
    run_length = 0;
    count = 0;
    while (run_length < 40 && count < 2000) begin
      @(posedge clk_tx);
      #2;
      run_length = tx_valid ? run_length + 1 : 0;
      count++;
    end
    if (run_length < 40) fail("no steady traffic");
  endtask

  task automatic wait_fab(input int count);
    repeat (count) @(posedge ck_fab);
  endtask

  initial begin
    bit          half;
    bit          swap;
    int          gap;
    int          held;
    int          naked;
    int          first_named;
    int          second_named;
    int          replay_last;
    int          waited;
    int          wanted;
    logic [31:0] status;
    logic [31:0] errors_start;
    logic [31:0] errors_after;
    logic [31:0] replays_start;
    logic [31:0] replays_before;
    logic [31:0] replays_after;
    logic [31:0] timer_start;
    logic [31:0] timer_after;

    half = $test$plusargs("half");
    swap = $test$plusargs("swap");
    gap = 2;
    void'($value$plusargs("gap=%d", gap));
    if (gap < 1) gap = 1;
    case_name = $sformatf("nak_count NUM_VC=%0d %s gap=%0d", NUM_VC, half ? "HALF" : "FULL", gap);
    if (swap) case_name = {case_name, " swap"};

    #1000;
    rst_fab_n = 1'b0;
    rst_tx_n = 1'b0;
    #20000;
    rst_tx_n = 1'b1;
    rst_fab_n = 1'b1;
    wait_traffic();

    // timer well clear of the case
    write_register(8'h02, 32'd1400);
    write_register(8'h03, 32'd15);
    if (half) begin
      write_register(8'h01, 32'd1);
      @(negedge tx_valid);
      @(posedge tx_valid);
      wait_fab(50);
    end
    read_register(8'h04, status);
    if (status[2:1] != {1'b0, half}) fail($sformatf("STATUS 0x%0h at the start of the case", status));

    // acks held while SENT_AFTER_HELD flits leave
    held = newest + 4;
    naked = held + NAKED_AFTER_HELD;
    ack_limit = held;
    wait (newest >= held + SENT_AFTER_HELD);
    read_register(8'h22, errors_start);
    read_register(8'h23, replays_start);
    read_register(8'h24, timer_start);

    // replay from flit naked
    @(negedge ck_fab);
    watching = 1'b1;
    expected = newest + 1;
    nak_plan.push_back(naked);
    wait (naks_taken == 1);
    $display("NAK of flit %0d taken at %0.3f ns, newest flit %0d, ack %0d", naked, nak_times[0] / 1000.0,
             newest, held);

    waited = 0;
    while (!(jumps.size() > 0 && done_flit >= naked + 3) && waited < 400) begin
      @(posedge ck_fab);
      waited++;
    end
    if (jumps.size() == 0) begin
      fail($sformatf("no replay after the NAK of flit %0d", naked));
    end else begin
      if (jumps[0] != naked) fail($sformatf("replay from flit %0d after the NAK of flit %0d", jumps[0], naked));
      if (done_flit < naked + 3) fail($sformatf("flit %0d not sent again", naked + 3));
    end
    while ($time < nak_times[0] + COUNT_DELAY * 1000) @(posedge ck_fab);
    read_register(8'h23, replays_before);
    if (replays_before != replays_start + 1)
      fail($sformatf("NAK_REPLAYS %0d after the first NAK, %0d before it", replays_before, replays_start));

    // two NAKs of flits sent again, gap CK_FAB cycles apart
    first_named = swap ? naked : naked + 1;
    second_named = swap ? naked + 1 : naked;
    @(negedge ck_fab);
    replay_last = newest;
    if (jumps.size() != 1 || done_flit < naked + 1 || done_flit > replay_last - 10)
      fail($sformatf("replay at flit %0d of %0d to %0d before the pair of NAKs", done_flit, naked, replay_last));
    nak_plan.push_back(first_named);
    repeat (gap - 1) nak_plan.push_back(-1);
    nak_plan.push_back(second_named);
    wait (naks_taken == 3);
    $display("NAK_REPLAYS %0d before the pair; NAKs of flits %0d and %0d taken at %0.3f and %0.3f ns, done flit %0d",
             replays_before, first_named, second_named, nak_times[1] / 1000.0, nak_times[2] / 1000.0, done_flit);

    // rest of the replay, up to the first new flit
    waited = 0;
    while ((newest <= replay_last || $time < nak_times[2] + COUNT_DELAY * 1000) && waited < 800) begin
      @(posedge ck_fab);
      waited++;
    end
    watching = 1'b0;
    if (newest <= replay_last) fail($sformatf("no new flit after flit %0d, 800 CK_FAB cycles after the pair", replay_last));
    if (jumps.size() < 2) begin
      fail($sformatf("no restart after the NAK of flit %0d", first_named));
    end else begin
      if (jumps[1] != first_named)
        fail($sformatf("restart at flit %0d after the NAKs of flits %0d and %0d", jumps[1], first_named, second_named));
      for (int j = 2; j < jumps.size(); j++)
        fail($sformatf("flit %0d starts another restart (%0.3f ns)", jumps[j], jump_times[j] / 1000.0));
    end

    read_register(8'h22, errors_after);
    read_register(8'h23, replays_after);
    read_register(8'h24, timer_after);
    ack_limit = 4095;
    $display("NAK_REPLAYS %0d at the start, %0d before the pair, %0d after; NAK_ERRORS %0d, %0d; TIMER_REPLAYS %0d, %0d; %0d flits sent again",
             replays_start, replays_before, replays_after, errors_start, errors_after, timer_start, timer_after,
             resent);

    wanted = replays_before + ($test$plusargs("bad_count") ? 2 : 1);
    if (replays_after != wanted)
      fail($sformatf("NAK_REPLAYS %0d after the pair, expected %0d", replays_after, wanted));
    if (errors_after != errors_start) fail($sformatf("NAK_ERRORS rose from %0d to %0d", errors_start, errors_after));
    if (timer_after != timer_start) fail($sformatf("TIMER_REPLAYS rose from %0d to %0d", timer_start, timer_after));

    if (errors == 0) begin
      $display("PASS %s", case_name);
    end else begin
      $display("FAIL %s (%0d errors)", case_name, errors);
    end
    $finish;
  end

  initial begin
    #20000000;
    $display("FAIL %s (watchdog)", case_name);
    $finish;
  end

endmodule
