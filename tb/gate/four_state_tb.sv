`timescale 1ns / 1ps

module four_state_tb;

  localparam int PIPELINES = 6;
  localparam int CELL_BITS = 544;
  localparam real CORE_PERIOD = 0.952;
  localparam real PT_PERIOD = 0.909;
  localparam int RESET_CYCLES = 10;
  localparam int RESET_BOUND = 4;                // cycles from a reset's fall until its outputs are 0
  localparam int RUN_CYCLES = 1200;
  localparam int PT_RESET_AT = 400;
  localparam int CORE_RESET_AT = 700;
  localparam int HOLD_FROM = 150;
  localparam int HOLD_TO = 300;
  localparam int MAX_SHOWN = 20;

  // PORTS
  logic                           core_clk = 1'bx;
  logic                           pt_clk = 1'bx;
  logic                           core_rst_n = 1'bx;
  logic                           pt_rst_n = 1'bx;
  logic [PIPELINES-1:0]           in_valid = '0;
  logic [CELL_BITS*PIPELINES-1:0] in_data = '0;
  logic [PIPELINES-1:0]           in_ready;
  logic [PIPELINES-1:0]           pfc_valid;
  logic [2*PIPELINES-1:0]         pfc_port;
  logic [8*PIPELINES-1:0]         pfc_class;
  logic [16*PIPELINES-1:0]        pfc_quanta;
  logic [PIPELINES-1:0]           out_valid;
  logic [CELL_BITS*PIPELINES-1:0] out_data;
  logic [PIPELINES-1:0]           out_ready = '0;
  logic                           ring_in_valid = 1'b0;
  logic [63:0]                    ring_in_data = '0;
  logic                           ring_out_valid;
  logic [63:0]                    ring_out_data;
  logic [2:0]                     cluster_id = 3'd5;
  logic [575:0]                   pt_in_data = '0;
  logic [575:0]                   pt_out_data;
  logic                           core_clk_out;
  logic                           pt_clk_out;
  logic                           scan_en = 1'b0;
  logic                           test_mode = 1'b0;
  logic [17:0]                    scan_in = '0;
  logic [17:0]                    scan_out;

  ingress_cluster dut (
    .core_clk       (core_clk),
    .pt_clk         (pt_clk),
    .core_rst_n     (core_rst_n),
    .pt_rst_n       (pt_rst_n),
    .in_valid       (in_valid),
    .in_data        (in_data),
    .in_ready       (in_ready),
    .pfc_valid      (pfc_valid),
    .pfc_port       (pfc_port),
    .pfc_class      (pfc_class),
    .pfc_quanta     (pfc_quanta),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .out_ready      (out_ready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .cluster_id     (cluster_id),
    .pt_in_data     (pt_in_data),
    .pt_out_data    (pt_out_data),
    .core_clk_out   (core_clk_out),
    .pt_clk_out     (pt_clk_out),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // STATE
  integer seed = 1;
  integer core_cycle = 0;                        // rising edges since the start
  integer pt_cycle = 0;
  integer core_fall_cycle = 0;                   // edge count when the latest core reset fell
  integer pt_fall_cycle = 0;
  integer core_start = -1;                       // first judged cycle, once the power-up reset has acted
  integer pt_start = -1;
  integer core_checked = 0;                      // cycles in which the core outputs were judged
  integer pt_checked = 0;
  integer unknowns = 0;
  integer shown = MAX_SHOWN;
  integer grant_phase = -1;                      // epoch phase from arb_epoch, -1 before the first
  integer grant_checks = 0;
  integer not_quiet = 0;
  integer cells_out = 0;
  integer pfc_messages = 0;
  integer ring_words = 0;
  string first_unknown = "";
  bit core_in_reset = 1'b0;
  bit pt_in_reset = 1'b0;

  function automatic bit known(input logic [CELL_BITS-1:0] value);
    return ^value !== 1'bx;
  endfunction

  function automatic void report(string name, integer cycle_number);
    unknowns++;
    if (first_unknown == "")
      first_unknown = $sformatf("%s in core cycle %0d", name, cycle_number);
    if (unknowns <= shown)
      $display("FOUR_STATE unknown: %s in cycle %0d (core reset fell at %0d)", name, cycle_number, core_fall_cycle);
  endfunction

  function automatic void check(string name, logic [CELL_BITS-1:0] value, integer cycle_number);
    if (!known(value))
      report(name, cycle_number);
  endfunction

  // CLOCKS
  // Both clocks are unknown for their first half period, like a powered-up
  // source before it settles.
  initial begin
    #(CORE_PERIOD / 2.0);
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(PT_PERIOD / 2.0 + 0.17);
    pt_clk = 1'b0;
    forever #(PT_PERIOD / 2.0) pt_clk = ~pt_clk;
  end

  // STIMULUS
  // Inputs change a tenth of a period after each rising edge. Cells, ring
  // words and out_ready are random but never unknown.
  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    #(CORE_PERIOD * 0.1);
    for (int i = 0; i < PIPELINES; i++) begin
      in_valid[i] = ($random(seed) & 3) != 0;
      for (int w = 0; w < CELL_BITS / 32; w++)
        in_data[CELL_BITS * i + 32 * w +: 32] = $random(seed);
      out_ready[i] = ($random(seed) & 7) != 0;
      // one queue per pipeline, held back long enough to pause it
      if (core_cycle >= HOLD_FROM && core_cycle < HOLD_TO) begin
        in_data[CELL_BITS * i + 512 +: 5] = 5'(i);
        out_ready[i] = 1'b0;
      end
    end
    ring_in_valid = ($random(seed) & 7) == 0;
    ring_in_data = {$random(seed), $random(seed)};
    if ($random(seed) & 1)
      ring_in_data[63:61] = cluster_id;
  end

  always @(posedge pt_clk) begin
    pt_cycle <= pt_cycle + 1;
    #(PT_PERIOD * 0.1);
    for (int w = 0; w < 18; w++)
      pt_in_data[32 * w +: 32] = $random(seed);
  end

  // CORE CHECKS
  // Outputs are judged at the falling edge. Data buses count only with their
  // valid, and the grant in phase 17, where the partitions load it. The
  // grant register has no reset and is unknown until the first epoch's grant.
  always @(negedge core_clk) begin
    if (core_in_reset)
      grant_phase = -1;
    else if (dut.arb_epoch === 1'b1)
      grant_phase = 0;
    else if (grant_phase >= 0)
      grant_phase = (grant_phase + 1) % 20;
    if (core_start >= 0 && core_cycle >= core_start) begin
      core_checked++;
      check("in_ready", in_ready, core_cycle);
      check("out_valid", out_valid, core_cycle);
      check("pfc_valid", pfc_valid, core_cycle);
      check("ring_out_valid", ring_out_valid, core_cycle);
      check("core_clk_out", core_clk_out, core_cycle);
      check("arb_epoch", dut.arb_epoch, core_cycle);
      check("history_valid", dut.history_valid, core_cycle);
      check("cfg_valid", dut.cfg_valid, core_cycle);
      if (dut.cfg_valid !== '0) begin
        check("cfg_write", dut.cfg_write, core_cycle);
        check("cfg_addr", dut.cfg_addr, core_cycle);
      end
      if (grant_phase == 17)
        grant_checks++;
      for (int i = 0; i < PIPELINES; i++) begin
        check($sformatf("arb_demand[%0d]", i), dut.arb_demand[48 * i +: 48], core_cycle);
        if (grant_phase == 17)
          check($sformatf("arb_grant[%0d]", i), dut.arb_grant[48 * i +: 48], core_cycle);
        if (out_valid[i] === 1'b1)
          check($sformatf("out_data[%0d]", i), out_data[CELL_BITS * i +: CELL_BITS], core_cycle);
        if (pfc_valid[i] === 1'b1) begin
          check($sformatf("pfc_port[%0d]", i), pfc_port[2 * i +: 2], core_cycle);
          check($sformatf("pfc_class[%0d]", i), pfc_class[8 * i +: 8], core_cycle);
          check($sformatf("pfc_quanta[%0d]", i), pfc_quanta[16 * i +: 16], core_cycle);
        end
      end
      if (ring_out_valid === 1'b1)
        check("ring_out_data", ring_out_data, core_cycle);
      for (int i = 0; i < PIPELINES; i++) begin
        cells_out += (out_valid[i] === 1'b1);
        pfc_messages += (pfc_valid[i] === 1'b1);
      end
      ring_words += (ring_out_valid === 1'b1);
      if (core_in_reset && core_cycle >= core_fall_cycle + RESET_BOUND && (in_ready !== '0 || out_valid !== '0 || pfc_valid !== '0 || ring_out_valid !== 1'b0)) begin
        not_quiet++;
        if (not_quiet <= MAX_SHOWN)
          $display("FOUR_STATE active in core reset: cycle %0d", core_cycle);
      end
    end
  end

  // PASS-THROUGH CHECKS
  always @(negedge pt_clk) begin
    if (pt_start >= 0 && pt_cycle >= pt_start) begin
      pt_checked++;
      check("pt_clk_out", pt_clk_out, core_cycle);
      check("pt_out_data", pt_out_data, core_cycle);
      if (pt_in_reset && pt_cycle >= pt_fall_cycle + RESET_BOUND && pt_out_data !== '0) begin
        not_quiet++;
        if (not_quiet <= MAX_SHOWN)
          $display("FOUR_STATE pt_out_data not 0 in pass-through reset: pass-through cycle %0d", pt_cycle);
      end
    end
  end

  // RESET SEQUENCES
  task automatic core_reset(integer cycles);
    @(posedge core_clk);
    #(CORE_PERIOD * 0.3);
    core_rst_n = 1'b0;
    core_in_reset = 1'b1;
    core_fall_cycle = core_cycle;
    if (core_start < 0)
      core_start = core_cycle + RESET_BOUND;
    repeat (cycles) @(posedge core_clk);
    #(CORE_PERIOD * 0.3);
    core_rst_n = 1'b1;
    core_in_reset = 1'b0;
  endtask

  task automatic pt_reset(integer cycles);
    @(posedge pt_clk);
    #(PT_PERIOD * 0.3);
    pt_rst_n = 1'b0;
    pt_in_reset = 1'b1;
    pt_fall_cycle = pt_cycle;
    if (pt_start < 0)
      pt_start = pt_cycle + RESET_BOUND;
    repeat (cycles) @(posedge pt_clk);
    #(PT_PERIOD * 0.3);
    pt_rst_n = 1'b1;
    pt_in_reset = 1'b0;
  endtask

  // MAIN
  // Power-up: both resets from the first edges, the pass-through released
  // first. Later each reset is applied alone in mid-traffic.
  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("show=%d", shown))
      shown = MAX_SHOWN;

    fork
      core_reset(RESET_CYCLES);
      pt_reset(RESET_CYCLES);
    join

    wait (core_cycle == PT_RESET_AT);
    pt_reset(RESET_CYCLES);

    wait (core_cycle == CORE_RESET_AT);
    core_reset(RESET_CYCLES);

    wait (core_cycle == RUN_CYCLES);
    #(CORE_PERIOD * 0.75);

    $display("FOUR_STATE %0d core cycles (%0d grant loads) and %0d pass-through cycles judged, %0d unknown values, %0d outputs active in reset",
             core_checked, grant_checks, pt_checked, unknowns, not_quiet);
    $display("FOUR_STATE traffic: %0d cells out, %0d PFC messages, %0d ring words", cells_out, pfc_messages, ring_words);
    if (unknowns != 0)
      $display("FOUR_STATE FAIL: %0d unknown values, first %s", unknowns, first_unknown);
    else if (core_checked < RUN_CYCLES / 2 || pt_checked < RUN_CYCLES / 2 || grant_checks < RUN_CYCLES / 40)
      $display("FOUR_STATE FAIL: too few cycles judged");
    else if (cells_out == 0 || ring_words == 0)
      $display("FOUR_STATE FAIL: no cell or ring word left the cluster");
    else if (not_quiet != 0)
      $display("FOUR_STATE FAIL: %0d cycles of outputs active in reset", not_quiet);
    else
      $display("FOUR_STATE PASS");
    $finish;
  end

endmodule
