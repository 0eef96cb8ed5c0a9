// Reset synchroniser: asserts at once, releases on the second clock edge.
module ide_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage_1;
  logic stage_2;

  // These are the only flip-flops with an asynchronous clear. The raw reset
  // pin drives nothing else, so the crossings check sees a plain reset chain.
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage_1 <= 1'b0;
      stage_2 <= 1'b0;
    end else begin
      stage_1 <= 1'b1;
      stage_2 <= stage_1;
    end
  end

  // Keep the domain out of reset while scan_en is high, so the reset pins
  // have no effect on a shift.
  assign rst_n = stage_2 | test_mode;

endmodule
