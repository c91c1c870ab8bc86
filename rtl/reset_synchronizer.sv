// Reset synchronizer for both edges of the pin reset, with a port clear and a test-mode bypass.
module reset_synchronizer (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync,
  output logic port_clear_n
);

  logic stage_first;
  logic stage_second;
  logic stage_third;

  // No stage has a reset of its own, so both edges of rst_n are taken at a
  // clock edge. The first stage must feed only the second.
  always_ff @(posedge clk) begin
    stage_first <= rst_n;
    stage_second <= stage_first;
    stage_third <= stage_second;
  end

  // The port registers clear synchronously on the second stage, so they fall
  // at the edge that asserts the internal reset. Scan needs the pin reset to
  // reach every flop directly.
  assign rst_n_sync = test_mode ? rst_n : stage_third;
  assign port_clear_n = test_mode ? rst_n : stage_second;

endmodule
