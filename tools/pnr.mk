# Place and route runs on laypnr, which takes OpenROAD's Tcl.
PNR_THREADS ?= 6

# $(call pnr_run,LEVEL,SCRIPT,LOG)
pnr_run = LEVEL=$(1) PNR_HOOKS=tools/pnr_hooks.tcl laypnr -threads $(PNR_THREADS) -no_splash -exit -log $(3) $(2) >/dev/null
