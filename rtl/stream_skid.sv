// Input stage of a stream port with pin registers, one skid entry and a registered ready.
module stream_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_clear_n,
  input  logic             test_enable,
  input  logic [WIDTH-1:0] in_data,
  input  logic             in_valid,
  output logic             in_ready,
  output logic             beat_valid,
  output logic [WIDTH-1:0] beat_data,
  input  logic             hold,       // no beat is taken this cycle
  input  logic             hold_next   // hold as it will be in the next cycle
);

  logic [WIDTH-1:0] pin_data;
  logic             pin_valid;
  logic             pin_ready;
  logic             pin_beat;
  logic [WIDTH-1:0] skid_data;
  logic             skid_valid;
  logic             skid_valid_next;
  logic             skid_clk;

  // PIN REGISTERS
  always_ff @(posedge clk) begin
    pin_data <= in_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_ready <= 1'b0;
    end else begin
      pin_valid <= in_valid;
      pin_ready <= in_ready;
    end
  end

  assign pin_beat = pin_valid & pin_ready;

  // SKID ENTRY
  // Ready is low in any cycle that follows one with the skid full or the unit
  // holding, so a beat never arrives while the skid is full.
  assign skid_valid_next = hold & (skid_valid | pin_beat);

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (hold & pin_beat),
    .test_enable (test_enable),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    if (hold & pin_beat) begin
      skid_data <= pin_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
    end
  end

  // READY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else if (!port_clear_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= ~skid_valid_next & ~hold_next;
    end
  end

  assign beat_valid = skid_valid | pin_beat;
  assign beat_data = skid_valid ? skid_data : pin_data;

  // ASSERTIONS
  // Quiet until the internal reset has been low at an edge, because a random
  // power-up state can break them before the reset acts.
`ifndef SYNTHESIS
  bit reset_done = 1'b0;

  always @(posedge clk)
    if (rst_n === 1'b0)
      reset_done <= 1'b1;

  no_overflow: assert property (@(posedge clk) disable iff (!reset_done || rst_n !== 1'b1) !(skid_valid && pin_beat));
`endif

endmodule
