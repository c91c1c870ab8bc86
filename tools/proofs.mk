# MUTANT PROOFS
# A mutant that no test can reach is proved equal to the RTL. Its sed script in tests/cases/ makes the mutated
# copy of one RTL file, synthesis builds the unit or the whole block from that copy, and the equivalence
# checker compares the netlist with the reference of the unchanged RTL. Both designs start from a reset, after
# which the reset is free, so resets in mid-traffic are covered. Scan and test mode are held off. A unit that
# is proved alone is equal inside the block too, since the block adds only inputs that the unit proof leaves
# free.
#
# A register that a mutant leaves without reset may hold any value once the reset ends.
#
# A memory ignores its address, data and mask pins while its enable is low, so both copies take these pins
# through a mask of the enable. Without it a counter that moves while its memory is idle reads as a difference.
# A lane likewise ignores its operands and their first and last flags without operand_valid, and a boxed lane
# gets them through the same kind of mask.
PROOF_DIR := build/proofs
PROOF_THREADS := 3
PROOF_WALL := 600
PROOF_WRAPPERS := rtl/sram_512x64.sv rtl/sram_512x32.sv

# case, the RTL file that its script changes, the module that is compared, and the units that stay boxes in
# both designs, joined by +. A box's inputs are compared in every cycle and its outputs are taken as equal, so
# a unit that the script leaves alone can be boxed to keep the proof small. A harness in tests/cases/proof_*.sv
# puts a unit beside the neighbour that drives it. The response port alone lets received_error change in any
# cycle, while the decoder changes it only after a word 0, so frame_tap_state_off runs with the decoder.
PROOF_FP16 := fp16_add+fp16_multiply+rsqrt_unit
PROOF_CASES := slot_gate_open:sequencer:sequencer:none \
               diagonal_fetch_kept:factor_unit:factor_unit:$(PROOF_FP16) \
               slice_unreset:factor_unit:factor_unit:$(PROOF_FP16) \
               flight_valid_unreset:factor_unit:factor_unit:$(PROOF_FP16) \
               transform_read_unreset:transform_unit:$(TOP):factor_unit+mac_lane+output_unit+lane_feed \
               transform_gate_test:transform_unit:$(TOP):factor_unit+mac_lane+output_unit+lane_feed \
               feed_gate_open:lane_feed:$(TOP):factor_unit+mac_lane+output_unit+transform_unit \
               chip_word_bit_set:lane_feed:$(TOP):factor_unit+mac_lane+output_unit+transform_unit \
               samples_ready_unreset:sample_ingress:$(TOP):factor_unit+mac_lane+output_unit+transform_unit+lane_feed \
               sums_ready_unreset:output_unit:proof_output_reset:none \
               release_ignored:response_ingress:$(TOP):factor_unit+mac_lane+output_unit+transform_unit+lane_feed \
               user_count_always:factor_unit:$(TOP):$(PROOF_FP16)+mac_lane+output_unit+transform_unit+lane_feed \
               frame_tap_state_off:response_ingress:proof_response_decoder:none

# An unchanged copy of the RTL with the boxes of the ingress cases. It must be proved before a block-level
# case can say anything.
PROOF_CONTROL := control:none:$(TOP):factor_unit+mac_lane+output_unit+transform_unit+lane_feed

# real faults, which the checker must find, in a unit alone, in the response harness and in the block
PROOF_FAULTS := fault_numbers_seven_apart:sequencer:sequencer:none \
                fault_frame_config_off:response_ingress:proof_response_decoder:none \
                fault_odd_antenna_base:sample_ingress:$(TOP):factor_unit+mac_lane+output_unit+transform_unit+lane_feed

define newline


endef

proof_field = $(word $(2),$(subst :, ,$(1)))
proof_entry = $(filter $(1):%,$(PROOF_CASES) $(PROOF_CONTROL) $(PROOF_FAULTS))
proof_names = $(foreach case,$(1),$(call proof_field,$(case),1))

PROOF_HARNESSES := $(wildcard tests/cases/proof_*.sv)

$(PROOF_DIR)/rtl.stamp: $(RTL) $(RTL_INCLUDES) $(PROOF_HARNESSES) tests/cases/proof_idle_macro_pins.sed \
		tests/cases/proof_idle_lane_operands.sed tools/proofs.mk
	rm -rf $(PROOF_DIR)/rtl
	mkdir -p $(PROOF_DIR)/rtl
	cp $(RTL) $(RTL_INCLUDES) $(PROOF_HARNESSES) $(PROOF_DIR)/rtl/
	$(foreach wrapper,$(PROOF_WRAPPERS),sed -f tests/cases/proof_idle_macro_pins.sed $(wrapper) > $(PROOF_DIR)/$(wrapper);)
	sed -f tests/cases/proof_idle_lane_operands.sed rtl/$(TOP).sv > $(PROOF_DIR)/rtl/$(TOP).sv
	touch $@

# $(call prove_mutant,CASE,FILE,MODULE,BOXES) leaves the checker's exit status in $(PROOF_DIR)/CASE/status. The
# control case has no script and proves the unchanged copy.
define prove_mutant
rm -rf $(PROOF_DIR)/$(1)
mkdir -p $(PROOF_DIR)/$(1)/in
cp -r $(PROOF_DIR)/rtl $(PROOF_DIR)/$(1)/rtl
$(if $(filter none,$(2)),,sed -f tests/cases/mutant_$(1).sed $(PROOF_DIR)/rtl/$(2).sv > $(PROOF_DIR)/$(1)/rtl/$(2).sv
if cmp -s $(PROOF_DIR)/rtl/$(2).sv $(PROOF_DIR)/$(1)/rtl/$(2).sv; then echo "$(1): the script changes nothing"; exit 1; fi)
gatesyn ref --top $(3) --threads $(PROOF_THREADS) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) -I $(PROOF_DIR)/rtl \
	--boxes-by-parameters $(foreach box,$(filter-out none,$(subst +, ,$(4))),--blackbox $(box)) \
	-o $(PROOF_DIR)/$(1)/in/reference.v $(addprefix $(PROOF_DIR)/rtl/,$(notdir $(RTL) $(PROOF_HARNESSES))) \
	> $(PROOF_DIR)/$(1)/reference.log 2>&1
PROOF_THREADS=$(PROOF_THREADS) gatesyn tools/proof_synth.tcl $(PROOF_DIR)/$(1)/in/mutant.v $(PROOF_DIR)/$(1)/in/hints $(3) \
	$(PROOF_DIR)/$(1)/rtl '$(filter-out none,$(subst +, ,$(4)))' '$(SLOW_LIBS)' \
	$(addprefix $(PROOF_DIR)/$(1)/rtl/,$(notdir $(RTL) $(PROOF_HARNESSES))) > $(PROOF_DIR)/$(1)/synth.log 2>&1
printf '%s\n' \
	"input_paths:" \
	"  - ['in/reference.v', 'in/reference.v.boxes']" \
	"  - ['in/mutant.v', 'in/reference.v.boxes']" \
	"verilog_design1_top: '$(3)'" \
	"verilog_design2_top: '$(3)'" \
	"liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(lib)'))]" \
	"mode: reset" \
	$(if $(filter $(TOP),$(3)),"reset: {rst_n: 0}" "reset_cycles: 4" "constants: {scan_en: 0$(comma) test_mode: 0}",\
	$(if $(filter proof_%,$(3)),"reset: {rst_n: 0}" "reset_cycles: 4" "constants: {test_enable: 0}",\
	"reset: {rst_n: 0$(if $(shell grep -l port_clear_n rtl/$(2).sv),$(comma) port_clear_n: 0)}" "reset_cycles: 1" \
	"constants: {test_enable: 0}")) \
	"race: hold" \
	$(if $(findstring _unreset,$(1)),"unset_registers: chosen_after_reset") \
	"golden_x: free" \
	"coarse_cells: true" \
	"clock_gates: as_enables" \
	"clock: ['clk']" \
	"hints: ['in/hints']" \
	"threads: $(PROOF_THREADS)" \
	"budget_wall_s: $(PROOF_WALL)" \
	"report_json: report.json" \
	"trace_vcd: trace.vcd" \
	"log_file: eqcheck.log" > $(PROOF_DIR)/$(1)/job.yaml
cd $$(realpath $(PROOF_DIR)/$(1)); SECONDS=0; status=0; eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$$?; \
	echo $$status > status; printf '%-26s %-22s exit %s, %4d s  %s\n' $(1) $(3) $$status $$SECONDS \
	"$$(grep -m1 -o 'Verdict: [A-Z-]*' eqcheck.out)"
endef

.PHONY: mutant-proofs mutant-proof-control mutant-proof-fault

# Each case is a target of its own, so that make -j2 runs two proofs at once. A case runs again at every call,
# because its budget, and not only its inputs, decides the outcome.
$(PROOF_DIR)/%/status: $(PROOF_DIR)/rtl.stamp tools/proof_synth.tcl FORCE
	$(call prove_mutant,$*,$(call proof_field,$(call proof_entry,$*),2),$(call proof_field,$(call proof_entry,$*),3),$(call proof_field,$(call proof_entry,$*),4))

# The unchanged copy must be proved (exit 0).
mutant-proof-control: $(PROOF_DIR)/control/status
	test "$$(cat $<)" = 0
	@echo "mutant proof control: the unchanged copy is equivalent at block level"

# Every case must be proved (exit 0), and the control with them. No answer (exit 2) counts as a failure.
mutant-proofs: mutant-proof-control $(foreach case,$(call proof_names,$(PROOF_CASES)),$(PROOF_DIR)/$(case)/status)
	failed=0; for case in $(call proof_names,$(PROOF_CASES)); do \
		test "$$(cat $(PROOF_DIR)/$$case/status)" = 0 || failed=$$((failed + 1)); \
	done; echo "FIGURE mutant_proofs_open $$failed"; test $$failed -eq 0

# Each fault must be found not equivalent (exit 1).
mutant-proof-fault: $(foreach case,$(call proof_names,$(PROOF_FAULTS)),$(PROOF_DIR)/$(case)/status)
	for case in $(call proof_names,$(PROOF_FAULTS)); do \
		test "$$(cat $(PROOF_DIR)/$$case/status)" = 1; \
		grep -m 1 'Found difference' $(PROOF_DIR)/$$case/eqcheck.out; \
	done
	@echo "mutant proof fault: the changed pairing rule, the stopped framing clock and the shifted sample address were found, as expected"
