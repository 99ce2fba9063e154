// Buffer manager: free lists, linked queues, link and data macros, read pipeline.
module pipe_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // enqueue
  input  logic         stage_valid,
  input  logic [31:0]  stage_hot,
  input  logic [511:0] stage_data,
  input  logic [45:0]  stage_word,    // check bits and descriptor
  output logic         stage_taken,

  // dequeue
  input  logic         request_valid,
  input  logic [4:0]   request_queue,
  input  logic [31:0]  request_hot,
  input  logic [1:0]   request_side,  // live, window tag
  input  logic         go,
  output logic         issue,
  output logic [31:0]  available,     // queue holds a cell next cycle even if the request is issued

  input  logic         window_end,
  input  logic         ending_tag,

  // read pipeline output
  output logic         read_valid,
  output logic [511:0] read_data,
  output logic [25:0]  read_word,     // descriptor
  output logic [19:0]  read_syndrome,
  output logic [4:0]   read_queue,
  output logic [1:0]   read_side,
  input  logic         read_taken,

  output logic [9:0]   free_cells
);

  localparam int QUEUES = 32;

  // QUEUE TABLES
  logic [8:0]   head [QUEUES];
  logic [8:0]   tail [QUEUES];
  logic [9:0]   count [QUEUES];
  logic [45:0]  tail_word [QUEUES];
  logic [31:0]  pending_valid;
  logic [8:0]   pending_addr [QUEUES];
  logic [8:0]   pending_next [QUEUES];
  logic [45:0]  pending_word [QUEUES];
  logic [31:0]  head_clock;
  logic [31:0]  tail_clock;

  // FREE LISTS
  logic [1:0]        allocate;
  logic [1:0]        release_valid;
  logic [1:0][7:0]   next_free;
  logic [1:0]        next_valid;
  logic [1:0]        next_valid_d;
  logic              prefer_one_d;
  logic              write_bank_q;
  logic [1:0][8:0]   free_count;

  // MACRO PINS
  logic [1:0]             data_ce;
  logic [1:0]             data_we;
  logic [1:0][7:0]        data_addr;
  logic [1:0][511:0]      data_rdata;
  logic [1:0]             link_ce;
  logic [1:0]             link_we;
  logic [1:0][7:0]        link_addr;
  logic [1:0][7:0]        write_addr;
  logic [1:0][63:0]       link_wdata;
  logic [1:0][63:0]       link_rdata;

  // ENQUEUE
  logic         write_bank;
  logic         enqueue;
  logic [8:0]   new_addr;
  logic [9:0]   enqueue_count;
  logic [8:0]   enqueue_tail;
  logic [45:0]  enqueue_tail_word;
  logic         enqueue_conflict;
  logic         enqueue_pending;
  logic         enqueue_has_cells;
  logic [31:0]  conflict;
  logic [31:0]  has_cells;
  logic [31:0]  single;
  logic [31:0]  drain_wanted;
  logic         steal;
  logic         same_queue;
  logic         leaving_only;
  logic         becomes_head;
  logic         completes;
  logic         completion_bank;
  logic [63:0]  completion_word;
  logic [9:0]   count_after_enqueue;
  logic [9:0]   count_after_dequeue;

  // DEQUEUE
  logic         chase_valid_q;
  logic [4:0]   chase_queue_q;
  logic         chase_hit;
  logic [54:0]  link_read;           // link word of the cell in S1
  logic [8:0]   link_next;
  logic [8:0]   dequeue_addr;
  logic [8:0]   request_head;
  logic [9:0]   dequeue_count;
  logic         only_cell;
  logic         several_cells;
  logic [1:0]   read_link;
  logic         request_pending_valid;
  logic [8:0]   request_pending_addr;
  logic [8:0]   request_pending_next;
  logic [45:0]  request_pending_word;
  logic [45:0]  request_tail_word;
  logic         pending_hit;

  // DRAIN
  logic         predicted_bank;
  logic         target_bank;
  logic [31:0]  waiting_low;         // queues with a word waiting for bank 0
  logic [31:0]  waiting_high;        // queues with a word waiting for bank 1
  logic [31:0]  lowest_low;
  logic [31:0]  lowest_high;
  logic [31:0]  lowest_low_q;
  logic [31:0]  lowest_high_q;
  logic [31:0]  filled_q;            // queues whose pending word was written last cycle
  logic [1:0][7:0] candidate_index;
  logic [1:0][7:0] candidate_index_q;  // cell index of each bank's candidate
  logic [1:0]   candidate_live;
  logic         candidate_bank;
  logic [31:0]  candidate_hot;
  logic [8:0]   stage_pending_addr;
  logic         drain_needed;
  logic [31:0]  drain_hot;
  logic         drain_valid;
  logic [8:0]   drain_addr;
  logic [8:0]   drain_next;
  logic [45:0]  drain_word;
  logic [63:0]  drain_link_word;
  logic [1:0]   direct_want;
  logic [1:0]   drain_want;
  logic [1:0]   direct_write;
  logic [1:0]   drain_write;
  logic         fill;
  logic         drained;
  logic         enqueue_drained;
  logic         completion_blocked;

  // SPILL
  logic         spill_valid_q;
  logic [8:0]   spill_addr_q;
  logic [8:0]   spill_next_q;
  logic [45:0]  spill_word_q;
  logic         spill_clock;
  logic         spill_hit;
  logic         spill_fill;
  logic         spill_drained;
  logic [63:0]  spill_link_word;
  logic [1:0]   spill_want;
  logic [1:0]   spill_write;

  // READ PIPELINE
  logic         issue_clock;
  logic         s1_valid_q;
  logic [8:0]   s1_addr_q;
  logic [1:0]   s1_side_q;
  logic         s1_bypass_q;
  logic [4:0]   s1_queue_q;
  logic [8:0]   bypass_next_q;
  logic [45:0]  bypass_word_q;
  logic [45:0]  s1_word;
  logic         s2_clock;
  logic         s2_valid_q;
  logic         s2_bank_q;
  logic [45:0]  s2_word_q;
  logic [4:0]   s2_queue_q;
  logic [1:0]   s2_side_q;
  logic         s3_clock;
  logic         s3_load;
  logic         s3_valid_q;
  logic [511:0] s3_data_q;
  logic [511:0] capture_data;
  logic [19:0]  capture_check;
  logic [19:0]  s3_syndrome_q;
  logic [25:0]  s3_word_q;
  logic [4:0]   s3_queue_q;
  logic [1:0]   s3_side_q;

  // lowest set bit in two levels of eight groups of four
  function automatic logic [31:0] lowest_one(input logic [31:0] bits);
    logic [7:0]  group_any;
    logic [7:0]  group_before;
    logic [31:0] lowest;
    for (int group = 0; group < 8; group++) begin
      group_any[group] = |bits[4 * group +: 4];
    end
    group_before[0] = 1'b0;
    for (int group = 1; group < 8; group++) begin
      group_before[group] = group_before[group - 1] | group_any[group - 1];
    end
    for (int index = 0; index < 32; index++) begin
      lowest[index] = bits[index] & ~group_before[index / 4];
      for (int below = 4 * (index / 4); below < index; below++) begin
        lowest[index] = lowest[index] & ~bits[below];
      end
    end
    return lowest;
  endfunction

  function automatic logic [1:0] aged_side(input logic [1:0] side, input logic ending, input logic tag);
    return {side[1] & ~(ending & (side[0] == tag)), side[0]};
  endfunction

  // ENQUEUE SIDE
  // A write goes to the bank that this cycle's data read leaves idle. With no
  // read it takes the emptier bank. A cell whose bank is full waits here.
  // The choice is registered beside the read address, which keeps the high
  // fanout of the bank bit off the enqueue.
  always_ff @(posedge clk) begin
    if (issue) begin
      write_bank_q <= ~dequeue_addr[8];
    end else if (next_valid_d[prefer_one_d]) begin
      write_bank_q <= prefer_one_d;
    end else begin
      write_bank_q <= ~prefer_one_d;
    end
  end

  assign write_bank = write_bank_q;

  assign enqueue = stage_valid & next_valid[write_bank];
  assign stage_taken = enqueue;
  assign new_addr = {write_bank, next_free[write_bank]};

  // TABLE LOOKUPS
  // Every lookup is an AND-OR over a one-hot queue select, which maps to
  // about a third of the cells of a binary mux tree.
  // Flags per queue are formed before the lookup, so that a decision reads
  // one bit through the select rather than comparing a looked-up value.
  always_comb begin
    logic spill_in_tail_bank;
    for (int queue = 0; queue < QUEUES; queue++) begin
      conflict[queue] = pending_valid[queue] & (pending_addr[queue][8] == tail[queue][8]);
      spill_in_tail_bank = spill_valid_q & (spill_addr_q[8] == tail[queue][8]);
      drain_wanted[queue] = has_cells[queue] & pending_valid[queue] & (~conflict[queue] | spill_in_tail_bank);
    end
  end

  always_comb begin
    enqueue_count = '0;
    enqueue_tail = '0;
    enqueue_tail_word = '0;
    enqueue_conflict = 1'b0;
    enqueue_pending = 1'b0;
    enqueue_has_cells = 1'b0;
    drain_needed = 1'b0;
    for (int queue = 0; queue < QUEUES; queue++) begin
      enqueue_count = enqueue_count | (count[queue] & {10{stage_hot[queue]}});
      enqueue_tail = enqueue_tail | (tail[queue] & {9{stage_hot[queue]}});
      enqueue_tail_word = enqueue_tail_word | (tail_word[queue] & {46{stage_hot[queue]}});
      enqueue_conflict = enqueue_conflict | (conflict[queue] & stage_hot[queue]);
      enqueue_pending = enqueue_pending | (pending_valid[queue] & stage_hot[queue]);
      enqueue_has_cells = enqueue_has_cells | (has_cells[queue] & stage_hot[queue]);
      drain_needed = drain_needed | (drain_wanted[queue] & stage_hot[queue] & stage_valid);
    end
  end

  always_comb begin
    request_head = '0;
    dequeue_count = '0;
    only_cell = 1'b0;
    several_cells = 1'b0;
    request_pending_valid = 1'b0;
    request_pending_addr = '0;
    request_pending_next = '0;
    request_pending_word = '0;
    request_tail_word = '0;
    for (int queue = 0; queue < QUEUES; queue++) begin
      request_head = request_head | (head[queue] & {9{request_hot[queue]}});
      dequeue_count = dequeue_count | (count[queue] & {10{request_hot[queue]}});
      only_cell = only_cell | (single[queue] & request_hot[queue]);
      several_cells = several_cells | (has_cells[queue] & ~single[queue] & request_hot[queue]);
      request_pending_valid = request_pending_valid | (pending_valid[queue] & request_hot[queue]);
      request_pending_addr = request_pending_addr | (pending_addr[queue] & {9{request_hot[queue]}});
      request_pending_next = request_pending_next | (pending_next[queue] & {9{request_hot[queue]}});
      request_pending_word = request_pending_word | (pending_word[queue] & {46{request_hot[queue]}});
      request_tail_word = request_tail_word | (tail_word[queue] & {46{request_hot[queue]}});
    end
  end

  // A completed word that finds its bank read and its queue's pending word
  // taken goes to the one shared spill word. When the spill is taken as well,
  // in the same bank, the dequeue gives way and the pending word is written.
  // The bank of a chased address is known too late, so a chase always gives
  // way in that case.
  assign steal = enqueue & enqueue_has_cells & enqueue_conflict & spill_valid_q & (spill_addr_q[8] == enqueue_tail[8])
               & request_valid & go & ~only_cell & (chase_hit | (request_head[8] == enqueue_tail[8]));

  // DEQUEUE SIDE
  assign chase_hit = chase_valid_q & (chase_queue_q == request_queue);
  assign link_read = s1_addr_q[8] ? link_rdata[1][54:0] : link_rdata[0][54:0];
  assign link_next = s1_bypass_q ? bypass_next_q : link_read[8:0];
  assign dequeue_addr = chase_hit ? link_next : request_head;
  assign issue = request_valid & go & ~steal;
  // the word of a queue's only cell is the tail register, so its macro is left free
  assign read_link[0] = issue & ~only_cell & ~dequeue_addr[8];
  assign read_link[1] = issue & ~only_cell & dequeue_addr[8];
  assign pending_hit = issue & request_pending_valid & (request_pending_addr == dequeue_addr);
  assign spill_hit = issue & ~only_cell & spill_valid_q & (spill_addr_q == dequeue_addr);

  // A queue whose only cell leaves as a new cell arrives takes the new cell as
  // head and tail, and the leaving cell's completed word is dropped.
  assign same_queue = |(request_hot & stage_hot);
  assign leaving_only = issue & same_queue & only_cell;
  assign becomes_head = enqueue & (~enqueue_has_cells | leaving_only);
  assign completes = enqueue & enqueue_has_cells & ~leaving_only;
  assign completion_bank = enqueue_tail[8];
  assign completion_word = {9'd0, enqueue_tail_word, new_addr};
  assign count_after_enqueue = enqueue_count + 10'd1 - 10'(issue & same_queue);
  assign count_after_dequeue = dequeue_count - 10'd1;

  // DRAIN CHOICE
  // A pending word can only go out through the bank left free by both the
  // dequeue and this cycle's completed word. The lowest waiting queue of each
  // bank is chosen a cycle ahead, and an entry that has left since is skipped
  // for one cycle. The enqueue queue's own word goes first when a blocked
  // completion will need its place.
  always_comb begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      waiting_low[queue] = pending_valid[queue] & ~pending_addr[queue][8];
      waiting_high[queue] = pending_valid[queue] & pending_addr[queue][8];
    end
  end

  assign lowest_low = lowest_one(waiting_low);
  assign lowest_high = lowest_one(waiting_high);

  always_comb begin
    candidate_index = '0;
    for (int queue = 0; queue < QUEUES; queue++) begin
      candidate_index[0] = candidate_index[0] | (pending_addr[queue][7:0] & {8{lowest_low[queue]}});
      candidate_index[1] = candidate_index[1] | (pending_addr[queue][7:0] & {8{lowest_high[queue]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lowest_low_q <= '0;
      lowest_high_q <= '0;
      filled_q <= '0;
    end else begin
      lowest_low_q <= lowest_low;
      lowest_high_q <= lowest_high;
      filled_q <= stage_hot & {32{fill}};
    end
  end

  always_ff @(posedge clk) begin
    candidate_index_q <= candidate_index;
  end

  // A candidate refilled since it was chosen carries an old copy, so it waits.
  assign candidate_live[0] = |(lowest_low_q & pending_valid & ~filled_q);
  assign candidate_live[1] = |(lowest_high_q & pending_valid & ~filled_q);
  assign predicted_bank = chase_hit ? s1_addr_q[8] : request_head[8];
  assign target_bank = (stage_valid & enqueue_has_cells) ? ~enqueue_tail[8] : ~predicted_bank;
  assign candidate_bank = candidate_live[target_bank] ? target_bank : ~target_bank;
  assign candidate_hot = candidate_bank ? lowest_high_q & ~filled_q : lowest_low_q & ~filled_q;
  assign drain_hot = drain_needed ? stage_hot : candidate_hot;

  // Only the address is needed early. The word is looked up behind the choice.
  always_comb begin
    stage_pending_addr = '0;
    drain_next = '0;
    drain_word = '0;
    for (int queue = 0; queue < QUEUES; queue++) begin
      stage_pending_addr = stage_pending_addr | (pending_addr[queue] & {9{stage_hot[queue]}});
      drain_next = drain_next | (pending_next[queue] & {9{drain_hot[queue]}});
      drain_word = drain_word | (pending_word[queue] & {46{drain_hot[queue]}});
    end
  end

  always_comb begin
    if (drain_needed) begin
      drain_valid = enqueue_pending;
      drain_addr = stage_pending_addr;
    end else begin
      drain_valid = candidate_live[candidate_bank];
      drain_addr = {candidate_bank, candidate_index_q[candidate_bank]};
    end
  end

  assign drain_link_word = {9'd0, drain_word, drain_next};

  assign spill_link_word = {9'd0, spill_word_q, spill_next_q};

  // LINK PORTS
  // Each link macro does one access a cycle. In order: the dequeue read, a
  // forced drain, the word completed in this cycle, the spill word, and last
  // a pending word.
  // The write address and data are chosen from the wishes alone, so only the
  // final select waits for the dequeue read.
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      direct_want[bank] = completes & (completion_bank == 1'(bank));
      spill_want[bank] = spill_valid_q & (spill_addr_q[8] == 1'(bank));
      drain_want[bank] = drain_valid & (drain_addr[8] == 1'(bank));
      direct_write[bank] = direct_want[bank] & ~read_link[bank] & ~(steal & drain_want[bank]);
      spill_write[bank] = spill_want[bank] & ~read_link[bank] & ~(steal & drain_want[bank]) & ~direct_want[bank];
      drain_write[bank] = drain_want[bank] & ~read_link[bank] & (steal | (~direct_want[bank] & ~spill_want[bank]));
      link_ce[bank] = read_link[bank] | direct_write[bank] | spill_write[bank] | drain_write[bank];
      link_we[bank] = direct_write[bank] | spill_write[bank] | drain_write[bank];
      if (steal & drain_want[bank]) begin
        write_addr[bank] = drain_addr[7:0];
        link_wdata[bank] = drain_link_word;
      end else if (direct_want[bank]) begin
        write_addr[bank] = enqueue_tail[7:0];
        link_wdata[bank] = completion_word;
      end else if (spill_want[bank]) begin
        write_addr[bank] = spill_addr_q[7:0];
        link_wdata[bank] = spill_link_word;
      end else begin
        write_addr[bank] = drain_addr[7:0];
        link_wdata[bank] = drain_link_word;
      end
      link_addr[bank] = read_link[bank] ? dequeue_addr[7:0] : write_addr[bank];
    end
  end

  // A blocked completion takes its queue's pending word when that is free or
  // written in this cycle, and the spill word otherwise.
  assign drained = |drain_write;
  assign spill_drained = |spill_write;
  assign enqueue_drained = drained & drain_needed;
  assign completion_blocked = completes & ~direct_write[completion_bank];
  assign fill = completion_blocked & (~enqueue_pending | enqueue_drained);
  assign spill_fill = completion_blocked & ~fill;

  // SPILL WORD
  clock_gate u_spill_gate (
    .clk(clk),
    .enable(spill_fill),
    .test_mode(test_mode),
    .gated_clk(spill_clock)
  );

  always_ff @(posedge spill_clock) begin
    spill_addr_q <= enqueue_tail;
    spill_next_q <= new_addr;
    spill_word_q <= enqueue_tail_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spill_valid_q <= 1'b0;
    end else begin
      spill_valid_q <= spill_fill | (spill_valid_q & ~spill_drained & ~spill_hit);
    end
  end

  // Assertions are armed once a reset has been seen. The reset flops start at random in a
  // gate-level simulation, and until the reset has acted the state is undefined (run record
  // R11). Only assertions read this flag, so synthesis drops it.
  logic reset_seen = 1'b0;
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // PER-QUEUE STATE
  for (genvar queue = 0; queue < QUEUES; queue++) begin : g_queue
    logic        enqueue_here;
    logic        dequeue_here;
    logic        new_head_here;
    logic        head_load;
    logic        fill_here;
    logic        drained_here;
    logic        cleared_here;
    logic [8:0]  head_q;
    logic [8:0]  tail_q;
    logic [45:0] tail_word_q;
    logic [8:0]  pending_addr_q;
    logic [8:0]  pending_next_q;
    logic [45:0] pending_word_q;

    assign enqueue_here = enqueue & stage_hot[queue];
    assign dequeue_here = issue & request_hot[queue];
    assign new_head_here = becomes_head & stage_hot[queue];
    assign head_load = new_head_here | (chase_valid_q & (chase_queue_q == 5'(queue)));
    assign fill_here = fill & stage_hot[queue];
    assign drained_here = drained & drain_hot[queue];
    assign cleared_here = pending_hit & request_hot[queue];

    clock_gate u_head_gate (
      .clk(clk),
      .enable(head_load),
      .test_mode(test_mode),
      .gated_clk(head_clock[queue])
    );

    clock_gate u_tail_gate (
      .clk(clk),
      .enable(enqueue_here),
      .test_mode(test_mode),
      .gated_clk(tail_clock[queue])
    );

    always_ff @(posedge head_clock[queue]) begin
      head_q <= new_head_here ? new_addr : link_next;
    end

    always_ff @(posedge tail_clock[queue]) begin
      tail_q <= new_addr;
      tail_word_q <= stage_word;
    end

    // The pending word shares the tail's gated clock, which opens on every enqueue of the
    // queue, and loads on a fill, which only an enqueue makes (a_fill_in_enqueue). The
    // fill decision comes late in the cycle: as a clock-gate enable it lost the depth of
    // the tree under the gate (design review R17).
    always_ff @(posedge tail_clock[queue]) begin
      if (fill_here) begin
        pending_addr_q <= enqueue_tail;
        pending_next_q <= new_addr;
        pending_word_q <= enqueue_tail_word;
      end
    end

    assign head[queue] = head_q;
    assign tail[queue] = tail_q;
    assign tail_word[queue] = tail_word_q;
    assign pending_addr[queue] = pending_addr_q;
    assign pending_next[queue] = pending_next_q;
    assign pending_word[queue] = pending_word_q;

    // Occupancy flags are kept in flops beside the count, so that no lookup
    // starts with a compare.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count[queue] <= 10'd0;
        has_cells[queue] <= 1'b0;
        single[queue] <= 1'b0;
        pending_valid[queue] <= 1'b0;
      end else begin
        if (enqueue_here) begin
          count[queue] <= count_after_enqueue;
          has_cells[queue] <= 1'b1;
          single[queue] <= (issue & same_queue) ? single[queue] : ~has_cells[queue];
        end else if (dequeue_here) begin
          count[queue] <= count_after_dequeue;
          has_cells[queue] <= ~single[queue];
          single[queue] <= (count[queue] == 10'd2);
        end
        pending_valid[queue] <= fill_here | (pending_valid[queue] & ~drained_here & ~cleared_here);
      end
    end

    // as it will be if the present request is issued; a cell enqueued in this
    // cycle is seen one cycle later, which keeps the enqueue out of the choice
    assign available[queue] = has_cells[queue] & ~(single[queue] & request_valid & request_hot[queue]);

    a_fill_in_enqueue: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      !fill_here || enqueue_here);
    a_pending_kept: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      !fill_here || !pending_valid[queue] || drained_here);
    a_pending_once: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      !(drained_here && cleared_here));
    a_pending_live: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      !pending_valid[queue] || (has_cells[queue] && !single[queue]));
  end

  // CHASE AND BYPASS
  // The next head comes back from the link macro, or from the bypass register
  // when the word was still waiting or belonged to the tail.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chase_valid_q <= 1'b0;
      s1_valid_q <= 1'b0;
      s1_side_q <= 2'd0;
    end else begin
      chase_valid_q <= issue & several_cells;
      s1_valid_q <= issue;
      s1_side_q <= aged_side(request_side, window_end, ending_tag);
    end
  end

  always_ff @(posedge clk) begin
    chase_queue_q <= request_queue;
  end

  clock_gate u_issue_gate (
    .clk(clk),
    .enable(issue),
    .test_mode(test_mode),
    .gated_clk(issue_clock)
  );

  always_ff @(posedge issue_clock) begin
    s1_addr_q <= dequeue_addr;
    s1_queue_q <= request_queue;
    s1_bypass_q <= only_cell | pending_hit | spill_hit;
    bypass_next_q <= pending_hit ? request_pending_next : spill_next_q;
    if (only_cell) begin
      bypass_word_q <= request_tail_word;
    end else if (pending_hit) begin
      bypass_word_q <= request_pending_word;
    end else begin
      bypass_word_q <= spill_word_q;
    end
  end

  // FREE LISTS
  // A cell is freed once its data read has been issued, so the earliest write
  // to the same address comes two cycles after that read.
  assign allocate[0] = enqueue & ~write_bank;
  assign allocate[1] = enqueue & write_bank;
  assign release_valid[0] = s1_valid_q & ~s1_addr_q[8];
  assign release_valid[1] = s1_valid_q & s1_addr_q[8];

  pipe_free_list u_free_list_bank0 (
    .clk(clk),
    .rst_n(rst_n),
    .allocate(allocate[0]),
    .release_valid(release_valid[0]),
    .release_index(s1_addr_q[7:0]),
    .next_free(next_free[0]),
    .next_valid(next_valid[0]),
    .next_valid_d(next_valid_d[0]),
    .free_count(free_count[0])
  );

  pipe_free_list u_free_list_bank1 (
    .clk(clk),
    .rst_n(rst_n),
    .allocate(allocate[1]),
    .release_valid(release_valid[1]),
    .release_index(s1_addr_q[7:0]),
    .next_free(next_free[1]),
    .next_valid(next_valid[1]),
    .next_valid_d(next_valid_d[1]),
    .free_count(free_count[1])
  );

  assign prefer_one_d = free_count[1] > free_count[0];

  assign free_cells = {1'b0, free_count[0]} + {1'b0, free_count[1]};

  // DATA PORTS
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      data_ce[bank] = release_valid[bank] | allocate[bank];
      data_we[bank] = allocate[bank];
      data_addr[bank] = release_valid[bank] ? s1_addr_q[7:0] : next_free[bank];
    end
  end

  // MACROS
  sram_256x64 u_link_bank0 (
    .clk(clk),
    .ce(link_ce[0]),
    .we(link_we[0]),
    .addr(link_addr[0]),
    .wdata(link_wdata[0]),
    .rdata(link_rdata[0])
  );

  sram_256x64 u_link_bank1 (
    .clk(clk),
    .ce(link_ce[1]),
    .we(link_we[1]),
    .addr(link_addr[1]),
    .wdata(link_wdata[1]),
    .rdata(link_rdata[1])
  );

  sram_256x128 u_data_bank0_slice0 (
    .clk(clk),
    .ce(data_ce[0]),
    .we(data_we[0]),
    .addr(data_addr[0]),
    .wdata(stage_data[127:0]),
    .rdata(data_rdata[0][127:0])
  );

  sram_256x128 u_data_bank0_slice1 (
    .clk(clk),
    .ce(data_ce[0]),
    .we(data_we[0]),
    .addr(data_addr[0]),
    .wdata(stage_data[255:128]),
    .rdata(data_rdata[0][255:128])
  );

  sram_256x128 u_data_bank0_slice2 (
    .clk(clk),
    .ce(data_ce[0]),
    .we(data_we[0]),
    .addr(data_addr[0]),
    .wdata(stage_data[383:256]),
    .rdata(data_rdata[0][383:256])
  );

  sram_256x128 u_data_bank0_slice3 (
    .clk(clk),
    .ce(data_ce[0]),
    .we(data_we[0]),
    .addr(data_addr[0]),
    .wdata(stage_data[511:384]),
    .rdata(data_rdata[0][511:384])
  );

  sram_256x128 u_data_bank1_slice0 (
    .clk(clk),
    .ce(data_ce[1]),
    .we(data_we[1]),
    .addr(data_addr[1]),
    .wdata(stage_data[127:0]),
    .rdata(data_rdata[1][127:0])
  );

  sram_256x128 u_data_bank1_slice1 (
    .clk(clk),
    .ce(data_ce[1]),
    .we(data_we[1]),
    .addr(data_addr[1]),
    .wdata(stage_data[255:128]),
    .rdata(data_rdata[1][255:128])
  );

  sram_256x128 u_data_bank1_slice2 (
    .clk(clk),
    .ce(data_ce[1]),
    .we(data_we[1]),
    .addr(data_addr[1]),
    .wdata(stage_data[383:256]),
    .rdata(data_rdata[1][383:256])
  );

  sram_256x128 u_data_bank1_slice3 (
    .clk(clk),
    .ce(data_ce[1]),
    .we(data_we[1]),
    .addr(data_addr[1]),
    .wdata(stage_data[511:384]),
    .rdata(data_rdata[1][511:384])
  );

  // LINK WORD CAPTURE
  assign s1_word = s1_bypass_q ? bypass_word_q : link_read[54:9];

  clock_gate u_s2_gate (
    .clk(clk),
    .enable(s1_valid_q),
    .test_mode(test_mode),
    .gated_clk(s2_clock)
  );

  always_ff @(posedge s2_clock) begin
    s2_word_q <= s1_word;
    s2_queue_q <= s1_queue_q;
    s2_bank_q <= s1_addr_q[8];
  end

  // DATA CAPTURE
  // The bank select sits ahead of the capture flops. A held cell stays while
  // the egress FIFO is full, which only happens with no read behind it.
  assign s3_load = s2_valid_q;

  clock_gate u_s3_gate (
    .clk(clk),
    .enable(s3_load),
    .test_mode(test_mode),
    .gated_clk(s3_clock)
  );

  assign capture_data = data_rdata[s2_bank_q];

  // The syndrome is formed ahead of the capture flops, where the read leaves
  // time, so the checker behind them only decodes it.
  pipe_secded_encode u_capture_low (
    .data(capture_data[255:0]),
    .check(capture_check[9:0])
  );

  pipe_secded_encode u_capture_high (
    .data(capture_data[511:256]),
    .check(capture_check[19:10])
  );

  always_ff @(posedge s3_clock) begin
    s3_data_q <= capture_data;
    s3_syndrome_q <= capture_check ^ s2_word_q[45:26];
    s3_word_q <= s2_word_q[25:0];
    s3_queue_q <= s2_queue_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid_q <= 1'b0;
      s2_side_q <= 2'd0;
      s3_valid_q <= 1'b0;
      s3_side_q <= 2'd0;
    end else begin
      s2_valid_q <= s1_valid_q;
      s2_side_q <= aged_side(s1_side_q, window_end, ending_tag);
      s3_valid_q <= s2_valid_q | (s3_valid_q & ~read_taken);
      s3_side_q <= aged_side(s2_valid_q ? s2_side_q : s3_side_q, window_end, ending_tag);
    end
  end

  assign read_valid = s3_valid_q;
  assign read_data = s3_data_q;
  assign read_word = s3_word_q;
  assign read_syndrome = s3_syndrome_q;
  assign read_queue = s3_queue_q;
  assign read_side = s3_side_q;

  // CHECKS
  a_issue_has_cell: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !issue || dequeue_count != 10'd0);
  a_bypass_order: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(issue && only_cell) || !request_pending_valid);
  a_data_banks_apart: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(allocate[0] && release_valid[0]) && !(allocate[1] && release_valid[1]));
  a_link_one_access: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(read_link[0] && link_we[0]) && !(read_link[1] && link_we[1])
    && !(direct_write[0] && spill_write[0]) && !(direct_write[0] && drain_write[0]) && !(spill_write[0] && drain_write[0])
    && !(direct_write[1] && spill_write[1]) && !(direct_write[1] && drain_write[1]) && !(spill_write[1] && drain_write[1]));
  a_spill_room: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !spill_fill || !spill_valid_q || spill_drained || spill_hit);
  a_one_bypass: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(pending_hit && spill_hit) && !(spill_drained && spill_hit));
  a_steal_drains: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !steal || (drained && drain_hot == stage_hot));
  a_capture_free: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !s2_valid_q || !s3_valid_q || read_taken);

endmodule
