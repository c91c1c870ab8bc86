# POWER AND CLOCK CHECKS
POWER_DIR := build/power
POWER_CELL_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                     $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
                     $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
POWER_RUNS := workload partial idle
# The activity comes from the random start of seed 1.
POWER_PLUSARGS := +verilator+rand+reset+2 +verilator+seed+1 +period_ns=$(PERIOD_NS)
POWER_NETLIST ?= $(FLOW)/10_final.v
POWER_SPEF ?= $(FLOW)/10_final.spef
POWER_LAYOUT := $(POWER_NETLIST) $(POWER_SPEF) flow/settings.tcl constraints/func.sdc
POWER_OPENROAD := openroad -no_init -no_splash -exit

.PHONY: power power-fault gated-flops gated-flops-fault clock-report power-checks power-up-states \
	power-up-states-fault

power-checks: power power-fault power-report-fault gated-flops gated-flops-fault clock-report

# CELL MODELS
# Cells simulate from their Liberty functions. The clock gate has only a state table there, which the Liberty
# reader skips, so its model is written out in scripts/power.
$(POWER_DIR)/cells.v: $(POWER_CELL_LIB)
	mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $(POWER_CELL_LIB); write_verilog -noattr $@" \
		> $(POWER_DIR)/cells.log 2>&1 || { cat $(POWER_DIR)/cells.log; exit 1; }

# GATE-LEVEL BENCH
# The netlist is converted once, and a change of the harness alone only recompiles the harness. Names that
# begin with an underscore are traced too, since most cells of the netlist have such names. As in the RTL
# bench, the testbench's functions that touch only their arguments stay out of line, and the conversion and
# the C++ take SIM_BUILD_JOBS jobs.
POWER_MODEL := $(POWER_DIR)/gates/Vtelluride_jd_tb.mk
POWER_BIN := $(POWER_DIR)/gates/telluride_jd_tb
POWER_SIM_SOURCES := $(POWER_DIR)/cells.v scripts/power/sg13g2_slgcp_1.v $(POWER_SRAM_MODELS) \
                     model/jd_model_pkg.sv tb/telluride_jd_tb.sv $(POWER_NETLIST)

$(POWER_MODEL): $(POWER_SIM_SOURCES)
	mkdir -p $(@D)
	SECONDS=0; verilator --cc --exe -j $(SIM_BUILD_JOBS) --timing --trace-saif --trace-underscore --timescale 1ns/1ps \
		-Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-MULTIDRIVEN \
		-DFUNCTIONAL -DPOWER_UP_NETLIST --x-initial unique --x-assign unique -fno-inline-funcs-eager \
		--output-split 20000 --output-split-cfuncs 1000 --top-module telluride_jd_tb -Mdir $(@D) -o telluride_jd_tb \
		$(POWER_SIM_SOURCES) $(CURDIR)/scripts/power/saif_window.cpp \
		> $(@D)/verilate.log 2>&1 || { grep -m 5 '%Error' $(@D)/verilate.log; exit 1; }; \
		echo "verilate $$SECONDS s" >> $(POWER_DIR)/times.txt

$(POWER_BIN): $(POWER_MODEL) scripts/power/saif_window.cpp
	SECONDS=0; $(MAKE) -s -C $(@D) -f $(notdir $(POWER_MODEL)) -j $(SIM_BUILD_JOBS) OPT_FAST=-O1 OPT_GLOBAL=-O1 \
		> $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }; \
		echo "compile $$SECONDS s" >> $(POWER_DIR)/times.txt
	touch $@

# WINDOWS
# A first run of each test prints its window. The partial-load window starts at partial_from_ns and is as long
# as the full-load window.
define bench_passed
grep -v '^- ' $(1) | grep -v '^\s*$$' | tail -n 1 | grep -qx 'BENCH PASS' || { echo "$(1) did not pass"; exit 1; }
endef

$(POWER_DIR)/%/windows.log: $(POWER_BIN)
	mkdir -p $(@D)
	./$(POWER_BIN) $(POWER_PLUSARGS) +test=$* > $@ 2>&1 || { tail -5 $@; exit 1; }
	$(call bench_passed,$@)

$(POWER_DIR)/workload/window.txt: $(POWER_DIR)/workload/windows.log
	awk '/^FIGURE load_from_ns/ { from = $$3 } /^FIGURE load_to_ns/ { to = $$3 } \
		END { if (from == "" || to == "") exit 1; print from, to }' $< > $@

$(POWER_DIR)/partial/window.txt: $(POWER_DIR)/workload/windows.log $(POWER_DIR)/partial/windows.log
	awk '/^FIGURE load_from_ns/ { from = $$3 } /^FIGURE load_to_ns/ { to = $$3 } \
		/^FIGURE partial_from_ns/ { start = $$3 } \
		END { if (from == "" || to == "" || start == "") exit 1; print start, start + to - from }' $^ > $@

$(POWER_DIR)/idle/window.txt: $(POWER_DIR)/idle/windows.log
	awk '/^FIGURE idle_from_ns/ { from = $$3 } /^FIGURE idle_to_ns/ { to = $$3 } \
		END { if (from == "" || to == "") exit 1; print from, to }' $< > $@

# ACTIVITY
# The second run dumps SAIF over the window and must print the same figures as the first, or the window
# would not be the one that it measured.
$(POWER_DIR)/%/activity.saif: $(POWER_DIR)/%/window.txt
	read from to < $<; SECONDS=0; ./$(POWER_BIN) $(POWER_PLUSARGS) +test=$* +saif_file=$@ \
		+saif_from_ns=$$from +saif_to_ns=$$to > $(@D)/activity.log 2>&1 || { tail -5 $(@D)/activity.log; exit 1; }; \
		echo "$* simulation $$SECONDS s" >> $(POWER_DIR)/times.txt
	$(call bench_passed,$(@D)/activity.log)
	diff <(grep '^FIGURE' $(@D)/windows.log) <(grep '^FIGURE' $(@D)/activity.log)
	grep '^saif_window: closed' $(@D)/activity.log

# POWER
$(POWER_DIR)/%/power.txt: $(POWER_DIR)/%/activity.saif scripts/power/power.tcl $(POWER_LAYOUT)
	SECONDS=0; FLOW_BUILD=$(FLOW) POWER_NETLIST=$(POWER_NETLIST) POWER_SPEF=$(POWER_SPEF) POWER_SAIF=$< POWER_RESULT=$@ \
		$(POWER_OPENROAD) scripts/power/power.tcl \
		> $(@D)/power.log 2>&1 || { tail -5 $(@D)/power.log; rm -f $@; exit 1; }; \
		echo "$* power $$SECONDS s" >> $(POWER_DIR)/times.txt
	grep -E '^(annotated pins|standard cells)' $(@D)/power.log

# The three runs are independent and go side by side under make -j 3.
POWER_RESULTS := $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run)/power.txt)

power: $(POWER_RESULTS) scripts/power/power_ratios.tcl
	tclsh scripts/power/power_ratios.tcl $(POWER_RESULTS) | tee $(POWER_DIR)/ratios.log

# The ratio check must fail with the full-load and idle results swapped, and the power script must fail on
# activity that annotates no pin.
power-fault: $(POWER_RESULTS) scripts/power/power_ratios.tcl scripts/power/power.tcl tests/cases/no_activity.saif
	mkdir -p $(POWER_DIR)/fault
	if tclsh scripts/power/power_ratios.tcl $(POWER_DIR)/idle/power.txt $(POWER_DIR)/partial/power.txt \
		$(POWER_DIR)/workload/power.txt > $(POWER_DIR)/fault/swapped.log; then \
		echo "the ratio check passed with swapped windows"; exit 1; fi
	grep '^FAIL  idle standard-cell power' $(POWER_DIR)/fault/swapped.log
	if FLOW_BUILD=$(FLOW) POWER_NETLIST=$(POWER_NETLIST) POWER_SPEF=$(POWER_SPEF) POWER_SAIF=tests/cases/no_activity.saif \
		POWER_RESULT=$(POWER_DIR)/fault/no_activity.txt $(POWER_OPENROAD) scripts/power/power.tcl > $(POWER_DIR)/fault/no_activity.log 2>&1; then \
		echo "the power script passed without activity"; exit 1; fi
	grep '^FAIL  0.0% of pins annotated' $(POWER_DIR)/fault/no_activity.log

# CLOCK GATING
gated-flops: $(FLOW)/10_final.v scripts/power/gated_flops.tcl
	mkdir -p $(POWER_DIR)
	status=0; FLOW_BUILD=$(FLOW) GATING_NETLIST=$< $(POWER_OPENROAD) scripts/power/gated_flops.tcl \
		> $(POWER_DIR)/gated_flops.log 2>&1 || status=$$?; \
		grep -E '^(gated flops|FIGURE|PASS|FAIL|ERROR)' $(POWER_DIR)/gated_flops.log; exit $$status

# The check must fail on a copy of the netlist in which the four lanes' clock gates are bypassed.
gated-flops-fault: $(FLOW)/10_final.v scripts/power/gated_flops.tcl tests/cases/bypass_lane_gates.awk
	mkdir -p $(POWER_DIR)/fault
	awk -f tests/cases/bypass_lane_gates.awk $< > $(POWER_DIR)/fault/bypass_lane_gates.v
	if FLOW_BUILD=$(FLOW) GATING_NETLIST=$(POWER_DIR)/fault/bypass_lane_gates.v $(POWER_OPENROAD) \
		scripts/power/gated_flops.tcl > $(POWER_DIR)/fault/bypass_lane_gates.log 2>&1; then \
		echo "the gating check passed with the lane gates bypassed"; exit 1; fi
	grep '^FAIL ' $(POWER_DIR)/fault/bypass_lane_gates.log

# CLOCK TREE AND UTILIZATION
clock-report: $(FLOW)/10_final.def $(FLOW)/10_final.spef scripts/power/clock_report.tcl
	mkdir -p $(POWER_DIR)
	FLOW_BUILD=$(FLOW) $(POWER_OPENROAD) scripts/power/clock_report.tcl > $(POWER_DIR)/clock_report.log 2>&1 || \
		{ tail -5 $(POWER_DIR)/clock_report.log; exit 1; }
	grep '^FIGURE' $(POWER_DIR)/clock_report.log

# POWER-UP STATES
# The final netlist must come out of reset from any power-up state. The gate-level testbench runs the edge test
# from eleven random starts, and every one must pass. POWER_UP_NETLIST sets the last synchroniser flop high at
# time zero, so that the internal reset falls after it and the asynchronous clears of the cell models act.
POWER_UP_SEEDS := 1 2 3 4 5 6 7 8 9 10 11
NETLIST_POWER_UP_FAULT_BIN := $(POWER_DIR)/power_up_fault/telluride_jd_tb

# edge runs of binary $(1) from seeds $(2), logs in $(3), with the failures as FIGURE $(4)
define power_up_netlist_runs
mkdir -p $(3); \
failed=0; \
for seed in $(2); do \
  log=$(3)/seed$$seed.log; \
  ./$(1) +verilator+rand+reset+2 +verilator+seed+$$seed +period_ns=$(PERIOD_NS) +test=edge > $$log 2>&1; \
  if grep -v '^- ' $$log | grep -v '^\s*$$' | tail -n 1 | grep -qx 'BENCH PASS'; then echo "seed $$seed pass"; \
  else echo "seed $$seed FAIL: $$(grep -v '^- ' $$log | grep -m1 'ERROR\|Error')"; failed=$$((failed + 1)); fi; \
done; \
echo "FIGURE $(4) $$failed"
endef

power-up-states: $(POWER_BIN)
	$(call power_up_netlist_runs,$(POWER_BIN),$(POWER_UP_SEEDS),$(POWER_DIR)/power_up,power_up_failures); \
	test $$failed -eq 0

# HAND-OFF REPORT
# Total, clock tree, standard cells and SRAMs at each load, with each load's window and testbench run, and the
# table that the integration notes include. make handoff collects HANDOFF_POWER_REPORT.
HANDOFF_POWER_REPORT := $(POWER_DIR)/handoff_power.rpt
POWER_RUN ?= $(RUN_NAME)
POWER_REPORT := tclsh scripts/power/power_report.tcl -plusargs "$(POWER_PLUSARGS)" -run $(POWER_RUN)
POWER_LOADS := full workload $(POWER_DIR)/workload partial partial $(POWER_DIR)/partial idle idle $(POWER_DIR)/idle

.PHONY: power-report power-report-fault

power-report: $(HANDOFF_POWER_REPORT)

$(HANDOFF_POWER_REPORT): $(POWER_RESULTS) scripts/power/power_report.tcl
	$(POWER_REPORT) -report $@ -rst doc/generated/power.rst $(POWER_LOADS)
	cat $@

# Two bad full-load results: one with a line that is not a figure, and one without its clock-tree figure.
POWER_REPORT_FAULT := $(POWER_DIR)/fault/report

power-report-fault: $(POWER_RESULTS) scripts/power/power_report.tcl tests/cases/power_unparsed_line.txt \
		tests/cases/power_no_clock.sed
	rm -rf $(POWER_REPORT_FAULT)
	for case in unparsed no_clock; do \
		mkdir -p $(POWER_REPORT_FAULT)/$$case; cp $(POWER_DIR)/workload/window.txt $(POWER_REPORT_FAULT)/$$case/; done
	cat $(POWER_DIR)/workload/power.txt tests/cases/power_unparsed_line.txt > $(POWER_REPORT_FAULT)/unparsed/power.txt
	sed -f tests/cases/power_no_clock.sed $(POWER_DIR)/workload/power.txt > $(POWER_REPORT_FAULT)/no_clock/power.txt
	for case in unparsed no_clock; do \
		$(call expect_failure,$(POWER_REPORT) -report $(POWER_REPORT_FAULT)/$$case.rpt -rst $(POWER_REPORT_FAULT)/$$case.rst \
			full workload $(POWER_REPORT_FAULT)/$$case partial partial $(POWER_DIR)/partial idle idle $(POWER_DIR)/idle \
			> $(POWER_REPORT_FAULT)/$$case.log,the power report); done
	grep '^FAIL  .*unparsed/power.txt:[0-9]*: line not understood' $(POWER_REPORT_FAULT)/unparsed.log
	grep '^FAIL  .*no_clock/power.txt has no clock_mw' $(POWER_REPORT_FAULT)/no_clock.log
	@echo "power report faults: both bad results failed as expected"

# The probe must fail on a copy of the netlist in which the sequencer's post-processing state loses its clear.
# The beat count of the RTL's bad input passed here from four starts: without its clear it still counts down at
# every edge of the port clear, since the output unit's clock runs then. This copy needs no activity, so it is
# built without SAIF.
$(NETLIST_POWER_UP_FAULT_BIN): $(POWER_SIM_SOURCES) tests/cases/power_up_post_state_no_clear.awk
	mkdir -p $(@D)
	awk -f tests/cases/power_up_post_state_no_clear.awk $(FLOW)/10_final.v > $(@D)/10_final.v
	! cmp -s $(FLOW)/10_final.v $(@D)/10_final.v
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
		-Wno-MULTIDRIVEN -DFUNCTIONAL -DPOWER_UP_NETLIST --x-initial unique --x-assign unique -fno-inline-funcs-eager \
		--output-split 20000 --output-split-cfuncs 1000 -j $(SIM_BUILD_JOBS) --top-module telluride_jd_tb -Mdir $(@D) \
		-o telluride_jd_tb -MAKEFLAGS "-j $(SIM_BUILD_JOBS) OPT_FAST=-O1 OPT_GLOBAL=-O1" \
		$(filter-out $(FLOW)/10_final.v,$(POWER_SIM_SOURCES)) $(@D)/10_final.v \
		> $(@D)/build.log 2>&1 || { grep -m 5 '%Error' $(@D)/build.log; exit 1; }

power-up-states-fault: $(NETLIST_POWER_UP_FAULT_BIN)
	$(call power_up_netlist_runs,$(NETLIST_POWER_UP_FAULT_BIN),1 2 3 4,$(POWER_DIR)/power_up_fault,power_up_fault_failures); \
	if [ $$failed -eq 0 ]; then echo "the probe passed with the post-processing state uncleared"; exit 1; fi
