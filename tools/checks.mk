# Own checks of the targets that sign-off does not measure

CHECKS := $(BUILD)/checks
CHECK_THREADS := 4
CHECK_TIMEOUT := timeout 3600
OPENROAD ?= openroad
STA ?= sta

# Simulation models of every threshold flavour, made from the kit's RVT models outside the repository
CHECK_MODELS := $(CHECKS)/models/asap7_cells.v
SIM_RUN = $(CHECK_TIMEOUT) $(SIM) sim --threads $(CHECK_THREADS) -nospecify

$(CHECK_MODELS): checks/cell_models.py
	$(PYTHON) checks/cell_models.py $(PLATFORM_DIR)/verilog/stdcell $@

# Layout that the checks read: the latest stage of each level, unless given
latest_def = $(firstword $(wildcard $(foreach stage,final route cts,$(BUILD)/$(1)/$(stage)/$(stage).def)) $(BUILD)/$(1)/place/place.def)
CHECK_DEF_bic_tile ?= $(call latest_def,bic_tile)
CHECK_DEF_bic_top ?= $(call latest_def,bic_top)
CHECK_SYNTH_bic_tile ?= $(BUILD)/bic_tile/synth/synth.v
CHECK_SYNTH_bic_top ?= $(BUILD)/bic_top/synth/synth.v

# ---- netlist and estimated parasitics of a layout ----

define check_views
$(CHECKS)/$(1)/views/$(1).v: $$(CHECK_DEF_$(1)) checks/write_views.tcl
	@mkdir -p $$(@D)
	LEVEL=$(1) DEF=$$(CHECK_DEF_$(1)) OUT=$$(@D) MACRO_LEFS="$$($(1)_MACRO_LEFS)" MACRO_SLOW_LIBS="$$($(1)_MACRO_SLOW)" \
	  $(CHECK_TIMEOUT) $(OPENROAD) -threads $(CHECK_THREADS) -no_splash -exit checks/write_views.tcl > $$(@D)/views.log 2>&1 \
	  || { tail -5 $$(@D)/views.log; rm -f $$@; false; }
	sha256sum $$(CHECK_DEF_$(1)) > $$(@D)/source.sha

$(CHECKS)/$(1)/views/$(1).spef: $(CHECKS)/$(1)/views/$(1).v
endef
$(foreach level,bic_tile bic_top,$(eval $(call check_views,$(level))))

TILE_CHECK_NETLIST := $(CHECKS)/bic_tile/views/bic_tile.v
TOP_CHECK_NETLIST := $(CHECKS)/bic_top/views/bic_top.v
MEMORY_MODELS := rtl/macros/fakeram7_64x256.sv rtl/macros/fakeregfile_64x64.sv

# ---- scan shift through every chain ----

check-scan-bic_tile: $(TILE_CHECK_NETLIST) $(CHECK_MODELS)
	$(PYTHON) checks/scan_shift.py prepare bic_tile $(TILE_CHECK_NETLIST) --models $(CHECK_MODELS) --out $(CHECKS)/bic_tile/scan
	cd $(CHECKS)/bic_tile/scan && { $(SIM_RUN) -f sim.f --top scan_shift_tb && echo "SIM_EXIT 0" || echo "SIM_EXIT $$?"; } > sim.log 2>&1
	$(PYTHON) checks/scan_shift.py judge bic_tile --out $(CHECKS)/bic_tile/scan --log $(CHECKS)/bic_tile/scan/sim.log \
	  | tee $(CHECKS)/bic_tile/scan/result.txt

check-scan-bic_top: $(TOP_CHECK_NETLIST) $(TILE_CHECK_NETLIST) $(CHECK_MODELS)
	$(PYTHON) checks/scan_shift.py prepare bic_top $(TOP_CHECK_NETLIST) --tile $(TILE_CHECK_NETLIST) \
	  --models $(CHECK_MODELS) $(MEMORY_MODELS) --out $(CHECKS)/bic_top/scan
	cd $(CHECKS)/bic_top/scan && { $(SIM_RUN) -f sim.f --top scan_shift_tb && echo "SIM_EXIT 0" || echo "SIM_EXIT $$?"; } > sim.log 2>&1
	$(PYTHON) checks/scan_shift.py judge bic_top --out $(CHECKS)/bic_top/scan --log $(CHECKS)/bic_top/scan/sim.log \
	  | tee $(CHECKS)/bic_top/scan/result.txt

# ---- four-state reset, RTL and synthesized netlists ----

XPROP := $(CHECKS)/bic_top/xprop

# Runs: both resets at their minimum lengths, and presetn held for 1 us so that no bundle can cross meanwhile
check-xprop-bic_top: $(CHECK_MODELS)
	$(PYTHON) checks/reset_xprop.py prepare rtl --models $(CHECK_MODELS) --list $(XPROP)/rtl.f
	$(PYTHON) checks/reset_xprop.py prepare netlist --top $(CHECK_SYNTH_bic_top) --tile $(CHECK_SYNTH_bic_tile) \
	  --models $(CHECK_MODELS) --list $(XPROP)/netlist.f
	cd $(XPROP) && for view in rtl netlist; do \
	  { $(SIM_RUN) -f $$view.f --top reset_xprop_tb && echo "SIM_EXIT 0" || echo "SIM_EXIT $$?"; } > $$view-min.log 2>&1; \
	  { $(SIM_RUN) -f $$view.f --top reset_xprop_tb +presetn_ns=1000 && echo "SIM_EXIT 0" || echo "SIM_EXIT $$?"; } > $$view-held.log 2>&1; \
	done
	$(PYTHON) checks/reset_xprop.py judge $(foreach view,rtl netlist,$(foreach run,min held,$(view)-$(run)=$(XPROP)/$(view)-$(run).log)) \
	  | tee $(XPROP)/result.txt

# ---- reset-domain crossings, synthesized netlist ----

# Each clock owns one reset pin. The other domain's pin may reach only the listed synchronizers, and from
# there only the flop of the destination clock that samples each one.
RESET_DOMAINS := clk=rst_n pclk=presetn
RESET_SYNCHRONIZERS := u_reset_ctrl.u_clk_rst_in_pclk.* u_reset_ctrl.u_pclk_rst_in_clk.*
RESET_SAMPLERS := u_reset_ctrl.clk_rst_in_pclk_n u_reset_ctrl.pclk_rst_in_clk_n
reset_rules = $(foreach pair,$(RESET_DOMAINS),--domain $(pair)) \
  $(foreach pattern,$(1),--synchronizer '$(pattern)') $(foreach pattern,$(2),--sampler '$(pattern)')

check-reset-domains-bic_top:
	@mkdir -p $(CHECKS)/bic_top
	$(PYTHON) checks/reset_domains.py bic_top $(CHECK_SYNTH_bic_top) --liberty $(SLOW_LIBS) \
	  --macro-liberty $(filter %.lib,$(bic_top_MACRO_SLOW)) $(call reset_rules,$(RESET_SYNCHRONIZERS),$(RESET_SAMPLERS)) \
	  | tee $(CHECKS)/bic_top/reset_domains.txt

.PHONY: check-reset-domains-bic_top

# ---- clock gating and threshold mix ----

check-gating-bic_tile:
	@mkdir -p $(CHECKS)/bic_tile
	$(PYTHON) checks/clock_gating.py bic_tile $(CHECK_SYNTH_bic_tile) | tee $(CHECKS)/bic_tile/gating.txt

check-gating-bic_top:
	@mkdir -p $(CHECKS)/bic_top
	$(PYTHON) checks/clock_gating.py bic_top $(CHECK_SYNTH_bic_top) --tile $(CHECK_SYNTH_bic_tile) | tee $(CHECKS)/bic_top/gating.txt

check-slvt-bic_tile:
	@mkdir -p $(CHECKS)/bic_tile
	$(PYTHON) checks/cell_share.py bic_tile $(CHECK_DEF_bic_tile) | tee $(CHECKS)/bic_tile/slvt.txt

check-slvt-bic_top:
	@mkdir -p $(CHECKS)/bic_top
	$(PYTHON) checks/cell_share.py bic_top $(CHECK_DEF_bic_top) --tile $(CHECK_DEF_bic_tile) | tee $(CHECKS)/bic_top/slvt.txt

# ---- tile utilization, by the flow's own layout check ----

check-utilization-bic_tile:
	MACRO_LEFS="$(bic_tile_MACRO_LEFS)" $(PYTHON) flow/check_layout.py bic_tile $(BUILD)/bic_tile/floorplan/floorplan.def \
	  $(BUILD)/bic_tile/place/place.def $(CELL_LEFS) $(bic_tile_MACRO_LEFS)

# ---- power and static drop from sign-off's reports ----

# Full load is the sign-off run's own workload; the idle figure comes from a second run of the power check on
# the bench's idle run
POWER_WORKLOAD_REPORT ?= $(BUILD)/signoff/bic_top/report.json
POWER_IDLE_REPORT ?= $(BUILD)/signoff/bic_top.idle/report.json
POWER_TILE_RUN ?= $(BUILD)/signoff/bic_tile/report.json
POWER_TILE_WORKLOAD_REPORT ?= $(POWER_TILE_RUN)
POWER_TILE_IDLE_REPORT ?= $(BUILD)/signoff/bic_tile.idle/report.json
IR_TILE_REPORT ?= $(BUILD)/signoff/bic_tile/report.json
IR_TOP_REPORT ?= $(BUILD)/signoff/bic_top/report.json

check-power-bic_top:
	$(PYTHON) checks/power_ratio.py --workload $(POWER_WORKLOAD_REPORT) --idle $(POWER_IDLE_REPORT) \
	  --tile-run $(POWER_TILE_RUN) --tile-workload $(POWER_TILE_WORKLOAD_REPORT) --tile-idle $(POWER_TILE_IDLE_REPORT)

check-ir-bic_top:
	$(PYTHON) checks/ir_split.py --tile $(IR_TILE_REPORT) --top $(IR_TOP_REPORT)

# ---- flat timing and clock insertion over both levels ----

# The flow's extracted parasitics where the level's layout is final, else estimates from its placement. The flow
# extracts one RC corner, which then serves both timing corners. The layout tool times it, one corner a session:
# sta 3.1.0 keeps only the last of several read_spef per corner, which left the top's nets bare.
flat_spef = $(if $(findstring /final/,$(CHECK_DEF_$(1))),$(BUILD)/$(1)/final/final.spef,$(CHECKS)/$(1)/views/$(1).spef)
FLAT_TOP_SPEF ?= $(call flat_spef,bic_top)
FLAT_TILE_SPEF ?= $(call flat_spef,bic_tile)
FLAT_ESTIMATE ?= $(if $(and $(findstring /final/,$(CHECK_DEF_bic_top)),$(findstring /final/,$(CHECK_DEF_bic_tile))),,--estimate)
FLAT_CLOCK_TREE ?= $(if $(findstring /place/,$(CHECK_DEF_bic_top)),0,1)
FLAT := $(CHECKS)/bic_top/flat

check-clock-bic_top: $(TOP_CHECK_NETLIST) $(TILE_CHECK_NETLIST) tools/flat_timer.tcl
	rm -rf $(FLAT)
	@mkdir -p $(FLAT)
	for corner in slow fast; do \
	  if [ $$corner = slow ]; then libs="$(SLOW_LIBS)"; else libs="$(FAST_LIBS)"; fi; \
	  CORNER=$$corner LIBS="$$libs" TOP_NETLIST=$(TOP_CHECK_NETLIST) TILE_NETLIST=$(TILE_CHECK_NETLIST) \
	    TOP_SDC=constraints/bic_top_func.sdc CLOCK_TREE_BUILT=$(FLAT_CLOCK_TREE) \
	    TOP_SPEF=$(FLAT_TOP_SPEF) TILE_SPEF=$(FLAT_TILE_SPEF) SRAM_LIBS="$(SRAM_LIBS)" REPORT=$(FLAT) \
	    TIMER_HOOK=tools/flat_timer.tcl \
	    RUN="top $(CHECK_DEF_bic_top), tile $(CHECK_DEF_bic_tile)" \
	    $(CHECK_TIMEOUT) $(PNR) -threads $(CHECK_THREADS) -no_splash -exit checks/flat_timing.tcl \
	    > $(FLAT)_$$corner.log 2>&1 \
	  || { grep -v 'WARNING' $(FLAT)_$$corner.log | tail -5; rm -f $(FLAT)/run_$$corner.txt; exit 1; }; \
	done
	$(PYTHON) checks/flat_timing.py $(FLAT) $(FLAT_ESTIMATE) | tee $(FLAT)/result.txt

# ---- scan enable in the shift mode ----

# The shift SDC at SS for setup and at FF for hold, each corner a session of its own as sign-off runs them, on
# the same parasitics as the flat timing check. At the top the tiles are their Liberty views.
SCAN_ENABLE_SDC_bic_tile ?= constraints/bic_tile_shift.sdc
SCAN_ENABLE_SDC_bic_top ?= constraints/bic_top_shift.sdc
scan_enable_tree = $(if $(findstring /place/,$(CHECK_DEF_$(1))),0,1)

# Timing sessions of one level's check views, both corners at once: level, SDC, report folder
SCAN_ENABLE_THREADS := $(shell expr $(CHECK_THREADS) / 2)
define scan_enable_run
rm -rf $(3); mkdir -p $(3); started=""; for corner in slow fast; do \
  if [ $$corner = slow ]; then libs="$(SLOW_LIBS)"; macros="$($(1)_MACRO_SLOW)"; \
  else libs="$(FAST_LIBS)"; macros="$($(1)_MACRO_FAST)"; fi; \
  LEVEL=$(1) CORNER=$$corner LIBS="$$libs" MACRO_LIBS="$$macros" MACRO_LEFS="$($(1)_MACRO_LEFS)" \
    NETLIST=$(CHECKS)/$(1)/views/$(1).v SPEF=$(call flat_spef,$(1)) SDC=$(2) REPORT=$(3) \
    CLOCK_TREE_BUILT=$(call scan_enable_tree,$(1)) RUN="$(CHECK_DEF_$(1))" \
    $(CHECK_TIMEOUT) $(OPENROAD) -threads $(SCAN_ENABLE_THREADS) -no_splash -exit checks/scan_enable.tcl \
    > $(3)/$$corner.log 2>&1 & started="$$started $$!:$$corner"; \
done; failed=0; for run in $$started; do \
  wait $${run%%:*} || { grep -v WARNING $(3)/$${run#*:}.log | tail -5; failed=1; }; \
done; [ $$failed = 0 ]
endef

check-scan-enable-bic_tile: $(TILE_CHECK_NETLIST) checks/scan_enable.tcl checks/scan_enable.py
	$(call scan_enable_run,bic_tile,$(SCAN_ENABLE_SDC_bic_tile),$(CHECKS)/bic_tile/scan_enable)
	$(PYTHON) checks/scan_enable.py bic_tile $(CHECKS)/bic_tile/scan_enable | tee $(CHECKS)/bic_tile/scan_enable/result.txt

check-scan-enable-bic_top: $(TOP_CHECK_NETLIST) checks/scan_enable.tcl checks/scan_enable.py
	$(call scan_enable_run,bic_top,$(SCAN_ENABLE_SDC_bic_top),$(CHECKS)/bic_top/scan_enable)
	$(PYTHON) checks/scan_enable.py bic_top $(CHECKS)/bic_top/scan_enable | tee $(CHECKS)/bic_top/scan_enable/result.txt

.PHONY: check-scan-enable-bic_tile check-scan-enable-bic_top

# ---- all of them ----

OWN_CHECKS := check-scan-bic_tile check-scan-bic_top check-xprop-bic_top check-gating-bic_tile check-gating-bic_top \
  check-slvt-bic_tile check-slvt-bic_top check-utilization-bic_tile check-clock-bic_top check-power-bic_top check-ir-bic_top \
  check-reset-domains-bic_top check-scan-enable-bic_tile check-scan-enable-bic_top

# Every check runs, whatever the others give; the summary fails if any of them failed. The sub-make reads
# this file too where the main Makefile does not include it.
CHECK_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
  $(if $(shell grep -l '^include tools/checks.mk' $(firstword $(MAKEFILE_LIST))),,-f tools/checks.mk)

own-checks:
	@mkdir -p $(CHECKS)
	@failed=""; for check in $(OWN_CHECKS); do \
	  echo "==== $$check"; \
	  $(CHECK_MAKE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL own-checks:$$failed"; exit 1; fi; \
	echo "PASS own-checks: $(words $(OWN_CHECKS)) checks"

.PHONY: own-checks $(OWN_CHECKS)

# ---- each check seen to fail on a broken input ----

CHECK_CASES := tests/cases/own_checks
POWER_TILE_CASES = --tile-run $(CHECK_CASES)/tile_workload_report.json --tile-workload $(CHECK_CASES)/tile_workload_report.json \
  --tile-idle $(CHECK_CASES)/tile_idle_report.json
CHECK_TESTS := $(CHECKS)/tests

test-own-checks: $(TILE_CHECK_NETLIST) $(CHECK_MODELS)
	@mkdir -p $(CHECK_TESTS)
	$(PYTHON) checks/power_ratio.py --workload $(CHECK_CASES)/workload_report.json --idle $(CHECK_CASES)/idle_report.json \
	  $(POWER_TILE_CASES)
	! $(PYTHON) checks/power_ratio.py --workload $(CHECK_CASES)/workload_report.json \
	  --idle $(CHECK_CASES)/idle_no_power_report.json $(POWER_TILE_CASES) > $(CHECK_TESTS)/power_missing.txt
	grep -H '^FAIL idle_power_ratio: .*no figure power_mw' $(CHECK_TESTS)/power_missing.txt
	! $(PYTHON) checks/power_ratio.py --workload $(CHECK_CASES)/workload_report.json \
	  --idle $(CHECK_CASES)/idle_other_layout_report.json $(POWER_TILE_CASES) > $(CHECK_TESTS)/power_layout.txt
	grep -H '^FAIL idle_power_ratio: the top runs read different layouts' $(CHECK_TESTS)/power_layout.txt
	! $(PYTHON) checks/power_ratio.py --workload $(CHECK_CASES)/workload_report.json --idle $(CHECK_CASES)/idle_report.json \
	  --tile-run $(CHECK_CASES)/tile_workload_report.json --tile-workload $(CHECK_CASES)/tile_workload_report.json \
	  --tile-idle $(CHECK_CASES)/workload_report.json > $(CHECK_TESTS)/power_tile_layout.txt
	grep -H '^FAIL idle_power_ratio: the tile runs read different layouts' $(CHECK_TESTS)/power_tile_layout.txt
	$(PYTHON) checks/ir_split.py --tile $(CHECK_CASES)/tile_ir_report.json --top $(CHECK_CASES)/top_ir_report.json
	! $(PYTHON) checks/ir_split.py --tile $(CHECK_CASES)/tile_ir_report.json \
	  --top $(CHECK_CASES)/top_ir_over_report.json > $(CHECK_TESTS)/ir_over.txt
	grep -H '^FAIL ir_split: over the limit at top, sum' $(CHECK_TESTS)/ir_over.txt
	! $(PYTHON) checks/ir_split.py --tile $(CHECK_CASES)/tile_ir_report.json \
	  --top $(CHECK_CASES)/top_ir_not_run_report.json > $(CHECK_TESTS)/ir_not_run.txt
	grep -H '^FAIL ir_split: .*the ir check did not run' $(CHECK_TESTS)/ir_not_run.txt

	# a scan flop of the tile with its scan enable tied low
	$(PYTHON) checks/faults.py scan_enable_off $(TILE_CHECK_NETLIST) $(CHECK_TESTS)/bic_tile_scan_fault.v
	$(PYTHON) checks/scan_shift.py prepare bic_tile $(CHECK_TESTS)/bic_tile_scan_fault.v --models $(CHECK_MODELS) \
	  --out $(CHECK_TESTS)/scan
	cd $(CHECK_TESTS)/scan && { $(SIM_RUN) -f sim.f --top scan_shift_tb && echo "SIM_EXIT 0" || echo "SIM_EXIT $$?"; } > sim.log 2>&1
	! $(PYTHON) checks/scan_shift.py judge bic_tile --out $(CHECK_TESTS)/scan --log $(CHECK_TESTS)/scan/sim.log \
	  > $(CHECK_TESTS)/scan.txt
	grep -H '^FAIL scan_bic_tile: 1 of 4 chains' $(CHECK_TESTS)/scan.txt

	# out_valid without its reset value, in the RTL
	$(PYTHON) checks/faults.py reset_dropped rtl/bic_output.sv $(CHECK_TESTS)/bic_output.sv
	$(PYTHON) checks/reset_xprop.py prepare rtl --models $(CHECK_MODELS) --replace $(CHECK_TESTS)/bic_output.sv \
	  --list $(CHECK_TESTS)/xprop.f
	cd $(CHECK_TESTS) && { $(SIM_RUN) -f xprop.f --top reset_xprop_tb && echo "SIM_EXIT 0" || echo "SIM_EXIT $$?"; } > xprop.log 2>&1
	! $(PYTHON) checks/reset_xprop.py judge rtl-min=$(CHECK_TESTS)/xprop.log > $(CHECK_TESTS)/xprop.txt
	grep -H '^FAIL reset_xprop: rtl-min: .*unknown control output' $(CHECK_TESTS)/xprop.txt

	# the tile's clock gates taken out, and every RVT cell made SLVT
	$(PYTHON) checks/faults.py gates_bypassed $(CHECK_SYNTH_bic_tile) $(CHECK_TESTS)/bic_tile_ungated.v
	! $(PYTHON) checks/clock_gating.py bic_tile $(CHECK_TESTS)/bic_tile_ungated.v > $(CHECK_TESTS)/gating.txt
	grep -H '^FAIL clock_gating_bic_tile: 0.00% of' $(CHECK_TESTS)/gating.txt
	$(PYTHON) checks/faults.py all_slvt $(CHECK_SYNTH_bic_tile) $(CHECK_TESTS)/bic_tile_slvt.v
	! $(PYTHON) checks/cell_share.py bic_tile $(CHECK_TESTS)/bic_tile_slvt.v > $(CHECK_TESTS)/slvt.txt
	grep -H '^FAIL slvt_bic_tile: SLVT over 32% at bic_tile' $(CHECK_TESTS)/slvt.txt

	# a flat timing report with a line that is not read
	mkdir -p $(CHECK_TESTS)/flat
	printf 'run broken\ntiles 16\nunannotated 0 \n' > $(CHECK_TESTS)/flat/run_slow.txt
	cp $(CHECK_TESTS)/flat/run_slow.txt $(CHECK_TESTS)/flat/run_fast.txt
	printf 'Group Slack\n---\nclk 12.0\nclk slack (VIOLATED)\n' > $(CHECK_TESTS)/flat/setup_slow.txt
	! $(PYTHON) checks/flat_timing.py $(CHECK_TESTS)/flat > $(CHECK_TESTS)/flat.txt
	grep -H '^FAIL flat_timing: unread line' $(CHECK_TESTS)/flat.txt
	# a flat timing run that left loaded nets without parasitics
	printf 'run broken\ntiles 16\nunannotated 3 clkbuf_0_clk/Y\n' > $(CHECK_TESTS)/flat/run_slow.txt
	! $(PYTHON) checks/flat_timing.py $(CHECK_TESTS)/flat > $(CHECK_TESTS)/flat_bare.txt
	grep -H '^FAIL flat_timing: 3 loaded drivers without parasitics at slow' $(CHECK_TESTS)/flat_bare.txt

	# a pclk register that takes rst_n straight from its synchronizer, beside a twin with a pclk flop between;
	# then the twin with a listed name that is not in it
	$(PYTHON) checks/reset_domains.py rdc_good $(CHECK_CASES)/rdc_good.v --liberty $(SLOW_LIBS) \
	  $(call reset_rules,u_sync.*,rst_in_pclk_n)
	! $(PYTHON) checks/reset_domains.py rdc_bad $(CHECK_CASES)/rdc_bad.v --liberty $(SLOW_LIBS) \
	  $(call reset_rules,u_sync.*,rst_in_pclk_n) > $(CHECK_TESTS)/reset_domains.txt
	grep -H '^FAIL reset_domains_rdc_bad: 1 violating cell in 1 register' $(CHECK_TESTS)/reset_domains.txt
	! $(PYTHON) checks/reset_domains.py rdc_good $(CHECK_CASES)/rdc_good.v --liberty $(SLOW_LIBS) \
	  $(call reset_rules,u_sync.*,rst_in_pclk_n u_other.*) > $(CHECK_TESTS)/reset_domains_unlisted.txt
	grep -H '^FAIL reset_domains_rdc_good: listed u_other.\* matches no flop' $(CHECK_TESTS)/reset_domains_unlisted.txt

	# the tile's scan enable held high in the shift mode
	@mkdir -p $(CHECK_TESTS)/scan_enable
	printf 'source $(SCAN_ENABLE_SDC_bic_tile)\nset_case_analysis 1 [get_ports scan_en]\n' \
	  > $(CHECK_TESTS)/scan_enable/held_high.sdc
	$(call scan_enable_run,bic_tile,$(CHECK_TESTS)/scan_enable/held_high.sdc,$(CHECK_TESTS)/scan_enable/run)
	! $(PYTHON) checks/scan_enable.py bic_tile $(CHECK_TESTS)/scan_enable/run > $(CHECK_TESTS)/scan_enable.txt
	grep -H '^FAIL scan_enable_bic_tile: \([0-9]*\) of \1 endpoints without a timed setup path at slow (\1 held at 1)' \
	  $(CHECK_TESTS)/scan_enable.txt
	# a routed level whose clock pins see more slew at the typical corner than sign-off allows
	@mkdir -p $(CHECK_TESTS)/route_check
	printf 'setup_worst_ps 1.0\nhold_worst_ps 1.0\nclock_slew_typical_ps 108.67\nclock_slew_limit_ps 60\nwiring_faults 0\nantenna_violations 0\n' \
	  > $(CHECK_TESTS)/route_check/final_summary.txt
	: > $(CHECK_TESTS)/route_check/final_drc.rpt; : > $(CHECK_TESTS)/route_check/final_check_setup.txt
	: > $(CHECK_TESTS)/route_check/final.log
	! $(PYTHON) flow/ci_check.py bic_top $(CHECK_TESTS)/route_check > $(CHECK_TESTS)/route_check.txt 2>&1
	grep -H '^FAIL  *clock slew at TT, ps  *108.67$$' $(CHECK_TESTS)/route_check.txt
	@echo "PASS test-own-checks: every check failed on its broken input"

.PHONY: test-own-checks
