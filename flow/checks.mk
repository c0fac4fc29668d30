# Own checks: flat timing and the targets that sign-off does not measure

CHECKS_BUILD := build/checks
CHECKS_THREADS := 2
CHECKS_SLICE_ODB ?= build/tlb_slice/6_final.odb
CHECKS_TOP_ODB ?= build/tlb_cluster/6_final.odb
CHECKS_SLICE_SIGNOFF ?= build/signoff-slice
CHECKS_TOP_SIGNOFF ?= build/signoff-top

.PHONY: flat-timing flat-timing-b0 targets targets-slice targets-top targets-channels targets-ir

# Flat timing of both routed netlists with their parasitics, four sessions of one mode and corner each.
flat-timing:
	FLAT_OUT=$(CHECKS_BUILD) FLAT_THREADS=$(CHECKS_THREADS) FLAT_TOP_SIGNOFF=$(CHECKS_TOP_SIGNOFF)/report.json \
	  FLAT_SLICE_SIGNOFF=$(CHECKS_SLICE_SIGNOFF)/report.json scripts/flat_timing.sh

# The same for B0: both B0 netlists with their parasitics, under the B0 constraints, which add the B0 hold
# uncertainty and data transition to A0's. Its reports go to a folder of their own.
flat-timing-b0:
	FLAT_OUT=$(CHECKS_BUILD)/b0 FLAT_THREADS=$(CHECKS_THREADS) FLAT_SDC_STEM=constraints/tlb_cluster_b0 \
	  FLAT_TOP_NETLIST=build/tlb_cluster_b0/6_final.v FLAT_TOP_SPEF=build/tlb_cluster_b0/6_final.spef \
	  FLAT_SLICE_NETLIST=build/tlb_slice_b0/6_final.v FLAT_SLICE_SPEF=build/tlb_slice_b0/6_final.spef \
	  FLAT_TOP_SIGNOFF=build/signoff-top-b0/report.json FLAT_SLICE_SIGNOFF=build/signoff-slice-b0/report.json \
	  scripts/flat_timing.sh

# Run a target check with its log, keeping its exit status.
checks_run = mkdir -p $(CHECKS_BUILD) && bash -o pipefail -c '$(1) 2>&1 | tee $(CHECKS_BUILD)/$(2).log'
checks_openroad = openroad -no_init -threads $(CHECKS_THREADS) -exit

CHECKS_SLICE := $(call checks_run,CHECK_LEVEL=slice CHECK_DB=$(CHECKS_SLICE_ODB) \
  CHECK_SIGNOFF=$(CHECKS_SLICE_SIGNOFF)/report.json $(checks_openroad) scripts/check_targets.tcl,targets_slice)
CHECKS_TOP := $(call checks_run,CHECK_LEVEL=top CHECK_DB=$(CHECKS_TOP_ODB) $(checks_openroad) scripts/check_targets.tcl,targets_top)
CHECKS_CHANNELS := $(call checks_run,CHANNEL_DB=$(CHECKS_TOP_ODB) $(checks_openroad) scripts/check_channels.tcl,targets_channels)
CHECKS_IR := $(call checks_run,python3 scripts/check_targets.py --slice $(CHECKS_SLICE_SIGNOFF) --top $(CHECKS_TOP_SIGNOFF),targets_ir)

targets-slice:
	$(CHECKS_SLICE)

targets-top:
	$(CHECKS_TOP)

targets-channels:
	$(CHECKS_CHANNELS)

targets-ir:
	$(CHECKS_IR)

# Every target is checked before the outcome, so that one miss doesn't hide another.
targets:
	@failed=""; \
	( $(CHECKS_SLICE) ) || failed="$$failed slice"; \
	( $(CHECKS_TOP) ) || failed="$$failed top"; \
	( $(CHECKS_CHANNELS) ) || failed="$$failed channels"; \
	( $(CHECKS_IR) ) || failed="$$failed ir"; \
	if [ -n "$$failed" ]; then echo "targets: FAIL in$$failed"; exit 1; fi; \
	echo "targets: PASS"

# B0 margin of both routed levels
# Counts the data and clock pins over the B0 stepping's transition limits at SS and the hold endpoints with less than
# its 5 ps of extra uncertainty, against the 3% of each level's instances that its ECO may change.
.PHONY: b0-margin
b0-margin:
	$(call checks_run,B0_LEVEL=tlb_slice $(checks_openroad) scripts/b0_margin.tcl,b0_margin_tlb_slice); slice=$$?; \
	$(call checks_run,B0_LEVEL=tlb_cluster SLICE_VIEWS=$(SLICE_VIEWS) $(checks_openroad) scripts/b0_margin.tcl,b0_margin_tlb_cluster); \
	top=$$?; test $$slice -eq 0 && test $$top -eq 0
