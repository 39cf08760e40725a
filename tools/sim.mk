# the simulator, reached from mk/dft.mk and mk/bench.mk only through these macros

SIM_TOOL ?= poppy
SIM_THREADS ?= 1

# $(call simulate,FILELIST,TOP,LOG,PLUSARGS): four states from X, cells without their timing
simulate = $(SIM_TOOL) sim -f $(1) --top $(2) -nospecify $(4) > $(3) 2>&1

# $(call simulate_with,FILELIST,TOP,LOG,PLUSARGS,NAME=VALUE): the same with one parameter of the top set, on a
# fixed thread count
simulate_with = $(SIM_TOOL) sim -f $(1) --top $(2) -nospecify --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) -G $(5) $(4) \
	> $(3) 2>&1
