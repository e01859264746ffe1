# Peccary-DVL implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BUILD ?= build
DESIGN_BUILD ?= $(BUILD)/peccary
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
YOSYS ?= yosys
OPENROAD ?= openroad
SIGNOFF ?= signoff
export DESIGN_BUILD RTL_FILES

STAMPS := $(DESIGN_BUILD)/stamps
SETTINGS := flow/settings.tcl flow/supplies.tcl
SDC := constraints/func.sdc

.PHONY: all synth floorplan scan pdn place report picture ci check-floorplan check-floorplan-bad clean handoff signoff FORCE

all: report picture

synth: $(DESIGN_BUILD)/synth.v
floorplan: $(DESIGN_BUILD)/2_floorplan.odb
scan: $(DESIGN_BUILD)/3_scan.odb
pdn: $(DESIGN_BUILD)/4_pdn.odb
place: $(DESIGN_BUILD)/5_place.odb
report: $(DESIGN_BUILD)/6_report.txt
picture: $(DESIGN_BUILD)/peccary.png

# Content stamps
# A stage reruns only when the sums of its inputs change, so a rebuilt netlist or database that comes out
# the same stops the chain there.
$(STAMPS):
	mkdir -p $@

define inputs
$(STAMPS)/$(1).sum: $(2) FORCE | $(STAMPS)
	@md5sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "make: inputs of $(1) changed"; fi
endef

$(eval $(call inputs,synth,flow/synth.tcl $(RTL_FILES)))
$(eval $(call inputs,floorplan,$(DESIGN_BUILD)/synth.v flow/floorplan.tcl $(SETTINGS)))
$(eval $(call inputs,scan,$(DESIGN_BUILD)/2_floorplan.odb flow/scan.tcl $(SETTINGS) $(SDC)))
$(eval $(call inputs,pdn,$(DESIGN_BUILD)/3_scan.odb flow/pdn.tcl $(SETTINGS) $(SDC)))
$(eval $(call inputs,place,$(DESIGN_BUILD)/4_pdn.odb flow/place.tcl flow/scan_chains.tcl $(SETTINGS) $(SDC)))
$(eval $(call inputs,report,$(DESIGN_BUILD)/5_place.odb flow/report.tcl $(SETTINGS) constraints/*.sdc))
$(eval $(call inputs,picture,$(DESIGN_BUILD)/6_report.txt flow/picture.py))

# Run one stage with its log and its time
define run_stage
	@echo "make: running $(1)"
	@start=$$(date +%s); \
	$(2) 2>&1 | tee $(DESIGN_BUILD)/$(1).log && \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(DESIGN_BUILD)/times.txt
endef

$(DESIGN_BUILD)/synth.v: $(STAMPS)/synth.sum
	$(call run_stage,1_synth,$(YOSYS) -c flow/synth.tcl)

$(DESIGN_BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.sum
	$(call run_stage,2_floorplan,$(OPENROAD) -no_init -exit flow/floorplan.tcl)

$(DESIGN_BUILD)/3_scan.odb: $(STAMPS)/scan.sum
	$(call run_stage,3_scan,$(OPENROAD) -no_init -exit flow/scan.tcl)

$(DESIGN_BUILD)/4_pdn.odb: $(STAMPS)/pdn.sum
	$(call run_stage,4_pdn,$(OPENROAD) -no_init -exit flow/pdn.tcl)

$(DESIGN_BUILD)/5_place.odb: $(STAMPS)/place.sum
	$(call run_stage,5_place,$(OPENROAD) -no_init -exit flow/place.tcl)

$(DESIGN_BUILD)/6_report.txt: $(STAMPS)/report.sum
	$(call run_stage,6_report,$(OPENROAD) -no_init -exit flow/report.tcl)

$(DESIGN_BUILD)/peccary.png: $(STAMPS)/picture.sum
	$(call run_stage,6_picture,klayout -zz -rd design_build=$(DESIGN_BUILD) -r flow/picture.py)

# Floorplan and scan targets on the placed design
check-floorplan: $(DESIGN_BUILD)/5_place.odb
	$(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

# Show that the check fails on a bad input: one ring turned R180, one pad moved off its slot and 40 scan
# enables moved onto one net
check-floorplan-bad: $(DESIGN_BUILD)/5_place.odb
	@mkdir -p $(BUILD)/checks
	@if CHECK_DAMAGE=1 $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl | tee $(BUILD)/checks/floorplan_bad.log; then \
	  echo "check-floorplan-bad: the damaged floorplan passed"; exit 1; fi
	@grep -q "FAIL net core_scan_en drives" $(BUILD)/checks/floorplan_bad.log
	@grep -q "FAIL pad_clk is at" $(BUILD)/checks/floorplan_bad.log
	@echo "check-floorplan-bad: the damaged floorplan failed on the fanout and the clk pad's slot, as it must"

# Continuous integration
ci:
	$(SIGNOFF) run signoff/peccary.toml --only lock,design,bench,mutants,coverage -j 8 --out $(BUILD)/signoff/ci-bench
	$(MAKE) place
	$(SIGNOFF) run signoff/peccary.toml --early $(DESIGN_BUILD)/5_place.odb --out $(BUILD)/signoff/ci-early
	$(MAKE) check-floorplan

clean:
	rm -rf $(DESIGN_BUILD)

# Back end and the project's own checks
include flow/backend.mk
include scripts/checks.mk
include scripts/targets.mk

# Hand-off views from the final database, one session per corner
HANDOFF := $(DESIGN_BUILD)/handoff
CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

handoff: $(DESIGN_BUILD)/final.gds $(foreach corner,$(CORNERS),$(HANDOFF)/peccary_$(corner).lib)

$(HANDOFF)/peccary_%.lib: $(DESIGN_BUILD)/final.odb flow/handoff.tcl
	mkdir -p $(HANDOFF)
	HANDOFF_CORNER=$* $(OPENROAD) -no_init -exit flow/handoff.tcl 2>&1 | tee $(HANDOFF)/$*.log

# Full sign-off from a clean build: layout, hand-off views, the command and the project's own checks
signoff: handoff
	$(SIGNOFF) run signoff/peccary.toml -j 8 --out $(BUILD)/signoff/peccary || true
	$(MAKE) -k xcheck xcheck-netlist scan-sim bist-sim em-check ir-check clock-check layer-check utilization \
	  SCAN_DATABASE=$(DESIGN_BUILD)/final.odb FINAL_NETLIST=$(DESIGN_BUILD)/final.odb
	@python3 -c 'import json,sys; v=json.load(open("$(BUILD)/signoff/peccary/report.json"))["verdict"]; print("signoff: verdict", v); sys.exit(v != "PASS")'
