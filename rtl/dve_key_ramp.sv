// =============================================================================
// dve_key_ramp.sv           silhouette key from the discriminant
// =============================================================================

module dve_key_ramp (
  input  logic        clk,
  input  logic [23:0] in_disc,
  input  logic [15:0] key_gain,
  output logic [9:0]  out_key
);

  logic [31:0] product;

  // disc is zero outside the sphere, so the key is zero there too
  dve_multiplier #(.A_WIDTH(16), .B_WIDTH(16), .A_SIGNED(1'b0), .B_SIGNED(1'b0)) u_product (
    .clk             (clk),
    .a               (in_disc[23:8]),
    .b               (key_gain),
    .addend          ('0),
    .product         (product),
    .redundant_sum   (),
    .redundant_carry ()
  );

  always_ff @(posedge clk) begin
    if (product[31:26] != 6'd0) begin
      out_key <= 10'd1023;
    end else begin
      out_key <= product[25:16];
    end
  end

endmodule
