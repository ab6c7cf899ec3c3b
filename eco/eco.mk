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
STAMPS += $(call stamp,$(R2_SLICE)/synth.stamp,$(R2)/src.stamp $(LIB)/libraries.stamp flow/synth.tcl flow/setup.tcl \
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
$(R2_SLICE)/1_synth.v: $(R2_SRC)/done $(R2_SLICE)/synth.stamp $(LIB)/fakeregfile_64x64.lib
	@mkdir -p $(R2_SLICE)/logs
	ln -sfn $(CURDIR)/flow $(R2_SRC)/flow
	ln -sfn $(CURDIR)/$(LIB) $(R2)/lib
	cd $(R2_SRC) && LEVEL=rtmr_slice BUILD_DIR=$(CURDIR)/$(R2) yosys -q -l $(CURDIR)/$(R2_SLICE)/logs/1_synth.v.log -c flow/synth.tcl

r2-sources: $(R2_SRC)/done
r2-synth: $(R2_SLICE)/1_synth.v

STAMPS += $(call stamp,$(R2_SLICE)/eco.stamp,$(SLICE)/6_final.odb.stamp eco/rtmr_slice_r2/patch.txt eco/metal_eco.sh \
	eco/apply_patch.tcl eco/held_nets.py eco/held_route.tcl eco/finish.tcl eco/report.tcl eco/spare_dont_touch.tcl eco/tech_rc.tcl \
	flow/extract.tcl flow/setup.tcl \
	flow/rtmr_slice/setup.tcl \
	constraints/rtmr_slice_func.sdc constraints/rtmr_slice_budgets.sdc)

.PHONY: r2-slice r2-slice-views

# The metal-only ECO on release 1.1's routed slice. Its databases stay as they are; the
# revision's are written under build/r2.
$(R2_SLICE)/6_final.odb: $(SLICE)/6_final.odb $(R2_SLICE)/eco.stamp $(R2_SRC)/done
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

r2-slice: $(R2_SLICE)/6_final.gds $(R2_SLICE)/1_synth.v
r2-slice-views: $(R2_SLICE)/views/rtmr_slice.lef

# The top keeps release 1.1's databases; its stream carries the revision's slice. The
# DEF's stream settings find their LEFs relative to the base top's folder.
$(R2_TOP)/6_final.gds: $(R2_SLICE)/6_final.gds $(TOP)/6_final.def
	@mkdir -p $(R2_TOP)/logs
	GDS_ALLOW_EMPTY='fakeregfile_.*' klayout -zz -rd design_name=rtmr_top -rd in_def=$(TOP)/6_final.def \
	    -rd in_files="$(GDS_INPUTS) $(R2_SLICE)/6_final.gds" -rd seal_file= -rd out_file=$@ \
	    -rd tech_file=$(TOP)/klayout.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py > $(R2_TOP)/logs/6_final.gds.log 2>&1 \
	    || (tail -20 $(R2_TOP)/logs/6_final.gds.log; rm -f $@; exit 1)

# The top's database of the revision, relinked to the revision's slice abstract, so
# that the frozen check compares it with release 1.1's.
$(R2_TOP)/6_final.odb: $(TOP)/6_final.def $(R2_SLICE)/views/rtmr_slice.lef eco/top_relink.tcl eco/spare_dont_touch.tcl \
	eco/tech_rc.tcl
	@mkdir -p $(R2_TOP)/logs
	BUILD_DIR=$(R2) BASE_DEF=$(TOP)/6_final.def START_ODB=$(TOP)/6_final.odb $(OPENROAD) eco/top_relink.tcl > $(R2_TOP)/logs/6_final.odb.log 2>&1 \
	    || (tail -20 $(R2_TOP)/logs/6_final.odb.log; exit 1)

# The project's checks on the revision: build/r2 holds the revision's slice and top
# database and links to release 1.1's other top files, which are unchanged.
R2_TOP_FILES := 6_final.def 6_final.spef 6_final.v scan_chains.txt spares.txt klayout.lyt views

r2-checks: $(R2_SLICE)/6_final.odb $(R2_TOP)/6_final.odb
	mkdir -p $(R2_TOP)
	for file in $(R2_TOP_FILES); do ln -sfn $(CURDIR)/$(TOP)/$$file $(R2_TOP)/$$file; done
	cp $(SLICE)/spares.txt $(R2_SLICE)/spares.txt
	$(MAKE) --no-print-directory check-all BUILD=$(R2) PATCH=$(CURDIR)/eco/rtmr_slice_r2/patch.txt

.PHONY: r2-checks r2-top
r2-top: $(R2_TOP)/6_final.gds $(R2_TOP)/6_final.odb

# the patch script on bad patches, each of which must stop it with its reason
.PHONY: eco-patch-faults eco-missing-spare eco-used-spare eco-other-kind
eco-missing-spare:
	$(call expect_failure,a spare that does not exist,^ECO FAIL spare \S+ does not exist,START=$(SLICE)/6_final.odb \
	    PATCH=tests/eco/missing_spare.txt OUT_DIR=$(BUILD)/checks/eco_missing_spare $(OPENROAD) eco/apply_patch.tcl)
eco-used-spare:
	$(call expect_failure,a spare taken twice,^ECO FAIL spare \S+ is already used,START=$(SLICE)/6_final.odb \
	    PATCH=tests/eco/used_spare.txt OUT_DIR=$(BUILD)/checks/eco_used_spare $(OPENROAD) eco/apply_patch.tcl)
eco-other-kind:
	$(call expect_failure,a spare of another kind,^ECO FAIL spare \S+ is a \S+ not a ,START=$(SLICE)/6_final.odb \
	    PATCH=tests/eco/other_kind.txt OUT_DIR=$(BUILD)/checks/eco_other_kind $(OPENROAD) eco/apply_patch.tcl)
eco-patch-faults: eco-missing-spare eco-used-spare eco-other-kind

# the spare check with the revision's patch on release 1.1's slice, whose spares the patch
# has not wired yet, must fail
.PHONY: r2-spares-fault
r2-spares-fault:
	$(call expect_failure,release 1.1's slice against the revision's patch,^FAIL rtmr_slice [^ ]+: spare_[^ ]+/[A-Z0-9]+ is on spare_,\
	    PATCH=$(CURDIR)/eco/rtmr_slice_r2/patch.txt $(OPENROAD) $(CHECKS)/spares.tcl)

# the spare table of the revision, with the spares it uses, for the integration notes
.PHONY: spare-table-r2
spare-table-r2: $(R2_SLICE)/6_final.odb
	SLICE_ODB=$(R2_SLICE)/6_final.odb OUT=doc/spares_revision_2.rst $(OPENROAD) flow/spare_table.tcl

# the patched region of release 1.1's slice beside the revision's, for the run record
.PHONY: r2-pictures
r2-pictures: $(R2_SLICE)/6_final.odb
	@mkdir -p $(R2)/pictures
	ODB=$(SLICE)/6_final.odb NETS=$(R2_SLICE)/eco/changed_nets.txt PICTURE=$(R2)/pictures/release_1_1.png \
	    $(OPENROAD) eco/patch_picture.tcl
	ODB=$(R2_SLICE)/6_final.odb NETS=$(R2_SLICE)/eco/changed_nets.txt PICTURE=$(R2)/pictures/revision_2.png \
	    $(OPENROAD) eco/patch_picture.tcl
	convert $(R2)/pictures/release_1_1.png $(R2)/pictures/revision_2.png -append -resize 1000x -colors 256 runs/rtmr_slice_r2_patch.png
