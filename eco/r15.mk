# release 1.5 bench: the patches eco/r15_tb.patch and eco/r15_bist_tb.patch
# applied to a copy of tb/

R15_TB_DIR := $(R15)/tb
R15_TB := $(sort $(wildcard tb/*.sv tb/cells/*.v))
R15_TB_PATCHES := eco/r15_tb.patch eco/r15_bist_tb.patch
R15_TB_HASH := $(shell echo $(call hash,$(R15_TB) $(R15_TB_PATCHES)) | sha256sum | cut -c1-16)
R15_TB_STAMP := $(R15)/stamps/tb-$(R15_TB_HASH)

.PHONY: r15-tb r15-cases

r15-tb: $(R15_TB_STAMP)

$(R15_TB_STAMP):
	rm -rf $(R15_TB_DIR) $(R15)/stamps/tb-* && mkdir -p $(R15_TB_DIR)/cells $(R15)/stamps
	cp tb/*.sv $(R15_TB_DIR)/
	cp tb/cells/*.v $(R15_TB_DIR)/cells/
	for patch in $(R15_TB_PATCHES); do \
	    patch --no-backup-if-mismatch -s -d $(R15_TB_DIR) -p1 < $$patch || exit 1; done
	touch $@

# the eight bench cases, each case folder of release 1.5 in place of its
# locked one; a case that release 1.5 changes stays out of tests/cases
R15_CASES_DIR := $(R15)/cases
R15_CASE_NAMES := workload track fullscale_scaled fullscale_unscaled short edges overrun block_time
R15_CASE_UPDATES ?= $(patsubst %/,%,$(sort $(dir $(wildcard eco/cases/*/info.hex))))
R15_CASE_FILES := $(foreach case,$(R15_CASE_NAMES),$(wildcard tests/cases/$(case)/*.hex)) \
    $(foreach case,$(R15_CASE_UPDATES),$(wildcard $(case)/*.hex))
R15_CASES_HASH := $(shell echo $(R15_CASE_UPDATES) $(call hash,$(R15_CASE_FILES)) | sha256sum | cut -c1-16)
R15_CASES_STAMP := $(R15)/stamps/cases-$(R15_CASES_HASH)

r15-cases: $(R15_CASES_STAMP)

$(R15_CASES_STAMP):
	rm -rf $(R15_CASES_DIR) $(R15)/stamps/cases-* && mkdir -p $(R15)/stamps
	for case in $(R15_CASE_NAMES); do \
	    mkdir -p $(R15_CASES_DIR)/$$case && cp tests/cases/$$case/*.hex $(R15_CASES_DIR)/$$case/ || exit 1; done
	for case in $(R15_CASE_UPDATES); do \
	    test -d $(R15_CASES_DIR)/$$(basename $$case) || { echo "r15-cases: $$case is no bench case"; exit 1; }; \
	    for file in info setup samples expected; do \
	        cp $$case/$$file.hex $(R15_CASES_DIR)/$$(basename $$case)/ || exit 1; done; \
	    echo "r15-cases: $$(basename $$case) from $$case"; done
	touch $@

# Trial configurations of the bench: the release 1.5 design, the release 1.4
# RTL with the patched bench, and the patched RTL with the frozen bench. Each
# is the release 1.3 configuration with its design file and its BIST bench
# replaced.
R15_DESIGN := designs/cinnabar_r15.json
R15_TRIAL := $(R15)/trial
R15_BENCH_OUT := build/signoff/r15
R15_BENCH_ONLY ?= lock,design,bench

$(R15_TRIAL)/design_rtl14.json: $(R15_DESIGN)
	mkdir -p $(R15_TRIAL)
	sed -e 's|"$(R15_RTL_DIR)/|"rtl/|' $< > $@
	! grep -q '"$(R15_RTL_DIR)/' $@

$(R15_TRIAL)/design_frozen_tb.json: $(R15_DESIGN)
	mkdir -p $(R15_TRIAL)
	sed -e 's|"$(R15_TB_DIR)/|"tb/|' -e 's|"$(R15_CASES_DIR)"|"tests/cases"|' $< > $@
	! grep -q '"$(R15)/\(tb\|cases\)' $@

# configuration, design file, BIST bench folder
define r15_trial
	mkdir -p $(R15_TRIAL)
	sed -e 's|^design = .*|design = "$(2)"|' \
	    -e '/^files = \[/s|"tb/|"$(3)/|g' signoff/cinnabar.toml > $(1)
	grep -q '^design = "$(2)"$$' $(1)
	grep -q '"$(3)/bist_netlist_tb.sv"' $(1)
endef

$(R15_TRIAL)/cinnabar_r15.toml: signoff/cinnabar.toml
	$(call r15_trial,$@,$(R15_DESIGN),$(R15_TB_DIR))

$(R15_TRIAL)/cinnabar_r15_rtl14.toml: signoff/cinnabar.toml
	$(call r15_trial,$@,$(R15_TRIAL)/design_rtl14.json,$(R15_TB_DIR))

$(R15_TRIAL)/cinnabar_r15_frozen_tb.toml: signoff/cinnabar.toml
	$(call r15_trial,$@,$(R15_TRIAL)/design_frozen_tb.json,tb)

.PHONY: r15-bench r15-bench-check r15-bench-rtl14 r15-bench-frozen-tb r15-bist-rtl r15-bist-rtl14

R15_BENCH_INPUTS := $(R15_RTL_STAMP) $(R15_TB_STAMP) $(R15_CASES_STAMP)

# the patched bench on the patched RTL, and with coverage and mutants
r15-bench: $(R15_BENCH_INPUTS) $(R15_TRIAL)/cinnabar_r15.toml
	signoff run $(R15_TRIAL)/cinnabar_r15.toml -j 4 --only $(R15_BENCH_ONLY) --out $(R15_BENCH_OUT)-bench

r15-bench-check: $(R15_BENCH_INPUTS) $(R15_TRIAL)/cinnabar_r15.toml
	signoff run $(R15_TRIAL)/cinnabar_r15.toml -j 4 --only lock,design,bench,coverage,mutants \
	    --out $(R15_BENCH_OUT)-bench-check

# Each new check must fail on the release 1.4 RTL with its own line. The run
# is expected to fail, so the target passes only when it fails with every
# line below. The frozen bench on the patched RTL must fail on the changed
# rules alone.
R15_LOGS_RTL14 := $(R15_BENCH_OUT)-rtl14/bench
R15_LOGS_FROZEN_TB := $(R15_BENCH_OUT)-frozen-tb/bench

# run, line that its log must hold
R15_FAILS_RTL14 := \
    'test=resets' 'ERROR .*ID after rst_n of 200 ns: register 0x0000 reads 0x524c5001, expected 0x524c5002' \
    'test=resets' 'ERROR .*IDCODE after trst_n of 100 ns: 0x1c1ab001, expected 0x2c1ab001' \
    'test=overrun' 'ERROR .*ping 2.s *port line carries ping number 1, expected 2' \
    'test=overrun' 'ERROR .*ping 2.s *starboard line carries ping number 1, expected 2' \
    'test=overrun' 'ERROR .*block_time: ping 1 block [0-9]*: BLOCK_CYCLES [0-9]*, expected [0-9]*'
R15_FAILS_FROZEN_TB := \
    'test=resets' 'ERROR .*ID after rst_n of 200 ns: register 0x0000 reads 0x524c5002, expected 0x524c5001' \
    'test=resets' 'ERROR .*IDCODE after trst_n of 100 ns: 0x2c1ab001, expected 0x1c1ab001' \
    'test=overrun' 'ERROR line_monitor: ping 2 *port byte 1 .*expected 0x01, seen 0x02' \
    'test=overrun' 'ERROR .*block_time: ping 1 block [0-9]*: BLOCK_CYCLES [0-9]*, expected [0-9]*'

# log folder, pairs of run and line
define r15_expect_lines
	set -- $(2); status=0; while [ $$# -gt 1 ]; do \
	    line=$$(grep -m1 -e "$$2" "$(1)/run.$$1.log") && echo "$$1: $$line" || \
	        { echo "missing in run $$1: $$2"; status=1; }; shift 2; done; exit $$status
endef

r15-bench-rtl14: $(R15_TB_STAMP) $(R15_CASES_STAMP) $(R15_TRIAL)/design_rtl14.json $(R15_TRIAL)/cinnabar_r15_rtl14.toml
	! signoff run $(R15_TRIAL)/cinnabar_r15_rtl14.toml -j 4 --only bench --out $(R15_BENCH_OUT)-rtl14
	@$(call r15_expect_lines,$(R15_LOGS_RTL14),$(R15_FAILS_RTL14))

r15-bench-frozen-tb: $(R15_RTL_STAMP) $(R15_TRIAL)/design_frozen_tb.json $(R15_TRIAL)/cinnabar_r15_frozen_tb.toml
	! signoff run $(R15_TRIAL)/cinnabar_r15_frozen_tb.toml -j 4 --only bench --out $(R15_BENCH_OUT)-frozen-tb
	@$(call r15_expect_lines,$(R15_LOGS_FROZEN_TB),$(R15_FAILS_FROZEN_TB))

# the patched BIST bench around the RTL: fault-free and one injected fault,
# passing on the patched RTL and failing on ID and IDCODE on release 1.4's
R15_BIST_RUNS := fault_free,u_twiddle_sa0

r15-bist-rtl: $(R15_RTL_STAMP) $(R15_TB_STAMP)
	$(BIST_PYTHON) scripts/bist_netlist.py --rtl --rtl-dir $(R15_RTL_DIR) --tb-dir $(R15_TB_DIR) \
	    --only $(R15_BIST_RUNS) --jobs 2 --out $(R15)/bist/rtl

r15-bist-rtl14: $(R15_TB_STAMP)
	mkdir -p $(R15)/bist
	! $(BIST_PYTHON) scripts/bist_netlist.py --rtl --tb-dir $(R15_TB_DIR) \
	    --only $(R15_BIST_RUNS) --jobs 2 --out $(R15)/bist/rtl14 > $(R15)/bist/rtl14.log 2>&1
	grep -m1 'IDCODE after MBIST reads 0x1c1ab001' $(R15)/bist/rtl14/fault_free.log
	grep -m1 'ID after rst_n reads 0x524c5001' $(R15)/bist/rtl14/fault_free.log
