// Epoch phase, demand, grant windows and the choice of the next dequeue.
module pipe_scheduler (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            arb_epoch,
  input  logic [47:0]     arb_grant,
  output logic [47:0]     arb_demand,

  input  logic [7:0][9:0] held,          // cells accepted and not sent, per priority
  input  logic [31:0]     available,
  input  logic            issue,
  input  logic            send,
  input  logic [2:0]      send_priority,
  input  logic [1:0]      send_side,

  output logic            request_valid,
  output logic [4:0]      request_queue,
  output logic [31:0]     request_hot,
  output logic [1:0]      request_side,
  output logic            go,
  output logic            slot_owned,
  output logic            slot_owned_next,
  output logic            window_end,
  output logic            ending_tag
);

  localparam int HORIZON = 5;              // read lead over the send slot
  localparam logic [4:0] SEND_OFFSET = 5'd8;

  // PHASE
  logic [4:0]             phase_q;
  logic [4:0]             phase_d;
  logic                   demand_load;
  logic                   grant_load;
  logic                   total_load;
  logic                   switch_window;
  logic                   later_entry;

  // WINDOWS
  // The running window is the current one, and a loaded grant waits as the next.
  logic                   current_tag_q;
  logic [4:0]             current_start_q;
  logic [4:0]             current_total_q;
  logic [4:0]             next_start_q;
  logic [4:0]             next_total_q;
  logic [7:0][4:0]        read_current_q;  // grants not yet read
  logic [7:0][4:0]        read_next_q;
  logic [7:0][4:0]        sent_current_q;  // grants not yet sent or lost
  logic [7:0][4:0]        sent_next_q;
  logic [7:0]             unsent_first_current_q; // first cell of the priority not yet sent
  logic [7:0]             unsent_first_next_q;
  logic [7:0][2:0]        inflight_current_q; // cells read and not yet sent
  logic [7:0][2:0]        inflight_next_q;
  logic [7:0][2:0]        carried_q;       // cells of ended windows still in the read path
  logic [7:0]             first_current_q; // one cell of each granted priority first
  logic [7:0]             first_next_q;
  logic [7:0][4:0]        read_current_d;
  logic [7:0][4:0]        read_next_d;
  logic [7:0][4:0]        sent_current_d;
  logic [7:0][4:0]        sent_next_d;
  logic [7:0]             unsent_first_current_d;
  logic [7:0]             unsent_first_next_d;
  logic [7:0][2:0]        inflight_current_d;
  logic [7:0][2:0]        inflight_next_d;
  logic [7:0][2:0]        carried_d;
  logic                   own_send;
  logic                   grant_lost;
  logic [7:0]             later_left;      // grants left behind the first cell
  logic [7:0]             first_left;
  logic [2:0]             lost_level;
  logic [7:0]             first_current_d;
  logic [7:0]             first_next_d;
  logic [7:0]             first_current_after;
  logic [7:0]             first_next_after;
  logic [7:0][4:0]        read_current_after;
  logic [7:0][4:0]        read_next_after;
  logic [7:0]             grant_nonzero;
  logic [7:0]             sum_total;

  // HORIZON
  logic [HORIZON:0]       owned_q;         // slot ownership of this and the next cycles
  logic [HORIZON:2]       later_q;         // slot belongs to the next window
  logic [HORIZON:0]       owned_d;
  logic [HORIZON:1]       later_d;
  logic [4:0]             slot_ahead;
  logic                   ahead_uses_next;
  logic [4:0]             ahead_start;
  logic [4:0]             ahead_total;
  logic [4:0]             ahead_offset;
  logic                   ahead_owned_q;
  logic signed [3:0]      room_q;          // owned slots in the horizon minus cells read and not sent
  logic signed [3:0]      room_base;
  logic [2:0]             owned_current_next;
  logic [2:0]             owned_later_next;

  // DEQUEUE CHOICE
  logic [2:0]             outstanding_q;   // cells read and not yet sent
  logic [2:0]             outstanding_d;
  logic [2:0]             outstanding_expected;
  logic                   request_window_q;
  logic [2:0]             issue_priority;
  logic [7:0][1:0]        last_port_q;
  logic [7:0][1:0]        last_port_d;
  logic [7:0][1:0]        last_port_assumed;
  logic [7:0]             taken;
  logic [7:0]             taken_current;
  logic [7:0]             taken_next;
  logic [7:0][4:0]        read_current_assumed;
  logic [7:0][4:0]        read_next_assumed;
  logic [7:0]             first_current_assumed;
  logic [7:0]             first_next_assumed;
  logic [2:0]             outstanding_assumed;
  logic                   hold;
  logic                   request_dropped; // a request for the ending window, never issued
  logic                   request_kept;
  logic [31:0]            choice_available;
  logic [7:0]             priority_available;
  logic [7:0]             eligible_current;
  logic [7:0]             eligible_next;
  logic [2:0]             choice_current;
  logic [2:0]             choice_next;
  logic                   current_covered;
  logic                   current_reachable;
  logic                   next_started_q;  // a read for the next window has been issued
  logic                   current_closed;
  logic                   use_current;
  logic                   use_next;
  logic [7:0][1:0]        port_choice;
  logic [4:0]             queue_current;
  logic [4:0]             queue_next;
  logic [31:0]            hot_current;
  logic [31:0]            hot_next;
  logic [7:0][5:0]        granted_unsent;
  logic [7:0][5:0]        demand_d;

  function automatic logic [2:0] ones_of(input logic [HORIZON:1] bits);
    logic [2:0] total;
    total = 3'd0;
    for (int position = 1; position <= HORIZON; position++) begin
      total = total + 3'(bits[position]);
    end
    return total;
  endfunction

  // The first pass serves one cell of each granted priority, the lowest
  // priority first. Strict order from priority 0 follows.
  function automatic logic [2:0] pick(input logic [7:0] eligible, input logic [7:0] first);
    logic [7:0] first_eligible;
    logic [2:0] chosen;
    first_eligible = eligible & first;
    chosen = 3'd0;
    if (|first_eligible) begin
      for (int level = 0; level < 8; level++) begin
        if (first_eligible[level]) begin
          chosen = 3'(level);
        end
      end
    end else begin
      for (int level = 7; level >= 0; level--) begin
        if (eligible[level]) begin
          chosen = 3'(level);
        end
      end
    end
    return chosen;
  endfunction

  // The last grant in the send order is the one that a lost slot takes.
  function automatic logic [2:0] last_grant(input logic [7:0] later, input logic [7:0] first);
    logic [2:0] chosen;
    chosen = 3'd0;
    if (|later) begin
      for (int level = 0; level < 8; level++) begin
        if (later[level]) begin
          chosen = 3'(level);
        end
      end
    end else begin
      for (int level = 7; level >= 0; level--) begin
        if (first[level]) begin
          chosen = 3'(level);
        end
      end
    end
    return chosen;
  endfunction

  // round robin over the four ports, starting after the last one served
  function automatic logic [1:0] next_port(input logic [3:0] ports, input logic [1:0] last);
    logic [1:0] port;
    port = last;
    for (int step = 4; step >= 1; step--) begin
      if (ports[2'(last + 2'(step))]) begin
        port = 2'(last + 2'(step));
      end
    end
    return port;
  endfunction

  // PHASE COUNTER
  // Reset leaves phase 19, so the first cycle out of reset is phase 0, the
  // cycle in which arb_epoch rises and in_ready first goes high.
  // Phase decodes are registered from the next phase, to keep them off the
  // dequeue choice.
  always_comb begin
    if (arb_epoch) begin
      phase_d = 5'd1;
    end else if (phase_q == 5'd19) begin
      phase_d = 5'd0;
    end else begin
      phase_d = phase_q + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q <= 5'd19;
      demand_load <= 1'b0;
      grant_load <= 1'b0;
      total_load <= 1'b0;
      switch_window <= 1'b0;
      later_entry <= 1'b0;
    end else begin
      phase_q <= phase_d;
      demand_load <= (phase_d == 5'd0);
      grant_load <= (phase_d == 5'd17);
      total_load <= (phase_d == 5'd18);
      switch_window <= (phase_d == SEND_OFFSET - 5'd1);
      later_entry <= (phase_d >= 5'd2) & (phase_d <= 5'd6);
    end
  end

  assign window_end = switch_window;
  assign ending_tag = current_tag_q;

  // DEMAND
  // The cells held minus the grants not yet sent, per priority. A cell whose
  // grant a lost slot has taken (BUDGETS), read for this window or carried
  // from an ended one, is held and no longer granted, so it counts as demand.
  always_comb begin
    for (int level = 0; level < 8; level++) begin
      granted_unsent[level] = {1'b0, sent_current_q[level]} + {1'b0, sent_next_q[level]};
      if (held[level] <= 10'(granted_unsent[level])) begin
        demand_d[level] = 6'd0;
      end else if (held[level] - 10'(granted_unsent[level]) > 10'd63) begin
        demand_d[level] = 6'd63;
      end else begin
        demand_d[level] = 6'(held[level] - 10'(granted_unsent[level]));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arb_demand <= 48'd0;
    end else if (demand_load) begin
      arb_demand <= demand_d;
    end
  end

  // BUDGETS
  // An owned slot that passes without a cell of its own window's grant (lost,
  // or taken by a cell that missed an earlier window) takes the last grant of
  // the window's send order, so that the cell left out counts as demand again
  // at once.
  assign issue_priority = request_queue[4:2];
  assign own_send = send & send_side[1] & (send_side[0] == current_tag_q) & (sent_current_q[send_priority] != 5'd0);
  assign grant_lost = slot_owned & ~own_send;

  always_comb begin
    for (int level = 0; level < 8; level++) begin
      later_left[level] = (sent_current_q[level] > 5'(unsent_first_current_q[level]));
      first_left[level] = unsent_first_current_q[level] & (sent_current_q[level] != 5'd0);
    end
  end

  assign lost_level = last_grant(later_left, first_left);

  always_comb begin
    for (int level = 0; level < 8; level++) begin
      grant_nonzero[level] = (arb_grant[5 * level +: 5] != 5'd0);
      read_current_d[level] = read_current_q[level];
      read_next_d[level] = read_next_q[level];
      first_current_d[level] = first_current_q[level];
      first_next_d[level] = first_next_q[level];
      sent_current_d[level] = sent_current_q[level];
      sent_next_d[level] = sent_next_q[level];
      unsent_first_current_d[level] = unsent_first_current_q[level];
      unsent_first_next_d[level] = unsent_first_next_q[level];
      inflight_current_d[level] = inflight_current_q[level];
      inflight_next_d[level] = inflight_next_q[level];
      carried_d[level] = carried_q[level];
      if (issue && issue_priority == 3'(level)) begin
        if (request_window_q) begin
          read_next_d[level] = read_next_q[level] - 5'd1;
          first_next_d[level] = 1'b0;
          inflight_next_d[level] = inflight_next_q[level] + 3'd1;
        end else begin
          read_current_d[level] = read_current_q[level] - 5'd1;
          first_current_d[level] = 1'b0;
          inflight_current_d[level] = inflight_current_q[level] + 3'd1;
        end
      end
      if (send && send_priority == 3'(level)) begin
        if (!send_side[1]) begin
          carried_d[level] = carried_q[level] - 3'd1;
        end else if (send_side[0] == current_tag_q) begin
          inflight_current_d[level] = inflight_current_d[level] - 3'd1;
        end else begin
          inflight_next_d[level] = inflight_next_d[level] - 3'd1;
        end
      end
      if (own_send && send_priority == 3'(level)) begin
        sent_current_d[level] = sent_current_q[level] - 5'd1;
        unsent_first_current_d[level] = 1'b0;
      end
      if (grant_lost && lost_level == 3'(level) && sent_current_q[level] != 5'd0) begin
        sent_current_d[level] = sent_current_q[level] - 5'd1;
        unsent_first_current_d[level] = unsent_first_current_q[level] & (|later_left);
      end
      if (send && send_side[1] && send_side[0] != current_tag_q && send_priority == 3'(level) && sent_next_q[level] != 5'd0) begin
        sent_next_d[level] = sent_next_q[level] - 5'd1;
        unsent_first_next_d[level] = 1'b0;
      end
    end
  end

  always_comb begin
    sum_total = 8'd0;
    for (int level = 0; level < 8; level++) begin
      sum_total = sum_total + 8'(sent_next_q[level]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_tag_q <= 1'b0;
      current_start_q <= 5'd0;
      current_total_q <= 5'd0;
      next_start_q <= 5'd0;
      next_total_q <= 5'd0;
      read_current_q <= '0;
      read_next_q <= '0;
      sent_current_q <= '0;
      sent_next_q <= '0;
      first_current_q <= '0;
      first_next_q <= '0;
      unsent_first_current_q <= '0;
      unsent_first_next_q <= '0;
      inflight_current_q <= '0;
      inflight_next_q <= '0;
      carried_q <= '0;
    end else begin
      for (int level = 0; level < 8; level++) begin
        carried_q[level] <= carried_d[level] + (switch_window ? inflight_current_d[level] : 3'd0);
      end
      inflight_current_q <= switch_window ? inflight_next_d : inflight_current_d;
      inflight_next_q <= switch_window ? '0 : inflight_next_d;
      if (switch_window) begin
        current_tag_q <= ~current_tag_q;
        current_start_q <= next_start_q;
        current_total_q <= next_total_q;
        read_current_q <= read_next_d;
        read_next_q <= '0;
        sent_current_q <= sent_next_d;
        sent_next_q <= '0;
        unsent_first_current_q <= unsent_first_next_d;
        unsent_first_next_q <= '0;
        first_current_q <= first_next_d;
        first_next_q <= '0;
        next_total_q <= 5'd0;
      end else if (grant_load) begin
        next_start_q <= arb_grant[44:40];
        read_current_q <= read_current_d;
        read_next_q <= arb_grant[39:0];
        sent_current_q <= sent_current_d;
        sent_next_q <= arb_grant[39:0];
        unsent_first_current_q <= unsent_first_current_d;
        unsent_first_next_q <= grant_nonzero;
        first_current_q <= first_current_d;
        first_next_q <= grant_nonzero;
      end else begin
        read_current_q <= read_current_d;
        read_next_q <= read_next_d;
        sent_current_q <= sent_current_d;
        sent_next_q <= sent_next_d;
        unsent_first_current_q <= unsent_first_current_d;
        unsent_first_next_q <= unsent_first_next_d;
        first_current_q <= first_current_d;
        first_next_q <= first_next_d;
        if (total_load) begin
          next_total_q <= (sum_total > 8'd20) ? 5'd20 : 5'(sum_total);
        end
      end
    end
  end

  // SLOT HORIZON
  // Entry k tells whether the cycle k ahead is one of this pipeline's slots.
  // Slot j of a window is output cycle phase j + SEND_OFFSET.
  // The slot that enters the horizon next cycle is looked up one cycle
  // early. Up to phase 7 the current window is still the old one, so slots 0
  // to 6 come from the loaded grant.
  assign slot_ahead = (phase_q >= 5'd1) ? phase_q - 5'd1 : phase_q + 5'd19;
  assign ahead_uses_next = (phase_q >= 5'd1) & (phase_q <= 5'd7);
  assign ahead_start = ahead_uses_next ? next_start_q : current_start_q;
  assign ahead_total = ahead_uses_next ? next_total_q : current_total_q;
  assign ahead_offset = (slot_ahead >= ahead_start) ? slot_ahead - ahead_start : slot_ahead + 5'd20 - ahead_start;

  always_comb begin
    owned_d = {ahead_owned_q, owned_q[HORIZON:1]};
    later_d = {later_entry, later_q[HORIZON:2] & ~{(HORIZON - 1){switch_window}}};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahead_owned_q <= 1'b0;
      owned_q <= '0;
      later_q <= '0;
    end else begin
      ahead_owned_q <= ahead_offset < ahead_total;
      owned_q <= owned_d;
      later_q <= later_d[HORIZON:2];
    end
  end

  assign slot_owned = owned_q[0];
  assign slot_owned_next = owned_d[0];

  // READ PACING
  // Cells read and not sent may cover the owned slots of the next HORIZON
  // cycles and no more, which also bounds the egress FIFO.
  // The margin is kept in a register, so the read pace is a sign test.
  assign go = ((room_q > 4'sd0) | ((room_q == 4'sd0) & send)) & ~request_dropped;
  assign outstanding_d = outstanding_q + 3'(issue) - 3'(send);
  assign room_base = $signed({1'b0, ones_of(owned_d[HORIZON:1])}) - $signed({1'b0, outstanding_q}) + $signed({3'd0, send});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding_q <= 3'd0;
      room_q <= 4'sd0;
    end else begin
      outstanding_q <= outstanding_d;
      room_q <= room_base - $signed({3'd0, issue});
    end
  end

  // NEXT REQUEST
  // The next choice is made as if the present request were issued, and
  // assumes that a cell waiting for an owned slot is sent. A request held back
  // by the read pace or by a steal is presented again unchanged. A request for
  // the window that ends is dropped in the switch cycle, where it may not
  // issue, so the choice of that cycle does not count it as served. A read
  // for the next window waits until every slot left in the current one is
  // covered, so a window never sends a cell of the next one.
  // A read for the current window is chosen only while one of its slots is
  // at least four cycles ahead of the issue (the read latency to a send), and
  // none once a read for the next window has been made. Otherwise the cell
  // would land in the next window, ahead of that window's own cells. The
  // current window's unread grants are then lost slots.
  assign request_dropped = request_valid & ~request_window_q & switch_window;
  assign request_kept = request_valid & ~request_dropped;
  assign choice_available = available | (request_hot & {32{request_dropped}});

  always_comb begin
    for (int level = 0; level < 8; level++) begin
      taken[level] = request_kept && issue_priority == 3'(level);
      last_port_d[level] = (issue && issue_priority == 3'(level)) ? request_queue[1:0] : last_port_q[level];
      last_port_assumed[level] = taken[level] ? request_queue[1:0] : last_port_q[level];
      taken_current[level] = taken[level] & ~request_window_q;
      taken_next[level] = taken[level] & request_window_q;
      read_current_assumed[level] = read_current_q[level] - 5'(taken_current[level]);
      read_next_assumed[level] = read_next_q[level] - 5'(taken_next[level]);
      first_current_assumed[level] = first_current_q[level] & ~taken_current[level];
      first_next_assumed[level] = first_next_q[level] & ~taken_next[level];
      priority_available[level] = |choice_available[4 * level +: 4];
      if (switch_window) begin
        read_current_after[level] = read_next_assumed[level];
        first_current_after[level] = first_next_assumed[level];
        read_next_after[level] = 5'd0;
        first_next_after[level] = 1'b0;
      end else begin
        read_current_after[level] = read_current_assumed[level];
        first_current_after[level] = first_current_assumed[level];
        read_next_after[level] = read_next_assumed[level];
        first_next_after[level] = first_next_assumed[level];
      end
      eligible_current[level] = (read_current_after[level] != 5'd0) & priority_available[level];
      eligible_next[level] = (read_next_after[level] != 5'd0) & priority_available[level];
      port_choice[level] = next_port(choice_available[4 * level +: 4], last_port_assumed[level]);
    end
  end

  assign choice_current = pick(eligible_current, first_current_after);
  assign choice_next = pick(eligible_next, first_next_after);
  assign owned_current_next = ones_of(owned_d[HORIZON:1] & ~later_d[HORIZON:1]);
  assign owned_later_next = ones_of(owned_d[HORIZON:1] & later_d[HORIZON:1]);
  assign outstanding_assumed = outstanding_q + 3'(request_kept) - 3'(send);
  assign outstanding_expected = outstanding_assumed - 3'(owned_d[0] & (outstanding_assumed != 3'd0));
  assign current_covered = (outstanding_expected >= owned_current_next);
  assign current_reachable = (owned_d[4] & ~later_d[4]) | (owned_d[5] & ~later_d[5]);
  assign current_closed = current_covered | ~current_reachable
                        | (~switch_window & (next_started_q | (request_valid & request_window_q)));
  assign use_current = (|eligible_current) & ~current_closed;
  assign use_next = current_closed & (|eligible_next) & (owned_later_next != 3'd0);
  assign hold = request_kept & ~issue;

  // Both candidates are decoded before the window choice, which comes late.
  assign queue_current = {choice_current, port_choice[choice_current]};
  assign queue_next = {choice_next, port_choice[choice_next]};
  assign hot_current = 32'd1 << queue_current;
  assign hot_next = 32'd1 << queue_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_window_q <= 1'b0;
      next_started_q <= 1'b0;
      last_port_q <= '0;
    end else begin
      request_valid <= hold | use_current | use_next;
      request_window_q <= hold ? (request_window_q & ~switch_window) : ~use_current;
      next_started_q <= ~switch_window & (next_started_q | (issue & request_window_q));
      last_port_q <= last_port_d;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      request_queue <= use_current ? queue_current : queue_next;
      request_hot <= use_current ? hot_current : hot_next;
    end
  end

  assign request_side = {1'b1, request_window_q ? ~current_tag_q : current_tag_q};

  // CHECKS
  // Assertions are armed once a reset has been seen. The reset flops start at random in a
  // gate-level simulation, and until the reset has acted the state is undefined (run record
  // R11). Only assertions read this flag, so synthesis drops it. One cycle of reset can be
  // the random start of the partition's own reset flop while the top's arbiter is still
  // unreset, so the flag waits for two cycles in a row, which the top's reset flop must have
  // driven (run record R13).
  logic reset_seen = 1'b0;
  logic reset_before = 1'b0;
  always @(posedge clk) begin
    reset_before <= !rst_n;
    if (!rst_n && reset_before) begin
      reset_seen <= 1'b1;
    end
  end
  a_epoch_aligned: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !arb_epoch || phase_q == 5'd0);
  a_outstanding_bound: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) outstanding_q <= 3'(HORIZON));
  a_budget_left: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !issue || ((request_window_q ? read_next_q[issue_priority] : read_current_q[issue_priority]) != 5'd0));
  // The counts of cells read and not yet sent, by window, are read only here, so
  // synthesis drops them.
  a_carried_known: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(send && !send_side[1]) || carried_q[send_priority] != 3'd0);
  a_inflight_known: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(send && send_side[1]) || (send_side[0] == current_tag_q ? inflight_current_q[send_priority] : inflight_next_q[send_priority]) != 3'd0);
  a_grant_fits: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !total_load || sum_total <= 8'd20);

endmodule
