CHECKS := build/checks
CHECK_NETLIST ?= $(FINAL_NETLIST)
CHECK_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_MODELS := -v $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                -v $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
                $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
CHECK_RTL := $(filter %_pkg.sv,$(RTL)) $(filter-out %_pkg.sv,$(RTL))

include tools/checks.mk

.PHONY: checks checks-fault check-scan check-scan-fault check-reset check-reset-fault check-em check-em-fault \
	check-views check-views-fault check-sdc check-sdc-fault

checks: check-scan check-reset check-em check-views check-sdc
checks-fault: check-scan-fault check-reset-fault check-em-fault check-views-fault check-sdc-fault

# The bad inputs must fail: a passing run ends the target with an error.
define expect_failure
if $(1); then echo "$(2) passed a bad input"; exit 1; fi
endef

# SCAN SHIFT
# The chains are traced from scan_out back to scan_in, and each chain's length and polarity reach the testbench
# as plusargs.
SCAN := $(CHECKS)/scan
SCAN_TRACE := python3 scripts/checks/scan_chains.py \
              --lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
              --lef $(PLATFORM)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
              --lef $(SRAM_KIT)/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
              --liberty $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# $(call scan_files,NETLIST,FILE_LIST)
scan_files = printf '%s\n' $(CHECK_MODELS) $(1) tb/scan_shift_tb.sv > $(2)

check-scan: $(CHECK_NETLIST) scripts/checks/scan_chains.py tb/scan_shift_tb.sv
	mkdir -p $(SCAN)
	$(SCAN_TRACE) --plusargs $(SCAN)/chains.args $(CHECK_NETLIST) | tee $(SCAN)/trace.log
	$(call scan_files,$(CHECK_NETLIST),$(SCAN)/files.f)
	SECONDS=0; $(call check_simulate,$(SCAN)/files.f,scan_shift_tb,$(SCAN)/shift.log,-f $(SCAN)/chains.args) || \
		{ grep -v '^\s*$$' $(SCAN)/shift.log | tail -20; exit 1; }; echo "scan shift $$SECONDS s"
	grep -E '^chain [0-9]+:' $(SCAN)/shift.log
	grep -x 'FIGURE scan_chains_ok 8' $(SCAN)/shift.log

# Four bad netlists: chain 3 ends on an added inverter, chain 6 starts from scan_in[5], one flop has its scan
# enable tied low, and a small netlist has chains of one and three flops. The inverted chain fails against the trace of the good netlist and passes against its
# own.
check-scan-fault: check-scan tests/cases/scan_inverted_chain.sed tests/cases/scan_crossed_input.sed \
		tests/cases/scan_stuck_enable.awk tests/cases/scan_unbalanced.v
	mkdir -p $(SCAN)/fault
	sed -f tests/cases/scan_inverted_chain.sed $(CHECK_NETLIST) > $(SCAN)/fault/inverted_chain.v
	$(call scan_files,$(SCAN)/fault/inverted_chain.v,$(SCAN)/fault/inverted_chain.f)
	$(call expect_failure,$(call check_simulate,$(SCAN)/fault/inverted_chain.f,scan_shift_tb,\
		$(SCAN)/fault/inverted_chain.log,-f $(SCAN)/chains.args),the shift test)
	grep -x 'FIGURE scan_chains_ok 7' $(SCAN)/fault/inverted_chain.log
	grep '^chain 3: .* [1-9][0-9]* wrong' $(SCAN)/fault/inverted_chain.log
	$(SCAN_TRACE) --plusargs $(SCAN)/fault/inverted_chain.args $(SCAN)/fault/inverted_chain.v \
		> $(SCAN)/fault/inverted_trace.log
	grep '^chain 3: .*, inverting' $(SCAN)/fault/inverted_trace.log
	$(call check_simulate,$(SCAN)/fault/inverted_chain.f,scan_shift_tb,$(SCAN)/fault/inverted_own.log,\
		-f $(SCAN)/fault/inverted_chain.args)
	grep -x 'FIGURE scan_chains_ok 8' $(SCAN)/fault/inverted_own.log
	sed -f tests/cases/scan_crossed_input.sed $(CHECK_NETLIST) > $(SCAN)/fault/crossed_input.v
	$(call expect_failure,$(SCAN_TRACE) $(SCAN)/fault/crossed_input.v > $(SCAN)/fault/crossed_input.log,the chain trace)
	grep '^FAIL  chain 6: reaches input scan_in\[5\]' $(SCAN)/fault/crossed_input.log
	awk -f tests/cases/scan_stuck_enable.awk $(CHECK_NETLIST) > $(SCAN)/fault/stuck_enable.v
	$(SCAN_TRACE) $(SCAN)/fault/stuck_enable.v > $(SCAN)/fault/stuck_enable_trace.log
	$(call scan_files,$(SCAN)/fault/stuck_enable.v,$(SCAN)/fault/stuck_enable.f)
	$(call expect_failure,$(call check_simulate,$(SCAN)/fault/stuck_enable.f,scan_shift_tb,\
		$(SCAN)/fault/stuck_enable.log,-f $(SCAN)/chains.args),the shift test)
	grep -x 'FIGURE scan_chains_ok 7' $(SCAN)/fault/stuck_enable.log
	$(call expect_failure,$(SCAN_TRACE) --chains 2 tests/cases/scan_unbalanced.v > $(SCAN)/fault/unbalanced.log,\
		the chain trace)
	grep '^FAIL  chain lengths 1 to 3 differ by more than one flop' $(SCAN)/fault/unbalanced.log
	@echo "scan faults: all four bad netlists failed as expected"

# RESET FROM AN UNKNOWN STATE
# The same testbench runs on the RTL and on the final netlist, and both must pass.
RESET := $(CHECKS)/reset

check-reset: $(CHECK_NETLIST) $(RTL) tb/reset_x_tb.sv
	mkdir -p $(RESET)
	printf '%s\n' $(CHECK_MODELS) $(CHECK_RTL) tb/reset_x_tb.sv > $(RESET)/rtl.f
	printf '%s\n' $(CHECK_MODELS) $(CHECK_NETLIST) tb/reset_x_tb.sv > $(RESET)/netlist.f
	status=0; for design in rtl netlist; do \
		$(call check_simulate,$(RESET)/$$design.f,reset_x_tb,$(RESET)/$$design.log) || status=1; \
		printf '%-8s %s\n' $$design "$$(grep -m1 -E '^(RESET PASS|FIGURE)' $(RESET)/$$design.log)"; \
		grep -m 8 -E 'unknown|expected|while reset|no traffic' $(RESET)/$$design.log || true; \
	done; exit $$status

# The RTL with the reset of m_soft_tlast taken out must fail.
check-reset-fault: tests/cases/reset_unknown_tlast.sed tb/reset_x_tb.sv $(RTL)
	mkdir -p $(RESET)/fault
	sed -f tests/cases/reset_unknown_tlast.sed rtl/output_unit.sv > $(RESET)/fault/output_unit.sv
	printf '%s\n' $(CHECK_MODELS) $(filter-out rtl/output_unit.sv,$(CHECK_RTL)) $(RESET)/fault/output_unit.sv \
		tb/reset_x_tb.sv > $(RESET)/fault/rtl.f
	$(call expect_failure,$(call check_simulate,$(RESET)/fault/rtl.f,reset_x_tb,$(RESET)/fault/rtl.log),\
		the reset test)
	grep -m 1 'unknown control output: m_soft_tvalid 0, m_soft_tlast x' $(RESET)/fault/rtl.log
	@echo "reset fault: the unreset m_soft_tlast failed as expected"

# CURRENT DENSITY
# The sign-off's ir folder holds the current of every segment and via of each supply net. EM_IR points at the
# run to judge.
EM := $(CHECKS)/em
EM_IR ?= build/signoff/$(TOP)/ir
EM_TECH := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
EM_DENSITY := python3 scripts/checks/em_density.py --def $(FLOW)/final.def \
              --lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
              --lef $(PLATFORM)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
              --lef $(SRAM_KIT)/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef

check-em: $(FLOW)/final.def scripts/checks/em_density.py
	mkdir -p $(EM)
	SECONDS=0; $(EM_DENSITY) --tech $(EM_TECH) --ir $(EM_IR) --report $(EM)/over_limit.tsv > $(EM)/density.log || \
		{ cat $(EM)/density.log; exit 1; }; cat $(EM)/density.log; echo "current density $$SECONDS s"

# Four bad inputs: the supply currents scaled to twice the worst ratio, a line that is not a segment, an empty
# file, and a technology LEF without the limit of Via4.
check-em-fault: check-em tests/cases/em_scale_current.awk tests/cases/em_unparsed_line.csv \
		tests/cases/em_no_via4_limit.sed
	rm -rf $(EM)/fault && mkdir -p $(EM)/fault/scaled $(EM)/fault/unparsed $(EM)/fault/empty
	factor=$$(awk '/^FIGURE em_worst_ratio/ { print 2 / $$3 }' $(EM)/density.log); \
	for net in VDD VSS; do \
		awk -F, -v factor=$$factor -f tests/cases/em_scale_current.awk $(EM_IR)/$$net.current.csv \
			> $(EM)/fault/scaled/$$net.current.csv; \
		cat $(EM_IR)/$$net.current.csv tests/cases/em_unparsed_line.csv > $(EM)/fault/unparsed/$$net.current.csv; \
	done
	cp $(EM_IR)/VSS.current.csv $(EM)/fault/empty/
	touch $(EM)/fault/empty/VDD.current.csv
	sed -f tests/cases/em_no_via4_limit.sed $(EM_TECH) > $(EM)/fault/tech.lef
	$(call expect_failure,$(EM_DENSITY) --tech $(EM_TECH) --ir $(EM)/fault/scaled > $(EM)/fault/scaled.log,\
		the current density check)
	grep -m 3 '^FAIL .* of its limit' $(EM)/fault/scaled.log
	$(call expect_failure,$(EM_DENSITY) --tech $(EM_TECH) --ir $(EM)/fault/unparsed > $(EM)/fault/unparsed.log,\
		the current density check)
	grep '^FAIL .*line not understood' $(EM)/fault/unparsed.log
	$(call expect_failure,$(EM_DENSITY) --tech $(EM_TECH) --ir $(EM)/fault/empty > $(EM)/fault/empty.log,\
		the current density check)
	grep '^FAIL .*VDD.current.csv is empty' $(EM)/fault/empty.log
	$(call expect_failure,$(EM_DENSITY) --tech $(EM)/fault/tech.lef --ir $(EM_IR) > $(EM)/fault/no_limit.log,\
		the current density check)
	grep '^FAIL .*gives Via4 no DCCURRENTDENSITY' $(EM)/fault/no_limit.log
	@echo "current density faults: all four bad inputs failed as expected"

# HAND-OFF VIEWS
# The abstract, every timing model and the final netlist must name the same pins, the fast models'
# clock-to-output must lie below the slow ones' everywhere, the shift models must time the scan pins, and the
# abstract's overlap rectangles must give exactly the die without the keep-out.
VIEW_FAULT := $(CHECKS)/views
VIEW_LEF := $(VIEWS)/$(TOP).lef

# $(call check_views,LEF,MODELS), with the models of func and shift at the slow and fast corners in that order
check_views = python3 scripts/checks/views.py --lef $(1) \
              --model func slow $(word 1,$(2)) --model func fast $(word 2,$(2)) \
              --model shift slow $(word 3,$(2)) --model shift fast $(word 4,$(2)) \
              --netlist $(FINAL_NETLIST) --settings flow/settings.tcl

# $(call models_with,MODE_CORNER,FILE): the models with one of them replaced by a bad copy
models_with = $(patsubst %_$(1).lib,$(2),$(TIMING_MODELS))

check-views: views $(FINAL_NETLIST) scripts/checks/views.py
	$(call check_views,$(VIEW_LEF),$(TIMING_MODELS))

# Seven bad inputs: a fast model with the slow corner's clock-to-output, as a session with both corners loaded
# can write it, a fast model whose clock-to-output delays are three times as long (where the two corners' tables
# differ in size, as in the grade's models, this one is compared by interpolation), an abstract without
# m_soft_tvalid, a slow model with a line that is not Liberty, a shift model without the clock-to-output of
# scan_out[3], and two abstracts whose overlap rectangles give the whole rectangle or only its southern part.
check-views-fault: check-views tests/cases/views_slow_delays.awk tests/cases/views_fast_scaled.awk \
		tests/cases/views_lost_pin.sed tests/cases/views_unparsed_line.sed tests/cases/views_scan_out_arc.awk \
		tests/cases/views_full_outline.awk tests/cases/views_south_outline.awk
	rm -rf $(VIEW_FAULT) && mkdir -p $(VIEW_FAULT)
	awk -f tests/cases/views_slow_delays.awk $(VIEWS)/$(TOP)_func_slow.lib $(VIEWS)/$(TOP)_func_fast.lib \
		> $(VIEW_FAULT)/slow_delays.lib
	$(call expect_failure,$(call check_views,$(VIEW_LEF),$(call models_with,func_fast,$(VIEW_FAULT)/slow_delays.lib)) \
		> $(VIEW_FAULT)/slow_delays.log,the views check)
	grep '^FAIL  func: every fast clock-to-output value below the slow one' $(VIEW_FAULT)/slow_delays.log
	awk -f tests/cases/views_fast_scaled.awk $(VIEWS)/$(TOP)_func_fast.lib > $(VIEW_FAULT)/fast_scaled.lib
	$(call expect_failure,$(call check_views,$(VIEW_LEF),$(call models_with,func_fast,$(VIEW_FAULT)/fast_scaled.lib)) \
		> $(VIEW_FAULT)/fast_scaled.log,the views check)
	grep '^FAIL  func: every fast clock-to-output value below the slow one.*m_soft_tdata\[0\] cell_fall [0-9.]* against' \
		$(VIEW_FAULT)/fast_scaled.log
	sed -f tests/cases/views_lost_pin.sed $(VIEW_LEF) > $(VIEW_FAULT)/lost_pin.lef
	$(call expect_failure,$(call check_views,$(VIEW_FAULT)/lost_pin.lef,$(TIMING_MODELS)) \
		> $(VIEW_FAULT)/lost_pin.log,the views check)
	grep '^FAIL  LEF pins equal the netlist ports .*lacks m_soft_tvalid' $(VIEW_FAULT)/lost_pin.log
	sed -f tests/cases/views_unparsed_line.sed $(VIEWS)/$(TOP)_func_slow.lib > $(VIEW_FAULT)/unparsed_line.lib
	$(call expect_failure,$(call check_views,$(VIEW_LEF),$(call models_with,func_slow,$(VIEW_FAULT)/unparsed_line.lib)) \
		> $(VIEW_FAULT)/unparsed_line.log,the views check)
	grep '^FAIL  .*unparsed_line.lib:[0-9]*: line not understood' $(VIEW_FAULT)/unparsed_line.log
	awk -f tests/cases/views_scan_out_arc.awk $(VIEWS)/$(TOP)_shift_slow.lib > $(VIEW_FAULT)/scan_out_arc.lib
	$(call expect_failure,$(call check_views,$(VIEW_LEF),$(call models_with,shift_slow,$(VIEW_FAULT)/scan_out_arc.lib)) \
		> $(VIEW_FAULT)/scan_out_arc.log,the views check)
	grep '^FAIL  shift slow: setup, hold and clock-to-output arcs .*lacks scan_out\[3\] rising_edge' \
		$(VIEW_FAULT)/scan_out_arc.log
	awk -f tests/cases/views_full_outline.awk $(VIEW_LEF) > $(VIEW_FAULT)/full_outline.lef
	$(call expect_failure,$(call check_views,$(VIEW_FAULT)/full_outline.lef,$(TIMING_MODELS)) \
		> $(VIEW_FAULT)/full_outline.log,the views check)
	grep '^FAIL  no pin or obstruction in the keep-out (OBS OVERLAP)' $(VIEW_FAULT)/full_outline.log
	grep '^FAIL  1 overlap rectangles cover the die without the keep-out (beyond it' $(VIEW_FAULT)/full_outline.log
	awk -f tests/cases/views_south_outline.awk $(VIEW_LEF) > $(VIEW_FAULT)/south_outline.lef
	$(call expect_failure,$(call check_views,$(VIEW_FAULT)/south_outline.lef,$(TIMING_MODELS)) \
		> $(VIEW_FAULT)/south_outline.log,the views check)
	grep '^FAIL  1 overlap rectangles cover the die without the keep-out (leave' $(VIEW_FAULT)/south_outline.log
	@echo "views faults: all seven bad inputs failed as expected"

# STAND-ALONE CONSTRAINTS
# Each mode is timed at each corner in a session of its own, once with the source constraints and once with
# the stand-alone copy, and the worst slacks must agree within the offset of the stand-alone copy's reference
# register from the mean arrival.
SDC_CHECK := $(CHECKS)/sdc

# $(call sdc_slack,SDC,CORNER,LOG)
sdc_slack = $(VIEW_LAYOUT) VIEW_SDC=$(1) VIEW_CORNER=$(2) $(LAYOUT) scripts/checks/sdc_slack.tcl > $(3) 2>&1 || \
            { tail -20 $(3); exit 1; }

SDC_SLACK_LOGS := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(foreach constraints,source alone,\
                  $(SDC_CHECK)/$(mode)_$(corner)_$(constraints).log)))
SDC_REFERENCES := $(foreach mode,$(MODES),--reference $(mode) $(FLOW)/logs/standalone_$(mode).log)
SDC_PAIRS := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),\
             --slack $(SDC_CHECK)/$(mode)_$(corner)_source.log $(SDC_CHECK)/$(mode)_$(corner)_alone.log))

check-sdc: $(STANDALONE_SDCS) $(FINAL_ODB) $(FINAL_CORNER_SPEFS) scripts/checks/sdc_slack.tcl scripts/checks/standalone_sdc.py
	rm -f $(SDC_SLACK_LOGS)
	mkdir -p $(SDC_CHECK)
	SECONDS=0; for mode in $(MODES); do for corner in $(CORNERS); do \
		$(call sdc_slack,constraints/$$mode.sdc,$$corner,$(SDC_CHECK)/$${mode}_$${corner}_source.log); \
		$(call sdc_slack,$(VIEWS)/$(TOP)_$$mode.sdc,$$corner,$(SDC_CHECK)/$${mode}_$${corner}_alone.log); \
	done; done; echo "constraint timing $$SECONDS s"
	python3 scripts/checks/standalone_sdc.py $(addprefix --sdc ,$(STANDALONE_SDCS)) $(SDC_REFERENCES) $(SDC_PAIRS)

# Two bad copies of the functional constraints: one that still sources the sign-off command's procedures, and
# one whose budgets count from the clock's source instead of the reference register.
check-sdc-fault: check-sdc tests/cases/sdc_sourced.sed tests/cases/sdc_source_reference.sed tests/cases/sdc_reference_shared.sed
	rm -rf $(SDC_CHECK)/fault && mkdir -p $(SDC_CHECK)/fault
	sed -f tests/cases/sdc_sourced.sed $(VIEWS)/$(TOP)_func.sdc > $(SDC_CHECK)/fault/sourced.sdc
	$(call expect_failure,python3 scripts/checks/standalone_sdc.py --sdc $(SDC_CHECK)/fault/sourced.sdc $(SDC_REFERENCES) \
		--slack $(SDC_CHECK)/func_slow_source.log $(SDC_CHECK)/func_slow_alone.log \
		> $(SDC_CHECK)/fault/sourced.log,the constraint check)
	grep '^FAIL  sourced.sdc calls only SDC commands .*not SDC: source' $(SDC_CHECK)/fault/sourced.log
	sed -f tests/cases/sdc_source_reference.sed $(VIEWS)/$(TOP)_func.sdc > $(SDC_CHECK)/fault/source_reference.sdc
	for corner in $(CORNERS); do \
		$(call sdc_slack,$(SDC_CHECK)/fault/source_reference.sdc,$$corner,$(SDC_CHECK)/fault/func_$${corner}_alone.log); \
	done
	$(call expect_failure,python3 scripts/checks/standalone_sdc.py --sdc $(SDC_CHECK)/fault/source_reference.sdc $(SDC_REFERENCES) \
		$(foreach corner,$(CORNERS),--slack $(SDC_CHECK)/func_$(corner)_source.log \
		$(SDC_CHECK)/fault/func_$(corner)_alone.log) > $(SDC_CHECK)/fault/source_reference.log,the constraint check)
	grep '^FAIL  func_slow: worst slack within the reference.s offset .*hold_ns' $(SDC_CHECK)/fault/source_reference.log
	sed -f tests/cases/sdc_reference_shared.sed $(FLOW)/logs/standalone_func.log > $(SDC_CHECK)/fault/reference_shared.log
	$(call expect_failure,python3 scripts/checks/standalone_sdc.py $(addprefix --sdc ,$(STANDALONE_SDCS)) \
		--reference func $(SDC_CHECK)/fault/reference_shared.log --reference shift $(FLOW)/logs/standalone_shift.log \
		$(SDC_PAIRS) > $(SDC_CHECK)/fault/reference_shared.log.check,the constraint check)
	grep '^FAIL  func: the stand-alone reference shares no clock gate with a port register' \
		$(SDC_CHECK)/fault/reference_shared.log.check
	@echo "constraint faults: all three bad inputs failed as expected"

# SLOT NUMBER
# The RTL with the soft-decision slot number taken from the received configuration, which already holds the
# next slot while the first slot's second half leaves, must fail the testbench's slot-number check.
SLOT_FAULT := $(CHECKS)/slot_fault

.PHONY: check-slot-fault

check-slot-fault: tests/cases/slot_number_received.sed tb/telluride_jd_tb.sv $(RTL) $(RTL_INCLUDES)
	mkdir -p $(SLOT_FAULT)/rtl
	cp $(RTL) $(RTL_INCLUDES) $(SLOT_FAULT)/rtl/
	sed -f tests/cases/slot_number_received.sed rtl/telluride_jd.sv > $(SLOT_FAULT)/rtl/telluride_jd.sv
	$(call expect_failure,$(MAKE) --no-print-directory sim-one SIM_DIR=$(SLOT_FAULT) TEST=handover \
		RTL_FILES="$(addprefix $(SLOT_FAULT)/,$(CHECK_RTL))" > $(SLOT_FAULT)/make.log 2>&1,the slot-number check)
	grep -m 1 'slot number [0-9]* expected' $(SLOT_FAULT)/verilator/one.log
	@echo "slot fault: the number of the received slot failed as expected"
