# Place and route runs on laypnr, which takes OpenROAD's Tcl.
# The router's results repeat exactly only at one thread count, and the
# signed-off layouts were made at 12.
PNR_THREADS ?= 12

# $(call pnr_run,LEVEL,SCRIPT,LOG)
pnr_run = LEVEL=$(1) PNR_HOOKS=tools/pnr_hooks.tcl laypnr -threads $(PNR_THREADS) -no_splash -exit -log $(3) $(2) >/dev/null
