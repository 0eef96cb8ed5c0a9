// AES S-box (SubBytes) in composite-field form, about half the cells of a 256-entry table.
// We invert through the subfield GF(2^4) as x^-1 = x^16 * (x^17)^-1. The norm x^17 is quadratic in the
// input, so each of its four bits is a sum of four products of short input XORs, and its inverse is a
// four-input function. Each output bit is then a sum of four products of an inverse bit with a linear
// form of the input, and these forms already contain x^16 and the affine map.
module ide_aes_sbox (
  input  logic [7:0] in_byte,
  output logic [7:0] out_byte
);

  // ABC maps this XOR-heavy logic quite differently after nets are renamed or reordered, by up
  // to a third in cell count, so we keep the numbering as derived and recheck the size after edits.
  logic [18:0] top;
  logic [32:0] bottom;
  logic [15:0] product;
  logic [3:0]  norm;
  logic [3:0]  inverse;

  // Input forms for the norm
  assign top[0] = in_byte[0] ^ in_byte[2];
  assign top[1] = in_byte[1] ^ in_byte[3];
  assign top[2] = in_byte[0] ^ in_byte[4];
  assign top[3] = in_byte[1] ^ in_byte[4];
  assign top[4] = in_byte[3] ^ in_byte[4];
  assign top[5] = in_byte[0] ^ in_byte[5];
  assign top[6] = in_byte[2] ^ in_byte[5];
  assign top[7] = in_byte[3] ^ in_byte[5];
  assign top[8] = in_byte[4] ^ in_byte[5];
  assign top[9] = in_byte[0] ^ in_byte[6];
  assign top[10] = in_byte[1] ^ in_byte[6];
  assign top[11] = in_byte[3] ^ in_byte[6];
  assign top[12] = in_byte[4] ^ in_byte[6];
  assign top[13] = in_byte[5] ^ in_byte[6];
  assign top[14] = in_byte[1] ^ in_byte[7];
  assign top[15] = in_byte[2] ^ in_byte[7];
  assign top[16] = in_byte[4] ^ in_byte[7];
  assign top[17] = in_byte[6] ^ in_byte[7];
  assign top[18] = top[9] ^ in_byte[2];

  // Input forms for the output products
  assign bottom[0] = in_byte[2] ^ in_byte[3];
  assign bottom[1] = in_byte[1] ^ in_byte[5];
  assign bottom[2] = in_byte[4] ^ in_byte[6];
  assign bottom[3] = in_byte[7] ^ bottom[1];
  assign bottom[4] = in_byte[3] ^ bottom[3];
  assign bottom[5] = in_byte[0] ^ bottom[0];
  assign bottom[6] = bottom[2] ^ bottom[5];
  assign bottom[7] = in_byte[5] ^ bottom[6];
  assign bottom[8] = bottom[4] ^ bottom[5];
  assign bottom[9] = in_byte[4] ^ bottom[8];
  assign bottom[10] = in_byte[7] ^ bottom[7];
  assign bottom[11] = bottom[9] ^ bottom[10];
  assign bottom[12] = in_byte[6] ^ bottom[10];
  assign bottom[13] = in_byte[4] ^ bottom[10];
  assign bottom[14] = in_byte[5] ^ bottom[11];
  assign bottom[15] = bottom[5] ^ bottom[12];
  assign bottom[16] = in_byte[5] ^ bottom[13];
  assign bottom[17] = in_byte[0] ^ bottom[13];
  assign bottom[18] = bottom[4] ^ bottom[16];
  assign bottom[19] = bottom[7] ^ bottom[17];
  assign bottom[20] = in_byte[3] ^ bottom[15];
  assign bottom[21] = in_byte[0] ^ bottom[7];
  assign bottom[22] = in_byte[2] ^ bottom[21];
  assign bottom[23] = in_byte[1] ^ bottom[21];
  assign bottom[24] = bottom[9] ^ bottom[21];
  assign bottom[25] = bottom[4] ^ bottom[21];
  assign bottom[26] = bottom[14] ^ bottom[24];
  assign bottom[27] = in_byte[7] ^ bottom[22];
  assign bottom[28] = in_byte[5] ^ bottom[27];
  assign bottom[29] = bottom[13] ^ bottom[25];
  assign bottom[30] = in_byte[1] ^ bottom[29];
  assign bottom[31] = bottom[12] ^ bottom[22];
  assign bottom[32] = bottom[6] ^ bottom[31];

  // Norm x^17 in GF(2^4)
  // The inverted operands take up the linear terms of each quadratic form.
  assign product[0] = ~in_byte[2] & ~top[14];
  assign product[1] = top[4] & ~top[6];
  assign product[2] = top[5] & top[15];
  assign product[3] = top[7] & ~top[9];
  assign product[4] = top[0] & ~top[10];
  assign product[5] = ~top[2] & ~top[8];
  assign product[6] = top[3] & ~in_byte[6];
  assign product[7] = ~top[11] & top[16];
  assign product[8] = ~in_byte[1] & ~top[13];
  assign product[9] = top[0] & ~in_byte[7];
  assign product[10] = top[1] & ~top[15];
  assign product[11] = top[5] & top[12];
  assign product[12] = in_byte[0] & in_byte[6];
  assign product[13] = top[4] & ~top[14];
  assign product[14] = top[6] & top[17];
  assign product[15] = ~top[8] & ~top[18];

  assign norm[0] = ~((product[0] ^ product[1]) ^ (product[2] ^ product[3]));
  assign norm[1] = ~((product[4] ^ product[5]) ^ (product[6] ^ product[7]));
  assign norm[2] = ~((product[8] ^ product[9]) ^ (product[10] ^ product[11]));
  assign norm[3] = ~((product[12] ^ product[13]) ^ (product[14] ^ product[15]));

  // GF(2^4) inverse
  // The norm and inverse bits are coordinates in bases picked for short input forms, not in a
  // polynomial basis, so these equations hold only together with the forms above.
  assign inverse[0] = norm[0] ^ norm[1] ^ (norm[0] & norm[2]) ^ (norm[1] & norm[2]) ^ (norm[0] & norm[1] & norm[2]) ^ norm[3] ^ (norm[1] & norm[3]) ^ (norm[0] & norm[2] & norm[3]) ^ (norm[1] & norm[2] & norm[3]);
  assign inverse[1] = norm[1] ^ (norm[1] & norm[2]) ^ (norm[0] & norm[1] & norm[2]) ^ norm[3] ^ (norm[0] & norm[1] & norm[3]) ^ (norm[2] & norm[3]) ^ (norm[0] & norm[2] & norm[3]);
  assign inverse[2] = norm[0] ^ (norm[0] & norm[1]) ^ norm[2] ^ (norm[0] & norm[2]) ^ (norm[1] & norm[2]) ^ norm[3] ^ (norm[0] & norm[2] & norm[3]) ^ (norm[1] & norm[2] & norm[3]);
  assign inverse[3] = norm[2] ^ (norm[0] & norm[2]) ^ norm[3] ^ (norm[0] & norm[1] & norm[3]) ^ (norm[2] & norm[3]) ^ (norm[0] & norm[2] & norm[3]) ^ (norm[1] & norm[2] & norm[3]);

  // Output products and affine constant
  assign out_byte[0] = ~(((inverse[0] & bottom[18]) ^ (inverse[1] & bottom[22])) ^ ((inverse[2] & bottom[19]) ^ (inverse[3] & bottom[11])));
  assign out_byte[1] = ~(((inverse[0] & bottom[10]) ^ (inverse[1] & bottom[16])) ^ ((inverse[2] & bottom[14]) ^ (inverse[3] & bottom[15])));
  assign out_byte[2] = ((inverse[0] & bottom[7]) ^ (inverse[1] & bottom[8])) ^ ((inverse[2] & bottom[10]) ^ (inverse[3] & bottom[14]));
  assign out_byte[3] = ((inverse[0] & bottom[24]) ^ (inverse[1] & bottom[28])) ^ ((inverse[2] & bottom[13]) ^ (inverse[3] & bottom[32]));
  assign out_byte[4] = ((inverse[0] & bottom[4]) ^ (inverse[1] & bottom[1])) ^ ((inverse[2] & bottom[17]) ^ (inverse[3] & bottom[9]));
  assign out_byte[5] = ~(((inverse[0] & bottom[12]) ^ (inverse[1] & bottom[27])) ^ ((inverse[2] & bottom[26]) ^ (inverse[3] & bottom[6])));
  assign out_byte[6] = ~(((inverse[0] & bottom[23]) ^ (inverse[1] & bottom[0])) ^ ((inverse[2] & bottom[3]) ^ (inverse[3] & in_byte[1])));
  assign out_byte[7] = ((inverse[0] & bottom[2]) ^ (inverse[1] & bottom[20])) ^ ((inverse[2] & bottom[30]) ^ (inverse[3] & bottom[25]));

endmodule
