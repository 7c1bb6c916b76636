# Flow targets, included by the top Makefile. Every output lands under build/.

FLOW_HOME    ?= /opt/orfs/flow
FLOW_VARIANT ?= $(or $(VARIANT),base)
FLOW_WORK    ?= build/$(FLOW_VARIANT)
FLOW_DB      ?= build/$(FLOW_VARIANT)
FLOW_RESULTS  = $(FLOW_WORK)/results/asap7/jpf/$(FLOW_VARIANT)

# The platform sets DONT_USE_CELLS itself, so it goes on the command line. Yosys
# maps every flop to DFFHQx4 unless it is barred, and DFFHQx4 has no scan twin.
# SDFH stays usable, so that repair can size the scan flops.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)'

.PHONY: synth floorplan gpl place cts grt route final signoff early check-floorplan check-floorplan-detects picture

synth:
	$(ORFS) synth
	mkdir -p $(FLOW_DB)
	cp $(FLOW_RESULTS)/1_synth.odb $(FLOW_DB)/synth.odb
	cp $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_DB)/synth.v

# Timing repair at the floorplan takes only the worst 5% of endpoints: on the
# full netlist it took 15 minutes for all, and placement repairs the rest.
floorplan: synth
	$(ORFS) TNS_END_PERCENT=5 floorplan
	cp $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_DB)/floorplan.odb

gpl: floorplan
	$(ORFS) $(FLOW_RESULTS)/3_3_place_gp.odb
	cp $(FLOW_RESULTS)/3_3_place_gp.odb $(FLOW_DB)/gpl.odb

place: gpl
	$(ORFS) place
	cp $(FLOW_RESULTS)/3_place.odb $(FLOW_DB)/placed.odb

cts: place
	$(ORFS) cts

# With glibc's allocator detailed routing grew to 49 GB at eight threads and
# ran out of memory, so it runs with jemalloc where that is installed. With
# jemalloc it still reached 46.4 GB at eight threads in its first iteration.
# Fewer threads do not lower that peak (at six, 19.2 and 31.7 GB at 10% and
# 20% of the first iteration, against 20.0 and 32.8 GB at eight), so the
# machine needs swap beyond its 47 GB. The router's first iteration took 107
# minutes at six threads and 53 at twelve, and the route to its sixteenth
# iteration about four hours at twelve, so the router and the ECO run at
# fourteen of the machine's fifteen cores. Global routing and repair keep the
# flow's eight.
JEMALLOC := $(wildcard /usr/lib/x86_64-linux-gnu/libjemalloc.so.2)
DETAILED_ROUTE_THREADS ?= 14

grt: cts
	$(ORFS) $(FLOW_RESULTS)/5_1_grt.odb

route: grt
	LD_PRELOAD=$(JEMALLOC) $(ORFS) NUM_CORES=$(DETAILED_ROUTE_THREADS) route

# Fill, the final report with extracted parasitics, and the GDS, on the
# routed database after the timing ECO (flow/eco.mk)
final: eco
	$(ORFS) finish

# The final revision has its own configuration, with its patched RTL and
# testbench and the [frozen] table against the base.
ifeq ($(FLOW_VARIANT),final)
SIGNOFF_CONFIG = signoff/jpf_final.toml
else
SIGNOFF_CONFIG = signoff/jpf.toml -D variant=$(FLOW_VARIANT)
endif

# The whole sign-off on a build from this checkout, then the project's own
# checks and the floorplan check on the final database. It takes hours, so CI
# leaves it out. The own checks run even after a sign-off failure, so that one
# run shows every miss. SIGNOFF_ARGS=--record renews runs/signoff.csv from the
# run's figures.
SIGNOFF_ARGS ?=

signoff: final
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS); status=$$?; \
	  $(MAKE) own-checks check-floorplan CHECKS_DB=$(FLOW_RESULTS)/6_final.odb CHECK_DB=$(FLOW_RESULTS)/6_final.odb && exit $$status

# Constraints and taps before routing, on the globally placed database
early: gpl
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DB)/gpl.odb

# Floorplan and scan targets, on the globally placed database unless told otherwise
CHECK_DB ?= $(FLOW_DB)/gpl.odb
CHECK_FLOORPLAN = FLOORPLAN_DB=$(FLOW_DB)/floorplan.odb openroad -exit -no_splash -no_init scripts/check_floorplan.tcl

check-floorplan:
	PLACED_DB=$(CHECK_DB) $(CHECK_FLOORPLAN)

# The check must fail on a placement that breaks the floorplan.
check-floorplan-detects:
	PLACED_DB=$(CHECK_DB) BROKEN_DB=$(FLOW_DB)/broken.odb \
	  openroad -exit -no_splash -no_init tests/cases/floorplan_broken.tcl
	if PLACED_DB=$(FLOW_DB)/broken.odb $(CHECK_FLOORPLAN); then \
	  echo "check_floorplan passed a broken floorplan"; exit 1; \
	else \
	  echo "check_floorplan found the faults, as it should"; \
	fi

# Layout picture of the globally placed design
picture:
	PICTURE_DB=$(FLOW_DB)/gpl.odb PICTURE_BOXES=$(FLOW_DB)/gpl.boxes openroad -exit -no_splash flow/picture.tcl
	PICTURE_BOXES=$(FLOW_DB)/gpl.boxes PICTURE_PNG=$(FLOW_DB)/gpl.png $${PYTHON_EXE:-python3} flow/picture.py
