# SYNTHESIS
# tools/synth.tcl takes the output folder, the constraints and the sources.
SYNTHESIZE = gatesyn --run-record $(FLOW)/logs/synth.json tools/synth.tcl

# LAYOUT
# Each stage is an OpenROAD script. The constraint check stops at any command that matches nothing, and ends
# with an error on an unclocked register or an untimed endpoint.
LAYOUT = laypnr -threads 4 -exit
LAYOUT_CHECK = laypnr -threads 4 --no-guess -exit tools/constraint_check.tcl

# EQUIVALENCE
# The checker refuses links in its paths and inputs in its working folder, so it runs in the real build folder
# with its inputs one level below. Scan and the reset bypass are held off, and the scan outputs leave both
# designs.
EQUIVALENCE_WALL = 900

define EQUIVALENCE
rm -rf $(FLOW)/eqcheck
mkdir -p $(FLOW)/eqcheck/in
gatesyn ref --top $(TOP) --threads 4 $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --remove-port scan_out \
	-o $(FLOW)/eqcheck/in/reference.v $(RTL) > $(FLOW)/logs/reference.log 2>&1
perl -0pe 's/,\s*scan_out\s*\)/)/; s/^(\s*)output (\[7:0\]) scan_out;/$$1wire $$2 scan_out;/m' \
	$(FLOW)/6_place.v > $(FLOW)/eqcheck/in/netlist.v
cp -r $(FLOW)/hints $(FLOW)/eqcheck/in/hints
printf '%s\n' \
	"input_paths:" \
	"  - ['in/reference.v', 'in/reference.v.boxes']" \
	"  - ['in/netlist.v', 'in/reference.v.boxes']" \
	"verilog_design1_top: '$(TOP)'" \
	"verilog_design2_top: '$(TOP)'" \
	"liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(lib)'))]" \
	"mode: replace" \
	"golden_x: free" \
	"coarse_cells: true" \
	"clock: ['clk']" \
	"constants: {scan_en: 0, test_mode: 0}" \
	"hints: ['in/hints']" \
	"threads: 4" \
	"budget_wall_s: $(EQUIVALENCE_WALL)" \
	"report_json: report.json" \
	"log_file: eqcheck.log" > $(FLOW)/eqcheck/job.yaml
cd $$(realpath $(FLOW)/eqcheck); SECONDS=0; status=0; eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$$?; \
	echo "eqcheck $$SECONDS s, exit $$status" >> $(abspath $(FLOW))/logs/times.txt; tail -5 eqcheck.out; exit $$status
endef

space := $(empty) $(empty)
comma := ,
