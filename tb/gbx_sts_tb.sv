module gbx_sts_tb;

  timeunit 1ns;
  timeprecision 100fs;

  localparam real PORT_PERIOD = 0.9412;
  localparam real FAB_HALF = 1.0;
  localparam real FAB_START = 0.3333;
  localparam real COPY_MARGIN = 4.0;
  localparam real PATH_BOUND = 2.0;
  localparam int  PHASES = 16;

  logic                  clk_port = 1'b0;
  logic                  clk_fab = 1'b0;
  logic                  rst_port_n = 1'b0;
  logic                  rst_fab_n = 1'b0;
  logic [1:0]            port_sync = 2'b00;
  logic                  rst_n = 1'b0;
  logic                  port_reset = 1'b1;
  logic [1:0]            port_reset_sync = 2'b11;
  logic                  port_reset_fab;
  logic [3:0]            rx_beat = '0;
  logic [3:0]            tx_beat = '0;
  logic [3:0]            tx_underrun = '0;
  logic [3:0][1:0]       rx_drop = '0;
  logic [3:0][1:0]       rx_marker = '0;
  logic [3:0]            pool_spill = '0;
  logic [3:0][5:0][31:0] count_fab;

  always #(PORT_PERIOD / 2.0) clk_port = ~clk_port;

  // The unit may or may not take rst_fab_n, so the remaining ports are
  // connected by name.
  gbx_sts dut (
    .clk         (clk_port),
    .test_scan_en(1'b0),
    .*
  );

  // reset tree of the top: synchronizer, register, and the port reset
  // carried into clk_fab
  always_ff @(posedge clk_port or negedge rst_port_n) begin
    if (!rst_port_n) begin
      port_sync <= 2'b00;
    end else begin
      port_sync <= {port_sync[0], 1'b1};
    end
  end

  always_ff @(posedge clk_port) begin
    rst_n <= port_sync[1];
    port_reset <= ~rst_n;
  end

  always_ff @(posedge clk_fab) begin
    port_reset_sync <= {port_reset_sync[0], port_reset};
  end

  assign port_reset_fab = port_reset_sync[1];

  // counter events, a different mix on each port
  always @(negedge clk_port) begin
    for (int p = 0; p < 4; p++) begin
      rx_beat[p] = ($urandom_range(9) < 3 + p);
      tx_beat[p] = ($urandom_range(9) < 6 - p);
      tx_underrun[p] = ($urandom_range(31) == p);
      rx_drop[p] = ($urandom_range(15) == 0) ? 2'($urandom_range(1, 2)) : 2'd0;
      rx_marker[p] = 2'($urandom_range(2) * ($urandom_range(7) == p ? 1 : 0));
      pool_spill[p] = ($urandom_range(4) == 0);
    end
  end

  // Every value each port's counters held, from the register map's counter
  // order. A read is judged against this set only, so no age or cycle
  // alignment of the counters is assumed.
  logic [3:0][5:0][1:0]  event_q;
  logic [3:0][5:0][31:0] counter;
  bit                    seen [4][logic [191:0]];

  always_ff @(posedge clk_port) begin
    for (int p = 0; p < 4; p++) begin
      logic [5:0][1:0] events;
      events = {{1'b0, pool_spill[p]}, rx_marker[p], rx_drop[p], {1'b0, tx_underrun[p]},
                {1'b0, tx_beat[p]}, {1'b0, rx_beat[p]}};
      for (int k = 0; k < 6; k++) begin
        if (!rst_n) begin
          event_q[p][k] <= 2'd0;
          counter[p][k] <= 32'd0;
        end else begin
          event_q[p][k] <= events[k];
          counter[p][k] <= counter[p][k] + 32'(event_q[p][k]);
        end
      end
    end
  end

  always @(negedge clk_port) begin
    for (int p = 0; p < 4; p++) begin
      seen[p][counter[p]] = 1'b1;
    end
  end

  int  errors;
  int  reads_checked;
  int  reads_bad;
  int  copy_loads;
  int  copy_clears;
  int  edges_in_margin;
  int  edges_in_bound;
  real closest = 1.0e9;
  real snapshot_changed = -1.0e9;
  int  snapshot_changes;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0.3f ns: %s", $realtime, message);
    end
  endfunction

  // snapshot changes and copy clock edges
  always @(dut.snapshot or dut.snapshot_group) begin
    snapshot_changed = $realtime;
    snapshot_changes++;
  end

  logic port_reset_at_edge;
  logic request_at_edge;
  logic ack_at_edge;

  function automatic void copy_edge(int p);
    real distance;
    if (port_reset_at_edge) begin
      copy_clears++;
      return;
    end
    copy_loads++;
    distance = $realtime - snapshot_changed;
    if (distance < closest) begin
      closest = distance;
    end
    if (distance < PATH_BOUND) begin
      edges_in_bound++;
    end
    if (distance < COPY_MARGIN) begin
      edges_in_margin++;
      fail($sformatf("copy of port %0d clocked %0.0f ps after the snapshot changed", p, distance * 1000.0));
    end
  endfunction

  for (genvar p = 0; p < 4; p++) begin : g_watch
    always @(posedge dut.g_copy[p].u_copy_gate.gated_clk) begin
      copy_edge(p);
    end
  end

  // every read outside resets returns a value its port held
  function automatic void check_reads();
    if (!rst_fab_n || !rst_port_n || !rst_n || port_reset_fab) begin
      return;
    end
    for (int p = 0; p < 4; p++) begin
      reads_checked++;
      if (!seen[p].exists(count_fab[p])) begin
        int owner;
        owner = -1;
        for (int q = 0; q < 4; q++) begin
          if (seen[q].exists(count_fab[p])) begin
            owner = q;
          end
        end
        reads_bad++;
        if (owner >= 0) begin
          fail($sformatf("counters of port %0d read as port %0d's", p, owner));
        end else begin
          fail($sformatf("counters of port %0d read as a value no port held: %h", p, count_fab[p]));
        end
      end
    end
  endfunction

  // clk_fab, with a stretched low phase when a run sets one; the domain's
  // own signals are read just ahead of each rising edge
  real stretch;

  function automatic void before_edge();
    port_reset_at_edge = port_reset_fab;
    request_at_edge = dut.request_fab;
    ack_at_edge = dut.ack;
    check_reads();
  endfunction

  initial begin
    stretch = 0.0;
    #(FAB_START - 0.0001);
    forever begin
      before_edge();
      #0.0001;
      clk_fab = 1'b1;
      #(FAB_HALF);
      clk_fab = 1'b0;
      #(FAB_HALF / 2.0);
      #(FAB_HALF / 2.0 + stretch - 0.0001);
      stretch = 0.0;
    end
  end

  function automatic real port_phase(real t);
    real phase;
    phase = t - PORT_PERIOD / 2.0;
    phase = phase - PORT_PERIOD * $floor(phase / PORT_PERIOD);
    return phase;
  endfunction

  // Stretch the coming low phase so that the next rising edge of clk_fab
  // falls at the given fraction of the clk_port period after a clk_port edge.
  // The stretch is rounded to 0.2 ps so that the two clocks never share an
  // edge: clk_port edges stay on even and clk_fab edges on odd steps of 100 fs.
  task automatic align_fab(int phase_step, output real phase);
    real rise;
    real target;
    real shift;
    rise = $realtime + FAB_HALF;
    target = PORT_PERIOD * real'(phase_step) / real'(PHASES) + 0.05;
    shift = target - port_phase(rise);
    if (shift < 0.0) begin
      shift += PORT_PERIOD;
    end
    shift = 0.0002 * $floor(shift / 0.0002);
    stretch = shift;
    phase = port_phase(rise + shift);
  endtask

  task automatic wait_snapshot(int limit, output bit changed);
    int changes;
    changes = snapshot_changes;
    changed = 1'b0;
    for (int c = 0; c < limit && !changed; c++) begin
      @(posedge clk_fab);
      changed = (snapshot_changes != changes);
    end
  endtask

  task automatic pulse_port_reset(real delay, real width);
    fork
      begin
        #(delay);
        rst_port_n = 1'b0;
        #(width);
        rst_port_n = 1'b1;
      end
    join_none
  endtask

  initial begin
    int  resets;
    int  fab_resets;
    int  port_resets;
    int  handshake_hit [4];
    int  phase_hit [PHASES];
    int  quiet;
    bit  changed;
    real phase;

    if (!$value$plusargs("resets=%d", resets)) begin
      resets = 280;
    end
    repeat (20) @(negedge clk_fab);
    rst_port_n = 1'b1;
    @(negedge clk_fab);
    rst_fab_n = 1'b1;
    repeat (100) @(negedge clk_fab);

    fab_resets = 0;
    port_resets = 0;
    for (int i = 0; i < resets; i++) begin
      int kind;
      kind = i % 8;

      wait_snapshot(200, changed);
      if (!changed) begin
        fail($sformatf("no snapshot for 200 clk_fab cycles before reset %0d", i));
      end
      repeat (i % 12) @(posedge clk_fab);
      @(negedge clk_fab);

      // rst_port_n alone, asynchronous to both clocks
      if (kind == 5) begin
        pulse_port_reset(0.0173 * real'($urandom_range(200)), 3.0 + 0.0371 * real'($urandom_range(1000)));
        port_resets++;
      end else begin
        align_fab((i * 7 + i / PHASES) % PHASES, phase);
        rst_fab_n = 1'b0;
        @(posedge clk_fab);
        handshake_hit[{request_at_edge, ack_at_edge}]++;
        phase_hit[int'($floor(phase / PORT_PERIOD * real'(PHASES)))]++;
        fab_resets++;

        // both domains, rst_port_n falling around the AHB reset
        if (kind == 2) begin
          pulse_port_reset(0.0231 * real'($urandom_range(300)), 2.0 + 0.0313 * real'($urandom_range(1000)));
          port_resets++;
        end

        repeat (i % 3) @(posedge clk_fab);
        @(negedge clk_fab);
        rst_fab_n = 1'b1;
      end

      repeat (20 + $urandom_range(20)) @(posedge clk_fab);
    end

    // the handshake goes on after the last reset
    wait_snapshot(200, changed);
    if (!changed) begin
      fail("no snapshot for 200 clk_fab cycles after the last reset");
    end
    repeat (100) @(posedge clk_fab);

    for (int h = 0; h < 4; h++) begin
      if (handshake_hit[h] == 0) begin
        fail($sformatf("no AHB reset met request_fab %0d with ack %0d", h / 2, h % 2));
      end
    end
    for (int b = 0; b < PHASES; b++) begin
      if (phase_hit[b] == 0) begin
        fail($sformatf("no AHB reset at clk_port phase %0d of %0d", b, PHASES));
      end
    end
    if (copy_loads == 0 || reads_checked == 0) begin
      fail("no counter copy was loaded or read");
    end

    $display("%0d AHB resets, %0d port resets, %0d snapshots, %0d copy loads, %0d copy clears",
             fab_resets, port_resets, snapshot_changes, copy_loads, copy_clears);
    $display("AHB resets by request_fab and ack: 00 %0d, 01 %0d, 10 %0d, 11 %0d",
             handshake_hit[0], handshake_hit[1], handshake_hit[2], handshake_hit[3]);
    $display("FIGURE resets_fab %0d", fab_resets);
    $display("FIGURE resets_port %0d", port_resets);
    $display("FIGURE copy_edge_closest_ps %0.0f", closest * 1000.0);
    $display("FIGURE copy_edges_under_%0.0f_ps %0d", COPY_MARGIN * 1000.0, edges_in_margin);
    $display("FIGURE copy_edges_under_%0.0f_ps %0d", PATH_BOUND * 1000.0, edges_in_bound);
    $display("FIGURE reads_checked %0d", reads_checked);
    $display("FIGURE reads_bad %0d", reads_bad);
    if (errors != 0) begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
