module gbx_rx_window #(
  parameter int COMPACT_BLOCKS = 7
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_scan_en,
  input  logic         link_up,
  input  logic         credit_ok,
  input  logic [513:0] in_data,
  input  logic [1:0]   in_keep,
  input  logic [1:0]   in_sub,
  input  logic [1:0]   in_start,
  input  logic [1:0]   in_terminate,
  input  logic [1:0]   in_error,
  output logic         take,
  output logic [1:0]   drop_count,
  output logic [513:0] beat_data,
  output logic [1:0]   beat_valid,
  output logic [1:0]   beat_sub,
  output logic         beat_start,
  output logic [1:0]   beat_terminate,
  output logic [1:0]   beat_error
);

  localparam int SLOTS = COMPACT_BLOCKS;

  // Six slots or fewer lose blocks within the lane bounds with credits
  // available, and ranks and sub-port counts are three bits wide.
  if (COMPACT_BLOCKS != 7) begin : g_size
    $fatal(1, "COMPACT_BLOCKS is %0d, only 7 is supported", COMPACT_BLOCKS);
  end

  // slot state
  logic [SLOTS-1:0]            slot_valid;
  logic [SLOTS-1:0][1:0]       slot_sub;
  logic [SLOTS-1:0][2:0]       slot_rank;
  logic [SLOTS-1:0]            slot_first;
  logic [SLOTS-1:0]            slot_second;
  logic [1:0]                  slot_wait [SLOTS];
  logic [SLOTS-1:0]            slot_start;
  logic [SLOTS-1:0]            slot_terminate;
  logic [SLOTS-1:0]            slot_error;
  logic [SLOTS-1:0][256:0]     slot_data;
  logic [3:0][2:0]             sub_count;

  // pair relations, kept for i < j only
  logic [SLOTS-1:0]            same_q  [SLOTS];
  logic [SLOTS-1:0]            older_q [SLOTS];
  logic [SLOTS-1:0]            same    [SLOTS];
  logic [SLOTS-1:0]            older   [SLOTS];

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      for (int j = 0; j < SLOTS; j++) begin
        if (i < j) begin
          same[i][j]  = same_q[i][j];
          older[i][j] = older_q[i][j];
        end else if (i > j) begin
          same[i][j]  = same_q[j][i];
          older[i][j] = ~older_q[j][i];
        end else begin
          same[i][j]  = 1'b1;
          older[i][j] = 1'b0;
        end
      end
    end
  end

  // Complete beats, each ranked at the block that completed it. A second
  // block behind a terminate is not masked, because the terminate is
  // complete and older, so it always wins first and leaves alone. A first
  // block that has timed out takes the port only while no beat is complete,
  // so it waits for its partner rather than delay complete beats. It needs
  // no check that it is alone, because a sub-port that holds two blocks
  // always has a complete beat.
  logic [SLOTS-1:0] first;
  logic [SLOTS-1:0] second;
  logic [SLOTS-1:0] pair;
  logic [SLOTS-1:0] complete;
  logic [SLOTS-1:0] timed_out;
  logic             complete_any;
  logic [SLOTS-1:0] win;
  logic [SLOTS-1:0] win_lone;

  always_comb begin
    first        = slot_valid & slot_first;
    second       = slot_valid & slot_second;
    complete     = second | (first & slot_terminate);
    complete_any = |complete;
    for (int i = 0; i < SLOTS; i++) begin
      pair[i]      = second[i] & ~slot_start[i];
      timed_out[i] = first[i] & slot_wait[i][1];
    end
    for (int i = 0; i < SLOTS; i++) begin
      win[i]      = complete[i];
      win_lone[i] = timed_out[i] & ~complete_any;
      for (int j = 0; j < SLOTS; j++) begin
        if (j != i) begin
          win[i]      = win[i] & ~(complete[j] & older[j][i]);
          win_lone[i] = win_lone[i] & ~(timed_out[j] & older[j][i]);
        end
      end
    end
  end

  // blocks of the winning beat
  logic [SLOTS-1:0] winner_sub;
  logic [SLOTS-1:0] select0;
  logic [SLOTS-1:0] select1;
  logic [SLOTS-1:0] leave;
  logic [3:0]       leave_sub;
  logic             full_beat;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      winner_sub[i] = 1'b0;
      for (int w = 0; w < SLOTS; w++) begin
        winner_sub[i] = winner_sub[i] | (win[w] & same[w][i]);
      end
    end
    select0   = (first & winner_sub) | win_lone;
    select1   = win & pair;
    full_beat = |select1;
    take      = credit_ok & (complete_any | (|timed_out));
    leave     = {SLOTS{take}} & (select0 | select1);
    for (int s = 0; s < 4; s++) begin
      leave_sub[s] = 1'b0;
      for (int i = 0; i < SLOTS; i++) begin
        leave_sub[s] = leave_sub[s] | (select0[i] & (slot_sub[i] == s[1:0]));
      end
      leave_sub[s] = leave_sub[s] & take;
    end
  end

  // Kept blocks go to the lowest empty slot, the next empty slot, then the
  // leaving beat's first and second slots. Empty slots come from registers, so
  // only a slot that leaves in this cycle waits for the arbitration.
  logic [SLOTS-1:0] empty;
  logic [SLOTS-1:0] empty_first;
  logic [SLOTS-1:0] empty_second;
  logic             empty_one;
  logic             empty_two;
  logic             free_one;
  logic             free_two;
  logic             kept_two;
  logic [1:0]       accept;
  logic [SLOTS-1:0] upper;
  logic [SLOTS-1:0] write0;
  logic [SLOTS-1:0] write1;
  logic [SLOTS-1:0] write;
  logic [2:0]       arrival_rank0;
  logic [2:0]       arrival_rank1;
  logic [2:0]       arrival_base;

  always_comb begin
    empty = ~slot_valid;
    for (int i = 0; i < SLOTS; i++) begin
      logic below_one;
      logic below_two;
      below_one = 1'b0;
      below_two = 1'b0;
      for (int j = 0; j < i; j++) begin
        below_two = below_two | (below_one & empty[j]);
        below_one = below_one | empty[j];
      end
      empty_first[i]  = empty[i] & ~below_one;
      empty_second[i] = empty[i] & below_one & ~below_two;
    end
    empty_one = |empty_first;
    empty_two = |empty_second;
    kept_two  = in_keep[0] & in_keep[1];

    free_one = empty_one | take;
    free_two = empty_two | (empty_one & take) | (take & full_beat);

    accept[0] = in_keep[0] & free_one;
    accept[1] = in_keep[1] & (in_keep[0] ? free_two : free_one);

    // slot writes, upper for block 1
    for (int i = 0; i < SLOTS; i++) begin
      if (empty[i]) begin
        write[i] = (empty_first[i] & (in_keep[0] | in_keep[1])) | (empty_second[i] & kept_two);
        upper[i] = ~in_keep[0] | empty_second[i];
      end else if (empty_one) begin
        write[i] = ~empty_two & take & select0[i] & kept_two;
        upper[i] = 1'b1;
      end else begin
        write[i] = take & ((select0[i] & (in_keep[0] | in_keep[1])) | (select1[i] & kept_two));
        upper[i] = ~in_keep[0] | select1[i];
      end
    end
    write0 = write & ~upper;
    write1 = write & upper;

    drop_count = {in_keep[0] & in_keep[1] & ~free_one,
                  (in_keep[0] & ~accept[0]) ^ (in_keep[1] & ~accept[1])};

    arrival_base  = sub_count[in_sub];
    if (leave_sub[in_sub]) begin
      arrival_base = arrival_base - (full_beat ? 3'd2 : 3'd1);
    end
    arrival_rank0 = arrival_base;
    arrival_rank1 = arrival_base + {2'd0, accept[0]};
  end

  // slot update
  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      slot_valid <= '0;
      sub_count  <= '0;
    end else begin
      slot_valid <= (slot_valid & ~leave) | write;
      for (int s = 0; s < 4; s++) begin
        logic [2:0] count;
        count = sub_count[s];
        if (leave_sub[s]) begin
          count = count - (full_beat ? 3'd2 : 3'd1);
        end
        if (in_sub == s[1:0]) begin
          count = count + {2'd0, accept[0]} + {2'd0, accept[1]};
        end
        sub_count[s] <= count;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      logic [2:0] rank;
      if (write[i]) begin
        rank              = upper[i] ? arrival_rank1 : arrival_rank0;
        slot_sub[i]       <= in_sub;
        slot_wait[i]      <= 2'b00;
        slot_start[i]     <= upper[i] ? in_start[1] : in_start[0];
        slot_terminate[i] <= upper[i] ? in_terminate[1] : in_terminate[0];
        slot_error[i]     <= upper[i] ? in_error[1] : in_error[0];
      end else begin
        rank = slot_rank[i];
        if (leave_sub[slot_sub[i]]) begin
          rank = rank - (full_beat ? 3'd2 : 3'd1);
        end
        slot_wait[i] <= {slot_wait[i][0], 1'b1};
      end
      slot_rank[i]   <= rank;
      slot_first[i]  <= (rank == 3'd0);
      slot_second[i] <= (rank == 3'd1);
    end

    for (int i = 0; i < SLOTS; i++) begin
      for (int j = 0; j < SLOTS; j++) begin
        if (i >= j) begin
          same_q[i][j]  <= 1'b0;
          older_q[i][j] <= 1'b0;
        end else begin
          if (write[i] && write[j]) begin
            same_q[i][j] <= 1'b1;
          end else if (write[j]) begin
            same_q[i][j] <= (slot_sub[i] == in_sub);
          end else if (write[i]) begin
            same_q[i][j] <= (slot_sub[j] == in_sub);
          end

          if (write0[i] && write1[j]) begin
            older_q[i][j] <= 1'b1;
          end else if (write1[i] && write0[j]) begin
            older_q[i][j] <= 1'b0;
          end else if (write[j]) begin
            older_q[i][j] <= 1'b1;
          end else if (write[i]) begin
            older_q[i][j] <= 1'b0;
          end
        end
      end
    end
  end

  // slot data, loaded only when written
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic         slot_clk;
    logic [256:0] block_n;

    gbx_clock_gate u_gate (
      .clk        (clk),
      .enable     (write[i]),
      .test_enable(test_scan_en),
      .gated_clk  (slot_clk)
    );

    // held inverted, so the beat multiplexer reads it without inverters
    always_ff @(posedge slot_clk) begin
      block_n <= ~(upper[i] ? in_data[513:257] : in_data[256:0]);
    end

    assign slot_data[i] = ~block_n;
  end

  // beat register
  logic [513:0] beat_next;

  always_comb begin
    beat_next = '0;
    for (int i = 0; i < SLOTS; i++) begin
      beat_next[256:0]   = beat_next[256:0] | ({257{select0[i]}} & slot_data[i]);
      beat_next[513:257] = beat_next[513:257] | ({257{select1[i]}} & slot_data[i]);
    end
  end

  logic beat_clk;

  gbx_clock_gate u_beat_gate (
    .clk        (clk),
    .enable     (take),
    .test_enable(test_scan_en),
    .gated_clk  (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= beat_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 2'b00;
    end else begin
      beat_valid <= {2{take & link_up}} & {full_beat, 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    beat_sub          <= '0;
    beat_start        <= |(select0 & slot_start);
    beat_terminate[0] <= |(select0 & slot_terminate);
    beat_terminate[1] <= |(select1 & slot_terminate);
    beat_error[0]     <= |(select0 & slot_error);
    beat_error[1]     <= |(select1 & slot_error);
    for (int i = 0; i < SLOTS; i++) begin
      if (select0[i]) begin
        beat_sub <= slot_sub[i];
      end
    end
  end

endmodule
