module zrtr_status_counters
  import zrtr_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic [COUNTERS-1:0] stat_event,
  input  logic                execute,
  input  logic                command_write,
  input  logic                bin_edge_next,
  input  logic [7:0]          address,
  output logic [15:0]         read_value
);

  logic [COUNTERS-1:0][15:0] count;
  logic clear_enable;

  // execute is held for a whole bin and taken at its closing edge
  assign clear_enable = execute && command_write && bin_edge_next && address[7:6] == REG_COUNTER_BASE[7:6];

  // saturating counters, a clear loads the event of the same edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        if (clear_enable && address[5:0] == 6'(i)) begin
          count[i] <= {15'd0, stat_event[i]};
        end else if (stat_event[i] && count[i] != 16'hFFFF) begin
          count[i] <= count[i] + 16'd1;
        end
      end
    end
  end

  assign read_value = count[address[5:0]];

endmodule
