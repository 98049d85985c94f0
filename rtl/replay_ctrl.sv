module replay_ctrl #(
  parameter int WINDOW = 8
) (
  input  logic                    clk,
  input  logic                    rst,

  input  logic [11:0]             ack_seq,
  input  logic [WINDOW-1:0]       nak_valid,
  input  logic [WINDOW-1:0][11:0] nak_seq,
  input  logic [WINDOW-1:0]       nak_upper,
  input  logic [15:0] replay_timeout,
  input  logic [3:0]  replay_limit,
  input  logic        tx_hold,
  input  logic [11:0] tx_next_seq,

  input  logic        crc_valid,
  input  logic [1:0]  crc_index,
  input  logic        crc_data,
  input  logic [11:0] crc_seq,
  input  logic        out_valid,
  input  logic [1:0]  out_index,

  output logic        frame_advance,
  output logic        frame_advance_next,
  output logic        frame_load,

  output logic        write_request,
  output logic [6:0]  write_seq,
  output logic [1:0]  write_index,

  output logic        read_request,
  output logic [6:0]  read_seq,
  output logic [1:0]  read_index,

  output logic        hold_quiet,
  output logic        link_down,
  output logic        replaying,
  output logic [15:0] cnt_nak_replays,
  output logic [15:0] cnt_timer_replays
);

  // words entering the output register, and the newest flit sent
  logic        flit_leaving;
  logic [11:0] newest_sent;
  logic [11:0] newest_next;
  logic        boundary_next;

  assign frame_load = frame_advance && crc_valid;
  assign flit_leaving = frame_load && crc_data && crc_index == 2'd3;
  assign newest_next = flit_leaving ? crc_seq : newest_sent;
  assign boundary_next = frame_advance ? (!crc_valid || crc_index == 2'd3) : (!out_valid || out_index == 2'd3);

  assign write_request = frame_load && crc_data;
  assign write_seq = crc_seq[6:0];
  assign write_index = crc_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      newest_sent <= 12'hFFF;
    end else begin
      newest_sent <= newest_next;
    end
  end

  // acks
  logic [11:0] ack_previous;
  logic [11:0] oldest_previous;
  logic        ack_advanced;
  logic [11:0] sent_span;
  logic [11:0] sent_count;
  logic        unacked_any;
  logic [11:0] oldest_unacked;

  // the NAK range check uses the ack and the sent count of the previous cycle as a pair, to keep
  // the subtractions off the NAK path. a NAK for a flit acked in that cycle then replays a freed
  // flit, which is harmless because its row is not rewritten before the replay ends.
  assign ack_advanced = ack_seq != ack_previous;
  assign oldest_unacked = ack_seq + 12'd1;
  assign sent_span = newest_next - ack_seq;
  assign unacked_any = tx_next_seq != oldest_unacked;

  always_ff @(posedge clk) begin
    if (rst) begin
      ack_previous <= 12'hFFF;
      oldest_previous <= '0;
      sent_count <= '0;
    end else begin
      ack_previous <= ack_seq;
      oldest_previous <= oldest_unacked;
      sent_count <= sent_span[11] ? 12'd0 : sent_span;
    end
  end

  // replay state
  logic        replay_active;
  logic        replay_pending;
  logic [11:0] pending_seq;
  logic [11:0] replay_first;
  logic [11:0] replay_last;
  logic [11:0] read_flit;
  logic [1:0]  read_word;
  logic [11:0] replayed_count;
  logic        restart_pending;
  logic [11:0] restart_seq;
  logic        read_issued;

  // NAK and timer decisions
  logic [15:0] timer;
  logic [15:0] timeout_limit;
  logic        timer_expired;
  logic        busy;
  logic        nak_start;
  logic        nak_restart;
  logic        timer_start;
  logic        timer_restart;
  logic        request;
  logic        restart;
  logic [11:0] timer_seq;
  logic [11:0] request_seq;
  logic [11:0] restart_target;

  assign busy = replay_active || replay_pending;
  assign timeout_limit = (replay_timeout < 16'd16) ? 16'd16 : replay_timeout;

  always_ff @(posedge clk) begin
    if (rst) begin
      timer_expired <= 1'b0;
    end else begin
      timer_expired <= unacked_any && !ack_advanced && !request && !restart && !timer_expired && timer >= timeout_limit - 16'd2;
    end
  end

  // NAKs offered in one cycle act as if taken one after another. the oldest that starts or
  // restarts a replay acts, and every later one would then change nothing, so the rest are
  // dropped. slots marked upper are older than the others.
  logic [WINDOW-1:0] nak_acts;
  logic [WINDOW-1:0] nak_acts_upper;
  logic [WINDOW-1:0] nak_first;
  logic              nak_any;
  logic [11:0]       nak_act_seq;
  logic              sent_any;
  logic              sent_wrap;
  logic              replayed_any;
  logic              replayed_wrap;

  // outside a replay a NAK must name a sent flit (oldest_previous to newest_sent), during one a
  // flit already sent again (replay_first to read_flit - 1). each range is checked with two
  // comparisons rather than a subtraction, to keep the carry chain off the clock gate enables.
  assign sent_any = sent_count != '0;
  assign sent_wrap = oldest_previous > newest_sent;
  assign replayed_any = replayed_count != '0;
  assign replayed_wrap = replay_first >= read_flit;

  always_comb begin
    for (int k = 0; k < WINDOW; k++) begin
      logic above_oldest;
      logic below_newest;
      logic above_first;
      logic below_read;
      logic in_sent;
      logic in_replayed;
      above_oldest = nak_seq[k] >= oldest_previous;
      below_newest = nak_seq[k] <= newest_sent;
      above_first = nak_seq[k] >= replay_first;
      below_read = nak_seq[k] < read_flit;
      in_sent = sent_any && (sent_wrap ? above_oldest || below_newest : above_oldest && below_newest);
      in_replayed = replayed_any && (replayed_wrap ? above_first || below_read : above_first && below_read);
      nak_acts[k] = nak_valid[k] && (replay_active ? in_replayed : in_sent);
    end
  end

  assign nak_acts_upper = nak_acts & nak_upper;
  assign nak_first = (nak_acts_upper != '0) ? nak_acts_upper & ~(nak_acts_upper - 1'b1) : nak_acts & ~(nak_acts - 1'b1);
  assign nak_any = |nak_acts;

  always_comb begin
    nak_act_seq = '0;
    for (int k = 0; k < WINDOW; k++) begin
      nak_act_seq = nak_act_seq | (nak_first[k] ? nak_seq[k] : 12'd0);
    end
  end

  assign nak_start = nak_any && !busy && !link_down;
  assign nak_restart = nak_any && replay_active && !link_down;
  assign timer_start = timer_expired && !busy && sent_count != '0 && !link_down && !nak_start;
  assign timer_restart = timer_expired && replay_active && sent_count != '0 && !link_down && !nak_restart;
  assign request = nak_start || timer_start;
  assign restart = nak_restart || timer_restart;
  // the timer replays from the oldest flit of the sent count it was judged on, so an ack of
  // the same cycle cannot put the start past the newest flit sent
  assign timer_seq = oldest_previous;
  assign request_seq = nak_start ? nak_act_seq : timer_seq;
  assign restart_target = nak_restart ? nak_act_seq : timer_seq;

  // a restart already waiting for the end of the flit keeps its target
  logic        restart_take;
  logic        restart_any;
  logic [11:0] restart_flit;

  assign restart_take = restart && !restart_pending;
  assign restart_any = restart || restart_pending;
  assign restart_flit = restart_take ? restart_target : restart_seq;

  // read issue: a replay starts only at a flit boundary of the output and never under tx_hold
  logic        starting;
  logic [11:0] start_seq;
  logic        issue;
  logic [6:0]  issue_flit;
  logic [1:0]  issue_word;
  logic        replay_active_next;

  assign start_seq = replay_pending ? pending_seq : request_seq;
  assign starting = !replay_active && (replay_pending || request) && boundary_next && !tx_hold;

  always_comb begin
    if (replay_active) begin
      issue = read_word != 2'd0 || !tx_hold;
      issue_flit = read_flit[6:0];
      issue_word = read_word;
    end else begin
      issue = starting;
      issue_flit = start_seq[6:0];
      issue_word = 2'd0;
    end
  end

  assign replay_active_next = starting || (replay_active && !(issue && read_word == 2'd3 && !restart_any && read_flit == replay_last));

  assign read_request = issue;
  assign read_seq = issue_flit;
  assign read_index = issue_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      replay_active <= 1'b0;
      replay_pending <= 1'b0;
      restart_pending <= 1'b0;
      read_word <= '0;
      read_issued <= 1'b0;
    end else begin
      replay_active <= replay_active_next;
      read_issued <= issue;
      if (starting) begin
        replay_pending <= 1'b0;
        read_word <= 2'd1;
      end else if (request) begin
        replay_pending <= 1'b1;
      end
      if (replay_active && issue) begin
        read_word <= read_word + 2'd1;
      end
      if (replay_active && issue && read_word == 2'd3) begin
        restart_pending <= 1'b0;
      end else if (restart) begin
        restart_pending <= 1'b1;
      end
    end
  end

  // a waiting replay keeps its first flit while acks arrive, since freed flits in its range are
  // still sent and their rows are not rewritten before it ends
  always_ff @(posedge clk) begin
    if (request) begin
      pending_seq <= request_seq;
    end
    if (starting) begin
      replay_first <= start_seq;
      replay_last <= newest_next;
      read_flit <= start_seq;
      replayed_count <= '0;
    end else if (replay_active && issue && read_word == 2'd3) begin
      if (restart_any) begin
        replay_first <= restart_flit;
        read_flit <= restart_flit;
        replayed_count <= '0;
      end else begin
        read_flit <= read_flit + 12'd1;
        replayed_count <= replayed_count + 12'd1;
      end
    end
    if (restart_take) begin
      restart_seq <= restart_target;
    end
  end

  // the normal pipeline stands still during a replay and at a flit boundary under tx_hold
  assign frame_advance_next = rst || (!replay_active_next && !issue && !(tx_hold && boundary_next));

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_advance <= 1'b1;
    end else begin
      frame_advance <= frame_advance_next;
    end
  end

  // a replay under tx_hold pauses between flits, which counts as quiet too
  assign hold_quiet = tx_hold && !frame_advance && !read_issued && !(replay_active && read_word != 2'd0);

  // replay timer
  // flits numbered but still held in the pipeline do not run the timer, because a replay can only
  // read flits that have left the pins
  always_ff @(posedge clk) begin
    if (rst) begin
      timer <= '0;
    end else if (!unacked_any || sent_count == '0 || ack_advanced || request || restart || timer_expired) begin
      timer <= '0;
    end else if (timer != 16'hFFFF) begin
      timer <= timer + 16'd1;
    end
  end

  // replays in a row without ack progress; an event that finds a restart waiting is not a replay
  logic [3:0] replay_run;
  logic [3:0] run_base;
  logic [3:0] run_next;
  logic [3:0] limit;

  assign limit = (replay_limit == 4'd0) ? 4'd1 : replay_limit;
  assign run_base = ack_advanced ? 4'd0 : replay_run;
  assign run_next = (run_base == 4'd15) ? run_base : run_base + 4'd1;

  // age bound: every 2048 cycles the flits sent by the check before the previous one must be
  // acknowledged. no stored flit then outlives 6144 cycles, so a replayed header stays inside half
  // the range of the 12-bit ack and the 16-bit slot counts even when acks creep forward between replays.
  logic [10:0] epoch_timer;
  logic [11:0] epoch_newest;
  logic [11:0] epoch_older;
  logic [11:0] epoch_lag;
  logic        epoch_stale;

  assign epoch_lag = epoch_older - ack_seq;
  assign epoch_stale = epoch_timer == 11'h7FF && epoch_lag != 12'd0 && !epoch_lag[11];

  always_ff @(posedge clk) begin
    if (rst) begin
      epoch_timer <= '0;
      epoch_newest <= 12'hFFF;
      epoch_older <= 12'hFFF;
    end else begin
      epoch_timer <= epoch_timer + 11'd1;
      if (epoch_timer == 11'h7FF) begin
        epoch_older <= epoch_newest;
        epoch_newest <= newest_sent;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      replay_run <= '0;
      link_down <= 1'b0;
    end else if (request || restart_take) begin
      replay_run <= run_next;
      if (run_next >= limit) begin
        link_down <= 1'b1;
      end
    end else begin
      replay_run <= run_base;
      if (epoch_stale) begin
        link_down <= 1'b1;
      end
    end
  end

  // counters. a NAK or timer event that finds a restart waiting restarts nothing, since the
  // waiting restart keeps its target, so it is not counted
  always_ff @(posedge clk) begin
    if (rst) begin
      cnt_nak_replays <= '0;
      cnt_timer_replays <= '0;
    end else begin
      if (nak_start || (nak_restart && !restart_pending)) begin
        cnt_nak_replays <= cnt_nak_replays + 16'd1;
      end
      if (timer_start || (timer_restart && !restart_pending)) begin
        cnt_timer_replays <= cnt_timer_replays + 16'd1;
      end
    end
  end

  assign replaying = busy;

endmodule
