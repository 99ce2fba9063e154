// Check and correction, egress FIFO and the output register.
module pipe_egress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         read_valid,
  input  logic [511:0] read_data,
  input  logic [25:0]  read_word,     // descriptor
  input  logic [19:0]  read_syndrome,
  input  logic [4:0]   read_queue,
  input  logic [1:0]   read_side,
  output logic         read_taken,

  input  logic         slot_owned,
  input  logic         slot_owned_next,
  input  logic         window_end,
  input  logic         ending_tag,

  input  logic         out_ready,
  output logic         out_valid,
  output logic [543:0] out_data,

  output logic         send,
  output logic [4:0]   send_queue,
  output logic [31:0]  send_hot,
  output logic [1:0]   send_side,
  output logic         send_corrected,
  output logic         send_uncorrectable
);

  localparam int DEPTH = 3;

  // corrected flag, error flag, metadata, data
  typedef logic [544:0] entry_t;

  logic                ready_q;
  logic [511:0]        checked_data;
  logic [1:0]          half_corrected;
  logic [1:0]          half_uncorrectable;
  entry_t              checked;
  logic [1:0]          checked_side;

  entry_t              output_q;
  entry_t              output_d;
  logic                output_valid_q;
  logic                output_valid_d;
  logic                sendable_q;       // output cell held and the slot owned
  logic [31:0]         output_hot_q;     // queue of the output cell, one-hot
  logic [1:0]          output_side_q;
  logic                output_clock;
  logic                output_free;
  logic                load_from_fifo;
  logic                load_from_read;

  entry_t              fifo [DEPTH];
  logic [1:0]          fifo_side [DEPTH];
  logic [DEPTH-1:0]    fifo_clock;
  logic [1:0]          read_pointer_q;
  logic [1:0]          write_pointer_q;
  logic [1:0]          fill_q;
  logic                fifo_push;
  logic                fifo_pop;

  function automatic logic [1:0] aged_side(input logic [1:0] side, input logic ending, input logic tag);
    return {side[1] & ~(ending & (side[0] == tag)), side[0]};
  endfunction

  function automatic logic [1:0] advance(input logic [1:0] pointer);
    return (pointer == 2'(DEPTH - 1)) ? 2'd0 : pointer + 2'd1;
  endfunction

  // READY
  // out_ready has this flop as its only load.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= out_ready;
    end
  end

  // CHECK AND CORRECT
  pipe_secded_check u_check_low (
    .data(read_data[255:0]),
    .syndrome(read_syndrome[9:0]),
    .corrected_data(checked_data[255:0]),
    .corrected(half_corrected[0]),
    .uncorrectable(half_uncorrectable[0])
  );

  pipe_secded_check u_check_high (
    .data(read_data[511:256]),
    .syndrome(read_syndrome[19:10]),
    .corrected_data(checked_data[511:256]),
    .corrected(half_corrected[1]),
    .uncorrectable(half_uncorrectable[1])
  );

  assign checked = {(|half_corrected) & ~(|half_uncorrectable), |half_uncorrectable, read_word, read_queue, checked_data};
  assign checked_side = aged_side(read_side, window_end, ending_tag);

  // SEND
  // out_valid has a flop pair of its own, apart from the loads of send.
  assign send = output_valid_q & slot_owned & ready_q;
  assign out_valid = sendable_q & ready_q;
  assign out_data = output_q[543:0];
  assign send_queue = output_q[516:512];
  assign send_hot = output_hot_q;
  assign send_side = output_side_q;
  assign send_corrected = send & output_q[544];
  assign send_uncorrectable = send & output_q[543];

  // ORDER
  // The output register is the head of the FIFO. A cell reaches it straight
  // from the checker when the FIFO is empty.
  assign output_free = ~output_valid_q | send;
  assign load_from_fifo = output_free & (fill_q != 2'd0);
  assign load_from_read = output_free & (fill_q == 2'd0) & read_valid;
  assign fifo_pop = load_from_fifo;
  assign fifo_push = read_valid & ~load_from_read & ((fill_q != 2'(DEPTH)) | fifo_pop);
  assign read_taken = load_from_read | fifo_push;
  assign output_valid_d = ~output_free | (fill_q != 2'd0) | read_valid;

  clock_gate u_output_gate (
    .clk(clk),
    .enable(load_from_fifo | load_from_read),
    .test_mode(test_mode),
    .gated_clk(output_clock)
  );

  always_comb begin
    output_d = checked & {545{~load_from_fifo}};
    for (int entry = 0; entry < DEPTH; entry++) begin
      output_d = output_d | (fifo[entry] & {545{load_from_fifo & (read_pointer_q == 2'(entry))}});
    end
  end

  always_ff @(posedge output_clock) begin
    output_q <= output_d;
    output_hot_q <= 32'd1 << output_d[516:512];
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    entry_t entry_q;

    clock_gate u_entry_gate (
      .clk(clk),
      .enable(fifo_push & (write_pointer_q == 2'(entry))),
      .test_mode(test_mode),
      .gated_clk(fifo_clock[entry])
    );

    always_ff @(posedge fifo_clock[entry]) begin
      entry_q <= checked;
    end

    assign fifo[entry] = entry_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fifo_side[entry] <= 2'd0;
      end else if (fifo_push & (write_pointer_q == 2'(entry))) begin
        fifo_side[entry] <= checked_side;
      end else begin
        fifo_side[entry] <= aged_side(fifo_side[entry], window_end, ending_tag);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid_q <= 1'b0;
      sendable_q <= 1'b0;
      output_side_q <= 2'd0;
      read_pointer_q <= 2'd0;
      write_pointer_q <= 2'd0;
      fill_q <= 2'd0;
    end else begin
      output_valid_q <= output_valid_d;
      sendable_q <= output_valid_d & slot_owned_next;
      if (load_from_fifo) begin
        output_side_q <= aged_side(fifo_side[read_pointer_q], window_end, ending_tag);
      end else if (load_from_read) begin
        output_side_q <= checked_side;
      end else begin
        output_side_q <= aged_side(output_side_q, window_end, ending_tag);
      end
      if (fifo_pop) begin
        read_pointer_q <= advance(read_pointer_q);
      end
      if (fifo_push) begin
        write_pointer_q <= advance(write_pointer_q);
      end
      fill_q <= fill_q + 2'(fifo_push) - 2'(fifo_pop);
    end
  end

  // CHECKS
  // Assertions are armed once a reset has been seen. The reset flops start at random in a
  // gate-level simulation, and until the reset has acted the state is undefined (run record
  // R11). Only assertions read this flag, so synthesis drops it.
  logic reset_seen = 1'b0;
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end
  a_send_owned: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !out_valid || slot_owned);
  a_send_after_ready: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !out_valid || $past(out_ready));
  a_no_overflow: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(read_valid && !read_taken) || (fill_q == 2'(DEPTH) && output_valid_q && !send));

endmodule
