TRACE_BUILD ?= build/trace
# the RTL of release 2.1 (rtl/ of commit 805dc77, the change of tag v2.1 folded in),
# which the working RTL is held to
TRACE_REF ?= 805dc77
TRACE_RTL = $(shell jq -r '.files[]' design.json)
TRACE_BENCH = models/fakeregfile_128x64.v models/fakeregfile_64x64.v tb/cells/ICGx1_ASAP7_75t_R.v \
	$(shell jq -r '.bench.files[]' design.json) tb/hbin_trace_tb.sv
TRACE_FLAGS = --binary --timing --assert -j 4 -Wno-fatal --timescale 1ns/1ps --top-module hbin_trace_tb --prefix Vhbin_tb
TRACE_PERIOD = +period_ns=$(shell jq -r '.clocks[0].period_ns' design.json)

.PHONY: trace-compare trace-compare-fails trace-runs

# Every bench run, on the working RTL and on the RTL of $(TRACE_REF), each with
# the same bench and trace top, must print the same trace line: the same
# refused cycles and the same records in the same cycles.
define trace_build
	@mkdir -p $(1)
	verilator $(TRACE_FLAGS) --Mdir $(1) $(2) $(TRACE_BENCH) > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
endef

$(TRACE_BUILD)/work/Vhbin_tb: $(TRACE_RTL) $(TRACE_BENCH) design.json mk/trace.mk
	$(call trace_build,$(@D),$(TRACE_RTL))

$(TRACE_BUILD)/ref/Vhbin_tb: $(TRACE_BENCH) design.json mk/trace.mk
	@rm -rf $(@D) && mkdir -p $(@D)/src
	@git archive $(TRACE_REF) rtl design.json | tar -x -C $(@D)/src
	$(call trace_build,$(@D),$(addprefix $(@D)/src/,$(shell git show $(TRACE_REF):design.json | jq -r '.files[]')))

# a copy of the working RTL that admits primitives only up to seven live
# coalescer entries; it stalls the port earlier and must not match
$(TRACE_BUILD)/admit7/Vhbin_tb: $(TRACE_RTL) $(TRACE_BENCH) design.json mk/trace.mk tests/cases/admit_seven.sed
	@rm -rf $(@D) && mkdir -p $(@D)/rtl
	@for file in $(TRACE_RTL); do cp $$file $(@D)/rtl/; done
	@sed -i -f tests/cases/admit_seven.sed $(@D)/rtl/hbin_pkg.sv
	@grep -q "localparam int COALESCER_ADMIT = 7;" $(@D)/rtl/hbin_pkg.sv \
	  || { echo "tests/cases/admit_seven.sed did not change the RTL as intended"; exit 1; }
	$(call trace_build,$(@D),$(addprefix $(@D)/rtl/,$(notdir $(TRACE_RTL))))

# runs every bench run of design.json in $(TRACE_DIR); each must print one
# trace line, which go to $(TRACE_DIR)/trace.txt, and each run's bench verdict
# goes to $(TRACE_DIR)/status.txt. With TRACE_MUST_PASS=1 every run must also
# end in BENCH PASS.
TRACE_MUST_PASS ?= 1
trace-runs:
	@status=0; : > $(TRACE_DIR)/trace.txt; : > $(TRACE_DIR)/status.txt; \
	while read -r arguments; do \
	  name=$$(echo "$$arguments" | tr -d '+' | tr ' ' ','); \
	  $(TRACE_DIR)/Vhbin_tb $$arguments $(TRACE_PERIOD) > $(TRACE_DIR)/$$name.log 2>&1; \
	  if grep -v -e '^- ' -e '^TRACE ' $(TRACE_DIR)/$$name.log | tail -n 1 | grep -qx 'BENCH PASS' \
	    && ! grep -qE 'BENCH FAIL|%Error' $(TRACE_DIR)/$$name.log; then \
	    echo "$$name pass" >> $(TRACE_DIR)/status.txt; \
	  else \
	    echo "$$name fail" >> $(TRACE_DIR)/status.txt; \
	    if [ "$(TRACE_MUST_PASS)" = 1 ]; then echo "FAIL  $$name  ($(TRACE_DIR)/$$name.log)"; status=1; fi; \
	  fi; \
	  if test "$$(grep -c '^TRACE ' $(TRACE_DIR)/$$name.log)" = 1; then \
	    grep '^TRACE ' $(TRACE_DIR)/$$name.log >> $(TRACE_DIR)/trace.txt; \
	  else echo "FAIL  $$name: no single trace line ($(TRACE_DIR)/$$name.log)"; status=1; fi; \
	done < <(jq -r '.bench.plusargs[]' design.json); \
	test "$$(wc -l < $(TRACE_DIR)/trace.txt)" = "$$(jq '.bench.plusargs | length' design.json)" || status=1; \
	exit $$status

# The reference's runs may fail the bench (release 2.1 has the egress fault that
# the bench's egress rules find); scripts/trace_compare.py says which runs must
# be equal and which need only the same records in the same order.
trace-compare: $(TRACE_BUILD)/work/Vhbin_tb $(TRACE_BUILD)/ref/Vhbin_tb
	@$(MAKE) --no-print-directory trace-runs TRACE_DIR=$(TRACE_BUILD)/ref TRACE_MUST_PASS=0
	@$(MAKE) --no-print-directory trace-runs TRACE_DIR=$(TRACE_BUILD)/work
	@python3 scripts/trace_compare.py $(TRACE_BUILD)/ref $(TRACE_BUILD)/work

# Three bad inputs, each of which the comparison must fail on the named run: a
# design that admits fewer primitives (coalescer), a working trace whose
# records of one egress run are in another order (tests/cases/trace_reordered.sed)
# and a reference log with one failure outside the egress rules
# (tests/cases/trace_other_failure.sed).
trace-compare-fails: $(TRACE_BUILD)/work/Vhbin_tb $(TRACE_BUILD)/ref/Vhbin_tb $(TRACE_BUILD)/admit7/Vhbin_tb
	@$(MAKE) --no-print-directory trace-runs TRACE_DIR=$(TRACE_BUILD)/ref TRACE_MUST_PASS=0
	@$(MAKE) --no-print-directory trace-runs TRACE_DIR=$(TRACE_BUILD)/work
	@$(MAKE) --no-print-directory trace-runs TRACE_DIR=$(TRACE_BUILD)/admit7
	@$(call trace_must_fail,$(TRACE_BUILD)/ref,$(TRACE_BUILD)/admit7,test=coalescer,a design that admits fewer primitives)
	@rm -rf $(TRACE_BUILD)/reordered && cp -r $(TRACE_BUILD)/work $(TRACE_BUILD)/reordered
	@sed -i -f tests/cases/trace_reordered.sed $(TRACE_BUILD)/reordered/trace.txt
	@! cmp -s $(TRACE_BUILD)/work/trace.txt $(TRACE_BUILD)/reordered/trace.txt \
	  || { echo "tests/cases/trace_reordered.sed did not change the trace"; exit 1; }
	@$(call trace_must_fail,$(TRACE_BUILD)/ref,$(TRACE_BUILD)/reordered,test=random$(comma)seed=1,records in another order)
	@rm -rf $(TRACE_BUILD)/other && cp -r $(TRACE_BUILD)/ref $(TRACE_BUILD)/other
	@sed -i -f tests/cases/trace_other_failure.sed '$(TRACE_BUILD)/other/test=two_column.log'
	@! cmp -s '$(TRACE_BUILD)/ref/test=two_column.log' '$(TRACE_BUILD)/other/test=two_column.log' \
	  || { echo "tests/cases/trace_other_failure.sed did not change the log"; exit 1; }
	@$(call trace_must_fail,$(TRACE_BUILD)/other,$(TRACE_BUILD)/work,test=two_column,a reference failure outside the egress rules)
	@echo "the trace comparison fails on all three bad inputs, as it should"

comma := ,
# $(1) reference folder, $(2) working folder, $(3) run that must fail, $(4) what the bad input is
define trace_must_fail
	python3 scripts/trace_compare.py $(1) $(2) > $(2)/compare.txt; status=$$?; \
	grep '^FAIL  $(3):' -A2 $(2)/compare.txt; \
	if [ $$status -ne 1 ] || ! grep -q '^FAIL  $(3):' $(2)/compare.txt; then \
	  echo "FAIL the trace comparison did not fail $(3) on $(4) (status $$status, $(2)/compare.txt)"; exit 1; fi; \
	echo "fails on $(4), as it should"
endef
