// Free cell bitmap of one bank, with the next free address found a cycle ahead.
module pipe_free_list (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       allocate,        // next_free is taken this cycle
  input  logic       release_valid,
  input  logic [7:0] release_index,
  output logic [7:0] next_free,
  output logic       next_valid,
  output logic       next_valid_d,
  output logic [8:0] free_count       // cells without data, the reserved one included
);

  logic [255:0]      free_map;
  logic [255:0]      free_map_d;
  logic [15:0]       group_any;
  logic [15:0]       group_hot;       // first group with a free cell
  logic [15:0]       group_bits;
  logic [15:0]       bit_hot;         // first free cell in that group
  logic [7:0]        candidate;
  logic              candidate_valid;
  logic              refill;

  // lowest set bit of sixteen, in two levels of four
  function automatic logic [15:0] lowest_one(input logic [15:0] bits);
    logic [3:0]  quad_any;
    logic [3:0]  quad_before;
    logic [15:0] lowest;
    for (int quad = 0; quad < 4; quad++) begin
      quad_any[quad] = |bits[4 * quad +: 4];
    end
    quad_before[0] = 1'b0;
    for (int quad = 1; quad < 4; quad++) begin
      quad_before[quad] = quad_before[quad - 1] | quad_any[quad - 1];
    end
    for (int index = 0; index < 16; index++) begin
      lowest[index] = bits[index] & ~quad_before[index / 4];
      for (int below = 4 * (index / 4); below < index; below++) begin
        lowest[index] = lowest[index] & ~bits[below];
      end
    end
    return lowest;
  endfunction

  function automatic logic [3:0] encode(input logic [15:0] hot);
    logic [3:0] index;
    index = 4'd0;
    for (int position = 0; position < 16; position++) begin
      index = index | (4'(position) & {4{hot[position]}});
    end
    return index;
  endfunction

  // FIND FIRST
  // The first group of sixteen, then the first cell in it, both one-hot, so
  // the bit to clear needs no decoder.
  always_comb begin
    for (int group = 0; group < 16; group++) begin
      group_any[group] = |free_map[16 * group +: 16];
    end
  end

  assign group_hot = lowest_one(group_any);

  always_comb begin
    group_bits = '0;
    for (int group = 0; group < 16; group++) begin
      group_bits = group_bits | (free_map[16 * group +: 16] & {16{group_hot[group]}});
    end
  end

  assign bit_hot = lowest_one(group_bits);
  assign candidate = {encode(group_hot), encode(bit_hot)};
  assign candidate_valid = |group_any;
  assign refill = allocate | ~next_valid;
  assign next_valid_d = refill ? candidate_valid : next_valid;

  // BITMAP
  always_comb begin
    for (int index = 0; index < 256; index++) begin
      free_map_d[index] = (free_map[index] & ~(refill & group_hot[index / 16] & bit_hot[index % 16]))
                        | (release_valid & (release_index == 8'(index)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= '1;
      next_valid <= 1'b0;
      free_count <= 9'd256;
    end else begin
      free_map <= free_map_d;
      free_count <= free_count - 9'(allocate) + 9'(release_valid);
      next_valid <= next_valid_d;
    end
  end

  always_ff @(posedge clk) begin
    if (refill) begin
      next_free <= candidate;
    end
  end

  // CHECKS
  // Assertions are armed once a reset has been seen. The reset flops start at random in a
  // gate-level simulation, and until the reset has acted the state is undefined (run record
  // R11). Only assertions read this flag, so synthesis drops it.
  logic reset_seen = 1'b0;
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end
  a_allocate_reserved: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !allocate || next_valid);
  a_no_double_free: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !release_valid || (!free_map[release_index] && !(next_valid && next_free == release_index)));

endmodule
