// Reset synchroniser with one release register per unit
module ide_reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              reset_in_n,
  input  logic              test_mode,
  output logic [COPIES-1:0] rst_n
);

  logic              stage_1;
  logic              stage_2;
  logic [COPIES-1:0] stage_3;

  // These and the third stages are the only flip-flops with an asynchronous
  // clear. The raw reset pin drives nothing else, so the crossings check sees
  // a plain reset chain.
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage_1 <= 1'b0;
      stage_2 <= 1'b0;
    end else begin
      stage_1 <= 1'b1;
      stage_2 <= stage_1;
    end
  end

  // Every copy of the third stage is placed with the unit it resets, so each
  // synchronous reset tree starts next to its flip-flops. All copies assert
  // at once and release on the same edge.
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    ide_reset_stage u_stage (
      .clk        (clk),
      .reset_in_n (reset_in_n),
      .released   (stage_2),
      .rst_n      (stage_3[copy])
    );
  end

  // Keep the domain out of reset while scan_en is high, so the reset pins
  // have no effect on a shift.
  assign rst_n = stage_3 | {COPIES{test_mode}};

endmodule
