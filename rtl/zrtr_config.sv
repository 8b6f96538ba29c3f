module zrtr_config
  import zrtr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  down_data,
  input  logic [9:0]  time_bin,
  input  logic        reply_full,
  input  logic [15:0] counter_value,
  output logic [15:0] link_enable_next,
  output logic [7:0]  window_min_next,
  output logic [7:0]  window_max_next,
  output logic        execute,
  output logic        command_write,
  output logic [7:0]  address,
  output logic [31:0] reply
);

  logic [7:0]  down_byte;
  logic [2:0]  idles_needed;
  logic [2:0]  position;
  logic [7:0]  crc;
  logic [15:0] data;
  logic [15:0] link_enable;
  logic [7:0]  window_min;
  logic [7:0]  window_max;
  logic [15:0] config_errors;
  logic        hunting;
  logic        idle;
  logic        known_command;
  logic        unknown_command;
  logic        packet_end;
  logic        crc_match;
  logic        error;
  logic        write_execute;
  logic [15:0] read_value;

  // downlink byte register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      down_byte <= '0;
    end else begin
      down_byte <= down_data;
    end
  end

  // decoder
  assign hunting = idles_needed != 3'd0;
  assign idle = down_byte == DOWN_IDLE;
  assign known_command = down_byte == COMMAND_WRITE || down_byte == COMMAND_READ;
  assign unknown_command = !hunting && position == 3'd0 && !idle && !known_command;
  assign packet_end = !hunting && position == 3'd4;
  assign crc_match = down_byte == crc;
  assign execute = packet_end && crc_match && !reply_full;
  assign error = unknown_command || (packet_end && !(crc_match && !reply_full));

  // The reset value is one above the hunt length because the first byte the
  // decoder sees after reset is the byte register's own reset value.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idles_needed <= 3'(HUNT_IDLES + 1);
    end else if (hunting) begin
      if (idle) begin
        idles_needed <= idles_needed - 3'd1;
      end else begin
        idles_needed <= 3'(HUNT_IDLES);
      end
    end else if (unknown_command || (packet_end && !crc_match)) begin
      idles_needed <= 3'(HUNT_IDLES);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
    end else if (!hunting) begin
      if (position == 3'd0) begin
        if (known_command) begin
          position <= 3'd1;
        end
      end else if (position == 3'd4) begin
        position <= 3'd0;
      end else begin
        position <= position + 3'd1;
      end
    end
  end

  // packet fields
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_write <= 1'b0;
      address <= '0;
      data <= '0;
      crc <= '0;
    end else begin
      if (position == 3'd0) begin
        command_write <= down_byte == COMMAND_WRITE;
      end
      if (position == 3'd1) begin
        address <= down_byte;
      end
      if (position == 3'd2) begin
        data[15:8] <= down_byte;
      end
      if (position == 3'd3) begin
        data[7:0] <= down_byte;
      end
      crc <= crc8_byte((position == 3'd0) ? CRC8_INIT : crc, down_byte);
    end
  end

  // registers
  assign write_execute = execute && command_write;
  assign link_enable_next = (write_execute && address == REG_LINK_ENABLE) ? data : link_enable;
  assign window_min_next = (write_execute && address == REG_WINDOW_MIN) ? data[7:0] : window_min;
  assign window_max_next = (write_execute && address == REG_WINDOW_MAX) ? data[7:0] : window_max;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_enable <= 16'hFFFF;
      window_min <= 8'h00;
      window_max <= 8'hFF;
    end else begin
      link_enable <= link_enable_next;
      window_min <= window_min_next;
      window_max <= window_max_next;
    end
  end

  // A packet that executes cannot raise an error at the same edge, so the
  // clear loads zero.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_errors <= '0;
    end else if (write_execute && address == REG_CONFIG_ERRORS) begin
      config_errors <= '0;
    end else if (error && config_errors != 16'hFFFF) begin
      config_errors <= config_errors + 16'd1;
    end
  end

  // reply
  always_comb begin
    if (address[7:6] == REG_COUNTER_BASE[7:6]) begin
      read_value = counter_value;
    end else begin
      case (address)
        REG_ID:            read_value = ID_VALUE;
        REG_LINK_ENABLE:   read_value = link_enable;
        REG_WINDOW_MIN:    read_value = {8'd0, window_min};
        REG_WINDOW_MAX:    read_value = {8'd0, window_max};
        REG_TIME_BIN:      read_value = {6'd0, time_bin};
        REG_CONFIG_ERRORS: read_value = config_errors;
        default:           read_value = '0;
      endcase
    end
  end

  assign reply = {command_write ? COMMAND_WRITE : COMMAND_READ, address, read_value};

endmodule
