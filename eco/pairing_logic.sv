// Logic that the age-based slot pairing adds to the release 1.1 and 1.2 netlists.
module pairing_logic (
  input  logic       clk,                   // slot clock of the sequencer
  input  logic       rst_n,

  // Sequencer
  input  logic [3:0] slot_state,
  input  logic       load_active,
  input  logic       samples_release_in,    // next state of the release registers by the old rule
  input  logic       responses_release_in,
  output logic       samples_release,
  output logic       responses_release,

  // Slot numbers
  input  logic [3:0] samples_number,
  input  logic [3:0] responses_number
);

  // LAST PAIRED NUMBER
  logic [3:0] paired_number;
  logic       paired_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      paired_number <= 4'd0;
      paired_valid <= 1'b0;
    end else if (load_active) begin
      paired_number <= samples_number;
      paired_valid <= 1'b1;
    end
  end

  // DISCARD DECISION
  // In the idle state the old rule releases exactly one slot, and only on a
  // mismatch, so that case alone is decided again by age.
  logic [3:0] samples_steps;
  logic [3:0] responses_steps;
  logic       responses_older;
  logic       mismatch;

  assign samples_steps = samples_number - paired_number - 4'd1;
  assign responses_steps = responses_number - paired_number - 4'd1;
  assign responses_older = responses_steps < samples_steps;
  assign mismatch = (slot_state == 4'd0) & (samples_release_in ^ responses_release_in) & paired_valid;

  assign samples_release = mismatch ? !responses_older : samples_release_in;
  assign responses_release = mismatch ? responses_older : responses_release_in;

endmodule
