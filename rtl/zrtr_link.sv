module zrtr_link
  import zrtr_pkg::*;
(
  input  logic         clk_core,
  input  logic         clk_link,
  input  logic         clk_bin,
  input  logic         rst_n,
  input  logic [127:0] up_data,
  input  logic [7:0]   up_marker,
  output logic [127:0] cand_packet,
  output logic [3:0]   cand_valid,
  input  logic [3:0]   cand_pop,
  input  logic [9:0]   time_bin,
  input  logic [7:0]   window_min,
  input  logic [7:0]   window_max,
  input  logic [3:0]   link_enable,
  output logic [15:0]  stat_event,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         scan_enable,
  input  logic         test_mode
);

  logic       reset_core;
  logic       reset_link_clear_n;
  logic       reset_link;
  logic       local_rst_n;
  logic [9:0] now;
  logic [7:0] window_min_q;
  logic [7:0] window_max_q;
  logic [3:0] link_enable_q;

  logic [LOCAL_LINKS-1:0][31:0]                  fill_data;
  logic [LOCAL_LINKS-1:0][STREAMS-1:0]           fill_valid;
  logic [LOCAL_LINKS-1:0][STREAMS-1:0]           link_credit;
  logic [STREAMS-1:0][LOCAL_LINKS-1:0]           credit_return;
  logic [STREAMS-1:0][LOCAL_LINKS-1:0]           buffer_pop;
  logic [STREAMS-1:0][LOCAL_LINKS-1:0][31:0]     head_data;
  logic [STREAMS-1:0][LOCAL_LINKS-1:0]           head_valid;
  logic [STREAMS-1:0][LOCAL_LINKS-1:0][31:0]     second_data;
  logic [STREAMS-1:0][LOCAL_LINKS-1:0]           second_valid;

  // reset pipeline. test_mode also masks the clear from the first stage,
  // which holds scan data while the chains shift
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      reset_core <= 1'b0;
    end else begin
      reset_core <= 1'b1;
    end
  end

  assign reset_link_clear_n = reset_core || test_mode;

  always_ff @(posedge clk_link or negedge reset_link_clear_n) begin
    if (!reset_link_clear_n) begin
      reset_link <= 1'b0;
    end else begin
      reset_link <= 1'b1;
    end
  end

  assign local_rst_n = reset_link || test_mode;

  // bin counter and settings
  always_ff @(posedge clk_bin or negedge local_rst_n) begin
    if (!local_rst_n) begin
      now <= '0;
      window_min_q <= '0;
      window_max_q <= '0;
      link_enable_q <= '0;
    end else begin
      now <= time_bin;
      window_min_q <= window_min;
      window_max_q <= window_max;
      link_enable_q <= link_enable;
    end
  end

  // links
  for (genvar l = 0; l < LOCAL_LINKS; l++) begin : g_link
    logic                    class_packet;
    logic                    class_window_drop;
    logic                    class_marker_error;
    logic [1:0]              class_stream;
    logic [31:0]             class_word;
    logic [STREAMS-1:0][6:0] write_ptr;
    logic [STREAMS-1:0][6:0] read_ptr;
    logic                    sram_write;
    logic [7:0]              sram_write_addr;
    logic [31:0]             sram_write_data;
    logic                    sram_read;
    logic [7:0]              sram_read_addr;
    logic [31:0]             sram_read_data;

    zrtr_link_frontend u_frontend (
      .clk_link(clk_link),
      .rst_n(local_rst_n),
      .up_data(up_data[32*l +: 32]),
      .up_marker(up_marker[2*l +: 2]),
      .now(now),
      .window_min(window_min_q),
      .window_max(window_max_q),
      .enable(link_enable_q[l]),
      .class_packet(class_packet),
      .class_window_drop(class_window_drop),
      .class_marker_error(class_marker_error),
      .class_stream(class_stream),
      .class_word(class_word)
    );

    zrtr_queue_write u_queue_write (
      .clk_link(clk_link),
      .rst_n(local_rst_n),
      .class_packet(class_packet),
      .class_window_drop(class_window_drop),
      .class_marker_error(class_marker_error),
      .class_stream(class_stream),
      .class_word(class_word),
      .read_ptr(read_ptr),
      .write_ptr(write_ptr),
      .sram_write(sram_write),
      .sram_addr(sram_write_addr),
      .sram_data(sram_write_data),
      .stat_event(stat_event[4*l +: 4])
    );

    zrtr_sram_2p u_sram (
      .clk_write(clk_link),
      .write(sram_write),
      .write_addr(sram_write_addr),
      .write_data(sram_write_data),
      .clk_read(clk_core),
      .read(sram_read),
      .read_addr(sram_read_addr),
      .read_data(sram_read_data)
    );

    zrtr_queue_read u_queue_read (
      .clk_core(clk_core),
      .rst_n(local_rst_n),
      .write_ptr(write_ptr),
      .credit_return(link_credit[l]),
      .read_ptr(read_ptr),
      .sram_read(sram_read),
      .sram_addr(sram_read_addr),
      .sram_data(sram_read_data),
      .fill_data(fill_data[l]),
      .fill_valid(fill_valid[l])
    );

    for (genvar s = 0; s < STREAMS; s++) begin : g_stream
      assign link_credit[l][s] = credit_return[s][l];

      zrtr_prefetch u_prefetch (
        .clk_core(clk_core),
        .rst_n(local_rst_n),
        .write(fill_valid[l][s]),
        .write_data(fill_data[l]),
        .pop(buffer_pop[s][l]),
        .head_data(head_data[s][l]),
        .head_valid(head_valid[s][l]),
        .second_data(second_data[s][l]),
        .second_valid(second_valid[s][l])
      );
    end
  end

  // stream merges
  for (genvar s = 0; s < STREAMS; s++) begin : g_merge
    zrtr_stream_merge u_merge (
      .clk_core(clk_core),
      .rst_n(local_rst_n),
      .stream(2'(s)),
      .now(now),
      .head_data(head_data[s]),
      .head_valid(head_valid[s]),
      .second_data(second_data[s]),
      .second_valid(second_valid[s]),
      .cand_pop(cand_pop[s]),
      .cand_packet(cand_packet[32*s +: 32]),
      .cand_valid(cand_valid[s]),
      .buffer_pop(buffer_pop[s]),
      .credit_return(credit_return[s])
    );
  end

  // chains are stitched after synthesis
  assign scan_out = '0;

endmodule
