CHECKS := build/checks
CHECK_NETLIST ?= $(FLOW)/10_final.v
CHECK_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_MODELS := -v $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                -v $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
                $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
CHECK_RTL := $(filter %_pkg.sv,$(RTL)) $(filter-out %_pkg.sv,$(RTL))

include tools/checks.mk

.PHONY: checks checks-fault check-scan check-scan-fault check-reset check-reset-fault check-em check-em-fault \
	check-views check-views-fault

checks: check-scan check-reset check-em check-views
checks-fault: check-scan-fault check-reset-fault check-em-fault check-views-fault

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

# Three bad netlists: chain 3 ends on an added inverter, chain 6 starts from scan_in[5], and one flop has its
# scan enable tied low. The inverted chain fails against the trace of the good netlist and passes against its
# own.
check-scan-fault: check-scan tests/cases/scan_inverted_chain.sed tests/cases/scan_crossed_input.sed \
		tests/cases/scan_stuck_enable.awk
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
	@echo "scan faults: all three bad netlists failed as expected"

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
# The abstract, both timing models and the final netlist must name the same pins, and the fast model's
# clock-to-output must lie below the slow one's everywhere.
VIEW_FAULT := $(CHECKS)/views

# $(call check_views,LEF,SLOW_LIB,FAST_LIB)
check_views = python3 scripts/checks/views.py --lef $(1) --slow $(2) --fast $(3) --netlist $(FLOW)/10_final.v \
              --settings flow/settings.tcl

check-views: views $(FLOW)/10_final.v scripts/checks/views.py
	$(call check_views,$(VIEWS)/$(TOP).lef,$(VIEWS)/$(TOP)_slow.lib,$(VIEWS)/$(TOP)_fast.lib)

# Three bad inputs: a fast model with the slow corner's clock-to-output, as a session with both corners loaded
# can write it, an abstract without m_soft_tvalid, and a slow model with a line that is not Liberty.
check-views-fault: check-views tests/cases/views_slow_delays.awk tests/cases/views_lost_pin.sed \
		tests/cases/views_unparsed_line.sed
	rm -rf $(VIEW_FAULT) && mkdir -p $(VIEW_FAULT)
	awk -f tests/cases/views_slow_delays.awk $(VIEWS)/$(TOP)_slow.lib $(VIEWS)/$(TOP)_fast.lib \
		> $(VIEW_FAULT)/slow_delays.lib
	$(call expect_failure,$(call check_views,$(VIEWS)/$(TOP).lef,$(VIEWS)/$(TOP)_slow.lib,\
		$(VIEW_FAULT)/slow_delays.lib) > $(VIEW_FAULT)/slow_delays.log,the views check)
	grep '^FAIL  every fast clock-to-output value below the slow one' $(VIEW_FAULT)/slow_delays.log
	sed -f tests/cases/views_lost_pin.sed $(VIEWS)/$(TOP).lef > $(VIEW_FAULT)/lost_pin.lef
	$(call expect_failure,$(call check_views,$(VIEW_FAULT)/lost_pin.lef,$(VIEWS)/$(TOP)_slow.lib,\
		$(VIEWS)/$(TOP)_fast.lib) > $(VIEW_FAULT)/lost_pin.log,the views check)
	grep '^FAIL  LEF pins equal the netlist ports .*lacks m_soft_tvalid' $(VIEW_FAULT)/lost_pin.log
	sed -f tests/cases/views_unparsed_line.sed $(VIEWS)/$(TOP)_slow.lib > $(VIEW_FAULT)/unparsed_line.lib
	$(call expect_failure,$(call check_views,$(VIEWS)/$(TOP).lef,$(VIEW_FAULT)/unparsed_line.lib,\
		$(VIEWS)/$(TOP)_fast.lib) > $(VIEW_FAULT)/unparsed_line.log,the views check)
	grep '^FAIL  .*unparsed_line.lib:[0-9]*: line not understood' $(VIEW_FAULT)/unparsed_line.log
	@echo "views faults: all three bad inputs failed as expected"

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
