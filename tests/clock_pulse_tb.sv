`timescale 1ns/1ps

module clock_pulse_tb;

  import link_tx_flit_pkg::*;
  import link_tx_score_pkg::*;

  localparam int NUM_VC = 5;
  localparam int NUM_SCAN = 18;
  localparam int SWITCHES = 10;
  localparam real MIN_PULSE = 0.470;
  localparam logic [7:0] REG_CONTROL = 8'h01;

  logic ck_fab = 0;
  logic ck_txf = 0;
  logic ck_txh = 0;
  logic rst_fab_n = 1;
  logic rst_tx_n = 1;
  wire [NUM_SCAN-1:0] scan_out;

  wire fab_in_valid;
  wire [3:0] fab_in_vc;
  wire fab_in_cfg;
  wire [511:0] fab_in_data;
  wire [NUM_VC-1:0] fab_in_ready;
  wire fab_in_cfg_ready;
  wire cfg_rsp_valid;
  wire [31:0] cfg_rsp_data;
  wire st_valid;
  wire [63:0] st_data;
  wire tx_valid;
  wire [511:0] tx_data;

  link_tx dut (
    .ck_fab           (ck_fab),
    .ck_txf           (ck_txf),
    .ck_txh           (ck_txh),
    .ck_scan          (1'b0),
    .rst_fab_n        (rst_fab_n),
    .rst_tx_n         (rst_tx_n),
    .scan_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          ({NUM_SCAN{1'b0}}),
    .scan_out         (scan_out),
    .fab_in_valid     (fab_in_valid),
    .fab_in_vc        (fab_in_vc),
    .fab_in_cfg       (fab_in_cfg),
    .fab_in_data      (fab_in_data),
    .fab_in_ready     (fab_in_ready),
    .fab_in_cfg_ready (fab_in_cfg_ready),
    .cfg_rsp_valid    (cfg_rsp_valid),
    .cfg_rsp_data     (cfg_rsp_data),
    .st_valid         (st_valid),
    .st_data          (st_data),
    .tx_valid         (tx_valid),
    .tx_data          (tx_data)
  );

  fabric_driver #(.NUM_VC(NUM_VC)) driver (
    .ck_fab           (ck_fab),
    .rst_fab_n        (rst_fab_n),
    .rst_tx_n         (rst_tx_n),
    .fab_in_valid     (fab_in_valid),
    .fab_in_vc        (fab_in_vc),
    .fab_in_cfg       (fab_in_cfg),
    .fab_in_data      (fab_in_data),
    .fab_in_ready     (fab_in_ready),
    .fab_in_cfg_ready (fab_in_cfg_ready),
    .cfg_rsp_valid    (cfg_rsp_valid),
    .cfg_rsp_data     (cfg_rsp_data)
  );

  link_partner #(.NUM_VC(NUM_VC)) partner (
    .ck_fab           (ck_fab),
    .ck_txf           (ck_txf),
    .ck_txh           (ck_txh),
    .rst_fab_n        (rst_fab_n),
    .rst_tx_n         (rst_tx_n),
    .tx_valid         (tx_valid),
    .tx_data          (tx_data),
    .st_valid         (st_valid),
    .st_data          (st_data),
    .fab_in_valid     (fab_in_valid),
    .fab_in_cfg       (fab_in_cfg),
    .fab_in_cfg_ready (fab_in_cfg_ready),
    .fab_in_data      (fab_in_data),
    .fab_in_ready     (fab_in_ready)
  );

  // half periods of 470 and 471 ps, so steady FULL operation sits on the limit
  always #0.5 ck_fab = ~ck_fab;

  initial begin
    #0.123;
    forever begin
      ck_txf = 1;
      #0.470;
      ck_txf = 0;
      #0.471;
    end
  end

  initial begin
    #0.611;
    forever begin
      ck_txh = 1;
      #0.941;
      ck_txh = 0;
      #0.941;
    end
  end

  // every pulse on the internal CK_TX net
  real last_edge = -1.0;
  real shortest_high = 1.0e9;
  real shortest_low = 1.0e9;
  int pulses = 0;
  logic clk_tx_probe;

  assign clk_tx_probe = dut.clk_tx;

  // per switch, from its write to the next switch's write
  int row = -1;
  real row_start[SWITCHES];
  real row_end[SWITCHES];
  real row_cycles[SWITCHES];
  bit row_half[SWITCHES];
  real row_high[SWITCHES];
  real row_low[SWITCHES];
  int row_flits[SWITCHES + 1];
  int row_lost[SWITCHES + 1];
  int row_duplicates[SWITCHES + 1];
  int row_reordered[SWITCHES + 1];

  always @(clk_tx_probe) begin
    if (judging && last_edge >= 0) begin
      pulses++;
      if (clk_tx_probe == 0 && $realtime - last_edge < shortest_high)
        shortest_high = $realtime - last_edge;
      if (clk_tx_probe == 1 && $realtime - last_edge < shortest_low)
        shortest_low = $realtime - last_edge;
      if (row >= 0 && clk_tx_probe == 0 && $realtime - last_edge < row_high[row])
        row_high[row] = $realtime - last_edge;
      if (row >= 0 && clk_tx_probe == 1 && $realtime - last_edge < row_low[row])
        row_low[row] = $realtime - last_edge;
      if ($realtime - last_edge < MIN_PULSE - 0.0005)
        fail($sformatf("CK_TX %0s pulse of %0.0f ps", clk_tx_probe ? "low" : "high", ($realtime - last_edge) * 1000.0));
    end
    last_edge = $realtime;
  end

  // each mux enable may change only while its own clock is low, which is what the
  // multicycle paths on the enables at the AO222 inputs assume
  logic full_enable_probe;
  logic half_enable_probe;

  assign full_enable_probe = dut.u_tx_clock_mux.full_enable;
  assign half_enable_probe = dut.u_tx_clock_mux.half_enable;

  always @(full_enable_probe) begin
    if (judging && ck_txf !== 1'b0)
      fail($sformatf("full-rate enable changed to %b while ck_txf was high", full_enable_probe));
  end

  always @(half_enable_probe) begin
    if (judging && ck_txh !== 1'b0)
      fail($sformatf("half-rate enable changed to %b while ck_txh was high", half_enable_probe));
  end

  function automatic void take_counts(input int index);
    row_flits[index] = partner.flits_seen;
    row_lost[index] = partner.flits_lost;
    row_duplicates[index] = partner.duplicates;
    row_reordered[index] = partner.out_of_sequence;
  endfunction

  task automatic print_switches();
    real worst = 0;
    int flits;
    int lost;
    int duplicated;
    int reordered;
    $display("switch  to    start_ns    end_ns  ck_txh_cycles  high_ps  low_ps  flits  lost  duplicated  reordered");
    for (int i = 0; i < SWITCHES; i++) begin
      flits = row_flits[i + 1] - row_flits[i];
      lost = row_lost[i + 1] - row_lost[i];
      duplicated = row_duplicates[i + 1] - row_duplicates[i];
      reordered = row_reordered[i + 1] - row_reordered[i];
      $display("%6d  %s %10.3f %10.3f %14.2f %8.0f %7.0f %6d %5d %11d %10d", i + 1, row_half[i] ? "HALF" : "FULL",
               row_start[i], row_end[i], row_cycles[i], row_high[i] * 1000.0, row_low[i] * 1000.0,
               flits, lost, duplicated, reordered);
      if (row_cycles[i] > worst)
        worst = row_cycles[i];
    end
    // the table recomputes the partner's own figure, so the two must agree
    if (worst > partner.switch_worst_cycles + 0.001 || worst < partner.switch_worst_cycles - 0.001)
      fail($sformatf("switch table worst %0.3f, partner worst %0.3f CK_TXH cycles", worst, partner.switch_worst_cycles));
  endtask

  initial begin
    test_name = "clock_pulse";
    score_restart();
    partner.period_full = 0.941;
    partner.period_half = 1.882;
    partner.round_trip_flits = 16.0;

    #2.3;
    rst_fab_n = 0;
    rst_tx_n = 0;
    #20.4;
    rst_tx_n = 1;
    #1.7;
    rst_fab_n = 1;
    judging = 1;
    while (fab_in_ready == 0)
      @(posedge ck_fab);

    driver.data_percent = 90;
    repeat (300) @(posedge ck_fab);
    for (int i = 0; i < SWITCHES; i++) begin
      driver.cfg_write(REG_CONTROL, (i % 2 == 0));
      while (partner.switches_done < i + 1 && $realtime < 100000.0) begin
        // the start as the partner takes it, the later of the write and the last switch
        if (partner.rate_write_time.size() != 0) begin
          row_start[i] = partner.rate_write_time[0] > partner.switch_reference ? partner.rate_write_time[0]
                         : partner.switch_reference;
          row_half[i] = partner.rate_queue[0];
          if (row != i) begin
            row_high[i] = 1.0e9;
            row_low[i] = 1.0e9;
            take_counts(i);
            row = i;
          end
        end
        @(posedge ck_fab);
      end
      row_end[i] = partner.switch_reference;
      row_cycles[i] = (row_end[i] - row_start[i]) / partner.period_half;
      repeat (150 + $urandom_range(300)) @(posedge ck_fab);
    end
    if (partner.switches_done != SWITCHES)
      fail($sformatf("%0d of %0d rate switches completed", partner.switches_done, SWITCHES));

    driver.data_percent = 0;
    repeat (400) @(posedge ck_fab);
    if (total_pending() != 0)
      fail($sformatf("%0d words never delivered", total_pending()));
    take_counts(SWITCHES);
    if (row != SWITCHES - 1)
      fail($sformatf("start of switch %0d never seen", row + 2));
    else
      print_switches();
    $display("%0d CK_TX pulses, shortest high %0.0f ps, shortest low %0.0f ps, worst switch %0.1f CK_TXH cycles",
             pulses, shortest_high * 1000.0, shortest_low * 1000.0, partner.switch_worst_cycles);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

endmodule
