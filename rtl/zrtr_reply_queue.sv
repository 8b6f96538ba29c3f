module zrtr_reply_queue
  import zrtr_pkg::*;
(
  input  logic                      clk_link,
  input  logic                      clk_bin,
  input  logic                      rst_n,
  input  logic                      bin_edge_next,
  input  logic                      header_next,
  input  logic                      trailer_next,
  input  logic                      execute,
  input  logic [31:0]               reply,
  output logic                      full,
  output logic [STREAMS-1:0][31:0]  slot_reply
);

  logic [REPLY_ENTRIES-1:0][31:0] entry;
  logic [1:0] head;
  logic [1:0] tail;
  logic [1:0] oldest_waiting;
  logic [2:0] count;
  logic [2:0] carried;
  logic [2:0] waiting;
  logic [2:0] count_at_decision;
  logic       write;

  // execute is held for a whole bin and taken at its closing edge
  assign write = execute && bin_edge_next;
  assign tail = head + count[1:0];

  // Entries carried by the current frame stay until the next header edge,
  // which is a link edge between bin edges.
  always_ff @(posedge clk_link or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      count <= '0;
      carried <= '0;
    end else if (header_next) begin
      head <= head + carried[1:0];
      count <= count - carried;
      carried <= waiting;
    end else if (write) begin
      count <= count + 3'd1;
    end
  end

  always_ff @(posedge clk_link or negedge rst_n) begin
    if (!rst_n) begin
      entry <= '0;
    end else if (write) begin
      entry[tail] <= reply;
    end
  end

  // header slots, oldest waiting reply in stream 0
  assign waiting = count - carried;
  assign oldest_waiting = head + carried[1:0];

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      if (3'(s) < waiting) begin
        slot_reply[s] = entry[oldest_waiting + 2'(s)];
      end else begin
        slot_reply[s] = '0;
      end
    end
  end

  // The full flag is a bin register, so that the decoder's decision and the
  // next values sent to the partitions are launched by clk_bin alone. It gives
  // the fill level at the next bin edge. A bin edge that loads a trailer is
  // followed by the header edge that frees the carried entries, so those are
  // taken off here already.
  assign count_at_decision = count + {2'd0, execute} - (trailer_next ? carried : 3'd0);

  always_ff @(posedge clk_bin or negedge rst_n) begin
    if (!rst_n) begin
      full <= 1'b0;
    end else begin
      full <= count_at_decision == 3'(REPLY_ENTRIES);
    end
  end

endmodule
