// Exhaustive check of the S-box against a behavioural FIPS 197 S-box

module ide_aes_sbox_tb;

  logic [7:0] in_byte;
  logic [7:0] sbox_byte;
  logic [7:0] model_sbox [256];
  int errors = 0;

  ide_aes_sbox u_sbox (
    .in_byte  (in_byte),
    .out_byte (sbox_byte)
  );

  // Behavioural S-box from the GF(2^8) inverse and the affine map
  function automatic logic [7:0] times_two(input logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? 8'h1b : 8'h00);
  endfunction

  function automatic logic [7:0] gf_multiply(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product = 8'h00;
    logic [7:0] power = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) begin
        product ^= power;
      end
      power = times_two(power);
    end
    return product;
  endfunction

  function automatic logic [7:0] rotate_left(input logic [7:0] value, input int amount);
    return (value << amount) | (value >> (8 - amount));
  endfunction

  task automatic build_model_sbox();
    for (int value = 0; value < 256; value++) begin
      logic [7:0] inverse = 8'h00;
      for (int candidate = 1; candidate < 256; candidate++) begin
        if (gf_multiply(8'(value), 8'(candidate)) == 8'h01) begin
          inverse = 8'(candidate);
        end
      end
      model_sbox[value] = inverse ^ rotate_left(inverse, 1) ^ rotate_left(inverse, 2)
                        ^ rotate_left(inverse, 3) ^ rotate_left(inverse, 4) ^ 8'h63;
    end
  endtask

  initial begin
    build_model_sbox();

    // Model spot checks, FIPS 197 Figure 7
    if (model_sbox[8'h00] != 8'h63 || model_sbox[8'h01] != 8'h7c || model_sbox[8'h53] != 8'hed
        || model_sbox[8'h9a] != 8'hb8 || model_sbox[8'hff] != 8'h16) begin
      $display("ERROR: behavioural S-box disagrees with FIPS 197, Figure 7");
      errors++;
    end

    // Every input
    for (int value = 0; value < 256; value++) begin
      in_byte = 8'(value);
      #1;
      if (sbox_byte !== model_sbox[value]) begin
        $display("ERROR: ide_aes_sbox(%h) = %h, expected %h", in_byte, sbox_byte, model_sbox[value]);
        errors++;
      end
    end

    $display("ide_aes_sbox_tb: 256 inputs, %0d errors", errors);
    if (errors == 0) begin
      $display("UNIT PASS");
      $finish;
    end else begin
      $display("UNIT FAIL");
      $fatal(1);
    end
  end

endmodule
