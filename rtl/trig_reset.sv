// Main reset and tile flush

module trig_reset
  import lamego_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  output logic             rst_n_sync,
  output logic             in_reset,
  output logic             reset,
  output logic [LANES-1:0] tile_rst
);

  localparam int COUNT_W = $clog2(FLUSH_CYCLES + 1);

  logic [COUNT_W-1:0] flush_count;
  logic               flushing;
  logic               hold;

  lamego_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (rst_n_sync)
  );

  // count the flush cycles after release
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      flush_count <= '0;
      flushing <= 1'b1;
    end else if (flushing) begin
      flush_count <= flush_count + 1'b1;
      flushing <= (flush_count != COUNT_W'(FLUSH_CYCLES));
    end
  end

  assign hold = flushing | ~rst_n_sync;

  // One register per tile, so that every tile sees the release on the same
  // edge and each copy can be placed under its own tile.
  always_ff @(posedge clk) begin
    tile_rst <= {LANES{hold}};
    in_reset <= hold;
  end

  // Reset the control region from the first edge after rst_n falls, and
  // hold it until cycle 0.
  assign reset = in_reset | ~rst_n_sync;

endmodule
