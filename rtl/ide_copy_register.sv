// One copy of a register that fans out to many loads
module ide_copy_register (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  // A module of its own, because synthesis would merge equal flip-flops
  // inside one module into a single one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q <= 1'b0;
    end else begin
      q <= d;
    end
  end

endmodule
