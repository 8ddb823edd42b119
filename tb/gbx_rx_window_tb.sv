module gbx_rx_window_tb;

  timeunit 1ns;
  timeprecision 100fs;

  parameter int COMPACT_BLOCKS = 7;

  // Cycle table of the receive pipeline: the window's input is the stripper
  // register (cycle 2) and its beat register feeds the output register, so
  // the pin-to-pin bound of 7 cycles leaves 4 from input to beat.
  localparam int LATENCY_BOUND = 4;
  localparam int CREDITS_HELD = 190;

  // lane bounds in ten-thousandths of a block
  localparam int BLOCK = 10000;
  localparam int PORT_RATE = 14700;
  localparam int PORT_DEPTH = 20000;
  localparam int SUB_DEPTH = 40000;

  typedef enum logic [1:0] {DATA, START, TERMINATE, ERROR} kind_t;

  typedef struct {
    int    sub;
    int    index;
    int    packet;
    kind_t kind;
    int    arrival;
    bit    bounded;
  } block_t;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         link_up = 1'b0;
  logic         credit_ok = 1'b0;
  logic [513:0] in_data = '0;
  logic [1:0]   in_keep = 2'b00;
  logic [1:0]   in_sub = 2'd0;
  logic [1:0]   in_start = 2'b00;
  logic [1:0]   in_terminate = 2'b00;
  logic [1:0]   in_error = 2'b00;
  logic         take;
  logic [1:0]   drop_count;
  logic [513:0] beat_data;
  logic [1:0]   beat_valid;
  logic [1:0]   beat_sub;
  logic         beat_start;
  logic [1:0]   beat_terminate;
  logic [1:0]   beat_error;

  always #0.4706 clk = ~clk;

  gbx_rx_window #(
    .COMPACT_BLOCKS(COMPACT_BLOCKS)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_scan_en  (1'b0),
    .link_up       (link_up),
    .credit_ok     (credit_ok),
    .in_data       (in_data),
    .in_keep       (in_keep),
    .in_sub        (in_sub),
    .in_start      (in_start),
    .in_terminate  (in_terminate),
    .in_error      (in_error),
    .take          (take),
    .drop_count    (drop_count),
    .beat_data     (beat_data),
    .beat_valid    (beat_valid),
    .beat_sub      (beat_sub),
    .beat_start    (beat_start),
    .beat_terminate(beat_terminate),
    .beat_error    (beat_error)
  );

  // scoreboard state
  block_t pending [4][$];
  int     next_index [4];
  int     packet_count [4];
  bit     packet_closed [4];
  int     cycle;
  int     credits;
  int     errors;
  int     drops;
  int     drop_cycles_with_credit;
  int     first_drop_cycle;
  int     lost;
  int     blocks_in;
  int     blocks_out;
  int     beats_full;
  int     beats_half;
  int     lone_checked;
  int     bounded_checked;
  int     worst_bounded;
  int     worst_latency;
  int     worst_occupancy;
  int     sub_rate;
  int     sub_tokens [4];
  int     port_tokens;
  int     worst_excess;
  int     worst_port_excess;
  int     error_blocks;
  int     error_for_start;
  int     error_for_terminate;
  int     trace_from = -1;
  int     trace_to = -1;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  // a block carries its sub-port, index and packet, with the rest of the
  // payload derived from them so that a mixed or shifted block is caught
  function automatic logic [256:0] block_bits(block_t b);
    logic [256:0] bits;
    logic [31:0]  spread;
    spread = (32'(b.index) * 32'h9e3779b1) ^ (32'(b.sub) << 28);
    bits = {spread, spread, spread, spread, spread, 2'(b.sub), 32'(b.packet), 32'(b.index), 8'h00, 1'b1};
    case (b.kind)
      START:     bits[8:0] = {8'h78, 1'b0};
      TERMINATE: bits[8:0] = {8'he1, 1'b0};
      ERROR:     bits[8:0] = {8'hfe, 1'b0};
      default:   bits[8:0] = {8'h00, 1'b1};
    endcase
    return bits;
  endfunction

  function automatic string block_name(block_t b);
    return $sformatf("sub-port %0d block %0d (packet %0d, %s, in at cycle %0d)",
                     b.sub, b.index, b.packet, b.kind.name(), b.arrival);
  endfunction

  // departures
  function automatic bit match_block(int sub, int position, output block_t b);
    logic [256:0] got;
    got = (position == 0) ? beat_data[256:0] : beat_data[513:257];
    for (int k = 0; k < pending[sub].size(); k++) begin
      if (got == block_bits(pending[sub][k])) begin
        for (int m = 0; m < k; m++) begin
          lost++;
          fail($sformatf("%s never left, a later block of its sub-port did", block_name(pending[sub][0])));
          void'(pending[sub].pop_front());
        end
        b = pending[sub].pop_front();
        return 1'b1;
      end
    end
    fail($sformatf("block %0d of a beat for sub-port %0d is no pending block of it (header %h, index %0d)",
                   position, sub, got[8:0], got[72:41]));
    return 1'b0;
  endfunction

  function automatic void check_beat();
    block_t b0;
    block_t b1;
    bit     have0;
    bit     have1;
    int     sub;

    if (beat_valid == 2'b00) begin
      return;
    end
    if (beat_valid == 2'b10) begin
      fail("beat with block 1 alone");
      return;
    end
    sub = int'(beat_sub);

    have0 = match_block(sub, 0, b0);
    have1 = 1'b0;
    if (beat_valid[1]) begin
      have1 = match_block(sub, 1, b1);
    end

    if (have0) begin
      blocks_out++;
      if (beat_start != (b0.kind == START) || beat_terminate[0] != (b0.kind == TERMINATE) ||
          beat_error[0] != (b0.kind == ERROR)) begin
        fail($sformatf("flags of block 0 (start %b terminate %b error %b) disagree with %s",
                       beat_start, beat_terminate[0], beat_error[0], block_name(b0)));
      end
      check_latency(b0, !beat_valid[1]);
    end
    if (have1) begin
      blocks_out++;
      if (beat_terminate[1] != (b1.kind == TERMINATE) || beat_error[1] != (b1.kind == ERROR)) begin
        fail($sformatf("flags of block 1 (terminate %b error %b) disagree with %s",
                       beat_terminate[1], beat_error[1], block_name(b1)));
      end
      check_latency(b1, 1'b0);
    end
    if (have0 && have1 && b0.packet != b1.packet) begin
      fail($sformatf("one beat holds two packets: %s and %s", block_name(b0), block_name(b1)));
    end

    if (beat_valid[1]) begin
      beats_full++;
    end else begin
      beats_half++;
    end
  endfunction

  function automatic void check_latency(block_t b, bit alone);
    int latency;
    latency = cycle - b.arrival;
    if (latency > worst_latency) begin
      worst_latency = latency;
    end
    if (b.bounded) begin
      bounded_checked++;
      if (alone) begin
        lone_checked++;
      end
      if (latency > worst_bounded) begin
        worst_bounded = latency;
      end
    end
  endfunction

  // A block is held to the latency bound only while no block of another
  // sub-port is in the window, because only then is no beat of the port
  // waiting ahead of it.
  function automatic void update_bounds();
    int others;
    for (int s = 0; s < 4; s++) begin
      others = 0;
      for (int t = 0; t < 4; t++) begin
        if (t != s) begin
          others += pending[t].size();
        end
      end
      foreach (pending[s][k]) begin
        if (others != 0) begin
          pending[s][k].bounded = 1'b0;
        end else if (pending[s][k].bounded && cycle - pending[s][k].arrival >= LATENCY_BOUND) begin
          fail($sformatf("%s has not left %0d cycles after it came, with no other block in the window",
                         block_name(pending[s][k]), cycle - pending[s][k].arrival));
          pending[s][k].bounded = 1'b0;
        end
      end
    end
  endfunction

  // The stimulus itself must keep to the lane's bounds: over any n cycles a
  // sub-port presents at most 2fn + 4 blocks and the port 1.47n + 2. Each
  // bound is a token bucket that holds at most depth + rate, starts full and
  // gains its rate before every cycle. It runs dry exactly when some run of
  // cycles ending here breaks the bound, and depth less its content is the
  // excess of the worst such run.
  function automatic void check_rate(int sub, logic [1:0] keep);
    int count;
    count = int'(keep[0]) + int'(keep[1]);
    port_tokens = ((port_tokens < PORT_DEPTH) ? port_tokens + PORT_RATE : PORT_DEPTH + PORT_RATE) - count * BLOCK;
    if (PORT_DEPTH - port_tokens > worst_port_excess) begin
      worst_port_excess = PORT_DEPTH - port_tokens;
    end
    if (port_tokens < 0) begin
      fail($sformatf("stimulus breaks the port bound: %0.4f blocks over 1.47n",
                     real'(PORT_DEPTH - port_tokens) / BLOCK));
    end
    for (int s = 0; s < 4; s++) begin
      sub_tokens[s] = (sub_tokens[s] < SUB_DEPTH) ? sub_tokens[s] + sub_rate : SUB_DEPTH + sub_rate;
      if (s == sub) begin
        sub_tokens[s] -= count * BLOCK;
      end
      if (SUB_DEPTH - sub_tokens[s] > worst_excess) begin
        worst_excess = SUB_DEPTH - sub_tokens[s];
      end
      if (sub_tokens[s] < 0) begin
        fail($sformatf("stimulus breaks the sub-port bound: sub-port %0d is %0.4f blocks over 2fn",
                       s, real'(SUB_DEPTH - sub_tokens[s]) / BLOCK));
      end
    end
  endfunction

  // One cycle: judge the beat of the last edge, present this cycle's blocks,
  // then read the window's take and drop before the edge.
  task automatic step(int sub, logic [1:0] keep, kind_t kind0, kind_t kind1);
    block_t b;
    kind_t  kind [2];
    int     total;

    @(negedge clk);
    cycle++;
    check_beat();
    if ($countones(dut.slot_valid) > worst_occupancy) begin
      worst_occupancy = $countones(dut.slot_valid);
    end

    total = 0;
    foreach (pending[t]) begin
      total += pending[t].size();
    end

    kind[0] = kind0;
    kind[1] = kind1;
    in_sub = 2'(sub);
    in_keep = keep;
    for (int i = 0; i < 2; i++) begin
      in_data[257*i +: 257] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, 1'($urandom)};
      in_start[i] = 1'b0;
      in_terminate[i] = 1'b0;
      in_error[i] = 1'b0;
      if (keep[i]) begin
        // a start or the block after a terminate opens the next packet
        if (kind[i] == START || packet_closed[sub]) begin
          packet_count[sub]++;
        end
        packet_closed[sub] = (kind[i] == TERMINATE);
        if (kind[i] == ERROR) begin
          error_blocks++;
        end
        b.sub = sub;
        b.index = next_index[sub]++;
        b.packet = packet_count[sub];
        b.kind = kind[i];
        b.arrival = cycle;
        b.bounded = (total == 0);
        in_data[257*i +: 257] = block_bits(b);
        in_start[i] = (kind[i] == START);
        in_terminate[i] = (kind[i] == TERMINATE);
        in_error[i] = (kind[i] == ERROR);
        pending[sub].push_back(b);
        blocks_in++;
      end
    end
    update_bounds();
    check_rate(sub, keep);
    credit_ok = (credits > 0);

    #0.3;
    if (cycle >= trace_from && cycle <= trace_to) begin
      $display("TRACE cycle %0d: in sub %0d keep %b %s %s | beat %b sub %0d | take %b drop %0d | pending %0d %0d %0d %0d",
               cycle, sub, keep, keep[0] ? kind0.name() : "-", keep[1] ? kind1.name() : "-",
               beat_valid, beat_sub, take, drop_count,
               pending[0].size(), pending[1].size(), pending[2].size(), pending[3].size());
    end
    if (drop_count != 2'd0) begin
      drops += int'(drop_count);
      if (credit_ok) begin
        if (drop_cycles_with_credit == 0) begin
          first_drop_cycle = cycle;
        end
        drop_cycles_with_credit++;
      end
    end
    if (take) begin
      credits--;
    end
    if (credits < CREDITS_HELD) begin
      credits++;
    end
  endtask

  task automatic idle(int count);
    repeat (count) step(0, 2'b00, DATA, DATA);
  endtask

  task automatic drain(string name);
    idle(4 * LATENCY_BOUND + 2 * COMPACT_BLOCKS);
    foreach (pending[s]) begin
      while (pending[s].size() != 0) begin
        lost++;
        fail($sformatf("%s: %s never left", name, block_name(pending[s][0])));
        void'(pending[s].pop_front());
      end
    end
  endtask

  // odd blocks of three sub-ports at about 0.6 of the 100G rate, period 18
  task automatic run_odd_blocks(int periods);
    sub_rate = PORT_RATE / 4;
    // open the packets of sub-ports 0, 2 and 3
    idle(12);
    step(0, 2'b10, DATA, START);
    idle(1);
    step(2, 2'b10, DATA, START);
    idle(1);
    step(3, 2'b10, DATA, START);
    idle(1);
    for (int p = 0; p < periods; p++) begin
      bit last;
      last = (p == periods - 1);
      step(1, 2'b01, START, DATA);
      idle(3);
      step(0, 2'b10, DATA, DATA);
      step(1, 2'b11, TERMINATE, START);
      step(2, 2'b11, DATA, DATA);
      step(3, 2'b11, DATA, DATA);
      idle(2);
      step(1, 2'b01, TERMINATE, DATA);
      idle(1);
      step(0, last ? 2'b01 : 2'b11, TERMINATE, START);
      idle(1);
      step(2, last ? 2'b01 : 2'b11, TERMINATE, START);
      idle(1);
      step(3, last ? 2'b01 : 2'b11, TERMINATE, START);
      idle(1);
    end
    drain("odd blocks");
  endtask

  // back-to-back two-block packets on every 100G sub-port at exactly line
  // rate: each two-block cycle is the terminate of one packet and the start
  // of the next, and 73.5% of cycles carry one
  task automatic run_short_packets(int cycles);
    real due;
    int  turn;
    bit  open [4];
    sub_rate = PORT_RATE / 4;
    due = 0.0;
    turn = 0;
    for (int c = 0; c < cycles; c++) begin
      due += 0.735;
      if (due >= 1.0) begin
        due -= 1.0;
        if (open[turn]) begin
          step(turn, 2'b11, TERMINATE, START);
        end else begin
          step(turn, 2'b10, DATA, START);
          open[turn] = 1'b1;
        end
        turn = (turn + 1) % 4;
      end else begin
        idle(1);
      end
    end
    for (int s = 0; s < 4; s++) begin
      step(s, 2'b01, TERMINATE, DATA);
      idle(1);
    end
    drain("short packets");
  endtask

  // Nine lane cycles at 4x100G, within both bounds, that overfill a window of
  // six blocks. Error blocks stand in for starts and terminates, and one in
  // place of a terminate ends no beat, so its block waits for the next start
  // while ten blocks arrive in six cycles. Rows are lane cycles after reset,
  // and the input and stripper registers put each row on the window's inputs
  // two cycles later.
  task automatic run_error_blocks();
    string rows [9] = '{
      "0 3 E -",
      "1 0 E -",
      "2 1 E -",
      "3 3 T S",
      "4 2 E -",
      "5 0 - E",
      "6 1 T E",
      "7 0 S D",
      "8 0 D D"
    };
    int         lane_cycle [9];
    int         sub [9];
    logic [1:0] keep [9];
    kind_t      kind [9][2];

    foreach (rows[r]) begin
      string name [2];
      if ($sscanf(rows[r], "%d %d %s %s", lane_cycle[r], sub[r], name[0], name[1]) != 4) begin
        fail($sformatf("row %0d of the error block table does not read", r));
      end
      for (int i = 0; i < 2; i++) begin
        keep[r][i] = (name[i] != "-");
        kind[r][i] = (name[i] == "S") ? START : (name[i] == "T") ? TERMINATE : (name[i] == "E") ? ERROR : DATA;
      end
    end

    sub_rate = PORT_RATE / 4;
    for (int c = 0, r = 0; r < 9; c++) begin
      if (c == lane_cycle[r] + 2) begin
        step(sub[r], keep[r], kind[r][0], kind[r][1]);
        r++;
      end else begin
        idle(1);
      end
    end
    drain("error blocks");
  endtask

  // Random legal traffic of one breakout. Each sub-port draws a rate for
  // every phase, and some phases are sparse so that lone blocks meet an empty
  // window. Token buckets at that rate, kept apart from the bench's own check,
  // let a cycle present as many blocks as both bounds allow, so bursts reach
  // them. In each phase error blocks stand in for none, 5% or 20% of the
  // starts, data and terminates, unless error_fixed sets the percentage.
  task automatic run_stress(int breakout, int cycles, int error_fixed);
    int    subs;
    int    pace_rate [4];
    int    pace [4];
    int    port_pace;
    int    error_percent;
    int    left [4];
    bit    open [4];
    int    phase_end;
    bit    closing;
    int    best;
    int    most;
    int    count;
    int    position;
    kind_t role;
    kind_t kind [2];

    subs = (breakout == 0) ? 1 : (breakout == 1) ? 2 : 4;
    sub_rate = PORT_RATE / subs;
    for (int s = 0; s < 4; s++) begin
      pace_rate[s] = sub_rate;
      pace[s] = SUB_DEPTH + sub_rate;
      left[s] = 0;
      open[s] = 1'b0;
    end
    port_pace = PORT_DEPTH + PORT_RATE;
    error_percent = 0;
    phase_end = 0;
    closing = 1'b0;

    for (int c = 0; c < cycles || closing; c++) begin
      if (c == phase_end) begin
        int mode;
        int permille;
        mode = $urandom_range(9);
        for (int s = 0; s < subs; s++) begin
          if (mode < 5) begin
            permille = 1000;
          end else if (mode < 8) begin
            permille = 200 + 8 * $urandom_range(100);
          end else begin
            permille = 20 + $urandom_range(100);
          end
          pace_rate[s] = sub_rate * permille / 1000;
        end
        case ($urandom_range(2))
          0:       error_percent = 0;
          1:       error_percent = 5;
          default: error_percent = 20;
        endcase
        if (error_fixed >= 0) begin
          error_percent = error_fixed;
        end
        phase_end = c + 100 + $urandom_range(700);
      end
      if (c == cycles) begin
        closing = 1'b1;
      end

      // refill, capped at depth + rate
      for (int s = 0; s < subs; s++) begin
        pace[s] = (pace[s] < SUB_DEPTH) ? pace[s] + pace_rate[s] : SUB_DEPTH + pace_rate[s];
      end
      port_pace = (port_pace < PORT_DEPTH) ? port_pace + PORT_RATE : PORT_DEPTH + PORT_RATE;

      // the sub-port with the most room, or one at random; only open packets
      // go on once the run is closing
      best = -1;
      most = 0;
      if (!closing && $urandom_range(3) == 0) begin
        int s;
        s = $urandom_range(subs - 1);
        if (pace[s] >= BLOCK) begin
          best = s;
        end
      end
      if (best < 0) begin
        for (int s = 0; s < subs; s++) begin
          if (pace[s] >= BLOCK && pace[s] > most && (open[s] || !closing)) begin
            best = s;
            most = pace[s];
          end
        end
      end

      count = 0;
      if (best >= 0 && port_pace >= BLOCK) begin
        count = (pace[best] >= 2 * BLOCK && port_pace >= 2 * BLOCK && $urandom_range(4) != 0) ? 2 : 1;
        for (int i = 0; i < count; i++) begin
          if (!open[best]) begin
            if (closing) begin
              count = i;
              break;
            end
            left[best] = 2 + $urandom_range(7);
            open[best] = 1'b1;
            role = START;
          end else if (left[best] == 1) begin
            role = TERMINATE;
          end else begin
            role = DATA;
          end
          left[best]--;
          if (left[best] == 0) begin
            open[best] = 1'b0;
          end
          kind[i] = role;
          if ($urandom_range(99) < error_percent) begin
            kind[i] = ERROR;
            error_for_start += int'(role == START);
            error_for_terminate += int'(role == TERMINATE);
          end
        end
        pace[best] -= count * BLOCK;
        port_pace -= count * BLOCK;
      end

      if (count == 2) begin
        step(best, 2'b11, kind[0], kind[1]);
      end else if (count == 1) begin
        position = $urandom_range(1);
        step(best, position ? 2'b10 : 2'b01, position ? DATA : kind[0], kind[0]);
      end else begin
        idle(1);
      end

      if (closing) begin
        closing = 1'b0;
        for (int s = 0; s < subs; s++) begin
          closing |= open[s];
        end
      end
    end
    drain($sformatf("breakout %0d", breakout));
  endtask

  initial begin
    string test;
    int    seed;
    int    cycles;
    int    error_fixed;
    int    runs;

    if (!$value$plusargs("test=%s", test)) begin
      test = "stress";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 40000;
    end
    if (!$value$plusargs("error_percent=%d", error_fixed)) begin
      error_fixed = -1;
    end
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    void'($urandom(seed));
    credits = CREDITS_HELD;

    // buckets start full, at the cap of the first run
    for (int s = 0; s < 4; s++) begin
      sub_tokens[s] = SUB_DEPTH + PORT_RATE;
    end
    port_tokens = PORT_DEPTH + PORT_RATE;

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    link_up = 1'b1;

    runs = 0;
    if (test == "odd_blocks") begin
      run_odd_blocks(200);
      runs++;
    end
    if (test == "short_packets") begin
      run_short_packets(cycles);
      runs++;
    end
    if (test == "error_blocks") begin
      run_error_blocks();
      runs++;
    end
    if (test == "stress") begin
      for (int breakout = 0; breakout < 3; breakout++) begin
        run_stress(breakout, cycles, error_fixed);
      end
      if (lone_checked == 0) begin
        fail("no lone block met an empty window, so the latency bound was never checked");
      end
      if (error_fixed != 0 && (error_for_start == 0 || error_for_terminate == 0)) begin
        fail($sformatf("error blocks stood in for %0d starts and %0d terminates, both must occur",
                       error_for_start, error_for_terminate));
      end
      runs++;
    end
    if (runs == 0) begin
      fail($sformatf("no run named %s", test));
    end

    if (drop_cycles_with_credit != 0) begin
      fail($sformatf("%0d blocks dropped in %0d cycles with a credit available, the first in cycle %0d",
                     drops, drop_cycles_with_credit, first_drop_cycle));
    end
    if (blocks_in == 0 || blocks_out + lost != blocks_in) begin
      fail($sformatf("%0d blocks in, %0d out, %0d lost", blocks_in, blocks_out, lost));
    end

    $display("run %s at COMPACT_BLOCKS = %0d: %0d cycles, %0d blocks, %0d full and %0d half beats",
             test, COMPACT_BLOCKS, cycle, blocks_in, beats_full, beats_half);
    $display("FIGURE compact_blocks %0d", COMPACT_BLOCKS);
    $display("FIGURE drops %0d", drops);
    $display("FIGURE blocks_lost %0d", lost);
    $display("FIGURE latency_worst %0d", worst_latency);
    $display("FIGURE occupancy_worst %0d of %0d", worst_occupancy, COMPACT_BLOCKS);
    $display("FIGURE error_blocks %0d of %0d", error_blocks, blocks_in);
    if (test == "stress") begin
      $display("FIGURE error_blocks_for %0d starts, %0d terminates", error_for_start, error_for_terminate);
    end
    $display("FIGURE rate_excess_worst %0.4f of 4 a sub-port, %0.4f of 2 the port",
             real'(worst_excess) / BLOCK, real'(worst_port_excess) / BLOCK);
    $display("FIGURE latency_bounded_worst %0d of %0d, %0d blocks held to it, %0d of them alone",
             worst_bounded, LATENCY_BOUND, bounded_checked, lone_checked);
    if (errors != 0) begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
