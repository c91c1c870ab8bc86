// Logic that the diagonal loading adds to the release 1.0 netlist.
module loading_logic (
  input  logic        clk_received,     // clock of the decoder's received copy
  input  logic        clk_active,       // clock of the decoder's active copy
  input  logic        rst_n,

  // Decoder
  input  logic [31:0] config_word,
  output logic        received_error,

  // Word 0 check of the response port
  input  logic [31:26] beat_word,
  input  logic        pin_last,
  input  logic        skid_last,
  input  logic        skid_valid,
  output logic        last_word0_clean,  // TLAST with no reserved bit and no exponent over 18

  // Lane feed writer and block exponent
  input  logic [3:0][31:0] lane_result_i,
  input  logic [3:0]  lane_result_valid,
  input  logic [1:0]  result_kind,
  input  logic [1:0]  result_pass,
  input  logic [2:0]  result_reference,
  input  logic [3:0]  pending,
  input  logic        write_second,
  input  logic        step_valid,
  input  logic        step_first,
  input  logic        busy,
  input  logic [2:0]  antenna,
  input  logic [4:0]  tap,
  input  logic [1:0]  issue_kind,
  input  logic        issue_double,
  input  logic        second,
  input  logic [31:0] write_data_in,     // old D of the writer's data register
  output logic [31:0] write_data,
  input  logic [31:13] collected_in,     // old D of the block exponent's bits
  output logic [31:13] collected
);

  localparam logic [1:0] KIND_R0 = 2'd1;
  localparam logic [1:0] KIND_R1 = 2'd2;

  logic [7:0]  received_mantissa;
  logic [4:0]  received_exponent;
  logic [25:0] active_loading;

  // WORD 0 RULE
  logic loading_error;

  assign loading_error = config_word[31] | (config_word[30:26] > 5'd18);
  assign received_error = (config_word[7:0] == 8'd0) | loading_error;

  logic beat_last;

  assign beat_last = skid_valid ? skid_last : pin_last;
  assign last_word0_clean = beat_last & ~beat_word[31] & ~(beat_word[30:26] > 5'd18);

  // RECEIVED AND ACTIVE COPIES
  always_ff @(posedge clk_received or negedge rst_n) begin
    if (!rst_n) begin
      received_mantissa <= 8'd0;
      received_exponent <= 5'd0;
    end else begin
      received_mantissa <= config_word[25:18];
      received_exponent <= config_word[30:26];
    end
  end

  always_ff @(posedge clk_active or negedge rst_n) begin
    if (!rst_n) begin
      active_loading <= 26'd0;
    end else begin
      active_loading <= 26'({18'd0, received_mantissa} << received_exponent);
    end
  end

  // DIAGONAL OF AN R0 STEP
  logic [1:0]  diagonal_lane;
  logic        diagonal_step;
  logic [31:0] loaded_sum;
  logic [1:0]  write_lane;
  logic        diagonal_write;
  logic        diagonal_valid;

  assign diagonal_lane = result_reference[1:0];
  assign diagonal_step = result_kind == KIND_R0 && result_pass == {1'b0, result_reference[2]};
  assign loaded_sum = lane_result_i[diagonal_lane] + {6'd0, active_loading};

  always_comb begin
    write_lane = 2'd0;
    for (int l = 3; l >= 0; l--) begin
      if (pending[l]) begin
        write_lane = 2'(l);
      end
    end
  end

  assign diagonal_write = diagonal_step && write_lane == diagonal_lane && !write_second;
  assign write_data = diagonal_write ? loaded_sum : write_data_in;

  // BLOCK EXPONENT
  // The exponent register clears when a phase's first step is taken, which the
  // loaded sum must not override.
  logic [4:0] tap_end;
  logic       step_end;
  logic       step_take;
  logic       exponent_clear;

  assign tap_end = (issue_kind == KIND_R1) ? 5'd14 : 5'd30;
  assign step_end = busy && antenna == 3'd7 && tap == tap_end && (!issue_double || second);
  assign step_take = step_valid && (!busy || step_end);
  assign exponent_clear = step_take && step_first;
  assign diagonal_valid = diagonal_step && lane_result_valid[diagonal_lane] && !exponent_clear;
  assign collected = collected_in | (diagonal_valid ? loaded_sum[31:13] : 19'd0);

endmodule
