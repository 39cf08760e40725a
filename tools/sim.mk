# the simulator, reached from mk/dft.mk only through these functions

SIM_TOOL ?= poppy

# $(call simulate,FILELIST,TOP,LOG,PLUSARGS): four states from X, cells without their timing
simulate = $(SIM_TOOL) sim -f $(1) --top $(2) -nospecify $(4) > $(3) 2>&1

# $(call simulate_dump,FILELIST,TOP,LOG,PLUSARGS,VCD): as simulate, with every signal of the whole run
# dumped to VCD. The simulator's own activity file counts nets, which the timer cannot annotate.
simulate_dump = $(SIM_TOOL) sim -f $(1) --top $(2) -nospecify -vcd $(5) $(4) > $(3) 2>&1
