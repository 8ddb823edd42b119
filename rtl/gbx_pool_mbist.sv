module gbx_pool_mbist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  output logic         active,
  output logic         ram_enable,
  output logic         ram_write,
  output logic [7:0]   ram_addr,
  output logic         ram_data,
  input  logic [543:0] read_data,
  output logic         done,
  output logic [2:0]   fail
);

  // march c- elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  logic [2:0] element;
  logic       second;
  logic       read_op;
  logic       pair;
  logic       down;
  logic       last_addr;
  logic       step_addr;
  logic       compare;
  logic       expect_one;
  logic       flush;

  assign pair = element != 3'd0 && element != 3'd5;
  assign down = element == 3'd3 || element == 3'd4;
  assign read_op = pair ? ~second : element == 3'd5;
  assign step_addr = ~pair | second;
  assign last_addr = down ? ram_addr == 8'd0 : ram_addr == 8'd255;

  assign ram_enable = active;
  assign ram_write = ~read_op;

  // elements 1, 3 and 5 read zeros, 2 and 4 read ones, and each writes the inverse
  assign ram_data = element[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      element <= 3'd0;
      second <= 1'b0;
      ram_addr <= 8'd0;
      compare <= 1'b0;
      expect_one <= 1'b0;
      flush <= 1'b0;
      done <= 1'b0;
      fail <= 3'b000;
    end else begin
      compare <= active & read_op;
      expect_one <= ~element[0] & (element != 3'd0);
      flush <= active & element == 3'd5 & last_addr;
      if (flush) begin
        done <= 1'b1;
      end

      // compare one cycle after each read
      if (compare) begin
        fail[0] <= fail[0] | (read_data[255:0] != {256{expect_one}});
        fail[1] <= fail[1] | (read_data[511:256] != {256{expect_one}});
        fail[2] <= fail[2] | (read_data[543:512] != {32{expect_one}});
      end

      if (start) begin
        active <= 1'b1;
        element <= 3'd0;
        second <= 1'b0;
        ram_addr <= 8'd0;
        done <= 1'b0;
        fail <= 3'b000;
      end else if (active) begin
        second <= pair & ~second;
        if (step_addr) begin
          if (last_addr) begin
            element <= element + 3'd1;
            ram_addr <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
            if (element == 3'd5) begin
              active <= 1'b0;
            end
          end else if (down) begin
            ram_addr <= ram_addr - 8'd1;
          end else begin
            ram_addr <= ram_addr + 8'd1;
          end
        end
      end
    end
  end

endmodule
