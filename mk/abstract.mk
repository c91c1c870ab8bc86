# ABSTRACT AGAINST THE RELEASED ONE
# A grade that replaces another on the chip must keep its outline, its supply pins on the grid and its keep-out,
# shape for shape. The sign-off's frozen pins leave the supply pins out, so this check covers them.
ABSTRACT_CHECK = $(CHECKS)/abstract
ABSTRACT_REFERENCE ?= build/mmse/views/$(TOP).lef
ABSTRACT_CANDIDATE ?= $(VIEWS)/$(TOP).lef
ABSTRACT_MATCH := python3 scripts/checks/abstract_match.py

.PHONY: check-abstract check-abstract-fault

check-abstract: $(ABSTRACT_REFERENCE) $(ABSTRACT_CANDIDATE) scripts/checks/abstract_match.py
	mkdir -p $(ABSTRACT_CHECK)
	$(ABSTRACT_MATCH) $(ABSTRACT_REFERENCE) $(ABSTRACT_CANDIDATE) > $(ABSTRACT_CHECK)/match.log || \
		{ cat $(ABSTRACT_CHECK)/match.log; exit 1; }
	cat $(ABSTRACT_CHECK)/match.log

# The reference with its westernmost VDD stripe one pitch west must fail on VDD alone.
check-abstract-fault: $(ABSTRACT_REFERENCE) scripts/checks/abstract_match.py tests/cases/abstract_vdd_shifted.awk
	rm -rf $(ABSTRACT_CHECK)/fault && mkdir -p $(ABSTRACT_CHECK)/fault
	awk -f tests/cases/abstract_vdd_shifted.awk $(ABSTRACT_REFERENCE) > $(ABSTRACT_CHECK)/fault/vdd_shifted.lef
	$(call expect_failure,$(ABSTRACT_MATCH) $(ABSTRACT_REFERENCE) $(ABSTRACT_CHECK)/fault/vdd_shifted.lef \
		> $(ABSTRACT_CHECK)/fault/vdd_shifted.log,the abstract check)
	grep '^FAIL  supply pin VDD (USE POWER): candidate lacks TopMetal1 RECT .*candidate adds TopMetal1 RECT' \
		$(ABSTRACT_CHECK)/fault/vdd_shifted.log
	grep -x 'FIGURE abstract_failed 1' $(ABSTRACT_CHECK)/fault/vdd_shifted.log
	@echo "abstract fault: the shifted VDD stripe failed as expected"
