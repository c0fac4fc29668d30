# Cluster top flow

CLUSTER_BUILD := build/tlb_cluster
CLUSTER_CONFIG := flow/tlb_cluster/config.mk
CLUSTER_JSON := designs/tlb_cluster.json
CLUSTER_THREADS ?= 8
CLUSTER_RTL_FILES ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(CLUSTER_JSON) 2>/dev/null)

# The slice is read as its Liberty cell, so its own RTL (the slice, its units and its SRAM wrappers) stays out of
# the top's synthesis.
CLUSTER_SYNTH_FILES := $(filter-out rtl/tlb_slice.sv rtl/slice_%.sv rtl/sram_%.sv,$(CLUSTER_RTL_FILES))

# The layout is built from the RTL of commit CLUSTER_BASE_COMMIT, which git writes into the build folder, and the
# functional ECO of stage 5_7 brings it to the RTL of the tree. The files keep their names in the stamps, so a
# base whose content is unchanged is not built again.
CLUSTER_BASE_COMMIT := 8149e65
CLUSTER_BASE_RTL := $(CLUSTER_BUILD)/rtl-$(CLUSTER_BASE_COMMIT)
CLUSTER_BASE_FILES := $(addprefix $(CLUSTER_BASE_RTL)/,$(CLUSTER_SYNTH_FILES))
CLUSTER_SDC := constraints/tlb_cluster.func.sdc

# slice abstract
SLICE_VIEWS ?= build/tlb_slice/views
CLUSTER_SLICE_VIEWS := $(addprefix $(SLICE_VIEWS)/,tlb_slice.lef tlb_slice_ss.lib tlb_slice_tt.lib tlb_slice_ff.lib)

# The platform's list is replaced on the command line, so it is repeated here. DFFHQx4 has no scan twin. The
# reset synchronizers keep their asynchronous flops, so DFFASRHQNx1 stays usable at the top.
CLUSTER_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# The platform's flow runs alone. Under a parallel make its synthesis recipe, which has two targets, ran twice at
# once, and the two runs' memory reports in one file broke its JSON.
# A call gives the work folder and the RTL files.
cluster_orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(CLUSTER_CONFIG)) \
  WORK_HOME=$(abspath $(1)) NUM_CORES=$(CLUSTER_THREADS) DONT_USE_CELLS='$(CLUSTER_DONT_USE)' \
  SLICE_VIEWS=$(abspath $(SLICE_VIEWS)) VERILOG_FILES='$(abspath $(2))'
CLUSTER_ORFS = $(call cluster_orfs,$(CLUSTER_BUILD)/orfs,$(CLUSTER_BASE_FILES))
CLUSTER_ORFS_RESULTS := $(CLUSTER_BUILD)/orfs/results/asap7/tlb_cluster/base

# Run an own stage with its log, stopping on the tool's exit status. A third argument sets the threads.
cluster_run = mkdir -p $(CLUSTER_BUILD)/logs && PROJECT_ROOT=$(CURDIR) CLUSTER_BUILD=$(abspath $(CLUSTER_BUILD)) \
  SLICE_VIEWS=$(abspath $(SLICE_VIEWS)) NUM_CORES=$(or $(3),$(CLUSTER_THREADS)) bash -o pipefail -c \
  'openroad -no_init -threads $(or $(3),$(CLUSTER_THREADS)) -exit $(1) 2>&1 | tee $(CLUSTER_BUILD)/logs/$(2).log'

# Stamp each stage with a hash of its inputs' content and settings, rewritten only when the hash changes. The
# synthesis stamp takes the RTL files that the design's JSON lists, not the JSON, whose bench list does not reach
# the netlist.
.PHONY: cluster-always
define cluster_stamp
$(CLUSTER_BUILD)/stamps/$(1).sha: cluster-always
	@mkdir -p $$(@D)
	@new=$$@.$$$$$$$$; { cat $(2) | sha256sum; echo '$(3)'; } > $$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; echo "cluster $(1): inputs changed"; fi
endef

CLUSTER_TCL_COMMON := flow/load.tcl flow/tlb_cluster/open.tcl flow/tlb_cluster/wire_rc.tcl $(CLUSTER_SDC) $(CLUSTER_SLICE_VIEWS)
$(eval $(call cluster_stamp,synth,$(CLUSTER_BASE_FILES) $(CLUSTER_CONFIG) $(CLUSTER_SDC) $(CLUSTER_SLICE_VIEWS),$(CLUSTER_SYNTH_FILES) $(CLUSTER_DONT_USE)))
$(eval $(call cluster_stamp,synth_eco,$(CLUSTER_SYNTH_FILES) $(CLUSTER_CONFIG) $(CLUSTER_SDC) $(CLUSTER_SLICE_VIEWS),$(CLUSTER_SYNTH_FILES) $(CLUSTER_DONT_USE)))
$(eval $(call cluster_stamp,floorplan,$(CLUSTER_TCL_COMMON) flow/tlb_cluster/floorplan.tcl flow/tlb_cluster/pins.tcl))
$(eval $(call cluster_stamp,scan,$(CLUSTER_TCL_COMMON) flow/scan_swap.tcl flow/tlb_cluster/scan.tcl))
$(eval $(call cluster_stamp,pdn,$(CLUSTER_TCL_COMMON) flow/tlb_cluster/pdn.tcl))
$(eval $(call cluster_stamp,global_place,$(CLUSTER_TCL_COMMON) flow/tlb_cluster/place_global.tcl flow/tlb_cluster/pins.tcl))
$(eval $(call cluster_stamp,stitch,$(CLUSTER_TCL_COMMON) flow/tlb_cluster/stitch.tcl))
$(eval $(call cluster_stamp,repair,$(CLUSTER_TCL_COMMON) flow/tlb_cluster/repair.tcl))
$(eval $(call cluster_stamp,place,$(CLUSTER_TCL_COMMON) flow/tlb_cluster/place_detail.tcl flow/tlb_cluster/report.tcl))

# base RTL
$(CLUSTER_BASE_RTL)/.extracted:
	rm -rf $(@D)
	mkdir -p $(@D)
	git archive $(CLUSTER_BASE_COMMIT) rtl | tar -x -C $(@D)
	touch $@

$(CLUSTER_BUILD)/stamps/synth.sha: $(CLUSTER_BASE_RTL)/.extracted

# synthesis, the slice as a black box
$(CLUSTER_BUILD)/1_synth.odb: $(CLUSTER_BUILD)/stamps/synth.sha
	$(CLUSTER_ORFS) clean_synth
	$(CLUSTER_ORFS) synth
	cp $(CLUSTER_ORFS_RESULTS)/1_synth.odb $(CLUSTER_BUILD)/1_synth.odb
	cp $(CLUSTER_ORFS_RESULTS)/1_2_yosys.v $(CLUSTER_BUILD)/1_synth.v
	mkdir -p $(CLUSTER_BUILD)/reports
	cp $(CLUSTER_BUILD)/orfs/reports/asap7/tlb_cluster/base/synth_stat.txt $(CLUSTER_BUILD)/reports/1_synth_stat.txt

# synthesis of the tree's RTL, which the functional ECO is proved against
$(CLUSTER_BUILD)/1_synth_eco.v: $(CLUSTER_BUILD)/stamps/synth_eco.sha
	$(call cluster_orfs,$(CLUSTER_BUILD)/orfs_eco,$(CLUSTER_SYNTH_FILES)) clean_synth
	$(call cluster_orfs,$(CLUSTER_BUILD)/orfs_eco,$(CLUSTER_SYNTH_FILES)) synth
	cp $(CLUSTER_BUILD)/orfs_eco/results/asap7/tlb_cluster/base/1_2_yosys.v $@
	mkdir -p $(CLUSTER_BUILD)/reports
	cp $(CLUSTER_BUILD)/orfs_eco/reports/asap7/tlb_cluster/base/synth_stat.txt $(CLUSTER_BUILD)/reports/1_synth_eco_stat.txt

# floorplan, scan swap and power grid
$(CLUSTER_BUILD)/2_1_floorplan.odb: $(CLUSTER_BUILD)/1_synth.odb $(CLUSTER_BUILD)/stamps/floorplan.sha
	$(call cluster_run,flow/tlb_cluster/floorplan.tcl,2_1_floorplan)

$(CLUSTER_BUILD)/2_2_scan.odb: $(CLUSTER_BUILD)/2_1_floorplan.odb $(CLUSTER_BUILD)/stamps/scan.sha
	$(call cluster_run,flow/tlb_cluster/scan.tcl,2_2_scan)

$(CLUSTER_BUILD)/2_3_pdn.odb: $(CLUSTER_BUILD)/2_2_scan.odb $(CLUSTER_BUILD)/stamps/pdn.sha
	$(call cluster_run,flow/tlb_cluster/pdn.tcl,2_3_pdn)

# placement and scan stitching
$(CLUSTER_BUILD)/3_1_global_place.odb: $(CLUSTER_BUILD)/2_3_pdn.odb $(CLUSTER_BUILD)/stamps/global_place.sha
	$(call cluster_run,flow/tlb_cluster/place_global.tcl,3_1_global_place)

$(CLUSTER_BUILD)/3_2_stitch.odb: $(CLUSTER_BUILD)/3_1_global_place.odb $(CLUSTER_BUILD)/stamps/stitch.sha
	$(call cluster_run,flow/tlb_cluster/stitch.tcl,3_2_stitch)

$(CLUSTER_BUILD)/3_3_repair.odb: $(CLUSTER_BUILD)/3_2_stitch.odb $(CLUSTER_BUILD)/stamps/repair.sha
	$(call cluster_run,flow/tlb_cluster/repair.tcl,3_3_repair)

$(CLUSTER_BUILD)/3_place.odb: $(CLUSTER_BUILD)/3_3_repair.odb $(CLUSTER_BUILD)/stamps/place.sha
	$(call cluster_run,flow/tlb_cluster/place_detail.tcl,3_4_place)
	$(call cluster_run,flow/tlb_cluster/report.tcl,3_5_report)

# Feed points of the bumps for the drop analysis. The table is generated from the power grid and committed, so
# that sign-off reads it from a clean checkout. It is written again whenever the grid's inputs change.
CLUSTER_POWER_SOURCES := flow/tlb_cluster/power_sources.toml
$(CLUSTER_POWER_SOURCES): $(CLUSTER_BUILD)/stamps/pdn.sha flow/tlb_cluster/bump_sources.tcl
	$(MAKE) --no-print-directory $(CLUSTER_BUILD)/2_3_pdn.odb
	BUMP_DB=$(CLUSTER_BUILD)/2_3_pdn.odb BUMP_OUT=$@ openroad -no_init -threads $(CLUSTER_THREADS) -exit flow/tlb_cluster/bump_sources.tcl

# Back end: clock tree, routing, fill and extraction. Every stage reads the database of the one before.
CLUSTER_TCL_BACKEND := $(CLUSTER_TCL_COMMON) flow/tlb_cluster/backend.tcl
$(eval $(call cluster_stamp,cts,$(CLUSTER_TCL_BACKEND) flow/tlb_cluster/cts.tcl flow/tlb_cluster/clock_report.tcl))
$(eval $(call cluster_stamp,grt,$(CLUSTER_TCL_BACKEND) flow/tlb_cluster/route_global.tcl))
$(eval $(call cluster_stamp,route,$(CLUSTER_TCL_BACKEND) flow/tlb_cluster/route_detail.tcl))
$(eval $(call cluster_stamp,swap,$(CLUSTER_TCL_BACKEND) flow/tlb_cluster/extract.tcl flow/vt_swap.tcl \
  flow/tlb_cluster/swap_select.tcl flow/tlb_cluster/swap.tcl))
$(eval $(call cluster_stamp,eco,$(CLUSTER_TCL_BACKEND) flow/tlb_cluster/eco.tcl flow/tlb_cluster/eco_procs.tcl))
$(eval $(call cluster_stamp,slew,$(CLUSTER_TCL_BACKEND) flow/tlb_cluster/eco_slew.tcl flow/tlb_cluster/eco_procs.tcl \
  flow/tlb_cluster/extract.tcl))
$(eval $(call cluster_stamp,vt,$(CLUSTER_TCL_BACKEND) flow/tlb_cluster/eco_vt.tcl flow/tlb_cluster/eco_procs.tcl \
  flow/vt_swap.tcl flow/tlb_cluster/extract.tcl))
$(eval $(call cluster_stamp,func_eco,$(CLUSTER_TCL_BACKEND) flow/tlb_cluster/func_eco.tcl flow/tlb_cluster/eco_procs.tcl \
  flow/tlb_cluster/route_repair.tcl $(CLUSTER_SYNTH_FILES),$(CLUSTER_BASE_COMMIT)))
$(eval $(call cluster_stamp,final,$(CLUSTER_TCL_BACKEND) flow/tlb_cluster/final.tcl flow/tlb_cluster/extract.tcl \
  flow/tlb_cluster/final_report.tcl flow/tlb_cluster/clock_report.tcl))

# clock tree and repair
$(CLUSTER_BUILD)/4_cts.odb: $(CLUSTER_BUILD)/3_place.odb $(CLUSTER_BUILD)/stamps/cts.sha
	$(call cluster_run,flow/tlb_cluster/cts.tcl,4_cts)
	export CLUSTER_CLOCK_STAGE=4_cts; $(call cluster_run,flow/tlb_cluster/clock_report.tcl,4_clock_report)

# global and detailed routing
# Detailed routing runs on 12 threads, which leaves three cores of the build machine to the slice's checks. The
# router's result depends on the thread count, so it is fixed here.
CLUSTER_ROUTE_THREADS ?= 12
$(CLUSTER_BUILD)/5_1_grt.odb: $(CLUSTER_BUILD)/4_cts.odb $(CLUSTER_BUILD)/stamps/grt.sha
	$(call cluster_run,flow/tlb_cluster/route_global.tcl,5_1_grt)

$(CLUSTER_BUILD)/5_2_route.odb: $(CLUSTER_BUILD)/5_1_grt.odb $(CLUSTER_BUILD)/stamps/route.sha
	$(call cluster_run,flow/tlb_cluster/route_detail.tcl,5_2_route,$(CLUSTER_ROUTE_THREADS))

# threshold swap on the extracted routed database
$(CLUSTER_BUILD)/5_3_swap.odb: $(CLUSTER_BUILD)/5_2_route.odb $(CLUSTER_BUILD)/stamps/swap.sha
	export CLUSTER_EXTRACT_STAGE=5_2_route; $(call cluster_run,flow/tlb_cluster/extract.tcl,5_3_extract)
	$(call cluster_run,flow/tlb_cluster/swap_select.tcl,5_3_swap_select)
	$(call cluster_run,flow/tlb_cluster/swap.tcl,5_3_swap)

# wire values fitted to extraction
# flow/tlb_cluster/wire_rc.tcl is generated from a routed build's database and SPEF and committed, so that every
# estimate of the next build uses them. This writes it again from the current build.
.PHONY: cluster-wire-rc
cluster-wire-rc: $(CLUSTER_BUILD)/5_3_swap.odb
	PROJECT_ROOT=$(CURDIR) RC_FIT_BUILD="$(CLUSTER_BUILD)/5_2_route.odb of commit $$(git rev-parse --short HEAD)" \
	  openroad -no_init -threads 2 -exit scripts/fit_wire_rc.tcl

# transitions and hold repaired on the extracted routed database
# The changed nets are routed again on the detailed route's threads. In a trial on the build of commit 00c48a5 the
# router went over every tile again, 37 minutes a pass on 4 threads, for 1,360 new cells.
$(CLUSTER_BUILD)/5_4_eco.odb: $(CLUSTER_BUILD)/5_3_swap.odb $(CLUSTER_BUILD)/stamps/eco.sha
	$(call cluster_run,flow/tlb_cluster/eco.tcl,5_4_eco,$(CLUSTER_ROUTE_THREADS))

# transitions left after the ECO's route, split on the extracted wires and routed again
$(CLUSTER_BUILD)/5_5_slew.odb: $(CLUSTER_BUILD)/5_4_eco.odb $(CLUSTER_BUILD)/stamps/slew.sha
	export CLUSTER_EXTRACT_STAGE=5_4_eco; $(call cluster_run,flow/tlb_cluster/extract.tcl,5_4_extract)
	$(call cluster_run,flow/tlb_cluster/eco_slew.tcl,5_5_slew,$(CLUSTER_ROUTE_THREADS))

# threshold swaps on the extracted transition stage: drivers of pins near the transition limit, and paths into the
# slices held to a setup margin; no wire changes
$(CLUSTER_BUILD)/5_6_vt.odb: $(CLUSTER_BUILD)/5_5_slew.odb $(CLUSTER_BUILD)/stamps/vt.sha
	export CLUSTER_EXTRACT_STAGE=5_5_slew; $(call cluster_run,flow/tlb_cluster/extract.tcl,5_5_extract)
	$(call cluster_run,flow/tlb_cluster/eco_vt.tcl,5_6_vt)

# functional ECO from the base's RTL to the tree's, routed on the detailed route's threads
# The stamp takes the tree's RTL, so that any change to it runs the stage again, and a change that the script does
# not cover then fails sign-off's equivalence.
$(CLUSTER_BUILD)/5_7_func.odb: $(CLUSTER_BUILD)/5_6_vt.odb $(CLUSTER_BUILD)/stamps/func_eco.sha
	$(call cluster_run,flow/tlb_cluster/func_eco.tcl,5_7_func,$(CLUSTER_ROUTE_THREADS))

# fill, netlist, parasitics and reports
$(CLUSTER_BUILD)/6_final.odb: $(CLUSTER_BUILD)/5_7_func.odb $(CLUSTER_BUILD)/stamps/final.sha
	$(call cluster_run,flow/tlb_cluster/final.tcl,6_final)
	export CLUSTER_EXTRACT_STAGE=6_final; $(call cluster_run,flow/tlb_cluster/extract.tcl,6_extract)
	$(call cluster_run,flow/tlb_cluster/final_report.tcl,6_report)
	export CLUSTER_CLOCK_STAGE=6_final; $(call cluster_run,flow/tlb_cluster/clock_report.tcl,6_clock_report)

$(CLUSTER_BUILD)/6_final.v $(CLUSTER_BUILD)/6_final.def $(CLUSTER_BUILD)/6_final.spef: $(CLUSTER_BUILD)/6_final.odb

# Stream the GDS from the DEF with the platform's layer map, the cells as instances of the kit's GDS and the
# slice as the cell of its own routed GDS. The technology file names its LEFs from the DEF's folder. The slice's
# fakeram SRAMs have no GDS, so their cells stay empty. CLUSTER_SLICE_GDS may name a stand-in while the slice is
# not routed, with CLUSTER_GDS_ALLOW_EMPTY='fakeram.*|tlb_slice' for an empty one.
CLUSTER_PLATFORM := $(FLOW_HOME)/platforms/asap7
CLUSTER_SLICE_GDS ?= build/tlb_slice/6_final.gds
CLUSTER_GDS_ALLOW_EMPTY ?= fakeram.*
CLUSTER_LEFS := $(CLUSTER_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(CLUSTER_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(SLICE_VIEWS)/tlb_slice.lef
CLUSTER_CELL_GDS := $(foreach vt,L R SL,$(CLUSTER_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(CLUSTER_BUILD)/klayout.lyt: $(CLUSTER_PLATFORM)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ --lef-files $(CLUSTER_LEFS) \
	  --reference-dir $(CLUSTER_BUILD)

# The database is named beside the DEF, which has no recipe of its own, so that a new database streams again.
$(CLUSTER_BUILD)/6_final.gds: $(CLUSTER_BUILD)/6_final.odb $(CLUSTER_BUILD)/6_final.def $(CLUSTER_BUILD)/klayout.lyt \
    $(CLUSTER_SLICE_GDS)
	GDS_ALLOW_EMPTY='$(CLUSTER_GDS_ALLOW_EMPTY)' bash -o pipefail -c 'klayout -zz -rd design_name=tlb_cluster \
	  -rd in_def=$(CLUSTER_BUILD)/6_final.def -rd in_files="$(CLUSTER_CELL_GDS) $(CLUSTER_SLICE_GDS)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(CLUSTER_BUILD)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py \
	  2>&1 | tee $(CLUSTER_BUILD)/logs/6_gds.log'

# layout picture of the routed top
doc/images/cluster_routed.png: $(CLUSTER_BUILD)/6_final.def scripts/layout_picture.py
	mkdir -p $(@D)
	python3 scripts/layout_picture.py --def $(CLUSTER_BUILD)/6_final.def --lef $(SLICE_VIEWS)/tlb_slice.lef --out $@ --width 1400 \
	  --north "north edge: SM ports over each slice" --south "south edge: PA ports; walker, fault and register ports on the east edge"

# scan chains of the placed or routed top
CLUSTER_SCAN_ODB ?= $(CLUSTER_BUILD)/3_place.odb
.PHONY: cluster-scan-check
cluster-scan-check:
	SCAN_DB=$(CLUSTER_SCAN_ODB) openroad -no_init -threads $(CLUSTER_THREADS) -exit scripts/check_cluster_scan.tcl

# Sign-off of the routed top. drc takes most of the time, so cluster-signoff-nodrc runs the rest first.
CLUSTER_SIGNOFF_FILES := $(CLUSTER_BUILD)/1_synth_eco.v $(CLUSTER_BUILD)/6_final.odb $(CLUSTER_BUILD)/6_final.gds $(CLUSTER_POWER_SOURCES)
CLUSTER_SIGNOFF_TOML ?= signoff/tlb_cluster.toml
.PHONY: cluster-signoff cluster-signoff-nodrc
cluster-signoff-nodrc: $(CLUSTER_SIGNOFF_FILES)
	signoff run $(CLUSTER_SIGNOFF_TOML) -j 8 --only function,logic,timing,layout,lvs,project --out build/signoff-top-nodrc

cluster-signoff: $(CLUSTER_SIGNOFF_FILES)
	signoff run $(CLUSTER_SIGNOFF_TOML) -j 8 --out build/signoff-top

.PHONY: cluster-synth cluster-floorplan cluster-place cluster-sources cluster-check cluster-early cluster-ci
.PHONY: cluster-cts cluster-grt cluster-route cluster-swap cluster-eco cluster-slew cluster-vt cluster-func-eco
.PHONY: cluster-synth-eco cluster-final cluster-gds cluster-picture
cluster-cts: $(CLUSTER_BUILD)/4_cts.odb
cluster-grt: $(CLUSTER_BUILD)/5_1_grt.odb
cluster-route: $(CLUSTER_BUILD)/5_2_route.odb
cluster-swap: $(CLUSTER_BUILD)/5_3_swap.odb
cluster-eco: $(CLUSTER_BUILD)/5_4_eco.odb
cluster-slew: $(CLUSTER_BUILD)/5_5_slew.odb
cluster-vt: $(CLUSTER_BUILD)/5_6_vt.odb
cluster-func-eco: $(CLUSTER_BUILD)/5_7_func.odb
cluster-synth-eco: $(CLUSTER_BUILD)/1_synth_eco.v
cluster-final: $(CLUSTER_BUILD)/6_final.odb
cluster-gds: $(CLUSTER_BUILD)/6_final.gds
cluster-picture: doc/images/cluster_routed.png
cluster-synth: $(CLUSTER_BUILD)/1_synth.odb
cluster-floorplan: $(CLUSTER_BUILD)/2_3_pdn.odb
cluster-place: $(CLUSTER_BUILD)/3_place.odb
cluster-sources: $(CLUSTER_POWER_SOURCES)

# channels between the slices
CLUSTER_CHECK_ODB ?= $(CLUSTER_BUILD)/3_place.odb
cluster-check: $(CLUSTER_BUILD)/3_place.odb
	CHANNEL_DB=$(CLUSTER_CHECK_ODB) openroad -no_init -threads $(CLUSTER_THREADS) -exit scripts/check_channels.tcl
	$(call cluster_run,flow/tlb_cluster/check_grid.tcl,check_grid)

# sign-off's early run on the placed top
cluster-early: $(CLUSTER_BUILD)/3_place.odb
	signoff run signoff/tlb_cluster.toml --early $(CLUSTER_BUILD)/3_place.odb --out build/signoff-early-top

cluster-ci: cluster-place cluster-check cluster-early
