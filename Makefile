# Cardamom-XBAR: a four-plane buffered-crossbar slice

SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8
LEVELS := plane slice

.PHONY: all ci test function early signoff doc-pictures

all: place-slice

include tools/tools.mk
include model/model.mk

# sign-off of the sources: lock, design description, testbench and mutants
function: $(LEVELS:%=function-%)

function-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out build/ci/$*-function

# constraints and taps before routing
early: early-plane early-slice

early-plane: ci-flow
	$(SIGNOFF) run signoff/plane.toml --early $(CI_DEF) -j $(SIGNOFF_CORES) --out build/ci/plane-early

early-slice: synth-slice
	$(SIGNOFF) run signoff/slice.toml --early build/slice/synth/xbar_slice.v -j $(SIGNOFF_CORES) --out build/ci/slice-early

# what continuous integration runs on every landing
ci: function ci-flow early
test: ci

# every check at every level, plane first
signoff: views-plane place-slice
	$(SIGNOFF) run signoff/plane.toml -j $(SIGNOFF_CORES)
	$(SIGNOFF) run signoff/slice.toml -j $(SIGNOFF_CORES)

# the pictures in doc/pictures, copied from the layout pictures of the last placement
doc-pictures: pictures-plane pictures-slice congestion-slice
	cp build/plane/pictures/small.png doc/pictures/plane_placed.png
	cp build/slice/pictures/small.png doc/pictures/slice_placed.png
	cp build/slice/pictures/overflow.png doc/pictures/slice_overflow.png
