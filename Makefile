SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
# Files made by pattern rules (stamps, parasitics) are compared by date like any other and kept, never
# treated as intermediates, which a sub-make would remake along with everything after them.
.NOTINTERMEDIATE:
.SUFFIXES:

TOP := telluride_jd
# The run that the generated tables of the integration notes and the power report name
RUN_NAME ?= r19
FLOW := build/flow
VIEWS := $(FLOW)/views

# ROUTED LAYOUT
# The GDS, the pictures, the hand-off views and the checks of the routed layout read it under these names, so
# that a later stage which writes another database is named here alone.
FINAL_ODB := $(FLOW)/10_final.odb
FINAL_DEF := $(FLOW)/10_final.def
FINAL_SPEF := $(FLOW)/10_final.spef
FINAL_SPEF_MAX := $(FLOW)/10_final_max.spef
FINAL_SPEF_MIN := $(FLOW)/10_final_min.spef
FINAL_CORNER_SPEFS := $(FINAL_SPEF_MAX) $(FINAL_SPEF_MIN)
FINAL_NETLIST := $(FLOW)/10_final.v
FINAL_GDS := $(FLOW)/final.gds

# Hand-off views of each mode and corner
MODES := func shift
CORNERS := slow fast
STANDALONE_SDCS := $(foreach mode,$(MODES),$(VIEWS)/$(TOP)_$(mode).sdc)
TIMING_MODELS := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(VIEWS)/$(TOP)_$(mode)_$(corner).lib))
VIEW_LAYOUT := VIEW_ODB=$(FINAL_ODB) VIEW_SPEF_MAX=$(FINAL_SPEF_MAX) VIEW_SPEF_MIN=$(FINAL_SPEF_MIN)

RTL := $(sort $(wildcard rtl/*.sv))
RTL_INCLUDES := $(sort $(wildcard rtl/*.svh))

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export FLOW_BUILD := $(FLOW)

PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SLOW_LIBS := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(PLATFORM)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
	$(SRAM_KIT)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib

-include tools/sim.mk
include tools/tools.mk
-include tools/proofs.mk
include mk/checks.mk
include mk/abstract.mk
-include mk/power.mk
include mk/integration.mk

.PHONY: timing-agreement timing-agreement-fault all synth floorplan place cts groute route eco final gds layout views handoff check-floorplan check-floorplan-fault \
	equivalence early picture signoff ci clean-flow FORCE
.DEFAULT_GOAL := all
all: place layout

# CONTENT STAMPS
# A stamp holds the sums of a stage's inputs and is rewritten only when they change, so a stage reruns on new
# content and never on a new date alone. The sums go to a file named by the shell's process number, because the
# two releases' sign-off makes look at the same stamps side by side.
define stamp
@mkdir -p $(@D)
@new=$@.new.$$$$; sha256sum $(filter-out FORCE,$^) > $$new && \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

STAMPS := $(FLOW)/stamps
FLOW_SETTINGS := flow/settings.tcl tools/layout.tcl tools/tools.mk

$(STAMPS)/synth.sum: $(RTL) $(RTL_INCLUDES) constraints/func.sdc tools/synth.tcl tools/tools.mk FORCE
	$(stamp)
$(STAMPS)/floorplan.sum: $(FLOW)/synth.v flow/floorplan.tcl $(FLOW_SETTINGS) FORCE
	$(stamp)
$(STAMPS)/scan_swap.sum: $(FLOW)/1_floorplan.odb flow/scan_swap.tcl $(FLOW_SETTINGS) FORCE
	$(stamp)
$(STAMPS)/grid.sum: $(FLOW)/2_scan_swap.odb flow/grid.tcl $(FLOW_SETTINGS) FORCE
	$(stamp)
$(STAMPS)/global_place.sum: $(FLOW)/3_grid.odb flow/global_place.tcl constraints/func.sdc $(FLOW_SETTINGS) FORCE
	$(stamp)
$(STAMPS)/scan_stitch.sum: $(FLOW)/4_global_place.odb flow/scan_stitch.tcl $(FLOW_SETTINGS) FORCE
	$(stamp)
$(STAMPS)/place.sum: $(FLOW)/5_scan_stitch.odb flow/place.tcl constraints/func.sdc $(FLOW_SETTINGS) FORCE
	$(stamp)
$(STAMPS)/check_%.sum: $(FLOW)/6_place.odb flow/check_mode.tcl constraints/%.sdc tools/constraint_check.tcl $(FLOW_SETTINGS) FORCE
	$(stamp)
$(STAMPS)/equivalence.sum: $(FLOW)/6_place.v $(RTL) $(RTL_INCLUDES) tools/tools.mk FORCE
	$(stamp)
$(STAMPS)/picture.sum: $(FLOW)/6_place.def flow/picture.tcl FORCE
	$(stamp)
ROUTE_INPUTS := flow/scenes.tcl constraints/func.sdc constraints/shift.sdc $(FLOW_SETTINGS)
$(STAMPS)/cts.sum: $(FLOW)/6_place.odb flow/cts.tcl $(ROUTE_INPUTS) FORCE
	$(stamp)
$(STAMPS)/global_route.sum: $(FLOW)/7_cts.odb flow/global_route.tcl $(ROUTE_INPUTS) FORCE
	$(stamp)
$(STAMPS)/route.sum: $(FLOW)/8_groute.odb flow/route.tcl $(ROUTE_INPUTS) FORCE
	$(stamp)
$(STAMPS)/extract_%.sum: $(FLOW)/%.def flow/extract.tcl $(FLOW_SETTINGS) FORCE
	$(stamp)
$(STAMPS)/eco.sum: $(FLOW)/9_route.odb $(FLOW)/9_route_max.spef $(FLOW)/9_route_min.spef flow/eco.tcl $(ROUTE_INPUTS) FORCE
	$(stamp)
$(STAMPS)/final.sum: $(FLOW)/9_eco.odb $(FLOW)/9_eco_max.spef $(FLOW)/9_eco_min.spef flow/final.tcl $(ROUTE_INPUTS) FORCE
	$(stamp)
$(STAMPS)/gds.sum: $(FINAL_DEF) flow/gds.py FORCE
	$(stamp)
$(STAMPS)/final_picture.sum: $(FINAL_DEF) flow/picture.tcl FORCE
	$(stamp)
$(STAMPS)/abstract.sum: $(FINAL_ODB) flow/abstract.tcl $(FLOW_SETTINGS) FORCE
	$(stamp)
$(STAMPS)/standalone_%.sum: $(FINAL_ODB) $(FINAL_CORNER_SPEFS) constraints/%.sdc flow/standalone_sdc.tcl $(FLOW_SETTINGS) FORCE
	$(stamp)
$(STAMPS)/views_func_%.sum: $(FINAL_ODB) $(FINAL_CORNER_SPEFS) $(VIEWS)/model_func.sdc flow/views.tcl $(FLOW_SETTINGS) FORCE
	$(stamp)
$(STAMPS)/views_shift_%.sum: $(FINAL_ODB) $(FINAL_CORNER_SPEFS) $(VIEWS)/model_shift.sdc flow/views.tcl $(FLOW_SETTINGS) FORCE
	$(stamp)

# SYNTHESIS
synth: $(FLOW)/synth.v

$(FLOW)/synth.v: $(STAMPS)/synth.sum
	@mkdir -p $(FLOW)/logs
	rm -rf $(FLOW)/hints
	SECONDS=0; $(SYNTHESIZE) $(FLOW) constraints/func.sdc $(RTL) > $(FLOW)/logs/synth.log 2>&1 || \
		{ tail -20 $(FLOW)/logs/synth.log; exit 1; }; echo "synth $$SECONDS s" >> $(FLOW)/logs/times.txt
	cat $(FLOW)/synth_units.txt

# LAYOUT
# Each stage reads the database of the one before and writes its own database and DEF.
define layout_stage
SECONDS=0; $(LAYOUT) flow/$(1).tcl > $(FLOW)/logs/$(1).log 2>&1 || { tail -20 $(FLOW)/logs/$(1).log; exit 1; }; \
	echo "$(1) $$SECONDS s" >> $(FLOW)/logs/times.txt
endef

floorplan: $(FLOW)/1_floorplan.odb

$(FLOW)/1_floorplan.odb: $(STAMPS)/floorplan.sum
	$(call layout_stage,floorplan)
	grep '^outline:' $(FLOW)/logs/floorplan.log

$(FLOW)/2_scan_swap.odb: $(STAMPS)/scan_swap.sum
	$(call layout_stage,scan_swap)

$(FLOW)/3_grid.odb: $(STAMPS)/grid.sum
	$(call layout_stage,grid)

$(FLOW)/4_global_place.odb: $(STAMPS)/global_place.sum
	$(call layout_stage,global_place)

$(FLOW)/5_scan_stitch.odb: $(STAMPS)/scan_stitch.sum
	$(call layout_stage,scan_stitch)
	grep '^scan:' $(FLOW)/logs/scan_stitch.log

$(FLOW)/6_place.odb $(FLOW)/6_place.def $(FLOW)/6_place.v &: $(STAMPS)/place.sum
	$(call layout_stage,place)
	cat $(FLOW)/place_summary.rpt

# Each mode's constraints are read alone on the placed design.
$(FLOW)/check_%.rpt: $(STAMPS)/check_%.sum
	SECONDS=0; MODE=$* $(LAYOUT_CHECK) > $(FLOW)/logs/check_$*.log 2>&1 || { tail -20 $(FLOW)/logs/check_$*.log; exit 1; }; \
		echo "check_$* $$SECONDS s" >> $(FLOW)/logs/times.txt

place: $(FLOW)/check_func.rpt $(FLOW)/check_shift.rpt $(FLOW)/6_place.png

# CLOCK TREE AND ROUTING
# These stages run outside CI, which stops at the placed design.
cts: $(FLOW)/7_cts.odb
groute: $(FLOW)/8_groute.odb
route: $(FLOW)/9_route.odb
eco: $(FLOW)/9_eco.odb
final: $(FINAL_ODB)
gds: $(FINAL_GDS)
layout: $(FINAL_GDS) $(FLOW)/final.def $(FLOW)/10_final.png views

$(FLOW)/7_cts.odb: $(STAMPS)/cts.sum
	$(call layout_stage,cts)
	cat $(FLOW)/cts_summary.rpt

$(FLOW)/8_groute.odb: $(STAMPS)/global_route.sum
	$(call layout_stage,global_route)
	cat $(FLOW)/groute_summary.rpt

$(FLOW)/9_route.odb $(FLOW)/9_route.def &: $(STAMPS)/route.sum
	$(call layout_stage,route)

# EXTRACTION
# The routed layouts are extracted in OpenROAD, whose extraction the sign-off uses too. The router's own
# extraction read logic paths up to 0.11 ns slower than the sign-off did (run r15).
define extract_stage
SECONDS=0; EXTRACT_DEF=$(FLOW)/$(1).def EXTRACT_STEM=$(FLOW)/$(1) openroad -no_init -exit flow/extract.tcl \
	> $(FLOW)/logs/extract_$(1).log 2>&1 || { tail -20 $(FLOW)/logs/extract_$(1).log; exit 1; }; \
	echo "extract_$(1) $$SECONDS s" >> $(FLOW)/logs/times.txt
grep '^extract:' $(FLOW)/logs/extract_$(1).log
endef

# Explicit rules, because make remade the second and third file of a grouped pattern rule every time.
$(FLOW)/9_route.spef $(FLOW)/9_route_max.spef $(FLOW)/9_route_min.spef &: $(STAMPS)/extract_9_route.sum
	$(call extract_stage,9_route)

$(FLOW)/9_eco.spef $(FLOW)/9_eco_max.spef $(FLOW)/9_eco_min.spef &: $(STAMPS)/extract_9_eco.sum
	$(call extract_stage,9_eco)

# ECO
# The last repair runs on the routed database against wires extracted at the sign-off corners.
$(FLOW)/9_eco.odb $(FLOW)/9_eco.def &: $(STAMPS)/eco.sum
	$(call layout_stage,eco)
	grep '^eco:' $(FLOW)/logs/eco.log
	grep '^worst\|^tns' $(FLOW)/eco_before_summary.rpt

$(FLOW)/10_final.odb $(FLOW)/10_final.def $(FLOW)/10_final.v &: $(STAMPS)/final.sum
	$(call layout_stage,final)
	cat $(FLOW)/final_summary.rpt

# The hand-off parasitics are those of the ECO's layout, which the final stage only writes out again.
$(FLOW)/10_final%spef: $(FLOW)/9_eco%spef
	cp $< $@

# The sign-off configuration reads the routed layout under these names.
$(FLOW)/final.def: $(FINAL_DEF)
	cp $< $@

# GDS
# The cells and SRAMs come from the kit's GDS, merged over the routed DEF.
GDS_LEFS := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
	$(PLATFORM)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $(SRAM_KIT)/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
GDS_CELLS := $(PLATFORM)/gds/sg13g2_stdcell.gds $(PLATFORM)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds \
	$(SRAM_KIT)/gds/RM_IHPSG13_1P_512x32_c2_bm_bist.gds

$(FINAL_GDS): $(STAMPS)/gds.sum
	SECONDS=0; klayout -zz -rd lyt=$(PLATFORM)/sg13g2.lyt -rd layer_map=$(PLATFORM)/sg13g2.map \
		-rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" -rd design=$(FINAL_DEF) -rd output=$@ \
		-r flow/gds.py > $(FLOW)/logs/gds.log 2>&1 || { tail -20 $(FLOW)/logs/gds.log; exit 1; }; \
		echo "gds $$SECONDS s" >> $(FLOW)/logs/times.txt
	grep '^gds:' $(FLOW)/logs/gds.log

# HAND-OFF VIEWS
# The abstract, the stand-alone constraints of each mode, and a timing model of each mode at each corner.
views: $(VIEWS)/$(TOP).lef $(STANDALONE_SDCS) $(TIMING_MODELS)

$(VIEWS)/$(TOP).lef: $(STAMPS)/abstract.sum
	@mkdir -p $(@D)
	SECONDS=0; VIEW_ODB=$(FINAL_ODB) VIEW_LEF=$@ $(LAYOUT) flow/abstract.tcl > $(FLOW)/logs/abstract.log 2>&1 || \
		{ tail -20 $(FLOW)/logs/abstract.log; exit 1; }; echo "abstract $$SECONDS s" >> $(FLOW)/logs/times.txt
	grep '^outline:' $(FLOW)/logs/abstract.log

# The source constraints count the port budgets from the mean clock arrival through the sign-off command's
# procedures. The stand-alone copy names the register that stands for that arrival in the routed layout.
$(VIEWS)/$(TOP)_%.sdc: $(STAMPS)/standalone_%.sum
	@mkdir -p $(@D)
	SECONDS=0; $(VIEW_LAYOUT) VIEW_SOURCE_SDC=constraints/$*.sdc VIEW_SDC=$@ $(LAYOUT) flow/standalone_sdc.tcl \
		> $(FLOW)/logs/standalone_$*.log 2>&1 || { tail -20 $(FLOW)/logs/standalone_$*.log; rm -f $@; exit 1; }; \
		echo "standalone_$* $$SECONDS s" >> $(FLOW)/logs/times.txt
	grep '^FIGURE reference_offset' $(FLOW)/logs/standalone_$*.log

# The models are written without the input drivers, because the model can count the clock port's driving cell
# into every arc. The chip brings its own drivers.
$(VIEWS)/model_%.sdc: $(VIEWS)/$(TOP)_%.sdc
	sed '/^\s*set_driving_cell/d' $< > $@
	if grep -n 'set_driving_cell' $@; then echo "a driver is left in $@"; exit 1; fi

# Each model is written in a session of its own.
$(VIEWS)/$(TOP)_%.lib: $(STAMPS)/views_%.sum
	mode=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); SECONDS=0; \
		$(VIEW_LAYOUT) VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_SDC=$(VIEWS)/model_$$mode.sdc VIEW_LIB=$@ \
		$(LAYOUT) flow/views.tcl > $(FLOW)/logs/views_$*.log 2>&1 || { tail -20 $(FLOW)/logs/views_$*.log; exit 1; }; \
		echo "views_$* $$SECONDS s" >> $(FLOW)/logs/times.txt

# HAND-OFF
# Every view, checked, with the power report at idle, partial and full load, in one folder with its sums.
HANDOFF := build/handoff
HANDOFF_POWER := $(HANDOFF_POWER_REPORT)

handoff: $(HANDOFF_POWER) check-views check-sdc $(FINAL_GDS) $(FINAL_NETLIST) $(FINAL_SPEF) $(FINAL_CORNER_SPEFS)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(FINAL_GDS) $(HANDOFF)/$(TOP).gds
	cp $(VIEWS)/$(TOP).lef $(STANDALONE_SDCS) $(TIMING_MODELS) $(HANDOFF)/
	cp $(FINAL_NETLIST) $(HANDOFF)/$(TOP).v
	cp $(FINAL_SPEF) $(HANDOFF)/$(TOP).spef
	cp $(FINAL_SPEF_MAX) $(HANDOFF)/$(TOP)_max.spef
	cp $(FINAL_SPEF_MIN) $(HANDOFF)/$(TOP)_min.spef
	cp $(HANDOFF_POWER) $(HANDOFF)/$(TOP)_power.rpt
	cd $(HANDOFF) && sha256sum $(TOP)* > SHA256SUMS && cat SHA256SUMS

# PICTURE
picture: $(FLOW)/6_place.png $(FLOW)/10_final.png

$(FLOW)/6_place.png: $(STAMPS)/picture.sum
	PICTURE_DEF=$(FLOW)/6_place.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit flow/picture.tcl > $(FLOW)/logs/picture.log 2>&1
	test -s $@

$(FLOW)/10_final.png: $(STAMPS)/final_picture.sum
	PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit flow/picture.tcl > $(FLOW)/logs/final_picture.log 2>&1
	test -s $@

# FLOORPLAN CHECK
check-floorplan: $(FLOW)/6_place.def
	python3 scripts/check_floorplan.py $(FLOW)/6_place.def

# The check must fail on a copy of the placed DEF with one cell moved into the keep-out.
check-floorplan-fault: $(FLOW)/6_place.def
	awk -f tests/cases/keepout_cell.awk $< > $(FLOW)/keepout_cell.def
	if python3 scripts/check_floorplan.py $(FLOW)/keepout_cell.def > $(FLOW)/logs/keepout_cell.log; then \
		echo "the floorplan check passed a cell in the keep-out"; exit 1; fi
	grep '^FAIL  no cell or macro in the keep-out' $(FLOW)/logs/keepout_cell.log

# EQUIVALENCE
equivalence: $(FLOW)/equivalence.pass

$(FLOW)/equivalence.pass: $(STAMPS)/equivalence.sum
	$(EQUIVALENCE)
	touch $@

# SIGN-OFF
early: $(FLOW)/6_place.def
	signoff run signoff/$(TOP).toml --early $(FLOW)/6_place.def

# The whole sign-off and the project's own checks of the routed layout.
# SIGNOFF_OPTIONS=--record renews runs/signoff.csv from this run.
SIGNOFF_OPTIONS ?=

# Releases 1.1.1 and 1.2.1 are signed off side by side once every layout that their ECOs start from is built
# and the copies are ready. Each runs its own checks first, and a lock keeps the sign-off runs apart, because
# each writes runs/signoff.csv with --record. The chains of releases 1.0, 1.1 and 1.2 stay below as they were.
SIGNOFF_LOCK := flock build/signoff.lock

signoff: layout mmse-layout mmse-synth mmse-views grade-layout paired-mmse-layout paired-grade-layout \
		paired-mmse-synth paired-grade-synth paired-mmse-views
	$(MAKE) -j 2 signoff-release-1.1.1 signoff-release-1.2.1

.PHONY: signoff-release-1.0 signoff-release-1.1
signoff-release-1.1: mmse-layout mmse-synth
	$(MAKE) check-release-1.1 check-release-1.1-fault
	$(MAKE) check-frozen-except check-frozen-except-fault
	$(MAKE) mmse-checks
	$(MAKE) mmse-integration-tables
	$(SIGNOFF_LOCK) signoff run signoff/$(TOP)_mmse.toml $(SIGNOFF_OPTIONS)
	$(MAKE) mmse-timing-agreement mmse-timing-agreement-fault
	$(MAKE) mmse-check-em
	$(MAKE) mmse-check-em-fault

signoff-release-1.0: layout
	$(MAKE) check-release-1.0 check-release-1.0-fault
	$(SIGNOFF_LOCK) signoff run signoff/$(TOP).toml $(SIGNOFF_OPTIONS)
	$(MAKE) timing-agreement timing-agreement-fault
	$(MAKE) model-test factor-bench
	$(MAKE) checks checks-fault check-slot-fault
	$(MAKE) power-checks
	$(MAKE) integration-tables integration-tables-fault
	$(MAKE) handoff
	$(MAKE) power-up-states
	$(MAKE) power-up-states-fault
	$(MAKE) sim-power-up
	$(MAKE) sim-power-up-fault

# The worst setup endpoints of the sign-off's slow corner beside the flow's final figure for each.
timing-agreement: $(FLOW)/10_final.odb scripts/endpoint_table.py
	python3 scripts/endpoint_table.py $(FLOW)/final_endpoints.rpt \
		build/signoff/$(TOP)/timing/func/slow_1p08V_125C/sta.tsv 20 > $(FLOW)/timing_agreement.rst
	cat $(FLOW)/timing_agreement.rst

# The table must fail on a flow report with an endpoint line that it can't read.
timing-agreement-fault: $(FLOW)/10_final.odb scripts/endpoint_table.py tests/cases/endpoint_unparsed.sed
	sed -f tests/cases/endpoint_unparsed.sed $(FLOW)/final_endpoints.rpt > $(FLOW)/endpoints_unparsed.rpt
	if python3 scripts/endpoint_table.py $(FLOW)/endpoints_unparsed.rpt \
		build/signoff/$(TOP)/timing/func/slow_1p08V_125C/sta.tsv 20 > $(FLOW)/logs/endpoints_unparsed.log 2>&1; then \
		echo "the endpoint table passed an unparsed line"; exit 1; fi
	grep 'unparsed line' $(FLOW)/logs/endpoints_unparsed.log

ci:
	signoff run signoff/$(TOP).toml --only lock,design,bench,mutants,coverage --out build/signoff/ci
	$(MAKE) model-test
	$(MAKE) factor-bench
	$(MAKE) place
	$(MAKE) equivalence
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-fault
	$(MAKE) mmse-ci
	$(MAKE) grade-ci
	$(MAKE) paired-ci

clean-flow:
	rm -rf $(FLOW)

# RELEASE 1.1
include tools/eco.mk
include mk/mmse.mk

# RELEASE 1.2
include mk/grade.mk

# RELEASES 1.1.1 AND 1.2.1
include mk/pairing.mk
