# Clock tree, routing, finishing and layout stream

.PHONY: cts shift-hold route extract eco eco-shift finish gds picture-routed picture-clock-pad

cts: $(DESIGN_BUILD)/6_cts.odb
shift-hold: $(DESIGN_BUILD)/6_shift.odb
route: $(DESIGN_BUILD)/7_route.odb
extract: $(DESIGN_BUILD)/7_route.spef
eco-shift: $(DESIGN_BUILD)/7_eco_shift.odb
eco: $(DESIGN_BUILD)/7_eco_4.odb
finish: $(DESIGN_BUILD)/final.odb
gds: $(DESIGN_BUILD)/final.gds
picture-routed: $(DESIGN_BUILD)/peccary_routed.png
picture-clock-pad: $(DESIGN_BUILD)/peccary_clock_pad.png

$(eval $(call inputs,cts,$(DESIGN_BUILD)/5_place.odb flow/cts.tcl $(SETTINGS) $(SDC)))
$(eval $(call inputs,shift-hold,$(DESIGN_BUILD)/6_cts.odb flow/shift_hold.tcl flow/scan_enable.tcl $(SETTINGS) constraints/shift.sdc))
$(eval $(call inputs,route,$(DESIGN_BUILD)/6_shift.odb flow/route.tcl $(SETTINGS) $(SDC)))
$(eval $(call inputs,extract,$(DESIGN_BUILD)/7_route.odb flow/extract.tcl $(SETTINGS)))
$(eval $(call inputs,eco-shift,$(DESIGN_BUILD)/7_route.odb $(DESIGN_BUILD)/7_route.spef flow/eco.tcl flow/scan_enable.tcl $(SETTINGS) constraints/shift.sdc))
$(eval $(call inputs,extract-2,$(DESIGN_BUILD)/7_eco_shift.odb flow/extract.tcl $(SETTINGS)))
$(eval $(call inputs,eco,$(DESIGN_BUILD)/7_eco_shift.odb $(DESIGN_BUILD)/7_eco_shift.spef flow/eco.tcl flow/scan_enable.tcl $(SETTINGS) $(SDC)))
$(eval $(call inputs,extract-3,$(DESIGN_BUILD)/7_eco.odb flow/extract.tcl $(SETTINGS)))
$(eval $(call inputs,eco-2,$(DESIGN_BUILD)/7_eco.odb $(DESIGN_BUILD)/7_eco.spef flow/eco.tcl flow/scan_enable.tcl $(SETTINGS) $(SDC)))
$(eval $(call inputs,extract-4,$(DESIGN_BUILD)/7_eco_2.odb flow/extract.tcl $(SETTINGS)))
$(eval $(call inputs,eco-3,$(DESIGN_BUILD)/7_eco_2.odb $(DESIGN_BUILD)/7_eco_2.spef flow/eco.tcl flow/scan_enable.tcl $(SETTINGS) $(SDC)))
$(eval $(call inputs,extract-5,$(DESIGN_BUILD)/7_eco_3.odb flow/extract.tcl $(SETTINGS)))
$(eval $(call inputs,eco-4,$(DESIGN_BUILD)/7_eco_3.odb $(DESIGN_BUILD)/7_eco_3.spef flow/eco.tcl flow/scan_enable.tcl $(SETTINGS) constraints/shift.sdc))
$(eval $(call inputs,finish,$(DESIGN_BUILD)/7_eco_4.odb flow/finish.tcl flow/trunk_check.tcl $(SETTINGS) $(SDC)))
$(eval $(call inputs,gds,$(DESIGN_BUILD)/final.def flow/gds.py))
$(eval $(call inputs,picture-routed,$(DESIGN_BUILD)/final.def flow/picture.py))
$(eval $(call inputs,picture-clock-pad,$(DESIGN_BUILD)/final.def flow/picture.py))

$(DESIGN_BUILD)/6_cts.odb: $(STAMPS)/cts.sum
	$(call run_stage,6_cts,$(OPENROAD) -no_init -exit flow/cts.tcl)

$(DESIGN_BUILD)/6_shift.odb: $(STAMPS)/shift-hold.sum
	$(call run_stage,6_shift,$(OPENROAD) -no_init -exit flow/shift_hold.tcl)

$(DESIGN_BUILD)/7_route.odb: $(STAMPS)/route.sum
	$(call run_stage,7_route,$(OPENROAD) -no_init -exit flow/route.tcl)

# Timing ECO on the extracted routed design, in rounds
# The first round repairs the hold of the scan shift paths, and the three after it the functional misses, each on
# a fresh extraction of the round before. The last round's changes are then only those that func timing asks for.
# Each func round also delays the early subtrees of the core clock towards its latest sink (ECO_SKEW), on its
# own extraction: in run 15 a buffer that a later round put at a memory's clock pin for its antenna ratio made
# the latest sink, 0.2 ns after the rest, where only the first func round had balanced the tree.
$(DESIGN_BUILD)/7_route.spef: $(STAMPS)/extract.sum
	$(call run_stage,7_extract,EXTRACT_STAGE=7_route $(OPENROAD) -no_init -exit flow/extract.tcl)

$(DESIGN_BUILD)/7_eco_shift.odb: $(STAMPS)/eco-shift.sum
	$(call run_stage,7_eco_shift,ECO_FROM=7_route ECO_SPEF=7_route ECO_TO=7_eco_shift ECO_MODE=shift $(OPENROAD) -no_init -exit flow/eco.tcl)

$(DESIGN_BUILD)/7_eco_shift.spef: $(STAMPS)/extract-2.sum
	$(call run_stage,7_extract_2,EXTRACT_STAGE=7_eco_shift $(OPENROAD) -no_init -exit flow/extract.tcl)

$(DESIGN_BUILD)/7_eco.odb: $(STAMPS)/eco.sum
	$(call run_stage,7_eco,ECO_FROM=7_eco_shift ECO_SPEF=7_eco_shift ECO_TO=7_eco ECO_MODE=func ECO_DESIGN_REPAIR=1 ECO_SKEW=1 $(OPENROAD) -no_init -exit flow/eco.tcl)

$(DESIGN_BUILD)/7_eco.spef: $(STAMPS)/extract-3.sum
	$(call run_stage,7_extract_3,EXTRACT_STAGE=7_eco $(OPENROAD) -no_init -exit flow/extract.tcl)

$(DESIGN_BUILD)/7_eco_2.odb: $(STAMPS)/eco-2.sum
	$(call run_stage,7_eco_2,ECO_FROM=7_eco ECO_SPEF=7_eco ECO_TO=7_eco_2 ECO_MODE=func ECO_SKEW=1 $(OPENROAD) -no_init -exit flow/eco.tcl)

# A fourth round times the third round's changes on their extraction
# Run 14's third round left a BIST compare path at +0.185 ns on estimates, which sign-off's extraction read
# at -0.191 ns.
$(DESIGN_BUILD)/7_eco_2.spef: $(STAMPS)/extract-4.sum
	$(call run_stage,7_extract_4,EXTRACT_STAGE=7_eco_2 $(OPENROAD) -no_init -exit flow/extract.tcl)

$(DESIGN_BUILD)/7_eco_3.odb: $(STAMPS)/eco-3.sum
	$(call run_stage,7_eco_3,ECO_FROM=7_eco_2 ECO_SPEF=7_eco_2 ECO_TO=7_eco_3 ECO_MODE=func ECO_SKEW=1 $(OPENROAD) -no_init -exit flow/eco.tcl)

# A closing shift round repairs the shift-mode hold that the func rounds' clock and data changes moved
# In run 15 the clock steps of the func rounds left 11 shift-mode endpoints of the SPI port short of hold
# (-0.258 ns), which no func round times. This round adds hold cells at scan inputs and at the data inputs of
# registers behind a clock mux alone.
$(DESIGN_BUILD)/7_eco_3.spef: $(STAMPS)/extract-5.sum
	$(call run_stage,7_extract_5,EXTRACT_STAGE=7_eco_3 $(OPENROAD) -no_init -exit flow/extract.tcl)

$(DESIGN_BUILD)/7_eco_4.odb: $(STAMPS)/eco-4.sum
	$(call run_stage,7_eco_4,ECO_FROM=7_eco_3 ECO_SPEF=7_eco_3 ECO_TO=7_eco_4 ECO_MODE=shift ECO_HOLD_ONLY=1 $(OPENROAD) -no_init -exit flow/eco.tcl)

# The final DEF and netlist are written in the same session as the database
$(DESIGN_BUILD)/final.odb: $(STAMPS)/finish.sum
	$(call run_stage,8_finish,$(OPENROAD) -no_init -exit flow/finish.tcl)

$(DESIGN_BUILD)/final.def $(DESIGN_BUILD)/final.v: $(DESIGN_BUILD)/final.odb

$(DESIGN_BUILD)/final.gds: $(STAMPS)/gds.sum
	$(call run_stage,9_gds,PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz -rd design_build=$(DESIGN_BUILD) -r flow/gds.py)

$(DESIGN_BUILD)/peccary_routed.png: $(STAMPS)/picture-routed.sum
	$(call run_stage,9_picture,klayout -zz -rd design_build=$(DESIGN_BUILD) -rd stage=final -r flow/picture.py)

# Close-up of the trunk where it meets the clock pad's pin at the pad's edge (x = 320 um), in um
# The box stands in a variable, since a comma in the call's text would split its arguments.
CLOCK_PAD_BOX := 314,372,326,384
$(DESIGN_BUILD)/peccary_clock_pad.png: $(STAMPS)/picture-clock-pad.sum
	$(call run_stage,9_picture_clock_pad,klayout -zz -rd design_build=$(DESIGN_BUILD) -rd stage=final \
	  -rd box=$(CLOCK_PAD_BOX) -rd name=peccary_clock_pad.png -r flow/picture.py)
