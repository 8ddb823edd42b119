module gbx_rx_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_scan_en,
  input  logic         wbr_hold_out,
  input  logic         link_next,
  input  logic [513:0] beat_data,
  input  logic [1:0]   beat_valid,
  input  logic [1:0]   beat_sub,
  input  logic         beat_start,
  input  logic [1:0]   beat_terminate,
  input  logic [1:0]   beat_error,
  input  logic [1:0]   drop_count,
  input  logic [1:0]   marker_count,
  output logic [513:0] fab_rx_data,
  output logic [1:0]   fab_rx_valid,
  output logic [1:0]   fab_rx_sub,
  output logic         fab_rx_sop,
  output logic         fab_rx_eop,
  output logic         fab_rx_err,
  output logic         sts_rx_beat,
  output logic [1:0]   sts_rx_drop,
  output logic [1:0]   sts_rx_marker
);

  logic         send;
  logic         data_clk;
  logic [513:0] data_n;

  // Gated with the value that fab_link_up loads at this edge, so that no beat
  // is presented in the first cycle with the link down.
  assign send = beat_valid[0] & link_next;

  gbx_clock_gate u_data_gate (
    .clk        (clk),
    .enable     (beat_valid[0] & ~wbr_hold_out),
    .test_enable(test_scan_en),
    .gated_clk  (data_clk)
  );

  // The data is held inverted. The kit's flops have an inverting output only,
  // so the register then drives the pin without an inverter.
  always_ff @(posedge data_clk) begin
    data_n <= ~beat_data;
  end

  assign fab_rx_data = ~data_n;

  // port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fab_rx_valid  <= 2'b00;
      fab_rx_sub    <= 2'd0;
      fab_rx_sop    <= 1'b0;
      fab_rx_eop    <= 1'b0;
      fab_rx_err    <= 1'b0;
      sts_rx_beat   <= 1'b0;
      sts_rx_drop   <= 2'd0;
      sts_rx_marker <= 2'd0;
    end else if (!wbr_hold_out) begin
      fab_rx_valid  <= {2{send}} & beat_valid;
      fab_rx_sub    <= beat_sub;
      fab_rx_sop    <= send & beat_start;
      fab_rx_eop    <= send & (beat_valid[1] ? beat_terminate[1] : beat_terminate[0]);
      fab_rx_err    <= send & (beat_error[0] | (beat_valid[1] & beat_error[1]));
      sts_rx_beat   <= send;
      sts_rx_drop   <= drop_count;
      sts_rx_marker <= marker_count;
    end
  end

endmodule
