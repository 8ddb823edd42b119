module gbx_test (
  input  logic       tck,
  input  logic       test_wrstn,
  input  logic       test_selectwir,
  input  logic       test_shiftwr,
  input  logic       test_capturewr,
  input  logic       test_updatewr,
  input  logic       test_wsi,
  output logic       test_wso,
  input  logic       clk,
  input  logic       rst_n,
  output logic       mbist_start,
  input  logic       mbist_done,
  input  logic [2:0] mbist_fail
);

  localparam logic [2:0] WS_BYPASS = 3'd0;
  localparam logic [2:0] MBIST = 3'd4;

  logic [2:0] ir_shift;
  logic [2:0] ir;
  logic       bypass;
  logic [3:0] mbist_shift;
  logic       mbist_selected;
  logic       run_request;
  logic       run_ack_tck;
  logic       done_tck;
  logic [2:0] fail_tck;
  logic       run_request_clk;
  logic       run_ack;

  assign mbist_selected = ir == MBIST;

  // test register and data registers
  always_ff @(posedge tck or negedge test_wrstn) begin
    if (!test_wrstn) begin
      ir_shift <= WS_BYPASS;
      ir <= WS_BYPASS;
      bypass <= 1'b0;
      mbist_shift <= 4'd0;
      run_request <= 1'b0;
    end else begin
      if (run_ack_tck) begin
        run_request <= 1'b0;
      end

      if (test_selectwir) begin
        if (test_capturewr) begin
          ir_shift <= ir;
        end else if (test_shiftwr) begin
          ir_shift <= {test_wsi, ir_shift[2:1]};
        end else if (test_updatewr) begin
          ir <= ir_shift;
        end
      end else if (mbist_selected) begin
        if (test_capturewr) begin
          mbist_shift <= {fail_tck, done_tck};
        end else if (test_shiftwr) begin
          mbist_shift <= {test_wsi, mbist_shift[3:1]};
        end else if (test_updatewr && mbist_shift[0] && !run_ack_tck) begin
          run_request <= 1'b1;
        end
      end else begin
        if (test_capturewr) begin
          bypass <= 1'b0;
        end else if (test_shiftwr) begin
          bypass <= test_wsi;
        end
      end
    end
  end

  always_comb begin
    if (test_selectwir) begin
      test_wso = ir_shift[0];
    end else if (mbist_selected) begin
      test_wso = mbist_shift[0];
    end else begin
      test_wso = bypass;
    end
  end

  // start handshake into clk_port
  gbx_sync u_sync_run (
    .clk     (clk),
    .async_in(run_request),
    .sync_out(run_request_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_ack <= 1'b0;
    end else begin
      run_ack <= run_request_clk;
    end
  end

  assign mbist_start = run_request_clk & ~run_ack;

  gbx_sync u_sync_ack (
    .clk     (tck),
    .async_in(run_ack),
    .sync_out(run_ack_tck)
  );

  // results into tck, stable once done is seen
  gbx_sync u_sync_done (
    .clk     (tck),
    .async_in(mbist_done),
    .sync_out(done_tck)
  );

  for (genvar m = 0; m < 3; m++) begin : g_fail
    gbx_sync u_sync_fail (
      .clk     (tck),
      .async_in(mbist_fail[m]),
      .sync_out(fail_tck[m])
    );
  end

endmodule
