#!/bin/bash
# Four-state reset simulation in Icarus of a netlist that Yosys writes from
# the RTL, since Icarus does not read the RTL itself. With a patch, the patch
# is applied to a copy of the RTL first. CHECK_DESIGN names the revision's
# design.json.
# Usage: scripts/check_reset.sh WORK_FOLDER [PATCH]
set -u
work=$1
patch_file=${2:-}
library=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM

mkdir -p "$work"
rm -rf "$work/variant" "$work/netlist.v" "$work/reset_bench.vvp"
design=${CHECK_DESIGN:-design.json}
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") || exit 1

# The patch applies to the folder that holds the revision's rtl/.
if [ -n "$patch_file" ]; then
  first=${files%% *}
  source_root=$(dirname "$(dirname "$first")")
  mkdir -p "$work/variant/$source_root"
  cp -r "$source_root/rtl" "$work/variant/$source_root/"
  if ! patch -s -p1 -d "$work/variant/$source_root" < "$patch_file"; then
    echo "FAIL  reset          $patch_file does not apply to the RTL"
    exit 1
  fi
  files=$(for file in $files; do printf '%s ' "$work/variant/$file"; done)
fi

# Netlist
# Memories become flops, and every enable, reset and wide multiplexer becomes
# two-input multiplexers, whose unknown select gives an unknown result where
# the inputs differ. Process and case semantics would hide that. Assertions
# are left out, since the bench and sign-off run them.
cat > "$work/netlist.ys" <<EOF
read_liberty -lib $library/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_verilog -lib tb/macros/fakeram_256x64.v tb/macros/fakeram_256x128.v tb/macros/fakeram7_64x256.v
read_slang $files
hierarchy -top jpf
proc
flatten
memory
pmuxtree
bmuxmap
demuxmap
bwmuxmap
dffunmap
delete t:\$check
opt_clean
write_verilog -noattr $work/netlist.v
EOF
if ! yosys -q -l "$work/yosys.log" -s "$work/netlist.ys" > /dev/null 2>&1 || [ ! -s "$work/netlist.v" ]; then
  echo "FAIL  reset          Yosys wrote no netlist (see $work/yosys.log)"
  exit 1
fi

# The netlist keeps the kit's clock gate, whose model comes from its Liberty.
echo ICGx1_ASAP7_75t_L > "$work/cells.txt"
if ! python3 scripts/liberty_models.py "$work/cells.v" "$work/cells.txt" \
    "$library/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib"; then
  echo "FAIL  reset          no clock gate model"
  exit 1
fi

if ! iverilog -g2012 -o "$work/reset_bench.vvp" -s reset_bench "$work/cells.v" tb/macros/*.v \
    "$work/netlist.v" scripts/reset_bench.v > "$work/build.log" 2>&1; then
  echo "FAIL  reset          Icarus did not build the bench (see $work/build.log)"
  exit 1
fi
vvp -n "$work/reset_bench.vvp" > "$work/reset.log" 2>&1
grep -E '^(PASS|FAIL|      )|^reset_bench' "$work/reset.log"
if grep -q '^reset_bench: every control output known after reset' "$work/reset.log" && ! grep -q '^FAIL' "$work/reset.log"; then
  echo "check_reset: PASS"
  exit 0
fi
echo "check_reset: FAIL"
exit 1
