// Queue occupancy, pause state, pause timers and PFC messages.
module pipe_queue_manager (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_mode,

  input  logic            accept_valid,
  input  logic [4:0]      accept_queue,
  input  logic [31:0]     accept_hot,
  input  logic            send,
  input  logic [4:0]      send_queue,
  input  logic [31:0]     send_hot,

  input  logic [7:0][9:0] xoff_threshold,
  input  logic [7:0][9:0] xon_threshold,
  input  logic [15:0]     pause_quanta,
  input  logic [15:0]     pause_refresh,

  input  logic [4:0]      count_select,
  output logic [9:0]      count_value,
  output logic [7:0][9:0] held,

  output logic            pfc_valid,
  output logic [1:0]      pfc_port,
  output logic [7:0]      pfc_class,
  output logic [15:0]     pfc_quanta
);

  localparam int QUEUES = 32;

  logic [9:0]   occupancy [QUEUES];
  logic [31:0]  paused_q;
  logic [31:0]  xoff_sent_q;           // last message sent was an XOFF
  logic [10:0]  rounds [QUEUES];      // visits since the last XOFF
  logic [31:0]  rounds_clock;

  logic [9:0]   accept_current;
  logic [9:0]   send_current;
  logic         accept_paused;
  logic         send_paused;
  logic         same_queue;
  logic [9:0]   accept_occupancy;
  logic [9:0]   pause_level;
  logic [9:0]   send_occupancy;
  logic [10:0]  release_level;
  logic         pause_event;
  logic         release_event;

  logic [4:0]   visit_q;
  logic [31:0]  visit_hot;
  logic [31:0]  ahead_hot;             // queue visited in the next cycle
  logic         visit_paused;
  logic         visit_xoff_sent;
  logic [10:0]  ahead_rounds;
  logic [10:0]  rounds_next_q;         // timer of the visited queue plus one
  logic         rounds_due_q;
  logic [11:0]  refresh_rounds;
  logic         refresh_due;
  logic         send_xoff;
  logic         send_xon;
  logic [10:0]  rounds_d;

  // OCCUPANCY
  always_comb begin
    accept_current = '0;
    send_current = '0;
    accept_paused = 1'b0;
    send_paused = 1'b0;
    count_value = '0;
    for (int queue = 0; queue < QUEUES; queue++) begin
      accept_current = accept_current | (occupancy[queue] & {10{accept_hot[queue]}});
      send_current = send_current | (occupancy[queue] & {10{send_hot[queue]}});
      accept_paused = accept_paused | (paused_q[queue] & accept_hot[queue]);
      send_paused = send_paused | (paused_q[queue] & send_hot[queue]);
      count_value = count_value | (occupancy[queue] & {10{count_select == 5'(queue)}});
    end
  end

  // The cell that brings a queue to its threshold pauses it. A queue that
  // gains and loses a cell in one cycle keeps its occupancy and its state.
  assign same_queue = accept_valid & send & (accept_queue == send_queue);
  assign accept_occupancy = accept_current + 10'd1 - 10'(same_queue);
  assign send_occupancy = send_current - 10'd1;
  // both outcomes of a send to the same queue are compared before it is known
  assign pause_level = xoff_threshold[accept_queue[4:2]];
  assign pause_event = accept_valid & ~accept_paused
                     & (same_queue ? (accept_current >= pause_level) : ({1'b0, accept_current} + 11'd1 >= {1'b0, pause_level}));
  assign release_level = {1'b0, xon_threshold[send_queue[4:2]]} + 11'd1;
  assign release_event = send & send_paused & ~same_queue & ({1'b0, send_current} <= release_level);

  // MESSAGE SLOT
  // Each cycle belongs to one queue in turn, so a message waits at most 31
  // cycles. A paused queue repeats its XOFF every PAUSE_REFRESH cycles rounded
  // up to whole turns, which stays within that same wait.
  // A queue's timer changes only in its own turn, so the timer of the next
  // queue is read and compared a cycle ahead.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      visit_hot <= 32'd1;
    end else begin
      visit_hot <= ahead_hot;
    end
  end

  assign ahead_hot = {visit_hot[30:0], visit_hot[31]};

  always_comb begin
    visit_paused = 1'b0;
    visit_xoff_sent = 1'b0;
    ahead_rounds = '0;
    for (int queue = 0; queue < QUEUES; queue++) begin
      visit_paused = visit_paused | (paused_q[queue] & visit_hot[queue]);
      visit_xoff_sent = visit_xoff_sent | (xoff_sent_q[queue] & visit_hot[queue]);
      ahead_rounds = ahead_rounds | (rounds[queue] & {11{ahead_hot[queue]}});
    end
  end

  assign refresh_rounds = 12'((17'(pause_refresh) + 17'd31) >> 5);

  always_ff @(posedge clk) begin
    rounds_due_q <= ({1'b0, ahead_rounds} + 12'd1 >= refresh_rounds);
    rounds_next_q <= (ahead_rounds == 11'h7ff) ? ahead_rounds : ahead_rounds + 11'd1;
  end

  // A turn compares the pause state with the last message sent, so a pause
  // and release between two turns send nothing.
  assign refresh_due = visit_paused & rounds_due_q;
  assign send_xoff = (visit_paused & ~visit_xoff_sent) | refresh_due;
  assign send_xon = ~visit_paused & visit_xoff_sent;
  assign rounds_d = send_xoff ? 11'd0 : rounds_next_q;

  // PER-QUEUE STATE
  for (genvar queue = 0; queue < QUEUES; queue++) begin : g_queue
    logic        accept_here;
    logic        send_here;
    logic        pause_here;
    logic        release_here;
    logic        visit_here;
    logic [10:0] rounds_q;

    assign accept_here = accept_valid & accept_hot[queue];
    assign send_here = send & send_hot[queue];
    assign pause_here = pause_event & accept_hot[queue];
    assign release_here = release_event & send_hot[queue];
    assign visit_here = visit_hot[queue];

    // pause timer, counted in turns of the message slot
    clock_gate u_timer_gate (
      .clk(clk),
      .enable(visit_here & (paused_q[queue] | send_xoff)),
      .test_mode(test_mode),
      .gated_clk(rounds_clock[queue])
    );

    always_ff @(posedge rounds_clock[queue]) begin
      rounds_q <= rounds_d;
    end

    assign rounds[queue] = rounds_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        occupancy[queue] <= 10'd0;
        paused_q[queue] <= 1'b0;
        xoff_sent_q[queue] <= 1'b0;
      end else begin
        if (accept_here) begin
          occupancy[queue] <= accept_occupancy;
        end else if (send_here) begin
          occupancy[queue] <= send_occupancy;
        end
        paused_q[queue] <= (paused_q[queue] | pause_here) & ~release_here;
        if (visit_here & (send_xoff | send_xon)) begin
          xoff_sent_q[queue] <= send_xoff;
        end
      end
    end
  end

  // PRIORITY TOTALS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
    end else begin
      for (int level = 0; level < 8; level++) begin
        held[level] <= held[level] + 10'(accept_valid && accept_queue[4:2] == 3'(level)) - 10'(send && send_queue[4:2] == 3'(level));
      end
    end
  end

  // MESSAGE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      visit_q <= 5'd0;
      pfc_valid <= 1'b0;
      pfc_port <= 2'd0;
      pfc_class <= 8'd0;
      pfc_quanta <= 16'd0;
    end else begin
      visit_q <= visit_q + 5'd1;
      pfc_valid <= send_xoff | send_xon;
      if (send_xoff | send_xon) begin
        pfc_port <= visit_q[1:0];
        pfc_class <= 8'd1 << visit_q[4:2];
        pfc_quanta <= send_xoff ? pause_quanta : 16'd0;
      end
    end
  end

endmodule
