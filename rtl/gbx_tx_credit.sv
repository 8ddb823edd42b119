module gbx_tx_credit (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       wbr_hold_out,
  input  logic       flush,
  input  logic       start,
  input  logic       link_next,
  input  logic [1:0] breakout,
  input  logic       free,
  input  logic [1:0] free_sub,
  input  logic       extra,
  input  logic [1:0] extra_sub,
  output logic       fab_tx_credit,
  output logic [1:0] fab_tx_credit_sub
);

  logic [7:0] owed [4];
  logic [7:0] queue_size;
  logic [3:0] pending;
  logic [1:0] turn;
  logic       grant;
  logic [1:0] grant_sub;

  always_comb begin
    case (breakout)
      2'd1:    queue_size = 8'd64;
      2'd2:    queue_size = 8'd32;
      default: queue_size = 8'd128;
    endcase
  end

  for (genvar s = 0; s < 4; s++) begin : g_pending
    assign pending[s] = (owed[s] != 8'd0);
  end

  // round robin from the sub-port after the last grant
  always_comb begin
    grant     = 1'b0;
    grant_sub = turn;
    for (int i = 3; i >= 0; i--) begin
      if (pending[2'(turn + 2'(i))]) begin
        grant     = 1'b1;
        grant_sub = 2'(turn + 2'(i));
      end
    end
    if (wbr_hold_out) begin
      grant = 1'b0;
    end
  end

  // owed credits per sub-port, the whole queue at link up
  for (genvar s = 0; s < 4; s++) begin : g_owed
    logic active;
    logic add_free;
    logic add_extra;
    logic take;

    assign active    = (breakout == 2'd2) || (breakout == 2'd1 && s < 2) || (s == 0);
    assign add_free  = free && (free_sub == 2'(s));
    assign add_extra = extra && (extra_sub == 2'(s));
    assign take      = grant && (grant_sub == 2'(s));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        owed[s] <= '0;
      end else if (start) begin
        owed[s] <= active ? queue_size : 8'd0;
      end else if (flush) begin
        owed[s] <= '0;
      end else begin
        owed[s] <= owed[s] + 8'(add_free) + 8'(add_extra) - 8'(take);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      turn <= '0;
    end else if (grant) begin
      turn <= grant_sub + 2'd1;
    end
  end

  // Gated with the value that fab_link_up loads at this edge, so that no
  // credit is returned in the first cycle with the link down.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fab_tx_credit     <= 1'b0;
      fab_tx_credit_sub <= '0;
    end else if (!wbr_hold_out) begin
      fab_tx_credit     <= grant && link_next;
      fab_tx_credit_sub <= grant_sub;
    end
  end

endmodule
