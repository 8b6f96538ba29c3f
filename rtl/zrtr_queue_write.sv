module zrtr_queue_write
  import zrtr_pkg::*;
(
  input  logic                    clk_link,
  input  logic                    rst_n,
  input  logic                    class_packet,
  input  logic                    class_window_drop,
  input  logic                    class_marker_error,
  input  logic [1:0]              class_stream,
  input  logic [31:0]             class_word,
  input  logic [STREAMS-1:0][6:0] read_ptr,
  output logic [STREAMS-1:0][6:0] write_ptr,
  output logic                    sram_write,
  output logic [7:0]              sram_addr,
  output logic [31:0]             sram_data,
  output logic [3:0]              stat_event
);

  logic [STREAMS-1:0] full;

  // a queue is full when the pointers differ by the queue size
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      full[s] = write_ptr[s] == {~read_ptr[s][6], read_ptr[s][5:0]};
    end
  end

  // port a
  assign sram_write = class_packet && !full[class_stream];
  assign sram_addr = {class_stream, write_ptr[class_stream][5:0]};
  assign sram_data = class_word;

  // write pointers
  always_ff @(posedge clk_link or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        if (sram_write && (class_stream == 2'(s))) begin
          write_ptr[s] <= write_ptr[s] + 7'd1;
        end
      end
    end
  end

  // status events
  always_ff @(posedge clk_link or negedge rst_n) begin
    if (!rst_n) begin
      stat_event <= '0;
    end else begin
      stat_event[EVENT_ACCEPTED] <= sram_write;
      stat_event[EVENT_WINDOW_DROP] <= class_window_drop;
      stat_event[EVENT_FULL_DROP] <= class_packet && full[class_stream];
      stat_event[EVENT_MARKER_ERROR] <= class_marker_error;
    end
  end

endmodule
