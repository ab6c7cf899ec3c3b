# Revision 2 of the slice: the base's sources with the revision's patches applied to a
# copy, its synthesis by the base's script, and the metal-only ECO on the routed base.

R2 := $(BUILD)/r2
R2_SRC := $(R2)/src
R2_SLICE := $(R2)/rtmr_slice
R2_TOP := $(R2)/rtmr_top
R2_PATCHES := $(sort $(wildcard eco/rtmr_slice_r2/*.patch))
R2_BASE := rtl tb model tests/cases

STAMPS += $(call stamp,$(R2)/src.stamp,$(R2_PATCHES) $(TOP_RTL) $(wildcard rtl/models/*.v) $(wildcard tb/*.v tb/*/*) \
	$(wildcard model/*) $(wildcard tests/cases/*))
STAMPS += $(call stamp,$(R2_SLICE)/1_synth.v.stamp,$(R2)/src.stamp $(LIB)/libraries.stamp flow/synth.tcl flow/setup.tcl \
	flow/rtmr_slice/setup.tcl)

.PHONY: r2-sources r2-synth

# patched copy of the sources
$(R2_SRC)/done: $(R2)/src.stamp $(R2_PATCHES)
	rm -rf $(R2_SRC)
	mkdir -p $(R2_SRC)/tests
	cp -r rtl tb model $(R2_SRC)/
	cp -r tests/cases $(R2_SRC)/tests/
	for patch in $(R2_PATCHES); do \
	    patch -d $(R2_SRC) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

# The revision's netlist, by the base's synthesis script from the patched copy. The
# script reads its RTL and scripts relative to the folder it runs in.
$(R2_SLICE)/1_synth.v: $(R2_SRC)/done $(R2_SLICE)/1_synth.v.stamp $(LIB)/fakeregfile_64x64.lib
	@mkdir -p $(R2_SLICE)/logs
	ln -sfn $(CURDIR)/flow $(R2_SRC)/flow
	ln -sfn $(CURDIR)/$(LIB) $(R2)/lib
	cd $(R2_SRC) && LEVEL=rtmr_slice BUILD_DIR=$(CURDIR)/$(R2) yosys -q -l $(CURDIR)/$(R2_SLICE)/logs/1_synth.v.log -c flow/synth.tcl

r2-sources: $(R2_SRC)/done
r2-synth: $(R2_SLICE)/1_synth.v

STAMPS += $(call stamp,$(R2_SLICE)/6_final.odb.stamp,$(SLICE)/6_final.odb.stamp eco/rtmr_slice_r2/patch.txt eco/metal_eco.sh \
	eco/apply_patch.tcl eco/held_nets.py eco/held_route.tcl eco/finish.tcl flow/setup.tcl flow/rtmr_slice/setup.tcl \
	constraints/rtmr_slice_func.sdc constraints/rtmr_slice_budgets.sdc)

.PHONY: r2-slice r2-slice-views

# The metal-only ECO on release 1.1's routed slice. Its databases stay as they are; the
# revision's are written under build/r2.
$(R2_SLICE)/6_final.odb: $(SLICE)/6_final.odb $(R2_SLICE)/6_final.odb.stamp $(R2_SRC)/done
	@mkdir -p $(R2_SLICE)/logs
	ln -sfn $(CURDIR)/$(LIB) $(R2)/lib
	BUILD_DIR=$(R2) THREADS=$(THREADS) eco/metal_eco.sh rtmr_slice $(SLICE)/6_final.odb eco/rtmr_slice_r2/patch.txt $(R2_SLICE)

$(R2_SLICE)/6_final.gds: $(R2_SLICE)/6_final.odb
	GDS_ALLOW_EMPTY='fakeregfile_.*' klayout -zz -rd design_name=rtmr_slice -rd in_def=$(R2_SLICE)/6_final.def \
	    -rd in_files="$(GDS_INPUTS)" -rd seal_file= -rd out_file=$@ \
	    -rd tech_file=$(R2_SLICE)/klayout.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py > $(R2_SLICE)/logs/6_final.gds.log 2>&1 \
	    || (tail -20 $(R2_SLICE)/logs/6_final.gds.log; rm -f $@; exit 1)

# the revision's views, by the base's scripts
$(R2_SLICE)/views/rtmr_slice.lef: $(R2_SLICE)/6_final.odb
	@mkdir -p $(R2_SLICE)/views
	for corner in slow fast typical; do \
	    BUILD_DIR=$(R2) CORNER=$$corner LEVEL=rtmr_slice $(OPENROAD) flow/abstract.tcl > $(R2_SLICE)/logs/abstract_$$corner.log 2>&1 \
	        || (tail -40 $(R2_SLICE)/logs/abstract_$$corner.log; exit 1) || exit 1; \
	done
	for mode in func shift; do \
	    BUILD_DIR=$(R2) MODE=$$mode LEVEL=rtmr_slice $(OPENROAD) flow/mode_sdc.tcl > $(R2_SLICE)/logs/mode_sdc_$$mode.log 2>&1 \
	        || (tail -40 $(R2_SLICE)/logs/mode_sdc_$$mode.log; exit 1) || exit 1; \
	done

r2-slice: $(R2_SLICE)/6_final.gds
r2-slice-views: $(R2_SLICE)/views/rtmr_slice.lef
