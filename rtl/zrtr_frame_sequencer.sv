module zrtr_frame_sequencer
  import zrtr_pkg::*;
(
  input  logic        clk_core,
  input  logic        clk_link,
  input  logic        rst_n,
  output logic        slot_enable,
  output logic        slot_upper,
  output logic        header_next,
  output logic        trailer_next,
  output logic [11:0] frame_number,
  output logic        frame_start
);

  // cycle is the frame position of the next core edge. The reset value puts
  // position 0, the first header edge, two core edges after the release edge.
  logic [4:0] cycle;
  logic [4:0] cycle_next;

  assign cycle_next = cycle + 5'd1;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      cycle <= 5'd31;
      slot_enable <= 1'b0;
    end else begin
      cycle <= cycle_next;
      slot_enable <= cycle_next < 5'(FRAME_SLOTS);
    end
  end

  assign slot_upper = cycle[0];
  assign header_next = cycle == 5'd0;
  assign trailer_next = cycle == 5'(FRAME_CYCLES - 2);

  // frame number and start flag
  always_ff @(posedge clk_link or negedge rst_n) begin
    if (!rst_n) begin
      frame_number <= '0;
      frame_start <= 1'b0;
    end else begin
      if (trailer_next) begin
        frame_number <= frame_number + 12'd1;
      end
      frame_start <= header_next;
    end
  end

endmodule
