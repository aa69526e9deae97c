# Physical flow of scout_slice and scout_unit, one database per stage under build/BLOCK/.
# A stage reruns when the hash of its inputs changes: its scripts, the constraints, the tools and the stage before.

# Threads are pinned for each block, since the router's result depends on their number.
THREADS_scout_slice := 8
THREADS_scout_unit := 12
OPENROAD = openroad -no_init -no_splash -exit
YOSYS := yosys -q
TOOL_VERSIONS := $(shell openroad -version 2>&1) $(shell yosys -V 2>&1)
FORCE:

# RTL of a block from its design description
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

FLOW_LIB := flow/lib/platform.tcl flow/lib/open.tcl flow/lib/layout.tcl flow/lib/checks.tcl
STAGE_SCRIPTS_floorplan := $(FLOW_LIB) flow/lib/floorplan.tcl flow/lib/scan.tcl
STAGE_SCRIPTS_place_gp := $(FLOW_LIB) flow/lib/place.tcl flow/lib/scan.tcl
STAGE_SCRIPTS_place := $(FLOW_LIB) flow/lib/place.tcl
STAGE_SCRIPTS_cts := $(FLOW_LIB) flow/lib/cts.tcl flow/lib/clock.tcl
STAGE_SCRIPTS_route := $(FLOW_LIB) flow/lib/route.tcl
STAGE_SCRIPTS_eco := $(FLOW_LIB) flow/lib/eco.tcl flow/lib/eco_route.tcl flow/lib/eco_leaves.tcl flow/lib/extract.tcl flow/lib/clock.tcl
STAGE_SCRIPTS_swap := $(FLOW_LIB) flow/lib/swap.tcl
STAGE_SCRIPTS_final := $(FLOW_LIB) flow/lib/final.tcl flow/lib/extract.tcl

# Rewrites $@ only when the hash of its prerequisites differs from the one that it holds.
define stamp
	@mkdir -p $(@D)/logs
	@{ echo "$(TOOL_VERSIONS)"; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@ $@.new; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# run_openroad BLOCK,SCRIPT,LOG,STEP
define run_openroad
	@echo "flow: $(1) $(3)"
	@BLOCK=$(1) STEP=$(4) $(OPENROAD) -threads $(THREADS_$(1)) $(2) > build/$(1)/logs/$(3).log 2>&1 \
		|| { tail -n 30 build/$(1)/logs/$(3).log; exit 1; }
endef

# GDS: the final DEF streamed with the kit's cells and the blocks' own GDS by KLayout. The register files and SRAMs
# have no layout in the kit, so their cells may stay empty.
ASAP7 := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_GDS := $(foreach vt,L R SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
MACRO_LEFS_scout_slice := $(ASAP7)/lef/fakeregfile_128x64.lef
MACRO_LEFS_scout_unit := $(ASAP7)/lef/fakeram7_2048x39.lef build/scout_slice/views/scout_slice.lef

# block_stages BLOCK: the stage rules of one block
define block_stages
build/$(1)/1_synth.inputs: $(call design_files,$(1)) flow/lib/synth.tcl flow/lib/platform.tcl flow/$(1)/setup.tcl FORCE
	$$(stamp)
build/$(1)/1_synth.v: build/$(1)/1_synth.inputs
	@echo "flow: $(1) synth"
	@mkdir -p build/$(1)/reports
	@BLOCK=$(1) RTL_FILES="$(call design_files,$(1))" OUT=$$@.part $(YOSYS) -l build/$(1)/logs/1_synth.log \
		-c flow/lib/synth.tcl > /dev/null || { tail -n 30 build/$(1)/logs/1_synth.log; exit 1; }
	@mv -f $$@.part $$@

build/$(1)/2_floorplan.inputs: build/$(1)/1_synth.v $(STAGE_SCRIPTS_floorplan) flow/$(1)/setup.tcl \
		flow/$(1)/floorplan.tcl flow/$(1)/pdn.tcl $(wildcard constraints/$(1).*) \
		$(foreach block,$(2),build/$(block)/views/$(block).lef build/$(block)/views/$(block)_slow.lib \
		build/$(block)/views/$(block)_fast.lib) FORCE
	$$(stamp)
build/$(1)/2_floorplan.odb: build/$(1)/2_floorplan.inputs
	$$(call run_openroad,$(1),flow/lib/floorplan.tcl,2_floorplan)

build/$(1)/3_1_place_gp.inputs: build/$(1)/2_floorplan.odb $(STAGE_SCRIPTS_place_gp) flow/$(1)/setup.tcl \
		$(wildcard constraints/$(1).*) FORCE
	$$(stamp)
build/$(1)/3_1_place_gp.odb: build/$(1)/3_1_place_gp.inputs
	$$(call run_openroad,$(1),flow/lib/place.tcl,3_1_place_gp,global)

build/$(1)/3_place.inputs: build/$(1)/3_1_place_gp.odb $(STAGE_SCRIPTS_place) flow/$(1)/setup.tcl \
		$(wildcard constraints/$(1).*) FORCE
	$$(stamp)
build/$(1)/3_place.odb: build/$(1)/3_place.inputs
	$$(call run_openroad,$(1),flow/lib/place.tcl,3_place,detail)

build/$(1)/4_cts.inputs: build/$(1)/3_place.odb $(STAGE_SCRIPTS_cts) flow/$(1)/setup.tcl flow/$(1)/clock.tcl \
		$(wildcard constraints/$(1).*) FORCE
	$$(stamp)
build/$(1)/4_cts.odb: build/$(1)/4_cts.inputs
	$$(call run_openroad,$(1),flow/lib/cts.tcl,4_cts)

build/$(1)/5_route.inputs: build/$(1)/4_cts.odb $(STAGE_SCRIPTS_route) flow/$(1)/setup.tcl \
		$(wildcard constraints/$(1).*) FORCE
	$$(stamp)
build/$(1)/5_route.odb: build/$(1)/5_route.inputs
	$$(call run_openroad,$(1),flow/lib/route.tcl,5_route)

build/$(1)/5_2_eco.inputs: build/$(1)/5_route.odb $(STAGE_SCRIPTS_eco) flow/$(1)/setup.tcl \
		$(wildcard flow/$(1)/eco_clock.tcl) $(wildcard constraints/$(1).*) FORCE
	$$(stamp)
build/$(1)/5_2_eco.odb: build/$(1)/5_2_eco.inputs
	$$(call run_openroad,$(1),flow/lib/eco.tcl,5_2_eco)

build/$(1)/5_3_swap.inputs: build/$(1)/5_2_eco.odb $(STAGE_SCRIPTS_swap) flow/$(1)/setup.tcl \
		$(wildcard constraints/$(1).*) FORCE
	$$(stamp)
build/$(1)/5_3_swap.odb: build/$(1)/5_3_swap.inputs
	$$(call run_openroad,$(1),flow/lib/swap.tcl,5_3_swap)

build/$(1)/6_final.inputs: build/$(1)/5_3_swap.odb $(STAGE_SCRIPTS_final) flow/$(1)/setup.tcl \
		$(wildcard constraints/$(1).*) FORCE
	$$(stamp)
build/$(1)/6_final.odb: build/$(1)/6_final.inputs
	$$(call run_openroad,$(1),flow/lib/final.tcl,6_final,5_3_swap.odb)

build/$(1)/6_final.gds: build/$(1)/6_final.odb $(foreach block,$(2),build/$(block)/6_final.gds)
	@echo "flow: $(1) gds"
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7)/KLayout/asap7.lyt \
		--output build/$(1)/klayout.lyt --lef-files $(KIT_LEFS) $(MACRO_LEFS_$(1)) --reference-dir build/$(1) \
		> build/$(1)/logs/6_gds.log 2>&1
	@GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(1) -rd in_def=build/$(1)/6_final.def \
		-rd in_files="$(KIT_GDS) $(foreach block,$(2),build/$(block)/6_final.gds)" -rd seal_file= \
		-rd out_file=$$@.part.gds -rd tech_file=build/$(1)/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py >> build/$(1)/logs/6_gds.log 2>&1 \
		|| { tail -n 30 build/$(1)/logs/6_gds.log; exit 1; }
	@mv -f $$@.part.gds $$@
endef

$(eval $(call block_stages,scout_slice,))
$(eval $(call block_stages,scout_unit,scout_slice))

# Views of the slice for the top, one session for each corner. SLICE_VIEW_STAGE = place lets the top start early,
# on a slice that is not routed yet.
SLICE_VIEW_STAGE ?= final
STAGE_DB_place := 3_place.odb
STAGE_DB_cts := 4_cts.odb
STAGE_DB_route := 5_route.odb
STAGE_DB_eco := 5_2_eco.odb
STAGE_DB_final := 6_final.odb
SLICE_VIEWS := $(foreach view,scout_slice.lef scout_slice_slow.lib scout_slice_typical.lib scout_slice_fast.lib,\
	build/scout_slice/views/$(view))
build/scout_slice/views.inputs: build/scout_slice/$(STAGE_DB_$(SLICE_VIEW_STAGE)) $(FLOW_LIB) flow/lib/views.tcl \
		flow/scout_slice/setup.tcl constraints/scout_slice.tcl FORCE
	$(stamp)
$(SLICE_VIEWS) &: build/scout_slice/views.inputs
	$(call run_openroad,scout_slice,flow/lib/views.tcl,views_slow,slow VIEW_STAGE=$(SLICE_VIEW_STAGE))
	$(call run_openroad,scout_slice,flow/lib/views.tcl,views_typical,typical VIEW_STAGE=$(SLICE_VIEW_STAGE))
	$(call run_openroad,scout_slice,flow/lib/views.tcl,views_fast,fast VIEW_STAGE=$(SLICE_VIEW_STAGE))
slice-views: $(SLICE_VIEWS)

# Views of the unit for the chip, likewise from its final database, on the slices' own models. The unit's models
# carry its sign-off's derates and come with early models for hold; the slice's stay as the top's flow and sign-off
# have read them.
UNIT_VIEWS := $(foreach view,scout_unit.lef scout_unit_slow.lib scout_unit_typical.lib scout_unit_fast.lib \
	scout_unit_slow_early.lib scout_unit_typical_early.lib scout_unit_fast_early.lib,build/scout_unit/views/$(view))
build/scout_unit/views.inputs: build/scout_unit/6_final.odb $(SLICE_VIEWS) $(FLOW_LIB) flow/lib/views.tcl \
		flow/lib/model_derates.tcl flow/scout_unit/setup.tcl constraints/scout_unit.tcl FORCE
	$(stamp)
$(UNIT_VIEWS) &: build/scout_unit/views.inputs
	$(call run_openroad,scout_unit,flow/lib/views.tcl,views_slow,slow VIEW_STAGE=final MODEL_DERATES=1)
	$(call run_openroad,scout_unit,flow/lib/views.tcl,views_typical,typical VIEW_STAGE=final MODEL_DERATES=1)
	$(call run_openroad,scout_unit,flow/lib/views.tcl,views_fast,fast VIEW_STAGE=final MODEL_DERATES=1)
unit-views: $(UNIT_VIEWS)

# Hand-off constraints of each mode and the netlist of a block, from its final database and the extraction that its
# views wrote
# block_modes BLOCK,VIEWS
define block_modes
build/$(1)/modes.inputs: $(2) $(FLOW_LIB) flow/lib/modes.tcl flow/$(1)/setup.tcl \
		$(wildcard constraints/$(1).*) FORCE
	$$(stamp)
build/$(1)/views/$(1)_func.sdc build/$(1)/views/$(1)_shift.sdc build/$(1)/views/$(1).v &: build/$(1)/modes.inputs
	$$(call run_openroad,$(1),flow/lib/modes.tcl,modes_func,func)
	$$(call run_openroad,$(1),flow/lib/modes.tcl,modes_shift,shift)
endef

$(eval $(call block_modes,scout_slice,$(SLICE_VIEWS)))
$(eval $(call block_modes,scout_unit,$(UNIT_VIEWS)))

# Targets by block and stage
synth-slice: build/scout_slice/1_synth.v
floorplan-slice: build/scout_slice/2_floorplan.odb
place-slice: build/scout_slice/3_place.odb
cts-slice: build/scout_slice/4_cts.odb
route-slice: build/scout_slice/5_route.odb
eco-slice: build/scout_slice/5_2_eco.odb
final-slice: build/scout_slice/6_final.gds

synth-unit: build/scout_unit/1_synth.v
floorplan-unit: build/scout_unit/2_floorplan.odb
place-unit: build/scout_unit/3_place.odb
cts-unit: build/scout_unit/4_cts.odb
route-unit: build/scout_unit/5_route.odb
eco-unit: build/scout_unit/5_2_eco.odb
final-unit: build/scout_unit/6_final.gds

# The landing's flow: the slice through global placement, which stops on an unconstrained endpoint, a constraint
# that matches nothing, an illegal macro or an unconnected supply
ci-place: build/scout_slice/3_1_place_gp.odb

.PHONY: FORCE slice-views synth-slice floorplan-slice place-slice cts-slice route-slice eco-slice final-slice ci-place \
	synth-unit floorplan-unit place-unit cts-unit route-unit eco-unit final-unit

# ECO revision of the slice: the pT-zero rule, mapped by hand onto the signed-off database. The same edits on the
# synthesised netlist give the reference of its equivalence check; the patched RTL (eco/eco.mk) is its bench's.
THREADS_scout_slice_eco := 4
ECO_SLICE := build/scout_slice_eco
ECO_SETUP := flow/scout_slice/setup.tcl flow/scout_slice_eco/setup.tcl

$(ECO_SLICE)/1_synth.inputs: build/scout_slice/1_synth.v flow/scout_slice/eco_netlist.tcl flow/scout_slice/eco_logic.tcl \
		$(FLOW_LIB) $(ECO_SETUP) FORCE
	$(stamp)
$(ECO_SLICE)/1_synth.v: $(ECO_SLICE)/1_synth.inputs
	$(call run_openroad,scout_slice_eco,flow/scout_slice/eco_netlist.tcl,1_synth)

$(ECO_SLICE)/5_2_eco.inputs: build/scout_slice/6_final.odb flow/scout_slice/eco.tcl flow/lib/eco_route.tcl \
		flow/scout_slice/eco_logic.tcl $(FLOW_LIB) flow/lib/extract.tcl $(ECO_SETUP) \
		$(wildcard constraints/scout_slice.*) $(wildcard constraints/scout_slice_eco.*) FORCE
	$(stamp)
$(ECO_SLICE)/5_2_eco.odb: $(ECO_SLICE)/5_2_eco.inputs
	$(call run_openroad,scout_slice_eco,flow/scout_slice/eco.tcl,5_2_eco)

# The new gates load the ring inputs' nets, which leaves a few of those paths short of setup: a flavour swap that
# keeps hold at the fast corner
$(ECO_SLICE)/5_3_swap.inputs: $(ECO_SLICE)/5_2_eco.odb flow/scout_slice/eco_swap.tcl $(FLOW_LIB) $(ECO_SETUP) \
		$(wildcard constraints/scout_slice.*) $(wildcard constraints/scout_slice_eco.*) FORCE
	$(stamp)
$(ECO_SLICE)/5_3_swap.odb: $(ECO_SLICE)/5_3_swap.inputs
	$(call run_openroad,scout_slice_eco,flow/scout_slice/eco_swap.tcl,5_3_swap)

$(ECO_SLICE)/6_final.inputs: $(ECO_SLICE)/5_3_swap.odb $(STAGE_SCRIPTS_final) $(ECO_SETUP) FORCE
	$(stamp)
$(ECO_SLICE)/6_final.odb: $(ECO_SLICE)/6_final.inputs
	$(call run_openroad,scout_slice_eco,flow/lib/final.tcl,6_final,5_3_swap.odb)

$(ECO_SLICE)/6_final.gds: $(ECO_SLICE)/6_final.odb
	@echo "flow: scout_slice_eco gds"
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7)/KLayout/asap7.lyt \
		--output $(ECO_SLICE)/klayout.lyt --lef-files $(KIT_LEFS) $(MACRO_LEFS_scout_slice) \
		--reference-dir $(ECO_SLICE) > $(ECO_SLICE)/logs/6_gds.log 2>&1
	@GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=scout_slice -rd in_def=$(ECO_SLICE)/6_final.def \
		-rd in_files="$(KIT_GDS)" -rd seal_file= -rd out_file=$@.part.gds -rd tech_file=$(ECO_SLICE)/klayout.lyt \
		-rd layer_map= -r $(FLOW_HOME)/util/def2stream.py >> $(ECO_SLICE)/logs/6_gds.log 2>&1 \
		|| { tail -n 30 $(ECO_SLICE)/logs/6_gds.log; exit 1; }
	@mv -f $@.part.gds $@

ECO_SLICE_VIEWS := $(foreach view,scout_slice_eco.lef scout_slice_eco_slow.lib scout_slice_eco_typical.lib \
	scout_slice_eco_fast.lib,$(ECO_SLICE)/views/$(view))
$(ECO_SLICE)/views.inputs: $(ECO_SLICE)/6_final.odb $(FLOW_LIB) flow/lib/views.tcl $(ECO_SETUP) FORCE
	$(stamp)
$(ECO_SLICE_VIEWS) &: $(ECO_SLICE)/views.inputs
	$(call run_openroad,scout_slice_eco,flow/lib/views.tcl,views_slow,slow VIEW_STAGE=final)
	$(call run_openroad,scout_slice_eco,flow/lib/views.tcl,views_typical,typical VIEW_STAGE=final)
	$(call run_openroad,scout_slice_eco,flow/lib/views.tcl,views_fast,fast VIEW_STAGE=final)

eco-synth: $(ECO_SLICE)/1_synth.v
eco-slice: $(ECO_SLICE)/6_final.gds $(ECO_SLICE_VIEWS)

.PHONY: eco-synth eco-slice

# The top of the ECO revision: the base top's layout on the revised slice's abstract,
# streamed with the revised slice
ECO_UNIT := build/scout_unit_eco
ECO_SLICE_LEF := $(ECO_SLICE)/views/scout_slice_eco.lef
$(ECO_UNIT)/6_final.odb: build/scout_unit/6_final.odb $(ECO_SLICE_LEF) flow/lib/platform.tcl flow/scout_unit/setup.tcl \
		flow/scout_unit_eco/final.tcl
	@echo "flow: scout_unit_eco final"
	@mkdir -p $(ECO_UNIT)/logs $(ECO_UNIT)/reports
	@$(OPENROAD) -threads $(THREADS_scout_unit) flow/scout_unit_eco/final.tcl > $(ECO_UNIT)/logs/6_final.log 2>&1 \
		|| { tail -n 30 $(ECO_UNIT)/logs/6_final.log; exit 1; }

$(ECO_UNIT)/6_final.gds: $(ECO_UNIT)/6_final.odb $(ECO_SLICE)/6_final.gds
	@echo "flow: scout_unit_eco gds"
	@mkdir -p $(ECO_UNIT)/logs
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7)/KLayout/asap7.lyt \
		--output $(ECO_UNIT)/klayout.lyt --lef-files $(KIT_LEFS) $(ASAP7)/lef/fakeram7_2048x39.lef $(ECO_SLICE_LEF) \
		--reference-dir $(ECO_UNIT) > $(ECO_UNIT)/logs/6_gds.log 2>&1
	@GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=scout_unit -rd in_def=$(ECO_UNIT)/6_final.def \
		-rd in_files="$(KIT_GDS) $(ECO_SLICE)/6_final.gds" -rd seal_file= -rd out_file=$@.part.gds \
		-rd tech_file=$(ECO_UNIT)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
		>> $(ECO_UNIT)/logs/6_gds.log 2>&1 || { tail -n 30 $(ECO_UNIT)/logs/6_gds.log; exit 1; }
	@mv -f $@.part.gds $@

eco-unit: $(ECO_UNIT)/6_final.gds
.PHONY: eco-unit

# Views of the ECO revision's unit, on the revised slice's models
THREADS_scout_unit_eco := $(THREADS_scout_unit)
ECO_UNIT_VIEWS := $(foreach view,scout_unit_eco.lef scout_unit_eco_slow.lib scout_unit_eco_typical.lib \
	scout_unit_eco_fast.lib scout_unit_eco_slow_early.lib scout_unit_eco_typical_early.lib \
	scout_unit_eco_fast_early.lib,$(ECO_UNIT)/views/$(view))
$(ECO_UNIT)/views.inputs: $(ECO_UNIT)/6_final.odb $(ECO_SLICE_VIEWS) $(FLOW_LIB) flow/lib/views.tcl \
		flow/lib/model_derates.tcl flow/scout_unit/setup.tcl flow/scout_unit_eco/setup.tcl \
		constraints/scout_unit.tcl constraints/scout_unit_eco.tcl FORCE
	$(stamp)
$(ECO_UNIT_VIEWS) &: $(ECO_UNIT)/views.inputs
	$(call run_openroad,scout_unit_eco,flow/lib/views.tcl,views_slow,slow VIEW_STAGE=final MODEL_DERATES=1)
	$(call run_openroad,scout_unit_eco,flow/lib/views.tcl,views_typical,typical VIEW_STAGE=final MODEL_DERATES=1)
	$(call run_openroad,scout_unit_eco,flow/lib/views.tcl,views_fast,fast VIEW_STAGE=final MODEL_DERATES=1)

$(eval $(call block_modes,scout_slice_eco,$(ECO_SLICE_VIEWS)))
$(eval $(call block_modes,scout_unit_eco,$(ECO_UNIT_VIEWS)))

# The files that each block hands off; the units' early models go with them
early_models = $(if $(filter scout_unit scout_unit_eco,$(1)),$(foreach corner,slow typical fast,$(1)_$(corner)_early.lib))
handoff_files = build/$(1)/6_final.gds $(foreach view,$(1).lef $(1)_slow.lib $(1)_typical.lib $(1)_fast.lib \
	$(call early_models,$(1)) $(1).v $(1)_func.sdc $(1)_shift.sdc,build/$(1)/views/$(view))

.PHONY: unit-views
