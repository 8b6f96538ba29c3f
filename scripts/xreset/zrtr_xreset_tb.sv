`timescale 1ns/1ps

module zrtr_xreset_tb;

  logic         clk_core = 1'b0;
  logic         clk_scan = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_link_n = 1'b0;
  logic         rst_bin_n = 1'b0;
  logic [7:0]   down_data = 8'h00;
  logic [511:0] up_data = '0;
  logic [31:0]  up_marker = {16{2'b01}};
  logic [255:0] frame_data;
  logic         frame_start;
  logic [1:0]   core_phase;
  logic         core_bin_zero;
  logic [19:0]  scan_out;
  integer       errors = 0;
  integer       cycle = 0;

  zrtr_top dut (
    .clk_core(clk_core),
    .clk_scan(clk_scan),
    .rst_core_n(rst_core_n),
    .rst_link_n(rst_link_n),
    .rst_bin_n(rst_bin_n),
    .down_data(down_data),
    .up_data(up_data),
    .up_marker(up_marker),
    .frame_data(frame_data),
    .frame_start(frame_start),
    .core_phase(core_phase),
    .core_bin_zero(core_bin_zero),
    .scan_in(20'd0),
    .scan_out(scan_out),
    .scan_enable(1'b0),
    .test_mode(1'b0)
  );

  always #3.57145 clk_core = ~clk_core;
  always #20 clk_scan = ~clk_scan;

  // control outputs are judged from the third core edge of the power-up reset
  always @(negedge clk_core) begin
    cycle = cycle + 1;
    if (cycle > 3) begin
      if (^{frame_start, core_phase, core_bin_zero} === 1'bx) begin
        errors = errors + 1;
        if (errors < 10) $display("cycle %0d: unknown control output start=%b phase=%b bin_zero=%b", cycle, frame_start, core_phase, core_bin_zero);
      end
    end
    if (cycle > 60 && ^frame_data === 1'bx) begin
      errors = errors + 1;
      if (errors < 10) $display("cycle %0d: unknown frame data", cycle);
    end
  end

  initial begin
    repeat (8) @(posedge clk_core);
    #1;
    rst_core_n = 1'b1;
    rst_link_n = 1'b1;
    rst_bin_n = 1'b1;
    repeat (400) @(posedge clk_core);
    #1;
    rst_link_n = 1'b0;
    repeat (6) @(posedge clk_core);
    #1;
    rst_link_n = 1'b1;
    repeat (200) @(posedge clk_core);
    if (errors == 0) begin
      $display("XRESET PASS %0d cycles", cycle);
    end else begin
      $display("XRESET FAIL %0d unknown outputs", errors);
    end
    $finish;
  end

endmodule
