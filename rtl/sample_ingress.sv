// Sample port: checks the framing of each slot and writes its samples to the sample buffers.
module sample_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_clear_n,
  input  logic        test_enable,
  input  logic [31:0] s_samples_tdata,
  input  logic        s_samples_tvalid,
  output logic        s_samples_tready,
  input  logic        s_samples_tlast,
  input  logic        s_samples_tuser,
  output logic        buffer_write,
  output logic [1:0]  buffer_select,
  output logic [8:0]  buffer_address,
  output logic [63:0] buffer_data,
  output logic [63:0] buffer_mask,
  output logic        samples_ready,
  output logic [3:0]  samples_number,
  input  logic        samples_release
);

  logic        beat_valid;
  logic [25:0] beat_data;
  logic        beat_user;
  logic        beat_last;
  logic [3:0]  beat_number;  // slot number, read on the first beat only
  logic [19:0] beat_sample;
  logic        held;
  logic        held_next;
  logic        beat_take;

  logic        in_slot;
  logic [2:0]  antenna;
  logic [1:0]  field;        // chip mod 3
  logic [6:0]  word;         // chip / 3
  logic        half;

  logic        slot_beat;
  logic [2:0]  beat_antenna;
  logic [1:0]  beat_field;
  logic [6:0]  beat_word;
  logic        beat_half;
  logic        half_end;
  logic        framing_error;
  logic        slot_complete;
  logic [8:0]  base_address;

  logic        frame_clk;
  logic        frame_active;
  logic        write_clk;
  logic [19:0] sample_field;
  logic [2:0]  field_select;

  // PIN REGISTERS AND SKID
  stream_skid #(
    .WIDTH (26)
  ) u_skid (
    .clk          (clk),
    .rst_n        (rst_n),
    .port_clear_n (port_clear_n),
    .test_enable  (test_enable),
    .in_data      ({s_samples_tuser, s_samples_tlast, s_samples_tdata[31:28], s_samples_tdata[25:16], s_samples_tdata[9:0]}),
    .in_valid     (s_samples_tvalid),
    .in_ready     (s_samples_tready),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .hold         (held),
    .hold_next    (held_next)
  );

  assign beat_user = beat_data[25];
  assign beat_last = beat_data[24];
  assign beat_number = beat_data[23:20];
  assign beat_sample = beat_data[19:0];
  assign beat_take = beat_valid & ~held;

  // BEAT POSITION
  // A beat with TUSER high starts a new slot wherever it falls, and is then
  // checked as the first beat of that slot.
  assign slot_beat = beat_user | in_slot;
  assign beat_antenna = beat_user ? 3'd0 : antenna;
  assign beat_field = beat_user ? 2'd0 : field;
  assign beat_word = beat_user ? 7'd0 : word;
  assign beat_half = beat_user ? 1'b0 : half;

  // Chip 351 is field 0 of word 117
  assign half_end = (beat_antenna == 3'd7) & (beat_field == 2'd0) & (beat_word == 7'd117);

  assign framing_error = beat_last ^ half_end;
  assign slot_complete = beat_take & slot_beat & ~framing_error & half_end & beat_half;

  // FRAMING CLOCK GATE
  assign frame_active = beat_valid | held | samples_ready | buffer_write;

  clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (frame_active),
    .test_enable (test_enable),
    .gated_clk   (frame_clk)
  );

  // SLOT STATE
  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_slot <= 1'b0;
      antenna <= 3'd0;
      field <= 2'd0;
      word <= 7'd0;
      half <= 1'b0;
    end else if (beat_take) begin
      in_slot <= slot_beat & ~framing_error & ~slot_complete;
      antenna <= beat_antenna + 3'd1;
      if (beat_antenna == 3'd7) begin
        if (half_end) begin
          field <= 2'd0;
          word <= 7'd0;
          half <= 1'b1;
        end else if (beat_field == 2'd2) begin
          field <= 2'd0;
          word <= beat_word + 7'd1;
          half <= beat_half;
        end else begin
          field <= beat_field + 2'd1;
          word <= beat_word;
          half <= beat_half;
        end
      end else begin
        field <= beat_field;
        word <= beat_word;
        half <= beat_half;
      end
    end
  end

  // HAND-OVER
  // samples_ready rises a cycle after the last write leaves, so the write is
  // through the buffer port before the sequencer can take the buffers.
  assign held_next = slot_complete | (held & ~samples_release);

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
      samples_ready <= 1'b0;
    end else begin
      held <= held_next;
      samples_ready <= held & ~samples_release;
    end
  end

  // BUFFER WRITE
  always_comb begin
    case ({beat_half, beat_antenna[0]})
      2'b00: base_address = 9'd0;
      2'b01: base_address = 9'd118;
      2'b10: base_address = 9'd236;
      default: base_address = 9'd354;
    endcase
  end

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_write <= 1'b0;
    end else begin
      buffer_write <= beat_take & slot_beat;
    end
  end

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (beat_take & slot_beat),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_select <= 2'd0;
      buffer_address <= 9'd0;
      field_select <= 3'd0;
    end else begin
      buffer_select <= beat_antenna[2:1];
      buffer_address <= base_address + {2'b00, beat_word};
      field_select[0] <= (beat_field == 2'd0);
      field_select[1] <= (beat_field == 2'd1);
      field_select[2] <= (beat_field == 2'd2);
    end
  end

  always_ff @(posedge write_clk) begin
    sample_field <= beat_sample;
  end

  // SLOT NUMBER
  // Beats wait in the skid while a slot is held, so the number stays with the
  // held slot until its release.
  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      samples_number <= 4'd0;
    end else if (beat_user) begin
      samples_number <= beat_number;
    end
  end

  assign buffer_data = {4'd0, sample_field, sample_field, sample_field};
  assign buffer_mask = {4'd0, {20{field_select[2]}}, {20{field_select[1]}}, {20{field_select[0]}}};

endmodule
