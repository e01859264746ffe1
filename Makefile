# Peccary-DVL implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BUILD ?= build

# Level of the build, sign-off and hand-off
LEVEL ?= peccary
DESIGN_BUILD ?= $(BUILD)/$(LEVEL)
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
YOSYS ?= yosys
OPENROAD ?= openroad
SIGNOFF ?= signoff
# Root of the sources that the own checks simulate: the patched copy for an ECO level
SOURCE_ROOT ?= .
export DESIGN_BUILD RTL_FILES SOURCE_ROOT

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
# The model's cases are recomputed first, so that frames which the model no longer gives stop the run.
ci:
	python3 model/make_cases.py --check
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

# Hand-off views from the final database, one session per corner, and the pin map
HANDOFF := $(DESIGN_BUILD)/handoff
CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

.PHONY: handoff-views pin-map pin-map-bad
handoff-views: $(DESIGN_BUILD)/final.gds $(foreach corner,$(CORNERS),$(HANDOFF)/$(LEVEL)_$(corner).lib) $(HANDOFF)/pin_map.csv

$(HANDOFF)/$(LEVEL)_%.lib: $(DESIGN_BUILD)/final.odb flow/handoff.tcl flow/liberty_order.py
	mkdir -p $(HANDOFF)
	HANDOFF_CORNER=$* HANDOFF_LEVEL=$(LEVEL) $(OPENROAD) -no_init -exit flow/handoff.tcl 2>&1 | tee $(HANDOFF)/$*.log

# The pin map, measured from the layout, must agree with the interface specification's slot table and with
# the committed copy in doc/
pin-map: $(HANDOFF)/pin_map.csv
$(HANDOFF)/pin_map.csv: $(DESIGN_BUILD)/final.odb scripts/pin_map.tcl scripts/handoff_reports.py doc/interface.rst doc/pin_map.csv
	mkdir -p $(HANDOFF)
	PIN_MAP=$@.new $(OPENROAD) -no_init -exit scripts/pin_map.tcl
	python3 scripts/handoff_reports.py pin-map $@.new --interface doc/interface.rst --committed doc/pin_map.csv
	mv $@.new $@

# Show that the comparison fails on a copy of the specification with the slots of clk and rst_n swapped
PIN_MAP_BAD := $(BUILD)/checks/pin_map_bad
pin-map-bad: $(HANDOFF)/pin_map.csv
	@rm -rf $(PIN_MAP_BAD)
	@mkdir -p $(PIN_MAP_BAD)
	sed -e 's/^     - left 1$$/     - left X/' -e 's/^     - left 2$$/     - left 1/' -e 's/^     - left X$$/     - left 2/' \
	  doc/interface.rst > $(PIN_MAP_BAD)/interface.rst
	@if python3 scripts/handoff_reports.py pin-map $(HANDOFF)/pin_map.csv --interface $(PIN_MAP_BAD)/interface.rst \
	  | tee $(PIN_MAP_BAD)/pin_map.log; then echo "pin-map-bad: the swapped slots passed"; exit 1; fi
	@grep -q "FAIL left slot 1: the map has clk in sg13g2_IOPadIn, the specification rst_n" $(PIN_MAP_BAD)/pin_map.log
	@grep -q "FAIL left slot 2: the map has rst_n in sg13g2_IOPadIn, the specification clk" $(PIN_MAP_BAD)/pin_map.log
	@echo "pin-map-bad: the swapped slots of clk and rst_n failed, as they must"

# The hand-off: views, pin map, and the IR, EM and final-netlist BIST reports
# The IR and EM reports rest on the sign-off run's IR analysis in $(SIGNOFF_OUT), so the sign-off runs first.
handoff: handoff-views
	@test -f $(SIGNOFF_OUT)/report.json || { echo "handoff: no sign-off report in $(SIGNOFF_OUT); run the sign-off first"; exit 1; }
	python3 scripts/em_check.py $(SIGNOFF_OUT) --odb $(DESIGN_BUILD)/final.odb --work $(EM_WORK) | tee $(HANDOFF)/em_check.log
	python3 scripts/ir_check.py $(SIGNOFF_OUT) | tee $(HANDOFF)/ir_check.log
	FINAL_NETLIST=$(DESIGN_BUILD)/final.odb scripts/bist_netlist.sh | tee $(HANDOFF)/bist_netlist.log
	python3 scripts/handoff_reports.py ir --signoff $(SIGNOFF_OUT) --pin-map $(HANDOFF)/pin_map.csv --out $(HANDOFF)/ir_report.txt
	python3 scripts/handoff_reports.py em --log $(HANDOFF)/em_check.log --signoff $(SIGNOFF_OUT) --out $(HANDOFF)/em_report.txt
	python3 scripts/handoff_reports.py bist --log $(HANDOFF)/bist_netlist.log --out $(HANDOFF)/bist_report.txt
	python3 scripts/handoff_reports.py index --handoff $(HANDOFF) --signoff $(SIGNOFF_OUT) --level $(LEVEL) \
	  --odb $(DESIGN_BUILD)/final.odb --gds $(DESIGN_BUILD)/final.gds --out $(HANDOFF)/index.txt
	@cat $(HANDOFF)/index.txt

# Full sign-off of one level: hand-off views, the command and the project's own checks
# The hand-off target runs the EM and IR checks and the final-netlist BIST (em-check, ir-check, bist-sim)
.PHONY: signoff-level
signoff-level: handoff-views
	$(SIGNOFF) run signoff/$(LEVEL).toml -j 8 --out $(SIGNOFF_OUT) || true
	$(MAKE) -k xcheck xcheck-netlist scan-sim clock-check layer-check utilization handoff \
	  SCAN_DATABASE=$(DESIGN_BUILD)/final.odb FINAL_NETLIST=$(DESIGN_BUILD)/final.odb
	@python3 -c 'import json,sys; v=json.load(open("$(SIGNOFF_OUT)/report.json"))["verdict"]; print("signoff: $(LEVEL) verdict", v); sys.exit(v != "PASS")'

# Full sign-off from a clean build
signoff:
	$(MAKE) gds
	$(MAKE) signoff-level
