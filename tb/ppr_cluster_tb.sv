`timescale 1ns/1ps

// Self-checking cluster testbench: descriptors and reply words are compared with ppr_model_pkg.
module ppr_cluster_tb;
  import ppr_model_pkg::*;

  localparam int OFFSETS = 24;
  localparam int PORTS = 8;
  localparam int LATENCY = 11;

  // Configuration timing, in edges after the edge at which the unit issues a command
  localparam int TILE_REQUEST_EDGES = 3;
  localparam int TILE_WRITE_EDGES = 4;
  localparam int REPLY_STORE_EDGES = 9;
  localparam int REPLY_SEND_EDGES = REPLY_STORE_EDGES + 2;
  localparam int REPLY_ENTRIES = 12;

  // A power of two: Verilator drops queue pushes made through a bounds-checked index of other sizes.
  localparam int COUNTERS = 64;
  localparam int UNIT_COUNTER_BASE = 32;
  localparam int JUDGE_FROM = 5;
  localparam int NEVER = 32'h3FFF_FFFF;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int ERROR_PRINTS = 40;

  localparam int PORT_IDLE = 0;
  localparam int PORT_FIRST_HELD = 1;
  localparam int PORT_WINDOW_DONE = 2;

  localparam int REPLY_HEADER0 = 0;
  localparam int REPLY_HEADER1 = 1;
  localparam int REPLY_DATA = 2;
  localparam int SOURCE_FIXED = 0;
  localparam int SOURCE_TILE_COUNTER = 1;
  localparam int SOURCE_UNIT_COUNTER = 2;

  typedef struct packed {
    logic valid;
    logic sop;
    logic eop;
    logic [5:0] empty;
    logic [511:0] data;
    logic [31:0] at_edge;
  } beat_t;

  typedef struct packed {
    logic [31:0] start_edge;
    logic [31:0] completed_edge;
    window_t window;
    logic [31:0] length;
    logic longer;
  } window_record_t;

  typedef struct packed {
    logic [31:0] change_edge;
    logic [31:0] address;
    logic [31:0] old_value;
    logic [31:0] new_value;
  } config_change_t;

  typedef struct packed {
    logic [63:0] data;
    logic last;
    logic [31:0] at_edge;
  } cfg_word_t;

  typedef struct packed {
    logic [63:0] data;
    logic last;
    logic [31:0] index;
    logic [31:0] packet;
  } unit_word_t;

  typedef struct packed {
    logic [63:0] word0;
    logic [63:0] word1;
    logic [31:0] count;
    logic is_config;
    logic complete;
    logic [31:0] reads_taken;
    logic [31:0] reads_issued;
    logic [31:0] open_read_sent;
  } packet_record_t;

  typedef struct packed {
    logic [1:0] kind;
    logic [31:0] packet;
    logic [31:0] read_index;
    logic [63:0] word;
    logic [1:0] source;
    logic [31:0] counter;
    logic [31:0] read_time;
    logic [31:0] issue_edge;
    logic [31:0] released_edge;
  } reply_expect_t;

  // Stimulus: random numbers, packet and configuration builders, the queues that the pins are driven from.
  // A class keeps Verilator from copying these into every call site.
  class stimulus;
    logic [31:0] random_state;
    beat_t port_queue [PORTS][$];
    cfg_word_t cfg_send_queue [$];
    logic [7:0] build [512];
    logic [63:0] command_list [$];

    // random numbers, xorshift
    function logic [31:0] random32();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 17);
      random_state = random_state ^ (random_state << 5);
      return random_state;
    endfunction

    function int random_range(int low, int high);
      return low + int'(random32() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return random_range(0, 99) < percent;
    endfunction

    function logic [511:0] random512();
      logic [511:0] value;
      for (int k = 0; k < 16; k++) value[32*k +: 32] = random32();
      return value;
    endfunction

    function logic [63:0] random64();
      return {random32(), random32()};
    endfunction

    // configuration packets
    function void cfg_begin();
      command_list.delete();
    endfunction

    function void cfg_write(int target, int address, logic [31:0] data);
      command_list.push_back(command_word(OPCODE_WRITE, target, address, data));
    endfunction

    function void cfg_read(int target, int address);
      command_list.push_back(command_word(OPCODE_READ, target, address, random32()));
    endfunction

    function void cfg_raw(logic [63:0] word);
      command_list.push_back(word);
    endfunction

    // count -1 gives the number of commands; words -1 sends them all
    function void cfg_send(int count = -1, int padding = 0, int words = -1, logic [15:0] ethertype = CONFIG_ETHERTYPE,
                           int at_edge = 0);
      logic [15:0][7:0] header;
      logic [63:0] packet [$];
      cfg_word_t word;
      for (int k = 0; k < 12; k++) header[k] = random32();
      header[12] = ethertype[15:8];
      header[13] = ethertype[7:0];
      if (count < 0) count = command_list.size();
      header[14] = 8'(count >> 8);
      header[15] = 8'(count);
      packet.push_back(header[7:0]);
      packet.push_back(header[15:8]);
      foreach (command_list[k]) packet.push_back(command_list[k]);
      for (int k = 0; k < padding; k++) packet.push_back(random64());
      if (words < 0) words = packet.size();
      for (int k = 0; k < words; k++) begin
        word.data = packet[k];
        word.last = k == words - 1;
        word.at_edge = at_edge;
        cfg_send_queue.push_back(word);
      end
      command_list.delete();
    endfunction

    function void standard_config(int target);
      cfg_write(target, ADDRESS_ETYPE + 0, etype_word(16'h8100, KIND_TAG, 2, 1));
      cfg_write(target, ADDRESS_ETYPE + 1, etype_word(16'h88A8, KIND_TAG, 2, 1));
      cfg_write(target, ADDRESS_ETYPE + 2, etype_word(16'h8847, KIND_MPLS, 0, 0));
      cfg_write(target, ADDRESS_ETYPE + 3, etype_word(16'h0800, KIND_IPV4, 0, 0));
      cfg_write(target, ADDRESS_ETYPE + 4, etype_word(16'h86DD, KIND_IPV6, 0, 0));
      cfg_write(target, ADDRESS_ETYPE + 5, etype_word(16'h0806, KIND_END, 0, 0));
      cfg_write(target, ADDRESS_ETYPE + 6, etype_word(16'h8848, KIND_MPLS, 0, 0));
      cfg_write(target, ADDRESS_ETYPE + 7, etype_word(16'h9100, KIND_TAG, 2, 1));
      cfg_write(target, ADDRESS_PROTO + 0, proto_word(8'd6, PROTO_TCP));
      cfg_write(target, ADDRESS_PROTO + 1, proto_word(8'd17, PROTO_UDP));
      cfg_write(target, ADDRESS_PROTO + 2, proto_word(8'd1, PROTO_OTHER));
      cfg_write(target, ADDRESS_PROTO + 3, proto_word(8'd58, PROTO_OTHER));
      cfg_write(target, ADDRESS_PROTO + 4, proto_word(8'd132, PROTO_OTHER));
      cfg_write(target, ADDRESS_PROTO + 5, proto_word(8'd47, PROTO_OTHER));
      cfg_write(target, ADDRESS_PROTO + 6, proto_word(8'd33, PROTO_OFF));
      cfg_write(target, ADDRESS_PROTO + 7, proto_word(8'd136, PROTO_UDP));
      cfg_write(target, ADDRESS_KEYPOS + 0, keypos_word(HEADER_L4, 0));
      cfg_write(target, ADDRESS_KEYPOS + 1, keypos_word(HEADER_L4, 1));
      cfg_write(target, ADDRESS_KEYPOS + 2, keypos_word(HEADER_L4, 2));
      cfg_write(target, ADDRESS_KEYPOS + 3, keypos_word(HEADER_L4, 3));
      cfg_write(target, ADDRESS_KEYPOS + 4, keypos_word(HEADER_L3, 9));
      cfg_write(target, ADDRESS_KEYPOS + 5, keypos_word(HEADER_L3, 19));
      cfg_write(target, ADDRESS_KEYPOS + 6, keypos_word(HEADER_FIRST, 1));
      cfg_write(target, ADDRESS_KEYPOS + 7, keypos_word(HEADER_L2, 13));
      cfg_write(target, ADDRESS_DEFAULT, 32'd0);

      // rules: destination port 80 and 53, source port 22, TCP to an odd address, VLAN 5, and a loose one
      standard_rule(target, 0, 64'h0000_0000_5000_0000, 64'h0000_0000_FFFF_0000, 1, 1);
      standard_rule(target, 1, 64'h0000_0000_3500_0000, 64'h0000_0000_FFFF_0000, 2, 1);
      standard_rule(target, 2, 64'h0000_0000_0000_1600, 64'h0000_0000_0000_FFFF, 3, 1);
      standard_rule(target, 3, 64'h0000_0106_0000_0000, 64'h0000_01FF_0000_0000, 4, 1);
      standard_rule(target, 4, 64'h0005_0000_0000_0000, 64'h00FF_0000_0000_0000, 5, 1);
      standard_rule(target, 5, 64'h0000_0000_0000_00A0, 64'h0000_0000_0000_00F0, 6, 1);
      standard_rule(target, 6, 64'h0000_0000_0000_0000, 64'h0000_0000_0000_0000, 2, 0);
      standard_rule(target, 7, 64'h0000_0000_0000_0003, 64'h0000_0000_0000_0003, 5, 1);
      standard_rule(target, 8, 64'h1100_0000_0000_0000, 64'hFF00_0000_0000_0000, 3, 1);
      standard_rule(target, 9, 64'h0000_0000_0000_0000, 64'h0000_0000_0000_0000, 7, 0);
      standard_rule(target, 10, 64'h0000_0000_0000_0001, 64'h0000_0000_0000_0001, 4, 1);
      standard_rule(target, 11, 64'h0000_0000_0000_0000, 64'h0000_0000_0000_0000, 6, 0);
    endfunction

    function void standard_rule(int target, int rule, logic [63:0] value, logic [63:0] mask, int drop_class, bit enable);
      cfg_write(target, ADDRESS_RULE + 4 * rule + 0, value[31:0]);
      cfg_write(target, ADDRESS_RULE + 4 * rule + 1, value[63:32]);
      cfg_write(target, ADDRESS_RULE + 4 * rule + 2, mask[31:0]);
      cfg_write(target, ADDRESS_RULE + 4 * rule + 3, mask[63:32]);
      cfg_write(target, ADDRESS_RULECTL + rule, rule_control_word(drop_class, enable));
    endfunction

    // packet bytes
    function void fill_random(int length, bit nonzero);
      for (int k = 0; k < length; k++) begin
        build[k] = random32();
        if (nonzero && build[k] == 8'h00) build[k] = 8'h5A;
      end
    endfunction

    function void set16(int position, logic [15:0] value);
      build[position] = value[15:8];
      build[position+1] = value[7:0];
    endfunction

    function void set_ipv4(int position, int ihl, logic [7:0] protocol, bit fragment);
      build[position] = {4'd4, 4'(ihl)};
      if (fragment) begin
        build[position+6] = {3'(random32() % 8), 5'(random_range(0, 31))};
        build[position+7] = random32();
        if (build[position+6][4:0] == 5'h0 && build[position+7] == 8'h0) build[position+7] = 8'h01;
      end else begin
        build[position+6] = {3'(random32() % 8), 5'h0};
        build[position+7] = 8'h00;
      end
      build[position+9] = protocol;
    endfunction

    function void set_ipv6(int position, logic [7:0] next_header);
      build[position] = {4'd6, 4'(random32() % 16)};
      build[position+6] = next_header;
    endfunction

    function void set_label(int position, bit bottom);
      build[position+2] = {build[position+2][7:1], bottom};
    endfunction

    function logic [15:0] random_tpid();
      case (random_range(0, 2))
        0: return 16'h8100;
        1: return 16'h88A8;
        default: return 16'h9100;
      endcase
    endfunction

    function logic [7:0] random_protocol();
      case (random_range(0, 7))
        0, 1, 2: return 8'd6;
        3, 4: return 8'd17;
        5: return 8'd1;
        6: return 8'd58;
        default: return 8'd136;
      endcase
    endfunction

    // Standard stack for the standard configuration; returns where L4 starts (or the header end).
    function int standard_stack(int tags, int labels, int l3, int ihl, logic [7:0] protocol, bit fragment);
      int position;
      int next;
      position = 12;
      next = 14;
      for (int k = 0; k < tags; k++) begin
        set16(position, random_tpid());
        position = next + 2;
        next = next + 4;
      end
      if (labels > 0) begin
        set16(position, chance(80) ? 16'h8847 : 16'h8848);
        for (int k = 0; k < labels; k++) begin
          set_label(next, k == labels - 1);
          next = next + 4;
        end
      end else begin
        set16(position, l3 == 6 ? 16'h86DD : 16'h0800);
      end
      if (l3 == 6) begin
        set_ipv6(next, protocol);
        next = next + 40;
      end else begin
        set_ipv4(next, ihl, protocol, fragment);
        next = next + 4 * (ihl < 5 ? 5 : ihl);
      end
      case (random_range(0, 5))
        0: set16(next + 2, 16'd80);
        1: set16(next + 2, 16'd53);
        2: set16(next, 16'd22);
        default: ;
      endcase
      return next;
    endfunction

    // A header path of the standard configuration, with its faults.
    function int header_case(int choice, bit fill);
      int tags;
      int labels;
      int l3;
      int ihl;
      int end_position;
      int position;
      logic [7:0] protocol;
      if (fill) fill_random(512, 0);
      tags = 0;
      labels = 0;
      case (random_range(0, 5))
        0: ;
        1: tags = 1;
        2: tags = 2;
        3: labels = 1;
        4: labels = 2;
        default: begin
          tags = 1;
          labels = 1;
        end
      endcase
      l3 = chance(60) ? 4 : 6;
      ihl = random_range(5, 15);
      protocol = random_protocol();
      case (choice)
        // depth: three tags, three labels, two tags and a label
        0: begin
          position = 12;
          for (int k = 0; k < 3; k++) begin
            set16(position, random_tpid());
            position = 14 + 4 * k + 2;
          end
          set16(position, 16'h0800);
          set_ipv4(26, 5, 6, 0);
          return 46;
        end
        1: begin
          set16(12, 16'h8847);
          for (int k = 0; k < 3; k++) set_label(14 + 4 * k, k == 2);
          set_ipv4(26, 5, 17, 0);
          return 46;
        end
        2: begin
          set16(12, 16'h8100);
          set16(16, 16'h8100);
          set16(20, 16'h8847);
          set_label(22, 1);
          set_ipv4(26, 5, 6, 0);
          return 46;
        end
        // end kind after 0 to 2 tags, no type
        3, 4: begin
          position = 12;
          for (int k = 0; k < tags; k++) begin
            set16(position, random_tpid());
            position = 14 + 4 * k + 2;
          end
          set16(position, choice == 3 ? 16'h0806 : 16'(random_range(16'h0900, 16'h0FFF)));
          return 14 + 4 * tags + 28;
        end
        // bad version after MPLS, or against the EtherType
        5: begin
          end_position = standard_stack(tags, 1 + (labels == 2), l3, ihl, protocol, 0);
          position = 14 + 4 * tags + 4 * (1 + (labels == 2));
          build[position] = {4'(chance(50) ? 0 : random_range(7, 15)), build[position][3:0]};
          return end_position;
        end
        6: begin
          end_position = standard_stack(tags, 0, l3, ihl, protocol, 0);
          build[14 + 4 * tags] = {(l3 == 6) ? 4'd4 : 4'd6, build[14 + 4 * tags][3:0]};
          return end_position;
        end
        // IHL below 5
        7: begin
          end_position = standard_stack(tags, labels, 4, 5, protocol, 0);
          build[14 + 4 * (tags + labels)][3:0] = 4'(random_range(0, 4));
          return end_position;
        end
        // fragment
        8: return standard_stack(tags, labels, 4, ihl, protocol, 1);
        // no protocol
        9: return standard_stack(tags, labels, l3, ihl, 8'(random_range(200, 255)), 0);
        // other protocol, fragment flags without offset
        10: return standard_stack(tags, labels, l3, ihl, chance(50) ? 8'd1 : 8'd47, 0);
        default: return standard_stack(tags, labels, l3, ihl, protocol, 0);
      endcase
    endfunction

    function int random_length(int header_end);
      case (random_range(0, 9))
        0: return random_range(1, 13);
        1: return random_range(14, header_end > 14 ? header_end : 14);
        2, 3: return random_range(header_end > 3 ? header_end - 3 : 1, header_end + 3);
        4: return random_range(60, 68);
        5: return random_range(94, 99);
        6: return random_range(120, 300);
        default: return random_range(header_end + 4, header_end + 80);
      endcase
    endfunction

    // beats of the packet in build[0..length-1]; gaps between beats up to gap_inside
    function void queue_packet(int port, int length, int gap_inside, int at_edge = 0);
      beat_t beat;
      int beats;
      beats = (length + 63) / 64;
      for (int b = 0; b < beats; b++) begin
        if (b > 0) for (int gap = random_range(0, gap_inside); gap > 0; gap--) queue_idle(port, 1);
        beat.valid = 1;
        beat.sop = b == 0;
        beat.eop = b == beats - 1;
        beat.empty = beat.eop ? 6'(beats * 64 - length) : 6'(random32());
        beat.data = random512();
        beat.at_edge = (b == 0) ? at_edge : 0;
        for (int k = 0; k < 64; k++) if (b * 64 + k < length) beat.data[8*k +: 8] = build[b*64 + k];
        port_queue[port].push_back(beat);
      end
    endfunction

    function void queue_idle(int port, int count);
      beat_t beat;
      for (int k = 0; k < count; k++) begin
        beat = '0;
        beat.sop = random32() % 2;
        beat.eop = random32() % 2;
        beat.data = random512();
        port_queue[port].push_back(beat);
      end
    endfunction

    function void queue_beat(int port, bit sop, bit eop, int empty, int at_edge = 0);
      beat_t beat;
      beat.valid = 1;
      beat.sop = sop;
      beat.eop = eop;
      beat.empty = 6'(empty);
      beat.data = random512();
      for (int k = 0; k < 64; k++) beat.data[8*k +: 8] = build[k];
      beat.at_edge = at_edge;
      port_queue[port].push_back(beat);
    endfunction

    // mixed header traffic on one port
    function void queue_mixed(int port, int packets, int gap_between, int gap_inside);
      int header_end;
      for (int k = 0; k < packets; k++) begin
        header_end = header_case(chance(40) ? random_range(0, 10) : 11, 1);
        queue_packet(port, random_length(header_end), gap_inside);
        if (gap_between > 0) queue_idle(port, random_range(0, gap_between));
      end
    endfunction

    // reads of every counter of every tile
    function void read_tile_counters();
      cfg_begin();
      for (int tile = 0; tile < PORTS; tile++)
        for (int address = ADDRESS_DESCRIPTORS; address <= ADDRESS_STOPS; address++) cfg_read(tile, address);
      cfg_send();
    endfunction

    function int tile_register_address(int index);
      if (index < 25) return index;
      if (index < 37) return ADDRESS_RULECTL + index - 25;
      return ADDRESS_RULE + index - 37;
    endfunction

    // aborted packets, sop while the window is done, strays and gaps
    function void queue_malformed(int port, int events);
      for (int k = 0; k < events; k++) begin
        void'(header_case(11, 1));
        case (random_range(0, 7))
          0: begin
            queue_beat(port, 1, 0, 0);
            queue_idle(port, random_range(0, 2));
          end
          1: begin
            queue_beat(port, 1, 0, 0);
            queue_idle(port, random_range(0, 2));
            queue_beat(port, 0, 0, 0);
            queue_idle(port, random_range(0, 2));
          end
          2: begin
            queue_beat(port, 0, random32() % 2, random32() % 64);
          end
          3: begin
            queue_beat(port, 1, 0, 0);
            queue_idle(port, random_range(1, 3));
            queue_beat(port, 0, 0, 0);
            queue_idle(port, random_range(0, 3));
            queue_beat(port, 0, 1, random32() % 64);
            queue_beat(port, 0, random32() % 2, 0);
          end
          default: begin
            queue_packet(port, random_range(1, 250), 3);
            queue_idle(port, random_range(0, 2));
          end
        endcase
      end
    endfunction

    // Edge configurations, one set at a time on every tile.
    function void edge_config(int set);
      case (set)
        // tags that reach the last candidate offset
        0: begin
          cfg_write(TARGET_ALL, ADDRESS_ETYPE + 6, etype_word(16'hA100, KIND_TAG, 8, 8));
          cfg_write(TARGET_ALL, ADDRESS_ETYPE + 7, etype_word(16'hA200, KIND_TAG, 15, 15));
        end
        // duplicate values, lowest register wins
        1: begin
          cfg_write(TARGET_ALL, ADDRESS_ETYPE + 0, etype_word(16'h0800, KIND_IPV4, 0, 0));
          cfg_write(TARGET_ALL, ADDRESS_ETYPE + 1, etype_word(16'h0800, KIND_END, 0, 0));
          cfg_write(TARGET_ALL, ADDRESS_ETYPE + 2, etype_word(16'h86DD, KIND_END, 0, 0));
          cfg_write(TARGET_ALL, ADDRESS_ETYPE + 3, etype_word(16'h86DD, KIND_IPV6, 0, 0));
          cfg_write(TARGET_ALL, ADDRESS_ETYPE + 4, etype_word(16'h8100, KIND_OFF, 2, 1));
          cfg_write(TARGET_ALL, ADDRESS_ETYPE + 5, etype_word(16'h8100, KIND_TAG, 2, 1));
          cfg_write(TARGET_ALL, ADDRESS_ETYPE + 6, etype_word(16'h8847, 6, 0, 0));
          cfg_write(TARGET_ALL, ADDRESS_ETYPE + 7, etype_word(16'h8847, KIND_MPLS, 0, 0));
          cfg_write(TARGET_ALL, ADDRESS_PROTO + 0, proto_word(8'd6, PROTO_OTHER));
          cfg_write(TARGET_ALL, ADDRESS_PROTO + 1, proto_word(8'd6, PROTO_TCP));
          cfg_write(TARGET_ALL, ADDRESS_PROTO + 2, proto_word(8'd17, PROTO_OFF));
          cfg_write(TARGET_ALL, ADDRESS_PROTO + 3, proto_word(8'd17, PROTO_UDP));
          cfg_write(TARGET_ALL, ADDRESS_PROTO + 4, proto_word(8'd0, PROTO_TCP));
          cfg_write(TARGET_ALL, ADDRESS_PROTO + 5, proto_word(8'd58, PROTO_UDP));
          cfg_write(TARGET_ALL, ADDRESS_PROTO + 6, proto_word(8'd58, PROTO_TCP));
          cfg_write(TARGET_ALL, ADDRESS_PROTO + 7, proto_word(8'd1, 3));
        end
        // tags of 22 and 24 bytes put L3 at 36 and 38
        2: begin
          cfg_write(TARGET_ALL, ADDRESS_ETYPE + 6, etype_word(16'hA300, KIND_TAG, 11, 10));
          cfg_write(TARGET_ALL, ADDRESS_ETYPE + 7, etype_word(16'hA400, KIND_TAG, 12, 11));
        end
        // key positions past the packet and past byte 95, rule j hits on a zero key byte j
        3, 4: begin
          if (set == 3) begin
            cfg_write(TARGET_ALL, ADDRESS_KEYPOS + 0, keypos_word(HEADER_L4, 50));
            cfg_write(TARGET_ALL, ADDRESS_KEYPOS + 1, keypos_word(HEADER_L4, 127));
            cfg_write(TARGET_ALL, ADDRESS_KEYPOS + 2, keypos_word(HEADER_L2, 95));
            cfg_write(TARGET_ALL, ADDRESS_KEYPOS + 3, keypos_word(HEADER_L3, 127));
            cfg_write(TARGET_ALL, ADDRESS_KEYPOS + 4, keypos_word(HEADER_L4, 13));
            cfg_write(TARGET_ALL, ADDRESS_KEYPOS + 5, keypos_word(5, 0));
            cfg_write(TARGET_ALL, ADDRESS_KEYPOS + 6, keypos_word(HEADER_SECOND, 3));
            cfg_write(TARGET_ALL, ADDRESS_KEYPOS + 7, keypos_word(HEADER_L2, 96));
            for (int j = 0; j < 8; j++) standard_rule(TARGET_ALL, j, 64'h0, 64'hFF << (8 * j), j, 1);
            standard_rule(TARGET_ALL, 8, 64'h0, 64'h0, 3, 0);
            standard_rule(TARGET_ALL, 9, 64'h0, 64'h0, 6, 1);
          end else begin
            cfg_write(TARGET_ALL, ADDRESS_KEYPOS + 0, keypos_word(HEADER_L2, 95));
            cfg_write(TARGET_ALL, ADDRESS_KEYPOS + 1, keypos_word(HEADER_L4, 13));
            cfg_write(TARGET_ALL, ADDRESS_KEYPOS + 2, keypos_word(HEADER_FIRST, 127));
            cfg_write(TARGET_ALL, ADDRESS_KEYPOS + 3, keypos_word(HEADER_L3, 59));
            cfg_write(TARGET_ALL, ADDRESS_KEYPOS + 4, keypos_word(HEADER_L4, 50));
            cfg_write(TARGET_ALL, ADDRESS_KEYPOS + 5, keypos_word(HEADER_SECOND, 0));
            cfg_write(TARGET_ALL, ADDRESS_KEYPOS + 6, keypos_word(7, 5));
            cfg_write(TARGET_ALL, ADDRESS_KEYPOS + 7, keypos_word(HEADER_L3, 0));
          end
        end
        // a tag of no length and one whose type word lies outside it
        5: begin
          cfg_write(TARGET_ALL, ADDRESS_ETYPE + 6, etype_word(16'hA500, KIND_TAG, 0, 1));
          cfg_write(TARGET_ALL, ADDRESS_ETYPE + 7, etype_word(16'hA600, KIND_TAG, 1, 15));
        end
        // tags of 24 and 26 bytes put L3 at 38 and 40; one of 30 bytes with its type word near its start
        6: begin
          cfg_write(TARGET_ALL, ADDRESS_ETYPE + 5, etype_word(16'hAB00, KIND_TAG, 15, 1));
          cfg_write(TARGET_ALL, ADDRESS_ETYPE + 6, etype_word(16'hA700, KIND_TAG, 12, 11));
          cfg_write(TARGET_ALL, ADDRESS_ETYPE + 7, etype_word(16'hA800, KIND_TAG, 13, 12));
        end
        // sweep: tags of 2q and 2q+1 units with their type words at the end
        10, 11, 12, 13, 14, 15, 16: begin
          cfg_write(TARGET_ALL, ADDRESS_ETYPE + 6, etype_word(16'hA900, KIND_TAG, 2 * (set - 10), set > 10 ? 2 * (set - 10) - 1 : 0));
          cfg_write(TARGET_ALL, ADDRESS_ETYPE + 7, etype_word(16'hAA00, KIND_TAG, 2 * (set - 10) + 1, 2 * (set - 10)));
        end
        // random tag arithmetic
        default: begin
          cfg_write(TARGET_ALL, ADDRESS_ETYPE + 6, etype_word(16'hA900, KIND_TAG, random_range(0, 15), random_range(0, 15)));
          cfg_write(TARGET_ALL, ADDRESS_ETYPE + 7, etype_word(16'hAA00, KIND_TAG, random_range(0, 15), random_range(0, 15)));
        end
      endcase
    endfunction

    // Plants a chain of type words as a tile's arithmetic would follow it, from that tile's EtherType registers.
    function int plant_chain(logic [7:0][31:0] etype, int first, int second, int l3, int ihl, logic [7:0] protocol, bit bottom);
      int p;
      int n;
      int chain [2];
      logic [31:0] register;
      chain[0] = first;
      chain[1] = second;
      p = 12;
      n = 14;
      for (int k = 0; k < 2; k++) begin
        if (chain[k] < 0) continue;
        register = etype[chain[k]];

        // after a label only a second label can follow
        if (p < 0) begin
          if (register[18:16] == 3'(KIND_MPLS)) begin
            set_label(n, 1);
            n = n + 4;
          end
          continue;
        end
        set16(p, register[15:0]);
        if (register[18:16] == 3'(KIND_MPLS)) begin
          set_label(n, bottom || k == 1 || chain[1] < 0);
          n = n + 4;
          p = -1;
        end else begin
          p = n + 2 * int'(register[31:28]);
          n = n + 2 * int'(register[27:24]);
        end
      end
      if (p >= 0 && p < 94) set16(p, l3 == 6 ? 16'h86DD : (l3 == 4 ? 16'h0800 : 16'h0806));
      if (n < 90) begin
        if (l3 == 6) set_ipv6(n, protocol);
        else set_ipv4(n, ihl, protocol, 0);
      end
      return n + (l3 == 6 ? 40 : 4 * ihl);
    endfunction

    function void queue_length_set(int port, int header_end);
      int lengths [$];
      lengths = '{header_end - 1, header_end, header_end + 1, 95, 96, 97, 64, 65, 128, 200};
      foreach (lengths[k]) if (lengths[k] >= 1) queue_packet(port, lengths[k], 1);
    endfunction

    // every byte names its own position
    function void fill_positions();
      for (int k = 0; k < 512; k++) build[k] = 8'h80 | 8'(k);
    endfunction

    // Every even byte from 14 on holds a header start that contradicts the planted one: version 4 with
    // IHL 15 (0x4F), or an unknown version with IHL 15 and GRE as the protocol byte (0x2F). A level that
    // reads its fields from any other position than its own then gives another descriptor.
    function void fill_contrast(logic [7:0] value);
      fill_random(512, 0);
      for (int k = 14; k < WINDOW_BYTES; k += 2) build[k] = value;
    endfunction

    // Disabled registers with the value of a higher-numbered enabled one, so that a hit on them shows.
    // EtherType: one per tile, of kind off, 6 or 7. Protocol: registers k and k+4 share a value, and the
    // kinds turn over the tiles, so that each of registers 0 to 3 is off on two tiles and of each other
    // kind on two, and the register behind it is always enabled and of another kind.
    function void shadow_config(int tile);
      cfg_write(tile, ADDRESS_ETYPE + 0, etype_word(16'h8100, KIND_TAG, 2, 1));
      cfg_write(tile, ADDRESS_ETYPE + 1, etype_word(16'h88A8, KIND_TAG, 2, 1));
      cfg_write(tile, ADDRESS_ETYPE + 2, etype_word(16'h8847, KIND_MPLS, 0, 0));
      cfg_write(tile, ADDRESS_ETYPE + 3, etype_word(16'h0800, KIND_IPV4, 0, 0));
      cfg_write(tile, ADDRESS_ETYPE + 4, etype_word(16'h86DD, KIND_IPV6, 0, 0));
      cfg_write(tile, ADDRESS_ETYPE + 5, etype_word(16'h0806, KIND_END, 0, 0));
      case (tile)
        0: cfg_write(tile, ADDRESS_ETYPE + 0, etype_word(16'h0806, KIND_OFF, 2, 1));
        1: cfg_write(tile, ADDRESS_ETYPE + 1, etype_word(16'h0800, 6, 2, 1));
        2: cfg_write(tile, ADDRESS_ETYPE + 2, etype_word(16'h86DD, 7, 0, 0));
        3: begin
          cfg_write(tile, ADDRESS_ETYPE + 3, etype_word(16'h0800, KIND_OFF, 0, 0));
          cfg_write(tile, ADDRESS_ETYPE + 5, etype_word(16'h0800, KIND_IPV4, 0, 0));
        end
        4: begin
          cfg_write(tile, ADDRESS_ETYPE + 4, etype_word(16'h86DD, 6, 0, 0));
          cfg_write(tile, ADDRESS_ETYPE + 5, etype_word(16'h86DD, KIND_IPV6, 0, 0));
        end
        5: cfg_write(tile, ADDRESS_ETYPE + 0, etype_word(16'hA900, KIND_OFF, 0, 0));
        6: cfg_write(tile, ADDRESS_ETYPE + 1, etype_word(16'hAA00, 7, 0, 0));
        default: cfg_write(tile, ADDRESS_ETYPE + 5, etype_word(16'hAA00, KIND_OFF, 0, 0));
      endcase
      for (int k = 0; k < 4; k++) begin
        cfg_write(tile, ADDRESS_PROTO + k, proto_word(8'h91 + 8'(k), (tile + k) % 4));
        cfg_write(tile, ADDRESS_PROTO + 4 + k, proto_word(8'h91 + 8'(k), 1 + ((tile + k) % 4 + tile / 4) % 3));
      end
    endfunction

  endclass

  stimulus stim;

  // run control
  string test_name;
  int seed;
  real period_ns;
  int high_ps;
  int low_ps;
  int cycle;
  int errors;
  event cycle_done;

  // pins
  logic clk;
  logic rst_n;
  logic ing_valid [PORTS];
  logic ing_sop [PORTS];
  logic ing_eop [PORTS];
  logic [5:0] ing_empty [PORTS];
  logic [511:0] ing_data [PORTS];
  logic desc_valid [PORTS];
  logic [95:0] desc_data [PORTS];
  logic cfg_in_valid;
  logic cfg_in_ready;
  logic [63:0] cfg_in_data;
  logic cfg_in_last;
  logic cfg_out_valid;
  logic cfg_out_ready;
  logic [63:0] cfg_out_data;
  logic cfg_out_last;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  ppr_cluster dut (
    .clk(clk),
    .rst_n(rst_n),
    .ing0_valid(ing_valid[0]), .ing0_sop(ing_sop[0]), .ing0_eop(ing_eop[0]), .ing0_empty(ing_empty[0]), .ing0_data(ing_data[0]),
    .ing1_valid(ing_valid[1]), .ing1_sop(ing_sop[1]), .ing1_eop(ing_eop[1]), .ing1_empty(ing_empty[1]), .ing1_data(ing_data[1]),
    .ing2_valid(ing_valid[2]), .ing2_sop(ing_sop[2]), .ing2_eop(ing_eop[2]), .ing2_empty(ing_empty[2]), .ing2_data(ing_data[2]),
    .ing3_valid(ing_valid[3]), .ing3_sop(ing_sop[3]), .ing3_eop(ing_eop[3]), .ing3_empty(ing_empty[3]), .ing3_data(ing_data[3]),
    .ing4_valid(ing_valid[4]), .ing4_sop(ing_sop[4]), .ing4_eop(ing_eop[4]), .ing4_empty(ing_empty[4]), .ing4_data(ing_data[4]),
    .ing5_valid(ing_valid[5]), .ing5_sop(ing_sop[5]), .ing5_eop(ing_eop[5]), .ing5_empty(ing_empty[5]), .ing5_data(ing_data[5]),
    .ing6_valid(ing_valid[6]), .ing6_sop(ing_sop[6]), .ing6_eop(ing_eop[6]), .ing6_empty(ing_empty[6]), .ing6_data(ing_data[6]),
    .ing7_valid(ing_valid[7]), .ing7_sop(ing_sop[7]), .ing7_eop(ing_eop[7]), .ing7_empty(ing_empty[7]), .ing7_data(ing_data[7]),
    .desc0_valid(desc_valid[0]), .desc0_data(desc_data[0]),
    .desc1_valid(desc_valid[1]), .desc1_data(desc_data[1]),
    .desc2_valid(desc_valid[2]), .desc2_data(desc_data[2]),
    .desc3_valid(desc_valid[3]), .desc3_data(desc_data[3]),
    .desc4_valid(desc_valid[4]), .desc4_data(desc_data[4]),
    .desc5_valid(desc_valid[5]), .desc5_data(desc_data[5]),
    .desc6_valid(desc_valid[6]), .desc6_data(desc_data[6]),
    .desc7_valid(desc_valid[7]), .desc7_data(desc_data[7]),
    .cfg_in_valid(cfg_in_valid),
    .cfg_in_ready(cfg_in_ready),
    .cfg_in_data(cfg_in_data),
    .cfg_in_last(cfg_in_last),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_ready(cfg_out_ready),
    .cfg_out_data(cfg_out_data),
    .cfg_out_last(cfg_out_last),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // configuration sender and stimulus switches
  cfg_word_t cfg_current;
  bit cfg_presenting;
  int cfg_gap_percent;
  int out_ready_percent;
  bit idle_garbage;

  // ingress model
  int port_state [PORTS];
  logic [511:0] port_first_beat [PORTS];
  int port_start_edge [PORTS];
  window_record_t expected_windows [PORTS][$];

  // descriptor observation
  bit descriptor_seen [PORTS];
  logic [95:0] last_descriptor [PORTS];
  int first_descriptor_cycle [PORTS];
  int last_descriptor_cycle [PORTS];
  int measured_descriptors [PORTS];
  int descriptors_checked;
  int in_flight_checks;
  int in_flight_altered;
  int in_flight_mixed;
  int status_seen [16];
  int hits_seen;

  // tile configuration as issued, with its recent changes
  tile_config_t issued_config [PORTS];
  config_change_t config_log [PORTS][$];
  int config_pruned_edge [PORTS];

  // counter events and clears, tile t counter k at 4t+k, unit counters from 32
  int counter_events [COUNTERS][$];
  int counter_clears [COUNTERS][$];

  // configuration unit model
  unit_word_t unit_queue [$];
  packet_record_t packet_records [int];
  int take_index;
  int take_packet;
  int reads_outstanding;
  int header_pending;
  reply_expect_t expected_replies [$];
  int replies_checked;
  int words_taken;
  int first_take_edge_after_reset;

  // read rate of one packet, from the pins
  int rate_packet;
  int rate_reads_taken;
  int rate_first_take;
  int rate_last_take;
  int rate_replies_sent;
  int rate_first_reply;
  int rate_last_reply;

  // reset bookkeeping
  int fall_edge;
  int rise_edge;
  bit clear_pending;
  bit request_reset_low;
  bit request_reset_high;

  // previous cycle's handshake view
  bit previous_in_valid;
  bit previous_in_ready;
  logic [63:0] previous_in_data;
  bit previous_in_last;
  bit previous_out_valid;
  bit previous_out_ready;
  logic [63:0] previous_out_data;
  bit previous_out_last;
  bit out_word_sent;
  logic [63:0] out_last_sent_data;
  bit out_last_sent_last;

  // error reporting

  function automatic void fail(string text);
    errors++;
    if (errors <= ERROR_PRINTS) $display("ERROR cycle %0d: %s", cycle, text);
    if (errors == ERROR_PRINTS) $display("ERROR further errors are counted only");
  endfunction

  // clock

  initial begin
    clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.8333;
    high_ps = int'(period_ns * 500.0);
    low_ps = int'(period_ns * 1000.0) - high_ps;
    forever begin
      #(low_ps * 0.001);
      clk = 1;
      #(high_ps * 0.001);
      clk = 0;
    end
  end

  initial begin
    #(WATCHDOG_CYCLES * 1.0 * period_ns);
    $display("ERROR watchdog: run did not finish in %0d cycles", WATCHDOG_CYCLES);
    $display("BENCH FAIL");
    $finish;
  end

  // counters

  function automatic int counter_index(int tile, int address);
    return 4 * tile + (address - ADDRESS_DESCRIPTORS);
  endfunction

  function automatic void counter_event(int index, int time_edge);
    counter_events[index].push_back(time_edge);
  endfunction

  // Tile counter reads are judged as a range because the spec gives no cycle for a tile's count or clear.
  // The unit's own counters count when a word is carried out, so their reads are exact.
  function automatic void counter_range(int index, int read_time, int slack_before, int slack_after, int clear_slack,
                                        output int low, output int high);
    int clear_time;
    bit clear_near;
    clear_time = -NEVER;
    clear_near = 0;
    for (int k = 0; k < counter_clears[index].size(); k++) begin
      if (counter_clears[index][k] <= read_time && counter_clears[index][k] > clear_time) clear_time = counter_clears[index][k];
      if (counter_clears[index][k] > read_time && counter_clears[index][k] <= read_time + slack_after + clear_slack) clear_near = 1;
    end
    low = 0;
    high = 0;
    for (int k = 0; k < counter_events[index].size(); k++) begin
      if (counter_events[index][k] <= read_time - slack_before && counter_events[index][k] >= clear_time + clear_slack) low++;
      if (counter_events[index][k] <= read_time + slack_after && counter_events[index][k] >= clear_time - clear_slack) high++;
    end
    if (clear_near) low = 0;
  endfunction

  // ingress model

  function automatic bit beat_dropped(int pin_edge);
    return pin_edge >= fall_edge + 3 && pin_edge <= rise_edge + 2;
  endfunction

  function automatic void complete_window(int port, logic [511:0] first, logic [511:0] second, bit two_beats, bit end_of_packet,
                                          logic [5:0] empty, int start_edge, int pin_edge);
    window_record_t record;
    int length;
    bit longer;
    window_t window;
    make_window(first, second, two_beats, end_of_packet, empty, window, length, longer);
    record.start_edge = start_edge;
    record.completed_edge = pin_edge;
    record.window = window;
    record.length = length;
    record.longer = longer;
    expected_windows[port].push_back(record);
  endfunction

  function automatic void ingress_model(int port, beat_t beat, int pin_edge);
    if (!beat.valid || beat_dropped(pin_edge)) return;
    if (beat.sop) begin
      if (port_state[port] == PORT_FIRST_HELD) counter_event(counter_index(port, ADDRESS_ABORTS), pin_edge + 1);
      if (beat.eop) begin
        complete_window(port, beat.data, '0, 0, 1, beat.empty, pin_edge, pin_edge);
        port_state[port] = PORT_IDLE;
      end else begin
        port_first_beat[port] = beat.data;
        port_start_edge[port] = pin_edge;
        port_state[port] = PORT_FIRST_HELD;
      end
    end else begin
      case (port_state[port])
        PORT_IDLE: counter_event(counter_index(port, ADDRESS_STRAYS), pin_edge + 1);
        PORT_FIRST_HELD: begin
          complete_window(port, port_first_beat[port], beat.data, 1, beat.eop, beat.empty, port_start_edge[port], pin_edge);
          port_state[port] = beat.eop ? PORT_IDLE : PORT_WINDOW_DONE;
        end
        default: if (beat.eop) port_state[port] = PORT_IDLE;
      endcase
    end
  endfunction

  // configuration that a stage capturing at a tile edge sees: every change made one edge earlier or before
  function automatic tile_config_t config_at(int port, int capture_edge);
    tile_config_t value;
    if (capture_edge <= config_pruned_edge[port])
      fail($sformatf("port %0d: configuration log no longer reaches back to edge %0d", port, capture_edge));
    value = issued_config[port];
    for (int k = config_log[port].size() - 1; k >= 0; k--)
      if (int'(config_log[port][k].change_edge) >= capture_edge)
        value = config_write(value, config_log[port][k].address, config_log[port][k].old_value);
    return value;
  endfunction

  // descriptor comparison, each stage with the configuration at its own edge
  function automatic bit descriptor_check(int port, window_record_t record, descriptor_t actual, output descriptor_t expected);
    stage_config_t stage_config;
    int tile_edge;
    int start_tile_edge;
    bit changing;
    descriptor_t first;
    descriptor_t last;
    tile_edge = record.completed_edge + 1;
    start_tile_edge = record.start_edge + 1;
    changing = 0;
    for (int stage = 0; stage < STAGES; stage++) begin
      stage_config[stage] = config_at(port, stage_edge(stage, start_tile_edge, tile_edge));
      if (stage_config[stage] != stage_config[0]) changing = 1;
    end
    expected = parse_window_staged(record.window, record.length, record.longer, stage_config, OFFSETS).descriptor;

    // windows for which a change in flight alters the descriptor, and those that mix old and new values
    if (changing) begin
      in_flight_checks++;
      first = parse_window(record.window, record.length, record.longer, stage_config[0], OFFSETS).descriptor;
      last = parse_window(record.window, record.length, record.longer, stage_config[STAGES-1], OFFSETS).descriptor;
      if (first != last) in_flight_altered++;
      if (expected != first && expected != last) in_flight_mixed++;
    end
    return expected == actual;
  endfunction

  // configuration changes near a window, for the error message
  function automatic string nearby_changes(int port, int tile_edge, int record_span);
    string text;
    text = "";
    for (int k = 0; k < config_log[port].size(); k++) begin
      if (int'(config_log[port][k].change_edge) >= tile_edge - 12 - record_span && int'(config_log[port][k].change_edge) <= tile_edge + 9)
        text = {text, $sformatf(" %h at n%s%0d", config_log[port][k].address[7:0],
                                int'(config_log[port][k].change_edge) >= tile_edge ? "+" : "-",
                                int'(config_log[port][k].change_edge) >= tile_edge ? int'(config_log[port][k].change_edge) - tile_edge
                                                                                   : tile_edge - int'(config_log[port][k].change_edge))};
    end
    return text == "" ? "" : {$sformatf("; start beat at n-%0d; register changes near the window's tile edge n:",
                                        record_span), text};
  endfunction

  function automatic void check_descriptors();
    window_record_t record;
    descriptor_t actual;
    descriptor_t expected;
    bit due;
    bit latency_ok;
    bit quiet;
    int head_edge;
    for (int port = 0; port < PORTS; port++) begin
      due = expected_windows[port].size() > 0 && int'(expected_windows[port][0].completed_edge) + LATENCY == cycle;
      head_edge = expected_windows[port].size() > 0 ? int'(expected_windows[port][0].completed_edge) : -1;
      latency_ok = !desc_valid[port] || due;
      // none from edge 3 after the fall until a window taken after the rise is due
      quiet = cycle >= fall_edge + 3 && cycle < rise_edge + 3 + LATENCY;
      if (desc_valid[port] && quiet)
        fail($sformatf("port %0d descriptor %h at edge %0d after rst_n fell, none due before edge %0d after the rise",
                       port, desc_data[port], cycle - fall_edge, 3 + LATENCY));
      assert (latency_ok)
      else fail($sformatf("port %0d descriptor with no window completed %0d cycles before (oldest open window at edge %0d)",
                          port, LATENCY, head_edge));
      if (expected_windows[port].size() > 0 && int'(expected_windows[port][0].completed_edge) + LATENCY < cycle)
        fail($sformatf("port %0d window at edge %0d passed its descriptor cycle", port, head_edge));
      if (due) begin
        record = expected_windows[port].pop_front();
        if (!desc_valid[port]) begin
          fail($sformatf("port %0d missing descriptor for the window completed at edge %0d (length %0d)", port,
                         record.completed_edge, record.length));
          void'(descriptor_check(port, record, '0, expected));
        end else begin
          actual = desc_data[port];
          if (!descriptor_check(port, record, actual, expected))
            fail($sformatf("port %0d descriptor for edge %0d (length %0d%s) differs, actual/model:%s; actual %h model %h%s", port,
                           record.completed_edge, record.length, record.longer ? ", longer" : "",
                           descriptor_difference(actual, expected), actual, expected,
                           nearby_changes(port, record.completed_edge + 1, record.completed_edge - record.start_edge)));
          descriptors_checked++;
          status_seen[actual.status]++;
          if (actual.hit) hits_seen++;
          counter_event(counter_index(port, ADDRESS_DESCRIPTORS), record.completed_edge + 10);
          if (actual.status != STATUS_DONE && actual.status != STATUS_END)
            counter_event(counter_index(port, ADDRESS_STOPS), record.completed_edge + 10);
        end
      end
      if (desc_valid[port]) begin
        if (measured_descriptors[port] == 0) first_descriptor_cycle[port] = cycle;
        last_descriptor_cycle[port] = cycle;
        measured_descriptors[port]++;
        descriptor_seen[port] = 1;
        last_descriptor[port] = desc_data[port];
      end else if (descriptor_seen[port] && desc_data[port] != last_descriptor[port]) begin
        fail($sformatf("port %0d descP_data changed while descP_valid is low", port));
        last_descriptor[port] = desc_data[port];
      end
    end
  endfunction

  // configuration unit model

  function automatic bit word_is_read(unit_word_t word);
    packet_record_t record;
    record = packet_records[word.packet];
    return word.index >= 2 && record.is_config && int'(word.index) - 2 < int'(record.count) && word.data[3:0] == 4'(OPCODE_READ);
  endfunction

  // A reply word can leave as not last once a later read of its packet is issued, and as last once the packet's
  // end has been taken.
  function automatic void release_reply(int packet, int read_index, int edge_number);
    for (int k = 0; k < expected_replies.size(); k++)
      if (expected_replies[k].kind == REPLY_DATA && int'(expected_replies[k].packet) == packet
          && int'(expected_replies[k].read_index) == read_index && int'(expected_replies[k].released_edge) > edge_number)
        expected_replies[k].released_edge = edge_number;
  endfunction

  function automatic void packet_complete(int packet, int edge_number);
    packet_records[packet].complete = 1;
    release_reply(packet, packet_records[packet].reads_taken, edge_number);
    if (packet_records[packet].reads_taken != 0 && packet_records[packet].open_read_sent == packet_records[packet].reads_taken)
      fail($sformatf("configuration packet %0d: its last reply word left without cfg_out_last", packet));
  endfunction

  function automatic void unit_take(logic [63:0] data, bit last, int edge_number);
    unit_word_t word;
    int packet;
    packet = take_packet;
    if (take_index == 0) begin
      packet_records[packet] = '0;
      packet_records[packet].word0 = data;
    end else if (take_index == 1) begin
      packet_records[packet].word1 = data;
      packet_records[packet].count = {16'h0, data[55:48], data[63:56]};
      packet_records[packet].is_config = {data[39:32], data[47:40]} == CONFIG_ETHERTYPE;
      if (packet_records[packet].is_config && data[63:48] == 16'h0) packet_complete(packet, edge_number);
    end else if (packet_records[packet].is_config && take_index - 2 < int'(packet_records[packet].count)) begin
      if (data[3:0] == 4'(OPCODE_READ)) begin
        packet_records[packet].reads_taken++;
        if (packet == rate_packet) begin
          if (rate_reads_taken == 0) rate_first_take = edge_number;
          rate_last_take = edge_number;
          rate_reads_taken++;
        end
      end
      if (take_index - 2 == int'(packet_records[packet].count) - 1) packet_complete(packet, edge_number);
    end
    if (last && !packet_records[packet].complete) packet_complete(packet, edge_number);
    word.data = data;
    word.last = last;
    word.index = take_index;
    word.packet = packet;
    unit_queue.push_back(word);
    words_taken++;
    if (first_take_edge_after_reset < 0) first_take_edge_after_reset = edge_number;
    if (last) begin
      take_index = 0;
      take_packet++;
    end else begin
      take_index++;
    end
  endfunction

  function automatic void tile_write(int tile, int address, logic [31:0] data, int edge_number);
    config_change_t change;
    if (tile_register_is_counter(address)) begin
      counter_clears[counter_index(tile, address)].push_back(edge_number + TILE_WRITE_EDGES);
      return;
    end
    change.change_edge = edge_number + TILE_WRITE_EDGES;
    change.address = address;
    change.old_value = config_read(issued_config[tile], address);
    change.new_value = data & tile_register_mask(address);
    issued_config[tile] = config_write(issued_config[tile], address, data);
    config_log[tile].push_back(change);
  endfunction

  function automatic void unit_carry_out(unit_word_t word, int edge_number);
    packet_record_t record;
    reply_expect_t due_word;
    logic [63:0] command;
    bit error;
    int opcode;
    int target;
    int address;
    record = packet_records[word.packet];
    if (word.index == 0) begin
      if (word.last) counter_event(UNIT_COUNTER_BASE + UNIT_OTHER, edge_number);
      return;
    end
    if (word.index == 1) begin
      if (!record.is_config) counter_event(UNIT_COUNTER_BASE + UNIT_OTHER, edge_number);
      else begin
        counter_event(UNIT_COUNTER_BASE + UNIT_PACKETS, edge_number);
        if (word.last && record.count != 0) counter_event(UNIT_COUNTER_BASE + UNIT_ERRORS, edge_number);
      end
      return;
    end
    if (!record.is_config || int'(word.index) - 2 >= int'(record.count)) return;

    // one command
    command = word.data;
    opcode = int'(command[3:0]);
    target = int'(command[7:4]);
    address = int'(command[15:8]);
    error = command_error(command);
    counter_event(UNIT_COUNTER_BASE + UNIT_COMMANDS, edge_number);
    if (error) counter_event(UNIT_COUNTER_BASE + UNIT_ERRORS, edge_number);
    if (word.last && int'(word.index) - 2 < int'(record.count) - 1) counter_event(UNIT_COUNTER_BASE + UNIT_ERRORS, edge_number);
    if (opcode == OPCODE_WRITE && !error) begin
      if (target == TARGET_UNIT) counter_clears[UNIT_COUNTER_BASE + address].push_back(edge_number);
      else if (target == TARGET_ALL) for (int tile = 0; tile < PORTS; tile++) tile_write(tile, address, command[63:32], edge_number);
      else tile_write(target, address, command[63:32], edge_number);
    end
    if (opcode == OPCODE_READ) begin
      if (record.reads_issued == 0) begin
        due_word = '0;
        due_word.kind = REPLY_HEADER0;
        due_word.packet = word.packet;
        due_word.issue_edge = edge_number;
        expected_replies.push_back(due_word);
        due_word.kind = REPLY_HEADER1;
        expected_replies.push_back(due_word);
        header_pending++;
      end
      packet_records[word.packet].reads_issued++;
      due_word = '0;
      due_word.kind = REPLY_DATA;
      due_word.packet = word.packet;
      due_word.read_index = packet_records[word.packet].reads_issued;
      due_word.issue_edge = edge_number;
      due_word.released_edge = NEVER;
      if (packet_records[word.packet].complete && packet_records[word.packet].reads_issued == packet_records[word.packet].reads_taken)
        due_word.released_edge = edge_number;
      release_reply(word.packet, int'(packet_records[word.packet].reads_issued) - 1, edge_number);
      due_word.source = SOURCE_FIXED;
      if (error) due_word.word = reply_word(command, 1, 32'h0);
      else if (target == TARGET_UNIT) begin
        due_word.word = reply_word(command, 0, 32'h0);
        due_word.source = SOURCE_UNIT_COUNTER;
        due_word.counter = UNIT_COUNTER_BASE + address;
        due_word.read_time = edge_number;
      end else if (tile_register_is_counter(address)) begin
        due_word.word = reply_word(command, 0, 32'h0);
        due_word.source = SOURCE_TILE_COUNTER;
        due_word.counter = counter_index(target, address);
        due_word.read_time = edge_number + TILE_REQUEST_EDGES;
      end else begin
        due_word.word = reply_word(command, 0, config_read(issued_config[target], address));
      end
      expected_replies.push_back(due_word);
      reads_outstanding++;
    end
  endfunction

  function automatic void reply_transfer(logic [63:0] data, bit last, int edge_number);
    reply_expect_t due_word;
    packet_record_t record;
    logic [63:0] expected_word;
    bit expected_last;
    int low;
    int high;
    if (expected_replies.size() == 0) begin
      fail($sformatf("reply word %h sent with no read issued", data));
      return;
    end
    due_word = expected_replies.pop_front();
    record = packet_records[due_word.packet];
    replies_checked++;
    if (due_word.kind != REPLY_DATA) begin
      expected_word = reply_header(record.word0, record.word1, due_word.kind);
      if (data != expected_word || last)
        fail($sformatf("reply header word %0d of request %0d: %h last %0d, expected %h last 0", due_word.kind, due_word.packet, data, last,
                       expected_word));
      if (due_word.kind == REPLY_HEADER1) header_pending--;
      return;
    end
    reads_outstanding--;
    if (int'(due_word.packet) == rate_packet) begin
      if (rate_replies_sent == 0) rate_first_reply = edge_number;
      rate_last_reply = edge_number;
      rate_replies_sent++;
    end
    if (record.complete) expected_last = due_word.read_index == record.reads_taken;
    else begin
      expected_last = 0;
      packet_records[due_word.packet].open_read_sent = due_word.read_index;
    end
    if (edge_number < int'(due_word.issue_edge) + REPLY_SEND_EDGES)
      fail($sformatf("reply word for read %0d of request %0d sent %0d cycles after it was issued, the earliest is %0d", due_word.read_index,
                     due_word.packet, edge_number - int'(due_word.issue_edge), REPLY_SEND_EDGES));
    if (last != expected_last)
      fail($sformatf("reply word for read %0d of request %0d: cfg_out_last %0d, expected %0d", due_word.read_index, due_word.packet, last,
                     expected_last));
    if (due_word.source == SOURCE_FIXED) begin
      if (data != due_word.word)
        fail($sformatf("reply word for read %0d of request %0d: %h, expected %h", due_word.read_index, due_word.packet, data,
                       due_word.word));
      return;
    end
    if (due_word.source == SOURCE_TILE_COUNTER) counter_range(due_word.counter, due_word.read_time, 3, 3, 3, low, high);
    else counter_range(due_word.counter, due_word.read_time, 1, -1, 0, low, high);
    if (data[31:0] != due_word.word[31:0] || int'(data[63:32]) < low || int'(data[63:32]) > high)
      fail($sformatf("counter reply for read %0d of request %0d: %h, expected %h with count %0d to %0d", due_word.read_index,
                     due_word.packet,
                     data, due_word.word, low, high));
  endfunction

  function automatic void unit_step();
    unit_word_t head;
    bit blocked;
    if (cycle >= fall_edge + 3 && cycle <= rise_edge + 3) return;
    if (unit_queue.size() > 0) begin
      head = unit_queue[0];
      blocked = (head.index == 0 && header_pending > 0) || (word_is_read(head) && reads_outstanding >= REPLY_ENTRIES);
      if (!blocked) begin
        void'(unit_queue.pop_front());
        unit_carry_out(head, cycle);
      end
    end
    if (previous_out_valid && previous_out_ready) reply_transfer(previous_out_data, previous_out_last, cycle);
    if (previous_in_valid && previous_in_ready) unit_take(previous_in_data, previous_in_last, cycle);
  endfunction

  // everything that a reset clears

  function automatic void reset_model();
    for (int port = 0; port < PORTS; port++) begin
      expected_windows[port].delete();
      port_state[port] = PORT_IDLE;
      descriptor_seen[port] = 0;
      issued_config[port] = '0;
      config_log[port].delete();
      config_pruned_edge[port] = -NEVER;
    end
    for (int index = 0; index < COUNTERS; index++) begin
      counter_events[index].delete();
      counter_clears[index].delete();
    end
    unit_queue.delete();
    packet_records.delete();
    expected_replies.delete();
    take_index = 0;
    take_packet = 0;
    reads_outstanding = 0;
    header_pending = 0;
    out_word_sent = 0;
    cfg_presenting = 0;
    stim.cfg_send_queue.delete();
    first_take_edge_after_reset = -1;
    rate_packet = -1;
  endfunction

  // stream protocol checks on cfg_out

  function automatic void check_reply_stream();
    reply_expect_t head;
    int ready_time;
    bit in_reset;
    string kind_name;
    in_reset = cycle >= fall_edge + 2 && cycle <= rise_edge + 2;
    if (in_reset) begin
      if (cfg_out_valid) fail("cfg_out_valid high during reset");
      return;
    end
    if (previous_out_valid && !previous_out_ready && cycle != fall_edge + 2) begin
      if (!cfg_out_valid || cfg_out_data != previous_out_data || cfg_out_last != previous_out_last)
        fail("cfg_out word withdrawn or changed before it was taken");
    end
    if (!cfg_out_valid && out_word_sent && (cfg_out_data != out_last_sent_data || cfg_out_last != out_last_sent_last))
      fail("cfg_out_data or cfg_out_last changed while cfg_out_valid is low");
    if (cfg_out_valid && expected_replies.size() == 0) fail("cfg_out_valid high with no reply word due");
    if (!cfg_out_valid && !out_word_sent && cfg_out_last) fail("cfg_out_last high after reset before the first reply word");

    // A header is offered after the edge that follows its packet's first read, a reply word after the edge that
    // follows its store or its release, whichever is later, and the words ahead of it have left. Both bounds are exact.
    if (expected_replies.size() > 0) begin
      head = expected_replies[0];
      kind_name = head.kind == REPLY_DATA ? "word" : "header";
      ready_time = int'(head.issue_edge) + (head.kind == REPLY_DATA ? REPLY_STORE_EDGES : 0);
      if (head.kind == REPLY_DATA && int'(head.released_edge) > ready_time) ready_time = int'(head.released_edge);
      if (cycle >= ready_time + 1 && !cfg_out_valid)
        fail($sformatf("reply %s of request %0d held back %0d cycles", kind_name, head.packet, cycle - ready_time));
      if (cycle < ready_time + 1 && cfg_out_valid)
        fail($sformatf("reply %s of request %0d offered %0d cycles early (read issued at edge %0d, due after edge %0d)",
                       kind_name, head.packet, ready_time + 1 - cycle, head.issue_edge, ready_time + 1));
    end
  endfunction

  // one cycle: observe after edge `cycle`, then drive for edge cycle+1

  task automatic cycle_step();
    beat_t beat;
    bit ready_seen;
    bit out_valid_seen;
    bit ready_expected;
    bit in_valid_drive;
    bit out_ready_drive;

    ready_seen = cfg_in_ready;
    out_valid_seen = cfg_out_valid;

    if (cycle >= JUDGE_FROM) begin
      check_descriptors();
      unit_step();
      if (previous_out_valid && previous_out_ready) begin
        out_word_sent = 1;
        out_last_sent_data = previous_out_data;
        out_last_sent_last = previous_out_last;
      end
    end
    if (clear_pending && cycle == fall_edge + 2) begin
      reset_model();
      clear_pending = 0;
    end
    if (cycle >= JUDGE_FROM) begin
      ready_expected = !(cycle >= fall_edge + 2 && cycle <= rise_edge + 2) && unit_queue.size() < 2;
      if (ready_seen != ready_expected)
        fail($sformatf("cfg_in_ready %0d, expected %0d (%0d words waiting, %0d reads outstanding, %0d reply headers unsent)",
                       ready_seen, ready_expected, unit_queue.size(), reads_outstanding, header_pending));
      check_reply_stream();
    end

    // reset pin, away from the clock edges
    if (request_reset_low) begin
      rst_n = 0;
      fall_edge = cycle + 1;
      rise_edge = NEVER;
      clear_pending = 1;
      request_reset_low = 0;
    end
    if (request_reset_high) begin
      rst_n = 1;
      rise_edge = cycle + 1;
      request_reset_high = 0;
    end

    // ingress beats
    for (int port = 0; port < PORTS; port++) begin
      if (stim.port_queue[port].size() > 0 && int'(stim.port_queue[port][0].at_edge) <= cycle + 1) beat = stim.port_queue[port].pop_front();
      else begin
        beat = '0;
        if (idle_garbage) begin
          beat.sop = stim.random32() % 2;
          beat.eop = stim.random32() % 2;
          beat.empty = stim.random32() % 64;
          beat.data = stim.random512();
        end
      end
      ing_valid[port] = beat.valid;
      ing_sop[port] = beat.sop;
      ing_eop[port] = beat.eop;
      ing_empty[port] = beat.empty;
      ing_data[port] = beat.data;
      ingress_model(port, beat, cycle + 1);
    end

    // configuration sender
    if (cfg_presenting && previous_in_valid && previous_in_ready) cfg_presenting = 0;
    if (!cfg_presenting && stim.cfg_send_queue.size() > 0 && int'(stim.cfg_send_queue[0].at_edge) <= cycle + 1
        && !stim.chance(cfg_gap_percent)) begin
      cfg_current = stim.cfg_send_queue.pop_front();
      cfg_presenting = 1;
    end
    in_valid_drive = cfg_presenting;
    if (cfg_presenting) begin
      cfg_in_data = cfg_current.data;
      cfg_in_last = cfg_current.last;
    end else begin
      cfg_in_data = stim.random64();
      cfg_in_last = stim.random32() % 2;
    end
    out_ready_drive = stim.chance(out_ready_percent);

    // ready and valid must not depend on the other side's valid and ready
    cfg_in_valid = !in_valid_drive;
    cfg_out_ready = !out_ready_drive;
    #0.001;
    if (cycle >= JUDGE_FROM && (cfg_in_ready != ready_seen || cfg_out_valid != out_valid_seen))
      fail("cfg_in_ready or cfg_out_valid follows the other side's valid or ready");
    cfg_in_valid = in_valid_drive;
    cfg_out_ready = out_ready_drive;
    #0.001;
    if (cycle >= JUDGE_FROM && (cfg_in_ready != ready_seen || cfg_out_valid != out_valid_seen))
      fail("cfg_in_ready or cfg_out_valid follows the other side's valid or ready");

    previous_in_valid = cfg_in_valid;
    previous_in_ready = ready_seen;
    previous_in_data = cfg_in_data;
    previous_in_last = cfg_in_last;
    previous_out_valid = out_valid_seen;
    previous_out_ready = cfg_out_ready;
    previous_out_data = cfg_out_data;
    previous_out_last = cfg_out_last;

    // prune changes no window can still see
    for (int port = 0; port < PORTS; port++)
      while (config_log[port].size() > 0 && int'(config_log[port][0].change_edge) < cycle - 64) begin
        config_pruned_edge[port] = config_log[port][0].change_edge;
        void'(config_log[port].pop_front());
      end
  endtask

  initial begin : cycle_process
    forever begin
      @(negedge clk);
      cycle++;
      cycle_step();
      ->cycle_done;
    end
  end

  // type words planted from the tile's configuration as issued
  function automatic int plant_chain(int tile, int first, int second, int l3, int ihl, logic [7:0] protocol, bit bottom);
    return stim.plant_chain(issued_config[tile].etype, first, second, l3, ihl, protocol, bottom);
  endfunction

  // scenario steps

  task automatic wait_cycles(int count);
    repeat (count) @(cycle_done);
  endtask

  function automatic bit traffic_busy();
    for (int port = 0; port < PORTS; port++) if (stim.port_queue[port].size() > 0 || expected_windows[port].size() > 0) return 1;
    return 0;
  endfunction

  function automatic bit config_busy();
    return stim.cfg_send_queue.size() > 0 || cfg_presenting || unit_queue.size() > 0 || expected_replies.size() > 0;
  endfunction

  task automatic wait_traffic_done();
    while (traffic_busy()) @(cycle_done);
  endtask

  task automatic wait_config_done();
    while (config_busy()) @(cycle_done);
  endtask

  task automatic reset_assert();
    request_reset_low = 1;
    @(cycle_done);
  endtask

  task automatic reset_release();
    request_reset_high = 1;
    @(cycle_done);
  endtask

  // standard configuration on every tile, each with its own default class
  task automatic program_standard();
    stim.cfg_begin();
    stim.standard_config(TARGET_ALL);
    for (int tile = 0; tile < PORTS; tile++) stim.cfg_write(tile, ADDRESS_DEFAULT, tile);
    stim.cfg_send();
    stim.cfg_begin();
    for (int tile = 0; tile < PORTS; tile++) begin
      stim.cfg_read(tile, ADDRESS_ETYPE + tile);
      stim.cfg_read(tile, ADDRESS_DEFAULT);
    end
    stim.cfg_send();
  endtask

  // A packet of reads alone, with cfg_in busy every cycle and cfg_out always ready, has its reads issued one per
  // cycle, so its read words are taken and its reply words sent on consecutive edges. Both are measured at the pins.
  task automatic read_stream_rate(int reads);
    int saved_ready;
    int saved_gap;
    real take_ratio;
    real reply_ratio;
    wait_config_done();
    saved_ready = out_ready_percent;
    saved_gap = cfg_gap_percent;
    out_ready_percent = 100;
    cfg_gap_percent = 0;

    // near and far tiles, the unit's own registers and erroneous reads, interleaved
    stim.cfg_begin();
    for (int k = 0; k < reads; k++) begin
      case (k % 6)
        0: stim.cfg_read(k % 2, stim.tile_register_address(stim.random_range(0, 84)));
        1, 4: stim.cfg_read(6 + k % 2, stim.tile_register_address(stim.random_range(0, 84)));
        2: stim.cfg_read(stim.random_range(2, 5), stim.tile_register_address(stim.random_range(0, 84)));
        3: stim.cfg_read(TARGET_UNIT, stim.random_range(0, 3));
        default: begin
          if (k % 12 == 5) stim.cfg_read(TARGET_ALL, ADDRESS_DEFAULT);
          else stim.cfg_read(stim.random_range(0, 7), 8'h19);
        end
      endcase
    end
    rate_packet = take_packet;
    rate_reads_taken = 0;
    rate_replies_sent = 0;
    stim.cfg_send();
    wait_config_done();

    take_ratio = real'(rate_last_take - rate_first_take) / real'(reads - 1);
    reply_ratio = real'(rate_last_reply - rate_first_reply) / real'(reads - 1);
    $display("FIGURE config_cycles_per_read %0.3f", take_ratio > reply_ratio ? take_ratio : reply_ratio);
    if (rate_reads_taken != reads || rate_replies_sent != reads)
      fail($sformatf("read stream: %0d of %0d reads taken and %0d reply words sent", rate_reads_taken, reads, rate_replies_sent));
    else if (rate_last_take - rate_first_take != reads - 1 || rate_last_reply - rate_first_reply != reads - 1)
      fail($sformatf("read stream of %0d reads: taken over %0d edges and replies sent over %0d, expected one read per cycle (%0d)",
                     reads, rate_last_take - rate_first_take + 1, rate_last_reply - rate_first_reply + 1, reads));
    rate_packet = -1;
    out_ready_percent = saved_ready;
    cfg_gap_percent = saved_gap;
  endtask

  // runs

  task automatic run_workload();
    int frames;
    int stack;
    int end_position;
    int ihl;
    real worst;
    real ratio;

    program_standard();
    wait_config_done();

    frames = 600;
    for (int port = 0; port < PORTS; port++) measured_descriptors[port] = 0;
    $display("FIGURE traffic_start_ns %0d", int'($realtime));
    for (int k = 0; k < frames; k++) begin
      for (int port = 0; port < PORTS; port++) begin
        stim.fill_random(128, 0);
        stack = (k + port) % 6;
        ihl = stim.random_range(5, 10);
        case (stack)
          0: begin
            stim.set16(12, 16'h8100);
            stim.set16(16, 16'h8100);
            stim.set16(20, 16'h0800);
            stim.set_ipv4(22, ihl, 6, 0);
            end_position = 22 + 4 * ihl;
          end
          1: begin
            stim.set16(12, 16'h88A8);
            stim.set16(16, 16'h8100);
            stim.set16(20, 16'h0800);
            stim.set_ipv4(22, ihl, 17, 0);
            end_position = 22 + 4 * ihl;
          end
          2, 3: begin
            stim.set16(12, 16'h8847);
            stim.set_label(14, 0);
            stim.set_label(18, 1);
            stim.set_ipv6(22, stack == 2 ? 8'd17 : 8'd6);
            end_position = 62;
          end
          4: begin
            stim.set16(12, 16'h8100);
            stim.set16(16, 16'h8847);
            stim.set_label(18, 1);
            stim.set_ipv4(22, ihl, 6, 0);
            end_position = 22 + 4 * ihl;
          end
          default: begin
            stim.set16(12, 16'h88A8);
            stim.set16(16, 16'h8100);
            stim.set16(20, 16'h86DD);
            stim.set_ipv6(22, 6);
            end_position = 62;
          end
        endcase
        case (stim.random_range(0, 3))
          0: stim.set16(end_position + 2, 16'd80);
          1: stim.set16(end_position + 2, 16'd53);
          default: ;
        endcase
        stim.queue_packet(port, 65, 0);
      end
    end
    wait_traffic_done();
    $display("FIGURE traffic_end_ns %0d", int'($realtime));

    worst = 0.0;
    for (int port = 0; port < PORTS; port++) begin
      if (measured_descriptors[port] < 2) begin
        fail($sformatf("port %0d gave %0d descriptors in the workload", port, measured_descriptors[port]));
        continue;
      end
      ratio = real'(last_descriptor_cycle[port] - first_descriptor_cycle[port]) / real'(measured_descriptors[port] - 1);
      if (ratio > worst) worst = ratio;
    end
    $display("FIGURE cycles_per_descriptor %0.3f", worst);
    if (worst > 2.0) fail($sformatf("cycles per descriptor %0.3f is above 2.0", worst));

    stim.read_tile_counters();
    wait_config_done();
  endtask

  task automatic run_headers();
    program_standard();
    wait_config_done();
    idle_garbage = 1;

    // every fault on every port, then random mixes
    for (int choice = 0; choice <= 11; choice++) begin
      for (int port = 0; port < PORTS; port++) begin
        void'(stim.header_case(choice, 1));
        stim.queue_packet(port, 64 + 32 * (port % 2) + (port / 2), 1);
        stim.queue_idle(port, stim.random_range(0, 2));
      end
    end
    for (int ihl = 0; ihl <= 15; ihl++) begin
      for (int port = 0; port < PORTS; port++) begin
        stim.fill_random(512, 0);
        void'(stim.standard_stack(port % 3, 0, 4, ihl, stim.random_protocol(), 0));
        stim.build[14 + 4 * (port % 3)][3:0] = 4'(ihl);
        stim.queue_packet(port, stim.random_range(97, 140), 2);
      end
    end
    for (int port = 0; port < PORTS; port++) stim.queue_mixed(port, 40, 3, 2);
    wait_traffic_done();
    stim.read_tile_counters();
    wait_config_done();
  endtask

  task automatic run_back_to_back();
    int header_end;
    int length;
    program_standard();
    wait_config_done();

    // one-beat packets on consecutive cycles, then two-beat, then a mix
    for (int k = 0; k < 150; k++) begin
      for (int port = 0; port < PORTS; port++) begin
        header_end = stim.header_case(stim.chance(30) ? stim.random_range(0, 10) : 11, 1);
        length = stim.chance(50) ? stim.random_range(1, 64) : stim.random_range(header_end > 64 ? 40 : header_end - 2, 64);
        stim.queue_packet(port, length, 0);
      end
    end
    for (int k = 0; k < 60; k++) begin
      for (int port = 0; port < PORTS; port++) begin
        void'(stim.header_case(stim.chance(30) ? stim.random_range(0, 10) : 11, 1));
        stim.queue_packet(port, stim.random_range(65, 128), 0);
      end
    end
    for (int k = 0; k < 80; k++) begin
      for (int port = 0; port < PORTS; port++) begin
        void'(stim.header_case(11, 1));
        stim.queue_packet(port, stim.chance(50) ? stim.random_range(1, 64) : stim.random_range(65, 200), 0);
      end
    end
    wait_traffic_done();
    stim.read_tile_counters();
    wait_config_done();
  endtask

  task automatic run_malformed();
    program_standard();
    wait_config_done();
    idle_garbage = 1;
    for (int port = 0; port < PORTS; port++) stim.queue_malformed(port, 60);
    wait_traffic_done();
    wait_cycles(4);
    stim.read_tile_counters();
    wait_config_done();

    // clear every counter of every tile, then one tile's, while traffic runs
    stim.cfg_begin();
    for (int address = ADDRESS_DESCRIPTORS; address <= ADDRESS_STOPS; address++) stim.cfg_write(TARGET_ALL, address, stim.random32());
    stim.cfg_send();
    wait_config_done();
    for (int port = 0; port < PORTS; port++) begin
      stim.queue_malformed(port, 30);
      stim.queue_beat(port, 0, 0, 0);
    end
    wait_cycles(60);
    stim.cfg_begin();
    for (int address = ADDRESS_DESCRIPTORS; address <= ADDRESS_STOPS; address++) stim.cfg_write(3, address, 0);
    stim.cfg_send();
    wait_cycles(40);
    stim.read_tile_counters();
    wait_traffic_done();
    wait_cycles(4);
    stim.read_tile_counters();
    wait_config_done();

    // Each counter past 512 on two tiles or more: strays, aborts, and one-beat packets too short for a type
    // word, which count as descriptors and as stops. A one-beat packet first closes any open packet.
    for (int port = 0; port < PORTS; port++) begin
      stim.fill_random(64, 0);
      stim.queue_beat(port, 1, 1, 0);
      for (int k = 0; k < 600; k++) begin
        case (port % 3)
          0: stim.queue_beat(port, 0, stim.random32() % 2, stim.random32() % 64);
          1: stim.queue_beat(port, 1, 0, 0);
          default: stim.queue_beat(port, 1, 1, stim.random_range(51, 63));
        endcase
      end
    end
    wait_traffic_done();
    wait_cycles(4);
    stim.read_tile_counters();
    wait_config_done();
  endtask

  // configurations at the array's edge and the window's edge

  // one edge set's packets on one port
  function automatic void queue_edge_set(int set, int port);
    int header_end;
    case (set)
      // type words at 46 and 48, L3 at 44 and 46, labels at 44 and 48
      0: begin
        for (int l3 = 4; l3 <= 6; l3++) begin
          stim.fill_random(512, 0);
          stim.queue_length_set(port, plant_chain(port, 6, 6, l3, 5, 6, 0));
          stim.fill_random(512, 0);
          stim.queue_length_set(port, plant_chain(port, 7, -1, l3, 5, 6, 0));
        end
        stim.fill_random(512, 0);
        stim.queue_length_set(port, plant_chain(port, 7, 7, 4, 5, 6, 0));
        stim.fill_random(512, 0);
        stim.queue_length_set(port, plant_chain(port, 7, 2, 4, 5, 6, 0));
        stim.fill_random(512, 0);
        stim.queue_length_set(port, plant_chain(port, 7, 2, 4, 5, 6, 1));
        stim.fill_random(512, 0);
        stim.queue_length_set(port, plant_chain(port, 6, 0, 4, 5, 17, 0));
        for (int k = 0; k < 3; k++) begin
          stim.fill_random(512, 0);
          void'(plant_chain(port, 6, 6, 4, 5, 6, 0));
          stim.set16(46, k == 0 ? 16'h8847 : (k == 1 ? 16'h8100 : 16'h1234));
          stim.queue_packet(port, 120, 1);
        end
      end

      // duplicates
      1: begin
        for (int k = 0; k < 6; k++) begin
          stim.fill_random(512, 0);
          header_end = plant_chain(port, k < 3 ? 5 : 7, k == 1 ? 5 : -1, k % 2 ? 6 : 4, 5 + k, k < 2 ? 8'd6 : (k < 4 ? 8'd17 : 8'd58), 1);
          stim.queue_length_set(port, header_end + 8);
        end
        stim.fill_random(512, 0);
        stim.set16(12, 16'h0800);
        stim.set_ipv4(14, 5, 8'd0, 0);
        stim.queue_length_set(port, 34);
        stim.fill_random(512, 0);
        stim.set16(12, 16'h86DD);
        stim.queue_packet(port, 80, 1);
        stim.fill_random(512, 0);
        stim.set16(12, 16'h8847);
        stim.set_label(14, 1);
        stim.set_ipv6(18, 8'd1);
        stim.queue_packet(port, 100, 1);
      end

      // headers ending at and around the window length
      2: begin
        stim.fill_random(512, 0);
        stim.set16(12, 16'h0800);
        stim.set_ipv4(14, 5, 6, 0);
        stim.queue_length_set(port, 34);
        stim.fill_random(512, 0);
        stim.set16(12, 16'h8100);
        stim.set16(16, 16'h8100);
        stim.set16(20, 16'h0800);
        stim.set_ipv4(22, 15, 17, 0);
        stim.queue_length_set(port, 82);
        for (int first = 6; first <= 7; first++) begin
          for (int l3 = 4; l3 <= 6; l3 += 2) begin
            stim.fill_random(512, 0);
            stim.queue_length_set(port, plant_chain(port, first, -1, l3, 15, 6, 0));
          end
        end
        stim.fill_random(512, 0);
        stim.set16(12, 16'h8847);
        stim.set_label(14, 1);
        stim.set_ipv4(18, 5, 6, 0);
        stim.queue_length_set(port, 18);
        stim.fill_random(512, 0);
        stim.set16(12, 16'h8100);
        stim.queue_length_set(port, 18);
      end

      // key bytes past the packet and byte 95
      3, 4: begin
        for (int k = 0; k < 6; k++) begin
          stim.fill_positions();
          header_end = stim.standard_stack(k % 3, 0, 4, k < 3 ? 15 : 5 + k, 6, 0);
          stim.queue_length_set(port, header_end);
        end
        stim.fill_positions();
        header_end = stim.standard_stack(2, 0, 6, 5, 17, 0);
        stim.queue_length_set(port, header_end);
      end

      // tags of no length and with a far type word
      5: begin
        for (int k = 0; k < 4; k++) begin
          stim.fill_random(512, 0);
          stim.queue_length_set(port, plant_chain(port, k < 2 ? 6 : 7, k % 2 ? 6 : 7, 4, 5, 6, 0));
          stim.fill_random(512, 0);
          stim.queue_length_set(port, plant_chain(port, 6, k == 0 ? 0 : (k == 1 ? 2 : -1), k < 3 ? 4 : 6, 5, 17, 1));
        end
      end

      // L3 at 38, 40 and 74, protocol words at 46 and 48
      6: begin
        for (int first = 6; first <= 7; first++) begin
          for (int l3 = 4; l3 <= 6; l3 += 2) begin
            for (int ihl = 5; ihl <= 15; ihl += 10) begin
              stim.fill_random(512, 0);
              stim.queue_length_set(port, plant_chain(port, first, -1, l3, ihl, 6, 0));
            end
          end
        end
        for (int l3 = 4; l3 <= 6; l3++) begin
          stim.fill_random(512, 0);
          stim.queue_length_set(port, plant_chain(port, 5, 5, l3, 5, 6, 0));
          stim.fill_random(512, 0);
          stim.queue_length_set(port, plant_chain(port, 5, l3 == 5 ? 2 : -1, l3, 5, 17, 1));
        end
      end

      // L3 behind one and two tags at every even offset, each protocol kind
      10, 11, 12, 13, 14, 15, 16: begin
        for (int chain = 0; chain < 8; chain++) begin
          for (int k = 0; k < 4; k++) begin
            stim.fill_random(512, 0);
            header_end = plant_chain(port, chain < 4 ? 6 : 7, chain % 4 == 0 ? -1 : (chain % 4 == 1 ? 6 : (chain % 4 == 2 ? 7 : 0)),
                                     k % 2 ? 6 : 4, stim.random_range(5, 15),
                                     k < 2 ? (port % 2 ? 8'd6 : 8'd17) : (port % 2 ? 8'd1 : 8'd200), 0);
            stim.queue_packet(port, stim.chance(70) ? stim.random_range(97, 160) : stim.random_length(header_end), 0);
          end
        end
      end

      // random tag arithmetic
      default: begin
        for (int k = 0; k < 12; k++) begin
          stim.fill_random(512, 0);
          header_end = plant_chain(port, stim.random_range(6, 7), stim.chance(50) ? stim.random_range(0, 7) : -1,
                                   stim.chance(50) ? 4 : 6, stim.random_range(5, 15), stim.random_protocol(), stim.chance(50));
          stim.queue_packet(port, stim.random_length(header_end), 1);
        end
      end
    endcase
  endfunction

  // shadowed registers under the tag arithmetic of edge set 10 + q
  function automatic void queue_shadow_set(int port);
    for (int first = 6; first <= 7; first++) begin
      // protocol bytes at every position the tags reach, 0x95 hitting nothing
      for (int l3 = 4; l3 <= 6; l3 += 2) begin
        for (int value = 0; value < 5; value++) begin
          stim.fill_random(512, 0);
          void'(plant_chain(port, first, -1, l3, 5, 8'h91 + 8'(value), 0));
          stim.queue_packet(port, stim.random_range(97, 160), 0);
        end
      end

      // final type words after one and two tags
      for (int second = 5; second <= 7; second++) begin
        for (int l3 = 4; l3 <= 6; l3++) begin
          stim.fill_random(512, 0);
          void'(plant_chain(port, first, second == 5 ? -1 : second, l3, 5, 8'h91 + 8'(stim.random_range(0, 3)), 0));
          stim.queue_packet(port, stim.random_range(97, 160), 0);
        end
      end
    end
  endfunction

  // One-beat packets that end inside or just before a type word, with non-zero bytes behind the end.
  // The tags of the port's tile put the type word at 14 + 2s and 30 + 2s, and the word reads {0xC3, 0} or 0 there.
  function automatic void queue_cut_type_words(int port, int shift);
    int position;
    for (int tag = 0; tag < 2; tag++) begin
      position = tag == 0 ? 14 + 2 * shift : 30 + 2 * shift;
      for (int length = position; length <= position + 2; length++) begin
        stim.fill_random(64, 1);
        stim.set16(12, tag == 0 ? 16'hA500 : 16'hA600);
        stim.build[position] = 8'hC3;
        stim.queue_beat(port, 1, 1, 64 - length);
      end
    end
  endfunction

  // header levels at every position of each select level, on the contrast fill
  function automatic void queue_contrast_set(int port);
    int chains [10][2] = '{'{6, -1}, '{7, -1}, '{6, 2}, '{7, 2}, '{6, 6}, '{6, 7}, '{7, 6}, '{7, 7}, '{2, 2}, '{2, -1}};
    for (int fill = 0; fill < 2; fill++) begin
      foreach (chains[k]) begin
        for (int l3 = 4; l3 <= 6; l3 += 2) begin
          stim.fill_contrast(fill == 0 ? 8'h4F : 8'h2F);
          void'(plant_chain(port, chains[k][0], chains[k][1], l3, 5, stim.random_protocol(), 0));
          stim.queue_packet(port, stim.random_range(97, 160), 0);
        end
      end
    end
  endfunction

  task automatic run_edges();
    int order [17] = '{0, 2, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 3, 4, 1};
    program_standard();
    wait_config_done();
    idle_garbage = 1;
    foreach (order[k]) begin
      // the standard tags come back before the key position sets
      stim.cfg_begin();
      if (order[k] == 3) begin
        stim.cfg_write(TARGET_ALL, ADDRESS_ETYPE + 5, etype_word(16'h0806, KIND_END, 0, 0));
        stim.cfg_write(TARGET_ALL, ADDRESS_ETYPE + 6, etype_word(16'h8848, KIND_MPLS, 0, 0));
        stim.cfg_write(TARGET_ALL, ADDRESS_ETYPE + 7, etype_word(16'h9100, KIND_TAG, 2, 1));
      end
      stim.edge_config(order[k]);
      stim.cfg_read(k % 8, ADDRESS_ETYPE + 7);
      stim.cfg_send();
      wait_config_done();
      for (int port = 0; port < PORTS; port++) queue_edge_set(order[k], port);
      wait_traffic_done();
    end
    stim.read_tile_counters();
    wait_config_done();

    // disabled registers that share a value with enabled ones
    stim.cfg_begin();
    for (int tile = 0; tile < PORTS; tile++) stim.shadow_config(tile);
    stim.cfg_send();
    for (int set = 10; set <= 16; set++) begin
      stim.cfg_begin();
      stim.edge_config(set);
      stim.cfg_send();
      wait_config_done();
      for (int port = 0; port < PORTS; port++) queue_shadow_set(port);
      wait_traffic_done();
    end

    // Type words cut by the end of a one-beat packet. In round r tile t reads them at 14 + 2s and
    // 30 + 2s with s = (t + r) mod 8, so every tile sees a cut word at each even byte from 14 to 44.
    stim.cfg_begin();
    stim.cfg_write(TARGET_ALL, ADDRESS_ETYPE + 4, etype_word(16'h0000, KIND_END, 0, 0));
    stim.cfg_write(TARGET_ALL, ADDRESS_ETYPE + 5, etype_word(16'hC300, KIND_END, 0, 0));
    stim.cfg_send();
    for (int round = 0; round < PORTS; round++) begin
      stim.cfg_begin();
      for (int tile = 0; tile < PORTS; tile++) begin
        stim.cfg_write(tile, ADDRESS_ETYPE + 6, etype_word(16'hA500, KIND_TAG, 0, (tile + round) % PORTS));
        stim.cfg_write(tile, ADDRESS_ETYPE + 7, etype_word(16'hA600, KIND_TAG, 1, (tile + round) % PORTS + 8));
      end
      stim.cfg_send();
      wait_config_done();
      for (int port = 0; port < PORTS; port++) queue_cut_type_words(port, (port + round) % PORTS);
      wait_traffic_done();
    end

    // Tags of 0 to 15 words, tile t's of t and t + 8, with their type words at their ends, so that
    // the levels after them start at every even byte.
    stim.cfg_begin();
    stim.standard_config(TARGET_ALL);
    for (int tile = 0; tile < PORTS; tile++) begin
      stim.cfg_write(tile, ADDRESS_ETYPE + 6, etype_word(16'hA900, KIND_TAG, tile, tile > 0 ? tile - 1 : 15));
      stim.cfg_write(tile, ADDRESS_ETYPE + 7, etype_word(16'hAA00, KIND_TAG, tile + 8, tile + 7));
    end
    stim.cfg_send();
    wait_config_done();
    for (int port = 0; port < PORTS; port++) queue_contrast_set(port);
    wait_traffic_done();
    stim.read_tile_counters();
    wait_config_done();
  endtask

  // one register of every class on every tile, interleaved so that each tile sees a change every few commands
  // One write for each register stage of the tile, each undone 14 cycles later, while ports 0 to 3 complete a
  // window every cycle and ports 4 to 7 one every five cycles, with three idle cycles between the two beats.
  // Every change then lands on both sides of each stage's edge for some window, and on the two-beat ports between
  // the start beat and the completing beat, so that a stage taken one edge early or late changes a descriptor.
  task automatic run_stage_edges();
    int start;
    int address;
    logic [31:0] change;
    logic [31:0] restore;
    stim.cfg_begin();
    stim.standard_config(TARGET_ALL);
    stim.cfg_send();
    wait_config_done();

    // two tags, IPv4 and TCP to port 80, which hits rule 0
    stim.fill_random(64, 0);
    stim.set16(12, 16'h88A8);
    stim.set16(16, 16'h8100);
    stim.set16(20, 16'h0800);
    stim.set_ipv4(22, 5, 8'd6, 0);
    stim.build[26] = 8'h00;
    stim.set16(44, 16'd80);
    start = cycle + 4;
    for (int port = 0; port < PORTS; port++) begin
      if (port < 4) begin
        for (int k = 0; k < 240; k++) stim.queue_beat(port, 1, 1, 0, k == 0 ? start : 0);
      end else begin
        for (int k = 0; k < 48; k++) begin
          stim.queue_beat(port, 1, 0, 0, k == 0 ? start + port - 4 : 0);
          stim.queue_idle(port, 3);
          stim.queue_beat(port, 0, 1, 0);
        end
      end
    end

    // compare (EtherType value, protocol kind), select steps 0 to 2, extract, rules
    stim.cfg_begin();
    for (int stage = 0; stage < 7; stage++) begin
      case (stage)
        0: begin
          address = ADDRESS_ETYPE + 1;
          change = etype_word(16'h88A9, KIND_TAG, 2, 1);
          restore = etype_word(16'h88A8, KIND_TAG, 2, 1);
        end
        1: begin
          address = ADDRESS_PROTO + 0;
          change = proto_word(8'd6, PROTO_UDP);
          restore = proto_word(8'd6, PROTO_TCP);
        end
        2: begin
          address = ADDRESS_ETYPE + 1;
          change = etype_word(16'h88A8, KIND_END, 2, 1);
          restore = etype_word(16'h88A8, KIND_TAG, 2, 1);
        end
        // L3 moves to byte 26, whose version nibble is 0
        3: begin
          address = ADDRESS_ETYPE + 0;
          change = etype_word(16'h8100, KIND_TAG, 4, 1);
          restore = etype_word(16'h8100, KIND_TAG, 2, 1);
        end
        4: begin
          address = ADDRESS_ETYPE + 3;
          change = etype_word(16'h0800, KIND_IPV6, 0, 0);
          restore = etype_word(16'h0800, KIND_IPV4, 0, 0);
        end
        5: begin
          address = ADDRESS_KEYPOS + 3;
          change = keypos_word(HEADER_L4, 2);
          restore = keypos_word(HEADER_L4, 3);
        end
        default: begin
          address = ADDRESS_RULECTL + 0;
          change = rule_control_word(1, 0);
          restore = rule_control_word(1, 1);
        end
      endcase
      for (int undo = 0; undo < 2; undo++) begin
        stim.cfg_write(TARGET_ALL, address, undo ? restore : change);
        repeat (13) stim.cfg_raw(command_word(OPCODE_NOP, 0, ADDRESS_ETYPE, 32'h0));
      end
    end
    stim.cfg_send(-1, 0, -1, CONFIG_ETHERTYPE, start + 12);
    wait_traffic_done();
    wait_config_done();
  endtask

  task automatic run_config_traffic();
    int start;
    int address;
    logic [31:0] value;
    int rule;
    program_standard();
    wait_config_done();
    idle_garbage = 1;
    for (int port = 0; port < PORTS; port++) stim.queue_mixed(port, 110, 2, 1);
    wait_cycles(30);

    for (int class_index = 0; class_index < 7; class_index++) begin
      stim.cfg_begin();
      for (int tile = 0; tile < PORTS; tile++) begin
        case (class_index)
          0: address = ADDRESS_ETYPE + stim.random_range(0, 7);
          1: address = ADDRESS_PROTO + stim.random_range(0, 7);
          2: address = ADDRESS_KEYPOS + stim.random_range(0, 7);
          3: address = ADDRESS_DEFAULT;
          4: address = ADDRESS_RULECTL + stim.random_range(0, 11);
          5: address = ADDRESS_RULE + stim.random_range(0, 47);
          default: address = ADDRESS_DESCRIPTORS + stim.random_range(0, 3);
        endcase
        value = stim.random32();
        if (class_index == 0)
          value = etype_word(stim.chance(50) ? 16'h8100 : 16'h0800, stim.random_range(0, 7), stim.random_range(0, 3),
                             stim.random_range(0, 3));
        stim.cfg_write(tile, address, value);
        stim.cfg_read(tile, address);
      end
      stim.cfg_send();
      stim.cfg_begin();
      for (int tile = 0; tile < PORTS; tile++) stim.cfg_read(tile, ADDRESS_RULECTL + stim.random_range(0, 11));
      stim.cfg_send();
      wait_cycles(stim.random_range(0, 20));
    end
    wait_config_done();

    // broadcast a change and read it back from every tile
    stim.cfg_begin();
    stim.cfg_write(TARGET_ALL, ADDRESS_ETYPE + 5, etype_word(16'h0806, KIND_OFF, 0, 0));
    stim.cfg_write(TARGET_ALL, ADDRESS_PROTO + 2, proto_word(8'd1, PROTO_TCP));
    for (int tile = 0; tile < PORTS; tile++) stim.cfg_read(tile, ADDRESS_ETYPE + 5);
    stim.cfg_send();
    wait_cycles(30);

    // rule rewrite: disable, rewrite the words, enable
    for (int tile = 0; tile < PORTS; tile++) begin
      rule = stim.random_range(0, 11);
      stim.cfg_begin();
      stim.cfg_write(tile, ADDRESS_RULECTL + rule, rule_control_word(stim.random_range(0, 7), 0));
      stim.cfg_write(tile, ADDRESS_RULE + 4 * rule + 0, stim.random32() & 32'h0000_FFFF);
      stim.cfg_write(tile, ADDRESS_RULE + 4 * rule + 1, 32'h0);
      stim.cfg_write(tile, ADDRESS_RULE + 4 * rule + 2, 32'h0000_00FF);
      stim.cfg_write(tile, ADDRESS_RULE + 4 * rule + 3, 32'h0);
      stim.cfg_write(tile, ADDRESS_RULECTL + rule, rule_control_word(stim.random_range(0, 7), 1));
      for (int word = 0; word < 4; word++) stim.cfg_read(tile, ADDRESS_RULE + 4 * rule + word);
      stim.cfg_read(tile, ADDRESS_RULECTL + rule);
      stim.cfg_send();
    end
    wait_cycles(20);
    stim.read_tile_counters();

    // a value change while two-beat windows complete every other cycle
    wait_traffic_done();
    stim.cfg_begin();
    stim.standard_config(TARGET_ALL);
    stim.cfg_read(0, ADDRESS_RULECTL + 11);
    stim.cfg_send();
    wait_config_done();
    // Packet k's start beat reaches the tile at start+1+2k, and its comparators capture at start+2+2k. The write
    // is taken at start+8, issued at start+9 and changes the register at start+13, so packets 6 on see the new
    // value and packets 0 to 5 the old one throughout.
    start = cycle + 10;
    for (int k = 0; k < 24; k++) begin
      stim.fill_random(512, 0);
      void'(stim.standard_stack(1, 0, 4, 5, 6, 0));
      stim.set16(12, 16'h8100);
      for (int port = 0; port < PORTS; port++) stim.queue_packet(port, 100, 0, k == 0 ? start : 0);
    end
    stim.cfg_begin();
    stim.cfg_write(TARGET_ALL, ADDRESS_ETYPE + 0, etype_word(16'h8101, KIND_TAG, 2, 1));
    stim.cfg_send(-1, 0, -1, CONFIG_ETHERTYPE, start + 6);
    wait_traffic_done();
    run_stage_edges();
    for (int port = 0; port < PORTS; port++) stim.queue_mixed(port, 30, 2, 1);

    // whole register file of two tiles
    for (int pass = 0; pass < 2; pass++) begin
      stim.cfg_begin();
      for (int index = 0; index < 85; index++)
        stim.cfg_read(pass == 0 ? stim.random_range(0, 3) : stim.random_range(4, 7), stim.tile_register_address(index));
      stim.cfg_send();
    end
    read_stream_rate(4 * REPLY_ENTRIES);
    wait_traffic_done();
    wait_config_done();
    stim.read_tile_counters();
    wait_config_done();
  endtask

  task automatic run_config_packets();
    logic [63:0] word;
    int missing [8] = '{8'h19, 8'h1F, 8'h2C, 8'h2F, 8'h34, 8'h3F, 8'h70, 8'hFF};
    cfg_gap_percent = 20;
    stim.cfg_begin();
    stim.standard_config(0);
    stim.cfg_send();
    wait_config_done();

    // own counters first
    stim.cfg_begin();
    for (int address = 0; address < 4; address++) stim.cfg_read(TARGET_UNIT, address);
    stim.cfg_send();

    // one read padded to 64 bytes; the padding looks like writes to tile 0
    stim.cfg_begin();
    stim.cfg_read(0, ADDRESS_ETYPE + 3);
    stim.cfg_send(-1, 5);
    stim.cfg_begin();
    for (int k = 0; k < 4; k++) stim.cfg_write(0, ADDRESS_ETYPE + k, 32'hFFFF_FFFF);
    stim.cfg_send(0);
    stim.cfg_begin();
    stim.cfg_read(0, ADDRESS_DEFAULT);
    stim.cfg_write(0, ADDRESS_DEFAULT, 5);
    stim.cfg_read(0, ADDRESS_DEFAULT);
    for (int k = 0; k < 4; k++) stim.cfg_write(0, ADDRESS_DEFAULT, 7);
    stim.cfg_send(3, 0);

    // other EtherTypes and packets shorter than 16 bytes
    stim.cfg_begin();
    stim.cfg_write(0, ADDRESS_DEFAULT, 6);
    stim.cfg_read(0, ADDRESS_DEFAULT);
    stim.cfg_send(-1, 0, -1, 16'h0800);
    stim.cfg_begin();
    stim.cfg_send(-1, 0, 1);
    stim.cfg_begin();
    stim.cfg_write(0, ADDRESS_DEFAULT, 6);
    stim.cfg_send(-1, 0, 1);
    stim.cfg_begin();
    stim.cfg_write(0, ADDRESS_DEFAULT, 6);
    stim.cfg_send(-1, 0, -1, 16'h88B6);

    // truncated packets
    stim.cfg_begin();
    stim.cfg_read(0, ADDRESS_PROTO + 1);
    stim.cfg_write(0, ADDRESS_PROTO + 1, proto_word(8'd99, PROTO_OTHER));
    stim.cfg_read(0, ADDRESS_PROTO + 1);
    stim.cfg_send(6);
    stim.cfg_begin();
    stim.cfg_send(3);
    stim.cfg_begin();
    stim.cfg_read(1, ADDRESS_DEFAULT);
    stim.cfg_read(2, ADDRESS_DEFAULT);
    stim.cfg_send(4, 0, 3);
    stim.cfg_begin();
    for (int address = 0; address < 4; address++) stim.cfg_read(TARGET_UNIT, address);
    stim.cfg_send();

    // unknown opcodes, targets 9 to 14, a read of every tile, missing addresses, no-ops
    stim.cfg_begin();
    for (int opcode = 3; opcode < 16; opcode++) stim.cfg_raw(command_word(opcode, 0, ADDRESS_DEFAULT, 32'h3));
    stim.cfg_read(0, ADDRESS_DEFAULT);
    for (int target = 9; target < 15; target++) begin
      stim.cfg_write(target, ADDRESS_DEFAULT, 32'h4);
      stim.cfg_read(target, ADDRESS_DEFAULT);
    end
    stim.cfg_read(TARGET_ALL, ADDRESS_DEFAULT);
    stim.cfg_read(TARGET_ALL, 8'hFF);
    foreach (missing[k]) begin
      word = command_word(OPCODE_WRITE, k % 8, missing[k], 32'hFFFF_FFFF);
      stim.cfg_raw(word);
      stim.cfg_read(k % 8, missing[k]);
    end
    stim.cfg_write(TARGET_ALL, 8'h1A, 32'hFFFF_FFFF);
    stim.cfg_write(TARGET_UNIT, 8'h04, 32'h0);
    stim.cfg_read(TARGET_UNIT, 8'h04);
    stim.cfg_read(TARGET_UNIT, 8'h80);
    stim.cfg_raw(64'h0);
    stim.cfg_raw(command_word(OPCODE_NOP, 0, ADDRESS_DEFAULT, 32'h2));
    stim.cfg_raw(command_word(OPCODE_NOP, 7, ADDRESS_ETYPE, 32'hFFFF_FFFF));
    stim.cfg_raw(command_word(OPCODE_NOP, 11, ADDRESS_DEFAULT, 32'h0));
    stim.cfg_raw(command_word(OPCODE_NOP, 3, 8'h34, 32'h0));
    stim.cfg_raw(command_word(OPCODE_NOP, TARGET_UNIT, 8'h10, 32'h0));
    stim.cfg_raw(command_word(OPCODE_NOP, TARGET_ALL, ADDRESS_RULE, 32'h0));
    stim.cfg_read(0, ADDRESS_DEFAULT);
    stim.cfg_send();
    stim.cfg_begin();
    for (int address = 0; address < 4; address++) stim.cfg_read(TARGET_UNIT, address);
    stim.cfg_send();

    // cut short by an erroneous command: two errors
    stim.cfg_begin();
    stim.cfg_read(TARGET_UNIT, UNIT_ERRORS);
    stim.cfg_raw(command_word(9, 0, ADDRESS_DEFAULT, 32'h0));
    stim.cfg_send(5);
    stim.cfg_begin();
    for (int address = 0; address < 4; address++) stim.cfg_read(TARGET_UNIT, address);
    stim.cfg_send();

    // no reads, no reply; an empty command list
    stim.cfg_begin();
    stim.cfg_write(1, ADDRESS_DEFAULT, 1);
    stim.cfg_send();
    stim.cfg_begin();
    stim.cfg_send();
    stim.cfg_begin();
    stim.cfg_read(1, ADDRESS_DEFAULT);
    stim.cfg_send(-1, 2);

    // own counters cleared
    stim.cfg_begin();
    for (int address = 0; address < 4; address++) stim.cfg_write(TARGET_UNIT, address, stim.random32());
    stim.cfg_send();
    stim.cfg_begin();
    for (int address = 0; address < 4; address++) stim.cfg_read(TARGET_UNIT, address);
    stim.cfg_send();
    wait_config_done();

    // full read-back of tile 0 and of the padding's targets
    stim.cfg_begin();
    for (int index = 0; index < 85; index++) stim.cfg_read(0, stim.tile_register_address(index));
    stim.cfg_send();
    stim.cfg_begin();
    for (int tile = 1; tile < PORTS; tile++) begin
      stim.cfg_read(tile, ADDRESS_DEFAULT);
      stim.cfg_read(tile, ADDRESS_ETYPE);
    end
    stim.cfg_send();
    wait_config_done();
  endtask

  task automatic run_backpressure();
    int target;
    int blocked_command;
    int words_start;
    int words_expected;
    out_ready_percent = 0;
    stim.cfg_begin();
    stim.standard_config(TARGET_ALL);
    for (int tile = 0; tile < PORTS; tile++) stim.cfg_write(tile, ADDRESS_DEFAULT, tile);
    stim.cfg_send();
    wait_config_done();

    // More reads than the reply buffer holds, then more again, far and near tiles mixed, with writes between them
    stim.cfg_begin();
    blocked_command = -1;
    for (int k = 0; k < REPLY_ENTRIES + 8; k++) begin
      if (k == REPLY_ENTRIES) blocked_command = stim.command_list.size();
      case (k % 5)
        0: target = 0;
        1: target = 7;
        2: target = 3;
        3: target = TARGET_UNIT;
        default: target = 12;
      endcase
      if (target == TARGET_UNIT) stim.cfg_read(target, k % 4);
      else stim.cfg_read(target, ADDRESS_DEFAULT);
      if (k % 4 == 1) stim.cfg_write(k % 8, ADDRESS_DEFAULT, k);
    end
    words_start = words_taken;
    stim.cfg_send();
    stim.cfg_begin();
    for (int k = 0; k < REPLY_ENTRIES + 1; k++) stim.cfg_read(7 - k % 8, ADDRESS_DEFAULT);
    stim.cfg_send();
    stim.cfg_begin();
    stim.cfg_write(2, ADDRESS_DEFAULT, 3);
    stim.cfg_send();
    wait_cycles(80);

    // The unit stops with a full buffer of reads issued. The header, the commands ahead of the next read,
    // that read and one word behind it have been taken.
    words_expected = 2 + blocked_command + 2;
    if (words_taken - words_start != words_expected || reads_outstanding != REPLY_ENTRIES || unit_queue.size() != 2 || cfg_in_ready)
      fail($sformatf("stalled reply stream: %0d words taken, %0d reads outstanding, %0d words waiting, cfg_in_ready %0d; expected %0d, %0d, 2 and 0",
                     words_taken - words_start, reads_outstanding, unit_queue.size(), cfg_in_ready, words_expected, REPLY_ENTRIES));

    // released for good, so the held words leave and the stalled reads follow at the full rate
    out_ready_percent = 100;
    wait_config_done();
    out_ready_percent = 50;

    // random stalls with reads of every tile
    for (int round = 0; round < 6; round++) begin
      stim.cfg_begin();
      for (int k = 0; k < stim.random_range(1, 14); k++) begin
        if (stim.chance(20)) stim.cfg_write(stim.random_range(0, 7), ADDRESS_DEFAULT, stim.random32());
        else stim.cfg_read(stim.random_range(0, 8) == 8 ? TARGET_UNIT : stim.random_range(0, 7),
                           stim.chance(30) ? ADDRESS_DEFAULT : stim.random_range(0, 3));
      end
      stim.cfg_send(-1, stim.random_range(0, 3));
    end
    out_ready_percent = 30;
    wait_cycles(100);
    out_ready_percent = 0;
    wait_cycles(40);
    out_ready_percent = 100;
    wait_config_done();
  endtask

  // reset in mid-traffic and mid-configuration-packet, then a beat and a word in the first cycle taken after reset
  task automatic run_reset();
    int rise;
    program_standard();
    wait_config_done();
    stim.cfg_begin();
    for (int index = 0; index < 85; index++) stim.cfg_write(TARGET_ALL, stim.tile_register_address(index), stim.random32() | 32'h1);
    stim.cfg_send();
    wait_config_done();

    // one-beat packets every cycle on ports 0 to 3, two-beat on 4 and 5, malformed on 6 and 7
    for (int k = 0; k < 60; k++) begin
      for (int port = 0; port < 4; port++) begin
        void'(stim.header_case(11, 1));
        stim.queue_packet(port, stim.random_range(1, 64), 0);
      end
      for (int port = 4; port < 6; port++) begin
        void'(stim.header_case(11, 1));
        stim.queue_packet(port, stim.random_range(65, 200), 1);
      end
    end
    for (int port = 6; port < 8; port++) stim.queue_malformed(port, 40);

    // a long configuration packet that the reset cuts
    stim.cfg_begin();
    for (int k = 0; k < 40; k++) begin
      if (k % 3 == 0) stim.cfg_read(k % 8, ADDRESS_DEFAULT);
      else stim.cfg_write(TARGET_ALL, ADDRESS_RULE + k, stim.random32());
    end
    stim.cfg_send();
    out_ready_percent = 50;
    wait_cycles(30);
    reset_assert();
    wait_cycles(6);

    // the first packet after reset waits at the pins
    stim.cfg_begin();
    stim.cfg_write(0, ADDRESS_DEFAULT, 3);
    stim.cfg_read(0, ADDRESS_DEFAULT);
    stim.cfg_read(5, ADDRESS_DEFAULT);
    stim.cfg_send();
    wait_cycles(8);
    for (int port = 0; port < PORTS; port++) stim.port_queue[port].delete();
    reset_release();
    rise = rise_edge;

    // port 0 one-beat at edge 3, port 1 a start at edge 2 and its second beat at 3, port 2 one-beat at edge 2
    stim.fill_random(64, 0);
    stim.queue_beat(0, 1, 1, 0, rise + 3);
    stim.queue_beat(1, 1, 0, 0, rise + 2);
    stim.queue_beat(1, 0, 1, 10, rise + 3);
    stim.queue_beat(2, 1, 1, 20, rise + 2);
    for (int port = 3; port < PORTS; port++) begin
      for (int k = 0; k < 30; k++) begin
        void'(stim.header_case(11, 1));
        stim.queue_packet(port, stim.random_range(1, 140), 0);
      end
    end
    wait_cycles(6);
    if (first_take_edge_after_reset != rise + 4)
      fail($sformatf("first word after reset taken at edge %0d after rst_n rose, expected 4", first_take_edge_after_reset - rise));
    wait_config_done();
    wait_traffic_done();

    // every register of tiles 0 and 7 reads zero, or the value written after reset
    stim.cfg_begin();
    for (int index = 0; index < 85; index++) stim.cfg_read(7, stim.tile_register_address(index));
    for (int tile = 1; tile < 7; tile++) stim.cfg_read(tile, ADDRESS_RULE + stim.random_range(0, 47));
    for (int address = 0; address < 4; address++) stim.cfg_read(TARGET_UNIT, address);
    stim.cfg_send();
    wait_config_done();
    stim.read_tile_counters();
    wait_config_done();

    // A one-cycle reset in a read stream at the full rate, so that reads are in flight at every reply register,
    // then a read packet that the unit takes at the first edge it can. The rule words read nonzero before the
    // reset and zero after it, so a read from before the reset that reached the reply buffer after it shows.
    out_ready_percent = 100;
    stim.cfg_begin();
    for (int tile = 0; tile < PORTS; tile++)
      for (int word = 0; word < 4; word++) stim.cfg_write(tile, ADDRESS_RULE + word, stim.random32() | 32'h1);
    stim.cfg_send();
    wait_config_done();
    stim.cfg_begin();
    for (int k = 0; k < 4 * REPLY_ENTRIES; k++) stim.cfg_read(k % 2 == 0 ? (k / 2) % 4 : 7 - (k / 2) % 4, ADDRESS_RULE + k % 4);
    stim.cfg_send();
    wait_cycles(2 + 2 * REPLY_ENTRIES);
    reset_assert();
    reset_release();
    rise = rise_edge;

    // the sender's queue is cleared with the model two cycles on
    wait_cycles(2);
    stim.cfg_begin();
    for (int k = 0; k < REPLY_ENTRIES + 2; k++) stim.cfg_read(k % 2 == 0 ? (k / 2) % 4 : 7 - (k / 2) % 4, ADDRESS_RULE + k % 4);
    stim.cfg_read(TARGET_UNIT, UNIT_PACKETS);
    stim.cfg_send();
    wait_cycles(4);
    if (first_take_edge_after_reset != rise + 4)
      fail($sformatf("first word after a one-cycle reset taken at edge %0d after rst_n rose, expected 4", first_take_edge_after_reset - rise));
    wait_config_done();

    // reset with nothing in flight, held for one cycle
    reset_assert();
    reset_release();
    wait_cycles(4);
    program_standard();
    for (int port = 0; port < PORTS; port++) stim.queue_mixed(port, 10, 1, 1);
    wait_traffic_done();
    wait_config_done();
  endtask

  // untagged IPv4 and TCP, one beat each, until every port has `depth` beats waiting
  function automatic void fill_ipv4_tcp(int depth);
    for (int port = 0; port < PORTS; port++) begin
      while (stim.port_queue[port].size() < depth) begin
        stim.fill_random(64, 0);
        stim.set16(12, 16'h0800);
        stim.set_ipv4(14, 5, 8'd6, 0);
        stim.set16(20, 16'h0000);
        stim.queue_packet(port, stim.random_range(34, 64), 0);
      end
    end
  endfunction

  task automatic program_ipv4_tcp();
    stim.cfg_begin();
    stim.cfg_write(TARGET_ALL, ADDRESS_ETYPE + 0, etype_word(16'h0800, KIND_IPV4, 0, 0));
    stim.cfg_write(TARGET_ALL, ADDRESS_PROTO + 0, proto_word(8'd6, PROTO_TCP));
    stim.cfg_send();
  endtask

  // Resets sampled low at one edge only, while every port completes a window in every cycle. Each one falls
  // at another point of a read stream, with writes among the reads, so that requests and replies are in flight
  // at different register stages.
  task automatic run_reset_one_edge();
    int phases [6] = '{0, 4, 9, 13, 18, 27};
    int rise;
    program_ipv4_tcp();
    wait_config_done();
    fill_ipv4_tcp(200);
    wait_cycles(20);

    foreach (phases[k]) begin
      // reads that give nonzero words before the reset
      stim.cfg_begin();
      for (int command = 0; command < 3 * REPLY_ENTRIES; command++) begin
        if (command % 5 == 4) stim.cfg_write((command + k) % PORTS, ADDRESS_DEFAULT, command % 7 + 1);
        else stim.cfg_read((command + k) % PORTS, command % 2 == 1 ? ADDRESS_PROTO : ADDRESS_ETYPE);
      end
      stim.cfg_send();
      wait_cycles(phases[k]);
      reset_assert();
      reset_release();
      rise = rise_edge;

      // registers read zero, then the tiles are programmed again
      wait_cycles(2);
      stim.cfg_begin();
      for (int tile = 0; tile < PORTS; tile++) begin
        stim.cfg_read(tile, ADDRESS_ETYPE);
        stim.cfg_read(tile, ADDRESS_DEFAULT);
      end
      stim.cfg_send();
      program_ipv4_tcp();
      wait_cycles(4);
      if (first_take_edge_after_reset != rise + 4)
        fail($sformatf("first word after a one-edge reset taken at edge %0d after rst_n rose, expected 4",
                       first_take_edge_after_reset - rise));
      wait_config_done();
      fill_ipv4_tcp(200);
      wait_cycles(20);
    end
    wait_traffic_done();
    stim.read_tile_counters();
    wait_config_done();
  endtask

  // Rules are made from the model's keys of the packets that follow, so every key bit of every tile is seen.
  // Key positions follow the headers, and the tag length steps through 0 to 15, so that the positions and
  // header starts sweep the window.
  logic [7:0] batch_bytes [16][256];
  int batch_length [16];
  int key_position_hits [8][128];

  // least used window position of key byte j in low to high, from a random start
  function automatic int least_used_position(int j, int low, int high);
    int best;
    int start;
    int position;
    start = stim.random_range(low, high);
    best = start;
    for (int k = 0; k <= high - low; k++) begin
      position = low + (start - low + k) % (high - low + 1);
      if (key_position_hits[j][position] < key_position_hits[j][best]) best = position;
    end
    return best;
  endfunction

  // where key byte j was taken from in this window, for the position count
  function automatic void count_key_positions(parse_result_t result, tile_config_t config_value, int length);
    int start;
    for (int j = 0; j < 8; j++) begin
      case (int'(config_value.keypos[j][10:8]))
        HEADER_L2: start = 0;
        HEADER_FIRST: start = result.descriptor.kind1 != 0 ? int'(result.descriptor.start1) : -NEVER;
        HEADER_SECOND: start = result.descriptor.kind2 != 0 ? int'(result.descriptor.start2) : -NEVER;
        HEADER_L3: start = result.descriptor.l3 != 0 ? int'(result.descriptor.l3_start) : -NEVER;
        HEADER_L4: start = result.descriptor.l4 != 0 ? int'(result.descriptor.l4_start) : -NEVER;
        default: start = -NEVER;
      endcase
      start = start + int'(config_value.keypos[j][6:0]);
      if (start >= 0 && start < length) key_position_hits[j][start]++;
    end
  endfunction

  task automatic run_keys();
    logic [63:0] keys [16];
    logic [31:0] tag_first;
    logic [31:0] tag_second;
    logic [31:0] positions [8];
    tile_config_t next_config;
    parse_result_t result;
    window_t window;
    int covered;
    int header_end;
    int header;
    int offset;
    int length;
    bit random_masks;
    bit masks_changed;
    logic [63:0] mask;
    logic [63:0] value;
    for (int j = 0; j < 8; j++) for (int b = 0; b < 128; b++) key_position_hits[j][b] = 0;
    program_standard();
    stim.cfg_begin();
    for (int rule = 0; rule < RULES; rule++) begin
      stim.cfg_write(TARGET_ALL, ADDRESS_RULECTL + rule, rule_control_word(rule % 8, 1));
      stim.cfg_write(TARGET_ALL, ADDRESS_RULE + 4 * rule + 2, 32'hFFFF_FFFF);
      stim.cfg_write(TARGET_ALL, ADDRESS_RULE + 4 * rule + 3, 32'hFFFF_FFFF);
    end
    stim.cfg_send();
    wait_config_done();
    masks_changed = 0;

    for (int batch = 0; batch < 30; batch++) begin
      // tag arithmetic and key positions of this batch
      length = batch % 16;
      tag_first = etype_word(16'hA900, KIND_TAG, length, stim.chance(70) ? (length > 0 ? length - 1 : 0) : stim.random_range(0, 15));
      length = stim.random_range(0, 12);
      tag_second = etype_word(16'hAA00, KIND_TAG, length, stim.chance(70) ? (length > 0 ? length - 1 : 0) : stim.random_range(0, 12));
      // window bytes 0 to 13 only an L2 position reaches; the others are aimed at from a typical header start
      for (int j = 0; j < 8; j++) begin
        case (stim.random_range(0, 19))
          0: header = HEADER_FIRST;
          1: header = HEADER_SECOND;
          2, 3, 4, 5, 6, 7, 8, 9, 10: header = HEADER_L3;
          11, 12, 13, 14, 15, 16, 17, 18: header = HEADER_L4;
          default: header = stim.random_range(5, 7);
        endcase
        if ((j + batch) % 8 < 3) header = HEADER_L2;
        case (header)
          HEADER_L2: offset = least_used_position(j, 0, 13);
          HEADER_L3: offset = least_used_position(j, 14, 95) - stim.random_range(14, 30);
          HEADER_L4: offset = least_used_position(j, 34, 95) - stim.random_range(34, 60);
          default: offset = stim.random_range(0, 127);
        endcase
        if (offset < 0) offset = stim.random_range(0, 20);
        positions[j] = keypos_word(header, offset);
      end
      next_config = issued_config[0];
      next_config = config_write(next_config, ADDRESS_ETYPE + 6, tag_first);
      next_config = config_write(next_config, ADDRESS_ETYPE + 7, tag_second);
      for (int j = 0; j < 8; j++) next_config = config_write(next_config, ADDRESS_KEYPOS + j, positions[j]);

      // packets, and their keys from the model; every tile holds the same configuration
      for (int k = 0; k < 16; k++) begin
        case (stim.random_range(0, 3))
          0: header_end = stim.header_case(stim.chance(20) ? stim.random_range(0, 10) : 11, 1);
          1: begin
            stim.fill_random(512, 0);
            header_end = stim.standard_stack(stim.random_range(0, 2), stim.random_range(0, 2), stim.chance(70) ? 4 : 6,
                                             stim.random_range(5, 15), stim.random_protocol(), 0);
          end
          default: begin
            stim.fill_random(512, 0);
            header_end = stim.plant_chain(next_config.etype, stim.random_range(6, 7), stim.chance(70) ? stim.random_range(0, 7) : -1,
                                          stim.chance(70) ? 4 : 6, stim.random_range(5, 15), stim.random_protocol(), stim.chance(50));
          end
        endcase
        batch_length[k] = stim.chance(70) ? stim.random_range(97, 256) : stim.random_length(header_end);
        if (batch_length[k] > 256) batch_length[k] = 256;
        for (int b = 0; b < 256; b++) batch_bytes[k][b] = stim.build[b];
        for (int b = 0; b < WINDOW_BYTES; b++) window[b] = stim.build[b];
        result = parse_window(window, batch_length[k] > 96 ? 96 : batch_length[k], batch_length[k] > 96, next_config, OFFSETS);
        keys[k] = result.key;
        if (k < RULES) count_key_positions(result, next_config, batch_length[k] > 96 ? 96 : batch_length[k]);
      end

      // rule r holds the key of packet r, now and then under a random mask
      random_masks = batch % 4 == 3;
      stim.cfg_begin();
      stim.cfg_write(TARGET_ALL, ADDRESS_ETYPE + 6, tag_first);
      stim.cfg_write(TARGET_ALL, ADDRESS_ETYPE + 7, tag_second);
      for (int j = 0; j < 8; j++) stim.cfg_write(TARGET_ALL, ADDRESS_KEYPOS + j, positions[j]);
      for (int rule = 0; rule < RULES; rule++) begin
        mask = random_masks ? stim.random64() | 64'h8000_0001_0000_0001 : '1;
        value = (keys[rule] & mask) | (stim.random64() & ~mask);
        stim.cfg_write(TARGET_ALL, ADDRESS_RULE + 4 * rule + 0, value[31:0]);
        stim.cfg_write(TARGET_ALL, ADDRESS_RULE + 4 * rule + 1, value[63:32]);
        if (random_masks || masks_changed) begin
          stim.cfg_write(TARGET_ALL, ADDRESS_RULE + 4 * rule + 2, mask[31:0]);
          stim.cfg_write(TARGET_ALL, ADDRESS_RULE + 4 * rule + 3, mask[63:32]);
        end
      end
      masks_changed = random_masks;
      stim.cfg_read(batch % PORTS, ADDRESS_RULE + 47);
      stim.cfg_send();
      wait_config_done();

      // the same packets on every port
      for (int port = 0; port < PORTS; port++) begin
        for (int k = 0; k < 16; k++) begin
          for (int b = 0; b < 256; b++) stim.build[b] = batch_bytes[k][b];
          stim.queue_packet(port, batch_length[k], 0);
        end
      end
      wait_traffic_done();
    end
    covered = 0;
    for (int j = 0; j < 8; j++) for (int b = 0; b < WINDOW_BYTES; b++) if (key_position_hits[j][b] > 0) covered++;
    $display("SUMMARY key bytes checked at %0d of the 768 pairs of key byte and window position", covered);
    stim.read_tile_counters();
    wait_config_done();
    key_position_sweep();
  endtask

  // Every key byte at every window position. In round r key byte j of tile t takes Ethernet byte
  // (t + 8r + 12j) mod 96, and rules 0 to 5 of each tile hold the keys of the round's six packets, the
  // first of which is all ones.
  task automatic key_position_sweep();
    tile_config_t next_config;
    window_t window;
    logic [31:0] position;
    logic [63:0] key;
    stim.cfg_begin();
    for (int rule = 0; rule < RULES; rule++) begin
      stim.cfg_write(TARGET_ALL, ADDRESS_RULECTL + rule, rule_control_word(rule, rule < 6));
      stim.cfg_write(TARGET_ALL, ADDRESS_RULE + 4 * rule + 2, 32'hFFFF_FFFF);
      stim.cfg_write(TARGET_ALL, ADDRESS_RULE + 4 * rule + 3, 32'hFFFF_FFFF);
    end
    stim.cfg_send();
    wait_config_done();

    for (int round = 0; round < 12; round++) begin
      for (int k = 0; k < 6; k++) for (int b = 0; b < 128; b++) batch_bytes[k][b] = k == 0 ? 8'hFF : 8'(stim.random32());
      stim.cfg_begin();
      for (int tile = 0; tile < PORTS; tile++) begin
        next_config = issued_config[tile];
        for (int j = 0; j < 8; j++) begin
          position = keypos_word(HEADER_L2, (tile + 8 * round + 12 * j) % WINDOW_BYTES);
          next_config = config_write(next_config, ADDRESS_KEYPOS + j, position);
          stim.cfg_write(tile, ADDRESS_KEYPOS + j, position);
        end
        for (int k = 0; k < 6; k++) begin
          for (int b = 0; b < WINDOW_BYTES; b++) window[b] = batch_bytes[k][b];
          key = parse_window(window, WINDOW_BYTES, 1, next_config, OFFSETS).key;
          stim.cfg_write(tile, ADDRESS_RULE + 4 * k + 0, key[31:0]);
          stim.cfg_write(tile, ADDRESS_RULE + 4 * k + 1, key[63:32]);
        end
      end
      stim.cfg_send();
      wait_config_done();
      for (int port = 0; port < PORTS; port++) begin
        for (int k = 0; k < 6; k++) begin
          for (int b = 0; b < 128; b++) stim.build[b] = batch_bytes[k][b];
          stim.queue_packet(port, 128, 0);
        end
      end
      wait_traffic_done();
    end
    stim.read_tile_counters();
    wait_config_done();
  endtask

  task automatic run_random();
    int action;
    program_standard();
    wait_config_done();
    idle_garbage = 1;
    cfg_gap_percent = 10;
    out_ready_percent = 70;
    for (int step = 0; step < 12; step++) begin
      for (int port = 0; port < PORTS; port++) begin
        if (stim.chance(70)) stim.queue_mixed(port, stim.random_range(3, 10), 2, 1);
        if (stim.chance(30)) stim.queue_malformed(port, stim.random_range(2, 6));
      end
      action = stim.random_range(0, 5);
      stim.cfg_begin();
      for (int k = 0; k < stim.random_range(1, 12); k++) begin
        case (stim.random_range(0, 6))
          0: stim.cfg_write(stim.chance(20) ? TARGET_ALL : stim.random_range(0, 7), ADDRESS_ETYPE + stim.random_range(0, 7),
                       etype_word(stim.chance(50) ? 16'h8100 : 16'h86DD, stim.random_range(0, 7), stim.random_range(0, 3),
                                  stim.random_range(0, 3)));
          1: stim.cfg_write(stim.random_range(0, 7), ADDRESS_PROTO + stim.random_range(0, 7), stim.random32());
          2: stim.cfg_write(stim.random_range(0, 7), ADDRESS_KEYPOS + stim.random_range(0, 7), stim.random32());
          3: stim.cfg_write(stim.random_range(0, 7), ADDRESS_RULECTL + stim.random_range(0, 11), stim.random32());
          4: stim.cfg_read(stim.random_range(0, 7), stim.tile_register_address(stim.random_range(0, 84)));
          5: stim.cfg_read(TARGET_UNIT, stim.random_range(0, 3));
          default: stim.cfg_raw(stim.random64());
        endcase
      end
      stim.cfg_send(-1, stim.random_range(0, 2));
      wait_cycles(stim.random_range(20, 60));
      if (action == 0 && step == 6) begin
        reset_assert();
        wait_cycles(stim.random_range(0, 5));
        for (int port = 0; port < PORTS; port++) stim.port_queue[port].delete();
        reset_release();
        wait_cycles(3);
        program_standard();
        wait_config_done();
      end
    end
    out_ready_percent = 100;
    wait_traffic_done();
    wait_config_done();
    stim.read_tile_counters();
    wait_config_done();
  endtask

  // main

  initial begin : scenario
    int start_cycle;
    stim = new();
    rst_n = 0;
    scan_en = 0;
    scan_in = '0;
    cfg_in_valid = 0;
    cfg_in_data = '0;
    cfg_in_last = 0;
    cfg_out_ready = 0;
    for (int port = 0; port < PORTS; port++) begin
      ing_valid[port] = 0;
      ing_sop[port] = 0;
      ing_eop[port] = 0;
      ing_empty[port] = '0;
      ing_data[port] = '0;
      measured_descriptors[port] = 0;
    end
    cycle = 0;
    errors = 0;
    fall_edge = 1;
    rise_edge = NEVER;
    clear_pending = 1;
    request_reset_low = 0;
    request_reset_high = 0;
    cfg_gap_percent = 0;
    out_ready_percent = 100;
    idle_garbage = 0;
    descriptors_checked = 0;
    in_flight_checks = 0;
    in_flight_altered = 0;
    in_flight_mixed = 0;
    replies_checked = 0;
    words_taken = 0;
    hits_seen = 0;
    previous_in_valid = 0;
    previous_out_valid = 0;
    previous_in_ready = 0;
    previous_out_ready = 0;
    foreach (status_seen[k]) status_seen[k] = 0;
    reset_model();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    stim.random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h85EB_CA6B);
    if (stim.random_state == 0) stim.random_state = 1;

    // power-on reset
    wait_cycles(8);
    reset_release();
    wait_cycles(4);
    start_cycle = cycle;

    // The model compares every offset on the start beat, as the tile does up to 31 offsets.
    if (OFFSETS > 31) fail($sformatf("OFFSETS %0d: offsets past the first beat are compared at another edge", OFFSETS));

    case (test_name)
      "workload": run_workload();
      "headers": run_headers();
      "back_to_back": run_back_to_back();
      "malformed": run_malformed();
      "edges": run_edges();
      "config_traffic": run_config_traffic();
      "config_packets": run_config_packets();
      "backpressure": run_backpressure();
      "reset": begin
        run_reset();
        run_reset_one_edge();
      end
      "reset_one_edge": run_reset_one_edge();
      "keys": run_keys();
      "random": run_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(20);

    // nothing left over
    for (int port = 0; port < PORTS; port++)
      if (expected_windows[port].size() > 0) fail($sformatf("port %0d: %0d descriptors never came", port, expected_windows[port].size()));
    if (expected_replies.size() > 0) fail($sformatf("%0d reply words never came", expected_replies.size()));
    if (unit_queue.size() > 0) fail($sformatf("%0d configuration words never carried out", unit_queue.size()));

    $display("SUMMARY test %s seed %0d: %0d cycles, %0d descriptors checked (%0d rule hits)", test_name, seed,
             cycle - start_cycle, descriptors_checked, hits_seen);
    $display("SUMMARY register changes in flight: %0d windows, %0d altered by the change, %0d mixing old and new by stage",
             in_flight_checks, in_flight_altered, in_flight_mixed);
    $display("SUMMARY configuration: %0d words taken, %0d reply words checked", words_taken, replies_checked);
    for (int status = 0; status < 11; status++)
      if (status_seen[status] > 0) $display("SUMMARY status %s: %0d", status_name(4'(status)), status_seen[status]);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
