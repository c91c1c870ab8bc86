// Output unit: inverse transform of each slice, soft quantizer and the soft-decision stream.
module output_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_clear_n,
  input  logic        test_enable,
  input  logic        start,
  input  logic        half,
  input  logic [6:0]  shift,
  input  logic [3:0]  users,
  input  logic [3:0]  number,
  input  logic [23:0] rank_user,
  input  logic [31:0] rank_code,
  input  logic [7:0]  rank_failed,
  output logic        memory_read,
  output logic [8:0]  memory_address,
  input  logic [31:0] memory_data,
  output logic        reads_done,
  output logic [15:0] m_soft_tdata,
  output logic        m_soft_tvalid,
  input  logic        m_soft_tready,
  output logic        m_soft_tlast,
  output logic [11:0] m_soft_tuser
);

  localparam int DEPTH = 8;              // beats in the output buffer

  // Clocks
  logic        unit_clk;
  logic        unit_active;
  logic        job_clk;
  logic        convert_clk;
  logic        round_clk;
  logic        sum_clk;
  logic        pair_clk;
  logic [DEPTH-1:0] entry_clk;

  // Half parameters
  logic        job_half;
  logic [7:0]  job_offset;               // q - 13, so that E + offset is the left shift of M
  logic [3:0]  job_users;
  logic [3:0]  job_number;
  logic [23:0] job_rank_user;
  logic [31:0] job_rank_code;
  logic [7:0]  job_rank_failed;

  // Read issue
  logic [8:0]  reads_left;
  logic        first_read;
  logic [1:0]  read_bin;
  logic [3:0]  reserved;                 // buffer entries promised to slices in flight
  logic        slice_grant;
  logic        issue;
  logic [1:0]  tag_valid;
  logic [1:0]  tag_bin [2];

  // Conversion, one lane each for I and Q
  logic        shifted_sign [2];
  logic        shifted_zero [2];
  logic        shifted_saturate [2];
  logic [14:0] shifted_integer [2];
  logic        shifted_guard [2];
  logic        shifted_sticky [2];
  logic signed [15:0] value [2];
  logic [1:0]  stage_valid;
  logic [1:0]  stage_bin;

  // Inverse transform
  logic signed [17:0] real_part;
  logic signed [17:0] imag_part;
  logic signed [17:0] even_i_addend;
  logic signed [17:0] even_q_addend;
  logic        sum_load;
  logic        even_i_imag;
  logic        even_q_imag;
  logic        even_i_subtract;
  logic        even_q_subtract;
  logic        odd_subtract;
  logic        last_bin;
  logic signed [17:0] symbol_even_i;
  logic signed [17:0] symbol_even_q;
  logic signed [17:0] symbol_odd_i;
  logic signed [17:0] symbol_odd_q;
  logic        sums_ready;
  logic [15:0] soft_even;
  logic [15:0] soft_odd;
  logic [15:0] pair_even;
  logic [15:0] pair_odd;
  logic        pair_valid;
  logic        pair_second;

  // Writer position
  logic [3:0]  write_slice;
  logic [2:0]  write_rank;
  logic        write_enable;
  logic [15:0] write_data;
  logic        write_last;
  logic [11:0] write_user;
  logic        slice_end;

  // Output buffer
  logic [DEPTH-1:0][28:0] buffer;
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  count;
  logic        load;
  logic        pop;
  logic        popped;

  // UNIT CLOCK GATE
  // The unit clock runs from the start of a half until the last beat has left
  // the output register. Every register of the unit loads only in such a cycle.
  // It also runs while the port clear is asserted, so that the port registers
  // clear at the clock edge even when the unit is idle.
  assign unit_active = ~port_clear_n
                     | start
                     | (reads_left != 9'd0)
                     | memory_read
                     | (|tag_valid)
                     | (|stage_valid)
                     | sums_ready
                     | pair_valid
                     | pair_second
                     | reads_done
                     | (count != 4'd0)
                     | popped
                     | m_soft_tvalid;

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_active),
    .test_enable (test_enable),
    .gated_clk   (unit_clk)
  );

  // HALF PARAMETERS
  clock_gate u_job_gate (
    .clk         (unit_clk),
    .enable      (start),
    .test_enable (test_enable),
    .gated_clk   (job_clk)
  );

  always_ff @(posedge job_clk or negedge rst_n) begin
    if (!rst_n) begin
      job_half <= 1'b0;
      job_offset <= 8'd0;
      job_users <= 4'd0;
      job_number <= 4'd0;
      job_rank_user <= 24'd0;
      job_rank_code <= 32'd0;
      job_rank_failed <= 8'd0;
    end else begin
      job_half <= half;
      job_offset <= {shift[6], shift} - 8'd13;
      job_users <= users;
      job_number <= number;
      job_rank_user <= rank_user;
      job_rank_code <= rank_code;
      job_rank_failed <= rank_failed;
    end
  end

  // READ ISSUE
  // Each slice takes four reads and leaves two beats, so a slice starts only
  // when two buffer entries are free of earlier slices.
  assign slice_grant = (read_bin != 2'd0) | (reserved <= 4'(DEPTH - 2));
  assign issue = (reads_left != 9'd0) & slice_grant;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      reads_left <= 9'd0;
      first_read <= 1'b0;
      read_bin <= 2'd0;
      memory_read <= 1'b0;
      memory_address <= 9'd0;
    end else begin
      memory_read <= issue;
      if (start) begin
        reads_left <= {users, 5'd0} + {2'd0, users, 3'd0} + {3'd0, users, 2'd0};
        first_read <= 1'b1;
        read_bin <= 2'd0;
      end else if (issue) begin
        reads_left <= reads_left - 9'd1;
        first_read <= 1'b0;
        read_bin <= read_bin + 2'd1;
        memory_address <= first_read ? 9'd144 : memory_address + 9'd1;
      end
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= 4'd0;
    end else begin
      reserved <= reserved + ((issue & (read_bin == 2'd0)) ? 4'd2 : 4'd0) - {3'd0, popped};
    end
  end

  // Read data arrives two cycles after the read
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= 2'd0;
      tag_bin[0] <= 2'd0;
      tag_bin[1] <= 2'd0;
    end else begin
      tag_valid <= {tag_valid[0], memory_read};
      tag_bin[0] <= read_bin - 2'd1;
      tag_bin[1] <= tag_bin[0];
    end
  end

  // CONVERSION TO INTEGER
  clock_gate u_convert_gate (
    .clk         (unit_clk),
    .enable      (tag_valid[1]),
    .test_enable (test_enable),
    .gated_clk   (convert_clk)
  );

  // The first stage places the significand of each binary16 part with 12
  // fraction bits. Subnormals and NaN give 0, infinity and shifts past the
  // range saturate, and shifts below the range underflow to 0.
  for (genvar p = 0; p < 2; p++) begin : g_part
    logic [15:0] part;
    logic [4:0]  exponent;
    logic        special;
    logic [7:0]  left_shift;
    logic [26:0] wide;

    assign part = memory_data[16 * p +: 16];
    assign exponent = part[14:10];
    assign special = (exponent == 5'd31);
    assign left_shift = {3'd0, exponent} + job_offset;
    assign wide = {16'd0, 1'b1, part[9:0]} << left_shift[4:0];

    always_ff @(posedge convert_clk) begin
      if (tag_valid[1]) begin
        shifted_sign[p] <= part[15];
        shifted_zero[p] <= (exponent == 5'd0) | (special & (part[9:0] != 10'd0)) | (~special & left_shift[7]);
        shifted_saturate[p] <= (special & (part[9:0] == 10'd0)) | (~left_shift[7] & (left_shift > 8'd16));
        shifted_integer[p] <= wide[26:12];
        shifted_guard[p] <= wide[11];
        shifted_sticky[p] <= wide[10:0] != 11'd0;
      end
    end
  end

  // The second stage rounds to nearest even and applies the sign
  clock_gate u_round_gate (
    .clk         (unit_clk),
    .enable      (stage_valid[0]),
    .test_enable (test_enable),
    .gated_clk   (round_clk)
  );

  for (genvar p = 0; p < 2; p++) begin : g_round
    logic [14:0] rounded;
    logic [14:0] magnitude;

    assign rounded = shifted_integer[p] + {14'd0, shifted_guard[p] & (shifted_sticky[p] | shifted_integer[p][0])};

    always_comb begin
      if (shifted_zero[p]) begin
        magnitude = 15'd0;
      end else if (shifted_saturate[p]) begin
        magnitude = 15'd32767;
      end else begin
        magnitude = rounded;
      end
    end

    always_ff @(posedge round_clk) begin
      if (stage_valid[0]) begin
        value[p] <= shifted_sign[p] ? -$signed({1'b0, magnitude}) : $signed({1'b0, magnitude});
      end
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 2'd0;
      stage_bin <= 2'd0;
    end else begin
      stage_valid <= {stage_valid[0], tag_valid[1]};
      stage_bin <= tag_bin[1];
    end
  end

  // INVERSE TRANSFORM
  // Bin f adds V[f] into symbol 2s with the factor j^f and into symbol 2s + 1
  // with (-1)^f, and bin 0 starts the sums. The selects are decoded a stage
  // early to keep them off the adders' path.
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_load <= 1'b0;
      even_i_imag <= 1'b0;
      even_q_imag <= 1'b0;
      even_i_subtract <= 1'b0;
      even_q_subtract <= 1'b0;
      odd_subtract <= 1'b0;
      last_bin <= 1'b0;
    end else if (stage_valid[0]) begin
      sum_load <= (stage_bin == 2'd0);
      even_i_imag <= stage_bin[0];
      even_q_imag <= ~stage_bin[0];
      even_i_subtract <= stage_bin[0] ^ stage_bin[1];
      even_q_subtract <= stage_bin[1];
      odd_subtract <= stage_bin[0];
      last_bin <= (stage_bin == 2'd3);
    end
  end

  assign real_part = 18'(value[0]);
  assign imag_part = 18'(value[1]);
  assign even_i_addend = even_i_imag ? imag_part : real_part;
  assign even_q_addend = even_q_imag ? imag_part : real_part;

  clock_gate u_sum_gate (
    .clk         (unit_clk),
    .enable      (stage_valid[1]),
    .test_enable (test_enable),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (stage_valid[1]) begin
      symbol_even_i <= (sum_load ? 18'sd0 : symbol_even_i) + (even_i_subtract ? -even_i_addend : even_i_addend);
      symbol_even_q <= (sum_load ? 18'sd0 : symbol_even_q) + (even_q_subtract ? -even_q_addend : even_q_addend);
      symbol_odd_i <= (sum_load ? 18'sd0 : symbol_odd_i) + (odd_subtract ? -real_part : real_part);
      symbol_odd_q <= (sum_load ? 18'sd0 : symbol_odd_q) + (odd_subtract ? -imag_part : imag_part);
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      sums_ready <= 1'b0;
    end else begin
      sums_ready <= stage_valid[1] & last_bin;
    end
  end

  // SOFT QUANTIZER
  function automatic logic [7:0] soft_bit(logic signed [17:0] sum);
    logic signed [17:0] scaled;
    scaled = (sum + 18'sd2) >>> 2;
    if (scaled > 18'sd127) begin
      return 8'd127;
    end
    if (scaled < -18'sd127) begin
      return 8'h81;
    end
    return scaled[7:0];
  endfunction

  assign soft_even = {soft_bit(symbol_even_q), soft_bit(symbol_even_i)};
  assign soft_odd = {soft_bit(symbol_odd_q), soft_bit(symbol_odd_i)};

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_second <= 1'b0;
    end else begin
      pair_valid <= sums_ready;
      pair_second <= pair_valid;
    end
  end

  clock_gate u_pair_gate (
    .clk         (unit_clk),
    .enable      (sums_ready),
    .test_enable (test_enable),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    if (sums_ready) begin
      pair_even <= soft_even;
      pair_odd <= soft_odd;
    end
  end

  // BUFFER WRITE
  // Symbol 2s goes in first and symbol 2s + 1 in the next cycle. TLAST marks
  // the odd symbol of the last slice of the last rank. A rank whose pivot
  // failed is sent as zeros, forced here because both inputs are registers.
  assign write_enable = pair_valid | pair_second;
  assign write_data = job_rank_failed[write_rank] ? 16'd0 : (pair_second ? pair_odd : pair_even);
  assign slice_end = (write_slice == 4'd10) & (write_rank == 3'(job_users - 4'd1));
  assign write_last = pair_second & slice_end;

  // reads_done waits until the last pair is in the buffer, a few cycles after
  // its reads return, because the next start reloads the half parameters that
  // the writer still uses.

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slice <= 4'd0;
      write_rank <= 3'd0;
      reads_done <= 1'b0;
    end else begin
      reads_done <= write_last | (start & (users == 4'd0));
      if (start) begin
        write_slice <= 4'd0;
        write_rank <= 3'd0;
      end else if (pair_second) begin
        if (write_slice == 4'd10) begin
          write_slice <= 4'd0;
          write_rank <= write_rank + 3'd1;
        end else begin
          write_slice <= write_slice + 4'd1;
        end
      end
    end
  end

  assign write_user = {job_number, job_rank_code[4 * write_rank +: 4], job_half, job_rank_user[3 * write_rank +: 3]};

  // One gate per entry, decoded from the write pointer
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    clock_gate u_entry_gate (
      .clk         (unit_clk),
      .enable      (write_enable & (write_pointer == 3'(e))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[e])
    );

    logic [28:0] entry;

    always_ff @(posedge entry_clk[e]) begin
      if (write_enable && write_pointer == 3'(e)) begin
        entry <= {write_last, write_user, write_data};
      end
    end

    assign buffer[e] = entry;
  end

  // OUTPUT REGISTER
  // TREADY is used at the edge it is sampled, because a taken beat has to be
  // replaced at that same edge.
  assign load = ~m_soft_tvalid | m_soft_tready;
  assign pop = load & (count != 4'd0);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 4'd0;
      popped <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {2'd0, write_enable};
      read_pointer <= read_pointer + {2'd0, pop};
      count <= count + {3'd0, write_enable} - {3'd0, pop};
      popped <= pop;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      m_soft_tvalid <= 1'b0;
      m_soft_tlast <= 1'b0;
      m_soft_tuser <= 12'd0;
      m_soft_tdata <= 16'd0;
    end else if (!port_clear_n) begin
      m_soft_tvalid <= 1'b0;
      m_soft_tlast <= 1'b0;
      m_soft_tuser <= 12'd0;
      m_soft_tdata <= 16'd0;
    end else begin
      if (load) begin
        m_soft_tvalid <= count != 4'd0;
      end
      if (pop) begin
        {m_soft_tlast, m_soft_tuser, m_soft_tdata} <= buffer[read_pointer];
      end
    end
  end

  // ASSERTIONS
  // Quiet until the internal reset has been low at an edge, because a random
  // power-up state can break them before the reset acts.
`ifndef SYNTHESIS
  bit reset_done = 1'b0;

  always @(posedge clk)
    if (rst_n === 1'b0)
      reset_done <= 1'b1;

  start_when_idle: assert property (@(posedge clk) disable iff (!reset_done || rst_n !== 1'b1)
    start |-> (reads_left == 9'd0) && (tag_valid == 2'd0) && (stage_valid == 2'd0) && !sums_ready && !pair_valid && !pair_second);
`endif

endmodule
