# Header pre-parser cluster: synthesis, floorplan, placement and views

SHELL := /bin/bash
BUILD := build
OPENROAD := openroad -no_init -exit
PYTHON_EXE ?= python3
KIT_LEF := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef)
export SIGNOFF_MODE := func

rtl_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
TILE_RTL := $(call rtl_files,ppr_tile)
CLUSTER_RTL := $(call rtl_files,ppr_cluster)
TILE_VIEWS := $(BUILD)/ppr_tile/ppr_tile.lef $(BUILD)/ppr_tile/ppr_tile_SS.lib $(BUILD)/ppr_tile/ppr_tile_TT.lib $(BUILD)/ppr_tile/ppr_tile_FF.lib

.PHONY: all ppr_tile ppr_cluster ci signoff clean check-floorplan check-floorplan-ppr_tile check-floorplan-ppr_cluster \
  test-check-floorplan test-cluster-chains \
  ppr_tile-synth ppr_tile-floorplan ppr_tile-place ppr_tile-views \
  ppr_cluster-synth ppr_cluster-floorplan ppr_cluster-place \
  ppr_tile-cts ppr_tile-global-route ppr_tile-route ppr_tile-final \
  ppr_cluster-cts ppr_cluster-global-route ppr_cluster-route ppr_cluster-final FORCE

all: ppr_tile ppr_cluster
ppr_tile: ppr_tile-final ppr_tile-views
ppr_cluster: ppr_cluster-final
ci: ppr_tile-place check-floorplan-ppr_tile

# Stage keys. A stage's .md5 file holds the sums of the files that its
# rule names and of every Tcl file that its script and constraints read
# (flow/stage_inputs.tcl), and its .done file the sums that its output
# was last built from. The .md5 file is dated after the output only when
# the two differ, so a stage runs again only when an input's content
# changes. Under make -n the keys are worked out too (+), and no .done
# file is written. A dry run sums the databases as they stand, so it
# lists the stages whose own inputs changed; a later stage runs as well
# when the database that it reads comes out different.
# inputs LEVEL SCRIPTS OUTPUTS
define inputs
	+@mkdir -p $(@D)
	+@files=$$(LEVEL=$(1) tclsh flow/stage_inputs.tcl $(2)) || exit 1; \
	for file in $(filter-out FORCE,$^) $$files; do \
	  if [ -e $$file ] || [ -z "$(DRY_RUN)" ]; then md5sum $$file || exit 1; else echo "missing  $$file"; fi; \
	done > $@.new; \
	if ls $(3) > /dev/null 2>&1 && cmp -s $@.new $(@:.md5=.done); then touch -r "$$(ls -tr $(3) | head -n 1)" $@.new; fi; \
	mv $@.new $@
endef
DRY_RUN = $(findstring n,$(firstword -$(MAKEFLAGS)))
built = @cp $< $(<:.md5=.done)

# run LEVEL SCRIPT LOG: one OpenROAD session, its log kept
define openroad
	LEVEL=$(1) $(OPENROAD) $(2) > $(3) 2>&1 || { tail -n 30 $(3); exit 1; }
endef

# tile
ppr_tile-synth: $(BUILD)/ppr_tile/1_synth.v
ppr_tile-floorplan: $(BUILD)/ppr_tile/2_floorplan.odb
ppr_tile-place: $(BUILD)/ppr_tile/3_place.odb
ppr_tile-views: $(TILE_VIEWS) $(TILE_PORT_CLOCK)

$(BUILD)/ppr_tile/1_synth.md5: $(TILE_RTL) designs/ppr_tile.json FORCE
	$(call inputs,ppr_tile,flow/synth.tcl,$(BUILD)/ppr_tile/1_synth.v)
$(BUILD)/ppr_tile/1_synth.v: $(BUILD)/ppr_tile/1_synth.md5
	DESIGN=ppr_tile OUT=$(@D) RTL="$(TILE_RTL)" yosys -c flow/synth.tcl > $(@D)/1_synth.log 2>&1 || { tail -n 30 $(@D)/1_synth.log; exit 1; }
	$(built)
	@grep -E "cells$$|Chip area" $(@D)/1_synth_stat.txt

$(BUILD)/ppr_tile/2_floorplan.md5: $(BUILD)/ppr_tile/1_synth.v FORCE
	$(call inputs,ppr_tile,flow/tile_floorplan.tcl constraints/ppr_tile.sdc,$(BUILD)/ppr_tile/2_floorplan.odb)
$(BUILD)/ppr_tile/2_floorplan.odb: $(BUILD)/ppr_tile/2_floorplan.md5
	$(call openroad,ppr_tile,flow/tile_floorplan.tcl,$(@D)/2_floorplan.log)
	$(built)
	@cat $(@D)/2_floorplan.rpt

$(BUILD)/ppr_tile/3_place.md5: $(BUILD)/ppr_tile/2_floorplan.odb FORCE
	$(call inputs,ppr_tile,flow/place.tcl constraints/ppr_tile.sdc,$(BUILD)/ppr_tile/3_place.odb)
$(BUILD)/ppr_tile/3_place.odb: $(BUILD)/ppr_tile/3_place.md5
	$(call openroad,ppr_tile,flow/place.tcl,$(@D)/3_place.log)
	$(PYTHON_EXE) flow/image.py $(@D)/3_place.def $(@D)/3_place.png $(KIT_LEF)
	$(built)
	@cat $(@D)/3_place.rpt

# Tile views for the cluster: from the routed tile, or from an earlier
# stage (TILE_VIEW_SOURCE=3_place) while the tile is being routed. Each
# corner is a session of its own, with a key of its own.
TILE_VIEW_SOURCE ?= final
define tile_view
$(BUILD)/ppr_tile/views_$(1).md5: $(BUILD)/ppr_tile/$(TILE_VIEW_SOURCE).odb FORCE
	$$(call inputs,ppr_tile,flow/views.tcl constraints/ppr_tile.sdc,$(2))
$(2) &: $(BUILD)/ppr_tile/views_$(1).md5
	VIEW_SOURCE=$(TILE_VIEW_SOURCE) CORNER=$(1) $$(call openroad,ppr_tile,flow/views.tcl,$$(@D)/views_$(1).log)
	$$(built)
endef
$(eval $(call tile_view,SS,$(BUILD)/ppr_tile/ppr_tile.lef $(BUILD)/ppr_tile/ppr_tile_SS.lib))
$(eval $(call tile_view,TT,$(BUILD)/ppr_tile/ppr_tile_TT.lib))
$(eval $(call tile_view,FF,$(BUILD)/ppr_tile/ppr_tile_FF.lib))
$(BUILD)/ppr_tile/final.odb: $(BUILD)/ppr_tile/final.gds

# The tile's port registers: how much earlier than its latest flop each
# ingress and descriptor port's register is clocked, at SS, for the top's
# clock tree (flow/port_clock.tcl). It reads the routed tile and the SS
# view's parasitics.
TILE_PORT_CLOCK := $(BUILD)/ppr_tile/ppr_tile_port_clock_SS.txt
$(BUILD)/ppr_tile/port_clock_SS.md5: $(BUILD)/ppr_tile/final.odb $(BUILD)/ppr_tile/ppr_tile_SS.lib FORCE
	$(call inputs,ppr_tile,flow/port_clock.tcl constraints/ppr_tile.sdc,$(TILE_PORT_CLOCK))
$(TILE_PORT_CLOCK): $(BUILD)/ppr_tile/port_clock_SS.md5
	CORNER=SS $(call openroad,ppr_tile,flow/port_clock.tcl,$(@D)/port_clock_SS.log)
	$(built)

# cluster
ppr_cluster-synth: $(BUILD)/ppr_cluster/1_synth.v
ppr_cluster-floorplan: $(BUILD)/ppr_cluster/2_floorplan.odb
ppr_cluster-place: $(BUILD)/ppr_cluster/3_place.odb

$(BUILD)/ppr_cluster/1_synth.md5: $(CLUSTER_RTL) designs/ppr_cluster.json FORCE
	$(call inputs,ppr_cluster,flow/synth.tcl,$(BUILD)/ppr_cluster/1_synth.v)
$(BUILD)/ppr_cluster/1_synth.v: $(BUILD)/ppr_cluster/1_synth.md5
	DESIGN=ppr_cluster BLACKBOX=ppr_tile OUT=$(@D) RTL="$(CLUSTER_RTL)" yosys -c flow/synth.tcl > $(@D)/1_synth.log 2>&1 || { tail -n 30 $(@D)/1_synth.log; exit 1; }
	$(built)
	@grep -E "cells$$|Chip area" $(@D)/1_synth_stat.txt

$(BUILD)/ppr_cluster/2_floorplan.md5: $(BUILD)/ppr_cluster/1_synth.v $(TILE_VIEWS) FORCE
	$(call inputs,ppr_cluster,flow/cluster_floorplan.tcl constraints/ppr_cluster.sdc,$(BUILD)/ppr_cluster/2_floorplan.odb)
$(BUILD)/ppr_cluster/2_floorplan.odb: $(BUILD)/ppr_cluster/2_floorplan.md5
	$(call openroad,ppr_cluster,flow/cluster_floorplan.tcl,$(@D)/2_floorplan.log)
	$(built)
	@cat $(@D)/2_floorplan.rpt

$(BUILD)/ppr_cluster/3_place.md5: $(BUILD)/ppr_cluster/2_floorplan.odb $(TILE_VIEWS) FORCE
	$(call inputs,ppr_cluster,flow/place.tcl constraints/ppr_cluster.sdc,$(BUILD)/ppr_cluster/3_place.odb)
$(BUILD)/ppr_cluster/3_place.odb: $(BUILD)/ppr_cluster/3_place.md5
	$(call openroad,ppr_cluster,flow/place.tcl,$(@D)/3_place.log)
	$(PYTHON_EXE) flow/image.py $(@D)/3_place.def $(@D)/3_place.png $(KIT_LEF) $(BUILD)/ppr_tile/ppr_tile.lef
	$(built)
	@cat $(@D)/3_place.rpt

# Clock tree, routing and stream-out, the same stages at both levels.
# Hold is repaired at SS and FF together. Views are written one corner
# per session, since with several loaded the fast view gets slow delays.
# back_end LEVEL VIEWS BLOCK_LEFS BLOCK_LAYOUTS: every session of the
# cluster reads the tile's LEF and Liberty (flow/load.tcl), so each of
# its stages is keyed on them.
define back_end
$(1)-cts: $(BUILD)/$(1)/4_cts.odb
$(1)-global-route: $(BUILD)/$(1)/5_1_global_route.odb
$(1)-route: $(BUILD)/$(1)/5_route.odb
$(1)-final: $(BUILD)/$(1)/final.gds

$(BUILD)/$(1)/4_cts.md5: $(BUILD)/$(1)/3_place.odb $(2) FORCE
	$$(call inputs,$(1),flow/cts.tcl constraints/$(1).sdc,$(BUILD)/$(1)/4_cts.odb)
$(BUILD)/$(1)/4_cts.odb: $(BUILD)/$(1)/4_cts.md5
	CORNERS="SS FF" $$(call openroad,$(1),flow/cts.tcl,$$(@D)/4_cts.log)
	$$(built)
	@cat $$(@D)/4_cts.rpt

$(BUILD)/$(1)/5_1_global_route.md5: $(BUILD)/$(1)/4_cts.odb $(2) FORCE
	$$(call inputs,$(1),flow/global_route.tcl constraints/$(1).sdc,$(BUILD)/$(1)/5_1_global_route.odb)
$(BUILD)/$(1)/5_1_global_route.odb: $(BUILD)/$(1)/5_1_global_route.md5
	CORNERS="SS FF" $$(call openroad,$(1),flow/global_route.tcl,$$(@D)/5_1_global_route.log)
	$$(built)
	@cat $$(@D)/5_1_global_route.rpt; [ ! -f $$(@D)/5_2_global_route_repaired.rpt ] || cat $$(@D)/5_2_global_route_repaired.rpt

$(BUILD)/$(1)/5_route.md5: $(BUILD)/$(1)/5_1_global_route.odb $(2) FORCE
	$$(call inputs,$(1),flow/route.tcl constraints/$(1).sdc,$(BUILD)/$(1)/5_route.odb)
$(BUILD)/$(1)/5_route.odb: $(BUILD)/$(1)/5_route.md5
	$$(call openroad,$(1),flow/route.tcl,$$(@D)/5_route.log)
	$$(built)
	@grep -c "violation" $$(@D)/5_route_drc.rpt || true

# Timing ECO on the routed database, rerouting only the touched nets
$(BUILD)/$(1)/6_eco.md5: $(BUILD)/$(1)/5_route.odb $(2) FORCE
	$$(call inputs,$(1),flow/eco.tcl constraints/$(1).sdc,$(BUILD)/$(1)/6_eco.odb)
$(BUILD)/$(1)/6_eco.odb: $(BUILD)/$(1)/6_eco.md5
	CORNERS="SS FF" $$(call openroad,$(1),flow/eco.tcl,$$(@D)/6_eco.log)
	$$(built)
	@cat $$(@D)/6_eco.rpt

# Patch on the routed database: clock pins over the slew limit and the
# hold misses left, with only the nets that it touches routed again
$(BUILD)/$(1)/6_1_patch.md5: $(BUILD)/$(1)/6_eco.odb $(2) FORCE
	$$(call inputs,$(1),flow/eco_patch.tcl constraints/$(1).sdc,$(BUILD)/$(1)/6_1_patch.odb)
$(BUILD)/$(1)/6_1_patch.odb: $(BUILD)/$(1)/6_1_patch.md5
	CORNERS="$(PATCH_CORNERS_$(1))" $$(call openroad,$(1),flow/eco_patch.tcl,$$(@D)/6_1_patch.log)
	$$(built)
	@cat $$(@D)/6_1_patch.rpt

# A second round on the first one's routed database, where the level
# asks for it (PATCH_ROUNDS)
$(BUILD)/$(1)/6_2_patch.md5: $(BUILD)/$(1)/6_1_patch.odb $(2) FORCE
	$$(call inputs,$(1),flow/eco_patch.tcl constraints/$(1).sdc,$(BUILD)/$(1)/6_2_patch.odb)
$(BUILD)/$(1)/6_2_patch.odb: $(BUILD)/$(1)/6_2_patch.md5
	PATCH_ROUND=2 CORNERS="$(PATCH_CORNERS_$(1))" $$(call openroad,$(1),flow/eco_patch.tcl,$$(@D)/6_2_patch.log)
	$$(built)
	@cat $$(@D)/6_2_patch.rpt

$(BUILD)/$(1)/final.md5: $(BUILD)/$(1)/6_$(PATCH_ROUNDS_$(1))_patch.odb flow/gds.py $(2) FORCE
	$$(call inputs,$(1),flow/finish.tcl constraints/$(1).sdc,$(BUILD)/$(1)/final.gds)
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.md5
	PATCH_ROUND=$(PATCH_ROUNDS_$(1)) $$(call openroad,$(1),flow/finish.tcl,$$(@D)/final.log)
	klayout -zz -r flow/gds.py -rd tech_file=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  -rd def_file=$$(@D)/final.def -rd top=$(1) -rd out=$$@ \
	  -rd lefs="$(KIT_LEF) $(3)" -rd layouts="$(KIT_GDS) $(4)" > $$(@D)/gds.log 2>&1 || { tail -n 20 $$(@D)/gds.log; exit 1; }
	$(PYTHON_EXE) flow/image.py $$(@D)/final.def $$(@D)/final.png $(KIT_LEF) $(3)
	$$(built)
endef

# The patch reads TT for the clock-slew limit and FF for hold; the
# cluster's adds SS for the setup guard of its threshold swaps
# (flow/eco_fixes.tcl). The tile's stays as it was signed off.
PATCH_CORNERS_ppr_tile := TT FF
PATCH_CORNERS_ppr_cluster := SS TT FF
# The cluster's second round splits the nets that its first round's
# route left over the slew limit (run 027: wire31798/A and
# u_tile1/ing_data[215] at SS).
PATCH_ROUNDS_ppr_tile := 1
PATCH_ROUNDS_ppr_cluster := 2
KIT_GDS := $(addprefix $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_,L_220121a.gds SL_220121a.gds R_220121a.gds)
$(eval $(call back_end,ppr_tile,,,))
$(eval $(call back_end,ppr_cluster,$(TILE_VIEWS),$(BUILD)/ppr_tile/ppr_tile.lef,$(BUILD)/ppr_tile/final.gds))
$(BUILD)/ppr_cluster/final.md5: $(BUILD)/ppr_tile/final.gds
# The stages that balance the top's strip flops to the tile's port
# registers (flow/clock_branches.tcl) read the tile's port clock table.
$(addprefix $(BUILD)/ppr_cluster/,4_cts.md5 5_1_global_route.md5 6_eco.md5 6_1_patch.md5 6_2_patch.md5): $(TILE_PORT_CLOCK)

# floorplan check, and its demonstration on a bad input. The cluster's
# check can't run before the cluster is placed, and then fails; CI, which
# places the tile only, runs the tile's check and cases.
check-floorplan: check-floorplan-ppr_tile check-floorplan-ppr_cluster
check-floorplan-ppr_tile: $(BUILD)/ppr_tile/3_place.odb
	LEVEL=ppr_tile $(OPENROAD) scripts/check_floorplan.tcl
check-floorplan-ppr_cluster:
	@[ -f $(BUILD)/ppr_cluster/3_place.odb ] || { echo "FAIL: $(BUILD)/ppr_cluster/3_place.odb is missing, so the cluster's floorplan check can't run"; exit 1; }
	LEVEL=ppr_cluster $(OPENROAD) scripts/check_floorplan.tcl

# The tile's bad floorplans; the cluster's bad chains are test-cluster-chains.
test-check-floorplan: $(BUILD)/ppr_tile/3_place.odb
	for case in tests/cases/floorplan_*.tcl; do \
	  if LEVEL=ppr_tile SETTINGS=$$case $(OPENROAD) scripts/check_floorplan.tcl; then \
	    echo "$$case: the check passed a bad input"; exit 1; \
	  else echo "$$case: failed as expected"; fi; \
	done

# Each cluster case edits the placed cluster into a bad database, which the
# check must fail with the line that the case's "Expected:" comment gives.
test-cluster-chains:
	@[ -f $(BUILD)/ppr_cluster/3_place.odb ] || { echo "$(BUILD)/ppr_cluster/3_place.odb is missing"; exit 1; }
	@for case in tests/cases/cluster_chain_*.tcl; do \
	  name=$$(basename $$case .tcl); \
	  odb=$(BUILD)/ppr_cluster/test_$$name.odb; \
	  log=$(BUILD)/ppr_cluster/test_$$name.log; \
	  expected=$$(sed -n 's/^# Expected: //p' $$case); \
	  [ -n "$$expected" ] || { echo "$$case: no Expected line"; exit 1; }; \
	  rm -f $$odb; \
	  TEST_ODB=$$odb $(OPENROAD) $$case > $(BUILD)/ppr_cluster/edit_$$name.log 2>&1 && [ -f $$odb ] \
	    || { echo "$$case: the edit failed"; tail -n 5 $(BUILD)/ppr_cluster/edit_$$name.log; exit 1; }; \
	  if LEVEL=ppr_cluster ODB=$$odb $(OPENROAD) scripts/check_floorplan.tcl > $$log 2>&1; then \
	    echo "$$name: the check passed a bad input"; exit 1; fi; \
	  if grep -qF -e "$$expected" $$log; then echo "$$name: failed as expected ($$expected)"; \
	  else echo "$$name: failed for another reason"; grep "^FAIL" $$log | head -n 5; exit 1; fi; \
	done

# Checks across the levels that sign-off does not make: flat timing, clock
# insertion, SLVT share and IR drop per tile instance. They read the final
# netlists, parasitics and drop maps that sign-off writes under SIGNOFF_OUT.
# Before sign-off, 'make analysis-views' writes the netlists of a flow stage
# (ANALYSIS_STAGE) with estimated parasitics in the same layout, and
# SIGNOFF_OUT=$(BUILD)/analysis/3_place runs the timing checks on those.
ANALYSIS := $(BUILD)/analysis
ANALYSIS_STAGE := 3_place
SIGNOFF_OUT := $(BUILD)/signoff
export SIGNOFF_OUT
STA := sta -no_init -no_splash -threads 4 -exit

.PHONY: analysis analysis-views flat-timing clock-insertion slvt-share ir-instances ir-table \
  test-analysis test-flat-timing test-clock-insertion test-slvt-share test-ir-instances test-ir-table

analysis: flat-timing clock-insertion slvt-share ir-instances

analysis-views:
	@mkdir -p $(ANALYSIS)/$(ANALYSIS_STAGE)
	STAGE=$(ANALYSIS_STAGE) OUT=$(ANALYSIS)/$(ANALYSIS_STAGE) \
	  $(call openroad,ppr_tile,scripts/stage_views.tcl,$(ANALYSIS)/$(ANALYSIS_STAGE)/ppr_tile.log)
	STAGE=$(ANALYSIS_STAGE) OUT=$(ANALYSIS)/$(ANALYSIS_STAGE) \
	  $(call openroad,ppr_cluster,scripts/stage_views.tcl,$(ANALYSIS)/$(ANALYSIS_STAGE)/ppr_cluster.log)

# One session a mode and corner; the summary collects their last lines.
flat-timing:
	@mkdir -p $(ANALYSIS)/flat_timing
	@summary=$(ANALYSIS)/flat_timing/summary.txt; rm -f $$summary; status=0; \
	for mode in func shift; do for corner in SS FF; do \
	  log=$(ANALYSIS)/flat_timing/$${mode}_$$corner.log; \
	  SIGNOFF_MODE=$$mode CORNER=$$corner $(STA) scripts/flat_timing.tcl > $$log 2>&1 || status=1; \
	  grep "^FAIL" $$log; \
	  grep "^flat timing" $$log >> $$summary || { echo "flat timing $$mode $$corner: no result, see $$log" >> $$summary; status=1; }; \
	done; done; \
	cat $$summary; exit $$status

clock-insertion:
	@mkdir -p $(ANALYSIS)/clock_insertion
	@summary=$(ANALYSIS)/clock_insertion/summary.txt; rm -f $$summary; status=0; \
	for corner in SS TT FF; do \
	  log=$(ANALYSIS)/clock_insertion/$$corner.log; \
	  SIGNOFF_MODE=func CORNER=$$corner $(STA) scripts/clock_insertion.tcl > $$log 2>&1 || status=1; \
	  grep "^FAIL" $$log; \
	  grep "^clock insertion" $$log >> $$summary || { echo "clock insertion $$corner: no result, see $$log" >> $$summary; status=1; }; \
	done; \
	cat $$summary; exit $$status

slvt-share:
	tclsh scripts/slvt_share.tcl

ir-instances:
	$(OPENROAD) scripts/ir_instances.tcl

# Per-instance table and drop map for doc/, from a fresh report of the
# check and sign-off's cluster run, named by RUN (make ir-table RUN=NNN).
# The table is written when an instance is over the limit too, and the
# target then fails as the check does.
IR_CLUSTER := $(SIGNOFF_OUT)/ppr_cluster
IR_REPORT := $(ANALYSIS)/ir_instances.rpt
IR_DOC := doc/ir_instances.rst
IR_IMAGE := doc/images/ppr_cluster_ir.png
ir-table:
	@test -n "$(RUN)" || { echo "FAIL: no RUN given, as in make ir-table RUN=NNN"; exit 1; }
	@rm -f $(IR_REPORT)
	CLUSTER_IR=$(IR_CLUSTER)/ir REPORT=$(IR_REPORT) $(OPENROAD) scripts/ir_instances.tcl; status=$$?; \
	REPORT=$(IR_REPORT) OUT=$(IR_DOC) RUN=$(RUN) tclsh scripts/ir_table.tcl || exit 1; \
	$(PYTHON_EXE) scripts/ir_picture.py $(RUN) $(IR_CLUSTER)/ir $(IR_CLUSTER)/layout/final.def \
	  $(BUILD)/ppr_tile/ppr_tile.lef $(IR_IMAGE) || exit 1; \
	exit $$status

# Each check on its bad inputs in tests/cases: it must fail, and for the
# reason given. The IR check must also pass its good case.
# expect_failure NAME REASON COMMAND
define expect_failure
	@mkdir -p $(ANALYSIS)/tests
	@if $(3) > $(ANALYSIS)/tests/$(1).log 2>&1; then echo "$(1): the check passed a bad input"; exit 1; fi; \
	if grep -q -e "$(2)" $(ANALYSIS)/tests/$(1).log; then echo "$(1): failed as expected ($(2))"; \
	else echo "$(1): failed for another reason"; grep "^FAIL" $(ANALYSIS)/tests/$(1).log; exit 1; fi
endef

test-analysis: test-flat-timing test-clock-insertion test-slvt-share test-ir-instances test-ir-table

test-flat-timing:
	$(call expect_failure,flat_timing_missing,tests/absent.v is missing,\
	  TILE_NETLIST=tests/absent.v REPORT_DIR=$(ANALYSIS)/tests $(STA) scripts/flat_timing.tcl)
	$(call expect_failure,flat_timing_unmatched,FAIL: .*ing8_data,\
	  SDC=tests/cases/flat_timing_unmatched.sdc REPORT_DIR=$(ANALYSIS)/tests/unmatched $(STA) scripts/flat_timing.tcl)
	$(call expect_failure,flat_timing_uncertainty,FAIL: setup WNS,\
	  SDC=tests/cases/flat_timing_uncertainty.sdc REPORT_DIR=$(ANALYSIS)/tests/uncertainty $(STA) scripts/flat_timing.tcl)
	$(call expect_failure,flat_timing_slew,FAIL: max slew at [0-9]* pins,\
	  SDC=tests/cases/flat_timing_slew.sdc REPORT_DIR=$(ANALYSIS)/tests/slew $(STA) scripts/flat_timing.tcl)
	$(call expect_failure,flat_timing_one_net,FAIL: [0-9]* drivers have no parasitics,\
	  TILE_SPEF=tests/cases/flat_timing_one_net.spef REPORT_DIR=$(ANALYSIS)/tests/one_net $(STA) scripts/flat_timing.tcl)

test-clock-insertion:
	$(call expect_failure,clock_insertion_late_tile,FAIL: skew over all flops,\
	  SDC=tests/cases/clock_insertion_late_tile.sdc REPORT_DIR=$(ANALYSIS)/tests/late_tile $(STA) scripts/clock_insertion.tcl)

test-slvt-share:
	$(call expect_failure,slvt_over,SLVT share: .*FAIL,\
	  TILE_NETLIST=tests/cases/slvt_over/ppr_tile.v CLUSTER_NETLIST=tests/cases/slvt_over/ppr_cluster.v \
	  REPORT=$(ANALYSIS)/tests/slvt_over.rpt tclsh scripts/slvt_share.tcl)

IR_CASE := CLUSTER_DEF=tests/cases/ir_cluster.def CLUSTER_LEFS=tests/cases/ir_tile.lef TILE_IR=tests/cases/ir_tile
test-ir-instances:
	@mkdir -p $(ANALYSIS)/tests
	$(IR_CASE) CLUSTER_IR=tests/cases/ir_cluster_good REPORT=$(ANALYSIS)/tests/ir_good.rpt \
	  $(OPENROAD) scripts/ir_instances.tcl > $(ANALYSIS)/tests/ir_good.log 2>&1 || { cat $(ANALYSIS)/tests/ir_good.log; exit 1; }
	@grep "^IR drop" $(ANALYSIS)/tests/ir_good.log
	$(call expect_failure,ir_over,FAIL: u_tile3 VDD,\
	  $(IR_CASE) CLUSTER_IR=tests/cases/ir_cluster_over REPORT=$(ANALYSIS)/tests/ir_over.rpt $(OPENROAD) scripts/ir_instances.tcl)
	$(call expect_failure,ir_columns,columns .* expected,\
	  $(IR_CASE) CLUSTER_IR=tests/cases/ir_cluster_columns REPORT=$(ANALYSIS)/tests/ir_columns.rpt $(OPENROAD) scripts/ir_instances.tcl)
	$(call expect_failure,ir_unparsed,unparsed line,\
	  $(IR_CASE) CLUSTER_IR=tests/cases/ir_cluster_unparsed REPORT=$(ANALYSIS)/tests/ir_unparsed.rpt $(OPENROAD) scripts/ir_instances.tcl)
	$(call expect_failure,ir_idle,no current in u_tile0,\
	  $(IR_CASE) CLUSTER_IR=tests/cases/ir_cluster_idle REPORT=$(ANALYSIS)/tests/ir_idle.rpt $(OPENROAD) scripts/ir_instances.tcl)

# The table of the good case above, and a report that lacks an instance.
test-ir-table: test-ir-instances
	REPORT=$(ANALYSIS)/tests/ir_good.rpt OUT=$(ANALYSIS)/tests/ir_good.rst RUN=test tclsh scripts/ir_table.tcl
	$(call expect_failure,ir_table_seven,7 instances in the table,\
	  REPORT=tests/cases/ir_table_seven.rpt OUT=$(ANALYSIS)/tests/ir_table_seven.rst RUN=test tclsh scripts/ir_table.tcl)

# Gate-level checks: a scan shift through every chain, and a four-state
# reset from an unknown state. They read the final netlists, or the ones
# named by TILE_GATES and CLUSTER_GATES, such as the placed netlists that
# 'make gatesim-placed' writes (the cluster's when it has been placed).
TILE_GATES ?= $(BUILD)/ppr_tile/final.v
CLUSTER_GATES ?= $(BUILD)/ppr_cluster/final.v
GATESIM := $(BUILD)/gatesim

.PHONY: gatesim-placed scan-shift reset-xsim test-scan-shift test-reset-xsim

gatesim-placed:
	@mkdir -p $(GATESIM)
	ODB=$(BUILD)/ppr_tile/3_place.odb OUT=$(GATESIM)/ppr_tile_placed.v $(OPENROAD) scripts/write_netlist.tcl
	if [ -f $(BUILD)/ppr_cluster/3_place.odb ]; then \
	  ODB=$(BUILD)/ppr_cluster/3_place.odb OUT=$(GATESIM)/ppr_cluster_placed.v $(OPENROAD) scripts/write_netlist.tcl; fi

scan-shift:
	scripts/scan_shift.sh ppr_tile $(TILE_GATES)
	scripts/scan_shift.sh ppr_cluster $(CLUSTER_GATES) $(TILE_GATES)

reset-xsim:
	scripts/reset_xsim.sh ppr_cluster rtl
	scripts/reset_xsim.sh ppr_tile $(TILE_GATES)
	scripts/reset_xsim.sh ppr_cluster $(CLUSTER_GATES) $(TILE_GATES)

# Each bad input must fail, and on the chain or output that it breaks.
# gatesim_failure CASE REASON COMMAND
define gatesim_failure
	@mkdir -p $(GATESIM)/tests
	@if CASE=tests/cases/$(1) $(3) > $(GATESIM)/tests/$(basename $(1)).log 2>&1; then \
	  echo "$(1): the check passed a bad input"; exit 1; fi; \
	if grep -q -e "$(2)" $(GATESIM)/tests/$(basename $(1)).log; then echo "$(1): failed as expected ($(2))"; \
	else echo "$(1): failed for another reason"; tail -n 5 $(GATESIM)/tests/$(basename $(1)).log; exit 1; fi
endef

test-scan-shift:
	$(call gatesim_failure,scan_shift_si_tied.edit,^5 .*FAIL,scripts/scan_shift.sh ppr_tile $(TILE_GATES))
	$(call gatesim_failure,scan_shift_se_low.edit,^2 .*FAIL,scripts/scan_shift.sh ppr_tile $(TILE_GATES))

test-reset-xsim:
	$(call gatesim_failure,reset_xsim_desc_valid_loop.edit,RESET desc_valid unknown,scripts/reset_xsim.sh ppr_tile $(TILE_GATES))
	$(call gatesim_failure,reset_xsim_pending_count.patch,RESET cfg_out_valid unknown,scripts/reset_xsim.sh ppr_cluster rtl)

# Every level from its sources to GDS, the sign-off command on each, then
# the project's own checks on the final netlists and sign-off's outputs.
# Every step runs, so that one run lists every miss; the target fails if
# any of them failed. The floorplan check follows the build, so that the
# cluster is placed when it runs, and the tile's sign-off comes before the
# cluster's, whose levels check reads the tile's report. Each step is a
# make of its own, since make -n runs a line that calls make and would
# otherwise start the sign-off command.
signoff: all
	status=0; \
	$(MAKE) check-floorplan || status=1; \
	$(MAKE) test-cluster-chains || status=1; \
	$(MAKE) signoff-ppr_tile || status=1; \
	$(MAKE) signoff-ppr_cluster || status=1; \
	$(MAKE) -k scan-shift reset-xsim analysis || status=1; \
	exit $$status

.PHONY: signoff-ppr_tile signoff-ppr_cluster
signoff-ppr_tile signoff-ppr_cluster:
	signoff run signoff/$(@:signoff-%=%).toml

clean:
	rm -rf $(BUILD)/ppr_tile $(BUILD)/ppr_cluster

# testbench runs on the RTL; the test command of CI
.PHONY: test
test:
	scripts/run_bench.sh

# Hand-off views of both levels from their final databases, which this
# target reads and never builds. The cluster's sign-off record must list
# the tile views and the cluster layout that are handed off;
# HANDOFF_RECORD= leaves that comparison out, and the manifests say so.
HANDOFF ?= $(BUILD)/handoff
HANDOFF_SOURCE ?= $(BUILD)
HANDOFF_RECORD ?= $(SIGNOFF_OUT)/ppr_cluster/report.json

.PHONY: handoff test-handoff

handoff:
	HANDOFF=$(HANDOFF) HANDOFF_SOURCE=$(HANDOFF_SOURCE) HANDOFF_RECORD=$(HANDOFF_RECORD) tclsh scripts/handoff.tcl

test-handoff:
	$(call expect_failure,handoff_no_database,FAIL: tests/cases/handoff_no_database/ppr_cluster/final.odb is missing,\
	  HANDOFF=$(ANALYSIS)/tests/handoff HANDOFF_SOURCE=tests/cases/handoff_no_database HANDOFF_RECORD= tclsh scripts/handoff.tcl)
	$(call expect_failure,handoff_record,FAIL: $(BUILD)/ppr_tile/ppr_tile.lef is not the file,\
	  HANDOFF=$(ANALYSIS)/tests/handoff HANDOFF_SOURCE=$(BUILD) HANDOFF_RECORD=tests/cases/handoff_record.json tclsh scripts/handoff.tcl)
