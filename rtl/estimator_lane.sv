// Estimator lane

module estimator_lane
  import jungfrau_ce_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       test_enable,
  // Job from the scheduler
  input  logic                       job_start,
  input  job_t                       job,
  input  logic [2:0]                 job_position,
  output logic                       lane_free,
  output logic                       unit_done,
  output logic [1:0]                 unit_done_tag,
  // Increment table of the angle unit
  input  increment_t [TAGS-1:0]      increment,
  // Partial sums to the angle unit
  output logic                       report_valid,
  output logic [1:0]                 report_tag,
  output sums_t                      report_sums,
  input  logic                       report_ready,
  output logic                       last_product,
  // Reads through the crossbar
  output logic                       req_valid,
  output logic [2:0]                 req_bank,
  output logic [7:0]                 req_addr,
  input  logic                       req_grant,
  input  logic                       rsp_valid,
  input  logic [255:0]               rsp_data,
  // Beats to the output unit
  output logic                       beat_valid,
  output logic [127:0]               beat_data,
  output logic                       beat_last,
  output logic [49:0]                beat_user,
  output logic [3:0]                 beat_id,
  input  logic                       beat_ready
);

  // Job
  job_t        job_register;
  logic [2:0]  position;
  logic [15:0] tau;
  logic [15:0] omega;
  logic        walker_start;
  logic        estimating;
  logic        job_clk;

  // Requests and input buffer
  logic                             request_active;
  logic [2:0]                       request_bank;
  logic [7:0]                       request_address;
  logic                             request_load;
  logic [2:0]                       reserved;
  logic [255:0]                     buffer [BUFFER_WORDS];
  logic [BUFFER_WORDS-1:0]          buffer_clk;
  logic [1:0]                       write_pointer;
  logic [1:0]                       read_pointer;
  logic [2:0]                       filled;
  logic [2:0]                       pop_count;

  // Issue
  logic        issue_active;
  logic        issue_last;
  logic [2:0]  issue_subchannel;
  logic        issue_pscch;
  logic [4:0]  issue_word;
  logic [1:0]  issue_index;
  logic [3:0]  issue_symbol;
  logic        issue_first_in_group;
  logic        issue_last_in_group;
  logic        issue_last_word;
  logic [3:0]  symbol_low;
  logic [3:0]  symbol_high;
  logic        interpolate;
  logic [3:0]  distance;
  logic [3:0]  count;
  logic        symbol_ready;
  logic        words_present;
  logic        issue;
  logic        setup;
  logic        word_done;
  logic        source;
  logic [2:0]  element;
  logic [1:0]  entry;
  logic        first_sample;
  sample_t     selected_sample;

  // Descrambling sequence
  logic [3:0]       gold_symbol;
  logic [23:0]      gold_initial;
  logic [30:0]      gold_x1;
  logic [30:0]      gold_x2;
  logic [30:0]      x1_state;
  logic [30:0]      x2_state [4];
  logic [3:0]       x2_clk;
  logic [30:0]      x1_current;
  logic [30:0]      x2_current;
  logic [1:0]       x2_slot;
  logic [7:0]       fresh_bits;
  logic [1:0][7:0]  word_bits;
  logic [7:0]       sequence_bits;
  logic [1:0]       phase_code;

  // Phases and weights
  logic [1:0][15:0] phase;
  logic [15:0]      angle;
  logic [11:0]      table_low;
  logic [11:0]      table_high;
  logic [15:0]      weight_pending;
  logic [15:0]      weight;

  // Pipeline control
  logic stall;
  logic advance;
  logic beat_load;

  // Sample stage
  logic        sample_valid;
  logic        sample_clk;
  sample_t     sample_raw;
  logic [1:0]  sample_code;
  logic [2:0]  sample_element;
  logic        sample_source;
  logic        sample_timing;
  logic        sample_fine;
  logic        sample_coarse;
  logic        sample_last;
  logic        sample_symbol_first;
  logic [11:0] sine_magnitude;
  logic [11:0] cosine_magnitude;
  logic        sine_negative;
  logic        cosine_negative;

  // Operand stage
  sample_t                  descrambled;
  sample_t                  history [8];
  logic [7:0]               history_clk;
  sample_t                  previous_sample;
  sample_t                  neighbour_sample;
  logic signed [15:0]       sine_value;
  logic signed [15:0]       cosine_value;
  logic                     operand_valid;
  logic                     operand_clk;
  logic signed [15:0]       operand_a [4];
  logic signed [15:0]       operand_b [4];
  logic                     operand_source;
  logic                     operand_timing;
  logic                     operand_fine;
  logic                     operand_coarse;
  logic                     operand_last;
  logic                     operand_symbol_first;
  logic                     second_operand_valid;
  logic                     second_clk;
  logic signed [16:0]       second_a [2];
  logic signed [16:0]       second_b [2];
  logic signed [15:0]       third_a [2];
  logic signed [15:0]       third_b [2];

  // Product stage
  logic                     product_valid;
  logic                     product_clk;
  logic signed [23:0]       product_low [4];
  logic signed [23:0]       product_high [4];
  logic                     product_source;
  logic                     product_timing;
  logic                     product_fine;
  logic                     product_coarse;
  logic                     product_last;
  logic                     product_symbol_first;
  logic                     second_product_valid;
  logic                     second_product_clk;
  logic signed [24:0]       second_low [2];
  logic signed [25:0]       second_high [2];
  logic signed [23:0]       third_low [2];
  logic signed [23:0]       third_high [2];

  // Rounding stage
  logic signed [33:0]  first_real;
  logic signed [33:0]  first_imag;
  logic signed [33:0]  second_real;
  logic signed [33:0]  second_imag;
  logic signed [33:0]  step_real;
  logic signed [33:0]  step_imag;
  logic signed [33:0]  first_bias;
  logic                rounded_valid;
  logic                rounded_clk;
  logic signed [21:0]  rounded_i;
  logic signed [21:0]  rounded_q;
  sample_t             rounded;
  logic                rounded_source;
  logic                rounded_timing;
  logic                rounded_fine;
  logic                rounded_coarse;
  logic                rounded_last;
  logic                rounded_symbol_first;
  logic                estimate_valid;
  logic                second_rounded_clk;
  logic signed [21:0]  second_rounded_i;
  logic signed [21:0]  second_rounded_q;
  sample_t             second_rounded;

  // Correlation sums
  sum_t       timing_sum;
  sum_t       fine_sum;
  sum_t       coarse_sum;
  logic [2:0] sum_clk;
  logic       clear_sums;

  // Interpolation
  sample_t held_low;
  sample_t interpolation_base;
  logic    held_clk;
  logic    diff_load;

  // Beats
  logic        estimate_antenna;
  logic [6:0]  estimate_pair;
  sample_t     current_low;
  sample_t     previous_low;
  sample_t     previous_high;
  logic        flush_pending;
  logic        regular_beat;
  logic [6:0]  beat_count_pair;
  logic [1:0]  beat_count_step;
  logic [6:0]  beat_pair;
  logic        beat_clk;
  logic        estimate_clk;
  logic [3:0]  beat_symbol;
  logic        beat_taken;

  // Negate with saturation
  function automatic logic signed [15:0] negate(input logic signed [15:0] value);
    return (value == 16'sh8000) ? 16'sh7fff : -value;
  endfunction

  // Multiply by a 4-bit count modulo 65,536
  // One product lets synthesis build a carry-save tree, where four shifted adds would run in series.
  function automatic logic [15:0] times_small(input logic [15:0] value, input logic [3:0] factor);
    logic [19:0] total;
    total = value * factor;
    return total[15:0];
  endfunction

  // Average two components
  function automatic logic signed [15:0] average(input logic signed [15:0] low, input logic signed [15:0] high);
    logic signed [16:0] total;
    total = 17'(low) + 17'(high) + 17'sd1;
    return total[16:1];
  endfunction

  // Shift a biased sum
  function automatic logic signed [21:0] round_shift(input logic signed [33:0] biased, input logic correlation);
    return correlation ? 22'(biased >>> 15) : 22'(biased >>> 12);
  endfunction

  // Widen a product half to its place in a 34-bit sum
  function automatic logic [33:0] place(input logic signed [25:0] half, input logic high);
    return high ? 34'(half) <<< 8 : 34'(half);
  endfunction

  assign estimating = job_register.estimation;

  // Capture the job
  clock_gate u_job_gate (
    .clk         (clk),
    .enable      (job_start),
    .test_enable (test_enable),
    .gated_clk   (job_clk)
  );

  always_ff @(posedge job_clk) begin
    job_register <= job;
    position <= job_position;
    {tau, omega} <= increment[job.tag];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      walker_start <= 1'b0;
      lane_free <= 1'b1;
      unit_done <= 1'b0;
    end else begin
      walker_start <= job_start;
      unit_done <= beat_taken && beat_last;
      if (job_start) begin
        lane_free <= 1'b0;
      end else if ((report_valid && report_ready) || unit_done) begin
        lane_free <= 1'b1;
      end
    end
  end

  assign unit_done_tag = job_register.tag;
  assign report_tag = job_register.tag;

  // Walk the requested words
  word_sequencer #(
    .PAIRS (1'b0)
  ) u_request_walker (
    .clk            (clk),
    .rst            (rst),
    .start          (walker_start),
    .job            (job_register),
    .position       (position),
    .advance        (request_load),
    .active         (request_active),
    .last           (),
    .bank           (request_bank),
    .address        (request_address),
    .subchannel     (),
    .pscch          (),
    .word           (),
    .index          (),
    .symbol         (),
    .first_in_group (),
    .last_in_group  (),
    .last_word      (),
    .symbol_low     (),
    .symbol_high    (),
    .interpolate    (),
    .distance       ()
  );

  // Request while buffer words are free
  // The request register holds until granted, so the grant only steers the next load.
  assign request_load = request_active && (reserved < 3'(BUFFER_WORDS)) && (!req_valid || req_grant);

  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid <= 1'b0;
      reserved <= '0;
    end else begin
      req_valid <= request_load || (req_valid && !req_grant);
      reserved <= reserved + 3'(request_load) - pop_count;
    end
  end

  always_ff @(posedge clk) begin
    if (request_load) begin
      req_bank <= request_bank;
      req_addr <= request_address;
    end
  end

  // Write responses into the buffer
  for (genvar e = 0; e < BUFFER_WORDS; e++) begin : g_buffer
    clock_gate u_buffer_gate (
      .clk         (clk),
      .enable      (rsp_valid && write_pointer == 2'(e)),
      .test_enable (test_enable),
      .gated_clk   (buffer_clk[e])
    );

    logic [255:0] stored_word;

    always_ff @(posedge buffer_clk[e]) begin
      stored_word <= rsp_data;
    end

    assign buffer[e] = stored_word;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      filled <= '0;
    end else begin
      write_pointer <= write_pointer + 2'(rsp_valid);
      read_pointer <= read_pointer + pop_count[1:0];
      filled <= filled + 3'(rsp_valid) - pop_count;
    end
  end

  // Walk the issued words
  word_sequencer #(
    .PAIRS (1'b1)
  ) u_issue_walker (
    .clk            (clk),
    .rst            (rst),
    .start          (walker_start),
    .job            (job_register),
    .position       (position),
    .advance        (word_done),
    .active         (issue_active),
    .last           (issue_last),
    .bank           (),
    .address        (),
    .subchannel     (issue_subchannel),
    .pscch          (issue_pscch),
    .word           (issue_word),
    .index          (issue_index),
    .symbol         (issue_symbol),
    .first_in_group (issue_first_in_group),
    .last_in_group  (issue_last_in_group),
    .last_word      (issue_last_word),
    .symbol_low     (symbol_low),
    .symbol_high    (symbol_high),
    .interpolate    (interpolate),
    .distance       (distance)
  );

  // Issue one sample a cycle
  // An estimation word pair interleaves its two symbols sample by sample.
  assign words_present = estimating ? (filled >= 3'd2) : (filled != 3'd0);
  assign issue = issue_active && words_present && (!estimating || symbol_ready) && advance;
  assign setup = issue_active && estimating && !symbol_ready && advance;
  assign word_done = issue && (estimating ? count == 4'd15 : count[2:0] == 3'd7);
  assign pop_count = !word_done ? 3'd0 : (estimating ? 3'd2 : 3'd1);
  assign source = estimating && count[0];
  assign element = estimating ? count[3:1] : count[2:0];
  assign entry = read_pointer + 2'(source);
  assign first_sample = estimating ? (count[3:1] == 3'd0) : (count[2:0] == 3'd0);
  assign selected_sample = buffer[entry][32 * element +: 32];

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      symbol_ready <= 1'b0;
    end else begin
      if (walker_start) begin
        count <= '0;
      end else if (issue) begin
        count <= word_done ? 4'd0 : count + 4'd1;
      end
      if (walker_start || (word_done && issue_last_word)) begin
        symbol_ready <= 1'b0;
      end else if (setup) begin
        symbol_ready <= 1'b1;
      end
    end
  end

  // Form the descrambling bits of the word
  assign gold_symbol = !estimating ? issue_symbol : (source ? symbol_high : symbol_low);
  assign gold_initial = {job_register.seed, issue_pscch && !estimating, issue_subchannel, gold_symbol};
  assign x2_slot = estimating ? {1'b0, source} : issue_index;
  assign x1_current = (issue_word == 5'd0) ? gold_x1 : x1_state;
  assign x2_current = (issue_word == 5'd0) ? gold_x2 : x2_state[x2_slot];
  assign fresh_bits = x1_current[7:0] ^ x2_current[7:0];
  assign sequence_bits = first_sample ? fresh_bits : word_bits[source];
  assign phase_code = {sequence_bits[2 * element[2:1]], sequence_bits[2 * element[2:1] + 1]};

  gold_start u_gold_start (
    .initial_value (gold_initial),
    .x1_state      (gold_x1),
    .x2_state      (gold_x2)
  );

  for (genvar s = 0; s < 4; s++) begin : g_x2
    clock_gate u_x2_gate (
      .clk         (clk),
      .enable      (issue && first_sample && x2_slot == 2'(s)),
      .test_enable (test_enable),
      .gated_clk   (x2_clk[s])
    );

    logic [30:0] state;

    always_ff @(posedge x2_clk[s]) begin
      state <= advance_x2(x2_current);
    end

    assign x2_state[s] = state;
  end

  always_ff @(posedge clk) begin
    if (issue && first_sample) begin
      word_bits[source] <= fresh_bits;
      if (estimating ? source : issue_last_in_group) begin
        x1_state <= advance_x1(x1_current);
      end
    end
  end

  // Set up the phases and weight of each output symbol
  always_ff @(posedge clk) begin
    if (setup) begin
      phase[0] <= times_small(omega, symbol_low);
      phase[1] <= times_small(omega, symbol_high);
      weight_pending <= interpolate ? 16'(distance * spacing_reciprocal(job_register.spacing)) : 16'd0;
    end else if (issue && estimating && count[1:0] == 2'd3) begin
      phase[0] <= phase[0] + {tau[14:0], 1'b0};
      phase[1] <= phase[1] + {tau[14:0], 1'b0};
    end
  end

  // Look up sine and cosine
  assign angle = phase[source];

  sine_table u_sine_low (
    .index (angle[13:6]),
    .value (table_low)
  );

  sine_table u_sine_high (
    .index (~angle[13:6]),
    .value (table_high)
  );

  // Register the issued sample
  clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (test_enable),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample_raw <= selected_sample;
    sample_code <= phase_code;
    sample_element <= element;
    sample_source <= source;
    sample_timing <= !estimating && !issue_pscch && element[2:1] != 2'd0;
    sample_fine <= !estimating && !issue_pscch && !issue_first_in_group;
    sample_coarse <= !estimating && issue_pscch && !issue_first_in_group;
    sample_last <= !estimating && issue_last && count[2:0] == 3'd7;
    sample_symbol_first <= estimating && issue_word == 5'd0 && count == 4'd0;
    sine_magnitude <= angle[14] ? table_high : table_low;
    cosine_magnitude <= angle[14] ? table_low : table_high;
    sine_negative <= angle[15];
    cosine_negative <= angle[15] ^ angle[14];
  end

  // Descramble
  always_comb begin
    case (sample_code)
      2'd0: descrambled = sample_raw;
      2'd1: descrambled = {negate(sample_raw.i), sample_raw.q};
      2'd2: descrambled = {negate(sample_raw.q), negate(sample_raw.i)};
      default: descrambled = {sample_raw.i, negate(sample_raw.q)};
    endcase
  end

  // Keep the descrambled samples of the previous word
  for (genvar e = 0; e < 8; e++) begin : g_history
    clock_gate u_history_gate (
      .clk         (clk),
      .enable      (sample_valid && advance && !estimating && sample_element == 3'(e)),
      .test_enable (test_enable),
      .gated_clk   (history_clk[e])
    );

    sample_t kept;

    always_ff @(posedge history_clk[e]) begin
      kept <= descrambled;
    end

    assign history[e] = kept;
  end

  assign previous_sample = history[sample_element];
  assign neighbour_sample = history[sample_element - 3'd2];
  assign sine_value = sine_negative ? -16'(sine_magnitude) : 16'(sine_magnitude);
  assign cosine_value = cosine_negative ? -16'(cosine_magnitude) : 16'(cosine_magnitude);

  // Load the multiplier operands
  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (sample_valid && advance),
    .test_enable (test_enable),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_a[0] <= descrambled.i;
    operand_a[1] <= descrambled.q;
    operand_a[2] <= descrambled.q;
    operand_a[3] <= descrambled.i;
    operand_b[0] <= estimating ? cosine_value : neighbour_sample.i;
    operand_b[1] <= estimating ? sine_value : neighbour_sample.q;
    operand_b[2] <= estimating ? cosine_value : neighbour_sample.i;
    operand_b[3] <= estimating ? sine_value : neighbour_sample.q;
    operand_source <= sample_source;
    operand_timing <= sample_timing;
    operand_fine <= sample_fine;
    operand_coarse <= sample_coarse;
    operand_last <= sample_last;
    operand_symbol_first <= sample_symbol_first;
  end

  // Share the second multiplier group between frequency products and interpolation
  assign diff_load = rounded_valid && estimating && rounded_source;

  clock_gate u_second_gate (
    .clk         (clk),
    .enable      (((sample_valid && !estimating) || diff_load) && advance),
    .test_enable (test_enable),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    if (estimating) begin
      second_a[0] <= 17'(rounded.i) - 17'(held_low.i);
      second_a[1] <= 17'(rounded.q) - 17'(held_low.q);
      second_b[0] <= 17'(weight);
      second_b[1] <= 17'(weight);
    end else begin
      second_a[0] <= 17'(descrambled.i);
      second_a[1] <= 17'(descrambled.q);
      second_b[0] <= 17'(previous_sample.i);
      second_b[1] <= 17'(previous_sample.q);
    end
    third_a[0] <= descrambled.q;
    third_a[1] <= descrambled.i;
    third_b[0] <= previous_sample.i;
    third_b[1] <= previous_sample.q;
  end

  // Hold the lower symbol's derotated pilot for interpolation
  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (rounded_valid && estimating && advance),
    .test_enable (test_enable),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (!rounded_source) begin
      held_low <= rounded;
    end else begin
      interpolation_base <= held_low;
    end
    if (rounded_symbol_first) begin
      weight <= weight_pending;
    end
  end

  // Multiply
  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (operand_valid && advance),
    .test_enable (test_enable),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    for (int m = 0; m < 4; m++) begin
      product_low[m] <= operand_a[m] * $signed({1'b0, operand_b[m][7:0]});
      product_high[m] <= operand_a[m] * $signed(operand_b[m][15:8]);
    end
    product_source <= operand_source;
    product_timing <= operand_timing;
    product_fine <= operand_fine;
    product_coarse <= operand_coarse;
    product_last <= operand_last;
    product_symbol_first <= operand_symbol_first;
  end

  clock_gate u_second_product_gate (
    .clk         (clk),
    .enable      (second_operand_valid && advance),
    .test_enable (test_enable),
    .gated_clk   (second_product_clk)
  );

  always_ff @(posedge second_product_clk) begin
    for (int m = 0; m < 2; m++) begin
      second_low[m] <= second_a[m] * $signed({1'b0, second_b[m][7:0]});
      second_high[m] <= second_a[m] * $signed(second_b[m][16:8]);
      third_low[m] <= third_a[m] * $signed({1'b0, third_b[m][7:0]});
      third_high[m] <= third_a[m] * $signed(third_b[m][15:8]);
    end
  end

  // Add the product halves with the rounding bias
  // Each multiplier keeps its two 8-bit halves apart, so that one carry-save tree and one carry-propagate
  // adder sum the halves, the pair and the bias. A subtracted product enters inverted, with its two
  // carry-in ones folded into the bias.
  assign first_bias = estimating ? 34'sd2048 : 34'sd16384;

  assign first_real = add_five(place(26'(product_low[0]), 1'b0), place(26'(product_high[0]), 1'b1),
                               place(26'(product_low[1]), 1'b0), place(26'(product_high[1]), 1'b1), first_bias);
  assign first_imag = add_five(place(26'(product_low[2]), 1'b0), place(26'(product_high[2]), 1'b1),
                               ~place(26'(product_low[3]), 1'b0), ~place(26'(product_high[3]), 1'b1), first_bias + 34'sd2);
  assign second_real = add_five(place(26'(second_low[0]), 1'b0), place(second_high[0], 1'b1),
                                place(26'(second_low[1]), 1'b0), place(second_high[1], 1'b1), 34'sd16384);
  assign second_imag = add_five(place(26'(third_low[0]), 1'b0), place(26'(third_high[0]), 1'b1),
                                ~place(26'(third_low[1]), 1'b0), ~place(26'(third_high[1]), 1'b1), 34'sd16386);
  assign step_real = add_five(place(26'(second_low[0]), 1'b0), place(second_high[0], 1'b1),
                              34'(interpolation_base.i) <<< 16, 34'sd32768, 34'd0);
  assign step_imag = add_five(place(26'(second_low[1]), 1'b0), place(second_high[1], 1'b1),
                              34'(interpolation_base.q) <<< 16, 34'sd32768, 34'd0);

  clock_gate u_rounded_gate (
    .clk         (clk),
    .enable      (product_valid && advance),
    .test_enable (test_enable),
    .gated_clk   (rounded_clk)
  );

  always_ff @(posedge rounded_clk) begin
    rounded_i <= round_shift(first_real, !estimating);
    rounded_q <= round_shift(first_imag, !estimating);
    rounded_source <= product_source;
    rounded_timing <= product_timing;
    rounded_fine <= product_fine;
    rounded_coarse <= product_coarse;
    rounded_last <= product_last;
    rounded_symbol_first <= product_symbol_first;
  end

  clock_gate u_second_rounded_gate (
    .clk         (clk),
    .enable      (second_product_valid && advance),
    .test_enable (test_enable),
    .gated_clk   (second_rounded_clk)
  );

  always_ff @(posedge second_rounded_clk) begin
    if (estimating) begin
      second_rounded_i <= 22'(step_real >>> 16);
      second_rounded_q <= 22'(step_imag >>> 16);
    end else begin
      second_rounded_i <= round_shift(second_real, 1'b1);
      second_rounded_q <= round_shift(second_imag, 1'b1);
    end
  end

  // Saturate after the register
  // Saturation waits for the top carry of the rounding adder, so it is left to the next stage.
  assign rounded.i = saturate16(36'(rounded_i));
  assign rounded.q = saturate16(36'(rounded_q));
  assign second_rounded.i = saturate16(36'(second_rounded_i));
  assign second_rounded.q = saturate16(36'(second_rounded_q));

  // Advance the stage valids
  always_ff @(posedge clk) begin
    if (rst) begin
      sample_valid <= 1'b0;
      operand_valid <= 1'b0;
      second_operand_valid <= 1'b0;
      product_valid <= 1'b0;
      second_product_valid <= 1'b0;
      rounded_valid <= 1'b0;
      estimate_valid <= 1'b0;
    end else if (advance) begin
      sample_valid <= issue;
      operand_valid <= sample_valid;
      second_operand_valid <= (sample_valid && !estimating) || diff_load;
      product_valid <= operand_valid;
      second_product_valid <= second_operand_valid;
      rounded_valid <= product_valid;
      estimate_valid <= second_product_valid && estimating;
    end
  end

  // Accumulate the correlation sums
  // In the correlation pass both multiplier groups run in step, so one set of flags serves both.
  assign clear_sums = walker_start && !estimating;

  clock_gate u_timing_gate (
    .clk         (clk),
    .enable      (clear_sums || (rounded_valid && rounded_timing)),
    .test_enable (test_enable),
    .gated_clk   (sum_clk[0])
  );

  clock_gate u_fine_gate (
    .clk         (clk),
    .enable      (clear_sums || (rounded_valid && rounded_fine)),
    .test_enable (test_enable),
    .gated_clk   (sum_clk[1])
  );

  clock_gate u_coarse_gate (
    .clk         (clk),
    .enable      (clear_sums || (rounded_valid && rounded_coarse)),
    .test_enable (test_enable),
    .gated_clk   (sum_clk[2])
  );

  always_ff @(posedge sum_clk[0]) begin
    if (clear_sums) begin
      timing_sum <= '0;
    end else begin
      timing_sum.i <= timing_sum.i + SUM_WIDTH'(rounded.i);
      timing_sum.q <= timing_sum.q + SUM_WIDTH'(rounded.q);
    end
  end

  always_ff @(posedge sum_clk[1]) begin
    if (clear_sums) begin
      fine_sum <= '0;
    end else begin
      fine_sum.i <= fine_sum.i + SUM_WIDTH'(second_rounded.i);
      fine_sum.q <= fine_sum.q + SUM_WIDTH'(second_rounded.q);
    end
  end

  always_ff @(posedge sum_clk[2]) begin
    if (clear_sums) begin
      coarse_sum <= '0;
    end else begin
      coarse_sum.i <= coarse_sum.i + SUM_WIDTH'(second_rounded.i);
      coarse_sum.q <= coarse_sum.q + SUM_WIDTH'(second_rounded.q);
    end
  end

  // Report the sums after the last product
  assign report_sums = {coarse_sum, fine_sum, timing_sum};

  always_ff @(posedge clk) begin
    if (rst) begin
      report_valid <= 1'b0;
      last_product <= 1'b0;
    end else begin
      last_product <= operand_valid && operand_last;
      if (rounded_valid && rounded_last) begin
        report_valid <= 1'b1;
      end else if (report_ready) begin
        report_valid <= 1'b0;
      end
    end
  end

  // Build beats from pairs of estimates
  assign regular_beat = estimate_valid && estimate_antenna && estimate_pair != 7'd0;
  assign beat_load = regular_beat || flush_pending;
  assign stall = beat_valid && !beat_ready && beat_load;
  assign advance = !stall;
  assign beat_taken = beat_valid && beat_ready;

  always_ff @(posedge clk) begin
    if (rst || walker_start) begin
      estimate_antenna <= 1'b0;
      estimate_pair <= '0;
      flush_pending <= 1'b0;
      beat_count_pair <= '0;
      beat_count_step <= '0;
    end else if (advance) begin
      if (estimate_valid) begin
        estimate_antenna <= !estimate_antenna;
        if (estimate_antenna) begin
          estimate_pair <= (estimate_pair == 7'd71) ? 7'd0 : estimate_pair + 7'd1;
        end
      end
      flush_pending <= estimate_valid && estimate_antenna && estimate_pair == 7'd71;
      if (beat_load) begin
        beat_count_pair <= (beat_count_pair == 7'd71) ? 7'd0 : beat_count_pair + 7'd1;
        if (beat_count_pair == 7'd71) begin
          beat_count_step <= beat_count_step + 2'd1;
        end
      end
    end
  end

  clock_gate u_estimate_gate (
    .clk         (clk),
    .enable      (estimate_valid && advance),
    .test_enable (test_enable),
    .gated_clk   (estimate_clk)
  );

  always_ff @(posedge estimate_clk) begin
    if (!estimate_antenna) begin
      current_low <= second_rounded;
    end else begin
      previous_low <= current_low;
      previous_high <= second_rounded;
    end
  end

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_load && advance),
    .test_enable (test_enable),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (flush_pending) begin
      beat_data <= {previous_high, previous_low, previous_high, previous_low};
    end else begin
      beat_data[127:112] <= average(previous_high.q, second_rounded.q);
      beat_data[111:96] <= average(previous_high.i, second_rounded.i);
      beat_data[95:80] <= average(previous_low.q, current_low.q);
      beat_data[79:64] <= average(previous_low.i, current_low.i);
      beat_data[63:0] <= {previous_high, previous_low};
    end
    beat_pair <= beat_count_pair;
    beat_symbol <= 4'(job_register.unit_index) * 4'd3 + 4'd1 + 4'(beat_count_step);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      beat_last <= 1'b0;
    end else begin
      beat_valid <= (beat_load && advance) || (beat_valid && !beat_ready);
      if (beat_load && advance) begin
        beat_last <= beat_count_pair == 7'd71 && beat_count_step == 2'd2;
      end
    end
  end

  assign beat_user = {job_register.slot, job_register.unit_subchannel, beat_symbol, beat_pair, tau, omega};
  assign beat_id = job_register.transmitter_id;

endmodule
