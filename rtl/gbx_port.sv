module gbx_port #(
  parameter int COMPACT_BLOCKS = 7
) (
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
  output logic         fab_link_up,
  input  logic [513:0] fab_tx_data,
  input  logic [1:0]   fab_tx_valid,
  input  logic [1:0]   fab_tx_sub,
  input  logic         fab_tx_sop,
  input  logic         fab_tx_eop,
  input  logic         fab_tx_err,
  input  logic [13:0]  fab_tx_len,
  input  logic [1:0]   fab_tx_rate,
  output logic         fab_tx_credit,
  output logic [1:0]   fab_tx_credit_sub,
  output logic [513:0] lane_tx_data,
  output logic [1:0]   lane_tx_valid,
  output logic [1:0]   lane_tx_sub,
  output logic [1:0]   lane_tx_marker,
  output logic [9:0]   lane_tx_marker_num,
  input  logic         lane_tx_ready,
  input  logic         test_wrstn,
  input  logic         test_selectwir,
  input  logic         test_shiftwr,
  input  logic         test_capturewr,
  input  logic         test_updatewr,
  input  logic         test_wsi,
  output logic         test_wso,
  input  logic         test_mode,
  input  logic         test_scan_en,
  input  logic [7:0]   test_scan_in,
  output logic [7:0]   test_scan_out,
  input  logic         clk_port,
  input  logic         tck,
  input  logic         rst_port_n,
  output logic         pool_rsv_req,
  output logic [7:0]   pool_rsv_len,
  input  logic         pool_rsv_gnt,
  output logic         pool_spill_valid,
  output logic [517:0] pool_spill_data,
  input  logic         pool_spill_ready,
  output logic         pool_spill_end,
  output logic         pool_refill_req,
  input  logic         pool_refill_valid,
  input  logic [517:0] pool_refill_data,
  output logic         pool_clear,
  input  logic [1:0]   cfg_breakout,
  input  logic [3:0]   cfg_jitter,
  input  logic [7:0]   cfg_mtu,
  input  logic [17:0]  cfg_mkr_period_100,
  input  logic [17:0]  cfg_mkr_period_200,
  input  logic [17:0]  cfg_mkr_period_400,
  output logic         sts_rx_beat,
  output logic         sts_tx_beat,
  output logic         sts_tx_underrun,
  output logic [1:0]   sts_rx_drop,
  output logic [1:0]   sts_rx_marker,
  output logic         sts_pool_spill
);

  // clock root
  logic clk_core;

  gbx_clock_mux u_clock_mux (
    .clk_func(clk_port),
    .clk_test(tck),
    .select  (test_mode),
    .clk_out (clk_core)
  );

  // reset and configuration port registers
  logic        rst_n;
  logic        wbr_hold_in;
  logic        wbr_hold_out;
  logic [1:0]  breakout;
  logic [3:0]  jitter;
  logic [7:0]  mtu;
  logic [17:0] mkr_period_100;
  logic [17:0] mkr_period_200;
  logic [17:0] mkr_period_400;

  always_ff @(posedge clk_core) begin
    rst_n <= rst_port_n;
  end

  always_ff @(posedge clk_core) begin
    if (!wbr_hold_in) begin
      breakout       <= cfg_breakout;
      jitter         <= cfg_jitter;
      mtu            <= cfg_mtu;
      mkr_period_100 <= cfg_mkr_period_100;
      mkr_period_200 <= cfg_mkr_period_200;
      mkr_period_400 <= cfg_mkr_period_400;
    end
  end

  // transmit path
  logic         link_up;
  logic         link_next;
  logic         mbist_active;
  logic         mbist_write;
  logic [6:0]   mbist_write_addr;
  logic [63:0]  mbist_write_data;
  logic         mbist_read;
  logic [6:0]   mbist_read_addr;
  logic [575:0] mbist_read_data;

  gbx_tx u_tx (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .test_scan_en      (test_scan_en),
    .cfg_breakout      (breakout),
    .cfg_jitter        (jitter),
    .cfg_mtu           (mtu),
    .cfg_mkr_period_100(mkr_period_100),
    .cfg_mkr_period_200(mkr_period_200),
    .cfg_mkr_period_400(mkr_period_400),
    .fab_tx_data       (fab_tx_data),
    .fab_tx_valid      (fab_tx_valid),
    .fab_tx_sub        (fab_tx_sub),
    .fab_tx_sop        (fab_tx_sop),
    .fab_tx_eop        (fab_tx_eop),
    .fab_tx_err        (fab_tx_err),
    .fab_tx_len        (fab_tx_len),
    .fab_tx_rate       (fab_tx_rate),
    .fab_tx_credit     (fab_tx_credit),
    .fab_tx_credit_sub (fab_tx_credit_sub),
    .lane_tx_data      (lane_tx_data),
    .lane_tx_valid     (lane_tx_valid),
    .lane_tx_sub       (lane_tx_sub),
    .lane_tx_marker    (lane_tx_marker),
    .lane_tx_marker_num(lane_tx_marker_num),
    .lane_tx_ready     (lane_tx_ready),
    .link_up           (link_up),
    .link_next         (link_next),
    .pool_rsv_req      (pool_rsv_req),
    .pool_rsv_len      (pool_rsv_len),
    .pool_rsv_gnt      (pool_rsv_gnt),
    .pool_spill_valid  (pool_spill_valid),
    .pool_spill_data   (pool_spill_data),
    .pool_spill_ready  (pool_spill_ready),
    .pool_spill_end    (pool_spill_end),
    .pool_refill_req   (pool_refill_req),
    .pool_refill_valid (pool_refill_valid),
    .pool_refill_data  (pool_refill_data),
    .pool_clear        (pool_clear),
    .sts_tx_beat       (sts_tx_beat),
    .sts_tx_underrun   (sts_tx_underrun),
    .sts_pool_spill    (sts_pool_spill),
    .wbr_hold_in       (wbr_hold_in),
    .wbr_hold_out      (wbr_hold_out),
    .mbist_active      (mbist_active),
    .mbist_write       (mbist_write),
    .mbist_write_addr  (mbist_write_addr),
    .mbist_write_data  (mbist_write_data),
    .mbist_read        (mbist_read),
    .mbist_read_addr   (mbist_read_addr),
    .mbist_read_data   (mbist_read_data)
  );

  assign fab_link_up = link_up;

  // receive path
  gbx_rx #(
    .COMPACT_BLOCKS(COMPACT_BLOCKS)
  ) u_rx (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .test_scan_en (test_scan_en),
    .cfg_breakout (breakout),
    .link_up      (link_up),
    .link_next    (link_next),
    .lane_rx_data (lane_rx_data),
    .lane_rx_valid(lane_rx_valid),
    .lane_rx_sub  (lane_rx_sub),
    .fab_rx_data  (fab_rx_data),
    .fab_rx_valid (fab_rx_valid),
    .fab_rx_sub   (fab_rx_sub),
    .fab_rx_sop   (fab_rx_sop),
    .fab_rx_eop   (fab_rx_eop),
    .fab_rx_err   (fab_rx_err),
    .fab_rx_credit(fab_rx_credit),
    .sts_rx_beat  (sts_rx_beat),
    .sts_rx_drop  (sts_rx_drop),
    .sts_rx_marker(sts_rx_marker),
    .wbr_hold_in  (wbr_hold_in),
    .wbr_hold_out (wbr_hold_out)
  );

  // test access
  logic       mbist_start;
  logic       mbist_done;
  logic [8:0] mbist_fail;

  gbx_wrapper u_wrapper (
    .tck           (tck),
    .test_wrstn    (test_wrstn),
    .test_selectwir(test_selectwir),
    .test_shiftwr  (test_shiftwr),
    .test_capturewr(test_capturewr),
    .test_updatewr (test_updatewr),
    .test_wsi      (test_wsi),
    .test_wso      (test_wso),
    .test_scan_in  (test_scan_in),
    .test_scan_out (test_scan_out),
    .clk           (clk_core),
    .mbist_start   (mbist_start),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail),
    .wbr_hold_in   (wbr_hold_in),
    .wbr_hold_out  (wbr_hold_out)
  );

  gbx_port_mbist u_mbist (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .start           (mbist_start),
    .done            (mbist_done),
    .fail            (mbist_fail),
    .mbist_active    (mbist_active),
    .mbist_write     (mbist_write),
    .mbist_write_addr(mbist_write_addr),
    .mbist_write_data(mbist_write_data),
    .mbist_read      (mbist_read),
    .mbist_read_addr (mbist_read_addr),
    .mbist_read_data (mbist_read_data)
  );

endmodule
