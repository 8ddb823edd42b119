module gbx_cfg (
  input  logic            clk_fab,
  input  logic            rst_fab_n,
  input  logic            test_scan_en,
  input  logic            apply,
  input  logic [3:0]      jitter,
  input  logic [7:0]      mtu,
  input  logic [17:0]     mkr_period_100,
  input  logic [17:0]     mkr_period_200,
  input  logic [17:0]     mkr_period_400,
  input  logic [3:0][1:0] breakout,
  output logic            busy,
  input  logic            clk,
  input  logic            rst_n,
  output logic [3:0]      cfg_jitter,
  output logic [7:0]      cfg_mtu,
  output logic [17:0]     cfg_mkr_period_100,
  output logic [17:0]     cfg_mkr_period_200,
  output logic [17:0]     cfg_mkr_period_400,
  output logic [3:0][1:0] cfg_breakout,
  output logic            ready
);

  localparam int WIDTH = 74;

  logic [WIDTH-1:0] live;
  logic [WIDTH-1:0] live_fixed;
  logic [WIDTH-1:0] copy;
  logic             request;
  logic [2:0]       settle;
  logic             ack_fab;
  logic             auto_fab;
  logic             start;
  logic             copy_clk;

  logic             request_clk;
  logic             ack;
  logic             take;
  logic             fab_reset_clk;
  logic             init_pending;
  logic             auto_request;
  logic [WIDTH-1:0] applied;
  logic             applied_clk;

  assign live = {breakout, mkr_period_400, mkr_period_200, mkr_period_100, mtu, jitter};

  // clk_fab side: copy held while the request is up. rst_fab_n can cut a
  // request short after clk_port has seen it, so the next copy waits 7 cycles
  // after the release, by which time clk_port has taken it and its
  // acknowledge has come and gone. CTRL shows the wait as a copy in progress.
  assign busy = request | ack_fab | (settle != 3'd7);
  assign start = ~busy & (apply | auto_fab);

  always_ff @(posedge clk_fab) begin
    if (!rst_fab_n) begin
      request <= 1'b0;
      settle <= 3'd0;
    end else begin
      if (settle != 3'd7) begin
        settle <= settle + 3'd1;
      end
      if (start) begin
        request <= 1'b1;
      end else if (ack_fab) begin
        request <= 1'b0;
      end
    end
  end

  // reserved breakout code 3 runs as 1x400G, and an MTU of 0 as 1
  always_comb begin
    live_fixed = live;
    live_fixed[4] = live[4] | (live[11:4] == 8'd0);
    for (int p = 0; p < 4; p++) begin
      if (live[67 + 2 * p -: 2] == 2'd3) begin
        live_fixed[67 + 2 * p -: 2] = 2'd0;
      end
    end
  end

  gbx_clock_gate u_copy_gate (
    .clk        (clk_fab),
    .enable     (start),
    .test_enable(test_scan_en),
    .gated_clk  (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copy <= live_fixed;
  end

  gbx_sync u_sync_ack (
    .clk     (clk_fab),
    .async_in(ack),
    .sync_out(ack_fab)
  );

  gbx_sync u_sync_auto (
    .clk     (clk_fab),
    .async_in(auto_request),
    .sync_out(auto_fab)
  );

  // clk_port side
  gbx_sync u_sync_request (
    .clk     (clk),
    .async_in(request),
    .sync_out(request_clk)
  );

  gbx_sync u_sync_fab_reset (
    .clk     (clk),
    .async_in(~rst_fab_n),
    .sync_out(fab_reset_clk)
  );

  // the acknowledge holds through rst_n instead of clearing. Cleared under a
  // request already taken, it would take the copy again at the release while
  // the clk_fab side loads the next one. It clears while rst_fab_n holds the
  // request down, so that it leaves power-up at 0 even with clk_port's side
  // still in reset, and CTRL reads no copy in progress.
  assign take = request_clk & ~ack;

  always_ff @(posedge clk) begin
    if (fab_reset_clk) begin
      ack <= 1'b0;
    end else if (rst_n) begin
      ack <= request_clk;
    end
  end

  // the first copy after reset releases the ports. While the register file
  // is itself in reset, its contents are the reset values already applied.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_pending <= 1'b1;
      auto_request <= 1'b0;
    end else begin
      if (take || fab_reset_clk) begin
        init_pending <= 1'b0;
      end
      auto_request <= init_pending & ~take & ~fab_reset_clk;
    end
  end

  assign ready = ~init_pending;

  // applied configuration
  gbx_clock_gate u_applied_gate (
    .clk        (clk),
    .enable     (take | ~rst_n),
    .test_enable(test_scan_en),
    .gated_clk  (applied_clk)
  );

  always_ff @(posedge applied_clk) begin
    if (!rst_n) begin
      applied <= {8'd0, 18'd163840, 18'd81920, 18'd81920, 8'd240, 4'd6};
    end else begin
      applied <= copy;
    end
  end

  assign cfg_jitter = applied[3:0];
  assign cfg_mtu = applied[11:4];
  assign cfg_mkr_period_100 = applied[29:12];
  assign cfg_mkr_period_200 = applied[47:30];
  assign cfg_mkr_period_400 = applied[65:48];
  assign cfg_breakout = applied[73:66];

endmodule
