module gbx_tx_share (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic [1:0]  breakout,
  input  logic [3:0]  cfg_jitter,
  input  logic [7:0]  cfg_mtu,
  input  logic        launch,
  input  logic [1:0]  launch_sub,
  input  logic [13:0] launch_len,
  input  logic [1:0]  launch_rate,
  output logic        fast,
  output logic        result_valid,
  output logic [1:0]  result_sub,
  output logic [8:0]  result_share,
  output logic        result_need,
  output logic [7:0]  result_extra
);

  logic [1:0] rate_in;
  logic [1:0] rate_out;
  logic [1:0] ratio;
  logic [8:0] length_beats;
  logic [8:0] queue_size;

  // stage a: length in beats and rate ratio
  logic       a_valid;
  logic [1:0] a_sub;
  logic [8:0] a_length;
  logic       a_quarter;
  logic [3:0] a_jitter;

  // stage b: share and pool need
  logic [9:0] three_length;
  logic [8:0] base;
  logic [8:0] share;

  assign rate_in  = (launch_rate == 2'd3) ? 2'd2 : launch_rate;
  assign rate_out = 2'd2 - breakout;
  assign fast     = (rate_in >= rate_out);
  assign ratio    = rate_out - rate_in;

  always_comb begin
    if (launch_len == 14'd0) begin
      length_beats = (cfg_mtu == 8'd0) ? 9'd1 : {1'b0, cfg_mtu};
    end else begin
      length_beats = {1'b0, launch_len[13:6]} + {8'd0, (launch_len[5:0] != 6'd0)};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= launch && !fast;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      a_sub     <= launch_sub;
      a_length  <= length_beats;
      a_quarter <= (ratio == 2'd2);
      a_jitter  <= cfg_jitter;
    end
  end

  // ceil(L - (L-1)/2) = (L+2)/2 and ceil(L - (L-1)/4) = (3L+4)/4
  assign three_length = {1'b0, a_length} + {a_length, 1'b0};
  assign base  = a_quarter ? 9'((three_length + 10'd4) >> 2) : 9'(({1'b0, a_length} + 10'd2) >> 1);
  assign share = base + {5'd0, a_jitter};

  always_comb begin
    case (breakout)
      2'd1:    queue_size = 9'd64;
      2'd2:    queue_size = 9'd32;
      default: queue_size = 9'd128;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= a_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (a_valid) begin
      result_sub   <= a_sub;
      result_share <= share;
      result_need  <= (share > queue_size);
      result_extra <= 8'(share - queue_size);
    end
  end

endmodule
