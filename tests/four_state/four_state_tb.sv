`timescale 1ps/1ps

module four_state_tb;
  localparam int NUM_VC = 5;

  logic ck_fab = 1'b0;
  logic ck_txf = 1'b0;
  logic ck_txh = 1'b0;
  logic phy_running = 1'b1;
  logic rst_fab_n = 1'b1;
  logic rst_tx_n = 1'b1;

  wire [17:0]       scan_out;
  wire [NUM_VC-1:0] fab_in_ready;
  wire              fab_in_cfg_ready;
  wire              cfg_rsp_valid;
  wire [31:0]       cfg_rsp_data;
  wire              tx_valid;
  wire [511:0]      tx_data;

  link_tx #(.NUM_VC(NUM_VC)) dut (
    .ck_fab          (ck_fab),
    .ck_txf          (ck_txf),
    .ck_txh          (ck_txh),
    .ck_scan         (1'b0),
    .rst_fab_n       (rst_fab_n),
    .rst_tx_n        (rst_tx_n),
    .scan_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (18'd0),
    .scan_out        (scan_out),
    .fab_in_valid    (1'b0),
    .fab_in_vc       (4'd0),
    .fab_in_cfg      (1'b0),
    .fab_in_data     (512'd0),
    .fab_in_ready    (fab_in_ready),
    .fab_in_cfg_ready(fab_in_cfg_ready),
    .cfg_rsp_valid   (cfg_rsp_valid),
    .cfg_rsp_data    (cfg_rsp_data),
    .st_valid        (1'b0),
    .st_data         (64'd0),
    .tx_valid        (tx_valid),
    .tx_data         (tx_data)
  );

  // periods of constraints/clocks.sdc
  always #500 ck_fab = ~ck_fab;
  always #471 if (phy_running) ck_txf = ~ck_txf;
  always #941 if (phy_running) ck_txh = ~ck_txh;

  // Which outputs must be known: a pin clears its own side's outputs at once and the
  // other side's within 3 cycles of that side's clock, and after release all of them.
  logic fab_pin_low = 1'b0;
  logic tx_pin_low = 1'b0;
  logic released = 1'b0;
  int   fab_edges = 0;
  int   tx_edges = 0;
  int   errors = 0;
  int   samples = 0;

  function automatic logic unknown(logic [511:0] value);
    // a reduction xor is X when any bit is X or Z
    return (^value) === 1'bx;
  endfunction

  task automatic sample(string clock);
    logic fab_known;
    logic ready_known;
    logic tx_known;
    fab_known = released || fab_pin_low;
    ready_known = fab_known || (tx_pin_low && fab_edges >= 3);
    tx_known = released || tx_pin_low || (fab_pin_low && tx_edges >= 3);
    if (!(fab_known || ready_known || tx_known)) return;
    samples++;
    if ((fab_known && unknown({fab_in_cfg_ready, cfg_rsp_valid})) ||
        (ready_known && unknown(fab_in_ready)) ||
        (tx_known && unknown(tx_valid)) ||
        (tx_valid === 1'b1 && unknown(tx_data))) begin
      if (errors < 20)
        $display("%0t ps %s: fab_in_ready %b fab_in_cfg_ready %b cfg_rsp_valid %b tx_valid %b tx_data known %b",
                 $time, clock, fab_in_ready, fab_in_cfg_ready, cfg_rsp_valid, tx_valid, !unknown(tx_data));
      errors++;
    end
  endtask

  always @(posedge ck_fab) begin
    sample("ck_fab");
    if (fab_pin_low || tx_pin_low) fab_edges++;
  end

  always @(posedge ck_txf) sample("ck_txf");

  // the 3 cycles count on the muxed clock, which runs only once its select is known
  always @(posedge dut.clk_tx) if (fab_pin_low || tx_pin_low) tx_edges++;

  always @(posedge ck_txh) sample("ck_txh");

  string pins;
  logic  phy_stopped;

  initial begin
    if (!$value$plusargs("reset=%s", pins)) pins = "both";
    phy_stopped = $test$plusargs("phy_stopped");

    // The async reset flip-flops clear only on a falling edge, so the pins start high;
    // they fall before the first clock edge, which could otherwise clear an unreset register.
    #100;
    fab_pin_low = pins != "tx";
    tx_pin_low = pins != "fab";
    rst_fab_n = !fab_pin_low;
    rst_tx_n = !tx_pin_low;
    if (phy_stopped) phy_running = 1'b0;
    #40000;
    rst_fab_n = 1'b1;
    rst_tx_n = 1'b1;
    released = 1'b1;
    #20000;
    phy_running = 1'b1;
    #200000;

    if (phy_stopped) pins = {pins, ", PHY clocks stopped"};
    $display("reset %s: %0d samples, %0d with X or Z", pins, samples, errors);
    if (errors == 0 && samples > 0) $display("FOUR STATE PASS");
    $finish;
  end
endmodule
