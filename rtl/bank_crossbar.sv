// Bank request and read crossbar

module bank_crossbar #(
  parameter int LANES = 4
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    test_enable,
  input  logic [LANES-1:0]        req_valid,
  input  logic [LANES-1:0][2:0]   req_bank,
  input  logic [LANES-1:0][7:0]   req_addr,
  output logic [LANES-1:0]        req_grant,
  input  logic                    write_valid,
  input  logic [2:0]              write_bank,
  output logic [7:0]              read_valid,
  output logic [7:0][7:0]         read_addr,
  input  logic [7:0][255:0]       read_data,
  output logic [LANES-1:0]        rsp_valid,
  output logic [LANES-1:0][255:0] rsp_data
);

  logic [7:0][LANES-1:0] grant;
  logic [LANES-1:0]      issue_valid;
  logic [LANES-1:0][2:0] issue_bank;
  logic [LANES-1:0]      access_valid;
  logic [LANES-1:0][2:0] access_bank;
  logic [LANES-1:0]      select_valid;

  // Pick the first set bit
  function automatic logic [LANES-1:0] first_set(input logic [LANES-1:0] bits);
    logic [LANES-1:0] found;
    logic             seen;
    found = '0;
    seen = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      found[i] = bits[i] & !seen;
      seen = seen | bits[i];
    end
    return found;
  endfunction

  // Arbitrate each bank
  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic [LANES-1:0] request;
    logic [LANES-1:0] preferred;
    logic [LANES-1:0] chosen;
    logic [LANES-1:0] after_last;
    logic [LANES-1:0] after_last_next;
    logic [7:0]       address;

    // Sort requests by bank
    always_comb begin
      for (int i = 0; i < LANES; i++) begin
        request[i] = req_valid[i] & (req_bank[i] == 3'(b));
      end
    end

    // Grant one lane round-robin
    // A write of the extractor to this bank takes it for the cycle.
    assign preferred = request & after_last;

    always_comb begin
      if (write_valid & (write_bank == 3'(b))) begin
        chosen = '0;
      end else if (|preferred) begin
        chosen = first_set(preferred);
      end else begin
        chosen = first_set(request);
      end
    end

    assign grant[b] = chosen;

    // Move the pointer past the grant
    always_comb begin
      logic below;
      below = 1'b0;
      for (int i = 0; i < LANES; i++) begin
        after_last_next[i] = below;
        below = below | chosen[i];
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        after_last <= '0;
      end else if (|chosen) begin
        after_last <= after_last_next;
      end
    end

    // Send the granted read to the bank port
    always_comb begin
      address = '0;
      for (int i = 0; i < LANES; i++) begin
        address = address | (req_addr[i] & {8{chosen[i]}});
      end
    end

    assign read_valid[b] = |chosen;
    assign read_addr[b] = address;
  end

  // Carry each lane's bank with its read
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= '0;
      access_valid <= '0;
      select_valid <= '0;
    end else begin
      issue_valid <= req_grant;
      access_valid <= issue_valid;
      select_valid <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    issue_bank <= req_bank;
    access_bank <= issue_bank;
  end

  // Return grants and words to each lane
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic [7:0]   granted;
    logic [7:0]   lane_select;
    logic [255:0] selected;
    logic [255:0] word;
    logic         output_clk;

    for (genvar b = 0; b < 8; b++) begin : g_grant
      assign granted[b] = grant[b][i];
    end

    assign req_grant[i] = |granted;

    always_ff @(posedge clk) begin
      lane_select <= 8'(1) << access_bank[i];
    end

    // Select the granted bank's word
    always_comb begin
      selected = '0;
      for (int b = 0; b < 8; b++) begin
        selected = selected | (read_data[b] & {256{lane_select[b]}});
      end
    end

    // Register the word at the center
    clock_gate u_output_gate (
      .clk         (clk),
      .enable      (select_valid[i]),
      .test_enable (test_enable),
      .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk) begin
      word <= selected;
    end

    assign rsp_data[i] = word;
  end

  // Flag each returned word
  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid <= '0;
    end else begin
      rsp_valid <= select_valid;
    end
  end

endmodule
