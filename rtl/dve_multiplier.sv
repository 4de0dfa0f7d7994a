// =============================================================================
// dve_multiplier.sv         multiplier split over two pipeline stages
// =============================================================================

module dve_multiplier #(
  parameter int A_WIDTH         = 16,
  parameter int B_WIDTH         = 16,
  parameter bit A_SIGNED        = 1'b1,
  parameter bit B_SIGNED        = 1'b1,
  parameter bit REGISTER_OUTPUT = 1'b1
) (
  input  logic                       clk,
  input  logic [A_WIDTH-1:0]         a,
  input  logic [B_WIDTH-1:0]         b,
  input  logic [A_WIDTH+B_WIDTH-1:0] addend,
  output logic [A_WIDTH+B_WIDTH-1:0] product,
  output logic [A_WIDTH+B_WIDTH-1:0] redundant_sum,
  output logic [A_WIDTH+B_WIDTH-1:0] redundant_carry
);

  localparam int WIDTH  = A_WIDTH + B_WIDTH;
  localparam int B_BITS = B_SIGNED ? B_WIDTH : B_WIDTH + 1;
  localparam int ROWS   = (B_BITS + 1) / 2;
  localparam int DIGIT  = A_WIDTH + 2;

  function automatic int rows_after(input int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = (count / 3) * 2 + count % 3;
    end
    return count;
  endfunction

  function automatic int tree_levels();
    int level;
    level = 0;
    while (rows_after(level) > 2) begin
      level = level + 1;
    end
    return level;
  endfunction

  localparam int LEVELS = tree_levels();

  // Each row is written with an inverted sign bit in place of its sign
  // extension. The sum of the removed extensions is this constant.
  function automatic logic [WIDTH-1:0] extension_constant();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int row = 0; row < ROWS; row++) begin
      if (DIGIT - 1 + 2 * row < WIDTH) begin
        total = total - (WIDTH'(1) << (DIGIT - 1 + 2 * row));
      end
    end
    return total;
  endfunction

  if (B_SIGNED && 2 * ROWS - 2 >= DIGIT - 1) begin : g_check
    $error("dve_multiplier: the last negation bit overlaps the extension constant");
  end

  // ---------------------------------------------------------------------------
  // Stage 1: radix-4 Booth rows reduced to carry-save form
  // ---------------------------------------------------------------------------

  logic signed [DIGIT-1:0] a_extended;
  logic [2*ROWS-1:0]       b_extended;
  logic [2*ROWS:0]         b_padded;
  logic [ROWS-1:0]         negate;
  logic [WIDTH-1:0]        row_value [ROWS];

  assign a_extended = A_SIGNED ? DIGIT'(signed'(a)) : DIGIT'(a);
  assign b_extended = B_SIGNED ? (2 * ROWS)'(signed'(b)) : (2 * ROWS)'(b);
  assign b_padded   = {b_extended, 1'b0};

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    logic [2:0]       window;
    logic             single;
    logic             double;
    logic [DIGIT-1:0] multiple;
    logic [DIGIT-1:0] selected;

    assign window = b_padded[2*row +: 3];
    assign single = window[1] ^ window[0];
    assign double = (window == 3'b100) || (window == 3'b011);
    assign negate[row] = window[2];

    assign multiple = single ? a_extended : (double ? DIGIT'(a_extended <<< 1) : '0);
    assign selected = multiple ^ {DIGIT{negate[row]}};

    // The +1 of a negated row goes into the free low bits of the next row
    if (row == 0) begin : g_first
      assign row_value[row] = WIDTH'({~selected[DIGIT-1], selected[DIGIT-2:0]});
    end else begin : g_next
      assign row_value[row] = (WIDTH'({~selected[DIGIT-1], selected[DIGIT-2:0]}) << (2 * row))
                            | (WIDTH'(negate[row-1]) << (2 * row - 2));
    end
  end

  // Carry-save tree
  logic [WIDTH-1:0] tree [LEVELS+1][ROWS] /* verilator split_var */;

  for (genvar row = 0; row < ROWS; row++) begin : g_leaf
    assign tree[0][row] = row_value[row];
  end

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(level);
    localparam int NEXT  = rows_after(level + 1);

    for (genvar group = 0; group < COUNT / 3; group++) begin : g_compress
      logic [WIDTH-1:0] x;
      logic [WIDTH-1:0] y;
      logic [WIDTH-1:0] z;

      assign x = tree[level][3*group];
      assign y = tree[level][3*group+1];
      assign z = tree[level][3*group+2];
      assign tree[level+1][2*group]   = x ^ y ^ z;
      assign tree[level+1][2*group+1] = ((x & y) | (x & z) | (y & z)) << 1;
    end

    for (genvar rest = 0; rest < COUNT % 3; rest++) begin : g_pass
      assign tree[level+1][2*(COUNT/3)+rest] = tree[level][3*(COUNT/3)+rest];
    end

    for (genvar unused = NEXT; unused < ROWS; unused++) begin : g_unused
      assign tree[level+1][unused] = '0;
    end
  end

  logic [WIDTH-1:0] partial_sum;
  logic [WIDTH-1:0] partial_carry;
  logic [WIDTH-1:0] correction;

  always_ff @(posedge clk) begin
    partial_sum   <= tree[LEVELS][0];
    partial_carry <= tree[LEVELS][1];
  end

  // Only a signed b can end on a negated row, whose +1 has no next row
  if (B_SIGNED) begin : g_last_negate
    logic last_negate;

    always_ff @(posedge clk) begin
      last_negate <= negate[ROWS-1];
    end

    assign correction = extension_constant() | (WIDTH'(last_negate) << (2 * ROWS - 2));
  end else begin : g_no_negate
    assign correction = extension_constant();
  end

  // ---------------------------------------------------------------------------
  // Stage 2: correction, addend and carry-propagate adder
  // ---------------------------------------------------------------------------

  logic [WIDTH-1:0] first_sum;
  logic [WIDTH-1:0] first_carry;
  logic [WIDTH-1:0] second_sum;
  logic [WIDTH-1:0] second_carry;
  logic [WIDTH-1:0] total;

  // The sum is taken modulo 2^WIDTH, where the product always fits. The
  // addend is read in the second cycle and folds a following addition into
  // the carry-save tree.
  assign first_sum    = partial_sum ^ partial_carry ^ correction;
  assign first_carry  = ((partial_sum & partial_carry) | (partial_sum & correction)
                      | (partial_carry & correction)) << 1;
  assign second_sum   = first_sum ^ first_carry ^ addend;
  assign second_carry = ((first_sum & first_carry) | (first_sum & addend) | (first_carry & addend)) << 1;

  // The product in carry-save form, for compares that run beside the adder
  assign redundant_sum   = second_sum;
  assign redundant_carry = second_carry;

  dve_prefix_adder #(.WIDTH(WIDTH)) u_sum (
    .a        (second_sum),
    .b        (second_carry),
    .carry_in (1'b0),
    .sum      (total)
  );

  if (REGISTER_OUTPUT) begin : g_register
    always_ff @(posedge clk) begin
      product <= total;
    end
  end else begin : g_wire
    assign product = total;
  end

endmodule
