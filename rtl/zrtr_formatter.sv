module zrtr_formatter
  import zrtr_pkg::*;
#(
  parameter int STREAM = 0
) (
  input  logic        clk_core,
  input  logic        clk_link,
  input  logic        dp_rst_n,
  input  logic        cfg_rst_n,
  input  logic        slot_enable,
  input  logic        slot_upper,
  input  logic [31:0] packet,
  input  logic        packet_valid,
  input  logic        header_next,
  input  logic        trailer_next,
  input  logic [11:0] frame_number,
  input  logic [31:0] reply_slot,
  output logic [63:0] frame_word
);

  logic [31:0] lower;
  logic [31:0] upper;
  logic        lower_valid;
  logic        upper_valid;
  logic [FRAME_SLOTS-1:0] slot_mask;
  logic [15:0] crc;
  logic [15:0] crc_next;
  logic [15:0] trailer_crc;
  logic [63:0] header;
  logic [63:0] trailer;

  // packing register
  always_ff @(posedge clk_core or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      lower <= '0;
      upper <= '0;
      lower_valid <= 1'b0;
      upper_valid <= 1'b0;
    end else if (slot_enable) begin
      if (slot_upper) begin
        upper <= packet;
        upper_valid <= packet_valid;
      end else begin
        lower <= packet;
        lower_valid <= packet_valid;
      end
    end
  end

  // header and trailer
  assign header = {FRAME_SYNC, 2'(STREAM), 2'b00, frame_number, reply_slot};
  assign crc_next = crc16_word(crc, frame_word);
  assign trailer_crc = crc16_trailer(crc_next, {slot_mask, 20'd0});
  assign trailer = {slot_mask, 20'd0, trailer_crc};

  // frame word register
  always_ff @(posedge clk_link or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      frame_word <= '0;
    end else if (header_next) begin
      frame_word <= header;
    end else if (trailer_next) begin
      frame_word <= trailer;
    end else begin
      frame_word <= {upper, lower};
    end
  end

  // slot mask, shifted in two slots per data word
  always_ff @(posedge clk_link or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      slot_mask <= '0;
    end else if (!header_next && !trailer_next) begin
      slot_mask <= {upper_valid, lower_valid, slot_mask[FRAME_SLOTS-1:2]};
    end
  end

  // crc of the words already presented
  always_ff @(posedge clk_link or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      crc <= '0;
    end else if (header_next) begin
      crc <= CRC16_INIT;
    end else begin
      crc <= crc_next;
    end
  end

endmodule
