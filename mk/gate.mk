GATE_BUILD ?= build/gate
GATE_RTL = $(shell jq -r '.files[]' design.json)
GATE_BENCH = models/fakeregfile_128x64.v models/fakeregfile_64x64.v tb/cells/ICGx1_ASAP7_75t_R.v \
	$(shell jq -r '.bench.files[]' design.json) tb/hbin_reset_rule.sv tb/hbin_coalescer_rule.sv tb/hbin_gate_tb.sv
GATE_FLAGS = --binary --timing --assert -j 4 -Wno-fatal --timescale 1ns/1ps --top-module hbin_gate_tb --prefix Vhbin_tb
GATE_RUNS = +test=workload +test=clear_config +test=reset +test=coalescer
RESET_RULE_MESSAGE = after edge [0-9]*, at which its reset was sampled low

.PHONY: gate-check gate-check-fails reset-check reset-check-fails coalescer-check coalescer-check-fails

# The clock gate, reset and coalescer rules are checked from a top of their
# own, since the bench may not reach inside the design. The rules share one
# build and one set of runs. Each run must end in BENCH PASS, with no error on the way.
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

coalescer-check: $(GATE_BUILD)/rtl/Vhbin_tb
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

# The same runs on a copy of the RTL in which mid bank 0's coalescer never
# merges an insert into the live entry of its word must fail. The coalescer run
# must report coalescer 0, and no run may report coalescer 1 or fail for the
# gate or reset rule.
COALESCER_RULE_MESSAGE = holds word [0-9]* in live entries

$(GATE_BUILD)/no_merge/Vhbin_tb: $(GATE_RTL) $(GATE_BENCH) design.json tests/cases/coalescer_no_merge.sed
	@mkdir -p $(@D)/rtl
	@for file in $(GATE_RTL); do cp $$file $(@D)/rtl/; done
	@sed -i -f tests/cases/coalescer_no_merge.sed $(addprefix $(@D)/rtl/,$(notdir $(GATE_RTL)))
	@grep -q "hbin_coalescer #(.INDEX(m)) coalescer (" $(@D)/rtl/hbin_prop.sv \
	  && grep -qF "insert_match[k][i] = (INDEX == 0 ? 1'b0 : combined_valid[k] && live[i] && !drained[i])" $(@D)/rtl/hbin_coalescer.sv \
	  || { echo "tests/cases/coalescer_no_merge.sed did not change the RTL as intended"; exit 1; }
	verilator $(GATE_FLAGS) --Mdir $(@D) $(addprefix $(@D)/rtl/,$(notdir $(GATE_RTL))) $(GATE_BENCH) > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

coalescer-check-fails: $(GATE_BUILD)/no_merge/Vhbin_tb
	@if $(MAKE) --no-print-directory gate-check-runs GATE_DIR=$(GATE_BUILD)/no_merge; then \
	  echo "the coalescer check passed a coalescer that never merges"; exit 1; fi
	@grep -q "coalescer 0 $(COALESCER_RULE_MESSAGE)" $(GATE_BUILD)/no_merge/coalescer.log \
	  || { echo "FAIL the coalescer run did not report coalescer 0"; exit 1; }
	@for run in $(GATE_RUNS); do \
	  log=$(GATE_BUILD)/no_merge/$${run#+test=}.log; \
	  test -s $$log || { echo "FAIL $$log is missing"; exit 1; }; \
	  ! grep -q "coalescer 1 $(COALESCER_RULE_MESSAGE)" $$log || { echo "FAIL $$run reported coalescer 1"; exit 1; }; \
	  ! grep -q -e "clock gate of" -e "$(RESET_RULE_MESSAGE)" $$log || { echo "FAIL $$run failed for another rule"; exit 1; }; \
	done
	@grep -h "$(COALESCER_RULE_MESSAGE)" $(GATE_BUILD)/no_merge/*.log | head -4
	@echo "the coalescer check fails on a coalescer that never merges, as it should"
