# Release 1.6, the 118 MHz grade: release 2.2's RTL and flow scripts, with
# the constraints of constraints/ (clk at 8.474 ns in func, mbist and
# bscan), its own build folder and the configuration signoff/cinnabar.toml.
# Each target g118-NAME is the grade flow's g130-NAME run with the
# variables below, and make signoff-g118 is make signoff with them.

G118_VARIABLES = G130_BUILD=build/cinnabar_g118 G130_SDC=constraints/func.sdc \
    G130_CONSTRAINTS="$(CONSTRAINTS)" G130_SDC_DIR=constraints G130_PERIOD_SDC=constraints/func.sdc \
    G130_DESIGN=design.json G130_CONFIG=signoff/cinnabar.toml G130_NAME=cinnabar \
    G130_SIGNOFF=build/signoff/cinnabar G130_EARLY_OUT=build/signoff/g118-early \
    G130_OWN=build/own_g118 G130_FINAL_SIM=build/final_sim_g118 G130_BIST=build/bist_g118 \
    G130_BSCAN=build/bscan_g118 G130_SCAN_OUT=build/scan_out_g118 G130_DRC_OUT=build/signoff/drc-extra-g118 \
    G130_LAYOUT_PNG=doc/layout.png \
    PIN_RULES_PERIOD_NS=8.474 PIN_RULES_OUT=build/pin_rules_g118 PIN_RULES_BEFORE=build/pin_rules_before_g118

.PHONY: signoff-g118 handoff-g118 drc-extra-g118

signoff-g118 handoff-g118 drc-extra-g118:
	$(MAKE) $(G118_VARIABLES) $(subst -g118,,$@)$(if $(filter signoff-g118,$@),,-g130)

g118-%:
	$(MAKE) $(G118_VARIABLES) g130-$*
