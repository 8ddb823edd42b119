module gbx_tx (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_scan_en,
  input  logic [1:0]   cfg_breakout,
  input  logic [3:0]   cfg_jitter,
  input  logic [7:0]   cfg_mtu,
  input  logic [17:0]  cfg_mkr_period_100,
  input  logic [17:0]  cfg_mkr_period_200,
  input  logic [17:0]  cfg_mkr_period_400,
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
  output logic         link_up,
  output logic         link_next,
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
  output logic         sts_tx_beat,
  output logic         sts_tx_underrun,
  output logic         sts_pool_spill,
  input  logic         wbr_hold_in,
  input  logic         wbr_hold_out,
  input  logic         mbist_active,
  input  logic         mbist_write,
  input  logic [6:0]   mbist_write_addr,
  input  logic [63:0]  mbist_write_data,
  input  logic         mbist_read,
  input  logic [6:0]   mbist_read_addr,
  output logic [575:0] mbist_read_data
);

  // link sequence
  logic [1:0] breakout;
  logic       running;
  logic       steady;
  logic       start;
  logic       flush;

  gbx_tx_link u_link (
    .clk         (clk),
    .rst_n       (rst_n),
    .wbr_hold_out(wbr_hold_out),
    .cfg_breakout(cfg_breakout),
    .breakout    (breakout),
    .running     (running),
    .steady      (steady),
    .start       (start),
    .link_next   (link_next),
    .link_up     (link_up),
    .pool_clear  (pool_clear)
  );

  assign flush = !running;

  // fabric input register
  logic [513:0] beat_data;
  logic [1:0]   beat_valid;
  logic [1:0]   beat_sub;
  logic         beat_sop;
  logic         beat_eop;
  logic         beat_err;
  logic [13:0]  beat_len;
  logic [1:0]   beat_rate;

  gbx_tx_input u_input (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_scan_en(test_scan_en),
    .wbr_hold_in (wbr_hold_in),
    .fab_tx_data (fab_tx_data),
    .fab_tx_valid(fab_tx_valid),
    .fab_tx_sub  (fab_tx_sub),
    .fab_tx_sop  (fab_tx_sop),
    .fab_tx_eop  (fab_tx_eop),
    .fab_tx_err  (fab_tx_err),
    .fab_tx_len  (fab_tx_len),
    .fab_tx_rate (fab_tx_rate),
    .beat_data   (beat_data),
    .beat_valid  (beat_valid),
    .beat_sub    (beat_sub),
    .beat_sop    (beat_sop),
    .beat_eop    (beat_eop),
    .beat_err    (beat_err),
    .beat_len    (beat_len),
    .beat_rate   (beat_rate)
  );

  // staging bank and prebuffer control
  logic         read_issue;
  logic [1:0]   read_sub;
  logic [517:0] bank_beat;
  logic [3:0]   room;
  logic [1:0]   calendar;
  logic [3:0]   want;
  logic [7:0]   want_extra [4];
  logic         take;
  logic [1:0]   take_sub;
  logic         packet_end;
  logic [1:0]   packet_end_sub;
  logic [3:0]   alone_full;
  logic         segment;
  logic [1:0]   segment_sub;
  logic         spill_free;
  logic         claim_open;
  logic         refill_ready;
  logic [517:0] refill_beat;
  logic         spill_push;
  logic [517:0] spill_beat;
  logic         claim;
  logic         refill_pop;
  logic         free;
  logic [1:0]   free_sub;
  logic         extra;
  logic [1:0]   extra_sub;

  gbx_tx_buffer u_buffer (
    .clk             (clk),
    .rst_n           (rst_n),
    .wbr_hold_out    (wbr_hold_out),
    .flush           (flush),
    .breakout        (breakout),
    .cfg_jitter      (cfg_jitter),
    .cfg_mtu         (cfg_mtu),
    .beat_data       (beat_data),
    .beat_valid      (beat_valid),
    .beat_sub        (beat_sub),
    .beat_sop        (beat_sop),
    .beat_eop        (beat_eop),
    .beat_err        (beat_err),
    .beat_len        (beat_len),
    .beat_rate       (beat_rate),
    .steady          (steady),
    .room            (room),
    .calendar        (calendar),
    .read_issue      (read_issue),
    .read_sub        (read_sub),
    .bank_beat       (bank_beat),
    .want            (want),
    .want_extra      (want_extra),
    .take            (take),
    .take_sub        (take_sub),
    .packet_end      (packet_end),
    .packet_end_sub  (packet_end_sub),
    .alone_full      (alone_full),
    .segment         (segment),
    .segment_sub     (segment_sub),
    .spill_free      (spill_free),
    .claim_open      (claim_open),
    .refill_ready    (refill_ready),
    .refill_beat     (refill_beat),
    .spill_push      (spill_push),
    .spill_beat      (spill_beat),
    .claim           (claim),
    .refill_pop      (refill_pop),
    .free            (free),
    .free_sub        (free_sub),
    .sts_tx_beat     (sts_tx_beat),
    .mbist_active    (mbist_active),
    .mbist_write     (mbist_write),
    .mbist_write_addr(mbist_write_addr),
    .mbist_write_data(mbist_write_data),
    .mbist_read      (mbist_read),
    .mbist_read_addr (mbist_read_addr),
    .mbist_read_data (mbist_read_data)
  );

  // pool client
  gbx_tx_pool u_pool (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_scan_en     (test_scan_en),
    .wbr_hold_in      (wbr_hold_in),
    .wbr_hold_out     (wbr_hold_out),
    .flush            (flush),
    .want             (want),
    .want_extra       (want_extra),
    .packet_end       (packet_end),
    .packet_end_sub   (packet_end_sub),
    .alone_full       (alone_full),
    .spill_push       (spill_push),
    .spill_beat       (spill_beat),
    .claim            (claim),
    .refill_pop       (refill_pop),
    .take             (take),
    .take_sub         (take_sub),
    .segment          (segment),
    .segment_sub      (segment_sub),
    .spill_free       (spill_free),
    .claim_open       (claim_open),
    .refill_ready     (refill_ready),
    .refill_beat      (refill_beat),
    .extra            (extra),
    .extra_sub        (extra_sub),
    .pool_rsv_req     (pool_rsv_req),
    .pool_rsv_len     (pool_rsv_len),
    .pool_rsv_gnt     (pool_rsv_gnt),
    .pool_spill_valid (pool_spill_valid),
    .pool_spill_data  (pool_spill_data),
    .pool_spill_ready (pool_spill_ready),
    .pool_spill_end   (pool_spill_end),
    .pool_refill_req  (pool_refill_req),
    .pool_refill_valid(pool_refill_valid),
    .pool_refill_data (pool_refill_data),
    .sts_pool_spill   (sts_pool_spill)
  );

  // credit return
  gbx_tx_credit u_credit (
    .clk              (clk),
    .rst_n            (rst_n),
    .wbr_hold_out     (wbr_hold_out),
    .flush            (flush),
    .start            (start),
    .link_next        (link_next),
    .breakout         (breakout),
    .free             (free),
    .free_sub         (free_sub),
    .extra            (extra),
    .extra_sub        (extra_sub),
    .fab_tx_credit    (fab_tx_credit),
    .fab_tx_credit_sub(fab_tx_credit_sub)
  );

  // marker spacing for the applied breakout
  logic [17:0] spacing;
  logic [17:0] last_gap;
  logic [4:0]  last_lane;

  gbx_tx_marker u_marker (
    .clk               (clk),
    .breakout          (breakout),
    .cfg_mkr_period_100(cfg_mkr_period_100),
    .cfg_mkr_period_200(cfg_mkr_period_200),
    .cfg_mkr_period_400(cfg_mkr_period_400),
    .spacing           (spacing),
    .last_gap          (last_gap),
    .last_lane         (last_lane)
  );

  // unpacker, marker slots, calendar and lane output registers
  gbx_tx_egress u_egress (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_scan_en      (test_scan_en),
    .wbr_hold_out      (wbr_hold_out),
    .flush             (flush),
    .start             (start),
    .link_next         (link_next),
    .breakout          (breakout),
    .read_issue        (read_issue),
    .read_sub          (read_sub),
    .bank_beat         (bank_beat),
    .room              (room),
    .calendar          (calendar),
    .spacing           (spacing),
    .last_gap          (last_gap),
    .last_lane         (last_lane),
    .lane_tx_data      (lane_tx_data),
    .lane_tx_valid     (lane_tx_valid),
    .lane_tx_sub       (lane_tx_sub),
    .lane_tx_marker    (lane_tx_marker),
    .lane_tx_marker_num(lane_tx_marker_num),
    .lane_tx_ready     (lane_tx_ready),
    .sts_tx_underrun   (sts_tx_underrun)
  );

endmodule
