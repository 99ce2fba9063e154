// Carry-save and parallel-prefix adders shared by the arbiter units.
package adder_pkg;

  // Sum and carry rows of a full-adder layer
  function automatic logic [1:0][8:0] compress(input logic [8:0] x, input logic [8:0] y, input logic [8:0] z);
    compress[0] = x ^ y ^ z;
    compress[1] = ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // Carry-propagate add of two 9-bit rows with a parallel-prefix carry, so the
  // top bit settles in log2 levels
  function automatic logic [8:0] prefix_add(input logic [8:0] x, input logic [8:0] y);
    logic [8:0] generate_bit;
    logic [8:0] propagate_bit;
    logic [8:0] carry_generate;
    logic [8:0] carry_propagate;
    generate_bit = x & y;
    propagate_bit = x ^ y;
    carry_generate = generate_bit;
    carry_propagate = propagate_bit;
    for (int l = 0; l < 4; l++) begin
      for (int i = 8; i >= 0; i--) begin
        if (((i >> l) & 1) == 1) begin
          carry_generate[i] = carry_generate[i] | (carry_propagate[i] & carry_generate[((i >> l) << l) - 1]);
          carry_propagate[i] = carry_propagate[i] & carry_propagate[((i >> l) << l) - 1];
        end
      end
    end
    prefix_add = propagate_bit ^ {carry_generate[7:0], 1'b0};
  endfunction

  // Nine rows reduced to two in four carry-save layers, then one carry-propagate
  // add. The result wraps at 512, so a row of 512 - n subtracts n.
  function automatic logic [8:0] add_rows(input logic [8:0][8:0] rows);
    logic [5:0][8:0] first;
    logic [3:0][8:0] second;
    logic [2:0][8:0] third;
    logic [1:0][8:0] fourth;
    first[1:0] = compress(rows[0], rows[1], rows[2]);
    first[3:2] = compress(rows[3], rows[4], rows[5]);
    first[5:4] = compress(rows[6], rows[7], rows[8]);
    second[1:0] = compress(first[0], first[1], first[2]);
    second[3:2] = compress(first[3], first[4], first[5]);
    third[1:0] = compress(second[0], second[1], second[2]);
    third[2] = second[3];
    fourth = compress(third[0], third[1], third[2]);
    add_rows = prefix_add(fourth[0], fourth[1]);
  endfunction

endpackage
