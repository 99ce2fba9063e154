package arbiter_model;

  localparam int PIPELINES = 6;
  localparam int PRIORITIES = 8;
  localparam int LANES = (PIPELINES == 8) ? 6 : 5;
  localparam int EPOCH_CYCLES = 20;
  localparam int SLOTS = EPOCH_CYCLES * LANES;
  localparam int CAPACITY = 20;                  // cells per pipeline per epoch
  localparam int AGE_MAX = 63;

  class arbiter_reference;

    // STATE
    int age [PIPELINES][PRIORITIES];
    int pointer [PRIORITIES];

    // RESULT OF THE LATEST EPOCH
    int grant [PIPELINES][PRIORITIES];
    int forced [PIPELINES][PRIORITIES];
    int total [PIPELINES];
    int start [PIPELINES];
    int fill_priority;                           // first priority that did not fit, -1 if none
    int fill_level;
    int leftovers;
    int forced_fitting;                          // forced cells whose priority fitted anyway
    int forced_filled;                           // forced cells on the water-filled priority
    int forced_count;

    function new();
      reset();
    endfunction

    function void reset();
      foreach (age[i, p])
        age[i][p] = 0;
      foreach (pointer[p])
        pointer[p] = 0;
    endfunction

    function void arbitrate(input int demand [PIPELINES][PRIORITIES], input int limit [PRIORITIES]);
      int remaining;
      int capacity [PIPELINES];
      int residual [PIPELINES][PRIORITIES];
      int eligible [PIPELINES];
      int share [PIPELINES];
      int sum;
      int level;
      int spare;
      int candidate;

      remaining = SLOTS;
      fill_priority = -1;
      fill_level = 0;
      leftovers = 0;
      forced_fitting = 0;
      forced_filled = 0;
      forced_count = 0;

      // aging pass
      for (int i = 0; i < PIPELINES; i++) begin
        capacity[i] = CAPACITY;
        for (int p = 0; p < PRIORITIES; p++) begin
          forced[i][p] = (limit[p] != 0 && age[i][p] >= limit[p] && demand[i][p] > 0) ? 1 : 0;
          residual[i][p] = demand[i][p] - forced[i][p];
          capacity[i] -= forced[i][p];
          remaining -= forced[i][p];
          forced_count += forced[i][p];
        end
      end

      // strict priority, water fill of the first priority that does not fit
      for (int p = 0; p < PRIORITIES; p++) begin
        sum = 0;
        for (int i = 0; i < PIPELINES; i++) begin
          eligible[i] = (residual[i][p] < capacity[i]) ? residual[i][p] : capacity[i];
          sum += eligible[i];
        end

        if (sum <= remaining) begin
          for (int i = 0; i < PIPELINES; i++)
            share[i] = eligible[i];
        end else begin
          level = 0;
          for (int candidate_level = 0; candidate_level <= CAPACITY; candidate_level++) begin
            int filled;
            filled = 0;
            for (int i = 0; i < PIPELINES; i++)
              filled += (eligible[i] < candidate_level) ? eligible[i] : candidate_level;
            if (filled <= remaining)
              level = candidate_level;
          end

          spare = remaining;
          for (int i = 0; i < PIPELINES; i++) begin
            share[i] = (eligible[i] < level) ? eligible[i] : level;
            spare -= share[i];
          end

          if (fill_priority < 0) begin
            fill_priority = p;
            fill_level = level;
            leftovers = spare;
          end

          for (int n = 1; n <= PIPELINES && spare > 0; n++) begin
            candidate = (pointer[p] + n) % PIPELINES;
            if (eligible[candidate] > level) begin
              share[candidate]++;
              spare--;
              if (spare == 0)
                pointer[p] = candidate;
            end
          end
          if (spare != 0)
            $display("MODEL ERROR leftover slots not placed at priority %0d", p);
        end

        for (int i = 0; i < PIPELINES; i++) begin
          grant[i][p] = share[i];
          capacity[i] -= share[i];
          remaining -= share[i];
        end
      end

      // totals, forced cells on a priority that fitted
      for (int i = 0; i < PIPELINES; i++) begin
        total[i] = 0;
        for (int p = 0; p < PRIORITIES; p++) begin
          if (forced[i][p] != 0 && (fill_priority < 0 || p < fill_priority))
            forced_fitting++;
          if (forced[i][p] != 0 && p == fill_priority)
            forced_filled++;
          grant[i][p] += forced[i][p];
          total[i] += grant[i][p];
        end
      end

      // wrap-around schedule
      sum = 0;
      for (int i = 0; i < PIPELINES; i++) begin
        start[i] = sum % EPOCH_CYCLES;
        sum += total[i];
      end

      // age update
      for (int i = 0; i < PIPELINES; i++)
        for (int p = 0; p < PRIORITIES; p++)
          if (grant[i][p] > 0 || demand[i][p] == 0)
            age[i][p] = 0;
          else if (age[i][p] < AGE_MAX)
            age[i][p]++;
    endfunction

    function bit owns(int pipeline, int slot);
      int offset;
      offset = (slot - start[pipeline] + EPOCH_CYCLES) % EPOCH_CYCLES;
      return offset < total[pipeline];
    endfunction

    // Send order in the window: one cell of every granted priority, lowest first, then the rest by priority.
    function void send_order(int pipeline, ref int order [$]);
      order.delete();
      for (int p = PRIORITIES - 1; p >= 0; p--)
        if (grant[pipeline][p] > 0)
          order.push_back(p);
      for (int p = 0; p < PRIORITIES; p++)
        for (int n = 1; n < grant[pipeline][p]; n++)
          order.push_back(p);
    endfunction

    function logic [47:0] grant_word(int pipeline);
      logic [47:0] word;
      word = '0;
      for (int p = 0; p < PRIORITIES; p++)
        word[5*p +: 5] = grant[pipeline][p][4:0];
      word[44:40] = start[pipeline][4:0];
      return word;
    endfunction

  endclass

endpackage
