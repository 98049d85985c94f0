`timescale 1ps/1ps

module cdc_tx_clock_mux_tb;

  int full_high_ps = 470;
  int full_low_ps = 471;
  int half_ps = 941;
  int min_pulse_ps = 470;
  int switches = 10;

  logic ck_txf = 1'b0;
  logic ck_txh = 1'b0;
  logic ck_scan = 1'b0;
  logic scan_mode = 1'b0;
  logic rst_tx_n;
  logic tx_rate_half = 1'b0;
  logic tx_link_rst;
  logic clk_tx;
  logic full_enable;
  logic half_enable;
  logic select_half;
  logic tx_hold;
  logic rate_half_active;
  logic switching;
  logic tx_flit_done;
  int   errors = 0;

  always begin
    #(full_low_ps) ck_txf = 1'b1;
    #(full_high_ps) ck_txf = 1'b0;
  end

  always #(half_ps) ck_txh = !ck_txh;
  always #5000 ck_scan = !ck_scan;

  tx_clock_mux dut (
    .ck_txf     (ck_txf),
    .ck_txh     (ck_txh),
    .ck_scan    (ck_scan),
    .scan_mode  (scan_mode),
    .rst_tx_n   (rst_tx_n),
    .select_half(select_half),
    .clk_tx     (clk_tx),
    .full_enable(full_enable),
    .half_enable(half_enable)
  );

  rate_ctrl u_rate_ctrl (
    .clk_tx          (clk_tx),
    .tx_link_rst     (tx_link_rst),
    .tx_rate_half    (tx_rate_half),
    .tx_flit_done    (tx_flit_done),
    .full_enable     (full_enable),
    .half_enable     (half_enable),
    .tx_hold         (tx_hold),
    .select_half     (select_half),
    .rate_half_active(rate_half_active),
    .switching       (switching)
  );

  logic tx_reset_n;

  reset_sync u_reset_sync (.clk(clk_tx), .arst_n(rst_tx_n), .scan_mode(scan_mode), .rst_n(tx_reset_n));

  assign tx_link_rst = !tx_reset_n;

  // flit output model: four words per flit, no new flit while held
  logic [1:0] word;
  logic       busy;

  always_ff @(posedge clk_tx) begin
    if (tx_link_rst) begin
      word <= '0;
      busy <= 1'b0;
    end else if (busy || !tx_hold) begin
      busy <= !(word == 2'd3);
      word <= word + 2'd1;
    end
  end

  assign tx_flit_done = !busy;

  // pulse widths on the CK_TX net
  time last_edge = 0;
  int  pulses = 0;
  bit  measuring = 1'b0;

  always @(clk_tx) begin
    if (measuring && (clk_tx === 1'b0 || clk_tx === 1'b1)) begin
      if ($time - last_edge < min_pulse_ps) begin
        $display("ERROR: %s pulse of %0d ps on CK_TX at %0t", clk_tx ? "low" : "high", $time - last_edge, $time);
        errors++;
      end
      pulses++;
    end
    if (clk_tx !== 1'b0 && clk_tx !== 1'b1 && measuring) begin
      $display("ERROR: CK_TX unknown at %0t", $time);
      errors++;
    end
    last_edge = $time;
  end

  // enables that follow the select at once, with no synchronizer or interlock
  always @(dut.select) begin
    if ($test$plusargs("bad_interlock") && rst_tx_n) begin
      force dut.full_enable = !dut.select;
      force dut.half_enable = dut.select;
    end
  end

  // switch timing
  time request_time;
  time worst_switch = 0;

  task automatic switch_to(input logic half);
    time took;
    tx_rate_half = half;
    request_time = $time;
    wait (switching === 1'b1);
    wait (switching === 1'b0);
    took = $time - request_time;
    if (took > worst_switch) worst_switch = took;
    if (took > 64 * 2 * half_ps) begin
      $display("ERROR: switch to %s took %0t ps", half ? "HALF" : "FULL", took);
      errors++;
    end
    if (rate_half_active !== half || half_enable !== half || full_enable !== !half) begin
      $display("ERROR: switch to %s ended with enables %b %b", half ? "HALF" : "FULL", full_enable, half_enable);
      errors++;
    end
  endtask

  initial begin
    rst_tx_n = 1'b0;
    if ($test$plusargs("bad_period")) begin
      full_high_ps = 460;
      full_low_ps = 461;
    end

    // enables stay low in reset, and come up on the full rate clock
    #20000;
    if (full_enable !== 1'b0 || half_enable !== 1'b0 || clk_tx !== 1'b0) begin
      $display("ERROR: enables not clear in reset");
      errors++;
    end
    rst_tx_n = 1'b1;
    measuring = 1'b1;
    #20000;
    if (full_enable !== 1'b1 || half_enable !== 1'b0) begin
      $display("ERROR: full rate not selected after reset");
      errors++;
    end

    for (int i = 0; i < switches; i++) begin
      #(($urandom % 7919) + 3000);
      switch_to(1'b1);
      #(($urandom % 7919) + 3000);
      switch_to(1'b0);
    end

    // a request equal to the rate in use starts nothing
    tx_rate_half = 1'b0;
    #20000;
    if (switching !== 1'b0) begin
      $display("ERROR: switch started with no change of rate");
      errors++;
    end

    // scan takes both enables low and passes ck_scan
    measuring = 1'b0;
    scan_mode = 1'b1;
    #30000;
    if (full_enable !== 1'b0 || half_enable !== 1'b0 || clk_tx !== ck_scan) begin
      $display("ERROR: scan mode does not select ck_scan");
      errors++;
    end

    $display("pulses %0d, worst switch %0t ps (%0d CK_TXH cycles)", pulses, worst_switch, worst_switch / (2 * half_ps));
    if (errors == 0 && pulses > 400) begin
      $display("PASS cdc_tx_clock_mux");
    end else begin
      $display("FAIL cdc_tx_clock_mux (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #5000000;
    $display("FAIL cdc_tx_clock_mux (watchdog)");
    $finish;
  end

endmodule
