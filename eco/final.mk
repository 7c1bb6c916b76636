# Final revision, included by the top Makefile. The base RTL and testbench
# stay as they are, and the final's changes are patches that land in a copy
# under build/final.

FINAL_COPY    = build/final
FINAL_PATCHES = eco/final-rtl.patch eco/final-tb.patch
FINAL_OUT    ?= build/final/function
SIZE_OUT     ?= build/size

.PHONY: final-rtl final-function final-size

# Patched copy and its design.json, whose paths point into the copy
final-rtl: $(FINAL_COPY)/design.json

$(FINAL_COPY)/design.json: design.json $(FINAL_PATCHES) $(wildcard rtl/*.sv tb/*.sv) eco/final.mk
	rm -rf $(FINAL_COPY)/rtl $(FINAL_COPY)/tb
	mkdir -p $(FINAL_COPY)
	cp -r rtl tb $(FINAL_COPY)/
	for patch in $(FINAL_PATCHES); do \
	  patch --batch --quiet -p1 -d $(FINAL_COPY) < $$patch || exit 1; \
	done
	sed -e 's#"rtl/#"$(FINAL_COPY)/rtl/#' -e 's#"tb/#"$(FINAL_COPY)/tb/#' design.json > $@

# The flow builds the final from the copy when VARIANT=final.
ifeq ($(FLOW_VARIANT),final)
# The final fills the base's outline to about 54% by the specification's
# measure (Final revision), which the floorplan check holds it to.
export UTILIZATION_TARGET = 54
# The final's placement leaves the south channel mouths clear, and with them
# at half density its global route after repair ended over capacity
# (GRT-0116), so they stay free.
export SOUTH_MOUTH_DENSITY = 0
export VERILOG_FILES = $(addprefix $(FINAL_COPY)/,$(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))"))
synth: final-rtl
endif

# Sign-off function checks on the final's RTL
final-function: final-rtl
	signoff run signoff/jpf_final.toml --only design,bench,coverage,mutants -j 3 --out $(FINAL_OUT)

# Logic growth of the final over the base: the same quick synthesis of both
final-size: final-rtl
	mkdir -p $(SIZE_OUT)
	SIZE_DESIGN=design.json yosys -l $(SIZE_OUT)/base.log -c eco/size.tcl > /dev/null & \
	SIZE_DESIGN=$(FINAL_COPY)/design.json yosys -l $(SIZE_OUT)/final.log -c eco/size.tcl > /dev/null & \
	wait
	grep -H "cells$$" $(SIZE_OUT)/base.log $(SIZE_OUT)/final.log | tail -n 2
