THREADS ?= 4
BUILD ?= build

export BUILD_DIR := $(BUILD)
export THREADS
export QT_QPA_PLATFORM := offscreen

OPENROAD := openroad -no_init -exit

LIB := $(BUILD)/lib
SLICE := $(BUILD)/rtmr_slice
TOP := $(BUILD)/rtmr_top

SLICE_RTL := $(wildcard rtl/common/*.v rtl/slice/*.v)
TOP_RTL := $(SLICE_RTL) $(wildcard rtl/top/*.v)

# Stamps are written while make reads this file, not by recipes, because make -n takes
# every stamp it would remake as changed. A stamp is rewritten only when its content
# changes, and the products depend on stamps instead of source dates.
stamp = $(shell BUILD_DIR=$(BUILD) flow/stamp.sh $(1) $(2))$(if $(filter-out 0,$(.SHELLSTATUS)),$(error cannot write $(1)))

KIT := $(sort $(shell find $(FLOW_HOME)/platforms/asap7 -type f)) $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v \
	$(FLOW_HOME)/scripts/abc_speed.script $(FLOW_HOME)/util/def2stream.py

# stage inputs by level, each stage also hashing the stamp of the one before it
level_stamps = \
	$(call stamp,$(BUILD)/$(1)/1_synth.v.stamp,$(LIB)/libraries.stamp $(2) \
	    flow/synth.tcl flow/setup.tcl flow/$(1)/setup.tcl) \
	$(call stamp,$(BUILD)/$(1)/2_floorplan.odb.stamp,$(BUILD)/$(1)/1_synth.v.stamp $(3) \
	    flow/floorplan.tcl flow/scan.tcl flow/pins.tcl flow/$(1)/floorplan.tcl flow/$(1)/pdn.tcl constraints/$(1)_func.sdc \
	    constraints/$(1)_budgets.sdc) \
	$(call stamp,$(BUILD)/$(1)/3_1_gpl.odb.stamp,$(BUILD)/$(1)/2_floorplan.odb.stamp \
	    flow/global_place.tcl flow/scan.tcl flow/spares.tcl flow/$(1)/scan_chains.tcl) \
	$(call stamp,$(BUILD)/$(1)/3_place.odb.stamp,$(BUILD)/$(1)/3_1_gpl.odb.stamp flow/place.tcl) \
	$(call stamp,$(BUILD)/$(1)/4_cts.odb.stamp,$(BUILD)/$(1)/3_place.odb.stamp flow/cts.tcl flow/clock_leaves.tcl flow/$(1)/clock.tcl) \
	$(call stamp,$(BUILD)/$(1)/5_1_grt.odb.stamp,$(BUILD)/$(1)/4_cts.odb.stamp flow/global_route.tcl flow/$(1)/routing.tcl) \
	$(call stamp,$(BUILD)/$(1)/5_route.odb.stamp,$(BUILD)/$(1)/5_1_grt.odb.stamp flow/route.tcl flow/$(1)/routing.tcl) \
	$(call stamp,$(BUILD)/$(1)/5_2_repair.odb.stamp,$(BUILD)/$(1)/5_route.odb.stamp flow/route_repair.tcl flow/route_markers.tcl) \
	$(call stamp,$(BUILD)/$(1)/5_3_eco.odb.stamp,$(BUILD)/$(1)/5_2_repair.odb.stamp flow/extract.tcl flow/eco.tcl \
	    flow/route_markers.tcl) \
	$(call stamp,$(BUILD)/$(1)/5_4_spare_route.odb.stamp,$(BUILD)/$(1)/5_3_eco.odb.stamp flow/spare_route.tcl \
	    eco/held_nets.py eco/held_route.tcl flow/$(1)/routing.tcl) \
	$(call stamp,$(BUILD)/$(1)/6_final.odb.stamp,$(BUILD)/$(1)/5_4_spare_route.odb.stamp flow/final.tcl flow/stream.tcl) \
	$(call stamp,$(BUILD)/$(1)/6_final.gds.stamp,$(BUILD)/$(1)/6_final.odb.stamp $(4))

# in flow order, the slice views before the top
STAMPS := $(call stamp,$(LIB)/libraries.stamp,$(KIT) flow/libraries.tcl flow/setup.tcl)
STAMPS += $(call level_stamps,rtmr_slice,$(SLICE_RTL))
STAMPS += $(call stamp,$(SLICE)/views/rtmr_slice.lef.stamp,$(SLICE)/6_final.odb.stamp flow/abstract.tcl \
	constraints/rtmr_slice_func.sdc constraints/rtmr_slice_budgets.sdc)
STAMPS += $(call level_stamps,rtmr_top,$(TOP_RTL),$(SLICE)/views/rtmr_slice.lef.stamp,$(SLICE)/6_final.gds.stamp)
STAMPS += $(call stamp,$(TOP)/views/rtmr_top.lef.stamp,$(TOP)/6_final.odb.stamp flow/abstract.tcl \
	constraints/rtmr_top_func.sdc constraints/rtmr_top_budgets.sdc)
STAMPS += $(foreach level,rtmr_slice rtmr_top,$(call stamp,$(BUILD)/$(level)/views/sdc.done.stamp, \
	$(BUILD)/$(level)/6_final.odb.stamp flow/mode_sdc.tcl constraints/$(level)_func.sdc constraints/$(level)_shift.sdc \
	constraints/$(level)_budgets.sdc))

# runs one openroad stage script for the level in the target's path, log beside it
define openroad_stage
	@mkdir -p $(dir $@)logs
	LEVEL=$(notdir $(patsubst %/,%,$(dir $@))) /usr/bin/time -f "%e s" -o $(dir $@)logs/$(notdir $@).time \
	    $(OPENROAD) $(1) > $(dir $@)logs/$(notdir $@).log 2>&1 \
	    || (tail -40 $(dir $@)logs/$(notdir $@).log; exit 1)
endef

.PHONY: flow-libs slice-synth slice-floorplan slice-gpl slice-place slice-cts slice-grt slice-route slice-repair slice-eco \
	slice-spare-route slice-final slice-gds slice-abstract slice-views top-synth top-floorplan top-gpl top-place top-cts top-grt \
	top-route top-repair top-eco top-spare-route top-final \
	top-gds top-abstract top-views ci-slice-gpl flow-check

# run-time library copies
$(LIB)/fakeregfile_64x64.lib: $(LIB)/libraries.stamp
	tclsh flow/libraries.tcl

flow-libs: $(LIB)/fakeregfile_64x64.lib

# synthesis
$(BUILD)/%/1_synth.v: $(LIB)/fakeregfile_64x64.lib $(BUILD)/%/1_synth.v.stamp
	@mkdir -p $(dir $@)logs
	LEVEL=$* /usr/bin/time -f "%e s" -o $(dir $@)logs/1_synth.v.time \
	    yosys -q -l $(dir $@)logs/1_synth.v.log -c flow/synth.tcl

# floorplan, scan flops, power grid
$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/1_synth.v $(BUILD)/%/2_floorplan.odb.stamp
	$(call openroad_stage,flow/floorplan.tcl)

$(TOP)/2_floorplan.odb: $(SLICE)/views/rtmr_slice.lef $(SLICE)/views/rtmr_slice_slow.lib

# global placement and scan stitching
$(BUILD)/%/3_1_gpl.odb: $(BUILD)/%/2_floorplan.odb $(BUILD)/%/3_1_gpl.odb.stamp
	$(call openroad_stage,flow/global_place.tcl)

# repair and detailed placement
$(BUILD)/%/3_place.odb: $(BUILD)/%/3_1_gpl.odb $(BUILD)/%/3_place.odb.stamp
	$(call openroad_stage,flow/place.tcl)

# clock tree and repair at both corners
$(BUILD)/%/4_cts.odb: $(BUILD)/%/3_place.odb $(BUILD)/%/4_cts.odb.stamp
	$(call openroad_stage,flow/cts.tcl)

# global route with repair
$(BUILD)/%/5_1_grt.odb: $(BUILD)/%/4_cts.odb $(BUILD)/%/5_1_grt.odb.stamp
	$(call openroad_stage,flow/global_route.tcl)

# detailed route
$(BUILD)/%/5_route.odb: $(BUILD)/%/5_1_grt.odb $(BUILD)/%/5_route.odb.stamp
	$(call openroad_stage,flow/route.tcl)

# rerouting the nets of the router's last markers
$(BUILD)/%/5_2_repair.odb: $(BUILD)/%/5_route.odb $(BUILD)/%/5_2_repair.odb.stamp
	$(call openroad_stage,flow/route_repair.tcl)

# timing ECO on the routed database, with the parasitics extracted in a session of their own
$(BUILD)/%/5_3_eco.odb: $(BUILD)/%/5_2_repair.odb $(BUILD)/%/5_3_eco.odb.stamp
	@mkdir -p $(dir $@)logs
	LEVEL=$* STAGE=5_2_repair $(OPENROAD) flow/extract.tcl > $(dir $@)logs/5_2_repair.spef.log 2>&1 \
	    || (tail -20 $(dir $@)logs/5_2_repair.spef.log; exit 1)
	$(call openroad_stage,flow/eco.tcl)

# spare and tie block nets that the router took above M3, routed again on M1 to M3 with
# every other wire held
$(BUILD)/%/5_4_spare_route.odb: $(BUILD)/%/5_3_eco.odb $(BUILD)/%/5_4_spare_route.odb.stamp
	$(call openroad_stage,flow/spare_route.tcl)

# fill, DEF, netlist and extracted timing
$(BUILD)/%/6_final.odb: $(BUILD)/%/5_4_spare_route.odb $(BUILD)/%/6_final.odb.stamp
	$(call openroad_stage,flow/final.tcl)

$(BUILD)/%/6_final.def: $(BUILD)/%/6_final.odb ;
.SECONDARY: $(SLICE)/6_final.def $(TOP)/6_final.def

# The kit's fakeregfiles have no layout, so they stay empty cells in the stream.
GDS_INPUTS = $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(BUILD)/%/6_final.gds: $(BUILD)/%/6_final.def $(BUILD)/%/6_final.gds.stamp
	GDS_ALLOW_EMPTY='fakeregfile_.*' klayout -zz -rd design_name=$* -rd in_def=$< \
	    -rd in_files="$(GDS_INPUTS) $(GDS_BLOCKS)" -rd seal_file= -rd out_file=$@ \
	    -rd tech_file=$(dir $@)klayout.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py > $(dir $@)logs/6_final.gds.log 2>&1 \
	    || (tail -20 $(dir $@)logs/6_final.gds.log; rm -f $@; exit 1)

# private, or the slice's own stream, made as a prerequisite here, would read itself
$(TOP)/6_final.gds: private GDS_BLOCKS = $(SLICE)/6_final.gds
$(TOP)/6_final.gds: $(SLICE)/6_final.gds

# Views of each level from its routed database: LEF with the supply straps, the netlist,
# and one timing view a session and corner with the clock insertion beside it. The
# slice's views are also the top's input.
define abstract_views
	@mkdir -p $(dir $@)
	for corner in slow fast typical; do \
	    CORNER=$$corner LEVEL=$(1) $(OPENROAD) flow/abstract.tcl > $(BUILD)/$(1)/logs/abstract_$$corner.log 2>&1 \
	        || (tail -40 $(BUILD)/$(1)/logs/abstract_$$corner.log; exit 1) || exit 1; \
	done
endef

$(SLICE)/views/rtmr_slice.lef: $(SLICE)/6_final.odb $(SLICE)/views/rtmr_slice.lef.stamp
	$(call abstract_views,rtmr_slice)

$(TOP)/views/rtmr_top.lef: $(TOP)/6_final.odb $(TOP)/views/rtmr_top.lef.stamp
	$(call abstract_views,rtmr_top)

# the constraints of each mode and corner, resolved on the routed database with that
# corner's views alone
$(BUILD)/%/views/sdc.done: $(BUILD)/%/6_final.odb $(BUILD)/%/views/sdc.done.stamp
	@mkdir -p $(dir $@)
	for mode in func shift; do \
	    for corner in slow fast; do \
	        MODE=$$mode CORNER=$$corner LEVEL=$* $(OPENROAD) flow/mode_sdc.tcl \
	            > $(BUILD)/$*/logs/mode_sdc_$${mode}_$$corner.log 2>&1 \
	            || (tail -40 $(BUILD)/$*/logs/mode_sdc_$${mode}_$$corner.log; exit 1) || exit 1; \
	    done; \
	done
	touch $@

$(SLICE)/views/rtmr_slice_slow.lib $(SLICE)/views/rtmr_slice_fast.lib $(SLICE)/views/rtmr_slice_typical.lib \
$(SLICE)/views/rtmr_slice_slow.latency.tcl $(SLICE)/views/rtmr_slice_fast.latency.tcl \
$(SLICE)/views/rtmr_slice_typical.latency.tcl $(SLICE)/views/rtmr_slice.v: $(SLICE)/views/rtmr_slice.lef

slice-synth: $(SLICE)/1_synth.v
slice-floorplan: $(SLICE)/2_floorplan.odb
slice-gpl: $(SLICE)/3_1_gpl.odb
slice-place: $(SLICE)/3_place.odb
slice-cts: $(SLICE)/4_cts.odb
slice-grt: $(SLICE)/5_1_grt.odb
slice-route: $(SLICE)/5_route.odb
slice-repair: $(SLICE)/5_2_repair.odb
slice-eco: $(SLICE)/5_3_eco.odb
slice-spare-route: $(SLICE)/5_4_spare_route.odb
slice-final: $(SLICE)/6_final.odb
slice-gds: $(SLICE)/6_final.gds
slice-abstract: $(SLICE)/views/rtmr_slice.lef
slice-views: slice-gds slice-abstract $(SLICE)/views/sdc.done
top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-gpl: $(TOP)/3_1_gpl.odb
top-place: $(TOP)/3_place.odb
top-cts: $(TOP)/4_cts.odb
top-grt: $(TOP)/5_1_grt.odb
top-route: $(TOP)/5_route.odb
top-repair: $(TOP)/5_2_repair.odb
top-eco: $(TOP)/5_3_eco.odb
top-spare-route: $(TOP)/5_4_spare_route.odb
top-final: $(TOP)/6_final.odb
top-gds: $(TOP)/6_final.gds
top-abstract: $(TOP)/views/rtmr_top.lef
top-views: top-gds top-abstract $(TOP)/views/sdc.done

# Continuous integration stops at the slice's global placement and fails on an
# unconstrained endpoint, a constraint that matches nothing, an illegal macro or a
# supply pin off its net.
ci-slice-gpl: $(SLICE)/3_1_gpl.odb
	for mode in func shift; do \
	    LEVEL=rtmr_slice MODE=$$mode STAGE=3_1_gpl $(OPENROAD) flow/ci_check.tcl || exit 1; \
	done

# floorplan and scan targets on the placed slice, then on copies with a turned macro and
# with the alignment unit moved east, which must fail
flow-check: $(SLICE)/3_place.odb
	LEVEL=rtmr_slice ODB=$(SLICE)/3_place.odb $(OPENROAD) tests/flow_check/check.tcl
	LEVEL=rtmr_slice $(OPENROAD) tests/flow_check/turn_macro.tcl
	if LEVEL=rtmr_slice ODB=$(SLICE)/flow_check/turned_macro.odb $(OPENROAD) tests/flow_check/check.tcl; then \
	    echo "flow check passed a turned macro"; exit 1; \
	else \
	    echo "flow check failed the turned macro, as it must"; \
	fi
	LEVEL=rtmr_slice $(OPENROAD) tests/flow_check/move_alignment.tcl
	LEVEL=rtmr_slice ODB=$(SLICE)/flow_check/moved_alignment.odb $(OPENROAD) tests/flow_check/check.tcl \
	    > $(SLICE)/flow_check/moved_alignment.log 2>&1 || true
	if grep -q "FAIL the alignment unit's flops are not west" $(SLICE)/flow_check/moved_alignment.log; then \
	    echo "flow check failed the moved alignment unit, as it must"; \
	else \
	    echo "flow check passed the moved alignment unit"; exit 1; \
	fi
