# RELEASES 1.1.1 AND 1.2.1: SLOT PAIRING BY AGE AS AN ECO
# The patch in eco/ is applied over the copies of release 1.1 and of the 1.2 grade, and the ECO stage adds the
# pairing logic to each release's routed database, which it reads and never writes. Each mended release has its
# own copy, build folder and sign-off configuration.
PAIRING := build/pairing
PAIRING_PATCH := eco/pairing.patch
PAIRING_BENCH_RUNS := $(MMSE_BENCH_RUNS) pairing
PAIRING_RELEASES := mmse grade

# The first release of each pair is the one that the ECO starts from.
PAIRING_BASE_mmse := 1.1
PAIRING_BASE_SOURCE_mmse := $(MMSE_SOURCE)
PAIRING_BASE_READY_mmse := $(MMSE_SOURCE)/patched
PAIRING_BASE_STAMP_mmse := $(MMSE_STAMPS)/source.sum
PAIRING_BASE_FLOW_mmse := $(MMSE)
PAIRING_CONFIG_mmse := $(TOP)_mmse_paired
PAIRING_RELEASE_mmse := 1.1.1
PAIRING_MAKE_OPTIONS_mmse :=
PAIRING_PERIOD_mmse := $(PERIOD_NS)

PAIRING_BASE_grade := 1.2
PAIRING_BASE_SOURCE_grade := $(GRADE_SOURCE)
PAIRING_BASE_READY_grade := $(GRADE_SOURCE)/ready
PAIRING_BASE_STAMP_grade := $(GRADE_STAMPS)/source.sum
PAIRING_BASE_FLOW_grade := $(GRADE_FLOW)
PAIRING_CONFIG_grade := $(GRADE_NAME)_paired
PAIRING_RELEASE_grade := 1.2.1
PAIRING_MAKE_OPTIONS_grade := PERIOD_NS=$(GRADE_PERIOD_NS) FLOW_SETTINGS="flow/settings.tcl tools/layout.tcl tools/tools.mk flow/pins.txt"
PAIRING_PERIOD_grade := $(GRADE_PERIOD_NS)

# ADDED LOGIC
# One netlist serves both layouts. Its constraints are at the grade's period.
$(PAIRING)/stamps/pairing_logic.sum: eco/pairing_logic.sv eco/pairing_logic.sdc tools/eco_synth.tcl tools/eco.mk FORCE
	$(stamp)

$(PAIRING)/pairing_logic.v: $(PAIRING)/stamps/pairing_logic.sum
	@mkdir -p $(PAIRING)/logs
	$(SYNTHESIZE_LOADING) $@ eco/pairing_logic.sdc pairing_logic eco/pairing_logic.sv \
		> $(PAIRING)/logs/pairing_logic.log 2>&1 || { tail -20 $(PAIRING)/logs/pairing_logic.log; exit 1; }
	grep -A3 'cells$$' $(PAIRING)/logs/pairing_logic.log | head -2

# The layout files that the copy's own rules must never remake from a flow of their own.
PAIRING_BUILT := 9_eco.odb 9_eco.def 9_eco.spef 9_eco_max.spef 9_eco_min.spef 10_final.odb 10_final.def 10_final.v \
	10_final.spef 10_final_max.spef 10_final_min.spef final.def final.gds synth.v

define pairing_release
PAIRED_$(1) := $(PAIRING)/$(1)
PAIRED_SOURCE_$(1) := $(PAIRING)/$(1)/src
PAIRED_MAKE_$(1) = $$(MAKE) -C $(PAIRING)/$(1)/src FLOW=$$(CURDIR)/$(PAIRING)/$(1) RUN_NAME=$$(RUN_NAME) \
	BENCH_RUNS="$$(PAIRING_BENCH_RUNS)" EM_IR=$$(CURDIR)/build/signoff/$$(PAIRING_CONFIG_$(1))/ir $$(PAIRING_MAKE_OPTIONS_$(1)) \
	$$(addprefix -o $$(CURDIR)/$(PAIRING)/$(1)/,$$(PAIRING_BUILT))
PAIRED_SIGNOFF_STA_$(1) := build/signoff/$$(PAIRING_CONFIG_$(1))/timing/func/slow_1p08V_125C/sta.tsv

.PHONY: paired-$(1)-source paired-$(1)-synth paired-$(1)-layout paired-$(1)-checks paired-$(1)-signoff \
	paired-$(1)-timing-agreement paired-$(1)-timing-agreement-fault paired-$(1)-frozen-except \
	paired-$(1)-frozen-except-fault paired-$(1)-integration-tables

# PATCHED COPY
# The copy of the base release with the pairing patch, updated by content as the base copies are.
$(PAIRING)/$(1)/stamps/source.sum: $$(PAIRING_BASE_STAMP_$(1)) $$(PAIRING_BASE_READY_$(1)) $(PAIRING_PATCH) FORCE
	$$(stamp)

paired-$(1)-source: $(PAIRING)/$(1)/src/ready

$(PAIRING)/$(1)/src/ready $(PAIRING)/$(1)/src/layout.sum &: $(PAIRING)/$(1)/stamps/source.sum
	rm -rf $(PAIRING)/$(1)/staging
	mkdir -p $(PAIRING)/$(1)/staging $(PAIRING)/$(1)/src $(PAIRING)/$(1)/work
	rsync -rlp --exclude /build --exclude /patched --exclude /ready $$(PAIRING_BASE_SOURCE_$(1))/ $(PAIRING)/$(1)/staging/
	patch -p1 --no-backup-if-mismatch -d $(PAIRING)/$(1)/staging < $(PAIRING_PATCH)
	rsync -rlp --checksum --delete --exclude /build --exclude /ready $(PAIRING)/$(1)/staging/ $(PAIRING)/$(1)/src/
	ln -sfn ../work $(PAIRING)/$(1)/src/build
	cd $(PAIRING)/$(1)/src && sha256sum rtl/* model/* tb/* constraints/* flow/settings.tcl tools/synth.tcl > ready
	cd $(PAIRING)/$(1)/src && sha256sum constraints/* flow/* eco/pairing.tcl tools/layout.tcl > layout.sum.new && \
		if cmp -s layout.sum.new layout.sum; then rm layout.sum.new; else mv layout.sum.new layout.sum; fi

# SYNTHESIS
# The mended RTL, for the sign-off's equivalence, by the base release's own synthesis script.
paired-$(1)-synth: $(PAIRING)/$(1)/synth.v

$(PAIRING)/$(1)/synth.v: $(PAIRING)/$(1)/src/ready
	$$(MAKE) -C $(PAIRING)/$(1)/src FLOW=$$(CURDIR)/$(PAIRING)/$(1) synth

# ECO STAGE
# The stage runs in the copy, so that it reads the base release's own settings and constraints.
$(PAIRING)/$(1)/stamps/eco.sum: $$(PAIRING_BASE_FLOW_$(1))/10_final.odb $$(PAIRING_BASE_FLOW_$(1))/9_eco_max.spef \
		$$(PAIRING_BASE_FLOW_$(1))/9_eco_min.spef $(PAIRING)/pairing_logic.v $(PAIRING)/$(1)/src/layout.sum FORCE
	$$(stamp)

$(PAIRING)/$(1)/9_eco.odb $(PAIRING)/$(1)/9_eco.def &: $(PAIRING)/$(1)/stamps/eco.sum
	@mkdir -p $(PAIRING)/$(1)/logs
	cd $(PAIRING)/$(1)/src && SECONDS=0 && FLOW_BUILD=$$(CURDIR)/$(PAIRING)/$(1) \
		ECO_START_ODB=$$(CURDIR)/$$(PAIRING_BASE_FLOW_$(1))/10_final.odb ECO_START_STEM=$$(CURDIR)/$$(PAIRING_BASE_FLOW_$(1))/9_eco \
		ECO_NETLIST=$$(CURDIR)/$(PAIRING)/pairing_logic.v $$(LAYOUT) eco/pairing.tcl > $$(CURDIR)/$(PAIRING)/$(1)/logs/eco.log 2>&1 || \
		{ tail -20 $$(CURDIR)/$(PAIRING)/$(1)/logs/eco.log; exit 1; }; echo "eco $$$$SECONDS s" >> $$(CURDIR)/$(PAIRING)/$(1)/logs/times.txt
	grep '^eco:\|^scan:' $(PAIRING)/$(1)/logs/eco.log

$(PAIRING)/$(1)/stamps/extract.sum: $(PAIRING)/$(1)/9_eco.def $(PAIRING)/$(1)/src/layout.sum FORCE
	$$(stamp)

$(PAIRING)/$(1)/9_eco.spef $(PAIRING)/$(1)/9_eco_max.spef $(PAIRING)/$(1)/9_eco_min.spef &: $(PAIRING)/$(1)/stamps/extract.sum
	cd $(PAIRING)/$(1)/src && SECONDS=0 && EXTRACT_DEF=$$(CURDIR)/$(PAIRING)/$(1)/9_eco.def EXTRACT_STEM=$$(CURDIR)/$(PAIRING)/$(1)/9_eco \
		openroad -no_init -exit flow/extract.tcl > $$(CURDIR)/$(PAIRING)/$(1)/logs/extract.log 2>&1 || \
		{ tail -20 $$(CURDIR)/$(PAIRING)/$(1)/logs/extract.log; exit 1; }; echo "extract $$$$SECONDS s" >> $$(CURDIR)/$(PAIRING)/$(1)/logs/times.txt
	grep '^extract:' $(PAIRING)/$(1)/logs/extract.log

$(PAIRING)/$(1)/stamps/final.sum: $(PAIRING)/$(1)/9_eco.odb $(PAIRING)/$(1)/9_eco_max.spef $(PAIRING)/$(1)/9_eco_min.spef \
		$(PAIRING)/$(1)/src/layout.sum FORCE
	$$(stamp)

$(PAIRING)/$(1)/10_final.odb $(PAIRING)/$(1)/10_final.def $(PAIRING)/$(1)/10_final.v &: $(PAIRING)/$(1)/stamps/final.sum
	cd $(PAIRING)/$(1)/src && SECONDS=0 && FLOW_BUILD=$$(CURDIR)/$(PAIRING)/$(1) $$(LAYOUT) flow/final.tcl \
		> $$(CURDIR)/$(PAIRING)/$(1)/logs/final.log 2>&1 || { tail -20 $$(CURDIR)/$(PAIRING)/$(1)/logs/final.log; exit 1; }; \
		echo "final $$$$SECONDS s" >> $$(CURDIR)/$(PAIRING)/$(1)/logs/times.txt
	cat $(PAIRING)/$(1)/final_summary.rpt

$(PAIRING)/$(1)/10_final%spef: $(PAIRING)/$(1)/9_eco%spef
	cp $$< $$@

$(PAIRING)/$(1)/final.def: $(PAIRING)/$(1)/10_final.def
	cp $$< $$@

$(PAIRING)/$(1)/final.gds: $(PAIRING)/$(1)/10_final.def flow/gds.py
	SECONDS=0; klayout -zz -rd lyt=$$(PLATFORM)/sg13g2.lyt -rd layer_map=$$(PLATFORM)/sg13g2.map \
		-rd lefs="$$(GDS_LEFS)" -rd cells="$$(GDS_CELLS)" -rd design=$$< -rd output=$$@ \
		-r flow/gds.py > $(PAIRING)/$(1)/logs/gds.log 2>&1 || { tail -20 $(PAIRING)/$(1)/logs/gds.log; exit 1; }; \
		echo "gds $$$$SECONDS s" >> $(PAIRING)/$(1)/logs/times.txt
	grep '^gds:' $(PAIRING)/$(1)/logs/gds.log

$(PAIRING)/$(1)/10_final.png: $(PAIRING)/$(1)/10_final.def flow/picture.tcl
	PICTURE_DEF=$$< PICTURE_PNG=$$@ QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit flow/picture.tcl > $(PAIRING)/$(1)/logs/picture.log 2>&1
	test -s $$@

# The picture of the whole die with the added cells circled.
$(PAIRING)/$(1)/10_final_marked.png: $(PAIRING)/$(1)/10_final.def $$(PAIRING_BASE_FLOW_$(1))/10_final.def eco/picture.tcl eco/marks.py
	FLOW_BUILD=$(PAIRING)/$(1) PICTURE_DEF=$$< PICTURE_PNG=$(PAIRING)/$(1)/10_final_die.png QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit eco/picture.tcl > $(PAIRING)/$(1)/logs/marked_picture.log 2>&1
	python3 eco/marks.py $$< $$(PAIRING_BASE_FLOW_$(1))/10_final.def $$$$(identify -format '%w %h' $(PAIRING)/$(1)/10_final_die.png) \
		> $(PAIRING)/$(1)/marks.txt
	convert $(PAIRING)/$(1)/10_final_die.png -fill none -stroke white -strokewidth 2 \
		-draw "$$$$(tr '\n' ' ' < $(PAIRING)/$(1)/marks.txt)" $$@

paired-$(1)-layout: $(PAIRING)/$(1)/final.gds $(PAIRING)/$(1)/final.def $(PAIRING)/$(1)/10_final.png \
	$(PAIRING)/$(1)/10_final_marked.png $(PAIRING)/$(1)/10_final.spef $(PAIRING)/$(1)/10_final_max.spef \
	$(PAIRING)/$(1)/10_final_min.spef

# CHECKS OF THE MENDED LAYOUT
# The project's own checks, run in the copy against the ECO layout, as for the base release.
paired-$(1)-checks: $(PAIRING)/$(1)/src/ready
	$$(PAIRED_MAKE_$(1)) model-test factor-bench
	$$(PAIRED_MAKE_$(1)) check-scan check-reset check-views check-sdc
	$$(PAIRED_MAKE_$(1)) check-scan-fault check-reset-fault check-views-fault check-sdc-fault check-slot-fault
	$$(PAIRED_MAKE_$(1)) power-checks
	$$(PAIRED_MAKE_$(1)) handoff
	$$(PAIRED_MAKE_$(1)) power-up-states
	$$(PAIRED_MAKE_$(1)) power-up-states-fault
	$$(PAIRED_MAKE_$(1)) sim-power-up
	$$(PAIRED_MAKE_$(1)) sim-power-up-fault

# The [frozen] exceptions must be exactly what scripts/frozen_except.py prints from the ECO stage's list of
# touched cells. The bad input is the configuration with its first exception dropped.
paired-$(1)-frozen-except: $(PAIRING)/$(1)/9_eco.odb signoff/$$(PAIRING_CONFIG_$(1)).toml scripts/frozen_except.py
	python3 scripts/frozen_except.py $(PAIRING)/$(1)/pairing_touched.txt > $(PAIRING)/$(1)/except_listed.txt
	$$(call MMSE_EXCEPT,signoff/$$(PAIRING_CONFIG_$(1)).toml) > $(PAIRING)/$(1)/except_configured.txt
	diff $(PAIRING)/$(1)/except_listed.txt $(PAIRING)/$(1)/except_configured.txt
	@echo "frozen exceptions: $$$$(wc -l < $(PAIRING)/$(1)/except_listed.txt) entries, as the ECO stage listed them"

paired-$(1)-frozen-except-fault: paired-$(1)-frozen-except
	awk '/^except = \[/ { print; getline; next } { print }' signoff/$$(PAIRING_CONFIG_$(1)).toml > $(PAIRING)/$(1)/except_dropped.toml
	$$(call MMSE_EXCEPT,$(PAIRING)/$(1)/except_dropped.toml) > $(PAIRING)/$(1)/except_dropped.txt
	$$(call expect_failure,diff -q $(PAIRING)/$(1)/except_listed.txt $(PAIRING)/$(1)/except_dropped.txt,the exception check)

# The worst setup endpoints of the sign-off at the slow corner beside the flow's final figure for each, and the
# same table on a flow report with a line that it can't read, which must fail.
paired-$(1)-timing-agreement: scripts/endpoint_table.py
	python3 scripts/endpoint_table.py $(PAIRING)/$(1)/final_endpoints.rpt $$(PAIRED_SIGNOFF_STA_$(1)) 20 \
		> $(PAIRING)/$(1)/timing_agreement.rst
	cat $(PAIRING)/$(1)/timing_agreement.rst

paired-$(1)-timing-agreement-fault: scripts/endpoint_table.py tests/cases/endpoint_unparsed.sed
	sed -f tests/cases/endpoint_unparsed.sed $(PAIRING)/$(1)/final_endpoints.rpt > $(PAIRING)/$(1)/endpoints_unparsed.rpt
	$$(call expect_failure,python3 scripts/endpoint_table.py $(PAIRING)/$(1)/endpoints_unparsed.rpt \
		$$(PAIRED_SIGNOFF_STA_$(1)) 20 > $(PAIRING)/$(1)/logs/endpoints_unparsed.log 2>&1,the endpoint table)
	grep 'unparsed line' $(PAIRING)/$(1)/logs/endpoints_unparsed.log

# INTEGRATION TABLES
# The tables of the mended layout, written in its copy with the chains from the ECO stage's log and collected
# into doc/generated/paired_$(1), and its power table, written here from the copy's power results at the
# release's period, as for the grade.
paired-$(1)-integration-tables: $(PAIRING)/$(1)/src/ready
	$$(PAIRED_MAKE_$(1)) SCAN_STITCH_LOG=$$(CURDIR)/$(PAIRING)/$(1)/logs/eco.log \
		integration-tables integration-tables-fault power-report
	mkdir -p doc/generated/paired_$(1)
	for table in clock keepout pins scan supply; do \
		sed "s|$$(CURDIR)/||g" $(PAIRING)/$(1)/src/doc/generated/$$$$table.rst > doc/generated/paired_$(1)/$$$$table.rst; done
	tclsh scripts/power/power_report.tcl \
		-plusargs "$$(subst +period_ns=$$(PERIOD_NS),+period_ns=$$(PAIRING_PERIOD_$(1)),$$(POWER_PLUSARGS))" -run $$(RUN_NAME) \
		-report $(PAIRING)/$(1)/power_report.rpt -rst $(PAIRING)/$(1)/power.rst \
		$$(foreach load,full:workload partial:partial idle:idle,$$(subst :, ,$$(load)) $(PAIRING)/$(1)/work/power/$$(lastword $$(subst :, ,$$(load))))
	sed "s|$$(CURDIR)/||g" $(PAIRING)/$(1)/power.rst > doc/generated/paired_$(1)/power.rst
	grep -q '$(PAIRING)/$(1)/10_final.v' doc/generated/paired_$(1)/power.rst
	grep -q '+period_ns=$$(PAIRING_PERIOD_$(1))' doc/generated/paired_$(1)/power.rst

paired-$(1)-signoff: paired-$(1)-layout $(PAIRING)/$(1)/synth.v
	signoff run signoff/$$(PAIRING_CONFIG_$(1)).toml $$(SIGNOFF_OPTIONS)

# Any other target of the project runs in the copy as make paired-$(1)-TARGET.
paired-$(1)-%: $(PAIRING)/$(1)/src/ready
	$$(PAIRED_MAKE_$(1)) $$*
endef

$(foreach release,$(PAIRING_RELEASES),$(eval $(call pairing_release,$(release))))

# RELEASES REBUILT
# The ECOs start from the routed 1.1 and 1.2 databases, which must come out as they were signed off, and each
# mended layout must come out as it was signed off in run r30. The bad input is a copy with one line added.
RELEASE_1_2_DEF_SHA256 := 1943349713d51ce527fd3489906f6a1c8b0f6db371cc2b36b6de5402576a7a33
RELEASE_1_1_1_DEF_SHA256 := d5ead27d5f4edbb8e6dec7c49b4bf3fa3a6f84a0fc8fc2f6096a47b147528d1b
RELEASE_1_2_1_DEF_SHA256 := a97fa6997d146d1a502d0f9dd2d92f4921270d3122f3dc48e3d56c166f02694e
RELEASE_DEF_1.2 := $(GRADE_FLOW)/10_final.def
RELEASE_DEF_1.1.1 := $(PAIRING)/mmse/10_final.def
RELEASE_DEF_1.2.1 := $(PAIRING)/grade/10_final.def
RELEASE_SHA256_1.2 := $(RELEASE_1_2_DEF_SHA256)
RELEASE_SHA256_1.1.1 := $(RELEASE_1_1_1_DEF_SHA256)
RELEASE_SHA256_1.2.1 := $(RELEASE_1_2_1_DEF_SHA256)

.PHONY: check-release-1.2 check-release-1.2-fault check-release-1.1.1 check-release-1.1.1-fault \
	check-release-1.2.1 check-release-1.2.1-fault
check-release-1.2 check-release-1.1.1 check-release-1.2.1: check-release-%:
	echo "$(RELEASE_SHA256_$*)  $(RELEASE_DEF_$*)" | sha256sum --check

check-release-1.2-fault check-release-1.1.1-fault check-release-1.2.1-fault: check-release-%-fault:
	@mkdir -p $(PAIRING)
	{ echo '# a line that release $* does not have'; cat $(RELEASE_DEF_$*); } > $(PAIRING)/changed_$*.def
	$(call expect_failure,echo "$(RELEASE_SHA256_$*)  $(PAIRING)/changed_$*.def" | sha256sum --check --status,\
		the release $* check)

# SIGN-OFF CHAINS
# Each mended release: the layouts that its ECO starts from and its own layout against their signed-off DEFs,
# the frozen exceptions, the project's own checks and integration tables, the sign-off under the lock, and the
# checks that read the sign-off's results. The electromigration check and its bad inputs run one after the other,
# because both write the check's log.
.PHONY: signoff-release-1.1.1 signoff-release-1.2.1 paired-ci
signoff-release-1.1.1: paired-mmse-layout paired-mmse-synth
	$(MAKE) check-release-1.0 check-release-1.0-fault check-release-1.1 check-release-1.1-fault
	$(MAKE) check-release-1.1.1 check-release-1.1.1-fault
	$(MAKE) paired-mmse-frozen-except paired-mmse-frozen-except-fault
	$(MAKE) paired-mmse-checks
	$(MAKE) paired-mmse-integration-tables
	$(SIGNOFF_LOCK) signoff run signoff/$(PAIRING_CONFIG_mmse).toml $(SIGNOFF_OPTIONS)
	$(MAKE) paired-mmse-timing-agreement paired-mmse-timing-agreement-fault
	$(MAKE) paired-mmse-check-em
	$(MAKE) paired-mmse-check-em-fault

signoff-release-1.2.1: paired-grade-layout paired-grade-synth
	$(MAKE) check-release-1.2 check-release-1.2-fault check-release-1.2.1 check-release-1.2.1-fault
	$(MAKE) check-grade-pins check-grade-pins-fault
	$(PAIRED_MAKE_grade) check-abstract check-abstract-fault ABSTRACT_REFERENCE=$(CURDIR)/$(PAIRING)/mmse/views/$(TOP).lef
	$(MAKE) paired-grade-frozen-except paired-grade-frozen-except-fault
	$(MAKE) paired-grade-checks
	$(MAKE) paired-grade-integration-tables
	$(SIGNOFF_LOCK) signoff run signoff/$(PAIRING_CONFIG_grade).toml $(SIGNOFF_OPTIONS)
	$(MAKE) paired-grade-timing-agreement paired-grade-timing-agreement-fault
	$(MAKE) paired-grade-check-em
	$(MAKE) paired-grade-check-em-fault

# CI runs the mended configurations' lock, design and bench checks and the patched model's self-test.
paired-ci: paired-mmse-source paired-grade-source
	signoff run signoff/$(PAIRING_CONFIG_mmse).toml --only lock,design,bench --out build/signoff/ci_mmse_paired
	signoff run signoff/$(PAIRING_CONFIG_grade).toml --only lock,design,bench --out build/signoff/ci_grade_paired
	$(PAIRED_MAKE_mmse) model-test
