// Clock gate cell for formal

// The kit's model of this cell is built on a UDP that Yosys cannot read, so its function is written out here:
// an enable latch that is open while CLK is low, and an AND with the clock.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK)
      enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
