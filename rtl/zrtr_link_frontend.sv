module zrtr_link_frontend
  import zrtr_pkg::*;
(
  input  logic        clk_link,
  input  logic        rst_n,
  input  logic [31:0] up_data,
  input  logic [1:0]  up_marker,
  input  logic [9:0]  now,
  input  logic [7:0]  window_min,
  input  logic [7:0]  window_max,
  input  logic        enable,
  output logic        class_packet,
  output logic        class_window_drop,
  output logic        class_marker_error,
  output logic [1:0]  class_stream,
  output logic [31:0] class_word
);

  logic [31:0] port_data;
  logic [1:0]  port_marker;
  logic        port_valid;
  logic [31:0] history_1;
  logic [25:0] history_2;
  logic        history_1_valid;
  logic        history_2_valid;
  logic [89:0] scrambled;
  logic [31:0] descrambled;
  logic [31:0] desc_word;
  logic [1:0]  desc_marker;
  logic        desc_valid;
  logic [7:0]  packet_bin;
  logic [7:0]  age;
  logic [9:0]  bin;
  logic        in_window;
  logic        is_packet;
  logic        is_error;
  logic        live;

  // port register
  always_ff @(posedge clk_link or negedge rst_n) begin
    if (!rst_n) begin
      port_data <= '0;
      port_marker <= '0;
      port_valid <= 1'b0;
    end else begin
      port_data <= up_data;
      port_marker <= up_marker;
      port_valid <= 1'b1;
    end
  end

  // descrambler history
  always_ff @(posedge clk_link or negedge rst_n) begin
    if (!rst_n) begin
      history_1 <= '0;
      history_2 <= '0;
      history_1_valid <= 1'b0;
      history_2_valid <= 1'b0;
    end else begin
      history_1 <= port_data;
      history_2 <= history_1[25:0];
      history_1_valid <= port_valid;
      history_2_valid <= history_1_valid;
    end
  end

  // bit 31 of the oldest word is earliest in time, so a bit sent k bits
  // earlier sits k places higher in this vector
  assign scrambled = {history_2, history_1, port_data};

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      descrambled[i] = scrambled[i] ^ scrambled[i + 39] ^ scrambled[i + 58];
    end
  end

  // descrambled word, valid once two earlier words fill the history
  always_ff @(posedge clk_link or negedge rst_n) begin
    if (!rst_n) begin
      desc_word <= '0;
      desc_marker <= '0;
      desc_valid <= 1'b0;
    end else begin
      desc_word <= descrambled;
      desc_marker <= port_marker;
      desc_valid <= history_2_valid;
    end
  end

  // classify
  assign packet_bin = desc_word[31:24];
  assign age = now[7:0] - packet_bin;
  assign bin = now - {2'b00, age};
  assign in_window = (age >= window_min) && (age <= window_max);
  assign is_packet = desc_marker == MARKER_PACKET;
  assign is_error = desc_marker[1] == desc_marker[0];
  assign live = desc_valid && enable;

  always_ff @(posedge clk_link or negedge rst_n) begin
    if (!rst_n) begin
      class_packet <= 1'b0;
      class_window_drop <= 1'b0;
      class_marker_error <= 1'b0;
      class_stream <= '0;
      class_word <= '0;
    end else begin
      class_packet <= live && is_packet && in_window;
      class_window_drop <= live && is_packet && !in_window;
      class_marker_error <= live && is_error;
      class_stream <= packet_bin[1:0];
      class_word <= {bin[9:2], desc_word[23:0]};
    end
  end

endmodule
