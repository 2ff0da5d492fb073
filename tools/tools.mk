# SYNTHESIS, LAYOUT, SIMULATION, EQUIVALENCE
SYNTH := gatesyn
PNR := laypnr -threads 4 -exit
SIM := poppy sim --threads 4 --build-threads 4
EQUIV := eqcheck

# $(call synthesize,TOP,OUTPUT_DIR,SDC,WORDS): words are RTL files, reset=PORT, blackbox=MODULE, lib=FILE
synthesize = $(SYNTH) tools/synth.tcl top=$(1) out=$(2) sdc=$(3) $(4) > $(2)/synth.log 2>&1 \
	|| { tail -30 $(2)/synth.log; exit 1; }

# $(call layout,SCRIPT,LOG): one stage script, run from the repository's root
layout = $(PNR) -log $(2) $(1) > /dev/null 2>&1 \
	|| { tail -30 $(2); exit 1; }

# $(call prove,WORDS): words are top=NAME, work=DIR, netlist=FILE, stages=DIR, lib=MACRO_LIB, then RTL files.
# The job file that it writes pins the thread count, which the command line may not.
prove = EQUIV="$(EQUIV)" tools/equiv.sh $(1)

# $(SIMULATE) SOURCES TOP LOG: one four-state run from X of the files listed in SOURCES, which fails on $error.
# Test scripts take it as their last words.
SIMULATE = env SIM="$(SIM)" tools/simulate.sh
