# Project checks: reset X check, scan shift and netlist memory BIST

CHECKS_BUILD ?= $(BUILD)/checks/$(LEVEL)
SCAN_DATABASE ?= $(DESIGN_BUILD)/5_place.odb
FINAL_NETLIST ?= $(DESIGN_BUILD)/5_place.odb
export CHECKS_BUILD SCAN_DATABASE FINAL_NETLIST

.PHONY: xcheck xcheck-bad xcheck-netlist scan-sim scan-sim-bad bist-sim bist-sim-bad

# Four-state reset check on the RTL and on the synthesized netlist
xcheck:
	scripts/xcheck_reset.sh rtl

xcheck-netlist: $(DESIGN_BUILD)/synth.v
	scripts/xcheck_reset.sh netlist

# Show that the check fails on spi_miso once that flop's reset is removed
xcheck-bad:
	@if scripts/xcheck_reset.sh bad; then \
	  echo "xcheck-bad: the RTL without the spi_miso reset passed"; exit 1; \
	elif grep -q "^xcheck: spi_miso unknown" $(CHECKS_BUILD)/xcheck_bad/sim.log; then \
	  echo "xcheck-bad: the RTL without the spi_miso reset failed on spi_miso, as it must"; \
	else echo "xcheck-bad: the check failed, but not on spi_miso"; exit 1; fi

# Scan shift through every chain, on the placed database until routing
scan-sim: $(SCAN_DATABASE)
	scripts/scan_shift.py

# Show that the check fails on chain 1 once one of its links is cut
scan-sim-bad: $(SCAN_DATABASE)
	@if scripts/scan_shift.py bad; then \
	  echo "scan-sim-bad: the netlist with a cut chain passed"; exit 1; \
	elif grep -q "^scan_shift: shift simulation fails on 1 of 4" $(CHECKS_BUILD)/scan_bad/sim.log && \
	     grep -q "^scan_shift: chain 1 fails" $(CHECKS_BUILD)/scan_bad/sim.log; then \
	  echo "scan-sim-bad: the netlist with a cut link failed on chain 1 alone, as it must"; \
	else echo "scan-sim-bad: the check failed, but not on chain 1 alone"; exit 1; fi

# Memory BIST through the SPI port on the final netlist, the placed one until routing
bist-sim: $(FINAL_NETLIST)
	scripts/bist_netlist.sh

# Show that the check fails on the result store once its SRAM model has a stuck data bit
bist-sim-bad: $(FINAL_NETLIST)
	@if scripts/bist_netlist.sh bad; then \
	  echo "bist-sim-bad: the stuck data bit passed"; exit 1; \
	elif grep -q "^bist_netlist: STATUS.BIST_FAIL 1, STATUS.BIST_REJECT 0, BIST_FAIL_MAP 0800" \
	     $(CHECKS_BUILD)/bist_bad/sim.log; then \
	  echo "bist-sim-bad: the stuck data bit failed the result store's BIST, as it must"; \
	else echo "bist-sim-bad: the check failed, but not on the result store's BIST"; exit 1; fi
