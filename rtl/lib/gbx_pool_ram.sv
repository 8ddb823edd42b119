module gbx_pool_ram #(
  parameter int WIDTH = 256
) (
  input  logic             clk,
  input  logic             enable,
  input  logic             write_enable,
  input  logic [7:0]       addr,
  input  logic [WIDTH-1:0] write_data,
  output logic [WIDTH-1:0] read_data
);

  if (WIDTH == 256) begin : g_wide
    fakeram7_256x256 u_macro (
      .clk    (clk),
      .ce_in  (enable),
      .we_in  (write_enable),
      .addr_in(addr),
      .wd_in  (write_data),
      .rd_out (read_data)
    );
  end else begin : g_narrow
    fakeram7_256x32 u_macro (
      .clk    (clk),
      .ce_in  (enable),
      .we_in  (write_enable),
      .addr_in(addr),
      .wd_in  (write_data),
      .rd_out (read_data)
    );
  end

endmodule
