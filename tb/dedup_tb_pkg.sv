package dedup_tb_pkg;

  // CONSTANTS
  localparam logic [63:0] POLYNOMIAL   = 64'h42F0E1EBA9EA3693;
  localparam int          BEAT_BYTES   = 128;
  localparam int          UNIT_SHIFT   = 6;
  localparam longint      UNIT_MODULUS = 64'd1 << 42;
  localparam longint      AGER_LIMIT   = 64'd1 << 15;
  localparam int          MAX_FIELDS   = 160;

  localparam logic [3:0] KIND_IPV4 = 4'd1;
  localparam logic [3:0] KIND_IPV6 = 4'd2;
  localparam logic [3:0] KIND_TCP  = 4'd4;
  localparam logic [3:0] KIND_UDP  = 4'd8;

  localparam logic [3:0] MASK_TTL           = 4'd1;
  localparam logic [3:0] MASK_IPV4_CHECKSUM = 4'd2;
  localparam logic [3:0] MASK_L4_CHECKSUM   = 4'd4;
  localparam logic [3:0] MASK_VLAN          = 4'd8;

  // RING ADDRESSES
  localparam logic [10:0] TOP_WINDOW       = 11'h000;
  localparam logic [10:0] TOP_PORT_ENABLE  = 11'h001;
  localparam logic [10:0] TOP_WATCHDOG     = 11'h002;
  localparam logic [10:0] TOP_LOOKUP_COUNT = 11'h003;
  localparam logic [10:0] TOP_DROP_COUNT   = 11'h004;
  localparam logic [10:0] TOP_LATE_COUNT   = 11'h005;
  localparam logic [10:0] TOP_AGED_COUNT   = 11'h006;
  localparam logic [10:0] TOP_STATUS       = 11'h007;
  localparam logic [10:0] PORT_MASK_CTRL    = 11'h000;
  localparam logic [10:0] PORT_STATUS       = 11'h001;
  localparam logic [10:0] PORT_PACKET_COUNT = 11'h002;
  localparam logic [10:0] PORT_STALL_COUNT  = 11'h003;

  // TYPES
  typedef struct {
    int                length;
    int                l3_offset;
    int                l4_offset;
    logic [3:0]        kind;
    longint unsigned   content;
    longint unsigned   variant;
    bit                from_case;
    int                case_offset;
    bit                timed;
    logic [47:0]       timestamp;
    int                delay;
    realtime           start_ns;
  } packet_t;

  typedef struct {
    logic [15:0] handle;
    logic [63:0] signature;
    logic [47:0] timestamp;
  } expected_t;

  typedef struct {
    logic [1:0]  port;
    logic [15:0] handle;
    logic        drop;
    logic [63:0] signature;
  } case_decision_t;

  // MERGE PROBE
  logic [3:0]       merge_pop;                  // written only by the probe bound into dedup_top
  logic [3:0][15:0] merge_head_handle;

  // CRC
  logic [63:0] crc_table [256];

  function automatic void crc_setup();
    for (int value = 0; value < 256; value++) begin
      logic [63:0] register;
      register = 64'(value) << 56;
      for (int bit_index = 0; bit_index < 8; bit_index++)
        register = register[63] ? ((register << 1) ^ POLYNOMIAL) : (register << 1);
      crc_table[value] = register;
    end
  endfunction

  function automatic logic [63:0] crc_beat(logic [63:0] state, logic [1023:0] beat);
    for (int index = 0; index < BEAT_BYTES; index++)
      state = (state << 8) ^ crc_table[state[63:56] ^ beat[8*index +: 8]];
    return state;
  endfunction

  // FIELD MASK
  function automatic int field_positions(int l3_offset, int l4_offset, logic [3:0] kind,
                                         logic [3:0] mask_ctrl, output int positions [MAX_FIELDS]);
    int count;
    count = 0;
    if (kind[0] && mask_ctrl[0]) positions[count++] = l3_offset + 8;
    if (kind[0] && mask_ctrl[1]) begin
      positions[count++] = l3_offset + 10;
      positions[count++] = l3_offset + 11;
    end
    if (kind[1] && mask_ctrl[0]) positions[count++] = l3_offset + 7;
    if (kind[2] && mask_ctrl[2]) begin
      positions[count++] = l4_offset + 16;
      positions[count++] = l4_offset + 17;
    end
    if (kind[3] && mask_ctrl[2]) begin
      positions[count++] = l4_offset + 6;
      positions[count++] = l4_offset + 7;
    end
    if (mask_ctrl[3] && l3_offset >= 18)
      for (int position = 12; position <= l3_offset - 3 && count < MAX_FIELDS; position++)
        positions[count++] = position;
    return count;
  endfunction

  function automatic logic [1023:0] mask_beat(logic [1023:0] beat, int beat_index, int l3_offset,
                                              int l4_offset, logic [3:0] kind,
                                              logic [3:0] mask_ctrl, bit eop, int empty);
    int positions [MAX_FIELDS];
    int count;
    count = field_positions(l3_offset, l4_offset, kind, mask_ctrl, positions);
    for (int index = 0; index < count; index++)
      if (positions[index] / BEAT_BYTES == beat_index)
        beat[8*(positions[index] % BEAT_BYTES) +: 8] = 8'h00;
    if (eop)
      for (int position = BEAT_BYTES - empty; position < BEAT_BYTES; position++)
        beat[8*position +: 8] = 8'h00;
    return beat;
  endfunction

  // PSEUDO-RANDOM CONTENT
  function automatic longint unsigned mix(longint unsigned value);
    value = value + 64'h9E3779B97F4A7C15;
    value = (value ^ (value >> 30)) * 64'hBF58476D1CE4E5B9;
    value = (value ^ (value >> 27)) * 64'h94D049BB133111EB;
    return value ^ (value >> 31);
  endfunction

  // TIME
  function automatic bit is_older(logic [47:0] first, logic [47:0] second);
    logic [47:0] difference;
    difference = second - first;
    return difference != 0 && !difference[47];
  endfunction

  function automatic longint unit_age(logic [47:0] packet_time, longint entry_units);
    longint difference;
    difference = (longint'(packet_time >> UNIT_SHIFT) - entry_units) & (UNIT_MODULUS - 1);
    if (difference >= UNIT_MODULUS / 2) difference -= UNIT_MODULUS;
    return difference;
  endfunction

endpackage
