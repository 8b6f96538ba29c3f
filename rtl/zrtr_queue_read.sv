module zrtr_queue_read
  import zrtr_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    rst_n,
  input  logic [STREAMS-1:0][6:0] write_ptr,
  input  logic [STREAMS-1:0]      credit_return,
  output logic [STREAMS-1:0][6:0] read_ptr,
  output logic                    sram_read,
  output logic [7:0]              sram_addr,
  input  logic [31:0]             sram_data,
  output logic [31:0]             fill_data,
  output logic [STREAMS-1:0]      fill_valid
);

  localparam int CLAIM_WIDTH = $clog2(PREFETCH_DEPTH + 1);

  // the credit is kept as its complement (entries held plus reads in flight)
  // so that reset clears it, and the highest credit is the fewest claimed.
  // a credit returning in this cycle counts at once: its entry left the
  // buffer at the pop one edge before, so the read issued with it lands in
  // a free entry
  logic [STREAMS-1:0][CLAIM_WIDTH-1:0] claimed;
  logic [STREAMS-1:0][CLAIM_WIDTH-1:0] claimed_now;
  logic [STREAMS-1:0]                  ready;
  logic [STREAMS-1:0]                  grant;
  logic [STREAMS-1:0]                  issued;

  // scheduler
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      claimed_now[s] = claimed[s] - CLAIM_WIDTH'(credit_return[s]);
      ready[s] = (write_ptr[s] != read_ptr[s]) && (claimed_now[s] != CLAIM_WIDTH'(PREFETCH_DEPTH));
    end
  end

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      grant[s] = ready[s];
      for (int t = 0; t < STREAMS; t++) begin
        if (t < s) begin
          grant[s] = grant[s] && !(ready[t] && (claimed_now[t] <= claimed_now[s]));
        end else if (t > s) begin
          grant[s] = grant[s] && !(ready[t] && (claimed_now[t] < claimed_now[s]));
        end
      end
    end
  end

  // port b
  assign sram_read = |ready;

  always_comb begin
    sram_addr = '0;
    for (int s = 0; s < STREAMS; s++) begin
      sram_addr = sram_addr | ({8{grant[s]}} & {2'(s), read_ptr[s][5:0]});
    end
  end

  // read pointers and credits
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      read_ptr <= '0;
      claimed <= '0;
      issued <= '0;
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        read_ptr[s] <= read_ptr[s] + 7'(grant[s]);
        claimed[s] <= claimed_now[s] + CLAIM_WIDTH'(grant[s]);
      end
      issued <= grant;
    end
  end

  // read data straight from the macro pins; the access takes most of the cycle
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      fill_data <= '0;
      fill_valid <= '0;
    end else begin
      fill_data <= sram_data;
      fill_valid <= issued;
    end
  end

endmodule
