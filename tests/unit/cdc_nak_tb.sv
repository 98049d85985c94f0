`timescale 1ps/1ps

module cdc_nak_tb;

  localparam int FAB_PERIOD = 1000;

  int tx_high = 470;
  int tx_low = 471;

  logic clk_fab = 1'b0;
  logic clk_tx = 1'b0;

  always #(FAB_PERIOD / 2) clk_fab = !clk_fab;

  // a rate switch stops CK_TX low for a while; the bound then counts from the first edge after
  bit  tx_stop = 1'b0;
  time tx_restart = 0;

  always begin
    #(tx_low);
    if (tx_stop) begin
      wait (!tx_stop);
      tx_restart = $time;
    end
    clk_tx = 1'b1;
    #(tx_high);
    clk_tx = 1'b0;
  end

  logic        fab_link_rst = 1'b1;
  logic        tx_link_rst = 1'b1;
  logic        nak_take = 1'b0;
  logic [11:0] nak_take_seq = '0;
  logic [7:0]        nak_valid;
  logic [7:0][11:0]  nak_seq;
  logic [7:0]        nak_upper;

  // named ports only, so that an added output is left open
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

  typedef enum int {DUPLICATE, LATE, LOST, WAITING, COUNT} error_kind_t;
  string kind_names [5] = '{"duplicate", "late", "lost", "waiting", "count"};

  int errors = 0;
  int kind_errors [5];

  // the first few of each kind are printed
  task automatic fail(input error_kind_t kind, input string message);
    if (kind_errors[kind] < 5) $display("ERROR: %s at %0t ps", message, $time);
    kind_errors[kind]++;
    errors++;
  endtask

  // latest CK_TX edge that may act on a NAK, counted from the CK_FAB edge that samples nak_take.
  // the Transmission budget is 10 CK_TX cycles from the status word at the pins to the first
  // replayed word. one CK_FAB cycle goes to the status word register ahead of nak_take, and
  // three CK_TX edges follow the edge that acts on nak_valid (replay buffer request, buffer read,
  // output register), so that edge must come within 8 CK_TX periods less one CK_FAB period.
  time bound;

  // NAKs taken and not yet seen in CK_TX
  logic [11:0] expected_seq [$];
  time         expected_time [$];
  int          expected_group [$];
  int          group = 0;
  int          group_taken [5][6];
  int          group_lost [5][6];
  int          taken = 0;
  int          delivered = 0;
  time         worst = 0;
  bit          bad_seq = 1'b0;

  always @(posedge clk_fab) begin
    if (nak_take && !fab_link_rst) begin
      expected_seq.push_back(nak_take_seq);
      expected_time.push_back($time);
      expected_group.push_back(group);
      group_taken[group / 8][group % 8]++;
      taken++;
    end
  end

  // rows in use as the write side sees them
  int most_rows = 0;

  always @(posedge clk_fab) begin
    if ($countones(u_nak_sync.write_toggle ^ u_nak_sync.read_toggle_fab) > most_rows) begin
      most_rows = $countones(u_nak_sync.write_toggle ^ u_nak_sync.read_toggle_fab);
    end
  end

  task automatic lose();
    int lost_group;
    lost_group = expected_group.pop_front();
    group_lost[lost_group / 8][lost_group % 8]++;
    void'(expected_seq.pop_front());
    void'(expected_time.pop_front());
  endtask

  // the edge that acts on nak_valid sees the value of the cycle before it. the NAKs offered in
  // one cycle fill the slots marked upper from the lowest, then the others from slot 0, in the
  // order taken, and a slot that names a later NAK shows that the ones ahead of it were lost
  always @(posedge clk_tx) begin
    if (!tx_link_rst) begin
      int order [8];
      int n;
      n = 0;
      for (int slot = 0; slot < 8; slot++) if (nak_upper[slot]) order[n++] = slot;
      for (int slot = 0; slot < 8; slot++) if (!nak_upper[slot]) order[n++] = slot;
      for (int k = 0; k < 8; k++) begin
        int slot;
        slot = order[k];
        if (nak_valid[slot] && k > 0 && !nak_valid[order[k - 1]]) begin
          fail(DUPLICATE, $sformatf("slot %0d offered out of order", slot));
        end
        if (nak_valid[slot]) begin
          int match;
          match = -1;
          for (int k = 0; k < expected_seq.size(); k++) begin
            if (match < 0 && expected_seq[k] == (bad_seq ? nak_seq[slot] - 12'd1 : nak_seq[slot])) match = k;
          end
          if (match < 0) begin
            fail(DUPLICATE, $sformatf("slot %0d offers flit %0d, which no waiting NAK names (duplicate or wrong flit)",
                                      slot, nak_seq[slot]));
          end else begin
            time delay;
            for (int k = 0; k < match; k++) begin
              fail(LOST, $sformatf("NAK of flit %0d taken at %0t ps lost, the next slot names flit %0d",
                                   expected_seq[0], expected_time[0], nak_seq[slot]));
              lose();
            end
            delay = $time - ((tx_restart > expected_time[0]) ? tx_restart : expected_time[0]);
            if (delay > worst) worst = delay;
            if (delay > bound) begin
              fail(LATE, $sformatf("NAK of flit %0d acted on %0d ps after it was taken, bound %0d ps",
                                   nak_seq[slot], delay, bound));
            end
            void'(expected_seq.pop_front());
            void'(expected_time.pop_front());
            void'(expected_group.pop_front());
          end
          delivered++;
        end
      end
    end
  end

  // a NAK still waiting well past the bound is lost
  always @(posedge clk_tx) begin
    if (expected_time.size() > 0 && !tx_stop && $time - ((tx_restart > expected_time[0]) ? tx_restart : expected_time[0]) > bound + 4 * (tx_high + tx_low)) begin
      fail(LOST, $sformatf("NAK of flit %0d taken at %0t ps never came out", expected_seq[0], expected_time[0]));
      lose();
    end
  end

  // flit numbers change on every idle cycle, so a capture in the wrong cycle shows. each NAK
  // names a different flit, in no particular order
  int serial = 0;

  task automatic idle(input int cycles);
    repeat (cycles) begin
      nak_take <= 1'b0;
      nak_take_seq <= 12'($urandom);
      @(posedge clk_fab);
    end
  endtask

  // groups are counted by size (1, 2, 3, 8 or 24) and spacing
  task automatic take_group(input int count, input int spacing);
    group = 8 * ((count == 24) ? 4 : (count == 8) ? 3 : count - 1) + spacing;
    for (int k = 0; k < count; k++) begin
      nak_take <= 1'b1;
      nak_take_seq <= 12'(serial * 1103);
      serial++;
      @(posedge clk_fab);
      idle(spacing - 1);
    end
    nak_take <= 1'b0;
  endtask

  task automatic settle(input int phase);
    idle(30);
    if (expected_seq.size() != 0) fail(WAITING, $sformatf("%0d NAKs still waiting", expected_seq.size()));
    idle(phase);
  endtask

  initial begin
    string rate;
    rate = "FULL";
    if ($test$plusargs("half")) begin
      tx_high = 941;
      tx_low = 941;
      rate = "HALF";
    end
    if ($test$plusargs("bad_seq")) bad_seq = 1'b1;
    foreach (kind_errors[kind]) kind_errors[kind] = 0;
    foreach (group_taken[size, spacing]) begin
      group_taken[size][spacing] = 0;
      group_lost[size][spacing] = 0;
    end
    bound = 8 * (tx_high + tx_low) - FAB_PERIOD;
    if ($test$plusargs("bad_bound")) bound = 2 * (tx_high + tx_low) - FAB_PERIOD;

    repeat (4) @(posedge clk_tx);
    tx_link_rst <= 1'b0;
    repeat (4) @(posedge clk_fab);
    fab_link_rst <= 1'b0;
    repeat (4) @(posedge clk_fab);

    // single NAKs, then pairs and triples 1 to 5 CK_FAB cycles apart; the CK_TX phase at the
    // sampling edge moves by the period difference on every CK_FAB cycle, so the extra wait
    // walks each spacing across the phases
    for (int phase = 0; phase < 17; phase++) begin
      take_group(1, 1);
      settle(phase);
    end
    for (int spacing = 1; spacing <= 5; spacing++) begin
      for (int count = 2; count <= 3; count++) begin
        for (int phase = 0; phase < 17; phase++) begin
          take_group(count, spacing);
          settle(phase);
        end
      end
    end

    // bursts on consecutive CK_FAB cycles, at both rates
    for (int phase = 0; phase < 17; phase++) begin
      take_group(8, 1);
      settle(phase);
      take_group(24, 1);
      settle(phase);
    end

    // bursts across a CK_TX stop of 12 ns, longer than the gap of a rate switch
    for (int phase = 0; phase < 17; phase++) begin
      fork
        take_group(24, 1);
        begin
          repeat (4 + phase) @(posedge clk_fab);
          tx_stop = 1'b1;
          #12000;
          tx_stop = 1'b0;
        end
      join
      settle(phase);
    end

    repeat (20) @(posedge clk_fab);
    for (int size = 0; size < 5; size++) begin
      for (int spacing = 1; spacing <= 5; spacing++) begin
        if (group_taken[size][spacing] > 0) begin
          $display("groups of %0d, %0d CK_FAB cycles apart: %0d NAKs taken, %0d lost", (size == 4) ? 24 : (size == 3) ? 8 : size + 1,
                   spacing, group_taken[size][spacing], group_lost[size][spacing]);
        end
      end
    end
    $display("%s: %0d NAKs taken, %0d delivered, worst %0d ps, bound %0d ps, at most %0d rows in use", rate, taken,
             delivered, worst, bound, most_rows);
    if (delivered != taken) fail(COUNT, $sformatf("%0d NAKs taken but %0d delivered", taken, delivered));
    for (int kind = 0; kind < 5; kind++) begin
      if (kind_errors[kind] > 0) $display("%0d %s", kind_errors[kind], kind_names[kind]);
    end
    if (errors == 0) begin
      $display("PASS cdc_nak");
    end else begin
      $display("FAIL cdc_nak (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #20000000;
    $display("FAIL cdc_nak (watchdog)");
    $finish;
  end

endmodule
