module zrtr_time_bin (
  input  logic       clk_core,
  input  logic       clk_bin,
  input  logic       rst_n,
  input  logic       bin_edge_next,
  output logic [9:0] time_bin,
  output logic       core_bin_zero
);

  always_ff @(posedge clk_bin or negedge rst_n) begin
    if (!rst_n) begin
      time_bin <= '0;
    end else begin
      time_bin <= time_bin + 10'd1;
    end
  end

  // preset rather than cleared, so that the flag is already high in the first
  // core cycle of bin 0 after the release edge
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      core_bin_zero <= 1'b1;
    end else begin
      core_bin_zero <= bin_edge_next && time_bin == 10'd1023;
    end
  end

endmodule
