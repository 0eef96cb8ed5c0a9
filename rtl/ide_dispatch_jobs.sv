// Payload jobs of one AES pipeline, which are the TLPs with payload beyond block 0 in arrival
// order. The head job offers its next block once the block's row has been written, so the
// keystream normally reaches the buffer after its ciphertext.
module ide_dispatch_jobs #(
  parameter int JOBS = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        push_valid,
  input  logic [2:0]  push_slot,
  input  logic [7:0]  push_counter_low,
  input  logic        push_ring,
  input  logic [9:0]  push_first_row,
  input  logic [3:0]  push_last_block,
  input  logic [7:0]  push_offset,

  input  logic        truncate_valid,
  input  logic [3:0]  truncate_last_block,

  input  logic [9:0]  pc_written,
  input  logic [9:0]  np_written,

  output logic        request_valid,
  output logic [2:0]  request_slot,
  output logic [7:0]  request_counter_low,
  output logic [7:0]  request_block_counter,
  output logic [8:0]  request_row,
  output logic        request_half,
  input  logic        request_ready,

  output logic        full,
  output logic [6:0]  queued,
  output logic [5:0]  slot_mask
);

  localparam int INDEX = $clog2(JOBS);

  logic [2:0]     job_slot [JOBS];
  logic [7:0]     job_counter_low [JOBS];
  logic [9:0]     job_first_row [JOBS];
  logic [JOBS-1:0] job_ring;
  logic [3:0]     job_last_block [JOBS];
  logic [7:0]     job_offset [JOBS];
  logic [JOBS-1:0] job_valid;

  logic [INDEX-1:0] head;
  logic [INDEX-1:0] tail;
  logic [INDEX-1:0] newest;
  logic [INDEX:0]   count;
  logic [3:0]       next_block;

  assign newest = tail - INDEX'(1);

  // A truncation is applied a cycle late. The blocks it removes can't be eligible yet, and no job
  // is pushed in the cycle after an end.
  logic       truncate_pending;
  logic [3:0] truncate_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      truncate_pending <= 1'b0;
    end else begin
      truncate_pending <= truncate_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (truncate_valid) begin
      truncate_last <= truncate_last_block;
    end
  end
  assign full = count == (INDEX+1)'(JOBS);

  // Head block
  // Positions are a lap bit over the row number. The non-posted ring is rows 448 to 511 and
  // the other ring rows 0 to 447, so the row after the end of a ring is its first row again.
  logic [4:0] row_offset;
  logic [9:0] row_sum;
  logic       row_wrap;
  logic [8:0] row_number;
  logic       row_lap;
  logic [9:0] ring_written;
  logic       row_written;
  logic       head_done;

  assign row_offset = ({1'b0, next_block} + 5'd1) >> 1;
  assign row_sum = {1'b0, job_first_row[head][8:0]} + 10'(row_offset);
  assign row_wrap = row_sum >= (job_ring[head] ? 10'd512 : 10'd448);
  assign row_number = 9'(row_wrap ? row_sum - (job_ring[head] ? 10'd64 : 10'd448) : row_sum);
  assign row_lap = job_first_row[head][9] ^ row_wrap;
  assign ring_written = job_ring[head] ? np_written : pc_written;
  assign row_written = row_lap == ring_written[9] ? row_number < ring_written[8:0] : row_number >= ring_written[8:0];
  assign head_done = count != '0 && next_block > job_last_block[head];

  assign request_valid = count != '0 && !head_done && row_written;
  assign request_slot = job_slot[head];
  assign request_counter_low = job_counter_low[head];
  assign request_block_counter = job_offset[head] + 8'(next_block) + 8'd2;
  assign request_row = row_number;
  assign request_half = !next_block[0];

  wire issue = request_valid && request_ready;
  wire pop = head_done || (issue && next_block == job_last_block[head]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      next_block <= 4'd1;
      job_valid <= '0;
    end else begin
      if (pop) begin
        head <= head + INDEX'(1);
        next_block <= 4'd1;
        job_valid[head] <= 1'b0;
      end else if (issue) begin
        next_block <= next_block + 4'd1;
      end
      if (push_valid) begin
        tail <= tail + INDEX'(1);
        job_valid[tail] <= 1'b1;
      end
      count <= count + (INDEX+1)'(push_valid) - (INDEX+1)'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push_valid) begin
      job_slot[tail] <= push_slot;
      job_counter_low[tail] <= push_counter_low;
      job_first_row[tail] <= push_first_row;
      job_ring[tail] <= push_ring;
      job_last_block[tail] <= push_last_block;
      job_offset[tail] <= push_offset;
    end else if (truncate_pending && truncate_last < job_last_block[newest]) begin
      job_last_block[newest] <= truncate_last;
    end
  end

  // Blocks still to issue, which only balance the pipelines, so issues are counted a cycle late.
  logic [6:0] truncated_blocks;
  logic       issued;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued <= 1'b0;
    end else begin
      issued <= issue;
    end
  end

  assign truncated_blocks = (truncate_pending && !push_valid && truncate_last < job_last_block[newest])
                            ? 7'(job_last_block[newest] - truncate_last) : 7'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued <= 7'd0;
    end else begin
      queued <= queued + (push_valid ? 7'(push_last_block) : 7'd0) - 7'(issued) - truncated_blocks;
    end
  end

  always_comb begin
    slot_mask = '0;
    for (int index = 0; index < JOBS; index++) begin
      if (job_valid[index]) begin
        slot_mask[job_slot[index]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push_valid && full && !pop))
        else $error("ide_dispatch_jobs: job queue overrun");
      assert (!(truncate_pending && count == '0))
        else $error("ide_dispatch_jobs: truncate with no job");
      assert (!(truncate_pending && push_valid))
        else $error("ide_dispatch_jobs: push in the cycle of a truncation");
    end
  end

endmodule
