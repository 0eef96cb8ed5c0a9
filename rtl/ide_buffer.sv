// Row buffer: 512 rows of 256 bits in two row-interleaved banks of four SRAM
// slices, row r in bank r[0] at address r[8:1]. Ciphertext rows pass through a
// short queue per bank, and keystream blocks wait in a FIFO per AES port until
// their row is in the SRAM, when a read-modify-write decrypts the half in place.
// Release reads win every bank they touch, and a pending bit per half row tells
// the release when a row is plain.
module ide_buffer (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              row_write_valid,
  input  logic [8:0]        row_write_row,
  input  logic [255:0]      row_write_data,
  input  logic [1:0]        row_write_cipher,

  input  logic [1:0]        keystream_valid,
  input  logic [1:0][8:0]   keystream_row,
  input  logic [1:0]        keystream_half,
  input  logic [1:0][127:0] keystream_block,
  output logic [1:0][2:0]   keystream_free,

  input  logic              release_read_valid,
  input  logic [8:0]        release_read_row,
  output logic [255:0]      release_read_data,

  input  logic [1:0][8:0]   plain_query_row,
  output logic [1:0]        plain_query_result
);

  // The dispatch reserves an entry for every block that can reach a FIFO before the block enters
  // a pipeline, so the FIFOs only have to cover the issue path, the ring and the decrypt.
  localparam int KEYSTREAM_DEPTH = 4;
  localparam int KEYSTREAM_INDEX = $clog2(KEYSTREAM_DEPTH);

  logic write_bank;

  assign write_bank = row_write_row[0];

  // Write queues
  // Rows of one ring alternate between the banks, but a change of ring can
  // send two rows to one bank back to back. A release read never hits the
  // same bank in two consecutive cycles, so a queue gets a write slot at least
  // every other cycle. A decrypt write-back can take one of those slots, but
  // its read was only issued while the queue was empty. The link brings at
  // most two rows in eight cycles, so the queue never holds more than two.
  // Slot s of bank b is entry 2b+s.
  logic [3:0][255:0] queue_data;
  logic [3:0][7:0]   queue_address;
  logic [1:0]   queue_head;
  logic [1:0]   queue_count [2];
  logic [1:0]   queue_slot_valid [2];
  logic [1:0]   queue_want;
  logic [1:0]   queue_grant;
  logic [255:0] queue_head_data [2];
  logic [7:0]   queue_head_address [2];
  logic         queue_tail;

  assign queue_tail = queue_head[write_bank] ^ queue_count[write_bank][0];

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      queue_want[bank] = queue_count[bank] != 2'd0;
      queue_head_data[bank] = queue_data[{1'(bank), queue_head[bank]}];
      queue_head_address[bank] = queue_address[{1'(bank), queue_head[bank]}];
      for (int slot = 0; slot < 2; slot++) begin
        queue_slot_valid[bank][slot] = queue_count[bank] == 2'd2 || (queue_count[bank] == 2'd1 && queue_head[bank] == 1'(slot));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (row_write_valid) begin
      queue_data[{write_bank, queue_tail}] <= row_write_data;
      queue_address[{write_bank, queue_tail}] <= row_write_row[8:1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_count[0] <= '0;
      queue_count[1] <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (queue_grant[bank]) begin
          queue_head[bank] <= !queue_head[bank];
        end
        if (row_write_valid && write_bank == 1'(bank) && !queue_grant[bank]) begin
          queue_count[bank] <= queue_count[bank] + 2'd1;
        end else if (!(row_write_valid && write_bank == 1'(bank)) && queue_grant[bank]) begin
          queue_count[bank] <= queue_count[bank] - 2'd1;
        end
      end
    end
  end

  // Pending halves
  // A half is pending from the cycle its ciphertext row is taken until its
  // decrypted row has been written back. Every half of a row has been
  // decrypted before the release frees the row, so a set bit always belongs
  // to the current use of the row.
  logic [1:0] pending [512];

  // Keystream FIFOs
  // The row and half of each FIFO head are kept in their own registers so
  // that the decrypt read address does not go through the FIFO read mux.
  // Entry i of port p is entry p * KEYSTREAM_DEPTH + i.
  logic [2*KEYSTREAM_DEPTH-1:0][127:0] keystream_store_block;
  logic [2*KEYSTREAM_DEPTH-1:0][8:0]   keystream_store_row;
  logic [2*KEYSTREAM_DEPTH-1:0]        keystream_store_half;
  logic [1:0][KEYSTREAM_INDEX-1:0]     keystream_write_index;
  logic [1:0][KEYSTREAM_INDEX-1:0]     keystream_read_index;
  logic [1:0][KEYSTREAM_INDEX:0]       keystream_count;
  logic [1:0]   keystream_pop;
  logic [8:0]   head_row [2];
  logic         head_half [2];
  logic [127:0] head_block [2];
  logic [8:0]   next_row [2];
  logic         next_half [2];
  logic [1:0]   head_ready;

  always_comb begin
    for (int port = 0; port < 2; port++) begin
      head_block[port] = keystream_store_block[{1'(port), keystream_read_index[port]}];
      next_row[port] = keystream_store_row[{1'(port), KEYSTREAM_INDEX'(keystream_read_index[port] + KEYSTREAM_INDEX'(1))}];
      next_half[port] = keystream_store_half[{1'(port), KEYSTREAM_INDEX'(keystream_read_index[port] + KEYSTREAM_INDEX'(1))}];
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < 2; port++) begin
      if (keystream_valid[port]) begin
        keystream_store_block[{1'(port), keystream_write_index[port]}] <= keystream_block[port];
        keystream_store_row[{1'(port), keystream_write_index[port]}] <= keystream_row[port];
        keystream_store_half[{1'(port), keystream_write_index[port]}] <= keystream_half[port];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < 2; port++) begin
      if (keystream_valid[port] && (keystream_count[port] == '0 || (keystream_count[port] == (KEYSTREAM_INDEX+1)'(1) && keystream_pop[port]))) begin
        head_row[port] <= keystream_row[port];
        head_half[port] <= keystream_half[port];
      end else if (keystream_pop[port]) begin
        head_row[port] <= next_row[port];
        head_half[port] <= next_half[port];
      end
    end
  end

  // FIFO pointers
  // The free count is a register of its own, because it goes all the way to the dispatch. Its
  // low bit always equals the low bit of the count, as the depth is even, so that bit is taken
  // from the count register.
  logic [KEYSTREAM_INDEX:0] count_next [2];
  logic [1:0][2:1]          keystream_free_upper;

  for (genvar port = 0; port < 2; port++) begin : g_free
    assign keystream_free[port] = {keystream_free_upper[port], keystream_count[port][0]};
  end

  always_comb begin
    for (int port = 0; port < 2; port++) begin
      count_next[port] = keystream_count[port];
      if (keystream_valid[port] && !keystream_pop[port]) begin
        count_next[port] = keystream_count[port] + (KEYSTREAM_INDEX+1)'(1);
      end else if (!keystream_valid[port] && keystream_pop[port]) begin
        count_next[port] = keystream_count[port] - (KEYSTREAM_INDEX+1)'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int port = 0; port < 2; port++) begin
        keystream_write_index[port] <= '0;
        keystream_read_index[port] <= '0;
        keystream_count[port] <= '0;
        keystream_free_upper[port] <= 2'(KEYSTREAM_DEPTH >> 1);
      end
    end else begin
      for (int port = 0; port < 2; port++) begin
        if (keystream_valid[port]) begin
          keystream_write_index[port] <= keystream_write_index[port] + KEYSTREAM_INDEX'(1);
        end
        if (keystream_pop[port]) begin
          keystream_read_index[port] <= keystream_read_index[port] + KEYSTREAM_INDEX'(1);
        end
        keystream_count[port] <= count_next[port];
        keystream_free_upper[port] <= 2'((3'(KEYSTREAM_DEPTH) - 3'(count_next[port])) >> 1);
      end
    end
  end

  // Head readiness
  // Ready is registered to keep the status lookup off the SRAM input path.
  // It can only turn from 0 to 1 while an entry waits, so a value one cycle
  // old is safe. After a pop it is recomputed for the new head. The row may
  // still sit in the write queue, which is fine because a decrypt read never
  // goes to a bank whose queue holds a row.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_ready <= '0;
    end else begin
      for (int port = 0; port < 2; port++) begin
        head_ready[port] <= keystream_count[port] != '0 && !keystream_pop[port] && pending[head_row[port]][head_half[port]];
      end
    end
  end

  // Decrypt engines
  // Each bank has its own read-modify-write engine with one decrypt in
  // flight: the take of a keystream entry into the read stage, the read, the
  // data a cycle later into the write-back register, the write-back, and only
  // then the next take. Both halves of a row are in one bank, so no row is
  // read again before its earlier decrypt is written back. A take only goes
  // to a bank whose write queue is empty. The take and its read share a cycle
  // unless a release read has the bank, and the read is then retried from the
  // stage in the next cycle.
  logic [1:0]              release_hit;
  logic [1:0]              decrypt_take;
  logic [1:0]              read_wait;
  logic [1:0]              read_issue;
  logic [1:0]              read_stage_valid;
  logic [1:0][7:0]         read_stage_address;
  logic [1:0]              read_stage_half;
  logic [1:0][127:0]       read_stage_block;
  logic [1:0]              writeback_valid;
  logic [1:0][7:0]         writeback_address;
  logic [1:0]              writeback_half;
  logic [1:0][255:0]       writeback_data;
  logic [1:0]              writeback_grant;
  logic [1:0]              candidate [2];
  logic [1:0]              decrypt_port;
  logic [1:0]              decrypt_priority;

  // Bank arbitration
  // Priority in a bank: release read, decrypt write-back, queued row write,
  // decrypt read. Everything but the release is chosen from registers, and
  // the release request only cancels an access, which keeps the late release
  // off the keystream queues and the row status.
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      release_hit[bank] = release_read_valid && release_read_row[0] == 1'(bank);
      writeback_grant[bank] = writeback_valid[bank] && !release_hit[bank];
      queue_grant[bank] = queue_want[bank] && !writeback_valid[bank] && !release_hit[bank];
      for (int port = 0; port < 2; port++) begin
        candidate[bank][port] = head_ready[port] && head_row[port][0] == 1'(bank) && !read_wait[bank]
                                && !read_stage_valid[bank] && !writeback_valid[bank] && !queue_want[bank];
      end
      decrypt_port[bank] = candidate[bank] == 2'b10 || (candidate[bank] == 2'b11 && decrypt_priority[bank]);
      decrypt_take[bank] = candidate[bank] != 2'b00;
      read_issue[bank] = (decrypt_take[bank] || (read_wait[bank] && !queue_want[bank])) && !release_hit[bank];
    end
  end

  always_comb begin
    keystream_pop = 2'b00;
    for (int bank = 0; bank < 2; bank++) begin
      if (decrypt_take[bank]) begin
        keystream_pop[decrypt_port[bank]] = 1'b1;
      end
    end
  end

  // A retried read waits for the write queue too, because the queue relies
  // on a decrypt read only being issued while it is empty.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decrypt_priority <= '0;
      read_wait <= '0;
      read_stage_valid <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (decrypt_take[bank]) begin
          decrypt_priority[bank] <= !decrypt_port[bank];
        end
        read_wait[bank] <= (decrypt_take[bank] || read_wait[bank]) && !read_issue[bank];
      end
      read_stage_valid <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (decrypt_take[bank]) begin
        read_stage_address[bank] <= head_row[decrypt_port[bank]][8:1];
        read_stage_half[bank] <= head_half[decrypt_port[bank]];
        read_stage_block[bank] <= head_block[decrypt_port[bank]];
      end
    end
  end

  // SRAM banks
  logic [1:0]   bank_enable;
  logic [1:0]   bank_write;
  logic [7:0]   bank_address [2];
  logic [7:0]   own_address [2];
  logic [255:0] bank_write_data [2];
  logic [255:0] bank_read_data [2];

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      if (writeback_valid[bank]) begin
        own_address[bank] = writeback_address[bank];
      end else if (queue_want[bank]) begin
        own_address[bank] = queue_head_address[bank];
      end else if (read_wait[bank]) begin
        own_address[bank] = read_stage_address[bank];
      end else begin
        own_address[bank] = head_row[decrypt_port[bank]][8:1];
      end

      bank_enable[bank] = release_hit[bank] || writeback_grant[bank] || queue_grant[bank] || read_issue[bank];
      bank_write[bank] = !release_hit[bank] && (writeback_valid[bank] || queue_want[bank]);
      bank_address[bank] = release_hit[bank] ? release_read_row[8:1] : own_address[bank];
      bank_write_data[bank] = writeback_valid[bank] ? writeback_data[bank] : queue_head_data[bank];
    end
  end

  ide_sram u_sram_bank0_slice0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_write_data[0][63:0]),
    .read_data  (bank_read_data[0][63:0])
  );

  ide_sram u_sram_bank0_slice1 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_write_data[0][127:64]),
    .read_data  (bank_read_data[0][127:64])
  );

  ide_sram u_sram_bank0_slice2 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_write_data[0][191:128]),
    .read_data  (bank_read_data[0][191:128])
  );

  ide_sram u_sram_bank0_slice3 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_write_data[0][255:192]),
    .read_data  (bank_read_data[0][255:192])
  );

  ide_sram u_sram_bank1_slice0 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_write_data[1][63:0]),
    .read_data  (bank_read_data[1][63:0])
  );

  ide_sram u_sram_bank1_slice1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_write_data[1][127:64]),
    .read_data  (bank_read_data[1][127:64])
  );

  ide_sram u_sram_bank1_slice2 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_write_data[1][191:128]),
    .read_data  (bank_read_data[1][191:128])
  );

  ide_sram u_sram_bank1_slice3 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_write_data[1][255:192]),
    .read_data  (bank_read_data[1][255:192])
  );

  // Release read data
  // SRAM outputs are only defined in the cycle after an enabled read, so the
  // bank is chosen by the bank that was read and the data is used at once.
  logic release_bank;

  always_ff @(posedge clk) begin
    if (release_read_valid) begin
      release_bank <= release_read_row[0];
    end
  end

  assign release_read_data = bank_read_data[release_bank];

  // Decrypt write-back
  logic [255:0] decrypted_row [2];

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      decrypted_row[bank] = bank_read_data[bank];
      if (read_stage_half[bank]) begin
        decrypted_row[bank][255:128] = bank_read_data[bank][255:128] ^ read_stage_block[bank];
      end else begin
        decrypted_row[bank][127:0] = bank_read_data[bank][127:0] ^ read_stage_block[bank];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writeback_valid <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (read_stage_valid[bank]) begin
          writeback_valid[bank] <= 1'b1;
        end else if (writeback_grant[bank]) begin
          writeback_valid[bank] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (read_stage_valid[bank]) begin
        writeback_address[bank] <= read_stage_address[bank];
        writeback_half[bank] <= read_stage_half[bank];
        writeback_data[bank] <= decrypted_row[bank];
      end
    end
  end

  // Row status
  // A half is cleared in the cycle after its write-back, so that the release
  // request, which can cancel a write-back, does not reach the 1,024 status
  // bits. The release only sees the row as plain a cycle later.
  logic [1:0] written_valid;
  logic [1:0][8:0] written_row;
  logic [1:0] written_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_valid <= '0;
    end else begin
      written_valid <= writeback_grant;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      written_row[bank] <= {writeback_address[bank], 1'(bank)};
      written_half[bank] <= writeback_half[bank];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int row = 0; row < 512; row++) begin
        pending[row] <= 2'b00;
      end
    end else begin
      if (row_write_valid) begin
        pending[row_write_row] <= row_write_cipher;
      end
      for (int bank = 0; bank < 2; bank++) begin
        if (written_valid[bank]) begin
          pending[written_row[bank]][written_half[bank]] <= 1'b0;
        end
      end
    end
  end

  // Plain queries, one per release ring
  for (genvar ring = 0; ring < 2; ring++) begin : g_query
    logic [8:0] query_row;
    logic       query_queued;

    assign query_row = plain_query_row[ring];

    always_comb begin
      query_queued = 1'b0;
      for (int slot = 0; slot < 2; slot++) begin
        if (queue_slot_valid[query_row[0]][slot] && queue_address[{query_row[0], 1'(slot)}] == query_row[8:1]) begin
          query_queued = 1'b1;
        end
      end
    end

    assign plain_query_result[ring] = pending[query_row] == 2'b00 && !query_queued;
  end

  // Invariants
  logic       release_read_last;
  logic       release_bank_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_read_last <= 1'b0;
    end else begin
      release_read_last <= release_read_valid;
    end
    release_bank_last <= release_read_row[0];
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (row_write_valid) begin
        assert (queue_count[write_bank] != 2'd2 || queue_grant[write_bank]);
        assert (pending[row_write_row] == 2'b00);
      end
      for (int port = 0; port < 2; port++) begin
        if (keystream_valid[port]) begin
          assert (keystream_count[port] != (KEYSTREAM_INDEX+1)'(KEYSTREAM_DEPTH) || keystream_pop[port])
            else $error("ide_buffer: keystream FIFO %0d overflow", port);
        end
      end
      if (release_read_valid && release_read_last) begin
        assert (release_read_row[0] != release_bank_last);
      end
      for (int bank = 0; bank < 2; bank++) begin
        if (written_valid[bank] && row_write_valid) begin
          assert (written_row[bank] != row_write_row);
        end
        if (read_stage_valid[bank]) begin
          assert (!writeback_valid[bank]);
        end
        if (read_wait[bank]) begin
          assert (!writeback_valid[bank] && !read_stage_valid[bank]);
        end
      end
    end
  end

endmodule
