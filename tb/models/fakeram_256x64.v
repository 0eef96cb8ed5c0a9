// Simulation model of the kit's fakeram_256x64 macro. A write replaces the word.
module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [63:0] rd_out;
  input      [7:0]  addr_in;
  input             we_in;
  input      [63:0] wd_in;
  input             clk;
  input             ce_in;

  reg [63:0] mem [0:255];

  integer word;

  // An unknown enable, write enable or address spoils the whole array, as in
  // the kit's model. A cycle with ce_in low leaves rd_out unknown.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && ^{we_in, addr_in} !== 1'bx) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else if (ce_in === 1'b0) begin
      rd_out <= 64'bx;
    end else begin
      for (word = 0; word < 256; word = word + 1) begin
        mem[word] <= 64'bx;
      end
      rd_out <= 64'bx;
    end
  end

endmodule
