package pb_tb_pkg;

  localparam int CELL_BYTES = 64;
  localparam int STORED_CELLS_MAX = 63;
  localparam int BUFFER_CELLS = 1024;
  localparam int PACKET_QUEUE_DEPTH = 32;
  localparam int MAX_EDITS = 6;

  // register map
  localparam logic [11:0] REG_STATUS = 12'h000;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h004;
  localparam logic [11:0] REG_CLEAR = 12'h008;
  localparam logic [11:0] REG_INJECT = 12'h00C;
  localparam logic [11:0] REG_FIRST = 12'h010;
  localparam logic [11:0] REG_COUNTS = 12'h014;
  localparam logic [11:0] REG_TEMPLATE_DATA = 12'h020;
  localparam logic [11:0] REG_TEMPLATE_LOAD = 12'h040;

  // checker numbers, double allocation being 1
  localparam int CHECK_CHAIN = 0;
  localparam int CHECK_UNDERFLOW = 2;

  typedef struct {
    logic [511:0] data;
    int bytes;
  } cell_t;

  class rng_c;
    longint unsigned state = 1;

    function new(longint unsigned seed);
      state = seed * 64'h9E3779B97F4A7C15 + 64'h2545F4914F6CDD1D;
      if (state == 0) state = 1;
    endfunction

    // xorshift64*
    function int unsigned next();
      longint unsigned product;
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      product = state * 64'h2545F4914F6CDD1D;
      return product[63:32];
    endfunction

    function int range(int low, int high);
      if (high <= low) return low;
      return low + int'(next() % unsigned'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction

    function logic [511:0] cell_data();
      logic [511:0] data;
      for (int w = 0; w < 16; w++) data[32*w +: 32] = next();
      return data;
    endfunction
  endclass

  class command_c;
    bit drop = 0;
    int queue = 0;
    int template_index = 0;
    int encap = 0;
    bit ttl_enable = 0;
    int ttl_offset = 0;
    int checksum_word = 0;
    int edit_count = 0;
    int edit_offset[MAX_EDITS] = '{default: 0};
    int edit_value[MAX_EDITS] = '{default: 0};
    int reserved = 0;

    function logic [127:0] encode();
      logic [127:0] bits;
      bits = '0;
      bits[0] = drop;
      bits[8:1] = queue[7:0];
      bits[14:9] = template_index[5:0];
      bits[21:15] = encap[6:0];
      bits[22] = ttl_enable;
      bits[28:23] = ttl_offset[5:0];
      bits[33:29] = checksum_word[4:0];
      bits[36:34] = edit_count[2:0];
      for (int i = 0; i < MAX_EDITS; i++) begin
        bits[37 + 14 * i +: 6] = edit_offset[i][5:0];
        bits[43 + 14 * i +: 8] = edit_value[i][7:0];
      end
      bits[127:121] = reserved[6:0];
      return bits;
    endfunction

    function void decode(logic [127:0] bits);
      drop = bits[0];
      queue = int'(bits[8:1]);
      template_index = int'(bits[14:9]);
      encap = int'(bits[21:15]);
      ttl_enable = bits[22];
      ttl_offset = int'(bits[28:23]);
      checksum_word = int'(bits[33:29]);
      edit_count = int'(bits[36:34]);
      for (int i = 0; i < MAX_EDITS; i++) begin
        edit_offset[i] = int'(bits[37 + 14 * i +: 6]);
        edit_value[i] = int'(bits[43 + 14 * i +: 8]);
      end
      reserved = int'(bits[127:121]);
    endfunction

    // a count of 7 acts as 6
    function int edits();
      return edit_count > MAX_EDITS ? MAX_EDITS : edit_count;
    endfunction
  endclass

  class packet_c;
    int id = 0;
    int copies = 0;
    int received = 0;
    int bound = 0;
    bit truncated = 0;
    cell_t cells[$];
  endclass

  // one copy as the bench expects it to be returned and read
  class copy_c;
    int packet_id = 0;
    int copy = 0;
    int queue = 0;
    bit drop = 0;
    bit truncated = 0;
    bit unchecked = 0;
    bit held = 0;
    int bytes = 0;
    int head = 0;
    int length = 0;
    longint accepted = 0;
    longint described = 0;
    int latency = 0;
    cell_t cells[$];
    cell_t alternative[$];
  endclass

  class packet_spec_c;
    int copies = 1;
    cell_t cells[$];
    logic [127:0] commands[$];
  endclass

  function automatic logic [15:0] ones_add(logic [15:0] a, logic [15:0] b);
    logic [16:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum[15:0] + {15'b0, sum[16]};
  endfunction

  // big-endian 16-bit field at a byte offset
  function automatic logic [15:0] get_word(logic [511:0] data, int offset);
    return {data[8 * offset +: 8], data[8 * (offset + 1) +: 8]};
  endfunction

  function automatic logic [511:0] put_word(logic [511:0] data, int offset, logic [15:0] value);
    data[8 * offset +: 8] = value[15:8];
    data[8 * (offset + 1) +: 8] = value[7:0];
    return data;
  endfunction

  function automatic logic [511:0] byte_mask(int bytes);
    if (bytes >= CELL_BYTES) return '1;
    return (512'b1 << (8 * bytes)) - 512'b1;
  endfunction

  // first byte below the limit where two cells differ, -1 if none
  function automatic int first_difference(logic [511:0] a, logic [511:0] b, int bytes);
    for (int k = 0; k < bytes && k < CELL_BYTES; k++)
      if (a[8 * k +: 8] != b[8 * k +: 8]) return k;
    return -1;
  endfunction

  // byte edits, then TTL decrement with incremental checksum
  function automatic logic [511:0] edit_head(logic [511:0] head, command_c command);
    logic [511:0] edited;
    logic [7:0] ttl;
    logic [15:0] old_word;
    logic [15:0] new_word;
    logic [15:0] checksum;
    int word;
    int checksum_offset;
    edited = head;
    for (int i = 0; i < command.edits(); i++)
      edited[8 * command.edit_offset[i] +: 8] = command.edit_value[i][7:0];
    if (command.ttl_enable) begin
      ttl = edited[8 * command.ttl_offset +: 8];
      if (ttl != 8'd0) begin
        word = command.ttl_offset & ~1;
        checksum_offset = 2 * command.checksum_word;
        old_word = get_word(edited, word);
        edited[8 * command.ttl_offset +: 8] = ttl - 8'd1;
        new_word = get_word(edited, word);
        checksum = get_word(edited, checksum_offset);
        checksum = ~ones_add(ones_add(~checksum, ~old_word), new_word);
        edited = put_word(edited, checksum_offset, checksum);
      end
    end
    return edited;
  endfunction

  // template bytes, then the edited head, split into one or two cells
  function automatic int build_head(cell_t head, command_c command, logic [511:0] template_data,
                                    output cell_t first, output cell_t second);
    logic [511:0] edited;
    logic [1023:0] result;
    int total;
    edited = edit_head(head.data, command);
    result = '0;
    for (int k = 0; k < command.encap; k++)
      result[8 * k +: 8] = template_data[8 * k +: 8];
    for (int k = 0; k < head.bytes; k++)
      result[8 * (command.encap + k) +: 8] = edited[8 * k +: 8];
    total = head.bytes + command.encap;
    first.data = result[511:0];
    second.data = result[1023:512];
    if (total <= CELL_BYTES) begin
      first.bytes = total;
      second.bytes = 0;
      return 1;
    end
    first.bytes = CELL_BYTES;
    second.bytes = total - CELL_BYTES;
    return 2;
  endfunction

  // hand-worked cases for the reference functions
  function automatic int reference_self_test(bit verbose);
    int failures;
    logic [15:0] checksum;
    logic [511:0] header;
    logic [511:0] edited;
    logic [511:0] template_data;
    logic [159:0] ipv4;
    cell_t head;
    cell_t first;
    cell_t second;
    int count;
    logic [15:0] sum;
    rng_c rng;
    command_c command;

    failures = 0;
    command = new();

    // incremental update example with a negative-zero trap
    checksum = ~ones_add(ones_add(~16'hDD2F, ~16'h5555), 16'h3285);
    if (verbose) $display("reference: ~(~DD2F + ~5555 + 3285) = %h (expect 0000)", checksum);
    if (checksum != 16'h0000) failures++;

    // byte order of the data bus
    header = '0;
    header[7:0] = 8'hA5;
    header[15:8] = 8'h3C;
    if (verbose) $display("reference: byte 0 = %h, word at 0 = %h (expect a5, a53c)", header[7:0], get_word(header, 0));
    if (get_word(header, 0) != 16'hA53C) failures++;

    // IPv4 header, TTL 0x40 at byte 8, checksum at byte 10 (word 5)
    ipv4 = 160'h4500_0073_0000_4000_4011_b861_c0a8_0001_c0a8_00c7;
    header = '0;
    for (int k = 0; k < 20; k++) header[8 * k +: 8] = ipv4[159 - 8 * k -: 8];
    command.drop = 0;
    command.queue = 0;
    command.template_index = 0;
    command.encap = 0;
    command.ttl_enable = 1;
    command.ttl_offset = 8;
    command.checksum_word = 5;
    command.edit_count = 0;
    command.reserved = 0;
    for (int i = 0; i < MAX_EDITS; i++) begin
      command.edit_offset[i] = 0;
      command.edit_value[i] = 0;
    end
    edited = edit_head(header, command);
    if (verbose) $display("reference: IPv4 TTL %h -> %h, checksum %h -> %h (expect 40 -> 3f, b861 -> b961)",
                          header[71:64], edited[71:64], get_word(header, 10), get_word(edited, 10));
    if (edited[71:64] != 8'h3F || get_word(edited, 10) != 16'hB961) failures++;

    // TTL of zero stays, checksum untouched
    command.edit_count = 1;
    command.edit_offset[0] = 8;
    command.edit_value[0] = 0;
    edited = edit_head(header, command);
    if (edited[71:64] != 8'h00 || get_word(edited, 10) != 16'hB861) failures++;

    // later edit of one byte wins, count 7 acts as 6
    command.ttl_enable = 0;
    command.edit_count = 7;
    for (int i = 0; i < MAX_EDITS; i++) begin
      command.edit_offset[i] = 3;
      command.edit_value[i] = 16 + i;
    end
    edited = edit_head(header, command);
    if (edited[31:24] != 8'd21) failures++;

    // incremental result against a full recompute on random headers
    rng = new(7);
    for (int trial = 0; trial < 64; trial++) begin
      header = rng.cell_data();
      header = put_word(header, 10, 16'h0000);
      sum = 16'h0000;
      for (int w = 0; w < 10; w++) sum = ones_add(sum, get_word(header, 2 * w));
      header = put_word(header, 10, ~sum);
      command.edit_count = 0;
      command.ttl_enable = 1;
      command.ttl_offset = 8 + (trial & 1);
      command.checksum_word = 5;
      edited = edit_head(header, command);
      sum = 16'h0000;
      for (int w = 0; w < 10; w++) sum = ones_add(sum, get_word(edited, 2 * w));
      if (sum != 16'hFFFF) failures++;
    end

    // prepend split: 64-byte head with 16 template bytes
    template_data = '0;
    for (int k = 0; k < CELL_BYTES; k++) template_data[8 * k +: 8] = 8'hC0 + 8'(k & 15);
    head.data = '0;
    for (int k = 0; k < CELL_BYTES; k++) head.data[8 * k +: 8] = 8'(k);
    head.bytes = 64;
    command.ttl_enable = 0;
    command.edit_count = 0;
    command.encap = 16;
    count = build_head(head, command, template_data, first, second);
    if (verbose) $display("reference: B 64 L 16 -> %0d cells of %0d and %0d bytes, byte 15 %h, 16 %h, 63 %h, next byte 0 %h (expect 2, 64, 16, cf, 00, 2f, 30)",
                          count, first.bytes, second.bytes, first.data[127:120], first.data[135:128],
                          first.data[511:504], second.data[7:0]);
    if (count != 2 || first.bytes != 64 || second.bytes != 16 || first.data[127:120] != 8'hCF ||
        first.data[135:128] != 8'h00 || first.data[511:504] != 8'h2F || second.data[7:0] != 8'h30 ||
        second.data[127:120] != 8'h3F) failures++;

    // 40 + 24 bytes still fit one cell, 1 + 64 do not
    head.bytes = 40;
    command.encap = 24;
    count = build_head(head, command, template_data, first, second);
    if (count != 1 || first.bytes != 64 || first.data[199:192] != 8'h00 || first.data[511:504] != 8'h27) failures++;
    head.bytes = 1;
    command.encap = 64;
    count = build_head(head, command, template_data, first, second);
    if (verbose) $display("reference: B 1 L 64 -> %0d cells of %0d and %0d bytes, next byte 0 %h (expect 2, 64, 1, 00)",
                          count, first.bytes, second.bytes, second.data[7:0]);
    if (count != 2 || first.bytes != 64 || second.bytes != 1 || first.data[511:504] != 8'hCF ||
        second.data[7:0] != 8'h00) failures++;

    // command field positions
    command.drop = 1;
    command.queue = 8'hA7;
    command.template_index = 6'h2B;
    command.encap = 64;
    command.ttl_enable = 1;
    command.ttl_offset = 6'h15;
    command.checksum_word = 5'h1C;
    command.edit_count = 5;
    for (int i = 0; i < MAX_EDITS; i++) begin
      command.edit_offset[i] = 10 + i;
      command.edit_value[i] = 8'h80 + i;
    end
    command.reserved = 7'h55;
    if (command.encode() != {7'h55, 14'h214F, 14'h210E, 14'h20CD, 14'h208C, 14'h204B, 14'h200A,
                             3'd5, 5'h1C, 6'h15, 1'b1, 7'd64, 6'h2B, 8'hA7, 1'b1}) failures++;
    return failures;
  endfunction

endpackage
