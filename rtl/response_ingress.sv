// Response port: splits off the configuration words and writes the taps to the response banks.
module response_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_clear_n,
  input  logic        test_enable,
  input  logic [31:0] s_resp_tdata,
  input  logic        s_resp_tvalid,
  output logic        s_resp_tready,
  input  logic        s_resp_tlast,
  input  logic        s_resp_tuser,
  output logic        bank_write,
  output logic        bank_select,
  output logic [8:0]  bank_address,
  output logic [63:0] bank_data,
  output logic [63:0] bank_mask,
  output logic        config_write,
  output logic        config_index,
  output logic [31:0] config_word,
  input  logic        received_error,
  input  logic [3:0]  received_users,
  output logic        responses_ready,
  input  logic        responses_release
);

  typedef enum logic [1:0] {
    WAIT_WORD0,
    WAIT_WORD1,
    TAPS
  } state_t;

  logic        beat_valid;
  logic [33:0] beat_data;
  logic        beat_user;
  logic        beat_last;
  logic [31:0] beat_word;
  logic        beat_take;
  logic        held;
  logic        held_next;

  state_t      state;
  state_t      current;
  state_t      state_next;
  logic [2:0]  rank;
  logic [7:0]  tap;          // 31 antenna + tap within the rank
  logic [2:0]  last_rank;
  logic        last_tap;
  logic        word0_error;
  logic        tap_write;
  logic        tap_advance;
  logic        config_take;
  logic        slot_complete;

  logic        frame_clk;
  logic        frame_active;
  logic        tap_clk;
  logic        config_clk;
  logic [11:0] tap_i;
  logic [11:0] tap_q;
  logic        field_high;

  // PIN REGISTERS AND SKID
  stream_skid #(
    .WIDTH (34)
  ) u_skid (
    .clk          (clk),
    .rst_n        (rst_n),
    .port_clear_n (port_clear_n),
    .test_enable  (test_enable),
    .in_data      ({s_resp_tuser, s_resp_tlast, s_resp_tdata}),
    .in_valid     (s_resp_tvalid),
    .in_ready     (s_resp_tready),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .hold         (held),
    .hold_next    (held_next)
  );

  assign beat_user = beat_data[33];
  assign beat_last = beat_data[32];
  assign beat_word = beat_data[31:0];
  assign beat_take = beat_valid & ~held;

  // FRAMING CLOCK GATE
  // The decoder's check of word 1 can send the port from the tap state back to
  // word 0 without a beat, which is why the tap state keeps this clock running.
  assign frame_active = beat_valid
                      | (state == TAPS)
                      | held
                      | responses_ready
                      | config_write
                      | bank_write;

  clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (frame_active),
    .test_enable (test_enable),
    .gated_clk   (frame_clk)
  );

  // FRAMING
  // A bad word 0 is dropped only after word 1, because that rule comes before
  // the TLAST rule, so word 0 needs its own check for the TLAST case.
  assign word0_error = (beat_word[7:0] == 8'd0) | (beat_word[31:18] != 14'd0);

  // After word 1 the decoder has the checked copy, and a bad one sends the
  // port back to waiting for word 0.
  assign current = ((state == TAPS) & received_error) ? WAIT_WORD0 : state;

  assign last_rank = 3'(received_users - 4'd1);
  assign last_tap = (rank == last_rank) & (tap == 8'd247);

  always_comb begin
    state_next = current;
    config_take = 1'b0;
    tap_write = 1'b0;
    tap_advance = 1'b0;
    slot_complete = 1'b0;
    if (beat_take) begin
      if (beat_user & (current != WAIT_WORD1)) begin
        config_take = 1'b1;
        if (beat_last & ~word0_error) begin
          state_next = WAIT_WORD0;
        end else begin
          state_next = WAIT_WORD1;
        end
      end else if (current == WAIT_WORD1) begin
        config_take = beat_user;
        if (beat_user & ~beat_last) begin
          state_next = TAPS;
        end else begin
          state_next = WAIT_WORD0;
        end
      end else if (current == TAPS) begin
        tap_write = 1'b1;
        if (beat_last ^ last_tap) begin
          state_next = WAIT_WORD0;
        end else if (last_tap) begin
          state_next = WAIT_WORD0;
          slot_complete = 1'b1;
        end else begin
          tap_advance = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= WAIT_WORD0;
      rank <= 3'd0;
      tap <= 8'd0;
    end else begin
      state <= state_next;
      if (state_next != TAPS) begin
        rank <= 3'd0;
        tap <= 8'd0;
      end else if (tap_advance) begin
        if (tap == 8'd247) begin
          rank <= rank + 3'd1;
          tap <= 8'd0;
        end else begin
          tap <= tap + 8'd1;
        end
      end
    end
  end

  // HAND-OVER
  assign held_next = slot_complete | (held & ~responses_release);

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
      responses_ready <= 1'b0;
    end else begin
      held <= held_next;
      responses_ready <= held & ~responses_release;
    end
  end

  // CONFIGURATION WORDS
  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      config_write <= 1'b0;
      bank_write <= 1'b0;
    end else begin
      config_write <= config_take;
      bank_write <= tap_write;
    end
  end

  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_take),
    .test_enable (test_enable),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      config_index <= 1'b0;
    end else begin
      config_index <= (current == WAIT_WORD1);
    end
  end

  always_ff @(posedge config_clk) begin
    config_word <= beat_word;
  end

  // BANK WRITE
  // Rank k goes to bank (k mod 4) / 2, field k mod 2, and ranks 4 to 7 sit
  // 248 words above ranks 0 to 3.
  clock_gate u_tap_gate (
    .clk         (clk),
    .enable      (tap_write),
    .test_enable (test_enable),
    .gated_clk   (tap_clk)
  );

  always_ff @(posedge tap_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_select <= 1'b0;
      bank_address <= 9'd0;
      field_high <= 1'b0;
    end else begin
      bank_select <= rank[1];
      bank_address <= rank[2] ? 9'd248 + {1'b0, tap} : {1'b0, tap};
      field_high <= rank[0];
    end
  end

  always_ff @(posedge tap_clk) begin
    tap_i <= beat_word[11:0];
    tap_q <= beat_word[27:16];
  end

  assign bank_data = {4'd0, tap_q, 4'd0, tap_i, 4'd0, tap_q, 4'd0, tap_i};
  assign bank_mask = {{32{field_high}}, {32{~field_high}}};

endmodule
