include tools/sim.mk

OWN := build/own
OWN_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
OWN_SRAMS := 512x32 256x32 512x64 256x16
OWN_PYTHON ?= python3
OWN_LAYOUT_PYTHON ?= $(PYTHON_EXE)
OWN_TIMER ?= openroad -exit -no_init -threads 4
OWN_TIMEOUT ?= 1800

# final layout and its views, as the flow leaves them
OWN_FINAL ?= build/cinnabar/final
OWN_GDS ?= $(OWN_FINAL)/cinnabar.gds
OWN_DEF ?= $(OWN_FINAL)/cinnabar.def
OWN_NETLIST ?= $(OWN_FINAL)/cinnabar.v
OWN_SPEF = $(OWN_FINAL)/cinnabar_$(1).spef
OWN_IDLE_ACTIVITY ?= $(OWN)/activity/idle.vcd
OWN_FULL_ACTIVITY ?= $(OWN)/activity/full.vcd
# set empty for a pre-layout estimate on the synthesized netlist
OWN_POWER_SPEF ?= $(call OWN_SPEF,typ_1p20V_25C)
# release 1.1 bound on idle standard-cell power, beside the 15% limit
OWN_IDLE_BOUND_MW ?= 3.0
# the sign-off power check's instance table, for the breakdown by unit
OWN_SIGNOFF_POWER ?= build/signoff/cinnabar/power/instances.tsv
# the flow platform's technology LEF holds the via rules that the layout uses
OWN_TECH_LEF ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
OWN_LEF = $(OWN_TECH_LEF) $(OWN_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
    $(OWN_KIT)/sg13g2_io/lef/sg13g2_io.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef \
    $(foreach size,$(OWN_SRAMS),$(OWN_KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_$(size)_c2_bm_bist.lef)
OWN_MODES := func shift mbist bscan
# each mode's constraints, the bench's design file and the clk period that the
# activity is simulated at and the power constraints must give
OWN_SDC_DIR ?= constraints
OWN_DESIGN ?= design.json
OWN_CLK_PERIOD_NS ?= 8.474
# the pad cells' outer pins and the bond pads carry the board's edge
OWN_BOARD_PINS := IO_BOND_* u_pad_*/u_io/pad
OWN_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

# Liberty of a corner: cells, pads and SRAMs
# the kit's fast SRAM views are made at -55 C, the nearest to the fast corner
own_io_slow_1p08V_125C := slow_1p08V_3p0V_125C
own_io_typ_1p20V_25C := typ_1p2V_3p3V_25C
own_io_fast_1p32V_m40C := fast_1p32V_3p6V_m40C
own_sram_slow_1p08V_125C := slow_1p08V_125C
own_sram_typ_1p20V_25C := typ_1p20V_25C
own_sram_fast_1p32V_m40C := fast_1p32V_m55C
own_liberty = $(OWN_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(1).lib \
    $(OWN_KIT)/sg13g2_io/lib/sg13g2_io_$(own_io_$(1)).lib \
    $(foreach size,$(OWN_SRAMS),$(OWN_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_$(own_sram_$(1)).lib)

.PHONY: own-checks own-tm2-spacing own-spares own-decap own-clock-slew own-fourstate \
    own-fourstate-netlist own-activity own-idle-power own-scan-shift own-selftest own-power-breakdown \
    own-power-period own-pad-ring-drc own-pad-ring-selftest

own-checks: own-tm2-spacing own-pad-ring-drc own-spares own-decap own-fourstate-netlist \
    own-idle-power own-power-breakdown own-scan-shift own-clock-slew

own-tm2-spacing:
	$(OWN_LAYOUT_PYTHON) scripts/check_tm2_spacing.py $(OWN_GDS) cinnabar

own-spares:
	$(OWN_PYTHON) scripts/check_spares.py $(OWN_DEF) $(OWN_LEF)

own-decap:
	$(OWN_PYTHON) scripts/check_decap.py $(OWN_DEF) $(OWN_LEF)

# one timer run for each mode and corner, as own-clock-slew-MODE-CORNER
own-clock-slew: $(foreach mode,$(OWN_MODES),$(foreach corner,$(OWN_CORNERS),own-clock-slew-$(mode)-$(corner)))

own-clock-slew-%:
	mkdir -p $(OWN)/clock_slew
	CLOCK_SLEW_DEF=$(OWN_DEF) CLOCK_SLEW_LEF="$(OWN_LEF)" \
	    CLOCK_SLEW_LIB="$(call own_liberty,$(word 2,$(subst -, ,$*)))" \
	    CLOCK_SLEW_SPEF=$(call OWN_SPEF,$(word 2,$(subst -, ,$*))) \
	    CLOCK_SLEW_SDC=$(OWN_SDC_DIR)/$(word 1,$(subst -, ,$*)).sdc CLOCK_SLEW_MODE=$(word 1,$(subst -, ,$*)) \
	    CLOCK_SLEW_CORNER=$(word 2,$(subst -, ,$*)) CLOCK_SLEW_REPORT=$(OWN)/clock_slew/$*.txt \
    CLOCK_SLEW_BOARD_PINS="$(OWN_BOARD_PINS)" \
	    timeout $(OWN_TIMEOUT) $(OWN_TIMER) scripts/check_clock_slew.tcl > $(OWN)/clock_slew/$*.log 2>&1; \
	    status=$$?; grep '^check_clock_slew' $(OWN)/clock_slew/$*.log \
	    || echo "check_clock_slew: FAIL $* stopped early, see $(OWN)/clock_slew/$*.log"; exit $$status

own-fourstate:
	$(OWN_PYTHON) scripts/fourstate_reset.py --out $(OWN)/fourstate/rtl

own-fourstate-netlist:
	$(OWN_PYTHON) scripts/fourstate_reset.py --netlist $(OWN_NETLIST) --out $(OWN)/fourstate/netlist

# the workload's two windows on the final netlist, dumped apart
own-activity: $(OWN)/activity/idle.vcd

$(OWN)/activity/idle.vcd $(OWN)/activity/full.vcd &: $(OWN_NETLIST)
	$(OWN_PYTHON) scripts/activity_window.py $(OWN_NETLIST) --design $(OWN_DESIGN) \
	    --clk-period-ns $(OWN_CLK_PERIOD_NS) --out $(OWN)/activity

own-idle-power: $(OWN_IDLE_ACTIVITY) $(OWN_FULL_ACTIVITY)
	$(OWN_PYTHON) scripts/idle_power.py --netlist $(OWN_NETLIST) --sdc $(OWN_SDC_DIR)/func.sdc \
	    --lib $(call own_liberty,typ_1p20V_25C) $(if $(OWN_POWER_SPEF),--spef $(OWN_POWER_SPEF)) \
	    --idle $(OWN_IDLE_ACTIVITY) --full $(OWN_FULL_ACTIVITY) --scope activity_tb/bench/dut \
	    --idle-bound-mw $(OWN_IDLE_BOUND_MW) --clk-period-ns $(OWN_CLK_PERIOD_NS) --out $(OWN)/idle_power

# standard-cell power over one block of each side (12,130 cycles at 2.5 MS/s)
# from the start of full load, beside the workload's shorter window; the
# window is the samples' time, so it stays at any clk period
OWN_PERIOD_NS ?= 102800

own-power-period:
	$(OWN_PYTHON) scripts/activity_window.py $(OWN_NETLIST) --design $(OWN_DESIGN) --period-ns $(OWN_PERIOD_NS) \
	    --clk-period-ns $(OWN_CLK_PERIOD_NS) --out $(OWN)/activity_period
	$(OWN_PYTHON) scripts/idle_power.py --netlist $(OWN_NETLIST) --sdc $(OWN_SDC_DIR)/func.sdc \
	    --lib $(call own_liberty,typ_1p20V_25C) $(if $(OWN_POWER_SPEF),--spef $(OWN_POWER_SPEF)) \
	    --idle $(OWN)/activity_period/idle.vcd --full $(OWN)/activity_period/full.vcd \
	    --period $(OWN)/activity_period/period.vcd --scope activity_tb/bench/dut \
	    --clk-period-ns $(OWN_CLK_PERIOD_NS) --out $(OWN)/power_period

# power by unit and cell group: the sign-off figure and the two own windows
own-power-breakdown: own-idle-power
	$(OWN_PYTHON) scripts/power_breakdown.py --netlist $(OWN_NETLIST) --sdc $(OWN_SDC_DIR)/func.sdc \
	    --lib $(call own_liberty,typ_1p20V_25C) \
	    --table "sign-off, full load=$(OWN_SIGNOFF_POWER)" "flow extraction, full load=$(OWN)/idle_power/full_instances.tsv" \
	    "flow extraction, idle=$(OWN)/idle_power/idle_instances.tsv" --out $(OWN)/power_breakdown.txt

own-scan-shift:
	$(OWN_PYTHON) scripts/scan_shift.py $(OWN_NETLIST) --out $(OWN)/scan_shift

# each check on its bad input must fail with its reason, and on the matching
# good input must pass; the good inputs sit just inside each limit
own_expect = log=$(OWN)/selftest/$(1).log; \
    if $(3) > $$log 2>&1; then result=pass; else result=fail; fi; \
    if [ $$result != $(2) ] || ! grep -q "$(4)" $$log; then \
        cat $$log; echo "own-selftest: $(1) should $(2) with \"$(4)\""; exit 1; fi; \
    echo "own-selftest: $(1): $(2), as expected"

own-selftest:
	rm -rf $(OWN)/selftest && mkdir -p $(OWN)/selftest/tm2 $(OWN)/selftest/spares \
	    $(OWN)/selftest/decap $(OWN)/selftest/slew $(OWN)/selftest/power $(OWN)/selftest/scan \
	    $(OWN)/selftest/activity
	$(OWN_LAYOUT_PYTHON) tests/cases/bad_tm2_spacing/make_gds.py $(OWN)/selftest/tm2
	@$(call own_expect,tm2_bad,fail,$(OWN_LAYOUT_PYTHON) scripts/check_tm2_spacing.py $(OWN)/selftest/tm2/bad.gds tm2_case,FAIL 2 violations)
	@$(call own_expect,tm2_good,pass,$(OWN_LAYOUT_PYTHON) scripts/check_tm2_spacing.py $(OWN)/selftest/tm2/good.gds tm2_case,PASS)
	@$(call own_expect,tm2_missing,fail,$(OWN_LAYOUT_PYTHON) scripts/check_tm2_spacing.py $(OWN)/selftest/tm2/none.gds tm2_case,cannot read)
	$(OWN_PYTHON) tests/cases/bad_spares/make_def.py $(OWN)/selftest/spares
	@$(call own_expect,spares_far,fail,$(OWN_PYTHON) scripts/check_spares.py $(OWN)/selftest/spares/far.def $(OWN_LEF),cells beyond 150 um)
	@$(call own_expect,spares_large,fail,$(OWN_PYTHON) scripts/check_spares.py $(OWN)/selftest/spares/large.def $(OWN_LEF),spare share)
	@$(call own_expect,spares_untied,fail,$(OWN_PYTHON) scripts/check_spares.py $(OWN)/selftest/spares/untied.def $(OWN_LEF),12 untied)
	@$(call own_expect,spares_good,pass,$(OWN_PYTHON) scripts/check_spares.py $(OWN)/selftest/spares/good.def $(OWN_LEF),PASS)
	@$(call own_expect,spares_eco_good,pass,$(OWN_PYTHON) scripts/check_spares.py $(OWN)/selftest/spares/good_eco.def $(OWN_LEF),given: spare_4_mux2)
	@$(call own_expect,spares_eco_far,fail,$(OWN_PYTHON) scripts/check_spares.py $(OWN)/selftest/spares/eco_far.def $(OWN_LEF),reached only by given cells)
	@$(call own_expect,spares_eco_floating,fail,$(OWN_PYTHON) scripts/check_spares.py $(OWN)/selftest/spares/eco_floating.def $(OWN_LEF),2 floating inputs on given cells)
	$(OWN_PYTHON) tests/cases/bad_decap/make_def.py $(OWN)/selftest/decap
	@$(call own_expect,decap_bad,fail,$(OWN_PYTHON) scripts/check_decap.py $(OWN)/selftest/decap/bad.def $(OWN_LEF),below 50%)
	@$(call own_expect,decap_good,pass,$(OWN_PYTHON) scripts/check_decap.py $(OWN)/selftest/decap/good.def $(OWN_LEF),PASS)
	@$(call own_expect,decap_no_lef,fail,$(OWN_PYTHON) scripts/check_decap.py $(OWN)/selftest/decap/good.def $(OWN_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef,no macros in the LEF)
	$(OWN_PYTHON) tests/cases/bad_clock_slew/make_case.py $(OWN)/selftest/slew
	CASE_DIR=$(OWN)/selftest/slew $(OWN_TIMER) tests/cases/bad_clock_slew/make_def.tcl > $(OWN)/selftest/slew/def.log 2>&1
	@$(call own_expect,clock_slew_heavy,fail,$(call own_slew_case,heavy),17 clock pins over)
	@$(call own_expect,clock_slew_light,pass,$(call own_slew_case,light),PASS)
	@$(call own_expect,clock_slew_missing,fail,$(call own_slew_case,missing),missing file)
	$(OWN_PYTHON) tests/cases/bad_idle_power/make_case.py $(OWN)/selftest/power
	@$(call own_expect,idle_power_busy,fail,$(call own_power_case,busy),FAIL idle at)
	@$(call own_expect,idle_power_idle,pass,$(call own_power_case,idle),PASS)
	@$(call own_expect,idle_power_bound,fail,$(call own_power_case,idle) --idle-bound-mw 1e-9 \
	    --out $(OWN)/selftest/power/bound,over 1e-09 mW)
	@$(call own_expect,idle_power_other_clock,fail,$(call own_power_case,idle) --clk-period-ns 7.692 \
	    --out $(OWN)/selftest/power/other_clock,constraints give clk 10 ns)
	@$(call own_expect,idle_power_same_clock,pass,$(call own_power_case,idle) --clk-period-ns 10 \
	    --out $(OWN)/selftest/power/same_clock,clk 10 ns in the constraints)
	$(OWN_PYTHON) tests/cases/bad_activity_period/make_case.py $(OWN)/selftest/activity
	@$(call own_expect,activity_period_ignored,fail,$(call own_activity_case,ignored),clk period 8.474 ns in the simulation)
	@$(call own_expect,activity_period_kept,pass,$(call own_activity_case,kept),full: clk period 7.692 ns)
	$(OWN_PYTHON) tests/cases/bad_scan_shift/make_netlist.py $(OWN)/selftest/scan
	@$(call own_expect,scan_shift_cut,fail,$(call own_scan_case,cut),1 broken chains)
	@$(call own_expect,scan_shift_unbalanced,fail,$(call own_scan_case,unbalanced),chains differ by 2)
	@$(call own_expect,scan_shift_good,pass,$(call own_scan_case,good),PASS)
	@$(call own_expect,fourstate_no_reset,fail,$(OWN_PYTHON) scripts/fourstate_reset.py \
	    --plusargs tests/cases/bad_fourstate_reset/plusargs --out $(OWN)/selftest/fourstate,FOURSTATE FAIL)
	@$(call own_expect,fourstate_crash,fail,SIM_RUN="false {top} {files}" $(OWN_PYTHON) scripts/fourstate_reset.py \
	    --out $(OWN)/selftest/fourstate_crash,simulator exit code)
	@$(call own_expect,fourstate_timeout,fail,$(OWN_PYTHON) scripts/fourstate_reset.py --timeout 0.01 \
	    --out $(OWN)/selftest/fourstate_timeout,ran past)
	@$(call own_expect,idle_power_missing,fail,$(call own_power_case,missing),missing file)
	@echo "own-selftest: every check failed on its bad input"

own_slew_case = CLOCK_SLEW_DEF=$(OWN)/selftest/slew/slew_case.def CLOCK_SLEW_LEF="$(OWN_LEF)" \
    CLOCK_SLEW_LIB="$(call own_liberty,slow_1p08V_125C)" CLOCK_SLEW_SPEF=$(OWN)/selftest/slew/$(1).spef \
    CLOCK_SLEW_SDC=$(OWN)/selftest/slew/slew_case.sdc CLOCK_SLEW_MODE=func CLOCK_SLEW_CORNER=slow_1p08V_125C \
    CLOCK_SLEW_REPORT=$(OWN)/selftest/slew/$(1).txt timeout $(OWN_TIMEOUT) $(OWN_TIMER) scripts/check_clock_slew.tcl

own_power_case = $(OWN_PYTHON) scripts/idle_power.py --netlist $(OWN)/selftest/power/power_case.v --top power_case \
    --sdc $(OWN)/selftest/power/power_case.sdc --lib $(OWN_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    --idle $(OWN)/selftest/power/$(1).vcd --full $(OWN)/selftest/power/full.vcd --scope tb/dut \
    --out $(OWN)/selftest/power/$(1)

own_activity_case = $(OWN_PYTHON) scripts/activity_window.py $(OWN)/selftest/activity/period_case.v \
    --design $(OWN)/selftest/activity/$(1).json --clk-period-ns 7.692 --out $(OWN)/selftest/activity/$(1)

own_scan_case = $(OWN_PYTHON) scripts/scan_shift.py $(OWN)/selftest/scan/$(1).v --top scan_case \
    --out $(OWN)/selftest/scan/$(1)

# the kit's DRC decks on the pad ring, with the cuts inside the pads that the
# sign-off's DRC does not read (scripts/check_pad_ring_drc.py)
own-pad-ring-drc:
	$(OWN_LAYOUT_PYTHON) scripts/check_pad_ring_drc.py $(OWN_GDS) cinnabar $(OWN)/pad_ring_drc --mp 4

# the same check on two small rings of the kit's corner and VDD pad cells:
# with a TopVia2 array over the pad's own cuts, as the power grid once drew
# it, it must fail on TV2.a and TV2.b; without it, it must pass, the kit's
# cells' own markers not counted; and a missing GDS fails
OWN_PAD_RING_SELFTEST := $(OWN)/pad_ring_selftest
own-pad-ring-selftest:
	rm -rf $(OWN_PAD_RING_SELFTEST) && mkdir -p $(OWN_PAD_RING_SELFTEST)
	$(OWN_LAYOUT_PYTHON) tests/cases/bad_pad_ring/make_gds.py $(OWN_PAD_RING_SELFTEST)
	for case in bad good none; do \
	    ( $(OWN_LAYOUT_PYTHON) scripts/check_pad_ring_drc.py $(OWN_PAD_RING_SELFTEST)/$$case.gds pad_ring_case \
	        $(OWN_PAD_RING_SELFTEST)/$$case --mp 2 > $(OWN_PAD_RING_SELFTEST)/$$case.log 2>&1; \
	        echo $$? > $(OWN_PAD_RING_SELFTEST)/$$case.status ) & done; wait
	for case in bad good none; do cat $(OWN_PAD_RING_SELFTEST)/$$case.log; done
	test "$$(cat $(OWN_PAD_RING_SELFTEST)/bad.status)" = 1 \
	    && grep -q '^check_pad_ring_drc: TV2\.a: [1-9][0-9]* counted' $(OWN_PAD_RING_SELFTEST)/bad.log \
	    && grep -q '^check_pad_ring_drc: TV2\.b: [1-9][0-9]* counted' $(OWN_PAD_RING_SELFTEST)/bad.log \
	    && grep -q '^check_pad_ring_drc: FAIL [0-9]* markers in the pad ring' $(OWN_PAD_RING_SELFTEST)/bad.log \
	    || { echo "own-pad-ring-selftest: the TopVia2 array over the pad's cuts should fail on TV2.a and TV2.b"; exit 1; }
	test "$$(cat $(OWN_PAD_RING_SELFTEST)/good.status)" = 0 \
	    && grep -q '^check_pad_ring_drc: PASS' $(OWN_PAD_RING_SELFTEST)/good.log \
	    || { echo "own-pad-ring-selftest: the ring without the array should pass"; exit 1; }
	test "$$(cat $(OWN_PAD_RING_SELFTEST)/none.status)" = 1 \
	    && grep -q '^check_pad_ring_drc: FAIL cannot read' $(OWN_PAD_RING_SELFTEST)/none.log \
	    || { echo "own-pad-ring-selftest: a missing GDS should fail"; exit 1; }
	@echo "own-pad-ring-selftest: the array failed, the ring without it passed and a missing GDS failed, as expected"
