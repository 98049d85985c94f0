`timescale 1ns/1ps

module clock_events_tb;

  import link_tx_score_pkg::*;

  localparam int NUM_VC = 5;
  localparam int NUM_SCAN = 18;
  localparam int PHASES = 8;
  localparam real MIN_PULSE = 0.470;
  localparam real TOLERANCE = 0.0005;
  localparam logic [7:0] REG_CONTROL = 8'h01;

  // clock edges in ps
  localparam longint FULL_START = 123;
  localparam longint FULL_HIGH = 470;
  localparam longint FULL_PERIOD = 941;
  localparam longint HALF_START = 611;
  localparam longint HALF_PERIOD = 1882;
  localparam longint SCAN_START = 250;
  localparam longint SCAN_PERIOD = 10000;

  typedef enum int {
    SCAN_RISE,
    SCAN_FALL,
    RESET_FALL,
    RESET_RISE
  } event_t;

  typedef enum int {
    QUIET,
    SCAN_HIGH,
    SCAN_LOW,
    RUNNING
  } scan_clock_t;

  logic ck_fab = 0;
  logic ck_txf = 0;
  logic ck_txh = 0;
  logic ck_scan_free = 0;
  logic ck_scan;
  bit scan_clock_on = 0;
  logic rst_fab_n = 0;
  logic rst_tx_n = 0;
  logic scan_mode = 0;

  logic fab_in_valid = 0;
  logic fab_in_cfg = 0;
  logic [511:0] fab_in_data = '0;
  wire [NUM_VC-1:0] fab_in_ready;
  wire fab_in_cfg_ready;
  wire cfg_rsp_valid;
  wire [31:0] cfg_rsp_data;
  wire tx_valid;
  wire [511:0] tx_data;
  wire [NUM_SCAN-1:0] scan_out;

  assign ck_scan = ck_scan_free & scan_clock_on;

  link_tx dut (
    .ck_fab           (ck_fab),
    .ck_txf           (ck_txf),
    .ck_txh           (ck_txh),
    .ck_scan          (ck_scan),
    .rst_fab_n        (rst_fab_n),
    .rst_tx_n         (rst_tx_n),
    .scan_mode        (scan_mode),
    .scan_en          (1'b0),
    .scan_in          ({NUM_SCAN{1'b0}}),
    .scan_out         (scan_out),
    .fab_in_valid     (fab_in_valid),
    .fab_in_vc        (4'd0),
    .fab_in_cfg       (fab_in_cfg),
    .fab_in_data      (fab_in_data),
    .fab_in_ready     (fab_in_ready),
    .fab_in_cfg_ready (fab_in_cfg_ready),
    .cfg_rsp_valid    (cfg_rsp_valid),
    .cfg_rsp_data     (cfg_rsp_data),
    .st_valid         (1'b0),
    .st_data          (64'd0),
    .tx_valid         (tx_valid),
    .tx_data          (tx_data)
  );

  // free-running clocks, so every edge time is known in advance
  always #0.5 ck_fab = ~ck_fab;

  initial begin
    #(FULL_START / 1000.0);
    forever begin
      ck_txf = 1;
      #(FULL_HIGH / 1000.0);
      ck_txf = 0;
      #((FULL_PERIOD - FULL_HIGH) / 1000.0);
    end
  end

  initial begin
    #(HALF_START / 1000.0);
    forever begin
      ck_txh = 1;
      #(HALF_PERIOD / 2000.0);
      ck_txh = 0;
      #(HALF_PERIOD / 2000.0);
    end
  end

  initial begin
    #(SCAN_START / 1000.0);
    forever begin
      ck_scan_free = 1;
      #(SCAN_PERIOD / 2000.0);
      ck_scan_free = 0;
      #(SCAN_PERIOD / 2000.0);
    end
  end

  // $realtime goes through a variable, because the simulator folds $realtime * 1000.0 wrongly
  function automatic longint now_ps();
    real now = $realtime;
    return $rtoi(now * 1000.0 + 0.5);
  endfunction

  task automatic wait_until(input longint at);
    if (at > now_ps())
      #((at - now_ps()) / 1000.0);
  endtask

  // the next time at the given offset from a rise of ck_txf (FULL) or ck_txh (HALF), with
  // ck_scan in the wanted phase and clear of its edges
  function automatic longint plan(input bit half, input longint offset, input scan_clock_t scan_clock);
    longint start = half ? HALF_START : FULL_START;
    longint period = half ? HALF_PERIOD : FULL_PERIOD;
    longint n = (now_ps() + 2000 - start) / period + 1;
    longint at;
    longint scan_phase;
    bit fits;
    while (1) begin
      at = start + n * period + offset;
      scan_phase = (at - SCAN_START) % SCAN_PERIOD;
      case (scan_clock)
        SCAN_HIGH: fits = scan_phase >= 1000 && scan_phase <= 4000;
        SCAN_LOW: fits = scan_phase >= 6000 && scan_phase <= 9000;
        default: fits = (scan_phase >= 500 && scan_phase <= 4500) || (scan_phase >= 5500 && scan_phase <= 9500);
      endcase
      if (fits)
        return at;
      n++;
    end
  endfunction

  // ck_scan is switched on and off only while it is low
  task automatic set_scan_clock(input bit on);
    if (scan_clock_on == on)
      return;
    if (ck_scan_free)
      @(negedge ck_scan_free);
    #1.0;
    scan_clock_on = on;
  endtask

  // instants at which a short CK_TX phase is allowed
  typedef struct {
    real at;
    bit handover;
    bit clears;
  } instant_t;

  instant_t instants[$];

  // restart from ck_txf once the enables are released
  bit restart_pending = 0;
  longint release_at = 0;
  int restart_rises = 0;
  real restart_delay = 0.0;

  function automatic void note_instant(input bit handover, input bit clears);
    instant_t instant;
    instant.at = $realtime;
    instant.handover = handover;
    instant.clears = clears;
    instants.push_back(instant);
  endfunction

  function automatic void note_release(input bit was_clear, input bit now_clear);
    if (was_clear && !now_clear) begin
      restart_pending = 1;
      release_at = now_ps();
    end
    if (now_clear)
      restart_pending = 0;
  endfunction

  // every change of scan_mode and rst_tx_n goes through these two tasks
  task automatic drive_scan_mode(input logic value);
    bit was_clear = !rst_tx_n || scan_mode;
    if (scan_mode == value)
      return;
    note_instant(value, value && rst_tx_n);
    scan_mode = value;
    note_release(was_clear, !rst_tx_n || scan_mode);
  endtask

  task automatic drive_reset(input logic value);
    bit was_clear = !rst_tx_n || scan_mode;
    if (rst_tx_n == value)
      return;
    if (!value && !scan_mode)
      note_instant(0, 1);
    rst_tx_n = value;
    note_release(was_clear, !rst_tx_n || scan_mode);
  endtask

  // every CK_TX phase
  typedef struct {
    real start;
    real stop;
    logic level;
  } phase_t;

  logic clk_tx_probe;
  logic full_enable_probe;
  logic half_enable_probe;
  real last_edge = -1.0;
  phase_t phases[$];
  bit recording = 0;
  int phases_checked = 0;
  int short_allowed = 0;
  real shortest_high = 1.0e9;
  real shortest_low = 1.0e9;

  assign clk_tx_probe = dut.clk_tx;
  assign full_enable_probe = dut.u_tx_clock_mux.full_enable;
  assign half_enable_probe = dut.u_tx_clock_mux.half_enable;

  // a phase in progress at a scan_mode change or an rst_tx_n fall, or one that starts at a
  // scan_mode rise
  function automatic bit exempt(input phase_t phase);
    foreach (instants[i]) begin
      if (phase.start < instants[i].at - TOLERANCE && phase.stop >= instants[i].at - TOLERANCE)
        return 1;
      if (instants[i].handover && phase.start >= instants[i].at - TOLERANCE && phase.start <= instants[i].at + TOLERANCE)
        return 1;
    end
    return 0;
  endfunction

  function automatic bit clearing_now();
    foreach (instants[i])
      if (instants[i].clears && instants[i].at >= $realtime - TOLERANCE && instants[i].at <= $realtime + TOLERANCE)
        return 1;
    return 0;
  endfunction

  always @(clk_tx_probe) begin
    phase_t phase;
    if (last_edge >= 0.0) begin
      phase.start = last_edge;
      phase.stop = $realtime;
      phase.level = !clk_tx_probe;
      if (recording)
        phases.push_back(phase);
      while (instants.size() != 0 && instants[0].at < phase.start - TOLERANCE)
        void'(instants.pop_front());
      if (judging) begin
        phases_checked++;
        if (exempt(phase)) begin
          if (phase.stop - phase.start < MIN_PULSE - TOLERANCE)
            short_allowed++;
        end else if (phase.stop - phase.start < MIN_PULSE - TOLERANCE) begin
          fail($sformatf("CK_TX %0s phase of %0.0f ps from %0.3f ns", phase.level ? "high" : "low",
                         (phase.stop - phase.start) * 1000.0, phase.start));
        end
        if (!exempt(phase) && phase.level && phase.stop - phase.start < shortest_high)
          shortest_high = phase.stop - phase.start;
        if (!exempt(phase) && !phase.level && phase.stop - phase.start < shortest_low)
          shortest_low = phase.stop - phase.start;
      end
    end
    last_edge = $realtime;
  end

  // CK_TX held low in reset, then restarted on one of the first three rises of ck_txf after the
  // release. The two enable flops make it the second or third, but the kit's flop models let both
  // stages take the same edge in this simulator, so the first or second is seen here.
  always @(posedge clk_tx_probe) begin
    longint now;
    now = now_ps();
    if (judging && !scan_mode && !rst_tx_n)
      fail("CK_TX rose while rst_tx_n was low");
    if (restart_pending) begin
      restart_pending = 0;
      restart_rises = int'((now - FULL_START) / FULL_PERIOD - (release_at - FULL_START) / FULL_PERIOD);
      restart_delay = (now - release_at) / 1000.0;
      if (judging && (now - FULL_START) % FULL_PERIOD != 0)
        fail($sformatf("CK_TX restarted %0.3f ns after the release, off a rise of ck_txf", restart_delay));
      else if (judging && (restart_rises < 1 || restart_rises > 3))
        fail($sformatf("CK_TX restarted on rise %0d of ck_txf after the release", restart_rises));
    end
  end

  // an enable may change only while its own clock is low, except when it is cleared
  always @(full_enable_probe) begin
    if (judging && ck_txf !== 1'b0 && !(full_enable_probe === 1'b0 && clearing_now()))
      fail($sformatf("full-rate enable changed to %b while ck_txf was high", full_enable_probe));
  end

  always @(half_enable_probe) begin
    if (judging && ck_txh !== 1'b0 && !(half_enable_probe === 1'b0 && clearing_now()))
      fail($sformatf("half-rate enable changed to %b while ck_txh was high", half_enable_probe));
  end

  // configuration
  bit control_half = 0;

  task automatic write_control(input bit half);
    @(negedge ck_fab);
    while (!fab_in_cfg_ready)
      @(negedge ck_fab);
    fab_in_valid = 1;
    fab_in_cfg = 1;
    fab_in_data = '0;
    fab_in_data[0] = 1'b1;
    fab_in_data[15:8] = REG_CONTROL;
    fab_in_data[32] = half;
    @(negedge ck_fab);
    fab_in_valid = 0;
    fab_in_cfg = 0;
    control_half = half;
  endtask

  // steady at the rate: its enable alone, flits leaving
  function automatic bit steady(input bit half);
    return tx_valid === 1'b1 && full_enable_probe === !half && half_enable_probe === half;
  endfunction

  task automatic settle(input bit half);
    real limit = $realtime + 3000.0;
    int held = 0;
    while (held < 100 && $realtime < limit) begin
      @(posedge ck_fab);
      held = steady(half) ? held + 1 : 0;
    end
    if (held < 100)
      fail($sformatf("not steady in %0s within 3 us", half ? "HALF" : "FULL"));
  endtask

  task automatic prepare(input bit half);
    if (control_half != half)
      write_control(half);
    settle(half);
  endtask

  // both pins, with scan_mode low
  task automatic reset_both();
    wait_until(plan(0, 300, RUNNING));
    rst_fab_n = 0;
    drive_reset(0);
    control_half = 0;
    #20.0;
    wait_until(plan(0, 700, RUNNING));
    rst_fab_n = 1;
    drive_reset(1);
  endtask

  // results per case
  int cases = 0;
  string rows[$];
  real worst_ongoing[4];
  real worst_next[4];
  real worst_high[4];
  real worst_low[4];
  int rises_seen[4][4];

  function automatic string name_of(input event_t kind);
    case (kind)
      SCAN_RISE: return "scan_mode rise";
      SCAN_FALL: return "scan_mode fall";
      RESET_FALL: return "rst_tx_n fall";
      default: return "rst_tx_n rise";
    endcase
  endfunction

  function automatic string clock_name(input scan_clock_t scan_clock);
    case (scan_clock)
      QUIET: return "quiet";
      SCAN_HIGH: return "high";
      SCAN_LOW: return "low";
      default: return "running";
    endcase
  endfunction

  function automatic string width(input real value);
    return value > 1.0e8 ? "-" : $sformatf("%0.0f", value * 1000.0);
  endfunction

  task automatic run_case(input event_t kind, input bit half, input scan_clock_t scan_clock, input int phase_index);
    longint period = half ? HALF_PERIOD : FULL_PERIOD;
    longint offset = (period * (2 * phase_index + 1) + 8) / 16;
    longint at;
    real event_time;
    logic ongoing_level;
    logic txf_level;
    logic txh_level;
    logic scan_level;
    real window;
    real ongoing = -1.0;
    real next = -1.0;
    logic next_level;
    bit cut = 0;
    real rest_high = 1.0e9;
    real rest_low = 1.0e9;
    int restart = 0;
    real delay = 0.0;
    string restart_text = "-";

    prepare(half);
    set_scan_clock(scan_clock != QUIET);
    if (kind == SCAN_FALL) begin
      wait_until(plan(half, 300, scan_clock == QUIET ? QUIET : RUNNING));
      drive_scan_mode(1);
      #60.0;
    end
    if (kind == RESET_RISE) begin
      wait_until(plan(half, 300, RUNNING));
      drive_reset(0);
      #50.0;
    end

    at = plan(half, offset, scan_clock);
    wait_until(at);
    event_time = $realtime;
    ongoing_level = clk_tx_probe;
    txf_level = ck_txf;
    txh_level = ck_txh;
    scan_level = ck_scan;
    phases.delete();
    recording = 1;
    case (kind)
      SCAN_RISE: drive_scan_mode(1);
      SCAN_FALL: drive_scan_mode(0);
      RESET_FALL: drive_reset(0);
      default: drive_reset(1);
    endcase
    window = (kind == SCAN_RISE) ? 40.0 : (kind == RESET_FALL) ? 50.0 : 150.0;
    #(window);
    recording = 0;
    if ((kind == SCAN_FALL || kind == RESET_RISE) && restart_pending)
      fail($sformatf("CK_TX did not restart within %0.0f ns of the release", window));
    if (kind == SCAN_FALL || kind == RESET_RISE) begin
      restart = restart_rises;
      delay = restart_delay;
      restart_text = $sformatf("%0d, %0.3f ns", restart, delay);
    end

    // the phase in progress at the event, the one after it and the rest of the window
    if (phases.size() != 0) begin
      ongoing = phases[0].stop - phases[0].start;
      cut = phases[0].stop <= event_time + TOLERANCE;
    end
    if (phases.size() > 1) begin
      next = phases[1].stop - phases[1].start;
      next_level = phases[1].level;
    end
    for (int i = 2; i < phases.size(); i++) begin
      if (phases[i].level && phases[i].stop - phases[i].start < rest_high)
        rest_high = phases[i].stop - phases[i].start;
      if (!phases[i].level && phases[i].stop - phases[i].start < rest_low)
        rest_low = phases[i].stop - phases[i].start;
    end

    rows.push_back($sformatf("%-15s %s %-7s %5d    %b   %b   %b    %s %7s %-5s %6s %-4s %7s %7s  %s",
                             name_of(kind), half ? "HALF" : "FULL", clock_name(scan_clock), offset,
                             txf_level, txh_level, scan_level, ongoing_level ? "high" : "low ",
                             ongoing < 0 ? "open" : width(ongoing), ongoing < 0 ? "" : cut ? "cut" : "",
                             next < 0 ? "-" : width(next), next < 0 ? "" : next_level ? "high" : "low",
                             width(rest_high), width(rest_low), restart_text));
    cases++;
    if (ongoing >= 0 && cut && ongoing < worst_ongoing[kind])
      worst_ongoing[kind] = ongoing;
    if (next >= 0 && next < worst_next[kind])
      worst_next[kind] = next;
    if (rest_high < worst_high[kind])
      worst_high[kind] = rest_high;
    if (rest_low < worst_low[kind])
      worst_low[kind] = rest_low;
    if ((kind == SCAN_FALL || kind == RESET_RISE) && restart >= 0 && restart <= 3)
      rises_seen[kind][restart]++;

    // back to normal operation
    case (kind)
      SCAN_RISE: begin
        wait_until(plan(half, 600, RUNNING));
        drive_scan_mode(0);
        #20.0;
        reset_both();
      end
      SCAN_FALL: begin
        reset_both();
      end
      RESET_FALL: begin
        wait_until(plan(half, 600, RUNNING));
        drive_reset(1);
      end
      default: begin
      end
    endcase
  endtask

  initial begin
    test_name = "clock_events";
    for (int i = 0; i < 4; i++) begin
      worst_ongoing[i] = 1.0e9;
      worst_next[i] = 1.0e9;
      worst_high[i] = 1.0e9;
      worst_low[i] = 1.0e9;
    end

    #20.4;
    rst_fab_n = 1;
    drive_reset(1);
    settle(0);
    judging = 1;
    if (!steady(0))
      fail("not steady in FULL after the first reset");

    for (int kind = 0; kind < 4; kind++)
      for (int half = 0; half < 2; half++)
        for (int scan_clock = 0; scan_clock < 4; scan_clock++) begin
          if ((kind == SCAN_RISE || kind == SCAN_FALL) && scan_clock == RUNNING)
            continue;
          if ((kind == RESET_FALL || kind == RESET_RISE) && (scan_clock == SCAN_HIGH || scan_clock == SCAN_LOW))
            continue;
          for (int phase = 0; phase < PHASES; phase++)
            run_case(event_t'(kind), half[0], scan_clock_t'(scan_clock), phase);
        end
    prepare(0);
    if (cases != 160)
      fail($sformatf("%0d cases run, 160 planned", cases));

    $display("event           rate ck_scan offset txf txh scan  ongoing_ps      next_ps     rest_high rest_low  restart");
    foreach (rows[i])
      $display("%s", rows[i]);
    $display("");
    $display("event           cut_ps  next_ps  rest_high_ps  rest_low_ps  restarts_on_rise_1_2_3");
    for (int kind = 0; kind < 4; kind++)
      $display("%-15s %6s %8s %13s %12s  %0s", name_of(event_t'(kind)), width(worst_ongoing[kind]),
               width(worst_next[kind]), width(worst_high[kind]), width(worst_low[kind]),
               (kind == SCAN_FALL || kind == RESET_RISE) ?
                 $sformatf("%0d, %0d, %0d", rises_seen[kind][1], rises_seen[kind][2], rises_seen[kind][3]) : "-");
    $display("%0d cases, %0d CK_TX phases checked, %0d short phases at a scan_mode change or rst_tx_n fall",
             cases, phases_checked, short_allowed);
    $display("shortest other phases: high %0.0f ps, low %0.0f ps", shortest_high * 1000.0, shortest_low * 1000.0);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

endmodule
