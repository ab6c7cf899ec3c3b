THREADS ?= 4

.PHONY: all ci signoff views clean

all: views

include flow/flow.mk
include model/model.mk
include tests/checks/checks.mk

# continuous integration: function at both levels, the slice through global placement, early sign-off
ci:
	THREADS=$(THREADS) tests/ci.sh

views: slice-abstract

clean:
	rm -rf build/rtmr_slice build/rtmr_top build/lib build/ci
