# SPARE CELLS
# The list of each level's spares is written from its routed database and must match the copy in
# doc/spares, which later metal-only fixes start from. The spread check reads the routed DEFs. The levels'
# files are named by their absolute paths, so that make takes them as plain files and never runs the
# levels' own rules for these checks.
SPARE_DIR ?= build/spares
SPARE_BAD_DIR ?= build/spares_bad
SPARE_DOC_DIR ?= doc/spares
SPARE_PLAN ?= flow/spares.txt
SPARE_LEVELS := dpd_lane dpd_top
SPARE_DB_dpd_lane ?= $(abspath build/dpd_lane/6_eco.odb)
SPARE_DB_dpd_top ?= $(abspath build/dpd_top/eco.odb)
SPARE_DEF_dpd_lane ?= $(abspath build/dpd_lane/final.def)
SPARE_DEF_dpd_top ?= $(abspath build/dpd_top/final.def)
SPARE_PYTHON := $(or $(PYTHON_EXE),python3)
SPARE_LISTS := $(foreach level,$(SPARE_LEVELS),$(SPARE_DIR)/$(level).csv)

# The search point defaults to the centre of the lane's register slice (u_regs.).
SPARE_X ?= 57.3
SPARE_Y ?= 102.1
SPARE_KIND ?= flop
SPARE_COUNT ?= 3

.PHONY: spare-list spare-list-check spare-spread spare-spread-bad spare-nearest spare-nearest-bad

# LISTS
# Rewritten on every call, since the list takes well under a second.
define spare_list
$(SPARE_DIR)/$(1).csv: $(SPARE_DB_$(1)) flow/spare_list.tcl flow/spares.txt FORCE
	@mkdir -p $$(@D)
	SPARE_DB=$(SPARE_DB_$(1)) SPARE_LEVEL=$(1) SPARE_LIST=$$@ $$(call layout,flow/spare_list.tcl,$(SPARE_DIR)/$(1)_list.log)
endef
$(foreach level,$(SPARE_LEVELS),$(eval $(call spare_list,$(level))))

spare-list: $(SPARE_LISTS)

spare-list-check: $(SPARE_LISTS)
	@status=0; \
	for level in $(SPARE_LEVELS); do \
		if cmp -s $(SPARE_DOC_DIR)/$$level.csv $(SPARE_DIR)/$$level.csv; then \
			echo "PASS $$level: $(SPARE_DOC_DIR)/$$level.csv matches the routed database"; \
		else \
			echo "FAIL $$level: $(SPARE_DOC_DIR)/$$level.csv differs from $(SPARE_DIR)/$$level.csv"; \
			diff $(SPARE_DOC_DIR)/$$level.csv $(SPARE_DIR)/$$level.csv | head -10; \
			status=1; \
		fi; \
	done; \
	exit $$status

# SPREAD
# The bad run removes the spares of one kind around a spot, uses one spare, shrinks the distance, swaps a
# master and removes every spare, on copies of each level's DEF and plan.
spare-spread: $(SPARE_DEF_dpd_lane) $(SPARE_DEF_dpd_top) tests/spare_spread.py $(SPARE_PLAN)
	@mkdir -p $(SPARE_DIR)
	@status=0; \
	$(foreach level,$(SPARE_LEVELS),$(SPARE_PYTHON) tests/spare_spread.py $(level) $(SPARE_DEF_$(level)) \
		--plan $(SPARE_PLAN) > $(SPARE_DIR)/spread_$(level).log 2>&1 || status=1; \
		grep -v '^PASS' $(SPARE_DIR)/spread_$(level).log;) \
	exit $$status

spare-spread-bad: $(SPARE_DEF_dpd_lane) $(SPARE_DEF_dpd_top) tests/spare_spread.py tests/spare_spread_bad.sh $(SPARE_PLAN)
	PYTHON_EXE=$(SPARE_PYTHON) tests/spare_spread_bad.sh $(SPARE_BAD_DIR) $(SPARE_PLAN) \
		$(foreach level,$(SPARE_LEVELS),$(level) $(SPARE_DEF_$(level)))

# NEAREST FREE SPARES
SPARE_SEARCH = SPARE_X=$(SPARE_X) SPARE_Y=$(SPARE_Y) SPARE_KIND=$(SPARE_KIND) SPARE_COUNT=$(SPARE_COUNT)

spare-nearest: $(SPARE_DB_dpd_lane) $(SPARE_DB_dpd_top) flow/spare_nearest.tcl flow/spare_list.tcl flow/spares.txt
	@mkdir -p $(SPARE_DIR)
	@$(foreach level,$(SPARE_LEVELS),SPARE_DB=$(SPARE_DB_$(level)) SPARE_LEVEL=$(level) $(SPARE_SEARCH) \
		$(call layout,flow/spare_nearest.tcl,$(SPARE_DIR)/nearest_$(level).log) \
		&& sed -n '/^Nearest/,$$p' $(SPARE_DIR)/nearest_$(level).log;)

# $(call spare_nearest_bad,CASE,SETTINGS,MESSAGE): a search on the lane that must stop with the message
spare_nearest_bad = log=$(SPARE_DIR)/nearest_bad_$(1).log; \
	if ( SPARE_DB=$(SPARE_DB_dpd_lane) SPARE_LEVEL=dpd_lane $(SPARE_SEARCH) $(2) \
			$(call layout,flow/spare_nearest.tcl,$$log) ) > /dev/null; then \
		echo "FAIL $(1): the search ended without an error"; status=1; \
	elif grep -q 'spares: .*$(3)' $$log; then \
		echo "PASS $(1): $$(grep -o 'spares: .*' $$log)"; \
	else \
		echo "FAIL $(1): no message '$(3)' in $$log"; status=1; \
	fi;

spare-nearest-bad: $(SPARE_DB_dpd_lane) flow/spare_nearest.tcl flow/spare_list.tcl flow/spares.txt
	@mkdir -p $(SPARE_DIR)
	@status=0; \
	$(call spare_nearest_bad,unknown_kind,SPARE_KIND=latch,has no kind latch) \
	$(call spare_nearest_bad,outside_die,SPARE_X=-1,is outside the die) \
	$(call spare_nearest_bad,not_a_number,SPARE_Y=1O2,not a number) \
	exit $$status
