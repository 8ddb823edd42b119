module gbx_rx_credit (
  input  logic clk,
  input  logic rst_n,
  input  logic link_up,
  input  logic credit,
  input  logic take,
  output logic credit_ok
);

  // aligned with the registered credit input
  logic       link_up_q;
  logic [7:0] count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_up_q <= 1'b0;
    end else begin
      link_up_q <= link_up;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up_q) begin
      count <= 8'd0;
    end else begin
      count <= count + {7'd0, credit} - {7'd0, take};
    end
  end

  assign credit_ok = link_up_q & ((count != 8'd0) | credit);

endmodule
