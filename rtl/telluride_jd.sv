// Block-Fourier joint detector of one TD-SCDMA carrier.
module telluride_jd #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] s_samples_tdata,
  input  logic        s_samples_tvalid,
  output logic        s_samples_tready,
  input  logic        s_samples_tlast,
  input  logic        s_samples_tuser,

  input  logic [31:0] s_resp_tdata,
  input  logic        s_resp_tvalid,
  output logic        s_resp_tready,
  input  logic        s_resp_tlast,
  input  logic        s_resp_tuser,

  output logic [15:0] m_soft_tdata,
  output logic        m_soft_tvalid,
  input  logic        m_soft_tready,
  output logic        m_soft_tlast,
  output logic [11:0] m_soft_tuser,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam logic [1:0] SAMPLES_FEED = 2'd1;
  localparam logic [1:0] SAMPLES_TRANSFORM = 2'd2;
  localparam logic BANKS_FEED = 1'b1;
  localparam logic [1:0] WORK_TRANSFORM = 2'd1;
  localparam logic [1:0] WORK_FACTOR = 2'd2;
  localparam logic [1:0] WORK_OUTPUT = 2'd3;

  // Chains are stitched into the netlist after placement.
  assign scan_out = 8'd0;

  // RESET
  logic reset_n;
  logic port_clear_n;

  reset_synchronizer u_reset_synchronizer (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .rst_n_sync   (reset_n),
    .port_clear_n (port_clear_n)
  );

  // SAMPLE INGRESS
  logic        ingress_buffer_write;
  logic [1:0]  ingress_buffer_select;
  logic [8:0]  ingress_buffer_address;
  logic [63:0] ingress_buffer_data;
  logic [63:0] ingress_buffer_mask;
  logic        samples_ready;
  logic [3:0]  samples_number;
  logic        samples_release;

  sample_ingress u_sample_ingress (
    .clk              (clk),
    .rst_n            (reset_n),
    .port_clear_n     (port_clear_n),
    .test_enable      (scan_en),
    .s_samples_tdata  (s_samples_tdata),
    .s_samples_tvalid (s_samples_tvalid),
    .s_samples_tready (s_samples_tready),
    .s_samples_tlast  (s_samples_tlast),
    .s_samples_tuser  (s_samples_tuser),
    .buffer_write     (ingress_buffer_write),
    .buffer_select    (ingress_buffer_select),
    .buffer_address   (ingress_buffer_address),
    .buffer_data      (ingress_buffer_data),
    .buffer_mask      (ingress_buffer_mask),
    .samples_ready    (samples_ready),
    .samples_number   (samples_number),
    .samples_release  (samples_release)
  );

  // RESPONSE INGRESS AND CONFIGURATION
  logic        ingress_bank_write;
  logic        ingress_bank_select;
  logic [8:0]  ingress_bank_address;
  logic [63:0] ingress_bank_data;
  logic [63:0] ingress_bank_mask;
  logic        config_write;
  logic        config_index;
  logic [31:0] config_word;
  logic        received_error;
  logic [3:0]  received_users;
  logic [3:0]  received_number;
  logic        responses_ready;
  logic        responses_release;
  logic        load_active;
  logic [3:0]  active_users;
  logic        active_enable;
  logic [4:0]  active_scale;
  logic [3:0]  active_number;
  logic [23:0] active_rank_user;
  logic [31:0] active_rank_code;

  response_ingress u_response_ingress (
    .clk               (clk),
    .rst_n             (reset_n),
    .port_clear_n      (port_clear_n),
    .test_enable       (scan_en),
    .s_resp_tdata      (s_resp_tdata),
    .s_resp_tvalid     (s_resp_tvalid),
    .s_resp_tready     (s_resp_tready),
    .s_resp_tlast      (s_resp_tlast),
    .s_resp_tuser      (s_resp_tuser),
    .bank_write        (ingress_bank_write),
    .bank_select       (ingress_bank_select),
    .bank_address      (ingress_bank_address),
    .bank_data         (ingress_bank_data),
    .bank_mask         (ingress_bank_mask),
    .config_write      (config_write),
    .config_index      (config_index),
    .config_word       (config_word),
    .received_error    (received_error),
    .received_users    (received_users),
    .responses_ready   (responses_ready),
    .responses_release (responses_release)
  );

  config_decoder u_config_decoder (
    .clk              (clk),
    .rst_n            (reset_n),
    .test_enable      (scan_en),
    .config_write     (config_write),
    .config_index     (config_index),
    .config_word      (config_word),
    .load_active      (load_active),
    .received_error   (received_error),
    .received_users   (received_users),
    .received_number  (received_number),
    .active_users     (active_users),
    .active_enable    (active_enable),
    .active_scale     (active_scale),
    .active_number    (active_number),
    .active_rank_user (active_rank_user),
    .active_rank_code (active_rank_code)
  );

  // SEQUENCER
  logic             step_valid;
  logic             step_take;
  logic [1:0]       step_kind;
  logic             step_half;
  logic [4:0]       step_symbol;
  logic [1:0]       step_pass;
  logic [2:0]       step_reference;
  logic             step_double;
  logic [LANES-1:0] step_lanes;
  logic             step_first;
  logic             step_last;
  logic             feed_done;
  logic [4:0]       feed_exponent;
  logic             transform_start_bins;
  logic             transform_start_slices;
  logic             transform_start_copy;
  logic [4:0]       transform_exponent;
  logic             transform_done;
  logic             factor_start_factor;
  logic             factor_start_solve;
  logic             factor_done;
  logic             output_start;
  logic             output_half;
  logic [6:0]       output_shift;
  logic             output_reads_done;
  logic [1:0]       sample_owner;
  logic             bank_owner;
  logic [1:0]       work_owner;

  sequencer #(.LANES(LANES)) u_sequencer (
    .clk                    (clk),
    .rst_n                  (reset_n),
    .test_enable            (scan_en),
    .samples_ready          (samples_ready),
    .responses_ready        (responses_ready),
    .samples_number         (samples_number),
    .responses_number       (received_number),
    .samples_release        (samples_release),
    .responses_release      (responses_release),
    .load_active            (load_active),
    .active_users           (active_users),
    .active_enable          (active_enable),
    .active_scale           (active_scale),
    .step_valid             (step_valid),
    .step_take              (step_take),
    .step_kind              (step_kind),
    .step_half              (step_half),
    .step_symbol            (step_symbol),
    .step_pass              (step_pass),
    .step_reference         (step_reference),
    .step_double            (step_double),
    .step_lanes             (step_lanes),
    .step_first             (step_first),
    .step_last              (step_last),
    .feed_done              (feed_done),
    .feed_exponent          (feed_exponent),
    .transform_start_bins   (transform_start_bins),
    .transform_start_slices (transform_start_slices),
    .transform_start_copy   (transform_start_copy),
    .transform_exponent     (transform_exponent),
    .transform_done         (transform_done),
    .factor_start_factor    (factor_start_factor),
    .factor_start_solve     (factor_start_solve),
    .factor_done            (factor_done),
    .output_start           (output_start),
    .output_half            (output_half),
    .output_shift           (output_shift),
    .output_reads_done      (output_reads_done),
    .sample_owner           (sample_owner),
    .bank_owner             (bank_owner),
    .work_owner             (work_owner)
  );

  // MEMORY READ DATA
  logic [3:0][63:0] sample_read_data;
  logic [1:0][63:0] bank_read_data;
  logic [31:0]      work_read_data;

  // LANE FEED AND LANES
  logic [3:0]             feed_sample_enable;
  logic [3:0]             feed_sample_write;
  logic [3:0][8:0]        feed_sample_address;
  logic [63:0]            feed_sample_write_data;
  logic [1:0]             feed_bank_enable;
  logic [1:0][8:0]        feed_bank_address;
  logic                   feed_work_enable;
  logic [8:0]             feed_work_address;
  logic [31:0]            feed_work_write_data;
  logic [LANES-1:0]       lane_valid;
  logic [LANES-1:0][23:0] lane_a;
  logic [LANES-1:0][23:0] lane_b;
  logic                   lane_first;
  logic                   lane_last;
  logic [LANES-1:0]       lane_result_valid;
  logic [LANES-1:0][31:0] lane_result_i;
  logic [LANES-1:0][31:0] lane_result_q;

  lane_feed #(.LANES(LANES)) u_lane_feed (
    .clk               (clk),
    .rst_n             (reset_n),
    .test_enable       (scan_en),
    .step_valid        (step_valid),
    .step_take         (step_take),
    .step_kind         (step_kind),
    .step_half         (step_half),
    .step_symbol       (step_symbol),
    .step_pass         (step_pass),
    .step_reference    (step_reference),
    .step_double       (step_double),
    .step_lanes        (step_lanes),
    .step_first        (step_first),
    .step_last         (step_last),
    .feed_done         (feed_done),
    .feed_exponent     (feed_exponent),
    .sample_enable     (feed_sample_enable),
    .sample_write      (feed_sample_write),
    .sample_address    (feed_sample_address),
    .sample_write_data (feed_sample_write_data),
    .sample_read_data  (sample_read_data),
    .bank_enable       (feed_bank_enable),
    .bank_address      (feed_bank_address),
    .bank_read_data    (bank_read_data),
    .work_enable       (feed_work_enable),
    .work_address      (feed_work_address),
    .work_write_data   (feed_work_write_data),
    .lane_valid        (lane_valid),
    .lane_a            (lane_a),
    .lane_b            (lane_b),
    .lane_first        (lane_first),
    .lane_last         (lane_last),
    .lane_result_valid (lane_result_valid),
    .lane_result_i     (lane_result_i),
    .lane_result_q     (lane_result_q)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    mac_lane u_mac_lane (
      .clk           (clk),
      .rst_n         (reset_n),
      .test_enable   (scan_en),
      .operand_valid (lane_valid[l]),
      .operand_a     (lane_a[l]),
      .operand_b     (lane_b[l]),
      .operand_first (lane_first),
      .operand_last  (lane_last),
      .result_valid  (lane_result_valid[l]),
      .result_i      (lane_result_i[l]),
      .result_q      (lane_result_q[l])
    );
  end

  // TRANSFORM UNIT
  logic        transform_work_enable;
  logic        transform_work_write;
  logic [8:0]  transform_work_address;
  logic [31:0] transform_work_write_data;
  logic [3:0]  transform_sample_enable;
  logic [8:0]  transform_sample_address;

  transform_unit u_transform_unit (
    .clk              (clk),
    .rst_n            (reset_n),
    .test_enable      (scan_en),
    .start_bins       (transform_start_bins),
    .start_slices     (transform_start_slices),
    .start_copy       (transform_start_copy),
    .users            (active_users),
    .exponent         (transform_exponent),
    .done             (transform_done),
    .work_enable      (transform_work_enable),
    .work_write       (transform_work_write),
    .work_address     (transform_work_address),
    .work_write_data  (transform_work_write_data),
    .work_read_data   (work_read_data),
    .sample_enable    (transform_sample_enable),
    .sample_address   (transform_sample_address),
    .sample_read_data (sample_read_data)
  );

  // FACTOR UNIT
  logic [7:0]  rank_failed;
  logic        factor_memory_enable;
  logic        factor_memory_write;
  logic [8:0]  factor_memory_address;
  logic [31:0] factor_memory_write_data;

  factor_unit u_factor_unit (
    .clk               (clk),
    .rst_n             (reset_n),
    .test_enable       (scan_en),
    .start_factor      (factor_start_factor),
    .start_solve       (factor_start_solve),
    .users             (active_users),
    .done              (factor_done),
    .rank_failed       (rank_failed),
    .memory_enable     (factor_memory_enable),
    .memory_write      (factor_memory_write),
    .memory_address    (factor_memory_address),
    .memory_write_data (factor_memory_write_data),
    .memory_read_data  (work_read_data)
  );

  // OUTPUT UNIT
  logic       output_memory_read;
  logic [8:0] output_memory_address;

  output_unit u_output_unit (
    .clk            (clk),
    .rst_n          (reset_n),
    .port_clear_n   (port_clear_n),
    .test_enable    (scan_en),
    .start          (output_start),
    .half           (output_half),
    .shift          (output_shift),
    .users          (active_users),
    .number         (active_number),
    .rank_user      (active_rank_user),
    .rank_code      (active_rank_code),
    .rank_failed    (rank_failed),
    .memory_read    (output_memory_read),
    .memory_address (output_memory_address),
    .memory_data    (work_read_data),
    .reads_done     (output_reads_done),
    .m_soft_tdata   (m_soft_tdata),
    .m_soft_tvalid  (m_soft_tvalid),
    .m_soft_tready  (m_soft_tready),
    .m_soft_tlast   (m_soft_tlast),
    .m_soft_tuser   (m_soft_tuser)
  );

  // SAMPLE BUFFER PORTS
  logic [3:0]       sample_enable;
  logic [3:0]       sample_write;
  logic [3:0][8:0]  sample_address;
  logic [3:0][63:0] sample_write_data;
  logic [3:0][63:0] sample_write_mask;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      case (sample_owner)
        SAMPLES_FEED: begin
          sample_enable[b] = feed_sample_enable[b];
          sample_write[b] = feed_sample_write[b];
          sample_address[b] = feed_sample_address[b];
          sample_write_data[b] = feed_sample_write_data;
          sample_write_mask[b] = {64{1'b1}};
        end
        SAMPLES_TRANSFORM: begin
          sample_enable[b] = transform_sample_enable[b];
          sample_write[b] = 1'b0;
          sample_address[b] = transform_sample_address;
          sample_write_data[b] = 64'd0;
          sample_write_mask[b] = 64'd0;
        end
        default: begin
          sample_enable[b] = ingress_buffer_write && ingress_buffer_select == 2'(b);
          sample_write[b] = 1'b1;
          sample_address[b] = ingress_buffer_address;
          sample_write_data[b] = ingress_buffer_data;
          sample_write_mask[b] = ingress_buffer_mask;
        end
      endcase
    end
  end

  sram_512x64 u_sample_buffer_0 (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (sample_enable[0]),
    .write       (sample_write[0]),
    .address     (sample_address[0]),
    .write_data  (sample_write_data[0]),
    .write_mask  (sample_write_mask[0]),
    .read_data   (sample_read_data[0])
  );

  sram_512x64 u_sample_buffer_1 (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (sample_enable[1]),
    .write       (sample_write[1]),
    .address     (sample_address[1]),
    .write_data  (sample_write_data[1]),
    .write_mask  (sample_write_mask[1]),
    .read_data   (sample_read_data[1])
  );

  sram_512x64 u_sample_buffer_2 (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (sample_enable[2]),
    .write       (sample_write[2]),
    .address     (sample_address[2]),
    .write_data  (sample_write_data[2]),
    .write_mask  (sample_write_mask[2]),
    .read_data   (sample_read_data[2])
  );

  sram_512x64 u_sample_buffer_3 (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (sample_enable[3]),
    .write       (sample_write[3]),
    .address     (sample_address[3]),
    .write_data  (sample_write_data[3]),
    .write_mask  (sample_write_mask[3]),
    .read_data   (sample_read_data[3])
  );

  // RESPONSE BANK PORTS
  logic [1:0]       bank_enable;
  logic [1:0]       bank_write;
  logic [1:0][8:0]  bank_address;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (bank_owner == BANKS_FEED) begin
        bank_enable[b] = feed_bank_enable[b];
        bank_write[b] = 1'b0;
        bank_address[b] = feed_bank_address[b];
      end else begin
        bank_enable[b] = ingress_bank_write && ingress_bank_select == 1'(b);
        bank_write[b] = 1'b1;
        bank_address[b] = ingress_bank_address;
      end
    end
  end

  sram_512x64 u_response_bank_0 (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (bank_enable[0]),
    .write       (bank_write[0]),
    .address     (bank_address[0]),
    .write_data  (ingress_bank_data),
    .write_mask  (ingress_bank_mask),
    .read_data   (bank_read_data[0])
  );

  sram_512x64 u_response_bank_1 (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (bank_enable[1]),
    .write       (bank_write[1]),
    .address     (bank_address[1]),
    .write_data  (ingress_bank_data),
    .write_mask  (ingress_bank_mask),
    .read_data   (bank_read_data[1])
  );

  // WORK MEMORY PORT
  logic        work_enable;
  logic        work_write;
  logic [8:0]  work_address;
  logic [31:0] work_write_data;

  always_comb begin
    case (work_owner)
      WORK_TRANSFORM: begin
        work_enable = transform_work_enable;
        work_write = transform_work_write;
        work_address = transform_work_address;
        work_write_data = transform_work_write_data;
      end
      WORK_FACTOR: begin
        work_enable = factor_memory_enable;
        work_write = factor_memory_write;
        work_address = factor_memory_address;
        work_write_data = factor_memory_write_data;
      end
      WORK_OUTPUT: begin
        work_enable = output_memory_read;
        work_write = 1'b0;
        work_address = output_memory_address;
        work_write_data = 32'd0;
      end
      default: begin
        work_enable = feed_work_enable;
        work_write = 1'b1;
        work_address = feed_work_address;
        work_write_data = feed_work_write_data;
      end
    endcase
  end

  sram_512x32 u_work_memory (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (work_enable),
    .write       (work_write),
    .address     (work_address),
    .write_data  (work_write_data),
    .write_mask  ({32{1'b1}}),
    .read_data   (work_read_data)
  );

endmodule
