// Jungfrau-CE package

package jungfrau_ce_pkg;

  // Pool and storage
  localparam int SUBCHANNELS = 8;
  localparam int PSSCH_WORDS = 18;
  localparam int PSCCH_BASE = 72;
  localparam int PSCCH_WORDS = 9;
  localparam int BUFFER_WORDS = 4;

  // Active transmitters
  localparam int TAGS = 4;

  // Correlation sums hold at most 3,456 products of magnitude 32,768, so 28 bits keep them exact.
  localparam int SUM_WIDTH = 28;

  // CORDIC
  // Iteration 15 adds A(15) = 0 to the angle, so only iterations 0 to 14 are built.
  localparam int CORDIC_WIDTH = 20;
  localparam int CORDIC_ITERATIONS = 15;
  localparam int CORDIC_PER_STAGE = 2;
  localparam int CORDIC_STAGES = (CORDIC_ITERATIONS + CORDIC_PER_STAGE - 1) / CORDIC_PER_STAGE;

  // Descriptor on desc_data
  typedef struct packed {
    logic [15:0] reserved_high;
    logic [15:0] seed;
    logic [1:0]  reserved_low;
    logic [13:0] pattern;
    logic [2:0]  count_minus_one;
    logic [2:0]  first_subchannel;
    logic [3:0]  transmitter_id;
    logic        empty;
    logic        last_of_slot;
    logic [3:0]  slot;
  } descriptor_t;

  // Beat sideband on est_tuser
  typedef struct packed {
    logic [3:0]  slot;
    logic [2:0]  subchannel;
    logic [3:0]  symbol;
    logic [6:0]  pair;
    logic [15:0] tau;
    logic [15:0] omega;
  } beat_user_t;

  // Complex sample of 16-bit I and Q
  typedef struct packed {
    logic signed [15:0] q;
    logic signed [15:0] i;
  } sample_t;

  // Complex partial sum
  typedef struct packed {
    logic signed [SUM_WIDTH-1:0] q;
    logic signed [SUM_WIDTH-1:0] i;
  } sum_t;

  // Timing, fine and coarse sums of one lane
  typedef struct packed {
    sum_t coarse;
    sum_t fine;
    sum_t timing;
  } sums_t;

  // Job handed from the scheduler to a lane
  typedef struct packed {
    logic            estimation;
    logic [1:0]      tag;
    logic            half;
    logic [3:0]      slot;
    logic [3:0]      transmitter_id;
    logic [2:0]      first_subchannel;
    logic [2:0]      count_minus_one;
    logic [15:0]     seed;
    logic [3:0][3:0] symbols;
    logic [3:0][1:0] stored_index;
    logic [1:0]      last_index;
    logic [1:0]      first_above;
    logic [3:0]      spacing;
    logic [1:0]      pscch_length;
    logic [2:0]      group_minus_one;
    logic [2:0]      unit_subchannel;
    logic [1:0]      unit_index;
  } job_t;

  // Derotated phase increments of one transmitter
  typedef struct packed {
    logic [15:0] tau;
    logic [15:0] omega;
  } increment_t;

  // Return the CORDIC step angle A(i)
  function automatic logic [15:0] cordic_step(input int iteration);
    case (iteration)
      0: return 16'd8192;
      1: return 16'd4836;
      2: return 16'd2555;
      3: return 16'd1297;
      4: return 16'd651;
      5: return 16'd326;
      6: return 16'd163;
      7: return 16'd81;
      8: return 16'd41;
      9: return 16'd20;
      10: return 16'd10;
      11: return 16'd5;
      12: return 16'd3;
      13: return 16'd1;
      14: return 16'd1;
      default: return 16'd0;
    endcase
  endfunction

  // Return R(spacing), the rounded 65,536 / spacing
  function automatic logic [16:0] spacing_reciprocal(input logic [3:0] spacing);
    case (spacing)
      4'd1: return 17'd65536;
      4'd2: return 17'd32768;
      4'd3: return 17'd21845;
      4'd4: return 17'd16384;
      4'd5: return 17'd13107;
      4'd6: return 17'd10923;
      4'd7: return 17'd9362;
      4'd8: return 17'd8192;
      4'd9: return 17'd7282;
      4'd10: return 17'd6554;
      4'd11: return 17'd5958;
      default: return 17'd0;
    endcase
  endfunction

  // Saturate to 16 bits
  function automatic logic signed [15:0] saturate16(input logic signed [35:0] value);
    if (value > 36'sd32767) begin
      return 16'sh7fff;
    end
    if (value < -36'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  // Add five 34-bit terms through a carry-save tree and one carry-propagate adder
  function automatic logic [33:0] add_five(input logic [33:0] a, input logic [33:0] b, input logic [33:0] c,
                                           input logic [33:0] d, input logic [33:0] e);
    logic [33:0] sum_one;
    logic [33:0] carry_one;
    logic [33:0] sum_two;
    logic [33:0] carry_two;
    logic [33:0] sum_three;
    logic [33:0] carry_three;
    sum_one = a ^ b ^ c;
    carry_one = ((a & b) | (a & c) | (b & c)) << 1;
    sum_two = sum_one ^ carry_one ^ d;
    carry_two = ((sum_one & carry_one) | (sum_one & d) | (carry_one & d)) << 1;
    sum_three = sum_two ^ carry_two ^ e;
    carry_three = ((sum_two & carry_two) | (sum_two & e) | (carry_two & e)) << 1;
    return sum_three + carry_three;
  endfunction

  // Advance a Gold register by one word of 8 bits
  function automatic logic [30:0] advance_x1(input logic [30:0] state);
    logic [7:0] feedback;
    for (int k = 0; k < 8; k++) begin
      feedback[k] = state[k + 3] ^ state[k];
    end
    return {feedback, state[30:8]};
  endfunction

  function automatic logic [30:0] advance_x2(input logic [30:0] state);
    logic [7:0] feedback;
    for (int k = 0; k < 8; k++) begin
      feedback[k] = state[k + 3] ^ state[k + 2] ^ state[k + 1] ^ state[k];
    end
    return {feedback, state[30:8]};
  endfunction

endpackage
