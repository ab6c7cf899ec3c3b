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

# runs one openroad stage script for the level in the target's path, log beside it
define openroad_stage
	@mkdir -p $(dir $@)logs
	LEVEL=$(notdir $(patsubst %/,%,$(dir $@))) /usr/bin/time -f "%e s" -o $(dir $@)logs/$(notdir $@).time \
	    $(OPENROAD) $(1) > $(dir $@)logs/$(notdir $@).log 2>&1 \
	    || (tail -40 $(dir $@)logs/$(notdir $@).log; exit 1)
endef

.PHONY: flow-libs slice-synth slice-floorplan slice-gpl slice-place slice-abstract \
	top-synth top-floorplan top-gpl top-place ci-slice-gpl flow-check

# run-time library copies
$(LIB)/fakeregfile_64x64.lib: flow/libraries.tcl
	tclsh flow/libraries.tcl

flow-libs: $(LIB)/fakeregfile_64x64.lib

# synthesis
$(SLICE)/1_synth.v: $(SLICE_RTL) flow/synth.tcl flow/setup.tcl flow/rtmr_slice/setup.tcl $(LIB)/fakeregfile_64x64.lib
	@mkdir -p $(SLICE)/logs
	LEVEL=rtmr_slice /usr/bin/time -f "%e s" -o $(SLICE)/logs/1_synth.v.time \
	    yosys -q -l $(SLICE)/logs/1_synth.v.log -c flow/synth.tcl

$(TOP)/1_synth.v: $(TOP_RTL) flow/synth.tcl flow/setup.tcl flow/rtmr_top/setup.tcl $(LIB)/fakeregfile_64x64.lib
	@mkdir -p $(TOP)/logs
	LEVEL=rtmr_top /usr/bin/time -f "%e s" -o $(TOP)/logs/1_synth.v.time \
	    yosys -q -l $(TOP)/logs/1_synth.v.log -c flow/synth.tcl

# floorplan, scan flops, power grid
$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/1_synth.v flow/floorplan.tcl flow/scan.tcl flow/pins.tcl \
	flow/%/floorplan.tcl flow/%/pdn.tcl constraints/%_func.sdc
	$(call openroad_stage,flow/floorplan.tcl)

$(TOP)/2_floorplan.odb: $(SLICE)/views/rtmr_slice.lef $(SLICE)/views/rtmr_slice_slow.lib

# global placement and scan stitching
$(BUILD)/%/3_1_gpl.odb: $(BUILD)/%/2_floorplan.odb flow/global_place.tcl flow/%/scan_chains.tcl
	$(call openroad_stage,flow/global_place.tcl)

# repair and detailed placement
$(BUILD)/%/3_place.odb: $(BUILD)/%/3_1_gpl.odb flow/place.tcl
	$(call openroad_stage,flow/place.tcl)

# slice abstract: LEF with the M5 supply straps, and one timing view a session and corner
$(SLICE)/views/rtmr_slice.lef: $(SLICE)/3_place.odb flow/abstract.tcl constraints/rtmr_slice_func.sdc
	@mkdir -p $(SLICE)/views
	for corner in slow fast typical; do \
	    CORNER=$$corner LEVEL=rtmr_slice $(OPENROAD) flow/abstract.tcl > $(SLICE)/logs/abstract_$$corner.log 2>&1 \
	        || (tail -40 $(SLICE)/logs/abstract_$$corner.log; exit 1) || exit 1; \
	done

$(SLICE)/views/rtmr_slice_slow.lib: $(SLICE)/views/rtmr_slice.lef

slice-synth: $(SLICE)/1_synth.v
slice-floorplan: $(SLICE)/2_floorplan.odb
slice-gpl: $(SLICE)/3_1_gpl.odb
slice-place: $(SLICE)/3_place.odb
slice-abstract: $(SLICE)/views/rtmr_slice.lef
top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-gpl: $(TOP)/3_1_gpl.odb
top-place: $(TOP)/3_place.odb

# Continuous integration stops at the slice's global placement and fails on an
# unconstrained endpoint, a constraint that matches nothing, an illegal macro or a
# supply pin off its net.
ci-slice-gpl: $(SLICE)/3_1_gpl.odb
	for mode in func shift; do \
	    LEVEL=rtmr_slice MODE=$$mode STAGE=3_1_gpl $(OPENROAD) flow/ci_check.tcl || exit 1; \
	done

# floorplan and scan targets on the placed slice, then once on a copy with a turned macro
flow-check: $(SLICE)/3_place.odb
	LEVEL=rtmr_slice ODB=$(SLICE)/3_place.odb $(OPENROAD) tests/flow_check/check.tcl
	LEVEL=rtmr_slice $(OPENROAD) tests/flow_check/turn_macro.tcl
	if LEVEL=rtmr_slice ODB=$(SLICE)/flow_check/turned_macro.odb $(OPENROAD) tests/flow_check/check.tcl; then \
	    echo "flow check passed a turned macro"; exit 1; \
	else \
	    echo "flow check failed the turned macro, as it must"; \
	fi
