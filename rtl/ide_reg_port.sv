// Register port front end in clk_reg. The request, write flag, address and
// write data are registered here and cross to ide_regs, which answers with its
// own acknowledge and read data. The acknowledge comes back through a
// synchroniser. The read data is captured in the cycle after the synchronised
// acknowledge rises and reg_ack follows a cycle later, so reg_rdata is
// already settled when the requester sees reg_ack.
module ide_reg_port (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,

  output logic        request,
  output logic        request_write,
  output logic [7:0]  request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] acknowledge_data,
  input  logic        irq_level
);

  logic acknowledge_sync;
  logic data_taken;
  logic fields_open;

  // Synchronisers
  ide_sync u_acknowledge_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  ide_sync u_interrupt_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (irq_level),
    .data_out (reg_irq)
  );

  // Request to the core
  // A register reset of the minimum 8 clk_reg cycles (32 ns) outlasts the
  // return to zero on the core side, which sees the request fall within three
  // core cycles and drops its acknowledge one cycle later. So when this side
  // leaves reset, the acknowledge synchroniser samples a settled 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
      fields_open <= 1'b0;
    end else begin
      request <= reg_req && fields_open;
      fields_open <= 1'b1;
    end
  end

  // The fields follow the pins only while no handshake is open and the port
  // is out of reset. They stay frozen through a register reset, because the
  // core can still see the old request for a few cycles after it falls. The
  // reset reaches them through fields_open, which changes only at an edge,
  // because the reset itself is asserted asynchronously and the fields have
  // no reset. The request waits for fields_open too, so the first request
  // after a reset carries the fields loaded with it.
  always_ff @(posedge clk) begin
    if (fields_open && !request && !acknowledge_sync) begin
      request_write <= reg_write;
      request_address <= reg_addr;
      request_data <= reg_wdata;
    end
  end

  // Read data and acknowledge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_taken <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      data_taken <= acknowledge_sync;
      reg_ack <= acknowledge_sync && data_taken;
      if (acknowledge_sync && !data_taken) begin
        reg_rdata <= acknowledge_data;
      end
    end
  end

endmodule
