// Age counters of every pipeline and priority, and their compare with AGE_LIMIT.
module arbiter_ages #(
  parameter int PIPELINES = 8
) (
  input  logic                      clk,
  input  logic                      test_mode,
  input  logic                      limit_load,   // AGE_LIMIT is taken for the next epoch
  input  logic [3:0]                age_step,     // one-hot priority pair being updated
  input  logic                      ages_valid,   // 0 until the first update after reset
  input  logic [47:0]               age_limit,
  input  logic [PIPELINES*8-1:0]    waiting,      // demand and no grant this epoch, index 8i + p
  output logic [PIPELINES*8-1:0]    overdue
);

  function automatic logic [5:0] next_age(input logic [5:0] age, input logic wait_more, input logic valid);
    if (!wait_more) begin
      next_age = 6'd0;
    end else if (!valid) begin
      next_age = 6'd1;
    end else if (&age) begin
      next_age = age;
    end else begin
      next_age = age + 6'd1;
    end
  endfunction

  // LIMIT

  // The compare is made with each new age, so the limits are held from the
  // epoch's final step to keep one value for all eight priorities.
  logic [7:0][5:0] limit_q;
  logic [5:0]      limit_even;
  logic [5:0]      limit_odd;
  logic            limit_clk;

  clock_gate u_limit_gate (
    .clk(clk),
    .enable(limit_load),
    .test_mode(test_mode),
    .gated_clk(limit_clk)
  );

  always_ff @(posedge limit_clk) begin
    limit_q <= age_limit;
  end

  always_comb begin
    limit_even = '0;
    limit_odd = '0;
    for (int k = 0; k < 4; k++) begin
      limit_even = limit_even | (limit_q[2 * k] & {6{age_step[k]}});
      limit_odd = limit_odd | (limit_q[2 * k + 1] & {6{age_step[k]}});
    end
  end

  // UPDATE

  // Each pipeline's eight ages rotate by two entries a cycle for four cycles,
  // so only the two at the head are updated and the order is restored after
  // the last step. Every age carries its own overdue flag.
  logic [PIPELINES*8-1:0][5:0]    age_q;
  logic [PIPELINES*8-1:0]         due_q;
  logic [PIPELINES-1:0]           wait_even;
  logic [PIPELINES-1:0]           wait_odd;
  logic [PIPELINES-1:0][5:0]      age_even;
  logic [PIPELINES-1:0][5:0]      age_odd;
  logic                           age_clk;

  always_comb begin
    for (int i = 0; i < PIPELINES; i++) begin
      wait_even[i] = 1'b0;
      wait_odd[i] = 1'b0;
      for (int k = 0; k < 4; k++) begin
        wait_even[i] = wait_even[i] | (age_step[k] & waiting[8 * i + 2 * k]);
        wait_odd[i] = wait_odd[i] | (age_step[k] & waiting[8 * i + 2 * k + 1]);
      end
      age_even[i] = next_age(age_q[8 * i], wait_even[i], ages_valid);
      age_odd[i] = next_age(age_q[8 * i + 1], wait_odd[i], ages_valid);
    end
  end

  clock_gate u_age_gate (
    .clk(clk),
    .enable(|age_step),
    .test_mode(test_mode),
    .gated_clk(age_clk)
  );

  always_ff @(posedge age_clk) begin
    for (int i = 0; i < PIPELINES; i++) begin
      for (int p = 0; p < 6; p++) begin
        age_q[8 * i + p] <= age_q[8 * i + p + 2];
        due_q[8 * i + p] <= due_q[8 * i + p + 2];
      end
      age_q[8 * i + 6] <= age_even[i];
      age_q[8 * i + 7] <= age_odd[i];
      due_q[8 * i + 6] <= (|limit_even) & (age_even[i] >= limit_even);
      due_q[8 * i + 7] <= (|limit_odd) & (age_odd[i] >= limit_odd);
    end
  end

  assign overdue = due_q & {PIPELINES * 8{ages_valid}};

endmodule
