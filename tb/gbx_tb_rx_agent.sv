module gbx_tb_rx_agent #(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         link_up,
  output logic [513:0] lane_rx_data,
  output logic [1:0]   lane_rx_valid,
  output logic [1:0]   lane_rx_sub,
  input  logic [513:0] fab_rx_data,
  input  logic [1:0]   fab_rx_valid,
  input  logic [1:0]   fab_rx_sub,
  input  logic         fab_rx_sop,
  input  logic         fab_rx_eop,
  input  logic         fab_rx_err,
  output logic         fab_rx_credit
);

  timeunit 1ns;
  timeprecision 1ps;

  import gbx_ref::*;

  typedef struct {
    block_t block;
    int     arrival;
    int     credits_min;
  } expect_t;

  // Credits the fabric model must have held around a block's arrival for its loss to be
  // a failure. The block's own credit count trails the model's by its port registers,
  // a few cycles each way, so the margin and the span allow for that.
  localparam int DROP_CREDITS = 8;
  localparam int DROP_SPAN = RX_LATENCY_MAX + 4;

  // run settings, written by the bench top
  port_config_t config_next;
  bit  traffic;
  int  profile;
  real fill;
  int  credit_mode;
  int  credit_target;
  int  rise_credits;
  bit  credits_when_down;
  bit  credits_ignored;
  bit  junk_when_down;
  bit  lossy;
  bit  latency_check;
  bit  measure;
  int  marker_percent;
  int  idle_max;
  int  error_percent;
  int  odd_percent;
  int  foreign_percent;
  int  other_code_percent;
  int  max_blocks;
  int  burst_gap;

  // results
  int     errors;
  int     link_rises;
  int     link_falls;
  int     beats_seen;
  int     beats_counted;
  int     last_beat_cycle;
  int     blocks_skipped;
  int     markers_sent;
  int     latency_max;
  int     latency_samples;
  int     rise_beats;
  longint window_cycles;
  longint window_beats;
  longint window_data_blocks;

  // requests from the bench top, served at the next falling edge
  bit  armed;
  bit  check_request;
  bit  clear_request;
  bit  idle;

  // state
  port_config_t cfg;
  int      cycle;
  bit      link_seen;
  int      rise_cycle;
  int      rise_blocks;
  int      outstanding;
  int      given_after_rise;
  int      spell_left;
  bit      withholding;
  bit      rise_checked;
  expect_t expected [4][$];
  int      remaining [4];
  int      block_in_packet [4];
  int      packet_id [4];
  int      gap_left [4];
  int      marker_lane [4];
  bit      stream_open [4];
  int      recent_credits [8];
  int      epoch;
  real     present_credit;
  int      next_sub;
  bit      port_busy [64];
  bit      trace;
  int      trace_port;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) begin
      $display("ERROR rx port %0d cycle %0d (%0t): %s", PORT, cycle, $time, message);
    end
  endfunction

  initial begin
    config_next = reset_config();
    cfg = reset_config();
    traffic = 0;
    profile = 0;
    fill = LANE_FILL;
    credit_mode = 0;
    credit_target = 64;
    rise_credits = 0;
    credits_when_down = 0;
    credits_ignored = 0;
    junk_when_down = 0;
    lossy = 0;
    latency_check = 0;
    measure = 0;
    marker_percent = 0;
    idle_max = 0;
    error_percent = 0;
    odd_percent = 0;
    foreign_percent = 0;
    other_code_percent = 0;
    max_blocks = 48;
    burst_gap = 0;
    errors = 0;
    armed = 0;
    check_request = 0;
    clear_request = 0;
    idle = 1;
    link_rises = 0;
    link_falls = 0;
    beats_seen = 0;
    beats_counted = 0;
    last_beat_cycle = 0;
    blocks_skipped = 0;
    markers_sent = 0;
    latency_max = 0;
    latency_samples = 0;
    rise_beats = 0;
    window_cycles = 0;
    window_beats = 0;
    window_data_blocks = 0;
    cycle = 0;
    link_seen = 0;
    rise_cycle = 0;
    rise_blocks = 0;
    outstanding = 0;
    given_after_rise = 0;
    spell_left = 0;
    withholding = 0;
    rise_checked = 1;
    epoch = 0;
    present_credit = 0.0;
    next_sub = 0;
    trace = 0;
    if ($value$plusargs("trace_port=%d", trace_port) && trace_port == PORT) begin
      trace = 1;
    end
    for (int c = 0; c < 64; c++) begin
      port_busy[c] = 0;
    end
    for (int s = 0; s < 4; s++) begin
      remaining[s] = 0;
      block_in_packet[s] = 0;
      packet_id[s] = 0;
      gap_left[s] = 0;
      marker_lane[s] = 0;
      stream_open[s] = 0;
    end
    for (int c = 0; c < 8; c++) begin
      recent_credits[c] = 0;
    end
    lane_rx_data = '0;
    lane_rx_valid = 0;
    lane_rx_sub = 0;
    fab_rx_credit = 0;
  end

  function automatic bit is_data(block_t b);
    return !is_control(b, TYPE_IDLE) && !is_control(b, TYPE_MARKER);
  endfunction

  function automatic void start_packet(int sub);
    int blocks;
    case (profile)
      1: blocks = 2 * $urandom_range(40, 16);
      2: blocks = ($urandom_range(99, 0) < 3) ? 282 : $urandom_range(48, 2);
      3: blocks = 2;
      default: blocks = $urandom_range(max_blocks, 2);
    endcase
    remaining[sub] = blocks;
    block_in_packet[sub] = 0;
    packet_id[sub]++;
    gap_left[sub] = (profile == 1 || profile == 3 || idle_max == 0) ? 0 : $urandom_range(idle_max, 0);
  endfunction

  // next block of a sub-port's stream
  function automatic block_t next_block(int sub);
    block_t b;
    int n;
    n = pcs_lanes(sub_rate(cfg.breakout));
    // profile 3 opens each stream with one idle, so that every later two-block cycle
    // carries the terminate of one packet and the start of the next
    if (profile == 3 && !stream_open[sub]) begin
      stream_open[sub] = 1;
      return control_block(TYPE_IDLE, '0);
    end
    if (marker_percent != 0 && $urandom_range(999, 0) < marker_percent * 10) begin
      b = control_block(TYPE_MARKER, random_block() >> 9);
      b[13:9] = 5'(marker_lane[sub]);
      marker_lane[sub] = (marker_lane[sub] + 1) % n;
      return b;
    end
    if (remaining[sub] == 0) begin
      if (gap_left[sub] == 0) begin
        start_packet(sub);
      end else begin
        gap_left[sub]--;
        return control_block(TYPE_IDLE, '0);
      end
    end
    if (block_in_packet[sub] == 0) begin
      b = control_block(TYPE_START, random_block() >> 9);
    end else if (remaining[sub] == 1) begin
      b = control_block(TYPE_TERM, random_block() >> 9);
    end else if (other_code_percent != 0 && $urandom_range(99, 0) < other_code_percent) begin
      b = control_block(8'h2d, random_block() >> 9);
    end else begin
      b = random_block();
      b[0] = 1'b1;
    end
    b[64:9] = {8'(epoch), 2'(PORT), 2'(sub), 20'(packet_id[sub]), 16'(block_in_packet[sub]), 8'ha5};
    if (error_percent != 0 && $urandom_range(99, 0) < error_percent) begin
      b = control_block(TYPE_ERROR, '0);
    end
    block_in_packet[sub]++;
    remaining[sub]--;
    return b;
  endfunction

  // fewest credits held in the cycles just before this one
  function automatic int credits_before();
    int m;
    m = recent_credits[0];
    for (int c = 1; c < 8; c++) begin
      m = (recent_credits[c] < m) ? recent_credits[c] : m;
    end
    return m;
  endfunction

  // a block lost while the fabric held credits breaks the drop rule
  function automatic void check_drop(int sub, expect_t e);
    if (e.credits_min >= DROP_CREDITS) begin
      fail($sformatf("sub-port %0d: block tag %h dropped with at least %0d receive credits held from 8 cycles before its arrival to %0d after",
                     sub, e.block[64:9], e.credits_min, DROP_SPAN));
    end
  endfunction

  // credits held, for the blocks that may still be dropped
  function automatic void track_credits();
    recent_credits[cycle % 8] = outstanding;
    for (int s = 0; s < 4; s++) begin
      for (int i = expected[s].size() - 1; i >= 0 && cycle - expected[s][i].arrival <= DROP_SPAN; i--) begin
        if (outstanding < expected[s][i].credits_min) begin
          expected[s][i].credits_min = outstanding;
        end
      end
    end
  endfunction

  function automatic void lane_step();
    int n;
    bit present;
    block_t b [2];
    logic [1:0] valid;
    int sub;
    n = sub_count(cfg.breakout);
    lane_rx_valid = 0;
    if (!link_up) begin
      if (junk_when_down) begin
        b[0] = random_block();
        b[0][0] = 1'b1;
        lane_rx_data = {b[0], b[0]};
        lane_rx_valid = 2'b11;
        lane_rx_sub = 0;
      end
      return;
    end
    if (!traffic) begin
      return;
    end
    if (credit_mode == 3 && !rise_checked) begin
      if (rise_blocks < 2 * rise_credits) begin
        for (int i = 0; i < 2; i++) begin
          expect_t e;
          if (rise_blocks == 0) begin
            b[i] = control_block(TYPE_START, random_block() >> 9);
          end else if (rise_blocks == 2 * rise_credits - 1) begin
            b[i] = control_block(TYPE_TERM, random_block() >> 9);
          end else begin
            b[i] = random_block();
            b[i][0] = 1'b1;
          end
          b[i][64:9] = {8'(epoch), 2'(PORT), 2'(0), 20'hfffff, 16'(rise_blocks), 8'ha5};
          e.block = b[i];
          e.arrival = cycle;
          e.credits_min = credits_before();
          expected[0].push_back(e);
          rise_blocks++;
        end
        lane_rx_data = {b[1], b[0]};
        lane_rx_valid = 2'b11;
        lane_rx_sub = 0;
      end
      return;
    end
    if (profile == 1) begin
      present = 1;
    end else if (burst_gap != 0) begin
      present = (cycle % (burst_gap + 2)) < 2;
    end else begin
      present_credit += fill;
      present = present_credit >= 1.0;
      if (present) begin
        present_credit -= 1.0;
      end
    end
    if (!present) begin
      return;
    end

    if (n < 4 && foreign_percent != 0 && $urandom_range(99, 0) < foreign_percent) begin
      b[0] = random_block();
      b[0][0] = 1'b1;
      b[1] = random_block();
      b[1][0] = 1'b1;
      lane_rx_data = {b[1], b[0]};
      lane_rx_valid = 2'b11;
      lane_rx_sub = 2'($urandom_range(3, n));
      if (trace) begin
        $display("trace rx port %0d cycle %0d: lane sub %0d outside the breakout", PORT, cycle, lane_rx_sub);
      end
      return;
    end

    sub = next_sub;
    next_sub = (next_sub + 1) % n;
    valid = 2'b11;
    if (odd_percent != 0 && $urandom_range(99, 0) < odd_percent) begin
      valid = $urandom_range(1, 0) ? 2'b01 : 2'b10;
    end
    for (int i = 0; i < 2; i++) begin
      if (valid[i]) begin
        b[i] = next_block(sub);
        if (is_control(b[i], TYPE_MARKER)) begin
          markers_sent++;
        end else if (is_data(b[i])) begin
          expect_t e;
          e.block = b[i];
          e.arrival = cycle;
          e.credits_min = credits_before();
          expected[sub].push_back(e);
          if (measure) begin
            window_data_blocks++;
          end
        end
      end else begin
        b[i] = random_block();
      end
    end
    lane_rx_data = {b[1], b[0]};
    lane_rx_valid = valid;
    lane_rx_sub = 2'(sub);
    if (trace) begin
      $display("trace rx port %0d cycle %0d: lane sub %0d valid %b types %b:%h %b:%h tags %h %h", PORT, cycle, sub, valid,
               b[0][0], b[0][8:1], b[1][0], b[1][8:1], b[0][64:9], b[1][64:9]);
    end
  endfunction

  function automatic void match_block(int sub, block_t b);
    if (expected[sub].size() != 0 && expected[sub][0].block == b) begin
      expect_t e;
      e = expected[sub].pop_front();
      if (latency_check) begin
        int latency;
        bit waited;
        latency = cycle - e.arrival;
        // a block held behind other beats of the port from its deadline on is outside the bound
        waited = latency > RX_LATENCY_MAX && latency < 64;
        for (int c = e.arrival + RX_LATENCY_MAX; c < cycle && waited; c++) begin
          waited = port_busy[c % 64];
        end
        if (!waited) begin
          latency_samples++;
          if (latency > latency_max) begin
            latency_max = latency;
          end
          if (latency > RX_LATENCY_MAX) begin
            fail($sformatf("receive latency %0d cycles on sub-port %0d (tag %h) with the fabric port free, limit %0d",
                           latency, sub, b[64:9], RX_LATENCY_MAX));
          end
        end
      end
      return;
    end
    for (int j = 1; j < expected[sub].size(); j++) begin
      if (expected[sub][j].block == b) begin
        if (!lossy) begin
          fail($sformatf("sub-port %0d: %0d blocks missing before tag %h, first missing tag %h", sub, j, b[64:9],
                         expected[sub][0].block[64:9]));
        end
        blocks_skipped += j;
        for (int d = 0; d < j; d++) begin
          check_drop(sub, expected[sub].pop_front());
        end
        void'(expected[sub].pop_front());
        return;
      end
    end
    if (expected[sub].size() != 0) begin
      fail($sformatf("sub-port %0d: unexpected block header %b type %h tag %h, next expected tag %h", sub, b[0], b[8:1],
                     b[64:9], expected[sub][0].block[64:9]));
    end else begin
      fail($sformatf("sub-port %0d: unexpected block header %b type %h tag %h, none expected", sub, b[0], b[8:1], b[64:9]));
    end
  endfunction

  function automatic void fabric_step();
    int n;
    int sub;
    block_t b0;
    block_t b1;
    block_t last;
    bit any_error;
    int arrival0;
    n = sub_count(cfg.breakout);
    port_busy[cycle % 64] = 0;
    if (fab_rx_valid == 0) begin
      return;
    end
    if (trace) begin
      $display("trace rx port %0d cycle %0d: fabric sub %0d valid %b sop %b eop %b err %b tags %h %h credits %0d", PORT, cycle,
               fab_rx_sub, fab_rx_valid, fab_rx_sop, fab_rx_eop, fab_rx_err, fab_rx_data[64:9], fab_rx_data[321:266], outstanding);
    end
    beats_seen++;
    beats_counted++;
    last_beat_cycle = cycle;
    if (measure) begin
      window_beats++;
    end
    if (!link_up) begin
      fail($sformatf("receive beat (fab_rx_valid %b, sub-port %0d) in a cycle with link_up low", fab_rx_valid, fab_rx_sub));
      return;
    end
    if (outstanding <= 0) begin
      fail("receive beat sent without a credit");
    end else begin
      outstanding--;
    end
    if (fab_rx_valid == 2'b10) begin
      fail("fab_rx_valid is 2'b10");
      return;
    end
    sub = fab_rx_sub;
    if (sub >= n) begin
      fail($sformatf("receive beat for sub-port %0d outside the breakout", sub));
      return;
    end
    b0 = fab_rx_data[256:0];
    b1 = fab_rx_data[513:257];
    last = (fab_rx_valid == 2'b11) ? b1 : b0;
    any_error = is_control(b0, TYPE_ERROR) || (fab_rx_valid == 2'b11 && is_control(b1, TYPE_ERROR));
    if (fab_rx_sop != is_control(b0, TYPE_START)) begin
      fail($sformatf("fab_rx_sop %b but block 0 type %h header %b", fab_rx_sop, b0[8:1], b0[0]));
    end
    if (fab_rx_eop != is_control(last, TYPE_TERM)) begin
      fail($sformatf("fab_rx_eop %b but last block type %h header %b", fab_rx_eop, last[8:1], last[0]));
    end
    if (fab_rx_err != any_error) begin
      fail($sformatf("fab_rx_err %b but error block present %b", fab_rx_err, any_error));
    end
    if (fab_rx_valid == 2'b11 && is_control(b0, TYPE_TERM)) begin
      fail("terminate block paired with a later block");
    end
    arrival0 = (expected[sub].size() != 0 && expected[sub][0].block == b0) ? expected[sub][0].arrival : -1;
    match_block(sub, b0);

    // A block leaves alone only when pairing would break the latency bound. A partner
    // that arrives in the same or the next lane cycle is in the window long before that.
    if (fab_rx_valid == 2'b01 && !lossy && arrival0 >= 0 && expected[sub].size() != 0
        && !is_control(b0, TYPE_TERM) && !is_control(b0, TYPE_ERROR)
        && !is_control(expected[sub][0].block, TYPE_START) && !is_control(expected[sub][0].block, TYPE_ERROR)
        && expected[sub][0].arrival - arrival0 <= 1) begin
      fail($sformatf("sub-port %0d: block tag %h sent alone, its partner tag %h arrived %0d cycle after it", sub, b0[64:9],
                     expected[sub][0].block[64:9], expected[sub][0].arrival - arrival0));
    end
    if (fab_rx_valid == 2'b11) begin
      match_block(sub, b1);
    end
    port_busy[cycle % 64] = 1;
    if (cycle - rise_cycle <= 64) begin
      rise_beats++;
    end
  endfunction

  function automatic void credit_step();
    bit give;
    give = 0;
    if (credits_ignored) begin
      give = $urandom_range(1, 0);
    end else if (link_up) begin
      // mode 4 alternates spells without credits, which fill the window, and spells of one a cycle
      if (spell_left == 0) begin
        withholding = !withholding;
        spell_left = withholding ? $urandom_range(60, 8) : $urandom_range(30, 2);
      end
      spell_left--;
      case (credit_mode)
        0: give = outstanding < credit_target;
        2: give = outstanding < credit_target && $urandom_range(99, 0) < 30;
        3: give = given_after_rise < rise_credits;
        4: give = outstanding < credit_target && !withholding;
        default: give = 0;
      endcase
      if (give) begin
        outstanding++;
        given_after_rise++;
      end
    end else begin
      give = credits_when_down && $urandom_range(1, 0);
    end
    fab_rx_credit = give;
  endfunction


  // results for the bench top
  function automatic bit idle_now();
    if (lossy) begin
      return cycle - last_beat_cycle > 40;
    end
    for (int s = 0; s < 4; s++) begin
      if (expected[s].size() != 0) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic void check_quiescent();
    for (int s = 0; s < 4; s++) begin
      foreach (expected[s][i]) begin
        check_drop(s, expected[s][i]);
      end
      if (lossy) begin
        blocks_skipped += expected[s].size();
      end else if (expected[s].size() != 0) begin
        fail($sformatf("sub-port %0d: %0d blocks never reached the fabric, first tag %h", s, expected[s].size(),
                       expected[s][0].block[64:9]));
      end
      expected[s].delete();
    end
  endfunction



  function automatic void clear_counts();
    beats_counted = 0;
    blocks_skipped = 0;
    markers_sent = 0;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // outputs of the block mean nothing until rst_port_n has acted
  always @(negedge clk) begin
    if (!armed) begin
      lane_rx_valid = 0;
      fab_rx_credit = 0;
      link_seen = 0;
    end else begin
      if (check_request) begin
        check_request = 0;
        check_quiescent();
      end
      if (clear_request) begin
        clear_request = 0;
        clear_counts();
      end
      fabric_step();
      if (link_seen && !link_up) begin
        link_falls++;
        outstanding = 0;
        epoch++;
        for (int s = 0; s < 4; s++) begin
          expected[s].delete();
          remaining[s] = 0;
          gap_left[s] = 0;
        end
      end
      if (!link_seen && link_up) begin
        link_rises++;
        cfg = config_next;
        rise_cycle = cycle;
        given_after_rise = 0;
        rise_beats = 0;
        rise_blocks = 0;
        rise_checked = 0;
        next_sub = 0;
        for (int s = 0; s < 4; s++) begin
          stream_open[s] = 0;
        end
      end
      if (credit_mode == 3 && !rise_checked && link_up && cycle - rise_cycle == 64) begin
        rise_checked = 1;
        credit_mode = 0;
        if (rise_beats != rise_credits) begin
          fail($sformatf("%0d receive beats against %0d credits given from the first cycle of link_up", rise_beats, rise_credits));
        end
      end
      link_seen = link_up;
      credit_step();
      lane_step();
      track_credits();
      if (measure) begin
        window_cycles++;
      end
      idle = idle_now();
    end
  end

endmodule
