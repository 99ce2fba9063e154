// Fair-share arbiter that turns one epoch's demands into that epoch's grants.
module cluster_arbiter
  import adder_pkg::*;
#(
  parameter int PIPELINES = 8,
  parameter int LANES = 6
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,
  input  logic [PIPELINES*48-1:0] arb_demand,
  output logic [PIPELINES*48-1:0] arb_grant,
  output logic                    arb_epoch,
  input  logic [47:0]             age_limit,
  output logic [47:0]             epoch_count,
  output logic [PIPELINES*48-1:0] last_demand,
  output logic                    history_valid    // a grant has been loaded since reset
);

  localparam int SLOTS = 20 * LANES;

  // PHASE

  // One-hot phase within the epoch. The partitions leave reset one cycle after
  // this logic, so it starts at phase 18 to make their first active cycle phase 0.
  logic [19:0] phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 20'h40000;
    end else begin
      phase <= {phase[18:0], phase[19]};
    end
  end

  assign arb_epoch = phase[0];

  logic       capture_step;    // demand flags and forced cells
  logic       aging_step;      // forced cells and capacities
  logic [7:0] current;         // strict pass, one priority a cycle
  logic [7:0] upcoming;        // priority prepared for the next cycle
  logic       strict_busy;     // aging step or strict pass
  logic [2:0] search_step;     // level search, one base-3 digit a cycle
  logic       leftover_step;
  logic       final_step;      // filled grant and slot offsets
  logic       output_step;     // grant output register
  logic [3:0] age_step;        // age update, two priorities a cycle

  assign capture_step = phase[1];
  assign aging_step = phase[2];
  assign current = phase[10:3];
  assign upcoming = phase[9:2];
  assign strict_busy = |phase[10:2];
  assign search_step = phase[13:11];
  assign leftover_step = phase[14];
  assign final_step = phase[15];
  assign output_step = phase[16];
  assign age_step = phase[19:16];

  // EPOCH COUNT

  // Counted in 8-bit chunks. The carry into each chunk is registered, which is
  // exact because the count moves only once an epoch.
  logic [47:0] count_next;
  logic [5:0]  carry;
  logic [5:0]  carry_q;            // every chunk below is all ones
  logic        count_clk;

  always_comb begin
    logic ones_below;
    ones_below = 1'b1;
    for (int k = 0; k < 6; k++) begin
      carry[k] = ones_below;
      ones_below = ones_below & (&epoch_count[8 * k +: 8]);
      count_next[8 * k +: 8] = epoch_count[8 * k +: 8] + 8'(carry_q[k]);
    end
  end

  always_ff @(posedge clk) begin
    carry_q <= carry;
  end

  clock_gate u_count_gate (
    .clk(clk),
    .enable(phase[19] | !rst_n),
    .test_mode(test_mode),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      epoch_count <= '0;
    end else begin
      epoch_count <= count_next;
    end
  end

  // DEMAND INPUT

  // The partitions hold arb_demand for the whole epoch, so the arbiter takes
  // one priority a cycle from it instead of keeping a copy. Its flags are
  // registered in phase 1 and the priority used next is registered each cycle.
  // Fields of pipeline i and priority p are at index 8i + p.
  logic [PIPELINES*8-1:0][5:0] demand_in;
  logic [PIPELINES*8-1:0]      active_in;
  logic [PIPELINES*8-1:0]      active_q;       // demand above zero
  logic [PIPELINES*8-1:0]      forced_q;       // one cell forced by aging
  logic [PIPELINES*8-1:0]      overdue;        // age at or past its limit
  logic [PIPELINES-1:0][5:0]   upcoming_q;     // demand of the upcoming priority
  logic [7:0]                  fetch;          // priority registered in this cycle
  logic                        capture_clk;
  logic                        fetch_clk;

  assign demand_in = arb_demand;
  assign fetch = phase[8:1];

  always_comb begin
    for (int k = 0; k < PIPELINES * 8; k++) begin
      active_in[k] = |demand_in[k];
    end
  end

  clock_gate u_capture_gate (
    .clk(clk),
    .enable(capture_step),
    .test_mode(test_mode),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    active_q <= active_in;
    forced_q <= active_in & overdue;
  end

  clock_gate u_fetch_gate (
    .clk(clk),
    .enable(|fetch),
    .test_mode(test_mode),
    .gated_clk(fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    for (int i = 0; i < PIPELINES; i++) begin
      logic [5:0] selected;
      selected = '0;
      for (int p = 0; p < 8; p++) begin
        selected = selected | (demand_in[8 * i + p] & {6{fetch[p]}});
      end
      upcoming_q[i] <= selected;
    end
  end

  // STRICT PASS

  // reach_q runs the demands of priority 0 up to the current one into each
  // pipeline's capacity, as if every priority so far had fitted. Only the first
  // priority that does not fit matters, because every later one gets its forced
  // cells only, so the fit test stays out of the reach_q loop. used_q is the
  // reach of the last priority that fitted, forced cells included.
  logic [PIPELINES-1:0][4:0] used_q;
  logic [PIPELINES-1:0][4:0] reach_q;
  logic                      filled_q;
  logic [PIPELINES-1:0][4:0] fill_share_q;     // capped demand of the filled priority
  logic [PIPELINES-1:0]      fill_forced_q;
  logic [7:0]                fill_priority_q;  // one-hot, 0 when every priority fits

  logic [PIPELINES-1:0][3:0] forced_count;
  logic [PIPELINES-1:0]      upcoming_forced;
  logic [PIPELINES-1:0][5:0] prepared;         // demand less the forced cell
  logic [PIPELINES-1:0]      current_forced;
  logic [PIPELINES-1:0][4:0] share;            // capped demand of the current priority
  logic [PIPELINES-1:0][4:0] reach_next;
  logic [PIPELINES-1:0][4:0] strict_grant;
  logic [8:0][8:0]           reach_rows;
  logic [8:0][8:0]           used_rows;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [8:0]                reach_excess;     // reach sum less SLOTS + 1, only its sign is used
  /* verilator lint_on UNUSEDSIGNAL */
  logic [8:0]                used_excess;      // used sum less SLOTS
  logic [6:0]                slack;            // slots left by the priorities that fitted
  logic                      room;
  logic                      grant_now;
  logic                      start_fill;
  logic                      strict_clk;

  function automatic logic [4:0] capped_sum(input logic [5:0] demand, input logic [4:0] base);
    logic [6:0] sum;
    sum = 7'(demand) + 7'(base);
    capped_sum = (sum > 7'd20) ? 5'd20 : sum[4:0];
  endfunction

  always_comb begin
    reach_rows = '0;
    used_rows = '0;
    for (int i = 0; i < PIPELINES; i++) begin
      forced_count[i] = '0;
      upcoming_forced[i] = 1'b0;
      current_forced[i] = 1'b0;
      for (int p = 0; p < 8; p++) begin
        forced_count[i] = forced_count[i] + 4'(forced_q[8 * i + p]);
        upcoming_forced[i] = upcoming_forced[i] | (forced_q[8 * i + p] & upcoming[p]);
        current_forced[i] = current_forced[i] | (forced_q[8 * i + p] & current[p]);
      end
      prepared[i] = upcoming_q[i] - 6'(upcoming_forced[i]);
      reach_next[i] = capped_sum(prepared[i], aging_step ? 5'(forced_count[i]) : reach_q[i]);
      share[i] = reach_q[i] - used_q[i];
      reach_rows[i] = 9'(reach_q[i]);
      used_rows[i] = 9'(used_q[i]);
    end
    reach_rows[8] = 9'(511 - SLOTS);
    used_rows[8] = 9'(512 - SLOTS);
  end

  // A priority fits when the reach sum less SLOTS + 1 is negative
  assign reach_excess = add_rows(reach_rows);
  assign used_excess = add_rows(used_rows);
  assign room = reach_excess[8];
  assign slack = 7'(~used_excess + 9'd1);
  assign grant_now = (|current) & room & !filled_q;
  assign start_fill = (|current) & !room & !filled_q;

  always_comb begin
    for (int i = 0; i < PIPELINES; i++) begin
      strict_grant[i] = 5'(current_forced[i]);
      if (grant_now) begin
        strict_grant[i] = share[i] + 5'(current_forced[i]);
      end
    end
  end

  clock_gate u_strict_gate (
    .clk(clk),
    .enable(strict_busy),
    .test_mode(test_mode),
    .gated_clk(strict_clk)
  );

  always_ff @(posedge strict_clk) begin
    for (int i = 0; i < PIPELINES; i++) begin
      if (aging_step) begin
        used_q[i] <= 5'(forced_count[i]);
      end else if (grant_now) begin
        used_q[i] <= reach_q[i];
      end
    end
    reach_q <= reach_next;
  end

  always_ff @(posedge clk) begin
    if (aging_step) begin
      filled_q <= 1'b0;
      fill_share_q <= '0;
      fill_forced_q <= '0;
      fill_priority_q <= '0;
    end else if (start_fill) begin
      filled_q <= 1'b1;
      fill_share_q <= share;
      fill_forced_q <= current_forced;
      fill_priority_q <= current;
    end
  end

  // WATER FILL

  logic [PIPELINES-1:0][4:0] level_share;    // share capped at the level
  logic [PIPELINES-1:0]      bonus;          // one leftover slot

  arbiter_fill #(
    .PIPELINES(PIPELINES)
  ) u_fill (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .load(start_fill),
    .search_step(search_step),
    .leftover_step(leftover_step),
    .final_step(final_step),
    .share_now(share),
    .slack_now(slack),
    .share(fill_share_q),
    .fill_priority(fill_priority_q),
    .level_share(level_share),
    .bonus(bonus)
  );

  // GRANTS PER PRIORITY

  // One register group per priority, written by its strict step and again in
  // the final step when it is the filled priority. Pipeline i of priority p is
  // at index PIPELINES * p + i.
  logic [8*PIPELINES-1:0][4:0] grant_q;
  logic [PIPELINES-1:0][4:0]   fill_grant;
  logic [PIPELINES-1:0][4:0]   grant_bus;

  always_comb begin
    for (int i = 0; i < PIPELINES; i++) begin
      fill_grant[i] = level_share[i] + 5'(bonus[i]) + 5'(fill_forced_q[i]);
    end
  end

  assign grant_bus = final_step ? fill_grant : strict_grant;

  for (genvar p = 0; p < 8; p++) begin : g_priority
    logic                      grant_clk;
    logic [PIPELINES-1:0][4:0] group_q;

    clock_gate u_grant_gate (
      .clk(clk),
      .enable(current[p] | (final_step & fill_priority_q[p])),
      .test_mode(test_mode),
      .gated_clk(grant_clk)
    );

    always_ff @(posedge grant_clk) begin
      group_q <= grant_bus;
    end

    assign grant_q[PIPELINES * p +: PIPELINES] = group_q;
  end

  // SLOT SCHEDULE

  // Start offsets are prefix sums of the pipeline totals in three levels: two
  // in the final step and the last one with the modulo in the output step.
  function automatic logic [PIPELINES-1:0][6:0] block_sums(input logic [PIPELINES-1:0][4:0] totals);
    block_sums = '0;
    for (int i = 0; i < PIPELINES; i++) begin
      block_sums[i] = 7'(totals[i]);
    end
    for (int l = 0; l < 2; l++) begin
      for (int i = PIPELINES - 1; i >= 0; i--) begin
        if (((i >> l) & 1) == 1) begin
          block_sums[i] = block_sums[i] + block_sums[((i >> l) << l) - 1];
        end
      end
    end
  endfunction

  // Offset modulo 20, taken as four times (offset / 4) modulo 5 plus the low bits
  function automatic logic [4:0] start_slot(input logic [6:0] offset_value);
    logic [4:0] quarter;
    logic [2:0] fifths;
    quarter = offset_value[6:2];
    fifths = 3'(quarter / 5'd5);
    start_slot = {3'(quarter - 5'(fifths) * 5'd5), offset_value[1:0]};
  endfunction

  logic [PIPELINES-1:0][4:0] base_q;         // total less the leftover slot
  logic [PIPELINES-1:0][4:0] total;
  logic [PIPELINES-1:0][6:0] block_q;
  logic [PIPELINES-1:0][6:0] offset;
  logic                      block_clk;

  always_ff @(posedge clk) begin
    if (leftover_step) begin
      for (int i = 0; i < PIPELINES; i++) begin
        base_q[i] <= used_q[i] + level_share[i];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < PIPELINES; i++) begin
      total[i] = base_q[i] + 5'(bonus[i]);
    end
  end

  clock_gate u_block_gate (
    .clk(clk),
    .enable(final_step),
    .test_mode(test_mode),
    .gated_clk(block_clk)
  );

  always_ff @(posedge block_clk) begin
    block_q <= block_sums(total);
  end

  always_comb begin
    offset[0] = '0;
    for (int i = 1; i < PIPELINES; i++) begin
      offset[i] = block_q[i - 1];
      if (i - 1 >= 4) begin
        offset[i] = block_q[i - 1] + block_q[3];
      end
    end
  end

  // GRANT OUTPUT

  logic [PIPELINES*45-1:0] grant_out;       // grant words without their reserved bits
  logic                    output_clk;

  clock_gate u_output_gate (
    .clk(clk),
    .enable(output_step),
    .test_mode(test_mode),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    for (int i = 0; i < PIPELINES; i++) begin
      grant_out[45 * i + 40 +: 5] <= start_slot(offset[i]);
      for (int p = 0; p < 8; p++) begin
        grant_out[45 * i + 5 * p +: 5] <= grant_q[PIPELINES * p + i];
      end
    end
    last_demand <= arb_demand;
  end

  always_comb begin
    for (int i = 0; i < PIPELINES; i++) begin
      arb_grant[48 * i +: 48] = {3'b000, grant_out[45 * i +: 45]};
    end
  end

  // AGES

  // Ages are not reset. They count as zero until the first update after reset
  // has rewritten every one of them.
  logic                      ages_valid;
  logic [PIPELINES*8-1:0]    waiting;        // demand and no grant this epoch

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_valid <= 1'b0;
      ages_valid <= 1'b0;
    end else begin
      if (output_step) begin
        history_valid <= 1'b1;
      end
      if (phase[19] & history_valid) begin
        ages_valid <= 1'b1;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < PIPELINES; i++) begin
      for (int p = 0; p < 8; p++) begin
        waiting[8 * i + p] = active_q[8 * i + p] & ~|grant_q[PIPELINES * p + i];
      end
    end
  end

  arbiter_ages #(
    .PIPELINES(PIPELINES)
  ) u_ages (
    .clk(clk),
    .test_mode(test_mode),
    .limit_load(final_step),
    .age_step(age_step),
    .ages_valid(ages_valid),
    .age_limit(age_limit),
    .waiting(waiting),
    .overdue(overdue)
  );

  // ASSERTIONS

  function automatic logic grants_fit(input logic [PIPELINES*45-1:0] grants);
    logic [PIPELINES-1:0][7:0] cells;
    logic [PIPELINES-1:0][4:0] start;
    logic [10:0]               sum;
    logic                      fit;
    fit = 1'b1;
    sum = '0;
    for (int i = 0; i < PIPELINES; i++) begin
      cells[i] = '0;
      for (int p = 0; p < 8; p++) begin
        cells[i] = cells[i] + 8'(grants[45 * i + 5 * p +: 5]);
      end
      start[i] = grants[45 * i + 40 +: 5];
      sum = sum + 11'(cells[i]);
      if (cells[i] > 8'd20 || start[i] > 5'd19) begin
        fit = 1'b0;
      end
    end
    if (sum > 11'(SLOTS)) begin
      fit = 1'b0;
    end
    for (int j = 0; j < 20; j++) begin
      logic [3:0] owners;
      owners = '0;
      for (int i = 0; i < PIPELINES; i++) begin
        logic [5:0] distance;
        distance = (6'(j) >= 6'(start[i])) ? 6'(j) - 6'(start[i]) : 6'(j) + 6'd20 - 6'(start[i]);
        owners = owners + 4'(8'(distance) < cells[i]);
      end
      if (owners > 4'(LANES)) begin
        fit = 1'b0;
      end
    end
    grants_fit = fit;
  endfunction

  // At most 20 cells a pipeline, SLOTS in all, LANES owners in any slot
  // Assertions are armed once a reset has been seen. The reset flops start at random in a
  // gate-level simulation, and until the reset has acted the state is undefined (run record
  // R11). Only assertions read this flag, so synthesis drops it.
  logic reset_seen = 1'b0;
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end
  a_grants_fit: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !history_valid || grants_fit(grant_out));

endmodule
