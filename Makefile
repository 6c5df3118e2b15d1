# ============================================================================
# Makefile
# Snapshot engine platform, flow and checks
# ============================================================================

SHELL := /bin/bash

# ============================================================================
# Settings
# ============================================================================

PROJECT_ROOT   := $(CURDIR)
BUILD_DIR      := $(PROJECT_ROOT)/build
FLOW_HOME      ?= /opt/orfs/flow
PLATFORM_DIR   := $(BUILD_DIR)/platform/asap7
FLOW_DIR       := $(BUILD_DIR)/flow
STAMP_DIR      := $(FLOW_DIR)/stamps
RESULTS_DIR    := $(FLOW_DIR)/results/asap7/snapshot_engine/base
REPORTS_DIR    := $(FLOW_DIR)/reports/asap7/snapshot_engine/base
LOG_DIR        := $(FLOW_DIR)/logs/asap7/snapshot_engine/base

# Threads for one flow run. Give 4 when two runs go side by side.
NUM_CORES      ?= 8
ORDER_DEPTH    ?=

RTL_FILES      ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
TOP_PARAMS     := $(if $(ORDER_DEPTH),ORDER_DEPTH $(ORDER_DEPTH))

# The platform overwrites DONT_USE_CELLS, so it is given here. SDF and ICG
# cells are allowed, DFFHQx4 is barred because it has no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk WORK_HOME=$(FLOW_DIR) \
       PROJECT_ROOT=$(PROJECT_ROOT) BUILD_DIR=$(BUILD_DIR) \
       RTL_FILES="$(RTL_FILES)" TOP_PARAMS="$(TOP_PARAMS)" \
       DONT_USE_CELLS="$(DONT_USE_CELLS)" NUM_CORES=$(NUM_CORES)

OPENROAD = openroad -exit -no_splash -no_init -threads $(NUM_CORES)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# build/ outlives checkouts, so a stage reruns when the content of its
# inputs changes, never for a date. STAGE.hash is rewritten only when the
# files (2), the words (3) or the sections of flow/config.mk whose titles
# begin with the words in (4) differ from the last run, and STAGE.done
# follows it. The stage before is finished first, because its stamp is one
# of the inputs. A section title is the line between two rules, so comments
# inside a section stay part of it.
define hash_inputs
	@mkdir -p $(STAMP_DIR)
	@( set -e; sha256sum $(2) | sed 's|$(PROJECT_ROOT)/||'; \
	   echo "settings: $(3)"; \
	   for section in $(4); do \
	       awk -v title="# $$section" '/^# =+$$/ { ruled = !ruled; next } ruled { keep = (index($$0, title) == 1) } keep' flow/config.mk; \
	   done ) > $(STAMP_DIR)/$(1).hash.new
	@if cmp -s $(STAMP_DIR)/$(1).hash.new $(STAMP_DIR)/$(1).hash; then \
	     rm $(STAMP_DIR)/$(1).hash.new; \
	 else \
	     mv $(STAMP_DIR)/$(1).hash.new $(STAMP_DIR)/$(1).hash; echo "$(1): inputs changed"; \
	 fi
endef

.PHONY: FORCE
FORCE:

# ============================================================================
# Platform
# ============================================================================

.PHONY: platform
platform: $(STAMP_DIR)/platform.done

$(STAMP_DIR)/platform.hash: FORCE
	$(call hash_inputs,platform,scripts/memory_setup.tcl $(FLOW_HOME)/platforms/asap7/config.mk,$(FLOW_HOME))

$(STAMP_DIR)/platform.done: $(STAMP_DIR)/platform.hash
	tclsh scripts/memory_setup.tcl $(FLOW_HOME)/platforms/asap7 $(PLATFORM_DIR)
	tclsh scripts/check_withdrawn.tcl -platform $(PLATFORM_DIR)
	cp $< $@

# ============================================================================
# Synthesis
# ============================================================================

.PHONY: synth
synth: $(STAMP_DIR)/synth.done

$(STAMP_DIR)/synth.hash: FORCE $(STAMP_DIR)/platform.done
	$(call hash_inputs,synth,$(RTL_FILES) $(STAMP_DIR)/platform.done,$(TOP_PARAMS) $(DONT_USE_CELLS),Design Synthesis)

$(STAMP_DIR)/synth.done: $(STAMP_DIR)/synth.hash $(STAMP_DIR)/platform.done
	rm -f $(RESULTS_DIR)/1_* $(RESULTS_DIR)/clock_period.txt
	export TMPDIR=/tmp; $(ORFS) do-yosys-canonicalize do-yosys
	tclsh scripts/check_withdrawn.tcl $(RESULTS_DIR)/1_2_yosys.v
	tclsh flow/snapshot_engine/cell_count.tcl $(RESULTS_DIR)/1_2_yosys.v $(REPORTS_DIR)/synth_cells.rpt
	cp $< $@

# ============================================================================
# Floorplan
# ============================================================================

FLOORPLAN_INPUTS = constraints/snapshot_engine.sdc \
                   flow/snapshot_engine/core_size.tcl flow/snapshot_engine/pins.tcl \
                   flow/snapshot_engine/scan_swap.tcl flow/snapshot_engine/macros.tcl \
                   flow/snapshot_engine/pdn.tcl

.PHONY: floorplan
floorplan: $(STAMP_DIR)/floorplan.done

$(STAMP_DIR)/floorplan.hash: FORCE $(STAMP_DIR)/synth.done
	$(call hash_inputs,floorplan,$(FLOORPLAN_INPUTS) $(STAMP_DIR)/synth.done,,Design Floorplan)

# The constraints are read afresh here, so a change to them reruns the
# flow from the netlist without a new synthesis.
$(STAMP_DIR)/floorplan.done: $(STAMP_DIR)/floorplan.hash $(STAMP_DIR)/synth.done
	rm -f $(RESULTS_DIR)/1_synth.* $(RESULTS_DIR)/2_* $(RESULTS_DIR)/3_*
	cp constraints/snapshot_engine.sdc $(RESULTS_DIR)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	cp $< $@

# ============================================================================
# Placement
# ============================================================================

.PHONY: place global-place
place: $(STAMP_DIR)/place.done $(REPORTS_DIR)/timing_3_3_place_gp.rpt $(REPORTS_DIR)/timing_3_5_place_dp.rpt
global-place: $(STAMP_DIR)/global_place.done $(REPORTS_DIR)/timing_3_3_place_gp.rpt

$(STAMP_DIR)/global_place.hash: FORCE $(STAMP_DIR)/floorplan.done
	$(call hash_inputs,global_place,flow/snapshot_engine/scan_stitch.tcl flow/snapshot_engine/supply_connect.tcl flow/snapshot_engine/place_repair.tcl $(STAMP_DIR)/floorplan.done,,Design Placement)

$(STAMP_DIR)/global_place.done: $(STAMP_DIR)/global_place.hash $(STAMP_DIR)/floorplan.done
	rm -f $(RESULTS_DIR)/3_*
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $< $@

$(STAMP_DIR)/place.done: $(STAMP_DIR)/global_place.done
	rm -f $(RESULTS_DIR)/3_4_* $(RESULTS_DIR)/3_5_* $(RESULTS_DIR)/3_place.*
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	cp $< $@

# ----------------------------------------------------------------------------
# Timing reports
# ----------------------------------------------------------------------------

# Slack, SLVT share and the worst paths of a stage, in the flow's view and
# with scan_en held at 0 as in sign-off's func mode.
$(REPORTS_DIR)/timing_%.rpt: flow/snapshot_engine/timing_report.tcl
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/snapshot_engine/timing_report.tcl \
	    RUN_LOG_NAME_STEM=timing_$* TIMING_STAGE=$*
	test -s $@

$(REPORTS_DIR)/timing_3_3_place_gp.rpt: $(STAMP_DIR)/global_place.done
$(REPORTS_DIR)/timing_3_5_place_dp.rpt: $(STAMP_DIR)/place.done

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------

# doc/figures/placement.png is generated here and committed.
.PHONY: placement-image
placement-image: $(STAMP_DIR)/place.done
	IMAGE_ODB=$(RESULTS_DIR)/3_place.odb IMAGE_BOXES=$(REPORTS_DIR)/placement.boxes \
	    $(OPENROAD) flow/snapshot_engine/layout_image.tcl
	$${PYTHON_EXE:-python3} flow/snapshot_engine/layout_image.py $(REPORTS_DIR)/placement.boxes doc/figures/placement.png 800

# ============================================================================
# Clock tree
# ============================================================================

# Both corners from the tree on. Synthesis and placement keep the slow
# corner alone, so CORNERS reaches only these stages.
CORNERS        := slow fast
ORFS_CORNERS    = $(ORFS) CORNERS="$(CORNERS)"
CTS_INPUTS     := flow/snapshot_engine/clock.tcl flow/snapshot_engine/post_cts.tcl \
                  flow/snapshot_engine/scan_reorder.tcl \
                  constraints/snapshot_engine.sdc

.PHONY: cts
cts: $(STAMP_DIR)/cts.done

$(STAMP_DIR)/cts.hash: FORCE $(STAMP_DIR)/place.done
	$(call hash_inputs,cts,$(CTS_INPUTS) $(STAMP_DIR)/place.done,$(CORNERS),Clock)

$(STAMP_DIR)/cts.done: $(STAMP_DIR)/cts.hash $(STAMP_DIR)/place.done
	rm -f $(RESULTS_DIR)/4_* $(RESULTS_DIR)/5_* $(RESULTS_DIR)/6_*
	$(ORFS_CORNERS) do-cts
	cp $< $@

# ============================================================================
# Routing
# ============================================================================

.PHONY: global-route route
global-route: $(STAMP_DIR)/global_route.done
route: $(STAMP_DIR)/route.done

$(STAMP_DIR)/global_route.hash: FORCE $(STAMP_DIR)/cts.done
	$(call hash_inputs,global_route,flow/snapshot_engine/global_route.tcl flow/snapshot_engine/parasitics.tcl \
	    flow/snapshot_engine/post_global_route.tcl flow/snapshot_engine/leaf_balance.tcl $(STAMP_DIR)/cts.done,,Global)

$(STAMP_DIR)/global_route.done: $(STAMP_DIR)/global_route.hash $(STAMP_DIR)/cts.done
	rm -f $(RESULTS_DIR)/5_* $(RESULTS_DIR)/6_*
	$(ORFS_CORNERS) do-5_1_grt
	cp $< $@

$(STAMP_DIR)/route.hash: FORCE $(STAMP_DIR)/global_route.done
	$(call hash_inputs,route,$(STAMP_DIR)/global_route.done,,Detailed)

$(STAMP_DIR)/route.done: $(STAMP_DIR)/route.hash $(STAMP_DIR)/global_route.done
	rm -f $(RESULTS_DIR)/5_2_* $(RESULTS_DIR)/5_3_* $(RESULTS_DIR)/5_route.* $(RESULTS_DIR)/6_*
	$(ORFS_CORNERS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $< $@

# ============================================================================
# Finishing
# ============================================================================

# A new final database makes any earlier ECO stale, so its results go.
# ECO_SCOPE = grid changes the power grid alone (variant grid).
# ECO_SCOPE = repair adds the slow clock leaves and the slew, setup and
# hold repairs, and routes the nets that they touch again (variant repair).
# ECO_SCOPE = full also moves late port registers up the clock tree
# (variant eco). On run 16 the full scope left more hold and setup misses
# than the grid alone, through 17 port registers moved onto a branch net
# (runs/run18_eco.rst); the repair scope leaves them where they are.
ECO_SCOPE      ?= repair
ECO_VARIANT    := $(if $(filter full,$(ECO_SCOPE)),eco,$(ECO_SCOPE))
ECO_DIR        := $(FLOW_DIR)/results/asap7/snapshot_engine/$(ECO_VARIANT)

.PHONY: finish gds
finish gds: $(STAMP_DIR)/finish.done

$(STAMP_DIR)/finish.hash: FORCE $(STAMP_DIR)/route.done
	$(call hash_inputs,finish,flow/snapshot_engine/final.tcl $(STAMP_DIR)/route.done,,Finishing)

$(STAMP_DIR)/finish.done: $(STAMP_DIR)/finish.hash $(STAMP_DIR)/route.done
	rm -f $(RESULTS_DIR)/6_* $(STAMP_DIR)/eco.*
	rm -rf $(ECO_DIR)
	$(ORFS_CORNERS) do-finish do-gds
	test -s $(RESULTS_DIR)/6_final.gds
	cp $< $@

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------

# doc/figures/layout.png is generated here and committed.
.PHONY: layout-image
layout-image: $(STAMP_DIR)/finish.done
	IMAGE_ODB=$(FINAL_DIR)/6_final.odb IMAGE_BOXES=$(REPORTS_DIR)/layout.boxes \
	    $(OPENROAD) flow/snapshot_engine/layout_image.tcl
	$${PYTHON_EXE:-python3} flow/snapshot_engine/layout_image.py $(REPORTS_DIR)/layout.boxes doc/figures/layout.png 800

# ----------------------------------------------------------------------------
# Bump feed points
# ----------------------------------------------------------------------------

# The [power] sources of the sign-off configuration, printed for the M9
# straps of the final database and pasted into signoff/snapshot_engine.toml
# whenever the grid or the die changes.
.PHONY: bump-sources
bump-sources: $(STAMP_DIR)/eco.done
	@BUMP_ODB=$(FINAL_DIR)/6_final.odb openroad -exit -no_splash -no_init \
	    flow/snapshot_engine/bumps.tcl 2>&1 | grep -v '^bumps: '

# ============================================================================
# ECO
# ============================================================================

# Power grid, clock, slew, setup and hold repair on the routed block, timed
# with the finish stage's extraction. The result is a flow variant of its
# own.
# eco.tcl repairs and routes; then each round extracts its routed database
# (eco_extract.tcl) and repairs slew and capacitance on those wires
# (eco_slew.tcl), in sessions of their own, until a round finds no miss or
# the fourth, which writes 6_1_fill.odb.
SIGNOFF_DIR    := $(BUILD_DIR)/signoff/snapshot_engine

.PHONY: eco
eco: $(STAMP_DIR)/eco.done

$(STAMP_DIR)/eco.hash: FORCE $(STAMP_DIR)/finish.done
	$(call hash_inputs,eco,flow/snapshot_engine/eco.tcl flow/snapshot_engine/eco_grid.tcl flow/snapshot_engine/eco_clock.tcl \
	    flow/snapshot_engine/eco_extract.tcl flow/snapshot_engine/eco_slew.tcl \
	    flow/snapshot_engine/port_registers.tcl $(STAMP_DIR)/finish.done,$(ECO_SCOPE),ECO)

$(STAMP_DIR)/eco.done: $(STAMP_DIR)/eco.hash $(STAMP_DIR)/finish.done
	rm -rf $(ECO_DIR)
	$(ORFS_CORNERS) FLOW_VARIANT=$(ECO_VARIANT) ECO_SCOPE=$(ECO_SCOPE) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/snapshot_engine/eco.tcl \
	    RUN_LOG_NAME_STEM=eco ECO_SOURCE_DIR=$(RESULTS_DIR)
	if test ! -s $(ECO_DIR)/6_1_fill.odb; then \
	    for round in 1 2 3 4; do \
	        $(ORFS_CORNERS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/snapshot_engine/eco_extract.tcl \
	            RUN_LOG_NAME_STEM=eco_extract$$round ECO_ROUND=$$round || exit 1; \
	        $(ORFS_CORNERS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/snapshot_engine/eco_slew.tcl \
	            RUN_LOG_NAME_STEM=eco_slew$$round ECO_ROUND=$$round || exit 1; \
	        if test -s $(ECO_DIR)/6_1_fill.odb; then break; fi; \
	        test -s $(ECO_DIR)/eco_route$$((round + 1)).odb || exit 1; \
	    done; \
	fi
	test -s $(ECO_DIR)/6_1_fill.odb
	$(ORFS_CORNERS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds
	test -s $(ECO_DIR)/6_final.gds
	cp $< $@

# The ECO's database once it exists, else the base flow's.
FINAL_DIR       = $(if $(wildcard $(STAMP_DIR)/eco.done),$(ECO_DIR),$(RESULTS_DIR))
FINAL_VARIANT   = $(if $(wildcard $(STAMP_DIR)/eco.done),$(ECO_VARIANT),base)

# ============================================================================
# Hand-off views
# ============================================================================

# Views of the final database. HANDOFF_SOURCE given on the command line
# names another flow results folder, which is then taken as it stands.
# Each Liberty is written in a session with its corner alone, each mode's
# SDC in a session of its own (flow/snapshot_engine/handoff.tcl).
HANDOFF_DIR       ?= $(BUILD_DIR)/handoff
HANDOFF_SOURCE    ?= $(FINAL_DIR)
HANDOFF_VARIANT   ?= $(FINAL_VARIANT)
HANDOFF_SPEF_DIR  ?= $(SIGNOFF_DIR)/parasitics
HANDOFF_BUILD     := $(if $(filter command line,$(origin HANDOFF_SOURCE)),,$(STAMP_DIR)/eco.done)
HANDOFF_VIEWS     := gds def lef v _stub.v _slow.lib _fast.lib _SS.spef _FF.spef _func.sdc _shift.sdc

# $(1) corner, $(2) parasitics, $(3) view: model, func or shift
define handoff_session
	$(ORFS) CORNERS=$(1) FLOW_VARIANT=$(HANDOFF_VARIANT) run \
	    RUN_SCRIPT=$(PROJECT_ROOT)/flow/snapshot_engine/handoff.tcl RUN_LOG_NAME_STEM=handoff_$(3)_$(1) \
	    HANDOFF_SOURCE_DIR=$(HANDOFF_SOURCE) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_VIEW=$(3) \
	    HANDOFF_SPEF=$(HANDOFF_DIR)/snapshot_engine_$(2).spef
endef

.PHONY: handoff
handoff: $(HANDOFF_BUILD)
	@test -s $(HANDOFF_SOURCE)/6_final.odb || { echo "handoff: no final database in $(HANDOFF_SOURCE)"; exit 1; }
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)

	@# Sign-off's parasitics of each corner, else the flow's extraction
	for tag in SS FF; do \
	    spef=$(HANDOFF_SPEF_DIR)/$$tag.spef; \
	    test -s $$spef || spef=$(HANDOFF_SOURCE)/6_final.spef; \
	    echo "handoff: $$tag parasitics from $$spef"; \
	    cp $$spef $(HANDOFF_DIR)/snapshot_engine_$$tag.spef || exit 1; \
	done

	$(call handoff_session,slow,SS,model)
	$(call handoff_session,fast,FF,model)
	$(call handoff_session,slow,SS,func)
	$(call handoff_session,slow,SS,shift)
	cp $(HANDOFF_SOURCE)/6_final.gds $(HANDOFF_DIR)/snapshot_engine.gds
	cp $(HANDOFF_SOURCE)/6_final.v $(HANDOFF_DIR)/snapshot_engine.v

	@ls -l $(HANDOFF_DIR)
	@for view in $(HANDOFF_VIEWS); do \
	    file=$(HANDOFF_DIR)/snapshot_engine$$(case $$view in _*) echo $$view;; *) echo .$$view;; esac); \
	    test -s $$file || { echo "handoff: no $$file"; exit 1; }; \
	done
	tclsh scripts/check_withdrawn.tcl $(addprefix $(HANDOFF_DIR)/snapshot_engine,.gds .def .lef .v _stub.v _slow.lib _fast.lib)

# ----------------------------------------------------------------------------
# Hand-off check
# ----------------------------------------------------------------------------

# The abstract is placed in a test die by OpenROAD, and each corner's
# Liberty is linked through the stub in OpenSTA and held to the port timing
# of the final database with that corner's parasitics. Outside CI.
HANDOFF_CHECK_DIR ?= $(BUILD_DIR)/handoff_check
HANDOFF_ODB       ?= $(HANDOFF_SOURCE)/6_final.odb

# The sessions' faults are left to handoff_check.tcl, which fails on a
# missing or unreadable report.
# $(1) views, $(2) output folder
define handoff_check_run
	@test -s $(HANDOFF_ODB) || { echo "handoff-check: no database '$(HANDOFF_ODB)'"; exit 1; }
	rm -rf $(2)
	mkdir -p $(2)
	HANDOFF_LEF=$(1)/snapshot_engine.lef HANDOFF_REPORT=$(2)/abstract.rpt PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(SCRIPT_OPENROAD) scripts/handoff_abstract.tcl > $(2)/abstract.log 2>&1 || true
	for corner in slow:SS fast:FF; do \
	    name=$${corner%:*}; tag=$${corner#*:}; \
	    spef=$(HANDOFF_SPEF_DIR)/$$tag.spef; \
	    test -s $$spef || spef=$(HANDOFF_SOURCE)/6_final.spef; \
	    PORT_SOURCE=layout PORT_CORNER=$$name PORT_TABLE=$(2)/layout_$$name.txt PLATFORM_DIR=$(PLATFORM_DIR) \
	        PORT_ODB=$(HANDOFF_ODB) PORT_SPEF=$$spef \
	        $(SCRIPT_OPENROAD) scripts/handoff_ports.tcl > $(2)/layout_$$name.log 2>&1; \
	    PORT_SOURCE=model PORT_CORNER=$$name PORT_TABLE=$(2)/model_$$name.txt \
	        PORT_LIBERTY=$(1)/snapshot_engine_$$name.lib PORT_STUB=$(1)/snapshot_engine_stub.v \
	        PORT_WRAPPER=$(2)/handoff_top.v sta -no_splash -exit scripts/handoff_ports.tcl > $(2)/model_$$name.log 2>&1; \
	done; true
	tclsh scripts/handoff_check.tcl $(2) > $(2)/handoff_check.rpt; status=$$?; cat $(2)/handoff_check.rpt; exit $$status
endef

.PHONY: handoff-check test-handoff-check
handoff-check:
	$(call handoff_check_run,$(HANDOFF_DIR),$(HANDOFF_CHECK_DIR))

# A slow model written with the input driving cells left in must fail the
# check on its clock-to-output times. The other views are the good ones.
HANDOFF_TEST_DIR  ?= $(BUILD_DIR)/handoff_test

test-handoff-check:
	@test -s $(HANDOFF_DIR)/snapshot_engine_SS.spef || { echo "test-handoff-check: no views in $(HANDOFF_DIR)"; exit 1; }
	rm -rf $(HANDOFF_TEST_DIR)/views
	mkdir -p $(HANDOFF_TEST_DIR)/views
	for view in $(HANDOFF_VIEWS); do \
	    ln -s $(HANDOFF_DIR)/snapshot_engine$$(case $$view in _*) echo $$view;; *) echo .$$view;; esac) $(HANDOFF_TEST_DIR)/views/; \
	done
	rm $(HANDOFF_TEST_DIR)/views/snapshot_engine_slow.lib
	$(ORFS) CORNERS=slow FLOW_VARIANT=$(HANDOFF_VARIANT) run \
	    RUN_SCRIPT=$(PROJECT_ROOT)/tests/cases/handoff_driver.tcl RUN_LOG_NAME_STEM=handoff_driver_slow \
	    HANDOFF_SOURCE_DIR=$(HANDOFF_SOURCE) HANDOFF_DIR=$(HANDOFF_TEST_DIR)/views \
	    HANDOFF_SPEF=$(HANDOFF_DIR)/snapshot_engine_SS.spef
	@if $(MAKE) --no-print-directory handoff-check HANDOFF_DIR=$(HANDOFF_TEST_DIR)/views \
	     HANDOFF_CHECK_DIR=$(HANDOFF_TEST_DIR)/check; then \
	     echo "test-handoff-check: the check passed a model with the driving cells"; exit 1; \
	 fi
	@grep -Eq "^FAIL slow clock to output late: [0-9]+$$" $(HANDOFF_TEST_DIR)/check/handoff_check.rpt \
	     || { echo "test-handoff-check: the slow clock-to-output times were not failed"; exit 1; }
	@echo "test-handoff-check: failed on the model with the driving cells, as it must"

# ============================================================================
# Sign-off
# ============================================================================

# CI can't record, so it passes SIGNOFF_ARGS empty.
SIGNOFF_ARGS   ?= --record

# Every check runs even when one before it fails, and the target fails if
# any did. The sign-off command has a line of its own, so that make -n
# prints it instead of running it.
SIGNOFF_FAILED := $(BUILD_DIR)/signoff_failed.txt

.PHONY: signoff
signoff: $(STAMP_DIR)/eco.done
	@rm -f $(SIGNOFF_FAILED)
	signoff run signoff/snapshot_engine.toml -D variant=$(FINAL_VARIANT) $(SIGNOFF_ARGS) || echo signoff >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory check-withdrawn || echo check-withdrawn >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory check-floorplan CHECK_ODB=$(FINAL_DIR)/6_final.odb || echo check-floorplan >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory scan-shift NETLIST_ODB=$(FINAL_DIR)/6_final.odb || echo scan-shift >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory reset-x NETLIST_ODB=$(FINAL_DIR)/6_final.odb || echo reset-x >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory clock-report CLOCK_ODB=$(FINAL_DIR)/6_final.odb \
	    CLOCK_SPEF=$(SIGNOFF_DIR)/parasitics/SS.spef || echo clock-report >> $(SIGNOFF_FAILED)
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "signoff: failed: $$(tr '\n' ' ' < $(SIGNOFF_FAILED))"; exit 1; fi

# Short excerpts of the last sign-off and of the global route for runs/
# (worst paths at SS and FF, clock and slew items, congestion). RUN_LABEL
# names the run, for example RUN_LABEL="Run 21".
.PHONY: run-excerpts
run-excerpts:
	@test -n "$(RUN_LABEL)" || { echo "run-excerpts: give RUN_LABEL"; exit 1; }
	$${PYTHON_EXE:-python3} scripts/run_excerpts.py $(SIGNOFF_DIR) $(LOG_DIR)/5_1_grt.log "$(RUN_LABEL)" \
	    runs/route_timing.txt runs/route_congestion.txt

# ============================================================================
# Checks
# ============================================================================

.PHONY: check-withdrawn test-check-withdrawn check-floorplan test-check-floorplan ci-flow test-ci-flow

check-withdrawn: $(STAMP_DIR)/synth.done
	tclsh scripts/check_withdrawn.tcl -platform $(PLATFORM_DIR) $(RESULTS_DIR)/1_2_yosys.v \
	    $(wildcard $(FINAL_DIR)/6_final.v $(FINAL_DIR)/6_final.gds)
	$(if $(wildcard $(RESULTS_DIR)/3_place.odb),WITHDRAWN_CHECK_ARGS="$(RESULTS_DIR)/3_place.odb $(wildcard $(FINAL_DIR)/6_final.odb)" $(OPENROAD) scripts/check_withdrawn.tcl)

# The hand-written netlist names the withdrawn macro, so the check must fail.
test-check-withdrawn:
	@if tclsh scripts/check_withdrawn.tcl tests/cases/withdrawn_macro.v; then \
	     echo "test-check-withdrawn: the check passed a netlist with the withdrawn macro"; exit 1; \
	 else \
	     echo "test-check-withdrawn: failed on the bad netlist, as it must"; \
	 fi

# The placed database by default; make signoff gives the final one, with the
# floorplan database beside the placed one for the starting utilization.
CHECK_ODB      ?= $(RESULTS_DIR)/3_place.odb

check-floorplan: $(STAMP_DIR)/place.done
	CHECK_ODB=$(CHECK_ODB) CHECK_FLOORPLAN_ODB=$(RESULTS_DIR)/2_1_floorplan.odb \
	    CHECK_REPORT=$(REPORTS_DIR)/check_floorplan.rpt $(OPENROAD) scripts/check_floorplan.tcl

# A copy of the placed database with one directory macro turned by 90
# degrees must fail the check.
test-check-floorplan: $(STAMP_DIR)/place.done
	mkdir -p $(FLOW_DIR)/tests
	SOURCE_ODB=$(RESULTS_DIR)/3_place.odb TARGET_ODB=$(FLOW_DIR)/tests/rotated.odb \
	    $(OPENROAD) tests/cases/rotate_macro.tcl
	@if CHECK_ODB=$(FLOW_DIR)/tests/rotated.odb CHECK_REPORT=$(FLOW_DIR)/tests/check_floorplan.rpt \
	     CHECK_FLOORPLAN_ODB=$(RESULTS_DIR)/2_1_floorplan.odb \
	     $(OPENROAD) scripts/check_floorplan.tcl; then \
	     echo "test-check-floorplan: the check passed a rotated macro"; exit 1; \
	 else \
	     grep -q "FAIL orientation" $(FLOW_DIR)/tests/check_floorplan.rpt; \
	     echo "test-check-floorplan: failed on the rotated macro, as it must"; \
	 fi

# Through global placement, then fail on an unconstrained endpoint, an
# unmatched constraint, an illegal macro or an unconnected supply.
ci-flow: $(STAMP_DIR)/global_place.done
	rm -f $(REPORTS_DIR)/flow_checks.rpt
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/snapshot_engine/flow_checks.tcl \
	    RUN_LOG_NAME_STEM=flow_checks CHECK_STAGE=3_3_place_gp
	@test -s $(REPORTS_DIR)/flow_checks.rpt || { echo "ci-flow: no flow check report"; exit 1; }
	@cat $(REPORTS_DIR)/flow_checks.rpt
	@tail -1 $(REPORTS_DIR)/flow_checks.rpt | grep -q "^RESULT PASS$$"

# The same checks on the committed SDC plus a constraint on a missing port
# must fail.
test-ci-flow: $(STAMP_DIR)/global_place.done
	mkdir -p $(FLOW_DIR)/tests
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/snapshot_engine/flow_checks.tcl \
	    RUN_LOG_NAME_STEM=flow_checks_test CHECK_STAGE=3_3_place_gp \
	    BLOCK_SDC=$(PROJECT_ROOT)/tests/cases/unmatched_constraint.sdc \
	    CHECK_REPORT=$(FLOW_DIR)/tests/flow_checks.rpt
	@grep -q "^FAIL constraints that match nothing" $(FLOW_DIR)/tests/flow_checks.rpt || \
	    { echo "test-ci-flow: the unmatched constraint went unnoticed"; exit 1; }
	@echo "test-ci-flow: failed on the unmatched constraint, as it must"

# ============================================================================
# Protocol models
# ============================================================================

include model/model.mk

# ============================================================================
# Own sign-off scripts
# ============================================================================

SCRIPT_DIR       := $(BUILD_DIR)/scripts
SCRIPT_OPENROAD   = openroad -exit -no_splash -no_init -threads 2
KIT_VERILOG      := $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS       = $(SCRIPT_DIR)/cells/asap7_wrappers.v $(wildcard $(KIT_VERILOG)/asap7sc7p5t_*_RVT_*.v) $(KIT_VERILOG)/empty.v
MACRO_MODELS     := sim/fakeram_256x64.v sim/fakeregfile_128x64.v

# The final database once it exists, else the placed one.
NETLIST_ODB      ?= $(lastword $(wildcard $(RESULTS_DIR)/3_place.odb $(RESULTS_DIR)/6_final.odb))
CLOCK_ODB        ?= $(RESULTS_DIR)/4_cts.odb
CLOCK_MODES      ?= func shift
CLOCK_SPEF       ?=
CLOCK_TEST_ODB   ?= $(RESULTS_DIR)/3_place.odb

.PHONY: scan-shift test-scan-shift reset-x test-reset-x clock-report test-clock-report \
        clock-branches test-clock-branches hold-report test-hold-report

$(SCRIPT_DIR)/cells/asap7_wrappers.v: scripts/sim_cells.tcl $(KIT_VERILOG)/empty.v
	tclsh scripts/sim_cells.tcl wrappers $(KIT_VERILOG) $@

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

# $(1) database, $(2) output folder
define scan_shift_run
	@test -f "$(1)" || { echo "scan-shift: no database '$(1)'"; exit 1; }
	mkdir -p $(2)
	NETLIST_ODB=$(1) NETLIST_VERILOG=$(2)/snapshot_engine.v $(SCRIPT_OPENROAD) scripts/write_netlist.tcl
	SCAN_ODB=$(1) SCAN_REPORT=$(REPORTS_DIR)/scan_chains.rpt SCAN_TABLE=$(2)/chains.hex \
	    SCAN_SUMMARY=$(2)/chains.rpt $(SCRIPT_OPENROAD) scripts/scan_chains.tcl
	iverilog -g2005 -s scan_shift_tb -o $(2)/scan_shift.vvp tests/scan_shift_tb.v \
	    $(2)/snapshot_engine.v $(MACRO_MODELS) $(CELL_MODELS) 2> $(2)/iverilog.log \
	    || { cat $(2)/iverilog.log; exit 1; }
	cd $(2) && timeout 600 vvp -n scan_shift.vvp > scan_shift.log
	@cat $(2)/chains.rpt
	@grep -E "^(chain|RESULT)" $(2)/scan_shift.log
endef

scan-shift: $(SCRIPT_DIR)/cells/asap7_wrappers.v
	$(call scan_shift_run,$(NETLIST_ODB),$(SCRIPT_DIR)/scan)
	@grep -q "^RESULT PASS" $(SCRIPT_DIR)/scan/scan_shift.log

# The scan inputs of chains 4 and 9 are swapped in a copy of the database,
# and the flush must fail on those two chains and no other.
test-scan-shift: $(SCRIPT_DIR)/cells/asap7_wrappers.v
	mkdir -p $(SCRIPT_DIR)/scan_test
	SOURCE_ODB=$(NETLIST_ODB) TARGET_ODB=$(SCRIPT_DIR)/scan_test/swapped.odb \
	    SCAN_REPORT=$(REPORTS_DIR)/scan_chains.rpt $(SCRIPT_OPENROAD) tests/cases/scan_chain_swap.tcl
	$(call scan_shift_run,$(SCRIPT_DIR)/scan_test/swapped.odb,$(SCRIPT_DIR)/scan_test)
	@if grep -q "^RESULT PASS" $(SCRIPT_DIR)/scan_test/scan_shift.log; then \
	     echo "test-scan-shift: the flush passed swapped chains"; exit 1; \
	 fi
	@grep -Eq "^chain +4 .*FAIL" $(SCRIPT_DIR)/scan_test/scan_shift.log \
	     && grep -Eq "^chain +9 .*FAIL" $(SCRIPT_DIR)/scan_test/scan_shift.log \
	     && grep -q "^RESULT FAIL 2 of 16 chains" $(SCRIPT_DIR)/scan_test/scan_shift.log \
	     || { echo "test-scan-shift: not exactly chains 4 and 9 failed"; exit 1; }
	@echo "test-scan-shift: failed on the swapped chains, as it must"

# ----------------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------------

# $(1) run name, $(2) design files
define reset_x_run
	iverilog -g2005 -s reset_x_tb -o $(SCRIPT_DIR)/reset_x/$(1).vvp tests/reset_x_tb.v \
	    $(2) $(MACRO_MODELS) 2> $(SCRIPT_DIR)/reset_x/$(1).iverilog.log \
	    || { cat $(SCRIPT_DIR)/reset_x/$(1).iverilog.log; exit 1; }
	cd $(SCRIPT_DIR)/reset_x && timeout 120 vvp -n $(1).vvp > $(1).log
	@grep -E "FAIL|^RESULT" $(SCRIPT_DIR)/reset_x/$(1).log | sed "s/^/$(1): /"
endef

# The RTL runs with a behavioural clock gate, the netlist with the kit's.
reset-x: $(SCRIPT_DIR)/cells/asap7_wrappers.v
	@test -f "$(NETLIST_ODB)" || { echo "reset-x: no database '$(NETLIST_ODB)'"; exit 1; }
	mkdir -p $(SCRIPT_DIR)/reset_x
	tclsh scripts/sim_cells.tcl icg ICGx1_ASAP7_75t_L $(SCRIPT_DIR)/reset_x/icg.v
	$(call reset_x_run,rtl,$(RTL_FILES) $(SCRIPT_DIR)/reset_x/icg.v)
	NETLIST_ODB=$(NETLIST_ODB) NETLIST_VERILOG=$(SCRIPT_DIR)/reset_x/snapshot_engine.v \
	    $(SCRIPT_OPENROAD) scripts/write_netlist.tcl
	$(call reset_x_run,netlist,$(SCRIPT_DIR)/reset_x/snapshot_engine.v $(CELL_MODELS))
	@grep -q "^RESULT PASS" $(SCRIPT_DIR)/reset_x/rtl.log
	@grep -q "^RESULT PASS" $(SCRIPT_DIR)/reset_x/netlist.log

# A copy of the RTL whose response queue keeps out_valid through reset must
# fail on rsp_valid.
test-reset-x:
	mkdir -p $(SCRIPT_DIR)/reset_x
	tclsh scripts/sim_cells.tcl icg ICGx1_ASAP7_75t_L $(SCRIPT_DIR)/reset_x/icg.v
	tclsh tests/cases/reset_removed.tcl rtl/response_queue.v $(SCRIPT_DIR)/reset_x/broken/response_queue.v
	$(call reset_x_run,broken,$(filter-out %/response_queue.v,$(RTL_FILES)) \
	    $(SCRIPT_DIR)/reset_x/broken/response_queue.v $(SCRIPT_DIR)/reset_x/icg.v)
	@if grep -q "^RESULT PASS" $(SCRIPT_DIR)/reset_x/broken.log; then \
	     echo "test-reset-x: the check passed a queue without its reset"; exit 1; \
	 fi
	@grep -Eq "^rsp_valid +FAIL" $(SCRIPT_DIR)/reset_x/broken.log \
	     || { echo "test-reset-x: rsp_valid was not failed"; exit 1; }
	@echo "test-reset-x: failed on rsp_valid, as it must"

# ----------------------------------------------------------------------------
# Clock skew and insertion delay
# ----------------------------------------------------------------------------

clock-report:
	@test -f "$(CLOCK_ODB)" || { echo "clock-report: no database '$(CLOCK_ODB)'"; exit 1; }
	mkdir -p $(SCRIPT_DIR)/clock
	for mode in $(CLOCK_MODES); do for corner in slow fast; do \
	    CLOCK_ODB=$(CLOCK_ODB) CLOCK_MODE=$$mode CLOCK_SDC=constraints/$$mode.sdc CLOCK_SPEF=$(CLOCK_SPEF) \
	    CLOCK_CORNER=$$corner CLOCK_REPORT=$(SCRIPT_DIR)/clock/clock_$${mode}_$$corner.rpt PLATFORM_DIR=$(PLATFORM_DIR) \
	        $(SCRIPT_OPENROAD) scripts/clock_report.tcl > $(SCRIPT_DIR)/clock/clock_$${mode}_$$corner.log 2>&1 \
	        || { tail -5 $(SCRIPT_DIR)/clock/clock_$${mode}_$$corner.log; exit 1; }; \
	done; done
	@for mode in $(CLOCK_MODES); do for corner in slow fast; do \
	    cat $(SCRIPT_DIR)/clock/clock_$${mode}_$$corner.rpt; \
	    grep -q "^RESULT PASS" $(SCRIPT_DIR)/clock/clock_$${mode}_$$corner.rpt || exit 1; \
	done; done

# The placed database has no clock tree, so the report must refuse it.
test-clock-report:
	@if $(MAKE) --no-print-directory clock-report CLOCK_ODB=$(CLOCK_TEST_ODB) \
	     SCRIPT_DIR=$(SCRIPT_DIR)/clock_test; then \
	     echo "test-clock-report: the report passed a database without a tree"; exit 1; \
	 fi
	@grep -q "no built clock tree" $(SCRIPT_DIR)/clock_test/clock/clock_func_slow.log \
	     || { echo "test-clock-report: no tree was not the cause"; exit 1; }
	@echo "test-clock-report: failed on the placed database, as it must"

# ----------------------------------------------------------------------------
# Clock arrival by branch
# ----------------------------------------------------------------------------

# Sign-off's SS.spef and FF.spef from CLOCK_SPEF_DIR, else the estimate
# named by CLOCK_ESTIMATE (placement or global_route). A database without
# global routes needs its guides in CLOCK_GUIDES for global_route. Each
# corner's report has a list of its sinks beside it.
CLOCK_SPEF_DIR   ?=
CLOCK_ESTIMATE   ?= $(if $(CLOCK_SPEF_DIR),,placement)
CLOCK_GUIDES     ?=
BRANCH_DIR        = $(SCRIPT_DIR)/clock_branches

clock-branches:
	@test -f "$(CLOCK_ODB)" || { echo "clock-branches: no database '$(CLOCK_ODB)'"; exit 1; }
	mkdir -p $(BRANCH_DIR)
	for corner in slow:SS fast:FF; do \
	    name=$${corner%:*}; tag=$${corner#*:}; \
	    CLOCK_ODB=$(CLOCK_ODB) CLOCK_MODE=func CLOCK_SDC=constraints/func.sdc CLOCK_CORNER=$$name \
	    CLOCK_SPEF=$(if $(CLOCK_SPEF_DIR),$(CLOCK_SPEF_DIR)/$$tag.spef) CLOCK_ESTIMATE=$(CLOCK_ESTIMATE) \
	    CLOCK_GUIDES=$(CLOCK_GUIDES) CLOCK_REPORT=$(BRANCH_DIR)/branches_$$name.rpt \
	    CLOCK_DUMP=$(BRANCH_DIR)/branches_$$name.sinks PLATFORM_DIR=$(PLATFORM_DIR) \
	        $(SCRIPT_OPENROAD) scripts/clock_branches.tcl > $(BRANCH_DIR)/branches_$$name.log 2>&1 \
	        || { tail -5 $(BRANCH_DIR)/branches_$$name.log; exit 1; }; \
	done
	@cat $(BRANCH_DIR)/branches_slow.rpt $(BRANCH_DIR)/branches_fast.rpt

# The placed database has no clock tree, so the branches must be refused.
test-clock-branches:
	@if $(MAKE) --no-print-directory clock-branches CLOCK_ODB=$(CLOCK_TEST_ODB) \
	     SCRIPT_DIR=$(SCRIPT_DIR)/clock_branches_test; then \
	     echo "test-clock-branches: the script passed a database without a tree"; exit 1; \
	 fi
	@grep -q "no built clock tree" $(SCRIPT_DIR)/clock_branches_test/clock_branches/branches_slow.log \
	     || { echo "test-clock-branches: no tree was not the cause"; exit 1; }
	@echo "test-clock-branches: failed on the placed database, as it must"

# ----------------------------------------------------------------------------
# Hold-repair cells
# ----------------------------------------------------------------------------

# Classes with their skew at the fast corner and the setup of their paths
# at the slow one. An empty HOLD_SPEF_SLOW or HOLD_SPEF_FAST times that
# corner on the flow's estimate.
HOLD_ODB         ?= $(FINAL_DIR)/6_final.odb
HOLD_SPEF_DIR    ?= $(SIGNOFF_DIR)/parasitics
HOLD_SPEF_SLOW   ?= $(HOLD_SPEF_DIR)/SS.spef
HOLD_SPEF_FAST   ?= $(HOLD_SPEF_DIR)/FF.spef
HOLD_CORNERS     ?= fast slow

hold-report:
	@test -f "$(HOLD_ODB)" || { echo "hold-report: no database '$(HOLD_ODB)'"; exit 1; }
	mkdir -p $(SCRIPT_DIR)/hold
	rm -f $(SCRIPT_DIR)/hold/hold_cells_*.rpt
	for corner in $(HOLD_CORNERS); do \
	    HOLD_ODB=$(HOLD_ODB) HOLD_CORNER=$$corner HOLD_SDC=constraints/func.sdc \
	    HOLD_SPEF_SLOW=$(HOLD_SPEF_SLOW) HOLD_SPEF_FAST=$(HOLD_SPEF_FAST) \
	    HOLD_REPORT=$(SCRIPT_DIR)/hold/hold_cells_$$corner.rpt PLATFORM_DIR=$(PLATFORM_DIR) \
	        $(SCRIPT_OPENROAD) scripts/hold_cells.tcl > $(SCRIPT_DIR)/hold/hold_cells_$$corner.log 2>&1 \
	        || { cat $(SCRIPT_DIR)/hold/hold_cells_$$corner.rpt 2> /dev/null; \
	             tail -5 $(SCRIPT_DIR)/hold/hold_cells_$$corner.log; exit 1; }; \
	done
	@for corner in $(HOLD_CORNERS); do \
	    cat $(SCRIPT_DIR)/hold/hold_cells_$$corner.rpt; \
	    grep -q "^RESULT PASS" $(SCRIPT_DIR)/hold/hold_cells_$$corner.rpt || exit 1; \
	done

# One hold cell's output is disconnected in a copy of the database, and the
# report must fail on that cell. The cells are classified before any
# timing, so the estimate serves.
HOLD_TEST_DIR    ?= $(SCRIPT_DIR)/hold_test

test-hold-report:
	@test -f "$(HOLD_ODB)" || { echo "test-hold-report: no database '$(HOLD_ODB)'"; exit 1; }
	mkdir -p $(HOLD_TEST_DIR)
	rm -f $(HOLD_TEST_DIR)/cut.odb $(HOLD_TEST_DIR)/cut_cell.txt
	SOURCE_ODB=$(HOLD_ODB) TARGET_ODB=$(HOLD_TEST_DIR)/cut.odb CUT_CELL=$(HOLD_TEST_DIR)/cut_cell.txt \
	    $(SCRIPT_OPENROAD) tests/cases/hold_output_cut.tcl
	@if $(MAKE) --no-print-directory hold-report HOLD_ODB=$(HOLD_TEST_DIR)/cut.odb HOLD_CORNERS=fast \
	     HOLD_SPEF_FAST= SCRIPT_DIR=$(HOLD_TEST_DIR); then \
	     echo "test-hold-report: the report passed a hold cell without a load"; exit 1; \
	 fi
	@grep -q "^FAIL $$(cat $(HOLD_TEST_DIR)/cut_cell.txt) has no load$$" $(HOLD_TEST_DIR)/hold/hold_cells_fast.rpt \
	     || { echo "test-hold-report: the open cell $$(cat $(HOLD_TEST_DIR)/cut_cell.txt) was not the cause"; exit 1; }
	@echo "test-hold-report: failed on $$(cat $(HOLD_TEST_DIR)/cut_cell.txt), as it must"

# ----------------------------------------------------------------------------
# Area and power by group
# ----------------------------------------------------------------------------

# Standard-cell area and power of the final layout by group, held to the
# last sign-off's figures. Outside CI, after make signoff.
COST_DEF         ?= $(FINAL_DIR)/6_final.def
COST_SIGNOFF_DIR ?= $(SIGNOFF_DIR)
COST_CONFIG      := signoff/snapshot_engine.toml

# $(1) power table, $(2) report
define cost_breakdown_run
$${PYTHON_EXE:-python3} scripts/cost_breakdown.py --def $(COST_DEF) --lef $(PLATFORM_DIR)/lef/*.lef \
	    --power $(1) --figures $(COST_SIGNOFF_DIR)/report.json --config $(COST_CONFIG) > $(2)
endef

.PHONY: cost-breakdown test-cost-breakdown

cost-breakdown:
	mkdir -p $(SCRIPT_DIR)/cost
	$(call cost_breakdown_run,$(COST_SIGNOFF_DIR)/power/instances.tsv,$(SCRIPT_DIR)/cost/cost_breakdown.rpt); \
	    status=$$?; cat $(SCRIPT_DIR)/cost/cost_breakdown.rpt; exit $$status

# The first instance of the power table is renamed in a copy, so the
# breakdown must fail on it.
test-cost-breakdown:
	mkdir -p $(SCRIPT_DIR)/cost_test
	sed '2s/^[^[:space:]]*/renamed_instance/' $(COST_SIGNOFF_DIR)/power/instances.tsv \
	    > $(SCRIPT_DIR)/cost_test/instances.tsv
	@if $(call cost_breakdown_run,$(SCRIPT_DIR)/cost_test/instances.tsv,$(SCRIPT_DIR)/cost_test/cost_breakdown.rpt); then \
	     echo "test-cost-breakdown: the breakdown passed a renamed instance"; exit 1; \
	 fi
	@grep -q "^FAIL power table instance renamed_instance is not in the DEF$$" $(SCRIPT_DIR)/cost_test/cost_breakdown.rpt \
	     || { echo "test-cost-breakdown: the renamed instance was not the cause"; exit 1; }
	@echo "test-cost-breakdown: failed on the renamed instance, as it must"

# ============================================================================
# Continuous integration
# ============================================================================

CI_DIR     := $(BUILD_DIR)/ci
SIGNOFF    := signoff run signoff/snapshot_engine.toml
# The function checks need no flow result, so they run in a lane of their
# own beside the flow (a lone | separates the lanes).
CI_STEPS   := ci-signoff test-check-withdrawn \| ci-flow test-ci-flow check-withdrawn \
              ci-early check-floorplan test-check-floorplan

.PHONY: ci ci-signoff ci-early

ci:
	tclsh scripts/ci_steps.tcl $(CI_STEPS)

# Function checks on the RTL: lock, design, bench, coverage and mutants.
ci-signoff:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/signoff

# Constraints and taps on the placed database, in every mode and corner.
ci-early: $(STAMP_DIR)/global_place.done
	$(SIGNOFF) --early $(RESULTS_DIR)/3_3_place_gp.odb --out $(CI_DIR)/early
