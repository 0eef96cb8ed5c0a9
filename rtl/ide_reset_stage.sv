// Last stage of the reset synchroniser, one instance for each unit it resets
module ide_reset_stage (
  input  logic clk,
  input  logic reset_in_n,
  input  logic released,
  output logic rst_n
);

  // Each copy is a module of its own, because synthesis would merge equal
  // flip-flops inside one module into a single one.
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      rst_n <= 1'b0;
    end else begin
      rst_n <= released;
    end
  end

endmodule
