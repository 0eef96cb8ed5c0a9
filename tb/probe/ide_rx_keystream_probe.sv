// Keystream reservations and FIFO depth, for the comparison of a mutant copy
module probe_keystream_issue (
  input logic clk,
  input logic rst_n,
  input logic [1:0] available,
  input logic [1:0] space,
  input logic prefetch_valid,
  input logic prefetch_pipe,
  input logic prefetch_deferred,
  input logic prefetch_keystream,
  input logic [1:0] aes_busy
);
  longint held = 0;

  always @(posedge clk)
    if (rst_n && available[prefetch_pipe] && prefetch_valid && !prefetch_deferred
        && prefetch_keystream && !space[prefetch_pipe])
      held++;

  final $display("PROBE block 0 request of the prefetch without keystream space %0d times", held);
endmodule

module probe_keystream_fifo (
  input logic clk,
  input logic rst_n,
  input logic [1:0] keystream_valid,
  input logic [1:0][2:0] keystream_count
);
  int deepest = 0;

  always @(posedge clk)
    if (rst_n)
      for (int port = 0; port < 2; port++)
        if (keystream_valid[port] && int'(keystream_count[port]) + 1 > deepest)
          deepest = int'(keystream_count[port]) + 1;

  final $display("PROBE keystream FIFO depth reached %0d", deepest);
endmodule

bind ide_dispatch_issue probe_keystream_issue probe_issue (.*);
bind ide_buffer probe_keystream_fifo probe_fifo (.*);
