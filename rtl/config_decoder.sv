// Configuration packet: the copy being received and the copy of the slot in progress.
module config_decoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        config_write,
  input  logic        config_index,
  input  logic [31:0] config_word,
  input  logic        load_active,
  output logic        received_error,
  output logic [3:0]  received_users,
  output logic [3:0]  received_number,
  output logic [3:0]  active_users,
  output logic        active_enable,
  output logic [4:0]  active_scale,
  output logic [3:0]  active_number,
  output logic [23:0] active_rank_user,
  output logic [31:0] active_rank_code
);

  logic        word0_write;
  logic        word1_write;
  logic [3:0]  mask_count;
  logic [7:0]  received_mask;
  logic [4:0]  received_scale;
  logic        received_enable;
  logic [31:0] received_codes;

  logic [2:0]  rank_of [8];  // rank of each user, valid where its mask bit is set
  logic [23:0] rank_user;
  logic [31:0] rank_code;

  logic        received_clk;
  logic        codes_clk;
  logic        active_clk;

  // RECEIVED COPY
  assign word0_write = config_write & ~config_index;
  assign word1_write = config_write & config_index;

  always_comb begin
    mask_count = 4'd0;
    for (int u = 0; u < 8; u++) begin
      mask_count = mask_count + {3'd0, config_word[u]};
    end
  end

  clock_gate u_received_gate (
    .clk         (clk),
    .enable      (word0_write),
    .test_enable (test_enable),
    .gated_clk   (received_clk)
  );

  always_ff @(posedge received_clk or negedge rst_n) begin
    if (!rst_n) begin
      received_mask <= 8'd0;
      received_scale <= 5'd0;
      received_enable <= 1'b0;
      received_users <= 4'd0;
      received_number <= 4'd0;
      received_error <= 1'b0;
    end else begin
      received_mask <= config_word[7:0];
      received_scale <= config_word[12:8];
      received_enable <= config_word[13];
      received_users <= mask_count;
      received_number <= config_word[17:14];
      received_error <= (mask_count == 4'd0) | (config_word[31:18] != 14'd0);
    end
  end

  clock_gate u_codes_gate (
    .clk         (clk),
    .enable      (word1_write),
    .test_enable (test_enable),
    .gated_clk   (codes_clk)
  );

  always_ff @(posedge codes_clk or negedge rst_n) begin
    if (!rst_n) begin
      received_codes <= 32'd0;
    end else begin
      received_codes <= config_word;
    end
  end

  // RANK TABLES
  // Rank r is the r-th set bit of the mask, so the rank of user u is the
  // number of set bits below it. Ranks without a user stay 0.
  always_comb begin
    rank_of[0] = 3'd0;
    for (int u = 1; u < 8; u++) begin
      rank_of[u] = rank_of[u - 1] + {2'd0, received_mask[u - 1]};
    end
  end

  always_comb begin
    rank_user = 24'd0;
    rank_code = 32'd0;
    for (int r = 0; r < 8; r++) begin
      for (int u = 0; u < 8; u++) begin
        if (received_mask[u] && (rank_of[u] == 3'(r))) begin
          rank_user[3 * r +: 3] = rank_user[3 * r +: 3] | 3'(u);
          rank_code[4 * r +: 4] = rank_code[4 * r +: 4] | received_codes[4 * u +: 4];
        end
      end
    end
  end

  // ACTIVE COPY
  clock_gate u_active_gate (
    .clk         (clk),
    .enable      (load_active),
    .test_enable (test_enable),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_users <= 4'd0;
      active_enable <= 1'b0;
      active_scale <= 5'd0;
      active_number <= 4'd0;
      active_rank_user <= 24'd0;
      active_rank_code <= 32'd0;
    end else begin
      active_users <= received_users;
      active_enable <= received_enable;
      active_scale <= received_scale;
      active_number <= received_number;
      active_rank_user <= rank_user;
      active_rank_code <= rank_code;
    end
  end

endmodule
