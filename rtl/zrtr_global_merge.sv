module zrtr_global_merge
  import zrtr_pkg::*;
#(
  parameter int STREAM = 0
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic [9:0]                       time_bin,
  input  logic                             bin_edge_next,
  input  logic                             slot_enable,
  input  logic [PARTITIONS-1:0][31:0]      cand_packet,
  input  logic [PARTITIONS-1:0]            cand_valid,
  output logic [PARTITIONS-1:0]            cand_pop,
  output logic [31:0]                      packet,
  output logic                             packet_valid
);

  logic [9:0] upcoming_bin;
  logic [7:0] reference;
  logic [PARTITIONS-1:0][7:0] stored_bin;
  logic [PARTITIONS-1:0] wrapped;
  logic [PARTITIONS-1:0] winner;
  logic [31:0] selected;

  // Every candidate of this stream has the stream number in its two low bin
  // bits, so ages compare on bits 9:2 alone. The reference holds bits 9:2 of
  // (bin - STREAM) for the bin counter as it reads after the next core edge,
  // which keeps the counter's own adder out of the pop loop.
  assign upcoming_bin = time_bin + {9'd0, bin_edge_next};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reference <= '0;
    end else begin
      reference <= 8'((upcoming_bin - 10'(STREAM)) >> 2);
    end
  end

  // A candidate above the reference was stored before the last wrap of bits
  // 9:2, so it is older than every candidate at or below it. Within one side
  // the lower bin is the older one.
  function automatic logic at_least_as_old(input logic [7:0] first_bin, input logic first_wrapped,
                                           input logic [7:0] second_bin, input logic second_wrapped);
    if (first_wrapped != second_wrapped) begin
      at_least_as_old = first_wrapped;
    end else begin
      at_least_as_old = first_bin <= second_bin;
    end
  endfunction

  for (genvar i = 0; i < PARTITIONS; i++) begin : g_candidate
    assign stored_bin[i] = cand_packet[i][31:24];
    assign wrapped[i] = stored_bin[i] > reference;
  end

  // oldest candidate, lower partition on a tie
  for (genvar i = 0; i < PARTITIONS; i++) begin : g_winner
    logic [PARTITIONS-1:0] beats;

    for (genvar j = 0; j < PARTITIONS; j++) begin : g_rival
      if (j < i) begin : g_lower
        assign beats[j] = !cand_valid[j] || !at_least_as_old(stored_bin[j], wrapped[j], stored_bin[i], wrapped[i]);
      end else if (j > i) begin : g_higher
        assign beats[j] = !cand_valid[j] || at_least_as_old(stored_bin[i], wrapped[i], stored_bin[j], wrapped[j]);
      end else begin : g_self
        assign beats[j] = cand_valid[i];
      end
    end

    assign winner[i] = &beats;
  end

  assign cand_pop = winner & {PARTITIONS{slot_enable}};

  // winner in output form
  always_comb begin
    selected = '0;
    for (int i = 0; i < PARTITIONS; i++) begin
      selected = selected | (cand_packet[i] & {32{winner[i]}});
    end
  end

  assign packet = {selected[29:24], 2'(STREAM) & {2{packet_valid}}, selected[23:0]};
  assign packet_valid = |winner;

endmodule
