`timescale 1ps/1ps

module nak_burst_tb;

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

  localparam int FIRST_HELD = 510;
  localparam int NEWEST_BEFORE_NAK = 570;
  localparam int NAKED = 521;
  localparam int BOUND = 10;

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
  time         cfg_taken_time = 0;
  int          next_vc = 0;
  int          words = 0;

  always @(posedge ck_fab) begin
    if (fab_in_valid && fab_in_cfg && fab_in_cfg_ready) begin
      cfg_wanted = 1'b0;
      cfg_taken_time = $time;
    end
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
  // a new data flit, and names the flits of nak_queue on consecutive cycles
  int          newest = -1;
  int          ack_limit = 4095;
  int          freed[NUM_VC];
  int          credit_vc = 0;
  logic [7:0]  nak_count = '0;
  logic [11:0] nak_seq = '0;
  int          nak_queue[$];
  bit          nak_marks[$];
  bit          nak_driven = 1'b0;
  bit          mark_driven = 1'b0;
  int          naks_taken = 0;
  time         nak_times[$];

  // restart expected at flit target, armed by a marked NAK word when it is taken
  bit  armed = 1'b0;
  int  target = NAKED;
  time armed_time = 0;
  int  edges = 0;

  initial foreach (freed[v]) freed[v] = 0;

  always @(posedge ck_fab) begin
    logic [11:0] ack;
    if (st_valid && nak_driven) begin
      naks_taken++;
      nak_times.push_back($time);
      if (mark_driven) begin
        armed = 1'b1;
        armed_time = $time;
        edges = 0;
      end
    end
    nak_driven = 1'b0;
    mark_driven = 1'b0;
    if (nak_queue.size() > 0) begin
      nak_seq = 12'(nak_queue.pop_front());
      mark_driven = nak_marks.pop_front();
      nak_count = nak_count + 8'd1;
      nak_driven = 1'b1;
    end
    ack = newest < 0 ? 12'hFFF : 12'(newest < ack_limit ? newest : ack_limit);
    st_valid <= rst_fab_n;
    st_data <= {2'd0, 9'd0, 1'b1, 16'(freed[credit_vc]), 4'(credit_vc), nak_seq, nak_count, ack};
    credit_vc = (credit_vc + 1) % NUM_VC;
  end

  // north pins: flit starts, new data flits and the restart check.
  // n counts the CK_TX rising edges after the ck_fab edge that takes a marked NAK, and the named
  // flit must start (word 0) at an edge with n <= 10 or be the first flit to start after edge 10.
  // every data flit before it must continue the sequence. while tx_valid is low for a rate switch
  // n stays at -1, so it is 0 at the edge where tx_valid is high again.
  int  position = 0;
  int  expected = -1;
  bit  following = 1'b0;
  time restart_time = 0;
  int  restarts_seen = 0;
  int  resend_wanted = -1;
  bit  resend_started = 1'b0;
  bit  resent = 1'b0;
  time gap_fall = 0;
  time gap_rise = 0;
  bit  gap_low = 1'b0;

  always @(posedge clk_tx) begin
    int  seq;
    bit  data;
    #1;
    if (!tx_valid && !gap_low) begin
      gap_low = 1'b1;
      gap_fall = $time - 1;
    end
    if (tx_valid && gap_low) begin
      gap_low = 1'b0;
      gap_rise = $time - 1;
    end

    if (armed) edges = tx_valid ? edges + 1 : -1;

    if (tx_valid && position == 0) begin
      seq = tx_data[12:1];
      data = tx_data[0];
      if (data && seq > newest) begin
        newest = seq;
        for (int u = 0; u < 7; u++) begin
          if (tx_data[85 + 5 * u] && tx_data[89 + 5 * u -: 4] < NUM_VC) freed[tx_data[89 + 5 * u -: 4]] += 2;
        end
      end

      if (armed && data && seq == target) begin
        armed = 1'b0;
        restart_time = $time - 1;
        restarts_seen++;
        $display("flit %0d starts at CK_TX edge %0d after the NAK taken at %0.3f ns, at %0.3f ns",
                 seq, edges, armed_time / 1000.0, restart_time / 1000.0);
      end else if (armed && edges > BOUND) begin
        armed = 1'b0;
        fail($sformatf("%s flit %0d starts at CK_TX edge %0d after the NAK taken at %0.3f ns, before any restart at flit %0d",
                       data ? "data" : "idle", seq, edges, armed_time / 1000.0, target));
      end else if (following && data && seq != expected) begin
        fail($sformatf("flit %0d starts where flit %0d was due", seq, expected));
      end
      if (data) expected = seq + 1;

      if (data && seq == resend_wanted && restarts_seen > 0) resend_started = 1'b1;
    end

    if (tx_valid && position == 3 && resend_started) begin
      resend_started = 1'b0;
      resend_wanted = -1;
      resent = 1'b1;
    end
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
    int          copies;
    bit          in_switch;
    logic [31:0] errors_start;
    logic [31:0] errors_before;
    logic [31:0] errors_after;
    logic [31:0] replays_after;
    logic [31:0] status;
    time         control_taken;
    int          waited;

    copies = 9;
    void'($value$plusargs("copies=%d", copies));
    in_switch = $test$plusargs("switch");
    case_name = $sformatf("nak_burst NUM_VC=%0d copies=%0d", NUM_VC, copies);
    if (in_switch) case_name = {case_name, " switch"};

    #1000;
    rst_fab_n = 1'b0;
    rst_tx_n = 1'b0;
    #20000;
    rst_tx_n = 1'b1;
    rst_fab_n = 1'b1;
    wait_traffic();

    // HALF, with a timer well clear of the case
    write_register(8'h02, 32'd1400);
    write_register(8'h03, 32'd15);
    ack_limit = FIRST_HELD - 1;
    write_register(8'h01, 32'd1);
    @(negedge tx_valid);
    @(posedge tx_valid);
    wait_fab(50);
    read_register(8'h04, status);
    if (status[2:1] != 2'b01) fail($sformatf("STATUS 0x%0h after the switch to HALF", status));
    $display("HALF from %0.3f ns, flit %0d", gap_rise / 1000.0, newest);

    // flits from FIRST_HELD on left unacknowledged
    wait (newest >= NEWEST_BEFORE_NAK - 10);
    read_register(8'h22, errors_start);
    wait (newest >= NEWEST_BEFORE_NAK);
    @(negedge ck_fab);
    following = 1'b1;
    expected = newest + 1;
    resend_wanted = NAKED + 1;
    nak_queue.push_back(NAKED);
    nak_marks.push_back(1'b1);
    wait (naks_taken == 1);
    $display("NAK of flit %0d taken at %0.3f ns, newest flit %0d, ack %0d", NAKED, nak_times[0] / 1000.0,
             newest, FIRST_HELD - 1);
    wait_fab(2);
    read_register(8'h22, errors_before);

    waited = 0;
    while (!resent && waited < 400) begin
      @(posedge ck_fab);
      waited++;
    end
    if (!resent) fail($sformatf("flit %0d not sent again", NAKED + 1));
    armed = 1'b0;

    if (in_switch) begin
      write_register(8'h01, 32'd0);
      control_taken = cfg_taken_time;
    end

    // late copies of older flits on consecutive cycles, then the flit already sent again
    if ($test$plusargs("bad_restart")) target = NAKED - 1;
    @(negedge ck_fab);
    for (int i = 0; i < copies; i++) begin
      nak_queue.push_back(FIRST_HELD + i % (NAKED - FIRST_HELD));
      nak_marks.push_back(1'b0);
    end
    nak_queue.push_back(NAKED);
    nak_marks.push_back(1'b1);
    wait (naks_taken == copies + 2);
    if (copies > 0) $display("%0d late copies taken from %0.3f to %0.3f ns", copies, nak_times[1] / 1000.0,
                             nak_times[copies] / 1000.0);
    $display("NAK of flit %0d taken at %0.3f ns", NAKED, nak_times[copies + 1] / 1000.0);

    waited = 0;
    while (armed && waited < 400) begin
      @(posedge ck_fab);
      waited++;
    end
    if (armed) fail($sformatf("no flit started 400 CK_FAB cycles after the NAK of flit %0d", NAKED));
    armed = 1'b0;
    if (in_switch) begin
      waited = 0;
      while (gap_rise < control_taken && waited < 400) begin
        @(posedge ck_fab);
        waited++;
      end
      $display("CONTROL write to FULL taken at %0.3f ns, tx_valid low from %0.3f to %0.3f ns",
               control_taken / 1000.0, gap_fall / 1000.0, gap_rise / 1000.0);
      if (gap_rise < control_taken) fail("no rate switch seen after the CONTROL write");
    end

    // acks released, then the counters
    ack_limit = 4095;
    wait_fab(100);
    following = 1'b0;
    read_register(8'h22, errors_after);
    read_register(8'h23, replays_after);
    read_register(8'h04, status);
    $display("NAK_ERRORS %0d before the first NAK, %0d before the burst, %0d after; NAK_REPLAYS %0d; STATUS 0x%0h",
             errors_start, errors_before, errors_after, replays_after, status);
    if (errors_before != errors_start) fail($sformatf("NAK_ERRORS rose from %0d to %0d with the NAK of flit %0d",
                                                      errors_start, errors_before, NAKED));
    if (errors_after != errors_before) fail($sformatf("NAK_ERRORS rose from %0d to %0d over the burst",
                                                      errors_before, errors_after));
    if (replays_after != 2) fail($sformatf("NAK_REPLAYS %0d, expected 2", replays_after));

    if (errors == 0) begin
      $display("PASS %s", case_name);
    end else begin
      $display("FAIL %s (%0d errors)", case_name, errors);
    end
    $finish;
  end

  initial begin
    #40000000;
    $display("FAIL %s (watchdog)", case_name);
    $finish;
  end

endmodule
