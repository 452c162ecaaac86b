`timescale 1ns/1ps

module remap_tb;

  localparam int COMMAND_DEPTH = 1 << 16;
  localparam int MEMORY_DEPTH = 1 << 20;
  localparam int EXPECTED_DEPTH = 1 << 18;
  localparam int META_DEPTH = 1 << 12;
  localparam int PLANE_LIMIT = (META_DEPTH - 4) / 3;
  localparam int ENTRY_DEPTH = 256;
  localparam int BURST_DEPTH = 8;
  localparam int BURST_LIMIT = 4;
  localparam int BLOCK_CYCLES_LIMIT = 528;
  localparam int WATCHDOG_CYCLES = 100000;
  localparam int COMMAND_ERROR_CYCLES = 64;
  localparam longint RUN_CYCLES_LIMIT = 3000000;
  localparam int FIFO_SLACK_BEATS = 18;
  localparam int LIST_GUARD_BYTES = 256;
  localparam real VIDEO_PERIOD_NS = 13.47;
  localparam real RESET_NS = 81.0;
  localparam int CMD_READY_RELEASE_EDGES = 5;
  localparam int RREADY_RELEASE_EDGES = 3;
  localparam int FIFO_WORDS = 16;
  localparam int FILL_HOLD_CYCLES = 600;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STALLS = 2;

  localparam int SCENARIO_PLAIN = 0;
  localparam int SCENARIO_CORE_RESET = 1;
  localparam int SCENARIO_VIDEO_RESET = 2;
  localparam int SCENARIO_BOTH_RESETS = 3;
  localparam int SCENARIO_FIFO_FILL = 4;

  // clocks

  real core_period_ns;
  reg core_clk;
  reg video_clk;

  initial begin
    core_period_ns = 12.0;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    core_clk = 1'b0;
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    video_clk = 1'b0;
    #2.9;
    forever #(VIDEO_PERIOD_NS / 2.0) video_clk = ~video_clk;
  end

  // design under test

  reg core_rst_n;
  reg video_rst_n;

  wire        m_axi_arvalid;
  wire        m_axi_arready;
  wire [31:0] m_axi_araddr;
  wire [7:0]  m_axi_arlen;
  wire        m_axi_rvalid;
  wire        m_axi_rready;
  wire [63:0] m_axi_rdata;
  wire [1:0]  m_axi_rresp;
  wire        m_axi_rlast;
  wire        cmd_valid;
  wire        cmd_ready;
  wire [31:0] cmd_data;
  wire        cmd_done;
  wire        cmd_error;
  wire        out_valid;
  wire        out_ready;
  wire [63:0] out_data;
  wire        out_last;
  wire        out_first;
  wire [8:0]  scan_out;

  reg        arready_drive;
  reg        rvalid_drive;
  reg [63:0] rdata_drive;
  reg [1:0]  rresp_drive;
  reg        rlast_drive;
  reg        cmd_valid_drive;
  reg [31:0] cmd_data_drive;
  reg        out_ready_drive;

  // inputs change 1 ns after the edge that computes them, so that no gated or buffered
  // clock in the design (RTL or netlist) takes them at that same edge
  assign #1 m_axi_arready = arready_drive;
  assign #1 m_axi_rvalid = rvalid_drive;
  assign #1 m_axi_rdata = rdata_drive;
  assign #1 m_axi_rresp = rresp_drive;
  assign #1 m_axi_rlast = rlast_drive;
  assign #1 cmd_valid = cmd_valid_drive;
  assign #1 cmd_data = cmd_data_drive;
  assign #1 out_ready = out_ready_drive;

  remap dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .video_clk     (video_clk),
    .video_rst_n   (video_rst_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (9'd0),
    .scan_out      (scan_out),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_data      (cmd_data),
    .cmd_done      (cmd_done),
    .cmd_error     (cmd_error),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .out_last      (out_last),
    .out_first     (out_first)
  );

  // case data

  reg [31:0] command_words [0:COMMAND_DEPTH-1];
  reg [63:0] memory [0:MEMORY_DEPTH-1];
  reg [67:0] expected [0:EXPECTED_DEPTH-1];
  reg [31:0] meta [0:META_DEPTH-1];
  reg [31:0] error_word;

  // run settings

  string test_name;
  string case_names [0:1];
  int case_total;
  int unsigned seed;
  int scenario;
  int ready_mode;
  int ready_percent;
  int latency_min;
  int latency_max;
  int axi_gap_percent;
  int arready_percent;
  int cmd_gap_percent;
  bit hold_between_planes;
  bit measure_blocks;
  bit print_figure;

  // shared state: each variable has one writer

  bit judging = 1'b0;
  bit failed = 1'b0;
  bit sink_hold = 1'b0;
  bit sink_burst = 1'b0;
  bit draining = 1'b0;
  int reset_serial = 0;
  longint core_cycle = 0;

  int entry_count = 0;
  int entry_plane [0:ENTRY_DEPTH-1];
  int entry_first_word [0:ENTRY_DEPTH-1];
  int entry_words [0:ENTRY_DEPTH-1];
  int entry_base [0:ENTRY_DEPTH-1];
  int entry_beats [0:ENTRY_DEPTH-1];
  bit [3:0] entry_flags [0:ENTRY_DEPTH-1];
  bit entry_cut [0:ENTRY_DEPTH-1];
  bit entry_expect_error [0:ENTRY_DEPTH-1];

  // lists of the loaded case, as their descriptors give them
  int list_total = 0;
  longint list_start [0:ENTRY_DEPTH-1];
  longint list_end [0:ENTRY_DEPTH-1];

  function automatic int unsigned xorshift(input int unsigned value);
    int unsigned x;
    x = value;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (at %0.3f ns)", reason, $realtime);
      $error("%s", reason);
      $finish;
    end
  endtask

  function automatic bit entry_may_cut(input int e);
    return entry_cut[e] || entry_flags[e][0];
  endfunction

  function automatic logic [65:0] expected_beat(input int e, input int index);
    return expected[entry_base[e] + index][65:0];
  endfunction

  // composer sink state (written by the video process only)

  bit candidate [0:ENTRY_DEPTH-1];
  bit finished [0:ENTRY_DEPTH-1];
  bit finished_none;
  bit run_active;
  int run_length;
  int run_lowest;
  int run_blocks;
  longint run_block_cycle;
  int sink_beats_total;
  int block_cycles_max;
  int block_intervals;
  bit held_allowed;
  bit held_completed;
  int quiet_cycles;
  bit hold_pending;
  bit [65:0] hold_beat;
  bit burst_open;
  int burst_beats;

  function automatic int sink_progress(input int e);
    if (run_active && candidate[e])
      return run_length;
    if (finished[e])
      return entry_beats[e];
    if (run_active && run_lowest > e)
      return entry_beats[e];
    return 0;
  endfunction

  // command source and AXI slave state (written by the core process only)

  int send_entry;
  int send_word;
  int started_count;
  int last_started_entry;
  int running_entry;
  int running_cycles;
  int descriptor_serial;
  int burst_count;
  int burst_head;
  int burst_beat;
  reg [31:0] burst_address [0:BURST_DEPTH-1];
  reg [7:0]  burst_length [0:BURST_DEPTH-1];
  longint    burst_ready_cycle [0:BURST_DEPTH-1];

  // cycle counter

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  // ports of a unit in reset

  always @(posedge core_clk) begin
    if (judging && !core_rst_n) begin
      if (cmd_ready)
        fail("cmd_ready is 1 while core_rst_n is asserted");
      if (m_axi_arvalid)
        fail("m_axi_arvalid is 1 while core_rst_n is asserted");
      if (m_axi_rready)
        fail("m_axi_rready is 1 while core_rst_n is asserted");
    end
  end

  always @(posedge video_clk) begin
    if (judging && !video_rst_n && out_valid)
      fail("out_valid is 1 while video_rst_n is asserted");
  end

  // no transfer before the synchronized release; edge 1 is the first edge after the pin rises
  int core_release_edges = 0;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_release_edges = 0;
    end else if (core_release_edges <= CMD_READY_RELEASE_EDGES) begin
      core_release_edges = core_release_edges + 1;
      if (judging && core_release_edges <= CMD_READY_RELEASE_EDGES && cmd_ready)
        fail($sformatf("cmd_ready is 1 before edge %0d after the core release", CMD_READY_RELEASE_EDGES));
      if (judging && core_release_edges <= RREADY_RELEASE_EDGES && m_axi_rready)
        fail($sformatf("m_axi_rready is 1 before edge %0d after the core release", RREADY_RELEASE_EDGES));
    end
  end

  // command source, AXI slave and status checks

  bit core_in_reset;
  int packet_type;
  int packet_remaining;
  bit done_check_pending;
  bit status_known;
  bit status_done;
  bit status_error;
  int status_settle;
  int video_low_core_edges;
  bit ar_waiting;
  reg [31:0] ar_waiting_address;
  reg [7:0] ar_waiting_length;
  int unsigned core_random;
  int idle_cycles;
  int seen_sink_beats;
  bit command_errors_pending;
  bit command_error_seen;
  bit command_done_allowed;
  int command_error_wait;

  function automatic bit at_descriptor();
    return send_entry < entry_count && send_word == entry_words[send_entry] - 5;
  endfunction

  // a descriptor after command errors waits until cmd_error has risen
  function automatic bit source_may_offer();
    if (send_entry >= entry_count)
      return 1'b0;
    if (hold_between_planes && running_entry >= 0 && !entry_flags[running_entry][2])
      return 1'b0;
    if (entry_flags[send_entry][3] && at_descriptor() && !command_error_seen)
      return 1'b0;
    return 1'b1;
  endfunction

  task automatic offer_word(input bit use_gap);
    cmd_valid_drive = 1'b0;
    if (source_may_offer()) begin
      core_random = xorshift(core_random);
      if (!use_gap || core_random % 100 >= cmd_gap_percent) begin
        cmd_valid_drive = 1'b1;
        cmd_data_drive = command_words[entry_first_word[send_entry] + send_word];
      end
    end
  endtask

  task automatic take_word(input [31:0] word);
    if (word != command_words[entry_first_word[send_entry] + send_word])
      fail($sformatf("command word changed before it was taken (entry %0d word %0d)", send_entry, send_word));
    // the rise of cmd_error can't be seen after a plane that itself ended in an error
    if (send_word == 0 && entry_flags[send_entry][3]) begin
      if (cmd_error && (last_started_entry < 0 || !(entry_may_cut(last_started_entry)
                                                    || entry_expect_error[last_started_entry])))
        fail($sformatf("cmd_error is already 1 before the command errors of plane %0d", entry_plane[send_entry]));
      command_errors_pending = 1'b1;
      command_error_seen = cmd_error;
      command_done_allowed = cmd_done;
      command_error_wait = 0;
    end
    if (packet_remaining == 0) begin
      packet_type = int'(word[31:28]);
      case (packet_type)
        1: packet_remaining = 4;
        2: packet_remaining = 32;
        3: packet_remaining = 4;
        default: packet_remaining = 0;
      endcase
    end else begin
      packet_remaining = packet_remaining - 1;
    end
    send_word = send_word + 1;

    // only the entry's last packet starts its plane; a descriptor before it is a command error
    if (packet_type == 1 && packet_remaining == 0 && send_word == entry_words[send_entry]) begin
      command_errors_pending = 1'b0;
      running_entry = send_entry;
      running_cycles = 0;
      started_count = send_entry + 1;
      last_started_entry = send_entry;
      if (core_rst_n && video_rst_n)
        descriptor_serial = reset_serial;
      status_known = 1'b0;
      status_settle = 0;
      done_check_pending = 1'b0;
    end

    if (send_word == entry_words[send_entry]) begin
      send_entry = send_entry + 1;
      send_word = 0;
      packet_remaining = 0;
    end
  endtask

  task automatic plane_end(input int e);
    bit error_expected;
    bit clean_expected;
    error_expected = entry_flags[e][0] || entry_expect_error[e];
    clean_expected = !entry_flags[e][0] && !entry_cut[e];
    if (running_cycles <= 1)
      fail($sformatf("cmd_ready is 1 in the cycle after the descriptor of entry %0d", e));
    if (error_expected && !cmd_error)
      fail($sformatf("plane %0d (entry %0d) ended without cmd_error", entry_plane[e], e));
    if (clean_expected) begin
      if (cmd_error)
        fail($sformatf("cmd_error at the end of clean plane %0d (entry %0d)", entry_plane[e], e));
      if (sink_progress(e) + FIFO_SLACK_BEATS < entry_beats[e])
        fail($sformatf("cmd_ready rose with only %0d of %0d beats of plane %0d delivered",
                       sink_progress(e), entry_beats[e], entry_plane[e]));
      done_check_pending = !cmd_done;
    end
  endtask

  task automatic plane_running(input int e);
    bit clean_expected;
    clean_expected = !entry_flags[e][0] && !entry_cut[e];
    if (running_cycles == 3 && !entry_cut[e] && (cmd_done || cmd_error))
      fail($sformatf("cmd_done or cmd_error still 1 after the descriptor of entry %0d", e));
    if (clean_expected && running_cycles > 3) begin
      if (cmd_error)
        fail($sformatf("cmd_error during clean plane %0d (entry %0d)", entry_plane[e], e));
      if (cmd_done && sink_progress(e) + FIFO_SLACK_BEATS < entry_beats[e])
        fail($sformatf("cmd_done rose with only %0d of %0d beats of plane %0d delivered",
                       sink_progress(e), entry_beats[e], entry_plane[e]));
    end
  endtask

  task automatic accept_burst(input [31:0] address, input [7:0] length);
    int slot;
    int latency;
    if (burst_count >= BURST_LIMIT)
      fail($sformatf("burst at %h accepted with %0d bursts outstanding", address, burst_count));
    if (length > 8'd15)
      fail($sformatf("arlen %0d above 15 at %h", length, address));
    if (address[2:0] != 3'd0)
      fail($sformatf("araddr %h not 8-byte aligned", address));
    if ({20'd0, address[11:0]} + (32'(length) + 1) * 8 > 4096)
      fail($sformatf("burst at %h of %0d beats crosses 4 KB", address, length + 1));
    if (64'(address) + (64'(length) + 1) * 8 > 64'(MEMORY_DEPTH) * 8)
      fail($sformatf("burst at %h reads outside the memory image", address));

    // no legitimate burst touches the unused band after a list
    for (int l = 0; l < list_total; l++) begin
      if (longint'(address) >= list_start[l] && longint'(address) < list_end[l]
          && longint'(address) + (longint'(length) + 1) * 8 > list_end[l])
        fail($sformatf("burst at %h of %0d beats reads past the end of the list at %h", address, length + 1,
                       list_start[l]));
      if (longint'(address) >= list_end[l] && longint'(address) < list_end[l] + LIST_GUARD_BYTES)
        fail($sformatf("burst at %h starts after the end of the list at %h", address, list_start[l]));
    end
    core_random = xorshift(core_random);
    latency = latency_min + int'(core_random % (latency_max - latency_min + 1));
    slot = (burst_head + burst_count) % BURST_DEPTH;
    burst_address[slot] = address;
    burst_length[slot] = length;
    burst_ready_cycle[slot] = core_cycle + longint'(latency);
    burst_count = burst_count + 1;
  endtask

  task automatic next_read_beat();
    reg [31:0] word;
    rvalid_drive = 1'b0;
    if (burst_count > 0 && core_cycle >= burst_ready_cycle[burst_head]) begin
      core_random = xorshift(core_random);
      if (core_random % 100 >= axi_gap_percent) begin
        word = (burst_address[burst_head] >> 3) + burst_beat;
        rvalid_drive = 1'b1;
        rdata_drive = memory[word[19:0]];
        rresp_drive = (word == error_word) ? 2'b10 : 2'b00;
        rlast_drive = (burst_beat == int'(burst_length[burst_head]));
      end
    end
  endtask

  always @(posedge core_clk or negedge core_rst_n or posedge core_rst_n) begin
    bit word_taken;
    if (!core_rst_n) begin
      if (!judging) begin
        send_entry = 0;
        started_count = 0;
        last_started_entry = -1;
        descriptor_serial = 0;
        core_random = seed * 32'd2654435761 + 32'd1;
        seen_sink_beats = 0;
      end
      core_in_reset = 1'b1;
      cmd_valid_drive = 1'b0;
      cmd_data_drive = 32'd0;
      send_word = 0;
      packet_type = 0;
      packet_remaining = 0;
      running_entry = -1;
      running_cycles = 0;
      done_check_pending = 1'b0;
      status_known = 1'b1;
      status_done = 1'b0;
      status_error = 1'b0;
      status_settle = 0;
      video_low_core_edges = 0;
      burst_count = 0;
      burst_head = 0;
      burst_beat = 0;
      arready_drive = 1'b0;
      rvalid_drive = 1'b0;
      rdata_drive = 64'd0;
      rresp_drive = 2'b00;
      rlast_drive = 1'b0;
      ar_waiting = 1'b0;
      idle_cycles = 0;
      command_errors_pending = 1'b0;
      command_error_seen = 1'b0;
      command_error_wait = 0;
    end else if (core_in_reset) begin
      // first cycle after release: offer a command word and an AR handshake at once
      core_in_reset = 1'b0;
      arready_drive = 1'b1;
      offer_word(1'b0);
    end else begin

      // watchdog
      idle_cycles = idle_cycles + 1;
      if (sink_beats_total != seen_sink_beats) begin
        seen_sink_beats = sink_beats_total;
        idle_cycles = 0;
      end
      if (idle_cycles > WATCHDOG_CYCLES)
        fail($sformatf("watchdog: no command word, AXI beat or output beat for %0d core clocks", WATCHDOG_CYCLES));

      // video reset as the core side sees it
      if (!video_rst_n) begin
        video_low_core_edges = video_low_core_edges + 1;
        status_known = 1'b0;
        if (video_low_core_edges > 4 && cmd_ready)
          fail("cmd_ready is 1 while video_rst_n is asserted");
      end else if (video_low_core_edges > 0) begin
        video_low_core_edges = 0;
        if (running_entry < 0)
          status_settle = 8;
      end

      // AR channel
      if (ar_waiting && (!m_axi_arvalid || m_axi_araddr != ar_waiting_address || m_axi_arlen != ar_waiting_length))
        fail("AR request changed or withdrawn before m_axi_arready");
      if (m_axi_arvalid && m_axi_arready) begin
        accept_burst(m_axi_araddr, m_axi_arlen);
        idle_cycles = 0;
      end
      ar_waiting = m_axi_arvalid && !m_axi_arready;
      ar_waiting_address = m_axi_araddr;
      ar_waiting_length = m_axi_arlen;

      // R channel
      if (m_axi_rvalid && m_axi_rready) begin
        idle_cycles = 0;
        if (burst_beat == int'(burst_length[burst_head])) begin
          burst_head = (burst_head + 1) % BURST_DEPTH;
          burst_count = burst_count - 1;
          burst_beat = 0;
        end else begin
          burst_beat = burst_beat + 1;
        end
      end
      if (!(m_axi_rvalid && !m_axi_rready))
        next_read_beat();
      core_random = xorshift(core_random);
      arready_drive = burst_count < BURST_DEPTH && core_random % 100 < arready_percent;

      // command errors before a descriptor: cmd_error rises, cmd_done may only fall, and no plane starts
      if (command_errors_pending) begin
        if (cmd_error)
          command_error_seen = 1'b1;
        if (m_axi_arvalid)
          fail($sformatf("m_axi_arvalid is 1 between the command errors and the descriptor of plane %0d",
                         entry_plane[send_entry]));
        if (cmd_done && !command_done_allowed)
          fail($sformatf("cmd_done rose after the command errors of plane %0d", entry_plane[send_entry]));
        command_done_allowed = command_done_allowed && cmd_done;
        if (at_descriptor() && !command_error_seen) begin
          command_error_wait = command_error_wait + 1;
          if (command_error_wait > COMMAND_ERROR_CYCLES)
            fail($sformatf("cmd_error did not rise within %0d core clocks of the command errors of plane %0d",
                           COMMAND_ERROR_CYCLES, entry_plane[send_entry]));
        end
      end

      // status levels
      if (done_check_pending) begin
        done_check_pending = 1'b0;
        if (!cmd_done)
          fail("cmd_done did not rise at the end of a clean plane");
      end
      if (running_entry >= 0) begin
        running_cycles = running_cycles + 1;
        if (cmd_ready) begin
          plane_end(running_entry);
          running_entry = -1;
          status_settle = 2;
        end else begin
          plane_running(running_entry);
        end
      end
      if (status_settle > 0) begin
        status_settle = status_settle - 1;
        if (status_settle == 0 && running_entry < 0 && video_rst_n) begin
          status_known = 1'b1;
          status_done = cmd_done;
          status_error = cmd_error;
        end
      end else if (status_known && running_entry < 0 && !command_errors_pending
                   && (cmd_done != status_done || cmd_error != status_error)) begin
        fail("cmd_done or cmd_error changed while no plane ran");
      end

      // command link
      word_taken = cmd_valid && cmd_ready;
      if (word_taken) begin
        idle_cycles = 0;
        take_word(cmd_data);
      end
      if (!cmd_valid || word_taken)
        offer_word(1'b1);
    end
  end

  // composer sink

  bit video_in_reset;
  int core_low_video_edges;
  int stall_left;
  int run_left;
  int unsigned video_random;

  task automatic end_run();
    bit any;
    any = 1'b0;
    for (int e = 0; e < entry_count; e++) begin
      finished[e] = candidate[e] && (entry_may_cut(e) || run_length == entry_beats[e]);
      candidate[e] = 1'b0;
      any = any | finished[e];
    end
    finished_none = 1'b0;
    run_active = 1'b0;
    if (!any)
      fail($sformatf("plane %0d ended after %0d of %0d beats", entry_plane[run_lowest], run_length,
                     entry_beats[run_lowest]));
  endtask

  task automatic start_run(input [65:0] beat);
    bit reachable;
    bit any;
    reachable = finished_none;
    any = 1'b0;
    run_lowest = -1;
    for (int e = 0; e < entry_count; e++) begin
      candidate[e] = reachable && e < started_count && entry_beats[e] > 0 && expected_beat(e, 0) == beat;
      if (candidate[e] && !any)
        run_lowest = e;
      any = any | candidate[e];
      reachable = finished[e] || (reachable && entry_may_cut(e));
      finished[e] = 1'b0;
    end
    finished_none = 1'b0;
    run_active = 1'b1;
    run_length = 1;
    run_blocks = 0;
    if (!any)
      fail($sformatf("first beat %h matches no plane that may start here", beat));
  endtask

  task automatic continue_run(input [65:0] beat);
    bit any;
    int lowest;
    any = 1'b0;
    lowest = -1;
    for (int e = run_lowest; e >= 0 && e < entry_count; e++) begin
      if (candidate[e]) begin
        candidate[e] = run_length < entry_beats[e] && expected_beat(e, run_length) == beat;
        if (candidate[e] && !any)
          lowest = e;
        any = any | candidate[e];
      end
    end
    if (!any) begin
      if (run_length < entry_beats[run_lowest])
        fail($sformatf("plane %0d beat %0d: got %h, expected %h", entry_plane[run_lowest], run_length, beat,
                       expected_beat(run_lowest, run_length)));
      else
        fail($sformatf("plane %0d: beat %h after its last beat", entry_plane[run_lowest], beat));
    end
    run_lowest = lowest;
    run_length = run_length + 1;
  endtask

  task automatic sink_beat(input [65:0] beat);
    longint interval;
    if (beat[65]) begin
      if (run_active)
        end_run();
      start_run(beat);
    end else if (!run_active) begin
      fail($sformatf("beat %h without out_first where a plane must start", beat));
    end else begin
      continue_run(beat);
    end
    if (beat[64] && measure_blocks && entry_flags[run_lowest][1] && !entry_cut[run_lowest]) begin
      run_blocks = run_blocks + 1;
      if (run_blocks >= 4) begin
        interval = core_cycle - run_block_cycle;
        block_intervals = block_intervals + 1;
        if (interval > longint'(block_cycles_max))
          block_cycles_max = int'(interval);
      end
      run_block_cycle = core_cycle;
    end
  endtask

  function automatic bit sink_accepts();
    bit reachable;
    reachable = finished_none;
    for (int e = 0; e < entry_count; e++) begin
      if (run_active)
        reachable = candidate[e] && (entry_may_cut(e) || run_length == entry_beats[e]) || (reachable && entry_may_cut(e));
      else
        reachable = finished[e] || (reachable && entry_may_cut(e));
    end
    return reachable;
  endfunction

  function automatic bit next_ready();
    if (draining || sink_burst)
      return 1'b1;
    if (sink_hold)
      return 1'b0;
    video_random = xorshift(video_random);
    case (ready_mode)
      READY_RANDOM: return video_random % 100 < ready_percent;
      READY_STALLS: begin
        if (stall_left > 0) begin
          stall_left = stall_left - 1;
          return 1'b0;
        end
        if (run_left > 0) begin
          run_left = run_left - 1;
          return video_random % 100 < 85;
        end
        stall_left = 100 + int'(video_random % 500);
        video_random = xorshift(video_random);
        run_left = 20 + int'(video_random % 280);
        return 1'b0;
      end
      default: return 1'b1;
    endcase
  endfunction

  always @(posedge video_clk or negedge video_rst_n or posedge video_rst_n) begin
    bit [65:0] beat;
    bit stale;
    if (!video_rst_n) begin
      if (!judging) begin
        for (int e = 0; e < ENTRY_DEPTH; e++) begin
          candidate[e] = 1'b0;
          finished[e] = 1'b0;
        end
        finished_none = 1'b1;
        run_active = 1'b0;
        run_length = 0;
        run_lowest = -1;
        run_blocks = 0;
        run_block_cycle = 0;
        sink_beats_total = 0;
        block_cycles_max = 0;
        block_intervals = 0;
        held_completed = 1'b0;
        video_random = seed * 32'd2246822519 + 32'd7;
      end
      video_in_reset = 1'b1;
      out_ready_drive = 1'b0;
      hold_pending = 1'b0;
      held_allowed = 1'b0;
      core_low_video_edges = 0;
      stall_left = 0;
      run_left = 0;
      quiet_cycles = 0;
      if (run_active)
        end_run();
    end else if (video_in_reset) begin
      // first cycle after release: the composer is ready at once
      video_in_reset = 1'b0;
      out_ready_drive = !sink_hold;
    end else begin
      if (!core_rst_n)
        core_low_video_edges = core_low_video_edges + 1;
      else
        core_low_video_edges = 0;
      if (core_low_video_edges == 5)
        held_allowed = out_valid;

      beat = {out_first, out_last, out_data};
      if (hold_pending && (!out_valid || beat != hold_beat))
        fail("out_valid, out_data, out_last or out_first changed while out_ready was 0");
      if (out_valid && out_ready) begin
        sink_beats_total = sink_beats_total + 1;
        stale = descriptor_serial != reset_serial && !(!core_rst_n && core_low_video_edges < 5);
        if (stale) begin
          if (held_allowed) begin
            held_allowed = 1'b0;
            held_completed = 1'b1;
          end else begin
            fail($sformatf("beat %h delivered after a reset and before any new plane started", beat));
          end
        end
        sink_beat(beat);
      end
      hold_pending = out_valid && !out_ready;
      hold_beat = beat;

      // beats taken at consecutive edges once the sink is ready again
      if (!sink_burst) begin
        burst_open = 1'b1;
        burst_beats = 0;
      end else if (out_ready) begin
        if (out_valid && burst_open)
          burst_beats = burst_beats + 1;
        else
          burst_open = 1'b0;
      end
      quiet_cycles = out_valid ? 0 : quiet_cycles + 1;
      out_ready_drive = next_ready();
    end
  end

  // schedule

  task automatic append_entry(input int plane, input int first_word, input int words, input int base,
                              input int beats, input bit [3:0] flags);
    if (entry_count >= ENTRY_DEPTH)
      fail("too many planes in one run");
    entry_plane[entry_count] = plane;
    entry_first_word[entry_count] = first_word;
    entry_words[entry_count] = words;
    entry_base[entry_count] = base;
    entry_beats[entry_count] = beats;
    entry_flags[entry_count] = flags;
    entry_cut[entry_count] = 1'b0;
    entry_expect_error[entry_count] = 1'b0;
    entry_count = entry_count + 1;
  endtask

  task automatic check_file(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      fail($sformatf("case file %s is missing", path));
    else
      $fclose(fd);
  endtask

  task automatic load_case(input string name);
    string folder;
    int word_total;
    int plane_total;
    int base;
    int first_word;
    int words;
    int beats;
    folder = {"tests/cases/", name, "/"};
    check_file({folder, "meta.hex"});
    check_file({folder, "commands.hex"});
    check_file({folder, "memory.hex"});
    check_file({folder, "expected.hex"});
    $readmemh({folder, "meta.hex"}, meta);
    $readmemh({folder, "commands.hex"}, command_words);
    $readmemh({folder, "memory.hex"}, memory);
    $readmemh({folder, "expected.hex"}, expected);

    word_total = int'(meta[0]);
    plane_total = int'(meta[1]);
    error_word = meta[2];
    if (word_total < 5 || word_total > COMMAND_DEPTH || plane_total < 1 || plane_total > PLANE_LIMIT)
      fail($sformatf("case %s: %0d command words and %0d planes", name, word_total, plane_total));

    base = 0;
    list_total = 0;
    for (int p = 0; p < plane_total; p++) begin
      first_word = int'(meta[4 + 3 * p]);
      words = (p + 1 < plane_total ? int'(meta[7 + 3 * p]) : word_total) - first_word;
      beats = int'(meta[5 + 3 * p]);
      if (words < 5 || first_word + words > word_total || command_words[first_word + words - 5][31:28] != 4'd1)
        fail($sformatf("case %s: plane %0d does not end with a frame descriptor", name, p));
      if (base + beats > EXPECTED_DEPTH)
        fail($sformatf("case %s: more than %0d expected beats", name, EXPECTED_DEPTH));
      // an error plane may stop inside a block
      if (beats > 0 && (!expected[base][65] || (!meta[6 + 3 * p][0] && !expected[base + beats - 1][64])))
        fail($sformatf("case %s: plane %0d does not start with out_first and end with out_last", name, p));
      append_entry(p, first_word, words, base, beats, meta[6 + 3 * p][3:0]);
      list_start[list_total] = longint'(command_words[first_word + words - 2]);
      list_end[list_total] = list_start[list_total] + 8 * longint'(command_words[first_word + words - 1][23:0]);
      list_total = list_total + 1;
      base = base + beats;
    end
    $display("case %s: %0d planes, %0d beats, %0d command words", name, plane_total, base, word_total);
  endtask

  task automatic apply_reset(input bit core_side, input bit video_side, input bit resend = 1'b1);
    reset_serial = reset_serial + 1;
    for (int e = 0; e < started_count; e++)
      entry_cut[e] = 1'b1;
    if (video_side && !core_side && running_entry >= 0
        && sink_progress(running_entry) + 2 * FIFO_SLACK_BEATS < entry_beats[running_entry])
      entry_expect_error[running_entry] = 1'b1;
    if (resend && last_started_entry >= 0)
      append_entry(entry_plane[last_started_entry], entry_first_word[last_started_entry],
                   entry_words[last_started_entry], entry_base[last_started_entry],
                   entry_beats[last_started_entry], entry_flags[last_started_entry]);
    if (core_side)
      core_rst_n = 1'b0;
    if (video_side)
      video_rst_n = 1'b0;
    #(RESET_NS);
    core_rst_n = 1'b1;
    video_rst_n = 1'b1;
  endtask

  task automatic core_wait();
    @(posedge core_clk);
    if (core_cycle > RUN_CYCLES_LIMIT)
      fail($sformatf("run exceeds %0d core clocks", RUN_CYCLES_LIMIT));
  endtask

  int unsigned control_random;

  function automatic int control_pick(input int low, input int high);
    control_random = xorshift(control_random);
    return low + int'(control_random % (high - low + 1));
  endfunction

  // wait until the running plane has delivered a given share of its beats
  task automatic wait_progress(input int low_percent, input int high_percent, input int margin);
    int threshold;
    while (running_entry < 0)
      core_wait();
    if (entry_beats[running_entry] < 2 * margin)
      fail($sformatf("plane %0d has too few beats for a reset in mid-plane", entry_plane[running_entry]));
    threshold = control_pick(entry_beats[running_entry] * low_percent / 100, entry_beats[running_entry] * high_percent / 100);
    if (threshold + margin > entry_beats[running_entry])
      threshold = entry_beats[running_entry] - margin;
    while (running_entry < 0 || sink_progress(running_entry) < threshold)
      core_wait();
  endtask

  // reset while AXI bursts are outstanding and the FIFO holds beats behind an offered one
  task automatic core_reset_scenario();
    bit ready;
    wait_progress(20, 50, 2 * FIFO_SLACK_BEATS);
    ready = 1'b0;
    for (int attempt = 0; attempt < 1000 && !ready; attempt++) begin
      while (burst_count == 0)
        core_wait();
      sink_hold = 1'b1;
      repeat (control_pick(60, 140)) core_wait();
      ready = hold_pending && out_valid && burst_count > 0;
      if (!ready) begin
        sink_hold = 1'b0;
        repeat (control_pick(1, 20)) core_wait();
      end
    end
    $display("core reset with %0d AXI bursts outstanding and a beat %0s", burst_count,
             hold_pending ? "held" : "not held");
    @(posedge core_clk);
    #3.4;
    apply_reset(1'b1, 1'b0);
    repeat (20) @(posedge video_clk);
    sink_hold = 1'b0;
  endtask

  task automatic video_reset_scenario();
    wait_progress(30, 60, 3 * FIFO_SLACK_BEATS);
    sink_hold = 1'b1;
    repeat (control_pick(60, 200)) core_wait();
    while (!(hold_pending && out_valid))
      core_wait();
    @(posedge video_clk);
    #(0.5 + 0.1 * control_pick(0, 120));
    apply_reset(1'b0, 1'b1);
    sink_hold = 1'b0;

    // again with no plane running, while the source offers the next plane
    while (running_entry >= 0 || started_count < entry_count || status_settle > 0)
      core_wait();
    repeat (control_pick(1, 30)) core_wait();
    #(0.5 + 0.1 * control_pick(0, 110));
    apply_reset(1'b0, 1'b1);
  endtask

  // the sink stalls for a random time first, so the FIFO holds 0 to 16 beats
  task automatic both_resets_scenario();
    for (int k = 0; k < 8; k++) begin
      wait_progress(1, 50, 2 * FIFO_SLACK_BEATS);
      sink_hold = 1'b1;
      repeat (control_pick(0, 160)) core_wait();
      @(posedge video_clk);
      #(0.3 + k * VIDEO_PERIOD_NS / 8.0);
      apply_reset(1'b1, 1'b1);
      sink_hold = 1'b0;
    end
  endtask

  // after a long stall in the last plane the FIFO's words and the offered beat leave at consecutive edges
  task automatic fifo_fill_scenario();
    if (entry_beats[entry_count - 1] < 2 * FIFO_SLACK_BEATS + 2 * FIFO_WORDS)
      fail($sformatf("plane %0d has too few beats to fill the FIFO", entry_plane[entry_count - 1]));
    while (running_entry != entry_count - 1 || sink_progress(running_entry) < 2 * FIFO_SLACK_BEATS)
      core_wait();
    sink_hold = 1'b1;
    repeat (FILL_HOLD_CYCLES) core_wait();
    if (!(hold_pending && out_valid))
      fail($sformatf("no beat offered after a stall of %0d core clocks", FILL_HOLD_CYCLES));
    sink_burst = 1'b1;
    sink_hold = 1'b0;
    repeat (2 * FIFO_WORDS + 8) @(posedge video_clk);
    if (burst_beats < FIFO_WORDS + 1)
      fail($sformatf("%0d beats at consecutive video edges after the FIFO filled, expected %0d",
                     burst_beats, FIFO_WORDS + 1));
    $display("%0d beats at consecutive video edges after the FIFO filled", burst_beats);
    sink_burst = 1'b0;
  endtask

  task automatic wait_complete();
    while (send_entry < entry_count || running_entry >= 0 || status_settle > 0 || !status_known)
      core_wait();
    draining = 1'b1;
    while (quiet_cycles < 200 || hold_pending)
      core_wait();
    draining = 1'b0;
    if (!sink_accepts())
      fail("the output does not hold every plane that the run sent");
    if (!cmd_ready)
      fail("cmd_ready is 0 after the last plane");
  endtask

  task automatic configure();
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    control_random = seed * 32'd3266489917 + 32'd3;

    case_names[0] = test_name;
    case_names[1] = "";
    case_total = 1;
    scenario = SCENARIO_PLAIN;
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    latency_min = 8;
    latency_max = 60;
    axi_gap_percent = 10;
    arready_percent = 70;
    cmd_gap_percent = 10;
    hold_between_planes = 1'b0;
    measure_blocks = 1'b0;
    print_figure = 1'b0;

    if (test_name == "workload") begin
      ready_mode = READY_ALWAYS;
      latency_min = 30;
      latency_max = 30;
      axi_gap_percent = 0;
      arready_percent = 100;
      cmd_gap_percent = 0;
      measure_blocks = 1'b1;
      print_figure = 1'b1;
    end else if (test_name == "edges") begin
      hold_between_planes = 1'b1;
    end else if (test_name == "chroma") begin
      latency_min = 20;
      latency_max = 40;
      hold_between_planes = 1'b1;
    end else if (test_name == "residency") begin
      ready_mode = READY_ALWAYS;
      latency_min = 30;
      latency_max = 30;
      axi_gap_percent = 0;
      arready_percent = 100;
    end else if (test_name == "backpressure") begin
      case_names[0] = "workload";
      ready_mode = READY_STALLS;
      latency_min = 5;
      latency_max = 120;
      axi_gap_percent = 25;
      arready_percent = 50;
    end else if (test_name == "malformed") begin
      cmd_gap_percent = 0;
      scenario = SCENARIO_FIFO_FILL;
    end else if (test_name == "axi_error") begin
      cmd_gap_percent = 0;
    end else if (test_name == "config") begin
      case_names[1] = "commands";
      case_total = 2;
      cmd_gap_percent = 0;
    end else if (test_name == "slots") begin
      case_names[0] = "slots32";
      case_names[1] = "slots33";
      case_total = 2;
      ready_mode = READY_ALWAYS;
      latency_min = 30;
      latency_max = 30;
      axi_gap_percent = 0;
      arready_percent = 100;
    end else if (test_name == "core_reset") begin
      case_names[0] = "workload";
      case_names[1] = "defaults";
      case_total = 2;
      scenario = SCENARIO_CORE_RESET;
    end else if (test_name == "video_reset") begin
      case_names[0] = "edges";
      scenario = SCENARIO_VIDEO_RESET;
      ready_mode = READY_STALLS;
    end else if (test_name == "both_resets") begin
      case_names[0] = "chroma";
      scenario = SCENARIO_BOTH_RESETS;
    end else if (!configure_block_time_run()) begin
      fail($sformatf("unknown test %s", test_name));
    end

    if ($value$plusargs("case=%s", case_names[0]))
      case_total = 1;
  endtask

  // run

  initial begin
    core_rst_n = 1'b0;
    video_rst_n = 1'b0;
    configure();
    load_case(case_names[0]);

    // power-up reset: both resets for more than 81 ns with both clocks running
    #101.3;
    judging = 1'b1;
    core_rst_n = 1'b1;
    video_rst_n = 1'b1;

    case (scenario)
      SCENARIO_CORE_RESET: core_reset_scenario();
      SCENARIO_VIDEO_RESET: video_reset_scenario();
      SCENARIO_BOTH_RESETS: both_resets_scenario();
      SCENARIO_FIFO_FILL: fifo_fill_scenario();
      default: ;
    endcase
    wait_complete();

    for (int c = 1; c < case_total; c++) begin
      // the defaults case sends no configuration, so a core reset must first restore the settings
      if (case_names[c] == "defaults") begin
        #3.4;
        apply_reset(1'b1, 1'b0, 1'b0);
        repeat (20) core_wait();
      end
      load_case(case_names[c]);
      wait_complete();
    end

    if (scenario == SCENARIO_CORE_RESET && !held_completed)
      fail("the beat offered at the core reset was not completed");
    if (print_figure) begin
      if (block_intervals == 0)
        fail("no block of a workload plane was measured");
      $display("FIGURE block_cycles %0d", block_cycles_max);
    end
    if (block_cycles_max > BLOCK_CYCLES_LIMIT)
      fail($sformatf("block_cycles %0d above %0d", block_cycles_max, BLOCK_CYCLES_LIMIT));
    $display("%0d beats checked in %0d core clocks", sink_beats_total, core_cycle);
    $display("BENCH PASS");
    $finish;
  end

  // block time runs outside sign-off

  // mean block time of each measured plane, from block plane_first_block on: a block's time ends
  // at its out_last beat and starts at the previous block's
  longint plane_block_cycle;
  longint plane_block_total;
  int plane_block_count;
  int plane_block_worst;
  int plane_first_block = 3;

  // These runs are set up here, after the run, because the B0 ECO patch must find every line
  // above at its own place. The run two_new_tiles takes its AXI first-beat latency from
  // +latency=<n> (30 when it is missing) and measures each plane from block 1.
  function automatic bit configure_block_time_run();
    if (test_name == "four_new_tiles") begin
      latency_min = 16;
    end else if (test_name == "two_new_tiles") begin
      latency_min = 30;
      void'($value$plusargs("latency=%d", latency_min));
      plane_first_block = 1;
    end else begin
      return 1'b0;
    end
    latency_max = latency_min;
    ready_mode = READY_ALWAYS;
    axi_gap_percent = 0;
    arready_percent = 100;
    cmd_gap_percent = 0;
    measure_blocks = 1'b1;
    print_figure = 1'b1;
    return 1'b1;
  endfunction

  always @(run_blocks) begin
    longint interval;
    if (run_blocks == 0) begin
      plane_block_total = 0;
      plane_block_count = 0;
      plane_block_worst = 0;
    end else begin
      if (run_blocks > plane_first_block) begin
        interval = run_block_cycle - plane_block_cycle;
        plane_block_total = plane_block_total + interval;
        plane_block_count = plane_block_count + 1;
        if (interval > longint'(plane_block_worst))
          plane_block_worst = int'(interval);
      end
      plane_block_cycle = run_block_cycle;
      if (run_length == entry_beats[run_lowest] && plane_block_count > 0)
        $display("plane %0d block_cycles: mean %0.1f, worst %0d, over %0d blocks", entry_plane[run_lowest],
                 real'(plane_block_total) / plane_block_count, plane_block_worst, plane_block_count);
    end
  end

endmodule
