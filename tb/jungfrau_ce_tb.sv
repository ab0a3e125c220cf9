// Jungfrau-CE top-level testbench

module jungfrau_ce_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // Vector limits
  localparam int MAX_FFT_BEATS = 1 << 17;
  localparam int MAX_DESCRIPTORS = 1 << 12;
  localparam int MAX_APB_OPS = 1 << 12;
  localparam int MAX_EXPECTED = 1 << 17;
  localparam int MAX_SLOTS = 256;
  localparam int MAX_UNITS = 1 << 14;
  localparam int UNIT_KEYS = 1 << 13;
  localparam int MAX_PRINTED_ERRORS = 25;
  localparam int MAX_HOLDS = 16;

  // Stream format
  localparam int UNIT_BEATS = 216;
  localparam int FULL_POOL_BEATS = 6912;
  localparam int PREROLL_BEATS = 24;
  localparam int RANDOM_SYMBOL_BEATS = 20;
  localparam int RANDOM_SLOT_BEATS = 240;
  localparam int QUEUE_DEPTH = 16;

  // Specified minimum reset lengths
  // rst_n's minimum of 6 apb_clk cycles is held as 60 clk cycles, its length at the specified clocks.
  localparam int CORE_RESET_CYCLES = 60;
  localparam int APB_RESET_CYCLES = 4;

  // Register map
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_POOL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] ADDRESS_CFG_STATE = 12'h010;
  localparam logic [31:0] POOL_RESET = 32'h0003_0492;
  localparam logic [31:0] POOL_ALTERNATE = 32'h0002_0924;
  localparam logic [31:0] POOL_HELD = 32'h0002_1248;
  localparam logic [31:0] STATUS_DESC_LATE = 32'h0000_0002;
  localparam logic [31:0] STATUS_FIELDS = 32'h0000_000F;
  localparam logic [31:0] CFG_CONFIGURED = 32'h0000_0002;

  // Script operations
  localparam logic [3:0] OP_WRITE = 4'd0;
  localparam logic [3:0] OP_READ = 4'd1;
  localparam logic [3:0] OP_WAIT_IRQ = 4'd2;
  localparam logic [3:0] OP_APB_RESET = 4'd3;

  // Held slot marks: the stall that shows a wait, the release of est_tready, and the bound on progress
  localparam int HELD_SETTLE_CYCLES = 300;
  localparam int HELD_RELEASE_CYCLES = 50;
  localparam int HELD_DEADLINE_CYCLES = 30000;

  // Run settings
  string test_name = "";
  string case_folder = "";
  int unsigned seed = 0;
  real clk_period = 1.0;
  real clk_first_edge = 0.5;
  real apb_period = 10.0;
  real apb_high = 5.0;
  real apb_low = 5.0;
  real apb_offset = 3.137;
  real core_reset_phase = 0.4;
  real apb_reset_phase = 0.45;
  bit run_workload = 1'b0;
  bit run_backpressure = 1'b0;
  bit run_core_reset = 1'b0;
  bit run_apb_reset = 1'b0;
  bit run_both_resets = 1'b0;
  bit run_apb_config = 1'b0;

  // Clocks, resets and ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_clk = 1'b0;
  logic apb_rst_n = 1'b0;
  logic [255:0] fft_tdata = '0;
  logic fft_tvalid = 1'b0;
  logic fft_tlast = 1'b0;
  logic [8:0] fft_tuser = '0;
  wire fft_tready;
  logic [63:0] desc_data = '0;
  logic desc_valid = 1'b0;
  wire desc_ready;
  wire [127:0] est_tdata;
  wire est_tvalid;
  wire est_tlast;
  wire [49:0] est_tuser;
  wire [3:0] est_tid;
  logic est_tready = 1'b1;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire apb_irq;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  // Vector files
  logic [31:0] count_mem [8];
  logic [283:0] fft_mem [MAX_FFT_BEATS];
  logic [95:0] desc_mem [MAX_DESCRIPTORS];
  logic [95:0] apb_mem [MAX_APB_OPS];
  logic [183:0] expect_mem [MAX_EXPECTED];
  logic [183:0] after_mem [MAX_EXPECTED];
  logic [63:0] slots_mem [MAX_SLOTS];
  int fft_count = 0;
  int desc_count = 0;
  int expect_count = 0;
  int after_count = 0;
  int apb_count = 0;
  int slot_count = 0;
  bit after_present = 1'b0;
  longint idle_total = 0;

  // Slots in stream order
  int slot_number [MAX_SLOTS];
  int slot_first_beat [MAX_SLOTS];
  int slot_last_dmrs [MAX_SLOTS];
  int slot_listed_beats [MAX_SLOTS];
  int slot_must_beats [MAX_SLOTS];
  int slot_optional_beats [MAX_SLOTS];
  int slot_seen_must [MAX_SLOTS];
  int slot_seen_optional [MAX_SLOTS];
  int slot_dmrs_cycle [MAX_SLOTS];
  int slot_done_cycle [MAX_SLOTS];
  int slot_mark_cycle [MAX_SLOTS];

  // Held slot marks
  int hold_count = 0;
  int hold_entry [MAX_HOLDS];
  int hold_stall_from [MAX_HOLDS];
  int hold_low_run [MAX_HOLDS];
  int hold_apb_left [MAX_HOLDS];
  int hold_offers_left [MAX_HOLDS];
  int hold_release_cycle [MAX_HOLDS];
  bit hold_settled [MAX_HOLDS];
  bit holds_loaded = 1'b0;

  // Expected work units
  int unit_count = 0;
  int unit_first [MAX_UNITS];
  int unit_length [MAX_UNITS];
  int unit_progress [MAX_UNITS];
  int unit_mismatches [MAX_UNITS];
  logic [31:0] unit_seen_offsets [MAX_UNITS];
  bit unit_from_after [MAX_UNITS];
  bit unit_must [MAX_UNITS];
  int unit_slot [MAX_UNITS];
  int unit_next [MAX_UNITS];
  int key_head [UNIT_KEYS];
  int key_tail [UNIT_KEYS];
  int must_total = 0;
  int must_seen = 0;
  int optional_seen = 0;

  // Reset plan
  int core_cut_earliest = -1;
  int core_cut_latest = -1;
  int core_cut_beat = -1;
  bit core_cut_armed = 1'b0;
  int core_cut_slot = -1;
  int apb_cut_earliest = -1;
  int apb_cut_latest = -1;
  bit core_cut_done = 1'b0;
  bit apb_cut_done = 1'b0;
  int core_release_cycle = 0;
  int sweep_count = 0;
  real sweep_offset [64];
  int queue_waiting = 0;
  int taken_at_first_handoff = -1;

  // Shared progress
  int file_beats_taken = 0;
  int descriptors_taken = 0;
  int preroll_taken = 0;
  int random_beats_taken = 0;
  int random_descriptors_taken = 0;
  int apb_ops_done = 0;
  int apb_next_op = 0;
  int apb_accesses = 0;
  int last_access_waits = 0;
  int est_beats_seen = 0;
  int unmatched_beats = 0;
  int mismatched_beats = 0;
  int offset_mismatches = 0;
  int data_mismatches = 0;
  int sweep_beats_seen = 0;
  int last_progress_cycle = 0;
  int watchdog_cycles = 200000;
  bit apb_initial_done = 1'b0;
  bit apb_script_done = 1'b0;
  bit stream_done = 1'b0;
  bit sweep_started = 1'b0;
  bit verdict_given = 1'b0;
  bit random_stopping = 1'b0;
  bit random_finished = 1'b0;
  bit matching_enabled = 1'b0;
  bit optional_allowed = 1'b1;
  bit sweep_reset_armed = 1'b0;
  bit sweep_reset_final = 1'b0;
  real sweep_reset_time = 0.0;
  logic [63:0] last_descriptor = '0;
  bit last_descriptor_valid = 1'b0;
  int lanes_reported = 0;
  logic [31:0] irq_enable_shadow = '0;
  int irq_quiet_edges = 0;
  bit final_status_scripted = 1'b0;

  // Monitor state
  int error_count = 0;
  string first_error = "";
  bit core_checks_enabled = 1'b0;
  bit apb_checks_enabled = 1'b0;
  int core_low_run = 0;
  int core_since_acting = 1000000;
  int apb_low_run = 0;
  int apb_since_acting = 1000000;
  bit captured_fft_tready = 1'b0;
  bit captured_desc_ready = 1'b0;
  bit captured_est_tvalid = 1'b0;
  logic [183:0] captured_est_beat = '0;
  logic [15:0] captured_scan_out = '0;
  bit captured_apb_pready = 1'b0;
  bit captured_apb_irq = 1'b0;
  bit hold_pending = 1'b0;
  logic [183:0] held_beat = '0;
  bit spacing_open = 1'b0;
  int taken_unit = -1;
  int previous_taken_unit = -1;
  int previous_taken_cycle = -1;
  int spacing_pairs = 0;
  int last_fft_ready_cycle = -1;
  int last_desc_ready_cycle = -1;
  int unsigned ready_random = 32'h1234_5678;
  int unsigned stream_random = 32'h8765_4321;
  int unsigned apb_random = 32'h0BAD_5EED;
  int stall_left = 0;

  // make offset-loop builds other lane counts; sign-off's bench takes the design as it stands
`ifdef BENCH_LANES
  jungfrau_ce #(.LANES(`BENCH_LANES)) dut (
`else
  jungfrau_ce dut (
`endif
    .clk(clk),
    .rst_n(rst_n),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .fft_tdata(fft_tdata),
    .fft_tvalid(fft_tvalid),
    .fft_tlast(fft_tlast),
    .fft_tuser(fft_tuser),
    .fft_tready(fft_tready),
    .desc_data(desc_data),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .est_tdata(est_tdata),
    .est_tvalid(est_tvalid),
    .est_tlast(est_tlast),
    .est_tuser(est_tuser),
    .est_tid(est_tid),
    .est_tready(est_tready),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .apb_irq(apb_irq),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Settings, time and random numbers

  function automatic void read_settings();
    int unsigned hash;
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 1.0;
    clk_first_edge = clk_period / 2.0;
    hash = 32'h811C_9DC5;
    for (int i = 0; i < test_name.len(); i++) begin
      hash = (hash ^ int'(test_name[i])) * 32'h0100_0193;
    end
    seed = hash;
    void'($value$plusargs("seed=%d", seed));

    // Vary the APB phase and period per run; the workload keeps exactly 10 ns.
    apb_offset = real'($rtoi((2.0137 + real'(seed % 6000) / 1000.0) * 1000.0)) / 1000.0;
    if (test_name == "workload") apb_period = 10.0;
    else apb_period = 10.0 + real'(1 + (seed >> 12) % 7) / 1000.0;
    apb_high = real'($rtoi(apb_period * 500.0)) / 1000.0;
    apb_low = apb_period - apb_high;
    core_reset_phase = 0.3 + real'((seed >> 16) % 40) / 100.0;
    apb_reset_phase = 0.3 + real'((seed >> 20) % 40) / 100.0;
    ready_random = seed | 32'h1;
    stream_random = (seed * 32'h9E37_79B9) | 32'h1;
    apb_random = (seed ^ 32'h5BD1_E995) | 32'h1;
  endfunction

  function automatic int unsigned next_random(inout int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic real clk_phase(real moment);
    real cycles;
    cycles = (moment - clk_first_edge) / clk_period;
    return cycles - $floor(cycles);
  endfunction

  function automatic real apb_phase(real moment);
    real cycles;
    cycles = (moment - apb_offset) / apb_period;
    return cycles - $floor(cycles);
  endfunction

  function automatic int cycle_now();
    return $rtoi(($realtime - clk_first_edge) / clk_period + 0.5);
  endfunction

  function automatic bit on_clk_edge();
    real phase;
    phase = clk_phase($realtime);
    return phase < 0.0001 || phase > 0.9999;
  endfunction

  function automatic bit on_apb_edge();
    real phase;
    phase = apb_phase($realtime);
    return phase < 0.0001 || phase > 0.9999;
  endfunction

  // Wait until a phase of the current or next clk cycle
  task automatic wait_clk_phase(input real phase);
    real target;
    target = clk_first_edge + ($floor(($realtime - clk_first_edge) / clk_period) + phase) * clk_period;
    if (target <= $realtime + 0.0001) target = target + clk_period;
    #(target - $realtime);
  endtask

  // Reporting

  function automatic void report_error(input string message);
    if (verdict_given) return;
    error_count++;
    if (error_count == 1) first_error = message;
    if (error_count <= MAX_PRINTED_ERRORS) $display("%t ERROR %s", $realtime, message);
    if (error_count == MAX_PRINTED_ERRORS) $display("%t further errors are counted but not printed", $realtime);
  endfunction

  function automatic void note(input string message);
    if (verdict_given) return;
    $display("%t %s", $realtime, message);
  endfunction

  function automatic string describe_beat(input logic [183:0] beat);
    return $sformatf("slot %0d tid %0d sub %0d symbol %0d pair %0d last %0b tau %0d omega %0d",
                     beat[178:175], beat[182:179], beat[174:172], beat[171:168], beat[167:161], beat[128],
                     $signed(beat[160:145]), $signed(beat[144:129]));
  endfunction

  function automatic string describe_elements(input logic [127:0] data);
    string text;
    text = "";
    for (int element = 0; element < 4; element++) begin
      text = {text, $sformatf(" e%0d=(%0d,%0d)", element, $signed(data[32 * element +: 16]),
                              $signed(data[32 * element + 16 +: 16]))};
    end
    return text;
  endfunction

  function automatic void print_missing_units(input int limit);
    int printed;
    logic [183:0] beat;
    printed = 0;
    for (int unit = 0; unit < unit_count && printed < limit; unit++) begin
      if (unit_must[unit] && unit_progress[unit] < unit_length[unit]) begin
        beat = unit_line(unit, unit_progress[unit]);
        note($sformatf("  missing: %0d of %0d beats of unit seen, next expected %s", unit_progress[unit],
                       unit_length[unit], describe_beat(beat)));
        printed++;
      end
    end
  endfunction

  function automatic void print_mismatched_units(input int limit);
    int printed;
    logic [183:0] first;
    printed = 0;
    for (int unit = 0; unit < unit_count && printed < limit; unit++) begin
      if (unit_mismatches[unit] > 0) begin
        first = unit_line(unit, 0);
        note($sformatf("  unit with wrong values: slot %0d tid %0d sub %0d symbols %0d to %0d: %0d of %0d beats wrong, tau %0d omega %0d expected, tau %0d omega %0d seen first",
                       first[178:175], first[182:179], first[174:172], first[171:168], first[171:168] + 2, unit_mismatches[unit],
                       unit_length[unit], $signed(first[160:145]), $signed(first[144:129]),
                       $signed(unit_seen_offsets[unit][31:16]), $signed(unit_seen_offsets[unit][15:0])));
        printed++;
      end
    end
  endfunction

  function automatic void print_summary();
    note($sformatf("summary of %s: fft beats %0d of %0d (pre-roll %0d, random %0d), descriptors %0d of %0d (random %0d)",
                   test_name, file_beats_taken, fft_count, preroll_taken, random_beats_taken, descriptors_taken,
                   desc_count, random_descriptors_taken));
    note($sformatf("summary of %s: estimate beats %0d seen, %0d of %0d required in place, %0d optional, %0d during the sweep, %0d unmatched",
                   test_name, est_beats_seen, must_seen, must_total, optional_seen, sweep_beats_seen, unmatched_beats));
    note($sformatf("summary of %s: %0d beats in place with wrong values (%0d with wrong tau or omega, %0d with wrong estimates)",
                   test_name, mismatched_beats, offset_mismatches, data_mismatches));
    print_mismatched_units(12);
    note($sformatf("summary of %s: %0d pairs of beats in consecutive cycles checked for their units", test_name, spacing_pairs));
    note($sformatf("summary of %s: APB script ops %0d of %0d, APB accesses %0d, errors %0d",
                   test_name, apb_ops_done, apb_count, apb_accesses, error_count));
  endfunction

  // Stop the run at once
  task automatic fail_now(input string message);
    report_error(message);
    if (error_count > MAX_PRINTED_ERRORS) $display("%t ERROR %s", $realtime, message);
    print_missing_units(5);
    print_summary();
    if (error_count > 1) $display("BENCH FAIL: %s; stopped on: %s", first_error, message);
    else $display("BENCH FAIL: %s", first_error);
    verdict_given = 1'b1;
    $finish;
  endtask

  // Clocks

  initial begin
    read_settings();
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    read_settings();
    #(apb_offset);
    forever begin
      apb_clk = 1'b1;
      #(apb_high);
      apb_clk = 1'b0;
      #(apb_low);
    end
  end

  // Vector loading

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic logic [183:0] unit_line(input int unit, input int offset);
    if (unit_from_after[unit]) return after_mem[unit_first[unit] + offset];
    return expect_mem[unit_first[unit] + offset];
  endfunction

  function automatic int beat_position(input logic [183:0] beat);
    int symbol;
    symbol = int'(beat[171:168]);
    return ((symbol - 1) % 3) * 72 + int'(beat[167:161]);
  endfunction

  function automatic int beat_key(input logic [183:0] beat);
    int symbol;
    symbol = int'(beat[171:168]);
    return int'({beat[178:175], beat[182:179], beat[174:172], 2'((symbol - 1) / 3)});
  endfunction

  function automatic bit beat_well_formed(input logic [183:0] beat);
    int symbol;
    symbol = int'(beat[171:168]);
    return symbol >= 1 && symbol <= 12 && beat[167:161] <= 7'd71;
  endfunction

  // Split a list of expected beats into work units
  function automatic string add_units(input bit from_after, input int count, input bit skip_after_slots,
                                      input bit [15:0] after_slots);
    int previous_key;
    int previous_position;
    int cursor;
    int unit;
    int key;
    int position;
    int entry;
    logic [183:0] beat;
    previous_key = -1;
    previous_position = -1;
    cursor = 0;
    unit = -1;
    for (int line = 0; line < count; line++) begin
      beat = from_after ? after_mem[line] : expect_mem[line];
      if (beat[183] !== 1'b0) return $sformatf("line %0d has a set pad bit", line);
      if (!beat_well_formed(beat)) return $sformatf("line %0d is no estimate position: %s", line, describe_beat(beat));
      position = beat_position(beat);
      key = beat_key(beat);
      if (beat[128] !== (position == UNIT_BEATS - 1)) return $sformatf("line %0d has tlast %0b at unit position %0d", line, beat[128], position);
      if (skip_after_slots && after_slots[beat[178:175]]) continue;

      // Start a unit where the key or the sequence breaks
      if (key != previous_key || position == 0 || position != previous_position + 1) begin
        if (unit_count >= MAX_UNITS) return "too many work units";
        entry = -1;
        for (int candidate = cursor; candidate < slot_count; candidate++) begin
          if (slot_number[candidate] == int'(beat[178:175])) begin
            entry = candidate;
            break;
          end
        end
        if (entry < 0) return $sformatf("line %0d names slot %0d, which slots.mem does not list from entry %0d on", line, beat[178:175], cursor);
        if (!from_after) cursor = entry;
        unit = unit_count;
        unit_count++;
        unit_first[unit] = line;
        unit_length[unit] = 0;
        unit_progress[unit] = 0;
        unit_mismatches[unit] = 0;
        unit_seen_offsets[unit] = '0;
        unit_from_after[unit] = from_after;
        unit_slot[unit] = entry;
        unit_next[unit] = -1;
        if (key_head[key] < 0) key_head[key] = unit;
        else unit_next[key_tail[key]] = unit;
        key_tail[key] = unit;
      end
      unit_length[unit]++;
      previous_key = key;
      previous_position = position;
    end
    return "";
  endfunction

  // Read holds.mem: per line, the slot entry from whose first beat est_tready is held low (all ones
  // for none) and the slot entry whose mark must wait
  task automatic load_holds();
    logic [63:0] holds_mem [MAX_HOLDS];
    string path;
    int h;
    path = {case_folder, "/holds.mem"};
    if (!file_exists(path)) fail_now($sformatf("%s is missing", path));
    for (int i = 0; i < MAX_HOLDS; i++) holds_mem[i] = '1;
    $readmemh(path, holds_mem);
    if (hold_count < MAX_HOLDS && holds_mem[hold_count] !== '1) fail_now("holds.mem is longer than count.mem says");
    for (h = 0; h < hold_count; h++) begin
      if (holds_mem[h] === '1) fail_now($sformatf("holds.mem line %0d is missing", h));
      hold_entry[h] = int'(holds_mem[h][31:0]);
      hold_stall_from[h] = holds_mem[h][63:32] == 32'hFFFF_FFFF ? -1 : int'(holds_mem[h][63:32]);
      if (hold_entry[h] >= slot_count || hold_stall_from[h] >= hold_entry[h]) fail_now($sformatf("holds.mem line %0d names slot entries %0d and %0d", h, hold_stall_from[h], hold_entry[h]));
      hold_low_run[h] = 0;
      hold_apb_left[h] = 0;
      hold_offers_left[h] = 0;
      hold_release_cycle[h] = -1;
      hold_settled[h] = 1'b0;
    end
    for (int op = 0; op < apb_count; op++) begin
      h = hold_of_due(int'(apb_mem[op][95:64]));
      if (h >= 0) hold_apb_left[h]++;
    end
    for (int descriptor = 0; descriptor < desc_count; descriptor++) begin
      h = hold_of_due(int'(desc_mem[descriptor][95:64]));
      if (h >= 0) hold_offers_left[h]++;
    end
    for (h = 0; h < hold_count; h++) begin
      note($sformatf("plan: slot %0d's mark must wait for a half; %0d APB steps, then %0d descriptors, are made while it waits%s",
                     slot_number[hold_entry[h]], hold_apb_left[h], hold_offers_left[h],
                     hold_stall_from[h] < 0 ? "" : $sformatf(", with est_tready low from the first beat of slot %0d until they are taken", slot_number[hold_stall_from[h]])));
    end
    holds_loaded = 1'b1;
  endtask

  // Find the held mark whose wait an offer or step due at this count belongs to
  function automatic int hold_of_due(input int due);
    for (int h = 0; h < hold_count; h++) begin
      if (due == slot_first_beat[hold_entry[h]] + 1) return h;
    end
    return -1;
  endfunction

  task automatic load_vectors();
    string path;
    string problem;
    int marks;
    bit [15:0] after_slots;
    bit [15:0] seen_numbers;
    case_folder = {"tests/cases/", test_name};
    note($sformatf("run %s: loading %s, clk %.3f ns, apb_clk %.3f ns from %.3f ns, seed %0d",
                   test_name, case_folder, clk_period, apb_period, apb_offset, seed));

    // Read the line counts
    path = {case_folder, "/count.mem"};
    if (!file_exists(path)) fail_now($sformatf("%s is missing", path));
    for (int i = 0; i < 8; i++) count_mem[i] = '1;
    $readmemh(path, count_mem);
    if (count_mem[4] === '1) fail_now($sformatf("%s has no fifth line (slots.mem lines)", path));
    fft_count = int'(count_mem[0]);
    desc_count = int'(count_mem[1]);
    expect_count = int'(count_mem[2]);
    apb_count = int'(count_mem[3]);
    slot_count = int'(count_mem[4]);
    if (fft_count < 1 || fft_count > MAX_FFT_BEATS) fail_now($sformatf("fft.mem count %0d out of range", fft_count));
    if (desc_count < 0 || desc_count > MAX_DESCRIPTORS) fail_now($sformatf("desc.mem count %0d out of range", desc_count));
    if (expect_count < 0 || expect_count > MAX_EXPECTED) fail_now($sformatf("expect.mem count %0d out of range", expect_count));
    if (apb_count < 0 || apb_count > MAX_APB_OPS) fail_now($sformatf("apb.mem count %0d out of range", apb_count));
    if (slot_count < 1 || slot_count > MAX_SLOTS) fail_now($sformatf("slots.mem count %0d out of range", slot_count));

    // Read the FFT stream
    path = {case_folder, "/fft.mem"};
    if (!file_exists(path)) fail_now($sformatf("%s is missing", path));
    for (int i = 0; i < MAX_FFT_BEATS; i++) fft_mem[i] = '1;
    $readmemh(path, fft_mem);
    for (int i = 0; i < fft_count; i++) begin
      if (fft_mem[i][283:282] !== 2'b00) fail_now($sformatf("fft.mem line %0d is short or has pad bits set", i));
      idle_total += longint'(fft_mem[i][281:266]);
    end
    if (fft_count < MAX_FFT_BEATS && fft_mem[fft_count] !== '1) fail_now("fft.mem is longer than count.mem says");

    // Read descriptors and the APB script
    for (int i = 0; i < MAX_DESCRIPTORS; i++) desc_mem[i] = '1;
    if (desc_count > 0) begin
      path = {case_folder, "/desc.mem"};
      if (!file_exists(path)) fail_now($sformatf("%s is missing", path));
      $readmemh(path, desc_mem);
      if (desc_count < MAX_DESCRIPTORS && desc_mem[desc_count] !== '1) fail_now("desc.mem is longer than count.mem says");
    end
    for (int i = 0; i < MAX_APB_OPS; i++) apb_mem[i] = '1;
    if (apb_count > 0) begin
      path = {case_folder, "/apb.mem"};
      if (!file_exists(path)) fail_now($sformatf("%s is missing", path));
      $readmemh(path, apb_mem);
      for (int i = 0; i < apb_count; i++) begin
        if (apb_mem[i][15:1] !== '0 || apb_mem[i][63:60] > OP_APB_RESET) fail_now($sformatf("apb.mem line %0d is not an operation: %h", i, apb_mem[i]));
      end
      if (apb_count < MAX_APB_OPS && apb_mem[apb_count] !== '1) fail_now("apb.mem is longer than count.mem says");
    end

    // Read the slots and match them to the slot marks
    path = {case_folder, "/slots.mem"};
    if (!file_exists(path)) fail_now($sformatf("%s is missing", path));
    for (int i = 0; i < MAX_SLOTS; i++) slots_mem[i] = '1;
    $readmemh(path, slots_mem);
    if (slot_count < MAX_SLOTS && slots_mem[slot_count] !== '1) fail_now("slots.mem is longer than count.mem says");
    marks = 0;
    for (int i = 0; i < fft_count; i++) begin
      if (fft_mem[i][265]) begin
        if (marks < slot_count) slot_first_beat[marks] = i;
        marks++;
      end
    end
    if (marks != slot_count) fail_now($sformatf("fft.mem has %0d slot marks and slots.mem %0d slots", marks, slot_count));
    seen_numbers = '0;
    for (int entry = 0; entry < slot_count; entry++) begin
      if (slots_mem[entry][59:56] !== 4'h0) fail_now($sformatf("slots.mem line %0d has pad bits set", entry));
      slot_number[entry] = int'(slots_mem[entry][63:60]);
      slot_listed_beats[entry] = int'(slots_mem[entry][55:32]);
      slot_last_dmrs[entry] = int'(slots_mem[entry][31:0]);
      slot_must_beats[entry] = 0;
      slot_optional_beats[entry] = 0;
      slot_seen_must[entry] = 0;
      slot_seen_optional[entry] = 0;
      slot_dmrs_cycle[entry] = -1;
      slot_done_cycle[entry] = -1;
      slot_mark_cycle[entry] = -1;
      if (int'(fft_mem[slot_first_beat[entry]][264:261]) != slot_number[entry]) fail_now($sformatf("slots.mem line %0d names slot %0d, its mark in fft.mem slot %0d", entry, slot_number[entry], fft_mem[slot_first_beat[entry]][264:261]));
      if (slot_last_dmrs[entry] < slot_first_beat[entry] || slot_last_dmrs[entry] >= fft_count || (entry + 1 < slot_count && slot_last_dmrs[entry] >= slot_first_beat[entry + 1])) fail_now($sformatf("slots.mem line %0d: last DMRS beat %0d lies outside its slot", entry, slot_last_dmrs[entry]));
      if ((run_core_reset || run_apb_reset || run_both_resets) && seen_numbers[slot_number[entry]]) fail_now($sformatf("slot number %0d repeats in a reset run", slot_number[entry]));
      seen_numbers[slot_number[entry]] = 1'b1;
    end

    // Read the expected estimates
    for (int i = 0; i < MAX_EXPECTED; i++) expect_mem[i] = '1;
    if (expect_count > 0) begin
      path = {case_folder, "/expect.mem"};
      if (!file_exists(path)) fail_now($sformatf("%s is missing", path));
      $readmemh(path, expect_mem);
      if (expect_count < MAX_EXPECTED && expect_mem[expect_count] !== '1) fail_now("expect.mem is longer than count.mem says");
    end
    for (int i = 0; i < MAX_EXPECTED; i++) after_mem[i] = '1;
    path = {case_folder, "/expect_after.mem"};
    after_present = file_exists(path) && run_core_reset;
    if (file_exists(path) && !run_core_reset) note("expect_after.mem is not used: this run's resets do not cut the core's traffic, so every beat of expect.mem must appear");
    after_count = 0;
    after_slots = '0;
    if (after_present) begin
      $readmemh(path, after_mem);
      while (after_count < MAX_EXPECTED && after_mem[after_count][183] === 1'b0) begin
        after_slots[after_mem[after_count][178:175]] = 1'b1;
        after_count++;
      end
    end

    // Read the held slot marks and count what waits on each
    hold_count = count_mem[5] === '1 ? 0 : int'(count_mem[5]);
    if (hold_count < 0 || hold_count > MAX_HOLDS) fail_now($sformatf("holds.mem count %0d out of range", hold_count));
    if (hold_count > 0) load_holds();

    // Build the work units
    for (int key = 0; key < UNIT_KEYS; key++) begin
      key_head[key] = -1;
      key_tail[key] = -1;
    end
    unit_count = 0;
    if (after_present) begin
      problem = add_units(1'b1, after_count, 1'b0, '0);
      if (problem != "") fail_now({"expect_after.mem: ", problem});
      for (int unit = 0; unit < unit_count; unit++) unit_must[unit] = 1'b1;
      problem = add_units(1'b0, expect_count, 1'b1, after_slots);
      if (problem != "") fail_now({"expect.mem: ", problem});
    end else begin
      problem = add_units(1'b0, expect_count, 1'b0, '0);
      if (problem != "") fail_now({"expect.mem: ", problem});
      for (int unit = 0; unit < unit_count; unit++) unit_must[unit] = 1'b1;
    end
    note($sformatf("run %s: %0d FFT beats (%0d idle cycles), %0d descriptors, %0d expected beats%s, %0d APB ops, %0d slots, %0d work units",
                   test_name, fft_count, idle_total, desc_count, expect_count,
                   after_present ? $sformatf(" and %0d after the reset", after_count) : "", apb_count, slot_count, unit_count));
  endtask

  // Decide which beats must appear and where the resets fall
  task automatic plan_run();
    int cut_entry;
    int first_after;
    logic [95:0] line;

    // Place the core reset in the middle of the slot before the first whole one
    if (run_core_reset) begin
      if (slot_count < 2) fail_now("core_reset needs at least two slots");
      if (after_present) begin
        first_after = slot_count;
        for (int unit = 0; unit < unit_count; unit++) begin
          if (unit_from_after[unit] && unit_slot[unit] < first_after) first_after = unit_slot[unit];
        end
        if (first_after == 0 || first_after >= slot_count) fail_now("expect_after.mem leaves no slot to cut before it");
        cut_entry = first_after - 1;
      end else begin
        cut_entry = (slot_count >= 3) ? 1 : 0;
        for (int unit = 0; unit < unit_count; unit++) unit_must[unit] = (unit_slot[unit] > cut_entry);
      end
      core_cut_slot = cut_entry;
      core_cut_latest = slot_first_beat[cut_entry + 1];
      for (int descriptor = 0; descriptor < desc_count; descriptor++) begin
        line = desc_mem[descriptor];
        for (int entry = cut_entry + 1; entry < slot_count; entry++) begin
          if (int'(line[3:0]) == slot_number[entry] && int'(line[95:64]) < core_cut_latest) core_cut_latest = int'(line[95:64]);
        end
      end
      core_cut_earliest = slot_first_beat[cut_entry] + 288;
      if (core_cut_earliest > core_cut_latest) core_cut_earliest = core_cut_latest;
      if (core_cut_latest <= slot_first_beat[cut_entry]) fail_now($sformatf("a descriptor of a slot after slot %0d is due before that slot starts", slot_number[cut_entry]));

      // Cut while estimates flow, between the earliest and latest beats
      note($sformatf("plan: core reset in slot %0d, between FFT beats %0d and %0d, once estimates flow; slots after it must be whole",
                     slot_number[cut_entry], core_cut_earliest, core_cut_latest));
    end

    // Place the APB reset while estimates flow, before the next descriptors
    if (run_apb_reset) begin
      apb_cut_earliest = slot_last_dmrs[0] + 1;
      apb_cut_latest = slot_count >= 2 ? slot_first_beat[1] + (fft_count - slot_first_beat[1]) / 2 : fft_count - 1;
      for (int descriptor = 0; descriptor < desc_count; descriptor++) begin
        if (int'(desc_mem[descriptor][95:64]) > apb_cut_earliest && int'(desc_mem[descriptor][95:64]) < apb_cut_latest) apb_cut_latest = int'(desc_mem[descriptor][95:64]);
      end
      note($sformatf("plan: APB reset between FFT beats %0d and %0d, once estimates flow", apb_cut_earliest, apb_cut_latest));
    end

    // Sweep the double reset over the POOL write and its crossing
    if (run_both_resets) begin
      sweep_count = 0;
      sweep_offset[sweep_count++] = -12.0;
      for (int step = -2; step <= 30; step++) sweep_offset[sweep_count++] = real'(step);
      for (int step = 35; step <= 65; step += 5) sweep_offset[sweep_count++] = real'(step);
      note($sformatf("plan: %0d double resets swept from %.1f to %.1f ns after a POOL write completes", sweep_count, sweep_offset[0], sweep_offset[sweep_count - 1]));
    end

    // Count the leading descriptors that must wait at the head while the first slot is written
    queue_waiting = 0;
    while (queue_waiting < desc_count && int'(desc_mem[queue_waiting][3:0]) == slot_number[0] &&
           int'(desc_mem[queue_waiting][95:64]) > slot_first_beat[0] &&
           int'(desc_mem[queue_waiting][95:64]) + 64 <= slot_last_dmrs[0]) begin
      queue_waiting++;
    end
    if (queue_waiting > QUEUE_DEPTH + 1) note($sformatf("plan: %0d descriptors wait for slot %0d, so the block must take %0d and leave the rest on the port until the handoff", queue_waiting, slot_number[0], QUEUE_DEPTH + 1));

    // Count required and optional beats per slot
    must_total = 0;
    for (int unit = 0; unit < unit_count; unit++) begin
      if (unit_must[unit]) begin
        slot_must_beats[unit_slot[unit]] += unit_length[unit];
        must_total += unit_length[unit];
      end else begin
        slot_optional_beats[unit_slot[unit]] += unit_length[unit];
      end
    end

    // Hold the vector files to one another where no reset cuts
    if (!after_present && !run_core_reset) begin
      for (int entry = 0; entry < slot_count; entry++) begin
        if (slot_must_beats[entry] != slot_listed_beats[entry]) fail_now($sformatf("slot %0d: slots.mem lists %0d beats, expect.mem holds %0d", slot_number[entry], slot_listed_beats[entry], slot_must_beats[entry]));
      end
    end

    // Note the final STATUS expectation
    final_status_scripted = 1'b0;
    for (int op = 0; op < apb_count; op++) begin
      if (apb_is_end_op(op) && apb_mem[op][63:60] == OP_READ && apb_mem[op][59:50] == ADDRESS_STATUS[11:2]) final_status_scripted = 1'b1;
    end
    watchdog_cycles = 200000 + 3 * (fft_count + int'(idle_total)) + (run_backpressure ? 8 : 3) * expect_count + (run_both_resets ? 250000 : 0) + (run_core_reset ? 600000 : 0);
    note($sformatf("plan: %0d beats required, watchdog at %0d cycles", must_total, watchdog_cycles));
  endtask

  // Estimate matching

  function automatic void take_est_beat(input logic [183:0] beat, input int cycle);
    int key;
    int position;
    int by_position;
    int exact_must;
    int exact_optional;
    int chosen;
    int entry;
    logic [183:0] expected;
    est_beats_seen++;
    last_progress_cycle = cycle;
    taken_unit = -1;
    if (!matching_enabled) begin
      sweep_beats_seen++;
      return;
    end
    if (!beat_well_formed(beat)) begin
      unmatched_beats++;
      report_error($sformatf("estimate beat with no valid position: %s", describe_beat(beat)));
      return;
    end
    key = beat_key(beat);
    position = beat_position(beat);

    // Find the unit whose next beat this is
    by_position = -1;
    exact_must = -1;
    exact_optional = -1;
    for (int unit = key_head[key]; unit >= 0; unit = unit_next[unit]) begin
      if (unit_progress[unit] < unit_length[unit]) begin
        expected = unit_line(unit, unit_progress[unit]);
        if (beat_position(expected) == position) begin
          if (by_position < 0) by_position = unit;
          if (expected == beat) begin
            if (unit_must[unit] && exact_must < 0) exact_must = unit;
            if (!unit_must[unit] && exact_optional < 0) exact_optional = unit;
          end
        end
      end
    end
    chosen = exact_must;
    if (chosen < 0 && exact_optional >= 0 && optional_allowed) chosen = exact_optional;

    // Report a beat whose position is due but whose values differ, and count it in its place
    if (chosen < 0 && exact_optional < 0 && by_position >= 0) begin
      expected = unit_line(by_position, unit_progress[by_position]);
      mismatched_beats++;
      if (expected[160:129] != beat[160:129]) offset_mismatches++;
      if (expected[127:0] != beat[127:0]) data_mismatches++;
      if (unit_mismatches[by_position] == 0) unit_seen_offsets[by_position] = beat[160:129];
      unit_mismatches[by_position]++;
      report_error($sformatf("estimate mismatch at cycle %0d: expected %s tid %0d data%s; seen %s tid %0d data%s",
                             cycle, describe_beat(expected), expected[182:179], describe_elements(expected[127:0]),
                             describe_beat(beat), beat[182:179], describe_elements(beat[127:0])));
      chosen = by_position;
    end

    // Count the beat against its unit
    if (chosen >= 0) begin
      taken_unit = chosen;
      unit_progress[chosen]++;
      entry = unit_slot[chosen];
      if (unit_must[chosen]) begin
        must_seen++;
        slot_seen_must[entry]++;
        if (slot_seen_must[entry] == slot_must_beats[entry]) begin
          slot_done_cycle[entry] = cycle;
          note($sformatf("slot %0d done: %0d beats, last at cycle %0d, %0d cycles after its last DMRS beat; %0d of %0d required beats seen",
                         slot_number[entry], slot_seen_must[entry], cycle,
                         slot_dmrs_cycle[entry] >= 0 ? cycle - slot_dmrs_cycle[entry] : -1, must_seen, must_total));
        end
      end else begin
        optional_seen++;
        slot_seen_optional[entry]++;
      end
      return;
    end

    // Explain a beat that matches nothing
    unmatched_beats++;
    if (exact_optional >= 0) begin
      report_error($sformatf("beat of slot %0d, cut by the core reset, appeared after the reset: %s", beat[178:175], describe_beat(beat)));
    end else if (key_head[key] >= 0) begin
      report_error($sformatf("estimate beat out of order or repeated at cycle %0d: %s", cycle, describe_beat(beat)));
    end else begin
      report_error($sformatf("unexpected estimate beat at cycle %0d: %s", cycle, describe_beat(beat)));
    end
  endfunction

  // Look for another unit of the same key in progress
  // Duplicate transmitters can run units of one key on two lanes at once.
  function automatic bit unit_alone(input int unit);
    int key;
    key = beat_key(unit_line(unit, 0));
    for (int other = key_head[key]; other >= 0; other = unit_next[other]) begin
      if (other != unit && unit_progress[other] > 0 && unit_progress[other] < unit_length[other]) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Check that beats of one unit are not in consecutive cycles
  function automatic void check_spacing(input int cycle);
    if (taken_unit < 0) return;
    if (spacing_open && previous_taken_cycle == cycle - 1 && previous_taken_unit >= 0) begin
      spacing_pairs++;
      if (taken_unit == previous_taken_unit && unit_alone(taken_unit)) begin
        report_error($sformatf("two beats of one unit at cycles %0d and %0d, with no beat held on the port since est_tvalid was last low: %s",
                               cycle - 1, cycle, describe_beat(unit_line(taken_unit, unit_progress[taken_unit] - 1))));
      end
    end
  endfunction

  // Core clock monitor: capture outputs before each edge, judge them at the edge

  always begin
    @(posedge clk);
    judge_clk_edge();
    #(clk_period * 0.9);
    captured_fft_tready = fft_tready;
    captured_desc_ready = desc_ready;
    captured_est_tvalid = est_tvalid;
    captured_est_beat = {1'b0, est_tid, est_tuser, est_tlast, est_tdata};
    captured_scan_out = scan_out;
  end

  function automatic void judge_clk_edge();
    int cycle;
    bit reset_window;
    bit cleared_window;
    cycle = cycle_now();

    // Track the core reset as the design sees it
    if (!rst_n) core_low_run++;
    else core_low_run = 0;
    if (core_low_run >= 4) core_since_acting = 0;
    else if (core_since_acting < 1000000) core_since_acting++;
    if (core_low_run >= 5) core_checks_enabled = 1'b1;
    if (!core_checks_enabled) return;
    reset_window = core_low_run >= 4 || core_since_acting <= 3;
    cleared_window = core_low_run >= 5 || (core_since_acting >= 1 && core_since_acting <= 3);

    // Check ready outputs while the core reset acts
    if (reset_window && captured_fft_tready) report_error($sformatf("fft_tready high at cycle %0d while the core reset acts", cycle));
    if (reset_window && captured_desc_ready) report_error($sformatf("desc_ready high at cycle %0d while the core reset acts", cycle));
    if (cleared_window && captured_est_tvalid) report_error($sformatf("est_tvalid high at cycle %0d after the core reset acted", cycle));
    if (captured_scan_out !== '0) report_error($sformatf("scan_out %h at cycle %0d in functional mode", captured_scan_out, cycle));
    if (captured_fft_tready) last_fft_ready_cycle = cycle;
    if (captured_desc_ready) last_desc_ready_cycle = cycle;
    track_holds();

    // Check that a beat not taken stays on the port
    if (hold_pending && core_low_run == 0 && core_since_acting > 4) begin
      if (!captured_est_tvalid) report_error($sformatf("est_tvalid dropped at cycle %0d a beat that was not taken: %s", cycle, describe_beat(held_beat)));
      else if (captured_est_beat != held_beat) report_error($sformatf("held beat changed at cycle %0d from %s tid %0d data%s to %s tid %0d data%s", cycle,
                                                                     describe_beat(held_beat), held_beat[182:179], describe_elements(held_beat[127:0]),
                                                                     describe_beat(captured_est_beat), captured_est_beat[182:179], describe_elements(captured_est_beat[127:0])));
    end

    // Take a beat and check its spacing from the one before
    if (!captured_est_tvalid) spacing_open = 1'b1;
    if (captured_est_tvalid && !est_tready) spacing_open = 1'b0;
    if (captured_est_tvalid && est_tready) begin
      take_est_beat(captured_est_beat, cycle);
      check_spacing(cycle);
      previous_taken_unit = taken_unit;
      previous_taken_cycle = cycle;
    end
    hold_pending = captured_est_tvalid && !est_tready;
    held_beat = captured_est_beat;
  endfunction

  // Check that clk-domain outputs change only at clk edges
  always @(est_tvalid or est_tdata or est_tlast or est_tuser or est_tid or fft_tready or desc_ready) begin
    if (core_checks_enabled && !on_clk_edge()) begin
      report_error($sformatf("a clk-domain output changed between clk edges (phase %.3f): an output depends on an input or on another clock", clk_phase($realtime)));
    end
  end

  always @(apb_irq) begin
    if (apb_checks_enabled && !on_apb_edge()) begin
      report_error($sformatf("apb_irq changed between apb_clk edges (phase %.3f)", apb_phase($realtime)));
    end
  end

  // APB clock monitor

  always begin
    @(posedge apb_clk);
    judge_apb_edge();
    #(apb_period * 0.9);
    captured_apb_pready = apb_pready;
    captured_apb_irq = apb_irq;
  end

  function automatic void judge_apb_edge();
    bit reset_window;
    bit waits_allowed;
    if (!apb_rst_n) apb_low_run++;
    else apb_low_run = 0;
    if (apb_low_run >= 4) apb_since_acting = 0;
    else if (apb_since_acting < 1000000) apb_since_acting++;
    if (apb_low_run >= 5) apb_checks_enabled = 1'b1;
    if (!apb_checks_enabled) return;
    reset_window = apb_low_run >= 4 || apb_since_acting <= 3;
    waits_allowed = apb_low_run > 0 || apb_since_acting <= 6;

    // Check pready in and out of reset
    if (reset_window && captured_apb_pready) report_error("apb_pready high while the APB reset acts");
    if (apb_psel && apb_penable && !captured_apb_pready && !waits_allowed) report_error($sformatf("APB wait state outside reset at address %h", apb_paddr));

    // Check that the interrupt stays low while every enable is clear
    if (irq_enable_shadow[3:0] == 4'h0) irq_quiet_edges++;
    else irq_quiet_edges = 0;
    if (irq_quiet_edges >= 3 && captured_apb_irq) report_error("apb_irq high while IRQ_ENABLE is 0");
  endfunction

  // Estimate back-pressure

  always begin
    wait (run_backpressure || (run_both_resets && sweep_started && !random_finished));
    @(posedge clk);
    #(clk_period * 0.25);
    if (run_backpressure || (run_both_resets && !random_finished)) begin
      if (stall_left > 0) begin
        stall_left--;
        est_tready = 1'b0;
      end else if (next_random(ready_random) % 600 == 0) begin
        stall_left = 10 + int'(next_random(ready_random) % 90);
        est_tready = 1'b0;
      end else begin
        est_tready = (next_random(ready_random) % 8) < 5;
      end
    end else begin
      est_tready = 1'b1;
    end
  end

  // FFT and descriptor streams

  function automatic bit apb_is_end_op(input int op);
    return int'(apb_mem[op][95:64]) >= fft_count;
  endfunction

  // Hold the FFT stream at a beat that a scripted APB access must precede
  function automatic bit fft_held(input int beat);
    logic [95:0] line;
    if (!apb_initial_done) return 1'b1;
    if (run_core_reset && !core_cut_done && (core_cut_armed || beat >= core_cut_latest)) return 1'b1;
    if (apb_next_op >= apb_count) return 1'b0;
    line = apb_mem[apb_next_op];
    if (apb_is_end_op(apb_next_op) || line[63:60] == OP_WAIT_IRQ || hold_of_due(int'(line[95:64])) >= 0) return 1'b0;
    return int'(line[95:64]) <= beat;
  endfunction

  // Release an offer of a held mark's wait once the wait shows and the wait's APB steps are done
  function automatic bit descriptor_released(input int descriptor);
    int h;
    h = hold_of_due(int'(desc_mem[descriptor][95:64]));
    return h < 0 || (hold_settled[h] && hold_apb_left[h] == 0);
  endfunction

  function automatic int descriptor_due(input int descriptor);
    int due;
    due = int'(desc_mem[descriptor][95:64]);
    return due > fft_count ? fft_count : due;
  endfunction

  function automatic void drive_file_beat(input int beat);
    fft_tdata = fft_mem[beat][255:0];
    fft_tlast = fft_mem[beat][256];
    fft_tuser = fft_mem[beat][265:257];
    fft_tvalid = 1'b1;
  endfunction

  function automatic void file_beat_taken(input int beat, input int cycle);
    file_beats_taken++;
    last_progress_cycle = cycle;
    for (int entry = 0; entry < slot_count; entry++) begin
      if (slot_first_beat[entry] == beat) note($sformatf("slot %0d: first beat (FFT beat %0d) taken at cycle %0d", slot_number[entry], beat, cycle));
      if (slot_first_beat[entry] == beat) slot_mark_cycle[entry] = cycle;
      if (slot_last_dmrs[entry] == beat) slot_dmrs_cycle[entry] = cycle;
      if (slot_last_dmrs[entry] == beat && entry == 0) taken_at_first_handoff = descriptors_taken;
    end
  endfunction

  function automatic int slot_of_beat(input int beat);
    int found;
    found = 0;
    for (int entry = 0; entry < slot_count; entry++) begin
      if (slot_first_beat[entry] <= beat) found = entry;
    end
    return found;
  endfunction

  // Count an offer of a held mark's wait, the last of which lets est_tready go high again
  function automatic void held_offer_taken(input int descriptor, input int cycle);
    int h;
    h = hold_of_due(int'(desc_mem[descriptor][95:64]));
    if (h < 0) return;
    hold_offers_left[h]--;
    if (hold_offers_left[h] == 0) note($sformatf("slot %0d: the descriptors offered while its mark waits are taken at cycle %0d", slot_number[hold_entry[h]], cycle));
  endfunction

  // Watch each held mark: the FFT stream must stall behind it before its wait's steps and offers
  function automatic void track_holds();
    int entry;
    for (int h = 0; h < hold_count; h++) begin
      entry = hold_entry[h];
      if (hold_settled[h] || slot_mark_cycle[entry] < 0) continue;
      if (file_beats_taken >= slot_first_beat[entry] + 3) begin
        report_error($sformatf("slot %0d: its third beat was taken before fft_tready had been low for %0d cycles, so its mark did not wait for a half as the case needs",
                               slot_number[entry], HELD_SETTLE_CYCLES));
        hold_settled[h] = 1'b1;
      end else begin
        if (!captured_fft_tready) hold_low_run[h]++;
        else hold_low_run[h] = 0;
        if (hold_low_run[h] >= HELD_SETTLE_CYCLES) begin
          hold_settled[h] = 1'b1;
          note($sformatf("slot %0d: its mark waits for a half, fft_tready low for %0d cycles after the mark at cycle %0d", slot_number[entry], HELD_SETTLE_CYCLES, slot_mark_cycle[entry]));
        end
      end
    end
  endfunction

  // Pulse rst_n alone for its minimum length, then offer a beat and a descriptor at once
  task automatic core_cut(input int beat, input logic [63:0] stale_descriptor);
    note($sformatf("core reset: rst_n low for %0d clk cycles at phase %.2f, before FFT beat %0d of slot %0d, estimates %s",
                   CORE_RESET_CYCLES, core_reset_phase, beat, slot_number[core_cut_slot], captured_est_tvalid ? "flowing" : "idle"));
    #(clk_period * (core_reset_phase - 0.1));
    rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #(clk_period * core_reset_phase);
    rst_n = 1'b1;
    optional_allowed = 1'b0;
    core_release_cycle = cycle_now();
    drive_file_beat(beat);
    desc_data = stale_descriptor;
    desc_valid = 1'b1;
    note($sformatf("core reset released; FFT beat %0d and a descriptor of slot %0d offered at once", beat, stale_descriptor[3:0]));
  endtask

  task automatic stream_file();
    int next_beat;
    int offered_beat;
    int next_descriptor;
    int idle_left;
    int cycle;
    int preroll_left;
    bit fft_offering;
    bit desc_offering;
    bit stale_offering;
    bit ready_fft;
    bit ready_desc;
    logic [63:0] stale_descriptor;
    int stalled_cycles;
    stalled_cycles = 0;
    next_beat = 0;
    offered_beat = -1;
    next_descriptor = 0;
    idle_left = int'(fft_mem[0][281:266]);
    preroll_left = PREROLL_BEATS;
    fft_offering = 1'b0;
    desc_offering = 1'b0;
    stale_offering = 1'b0;
    ready_fft = 1'b0;
    ready_desc = 1'b0;
    note($sformatf("stream: %0d pre-roll beats with no slot mark, then the file", PREROLL_BEATS));
    forever begin
      @(posedge clk);
      cycle = cycle_now();

      // Account the transfers of this cycle
      if (fft_offering && ready_fft) begin
        fft_offering = 1'b0;
        if (offered_beat < 0) begin
          preroll_taken++;
        end else begin
          file_beat_taken(offered_beat, cycle);
          if (run_core_reset && core_cut_done && offered_beat == core_cut_beat) note($sformatf("FFT beat %0d taken %0d cycles after the core reset", offered_beat, cycle - core_release_cycle));
          if (next_beat < fft_count) idle_left = int'(fft_mem[next_beat][281:266]);
        end
      end
      if (desc_offering && ready_desc) begin
        desc_offering = 1'b0;
        last_progress_cycle = cycle;
        if (stale_offering) begin
          stale_offering = 1'b0;
          note($sformatf("stale descriptor taken %0d cycles after the core reset", cycle - core_release_cycle));
        end else begin
          descriptors_taken++;
          last_descriptor = desc_data;
          last_descriptor_valid = 1'b1;
          held_offer_taken(next_descriptor - 1, cycle);
        end
      end
      if (fft_offering && !ready_fft && offered_beat >= 0) stalled_cycles++;
      else stalled_cycles = 0;
      if (hold_count > 0 && stalled_cycles > HELD_DEADLINE_CYCLES) fail_now($sformatf("FFT input stopped: FFT beat %0d of slot %0d offered for %0d cycles with fft_tready low",
                                                                                     offered_beat, slot_number[slot_of_beat(offered_beat)], stalled_cycles));
      #(clk_period * 0.1);
      if (!fft_offering) fft_tvalid = 1'b0;
      if (!desc_offering) desc_valid = 1'b0;
      if (preroll_left == 0 && next_beat >= fft_count && !fft_offering && next_descriptor >= desc_count && !desc_offering) break;

      // Cut the traffic with the core reset
      if (run_core_reset && !core_cut_done && file_beats_taken >= core_cut_earliest && (captured_est_tvalid || file_beats_taken >= core_cut_latest)) core_cut_armed = 1'b1;
      if (core_cut_armed && !core_cut_done && !fft_offering && !desc_offering) begin
        if (last_descriptor_valid) stale_descriptor = last_descriptor;
        else stale_descriptor = 64'h30 | 64'(slot_number[core_cut_slot]);
        core_cut_beat = next_beat;
        core_cut(next_beat, stale_descriptor);
        core_cut_done = 1'b1;
        fft_offering = 1'b1;
        offered_beat = next_beat;
        next_beat++;
        desc_offering = 1'b1;
        stale_offering = 1'b1;
      end else begin

        // Offer the next FFT beat
        if (!fft_offering) begin
          if (preroll_left > 0) begin
            fft_tdata = {8{next_random(stream_random)}};
            fft_tlast = preroll_left == PREROLL_BEATS / 2;
            fft_tuser = {1'b0, 4'(next_random(stream_random)), 4'(next_random(stream_random) % 14)};
            fft_tvalid = 1'b1;
            fft_offering = 1'b1;
            offered_beat = -1;
            preroll_left--;
          end else if (next_beat < fft_count) begin
            if (idle_left > 0) begin
              idle_left--;
            end else if (!fft_held(next_beat)) begin
              drive_file_beat(next_beat);
              fft_offering = 1'b1;
              offered_beat = next_beat;
              next_beat++;
            end
          end
        end

        // Offer the next descriptor
        if (!desc_offering && next_descriptor < desc_count && file_beats_taken >= descriptor_due(next_descriptor) &&
            descriptor_released(next_descriptor) && !(run_core_reset && !core_cut_done && (core_cut_armed || file_beats_taken >= core_cut_latest))) begin
          desc_data = desc_mem[next_descriptor][63:0];
          desc_valid = 1'b1;
          desc_offering = 1'b1;
          next_descriptor++;
        end
      end
      wait_clk_phase(0.9);
      ready_fft = fft_tready;
      ready_desc = desc_ready;
    end
    fft_tvalid = 1'b0;
    desc_valid = 1'b0;
    stream_done = 1'b1;
    note($sformatf("stream: every FFT beat and descriptor taken (%0d beats, %0d descriptors)", file_beats_taken, descriptors_taken));
  endtask

  // Make one random beat of a short slot, with a descriptor for the slot before
  function automatic void drive_random_beat(inout int beat_in_slot, inout int random_slot, inout bit descriptor_pending,
                                            inout logic [63:0] descriptor);
    int symbol;
    int first;
    int count;
    if (beat_in_slot >= RANDOM_SLOT_BEATS) begin
      beat_in_slot = 0;
      descriptor_pending = 1'b1;
      first = int'(next_random(stream_random) % 8);
      count = 1 + int'(next_random(stream_random) % (8 - first));
      descriptor = '0;
      descriptor[3:0] = 4'(random_slot);
      descriptor[4] = 1'b1;
      descriptor[9:6] = 4'(next_random(stream_random));
      descriptor[12:10] = 3'(first);
      descriptor[15:13] = 3'(count - 1);
      descriptor[29:16] = next_random(stream_random) % 2 == 0 ? 14'h0490 : 14'h0492;
      descriptor[47:32] = 16'(next_random(stream_random));
      random_slot = (random_slot + 1) % 16;
    end
    symbol = beat_in_slot / RANDOM_SYMBOL_BEATS;
    fft_tdata = {8{next_random(stream_random)}};
    fft_tlast = (beat_in_slot % RANDOM_SYMBOL_BEATS) == RANDOM_SYMBOL_BEATS - 1;
    fft_tuser = {beat_in_slot == 0, 4'(random_slot), 4'(symbol > 13 ? 13 : symbol)};
    fft_tvalid = 1'b1;
    beat_in_slot++;
  endfunction

  // Keep the design busy with random slots while the double resets are swept
  task automatic stream_random_slots();
    int cycle;
    int beat_in_slot;
    int random_slot;
    int release_cycle;
    bit descriptor_pending;
    bit fft_offering;
    bit desc_offering;
    bit ready_fft;
    bit ready_desc;
    logic [63:0] descriptor;
    beat_in_slot = RANDOM_SLOT_BEATS;
    random_slot = 0;
    descriptor_pending = 1'b0;
    descriptor = '0;
    fft_offering = 1'b0;
    desc_offering = 1'b0;
    ready_fft = 1'b0;
    ready_desc = 1'b0;
    release_cycle = 0;
    wait (sweep_started);
    while (!random_finished) begin
      @(posedge clk);
      cycle = cycle_now();
      if (fft_offering && ready_fft) begin
        fft_offering = 1'b0;
        random_beats_taken++;
        last_progress_cycle = cycle;
      end
      if (desc_offering && ready_desc) begin
        desc_offering = 1'b0;
        random_descriptors_taken++;
        last_progress_cycle = cycle;
      end
      #(clk_period * 0.1);
      if (!fft_offering) fft_tvalid = 1'b0;
      if (!desc_offering) desc_valid = 1'b0;

      // Pulse rst_n at the swept moment; the source resets with the design
      if (sweep_reset_armed && sweep_reset_time < $realtime + clk_period) begin
        #(sweep_reset_time - $realtime);
        rst_n = 1'b0;
        fft_tvalid = 1'b0;
        desc_valid = 1'b0;
        fft_offering = 1'b0;
        desc_offering = 1'b0;
        sweep_reset_armed = 1'b0;
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        #(clk_period * clk_phase(sweep_reset_time));
        rst_n = 1'b1;
        if (sweep_reset_final) begin
          matching_enabled = 1'b1;
          random_stopping = 1'b1;
        end

        // Offer a beat without a mark and a late descriptor at once
        beat_in_slot = 1;
        drive_random_beat(beat_in_slot, random_slot, descriptor_pending, descriptor);
        fft_offering = 1'b1;
        desc_data = 64'h10 | 64'((random_slot + 15) % 16);
        desc_valid = 1'b1;
        desc_offering = 1'b1;
        descriptor_pending = 1'b0;
        release_cycle = cycle_now();
      end else if (random_stopping) begin
        if (!fft_offering && !desc_offering) random_finished = 1'b1;
      end else begin
        if (!fft_offering && next_random(stream_random) % 8 != 0) begin
          drive_random_beat(beat_in_slot, random_slot, descriptor_pending, descriptor);
          fft_offering = 1'b1;
        end
        if (!desc_offering && descriptor_pending && beat_in_slot > 4) begin
          desc_data = descriptor;
          desc_valid = 1'b1;
          desc_offering = 1'b1;
          descriptor_pending = 1'b0;
        end
      end
      wait_clk_phase(0.9);
      ready_fft = fft_tready;
      ready_desc = desc_ready;
      if ((fft_offering || desc_offering) && release_cycle > 0 && cycle_now() - release_cycle > 5000) begin
        report_error("a beat or descriptor offered after a double reset was not taken within 5000 cycles");
        release_cycle = 0;
      end
    end
    fft_tvalid = 1'b0;
    desc_valid = 1'b0;
  endtask

  task automatic stream_process();
    if (run_both_resets) stream_random_slots();
    stream_file();
  endtask

  // APB master

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input logic [3:0] strobe, input bit immediate, output logic [31:0] read_data,
                            output logic error, output bit completed);
    int waits;
    bit ready;
    logic [31:0] data_at_edge;
    logic error_at_edge;
    read_data = '0;
    error = 1'b0;
    completed = 1'b0;
    if (!immediate) begin
      @(posedge apb_clk);
      #(apb_period * 0.1);
    end

    // Drive the setup phase
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : '0;
    apb_pstrb = write ? strobe : 4'h0;
    @(posedge apb_clk);
    #(apb_period * 0.1);
    apb_penable = 1'b1;

    // Wait in the access phase until pready, a reset or the limit
    waits = 0;
    forever begin
      #(apb_period * 0.8);
      ready = apb_pready;
      data_at_edge = apb_prdata;
      error_at_edge = apb_pslverr;
      @(posedge apb_clk);
      if (ready) begin
        read_data = data_at_edge;
        error = error_at_edge;
        completed = 1'b1;
      end
      #(apb_period * 0.1);
      if (completed || !apb_rst_n) break;
      waits++;
      if (waits > 64) begin
        report_error($sformatf("APB access to %h got no pready in 64 cycles", address));
        break;
      end
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pstrb = 4'h0;
    apb_accesses++;
    last_access_waits = waits;

    // Follow the interrupt enables that a write sets
    if (completed && write && !error && address[11:2] == ADDRESS_IRQ_ENABLE[11:2]) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (strobe[lane]) irq_enable_shadow[8 * lane +: 8] = data[8 * lane +: 8];
      end
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    bit completed;
    apb_access(1'b0, address, '0, 4'h0, 1'b0, data, error, completed);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic error);
    logic [31:0] unused;
    bit completed;
    apb_access(1'b1, address, data, strobe, 1'b0, unused, error, completed);
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input logic expected_error,
                             input string what);
    logic [31:0] data;
    logic error;
    apb_read(address, data, error);
    if (data !== expected || error !== expected_error) begin
      report_error($sformatf("%s: read of %h gave %h with pslverr %0b, expected %h with pslverr %0b", what, address,
                             data, error, expected, expected_error));
    end
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input logic expected_error, input string what);
    logic error;
    apb_write(address, data, strobe, error);
    if (error !== expected_error) begin
      report_error($sformatf("%s: write of %h (strobes %b) to %h gave pslverr %0b, expected %0b", what, data, strobe,
                             address, error, expected_error));
    end
  endtask

  // Poll CFG_STATE until it shows a value
  task automatic wait_cfg_state(input logic [31:0] wanted, input int polls, input bit required, input string what,
                                output int used);
    logic [31:0] data;
    logic error;
    used = 0;
    data = '1;
    while (used < polls) begin
      apb_read(ADDRESS_CFG_STATE, data, error);
      used++;
      if (data === wanted && !error) return;
    end
    if (required) report_error($sformatf("%s: CFG_STATE reads %h after %0d polls, expected %h", what, data, polls, wanted));
    else note($sformatf("%s: CFG_STATE still reads %h after %0d polls; the stream goes on", what, data, polls));
  endtask

  task automatic check_id();
    logic [31:0] data;
    logic error;
    apb_read(ADDRESS_ID, data, error);
    if (error || data[31:16] !== 16'h4A43 || data[7:0] !== 8'h01 || data[15:8] < 3 || data[15:8] > 6) begin
      report_error($sformatf("ID reads %h with pslverr %0b, expected 4A43LL01 with LL from 3 to 6", data, error));
    end else begin
      lanes_reported = int'(data[15:8]);
    end
  endtask

  task automatic check_reset_registers(input string what, input bit status_clear);
    int used;
    check_id();
    expect_read(ADDRESS_POOL, POOL_RESET, 1'b0, {what, ": POOL reset value"});
    if (status_clear) expect_read(ADDRESS_STATUS, '0, 1'b0, {what, ": STATUS reset value"});
    expect_read(ADDRESS_IRQ_ENABLE, '0, 1'b0, {what, ": IRQ_ENABLE reset value"});
    wait_cfg_state(CFG_CONFIGURED, 200, 1'b1, what, used);
    note($sformatf("%s: ID shows %0d lanes, POOL %h, CFG_STATE configured after %0d polls", what, lanes_reported, POOL_RESET, used));
  endtask

  // Refuse POOL masks of five to twelve symbols, each followed by reads of POOL and CFG_STATE
  task automatic pool_symbol_count_check();
    logic [13:0] masks [11];
    logic [31:0] value;
    int symbols;
    note("registers: POOL masks of five to twelve symbols are refused and leave POOL and the core as they were");
    masks[0] = 14'h003E;
    masks[1] = 14'h007E;
    masks[2] = 14'h00FE;
    masks[3] = 14'h01FE;
    masks[4] = 14'h03FE;
    masks[5] = 14'h07FE;
    masks[6] = 14'h0FFE;
    masks[7] = 14'h1FFE;
    masks[8] = 14'h1FF8;
    masks[9] = 14'h1EDE;
    masks[10] = 14'h1FFC;
    for (int index = 0; index < 11; index++) begin
      value = {14'h0, index % 2 == 0 ? 2'd3 : 2'd2, 2'b00, masks[index]};
      symbols = $countones(masks[index]);
      expect_write(ADDRESS_POOL, value, 4'hF, 1'b1, $sformatf("POOL with %0d symbols", symbols));
      expect_read(ADDRESS_POOL, POOL_RESET, 1'b0, $sformatf("POOL after a refused write of %0d symbols", symbols));
      expect_read(ADDRESS_CFG_STATE, CFG_CONFIGURED, 1'b0, $sformatf("CFG_STATE after a refused POOL write of %0d symbols, which must not reach the core", symbols));
    end
  endtask

  // Read CFG_STATE in the access right after a POOL write, and again until the core has the value
  task automatic cfg_state_after_pool_write_check(input logic [31:0] value);
    logic [31:0] data;
    logic error;
    bit completed;
    int used;
    expect_write(ADDRESS_POOL, value, 4'hF, 1'b0, "POOL write before an immediate CFG_STATE read");
    apb_access(1'b0, ADDRESS_CFG_STATE, '0, 4'h0, 1'b1, data, error, completed);
    if (!completed || error || data !== 32'h3) begin
      report_error($sformatf("CFG_STATE read in the access right after a write of %h to POOL gave %h with pslverr %0b, expected 3 (update pending, core configured)",
                             value, data, error));
    end
    wait_cfg_state(CFG_CONFIGURED, 200, 1'b1, "after the immediate CFG_STATE read", used);
    note($sformatf("registers: CFG_STATE %h in the access right after a write of %h to POOL, pending cleared after %0d more polls", data, value, used));
  endtask

  // Exercise the register rules before any traffic
  task automatic check_register_rules();
    int used;
    note("registers: refused POOL values, strobes, read-only and unlisted addresses");
    expect_write(ADDRESS_POOL, 32'h0000_0492, 4'hF, 1'b1, "POOL with L = 0");
    expect_write(ADDRESS_POOL, 32'h0001_0492, 4'hF, 1'b1, "POOL with L = 1");
    expect_write(ADDRESS_POOL, 32'h0003_0002, 4'hF, 1'b1, "POOL with one symbol");
    expect_write(ADDRESS_POOL, 32'h0003_0493, 4'hF, 1'b1, "POOL with symbol 0");
    expect_write(ADDRESS_POOL, 32'h0003_2492, 4'hF, 1'b1, "POOL with symbol 13");
    expect_write(ADDRESS_POOL, 32'h0003_049E, 4'hF, 1'b1, "POOL with six symbols");
    expect_write(ADDRESS_POOL, 32'h0007_0492, 4'hF, 1'b1, "POOL with a reserved bit");
    expect_read(ADDRESS_POOL, POOL_RESET, 1'b0, "POOL after refused writes");
    pool_symbol_count_check();
    expect_write(ADDRESS_POOL, 32'h0002_0000, 4'b0100, 1'b0, "POOL byte 2 alone");
    expect_read(ADDRESS_POOL, 32'h0002_0492, 1'b0, "POOL after a byte 2 write");
    expect_write(ADDRESS_POOL, 32'h0000_0093, 4'b0001, 1'b1, "POOL byte 0 setting symbol 0");
    expect_read(ADDRESS_POOL, 32'h0002_0492, 1'b0, "POOL after a refused byte 0 write");
    expect_write(ADDRESS_POOL, POOL_RESET, 4'hF, 1'b0, "POOL back to its reset value");
    wait_cfg_state(CFG_CONFIGURED, 200, 1'b1, "POOL restore", used);
    cfg_state_after_pool_write_check(POOL_ALTERNATE);
    cfg_state_after_pool_write_check(POOL_RESET);
    expect_read(12'h007, POOL_RESET, 1'b0, "POOL at byte address 7");
    expect_write(ADDRESS_ID, 32'h0, 4'hF, 1'b1, "write to ID");
    check_id();
    expect_write(ADDRESS_CFG_STATE, 32'h0, 4'hF, 1'b1, "write to CFG_STATE");
    expect_read(12'h014, 32'h0, 1'b1, "unlisted address 014");
    expect_read(12'hFFC, 32'h0, 1'b1, "unlisted address FFC");
    expect_write(12'h020, 32'hFFFF_FFFF, 4'hF, 1'b1, "write to unlisted address 020");
    expect_write(ADDRESS_IRQ_ENABLE, 32'h5, 4'h0, 1'b0, "IRQ_ENABLE with no strobe");
    expect_read(ADDRESS_IRQ_ENABLE, 32'h0, 1'b0, "IRQ_ENABLE after a write with no strobe");
    expect_write(ADDRESS_IRQ_ENABLE, 32'hA, 4'b0001, 1'b0, "IRQ_ENABLE byte 0");
    expect_read(ADDRESS_IRQ_ENABLE, 32'hA, 1'b0, "IRQ_ENABLE after a byte 0 write");
    expect_write(ADDRESS_STATUS, 32'hF, 4'hF, 1'b0, "STATUS clear while clear");
    expect_read(ADDRESS_STATUS, 32'h0, 1'b0, "STATUS after a clear");

    // Let the registered interrupt follow the enables
    repeat (3) @(posedge apb_clk);
    #(apb_period * 0.1);
    if (apb_irq !== 1'b0) report_error("apb_irq high while STATUS is 0");
    expect_write(ADDRESS_IRQ_ENABLE, 32'h0, 4'hF, 1'b0, "IRQ_ENABLE back to 0");
  endtask

  // Run one scripted operation
  task automatic apb_execute(input int op, input bit at_end);
    logic [95:0] line;
    logic [3:0] code;
    logic [11:0] address;
    logic [31:0] value;
    logic [31:0] data;
    logic expected_error;
    logic error;
    int used;
    int waited;
    int h;
    line = apb_mem[op];
    code = line[63:60];
    address = line[59:48];
    value = line[47:16];
    expected_error = line[0];
    h = at_end ? -1 : hold_of_due(int'(line[95:64]));
    case (code)

      // A configuration sent while a mark waits must reach the core before that wait's descriptors
      OP_WRITE: begin
        apb_write(address, value, 4'hF, error);
        if (error !== expected_error) report_error($sformatf("apb.mem op %0d: write of %h to %h gave pslverr %0b, expected %0b", op, value, address, error, expected_error));
        note($sformatf("apb.mem op %0d: wrote %h to %h", op, value, address));
        if (address[11:2] == ADDRESS_POOL[11:2] && !error) wait_cfg_state(CFG_CONFIGURED, 100, h >= 0, $sformatf("apb.mem op %0d", op), used);
      end
      OP_APB_RESET: begin
        #(apb_period * (apb_reset_phase - 0.1));
        apb_rst_n = 1'b0;
        irq_enable_shadow = '0;
        irq_quiet_edges = -4;
        #(apb_period * APB_RESET_CYCLES);
        apb_rst_n = 1'b1;
        note($sformatf("apb.mem op %0d: apb_rst_n low for %0d apb_clk cycles", op, APB_RESET_CYCLES));
        expect_read(ADDRESS_POOL, POOL_RESET, 1'b0, $sformatf("apb.mem op %0d: POOL after the APB reset", op));
        wait_cfg_state(CFG_CONFIGURED, 100, h >= 0, $sformatf("apb.mem op %0d", op), used);
      end
      OP_READ: begin
        apb_read(address, data, error);
        if (error !== expected_error) report_error($sformatf("apb.mem op %0d: read of %h gave pslverr %0b, expected %0b", op, address, error, expected_error));
        if (address[11:2] != ADDRESS_STATUS[11:2]) begin
          if (data !== value) report_error($sformatf("apb.mem op %0d: read of %h gave %h, expected %h", op, address, data, value));
        end else if (at_end) begin
          check_final_status(data, value, op);
        end else if (data !== value) begin
          report_error($sformatf("apb.mem op %0d: STATUS reads %h during the run after FFT beat %0d, expected %h", op, data, file_beats_taken, value));
        end
        note($sformatf("apb.mem op %0d: read %h from %h", op, data, address));
      end
      default: begin
        waited = 0;
        while (apb_irq !== 1'b1 && waited < 20000) begin
          @(posedge apb_clk);
          #(apb_period * 0.1);
          waited++;
        end
        if (apb_irq !== 1'b1) report_error($sformatf("apb.mem op %0d: apb_irq did not rise in 20000 APB cycles", op));
        else note($sformatf("apb.mem op %0d: apb_irq high after %0d APB cycles", op, waited));
      end
    endcase
    apb_ops_done++;
    last_progress_cycle = cycle_now();
    if (h >= 0) hold_apb_left[h]--;
  endtask

  // Compare the final STATUS, adjusted for what the bench's own resets do
  function automatic void check_final_status(input logic [31:0] data, input logic [31:0] value, input int op);
    logic [31:0] expected;
    expected = run_core_reset ? (value | STATUS_DESC_LATE) : value;
    if (data !== expected) report_error($sformatf("final STATUS reads %h, expected %h (op %0d)", data, expected, op));
    else note($sformatf("final STATUS %h as expected", data));
  endfunction

  // Pulse apb_rst_n alone for its minimum length and access the registers at once
  task automatic apb_cut();
    logic [31:0] data;
    logic error;
    bit completed;
    int waits_after_reset;
    note($sformatf("APB reset: apb_rst_n low for %0d apb_clk cycles at phase %.2f, after FFT beat %0d, estimates %s",
                   APB_RESET_CYCLES, apb_reset_phase, file_beats_taken, captured_est_tvalid ? "flowing" : "idle"));
    #(apb_period * (apb_reset_phase - 0.1));
    apb_rst_n = 1'b0;
    irq_enable_shadow = '0;
    irq_quiet_edges = -4;
    #(apb_period * APB_RESET_CYCLES);
    apb_rst_n = 1'b1;

    // Read POOL in the first cycle after the reset
    apb_access(1'b0, ADDRESS_POOL, '0, 4'h0, 1'b1, data, error, completed);
    waits_after_reset = last_access_waits;
    if (!completed || error || data !== POOL_RESET) report_error($sformatf("first access after the APB reset: POOL reads %h, pslverr %0b, completed %0b", data, error, completed));
    apb_read(ADDRESS_STATUS, data, error);
    if ((data & ~STATUS_FIELDS) != 0) report_error($sformatf("STATUS after the APB reset reads %h", data));
    note($sformatf("APB reset released: first access done with %0d wait states, STATUS %h right after it", waits_after_reset, data));
    check_reset_registers("after the APB reset", 1'b0);
  endtask

  // Sweep both resets over a POOL write and its crossing
  task automatic both_resets_sweep();
    real start_time;
    real completion;
    real target;
    real moment;
    logic [31:0] unused;
    logic write_error;
    bit write_completed;
    logic [31:0] pool;
    logic error;
    bit post_completed;
    int post_waits;
    int used;
    for (int iteration = 0; iteration < sweep_count; iteration++) begin
      repeat (5 + int'(next_random(apb_random) % 150)) @(posedge apb_clk);
      #(apb_period * 0.1);

      // Place the reset mid-cycle in clk, moved within its cycle away from an apb_clk edge
      start_time = $realtime - apb_period * 0.1;
      completion = start_time + 2.0 * apb_period;
      target = completion + sweep_offset[iteration];
      moment = clk_first_edge + ($floor((target - clk_first_edge) / clk_period) + 0.5) * clk_period;
      if (apb_phase(moment) < 0.02) moment = moment - 0.25 * clk_period;
      else if (apb_phase(moment) > 0.98) moment = moment + 0.25 * clk_period;
      sweep_reset_time = moment;
      sweep_reset_final = iteration == sweep_count - 1;
      sweep_reset_armed = 1'b1;
      fork
        begin
          apb_access(1'b1, ADDRESS_POOL, POOL_ALTERNATE, 4'hF, 1'b1, unused, write_error, write_completed);
        end
        begin
          #(moment - $realtime);
          apb_rst_n = 1'b0;
          irq_enable_shadow = '0;
          irq_quiet_edges = -4;
          #(apb_period * APB_RESET_CYCLES);
          apb_rst_n = 1'b1;
          apb_access(1'b0, ADDRESS_POOL, '0, 4'h0, 1'b1, pool, error, post_completed);
          post_waits = last_access_waits;
          if (!post_completed || error || pool !== POOL_RESET) report_error($sformatf("double reset %0d: first access after it reads POOL %h, pslverr %0b", iteration, pool, error));
        end
      join

      // Check recovery: reset registers and a configured core
      wait_cfg_state(CFG_CONFIGURED, 200, 1'b1, $sformatf("double reset %0d", iteration), used);
      expect_read(ADDRESS_IRQ_ENABLE, '0, 1'b0, $sformatf("double reset %0d: IRQ_ENABLE", iteration));
      note($sformatf("double reset %0d: %.1f ns after the POOL write's completion edge, first seen by clk edge %0d and apb_clk edge %0d after it; write %s, first access after it waited %0d cycles, core configured after %0d polls",
                     iteration, moment - completion, $rtoi($floor((moment - completion) / clk_period + clk_phase(completion))) + 1,
                     $rtoi($floor((moment - completion) / apb_period)) + 1, write_completed ? "completed" : "cut", post_waits, used));
    end

    // Let the last events land, then clear STATUS for the file traffic
    wait (random_finished);
    repeat (40) @(posedge apb_clk);
    #(apb_period * 0.1);
    expect_write(ADDRESS_STATUS, STATUS_FIELDS, 4'hF, 1'b0, "STATUS clear after the sweep");
    expect_read(ADDRESS_STATUS, '0, 1'b0, "STATUS after the sweep");
    expect_read(ADDRESS_POOL, POOL_RESET, 1'b0, "POOL after the sweep");
    wait_cfg_state(CFG_CONFIGURED, 200, 1'b1, "after the sweep", used);
  endtask

  // Release a step of a held mark's wait once the wait shows
  function automatic bit apb_step_released(input int op);
    int h;
    h = hold_of_due(int'(apb_mem[op][95:64]));
    return h < 0 || hold_settled[h];
  endfunction

  task automatic apb_process();
    int op;
    check_reset_registers("after power-on reset", 1'b1);
    if (run_apb_config) check_register_rules();
    if (run_both_resets) begin
      sweep_started = 1'b1;
      both_resets_sweep();
    end

    // Run the operations due before the first beat
    op = 0;
    while (op < apb_count && !apb_is_end_op(op) && apb_mem[op][95:64] == 0) begin
      apb_execute(op, 1'b0);
      op++;
      apb_next_op = op;
    end
    apb_initial_done = 1'b1;

    // Run the script, and the APB reset where planned
    while ((op < apb_count && !apb_is_end_op(op)) || (run_apb_reset && !apb_cut_done)) begin
      @(posedge apb_clk);
      #(apb_period * 0.1);
      if (run_apb_reset && !apb_cut_done && file_beats_taken >= apb_cut_earliest && (captured_est_tvalid || file_beats_taken >= apb_cut_latest)) begin
        apb_cut();
        apb_cut_done = 1'b1;
      end else if (op < apb_count && !apb_is_end_op(op) && file_beats_taken >= int'(apb_mem[op][95:64]) && apb_step_released(op)) begin
        apb_execute(op, 1'b0);
        op++;
        apb_next_op = op;
      end
    end
    apb_script_done = 1'b1;
  endtask

  // Long core reset with APB accesses during it

  task automatic core_hold_check();
    logic [31:0] data;
    logic error;
    int polls;
    int start_cycle;
    int release_cycle;
    int used;
    note("core held in reset for 600 cycles: APB accesses must complete and a POOL write must wait for the core");
    wait_clk_phase(core_reset_phase);
    rst_n = 1'b0;
    start_cycle = cycle_now();

    // Wait for CFG_STATE to show the core gone
    polls = 0;
    data = '1;
    while (polls < 20) begin
      apb_read(ADDRESS_CFG_STATE, data, error);
      polls++;
      if (data[1] === 1'b0) break;
    end
    if (data[1] !== 1'b0) report_error($sformatf("CFG_STATE reads %h while the core is held in reset", data));
    expect_write(ADDRESS_POOL, POOL_HELD, 4'hF, 1'b0, "POOL write while the core is in reset");
    expect_read(ADDRESS_POOL, POOL_HELD, 1'b0, "POOL while the core is in reset");
    apb_read(ADDRESS_CFG_STATE, data, error);
    if (data[1:0] !== 2'b01) report_error($sformatf("CFG_STATE reads %h after a POOL write while the core is in reset, expected pending and not configured", data));

    // Release the core and expect the held write to arrive
    while (cycle_now() < start_cycle + 600) @(posedge clk);
    wait_clk_phase(core_reset_phase);
    rst_n = 1'b1;
    release_cycle = cycle_now();
    wait_cfg_state(CFG_CONFIGURED, 100, 1'b1, "after the long core reset", used);
    repeat (20) @(posedge clk);
    if (last_fft_ready_cycle <= release_cycle || last_desc_ready_cycle <= release_cycle) report_error("fft_tready or desc_ready did not rise after the long core reset");
    else note($sformatf("long core reset released: core configured after %0d polls, ready outputs high again", used));
  endtask

  // One late event while STATUS is cleared every other cycle

  // Offer one descriptor and wait until it is taken
  task automatic offer_descriptor(input logic [63:0] descriptor);
    bit ready;
    wait_clk_phase(0.1);
    desc_data = descriptor;
    desc_valid = 1'b1;
    forever begin
      wait_clk_phase(0.9);
      ready = desc_ready;
      @(posedge clk);
      if (ready) break;
    end
    #(clk_period * 0.1);
    desc_valid = 1'b0;
  endtask

  // A single event sets STATUS once, so a clear in every other cycle ends it within two cycles.
  task automatic late_event_check();
    logic [31:0] unused;
    logic error;
    bit completed;
    bit stop;
    bit sampled;
    int high_run;
    int longest_run;
    int rises;
    int clears;
    int since_fall;
    int cycles;
    note("late event: one DESC_LATE while STATUS is cleared in every other apb_clk cycle");
    expect_write(ADDRESS_STATUS, STATUS_FIELDS, 4'hF, 1'b0, "STATUS clear before the late event");
    expect_write(ADDRESS_IRQ_ENABLE, STATUS_DESC_LATE, 4'hF, 1'b0, "IRQ_ENABLE for DESC_LATE alone");
    expect_read(ADDRESS_STATUS, '0, 1'b0, "STATUS before the late event");
    stop = 1'b0;
    high_run = 0;
    longest_run = 0;
    rises = 0;
    clears = 0;
    since_fall = -1;
    fork

      // Clear every STATUS bit with back-to-back writes
      begin
        while (!stop) begin
          apb_access(1'b1, ADDRESS_STATUS, STATUS_FIELDS, 4'hF, 1'b1, unused, error, completed);
          clears++;
        end
      end

      // Offer a descriptor of the last slot, which is closed and returned
      begin
        repeat (10) @(posedge apb_clk);
        offer_descriptor(64'(slot_number[slot_count - 1]));
        note($sformatf("late event: descriptor of slot %0d taken at cycle %0d", slot_number[slot_count - 1], cycle_now()));
      end

      // Measure apb_irq before each apb_clk edge
      begin
        cycles = 0;
        while (cycles < 400 && since_fall < 30) begin
          @(posedge apb_clk);
          #(apb_period * 0.9);
          sampled = apb_irq;
          cycles++;
          if (sampled === 1'b1) begin
            if (high_run == 0) rises++;
            high_run++;
            since_fall = -1;
          end else begin
            if (high_run > 0) since_fall = 0;
            else if (since_fall >= 0) since_fall++;
            high_run = 0;
          end
          if (high_run > longest_run) longest_run = high_run;
        end
        stop = 1'b1;
      end
    join

    // Expect one short pulse and a clear STATUS
    if (rises != 1) report_error($sformatf("late event: apb_irq rose %0d times, expected once", rises));
    if (longest_run > 2) report_error($sformatf("late event: apb_irq stayed high for %0d cycles under a clear in every other cycle, at most 2 expected, so the event set STATUS more than once", longest_run));
    expect_read(ADDRESS_STATUS, '0, 1'b0, "STATUS after the late event and the clears");
    expect_write(ADDRESS_IRQ_ENABLE, 32'h0, 4'hF, 1'b0, "IRQ_ENABLE back to 0");
    note($sformatf("late event: apb_irq high once for %0d cycles, %0d clears written", longest_run, clears));
  endtask

  // Core reset at its minimum across a status transfer

  // Offer one FFT beat and wait until it is taken; return the cycle that took it
  task automatic offer_fft_beat(input logic [8:0] user, output int taken_cycle);
    bit ready;
    wait_clk_phase(0.1);
    fft_tdata = '0;
    fft_tlast = 1'b0;
    fft_tuser = user;
    fft_tvalid = 1'b1;
    forever begin
      wait_clk_phase(0.9);
      ready = fft_tready;
      @(posedge clk);
      if (ready) break;
    end
    taken_cycle = cycle_now();
    #(clk_period * 0.1);
    fft_tvalid = 1'b0;
  endtask

  // Pulse both resets together at their minimum lengths
  task automatic pulse_both_resets();
    wait_clk_phase(core_reset_phase);
    fork
      begin
        rst_n = 1'b0;
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        #(clk_period * core_reset_phase);
        rst_n = 1'b1;
      end
      begin
        @(posedge apb_clk);
        #(apb_period * apb_reset_phase);
        apb_rst_n = 1'b0;
        irq_enable_shadow = '0;
        irq_quiet_edges = -4;
        #(apb_period * APB_RESET_CYCLES);
        apb_rst_n = 1'b1;
      end
    join
  endtask

  // Wait until desc_ready is high before a clk edge; return that edge's cycle, or -1
  task automatic wait_desc_ready(input int limit, output int ready_cycle);
    ready_cycle = -1;
    for (int waited = 0; waited < limit; waited++) begin
      wait_clk_phase(0.9);
      if (desc_ready) begin
        @(posedge clk);
        ready_cycle = cycle_now();
        return;
      end
    end
  endtask

  // One trial: a held slot mark starts a status transfer, the core reset cuts it, a late descriptor follows
  task automatic status_after_core_reset_trial(input int mark_delay, input int reset_delay, input int descriptor_delay,
                                               output bit lost);
    real write_edge;
    real mark_edge;
    int taken_cycle;
    int mark_cycle;
    int ready_cycle;
    logic [31:0] data;
    logic error;
    lost = 1'b0;

    // Start from both resets with both halves free
    pulse_both_resets();
    wait_desc_ready(2000, ready_cycle);
    if (ready_cycle < 0) begin
      report_error("status sweep: desc_ready did not rise within 2000 cycles of both resets");
      return;
    end

    // Take both halves with the marks of slots 0 and 1
    offer_fft_beat(9'h100, taken_cycle);
    offer_fft_beat(9'h110, taken_cycle);

    // Write POOL and take slot 2's mark mark_delay clk edges after the edge that completes the write
    expect_write(ADDRESS_POOL, POOL_RESET, 4'hF, 1'b0, "status sweep: POOL write");
    write_edge = $realtime - apb_period * 0.1;
    mark_edge = clk_first_edge + ($floor((write_edge - clk_first_edge) / clk_period) + real'(mark_delay)) * clk_period;
    #(mark_edge - clk_period * 0.9 - $realtime);
    fft_tuser = 9'h120;
    fft_tvalid = 1'b1;
    wait_clk_phase(0.9);
    if (!fft_tready) report_error($sformatf("status sweep: fft_tready low when slot 2's mark was offered %0d clk cycles after the POOL write", mark_delay));
    @(posedge clk);
    mark_cycle = cycle_now();
    #(clk_period * 0.1);
    fft_tvalid = 1'b0;

    // Cut the status transfer with rst_n at its minimum length
    repeat (reset_delay) @(posedge clk);
    wait_clk_phase(core_reset_phase);
    rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #(clk_period * core_reset_phase);
    rst_n = 1'b1;

    // Offer a late descriptor descriptor_delay cycles after desc_ready returns
    wait_desc_ready(2000, ready_cycle);
    if (ready_cycle < 0) begin
      report_error($sformatf("status sweep: desc_ready did not return within 2000 cycles of the core reset (mark %0d clk after the write, reset %0d cycles after the mark)", mark_delay, reset_delay));
      return;
    end
    repeat (descriptor_delay) @(posedge clk);
    offer_descriptor(64'h0000_0000_0000_0003);

    // Expect DESC_LATE in STATUS 25 apb_clk cycles later
    repeat (25) @(posedge apb_clk);
    apb_read(ADDRESS_STATUS, data, error);
    last_progress_cycle = cycle_now();
    if (error || data[1] !== 1'b1) begin
      lost = 1'b1;
      report_error($sformatf("status sweep: STATUS reads %h 25 apb_clk cycles after a late descriptor, DESC_LATE missing; slot 2's mark %0d clk cycles after the POOL write, rst_n low for %0d cycles from %0d cycles after the mark, descriptor %0d cycles after desc_ready returned",
                             data, mark_delay, CORE_RESET_CYCLES, reset_delay, descriptor_delay));
    end
  endtask

  // Sweep the mark over 4 to 40 cycles after the write and the reset over 0 to 10 cycles after the mark.
  // The descriptor's delay of 0 to 12 cycles steps with both, so that each reset offset meets every delay.
  task automatic status_after_core_reset_sweep();
    int trials;
    int failures;
    int start_cycle;
    bit lost;
    note($sformatf("status sweep: a core reset of %0d clk cycles after a held slot mark, then a late descriptor whose DESC_LATE must reach STATUS", CORE_RESET_CYCLES));
    trials = 0;
    failures = 0;
    start_cycle = cycle_now();
    for (int mark_delay = 4; mark_delay <= 40; mark_delay++) begin
      for (int reset_delay = 0; reset_delay <= 10; reset_delay++) begin
        status_after_core_reset_trial(mark_delay, reset_delay, (mark_delay + 4 * reset_delay) % 13, lost);
        trials++;
        if (lost) failures++;
      end
    end
    note($sformatf("status sweep: DESC_LATE missing in %0d of %0d trials, %0d cycles", failures, trials, cycle_now() - start_cycle));
  endtask

  // Resets in test mode

  // In test mode the raw reset inputs act at the next edge, without the synchronizers.
  task automatic test_mode_reset_check();
    int release_cycle;
    int used;
    int polls;
    logic [31:0] data;
    logic error;
    note("test mode: scan_mode high, each reset pulsed low across two edges");
    expect_write(ADDRESS_POOL, POOL_ALTERNATE, 4'hF, 1'b0, "POOL before the test-mode resets");
    wait_cfg_state(CFG_CONFIGURED, 100, 1'b1, "POOL before the test-mode resets", used);
    wait_clk_phase(0.5);
    scan_mode = 1'b1;

    // Pulse rst_n and expect the ready outputs low after the first edge
    repeat (4) @(posedge clk);
    wait_clk_phase(0.4);
    if (fft_tready !== 1'b1 || desc_ready !== 1'b1) report_error($sformatf("test mode: fft_tready %b desc_ready %b before the core reset, both idle and expected high", fft_tready, desc_ready));
    rst_n = 1'b0;
    @(posedge clk);
    #(clk_period * 0.1);
    if (fft_tready !== 1'b0 || desc_ready !== 1'b0) report_error($sformatf("test mode: fft_tready %b desc_ready %b after the first edge of rst_n low, expected both low", fft_tready, desc_ready));
    @(posedge clk);
    wait_clk_phase(0.4);
    rst_n = 1'b1;
    release_cycle = cycle_now();

    // Pulse apb_rst_n and expect pready low after the first edge
    @(posedge apb_clk);
    #(apb_period * 0.4);
    apb_rst_n = 1'b0;
    irq_enable_shadow = '0;
    irq_quiet_edges = -4;
    @(posedge apb_clk);
    #(apb_period * 0.1);
    if (apb_pready !== 1'b0) report_error("test mode: apb_pready high after the first edge of apb_rst_n low");
    @(posedge apb_clk);
    #(apb_period * 0.4);
    apb_rst_n = 1'b1;
    repeat (2) @(posedge apb_clk);
    #(apb_period * 0.1);
    expect_read(ADDRESS_POOL, POOL_RESET, 1'b0, "POOL after the test-mode APB reset");

    // Hold rst_n low and expect the core to lose its configuration
    wait_clk_phase(0.4);
    rst_n = 1'b0;
    polls = 0;
    data = '1;
    while (polls < 20) begin
      apb_read(ADDRESS_CFG_STATE, data, error);
      polls++;
      if (data[1] === 1'b0) break;
    end
    if (data[1] !== 1'b0) report_error($sformatf("test mode: CFG_STATE reads %h after %0d polls while rst_n is held low, expected the core not configured", data, polls));
    else note($sformatf("test mode: core not configured after %0d polls while rst_n is held low", polls));
    wait_clk_phase(0.4);
    rst_n = 1'b1;
    release_cycle = cycle_now();

    // Leave test mode and expect the core configured again
    wait_clk_phase(0.5);
    scan_mode = 1'b0;
    wait_cfg_state(CFG_CONFIGURED, 200, 1'b1, "after the test-mode resets", used);
    repeat (20) @(posedge clk);
    if (last_fft_ready_cycle <= release_cycle || last_desc_ready_cycle <= release_cycle) report_error("test mode: fft_tready or desc_ready did not rise after the core was configured again");
    else note($sformatf("test mode: core configured again after %0d polls, ready outputs high again", used));
  endtask

  // Refused write in the first access after an APB reset

  // The access starts while the reset acts, so its access phase covers the last cycle with apb_pready low.
  task automatic refused_write_after_reset_check();
    logic [31:0] unused;
    logic error;
    bit completed;
    int waits;
    note("APB reset: a refused POOL write as the first access after it");
    @(posedge apb_clk);
    #(apb_period * apb_reset_phase);
    apb_rst_n = 1'b0;
    irq_enable_shadow = '0;
    irq_quiet_edges = -4;
    #(apb_period * APB_RESET_CYCLES);
    apb_rst_n = 1'b1;
    apb_access(1'b1, ADDRESS_POOL, 32'h0000_0492, 4'hF, 1'b1, unused, error, completed);
    waits = last_access_waits;
    if (!completed || error !== 1'b1) report_error($sformatf("refused POOL write after the APB reset: completed %0b, pslverr %0b, expected a completed access with pslverr 1", completed, error));
    expect_read(ADDRESS_POOL, POOL_RESET, 1'b0, "POOL after a refused write in the first access after the APB reset");
    expect_read(ADDRESS_IRQ_ENABLE, '0, 1'b0, "IRQ_ENABLE after a refused write in the first access after the APB reset");
    note($sformatf("refused POOL write after the APB reset: %0d wait states, pslverr %0b, POOL unchanged", waits, error));
  endtask

  // Hold est_tready low for each held mark that needs its earlier slots kept, until its wait's offers are taken
  initial begin
    wait (holds_loaded);
    for (int h = 0; h < hold_count; h++) begin
      if (hold_stall_from[h] < 0) continue;
      wait (slot_mark_cycle[hold_stall_from[h]] >= 0);
      @(posedge clk);
      #(clk_period * 0.25);
      est_tready = 1'b0;
      note($sformatf("est_tready held low from the first beat of slot %0d until slot %0d's mark waits and its descriptors are taken",
                     slot_number[hold_stall_from[h]], slot_number[hold_entry[h]]));
      wait (hold_settled[h] && hold_offers_left[h] == 0);
      repeat (HELD_RELEASE_CYCLES) @(posedge clk);
      #(clk_period * 0.25);
      est_tready = 1'b1;
      hold_release_cycle[h] = cycle_now();
      note($sformatf("est_tready high again at cycle %0d", hold_release_cycle[h]));
    end
  end

  // Expect every estimate of a held slot within a bound of its last DMRS beat and of est_tready's release
  initial begin
    int entry;
    int start;
    wait (holds_loaded);
    for (int h = 0; h < hold_count; h++) begin
      entry = hold_entry[h];
      wait (slot_dmrs_cycle[entry] >= 0 && (hold_stall_from[h] < 0 || hold_release_cycle[h] >= 0));
      start = slot_dmrs_cycle[entry] > hold_release_cycle[h] ? slot_dmrs_cycle[entry] : hold_release_cycle[h];
      while (slot_seen_must[entry] < slot_must_beats[entry]) begin
        @(posedge clk);
        if (cycle_now() - start > HELD_DEADLINE_CYCLES) begin
          fail_now($sformatf("slot %0d, whose mark waited for a half: %0d of %0d expected estimate beats seen %0d cycles after its last DMRS beat%s",
                             slot_number[entry], slot_seen_must[entry], slot_must_beats[entry], HELD_DEADLINE_CYCLES,
                             hold_stall_from[h] < 0 ? "" : " and est_tready's release"));
        end
      end
      note($sformatf("slot %0d, whose mark waited for a half: all %0d expected estimate beats seen", slot_number[entry], slot_must_beats[entry]));
    end
  end

  // Watchdog and progress

  initial begin
    read_settings();
    #(clk_period * 20000.0);
    forever begin
      #(clk_period * 20000.0);
      if (cycle_now() > watchdog_cycles) fail_now($sformatf("watchdog: %0d cycles passed, the run's limit is %0d", cycle_now(), watchdog_cycles));
      if (cycle_now() - last_progress_cycle > 60000) fail_now($sformatf("watchdog: nothing moved for %0d cycles", cycle_now() - last_progress_cycle));
      note($sformatf("progress: cycle %0d, FFT beats %0d of %0d, descriptors %0d of %0d, required beats %0d of %0d, APB ops %0d of %0d",
                     cycle_now(), file_beats_taken, fft_count, descriptors_taken, desc_count, must_seen, must_total, apb_ops_done, apb_count));
    end
  end

  // Main sequence

  initial begin : main
    int figure;
    int slot_cycles;
    int full_slots;
    int used;
    logic [31:0] data;
    logic error;
    $timeformat(-9, 3, " ns", 14);
    read_settings();
    run_workload = test_name == "workload";
    run_backpressure = test_name == "backpressure";
    run_core_reset = test_name == "core_reset";
    run_apb_reset = test_name == "apb_reset";
    run_both_resets = test_name == "both_resets";
    run_apb_config = test_name == "apb_config";
    if (!(run_workload || run_backpressure || run_core_reset || run_apb_reset || run_both_resets || run_apb_config ||
          test_name == "one_tx_eight_sub" || test_name == "pscch_not_first" || test_name == "empty_and_late" ||
          test_name == "rejected" || test_name == "slot_wait" || test_name == "offset_loop" || test_name == "held_mark")) begin
      fail_now($sformatf("unknown run '%s'", test_name));
    end
    load_vectors();
    plan_run();
    matching_enabled = !run_both_resets;

    // Apply both resets from time zero
    #(clk_first_edge + clk_period * (CORE_RESET_CYCLES - 0.5));
    rst_n = 1'b1;
    wait (apb_checks_enabled);
    @(posedge apb_clk);
    #(apb_period * apb_reset_phase);
    apb_rst_n = 1'b1;
    note("power-on resets released");
    last_progress_cycle = cycle_now();

    // Run the traffic and the register script side by side
    fork
      stream_process();
      apb_process();
    join_none
    wait (stream_done && apb_script_done);
    wait (must_seen == must_total);
    note($sformatf("traffic done at cycle %0d: every required beat seen; draining for 3000 cycles", cycle_now()));

    // Drain and look for late or extra beats
    repeat (3000) @(posedge clk);
    if (captured_est_tvalid) report_error("est_tvalid still high after the drain");

    // Run the operations that follow the traffic
    for (int op = 0; op < apb_count; op++) begin
      if (apb_is_end_op(op)) apb_execute(op, 1'b1);
    end
    if (!final_status_scripted) begin
      apb_read(ADDRESS_STATUS, data, error);
      if (must_total > 0 && !data[3]) report_error($sformatf("final STATUS %h lacks SLOT_DONE", data));
      note($sformatf("final STATUS %h (apb.mem gives no final STATUS read, so only SLOT_DONE is checked)", data));
    end
    wait_cfg_state(CFG_CONFIGURED, 50, 1'b1, "end of run", used);

    // Report the slots and the throughput figure
    figure = -1;
    full_slots = 0;
    for (int entry = 0; entry < slot_count; entry++) begin
      slot_cycles = (slot_done_cycle[entry] >= 0 && slot_dmrs_cycle[entry] >= 0) ? slot_done_cycle[entry] - slot_dmrs_cycle[entry] : -1;
      note($sformatf("slot %0d: %0d of %0d required beats, %0d of %0d optional, last DMRS beat at cycle %0d, done at cycle %0d, %0d cycles",
                     slot_number[entry], slot_seen_must[entry], slot_must_beats[entry], slot_seen_optional[entry],
                     slot_optional_beats[entry], slot_dmrs_cycle[entry], slot_done_cycle[entry], slot_cycles));
      if (slot_listed_beats[entry] >= FULL_POOL_BEATS && slot_cycles >= 0) begin
        full_slots++;
        if (slot_cycles > figure) figure = slot_cycles;
      end
    end
    if (run_workload) begin
      if (full_slots == 0) report_error("workload has no full-pool slot to measure");
      else $display("FIGURE estimate_cycles %0d", figure);
      note($sformatf("estimate cycles over %0d full-pool slots: largest %0d (limit 14000)", full_slots, figure));
    end
    // Check the queue depth: 16 entries plus the head that the scheduler holds while it waits
    if (queue_waiting > QUEUE_DEPTH + 1) begin
      if (taken_at_first_handoff != QUEUE_DEPTH + 1) report_error($sformatf("descriptor queue: %0d descriptors taken while %0d waited for slot %0d, expected %0d", taken_at_first_handoff, queue_waiting, slot_number[0], QUEUE_DEPTH + 1));
      else note($sformatf("descriptor queue: %0d of %0d waiting descriptors taken before the handoff of slot %0d", taken_at_first_handoff, queue_waiting, slot_number[0]));
    end
    if (run_core_reset) core_hold_check();
    if (run_core_reset) status_after_core_reset_sweep();
    if (run_apb_config) late_event_check();
    if (run_apb_reset) test_mode_reset_check();
    if (run_apb_reset) refused_write_after_reset_check();

    // Give the verdict
    print_summary();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, first: %s", error_count, first_error);
    end
    verdict_given = 1'b1;
    $finish;
  end

endmodule
