// Two-flop synchronizer

module sync_2ff #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] meta;
  logic [WIDTH-1:0] sync;

  // Resolve and settle
  always_ff @(posedge clk) begin
    meta <= data_in;
    sync <= meta;
  end

  assign data_out = sync;

endmodule
