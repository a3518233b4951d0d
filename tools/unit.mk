# Unit benches of tests/unit in the simulator, each also run once on a bad input that it must fail

UNIT := $(BUILD)/unit
, := ,
UNIT_SIM = timeout 600 $(SIM) sim --threads 1

# name, expected result (pass or fail), text the log must hold, file list, top, then arguments
define unit_run
	@mkdir -p $(UNIT)/logs
	@{ $(UNIT_SIM) -f tests/unit/$(4) --top $(5) $(6) && echo "SIM_EXIT 0" || echo "SIM_EXIT $$?"; } > $(UNIT)/logs/$(1).log 2>&1
	@$(PYTHON) tests/unit/judge.py $(1) $(2) '$(3)' $(UNIT)/logs/$(1).log | tee -a $(UNIT)/result.txt
endef

unit-vectors:
	$(PYTHON) tests/unit/network/gen_vectors.py inv --out $(UNIT)/net > /dev/null
	$(PYTHON) tests/unit/network/gen_vectors.py fwd --out $(UNIT)/net > /dev/null
	$(PYTHON) tests/unit/network/gen_vectors.py inv --perturb-twiddle 1 --out $(UNIT)/net-twiddle > /dev/null
	$(PYTHON) tests/unit/network/gen_vectors.py fwd --perturb-twiddle 1 --out $(UNIT)/net-twiddle > /dev/null
	$(PYTHON) tests/unit/tile/gen_vectors.py --out $(UNIT)/tile > /dev/null
	$(PYTHON) tests/unit/tile/gen_vectors.py --perturb-twiddle 5 --out $(UNIT)/tile-twiddle > /dev/null
	$(PYTHON) tests/unit/tile/gen_vectors.py --misschedule --out $(UNIT)/tile-schedule > /dev/null
	$(PYTHON) tests/unit/top/gen_vectors.py --out $(UNIT)/top > /dev/null
	$(PYTHON) tests/unit/top/gen_vectors.py --leak-offset 64 --out $(UNIT)/top-leak > /dev/null

unit: unit-vectors
	@rm -f $(UNIT)/result.txt
	$(call unit_run,network-inv,pass,inv network: [0-9]+ passed$(,) 0 failed,network/network.f,tb_bic_network,-G FORWARD=0 +vectors=$(UNIT)/net/inv_vectors.hex +count=$(UNIT)/net/inv_count.hex)
	$(call unit_run,network-fwd,pass,fwd network: [0-9]+ passed$(,) 0 failed,network/network.f,tb_bic_network,-G FORWARD=1 +vectors=$(UNIT)/net/fwd_vectors.hex +count=$(UNIT)/net/fwd_count.hex)
	$(call unit_run,network-inv-twiddle,fail,outputs differ from the model,network/network.f,tb_bic_network,-G FORWARD=0 +vectors=$(UNIT)/net-twiddle/inv_vectors.hex +count=$(UNIT)/net-twiddle/inv_count.hex)
	$(call unit_run,network-fwd-twiddle,fail,outputs differ from the model,network/network.f,tb_bic_network,-G FORWARD=1 +vectors=$(UNIT)/net-twiddle/fwd_vectors.hex +count=$(UNIT)/net-twiddle/fwd_count.hex)
	$(call unit_run,apb,pass,apb: [0-9]+ passed$(,) 0 failed,apb/apb.f,tb_bic_apb,)
	$(call unit_run,apb-read-fault,fail,apb: [0-9]+ passed$(,) [1-9][0-9]* failed,apb/apb.f,tb_bic_apb,+read_fault)
	$(call unit_run,tap-hold,pass,TAP hold done,tap/tap.f,tb_bic_tap_stage,+test=hold)
	$(call unit_run,tap-change,fail,tap index changed before its read data was taken,tap/tap.f,tb_bic_tap_stage,+test=change)
	$(call unit_run,tile,pass,; 0 mismatches,tile/tile.f,tb_bic_tile,+vectors=$(UNIT)/tile)
	$(call unit_run,tile-twiddle,fail,[1-9][0-9]* mismatches,tile/tile.f,tb_bic_tile,+vectors=$(UNIT)/tile-twiddle)
	$(call unit_run,tile-schedule,fail,[1-9][0-9]* mismatches,tile/tile.f,tb_bic_tile,+vectors=$(UNIT)/tile-schedule)
	$(call unit_run,top,pass,[0-9]+ passed$(,) 0 failed,top/top.f,tb_bic_top,+vectors=$(UNIT)/top)
	$(call unit_run,top-leak,fail,top bench failed,top/top.f,tb_bic_top,+vectors=$(UNIT)/top-leak)
	@! grep -q "^FAIL" $(UNIT)/result.txt

.PHONY: unit unit-vectors
