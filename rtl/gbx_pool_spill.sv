module gbx_pool_spill (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_scan_en,
  input  logic [1:0]       spill_valid,
  input  logic [517:0]     spill_data0,
  input  logic [517:0]     spill_data1,
  output logic [1:0]       spill_take,
  input  logic             beat_written,
  output logic             beat_valid,
  output logic             beat_port,
  output logic [517:0]     beat_data
);

  logic         last_port;
  logic         pick;
  logic         choose;
  logic         beat_clk;
  logic [517:0] beat_n;

  always_comb begin
    pick = spill_valid[1];
    if (spill_valid[0] && spill_valid[1]) begin
      pick = ~last_port;
    end
  end

  // a unit drops its valid two edges after the choice, and the beat loads
  // one edge after the take, so nothing is chosen while a take is pending
  assign choose = ~beat_valid & ~|spill_take & |spill_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spill_take <= 2'b00;
      beat_valid <= 1'b0;
      beat_port  <= 1'b0;
      last_port  <= 1'b0;
    end else begin
      spill_take[0] <= choose & ~pick;
      spill_take[1] <= choose & pick;
      if (choose) begin
        last_port <= pick;
      end
      if (|spill_take) begin
        beat_valid <= 1'b1;
        beat_port  <= spill_take[1];
      end else if (beat_written) begin
        beat_valid <= 1'b0;
      end
    end
  end

  // beat register
  gbx_clock_gate u_beat_gate (
    .clk        (clk),
    .enable     (|spill_take),
    .test_enable(test_scan_en),
    .gated_clk  (beat_clk)
  );

  // held inverted, so it loads from the units' registers without an inverter
  always_ff @(posedge beat_clk) begin
    beat_n <= spill_take[1] ? ~spill_data1 : ~spill_data0;
  end

  assign beat_data = ~beat_n;

endmodule
