# POWER ESTIMATE
# Sign-off gives power on the final layout only. Here the workload's activity at the lane's registers, SRAM
# outputs and input ports comes from the RTL bench, and a stage database is taken at the typical corner with it.
# The netlist and the database are named by their absolute paths, so that make never runs the lane's own
# rules for them.
POWER_NAME ?= lane
POWER_DIR := build/power_estimate/$(POWER_NAME)
# A copy of the sources of an earlier release can stand in for rtl/
POWER_RTL_DIR ?= rtl
POWER_SOURCES := $(patsubst rtl/%,$(POWER_RTL_DIR)/%,$(BENCH_SOURCES)) tests/power_dump.sv
POWER_PYTHON := $(or $(PYTHON_EXE),python3)
POWER_LIBERTY = $(foreach sram,$(LANE_SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)

STAGE_DB ?= build/dpd_lane/3_place.odb

# A database from placement on holds the spare flops, which the synthesized netlist lacks, so an estimate
# takes the placed netlist beside its database unless told otherwise.
ifneq ($(filter lane-power-estimate,$(MAKECMDGOALS)),)
NETLIST ?= $(dir $(STAGE_DB))placed.v
endif
NETLIST ?= build/dpd_lane/synth.v
POWER_NETLIST := $(abspath $(NETLIST))
POWER_ACTIVITY := $(POWER_DIR)/activity_$(basename $(notdir $(NETLIST))).tcl

POWER_SPEF ?=
POWER_STAGE := $(basename $(notdir $(STAGE_DB)))
POWER_STAGE_DIR := $(POWER_DIR)/$(POWER_STAGE)
# Stages up to placement have no clock tree yet
POWER_CLOCK_TREE ?= $(if $(filter 1_% 2_% 3_%,$(POWER_STAGE)),0,1)

.PHONY: lane-power-activity lane-power-estimate
lane-power-activity: $(POWER_ACTIVITY)
lane-power-estimate: $(POWER_STAGE_DIR)/power.rpt

# WORKLOAD DUMP
# The locked bench's workload run with lane 3 dumped. The lane's synthesis prices switching by it, and the
# estimates count it. The run must end in the bench's own pass line, as in the bench's runs.
# $(call workload_dump,DIR,SOURCES)
define workload_dump
$(1)/obj/power_dump: $(2) tb/bench.mk
	@mkdir -p $(1)
	$$(BENCH_VERILATOR) --trace -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
		--Mdir $(1)/obj --top-module power_dump -o power_dump $(2) \
		> $(1)/build.log 2>&1 || { tail -30 $(1)/build.log; exit 1; }

# The dump follows the bench's clock, which the design file gives, as well as the bench.
$$(eval $$(call content_stamp,$(1)/workload.stamp,$(1)/obj/power_dump design.json,period_ns=$$(BENCH_PERIOD_NS)))
$(1)/lane3.vcd: $(1)/workload.stamp
	$(1)/obj/power_dump +test=workload +period_ns=$$(BENCH_PERIOD_NS) +dump=$$@ \
		> $(1)/workload.log 2>&1 || { tail -30 $(1)/workload.log; exit 1; }
	@last=$$$$(grep -v -e '^FIGURE ' -e '^- ' -e '^[[:space:]]*$$$$' $(1)/workload.log | tail -1); \
	if [ "$$$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $(1)/workload.log; then \
		echo "workload failed: $$$$(grep -m1 'BENCH FAIL' $(1)/workload.log)"; rm -f $$@; exit 1; \
	fi
endef

LANE_ACTIVITY_DIR := build/dpd_lane/activity
LANE_ACTIVITY := $(LANE_ACTIVITY_DIR)/lane3.vcd
# The lane that sign-off takes its activity from, as the bench names it and as synthesis reads the dump
LANE_ACTIVITY_INSTANCE := dpd_tb.dut.u_lane3
LANE_ACTIVITY_SCOPE := power_dump/$(subst .,/,$(LANE_ACTIVITY_INSTANCE))
$(eval $(call workload_dump,$(LANE_ACTIVITY_DIR),$(BENCH_SOURCES) tests/power_dump.sv))

# An estimate of the current sources counts the lane's own dump; one of earlier sources makes its own.
ifeq ($(POWER_RTL_DIR),rtl)
POWER_VCD := $(LANE_ACTIVITY)
else
POWER_VCD := $(POWER_DIR)/lane3.vcd
$(eval $(call workload_dump,$(POWER_DIR),$(POWER_SOURCES)))
endif

$(POWER_DIR)/counts.tsv: $(POWER_VCD) flow/power_activity.py
	@mkdir -p $(@D)
	$(POWER_PYTHON) flow/power_activity.py count $(POWER_VCD) $@ --scope $(LANE_ACTIVITY_INSTANCE)

# ACTIVITY FOR ONE NETLIST
POWER_ACTIVITY_INPUTS := $(POWER_NETLIST) $(POWER_DIR)/counts.tsv flow/power_activity.py
$(eval $(call content_stamp,$(POWER_ACTIVITY:.tcl=.stamp),$(POWER_ACTIVITY_INPUTS),$(POWER_NETLIST)))
$(POWER_ACTIVITY): $(POWER_ACTIVITY:.tcl=.stamp)
	$(POWER_PYTHON) flow/power_activity.py annotate $(POWER_DIR)/counts.tsv $(POWER_NETLIST) $@ \
		$(foreach file,$(POWER_LIBERTY),--liberty $(file))

# STAGE ESTIMATE
POWER_INPUTS := $(abspath $(STAGE_DB)) $(POWER_SPEF) $(POWER_ACTIVITY) flow/power_estimate.tcl flow/lane_libraries.tcl \
	constraints/dpd_lane.sdc
POWER_WORDS := $(abspath $(STAGE_DB)) $(POWER_SPEF) $(POWER_CLOCK_TREE) $(POWER_ACTIVITY)
$(eval $(call content_stamp,$(POWER_STAGE_DIR)/power.stamp,$(POWER_INPUTS),$(POWER_WORDS)))
$(POWER_STAGE_DIR)/power.rpt: $(POWER_STAGE_DIR)/power.stamp
	POWER_DIR=$(@D) STAGE_DB=$(abspath $(STAGE_DB)) POWER_SPEF=$(POWER_SPEF) POWER_ACTIVITY=$(POWER_ACTIVITY) \
		POWER_CLOCK_TREE=$(POWER_CLOCK_TREE) SDC_FILE=$(LANE_SDC) \
		$(call layout,flow/power_estimate.tcl,$(@D)/power.log)
	@cat $@
