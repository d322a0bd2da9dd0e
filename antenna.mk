# Strict antenna check across the partition boundary

BUILD ?= build
THREADS ?= 4
PDK_ROOT ?= /opt/pdk

ANTENNA_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_PYTHON ?= $(or $(PYTHON_EXE),python3)
ANTENNA_REPORTS = $(BUILD)/checks/final
ANTENNA_CASES = $(BUILD)/checks/cases/antenna

# The routed top takes about 12 minutes and 2 GB
ANTENNA_TIMEOUT_S ?= 10800

ANTENNA_CHECK = $(ANTENNA_PYTHON) scripts/checks/antenna_strict.py \
	--threads $(THREADS) --timeout $(ANTENNA_TIMEOUT_S)

# One level's routed layout: $(1) level, $(2) report name, $(3) its build
# folder where that is not the level's own name
define antenna_strict
	@mkdir -p $(ANTENNA_REPORTS)
	@$(ANTENNA_CHECK) --decks $(ANTENNA_DECKS) --gds $(BUILD)/$(or $(3),$(1))/final.gds --top $(1) --work $(ANTENNA_REPORTS)/$(2) \
		--lyrdb $(ANTENNA_REPORTS)/$(2).lyrdb > $(ANTENNA_REPORTS)/$(2).txt 2>&1; \
		status=$$?; cat $(ANTENNA_REPORTS)/$(2).txt; exit $$status
endef

# $(1) case, $(2) command, $(3) text that the failure must print
define antenna_case
	@if ( $(2) ) > $(ANTENNA_CASES)/$(1).txt 2>&1; then echo "$(1) passed but must fail"; cat $(ANTENNA_CASES)/$(1).txt; exit 1; fi
	@grep -qF "$(3)" $(ANTENNA_CASES)/$(1).txt || { echo "$(1) failed for another reason"; cat $(ANTENNA_CASES)/$(1).txt; exit 1; }
	@echo "check-antenna-strict-case: $(1) fails as it must"
endef

.PHONY: check-antenna-strict check-antenna-strict-eco check-antenna-strict-part check-antenna-strict-r32 \
	check-antenna-strict-case

check-antenna-strict:
	$(call antenna_strict,lpc_top,antenna_strict)

# The changed top of the metal-only change
check-antenna-strict-eco:
	$(call antenna_strict,lpc_top,antenna_strict_eco,lpc_top_eco)

# The derivative's routed top, with its two partitions
check-antenna-strict-r32:
	$(call antenna_strict,lpc_top_r32,antenna_strict_lpc_top_r32)

# The partition alone sees its pins open, so only the top run covers the nets across its edge
check-antenna-strict-part:
	$(call antenna_strict,lpc_part,antenna_strict_lpc_part)

# Bad inputs: gates with long wires, a missing top cell and a deck that has moved on
check-antenna-strict-case:
	@rm -rf $(ANTENNA_CASES)
	@mkdir -p $(ANTENNA_CASES)
	$(ANTENNA_PYTHON) tests/cases/antenna_bad.py --out $(ANTENNA_CASES)/antenna_bad.gds
	$(call antenna_case,antenna_bad,$(ANTENNA_CHECK) --decks $(ANTENNA_DECKS) --gds $(ANTENNA_CASES)/antenna_bad.gds --top antenna_bad \
		--work $(ANTENNA_CASES)/antenna_bad --lyrdb $(ANTENNA_CASES)/antenna_bad.lyrdb,FAIL  strict antenna: 12 markers on 2 gates)
	@grep -qF "FAIL  Ant.b_Metal2 (Metal2) at (10.50, 30.50)" $(ANTENNA_CASES)/antenna_bad.txt \
		|| { echo "antenna_bad: the gate whose diode joins on Metal3 has no marker"; exit 1; }
	$(call antenna_case,antenna_no_top,$(ANTENNA_CHECK) --decks $(ANTENNA_DECKS) --gds $(ANTENNA_CASES)/antenna_bad.gds --top no_such_cell \
		--work $(ANTENNA_CASES)/antenna_no_top --lyrdb $(ANTENNA_CASES)/antenna_no_top.lyrdb,KLayout ended with status 1)
	@sed 's/area(#{var})/area(#{layer})/' $(ANTENNA_DECKS)/antenna.drc > $(ANTENNA_CASES)/antenna.drc
	$(call antenna_case,antenna_deck_changed,$(ANTENNA_CHECK) --decks $(ANTENNA_CASES) \
		--gds $(ANTENNA_CASES)/antenna_bad.gds --top antenna_bad --work $(ANTENNA_CASES)/antenna_deck_changed \
		--lyrdb $(ANTENNA_CASES)/antenna_deck_changed.lyrdb,the edit 'layer area without diode' matches 0 places)
