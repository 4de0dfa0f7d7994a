// =============================================================================
// dve_setup.sv              sphere offsets, squares and discriminant
// =============================================================================

module dve_setup (
  input  logic        clk,
  input  logic [11:0] in_x,
  input  logic [11:0] in_y,
  input  logic        enable,
  input  logic [11:0] cx,
  input  logic [11:0] cy,
  input  logic [15:0] inv_radius,
  output logic [15:0] out_px,
  output logic [15:0] out_py,
  output logic [23:0] out_disc,
  output logic        out_inside
);

  // ---------------------------------------------------------------------------
  // Stage 1: offsets from the centre
  // ---------------------------------------------------------------------------

  logic signed [12:0] dx;
  logic signed [12:0] dy;

  always_ff @(posedge clk) begin
    dx <= signed'({1'b0, in_x}) - signed'({1'b0, cx});
    dy <= signed'({1'b0, in_y}) - signed'({1'b0, cy});
  end

  // ---------------------------------------------------------------------------
  // Stages 2 and 3: scale by the reciprocal radius
  // ---------------------------------------------------------------------------

  logic signed [28:0] product_x;
  logic signed [28:0] product_y;

  dve_multiplier #(.A_WIDTH(13), .B_WIDTH(16), .B_SIGNED(1'b0), .REGISTER_OUTPUT(1'b0)) u_product_x (
    .clk             (clk),
    .a               (dx),
    .b               (inv_radius),
    .addend          ('0),
    .product         (product_x),
    .redundant_sum   (),
    .redundant_carry ()
  );

  dve_multiplier #(.A_WIDTH(13), .B_WIDTH(16), .B_SIGNED(1'b0), .REGISTER_OUTPUT(1'b0)) u_product_y (
    .clk             (clk),
    .a               (dy),
    .b               (inv_radius),
    .addend          ('0),
    .product         (product_y),
    .redundant_sum   (),
    .redundant_carry ()
  );

  // ---------------------------------------------------------------------------
  // Stage 3: shift and saturate to Q2.14, in the cycle of the product sum
  // ---------------------------------------------------------------------------

  function automatic logic [15:0] saturate_q14(input logic signed [28:0] product);
    logic signed [22:0] shifted;
    shifted = product[28:6];
    if (shifted > 23'sd32767) begin
      return 16'h7FFF;
    end
    if (shifted < -23'sd32768) begin
      return 16'h8000;
    end
    return shifted[15:0];
  endfunction

  logic [15:0] px;
  logic [15:0] py;

  always_ff @(posedge clk) begin
    px <= saturate_q14(product_x);
    py <= saturate_q14(product_y);
  end

  // ---------------------------------------------------------------------------
  // Stages 4 and 5: squares
  // ---------------------------------------------------------------------------

  logic [31:0] square_x;
  logic [31:0] square_y;
  logic [15:0] px_square_stage [2];
  logic [15:0] py_square_stage [2];

  dve_multiplier #(.A_WIDTH(16), .B_WIDTH(16)) u_square_x (
    .clk             (clk),
    .a               (px),
    .b               (px),
    .addend          ('0),
    .product         (square_x),
    .redundant_sum   (),
    .redundant_carry ()
  );

  dve_multiplier #(.A_WIDTH(16), .B_WIDTH(16)) u_square_y (
    .clk             (clk),
    .a               (py),
    .b               (py),
    .addend          ('0),
    .product         (square_y),
    .redundant_sum   (),
    .redundant_carry ()
  );

  always_ff @(posedge clk) begin
    px_square_stage[0] <= px;
    py_square_stage[0] <= py;
    px_square_stage[1] <= px_square_stage[0];
    py_square_stage[1] <= py_square_stage[0];
  end

  // ---------------------------------------------------------------------------
  // Stage 6: radius test and discriminant
  // ---------------------------------------------------------------------------

  logic [31:0] square_sum;
  logic        on_sphere;
  logic [24:0] disc_full;

  dve_prefix_adder #(.WIDTH(32)) u_square_sum (
    .a        ({1'b0, square_x[30:0]}),
    .b        ({1'b0, square_y[30:0]}),
    .carry_in (1'b0),
    .sum      (square_sum)
  );

  assign on_sphere = enable && (square_sum[31:28] == 4'd0);

  // (2^28 - s) >> 4 equals ~s[27:4] plus one when s[3:0] is zero. At s = 0
  // it reaches 2^24, which is saturated to fit 24 bits.
  dve_prefix_adder #(.WIDTH(25)) u_discriminant (
    .a        ({1'b0, ~square_sum[27:4]}),
    .b        (25'd0),
    .carry_in (square_sum[3:0] == 4'd0),
    .sum      (disc_full)
  );

  always_ff @(posedge clk) begin
    out_px <= px_square_stage[1];
    out_py <= py_square_stage[1];
    out_inside <= on_sphere;
    if (!on_sphere) begin
      out_disc <= '0;
    end else if (disc_full[24]) begin
      out_disc <= 24'hFFFFFF;
    end else begin
      out_disc <= disc_full[23:0];
    end
  end

endmodule
