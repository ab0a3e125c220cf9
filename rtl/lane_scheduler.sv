// Lane scheduler

module lane_scheduler
  import jungfrau_ce_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    test_enable,
  // Descriptor queue
  input  logic                    queue_valid,
  input  logic [63:0]             queue_data,
  output logic                    queue_ready,
  // Slot halves of the extractor
  input  logic [1:0]              half_ready,
  input  logic [1:0]              half_writing,
  input  logic [1:0][3:0]         half_slot,
  input  logic [1:0][13:0]        half_dmrs_mask,
  input  logic [1:0][1:0]         half_pscch_len,
  output logic [1:0]              half_release,
  input  logic                    held_valid,
  input  logic [3:0]              held_slot,
  // Status events
  output logic                    event_reject,
  output logic                    event_late,
  output logic                    event_slot_done,
  // Lanes
  input  logic [LANES-1:0]        lane_free,
  input  logic [LANES-1:0]        unit_done,
  input  logic [LANES-1:0][1:0]   unit_done_tag,
  output logic [LANES-1:0]        job_start,
  output job_t                    job,
  output logic [LANES-1:0][2:0]   job_position,
  // Angle unit
  input  logic [TAGS-1:0]         increment_valid,
  output logic                    group_start,
  output logic [1:0]              group_tag,
  output logic [2:0]              group_minus_one,
  output logic [3:0]              group_spacing
);

  typedef enum logic [2:0] {
    EMPTY,
    MATCH,
    SCAN,
    DECIDE,
    ACCEPT
  } state_t;

  // Descriptor
  state_t          state;
  descriptor_t     descriptor;
  logic            descriptor_clk;
  logic            target_half;
  logic [1:0]      ready_hit;
  logic [1:0]      writing_hit;
  logic            held_hit;
  logic            hit_half;
  logic            close_now;
  logic            close_half;

  // Pattern scan
  logic [3:0]      scan_symbol;
  logic [13:0]     pattern_rest;
  logic [13:0]     mask_rest;
  logic [1:0]      pscch_length;
  logic [2:0]      stored_seen;
  logic [2:0]      symbol_count;
  logic [2:0]      below_count;
  logic [3:0]      previous_symbol;
  logic [3:0]      spacing;
  logic            uneven;
  logic            outside;
  logic [3:0][3:0] symbols;
  logic [3:0][1:0] stored_index;
  logic            reject;
  job_t            candidate;

  // Transmitter table
  logic                  entry_clk [TAGS];
  job_t                  entry [TAGS];
  logic [TAGS-1:0]       entry_valid;
  logic [TAGS-1:0]       entry_half;
  logic [TAGS-1:0][2:0]  entry_count;
  job_t                  oldest_entry;
  logic [TAGS-1:0][5:0]  next_unit;
  logic [TAGS-1:0][5:0]  units_done;
  logic [TAGS-1:0][5:0]  unit_total;
  logic [TAGS*TAGS-1:0]  older;
  logic [5:0]            oldest_next;
  logic [TAGS-1:0]       stale;
  logic [TAGS-1:0]       eligible;
  logic [TAGS-1:0]       oldest;
  logic [1:0]            oldest_tag;
  logic [TAGS-1:0]       retire;
  logic [1:0]            free_tag;
  logic                  any_free_entry;

  // Lanes
  logic [LANES-1:0]      free;
  logic [LANES-1:0]      first_free;
  logic [LANES-1:0]      member;
  logic [LANES-1:0][3:0] rank;
  logic [3:0]            free_count;
  logic [3:0]            group_size;
  logic                  estimation_dispatch;
  logic                  correlation_dispatch;
  logic [1:0]            busy;
  logic [1:0]            closed;
  logic [1:0]            released;
  logic [1:0]            release_now;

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

  // Take the head of the queue
  assign queue_ready = state == EMPTY;

  clock_gate u_descriptor_gate (
    .clk         (clk),
    .enable      (queue_valid && queue_ready),
    .test_enable (test_enable),
    .gated_clk   (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    descriptor <= queue_data;
  end

  // Match the slot with a half
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      ready_hit[h] = half_ready[h] && half_slot[h] == descriptor.slot;
      writing_hit[h] = half_writing[h] && half_slot[h] == descriptor.slot;
    end
  end

  assign held_hit = held_valid && held_slot == descriptor.slot;
  assign hit_half = !ready_hit[0];

  // Check the pattern against the stored symbols
  assign reject = (4'(descriptor.first_subchannel) + 4'(descriptor.count_minus_one) > 4'd7)
               || outside
               || symbol_count < 3'd2
               || uneven
               || symbol_count - below_count < 3'd2;

  always_comb begin
    candidate = '0;
    candidate.half = target_half;
    candidate.slot = descriptor.slot;
    candidate.transmitter_id = descriptor.transmitter_id;
    candidate.first_subchannel = descriptor.first_subchannel;
    candidate.count_minus_one = descriptor.count_minus_one;
    candidate.seed = descriptor.seed;
    candidate.symbols = symbols;
    candidate.stored_index = stored_index;
    candidate.last_index = 2'(symbol_count - 3'd1);
    candidate.first_above = 2'(below_count);
    candidate.spacing = spacing;
    candidate.pscch_length = pscch_length;
  end

  // Step the descriptor through its checks
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= EMPTY;
      event_late <= 1'b0;
      event_reject <= 1'b0;
    end else begin
      event_late <= 1'b0;
      event_reject <= 1'b0;
      case (state)
        EMPTY: begin
          if (queue_valid) begin
            state <= MATCH;
          end
        end
        MATCH: begin
          if (|ready_hit) begin
            if (closed[hit_half]) begin
              event_late <= 1'b1;
              state <= EMPTY;
            end else if (descriptor.empty) begin
              state <= EMPTY;
            end else begin
              state <= SCAN;
            end
          end else if (!(|writing_hit) && !held_hit) begin
            event_late <= 1'b1;
            state <= EMPTY;
          end
        end
        SCAN: begin
          if (scan_symbol == 4'd13) begin
            state <= DECIDE;
          end
        end
        DECIDE: begin
          if (reject) begin
            event_reject <= 1'b1;
            state <= EMPTY;
          end else begin
            state <= ACCEPT;
          end
        end
        default: begin
          if (correlation_dispatch) begin
            state <= EMPTY;
          end
        end
      endcase
    end
  end

  // Scan the pattern one symbol a cycle
  always_ff @(posedge clk) begin
    if (state == MATCH) begin
      target_half <= hit_half;
      scan_symbol <= '0;
      pattern_rest <= descriptor.pattern;
      mask_rest <= half_dmrs_mask[hit_half];
      pscch_length <= half_pscch_len[hit_half];
      stored_seen <= '0;
      symbol_count <= '0;
      below_count <= '0;
      uneven <= 1'b0;
      outside <= 1'b0;
      spacing <= '0;
    end else if (state == SCAN) begin
      scan_symbol <= scan_symbol + 4'd1;
      pattern_rest <= pattern_rest >> 1;
      mask_rest <= mask_rest >> 1;
      stored_seen <= stored_seen + 3'(mask_rest[0]);
      if (pattern_rest[0]) begin
        if (symbol_count < 3'd4) begin
          symbols[symbol_count[1:0]] <= scan_symbol;
          stored_index[symbol_count[1:0]] <= stored_seen[1:0];
        end
        if (symbol_count == 3'd1) begin
          spacing <= scan_symbol - previous_symbol;
        end
        if (symbol_count >= 3'd2 && scan_symbol - previous_symbol != spacing) begin
          uneven <= 1'b1;
        end
        if (!mask_rest[0]) begin
          outside <= 1'b1;
        end
        if (scan_symbol <= 4'(pscch_length)) begin
          below_count <= below_count + 3'd1;
        end
        previous_symbol <= scan_symbol;
        symbol_count <= (symbol_count == 3'd7) ? symbol_count : symbol_count + 3'd1;
      end
    end
  end

  // Close slots and return halves
  assign close_now = (state == MATCH && |ready_hit && !closed[hit_half] && descriptor.empty)
                  || (state == DECIDE && reject && descriptor.last_of_slot)
                  || (correlation_dispatch && descriptor.last_of_slot);
  assign close_half = (state == MATCH) ? hit_half : target_half;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      busy[h] = 1'b0;
      for (int t = 0; t < TAGS; t++) begin
        if (entry_valid[t] && entry_half[t] == 1'(h)) begin
          busy[h] = 1'b1;
        end
      end
    end
  end

  assign release_now = half_ready & closed & ~released & ~busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      closed <= '0;
      released <= '0;
      half_release <= '0;
      event_slot_done <= 1'b0;
    end else begin
      half_release <= release_now;
      event_slot_done <= |release_now;
      for (int h = 0; h < 2; h++) begin
        if (!half_ready[h]) begin
          closed[h] <= 1'b0;
          released[h] <= 1'b0;
        end else begin
          if (close_now && close_half == 1'(h)) begin
            closed[h] <= 1'b1;
          end
          if (release_now[h]) begin
            released[h] <= 1'b1;
          end
        end
      end
    end
  end

  // Choose work for the free lanes
  // A lane started in the last cycle still shows free, so it is masked here.
  assign free = lane_free & ~job_start;
  assign first_free = first_set(free);

  always_comb begin
    logic [3:0] seen;
    seen = '0;
    for (int i = 0; i < LANES; i++) begin
      rank[i] = seen;
      member[i] = free[i] && seen <= 4'(descriptor.count_minus_one);
      seen = seen + 4'(free[i]);
    end
    free_count = seen;
  end

  assign group_size = (free_count > 4'(descriptor.count_minus_one)) ? 4'(descriptor.count_minus_one) + 4'd1 : free_count;

  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      unit_total[t] = (6'(entry_count[t]) + 6'd1) << 2;
      eligible[t] = entry_valid[t] && !stale[t] && increment_valid[t] && next_unit[t] != unit_total[t];
    end
    for (int t = 0; t < TAGS; t++) begin
      oldest[t] = eligible[t];
      for (int j = 0; j < TAGS; j++) begin
        if (j != t && eligible[j] && older[TAGS * j + t]) begin
          oldest[t] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    oldest_tag = '0;
    free_tag = '0;
    any_free_entry = 1'b0;
    for (int t = TAGS - 1; t >= 0; t--) begin
      if (oldest[t]) begin
        oldest_tag = 2'(t);
      end
      if (!entry_valid[t]) begin
        free_tag = 2'(t);
        any_free_entry = 1'b1;
      end
    end
  end

  assign oldest_entry = entry[oldest_tag];
  assign oldest_next = next_unit[oldest_tag];
  assign estimation_dispatch = (|free) && (|eligible);
  assign correlation_dispatch = !estimation_dispatch && state == ACCEPT && (|free) && any_free_entry;

  // Register the job for the lanes
  always_ff @(posedge clk) begin
    if (rst) begin
      job_start <= '0;
      group_start <= 1'b0;
    end else begin
      job_start <= estimation_dispatch ? first_free : (correlation_dispatch ? member : '0);
      group_start <= correlation_dispatch;
    end
  end

  always_ff @(posedge clk) begin
    if (estimation_dispatch) begin
      job <= oldest_entry;
      job.estimation <= 1'b1;
      job.tag <= oldest_tag;
      job.unit_subchannel <= oldest_entry.first_subchannel + oldest_next[4:2];
      job.unit_index <= oldest_next[1:0];
    end else if (correlation_dispatch) begin
      job <= candidate;
      job.tag <= free_tag;
      job.group_minus_one <= 3'(group_size - 4'd1);
      for (int i = 0; i < LANES; i++) begin
        job_position[i] <= 3'(rank[i]);
      end
      group_tag <= free_tag;
      group_minus_one <= 3'(group_size - 4'd1);
      group_spacing <= spacing;
    end
  end

  // Keep the accepted transmitters
  for (genvar t = 0; t < TAGS; t++) begin : g_entry
    job_t kept;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (correlation_dispatch && free_tag == 2'(t)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[t])
    );

    always_ff @(posedge entry_clk[t]) begin
      kept <= candidate;
    end

    assign entry[t] = kept;
    assign entry_half[t] = kept.half;
    assign entry_count[t] = kept.count_minus_one;
  end

  // Ignore a reused tag's increments until the angle unit has cleared them
  // The angle unit clears them two cycles after the group starts, so until it has been seen low
  // the flag still belongs to the transmitter that had the tag before.
  always_ff @(posedge clk) begin
    if (rst) begin
      stale <= '0;
    end else begin
      for (int t = 0; t < TAGS; t++) begin
        if (correlation_dispatch && free_tag == 2'(t)) begin
          stale[t] <= 1'b1;
        end else if (!increment_valid[t]) begin
          stale[t] <= 1'b0;
        end
      end
    end
  end

  // Count units out and in
  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      retire[t] = entry_valid[t] && units_done[t] == unit_total[t];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
    end else begin
      for (int t = 0; t < TAGS; t++) begin
        if (correlation_dispatch && free_tag == 2'(t)) begin
          entry_valid[t] <= 1'b1;
        end else if (retire[t]) begin
          entry_valid[t] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TAGS; t++) begin
      logic [5:0] arrived;
      arrived = '0;
      for (int i = 0; i < LANES; i++) begin
        arrived = arrived + 6'(unit_done[i] && unit_done_tag[i] == 2'(t));
      end
      if (correlation_dispatch && free_tag == 2'(t)) begin
        next_unit[t] <= '0;
        units_done[t] <= '0;
      end else begin
        if (estimation_dispatch && oldest_tag == 2'(t)) begin
          next_unit[t] <= next_unit[t] + 6'd1;
        end
        units_done[t] <= units_done[t] + arrived;
      end
    end
  end

  // Age the transmitters
  always_ff @(posedge clk) begin
    if (correlation_dispatch) begin
      for (int j = 0; j < TAGS; j++) begin
        older[TAGS * int'(free_tag) + j] <= 1'b0;
        if (2'(j) != free_tag) begin
          older[TAGS * j + int'(free_tag)] <= 1'b1;
        end
      end
    end
  end

endmodule
