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
	$(MAKE) cluster-synth-eco
	$(SIGNOFF) run signoff/tlb_cluster.toml --early build/tlb_cluster/1_synth_eco.v --out build/ci/cluster-early

# landing checks: the function checks beside the flow, which runs the slice through placement
ci-function: lock function-cluster function-slice fourstate mutant-proofs wake

ci-flow: slice-ci cluster-early-synth

ci:
	$(MAKE) -j 3 ci-function ci-flow
	@echo "ci: all landing checks passed"
-include tests/fourstate/fourstate.mk

# Full build and sign-off of both revisions. A0: the slice is built to GDS and its routed views, the top is built
# against them, and both are signed off; the project's own checks follow: scan shift through every chain, flat
# timing across the hierarchy, the targets that sign-off doesn't measure, and the four-state simulation. B0: the
# ECO of each level on its routed A0 database, the top on the B0 slice's views, sign-off of both B0 configurations,
# the B0 transition and hold check of each level (clock pins over 70 ps at SS among them), flat timing under the B0
# constraints and scan shift through the B0 netlists. Every step runs even when one before it fails, and the target
# fails if any did.
signoff:
	$(MAKE) slice-gds slice-abstract
	$(MAKE) cluster-gds
	status=0; \
	$(MAKE) slice-signoff || status=1; \
	$(MAKE) cluster-signoff || status=1; \
	$(MAKE) -k slice-scan-sim cluster-scan-sim || status=1; \
	$(MAKE) -k flat-timing targets || status=1; \
	$(MAKE) -k fourstate wake || status=1; \
	$(MAKE) slice-b0-gds slice-b0-abstract || status=1; \
	$(MAKE) cluster-b0-gds || status=1; \
	$(MAKE) slice-b0-signoff || status=1; \
	$(MAKE) cluster-b0-signoff || status=1; \
	$(MAKE) -k slice-b0-check cluster-b0-check || status=1; \
	$(MAKE) flat-timing-b0 || status=1; \
	$(MAKE) -k b0-scan-sim || status=1; \
	exit $$status

# scan shift through the B0 netlists, whose chains are A0's
.PHONY: b0-scan-sim release
b0-scan-sim:
	$(MAKE) -k slice-scan-sim cluster-scan-sim SLICE_SCAN_NETLIST=build/tlb_slice_b0/6_final.v \
	  CLUSTER_SCAN_NETLIST=build/tlb_cluster_b0/6_final.v SCAN_BUILD=$(CURDIR)/build/scan-b0

# Release: the full sign-off, then the command's release bars on all four configurations, under which nothing may
# be open.
RELEASE_CONFIGS := tlb_slice tlb_cluster tlb_slice_b0 tlb_cluster_b0
release: signoff
	status=0; \
	for config in $(RELEASE_CONFIGS); do \
	  $(SIGNOFF) run signoff/$$config.toml --release -j 8 --out build/release/$$config || status=1; \
	done; \
	exit $$status
