// Unit bench of the configuration copy (gbx_cfg) from power-up.
//
// Interface specification, register map: CTRL[0] APPLY "reads 1 while a
// copy is in progress and for 7 clk_fab cycles after rst_fab_n is
// released", and CTRL resets to 0. The bench powers the unit up with every
// register at a value the simulator's run-time option chooses (build with
// --x-initial unique; +verilator+rand+reset+1 gives all ones, 2 a seeded
// random value), holds both resets, releases rst_fab_n while the clk_port
// side stays in reset, and then:
//   - busy must fall by the eighth clk_fab cycle after the release and stay
//     low for 80 cycles with the clk_port side still in reset;
//   - an apply must raise busy, the copy must wait for the clk_port side,
//     and after that side's release it must complete: busy falls, the
//     applied outputs carry the written values and ready rises.
// Clock periods are the top's: clk_port 941.2 ps, clk_fab 2 ns.
module gbx_cfg_tb;

  timeunit 1ns;
  timeprecision 100fs;

  localparam real PORT_PERIOD = 0.9412;
  localparam real FAB_HALF = 1.0;
  localparam int  SETTLE = 7;
  localparam int  COPY_BOUND = 40;

  logic            clk_port = 1'b0;
  logic            clk_fab = 1'b0;
  logic            rst_port_n = 1'b0;
  logic            rst_fab_n = 1'b0;
  logic [1:0]      port_sync = 2'b00;
  logic            rst_n = 1'b0;
  logic            apply = 1'b0;
  logic [3:0]      jitter = 4'd9;
  logic [7:0]      mtu = 8'd77;
  logic [17:0]     mkr_period_100 = 18'd12345;
  logic [17:0]     mkr_period_200 = 18'd23456;
  logic [17:0]     mkr_period_400 = 18'd34567;
  logic [3:0][1:0] breakout = {2'd2, 2'd1, 2'd0, 2'd1};
  logic            busy;
  logic [3:0]      cfg_jitter;
  logic [7:0]      cfg_mtu;
  logic [17:0]     cfg_mkr_period_100;
  logic [17:0]     cfg_mkr_period_200;
  logic [17:0]     cfg_mkr_period_400;
  logic [3:0][1:0] cfg_breakout;
  logic            ready;

  always #(PORT_PERIOD / 2.0) clk_port = ~clk_port;

  initial begin
    #0.3333;
    forever #(FAB_HALF) clk_fab = ~clk_fab;
  end

  gbx_cfg dut (
    .clk         (clk_port),
    .test_scan_en(1'b0),
    .*
  );

  // the top's clk_port reset: an asynchronous assert, a synchronized release
  // and a register
  always_ff @(posedge clk_port or negedge rst_port_n) begin
    if (!rst_port_n) begin
      port_sync <= 2'b00;
    end else begin
      port_sync <= {port_sync[0], 1'b1};
    end
  end

  always_ff @(posedge clk_port) begin
    rst_n <= port_sync[1];
  end

  int errors;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0.3f ns: %s", $realtime, message);
    end
  endfunction

  initial begin
    int busy_cycles;
    int copy_cycles;

    // power-up: both resets held
    repeat (8) @(negedge clk_fab);
    rst_fab_n = 1'b1;

    // clk_fab side out of reset, clk_port side still in it
    busy_cycles = 0;
    for (int c = 1; c <= 80; c++) begin
      @(negedge clk_fab);
      if (busy) begin
        busy_cycles = c;
        if (c > SETTLE) begin
          fail($sformatf("busy at clk_fab cycle %0d after rst_fab_n release, clk_port side in reset", c));
        end
      end
    end
    $display("FIGURE busy cycles after rst_fab_n release, clk_port side in reset: %0d (at most %0d)",
             busy_cycles, SETTLE);

    // an apply with the clk_port side in reset waits for it
    apply = 1'b1;
    @(negedge clk_fab);
    apply = 1'b0;
    repeat (20) begin
      @(negedge clk_fab);
      if (!busy) begin
        fail("busy fell while the clk_port side was in reset");
      end
    end
    if (ready) begin
      fail("ready with the clk_port side in reset");
    end

    // clk_port side released: the copy completes
    @(negedge clk_port);
    rst_port_n = 1'b1;
    copy_cycles = 0;
    while (busy && copy_cycles < COPY_BOUND) begin
      @(negedge clk_fab);
      copy_cycles++;
    end
    $display("FIGURE clk_fab cycles to finish the copy after the clk_port release: %0d (bound %0d)",
             copy_cycles, COPY_BOUND);
    if (busy) begin
      fail($sformatf("copy not finished %0d clk_fab cycles after the clk_port release", COPY_BOUND));
    end
    repeat (4) @(negedge clk_port);
    if (!ready) begin
      fail("ready low after the copy");
    end
    if (cfg_jitter !== jitter || cfg_mtu !== mtu || cfg_mkr_period_100 !== mkr_period_100 ||
        cfg_mkr_period_200 !== mkr_period_200 || cfg_mkr_period_400 !== mkr_period_400 ||
        cfg_breakout !== breakout) begin
      fail($sformatf("applied outputs %0d %0d %0d %0d %0d %h differ from the written values",
                     cfg_jitter, cfg_mtu, cfg_mkr_period_100, cfg_mkr_period_200, cfg_mkr_period_400,
                     cfg_breakout));
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #100000;
    $display("ERROR bench timeout");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
