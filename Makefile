# Onaga-SSBI: synthesis and layout of the lane tile and the top
#
#   make synth-bic_tile floorplan-bic_tile place-bic_tile route-global-bic_tile abstract-bic_tile
#   make synth-bic_top floorplan-bic_top place-bic_top route-global-bic_top
#   make check-bic_tile check-bic_top    floorplan and scan targets of the placed level
#   make early-bic_tile early-bic_top    early sign-off on the placed level
#   make cts-bic_tile route-bic_tile final-bic_tile gds-bic_tile    clock tree, routing, fill, GDS
#   make route-check-bic_tile equiv-bic_tile                      CI checks of the routed level
#   make ci-flow                         both levels through detailed routing, checks and equivalence
#   make handoff                         GDS, LEF, Liberty, netlist, SPEF and SDC of both levels, with a manifest

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

THREADS ?= 8
BUILD ?= build
PYTHON ?= python3
OPENROAD ?= openroad

include tools/tools.mk
include flow/asap7.mk
include tools/checks.mk
include tools/unit.mk

export PLATFORM_DIR TECH_LEF CELL_LEFS CELL_GDS SLOW_LIBS TYPICAL_LIBS FAST_LIBS PYTHON THREADS CLOCK_SLEW_LIMIT
export FLOW_DIR := $(CURDIR)/flow

# RTL of a level, from its design description
design_files = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

# Hash stamp: rewritten only when the content of its inputs or its words change, so a stage reruns on
# content and not on dates
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:

LAYOUT_SCRIPTS := flow/load.tcl flow/defread.py $(REPAIR_HOOK)

# ---- level settings ----

bic_tile_FILES = $(call design_files,bic_tile)
bic_tile_SDC := constraints/bic_tile_func.sdc constraints/bic_tile_ports.sdc
bic_tile_MACRO_LEFS :=
bic_tile_MACRO_SLOW :=
bic_tile_MACRO_TYPICAL :=
bic_tile_MACRO_FAST :=
bic_tile_BLACKBOXES :=
bic_tile_MACRO_GDS :=
bic_tile_CLOCKS := clk

PICTURE_RESOLUTION_bic_tile := 0.2
TILE_VIEWS := $(BUILD)/bic_tile/abstract
bic_top_FILES = $(call design_files,bic_top)
bic_top_SDC := constraints/bic_top_func.sdc constraints/bic_top_ports.sdc
bic_top_MACRO_LEFS := $(SRAM_LEFS) $(TILE_VIEWS)/bic_tile.lef
bic_top_MACRO_SLOW := $(SRAM_LIBS) $(TILE_VIEWS)/bic_tile_slow.lib
bic_top_MACRO_TYPICAL := $(SRAM_LIBS) $(TILE_VIEWS)/bic_tile_typical.lib
bic_top_MACRO_FAST := $(SRAM_LIBS) $(TILE_VIEWS)/bic_tile_fast.lib
bic_top_BLACKBOXES := bic_tile fakeram7_64x256 fakeregfile_64x64
bic_top_MACRO_GDS := $(BUILD)/bic_tile/gds/bic_tile.gds
bic_top_CLOCKS := clk pclk
PICTURE_RESOLUTION_bic_top := 0.5

# ---- stages of one level ----

define level_rules
$(1)_DIR := $(BUILD)/$(1)
$(1)_VIEWS = $$($(1)_MACRO_LEFS) $$(filter %.lib,$$($(1)_MACRO_SLOW) $$($(1)_MACRO_FAST))
$(1)_ENV = LEVEL=$(1) SDC=$$(firstword $$($(1)_SDC)) MACRO_LEFS="$$($(1)_MACRO_LEFS)" \
  MACRO_SLOW_LIBS="$$($(1)_MACRO_SLOW)" MACRO_TYPICAL_LIBS="$$($(1)_MACRO_TYPICAL)" MACRO_FAST_LIBS="$$($(1)_MACRO_FAST)"

$$($(1)_DIR)/synth/inputs.sha: $$($(1)_FILES) $$($(1)_SDC) $$(filter %.lib,$$($(1)_MACRO_SLOW)) tools/synth.tcl FORCE
	$$(call stamp,$$(SLOW_LIBS) $$($(1)_BLACKBOXES))

$$($(1)_DIR)/synth/synth.v: $$($(1)_DIR)/synth/inputs.sha
	THREADS=$$(THREADS) SLOW_LIBS="$$(SLOW_LIBS)" MACRO_LIBS="$$($(1)_MACRO_SLOW)" SYNTH_BLACKBOXES="$$($(1)_BLACKBOXES)" \
	  $$(SYNTH_RUN) $(1) $$(@D) $$(firstword $$($(1)_SDC)) $$($(1)_FILES) > $$(@D)/synth.log 2>&1 \
	  || { tail -20 $$(@D)/synth.log; false; }
	$$(PYTHON) flow/cell_mix.py $$@ | tee $$(@D)/cell_mix.txt

$$($(1)_DIR)/floorplan/inputs.sha: $$($(1)_DIR)/synth/synth.v $$($(1)_SDC) $$($(1)_VIEWS) $$(LAYOUT_SCRIPTS) \
    flow/settings/$(1).tcl flow/floorplan.tcl flow/place_objects.py flow/keep_out.tcl flow/grid_$(1).tcl \
    flow/clip_grid.tcl flow/scan_swap.tcl FORCE
	$$(call stamp)

$$($(1)_DIR)/floorplan/floorplan.odb: $$($(1)_DIR)/floorplan/inputs.sha
	$$($(1)_ENV) STAGE_DIR=$$(@D) NETLIST=$$($(1)_DIR)/synth/synth.v \
	  $$(PNR_RUN) $$(PNR_LOG) $$(@D)/floorplan.log flow/floorplan.tcl

$$($(1)_DIR)/place/inputs.sha: $$($(1)_DIR)/floorplan/floorplan.odb $$($(1)_SDC) $$($(1)_VIEWS) $$(LAYOUT_SCRIPTS) \
    flow/settings/$(1).tcl flow/place.tcl flow/scan_order.tcl flow/scan_stitch_$(1).tcl flow/check_supplies.tcl FORCE
	$$(call stamp)

$$($(1)_DIR)/place/place.odb: $$($(1)_DIR)/place/inputs.sha
	$$($(1)_ENV) STAGE_DIR=$$(@D) PREVIOUS_DIR=$$($(1)_DIR)/floorplan \
	  $$(PNR_RUN) $$(PNR_LOG) $$(@D)/place.log flow/place.tcl

$$($(1)_DIR)/route_global/inputs.sha: $$($(1)_DIR)/place/place.odb $$($(1)_SDC) $$($(1)_VIEWS) $$(LAYOUT_SCRIPTS) \
    flow/settings/$(1).tcl flow/route_global.tcl FORCE
	$$(call stamp)

$$($(1)_DIR)/route_global/route_global.odb: $$($(1)_DIR)/route_global/inputs.sha
	$$($(1)_ENV) STAGE_DIR=$$(@D) PREVIOUS_DIR=$$($(1)_DIR)/place \
	  $$(PNR_RUN) $$(PNR_LOG) $$(@D)/route_global.log flow/route_global.tcl

$$($(1)_DIR)/cts/inputs.sha: $$($(1)_DIR)/place/place.odb $$($(1)_SDC) $$($(1)_VIEWS) $$(LAYOUT_SCRIPTS) \
    flow/settings/$(1).tcl flow/cts.tcl flow/clock_leaves.tcl flow/port_clock.tcl flow/check_supplies.tcl $$(CLOCK_TREE_HOOK) FORCE
	$$(call stamp)

$$($(1)_DIR)/cts/cts.odb: $$($(1)_DIR)/cts/inputs.sha
	$$($(1)_ENV) STAGE_DIR=$$(@D) PREVIOUS_DIR=$$($(1)_DIR)/place \
	  $$(PNR_RUN) $$(PNR_LOG) $$(@D)/cts.log flow/cts.tcl

$$($(1)_DIR)/route/inputs.sha: $$($(1)_DIR)/cts/cts.odb $$($(1)_SDC) $$($(1)_VIEWS) $$(LAYOUT_SCRIPTS) \
    flow/settings/$(1).tcl flow/route.tcl flow/check_supplies.tcl FORCE
	$$(call stamp)

$$($(1)_DIR)/route/route.odb: $$($(1)_DIR)/route/inputs.sha
	$$($(1)_ENV) STAGE_DIR=$$(@D) PREVIOUS_DIR=$$($(1)_DIR)/cts \
	  $$(PNR_RUN) $$(PNR_LOG) $$(@D)/route.log flow/route.tcl

$$($(1)_DIR)/eco/inputs.sha: $$($(1)_DIR)/route/route.odb $$($(1)_SDC) $$($(1)_VIEWS) $$(LAYOUT_SCRIPTS) \
    flow/settings/$(1).tcl flow/eco.tcl flow/port_register_moves.tcl flow/port_clock.tcl flow/check_supplies.tcl $$(ECO_HOOK) $$(LOOP_HOOK) FORCE
	$$(call stamp)

$$($(1)_DIR)/eco/eco.odb: $$($(1)_DIR)/eco/inputs.sha
	$$($(1)_ENV) STAGE_DIR=$$(@D) PREVIOUS_DIR=$$($(1)_DIR)/route \
	  $$(PNR_RUN) $$(PNR_LOG) $$(@D)/eco.log flow/eco.tcl

$$($(1)_DIR)/final/inputs.sha: $$($(1)_DIR)/eco/eco.odb $$($(1)_SDC) $$($(1)_VIEWS) $$(LAYOUT_SCRIPTS) \
    flow/settings/$(1).tcl flow/final.tcl flow/extract.tcl flow/corner_timing.tcl flow/check_supplies.tcl $$(ROUTE_CHECK_HOOK) FORCE
	$$(call stamp)

$$($(1)_DIR)/final/final.odb: $$($(1)_DIR)/final/inputs.sha
	$$($(1)_ENV) STAGE_DIR=$$(@D) PREVIOUS_DIR=$$($(1)_DIR)/eco \
	  $$(PNR_RUN) $$(PNR_LOG) $$(@D)/final.log flow/final.tcl

$$($(1)_DIR)/gds/inputs.sha: $$($(1)_DIR)/final/final.odb $$($(1)_MACRO_GDS) $$(LAYOUT_SCRIPTS) \
    flow/settings/$(1).tcl flow/gds.tcl $$(GDS_HOOK) FORCE
	$$(call stamp,$$(CELL_GDS))

$$($(1)_DIR)/gds/$(1).gds: $$($(1)_DIR)/gds/inputs.sha
	$$($(1)_ENV) MACRO_GDS="$$($(1)_MACRO_GDS)" GDS=$$@ PREVIOUS_DIR=$$($(1)_DIR)/final \
	  $$(PNR_RUN) $$(PNR_LOG) $$(@D)/gds.log flow/gds.tcl

# Timing views and LEF of the routed level, for the level above
$$($(1)_DIR)/abstract/inputs.sha: $$($(1)_DIR)/final/final.odb $$($(1)_SDC) $$(LAYOUT_SCRIPTS) flow/abstract.tcl flow/extract.tcl \
    flow/lef_pin_access.py FORCE
	$$(call stamp)

$$($(1)_DIR)/abstract/$(1)_%.lib: $$($(1)_DIR)/abstract/inputs.sha
	$$($(1)_ENV) STAGE_DIR=$$(@D) PREVIOUS_DIR=$$($(1)_DIR)/final CORNER=$$* \
	  $$(PNR_RUN) $$(PNR_LOG) $$(@D)/abstract_$$*.log flow/abstract.tcl

$$($(1)_DIR)/abstract/$(1).lef: $$($(1)_DIR)/abstract/$(1)_slow.lib

synth-$(1): $$($(1)_DIR)/synth/synth.v
floorplan-$(1): $$($(1)_DIR)/floorplan/floorplan.odb
place-$(1): $$($(1)_DIR)/place/place.odb
route-global-$(1): $$($(1)_DIR)/route_global/route_global.odb
cts-$(1): $$($(1)_DIR)/cts/cts.odb
route-$(1): $$($(1)_DIR)/route/route.odb
eco-$(1): $$($(1)_DIR)/eco/eco.odb
final-$(1): $$($(1)_DIR)/final/final.odb
gds-$(1): $$($(1)_DIR)/gds/$(1).gds
abstract-$(1): $$(foreach corner,slow typical fast,$$($(1)_DIR)/abstract/$(1)_$$(corner).lib) $$($(1)_DIR)/abstract/$(1).lef

# Picture of the final layout, for the records; OpenROAD reads the DEF
doc/images/$(1).png: $$($(1)_DIR)/final/final.odb flow/picture.tcl
	@mkdir -p $$(@D)
	QT_QPA_PLATFORM=offscreen MACRO_LEFS="$$($(1)_MACRO_LEFS)" PICTURE_DEF=$$($(1)_DIR)/final/final.def \
	  PICTURE=$$@ PICTURE_RESOLUTION=$$(PICTURE_RESOLUTION_$(1)) \
	  $$(OPENROAD) -threads $$(THREADS) -no_splash -exit flow/picture.tcl > $$($(1)_DIR)/final/picture.log 2>&1

picture-$(1): doc/images/$(1).png

# CI on the routed level: router DRC, opens, slack and constraints against signoff/pending, then the last
# netlist against the RTL
route-check-$(1): $$($(1)_DIR)/final/final.odb
	$$(PYTHON) flow/ci_check.py $(1) $$($(1)_DIR)/final

equiv-$(1): $$($(1)_DIR)/final/final.odb
	THREADS=$$(THREADS) SLOW_LIBS="$$(SLOW_LIBS)" MACRO_LIBS="$$($(1)_MACRO_SLOW)" EQUIV_CLOCKS="$$($(1)_CLOCKS)" \
	  EQUIV_BOXES="$$($(1)_BLACKBOXES)" $$(EQUIV_RUN) $(1) $$($(1)_DIR)/final/final.v $$($(1)_DIR)/synth/stages \
	  $$($(1)_DIR)/equiv $$($(1)_FILES) > $$($(1)_DIR)/equiv.log 2>&1 || { tail -5 $$($(1)_DIR)/equiv.log; false; }
	@tail -1 $$($(1)_DIR)/equiv.log

check-$(1): $$($(1)_DIR)/place/place.odb
	MACRO_LEFS="$$($(1)_MACRO_LEFS)" $$(PYTHON) flow/check_layout.py $(1) $$($(1)_DIR)/floorplan/floorplan.def $$($(1)_DIR)/place/place.def $$(CELL_LEFS) $$($(1)_MACRO_LEFS)

early-$(1): $$($(1)_DIR)/place/place.odb
	signoff run signoff/$(1).toml --early $$($(1)_DIR)/place/place.def --out $$(BUILD)/signoff/$(1).early

.PHONY: eco-$(1) route-check-$(1) equiv-$(1) synth-$(1) floorplan-$(1) place-$(1) route-global-$(1) cts-$(1) route-$(1) final-$(1) gds-$(1) picture-$(1) abstract-$(1) check-$(1) early-$(1)
endef

$(foreach level,bic_tile bic_top,$(eval $(call level_rules,$(level))))

# The top places the tile by its abstract views
$(TILE_VIEWS)/bic_tile_slow.lib $(TILE_VIEWS)/bic_tile.lef $(TILE_VIEWS)/bic_tile_typical.lib $(TILE_VIEWS)/bic_tile_fast.lib: \
    | $(BUILD)/bic_tile/final/final.odb

# Bump feed points for the top's static drop, from its final layout
power-sources: $(BUILD)/bic_top/final/final.odb flow/bump_sources.py
	{ echo "# Bump feed points of the top's supply nets, generated by flow/bump_sources.py from the final layout's DEF"; \
	  echo "# (make power-sources); regenerate after a change of the power grid."; echo "[power]"; \
	  $(PYTHON) flow/bump_sources.py $(BUILD)/bic_top/final/final.def; } > signoff/bic_top_power.toml

.PHONY: power-sources

# ---- CI: the flow at full size through detailed routing, checks and equivalence of each level ----

ci-flow: check-bic_tile early-bic_tile route-check-bic_tile equiv-bic_tile abstract-bic_tile \
    check-bic_top early-bic_top route-check-bic_top equiv-bic_top

.PHONY: ci-flow

# ---- hand-off views of both levels ----

include flow/handoff.mk

.PHONY: handoff

# ---- sign-off of both levels from a clean checkout ----

signoff:
	THREADS=$(THREADS) bash scripts/signoff.sh

release:
	THREADS=$(THREADS) SIGNOFF_RELEASE=1 bash scripts/signoff.sh

.PHONY: signoff release

# ---- landing checks: the test command of the README ----

ci:
	THREADS=$(THREADS) bash scripts/ci_checks.sh

.PHONY: ci
