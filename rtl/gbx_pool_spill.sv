module gbx_pool_spill (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_scan_en,
  input  logic [1:0]       spill_valid,
  input  logic [517:0]     spill_data0,
  input  logic [517:0]     spill_data1,
  output logic [1:0]       spill_ready,
  input  logic             beat_written,
  output logic             beat_valid,
  output logic             beat_port,
  output logic [517:0]     beat_data
);

  logic [1:0] took;
  logic [1:0] offered;
  logic       last_port;
  logic       pick;
  logic       load;
  logic       beat_clk;

  // a port learns of a take only through its input register, so its
  // spill_valid still shows the taken beat in the following cycle
  assign offered = spill_valid & ~took;

  always_comb begin
    pick = offered[1];
    if (offered[0] && offered[1]) begin
      pick = ~last_port;
    end
  end

  assign load = ~beat_valid & |offered;
  assign spill_ready[0] = load & ~pick;
  assign spill_ready[1] = load & pick;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      took       <= 2'b00;
      beat_valid <= 1'b0;
      beat_port  <= 1'b0;
      last_port  <= 1'b0;
    end else begin
      took <= spill_ready;
      if (load) begin
        beat_valid <= 1'b1;
        beat_port  <= pick;
        last_port  <= pick;
      end else if (beat_written) begin
        beat_valid <= 1'b0;
      end
    end
  end

  // beat register
  gbx_clock_gate u_beat_gate (
    .clk        (clk),
    .enable     (load),
    .test_enable(test_scan_en),
    .gated_clk  (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= pick ? spill_data1 : spill_data0;
  end

endmodule
