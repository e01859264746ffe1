#!/usr/bin/env bash
# Reset X check
set -euo pipefail

mode=${1:-rtl}
design_build=${DESIGN_BUILD:-build/peccary}
source_root=${SOURCE_ROOT:-.}
work=${CHECKS_BUILD:-build/checks}/xcheck_$mode
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/verilog
srams=$kit/sg13g2_sram/verilog
rm -rf "$work"
mkdir -p "$work"

# Pick the design sources
case $mode in
  rtl)
    design=("$source_root"/rtl/*.sv)
    library=("$cells/sg13g2_stdcell.v")
    ;;
  bad)
    # Copy the RTL and remove the reset of the spi_miso flop
    mkdir -p "$work/rtl"
    cp rtl/*.sv "$work/rtl/"
    sed -i '0,/^\( *\)spi_miso <= 1.b0;$/{//d}' "$work/rtl/spi_slave.sv"
    if cmp -s rtl/spi_slave.sv "$work/rtl/spi_slave.sv"; then
      echo "xcheck: FAIL the reset of spi_miso was not found in rtl/spi_slave.sv"
      exit 1
    fi
    echo "xcheck: bad input, reset of spi_miso removed in a copy of rtl/spi_slave.sv:"
    diff rtl/spi_slave.sv "$work/rtl/spi_slave.sv" || true
    design=("$work"/rtl/*.sv)
    library=("$cells/sg13g2_stdcell.v")
    ;;
  netlist)
    netlist=$design_build/synth.v
    if [[ ! -f $netlist ]]; then
      echo "xcheck: FAIL no netlist at $netlist"
      exit 1
    fi
    # Give every flop a 100 ps clock-to-Q, so that a flop behind a clock gate does not take
    # the new value of a flop on the ungated clock in the same time step.
    sed 's/^\(\s*\)\(ihp_dff[a-z0-9_]*\) (/\1\2 #0.1 (/' "$cells/sg13g2_stdcell.v" > "$work/sg13g2_stdcell.v"
    design=("$netlist")
    library=("$work/sg13g2_stdcell.v")
    ;;
  *)
    echo "usage: $0 rtl|bad|netlist"
    exit 2
    ;;
esac

# Compile with the kit's cell, pad and SRAM models
echo "xcheck: compiling the $mode design (${#design[@]} files) with Icarus"
start=$(date +%s)
iverilog -g2012 -DFUNCTIONAL -s xcheck_tb -o "$work/xcheck.vvp" \
  "$source_root/tests/xcheck_tb.sv" "${design[@]}" "${library[@]}" "$cells/sg13g2_udp.v" \
  "$kit/sg13g2_io/verilog/sg13g2_io.v" \
  "$srams"/RM_IHPSG13_{1P_512x32,2P_256x32,1P_512x64,1P_256x64}_c2_bm_bist.v \
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  > "$work/compile.log" 2>&1 || { grep -v "sorry:" "$work/compile.log" | head -20; echo "xcheck: FAIL compilation"; exit 1; }

# Simulate
echo "xcheck: simulating, log in $work/sim.log"
status=0
vvp -n "$work/xcheck.vvp" 2>&1 | tee "$work/sim.log" || status=$?
echo "xcheck: $(( $(date +%s) - start )) s"
if [[ $status -ne 0 ]] || ! grep -q "^xcheck: PASS" "$work/sim.log"; then
  grep -q "^xcheck: FAIL" "$work/sim.log" || echo "xcheck: FAIL simulation ended without a result (status $status)"
  exit 1
fi
