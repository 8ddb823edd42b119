module gbx_ahb (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  ahb_hsel,
  input  logic [11:0]           ahb_haddr,
  input  logic [1:0]            ahb_htrans,
  input  logic                  ahb_hwrite,
  input  logic [2:0]            ahb_hsize,
  input  logic [31:0]           ahb_hwdata,
  input  logic                  ahb_hready,
  output logic [31:0]           ahb_hrdata,
  output logic                  ahb_hreadyout,
  output logic                  ahb_hresp,
  output logic                  apply,
  input  logic                  apply_busy,
  output logic [3:0]            jitter,
  output logic [7:0]            mtu,
  output logic [17:0]           mkr_period_100,
  output logic [17:0]           mkr_period_200,
  output logic [17:0]           mkr_period_400,
  output logic [3:0][1:0]       breakout,
  input  logic [3:0]            link_up,
  input  logic                  port_reset,
  input  logic [3:0][5:0][31:0] count
);

  localparam logic [31:0] ID = 32'h4742_5801;

  logic                  take;
  logic                  word;
  logic                  write_pending;
  logic [9:0]            write_addr;
  logic                  error_first;

  logic [3:0]            jitter_next;
  logic [7:0]            mtu_next;
  logic [17:0]           mkr_period_100_next;
  logic [17:0]           mkr_period_200_next;
  logic [17:0]           mkr_period_400_next;
  logic [3:0][1:0]       breakout_next;
  logic [31:0]           read_data;
  logic [9:0]            read_addr;
  logic [5:0][31:0]      count_port;

  assign take = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign word = ahb_hsize == 3'b010;

  // address phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_addr <= '0;
      error_first <= 1'b0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else begin
      write_pending <= take & word & ahb_hwrite;
      if (take) begin
        write_addr <= ahb_haddr[11:2];
      end

      // two-cycle error response for sizes other than a word
      error_first <= take & ~word;
      if (take && !word) begin
        ahb_hreadyout <= 1'b0;
        ahb_hresp <= 1'b1;
      end else if (error_first) begin
        ahb_hreadyout <= 1'b1;
        ahb_hresp <= 1'b1;
      end else begin
        ahb_hreadyout <= 1'b1;
        ahb_hresp <= 1'b0;
      end
    end
  end

  // data phase writes
  always_comb begin
    jitter_next = jitter;
    mtu_next = mtu;
    mkr_period_100_next = mkr_period_100;
    mkr_period_200_next = mkr_period_200;
    mkr_period_400_next = mkr_period_400;
    breakout_next = breakout;
    apply = 1'b0;
    if (write_pending) begin
      case (write_addr)
        10'h001: apply = ahb_hwdata[0];
        10'h004: jitter_next = ahb_hwdata[3:0];
        10'h005: mtu_next = ahb_hwdata[7:0];
        10'h006: mkr_period_100_next = ahb_hwdata[17:0];
        10'h007: mkr_period_200_next = ahb_hwdata[17:0];
        10'h008: mkr_period_400_next = ahb_hwdata[17:0];
        10'h010: breakout_next[0] = ahb_hwdata[1:0];
        10'h011: breakout_next[1] = ahb_hwdata[1:0];
        10'h012: breakout_next[2] = ahb_hwdata[1:0];
        10'h013: breakout_next[3] = ahb_hwdata[1:0];
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      jitter <= 4'd6;
      mtu <= 8'd240;
      mkr_period_100 <= 18'd81920;
      mkr_period_200 <= 18'd81920;
      mkr_period_400 <= 18'd163840;
      breakout <= '0;
    end else begin
      jitter <= jitter_next;
      mtu <= mtu_next;
      mkr_period_100 <= mkr_period_100_next;
      mkr_period_200 <= mkr_period_200_next;
      mkr_period_400 <= mkr_period_400_next;
      breakout <= breakout_next;
    end
  end

  // counters of the addressed port
  always_comb begin
    case (read_addr[4:3])
      2'd0: count_port = count[0];
      2'd1: count_port = count[1];
      2'd2: count_port = count[2];
      default: count_port = count[3];
    endcase
  end

  // read data from the values after the write in its data phase, so a read
  // right after a write to the same register sees the new value
  assign read_addr = ahb_haddr[11:2];

  always_comb begin
    read_data = '0;
    if (read_addr[9:6] == 4'h1) begin
      if (read_addr[5] == 1'b0 && read_addr[2:0] < 3'd6) begin
        read_data = count_port[read_addr[2:0]];
      end
    end else begin
      case (read_addr)
        10'h000: read_data = ID;
        10'h001: read_data = {31'd0, apply_busy | apply};
        10'h002: read_data = {27'd0, port_reset, link_up};
        10'h004: read_data = {28'd0, jitter_next};
        10'h005: read_data = {24'd0, mtu_next};
        10'h006: read_data = {14'd0, mkr_period_100_next};
        10'h007: read_data = {14'd0, mkr_period_200_next};
        10'h008: read_data = {14'd0, mkr_period_400_next};
        10'h010: read_data = {30'd0, breakout_next[0]};
        10'h011: read_data = {30'd0, breakout_next[1]};
        10'h012: read_data = {30'd0, breakout_next[2]};
        10'h013: read_data = {30'd0, breakout_next[3]};
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahb_hrdata <= '0;
    end else if (take && !ahb_hwrite) begin
      ahb_hrdata <= read_data;
    end
  end

endmodule
