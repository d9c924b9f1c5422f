# honeyeater-vtx implementation flow

THREADS ?= 4
export THREADS
export FLOW_HOME ?= /opt/orfs/flow
YOSYS ?= yosys
OPENROAD ?= openroad
SIGNOFF ?= signoff
STAMP := scripts/stamp.sh

ENGINE := vtx_engine
TOP := honeyeater_vtx
E := build/$(ENGINE)
T := build/$(TOP)

ENGINE_RTL := $(shell python3 scripts/design_files.py designs/$(ENGINE).json)
TOP_RTL := $(shell python3 scripts/design_files.py design.json)

LIB_TCL := flow/lib/platform.tcl flow/lib/common.tcl flow/lib/report.tcl
SYNTH_TCL := flow/lib/platform.tcl flow/lib/synth.tcl
ENGINE_SDC := constraints/$(ENGINE)_func.sdc constraints/$(ENGINE)_shift.sdc constraints/$(ENGINE)_ports.sdc
TOP_SDC := constraints/$(TOP)_func.sdc constraints/$(TOP)_shift.sdc constraints/$(TOP)_ports.sdc

# Run an OpenROAD stage of one block and note its time in the block's
# stage_times.txt: $(call openroad,BLOCK,SCRIPT,LOG[,VARIABLES]). The
# console goes to a file beside the log, since a crash's stack trace is
# written there alone.
openroad = start=$$(date +%s); $(4) BLOCK=$(1) OPENROAD=$(OPENROAD) $(OPENROAD) -no_init -exit -log $(3) $(2) > $(basename $(3)).out 2>&1; status=$$?; \
  echo "$(basename $(notdir $(3))) $$(($$(date +%s) - start)) s" >> build/$(1)/stage_times.txt; exit $$status

# Abstracts of the routed levels, named here because the targets below
# take them as prerequisites
ENGINE_VIEWS := $(E)/abstract.lef $(E)/abstract_slow.lib $(E)/abstract_typical.lib $(E)/abstract_fast.lib
TOP_VIEWS := $(T)/abstract.lef $(T)/abstract_slow.lib $(T)/abstract_typical.lib $(T)/abstract_fast.lib
# The hard blocks' views that every stage of a level reads, and so stamps.
# With the views named in the top's floorplan stamp alone, new engine
# Liberty views left the top's floorplan database as it was, and every
# later stage kept its old stamp and database.
VIEWS_$(ENGINE) :=
VIEWS_$(TOP) := $(ENGINE_VIEWS)

.PHONY: all engine top ci ci-engine early checks images clean-flow FORCE
FORCE:

# Remove a target whose recipe failed, so that no partial database or
# netlist is taken for a finished one
.DELETE_ON_ERROR:

all: engine top

engine: $(E)/final.gds $(ENGINE_VIEWS)

top: $(T)/final.gds $(TOP_VIEWS)

# Engine synthesis
$(E)/synth.stamp: FORCE
	@$(STAMP) $@ $(ENGINE_RTL) $(SYNTH_TCL) flow/$(ENGINE)/setup.tcl

$(E)/synth.v: $(E)/synth.stamp
	@echo "synth: $(ENGINE)"
	start=$$(date +%s); BLOCK=$(ENGINE) OUT_DIR=$(E) RTL_FILES="$(ENGINE_RTL)" $(YOSYS) -q -l $(E)/synth.log -c flow/lib/synth.tcl; \
	  status=$$?; echo "synth $$(($$(date +%s) - start)) s" >> $(E)/stage_times.txt; exit $$status

# Engine floorplan, grid and placement
$(E)/floorplan.stamp: $(E)/synth.v FORCE
	@$(STAMP) $@ $< $(LIB_TCL) flow/lib/floorplan.tcl flow/lib/scan.tcl $(ENGINE_SDC) flow/$(ENGINE)/setup.tcl flow/$(ENGINE)/floorplan.tcl

$(E)/floorplan.odb: $(E)/floorplan.stamp
	$(call openroad,$(ENGINE),flow/$(ENGINE)/floorplan.tcl,$(E)/floorplan.log)

$(E)/pdn.stamp: $(E)/floorplan.odb FORCE
	@$(STAMP) $@ $< $(LIB_TCL) flow/$(ENGINE)/setup.tcl flow/$(ENGINE)/pdn.tcl

$(E)/pdn.odb: $(E)/pdn.stamp
	$(call openroad,$(ENGINE),flow/$(ENGINE)/pdn.tcl,$(E)/pdn.log)

$(E)/global_place.stamp: $(E)/pdn.odb FORCE
	@$(STAMP) $@ $< $(LIB_TCL) flow/lib/scan.tcl $(ENGINE_SDC) flow/$(ENGINE)/setup.tcl flow/lib/global_place.tcl

$(E)/global_place.odb: $(E)/global_place.stamp
	$(call openroad,$(ENGINE),flow/lib/global_place.tcl,$(E)/global_place.log)

$(E)/place.stamp: $(E)/global_place.odb FORCE
	@$(STAMP) $@ $< $(LIB_TCL) $(ENGINE_SDC) flow/$(ENGINE)/setup.tcl flow/lib/place.tcl

$(E)/place.odb: $(E)/place.stamp
	$(call openroad,$(ENGINE),flow/lib/place.tcl,$(E)/place.log)

# Stages after placement, alike at both levels, with the scripts that a
# stage sources besides its own: $(call stage,BLOCK,SDC,STAGE,PREVIOUS)
SOURCED_cts := flow/lib/scan.tcl flow/lib/balance.tcl flow/lib/feed.tcl flow/lib/leaves.tcl
SOURCED_eco := flow/lib/feed.tcl flow/lib/leaves.tcl flow/lib/eco_procs.tcl
SOURCED_eco_hold := flow/lib/eco_procs.tcl
SOURCED_vt_swap := flow/lib/eco_procs.tcl
SOURCED_port_fix := flow/lib/eco_procs.tcl flow/lib/eco_route.tcl
SOURCED_eco_fix := flow/lib/eco_procs.tcl flow/lib/eco_route.tcl
# and the scripts that a level's own steps of a stage source, with the
# ECO stage's file, whose procedures the later stages read
SOURCED_$(TOP)_cts := flow/$(TOP)/procs.tcl
SOURCED_$(TOP)_eco := flow/$(TOP)/procs.tcl
SOURCED_$(TOP)_port_fix := flow/lib/feed.tcl flow/$(TOP)/procs.tcl flow/$(TOP)/read_eco_procs.tcl flow/$(TOP)/eco.tcl
SOURCED_$(TOP)_eco_fix := flow/$(TOP)/read_eco_procs.tcl flow/$(TOP)/eco.tcl
define stage
build/$(1)/$(3).stamp: build/$(1)/$(4).odb FORCE
	@$$(STAMP) $$@ $$< $$(LIB_TCL) $(2) flow/$(1)/setup.tcl flow/lib/$(3).tcl $$(SOURCED_$(3)) $$(wildcard flow/$(1)/$(3).tcl) $$(SOURCED_$(1)_$(3)) $$(VIEWS_$(1))

build/$(1)/$(3).odb: build/$(1)/$(3).stamp
	$$(call openroad,$(1),flow/lib/$(3).tcl,build/$(1)/$(3).log)
endef

# The last fixes again, on their own route's extraction, by the same
# script and with the same inputs: $(call refix_stage,BLOCK,SDC)
define refix_stage
build/$(1)/eco_refix.stamp: build/$(1)/eco_fix.odb FORCE
	@$$(STAMP) $$@ $$< $$(LIB_TCL) $(2) flow/$(1)/setup.tcl flow/lib/eco_fix.tcl $$(SOURCED_eco_fix) $$(wildcard flow/$(1)/eco_fix.tcl) $$(SOURCED_$(1)_eco_fix) $$(VIEWS_$(1))

build/$(1)/eco_refix.odb: build/$(1)/eco_refix.stamp
	$$(call openroad,$(1),flow/lib/eco_fix.tcl,build/$(1)/eco_refix.log,FIX_STAGE=eco_refix FIX_SOURCE=eco_fix)
endef

# Clock tree, repair, routing and fill, then the layout streamed with
# every cell's GDS: $(call backend,BLOCK,SDC,BLOCK_GDS)
PLATFORM := $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= python3
CELL_GDS := $(wildcard $(PLATFORM)/gds/asap7sc7p5t_28_*_220121a.gds)
CELL_LEF := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM)/lef/asap7sc7p5t_28_*_1x_220121a.lef)
define backend
$(call stage,$(1),$(2),cts,place)
$(call stage,$(1),$(2),cts_repair,cts)
$(call stage,$(1),$(2),global_route,cts_repair)
$(call stage,$(1),$(2),detail_route,global_route)
$(call stage,$(1),$(2),eco,detail_route)
$(call stage,$(1),$(2),eco_hold,eco)
$(call stage,$(1),$(2),vt_swap,eco_hold)
$(call stage,$(1),$(2),port_fix,vt_swap)
$(call stage,$(1),$(2),eco_fix,port_fix)
$(call refix_stage,$(1),$(2))
$(call stage,$(1),$(2),final,eco_refix)

# The final stage writes its DEF and netlist with the database. The GDS
# names the database too: with the DEF alone as its prerequisite, make
# kept an old GDS after the final stage had run again.
build/$(1)/final.def build/$(1)/final.v: build/$(1)/final.odb

build/$(1)/final.gds: build/$(1)/final.odb build/$(1)/final.def flow/lib/stream.py $(3)
	start=$$$$(date +%s); $$(PYTHON_EXE) flow/lib/stream.py --def build/$(1)/final.def --top $(1) --tech $$(PLATFORM)/KLayout/asap7.lyt \
	  --lef $$(CELL_LEF) $$(foreach macro,$$(MACROS_$(1)),$$(PLATFORM)/lef/$$(macro).lef) $(4) \
	  --gds $$(CELL_GDS) --block-gds $(3) --allow-empty 'fake.*' --out $$@ > build/$(1)/stream.log; status=$$$$?; \
	  echo "stream $$$$(($$$$(date +%s) - start)) s" >> build/$(1)/stage_times.txt; exit $$$$status
endef

MACROS_$(ENGINE) := fakeregfile_32x46 fakeregfile_64x64 fakeram7_256x32
MACROS_$(TOP) := fakeram_256x128 fakeram7_256x32 fakeram7_64x256
$(eval $(call backend,$(ENGINE),$(ENGINE_SDC),,))
$(eval $(call backend,$(TOP),$(TOP_SDC),$(E)/final.gds,$(E)/abstract.lef))

# Abstracts of the routed levels: LEF and a Liberty view of each corner,
# each corner in a session of its own. The top reads the engine's.
abstract = $(call openroad,$(4),flow/lib/abstract.tcl,$(3)/abstract_$(1).log,CORNER=$(1) SOURCE=$(2) VIEW_DIR=$(3))
define abstracts
build/$(1)/abstract.stamp: build/$(1)/final.odb FORCE
	@$$(STAMP) $$@ $$< $$(LIB_TCL) $(2) flow/lib/abstract.tcl $$(VIEWS_$(1))

build/$(1)/abstract.lef build/$(1)/abstract_slow.lib build/$(1)/abstract_typical.lib build/$(1)/abstract_fast.lib &: build/$(1)/abstract.stamp
	$$(call abstract,slow,final,build/$(1),$(1))
	$$(call abstract,typical,final,build/$(1),$(1))
	$$(call abstract,fast,final,build/$(1),$(1))
endef
$(eval $(call abstracts,$(ENGINE),$(ENGINE_SDC)))
$(eval $(call abstracts,$(TOP),$(TOP_SDC)))

# Hand-off views of each level, named after its module. The constraints
# of each mode and corner are written to stand alone in the view folder,
# and read back from there to give the flow's slack at every port.
view_sdc = BLOCK=$(1) MODE=$(2) CORNER=$(3) VIEW_DIR=$(4) $(OPENROAD) -no_init -exit -log build/$(1)/views_sdc_$(2)_$(3).log flow/lib/views_sdc.tcl > /dev/null && \
  BLOCK=$(1) MODE=$(2) CORNER=$(3) VIEW_DIR=$(4) $(OPENROAD) -no_init -exit -log build/$(1)/views_check_$(2)_$(3).log flow/lib/views_check.tcl > /dev/null
define handoff
views-$(2): $$(VIEWS_OWN_$(1)) build/$(1)/final.gds
	out=build/views/$(1); mkdir -p $$$$out; \
	cp build/$(1)/final.gds $$$$out/$(1).gds; \
	cp build/$(1)/abstract.lef $$$$out/$(1).lef; \
	cp build/$(1)/abstract_slow.lib $$$$out/$(1)_ss.lib; \
	cp build/$(1)/abstract_typical.lib $$$$out/$(1)_tt.lib; \
	cp build/$(1)/abstract_fast.lib $$$$out/$(1)_ff.lib; \
	cp build/$(1)/final.v $$$$out/$(1).v; \
	cp build/$(1)/final.spef $$$$out/$(1).spef; \
	for mode in func shift; do \
	  for corner in slow typical fast; do \
	    $$(call view_sdc,$(1),$$$${mode},$$$${corner},$$$$out) || exit 1; \
	  done; \
	done
endef
VIEWS_OWN_$(ENGINE) := $(ENGINE_VIEWS)
VIEWS_OWN_$(TOP) := $(TOP_VIEWS)
.PHONY: views views-engine views-top
views: views-engine views-top
$(eval $(call handoff,$(ENGINE),engine))
$(eval $(call handoff,$(TOP),top))

# Views from the engine's global placement, for the top's early checks in
# CI
EARLY_VIEWS := $(E)/early/abstract.lef $(E)/early/abstract_slow.lib $(E)/early/abstract_typical.lib $(E)/early/abstract_fast.lib

$(E)/early/abstract.stamp: $(E)/global_place.odb FORCE
	@$(STAMP) $@ $< $(LIB_TCL) $(ENGINE_SDC) flow/lib/abstract.tcl

$(EARLY_VIEWS) &: $(E)/early/abstract.stamp
	$(call abstract,slow,global_place,$(E)/early,$(ENGINE))
	$(call abstract,typical,global_place,$(E)/early,$(ENGINE))
	$(call abstract,fast,global_place,$(E)/early,$(ENGINE))

# Top synthesis, with the engine as a black box
$(T)/synth.stamp: FORCE
	@$(STAMP) $@ $(TOP_RTL) $(SYNTH_TCL) flow/$(TOP)/setup.tcl

$(T)/synth.v: $(T)/synth.stamp
	@echo "synth: $(TOP)"
	start=$$(date +%s); BLOCK=$(TOP) OUT_DIR=$(T) RTL_FILES="$(TOP_RTL)" $(YOSYS) -q -l $(T)/synth.log -c flow/lib/synth.tcl; \
	  status=$$?; echo "synth $$(($$(date +%s) - start)) s" >> $(T)/stage_times.txt; exit $$status

# Top floorplan, grid and placement on the routed engine's views
$(T)/floorplan.stamp: $(T)/synth.v $(ENGINE_VIEWS) FORCE
	@$(STAMP) $@ $(T)/synth.v $(ENGINE_VIEWS) $(LIB_TCL) flow/lib/floorplan.tcl flow/lib/scan.tcl $(TOP_SDC) flow/$(TOP)/setup.tcl flow/$(TOP)/floorplan.tcl flow/$(TOP)/north_pins.txt

$(T)/floorplan.odb: $(T)/floorplan.stamp
	$(call openroad,$(TOP),flow/$(TOP)/floorplan.tcl,$(T)/floorplan.log)

$(T)/pdn.stamp: $(T)/floorplan.odb FORCE
	@$(STAMP) $@ $< $(LIB_TCL) flow/$(TOP)/setup.tcl flow/$(TOP)/pdn.tcl $(ENGINE_VIEWS)

$(T)/pdn.odb: $(T)/pdn.stamp
	$(call openroad,$(TOP),flow/$(TOP)/pdn.tcl,$(T)/pdn.log)

$(T)/global_place.stamp: $(T)/pdn.odb FORCE
	@$(STAMP) $@ $< $(LIB_TCL) flow/lib/scan.tcl $(TOP_SDC) flow/$(TOP)/setup.tcl flow/lib/global_place.tcl $(ENGINE_VIEWS)

$(T)/global_place.odb: $(T)/global_place.stamp
	$(call openroad,$(TOP),flow/lib/global_place.tcl,$(T)/global_place.log)

$(T)/place.stamp: $(T)/global_place.odb FORCE
	@$(STAMP) $@ $< $(LIB_TCL) $(TOP_SDC) flow/$(TOP)/setup.tcl flow/lib/place.tcl $(ENGINE_VIEWS)

$(T)/place.odb: $(T)/place.stamp
	$(call openroad,$(TOP),flow/lib/place.tcl,$(T)/place.log)

# Full sign-off of both levels from their layouts, and the project's own
# checks. The top is laid out on the routed engine's views, beside the
# engine's sign-off, and its own run comes after the engine's, whose
# result its levels check reads. Each part runs even when one before it
# fails, and the target fails if any did. SIGNOFF_FLAGS=--record renews
# the levels' rows of runs/signoff.csv, to be committed after a change
# that moves the figures.
SIGNOFF_FLAGS ?=
.PHONY: signoff signoff-engine signoff-top
signoff:
	status=0; \
	$(MAKE) -j3 signoff-engine top || status=1; \
	$(MAKE) signoff-top || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) scan-shift fourstate || status=1; \
	exit $$status

signoff-engine: engine
	start=$$(date +%s); $(SIGNOFF) run signoff/$(ENGINE).toml -j $(THREADS) $(SIGNOFF_FLAGS); status=$$?; \
	  echo "signoff $$(($$(date +%s) - start)) s" >> $(E)/stage_times.txt; exit $$status

signoff-top: top
	start=$$(date +%s); $(SIGNOFF) run signoff/$(TOP).toml -j $(THREADS) $(SIGNOFF_FLAGS); status=$$?; \
	  echo "signoff $$(($$(date +%s) - start)) s" >> $(T)/stage_times.txt; exit $$status

# Own checks: flow, floorplan and scan, and targets signoff does not
# measure, on what is already built. A failure whose key stands in
# signoff/pending is reported and passed.
CHECK := scripts/run_check.sh
check_run = BLOCK=$(1) $(CHECK) $(2) env DB=$(3) MODE=$(4) BLOCK=$(1) $(OPENROAD) -no_init -exit $(5)

.PHONY: check-engine check-top check-engine-placed check-top-placed
check-engine:
	status=0; \
	$(call check_run,$(ENGINE),$(E)/reports/check_flow_func.log,,func,scripts/check_flow.tcl) || status=1; \
	$(call check_run,$(ENGINE),$(E)/reports/check_flow_shift.log,,shift,scripts/check_flow.tcl) || status=1; \
	$(call check_run,$(ENGINE),$(E)/reports/check_floorplan.log,$(E)/global_place.odb,,scripts/check_floorplan.tcl) || status=1; \
	$(call check_run,$(ENGINE),$(E)/reports/check_targets.log,$(E)/global_place.odb,,scripts/check_targets.tcl) || status=1; \
	exit $$status

check-top:
	$(call check_run,$(TOP),$(T)/reports/check_targets.log,$(T)/synth.v,,scripts/check_targets.tcl)

check-engine-placed:
	status=0; \
	$(call check_run,$(ENGINE),$(E)/reports/check_floorplan_placed.log,$(E)/place.odb,,scripts/check_floorplan.tcl) || status=1; \
	$(call check_run,$(ENGINE),$(E)/reports/check_targets_placed.log,$(E)/place.odb,,scripts/check_targets.tcl) || status=1; \
	exit $$status

check-top-placed:
	status=0; \
	$(call check_run,$(TOP),$(T)/reports/check_floorplan_placed.log,$(T)/place.odb,,scripts/check_floorplan.tcl) || status=1; \
	$(call check_run,$(TOP),$(T)/reports/check_targets_placed.log,$(T)/place.odb,,scripts/check_targets.tcl) || status=1; \
	exit $$status

# Signoff's early checks: the engine on its global placement, the top on
# its netlist, since CI does not place the top
.PHONY: early early-engine early-top
early: early-engine early-top

early-engine: $(E)/global_place.odb
	$(SIGNOFF) run signoff/$(ENGINE).toml --early $(E)/global_place.odb

early-top: $(T)/synth.v $(EARLY_VIEWS)
	$(SIGNOFF) run signoff/$(TOP).toml --early $(T)/synth.v -D engine_views=$(E)/early

# Continuous integration: model tests, the benches, the engine through
# global placement with its checks, and the early checks of both levels.
# The parts run side by side, so that the engine's placement sets the
# time.
.PHONY: ci ci-parts ci-model ci-bench ci-checks
ci:
	$(MAKE) -j3 ci-parts

ci-parts: ci-model ci-bench ci-checks early

ci-checks: $(E)/global_place.odb $(T)/synth.v
	$(MAKE) check-engine check-top

ci-model:
	python3 -m pytest -q model/tests

ci-bench:
	$(SIGNOFF) run signoff/$(ENGINE).toml --only lock,design,bench,mutants,coverage -j $(THREADS)
	$(SIGNOFF) run signoff/$(TOP).toml --only lock,design,bench,mutants,coverage -j $(THREADS)

# Layout pictures of the placed levels
.PHONY: images
images: $(E)/place.png $(T)/place.png

$(E)/place.png: $(E)/place.odb flow/lib/image.tcl flow/lib/image.py
	BLOCK=$(ENGINE) STAGE=place $(OPENROAD) -no_init -exit -log $(E)/image.log flow/lib/image.tcl > /dev/null

$(T)/place.png: $(T)/place.odb flow/lib/image.tcl flow/lib/image.py
	BLOCK=$(TOP) STAGE=place $(OPENROAD) -no_init -exit -log $(T)/image.log flow/lib/image.tcl > /dev/null

# Layout pictures of both routed levels
.PHONY: final-images
final-images: $(E)/final.png $(T)/final.png

$(E)/final.png: $(E)/final.odb flow/lib/image.tcl flow/lib/image.py
	BLOCK=$(ENGINE) STAGE=final $(OPENROAD) -no_init -exit -log $(E)/final_image.log flow/lib/image.tcl > /dev/null

$(T)/final.png: $(T)/final.odb flow/lib/image.tcl flow/lib/image.py
	BLOCK=$(TOP) STAGE=final $(OPENROAD) -no_init -exit -log $(T)/final_image.log flow/lib/image.tcl > /dev/null

# Model checks, outside CI
.PHONY: model
model:
	model/murphi/run.sh

clean-flow:
	rm -rf $(E) $(T)

# Own simulations: the four-state RTL run of both levels, and the scan
# shift through every chain of a saved stage (STAGE=place before the
# layout is finished, SCAN_LEVELS=vtx_engine for the engine alone,
# SCAN_SIMULATOR=icarus for the slower four-state run)
SIM_DIR ?= build/sims
STAGE ?= final
SCAN_LEVELS ?= vtx_engine honeyeater_vtx
SCAN_SIMULATOR ?= verilator
.PHONY: fourstate scan-shift
fourstate:
	SIM_DIR=$(SIM_DIR) scripts/fourstate.sh

scan-shift:
	python3 scripts/scan_shift.py --simulator $(SCAN_SIMULATOR) --stage $(STAGE) --out $(SIM_DIR)/scan $(SCAN_LEVELS)

# Own checks of the routed design, read from each level's sign-off run
# (make signoff first): flat timing of both levels, clock arrivals across
# the engine pins, IR drop of both levels added, and the size targets on
# the final databases. A failure whose key stands in signoff/pending is
# reported and passed.
OWN_DIR ?= build/ownchecks
TOP_SIGNOFF ?= build/signoff/$(TOP)
ENGINE_SIGNOFF ?= build/signoff/$(ENGINE)
own_inputs = TOP_OUT=$(TOP_SIGNOFF) ENGINE_OUT=$(ENGINE_SIGNOFF) BLOCK=$(TOP)
flat_run = $(own_inputs) MODE=$(1) CORNER=$(2) OUT_DIR=$(OWN_DIR)/flat_$(1)_$(2) \
  $(CHECK) $(OWN_DIR)/flat_$(1)_$(2).log sta -no_splash -exit scripts/check_flat_timing.tcl
clock_run = $(own_inputs) CORNER=$(1) OUT_DIR=$(OWN_DIR)/clocks_$(1) \
  $(CHECK) $(OWN_DIR)/clocks_$(1).log sta -no_splash -exit scripts/check_clocks.tcl

.PHONY: own-checks flat-timing clock-report ir-sum final-targets
own-checks:
	status=0; \
	$(MAKE) flat-timing || status=1; \
	$(MAKE) clock-report || status=1; \
	$(MAKE) ir-sum || status=1; \
	$(MAKE) final-targets || status=1; \
	exit $$status

# Each mode and corner in a session of its own, as sign-off times them
flat-timing:
	status=0; \
	$(call flat_run,func,SS) || status=1; \
	$(call flat_run,func,FF) || status=1; \
	$(call flat_run,shift,SS) || status=1; \
	$(call flat_run,shift,FF) || status=1; \
	exit $$status

clock-report:
	status=0; \
	$(call clock_run,SS) || status=1; \
	$(call clock_run,FF) || status=1; \
	exit $$status

ir-sum:
	$(own_inputs) $(CHECK) $(OWN_DIR)/ir_sum.log python3 scripts/check_ir_sum.py

final-targets:
	status=0; \
	$(call check_run,$(ENGINE),$(OWN_DIR)/final_floorplan_$(ENGINE).log,$(E)/final.odb,,scripts/check_floorplan.tcl) || status=1; \
	$(call check_run,$(ENGINE),$(OWN_DIR)/final_targets_$(ENGINE).log,$(E)/final.odb,,scripts/check_targets.tcl) || status=1; \
	$(call check_run,$(TOP),$(OWN_DIR)/final_floorplan_$(TOP).log,$(T)/final.odb,,scripts/check_floorplan.tcl) || status=1; \
	$(call check_run,$(TOP),$(OWN_DIR)/final_targets_$(TOP).log,$(T)/final.odb,,scripts/check_targets.tcl) || status=1; \
	exit $$status
