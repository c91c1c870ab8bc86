// Response port with its configuration decoder, so that received_error follows the words the port has taken.
module proof_response_decoder (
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
  output logic        received_error,
  output logic [3:0]  received_users,
  output logic [3:0]  received_number,
  output logic        responses_ready,
  input  logic        responses_release,
  input  logic        load_active,
  output logic [3:0]  active_users,
  output logic        active_enable,
  output logic [4:0]  active_scale,
  output logic [3:0]  active_number,
  output logic [23:0] active_rank_user,
  output logic [31:0] active_rank_code
);

  response_ingress u_response_ingress (
    .clk               (clk),
    .rst_n             (rst_n),
    .port_clear_n      (port_clear_n),
    .test_enable       (test_enable),
    .s_resp_tdata      (s_resp_tdata),
    .s_resp_tvalid     (s_resp_tvalid),
    .s_resp_tready     (s_resp_tready),
    .s_resp_tlast      (s_resp_tlast),
    .s_resp_tuser      (s_resp_tuser),
    .bank_write        (bank_write),
    .bank_select       (bank_select),
    .bank_address      (bank_address),
    .bank_data         (bank_data),
    .bank_mask         (bank_mask),
    .config_write      (config_write),
    .config_index      (config_index),
    .config_word       (config_word),
    .received_error    (received_error),
    .received_users    (received_users),
    .responses_ready   (responses_ready),
    .responses_release (responses_release)
  );

  // The loading output of release 1.1 is left open, so that the harness also builds with the 1.0 decoder.
  config_decoder u_config_decoder (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (test_enable),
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

endmodule
