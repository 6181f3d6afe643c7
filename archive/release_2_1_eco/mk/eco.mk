# release 2.0's build folder, which mk/flow.mk also names; the ECO rules below read it
# when make parses them
FLOW_DIR ?= build/hbin
ECO_DIR ?= build/eco
ECO_SOURCE = $(ECO_DIR)/src
ECO_RTL = $(addprefix $(ECO_SOURCE)/,$(shell jq -r '.files[]' design.json))
ECO_TB = $(addprefix $(ECO_SOURCE)/,$(shell jq -r '.bench.files[]' design.json))

.PHONY: eco-source eco-synth

# release 2.1 RTL and bench: copies of the frozen files with the patches applied
$(ECO_SOURCE)/patched: $(shell jq -r '.files[], .bench.files[]' design.json) $(wildcard eco/*.patch) mk/eco.mk
	@rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	@cp -r rtl tb $(ECO_SOURCE)/
	@for patch in $(sort $(wildcard eco/*.patch)); do \
	  patch -s -p1 -d $(ECO_SOURCE) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@touch $@

$(ECO_RTL) $(ECO_TB): $(ECO_SOURCE)/patched

eco-source: $(ECO_SOURCE)/patched

# The patched RTL is synthesized by the flow's own synthesis, into a folder of
# its own, for the logic difference and for the equivalence check.
ifneq ($(FLOW_DIR),$(ECO_DIR))
$(ECO_DIR)/synth.v: $(ECO_SOURCE)/patched
	@$(MAKE) --no-print-directory FLOW_DIR=$(ECO_DIR) ORFS_DIR=$(ECO_DIR)/orfs FLOW_RTL="$(ECO_RTL)" $(ECO_DIR)/synth.v
endif

eco-synth: $(ECO_DIR)/synth.v

# Release 2.1 is built as ECO stages on a copy of release 2.0's routed
# database. Nothing of release 2.0's build folder is written.
ECO_START = $(FLOW_DIR)/6_2_eco
ECO_STAGE = $(ECO_DIR)/7_2_hold

.PHONY: eco-function eco-hold eco-release picture-eco handoff-eco handoff-check-eco check-eco input-hold input-hold-fails

$(ECO_DIR)/7_1_function.inputs: $(ECO_START).odb $(ECO_START).spef $(ECO_START).v $(FLOW_DIR)/synth.v $(ECO_DIR)/synth.v \
		scripts/eco_difference.py flow/eco_function.tcl flow/eco_function_finish.tcl flow/eco_route.tcl flow/eco_route_attempt.tcl flow/eco_route_check.tcl flow/scan_order.tcl flow/platform.tcl $(FLOW_CORNERS) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(ECO_DIR)/7_1_function.odb: $(ECO_DIR)/7_1_function.inputs
	@mkdir -p $(ECO_DIR)/logs
	@echo "7_1_function: scripts/eco_difference.py, flow/eco_function.tcl"
	@python3 scripts/eco_difference.py --start $(ECO_START).v --synthesized $(FLOW_DIR)/synth.v \
		--patched $(ECO_DIR)/synth.v --output $(ECO_DIR)/eco_difference.json > $(ECO_DIR)/logs/7_1_difference.log 2>&1 \
		|| { tail -20 $(ECO_DIR)/logs/7_1_difference.log; exit 1; }
	@FLOW_DIR=$(ECO_DIR) ECO_START=$(ECO_START).odb ECO_DIFFERENCE=$(ECO_DIR)/eco_difference.json \
		/usr/bin/time -f "7_1_function: %e s, %M KB" -o $(ECO_DIR)/logs/7_1_function.time \
		$(OPENROAD) flow/eco_function.tcl > $(ECO_DIR)/logs/7_1_function.log 2>&1 \
		|| { tail -40 $(ECO_DIR)/logs/7_1_function.log; exit 1; }
	@cat $(ECO_DIR)/logs/7_1_function.time

$(ECO_DIR)/7_2_hold.inputs: $(ECO_DIR)/7_1_function.odb flow/eco_hold.tcl flow/eco_route.tcl flow/eco_route_attempt.tcl flow/eco_route_check.tcl flow/platform.tcl $(FLOW_CORNERS) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(ECO_DIR)/7_2_hold.odb: $(ECO_DIR)/7_2_hold.inputs
	@mkdir -p $(ECO_DIR)/logs
	@echo "7_2_hold: flow/eco_hold.tcl"
	@FLOW_DIR=$(ECO_DIR) ECO_HOLD_START=$(ECO_DIR)/7_1_function \
		/usr/bin/time -f "7_2_hold: %e s, %M KB" -o $(ECO_DIR)/logs/7_2_hold.time \
		$(OPENROAD) flow/eco_hold.tcl > $(ECO_DIR)/logs/7_2_hold.log 2>&1 \
		|| { tail -40 $(ECO_DIR)/logs/7_2_hold.log; exit 1; }
	@cat $(ECO_DIR)/logs/7_2_hold.time

$(foreach stage,7_1_function 7_2_hold,$(foreach extension,def v spef, \
	$(eval $(ECO_DIR)/$(stage).$(extension): $(ECO_DIR)/$(stage).odb)))

eco-function: $(ECO_DIR)/7_1_function.odb

eco-hold: $(ECO_STAGE).odb

# GDS and reports of the last ECO stage
$(ECO_STAGE)_gds.inputs: $(ECO_STAGE).def flow/stream.py FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(ECO_STAGE).gds: $(ECO_STAGE)_gds.inputs
	@echo "$(notdir $@): flow/stream.py"
	@$(PYTHON_EXE) flow/stream.py $(ECO_STAGE).def $@ > $(ECO_DIR)/logs/gds.log 2>&1 || { tail -20 $(ECO_DIR)/logs/gds.log; exit 1; }
	@tail -1 $(ECO_DIR)/logs/gds.log

$(ECO_DIR)/reports/report.inputs: $(ECO_STAGE).odb $(ECO_STAGE).spef flow/report.tcl $(FLOW_CORNERS) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(ECO_DIR)/reports/report.log: $(ECO_DIR)/reports/report.inputs
	@for mode in func shift; do \
		echo "$(notdir $(ECO_STAGE)) report: $$mode"; \
		FLOW_DIR=$(ECO_DIR) REPORT_DESIGN=$(notdir $(ECO_STAGE)) REPORT_MODE=$$mode $(OPENROAD) flow/report.tcl \
			> $(ECO_DIR)/reports/$$mode.log 2>&1 || { tail -20 $(ECO_DIR)/reports/$$mode.log; exit 1; }; \
		grep -e "^worst slack" -e "^tns" $(ECO_DIR)/reports/$$mode.log; \
	done
	@cat $(ECO_DIR)/reports/func.log $(ECO_DIR)/reports/shift.log > $@

eco-release: $(ECO_STAGE).gds $(ECO_DIR)/reports/report.log

# The hand-off scripts read the database of release 2.0's last stage by its
# name, so release 2.1's set is made in a folder that holds the ECO's database,
# SPEF and GDS under that name. The manifest and every view name that
# database's checksum.
ECO_HANDOFF_DIR = $(ECO_DIR)/release

$(ECO_HANDOFF_DIR)/6_2_eco.odb: $(ECO_STAGE).gds $(ECO_STAGE).spef
	@mkdir -p $(@D)
	cp $(ECO_STAGE).odb $@
	cp $(ECO_STAGE).spef $(@D)/6_2_eco.spef
	cp $(ECO_STAGE).gds $(@D)/6_2_eco.gds

handoff-eco: $(ECO_HANDOFF_DIR)/6_2_eco.odb
	@$(MAKE) --no-print-directory FLOW_DIR=$(ECO_HANDOFF_DIR) HANDOFF_COPY=1 handoff

handoff-check-eco: handoff-eco
	@$(MAKE) --no-print-directory FLOW_DIR=$(ECO_HANDOFF_DIR) HANDOFF_COPY=1 handoff-check

# hold at FF from every input port, at least 5 ps in both modes
input-hold: $(ECO_STAGE).odb $(ECO_STAGE).spef
	CHECK_DESIGN=$(ECO_STAGE).odb CHECK_SPEF=$(ECO_STAGE).spef $(OPENROAD) -threads 4 scripts/input_hold.tcl

# release 2.0 has +1.1 ps there, so the check must fail on its database
input-hold-fails: $(ECO_START).odb $(ECO_START).spef
	@mkdir -p $(ECO_DIR)/logs
	@if CHECK_DESIGN=$(ECO_START).odb CHECK_SPEF=$(ECO_START).spef $(OPENROAD) -threads 4 scripts/input_hold.tcl \
		> $(ECO_DIR)/logs/input_hold_start.log 2>&1; then \
		echo "the input hold check passed release 2.0's database"; exit 1; fi
	@grep "^FAIL" $(ECO_DIR)/logs/input_hold_start.log
	@! grep -qi "could not" $(ECO_DIR)/logs/input_hold_start.log
	@echo "the input hold check fails on release 2.0's database as it should"

# the project's own checks on release 2.1's routed database. Each new
# register stands in the scan chain in front of its nearest register, so the
# chains may differ by one flop and the ten new registers (SCAN_SPREAD).
check-eco: $(ECO_STAGE).odb $(ECO_STAGE).v $(ECO_STAGE).spef
	@status=0; \
	SCAN_SPREAD=11 bash scripts/own_checks.sh $(ECO_STAGE) || status=1; \
	$(MAKE) --no-print-directory input-hold || status=1; \
	exit $$status

# The release 2.1 bench on bad copies of its RTL: release 2.0's RTL, whose bit
# 30 is always low, a held column that drops its direction and a record buffer
# that drops bit 30. The direction run must fail on each, with the bench's own
# message for bit 30.
ECO_BAD = $(ECO_DIR)/bad
ECO_BENCH_FLAGS = --binary --timing --assert -j 4 -Wno-fatal --timescale 1ns/1ps --top-module hbin_tb
ECO_MODELS = models/fakeregfile_128x64.v models/fakeregfile_64x64.v tb/cells/ICGx1_ASAP7_75t_R.v
ECO_MUTANTS = direction_hold_dropped direction_buffer_dropped
ECO_PERIOD = +period_ns=$(shell jq -r '.clocks[0].period_ns' design.json)

.PHONY: eco-bench-fails

$(ECO_BAD)/unpatched/Vhbin_tb: $(ECO_SOURCE)/patched
	@rm -rf $(@D) && mkdir -p $(@D)/src
	@cp -r rtl $(@D)/src/ && cp -r $(ECO_SOURCE)/tb $(@D)/src/
	verilator $(ECO_BENCH_FLAGS) --Mdir $(@D) $(addprefix $(@D)/src/,$(shell jq -r '.files[]' design.json)) \
		$(ECO_MODELS) $(ECO_TB) > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

$(foreach mutant,$(ECO_MUTANTS),$(ECO_BAD)/$(mutant)/Vhbin_tb): $(ECO_BAD)/%/Vhbin_tb: $(ECO_SOURCE)/patched tests/cases/%.sed
	@rm -rf $(@D) && mkdir -p $(@D)/src
	@cp -r $(ECO_SOURCE)/rtl $(@D)/src/
	@sed -i -f tests/cases/$*.sed $(@D)/src/rtl/hbin_egress.sv
	@! cmp -s $(ECO_SOURCE)/rtl/hbin_egress.sv $(@D)/src/rtl/hbin_egress.sv || { echo "$*.sed changed nothing"; exit 1; }
	verilator $(ECO_BENCH_FLAGS) --Mdir $(@D) $(addprefix $(@D)/src/,$(shell jq -r '.files[]' design.json)) \
		$(ECO_MODELS) $(ECO_TB) > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

eco-bench-fails: $(ECO_BAD)/unpatched/Vhbin_tb $(foreach mutant,$(ECO_MUTANTS),$(ECO_BAD)/$(mutant)/Vhbin_tb)
	@for bad in unpatched $(ECO_MUTANTS); do \
		log=$(ECO_BAD)/$$bad/direction.log; \
		$(ECO_BAD)/$$bad/Vhbin_tb +test=direction $(ECO_PERIOD) > $$log 2>&1; \
		if grep -v '^- ' $$log | tail -n 1 | grep -qx 'BENCH PASS' && ! grep -qE 'BENCH FAIL|%Error' $$log; then \
			echo "the direction run passed on $$bad"; exit 1; fi; \
		grep -m1 "dir [01], expected [01]" $$log || { echo "no bit 30 message on $$bad ($$log)"; exit 1; }; \
	done
	@echo "the release 2.1 bench fails on release 2.0's RTL and on both mutants as it should"

# The held-wiring comparison of the ECO route on a bad input (a held net whose
# wiring changed), on release 2.0's routed database.
.PHONY: eco-route-fails
eco-route-fails: $(ECO_START).odb
	@mkdir -p $(ECO_DIR)/logs
	@FLOW_DIR=$(ECO_DIR) CHECK_DESIGN=$(ECO_START).odb $(OPENROAD) tests/cases/eco_route_changed.tcl > $(ECO_DIR)/logs/eco_route_fails.log 2>&1 \
		|| { tail -5 $(ECO_DIR)/logs/eco_route_fails.log; exit 1; }
	@grep "fails as it should" $(ECO_DIR)/logs/eco_route_fails.log

# The check that ends each ECO route attempt fails on a marker between a
# touched net and a held one (tests/cases/eco_check_fault.tcl).
.PHONY: eco-check-fails
eco-check-fails: $(ECO_START).odb
	@mkdir -p $(ECO_DIR)/logs
	@FLOW_DIR=$(ECO_DIR)/check_fails CHECK_DESIGN=$(ECO_START).odb $(OPENROAD) tests/cases/eco_check_fault.tcl > $(ECO_DIR)/logs/eco_check_fails.log 2>&1 \
		|| { tail -5 $(ECO_DIR)/logs/eco_check_fails.log; exit 1; }
	@grep "fails as it should" $(ECO_DIR)/logs/eco_check_fails.log

# Release 2.1's routed layout, with the cells of both ECO stages in green
picture-eco: $(ECO_STAGE).odb
	$(PYTHON_EXE) scripts/layout_picture.py $< runs/hbin_eco_routed.png $(ECO_DIR)/7_1_function_route/new.tcl $(ECO_DIR)/7_2_hold_route/new.tcl
