# the simulator, reached from mk/dft.mk only through these functions

SIM_TOOL ?= poppy

# $(call simulate,FILELIST,TOP,LOG,PLUSARGS): four states from X, cells without their timing
simulate = $(SIM_TOOL) sim -f $(1) --top $(2) -nospecify $(4) > $(3) 2>&1

# $(call simulate_activity,FILELIST,TOP,LOG,PLUSARGS,SAIF,SCOPE): as simulate, and the toggle counts of
# SCOPE over the whole run written to SAIF
simulate_activity = $(SIM_TOOL) sim -f $(1) --top $(2) -nospecify --activity $(5) --activity-scope $(6) $(4) > $(3) 2>&1
