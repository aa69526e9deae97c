# ECO revision: the pT-zero rule, applied as a patch to a copy of the frozen sources
ECO_PATCH := eco/pt_zero.patch
ECO_SRC := build/eco/src
ECO_SOURCES = $(shell find rtl tb model designs -type f ! -name '*_eco.json' | sort)
FORCE:

# The copy is remade when the hash of the patch or of any frozen source changes.
build/eco/src.inputs: $(ECO_PATCH) $(ECO_SOURCES) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@ $@.new; then rm -f $@.new; else mv -f $@.new $@; fi

$(ECO_SRC)/.patched: build/eco/src.inputs
	@echo "eco: copy and patch the sources in $(ECO_SRC)"
	@rm -rf $(ECO_SRC) $(ECO_SRC).part
	@mkdir -p $(ECO_SRC).part
	@tar -c $(ECO_SOURCES) | tar -x -C $(ECO_SRC).part
	@patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC).part < $(ECO_PATCH)
	@mv $(ECO_SRC).part $(ECO_SRC)
	@touch $@

eco-rtl: $(ECO_SRC)/.patched

# Bench of the patched copy at both levels
eco-bench: eco-rtl
	signoff run signoff/scout_unit_eco.toml --only lock,design,bench --out build/signoff/eco_bench
	signoff run signoff/scout_slice_eco.toml --only lock,design,bench --out build/signoff/eco_slice_bench

# With the rule's enable at its reset value, the patched RTL must keep every port trace of the original RTL.
eco-trace: eco-rtl
	TRACE_BUILD_DIR=$(CURDIR)/build/eco/trace bash tests/trace/run.sh $(ECO_SRC)/rtl

.PHONY: eco-rtl eco-bench eco-trace
