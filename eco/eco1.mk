# Functional ECO 1: frame check sequence and revision 0x9D02 on release 1.0.1

ECO1_BUILD := $(BUILD)/peccary_eco1
ECO1_SRC := $(ECO1_BUILD)/src
ECO1_STAMPS := $(ECO1_BUILD)/eco1_stamps
RELEASE_BUILD := $(BUILD)/peccary
ECO1_SOURCES := $(sort $(wildcard rtl/*.sv model/*.py tb/*.sv tests/*.sv tests/cases/*/*))

# Files that the sub-makes of the ECO level must take as built
# The generic stage rules would otherwise rebuild them from the release sources in the ECO's folder. Make does
# not pass -o down, so signoff-level hands the list on as LEVEL_BUILT.
ECO1_BUILT := -o $(ECO1_BUILD)/synth.v -o $(ECO1_BUILD)/final.odb -o $(ECO1_BUILD)/final.def \
  -o $(ECO1_BUILD)/final.v -o $(ECO1_BUILD)/final.gds

# Variables of the ECO level for its sub-makes
# Each is given on the command line, because the release's values reach a sub-make through the environment
# and would win over the level's defaults.
ECO1_SIGNOFF ?= $(BUILD)/signoff/peccary_eco1
ECO1_LEVEL = LEVEL=peccary_eco1 DESIGN_BUILD=$(ECO1_BUILD) SIGNOFF_OUT=$(ECO1_SIGNOFF) \
  CHECKS_BUILD=$(BUILD)/checks/peccary_eco1 SOURCE_ROOT=$(ECO1_SRC) LEVEL_BUILT="$(ECO1_BUILT)" $(ECO1_BUILT)

.PHONY: eco1-src eco1-synth eco1-edit eco1-route eco1 eco1-gds eco1-picture eco1-ci handoff-eco1

# Hand-off 1.1 from the ECO's final database, after its sign-off run
# The memory BIST of the final netlist reads the patched bench, which expects ID 0x9D02.
handoff-eco1:
	$(MAKE) handoff $(ECO1_LEVEL)

ifneq ($(DESIGN_BUILD),$(ECO1_BUILD))

eco1-src: $(ECO1_SRC)/patched
eco1-synth: $(ECO1_BUILD)/synth.v
eco1-edit: $(ECO1_BUILD)/eco1_edit.odb
eco1-route: $(ECO1_BUILD)/eco1_route.odb
eco1: $(ECO1_BUILD)/final.odb
eco1-gds: $(ECO1_BUILD)/final.gds
eco1-picture: $(ECO1_BUILD)/peccary_eco1.png

$(ECO1_STAMPS):
	mkdir -p $@

define eco1_inputs
$(ECO1_STAMPS)/$(1).sum: $(2) FORCE | $(ECO1_STAMPS)
	@md5sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "make: inputs of eco1 $(1) changed"; fi
endef

# Copy the sources and apply the patch
# The copy's cases are checked against its model, so a patch whose frames and model disagree stops here.
$(eval $(call eco1_inputs,src,eco/peccary_eco1.patch $(ECO1_SOURCES)))
$(ECO1_SRC)/patched: $(ECO1_STAMPS)/src.sum
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -a rtl model tb tests $(ECO1_SRC)/
	patch -p1 --no-backup-if-mismatch -d $(ECO1_SRC) < eco/peccary_eco1.patch
	cd $(ECO1_SRC) && python3 model/make_cases.py --check
	touch $@

# Synthesize the patched RTL with the release's script
$(eval $(call eco1_inputs,synth,$(ECO1_SRC)/patched flow/synth.tcl))
$(ECO1_BUILD)/synth.v: $(ECO1_STAMPS)/synth.sum
	DESIGN_BUILD=$(ECO1_BUILD) RTL_FILES="$$(ls $(ECO1_SRC)/rtl/*.sv | sort | tr '\n' ' ')" \
	  $(YOSYS) -c flow/synth.tcl 2>&1 | tee $(ECO1_BUILD)/1_synth.log

# Take the changed registers' cones from the patched netlist
$(eval $(call eco1_inputs,cones,$(ECO1_BUILD)/synth.v eco/cones.py))
$(ECO1_BUILD)/cones.json: $(ECO1_STAMPS)/cones.sum
	python3 eco/cones.py $(ECO1_BUILD)/synth.v --out $@

# Extract the release database, whose wires time the paths that the ECO leaves
$(eval $(call eco1_inputs,release,$(RELEASE_BUILD)/final.odb flow/extract.tcl $(SETTINGS)))
$(ECO1_BUILD)/release.spef: $(ECO1_STAMPS)/release.sum
	cp $(RELEASE_BUILD)/final.odb $(ECO1_BUILD)/release.odb
	DESIGN_BUILD=$(ECO1_BUILD) EXTRACT_STAGE=release $(OPENROAD) -no_init -exit flow/extract.tcl \
	  2>&1 | tee $(ECO1_BUILD)/release_extract.log

# Edit, place, repair and route globally
$(eval $(call eco1_inputs,edit,$(ECO1_BUILD)/cones.json $(ECO1_BUILD)/release.spef eco/functional.tcl $(SETTINGS) $(SDC)))
$(ECO1_BUILD)/eco1_edit.odb: $(ECO1_STAMPS)/edit.sum
	DESIGN_BUILD=$(ECO1_BUILD) $(OPENROAD) -no_init -exit eco/functional.tcl 2>&1 | tee $(ECO1_BUILD)/eco1_edit.log

# Route in detail and repair antennas
$(eval $(call eco1_inputs,route,$(ECO1_BUILD)/eco1_edit.odb eco/route.tcl $(SETTINGS)))
$(ECO1_BUILD)/eco1_route.odb: $(ECO1_STAMPS)/route.sum
	DESIGN_BUILD=$(ECO1_BUILD) $(OPENROAD) -no_init -exit eco/route.tcl 2>&1 | tee $(ECO1_BUILD)/eco1_route.log

# Finish with the release's own script: trunk pin paths, the clock pad entry, fill and the final views
# The script reads its input by the release's stage name, so the routed ECO database is copied to it.
$(eval $(call eco1_inputs,finish,$(ECO1_BUILD)/eco1_route.odb flow/finish.tcl flow/trunk_check.tcl $(SETTINGS) $(SDC)))
$(ECO1_BUILD)/final.odb: $(ECO1_STAMPS)/finish.sum
	cp $(ECO1_BUILD)/eco1_route.odb $(ECO1_BUILD)/7_eco_4.odb
	DESIGN_BUILD=$(ECO1_BUILD) $(OPENROAD) -no_init -exit flow/finish.tcl 2>&1 | tee $(ECO1_BUILD)/8_finish.log

$(ECO1_BUILD)/final.def $(ECO1_BUILD)/final.v: $(ECO1_BUILD)/final.odb

$(eval $(call eco1_inputs,gds,$(ECO1_BUILD)/final.def flow/gds.py))
$(ECO1_BUILD)/final.gds: $(ECO1_STAMPS)/gds.sum
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz \
	  -rd design_build=$(ECO1_BUILD) -r flow/gds.py 2>&1 | tee $(ECO1_BUILD)/9_gds.log

# Layout picture with the ECO's cells marked
$(eval $(call eco1_inputs,picture,$(ECO1_BUILD)/final.def $(RELEASE_BUILD)/final.def eco/picture.py))
$(ECO1_BUILD)/peccary_eco1.png: $(ECO1_STAMPS)/picture.sum
	klayout -zz -rd design_build=$(ECO1_BUILD) -rd release_build=$(RELEASE_BUILD) -r eco/picture.py

# Checks of the ECO level that need only the sources
eco1-ci: eco1-src
	$(SIGNOFF) run signoff/peccary_eco1.toml --only lock,design,bench,mutants,coverage -j 8 --out $(BUILD)/signoff/ci-eco1

endif
