// Descriptor queue

module descriptor_queue (
  input  logic        clk,
  input  logic        rst,
  input  logic        early,
  input  logic        test_enable,
  input  logic        accept_enable,
  input  logic [63:0] desc_data,
  input  logic        desc_valid,
  output logic        desc_ready,
  output logic        queue_valid,
  output logic [63:0] queue_data,
  input  logic        queue_ready
);

  localparam int DEPTH = 16;
  localparam int WIDTH = 46;

  logic                        port_valid;
  logic [WIDTH-1:0]            port_data;
  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [DEPTH-1:0]            entry_clk;
  logic [DEPTH-1:0]            write_select;
  logic [DEPTH-1:0]            read_select;
  logic [4:0]                  count;
  logic [4:0]                  count_next;
  logic                        pop;
  logic [WIDTH-1:0]            head;

  // Register the port
  // Bits 31:30 and 63:48 are reserved and are not stored.
  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= desc_valid & desc_ready;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= {desc_data[47:32], desc_data[29:0]};
  end

  // Write one entry per gated clock
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [WIDTH-1:0] stored;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (port_valid & write_select[i]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      stored <= port_data;
    end

    assign entry[i] = stored;
  end

  // Count and rotate the one-hot pointers
  assign pop = queue_valid & queue_ready;
  assign count_next = count + 5'(port_valid) - 5'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      count <= '0;
    end else begin
      if (port_valid) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      count <= count_next;
    end
  end

  // Raise ready while an entry stays free for the port register
  // Count a transfer whenever ready is high, so that no input port reaches this flop.
  always_ff @(posedge clk) begin
    if (early) begin
      desc_ready <= 1'b0;
    end else begin
      desc_ready <= accept_enable & (count_next + 5'(desc_ready) < 5'(DEPTH));
    end
  end

  // Show the head
  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head = head | (entry[i] & {WIDTH{read_select[i]}});
    end
  end

  assign queue_valid = (count != '0);
  assign queue_data = {16'd0, head[45:30], 2'd0, head[29:0]};

endmodule
