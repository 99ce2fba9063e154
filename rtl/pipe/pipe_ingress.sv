// Input register with its skid entry, queue number and check bits.
module pipe_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         in_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [543:0] in_data,       // bit 543 is reserved at ingress
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         in_ready,

  input  logic [8:0]   inject_index,
  input  logic         inject_single,
  input  logic         inject_double,
  output logic         inject_taken,

  output logic         stage_valid,
  output logic [31:0]  stage_hot,     // queue of the stage cell, one-hot
  output logic [511:0] stage_data,
  output logic [45:0]  stage_word,    // check bits and descriptor
  input  logic         stage_taken,

  output logic         accept_valid,
  output logic [4:0]   accept_queue,
  output logic [31:0]  accept_hot
);

  logic         ready_q;
  logic         stage_valid_q;
  logic         skid_valid_q;
  logic [511:0] stage_cell_q;
  logic [25:0]  stage_descriptor_q;
  logic [542:0] skid_cell_q;
  logic         accept;
  logic         stage_free;
  logic         stage_load;
  logic         skid_load;
  logic         stage_valid_d;
  logic         skid_valid_d;
  logic         stage_clock;
  logic         skid_clock;
  logic [9:0]   check_low;
  logic [9:0]   check_high;
  logic [511:0] inject_mask;
  logic [4:0]   load_queue;

  // HANDSHAKE
  assign accept = in_valid & ready_q;
  assign stage_free = ~stage_valid_q | stage_taken;
  // The cell registers' clock gates open whenever a cell may arrive, without
  // waiting for in_valid, because in_valid comes late from the pin and the gate
  // is clocked ahead of its registers. A load without a cell is never marked
  // valid.
  assign stage_load = stage_free & (skid_valid_q | ready_q);
  assign skid_load = ~stage_free & ready_q;
  assign stage_valid_d = ~stage_free | skid_valid_q | accept;
  assign skid_valid_d = (skid_valid_q & ~stage_free) | (~stage_free & accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      stage_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
      accept_valid <= 1'b0;
    end else begin
      ready_q <= ~skid_valid_d;
      stage_valid_q <= stage_valid_d;
      skid_valid_q <= skid_valid_d;
      accept_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    accept_queue <= in_data[516:512];
    accept_hot <= 32'd1 << in_data[516:512];
  end

  assign in_ready = ready_q;

  // CELL REGISTERS
  clock_gate u_stage_gate (
    .clk(clk),
    .enable(stage_load),
    .test_mode(test_mode),
    .gated_clk(stage_clock)
  );

  clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .test_mode(test_mode),
    .gated_clk(skid_clock)
  );

  // The queue is kept one-hot, which takes the decode out of the buffer's
  // table lookups.
  assign load_queue = skid_valid_q ? skid_cell_q[516:512] : in_data[516:512];

  always_ff @(posedge stage_clock) begin
    stage_cell_q <= skid_valid_q ? skid_cell_q[511:0] : in_data[511:0];
    stage_descriptor_q <= skid_valid_q ? skid_cell_q[542:517] : in_data[542:517];
    stage_hot <= 32'd1 << load_queue;
  end

  always_ff @(posedge skid_clock) begin
    skid_cell_q <= in_data[542:0];
  end

  // CHECK BITS
  pipe_secded_encode u_encode_low (
    .data(stage_cell_q[255:0]),
    .check(check_low)
  );

  pipe_secded_encode u_encode_high (
    .data(stage_cell_q[511:256]),
    .check(check_high)
  );

  // ERROR INJECTION
  // The flip follows the encoder, so the stored word carries a real error.
  always_comb begin
    for (int index = 0; index < 512; index++) begin
      inject_mask[index] = (inject_single & (9'(index) == inject_index))
                         | (inject_double & (8'(index >> 1) == inject_index[8:1]));
    end
  end

  assign inject_taken = stage_taken & (inject_single | inject_double);

  // STAGE OUTPUT
  assign stage_valid = stage_valid_q;
  assign stage_data = stage_cell_q[511:0] ^ inject_mask;
  assign stage_word = {check_high, check_low, stage_descriptor_q};

endmodule
