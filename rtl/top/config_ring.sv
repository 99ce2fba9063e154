// Mid-strip stages of the configuration ring, which serve this cluster's words on their way.
module config_ring #(
  parameter int PIPELINES = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,
  input  logic [2:0]              cluster_id,
  input  logic                    valid_in,        // from the west stage
  input  logic [63:0]             data_in,
  output logic                    valid_out,       // to the east stage
  output logic [63:0]             data_out,
  output logic [PIPELINES-1:0]    cfg_valid,
  output logic                    cfg_write,
  output logic [6:0]              cfg_addr,
  output logic [31:0]             cfg_wdata,
  input  logic [PIPELINES*32-1:0] cfg_rdata,
  output logic [47:0]             age_limit,
  input  logic [47:0]             epoch_count,
  input  logic [PIPELINES*48-1:0] last_demand,
  input  logic [PIPELINES*48-1:0] last_grant,
  input  logic                    history_valid    // LAST_DEMAND and LAST_GRANT are loaded
);

  localparam logic [47:0] AGE_LIMIT_RESET = {8{6'd16}};

  // Stages 2 to 7 of the ring. Stage 2 serves the word, the pipelines' read
  // data is taken in at stage 5 and merged into the word on its way to stage 7.
  logic [7:2]        valid_q;
  logic [7:2][63:0]  word_q;
  logic [6:3]        pipe_read_q;
  logic [7:2][63:0]  word_next;
  logic [7:2]        stage_clk;
  logic [6:1]        loaded;           // stage k loads when stage k-1 holds a word

  // CLUSTER ADDRESS

  // The strap is registered beside the decoder. Its pins are at the west edge,
  // about 600 um away, and the address compare after it fills the cycle.
  logic [2:0] cluster_q;

  always_ff @(posedge clk) begin
    cluster_q <= cluster_id;
  end

  // WORD DECODE

  logic                 hit;
  logic                 write;
  logic [3:0]           target;
  logic [6:0]           address;
  logic                 to_top;
  logic [PIPELINES-1:0] to_pipe;

  assign hit = valid_q[2] & (word_q[2][63:61] == cluster_q) & !word_q[2][59];
  assign write = word_q[2][60];
  assign target = word_q[2][58:55];
  assign address = word_q[2][54:48];
  assign to_top = hit & (target == 4'd15);

  always_comb begin
    for (int i = 0; i < PIPELINES; i++) begin
      to_pipe[i] = hit & (32'(target) == i);
    end
  end

  // TOP REGISTERS

  logic        limit_clk;
  logic [47:0] top_value;

  clock_gate u_limit_gate (
    .clk(clk),
    .enable((to_top & write & (address == 7'h00)) | !rst_n),
    .test_mode(test_mode),
    .gated_clk(limit_clk)
  );

  always_ff @(posedge limit_clk) begin
    if (!rst_n) begin
      age_limit <= AGE_LIMIT_RESET;
    end else begin
      age_limit <= word_q[2][47:0];
    end
  end

  // LAST_DEMAND and LAST_GRANT read as zero until the first grant is loaded
  always_comb begin
    top_value = {48{to_top & (address == 7'h00)}} & age_limit;
    top_value = top_value | ({48{to_top & (address == 7'h01)}} & epoch_count);
    for (int i = 0; i < PIPELINES; i++) begin
      top_value = top_value | ({48{to_top & history_valid & (address == 7'(8'h08 + i))}} & last_demand[48 * i +: 48]);
      top_value = top_value | ({48{to_top & history_valid & (address == 7'(8'h10 + i))}} & last_grant[48 * i +: 48]);
    end
  end

  // PIPELINE REGISTER BUS

  logic cfg_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= '0;
    end else begin
      cfg_valid <= to_pipe;
    end
  end

  clock_gate u_cfg_gate (
    .clk(clk),
    .enable(|to_pipe),
    .test_mode(test_mode),
    .gated_clk(cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    cfg_write <= write;
    cfg_addr <= address;
    cfg_wdata <= word_q[2][31:0];
  end

  // PIPELINE READ DATA

  logic [3:0]  read_target;
  logic [31:0] read_value;
  logic [31:0] read_data_q;
  logic        read_clk;

  assign read_target = word_q[5][58:55];

  always_comb begin
    read_value = '0;
    for (int i = 0; i < PIPELINES; i++) begin
      read_value = read_value | ({32{32'(read_target) == i}} & cfg_rdata[32 * i +: 32]);
    end
  end

  clock_gate u_read_gate (
    .clk(clk),
    .enable(pipe_read_q[5]),
    .test_mode(test_mode),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data_q <= read_value;
  end

  // STAGES

  // A served word leaves with done set. A read gets the top register, zero for
  // an unused target, or the pipeline's data at stage 7.
  always_comb begin
    word_next[2] = data_in;
    word_next[3] = word_q[2];
    if (hit) begin
      word_next[3][59] = 1'b1;
      if (!write && !(|to_pipe)) begin
        word_next[3][47:0] = top_value;
      end
    end
    word_next[4] = word_q[3];
    word_next[5] = word_q[4];
    word_next[6] = word_q[5];
    word_next[7] = word_q[6];
    if (pipe_read_q[6]) begin
      word_next[7][47:0] = {16'h0000, read_data_q};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      pipe_read_q <= '0;
    end else begin
      valid_q <= {valid_q[6:2], valid_in};
      pipe_read_q <= {pipe_read_q[5:3], hit & !write & (|to_pipe)};
    end
  end

  assign loaded = {valid_q[6:2], valid_in};

  for (genvar k = 2; k <= 7; k++) begin : g_stage
    logic [63:0] stage_q;

    clock_gate u_stage_gate (
      .clk(clk),
      .enable(loaded[k - 1]),
      .test_mode(test_mode),
      .gated_clk(stage_clk[k])
    );

    always_ff @(posedge stage_clk[k]) begin
      stage_q <= word_next[k];
    end

    assign word_q[k] = stage_q;
  end

  assign valid_out = valid_q[7];
  assign data_out = word_q[7];

endmodule
