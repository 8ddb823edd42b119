module gbx_wrapper (
  input  logic       tck,
  input  logic       test_wrstn,
  input  logic       test_selectwir,
  input  logic       test_shiftwr,
  input  logic       test_capturewr,
  input  logic       test_updatewr,
  input  logic       test_wsi,
  output logic       test_wso,
  input  logic [7:0] test_scan_in,
  output logic [7:0] test_scan_out,
  input  logic       clk,
  output logic       mbist_start,
  input  logic       mbist_done,
  input  logic [8:0] mbist_fail,
  output logic       wbr_hold_in,
  output logic       wbr_hold_out
);

  localparam logic [2:0] WS_BYPASS = 3'd0;
  localparam logic [2:0] WS_EXTEST = 3'd1;
  localparam logic [2:0] WS_INTEST = 3'd2;
  localparam logic [2:0] WS_CLAMP  = 3'd3;
  localparam logic [2:0] MBIST     = 3'd4;

  logic [2:0] wir_shift;
  logic [2:0] wir;
  logic       wby;
  logic [9:0] mbist_shift;
  logic       mbist_run;
  logic       mbist_selected;
  logic       done_tck;

  assign mbist_selected = (wir == MBIST);

  // instruction, bypass and mbist registers
  always_ff @(posedge tck or negedge test_wrstn) begin
    if (!test_wrstn) begin
      wir_shift   <= WS_BYPASS;
      wir         <= WS_BYPASS;
      wby         <= 1'b0;
      mbist_shift <= 10'd0;
      mbist_run   <= 1'b0;
    end else if (test_selectwir) begin
      if (test_capturewr) begin
        wir_shift <= wir;
      end else if (test_shiftwr) begin
        wir_shift <= {test_wsi, wir_shift[2:1]};
      end else if (test_updatewr) begin
        wir       <= wir_shift;
        mbist_run <= 1'b0;
      end
    end else if (mbist_selected) begin
      if (test_capturewr) begin
        mbist_shift <= {mbist_fail, done_tck};
      end else if (test_shiftwr) begin
        mbist_shift <= {test_wsi, mbist_shift[9:1]};
      end else if (test_updatewr) begin
        mbist_run <= mbist_shift[0];
      end
    end else begin
      if (test_capturewr) begin
        wby <= 1'b0;
      end else if (test_shiftwr) begin
        wby <= test_wsi;
      end
    end
  end

  always_comb begin
    if (test_selectwir) begin
      test_wso = wir_shift[0];
    end else if (mbist_selected) begin
      test_wso = mbist_shift[0];
    end else begin
      test_wso = wby;
    end
  end

  // boundary control
  assign wbr_hold_in  = (wir == WS_INTEST);
  assign wbr_hold_out = (wir == WS_EXTEST) | (wir == WS_CLAMP);

  // mbist crossings; the fail bits are stable once done is seen
  gbx_sync u_start_sync (
    .clk     (clk),
    .async_in(mbist_run),
    .sync_out(mbist_start)
  );

  gbx_sync u_done_sync (
    .clk     (tck),
    .async_in(mbist_done),
    .sync_out(done_tck)
  );

  // scan chain bypass registers
  logic [7:0] chain_bypass;

  always_ff @(posedge tck or negedge test_wrstn) begin
    if (!test_wrstn) begin
      chain_bypass <= 8'd0;
    end else begin
      chain_bypass <= test_scan_in;
    end
  end

  // chain anchors; the flow inserts the wrapper cells of chain i ahead of
  // u_chain_wrap_end_<i> and its core registers ahead of u_chain_core_end_<i>
  logic [7:0] wrap_end;
  logic [7:0] core_end;

  gbx_scan_anchor u_chain_wrap_end_0 (.in(test_scan_in[0]), .out(wrap_end[0]));
  gbx_scan_anchor u_chain_wrap_end_1 (.in(test_scan_in[1]), .out(wrap_end[1]));
  gbx_scan_anchor u_chain_wrap_end_2 (.in(test_scan_in[2]), .out(wrap_end[2]));
  gbx_scan_anchor u_chain_wrap_end_3 (.in(test_scan_in[3]), .out(wrap_end[3]));
  gbx_scan_anchor u_chain_wrap_end_4 (.in(test_scan_in[4]), .out(wrap_end[4]));
  gbx_scan_anchor u_chain_wrap_end_5 (.in(test_scan_in[5]), .out(wrap_end[5]));
  gbx_scan_anchor u_chain_wrap_end_6 (.in(test_scan_in[6]), .out(wrap_end[6]));
  gbx_scan_anchor u_chain_wrap_end_7 (.in(test_scan_in[7]), .out(wrap_end[7]));

  gbx_scan_anchor u_chain_core_end_0 (.in(wrap_end[0]), .out(core_end[0]));
  gbx_scan_anchor u_chain_core_end_1 (.in(wrap_end[1]), .out(core_end[1]));
  gbx_scan_anchor u_chain_core_end_2 (.in(wrap_end[2]), .out(core_end[2]));
  gbx_scan_anchor u_chain_core_end_3 (.in(wrap_end[3]), .out(core_end[3]));
  gbx_scan_anchor u_chain_core_end_4 (.in(wrap_end[4]), .out(core_end[4]));
  gbx_scan_anchor u_chain_core_end_5 (.in(wrap_end[5]), .out(core_end[5]));
  gbx_scan_anchor u_chain_core_end_6 (.in(wrap_end[6]), .out(core_end[6]));
  gbx_scan_anchor u_chain_core_end_7 (.in(wrap_end[7]), .out(core_end[7]));

  // chain outputs
  always_comb begin
    case (wir)
      WS_EXTEST: test_scan_out = wrap_end;
      WS_INTEST: test_scan_out = core_end;
      default:   test_scan_out = chain_bypass;
    endcase
  end

endmodule
