# Electromigration of every level at both grades: supply grid and signal nets
# at the fast corner's currents, against the kit's DC limits derated to 125 C

EM_SOLVER ?= openroad
EM_VOLTS = 1.32
EM_CORNER = fast_1p32V_m40C
EM_NETS = VDD VSS
EM_SIGNAL_NETS = 500
EM_TIMEOUT_S ?= 1200
EM_REPORTS = $(CHECK_REPORTS)/em
EM_WORK ?= $(EM_REPORTS)/sessions
EM_TECH_LEF = $(TECH_LEF)
EM_JUDGE = $(PYTHON) scripts/checks/em_judge.py

# $(1) level, $(2) grade
em_config = $(call grade_signoff,$(1),$(2))
em_dir = $(EM_WORK)/$(call em_config,$(1),$(2))
em_run = $(BUILD)/signoff/$(call em_config,$(1),$(2))
em_libs = $(call corner_libs,$(EM_CORNER)) $(if $(filter lpc_part,$(1)),,$(BUILD)/lpc_part/views/lpc_part_fast.lib)
em_inputs = $(call check_def,$(1)) $(call level_lefs,$(1)) $(call em_libs,$(1)) \
	$(call em_run,$(1),$(2))/parasitics/$(EM_CORNER).spef $(call em_run,$(1),$(2))/activity/activity.tcl \
	$(call em_run,$(1),$(2))/parasitics/slow_1p08V_125C.spef

# A top's solver would draw each partition's current at the middle of every
# supply pin, one node a pin shape, and so crowd it onto the straps near the
# partition's centre. The tops therefore read a copy of the partition's LEF
# whose supply pins are cut into pieces of about 12 um, a quarter of the
# TopMetal2 strap pitch, so that the current is drawn along the whole pin.
EM_PIN_PIECE_UM = 12
EM_PARTITION_LEF = $(EM_WORK)/lpc_part_pieces.lef
em_lefs = $(if $(filter lpc_part,$(1)),$(call level_lefs,$(1)),\
	$(patsubst %/lpc_part/views/lpc_part.lef,$(EM_PARTITION_LEF),$(call level_lefs,$(1))))

# One session; a top reads the power of its grade's partition session
define em_session
( rm -rf $(call em_dir,$(1),$(2)) && mkdir -p $(call em_dir,$(1),$(2)) && \
	EM_OUT=$(call em_dir,$(1),$(2)) EM_VOLTS=$(EM_VOLTS) EM_NETS="$(EM_NETS)" \
	EM_LEFS="$(call em_lefs,$(1))" EM_LIBS="$(call em_libs,$(1))" EM_DEF=$(call check_def,$(1)) \
	EM_SDC=constraints/$(1)_func$(grade_suffix_$(2)).sdc \
	EM_SPEF=$(call em_run,$(1),$(2))/parasitics/$(EM_CORNER).spef \
	EM_ACTIVITY=$(call em_run,$(1),$(2))/activity/activity.tcl \
	$(if $(filter lpc_part,$(1)),,EM_PARTITION=lpc_part EM_PARTITION_POWER=$(call em_dir,lpc_part,$(2))/power_w.txt) \
	timeout $(EM_TIMEOUT_S) $(EM_SOLVER) -no_init -no_splash -threads $(THREADS) -exit scripts/checks/em.tcl \
	> $(EM_WORK)/$(call em_config,$(1),$(2)).log 2>&1 \
	|| { echo "$(call em_config,$(1),$(2)): session failed"; tail -3 $(EM_WORK)/$(call em_config,$(1),$(2)).log; } )
endef

# Both grades of a level side by side
define em_level
{ $(foreach grade,$(GRADES),$(call em_session,$(1),$(grade)) &) wait; };
endef

define em_judged
$(EM_JUDGE) --level $(call em_config,$(1),$(2)) --dir $(call em_dir,$(1),$(2)) --tech-lef $(EM_TECH_LEF) \
	--def $(call check_def,$(1)) --volts $(EM_VOLTS) --nets $(EM_NETS) --top $(EM_SIGNAL_NETS) \
	--spef $(call em_run,$(1),$(2))/parasitics/$(EM_CORNER).spef \
	--spef $(call em_run,$(1),$(2))/parasitics/slow_1p08V_125C.spef \
	> $(EM_REPORTS)/$(call em_config,$(1),$(2)).txt 2>&1 || status=1; cat $(EM_REPORTS)/$(call em_config,$(1),$(2)).txt;
endef

.PHONY: check-em check-em-cases

# The partition first, whose power the tops take; every configuration is
# judged before the target fails
check-em:
	@[ "$(CHECK_STAGE)" = final ] || { echo "check-em reads the routed layouts and their sign-off runs: CHECK_STAGE=final"; exit 1; }
	$(call need,$(EM_TECH_LEF) $(foreach level,$(LEVELS),$(foreach grade,$(GRADES),$(call em_inputs,$(level),$(grade)))))
	@rm -rf $(EM_REPORTS) && mkdir -p $(EM_REPORTS) $(EM_WORK)
	$(PYTHON) scripts/checks/em_split_pins.py $(BUILD)/lpc_part/views/lpc_part.lef --step $(EM_PIN_PIECE_UM) \
		--out $(EM_PARTITION_LEF)
	@start=$$(date +%s); $(foreach level,$(LEVELS),$(call em_level,$(level))) \
		echo "sessions took $$(( $$(date +%s) - start )) s" > $(EM_REPORTS)/time.txt
	@status=0; $(foreach level,$(LEVELS),$(foreach grade,$(GRADES),$(call em_judged,$(level),$(grade)))) \
		cat $(EM_REPORTS)/time.txt; exit $$status

# The judge on its bad inputs: a strap narrowed below its current, a strap
# whose vias draw more than it carries when fed at one point, a limit
# cut below the worst current, a layer with no limit, a clock net with no
# activity, a session that did not finish, a missing and a corrupt report,
# a session without its settings, and a clock net whose whole charge is
# over the limit of its narrowest wire (its via on Metal1 is no Metal1 wire)
EM_CASES = $(CHECK_CASES)/em
EM_CASE_JUDGE = $(EM_JUDGE) --def /dev/null --volts $(EM_VOLTS) --nets VDD
em_grid_case = $(EM_CASE_JUDGE) --level $(1) --dir $(2) --tech-lef $(or $(3),$(EM_TECH_LEF)) --skip-signals

check-em-cases:
	@rm -rf $(EM_CASES) && mkdir -p $(EM_CASES)
	$(call judged,$(EM_CASES)/good.log,$(call em_grid_case,em_grid,tests/cases/em_grid))
	$(call own_case,em_strap_narrow,$(call em_grid_case,em_strap_narrow,tests/cases/em_strap_narrow),width 0.600 um: 0.5000 mA of 0.3978 mA)
	@awk '/^LAYER Metal5/ { metal5 = 1 } /^END Metal5/ { metal5 = 0 } \
		metal5 && /DCCURRENTDENSITY/ { sub(/AVERAGE [0-9.]+/, "AVERAGE 0.5") } { print }' $(EM_TECH_LEF) > $(EM_CASES)/limit_cut.lef
	$(call own_case,em_strap_feed,$(call em_grid_case,em_strap_feed,tests/cases/em_strap_feed),fed at one point: 0.5000 mA of 0.3978 mA)
	$(call own_case,em_limit_cut,$(call em_grid_case,em_limit_cut,tests/cases/em_grid,$(EM_CASES)/limit_cut.lef),width 2.400 um: 0.5000 mA of 0.3978 mA)
	@awk '/^LAYER Via4/ { via4 = 1 } /^END Via4/ { via4 = 0 } !(via4 && /DCCURRENTDENSITY/)' $(EM_TECH_LEF) > $(EM_CASES)/no_limit.lef
	$(call own_case,em_no_limit,$(call em_grid_case,em_no_limit,tests/cases/em_grid,$(EM_CASES)/no_limit.lef),layer Via4 has no DCCURRENTDENSITY AVERAGE)
	$(call own_case,em_clock_idle,$(EM_CASE_JUDGE) --level em_clock_idle --dir tests/cases/em_clock_idle \
		--tech-lef $(EM_TECH_LEF),clock net clknet_leaf_3_clk has no activity)
	$(call own_case,em_clock_heavy,$(EM_CASE_JUDGE) --level em_clock_heavy --dir tests/cases/em_clock_heavy \
		--tech-lef $(EM_TECH_LEF) --def tests/cases/em_clock_heavy/level.def,OVER   2.5485  Metal2    clock clknet_0_clk)
	@! grep -q " Metal1 " $(CHECK_CASES)/em_clock_heavy.log || { echo "em_clock_heavy: a via alone was taken as a Metal1 wire"; exit 1; }
	@cp -r tests/cases/em_grid $(EM_CASES)/unfinished && rm $(EM_CASES)/unfinished/done
	$(call own_case,em_unfinished,$(call em_grid_case,em_unfinished,$(EM_CASES)/unfinished),did not finish (no done mark))
	@cp -r tests/cases/em_grid $(EM_CASES)/missing && rm $(EM_CASES)/missing/VDD.current.csv
	$(call own_case,em_missing,$(call em_grid_case,em_missing,$(EM_CASES)/missing),VDD.current.csv: No such file)
	@cp -r tests/cases/em_grid $(EM_CASES)/corrupt && echo "Metal5,10.0000,11.2000,Metal5,50.0000,11.2000,-nan(ind)x" >> $(EM_CASES)/corrupt/VDD.current.csv
	$(call own_case,em_corrupt,$(call em_grid_case,em_corrupt,$(EM_CASES)/corrupt),VDD.current.csv:6: cannot read '-nan(ind)x')
	$(call own_case,em_pins_none,$(PYTHON) scripts/checks/em_split_pins.py $(EM_TECH_LEF) --step $(EM_PIN_PIECE_UM) \
		--out $(EM_CASES)/pieces.lef,no supply pin rectangle to cut)
	$(call own_case,em_session_unset,EM_OUT=$(EM_CASES)/session $(EM_SOLVER) -no_init -no_splash -exit scripts/checks/em.tcl,EM_VOLTS is not set)
