`timescale 1ns / 1ps

module ingress_cluster_tb;

  localparam int PIPELINES = arbiter_model::PIPELINES;
  localparam int PIPELINE_ROWS = cell_scoreboard::PIPELINE_ROWS;   // arrays of queues, see the scoreboard
  localparam int PRIORITIES = arbiter_model::PRIORITIES;
  localparam int LANES = arbiter_model::LANES;
  localparam int QUEUES = 32;
  localparam int CELL_BITS = 544;
  localparam int EPOCH = 20;
  localparam int SEND_OFFSET = 8;
  localparam int RING_LATENCY = 8;
  localparam int BUFFER_CELLS = 512;
  localparam int WRITE_ROOM = 248;               // held cells up to which both banks keep free cells
  localparam int HISTORY = 128;                  // cycles of out_ready kept for window checks
  localparam int OCCUPANCY_HISTORY = 32;
  localparam int TOP_TARGET = 15;
  localparam int MAX_ERRORS_SHOWN = 40;

  // ring read kinds
  localparam int RING_EXACT = 0;
  localparam int RING_ANY = 1;
  localparam int RING_DEMAND = 2;
  localparam int RING_GRANT = 3;
  localparam int RING_EPOCH = 4;
  localparam int RING_FREE = 5;
  localparam int RING_QUEUE = 6;

  // PORTS
  logic                           core_clk = 1'b0;
  logic                           pt_clk = 1'b0;
  logic                           core_rst_n = 1'b0;
  logic                           pt_rst_n = 1'b0;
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

  // RUN CONTROL
  string test_name;
  real core_period;
  real pt_period = 0.909;
  int unsigned seed;
  int watchdog_cycles;
  int errors = 0;
  event cycle_done;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_ERRORS_SHOWN)
      $display("BENCH ERROR cycle %0d: %s", cycle, message);
  endfunction

  // CYCLE AND EPOCH STATE
  int cycle = 0;
  bit synced = 1'b0;                             // first in_ready seen since the latest core reset
  int first_ready = 0;                           // cycle F
  bit core_reset_request_n = 1'b0;
  bit pt_reset_request_n = 1'b0;
  int core_reset_fall = 0;
  int core_reset_rise = -1000;
  int reset_quiet = -1;
  bit reset_cleared = 1'b0;                      // the power-on reset is cleared like any other once it has acted
  bit core_in_reset = 1'b1;
  bit offer_during_reset = 1'b0;

  function automatic int phase_of(int c);
    return (c - first_ready) % EPOCH;
  endfunction

  function automatic int epoch_of(int c);
    return (c - first_ready) / EPOCH;
  endfunction

  function automatic int window_start(int w);
    return first_ready + EPOCH * w + SEND_OFFSET;
  endfunction

  // STIMULUS STATE
  int unsigned next_serial = 1;
  bit offer_valid [PIPELINES];
  int unsigned offer_serial [PIPELINES];
  int offer_queue [PIPELINES];
  bit offer_reserved [PIPELINES];
  int explicit_cells [PIPELINE_ROWS][$];
  int traffic_rate [PIPELINES];                  // percent of cycles with a new cell
  int traffic_weight [PIPELINES][PRIORITIES];
  int traffic_ports [PIPELINES];                 // mask of ports used
  bit offer_gated = 1'b0;                        // offer cells only in phases gate_low to gate_high
  int gate_low = 0;
  int gate_high = 19;
  logic [PIPELINES-1:0] out_ready_base = '0;
  logic [PIPELINES-1:0] out_ready_drop [int];    // cycle -> pipelines held low in that cycle
  logic [PIPELINES-1:0] last_out_ready = '0;
  logic [PIPELINES-1:0] ready_history [HISTORY];

  // SCOREBOARD AND COUNTS
  cell_scoreboard::cell_tracker tracker;
  int accepted_count [PIPELINES][PRIORITIES];
  int sent_count [PIPELINES][PRIORITIES];
  int occupancy [PIPELINES];
  int queue_occupancy [PIPELINES][QUEUES];
  int occupancy_history [OCCUPANCY_HISTORY][PIPELINES];
  int queue_history [OCCUPANCY_HISTORY][PIPELINES][QUEUES];
  int cells_in = 0;
  int cells_out = 0;
  int out_this_cycle = 0;
  int stalled_run [PIPELINES];
  int stalled_with_room = 0;
  int first_cycle_accepts = 0;
  int probe_pipeline = 0;                        // departures of one queue, for PFC boundaries
  int probe_queue = 31;                          // -1 for every queue of the pipeline
  int probe_out [$];
  int probe_queues [$];
  int unsigned probe_serials [$];
  int accepted_at [int unsigned];                // serial -> cycle accepted
  int written_by [int unsigned];                 // serial -> cycle by which the cell is in its queue
  int unsigned recent_accepts [PIPELINE_ROWS][$]; // the latest two serials accepted
  int max_out_per_cycle = 0;
  int last_port_sent [PIPELINES][PRIORITIES];    // -1 after a core reset
  int port_checks = 0;
  int turns_after_loss = 0;                      // first departure of a priority after a window with a lost slot
  int queue_count_read [PIPELINES][QUEUES];      // QUEUE_COUNT as read, and the cycle its word left
  int queue_count_exit [PIPELINES][QUEUES];

  // ECC expectations by serial: 1 single-bit, 2 double-bit
  int ecc_kind [int unsigned];
  int ecc_bit [int unsigned];
  int ecc_arm_kind [PIPELINES];                  // 0 when the pipeline is not armed
  int ecc_arm_bit [PIPELINES];

  // ARBITER REFERENCE
  arbiter_model::arbiter_reference model;
  bit model_valid = 1'b0;
  int model_next_epoch = 0;
  int demand_value [8][PIPELINES][PRIORITIES];
  int demand_seen [8];
  int demand_epoch [8];
  int history_epoch [8];
  int history_grant [8][PIPELINES][PRIORITIES];
  int history_forced [8][PIPELINES][PRIORITIES];
  int history_total [8][PIPELINES];
  int history_start [8][PIPELINES];
  logic [47:0] history_word [8][PIPELINES];
  int snapshot_late [8][PIPELINES][PRIORITIES];
  int snapshot_early [8][PIPELINES][PRIORITIES];
  int snapshot_sent [8][PIPELINES][PRIORITIES];
  int snapshot_dips [8][PIPELINES];
  int age_limit_entry [$];
  logic [47:0] age_limit_value [$];
  bit monitor_arbiter = 1'b1;
  int grant_reads = PIPELINES;                   // LAST_GRANT reads per epoch, from phase 9
  logic [47:0] grant_read [8][PIPELINES];        // LAST_GRANT as read, by the epoch of the grant
  int grant_read_epoch [8][PIPELINES];

  int window_shortfall [8][PIPELINES];
  int late_carried [8][PIPELINES][PRIORITIES];   // held-over cells sent from phase 0 of the next epoch on
  int late_carried_window [8];
  int idle_carry [PIPELINES];                    // cells that may still be held over from the latest window with slots
  bit idle_before [PIPELINES];                   // no slot in the previous window
  int shortfall_window [8] = '{default: -1};
  int slots_lost_ready = 0;
  int held_over_ready = 0;                       // cells held over into windows with out_ready high throughout
  int most_lost_ready = 0;

  // window records of the window being sent
  int window_number = -1;
  bit sent_last_window [PIPELINES];
  int window_slots [PIPELINE_ROWS][$];
  int window_priorities [PIPELINE_ROWS][$];
  logic [PRIORITIES-1:0] window_readable [PIPELINE_ROWS][$]; // priorities with a readable cell at each read

  // coverage and figures
  int windows_exact = 0;
  int windows_loose = 0;
  int windows_passed_over = 0;                   // windows that passed over a priority with no readable cell
  int demand_checked = 0;
  int demand_exact = 0;
  int loop_measured = 0;
  int loop_max = 0;
  int fills_with_leftovers = 0;
  int pointer_moves = 0;
  int forced_cells = 0;
  int forced_fitting = 0;
  int forced_filled = 0;
  int most_forced = 0;
  int forced_kept = 0;
  int grants_read = 0;

  // demand floor: the cells held at a registration, less the owned slots still to come
  int floor_accepted [8][PIPELINES][PRIORITIES]; // accepted two cycles before phase 0
  int floor_sent [8][PIPELINES][PRIORITIES];     // sent before phase 0
  int floor_epoch [8];
  int floor_checked = 0;
  int floor_binding = 0;                         // registrations with more cells held than slots to come
  int floor_short = 0;
  int floor_worst = 0;
  int floor_streak [PIPELINES];
  int floor_longest = 0;

  // RING STATE
  typedef struct {
    int exit_cycle;
    int entry_cycle;
    logic [63:0] word;
    int kind;
    int pipeline;
    int index;
    int epoch;
    bit optional;
    bit user;
    bit served;
  } ring_expect_t;

  typedef struct {
    int entry_cycle;
    int pipeline;
    logic [47:0] value;
  } grant_check_t;

  ring_expect_t ring_pending [$];
  grant_check_t grant_checks [$];
  logic [63:0] ring_requests [$];
  int ring_request_phase [$];
  int ring_user_outstanding = 0;
  bit ring_stream = 1'b0;                        // a read in every free cycle
  int ring_words = 0;
  int ring_served = 0;
  int ring_user_pushed = 0;                      // user words queued, and entered the ring
  int ring_user_entered = 0;

  // register shadows
  logic [47:0] shadow_age_limit;
  logic [9:0]  shadow_xoff [PIPELINES][PRIORITIES];
  logic [9:0]  shadow_xon [PIPELINES][PRIORITIES];
  logic [15:0] shadow_quanta [PIPELINES];
  logic [15:0] shadow_refresh [PIPELINES];
  logic [10:0] shadow_ecc_inject [PIPELINES];
  logic [15:0] shadow_ecc_corrected [PIPELINES];
  logic [15:0] shadow_ecc_uncorrected [PIPELINES];

  // PFC STATE
  bit paused [PIPELINES][QUEUES];
  int last_xoff [PIPELINES][QUEUES];
  int last_high [PIPELINES][QUEUES];
  int last_low [PIPELINES][QUEUES];
  int high_since [PIPELINES][QUEUES];
  int low_since [PIPELINES][QUEUES];
  int pfc_messages = 0;
  logic [25:0] pfc_held [PIPELINES];            // port, class and quanta of the latest message
  int pfc_log_pipeline [$];
  int pfc_log_queue [$];
  int pfc_log_cycle [$];
  int pfc_log_quanta [$];
  int pfc_log_occupancy [$];                     // port count of the queue as its message left

  // PASS-THROUGH STATE
  int pt_cycle = 0;
  logic [575:0] pt_history [8];
  bit pt_in_reset = 1'b1;
  int pt_reset_fall = 0;
  int pt_reset_rise = -1000;
  bit pt_recovered = 1'b0;
  int pt_quiet = -1;
  int pt_checked = 0;

  // REGISTER SHADOW RESET
  function automatic void shadow_reset();
    shadow_age_limit = {8{6'd16}};
    foreach (shadow_xoff[i, p]) begin
      shadow_xoff[i][p] = 10'd48;
      shadow_xon[i][p] = 10'd24;
    end
    foreach (shadow_quanta[i]) begin
      shadow_quanta[i] = 16'hFFFF;
      shadow_refresh[i] = 16'd1024;
      shadow_ecc_inject[i] = '0;
      shadow_ecc_corrected[i] = '0;
      shadow_ecc_uncorrected[i] = '0;
    end
    age_limit_entry.delete();
    age_limit_value.delete();
    age_limit_entry.push_back(-1000000);
    age_limit_value.push_back(shadow_age_limit);
  endfunction

  function automatic logic [47:0] shadow_read(int target, int address);
    if (target == TOP_TARGET) begin
      if (address == 0)
        return shadow_age_limit;
      return '0;
    end
    if (address < 8)
      return 48'(shadow_xoff[target][address]);
    if (address < 16)
      return 48'(shadow_xon[target][address - 8]);
    case (address)
      16: return 48'(shadow_quanta[target]);
      17: return 48'(shadow_refresh[target]);
      18: return 48'(shadow_ecc_inject[target]);
      19: return 48'(shadow_ecc_corrected[target]);
      20: return 48'(shadow_ecc_uncorrected[target]);
      default: return '0;
    endcase
  endfunction

  function automatic void shadow_write(int target, int address, logic [47:0] data, int entry);
    if (target == TOP_TARGET) begin
      if (address == 0) begin
        shadow_age_limit = data;
        age_limit_entry.push_back(entry);
        age_limit_value.push_back(data);
      end
      return;
    end
    if (target >= PIPELINES)
      return;
    if (address < 8)
      shadow_xoff[target][address] = data[9:0];
    else if (address < 16)
      shadow_xon[target][address - 8] = data[9:0];
    else
      case (address)
        16: shadow_quanta[target] = data[15:0];
        17: shadow_refresh[target] = data[15:0];
        18: shadow_ecc_inject[target] = data[10:0];
        19: shadow_ecc_corrected[target] = '0;
        20: shadow_ecc_uncorrected[target] = '0;
        default: ;
      endcase
  endfunction

  function automatic logic [63:0] ring_word(int cluster, bit write, bit done, int target, int address, logic [47:0] data);
    return {cluster[2:0], write, done, target[3:0], address[6:0], data};
  endfunction

  // BOOKKEEPING RESET
  function automatic void clear_core_state();
    tracker.clear();
    foreach (accepted_count[i, p]) begin
      accepted_count[i][p] = 0;
      sent_count[i][p] = 0;
    end
    foreach (occupancy[i]) begin
      occupancy[i] = 0;
      stalled_run[i] = 0;
      offer_valid[i] = 1'b0;
    end
    foreach (queue_occupancy[i, q]) begin
      queue_occupancy[i][q] = 0;
      paused[i][q] = 1'b0;
      last_xoff[i][q] = -100000;
      last_high[i][q] = -100000;
      last_low[i][q] = -100000;
      high_since[i][q] = -1;
      low_since[i][q] = -1;
    end
    foreach (occupancy_history[c, i])
      occupancy_history[c][i] = 0;
    foreach (queue_history[c, i, q])
      queue_history[c][i][q] = 0;
    foreach (history_epoch[n]) begin
      history_epoch[n] = -1;
      demand_epoch[n] = -1;
      demand_seen[n] = 0;
    end
    foreach (grant_read_epoch[n, i])
      grant_read_epoch[n][i] = -1;
    foreach (floor_epoch[n]) begin
      floor_epoch[n] = -1;
      late_carried_window[n] = -1;
    end
    foreach (floor_streak[i])
      floor_streak[i] = 0;
    accepted_at.delete();
    written_by.delete();
    foreach (recent_accepts[i])
      recent_accepts[i].delete();
    foreach (snapshot_late[n, i, p]) begin
      snapshot_late[n][i][p] = 0;
      snapshot_early[n][i][p] = 0;
      snapshot_sent[n][i][p] = 0;
    end
    foreach (snapshot_dips[n, i])
      snapshot_dips[n][i] = 0;
    foreach (window_slots[i]) begin
      window_slots[i].delete();
      window_priorities[i].delete();
      window_readable[i].delete();
    end
    window_number = -1;
    foreach (sent_last_window[i])
      sent_last_window[i] = 1'b0;
    foreach (shortfall_window[n])
      shortfall_window[n] = -1;
    foreach (idle_carry[i]) begin
      idle_carry[i] = 0;
      idle_before[i] = 1'b0;
    end
    grant_checks.delete();
    foreach (ecc_arm_kind[i])
      ecc_arm_kind[i] = 0;
    foreach (pfc_held[i])
      pfc_held[i] = '0;
    foreach (last_port_sent[i, p])
      last_port_sent[i][p] = -1;
    model_valid = 1'b0;
  endfunction

  // CELL STIMULUS
  function automatic int pick_queue(int pipeline);
    int total;
    int draw;
    int priority_level;
    int port;
    total = 0;
    foreach (traffic_weight[pipeline][p])
      total += traffic_weight[pipeline][p];
    draw = $urandom_range(total - 1);
    priority_level = 0;
    for (int p = 0; p < PRIORITIES; p++) begin
      if (draw < traffic_weight[pipeline][p]) begin
        priority_level = p;
        break;
      end
      draw -= traffic_weight[pipeline][p];
    end
    do
      port = $urandom_range(3);
    while (traffic_ports[pipeline][port] == 1'b0);
    return priority_level * 4 + port;
  endfunction

  function automatic void new_offer(int pipeline);
    int queue;
    if (explicit_cells[pipeline].size() != 0)
      queue = explicit_cells[pipeline].pop_front();
    else if (traffic_rate[pipeline] > 0 && $urandom_range(99) < traffic_rate[pipeline])
      queue = pick_queue(pipeline);
    else
      return;
    offer_valid[pipeline] = 1'b1;
    offer_serial[pipeline] = next_serial;
    offer_queue[pipeline] = queue;
    offer_reserved[pipeline] = 1'($urandom_range(1));
    next_serial++;
  endfunction

  task automatic drive_cells();
    bit allowed;
    logic [CELL_BITS-1:0] word;
    allowed = synced || offer_during_reset;
    if (synced && offer_gated)
      allowed = phase_of(cycle) >= gate_low && phase_of(cycle) <= gate_high;
    for (int i = 0; i < PIPELINES; i++) begin
      if (!offer_valid[i] && allowed)
        new_offer(i);
      if (offer_valid[i] && allowed) begin
        word = cell_scoreboard::cell_word(offer_serial[i], i, offer_queue[i]);
        word[543] = offer_reserved[i];           // reserved at ingress, must be ignored
        in_valid[i] = 1'b1;
        in_data[CELL_BITS*i +: CELL_BITS] = word;
      end else begin
        in_valid[i] = 1'b0;
        in_data[CELL_BITS*i +: CELL_BITS] = {17{$urandom}};
      end
    end
  endtask

  task automatic drive_out_ready();
    logic [PIPELINES-1:0] value;
    value = out_ready_base;
    if (out_ready_drop.exists(cycle)) begin
      value &= ~out_ready_drop[cycle];
      out_ready_drop.delete(cycle);
    end
    out_ready = value;
  endtask

  // RING DRIVER
  function automatic int grant_probe_pipeline(int slot);
    return (grant_reads * epoch_of(cycle) + slot) % PIPELINES;
  endfunction

  function automatic void ring_expect(logic [63:0] word, bit user, int kind_hint, int pipeline, int epoch);
    ring_expect_t expectation;
    int target;
    int address;
    expectation.entry_cycle = cycle;
    expectation.exit_cycle = cycle + RING_LATENCY;
    expectation.word = word;
    expectation.kind = RING_EXACT;
    expectation.pipeline = pipeline;
    expectation.index = 0;
    expectation.epoch = epoch;
    expectation.optional = !synced || core_in_reset;
    expectation.user = user;
    expectation.served = 1'b0;
    target = word[58:55];
    address = word[54:48];
    if (word[63:61] == cluster_id && !word[59]) begin
      expectation.word[59] = 1'b1;
      expectation.served = 1'b1;
      if (word[60]) begin
        if (!core_in_reset)
          shadow_write(target, address, word[47:0], cycle);
      end else begin
        expectation.word[47:0] = '0;
        if (target == TOP_TARGET) begin
          if (address == 0)
            expectation.word[47:0] = shadow_age_limit;
          else if (address == 1)
            expectation.kind = RING_EPOCH;
          else if (address >= 8 && address < 8 + PIPELINES) begin
            expectation.kind = (kind_hint == RING_DEMAND) ? RING_DEMAND : RING_ANY;
            expectation.pipeline = address - 8;
          end else if (address >= 16 && address < 16 + PIPELINES) begin
            expectation.kind = RING_GRANT;
            expectation.pipeline = address - 16;
          end
        end else if (target < PIPELINES) begin
          expectation.pipeline = target;
          if (address == 21)
            expectation.kind = RING_FREE;
          else if (address >= 32 && address < 64) begin
            expectation.kind = RING_QUEUE;
            expectation.index = address - 32;
          end else
            expectation.word[47:0] = shadow_read(target, address);
        end
      end
    end
    ring_pending.push_back(expectation);
    if (user)
      ring_user_outstanding++;
  endfunction

  task automatic drive_ring();
    logic [63:0] word;
    bit valid;
    bit user;
    int kind;
    int pipeline;
    int epoch;
    int phase;
    valid = 1'b0;
    user = 1'b0;
    kind = RING_EXACT;
    pipeline = 0;
    epoch = -1;
    phase = synced ? phase_of(cycle) : -1;

    // demand of every pipeline, then two grants, every epoch
    if (synced && monitor_arbiter && !core_in_reset) begin
      if (phase >= 18 || phase <= PIPELINES - 3) begin
        epoch = epoch_of(cycle) - ((phase <= PIPELINES - 3) ? 1 : 0);
        if (epoch >= 0) begin
          pipeline = (phase + 2) % EPOCH;
          word = ring_word(cluster_id, 1'b0, 1'b0, TOP_TARGET, 8 + pipeline, 48'h0);
          valid = 1'b1;
          kind = RING_DEMAND;
        end
      end else if (phase >= 9 && phase < 9 + grant_reads) begin
        word = ring_word(cluster_id, 1'b0, 1'b0, TOP_TARGET, 16 + grant_probe_pipeline(phase - 9), 48'h0);
        valid = 1'b1;
      end else if (phase == 17 && epoch_of(cycle) % 4 == 0) begin
        word = ring_word(cluster_id, 1'b0, 1'b0, TOP_TARGET, 1, 48'h0);
        valid = 1'b1;
      end
    end

    if (!valid && ring_requests.size() != 0 && (ring_request_phase[0] < 0 || ring_request_phase[0] == phase)) begin
      word = ring_requests.pop_front();
      void'(ring_request_phase.pop_front());
      valid = 1'b1;
      user = 1'b1;
      ring_user_entered++;
    end

    if (!valid && ring_stream) begin
      word = ring_word(cluster_id, 1'b0, 1'b0, $urandom_range(PIPELINES - 1), 8 + $urandom_range(1), 48'h0);
      valid = 1'b1;
    end

    if (valid) begin
      ring_in_valid = 1'b1;
      ring_in_data = word;
      ring_words++;
      ring_expect(word, user, kind, pipeline, epoch);
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data = {$urandom, $urandom};
    end
  endtask

  // CORE DRIVE
  task automatic drive_core();
    core_rst_n = core_reset_request_n;
    drive_cells();
    drive_out_ready();
    drive_ring();
  endtask

  // RESET CHECKS
  // Flops start at random in gate-level runs, so the power-on reset is given two more cycles to act.
  function automatic int reset_acted();
    return core_reset_fall + ((core_reset_fall == 0) ? 6 : 4);
  endfunction

  task automatic monitor_reset();
    if (core_rst_n == 1'b0) begin
      if (!core_in_reset) begin
        core_in_reset = 1'b1;
        core_reset_fall = cycle;
        reset_quiet = -1;
        reset_cleared = 1'b0;
        synced = 1'b0;
        model_valid = 1'b0;
        foreach (ring_pending[n]) begin
          ring_pending[n].optional = 1'b1;
          ring_pending[n].user = 1'b0;
        end
        ring_user_outstanding = 0;
      end
      if (in_ready == '0 && out_valid == '0 && pfc_valid == '0 && !ring_out_valid && reset_quiet < 0)
        reset_quiet = cycle - core_reset_fall;
      if (cycle >= reset_acted()) begin
        if (in_ready != '0)
          fail($sformatf("in_ready %b in cycle %0d of the core reset", in_ready, cycle - core_reset_fall));
        if (out_valid != '0)
          fail($sformatf("out_valid %b in cycle %0d of the core reset", out_valid, cycle - core_reset_fall));
        if (pfc_valid != '0)
          fail($sformatf("pfc_valid %b in cycle %0d of the core reset", pfc_valid, cycle - core_reset_fall));
        for (int i = 0; i < PIPELINES; i++)
          if ({pfc_port[2*i +: 2], pfc_class[8*i +: 8], pfc_quanta[16*i +: 16]} != '0)
            fail($sformatf("pipeline %0d PFC fields port %0d class %b quanta %0d in cycle %0d of the core reset", i,
                           pfc_port[2*i +: 2], pfc_class[8*i +: 8], pfc_quanta[16*i +: 16], cycle - core_reset_fall));
        if (ring_out_valid)
          fail($sformatf("ring_out_valid in cycle %0d of the core reset", cycle - core_reset_fall));
      end
    end else if (core_in_reset) begin
      core_in_reset = 1'b0;
      core_reset_rise = cycle;
      if (cycle > 20)
        $display("INFO outputs quiet %0d cycles after core_rst_n fell", reset_quiet);
    end

    // held cells are lost once the reset has acted; a late one is reported above, not counted twice
    if (!reset_cleared && cycle >= reset_acted() && (reset_quiet >= 0 || !core_in_reset)) begin
      clear_core_state();
      shadow_reset();
      reset_cleared = 1'b1;
    end

    if (!synced && core_rst_n && cycle <= core_reset_rise + 1) begin
      if (out_valid != '0 || pfc_valid != '0 || ring_out_valid)
        fail("an output was valid after the core reset had acted");
    end
  endtask

  // EPOCH ZERO
  task automatic detect_first_ready();
    if (synced || core_in_reset || cycle < reset_acted())
      return;
    if (in_ready == '0) begin
      if (cycle - core_reset_rise == 64)
        fail("in_ready never rose after the core reset");
      return;
    end
    if (in_ready != '1)
      fail($sformatf("pipelines raised in_ready in different cycles (%b)", in_ready));
    synced = 1'b1;
    first_ready = cycle;
    model.reset();
    model_valid = 1'b1;
    model_next_epoch = 0;
    window_number = -1;
    $display("INFO first in_ready in cycle %0d, %0d cycles after the core reset ended", cycle, cycle - core_reset_rise);
  endtask

  // INGRESS MONITOR
  task automatic monitor_ingress();
    int queue;
    for (int i = 0; i < PIPELINES; i++) begin
      if (in_valid[i] && in_ready[i]) begin
        if (!synced && !(core_in_reset && !reset_cleared)) begin
          fail($sformatf("pipeline %0d accepted a cell before epoch 0", i));
          offer_valid[i] = 1'b0;
          continue;
        end
        if (synced && cycle == first_ready)
          first_cycle_accepts++;
        queue = offer_queue[i];
        tracker.push(i, queue, offer_serial[i]);
        accepted_at[offer_serial[i]] = cycle;
        // A cell is written in the next cycle unless its bank is full. It then waits in the stage, and the
        // skid behind it keeps in_ready low, so a cell accepted two acceptances later means it has left.
        if (recent_accepts[i].size() == 2) begin
          if (written_by.exists(recent_accepts[i][0]) && written_by[recent_accepts[i][0]] > cycle)
            written_by[recent_accepts[i][0]] = cycle;
          void'(recent_accepts[i].pop_front());
        end
        recent_accepts[i].push_back(offer_serial[i]);
        written_by[offer_serial[i]] = (occupancy[i] < WRITE_ROOM) ? cycle + 2 : 32'h7fffffff;
        accepted_count[i][queue / 4]++;
        occupancy[i]++;
        queue_occupancy[i][queue]++;
        cells_in++;
        offer_valid[i] = 1'b0;
        if (ecc_arm_kind[i] != 0) begin
          ecc_kind[offer_serial[i]] = ecc_arm_kind[i];
          ecc_bit[offer_serial[i]] = ecc_arm_bit[i];
          ecc_arm_kind[i] = 0;
        end
      end

      // buffer with room must take cells
      if (synced && !in_ready[i] && occupancy[i] <= BUFFER_CELLS - 64) begin
        stalled_run[i]++;
        stalled_with_room++;
        if (stalled_run[i] == 3)
          fail($sformatf("pipeline %0d holds in_ready low with %0d cells buffered", i, occupancy[i]));
      end else
        stalled_run[i] = 0;
    end
  endtask

  // EGRESS MONITOR
  // Cells leave in the order in which they were read, so consecutive departures at one priority are
  // consecutive reads at it, and the port that left last stands for the round-robin pointer. While out_ready
  // stays high, every cell of a window but its first is read after that window's grant was loaded, 30 cycles
  // before the window starts at the earliest, and the first is read after the previous window's grant when
  // that window sent a cell. A queue whose head was written 30 cycles before that could have been read
  // in its place.
  function automatic bit head_waiting(int pipeline, int queue, int limit);
    int unsigned serial;
    if (tracker.expected[pipeline][queue].size() == 0)
      return 1'b0;
    serial = tracker.expected[pipeline][queue][0];
    return written_by.exists(serial) && written_by[serial] < limit;
  endfunction

  // Priorities that had a readable cell when a cell of the window was chosen. That choice comes after the
  // window's grant was loaded, at least ten cycles before the window starts, and a cell written by then and
  // not sent ahead of this one was still in its queue. The cells left behind this one were read after it.
  function automatic logic [PRIORITIES-1:0] readable_levels(int pipeline, int window);
    logic [PRIORITIES-1:0] levels;
    levels = '0;
    for (int q = 0; q < QUEUES; q++)
      if (head_waiting(pipeline, q, window_start(window) - 11))
        levels[q / 4] = 1'b1;
    return levels;
  endfunction

  function automatic void check_port_order(int pipeline, int queue);
    int level;
    int port;
    int last;
    int skipped;
    int oldest;
    int window;
    bit first;
    bit fresh;
    level = queue / 4;
    port = queue % 4;
    last = last_port_sent[pipeline][level];
    last_port_sent[pipeline][level] = port;
    first = window_slots[pipeline].size() == 0;
    if (!synced || last < 0 || cycle < window_start(1) || (first && !sent_last_window[pipeline])
        || !ready_high(pipeline, cycle - 4 * EPOCH, cycle - 1))
      return;
    window = (cycle - window_start(0)) / EPOCH;
    oldest = window_start(window) - (first ? 4 : 3) * EPOCH;
    port_checks++;
    fresh = shortfall_window[(window + 7) % 8] == window - 1 && window_shortfall[(window + 7) % 8][pipeline] > 0;
    foreach (window_priorities[pipeline][n])
      if (window_priorities[pipeline][n] == level)
        fresh = 1'b0;
    if (fresh)
      turns_after_loss++;
    for (int k = 1; k < 4; k++) begin
      skipped = (last + k) % 4;
      if (skipped == port)
        break;
      if (head_waiting(pipeline, 4 * level + skipped, oldest)) begin
        fail($sformatf("pipeline %0d priority %0d sent port %0d after port %0d while queue %0d held a cell accepted in cycle %0d",
                       pipeline, level, port, last, 4 * level + skipped, accepted_at[tracker.expected[pipeline][4 * level + skipped][0]]));
        break;
      end
    end
  endfunction

  function automatic void check_cell(int pipeline, logic [CELL_BITS-1:0] word);
    int unsigned serial;
    int queue;
    int status;
    int skipped;
    logic [CELL_BITS-1:0] expected;
    logic [CELL_BITS-1:0] flipped;
    // the descriptor names the cell, because a double-bit error may hit the serial number in the data
    serial = 32'(word[542:517]);
    queue = {word[516:514], word[513:512]};
    expected = cell_scoreboard::cell_word(serial, pipeline, queue);

    if (ecc_kind.exists(serial) && ecc_kind[serial] == 2) begin
      flipped = expected;
      flipped[ecc_bit[serial]] = ~flipped[ecc_bit[serial]];
      flipped[ecc_bit[serial] ^ 1] = ~flipped[ecc_bit[serial] ^ 1];
      expected[543] = 1'b1;
      flipped[543] = 1'b1;
      if (word != expected && word != flipped)
        fail($sformatf("pipeline %0d cell %0d with a double-bit error left without bit 543 or with other bits changed", pipeline, serial));
      shadow_ecc_uncorrected[pipeline] = shadow_ecc_uncorrected[pipeline] + 1;
    end else if (word != expected) begin
      if (word[63:32] != expected[63:32])
        fail($sformatf("pipeline %0d sent a cell with a corrupted tag word %h (serial %0d)", pipeline, word[63:32], serial));
      else if (word[543])
        fail($sformatf("pipeline %0d cell %0d left with bit 543 set", pipeline, serial));
      else
        fail($sformatf("pipeline %0d cell %0d queue %0d left with changed data or descriptor", pipeline, serial, queue));
    end
    if (ecc_kind.exists(serial) && ecc_kind[serial] == 1)
      shadow_ecc_corrected[pipeline] = shadow_ecc_corrected[pipeline] + 1;

    status = tracker.pop(pipeline, queue, serial, skipped);
    if (status == 1)
      fail($sformatf("pipeline %0d queue %0d: cell %0d left ahead of %0d older cells", pipeline, queue, serial, skipped));
    else if (status == 2) begin
      fail($sformatf("pipeline %0d queue %0d: cell %0d was not expected (duplicate or never accepted)", pipeline, queue, serial));
      return;
    end

    check_port_order(pipeline, queue);
    accepted_at.delete(serial);
    written_by.delete(serial);
    if (pipeline == probe_pipeline && (queue == probe_queue || probe_queue < 0)) begin
      probe_out.push_back(cycle);
      probe_queues.push_back(queue);
      probe_serials.push_back(serial);
    end
    sent_count[pipeline][queue / 4]++;
    occupancy[pipeline]--;
    queue_occupancy[pipeline][queue]--;
    cells_out++;
    out_this_cycle++;

    if (synced) begin
      if (cycle < window_start(1))
        fail($sformatf("pipeline %0d sent a cell before any grant could apply", pipeline));
      else begin
        window_slots[pipeline].push_back((cycle - window_start(0)) % EPOCH);
        window_priorities[pipeline].push_back(queue / 4);
        window_readable[pipeline].push_back(readable_levels(pipeline, (cycle - window_start(0)) / EPOCH));
      end
    end
  endfunction

  task automatic monitor_egress();
    out_this_cycle = 0;
    for (int i = 0; i < PIPELINES; i++)
      if (out_valid[i]) begin
        if (!last_out_ready[i])
          fail($sformatf("pipeline %0d raised out_valid after a cycle with out_ready low", i));
        check_cell(i, out_data[CELL_BITS*i +: CELL_BITS]);
      end
    if (out_this_cycle > max_out_per_cycle)
      max_out_per_cycle = out_this_cycle;
    if ($countones(out_valid) > LANES)
      fail($sformatf("%0d out_valid bits in one cycle (%b)", $countones(out_valid), out_valid));
  endtask

  // PFC MONITOR
  task automatic monitor_pfc();
    int port;
    int class_bits;
    int quanta;
    int level;
    int queue;
    for (int i = 0; i < PIPELINES; i++) begin
      // between messages the fields hold the latest message, 0 once a core reset has ended
      if (reset_cleared && !core_in_reset && !pfc_valid[i] && {pfc_port[2*i +: 2], pfc_class[8*i +: 8], pfc_quanta[16*i +: 16]} != pfc_held[i])
        fail($sformatf("pipeline %0d PFC fields changed to port %0d class %b quanta %0d between messages", i,
                       pfc_port[2*i +: 2], pfc_class[8*i +: 8], pfc_quanta[16*i +: 16]));
      if (pfc_valid[i])
        pfc_held[i] = {pfc_port[2*i +: 2], pfc_class[8*i +: 8], pfc_quanta[16*i +: 16]};
      if (!pfc_valid[i] || !synced)
        continue;
      port = pfc_port[2*i +: 2];
      class_bits = pfc_class[8*i +: 8];
      quanta = pfc_quanta[16*i +: 16];
      pfc_messages++;
      if ($countones(class_bits) != 1) begin
        fail($sformatf("pipeline %0d PFC class vector %b has not exactly one bit set", i, class_bits));
        continue;
      end
      level = $clog2(class_bits);
      queue = level * 4 + port;
      pfc_log_pipeline.push_back(i);
      pfc_log_queue.push_back(queue);
      pfc_log_cycle.push_back(cycle);
      pfc_log_quanta.push_back(quanta);
      pfc_log_occupancy.push_back(queue_occupancy[i][queue]);
      if (quanta != 0) begin
        if (quanta != shadow_quanta[i])
          fail($sformatf("pipeline %0d XOFF for queue %0d carries %0d quanta, PAUSE_QUANTA is %0d", i, queue, quanta, shadow_quanta[i]));
        if (!paused[i][queue]) begin
          if (cycle - last_high[i][queue] > 60)
            fail($sformatf("pipeline %0d XOFF for queue %0d with occupancy %0d, threshold %0d", i, queue, queue_occupancy[i][queue], shadow_xoff[i][level]));
          paused[i][queue] = 1'b1;
        end else if (cycle - last_xoff[i][queue] < int'(shadow_refresh[i]) - 34)
          fail($sformatf("pipeline %0d queue %0d pause refreshed after %0d cycles, PAUSE_REFRESH is %0d", i, queue, cycle - last_xoff[i][queue], shadow_refresh[i]));
        last_xoff[i][queue] = cycle;
      end else begin
        if (!paused[i][queue])
          fail($sformatf("pipeline %0d XON for queue %0d that was not paused", i, queue));
        else if (cycle - last_low[i][queue] > 60)
          fail($sformatf("pipeline %0d XON for queue %0d with occupancy %0d, threshold %0d", i, queue, queue_occupancy[i][queue], shadow_xon[i][level]));
        paused[i][queue] = 1'b0;
      end
    end

    if (!synced)
      return;

    // deadlines: 40 cycles plus margins for cells still in the ingress and read pipelines
    for (int i = 0; i < PIPELINES; i++)
      for (int q = 0; q < QUEUES; q++) begin
        level = q / 4;
        if (queue_occupancy[i][q] >= shadow_xoff[i][level])
          last_high[i][q] = cycle;
        if (queue_occupancy[i][q] <= int'(shadow_xon[i][level]) + 16)
          last_low[i][q] = cycle;
        if (!paused[i][q] && queue_occupancy[i][q] >= int'(shadow_xoff[i][level]) + 16) begin
          if (high_since[i][q] < 0)
            high_since[i][q] = cycle;
          else if (cycle - high_since[i][q] == 48)
            fail($sformatf("pipeline %0d queue %0d at occupancy %0d has no XOFF after 48 cycles", i, q, queue_occupancy[i][q]));
        end else
          high_since[i][q] = -1;
        if (paused[i][q] && queue_occupancy[i][q] <= shadow_xon[i][level]) begin
          if (low_since[i][q] < 0)
            low_since[i][q] = cycle;
          else if (cycle - low_since[i][q] == 41)
            fail($sformatf("pipeline %0d queue %0d at occupancy %0d has no XON after 41 cycles", i, q, queue_occupancy[i][q]));
        end else
          low_since[i][q] = -1;
        if (paused[i][q] && cycle - last_xoff[i][q] == int'(shadow_refresh[i]) + 40)
          fail($sformatf("pipeline %0d queue %0d paused without a refresh for %0d cycles", i, q, cycle - last_xoff[i][q]));
      end
  endtask

  // RING MONITOR
  function automatic int occupancy_bound(int pipeline, int queue, bit upper, int exit_cycle);
    int value;
    int extreme;
    extreme = upper ? 0 : 1 << 20;
    for (int c = exit_cycle - RING_LATENCY - 12; c <= exit_cycle; c++) begin
      value = (queue < 0) ? occupancy_history[c % OCCUPANCY_HISTORY][pipeline] : queue_history[c % OCCUPANCY_HISTORY][pipeline][queue];
      if (upper && value > extreme)
        extreme = value;
      if (!upper && value < extreme)
        extreme = value;
    end
    return extreme;
  endfunction

  function automatic void check_ring_word(ring_expect_t expectation, logic [63:0] word);
    logic [47:0] data;
    int low;
    int high;
    int slack;
    int begun_low;
    int begun_high;
    int served;
    data = word[47:0];
    if (word[63:48] != expectation.word[63:48]) begin
      fail($sformatf("ring word from cycle %0d left as %h, expected header %h", expectation.entry_cycle, word, expectation.word[63:48]));
      return;
    end
    if (expectation.served)
      ring_served++;
    case (expectation.kind)
      RING_EXACT:
        if (data != expectation.word[47:0])
          fail($sformatf("ring word from cycle %0d (target %0d address %h) returned %h, expected %h", expectation.entry_cycle,
                         word[58:55], word[54:48], data, expectation.word[47:0]));
      RING_DEMAND: begin
        int slot;
        slot = expectation.epoch % 8;
        if (demand_epoch[slot] != expectation.epoch) begin
          demand_epoch[slot] = expectation.epoch;
          demand_seen[slot] = 0;
        end
        for (int p = 0; p < PRIORITIES; p++)
          demand_value[slot][expectation.pipeline][p] = data[6*p +: 6];
        demand_seen[slot]++;
        if (demand_seen[slot] == PIPELINES)
          model_step(expectation.epoch);
      end
      RING_GRANT: begin
        grant_check_t check;
        check.entry_cycle = expectation.entry_cycle;
        check.pipeline = expectation.pipeline;
        check.value = data;
        if (data[47:45] != 3'b000)
          fail($sformatf("LAST_GRANT[%0d] reserved bits are %b", expectation.pipeline, data[47:45]));
        if (synced && !expectation.optional)
          grant_checks.push_back(check);
        // served two cycles after entry, before phase 17 changes it: the grant of the previous epoch
        served = expectation.entry_cycle + 2;
        if (synced && !expectation.optional && served >= first_ready + EPOCH && phase_of(served) < 17) begin
          grant_read[(epoch_of(served) - 1) % 8][expectation.pipeline] = data;
          grant_read_epoch[(epoch_of(served) - 1) % 8][expectation.pipeline] = epoch_of(served) - 1;
        end
      end
      RING_EPOCH: begin
        begun_low = (expectation.entry_cycle >= first_ready) ? epoch_of(expectation.entry_cycle) : 0;
        begun_high = epoch_of(expectation.exit_cycle + 1) + 1;
        if (synced && !expectation.optional && (data < 48'(begun_low) || data > 48'(begun_high)))
          fail($sformatf("EPOCH_COUNT read %0d, expected %0d to %0d", data, begun_low, begun_high));
      end
      RING_FREE: begin
        high = occupancy_bound(expectation.pipeline, -1, 1'b1, expectation.exit_cycle);
        low = occupancy_bound(expectation.pipeline, -1, 1'b0, expectation.exit_cycle);
        slack = (high == 0) ? 0 : 14;
        if (!expectation.optional && (int'(data) > BUFFER_CELLS - low + slack || int'(data) < BUFFER_CELLS - high))
          fail($sformatf("BUFFER_FREE of pipeline %0d read %0d with %0d to %0d cells buffered", expectation.pipeline, data, low, high));
      end
      RING_QUEUE: begin
        high = occupancy_bound(expectation.pipeline, expectation.index, 1'b1, expectation.exit_cycle);
        low = occupancy_bound(expectation.pipeline, expectation.index, 1'b0, expectation.exit_cycle);
        slack = (high == 0) ? 0 : 14;
        if (!expectation.optional && (int'(data) > high || int'(data) + slack < low))
          fail($sformatf("QUEUE_COUNT[%0d] of pipeline %0d read %0d with %0d to %0d cells", expectation.index, expectation.pipeline, data, low, high));
        queue_count_read[expectation.pipeline][expectation.index] = int'(data);
        queue_count_exit[expectation.pipeline][expectation.index] = expectation.exit_cycle;
      end
      default: ;
    endcase
  endfunction

  task automatic monitor_ring();
    ring_expect_t expectation;
    while (ring_pending.size() != 0 && ring_pending[0].exit_cycle < cycle) begin
      expectation = ring_pending.pop_front();
      if (!expectation.optional)
        fail($sformatf("ring word from cycle %0d was never checked", expectation.entry_cycle));
    end
    if (ring_pending.size() != 0 && ring_pending[0].exit_cycle == cycle) begin
      expectation = ring_pending.pop_front();
      if (expectation.user)
        ring_user_outstanding--;
      if (!ring_out_valid) begin
        if (!expectation.optional)
          fail($sformatf("ring word that entered in cycle %0d did not leave %0d cycles later", expectation.entry_cycle, RING_LATENCY));
      end else
        check_ring_word(expectation, ring_out_data);
    end else if (ring_out_valid && !core_in_reset)
      // In a core reset, ring_out_valid is free for its first four cycles (six at power-on,
      // where flops start at random in gate-level runs) and monitor_reset judges it after them
      fail($sformatf("ring word %h left with no word entering %0d cycles earlier", ring_out_data, RING_LATENCY));
  endtask

  // ARBITER CHECKS
  function automatic int clamp_demand(int value);
    if (value < 0)
      return 0;
    if (value > 63)
      return 63;
    return value;
  endfunction

  function automatic void age_limits(int epoch, output int limit [PRIORITIES]);
    logic [47:0] value;
    // A write that entered the ring before the epoch began is in force for its aging pass.
    value = age_limit_value[0];
    foreach (age_limit_entry[n])
      if (age_limit_entry[n] < first_ready + EPOCH * epoch)
        value = age_limit_value[n];
    for (int p = 0; p < PRIORITIES; p++)
      limit[p] = value[6*p +: 6];
  endfunction

  // granted slots left unused in the two windows before the demand, which may not count again yet
  function automatic int recent_shortfall(int epoch, int pipeline);
    int count;
    count = 0;
    for (int w = epoch - 2; w <= epoch - 1; w++)
      if (w >= 0 && shortfall_window[w % 8] == w)
        count += window_shortfall[w % 8][pipeline];
    return count;
  endfunction

  // Owned slots of a pipeline from phase 0 of an epoch on: the slots of the window being sent from slot 12
  // on, and the whole next window. Returns -1 while a grant is unknown.
  function automatic int slots_to_come(int epoch, int pipeline);
    int count;
    int slot;
    count = 0;
    if (epoch >= 1) begin
      slot = (epoch - 1) % 8;
      if (history_epoch[slot] != epoch - 1)
        return -1;
      count = history_total[slot][pipeline];
    end
    if (epoch >= 2) begin
      slot = (epoch - 2) % 8;
      if (history_epoch[slot] != epoch - 2)
        return -1;
      for (int j = EPOCH - SEND_OFFSET; j < EPOCH; j++)
        if ((j - history_start[slot][pipeline] + EPOCH) % EPOCH < history_total[slot][pipeline])
          count++;
    end
    return count;
  endfunction

  // Rules M3 and M4 of the model check. A lost slot's cell counts as demand again, and a granted slot only
  // covers a cell while it is still to come, so the registered demand summed over the priorities is at least
  // the cells held less the owned slots still to come. A saturated priority stands for all that it holds.
  function automatic void check_demand_floor(int epoch, int demand [PIPELINES][PRIORITIES]);
    int slot;
    int owned;
    int held;
    int level_held;
    int total;
    slot = epoch % 8;
    if (epoch < 1 || floor_epoch[slot] != epoch)
      return;
    for (int i = 0; i < PIPELINES; i++) begin
      owned = slots_to_come(epoch, i);
      if (owned < 0)
        continue;
      held = 0;
      total = 0;
      for (int p = 0; p < PRIORITIES; p++) begin
        level_held = floor_accepted[slot][i][p] - floor_sent[slot][i][p];
        held += level_held;
        total += (demand[i][p] == 63 && level_held > 63) ? level_held : demand[i][p];
      end
      floor_checked++;
      if (held > owned)
        floor_binding++;
      if (total < held - owned) begin
        floor_short++;
        floor_streak[i]++;
        if (floor_streak[i] > floor_longest)
          floor_longest = floor_streak[i];
        if (held - owned - total > floor_worst)
          floor_worst = held - owned - total;
        fail($sformatf("epoch %0d pipeline %0d: LAST_DEMAND totals %0d, under the %0d cells held less %0d owned slots to come",
                       epoch, i, total, held, owned));
      end else
        floor_streak[i] = 0;
    end
  endfunction

  // Demand comes from LAST_DEMAND, which the contract defines as exactly the input of the latest grant.
  // The port count bounds it: cells accepted up to the epoch start, minus those sent by the end of the
  // previous window, minus the previous grant. A few cells accepted just before phase 0 may or may not
  // count, and each out_ready dip widens the bound.
  function automatic void model_step(int epoch);
    int slot;
    int previous;
    int demand [PIPELINES][PRIORITIES];
    int limit [PRIORITIES];
    int low;
    int high;
    int tolerance;
    int pointer_before [PRIORITIES];
    if (!model_valid)
      return;
    if (epoch != model_next_epoch) begin
      fail($sformatf("demand of epoch %0d arrived while epoch %0d was expected", epoch, model_next_epoch));
      model_valid = 1'b0;
      return;
    end
    slot = epoch % 8;
    previous = (epoch + 7) % 8;
    for (int i = 0; i < PIPELINES; i++)
      for (int p = 0; p < PRIORITIES; p++) begin
        int granted;
        demand[i][p] = demand_value[slot][i][p];
        granted = (epoch > 0) ? history_grant[previous][i][p] : 0;
        tolerance = (snapshot_dips[slot][i] != 0) ? snapshot_dips[slot][i] + 2 : 0;
        low = clamp_demand(snapshot_early[slot][i][p] - snapshot_sent[slot][i][p] - granted - tolerance - recent_shortfall(epoch, i));
        // A held-over cell that leaves after phase 0 in another priority's slot still counts at its own
        // priority, whose grant has already been taken again from an earlier demand (rule M4).
        if (epoch > 0 && late_carried_window[previous] == epoch - 1)
          tolerance += late_carried[previous][i][p];
        high = clamp_demand(snapshot_late[slot][i][p] - snapshot_sent[slot][i][p] - granted + tolerance);
        demand_checked++;
        if (low == high)
          demand_exact++;
        if (demand[i][p] < low || demand[i][p] > high)
          fail($sformatf("epoch %0d pipeline %0d priority %0d: LAST_DEMAND %0d outside %0d to %0d from the port counts", epoch, i, p, demand[i][p], low, high));
      end

    check_demand_floor(epoch, demand);
    age_limits(epoch, limit);
    pointer_before = model.pointer;
    model.arbitrate(demand, limit);
    history_epoch[slot] = epoch;
    for (int i = 0; i < PIPELINES; i++) begin
      history_total[slot][i] = model.total[i];
      history_start[slot][i] = model.start[i];
      history_word[slot][i] = model.grant_word(i);
      if (model.total[i] > arbiter_model::CAPACITY)
        fail($sformatf("reference model granted %0d cells to pipeline %0d", model.total[i], i));
      for (int p = 0; p < PRIORITIES; p++) begin
        history_grant[slot][i][p] = model.grant[i][p];
        history_forced[slot][i][p] = model.forced[i][p];
      end
      begin
        int count;
        count = 0;
        for (int p = 0; p < PRIORITIES; p++)
          count += model.forced[i][p];
        if (count > most_forced)
          most_forced = count;
      end
    end
    if (model.fill_priority >= 0 && model.leftovers > 0)
      fills_with_leftovers++;
    foreach (pointer_before[p])
      if (model.pointer[p] != pointer_before[p]) begin
        pointer_moves++;
        break;
      end
    forced_cells += model.forced_count;
    forced_fitting += model.forced_fitting;
    forced_filled += model.forced_filled;
    model_next_epoch++;
  endfunction

  function automatic bit ready_high(int pipeline, int from, int to);
    for (int c = from; c <= to; c++)
      if (c >= 0 && !ready_history[c % HISTORY][pipeline])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic int ready_dips(int pipeline, int from, int to);
    int count;
    count = 0;
    for (int c = from; c <= to; c++)
      if (c >= 0 && !ready_history[c % HISTORY][pipeline])
        count++;
    return count;
  endfunction

  function automatic void send_plan(int slot, int pipeline, ref int order [$]);
    order.delete();
    for (int p = PRIORITIES - 1; p >= 0; p--)
      if (history_grant[slot][pipeline][p] > 0)
        order.push_back(p);
    for (int p = 0; p < PRIORITIES; p++)
      for (int n = 1; n < history_grant[slot][pipeline][p]; n++)
        order.push_back(p);
  endfunction

  // The sends from position first on follow the order, where a priority may be passed over only while it
  // has no readable cell. It keeps its place ahead of the rest and is taken at the first read that finds
  // one. Returns the priorities passed over, or -1 when the sends do not fit.
  function automatic int fits_order(int observed [$], logic [PRIORITIES-1:0] readable [$], int first, int order [$]);
    int left [$];
    int passed;
    int index;
    left = order;
    passed = 0;
    for (int n = first; n < observed.size(); n++) begin
      index = -1;
      foreach (left[k])
        if (left[k] == observed[n]) begin
          index = k;
          break;
        end
      if (index < 0)
        return -1;
      for (int k = 0; k < index; k++) begin
        if (readable[n][left[k]])
          return -1;
        passed |= 1 << left[k];
      end
      left.delete(index);
    end
    return passed;
  endfunction

  // owned slots in the order they are sent, slot 0 first
  function automatic void owned_slots(int slot, int pipeline, ref int owned [$]);
    owned.delete();
    for (int j = 0; j < EPOCH; j++)
      if ((j - history_start[slot][pipeline] + EPOCH) % EPOCH < history_total[slot][pipeline])
        owned.push_back(j);
  endfunction

  function automatic bit window_matches(int slot, int pipeline, int observed [$], logic [PRIORITIES-1:0] readable [$],
                                        int slots [$]);
    int order [$];
    int owned [$];
    send_plan(slot, pipeline, order);
    owned_slots(slot, pipeline, owned);
    if (observed.size() != order.size() || fits_order(observed, readable, 0, order) < 0)
      return 1'b0;
    foreach (order[n])
      if (slots[n] != owned[n])
        return 1'b0;
    return 1'b1;
  endfunction

  // Grants are compared exactly through LAST_GRANT, read for every pipeline in every epoch. The sends of a
  // window are checked against the same grant: its order in owned slots, slot 0 first, behind any cells
  // held over in the egress FIFO, with a priority passed over only while it has no readable cell. Slots may
  // go unused when no cell is ready (a read given up to drain the pending store, or a priority passed over
  // to the end) or after out_ready was low, so only a window with none missing is exact.
  function automatic void finish_window(int window);
    int grant_epoch;
    int slot;
    int start;
    int total;
    int order [$];
    int owned [$];
    int observed [$];
    logic [PRIORITIES-1:0] readable [$];
    int slots [$];
    int passed;
    int carry_limit;
    int carried;
    int planned;
    int shortfall;
    int dips;
    int distinct;
    bit kept;
    grant_epoch = window - 1;
    slot = grant_epoch % 8;
    if (grant_epoch < 0 || history_epoch[slot] != grant_epoch) begin
      foreach (window_slots[i])
        if (window_slots[i].size() != 0 && grant_epoch >= 0 && model_valid)
          fail($sformatf("window %0d: pipeline %0d sent cells but the grant of epoch %0d is unknown", window, i, grant_epoch));
      return;
    end

    for (int i = 0; i < PIPELINES; i++) begin
      start = history_start[slot][i];
      total = history_total[slot][i];
      observed = window_priorities[i];
      readable = window_readable[i];
      slots = window_slots[i];
      send_plan(slot, i, order);
      owned_slots(slot, i, owned);

      foreach (slots[n])
        if ((slots[n] - start + EPOCH) % EPOCH >= total)
          fail($sformatf("window %0d: pipeline %0d sent in slot %0d, outside its grant of %0d slots from slot %0d", window, i, slots[n], total, start));
      if (observed.size() > total)
        fail($sformatf("window %0d: pipeline %0d sent %0d cells on a grant of %0d", window, i, observed.size(), total));

      dips = ready_dips(i, window_start(window) - SEND_OFFSET - 2, window_start(window) + EPOCH - 2);
      carry_limit = ready_dips(i, window_start(window) - EPOCH - SEND_OFFSET - 2, window_start(window) - 1);
      if (carry_limit > SEND_OFFSET + 2)
        carry_limit = SEND_OFFSET + 2;
      if (shortfall_window[(window + 7) % 8] == window - 1 && window_shortfall[(window + 7) % 8][i] > 0)
        carry_limit++;
      // held-over cells wait through windows in which the pipeline owns no slot
      if (idle_before[i] && idle_carry[i] > carry_limit)
        carry_limit = idle_carry[i];

      // order of the grant behind the held-over cells
      carried = -1;
      passed = 0;
      for (int k = 0; k <= carry_limit && k <= observed.size(); k++) begin
        passed = fits_order(observed, readable, k, order);
        if (passed >= 0) begin
          carried = k;
          break;
        end
      end
      if (carried < 0) begin
        fail($sformatf("window %0d: pipeline %0d sent priorities %p in slots %p with readable priorities %p, the grant of epoch %0d orders %p from slot %0d",
                       window, i, observed, slots, readable, grant_epoch, order, start));
        if (grant_epoch > 0 && history_epoch[(grant_epoch + 7) % 8] == grant_epoch - 1
            && window_matches((grant_epoch + 7) % 8, i, observed, readable, slots)) begin
          $display("INFO window %0d of pipeline %0d follows the demand of epoch %0d: grant loop %0d cycles", window, i, grant_epoch - 1, 38);
          loop_max = 38;
        end
        carried = 0;
        passed = 0;
      end
      if (passed != 0)
        windows_passed_over++;
      planned = observed.size() - carried;
      for (int p = 0; p < PRIORITIES; p++)
        late_carried[window % 8][i][p] = 0;
      for (int n = 0; n < carried; n++)
        if (slots[n] >= EPOCH - SEND_OFFSET)
          late_carried[window % 8][i][observed[n]]++;
      shortfall = total - planned;
      window_shortfall[window % 8][i] = (shortfall > 0) ? shortfall : 0;
      if (total != 0) begin
        idle_carry[i] = carry_limit - carried + window_shortfall[window % 8][i];
        if (idle_carry[i] > SEND_OFFSET + 3)
          idle_carry[i] = SEND_OFFSET + 3;
      end
      idle_before[i] = (total == 0);

      if (dips == 0 && carry_limit <= 1)
        held_over_ready += carried;
      if (dips == 0 && shortfall > carried) begin
        slots_lost_ready += shortfall - carried;
        if (shortfall - carried > most_lost_ready)
          most_lost_ready = shortfall - carried;
      end

      if (dips == 0 && carry_limit == 0 && shortfall == 0) begin
        windows_exact++;
        if (!window_matches(slot, i, observed, readable, slots))
          fail($sformatf("window %0d: pipeline %0d sent in slots %p, owns %p", window, i, slots, owned));
        else if (grant_epoch > 0 && history_epoch[(grant_epoch + 7) % 8] == grant_epoch - 1
                 && !window_matches((grant_epoch + 7) % 8, i, observed, readable, slots)) begin
          // the demand of epoch k, registered in its phase 0, rules the window that starts in epoch k+1
          loop_measured++;
          if (loop_max < 18)
            loop_max = 18;
        end
      end else
        windows_loose++;

      // A cell forced by aging is never the one dropped, unless its priority was passed over and then
      // read too late.
      distinct = 0;
      for (int p = 0; p < PRIORITIES; p++)
        if (history_grant[slot][i][p] > 0)
          distinct++;
      if (2 * dips + carried + 1 <= total - distinct)
        for (int p = 0; p < PRIORITIES; p++)
          if (history_forced[slot][i][p] != 0) begin
            kept = 1'b0;
            for (int n = carried; n < observed.size(); n++)
              if (observed[n] == p)
                kept = 1'b1;
            if (!kept && !passed[p])
              fail($sformatf("window %0d: pipeline %0d lost the cell of priority %0d that aging forced", window, i, p));
            else if (kept && dips != 0)
              forced_kept++;
          end
    end
    shortfall_window[window % 8] = window;
    late_carried_window[window % 8] = window;
  endfunction

  function automatic void check_grant_reads();
    int low_epoch;
    int high_epoch;
    int slot;
    bit matched;
    bit ready;
    for (int n = grant_checks.size() - 1; n >= 0; n--) begin
      // the grant of epoch k is the latest from phase 15 to 18 of epoch k on
      if (grant_checks[n].entry_cycle - first_ready - 18 < 0)
        low_epoch = -1;
      else
        low_epoch = (grant_checks[n].entry_cycle - first_ready - 18) / EPOCH;
      high_epoch = (grant_checks[n].entry_cycle + RING_LATENCY - first_ready - 15) / EPOCH;
      if (grant_checks[n].entry_cycle + RING_LATENCY - first_ready - 15 < 0)
        high_epoch = -1;
      ready = 1'b1;
      matched = 1'b0;
      for (int k = low_epoch; k <= high_epoch; k++) begin
        if (k < 0) begin
          if (grant_checks[n].value == '0)
            matched = 1'b1;
          continue;
        end
        slot = k % 8;
        if (history_epoch[slot] != k) begin
          if (model_valid && model_next_epoch <= k)
            ready = 1'b0;
          continue;
        end
        if (history_word[slot][grant_checks[n].pipeline] == grant_checks[n].value)
          matched = 1'b1;
      end
      if (!ready)
        continue;
      if (!model_valid && !matched) begin
        grant_checks.delete(n);
        continue;
      end
      grants_read++;
      if (!matched)
        fail($sformatf("LAST_GRANT[%0d] read %h (entered cycle %0d) matches no grant of epochs %0d to %0d",
                       grant_checks[n].pipeline, grant_checks[n].value, grant_checks[n].entry_cycle, low_epoch, high_epoch));
      grant_checks.delete(n);
    end
  endfunction

  // EPOCH BOOKKEEPING
  task automatic epoch_before_egress();
    int window;
    if (!synced || cycle < window_start(0))
      return;
    if ((cycle - window_start(0)) % EPOCH == 0) begin
      window = (cycle - window_start(0)) / EPOCH;
      if (window_number >= 0)
        finish_window(window_number);
      window_number = window;
      foreach (sent_last_window[i])
        sent_last_window[i] = window_slots[i].size() != 0;
      foreach (window_slots[i]) begin
        window_slots[i].delete();
        window_priorities[i].delete();
        window_readable[i].delete();
      end
    end
  endtask

  task automatic epoch_after_monitors();
    int phase;
    int epoch;
    if (!synced)
      return;
    phase = phase_of(cycle);
    epoch = epoch_of(cycle);
    if (phase == 0)
      foreach (snapshot_late[0][i, p])
        snapshot_late[epoch % 8][i][p] = accepted_count[i][p];
    if (phase == 11)
      foreach (snapshot_early[0][i, p])
        snapshot_early[(epoch + 1) % 8][i][p] = accepted_count[i][p];
    if (phase == 7) begin
      foreach (snapshot_sent[0][i, p])
        snapshot_sent[epoch % 8][i][p] = sent_count[i][p];
      for (int i = 0; i < PIPELINES; i++)
        snapshot_dips[epoch % 8][i] = ready_dips(i, cycle - EPOCH - 1, cycle);
    end
    if (epoch == 0 && phase == 0)
      foreach (snapshot_early[0][i, p])
        snapshot_early[0][i][p] = 0;

    // held at the next registration: accepted by its phase 18, not sent by its phase 19
    if (phase == EPOCH - 2)
      foreach (floor_accepted[0][i, p])
        floor_accepted[(epoch + 1) % 8][i][p] = accepted_count[i][p];
    if (phase == EPOCH - 1) begin
      foreach (floor_sent[0][i, p])
        floor_sent[(epoch + 1) % 8][i][p] = sent_count[i][p];
      floor_epoch[(epoch + 1) % 8] = epoch + 1;
    end
    check_grant_reads();
  endtask

  task automatic record_history();
    ready_history[cycle % HISTORY] = out_ready;
    last_out_ready = out_ready;
    for (int i = 0; i < PIPELINES; i++) begin
      occupancy_history[cycle % OCCUPANCY_HISTORY][i] = occupancy[i];
      for (int q = 0; q < QUEUES; q++)
        queue_history[cycle % OCCUPANCY_HISTORY][i][q] = queue_occupancy[i][q];
    end
  endtask

  // CORE MONITOR
  task automatic monitor_core();
    monitor_reset();
    detect_first_ready();
    monitor_ingress();
    epoch_before_egress();
    monitor_egress();
    monitor_pfc();
    monitor_ring();
    epoch_after_monitors();
    record_history();
  endtask

  // The low phase is sampled away from the falling edge, where the monitors run.
  task automatic forwarded_core_clock();
    forever begin
      @(negedge core_clk);
      #(core_period * 0.2);
      if (core_clk_out !== 1'b0)
        fail("core_clk_out does not follow core_clk");
    end
  endtask

  task automatic forwarded_pt_clock();
    forever begin
      @(negedge pt_clk);
      #(pt_period * 0.2);
      if (pt_clk_out !== 1'b0)
        fail("pt_clk_out does not follow pt_clk");
    end
  endtask

  task automatic core_cycles();
    forever begin
      @(posedge core_clk);
      #(core_period * 0.1);
      cycle++;
      if (core_clk_out !== 1'b1)
        fail("core_clk_out does not follow core_clk");
      drive_core();
      #(core_period * 0.4);
      monitor_core();
      ->cycle_done;
    end
  endtask

  // PASS-THROUGH
  task automatic pt_cycles();
    logic [575:0] expected;
    #(0.31);
    forever begin
      @(posedge pt_clk);
      #(pt_period * 0.1);
      pt_cycle++;
      pt_rst_n = pt_reset_request_n;
      if (!pt_rst_n && !pt_in_reset) begin
        pt_in_reset = 1'b1;
        pt_reset_fall = pt_cycle;
        pt_quiet = -1;
      end else if (pt_rst_n && pt_in_reset) begin
        pt_in_reset = 1'b0;
        pt_reset_rise = pt_cycle;
        pt_recovered = 1'b0;
        if (pt_cycle > 20)
          $display("INFO pt_out_data 0 from pass-through cycle %0d of its reset", pt_quiet);
      end
      for (int n = 0; n < 18; n++)
        pt_in_data[32*n +: 32] = $urandom;
      pt_history[pt_cycle % 8] = pt_in_data;
      #(pt_period * 0.4);
      expected = pt_history[(pt_cycle + 6) % 8];
      // no latency is given for the pass-through reset: a two-flop synchronizer and the stage itself
      if (pt_in_reset) begin
        if (pt_out_data == '0 && pt_quiet < 0)
          pt_quiet = pt_cycle - pt_reset_fall;
        if (pt_cycle >= pt_reset_fall + 4 && pt_out_data != '0)
          fail($sformatf("pt_out_data is not 0 in cycle %0d of the pass-through reset", pt_cycle - pt_reset_fall));
      end else if (!pt_recovered) begin
        if (pt_out_data == expected && pt_cycle >= pt_reset_rise + 2) begin
          pt_recovered = 1'b1;
          if (pt_cycle > 20)
            $display("INFO pass-through resumed %0d cycles after its reset", pt_cycle - pt_reset_rise);
        end
        else if (pt_out_data != '0)
          fail("pt_out_data after the pass-through reset is neither 0 nor the input of two edges earlier");
        else if (pt_cycle > pt_reset_rise + 5)
          fail("pass-through did not resume within 5 cycles of its reset");
      end else begin
        pt_checked++;
        if (pt_out_data != expected)
          fail($sformatf("pt_out_data in pass-through cycle %0d is not the input of two edges earlier", pt_cycle));
      end
    end
  endtask

  // CLOCKS AND WATCHDOG
  task automatic core_clock();
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  endtask

  task automatic pt_clock();
    #(0.23);
    forever begin
      #(pt_period / 2.0);
      pt_clk = ~pt_clk;
    end
  endtask

  task automatic watchdog();
    while (cycle < watchdog_cycles)
      @(cycle_done);
    $display("BENCH ERROR watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles);
    $display("BENCH FAIL");
    $finish;
  endtask

  // SEQUENCER HELPERS
  task automatic step(int count = 1);
    repeat (count) @(cycle_done);
  endtask

  task automatic wait_synced();
    while (!synced)
      step();
  endtask

  // returns when the next cycle has the given phase
  task automatic until_phase(int phase);
    do
      step();
    while (phase_of(cycle + 1) != phase);
  endtask

  function automatic logic [PIPELINES-1:0] pipeline_bit(int pipeline);
    return PIPELINES'(1) << pipeline;
  endfunction

  function automatic void drop_ready(int at, logic [PIPELINES-1:0] pipelines);
    if (out_ready_drop.exists(at))
      out_ready_drop[at] |= pipelines;
    else
      out_ready_drop[at] = pipelines;
  endfunction

  function automatic void set_traffic(int pipeline, int rate, int weights [PRIORITIES], int ports = 4'hF);
    traffic_rate[pipeline] = rate;
    traffic_weight[pipeline] = weights;
    traffic_ports[pipeline] = ports;
  endfunction

  function automatic void all_traffic(int rate, int weights [PRIORITIES]);
    for (int i = 0; i < PIPELINES; i++)
      set_traffic(i, rate, weights);
  endfunction

  function automatic void stop_traffic();
    foreach (traffic_rate[i])
      traffic_rate[i] = 0;
  endfunction

  function automatic void send_cell(int pipeline, int priority_level, int port);
    explicit_cells[pipeline].push_back(priority_level * 4 + port);
  endfunction

  function automatic void ring_send(logic [63:0] word, int phase = -1);
    ring_user_pushed++;
    ring_requests.push_back(word);
    ring_request_phase.push_back(phase);
  endfunction

  function automatic void ring_write(int target, int address, logic [47:0] data, int phase = -1);
    ring_send(ring_word(cluster_id, 1'b1, 1'b0, target, address, data), phase);
  endfunction

  function automatic void ring_read(int target, int address, int phase = -1);
    ring_send(ring_word(cluster_id, 1'b0, 1'b0, target, address, 48'h0), phase);
  endfunction

  task automatic ring_wait(int limit = 400);
    int waited;
    waited = 0;
    while ((ring_requests.size() != 0 || ring_user_outstanding != 0) && waited < limit) begin
      step();
      waited++;
    end
    if (waited >= limit)
      fail("ring words still outstanding");
  endtask

  // AGE_LIMIT writes enter in phase 7, so they take effect before the next aging pass and not during one.
  function automatic void set_age_limit(logic [47:0] value);
    ring_write(TOP_TARGET, 0, value, 7);
  endfunction

  function automatic logic [47:0] uniform_limit(int limit);
    logic [47:0] value;
    for (int p = 0; p < PRIORITIES; p++)
      value[6*p +: 6] = limit[5:0];
    return value;
  endfunction

  function automatic int cells_sent(int pipeline);
    int total;
    total = 0;
    for (int p = 0; p < PRIORITIES; p++)
      total += sent_count[pipeline][p];
    return total;
  endfunction

  function automatic bit any_offer();
    foreach (offer_valid[i])
      if (offer_valid[i])
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic wait_offers_taken();
    bit waiting;
    do begin
      step();
      waiting = any_offer();
      foreach (explicit_cells[i])
        if (explicit_cells[i].size() != 0)
          waiting = 1'b1;
    end while (waiting);
  endtask

  function automatic int deep_queue(int round, int index, int pipeline);
    return (5 * (pipeline + PIPELINES * round) + index) % QUEUES;
  endfunction

  task automatic drain(int limit = 3000);
    int waited;
    stop_traffic();
    foreach (explicit_cells[i])
      explicit_cells[i].delete();
    out_ready_base = '1;
    waited = 0;
    while ((tracker.outstanding() != 0 || any_offer()) && waited < limit) begin
      step();
      waited++;
      // an offer that was never taken is withdrawn
      if (tracker.outstanding() == 0)
        foreach (offer_valid[i])
          offer_valid[i] = 1'b0;
    end
    if (tracker.outstanding() != 0)
      fail($sformatf("%0d accepted cells never left", tracker.outstanding()));
    step(40);
  endtask

  // every pipeline quiet: counters and free space exactly known
  task automatic quiet_register_check();
    for (int i = 0; i < PIPELINES; i++) begin
      ring_read(i, 21);
      ring_read(i, 19);
      ring_read(i, 20);
    end
    read_queue_counts();
    ring_wait(800);
  endtask

  function automatic void read_queue_counts();
    for (int i = 0; i < PIPELINES; i++)
      for (int q = 0; q < QUEUES; q++)
        ring_read(i, 32 + q);
  endfunction

  // A core reset, optionally with one cell offered through it, which is then accepted in cycle F.
  task automatic restart_core(int pipeline = -1, int queue = 0);
    ring_wait();
    core_reset_request_n = 1'b0;
    step(8);
    if (!reset_cleared)
      fail("core reset had not acted after eight cycles");
    if (pipeline >= 0) begin
      send_cell(pipeline, queue / 4, queue % 4);
      offer_during_reset = 1'b1;
    end
    step(2);
    core_reset_request_n = 1'b1;
    wait_synced();
    offer_during_reset = 1'b0;
  endtask

  function automatic string cycles_after(int cycles [$], int base);
    string text;
    text = "none";
    foreach (cycles[n])
      text = (n == 0) ? $sformatf("F+%0d", cycles[n] - base) : $sformatf("%s F+%0d", text, cycles[n] - base);
    return text;
  endfunction

  // LAST_DEMAND of an epoch, from the reads that feed the reference model
  function automatic void expect_demand(int epoch, int pipeline, logic [47:0] expected, string label);
    int slot;
    logic [47:0] word;
    slot = epoch % 8;
    if (demand_epoch[slot] != epoch || demand_seen[slot] != PIPELINES) begin
      fail($sformatf("%s: LAST_DEMAND of epoch %0d was not read", label, epoch));
      return;
    end
    word = '0;
    for (int p = 0; p < PRIORITIES; p++)
      word[6*p +: 6] = 6'(demand_value[slot][pipeline][p]);
    if (word != expected)
      fail($sformatf("%s: LAST_DEMAND[%0d] of epoch %0d read %h, expected %h", label, pipeline, epoch, word, expected));
  endfunction

  // LAST_GRANT of an epoch, read back in the next one
  function automatic void expect_grant(int epoch, int pipeline, logic [47:0] expected, string label);
    int slot;
    slot = epoch % 8;
    if (grant_read_epoch[slot][pipeline] != epoch)
      fail($sformatf("%s: LAST_GRANT[%0d] of epoch %0d was not read", label, pipeline, epoch));
    else if (grant_read[slot][pipeline] != expected)
      fail($sformatf("%s: LAST_GRANT[%0d] of epoch %0d read %h, expected %h", label, pipeline, epoch,
                     grant_read[slot][pipeline], expected));
  endfunction

  // TESTS
  task automatic test_workload();
    int weights [PRIORITIES];
    int measure_from;
    int measure_to;
    int out_at_start;
    real gbps;
    weights = '{1, 1, 1, 1, 1, 1, 1, 1};
    all_traffic(100, weights);
    out_ready_base = '1;

    // saturated window after warm-up, whole windows only
    until_phase(SEND_OFFSET);
    step(3 * EPOCH);
    measure_from = cycle + 1;
    out_at_start = cells_out;
    step(60 * EPOCH);
    measure_to = cycle;
    gbps = real'(cells_out - out_at_start) * 512.0 * 1.05 / real'(measure_to - measure_from + 1);
    $display("INFO %0d cells sent in %0d cycles, %0.3f per cycle", cells_out - out_at_start, measure_to - measure_from + 1,
             real'(cells_out - out_at_start) / real'(measure_to - measure_from + 1));
    $display("FIGURE write_gbps %0.1f", gbps);
    $display("FIGURE pipelines %0d", PIPELINES);
    if (loop_measured == 0)
      fail("no epoch gave a measurable grant loop");
    else
      $display("FIGURE grant_loop_cycles %0d", loop_max);
    $display("INFO grant loop measured on %0d pipeline windows", loop_measured);
    if (gbps < 400.0 * PIPELINES)
      fail($sformatf("write port carried %0.1f Gb/s under saturated demand", gbps));
    if (loop_max > 18)
      fail($sformatf("grant loop of %0d cycles", loop_max));
    drain(4000);
  endtask

  task automatic test_arbiter();
    int weights [PRIORITIES];
    int boosted;
    int accepted_at;
    int exit_window;

    // grant loop from single cells on an idle cluster
    out_ready_base = '1;
    for (int n = 0; n < 4; n++) begin
      int pipeline;
      pipeline = (3 * n + 1) % PIPELINES;
      until_phase(4 + n);
      accepted_at = -1;
      send_cell(pipeline, n, n);
      while (accepted_at < 0) begin
        step();
        if (tracker.expected[pipeline][n * 5].size() != 0)
          accepted_at = cycle;
      end
      while (tracker.outstanding() != 0)
        step();
      // accepted in phase 4 to 7: the next epoch's demand counts it, so it leaves in the window after that
      exit_window = (cycle - window_start(0)) / EPOCH;
      if (20 * (exit_window - 1 - (epoch_of(accepted_at) + 1)) + 18 > loop_max)
        loop_max = 20 * (exit_window - 1 - (epoch_of(accepted_at) + 1)) + 18;
      if (exit_window != epoch_of(accepted_at) + 2 || (cycle - window_start(0)) % EPOCH != 0)
        fail($sformatf("single cell accepted in cycle %0d (epoch %0d) left in window %0d slot %0d", accepted_at,
                       epoch_of(accepted_at), exit_window, (cycle - window_start(0)) % EPOCH));
      else
        loop_measured++;
    end
    $display("INFO grant loop from single cells: %0d cycles", loop_max);

    // steady even shares: every LAST_GRANT can be read at any phase
    weights = '{1, 0, 0, 0, 0, 0, 0, 0};
    all_traffic(100, weights);
    step(3 * EPOCH);
    begin
      int sent_before;
      sent_before = cells_out;
      step(5 * EPOCH);
      $display("INFO %0.2f cells per cycle with every pipeline saturated at priority 0", real'(cells_out - sent_before) / real'(5 * EPOCH));
    end
    for (int i = 0; i < PIPELINES; i++)
      ring_read(TOP_TARGET, 16 + i);
    ring_wait();
    drain();

    // skewed random load: water fill at varying priorities, leftovers and the pointer
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < PIPELINES; i++) begin
        for (int p = 0; p < PRIORITIES; p++)
          weights[p] = $urandom_range(4) * $urandom_range(3);
        boosted = $urandom_range(PRIORITIES - 1);
        weights[boosted] += 2;
        set_traffic(i, 40 + 8 * i + 5 * round, weights, (round == 1) ? 4'h3 : 4'hF);
      end
      step(10 * EPOCH);
    end
    stop_traffic();

    // gated arrivals: demand known exactly from the ports
    offer_gated = 1'b1;
    gate_low = 2;
    gate_high = 9;
    weights = '{3, 1, 1, 1, 2, 1, 1, 2};
    all_traffic(60, weights);
    step(8 * EPOCH);
    drain();
    offer_gated = 1'b0;

    // seven aged cells in one pipeline while priority 0 is saturated
    set_age_limit(uniform_limit(3));
    weights = '{1, 0, 0, 0, 0, 0, 0, 0};
    all_traffic(100, weights);
    step(4 * EPOCH);
    until_phase(2);
    for (int p = 1; p < PRIORITIES; p++)
      send_cell(0, p, p % 4);
    step(9 * EPOCH);
    drain();
    if (most_forced < PRIORITIES - 1)
      fail($sformatf("at most %0d cells of one pipeline were forced in an epoch", most_forced));

    // aged one-cell queues whose priority then fits: forced once, one epoch after starving
    set_age_limit(uniform_limit(1));
    for (int round = 0; round < 2; round++) begin
      weights = '{1, 0, 0, 0, 0, 0, 0, 0};
      for (int i = 0; i < LANES; i++)
        set_traffic(i, 100, weights);
      step(4 * EPOCH);
      for (int n = 0; n < 7; n++) begin
        until_phase(3);
        send_cell(LANES + n % (PIPELINES - LANES), 1 + n, n % 4);
        if (n == 3 + round)
          stop_traffic();
      end
      step(3 * EPOCH);
      drain();
    end
    set_age_limit(uniform_limit(16));
    step(2 * EPOCH);

    // water fill with leftovers at every priority in turn, each moving its pointer over several epochs
    for (int p = PRIORITIES - 1; p >= 0; p--) begin
      weights = '{default: 0};
      weights[p] = 1;
      all_traffic(100, weights);
      step(3 * EPOCH);
    end
    drain();

    // a forced cell on the priority that is water-filled
    set_age_limit(uniform_limit(2));
    for (int i = 0; i < PIPELINES; i++) begin
      weights = '{default: 0};
      weights[(i % 3 == 0) ? 0 : 1] = 1;
      set_traffic(i, 100, weights);
    end
    // a backlog keeps the priority-0 pipelines at full capacity
    out_ready_base = ~(pipeline_bit(0) | pipeline_bit(3));
    step(3 * EPOCH);
    out_ready_base = '1;
    step(3 * EPOCH);
    for (int n = 0; n < 6; n++)
      for (int i = 0; i < PIPELINES; i += 3)
        send_cell(i, 1, n % 4);
    step(10 * EPOCH);
    drain();
    set_age_limit(uniform_limit(16));
    step(2 * EPOCH);

    $display("INFO water fills with leftovers %0d, pointer moves %0d, forced cells %0d (on a fitting priority %0d, on the filled one %0d), most forced in one pipeline %0d",
             fills_with_leftovers, pointer_moves, forced_cells, forced_fitting, forced_filled, most_forced);
    $display("INFO demand checked %0d times, %0d exactly", demand_checked, demand_exact);
    if (fills_with_leftovers < 3 || pointer_moves < 3)
      fail("too few water fills with leftovers");
    if (forced_fitting == 0)
      fail("no forced cell fell on a priority that fitted");
    if (forced_filled == 0)
      fail("no forced cell fell on the water-filled priority");
    if (demand_exact < 100)
      fail("too few exact demand checks");
  endtask

  task automatic test_buffer();
    int weights [PRIORITIES];
    int peaks [PIPELINES];
    int low_before;

    // one-cell queues, arrivals drifting across every dequeue phase
    out_ready_base = '1;
    for (int n = 0; n < 42 * EPOCH; n++) begin
      for (int i = 0; i < PIPELINES; i++) begin
        if ((cycle + 3 * i) % 19 == 0)
          send_cell(i, i % PRIORITIES, 0);
        if ((cycle + 5 * i) % 21 == 0)
          send_cell(i, (i + 3) % PRIORITIES, 1);
        if ((cycle + 7 * i) % 23 == 0)
          send_cell(i, (i + 5) % PRIORITIES, 2);
        if ((cycle + i) % 17 == 0)
          send_cell(i, (i + 1) % PRIORITIES, 3);
      end
      step();
    end
    drain();

    // LANES pipelines at a time read in every slot for many epochs while their queues receive, first a new
    // queue in every cycle and then two queues in turn, a new pair every ten cycles
    for (int first = 0; first < PIPELINES; first += LANES) begin
      logic [PIPELINES-1:0] group;
      int last;
      last = (first + LANES < PIPELINES) ? first + LANES - 1 : PIPELINES - 1;
      group = '0;
      for (int i = first; i <= last; i++)
        group |= pipeline_bit(i);
      out_ready_base = ~group;
      for (int n = 0; n < 320; n++)
        for (int i = first; i <= last; i++)
          send_cell(i, (n / 4) % PRIORITIES, n % 4);
      while (explicit_cells[first].size() != 0)
        step();
      step(4);
      out_ready_base = '1;
      step(2 * EPOCH);
      low_before = stalled_with_room;
      for (int n = 0; n < 16 * EPOCH; n++) begin
        for (int i = first; i <= last; i++)
          if (explicit_cells[i].size() < 2) begin
            int queue;
            if (n < 8 * EPOCH)
              queue = 4 * ((n / 4) % PRIORITIES) + n % 4;
            else
              queue = ((n / 10 + 3 * i) % QUEUES + 5 * (n % 2)) % QUEUES;
            send_cell(i, queue / 4, queue % 4);
          end
        step();
      end
      $display("INFO pipelines %0d to %0d read every slot for 16 epochs at %0d cells buffered, in_ready low with room in %0d cycles",
               first, last, occupancy[first], stalled_with_room - low_before);
      drain();
    end

    // Five queues of each pipeline hold 96 to 100 cells behind a stopped write port, read through QUEUE_COUNT.
    // Two rounds reach every queue number in some pipeline. Aging is off, because cells forced out of a starved
    // queue while the port is stopped would stay held over through long runs of windows without slots.
    set_age_limit('0);
    ring_wait();
    for (int round = 0; round < 2; round++) begin
      out_ready_base = '0;
      for (int n = 0; n < 100; n++)
        for (int k = 0; k < 5; k++)
          for (int i = 0; i < PIPELINES; i++)
            if (n < 96 + k)
              send_cell(i, deep_queue(round, k, i) / 4, deep_queue(round, k, i) % 4);
      wait_offers_taken();
      step(4);
      for (int i = 0; i < PIPELINES; i++) begin
        for (int k = 0; k < 5; k++)
          ring_read(i, 32 + deep_queue(round, k, i));
        ring_read(i, 21);
      end
      ring_wait();
      drain();
    end
    set_age_limit(uniform_limit(16));
    ring_wait();

    // One pipeline owns every slot and reads a backlogged queue in every cycle while bursts of three cells
    // arrive for another queue of the same priority. A burst's link words then wait in the pending and spill
    // words, and its cells are read straight from them.
    out_ready_base = '1;
    for (int n = 0; n < 1500; n++) begin
      if (n % 13 == 0)
        for (int k = 0; k < 3; k++)
          explicit_cells[1].push_front(0);
      if (explicit_cells[1].size() < 2)
        send_cell(1, 0, 1);
      step();
    end
    drain();

    // full buffers behind a stopped write port, then reads and writes together at the limit, no loss
    out_ready_base = '0;
    weights = '{1, 1, 1, 1, 1, 1, 1, 1};
    all_traffic(100, weights);
    foreach (peaks[i])
      peaks[i] = 0;
    for (int n = 0; n < 560; n++) begin
      step();
      foreach (peaks[i])
        if (occupancy[i] > peaks[i])
          peaks[i] = occupancy[i];
    end
    for (int i = 0; i < PIPELINES; i++) begin
      if (peaks[i] < BUFFER_CELLS || peaks[i] > BUFFER_CELLS + 12)
        fail($sformatf("pipeline %0d held %0d cells behind a stopped write port", i, peaks[i]));
      if (in_ready[i])
        fail($sformatf("pipeline %0d kept in_ready high with a full buffer", i));
      ring_read(i, 21);
    end
    ring_wait();
    $display("INFO pipelines filled to %p cells", peaks);
    out_ready_base = '1;
    step(12 * EPOCH);
    drain(6000);
  endtask

  task automatic test_backpressure();
    int weights [PRIORITIES];
    int lengths [4] = '{1, 2, 5, 50};
    logic [PIPELINES-1:0] mixed;
    mixed = pipeline_bit(0) | pipeline_bit(2) | pipeline_bit(PIPELINES - 3) | pipeline_bit(PIPELINES - 1);
    weights = '{2, 1, 1, 1, 1, 1, 1, 1};
    all_traffic(85, weights);
    out_ready_base = '1;
    step(6 * EPOCH);

    // every pipeline together, then one alone, at varying phases
    foreach (lengths[n]) begin
      step(3 * EPOCH + 7 * n);
      for (int c = 0; c < lengths[n]; c++)
        out_ready_drop[cycle + 1 + c] = '1;
      step(lengths[n] + 4 * EPOCH + 3);
      for (int c = 0; c < lengths[n]; c++)
        out_ready_drop[cycle + 1 + c] = pipeline_bit(n);
      step(lengths[n]);
    end
    // long stalls of every pipeline at other phases, each with cells held in the egress FIFO
    for (int n = 0; n < 4; n++) begin
      step(4 * EPOCH + 5 * n);
      for (int c = 0; c < 50; c++)
        out_ready_drop[cycle + 1 + c] = (n % 2 == 0) ? '1 : mixed;
      step(50);
    end
    step(3 * EPOCH);
    drain();

    // saturated demand fills every lane: a held cell must wait for its own next slot
    weights = '{1, 0, 0, 0, 0, 0, 0, 0};
    all_traffic(100, weights);
    step(6 * EPOCH);
    for (int n = 0; n < 6; n++) begin
      int window;
      int grant_slot;
      int reachable;
      int straight;
      int wrapped;
      int first;
      int last;
      until_phase(SEND_OFFSET);
      window = epoch_of(cycle + 1);
      grant_slot = (window - 1) % 8;

      // The drops are placed from the grant of this window, which is known once the demand reads are back.
      while (history_epoch[grant_slot] != window - 1 && cycle < window_start(window) + EPOCH / 2)
        step();
      if (history_epoch[grant_slot] != window - 1) begin
        fail($sformatf("grant of window %0d still unknown in its slot %0d", window, cycle - window_start(window)));
        continue;
      end
      reachable = cycle + 1 - window_start(window);

      // one window ending in this epoch, one wrapping into slot 0
      straight = -1;
      wrapped = -1;
      for (int i = 0; i < PIPELINES; i++) begin
        first = history_start[grant_slot][i];
        last = first + history_total[grant_slot][i] - 1;
        if (last < EPOCH && last >= reachable + 2 && (straight < 0 || history_total[grant_slot][i] > history_total[grant_slot][straight]))
          straight = i;
        if (last >= EPOCH && first < EPOCH - 1 && wrapped < 0)
          wrapped = i;
      end
      if (straight < 0 || wrapped < 0) begin
        fail($sformatf("window %0d has no window to stop inside (straight %0d, wrapped %0d)", window, straight, wrapped));
        continue;
      end

      // ahead of a slot inside the straight window, in the last round ahead of its last slot
      first = history_start[grant_slot][straight];
      last = first + history_total[grant_slot][straight] - 1;
      first = (first > reachable) ? first : reachable;
      if (n == 5 || first + 2 * n > last - 1)
        drop_ready(window_start(window) + last - 1, pipeline_bit(straight));
      else
        drop_ready(window_start(window) + first + 2 * n, pipeline_bit(straight));

      // ahead of a slot inside the wrapped window
      first = history_start[grant_slot][wrapped] - 1;
      first = (first > reachable) ? first : reachable;
      drop_ready(window_start(window) + ((first + n < EPOCH - 1) ? first + n : EPOCH - 2), pipeline_bit(wrapped));
      step(EPOCH);
    end
    step(2 * EPOCH);
    drain();
  endtask

  task automatic test_pfc();
    int weights [PRIORITIES];
    int xoff_cycle;
    int crossing;
    int release_cycle;
    int refreshes;
    int xon_cycle;
    int default_xoff;
    int last_message;

    // pause, refresh and release of one queue behind a stopped write port
    ring_write(1, 3, 12);
    ring_write(1, 8 + 3, 4);
    ring_write(1, 16, 16'h1234);
    ring_write(1, 17, 120);
    ring_read(1, 3);
    ring_read(1, 17);
    ring_wait();
    out_ready_base = ~(pipeline_bit(1) | pipeline_bit(5));
    weights = '{1, 1, 1, 1, 0, 0, 0, 0};
    set_traffic(2, 30, weights);
    set_traffic(4, 30, weights);
    clear_pfc_log();
    crossing = -1;
    for (int n = 0; n < 20; n++)
      send_cell(1, 3, 2);
    // queue 5 of pipeline 5 up to the default threshold
    for (int n = 0; n < 50; n++)
      send_cell(5, 0, 1);
    while (explicit_cells[1].size() != 0 || offer_valid[1]) begin
      step();
      if (crossing < 0 && queue_occupancy[1][14] >= 12)
        crossing = cycle;
    end
    if (queue_occupancy[1][14] != 20)
      fail($sformatf("pipeline 1 took %0d of 20 cells sent after its XOFF", queue_occupancy[1][14]));
    step(400);
    release_cycle = cycle;
    out_ready_base = '1;
    step(8 * EPOCH);

    xoff_cycle = -1;
    refreshes = 0;
    xon_cycle = -1;
    default_xoff = -1;
    last_message = -1;
    foreach (pfc_log_cycle[n]) begin
      if (pfc_log_pipeline[n] == 1 && pfc_log_queue[n] == 14) begin
        if (pfc_log_quanta[n] == 16'h1234) begin
          if (xoff_cycle < 0)
            xoff_cycle = pfc_log_cycle[n];
          else begin
            refreshes++;
            if (pfc_log_cycle[n] - last_message < 120 - 32 || pfc_log_cycle[n] - last_message > 120 + 32)
              fail($sformatf("pause refresh %0d cycles after the previous message", pfc_log_cycle[n] - last_message));
          end
          last_message = pfc_log_cycle[n];
        end else if (pfc_log_quanta[n] == 0)
          xon_cycle = pfc_log_cycle[n];
      end
      if (pfc_log_pipeline[n] == 5 && pfc_log_queue[n] == 1 && pfc_log_quanta[n] == 16'hFFFF && default_xoff < 0)
        default_xoff = pfc_log_cycle[n];
    end
    $display("INFO XOFF %0d cycles after the threshold, %0d refreshes, XON %0d cycles after release", xoff_cycle - crossing,
             refreshes, xon_cycle - release_cycle);
    if (xoff_cycle < crossing || xoff_cycle > crossing + 40)
      fail($sformatf("XOFF in cycle %0d for an occupancy that reached the threshold in cycle %0d", xoff_cycle, crossing));
    if (refreshes < 3 || refreshes > 4)
      fail($sformatf("%0d pause refreshes in about 420 paused cycles at PAUSE_REFRESH 120", refreshes));
    if (xon_cycle < 0)
      fail("no XON after the queue drained");
    if (default_xoff < 0)
      fail("no XOFF at the default threshold of 48");
    drain();

    // A starved priority-7 queue holds its cells exactly, so its thresholds are tested at the boundary.
    // Aging then takes one cell every three epochs, and each window of pipeline 0 loses its first slot.
    ring_write(0, 7, 6);
    ring_write(0, 8 + 7, 4);
    set_age_limit('0);
    ring_wait();
    weights = '{1, 0, 0, 0, 0, 0, 0, 0};
    all_traffic(100, weights);
    step(4 * EPOCH);
    for (int n = 0; n < 5; n++)
      send_cell(0, 7, 3);
    step(3 * EPOCH);
    if (pfc_seen(0, 31, -1))
      fail("XOFF with the occupancy one below XOFF_THRESHOLD");
    probe_out.delete();
    send_cell(0, 7, 3);
    while (queue_occupancy[0][31] < 6)
      step();
    crossing = cycle;
    clear_pfc_log();
    step(40);
    if (!pfc_seen(0, 31, 16'hFFFF))
      fail($sformatf("no XOFF within 40 cycles of the occupancy reaching XOFF_THRESHOLD in cycle %0d", crossing));
    set_age_limit({6'd2, {7{6'd0}}});
    for (int n = 0; n < 12; n++) begin
      until_phase(SEND_OFFSET - 1);
      // pipeline 0 always starts its window in slot 0
      out_ready_drop[cycle + 1] = pipeline_bit(0);
      step(2);
    end
    xon_cycle = -1;
    foreach (pfc_log_cycle[n])
      if (pfc_log_pipeline[n] == 0 && pfc_log_queue[n] == 31 && pfc_log_quanta[n] == 0)
        xon_cycle = pfc_log_cycle[n];
    $display("INFO priority-7 cells of pipeline 0 left in cycles %p, XON in cycle %0d", probe_out, xon_cycle);
    // the second cell out takes the occupancy to XON_THRESHOLD; its read is at most 12 cycles earlier
    if (probe_out.size() < 3)
      fail($sformatf("aging took %0d cells from the starved queue in 12 epochs", probe_out.size()));
    else if (xon_cycle < probe_out[1] - 12 || xon_cycle > probe_out[1] + 40)
      fail($sformatf("XON in cycle %0d, the occupancy fell to XON_THRESHOLD with the cell sent in cycle %0d", xon_cycle, probe_out[1]));
    drain();
    if (forced_kept == 0)
      fail("no forced cell was checked against a lost slot");
    set_age_limit(uniform_limit(16));
    step(2 * EPOCH);
    pfc_every_queue();
  endtask

  // Low thresholds pause every queue of every pipeline behind a stopped write port, twice. Each must send its
  // XOFF within 40 cycles, refresh it while paused and send an XON as it drains, and no earlier.
  task automatic pfc_every_queue();
    for (int i = 0; i < PIPELINES; i++) begin
      for (int p = 0; p < PRIORITIES; p++) begin
        ring_write(i, p, 3);
        ring_write(i, 8 + p, 1);
        ring_read(i, p);
        ring_read(i, 8 + p);
      end
      ring_write(i, 17, 64);
    end
    ring_wait(1200);
    pause_every_queue(8, 64, 1'b1);

    // The pause timers now stand a round or two past their latest XOFF. With the refresh far off, the XOFF of
    // the second pause can only come from the threshold crossing.
    for (int i = 0; i < PIPELINES; i++)
      ring_write(i, 17, 1024);
    ring_wait();
    pause_every_queue(12, 1024, 1'b0);

    // reset values
    for (int i = 0; i < PIPELINES; i++) begin
      for (int p = 0; p < PRIORITIES; p++) begin
        ring_write(i, p, 48);
        ring_write(i, 8 + p, 24);
      end
      ring_write(i, 17, 1024);
    end
    ring_wait();
    drain();
  endtask

  // XOFF_THRESHOLD 3 and XON_THRESHOLD 1 in every queue
  task automatic pause_every_queue(int cells, int refresh, bit read_counts);
    int crossing [PIPELINES][QUEUES];
    int first_xoff [PIPELINES][QUEUES];
    int refreshes [PIPELINES][QUEUES];
    int xon [PIPELINES][QUEUES];
    int release_cycle;
    int pipeline;
    int queue;
    int missing;

    foreach (crossing[i, q]) begin
      crossing[i][q] = -1;
      first_xoff[i][q] = -1;
      refreshes[i][q] = 0;
      xon[i][q] = -1;
    end
    clear_pfc_log();

    out_ready_base = '0;
    for (int n = 0; n < cells; n++)
      for (int q = 0; q < QUEUES; q++)
        for (int i = 0; i < PIPELINES; i++)
          send_cell(i, q / 4, (q + n + i) % 4);
    while (explicit_cells[0].size() != 0 || explicit_cells[PIPELINES - 1].size() != 0 || any_offer()) begin
      step();
      foreach (crossing[i, q])
        if (crossing[i][q] < 0 && queue_occupancy[i][q] >= 3)
          crossing[i][q] = cycle;
    end
    if (read_counts) begin
      read_queue_counts();
      ring_wait(800);
    end
    release_cycle = cycle;
    out_ready_base = '1;
    while (tracker.outstanding() != 0 && cycle < release_cycle + 1500)
      step();
    step(60);

    // No cell arrives while the queues drain, so an XON finds its queue at or below XON_THRESHOLD.
    foreach (pfc_log_cycle[n]) begin
      pipeline = pfc_log_pipeline[n];
      queue = pfc_log_queue[n];
      if (pfc_log_quanta[n] == 0) begin
        if (xon[pipeline][queue] < 0 && pfc_log_occupancy[n] > 1)
          fail($sformatf("pipeline %0d queue %0d sent its XON with %0d cells, XON_THRESHOLD is 1", pipeline, queue,
                         pfc_log_occupancy[n]));
        xon[pipeline][queue] = pfc_log_cycle[n];
      end else if (first_xoff[pipeline][queue] < 0)
        first_xoff[pipeline][queue] = pfc_log_cycle[n];
      else if (pfc_log_cycle[n] < release_cycle)
        refreshes[pipeline][queue]++;
    end
    missing = 0;
    foreach (crossing[i, q]) begin
      if (crossing[i][q] < 0 || first_xoff[i][q] < crossing[i][q] || first_xoff[i][q] > crossing[i][q] + 40) begin
        missing++;
        fail($sformatf("pipeline %0d queue %0d reached XOFF_THRESHOLD in cycle %0d, first XOFF in cycle %0d", i, q,
                       crossing[i][q], first_xoff[i][q]));
      end
      if (crossing[i][q] >= 0 && refreshes[i][q] < (release_cycle - crossing[i][q]) / refresh - 2) begin
        missing++;
        fail($sformatf("pipeline %0d queue %0d sent %0d refreshes in %0d paused cycles at PAUSE_REFRESH %0d", i, q,
                       refreshes[i][q], release_cycle - crossing[i][q], refresh));
      end
      if (xon[i][q] < release_cycle) begin
        missing++;
        fail($sformatf("pipeline %0d queue %0d sent no XON after the write port restarted", i, q));
      end
    end
    $display("INFO every queue paused and released with %0d cells: %0d of %0d queues missed a message", cells, missing,
             PIPELINES * QUEUES);
  endtask

  function automatic void clear_pfc_log();
    pfc_log_cycle.delete();
    pfc_log_pipeline.delete();
    pfc_log_queue.delete();
    pfc_log_quanta.delete();
    pfc_log_occupancy.delete();
  endfunction

  function automatic bit pfc_seen(int pipeline, int queue, int quanta);
    foreach (pfc_log_cycle[n])
      if (pfc_log_pipeline[n] == pipeline && pfc_log_queue[n] == queue && (quanta < 0 || pfc_log_quanta[n] == quanta))
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic ecc_case(int pipeline, int kind, int index);
    ring_write(pipeline, 18, (kind == 1 ? 11'h200 : 11'h400) | index);
    ring_read(pipeline, 18);
    ring_wait();
    ecc_arm_kind[pipeline] = kind;
    ecc_arm_bit[pipeline] = index;
    send_cell(pipeline, 2, 1);
    while (ecc_arm_kind[pipeline] != 0)
      step();
    // the arm bits clear once the cell is stored
    shadow_ecc_inject[pipeline] = 11'(index);
    step(30);
    while (tracker.outstanding(pipeline) != 0)
      step();
    step(4);
    ring_read(pipeline, 18);
    ring_read(pipeline, 19);
    ring_read(pipeline, 20);
    ring_wait();
  endtask

  // Every data bit takes a single-bit error, and every bit pair a double-bit error. The next write waits
  // for the armed cell to be taken, or it would move that cell's error.
  task automatic ecc_sweep(int pipeline);
    int ticket;
    int kind;
    int index;
    for (int n = 0; n < 512 + 256; n++) begin
      kind = (n % 3 == 2) ? 2 : 1;
      index = (kind == 1) ? (37 * (n - n / 3) + 11 * pipeline) % 512 : 2 * ((29 * (n / 3) + 7 * pipeline) % 256);
      ticket = ring_user_pushed;
      ring_write(pipeline, 18, ((kind == 1) ? 11'h200 : 11'h400) | 11'(index));
      while (ring_user_entered <= ticket)
        step();
      // served three cycles after entry, in force from the second cycle after that
      step(5);
      ecc_arm_kind[pipeline] = kind;
      ecc_arm_bit[pipeline] = index;
      send_cell(pipeline, n % PRIORITIES, n % 4);
      while (ecc_arm_kind[pipeline] != 0)
        step();
      shadow_ecc_inject[pipeline] = 11'(index);
    end
  endtask

  task automatic test_ecc();
    int weights [PRIORITIES];
    int other;
    int sweeps_left;
    weights = '{1, 1, 1, 1, 1, 1, 1, 1};
    out_ready_base = '1;
    other = PIPELINES - 2;
    for (int i = 0; i < PIPELINES; i++)
      if (i != 2 && i != other)
        set_traffic(i, 40, weights);
    step(4 * EPOCH);
    ecc_case(2, 1, 37);
    ecc_case(2, 1, 300);
    ecc_case(other, 1, 511);
    ecc_case(2, 2, 200);
    ecc_case(other, 2, 421);
    // clean cells after the errors leave untouched and are not counted
    set_traffic(2, 40, weights);
    set_traffic(other, 40, weights);
    step(6 * EPOCH);
    drain();

    // every bit position on every pipeline at once
    grant_reads = 0;
    sweeps_left = PIPELINES;
    for (int i = 0; i < PIPELINES; i++)
      fork
        automatic int pipeline = i;
        begin
          ecc_sweep(pipeline);
          sweeps_left--;
        end
      join_none
    while (sweeps_left != 0)
      step();
    grant_reads = PIPELINES;
    drain();
    for (int i = 0; i < PIPELINES; i++) begin
      ring_read(i, 18);
      ring_read(i, 19);
      ring_read(i, 20);
    end
    ring_write(2, 19, 48'h1);
    ring_write(other, 20, 48'h0);
    ring_read(2, 19);
    ring_read(other, 20);
    ring_wait();
  endtask

  task automatic test_ring();
    int weights [PRIORITIES];
    logic [63:0] word;
    int target;
    int address;
    int addresses [12] = '{0, 3, 7, 8, 15, 16, 17, 18, 19, 20, 21, 40};
    weights = '{1, 1, 1, 1, 1, 1, 1, 1};
    all_traffic(30, weights);
    out_ready_base = '1;
    grant_reads = 2;
    step(2 * EPOCH);

    // back-to-back words in every free cycle
    for (int n = 0; n < 900; n++) begin
      int choice;
      choice = $urandom_range(99);
      target = $urandom_range(PIPELINES - 1);
      address = addresses[$urandom_range(11)];
      if (choice < 30) begin
        // thresholds stay clear of the light load, arm bits stay off
        logic [47:0] data;
        data = {$urandom, $urandom};
        if (address < 8)
          data[9:0] = 10'(200 + $urandom_range(800));
        else if (address < 16)
          data[9:0] = 10'($urandom_range(150));
        else if (address == 17)
          data[15:0] = 16'(200 + $urandom_range(60000));
        else if (address == 18)
          data[10:9] = 2'b00;
        word = ring_word(cluster_id, 1'b1, 1'b0, target, address, data);
      end else if (choice < 60)
        word = ring_word(cluster_id, 1'b0, 1'b0, target, address, {$urandom, $urandom});
      else if (choice < 68)
        word = ring_word(cluster_id, 1'b0, 1'b0, TOP_TARGET, $urandom_range(31), {$urandom, $urandom});
      else if (choice < 74)
        word = ring_word(cluster_id, $urandom_range(1), 1'b0, PIPELINES + $urandom_range(14 - PIPELINES), $urandom_range(127), {$urandom, $urandom});
      else if (choice < 82)
        word = ring_word(cluster_id ^ 3'($urandom_range(1, 7)), $urandom_range(1), 1'b0, target, address, {$urandom, $urandom});
      else if (choice < 90)
        word = ring_word(cluster_id, $urandom_range(1), 1'b1, target, address, {$urandom, $urandom});
      else if (choice < 95)
        word = ring_word(cluster_id, 1'b1, 1'b0, target, 21 + $urandom_range(1) * 11, {$urandom, $urandom});
      else
        word = ring_word(cluster_id, 1'b0, 1'b0, target, 64 + $urandom_range(63), {$urandom, $urandom});
      ring_send(word);
    end
    while (ring_requests.size() != 0) begin
      step();
      if (ring_in_valid == 1'b0)
        fail("ring input idle while words were waiting");
    end
    ring_wait();

    // read-only registers ignore writes
    ring_write(TOP_TARGET, 1, 48'h00AB_CDEF_0123);
    ring_read(TOP_TARGET, 1);
    ring_write(3, 21, 48'h7);
    ring_read(3, 21);
    ring_wait();

    // AGE_LIMIT through the ring, read back
    set_age_limit(48'h0123_4567_89AB & {8{6'h3F}});
    ring_read(TOP_TARGET, 0);
    ring_wait();
    set_age_limit(uniform_limit(16));
    ring_read(TOP_TARGET, 0);
    ring_wait();
    drain();
    $display("INFO %0d ring words, %0d served by this cluster", ring_words, ring_served);
  endtask

  task automatic test_reset();
    int weights [PRIORITIES];
    int released;
    int first_cell;
    logic [PIPELINES-1:0] stopped;
    logic [PIPELINES-1:0] waiting;
    int deadline;
    weights = '{2, 1, 1, 1, 1, 1, 1, 1};
    all_traffic(80, weights);
    out_ready_base = '1;
    step(15 * EPOCH + 7);

    // core reset alone in mid-traffic, offers and ring words kept up through it
    offer_during_reset = 1'b1;
    ring_stream = 1'b1;
    core_reset_request_n = 1'b0;
    step(12);
    core_reset_request_n = 1'b1;
    released = cycle + 1;
    first_cycle_accepts = 0;
    all_traffic(100, weights);
    while (!synced)
      step();
    first_cell = first_cycle_accepts;
    if (first_cycle_accepts != PIPELINES)
      fail($sformatf("%0d pipelines accepted a cell in the first cycle of in_ready after the core reset", first_cycle_accepts));
    if (ring_pending.size() == 0 || ring_pending[ring_pending.size() - 1].entry_cycle != cycle)
      fail("no ring word entered in the first cycle after the core reset");
    else
      ring_pending[ring_pending.size() - 1].optional = 1'b0;
    $display("INFO core reset: %0d cells accepted in epoch 0's first cycle, %0d cycles after release", first_cell, cycle - released);
    offer_during_reset = 1'b0;
    step(3);
    ring_stream = 1'b0;
    all_traffic(80, weights);
    read_queue_counts();
    step(12 * EPOCH);

    // pass-through reset alone in mid-traffic
    begin
      int sent_before;
      sent_before = cells_out;
      pt_reset_request_n = 1'b0;
      step(14);
      pt_reset_request_n = 1'b1;
      step(6 * EPOCH);
      if (cells_out - sent_before < 6 * EPOCH * (LANES - 2))
        fail($sformatf("only %0d cells left during the pass-through reset", cells_out - sent_before));
    end

    // second core reset with the write port stopped
    // Each stopped pipeline first takes one queue of port 3 past the default XOFF threshold, so that its PFC
    // fields are all non-zero when the reset comes. The monitors then expect them at 0 once the reset has acted.
    stopped = ~(pipeline_bit(PIPELINES / 2) - 1'b1) | pipeline_bit(0);
    out_ready_base = ~stopped;
    for (int i = 0; i < PIPELINES; i++)
      if (stopped[i])
        for (int n = 0; n < 50; n++)
          send_cell(i, PRIORITIES - 1 - i % PRIORITIES, 3);
    deadline = cycle + 10 * EPOCH;
    do begin
      step();
      waiting = '0;
      for (int i = 0; i < PIPELINES; i++)
        if (stopped[i] && (pfc_held[i][25:24] == '0 || pfc_held[i][23:16] == '0 || pfc_held[i][15:0] == '0))
          waiting[i] = 1'b1;
    end while (waiting != '0 && cycle < deadline);
    if (waiting != '0)
      fail($sformatf("pipelines %b sent no XOFF with non-zero PFC fields before the core reset", waiting));
    $display("INFO pipeline 0 PFC fields before the core reset: port %0d class %b quanta %0d", pfc_held[0][25:24],
             pfc_held[0][23:16], pfc_held[0][15:0]);
    step(5);
    offer_during_reset = 1'b1;
    ring_stream = 1'b1;
    core_reset_request_n = 1'b0;
    step(5);
    core_reset_request_n = 1'b1;
    out_ready_base = '1;
    while (!synced)
      step();
    offer_during_reset = 1'b0;
    step(3);
    ring_stream = 1'b0;
    read_queue_counts();
    step(8 * EPOCH);
    drain();
  endtask

  // Arrivals alternate between queues 8 and 13 in the given pipelines.
  task automatic alternate_queues(logic [PIPELINES-1:0] pipelines, int cycles);
    for (int n = 0; n < cycles; n++) begin
      for (int i = 0; i < PIPELINES; i++)
        if (pipelines[i] && explicit_cells[i].size() < 2)
          send_cell(i, (n % 2 == 0) ? 2 : 3, (n % 2 == 0) ? 0 : 1);
      step();
    end
  endtask

  // Every pipeline fills one queue with the whole buffer behind a stopped write port, so its occupancy goes
  // past 512, the most that one queue holds in the buffer, by the cells waiting in the egress FIFO. Offers are
  // withdrawn and QUEUE_COUNT is read while nothing moves, so it must equal the cells accepted less those sent.
  // A core reset then empties the buffers for the next round, and in 32 rounds every pipeline fills every
  // queue number.
  task automatic test_full_queue();
    int queue [PIPELINES];
    int expected [PIPELINES];
    int moved;
    int quiet;
    int waited;
    int lowest;
    int highest;
    lowest = 1 << 20;
    highest = 0;

    // about 600 cycles a round, beyond the watchdog's usual budget
    watchdog_cycles += QUEUES * 700;
    for (int round = 0; round < QUEUES; round++) begin
      foreach (queue[i])
        queue[i] = (round + 5 * i) % QUEUES;
      out_ready_base = '0;

      // fill until no cell was accepted for two epochs
      quiet = 0;
      waited = 0;
      while (quiet < 2 * EPOCH && waited < 800) begin
        for (int i = 0; i < PIPELINES; i++)
          if (explicit_cells[i].size() < 2)
            send_cell(i, queue[i] / 4, queue[i] % 4);
        moved = cells_in;
        step();
        waited++;
        quiet = (cells_in == moved) ? quiet + 1 : 0;
      end
      foreach (explicit_cells[i])
        explicit_cells[i].delete();
      foreach (offer_valid[i])
        offer_valid[i] = 1'b0;
      step(4);

      // read with nothing moving
      moved = cells_in + cells_out;
      for (int i = 0; i < PIPELINES; i++) begin
        expected[i] = queue_occupancy[i][queue[i]];
        queue_count_exit[i][queue[i]] = -1;
        ring_read(i, 32 + queue[i]);
      end
      ring_wait();
      if (cells_in + cells_out != moved)
        fail($sformatf("full queue: cells moved while QUEUE_COUNT was read in round %0d", round));
      for (int i = 0; i < PIPELINES; i++) begin
        lowest = (expected[i] < lowest) ? expected[i] : lowest;
        highest = (expected[i] > highest) ? expected[i] : highest;
        if (expected[i] < BUFFER_CELLS)
          fail($sformatf("full queue: pipeline %0d took only %0d cells into queue %0d", i, expected[i], queue[i]));
        if (queue_count_exit[i][queue[i]] < 0)
          fail($sformatf("full queue: QUEUE_COUNT[%0d] of pipeline %0d was not read", queue[i], i));
        else if (queue_count_read[i][queue[i]] != expected[i])
          fail($sformatf("full queue: QUEUE_COUNT[%0d] of pipeline %0d read %0d, expected %0d", queue[i], i,
                         queue_count_read[i][queue[i]], expected[i]));
      end
      restart_core();
    end
    out_ready_base = '1;
    $display("INFO full queue: every queue number of every pipeline read at %0d to %0d cells", lowest, highest);
  endtask

  // Design review R15. LANES pipelines own every slot, so each reads in every cycle, and every read given up to
  // write a waiting link word costs a slot. The window checks still expect each window in its grant's order,
  // with at most one cell held over after a window with an unused slot while out_ready stays high.
  task automatic test_held_over();
    int weights [PRIORITIES];
    logic [PIPELINES-1:0] group;
    out_ready_base = '1;
    group = pipeline_bit(LANES) - 1'b1;
    alternate_queues(group, 100 * EPOCH);
    drain();

    // the same after the buffers were filled behind a stopped write port
    group = ~pipeline_bit(0);
    out_ready_base = '0;
    weights = '{1, 1, 1, 1, 1, 1, 1, 1};
    for (int i = 0; i < PIPELINES; i++)
      if (group[i])
        set_traffic(i, 100, weights);
    step(560);
    stop_traffic();
    out_ready_base = '1;
    alternate_queues(group, 100 * EPOCH);
    drain(6000);
    $display("INFO %0d granted slots unused and %0d cells held over into the next window with out_ready high",
             slots_lost_ready, held_over_ready);
    if (slots_lost_ready == 0)
      fail("no granted slot went unused with out_ready high");
  endtask

  // Read-ahead and drain cycles (plan, Decisions). A pipeline that owns every slot on two queues has no spare
  // read cycle, so the link words completed by its arrivals wait in the pending store and the spill word
  // while the other bank is read, and a completion blocked by a read takes its own queue's pending place.
  // Five pipelines at a time own every slot, each on a pair of neighbouring queues, and each round moves
  // the pairs on and rests another pipeline, until every pipeline has taken every queue number.
  task automatic test_pending_store();
    int pair [PIPELINES];
    int queue;
    int lost_before;
    out_ready_base = '1;
    lost_before = slots_lost_ready;
    foreach (pair[i])
      pair[i] = i;
    for (int round = 0; round < 20; round++) begin
      for (int n = 0; n < 250; n++) begin
        for (int i = 0; i < PIPELINES; i++)
          if (i != round % PIPELINES && explicit_cells[i].size() < 2) begin
            queue = (2 * pair[i] + n % 2) % QUEUES;
            send_cell(i, queue / 4, queue % 4);
          end
        step();
      end
      for (int i = 0; i < PIPELINES; i++)
        if (i != round % PIPELINES)
          pair[i]++;
    end
    drain(6000);
    $display("INFO pending store: %0d granted slots unused with out_ready high", slots_lost_ready - lost_before);
    if (slots_lost_ready == lost_before)
      fail("pending store: no read cycle was given up to write a waiting link word");
  endtask

  // Granted slots and cells sent over whole windows, with arrivals kept up on the given queues.
  task automatic measure_windows(logic [PIPELINES-1:0] pipelines, int queues [$], int windows, output int granted,
                                 output int sent);
    int first_window;
    int grant_epoch;
    int n;
    until_phase(SEND_OFFSET);
    first_window = epoch_of(cycle + 1);
    sent = 0;
    for (int i = 0; i < PIPELINES; i++)
      if (pipelines[i])
        sent -= cells_sent(i);
    granted = 0;
    n = 0;
    while (cycle + 1 < window_start(first_window + windows)) begin
      for (int i = 0; i < PIPELINES; i++)
        if (pipelines[i] && explicit_cells[i].size() < 2)
          send_cell(i, queues[(n + i) % queues.size()] / 4, queues[(n + i) % queues.size()] % 4);
      n++;
      step();
      // the grant of a window is known before its last slot
      if ((cycle - window_start(0)) % EPOCH == EPOCH - 1) begin
        grant_epoch = epoch_of(cycle) - 2;
        if (history_epoch[grant_epoch % 8] != grant_epoch)
          fail($sformatf("grant of the window ending in cycle %0d is unknown", cycle));
        for (int i = 0; i < PIPELINES; i++)
          if (pipelines[i])
            granted += history_total[grant_epoch % 8][i];
      end
    end
    for (int i = 0; i < PIPELINES; i++)
      if (pipelines[i])
        sent += cells_sent(i);
  endtask

  // One pipeline owns every slot while two, three and then four of its queues take every arrival, so no read
  // cycle is spare for the waiting link words. The share of granted slots left unused is measured over whole
  // windows with out_ready high throughout. Then every pipeline takes two queues, which leaves read cycles spare.
  task automatic test_slot_loss();
    int queues [$];
    int granted;
    int sent;
    real loss;
    real worst;
    real gbps;
    out_ready_base = '1;
    worst = 0.0;
    queues = '{8, 9};
    for (int width = 2; width <= 4; width++) begin
      if (width > 2)
        queues.push_back(8 + width - 1);
      // four windows to settle, then 24 measured
      measure_windows(pipeline_bit(1), queues, 4, granted, sent);
      measure_windows(pipeline_bit(1), queues, 24, granted, sent);
      loss = 100.0 * real'(granted - sent) / real'(granted);
      gbps = real'(sent) * 512.0 * 1.05 / real'(24 * EPOCH);
      $display("INFO pipeline 1 alone on %0d queues: %0d of %0d granted slots unused (%0.1f%%), %0.1f Gb/s", width,
               granted - sent, granted, loss, gbps);
      if (loss > worst)
        worst = loss;
      if (gbps < 400.0)
        fail($sformatf("pipeline 1 carried %0.1f Gb/s with %0d queues", gbps, width));
      drain();
    end
    $display("FIGURE slot_loss_pct %0.1f", worst);

    measure_windows('1, '{8, 9}, 4, granted, sent);
    measure_windows('1, '{8, 9}, 24, granted, sent);
    gbps = real'(sent) * 512.0 * 1.05 / real'(24 * EPOCH);
    $display("INFO every pipeline on two queues: %0d of %0d granted slots unused (%0.1f%%), %0.1f Gb/s", granted - sent,
             granted, 100.0 * real'(granted - sent) / real'(granted), gbps);
    if (gbps < 400.0 * PIPELINES)
      fail($sformatf("write port carried %0.1f Gb/s with every pipeline on two queues", gbps));
    drain();
  endtask

  // Rule M3 of the model check and its counterexample MC2. A cell whose granted slot is lost to out_ready low
  // counts as demand again at the next registration, and leaves in the window granted from it.
  task automatic test_lost_slot();
    int weights [PRIORITIES];
    int levels [5] = '{6, 3, 3, 1, 1};
    int held [PRIORITIES];
    int base;
    int epoch;
    int window;
    int count;
    int registration;
    int unsigned first_serial;
    logic [47:0] demand;
    logic [47:0] grant;
    out_ready_base = '1;
    probe_pipeline = 2;
    probe_queue = -1;

    // one cell of queue 9 accepted in cycle F, its slot in cycle F+48 lost
    restart_core(2, 9);
    base = first_ready;
    if (queue_occupancy[2][9] != 1)
      fail("the cell offered through the core reset was not accepted in cycle F");
    probe_out.delete();
    probe_queues.delete();
    probe_serials.delete();
    drop_ready(base + 47, pipeline_bit(2));
    while (cycle < base + 7 * EPOCH + 12)
      step();
    $display("INFO one cell with its slot F+48 lost left in %s", cycles_after(probe_out, base));
    if (probe_out.size() != 1 || probe_out[0] != base + 88)
      fail($sformatf("one cell with its slot F+48 lost left in %s, expected F+88", cycles_after(probe_out, base)));
    for (int k = 1; k <= 6; k++) begin
      expect_demand(k, 2, (k == 1 || k == 3) ? 48'(1) << 12 : 48'(0), "one cell with its slot F+48 lost");
      if (k <= 5)
        expect_grant(k, 2, (k == 1 || k == 3) ? 48'(1) << 10 : 48'(0), "one cell with its slot F+48 lost");
    end

    // five cells in one window, out_ready low in the cycles before its slots 1 to 3
    restart_core();
    until_phase(2);
    epoch = epoch_of(cycle + 1) + 1;
    window = epoch + 1;
    first_serial = next_serial;
    foreach (levels[n])
      send_cell(2, levels[n], n % 2);
    for (int j = 0; j < 3; j++)
      drop_ready(window_start(window) + j, pipeline_bit(2));
    probe_out.delete();
    probe_queues.delete();
    probe_serials.delete();
    registration = first_ready + EPOCH * (window + 1);
    while (cycle < registration)
      step();
    held = '{default: 0};
    foreach (levels[n])
      held[levels[n]]++;
    foreach (probe_queues[n])
      if (probe_serials[n] >= first_serial)
        held[probe_queues[n] / 4]--;
    while (cycle < first_ready + EPOCH * (epoch + 6) + 12)
      step();
    $display("INFO five cells with slots 1 to 3 of window %0d lost left in %s", window,
             cycles_after(probe_out, first_ready));
    demand = '0;
    grant = '0;
    foreach (levels[n]) begin
      demand[6 * levels[n] +: 6] += 1'b1;
      grant[5 * levels[n] +: 5] += 1'b1;
    end
    expect_demand(epoch, 2, demand, "five cells");
    expect_grant(epoch, 2, grant, "five cells");
    expect_demand(epoch + 1, 2, '0, "five cells, all granted and not sent");
    expect_grant(epoch + 1, 2, '0, "five cells, all granted and not sent");
    demand = '0;
    grant = '0;
    for (int p = 0; p < PRIORITIES; p++) begin
      demand[6 * p +: 6] = 6'(held[p]);
      grant[5 * p +: 5] = 5'(held[p]);
    end
    expect_demand(epoch + 2, 2, demand, "five cells, held after the lost slots");
    expect_grant(epoch + 2, 2, grant, "five cells, held after the lost slots");
    for (int k = epoch + 3; k <= epoch + 5; k++) begin
      expect_demand(k, 2, '0, "five cells, held cells granted");
      if (k <= epoch + 4)
        expect_grant(k, 2, '0, "five cells, held cells granted");
    end
    count = 0;
    foreach (probe_out[n])
      if (probe_serials[n] < first_serial)
        fail($sformatf("five cells: a cell accepted before them left in cycle F+%0d", probe_out[n] - first_ready));
      else if (probe_out[n] < window_start(window + 1)) begin
        if (probe_out[n] != window_start(window) && probe_out[n] != window_start(window) + 4)
          fail($sformatf("five cells: a cell left in slot %0d of window %0d, where only slots 0 and 4 can be used",
                         probe_out[n] - window_start(window), window));
      end else if (probe_out[n] < window_start(window + 2))
        fail($sformatf("five cells: a cell left in slot %0d of window %0d, which has no grant",
                       probe_out[n] - window_start(window + 1), window + 1));
      else if (probe_out[n] < window_start(window + 3))
        count++;
      else
        fail($sformatf("five cells: a held cell left in slot %0d of window %0d, after the window granted from the demand of epoch %0d",
                       probe_out[n] - window_start(window + 3), window + 3, epoch + 2));
    if (held.sum() != 3)
      fail($sformatf("five cells: %0d of them still held after window %0d, where slots 0 and 4 send two", held.sum(), window));
    if (count != held.sum())
      fail($sformatf("five cells: %0d held cells after the lost slots, %0d left in window %0d granted from the demand of epoch %0d",
                     held.sum(), count, window + 2, epoch + 2));

    // steady traffic with one cycle of out_ready low an epoch, then no traffic: every cell leaves
    restart_core();
    weights = '{1, 1, 1, 1, 1, 1, 1, 1};
    set_traffic(2, 40, weights);
    for (int n = 0; n < 16; n++) begin
      until_phase(SEND_OFFSET + (7 * n) % 12);
      drop_ready(cycle + 1, pipeline_bit(2));
      step();
    end
    stop_traffic();
    while (offer_valid[2])
      step();
    registration = epoch_of(cycle) + 2;
    while (cycle < window_start(registration + 2))
      step();
    if (tracker.outstanding(2) != 0)
      fail($sformatf("steady traffic with lost slots: %0d cells still held after window %0d, granted from the second demand after the last arrival",
                     tracker.outstanding(2), registration + 1));
    while (cycle < first_ready + EPOCH * (registration + 3) + 12)
      step();
    expect_demand(registration + 1, 2, '0, "steady traffic with lost slots, after the last cell");
    expect_demand(registration + 2, 2, '0, "steady traffic with lost slots, after the last cell");
    ring_read(2, 21);
    ring_wait();
  endtask

  // A priority with no readable cell at its turn is passed over (Interface, Epochs, demand and grants). Pipeline 3
  // loses the slot of its only cell of queue 20 (priority 5) in cycle F+48, and that cell waits in the egress
  // FIFO and counts as demand again in epoch 3. Cells of queues 29 and 8 (priorities 7 and 2) arrive after the
  // demand of epoch 2, so the grant of epoch 3 is one cell at priority 7, one at 5 and three at 2. In window 4
  // the held cell leaves first, and the grant at priority 5 finds queue 20 empty and is passed over.
  task automatic test_passed_over();
    int base;
    int passed_before;
    int expected [5] = '{5, 7, 2, 2, 2};
    out_ready_base = '1;
    probe_pipeline = 3;
    probe_queue = -1;
    restart_core(3, 20);
    base = first_ready;
    if (queue_occupancy[3][20] != 1)
      fail("passed over: the cell offered through the core reset was not accepted in cycle F");
    probe_out.delete();
    probe_queues.delete();
    probe_serials.delete();
    passed_before = windows_passed_over;
    drop_ready(base + 47, pipeline_bit(3));
    while (cycle < base + 44)
      step();
    send_cell(3, 7, 1);
    for (int n = 0; n < 3; n++)
      send_cell(3, 2, 0);
    while (cycle < base + 6 * EPOCH + 12)
      step();
    $display("INFO passed over: queues %p left in %s", probe_queues, cycles_after(probe_out, base));
    expect_demand(3, 3, 48'(1) << 42 | 48'(1) << 30 | 48'(3) << 12, "passed over");
    expect_grant(3, 3, 48'(1) << 35 | 48'(1) << 25 | 48'(3) << 10, "passed over");
    if (probe_out.size() != 5)
      fail($sformatf("passed over: %0d of 5 cells left", probe_out.size()));
    else
      foreach (expected[n])
        if (probe_queues[n] / 4 != expected[n] || probe_out[n] != base + 88 + n)
          fail($sformatf("passed over: priorities %p left in %s, expected %p in F+88 to F+92", probe_queues,
                         cycles_after(probe_out, base), expected));
    if (windows_passed_over == passed_before)
      fail("passed over: no window was seen to pass over a priority");
  endtask

  // A lost slot's cell counts as demand again even while the pipeline owns later slots (Interface, Epochs,
  // demand and grants, and rules M3 and M4 of the model check). Pipeline 4 takes cell A of queue 7 in cycle
  // F+2 and cell B of queue 17 in F+22, and A's slot in F+48 is lost to out_ready low in F+47. At F+60 the
  // pipeline holds both and owns one slot to come (F+68), so the demand of epoch 3 is A again. A leaves
  // first in F+68, in B's slot, and B, read for that slot, waits and leaves first in F+88, the slot that
  // epoch 3 granted to A's priority. B's priority has no grant left, so B is demanded again in epoch 4 and
  // the slot granted from it goes unused (rule M4).
  task automatic test_held_demand();
    int base;
    int weights [PRIORITIES];
    int unsigned serial_a;
    int unsigned serial_b;
    int checked_before;
    int binding_before;
    int short_before;
    int length;
    out_ready_base = '1;
    probe_pipeline = 4;
    probe_queue = -1;
    restart_core();
    base = first_ready;
    probe_out.delete();
    probe_queues.delete();
    probe_serials.delete();
    while (cycle < base + 1)
      step();
    serial_a = next_serial;
    send_cell(4, 1, 3);
    step();
    if (!accepted_at.exists(serial_a) || accepted_at[serial_a] != base + 2)
      fail("held demand: cell A was not accepted in cycle F+2");
    while (cycle < base + 21)
      step();
    serial_b = next_serial;
    send_cell(4, 4, 1);
    step();
    if (!accepted_at.exists(serial_b) || accepted_at[serial_b] != base + 22)
      fail("held demand: cell B was not accepted in cycle F+22");
    drop_ready(base + 47, pipeline_bit(4));
    while (cycle < base + 7 * EPOCH)
      step();
    $display("INFO held demand: queues %p left in %s", probe_queues, cycles_after(probe_out, base));
    if (tracker.outstanding() != 0)
      fail($sformatf("held demand: %0d cells still held in F+%0d", tracker.outstanding(), 7 * EPOCH));
    expect_demand(1, 4, 48'(1) << 6, "held demand, A");
    expect_grant(1, 4, 48'(1) << 5, "held demand, A");
    expect_demand(2, 4, 48'(1) << 24, "held demand, B");
    expect_grant(2, 4, 48'(1) << 20, "held demand, B");
    expect_demand(3, 4, 48'(1) << 6, "held demand, A after its slot F+48 was lost");
    expect_grant(3, 4, 48'(1) << 5, "held demand, A after its slot F+48 was lost");
    expect_demand(4, 4, 48'(1) << 24, "held demand, B after A took its slot");
    expect_grant(4, 4, 48'(1) << 20, "held demand, B after A took its slot");
    expect_demand(5, 4, '0, "held demand, after both left");
    if (probe_out.size() != 2 || probe_queues[0] != 7 || probe_out[0] != base + 68 || probe_queues[1] != 17
        || probe_out[1] != base + 88)
      fail($sformatf("held demand: queues %p left in %s, expected 7 in F+68 and 17 in F+88", probe_queues,
                     cycles_after(probe_out, base)));

    // random traffic on every pipeline, out_ready low in bursts of two to eight cycles
    checked_before = floor_checked;
    binding_before = floor_binding;
    short_before = floor_short;
    for (int i = 0; i < PIPELINES; i++) begin
      foreach (weights[p])
        weights[p] = $urandom_range(1, 4);
      set_traffic(i, $urandom_range(35, 60), weights);
    end
    for (int n = 0; n < 100 * EPOCH; n++) begin
      for (int i = 0; i < PIPELINES; i++)
        if ($urandom_range(99) < 2) begin
          length = $urandom_range(2, 8);
          for (int c = 1; c <= length; c++)
            drop_ready(cycle + c, pipeline_bit(i));
        end
      step();
    end
    drain();
    $display("INFO stall bursts: demand floor checked at %0d registrations, %0d with more cells held than owned slots to come, %0d short",
             floor_checked - checked_before, floor_binding - binding_before, floor_short - short_before);
    if (floor_checked - checked_before < 100 * PIPELINES)
      fail($sformatf("stall bursts: demand floor checked at only %0d registrations", floor_checked - checked_before));
    if (floor_binding - binding_before < 200)
      fail($sformatf("stall bursts: only %0d registrations held more cells than owned slots to come", floor_binding - binding_before));
  endtask

  // Rule M1 of the model check: PFC messages follow the pause state, not its changes. Queue 18 of pipeline 0
  // (priority 4, port 2) changes its state twice within a few cycles after a core reset. The first cell is
  // accepted in cycle F+32 and leaves in its slot in cycle F+68.
  task automatic pfc_short_case(string label, int xoff, int xon, int second, int expected [3], output int base);
    int changes [$];
    int needed [$];
    int occupied;
    restart_core();
    base = first_ready;
    ring_write(0, 4, xoff);
    ring_write(0, 8 + 4, xon);
    ring_write(0, 17, 64);
    clear_pfc_log();
    probe_pipeline = 0;
    probe_queue = 18;
    probe_out.delete();
    probe_queues.delete();
    probe_serials.delete();
    while (cycle < base + 10 * EPOCH) begin
      if (cycle == base + 31 || cycle == base + second - 1)
        send_cell(0, 4, 2);
      occupied = queue_occupancy[0][18];
      step();
      if (queue_occupancy[0][18] > occupied)
        changes.push_back(cycle - base);
      else if (queue_occupancy[0][18] < occupied)
        changes.push_back(base - cycle);
    end
    foreach (expected[n])
      needed.push_back(expected[n]);
    if (changes.size() < 3 || changes[0] != expected[0] || changes[1] != expected[1] || changes[2] != expected[2])
      fail($sformatf("%s: the occupancy of queue 18 changed in cycles%s after F (negative where it fell), the case needs%s",
                     label, number_list(changes), number_list(needed)));
  endtask

  function automatic string number_list(int values [$]);
    string text;
    text = "";
    foreach (values[n])
      text = $sformatf("%s %0d", text, values[n]);
    return text;
  endfunction

  function automatic string pfc_messages_after(int base);
    string text;
    string message;
    text = "none";
    foreach (pfc_log_cycle[n]) begin
      message = $sformatf("pipeline %0d queue %0d in F+%0d", pfc_log_pipeline[n], pfc_log_queue[n], pfc_log_cycle[n] - base);
      message = (pfc_log_quanta[n] == 0) ? {"XON for ", message} : {"XOFF for ", message};
      text = (n == 0) ? message : {text, ", ", message};
    end
    return text;
  endfunction

  task automatic test_pfc_state();
    int base;
    int turn;
    int xoff_at;
    int xon_at;
    int left;
    bit stray;
    out_ready_base = '1;

    // short pause: the queue pauses with a second cell in F+65 and is released as the first leaves in F+68
    pfc_short_case("short pause", 2, 1, 65, '{32, 65, -68}, base);
    $display("INFO short pause: %s", pfc_messages_after(base));
    if (pfc_log_cycle.size() != 0)
      fail($sformatf("short pause: the XOFF had not left when the queue was released, yet PFC sent %s", pfc_messages_after(base)));

    // short release: the queue is released as its cell leaves in F+68 and paused again by a cell in F+69
    pfc_short_case("short release", 1, 0, 69, '{32, -68, 69}, base);
    $display("INFO short release: %s; the second cell left in %s", pfc_messages_after(base), cycles_after(probe_out, base));
    left = (probe_out.size() >= 2) ? probe_out[1] : base + 10 * EPOCH;
    xoff_at = -1;
    xon_at = -1;
    stray = 1'b0;
    foreach (pfc_log_cycle[n]) begin
      if (pfc_log_pipeline[n] == 0 && pfc_log_queue[n] == 18 && pfc_log_quanta[n] != 0 && xoff_at < 0 && pfc_log_cycle[n] < base + 68)
        xoff_at = pfc_log_cycle[n];
      else if (pfc_log_pipeline[n] == 0 && pfc_log_queue[n] == 18 && pfc_log_quanta[n] == 0 && xon_at < 0 && pfc_log_cycle[n] >= left)
        xon_at = pfc_log_cycle[n];
      else
        stray = 1'b1;
    end
    if (xoff_at < 0)
      fail("short release: no XOFF left between the first pause in F+32 and the release in F+68");
    if (stray || xon_at < 0 || xon_at > left + 40)
      fail($sformatf("short release: PFC sent %s; the last message was an XOFF and the queue paused until its cell left in F+%0d, then one XON",
                     pfc_messages_after(base), left - base));

    // The short pause needs queue 18's turn in the rotation, seen from the XOFF above, outside F+65 to F+68.
    if (xoff_at >= 0) begin
      turn = (xoff_at - base) % 32;
      $display("INFO queue 18 takes its PFC turn in cycles F+%0d modulo 32", turn);
      if (turn >= 65 % 32 && turn <= 68 % 32)
        fail($sformatf("short pause: queue 18's PFC turn at F+%0d modulo 32 falls inside the pause, so the case does not apply", turn));
    end
  endtask

  // Round robin over ports within a priority, judged by check_port_order on every departure. Every pipeline
  // offers a cell in every cycle to two to four queues of its own, pipelines 1 to 5 at priorities 6 and 7, so
  // pipeline 0 owns every slot and reads in every cycle. It takes queues 3, 17 and 19, and its queue-3 cells
  // arrive in phases 2 to 6. Their link words then cost read cycles just as the window's last reads at
  // priority 4 fall due, and some of those reads miss the window.
  task automatic test_port_round_robin();
    int routes [6][4] = '{'{3, 17, 19, 0}, '{28, 29, 0, 0}, '{30, 31, 25, 26}, '{24, 27, 29, 0}, '{26, 27, 0, 0}, '{24, 25, 30, 31}};
    int widths [6] = '{3, 2, 4, 3, 2, 4};
    int checks_before;
    int turns_before;
    int queue;
    out_ready_base = '1;
    checks_before = port_checks;
    turns_before = turns_after_loss;
    for (int n = 0; n < 150 * EPOCH; n++) begin
      for (int i = 0; i < PIPELINES; i++)
        if (explicit_cells[i].size() == 0) begin
          if (i == 0 && phase_of(cycle + 1) >= 2 && phase_of(cycle + 1) <= 6)
            queue = 3;
          else
            queue = routes[i % 6][$urandom_range(widths[i % 6] - 1)];
          send_cell(i, queue / 4, queue % 4);
        end
      step();
    end
    drain(6000);
    $display("INFO port order judged on %0d departures, %0d of them the first of their priority after a window with a lost slot",
             port_checks - checks_before, turns_after_loss - turns_before);
    if (port_checks - checks_before < 5000)
      fail($sformatf("port order judged on only %0d departures", port_checks - checks_before));
    if (turns_after_loss - turns_before < 50)
      fail($sformatf("only %0d turns judged after a window with a lost slot", turns_after_loss - turns_before));
  endtask

  function automatic void split_names(string list, ref string names [$]);
    int from;
    from = 0;
    for (int n = 0; n <= list.len(); n++)
      if (n == list.len() || list[n] == "+") begin
        names.push_back(list.substr(from, n - 1));
        from = n + 1;
      end
  endfunction

  // MAIN
  initial begin
    string names [$];
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.952;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    watchdog_cycles = 16000;
    if (cell_scoreboard::PIPELINES != PIPELINES)
      fail($sformatf("scoreboard has %0d pipelines, arbiter model %0d", cell_scoreboard::PIPELINES, PIPELINES));
    tracker = new();
    model = new();
    shadow_reset();
    clear_core_state();
    foreach (ready_history[c])
      ready_history[c] = '0;
    foreach (traffic_rate[i]) begin
      traffic_rate[i] = 0;
      traffic_ports[i] = 4'hF;
      foreach (traffic_weight[i][p])
        traffic_weight[i][p] = 1;
    end

    fork
      core_clock();
      pt_clock();
      core_cycles();
      forwarded_core_clock();
      pt_cycles();
      forwarded_pt_clock();
      watchdog();
    join_none

    // both resets from time 0
    step(10);
    pt_reset_request_n = 1'b1;
    step(2);
    core_reset_request_n = 1'b1;
    wait_synced();
    step(2);

    // The sign-off bench takes at most twelve runs, so one run may chain tests joined by '+'.
    split_names(test_name, names);
    foreach (names[n])
      case (names[n])
        "workload": test_workload();
        "arbiter": test_arbiter();
        "buffer": test_buffer();
        "backpressure": test_backpressure();
        "pfc": test_pfc();
        "ecc": test_ecc();
        "ring": test_ring();
        "reset": test_reset();
        "held_over": test_held_over();
        "pending_store": test_pending_store();
        "slot_loss": test_slot_loss();
        "lost_slot": test_lost_slot();
        "passed_over": test_passed_over();
        "held_demand": test_held_demand();
        "pfc_state": test_pfc_state();
        "port_round_robin": test_port_round_robin();
        "full_queue": test_full_queue();
        default: fail($sformatf("unknown test %s", names[n]));
      endcase

    // closing checks on a quiet cluster
    drain();
    quiet_register_check();
    step(2 * EPOCH);
    foreach (paused[i, q])
      if (paused[i][q])
        fail($sformatf("pipeline %0d queue %0d still paused on an empty buffer", i, q));
    if (windows_exact == 0)
      fail("no window was compared with the reference model");
    if (pt_checked == 0)
      fail("pass-through never checked");

    $display("INFO test %s: %0d cycles, %0d cells in, %0d out, %0d windows exact and %0d loose, %0d LAST_GRANT reads, %0d PFC messages, at most %0d cells per cycle",
             test_name, cycle, cells_in, cells_out, windows_exact, windows_loose, grants_read, pfc_messages, max_out_per_cycle);
    $display("INFO port order checked on %0d sends, %0d windows passed over a priority with no readable cell", port_checks,
             windows_passed_over);
    $display("INFO %0d granted slots unused with out_ready high (at most %0d in a window), in_ready low with room in %0d cycles",
             slots_lost_ready, most_lost_ready, stalled_with_room);
    $display("INFO demand floor checked at %0d registrations, %0d with more cells held than owned slots to come; %0d short, by at most %0d cells and %0d registrations in a row",
             floor_checked, floor_binding, floor_short, floor_worst, floor_longest);
    if (floor_checked == 0)
      fail("demand floor never checked");
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH ERROR total %0d", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
