# Cluster top B0 stepping

CLUSTER_B0_BUILD := build/tlb_cluster_b0
CLUSTER_B0_SDC := constraints/tlb_cluster_b0.func.sdc constraints/tlb_cluster_b0.shift.sdc
CLUSTER_B0_SLICE_VIEWS := $(SLICE_B0_VIEWS)
CLUSTER_B0_SLICE_FILES := $(addprefix $(CLUSTER_B0_SLICE_VIEWS)/,tlb_slice.lef tlb_slice_ss.lib tlb_slice_tt.lib \
  tlb_slice_ff.lib)

# The B0 stages run the A0 scripts with CLUSTER_BUILD set to the B0 folder, so that fill, extraction and reports
# write there and nothing of A0 is touched. Only the ECO's start, the routed A0 database, is named relative to it.
CLUSTER_B0_START := $(shell realpath -m --relative-to=$(CLUSTER_B0_BUILD) $(CLUSTER_BUILD))/6_final

# Run a B0 stage with its log, stopping on the tool's exit status. A third argument sets the threads.
cluster_b0_run = mkdir -p $(CLUSTER_B0_BUILD)/logs && PROJECT_ROOT=$(CURDIR) CLUSTER_BUILD=$(abspath $(CLUSTER_B0_BUILD)) \
  SLICE_VIEWS=$(abspath $(CLUSTER_B0_SLICE_VIEWS)) CLUSTER_B0_START=$(CLUSTER_B0_START) \
  NUM_CORES=$(or $(3),$(CLUSTER_THREADS)) bash -o pipefail -c \
  'openroad -no_init -threads $(or $(3),$(CLUSTER_THREADS)) -exit $(1) 2>&1 | tee $(CLUSTER_B0_BUILD)/logs/$(2).log'

# Stamp a B0 stage with a hash of its inputs' content, rewritten only when the hash changes. The slice's B0 views
# are among the inputs, so a stamp waits for them.
.PHONY: cluster-b0-always
define cluster_b0_stamp
$(CLUSTER_B0_BUILD)/stamps/$(1).sha: cluster-b0-always $(CLUSTER_B0_SLICE_VIEWS)/.routed
	@mkdir -p $$(@D)
	@new=$$@.$$$$$$$$; cat $(2) | sha256sum > $$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; echo "cluster b0 $(1): inputs changed"; fi
endef

CLUSTER_B0_TCL := flow/load.tcl flow/tlb_cluster/open.tcl flow/tlb_cluster/wire_rc.tcl flow/tlb_cluster/backend.tcl \
  flow/tlb_cluster/eco_procs.tcl flow/tlb_cluster/extract.tcl $(CLUSTER_SDC) $(CLUSTER_B0_SDC) $(CLUSTER_B0_SLICE_FILES)
$(eval $(call cluster_b0_stamp,eco,$(CLUSTER_B0_TCL) flow/tlb_cluster/eco_b0_procs.tcl flow/tlb_cluster/eco_b0.tcl))
$(eval $(call cluster_b0_stamp,slew,$(CLUSTER_B0_TCL) flow/tlb_cluster/eco_b0_procs.tcl \
  flow/tlb_cluster/eco_b0_slew.tcl))
$(eval $(call cluster_b0_stamp,vt,$(CLUSTER_B0_TCL) flow/tlb_cluster/eco_b0_procs.tcl flow/tlb_cluster/eco_b0_vt.tcl))
$(eval $(call cluster_b0_stamp,final,$(CLUSTER_B0_TCL) flow/tlb_cluster/final.tcl flow/tlb_cluster/final_report.tcl \
  flow/tlb_cluster/clock_report.tcl))

# ECO on the routed A0 database, routed on the detailed route's threads, then its parasitics in a session of their own
$(CLUSTER_B0_BUILD)/eco_b0.odb: $(CLUSTER_BUILD)/6_final.odb $(CLUSTER_BUILD)/6_final.spef \
    $(CLUSTER_B0_SLICE_VIEWS)/.routed $(CLUSTER_B0_BUILD)/stamps/eco.sha
	$(call cluster_b0_run,flow/tlb_cluster/eco_b0.tcl,eco_b0,$(CLUSTER_ROUTE_THREADS))
	export CLUSTER_EXTRACT_STAGE=eco_b0; $(call cluster_b0_run,flow/tlb_cluster/extract.tcl,eco_b0_extract)

$(CLUSTER_B0_BUILD)/eco_b0.spef: $(CLUSTER_B0_BUILD)/eco_b0.odb

# Second pass on the extracted ECO: drivers of the nets left over 87 ps swapped to SLVT, and those still over split.
# It routes again only when it splits a net, and otherwise saves the ECO's wires as they are.
$(CLUSTER_B0_BUILD)/eco_b0_slew.odb: $(CLUSTER_B0_BUILD)/eco_b0.odb $(CLUSTER_B0_BUILD)/eco_b0.spef \
    $(CLUSTER_B0_BUILD)/stamps/slew.sha
	$(call cluster_b0_run,flow/tlb_cluster/eco_b0_slew.tcl,eco_b0_slew,$(CLUSTER_ROUTE_THREADS))

# Third pass on the extracted second pass: the drivers of data pins that its route left over 89 ps swapped to SLVT,
# with no wire changed and no route.
$(CLUSTER_B0_BUILD)/eco_b0_slew.spef: $(CLUSTER_B0_BUILD)/eco_b0_slew.odb
	export CLUSTER_EXTRACT_STAGE=eco_b0_slew; $(call cluster_b0_run,flow/tlb_cluster/extract.tcl,eco_b0_slew_extract)

$(CLUSTER_B0_BUILD)/eco_b0_vt.odb: $(CLUSTER_B0_BUILD)/eco_b0_slew.odb $(CLUSTER_B0_BUILD)/eco_b0_slew.spef \
    $(CLUSTER_B0_BUILD)/stamps/vt.sha
	$(call cluster_b0_run,flow/tlb_cluster/eco_b0_vt.tcl,eco_b0_vt)

# fill, netlist, parasitics and reports
# final.tcl fills the stage that it names as its input, the last A0 stage before fill, so the last B0 stage is
# linked under that name in the B0 folder.
CLUSTER_B0_FILL_INPUT := $(shell sed -n 's/^set input \([0-9a-z_]*\)$$/\1/p' flow/tlb_cluster/final.tcl)
$(CLUSTER_B0_BUILD)/6_final.odb: $(CLUSTER_B0_BUILD)/eco_b0_vt.odb $(CLUSTER_B0_BUILD)/stamps/final.sha
	test -n "$(CLUSTER_B0_FILL_INPUT)"
	ln -sfn eco_b0_vt.odb $(CLUSTER_B0_BUILD)/$(CLUSTER_B0_FILL_INPUT).odb
	$(call cluster_b0_run,flow/tlb_cluster/final.tcl,6_final)
	export CLUSTER_EXTRACT_STAGE=6_final; $(call cluster_b0_run,flow/tlb_cluster/extract.tcl,6_extract)
	$(call cluster_b0_run,flow/tlb_cluster/final_report.tcl,6_report)
	export CLUSTER_CLOCK_STAGE=6_final; $(call cluster_b0_run,flow/tlb_cluster/clock_report.tcl,6_clock_report)

$(CLUSTER_B0_BUILD)/6_final.v $(CLUSTER_B0_BUILD)/6_final.def $(CLUSTER_B0_BUILD)/6_final.spef: \
    $(CLUSTER_B0_BUILD)/6_final.odb

# GDS from the DEF, with the B0 slice's LEF and GDS, and a technology file whose LEF paths count from the B0 folder
CLUSTER_B0_SLICE_GDS := $(SLICE_B0_BUILD)/6_final.gds
CLUSTER_B0_LEFS := $(filter-out %/tlb_slice.lef,$(CLUSTER_LEFS)) $(CLUSTER_B0_SLICE_VIEWS)/tlb_slice.lef

$(CLUSTER_B0_BUILD)/klayout.lyt: $(CLUSTER_PLATFORM)/KLayout/asap7.lyt
	mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ --lef-files $(CLUSTER_B0_LEFS) \
	  --reference-dir $(CLUSTER_B0_BUILD)

$(CLUSTER_B0_BUILD)/6_final.gds: $(CLUSTER_B0_BUILD)/6_final.odb $(CLUSTER_B0_BUILD)/6_final.def \
    $(CLUSTER_B0_BUILD)/klayout.lyt $(CLUSTER_B0_SLICE_GDS)
	GDS_ALLOW_EMPTY='$(CLUSTER_GDS_ALLOW_EMPTY)' bash -o pipefail -c 'klayout -zz -rd design_name=tlb_cluster \
	  -rd in_def=$(CLUSTER_B0_BUILD)/6_final.def -rd in_files="$(CLUSTER_CELL_GDS) $(CLUSTER_B0_SLICE_GDS)" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(CLUSTER_B0_BUILD)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(CLUSTER_B0_BUILD)/logs/6_gds.log'

# B0 transitions and hold on the B0 database
# The margin script counts data pins over 90 ps and clock pins over 70 ps at SS, and hold endpoints under 5 ps of
# slack with the A0 uncertainty, which is under 0 ps with B0's. Every count must be 0.
CLUSTER_B0_CHECK_ODB ?= $(CLUSTER_B0_BUILD)/6_final.odb
CLUSTER_B0_CHECK_SPEF ?= $(CLUSTER_B0_BUILD)/6_final.spef
CLUSTER_B0_CHECK_OUT ?= $(CLUSTER_B0_BUILD)/reports
define cluster_b0_check
	export B0_LEVEL=tlb_cluster B0_ODB=$(CLUSTER_B0_CHECK_ODB) B0_SPEF=$(CLUSTER_B0_CHECK_SPEF) \
	  B0_OUT=$(CLUSTER_B0_CHECK_OUT) B0_THREADS=$(CLUSTER_THREADS); \
	  $(call cluster_b0_run,scripts/b0_margin.tcl,b0_check) || test -s $(CLUSTER_B0_CHECK_OUT)/b0_margin_tlb_cluster.txt
	@report=$(CLUSTER_B0_CHECK_OUT)/b0_margin_tlb_cluster.txt; failed=0; \
	for figure in data_pins_over_90ps_ss clock_pins_over_70ps_ss hold_under_5ps_endpoints; do \
	  count=$$(awk -v name=$$figure '$$1 == name {print $$2}' $$report); \
	  echo "cluster-b0-check: $$figure $${count:-missing}"; \
	  test "$$count" = 0 || failed=1; \
	done; \
	if [ $$failed = 1 ]; then echo "cluster-b0-check: FAIL"; exit 1; fi; echo "cluster-b0-check: PASS"
endef

.PHONY: cluster-b0 cluster-b0-eco cluster-b0-final cluster-b0-gds cluster-b0-check cluster-b0-signoff
cluster-b0-check:
	$(cluster_b0_check)

cluster-b0-eco: $(CLUSTER_B0_BUILD)/eco_b0_vt.odb
cluster-b0-final: $(CLUSTER_B0_BUILD)/6_final.odb
cluster-b0-gds: $(CLUSTER_B0_BUILD)/6_final.gds

cluster-b0: cluster-b0-gds
	$(cluster_b0_check)

# sign-off of the B0 top, every check, whether or not the transition and hold check passed
cluster-b0-signoff: cluster-b0-gds
	signoff run signoff/tlb_cluster_b0.toml -j 12 --out build/signoff-top-b0
