# The project's own checks, for what sign-off does not measure. Included by the
# top Makefile. Each check has a -detects target that runs it on its planted
# fault from tests/cases/ and fails unless the check reports that fault.
# Database checks read the globally placed base unless told otherwise, for
# example CHECKS_DB=build/base/results/asap7/jpf/base/6_final.odb.

CHECKS_DB       ?= build/$(or $(VARIANT),base)/gpl.odb
CHECKS_WORK     ?= build/checks
CHECKS_OPENROAD  = openroad -exit -no_splash -threads 1

# The RTL checks read the revision's design.json, the final's from its patched copy.
ifeq ($(or $(VARIANT),base),final)
export CHECK_DESIGN = $(FINAL_COPY)/design.json
CHECK_DESIGN_READY = final-rtl
else
export CHECK_DESIGN = design.json
CHECK_DESIGN_READY =
endif

.PHONY: own-checks own-checks-detects \
        check-scan check-scan-detects check-reset check-reset-detects \
        check-threshold check-threshold-detects check-latency check-latency-detects \
        check-positions check-positions-detects positions-reference

own-checks: check-scan check-reset check-threshold check-latency check-positions

own-checks-detects: check-scan-detects check-reset-detects check-threshold-detects \
                    check-latency-detects check-positions-detects

# Scan shift through every chain of a placed or routed database
check-scan:
	scripts/check_scan.sh $(CHECKS_DB) $(CHECKS_WORK)/scan

check-scan-detects:
	mkdir -p $(CHECKS_WORK)/scan_broken
	PLACED_DB=$(CHECKS_DB) BROKEN_DB=$(CHECKS_WORK)/scan_broken/broken.odb \
	  $(CHECKS_OPENROAD) tests/cases/scan_broken.tcl
	scripts/check_scan.sh $(CHECKS_WORK)/scan_broken/broken.odb $(CHECKS_WORK)/scan_broken \
	  > $(CHECKS_WORK)/scan_broken/check.log 2>&1 || true
	grep -E '^FAIL  (trace|shift)_chain_(3|5|6) ' $(CHECKS_WORK)/scan_broken/check.log
	@grep -q '^FAIL  shift_chain_3 ' $(CHECKS_WORK)/scan_broken/check.log && \
	  grep -q '^FAIL  shift_chain_5 ' $(CHECKS_WORK)/scan_broken/check.log && \
	  grep -q '^FAIL  shift_chain_6 ' $(CHECKS_WORK)/scan_broken/check.log && \
	  grep -q '^check_scan: FAIL' $(CHECKS_WORK)/scan_broken/check.log && \
	  echo "check_scan found the cut and the swapped links, as it should"

# Four-state reset simulation in Icarus
check-reset: $(CHECK_DESIGN_READY)
	scripts/check_reset.sh $(CHECKS_WORK)/reset

check-reset-detects: $(CHECK_DESIGN_READY)
	scripts/check_reset.sh $(CHECKS_WORK)/reset_broken tests/cases/reset_broken.patch \
	  > $(CHECKS_WORK)/reset_broken.log 2>&1 || true
	cat $(CHECKS_WORK)/reset_broken.log
	@grep -q '^FAIL  out_valid ' $(CHECKS_WORK)/reset_broken.log && \
	  grep -q '^check_reset: FAIL' $(CHECKS_WORK)/reset_broken.log && \
	  echo "check_reset found the register without reset, as it should"

# SLVT share of a placed or routed database
check-threshold:
	THRESHOLD_DB=$(CHECKS_DB) $(CHECKS_OPENROAD) scripts/check_threshold.tcl

check-threshold-detects:
	mkdir -p $(CHECKS_WORK)
	BROKEN_DB=$(CHECKS_WORK)/threshold_broken.odb $(CHECKS_OPENROAD) tests/cases/threshold_broken.tcl
	THRESHOLD_DB=$(CHECKS_WORK)/threshold_broken.odb $(CHECKS_OPENROAD) scripts/check_threshold.tcl \
	  > $(CHECKS_WORK)/threshold_broken.log 2>&1 || true
	grep -E '^(PASS|FAIL|check_)' $(CHECKS_WORK)/threshold_broken.log
	@grep -q '^FAIL  slvt_share .* (8 of 20 cells)' $(CHECKS_WORK)/threshold_broken.log && \
	  grep -q '^check_threshold: FAIL' $(CHECKS_WORK)/threshold_broken.log && \
	  echo "check_threshold found the SLVT excess, as it should"

# Verdict latency of the RTL
check-latency: $(CHECK_DESIGN_READY)
	scripts/check_latency.sh $(CHECKS_WORK)/latency

check-latency-detects: $(CHECK_DESIGN_READY)
	scripts/check_latency.sh $(CHECKS_WORK)/latency tests/cases/latency_broken.args \
	  > $(CHECKS_WORK)/latency_broken.log 2>&1 || true
	cat $(CHECKS_WORK)/latency_broken.log
	@grep -q '^FAIL  latency_four_events ' $(CHECKS_WORK)/latency_broken.log && \
	  grep -q '^FAIL  latency_twenty_events ' $(CHECKS_WORK)/latency_broken.log && \
	  grep -q '^check_latency: FAIL' $(CHECKS_WORK)/latency_broken.log && \
	  echo "check_latency found the cases over the lowered limit, as it should"

# Pin and macro positions against the base's reference
POSITIONS_REFERENCE ?= scripts/positions_base.txt

check-positions:
	mkdir -p $(CHECKS_WORK)
	POSITIONS_DB=$(CHECKS_DB) POSITIONS_REFERENCE=$(POSITIONS_REFERENCE) POSITIONS_OUT=$(CHECKS_WORK)/positions.txt \
	  $(CHECKS_OPENROAD) scripts/check_positions.tcl

check-positions-detects:
	mkdir -p $(CHECKS_WORK)
	PLACED_DB=$(CHECKS_DB) BROKEN_DB=$(CHECKS_WORK)/positions_broken.odb \
	  $(CHECKS_OPENROAD) tests/cases/floorplan_broken.tcl
	POSITIONS_DB=$(CHECKS_WORK)/positions_broken.odb POSITIONS_REFERENCE=$(POSITIONS_REFERENCE) \
	  POSITIONS_OUT=$(CHECKS_WORK)/positions_broken.txt $(CHECKS_OPENROAD) scripts/check_positions.tcl \
	  > $(CHECKS_WORK)/positions_broken.log 2>&1 || true
	grep -E '^(PASS|FAIL|check_)' $(CHECKS_WORK)/positions_broken.log
	@grep -q '^FAIL  pin .* in_valid' $(CHECKS_WORK)/positions_broken.log && \
	  grep -q '^FAIL  macro ' $(CHECKS_WORK)/positions_broken.log && \
	  grep -q '^check_positions: FAIL' $(CHECKS_WORK)/positions_broken.log && \
	  echo "check_positions found the moved pin and macro, as it should"

# The reference comes from the base's globally placed database.
positions-reference:
	POSITIONS_DB=build/base/gpl.odb POSITIONS_REFERENCE=scripts/positions_base.txt POSITIONS_WRITE=1 \
	  $(CHECKS_OPENROAD) scripts/check_positions.tcl
