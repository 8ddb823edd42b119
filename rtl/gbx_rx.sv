module gbx_rx #(
  parameter int COMPACT_BLOCKS = 7
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_scan_en,
  input  logic [1:0]   cfg_breakout,
  input  logic         link_up,
  input  logic         link_next,
  input  logic [513:0] lane_rx_data,
  input  logic [1:0]   lane_rx_valid,
  input  logic [1:0]   lane_rx_sub,
  output logic [513:0] fab_rx_data,
  output logic [1:0]   fab_rx_valid,
  output logic [1:0]   fab_rx_sub,
  output logic         fab_rx_sop,
  output logic         fab_rx_eop,
  output logic         fab_rx_err,
  input  logic         fab_rx_credit,
  output logic         sts_rx_beat,
  output logic [1:0]   sts_rx_drop,
  output logic [1:0]   sts_rx_marker,
  input  logic         wbr_hold_in,
  input  logic         wbr_hold_out
);

  // input register
  logic [513:0] in_data;
  logic [1:0]   in_valid;
  logic [1:0]   in_sub;
  logic         in_credit;

  gbx_rx_input u_input (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_scan_en (test_scan_en),
    .wbr_hold_in  (wbr_hold_in),
    .lane_rx_data (lane_rx_data),
    .lane_rx_valid(lane_rx_valid),
    .lane_rx_sub  (lane_rx_sub),
    .fab_rx_credit(fab_rx_credit),
    .data         (in_data),
    .valid        (in_valid),
    .sub          (in_sub),
    .credit       (in_credit)
  );

  // marker and idle stripper
  logic [1:0]   marker_count;
  logic [513:0] strip_data;
  logic [1:0]   strip_keep;
  logic [1:0]   strip_sub;
  logic [1:0]   strip_start;
  logic [1:0]   strip_terminate;
  logic [1:0]   strip_error;

  gbx_rx_strip u_strip (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_scan_en(test_scan_en),
    .cfg_breakout(cfg_breakout),
    .link_up     (link_up),
    .in_data     (in_data),
    .in_valid    (in_valid),
    .in_sub      (in_sub),
    .marker_count(marker_count),
    .data        (strip_data),
    .keep        (strip_keep),
    .sub         (strip_sub),
    .start       (strip_start),
    .terminate   (strip_terminate),
    .error       (strip_error)
  );

  // compaction window
  logic         credit_ok;
  logic         take;
  logic [1:0]   drop_count;
  logic [513:0] beat_data;
  logic [1:0]   beat_valid;
  logic [1:0]   beat_sub;
  logic         beat_start;
  logic [1:0]   beat_terminate;
  logic [1:0]   beat_error;

  gbx_rx_window #(
    .COMPACT_BLOCKS(COMPACT_BLOCKS)
  ) u_window (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_scan_en  (test_scan_en),
    .link_up       (link_up),
    .credit_ok     (credit_ok),
    .in_data       (strip_data),
    .in_keep       (strip_keep),
    .in_sub        (strip_sub),
    .in_start      (strip_start),
    .in_terminate  (strip_terminate),
    .in_error      (strip_error),
    .take          (take),
    .drop_count    (drop_count),
    .beat_data     (beat_data),
    .beat_valid    (beat_valid),
    .beat_sub      (beat_sub),
    .beat_start    (beat_start),
    .beat_terminate(beat_terminate),
    .beat_error    (beat_error)
  );

  // receive credits
  gbx_rx_credit u_credit (
    .clk      (clk),
    .rst_n    (rst_n),
    .link_up  (link_up),
    .credit   (in_credit),
    .take     (take),
    .credit_ok(credit_ok)
  );

  // output register
  gbx_rx_output u_output (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_scan_en  (test_scan_en),
    .wbr_hold_out  (wbr_hold_out),
    .link_next     (link_next),
    .beat_data     (beat_data),
    .beat_valid    (beat_valid),
    .beat_sub      (beat_sub),
    .beat_start    (beat_start),
    .beat_terminate(beat_terminate),
    .beat_error    (beat_error),
    .drop_count    (drop_count),
    .marker_count  (marker_count),
    .fab_rx_data   (fab_rx_data),
    .fab_rx_valid  (fab_rx_valid),
    .fab_rx_sub    (fab_rx_sub),
    .fab_rx_sop    (fab_rx_sop),
    .fab_rx_eop    (fab_rx_eop),
    .fab_rx_err    (fab_rx_err),
    .sts_rx_beat   (sts_rx_beat),
    .sts_rx_drop   (sts_rx_drop),
    .sts_rx_marker (sts_rx_marker)
  );

endmodule
