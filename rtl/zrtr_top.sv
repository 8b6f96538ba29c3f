module zrtr_top
  import zrtr_pkg::*;
(
  input  logic         clk_core,
  input  logic         clk_scan,
  input  logic         rst_core_n,
  input  logic         rst_link_n,
  input  logic         rst_bin_n,
  input  logic [7:0]   down_data,
  input  logic [511:0] up_data,
  input  logic [31:0]  up_marker,
  output logic [255:0] frame_data,
  output logic         frame_start,
  output logic [1:0]   core_phase,
  output logic         core_bin_zero,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out,
  input  logic         scan_enable,
  input  logic         test_mode
);

  logic clk_root;
  logic clk_core_gated;
  logic clk_link;
  logic clk_bin;
  logic link_gate_enable;
  logic bin_edge_next;
  logic rst_core_sync_n;
  logic rst_link_sync_n;
  logic rst_bin_sync_n;
  logic dp_rst_n;
  logic cfg_rst_n;

  logic [9:0]  time_bin;
  logic [15:0] link_enable_next;
  logic [7:0]  window_min_next;
  logic [7:0]  window_max_next;
  logic        execute;
  logic        command_write;
  logic [7:0]  address;
  logic [31:0] reply;
  logic        reply_full;
  logic [15:0] counter_value;
  logic [COUNTERS-1:0] stat_event;
  logic [STREAMS-1:0][31:0] slot_reply;

  logic        slot_enable;
  logic        slot_upper;
  logic        header_next;
  logic        trailer_next;
  logic [11:0] frame_number;

  logic [PARTITIONS-1:0][127:0] cand_packet;
  logic [PARTITIONS-1:0][3:0]   cand_valid;
  logic [PARTITIONS-1:0][3:0]   cand_pop;

  // clock root
  zrtr_clock_mux u_clock_mux (
    .clk_core(clk_core),
    .clk_scan(clk_scan),
    .test_mode(test_mode),
    .clk_root(clk_root)
  );

  zrtr_clock_gate u_gate_core (
    .clk(clk_root),
    .enable(1'b1),
    .test_enable(scan_enable),
    .clk_gated(clk_core_gated)
  );

  zrtr_clock_gate u_gate_link (
    .clk(clk_root),
    .enable(link_gate_enable),
    .test_enable(scan_enable),
    .clk_gated(clk_link)
  );

  zrtr_clock_gate u_gate_bin (
    .clk(clk_root),
    .enable(bin_edge_next),
    .test_enable(scan_enable),
    .clk_gated(clk_bin)
  );

  // resets
  zrtr_reset_sync u_sync_core (
    .clk(clk_core_gated),
    .rst_pin_n(rst_core_n),
    .rst_sync_n(rst_core_sync_n)
  );

  zrtr_reset_sync u_sync_link (
    .clk(clk_core_gated),
    .rst_pin_n(rst_link_n),
    .rst_sync_n(rst_link_sync_n)
  );

  zrtr_reset_sync u_sync_bin (
    .clk(clk_core_gated),
    .rst_pin_n(rst_bin_n),
    .rst_sync_n(rst_bin_sync_n)
  );

  zrtr_reset_control u_reset_control (
    .clk(clk_core_gated),
    .rst_core_sync_n(rst_core_sync_n),
    .rst_link_sync_n(rst_link_sync_n),
    .rst_bin_sync_n(rst_bin_sync_n),
    .test_mode(test_mode),
    .phase(core_phase),
    .link_gate_enable(link_gate_enable),
    .bin_edge_next(bin_edge_next),
    .dp_rst_n(dp_rst_n),
    .cfg_rst_n(cfg_rst_n)
  );

  // time bin
  zrtr_time_bin u_time_bin (
    .clk_core(clk_core_gated),
    .clk_bin(clk_bin),
    .rst_n(cfg_rst_n),
    .bin_edge_next(bin_edge_next),
    .time_bin(time_bin),
    .core_bin_zero(core_bin_zero)
  );

  // configuration, replies and counters
  zrtr_config u_config (
    .clk(clk_bin),
    .rst_n(cfg_rst_n),
    .down_data(down_data),
    .time_bin(time_bin),
    .reply_full(reply_full),
    .counter_value(counter_value),
    .link_enable_next(link_enable_next),
    .window_min_next(window_min_next),
    .window_max_next(window_max_next),
    .execute(execute),
    .command_write(command_write),
    .address(address),
    .reply(reply)
  );

  zrtr_reply_queue u_reply_queue (
    .clk_link(clk_link),
    .clk_bin(clk_bin),
    .rst_n(cfg_rst_n),
    .bin_edge_next(bin_edge_next),
    .header_next(header_next),
    .trailer_next(trailer_next),
    .execute(execute),
    .reply(reply),
    .full(reply_full),
    .slot_reply(slot_reply)
  );

  zrtr_status_counters u_status_counters (
    .clk(clk_link),
    .rst_n(cfg_rst_n),
    .stat_event(stat_event),
    .execute(execute),
    .command_write(command_write),
    .bin_edge_next(bin_edge_next),
    .address(address),
    .read_value(counter_value)
  );

  // partitions
  zrtr_link u_link0 (
    .clk_core(clk_core_gated),
    .clk_link(clk_link),
    .clk_bin(clk_bin),
    .rst_n(dp_rst_n),
    .up_data(up_data[127:0]),
    .up_marker(up_marker[7:0]),
    .cand_packet(cand_packet[0]),
    .cand_valid(cand_valid[0]),
    .cand_pop(cand_pop[0]),
    .time_bin(time_bin),
    .window_min(window_min_next),
    .window_max(window_max_next),
    .link_enable(link_enable_next[3:0]),
    .stat_event(stat_event[15:0]),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4]),
    .scan_enable(scan_enable),
    .test_mode(test_mode)
  );

  zrtr_link u_link1 (
    .clk_core(clk_core_gated),
    .clk_link(clk_link),
    .clk_bin(clk_bin),
    .rst_n(dp_rst_n),
    .up_data(up_data[255:128]),
    .up_marker(up_marker[15:8]),
    .cand_packet(cand_packet[1]),
    .cand_valid(cand_valid[1]),
    .cand_pop(cand_pop[1]),
    .time_bin(time_bin),
    .window_min(window_min_next),
    .window_max(window_max_next),
    .link_enable(link_enable_next[7:4]),
    .stat_event(stat_event[31:16]),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]),
    .scan_enable(scan_enable),
    .test_mode(test_mode)
  );

  zrtr_link u_link2 (
    .clk_core(clk_core_gated),
    .clk_link(clk_link),
    .clk_bin(clk_bin),
    .rst_n(dp_rst_n),
    .up_data(up_data[383:256]),
    .up_marker(up_marker[23:16]),
    .cand_packet(cand_packet[2]),
    .cand_valid(cand_valid[2]),
    .cand_pop(cand_pop[2]),
    .time_bin(time_bin),
    .window_min(window_min_next),
    .window_max(window_max_next),
    .link_enable(link_enable_next[11:8]),
    .stat_event(stat_event[47:32]),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12]),
    .scan_enable(scan_enable),
    .test_mode(test_mode)
  );

  zrtr_link u_link3 (
    .clk_core(clk_core_gated),
    .clk_link(clk_link),
    .clk_bin(clk_bin),
    .rst_n(dp_rst_n),
    .up_data(up_data[511:384]),
    .up_marker(up_marker[31:24]),
    .cand_packet(cand_packet[3]),
    .cand_valid(cand_valid[3]),
    .cand_pop(cand_pop[3]),
    .time_bin(time_bin),
    .window_min(window_min_next),
    .window_max(window_max_next),
    .link_enable(link_enable_next[15:12]),
    .stat_event(stat_event[63:48]),
    .scan_in(scan_in[19:16]),
    .scan_out(scan_out[19:16]),
    .scan_enable(scan_enable),
    .test_mode(test_mode)
  );

  // top chains, tied low until insertion
  assign scan_out[3:0] = '0;

  // frames
  zrtr_frame_sequencer u_frame_sequencer (
    .clk_core(clk_core_gated),
    .clk_link(clk_link),
    .rst_n(cfg_rst_n),
    .slot_enable(slot_enable),
    .slot_upper(slot_upper),
    .header_next(header_next),
    .trailer_next(trailer_next),
    .frame_number(frame_number),
    .frame_start(frame_start)
  );

  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    logic [PARTITIONS-1:0][31:0] stream_packet;
    logic [PARTITIONS-1:0]       stream_valid;
    logic [PARTITIONS-1:0]       stream_pop;
    logic [31:0]                 packet;
    logic                        packet_valid;

    for (genvar k = 0; k < PARTITIONS; k++) begin : g_partition
      assign stream_packet[k] = cand_packet[k][32*s +: 32];
      assign stream_valid[k] = cand_valid[k][s];
      assign cand_pop[k][s] = stream_pop[k];
    end

    zrtr_global_merge #(
      .STREAM(s)
    ) u_merge (
      .clk(clk_core_gated),
      .rst_n(dp_rst_n),
      .time_bin(time_bin),
      .bin_edge_next(bin_edge_next),
      .slot_enable(slot_enable),
      .cand_packet(stream_packet),
      .cand_valid(stream_valid),
      .cand_pop(stream_pop),
      .packet(packet),
      .packet_valid(packet_valid)
    );

    zrtr_formatter #(
      .STREAM(s)
    ) u_formatter (
      .clk_core(clk_core_gated),
      .clk_link(clk_link),
      .dp_rst_n(dp_rst_n),
      .cfg_rst_n(cfg_rst_n),
      .slot_enable(slot_enable),
      .slot_upper(slot_upper),
      .packet(packet),
      .packet_valid(packet_valid),
      .header_next(header_next),
      .trailer_next(trailer_next),
      .frame_number(frame_number),
      .reply_slot(slot_reply[s]),
      .frame_word(frame_data[64*s +: 64])
    );
  end

endmodule
