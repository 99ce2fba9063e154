package cell_scoreboard;

  localparam int PIPELINES = 6;
  localparam int QUEUES = 32;
  localparam int CELL_BITS = 544;

  // Arrays of queues get a power-of-two row count. Verilator 5.046 applies push_back and pop_front on a
  // range-checked element to an empty copy and writes that back, which wipes the queue at 6 rows.
  localparam int PIPELINE_ROWS = 1 << $clog2(PIPELINES);

  // Cell content is a function of its serial number, so any corrupted bit shows at egress.
  function automatic logic [31:0] scramble(logic [31:0] value);
    logic [31:0] x;
    x = value * 32'h9E3779B1;
    x = x ^ (x >> 15);
    x = x * 32'h85EBCA77;
    x = x ^ (x >> 13);
    return x;
  endfunction

  function automatic logic [CELL_BITS-1:0] cell_word(int unsigned serial, int pipeline, int queue);
    logic [CELL_BITS-1:0] word;
    word[31:0] = serial;
    word[63:32] = {8'hA5, pipeline[7:0], 3'b000, queue[4:0], 8'h3C};
    for (int n = 2; n < 16; n++)
      word[32*n +: 32] = scramble(serial * 16 + n);
    word[513:512] = queue[1:0];                  // port
    word[516:514] = queue[4:2];                  // priority
    word[542:517] = serial[25:0];                // descriptor
    word[543] = 1'b0;
    return word;
  endfunction

  class cell_tracker;

    int unsigned expected [PIPELINE_ROWS][QUEUES][$];
    int unsigned accepted;
    int unsigned delivered;

    function new();
      clear();
      accepted = 0;
      delivered = 0;
    endfunction

    function void clear();
      foreach (expected[i, q])
        expected[i][q].delete();
    endfunction

    function void push(int pipeline, int queue, int unsigned serial);
      expected[pipeline][queue].push_back(serial);
      accepted++;
    endfunction

    function int outstanding(int pipeline = -1);
      int count;
      count = 0;
      foreach (expected[i, q])
        if (pipeline < 0 || pipeline == i)
          count += expected[i][q].size();
      return count;
    endfunction

    // 0: in order; 1: found behind others (cells ahead were skipped); 2: not expected at all
    function int pop(int pipeline, int queue, int unsigned serial, output int skipped);
      skipped = 0;
      if (expected[pipeline][queue].size() != 0 && expected[pipeline][queue][0] == serial) begin
        void'(expected[pipeline][queue].pop_front());
        delivered++;
        return 0;
      end
      foreach (expected[pipeline][queue][n])
        if (expected[pipeline][queue][n] == serial) begin
          skipped = n;
          expected[pipeline][queue].delete(n);
          delivered++;
          return 1;
        end
      return 2;
    endfunction

  endclass

endpackage
