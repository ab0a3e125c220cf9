// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MARGIN = 64;
  localparam int MAX_CYCLES = 65536;
  localparam int GATED_CYCLES = 16;

  logic        clk = 1'b0;
  logic        apb_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        apb_rst_n = 1'b1;
  logic        scan_en = 1'b1;
  logic        scan_mode = 1'b1;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  // Leave the functional inputs unconnected, since shift does not use them
  jungfrau_ce dut (
    .clk       (clk),
    .apb_clk   (apb_clk),
    .rst_n     (rst_n),
    .apb_rst_n (apb_rst_n),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Run both clocks at 100 MHz, with apb_clk 3 ns behind clk
  always #5 clk = ~clk;
  initial begin
    #3;
    forever #5 apb_clk = ~apb_clk;
  end

  int length [CHAINS];
  bit parity [CHAINS];
  bit domain [CHAINS];
  bit sent [CHAINS][MAX_CYCLES];
  bit seen [CHAINS][MAX_CYCLES];
  bit tail_high [CHAINS];
  int gated_errors [CHAINS];
  int cycles;

  // Shift every chain of one clock, sampling scan_out and driving scan_in at each falling edge
  task automatic shift_domain(input bit apb);
    for (int n = 0; n <= cycles; n++) begin
      if (apb) begin
        @(negedge apb_clk);
      end else begin
        @(negedge clk);
      end
      for (int i = 0; i < CHAINS; i++) begin
        if (domain[i] == apb) begin
          seen[i][n] = scan_out[i];
          if (n < cycles) begin
            scan_in[i] = sent[i][n];
          end
        end
      end
      if (!apb && n % 500 == 0) begin
        $display("scan_shift_tb: shifted %0d of %0d cycles", n, cycles);
      end
    end
  endtask

  // Count the bits that come back wrong when the chain is taken as delay cycles long
  function automatic int mismatches(int chain, int delay, bit inverted);
    int count = 0;
    for (int m = delay; m <= cycles; m++) begin
      if (seen[chain][m] != (sent[chain][m - delay] ^ inverted)) begin
        count++;
      end
    end
    return count;
  endfunction

  initial begin
    string chains_file;
    int seed;
    int fd;
    int index;
    int chain_length;
    int chain_parity;
    int chain_domain;
    int longest = 0;
    int read_count = 0;
    int passed = 0;
    bit [31:0] state;

    // Read the chain table
    if (!$value$plusargs("chains=%s", chains_file)) begin
      $display("scan_shift_tb: ERROR no +chains= file");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    fd = $fopen(chains_file, "r");
    if (fd == 0) begin
      $display("scan_shift_tb: ERROR cannot read %s", chains_file);
      $finish;
    end
    while ($fscanf(fd, "%d %d %d %d", index, chain_length, chain_parity, chain_domain) == 4) begin
      if (index < 0 || index >= CHAINS) begin
        $display("scan_shift_tb: ERROR chain index %0d in %s", index, chains_file);
        $finish;
      end
      length[index] = chain_length;
      parity[index] = chain_parity[0];
      domain[index] = chain_domain[0];
      if (chain_length > longest) begin
        longest = chain_length;
      end
      read_count++;
    end
    $fclose(fd);
    if (read_count != CHAINS) begin
      $display("scan_shift_tb: ERROR %0d chains in %s, expected %0d", read_count, chains_file, CHAINS);
      $finish;
    end
    cycles = longest + MARGIN;
    if (cycles >= MAX_CYCLES) begin
      $display("scan_shift_tb: ERROR %0d shift cycles exceed %0d", cycles, MAX_CYCLES);
      $finish;
    end

    // Draw each chain's pattern from its own xorshift generator
    for (int i = 0; i < CHAINS; i++) begin
      state = 32'h9e3779b9 * (i + 1) ^ seed;
      if (state == 0) begin
        state = 32'h1;
      end
      for (int n = 0; n < cycles; n++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        sent[i][n] = state[0];
      end

      // Make the tail hold 1 at the end of the shift, so the gated check below sees scan_en mask it
      if (length[i] > 0) begin
        sent[i][cycles - length[i]] = ~parity[i];
      end
    end

    // Shift with scan_en and scan_mode at 1
    $display("scan_shift_tb: shifting %0d cycles on clk and apb_clk, longest chain %0d", cycles, longest);
    fork
      shift_domain(1'b0);
      shift_domain(1'b1);
    join

    // Drop scan_en before the next rising edge and check that every scan_out falls
    #0.5;
    scan_en = 1'b0;
    #0.5;
    for (int i = 0; i < CHAINS; i++) begin
      tail_high[i] = seen[i][cycles];
      gated_errors[i] = 0;
      if (scan_out[i] !== 1'b0) begin
        gated_errors[i]++;
      end
    end

    // Run functional cycles with scan_en at 0
    $display("scan_shift_tb: %0d cycles with scan_en at 0", GATED_CYCLES);
    for (int n = 0; n < GATED_CYCLES; n++) begin
      @(negedge clk);
      for (int i = 0; i < CHAINS; i++) begin
        if (scan_out[i] !== 1'b0) begin
          gated_errors[i]++;
        end
      end
    end

    // Judge each chain
    for (int i = 0; i < CHAINS; i++) begin
      int wrong;
      int compared;
      int found;
      bit found_inverted;
      compared = cycles - length[i] + 1;
      wrong = length[i] > 0 ? mismatches(i, length[i], parity[i]) : compared;
      if (wrong == 0 && gated_errors[i] == 0 && length[i] > 0 && tail_high[i]) begin
        passed++;
        $display("scan_shift_tb: chain %2d PASS length %0d parity %0d, %0d bits back in order, scan_out 0 with scan_en 0",
                 i, length[i], parity[i], compared);
      end else begin
        $display("scan_shift_tb: chain %2d FAIL length %0d parity %0d, %0d of %0d bits wrong, %0d samples of scan_out not 0 with scan_en 0",
                 i, length[i], parity[i], wrong, compared, gated_errors[i]);

        // Look for the delay at which the pattern does come back, to help the diagnosis
        found = 0;
        for (int delay = 1; delay <= cycles - MARGIN && found == 0; delay++) begin
          for (int inverted = 0; inverted < 2 && found == 0; inverted++) begin
            if (mismatches(i, delay, inverted[0]) == 0) begin
              found = delay;
              found_inverted = inverted[0];
            end
          end
        end
        if (found > 0) begin
          $display("scan_shift_tb: chain %2d returns the pattern after %0d cycles, parity %0d", i, found, found_inverted);
        end else begin
          $display("scan_shift_tb: chain %2d never returns the pattern within %0d cycles", i, cycles - MARGIN);
        end
      end
    end
    $display("scan_shift_tb: done, %0d of %0d chains shift correctly", passed, CHAINS);
    $finish;
  end

endmodule
