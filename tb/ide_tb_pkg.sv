// Link partner and TLP records for the ide_rx testbench
`timescale 1ns/1ps

package ide_tb_pkg;
  import ide_gcm_pkg::*;

  // TLP kinds
  localparam int KIND_MEM_WRITE = 0;
  localparam int KIND_MEM_READ = 1;
  localparam int KIND_READ_LOCKED = 2;
  localparam int KIND_IO_WRITE = 3;
  localparam int KIND_CONFIG_READ = 4;
  localparam int KIND_CONFIG_WRITE = 5;
  localparam int KIND_ATOMIC = 6;
  localparam int KIND_COMPLETION = 7;
  localparam int KIND_COMPLETION_DATA = 8;
  localparam int KIND_COMPLETION_LOCKED = 9;
  localparam int KIND_MESSAGE = 10;
  localparam int KIND_MESSAGE_DATA = 11;
  localparam int KIND_COUNT = 12;

  // Deliberate faults in a TLP
  localparam int BREAK_NONE = 0;
  localparam int BREAK_MAC = 1;
  localparam int BREAK_PREFIX_TYPE = 2;
  localparam int BREAK_SUB_STREAM = 3;
  localparam int BREAK_STREAM_ID = 4;
  localparam int BREAK_CLASS = 5;
  localparam int BREAK_TD = 6;
  localparam int BREAK_LENGTH_ZERO = 7;
  localparam int BREAK_LENGTH_LONG = 8;
  localparam int BREAK_NO_MAC = 9;
  localparam int BREAK_DW_EXTRA = 10;
  localparam int BREAK_DW_MISSING = 11;

  // Fates on the fabric port
  localparam int FATE_PENDING = 0;
  localparam int FATE_PASS = 1;
  localparam int FATE_MAYBE = 2;
  localparam int FATE_DROP = 3;

  // fab_ready patterns
  localparam int FAB_ALWAYS = 0;
  localparam int FAB_NEVER = 1;
  localparam int FAB_RANDOM = 2;
  localparam int FAB_BURSTY = 3;
  // fab_np_ready only: 1 just at the edges that transfer a non-posted first beat
  localparam int FAB_AT_NP_START = 4;

  // xorshift source, seeded per run
  class ide_random;
    static longint unsigned state = 64'h9E37_79B9_7F4A_7C15;

    static function logic [31:0] word();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[47:16];
    endfunction

    static function int range(input int low, input int high);
      if (high <= low)
        return low;
      return low + int'(word() % (high - low + 1));
    endfunction

    static function bit percent(input int value);
      return int'(word() % 100) < value;
    endfunction

    static function logic [255:0] wide();
      logic [255:0] value;
      for (int i = 0; i < 8; i++)
        value[32*i +: 32] = word();
      return value;
    endfunction
  endclass

  class ide_tlp;
    int id = 0;
    int kind = 0;
    logic [2:0] fmt = '0;
    logic [4:0] type_code = '0;
    int length = 0;
    bit td = 1'b0;
    int sub_stream = 0;
    bit m_bit = 1;
    bit key_set = 1'b0;
    int start_dw = -1;
    int pause_after_start = 0;
    int beat_gap = 0;
    int breakage = BREAK_NONE;
    int missing_dws = 1;
    int extra_dws = 1;
    bit extra_after_mac = 1'b0;
    bit overflow = 1'b0;
    bit measure_latency = 1'b0;
    bit measure_alone = 1'b0;
    bit nothing_ahead = 1'b0;

    logic [7:0] header [$];
    logic [7:0] plain [$];
    logic [31:0] wire_dw [$];
    logic [255:0] beat_data [$];
    logic [255:0] beat_mask [$];
    int credit_type = 0;
    int data_credits = 0;
    int slot = 0;
    bit group_member = 1'b0;
    bit group_close = 1'b0;
    int group_id = 0;
    bit expect_fail = 1'b0;
    bit may_fail = 1'b0;
    bit passed = 1'b0;

    int fate = FATE_PENDING;
    longint first_beat_cycle = -1;
    longint last_beat_cycle = -1;
    longint verdict_cycle = -1;
    bit ends_after_another = 1'b0;
    int beats_received = 0;
    bit sop_seen = 1'b0;
    bit received_all = 1'b0;
    longint sop_cycle = -1;
    longint eop_cycle = -1;
  endclass

  // The link partner: key slots as it loaded them, its key sets and its open group.
  // The builder lives in a class because Verilator keeps class methods out of
  // line, whereas a module function would be copied into every caller.
  class ide_partner;
    key_t slot_key [6];
    logic [31:0] slot_iv_fixed [6] = '{0, 0, 0, 0, 0, 0};
    logic [63:0] slot_invocation [6] = '{0, 0, 0, 0, 0, 0};
    bit key_set [3] = '{0, 0, 0};
    bit group_open = 1'b0;
    gcm_state_t group_state_saved;
    int group_slot = 0;
    int group_size = 0;
    int group_id = 0;
    bit group_key_set = 1'b0;
    int group_count = 0;
    int next_id = 1;

    static function int class_of(input logic [2:0] fmt, input logic [4:0] type_code);
      if (type_code == 5'b00000 && fmt[1])
        return 0;
      if (type_code[4:3] == 2'b10)
        return 0;
      if (type_code == 5'b01010 || type_code == 5'b01011)
        return 2;
      return 1;
    endfunction

    function ide_tlp new_tlp(input int kind, input int length = 1, input bit four_dw = 1'b0);
      ide_tlp t = new();
      t.id = next_id;
      next_id++;
      t.kind = kind;
      t.length = length;
      case (kind)
        KIND_MEM_WRITE: begin
          t.fmt = four_dw ? 3'b011 : 3'b010;
          t.type_code = 5'b00000;
        end
        KIND_MEM_READ: begin
          t.fmt = four_dw ? 3'b001 : 3'b000;
          t.type_code = 5'b00000;
          t.length = ide_random::range(0, 1023);
        end
        KIND_READ_LOCKED: begin
          t.fmt = four_dw ? 3'b001 : 3'b000;
          t.type_code = 5'b00001;
          t.length = ide_random::range(0, 1023);
        end
        KIND_IO_WRITE: begin
          t.fmt = 3'b010;
          t.type_code = 5'b00010;
          t.length = 1;
        end
        KIND_CONFIG_READ: begin
          t.fmt = 3'b000;
          t.type_code = 5'b00100;
          t.length = 1;
        end
        KIND_CONFIG_WRITE: begin
          t.fmt = 3'b010;
          t.type_code = 5'b00101;
          t.length = 1;
        end
        KIND_ATOMIC: begin
          t.fmt = four_dw ? 3'b011 : 3'b010;
          t.type_code = 5'b01101;
        end
        KIND_COMPLETION: begin
          t.fmt = 3'b000;
          t.type_code = 5'b01010;
          t.length = ide_random::range(0, 1023);
        end
        KIND_COMPLETION_DATA: begin
          t.fmt = 3'b010;
          t.type_code = 5'b01010;
        end
        KIND_COMPLETION_LOCKED: begin
          t.fmt = 3'b010;
          t.type_code = 5'b01011;
        end
        KIND_MESSAGE: begin
          t.fmt = 3'b001;
          t.type_code = {2'b10, 3'(ide_random::range(0, 7))};
          t.length = ide_random::range(0, 1023);
        end
        default: begin
          t.fmt = 3'b011;
          t.type_code = {2'b10, 3'(ide_random::range(0, 7))};
        end
      endcase
      t.sub_stream = class_of(t.fmt, t.type_code);
      t.key_set = key_set[t.sub_stream];
      return t;
    endfunction

    // A random TLP of any kind, payload up to max_length DWs
    function ide_tlp random_tlp(input int max_length = 64);
      int kind;
      int length;
      kind = ide_random::range(0, KIND_COUNT - 1);
      length = ide_random::percent(30) ? max_length : ide_random::range(1, max_length);
      if (kind == KIND_ATOMIC)
        length = ide_random::range(1, 8);
      return new_tlp(kind, length, ide_random::word() % 2 == 1);
    endfunction

    static function void put_bytes(ref logic [31:0] words [$], ref logic [7:0] data [$]);
      for (int i = 0; i < data.size(); i += 4) begin
        logic [31:0] word;
        word = ide_random::word();
        for (int k = 0; k < 4; k++)
          if (i + k < data.size())
            word[8*k +: 8] = data[i+k];
        words.push_back(word);
      end
    endfunction

    function block_t slot_j0(input int slot);
      return make_j0(slot_iv_fixed[slot], slot_invocation[slot]);
    endfunction

    // Encrypts a TLP with the partner's key state and lays it out on the wire.
    function void build(ide_tlp t, input logic [7:0] stream_id, input bit aggregation, input logic [5:0] ready);
      bit has_data;
      bit four_dw;
      int header_size;
      int payload_size;
      int key_stream;
      int beats;
      int blocks;
      logic [7:0] header [$];
      logic [7:0] plain [$];
      logic [7:0] cipher [$];
      logic [7:0] mac [$];
      logic [7:0] prefix [$];
      logic [31:0] words [$];
      gcm_state_t single;
      gcm_state_t group_state;
      block_t tag;

      has_data = t.fmt[1];
      four_dw = t.fmt[0];
      header_size = four_dw ? 16 : 12;
      if (t.breakage == BREAK_LENGTH_ZERO)
        t.length = 0;
      if (t.breakage == BREAK_LENGTH_LONG)
        t.length = 65;
      if (t.breakage == BREAK_TD)
        t.td = 1'b1;
      if (has_data)
        payload_size = (t.length == 0) ? 4096 : 4 * t.length;
      else
        payload_size = 0;

      // credits follow the header class
      t.credit_type = class_of(t.fmt, t.type_code);
      if (has_data)
        t.data_credits = (t.length == 0) ? 16 : ((t.length + 3) / 4 > 16 ? 16 : (t.length + 3) / 4);
      else
        t.data_credits = 0;

      // header
      header.push_back({t.fmt, t.type_code});
      header.push_back(8'(ide_random::word()) & 8'h7f);
      header.push_back({t.td, 1'b0, 4'(ide_random::word()), 2'(t.length >> 8)});
      header.push_back(8'(t.length));
      for (int i = 0; i < 4; i++)
        header.push_back(8'(t.id >> (8 * i)));
      for (int i = 8; i < header_size; i++)
        header.push_back(8'(ide_random::word()));

      for (int i = 0; i < payload_size; i++)
        plain.push_back(8'(ide_random::word()));

      if (t.breakage == BREAK_CLASS)
        t.sub_stream = (t.credit_type + 1) % 3;
      if (t.breakage == BREAK_NO_MAC)
        t.m_bit = 1'b0;
      key_stream = (t.sub_stream <= 2) ? t.sub_stream : t.credit_type;
      t.slot = 2 * key_stream + t.key_set;

      // malformed by the rules that need no deliberate fault
      if (t.breakage != BREAK_NONE)
        t.expect_fail = 1'b1;
      if (t.sub_stream <= 2 && !ready[t.slot])
        t.expect_fail = 1'b1;
      if (!t.m_bit && (t.sub_stream != 0 || !aggregation))
        t.expect_fail = 1'b1;

      // encryption
      if (!t.m_bit && t.sub_stream == 0) begin
        if (!group_open) begin
          group_open = 1'b1;
          group_slot = t.slot;
          group_key_set = t.key_set;
          group_size = 0;
          group_count++;
          group_id = group_count;
          gcm_start(group_state, slot_key[t.slot], slot_j0(t.slot));
          group_state_saved = group_state;
        end
        group_size++;
        t.group_member = 1'b1;
        t.group_id = group_id;
        if (group_size > 8 || t.key_set != group_key_set)
          t.expect_fail = 1'b1;
        group_state = group_state_saved;
        gcm_add_header(group_state, header);
        gcm_payload(group_state, plain, cipher, 1'b1);
        group_state_saved = group_state;
      end
      else if (t.m_bit && t.sub_stream == 0 && group_open) begin
        group_size++;
        t.group_close = 1'b1;
        t.group_id = group_id;
        if (group_size > 8 || t.key_set != group_key_set)
          t.expect_fail = 1'b1;
        group_state = group_state_saved;
        gcm_add_header(group_state, header);
        gcm_payload(group_state, plain, cipher, 1'b1);
        tag = gcm_tag(group_state);
        slot_invocation[group_slot]++;
        group_open = 1'b0;
      end
      else begin
        gcm_start(single, slot_key[t.slot], slot_j0(t.slot));
        gcm_add_header(single, header);
        gcm_payload(single, plain, cipher, 1'b1);
        tag = gcm_tag(single);
        if (t.m_bit)
          slot_invocation[t.slot]++;
      end

      if (t.m_bit) begin
        for (int i = 0; i < 12; i++)
          mac.push_back(tag[8*i +: 8]);
        if (t.breakage == BREAK_MAC) begin
          int position;
          position = ide_random::range(0, 95);
          mac[position / 8] ^= 8'(1 << (position % 8));
        end
      end

      // IDE prefix; reserved bits and T, P are random
      prefix.push_back(t.breakage == BREAK_PREFIX_TYPE ? 8'h93 : 8'h92);
      prefix.push_back({t.m_bit, t.key_set, 6'(ide_random::word())});
      if (t.breakage == BREAK_SUB_STREAM)
        prefix.push_back({5'(ide_random::word()), 3'(ide_random::range(3, 7))});
      else
        prefix.push_back({5'(ide_random::word()), 3'(t.sub_stream)});
      prefix.push_back(t.breakage == BREAK_STREAM_ID ? ~stream_id : stream_id);

      put_bytes(words, prefix);
      put_bytes(words, header);
      put_bytes(words, cipher);
      if (t.breakage == BREAK_DW_MISSING)
        repeat (t.missing_dws)
          void'(words.pop_back());
      if (t.breakage == BREAK_DW_EXTRA && !t.extra_after_mac)
        repeat (t.extra_dws)
          words.push_back(ide_random::word());
      put_bytes(words, mac);
      if (t.breakage == BREAK_DW_EXTRA && t.extra_after_mac)
        repeat (t.extra_dws)
          words.push_back(ide_random::word());
      t.wire_dw = words;
      t.header = header;
      t.plain = plain;

      // fabric beats of the plaintext
      t.beat_data.delete();
      t.beat_mask.delete();
      if (payload_size <= 256) begin
        blocks = (payload_size + 15) / 16;
        beats = 1 + ((blocks > 1 ? blocks - 1 : 0) + 1) / 2;
        for (int r = 0; r < beats; r++) begin
          logic [255:0] data;
          logic [255:0] mask;
          data = '0;
          mask = '0;
          for (int half = 0; half < 2; half++) begin
            if (r == 0 && half == 0) begin
              for (int i = 0; i < 16; i++) begin
                data[8*i +: 8] = (i < header_size) ? t.header[i] : 8'h00;
                mask[8*i +: 8] = 8'hff;
              end
            end
            else begin
              int block;
              block = (r == 0) ? 0 : 2 * r - 1 + half;
              for (int i = 0; i < 16; i++) begin
                int position;
                position = 16 * block + i;
                if (position < payload_size) begin
                  data[128*half + 8*i +: 8] = t.plain[position];
                  mask[128*half + 8*i +: 8] = 8'hff;
                end
              end
            end
          end
          t.beat_data.push_back(data);
          t.beat_mask.push_back(mask);
        end
      end
    endfunction

    function ide_tlp random_request_or_completion(input int max_length = 64);
      int kinds [9] = '{KIND_MEM_READ, KIND_READ_LOCKED, KIND_IO_WRITE, KIND_CONFIG_READ, KIND_CONFIG_WRITE,
                        KIND_ATOMIC, KIND_COMPLETION, KIND_COMPLETION_DATA, KIND_COMPLETION_LOCKED};
      int kind;
      kind = kinds[ide_random::range(0, 8)];
      return new_tlp(kind, kind == KIND_ATOMIC ? ide_random::range(1, 8) : ide_random::range(1, max_length),
                     ide_random::word() % 2 == 1);
    endfunction
  endclass

  // Register requests, served in order by one process of the testbench
  class ide_reg_requests;
    bit write [$];
    logic [7:0] address [$];
    logic [31:0] data [$];
    bit quick [$];
    bit model [$];
    logic [31:0] result_data [int];
    bit result_done [int];
    int requested = 0;
    int served = 0;
    event request_event;
    event served_event;

    task access(input bit is_write, input logic [7:0] request_address, input logic [31:0] request_data,
                output logic [31:0] read_data, output bit done, input bit request_quick, input bit request_model);
      int ticket;
      ticket = requested;
      requested++;
      write.push_back(is_write);
      address.push_back(request_address);
      data.push_back(request_data);
      quick.push_back(request_quick);
      model.push_back(request_model);
      ->request_event;
      while (served <= ticket)
        @(served_event);
      read_data = result_data[ticket];
      done = result_done[ticket];
      result_data.delete(ticket);
      result_done.delete(ticket);
    endtask

    function void finish(input logic [31:0] read_data, input bit done);
      void'(write.pop_front());
      void'(address.pop_front());
      void'(data.pop_front());
      void'(quick.pop_front());
      void'(model.pop_front());
      result_data[served] = read_data;
      result_done[served] = done;
      served++;
      ->served_event;
    endfunction
  endclass

endpackage
