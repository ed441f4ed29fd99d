#!/usr/bin/env bash
# Four-state reset check of bvh_sort in Icarus Verilog: scripts/xsim/run.sh [RTL_DIR] [BUILD_DIR]
set -euo pipefail

rtl_dir=${1:-rtl}
out=${2:-build/xsim}
kit=${FLOW_HOME:?FLOW_HOME must name the ORFS flow folder}/platforms/asap7/verilog
seq_lib=$kit/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$out"

fail() {
  echo "XSIM FAIL: $1"
  exit 1
}

# Icarus rejects the kit's specify blocks, so copies without them are simulated. The fakeram
# models also OR each write into the old word, which the copy corrects as the bench does.
for macro in fakeram_256x64 fakeram7_256x32; do
  sed -E -e 's/(<= *\(?wd_in\)?) *\| *\(?mem\[addr_in\]\)? *;/\1;/' -e '/^\s*specify/,/^\s*endspecify/d' \
    "$kit/$macro.v" > "$out/$macro.v"
done
{
  awk '/^primitive altos_latch \(/ {keep = 1} keep {print} /^endprimitive/ && keep {exit}' "$seq_lib"
  awk '/^module ICGx1_ASAP7_75t_R /, /^endmodule/' "$seq_lib" | sed -e '/^\s*specify/,/^\s*endspecify/d' \
    -e 's/wire delayed_ENA, delayed_SE, delayed_CLK;/wire delayed_ENA = ENA, delayed_SE = SE, delayed_CLK = CLK;/'
} > "$out/icg.v"
grep -q 'delayed_CLK = CLK' "$out/icg.v" || fail "ICGx1_ASAP7_75t_R not found in $seq_lib"
printf 'module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);\nendmodule\n' > "$out/icg_box.v"

# Icarus 13 cannot index a packed array of more than one dimension with a variable outside
# its last dimension, which the spine and the slices do throughout. Yosys reads the RTL with
# the same front end as synthesis and writes it back flat, with if and case turned into
# multiplexers, so an X on a select spreads as in gates.
files=$(python3 -c "import json, sys; print(' '.join(f.replace('rtl/', sys.argv[1] + '/', 1) for f in json.load(open('designs/bvh_sort.json'))['files']))" "$rtl_dir")
cat > "$out/translate.ys" <<YS
read_verilog -sv -lib $out/icg_box.v $out/fakeram_256x64.v $out/fakeram7_256x32.v tb/models/fakeram7_64x256.sv
read_slang --top bvh_sort --single-unit --ignore-timing --ignore-assertions -I$rtl_dir $files
hierarchy -top bvh_sort
bwmuxmap
write_verilog -noattr $out/bvh_sort_xsim.v
YS
yosys -q -l "$out/translate.log" "$out/translate.ys" > /dev/null || fail "yosys could not read the RTL, see $out/translate.log"

iverilog -g2012 -o "$out/xsim.vvp" -s xsim_tb scripts/xsim/xsim_tb.sv "$out/bvh_sort_xsim.v" \
  tb/models/fakeram7_64x256.sv "$out/fakeram_256x64.v" "$out/fakeram7_256x32.v" "$out/icg.v" \
  > "$out/compile.log" 2>&1 || { cat "$out/compile.log"; fail "iverilog could not compile"; }

vvp -n "$out/xsim.vvp" > "$out/xsim.log" 2>&1 || true
grep '^XSIM' "$out/xsim.log" || true
[ "$(grep '^XSIM \(PASS\|FAIL\)' "$out/xsim.log" | tail -n 1)" = "XSIM PASS" ] || fail "see $out/xsim.log"
