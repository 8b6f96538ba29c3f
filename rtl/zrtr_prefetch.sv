module zrtr_prefetch
  import zrtr_pkg::*;
#(
  parameter int DEPTH = PREFETCH_DEPTH
) (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        write,
  input  logic [31:0] write_data,
  input  logic        pop,
  output logic [31:0] head_data,
  output logic        head_valid,
  output logic [31:0] second_data,
  output logic        second_valid
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);

  logic [DEPTH-1:0][31:0]   entry;
  logic [POINTER_WIDTH-1:0] head;
  logic [POINTER_WIDTH-1:0] head_next;
  logic [POINTER_WIDTH-1:0] tail;
  logic [POINTER_WIDTH-1:0] tail_next;
  logic [DEPTH-1:0]         fill;
  logic [DEPTH-1:0]         fill_kept;
  logic [DEPTH-1:0]         fill_popped;

  function automatic logic [POINTER_WIDTH-1:0] advance(input logic [POINTER_WIDTH-1:0] index);
    if (index == POINTER_WIDTH'(DEPTH - 1)) begin
      advance = '0;
    end else begin
      advance = index + 1'b1;
    end
  endfunction

  // head and second entry
  always_comb begin
    head_data = '0;
    second_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (head == POINTER_WIDTH'(i)) begin
        head_data = entry[i];
        second_data = entry[(i + 1) % DEPTH];
      end
    end
  end

  // fill[i] is set while more than i entries are held
  assign head_valid = fill[0];
  assign second_valid = fill[1];

  // both outcomes of the pop are prepared so that it only selects
  assign head_next = advance(head);
  assign tail_next = advance(tail);
  assign fill_kept = write ? {fill[DEPTH-2:0], 1'b1} : fill;
  assign fill_popped = write ? fill : {1'b0, fill[DEPTH-1:1]};

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      fill <= '0;
    end else if (pop) begin
      head <= head_next;
      fill <= fill_popped;
    end else begin
      fill <= fill_kept;
    end
  end

  // write side
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      tail <= '0;
      entry <= '0;
    end else if (write) begin
      tail <= tail_next;
      entry[tail] <= write_data;
    end
  end

endmodule
