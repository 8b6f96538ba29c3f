`timescale 1ns / 1ps

module zrtr_tb;

  localparam int LINKS = 16;
  localparam int STREAMS = 4;
  localparam int SLOTS = 28;
  localparam int MAX_LINES = 65536;
  localparam int MAX_UPLINK = 16384;
  localparam int MAX_RECORDS = 32768;
  localparam int MAX_REPLIES = 1024;
  localparam int MAX_CONSTRAINTS = 512;
  localparam int MAX_COUNTS = 512;
  localparam int MAX_REPORTS = 25;

  localparam int MUST_LEAVE = 0;
  localparam int MAY_LEAVE = 1;
  localparam int ACCEPTED_OR_FULL = 2;
  localparam int NEVER_LEAVES = 3;

  // ports
  logic clk_core = 1'b0;
  logic clk_scan = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_link_n = 1'b0;
  logic rst_bin_n = 1'b0;
  logic [7:0] down_data = '0;
  logic [511:0] up_data = '0;
  logic [31:0] up_marker = {16{2'b01}};
  logic [255:0] frame_data;
  logic frame_start;
  logic [1:0] core_phase;
  logic core_bin_zero;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;
  logic scan_enable = 1'b0;
  logic test_mode = 1'b0;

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
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_enable(scan_enable),
    .test_mode(test_mode)
  );

  // clocks
  real period_ns = 7.1429;
  bit clocks_on = 1'b0;
  bit core_running = 1'b1;
  logic root_clock;

  always #20 clk_scan = ~clk_scan;

  initial begin
    wait (clocks_on);
    forever begin
      #(period_ns / 2.0);
      if (core_running) clk_core = ~clk_core;
    end
  end

  // the bench follows the clock that the root mux selects
  assign root_clock = test_mode ? clk_scan : clk_core;

  // Switch only while both clocks are low, so that the root sees no extra edge. clk_core stays low in test mode.
  task automatic set_test_mode(bit on);
    if (on) begin
      core_running = 1'b0;
      if (clk_scan) @(negedge clk_scan);
      test_mode = 1'b1;
    end else begin
      test_mode = 1'b0;
      core_running = 1'b1;
    end
  endtask

  // case files
  string test_name;
  string folder;
  int seed;
  logic [31:0] meta[16];
  logic [31:0] control[MAX_LINES];
  logic [543:0] uplink[MAX_UPLINK];
  logic [35:0] record_mem[MAX_RECORDS];
  logic [127:0] reply_mem[MAX_REPLIES];
  logic [55:0] constraint_mem[MAX_CONSTRAINTS];
  logic [51:0] count_mem[MAX_COUNTS];
  logic [63:0] self_test[19];
  int line_count, uplink_count, record_count, reply_count, constraint_count, count_count;
  int measure_start, measure_end;
  int age_range;
  int test_lines = 0;
  bit rate_figure, latency_figure;

  // errors
  int errors = 0;
  int current_line = 0;
  int next_uplink = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= MAX_REPORTS) $display("BENCH FAIL line %0d: %s", current_line, text);
  endfunction

  // crc
  function automatic logic [15:0] crc16(logic [15:0] crc, logic [63:0] value, int bits);
    for (int i = bits - 1; i >= 0; i--) begin
      logic feedback;
      feedback = crc[15] ^ value[i];
      crc = {crc[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
    end
    return crc;
  endfunction

  function automatic logic [7:0] crc8(logic [31:0] value);
    logic [7:0] crc = '0;
    for (int i = 31; i >= 0; i--) begin
      logic feedback;
      feedback = crc[7] ^ value[i];
      crc = {crc[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
    end
    return crc;
  endfunction

  // packet records
  logic [31:0] record_data[MAX_RECORDS];
  int record_class[MAX_RECORDS];
  int record_link[MAX_RECORDS];
  int record_line[MAX_RECORDS];
  int record_epoch[MAX_RECORDS];
  int record_leave[MAX_RECORDS];
  int record_bin[MAX_RECORDS];
  int index_of[logic [31:0]];
  int last_left[LINKS][STREAMS];
  int next_record = 0;
  int datapath_epoch = 0;
  int latency_max = 0;

  // Bins are counted without wrapping across the whole run, so that an age of
  // 1024 bins or more shows, which the 10-bit bin counter would hide.
  logic [9:0] current_bin = '0;
  int bins_elapsed = 0;
  int age_max = 0;

  // replies
  int next_reply = 0;
  int cleared[256];
  int sum_value[MAX_REPLIES];
  bit sum_pending[MAX_REPLIES];

  // frames
  bit frame_active = 1'b0;
  int header_line;
  logic [255:0] words[16];
  int word_line[16];
  int word_epoch[16];
  int word_bins[16];
  logic [11:0] frame_number = '0;
  logic [255:0] last_frame_data;
  logic last_frame_start;
  int measured_frames = 0;
  int frames_checked = 0;
  int packets_left = 0;
  int replies_checked = 0;
  int sums_checked = 0;
  int full_drops_seen = 0;
  int order_pairs_checked = 0;
  int measured_packets[STREAMS];
  int next_count = 0;
  int counts_matched = 0;

  function automatic void reset_configuration_view();
    frame_number = '0;
    frame_active = 1'b0;
    for (int a = 0; a < 256; a++) cleared[a] = 0;
  endfunction

  function automatic bit read_clears(logic [7:0] address);
    return address == 8'h05 || (address >= 8'h40 && address <= 8'h7F);
  endfunction

  function automatic void check_header(int line);
    int slot_reply[STREAMS];
    for (int s = 0; s < STREAMS; s++) slot_reply[s] = -1;
    while (next_reply < reply_count && int'(reply_mem[next_reply][115:100]) < line) begin
      fail($sformatf("reply %0d expected in the header at line %0d never came", next_reply,
                     reply_mem[next_reply][115:100]));
      next_reply++;
    end
    while (next_reply < reply_count && int'(reply_mem[next_reply][115:100]) == line) begin
      slot_reply[reply_mem[next_reply][99:96]] = next_reply;
      next_reply++;
    end
    for (int s = 0; s < STREAMS; s++) begin
      logic [63:0] word;
      word = frame_data[64*s+:64];
      if (word[63:48] != 16'h5AC3) fail($sformatf("stream %0d header sync %h", s, word[63:48]));
      if (word[47:46] != 2'(s)) fail($sformatf("stream %0d header names stream %0d", s, word[47:46]));
      if (word[45:44] != 2'b00) fail($sformatf("stream %0d header bits 45:44 are %b", s, word[45:44]));
      if (word[43:32] != frame_number)
        fail($sformatf("stream %0d frame number %0d, expected %0d", s, word[43:32], frame_number));
      if (s >= 2) begin
        if (word[31:0] != '0) fail($sformatf("stream %0d reply slot %h, but streams 2 and 3 carry no reply", s,
                                             word[31:0]));
        if (slot_reply[s] >= 0) fail($sformatf("case expects reply %0d in stream %0d", slot_reply[s], s));
      end else if (slot_reply[s] < 0) begin
        if (word[31:0] != '0) fail($sformatf("stream %0d reply slot %h where no reply is due", s, word[31:0]));
      end else begin
        int r;
        logic [127:0] expected;
        r = slot_reply[s];
        expected = reply_mem[r];
        replies_checked++;
        if (word[31:16] != expected[95:80]) begin
          fail($sformatf("stream %0d reply %h, expected command and address %h", s, word[31:0], expected[95:80]));
        end else begin
          if (word[15:0] < expected[79:64] || word[15:0] > expected[63:48])
            fail($sformatf("reply %h: value %0d outside %0d..%0d", word[31:0], word[15:0], expected[79:64],
                           expected[63:48]));
          if (expected[47:44] != 0) begin
            sum_value[r] = cleared[word[23:16]] + int'(word[15:0]);
            sum_pending[r] = 1'b1;
          end
          if (word[31:24] == 8'h57 && read_clears(word[23:16]))
            cleared[word[23:16]] += int'(word[15:0]);
        end
      end
    end
    frame_number = frame_number + 1'b1;
  endfunction

  function automatic void take_packet(logic [31:0] data, int stream, int w);
    int i;
    int age;
    if (!index_of.exists(data)) begin
      fail($sformatf("stream %0d carries %h, which was never offered", stream, data));
      return;
    end
    i = index_of[data];
    if (record_line[i] < 0) begin
      fail($sformatf("packet %h leaves before it was offered", data));
      return;
    end
    if (int'(data[25:24]) != stream) fail($sformatf("packet %h leaves on stream %0d", data, stream));
    if (record_leave[i] >= 0) begin
      fail($sformatf("packet %h leaves a second time", data));
      return;
    end
    if (record_class[i] == NEVER_LEAVES) fail($sformatf("packet %h from link %0d was not to be accepted", data,
                                                        record_link[i]));
    if (record_epoch[i] != word_epoch[w])
      fail($sformatf("packet %h from link %0d offered before a datapath reset leaves after it", data,
                     record_link[i]));
    if (last_left[record_link[i]][stream] > i)
      fail($sformatf("packet %h from link %0d leaves out of order on stream %0d", data, record_link[i], stream));
    else last_left[record_link[i]][stream] = i;
    record_leave[i] = word_line[w];
    packets_left++;
    age = word_bins[w] - record_bin[i];
    if (age > age_max) age_max = age;
    if (age >= age_range)
      fail($sformatf("packet %h from link %0d leaves %0d bins after its bin", data, record_link[i], age));
    if (word_line[w] - record_line[i] > latency_max) latency_max = word_line[w] - record_line[i];
  endfunction

  // Frames that the case expects a packet count of, on every stream whose expected count is not 8'hFF. A frame
  // that was expected before this header and never completed is a miss.
  function automatic void check_counts(int packets[STREAMS]);
    bit match;
    string text;
    while (next_count < count_count && int'(count_mem[next_count][51:32]) < header_line) begin
      fail($sformatf("no frame with a header at line %0d, whose packets are counted", count_mem[next_count][51:32]));
      next_count++;
    end
    if (next_count >= count_count || int'(count_mem[next_count][51:32]) != header_line) return;
    match = 1'b1;
    text = "";
    for (int s = 0; s < STREAMS; s++) begin
      logic [7:0] expected;
      expected = count_mem[next_count][8*(3-s)+:8];
      if (expected == 8'hFF) begin
        text = {text, $sformatf(" %0d/-", packets[s])};
      end else begin
        text = {text, $sformatf(" %0d/%0d", packets[s], expected)};
        if (packets[s] != int'(expected)) begin
          match = 1'b0;
          fail($sformatf("stream %0d frame with its header at line %0d carries %0d packets, expected %0d", s,
                         header_line, packets[s], expected));
        end
      end
    end
    $display("frame at line %0d, packets/expected on streams 0 to 3:%s", header_line, text);
    if (match) counts_matched++;
    next_count++;
  endfunction

  function automatic void check_frame();
    bit measured;
    int stream_packets[STREAMS];
    measured = control[header_line][24] && control[word_line[15]][24];
    if (measured) measured_frames++;
    frames_checked++;
    for (int s = 0; s < STREAMS; s++) begin
      logic [63:0] trailer;
      logic [15:0] crc;
      logic [27:0] mask;
      int packets;
      trailer = words[15][64*s+:64];
      mask = trailer[63:36];
      crc = 16'hFFFF;
      for (int w = 0; w < 15; w++) crc = crc16(crc, words[w][64*s+:64], 64);
      crc = crc16(crc, {16'h0000, trailer[63:16]}, 48);
      if (crc != trailer[15:0]) fail($sformatf("stream %0d frame CRC %h, expected %h", s, trailer[15:0], crc));
      if (trailer[35:16] != '0) fail($sformatf("stream %0d trailer bits 35:16 are %h", s, trailer[35:16]));
      packets = 0;
      for (int k = 0; k < SLOTS; k++) begin
        logic [31:0] slot;
        int w;
        w = k / 2 + 1;
        slot = (k % 2 == 1) ? words[w][64*s+32+:32] : words[w][64*s+:32];
        if (mask[k]) begin
          packets++;
          take_packet(slot, s, w);
        end else if (slot != '0) begin
          fail($sformatf("stream %0d slot %0d holds %h with its mask bit clear", s, k, slot));
        end
      end
      if (measured) begin
        measured_packets[s] += packets;
        if (packets != SLOTS) fail($sformatf("stream %0d frame with %0d packets while saturated", s, packets));
      end
      stream_packets[s] = packets;
    end
    check_counts(stream_packets);
  endfunction

  function automatic void check_frames(logic [31:0] line_control, int line);
    bit link_edge;
    link_edge = line_control[11] == 1'b0;
    if (!link_edge && (frame_data != last_frame_data || frame_start != last_frame_start))
      fail("frame outputs change away from a link edge");
    if (frame_start != line_control[14])
      fail($sformatf("frame_start is %0d, expected %0d", frame_start, line_control[14]));
    if (frame_start && link_edge) begin
      if (frame_active) fail("header before the previous trailer");
      frame_active = 1'b1;
      header_line = line;
      words[0] = frame_data;
      word_line[0] = line;
      word_epoch[0] = datapath_epoch;
      word_bins[0] = bins_elapsed;
      check_header(line);
    end else if (frame_active && link_edge) begin
      int w;
      w = (line - header_line) / 2;
      words[w] = frame_data;
      word_line[w] = line;
      word_epoch[w] = datapath_epoch;
      word_bins[w] = bins_elapsed;
      if (line_control[16]) begin
        for (int s = 0; s < STREAMS; s++)
          if (frame_data[64*s+:64] != '0 && w < 15)
            fail($sformatf("stream %0d word %0d carries packets during a datapath reset", s, w));
      end
      if (w == 15) begin
        check_frame();
        frame_active = 1'b0;
      end
    end
  endfunction

  // one line of the case, at the falling edge after its core edge
  function automatic void play_line(int line);
    logic [31:0] c;
    c = control[line];
    current_line = line;
    if (c[21]) datapath_epoch++;
    if (c[17] && c[19] && c[12:11] == 2'd0) begin
      current_bin = c[13] ? 10'd0 : current_bin + 10'd1;
      bins_elapsed++;
    end
    if (!c[17]) begin
      frame_active = 1'b0;
      reset_configuration_view();
    end else begin
      if (core_phase != c[12:11]) fail($sformatf("core_phase is %0d, expected %0d", core_phase, c[12:11]));
      if (c[19] && core_bin_zero != c[13])
        fail($sformatf("core_bin_zero is %0d, expected %0d", core_bin_zero, c[13]));
      if (c[20]) begin
        frame_active = 1'b0;
      end else if (c[15]) begin
        if (frame_data != '0 || frame_start) fail("frame outputs not zero during a configuration reset");
        reset_configuration_view();
      end else begin
        check_frames(c, line);
      end
    end
    last_frame_data = frame_data;
    last_frame_start = frame_start;

    if (c[17] && c[23] && c[22]) begin
      {up_marker, up_data} = uplink[next_uplink];
      next_uplink++;
      for (int link = 0; link < LINKS; link++) begin
        if (up_marker[2*link+:2] != 2'b01) begin
          if (next_record >= record_count) begin
            fail("more words than records");
          end else begin
            record_link[next_record] = link;
            record_line[next_record] = line;
            record_epoch[next_record] = datapath_epoch;
            record_bin[next_record] = bins_elapsed - int'(8'(current_bin[7:0] - record_data[next_record][31:24]));
            next_record++;
          end
        end
      end
    end else if (!c[17] || c[23]) begin
      up_marker = {16{2'b01}};
      up_data = '0;
    end
    down_data = c[10:3];
    rst_core_n = c[0];
    rst_link_n = c[1];
    rst_bin_n = c[2];
  endfunction

  // phase held in reset and bin 0 at the configuration release edge, in every case
  int edge_index = 0;
  logic [2:0] pins_at_edge[4];
  int bin_high_edge = -1;
  int bin_low_edges = 0;
  bit frames_off = 1'b0;
  int release_edge = -1;

  always @(posedge root_clock) begin
    edge_index <= edge_index + 1;
    pins_at_edge[(edge_index + 1) % 4] <= {rst_bin_n, rst_link_n, rst_core_n};
  end

  always @(negedge root_clock) begin
    logic [2:0] pins, previous;
    pins = pins_at_edge[edge_index % 4];
    previous = pins_at_edge[(edge_index + 3) % 4];
    // from power-up, with the pins low from the start, the synchronizers' last stage
    // holds its unknown start value until the second edge, so the phase is held from
    // the third
    if (edge_index >= 3) begin
      if (pins == 3'b000 && previous == 3'b000 && core_phase != 2'd0)
        fail($sformatf("core_phase is %0d with every reset pin low", core_phase));
      if (!pins[2]) begin
        bin_low_edges++;
        bin_high_edge = -1;
        release_edge = -1;
      end else begin
        if (!previous[2]) bin_high_edge = edge_index;
        bin_low_edges = 0;
      end
      if (bin_low_edges >= 6) frames_off = 1'b1;

      // test mode holds the internal resets inactive, so frames run whatever the pins do
      if (test_mode) begin
        frames_off = 1'b0;
        if (pins[2] && release_edge < 0) release_edge = edge_index;
      end
      if (bin_high_edge >= 0 && edge_index >= bin_high_edge + 3 && release_edge < 0 && core_phase == 2'd0) begin
        release_edge = edge_index;
        if (!core_bin_zero) fail("core_bin_zero low after the release edge of rst_bin_n");
      end
      if (frames_off) begin
        if (frame_data != '0 || frame_start) fail("frame outputs not zero during a configuration reset");
        if (release_edge >= 0 && edge_index >= release_edge + 1) frames_off = 1'b0;
      end
    end
  end

  // in test mode every output moves on a rising edge of clk_scan
  always @(core_phase, core_bin_zero, frame_start, frame_data) begin
    if (test_mode && clk_scan !== 1'b1) fail("outputs change while clk_scan is low in test mode");
  end

  // end of run
  function automatic void final_checks();
    int left_full[LINKS];
    int missing_from[LINKS];
    int missing;
    missing = 0;
    for (int n = 0; n < LINKS; n++) begin
      left_full[n] = 0;
      missing_from[n] = 0;
    end
    if (next_record != record_count) fail($sformatf("%0d of %0d records offered", next_record, record_count));
    for (int i = 0; i < next_record; i++) begin
      if (record_class[i] == MUST_LEAVE && record_leave[i] < 0) begin
        missing++;
        missing_from[record_link[i]]++;
        if (missing <= 5)
          fail($sformatf("packet %h from link %0d offered at line %0d never left", record_data[i], record_link[i],
                         record_line[i]));
      end
      if (record_class[i] == ACCEPTED_OR_FULL && record_leave[i] >= 0) left_full[record_link[i]]++;
    end
    if (missing > 0) begin
      for (int n = 0; n < LINKS; n++)
        if (missing_from[n] > 0) $display("link %0d: %0d accepted packets never left", n, missing_from[n]);
      fail($sformatf("%0d accepted packets never left", missing));
    end
    if (next_reply != reply_count) fail($sformatf("%0d of %0d replies seen", next_reply, reply_count));
    while (next_count < count_count) begin
      fail($sformatf("no frame with a header at line %0d, whose packets are counted", count_mem[next_count][51:32]));
      next_count++;
    end

    // cleared values and the final count against the events
    for (int r = 0; r < next_reply; r++) begin
      logic [127:0] expected;
      int low, high, link;
      expected = reply_mem[r];
      if (expected[47:44] == 0) continue;
      if (!sum_pending[r]) begin
        fail($sformatf("no value for the counter read at reply %0d", r));
        continue;
      end
      low = int'(expected[39:20]);
      high = int'(expected[19:0]);
      link = (int'(expected[87:80]) - 'h40) / 4;
      if (expected[43:40] == 1) begin
        low += left_full[link];
        high += left_full[link];
      end else if (expected[43:40] == 2) begin
        low -= left_full[link];
        high -= left_full[link];
      end
      sums_checked++;
      if (sum_value[r] < low || sum_value[r] > high)
        fail($sformatf("register %h: cleared values and count add up to %0d, events %0d..%0d", expected[87:80],
                       sum_value[r], low, high));
    end

    // a full drop needs 64 earlier packets of its queue still waiting
    for (int n = 0; n < LINKS; n++) begin
      for (int s = 0; s < STREAMS; s++) begin
        int leaves[$];
        int first;
        first = 0;
        for (int i = 0; i < next_record; i++) begin
          if (record_link[i] != n || record_class[i] != ACCEPTED_OR_FULL || int'(record_data[i][25:24]) != s)
            continue;
          if (record_leave[i] >= 0) begin
            leaves.push_back(record_leave[i]);
          end else begin
            full_drops_seen++;
            while (first < leaves.size() && leaves[first] <= record_line[i]) first++;
            if (leaves.size() - first < 64)
              fail($sformatf("packet %h from link %0d dropped with %0d waiting", record_data[i], n,
                             leaves.size() - first));
          end
        end
      end
    end

    // within a link and stream, a lost packet is never followed by one that leaves
    for (int n = 0; n < LINKS; n++) begin
      for (int s = 0; s < STREAMS; s++) begin
        int gap_epoch;
        gap_epoch = -1;
        for (int i = 0; i < next_record; i++) begin
          if (record_link[i] != n || int'(record_data[i][25:24]) != s) continue;
          if (record_class[i] != MUST_LEAVE && record_class[i] != MAY_LEAVE) continue;
          if (record_leave[i] < 0) gap_epoch = record_epoch[i];
          else if (gap_epoch == record_epoch[i])
            fail($sformatf("packet %h from link %0d leaves after an earlier one was lost", record_data[i], n));
        end
      end
    end

    // fresh packets behind an older backlog
    for (int c = 0; c < constraint_count; c++) begin
      int fresh, limit;
      logic [15:0] mask;
      fresh = int'(constraint_mem[c][55:36]);
      mask = constraint_mem[c][35:20];
      limit = int'(constraint_mem[c][19:0]);
      if (record_leave[fresh] < 0) continue;
      for (int i = 0; i < limit; i++) begin
        if (!mask[record_link[i]] || record_data[i][25:24] != record_data[fresh][25:24]) continue;
        if (record_leave[i] >= 0) order_pairs_checked++;
        if (record_leave[i] > record_leave[fresh]) begin
          fail($sformatf("packet %h from link %0d leaves at line %0d ahead of older %h from link %0d at line %0d",
                         record_data[fresh], record_link[fresh], record_leave[fresh], record_data[i], record_link[i],
                         record_leave[i]));
          break;
        end
      end
    end
  endfunction

  // main sequence
  initial begin
    int file;
    int waited;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($value$plusargs("period_ns=%f", period_ns));
    folder = $sformatf("tests/cases/%s_%0d", test_name, seed);
    file = $fopen({folder, "/meta.hex"}, "r");
    if (file == 0) begin
      $display("BENCH FAIL no case in %s", folder);
      $finish;
    end
    $fclose(file);
    for (int i = 0; i < 16; i++) meta[i] = '0;
    $readmemh({folder, "/meta.hex"}, meta);
    line_count = int'(meta[0]);
    uplink_count = int'(meta[1]);
    record_count = int'(meta[2]);
    reply_count = int'(meta[3]);
    constraint_count = int'(meta[4]);
    rate_figure = meta[5][0];
    latency_figure = meta[5][1];
    measure_start = int'(meta[6]);
    measure_end = int'(meta[7]);
    age_range = int'(meta[9]);
    count_count = int'(meta[10]);
    if (line_count > MAX_LINES || uplink_count > MAX_UPLINK || record_count > MAX_RECORDS ||
        reply_count > MAX_REPLIES || constraint_count > MAX_CONSTRAINTS || count_count > MAX_COUNTS ||
        int'(meta[8]) != seed || age_range <= 0) begin
      $display("BENCH FAIL case %s does not fit the bench", folder);
      $finish;
    end
    $readmemh({folder, "/control.hex"}, control, 0, line_count - 1);
    if (uplink_count > 0) $readmemh({folder, "/uplink.hex"}, uplink, 0, uplink_count - 1);
    if (record_count > 0) $readmemh({folder, "/records.hex"}, record_mem, 0, record_count - 1);
    if (reply_count > 0) $readmemh({folder, "/replies.hex"}, reply_mem, 0, reply_count - 1);
    if (constraint_count > 0) $readmemh({folder, "/constraints.hex"}, constraint_mem, 0, constraint_count - 1);
    if (count_count > 0) $readmemh({folder, "/counts.hex"}, count_mem, 0, count_count - 1);
    $readmemh("tests/cases/selftest.hex", self_test);

    // the bench's own CRCs against the model's
    begin
      logic [15:0] crc;
      crc = 16'hFFFF;
      for (int w = 0; w < 15; w++) crc = crc16(crc, self_test[w], 64);
      crc = crc16(crc, {16'h0000, self_test[15][63:16]}, 48);
      if (crc != self_test[16][15:0] || crc8(self_test[17][31:0]) != self_test[18][7:0]) begin
        $display("BENCH FAIL bench CRC functions disagree with the model");
        $finish;
      end
    end

    for (int i = 0; i < record_count; i++) begin
      record_data[i] = record_mem[i][31:0];
      record_class[i] = int'(record_mem[i][35:32]);
      record_line[i] = -1;
      record_leave[i] = -1;
      record_epoch[i] = -1;
      record_bin[i] = 0;
      if (index_of.exists(record_data[i])) begin
        $display("BENCH FAIL record %0d repeats %h", i, record_data[i]);
        $finish;
      end
      index_of[record_data[i]] = i;
    end
    for (int n = 0; n < LINKS; n++)
      for (int s = 0; s < STREAMS; s++) last_left[n][s] = -1;
    for (int s = 0; s < STREAMS; s++) measured_packets[s] = 0;
    for (int r = 0; r < MAX_REPLIES; r++) sum_pending[r] = 1'b0;
    reset_configuration_view();

    $display("case %s: %0d lines, %0d records, %0d replies, clk_core period %f ns", folder, line_count,
             record_count, reply_count, period_ns);
    clocks_on = 1'b1;

    // watchdog, with a scan period for every line in test mode
    for (int line = 0; line < line_count; line++) test_lines += int'(control[line][25]);
    fork
      begin
        #((line_count + 4000) * period_ns + test_lines * 40.0);
        $display("BENCH FAIL watchdog at line %0d", current_line);
        $finish;
      end
    join_none

    for (int line = 0; line < line_count; line++) begin
      @(negedge root_clock);
      // the synchronizers' three stages put the release edge at the first bin edge three or more edges after the
      // pins are first sampled high; in test mode the body starts at the last edge that holds the phase, two edges
      // after the pins are first sampled high
      if (control[line][18]) begin
        waited = 0;
        while (!(bin_high_edge >= 0 && edge_index >= bin_high_edge + (test_mode ? 2 : 3) && core_phase == 2'd0)) begin
          waited++;
          if (waited > 40) begin
            fail("no release edge after rst_bin_n rises");
            break;
          end
          @(negedge root_clock);
        end
      end
      play_line(line);
      if (control[line][25] != test_mode) set_test_mode(control[line][25]);
    end
    @(negedge root_clock);
    final_checks();

    if (rate_figure) begin
      int rate_min;
      rate_min = 1000;
      for (int s = 0; s < STREAMS; s++) begin
        int rate;
        rate = measured_frames == 0 ? 0 : measured_packets[s] * 1000 / (measured_frames * 32);
        $display("stream %0d: %0d packets in %0d frames", s, measured_packets[s], measured_frames);
        if (rate < rate_min) rate_min = rate;
      end
      if (measured_frames == 0) fail("no frame inside the saturated window");
      $display("FIGURE stream_rate_min %0d", rate_min);
    end
    if (latency_figure) begin
      $display("FIGURE uncontended_latency_max %0d", latency_max);
      if (latency_max > 24) fail($sformatf("uncontended latency %0d core cycles", latency_max));
    end
    $display("%0d lines, %0d frames, %0d words offered, %0d packets out, %0d full drops, %0d replies, %0d sums, %0d backlog pairs",
             line_count, frames_checked, next_record, packets_left, full_drops_seen, replies_checked, sums_checked,
             order_pairs_checked);
    $display("oldest packet out: %0d bins after its bin, against a range of %0d", age_max, age_range);
    if (count_count > 0) $display("%0d of %0d frames with the packet counts expected", counts_matched, count_count);
    $display("%0d errors", errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
