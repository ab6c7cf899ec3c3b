THREADS ?= 4

.PHONY: all ci signoff views clean feed-points pin-order spare-table spare-cost pictures probe-view-driver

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

# every level from a clean checkout to GDS, the sign-off command at both levels, and the project's checks,
# for release 1.1 and then for slice revision 2 by its metal-only ECO
signoff:
	THREADS=$(THREADS) tests/signoff.sh

clean:
	rm -rf build/rtmr_slice build/rtmr_top build/lib build/ci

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

# probe: the slice's views written without the data inputs' driving cell, and the top's slack
# with them, for release 1.1 and revision 2 (run views-1 in the release 1.2 run record)
probe-view-driver: build/rtmr_slice/views/rtmr_slice.lef build/r2/rtmr_slice/views/rtmr_slice.lef
	THREADS=$(THREADS) tests/probes/view_driver.sh build signoff/rtmr_top.toml
	THREADS=$(THREADS) tests/probes/view_driver.sh build/r2 signoff/rtmr_top_r2.toml
