module zrtr_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  output logic rst_sync_n
);

  logic stage_n;
  logic release_n;

  // asserted at once by the pin, released two edges after it rises
  always_ff @(posedge clk or negedge rst_pin_n) begin
    if (!rst_pin_n) begin
      stage_n <= 1'b0;
      release_n <= 1'b0;
    end else begin
      stage_n <= 1'b1;
      release_n <= stage_n;
    end
  end

  // the assertion above falls at any moment, so it passes one more stage,
  // without a clear, before any register takes it as data
  always_ff @(posedge clk) begin
    rst_sync_n <= release_n;
  end

endmodule
