package pb_pkg;

  // build options
  localparam int EDIT_ENGINES = 2;

  // cell storage
  localparam int BANKS = 4;
  localparam int LANES = 4;
  localparam int CELLS_PER_BANK = 256;
  localparam int CELL_BITS = 512;
  localparam int LANE_BITS = 128;
  localparam int ADDR_BITS = 10;
  localparam int INDEX_BITS = 8;
  localparam int MAX_CELLS = 64;
  localparam int PACKET_QUEUE_DEPTH = 32;
  localparam int RESERVE_CELLS = 4;
  localparam int OPEN_BANK_CELLS = 4;

  // link entry, 32 bits, two per link macro word
  localparam int LINK_BITS = 32;
  localparam int LINK_NEXT_LSB = 0;
  localparam int LINK_BYTES_LSB = 10;
  localparam int LINK_END_BIT = 17;
  localparam int LINK_REFS_LSB = 18;
  localparam int LINK_DROPS_LSB = 22;
  localparam int LINK_ENTRY_BITS = 25;

  // edit command, 128 bits
  localparam int CMD_DROP_BIT = 0;
  localparam int CMD_QUEUE_LSB = 1;
  localparam int CMD_TEMPLATE_LSB = 9;
  localparam int CMD_ENCAP_LSB = 15;
  localparam int CMD_TTL_EN_BIT = 22;
  localparam int CMD_TTL_OFFSET_LSB = 23;
  localparam int CMD_CSUM_WORD_LSB = 29;
  localparam int CMD_EDIT_COUNT_LSB = 34;
  localparam int CMD_EDIT_LSB = 37;
  localparam int CMD_EDIT_BITS = 14;
  localparam int MAX_EDITS = 6;

  // head descriptor, 48 bits
  localparam int HD_HEAD_LSB = 0;
  localparam int HD_QUEUE_LSB = 10;
  localparam int HD_BYTES_LSB = 18;
  localparam int HD_CELLS_LSB = 31;
  localparam int HD_DROP_BIT = 38;
  localparam int HD_TRUNCATED_BIT = 39;
  localparam int HD_COPY_LSB = 40;

  // checker codes
  localparam int CHECK_CHAIN = 0;
  localparam int CHECK_DOUBLE_ALLOC = 1;
  localparam int CHECK_UNDERFLOW = 2;
  localparam int CHECKS = 3;

endpackage
