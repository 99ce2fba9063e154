// Water fill of the one priority that does not fit: level search, then leftover slots.
module arbiter_fill
  import adder_pkg::*;
#(
  parameter int PIPELINES = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,
  input  logic                      load,            // first priority that does not fit
  input  logic [2:0]                search_step,     // one base-3 digit of the level a cycle
  input  logic                      leftover_step,
  input  logic                      final_step,
  input  logic [PIPELINES-1:0][4:0] share_now,       // capped demand, valid with load
  input  logic [6:0]                slack_now,       // slots left, valid with load
  input  logic [PIPELINES-1:0][4:0] share,           // capped demand of the filled priority
  input  logic [7:0]                fill_priority,   // one-hot, 0 when nothing is filled
  output logic [PIPELINES-1:0][4:0] level_share,     // share capped at the level, from the leftover step
  output logic [PIPELINES-1:0]      bonus            // one leftover slot
);

  // LEVEL SEARCH

  // The level is found in base 3 with steps of 9, 3 and 1, which covers levels
  // 0 to 26 in three cycles with two candidates a cycle. The level never
  // exceeds 19. The search keeps each share's residual above the level and
  // the slots still spare, so every candidate is a constant.
  logic [2:1][4:0]                candidate_q;     // this cycle's candidates
  logic [2*PIPELINES-1:0]         above_q;         // residual above candidate k, index P(k-1) + i
  logic [PIPELINES-1:0][4:0]      residual_q;
  logic [6:0]                     spare_q;
  logic [6*PIPELINES-1:0]         above_next;      // per pick o, for the next candidates, at 2P o + P(k-1) + i
  logic [2*PIPELINES-1:0][4:0]    taken_share;     // index P(k-1) + i
  logic [2*PIPELINES-1:0][4:0]    left_share;      // residual less the candidate
  logic [2:1][6:0]                excess;          // taken shares less spare_q, less 1
  logic [6:0]                     excess_one;
  logic [6:0]                     excess_two;
  logic [2:1]                     fits;
  logic [2:0]                     pick;            // one-hot: two candidates, one, none
  logic [PIPELINES-1:0][4:0]      residual_next;
  logic [6:0]                     spare_next;
  logic                           filled;
  logic                           search_clk;

  always_ff @(posedge clk) begin
    if (search_step[0]) begin
      candidate_q <= {5'd6, 5'd3};
    end else if (search_step[1]) begin
      candidate_q <= {5'd2, 5'd1};
    end else begin
      candidate_q <= {5'd18, 5'd9};
    end
  end

  always_comb begin
    for (int k = 1; k <= 2; k++) begin
      logic [8:0][8:0] rows;
      /* verilator lint_off UNUSEDSIGNAL */
      logic [8:0]      sum;                        // bit 7 is not needed, the spare is below 128
      /* verilator lint_on UNUSEDSIGNAL */
      logic [4:0]      candidate;
      candidate = candidate_q[k];
      rows = '0;
      for (int i = 0; i < PIPELINES; i++) begin
        taken_share[PIPELINES * (k - 1) + i] = above_q[PIPELINES * (k - 1) + i] ? candidate : residual_q[i];
        left_share[PIPELINES * (k - 1) + i] = {5{above_q[PIPELINES * (k - 1) + i]}} & (residual_q[i] - candidate);
        rows[i] = 9'(taken_share[PIPELINES * (k - 1) + i]);
      end
      rows[8] = ~{2'b00, spare_q};
      sum = add_rows(rows);
      excess[k] = sum[6:0];
      fits[k] = sum[8];
    end
  end

  // Each residual is compared with the next cycle's candidates for all three
  // picks while this cycle's sums settle, so the next cycle starts from
  // registered flags. After a pick of o candidates the bound is o steps plus
  // the next candidate.
  always_comb begin
    for (int i = 0; i < PIPELINES; i++) begin
      for (int k = 1; k <= 2; k++) begin
        for (int o = 0; o <= 2; o++) begin
          above_next[2 * PIPELINES * o + PIPELINES * (k - 1) + i] = (search_step[0] && residual_q[i] > 5'(9 * o + 3 * k))
                                                                 | (search_step[1] && residual_q[i] > 5'(3 * o + k));
        end
      end
    end
  end

  // Selected with AND-OR so that each candidate keeps its own subtracter
  assign pick = {fits[2], fits[1] & !fits[2], !fits[1]};
  assign excess_one = excess[1];
  assign excess_two = excess[2];

  always_comb begin
    for (int i = 0; i < PIPELINES; i++) begin
      residual_next[i] = ({5{pick[2]}} & left_share[PIPELINES + i])
                       | ({5{pick[1]}} & left_share[i])
                       | ({5{pick[0]}} & residual_q[i]);
    end
    spare_next = ({7{pick[2]}} & ~excess_two)
               | ({7{pick[1]}} & ~excess_one)
               | ({7{pick[0]}} & spare_q);
  end

  assign filled = |fill_priority;

  clock_gate u_search_gate (
    .clk(clk),
    .enable(load | (|search_step)),
    .test_mode(test_mode),
    .gated_clk(search_clk)
  );

  always_ff @(posedge search_clk) begin
    if (|search_step) begin
      residual_q <= residual_next;
      spare_q <= spare_next;
      above_q <= ({2 * PIPELINES{pick[2]}} & above_next[4 * PIPELINES +: 2 * PIPELINES])
               | ({2 * PIPELINES{pick[1]}} & above_next[2 * PIPELINES +: 2 * PIPELINES])
               | ({2 * PIPELINES{pick[0]}} & above_next[0 +: 2 * PIPELINES]);
    end else begin
      residual_q <= share_now;
      spare_q <= slack_now;
      for (int i = 0; i < PIPELINES; i++) begin
        above_q[i] <= share_now[i] > 5'd9;
        above_q[PIPELINES + i] <= share_now[i] > 5'd18;
      end
    end
  end

  // Zero when every priority fits
  always_comb begin
    for (int i = 0; i < PIPELINES; i++) begin
      level_share[i] = {5{filled}} & (share[i] - residual_q[i]);
    end
  end

  // ROTATING POINTER

  logic [7:0][2:0]      pointer_q;
  logic [2:0]           pointer_now;
  logic [2:0]           first;
  logic [2:0]           first_q;                   // first pipeline after the pointer
  logic [PIPELINES-1:0] first_hot_q;

  always_comb begin
    pointer_now = '0;
    for (int p = 0; p < 8; p++) begin
      pointer_now = pointer_now | (pointer_q[p] & {3{fill_priority[p]}});
    end
    first = (32'(pointer_now) == PIPELINES - 1) ? 3'd0 : pointer_now + 3'd1;
  end

  always_ff @(posedge clk) begin
    if (search_step[0]) begin
      first_q <= first;
      for (int s = 0; s < PIPELINES; s++) begin
        first_hot_q[s] <= (32'(first) == s);
      end
    end
  end

  // LEFTOVER SLOTS

  // The spare slots are fewer than the pipelines above the level, so each of
  // the first ones in pointer order takes one.
  logic [PIPELINES-1:0]      eligible_q;
  logic [PIPELINES-1:0]      rotated;
  logic [PIPELINES-1:0][3:0] ahead;
  logic [PIPELINES-1:0]      taken;
  logic [PIPELINES-1:0]      taken_q;              // in pointer order
  logic [PIPELINES-1:0]      bonus_next;

  always_ff @(posedge clk) begin
    if (search_step[2]) begin
      for (int i = 0; i < PIPELINES; i++) begin
        eligible_q[i] <= (pick[2] & above_q[PIPELINES + i]) | (pick[1] & above_q[i]) | (pick[0] & (|residual_q[i]));
      end
    end
  end

  always_comb begin
    for (int j = 0; j < PIPELINES; j++) begin
      rotated[j] = 1'b0;
      for (int s = 0; s < PIPELINES; s++) begin
        rotated[j] = rotated[j] | (first_hot_q[s] & eligible_q[(s + j) % PIPELINES]);
      end
    end
  end

  always_comb begin
    for (int j = 0; j < PIPELINES; j++) begin
      ahead[j] = '0;
      for (int k = 0; k < PIPELINES; k++) begin
        if (k < j) begin
          ahead[j] = ahead[j] + 4'(rotated[k]);
        end
      end
      taken[j] = filled & rotated[j] & (7'(ahead[j]) < spare_q);
    end
    for (int i = 0; i < PIPELINES; i++) begin
      bonus_next[i] = 1'b0;
      for (int s = 0; s < PIPELINES; s++) begin
        bonus_next[i] = bonus_next[i] | (first_hot_q[s] & taken[(i - s + PIPELINES) % PIPELINES]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (leftover_step) begin
      bonus <= bonus_next;
      taken_q <= taken;
    end
  end

  // The pointer moves to the last pipeline that took a leftover slot
  logic [2:0] last;
  logic [3:0] moved;

  always_comb begin
    last = '0;
    for (int j = 0; j < PIPELINES; j++) begin
      if (taken_q[j]) begin
        last = 3'(j);
      end
    end
    moved = 4'(first_q) + 4'(last);
    if (32'(moved) >= PIPELINES) begin
      moved = moved - 4'(PIPELINES);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer_q <= '0;
    end else if (final_step & (|taken_q)) begin
      for (int p = 0; p < 8; p++) begin
        if (fill_priority[p]) begin
          pointer_q[p] <= moved[2:0];
        end
      end
    end
  end

  // ASSERTIONS
  // Assertions are armed once a reset has been seen. The reset flops start at random in a
  // gate-level simulation, and until the reset has acted the state is undefined (run record
  // R11). Only assertions read this flag, so synthesis drops it.
  logic reset_seen = 1'b0;
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Every spare slot finds a pipeline
  a_leftovers_placed: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(leftover_step && (|fill_priority)) || ($countones(eligible_q) > int'(spare_q)));

endmodule
