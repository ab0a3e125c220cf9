// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_mode,
  output logic rst,
  output logic early
);

  logic synced;
  logic stage;

  // Synchronize the raw reset
  sync_2ff u_sync (
    .clk      (clk),
    .data_in  (reset_n),
    .data_out (synced)
  );

  // Delay by a third stage
  always_ff @(posedge clk) begin
    stage <= synced;
  end

  // Select the raw reset in test mode
  // The early output rises one cycle ahead of rst and falls with it, so a ready
  // register cleared by it is low on the first reset edge and rises only after rst.
  always_comb begin
    if (scan_mode) begin
      rst = !reset_n;
      early = !reset_n;
    end else begin
      rst = !stage;
      early = !(synced & stage);
    end
  end

endmodule
