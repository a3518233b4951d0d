# Hand-off views of both levels, from their routed layouts and GDS

HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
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

# Reference register of each clock's port budgets, as the sign-off helper picks it in the functional mode on the
# layout with its SPEF, and the clock's early and late arrival there
$(HANDOFF)/reference/$(1)_%.tsv: $(BUILD)/$(1)/final/final.odb $(HANDOFF)/$(1).spef $$(call $(1)_HANDOFF_LIBS,%) \
    $$(patsubst $(TILE_VIEWS)/%,$(HANDOFF)/%,$$($(1)_MACRO_LEFS)) $$($(1)_SDC) scripts/handoff_ports.tcl
	@mkdir -p $$(@D)
	SIDE=layout LEVEL=$(1) LIBS="$$(call corner_libs,$$*)" MACRO_LIBS="$$(call $(1)_HANDOFF_LIBS,$$*)" \
	  MACRO_LEFS="$$(patsubst $(TILE_VIEWS)/%,$(HANDOFF)/%,$$($(1)_MACRO_LEFS))" DEF=$$(<:.odb=.def) \
	  SPEF=$(HANDOFF)/$(1).spef SDC=$$(firstword $$($(1)_SDC)) REFERENCE=$$@ \
	  $$(OPENROAD) -threads $$(THREADS) -no_splash -exit scripts/handoff_ports.tcl > $$(@:.tsv=.log) 2>&1

$(1)_HANDOFF_VIEWS := $(HANDOFF)/$(1).gds $(HANDOFF)/$(1).lef $(HANDOFF)/$(1).v $(HANDOFF)/$(1).spef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)_$(mode)_$(corner).sdc))
endef

$(foreach level,bic_tile bic_top,$(eval $(call handoff_rules,$(level))))

# SDC of each mode and corner, standing alone: the budgets count from the edge at the clock pin, with the
# reference register's arrival at that corner written in
define handoff_sdc_rule
$(HANDOFF)/$(1)_$(2)_$(3).sdc: constraints/$(1)_$(2).sdc constraints/$(1)_ports.sdc $(HANDOFF)/reference/$(1)_$(3).tsv \
    scripts/handoff_sdc.py
	$(PYTHON) scripts/handoff_sdc.py --level $(1) --mode $(2) --corner $(3) --reference $(HANDOFF)/reference/$(1)_$(3).tsv \
	  $$< $$@
endef

$(foreach level,bic_tile bic_top,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_sdc_rule,$(level),$(mode),$(corner))))))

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
STA ?= sta
handoff_check_libs = $(patsubst $(HANDOFF)/%,$(HANDOFF_VIEWS)/%,$(call $(1)_HANDOFF_LIBS,$(2)))
HANDOFF_PICKS := rb_tap_l[19] seq_inv_first res_dec_l[3] in_valid in_data[188] out_data[63] apb_pwrite

$(HANDOFF_CHECK)/%_wrap.v: $(HANDOFF_VIEWS)/%.v scripts/handoff_ports.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/handoff_ports.py wrapper $< $* $@

# The model side runs in plain OpenSTA, which reads each hand-off SDC as a chip team's timer would and fails on
# any line that is not plain SDC, any error and any warning but those for cells inside the level.
handoff_model = SIDE=model LEVEL=$(1) LIBS="$(call corner_libs,$(2))" MODEL=$(HANDOFF_VIEWS)/$(1)_$(2).lib \
  WRAPPER=$(HANDOFF_CHECK)/$(1)_wrap.v $(STA) -threads $(THREADS) -no_splash -exit scripts/handoff_ports.tcl

define handoff_check_rules
$(HANDOFF_CHECK)/$(1)_$(2)_model.tsv: $(HANDOFF_CHECK)/$(1)_wrap.v $(HANDOFF_VIEWS)/$(1)_$(2).lib \
    $(HANDOFF_VIEWS)/$(1)_func_$(2).sdc scripts/handoff_ports.tcl
	@mkdir -p $$(@D)
	SDC=$(HANDOFF_VIEWS)/$(1)_func_$(2).sdc OUT=$$@ $$(call handoff_model,$(1),$(2)) > $$(@:.tsv=.log) 2>&1 \
	  || { grep -h '^FAIL' $$(@:.tsv=.log); false; }

$(HANDOFF_CHECK)/$(1)_func_$(2)_read.txt: $(HANDOFF_CHECK)/$(1)_$(2)_model.tsv
	grep -h '^handoff_sdc' $$(<:.tsv=.log) > $$@

$(HANDOFF_CHECK)/$(1)_shift_$(2)_read.txt: $(HANDOFF_CHECK)/$(1)_wrap.v $(HANDOFF_VIEWS)/$(1)_$(2).lib \
    $(HANDOFF_VIEWS)/$(1)_shift_$(2).sdc scripts/handoff_ports.tcl
	@mkdir -p $$(@D)
	SDC=$(HANDOFF_VIEWS)/$(1)_shift_$(2).sdc $$(call handoff_model,$(1),$(2)) > $$(@:.txt=.log) 2>&1 \
	  || { grep -h '^FAIL' $$(@:.txt=.log); false; }
	grep -h '^handoff_sdc' $$(@:.txt=.log) > $$@

# The layout is read from its DEF, which the final stage writes with the database, with the level's own SDC and
# the sign-off helper.
$(HANDOFF_CHECK)/$(1)_$(2)_layout.tsv: $(HANDOFF_LAYOUTS)/$(1)/final/final.odb $(HANDOFF_VIEWS)/$(1).spef \
    $$(call handoff_check_libs,$(1),$(2)) $$($(1)_SDC) scripts/handoff_ports.tcl
	@mkdir -p $$(@D)
	SIDE=layout LEVEL=$(1) LIBS="$$(call corner_libs,$(2))" MACRO_LIBS="$$(call handoff_check_libs,$(1),$(2))" \
	  MACRO_LEFS="$$(patsubst $(TILE_VIEWS)/%,$(HANDOFF_VIEWS)/%,$$($(1)_MACRO_LEFS))" DEF=$$(<:.odb=.def) \
	  SPEF=$(HANDOFF_VIEWS)/$(1).spef SDC=$$(firstword $$($(1)_SDC)) OUT=$$@ \
	  $$(OPENROAD) -threads $$(THREADS) -no_splash -exit scripts/handoff_ports.tcl > $$(@:.tsv=.log) 2>&1
endef

$(foreach level,bic_tile bic_top,$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_check_rules,$(level),$(corner)))))

HANDOFF_READS := $(foreach level,bic_tile bic_top,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF_CHECK)/$(level)_$(mode)_$(corner)_read.txt)))

# The tables and summaries stay when a comparison fails, and only a pass of both leaves the stamp: the port
# slacks of each model against its layout, and every pin and obstruction shape of each abstract, and the mask
# data of each GDS, against its outline. Every hand-off SDC must have been read alone before.
$(HANDOFF_CHECK)/passed: scripts/handoff_ports.py scripts/handoff_outline.py \
    $(foreach level,bic_tile bic_top,$(HANDOFF_VIEWS)/$(level).lef $(HANDOFF_VIEWS)/$(level).gds) \
    $(foreach level,bic_tile bic_top,$(foreach corner,$(HANDOFF_CORNERS),\
      $(HANDOFF_CHECK)/$(level)_$(corner)_model.tsv $(HANDOFF_CHECK)/$(level)_$(corner)_layout.tsv)) $(HANDOFF_READS)
	rm -f $@
	cat $(HANDOFF_READS) > $(@D)/read.txt
	status=0; \
	$(PYTHON) scripts/handoff_ports.py compare --folder $(@D) --levels bic_tile bic_top --corners $(HANDOFF_CORNERS) \
	  --pick $(foreach port,$(HANDOFF_PICKS),'$(port)') --out $(@D)/ports.tsv > $(@D)/summary.txt || status=1; \
	$(PYTHON) scripts/handoff_outline.py --gds $(foreach level,bic_tile bic_top,$(HANDOFF_VIEWS)/$(level).lef) \
	  --out $(@D)/outline.tsv > $(@D)/outline.txt || status=1; \
	cat $(@D)/read.txt $(@D)/summary.txt $(@D)/outline.txt; \
	exit $$status
	touch $@

.PHONY: handoff-check
handoff-check: $(HANDOFF_CHECK)/passed

# Reading of a hand-off SDC that does not stand alone, on the tile's slow model: the sign-off sources as they
# are, a port file that is not there, the helper's procedure, and a port that the level does not have
HANDOFF_TESTS := $(HANDOFF_CHECK)/test
handoff_read_test = SDC=$(HANDOFF_TESTS)/$(1).sdc $(call handoff_model,bic_tile,SS) > $(HANDOFF_TESTS)/$(1).txt 2>&1

handoff-check-test: $(HANDOFF_CHECK)/bic_tile_wrap.v $(HANDOFF_VIEWS)/bic_tile_SS.lib scripts/handoff_ports.tcl
	@mkdir -p $(HANDOFF_TESTS)
	cp constraints/bic_tile_func.sdc $(HANDOFF_TESTS)/sourced.sdc
	cp constraints/bic_tile_ports.sdc $(HANDOFF_TESTS)
	! $(call handoff_read_test,sourced)
	grep -H '^FAIL handoff_sdc: sourced.sdc line 3 is not plain SDC: invalid command name "source"' $(HANDOFF_TESTS)/sourced.txt
	printf 'create_clock -name clk -period 680 [get_ports clk]\nsource missing_ports.sdc\n' > $(HANDOFF_TESTS)/missing.sdc
	! $(call handoff_read_test,missing)
	grep -H '^FAIL handoff_sdc: missing.sdc line 2 is not plain SDC: invalid command name "source"' $(HANDOFF_TESTS)/missing.txt
	printf 'create_clock -name clk -period 680 [get_ports clk]\nset_input_delay {*}[at_mean_arrival clk] -max 240 [all_inputs]\n' \
	  > $(HANDOFF_TESTS)/helper.sdc
	! $(call handoff_read_test,helper)
	grep -H '^FAIL handoff_sdc: helper.sdc line 2 is not plain SDC: invalid command name "at_mean_arrival"' $(HANDOFF_TESTS)/helper.txt
	printf 'create_clock -name clk -period 680 [get_ports clk]\nset_load 10 [get_ports out_data]\n' > $(HANDOFF_TESTS)/port.sdc
	! $(call handoff_read_test,port)
	grep -H "^FAIL handoff_sdc: port.sdc: Warning 366: port.sdc line 2, port 'out_data' not found." $(HANDOFF_TESTS)/port.txt
	@echo "PASS handoff-check-test: the reading failed on every SDC that does not stand alone"

.PHONY: handoff-check-test
