GATE_BUILD ?= build/gate
GATE_RTL = $(shell jq -r '.files[]' design.json)
GATE_BENCH = models/fakeregfile_128x64.v models/fakeregfile_64x64.v tb/cells/ICGx1_ASAP7_75t_R.v \
	$(shell jq -r '.bench.files[]' design.json) tb/hbin_reset_rule.sv tb/hbin_gate_tb.sv
GATE_FLAGS = --binary --timing --assert -j 4 -Wno-fatal --timescale 1ns/1ps --top-module hbin_gate_tb --prefix Vhbin_tb
GATE_RUNS = +test=workload +test=clear_config +test=reset
RESET_RULE_MESSAGE = after edge [0-9]*, at which its reset was sampled low

.PHONY: gate-check gate-check-fails reset-check reset-check-fails

# The clock gate and reset rules are checked from a top of their own, since the
# bench may not reach inside the design. Both rules share one build and one set
# of runs. Each run must end in BENCH PASS, with no error on the way.
define gate_runs
	@status=0; \
	for run in $(GATE_RUNS); do \
	  $(1)/Vhbin_tb $$run +period_ns=$(shell jq -r '.clocks[0].period_ns' design.json) > $(1)/$${run#+test=}.log 2>&1; \
	  if grep -v '^- ' $(1)/$${run#+test=}.log | tail -n 1 | grep -qx 'BENCH PASS' \
	    && ! grep -qE 'BENCH FAIL|%Error' $(1)/$${run#+test=}.log; then \
	    echo "pass  $$run"; else echo "FAIL  $$run  ($(1)/$${run#+test=}.log)"; status=1; fi; \
	done; \
	exit $$status
endef

$(GATE_BUILD)/rtl/Vhbin_tb: $(GATE_RTL) $(GATE_BENCH) design.json
	@mkdir -p $(@D)
	verilator $(GATE_FLAGS) --Mdir $(@D) $(GATE_RTL) $(GATE_BENCH) > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

gate-check: $(GATE_BUILD)/rtl/Vhbin_tb
	$(call gate_runs,$(GATE_BUILD)/rtl)

reset-check: $(GATE_BUILD)/rtl/Vhbin_tb
	$(call gate_runs,$(GATE_BUILD)/rtl)

# The same runs on a copy of the RTL whose bank gates never close must fail,
# each with the gate check's own message and none with the reset check's.
$(GATE_BUILD)/open/Vhbin_tb: $(GATE_RTL) $(GATE_BENCH) design.json tests/cases/gate_always_open.sed
	@mkdir -p $(@D)/rtl
	@for file in $(GATE_RTL); do cp $$file $(@D)/rtl/; done
	@sed -i -f tests/cases/gate_always_open.sed $(@D)/rtl/hbin_bank.sv
	@grep -q "assign gate_enable = 1'b1;" $(@D)/rtl/hbin_bank.sv
	verilator $(GATE_FLAGS) --Mdir $(@D) $(addprefix $(@D)/rtl/,$(notdir $(GATE_RTL))) $(GATE_BENCH) > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

gate-check-fails: $(GATE_BUILD)/open/Vhbin_tb
	@if $(MAKE) --no-print-directory gate-check-runs GATE_DIR=$(GATE_BUILD)/open; then \
	  echo "the gate check passed a design whose gates never close"; exit 1; fi
	@for run in $(GATE_RUNS); do \
	  grep -q "clock gate of .* bank .* enabled with no request" $(GATE_BUILD)/open/$${run#+test=}.log \
	    || { echo "FAIL $$run did not fail for the gate rule"; exit 1; }; \
	  ! grep -q "$(RESET_RULE_MESSAGE)" $(GATE_BUILD)/open/$${run#+test=}.log \
	    || { echo "FAIL $$run failed for the reset rule"; exit 1; }; \
	done
	@echo "the gate check fails on a design whose gates never close, as it should"

# The same runs on a copy of the RTL in which lane 3's tag valid bits and the
# level selector's propagation slot valid skip their reset must fail. The reset
# run must name both registers in the reset check's message, and no other. Both
# show at the first reset in traffic, before the lane's own assertion stops the
# run; a stimulus change that delays either report past that point fails here.
$(GATE_BUILD)/reset_missing/Vhbin_tb: $(GATE_RTL) $(GATE_BENCH) design.json tests/cases/reset_missing.sed
	@mkdir -p $(@D)/rtl
	@for file in $(GATE_RTL); do cp $$file $(@D)/rtl/; done
	@sed -i -f tests/cases/reset_missing.sed $(addprefix $(@D)/rtl/,$(notdir $(GATE_RTL)))
	@grep -q "hbin_lane #(.LANE(k)) lane (" $(@D)/rtl/hbin.sv \
	  && grep -qF "tag_valid <= LANE == 3 ? {tag_valid[2:0], issue_valid} : '0;" $(@D)/rtl/hbin_lane.sv \
	  && test "$$(grep -A1 "if (1'b0) begin" $(@D)/rtl/hbin_level_select.sv | grep -c "prop_slot_valid <= 1'b0;")" = 1 \
	  || { echo "tests/cases/reset_missing.sed did not change the RTL as intended"; exit 1; }
	verilator $(GATE_FLAGS) --Mdir $(@D) $(addprefix $(@D)/rtl/,$(notdir $(GATE_RTL))) $(GATE_BENCH) > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

reset-check-fails: $(GATE_BUILD)/reset_missing/Vhbin_tb
	@if $(MAKE) --no-print-directory gate-check-runs GATE_DIR=$(GATE_BUILD)/reset_missing; then \
	  echo "the reset check passed a design with two registers left out of reset"; exit 1; fi
	@for register in 'hbin\.g_lane\[3\]\.lane\.tag_valid' 'hbin\.level_select\.prop_slot_valid'; do \
	  grep -q ": $$register is 'h[0-9a-f]* $(RESET_RULE_MESSAGE)" $(GATE_BUILD)/reset_missing/reset.log \
	    || { echo "FAIL the reset run did not report $$register"; exit 1; }; \
	done
	@for run in $(GATE_RUNS); do \
	  log=$(GATE_BUILD)/reset_missing/$${run#+test=}.log; \
	  test -s $$log || { echo "FAIL $$log is missing"; exit 1; }; \
	  ! grep "$(RESET_RULE_MESSAGE)" $$log | grep -v -e ': hbin\.g_lane\[3\]\.lane\.tag_valid ' -e ': hbin\.level_select\.prop_slot_valid ' \
	    || { echo "FAIL $$run reported a register that is reset"; exit 1; }; \
	  ! grep -q "clock gate of" $$log || { echo "FAIL $$run failed for the gate rule"; exit 1; }; \
	done
	@echo "the reset check fails on a design with two registers left out of reset, as it should"

.PHONY: gate-check-runs
gate-check-runs:
	$(call gate_runs,$(GATE_DIR))
