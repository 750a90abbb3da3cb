// Self-checking testbench of privet_ulc at its ports, driven by the reference model's cases.
`timescale 1ns/1ps

module privet_ulc_tb;

  // SIZES
  localparam int CPRI_MAX = 1 << 20;       // CPRI lines
  localparam int CFG_MAX = 1 << 14;        // configuration words
  localparam int EXPECTED_MAX = 1 << 18;   // expected egress words
  localparam int PACKET_MAX = 1 << 12;     // expected packets
  localparam int RECEIVED_MAX = 512;       // words of one received packet
  localparam int EVENT_MAX = 7;
  localparam int MESSAGE_MAX = 40;

  localparam real HALF_B_NS = 4.069010 / 2.0;
  localparam real HALF_A_NS = 8.138021 / 2.0;
  localparam real SCAN_HALF_NS = 5.0;
  localparam real LATENCY_MAX_NS = 72000.0;
  localparam int LANE_CYCLES_LIMIT = 50000;
  localparam real RATE_SWITCH_LIMIT_NS = 100.0;

  localparam int CORE_RESET_CYCLES = 64;
  localparam int CPRI_RESET_CYCLES = 16;
  localparam int START_RESET_CYCLES = 96;
  localparam int START_CPRI_RESET_CYCLES = 24;
  localparam int STREAM_SETTLE_CYCLES = 8;
  localparam real DRAIN_NS = 80000.0;
  localparam real QUIET_NS = 1000.0;
  localparam int STOP_LEAD_CYCLES = 16;
  localparam int STOPPED_CYCLES = 2048;
  localparam int TEST_ENTRY_CYCLES = 32;

  // reset events of a case
  localparam int EVENT_CPRI = 1;
  localparam int EVENT_CORE = 2;
  localparam int EVENT_BOTH = 3;

  // PORTS
  logic        pll_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        cpri_clk = 1'b0;
  logic        cpri_rst_n = 1'b0;
  logic        scan_clk = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'h00;
  wire  [7:0]  scan_out;
  logic [31:0] cpri_rx_data = 32'h0;
  logic [3:0]  cpri_rx_k = 4'h0;
  logic        cpri_rx_lock = 1'b0;
  wire  [63:0] up_tdata;
  wire  [7:0]  up_tkeep;
  wire         up_tlast;
  wire         up_tvalid;
  logic        up_tready = 1'b0;
  logic [31:0] cfg_tdata = 32'h0;
  logic        cfg_tvalid = 1'b0;
  wire         cfg_tready;

  privet_ulc dut (
    .pll_clk      (pll_clk),
    .rst_n        (rst_n),
    .cpri_clk     (cpri_clk),
    .cpri_rst_n   (cpri_rst_n),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .cpri_rx_data (cpri_rx_data),
    .cpri_rx_k    (cpri_rx_k),
    .cpri_rx_lock (cpri_rx_lock),
    .up_tdata     (up_tdata),
    .up_tkeep     (up_tkeep),
    .up_tlast     (up_tlast),
    .up_tvalid    (up_tvalid),
    .up_tready    (up_tready),
    .cfg_tdata    (cfg_tdata),
    .cfg_tvalid   (cfg_tvalid),
    .cfg_tready   (cfg_tready)
  );

  // CASE STORE
  logic [31:0] params [16];
  logic [39:0] cpri_mem [CPRI_MAX];
  logic [47:0] cfg_mem [CFG_MAX];
  logic [72:0] expected_mem [EXPECTED_MAX];
  logic [55:0] packet_mem [PACKET_MAX];
  realtime     line_time [CPRI_MAX];

  int cpri_lines = 0;
  int cfg_words = 0;
  int expected_words = 0;
  int packet_count = 0;

  string test_name;
  string case_dir;
  int    seed = 0;
  real   period_ns;

  logic [31:0] ready_pattern;
  bit check_sequence = 0;
  bit reset_run = 0;
  bit switch_run = 0;
  bit scan_run = 0;
  bit sweep_run = 0;
  logic [31:0] report_mask;

  int event_line [EVENT_MAX];
  int event_kind [EVENT_MAX];
  int event_delay [EVENT_MAX];
  int event_count = 0;

  // CHECK TOTALS
  int failures = 0;
  int messages = 0;
  int edges_judged = 0;
  int words_received = 0;
  int packets_matched = 0;
  int packets_optional = 0;
  int reports_received = 0;
  int packets_cut = 0;
  int first_accesses = 0;
  int cfg_accepted = 0;
  int core_resets = 0;
  int cpri_resets = 0;
  int stopped_events = 0;
  int stopped_accepts = 0;

  task automatic fail(input string text);
    failures++;
    if (messages < MESSAGE_MAX) $display("BENCH FAIL %s: %s (at %0.3f ns)", test_name, text, $realtime);
    messages++;
  endtask

  task automatic abort(input string text);
    fail(text);
    $display("BENCH FAIL %s: run stopped after %0d failed checks", test_name, failures);
    $finish;
    // Some simulators go on with the calling process after $finish until it waits.
    #1;
  endtask

  // CASE FILES
  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic read_case;
    string names [5];
    names = '{"params.hex", "cpri.hex", "cfg.hex", "expected.hex", "packets.hex"};
    for (int i = 0; i < 5; i++)
      if (!file_exists({case_dir, "/", names[i]}))
        abort($sformatf("missing case file %s/%s", case_dir, names[i]));

    for (int i = 0; i < 16; i++) params[i] = 32'h0;
    $readmemh({case_dir, "/params.hex"}, params);
    cpri_lines = params[0];
    cfg_words = params[1];
    expected_words = params[2];
    packet_count = params[3];
    if ($isunknown({params[0], params[1], params[2], params[3]})) abort("params.hex is incomplete");
    if (cpri_lines < 1 || cpri_lines > CPRI_MAX) abort($sformatf("%0d CPRI lines do not fit the bench", cpri_lines));
    if (cfg_words > CFG_MAX) abort($sformatf("%0d configuration words do not fit the bench", cfg_words));
    if (expected_words > EXPECTED_MAX) abort($sformatf("%0d expected words do not fit the bench", expected_words));
    if (packet_count > PACKET_MAX) abort($sformatf("%0d expected packets do not fit the bench", packet_count));

    $readmemh({case_dir, "/cpri.hex"}, cpri_mem, 0, cpri_lines - 1);
    if (cfg_words > 0) $readmemh({case_dir, "/cfg.hex"}, cfg_mem, 0, cfg_words - 1);
    if (expected_words > 0) $readmemh({case_dir, "/expected.hex"}, expected_mem, 0, expected_words - 1);
    if (packet_count > 0) $readmemh({case_dir, "/packets.hex"}, packet_mem, 0, packet_count - 1);
    if ($isunknown(cpri_mem[cpri_lines - 1])) abort("cpri.hex is shorter than params.hex says");
    if (cfg_words > 0 && $isunknown(cfg_mem[cfg_words - 1])) abort("cfg.hex is shorter than params.hex says");
    if (expected_words > 0 && $isunknown(expected_mem[expected_words - 1]))
      abort("expected.hex is shorter than params.hex says");
    if (packet_count > 0 && $isunknown(packet_mem[packet_count - 1]))
      abort("packets.hex is shorter than params.hex says");
  endtask

  // RUN SETTINGS
  task automatic set_run;
    case (test_name)
      "workload", "mode_a", "loop", "cpri_faults", "poly_swap", "twiddle": ;
      "rate_switch": switch_run = 1'b1;
      "reset_core", "reset_cpri": reset_run = 1'b1;
      "scan_mode":   scan_run = 1'b1;
      "sweep_b", "sweep_a": sweep_run = 1'b1;
      default:       abort($sformatf("unknown run '%s'", test_name));
    endcase

    ready_pattern = params[6];
    check_sequence = params[7][0];
    report_mask = params[8];

    for (int k = 0; k < EVENT_MAX; k++) begin
      event_line[k] = int'(params[9 + k][23:0]);
      event_delay[k] = int'(params[9 + k][27:24]);
      event_kind[k] = int'(params[9 + k][31:28]);
      if (params[9 + k] == 0) continue;
      if (event_kind[k] < EVENT_CPRI || event_kind[k] > EVENT_BOTH)
        abort($sformatf("reset event %0d has unknown kind %0d", k, event_kind[k]));
      if (k > 0 && event_line[k] < event_line[k - 1]) abort("reset events are not in line order");
      if (event_line[k] >= cpri_lines) abort($sformatf("reset event %0d lies past the stream", k));
      event_count++;
    end
    if (reset_run && event_count == 0) abort("the case defines no reset");
    if (scan_run && event_count > 0) abort("the scan run takes no reset events");
  endtask

  // CLOCKS
  bit pll_stop = 0;

  task automatic run_pll_clock;
    forever #(period_ns / 2.0) pll_clk = ~pll_clk & ~pll_stop;
  endtask

  // In test mode scan_clk takes the place of pll_clk at the fabric ports, as it does at the roots.
  wire port_clk = test_mode ? scan_clk : pll_clk;

  task automatic run_scan_clock;
    forever #(SCAN_HALF_NS) scan_clk = ~scan_clk;
  endtask

  // CPRI STREAM
  int      cpri_index = 0;        // lines the receiver has sampled
  bit      cpri_stop = 0;
  bit      stream_on = 0;
  logic [39:0] idle_line;

  function automatic real half_of(input logic [39:0] line);
    return line[39] ? HALF_B_NS : HALF_A_NS;
  endfunction

  function automatic real line_ns(input logic [39:0] line);
    return scan_run ? 2.0 * SCAN_HALF_NS : 2.0 * half_of(line);
  endfunction

  task automatic run_cpri;
    realtime edge_time;
    logic [39:0] line;
    edge_time = 1.1 + 0.013 * (seed % 97);
    forever begin
      if (cpri_stop) begin
        wait (!cpri_stop);
        edge_time = $realtime;
      end
      if (!stream_on) line = {cpri_mem[0][39], 39'h0};
      else if (cpri_index < cpri_lines) line = cpri_mem[cpri_index];
      else line = idle_line;
      cpri_rx_lock = line[36];
      cpri_rx_k = line[35:32];
      cpri_rx_data = line[31:0];
      edge_time += half_of(line);
      #(edge_time - $realtime) cpri_clk = 1'b1;
      if (stream_on) begin
        if (cpri_index < CPRI_MAX) line_time[cpri_index] = $realtime;
        cpri_index++;
      end
      edge_time += half_of(line);
      #(edge_time - $realtime) cpri_clk = 1'b0;
    end
  endtask

  // Lines change on the falling scan_clk edge, half a period clear of the edge that samples them.
  task automatic run_scan_stream;
    logic [39:0] line;
    forever begin
      @(negedge scan_clk);
      line = cpri_index < cpri_lines ? cpri_mem[cpri_index] : idle_line;
      cpri_rx_lock = line[36];
      cpri_rx_k = line[35:32];
      cpri_rx_data = line[31:0];
      @(posedge scan_clk);
      if (cpri_index < CPRI_MAX) line_time[cpri_index] = $realtime;
      cpri_index++;
    end
  endtask

  // RESET AND OUTPUT MONITOR
  int  low_edges = 0;            // rising edges sampled with rst_n low
  int  high_edges = 0;           // rising edges sampled with rst_n high
  bit  judging = 0;
  bit  last_stalled = 0;
  logic [72:0] last_word;
  int  cfg_index = 0;
  int  pll_cycles = 0;

  logic [72:0] received [RECEIVED_MAX];
  int  received_words = 0;
  bit  received_overflow = 0;

  always @(posedge port_clk) begin
    pll_cycles++;
    if (rst_n === 1'b0) begin
      low_edges++;
      high_edges = 0;
    end else begin
      if (low_edges > 0 && low_edges < CORE_RESET_CYCLES) fail($sformatf("rst_n held for %0d edges only", low_edges));
      low_edges = 0;
      high_edges++;
    end
    if (low_edges == 4) judging = 1'b1;

    if (judging) begin
      edges_judged++;
      if ($isunknown({up_tvalid, cfg_tready})) fail("up_tvalid or cfg_tready is unknown");
      if (!test_mode && scan_out !== 8'h00) fail($sformatf("scan_out is %h in functional mode", scan_out));

      // outputs held low through reset
      if (low_edges >= 4 || (high_edges >= 1 && high_edges <= 3)) begin
        if (up_tvalid !== 1'b0) fail($sformatf("up_tvalid high %0d edges into rst_n or %0d after it", low_edges, high_edges));
        if (cfg_tready !== 1'b0) fail($sformatf("cfg_tready high %0d edges into rst_n or %0d after it", low_edges, high_edges));
      end
      if (low_edges == 4 && received_words > 0) begin
        packets_cut++;
        received_words = 0;
        received_overflow = 1'b0;
      end

      // access in the first cycle after reset
      if (high_edges == 4 && cfg_tvalid) begin
        if (cfg_tready !== 1'b1) fail("cfg_tready low at the first cycle after reset");
        else if (core_resets > 0) first_accesses++;
      end

      // configuration handshake
      if (cfg_tvalid && cfg_tready === 1'b1) begin
        cfg_index++;
        cfg_accepted++;
        if (cpri_stop) stopped_accepts++;
      end

      // egress protocol
      if (last_stalled && low_edges == 0 && high_edges > 4) begin
        if (up_tvalid !== 1'b1) fail("up_tvalid fell before the word moved");
        else if ({up_tlast, up_tkeep, up_tdata} !== last_word) fail("egress word changed before it moved");
      end
      if (up_tvalid === 1'b1 && up_tready) take_word();
      last_stalled = up_tvalid === 1'b1 && !up_tready && low_edges == 0;
      last_word = {up_tlast, up_tkeep, up_tdata};
    end
    drive_inputs();
  end

  // STIMULUS
  // A word gated at or after the line of a core reset waits until rst_n rises, so that it is offered
  // from the first cycle after the reset and moves as soon as cfg_tready returns.
  int cfg_hold_line = 0;

  function automatic bit cfg_offered(input int index);
    int gate_line;
    gate_line = 64 * int'(cfg_mem[index][47:32]);
    return cpri_index >= gate_line && gate_line < cfg_hold_line;
  endfunction

  // Inputs change after the edge that moved the last word, so that every process has seen it.
  task automatic drive_inputs;
    if (judging && cfg_index < cfg_words && cfg_offered(cfg_index)) begin
      cfg_tvalid <= 1'b1;
      cfg_tdata <= cfg_mem[cfg_index][31:0];
    end else begin
      cfg_tvalid <= 1'b0;
    end
    up_tready <= ready_pattern[pll_cycles % 32];
  endtask

  // PACKET ASSEMBLY
  task automatic take_word;
    logic [72:0] word;
    word = {up_tlast, up_tkeep, up_tdata};
    words_received++;
    if ($isunknown(word)) fail("unknown bits on up_tdata, up_tkeep or up_tlast with up_tvalid");
    if (!up_tlast && up_tkeep !== 8'hFF) fail($sformatf("tkeep %h on a word that is not the last", up_tkeep));
    if (up_tlast && !(up_tkeep inside {8'h01, 8'h03, 8'h07, 8'h0F, 8'h1F, 8'h3F, 8'h7F, 8'hFF}))
      fail($sformatf("tkeep %h is not contiguous from byte 0", up_tkeep));
    if (received_words < RECEIVED_MAX) received[received_words] = word;
    else received_overflow = 1'b1;
    received_words++;
    if (up_tlast === 1'b1) begin
      if (received_overflow) fail($sformatf("egress packet of %0d words", received_words));
      else finish_packet();
      received_words = 0;
      received_overflow = 1'b0;
    end
  endtask

  // EXPECTED PACKETS
  int      packet_of_key [longint];
  bit      packet_seen [PACKET_MAX];
  int      report_list [$];
  int      reports_matched = 0;
  int      required_total = 0;
  int      required_arrived = 0;
  realtime latency_max_ns = 0.0;
  int      latency_packets = 0;
  logic [31:0] lane_cycles_max = 32'h0;        // longest over the reports
  logic [31:0] rate_switch_cycles = 32'h0;     // longest over the reports
  bit      have_report = 0;

  function automatic longint key_of(input logic [63:0] word0, input logic [63:0] word1);
    return longint'({word0[39:32], word0[47:40], word1[15:8], word1[23:16], word1[31:24]});
  endfunction

  task automatic index_packets;
    int first;
    longint key;
    for (int p = 0; p < packet_count; p++) begin
      if (packet_mem[p][48]) required_total++;
      first = int'(packet_mem[p][23:0]);
      if (first + 1 >= expected_words) abort($sformatf("packet %0d starts past expected.hex", p));
      if (packet_mem[p][49]) begin
        report_list.push_back(p);
      end else begin
        key = key_of(expected_mem[first][63:0], expected_mem[first + 1][63:0]);
        if (packet_of_key.exists(key)) abort($sformatf("packets %0d and %0d have one key", packet_of_key[key], p));
        packet_of_key[key] = p;
      end
      if (int'(packet_mem[p][47:24]) >= cpri_lines && !packet_mem[p][49])
        abort($sformatf("packet %0d ends its window past the stream", p));
    end
  endtask

  task automatic finish_packet;
    longint key;
    if (received_words < 2) begin
      fail($sformatf("egress packet of %0d words", received_words));
      return;
    end
    if (received[0][47:32] == 16'hFFFF) begin
      check_report();
      return;
    end
    key = key_of(received[0][63:0], received[1][63:0]);
    if (!packet_of_key.exists(key)) begin
      fail($sformatf("unexpected U-plane packet eAxC %h frame %h bytes 10-11 %h", key[39:24], key[23:16], key[15:0]));
      return;
    end
    check_uplane(packet_of_key[key]);
  endtask

  task automatic check_uplane(input int p);
    int first;
    int length;
    int bad;
    int first_bad;
    logic [72:0] mask;
    int line;
    realtime latency;
    first = int'(packet_mem[p][23:0]);
    if (packet_seen[p]) begin
      fail($sformatf("packet %0d arrived twice", p));
      return;
    end
    packet_seen[p] = 1'b1;
    if (packet_mem[p][48]) required_arrived++;

    length = 0;
    while (first + length < expected_words) begin
      length++;
      if (expected_mem[first + length - 1][72]) break;
    end
    if (length != received_words) begin
      fail($sformatf("packet %0d has %0d words, expected %0d", p, received_words, length));
      return;
    end

    mask = {73{1'b1}};
    if (!check_sequence) mask[55:48] = 8'h00;
    bad = 0;
    first_bad = -1;
    for (int i = 0; i < length; i++)
      if (((received[i] ^ expected_mem[first + i]) & mask) != 0) begin
        if (first_bad < 0) first_bad = i;
        bad++;
      end
    if (bad > 0) begin
      fail($sformatf("packet %0d differs in %0d of %0d words, first word %0d: %h against %h", p, bad, length,
                     first_bad, received[first_bad], expected_mem[first + first_bad]));
      return;
    end
    if (packet_mem[p][48]) packets_matched++;
    else packets_optional++;

    // latency from the end of the window at the CPRI port
    line = int'(packet_mem[p][47:24]);
    if (line >= cpri_index) begin
      fail($sformatf("packet %0d left before line %0d that ends its window", p, line));
      return;
    end
    latency = $realtime - line_time[line];
    // Packets that the model cannot promise, such as those of symbols across a rate switch or a
    // reset, are compared but carry no latency limit.
    if (packet_mem[p][48]) begin
      latency_packets++;
      if (latency > latency_max_ns) latency_max_ns = latency;
      if (latency > LATENCY_MAX_NS) fail($sformatf("packet %0d left %0.1f ns after its window", p, latency));
    end
  endtask

  function automatic logic [31:0] register_of(input int address);
    int base;
    base = 8 + 4 * address;
    return {received[base / 8][8 * (base % 8) +: 8], received[(base + 1) / 8][8 * ((base + 1) % 8) +: 8],
            received[(base + 2) / 8][8 * ((base + 2) % 8) +: 8], received[(base + 3) / 8][8 * ((base + 3) % 8) +: 8]};
  endfunction

  function automatic logic [31:0] expected_register(input int first, input int address);
    int base;
    base = 8 + 4 * address;
    return {expected_mem[first + base / 8][8 * (base % 8) +: 8],
            expected_mem[first + (base + 1) / 8][8 * ((base + 1) % 8) +: 8],
            expected_mem[first + (base + 2) / 8][8 * ((base + 2) % 8) +: 8],
            expected_mem[first + (base + 3) / 8][8 * ((base + 3) % 8) +: 8]};
  endfunction

  task automatic check_report;
    int p;
    int first;
    logic [63:0] header_mask;
    reports_received++;
    if (received_words != 17 || received[16][72:64] != 9'h1FF) begin
      fail($sformatf("status report of %0d words, last tkeep %h", received_words, received[received_words - 1][71:64]));
      return;
    end
    have_report = 1'b1;
    if (register_of(14) > LANE_CYCLES_LIMIT) fail($sformatf("LANE_CYCLES_MAX %0d in status report %0d", register_of(14),
                                                            reports_received));
    if (register_of(14) > lane_cycles_max) lane_cycles_max = register_of(14);
    if (register_of(15) > rate_switch_cycles) rate_switch_cycles = register_of(15);
    if (reports_matched >= report_list.size()) begin
      fail($sformatf("status report %0d was not expected", reports_received));
      return;
    end
    p = report_list[reports_matched];
    reports_matched++;
    packet_seen[p] = 1'b1;
    if (packet_mem[p][48]) required_arrived++;
    first = int'(packet_mem[p][23:0]);
    header_mask = 64'hFFFFFFFF_FFFFFFFF;
    if (((received[0][63:0] ^ expected_mem[first][63:0]) & header_mask) != 0)
      fail($sformatf("status report %0d header %h, expected %h", reports_matched, received[0][63:0], expected_mem[first][63:0]));
    for (int address = 0; address < 32; address++)
      if (report_mask[address] && register_of(address) !== expected_register(first, address))
        fail($sformatf("status report %0d register %h reads %h, expected %h", reports_matched, address,
                       register_of(address), expected_register(first, address)));
  endtask

  // RESET EVENTS
  function automatic int next_core_line(input int after);
    for (int k = after + 1; k < event_count; k++)
      if (event_kind[k] != EVENT_CPRI) return event_line[k];
    return CPRI_MAX * 2;
  endfunction

  task automatic core_reset(input int event_index, input bit stop_clock);
    if (stop_clock) begin
      cpri_stop = 1'b1;
      @(negedge cpri_clk);
      stopped_events++;
      repeat (STOP_LEAD_CYCLES) @(posedge pll_clk);
    end
    #(period_ns / 4.0) rst_n = 1'b0;
    core_resets++;
    repeat (CORE_RESET_CYCLES) @(posedge pll_clk);
    #(period_ns / 4.0) rst_n = 1'b1;
    cfg_hold_line = next_core_line(event_index);
    if (stop_clock) begin
      repeat (STOPPED_CYCLES) @(posedge pll_clk);
      cpri_stop = 1'b0;
    end
  endtask

  // The seed adds whole pll_clk cycles to the case's delay within one cpri_clk cycle, so that two
  // seeds put the fall of cpri_rst_n in every step of a CDC pointer transfer.
  task automatic cpri_reset(input int delay, input bit shift);
    int cycle;
    int offset;
    cycle = int'(2.0 * half_of(cpri_mem[cpri_index - 1]) / period_ns);
    offset = shift ? (delay + 4 * (seed - 1)) % (cycle > 0 ? cycle : 1) : delay;
    repeat (offset) @(posedge pll_clk);
    #(period_ns * (0.25 + 0.5 * real'(seed % 2))) cpri_rst_n = 1'b0;
    cpri_resets++;
    repeat (CPRI_RESET_CYCLES) @(posedge cpri_clk);
    #(HALF_B_NS / 2.0) cpri_rst_n = 1'b1;
  endtask

  // Each event starts at the rising cpri_clk edge that presents its line.
  task automatic run_events;
    for (int k = 0; k < event_count; k++) begin
      wait (cpri_index > event_line[k]);
      case (event_kind[k])
        EVENT_CPRI: cpri_reset(event_delay[k], 1'b1);
        EVENT_CORE: core_reset(k, 1'b1);
        EVENT_BOTH:
          fork
            core_reset(k, 1'b0);
            cpri_reset(0, 1'b0);
          join
        default: ;
      endcase
    end
  endtask

  // RESET SWEEP
  // sweep.hex holds the number of resets, then one reset a line: kind in bits 35:32, an offset in
  // pll_clk cycles in bits 31:24 and the line in bits 23:0. Each reset falls (offset + 0.5) pll_clk cycles after the rising
  // cpri_clk edge that presents its line, measured in sixths (mode B) or twelfths (mode A) of that
  // line's period. The fall then lies in a fixed cpri_clk cycle, which the case needs to know,
  // while the pll_clk edges slide under it from one reset to the next.
  localparam int SWEEP_MAX = 256;

  logic [35:0] sweep_mem [SWEEP_MAX];
  int          sweep_count = 0;
  int          sweep_done = 0;
  int          sweep_kinds [4];

  task automatic read_sweep;
    string path;
    path = {case_dir, "/sweep.hex"};
    if (!file_exists(path)) abort($sformatf("missing case file %s", path));
    $readmemh(path, sweep_mem);
    sweep_count = int'(sweep_mem[0]);
    if (sweep_count < 1 || sweep_count >= SWEEP_MAX) abort($sformatf("sweep.hex gives %0d resets", sweep_count));
    for (int k = 0; k < sweep_count; k++) sweep_mem[k] = sweep_mem[k + 1];
    for (int k = 0; k < sweep_count; k++) begin
      if (!(sweep_mem[k][35:32] inside {EVENT_CPRI, EVENT_CORE, EVENT_BOTH}))
        abort($sformatf("sweep reset %0d has unknown kind %0d", k, sweep_mem[k][35:32]));
      if (k > 0 && sweep_mem[k][23:0] <= sweep_mem[k - 1][23:0]) abort("sweep resets are not in line order");
      if (int'(sweep_mem[k][23:0]) >= cpri_lines) abort($sformatf("sweep reset %0d lies past the stream", k));
    end
  endtask

  function automatic int sweep_core_line(input int after);
    for (int k = after + 1; k < sweep_count; k++)
      if (sweep_mem[k][35:32] != EVENT_CPRI) return int'(sweep_mem[k][23:0]);
    return CPRI_MAX * 2;
  endfunction

  task automatic sweep_core(input int index);
    rst_n = 1'b0;
    core_resets++;
    repeat (CORE_RESET_CYCLES) @(posedge pll_clk);
    #(period_ns / 4.0) rst_n = 1'b1;
    cfg_hold_line = sweep_core_line(index);
  endtask

  task automatic sweep_cpri;
    cpri_rst_n = 1'b0;
    cpri_resets++;
    repeat (CPRI_RESET_CYCLES) @(posedge cpri_clk);
    #(HALF_B_NS / 2.0) cpri_rst_n = 1'b1;
  endtask

  task automatic run_sweep;
    int kind;
    int offset;
    real line_period;
    int cycle;
    for (int k = 0; k < sweep_count; k++) begin
      wait (cpri_index > int'(sweep_mem[k][23:0]));
      kind = sweep_mem[k][35:32];
      offset = sweep_mem[k][31:24];
      line_period = 2.0 * half_of(cpri_mem[cpri_index - 1]);
      cycle = line_period > 6.0 ? 12 : 6;
      #((real'(offset) + 0.5) * line_period / real'(cycle));
      case (kind)
        EVENT_CPRI: sweep_cpri();
        EVENT_CORE: sweep_core(k);
        default:
          fork
            sweep_core(k);
            sweep_cpri();
          join
      endcase
      sweep_kinds[kind]++;
      sweep_done++;
    end
  endtask

  // TEST MODE
  // The functional clocks stop low and test_mode rises while scan_clk is low, so that no root sees a
  // short pulse. Scan shift stays off, so every flop captures as in functional mode.
  task automatic enter_test_mode;
    repeat (TEST_ENTRY_CYCLES) @(posedge cpri_clk);
    cpri_stop = 1'b1;
    @(negedge cpri_clk);
    pll_stop = 1'b1;
    #(period_ns);
    @(negedge scan_clk);
    scan_en = 1'b0;
    test_mode = 1'b1;
    fork
      run_scan_stream();
    join_none
  endtask

  // WATCHDOG
  task automatic run_watchdog;
    realtime limit_ns;
    int last_gate_line;
    limit_ns = 2000.0 + QUIET_NS + 2.0 * DRAIN_NS;
    for (int i = 0; i < cpri_lines; i++) limit_ns += line_ns(cpri_mem[i]);
    last_gate_line = cfg_words > 0 ? 64 * int'(cfg_mem[cfg_words - 1][47:32]) : 0;
    if (last_gate_line > cpri_lines) limit_ns += (last_gate_line - cpri_lines) * line_ns(idle_line);
    limit_ns += event_count * (STOP_LEAD_CYCLES + STOPPED_CYCLES + 4 * CORE_RESET_CYCLES) * period_ns;
    limit_ns += sweep_count * 4 * CORE_RESET_CYCLES * period_ns;
    #(limit_ns);
    abort($sformatf("watchdog: no end after %0.0f ns, %0d of %0d CPRI lines, %0d of %0d configuration words",
                    limit_ns, cpri_index, cpri_lines, cfg_index, cfg_words));
  endtask

  // PORT RULES
  // The configuration port takes a word in every cycle outside its waits, the egress data outputs
  // read 0 from reset until the first word, and each RATE_SWITCH is held to the edge at which its
  // request moved and to the mode A core_clk phase that the egress port shows.
  localparam int SWITCH_START_EDGES = 2;   // from the edge that moves the rate payload
  localparam int SETTLED_EDGES = 64;       // after a switch, before egress timing shows the phase
  localparam int SWITCH_MAX = 8;

  int  rule_edges = 0;
  int  rule_low = 0;
  int  rule_high = 0;
  bit  rule_judging = 0;
  int  case_lanes = 0;

  bit  cfg_in_packet = 0;
  int  cfg_type = 0;
  int  cfg_left = 0;
  bit  cfg_wait = 0;              // a closing word moved, cfg_tready may stay low until it rises
  int  tready_misses = 0;

  bit  egress_idle = 0;           // no word since the reset acted
  int  idle_misses = 0;
  int  egress_words = 0;          // words of the packet on the port
  bit  egress_report = 0;
  bit  last_valid = 0;

  bit  mode_b_now = 1;
  bit  switch_open = 0;           // from the request until cfg_tready rises again
  int  switch_end_edge = -SETTLED_EDGES;
  int  switch_start [SWITCH_MAX]; // edge at which the count starts
  bit  switch_to_b [SWITCH_MAX];
  bit  switch_busy [SWITCH_MAX];  // a packet was leaving at the request
  int  switch_count = 0;
  int  switches_since_reset = 0;
  int  requested_after = 0;       // switches since reset when the last status request moved
  int  straddled [2];             // packets leaving at a request that completed, by new mode

  int  core_phase_seen = -1;      // parity of the edges at which up_tvalid rises in mode A
  int  phase_misses = 0;

  int  read_switch [$];           // the switch that each report read RATE_SWITCH from
  int  read_value [$];

  function automatic int lanes_of_case();
    for (int p = 0; p < packet_count; p++)
      if (packet_mem[p][49]) return int'(expected_register(int'(packet_mem[p][23:0]), 0)) >> 8 & 15;
    return 0;
  endfunction

  // Payload length of a valid header, -1 for a word that the parser discards.
  function automatic int header_length(input logic [31:0] word);
    int kind;
    int field;
    int length;
    kind = int'(word[23:20]);
    field = int'(word[19:12]);
    length = int'(word[11:0]);
    if (word[31:24] != 8'hA5) return -1;
    case (kind)
      1: return (field < 32 && length >= 1 && length <= 16 && field + length <= 32) ? length : -1;
      2: return (field < 2 * case_lanes && length == 13) ? length : -1;
      3: return (field == 0 && length == 256) ? length : -1;
      4: return (field == 0 && length == 1) ? length : -1;
      5: return (field == 0 && length == 0) ? 0 : -1;
      default: return -1;
    endcase
  endfunction

  task automatic take_cfg_word(input logic [31:0] word);
    int length;
    if (!cfg_in_packet) begin
      length = header_length(word);
      if (length > 0) begin
        cfg_in_packet = 1'b1;
        cfg_type = int'(word[23:20]);
        cfg_left = length;
      end else if (length == 0) begin
        requested_after = switches_since_reset;
      end
      return;
    end
    cfg_left--;
    if (cfg_left == 0) cfg_in_packet = 1'b0;
    if (cfg_type == 3 || cfg_type == 4) cfg_wait = 1'b1;
    if (cfg_type == 4 && word[0] != mode_b_now) begin
      mode_b_now = word[0];
      switch_open = 1'b1;
      if (switch_count < SWITCH_MAX) begin
        switch_start[switch_count] = rule_edges + SWITCH_START_EDGES;
        switch_to_b[switch_count] = word[0];
        switch_busy[switch_count] = egress_words > 0 && !egress_report;
      end
      switch_count++;
      switches_since_reset++;
    end
  endtask

  always @(posedge port_clk) begin
    rule_edges++;
    if (rst_n === 1'b0) begin
      rule_low++;
      rule_high = 0;
    end else begin
      rule_low = 0;
      rule_high++;
    end
    if (rule_low == 4) rule_judging = 1'b1;
    if (case_lanes == 0) case_lanes = lanes_of_case();

    if (rule_low > 0) begin
      cfg_in_packet = 1'b0;
      cfg_wait = 1'b0;
      mode_b_now = 1'b1;
      switch_open = 1'b0;
      switches_since_reset = 0;
      requested_after = 0;
    end
    if (rule_low == 4) begin
      egress_idle = 1'b1;
      egress_words = 0;
    end

    if (rule_judging) begin
      // configuration port rate
      if (cfg_wait && cfg_tready === 1'b1) begin
        cfg_wait = 1'b0;
        if (switch_open) begin
          switch_open = 1'b0;
          switch_end_edge = rule_edges;
        end
      end
      if (rule_low == 0 && rule_high > 3 && !cfg_wait && cfg_tready !== 1'b1) begin
        tready_misses++;
        fail("cfg_tready low outside the waits of a twiddle load, a rate change and rst_n");
      end
      if (cfg_tvalid && cfg_tready === 1'b1) take_cfg_word(cfg_tdata);

      // egress data outputs from reset to the first word
      if (up_tvalid === 1'b1 && rule_low == 0 && rule_high > 3) egress_idle = 1'b0;
      if (egress_idle && (rule_low >= 4 || rule_high > 0) && {up_tlast, up_tkeep, up_tdata} !== 73'h0) begin
        idle_misses++;
        fail($sformatf("up_tdata %h, up_tkeep %h, up_tlast %b with up_tvalid low before the first word after rst_n",
                       up_tdata, up_tkeep, up_tlast));
      end

      // mode A core_clk phase, from the edges at which up_tvalid rises
      if (up_tvalid === 1'b1 && !last_valid && rule_low == 0 && rule_high > 4 && !mode_b_now && !switch_open &&
          rule_edges - switch_end_edge >= SETTLED_EDGES) begin
        if (core_phase_seen < 0) core_phase_seen = rule_edges % 2;
        else if (core_phase_seen != rule_edges % 2) begin
          phase_misses++;
          fail("up_tvalid rose at both phases of core_clk in mode A");
        end
      end
      last_valid = up_tvalid === 1'b1;

      // packets on the port, and the RATE_SWITCH of each report
      if (up_tvalid === 1'b1 && up_tready && rule_low == 0) begin
        if (egress_words == 0) egress_report = up_tdata[47:32] == 16'hFFFF;
        if (egress_report && egress_words == 8 && requested_after > 0) begin
          read_switch.push_back(switch_count - 1);
          read_value.push_back(int'({up_tdata[39:32], up_tdata[47:40], up_tdata[55:48], up_tdata[63:56]}));
        end
        egress_words++;
        if (up_tlast === 1'b1) begin
          for (int k = 0; k < switch_count && k < SWITCH_MAX; k++)
            if (switch_busy[k] && rule_edges > switch_start[k]) begin
              straddled[switch_to_b[k]]++;
              switch_busy[k] = 1'b0;
            end
          egress_words = 0;
        end
      end
    end
  end

  task automatic judge_port_rules;
    int expected;
    int cycles;
    int k;
    int longest [2];
    longest = '{0, 0};
    for (int r = 0; r < read_switch.size(); r++) begin
      k = read_switch[r];
      if (k >= SWITCH_MAX) continue;
      cycles = read_value[r];
      if (core_phase_seen < 0) begin
        fail("no mode A traffic to read the core_clk phase from");
        break;
      end
      // The count ends where mode A core_clk rises: 9 cycles from an edge between two rises, and
      // from a rise 10 into mode A or 8 into mode B.
      if (switch_start[k] % 2 != core_phase_seen) expected = 9;
      else expected = switch_to_b[k] ? 8 : 10;
      if (cycles != expected)
        fail($sformatf("RATE_SWITCH %0d after the switch to mode %s, expected %0d", cycles, switch_to_b[k] ? "B" : "A",
                       expected));
      if (cycles + SWITCH_START_EDGES > longest[switch_to_b[k]]) longest[switch_to_b[k]] = cycles + SWITCH_START_EDGES;
      if (real'(cycles + SWITCH_START_EDGES) * period_ns >= RATE_SWITCH_LIMIT_NS)
        fail($sformatf("rate switch took %0d pll_clk cycles from the request", cycles + SWITCH_START_EDGES));
    end
    if (switch_run) begin
      for (int b = 0; b < 2; b++) begin
        if (longest[b] == 0) fail($sformatf("no report read RATE_SWITCH after a switch to mode %s", b ? "B" : "A"));
        if (straddled[b] == 0)
          fail($sformatf("no packet was leaving at a request for mode %s and completed", b ? "B" : "A"));
      end
      $display("CHECKS %s seed %0d: rate switch to A %0d and to B %0d pll_clk cycles from the request (%0.2f and %0.2f ns), %0d and %0d packets across it",
               test_name, seed, longest[0], longest[1], real'(longest[0]) * period_ns, real'(longest[1]) * period_ns,
               straddled[0], straddled[1]);
    end
    $display("CHECKS %s seed %0d: %0d rate switches, %0d RATE_SWITCH read, core_clk phase %0d, %0d cfg_tready, %0d idle data and %0d phase misses",
             test_name, seed, switch_count, read_value.size(), core_phase_seen, tready_misses, idle_misses, phase_misses);
  endtask

  // JUDGEMENT
  task automatic judge;
    int missing;
    int required;
    int uplane_expected;
    real rate_switch_ns;

    missing = 0;
    required = 0;
    uplane_expected = 0;
    for (int p = 0; p < packet_count; p++) begin
      if (!packet_mem[p][49]) uplane_expected++;
      if (packet_mem[p][48]) begin
        required++;
        if (!packet_seen[p]) begin
          missing++;
          if (missing <= 8 && packet_mem[p][49]) fail($sformatf("required status report %0d did not arrive", p));
          else if (missing <= 8) fail($sformatf("required packet %0d did not arrive", p));
        end
      end
    end
    if (missing > 8) fail($sformatf("%0d required packets did not arrive", missing));
    if (cfg_index < cfg_words) fail($sformatf("%0d of %0d configuration words accepted", cfg_index, cfg_words));
    if (received_words > 0) fail($sformatf("egress packet of %0d words left without up_tlast", received_words));
    if (first_accesses < core_resets)
      fail($sformatf("%0d of %0d core resets had an access in the first cycle after them", first_accesses, core_resets));
    if (stopped_events > 0 && stopped_accepts == 0) fail("no configuration word moved while cpri_clk was stopped");

    if (uplane_expected > 0) begin
      if (!have_report) fail("no status report to read LANE_CYCLES_MAX from");
      else begin
        $display("FIGURE lane_symbol_cycles %0d", lane_cycles_max);
      end
      if (latency_packets > 0) $display("FIGURE window_latency_ns %0d", $rtoi($ceil(latency_max_ns)));
      else fail("no packet to measure latency on");
    end
    if (switch_run) begin
      if (!have_report) fail("no status report to read RATE_SWITCH from");
      else begin
        rate_switch_ns = real'(rate_switch_cycles + SWITCH_START_EDGES) * period_ns;
        $display("FIGURE rate_switch_ns %0d", $rtoi($ceil(rate_switch_ns)));
        if (rate_switch_cycles == 0 || rate_switch_ns >= RATE_SWITCH_LIMIT_NS)
          fail($sformatf("rate switch took %0d pll_clk cycles from the request", rate_switch_cycles + SWITCH_START_EDGES));
      end
    end

    judge_port_rules();

    $display("CHECKS %s seed %0d: %0d of %0d required packets, %0d optional, %0d reports, %0d words, %0d cut",
             test_name, seed, packets_matched + reports_matched, required, packets_optional, reports_received,
             words_received, packets_cut);
    $display("CHECKS %s seed %0d: %0d configuration words, %0d rst_n and %0d cpri_rst_n pulses after start-up, %0d first-cycle accesses",
             test_name, seed, cfg_accepted, core_resets, cpri_resets, first_accesses);
    if (sweep_run) begin
      if (sweep_done < sweep_count) fail($sformatf("%0d of %0d sweep resets applied", sweep_done, sweep_count));
      $display("CHECKS %s seed %0d: sweep of %0d cpri_rst_n, %0d rst_n and %0d joint resets", test_name, seed,
               sweep_kinds[EVENT_CPRI], sweep_kinds[EVENT_CORE], sweep_kinds[EVENT_BOTH]);
    end
    $display("CHECKS %s seed %0d: %0d pll_clk edges judged, %0d failed", test_name, seed, edges_judged, failures);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d failed checks", test_name, failures);
    $finish;
  endtask

  // MAIN SEQUENCE
  realtime drain_end = 0.0;
  bit core_started = 0;
  bit cpri_started = 0;

  initial begin
    rst_n = 1'b0;
    cpri_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h00;

    test_name = "";
    if (!$value$plusargs("test=%s", test_name)) abort("no +test given");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.678168;
    if (period_ns <= 0.0) abort("+period_ns must be positive");
    case_dir = {"tests/cases/", test_name};
    if (!file_exists({case_dir, "/params.hex"})) abort($sformatf("missing case %s", case_dir));
    read_case();
    set_run();
    cfg_hold_line = next_core_line(-1);
    if (sweep_run) begin
      read_sweep();
      cfg_hold_line = sweep_core_line(-1);
    end
    index_packets();
    for (int p = 0; p < PACKET_MAX; p++) packet_seen[p] = 1'b0;
    idle_line = {cpri_mem[cpri_lines - 1][39], 39'h0};

    fork
      run_pll_clock();
      run_scan_clock();
      run_cpri();
      run_watchdog();
    join_none

    // start-up resets
    // The two releases run as separate processes joined by flags: the coverage build of the
    // simulator fails to compile a fork that waits for both here.
    fork
      begin
        repeat (START_RESET_CYCLES) @(posedge pll_clk);
        #(period_ns / 4.0) rst_n = 1'b1;
        core_started = 1'b1;
      end
    join_none
    fork
      begin
        repeat (START_CPRI_RESET_CYCLES) @(posedge cpri_clk);
        #(HALF_B_NS / 2.0) cpri_rst_n = 1'b1;
        repeat (STREAM_SETTLE_CYCLES) @(posedge cpri_clk);
        if (!scan_run) stream_on = 1'b1;
        cpri_started = 1'b1;
      end
    join_none
    wait (core_started && cpri_started);
    if (scan_run) enter_test_mode();

    fork
      run_events();
    join_none
    if (sweep_run) begin
      fork
        run_sweep();
      join_none
    end

    // stream, configuration and drain
    wait (cpri_index >= cpri_lines);
    wait (cfg_index >= cfg_words);
    drain_end = $realtime + DRAIN_NS;
    while (required_arrived < required_total && $realtime < drain_end)
      repeat (64) @(posedge port_clk);
    #(QUIET_NS);
    judge();
  end

endmodule
