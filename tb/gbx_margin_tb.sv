module gbx_margin_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import gbx_ref::*;

  gbx_tb u_bench ();

  gbx_margin_monitor #(.PORT(0)) u_monitor0 (
    .clk         (u_bench.clk_port),
    .cycle       (u_bench.port_cycle),
    .refill_valid(u_bench.dut.u_port0.pool_refill_valid),
    .refill_pop  (u_bench.dut.u_port0.u_tx.u_buffer.refill_pop),
    .write_addr  (u_bench.dut.u_port0.u_tx.u_buffer.write_addr),
    .fabric_write(u_bench.dut.u_port0.u_tx.u_buffer.to_queue),
    .read_issue  (u_bench.dut.u_port0.u_tx.u_buffer.read_issue),
    .read_addr   (u_bench.dut.u_port0.u_tx.u_buffer.read_addr)
  );

  gbx_margin_monitor #(.PORT(1)) u_monitor1 (
    .clk         (u_bench.clk_port),
    .cycle       (u_bench.port_cycle),
    .refill_valid(u_bench.dut.u_port1.pool_refill_valid),
    .refill_pop  (u_bench.dut.u_port1.u_tx.u_buffer.refill_pop),
    .write_addr  (u_bench.dut.u_port1.u_tx.u_buffer.write_addr),
    .fabric_write(u_bench.dut.u_port1.u_tx.u_buffer.to_queue),
    .read_issue  (u_bench.dut.u_port1.u_tx.u_buffer.read_issue),
    .read_addr   (u_bench.dut.u_port1.u_tx.u_buffer.read_addr)
  );

  gbx_margin_monitor #(.PORT(2)) u_monitor2 (
    .clk         (u_bench.clk_port),
    .cycle       (u_bench.port_cycle),
    .refill_valid(u_bench.dut.u_port2.pool_refill_valid),
    .refill_pop  (u_bench.dut.u_port2.u_tx.u_buffer.refill_pop),
    .write_addr  (u_bench.dut.u_port2.u_tx.u_buffer.write_addr),
    .fabric_write(u_bench.dut.u_port2.u_tx.u_buffer.to_queue),
    .read_issue  (u_bench.dut.u_port2.u_tx.u_buffer.read_issue),
    .read_addr   (u_bench.dut.u_port2.u_tx.u_buffer.read_addr)
  );

  gbx_margin_monitor #(.PORT(3)) u_monitor3 (
    .clk         (u_bench.clk_port),
    .cycle       (u_bench.port_cycle),
    .refill_valid(u_bench.dut.u_port3.pool_refill_valid),
    .refill_pop  (u_bench.dut.u_port3.u_tx.u_buffer.refill_pop),
    .write_addr  (u_bench.dut.u_port3.u_tx.u_buffer.write_addr),
    .fabric_write(u_bench.dut.u_port3.u_tx.u_buffer.to_queue),
    .read_issue  (u_bench.dut.u_port3.u_tx.u_buffer.read_issue),
    .read_addr   (u_bench.dut.u_port3.u_tx.u_buffer.read_addr)
  );

  // the run ends by $finish, so the count of checked entries is judged in a final block
  final begin
    int checked;
    int lowest;
    int total;
    int segment;
    segment = pool_need(share(0, u_bench.port_cfg[0].mtu, RATE_100, RATE_400, u_bench.port_cfg[0].jitter), 0);
    checked = u_monitor0.checked + u_monitor1.checked + u_monitor2.checked + u_monitor3.checked;
    lowest = u_monitor0.lowest;
    lowest = (u_monitor1.lowest < lowest) ? u_monitor1.lowest : lowest;
    lowest = (u_monitor2.lowest < lowest) ? u_monitor2.lowest : lowest;
    lowest = (u_monitor3.lowest < lowest) ? u_monitor3.lowest : lowest;
    total = u_monitor0.lowest_total;
    total = (u_monitor1.lowest_total < total) ? u_monitor1.lowest_total : total;
    total = (u_monitor2.lowest_total < total) ? u_monitor2.lowest_total : total;
    total = (u_monitor3.lowest_total < total) ? u_monitor3.lowest_total : total;
    $display("bank margin checked on %0d refilled entries, smallest %0d cycles, %0d with the fabric beats written ahead",
             checked, lowest, total);
    $display("FIGURE refill_bank_margin_cycles %0d", lowest);
    if (checked != 4 * segment) begin
      $display("ERROR bank margin checked on %0d refilled entries, the four segments hold %0d", checked, 4 * segment);
      $display("BENCH FAIL");
    end
  end

endmodule

module gbx_margin_monitor #(
  parameter int PORT = 0
) (
  input logic       clk,
  input int         cycle,
  input logic       refill_valid,
  input logic       refill_pop,
  input logic [6:0] write_addr,
  input logic       fabric_write,
  input logic       read_issue,
  input logic [6:0] read_addr
);

  timeunit 1ns;
  timeprecision 1ps;

  import gbx_ref::*;

  int arrivals [$];
  bit busy [int];
  bit fabric [int];
  int written [int];
  int fabric_waits [int];
  int checked;
  int lowest;
  int lowest_total;

  initial begin
    checked = 0;
    lowest = 1 << 30;
    lowest_total = 1 << 30;
  end

  function automatic int count_in(ref bit flags [int], input int first, input int last);
    int count;
    count = 0;
    for (int c = first; c <= last; c++) begin
      if (flags.exists(c)) begin
        count++;
      end
    end
    return count;
  endfunction

  always @(negedge clk) begin
    if (refill_valid) begin
      arrivals.push_back(cycle);
    end

    if (refill_pop) begin
      int arrival;
      int waited;
      int blocked;
      if (arrivals.size() == 0) begin
        u_bench.fail($sformatf("port %0d: refilled beat written to entry %0d with no beat at pool_refill_valid", PORT, write_addr));
      end else begin
        arrival = arrivals.pop_front();
        waited = cycle - (arrival + 2);
        blocked = count_in(busy, arrival + 2, cycle - 1);
        if (waited != blocked) begin
          u_bench.fail($sformatf("port %0d: refilled beat at the pin in cycle %0d written to entry %0d in cycle %0d, %0d cycles after the input and refill registers with the write port taken in %0d of them",
                                 PORT, arrival, write_addr, cycle, waited, blocked));
        end
        written[write_addr] = cycle;
        fabric_waits[write_addr] = count_in(fabric, arrival + 2, cycle - 1);
      end
    end

    if (read_issue && written.exists(read_addr)) begin
      int margin;
      margin = cycle - written[read_addr] - 1;
      checked++;
      lowest = (margin < lowest) ? margin : lowest;
      lowest_total = (margin + fabric_waits[read_addr] < lowest_total) ? margin + fabric_waits[read_addr] : lowest_total;
      if (real'(margin + fabric_waits[read_addr]) < REFILL_MARGIN) begin
        u_bench.fail($sformatf("port %0d: entry %0d read %0d cycles after its refill write with %0d fabric beats written ahead of it, below %0.1f cycles",
                               PORT, read_addr, margin, fabric_waits[read_addr], REFILL_MARGIN));
      end
      written.delete(read_addr);
      fabric_waits.delete(read_addr);
    end

    if (fabric_write || refill_pop) begin
      busy[cycle] = 1;
    end
    if (fabric_write) begin
      fabric[cycle] = 1;
    end
  end

endmodule
