// AON matcher top-level testbench

module aon_matcher_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Figure limits
  localparam real EVENT_INTERVAL_LIMIT = 2.0;
  localparam real JUDGE_INTERVAL_LIMIT = 1.0;
  localparam real FIRST_LEG_LIMIT = 8.0;

  // Reset and sweep timing
  localparam int SWEEP_MIN = 256;
  localparam int SWEEP_MAX = 264;
  localparam int CLOSE_EDGE = 5;
  localparam int READY_CLOSE_EDGE = 3;
  localparam int INITIAL_RESET_MIN = 4;

  // Watchdog limits in cycles
  localparam int QUIET_CYCLES = 2000;
  localparam int TAIL_CYCLES = 400;
  localparam int STALL_CYCLES = 20000;
  localparam int RUN_CYCLES = 2000000;

  // Figure numbers
  localparam int EVENT_FIGURE = 0;
  localparam int JUDGE_FIGURE = 1;
  localparam int FIRST_LEG_FIGURE = 2;
  localparam int STATUS_FIGURE = 3;
  localparam int FIGURES = 4;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  logic ev_valid = 1'b0;
  wire ev_ready;
  logic [95:0] ev_data = '0;
  logic ord_valid = 1'b0;
  wire ord_ready;
  logic [95:0] ord_data = '0;
  wire leg_valid;
  logic leg_ready = 1'b1;
  wire [127:0] leg_data;

  aon_matcher dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ev_valid(ev_valid),
    .ev_ready(ev_ready),
    .ev_data(ev_data),
    .ord_valid(ord_valid),
    .ord_ready(ord_ready),
    .ord_data(ord_data),
    .leg_valid(leg_valid),
    .leg_ready(leg_ready),
    .leg_data(leg_data)
  );

  // Run settings
  string test_name = "";
  string case_folder = "tests/cases";
  int seed = 1;
  real period_ns = 1.25;
  bit setup_done = 1'b0;
  bit long_backpressure = 1'b0;
  bit trace = 1'b0;

  // Stimulus commands
  byte stim_kind[$];
  logic [95:0] stim_packet[$];
  int stim_count[$];
  int stim_delay[$];
  int stim_figure[$];
  bit stim_begin[$];
  int stim_line[$];

  // Expected records, split into reset segments
  logic [127:0] expected[$];
  int expected_line[$];
  int segment_start[$];

  // Random generators, one for each process
  int unsigned gap_state = 32'h1;
  int unsigned ready_state = 32'h2;
  int unsigned data_state = 32'h3;

  // Cycle samples, early and late in each cycle
  bit have_sample = 1'b0;
  logic early_rst_n = 1'b1;
  logic early_ev_ready = 1'b0;
  logic early_ord_ready = 1'b0;
  logic early_leg_valid = 1'b0;
  logic [127:0] early_leg_data = '0;
  logic [7:0] early_scan_out = '0;
  logic late_rst_n = 1'b1;
  logic late_ev_valid = 1'b0;
  logic late_ev_ready = 1'b0;
  logic [95:0] late_ev_data = '0;
  logic late_ord_valid = 1'b0;
  logic late_ord_ready = 1'b0;
  logic [95:0] late_ord_data = '0;
  logic late_leg_valid = 1'b0;
  logic late_leg_ready = 1'b0;
  logic [127:0] late_leg_data = '0;
  logic [7:0] late_scan_out = '0;
  bit have_previous = 1'b0;
  logic previous_rst_n = 1'b1;
  logic previous_leg_valid = 1'b0;
  logic previous_leg_ready = 1'b0;
  logic [127:0] previous_leg_data = '0;

  // Monitor state
  int cycle = 0;
  int event_edge = -1;
  int order_edge = -1;
  int events_accepted = 0;
  int orders_accepted = 0;
  int records_received = 0;
  int quiet = 0;
  int segment = 0;
  int next_record = 0;
  int falls_seen = 0;
  int fall_edge = 0;
  bit reset_acted = 1'b0;
  bit blocked = 1'b0;
  bit rising = 1'b0;
  bit skip_gap = 1'b0;
  int ready_hold = 0;
  int rise_base = 0;
  bit event_ready_rose = 1'b0;
  bit order_ready_rose = 1'b0;

  // Figure phases
  bit phase_active[FIGURES] = '{default: 1'b0};
  int phase_count[FIGURES] = '{default: 0};
  int phase_first[FIGURES] = '{default: -1};
  int phase_last[FIGURES] = '{default: -1};
  int phase_orders[FIGURES] = '{default: 0};
  int phase_line[FIGURES] = '{default: 0};
  int first_leg_edge = -1;
  int offer_edge = -1;
  int status_record_edge = -1;
  int status_records = 0;
  real figure_worst[FIGURES] = '{default: 0.0};
  int figure_phases[FIGURES] = '{default: 0};
  int soft_failures = 0;

  // Advance a random generator
  function automatic int unsigned advance(int unsigned state);
    int unsigned next;
    next = state;
    next = next ^ (next << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic string figure_name(int figure);
    case (figure)
      EVENT_FIGURE: return "event_interval";
      JUDGE_FIGURE: return "judge_interval";
      FIRST_LEG_FIGURE: return "first_leg_cycles";
      default: return "status_cycles";
    endcase
  endfunction

  function automatic real figure_limit(int figure);
    case (figure)
      EVENT_FIGURE: return EVENT_INTERVAL_LIMIT;
      JUDGE_FIGURE: return JUDGE_INTERVAL_LIMIT;
      default: return FIRST_LEG_LIMIT;
    endcase
  endfunction

  function automatic bit any_phase();
    for (int figure = 0; figure < FIGURES; figure++)
      if (phase_active[figure]) return 1'b1;
    return 1'b0;
  endfunction

  function automatic string status_name(logic [4:0] code);
    case (code)
      5'd1: return "STORE_FULL";
      5'd2: return "CANCELLED";
      5'd3: return "NOT_FOUND";
      5'd4: return "BAD_SIZE";
      5'd5: return "BAD_LIMIT";
      5'd6: return "BAD_ORDER";
      5'd7: return "BAD_EVENT";
      5'd8: return "BAD_LEVEL";
      5'd9: return "OVERFLOW";
      default: return "UNKNOWN";
    endcase
  endfunction

  // Decode a record by field
  function automatic string describe(logic [127:0] record);
    string text;
    case (record[127:126])
      2'b01: text = $sformatf("leg partition %0d series %0d side %0d level %0d last %0d leg %0d stamp %h order_id %h quantity %0d",
                              record[125:121], record[120:114], record[113], record[112:108], record[107],
                              record[106:102], record[101:80], record[79:32], record[31:0]);
      2'b10: text = $sformatf("status %s (code %0d) partition %0d series %0d side %0d level %0d overflow %0d stamp %h order_id %h quantity %0d",
                              status_name(record[106:102]), record[106:102], record[125:121], record[120:114],
                              record[113], record[112:108], record[107], record[101:80], record[79:32],
                              $signed(record[31:0]));
      default: text = $sformatf("record of type %b", record[127:126]);
    endcase
    return $sformatf("%h  %s", record, text);
  endfunction

  // List the fields in which two records differ
  function automatic string field_difference(logic [127:0] want, logic [127:0] got);
    string text;
    bit is_leg;
    text = "";
    is_leg = (want[127:126] == 2'b01);
    if (want[127:126] !== got[127:126]) text = {text, " type"};
    if (want[125:121] !== got[125:121]) text = {text, " partition"};
    if (want[120:114] !== got[120:114]) text = {text, " series"};
    if (want[113] !== got[113]) text = {text, " side"};
    if (want[112:108] !== got[112:108]) text = {text, " level"};
    if (want[107] !== got[107]) text = {text, is_leg ? " last" : " overflow"};
    if (want[106:102] !== got[106:102]) text = {text, is_leg ? " leg" : " code"};
    if (want[101:80] !== got[101:80]) text = {text, " stamp"};
    if (want[79:32] !== got[79:32]) text = {text, " order_id"};
    if (want[31:0] !== got[31:0]) text = {text, " quantity"};
    return text;
  endfunction

  function automatic int segment_end(int index);
    if (index + 1 < segment_start.size()) return segment_start[index + 1];
    return expected.size();
  endfunction

  // Stop the run on a broken rule
  task automatic fail(string message);
    $display("BENCH FAIL %s (test %s, cycle %0d)", message, test_name, cycle);
    $fatal(1, "testbench stopped at the first failure");
  endtask

  // Read the stimulus file
  task automatic read_stimulus(string path);
    int file;
    int line_number;
    int fields;
    string line;
    string word;
    string text;
    string action;
    int first;
    int second;
    logic [95:0] packet;

    file = $fopen(path, "r");
    if (file == 0) fail($sformatf("cannot open %s", path));
    line_number = 0;
    while (!$feof(file)) begin
      line = "";
      if ($fgets(line, file) == 0) break;
      line_number++;
      word = "";
      fields = $sscanf(line, "%s", word);
      if (fields < 1 || word.len() == 0 || word.getc(0) == "#") continue;
      first = 0;
      second = 0;
      packet = '0;
      case (word)
        "E", "O": begin
          fields = $sscanf(line, "%s %s", word, text);
          if (fields != 2 || text.len() != 24) fail($sformatf("%s line %0d: packet needs 24 hex digits", path, line_number));
          fields = $sscanf(text, "%h", packet);
          stim_packet.push_back(packet);
        end
        "W", "D": begin
          fields = $sscanf(line, "%s %d", word, first);
          if (fields != 2 || first < 0) fail($sformatf("%s line %0d: %s needs a cycle count", path, line_number, word));
          stim_packet.push_back('0);
        end
        "R": begin
          fields = $sscanf(line, "%s %d %d", word, first, second);
          if (fields != 3 || first < INITIAL_RESET_MIN || second < 0) fail($sformatf("%s line %0d: R needs a length of at least 4 and a delay", path, line_number));
          stim_packet.push_back('0);
        end
        "F": begin
          fields = $sscanf(line, "%s %s %s", word, text, action);
          if (fields != 3 || (action != "begin" && action != "end")) fail($sformatf("%s line %0d: F needs a figure and begin or end", path, line_number));
          fields = $sscanf(line, "%s %s %s %d", word, text, action, second);
          if (fields != 4) second = 0;
          if (text == "event_interval") first = EVENT_FIGURE;
          else if (text == "judge_interval") first = JUDGE_FIGURE;
          else if (text == "first_leg_cycles") first = FIRST_LEG_FIGURE;
          else if (text == "status_cycles") first = STATUS_FIGURE;
          else fail($sformatf("%s line %0d: unknown figure %s", path, line_number, text));
          if (first == STATUS_FIGURE && action == "begin" && (fields != 4 || second < 0))
            fail($sformatf("%s line %0d: status_cycles begin needs its cycle count", path, line_number));
          stim_packet.push_back('0);
        end
        default: fail($sformatf("%s line %0d: unknown command %s", path, line_number, word));
      endcase
      stim_kind.push_back(byte'(word.getc(0)));
      stim_count.push_back(word == "F" ? 0 : first);
      stim_delay.push_back(second);
      stim_figure.push_back(word == "F" ? first : 0);
      stim_begin.push_back(word == "F" && action == "begin");
      stim_line.push_back(line_number);
    end
    $fclose(file);
  endtask

  // Read the expected records
  task automatic read_expected(string path);
    int file;
    int line_number;
    int fields;
    string line;
    string word;
    logic [127:0] record;

    file = $fopen(path, "r");
    if (file == 0) fail($sformatf("cannot open %s", path));
    segment_start.push_back(0);
    line_number = 0;
    while (!$feof(file)) begin
      line = "";
      if ($fgets(line, file) == 0) break;
      line_number++;
      word = "";
      fields = $sscanf(line, "%s", word);
      if (fields < 1 || word.len() == 0 || word.getc(0) == "#") continue;
      if (word == "R") begin
        segment_start.push_back(expected.size());
        continue;
      end
      if (word.len() != 32) fail($sformatf("%s line %0d: record needs 32 hex digits", path, line_number));
      record = '0;
      fields = $sscanf(word, "%h", record);
      expected.push_back(record);
      expected_line.push_back(line_number);
    end
    $fclose(file);
  endtask

  // Generate the clock
  initial begin
    wait (setup_done);
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Sample every cycle early and late
  always @(posedge clk) begin
    #(period_ns * 0.1);
    early_rst_n = rst_n;
    early_ev_ready = ev_ready;
    early_ord_ready = ord_ready;
    early_leg_valid = leg_valid;
    early_leg_data = leg_data;
    early_scan_out = scan_out;
    #(period_ns * 0.65);
    late_rst_n = rst_n;
    late_ev_valid = ev_valid;
    late_ev_ready = ev_ready;
    late_ev_data = ev_data;
    late_ord_valid = ord_valid;
    late_ord_ready = ord_ready;
    late_ord_data = ord_data;
    late_leg_valid = leg_valid;
    late_leg_ready = leg_ready;
    late_leg_data = leg_data;
    late_scan_out = scan_out;
    have_sample = 1'b1;
  end

  // Check one received record
  task automatic check_record(logic [127:0] record);
    int limit;
    limit = segment_end(segment);
    records_received++;
    if (next_record >= limit) begin
      $display("  got      %s", describe(record));
      if (segment + 1 < segment_start.size())
        fail($sformatf("record %0d after reset %0d is not expected, the segment holds %0d", next_record - segment_start[segment], segment, limit - segment_start[segment]));
      else
        fail($sformatf("extra record after all %0d expected records", limit - segment_start[segment]));
    end
    if (record !== expected[next_record]) begin
      $display("  expected %s", describe(expected[next_record]));
      $display("  got      %s", describe(record));
      fail($sformatf("record %0d (%s.exp line %0d) differs in%s", next_record, test_name, expected_line[next_record],
                     field_difference(expected[next_record], record)));
    end
    next_record++;
  endtask

  // Check the rules of the reset and the sweep
  task automatic check_reset(int edge_number);
    if (late_rst_n === 1'b0 && previous_rst_n === 1'b1) begin
      falls_seen++;
      fall_edge = edge_number;
      blocked = 1'b1;
      rising = 1'b0;
      event_ready_rose = 1'b0;
      order_ready_rose = 1'b0;
      return;
    end
    if (late_rst_n === 1'b1 && previous_rst_n === 1'b0) begin
      rising = 1'b1;
      rise_base = edge_number - 1;
    end
    if (!blocked || edge_number < fall_edge + READY_CLOSE_EDGE - 1) return;

    // Catch each ready output rising after the sweep
    if (rising && !event_ready_rose && late_ev_ready === 1'b1) begin
      event_ready_rose = 1'b1;
      if (edge_number - 1 - rise_base < SWEEP_MIN || edge_number - 1 - rise_base > SWEEP_MAX)
        fail($sformatf("ev_ready rose %0d cycles after rst_n rose", edge_number - 1 - rise_base));
    end
    if (rising && !order_ready_rose && late_ord_ready === 1'b1) begin
      order_ready_rose = 1'b1;
      if (edge_number - 1 - rise_base < SWEEP_MIN || edge_number - 1 - rise_base > SWEEP_MAX)
        fail($sformatf("ord_ready rose %0d cycles after rst_n rose", edge_number - 1 - rise_base));
    end
    if (event_ready_rose && order_ready_rose) begin
      blocked = 1'b0;
      $display("cycle %0d: sweep ended %0d cycles after rst_n rose", edge_number, edge_number - 1 - rise_base);
      return;
    end
    if (rising && edge_number - 1 - rise_base > SWEEP_MAX)
      fail($sformatf("ready still low %0d cycles after rst_n rose", edge_number - 1 - rise_base));

    // Hold every link closed until the sweep ends
    if (!event_ready_rose && late_ev_ready !== 1'b0)
      fail($sformatf("ev_ready is %b at edge %0d after rst_n fell, before the sweep ended", late_ev_ready, edge_number - fall_edge + 1));
    if (!order_ready_rose && late_ord_ready !== 1'b0)
      fail($sformatf("ord_ready is %b at edge %0d after rst_n fell, before the sweep ended", late_ord_ready, edge_number - fall_edge + 1));
    if (edge_number >= fall_edge + CLOSE_EDGE - 1 && late_leg_valid !== 1'b0)
      fail($sformatf("leg_valid is %b at edge %0d after rst_n fell, before the sweep ended", late_leg_valid, edge_number - fall_edge + 1));
  endtask

  // Check every outcome of one clock edge
  task automatic check_edge(int edge_number);
    bit event_transfer;
    bit order_transfer;
    bit leg_transfer;

    // Judge nothing before the first reset has acted
    if (blocked && edge_number >= fall_edge + CLOSE_EDGE - 1) reset_acted = 1'b1;
    if (!reset_acted) begin
      check_reset(edge_number);
      previous_rst_n = late_rst_n;
      return;
    end

    // Check for unknown outputs
    if ($isunknown(late_ev_ready)) fail("ev_ready unknown");
    if ($isunknown(late_ord_ready)) fail("ord_ready unknown");
    if ($isunknown(late_leg_valid)) fail("leg_valid unknown");
    if (late_leg_valid === 1'b1 && $isunknown(late_leg_data)) fail($sformatf("leg_data unknown while leg_valid is high: %h", late_leg_data));

    // Check that outputs change only on clock edges
    if (early_rst_n === 1'b1 && late_rst_n === 1'b1) begin
      if (early_ev_ready !== late_ev_ready) fail("ev_ready changed between clock edges");
      if (early_ord_ready !== late_ord_ready) fail("ord_ready changed between clock edges");
      if (early_leg_valid !== late_leg_valid) fail("leg_valid changed between clock edges");
      if (early_leg_data !== late_leg_data) fail("leg_data changed between clock edges");
      if (early_scan_out !== late_scan_out) fail("scan_out changed between clock edges");
    end

    check_reset(edge_number);

    event_transfer = (late_ev_valid === 1'b1 && late_ev_ready === 1'b1);
    order_transfer = (late_ord_valid === 1'b1 && late_ord_ready === 1'b1);
    leg_transfer = (late_leg_valid === 1'b1 && late_leg_ready === 1'b1);

    // Hold leg_valid and leg_data until the transfer
    if (have_previous && !blocked && previous_rst_n === 1'b1 && late_rst_n === 1'b1 &&
        previous_leg_valid === 1'b1 && previous_leg_ready === 1'b0) begin
      if (late_leg_valid !== 1'b1) fail("leg_valid dropped without a transfer");
      if (late_leg_data !== previous_leg_data) begin
        $display("  held     %s", describe(previous_leg_data));
        $display("  now      %s", describe(late_leg_data));
        fail("leg_data changed while leg_valid was high and leg_ready low");
      end
    end

    // Print the transfers when asked to
    if (trace && event_transfer) $display("cycle %0d: event %h", edge_number, late_ev_data);
    if (trace && order_transfer) $display("cycle %0d: order %h", edge_number, late_ord_data);
    if (trace && leg_transfer) $display("cycle %0d: record %s", edge_number, describe(late_leg_data));

    // Record the packet transfers
    if (event_transfer) begin
      event_edge = edge_number;
      events_accepted++;
      quiet = 0;
    end
    if (order_transfer) begin
      order_edge = edge_number;
      orders_accepted++;
      quiet = 0;
    end

    // Note the first edge on which each record is offered
    if (late_leg_valid === 1'b1 && !(have_previous && previous_leg_valid === 1'b1 && previous_leg_ready !== 1'b1))
      offer_edge = edge_number;

    // Compare the record
    if (leg_transfer) check_record(late_leg_data);
    if (late_leg_valid === 1'b1) quiet = 0;
    else quiet++;

    // Measure the figures
    if (event_transfer && phase_active[EVENT_FIGURE]) begin
      if (phase_first[EVENT_FIGURE] < 0) phase_first[EVENT_FIGURE] = edge_number;
      phase_last[EVENT_FIGURE] = edge_number;
      phase_count[EVENT_FIGURE]++;
    end
    if (leg_transfer && phase_active[JUDGE_FIGURE]) begin
      if (phase_first[JUDGE_FIGURE] < 0) phase_first[JUDGE_FIGURE] = edge_number;
      phase_last[JUDGE_FIGURE] = edge_number;
      phase_count[JUDGE_FIGURE]++;
    end
    if (phase_active[FIRST_LEG_FIGURE]) begin
      if (phase_first[FIRST_LEG_FIGURE] >= 0 && first_leg_edge < 0 && late_leg_valid === 1'b1)
        first_leg_edge = edge_number;
      if (event_transfer && phase_first[FIRST_LEG_FIGURE] < 0)
        phase_first[FIRST_LEG_FIGURE] = edge_number;
    end
    if (phase_active[STATUS_FIGURE]) begin
      if (event_transfer || order_transfer) begin
        if (phase_first[STATUS_FIGURE] < 0)
          phase_first[STATUS_FIGURE] = edge_number;
        else if (edge_number != phase_last[STATUS_FIGURE] + 1)
          fail($sformatf("status_cycles phase of %s.stim line %0d: packet %0d accepted %0d edges after the one before it, not on the next edge",
                         test_name, phase_line[STATUS_FIGURE], phase_count[STATUS_FIGURE] + 1, edge_number - phase_last[STATUS_FIGURE]));
        phase_last[STATUS_FIGURE] = edge_number;
        phase_count[STATUS_FIGURE]++;
      end
      if (leg_transfer && phase_first[STATUS_FIGURE] >= 0 && offer_edge > phase_first[STATUS_FIGURE]) begin
        status_record_edge = offer_edge;
        status_records++;
      end
    end

    // Start a new segment at each reset after the first
    if (falls_seen > 1 && fall_edge + CLOSE_EDGE - 2 == edge_number) begin
      segment++;
      if (segment >= segment_start.size()) fail($sformatf("reset %0d has no R line in %s.exp", segment, test_name));
      $display("cycle %0d: reset %0d, %0d of %0d records of the segment arrived", edge_number, segment,
               next_record - segment_start[segment - 1], segment_end(segment - 1) - segment_start[segment - 1]);
      next_record = segment_start[segment];
    end

    have_previous = 1'b1;
    previous_rst_n = late_rst_n;
    previous_leg_valid = late_leg_valid;
    previous_leg_ready = late_leg_ready;
    previous_leg_data = late_leg_data;
  endtask

  // Check each clock edge
  always @(posedge clk) begin
    cycle++;
    if (have_sample) check_edge(cycle);
    if (cycle > RUN_CYCLES) fail($sformatf("watchdog: run exceeded %0d cycles", RUN_CYCLES));
  end

  // Drive leg_ready
  always @(posedge clk) begin
    int hold;
    #(period_ns * 0.3);
    if (any_phase()) begin
      leg_ready = 1'b1;
      ready_hold = 0;
    end else if (ready_hold > 0) begin
      ready_hold--;
    end else begin
      ready_state = advance(ready_state);
      if (long_backpressure) begin
        hold = int'(ready_state % 500);
        if (leg_ready) begin
          leg_ready = 1'b0;
          ready_hold = 100 + hold;
        end else begin
          leg_ready = 1'b1;
          ready_hold = 20 + hold / 2;
        end
      end else if (leg_ready && ready_state[7:4] == 4'd0) begin
        leg_ready = 1'b0;
        ready_hold = int'(ready_state[10:8]);
      end else begin
        leg_ready = 1'b1;
      end
    end
  end

  // Move to the drive point of the next cycle
  task automatic step();
    @(posedge clk);
    #(period_ns * 0.25);
  endtask

  function automatic logic [95:0] idle_data();
    logic [95:0] value;
    value = '0;
    for (int i = 0; i < 3; i++) begin
      data_state = advance(data_state);
      value = {value[63:0], data_state};
    end
    return value;
  endfunction

  // Close both packet links
  task automatic close_links();
    if (ev_valid) ev_data = idle_data();
    if (ord_valid) ord_data = idle_data();
    ev_valid = 1'b0;
    ord_valid = 1'b0;
  endtask

  task automatic idle(int cycles);
    close_links();
    repeat (cycles) step();
  endtask

  function automatic int random_gap();
    gap_state = advance(gap_state);
    case (gap_state[3:0])
      4'd0, 4'd1, 4'd2, 4'd3, 4'd4, 4'd5, 4'd6, 4'd7, 4'd8: return 0;
      4'd9, 4'd10, 4'd11, 4'd12: return 1 + int'(gap_state[9:8]);
      4'd13, 4'd14: return 4 + int'(gap_state[11:8]);
      default: return 16 + int'(gap_state[13:8]);
    endcase
  endfunction

  // Hold rst_n low for whole cycles
  // The request is asynchronous, so half of the resets fall after the
  // falling edge of clk, where a synchronizer has the least time to act.
  task automatic drive_reset(int cycles);
    bit late;
    string phase;
    gap_state = advance(gap_state);
    late = gap_state[4];
    phase = "early";
    if (late) phase = "late";
    if (late) #(period_ns * 0.35);
    $display("cycle %0d: rst_n low for %0d cycles, falling %s in the cycle", cycle, cycles, phase);
    rst_n = 1'b0;
    repeat (cycles) step();
    if (late) #(period_ns * 0.35);
    rst_n = 1'b1;
    skip_gap = 1'b1;
  endtask

  // Present one packet and wait for its transfer
  task automatic present(bit is_event, logic [95:0] packet, int line_number);
    int gap;
    int start;
    gap = (any_phase() || skip_gap) ? 0 : random_gap();
    skip_gap = 1'b0;
    if (gap > 0) idle(gap);
    if (is_event) begin
      if (ord_valid) ord_data = idle_data();
      ord_valid = 1'b0;
      ev_valid = 1'b1;
      ev_data = packet;
    end else begin
      if (ev_valid) ev_data = idle_data();
      ev_valid = 1'b0;
      ord_valid = 1'b1;
      ord_data = packet;
    end
    start = cycle;
    forever begin
      step();
      if (is_event && event_edge == cycle) break;
      if (!is_event && order_edge == cycle) break;
      if (cycle - start > STALL_CYCLES)
        fail($sformatf("watchdog: packet of %s.stim line %0d not accepted in %0d cycles", test_name, line_number, STALL_CYCLES));
    end
  endtask

  // Wait until the records of the segment are in, or the leg link is quiet
  task automatic wait_records(bit complete, int line_number);
    int last_count;
    int last_progress;
    last_count = records_received;
    last_progress = cycle;
    close_links();
    forever begin
      if (next_record == segment_end(segment)) break;
      if (!complete && quiet >= QUIET_CYCLES) break;
      step();
      if (records_received != last_count) begin
        last_count = records_received;
        last_progress = cycle;
      end
      if (cycle - last_progress > STALL_CYCLES) begin
        $display("  waiting  %s", describe(expected[next_record]));
        fail($sformatf("watchdog: record %0d (%s.exp line %0d) missing %0d cycles after the last one, at %s.stim line %0d",
                       next_record, test_name, expected_line[next_record], STALL_CYCLES, test_name, line_number));
      end
    end
  endtask

  // Start and close a figure phase
  task automatic begin_phase(int figure, int orders, int line_number);
    if (phase_active[figure]) fail($sformatf("%s.stim line %0d: phase %s begins twice", test_name, line_number, figure_name(figure)));
    close_links();
    phase_active[figure] = 1'b1;
    phase_count[figure] = 0;
    phase_first[figure] = -1;
    phase_last[figure] = -1;
    phase_orders[figure] = orders;
    phase_line[figure] = line_number;
    if (figure == FIRST_LEG_FIGURE) first_leg_edge = -1;
    if (figure == STATUS_FIGURE) begin
      status_record_edge = -1;
      status_records = 0;
    end
  endtask

  // Hold a status phase to its exact count
  task automatic end_status_phase(int line_number);
    int measured;
    wait_records(1'b0, line_number);
    close_links();
    phase_active[STATUS_FIGURE] = 1'b0;
    if (phase_first[STATUS_FIGURE] < 0 || status_records == 0)
      fail($sformatf("status_cycles phase of %s.stim line %0d measured nothing, %0d packets and no record",
                     test_name, phase_line[STATUS_FIGURE], phase_count[STATUS_FIGURE]));
    measured = status_record_edge - phase_first[STATUS_FIGURE];
    $display("cycle %0d: phase status_cycles at %s.stim line %0d measured %0d, expected %0d, over %0d packets and %0d records",
             cycle, test_name, phase_line[STATUS_FIGURE], measured, phase_orders[STATUS_FIGURE],
             phase_count[STATUS_FIGURE], status_records);
    if (measured != phase_orders[STATUS_FIGURE])
      fail($sformatf("status_cycles phase of %s.stim line %0d measured %0d cycles, expected %0d",
                     test_name, phase_line[STATUS_FIGURE], measured, phase_orders[STATUS_FIGURE]));
    figure_phases[STATUS_FIGURE]++;
  endtask

  task automatic end_phase(int figure, int line_number);
    real value;
    bit valid;
    if (!phase_active[figure]) fail($sformatf("%s.stim line %0d: phase %s ends without a begin", test_name, line_number, figure_name(figure)));
    if (figure == STATUS_FIGURE) begin
      end_status_phase(line_number);
      return;
    end
    if (figure != EVENT_FIGURE) wait_records(1'b0, line_number);
    close_links();
    valid = 1'b0;
    value = 0.0;
    case (figure)
      EVENT_FIGURE: if (phase_count[figure] >= 2) begin
        valid = 1'b1;
        value = real'(phase_last[figure] - phase_first[figure]) / real'(phase_count[figure] - 1);
      end
      JUDGE_FIGURE: if (phase_count[figure] >= 2 && phase_orders[figure] > 0) begin
        valid = 1'b1;
        value = real'(phase_last[figure] - phase_first[figure]) / real'(phase_orders[figure]);
      end
      default: if (phase_first[figure] >= 0 && first_leg_edge >= 0) begin
        valid = 1'b1;
        value = real'(first_leg_edge - phase_first[figure]);
      end
    endcase
    phase_active[figure] = 1'b0;
    if (!valid) begin
      $display("cycle %0d: phase %s at %s.stim line %0d measured nothing", cycle, figure_name(figure), test_name, line_number);
      soft_failures++;
      return;
    end
    $display("cycle %0d: phase %s at %s.stim line %0d measured %0.3f", cycle, figure_name(figure), test_name, line_number, value);
    if (figure_phases[figure] == 0 || value > figure_worst[figure]) figure_worst[figure] = value;
    figure_phases[figure]++;
  endtask

  // Run the case
  initial begin
    string stim_path;
    string expected_path;
    int hash;
    int reset_lines;
    int packets;
    bit is_event;

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL no +test=NAME given");
      $fatal(1, "no test");
    end
    if ($value$plusargs("seed=%d", seed)) begin end
    if ($value$plusargs("period_ns=%f", period_ns)) begin end
    if ($value$plusargs("cases=%s", case_folder)) begin end
    trace = $test$plusargs("trace");
    if (period_ns <= 0.0) fail("period_ns must be positive");
    long_backpressure = (test_name == "backpressure");

    // Seed each generator from the seed and the test name
    hash = seed;
    for (int i = 0; i < test_name.len(); i++) hash = hash * 31 + int'(test_name.getc(i));
    gap_state = advance(32'h9e3779b9 ^ hash);
    ready_state = advance(32'h85ebca6b ^ hash);
    data_state = advance(32'hc2b2ae35 ^ hash);
    if (gap_state == 0) gap_state = 1;
    if (ready_state == 0) ready_state = 1;
    if (data_state == 0) data_state = 1;

    stim_path = {case_folder, "/", test_name, ".stim"};
    expected_path = {case_folder, "/", test_name, ".exp"};
    read_stimulus(stim_path);
    read_expected(expected_path);
    reset_lines = 0;
    packets = 0;
    foreach (stim_kind[i]) begin
      if (stim_kind[i] == "R") reset_lines++;
      if (stim_kind[i] == "E" || stim_kind[i] == "O") packets++;
    end
    $display("aon_matcher_tb: test %s, seed %0d, period %0.3f ns, %0d packets, %0d resets, %0d expected records",
             test_name, seed, period_ns, packets, reset_lines, expected.size());
    if (reset_lines != segment_start.size() - 1)
      fail($sformatf("%s.stim has %0d resets but %s.exp has %0d R lines", test_name, reset_lines, test_name, segment_start.size() - 1));
    ev_data = idle_data();
    ord_data = idle_data();
    setup_done = 1'b1;

    // Reset the block
    step();
    gap_state = advance(gap_state);
    drive_reset(INITIAL_RESET_MIN + int'(gap_state[2:0]));

    // Play the commands
    foreach (stim_kind[i]) begin
      case (stim_kind[i])
        "E", "O": begin
          is_event = (stim_kind[i] == "E");
          present(is_event, stim_packet[i], stim_line[i]);
        end
        "W": idle(stim_count[i]);
        "D": begin
          wait_records(1'b0, stim_line[i]);
          $display("cycle %0d: drain at %s.stim line %0d, %0d records checked", cycle, test_name, stim_line[i], records_received);
          idle(stim_count[i]);
        end
        "R": begin
          idle(stim_delay[i]);
          drive_reset(stim_count[i]);
        end
        "F": begin
          if (stim_begin[i]) begin_phase(stim_figure[i], stim_delay[i], stim_line[i]);
          else end_phase(stim_figure[i], stim_line[i]);
        end
        default: fail("unknown command");
      endcase
    end

    // Drain the last records and watch for extra ones
    wait_records(1'b1, stim_line.size() > 0 ? stim_line[stim_line.size() - 1] : 0);
    idle(TAIL_CYCLES);
    if (blocked) fail("the run ended inside a reset or sweep");
    $display("cycle %0d: %0d events and %0d orders accepted, %0d records checked", cycle, events_accepted, orders_accepted, records_received);

    // Report the figures
    for (int figure = 0; figure < FIGURES; figure++) begin
      if (figure == STATUS_FIGURE) begin
        if (figure_phases[figure] > 0) $display("FIGURE %s %0d", figure_name(figure), figure_phases[figure]);
      end else if (figure_phases[figure] > 0) begin
        $display("FIGURE %s %0.3f", figure_name(figure), figure_worst[figure]);
        if (figure_worst[figure] > figure_limit(figure)) begin
          $display("figure %s is %0.3f, over its limit of %0.1f", figure_name(figure), figure_worst[figure], figure_limit(figure));
          soft_failures++;
        end
      end else if (test_name == "workload") begin
        $display("figure %s was not measured", figure_name(figure));
        soft_failures++;
      end
    end
    $display("FIGURE cycles %0d", cycle);
    if (soft_failures > 0) fail($sformatf("%0d figure checks failed", soft_failures));
    $display("BENCH PASS");
    $finish;
  end

endmodule
