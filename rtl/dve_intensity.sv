// =============================================================================
// dve_intensity.sv          shading intensity from the surface normal
// =============================================================================

module dve_intensity (
  input  logic        clk,
  input  logic [15:0] in_px,
  input  logic [15:0] in_py,
  input  logic [11:0] in_pz,
  input  logic [15:0] lx,
  input  logic [15:0] ly,
  input  logic [15:0] lz,
  input  logic [7:0]  ambient,
  output logic [7:0]  out_intensity
);

  // ---------------------------------------------------------------------------
  // Stage 1: operands
  // ---------------------------------------------------------------------------

  // A local copy of the surface point keeps these multipliers off the point
  // registers, which already drive the nine rotation products.
  logic [15:0] px;
  logic [15:0] py;
  logic [15:0] pz14;

  always_ff @(posedge clk) begin
    px <= in_px;
    py <= in_py;
    pz14 <= {2'b00, in_pz, 2'b00};
  end

  // ---------------------------------------------------------------------------
  // Stages 2 and 3: products
  // ---------------------------------------------------------------------------

  logic [31:0] product_x;
  logic [31:0] product_y;
  logic [31:0] product_z;

  dve_multiplier #(.A_WIDTH(16), .B_WIDTH(16)) u_product_x (
    .clk             (clk),
    .a               (lx),
    .b               (px),
    .addend          ('0),
    .product         (product_x),
    .redundant_sum   (),
    .redundant_carry ()
  );

  dve_multiplier #(.A_WIDTH(16), .B_WIDTH(16)) u_product_y (
    .clk             (clk),
    .a               (ly),
    .b               (py),
    .addend          ('0),
    .product         (product_y),
    .redundant_sum   (),
    .redundant_carry ()
  );

  dve_multiplier #(.A_WIDTH(16), .B_WIDTH(16)) u_product_z (
    .clk             (clk),
    .a               (lz),
    .b               (pz14),
    .addend          ('0),
    .product         (product_z),
    .redundant_sum   (),
    .redundant_carry ()
  );

  // ---------------------------------------------------------------------------
  // Stage 4: dot product in 1/256 units
  // ---------------------------------------------------------------------------

  logic [33:0] term [3];
  logic [33:0] partial_sum;
  logic [33:0] partial_carry;
  logic [33:0] dot;
  logic signed [13:0] diffuse;

  assign term[0] = 34'(signed'(product_x));
  assign term[1] = 34'(signed'(product_y));
  assign term[2] = 34'(signed'(product_z));

  assign partial_sum   = term[0] ^ term[1] ^ term[2];
  assign partial_carry = ((term[0] & term[1]) | (term[0] & term[2]) | (term[1] & term[2])) << 1;

  dve_prefix_adder #(.WIDTH(34)) u_dot (
    .a        (partial_sum),
    .b        (partial_carry),
    .carry_in (1'b0),
    .sum      (dot)
  );

  always_ff @(posedge clk) begin
    diffuse <= dot[33:20];
  end

  // ---------------------------------------------------------------------------
  // Stage 5: clamp and add the ambient term
  // ---------------------------------------------------------------------------

  logic [7:0] diffuse_clamped;
  logic [8:0] total;

  assign diffuse_clamped = diffuse < 0 ? 8'd0 : (diffuse > 14'sd255 ? 8'd255 : diffuse[7:0]);
  assign total = {1'b0, ambient} + {1'b0, diffuse_clamped};

  always_ff @(posedge clk) begin
    out_intensity <= total[8] ? 8'd255 : total[7:0];
  end

endmodule
