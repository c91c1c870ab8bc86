SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.SUFFIXES:

TOP := telluride_jd
FLOW := build/flow
VIEWS := $(FLOW)/views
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
-include mk/power.mk

.PHONY: all synth floorplan place cts groute route final gds layout views handoff check-floorplan check-floorplan-fault \
	equivalence early picture signoff ci clean-flow FORCE
.DEFAULT_GOAL := all
all: place layout

# CONTENT STAMPS
# A stamp holds the sums of a stage's inputs and is rewritten only when they change, so a stage reruns on new
# content and never on a new date alone.
define stamp
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE,$^) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

STAMPS := $(FLOW)/stamps
FLOW_SETTINGS := flow/settings.tcl tools/tools.mk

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
$(STAMPS)/final.sum: $(FLOW)/9_route.odb flow/final.tcl $(ROUTE_INPUTS) FORCE
	$(stamp)
$(STAMPS)/gds.sum: $(FLOW)/10_final.def flow/gds.py FORCE
	$(stamp)
$(STAMPS)/final_picture.sum: $(FLOW)/10_final.def flow/picture.tcl FORCE
	$(stamp)
$(STAMPS)/abstract.sum: $(FLOW)/10_final.odb flow/abstract.tcl $(FLOW_SETTINGS) FORCE
	$(stamp)
$(STAMPS)/views_%.sum: $(FLOW)/10_final.odb $(FLOW)/10_final.spef $(VIEWS)/func.sdc flow/views.tcl $(FLOW_SETTINGS) FORCE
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
final: $(FLOW)/10_final.odb
gds: $(FLOW)/final.gds
layout: $(FLOW)/final.gds $(FLOW)/final.def $(FLOW)/10_final.png views

$(FLOW)/7_cts.odb: $(STAMPS)/cts.sum
	$(call layout_stage,cts)
	cat $(FLOW)/cts_summary.rpt

$(FLOW)/8_groute.odb: $(STAMPS)/global_route.sum
	$(call layout_stage,global_route)
	cat $(FLOW)/groute_summary.rpt

$(FLOW)/9_route.odb: $(STAMPS)/route.sum
	$(call layout_stage,route)

$(FLOW)/10_final.odb $(FLOW)/10_final.def $(FLOW)/10_final.v $(FLOW)/10_final.spef &: $(STAMPS)/final.sum
	$(call layout_stage,final)
	cat $(FLOW)/final_summary.rpt

# The sign-off configuration reads the routed layout under these names.
$(FLOW)/final.def: $(FLOW)/10_final.def
	cp $< $@

# GDS
# The cells and SRAMs come from the kit's GDS, merged over the routed DEF.
GDS_LEFS := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
	$(PLATFORM)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $(SRAM_KIT)/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
GDS_CELLS := $(PLATFORM)/gds/sg13g2_stdcell.gds $(PLATFORM)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds \
	$(SRAM_KIT)/gds/RM_IHPSG13_1P_512x32_c2_bm_bist.gds

$(FLOW)/final.gds: $(STAMPS)/gds.sum
	SECONDS=0; klayout -zz -rd lyt=$(PLATFORM)/sg13g2.lyt -rd layer_map=$(PLATFORM)/sg13g2.map \
		-rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" -rd design=$(FLOW)/10_final.def -rd output=$@ \
		-r flow/gds.py > $(FLOW)/logs/gds.log 2>&1 || { tail -20 $(FLOW)/logs/gds.log; exit 1; }; \
		echo "gds $$SECONDS s" >> $(FLOW)/logs/times.txt
	grep '^gds:' $(FLOW)/logs/gds.log

# HAND-OFF VIEWS
# The abstract, and a timing model for each corner in a session of its own.
views: $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP)_slow.lib $(VIEWS)/$(TOP)_fast.lib

# The models are written from the functional constraints without their input drivers, because the model
# can count the clock port's driving cell into every arc. The chip brings its own drivers.
$(VIEWS)/func.sdc: constraints/func.sdc
	@mkdir -p $(@D)
	sed '/^\s*set_driving_cell/d' $< > $@
	if grep -n 'set_driving_cell' $@; then echo "a driver is left in $@"; exit 1; fi

$(VIEWS)/$(TOP).lef: $(STAMPS)/abstract.sum
	$(call layout_stage,abstract)

$(VIEWS)/$(TOP)_%.lib: $(STAMPS)/views_%.sum
	SECONDS=0; VIEW_CORNER=$* VIEW_SDC=$(VIEWS)/func.sdc $(LAYOUT) flow/views.tcl > $(FLOW)/logs/views_$*.log 2>&1 || \
		{ tail -20 $(FLOW)/logs/views_$*.log; exit 1; }; echo "views_$* $$SECONDS s" >> $(FLOW)/logs/times.txt

# HAND-OFF
HANDOFF := build/handoff

handoff: check-views $(FLOW)/final.gds $(FLOW)/10_final.v $(FLOW)/10_final.spef constraints/func.sdc constraints/shift.sdc
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(FLOW)/final.gds $(HANDOFF)/$(TOP).gds
	cp $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP)_slow.lib $(VIEWS)/$(TOP)_fast.lib $(HANDOFF)/
	cp $(FLOW)/10_final.v $(HANDOFF)/$(TOP).v
	cp $(FLOW)/10_final.spef $(HANDOFF)/$(TOP).spef
	cp constraints/func.sdc $(HANDOFF)/$(TOP)_func.sdc
	cp constraints/shift.sdc $(HANDOFF)/$(TOP)_shift.sdc
	cd $(HANDOFF) && sha256sum $(TOP)* > SHA256SUMS && cat SHA256SUMS

# PICTURE
picture: $(FLOW)/6_place.png $(FLOW)/10_final.png

$(FLOW)/6_place.png: $(STAMPS)/picture.sum
	PICTURE_DEF=$(FLOW)/6_place.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit flow/picture.tcl > $(FLOW)/logs/picture.log 2>&1
	test -s $@

$(FLOW)/10_final.png: $(STAMPS)/final_picture.sum
	PICTURE_DEF=$(FLOW)/10_final.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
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
signoff: layout
	signoff run signoff/$(TOP).toml
	$(MAKE) model-test factor-bench
	$(MAKE) checks checks-fault
	$(MAKE) power-checks
	$(MAKE) power-up-states

ci:
	signoff run signoff/$(TOP).toml --only lock,design,bench,mutants,coverage --out build/signoff/ci
	$(MAKE) model-test
	$(MAKE) factor-bench
	$(MAKE) place
	$(MAKE) equivalence
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-fault

clean-flow:
	rm -rf $(FLOW)
