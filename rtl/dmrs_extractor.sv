// DMRS extractor

module dmrs_extractor (
  input  logic              clk,
  input  logic              rst,
  input  logic              early,
  input  logic              test_enable,
  input  logic [255:0]      fft_tdata,
  input  logic              fft_tvalid,
  input  logic              fft_tlast,
  input  logic [8:0]        fft_tuser,
  output logic              fft_tready,
  input  logic              core_cfg_valid,
  input  logic [13:0]       core_cfg_dmrs_mask,
  input  logic [1:0]        core_cfg_pscch_len,
  input  logic [1:0]        half_release,
  output logic [1:0]        half_ready,
  output logic [1:0]        half_writing,
  output logic [1:0][3:0]   half_slot,
  output logic [1:0][13:0]  half_dmrs_mask,
  output logic [1:0][1:0]   half_pscch_len,
  output logic              held_valid,
  output logic [3:0]        held_slot,
  output logic              event_slot_wait,
  output logic              write_valid,
  output logic [2:0]        write_bank,
  output logic [7:0]        write_addr,
  output logic [255:0]      write_data
);

  // Port register and skid entry
  logic         port_valid;
  logic [191:0] port_data;
  logic         port_last;
  logic [8:0]   port_user;
  logic         port_clk;
  logic         skid_valid;
  logic [191:0] skid_data;
  logic         skid_last;
  logic [8:0]   skid_user;
  logic         skid_clk;

  // Head of the stream
  logic         head_valid;
  logic [191:0] head_data;
  logic         head_last;
  logic [8:0]   head_user;
  logic         head_mark;
  logic [3:0]   head_symbol;
  logic         stall;
  logic         consume;
  logic         port_moved;
  logic         skid_load;
  logic         skid_valid_next;
  logic         port_occupied;

  // Slot halves
  logic [1:0]   half_free;
  logic         new_half;
  logic         take_slot;
  logic         mark_arrival;
  logic         close_slot;
  logic         writing;
  logic         write_half;
  logic         handoff_pending;
  logic         handoff_half;
  logic         slot_waiting;

  // Configuration of the slot being written
  logic [15:0]       write_mask;
  logic [1:0]        write_length;
  logic [15:0][1:0]  write_index;
  logic [3:0]        write_last_symbol;
  logic [15:0][1:0]  config_index;
  logic [3:0]        config_last_symbol;

  // Beat position
  logic         symbol_start;
  logic [5:0]   beat_position;
  logic [3:0]   beat_subchannel;
  logic [5:0]   position;
  logic [3:0]   subchannel;
  logic         beat_used;
  logic         stored_symbol;
  logic         pscch_symbol;
  logic         last_beat;

  // Word assembly
  logic         pssch_even;
  logic         pssch_word;
  logic [2:0]   pscch_take;
  logic         pscch_word;
  logic         pscch_pending;
  logic [127:0] pssch_hold;
  logic         hold_clk;
  logic [2:0][63:0] pscch_collect;
  logic [2:0]   collect_clk;
  logic [63:0]  pscch_tail;
  logic [2:0]   pending_bank;
  logic [7:0]   pending_addr;
  logic         tail_clk;
  logic [7:0]   pssch_addr;
  logic [7:0]   pscch_addr;
  logic [6:0]   pscch_base;
  logic         word_load;
  logic         word_clk;

  // Capture the port while ready
  // Subcarrier 3 of a beat carries no DMRS, so its bits are not stored.
  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (fft_tready),
    .test_enable (test_enable),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= fft_tdata[191:0];
    port_last <= fft_tlast;
    port_user <= fft_tuser;
  end

  // Pick the head
  assign head_valid = skid_valid | port_valid;
  assign head_data = skid_valid ? skid_data : port_data;
  assign head_last = skid_valid ? skid_last : port_last;
  assign head_user = skid_valid ? skid_user : port_user;
  assign head_mark = head_user[8];
  assign head_symbol = head_user[3:0];

  // Hold a slot mark that finds no free half
  assign half_free = ~(half_writing | half_ready);
  assign new_half = !half_free[0];
  assign stall = head_valid & head_mark & !(|half_free);
  assign consume = head_valid & !stall;

  // Move the port beat on
  assign port_moved = port_valid & (skid_valid ? consume : 1'b1);
  assign skid_load = port_valid & (skid_valid ? consume : stall);
  assign skid_valid_next = skid_valid ? (!consume | port_valid) : (port_valid & stall);

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      port_valid <= fft_tready ? fft_tvalid : (port_valid & !port_moved);
      skid_valid <= skid_valid_next;
    end
  end

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (test_enable),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= port_data;
    skid_last <= port_last;
    skid_user <= port_user;
  end

  // Raise ready while the port register can be emptied
  // Ready counts as a transfer, so that no input port reaches this flop.
  assign port_occupied = fft_tready | (port_valid & !port_moved);

  always_ff @(posedge clk) begin
    if (early) begin
      fft_tready <= 1'b0;
    end else begin
      fft_tready <= core_cfg_valid & !(skid_valid_next & port_occupied);
    end
  end

  // Index the stored symbols of the core configuration
  always_comb begin
    logic [1:0] count;
    count = '0;
    config_last_symbol = 4'(core_cfg_pscch_len);
    for (int l = 0; l < 16; l++) begin
      config_index[l] = count;
      if (l < 14) begin
        if (core_cfg_dmrs_mask[l]) begin
          count = count + 2'd1;
          if (4'(l) > config_last_symbol) begin
            config_last_symbol = 4'(l);
          end
        end
      end
    end
  end

  // Find the beat position
  assign position = (head_mark | symbol_start) ? 6'd0 : beat_position;
  assign subchannel = (head_mark | symbol_start) ? 4'd0 : beat_subchannel;

  always_ff @(posedge clk) begin
    if (rst) begin
      symbol_start <= 1'b1;
      beat_position <= '0;
      beat_subchannel <= '0;
    end else if (consume) begin
      symbol_start <= head_last;
      if (position == 6'd35) begin
        beat_position <= '0;
        beat_subchannel <= subchannel + 4'(!subchannel[3]);
      end else begin
        beat_position <= position + 6'd1;
        beat_subchannel <= subchannel;
      end
    end
  end

  // Classify the beat
  assign beat_used = consume & writing & !head_mark & !subchannel[3];
  assign stored_symbol = write_mask[head_symbol];
  assign pscch_symbol = (head_symbol != 4'd0) & (head_symbol <= 4'(write_length));
  assign pssch_even = beat_used & stored_symbol & !position[0];
  assign pssch_word = beat_used & stored_symbol & position[0];
  assign pscch_word = beat_used & pscch_symbol & (position[1:0] == 2'd3);

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      pscch_take[i] = beat_used & pscch_symbol & (position[1:0] == 2'(i));
    end
  end

  // Detect the last beat of the last DMRS symbol
  assign last_beat = beat_used & (head_symbol == write_last_symbol) & (head_last | ((subchannel == 4'd7) & (position == 6'd35)));

  // Open and close slots
  assign take_slot = consume & head_mark;
  assign mark_arrival = head_valid & head_mark & !slot_waiting;
  assign close_slot = last_beat | (head_valid & head_mark & writing);

  always_ff @(posedge clk) begin
    if (rst) begin
      writing <= 1'b0;
      write_half <= 1'b0;
      handoff_pending <= 1'b0;
      handoff_half <= 1'b0;
    end else begin
      handoff_pending <= close_slot;
      if (close_slot) begin
        handoff_half <= write_half;
        writing <= 1'b0;
      end
      if (take_slot) begin
        write_half <= new_half;
        writing <= 1'b1;
      end
    end
  end

  // Copy the configuration at the slot mark
  // A held mark keeps this copy until it takes its half, because no beat is
  // classified while it waits and the core shadow can change meanwhile.
  always_ff @(posedge clk) begin
    if (mark_arrival) begin
      write_mask <= {2'b00, core_cfg_dmrs_mask};
      write_length <= core_cfg_pscch_len;
      write_index <= config_index;
      write_last_symbol <= config_last_symbol;
    end
  end

  // Track each half
  // A closed half is handed on one cycle later, with its last PSCCH write.
  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (rst) begin
        half_writing[h] <= 1'b0;
        half_ready[h] <= 1'b0;
        half_slot[h] <= '0;
        half_dmrs_mask[h] <= '0;
        half_pscch_len[h] <= '0;
      end else begin
        if (half_release[h]) begin
          half_ready[h] <= 1'b0;
        end
        if (handoff_pending & (handoff_half == 1'(h))) begin
          half_writing[h] <= 1'b0;
          half_ready[h] <= 1'b1;
        end
        if (take_slot & (new_half == 1'(h))) begin
          half_writing[h] <= 1'b1;
          half_slot[h] <= head_user[7:4];
          if (slot_waiting) begin
            half_dmrs_mask[h] <= write_mask[13:0];
            half_pscch_len[h] <= write_length;
          end else begin
            half_dmrs_mask[h] <= core_cfg_dmrs_mask;
            half_pscch_len[h] <= core_cfg_pscch_len;
          end
        end
      end
    end
  end

  // Flag a held slot mark once
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_waiting <= 1'b0;
      event_slot_wait <= 1'b0;
    end else begin
      slot_waiting <= stall;
      event_slot_wait <= stall & !slot_waiting;
    end
  end

  // Show the held slot to the scheduler
  // From the cycle after the stall begins the held mark sits in the skid entry,
  // up to and including the cycle in which it takes its half.
  assign held_valid = slot_waiting;
  assign held_slot = skid_user[7:4];

  // Keep the pilots of an even PSSCH beat
  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (pssch_even),
    .test_enable (test_enable),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    pssch_hold <= {head_data[191:128], head_data[63:0]};
  end

  // Collect PSCCH pilots
  for (genvar i = 0; i < 3; i++) begin : g_collect
    logic [63:0] pilot;

    clock_gate u_collect_gate (
      .clk         (clk),
      .enable      (pscch_take[i]),
      .test_enable (test_enable),
      .gated_clk   (collect_clk[i])
    );

    always_ff @(posedge collect_clk[i]) begin
      pilot <= head_data[127:64];
    end

    assign pscch_collect[i] = pilot;
  end

  // Compute the word addresses
  always_comb begin
    case (head_symbol)
      4'd2: pscch_base = 7'd81;
      4'd3: pscch_base = 7'd90;
      default: pscch_base = 7'd72;
    endcase
  end

  assign pssch_addr = {write_half, 7'({write_index[head_symbol], 4'd0}) + 7'({write_index[head_symbol], 1'b0}) + 7'(position[5:1])};
  assign pscch_addr = {write_half, pscch_base + 7'(position[5:2])};

  // Write each PSCCH word one cycle late
  // A PSCCH word completes on the beat that may complete a PSSCH word, and the
  // next beat is even, so the cycle after it never carries a PSSCH write.
  clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (pscch_word),
    .test_enable (test_enable),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    pscch_tail <= head_data[127:64];
    pending_bank <= subchannel[2:0];
    pending_addr <= pscch_addr;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pscch_pending <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      pscch_pending <= pscch_word;
      write_valid <= word_load;
    end
  end

  // Register the bank write
  assign word_load = pssch_word | pscch_pending;

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_load),
    .test_enable (test_enable),
    .gated_clk   (word_clk)
  );

  // Select by the pending flag, which is a flop, because a PSSCH word never
  // meets a pending PSCCH word and the select drives 267 register inputs.
  always_ff @(posedge word_clk) begin
    if (pscch_pending) begin
      write_bank <= pending_bank;
      write_addr <= pending_addr;
      write_data <= {pscch_tail, pscch_collect[2], pscch_collect[1], pscch_collect[0]};
    end else begin
      write_bank <= subchannel[2:0];
      write_addr <= pssch_addr;
      write_data <= {head_data[191:128], head_data[63:0], pssch_hold};
    end
  end

endmodule
