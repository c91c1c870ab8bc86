// Output unit behind the reset synchroniser, so that its proofs see the port clear lead the internal reset.
module proof_output_reset (
  input  logic        clk,
  input  logic        rst_n,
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

  logic reset_n;
  logic port_clear_n;

  reset_synchronizer u_reset_synchronizer (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .rst_n_sync   (reset_n),
    .port_clear_n (port_clear_n)
  );

  output_unit u_output_unit (
    .clk            (clk),
    .rst_n          (reset_n),
    .port_clear_n   (port_clear_n),
    .test_enable    (test_enable),
    .start          (start),
    .half           (half),
    .shift          (shift),
    .users          (users),
    .number         (number),
    .rank_user      (rank_user),
    .rank_code      (rank_code),
    .rank_failed    (rank_failed),
    .memory_read    (memory_read),
    .memory_address (memory_address),
    .memory_data    (memory_data),
    .reads_done     (reads_done),
    .m_soft_tdata   (m_soft_tdata),
    .m_soft_tvalid  (m_soft_tvalid),
    .m_soft_tready  (m_soft_tready),
    .m_soft_tlast   (m_soft_tlast),
    .m_soft_tuser   (m_soft_tuser)
  );

endmodule
