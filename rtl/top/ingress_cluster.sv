// Ingress cluster top: the pipelines, the arbiter, the configuration ring and the pass-through bus.
module ingress_cluster #(
  parameter int PIPELINES = 6
) (
  input  logic                     core_clk,
  input  logic                     pt_clk,
  input  logic                     core_rst_n,
  input  logic                     pt_rst_n,
  input  logic [PIPELINES-1:0]     in_valid,
  input  logic [PIPELINES*544-1:0] in_data,
  output logic [PIPELINES-1:0]     in_ready,
  output logic [PIPELINES-1:0]     pfc_valid,
  output logic [PIPELINES*2-1:0]   pfc_port,
  output logic [PIPELINES*8-1:0]   pfc_class,
  output logic [PIPELINES*16-1:0]  pfc_quanta,
  output logic [PIPELINES-1:0]     out_valid,
  output logic [PIPELINES*544-1:0] out_data,
  input  logic [PIPELINES-1:0]     out_ready,
  input  logic                     ring_in_valid,
  input  logic [63:0]              ring_in_data,
  output logic                     ring_out_valid,
  output logic [63:0]              ring_out_data,
  input  logic [2:0]               cluster_id,
  input  logic [575:0]             pt_in_data,
  output logic [575:0]             pt_out_data,
  output logic                     core_clk_out,
  output logic                     pt_clk_out,
  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic [17:0]              scan_in,
  output logic [17:0]              scan_out
);

  localparam int LANES = (PIPELINES == 6) ? 5 : 6;

  // RESETS

  // The top's own logic runs from the synchronizer output. Each partition
  // registers it again on its own side, so its logic leaves reset one cycle
  // later, and the arbiter's phase is reset to match.
  logic core_reset_n;
  logic pt_reset_n;

  reset_sync u_core_reset (
    .clk(core_clk),
    .rst_async_n(core_rst_n),
    .rst_sync_n(core_reset_n)
  );

  reset_sync u_pt_reset (
    .clk(pt_clk),
    .rst_async_n(pt_rst_n),
    .rst_sync_n(pt_reset_n)
  );

  // FORWARDED CLOCKS

  clock_buffer u_core_clk_out (
    .clk(core_clk),
    .clk_out(core_clk_out)
  );

  clock_buffer u_pt_clk_out (
    .clk(pt_clk),
    .clk_out(pt_clk_out)
  );

  // PASS-THROUGH

  // Only the first stage has a reset. The second is cleared one cycle later by
  // copying it, which keeps 576 gates off the bus.
  logic [575:0] pt_middle;

  passthrough_stage #(
    .WIDTH(576),
    .CLEARED(1'b1)
  ) u_pt_first (
    .clk(pt_clk),
    .rst_n(pt_reset_n),
    .data_in(pt_in_data),
    .data_out(pt_middle)
  );

  passthrough_stage #(
    .WIDTH(576),
    .CLEARED(1'b0)
  ) u_pt_second (
    .clk(pt_clk),
    .rst_n(pt_reset_n),
    .data_in(pt_middle),
    .data_out(pt_out_data)
  );

  // CONFIGURATION RING

  logic                    west_valid;
  logic [63:0]             west_data;
  logic                    east_valid;
  logic [63:0]             east_data;
  logic [PIPELINES-1:0]    cfg_valid;
  logic                    cfg_write;
  logic [6:0]              cfg_addr;
  logic [31:0]             cfg_wdata;
  logic [PIPELINES*32-1:0] cfg_rdata;
  logic [47:0]             age_limit;
  logic [47:0]             epoch_count;
  logic [PIPELINES*48-1:0] last_demand;
  logic [PIPELINES*48-1:0] arb_grant;
  logic                    history_valid;

  ring_stage u_ring_west (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .test_mode(test_mode),
    .valid_in(ring_in_valid),
    .data_in(ring_in_data),
    .valid_out(west_valid),
    .data_out(west_data)
  );

  config_ring #(
    .PIPELINES(PIPELINES)
  ) u_ring (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .test_mode(test_mode),
    .cluster_id(cluster_id),
    .valid_in(west_valid),
    .data_in(west_data),
    .valid_out(east_valid),
    .data_out(east_data),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata),
    .age_limit(age_limit),
    .epoch_count(epoch_count),
    .last_demand(last_demand),
    .last_grant(arb_grant),
    .history_valid(history_valid)
  );

  ring_stage u_ring_east (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .test_mode(test_mode),
    .valid_in(east_valid),
    .data_in(east_data),
    .valid_out(ring_out_valid),
    .data_out(ring_out_data)
  );

  // ARBITER

  logic                    arb_epoch;
  logic [PIPELINES*48-1:0] arb_demand;

  cluster_arbiter #(
    .PIPELINES(PIPELINES),
    .LANES(LANES)
  ) u_arbiter (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .test_mode(test_mode),
    .arb_demand(arb_demand),
    .arb_grant(arb_grant),
    .arb_epoch(arb_epoch),
    .age_limit(age_limit),
    .epoch_count(epoch_count),
    .last_demand(last_demand),
    .history_valid(history_valid)
  );

  // PIPELINES

  // Scan chains through the partitions are stitched when scan is inserted
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PIPELINES*8-1:0] pipe_scan_out;
  logic [17:0]            scan_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_unused = scan_in;
  assign scan_out = '0;

  for (genvar i = 0; i < PIPELINES; i++) begin : pipeline
    ingress_pipe u_pipe (
      .core_clk(core_clk),
      .rst_n(core_reset_n),
      .scan_en(scan_en),
      .test_mode(test_mode),
      .scan_in(8'h00),
      .scan_out(pipe_scan_out[8 * i +: 8]),
      .in_valid(in_valid[i]),
      .in_data(in_data[544 * i +: 544]),
      .in_ready(in_ready[i]),
      .pfc_valid(pfc_valid[i]),
      .pfc_port(pfc_port[2 * i +: 2]),
      .pfc_class(pfc_class[8 * i +: 8]),
      .pfc_quanta(pfc_quanta[16 * i +: 16]),
      .out_valid(out_valid[i]),
      .out_data(out_data[544 * i +: 544]),
      .out_ready(out_ready[i]),
      .arb_epoch(arb_epoch),
      .arb_demand(arb_demand[48 * i +: 48]),
      .arb_grant(arb_grant[48 * i +: 48]),
      .cfg_valid(cfg_valid[i]),
      .cfg_write(cfg_write),
      .cfg_addr(cfg_addr),
      .cfg_wdata(cfg_wdata),
      .cfg_rdata(cfg_rdata[32 * i +: 32])
    );
  end

endmodule
