# Address translation cluster build

SHELL := /bin/bash
export TMPDIR := /tmp
SIGNOFF ?= signoff

.PHONY: all test ci ci-function ci-flow model lock bench-slice bench-cluster function-slice function-cluster cluster-early-synth signoff

all: ci

-include flow/slice.mk
-include flow/slice_b0.mk
-include flow/cluster.mk
-include flow/cluster_b0.mk
-include flow/checks.mk
-include flow/handoff.mk
-include tests/scan/scan.mk
-include tests/mutants/mutants.mk
-include model/murphi/model.mk
-include tests/wake/wake.mk

# function checks of both levels
lock:
	$(SIGNOFF) lock

bench-slice:
	$(SIGNOFF) run signoff/tlb_slice.toml --only lock,design,bench --out build/ci/slice-function

bench-cluster:
	$(SIGNOFF) run signoff/tlb_cluster.toml --only lock,design,bench --out build/ci/cluster-function

test: lock bench-cluster bench-slice

# function checks with coverage and mutants
function-cluster:
	$(SIGNOFF) run signoff/tlb_cluster.toml --only lock,design,bench,coverage,mutants --out build/ci/cluster-function

function-slice:
	$(SIGNOFF) run signoff/tlb_slice.toml --only lock,design,bench,coverage,mutants --out build/ci/slice-function

# sign-off's early run on the top's synthesized netlist, with the placed slice's views
cluster-early-synth: slice-abstract-placed
	$(MAKE) cluster-synth
	$(SIGNOFF) run signoff/tlb_cluster.toml --early build/tlb_cluster/1_synth.v --out build/ci/cluster-early

# landing checks: the function checks beside the flow, which runs the slice through placement
ci-function: lock function-cluster function-slice fourstate mutant-proofs wake

ci-flow: slice-ci cluster-early-synth

ci:
	$(MAKE) -j 3 ci-function ci-flow
	@echo "ci: all landing checks passed"
-include tests/fourstate/fourstate.mk

# Full build and sign-off. The slice is built to GDS and its routed views, the top is built against them, and both
# are signed off. The project's own checks follow: scan shift through every chain, flat timing across the hierarchy,
# the targets that sign-off doesn't measure, and the four-state simulation. Every step runs even when one before it
# fails, and the target fails if any did.
signoff:
	$(MAKE) slice-gds slice-abstract
	$(MAKE) cluster-gds
	status=0; \
	$(MAKE) slice-signoff || status=1; \
	$(MAKE) cluster-signoff || status=1; \
	$(MAKE) slice-scan-sim cluster-scan-sim || status=1; \
	$(MAKE) flat-timing targets || status=1; \
	$(MAKE) fourstate wake || status=1; \
	exit $$status
