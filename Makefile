include tools/tools.mk
include scripts/own.mk
include scripts/bscan.mk
include scripts/bist.mk

RTL := $(sort $(wildcard rtl/*.sv))
MODES := func shift mbist bscan
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))

# A stage is redone when the content of its inputs or the tools' versions
# change: its stamp is named after a hash of its own inputs and of the stamp
# of the stage before it.
hash = $(shell cat $(1) | sha256sum | cut -c1-16)

ci model-test bench-check g118-bench-check: export TMPDIR := /tmp

.PHONY: ci model-test bench-check g118-bench-check

# Both speed grades build from rtl/ with the grade flow: release 2.2 at
# 130 MHz (flow/g130/g130.mk), and release 1.6 at 118 MHz, whose targets are
# the same rules with the variables of flow/g118/g118.mk. Releases 1.0 to
# 1.5 and 2.0 to 2.1 are rebuilt at their own commits (README, Releases).
include scripts/bench.mk
include flow/g130/g130.mk
include flow/g118/g118.mk
include scripts/g130_bench.mk
include scripts/pin_rules.mk
include scripts/g130_checks.mk

# continuous integration: the README's test command
ci: model-test bench-check g118-bench-check g130-ci-flow g118-ci-flow own-selftest own-pad-ring-selftest own-fourstate bist-selftest \
    g130-pin-rules g130-pin-rules-before g118-pin-rules g118-pin-rules-before

# the BIST check's self-test reads release 1.5's bench
bist-selftest: $(R15_TB_STAMP)

model-test:
	python3 -m pytest -q -p no:cacheprovider model/test_model.py

# the bench, coverage and mutants of release 2.2, the 130 MHz grade
bench-check: $(R15_TB_STAMP) $(R15_CASES_STAMP)
	signoff run signoff/cinnabar_g130.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-bench

# the bench of release 1.6 at 118 MHz; the RTL is release 2.2's, whose
# coverage and mutants bench-check counts
g118-bench-check: $(R15_TB_STAMP) $(R15_CASES_STAMP)
	signoff run signoff/cinnabar.toml --only lock,design,bench --out build/signoff/ci-bench-g118

# the whole sign-off from a clean checkout: layout to GDS, the sign-off
# command, then the project's own checks and the simulations of the final
# netlist on the same views. SIGNOFF_FLAGS=--record renews the recorded
# figures, and --release applies the release bars.
SIGNOFF_FLAGS ?=
FINAL_SIMULATIONS := final-bscan final-bscan-sdf final-bist final-bist-sdf bscan-selftest bist-sdf-selftest

# one grade, release 2.2 at 130 MHz unless the 118 MHz grade's variables
# are set (make signoff-g118): every own check and final-netlist simulation
# at the grade's period, and the kit's extra DRC rules
signoff: $(G130_GDS_STAMP) $(G130_RTL_STAMP) $(R15_TB_STAMP) $(R15_CASES_STAMP)
	status=0; signoff run $(G130_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	    $(MAKE) -k -j2 g130-own-checks g130-final-simulations || status=1; \
	    $(MAKE) -k drc-extra-g130 || status=1; exit $$status

.PHONY: signoff
