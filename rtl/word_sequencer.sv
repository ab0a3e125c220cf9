// Lane word sequencer

module word_sequencer
  import jungfrau_ce_pkg::*;
#(
  parameter bit PAIRS = 1'b0
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       start,
  input  job_t       job,
  input  logic [2:0] position,
  input  logic       advance,
  output logic       active,
  output logic       last,
  output logic [2:0] bank,
  output logic [7:0] address,
  output logic [2:0] subchannel,
  output logic       pscch,
  output logic [4:0] word,
  output logic [1:0] index,
  output logic [3:0] symbol,
  output logic       first_in_group,
  output logic       last_in_group,
  output logic       last_word,
  output logic [3:0] symbol_low,
  output logic [3:0] symbol_high,
  output logic       interpolate,
  output logic [3:0] distance
);

  logic [1:0] step;
  logic [1:0] low_index;
  logic [1:0] high_index;
  logic [1:0] first_index;
  logic [1:0] start_first_index;
  logic [3:0] group_size;
  logic [3:0] next_subchannel;
  logic       part_last;
  logic       subchannel_last;
  logic [1:0] word_index;
  logic [1:0] stored;
  logic [3:0] output_symbol;
  logic [3:0] next_output_symbol;
  logic [8:0] bracket_start;
  logic [8:0] bracket_next;
  logic [3:0][3:0] symbols;
  logic [3:0][1:0] stored_index;

  // Find the used symbols around an output symbol
  function automatic logic [8:0] bracket(input logic [3:0][3:0] list, input logic [1:0] last_used, input logic [1:0] first,
                                          input logic [3:0] target);
    logic [1:0] low;
    logic [1:0] high;
    logic       between;
    logic [3:0] offset;
    low = first;
    for (int i = 1; i < 4; i++) begin
      if (2'(i) > first && 2'(i) <= last_used && list[i] <= target) begin
        low = 2'(i);
      end
    end
    between = (low != last_used) && (list[low] < target);
    high = between ? low + 2'd1 : low;
    offset = between ? target - list[low] : 4'd0;
    return {between, low, high, offset};
  endfunction

  // Decode the current word
  assign symbols = job.symbols;
  assign stored_index = job.stored_index;
  assign first_index = (subchannel == job.first_subchannel) ? job.first_above : 2'd0;
  assign start_first_index = (job.unit_subchannel == job.first_subchannel) ? job.first_above : 2'd0;
  assign group_size = 4'(job.group_minus_one) + 4'd1;
  assign next_subchannel = 4'(subchannel) + group_size;
  assign part_last = pscch || (subchannel != job.first_subchannel);
  assign subchannel_last = next_subchannel > 4'(job.first_subchannel) + 4'(job.count_minus_one);
  assign output_symbol = 4'(job.unit_index) * 4'd3 + 4'd1 + 4'(step);
  assign next_output_symbol = output_symbol + 4'd1;
  assign bracket_start = bracket(symbols, job.last_index, start_first_index, 4'(job.unit_index) * 4'd3 + 4'd1);
  assign bracket_next = bracket(symbols, job.last_index, first_index, next_output_symbol);

  always_comb begin
    if (job.estimation) begin
      word_index = (!PAIRS && index[0]) ? high_index : low_index;
      first_in_group = PAIRS || !index[0];
      last_in_group = PAIRS || index[0];
      last_word = word == 5'(PSSCH_WORDS - 1);
    end else if (pscch) begin
      word_index = index;
      first_in_group = index == 2'd0;
      last_in_group = index == job.pscch_length - 2'd1;
      last_word = word == 5'(PSCCH_WORDS - 1);
    end else begin
      word_index = index;
      first_in_group = index == first_index;
      last_in_group = index == job.last_index;
      last_word = word == 5'(PSSCH_WORDS - 1);
    end
  end

  assign stored = stored_index[word_index];
  assign symbol = (pscch && !job.estimation) ? 4'(index) + 4'd1 : symbols[word_index];
  assign symbol_low = symbols[low_index];
  assign symbol_high = symbols[high_index];
  assign bank = subchannel;

  always_comb begin
    if (job.estimation) begin
      last = last_in_group && last_word && step == 2'd2;
    end else begin
      last = last_in_group && last_word && part_last && subchannel_last;
    end
  end

  // Form the bank address
  always_comb begin
    if (pscch && !job.estimation) begin
      address = {job.half, 7'(PSCCH_BASE) + 7'(index) * 7'(PSCCH_WORDS) + 7'(word)};
    end else begin
      address = {job.half, 7'(stored) * 7'(PSSCH_WORDS) + 7'(word)};
    end
  end

  // Step through the words
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (advance && last) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      pscch <= 1'b0;
      word <= '0;
      step <= '0;
      if (job.estimation) begin
        subchannel <= job.unit_subchannel;
        index <= '0;
        {interpolate, low_index, high_index, distance} <= bracket_start;
      end else begin
        subchannel <= job.first_subchannel + position;
        index <= (position == 3'd0) ? job.first_above : 2'd0;
      end
    end else if (advance) begin
      if (!last_in_group) begin
        index <= index + 2'd1;
      end else if (!last_word) begin
        index <= job.estimation ? 2'd0 : (pscch ? 2'd0 : first_index);
        word <= word + 5'd1;
      end else begin
        word <= '0;
        index <= '0;
        if (job.estimation) begin
          step <= step + 2'd1;
          {interpolate, low_index, high_index, distance} <= bracket_next;
        end else if (!part_last) begin
          pscch <= 1'b1;
        end else begin
          pscch <= 1'b0;
          subchannel <= next_subchannel[2:0];
        end
      end
    end
  end

endmodule
