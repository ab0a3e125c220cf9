// SRAM bank port

module bank_port #(
  parameter int BANK = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         write_valid,
  input  logic [2:0]   write_bank,
  input  logic [7:0]   write_addr,
  input  logic [255:0] write_data,
  input  logic         read_valid,
  input  logic [7:0]   read_addr,
  output logic [255:0] read_data
);

  logic         write_hit;
  logic         request_ce;
  logic         request_we;
  logic [7:0]   request_addr;
  logic [255:0] request_data;
  logic         read_issued;
  logic [255:0] macro_data;
  logic         write_clk;
  logic         read_clk;

  assign write_hit = write_valid & (write_bank == 3'(BANK));

  // Register the request
  // The crossbar grants no read in a cycle in which the extractor writes this bank.
  always_ff @(posedge clk) begin
    if (rst) begin
      request_ce <= 1'b0;
      request_we <= 1'b0;
      read_issued <= 1'b0;
    end else begin
      request_ce <= write_hit | read_valid;
      request_we <= write_hit;
      read_issued <= request_ce & !request_we;
    end
  end

  // Select the address
  always_ff @(posedge clk) begin
    if (write_hit) begin
      request_addr <= write_addr;
    end else begin
      request_addr <= read_addr;
    end
  end

  // Gate the write data register
  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_hit),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    request_data <= write_data;
  end

  // Drive the macro
  sram_bank u_sram (
    .clk        (clk),
    .ce         (request_ce),
    .we         (request_we),
    .addr       (request_addr),
    .write_data (request_data),
    .read_data  (macro_data)
  );

  // Gate the read register
  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_issued),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= macro_data;
  end

endmodule
