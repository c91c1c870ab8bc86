# INTEGRATION NOTES
# The tables of doc/integration.rst that hold figures of the layout are written from the build into
# doc/generated/ and committed with the notes. The paths point at the last routed database.
INTEGRATION := build/integration
INTEGRATION_DEF ?= $(FLOW)/10_final.def
INTEGRATION_SPEF_slow ?= $(FLOW)/10_final_max.spef
INTEGRATION_SPEF_fast ?= $(FLOW)/10_final_min.spef
SCAN_STITCH_LOG ?= $(FLOW)/logs/scan_stitch.log
INTEGRATION_RUN ?= $(RUN_NAME)
INTEGRATION_TABLES := python3 scripts/integration/layout_tables.py --shift-sdc constraints/shift.sdc \
                      --run $(INTEGRATION_RUN)
CLOCK_ARRIVALS := $(INTEGRATION)/clock_slow.txt $(INTEGRATION)/clock_fast.txt

.PHONY: integration-tables integration-tables-fault

# CLOCK ARRIVALS
# One session for each corner.
$(INTEGRATION)/clock_%.txt: $(INTEGRATION_DEF) $(INTEGRATION_SPEF_slow) $(INTEGRATION_SPEF_fast) scripts/integration/clock_arrival.tcl \
		constraints/func.sdc flow/settings.tcl
	mkdir -p $(@D)
	SECONDS=0; FLOW_BUILD=$(FLOW) CLOCK_CORNER=$* CLOCK_DEF=$(INTEGRATION_DEF) CLOCK_SPEF=$(INTEGRATION_SPEF_$*) \
		CLOCK_RESULT=$@ openroad -no_init -no_splash -exit scripts/integration/clock_arrival.tcl \
		> $(INTEGRATION)/clock_$*.log 2>&1 || { tail -5 $(INTEGRATION)/clock_$*.log; rm -f $@; exit 1; }; \
		echo "clock arrivals, $* corner, $$SECONDS s"

# TABLES
integration-tables: $(CLOCK_ARRIVALS) $(INTEGRATION_DEF) $(SCAN_STITCH_LOG) scripts/integration/layout_tables.py
	$(INTEGRATION_TABLES) --def $(INTEGRATION_DEF) --scan-log $(SCAN_STITCH_LOG) \
		$(foreach file,$(CLOCK_ARRIVALS),--clock $(file)) --out doc/generated

# Four bad inputs: a DEF with a pin line that is not DEF, a DEF without its BLOCKAGES section, clock arrivals
# with a line that is not a figure, and a SPEF without the clock's net for the clock-arrival session.
INTEGRATION_FAULT := $(INTEGRATION)/fault

integration-tables-fault: $(CLOCK_ARRIVALS) $(INTEGRATION_DEF) $(SCAN_STITCH_LOG) scripts/integration/layout_tables.py \
		tests/cases/integration_unparsed_pin.sed tests/cases/integration_no_blockages.sed \
		tests/cases/integration_clock_line.txt tests/cases/integration_spef_no_clock.awk
	rm -rf $(INTEGRATION_FAULT) && mkdir -p $(INTEGRATION_FAULT)
	sed -f tests/cases/integration_unparsed_pin.sed $(INTEGRATION_DEF) > $(INTEGRATION_FAULT)/unparsed_pin.def
	sed -f tests/cases/integration_no_blockages.sed $(INTEGRATION_DEF) > $(INTEGRATION_FAULT)/no_blockages.def
	cat $(INTEGRATION)/clock_slow.txt tests/cases/integration_clock_line.txt > $(INTEGRATION_FAULT)/clock_line.txt
	$(call expect_failure,$(INTEGRATION_TABLES) --def $(INTEGRATION_FAULT)/unparsed_pin.def --scan-log $(SCAN_STITCH_LOG) \
		$(foreach file,$(CLOCK_ARRIVALS),--clock $(file)) --out $(INTEGRATION_FAULT)/unparsed_pin \
		> $(INTEGRATION_FAULT)/unparsed_pin.log,the layout tables)
	grep '^FAIL  .*unparsed_pin.def:[0-9]*: line not understood in PINS' $(INTEGRATION_FAULT)/unparsed_pin.log
	$(call expect_failure,$(INTEGRATION_TABLES) --def $(INTEGRATION_FAULT)/no_blockages.def --scan-log $(SCAN_STITCH_LOG) \
		$(foreach file,$(CLOCK_ARRIVALS),--clock $(file)) --out $(INTEGRATION_FAULT)/no_blockages \
		> $(INTEGRATION_FAULT)/no_blockages.log,the layout tables)
	grep '^FAIL  .*no_blockages.def: no BLOCKAGES section' $(INTEGRATION_FAULT)/no_blockages.log
	$(call expect_failure,$(INTEGRATION_TABLES) --def $(INTEGRATION_DEF) --scan-log $(SCAN_STITCH_LOG) \
		--clock $(INTEGRATION_FAULT)/clock_line.txt --clock $(INTEGRATION)/clock_fast.txt \
		--out $(INTEGRATION_FAULT)/clock_line > $(INTEGRATION_FAULT)/clock_line.log,the layout tables)
	grep '^FAIL  .*clock_line.txt:[0-9]*: line not understood' $(INTEGRATION_FAULT)/clock_line.log
	awk -f tests/cases/integration_spef_no_clock.awk $(INTEGRATION_SPEF_slow) > $(INTEGRATION_FAULT)/no_clock.spef
	$(call expect_failure,FLOW_BUILD=$(FLOW) CLOCK_CORNER=slow CLOCK_DEF=$(INTEGRATION_DEF) \
		CLOCK_SPEF=$(INTEGRATION_FAULT)/no_clock.spef CLOCK_RESULT=$(INTEGRATION_FAULT)/no_clock.txt \
		openroad -no_init -no_splash -exit scripts/integration/clock_arrival.tcl > $(INTEGRATION_FAULT)/no_clock.log 2>&1,\
		the clock arrivals)
	grep '^ERROR 1 driven nets have no parasitics .*, first clk' $(INTEGRATION_FAULT)/no_clock.log
	@echo "layout table faults: all four bad inputs failed as expected"
