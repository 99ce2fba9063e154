// One ingress pipeline: buffer, queue manager, scheduler and egress.
module ingress_pipe (
  input  logic         core_clk,
  input  logic         rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,        // used once scan is inserted
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out,

  input  logic         in_valid,
  input  logic [543:0] in_data,
  output logic         in_ready,

  output logic         pfc_valid,
  output logic [1:0]   pfc_port,
  output logic [7:0]   pfc_class,
  output logic [15:0]  pfc_quanta,

  output logic         out_valid,
  output logic [543:0] out_data,
  input  logic         out_ready,

  input  logic         arb_epoch,
  output logic [47:0]  arb_demand,
  input  logic [47:0]  arb_grant,

  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [6:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic [31:0]  cfg_rdata
);

  // RESET
  // rst_n comes from the top's synchronizer across the strip. One local flop
  // takes it, so the reset tree inside the partition has a whole cycle.
  logic reset_n;

  always_ff @(posedge core_clk) begin
    reset_n <= rst_n;
  end

  // ingress to buffer
  logic            stage_valid;
  logic [31:0]     stage_hot;
  logic [511:0]    stage_data;
  logic [45:0]     stage_word;
  logic            stage_taken;
  logic            accept_valid;
  logic [4:0]      accept_queue;
  logic [31:0]     accept_hot;

  // scheduler to buffer
  logic            request_valid;
  logic [4:0]      request_queue;
  logic [31:0]     request_hot;
  logic [1:0]      request_side;
  logic            go;
  logic            issue;
  logic [31:0]     available;
  logic            slot_owned;
  logic            slot_owned_next;
  logic            window_end;
  logic            ending_tag;

  // buffer to egress
  logic            read_valid;
  logic [511:0]    read_data;
  logic [25:0]     read_word;
  logic [19:0]     read_syndrome;
  logic [4:0]      read_queue;
  logic [1:0]      read_side;
  logic            read_taken;

  // egress events
  logic            send;
  logic [4:0]      send_queue;
  logic [31:0]     send_hot;
  logic [1:0]      send_side;
  logic            send_corrected;
  logic            send_uncorrectable;

  // configuration
  logic [7:0][9:0] xoff_threshold;
  logic [7:0][9:0] xon_threshold;
  logic [15:0]     pause_quanta;
  logic [15:0]     pause_refresh;
  logic [8:0]      inject_index;
  logic            inject_single;
  logic            inject_double;
  logic            inject_taken;
  logic [9:0]      free_cells;
  logic [4:0]      count_select;
  logic [9:0]      count_value;
  logic [7:0][9:0] held;

  // Chains are stitched by the flow, so the RTL ties their outputs low.
  assign scan_out = 8'd0;

  pipe_ingress u_ingress (
    .clk(core_clk),
    .rst_n(reset_n),
    .test_mode(test_mode),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_ready(in_ready),
    .inject_index(inject_index),
    .inject_single(inject_single),
    .inject_double(inject_double),
    .inject_taken(inject_taken),
    .stage_valid(stage_valid),
    .stage_hot(stage_hot),
    .stage_data(stage_data),
    .stage_word(stage_word),
    .stage_taken(stage_taken),
    .accept_valid(accept_valid),
    .accept_queue(accept_queue),
    .accept_hot(accept_hot)
  );

  pipe_buffer u_buffer (
    .clk(core_clk),
    .rst_n(reset_n),
    .test_mode(test_mode),
    .stage_valid(stage_valid),
    .stage_hot(stage_hot),
    .stage_data(stage_data),
    .stage_word(stage_word),
    .stage_taken(stage_taken),
    .request_valid(request_valid),
    .request_queue(request_queue),
    .request_hot(request_hot),
    .request_side(request_side),
    .go(go),
    .issue(issue),
    .available(available),
    .window_end(window_end),
    .ending_tag(ending_tag),
    .read_valid(read_valid),
    .read_data(read_data),
    .read_word(read_word),
    .read_syndrome(read_syndrome),
    .read_queue(read_queue),
    .read_side(read_side),
    .read_taken(read_taken),
    .free_cells(free_cells)
  );

  pipe_queue_manager u_queue_manager (
    .clk(core_clk),
    .rst_n(reset_n),
    .test_mode(test_mode),
    .accept_valid(accept_valid),
    .accept_queue(accept_queue),
    .accept_hot(accept_hot),
    .send(send),
    .send_queue(send_queue),
    .send_hot(send_hot),
    .xoff_threshold(xoff_threshold),
    .xon_threshold(xon_threshold),
    .pause_quanta(pause_quanta),
    .pause_refresh(pause_refresh),
    .count_select(count_select),
    .count_value(count_value),
    .held(held),
    .pfc_valid(pfc_valid),
    .pfc_port(pfc_port),
    .pfc_class(pfc_class),
    .pfc_quanta(pfc_quanta)
  );

  pipe_scheduler u_scheduler (
    .clk(core_clk),
    .rst_n(reset_n),
    .arb_epoch(arb_epoch),
    .arb_grant(arb_grant),
    .arb_demand(arb_demand),
    .held(held),
    .available(available),
    .issue(issue),
    .send(send),
    .send_priority(send_queue[4:2]),
    .send_side(send_side),
    .request_valid(request_valid),
    .request_queue(request_queue),
    .request_hot(request_hot),
    .request_side(request_side),
    .go(go),
    .slot_owned(slot_owned),
    .slot_owned_next(slot_owned_next),
    .window_end(window_end),
    .ending_tag(ending_tag)
  );

  pipe_egress u_egress (
    .clk(core_clk),
    .rst_n(reset_n),
    .test_mode(test_mode),
    .read_valid(read_valid),
    .read_data(read_data),
    .read_word(read_word),
    .read_syndrome(read_syndrome),
    .read_queue(read_queue),
    .read_side(read_side),
    .read_taken(read_taken),
    .slot_owned(slot_owned),
    .slot_owned_next(slot_owned_next),
    .window_end(window_end),
    .ending_tag(ending_tag),
    .out_ready(out_ready),
    .out_valid(out_valid),
    .out_data(out_data),
    .send(send),
    .send_queue(send_queue),
    .send_hot(send_hot),
    .send_side(send_side),
    .send_corrected(send_corrected),
    .send_uncorrectable(send_uncorrectable)
  );

  pipe_config u_config (
    .clk(core_clk),
    .rst_n(reset_n),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata),
    .xoff_threshold(xoff_threshold),
    .xon_threshold(xon_threshold),
    .pause_quanta(pause_quanta),
    .pause_refresh(pause_refresh),
    .inject_index(inject_index),
    .inject_single(inject_single),
    .inject_double(inject_double),
    .inject_taken(inject_taken),
    .corrected_event(send_corrected),
    .uncorrectable_event(send_uncorrectable),
    .free_cells(free_cells),
    .count_select(count_select),
    .count_value(count_value)
  );

endmodule
