// Four-state check of the ide_rx control outputs after reset (Icarus Verilog)
`timescale 1ns/1ps

module ide_rx_xcheck_tb;
  reg clk_core = 1'b0;
  reg clk_reg = 1'b0;
  reg rst_core_n = 1'b1;
  reg rst_reg_n = 1'b1;
  reg scan_en = 1'b0;
  reg link_valid = 1'b0;
  reg [255:0] link_data = 256'h0;
  reg [1:0] link_start = 2'b00;
  reg [2:0] link_start_dw0 = 3'd0;
  reg [2:0] link_start_dw1 = 3'd0;
  reg [1:0] link_end = 2'b00;
  reg [2:0] link_end_dw0 = 3'd0;
  reg [2:0] link_end_dw1 = 3'd0;
  reg fab_ready = 1'b1;
  reg reg_req = 1'b0;
  reg reg_write = 1'b0;
  reg [7:0] reg_addr = 8'h00;
  reg [31:0] reg_wdata = 32'h0;
  wire crd_valid;
  wire [1:0] crd_type;
  wire [4:0] crd_data;
  wire crd_ready;
  wire fab_valid;
  wire [255:0] fab_data;
  wire fab_sop;
  wire fab_eop;
  wire fab_abort;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire reg_irq;

  ide_rx dut (
    .clk_core(clk_core),
    .clk_reg(clk_reg),
    .rst_core_n(rst_core_n),
    .rst_reg_n(rst_reg_n),
    .scan_en(scan_en),
    .link_valid(link_valid),
    .link_data(link_data),
    .link_start(link_start),
    .link_start_dw0(link_start_dw0),
    .link_start_dw1(link_start_dw1),
    .link_end(link_end),
    .link_end_dw0(link_end_dw0),
    .link_end_dw1(link_end_dw1),
    .fab_ready(fab_ready),
    .fab_np_ready(1'b1),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .crd_valid(crd_valid),
    .crd_type(crd_type),
    .crd_data(crd_data),
    .crd_ready(crd_ready),
    .fab_valid(fab_valid),
    .fab_data(fab_data),
    .fab_sop(fab_sop),
    .fab_eop(fab_eop),
    .fab_abort(fab_abort),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_irq(reg_irq)
  );

  // Clocks
  always #0.5 clk_core = ~clk_core;

  initial begin
    #1.3;
    forever #2.0 clk_reg = ~clk_reg;
  end

  // Checks start one edge after the reset has been seen
  integer failures = 0;
  integer core_checks = 0;
  integer reg_checks = 0;
  reg core_acted = 1'b0;
  reg core_judged = 1'b0;
  reg reg_acted = 1'b0;
  reg reg_judged = 1'b0;

  always @(posedge clk_core) begin
    if (core_judged) begin
      core_checks = core_checks + 1;
      if (^{crd_valid, crd_ready, fab_valid, fab_sop, fab_eop, fab_abort} === 1'bx) begin
        failures = failures + 1;
        if (failures <= 10)
          $display("X or Z at %0.1f ns: crd_valid %b crd_ready %b fab_valid %b fab_sop %b fab_eop %b fab_abort %b",
                   $realtime, crd_valid, crd_ready, fab_valid, fab_sop, fab_eop, fab_abort);
      end
    end
    if (core_acted)
      core_judged = 1'b1;
    if (rst_core_n === 1'b0)
      core_acted = 1'b1;
  end

  always @(posedge clk_reg) begin
    if (reg_judged) begin
      reg_checks = reg_checks + 1;
      if (^{reg_ack, reg_irq} === 1'bx) begin
        failures = failures + 1;
        if (failures <= 10)
          $display("X or Z at %0.1f ns: reg_ack %b reg_irq %b", $realtime, reg_ack, reg_irq);
      end
    end
    if (reg_acted)
      reg_judged = 1'b1;
    if (rst_reg_n === 1'b0)
      reg_acted = 1'b1;
  end

  // Four-phase access on the falling edges of clk_reg
  task register_access(input write, input [7:0] address, input [31:0] data);
    integer waited;
    begin
      @(negedge clk_reg);
      reg_write = write;
      reg_addr = address;
      reg_wdata = data;
      @(negedge clk_reg);
      reg_req = 1'b1;
      waited = 0;
      while (reg_ack !== 1'b1 && waited < 500) begin
        @(negedge clk_reg);
        waited = waited + 1;
      end
      reg_req = 1'b0;
      while (reg_ack !== 1'b0 && waited < 1000) begin
        @(negedge clk_reg);
        waited = waited + 1;
      end
      if (waited >= 500) begin
        failures = failures + 1;
        $display("no acknowledge for address %h", address);
      end
    end
  endtask

  // One beat on the falling edge of clk_core, then seven idle cycles
  task link_beat(input [1:0] starts, input [2:0] start0, input [2:0] start1, input [1:0] ends,
                 input [2:0] end0, input [2:0] end1, input [255:0] data);
    begin
      @(negedge clk_core);
      link_valid = 1'b1;
      link_data = data;
      link_start = starts;
      link_start_dw0 = start0;
      link_start_dw1 = start1;
      link_end = ends;
      link_end_dw0 = end0;
      link_end_dw1 = end1;
      @(negedge clk_core);
      link_valid = 1'b0;
      link_start = 2'b00;
      link_end = 2'b00;
      repeat (6)
        @(negedge clk_core);
    end
  endtask

  // A 7 DW read whose MAC is wrong: prefix for sub-stream 1, stream 0x5A
  function [255:0] read_beat(input [31:0] tag);
    begin
      read_beat = 256'h0;
      read_beat[31:0] = 32'h5A01_8092;
      read_beat[63:32] = 32'h0100_0000;
      read_beat[95:64] = tag;
      read_beat[127:96] = 32'h0000_1000;
      read_beat[223:128] = {tag, tag, tag};
    end
  endfunction

  integer i;

  initial begin
    // asserting edges after time 0 reach the asynchronous clears
    #0.2;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    #20.0;
    rst_core_n = 1'b1;
    #20.0;
    rst_reg_n = 1'b1;

    // program the engine
    register_access(1'b1, 8'h03, 32'h5A);
    register_access(1'b1, 8'h05, 32'h0010_1020);
    register_access(1'b1, 8'h06, 32'd256);
    register_access(1'b1, 8'h07, 32'd16);
    register_access(1'b1, 8'h08, 32'd64);
    for (i = 0; i < 11; i = i + 1)
      register_access(1'b1, 8'h60 + i, 32'h1234_5678 * (i + 1));
    register_access(1'b1, 8'h01, 32'h3);
    register_access(1'b1, 8'h04, 32'h3F);
    repeat (300)
      @(negedge clk_core);

    // traffic that fails its MAC, then more that is dropped
    for (i = 0; i < 6; i = i + 1)
      link_beat(2'b01, 3'd0, 3'd0, 2'b01, 3'd6, 3'd0, read_beat(i));
    repeat (200)
      @(negedge clk_core);
    register_access(1'b0, 8'h02, 32'h0);
    register_access(1'b1, 8'h02, 32'h3);

    // each reset alone, then both
    fab_ready = 1'b0;
    link_beat(2'b01, 3'd0, 3'd0, 2'b01, 3'd6, 3'd0, read_beat(32'h77));
    #3.7;
    rst_core_n = 1'b0;
    #16.0;
    rst_core_n = 1'b1;
    fab_ready = 1'b1;
    repeat (50)
      @(negedge clk_core);
    #1.1;
    rst_reg_n = 1'b0;
    #32.0;
    rst_reg_n = 1'b1;
    register_access(1'b0, 8'h00, 32'h0);
    #2.3;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    #32.0;
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    register_access(1'b0, 8'h02, 32'h0);
    repeat (200)
      @(negedge clk_core);

    if (failures == 0 && core_checks > 1000 && reg_checks > 200)
      $display("XCHECK PASS (%0d clk_core and %0d clk_reg edges checked)", core_checks, reg_checks);
    else
      $display("XCHECK FAIL (%0d findings, %0d clk_core and %0d clk_reg edges checked)", failures, core_checks,
               reg_checks);
    $finish;
  end

  initial begin
    #200000.0;
    $display("XCHECK FAIL (watchdog)");
    $finish;
  end

endmodule
