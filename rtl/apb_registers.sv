// APB configuration and status registers

module apb_registers #(
  parameter int LANES = 4
) (
  input  logic        apb_clk,
  input  logic        apb_rst,
  input  logic        apb_early,
  input  logic        test_enable,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,
  output logic [13:0] pool_dmrs_mask,
  output logic [1:0]  pool_pscch_len,
  output logic        pool_written,
  input  logic        config_pending,
  input  logic        core_configured,
  input  logic [3:0]  status_event
);

  localparam logic [31:0] ID_VALUE = {16'h4A43, 8'(LANES), 8'h01};
  localparam logic [31:0] POOL_RESET = 32'h0003_0492;

  logic [13:0] pool_mask;
  logic [1:0]  pool_length;
  logic [31:0] pool_value;
  logic [31:0] pool_merged;
  logic        pool_legal;
  logic [3:0]  status;
  logic [3:0]  irq_enable;
  logic [9:0]  word;
  logic        select_id;
  logic        select_pool;
  logic        select_status;
  logic        select_enable;
  logic        select_state;
  logic        mapped;
  logic        error;
  logic [31:0] read_value;
  logic        write_commit;
  logic [3:0]  status_clear;
  logic        write_clk;

  // Decode the address
  assign word = apb_paddr[11:2];
  assign select_id = (word == 10'd0);
  assign select_pool = (word == 10'd1);
  assign select_status = (word == 10'd2);
  assign select_enable = (word == 10'd3);
  assign select_state = (word == 10'd4);
  assign mapped = select_id | select_pool | select_status | select_enable | select_state;

  // Merge the written bytes into POOL
  assign pool_value = {14'd0, pool_length, 2'd0, pool_mask};

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      pool_merged[8*b +: 8] = apb_pstrb[b] ? apb_pwdata[8*b +: 8] : pool_value[8*b +: 8];
    end
  end

  // Check a POOL value
  always_comb begin
    logic [3:0] symbols;
    symbols = '0;
    for (int l = 0; l < 14; l++) begin
      symbols = symbols + 4'(pool_merged[l]);
    end
    pool_legal = (symbols >= 4'd2) & (symbols <= 4'd4) & !pool_merged[0] & !pool_merged[13] & pool_merged[17] & (pool_merged[15:14] == 2'b00) & (pool_merged[31:18] == '0);
  end

  // Refuse unmapped, read-only and illegal accesses
  assign error = !mapped | (apb_pwrite & (select_id | select_state | (select_pool & !pool_legal)));

  // Read the selected register
  always_comb begin
    case (word)
      10'd0: read_value = ID_VALUE;
      10'd1: read_value = pool_value;
      10'd2: read_value = {28'd0, status};
      10'd3: read_value = {28'd0, irq_enable};
      10'd4: read_value = {30'd0, core_configured, config_pending};
      default: read_value = '0;
    endcase
  end

  // Register the response
  // The response is recomputed in every cycle of an access, so it is ready in the access phase with no wait state.
  always_ff @(posedge apb_clk) begin
    if (apb_psel & !apb_pwrite & !error) begin
      apb_prdata <= read_value;
    end else begin
      apb_prdata <= '0;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      apb_pslverr <= 1'b0;
    end else begin
      apb_pslverr <= apb_psel & error;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (apb_early) begin
      apb_pready <= 1'b0;
    end else begin
      apb_pready <= 1'b1;
    end
  end

  // Commit a write in the access phase
  assign write_commit = apb_psel & apb_penable & apb_pready & apb_pwrite & !apb_pslverr;

  clock_gate u_write_gate (
    .clk         (apb_clk),
    .enable      (write_commit | apb_rst),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (apb_rst) begin
      pool_mask <= POOL_RESET[13:0];
      pool_length <= POOL_RESET[17:16];
      irq_enable <= '0;
    end else begin
      if (select_pool) begin
        pool_mask <= pool_merged[13:0];
        pool_length <= pool_merged[17:16];
      end
      if (select_enable & apb_pstrb[0]) begin
        irq_enable <= apb_pwdata[3:0];
      end
    end
  end

  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      pool_written <= 1'b0;
    end else begin
      pool_written <= write_commit & select_pool;
    end
  end

  assign pool_dmrs_mask = pool_mask;
  assign pool_pscch_len = pool_length;

  // Clear STATUS bits, letting a new event win
  assign status_clear = (write_commit & select_status & apb_pstrb[0]) ? apb_pwdata[3:0] : 4'd0;

  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      status <= '0;
      apb_irq <= 1'b0;
    end else begin
      status <= (status & ~status_clear) | status_event;
      apb_irq <= |(status & irq_enable);
    end
  end

endmodule
