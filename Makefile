THREADS ?= 4

.PHONY: all ci signoff views clean feed-points pin-order spare-table spare-cost pictures probe-view-driver probe-eco-2 probe-clock-tree

all: views

include flow/flow.mk
include model/model.mk
include tests/checks/checks.mk
include eco/eco.mk

# continuous integration: function at both levels, the slice through global placement, early sign-off
ci:
	THREADS=$(THREADS) tests/ci.sh

# hand-off views of both levels
views: slice-views top-views

# every level from a clean checkout to GDS, the sign-off command at both levels, the project's checks,
# and the probes of the views and of a metal-only change
signoff:
	THREADS=$(THREADS) tests/signoff.sh

clean:
	rm -rf build/rtmr_slice build/rtmr_top build/lib build/ci build/eco

# IR feed points from the top's floorplan; the outputs are committed with the sign-off configuration
feed-points: build/rtmr_top/2_floorplan.odb
	TOP_ODB=build/rtmr_top/2_floorplan.odb openroad -no_init -exit flow/rtmr_slice/feed_points.tcl
	TOP_ODB=build/rtmr_top/2_floorplan.odb openroad -no_init -exit flow/rtmr_top/bump_points.tcl

# pin order and slice placements for the integration notes, from the routed top
pin-order: build/rtmr_top/6_final.odb
	TOP_ODB=build/rtmr_top/6_final.odb openroad -no_init -exit flow/rtmr_top/pin_order.tcl

# spare cells by cluster and kind for the integration notes, from both routed levels
spare-table: build/rtmr_slice/6_final.odb build/rtmr_top/6_final.odb
	openroad -no_init -exit flow/spare_table.tcl

# what the spares of each level cost in cells, area and leakage at TT, from the routed databases
spare-cost: build/rtmr_slice/6_final.odb build/rtmr_top/6_final.odb
	LEVEL=rtmr_slice openroad -no_init -exit flow/spare_cost.tcl
	LEVEL=rtmr_top openroad -no_init -exit flow/spare_cost.tcl

# the layout pictures in runs/, scaled from the flow's own with ImageMagick's convert
pictures: build/rtmr_slice/6_final.odb build/rtmr_top/6_final.odb
	convert build/rtmr_slice/3_place.png -resize 1200x runs/rtmr_slice_place.png
	convert build/rtmr_slice/5_1_congestion.png -resize 1600x runs/rtmr_slice_congestion.png
	convert build/rtmr_slice/6_final.png -resize 1600x runs/rtmr_slice_final.png
	convert build/rtmr_top/3_place.png -resize 500x runs/rtmr_top_place.png
	convert build/rtmr_top/6_final.png -resize 480x runs/rtmr_top_final.png

# probe views-1: the slice's views written without the data inputs' driving cell, compared
# with the flow's, and the top's slack with them
probe-view-driver: build/rtmr_slice/views/rtmr_slice.lef
	THREADS=$(THREADS) tests/probes/view_driver.sh build signoff/rtmr_top.toml

# probe eco-2: a scratch metal-only patch on the routed slice, judged by the frozen check with
# the masks from V3 up held
probe-eco-2:
	$(MAKE) --no-print-directory slice-metal-eco-gds PATCH=tests/probes/eco_2/patch.txt THREADS=$(THREADS)
	signoff run tests/probes/eco_2/rtmr_slice.toml -j $(THREADS) --only frozen --out build/signoff/probe_eco_2

# the clock trees' structure of the routed slice, with its extracted parasitics, at SS and FF:
# buffers, clock gates, each flip-flop's cells above it, and the latest flip-flops
probe-clock-tree: build/rtmr_slice/6_final.odb
	mkdir -p build/probes
	for corner in slow fast; do \
	    log=build/probes/clock_tree_$$corner.log; \
	    CORNER=$$corner ODB=build/rtmr_slice/6_final.odb SPEF=build/rtmr_slice/6_final.spef \
	        openroad -no_init -exit tests/probes/clock_tree.tcl > $$log 2>&1; status=$$?; \
	    grep -E '^(rx|tx)_clk|^FAIL' $$log; \
	    [ $$status -eq 0 ] || { echo "probe failed at $$corner, log in $$log"; exit 1; }; \
	done
