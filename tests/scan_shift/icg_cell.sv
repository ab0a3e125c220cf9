// Clock gate cell model

// The simulation script copies this model once for each ICG cell in the Liberty files, with
// ICG_CELL replaced by the cell name, because read_liberty leaves clock gates out.
module ICG_CELL (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  logic enable_latched;

  // Open the latch while the clock is low
  always_latch begin
    if (!CLK) begin
      enable_latched <= ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
