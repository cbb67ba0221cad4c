package u3a_model;

  typedef byte unsigned byte_queue[$];
  typedef logic [63:0] word_queue[$];

  // transport packet kinds
  localparam int KIND_HEADER = 0;
  localparam int KIND_SEGMENT = 1;
  localparam int KIND_LINK_STATE = 2;
  localparam int KIND_CONFIG_REQUEST = 3;
  localparam int KIND_CONFIG_REPLY = 4;

  // credit classes
  localparam int CLASS_HEADER = 0;
  localparam int CLASS_DATA = 1;
  localparam int CLASS_CONTROL = 2;

  // hub word kinds
  localparam int WORD_HEADER = 0;
  localparam int WORD_PAYLOAD = 1;
  localparam int WORD_LAST = 2;

  // link commands
  localparam int LGOOD = 0;
  localparam int LBAD = 1;
  localparam int LRTY = 2;
  localparam int LCRD = 3;
  localparam int LGO_U1 = 4;
  localparam int LGO_U2 = 5;
  localparam int LGO_U3 = 6;
  localparam int LAU = 7;
  localparam int LXU = 8;
  localparam int LPMA = 9;

  // link state codes
  localparam int STATE_RX_DETECT = 0;
  localparam int STATE_POLLING = 1;
  localparam int STATE_U0 = 2;
  localparam int STATE_U1 = 3;
  localparam int STATE_U2 = 4;
  localparam int STATE_U3 = 5;
  localparam int STATE_RECOVERY = 6;
  localparam int STATE_DISABLED = 7;

  // registers
  localparam int REG_ID = 0;
  localparam int REG_CONTROL = 1;
  localparam int REG_STATUS = 2;
  localparam int REG_LINK_STATE = 3;
  localparam int REG_PATH = 4;
  localparam int REG_RX_DETECT_TIME = 5;
  localparam int REG_POLLING_TIME = 6;
  localparam int REG_RECOVERY_TIME = 7;
  localparam int REG_U1_EXIT_TIME = 8;
  localparam int REG_U2_EXIT_TIME = 9;
  localparam int REG_U2_TIMEOUT = 10;
  localparam int REG_PM_TIMEOUT = 11;
  localparam int REG_DN_CREDITS = 12;
  localparam int REG_UP_CREDITS = 13;
  localparam int REG_HUB_LINK = 14;
  localparam int REG_BUFFERS = 15;
  localparam int REG_COUNTERS = 16;
  localparam int REGISTER_COUNT = 48;
  localparam logic [31:0] ID_VALUE = 32'h5533_4131;

  localparam int HEADER_ENTRIES = 32;
  localparam int DATA_SLOTS = 4;
  localparam int CONTROL_ENTRIES = 4;
  localparam int MAX_SEGMENT = 256;
  localparam int MAX_DATA = 1024;

  function automatic string command_name(int command);
    case (command)
      LGOOD: return "LGOOD";
      LBAD: return "LBAD";
      LRTY: return "LRTY";
      LCRD: return "LCRD";
      LGO_U1: return "LGO_U1";
      LGO_U2: return "LGO_U2";
      LGO_U3: return "LGO_U3";
      LAU: return "LAU";
      LXU: return "LXU";
      LPMA: return "LPMA";
      default: return $sformatf("type %0d", command);
    endcase
  endfunction

  // serial crc definitions

  function automatic logic [15:0] crc16(logic [95:0] header);
    logic [15:0] register = 16'hffff;
    logic feedback;
    for (int i = 0; i < 96; i++) begin
      feedback = register[15] ^ header[i];
      register = {register[14:0], 1'b0};
      if (feedback)
        register = register ^ 16'h100b;
    end
    return ~register;
  endfunction

  function automatic logic [31:0] crc32(byte_queue data);
    logic [31:0] register = 32'hffff_ffff;
    logic feedback;
    foreach (data[i])
      for (int b = 0; b < 8; b++) begin
        feedback = register[31] ^ data[i][b];
        register = {register[30:0], 1'b0};
        if (feedback)
          register = register ^ 32'h04c1_1db7;
      end
    return ~register;
  endfunction

  function automatic logic [4:0] crc5(logic [10:0] bits);
    logic [4:0] register = 5'h1f;
    logic feedback;
    for (int i = 0; i < 11; i++) begin
      feedback = register[4] ^ bits[i];
      register = {register[3:0], 1'b0};
      if (feedback)
        register = register ^ 5'h05;
    end
    return ~register;
  endfunction

  function automatic logic [15:0] link_control_word(int sequence_number);
    logic [10:0] bits;
    bits = {8'd0, 3'(sequence_number)};
    return {crc5(bits), bits};
  endfunction

  function automatic bit link_control_ok(logic [15:0] word);
    return word[10:3] == 8'd0 && word[15:11] == crc5(word[10:0]);
  endfunction

  // usb3 headers

  function automatic bit header_is_dph(logic [95:0] header);
    return header[4:0] == 5'd8;
  endfunction

  function automatic bit header_is_config(logic [95:0] header);
    return header[4:0] == 5'd0 && header[8:5] == 4'd3;
  endfunction

  function automatic int header_data_length(logic [95:0] header);
    return int'(header[63:48]);
  endfunction

  function automatic logic [127:0] hub_header_word(logic [95:0] header, int sequence_number);
    return {link_control_word(sequence_number), crc16(header), header};
  endfunction

  // one usb3 header packet, with its data packet payload when it is a dph
  class usb_item;
    logic [95:0] header;
    byte_queue data;
    logic [31:0] crc_error;
    int stream_change;
    bit optional;
    int serial;

    function bit is_dph();
      return header_is_dph(header);
    endfunction

    function bit is_config();
      return header_is_config(header);
    endfunction

    function logic [31:0] crc_good();
      return crc32(data);
    endfunction

    // crc-32 as the sender puts it on the link
    function logic [31:0] crc_sent();
      return crc_good() ^ crc_error;
    endfunction

    function byte_queue stream(logic [31:0] crc);
      byte_queue bytes;
      bytes = data;
      for (int i = 0; i < 4; i++)
        bytes.push_back(crc[8*i +: 8]);
      return bytes;
    endfunction

    // the stream as sent, shortened or lengthened by stream_change bytes
    function byte_queue sent_stream();
      byte_queue bytes = stream(crc_sent());
      for (int i = 0; i < -stream_change; i++)
        void'(bytes.pop_back());
      for (int i = 0; i < stream_change; i++)
        bytes.push_back(8'($urandom));
      return bytes;
    endfunction

    function string describe();
      if (is_dph())
        return $sformatf("item %0d (dph, %0d bytes, header %h)", serial, data.size(), header);
      return $sformatf("item %0d (header %h)", serial, header);
    endfunction
  endclass

  function automatic usb_item make_item(logic [95:0] header, int length, int serial);
    usb_item item = new();
    item.header = header;
    if (header_is_dph(header)) begin
      item.header[63:48] = 16'(length);
      for (int i = 0; i < length; i++)
        item.data.push_back(8'($urandom));
    end
    item.crc_error = 0;
    item.stream_change = 0;
    item.serial = serial;
    return item;
  endfunction

  // a random header that is neither a dph nor a configuration lmp
  function automatic logic [95:0] random_plain_header();
    logic [95:0] header;
    int pick;
    header = {$urandom, $urandom, $urandom};
    pick = $urandom_range(0, 3);
    case (pick)
      0: begin
        header[4:0] = 5'd0;
        if (header[8:5] == 4'd3)
          header[8:5] = 4'd1;
      end
      1: header[4:0] = 5'd4;
      2: header[4:0] = 5'd12;
      default: header[4:0] = 5'd16;
    endcase
    return header;
  endfunction

  function automatic logic [95:0] random_dph_header(int length);
    logic [95:0] header;
    header = {$urandom, $urandom, $urandom};
    header[4:0] = 5'd8;
    header[63:48] = 16'(length);
    return header;
  endfunction

  // transport packets

  class transport_packet;
    int kind;
    int length;
    logic [7:0] path;
    byte_queue payload;

    function word_queue words();
      word_queue result;
      byte_queue bytes;
      logic [63:0] word;
      bytes.push_back(8'({1'b0, 3'(kind)} | (length[3:0] << 4)));
      bytes.push_back(8'(length >> 4));
      bytes.push_back(path);
      bytes.push_back(8'd0);
      foreach (payload[i])
        bytes.push_back(payload[i]);
      while (bytes.size() % 8 != 0)
        bytes.push_back(8'd0);
      for (int w = 0; w < bytes.size() / 8; w++) begin
        for (int b = 0; b < 8; b++)
          word[8*b +: 8] = bytes[8*w + b];
        result.push_back(word);
      end
      return result;
    endfunction
  endclass

  function automatic int transport_word_count(int length);
    return (4 + length + 7) / 8;
  endfunction

  // parse one packet, returning the fault or an empty string
  function automatic string parse_transport(word_queue words, transport_packet packet);
    logic [31:0] transport_header;
    byte_queue bytes;
    if (words.size() == 0)
      return "empty packet";
    foreach (words[w])
      for (int b = 0; b < 8; b++)
        bytes.push_back(words[w][8*b +: 8]);
    transport_header = words[0][31:0];
    packet.kind = int'(transport_header[2:0]);
    packet.length = int'(transport_header[12:4]);
    packet.path = transport_header[23:16];
    packet.payload.delete();
    if (transport_header[3] || transport_header[15:13] != 0 || transport_header[31:24] != 0)
      return $sformatf("reserved transport header bits set (%h)", transport_header);
    if (words.size() != transport_word_count(packet.length))
      return $sformatf("%0d words for a length of %0d bytes", words.size(), packet.length);
    for (int i = 0; i < packet.length; i++)
      packet.payload.push_back(bytes[4 + i]);
    for (int i = 4 + packet.length; i < bytes.size(); i++)
      if (bytes[i] != 0)
        return $sformatf("pad byte %0d is %h, not 0", i, bytes[i]);
    case (packet.kind)
      KIND_HEADER:
        if (packet.length != 16)
          return $sformatf("header packet of %0d bytes", packet.length);
      KIND_SEGMENT:
        if (packet.length < 1 || packet.length > MAX_SEGMENT)
          return $sformatf("segment of %0d bytes", packet.length);
      KIND_LINK_STATE, KIND_CONFIG_REQUEST, KIND_CONFIG_REPLY:
        if (packet.length != 8)
          return $sformatf("control packet of kind %0d with %0d bytes", packet.kind, packet.length);
      default:
        return $sformatf("packet kind %0d", packet.kind);
    endcase
    return "";
  endfunction

  function automatic transport_packet header_packet(logic [95:0] header, logic [15:0] crc, logic [7:0] path);
    transport_packet packet = new();
    packet.kind = KIND_HEADER;
    packet.length = 16;
    packet.path = path;
    for (int i = 0; i < 12; i++)
      packet.payload.push_back(header[8*i +: 8]);
    packet.payload.push_back(crc[7:0]);
    packet.payload.push_back(crc[15:8]);
    packet.payload.push_back(8'd0);
    packet.payload.push_back(8'd0);
    return packet;
  endfunction

  function automatic transport_packet control_packet(int kind, logic [31:0] first, logic [31:0] second, logic [7:0] path);
    transport_packet packet = new();
    packet.kind = kind;
    packet.length = 8;
    packet.path = path;
    for (int i = 0; i < 4; i++)
      packet.payload.push_back(first[8*i +: 8]);
    for (int i = 0; i < 4; i++)
      packet.payload.push_back(second[8*i +: 8]);
    return packet;
  endfunction

  function automatic logic [31:0] payload_dword(transport_packet packet, int index);
    logic [31:0] value;
    for (int i = 0; i < 4; i++)
      value[8*i +: 8] = packet.payload[4*index + i];
    return value;
  endfunction

  typedef int int_queue[$];

  // segment lengths of a stream, 256 bytes each when greedy

  function automatic int_queue segment_lengths(int stream_length, bit greedy);
    int_queue lengths;
    int left = stream_length;
    int take;
    while (left > 0) begin
      if (greedy || left <= 4)
        take = left > MAX_SEGMENT ? MAX_SEGMENT : left;
      else begin
        take = 4 * $urandom_range(1, MAX_SEGMENT / 4);
        if (take >= left)
          take = left;
      end
      lengths.push_back(take);
      left -= take;
    end
    return lengths;
  endfunction

  function automatic transport_packet segment_packet(byte_queue stream, int first, int length, logic [7:0] path);
    transport_packet packet = new();
    packet.kind = KIND_SEGMENT;
    packet.length = length;
    packet.path = path;
    for (int i = 0; i < length; i++)
      packet.payload.push_back(stream[first + i]);
    return packet;
  endfunction

  // hub payload words of a dpp stream
  class hub_word;
    logic [127:0] data;
    int kind;
    int bytes;
  endclass

  typedef hub_word hub_word_queue[$];

  function automatic hub_word_queue payload_words(byte_queue stream);
    hub_word_queue words;
    hub_word word;
    int count = (stream.size() + 15) / 16;
    for (int w = 0; w < count; w++) begin
      word = new();
      word.data = '0;
      word.bytes = 0;
      for (int b = 0; b < 16 && 16*w + b < stream.size(); b++) begin
        word.data[8*b +: 8] = stream[16*w + b];
        word.bytes++;
      end
      word.kind = (w == count - 1) ? WORD_LAST : WORD_PAYLOAD;
      words.push_back(word);
    end
    return words;
  endfunction

  // configuration request and reply words
  function automatic logic [31:0] request_word(int address, bit write, int tag);
    return {16'd0, 8'(tag), write, 1'b0, 6'(address)};
  endfunction

  function automatic logic [31:0] reply_word(int address, bit write, int tag);
    return {15'd0, address >= REGISTER_COUNT, 8'(tag), write, 1'b0, 6'(address)};
  endfunction

  // the hub-path request and reply are lmps of subtype 3
  function automatic logic [95:0] config_header(logic [31:0] word, logic [31:0] data);
    return {data, word, 32'h0000_0060};
  endfunction

  function automatic bit tunneled_change(int from_state, int to_state);
    case (to_state)
      STATE_U1, STATE_U2: return 0;
      STATE_RECOVERY: return from_state == STATE_U0 || from_state == STATE_U3;
      default: return 1;
    endcase
  endfunction

  // a timed step lasts as many CLK_LL cycles as its register gives, 0 acting as 1
  function automatic int step_cycles(logic [31:0] value);
    return value[15:0] == 16'd0 ? 1 : int'(value[15:0]);
  endfunction

  function automatic int power_down_of(int state);
    case (state)
      STATE_RX_DETECT: return 2;
      STATE_U1: return 1;
      STATE_U2: return 2;
      STATE_U3: return 3;
      STATE_DISABLED: return 3;
      default: return 0;
    endcase
  endfunction

  // register model

  // a write is served somewhere between its issue and its reply
  class register_write;
    int address;
    logic [31:0] value;
    realtime issued;
    realtime replied;
    bit has_reply;
  endclass

  typedef register_write register_write_queue[$];

  class register_model;
    register_write writes[$];
    logic [31:0] status_must;
    logic [31:0] status_may;
    logic [31:0] fixed_value[REGISTER_COUNT];
    logic [31:0] fixed_mask[REGISTER_COUNT];

    function new();
      reset(0);
    endfunction

    static function bit is_rw(int address);
      return address == REG_CONTROL || (address >= REG_PATH && address <= REG_PM_TIMEOUT);
    endfunction

    static function logic [31:0] reset_value(int address);
      case (address)
        REG_CONTROL: return 32'h17;
        REG_RX_DETECT_TIME: return 16;
        REG_POLLING_TIME: return 64;
        REG_RECOVERY_TIME: return 32;
        REG_U1_EXIT_TIME: return 8;
        REG_U2_EXIT_TIME: return 16;
        REG_U2_TIMEOUT: return 256;
        REG_PM_TIMEOUT: return 64;
        default: return 0;
      endcase
    endfunction

    // bits that a write stores, without CONTROL bits 3 and 8, which act and read 0
    static function logic [31:0] stored_bits(int address);
      case (address)
        REG_CONTROL: return 32'h17;
        REG_PATH: return 32'hff;
        default: return 32'hffff;
      endcase
    endfunction

    // bits of a live register that can be nonzero
    static function logic [31:0] live_bits(int address);
      case (address)
        REG_STATUS: return 32'hff;
        REG_LINK_STATE: return 32'hff;
        REG_DN_CREDITS: return 32'h773f;
        REG_UP_CREDITS: return 32'h3f_3f3f;
        REG_HUB_LINK: return 32'hf_7777;
        REG_BUFFERS: return 32'h73f_073f;
        default: return 32'hffff_ffff;
      endcase
    endfunction

    function void reset(realtime now);
      register_write first;
      writes.delete();
      for (int a = 0; a < REGISTER_COUNT; a++) begin
        if (is_rw(a)) begin
          first = new();
          first.address = a;
          first.value = reset_value(a);
          first.issued = now;
          first.replied = now;
          first.has_reply = 1;
          writes.push_back(first);
        end
        fixed_value[a] = 0;
        fixed_mask[a] = 0;
      end
      status_must = 0;
      status_may = 0;
    endfunction

    function void write_issued(int address, logic [31:0] data, realtime now, output register_write handle);
      handle = null;
      if (!is_rw(address))
        return;
      handle = new();
      handle.address = address;
      handle.value = data & stored_bits(address);
      handle.issued = now;
      handle.has_reply = 0;
      writes.push_back(handle);
    endfunction

    function void write_replied(register_write handle, realtime now);
      if (handle == null)
        return;
      handle.replied = now;
      handle.has_reply = 1;
    endfunction

    // a write is overwritten for sure once a later-issued write has been replied to
    function bit overwritten(register_write candidate, realtime by_time);
      if (!candidate.has_reply)
        return 0;
      foreach (writes[i])
        if (writes[i].address == candidate.address && writes[i] != candidate && writes[i].has_reply
            && writes[i].replied <= by_time && writes[i].issued > candidate.replied)
          return 1;
      return 0;
    endfunction

    // values a read served between issued and now can return
    function bit rw_possible(int address, logic [31:0] value, realtime issued, realtime now);
      foreach (writes[i])
        if (writes[i].address == address && writes[i].issued <= now && !overwritten(writes[i], issued)
            && writes[i].value == value)
          return 1;
      return 0;
    endfunction

    // false while writes of both paths leave the value open
    function bit settled(int address, output logic [31:0] value);
      register_write_queue open;
      value = 0;
      foreach (writes[i])
        if (writes[i].address == address && !overwritten(writes[i], $realtime))
          open.push_back(writes[i]);
      if (open.size() != 1)
        return 0;
      value = open[0].value;
      return 1;
    endfunction

    // drop writes that can no longer be read back
    function void forget_settled();
      register_write_queue keep;
      foreach (writes[i])
        if (!overwritten(writes[i], $realtime))
          keep.push_back(writes[i]);
      writes = keep;
    endfunction

    // check a reply, returning the fault or an empty string
    function string check_reply(logic [31:0] request, logic [31:0] write_data, logic [31:0] reply,
                                logic [31:0] read_data, realtime issued, realtime now);
      int address = int'(request[5:0]);
      bit write = request[7];
      logic [31:0] expected_word = reply_word(address, write, int'(request[15:8]));
      logic [31:0] mask;
      logic [31:0] value;
      if (reply != expected_word)
        return $sformatf("reply word %h, expected %h", reply, expected_word);
      if (address >= REGISTER_COUNT) begin
        if (read_data != 0)
          return $sformatf("read data %h for address %0d, expected 0", read_data, address);
        return "";
      end
      if ((read_data & ~live_bits(address)) != 0 && !is_rw(address) && address < REG_COUNTERS)
        return $sformatf("register %0d has unused bits set (%h)", address, read_data);
      if (address == REG_ID) begin
        if (read_data != ID_VALUE)
          return $sformatf("ID reads %h", read_data);
        return "";
      end
      if (is_rw(address)) begin
        if (write) begin
          if (read_data != (write_data & stored_bits(address)))
            return $sformatf("register %0d reads %h after writing %h", address, read_data, write_data);
        end else if (!rw_possible(address, read_data, issued, now))
          return $sformatf("register %0d reads %h, not a value it can hold", address, read_data);
        return "";
      end
      if (address == REG_STATUS) begin
        mask = status_must | ~status_may;
        value = status_must;
        if (write)
          value = value & ~write_data;
        mask = mask & live_bits(REG_STATUS);
        if ((read_data & mask) != (value & mask))
          return $sformatf("STATUS reads %h, expected %h under mask %h", read_data, value, mask);
        return "";
      end
      if ((read_data & fixed_mask[address]) != (fixed_value[address] & fixed_mask[address]))
        return $sformatf("register %0d reads %h, expected %h under mask %h", address, read_data,
                         fixed_value[address], fixed_mask[address]);
      return "";
    endfunction

    // STATUS after a write of ones
    function void status_cleared(logic [31:0] bits);
      status_must = status_must & ~bits;
    endfunction

    function void expect_value(int address, logic [31:0] value, logic [31:0] mask);
      fixed_value[address] = value;
      fixed_mask[address] = mask;
    endfunction

    function void forget_value(int address);
      fixed_mask[address] = 0;
    endfunction
  endclass

endpackage
