package zrtr_pkg;

  // sizing
  localparam int PREFETCH_DEPTH = 3;
  localparam int LINKS = 16;
  localparam int PARTITIONS = 4;
  localparam int STREAMS = 4;
  localparam int LOCAL_LINKS = 4;
  localparam int QUEUE_ENTRIES = 64;

  // uplink markers
  localparam logic [1:0] MARKER_PACKET = 2'b10;
  localparam logic [1:0] MARKER_IDLE = 2'b01;

  // status events
  localparam int EVENT_ACCEPTED = 0;
  localparam int EVENT_WINDOW_DROP = 1;
  localparam int EVENT_FULL_DROP = 2;
  localparam int EVENT_MARKER_ERROR = 3;
  localparam int EVENTS = 4;
  localparam int COUNTERS = LINKS * EVENTS;

  // frames
  localparam logic [15:0] FRAME_SYNC = 16'h5AC3;
  localparam logic [15:0] CRC16_INIT = 16'hFFFF;
  localparam int FRAME_CYCLES = 32;
  localparam int FRAME_SLOTS = 28;
  localparam int REPLY_ENTRIES = 4;

  // downlink
  localparam logic [7:0] DOWN_IDLE = 8'h00;
  localparam logic [7:0] COMMAND_WRITE = 8'h57;
  localparam logic [7:0] COMMAND_READ = 8'h52;
  localparam logic [7:0] CRC8_INIT = 8'h00;
  localparam int HUNT_IDLES = 5;

  // register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_LINK_ENABLE = 8'h01;
  localparam logic [7:0] REG_WINDOW_MIN = 8'h02;
  localparam logic [7:0] REG_WINDOW_MAX = 8'h03;
  localparam logic [7:0] REG_TIME_BIN = 8'h04;
  localparam logic [7:0] REG_CONFIG_ERRORS = 8'h05;
  localparam logic [7:0] REG_COUNTER_BASE = 8'h40;
  localparam logic [15:0] ID_VALUE = 16'h5A52;

  // age of a 10-bit bin against the current bin
  function automatic logic [9:0] bin_age(input logic [9:0] now, input logic [9:0] bin);
    bin_age = now - bin;
  endfunction

  // crc-8, polynomial 0x07, one byte, bit 7 first
  function automatic logic [7:0] crc8_byte(input logic [7:0] crc, input logic [7:0] data);
    logic [7:0] state;
    state = crc;
    for (int i = 7; i >= 0; i--) begin
      if (state[7] ^ data[i]) begin
        state = {state[6:0], 1'b0} ^ 8'h07;
      end else begin
        state = {state[6:0], 1'b0};
      end
    end
    crc8_byte = state;
  endfunction

  // crc-16, polynomial 0x1021, the upper bits of data, bit 63 first
  function automatic logic [15:0] crc16_bits(input logic [15:0] crc, input logic [63:0] data, input int bits);
    logic [15:0] state;
    state = crc;
    for (int i = 63; i >= 64 - bits; i--) begin
      if (state[15] ^ data[i]) begin
        state = {state[14:0], 1'b0} ^ 16'h1021;
      end else begin
        state = {state[14:0], 1'b0};
      end
    end
    crc16_bits = state;
  endfunction

  function automatic logic [15:0] crc16_word(input logic [15:0] crc, input logic [63:0] data);
    crc16_word = crc16_bits(crc, data, 64);
  endfunction

  // bits 63:16 of the trailer
  function automatic logic [15:0] crc16_trailer(input logic [15:0] crc, input logic [47:0] data);
    crc16_trailer = crc16_bits(crc, {data, 16'd0}, 48);
  endfunction

endpackage
