# HAND-OFF
# Every view that chip integration reads, made from the last databases of both levels into one folder,
# with a manifest of hashes. HANDOFF_TOP and HANDOFF_LANE name the folders of the levels; the database
# and the log of the stage that wrote it can be named apart, for a build that ends at routing.
HANDOFF_DIR ?= build/handoff
HANDOFF_WORK ?= $(HANDOFF_DIR)_work
HANDOFF_TOP ?= build/dpd_top
HANDOFF_LANE ?= build/dpd_lane
HANDOFF_TOP_DB ?= $(HANDOFF_TOP)/eco.odb
HANDOFF_TOP_LOG ?= $(HANDOFF_TOP)/eco.log
HANDOFF_LANE_DB ?= $(HANDOFF_LANE)/6_eco.odb
HANDOFF_LANE_LOG ?= $(HANDOFF_LANE)/6_eco.log

# The levels' files are named by their absolute paths. Make then takes them as plain files and never runs
# the levels' own rules for the hand-off: a view older than its database stops the hand-off instead.
override HANDOFF_TOP := $(abspath $(HANDOFF_TOP))
override HANDOFF_LANE := $(abspath $(HANDOFF_LANE))
override HANDOFF_TOP_DB := $(abspath $(HANDOFF_TOP_DB))
override HANDOFF_LANE_DB := $(abspath $(HANDOFF_LANE_DB))
HANDOFF_PHY_VIEWS := $(abspath $(PHY_VIEWS))
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_PYTHON := $(or $(PYTHON_EXE),python3)

# The top's models are of functional mode. The lane's are written as its own views are, from the
# constraints without a mode.
HANDOFF_ENV_dpd_top := HANDOFF_LEVEL=dpd_top HANDOFF_DB=$(HANDOFF_TOP_DB) HANDOFF_SDC=constraints/dpd_top.sdc \
	HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_LANE_VIEWS=$(HANDOFF_DIR)/dpd_lane LANE_LEF=$(HANDOFF_DIR)/dpd_lane/dpd_lane.lef
HANDOFF_ENV_dpd_lane := HANDOFF_LEVEL=dpd_lane HANDOFF_DB=$(HANDOFF_LANE_DB) HANDOFF_SDC=constraints/dpd_lane.sdc \
	HANDOFF_WORK=$(HANDOFF_WORK)
HANDOFF_CORNER_ENV_dpd_top := SIGNOFF_MODE=func SDC_NO_DRIVERS=1
HANDOFF_CORNER_ENV_dpd_lane := SDC_NO_DRIVERS=1

HANDOFF_INPUTS_dpd_top := $(HANDOFF_TOP_DB) constraints/dpd_top.sdc flow/handoff_views.tcl flow/top_lefs.tcl \
	$(HANDOFF_PHY_VIEWS) $(HANDOFF_DIR)/dpd_lane/dpd_lane.lef tools/tools.mk
HANDOFF_INPUTS_dpd_lane := $(HANDOFF_LANE_DB) constraints/dpd_lane.sdc flow/handoff_views.tcl \
	flow/lane_libraries.tcl tools/tools.mk

# A session of the top reads the lane's model of its corner; the modes take SS.
$(foreach corner,$(HANDOFF_CORNERS),$(eval HANDOFF_LANE_MODEL_dpd_top_$(corner) := $(HANDOFF_DIR)/dpd_lane/dpd_lane_$(corner).lib))
$(foreach mode,$(HANDOFF_MODES),$(eval HANDOFF_LANE_MODEL_dpd_top_$(mode) := $(HANDOFF_DIR)/dpd_lane/dpd_lane_ss.lib))

# $(call handoff_level,LEVEL): a timing model and parasitics a corner, and constraints a mode, each from a
# session of its own; the netlist comes with the functional constraints.
define handoff_level
$(foreach view,$(HANDOFF_CORNERS) $(HANDOFF_MODES),
$(call content_stamp,$(HANDOFF_WORK)/$(1)_$(view).stamp,$(HANDOFF_INPUTS_$(1)) $(HANDOFF_LANE_MODEL_$(1)_$(view)),$(HANDOFF_ENV_$(1)) $(view)))

$(HANDOFF_DIR)/$(1)/$(1)_%.lib $(HANDOFF_DIR)/$(1)/$(1)_%.spef: $(HANDOFF_WORK)/$(1)_%.stamp
	@mkdir -p $$(@D)
	$(HANDOFF_ENV_$(1)) $(HANDOFF_CORNER_ENV_$(1)) HANDOFF_OUT=$$(@D) HANDOFF_VIEW=$$* \
		$$(call layout,flow/handoff_views.tcl,$(HANDOFF_WORK)/$(1)_$$*.log)

$(HANDOFF_DIR)/$(1)/$(1)_func.sdc $(HANDOFF_DIR)/$(1)/$(1).v &: $(HANDOFF_WORK)/$(1)_func.stamp
	@mkdir -p $$(@D)
	$(HANDOFF_ENV_$(1)) SIGNOFF_MODE=func HANDOFF_OUT=$$(@D) HANDOFF_VIEW=func \
		$$(call layout,flow/handoff_views.tcl,$(HANDOFF_WORK)/$(1)_func.log)

$(HANDOFF_DIR)/$(1)/$(1)_shift.sdc: $(HANDOFF_WORK)/$(1)_shift.stamp
	@mkdir -p $$(@D)
	$(HANDOFF_ENV_$(1)) SIGNOFF_MODE=shift HANDOFF_OUT=$$(@D) HANDOFF_VIEW=shift \
		$$(call layout,flow/handoff_views.tcl,$(HANDOFF_WORK)/$(1)_shift.log)

HANDOFF_FILES += $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).lib \
	$(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef) $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/$(1)_$(mode).sdc) \
	$(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1).gds $(HANDOFF_DIR)/$(1)/$(1).lef
endef

$(eval $(call handoff_level,dpd_lane))
$(eval $(call handoff_level,dpd_top))

# GDS
# The GDS is the level's own, taken only when its stamp shows the DEF beside the database.
# $(call handoff_gds,LEVEL,FOLDER)
define handoff_gds
$(HANDOFF_DIR)/$(1)/$(1).gds: $(2)/final.gds $(2)/gds.stamp $(2)/final.def
	@mkdir -p $$(@D)
	@made=$$$$(awk '$$$$2 ~ /final\.def$$$$/ {print $$$$1}' $(2)/gds.stamp); \
	current=$$$$(sha256sum < $(2)/final.def | cut -d ' ' -f 1); \
	if [ "$$$$made" != "$$$$current" ]; then echo "$(2)/final.gds is older than $(2)/final.def"; exit 1; fi
	cp $(2)/final.gds $$@
endef

$(eval $(call handoff_gds,dpd_top,$(HANDOFF_TOP)))
$(eval $(call handoff_gds,dpd_lane,$(HANDOFF_LANE)))

# ABSTRACTS
# The lane's abstract is made by its own scripts, in a folder that holds a link to the database under the
# name that the abstract script reads.
$(eval $(call content_stamp,$(HANDOFF_WORK)/dpd_lane_abstract.stamp,$(HANDOFF_LANE_DB) flow/lane_abstract.tcl \
	flow/lane_abstract_pins.py,$(HANDOFF_LANE_DB)))
$(HANDOFF_DIR)/dpd_lane/dpd_lane.lef: $(HANDOFF_WORK)/dpd_lane_abstract.stamp
	@mkdir -p $(@D) $(HANDOFF_WORK)/dpd_lane
	ln -sf $(HANDOFF_LANE_DB) $(HANDOFF_WORK)/dpd_lane/$$(sed -n 's|^read_db $$results/||p' flow/lane_abstract.tcl)
	RESULTS_DIR=$(HANDOFF_WORK)/dpd_lane LANE_CELL=dpd_lane $(call layout,flow/lane_abstract.tcl,$(HANDOFF_WORK)/dpd_lane_abstract.log)
	$(HANDOFF_PYTHON) flow/lane_abstract_pins.py $(HANDOFF_WORK)/dpd_lane/dpd_lane.lef >> $(HANDOFF_WORK)/dpd_lane_abstract.log
	mv $(HANDOFF_WORK)/dpd_lane/dpd_lane.lef $@

$(eval $(call content_stamp,$(HANDOFF_WORK)/dpd_top_abstract.stamp,$(HANDOFF_TOP_DB) flow/handoff_abstract.tcl \
	flow/lane_abstract_pins.py,$(HANDOFF_TOP_DB)))
$(HANDOFF_DIR)/dpd_top/dpd_top.lef: $(HANDOFF_WORK)/dpd_top_abstract.stamp
	@mkdir -p $(@D)
	HANDOFF_DB=$(HANDOFF_TOP_DB) HANDOFF_OUT=$@ \
		$(call layout,flow/handoff_abstract.tcl,$(HANDOFF_WORK)/dpd_top_abstract.log)
	$(HANDOFF_PYTHON) flow/lane_abstract_pins.py $@ >> $(HANDOFF_WORK)/dpd_top_abstract.log

# PHY
HANDOFF_FILES += $(addprefix $(HANDOFF_DIR)/dpd_txphy/,$(notdir $(PHY_VIEWS)))
$(HANDOFF_DIR)/dpd_txphy/%: $(abspath views)/%
	@mkdir -p $(@D)
	cp $< $@

# MANIFEST
# Rewritten on every call, since it records the databases and the checkout as they stand.
$(HANDOFF_DIR)/MANIFEST.txt: $(HANDOFF_FILES) flow/handoff_manifest.tcl FORCE
	tclsh flow/handoff_manifest.tcl $(HANDOFF_DIR) dpd_top=$(HANDOFF_TOP_DB)=$(HANDOFF_TOP_LOG) \
		dpd_lane=$(HANDOFF_LANE_DB)=$(HANDOFF_LANE_LOG)

# CHECKS
# The check holds the manifest against the folder and against the databases as they stand, makes views of
# both levels again from those databases to compare, and checks the pin sides and obstructions of the
# top's abstract and the port checks of its models. The bad run spoils copies of the hand-off in its work
# folder: a lane model that the database no longer gives, an edited view, a database changed after the
# manifest, a manifest that names a database by its absolute path, two abstracts and a model. Each must
# fail, and a copy left unspoiled must pass.
HANDOFF_RECHECK := $(HANDOFF_WORK)/recheck
HANDOFF_REMADE := dpd_lane/dpd_lane.lef dpd_lane/dpd_lane_ss.lib dpd_top/dpd_top_ss.lib dpd_top/dpd_top_ss.spef
.PHONY: handoff handoff-check handoff-check-bad
handoff: $(HANDOFF_DIR)/MANIFEST.txt

HANDOFF_REMAKE = $(MAKE) HANDOFF_DIR=$(HANDOFF_RECHECK) HANDOFF_WORK=$(HANDOFF_RECHECK)_work \
	$(addprefix $(HANDOFF_RECHECK)/,$(HANDOFF_REMADE))

handoff-check:
	$(HANDOFF_REMAKE)
	status=0; \
	tests/handoff_check.sh $(HANDOFF_DIR) $(HANDOFF_RECHECK) $(HANDOFF_REMADE) || status=1; \
	tests/handoff_check_abstract.sh $(HANDOFF_DIR)/dpd_top/dpd_top.lef || status=1; \
	for corner in $(HANDOFF_CORNERS); do \
		tests/handoff_check_model.sh $(HANDOFF_DIR)/dpd_top/dpd_top_$$corner.lib || status=1; \
	done; \
	exit $$status

handoff-check-bad:
	$(HANDOFF_REMAKE)
	tests/handoff_check_bad.sh $(HANDOFF_DIR) $(HANDOFF_RECHECK) $(HANDOFF_WORK)/bad
