# Slice flow

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

SLICE_BUILD := build/tlb_slice
SLICE_CONFIG := flow/tlb_slice/config.mk
SLICE_JSON := designs/tlb_slice.json
SLICE_THREADS := 8
SLICE_RTL_FILES ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(SLICE_JSON) 2>/dev/null)
SLICE_SDC_FUNC := constraints/tlb_slice.func.sdc
SLICE_SDC_SHIFT := constraints/tlb_slice.shift.sdc

# The platform's list is replaced on the command line, so it is repeated here. DFFHQx4 and the
# negative-edge Q flop have no scan twin, and no scan flop has an asynchronous reset.
SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFASRHQNx1_ASAP7*

# The platform's flow runs alone. Under a parallel make its synthesis recipe, which has two targets, ran twice at
# once, and the two runs' memory reports in one file broke its JSON.
SLICE_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(SLICE_CONFIG)) \
  WORK_HOME=$(abspath $(SLICE_BUILD)/orfs) NUM_CORES=$(SLICE_THREADS) DONT_USE_CELLS='$(SLICE_DONT_USE)' \
  SLICE_RTL_FILES='$(SLICE_RTL_FILES)'
SLICE_ORFS_RESULTS := $(SLICE_BUILD)/orfs/results/asap7/tlb_slice/base

# Run an own stage with its log, stopping on the tool's exit status.
slice_run = mkdir -p $(SLICE_BUILD)/logs && bash -o pipefail -c \
  'openroad -no_init -threads $(SLICE_THREADS) -exit $(1) 2>&1 | tee $(SLICE_BUILD)/logs/$(2).log'

# Stamp each stage with a hash of its inputs' content and settings. A stamp is rewritten only when
# the hash changes, so a fresh checkout or a restored build folder reruns only what has changed.
.PHONY: slice-always
define slice_stamp
$(SLICE_BUILD)/stamps/$(1).sha: slice-always
	@mkdir -p $$(@D)
	@new=$$@.$$$$$$$$; { cat $(2) | sha256sum; echo '$(3)'; } > $$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; echo "$(1): inputs changed"; fi
endef

SLICE_TCL_COMMON := flow/load.tcl flow/tlb_slice/settings.tcl
$(eval $(call slice_stamp,synth,$(SLICE_RTL_FILES) $(SLICE_CONFIG),$(SLICE_RTL_FILES) $(SLICE_DONT_USE)))
$(eval $(call slice_stamp,scan,$(SLICE_TCL_COMMON) flow/scan_swap.tcl flow/tlb_slice/scan.tcl))
$(eval $(call slice_stamp,floorplan,$(SLICE_TCL_COMMON) flow/tlb_slice/floorplan.tcl flow/tlb_slice/pdn.tcl))
$(eval $(call slice_stamp,place,$(SLICE_TCL_COMMON) flow/tlb_slice/place.tcl $(SLICE_SDC_FUNC)))
$(eval $(call slice_stamp,stitch,$(SLICE_TCL_COMMON) flow/scan_stitch.tcl flow/tlb_slice/stitch.tcl))
$(eval $(call slice_stamp,resize,$(SLICE_TCL_COMMON) flow/tlb_slice/resize.tcl flow/tlb_slice/report.tcl $(SLICE_SDC_FUNC)))

# synthesis
$(SLICE_BUILD)/1_synth.odb: $(SLICE_BUILD)/stamps/synth.sha
	$(SLICE_ORFS) clean_synth
	$(SLICE_ORFS) synth
	cp $(SLICE_ORFS_RESULTS)/1_synth.odb $(SLICE_BUILD)/1_synth.odb
	cp $(SLICE_ORFS_RESULTS)/1_2_yosys.v $(SLICE_BUILD)/1_synth.v
	mkdir -p $(SLICE_BUILD)/reports
	cp $(SLICE_BUILD)/orfs/reports/asap7/tlb_slice/base/synth_stat.txt $(SLICE_BUILD)/reports/1_synth_stat.txt

# scan swap, floorplan and power grid
$(SLICE_BUILD)/2_1_scan.odb: $(SLICE_BUILD)/1_synth.odb $(SLICE_BUILD)/stamps/scan.sha
	$(call slice_run,flow/tlb_slice/scan.tcl,2_1_scan)

$(SLICE_BUILD)/2_floorplan.odb: $(SLICE_BUILD)/2_1_scan.odb $(SLICE_BUILD)/stamps/floorplan.sha
	$(call slice_run,flow/tlb_slice/floorplan.tcl,2_2_floorplan)
	$(call slice_run,flow/tlb_slice/pdn.tcl,2_3_pdn)

# placement and scan stitching
$(SLICE_BUILD)/3_1_place_gp.odb: $(SLICE_BUILD)/2_floorplan.odb $(SLICE_BUILD)/stamps/place.sha
	$(call slice_run,flow/tlb_slice/place.tcl,3_1_place_gp)

$(SLICE_BUILD)/3_2_stitch.odb: $(SLICE_BUILD)/3_1_place_gp.odb $(SLICE_BUILD)/stamps/stitch.sha
	$(call slice_run,flow/tlb_slice/stitch.tcl,3_2_stitch)

$(SLICE_BUILD)/3_place.odb: $(SLICE_BUILD)/3_2_stitch.odb $(SLICE_BUILD)/stamps/resize.sha
	$(call slice_run,flow/tlb_slice/resize.tcl,3_3_resize)
	$(call slice_run,flow/tlb_slice/report.tcl,3_4_report)

.PHONY: slice-synth slice-floorplan slice-place slice-check slice-ci
slice-synth: $(SLICE_BUILD)/1_synth.odb
slice-floorplan: $(SLICE_BUILD)/2_floorplan.odb
slice-place: $(SLICE_BUILD)/3_place.odb

# Check the placed slice in both modes, and its floorplan and scan.
SLICE_CHECK_ODB ?= $(SLICE_BUILD)/3_place.odb
define slice_checks
	export SLICE_CHECK_ODB=$(SLICE_CHECK_ODB) SLICE_SDC=$(SLICE_SDC_FUNC); $(call slice_run,flow/tlb_slice/checks.tcl,checks_func)
	export SLICE_CHECK_ODB=$(SLICE_CHECK_ODB) SLICE_SDC=$(SLICE_SDC_SHIFT); $(call slice_run,flow/tlb_slice/checks.tcl,checks_shift)
	export SLICE_CHECK_ODB=$(SLICE_CHECK_ODB); $(call slice_run,scripts/check_floorplan.tcl,check_floorplan)
endef

slice-check:
	$(slice_checks)

# Landing checks: the flow through placement, the checks above, and sign-off's early run.
slice-ci: $(SLICE_BUILD)/3_place.odb
	$(slice_checks)
	signoff run signoff/tlb_slice.toml -j $(SLICE_THREADS) --early $(SLICE_BUILD)/3_place.odb --out build/signoff-early-slice

# Back end: clock tree, routing, fill and views. Every stage reads the database of the one before.
SLICE_TCL_BACKEND := $(SLICE_TCL_COMMON) flow/tlb_slice/backend.tcl
SLICE_PLATFORM := $(FLOW_HOME)/platforms/asap7
SLICE_VIEWS := $(SLICE_BUILD)/views
SLICE_VIEW_FILES := $(addprefix $(SLICE_VIEWS)/,tlb_slice.lef tlb_slice_ss.lib tlb_slice_tt.lib tlb_slice_ff.lib)
$(eval $(call slice_stamp,cts,$(SLICE_TCL_BACKEND) flow/tlb_slice/cts.tcl scripts/clock_report.tcl $(SLICE_SDC_FUNC)))
$(eval $(call slice_stamp,grt,$(SLICE_TCL_BACKEND) flow/tlb_slice/route_global.tcl $(SLICE_SDC_FUNC)))
$(eval $(call slice_stamp,route,$(SLICE_TCL_BACKEND) flow/tlb_slice/route_detail.tcl))
$(eval $(call slice_stamp,eco,$(SLICE_TCL_BACKEND) flow/tlb_slice/extract.tcl flow/tlb_slice/eco.tcl $(SLICE_SDC_FUNC)))
$(eval $(call slice_stamp,swap,$(SLICE_TCL_BACKEND) flow/tlb_slice/extract.tcl flow/vt_swap.tcl flow/tlb_slice/swap_select.tcl \
  flow/tlb_slice/swap.tcl $(SLICE_SDC_FUNC)))
$(eval $(call slice_stamp,final,$(SLICE_TCL_BACKEND) flow/tlb_slice/final.tcl flow/tlb_slice/final_report.tcl scripts/clock_report.tcl $(SLICE_SDC_FUNC)))
$(eval $(call slice_stamp,views,$(SLICE_TCL_COMMON) flow/tlb_slice/views.tcl constraints/tlb_slice.views.sdc))

# clock tree and repair
$(SLICE_BUILD)/4_cts.odb: $(SLICE_BUILD)/3_place.odb $(SLICE_BUILD)/stamps/cts.sha
	$(call slice_run,flow/tlb_slice/cts.tcl,4_cts)
	export SLICE_CLOCK_STAGE=4_cts; $(call slice_run,scripts/clock_report.tcl,4_clock_report)

# global and detailed routing
$(SLICE_BUILD)/5_1_grt.odb: $(SLICE_BUILD)/4_cts.odb $(SLICE_BUILD)/stamps/grt.sha
	$(call slice_run,flow/tlb_slice/route_global.tcl,5_1_grt)

$(SLICE_BUILD)/5_2_route.odb: $(SLICE_BUILD)/5_1_grt.odb $(SLICE_BUILD)/stamps/route.sha
	$(call slice_run,flow/tlb_slice/route_detail.tcl,5_2_route)

# Repair on the extracted routed database (a buffer at the clock port, transitions, setup, then hold to the
# margin) and route the changed nets again. The stage stands outside the chain to the final database: its
# detailed route visits every tile again, and it had not finished its first pass after 30 minutes. The routed
# slice meets setup and hold without it (setup +12.4 ps at SS, hold +22.6 ps at SS and +8.2 ps at FF, extracted).
$(SLICE_BUILD)/5_3_eco.odb: $(SLICE_BUILD)/5_2_route.odb $(SLICE_BUILD)/stamps/eco.sha
	export SLICE_EXTRACT_STAGE=5_2_route; $(call slice_run,flow/tlb_slice/extract.tcl,5_2_extract)
	$(call slice_run,flow/tlb_slice/eco.tcl,5_3_eco)

# threshold swap on the extracted routed database
$(SLICE_BUILD)/5_3_swap.odb: $(SLICE_BUILD)/5_2_route.odb $(SLICE_BUILD)/stamps/swap.sha
	export SLICE_EXTRACT_STAGE=5_2_route; $(call slice_run,flow/tlb_slice/extract.tcl,5_2_extract)
	$(call slice_run,flow/tlb_slice/swap_select.tcl,5_3_swap_select)
	$(call slice_run,flow/tlb_slice/swap.tcl,5_3_swap)

# fill, netlist, parasitics and reports
$(SLICE_BUILD)/6_final.odb: $(SLICE_BUILD)/5_3_swap.odb $(SLICE_BUILD)/stamps/final.sha
	$(call slice_run,flow/tlb_slice/final.tcl,6_final)
	$(call slice_run,flow/tlb_slice/final_report.tcl,6_report)
	export SLICE_CLOCK_STAGE=6_final; $(call slice_run,scripts/clock_report.tcl,6_clock_report)

$(SLICE_BUILD)/6_final.v $(SLICE_BUILD)/6_final.def $(SLICE_BUILD)/6_final.spef: $(SLICE_BUILD)/6_final.odb

# Stream the GDS from the DEF with the platform's layer map, the cells as instances of the kit's GDS. The
# technology file names its LEFs from the DEF's folder. The fakeram SRAMs have no GDS, so their cells stay empty.
SLICE_LEFS := $(SLICE_PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(SLICE_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach ram,fakeram_32x46 fakeram7_256x34 fakeram_256x64,$(SLICE_PLATFORM)/lef/$(ram).lef)
SLICE_CELL_GDS := $(foreach vt,L R SL,$(SLICE_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(SLICE_BUILD)/klayout.lyt: $(SLICE_PLATFORM)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ --lef-files $(SLICE_LEFS) \
	  --reference-dir $(SLICE_BUILD)

$(SLICE_BUILD)/6_final.gds: $(SLICE_BUILD)/6_final.def $(SLICE_BUILD)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' bash -o pipefail -c 'klayout -zz -rd design_name=tlb_slice -rd in_def=$(SLICE_BUILD)/6_final.def \
	  -rd in_files="$(SLICE_CELL_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(SLICE_BUILD)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(SLICE_BUILD)/logs/6_gds.log'

# Timing views and abstract for the top, one openroad session a corner. The routed views come from the
# final database and its parasitics. The placed views are estimates, written from 3_place.odb so that the
# top can run without routing. SOURCE in the folder names the database that the views came from.
slice_views = for corner in ss tt ff; do \
	  export SLICE_VIEW_STAGE=$(1) SLICE_VIEW_CORNER=$$corner SLICE_VIEW_DIR=$(SLICE_VIEWS); \
	  $(call slice_run,flow/tlb_slice/views.tcl,views_$(1)_$$SLICE_VIEW_CORNER) || exit 1; \
	done; echo $(1) > $(SLICE_VIEWS)/SOURCE

$(SLICE_VIEWS)/.routed: $(SLICE_BUILD)/6_final.odb $(SLICE_BUILD)/stamps/views.sha
	$(call slice_views,6_final)
	touch $@

# layout picture of the routed slice
doc/images/slice_routed.png: $(SLICE_BUILD)/6_final.def scripts/layout_picture.py
	python3 scripts/layout_picture.py --def $(SLICE_BUILD)/6_final.def --out $@ --width 1100 \
	  --north "north edge: SM request in, wake out" --south "south edge: PA out, crossbar, bank response, fill broadcast"

.PHONY: slice-picture
slice-picture: doc/images/slice_routed.png

.PHONY: slice-cts slice-grt slice-route slice-swap slice-eco slice-final slice-gds slice-abstract slice-abstract-placed slice-clock-report
slice-cts: $(SLICE_BUILD)/4_cts.odb
slice-grt: $(SLICE_BUILD)/5_1_grt.odb
slice-route: $(SLICE_BUILD)/5_2_route.odb
slice-swap: $(SLICE_BUILD)/5_3_swap.odb
slice-eco: $(SLICE_BUILD)/5_3_eco.odb
slice-final: $(SLICE_BUILD)/6_final.odb
slice-gds: $(SLICE_BUILD)/6_final.gds
slice-abstract: $(SLICE_VIEWS)/.routed

slice-abstract-placed: $(SLICE_BUILD)/3_place.odb $(SLICE_BUILD)/stamps/views.sha
	rm -f $(SLICE_VIEWS)/.routed
	$(call slice_views,3_place)

slice-clock-report:
	$(call slice_run,scripts/clock_report.tcl,clock_report)

# placed netlist, for the scan shift simulation of the placed slice
$(SLICE_BUILD)/3_place.v: $(SLICE_BUILD)/3_place.odb
	export SLICE_NETLIST_STAGE=3_place; $(call slice_run,flow/tlb_slice/netlist.tcl,3_place_netlist)

# Sign-off of the routed slice, every check. It takes a while, so start it in the background.
.PHONY: slice-signoff
slice-signoff: $(SLICE_BUILD)/1_synth.v $(SLICE_BUILD)/6_final.odb $(SLICE_BUILD)/6_final.gds
	signoff run signoff/tlb_slice.toml -j $(SLICE_THREADS) --out build/signoff-slice
