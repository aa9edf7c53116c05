ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME ?= /opt/orfs/flow
# Routing results follow the thread count: the slice's routed database of
# runs clean-4 to clean-6 came from eight threads.
NUM_CORES ?= 8
export FLOW_HOME

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -ec

.DEFAULT_GOAL := help

# COMMON
ORFS     = $(MAKE) --no-print-directory -C $(FLOW_HOME) NUM_CORES=$(NUM_CORES)
OPENROAD = openroad -exit -no_init -no_splash -threads $(NUM_CORES)

# The platform overwrites DONT_USE_CELLS, so the list goes on the command line.
# DFFHQx4 has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# A stage stamp lists its inputs: the named sections of config.mk ($(2), a
# regular expression), settings given on the command line ($(4)) and the
# hashes of the stage's own files and of the previous stamp ($(3)). It is
# rewritten only when that list changes, and results depend on stamps, so
# make restarts from the first stage whose inputs changed.
define stage_stamp
	@mkdir -p $(@D)
	@{ awk '/^# [A-Z][A-Z ]*$$/ { on = ($$0 ~ /^# ($(2))$$/) } on' $(1); echo '$(4)'; \
	   cd $(ROOT) && sha256sum $(patsubst $(ROOT)/%,%,$(3)); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else diff $@ $@.new || true; mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# RTL files of a module and all it instantiates, one module a file named
# after it. Platform cells and macros are not in rtl/, so they drop out.
rtl_children = $(wildcard $(patsubst %,$(ROOT)/rtl/%.v,$(shell sed -n 's/^ *\(tac_[a-z0-9_]*\) \+[#a-z_].*/\1/p' $(1))))
rtl_tree = $(if $(filter-out $(1),$(2)),$(call rtl_tree,$(sort $(1) $(2)),$(call rtl_children,$(sort $(1) $(2)))),$(1))

.PHONY: FORCE help
FORCE:

help:
	@echo "grade slice-synth slice-floorplan slice-place slice-cts slice-route slice-final"
	@echo "slice-timing slice-check slice-image ci-slice-place"

# GRADE
# The grade set-up is derived from the installed kit. Its stamp holds the
# hash of the script and the kit's location, so the set-up is written again
# only when one of them changes, and every SDC that sources it follows.
GRADE_SETUP = $(ROOT)/build/grade/grade_setup.tcl

.PHONY: grade
$(ROOT)/build/grade/stamp: FORCE
	$(call stage_stamp,/dev/null,,$(ROOT)/flow/common/grade.tcl,$(FLOW_HOME))

$(GRADE_SETUP): $(ROOT)/build/grade/stamp
	tclsh $(ROOT)/flow/common/grade.tcl

grade: $(GRADE_SETUP)

# TAC_SLICE
SLICE_CONFIG  = $(ROOT)/flow/tac_slice/config.mk
SLICE_FLOW    = $(ROOT)/flow/tac_slice
SLICE_WORK    = $(ROOT)/build/tac_slice
SLICE_RESULTS = $(SLICE_WORK)/results/asap7/tac_slice/base
SLICE_REPORTS = $(SLICE_WORK)/reports/asap7/tac_slice/base
SLICE_OBJECTS = $(SLICE_WORK)/objects/asap7/tac_slice/base
SLICE_STAMPS  = $(SLICE_WORK)/stamps

SLICE_RTL     ?= $(call rtl_tree,,$(ROOT)/rtl/tac_slice.v)
SLICE_SDC     ?= $(ROOT)/constraints/tac_slice.sdc
SLICE_SDC_ALL  = $(SLICE_SDC) $(ROOT)/constraints/tac_slice_interfaces.sdc $(ROOT)/build/grade/grade_setup.tcl

# Synthesis maps without SLVT, which then comes only from timing repair, so
# that its share stays within the 35% limit.
SLICE_SYNTH_DONT_USE = $(DONT_USE) *_ASAP7_75t_SL

SLICE_ORFS = $(ORFS) DESIGN_CONFIG=$(SLICE_CONFIG) WORK_HOME=$(SLICE_WORK) TAC_ROOT=$(ROOT) \
             VERILOG_FILES="$(SLICE_RTL)" SDC_FILE=$(SLICE_SDC) DONT_USE_CELLS="$(DONT_USE)"

# Scripts outside the stages run in the flow's own environment.
# The mode SDCs name their files from the project root.
slice_run = bash -c 'source $(SLICE_OBJECTS)/vars.sh && export SCRIPTS_DIR=$(FLOW_HOME)/scripts && \
                     cd $(ROOT) && TAC_ROOT=$(ROOT) $(OPENROAD) $(1)'

.PHONY: slice-synth slice-floorplan slice-place-gp slice-place slice-cts slice-grt slice-eco-route slice-route slice-final \
        slice-vars slice-timing slice-clock slice-final-timing slice-check slice-image slice-routed-image ci-slice-place

# stamps
$(SLICE_STAMPS)/synth: $(SLICE_SDC_ALL) FORCE
	$(call stage_stamp,$(SLICE_CONFIG),DESIGN|SYNTHESIS,$(SLICE_RTL) $(SLICE_SDC_ALL) $(SLICE_FLOW)/setup.tcl,\
	  $(DONT_USE) / $(SLICE_SYNTH_DONT_USE))

# The flow's floorplan stage repairs setup with the clock tree's margins
# (SETUP_SLACK_MARGIN, HOLD_SLACK_MARGIN), so its stamp holds that section too.
$(SLICE_STAMPS)/floorplan: $(SLICE_STAMPS)/synth FORCE
	$(call stage_stamp,$(SLICE_CONFIG),FLOORPLAN|CLOCK TREE,$< $(SLICE_FLOW)/floorplan.tcl $(SLICE_FLOW)/pdn.tcl \
	  $(ROOT)/flow/common/scan_replace.tcl)

$(SLICE_STAMPS)/place: $(SLICE_STAMPS)/floorplan FORCE
	$(call stage_stamp,$(SLICE_CONFIG),PLACEMENT,$< $(ROOT)/flow/common/scan_stitch.tcl)

$(SLICE_STAMPS)/cts: $(SLICE_STAMPS)/place FORCE
	$(call stage_stamp,$(SLICE_CONFIG),CLOCK TREE,$< $(SLICE_FLOW)/clock_wires.tcl $(SLICE_FLOW)/clock_sinks.tcl \
	  $(SLICE_FLOW)/clock.tcl)

$(SLICE_STAMPS)/route: $(SLICE_STAMPS)/cts FORCE
	$(call stage_stamp,$(SLICE_CONFIG),ROUTING,$< $(wildcard $(SLICE_FLOW)/route.tcl))

$(SLICE_STAMPS)/eco: $(SLICE_STAMPS)/route FORCE
	$(call stage_stamp,$(SLICE_CONFIG),ROUTING|ECO,$< $(SLICE_FLOW)/eco.tcl)

$(SLICE_STAMPS)/eco_finish: $(SLICE_STAMPS)/eco FORCE
	$(call stage_stamp,/dev/null,,$< $(SLICE_FLOW)/eco_finish.tcl)

$(SLICE_STAMPS)/eco_swap: $(SLICE_STAMPS)/eco_finish FORCE
	$(call stage_stamp,/dev/null,,$< $(SLICE_FLOW)/eco_swap.tcl)

$(SLICE_STAMPS)/final: $(SLICE_STAMPS)/eco_swap FORCE
	$(call stage_stamp,$(SLICE_CONFIG),FINISHING,$<)

# stages
$(SLICE_RESULTS)/1_synth.odb: $(SLICE_STAMPS)/synth
	$(SLICE_ORFS) do-yosys-canonicalize do-yosys DONT_USE_CELLS="$(SLICE_SYNTH_DONT_USE)"
	$(SLICE_ORFS) do-1_synth

$(SLICE_RESULTS)/2_floorplan.odb: $(SLICE_STAMPS)/floorplan $(SLICE_RESULTS)/1_synth.odb
	$(SLICE_ORFS) do-floorplan

$(SLICE_RESULTS)/3_3_place_gp.odb: $(SLICE_STAMPS)/place $(SLICE_RESULTS)/2_floorplan.odb
	$(SLICE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(SLICE_RESULTS)/3_place.odb: $(SLICE_RESULTS)/3_3_place_gp.odb
	$(SLICE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Timing repair on the placed design, ahead of the clock tree.
$(SLICE_RESULTS)/3_6_place_repair_timing.odb: $(SLICE_RESULTS)/3_place.odb
	$(SLICE_ORFS) do-3_6_place_repair_timing

$(SLICE_RESULTS)/4_cts.odb: $(SLICE_STAMPS)/cts $(SLICE_RESULTS)/3_place.odb
	$(SLICE_ORFS) do-cts

$(SLICE_RESULTS)/5_1_grt.odb: $(SLICE_STAMPS)/route $(SLICE_RESULTS)/4_cts.odb
	$(SLICE_ORFS) do-5_1_grt

$(SLICE_RESULTS)/5_3_fillcell.odb: $(SLICE_RESULTS)/5_1_grt.odb
	$(SLICE_ORFS) do-5_2_route do-5_3_fillcell

# The routed slice is repaired once more on extracted parasitics and routed
# again (eco.tcl), then filled and extracted (eco_finish.tcl), and the last
# setup misses are mended by threshold-voltage swaps (eco_swap.tcl). Each
# step has a stage of its own.
$(SLICE_RESULTS)/5_4_eco_route.odb: $(SLICE_STAMPS)/eco $(SLICE_RESULTS)/5_3_fillcell.odb
	@$(SLICE_ORFS) vars >/dev/null
	$(call slice_run,$(SLICE_FLOW)/eco.tcl) > $(SLICE_WORK)/logs/asap7/tac_slice/base/5_4_eco.log

$(SLICE_RESULTS)/5_4_eco.odb: $(SLICE_STAMPS)/eco_finish $(SLICE_RESULTS)/5_4_eco_route.odb
	@$(SLICE_ORFS) vars >/dev/null
	$(call slice_run,$(SLICE_FLOW)/eco_finish.tcl) > $(SLICE_WORK)/logs/asap7/tac_slice/base/5_4_eco_finish.log

$(SLICE_RESULTS)/5_route.odb: $(SLICE_STAMPS)/eco_swap $(SLICE_RESULTS)/5_4_eco.odb
	@$(SLICE_ORFS) vars >/dev/null
	$(call slice_run,$(SLICE_FLOW)/eco_swap.tcl) > $(SLICE_WORK)/logs/asap7/tac_slice/base/5_5_eco_swap.log

$(SLICE_RESULTS)/6_final.odb: $(SLICE_STAMPS)/final $(SLICE_RESULTS)/5_route.odb
	$(SLICE_ORFS) do-finish

$(SLICE_RESULTS)/6_final.gds: $(SLICE_RESULTS)/6_final.odb
	$(SLICE_ORFS) do-gds

slice-synth: $(SLICE_RESULTS)/1_synth.odb
slice-floorplan: $(SLICE_RESULTS)/2_floorplan.odb
slice-place-gp: $(SLICE_RESULTS)/3_3_place_gp.odb
slice-place: $(SLICE_RESULTS)/3_place.odb
slice-cts: $(SLICE_RESULTS)/4_cts.odb
slice-grt: $(SLICE_RESULTS)/5_1_grt.odb
slice-eco-route: $(SLICE_RESULTS)/5_4_eco_route.odb
slice-route: $(SLICE_RESULTS)/5_route.odb
slice-final: $(SLICE_RESULTS)/6_final.gds

slice-vars:
	@$(SLICE_ORFS) vars >/dev/null

# reports
slice-timing: $(SLICE_RESULTS)/3_6_place_repair_timing.odb slice-vars
	for stage in 3_place 3_6_place_repair_timing; do \
	  TIMING_ODB=$(SLICE_RESULTS)/$$stage.odb TIMING_SDC=$(ROOT)/constraints/tac_slice_func.sdc \
	    $(call slice_run,$(ROOT)/flow/common/placed_timing.tcl) > $(SLICE_REPORTS)/timing_$$stage.rpt; \
	done

slice-clock: slice-cts slice-vars
	TIMING_ODB=$(SLICE_RESULTS)/4_cts.odb TIMING_SDC=$(ROOT)/constraints/tac_slice_func.sdc \
	  $(call slice_run,$(ROOT)/flow/common/clock_timing.tcl) > $(SLICE_REPORTS)/timing_4_cts.rpt

slice-final-timing: slice-final slice-vars
	TIMING_ODB=$(SLICE_RESULTS)/6_final.odb TIMING_SPEF=$(SLICE_RESULTS)/6_final.spef \
	  TIMING_SDC=$(ROOT)/constraints/tac_slice_func.sdc \
	  $(call slice_run,$(ROOT)/flow/common/clock_timing.tcl) > $(SLICE_REPORTS)/timing_6_final.rpt

slice-check: slice-place slice-vars
	CHECK_ODB=$(SLICE_RESULTS)/3_place.odb $(call slice_run,$(ROOT)/scripts/check_floorplan.tcl)

slice-image: slice-place
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(SLICE_RESULTS)/3_place.odb IMAGE=$(SLICE_WORK)/placement.png \
	  $(OPENROAD) $(ROOT)/flow/common/save_image.tcl

slice-routed-image: slice-final
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(SLICE_RESULTS)/6_final.odb IMAGE=$(SLICE_WORK)/routed.png \
	  $(OPENROAD) $(ROOT)/flow/common/save_image.tcl

# ci
ci-slice-place: grade slice-place-gp slice-vars
	CHECK_ODB=$(SLICE_RESULTS)/3_3_place_gp.odb $(call slice_run,$(ROOT)/flow/common/check_place.tcl)
	CHECK_ODB=$(SLICE_RESULTS)/3_3_place_gp.odb $(call slice_run,$(ROOT)/scripts/check_floorplan.tcl)

# TAC_TOP
TOP_CONFIG  = $(ROOT)/flow/tac_top/config.mk
TOP_FLOW    = $(ROOT)/flow/tac_top
TOP_WORK    = $(ROOT)/build/tac_top
TOP_RESULTS = $(TOP_WORK)/results/asap7/tac_top/base
TOP_REPORTS = $(TOP_WORK)/reports/asap7/tac_top/base
TOP_OBJECTS = $(TOP_WORK)/objects/asap7/tac_top/base
TOP_STAMPS  = $(TOP_WORK)/stamps
# Routing results follow the thread count. Runs up to top-r2b used eight,
# top-r3 to clean-4 twelve, clean-5 seven, clean-6 eight.
TOP_CORES  ?= 8

# The slice is a black box, known by its views, so the top's RTL tree stops at
# it. The views are written from the slice's database, one corner a session.
top_tree = $(if $(filter-out $(1),$(2)),$(call top_tree,$(sort $(1) $(2)),$(filter-out %/tac_slice.v,$(call rtl_children,$(sort $(1) $(2))))),$(1))

TOP_RTL           ?= $(call top_tree,,$(ROOT)/rtl/tac_top.v)
TOP_SDC           ?= $(ROOT)/constraints/tac_top.sdc
TOP_SDC_ALL        = $(TOP_SDC) $(ROOT)/constraints/tac_top_interfaces.sdc $(ROOT)/build/grade/grade_setup.tcl
SLICE_VIEWS       ?= $(TOP_WORK)/slice
# The views come from the slice's latest database: routed, else with its
# clock tree, else placed.
SLICE_VIEW_SOURCE ?= $(lastword $(SLICE_RESULTS)/3_place.odb \
                       $(wildcard $(SLICE_RESULTS)/4_cts.odb $(SLICE_RESULTS)/6_final.odb))
SLICE_VIEW_FILES   = $(SLICE_VIEWS)/tac_slice.lef $(SLICE_VIEWS)/tac_slice_slow.lib $(SLICE_VIEWS)/tac_slice_fast.lib

TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) NUM_CORES=$(TOP_CORES) TAC_ROOT=$(ROOT) \
           DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) \
           VERILOG_FILES="$(TOP_RTL)" SDC_FILE=$(TOP_SDC) DONT_USE_CELLS="$(DONT_USE)" \
           SLICE_LEF=$(abspath $(SLICE_VIEWS))/tac_slice.lef \
           SLICE_SLOW_LIB=$(abspath $(SLICE_VIEWS))/tac_slice_slow.lib \
           SLICE_FAST_LIB=$(abspath $(SLICE_VIEWS))/tac_slice_fast.lib \
           SLICE_GDS=$(SLICE_RESULTS)/6_final.gds

top_run = bash -c 'source $(TOP_OBJECTS)/vars.sh && export SCRIPTS_DIR=$(FLOW_HOME)/scripts && \
                   cd $(ROOT) && TAC_ROOT=$(ROOT) openroad -exit -no_init -no_splash -threads $(TOP_CORES) $(1)'

.PHONY: top-slice-views top-synth top-floorplan top-place-gp top-place top-cts top-grt top-eco-route top-route top-final \
        top-vars top-timing top-clock top-image top-bumps ci-top-place

# slice views
# The views follow the slice's database by its name, size and time, not as a
# prerequisite, so that make never runs the slice's own stages from here. The
# slice's flow environment is written under the top's folder.
SLICE_VIEW_ENV = $(TOP_WORK)/slice_env/objects/asap7/tac_slice/base/vars.sh

$(TOP_WORK)/slice/source: FORCE
	@mkdir -p $(@D)
	@test -f $(SLICE_VIEW_SOURCE) || { echo "no slice database $(SLICE_VIEW_SOURCE)"; exit 1; }
	@ls -l --time-style=+%s $(SLICE_VIEW_SOURCE) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "slice views: $(SLICE_VIEW_SOURCE) changed"; fi

# The north row is placed mirrored (MX), which a LEF allows only with
# SYMMETRY X.
# The top derates a slice model's delay arcs as a cell, but no setup or hold
# arc, so each model takes those from a second one written with the grade's
# derates of its corner (model_checks.tcl). The fast model takes func_aged's,
# whose aged clock cells give the longer hold arcs.
$(TOP_WORK)/slice/tac_slice.lef: $(TOP_WORK)/slice/source $(ROOT)/flow/common/block_views.tcl \
                                 $(ROOT)/flow/common/model_checks.tcl
	@$(SLICE_ORFS) WORK_HOME=$(TOP_WORK)/slice_env vars >/dev/null
	for corner in slow fast typical; do \
	  VIEW_CORNER=$$corner VIEW_SOURCE=$(SLICE_VIEW_SOURCE) VIEW_DIR=$(@D) VIEW_SYMMETRY=X \
	    bash -c 'source $(SLICE_VIEW_ENV) && cd $(@D) && \
	      openroad -exit -no_init -no_splash -threads $(TOP_CORES) $(ROOT)/flow/common/block_views.tcl' \
	    > $(@D)/views_$$corner.log || exit 1; \
	  mode=$$( [ $$corner = fast ] && echo func_aged || echo func ); \
	  VIEW_CORNER=$$corner VIEW_SOURCE=$(SLICE_VIEW_SOURCE) VIEW_DIR=$(@D) VIEW_NAME=$${corner}_derated \
	    VIEW_OUTPUTS=lib VIEW_MODE=$$mode VIEW_ROLE=$$corner VIEW_SDC=$(ROOT)/constraints/tac_slice.sdc TAC_ROOT=$(ROOT) \
	    bash -c 'source $(SLICE_VIEW_ENV) && cd $(@D) && \
	      openroad -exit -no_init -no_splash -threads $(TOP_CORES) $(ROOT)/flow/common/block_views.tcl' \
	    > $(@D)/views_$${corner}_derated.log || exit 1; \
	  tclsh $(ROOT)/flow/common/model_checks.tcl $(@D)/tac_slice_$$corner.lib $(@D)/tac_slice_$${corner}_derated.lib \
	    $(@D)/tac_slice_$$corner.lib.new && mv $(@D)/tac_slice_$$corner.lib.new $(@D)/tac_slice_$$corner.lib || exit 1; \
	done

top-slice-views: $(TOP_WORK)/slice/tac_slice.lef

# stamps
$(TOP_STAMPS)/synth: $(SLICE_VIEWS)/tac_slice.lef $(TOP_SDC_ALL) FORCE
	$(call stage_stamp,$(TOP_CONFIG),DESIGN|SYNTHESIS,$(TOP_RTL) $(TOP_SDC_ALL) $(SLICE_VIEW_FILES),$(DONT_USE))

# The floorplan stage sets the routing layers (fastroute.tcl) and repairs
# setup with the clock tree's margins, so its stamp holds the clock tree and
# routing sections too.
$(TOP_STAMPS)/floorplan: $(TOP_STAMPS)/synth FORCE
	$(call stage_stamp,$(TOP_CONFIG),FLOORPLAN|CLOCK TREE|ROUTING,$< $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/pdn.tcl \
	  $(ROOT)/flow/common/scan_replace.tcl $(TOP_FLOW)/fastroute.tcl)

$(TOP_STAMPS)/place: $(TOP_STAMPS)/floorplan FORCE
	$(call stage_stamp,$(TOP_CONFIG),PLACEMENT,$< $(TOP_FLOW)/pins.tcl $(TOP_FLOW)/ports.tcl $(TOP_FLOW)/repair.tcl \
	  $(TOP_FLOW)/repeaters.tcl $(TOP_FLOW)/scan_stitch.tcl)

$(TOP_STAMPS)/cts: $(TOP_STAMPS)/place FORCE
	$(call stage_stamp,$(TOP_CONFIG),CLOCK TREE,$< $(TOP_FLOW)/clock_trunk.tcl $(TOP_FLOW)/clock.tcl \
	  $(TOP_FLOW)/clock_report.tcl)

$(TOP_STAMPS)/route: $(TOP_STAMPS)/cts FORCE
	$(call stage_stamp,$(TOP_CONFIG),ROUTING,$< $(wildcard $(TOP_FLOW)/route.tcl) $(TOP_FLOW)/crossing.tcl)

$(TOP_STAMPS)/eco: $(TOP_STAMPS)/route FORCE
	$(call stage_stamp,$(TOP_CONFIG),ROUTING|ECO,$< $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/hold_branch.tcl $(TOP_FLOW)/eco_route.tcl $(TOP_FLOW)/crossing.tcl $(ROOT)/flow/common/eco_reroute.tcl)

$(TOP_STAMPS)/eco_finish: $(TOP_STAMPS)/eco FORCE
	$(call stage_stamp,/dev/null,,$< $(SLICE_FLOW)/eco_finish.tcl)

$(TOP_STAMPS)/eco_swap: $(TOP_STAMPS)/eco_finish FORCE
	$(call stage_stamp,/dev/null,,$< $(TOP_FLOW)/eco_swap.tcl)

$(TOP_STAMPS)/final: $(TOP_STAMPS)/eco_swap FORCE
	$(call stage_stamp,$(TOP_CONFIG),FINISHING,$<)

# stages
# As in the slice, synthesis maps without SLVT, which only timing repair adds.
$(TOP_RESULTS)/1_synth.odb: $(TOP_STAMPS)/synth
	$(TOP_ORFS) do-yosys-canonicalize do-yosys DONT_USE_CELLS="$(DONT_USE) *_ASAP7_75t_SL"
	$(TOP_ORFS) do-1_synth

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_STAMPS)/floorplan $(TOP_RESULTS)/1_synth.odb
	$(TOP_ORFS) do-floorplan

$(TOP_RESULTS)/3_3_place_gp.odb: $(TOP_STAMPS)/place $(TOP_RESULTS)/2_floorplan.odb
	$(TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/3_3_place_gp.odb
	$(TOP_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Timing repair on the placed design, ahead of the clock tree.
$(TOP_RESULTS)/3_6_place_repair_timing.odb: $(TOP_RESULTS)/3_place.odb
	$(TOP_ORFS) do-3_6_place_repair_timing

$(TOP_RESULTS)/4_cts.odb: $(TOP_STAMPS)/cts $(TOP_RESULTS)/3_place.odb
	$(TOP_ORFS) do-cts

# Timing is repaired once more on the global routes (route.tcl), setup and
# hold, since the placement estimate missed hold by up to 66 ps in run clean-1.
$(TOP_RESULTS)/5_1_grt.odb: $(TOP_STAMPS)/route $(TOP_RESULTS)/4_cts.odb
	$(TOP_ORFS) do-5_1_grt
	@$(TOP_ORFS) vars >/dev/null
	$(call top_run,$(TOP_FLOW)/route.tcl) > $(TOP_WORK)/logs/asap7/tac_top/base/5_1_grt_repair.log || { rm -f $@; exit 1; }

$(TOP_RESULTS)/5_3_fillcell.odb: $(TOP_RESULTS)/5_1_grt.odb
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell

# As in the slice, the routed top is repaired once more on its extraction
# and routed again (eco.tcl, which routes globally with
# flow/common/eco_reroute.tcl, then eco_route.tcl in a session of its own),
# filled and extracted by the slice's eco_finish.tcl, and its slew and setup
# misses are mended by threshold-voltage swaps (eco_swap.tcl).
$(TOP_RESULTS)/5_4_eco_route.odb: $(TOP_STAMPS)/eco $(TOP_RESULTS)/5_3_fillcell.odb
	@$(TOP_ORFS) vars >/dev/null
	$(call top_run,$(TOP_FLOW)/eco.tcl) > $(TOP_WORK)/logs/asap7/tac_top/base/5_4_eco.log
	$(call top_run,$(TOP_FLOW)/eco_route.tcl) > $(TOP_WORK)/logs/asap7/tac_top/base/5_4_eco_route.log

$(TOP_RESULTS)/5_4_eco.odb: $(TOP_STAMPS)/eco_finish $(TOP_RESULTS)/5_4_eco_route.odb
	@$(TOP_ORFS) vars >/dev/null
	$(call top_run,$(SLICE_FLOW)/eco_finish.tcl) > $(TOP_WORK)/logs/asap7/tac_top/base/5_4_eco_finish.log

$(TOP_RESULTS)/5_route.odb: $(TOP_STAMPS)/eco_swap $(TOP_RESULTS)/5_4_eco.odb
	@$(TOP_ORFS) vars >/dev/null
	$(call top_run,$(TOP_FLOW)/eco_swap.tcl) > $(TOP_WORK)/logs/asap7/tac_top/base/5_5_eco_swap.log

$(TOP_RESULTS)/6_final.odb: $(TOP_STAMPS)/final $(TOP_RESULTS)/5_route.odb
	$(TOP_ORFS) do-finish

# The slice GDS is merged into the top's, so the top waits for it.
$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.odb
	@test -f $(SLICE_RESULTS)/6_final.gds || { echo "no slice GDS $(SLICE_RESULTS)/6_final.gds"; exit 1; }
	$(TOP_ORFS) do-gds

top-synth: $(TOP_RESULTS)/1_synth.odb
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place-gp: $(TOP_RESULTS)/3_3_place_gp.odb
top-place: $(TOP_RESULTS)/3_place.odb
top-cts: $(TOP_RESULTS)/4_cts.odb
top-grt: $(TOP_RESULTS)/5_1_grt.odb
top-eco-route: $(TOP_RESULTS)/5_4_eco_route.odb
top-route: $(TOP_RESULTS)/5_route.odb
top-final: $(TOP_RESULTS)/6_final.gds

top-vars:
	@$(TOP_ORFS) vars >/dev/null

# reports
top-timing: $(TOP_RESULTS)/3_6_place_repair_timing.odb top-vars
	for stage in 3_place 3_6_place_repair_timing; do \
	  TIMING_ODB=$(TOP_RESULTS)/$$stage.odb TIMING_SDC=$(ROOT)/constraints/tac_top_func.sdc \
	    $(call top_run,$(ROOT)/flow/common/placed_timing.tcl) > $(TOP_REPORTS)/timing_$$stage.rpt; \
	done

top-clock: top-cts top-vars
	TIMING_ODB=$(TOP_RESULTS)/4_cts.odb TIMING_SDC=$(ROOT)/constraints/tac_top_func.sdc \
	  $(call top_run,$(ROOT)/flow/common/clock_timing.tcl) > $(TOP_REPORTS)/timing_4_cts.rpt

top-image: $(TOP_RESULTS)/3_6_place_repair_timing.odb
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(TOP_RESULTS)/3_6_place_repair_timing.odb IMAGE=$(TOP_WORK)/placement.png \
	  openroad -exit -no_init -no_splash -threads $(TOP_CORES) $(ROOT)/flow/common/save_image.tcl

top-bumps: top-floorplan
	BUMPS_ODB=$(TOP_RESULTS)/2_floorplan.odb BUMPS_FILE=$(ROOT)/signoff/tac_top.bumps.toml \
	  openroad -exit -no_init -no_splash -threads $(TOP_CORES) $(TOP_FLOW)/bumps.tcl

# ci
ci-top-place: top-place-gp top-vars
	CHECK_ODB=$(TOP_RESULTS)/3_3_place_gp.odb $(call top_run,$(ROOT)/flow/common/check_place.tcl)
	CHECK_ODB=$(TOP_RESULTS)/3_3_place_gp.odb $(call top_run,$(ROOT)/scripts/check_top_floorplan.tcl)

# OWN CHECKS
CHECK_WORK     = $(ROOT)/build/checks
CHECK_OPENROAD = openroad -exit -no_init -no_splash -threads 1

# The newest stage database of a level, from placement on.
latest_odb = $(firstword $(shell ls -t $(addprefix $(1)/,3_place.odb 3_6_place_repair_timing.odb 4_cts.odb \
               5_1_grt.odb 5_route.odb 6_final.odb) 2>/dev/null))

.PHONY: xcheck scan-slice scan-top slvt-slice slvt-top top-check

# reset
XCHECK_RTL ?= $(ROOT)/rtl

xcheck:
	@mkdir -p $(CHECK_WORK)/xcheck
	iverilog -g2012 -o $(CHECK_WORK)/xcheck/tac_x_tb.vvp -s tac_x_tb $(ROOT)/tb/tac_x_tb.v \
	  $(wildcard $(XCHECK_RTL)/*.v $(XCHECK_RTL)/macro/*.v)
	cd $(CHECK_WORK)/xcheck && timeout 900 vvp -n tac_x_tb.vvp | tee xcheck.log
	grep -q '^xcheck: pass' $(CHECK_WORK)/xcheck/xcheck.log

# scan shift
# The cell models come from the kit's Liberty, which has no function for the
# clock gate, so its model is the one in rtl/macro.
SCAN_CELL_LIBS  = $(foreach vt,RVT LVT SLVT,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))
SCAN_SLICE_ODB ?= $(call latest_odb,$(SLICE_RESULTS))
SCAN_TOP_ODB   ?= $(call latest_odb,$(TOP_RESULTS))

$(CHECK_WORK)/scan/cells.v:
	@mkdir -p $(@D)
	TMPDIR=/tmp yosys -q -l $(@D)/cells.log \
	  -p '$(foreach lib,$(SCAN_CELL_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@'

# The ECO's swaps give some clock gates another threshold voltage (run
# clean-8: four ICGx1 to SLVT), so the gate models are written for each.
SCAN_GATE_MODELS = $(ROOT)/rtl/macro/ICGx1_ASAP7_75t_R.v $(ROOT)/rtl/macro/ICGx4_ASAP7_75t_R.v

$(CHECK_WORK)/scan/clock_gates.v: $(SCAN_GATE_MODELS)
	@mkdir -p $(@D)
	for vt in L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/" $^; done > $@

define scan_shift
	@test -f "$(1)" || { echo "scan: FAIL, no database '$(1)'"; exit 1; }
	rm -rf $(3) && mkdir -p $(3)
	SCAN_ODB=$(1) SCAN_CHAINS=$(2) SCAN_DIR=$(3) $(CHECK_OPENROAD) $(ROOT)/scripts/scan_netlist.tcl > $(3)/netlist.log
	iverilog -g2012 -o $(3)/scan.vvp -I $(3) -s tac_scan_tb $(ROOT)/tb/tac_scan_tb.v $(3)/netlist.v $(3)/stubs.v \
	  $(CHECK_WORK)/scan/cells.v $(SCAN_GATE_MODELS) $(CHECK_WORK)/scan/clock_gates.v $(ROOT)/rtl/macro/fakeregfile_128x64.v
	cd $(3) && timeout 3600 vvp -n scan.vvp | tee scan.log
	grep -q '^scan: pass' $(3)/scan.log
endef

scan-slice: $(CHECK_WORK)/scan/cells.v $(CHECK_WORK)/scan/clock_gates.v
	$(call scan_shift,$(SCAN_SLICE_ODB),$(SLICE_REPORTS)/scan_chains.rpt,$(CHECK_WORK)/scan/tac_slice)

scan-top: $(CHECK_WORK)/scan/cells.v $(CHECK_WORK)/scan/clock_gates.v
	$(call scan_shift,$(SCAN_TOP_ODB),$(TOP_REPORTS)/scan_chains.rpt,$(CHECK_WORK)/scan/tac_top)

# SLVT share
SLVT_LIMIT     ?= 35
SLVT_SLICE_ODB ?= $(call latest_odb,$(SLICE_RESULTS))
SLVT_TOP_ODB   ?= $(call latest_odb,$(TOP_RESULTS))

slvt-slice:
	SLVT_ODB=$(SLVT_SLICE_ODB) SLVT_LIMIT=$(SLVT_LIMIT) $(CHECK_OPENROAD) $(ROOT)/scripts/check_slvt.tcl

slvt-top:
	SLVT_ODB=$(SLVT_TOP_ODB) SLVT_LIMIT=$(SLVT_LIMIT) $(CHECK_OPENROAD) $(ROOT)/scripts/check_slvt.tcl

# top floorplan
TOP_CHECK_ODB ?= $(call latest_odb,$(TOP_RESULTS))

top-check: top-vars
	CHECK_ODB=$(TOP_CHECK_ODB) bash -c 'source $(TOP_OBJECTS)/vars.sh && cd $(ROOT) && \
	  $(CHECK_OPENROAD) $(ROOT)/scripts/check_top_floorplan.tcl'

# clock tree
# Clock pin slews in each corner and mode, judged at SS, and the layers of
# the clock wires, on the final database of each level. Both checks run, and
# the target fails if either does.
CLOCK_SLICE_ODB  ?= $(SLICE_RESULTS)/6_final.odb
CLOCK_SLICE_SPEF ?= $(SLICE_RESULTS)/6_final.spef
CLOCK_TOP_ODB    ?= $(TOP_RESULTS)/6_final.odb
CLOCK_TOP_SPEF   ?= $(TOP_RESULTS)/6_final.spef

.PHONY: clock-check-slice clock-check-top

define clock_checks
	@mkdir -p $(3)
	status=0; \
	CLOCK_ODB=$(1) CLOCK_SPEF=$(2) CLOCK_DIR=$(3) $(4) $(CHECK_OPENROAD) $(ROOT)/scripts/check_clock_transition.tcl \
	  > $(3)/clock_transition.rpt || status=1; \
	TRUNK_ODB=$(1) $(CHECK_OPENROAD) $(ROOT)/scripts/check_trunk_layers.tcl > $(3)/trunk_layers.rpt || status=1; \
	for report in clock_transition trunk_layers; do echo "$(3)/$$report.rpt:"; tail -n 1 $(3)/$$report.rpt; done; \
	exit $$status
endef

clock-check-slice:
	$(call clock_checks,$(CLOCK_SLICE_ODB),$(CLOCK_SLICE_SPEF),$(CHECK_WORK)/clock/tac_slice)

clock-check-top:
	$(call clock_checks,$(CLOCK_TOP_ODB),$(CLOCK_TOP_SPEF),$(CHECK_WORK)/clock/tac_top,CLOCK_VIEWS=$(SLICE_VIEWS))

# flat timing
# The top with the slices' own gates and parasitics, linked as modules, in
# every mode at SS, FF and TT, one sta session each. Slack is judged at SS
# and FF. FLAT_SLICE_SPEF_SS, FLAT_TOP_SPEF_FF and the like name a corner's
# own extraction.
FLAT_SLICE_V    ?= $(SLICE_RESULTS)/6_final.v
FLAT_SLICE_SPEF ?= $(SLICE_RESULTS)/6_final.spef
FLAT_TOP_V      ?= $(TOP_RESULTS)/6_final.v
FLAT_TOP_SPEF   ?= $(TOP_RESULTS)/6_final.spef
FLAT_JOBS       ?= 3

.PHONY: flat-timing

flat-timing: grade
	@mkdir -p $(CHECK_WORK)/flat
	FLAT_SLICE_V=$(FLAT_SLICE_V) FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF) FLAT_TOP_V=$(FLAT_TOP_V) \
	  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_JOBS=$(FLAT_JOBS) FLAT_DIR=$(CHECK_WORK)/flat \
	  sta -no_init -no_splash -exit $(ROOT)/scripts/flat_timing.tcl | tee $(CHECK_WORK)/flat/flat_timing.rpt

# TOP IR DROP
# The sign-off solver puts each slice's whole current on one node of the top
# grid, so the top's drop is taken again with it spread over the slice's
# supply vias. It reads both levels' sign-off runs for power, at the typical
# corner's 0.7 V as sign-off does.
IR_TOP_ODB          ?= $(TOP_RESULTS)/6_final.odb
IR_TOP_POWER        ?= $(ROOT)/build/signoff/tac_top/power/instances.tsv
IR_SLICE_REPORT     ?= $(ROOT)/build/signoff/tac_slice/report.json
IR_TOP_LIMITS       ?= $(ROOT)/signoff/tac_top.limits.toml

.PHONY: ir-top

ir-top:
	@mkdir -p $(CHECK_WORK)/ir
	status=0; \
	for net in VDD VSS; do \
	  IR_NET=$$net IR_VOLTS=0.7 IR_ODB=$(IR_TOP_ODB) IR_LIMITS=$(IR_TOP_LIMITS) IR_POWER=$(IR_TOP_POWER) \
	  IR_SLICE_REPORT=$(IR_SLICE_REPORT) IR_BUMPS=$(ROOT)/signoff/tac_top.bumps.toml \
	  IR_OUT=$(CHECK_WORK)/ir PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    $(CHECK_OPENROAD) $(ROOT)/scripts/ir_spread.tcl > $(CHECK_WORK)/ir/$$net.log || status=1; \
	  tail -n 2 $(CHECK_WORK)/ir/$$net.log; \
	done; \
	exit $$status

# CI
# Function checks of both levels (coverage too, since the RTL is frozen), the
# slice flow through global placement with its checks, and the early
# constraint check of each level: the slice on its placed database, the top
# on its synthesized netlist. Each signoff run has its own output folder,
# since a run empties it.
CI_WORK = $(ROOT)/build/ci

.PHONY: ci ci-function ci-flow ci-early

ci: ci-function ci-flow

ci-function: grade
	@mkdir -p $(CI_WORK)
	signoff run signoff/tac_top.toml --only lock,design,bench,mutants,coverage --out $(CI_WORK)/top_function
	signoff run signoff/tac_slice.toml --only lock,design,bench,mutants,coverage --out $(CI_WORK)/slice_function

ci-flow: ci-slice-place ci-early xcheck

# The top's synthesis reads the slice's views, which come from its placed
# database; the top never starts the slice's stages itself.
ci-early: ci-slice-place
	$(MAKE) --no-print-directory slice-place
	$(MAKE) --no-print-directory top-synth
	signoff run signoff/tac_slice.toml --early $(SLICE_RESULTS)/3_3_place_gp.odb --out $(CI_WORK)/slice_early
	signoff run signoff/tac_top.toml --early $(TOP_RESULTS)/1_2_yosys.v --out $(CI_WORK)/top_early

# CASES
# The testbench's inputs and expected results are generated by the model.
.PHONY: cases
cases:
	python3 model/make_cases.py

# SIGN-OFF
# Every level from its sources to GDS, the sign-off command on each, and the
# project's own checks. A level that fails does not stop the others, and the
# run fails at the end. Full runs write to build/signoff/NAME, where the top's
# levels check finds the slice's verdict.
.PHONY: signoff signoff-slice signoff-top signoff-checks views

signoff:
	$(MAKE) --no-print-directory -k signoff-slice signoff-top signoff-checks

signoff-slice: grade
	$(MAKE) --no-print-directory slice-final
	signoff run signoff/tac_slice.toml

signoff-top: grade
	$(MAKE) --no-print-directory top-final
	signoff run signoff/tac_top.toml

signoff-checks:
	$(MAKE) --no-print-directory -k slice-check scan-slice slvt-slice clock-check-slice top-check scan-top slvt-top \
	  clock-check-top flat-timing ir-top xcheck

# HAND-OFF VIEWS
# The views are written from each level's final database as it stands, the
# one that sign-off judged, and never start the flow's stages: a view of a
# layout that sign-off has not seen would be handed off unchecked.
VIEWS       = $(ROOT)/build/views
VIEW_LEVELS = tac_slice tac_top
VIEW_LIBS   = slow fast typical fast_aged
VIEW_MODES  = func func_aged shift

.PHONY: views-check views-sources views-grade views-slice views-top views-reports

views-sources:
	@for file in $(addprefix $(SLICE_RESULTS)/6_final.,odb gds v spef) $(addprefix $(TOP_RESULTS)/6_final.,odb gds v spef); do \
	  test -s $$file || { echo "views: FAIL, no $$file (make signoff builds it)"; exit 1; }; \
	done

views-grade: grade
	tclsh $(ROOT)/flow/common/grade_views.tcl $(GRADE_SETUP) $(VIEWS)/grade

# Each Liberty view is written in a session of its own from the mode's SDC
# (func, or func_aged for fast_aged) and the level's SPEF, with the derates of
# its corner. The top reads the slices' views of the same name. Each mode's
# SDC comes from a session at the slow corner.
# $(1) level, $(2) results, $(3) session macro, $(4) macro views, $(5) extra settings
define level_views
	@mkdir -p $(VIEWS)/$(1)/logs
	for view in $(VIEW_LIBS); do \
	  corner=$${view%_aged}; mode=$$( [ $$view = $$corner ] && echo func || echo func_aged ); \
	  VIEW_CORNER=$$corner VIEW_NAME=$$view VIEW_ROLE=$$corner VIEW_MODE=$$mode VIEW_OUTPUTS="lib lef" VIEW_SOURCE=$(2)/6_final.odb \
	  VIEW_SPEF=$(2)/6_final.spef VIEW_DIR=$(VIEWS)/$(1) VIEW_SDC=$(ROOT)/constraints/$(1)_$$mode.sdc \
	  VIEW_MACRO_LIBS="$(4)" $(5) $(call $(3),$(ROOT)/flow/common/block_views.tcl) > $(VIEWS)/$(1)/logs/$$view.log || \
	    { tail -n 5 $(VIEWS)/$(1)/logs/$$view.log; exit 1; }; \
	done
	view=slow; for mode in $(VIEW_MODES); do \
	  VIEW_CORNER=slow VIEW_NAME=$$mode VIEW_ROLE=slow VIEW_OUTPUTS=sdc VIEW_SOURCE=$(2)/6_final.odb \
	  VIEW_SPEF=$(2)/6_final.spef VIEW_DIR=$(VIEWS)/$(1) VIEW_SDC=$(ROOT)/constraints/$(1)_$$mode.sdc \
	  VIEW_MACRO_LIBS="$(4)" $(call $(3),$(ROOT)/flow/common/block_views.tcl) > $(VIEWS)/$(1)/logs/$$mode.log || \
	    { tail -n 5 $(VIEWS)/$(1)/logs/$$mode.log; exit 1; }; \
	done
	cp $(2)/6_final.gds $(VIEWS)/$(1)/$(1).gds
	cp $(2)/6_final.v $(VIEWS)/$(1)/$(1).v
	cp $(2)/6_final.spef $(VIEWS)/$(1)/$(1).spef
endef

views-slice: views-sources views-grade slice-vars
	$(call level_views,tac_slice,$(SLICE_RESULTS),slice_run,$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib,VIEW_SYMMETRY=X)

views-top: views-sources views-grade top-vars
	$(call level_views,tac_top,$(TOP_RESULTS),top_run,$(VIEWS)/tac_slice/tac_slice_$$view.lib)

# Transition at every corner and mode, and the clock wires' layers, from
# the routed databases. A report that misses its targets is part of the
# hand-off, and only a report that could not be written stops the views.
define level_reports
	@mkdir -p $(VIEWS)/$(1)/reports
	CLOCK_ODB=$(2)/6_final.odb CLOCK_SPEF=$(2)/6_final.spef CLOCK_DIR=$(VIEWS)/$(1)/reports/sessions $(3) \
	  $(CHECK_OPENROAD) $(ROOT)/scripts/check_clock_transition.tcl > $(VIEWS)/$(1)/reports/transition.rpt || true
	TRUNK_ODB=$(2)/6_final.odb $(CHECK_OPENROAD) $(ROOT)/scripts/check_trunk_layers.tcl \
	  > $(VIEWS)/$(1)/reports/trunk_layers.rpt || true
	grep -E '^clock_transition: (pass|FAIL, pins over)' $(VIEWS)/$(1)/reports/transition.rpt
	grep -E '^trunk_layers: (pass|FAIL, [0-9]+ (of [0-9]+ )?(trunk|leaf) nets)' $(VIEWS)/$(1)/reports/trunk_layers.rpt
endef

views-reports: views-sources grade
	$(call level_reports,tac_slice,$(SLICE_RESULTS))
	$(call level_reports,tac_top,$(TOP_RESULTS),CLOCK_VIEWS=$(VIEWS)/tac_slice)

views:
	$(MAKE) --no-print-directory views-slice
	$(MAKE) --no-print-directory views-top
	$(MAKE) --no-print-directory views-reports
	$(MAKE) --no-print-directory views-check

# checks
# Every view must be there and not empty. Each Liberty view is held against
# the netlist's ports and against sign-off's timing of its corner and mode,
# the abstract against the database and the GDS. The kit has one RC corner,
# so one SPEF serves every corner, as in sign-off.
view_files = $(addprefix $(VIEWS)/$(1)/,$(1).gds $(1).lef $(1).v $(1).spef $(foreach view,$(VIEW_LIBS),$(1)_$(view).lib) \
               $(foreach mode,$(VIEW_MODES),$(1)_$(mode).sdc)) $(foreach view,$(VIEW_LIBS),$(VIEWS)/grade/grade_$(view).sdc) \
               $(VIEWS)/grade/grade.toml

# Every check runs, each failure is listed in $(VIEW_FAILED), and the target
# fails at the end if the list is not empty.
VIEW_FAILED = $(CHECK_WORK)/views/failed

define view_checks
	@for file in $(call view_files,$(1)); do \
	  test -s $$file || echo "$$file is missing or empty" >> $(VIEW_FAILED); \
	done
	for view in $(VIEW_LIBS); do \
	  corner=$${view%_aged}; mode=$$( [ $$view = $$corner ] && echo func || echo func_aged ); \
	  VIEW_LIB=$(VIEWS)/$(1)/$(1)_$$view.lib VIEW_CELL=$(1) VIEW_INPUT=$(3) VIEW_OUTPUT=$(4) \
	  VIEW_NETLIST=$(VIEWS)/$(1)/$(1).v VIEW_LEF=$(VIEWS)/$(1)/$(1).lef VIEW_CORNER=$$corner \
	  VIEW_SIGNOFF=$(ROOT)/build/signoff/$(1)/timing/$$mode/$$(echo $$corner | sed 's/slow/SS/;s/fast/FF/;s/typical/TT/') \
	  VIEW_CHECK_DIR=$(CHECK_WORK)/views sta -no_init -no_splash -exit $(ROOT)/scripts/check_view_liberty.tcl \
	    > $(CHECK_WORK)/views/$(1)_$$view.rpt || echo "$(1)_$$view.rpt" >> $(VIEW_FAILED); \
	  tail -n 1 $(CHECK_WORK)/views/$(1)_$$view.rpt; \
	done
	VIEW_ODB=$(2) VIEW_LEF=$(VIEWS)/$(1)/$(1).lef $(CHECK_OPENROAD) $(ROOT)/scripts/check_view_lef.tcl \
	  > $(CHECK_WORK)/views/$(1)_lef.rpt || echo "$(1)_lef.rpt" >> $(VIEW_FAILED)
	tail -n 1 $(CHECK_WORK)/views/$(1)_lef.rpt
	klayout -b -r $(ROOT)/scripts/check_view_gds.py -rd lef=$(VIEWS)/$(1)/$(1).lef -rd gds=$(VIEWS)/$(1)/$(1).gds \
	  -rd layers=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt > $(CHECK_WORK)/views/$(1)_gds.rpt 2>&1 || \
	  echo "$(1)_gds.rpt" >> $(VIEW_FAILED)
	tail -n 1 $(CHECK_WORK)/views/$(1)_gds.rpt
endef

VIEW_RC_RULES ?= $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

views-check:
	@mkdir -p $(CHECK_WORK)/views
	@rm -f $(VIEW_FAILED)
	@test $$(grep -c '^DensityModel' $(VIEW_RC_RULES)) -eq 1 || \
	  echo "$(VIEW_RC_RULES) holds more than one RC corner, and the views write one SPEF" >> $(VIEW_FAILED)
	$(call view_checks,tac_slice,$(SLICE_RESULTS)/6_final.odb,acc_data,out_residue)
	$(call view_checks,tac_top,$(TOP_RESULTS)/6_final.odb,op_data,res_data)
	@if [ -s $(VIEW_FAILED) ]; then echo "views: FAIL, reports in $(CHECK_WORK)/views:"; sed 's/^/  /' $(VIEW_FAILED); exit 1; fi
	@echo "views: pass"