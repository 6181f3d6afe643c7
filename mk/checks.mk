CHECKS_DIR ?= build/checks
ODB ?= build/hbin/3_place.odb
SCAN_DIR = $(CHECKS_DIR)/scan
SCAN_NETLIST = $(SCAN_DIR)/$(basename $(notdir $(ODB))).v
NETLIST ?= $(SCAN_NETLIST)
XCHECK_DIR = $(CHECKS_DIR)/xcheck
XCHECK_DESIGN ?= build/hbin/synth.v
VT_LIMIT ?= 35
CHECKS_OPENROAD = openroad -exit -no_init -threads 4

.PHONY: scan-shift scan-shift-fails xcheck xcheck-fails vt-share vt-share-fails

# cell models
# Models come from the slow Liberty of every flavour, as the flow reads it. The
# kit's own Verilog covers RVT alone and uses UDPs, which Verilator rejects.
# The clock gates have no Liberty function and take the models in tb/cells:
# ICGx1 RVT of synthesis and ICGx3 SLVT of the clock tree stage.
CHECKS_LIBERTY_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
CHECKS_LIBERTY = $(foreach vt,RVT LVT SLVT,$(addprefix $(CHECKS_LIBERTY_DIR)/asap7sc7p5t_, \
	AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
	SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib))
CHECKS_CELLS = $(CHECKS_DIR)/cells/asap7_cells.v
CHECKS_MODELS = $(CHECKS_CELLS) tb/cells/ICGx1_ASAP7_75t_R.v tb/cells/ICGx3_ASAP7_75t_SL.v models/fakeregfile_128x64.v models/fakeregfile_64x64.v

$(CHECKS_CELLS): mk/checks.mk
	@mkdir -p $(@D)
	@echo "cell models from $(CHECKS_LIBERTY_DIR)"
	@yosys -q -l $(@D)/yosys.log -p "$(foreach lib,$(CHECKS_LIBERTY),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@.new"
	@grep -q "^module SDFHx1_ASAP7_75t_R" $@.new
	@mv $@.new $@

# scan shift
define scan_netlist
	@mkdir -p $(SCAN_DIR)
	@echo "netlist from $(ODB)"
	@test -s $(ODB) || { echo "FAIL $(ODB) not found"; exit 1; }
	@CHECK_DESIGN=$(ODB) CHECK_NETLIST=$(SCAN_NETLIST).new \
		$(CHECKS_OPENROAD) scripts/scan_shift.tcl > $(SCAN_DIR)/netlist.log 2>&1 || { tail -20 $(SCAN_DIR)/netlist.log; exit 1; }
	@grep -q "^netlist: " $(SCAN_DIR)/netlist.log || { tail -20 $(SCAN_DIR)/netlist.log; exit 1; }
	@cmp -s $(SCAN_NETLIST).new $(SCAN_NETLIST) && rm $(SCAN_NETLIST).new || mv $(SCAN_NETLIST).new $(SCAN_NETLIST)
endef

scan-shift: $(CHECKS_CELLS)
ifeq ($(origin NETLIST),file)
	$(scan_netlist)
endif
	@bash scripts/scan_shift.sh $(NETLIST) $(SCAN_DIR)/$(basename $(notdir $(NETLIST))) $(CHECKS_MODELS)

# The bad netlist has chain 3 broken, one flop of chain 9 with SE tied low and a
# flop moved from chain 5 to chain 4. The check must fail on each of them, in
# the trace and in every simulation, and pass the other chains.
SCAN_BAD = $(SCAN_DIR)/scan_break.v

scan-shift-fails: $(CHECKS_CELLS)
	$(scan_netlist)
	@python3 tests/cases/scan_break.py --netlist $(SCAN_NETLIST) \
		--models $(CHECKS_MODELS) --output $(SCAN_BAD)
	@if bash scripts/scan_shift.sh $(SCAN_BAD) $(SCAN_DIR)/scan_break $(CHECKS_MODELS) > $(SCAN_DIR)/scan_break.log 2>&1; then \
		echo "the scan shift check passed a bad netlist"; exit 1; fi
	@grep -E "^FAIL|^(verilator|icarus).*(FAIL|pass)" $(SCAN_DIR)/scan_break.log
	@! grep -q "could not run" $(SCAN_DIR)/scan_break.log
	@grep -q "^FAIL chain 3 ends after flop 400" $(SCAN_DIR)/scan_break.log
	@grep -E "^FAIL chains of [0-9]+ to [0-9]+ flops differ by more than 1$$" $(SCAN_DIR)/scan_break.log \
	  | awk '{ if ($$6 - $$4 != 2) exit 1; found = 1 } END { exit !found }' \
	  || { echo "chains 4 and 5 were not reported two flops apart"; exit 1; }
	@for run in "verilator, random start 1" "verilator, random start 2" "icarus, unknown start"; do \
		grep -q "^$$run: chain  3: .*FAIL" $(SCAN_DIR)/scan_break.log && \
		grep -q "^$$run: chain  9: .*FAIL" $(SCAN_DIR)/scan_break.log && \
		grep -q "^$$run: FAIL, SCAN SHIFT FAIL 2 of 16 chains" $(SCAN_DIR)/scan_break.log || \
		{ echo "$$run did not fail on chains 3 and 9 alone"; exit 1; }; \
	done
	@echo "the scan shift check fails on $(SCAN_BAD) as it should"

# unknown control outputs
# Icarus cannot read rtl/hbin_coalescer.sv, so the check runs on the
# synthesized netlist with the cell models.
xcheck: $(CHECKS_CELLS)
	@bash scripts/xcheck.sh $(XCHECK_DESIGN) $(XCHECK_DIR)/$(basename $(notdir $(XCHECK_DESIGN))) $(CHECKS_MODELS)

# The bad design is the RTL with the reset of the issue stage's credit count
# removed, synthesized by the flow's own recipe in the build folder. prim_ready
# must be found unknown.
XCHECK_BAD = $(XCHECK_DIR)/no_reset
XCHECK_RTL = $(shell jq -r '.files[]' design.json)

xcheck-fails: $(CHECKS_CELLS)
	@bash tests/cases/xcheck_no_reset.sh $(XCHECK_BAD)/rtl $(XCHECK_RTL)
	@$(MAKE) --no-print-directory FLOW_DIR=$(XCHECK_BAD) ORFS_DIR=$(XCHECK_BAD)/orfs FLOW_THREADS=4 \
		FLOW_RTL="$(addprefix $(XCHECK_BAD)/rtl/,$(notdir $(XCHECK_RTL)))" $(XCHECK_BAD)/synth.v
	@if bash scripts/xcheck.sh $(XCHECK_BAD)/synth.v $(XCHECK_BAD)/run $(CHECKS_MODELS) > $(XCHECK_BAD)/xcheck.log 2>&1; then \
		echo "the unknown-output check passed a design without a reset"; exit 1; fi
	@grep -E "^cycle |FAIL" $(XCHECK_BAD)/xcheck.log
	@! grep -q "could not run" $(XCHECK_BAD)/xcheck.log
	@grep -q "^XCHECK FAIL control outputs unknown" $(XCHECK_BAD)/xcheck.log
	@grep -q "^cycle [0-9]*: prim_ready x" $(XCHECK_BAD)/xcheck.log
	@echo "the unknown-output check fails on $(XCHECK_BAD)/synth.v as it should"

# threshold flavours
vt-share:
	@test -s $(ODB) || { echo "FAIL $(ODB) not found"; exit 1; }
	@CHECK_DESIGN=$(ODB) VT_LIMIT=$(VT_LIMIT) $(CHECKS_OPENROAD) scripts/vt_share.tcl 2>&1 | grep -v -e "^OpenROAD" -e "^Features" -e "^This program" -e "^Components" -e "ORD-0030"; \
		exit $${PIPESTATUS[0]}

# The placed design has about 11% SLVT, so a limit of 5% must fail.
vt-share-fails:
	@mkdir -p $(CHECKS_DIR)
	@if $(MAKE) --no-print-directory vt-share ODB=$(ODB) VT_LIMIT=5 > $(CHECKS_DIR)/vt_share_bad.log 2>&1; then \
		echo "the SLVT check passed a share over its limit"; exit 1; fi
	@grep "^FAIL" $(CHECKS_DIR)/vt_share_bad.log
	@grep -q "^FAIL SLVT share [0-9.]*% exceeds 5%" $(CHECKS_DIR)/vt_share_bad.log
	@echo "the SLVT check fails at a limit of 5% as it should"
