# Top-level testbench in Verilator (two-state, random start) and in Poppy (four-state)

SIM_DIR ?= build/sim
SIM_THREADS ?= 4
# Jobs for converting and compiling each Verilator bench: the C++ is split into many files so that they compile
# side by side, and the testbench's functions that touch only their arguments stay out of line.
SIM_BUILD_JOBS ?= 6
comma := ,

SRAM_MODEL_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODEL_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
KIT_MODELS := $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
              $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
              $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
KIT_LIBRARIES := $(CELL_MODEL_DIR)/sg13g2_stdcell.v $(CELL_MODEL_DIR)/sg13g2_udp.v

RTL_FILES ?= $(filter %_pkg.sv,$(wildcard rtl/*.sv)) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))
BENCH_TOP := telluride_jd_tb
BENCH_FILES := model/jd_model_pkg.sv tb/telluride_jd_tb.sv
SIM_SOURCES := $(BENCH_FILES) $(RTL_FILES)

# one word per run, commas between its plusargs
BENCH_RUNS := workload partial idle random$(comma)seed=1 random$(comma)seed=2 reset malformed pivot handover hold edge range
PERIOD_NS := 8.695

# A run passes when its last line, ahead of the simulator's own closing report, is BENCH PASS.
define check_log
grep -v '^- ' $(1) | grep -v '^\s*$$' | tail -n 1 | grep -qx 'BENCH PASS'
endef

# VERILATOR
VERILATOR_BIN := $(SIM_DIR)/verilator/$(BENCH_TOP)
VERILATOR_FLAGS := --binary --timing -j $(SIM_BUILD_JOBS) --timescale 1ns/1ps \
                   -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
                   -DFUNCTIONAL --x-initial unique --x-assign unique -fno-inline-funcs-eager \
                   --output-split 20000 --output-split-cfuncs 1000 \
                   -Irtl --top-module $(BENCH_TOP) -Mdir $(SIM_DIR)/verilator -o $(BENCH_TOP) \
                   -MAKEFLAGS "-j $(SIM_BUILD_JOBS) OPT_FAST=-O1 OPT_GLOBAL=-O1"

$(VERILATOR_BIN): $(SIM_SOURCES) tools/sim.mk
	mkdir -p $(SIM_DIR)/verilator
	verilator $(VERILATOR_FLAGS) $(addprefix -v ,$(KIT_LIBRARIES)) $(KIT_MODELS) $(SIM_SOURCES) \
	  > $(SIM_DIR)/verilator/build.log 2>&1 || (grep -m 5 '%Error' $(SIM_DIR)/verilator/build.log; exit 1)

.PHONY: sim sim-one sim-four-state sim-power-up sim-power-up-fault

sim: $(VERILATOR_BIN)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(SIM_DIR)/verilator/$$(echo $$run | tr ',=' '__').log; \
	  start=$$(date +%s.%N); \
	  ./$(VERILATOR_BIN) +verilator+rand+reset+2 +verilator+seed+7 $$(echo "+test=$$run" | sed 's/,/ +/g') \
	    +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if grep -v '^- ' $$log | grep -v '^\s*$$' | tail -n 1 | grep -qx 'BENCH PASS'; then \
	    printf '%-16s pass %6.1f s\n' $$run $$seconds; \
	  else \
	    printf '%-16s FAIL %6.1f s  %s\n' $$run $$seconds $$log; failed=1; \
	  fi; \
	  grep -h '^FIGURE' $$log || true; \
	done; \
	exit $$failed

sim-one: $(VERILATOR_BIN)
	./$(VERILATOR_BIN) +verilator+rand+reset+2 +test=$(TEST) +period_ns=$(PERIOD_NS) | tee $(SIM_DIR)/verilator/one.log
	@$(call check_log,$(SIM_DIR)/verilator/one.log)

# RANDOM STARTS
# The edge run from 150 random power-up states, with the assertions on. POWER_UP_RTL sets the last synchroniser
# flop high at time zero, so that the internal reset falls after it and the asynchronous clears act, as they do
# on the level in silicon. Every run must pass.
POWER_UP_BIN := $(SIM_DIR)/power_up/$(BENCH_TOP)
POWER_UP_FAULT_BIN := $(SIM_DIR)/power_up_fault/$(BENCH_TOP)
POWER_UP_FLAGS = $(subst $(SIM_DIR)/verilator,$(@D),$(VERILATOR_FLAGS)) --assert +define+POWER_UP_RTL

# edge runs of binary $(1) from seeds $(2), with the failures as FIGURE $(3)
define power_up_runs
failed=0; \
for seed in $(2); do \
  log=$(dir $(1))seed$$seed.log; \
  ./$(1) +verilator+rand+reset+2 +verilator+seed+$$seed +test=edge +period_ns=$(PERIOD_NS) > $$log 2>&1; \
  if ! grep -v '^- ' $$log | grep -v '^\s*$$' | tail -n 1 | grep -qx 'BENCH PASS'; then \
    echo "seed $$seed FAIL: $$(grep -v '^- ' $$log | grep -m1 'ERROR\|watchdog\|%Error')"; failed=$$((failed + 1)); \
  fi; \
done; \
echo "FIGURE $(3) $$failed"
endef

$(POWER_UP_BIN): $(SIM_SOURCES) tools/sim.mk
	mkdir -p $(@D)
	verilator $(POWER_UP_FLAGS) $(addprefix -v ,$(KIT_LIBRARIES)) $(KIT_MODELS) $(SIM_SOURCES) \
	  > $(@D)/build.log 2>&1 || (grep -m 5 '%Error' $(@D)/build.log; exit 1)

sim-power-up: $(POWER_UP_BIN)
	@$(call power_up_runs,$(POWER_UP_BIN),$$(seq 1 150),rtl_power_up_failures); \
	test $$failed -eq 0

# The probe must fail on a copy of the RTL in which the output unit's beat count has no reset.
$(POWER_UP_FAULT_BIN): $(SIM_SOURCES) tools/sim.mk tests/cases/power_up_count_no_reset.sed
	rm -rf $(@D)
	mkdir -p $(@D)/rtl
	cp $(RTL_FILES) $(@D)/rtl/
	sed -f tests/cases/power_up_count_no_reset.sed rtl/output_unit.sv > $(@D)/rtl/output_unit.sv
	! cmp -s rtl/output_unit.sv $(@D)/rtl/output_unit.sv
	verilator $(POWER_UP_FLAGS) $(addprefix -v ,$(KIT_LIBRARIES)) $(KIT_MODELS) $(BENCH_FILES) \
	  $(addprefix $(@D)/,$(RTL_FILES)) > $(@D)/build.log 2>&1 || (grep -m 5 '%Error' $(@D)/build.log; exit 1)

sim-power-up-fault: $(POWER_UP_FAULT_BIN)
	@$(call power_up_runs,$(POWER_UP_FAULT_BIN),$$(seq 1 10),rtl_power_up_fault_failures); \
	if [ $$failed -eq 0 ]; then echo "the probe passed with the beat count unreset"; exit 1; fi
	grep -l 'ERROR output beat with no slot pending' $(dir $(POWER_UP_FAULT_BIN))seed*.log | head -n 1

# POPPY
POPPY_FLAGS := --top $(BENCH_TOP) -I rtl --timescale 1ns/1ps -DFUNCTIONAL --threads 1 --build-threads $(SIM_THREADS) \
               --cache $(SIM_DIR)/poppy/cache

$(SIM_DIR)/poppy/files.f: $(SIM_SOURCES) tools/sim.mk
	mkdir -p $(SIM_DIR)/poppy
	printf '%s\n' $(addprefix -v ,$(KIT_LIBRARIES)) $(KIT_MODELS) $(SIM_SOURCES) > $@

sim-four-state: $(SIM_DIR)/poppy/files.f
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(SIM_DIR)/poppy/$$(echo $$run | tr ',=' '__').log; \
	  start=$$(date +%s.%N); \
	  poppy sim -f $(SIM_DIR)/poppy/files.f $(POPPY_FLAGS) $$(echo "+test=$$run" | sed 's/,/ +/g') \
	    +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if grep -v '^\s*$$' $$log | tail -n 1 | grep -qx 'BENCH PASS'; then \
	    printf '%-16s pass %6.1f s\n' $$run $$seconds; \
	  else \
	    printf '%-16s FAIL %6.1f s  %s\n' $$run $$seconds $$log; failed=1; \
	  fi; \
	done; \
	exit $$failed

# UNIT BENCHES
# The model's own self-test and the factor unit's bench, which prints the measured diagonal step.
MODEL_TEST_BIN := $(SIM_DIR)/model/jd_model_selftest
FACTOR_BENCH_BIN := $(SIM_DIR)/factor/factor_unit_tb
FACTOR_SOURCES := model/jd_model_pkg.sv rtl/clock_gate.sv rtl/fp16_add.sv rtl/fp16_multiply.sv rtl/rsqrt_unit.sv \
                  rtl/factor_unit.sv tb/factor_unit_tb.sv

.PHONY: model-test factor-bench

$(MODEL_TEST_BIN): model/jd_model_pkg.sv model/jd_model_selftest.sv tools/sim.mk
	mkdir -p $(SIM_DIR)/model
	verilator --binary --timing -j $(SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module jd_model_selftest \
	  -Mdir $(SIM_DIR)/model -o jd_model_selftest model/jd_model_pkg.sv model/jd_model_selftest.sv \
	  > $(SIM_DIR)/model/build.log 2>&1 || (grep -m 5 '%Error' $(SIM_DIR)/model/build.log; exit 1)

model-test: $(MODEL_TEST_BIN)
	./$(MODEL_TEST_BIN) | tee $(SIM_DIR)/model/selftest.log
	grep -q 'model self-test: PASS' $(SIM_DIR)/model/selftest.log

$(FACTOR_BENCH_BIN): $(FACTOR_SOURCES) tools/sim.mk
	mkdir -p $(SIM_DIR)/factor
	verilator --binary --timing --assert -j $(SIM_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-TIMESCALEMOD -DFUNCTIONAL -Irtl --top-module factor_unit_tb -Mdir $(SIM_DIR)/factor -o factor_unit_tb \
	  $(addprefix -v ,$(KIT_LIBRARIES)) $(FACTOR_SOURCES) \
	  > $(SIM_DIR)/factor/build.log 2>&1 || (grep -m 5 '%Error' $(SIM_DIR)/factor/build.log; exit 1)

factor-bench: $(FACTOR_BENCH_BIN)
	./$(FACTOR_BENCH_BIN) | tee $(SIM_DIR)/factor/bench.log
	@$(call check_log,$(SIM_DIR)/factor/bench.log)
