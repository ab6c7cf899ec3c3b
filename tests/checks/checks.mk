CHECKS := tests/checks
CHECK_STAGE = $(if $(and $(wildcard $(BUILD)/rtmr_top/6_final.odb),$(wildcard $(BUILD)/rtmr_slice/6_final.odb)),6_final,3_place)

# runs a check that must fail, with $(1) naming the bad input and $(2) the failure line
# that the bad input must cause; a failure without that line (a crash, a missing file,
# another miss) fails the target, since it does not show that the check saw the fault
define expect_failure
	mkdir -p $(BUILD)/checks/faults; log=$(BUILD)/checks/faults/$@.log; \
	if $(3) > $$log 2>&1; then \
	    cat $$log; echo "check passed $(1)"; exit 1; \
	fi; \
	cat $$log; \
	if grep -Eq '$(2)' $$log; then \
	    echo "check failed $(1), as it must"; \
	else \
	    echo "check failed $(1), but with no line matching '$(2)'"; exit 1; \
	fi
endef

.PHONY: slice-budgets check-all check-faults check-scan check-four-state check-flat check-slvt check-channels \
	check-comp-latency check-clock-skew check-spares check-spare-layers check-clock-skew-fault check-scan-fault check-four-state-fault check-flat-fault check-slvt-fault \
	check-channels-fault check-comp-latency-fault check-clock-skew-fault check-spares-fault check-spare-layers-fault

check-scan:
	python3 $(CHECKS)/scan_shift.py

check-four-state:
	$(CHECKS)/four_state.sh

check-flat:
	$(CHECKS)/flat_timing.sh

check-slvt:
	$(OPENROAD) $(CHECKS)/slvt_share.tcl

check-channels:
	$(OPENROAD) $(CHECKS)/channel_width.tcl

check-comp-latency:
	python3 $(CHECKS)/comp_latency.py

# spares unmoved, unsized and tied at every stage after global placement
check-spares:
	$(OPENROAD) $(CHECKS)/spares.tcl

# spare and tie block nets of the routed levels on M1 to M3
check-spare-layers:
	$(OPENROAD) $(CHECKS)/spare_layers.tcl

# the slice port budget tables of the integration notes, from the last flat timing run
slice-budgets:
	python3 $(CHECKS)/slice_budgets.py

# the routed slice with its extracted parasitics, else the clock-tree database
SKEW_ODB = $(if $(wildcard $(BUILD)/rtmr_slice/6_final.odb),$(BUILD)/rtmr_slice/6_final.odb,$(BUILD)/rtmr_slice/4_cts.odb)
SKEW_SPEF = $(if $(wildcard $(BUILD)/rtmr_slice/6_final.odb),SPEF=$(BUILD)/rtmr_slice/6_final.spef)

# both corners report before the check fails
check-clock-skew:
	failed=0; \
	for corner in slow fast; do \
	    ODB=$(SKEW_ODB) $(SKEW_SPEF) CORNER=$$corner $(OPENROAD) $(CHECKS)/clock_skew.tcl || failed=1; \
	done; \
	exit $$failed

# every check runs even when an earlier one fails
check-all:
	@failed=""; \
	for check in scan four-state flat slvt channels comp-latency clock-skew spares spare-layers; do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-$$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi

# each check on a bad input, which it must fail
check-scan-fault:
	STAGE=$(CHECK_STAGE) $(OPENROAD) $(CHECKS)/bypass_flop.tcl
	$(call expect_failure,a bypassed scan flop,^FAIL [0-9]+ of [0-9]+ chains shift as listed,python3 $(CHECKS)/scan_shift.py --stage $(CHECK_STAGE) \
	    --levels rtmr_slice --slice-netlist $(BUILD)/checks/fault/bypassed_flop.v --work $(BUILD)/checks/scan_shift_fault)

check-four-state-fault:
	$(call expect_failure,a framing counter without reset,^FAIL [0-9]+ unknown outputs after reset,$(CHECKS)/four_state.sh --fault)

check-flat-fault:
	$(call expect_failure,a 20 ns gate in u_slice_5,^FAIL negative slack,FLAT_MODES=func FLAT_CORNERS=slow $(CHECKS)/flat_timing.sh --fault)

check-slvt-fault:
	$(call expect_failure,an all-SLVT slice,^FAIL SLVT share,FAULT=1 $(OPENROAD) $(CHECKS)/slvt_share.tcl)

check-channels-fault:
	$(call expect_failure,pairs 2 and 3 moved 12 um south,^FAIL a channel of [0-9.]+ um is wider,FAULT=1 $(OPENROAD) $(CHECKS)/channel_width.tcl)

check-spares-fault:
	$(call expect_failure,a moved spare gate with a resized spare flop and a port spare tied low,^FAIL rtmr_slice [^ ]+: spare_[^ ]+ is ,FAULT=1 $(OPENROAD) $(CHECKS)/spares.tcl)

check-spare-layers-fault:
	$(call expect_failure,a spare tie net taken up to M4,^FAIL rtmr_[a-z]+: spare_[^ ]+ has [0-9]+ shapes on V3 and above,FAULT=1 $(OPENROAD) $(CHECKS)/spare_layers.tcl)

check-comp-latency-fault:
	$(call expect_failure,an arbiter with three more input stages,^FAIL [0-9]+ faults in the pair,python3 $(CHECKS)/comp_latency.py --fault --skews 3)

check-faults: check-scan-fault check-four-state-fault check-flat-fault check-slvt-fault \
	check-channels-fault check-comp-latency-fault check-clock-skew-fault check-spares-fault check-spare-layers-fault

check-clock-skew-fault:
	$(call expect_failure,three buffers on one leaf net,^FAIL tx_clk skew,ODB=$(SKEW_ODB) $(SKEW_SPEF) CORNER=slow FAULT=1 $(OPENROAD) $(CHECKS)/clock_skew.tcl)
