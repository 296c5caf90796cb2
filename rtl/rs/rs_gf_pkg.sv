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

  // alpha^(first + i) in bits 8i+7..8i, for i = 0..15
  function automatic logic [127:0] gf_alpha_powers(input int first);
    logic [127:0] table_out;
    logic [7:0]   value;
    value = 8'h01;
    for (int e = 0; e < first; e++)
      value = gf_mul(value, 8'h02);
    for (int i = 0; i < 16; i++) begin
      table_out[8*i +: 8] = value;
      value               = gf_mul(value, 8'h02);
    end
    return table_out;
  endfunction

  // ==========================================================================
  // Inverse through GF((2^4)^2)
  // ==========================================================================

  // TOWER_BASIS holds the powers of 0x21, a root of the field polynomial in
  // GF(16)[y]/(y^2 + y + 8) with GF(16) over x^4 + x + 1. This inverse takes
  // about a quarter of the LUTs of a 256-entry table.
  localparam logic [63:0] TOWER_BASIS  = 64'h13_4F_C8_3D_2B_47_21_01;
  localparam logic [63:0] POLY_BASIS   = 64'hB6_D2_03_CF_44_99_4E_01;
  localparam logic [63:0] GF16_INVERSE = 64'h8_3_4_A_5_C_2_F_6_7_B_D_E_9_1_0;

  function automatic logic [3:0] gf16_mul(input logic [3:0] a, input logic [3:0] b);
    logic [6:0] product;
    product = '0;
    for (int i = 0; i < 4; i++)
      if (b[i]) product ^= 7'(a) << i;
    for (int i = 6; i >= 4; i--)
      if (product[i]) product ^= 7'h13 << (i - 4);
    return product[3:0];
  endfunction

  function automatic logic [7:0] change_basis(input logic [7:0] a, input logic [63:0] basis);
    logic [7:0] result;
    result = '0;
    for (int k = 0; k < 8; k++)
      if (a[k]) result ^= basis[8*k +: 8];
    return result;
  endfunction

  // Inverse in two steps for a register between them: gf_inv_norm returns the
  // tower form and its norm, gf_inv_finish the inverse in polynomial basis.
  function automatic logic [11:0] gf_inv_norm(input logic [7:0] a);
    logic [7:0] tower;
    logic [3:0] high, low;
    tower = change_basis(a, TOWER_BASIS);
    high  = tower[7:4];
    low   = tower[3:0];
    return {tower, gf16_mul(gf16_mul(high, high), 4'd8) ^ gf16_mul(high, low) ^ gf16_mul(low, low)};
  endfunction

  function automatic logic [7:0] gf_inv_finish(input logic [11:0] tower_norm);
    logic [3:0] high, low, norm_inverse;
    high         = tower_norm[11:8];
    low          = tower_norm[7:4];
    norm_inverse = GF16_INVERSE[4*tower_norm[3:0] +: 4];
    return change_basis({gf16_mul(high, norm_inverse), gf16_mul(high ^ low, norm_inverse)}, POLY_BASIS);
  endfunction

endpackage
