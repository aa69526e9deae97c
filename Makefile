# Scouting stream unit: build, test and sign-off
SHELL := /bin/bash
.DEFAULT_GOAL := help

SLICE_CONFIG := signoff/scout_slice.toml
UNIT_CONFIG  := signoff/scout_unit.toml

help:
	@echo "make test          checks run on every landing (CI)"
	@echo "make bench         testbench on the RTL, both levels"
	@echo "make mutants       mutation run of the testbench"
	@echo "make place         both levels through placement"
	@echo "make signoff       every level from a clean build to GDS, then the sign-off runs"
	@echo "make views         hand-off views of both revisions: GDS, LEF, Liberty, netlists, SPEF, SDC"
	@echo "make model-check   the unit's timing model against the unit's own port timing"

include flow.mk
include eco/eco.mk

# Function
bench:
	signoff run $(UNIT_CONFIG) --only lock,design,bench --out build/signoff/unit_bench
	signoff run $(SLICE_CONFIG) --only lock,design,bench --out build/signoff/slice_bench

mutants:
	signoff run $(UNIT_CONFIG) --only mutants --out build/signoff/unit_mutants

coverage:
	signoff run $(UNIT_CONFIG) --only coverage --out build/signoff/unit_coverage

fourstate:
	bash tests/fourstate/run.sh

trace-compare:
	bash tests/trace/run.sh

gating:
	bash tests/gating/run.sh

index-link:
	bash tests/index_link/run.sh

# Placement checks of the landing
early: ci-place synth-unit
	signoff run $(SLICE_CONFIG) --early build/scout_slice/3_1_place_gp.odb --out build/signoff/slice_early
	signoff run $(UNIT_CONFIG) --early build/scout_unit/1_synth.v --out build/signoff/unit_early

check-floorplan: ci-place
	python3 scripts/check_floorplan.py build/scout_slice/3_1_place_gp.odb

test: bench mutants coverage early check-floorplan fourstate trace-compare gating index-link
	@echo "all landing checks passed"

place: place-slice place-unit

# Sign-off: both levels to GDS, the command on each configuration, then the project's own checks. Each
# configuration's run is a target of its own, so that `make -j3 signoff` runs the slices' sign-offs beside the top's
# flow. A top's run takes about 30 GB, so the two tops' runs go one after the other, and the ECO top's final stage
# before the base top's run. Every run goes on, and the target fails at the end if any of them failed.
# SIGNOFF_FLAGS=--release makes the release runs, which compare their figures with runs/signoff.csv; the command
# writes that record (--record) only in a run that is no release. Each run takes SIGNOFF_CORES cores.
SIGNOFF_RUNS := build/signoff
SIGNOFF_FLAGS ?=
SIGNOFF_CORES ?= 6
SIGNOFF_CONFIGS := slice_full:$(SLICE_CONFIG) unit_full:$(UNIT_CONFIG) slice_eco:signoff/scout_slice_eco.toml \
	unit_eco:signoff/scout_unit_eco.toml
SIGNOFF_STATUS := $(foreach run,$(SIGNOFF_CONFIGS),$(SIGNOFF_RUNS)/$(firstword $(subst :, ,$(run))).status)

# A run's status file holds the command's exit code; its output goes to the log beside it.
$(SIGNOFF_RUNS)/%.status: FORCE
	@mkdir -p $(SIGNOFF_RUNS)
	@config=$(lastword $(subst :, ,$(filter $*:%,$(SIGNOFF_CONFIGS)))); echo "signoff: $$config"; \
	signoff run $$config -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_RUNS)/$* > $(SIGNOFF_RUNS)/$*.log 2>&1; \
	echo $$? > $@; tail -n 1 $(SIGNOFF_RUNS)/$*.log
$(SIGNOFF_RUNS)/slice_full.status: final-slice
# The ECO revision's runs read the patched sources and the ECO netlist of the slice as well
$(SIGNOFF_RUNS)/slice_eco.status: eco-slice eco-rtl eco-synth
# A top's run reads its slice's power and verdict from that slice's sign-off folder, which the slice's run empties at
# its start, so the top's run waits for it
$(SIGNOFF_RUNS)/unit_full.status: final-unit eco-unit | $(SIGNOFF_RUNS)/slice_full.status
$(SIGNOFF_RUNS)/unit_eco.status: eco-unit eco-rtl eco-synth | $(SIGNOFF_RUNS)/unit_full.status $(SIGNOFF_RUNS)/slice_eco.status

# The project's own checks, each a target of its own with a status file like the runs': those on the layouts and the
# RTL go beside the tops' sign-offs as soon as the flow has built what they read; flat timing reads the sign-offs'
# folders, so it waits for the last of them.
OWN_STATUS := $(SIGNOFF_RUNS)/own_layout.status $(SIGNOFF_RUNS)/own_flat.status
$(SIGNOFF_RUNS)/own_layout.status: final-slice final-unit eco-slice FORCE
	@mkdir -p $(SIGNOFF_RUNS); echo "own checks: layouts and RTL"; \
	$(MAKE) --no-print-directory own-checks-layout eco-trace > $(SIGNOFF_RUNS)/own_layout.log 2>&1; \
	echo $$? > $@; tail -n 1 $(SIGNOFF_RUNS)/own_layout.log
$(SIGNOFF_RUNS)/own_flat.status: $(SIGNOFF_STATUS) FORCE
	@mkdir -p $(SIGNOFF_RUNS); echo "own checks: flat timing"; \
	$(MAKE) --no-print-directory own-checks-flat > $(SIGNOFF_RUNS)/own_flat.log 2>&1; \
	echo $$? > $@; tail -n 1 $(SIGNOFF_RUNS)/own_flat.log

signoff: $(SIGNOFF_STATUS) $(OWN_STATUS)
	@failed=""; \
	for run in $(basename $(notdir $(SIGNOFF_STATUS) $(OWN_STATUS))); do \
		[ "$$(cat $(SIGNOFF_RUNS)/$$run.status)" = 0 ] || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; echo "make signoff: passed"

# The project's checks on the final databases: flat timing across both levels, which reads the sign-offs' folders,
# and the checks on the layouts and the RTL
own-checks: own-checks-flat own-checks-layout

own-checks-flat:
	@failed=""; \
	bash scripts/flat_timing.sh $(SIGNOFF_RUNS)/slice_full $(SIGNOFF_RUNS)/unit_full build/flat || failed="$$failed flat-timing"; \
	bash scripts/flat_timing.sh $(SIGNOFF_RUNS)/slice_eco $(SIGNOFF_RUNS)/unit_eco build/flat_eco \
		|| failed="$$failed flat-timing-eco"; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; echo "own checks passed"

own-checks-layout:
	@failed=""; \
	bash scripts/scan_shift.sh build/scout_slice/6_final.v scout_slice || failed="$$failed scan-slice"; \
	bash scripts/scan_shift.sh build/scout_unit/6_final.v scout_unit build/scout_slice/6_final.v || failed="$$failed scan-unit"; \
	SCAN_BUILD_DIR=$(CURDIR)/build/scan/scout_slice_eco bash scripts/scan_shift.sh build/scout_slice_eco/6_final.v \
		scout_slice || failed="$$failed scan-slice-eco"; \
	python3 scripts/check_floorplan.py build/scout_slice/3_1_place_gp.odb || failed="$$failed floorplan-slice-placed"; \
	python3 scripts/check_floorplan.py build/scout_slice/6_final.odb || failed="$$failed floorplan-slice"; \
	python3 scripts/check_floorplan.py build/scout_unit/6_final.odb || failed="$$failed floorplan-unit"; \
	openroad -no_init -exit -db build/scout_slice/6_final.odb scripts/vt_share.tcl || failed="$$failed vt-slice"; \
	openroad -no_init -exit -db build/scout_unit/6_final.odb scripts/vt_share.tcl || failed="$$failed vt-unit"; \
	bash tests/fourstate/run.sh || failed="$$failed fourstate"; \
	bash tests/trace/run.sh || failed="$$failed trace-compare"; \
	bash tests/gating/run.sh || failed="$$failed gating"; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; echo "own checks passed"

# Hand-off views of both levels, each revision in its own folder with a manifest
HANDOFF := build/handoff
views: $(foreach block,scout_slice scout_unit scout_slice_eco scout_unit_eco,$(call handoff_files,$(block)))
	python3 scripts/handoff.py base $(HANDOFF)/base build/scout_slice build/scout_unit
	python3 scripts/handoff.py eco $(HANDOFF)/eco build/scout_slice_eco build/scout_unit_eco

# The unit's Liberty model against the unit's own port timing, in each revision
model-check: views
	@failed=""; \
	bash scripts/unit_model_check.sh $(HANDOFF)/base build/model_check/base || failed="$$failed base"; \
	bash scripts/unit_model_check.sh $(HANDOFF)/eco build/model_check/eco || failed="$$failed eco"; \
	if [ -n "$$failed" ]; then echo "model check failed:$$failed"; exit 1; fi

.PHONY: help bench mutants coverage fourstate trace-compare gating early check-floorplan test place signoff own-checks own-checks-flat \
	own-checks-layout views model-check
