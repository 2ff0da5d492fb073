# TESTBENCH
# The design's files, defines, SRAM models, runs and clock period come from its design file, as sign-off
# reads them. The derivative's bench is built with BENCH_DESIGN=designs/dpd_top_m256.json and a
# BENCH_DIR of its own.
BENCH_DESIGN := design.json
BENCH_DIR := build/bench
BENCH_TOP := $(shell jq -r '.bench.top' $(BENCH_DESIGN))
BENCH_FILES := $(shell jq -r '.bench.files[]' $(BENCH_DESIGN))
BENCH_RTL := $(filter-out rtl/dpd_txphy.sv,$(shell jq -r '.files[]' $(BENCH_DESIGN)))
BENCH_RUNS := $(shell jq -r '.bench.plusargs[]' $(BENCH_DESIGN) | sed -n 's/^+test=\([A-Za-z0-9_]*\)$$/\1/p')
BENCH_PERIOD_NS := $(shell jq -r '.clocks[0].period_ns' $(BENCH_DESIGN))
BENCH_DEFINES := $(addprefix -D,$(shell jq -r '(.defines // [])[], (.bench.defines // [])[]' $(BENCH_DESIGN)))
BENCH_MODELS := $(wildcard $(patsubst %,models/%.sv,$(shell jq -r '.macros[]' $(BENCH_DESIGN)))) models/dpd_txphy_model.sv
# Library cells that the RTL instantiates (clock muxes) have models of their own
BENCH_CELLS := $(wildcard models/*_ASAP7_75t_*.sv)

# The PHY model reads the bench's package, so that package is read ahead of the models
BENCH_SOURCES := $(BENCH_RTL) tb/dpd_phy_pkg.sv $(BENCH_MODELS) $(BENCH_CELLS) $(filter-out tb/dpd_phy_pkg.sv,$(BENCH_FILES))

.PHONY: bench-build bench
bench-build: $(BENCH_DIR)/obj/$(BENCH_TOP)

BENCH_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	--x-initial unique --x-assign unique -j 4 $(BENCH_DEFINES)

$(BENCH_DIR)/obj/$(BENCH_TOP): $(BENCH_SOURCES) $(BENCH_DESIGN) tb/bench.mk
	@mkdir -p $(BENCH_DIR)
	$(BENCH_VERILATOR) -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
		--Mdir $(BENCH_DIR)/obj --top-module $(BENCH_TOP) -o $(BENCH_TOP) $(BENCH_SOURCES) \
		> $(BENCH_DIR)/build.log 2>&1 || { tail -30 $(BENCH_DIR)/build.log; exit 1; }

# A run passes only when its last line, apart from figures and the simulator's own, is BENCH PASS
# $(call bench_runs,FOLDER,RUNS)
define bench_runs
	@failed=0; \
	for run in $(2); do \
		start=$$(date +%s.%N); \
		$(1)/obj/$(BENCH_TOP) +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $(1)/$$run.log 2>&1; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		last=$$(grep -v -e '^FIGURE ' -e '^- ' -e '^[[:space:]]*$$' $(1)/$$run.log | tail -1); \
		if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(1)/$$run.log; then \
			printf '%-12s pass %6.1f s\n' $$run $$seconds; \
		else \
			printf '%-12s FAIL %6.1f s  %s\n' $$run $$seconds "$$(grep -m1 'BENCH FAIL' $(1)/$$run.log)"; \
			failed=1; \
		fi; \
	done; \
	grep -h '^FIGURE ' $(1)/*.log; \
	exit $$failed
endef

bench: bench-build
	$(call bench_runs,$(BENCH_DIR),$(BENCH_RUNS))

# LONG RUNS
# Runs of thousands of calibration windows stay out of design.json, so that sign-off's bench stays short.
# The lanes' datapath sets their pace, so they are built apart with threads and a stronger compile.
# A copy of the RTL folder can stand in for rtl/ (tests/bench_long_bad.sh).
BENCH_LONG_DIR := build/bench_long
BENCH_LONG_RUNS := window_limit window_wrap
BENCH_LONG_RTL_DIR := rtl
BENCH_LONG_SOURCES := $(patsubst rtl/%,$(BENCH_LONG_RTL_DIR)/%,$(BENCH_SOURCES))

.PHONY: bench-long bench-long-bad
bench-long: $(BENCH_LONG_DIR)/obj/$(BENCH_TOP)
	$(call bench_runs,$(BENCH_LONG_DIR),$(BENCH_LONG_RUNS))

$(BENCH_LONG_DIR)/obj/$(BENCH_TOP): $(BENCH_LONG_SOURCES) $(BENCH_DESIGN) tb/bench.mk
	@mkdir -p $(BENCH_LONG_DIR)
	$(BENCH_VERILATOR) --threads 4 -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O0 OPT_GLOBAL=-O2" \
		--Mdir $(BENCH_LONG_DIR)/obj --top-module $(BENCH_TOP) -o $(BENCH_TOP) $(BENCH_LONG_SOURCES) \
		> $(BENCH_LONG_DIR)/build.log 2>&1 || { tail -30 $(BENCH_LONG_DIR)/build.log; exit 1; }

# Sequencer mutants that the long runs must fail
BENCH_LONG_BAD_DIR := build/bench_long_bad

bench-long-bad:
	tests/bench_long_bad.sh $(BENCH_LONG_BAD_DIR)
