// Reciprocal square root of a binary16 pivot by table lookup and one Newton step.
module rsqrt_unit #(
  parameter int TAG_WIDTH = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        pivot_valid,
  input  logic [15:0] pivot,
  input  logic [TAG_WIDTH-1:0] pivot_tag,
  output logic        root_valid,
  output logic [15:0] root,
  output logic        root_failed,   // the guard took the pivot, and root is 0
  output logic [TAG_WIDTH-1:0] root_tag
);

  `include "rsqrt_table.svh"

  // VALID PIPELINE
  logic lookup_valid;
  logic multiply_valid;
  logic subtract_valid;
  logic valid_clk;

  clock_gate u_valid_gate (
    .clk        (clk),
    .enable     (pivot_valid | lookup_valid | multiply_valid | subtract_valid | root_valid),
    .test_enable(test_enable),
    .gated_clk  (valid_clk)
  );

  always_ff @(posedge valid_clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      multiply_valid <= 1'b0;
      subtract_valid <= 1'b0;
      root_valid <= 1'b0;
    end else begin
      lookup_valid <= pivot_valid;
      multiply_valid <= lookup_valid;
      subtract_valid <= multiply_valid;
      root_valid <= subtract_valid;
    end
  end

  // GUARD AND TABLE INDEX
  // The pivot is split as 2^(2k) m with m in [1, 4), so the exponent parity
  // selects the table half and m keeps the pivot's fraction.
  logic        rejected;
  logic        odd_octave;
  logic [7:0]  index;
  logic signed [4:0] half_exponent;
  logic [15:0] scaled_pivot;

  assign rejected = pivot[15] || (pivot[14:10] == 5'd0) || (pivot[14:10] == 5'd31);
  assign odd_octave = ~pivot[10];
  assign index = {odd_octave, pivot[9:3]};
  assign half_exponent = 5'(($signed({1'b0, pivot[14:10]}) - 6'sd15 - $signed({5'd0, odd_octave})) >>> 1);
  assign scaled_pivot = {1'b0, odd_octave ? 5'd16 : 5'd15, pivot[9:0]};

  // LOOKUP STAGE
  logic              lookup_clk;
  logic [15:0]       lookup_linear;
  logic [15:0]       lookup_cubic;
  logic [15:0]       lookup_pivot;
  logic signed [4:0] lookup_exponent;
  logic              lookup_rejected;
  logic [TAG_WIDTH-1:0] lookup_tag;

  clock_gate u_lookup_gate (
    .clk        (clk),
    .enable     (pivot_valid),
    .test_enable(test_enable),
    .gated_clk  (lookup_clk)
  );

  always_ff @(posedge lookup_clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_linear <= 16'd0;
      lookup_cubic <= 16'd0;
      lookup_pivot <= 16'd0;
      lookup_exponent <= 5'sd0;
      lookup_rejected <= 1'b0;
      lookup_tag <= '0;
    end else begin
      lookup_linear <= RSQRT_TABLE[index][31:16];
      lookup_cubic <= RSQRT_TABLE[index][15:0];
      lookup_pivot <= scaled_pivot;
      lookup_exponent <= half_exponent;
      lookup_rejected <= rejected;
      lookup_tag <= pivot_tag;
    end
  end

  // MULTIPLY STAGE
  logic              multiply_clk;
  logic [15:0]       correction;
  logic [15:0]       multiply_correction;
  logic [15:0]       multiply_linear;
  logic signed [4:0] multiply_exponent;
  logic              multiply_rejected;
  logic [TAG_WIDTH-1:0] multiply_tag;

  fp16_multiply u_correction (
    .a      (lookup_pivot),
    .b      (lookup_cubic),
    .product(correction)
  );

  clock_gate u_multiply_gate (
    .clk        (clk),
    .enable     (lookup_valid),
    .test_enable(test_enable),
    .gated_clk  (multiply_clk)
  );

  always_ff @(posedge multiply_clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_correction <= 16'd0;
      multiply_linear <= 16'd0;
      multiply_exponent <= 5'sd0;
      multiply_rejected <= 1'b0;
      multiply_tag <= '0;
    end else begin
      multiply_correction <= correction;
      multiply_linear <= lookup_linear;
      multiply_exponent <= lookup_exponent;
      multiply_rejected <= lookup_rejected;
      multiply_tag <= lookup_tag;
    end
  end

  // SUBTRACT STAGE
  logic              subtract_clk;
  logic [15:0]       estimate;
  logic [15:0]       subtract_estimate;
  logic signed [4:0] subtract_exponent;
  logic              subtract_rejected;
  logic [TAG_WIDTH-1:0] subtract_tag;

  fp16_add u_newton (
    .a  (multiply_linear),
    .b  ({~multiply_correction[15], multiply_correction[14:0]}),
    .sum(estimate)
  );

  clock_gate u_subtract_gate (
    .clk        (clk),
    .enable     (multiply_valid),
    .test_enable(test_enable),
    .gated_clk  (subtract_clk)
  );

  always_ff @(posedge subtract_clk or negedge rst_n) begin
    if (!rst_n) begin
      subtract_estimate <= 16'd0;
      subtract_exponent <= 5'sd0;
      subtract_rejected <= 1'b0;
      subtract_tag <= '0;
    end else begin
      subtract_estimate <= estimate;
      subtract_exponent <= multiply_exponent;
      subtract_rejected <= multiply_rejected;
      subtract_tag <= multiply_tag;
    end
  end

  // EXPONENT AND GUARD STAGE
  logic              output_clk;
  logic signed [6:0] root_exponent;
  logic [15:0]       scaled_root;

  assign root_exponent = $signed({2'b00, subtract_estimate[14:10]}) - 7'(subtract_exponent);

  always_comb begin
    if (subtract_rejected || subtract_estimate[15] || (subtract_estimate[14:10] == 5'd0)) begin
      scaled_root = 16'd0;
    end else if (root_exponent <= 7'sd0) begin
      scaled_root = 16'd0;
    end else if (root_exponent >= 7'sd31) begin
      scaled_root = 16'h7C00;
    end else begin
      scaled_root = {1'b0, root_exponent[4:0], subtract_estimate[9:0]};
    end
  end

  clock_gate u_output_gate (
    .clk        (clk),
    .enable     (subtract_valid),
    .test_enable(test_enable),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      root <= 16'd0;
      root_failed <= 1'b0;
      root_tag <= '0;
    end else begin
      root <= scaled_root;
      root_failed <= subtract_rejected;
      root_tag <= subtract_tag;
    end
  end

endmodule
