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

  logic [7:0][LANES-1:0] request;
  logic [7:0][LANES-1:0] grant;
  logic [7:0][LANES-1:0] after_last;
  logic [7:0][LANES-1:0] after_last_next;
  logic [LANES-1:0]      issue_valid;
  logic [LANES-1:0][2:0] issue_bank;
  logic [LANES-1:0]      access_valid;
  logic [LANES-1:0][2:0] access_bank;
  logic [LANES-1:0]      select_valid;
  logic [LANES-1:0][7:0] select_bank;
  logic [LANES-1:0]      output_clk;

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

  // Sort requests by bank
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      for (int i = 0; i < LANES; i++) begin
        request[b][i] = req_valid[i] & (req_bank[i] == 3'(b));
      end
    end
  end

  // Grant one lane per bank round-robin
  // A write of the extractor to a bank takes that bank for the cycle.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [LANES-1:0] preferred;
      preferred = request[b] & after_last[b];
      if (write_valid & (write_bank == 3'(b))) begin
        grant[b] = '0;
      end else if (|preferred) begin
        grant[b] = first_set(preferred);
      end else begin
        grant[b] = first_set(request[b]);
      end
    end
  end

  // Move each pointer past its grant
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic below;
      below = 1'b0;
      for (int i = 0; i < LANES; i++) begin
        after_last_next[b][i] = below;
        below = below | grant[b][i];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (rst) begin
        after_last[b] <= '0;
      end else if (|grant[b]) begin
        after_last[b] <= after_last_next[b];
      end
    end
  end

  // Return grants to lanes
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      logic granted;
      granted = 1'b0;
      for (int b = 0; b < 8; b++) begin
        granted = granted | grant[b][i];
      end
      req_grant[i] = granted;
    end
  end

  // Send granted reads to the bank ports
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [7:0] address;
      address = '0;
      for (int i = 0; i < LANES; i++) begin
        address = address | (req_addr[i] & {8{grant[b][i]}});
      end
      read_valid[b] = |grant[b];
      read_addr[b] = address;
    end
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
    for (int i = 0; i < LANES; i++) begin
      issue_bank[i] <= req_bank[i];
      access_bank[i] <= issue_bank[i];
      select_bank[i] <= 8'(1) << access_bank[i];
    end
  end

  // Select and register each lane's word
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic [255:0] selected;

    always_comb begin
      selected = '0;
      for (int b = 0; b < 8; b++) begin
        selected = selected | (read_data[b] & {256{select_bank[i][b]}});
      end
    end

    clock_gate u_output_gate (
      .clk         (clk),
      .enable      (select_valid[i]),
      .test_enable (test_enable),
      .gated_clk   (output_clk[i])
    );

    logic [255:0] word;

    always_ff @(posedge output_clk[i]) begin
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
