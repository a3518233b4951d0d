# Hand-off views of both levels, from their routed layouts and GDS

HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := SS TT FF
corner_kind_SS := slow
corner_kind_TT := typical
corner_kind_FF := fast

HANDOFF_SCRIPTS := flow/handoff.tcl flow/extract.tcl flow/lef_pin_access.py $(LAYOUT_SCRIPTS)

bic_tile_HANDOFF_LIBS :=
bic_tile_HANDOFF_NOTE :=
bic_top_HANDOFF_LIBS = $(SRAM_LIBS) $(HANDOFF)/bic_tile_$(1).lib
bic_top_HANDOFF_NOTE := Times through the bic_tile view of the same corner and the memories' typical views, which the SDC derates by 10%.

# The slow session also extracts, and writes the LEF and the netlist. The other corners read its SPEF.
# The layout's DEF is written with its database, so the database stands for both.
define handoff_rules
$(HANDOFF)/$(1)_%.lib: $(BUILD)/$(1)/final/final.odb $$(call $(1)_HANDOFF_LIBS,%) $$($(1)_SDC) $$(HANDOFF_SCRIPTS) \
    flow/settings/$(1).tcl
	@mkdir -p $$(@D)
	LEVEL=$(1) SDC=$$(firstword $$($(1)_SDC)) MACRO_LEFS="$$($(1)_MACRO_LEFS)" CORNER=$$(corner_kind_$$*) \
	  MACRO_SLOW_LIBS="$$(call $(1)_HANDOFF_LIBS,$$*)" MACRO_TYPICAL_LIBS="$$(call $(1)_HANDOFF_LIBS,$$*)" \
	  MACRO_FAST_LIBS="$$(call $(1)_HANDOFF_LIBS,$$*)" MACRO_NOTE="$$($(1)_HANDOFF_NOTE)" \
	  STAGE_DIR=$$(@D) PREVIOUS_DIR=$(BUILD)/$(1)/final \
	  $$(PNR_RUN) $$(PNR_LOG) $$(@D)/$(1)_$$*.log flow/handoff.tcl

$(HANDOFF)/$(1).spef $(HANDOFF)/$(1).lef $(HANDOFF)/$(1).v: $(HANDOFF)/$(1)_SS.lib ;
$(HANDOFF)/$(1)_TT.lib $(HANDOFF)/$(1)_FF.lib: $(HANDOFF)/$(1).spef

$(HANDOFF)/$(1).gds: $(BUILD)/$(1)/gds/$(1).gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)_%.sdc: constraints/$(1)_%.sdc
	@mkdir -p $$(@D)
	cp $$< $$@

$(1)_HANDOFF_VIEWS := $(HANDOFF)/$(1).gds $(HANDOFF)/$(1).lef $(HANDOFF)/$(1).v $(HANDOFF)/$(1).spef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)_$(corner).lib) \
  $(foreach mode,func shift ports,$(HANDOFF)/$(1)_$(mode).sdc)
endef

$(foreach level,bic_tile bic_top,$(eval $(call handoff_rules,$(level))))

$(HANDOFF)/manifest.json: $(bic_tile_HANDOFF_VIEWS) $(bic_top_HANDOFF_VIEWS) scripts/handoff_manifest.py FORCE
	$(PYTHON) scripts/handoff_manifest.py --build $(BUILD) --out $@ \
	  $(foreach box,$(bic_top_BLACKBOXES),--block bic_top:$(box)) --top-reads "bic_top:$(bic_top_HANDOFF_NOTE)" \
	  $(bic_tile_HANDOFF_VIEWS) $(bic_top_HANDOFF_VIEWS)

handoff: $(HANDOFF)/manifest.json

# Port slacks of each model in a wrapper against its routed level, at every corner
# The views and layouts can be taken from another build folder, where make has no rules for them and so leaves
# them as they are: make handoff-check BUILD=scratch HANDOFF_VIEWS=other/handoff HANDOFF_LAYOUTS=other. The views
# must not lie in scratch/handoff, where make would build them again from scratch's own layouts.
HANDOFF_VIEWS ?= $(HANDOFF)
HANDOFF_LAYOUTS ?= $(BUILD)
HANDOFF_CHECK := $(BUILD)/handoff-check
handoff_check_libs = $(patsubst $(HANDOFF)/%,$(HANDOFF_VIEWS)/%,$(call $(1)_HANDOFF_LIBS,$(2)))
HANDOFF_PICKS := rb_tap_l[19] seq_inv_first res_dec_l[3] in_valid in_data[188] out_data[63] apb_pwrite

$(HANDOFF_CHECK)/%_wrap.v: $(HANDOFF_VIEWS)/%.v scripts/handoff_ports.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/handoff_ports.py wrapper $< $* $@

define handoff_check_rules
$(HANDOFF_CHECK)/$(1)_$(2)_model.tsv: $(HANDOFF_CHECK)/$(1)_wrap.v $(HANDOFF_VIEWS)/$(1)_$(2).lib $(HANDOFF_VIEWS)/$(1).lef \
    $(HANDOFF_VIEWS)/$(1)_func.sdc scripts/handoff_ports.tcl
	@mkdir -p $$(@D)
	SIDE=model LEVEL=$(1) LIBS="$$(call corner_libs,$(2))" MODEL=$(HANDOFF_VIEWS)/$(1)_$(2).lib \
	  LEVEL_LEF=$(HANDOFF_VIEWS)/$(1).lef WRAPPER=$$< SDC=$(HANDOFF_VIEWS)/$(1)_func.sdc OUT=$$@ \
	  $$(OPENROAD) -threads $$(THREADS) -no_splash -exit scripts/handoff_ports.tcl > $$(@:.tsv=.log) 2>&1

# The layout is read from its DEF, which the final stage writes with the database.
$(HANDOFF_CHECK)/$(1)_$(2)_layout.tsv: $(HANDOFF_LAYOUTS)/$(1)/final/final.odb $(HANDOFF_VIEWS)/$(1).spef \
    $$(call handoff_check_libs,$(1),$(2)) $(HANDOFF_VIEWS)/$(1)_func.sdc scripts/handoff_ports.tcl
	@mkdir -p $$(@D)
	SIDE=layout LEVEL=$(1) LIBS="$$(call corner_libs,$(2))" MACRO_LIBS="$$(call handoff_check_libs,$(1),$(2))" \
	  MACRO_LEFS="$$(patsubst $(TILE_VIEWS)/%,$(HANDOFF_VIEWS)/%,$$($(1)_MACRO_LEFS))" DEF=$$(<:.odb=.def) \
	  SPEF=$(HANDOFF_VIEWS)/$(1).spef SDC=$(HANDOFF_VIEWS)/$(1)_func.sdc OUT=$$@ \
	  $$(OPENROAD) -threads $$(THREADS) -no_splash -exit scripts/handoff_ports.tcl > $$(@:.tsv=.log) 2>&1
endef

$(foreach level,bic_tile bic_top,$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_check_rules,$(level),$(corner)))))

# The tables and summaries stay when a comparison fails, and only a pass of both leaves the stamp: the port
# slacks of each model against its layout, and every pin and obstruction shape of each abstract, and the mask
# data of each GDS, against its outline.
$(HANDOFF_CHECK)/passed: scripts/handoff_ports.py scripts/handoff_outline.py \
    $(foreach level,bic_tile bic_top,$(HANDOFF_VIEWS)/$(level).lef $(HANDOFF_VIEWS)/$(level).gds) \
    $(foreach level,bic_tile bic_top,$(foreach corner,$(HANDOFF_CORNERS),\
      $(HANDOFF_CHECK)/$(level)_$(corner)_model.tsv $(HANDOFF_CHECK)/$(level)_$(corner)_layout.tsv))
	rm -f $@
	status=0; \
	$(PYTHON) scripts/handoff_ports.py compare --folder $(@D) --levels bic_tile bic_top --corners $(HANDOFF_CORNERS) \
	  --pick $(foreach port,$(HANDOFF_PICKS),'$(port)') --out $(@D)/ports.tsv > $(@D)/summary.txt || status=1; \
	$(PYTHON) scripts/handoff_outline.py --gds $(foreach level,bic_tile bic_top,$(HANDOFF_VIEWS)/$(level).lef) \
	  --out $(@D)/outline.tsv > $(@D)/outline.txt || status=1; \
	cat $(@D)/summary.txt $(@D)/outline.txt; \
	exit $$status
	touch $@

.PHONY: handoff-check
handoff-check: $(HANDOFF_CHECK)/passed
