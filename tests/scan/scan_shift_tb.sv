`timescale 1ns/1ps

module scan_shift_tb;
  parameter int NUM_SCAN = 18;
  parameter int CYCLES = 1024;

  logic                ck_scan = 1'b0;
  logic [NUM_SCAN-1:0] scan_in = '0;
  wire  [NUM_SCAN-1:0] scan_out;

  int          length [NUM_SCAN];
  logic        invert [NUM_SCAN];
  logic [63:0] pattern [NUM_SCAN];

  link_tx dut (
    .ck_fab      (1'b0),
    .ck_txf      (1'b0),
    .ck_txh      (1'b0),
    .ck_scan     (ck_scan),
    .rst_fab_n   (1'b1),
    .rst_tx_n    (1'b1),
    .scan_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .fab_in_valid(1'b0),
    .fab_in_vc   (4'd0),
    .fab_in_cfg  (1'b0),
    .fab_in_data (512'd0),
    .st_valid    (1'b0),
    .st_data     (64'd0)
  );

  always #5 ck_scan = ~ck_scan;

  // a walking 1 at cycle 0, the chain's random pattern from cycle 64
  function automatic logic stream(int chain, int cycle);
    if (cycle == 0) return 1'b1;
    if (cycle >= 64 && cycle < 128) return pattern[chain][cycle - 64];
    return 1'b0;
  endfunction

  string listing;
  int    file;
  int    errors = 0;
  logic  expected;

  initial begin

    if (!$value$plusargs("chains=%s", listing)) $fatal(1, "no +chains= listing");
    file = $fopen(listing, "r");
    if (file == 0) $fatal(1, "cannot open %s", listing);
    for (int chain = 0; chain < NUM_SCAN; chain++) begin
      if ($fscanf(file, "%d %d %h", length[chain], invert[chain], pattern[chain]) != 3)
        $fatal(1, "listing has fewer than %0d chains", NUM_SCAN);
    end
    $fclose(file);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge ck_scan);
      for (int chain = 0; chain < NUM_SCAN; chain++) begin
        if (cycle >= length[chain]) begin
          expected = stream(chain, cycle - length[chain]) ^ invert[chain];
          if (scan_out[chain] !== expected) begin
            if (errors < 20)
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            errors++;
          end
        end
        scan_in[chain] = stream(chain, cycle);
      end
    end

    for (int chain = 0; chain < NUM_SCAN; chain++)
      $display("chain %2d  %4d flip-flops  %s", chain, length[chain], invert[chain] ? "inverted" : "true");
    if (errors == 0) $display("SCAN SHIFT PASS");
    else $display("SCAN SHIFT FAIL: %0d mismatches", errors);
    $finish;
  end
endmodule
