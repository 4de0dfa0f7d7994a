// =============================================================================
// dve_filter.sv             bilinear filter on Y, Cb and Cr
// =============================================================================

module dve_filter (
  input  logic        clk,
  input  logic [29:0] in_t00,
  input  logic [29:0] in_t10,
  input  logic [29:0] in_t01,
  input  logic [29:0] in_t11,
  input  logic [3:0]  in_fu,
  input  logic [3:0]  in_fv,
  output logic [29:0] out_color
);

  // a (16 - f) + b f is formed as a + sum of (f[i] ? b : a) << i over the four
  // bits of f, since 16 - f = ~f + 1 for f below 16. Each row is a select of
  // a or b, and the five rows meet in a carry-save tree before one
  // carry-propagate adder, with no multiplier and no subtraction.
  function automatic logic [1:0][17:0] compress3(input logic [17:0] x, input logic [17:0] y,
                                                 input logic [17:0] z);
    compress3[0] = x ^ y ^ z;
    compress3[1] = ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  function automatic logic [4:0][17:0] blend_rows(input logic [13:0] a, input logic [13:0] b,
                                                  input logic [3:0] weight);
    for (int row = 0; row < 4; row++) begin
      blend_rows[row] = 18'(weight[row] ? b : a) << row;
    end
    blend_rows[4] = 18'(a);
  endfunction

  // ---------------------------------------------------------------------------
  // Stage 1: horizontal interpolation
  // ---------------------------------------------------------------------------

  logic [13:0] top [3];
  logic [13:0] bottom [3];

  for (genvar channel = 0; channel < 3; channel++) begin : g_horizontal
    for (genvar line = 0; line < 2; line++) begin : g_line
      logic [9:0]       left;
      logic [9:0]       right;
      logic [4:0][17:0] rows;
      logic [1:0][17:0] first;
      logic [1:0][17:0] second;
      logic [1:0][17:0] third;
      logic [13:0]      sum;

      assign left  = line == 0 ? in_t00[10*channel +: 10] : in_t01[10*channel +: 10];
      assign right = line == 0 ? in_t10[10*channel +: 10] : in_t11[10*channel +: 10];
      assign rows  = blend_rows(14'(left), 14'(right), in_fu);

      // Carry-save tree, five rows to two
      assign first  = compress3(rows[0], rows[1], rows[2]);
      assign second = compress3(first[0], first[1], rows[3]);
      assign third  = compress3(second[0], second[1], rows[4]);

      dve_prefix_adder #(.WIDTH(14)) u_sum (
        .a        (third[0][13:0]),
        .b        (third[1][13:0]),
        .carry_in (1'b0),
        .sum      (sum)
      );

      if (line == 0) begin : g_top
        always_ff @(posedge clk) begin
          top[channel] <= sum;
        end
      end else begin : g_bottom
        always_ff @(posedge clk) begin
          bottom[channel] <= sum;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: vertical interpolation and rounding
  // ---------------------------------------------------------------------------

  for (genvar channel = 0; channel < 3; channel++) begin : g_vertical
    logic [3:0]       fv;
    logic [4:0][17:0] rows;
    logic [1:0][17:0] first;
    logic [1:0][17:0] second;
    logic [1:0][17:0] third;
    logic [1:0][17:0] fourth;
    logic [17:0]      blend;

    // Each channel has its own copy of fv, so that one register bit selects
    // only the 14 row bits of its channel.
    always_ff @(posedge clk) begin
      fv <= in_fv;
    end

    assign rows = blend_rows(top[channel], bottom[channel], fv);

    // Carry-save tree, five rows and the rounding constant to two
    assign first  = compress3(rows[0], rows[1], rows[2]);
    assign second = compress3(rows[3], rows[4], 18'd128);
    assign third  = compress3(first[0], first[1], second[0]);
    assign fourth = compress3(third[0], third[1], second[1]);

    dve_prefix_adder #(.WIDTH(18)) u_sum (
      .a        (fourth[0]),
      .b        (fourth[1]),
      .carry_in (1'b0),
      .sum      (blend)
    );

    always_ff @(posedge clk) begin
      out_color[10*channel +: 10] <= blend[17:8];
    end
  end

endmodule
