// Estimate output port

module estimate_output #(
  parameter int LANES = 4
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    test_enable,
  input  logic [LANES-1:0]        beat_valid,
  input  logic [LANES-1:0][127:0] beat_data,
  input  logic [LANES-1:0]        beat_last,
  input  logic [LANES-1:0][49:0]  beat_user,
  input  logic [LANES-1:0][3:0]   beat_id,
  output logic [LANES-1:0]        beat_ready,
  output logic [127:0]            est_tdata,
  output logic                    est_tvalid,
  output logic                    est_tlast,
  output logic [49:0]             est_tuser,
  output logic [3:0]              est_tid,
  input  logic                    est_tready
);

  localparam int WIDTH = 128 + 1 + 50 + 4;

  logic [LANES-1:0]            take;
  logic                        push;
  logic                        pop;
  logic                        load;
  logic [WIDTH-1:0]            selected;
  logic [1:0][WIDTH-1:0]       skid;
  logic [WIDTH-1:0]            skid_head;
  logic [1:0]                  skid_clk;
  logic                        write_pointer;
  logic                        read_pointer;
  logic [1:0]                  count;
  logic [1:0]                  count_next;
  logic [LANES-1:0]            candidate;
  logic [LANES-1:0]            preferred;
  logic [LANES-1:0]            pick;
  logic [LANES-1:0]            grant;
  logic [LANES-1:0]            after_last;
  logic [LANES-1:0]            after_last_next;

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

  // Take the granted beat
  assign take = beat_valid & beat_ready;
  assign push = |take;

  always_comb begin
    selected = '0;
    for (int i = 0; i < LANES; i++) begin
      selected = selected | ({beat_id[i], beat_user[i], beat_last[i], beat_data[i]} & {WIDTH{beat_ready[i]}});
    end
  end

  // Write the skid buffer
  for (genvar e = 0; e < 2; e++) begin : g_skid
    clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (push & (write_pointer == 1'(e))),
      .test_enable (test_enable),
      .gated_clk   (skid_clk[e])
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge skid_clk[e]) begin
      stored <= selected;
    end

    assign skid[e] = stored;
  end

  // Load the port register on its ready
  // est_tready acts in its own cycle, so a beat that is not taken stays on the port.
  assign load = !est_tvalid | est_tready;
  assign skid_head = skid[read_pointer];
  assign pop = load & (count != 2'd0);
  assign count_next = count + 2'(push) - 2'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ pop;
      count <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      est_tvalid <= 1'b0;
      est_tlast <= 1'b0;
    end else if (load) begin
      est_tvalid <= pop;
      est_tlast <= pop & skid_head[128];
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      est_tdata <= skid_head[127:0];
      est_tuser <= skid_head[178:129];
      est_tid <= skid_head[182:179];
    end
  end

  // Grant the next lane round-robin
  // A lane that hands over a beat now is skipped, because its next valid is not known yet.
  assign candidate = beat_valid & ~take;
  assign preferred = candidate & after_last;
  assign pick = (|preferred) ? first_set(preferred) : first_set(candidate);
  assign grant = pick & {LANES{count_next < 2'd2}};

  always_comb begin
    logic below;
    below = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      after_last_next[i] = below;
      below = below | grant[i];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_ready <= '0;
      after_last <= '0;
    end else begin
      beat_ready <= grant;
      if (|grant) begin
        after_last <= after_last_next;
      end
    end
  end

endmodule
