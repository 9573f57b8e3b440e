# The bench of releases 1.5 on, both grades: the locked bench with the
# patches eco/r15_tb.patch and eco/r15_bist_tb.patch applied to a copy of
# tb/, and the bench cases with release 1.5's overrun case in place of the
# locked one. The rules are those that release 1.5's own build used.

R15 := build/cinnabar_r15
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

# the copy of release 1.5's bench with the scan_out check, for the scan_out
# test of the final netlist; it stands in for that bench's cinnabar_tb.sv
ECO_TEST := build/eco_test
ECO_TEST_BENCH := $(ECO_TEST)/bench/cinnabar_tb.sv
ECO_TEST_PYTHON ?= python3
ECO_TEST_TIMEOUT ?= 1800

$(ECO_TEST_BENCH): $(R15_TB_STAMP) eco/scan_out_zero.patch
	mkdir -p $(@D)
	patch --batch --quiet --fuzz=0 --reject-file=- --output=- $(R15_TB_DIR)/cinnabar_tb.sv eco/scan_out_zero.patch \
	    > $@.new || { rm -f $@.new; exit 1; }
	mv $@.new $@
