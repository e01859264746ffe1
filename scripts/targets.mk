# Targets that the sign-off command does not measure: EM, IR at 1.25 times peak, clock tree, utilization

SIGNOFF_OUT ?= $(BUILD)/signoff/$(LEVEL)
TARGETS_BUILD ?= $(BUILD)/targets
FINAL_ODB ?= $(DESIGN_BUILD)/final.odb

# Keep the supply shapes of each level apart
# The EM check reuses a shapes file that is newer than the database, which could be another level's.
EM_WORK ?= $(TARGETS_BUILD)/em/$(LEVEL)
export SIGNOFF_OUT

.PHONY: em-check em-check-bad ir-check ir-check-bad clock-check clock-check-bad utilization

# Supply wires and vias against the LEF limits at 1.25 times peak current
em-check:
	python3 scripts/em_check.py $(SIGNOFF_OUT) --odb $(FINAL_ODB) --work $(EM_WORK)

# Show that the EM check fails with the largest VDD wire current scaled by 1000
EM_SCALE = NR == FNR { if (FNR > 1 && $$1 == $$4 && $$7 + 0 > top) { top = $$7 + 0; row = FNR } next } FNR == row { $$7 = sprintf("%.3e", 1000 * $$7) } { print }
em-check-bad:
	@rm -rf $(TARGETS_BUILD)/em-bad
	@mkdir -p $(TARGETS_BUILD)/em-bad/ir
	cp $(SIGNOFF_OUT)/ir/VSS.current.csv $(TARGETS_BUILD)/em-bad/ir/
	awk -F, -v OFS=, '$(EM_SCALE)' $(SIGNOFF_OUT)/ir/VDD.current.csv $(SIGNOFF_OUT)/ir/VDD.current.csv \
	  > $(TARGETS_BUILD)/em-bad/ir/VDD.current.csv
	@if python3 scripts/em_check.py $(TARGETS_BUILD)/em-bad --odb $(FINAL_ODB) --work $(EM_WORK) \
	  | tee $(TARGETS_BUILD)/em-bad/em_check.log; then \
	  echo "em-check-bad: the scaled segment passed"; exit 1; fi
	@grep -q "FAIL worst" $(TARGETS_BUILD)/em-bad/em_check.log
	@echo "em-check-bad: the scaled segment failed, as it must"

# Static drop of each rail at 1.25 times peak power
ir-check:
	python3 scripts/ir_check.py $(SIGNOFF_OUT)

# Show that the IR check fails with the VDD drop raised to 1.7% at the workload's power
IR_RAISE = (.checks.ir.items[] | select(.name == "drop/VDD") | .text) |= ((capture("^(?<value>[^ ]+)").value | tonumber) as $$value | sub("^[^ ]+"; ([$$value, 1.7] | max | tostring))) | .figures.ir_drop_pct |= ([., 1.7] | max)
ir-check-bad:
	@rm -rf $(TARGETS_BUILD)/ir-bad
	@mkdir -p $(TARGETS_BUILD)/ir-bad
	jq '$(IR_RAISE)' $(SIGNOFF_OUT)/report.json > $(TARGETS_BUILD)/ir-bad/report.json
	@if python3 scripts/ir_check.py $(TARGETS_BUILD)/ir-bad | tee $(TARGETS_BUILD)/ir-bad/ir_check.log; then \
	  echo "ir-check-bad: the raised drop passed"; exit 1; fi
	@grep -q "FAIL VDD over" $(TARGETS_BUILD)/ir-bad/ir_check.log
	@echo "ir-check-bad: the raised drop failed, as it must"

# Insertion delay, skew and trunk width, on the routed database or else the clock-tree database
clock-check:
	$(OPENROAD) -no_init -exit scripts/clock_check.tcl

# Show that the clock check fails with one trunk net stripped of its rule and loaded with 20 pF
clock-check-bad:
	@mkdir -p $(TARGETS_BUILD)
	@if CLOCK_DAMAGE=1 $(OPENROAD) -no_init -exit scripts/clock_check.tcl | tee $(TARGETS_BUILD)/clock_check_bad.log; then \
	  echo "clock-check-bad: the damaged trunk passed"; exit 1; fi
	@grep -q "FAIL insertion delay" $(TARGETS_BUILD)/clock_check_bad.log
	@grep -q "whose input is not on the trunk" $(TARGETS_BUILD)/clock_check_bad.log
	@echo "clock-check-bad: the damaged trunk failed, as it must"

# Core utilization of the routed database, or else the placed one
utilization:
	$(OPENROAD) -no_init -exit scripts/utilization.tcl

# Signal and clock nets route on Metal1 to Metal5: every wire and via of the final database
LAYER_BAD := $(TARGETS_BUILD)/layer-bad
.PHONY: layer-check layer-check-bad
layer-check:
	$(OPENROAD) -no_init -exit scripts/layer_check.tcl

# Show that the check fails on a copy of the database with one signal net's wire moved to TopMetal1
layer-check-bad:
	@rm -rf $(LAYER_BAD)
	LAYER_DATABASE=$(LAYER_BAD)/final_bad.odb $(OPENROAD) -no_init -exit scripts/layer_damage.tcl
	@if LAYER_DATABASE=$(LAYER_BAD)/final_bad.odb $(OPENROAD) -no_init -exit scripts/layer_check.tcl \
	  | tee $(LAYER_BAD)/layer_check.log; then \
	  echo "layer-check-bad: the wire on TopMetal1 passed"; exit 1; fi
	@grep -q "^layer_check: FAIL SIGNAL net .*: wire on TopMetal1" $(LAYER_BAD)/layer_check.log
	@echo "layer-check-bad: the wire on TopMetal1 failed, as it must"
