ifeq ($(filter tools/sim.mk,$(MAKEFILE_LIST)),)
include tools/sim.mk
endif

# Pin rules of both grades: tb/pin_rules_tb.sv around the RTL, one
# simulator run a test, side by side, at the 130 MHz grade's period unless
# PIN_RULES_PERIOD_NS is set (make g118-pin-rules runs them at 8.474 ns).
# PIN_RULES_RTL is a flat folder of sources.
PIN_RULES_RTL ?= rtl
PIN_RULES_OUT ?= build/pin_rules
# a run takes up to two threads, so four at a time keep to eight
PIN_RULES_JOBS ?= 4
PIN_RULES_TIMEOUT ?= 600
PIN_RULES_PERIOD_NS ?= 7.692
PIN_RULES_CASES := tests/cases/pin_rules
PIN_RULES_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PIN_RULES_SRAMS := 512x32 256x32 512x64 256x16
PIN_RULES_TB := tb/sample_source.sv tb/spi_master.sv tb/jtag_master.sv tb/line_monitor.sv tb/pin_rules_tb.sv

pin_rules_sources = $(sort $(wildcard $(1)/*.sv))
PIN_RULES_SOURCES = $(call pin_rules_sources,$(patsubst %/,%,$(PIN_RULES_RTL)))

# bist_before_search also runs with the MBIST load moved from 5,517 clk
# cycles after starboard block 8 completes to points up to the ping's lines.
# The load at 5,600 lands in the starboard search, and that run holds the
# ping to the outcome of a load there.
PIN_RULES_LOADS := 3000 5600 6600 14000 21000
PIN_RULES_IN_SEARCH := 5600
# the longest run first, so that it does not finish last
PIN_RULES_RUNS := mbist_withdrawn window_during_bist ended_ping_overrun ended_ping_saturation \
    ended_pings_saturation bist_before_search $(addprefix bist_before_search_,$(PIN_RULES_LOADS))
pin_rules_load = $(patsubst bist_before_search_%,%,$(1))
pin_rules_plusargs = $(if $(filter bist_before_search_%,$(1)),\
    +test=bist_before_search +load_offset=$(call pin_rules_load,$(1))\
    $(if $(filter $(call pin_rules_load,$(1)),$(PIN_RULES_IN_SEARCH)),+in_search=1),+test=$(1))

PIN_RULES_COMMAND = $(subst {top},pin_rules_tb,$(subst {files},$(abspath $(PIN_RULES_OUT))/files.f,$(SIM_SINGLE_RUN)))

.PHONY: g130-pin-rules g130-pin-rules-before g130-pin-rules-review g130-pin-rules-cases g130-pin-rules-mends-patch pin-rules-runs \
    pin-rules-list pin-rules-judge

g130-pin-rules:
	$(MAKE) --no-print-directory -j$(PIN_RULES_JOBS) pin-rules-runs
	@$(MAKE) --no-print-directory pin-rules-judge

# the file list is written anew for every call, from the folder given
pin-rules-list:
	@test -n "$(PIN_RULES_SOURCES)" || { echo "pin-rules: no sources in $(PIN_RULES_RTL)"; exit 1; }
	@test -d "$(PIN_RULES_KIT)" || { echo "pin-rules: kit models missing in $(PIN_RULES_KIT)"; exit 1; }
	mkdir -p $(PIN_RULES_OUT) && rm -f $(PIN_RULES_OUT)/*.log $(PIN_RULES_OUT)/*.status $(PIN_RULES_OUT)/*.seconds
	{ echo +define+FUNCTIONAL; \
	    echo $(PIN_RULES_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v; \
	    for size in $(PIN_RULES_SRAMS); do \
	        echo $(PIN_RULES_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_$${size}_c2_bm_bist.v; done; \
	    echo $(PIN_RULES_KIT)/sg13g2_io/verilog/sg13g2_io.v; \
	    for file in tb/cells/sg13g2_slgcp_1.v tb/cells/sg13g2_mux2_1.v $(abspath $(PIN_RULES_SOURCES)) $(PIN_RULES_TB); do \
	        echo $$(realpath $$file); done; } > $(PIN_RULES_OUT)/files.f
	@echo "pin-rules: $(words $(PIN_RULES_SOURCES)) sources from $(PIN_RULES_RTL)"

pin-rules-runs: $(addprefix $(PIN_RULES_OUT)/,$(addsuffix .log,$(PIN_RULES_RUNS)))

$(addprefix $(PIN_RULES_OUT)/,$(addsuffix .log,$(PIN_RULES_RUNS))): pin-rules-list
	@start=$$(date +%s); \
	    timeout $(PIN_RULES_TIMEOUT) $(PIN_RULES_COMMAND) $(call pin_rules_plusargs,$(basename $(notdir $@))) \
	        +period_ns=$(PIN_RULES_PERIOD_NS) +cases=$(abspath $(PIN_RULES_CASES)) > $@ 2>&1; \
	    echo $$? > $(basename $@).status; \
	    echo $$(( $$(date +%s) - start )) > $(basename $@).seconds; \
	    echo "pin-rules: $(notdir $(basename $@)) ended with status $$(cat $(basename $@).status)"

# a run passes on its verdict line and a zero exit; a crash or a time-out
# leaves no verdict
pin-rules-judge:
	@status=0; for run in $(PIN_RULES_RUNS); do \
	    log=$(PIN_RULES_OUT)/$$run.log; test=$${run%_[0-9]*}; \
	    verdict=$$(grep -m1 -E '^PIN RULES (PASS|FAIL) ' $$log 2>/dev/null); \
	    code=$$(cat $(PIN_RULES_OUT)/$$run.status 2>/dev/null || echo none); \
	    seconds=$$(cat $(PIN_RULES_OUT)/$$run.seconds 2>/dev/null || echo ?); \
	    if [ "$$verdict" = "PIN RULES PASS $$test" ] && [ "$$code" = 0 ]; then \
	        echo "$$run: PASS in $$seconds s"; \
	    else \
	        status=1; echo "$$run: FAIL in $$seconds s, exit $$code, $${verdict:-no verdict}"; \
	        grep -m3 '^ERROR' $$log | sed 's/^/    /'; fi; \
	done; exit $$status

# Each run named in the list $(2) must fail with the line given there as the
# first error of its log in folder $(1), or pass where PASS is given. The
# list is passed by name, because its lines hold commas.
define pin_rules_expect
@set -- $($(2)); status=0; while [ $$# -gt 1 ]; do \
	    run=$$1; want=$$2; shift 2; test=$${run%_[0-9]*}; log=$(1)/$$run.log; \
	    verdict=$$(grep -m1 -E '^PIN RULES (PASS|FAIL) ' $$log 2>/dev/null); \
	    code=$$(cat $(1)/$$run.status 2>/dev/null || echo none); \
	    first=$$(grep -m1 '^ERROR' $$log 2>/dev/null); \
	    if [ "$$want" = PASS ]; then \
	        if [ "$$verdict" = "PIN RULES PASS $$test" ] && [ "$$code" = 0 ]; then \
	            echo "$$run: passes, as expected"; \
	        else status=1; echo "$$run: expected to pass, exit $$code, $${verdict:-no verdict}, $${first:-no error line}"; fi; \
	    elif [ "$${verdict%%:*}" = "PIN RULES FAIL $$test" ] && [ "$$code" != 0 ] && \
	            echo "$$first" | grep -q -E "^ERROR [0-9.]+ ns: $$test: $$want"; then \
	        echo "$$run: fails as expected with: $$first"; \
	    else status=1; echo "$$run: expected to fail with '$$want', exit $$code, $${verdict:-no verdict}, first: $${first:-no error line}"; fi; \
	done; exit $$status
endef

# The RTL before the mends, release 1.5's (which releases 2.0 and 2.1
# share), must fail each test with the line given here, as the first error
# of its run, at either grade's period. It is the tree's RTL with the patch
# in the cases folder applied in reverse. The moved loads are held to what
# that RTL gives at each, so a change of the bench that hides the fault at
# one of them is seen too. mbist_withdrawn is not run: release 1.5 keeps the
# ping whole up to the grant, and where BIST starts at the end of the sweep
# it sends the lines from the memories that BIST wrote, as its own rule
# allows.
PIN_RULES_BEFORE := build/pin_rules_before
PIN_RULES_BEFORE_RUNS := $(filter-out mbist_withdrawn,$(PIN_RULES_RUNS))
PIN_RULES_MENDS := $(PIN_RULES_CASES)/mends.patch
PIN_RULES_MENDS_FILES := rlp_core.sv rlp_magnitude.sv rlp_mbist.sv rlp_regs.sv rlp_resampler.sv rlp_sample_in.sv \
    rlp_tracker.sv
PIN_RULES_MENDS_FROM := 257a151
PIN_RULES_MENDS_TO := 136c4a4

# run, first error line of release 1.5's RTL or PASS
PIN_RULES_BEFORE_EXPECT := \
    window_during_bist 'read of 0x[0-9a-f]* during BIST, done 0 returns 0x[0-9a-f]*, expected 0x00000000' \
    ended_ping_overrun 'irq rose: LINE_OVERRUN, the only enabled flag, set after a ping ended by clearing CTRL.RUN' \
    ended_ping_saturation 'ping 1 port header byte 0 reads 0x18, expected 0x10' \
    ended_pings_saturation 'ping 4 port header byte 0 reads 0x18, expected 0x10' \
    bist_before_search 'line_start with header byte 0x[0-9a-f]*, after the hold was granted' \
    bist_before_search_3000 'line_start with header byte 0x[0-9a-f]*, after the hold was granted' \
    bist_before_search_5600 'line_start with header byte 0x[0-9a-f]*, after the hold was granted' \
    bist_before_search_6600 PASS \
    bist_before_search_14000 PASS \
    bist_before_search_21000 PASS

g130-pin-rules-before:
	rm -rf $(PIN_RULES_BEFORE)/rtl && mkdir -p $(PIN_RULES_BEFORE)/rtl
	cp rtl/*.sv $(PIN_RULES_BEFORE)/rtl/
	patch -s -R -p1 -d $(PIN_RULES_BEFORE) < $(PIN_RULES_MENDS)
	$(MAKE) --no-print-directory -j$(PIN_RULES_JOBS) pin-rules-runs PIN_RULES_RTL=$(PIN_RULES_BEFORE)/rtl \
	    PIN_RULES_OUT=$(PIN_RULES_BEFORE) PIN_RULES_RUNS="$(PIN_RULES_BEFORE_RUNS)"
	$(call pin_rules_expect,$(PIN_RULES_BEFORE),PIN_RULES_BEFORE_EXPECT)

# A folder of RTL with a withdrawn MBIST that drops the ping, or with
# clips that carry over several ended pings, must fail these runs with
# these lines. Run by hand on such a folder; CI does not run it.
PIN_RULES_REVIEW_RTL ?=
PIN_RULES_REVIEW := build/pin_rules_review
PIN_RULES_REVIEW_EXPECT := \
    mbist_withdrawn 'MBIST withdrawn [0-9.]+ clk cycles ahead of the block end, but 0 of 2 lines sent' \
    ended_pings_saturation 'ping 4 port header byte 0 reads 0x18, expected 0x10'

g130-pin-rules-review:
	@test -n "$(PIN_RULES_REVIEW_RTL)" || { echo "pin-rules: give the RTL folder as PIN_RULES_REVIEW_RTL"; exit 1; }
	$(MAKE) --no-print-directory -j$(PIN_RULES_JOBS) pin-rules-runs PIN_RULES_RTL=$(PIN_RULES_REVIEW_RTL) \
	    PIN_RULES_OUT=$(PIN_RULES_REVIEW) PIN_RULES_RUNS="mbist_withdrawn ended_pings_saturation"
	$(call pin_rules_expect,$(PIN_RULES_REVIEW),PIN_RULES_REVIEW_EXPECT)

# the two cases of the bench, written by the reference model
g130-pin-rules-cases:
	python3 $(PIN_RULES_CASES)/generate.py

# the mends in rtl/, from the commits before and after them
g130-pin-rules-mends-patch:
	{ echo "The four mends in rtl/ (releases 1.6 and 2.2) against release 1.5's RTL, written by"; \
	    echo "make g130-pin-rules-mends-patch from git diff $(PIN_RULES_MENDS_FROM) $(PIN_RULES_MENDS_TO);"; \
	    echo "make g130-pin-rules-before applies it in reverse."; \
	    echo; git diff $(PIN_RULES_MENDS_FROM) $(PIN_RULES_MENDS_TO) -- $(addprefix rtl/,$(PIN_RULES_MENDS_FILES)); \
	} > $(PIN_RULES_MENDS)
