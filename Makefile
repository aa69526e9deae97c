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
	@echo "make views         hand-off views: GDS, LEF, Liberty, netlists, SPEF, SDC"

include flow.mk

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

# Placement checks of the landing
early: ci-place synth-unit
	signoff run $(SLICE_CONFIG) --early build/scout_slice/3_1_place_gp.odb --out build/signoff/slice_early
	signoff run $(UNIT_CONFIG) --early build/scout_unit/1_synth.v --out build/signoff/unit_early

check-floorplan: ci-place
	python3 scripts/check_floorplan.py build/scout_slice/3_1_place_gp.odb

test: bench mutants early check-floorplan fourstate trace-compare
	@echo "all landing checks passed"

place: place-slice place-unit

.PHONY: help bench mutants coverage fourstate trace-compare early check-floorplan test place
