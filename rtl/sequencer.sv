// Slot and phase control, lane steps and memory ownership.
module sequencer #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  // Slot hand-over
  input  logic             samples_ready,
  input  logic             responses_ready,
  input  logic [3:0]       samples_number,
  input  logic [3:0]       responses_number,
  output logic             samples_release,
  output logic             responses_release,
  output logic             load_active,
  input  logic [3:0]       active_users,
  input  logic             active_enable,
  input  logic [4:0]       active_scale,

  // Lane steps
  output logic             step_valid,
  input  logic             step_take,
  output logic [1:0]       step_kind,
  output logic             step_half,
  output logic [4:0]       step_symbol,
  output logic [1:0]       step_pass,
  output logic [2:0]       step_reference,
  output logic             step_double,
  output logic [LANES-1:0] step_lanes,
  output logic             step_first,
  output logic             step_last,
  input  logic             feed_done,
  input  logic [4:0]       feed_exponent,

  // Transform unit
  output logic             transform_start_bins,
  output logic             transform_start_slices,
  output logic             transform_start_copy,
  output logic [4:0]       transform_exponent,
  input  logic             transform_done,

  // Factor unit
  output logic             factor_start_factor,
  output logic             factor_start_solve,
  input  logic             factor_done,

  // Output unit
  output logic             output_start,
  output logic             output_half,
  output logic [6:0]       output_shift,
  input  logic             output_reads_done,

  // Memory owners
  output logic [1:0]       sample_owner,
  output logic             bank_owner,
  output logic [1:0]       work_owner
);

  localparam logic [1:0] KIND_FILTER = 2'd0;
  localparam logic [1:0] KIND_R0 = 2'd1;
  localparam logic [1:0] KIND_R1 = 2'd2;

  localparam logic [1:0] SAMPLES_INGRESS = 2'd0;
  localparam logic [1:0] SAMPLES_FEED = 2'd1;
  localparam logic [1:0] SAMPLES_TRANSFORM = 2'd2;

  localparam logic BANKS_INGRESS = 1'b0;
  localparam logic BANKS_FEED = 1'b1;

  localparam logic [1:0] WORK_FEED = 2'd0;
  localparam logic [1:0] WORK_TRANSFORM = 2'd1;
  localparam logic [1:0] WORK_FACTOR = 2'd2;
  localparam logic [1:0] WORK_OUTPUT = 2'd3;

  if (LANES != 3 && LANES != 4) begin : g_lanes_check
    $fatal(1, "LANES must be 3 or 4, and %0d is not implemented", LANES);
  end

  typedef enum logic [3:0] {
    SLOT_IDLE,
    SLOT_LOAD,
    SLOT_CHECK,
    SLOT_SETTLE,
    SLOT_CORRELATION,
    SLOT_BINS,
    SLOT_FACTOR,
    SLOT_FILTER0,
    SLOT_FILTER1,
    SLOT_POST0,
    SLOT_COPY,
    SLOT_POST1
  } slot_state_t;

  typedef enum logic [2:0] {
    POST_IDLE,
    POST_SLICES,
    POST_SOLVE,
    POST_OUTPUT,
    POST_FINISHED
  } post_state_t;

  slot_state_t slot_state;
  post_state_t post_state;
  logic [1:0]  settle_count;
  logic [4:0]  exponent_r;
  logic [4:0]  exponent_y0;
  logic [4:0]  exponent_y1;
  logic        post_half;
  logic        post_start;
  logic        start_correlation;
  logic        start_filter;
  logic        filter_half;

  // CLOCK GATES
  // Each group is clocked only in cycles in which one of its registers can
  // change, so that nothing here is clocked between slots.
  logic        step_clk;
  logic        slot_clk;
  logic        exponent_clk;
  logic        post_clk;
  logic        step_active;
  logic        slot_active;
  logic        post_active;

  assign step_active = start_correlation | start_filter | step_valid;
  assign slot_active = (slot_state != SLOT_IDLE) | (samples_ready & responses_ready);
  assign post_active = post_start
                     | (post_state == POST_SLICES)
                     | (post_state == POST_SOLVE)
                     | (post_state == POST_OUTPUT)
                     | ((post_state == POST_FINISHED) & ((slot_state == SLOT_POST0) | (slot_state == SLOT_POST1)));

  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (step_active),
    .test_enable (test_enable),
    .gated_clk   (step_clk)
  );

  clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (slot_active),
    .test_enable (test_enable),
    .gated_clk   (slot_clk)
  );

  clock_gate u_exponent_gate (
    .clk         (clk),
    .enable      (feed_done),
    .test_enable (test_enable),
    .gated_clk   (exponent_clk)
  );

  clock_gate u_post_gate (
    .clk         (clk),
    .enable      (post_active),
    .test_enable (test_enable),
    .gated_clk   (post_clk)
  );

  // PASSES
  logic [1:0] passes;
  logic [1:0] last_pass;

  always_comb begin
    if (LANES == 4) begin
      passes = 2'((active_users + 4'd3) >> 2);
    end else begin
      passes = 2'((active_users + 4'd2) / 4'd3);
    end
    last_pass = passes - 2'd1;
  end

  // STEP GENERATOR
  logic [LANES-1:0][3:0] lane_rank;
  logic                  lanes_span_groups;
  logic [1:0]            first_r0_pass;
  logic [2:0]            next_reference;

  assign next_reference = step_reference + 3'd1;
  assign first_r0_pass = 2'(next_reference / 3'(LANES));

  always_comb begin
    lanes_span_groups = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      lane_rank[l] = 4'(LANES * step_pass + l);
      step_lanes[l] = lane_rank[l] < active_users
                   && (step_kind != KIND_R0 || lane_rank[l] >= {1'b0, step_reference});
      if (step_lanes[l] && lane_rank[l][1] == step_reference[1] && lane_rank[l][2] != step_reference[2]) begin
        lanes_span_groups = 1'b1;
      end
    end
  end

  // An R0 step reads reference and partners in one cycle only when they share a bank word.
  assign step_double = step_kind == KIND_R1 || (step_kind == KIND_R0 && lanes_span_groups);

  always_comb begin
    if (step_kind == KIND_FILTER) begin
      step_last = step_pass == last_pass && step_symbol == 5'd21;
    end else begin
      step_last = step_kind == KIND_R1 && step_pass == last_pass && step_reference == 3'(active_users - 4'd1);
    end
  end

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
      step_first <= 1'b0;
    end else if (start_correlation || start_filter) begin
      step_valid <= 1'b1;
      step_first <= 1'b1;
    end else if (step_take) begin
      step_valid <= !step_last;
      step_first <= 1'b0;
    end
  end

  always_ff @(posedge step_clk) begin
    if (start_correlation) begin
      step_kind <= KIND_R0;
      step_half <= 1'b0;
      step_symbol <= 5'd0;
      step_pass <= 2'd0;
      step_reference <= 3'd0;
    end else if (start_filter) begin
      step_kind <= KIND_FILTER;
      step_half <= filter_half;
      step_symbol <= 5'd0;
      step_pass <= 2'd0;
      step_reference <= 3'd0;
    end else if (step_take && !step_last) begin
      case (step_kind)
        KIND_FILTER: begin
          if (step_symbol == 5'd21) begin
            step_symbol <= 5'd0;
            step_pass <= step_pass + 2'd1;
          end else begin
            step_symbol <= step_symbol + 5'd1;
          end
        end
        KIND_R0: begin
          if (step_pass == last_pass) begin
            step_kind <= KIND_R1;
            step_pass <= 2'd0;
          end else begin
            step_pass <= step_pass + 2'd1;
          end
        end
        default: begin
          if (step_pass == last_pass) begin
            step_kind <= KIND_R0;
            step_pass <= first_r0_pass;
            step_reference <= next_reference;
          end else begin
            step_pass <= step_pass + 2'd1;
          end
        end
      endcase
    end
  end

  // SLOT PAIRING
  // On a mismatch the older slot is dropped. The response slot is the older
  // one when the sample number is 1 to 7 ahead of it, modulo 16.
  logic       numbers_equal;
  logic [3:0] number_distance;
  logic       responses_older;

  assign numbers_equal = samples_number == responses_number;
  assign number_distance = samples_number - responses_number;
  assign responses_older = number_distance < 4'd8;

  // SLOT PHASES
  logic post_finished;

  assign post_finished = post_state == POST_FINISHED;

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_state <= SLOT_IDLE;
      settle_count <= 2'd0;
      load_active <= 1'b0;
      samples_release <= 1'b0;
      responses_release <= 1'b0;
      start_correlation <= 1'b0;
      start_filter <= 1'b0;
      filter_half <= 1'b0;
      transform_start_bins <= 1'b0;
      transform_start_copy <= 1'b0;
      factor_start_factor <= 1'b0;
      post_start <= 1'b0;
      post_half <= 1'b0;
    end else begin
      load_active <= 1'b0;
      samples_release <= 1'b0;
      responses_release <= 1'b0;
      start_correlation <= 1'b0;
      start_filter <= 1'b0;
      transform_start_bins <= 1'b0;
      transform_start_copy <= 1'b0;
      factor_start_factor <= 1'b0;
      post_start <= 1'b0;
      case (slot_state)
        SLOT_IDLE: begin
          if (samples_ready && responses_ready) begin
            if (numbers_equal) begin
              load_active <= 1'b1;
              slot_state <= SLOT_LOAD;
            end else begin
              samples_release <= !responses_older;
              responses_release <= responses_older;
              settle_count <= 2'd0;
              slot_state <= SLOT_SETTLE;
            end
          end
        end
        SLOT_LOAD: begin
          slot_state <= SLOT_CHECK;
        end
        SLOT_CHECK: begin
          if (active_enable) begin
            start_correlation <= 1'b1;
            slot_state <= SLOT_CORRELATION;
          end else begin
            samples_release <= 1'b1;
            responses_release <= 1'b1;
            settle_count <= 2'd0;
            slot_state <= SLOT_SETTLE;
          end
        end
        SLOT_SETTLE: begin
          // Give the released ingress units time to drop their ready levels.
          settle_count <= settle_count + 2'd1;
          if (settle_count == 2'd3) begin
            slot_state <= SLOT_IDLE;
          end
        end
        SLOT_CORRELATION: begin
          if (feed_done) begin
            transform_start_bins <= 1'b1;
            slot_state <= SLOT_BINS;
          end
        end
        SLOT_BINS: begin
          if (transform_done) begin
            factor_start_factor <= 1'b1;
            slot_state <= SLOT_FACTOR;
          end
        end
        SLOT_FACTOR: begin
          if (factor_done) begin
            start_filter <= 1'b1;
            filter_half <= 1'b0;
            slot_state <= SLOT_FILTER0;
          end
        end
        SLOT_FILTER0: begin
          if (feed_done) begin
            start_filter <= 1'b1;
            filter_half <= 1'b1;
            post_start <= 1'b1;
            post_half <= 1'b0;
            slot_state <= SLOT_FILTER1;
          end
        end
        SLOT_FILTER1: begin
          if (feed_done) begin
            responses_release <= 1'b1;
            slot_state <= SLOT_POST0;
          end
        end
        SLOT_POST0: begin
          if (post_finished) begin
            transform_start_copy <= 1'b1;
            slot_state <= SLOT_COPY;
          end
        end
        SLOT_COPY: begin
          if (transform_done) begin
            samples_release <= 1'b1;
            post_start <= 1'b1;
            post_half <= 1'b1;
            slot_state <= SLOT_POST1;
          end
        end
        SLOT_POST1: begin
          if (post_finished) begin
            slot_state <= SLOT_IDLE;
          end
        end
        default: begin
          slot_state <= SLOT_IDLE;
        end
      endcase
    end
  end

  // BLOCK EXPONENTS
  always_ff @(posedge exponent_clk) begin
    if (feed_done) begin
      case (slot_state)
        SLOT_CORRELATION: exponent_r <= feed_exponent;
        SLOT_FILTER0: exponent_y0 <= feed_exponent;
        default: exponent_y1 <= feed_exponent;
      endcase
    end
  end

  // POST-PROCESSING OF A HALF
  logic [4:0] post_exponent;
  logic [6:0] post_shift;

  assign post_exponent = post_half ? exponent_y1 : exponent_y0;
  assign post_shift = 7'(post_exponent) - 7'(exponent_r) + {{2{active_scale[4]}}, active_scale};

  always_ff @(posedge post_clk or negedge rst_n) begin
    if (!rst_n) begin
      post_state <= POST_IDLE;
      transform_start_slices <= 1'b0;
      factor_start_solve <= 1'b0;
      output_start <= 1'b0;
    end else begin
      transform_start_slices <= 1'b0;
      factor_start_solve <= 1'b0;
      output_start <= 1'b0;
      case (post_state)
        POST_IDLE: begin
          if (post_start) begin
            transform_start_slices <= 1'b1;
            post_state <= POST_SLICES;
          end
        end
        POST_SLICES: begin
          if (transform_done) begin
            factor_start_solve <= 1'b1;
            post_state <= POST_SOLVE;
          end
        end
        POST_SOLVE: begin
          if (factor_done) begin
            output_start <= 1'b1;
            post_state <= POST_OUTPUT;
          end
        end
        POST_OUTPUT: begin
          if (output_reads_done) begin
            post_state <= POST_FINISHED;
          end
        end
        default: begin
          if (slot_state == SLOT_POST0 || slot_state == SLOT_POST1) begin
            post_state <= POST_IDLE;
          end
        end
      endcase
    end
  end

  assign transform_exponent = (slot_state == SLOT_BINS) ? exponent_r : post_exponent;

  always_ff @(posedge post_clk) begin
    if (post_start) begin
      output_half <= post_half;
    end
    if (factor_done && post_state == POST_SOLVE) begin
      output_shift <= post_shift;
    end
  end

  // MEMORY OWNERS
  always_comb begin
    case (slot_state)
      SLOT_FILTER0, SLOT_FILTER1: sample_owner = SAMPLES_FEED;
      SLOT_COPY: sample_owner = SAMPLES_TRANSFORM;
      default: sample_owner = SAMPLES_INGRESS;
    endcase

    case (slot_state)
      SLOT_CORRELATION, SLOT_FILTER0, SLOT_FILTER1: bank_owner = BANKS_FEED;
      default: bank_owner = BANKS_INGRESS;
    endcase

    case (slot_state)
      SLOT_BINS, SLOT_COPY: work_owner = WORK_TRANSFORM;
      SLOT_FACTOR: work_owner = WORK_FACTOR;
      SLOT_FILTER1, SLOT_POST0, SLOT_POST1: begin
        case (post_state)
          POST_SLICES: work_owner = WORK_TRANSFORM;
          POST_SOLVE: work_owner = WORK_FACTOR;
          POST_OUTPUT: work_owner = WORK_OUTPUT;
          default: work_owner = WORK_FEED;
        endcase
      end
      default: work_owner = WORK_FEED;
    endcase
  end

endmodule
