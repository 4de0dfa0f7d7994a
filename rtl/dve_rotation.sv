// =============================================================================
// dve_rotation.sv           3x3 rotation of the surface point
// =============================================================================

module dve_rotation (
  input  logic        clk,
  input  logic [15:0] in_px,
  input  logic [15:0] in_py,
  input  logic [11:0] in_pz,
  input  logic [15:0] m00,
  input  logic [15:0] m01,
  input  logic [15:0] m02,
  input  logic [15:0] m10,
  input  logic [15:0] m11,
  input  logic [15:0] m12,
  input  logic [15:0] m20,
  input  logic [15:0] m21,
  input  logic [15:0] m22,
  output logic [19:0] out_x,
  output logic [19:0] out_y,
  output logic [2:0]  out_negative,
  output logic [2:0]  out_positive,
  output logic [15:0] out_angle,
  output logic [17:0] out_z
);

  logic signed [15:0] point [3];
  logic signed [15:0] matrix [3][3];

  assign point[0] = signed'(in_px);
  assign point[1] = signed'(in_py);
  assign point[2] = signed'({2'b00, in_pz, 2'b00});

  assign matrix[0][0] = signed'(m00);
  assign matrix[0][1] = signed'(m01);
  assign matrix[0][2] = signed'(m02);
  assign matrix[1][0] = signed'(m10);
  assign matrix[1][1] = signed'(m11);
  assign matrix[1][2] = signed'(m12);
  assign matrix[2][0] = signed'(m20);
  assign matrix[2][1] = signed'(m21);
  assign matrix[2][2] = signed'(m22);

  // ---------------------------------------------------------------------------
  // Stages 1 and 2: products
  // ---------------------------------------------------------------------------

  logic [31:0] product [3][3];

  // The matrix entry is the recoded operand. Recoding the point would share
  // one set of Booth encoders among the three products of a column, and those
  // encoders then drive about 50 row selects each.
  for (genvar row = 0; row < 3; row++) begin : g_row
    for (genvar column = 0; column < 3; column++) begin : g_column
      dve_multiplier #(.A_WIDTH(16), .B_WIDTH(16)) u_product (
        .clk             (clk),
        .a               (point[column]),
        .b               (matrix[row][column]),
        .addend          ('0),
        .product         (product[row][column]),
        .redundant_sum   (),
        .redundant_carry ()
      );
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 3: row sums
  // ---------------------------------------------------------------------------

  logic signed [33:0] row_sum [3];

  for (genvar row = 0; row < 3; row++) begin : g_sum
    logic [33:0] term [3];
    logic [33:0] partial_sum;
    logic [33:0] partial_carry;
    logic [33:0] total;

    assign term[0] = 34'(signed'(product[row][0]));
    assign term[1] = 34'(signed'(product[row][1]));
    assign term[2] = 34'(signed'(product[row][2]));

    assign partial_sum   = term[0] ^ term[1] ^ term[2];
    assign partial_carry = ((term[0] & term[1]) | (term[0] & term[2]) | (term[1] & term[2])) << 1;

    dve_prefix_adder #(.WIDTH(34)) u_sum (
      .a        (partial_sum),
      .b        (partial_carry),
      .carry_in (1'b0),
      .sum      (total)
    );

    always_ff @(posedge clk) begin
      row_sum[row] <= signed'(total);
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 4: saturate to 18 bits and fold into the right half-plane
  // ---------------------------------------------------------------------------

  function automatic logic [17:0] saturate_18(input logic signed [33:0] sum);
    logic signed [19:0] shifted;
    shifted = sum[33:14];
    if (shifted > 20'sd131071) begin
      return 18'h1FFFF;
    end
    if (shifted < -20'sd131072) begin
      return 18'h20000;
    end
    return shifted[17:0];
  endfunction

  // Negation of 2 * sat18(v), formed beside the saturation from v itself
  function automatic logic [19:0] negate_saturated(input logic signed [33:0] sum,
                                                   input logic [19:0] negated);
    logic signed [19:0] shifted;
    shifted = sum[33:14];
    if (shifted > 20'sd131071) begin
      return 20'hC0002;
    end
    if (shifted < -20'sd131072) begin
      return 20'h40000;
    end
    return {negated[18:0], 1'b0};
  endfunction

  logic [17:0] saturated [3];
  logic [19:0] longitude_x;
  logic [19:0] longitude_y;
  logic [19:0] negated_x;
  logic [19:0] negated_y;
  logic        fold;

  assign saturated[0] = saturate_18(row_sum[0]);
  assign saturated[1] = saturate_18(row_sum[1]);
  assign saturated[2] = saturate_18(row_sum[2]);

  // The longitude CORDIC starts from 2X and 2Y in Q5.15
  assign longitude_x = {saturated[0][17], saturated[0], 1'b0};
  assign longitude_y = {saturated[1][17], saturated[1], 1'b0};

  dve_prefix_adder #(.WIDTH(20)) u_negate_x (
    .a        (~row_sum[0][33:14]),
    .b        (20'd0),
    .carry_in (1'b1),
    .sum      (negated_x)
  );

  dve_prefix_adder #(.WIDTH(20)) u_negate_y (
    .a        (~row_sum[1][33:14]),
    .b        (20'd0),
    .carry_in (1'b1),
    .sum      (negated_y)
  );

  // Saturation keeps the sign, so the fold reads it from the row sum
  logic [19:0] folded_y;

  assign fold = row_sum[0][33];
  assign folded_y = fold ? negate_saturated(row_sum[1], negated_y) : longitude_y;

  always_ff @(posedge clk) begin
    out_z <= saturated[2];
    out_y <= folded_y;
    if (fold) begin
      out_x <= negate_saturated(row_sum[0], negated_x);
      out_angle <= 16'h8000;
    end else begin
      out_x <= longitude_x;
      out_angle <= 16'h0000;
    end
  end

  // Sign copies for the first CORDIC stage, kept apart by synthesis
  for (genvar copy = 0; copy < 3; copy++) begin : g_sign
    (* keep *) always_ff @(posedge clk) begin
      out_negative[copy] <= folded_y[19];
    end

    (* keep *) always_ff @(posedge clk) begin
      out_positive[copy] <= ~folded_y[19];
    end
  end

endmodule
