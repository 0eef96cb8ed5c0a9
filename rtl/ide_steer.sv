// The beat is registered at the port, and in the same cycle we set up its two lanes. Lane 0 is
// the TLP that continues from the previous beat, or else the first one to start, and lane 1 is
// the second. One item (a header, a payload block, or the end with the MAC) is then cut every
// other cycle from a window of the beat and the previous beat's last three DWs, so GHASH never
// sees an accumulator in two cycles running and a beat needs four items at most.
module ide_steer (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         link_valid,
  input  logic [255:0] link_data,
  input  logic [1:0]   link_start,
  input  logic [2:0]   link_start_dw0,
  input  logic [2:0]   link_start_dw1,
  input  logic [1:0]   link_end,
  input  logic [2:0]   link_end_dw0,
  input  logic [2:0]   link_end_dw1,
  input  logic         crd_ready,

  input  logic [7:0]   length_header_bytes [2],
  input  logic [11:0]  length_payload_bytes [2],

  output logic         next_valid,
  output logic         next_context,
  output logic         next_head,
  output logic         next_data,
  output logic         next_mac,
  output logic         next_mismatch,
  output logic [31:0]  next_prefix,
  output logic         next_header0_valid,
  output logic [31:0]  next_header0,

  output logic         opener_valid,
  output logic         opener_key_set,
  output logic         opener_ahead,

  output logic         item_valid,
  output logic         item_context,
  output logic         item_head,
  output logic         item_data,
  output logic         item_last,
  output logic         item_mac_valid,
  output logic         item_mismatch,
  output logic [3:0]   item_block_index,
  output logic         item_final,
  output logic [127:0] item_block,
  output logic [95:0]  item_mac,

  output logic         busy
);

  typedef struct packed {
    logic              active;
    logic              context_id;
    logic [31:0]       prefix;
    logic              have_header0;
    logic [31:0]       header0;
    logic              head_done;
    logic              end_done;
    logic              end_here;
    logic [2:0]        end_position;
    logic [4:0]        next_block;
    logic [4:0]        blocks;
    logic [6:0]        remaining;
    // Positions relative to DW 0 of the current beat
    logic signed [8:0] head_start;
    logic signed [8:0] header_end;
    logic signed [8:0] block_start;
    logic signed [8:0] block_end;
    logic signed [8:0] payload_end;
    logic signed [8:0] expected_end;
  } lane_t;

  typedef struct packed {
    logic              valid;
    logic              lane;
    logic              head;
    logic              data;
    logic signed [5:0] start;
    logic [3:0]        mask;
  } cut_t;

  // Payload DWs, or 0 for a length that dispatch rejects anyway
  function automatic logic [6:0] payload_dws(input logic has_data, input logic [9:0] length);
    if (has_data && length != 10'd0 && length <= 10'd64) begin
      return length[6:0];
    end
    return 7'd0;
  endfunction

  function automatic logic [3:0] thermometer(input logic [6:0] count);
    return count >= 7'd4 ? 4'b1111 : (count == 7'd3 ? 4'b0111 : (count == 7'd2 ? 4'b0011 : (count == 7'd1 ? 4'b0001 : 4'b0000)));
  endfunction

  // Positions of a TLP whose prefix is at position base
  typedef struct packed {
    logic [4:0]        blocks;
    logic [6:0]        remaining;
    logic signed [8:0] header_end;
    logic signed [8:0] block_start;
    logic signed [8:0] block_end;
    logic signed [8:0] payload_end;
    logic signed [8:0] expected_end;
  } shape_t;

  function automatic shape_t place(input logic four_dw, input logic has_data, input logic [9:0] length,
                                   input logic mac, input logic signed [8:0] base);
    shape_t     shape;
    logic [2:0] header;
    logic [6:0] payload;
    logic [6:0] first;
    header = four_dw ? 3'd4 : 3'd3;
    payload = payload_dws(has_data, length);
    first = payload > 7'd4 ? 7'd4 : payload;
    shape.blocks = 5'((payload + 7'd3) >> 2);
    shape.remaining = payload;
    shape.header_end = base + 9'(header);
    shape.block_start = base + 9'(header) + 9'sd1;
    shape.block_end = base + 9'(header) + 9'(first);
    shape.payload_end = base + 9'(header) + 9'(payload);
    shape.expected_end = base + 9'(header) + 9'(payload) + (mac ? 9'sd3 : 9'sd0);
    return shape;
  endfunction

  // A position far behind the beat stops moving, so an overlong TLP can't wrap around.
  function automatic logic signed [8:0] behind(input logic signed [8:0] position);
    return position < -9'sd100 ? position : position - 9'sd8;
  endfunction

  // Next cut of a lane
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic cut_t lane_cut(input lane_t lane, input logic lane_index);
    cut_t              cut;
    logic signed [8:0] last_position;
    last_position = lane.end_here ? 9'(lane.end_position) : 9'sd7;
    cut = '0;
    cut.lane = lane_index;
    if (!lane.active || lane.end_done) begin
      cut.valid = 1'b0;
    end else if (!lane.head_done) begin
      cut.valid = (lane.have_header0 && lane.header_end <= last_position) || lane.end_here;
      cut.head = 1'b1;
      cut.start = 6'(lane.head_start);
      cut.mask = lane.have_header0 ? {lane.header0[5], 3'b111} : 4'b0000;
    end else if (lane.next_block < lane.blocks && lane.block_end <= last_position) begin
      cut.valid = 1'b1;
      cut.data = 1'b1;
      cut.start = 6'(lane.block_start);
      cut.mask = thermometer(lane.remaining);
    end else if (lane.end_here) begin
      cut.valid = 1'b1;
      cut.start = 6'(9'(lane.end_position) - 9'sd2);
      cut.mask = 4'b0111;
    end
    return cut;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic [31:0] beat_dw(input logic [255:0] data, input logic [2:0] index);
    return data[32*index +: 32];
  endfunction

  // Input register
  logic         beat_fresh;
  logic [255:0] beat_data;
  logic [1:0]   beat_start;
  logic [2:0]   beat_start_dw0;
  logic [2:0]   beat_start_dw1;
  logic [1:0]   beat_end;
  logic [2:0]   beat_end_dw0;
  logic [2:0]   beat_end_dw1;
  logic [95:0]  carry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_fresh <= 1'b0;
    end else begin
      beat_fresh <= link_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (link_valid) begin
      beat_data <= link_data;
      beat_start <= link_start;
      beat_start_dw0 <= link_start_dw0;
      beat_start_dw1 <= link_start_dw1;
      beat_end <= link_end;
      beat_end_dw0 <= link_end_dw0;
      beat_end_dw1 <= link_end_dw1;
      carry <= beat_data[255:160];
    end
  end

  // Acceptance after crd_ready rises
  logic accepting;
  logic beat_taken;

  assign beat_taken = beat_fresh && (accepting || (crd_ready && beat_start[0]));

  always_ff @(posedge clk) begin
    if (!rst_n || !crd_ready) begin
      accepting <= 1'b0;
    end else if (beat_taken) begin
      accepting <= 1'b1;
    end
  end

  // Lane set-up
  lane_t lane_zero;
  lane_t lane_one;
  lane_t init_zero;
  lane_t init_one;
  lane_t open_tlp;
  logic  open_valid;
  logic  continuing;
  logic  context_next;

  always_comb begin
    if (lane_one.active && !lane_one.end_here) begin
      open_tlp = lane_one;
      open_valid = 1'b1;
    end else begin
      open_tlp = lane_zero;
      open_valid = lane_zero.active && !lane_zero.end_here;
    end
  end

  assign continuing = open_valid && accepting;

  function automatic lane_t new_tlp(input logic [255:0] data, input logic [2:0] start_dw, input logic active,
                                    input logic ends, input logic [2:0] end_dw, input logic context_id);
    lane_t  tlp;
    shape_t shape;
    tlp = '0;
    tlp.active = active;
    tlp.context_id = context_id;
    tlp.prefix = beat_dw(data, start_dw);
    tlp.have_header0 = start_dw != 3'd7;
    tlp.header0 = beat_dw(data, start_dw + 3'd1);
    tlp.end_here = ends;
    tlp.end_position = end_dw;
    tlp.head_start = 9'(start_dw) + 9'sd1;
    shape = place(tlp.header0[5], tlp.header0[6], {tlp.header0[17:16], tlp.header0[31:24]}, tlp.prefix[15], 9'(start_dw));
    tlp.blocks = shape.blocks;
    tlp.remaining = shape.remaining;
    tlp.header_end = shape.header_end;
    tlp.block_start = shape.block_start;
    tlp.block_end = shape.block_end;
    tlp.payload_end = shape.payload_end;
    tlp.expected_end = shape.expected_end;
    return tlp;
  endfunction

  shape_t spanning_shape;

  assign spanning_shape = place(beat_data[5], beat_data[6], {beat_data[17:16], beat_data[31:24]}, open_tlp.prefix[15], -9'sd1);

  always_comb begin
    init_zero = new_tlp(beat_data, beat_start_dw0, beat_start[0], beat_end[0], beat_end_dw0, context_next);
    init_one = new_tlp(beat_data, beat_start_dw1, beat_start[1], beat_end[1], beat_end_dw1, !context_next);
    if (continuing) begin
      init_zero = open_tlp;
      init_zero.end_here = beat_end[0];
      init_zero.end_position = beat_end_dw0;
      init_zero.head_start = behind(open_tlp.head_start);
      init_zero.header_end = behind(open_tlp.header_end);
      init_zero.block_start = behind(open_tlp.block_start);
      init_zero.block_end = behind(open_tlp.block_end);
      init_zero.payload_end = behind(open_tlp.payload_end);
      init_zero.expected_end = behind(open_tlp.expected_end);
      if (!open_tlp.have_header0) begin
        init_zero.have_header0 = 1'b1;
        init_zero.header0 = beat_data[31:0];
        init_zero.blocks = spanning_shape.blocks;
        init_zero.remaining = spanning_shape.remaining;
        init_zero.header_end = spanning_shape.header_end;
        init_zero.block_start = spanning_shape.block_start;
        init_zero.block_end = spanning_shape.block_end;
        init_zero.payload_end = spanning_shape.payload_end;
        init_zero.expected_end = spanning_shape.expected_end;
      end
      init_one = new_tlp(beat_data, beat_start_dw0, beat_start[0], beat_end[1], beat_end_dw1, context_next);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_next <= 1'b0;
    end else if (beat_taken) begin
      context_next <= context_next ^ (init_zero.active && !continuing) ^ init_one.active;
    end
  end

  // The first cut of a beat comes from lane 0 and is kept shallow. A continuing TLP compares its
  // old positions with the end marker moved up by eight, and a new TLP can only begin with its
  // header.
  cut_t first_cut;

  always_comb begin
    logic signed [8:0] shifted_last;
    logic [2:0]        start_dw;
    logic              four_dw;
    first_cut = '0;
    start_dw = beat_start_dw0;
    four_dw = beat_data[{start_dw + 3'd1, 5'd5}];
    shifted_last = beat_end[0] ? 9'(beat_end_dw0) + 9'sd8 : 9'sd15;
    if (continuing) begin
      if (!open_tlp.head_done) begin
        first_cut.valid = 1'b1;
        first_cut.head = 1'b1;
        first_cut.start = 6'(open_tlp.head_start - 9'sd8);
        four_dw = open_tlp.have_header0 ? open_tlp.header0[5] : beat_data[5];
        first_cut.mask = {four_dw, 3'b111};
      end else if (open_tlp.next_block < open_tlp.blocks && open_tlp.block_end <= shifted_last) begin
        first_cut.valid = 1'b1;
        first_cut.data = 1'b1;
        first_cut.start = 6'(open_tlp.block_start - 9'sd8);
        first_cut.mask = thermometer(open_tlp.remaining);
      end else if (beat_end[0]) begin
        first_cut.valid = 1'b1;
        first_cut.start = 6'(9'(beat_end_dw0) - 9'sd2);
        first_cut.mask = 4'b0111;
      end
    end else begin
      first_cut.valid = beat_start[0] && (beat_end[0] || start_dw <= (four_dw ? 3'd3 : 3'd4));
      first_cut.head = 1'b1;
      first_cut.start = 6'(start_dw) + 6'sd1;
      first_cut.mask = start_dw == 3'd7 ? 4'b0000 : {four_dw, 3'b111};
    end
  end

  // Group openers
  // A posted TLP with M = 0 and one payload block that starts in this beat may open a group, whose
  // next member then needs block 1 of its entry. We flag it at once, together with whether lane 0
  // still has a header of the same key slot to come, which takes the entry before it. A header that
  // is the beat's first cut is taken in the next cycle, too soon for the flag to help.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic opens_group(input lane_t tlp);
    return tlp.active && tlp.prefix[7:0] == 8'h92 && tlp.prefix[18:16] == 3'd0 && !tlp.prefix[15]
           && (!tlp.have_header0 || (tlp.header0[6] && tlp.header0[4:0] == 5'b00000 && tlp.blocks == 5'd1));
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  wire opener_zero = !continuing && opens_group(init_zero) && !first_cut.valid;
  wire lane_zero_open = init_zero.active && !init_zero.head_done && init_zero.prefix[18:16] == 3'd0;
  wire opener_one = opens_group(init_one) && !(lane_zero_open && !init_zero.prefix[15]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      opener_valid <= 1'b0;
    end else begin
      opener_valid <= beat_taken && (opener_zero || opener_one);
    end
  end

  always_ff @(posedge clk) begin
    if (beat_taken) begin
      opener_key_set <= opener_zero ? init_zero.prefix[14] : init_one.prefix[14];
      opener_ahead <= !opener_zero && lane_zero_open && init_zero.prefix[14] == init_one.prefix[14];
    end
  end

  // Cut sequence, in phases 1, 3, 5 and 7
  logic [2:0] phase;
  logic       running;
  cut_t       pending;
  cut_t       candidate_zero;
  cut_t       candidate_one;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 3'd0;
      running <= 1'b0;
    end else if (beat_taken) begin
      phase <= 3'd1;
      running <= 1'b1;
    end else if (running) begin
      phase <= phase + 3'd1;
      running <= phase != 3'd7;
    end
  end

  assign candidate_zero = lane_cut(lane_zero, 1'b0);
  assign candidate_one = lane_cut(lane_one, 1'b1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else if (beat_taken) begin
      pending <= first_cut;
    end else if (running && !phase[0]) begin
      pending <= candidate_zero.valid ? candidate_zero : candidate_one;
    end else begin
      pending.valid <= 1'b0;
    end
  end

  wire cut = running && phase[0] && pending.valid;

  // Item flags
  /* verilator lint_off UNUSEDSIGNAL */
  lane_t cut_lane;
  /* verilator lint_on UNUSEDSIGNAL */
  logic  cut_mismatch;
  logic  cut_mac;
  logic  cut_final;
  logic  cut_last;

  always_comb begin
    cut_lane = pending.lane ? lane_one : lane_zero;
    cut_mismatch = cut_lane.end_here && (!cut_lane.have_header0 || 9'(cut_lane.end_position) != cut_lane.expected_end);
    cut_mac = cut_lane.end_here && !cut_mismatch && cut_lane.prefix[15];
    cut_final = cut_lane.next_block + 5'd1 == cut_lane.blocks;
    if (pending.head) begin
      cut_last = cut_lane.end_here && !cut_mac
                 && (cut_lane.blocks == 5'd0 || !cut_lane.have_header0 || cut_lane.header_end > 9'(cut_lane.end_position));
    end else if (pending.data) begin
      cut_last = cut_lane.end_here && cut_final && !cut_mac;
    end else begin
      cut_last = 1'b1;
    end
  end

  // Lane registers
  function automatic lane_t advance(input lane_t lane, input logic head, input logic data, input logic last);
    lane_t next;
    next = lane;
    if (head) begin
      next.head_done = 1'b1;
    end
    if (data) begin
      next.next_block = lane.next_block + 5'd1;
      next.remaining = lane.remaining - 7'd4;
      next.block_start = lane.block_start + 9'sd4;
      next.block_end = (lane.block_end + 9'sd4 > lane.payload_end) ? lane.payload_end : lane.block_end + 9'sd4;
    end
    if (last) begin
      next.end_done = 1'b1;
    end
    return next;
  endfunction

  // Only the active bits take the reset, and they take it last. The other
  // fields have no reset, and the reset is asserted asynchronously, so it
  // must not reach their enables.
  always_ff @(posedge clk) begin
    if (beat_taken) begin
      lane_zero <= init_zero;
      lane_one <= init_one;
    end else if (beat_fresh) begin
      lane_zero.active <= 1'b0;
      lane_one.active <= 1'b0;
    end else if (cut && !pending.lane) begin
      lane_zero <= advance(lane_zero, pending.head, pending.data, cut_last);
    end else if (cut) begin
      lane_one <= advance(lane_one, pending.head, pending.data, cut_last);
    end
    if (!rst_n) begin
      lane_zero.active <= 1'b0;
      lane_one.active <= 1'b0;
    end
  end

  // Lookahead for dispatch
  assign next_valid = cut;
  assign next_context = cut_lane.context_id;
  assign next_head = pending.head;
  assign next_data = pending.data;
  assign next_mac = cut_mac && !pending.head && !pending.data;
  assign next_mismatch = cut_mismatch && cut_last;
  assign next_prefix = cut_lane.prefix;
  assign next_header0_valid = cut_lane.have_header0;
  assign next_header0 = cut_lane.header0;

  // Extraction window
  logic [31:0]  window [14];
  logic [127:0] extracted;
  logic [3:0]   window_index;
  logic [3:0]   window_mask;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      window[i] = carry[32*i +: 32];
    end
    for (int i = 0; i < 8; i++) begin
      window[3+i] = beat_data[32*i +: 32];
    end
    for (int i = 11; i < 14; i++) begin
      window[i] = 32'd0;
    end
    window_index = pending.start > 6'sd7 ? 4'd10 : 4'(pending.start + 6'sd3);
    window_mask = pending.mask;
    for (int k = 0; k < 4; k++) begin
      extracted[32*k +: 32] = window_mask[k] ? window[window_index + 4'(k)] : 32'd0;
    end
  end

  function automatic logic [127:0] length_block(input logic [7:0] header_bytes, input logic [11:0] payload_bytes);
    logic [63:0]  header_bits;
    logic [63:0]  payload_bits;
    logic [127:0] block;
    header_bits = {53'd0, header_bytes, 3'd0};
    payload_bits = {49'd0, payload_bytes, 3'd0};
    for (int i = 0; i < 8; i++) begin
      block[8*i +: 8] = header_bits[8*(7-i) +: 8];
      block[64+8*i +: 8] = payload_bits[8*(7-i) +: 8];
    end
    return block;
  endfunction

  // Item register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      item_valid <= 1'b0;
    end else begin
      item_valid <= cut;
    end
  end

  always_ff @(posedge clk) begin
    if (cut) begin
      item_context <= cut_lane.context_id;
      item_head <= pending.head;
      item_data <= pending.data;
      item_last <= cut_last;
      item_mac_valid <= next_mac;
      item_mismatch <= next_mismatch;
      item_block_index <= cut_lane.next_block[3:0];
      item_final <= cut_final;
      item_mac <= extracted[95:0];
      if (next_mac) begin
        item_block <= length_block(length_header_bytes[cut_lane.context_id], length_payload_bytes[cut_lane.context_id]);
      end else begin
        item_block <= extracted;
      end
    end
  end

  assign busy = beat_fresh || running || open_valid;

  // Link rules
  always_ff @(posedge clk) begin
    if (rst_n && beat_taken) begin
      assert (!(continuing && beat_start[1]))
        else $error("ide_steer: a beat touches three TLPs");
      assert (!(continuing && !beat_end[0] && beat_start[0]))
        else $error("ide_steer: a TLP starts while the previous one is still open");
    end
    if (rst_n && !running && !beat_taken) begin
      assert (!candidate_zero.valid && !candidate_one.valid)
        else $error("ide_steer: a beat held more than four items");
    end
    if (rst_n && beat_fresh) begin
      assert (!running)
        else $error("ide_steer: beats closer than eight cycles");
    end
  end

endmodule
