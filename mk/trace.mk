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

# runs every bench run of design.json in $(TRACE_DIR); each must end in BENCH
# PASS with one trace line, which go to $(TRACE_DIR)/trace.txt
trace-runs:
	@status=0; : > $(TRACE_DIR)/trace.txt; \
	while read -r arguments; do \
	  name=$$(echo "$$arguments" | tr -d '+' | tr ' ' ','); \
	  $(TRACE_DIR)/Vhbin_tb $$arguments $(TRACE_PERIOD) > $(TRACE_DIR)/$$name.log 2>&1; \
	  if grep -v -e '^- ' -e '^TRACE ' $(TRACE_DIR)/$$name.log | tail -n 1 | grep -qx 'BENCH PASS' \
	    && ! grep -qE 'BENCH FAIL|%Error' $(TRACE_DIR)/$$name.log \
	    && test "$$(grep -c '^TRACE ' $(TRACE_DIR)/$$name.log)" = 1; then \
	    grep '^TRACE ' $(TRACE_DIR)/$$name.log >> $(TRACE_DIR)/trace.txt; \
	  else echo "FAIL  $$name  ($(TRACE_DIR)/$$name.log)"; status=1; fi; \
	done < <(jq -r '.bench.plusargs[]' design.json); \
	test "$$(wc -l < $(TRACE_DIR)/trace.txt)" = "$$(jq '.bench.plusargs | length' design.json)" || status=1; \
	exit $$status

trace-compare: $(TRACE_BUILD)/work/Vhbin_tb $(TRACE_BUILD)/ref/Vhbin_tb
	@$(MAKE) --no-print-directory trace-runs TRACE_DIR=$(TRACE_BUILD)/ref
	@$(MAKE) --no-print-directory trace-runs TRACE_DIR=$(TRACE_BUILD)/work
	@cat $(TRACE_BUILD)/work/trace.txt
	@if diff $(TRACE_BUILD)/ref/trace.txt $(TRACE_BUILD)/work/trace.txt; then \
	  echo "pass trace: every bench run matches $(TRACE_REF)"; \
	else echo "FAIL trace: the runs above differ from $(TRACE_REF)"; exit 1; fi

trace-compare-fails: $(TRACE_BUILD)/ref/Vhbin_tb $(TRACE_BUILD)/admit7/Vhbin_tb
	@$(MAKE) --no-print-directory trace-runs TRACE_DIR=$(TRACE_BUILD)/ref
	@$(MAKE) --no-print-directory trace-runs TRACE_DIR=$(TRACE_BUILD)/admit7
	@if diff -q $(TRACE_BUILD)/ref/trace.txt $(TRACE_BUILD)/admit7/trace.txt > /dev/null; then \
	  echo "the trace comparison passed a design that admits fewer primitives"; exit 1; fi
	@grep '^TRACE coalescer ' $(TRACE_BUILD)/ref/trace.txt | sed 's/^/ref:    /'
	@grep '^TRACE coalescer ' $(TRACE_BUILD)/admit7/trace.txt | sed 's/^/admit7: /'
	@! cmp -s <(grep '^TRACE coalescer ' $(TRACE_BUILD)/ref/trace.txt) <(grep '^TRACE coalescer ' $(TRACE_BUILD)/admit7/trace.txt) \
	  || { echo "FAIL the coalescer run did not change"; exit 1; }
	@echo "the trace comparison fails on a design that admits fewer primitives, as it should"
