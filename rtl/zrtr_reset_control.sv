module zrtr_reset_control (
  input  logic       clk,
  input  logic       rst_core_sync_n,
  input  logic       rst_link_sync_n,
  input  logic       rst_bin_sync_n,
  input  logic       test_mode,
  output logic [1:0] phase,
  output logic       link_gate_enable,
  output logic       bin_edge_next,
  output logic       dp_rst_n,
  output logic       cfg_rst_n
);

  logic all_asserted;
  logic dp_active_n;
  logic cfg_active_n;

  assign all_asserted = !rst_core_sync_n && !rst_link_sync_n && !rst_bin_sync_n;

  // phase counter, held at 0 to stop the divided clocks
  always_ff @(posedge clk) begin
    if (all_asserted) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  assign link_gate_enable = phase[0];
  assign bin_edge_next = phase == 2'd3;

  // internal resets, moved at bin edges only
  always_ff @(posedge clk) begin
    if (all_asserted) begin
      dp_active_n <= 1'b0;
      cfg_active_n <= 1'b0;
    end else if (bin_edge_next) begin
      dp_active_n <= rst_core_sync_n && rst_link_sync_n && rst_bin_sync_n;
      cfg_active_n <= rst_bin_sync_n;
    end
  end

  assign dp_rst_n = dp_active_n || test_mode;
  assign cfg_rst_n = cfg_active_n || test_mode;

endmodule
