# Timing ECO on the detailed route, ahead of fill

# Setup repair stops after this many passes, and hold repair at this share of
# the instances in new buffers. The slack target is the flow's own
# SETUP_SLACK_MARGIN and HOLD_SLACK_MARGIN.
export ECO_SETUP_PASSES        ?= 10
export ECO_HOLD_BUFFER_PERCENT ?= 1

# The ECO's detailed route stops after this iteration. On the tenth pass the
# router's iterations after the sixteenth took under three minutes each, but
# its stubborn-tile iterations 43 and 46 took over 40 minutes each on one
# violation, so a later end would not fit one run on this machine.
export ECO_ROUTE_END_ITERATION ?= 30

ECO_ROUTED   = $(FLOW_RESULTS)/5_2_route.odb
ECO_ORIGINAL = $(FLOW_RESULTS)/5_2_route_pre_eco.odb

.PHONY: eco do-eco

eco: grt
	LD_PRELOAD=$(JEMALLOC) $(ORFS) NUM_CORES=$(DETAILED_ROUTE_THREADS) $(ECO_ROUTED)
	$(MAKE) --no-print-directory do-eco

# The ECO reads the router's own result, kept as 5_2_route_pre_eco.odb, and
# writes 5_2_route.odb again, so that fill and the final stages take it as they
# stand. The copy is renewed only when detailed routing has written a newer
# database than it, and it is touched after each ECO, so that a repeated ECO
# starts from the router's result and not from its own. The ECO ends in a
# detailed route, so it runs at the router's thread count.
do-eco:
	if [ ! -e $(ECO_ORIGINAL) ] || [ $(ECO_ROUTED) -nt $(ECO_ORIGINAL) ]; then \
	  cp $(ECO_ROUTED) $(ECO_ORIGINAL); \
	fi
	LD_PRELOAD=$(JEMALLOC) $(ORFS) NUM_CORES=$(DETAILED_ROUTE_THREADS) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_2_eco
	touch $(ECO_ORIGINAL)
