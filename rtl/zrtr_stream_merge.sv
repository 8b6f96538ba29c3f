module zrtr_stream_merge
  import zrtr_pkg::*;
(
  input  logic                            clk_core,
  input  logic                            rst_n,
  input  logic [1:0]                      stream,
  input  logic [9:0]                      now,
  input  logic [LOCAL_LINKS-1:0][31:0]    head_data,
  input  logic [LOCAL_LINKS-1:0]          head_valid,
  input  logic [LOCAL_LINKS-1:0][31:0]    second_data,
  input  logic [LOCAL_LINKS-1:0]          second_valid,
  input  logic                            cand_pop,
  output logic [31:0]                     cand_packet,
  output logic                            cand_valid,
  output logic [LOCAL_LINKS-1:0]          buffer_pop,
  output logic [LOCAL_LINKS-1:0]          credit_return
);

  logic [1:0]                   cand_link;
  logic [LOCAL_LINKS-1:0]       selected;
  logic [9:0]                   now_stream;
  logic [7:0]                   now_key;
  logic [LOCAL_LINKS-1:0][31:0] offer_data;
  logic [LOCAL_LINKS-1:0]       offer_valid;
  logic [LOCAL_LINKS-1:0]       head_lap;
  logic [LOCAL_LINKS-1:0]       second_lap;
  logic [LOCAL_LINKS-1:0]       offer_lap;
  logic [LOCAL_LINKS-1:0][7:0]  head_bin;
  logic [LOCAL_LINKS-1:0][7:0]  offer_bin;
  logic [LOCAL_LINKS-1:0]       keep_win;
  logic [LOCAL_LINKS-1:0]       pop_win;
  logic [31:0]                  keep_packet;
  logic [31:0]                  pop_packet;
  logic [1:0]                   keep_link;
  logic [1:0]                   pop_link;

  // one-hot oldest of the valid entries, the lower link on a tie
  function automatic logic [LOCAL_LINKS-1:0] oldest(input logic [LOCAL_LINKS-1:0] valid,
                                                    input logic [LOCAL_LINKS-1:0] lap,
                                                    input logic [LOCAL_LINKS-1:0][7:0] bin);
    logic [LOCAL_LINKS-1:0][LOCAL_LINKS-1:0] older;
    logic [LOCAL_LINKS-1:0]                  win;
    older = '0;
    for (int i = 0; i < LOCAL_LINKS; i++) begin
      for (int j = i + 1; j < LOCAL_LINKS; j++) begin
        older[i][j] = (lap[i] && !lap[j]) || ((lap[i] == lap[j]) && (bin[i] <= bin[j]));
      end
    end
    for (int i = 0; i < LOCAL_LINKS; i++) begin
      win[i] = valid[i];
      for (int j = 0; j < LOCAL_LINKS; j++) begin
        if (j > i) begin
          win[i] = win[i] && (!valid[j] || older[i][j]);
        end else if (j < i) begin
          win[i] = win[i] && (!valid[j] || !older[j][i]);
        end
      end
    end
    oldest = win;
  endfunction

  // pop of the current candidate
  always_comb begin
    for (int l = 0; l < LOCAL_LINKS; l++) begin
      selected[l] = cand_valid && (cand_link == 2'(l));
    end
  end

  assign buffer_pop = selected & {LOCAL_LINKS{cand_pop}};

  // ages of one stream order as (now_key - bin[9:2]) mod 256 because the low
  // bin bits are the stream number. a bin above now_key lies one lap back and
  // is older than any bin at or below it, and within a lap the lower bin is
  // older, so the compare needs no subtraction
  assign now_stream = now - {8'd0, stream};
  assign now_key = now_stream[9:2];

  always_comb begin
    for (int l = 0; l < LOCAL_LINKS; l++) begin
      head_bin[l] = head_data[l][31:24];
      head_lap[l] = head_data[l][31:24] > now_key;
      second_lap[l] = second_data[l][31:24] > now_key;
      offer_data[l] = selected[l] ? second_data[l] : head_data[l];
      offer_valid[l] = selected[l] ? second_valid[l] : head_valid[l];
      offer_lap[l] = selected[l] ? second_lap[l] : head_lap[l];
      offer_bin[l] = offer_data[l][31:24];
    end
  end

  // next candidate without and with the pop
  assign keep_win = oldest(head_valid, head_lap, head_bin);
  assign pop_win = oldest(offer_valid, offer_lap, offer_bin);

  always_comb begin
    keep_packet = '0;
    pop_packet = '0;
    keep_link = '0;
    pop_link = '0;
    for (int l = 0; l < LOCAL_LINKS; l++) begin
      keep_packet = keep_packet | ({32{keep_win[l]}} & head_data[l]);
      pop_packet = pop_packet | ({32{pop_win[l]}} & offer_data[l]);
      keep_link = keep_link | ({2{keep_win[l]}} & 2'(l));
      pop_link = pop_link | ({2{pop_win[l]}} & 2'(l));
    end
  end

  // candidate register, where the late pop from the top only selects
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      cand_packet <= '0;
      cand_valid <= 1'b0;
      cand_link <= '0;
    end else if (cand_pop) begin
      cand_packet <= pop_packet;
      cand_valid <= |pop_win;
      cand_link <= pop_link;
    end else begin
      cand_packet <= keep_packet;
      cand_valid <= |keep_win;
      cand_link <= keep_link;
    end
  end

  // registered pops go back to the schedulers as credits
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      credit_return <= '0;
    end else begin
      credit_return <= buffer_pop;
    end
  end

endmodule
