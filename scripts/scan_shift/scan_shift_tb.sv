`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = @CHAINS@;
  localparam int NOISE = @NOISE@;
  localparam int CYCLES = @CYCLES@;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [NOISE-1:0] noise = '0;
  wire [CHAINS-1:0] scan_out;

  logic [NOISE+CHAINS-1:0] pattern [CYCLES];
  integer responses;

  @DESIGN@ dut (
@CONNECTIONS@
  );

  always #5 clock = ~clock;

  // Sample and drive on the falling edge, half a period away from capture
  initial begin
    $readmemb("patterns.txt", pattern);
    responses = $fopen("responses.txt", "w");
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      $fdisplay(responses, "%b", scan_out);
      {noise, scan_in} = pattern[cycle];
    end
    $fclose(responses);
    $finish;
  end

endmodule
