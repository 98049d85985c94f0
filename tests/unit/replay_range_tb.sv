`timescale 1ps/1ps

module replay_range_tb;

  localparam int TIMEOUT = 102;
  localparam int NO_REPLAY = 4096;

  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;

  always begin
    #471 clk = 1'b1;
    #470 clk = 1'b0;
  end

  always @(posedge clk) cycle <= cycle + 1;

  logic [11:0] ack_seq = 12'hFFF;
  logic        nak_valid = 1'b0;
  logic [11:0] nak_seq = '0;
  logic        tx_hold = 1'b0;
  logic [11:0] tx_next_seq;
  logic        crc_valid;
  logic [1:0]  crc_index;
  logic        crc_data;
  logic [11:0] crc_seq;
  logic        out_valid;
  logic [1:0]  out_index;
  logic        frame_advance;
  logic        frame_advance_next;
  logic        frame_load;
  logic        write_request;
  logic [6:0]  write_seq;
  logic [1:0]  write_index;
  logic        read_request;
  logic [6:0]  read_seq;
  logic [1:0]  read_index;
  logic        hold_quiet;
  logic        link_down;
  logic        replaying;
  logic [15:0] cnt_nak_replays;
  logic [15:0] cnt_timer_replays;

  replay_ctrl u_replay_ctrl (
    .clk               (clk),
    .rst               (rst),
    .ack_seq           (ack_seq),
    .nak_valid         ({7'd0, nak_valid}),
    .nak_seq           ({84'd0, nak_seq}),
    .nak_upper         (8'hFF),
    .replay_timeout    (16'(TIMEOUT)),
    .replay_limit      (4'd15),
    .tx_hold           (tx_hold),
    .tx_next_seq       (tx_next_seq),
    .crc_valid         (crc_valid),
    .crc_index         (crc_index),
    .crc_data          (crc_data),
    .crc_seq           (crc_seq),
    .out_valid         (out_valid),
    .out_index         (out_index),
    .frame_advance     (frame_advance),
    .frame_advance_next(frame_advance_next),
    .frame_load        (frame_load),
    .write_request     (write_request),
    .write_seq         (write_seq),
    .write_index       (write_index),
    .read_request      (read_request),
    .read_seq          (read_seq),
    .read_index        (read_index),
    .hold_quiet        (hold_quiet),
    .link_down         (link_down),
    .replaying         (replaying),
    .cnt_nak_replays   (cnt_nak_replays),
    .cnt_timer_replays (cnt_timer_replays)
  );

  int    errors = 0;
  int    run_errors = 0;
  int    runs = 0;
  int    failed_runs = 0;
  string run_name = "";

  // one message a run is printed
  task automatic fail(input string message);
    if (run_errors < 1) $display("ERROR: %s: %s (cycle %0d)", run_name, message, cycle);
    run_errors++;
    errors++;
  endtask

  task automatic end_run();
    runs++;
    if (run_errors > 0) failed_runs++;
    if (run_errors > 1) $display("ERROR: %s: %0d more errors", run_name, run_errors - 1);
    run_errors = 0;
  endtask

  // frame and CRC stages of the normal pipeline, which move only under frame_advance. data flits
  // are numbered as their first word enters the frame stage, while the window allows
  int          data_left = 0;
  logic [11:0] next_seq;
  logic        frame_valid;
  logic [1:0]  frame_index;
  logic        frame_data;
  logic [11:0] frame_seq;

  assign tx_next_seq = next_seq;

  always @(posedge clk) begin
    if (rst) begin
      next_seq <= '0;
      frame_valid <= 1'b0;
      frame_index <= 2'd3;
      frame_data <= 1'b0;
      frame_seq <= '0;
      crc_valid <= 1'b0;
      crc_index <= '0;
      crc_data <= 1'b0;
      crc_seq <= '0;
      out_valid <= 1'b0;
      out_index <= '0;
    end else if (frame_advance) begin
      out_valid <= crc_valid;
      out_index <= crc_index;
      crc_valid <= frame_valid;
      crc_index <= frame_index;
      crc_data <= frame_data;
      crc_seq <= frame_seq;
      frame_valid <= 1'b1;
      frame_index <= frame_index + 2'd1;
      if (frame_index == 2'd3) begin
        if (data_left > 0 && 12'(next_seq - ack_seq - 12'd1) < 12'd128) begin
          frame_data <= 1'b1;
          frame_seq <= next_seq;
          next_seq <= next_seq + 12'd1;
          data_left <= data_left - 1;
        end else begin
          frame_data <= 1'b0;
          frame_seq <= next_seq;
        end
      end
    end
  end

  // newest data flit that has left, as the last word of a data flit moves to the output
  logic [11:0] newest = 12'hFFF;
  bit          any_sent = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      newest <= 12'hFFF;
      any_sent <= 1'b0;
    end else if (frame_load && crc_data && crc_index == 2'd3) begin
      newest <= crc_seq;
      any_sent <= 1'b1;
    end
  end

  // flit last written to each row since the link reset, -1 for none
  int row_flit [128];

  always @(posedge clk) begin
    if (rst) begin
      foreach (row_flit[row]) row_flit[row] <= -1;
    end else if (write_request && write_index == 2'd0) begin
      row_flit[write_seq] <= int'(crc_seq);
    end
  end

  // replay reads. a flit read is four words 0 to 3 of one row; a flit read of the row after the
  // previous one continues the replay, any other starts a new one. every replayed flit must lie
  // from replay_low (the named or the oldest unacknowledged flit) to the newest flit that left
  int          replay_low = NO_REPLAY;
  int          low_shift = 0;
  int          flits_read = 0;
  int          low_flits_read = 0;
  int          replays = 0;
  logic [6:0]  flit_row;
  logic [1:0]  word_expected = 2'd0;
  int          replay_first;
  int          replay_flits = 0;

  always @(posedge clk) begin
    if (rst) begin
      word_expected <= 2'd0;
    end else if (read_request) begin
      if (read_index != word_expected) begin
        fail($sformatf("replay read of word %0d, expected word %0d", read_index, word_expected));
      end
      if (read_index == 2'd0) begin
        int  flit;
        bit  continues;
        flit = row_flit[read_seq];
        continues = flits_read > 0 && read_seq == flit_row + 7'd1 && replay_flits > 0;
        if (!continues) begin
          replays++;
          replay_first = flit;
          replay_flits = 0;
        end
        replay_flits++;
        if (replay_low == NO_REPLAY || !any_sent) begin
          fail($sformatf("replay read of row %0d where no replay may run (newest flit %0d)", read_seq, newest));
        end else if (flit < 0) begin
          fail($sformatf("replay reads row %0d, not written since the link reset, outside flits %0d to %0d (the named or oldest unacknowledged flit to the newest flit that left)",
                         read_seq, replay_low, newest));
        end else if (12'(flit - replay_low) > 12'(newest - 12'(replay_low))) begin
          fail($sformatf("replay reads row %0d (flit %0d), outside flits %0d to %0d (the named or oldest unacknowledged flit to the newest flit that left)",
                         read_seq, flit, replay_low, newest));
        end else if (replay_flits > int'(12'(newest - 12'(replay_first))) + 1) begin
          fail($sformatf("replay from flit %0d runs on past the newest flit %0d", replay_first, newest));
        end
        if (flit == replay_low) low_flits_read++;
        flit_row = read_seq;
        flits_read++;
      end
      word_expected <= read_index + 2'd1;
    end
  end

  // CK_TX link reset
  task automatic restart_link();
    rst <= 1'b1;
    ack_seq <= 12'hFFF;
    nak_valid <= 1'b0;
    tx_hold <= 1'b0;
    data_left = 0;
    replay_low = NO_REPLAY;
    flits_read = 0;
    low_flits_read = 0;
    replays = 0;
    replay_flits = 0;
    repeat (3) @(posedge clk);
    rst <= 1'b0;
  endtask

  // timer case: flits 0 to 343 are acknowledged 16 cycles after they leave, flit 344 is
  // acknowledged only at step cycles after the ack of flit 343; idle flits follow it
  logic [11:0] newest_history [64];

  always @(posedge clk) newest_history[cycle % 64] <= any_sent ? newest : 12'hFFF;

  task automatic timer_case(input int step);
    int last_ack_cycle;
    run_name = $sformatf("timer, ack of flit 344 %0d cycles after the ack of flit 343", step);
    foreach (newest_history[k]) newest_history[k] = 12'hFFF;
    restart_link();
    data_left = 345;
    last_ack_cycle = -1;
    while (last_ack_cycle < 0 || cycle < last_ack_cycle + step) begin
      logic [11:0] lagged;
      @(posedge clk);
      lagged = newest_history[(cycle + 64 - 16) % 64];
      if (lagged != 12'hFFF && lagged != 12'd344 && lagged != ack_seq) begin
        ack_seq <= lagged;
        if (lagged == 12'd343) last_ack_cycle = cycle;
      end
      if (any_sent && newest == 12'd344) replay_low = 344 + low_shift;
    end
    ack_seq <= 12'd344;
    repeat (3 * TIMEOUT) @(posedge clk);
    if (newest != 12'd344) fail($sformatf("newest flit %0d, expected 344", newest));
    end_run();
  endtask

  // NAK under a rate switch hold: flits 0 and 1 of a new link have left and are not acknowledged,
  // tx_hold rises, a NAK of flit 1 is taken nak_at cycles later and flits 0 and 1 are
  // acknowledged ack_delay cycles after the NAK, one a cycle as through the ack crossing. the
  // hold falls hold_length cycles after it rose
  task automatic hold_case(input int nak_at, input int ack_delay);
    int hold_length;
    hold_length = 24;
    run_name = $sformatf("hold, NAK %0d cycles into the hold, acks %0d cycles later", nak_at, ack_delay);

    // rows 0 to 5 hold flits of the link before the reset
    restart_link();
    data_left = 6;
    ack_seq <= 12'hFFF;
    repeat (60) @(posedge clk);
    ack_seq <= 12'd5;
    repeat (10) @(posedge clk);

    restart_link();
    data_left = 2;
    wait (any_sent && newest == 12'd1);
    repeat (6) @(posedge clk);
    tx_hold <= 1'b1;
    fork
      begin
        repeat (nak_at) @(posedge clk);
        replay_low = 1 + low_shift;
        nak_valid <= 1'b1;
        nak_seq <= 12'd1;
        @(posedge clk);
        nak_valid <= 1'b0;
        repeat (ack_delay - 1) @(posedge clk);
        ack_seq <= 12'd0;
        @(posedge clk);
        ack_seq <= 12'd1;
      end
      begin
        repeat (hold_length) @(posedge clk);
        tx_hold <= 1'b0;
      end
    join
    repeat (60) @(posedge clk);
    if (low_flits_read == 0) fail("flit 1 was not sent again after its NAK");
    end_run();
  endtask

  initial begin
    string only;
    only = "";
    void'($value$plusargs("only=%s", only));
    if ($test$plusargs("bad_low")) low_shift = 1;

    if (only == "" || only == "timer") begin
      for (int step = 85; step <= 115; step++) timer_case(step);
    end
    if (only == "" || only == "hold") begin
      for (int nak_at = 2; nak_at <= 22; nak_at += 4) begin
        for (int ack_delay = 1; ack_delay <= 25 - nak_at; ack_delay += 3) hold_case(nak_at, ack_delay);
      end
    end

    $display("%0d of %0d runs failed", failed_runs, runs);
    if (errors == 0) begin
      $display("PASS replay_range");
    end else begin
      $display("FAIL replay_range (%0d errors)", errors);
    end
    $finish;
  end

endmodule
