#!/usr/bin/env bash
# Netlist memory BIST simulation
set -euo pipefail

mode=${1:-good}
design_build=${DESIGN_BUILD:-build/peccary}
source_root=${SOURCE_ROOT:-.}
source_netlist=${FINAL_NETLIST:-$design_build/5_place.odb}
work=${CHECKS_BUILD:-build/checks}/bist_$mode
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/verilog
srams=$kit/sg13g2_sram/verilog
rm -rf "$work"
mkdir -p "$work"
start=$(date +%s)

# Take the netlist, or write it from a database
if [[ ! -f $source_netlist ]]; then
  echo "bist_netlist: FAIL no netlist or database at $source_netlist"
  exit 1
fi
case $source_netlist in
  *.odb)
    netlist=$work/netlist.v
    echo "bist_netlist: writing the netlist of $source_netlist"
    # Rename nets that share an instance's name, as the clock tree's delay buffers can, since
    # Verilog allows only one of the two in a module.
    cat > "$work/write_netlist.tcl" <<TCL
read_db $source_netlist
set block [ord::get_db_block]
foreach net [\$block getNets] {
  if {[\$block findInst [\$net getName]] ne "NULL"} { \$net rename [\$net getName]_net }
}
write_verilog -remove_cells {bondpad_* sg13g2_Filler* sg13g2_Corner sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp} $netlist
TCL
    openroad -no_init -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 && [[ -f $netlist ]] || {
      echo "bist_netlist: FAIL openroad could not write the netlist, see $work/write_netlist.log"
      exit 1
    }
    ;;
  *)
    netlist=$source_netlist
    ;;
esac
echo "bist_netlist: netlist $netlist"

# Take the kit's SRAM models, or a copy of the result store's with data bit 5 stuck at 1
macros=("$srams"/RM_IHPSG13_{1P_512x32,2P_256x32,1P_512x64}_c2_bm_bist.v)
result_store=$srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v
if [[ $mode == bad ]]; then
  sed -e '/^`ifdef FUNCTIONAL/a\    wire [63:0] dout_stuck;\n    assign A_DOUT = dout_stuck | 64'"'"'h20;' \
      -e '/^`ifdef FUNCTIONAL/,/^`else/s/\.A_DOUT(A_DOUT)/.A_DOUT(dout_stuck)/' \
      "$result_store" > "$work/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  if ! grep -q "A_DOUT(dout_stuck)" "$work/RM_IHPSG13_1P_256x64_c2_bm_bist.v"; then
    echo "bist_netlist: FAIL the data output of the 256x64 model was not found"
    exit 1
  fi
  result_store=$work/RM_IHPSG13_1P_256x64_c2_bm_bist.v
  echo "bist_netlist: bad input, A_DOUT[5] stuck at 1 in a copy of the 256x64 SRAM model (result store):"
  diff "$srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$result_store" || true
fi

# Compile with the kit's models
# Every flop gets a 100 ps clock-to-Q, so that a flop behind a clock gate does not take the new
# value of a flop on the ungated clock in the same time step. Cells are otherwise zero delay.
sed 's/^\(\s*\)\(ihp_dff[a-z0-9_]*\) (/\1\2 #0.1 (/' "$cells/sg13g2_stdcell.v" > "$work/sg13g2_stdcell.v"
echo "bist_netlist: compiling with Icarus, zero-delay cells with a 100 ps clock-to-Q and the functional SRAM models"
iverilog -g2012 -DFUNCTIONAL -s bist_netlist_tb -o "$work/bist.vvp" \
  "$source_root/tests/bist_netlist_tb.sv" "$netlist" "$work/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
  "$kit/sg13g2_io/verilog/sg13g2_io.v" "${macros[@]}" "$result_store" \
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  > "$work/compile.log" 2>&1 || { grep -v "sorry:" "$work/compile.log" | head -20; echo "bist_netlist: FAIL compilation"; exit 1; }

# Run the BIST
echo "bist_netlist: simulating, log in $work/sim.log"
status=0
vvp -n "$work/bist.vvp" 2>&1 | tee "$work/sim.log" || status=$?

# Give the run time on stderr, out of the log that the hand-off lists by checksum
echo "bist_netlist: $(( $(date +%s) - start )) s" >&2
if [[ $status -ne 0 ]] || ! grep -q "^bist_netlist: PASS" "$work/sim.log"; then
  grep -q "^bist_netlist: FAIL" "$work/sim.log" || echo "bist_netlist: FAIL simulation ended without a result (status $status)"
  exit 1
fi
