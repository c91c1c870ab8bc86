# RELEASE 1.2: THE 122.88 MHZ SPEED GRADE
# A fresh layout of the 1.1 RTL at 8.138 ns. The grade runs the project's own flow and checks in a copy of the
# patched 1.1 sources, over which the grade's constraints, settings and synthesis script are laid. Its layout
# lies in its own build folder, and no file of the 1.0 or 1.1 build reads anything of it.
GRADE := build/grade
GRADE_NAME := $(TOP)_122m88
GRADE_SOURCE := $(GRADE)/src
GRADE_STAMPS := $(GRADE)/stamps
GRADE_FLOW := $(GRADE)/flow
GRADE_PERIOD_NS := 8.138
GRADE_OVERLAY := $(sort $(shell find grade tools/grade -type f 2>/dev/null))

$(GRADE_STAMPS)/source.sum: $(MMSE_STAMPS)/source.sum $(MMSE_SOURCE)/patched $(GRADE_OVERLAY) FORCE
	$(stamp)

# GRADE COPY
# The patched copy with grade/ laid over its root and tools/grade/ over its tools/, updated by content as the
# 1.1 copy is, so that unchanged files keep their dates.
GRADE_STAGING := $(GRADE)/staging

grade-source: $(GRADE_SOURCE)/ready

$(GRADE_SOURCE)/ready: $(GRADE_STAMPS)/source.sum
	rm -rf $(GRADE_STAGING)
	mkdir -p $(GRADE_STAGING) $(GRADE_SOURCE) $(GRADE)/work
	rsync -rlp --exclude /build --exclude /patched $(MMSE_SOURCE)/ $(GRADE_STAGING)/
	cp -r grade/. $(GRADE_STAGING)/
	cp -r tools/grade/. $(GRADE_STAGING)/tools/
	rsync -rlp --checksum --delete --exclude /build --exclude /ready $(GRADE_STAGING)/ $(GRADE_SOURCE)/
	ln -sfn ../work $(GRADE_SOURCE)/build
	cd $(GRADE_SOURCE) && sha256sum rtl/* model/* tb/* constraints/* flow/settings.tcl tools/synth.tcl > ready

# The grade's make runs in its copy on the grade's flow folder, with the testbench at the grade's period.
# The pin table joins the settings that every layout stage is keyed on.
GRADE_MAKE = $(MAKE) -C $(GRADE_SOURCE) FLOW=$(CURDIR)/$(GRADE_FLOW) RUN_NAME=$(RUN_NAME) \
	BENCH_RUNS="$(MMSE_BENCH_RUNS)" PERIOD_NS=$(GRADE_PERIOD_NS) EM_IR=$(CURDIR)/build/signoff/$(GRADE_NAME)/ir \
	FLOW_SETTINGS="flow/settings.tcl tools/layout.tcl tools/tools.mk flow/pins.txt"

.PHONY: grade-source grade-synth grade-place grade-layout grade-early grade-ci grade-signoff

grade-synth: $(GRADE_SOURCE)/ready
	$(GRADE_MAKE) synth

grade-place: $(GRADE_SOURCE)/ready
	$(GRADE_MAKE) place

grade-layout: $(GRADE_SOURCE)/ready
	$(GRADE_MAKE) layout

grade-early: grade-place
	signoff run signoff/$(GRADE_NAME).toml --early $(GRADE_FLOW)/6_place.def --out build/signoff/$(GRADE_NAME)_early

# CI takes the grade through global placement, with its floorplan check and the equivalence of its placed netlist.
grade-ci: $(GRADE_SOURCE)/ready
	$(GRADE_MAKE) place
	$(GRADE_MAKE) equivalence
	$(GRADE_MAKE) check-floorplan check-floorplan-fault
	signoff run signoff/$(GRADE_NAME).toml --early $(GRADE_FLOW)/6_place.def --out build/signoff/$(GRADE_NAME)_early

grade-signoff: grade-layout
	signoff run signoff/$(GRADE_NAME).toml $(SIGNOFF_OPTIONS)

# Any other target of the project runs in the grade's copy as make grade-TARGET.
grade-%: $(GRADE_SOURCE)/ready
	$(GRADE_MAKE) $*

# PIN TABLE
# The committed table must be what scripts/grade/pin_table.py writes from the 1.1 layout. The bad input is the
# 1.1 DEF with one pin moved along its edge.
.PHONY: check-grade-pins check-grade-pins-fault
check-grade-pins: $(MMSE)/10_final.def scripts/grade/pin_table.py grade/flow/pins.txt
	python3 scripts/grade/pin_table.py $(MMSE)/10_final.def > $(GRADE)/pins_1.1.txt
	diff $(GRADE)/pins_1.1.txt grade/flow/pins.txt
	@echo "pin table: $$(grep -vc '^#' grade/flow/pins.txt) pins, as the 1.1 layout has them"

check-grade-pins-fault: $(MMSE)/10_final.def scripts/grade/pin_table.py tests/cases/pin_moved.sed
	sed -f tests/cases/pin_moved.sed $(MMSE)/10_final.def > $(GRADE)/pin_moved.def
	python3 scripts/grade/pin_table.py $(GRADE)/pin_moved.def > $(GRADE)/pins_moved.txt
	$(call expect_failure,diff -q $(GRADE)/pins_moved.txt grade/flow/pins.txt,the pin table check)

# TIMING AGREEMENT
# The worst setup endpoints of the grade's sign-off at the slow corner beside its flow's final figure for each,
# and the same table on a flow report with a line that it can't read, which must fail.
GRADE_SIGNOFF_STA := build/signoff/$(GRADE_NAME)/timing/func/slow_1p08V_125C/sta.tsv

.PHONY: grade-timing-agreement grade-timing-agreement-fault
grade-timing-agreement: scripts/endpoint_table.py
	python3 scripts/endpoint_table.py $(GRADE_FLOW)/final_endpoints.rpt $(GRADE_SIGNOFF_STA) 20 \
		> $(GRADE_FLOW)/timing_agreement.rst
	cat $(GRADE_FLOW)/timing_agreement.rst

grade-timing-agreement-fault: scripts/endpoint_table.py tests/cases/endpoint_unparsed.sed
	sed -f tests/cases/endpoint_unparsed.sed $(GRADE_FLOW)/final_endpoints.rpt > $(GRADE_FLOW)/endpoints_unparsed.rpt
	$(call expect_failure,python3 scripts/endpoint_table.py $(GRADE_FLOW)/endpoints_unparsed.rpt $(GRADE_SIGNOFF_STA) 20 \
		> $(GRADE_FLOW)/logs/endpoints_unparsed.log 2>&1,the endpoint table)
	grep 'unparsed line' $(GRADE_FLOW)/logs/endpoints_unparsed.log

# TRIAL TIMING
# A routed layout timed at the grade's period at the slow corner, its endpoints below +0.3 ns grouped by cause.
# With no arguments it times the 1.1 layout, as the grade's first run record shows it.
TRIAL_ODB ?= $(MMSE)/10_final.odb
TRIAL_SPEF ?= $(MMSE)/10_final_max.spef
TRIAL_OUT ?= $(GRADE)/trial

.PHONY: grade-trial
grade-trial: scripts/grade/trial_timing.tcl scripts/grade/trial_table.py grade/constraints/func.sdc
	mkdir -p $(TRIAL_OUT)
	FLOW_BUILD=$(TRIAL_OUT) TRIAL_SLACK_MAX=1.5 TRIAL_ODB=$(TRIAL_ODB) TRIAL_SPEF=$(TRIAL_SPEF) \
		TRIAL_SDC=grade/constraints/func.sdc TRIAL_RESULT=$(TRIAL_OUT)/endpoints.tsv $(LAYOUT) scripts/grade/trial_timing.tcl \
		> $(TRIAL_OUT)/trial.log 2>&1 || { tail -5 $(TRIAL_OUT)/trial.log; exit 1; }
	grep '^trial:\|^tns' $(TRIAL_OUT)/trial.log
	python3 scripts/grade/trial_table.py $(TRIAL_OUT)/endpoints.tsv --title "$(TRIAL_ODB) at $(GRADE_PERIOD_NS) ns, slow corner"

# INTEGRATION TABLES
# The grade's tables, written in its copy and collected into doc/generated/grade, and its power table, written
# here from the grade's power results at its period. The copy's own power table is not taken, because a
# refresh of the copy puts back the 1.0 table that the sources hold. The table must name the grade's netlist
# and period.
GRADE_POWER_PLUSARGS = $(subst +period_ns=$(PERIOD_NS),+period_ns=$(GRADE_PERIOD_NS),$(POWER_PLUSARGS))
.PHONY: grade-integration-tables
grade-integration-tables: $(GRADE_SOURCE)/ready
	$(GRADE_MAKE) integration-tables integration-tables-fault power-report
	mkdir -p doc/generated/grade
	for table in clock keepout pins scan supply; do \
		sed "s|$(CURDIR)/||g" $(GRADE_SOURCE)/doc/generated/$$table.rst > doc/generated/grade/$$table.rst; done
	tclsh scripts/power/power_report.tcl -plusargs "$(GRADE_POWER_PLUSARGS)" -run $(RUN_NAME) \
		-report $(GRADE)/power_report.rpt -rst $(GRADE)/power.rst \
		$(foreach load,full:workload partial:partial idle:idle,$(subst :, ,$(load)) $(GRADE)/work/power/$(lastword $(subst :, ,$(load))))
	sed "s|$(CURDIR)/||g" $(GRADE)/power.rst > doc/generated/grade/power.rst
	grep -q 'build/grade/flow/10_final.v' doc/generated/grade/power.rst
	grep -q '+period_ns=$(GRADE_PERIOD_NS)' doc/generated/grade/power.rst

# SIGN-OFF CHAIN
# The grade's own checks, its sign-off under the lock that keeps the sign-off runs apart, and the checks that
# read the sign-off's results. The abstract is compared with 1.1's for the supply pins and the keep-out. The
# electromigration check and its bad inputs run one after the other, because both write the check's log.
.PHONY: signoff-release-1.2 grade-checks
grade-checks: $(GRADE_SOURCE)/ready
	$(GRADE_MAKE) model-test factor-bench
	$(GRADE_MAKE) check-scan check-reset check-views check-sdc
	$(GRADE_MAKE) check-scan-fault check-reset-fault check-views-fault check-sdc-fault check-slot-fault
	$(GRADE_MAKE) check-floorplan check-floorplan-fault
	$(GRADE_MAKE) power-checks
	$(GRADE_MAKE) handoff
	$(GRADE_MAKE) power-up-states
	$(GRADE_MAKE) power-up-states-fault
	$(GRADE_MAKE) sim-power-up
	$(GRADE_MAKE) sim-power-up-fault

signoff-release-1.2: grade-layout
	$(MAKE) check-grade-pins check-grade-pins-fault
	$(GRADE_MAKE) check-abstract check-abstract-fault ABSTRACT_REFERENCE=$(CURDIR)/$(MMSE)/views/$(TOP).lef
	$(MAKE) grade-trial
	$(MAKE) grade-checks
	$(MAKE) grade-integration-tables
	$(SIGNOFF_LOCK) signoff run signoff/$(GRADE_NAME).toml $(SIGNOFF_OPTIONS)
	$(MAKE) grade-timing-agreement grade-timing-agreement-fault
	$(MAKE) grade-check-em
	$(MAKE) grade-check-em-fault
