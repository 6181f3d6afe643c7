UNIT_EGRESS_BUILD ?= build/unit_egress
UNIT_EGRESS_SEEDS ?= 1 2 3 4
UNIT_EGRESS_FAULT_SEED ?= 1
UNIT_EGRESS_MODELS = rtl/hbin_pkg.sv rtl/hbin_clock_gate.sv rtl/hbin_regfile.sv models/fakeregfile_128x64.v \
	models/fakeregfile_64x64.v tb/cells/ICGx1_ASAP7_75t_R.v
UNIT_EGRESS_TB = tests/unit/hbin_egress_tb.sv
UNIT_EGRESS_FLAGS = --binary --timing --assert --x-assign unique --x-initial unique -j 4 --top-module hbin_egress_tb

.PHONY: unit-egress unit-egress-fails

define unit_egress_build
	@mkdir -p $(1)
	verilator $(UNIT_EGRESS_FLAGS) --Mdir $(1) $(UNIT_EGRESS_MODELS) $(2) $(UNIT_EGRESS_TB) > $(1)/build.log 2>&1 \
	  || { tail -20 $(1)/build.log; exit 1; }
endef

# A run passes only if its last line apart from the simulator's own ("- "
# lines) is UNIT PASS and no line reports a failure or a simulator error.
unit_egress_passed = grep -v '^- ' $(1) | tail -n 1 | grep -qx 'UNIT PASS' && ! grep -qE 'UNIT FAIL|%Error' $(1)

$(UNIT_EGRESS_BUILD)/good/Vhbin_egress_tb: rtl/hbin_egress.sv $(UNIT_EGRESS_MODELS) $(UNIT_EGRESS_TB) mk/unit_egress.mk
	$(call unit_egress_build,$(@D),rtl/hbin_egress.sv)

# a copy of the egress whose bypass register loads bit 53 of lane 2 as 0
$(UNIT_EGRESS_BUILD)/bypass_bit/Vhbin_egress_tb: rtl/hbin_egress.sv $(UNIT_EGRESS_MODELS) $(UNIT_EGRESS_TB) mk/unit_egress.mk \
	tests/cases/egress_bypass_bit.sed
	@rm -rf $(@D) && mkdir -p $(@D)/rtl
	@sed -f tests/cases/egress_bypass_bit.sed rtl/hbin_egress.sv > $(@D)/rtl/hbin_egress.sv
	@grep -q "bypass_data\[2\]\[53\] <= 1'b0;" $(@D)/rtl/hbin_egress.sv \
	  || { echo "tests/cases/egress_bypass_bit.sed did not change the RTL as intended"; exit 1; }
	$(call unit_egress_build,$(@D),$(@D)/rtl/hbin_egress.sv)

unit-egress: $(UNIT_EGRESS_BUILD)/good/Vhbin_egress_tb
	@status=0; for seed in $(UNIT_EGRESS_SEEDS); do \
	  log=$(UNIT_EGRESS_BUILD)/good/seed$$seed.log; \
	  $(<) +seed=$$seed +verilator+seed+$$seed +verilator+rand+reset+2 > $$log 2>&1; \
	  grep -v '^- ' $$log; \
	  if $(call unit_egress_passed,$$log); then echo "seed $$seed: pass"; \
	  else echo "seed $$seed: FAIL ($$log)"; status=1; fi; \
	done; exit $$status

unit-egress-fails: $(UNIT_EGRESS_BUILD)/bypass_bit/Vhbin_egress_tb
	@log=$(UNIT_EGRESS_BUILD)/bypass_bit/seed$(UNIT_EGRESS_FAULT_SEED).log; \
	$(<) +seed=$(UNIT_EGRESS_FAULT_SEED) +verilator+seed+$(UNIT_EGRESS_FAULT_SEED) +verilator+rand+reset+2 > $$log 2>&1; \
	if $(call unit_egress_passed,$$log); then \
	  echo "FAIL  the bench passed the egress with bypass bit 181 stuck at 0 ($$log)"; exit 1; \
	fi; \
	grep -q 'UNIT FAIL' $$log || { echo "FAIL  the run on the planted fault did not finish its checks ($$log)"; exit 1; }; \
	grep -q '^FAIL .*lane 2 record' $$log || { echo "FAIL  the run failed, but not on lane 2 ($$log)"; exit 1; }; \
	grep '^FAIL ' $$log | head -3; \
	grep -x '[0-9]* errors' $$log; \
	echo "unit-egress-fails: the egress with bypass bit 181 stuck at 0 failed, as it should"
