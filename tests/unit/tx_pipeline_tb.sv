`timescale 1ns / 1ps

module tx_pipeline_tb #(
  parameter int NUM_VC = 8
);

  localparam int DEPTH = (NUM_VC <= 4) ? 32 : (NUM_VC <= 8) ? 16 : 8;
  localparam int PTRW = (DEPTH == 32) ? 5 : (DEPTH == 16) ? 4 : 3;
  localparam int MAX_WORDS = 4096;

  // test knobs
  int vc_mask = 1;
  int words_per_vc = 200;
  int round_trip = 200;
  int crossing = 5;
  int run_cycles = 3000;
  int nak_cycle = -1;
  int nak_back = 0;
  int second_nak_cycle = -1;
  int second_nak_back = 0;
  int hold_cycle = -1;
  int hold_length = 20;
  int ack_stop = -1;
  int timeout = 1024;
  int limit = 8;
  int limit_slots = 2048;
  int returns = 1;
  int extra_return = 0;
  int limit_cycle = -1;
  int new_limit_slots = 0;
  string log_name = "tx.log";

  logic clk_tx = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;

  always #0.47 clk_tx = ~clk_tx;

  always_ff @(posedge clk_tx) begin
    cycle <= cycle + 1;
  end

  // unit under test: the CK_TX half wired as in the top
  logic                      fetch_enable;
  logic                      align_enable;
  logic                      frame_advance;
  logic                      frame_advance_next;
  logic                      clk_fetch;
  logic                      clk_align;
  logic                      clk_frame;
  logic                      tx_cfg_update;
  logic [NUM_VC-1:0][11:0]   credit_limit;
  logic [NUM_VC-1:0][15:0]   credit_return;
  logic [NUM_VC-1:0][PTRW:0] q_wr_ptr;
  logic [NUM_VC-1:0][PTRW:0] q_rd_ptr;
  logic                      q_rd_en;
  logic [6:0]                q_rd_addr;
  logic [511:0]              q_rd_data;
  logic                      grant_allowed;
  logic                      grant_valid;
  logic [3:0]                grant_vc;
  logic [15:0]               cnt_credit_errors;
  logic [11:0]               ack_seq;
  logic                      nak_valid;
  logic [11:0]               nak_seq;
  logic                      link_down;
  logic [NUM_VC-1:0][15:0]   rev_credit;
  logic [511:0]              header_word;
  logic [1:0]                header_index;
  logic [511:0]              frame_word;
  logic                      frame_valid;
  logic [1:0]                frame_index;
  logic                      frame_data;
  logic [11:0]               frame_seq;
  logic [11:0]               tx_next_seq;
  logic [15:0]               cnt_data_flits;
  logic [511:0]              crc_word;
  logic                      crc_valid;
  logic [1:0]                crc_index;
  logic                      crc_data;
  logic [11:0]               crc_seq;
  logic [511:0]              out_word;
  logic                      out_valid;
  logic [1:0]                out_index;
  logic                      frame_load;
  logic                      write_request;
  logic [6:0]                write_seq;
  logic [1:0]                write_index;
  logic                      read_request;
  logic [6:0]                read_seq;
  logic [1:0]                read_index;
  logic                      hold_quiet;
  logic                      replaying;
  logic [15:0]               cnt_nak_replays;
  logic [15:0]               cnt_timer_replays;
  logic [511:0]              replay_word;
  logic                      replay_valid;
  logic                      tx_hold;
  logic                      tx_valid;
  logic [511:0]              tx_data;
  logic                      tx_flit_done;

  clock_gate u_fetch_gate (.clk(clk_tx), .enable(fetch_enable), .scan_en(1'b0), .gated_clk(clk_fetch));
  clock_gate u_align_gate (.clk(clk_tx), .enable(align_enable), .scan_en(1'b0), .gated_clk(clk_align));
  clock_gate u_frame_gate (.clk(clk_tx), .enable(frame_advance), .scan_en(1'b0), .gated_clk(clk_frame));

  credit_arbiter #(.NUM_VC(NUM_VC), .PTRW(PTRW)) u_credit_arbiter (
    .clk_tx(clk_tx), .clk_fetch(clk_fetch), .rst(rst), .tx_cfg_update(tx_cfg_update),
    .credit_limit(credit_limit), .credit_return(credit_return), .q_wr_ptr(q_wr_ptr),
    .grant_allowed(grant_allowed), .grant_valid(grant_valid), .grant_vc(grant_vc),
    .cnt_credit_errors(cnt_credit_errors));

  flit_packer #(.NUM_VC(NUM_VC), .PTRW(PTRW)) u_flit_packer (
    .clk_tx(clk_tx), .clk_fetch(clk_fetch), .clk_align(clk_align), .clk_frame(clk_frame), .rst(rst),
    .frame_advance(frame_advance), .frame_advance_next(frame_advance_next),
    .fetch_enable(fetch_enable), .align_enable(align_enable),
    .grant_allowed(grant_allowed), .grant_valid(grant_valid), .grant_vc(grant_vc),
    .q_rd_en(q_rd_en), .q_rd_addr(q_rd_addr), .q_rd_ptr(q_rd_ptr), .q_rd_data(q_rd_data),
    .ack_seq(ack_seq), .link_down(link_down), .rev_ack(12'h5A5), .rev_nak_count(8'h3C),
    .rev_nak_seq(12'h987), .rev_credit(rev_credit),
    .header_word(header_word), .header_index(header_index),
    .frame_word(frame_word), .frame_valid(frame_valid), .frame_index(frame_index),
    .frame_data(frame_data), .frame_seq(frame_seq),
    .tx_next_seq(tx_next_seq), .cnt_data_flits(cnt_data_flits));

  crc64 u_crc64 (
    .clk(clk_frame), .rst(rst), .header_word(header_word),
    .frame_word(frame_word), .frame_valid(frame_valid), .frame_index(frame_index),
    .frame_data(frame_data), .frame_seq(frame_seq),
    .crc_word(crc_word), .crc_valid(crc_valid), .crc_index(crc_index), .crc_data(crc_data), .crc_seq(crc_seq));

  fec_encoder u_fec_encoder (
    .clk(clk_frame), .rst(rst), .header_word(header_word), .frame_index(frame_index),
    .crc_word(crc_word), .crc_valid(crc_valid), .crc_index(crc_index),
    .out_word(out_word), .out_valid(out_valid), .out_index(out_index));

  replay_ctrl u_replay_ctrl (
    .clk(clk_tx), .rst(rst), .ack_seq(ack_seq), .nak_valid({7'd0, nak_valid}), .nak_seq({84'd0, nak_seq}), .nak_upper(8'hFF),
    .replay_timeout(16'(timeout)), .replay_limit(4'(limit)), .tx_hold(tx_hold), .tx_next_seq(tx_next_seq),
    .crc_valid(crc_valid), .crc_index(crc_index), .crc_data(crc_data), .crc_seq(crc_seq),
    .out_valid(out_valid), .out_index(out_index),
    .frame_advance(frame_advance), .frame_advance_next(frame_advance_next), .frame_load(frame_load),
    .write_request(write_request), .write_seq(write_seq), .write_index(write_index),
    .read_request(read_request), .read_seq(read_seq), .read_index(read_index),
    .hold_quiet(hold_quiet), .link_down(link_down), .replaying(replaying),
    .cnt_nak_replays(cnt_nak_replays), .cnt_timer_replays(cnt_timer_replays));

  replay_buffer u_replay_buffer (
    .clk(clk_tx), .rst(rst), .write_request(write_request), .write_seq(write_seq),
    .write_index(write_index), .write_word(out_word), .read_request(read_request),
    .read_seq(read_seq), .read_index(read_index), .read_word(replay_word), .read_valid(replay_valid));

  tx_output u_tx_output (
    .clk(clk_tx), .rst(rst), .tx_valid_clr_n(1'b1), .frame_load(frame_load), .out_word(out_word),
    .replay_word(replay_word), .replay_valid(replay_valid), .hold_quiet(hold_quiet),
    .tx_valid(tx_valid), .tx_data(tx_data), .tx_flit_done(tx_flit_done));

  // queue model: one word a cycle from the fabric, pointers seen after a crossing delay
  logic [511:0]        queue_memory [128];
  int                  written [NUM_VC];
  int                  write_history [NUM_VC][64];
  int                  read_history [NUM_VC][64];
  int                  next_vc = 0;
  int                  log_file;

  function automatic logic [511:0] word_content(int vc, int index);
    logic [511:0] value;
    for (int k = 0; k < 16; k++) begin
      value[32*k +: 32] = {4'(vc), 12'(index), 4'(k), 12'(vc * 37 + index * 11 + k * 5)};
    end
    return value;
  endfunction

  always_ff @(posedge clk_tx) begin
    if (q_rd_en) begin
      q_rd_data <= queue_memory[q_rd_addr];
    end
  end

  always_ff @(posedge clk_tx) begin
    int chosen;
    chosen = -1;
    for (int k = 0; k < NUM_VC; k++) begin
      int v;
      int read_seen;
      v = (next_vc + k) % NUM_VC;
      read_seen = read_history[v][(cycle - crossing + 64) % 64];
      if (chosen < 0 && !rst && vc_mask[v] && written[v] < words_per_vc && ((written[v] - read_seen) & (2*DEPTH - 1)) < DEPTH) begin
        chosen = v;
      end
    end
    if (chosen >= 0 && cycle % 17 != 0) begin
      queue_memory[chosen * DEPTH + written[chosen] % DEPTH] <= word_content(chosen, written[chosen]);
      $fwrite(log_file, "queue %0d %0d %h\n", chosen, written[chosen], word_content(chosen, written[chosen]));
      written[chosen] <= written[chosen] + 1;
      next_vc <= (chosen + 1) % NUM_VC;
    end
    for (int v = 0; v < NUM_VC; v++) begin
      write_history[v][cycle % 64] <= written[v];
    end
  end

  // the fabric sees the read pointer itself, as through the Gray crossing
  always_ff @(posedge clk_tx) begin
    for (int v = 0; v < NUM_VC; v++) begin
      read_history[v][cycle % 64] <= int'(q_rd_ptr[v]);
    end
  end

  always_comb begin
    for (int v = 0; v < NUM_VC; v++) begin
      q_wr_ptr[v] = (PTRW+1)'(write_history[v][(cycle - crossing + 64) % 64]);
    end
  end

  // partner model: acks and credit returns after the round trip, from the flits seen at the output
  int   newest_seen = -1;
  int   ack_history [4096];
  int   slots_freed [NUM_VC];
  int   slot_history [NUM_VC][1024];
  int   word_position = 0;
  logic [511:0] first_word;

  always_ff @(posedge clk_tx) begin
    if (tx_valid) begin
      $fwrite(log_file, "tx %0d %h\n", cycle, tx_data);
      if (word_position == 0 && tx_data[0]) begin
        int seq;
        seq = int'(tx_data[12:1]);
        if (seq > newest_seen || newest_seen - seq > 2048) begin
          newest_seen <= seq;
          for (int u = 0; u < 7; u++) begin
            if (tx_data[85 + 5*u]) begin
              slots_freed[int'(tx_data[86 + 5*u +: 4])] += 2;
            end
          end
        end
      end
      word_position <= (word_position + 1) % 4;
    end
    ack_history[cycle % 4096] <= newest_seen;
    for (int v = 0; v < NUM_VC; v++) begin
      slot_history[v][cycle % 1024] <= slots_freed[v];
    end
  end

  always_ff @(posedge clk_tx) begin
    int acked;
    acked = (cycle > round_trip) ? ack_history[(cycle - round_trip) % 4096] : -1;
    if (rst) begin
      ack_seq <= 12'hFFF;
    end else if (ack_stop < 0 || cycle < ack_stop) begin
      ack_seq <= 12'(acked);
    end
    tx_cfg_update <= 1'b0;
    if (!rst && cycle % 40 == 0) begin
      tx_cfg_update <= 1'b1;
      for (int v = 0; v < NUM_VC; v++) begin
        if (returns == 1) begin
          credit_return[v] <= (cycle > round_trip + 40) ? 16'(slot_history[v][(cycle - round_trip) % 1024] + extra_return) : 16'd0;
        end else if (returns == 2) begin
          credit_return[v] <= (cycle > round_trip + 40) ? 16'(extra_return) : 16'd0;
        end
        if (limit_cycle >= 0 && cycle >= limit_cycle) begin
          credit_limit[v] <= 12'(new_limit_slots);
        end
      end
    end
  end

  // NAKs name a flit a given number back from the newest one seen
  always_ff @(posedge clk_tx) begin
    nak_valid <= 1'b0;
    if (cycle == nak_cycle - 1) begin
      nak_valid <= 1'b1;
      nak_seq <= 12'(newest_seen - nak_back);
      $fwrite(log_file, "nak %0d %0d\n", cycle + 1, (newest_seen - nak_back) & 4095);
    end
    if (cycle == second_nak_cycle - 1) begin
      nak_valid <= 1'b1;
      nak_seq <= 12'(newest_seen - second_nak_back);
      $fwrite(log_file, "nak %0d %0d\n", cycle + 1, (newest_seen - second_nak_back) & 4095);
    end
  end

  // rate switch hold: held for a while after the output reports a flit boundary
  int hold_left = 0;

  always_ff @(posedge clk_tx) begin
    if (cycle == hold_cycle) begin
      tx_hold <= 1'b1;
      hold_left <= hold_length;
      $fwrite(log_file, "hold %0d\n", cycle + 1);
    end else if (tx_hold && tx_flit_done) begin
      if (hold_left == 0) begin
        tx_hold <= 1'b0;
        $fwrite(log_file, "release %0d\n", cycle + 1);
      end
      hold_left <= hold_left - 1;
    end
    if (tx_hold && tx_valid && tx_flit_done) begin
      $fwrite(log_file, "error tx_valid high with tx_flit_done at %0d\n", cycle);
    end
  end

  // optional trace of the stall and read controls
  int trace_start = -1;
  int trace_end = -1;
  localparam int TRACE_VC = (NUM_VC > 6) ? 6 : NUM_VC - 1;

  always_ff @(posedge clk_tx) begin
    if (cycle >= trace_start && cycle <= trace_end) begin
      $fwrite(log_file, "trace %0d fetch %b align %b frame %b/%b skid %b rd %b addr %0d ptr%0d %0d info %b data_info %b granted %b vc %0d phase %0d\n",
              cycle, fetch_enable, align_enable, frame_advance, frame_advance_next, u_flit_packer.skid_full,
              q_rd_en, q_rd_addr, TRACE_VC, q_rd_ptr[TRACE_VC], u_flit_packer.fetch_info, u_flit_packer.data_info,
              u_flit_packer.granted, u_flit_packer.granted_vc, u_flit_packer.phase);
    end
  end

  initial begin
    void'($value$plusargs("trace=%d", trace_start));
    void'($value$plusargs("trace_end=%d", trace_end));
    void'($value$plusargs("vcs=%d", vc_mask));
    void'($value$plusargs("words=%d", words_per_vc));
    void'($value$plusargs("round_trip=%d", round_trip));
    void'($value$plusargs("crossing=%d", crossing));
    void'($value$plusargs("cycles=%d", run_cycles));
    void'($value$plusargs("nak=%d", nak_cycle));
    void'($value$plusargs("nak_back=%d", nak_back));
    void'($value$plusargs("nak2=%d", second_nak_cycle));
    void'($value$plusargs("nak2_back=%d", second_nak_back));
    void'($value$plusargs("hold=%d", hold_cycle));
    void'($value$plusargs("hold_length=%d", hold_length));
    void'($value$plusargs("ack_stop=%d", ack_stop));
    void'($value$plusargs("timeout=%d", timeout));
    void'($value$plusargs("limit=%d", limit));
    void'($value$plusargs("slots=%d", limit_slots));
    void'($value$plusargs("returns=%d", returns));
    void'($value$plusargs("extra_return=%d", extra_return));
    void'($value$plusargs("limit_cycle=%d", limit_cycle));
    void'($value$plusargs("new_slots=%d", new_limit_slots));
    void'($value$plusargs("log=%s", log_name));
    log_file = $fopen(log_name, "w");
    $fwrite(log_file, "config vcs %0d words %0d slots %0d\n", vc_mask, words_per_vc, limit_slots);
    tx_hold = 1'b0;
    nak_seq = '0;
    for (int v = 0; v < NUM_VC; v++) begin
      written[v] = 0;
      slots_freed[v] = 0;
      credit_limit[v] = 12'(limit_slots);
      credit_return[v] = '0;
      rev_credit[v] = 16'h4000 + 16'(v);
      for (int k = 0; k < 64; k++) begin
        write_history[v][k] = 0;
        read_history[v][k] = 0;
      end
      for (int k = 0; k < 1024; k++) begin
        slot_history[v][k] = 0;
      end
    end
    for (int k = 0; k < 4096; k++) begin
      ack_history[k] = -1;
    end
    repeat (4) @(posedge clk_tx);
    rst <= 1'b0;
    repeat (run_cycles) @(posedge clk_tx);
    $fwrite(log_file, "counters data %0d nak %0d timer %0d credit_errors %0d link_down %0d\n",
            cnt_data_flits, cnt_nak_replays, cnt_timer_replays, cnt_credit_errors, link_down);
    $fclose(log_file);
    $finish;
  end

endmodule
