# Metal-only ECO on the routed slice: a patch of spare cells and connections, applied to
# build/rtmr_slice/6_final.odb, with the changed nets routed while every other wire is
# held. `make slice-metal-eco PATCH=eco/NAME/patch.txt` writes build/eco/NAME/rtmr_slice.

ECO_NAME = $(notdir $(patsubst %/,%,$(dir $(PATCH))))
ECO_SLICE = $(BUILD)/eco/$(ECO_NAME)/rtmr_slice

.PHONY: slice-metal-eco slice-metal-eco-gds

slice-metal-eco: $(SLICE)/6_final.odb
	@test -n "$(PATCH)" || { echo "PATCH=eco/NAME/patch.txt is needed"; exit 1; }
	@mkdir -p $(ECO_SLICE)/logs
	ln -sfn $(CURDIR)/$(LIB) $(BUILD)/eco/$(ECO_NAME)/lib
	BUILD_DIR=$(BUILD)/eco/$(ECO_NAME) THREADS=$(THREADS) eco/metal_eco.sh rtmr_slice $(SLICE)/6_final.odb $(PATCH) $(ECO_SLICE)

# the patched slice's stream, with the stream settings that the ECO wrote beside its DEF
slice-metal-eco-gds: slice-metal-eco
	GDS_ALLOW_EMPTY='fakeregfile_.*' klayout -zz -rd design_name=rtmr_slice -rd in_def=$(ECO_SLICE)/6_final.def \
	    -rd in_files="$(GDS_INPUTS)" -rd seal_file= -rd out_file=$(ECO_SLICE)/6_final.gds \
	    -rd tech_file=$(ECO_SLICE)/klayout.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py > $(ECO_SLICE)/logs/6_final.gds.log 2>&1 \
	    || (tail -20 $(ECO_SLICE)/logs/6_final.gds.log; rm -f $(ECO_SLICE)/6_final.gds; exit 1)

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
