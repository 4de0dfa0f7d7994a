// =============================================================================
// dve_add3.sv               three-operand adder in carry-save form
// =============================================================================

module dve_add3 #(
  parameter int WIDTH     = 18,
  parameter bit SIGN_ONLY = 1'b0
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic [WIDTH-1:0] c,
  input  logic             carry_low,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             negative
);

  import dve_pkg::*;

  // ---------------------------------------------------------------------------
  // Carry-save row
  // ---------------------------------------------------------------------------

  // carry_low takes the free bit 0 of the carry row, so that a and b can
  // both be negated operands with their +1 each.
  logic [WIDTH-1:0] row_sum;
  logic [WIDTH-1:0] majority;
  logic [WIDTH-1:0] row_carry;

  assign row_sum   = a ^ b ^ c;
  assign majority  = (a & b) | (a & c) | (b & c);
  assign row_carry = {majority[WIDTH-2:0], carry_low};

  // ---------------------------------------------------------------------------
  // Carry-propagate part
  // ---------------------------------------------------------------------------

  if (!SIGN_ONLY) begin : g_sum
    dve_prefix_adder #(.WIDTH(WIDTH)) u_sum (
      .a        (row_sum),
      .b        (row_carry),
      .carry_in (carry_in),
      .sum      (sum)
    );

    assign negative = sum[WIDTH-1];
  end else begin : g_sign
    localparam int NODES  = WIDTH;
    localparam int LEVELS = ceil_log2(NODES);

    // Only the carry into the top bit is formed, in a tree of generate and
    // propagate pairs. Node 0 is the carry input and node i + 1 is bit i.
    // The levels are kept as nets for the reason given in the prefix adder.
    (* keep *) logic [NODES-1:0] generate_level [LEVELS+1];
    (* keep *) logic [NODES-1:0] propagate_level [LEVELS+1];

    assign generate_level[0][0]  = carry_in;
    assign propagate_level[0][0] = 1'b0;

    for (genvar bit_index = 0; bit_index < WIDTH - 1; bit_index++) begin : g_bit
      assign generate_level[0][bit_index+1]  = row_sum[bit_index] & row_carry[bit_index];
      assign propagate_level[0][bit_index+1] = row_sum[bit_index] ^ row_carry[bit_index];
    end

    // Node j of a level joins nodes 2j + 1 and 2j of the level below, and
    // an odd last node is passed up. Nodes past the count repeat the level
    // below and feed nothing.
    for (genvar level = 0; level < LEVELS; level++) begin : g_level
      localparam int COUNT = (NODES + (1 << level) - 1) >> level;

      for (genvar node = 0; node < NODES; node++) begin : g_node
        if (2 * node + 1 < COUNT) begin : g_combine
          assign generate_level[level+1][node]  = generate_level[level][2*node+1]
                                                | (propagate_level[level][2*node+1] & generate_level[level][2*node]);
          assign propagate_level[level+1][node] = propagate_level[level][2*node+1] & propagate_level[level][2*node];
        end else if (2 * node < COUNT) begin : g_pass
          assign generate_level[level+1][node]  = generate_level[level][2*node];
          assign propagate_level[level+1][node] = propagate_level[level][2*node];
        end else begin : g_unused
          assign generate_level[level+1][node]  = generate_level[level][node];
          assign propagate_level[level+1][node] = propagate_level[level][node];
        end
      end
    end

    assign sum      = '0;
    assign negative = row_sum[WIDTH-1] ^ row_carry[WIDTH-1] ^ generate_level[LEVELS][0];
  end

endmodule
