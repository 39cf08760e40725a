# the simulator, reached from mk/dft.mk only through simulate

SIM_TOOL ?= poppy

# $(call simulate,FILELIST,TOP,LOG,PLUSARGS): four states from X, cells without their timing
simulate = $(SIM_TOOL) sim -f $(1) --top $(2) -nospecify $(4) > $(3) 2>&1
