module gbx_sts (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_scan_en,
  input  logic [3:0]            rx_beat,
  input  logic [3:0]            tx_beat,
  input  logic [3:0]            tx_underrun,
  input  logic [3:0][1:0]       rx_drop,
  input  logic [3:0][1:0]       rx_marker,
  input  logic [3:0]            pool_spill,
  input  logic                  clk_fab,
  input  logic                  rst_fab_n,
  input  logic                  port_reset_fab,
  output logic [3:0][5:0][31:0] count_fab
);

  logic [3:0][5:0][31:0] count;
  logic [1:0]            group;
  logic [191:0]          snapshot;
  logic [191:0]          count_group;
  logic [1:0]            snapshot_group;
  logic                  request;
  logic [3:0]            settle;
  logic                  ack_clk;
  logic                  load;
  logic                  snapshot_clk;

  logic                  request_fab;
  logic                  ack;
  logic                  capture;
  logic [3:0]            copy_clk;

  // events and counters, in register order
  for (genvar p = 0; p < 4; p++) begin : g_port
    logic [5:0][1:0] events;

    assign events = {
      {1'b0, pool_spill[p]},
      rx_marker[p],
      rx_drop[p],
      {1'b0, tx_underrun[p]},
      {1'b0, tx_beat[p]},
      {1'b0, rx_beat[p]}
    };

    for (genvar k = 0; k < 6; k++) begin : g_counter
      logic [1:0]  event_q;
      logic [31:0] value;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          event_q <= 2'd0;
          value <= 32'd0;
        end else begin
          event_q <= events[k];
          value <= value + 32'(event_q);
        end
      end

      assign count[p][k] = value;
    end
  end

  // copy one port's counters per handshake. rst_n can cut a request short
  // after clk_fab has seen it, so the next snapshot waits 15 cycles after the
  // release, by which time clk_fab has taken or answered the cut request.
  assign load = (settle == 4'd15) & ~request & ~ack_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
      group <= 2'd0;
      settle <= 4'd0;
    end else begin
      if (settle != 4'd15) begin
        settle <= settle + 4'd1;
      end
      if (load) begin
        request <= 1'b1;
      end else if (request && ack_clk) begin
        request <= 1'b0;
        group <= group + 2'd1;
      end
    end
  end

  always_comb begin
    case (group)
      2'd0: count_group = count[0];
      2'd1: count_group = count[1];
      2'd2: count_group = count[2];
      default: count_group = count[3];
    endcase
  end

  gbx_clock_gate u_snapshot_gate (
    .clk        (clk),
    .enable     (load),
    .test_enable(test_scan_en),
    .gated_clk  (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= count_group;
    snapshot_group <= group;
  end

  gbx_sync u_sync_ack (
    .clk     (clk),
    .async_in(ack),
    .sync_out(ack_clk)
  );

  // clk_fab side
  gbx_sync u_sync_request (
    .clk     (clk_fab),
    .async_in(request),
    .sync_out(request_fab)
  );

  // the acknowledge holds through rst_fab_n instead of clearing. Cleared under
  // a request already taken, it would open the copy gates again while the
  // clk_port side loads the next snapshot.
  assign capture = rst_fab_n & request_fab & ~ack;

  always_ff @(posedge clk_fab) begin
    if (rst_fab_n) begin
      ack <= request_fab;
    end
  end

  // the copies follow the counters into reset and keep their values
  // through an AHB reset
  for (genvar p = 0; p < 4; p++) begin : g_copy
    gbx_clock_gate u_copy_gate (
      .clk        (clk_fab),
      .enable     (port_reset_fab | (capture & snapshot_group == 2'(p))),
      .test_enable(test_scan_en),
      .gated_clk  (copy_clk[p])
    );

    logic [191:0] copy;

    always_ff @(posedge copy_clk[p]) begin
      if (port_reset_fab) begin
        copy <= '0;
      end else begin
        copy <= snapshot;
      end
    end

    assign count_fab[p] = copy;
  end

endmodule
