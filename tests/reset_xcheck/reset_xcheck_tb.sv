// Four-state reset check
`timescale 1ns/1ps

module reset_xcheck_tb;

  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_rst_n = 1'b0;

  logic [255:0] fft_tdata = '0;
  logic fft_tvalid = 1'b0;
  logic fft_tlast = 1'b0;
  logic [8:0] fft_tuser = '0;
  logic fft_tready;
  logic [63:0] desc_data = '0;
  logic desc_valid = 1'b0;
  logic desc_ready;
  logic [127:0] est_tdata;
  logic est_tvalid;
  logic est_tlast;
  logic [49:0] est_tuser;
  logic [3:0] est_tid;
  logic est_tready = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic apb_irq;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  integer errors = 0;
  integer cycle;

  always #0.5 clk = ~clk;
  always #5.0 apb_clk = ~apb_clk;

  jungfrau_ce dut (
    .clk(clk),
    .rst_n(rst_n),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .fft_tdata(fft_tdata),
    .fft_tvalid(fft_tvalid),
    .fft_tlast(fft_tlast),
    .fft_tuser(fft_tuser),
    .fft_tready(fft_tready),
    .desc_data(desc_data),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .est_tdata(est_tdata),
    .est_tvalid(est_tvalid),
    .est_tlast(est_tlast),
    .est_tuser(est_tuser),
    .est_tid(est_tid),
    .est_tready(est_tready),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .apb_irq(apb_irq),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Check one control output
  task automatic expect_known(input string name, input logic [15:0] value);
    if ($isunknown(value)) begin
      $display("reset_xcheck: %s is unknown (%b) at %0t", name, value, $time);
      errors = errors + 1;
    end
  endtask

  initial begin
    // Hold both resets for their minimum length with both clocks running
    // The first apb_clk edge comes at 5 ns, so seven edges give rst_n its 60 ns.
    $display("reset_xcheck: resets asserted");
    repeat (7) @(posedge apb_clk);
    #0.2 rst_n = 1'b1;
    apb_rst_n = 1'b1;
    $display("reset_xcheck: resets released at %0t", $time);

    // Give the synchronizers and the configuration handshake time to settle
    repeat (8) @(posedge apb_clk);

    // Sample the control outputs over a few cycles of each clock
    for (cycle = 0; cycle < 20; cycle = cycle + 1) begin
      @(negedge clk);
      expect_known("fft_tready", {15'd0, fft_tready});
      expect_known("desc_ready", {15'd0, desc_ready});
      expect_known("est_tvalid", {15'd0, est_tvalid});
      expect_known("scan_out", scan_out);
    end
    for (cycle = 0; cycle < 4; cycle = cycle + 1) begin
      @(negedge apb_clk);
      expect_known("apb_pready", {15'd0, apb_pready});
      expect_known("apb_pslverr", {15'd0, apb_pslverr});
      expect_known("apb_irq", {15'd0, apb_irq});
    end

    if (errors == 0) begin
      $display("reset_xcheck: every control output is known after reset");
      $display("RESET XCHECK PASS");
    end else begin
      $display("RESET XCHECK FAIL: %0d unknown samples", errors);
    end
    $finish;
  end

endmodule
