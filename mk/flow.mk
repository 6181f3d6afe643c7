FLOW_DIR ?= build/hbin
ORFS_DIR ?= build/orfs
ORFS_RESULTS = $(ORFS_DIR)/results/asap7/hbin/base
FLOW_RTL ?= $(shell jq -r '.files[]' design.json)
FLOW_SDC := constraints/hbin_func.sdc constraints/hbin_shift.sdc constraints/hbin_io.sdc
FLOW_THREADS := 8

# Flops other than DFFHQNx1 have no scan twin. The platform assigns
# DONT_USE_CELLS itself, so the list goes on the command line.
ORFS_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFL* DFFASRHQN* DHL* DLL*

ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(ORFS_DIR)) \
	VERILOG_FILES="$(abspath $(FLOW_RTL))" \
	NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(ORFS_DONT_USE)"

OPENROAD := openroad -exit -no_init

# A stage reruns when the content of its inputs changes. Its stamp holds their
# hashes and is rewritten only when one of them differs.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

.PHONY: synth floorplan place check-floorplan check-floorplan-fails picture picture-routed FORCE

# synthesis
$(FLOW_DIR)/synth.inputs: $(FLOW_RTL) flow/config.mk mk/flow.mk FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(FLOW_DIR)/synth.v: $(FLOW_DIR)/synth.inputs
	@mkdir -p $(FLOW_DIR)/logs
	@echo "synth: $(ORFS_DIR)"
	@rm -rf $(ORFS_DIR)/*/asap7/hbin
	@$(ORFS) $(abspath $(ORFS_RESULTS))/1_2_yosys.v > $(FLOW_DIR)/logs/synth.log 2>&1 || { tail -40 $(FLOW_DIR)/logs/synth.log; exit 1; }
	@grep -A1 "Chip area" $(ORFS_DIR)/reports/asap7/hbin/base/synth_stat.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

synth: $(FLOW_DIR)/synth.v

# Own stages: output, input, script, further inputs. Each reads the database
# of the stage before and writes its own.
define flow_stage
$(FLOW_DIR)/$(1).inputs: $(FLOW_DIR)/$(2) flow/$(3) flow/platform.tcl $(4) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^))

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).inputs
	@mkdir -p $(FLOW_DIR)/logs
	@echo "$(1): flow/$(3)"
	@FLOW_DIR=$(FLOW_DIR) /usr/bin/time -f "$(1): %e s, %M KB" -o $(FLOW_DIR)/logs/$(1).time \
		$(OPENROAD) flow/$(3) > $(FLOW_DIR)/logs/$(1).log 2>&1 || { tail -40 $(FLOW_DIR)/logs/$(1).log; exit 1; }
	@cat $(FLOW_DIR)/logs/$(1).time
endef

FLOW_TIMING := flow/timing.tcl $(FLOW_SDC)
$(eval $(call flow_stage,2_1_scan,synth.v,scan_swap.tcl,))
$(eval $(call flow_stage,2_2_outline,2_1_scan.odb,floorplan.tcl,))
$(eval $(call flow_stage,2_3_macros,2_2_outline.odb,macros.tcl,))
$(eval $(call flow_stage,2_4_pins,2_3_macros.odb,pins.tcl,constraints/pins_west.txt constraints/pins_east.txt))
$(eval $(call flow_stage,2_5_taps,2_4_pins.odb,taps.tcl,))
$(eval $(call flow_stage,2_floorplan,2_5_taps.odb,pdn.tcl,))
$(eval $(call flow_stage,3_1_global,2_floorplan.odb,place.tcl,$(FLOW_TIMING)))
$(eval $(call flow_stage,3_2_scan,3_1_global.odb,scan_stitch.tcl,))
$(eval $(call flow_stage,3_place,3_2_scan.odb,legalize.tcl,$(FLOW_TIMING)))

floorplan: $(FLOW_DIR)/2_floorplan.odb

place: $(FLOW_DIR)/3_place.odb

# floorplan and scan targets
check-floorplan: $(FLOW_DIR)/3_place.odb
	CHECK_DESIGN=$< $(OPENROAD) scripts/check_floorplan.tcl

# The bad floorplan has a fine bank turned R180, prim_valid on the east edge and
# a die of 1.485:1.
# The check must fail on it, and for those reasons.
check-floorplan-fails:
	@mkdir -p $(FLOW_DIR)
	@if CHECK_DESIGN=tests/cases/floorplan_bad.def $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW_DIR)/check_floorplan_bad.log 2>&1; then \
		echo "the floorplan check passed a bad floorplan"; exit 1; fi
	@grep "^MISS" $(FLOW_DIR)/check_floorplan_bad.log | grep -e "orientation R180" -e "prim_valid is not on the west edge"
	@grep -q "orientation R180" $(FLOW_DIR)/check_floorplan_bad.log
	@grep -q "prim_valid is not on the west edge" $(FLOW_DIR)/check_floorplan_bad.log
	@grep -q "die outline .* more than 0.5% from 1.5:1" $(FLOW_DIR)/check_floorplan_bad.log
	@! grep -q "could not run" $(FLOW_DIR)/check_floorplan_bad.log
	@echo "the floorplan check fails on tests/cases/floorplan_bad.def as it should"

picture: $(FLOW_DIR)/3_place.odb
	$(PYTHON_EXE) scripts/layout_picture.py $< runs/hbin_placed.png

picture-routed: $(FLOW_DIR)/6_2_eco.odb
	$(PYTHON_EXE) scripts/layout_picture.py $< runs/hbin_routed.png

# clock tree and routing
FLOW_CORNERS := flow/corners.tcl flow/input_hold.tcl $(FLOW_SDC)
$(eval $(call flow_stage,4_1_cts,3_place.odb,cts.tcl,$(FLOW_CORNERS) flow/scan_order.tcl scripts/clock_tree.tcl))
$(eval $(call flow_stage,4_cts,4_1_cts.odb,cts_shift.tcl,$(FLOW_CORNERS)))
$(eval $(call flow_stage,5_1_grt,4_cts.odb,global_route.tcl,$(FLOW_CORNERS)))
$(eval $(call flow_stage,5_2_route,5_1_grt.odb,detail_route.tcl,flow/route_check.tcl))
$(eval $(call flow_stage,final,5_2_route.odb,final.tcl,))
$(eval $(call flow_stage,6_1_eco,final.odb,eco.tcl,$(FLOW_CORNERS) flow/route_check.tcl $(FLOW_DIR)/final.spef))
$(eval $(call flow_stage,6_2_eco,6_1_eco.odb,eco_swap.tcl,$(FLOW_CORNERS) $(FLOW_DIR)/6_1_eco.spef))

# The final and ECO stages also write their DEF, netlist and SPEF.
$(foreach stage,final 6_1_eco 6_2_eco,$(foreach extension,def v spef, \
	$(eval $(FLOW_DIR)/$(stage).$(extension): $(FLOW_DIR)/$(stage).odb)))

# GDS from the DEF of each stage. The stamps of pattern rules are kept, or make
# would delete them as intermediate files and redo the GDS and reports.
.PRECIOUS: $(FLOW_DIR)/%_gds.inputs $(FLOW_DIR)/reports/%_report.inputs
$(FLOW_DIR)/%_gds.inputs: $(FLOW_DIR)/%.def flow/stream.py FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(FLOW_DIR)/%.gds: $(FLOW_DIR)/%_gds.inputs
	@echo "$*.gds: flow/stream.py"
	@$(PYTHON_EXE) flow/stream.py $(FLOW_DIR)/$*.def $@ > $(FLOW_DIR)/logs/$*_gds.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/$*_gds.log; exit 1; }
	@tail -1 $(FLOW_DIR)/logs/$*_gds.log

# timing, power and clock reports in each mode, one session a mode
$(FLOW_DIR)/reports/%_report.inputs: $(FLOW_DIR)/%.odb $(FLOW_DIR)/%.spef flow/report.tcl $(FLOW_CORNERS) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(FLOW_DIR)/reports/%_report.log: $(FLOW_DIR)/reports/%_report.inputs
	@for mode in func shift; do \
		echo "$* report: $$mode"; \
		FLOW_DIR=$(FLOW_DIR) REPORT_DESIGN=$* REPORT_MODE=$$mode $(OPENROAD) flow/report.tcl \
			> $(FLOW_DIR)/reports/$*_$$mode.log 2>&1 || { tail -20 $(FLOW_DIR)/reports/$*_$$mode.log; exit 1; }; \
		grep -e "^worst slack" -e "^tns" $(FLOW_DIR)/reports/$*_$$mode.log; \
	done
	@cat $(FLOW_DIR)/reports/$*_func.log $(FLOW_DIR)/reports/$*_shift.log > $@

# Hand-off views from the last ECO stage's database. mk/handoff.mk makes them,
# with the pin orders, timing reports and manifest of the whole set.
FLOW_VIEWS = $(addprefix $(FLOW_DIR)/handoff/,hbin.lef hbin_ss.lib hbin_ff.lib hbin_tt.lib hbin.v hbin.spef \
	hbin_func.sdc hbin_shift.sdc)

.PHONY: cts grt route final gds eco views

cts: $(FLOW_DIR)/4_cts.odb

grt: $(FLOW_DIR)/5_1_grt.odb

route: $(FLOW_DIR)/5_2_route.odb

final: $(FLOW_DIR)/final.odb $(FLOW_DIR)/reports/final_report.log

gds: $(FLOW_DIR)/final.gds

eco: $(FLOW_DIR)/6_2_eco.gds $(FLOW_DIR)/reports/6_2_eco_report.log

views: $(FLOW_VIEWS)

# The flow from synthesis to the last stage's GDS and the hand-off set, then
# every check of the sign-off command, the project's own checks on the routed
# design and the check of the hand-off set. All run to the end, and the target
# fails if any found a miss.
signoff: eco handoff
	@status=0; \
	signoff run $(CONFIG) -j 12 --record --out $(BUILD)/signoff/hbin || status=1; \
	bash scripts/own_checks.sh $(ROUTED) || status=1; \
	$(MAKE) --no-print-directory handoff-check || status=1; \
	$(MAKE) --no-print-directory input-hold-fails || status=1; \
	exit $$status

# The project's own checks on the routed database and its netlist
ROUTED := $(FLOW_DIR)/6_2_eco
.PHONY: check-routed
check-routed: $(ROUTED).odb $(ROUTED).v
	bash scripts/own_checks.sh $(ROUTED)

# hold at FF from every input port, at least 5 ps in both modes
.PHONY: input-hold input-hold-fails
input-hold: $(ROUTED).odb $(ROUTED).spef
	CHECK_DESIGN=$(ROUTED).odb CHECK_SPEF=$(ROUTED).spef $(OPENROAD) -threads 4 scripts/input_hold.tcl

# The same check held to a floor of 100 ps, which no input path of the routed
# design reaches, must fail in both modes and name the worst path.
input-hold-fails: $(ROUTED).odb $(ROUTED).spef
	@mkdir -p $(FLOW_DIR)/logs
	@if CHECK_HOLD_FLOOR=100 CHECK_DESIGN=$(ROUTED).odb CHECK_SPEF=$(ROUTED).spef $(OPENROAD) -threads 4 scripts/input_hold.tcl \
		> $(FLOW_DIR)/logs/input_hold_fails.log 2>&1; then \
		echo "the input hold check passed a floor of 100 ps"; exit 1; fi
	@grep "^FAIL" $(FLOW_DIR)/logs/input_hold_fails.log
	@test "$$(grep -c '^FAIL input hold \(func\|shift\): .*under 100' $(FLOW_DIR)/logs/input_hold_fails.log)" = 2
	@! grep -qi "could not" $(FLOW_DIR)/logs/input_hold_fails.log
	@echo "the input hold check fails at a floor of 100 ps as it should"
