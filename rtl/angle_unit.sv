// Angle unit

module angle_unit
  import jungfrau_ce_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        test_enable,
  // Correlation group from the scheduler
  input  logic                        group_start,
  input  logic [1:0]                  group_tag,
  input  logic [2:0]                  group_minus_one,
  input  logic [3:0]                  group_spacing,
  // Partial sums from the lanes
  input  logic [LANES-1:0]            report_valid,
  input  logic [LANES-1:0][1:0]       report_tag,
  input  sums_t [LANES-1:0]           report_sums,
  output logic [LANES-1:0]            report_ready,
  input  logic [LANES-1:0]            last_product,
  // Increment table for the lanes and the scheduler
  output logic [TAGS-1:0]             increment_valid,
  output increment_t [TAGS-1:0]       increment
);

  localparam int LOOP_LIMIT = 20;
  localparam logic [1:0] FINE = 2'd0;
  localparam logic [1:0] COARSE = 2'd1;
  localparam logic [1:0] TIMING = 2'd2;

  typedef struct packed {
    logic [1:0]                     tag;
    logic [1:0]                     kind;
    logic signed [CORDIC_WIDTH-1:0] x;
    logic signed [CORDIC_WIDTH-1:0] y;
    logic [15:0]                    z;
  } rotation_t;

  // Sum table
  sums_t                  sums [TAGS];
  logic [TAGS-1:0]        sum_clk;
  logic [TAGS-1:0]        has_sum;
  logic [TAGS-1:0][2:0]   remaining;
  logic [TAGS-1:0][3:0]   spacing;
  logic [LANES-1:0]       waiting;
  logic [LANES-1:0]       pick_first;
  logic [LANES-1:0]       pick_second;
  logic [LANES-1:0]       take_first;
  logic [LANES-1:0]       take_second;
  logic                   take;
  logic                   take_pair;
  logic [1:0]             pick_tag;
  logic [1:0]             take_tag;
  sums_t                  first_sums;
  sums_t                  second_sums;
  sums_t                  pair_sums;
  sums_t                  base_next;
  sums_t                  base_sums;
  logic                   pair_valid;
  logic                   pair_two;
  logic [1:0]             pair_tag;
  sums_t                  sum_base;
  sums_t                  sum_total;
  logic                   final_report;

  // Ready queue
  logic [TAGS-1:0][1:0]   queue;
  logic [1:0]             queue_write;
  logic [1:0]             queue_read;
  logic [2:0]             queue_count;
  logic [1:0]             kind;
  logic                   issue;
  logic [1:0]             issue_tag;
  sums_t                  issue_sums;
  sum_t                   selected;

  // Normalization
  logic                          select_valid;
  logic [1:0]                    select_tag;
  logic [1:0]                    select_kind;
  logic signed [SUM_WIDTH-1:0]   select_x;
  logic signed [SUM_WIDTH-1:0]   select_y;
  logic [3:0]                    select_shift;
  logic [3:0]                    shift;
  logic signed [17:0]            normal_x;
  logic signed [17:0]            normal_y;
  rotation_t                     start_rotation;
  rotation_t                     rotation [CORDIC_STAGES + 1];
  logic [CORDIC_STAGES:0]        rotation_valid;
  logic [CORDIC_STAGES:0][1:0]   rotation_tags;
  logic [CORDIC_STAGES:0][1:0]   rotation_kinds;

  // Unwrap
  logic [16:0]         reciprocal;
  logic [15:0]         fine_reciprocal;
  logic signed [15:0]  fine_angle;
  logic signed [24:0]  fine_low;
  logic signed [25:0]  fine_high;
  logic [31:0]         fine_product;
  logic signed [5:0]   turns;
  logic signed [21:0]  turn_sum;
  logic [15:0]         tau_next;
  logic [31:0]         rounded_product;
  logic [15:0]         omega_next;
  logic                table_write;
  rotation_t           result;
  logic                result_valid;

  // Offset loop check
  logic [TAGS-1:0][4:0] loop_cycles;
  logic [TAGS-1:0]      loop_shared;
  logic [TAGS-1:0]      present;

  // Pick the first set bit
  function automatic logic [LANES-1:0] first_set(input logic [LANES-1:0] bits);
    logic [LANES-1:0] found;
    logic             seen;
    found = '0;
    seen = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      found[i] = bits[i] && !seen;
      seen = seen || bits[i];
    end
    return found;
  endfunction

  // Mark the lanes reporting a transmitter
  function automatic logic [LANES-1:0] tag_match(input int t);
    logic [LANES-1:0] match;
    for (int i = 0; i < LANES; i++) begin
      match[i] = report_tag[i] == 2'(t);
    end
    return match;
  endfunction

  // Find the normalizing shift of one component
  function automatic logic [3:0] needed_shift(input logic signed [SUM_WIDTH-1:0] value);
    logic [3:0] amount;
    amount = '0;
    for (int b = 17; b < SUM_WIDTH - 1; b++) begin
      if (value[b] != value[SUM_WIDTH-1]) begin
        amount = 4'(b - 16);
      end
    end
    return amount;
  endfunction

  // Rotate through the iterations of one stage
  function automatic rotation_t rotate(input rotation_t value, input int stage);
    rotation_t                      next;
    logic signed [CORDIC_WIDTH-1:0] x_shifted;
    logic signed [CORDIC_WIDTH-1:0] y_shifted;
    next = value;
    for (int i = CORDIC_PER_STAGE * stage; i < CORDIC_PER_STAGE * (stage + 1); i++) begin
      if (i < CORDIC_ITERATIONS) begin
        x_shifted = next.x >>> i;
        y_shifted = next.y >>> i;
        if (next.y >= 0) begin
          next.x = next.x + y_shifted;
          next.y = next.y - x_shifted;
          next.z = next.z + cordic_step(i);
        end else begin
          next.x = next.x - y_shifted;
          next.y = next.y + x_shifted;
          next.z = next.z - cordic_step(i);
        end
      end
    end
    return next;
  endfunction

  // Pick up to two waiting reports of one transmitter a cycle and take them in the next
  // A lane holds its report until it sees ready, so the sums are taken one cycle after the pick.
  assign waiting = report_valid & ~report_ready;
  assign pick_first = first_set(waiting);

  always_comb begin
    pick_tag = '0;
    for (int i = 0; i < LANES; i++) begin
      if (pick_first[i]) begin
        pick_tag = report_tag[i];
      end
    end
  end

  assign pick_second = first_set(waiting & ~pick_first & tag_match(int'(pick_tag)));

  always_ff @(posedge clk) begin
    if (rst) begin
      take_first <= '0;
      take_second <= '0;
    end else begin
      take_first <= pick_first;
      take_second <= pick_second;
    end
  end

  always_ff @(posedge clk) begin
    take_tag <= pick_tag;
  end

  // Ready to the taken lanes
  assign report_ready = take_first | take_second;
  assign take = |take_first;
  assign take_pair = |take_second;

  // Select the sums of the taken lanes
  // The selects are one-hot, so an AND-OR keeps the multiplexer shallow.
  always_comb begin
    first_sums = '0;
    second_sums = '0;
    for (int i = 0; i < LANES; i++) begin
      first_sums = first_sums | (report_sums[i] & {$bits(sums_t){take_first[i]}});
      second_sums = second_sums | (report_sums[i] & {$bits(sums_t){take_second[i]}});
    end
  end

  // Add the two taken reports
  // The pair is added and registered before it meets the sum table's select, so that each add has
  // two operands within the period. Sums wrap, so a pair's own overflow is harmless.
  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    pair_two <= take_pair;
    pair_tag <= take_tag;
    pair_sums.timing.i <= first_sums.timing.i + second_sums.timing.i;
    pair_sums.timing.q <= first_sums.timing.q + second_sums.timing.q;
    pair_sums.fine.i <= first_sums.fine.i + second_sums.fine.i;
    pair_sums.fine.q <= first_sums.fine.q + second_sums.fine.q;
    pair_sums.coarse.i <= first_sums.coarse.i + second_sums.coarse.i;
    pair_sums.coarse.q <= first_sums.coarse.q + second_sums.coarse.q;
  end

  // Select the transmitter's sums beside the pair's add
  // A pair of the same transmitter in the cycle before takes the sum that it writes.
  always_comb begin
    if (pair_valid && pair_tag == take_tag) begin
      base_next = sum_total;
    end else if (has_sum[take_tag]) begin
      base_next = sums[take_tag];
    end else begin
      base_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    base_sums <= base_next;
  end

  // Add the pair to its transmitter's sums
  assign sum_base = base_sums;
  assign final_report = pair_valid && remaining[pair_tag] == (pair_two ? 3'd2 : 3'd1);

  always_comb begin
    sum_total.timing.i = sum_base.timing.i + pair_sums.timing.i;
    sum_total.timing.q = sum_base.timing.q + pair_sums.timing.q;
    sum_total.fine.i = sum_base.fine.i + pair_sums.fine.i;
    sum_total.fine.q = sum_base.fine.q + pair_sums.fine.q;
    sum_total.coarse.i = sum_base.coarse.i + pair_sums.coarse.i;
    sum_total.coarse.q = sum_base.coarse.q + pair_sums.coarse.q;
  end

  for (genvar t = 0; t < TAGS; t++) begin : g_sums
    clock_gate u_sum_gate (
      .clk         (clk),
      .enable      (pair_valid && pair_tag == 2'(t)),
      .test_enable (test_enable),
      .gated_clk   (sum_clk[t])
    );

    sums_t kept;

    always_ff @(posedge sum_clk[t]) begin
      kept <= sum_total;
    end

    assign sums[t] = kept;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      has_sum <= '0;
      remaining <= '0;
    end else begin
      for (int t = 0; t < TAGS; t++) begin
        if (group_start && group_tag == 2'(t)) begin
          has_sum[t] <= 1'b0;
          remaining[t] <= group_minus_one + 3'd1;
        end else if (pair_valid && pair_tag == 2'(t)) begin
          has_sum[t] <= 1'b1;
          remaining[t] <= remaining[t] - (pair_two ? 3'd2 : 3'd1);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (group_start) begin
      spacing[group_tag] <= group_spacing;
    end
  end

  // Queue transmitters whose last report arrived
  assign issue = queue_count != 3'd0;
  assign issue_tag = queue[queue_read];

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
      kind <= '0;
    end else begin
      queue_write <= queue_write + 2'(final_report);
      queue_read <= queue_read + 2'(issue && kind == TIMING);
      queue_count <= queue_count + 3'(final_report) - 3'(issue && kind == TIMING);
      if (issue) begin
        kind <= (kind == TIMING) ? FINE : kind + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (final_report) begin
      queue[queue_write] <= pair_tag;
    end
  end

  // Select fine, coarse and timing sums in turn
  // The fine angle comes first, so that its product with R(spacing) is under way when the coarse angle arrives.
  assign issue_sums = sums[issue_tag];

  always_comb begin
    case (kind)
      FINE: selected = issue_sums.fine;
      COARSE: selected = issue_sums.coarse;
      default: selected = issue_sums.timing;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      select_tag <= issue_tag;
      select_kind <= kind;
      select_x <= selected.i;
      select_y <= selected.q;
      select_shift <= (needed_shift(selected.i) > needed_shift(selected.q)) ? needed_shift(selected.i) : needed_shift(selected.q);
    end
  end

  // Normalize to 18 bits and turn into the right half-plane
  assign shift = select_shift;
  assign normal_x = 18'(select_x >>> shift);
  assign normal_y = 18'(select_y >>> shift);

  always_comb begin
    start_rotation.tag = select_tag;
    start_rotation.kind = select_kind;
    if (normal_x < 0) begin
      start_rotation.x = -CORDIC_WIDTH'(normal_x);
      start_rotation.y = -CORDIC_WIDTH'(normal_y);
      start_rotation.z = 16'd32768;
    end else begin
      start_rotation.x = CORDIC_WIDTH'(normal_x);
      start_rotation.y = CORDIC_WIDTH'(normal_y);
      start_rotation.z = 16'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rotation_valid <= '0;
    end else begin
      rotation_valid <= {rotation_valid[CORDIC_STAGES-1:0], select_valid};
    end
  end

  always_ff @(posedge clk) begin
    rotation[0] <= start_rotation;
  end

  // Expose the tag and kind of each stage
  for (genvar s = 0; s <= CORDIC_STAGES; s++) begin : g_rotation_fields
    rotation_t stage_value;

    assign stage_value = rotation[s];
    assign rotation_tags[s] = stage_value.tag;
    assign rotation_kinds[s] = stage_value.kind;
  end

  // Rotate CORDIC_PER_STAGE iterations a stage
  for (genvar s = 0; s < CORDIC_STAGES; s++) begin : g_cordic
    rotation_t stage_result;

    assign stage_result = rotate(rotation[s], s);

    always_ff @(posedge clk) begin
      rotation[s + 1] <= stage_result;
    end
  end

  assign result = rotation[CORDIC_STAGES];
  assign result_valid = rotation_valid[CORDIC_STAGES];

  // Look up R(spacing) while the fine angle is in its last stage
  always_ff @(posedge clk) begin
    if (rotation_valid[CORDIC_STAGES - 1] && rotation_kinds[CORDIC_STAGES - 1] == FINE) begin
      reciprocal <= spacing_reciprocal(spacing[rotation_tags[CORDIC_STAGES - 1]]);
    end
  end

  // Multiply the fine angle by R(spacing) in two halves
  always_ff @(posedge clk) begin
    if (result_valid && result.kind == FINE) begin
      fine_angle <= result.z;
      fine_low <= signed'(result.z) * $signed({1'b0, reciprocal[7:0]});
      fine_high <= signed'(result.z) * $signed({1'b0, reciprocal[16:8]});
      fine_reciprocal <= reciprocal[15:0];
    end
  end

  // Count the turns that unwrap the fine angle
  assign turn_sum = 22'(signed'(result.z)) * signed'(22'(spacing[result.tag])) - 22'(fine_angle) + 22'sd32768;

  always_ff @(posedge clk) begin
    if (result_valid && result.kind == COARSE) begin
      turns <= 6'(turn_sum >>> 16);
      fine_product <= 32'(fine_low) + (32'(fine_high) << 8);
    end
  end

  // Scale the unwrapped fine angle and write the increment table
  assign tau_next = 16'((17'(signed'(result.z)) + 17'sd1) >>> 1);
  assign rounded_product = fine_product + 32'd32768;
  assign omega_next = rounded_product[31:16] + 16'(signed'(turns) * signed'({1'b0, fine_reciprocal}));
  assign table_write = result_valid && result.kind == TIMING;

  always_ff @(posedge clk) begin
    if (rst) begin
      increment_valid <= '0;
    end else begin
      for (int t = 0; t < TAGS; t++) begin
        if (group_start && group_tag == 2'(t)) begin
          increment_valid[t] <= 1'b0;
        end else if (table_write && result.tag == 2'(t)) begin
          increment_valid[t] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (table_write) begin
      increment[result.tag] <= {tau_next, omega_next};
    end
  end

  // Check the offset loop of every transmitter that met no other
  always_comb begin
    present = '0;
    for (int i = 0; i < LANES; i++) begin
      if (report_valid[i]) begin
        present[report_tag[i]] = 1'b1;
      end
    end
    if (pair_valid) begin
      present[pair_tag] = 1'b1;
    end
    for (int e = 0; e < TAGS; e++) begin
      if (3'(e) < queue_count) begin
        present[queue[queue_read + 2'(e)]] = 1'b1;
      end
    end
    if (select_valid) begin
      present[select_tag] = 1'b1;
    end
    for (int s = 0; s <= CORDIC_STAGES; s++) begin
      if (rotation_valid[s]) begin
        present[rotation_tags[s]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      loop_cycles <= '0;
      loop_shared <= '0;
    end else begin
      for (int t = 0; t < TAGS; t++) begin
        if (|(last_product & tag_match(t))) begin
          loop_cycles[t] <= 5'd1;
          loop_shared[t] <= |(present & ~(TAGS'(1) << t));
        end else begin
          loop_cycles[t] <= (loop_cycles[t] == 5'd31) ? loop_cycles[t] : loop_cycles[t] + 5'd1;
          loop_shared[t] <= loop_shared[t] || |(present & ~(TAGS'(1) << t));
        end
        if (table_write && result.tag == 2'(t)) begin
          assert (loop_shared[t] || loop_cycles[t] < 5'(LOOP_LIMIT))
          else $error("angle_unit: offset loop of tag %0d took %0d cycles", t, loop_cycles[t] + 5'd1);
        end
      end
    end
  end

endmodule
