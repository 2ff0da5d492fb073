# TESTBENCH
# The design's files, the runs and the clock period come from design.json, as sign-off reads them.
BENCH_DIR := build/bench
BENCH_TOP := $(shell jq -r '.bench.top' design.json)
BENCH_FILES := $(shell jq -r '.bench.files[]' design.json)
BENCH_RTL := $(filter-out rtl/dpd_txphy.sv,$(shell jq -r '.files[]' design.json))
BENCH_RUNS := $(shell jq -r '.bench.plusargs[]' design.json | sed -n 's/^+test=\([A-Za-z0-9_]*\)$$/\1/p')
BENCH_PERIOD_NS := $(shell jq -r '.clocks[0].period_ns' design.json)
BENCH_MODELS := models/fakeram7_64x256.sv models/fakeram_256x128.sv models/fakeram_256x64.sv \
	models/fakeram7_256x32.sv models/dpd_txphy_model.sv
# Library cells that the RTL instantiates (clock muxes) have models of their own
BENCH_CELLS := $(wildcard models/*_ASAP7_75t_*.sv)

# The PHY model reads the bench's package, so that package is read ahead of the models
BENCH_SOURCES := $(BENCH_RTL) tb/dpd_phy_pkg.sv $(BENCH_MODELS) $(BENCH_CELLS) $(filter-out tb/dpd_phy_pkg.sv,$(BENCH_FILES))

.PHONY: bench-build bench
bench-build: $(BENCH_DIR)/obj/$(BENCH_TOP)

$(BENCH_DIR)/obj/$(BENCH_TOP): $(BENCH_SOURCES) design.json tb/bench.mk
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
		--x-initial unique --x-assign unique -j 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
		--Mdir $(BENCH_DIR)/obj --top-module $(BENCH_TOP) -o $(BENCH_TOP) $(BENCH_SOURCES) \
		> $(BENCH_DIR)/build.log 2>&1 || { tail -30 $(BENCH_DIR)/build.log; exit 1; }

# A run passes only when its last line, apart from figures and the simulator's own, is BENCH PASS
bench: bench-build
	@failed=0; \
	for run in $(BENCH_RUNS); do \
		start=$$(date +%s.%N); \
		$(BENCH_DIR)/obj/$(BENCH_TOP) +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$$run.log 2>&1; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		last=$$(grep -v -e '^FIGURE ' -e '^- ' -e '^[[:space:]]*$$' $(BENCH_DIR)/$$run.log | tail -1); \
		if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/$$run.log; then \
			printf '%-12s pass %6.1f s\n' $$run $$seconds; \
		else \
			printf '%-12s FAIL %6.1f s  %s\n' $$run $$seconds "$$(grep -m1 'BENCH FAIL' $(BENCH_DIR)/$$run.log)"; \
			failed=1; \
		fi; \
	done; \
	grep -h '^FIGURE ' $(BENCH_DIR)/*.log; \
	exit $$failed
