module gbx_rx_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_scan_en,
  input  logic         wbr_hold_in,
  input  logic [513:0] lane_rx_data,
  input  logic [1:0]   lane_rx_valid,
  input  logic [1:0]   lane_rx_sub,
  input  logic         fab_rx_credit,
  output logic [513:0] data,
  output logic [1:0]   valid,
  output logic [1:0]   sub,
  output logic         credit
);

  // block data, one gate per block
  for (genvar b = 0; b < 2; b++) begin : g_block
    logic         block_clk;
    logic [256:0] block_q;

    gbx_clock_gate u_gate (
      .clk        (clk),
      .enable     (lane_rx_valid[b] & ~wbr_hold_in),
      .test_enable(test_scan_en),
      .gated_clk  (block_clk)
    );

    always_ff @(posedge block_clk) begin
      block_q <= lane_rx_data[257*b +: 257];
    end

    assign data[257*b +: 257] = block_q;
  end

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid  <= 2'b00;
      sub    <= 2'd0;
      credit <= 1'b0;
    end else if (!wbr_hold_in) begin
      valid  <= lane_rx_valid;
      sub    <= lane_rx_sub;
      credit <= fab_rx_credit;
    end
  end

endmodule
