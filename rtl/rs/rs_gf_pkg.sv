// ============================================================================
// rs_gf_pkg.sv    GF(2^8) arithmetic for the Reed-Solomon decoder
// ============================================================================

package rs_gf_pkg;

  localparam logic [8:0] FIELD_POLY = 9'h11D;

  // ==========================================================================
  // Polynomial basis
  // ==========================================================================

  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [14:0] product;
    product = '0;
    for (int i = 0; i < 8; i++)
      if (b[i]) product ^= 15'(a) << i;
    for (int i = 14; i >= 8; i--)
      if (product[i]) product ^= 15'(FIELD_POLY) << (i - 8);
    return product[7:0];
  endfunction

  // alpha^(first + i) for i = 0..15
  function automatic logic [15:0][7:0] gf_alpha_powers(input int first);
    logic [15:0][7:0] table_out;
    logic [7:0]       value;
    value = 8'h01;
    for (int e = 0; e < first; e++)
      value = gf_mul(value, 8'h02);
    for (int i = 0; i < 16; i++) begin
      table_out[i] = value;
      value        = gf_mul(value, 8'h02);
    end
    return table_out;
  endfunction

  // ==========================================================================
  // Inverse through GF((2^4)^2)
  // ==========================================================================

  // TOWER_BASIS holds the powers of 0x21, a root of the field polynomial in
  // GF(16)[y]/(y^2 + y + 8) with GF(16) over x^4 + x + 1. This inverse takes
  // about a quarter of the LUTs of a 256-entry table.
  localparam logic [7:0][7:0] TOWER_BASIS = {
    8'h13, 8'h4F, 8'hC8, 8'h3D, 8'h2B, 8'h47, 8'h21, 8'h01
  };
  localparam logic [7:0][7:0] POLY_BASIS = {
    8'hB6, 8'hD2, 8'h03, 8'hCF, 8'h44, 8'h99, 8'h4E, 8'h01
  };
  localparam logic [15:0][3:0] GF16_INVERSE = {
    4'd8, 4'd3, 4'd4, 4'd10, 4'd5, 4'd12, 4'd2, 4'd15,
    4'd6, 4'd7, 4'd11, 4'd13, 4'd14, 4'd9, 4'd1, 4'd0
  };

  function automatic logic [3:0] gf16_mul(input logic [3:0] a, input logic [3:0] b);
    logic [6:0] product;
    product = '0;
    for (int i = 0; i < 4; i++)
      if (b[i]) product ^= 7'(a) << i;
    for (int i = 6; i >= 4; i--)
      if (product[i]) product ^= 7'h13 << (i - 4);
    return product[3:0];
  endfunction

  function automatic logic [7:0] change_basis(input logic [7:0] a, input logic [7:0][7:0] basis);
    logic [7:0] result;
    result = '0;
    for (int k = 0; k < 8; k++)
      if (a[k]) result ^= basis[k];
    return result;
  endfunction

  function automatic logic [7:0] gf_inv(input logic [7:0] a);
    logic [7:0] tower;
    logic [3:0] high, low, norm, norm_inverse;
    tower        = change_basis(a, TOWER_BASIS);
    high         = tower[7:4];
    low          = tower[3:0];
    norm         = gf16_mul(gf16_mul(high, high), 4'd8) ^ gf16_mul(high, low) ^ gf16_mul(low, low);
    norm_inverse = GF16_INVERSE[norm];
    return change_basis({gf16_mul(high, norm_inverse), gf16_mul(high ^ low, norm_inverse)}, POLY_BASIS);
  endfunction

endpackage
