# RELEASE 1.1: DIAGONAL LOADING AS AN ECO ON THE 1.0 LAYOUT
# The 1.0 sources stay as they are. The patch in eco/ is applied to a copy of them, which the ECO's synthesis,
# testbench and sign-off read, and the ECO stage changes the routed 1.0 database.
MMSE := build/mmse
MMSE_SOURCE := $(MMSE)/src
MMSE_STAMPS := $(MMSE)/stamps
MMSE_PATCH := eco/loading.patch
MMSE_TREE := Makefile design.json constraints doc eco flow mk model rtl scripts signoff tb tests tools
MMSE_COPIED := $(sort $(shell find $(MMSE_TREE) -type f))
MMSE_RTL = $(sort $(wildcard $(MMSE_SOURCE)/rtl/*.sv))

.PHONY: mmse-source mmse-synth mmse-layout mmse-views mmse-signoff

$(MMSE_STAMPS)/source.sum: $(MMSE_COPIED) $(MMSE_PATCH) FORCE
	$(stamp)
$(MMSE_STAMPS)/synth.sum: $(MMSE_SOURCE)/patched constraints/func.sdc tools/synth.tcl tools/eco.mk FORCE
	$(stamp)
$(MMSE_STAMPS)/loading_logic.sum: eco/loading_logic.sv eco/loading_logic.sdc tools/eco_synth.tcl tools/eco.mk FORCE
	$(stamp)
$(MMSE_STAMPS)/eco.sum: $(FINAL_ODB) $(FLOW)/9_eco_max.spef $(FLOW)/9_eco_min.spef $(MMSE)/loading_logic.v \
		eco/loading.tcl $(ROUTE_INPUTS) FORCE
	$(stamp)
$(MMSE_STAMPS)/extract.sum: $(MMSE)/9_eco.def flow/extract.tcl $(FLOW_SETTINGS) FORCE
	$(stamp)
$(MMSE_STAMPS)/final.sum: $(MMSE)/9_eco.odb $(MMSE)/9_eco_max.spef $(MMSE)/9_eco_min.spef flow/final.tcl \
		$(ROUTE_INPUTS) FORCE
	$(stamp)

# PATCHED COPY
# The copy holds the whole project, so that the benches and checks of 1.0 run on the patched sources as they are.
# It is patched in a staging folder and updated by content without dates, so that a file keeps its date while its
# content stays, and the copy's build folder, which lies beside it, keeps what needs no rebuild.
MMSE_STAGING := $(MMSE)/staging

mmse-source: $(MMSE_SOURCE)/patched

$(MMSE_SOURCE)/patched: $(MMSE_STAMPS)/source.sum
	rm -rf $(MMSE_STAGING)
	mkdir -p $(MMSE_STAGING) $(MMSE_SOURCE) $(MMSE)/work
	cp -rp $(MMSE_TREE) $(MMSE_STAGING)/
	patch -p1 --no-backup-if-mismatch -d $(MMSE_STAGING) < $(MMSE_PATCH)
	rsync -rlp --checksum --delete --exclude /build --exclude /patched $(MMSE_STAGING)/ $(MMSE_SOURCE)/
	ln -sfn ../work $(MMSE_SOURCE)/build
	cd $(MMSE_SOURCE) && sha256sum rtl/* model/* tb/* > patched

# SYNTHESIS
# The patched RTL for the sign-off's equivalence, and the added logic alone for the ECO stage.
mmse-synth: $(MMSE)/synth.v

$(MMSE)/synth.v: $(MMSE_STAMPS)/synth.sum
	@mkdir -p $(MMSE)/logs
	rm -rf $(MMSE)/hints
	SECONDS=0; $(SYNTHESIZE_MMSE) $(MMSE) constraints/func.sdc $(MMSE_RTL) > $(MMSE)/logs/synth.log 2>&1 || \
		{ tail -20 $(MMSE)/logs/synth.log; exit 1; }; echo "synth $$SECONDS s" >> $(MMSE)/logs/times.txt
	cat $(MMSE)/synth_units.txt

$(MMSE)/loading_logic.v: $(MMSE_STAMPS)/loading_logic.sum
	@mkdir -p $(MMSE)/logs
	$(SYNTHESIZE_LOADING) $@ eco/loading_logic.sdc loading_logic eco/loading_logic.sv \
		> $(MMSE)/logs/loading_logic.log 2>&1 || { tail -20 $(MMSE)/logs/loading_logic.log; exit 1; }
	grep -A3 'cells$$' $(MMSE)/logs/loading_logic.log | head -2

# ECO STAGE
# The added logic is placed and routed into the routed 1.0 database, which the stage reads and never writes.
mmse-layout: $(MMSE)/final.gds $(MMSE)/final.def $(MMSE)/10_final.png $(MMSE)/10_final_marked.png \
	$(MMSE)/10_final.spef $(MMSE)/10_final_max.spef $(MMSE)/10_final_min.spef

$(MMSE)/9_eco.odb $(MMSE)/9_eco.def &: $(MMSE_STAMPS)/eco.sum
	@mkdir -p $(MMSE)/logs
	SECONDS=0; FLOW_BUILD=$(MMSE) ECO_START_ODB=$(FINAL_ODB) ECO_START_STEM=$(FLOW)/9_eco \
		ECO_NETLIST=$(MMSE)/loading_logic.v $(LAYOUT) eco/loading.tcl > $(MMSE)/logs/eco.log 2>&1 || \
		{ tail -20 $(MMSE)/logs/eco.log; exit 1; }; echo "eco $$SECONDS s" >> $(MMSE)/logs/times.txt
	grep '^eco:\|^scan:' $(MMSE)/logs/eco.log

$(MMSE)/9_eco.spef $(MMSE)/9_eco_max.spef $(MMSE)/9_eco_min.spef &: $(MMSE_STAMPS)/extract.sum
	SECONDS=0; EXTRACT_DEF=$(MMSE)/9_eco.def EXTRACT_STEM=$(MMSE)/9_eco openroad -no_init -exit flow/extract.tcl \
		> $(MMSE)/logs/extract.log 2>&1 || { tail -20 $(MMSE)/logs/extract.log; exit 1; }; \
		echo "extract $$SECONDS s" >> $(MMSE)/logs/times.txt
	grep '^extract:' $(MMSE)/logs/extract.log

$(MMSE)/10_final.odb $(MMSE)/10_final.def $(MMSE)/10_final.v &: $(MMSE_STAMPS)/final.sum
	SECONDS=0; FLOW_BUILD=$(MMSE) $(LAYOUT) flow/final.tcl > $(MMSE)/logs/final.log 2>&1 || \
		{ tail -20 $(MMSE)/logs/final.log; exit 1; }; echo "final $$SECONDS s" >> $(MMSE)/logs/times.txt
	cat $(MMSE)/final_summary.rpt

$(MMSE)/10_final%spef: $(MMSE)/9_eco%spef
	cp $< $@

$(MMSE)/final.def: $(MMSE)/10_final.def
	cp $< $@

$(MMSE)/final.gds: $(MMSE)/10_final.def flow/gds.py
	SECONDS=0; klayout -zz -rd lyt=$(PLATFORM)/sg13g2.lyt -rd layer_map=$(PLATFORM)/sg13g2.map \
		-rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" -rd design=$< -rd output=$@ \
		-r flow/gds.py > $(MMSE)/logs/gds.log 2>&1 || { tail -20 $(MMSE)/logs/gds.log; exit 1; }; \
		echo "gds $$SECONDS s" >> $(MMSE)/logs/times.txt
	grep '^gds:' $(MMSE)/logs/gds.log

$(MMSE)/10_final.png: $(MMSE)/10_final.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit flow/picture.tcl > $(MMSE)/logs/picture.log 2>&1
	test -s $@

# The picture of the whole die with the added cells circled.
$(MMSE)/10_final_marked.png: $(MMSE)/10_final.def $(FINAL_DEF) eco/picture.tcl eco/marks.py
	FLOW_BUILD=$(MMSE) PICTURE_DEF=$< PICTURE_PNG=$(MMSE)/10_final_die.png QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit eco/picture.tcl > $(MMSE)/logs/marked_picture.log 2>&1
	python3 eco/marks.py $< $(FINAL_DEF) $$(identify -format '%w %h' $(MMSE)/10_final_die.png) > $(MMSE)/marks.txt
	convert $(MMSE)/10_final_die.png -fill none -stroke white -strokewidth 2 -draw "$$(tr '\n' ' ' < $(MMSE)/marks.txt)" $@

# SIGN-OFF
mmse-signoff: mmse-layout $(MMSE)/synth.v
	signoff run signoff/$(TOP)_mmse.toml $(SIGNOFF_OPTIONS)

# CHECKS OF THE ECO LAYOUT
# mmse-layout must be built first. It is left out of the prerequisites, so these checks never walk the 1.0 stages
# while the 1.0 checks run beside them. The electromigration check reads the sign-off's currents and runs after
# the sign-off, as mmse-check-em and mmse-check-em-fault.
# The project's own checks run in the patched copy against the ECO's layout. The layout's files are given as
# old, so that the copy's rules never remake them from a 1.0 flow of their own.
MMSE_BUILT := 9_eco.odb 9_eco.def 9_eco.spef 9_eco_max.spef 9_eco_min.spef 10_final.odb 10_final.def 10_final.v \
	10_final.spef 10_final_max.spef 10_final_min.spef final.def final.gds synth.v
MMSE_BENCH_RUNS := $(BENCH_RUNS) loading
MMSE_MAKE = $(MAKE) -C $(MMSE_SOURCE) FLOW=$(CURDIR)/$(MMSE) RUN_NAME=$(RUN_NAME) BENCH_RUNS="$(MMSE_BENCH_RUNS)" \
	EM_IR=$(CURDIR)/build/signoff/$(TOP)_mmse/ir $(addprefix -o $(CURDIR)/$(MMSE)/,$(MMSE_BUILT))

.PHONY: mmse-checks mmse-sim mmse-model-test mmse-ci mmse-timing-agreement mmse-timing-agreement-fault

# The worst setup endpoints of the ECO's sign-off at the slow corner beside the ECO flow's final figure for each,
# run after the sign-off, and the same table on a flow report with a line that it can't read, which must fail.
MMSE_SIGNOFF_STA := build/signoff/$(TOP)_mmse/timing/func/slow_1p08V_125C/sta.tsv
mmse-timing-agreement: scripts/endpoint_table.py
	python3 scripts/endpoint_table.py $(MMSE)/final_endpoints.rpt $(MMSE_SIGNOFF_STA) 20 > $(MMSE)/timing_agreement.rst
	cat $(MMSE)/timing_agreement.rst

mmse-timing-agreement-fault: scripts/endpoint_table.py tests/cases/endpoint_unparsed.sed
	sed -f tests/cases/endpoint_unparsed.sed $(MMSE)/final_endpoints.rpt > $(MMSE)/endpoints_unparsed.rpt
	if python3 scripts/endpoint_table.py $(MMSE)/endpoints_unparsed.rpt $(MMSE_SIGNOFF_STA) 20 \
		> $(MMSE)/logs/endpoints_unparsed.log 2>&1; then \
		echo "the endpoint table passed an unparsed line"; exit 1; fi
	grep 'unparsed line' $(MMSE)/logs/endpoints_unparsed.log

# Any other target of the project runs the same way, as make mmse-TARGET (mmse-handoff, mmse-sim-four-state).
mmse-%: $(MMSE_SOURCE)/patched
	$(MMSE_MAKE) $*

mmse-checks: $(MMSE_SOURCE)/patched
	$(MMSE_MAKE) model-test factor-bench
	$(MMSE_MAKE) check-scan check-reset check-views check-sdc
	$(MMSE_MAKE) check-scan-fault check-reset-fault check-views-fault check-sdc-fault check-slot-fault
	$(MMSE_MAKE) power-checks
	$(MMSE_MAKE) handoff
	$(MMSE_MAKE) power-up-states
	$(MMSE_MAKE) power-up-states-fault
	$(MMSE_MAKE) sim-power-up
	$(MMSE_MAKE) sim-power-up-fault

mmse-sim: $(MMSE_SOURCE)/patched
	$(MMSE_MAKE) sim

# The abstract and timing models of the ECO layout, which the grade's abstract is compared with.
mmse-views: $(MMSE_SOURCE)/patched
	$(MMSE_MAKE) views

mmse-model-test: $(MMSE_SOURCE)/patched
	$(MMSE_MAKE) model-test

# The ECO configuration's lock, design and bench checks, which CI runs beside the 1.0 ones.
mmse-ci: $(MMSE_SOURCE)/patched
	signoff run signoff/$(TOP)_mmse.toml --only lock,design,bench --out build/signoff/ci_mmse
	$(MMSE_MAKE) model-test

# SLACK OF THE CANDIDATE PLACES FOR THE ADD
# On the 1.0 layout, which decided the place, and on the ECO layout.
.PHONY: loading-slack
loading-slack: $(FINAL_ODB) $(MMSE)/10_final.odb flow/loading_slack.tcl
	SLACK_ODB=$(FINAL_ODB) SLACK_STEM=$(FLOW)/9_eco $(LAYOUT) flow/loading_slack.tcl > $(MMSE)/logs/slack_1.0.log 2>&1
	SLACK_ODB=$(MMSE)/10_final.odb SLACK_STEM=$(MMSE)/9_eco $(LAYOUT) flow/loading_slack.tcl \
		> $(MMSE)/logs/slack_1.1.log 2>&1
	grep -H '^slack:' $(MMSE)/logs/slack_1.0.log $(MMSE)/logs/slack_1.1.log

# INTEGRATION TABLES OF THE ECO LAYOUT
# The same tables as for 1.0, written into doc/generated/mmse. The chains come from the ECO stage's log.
MMSE_INTEGRATION := $(MMSE)/integration
MMSE_CLOCK_ARRIVALS := $(MMSE_INTEGRATION)/clock_slow.txt $(MMSE_INTEGRATION)/clock_fast.txt

.PHONY: mmse-integration-tables
$(MMSE_INTEGRATION)/clock_%.txt: $(MMSE)/10_final.def $(MMSE)/10_final_max.spef $(MMSE)/10_final_min.spef \
		scripts/integration/clock_arrival.tcl constraints/func.sdc flow/settings.tcl
	mkdir -p $(@D)
	spef=$(MMSE)/10_final_$(if $(filter slow,$*),max,min).spef; \
	FLOW_BUILD=$(MMSE) CLOCK_CORNER=$* CLOCK_DEF=$(MMSE)/10_final.def CLOCK_SPEF=$$spef CLOCK_RESULT=$@ \
		openroad -no_init -no_splash -exit scripts/integration/clock_arrival.tcl > $(MMSE_INTEGRATION)/clock_$*.log 2>&1 || \
		{ tail -5 $(MMSE_INTEGRATION)/clock_$*.log; rm -f $@; exit 1; }

mmse-integration-tables: $(MMSE_CLOCK_ARRIVALS) $(MMSE)/10_final.def $(MMSE)/9_eco.odb scripts/integration/layout_tables.py \
		$(MMSE_SOURCE)/patched
	mkdir -p doc/generated/mmse
	$(INTEGRATION_TABLES) --def $(MMSE)/10_final.def --scan-log $(MMSE)/logs/eco.log \
		$(foreach file,$(MMSE_CLOCK_ARRIVALS),--clock $(file)) --out doc/generated/mmse
	$(MMSE_MAKE) power-report
	$(POWER_REPORT) -report $(MMSE)/power_report.rpt -rst $(MMSE)/power.rst \
		$(foreach load,full:workload partial:partial idle:idle,$(subst :, ,$(load)) $(MMSE)/work/power/$(lastword $(subst :, ,$(load))))
	sed "s|$(CURDIR)/||g" $(MMSE)/power.rst > doc/generated/mmse/power.rst

# RELEASE 1.0 REBUILT
# The ECO starts from the routed 1.0 database, so the 1.0 flow must rebuild it bit for bit: its DEF must have the
# SHA-256 of the release run r17. The bad input is a copy with one line added.
RELEASE_1_0_DEF_SHA256 := c089612744bddea60e56a13b6142845cc558b80eaec9566c8325b686017469c8

.PHONY: check-release-1.0 check-release-1.0-fault
check-release-1.0: $(FINAL_DEF)
	echo "$(RELEASE_1_0_DEF_SHA256)  $(FINAL_DEF)" | sha256sum --check

check-release-1.0-fault: $(FINAL_DEF)
	@mkdir -p $(MMSE)
	{ echo '# a line that release 1.0 does not have'; cat $(FINAL_DEF); } > $(MMSE)/changed_1.0.def
	$(call expect_failure,echo "$(RELEASE_1_0_DEF_SHA256)  $(MMSE)/changed_1.0.def" | sha256sum --check --status,\
		the release 1.0 check)

# RELEASE 1.1 REBUILT
# The ECO layout must come out as release 1.1 was signed off in run r22. The bad input is a copy with one line
# added.
RELEASE_1_1_DEF_SHA256 := 43e0e752a60d3dd196c9ce52b13e5186ff317391f7ce4046d9b80f54caaa9a9b

.PHONY: check-release-1.1 check-release-1.1-fault
check-release-1.1: $(MMSE)/10_final.def
	echo "$(RELEASE_1_1_DEF_SHA256)  $(MMSE)/10_final.def" | sha256sum --check

check-release-1.1-fault: $(MMSE)/10_final.def
	{ echo '# a line that release 1.1 does not have'; cat $(MMSE)/10_final.def; } > $(MMSE)/changed_1.1.def
	$(call expect_failure,echo "$(RELEASE_1_1_DEF_SHA256)  $(MMSE)/changed_1.1.def" | sha256sum --check --status,\
		the release 1.1 check)

# FROZEN EXCEPTIONS
# The [frozen] exceptions of the ECO configuration must be exactly what scripts/frozen_except.py prints from the
# ECO stage's list of touched 1.0 cells. The bad input is the configuration with its first exception dropped.
MMSE_EXCEPT = sed -n '/^except = \[/,/^\]/p' $(1) | sed '1d;$$d;s/",*$$/",/'

.PHONY: check-frozen-except check-frozen-except-fault
check-frozen-except: $(MMSE)/9_eco.odb signoff/$(TOP)_mmse.toml scripts/frozen_except.py
	python3 scripts/frozen_except.py $(MMSE)/loading_touched.txt > $(MMSE)/except_listed.txt
	$(call MMSE_EXCEPT,signoff/$(TOP)_mmse.toml) > $(MMSE)/except_configured.txt
	diff $(MMSE)/except_listed.txt $(MMSE)/except_configured.txt
	@echo "frozen exceptions: $$(wc -l < $(MMSE)/except_listed.txt) entries, as the ECO stage listed them"

check-frozen-except-fault: check-frozen-except
	awk '/^except = \[/ { print; getline; next } { print }' signoff/$(TOP)_mmse.toml > $(MMSE)/except_dropped.toml
	$(call MMSE_EXCEPT,$(MMSE)/except_dropped.toml) > $(MMSE)/except_dropped.txt
	$(call expect_failure,diff -q $(MMSE)/except_listed.txt $(MMSE)/except_dropped.txt,the exception check)
