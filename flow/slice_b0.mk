# Slice B0 stepping

SLICE_B0_BUILD := build/tlb_slice_b0
SLICE_B0_THREADS := 3
# The A0 scripts set eight threads when they load a stage, so every B0 tool is pinned to three cores.
SLICE_B0_CORES := 12-14
SLICE_B0_VIEWS := $(SLICE_B0_BUILD)/views
SLICE_B0_SDC := constraints/tlb_slice_b0.func.sdc constraints/tlb_slice_b0.shift.sdc

# Run a B0 stage with its log, stopping on the tool's exit status.
slice_b0_run = mkdir -p $(SLICE_B0_BUILD)/logs && bash -o pipefail -c \
  'SLICE_B0_BUILD=$(SLICE_B0_BUILD) SLICE_B0_THREADS=$(SLICE_B0_THREADS) \
  taskset -c $(SLICE_B0_CORES) openroad -no_init -threads $(SLICE_B0_THREADS) -exit $(1) 2>&1 | tee $(SLICE_B0_BUILD)/logs/$(2).log'

# Stamp a B0 stage with a hash of its inputs' content, rewritten only when the hash changes.
.PHONY: slice-b0-always
define slice_b0_stamp
$(SLICE_B0_BUILD)/stamps/$(1).sha: slice-b0-always
	@mkdir -p $$(@D)
	@new=$$@.$$$$$$$$; cat $(2) | sha256sum > $$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; echo "b0 $(1): inputs changed"; fi
endef

$(eval $(call slice_b0_stamp,clock_guides,$(SLICE_TCL_BACKEND) flow/tlb_slice/eco_b0_clock_guides.tcl $(SLICE_B0_SDC)))
$(eval $(call slice_b0_stamp,eco,$(SLICE_TCL_BACKEND) flow/tlb_slice/eco_b0.tcl flow/tlb_slice/clock_guides.tcl \
  flow/tlb_slice/extract.tcl $(SLICE_SDC_FUNC) $(SLICE_B0_SDC)))
$(eval $(call slice_b0_stamp,views,$(SLICE_TCL_COMMON) flow/tlb_slice/views.tcl constraints/tlb_slice.views.sdc))

# The A0 scripts read and write $build/STAGE, with build the A0 folder, so the B0 stage is named relative to it.
SLICE_B0_STAGE := ../tlb_slice_b0/6_final

# Clock nets with a load over 67 ps at SS on the A0 wires, routed globally on M5 and M6 for the ECO's route
$(SLICE_B0_BUILD)/eco_b0_clock.guide: $(SLICE_BUILD)/6_final.odb $(SLICE_BUILD)/6_final.spef \
  $(SLICE_B0_BUILD)/stamps/clock_guides.sha
	export SLICE_B0_CLOCK_IN=../tlb_slice/6_final; $(call slice_b0_run,flow/tlb_slice/eco_b0_clock_guides.tcl,eco_b0_clock_guides)

# ECO on the routed A0 database, then the parasitics in a session of their own
$(SLICE_B0_BUILD)/6_final.odb: $(SLICE_BUILD)/6_final.odb $(SLICE_BUILD)/6_final.spef $(SLICE_B0_BUILD)/eco_b0_clock.guide \
  $(SLICE_B0_BUILD)/stamps/eco.sha
	$(call slice_b0_run,flow/tlb_slice/eco_b0.tcl,eco_b0)
	export SLICE_EXTRACT_STAGE=$(SLICE_B0_STAGE); $(call slice_b0_run,flow/tlb_slice/extract.tcl,extract)

$(SLICE_B0_BUILD)/6_final.v $(SLICE_B0_BUILD)/6_final.def $(SLICE_B0_BUILD)/6_final.spef: $(SLICE_B0_BUILD)/6_final.odb

# GDS from the DEF, with a technology file whose LEF paths count from the B0 folder
$(SLICE_B0_BUILD)/klayout.lyt: $(SLICE_PLATFORM)/KLayout/asap7.lyt
	mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ --lef-files $(SLICE_LEFS) \
	  --reference-dir $(SLICE_B0_BUILD)

$(SLICE_B0_BUILD)/6_final.gds: $(SLICE_B0_BUILD)/6_final.def $(SLICE_B0_BUILD)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' bash -o pipefail -c 'klayout -zz -rd design_name=tlb_slice -rd in_def=$(SLICE_B0_BUILD)/6_final.def \
	  -rd in_files="$(SLICE_CELL_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(SLICE_B0_BUILD)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(SLICE_B0_BUILD)/logs/gds.log'

# timing views and abstract for the top's B0 ECO, one session a corner
$(SLICE_B0_VIEWS)/.routed: $(SLICE_B0_BUILD)/6_final.odb $(SLICE_B0_BUILD)/6_final.spef $(SLICE_B0_BUILD)/stamps/views.sha
	for corner in ss tt ff; do \
	  export SLICE_VIEW_STAGE=$(SLICE_B0_STAGE) SLICE_VIEW_CORNER=$$corner SLICE_VIEW_DIR=$(SLICE_B0_VIEWS); \
	  $(call slice_b0_run,flow/tlb_slice/views.tcl,views_$$corner) || exit 1; \
	done
	echo b0 6_final > $(SLICE_B0_VIEWS)/SOURCE
	touch $@

# B0 transitions and hold on the ECO's database
# The margin script counts data pins over 90 ps and clock pins over 70 ps at SS, and hold endpoints under 5 ps of
# slack with the A0 uncertainty, which is under 0 ps with B0's. Every count must be 0.
SLICE_B0_CHECK_ODB ?= $(SLICE_B0_BUILD)/6_final.odb
SLICE_B0_CHECK_SPEF ?= $(SLICE_B0_BUILD)/6_final.spef
SLICE_B0_CHECK_OUT ?= $(SLICE_B0_BUILD)/reports
define slice_b0_check
	export B0_LEVEL=tlb_slice B0_ODB=$(SLICE_B0_CHECK_ODB) B0_SPEF=$(SLICE_B0_CHECK_SPEF) B0_OUT=$(SLICE_B0_CHECK_OUT) \
	  B0_THREADS=$(SLICE_B0_THREADS); $(call slice_b0_run,scripts/b0_margin.tcl,b0_check) \
	  || test -s $(SLICE_B0_CHECK_OUT)/b0_margin_tlb_slice.txt
	@report=$(SLICE_B0_CHECK_OUT)/b0_margin_tlb_slice.txt; failed=0; \
	for figure in data_pins_over_90ps_ss clock_pins_over_70ps_ss hold_under_5ps_endpoints; do \
	  count=$$(awk -v name=$$figure '$$1 == name {print $$2}' $$report); \
	  echo "slice-b0-check: $$figure $${count:-missing}"; \
	  test "$$count" = 0 || failed=1; \
	done; \
	if [ $$failed = 1 ]; then echo "slice-b0-check: FAIL"; exit 1; fi; echo "slice-b0-check: PASS"
endef

.PHONY: slice-b0 slice-b0-eco slice-b0-gds slice-b0-abstract slice-b0-check slice-b0-signoff
slice-b0-check:
	$(slice_b0_check)

slice-b0-eco: $(SLICE_B0_BUILD)/6_final.odb
slice-b0-gds: $(SLICE_B0_BUILD)/6_final.gds
slice-b0-abstract: $(SLICE_B0_VIEWS)/.routed

slice-b0: slice-b0-gds slice-b0-abstract
	$(slice_b0_check)

# sign-off of the B0 slice, every check, whether or not the transition and hold check passed
slice-b0-signoff: slice-b0-gds slice-b0-abstract
	taskset -c $(SLICE_B0_CORES) signoff run signoff/tlb_slice_b0.toml -j $(SLICE_B0_THREADS) --out build/signoff-slice-b0

# Third attempt at the tag SRAM's clock pin (73.7 ps at SS), outside the B0 chain: the clock nets with a load over
# 67 ps are routed again on M5 and M6 on a copy of the routed B0 slice, in build/tlb_slice_b0_clock. The detailed
# route of that copy did not converge (runs/eco-b0.rst), so nothing reads its result.
SLICE_B0_CLOCK_BUILD := build/tlb_slice_b0_clock
slice_b0_clock_run = bash -o pipefail -c 'SLICE_B0_BUILD=$(SLICE_B0_CLOCK_BUILD) SLICE_B0_THREADS=$(SLICE_B0_THREADS) \
  SLICE_B0_CLOCK_IN=eco_b0 SLICE_B0_CLOCK_OUT=6_final taskset -c $(SLICE_B0_CORES) \
  openroad -no_init -threads $(SLICE_B0_THREADS) -exit $(1) 2>&1 | tee $(SLICE_B0_CLOCK_BUILD)/$(2).log'

.PHONY: slice-b0-clock-reroute
slice-b0-clock-reroute: $(SLICE_B0_BUILD)/6_final.odb $(SLICE_B0_BUILD)/6_final.spef
	mkdir -p $(SLICE_B0_CLOCK_BUILD)
	ln -sfn ../tlb_slice_b0/6_final.odb $(SLICE_B0_CLOCK_BUILD)/eco_b0.odb
	ln -sfn ../tlb_slice_b0/6_final.spef $(SLICE_B0_CLOCK_BUILD)/eco_b0.spef
	$(call slice_b0_clock_run,flow/tlb_slice/eco_b0_clock_guides.tcl,eco_b0_clock_guides)
	$(call slice_b0_clock_run,flow/tlb_slice/eco_b0_clock.tcl,eco_b0_clock)

# The same net's transition estimated on a global route on M2 to M6 and on M5 and M6
.PHONY: slice-b0-clock-estimate
slice-b0-clock-estimate: $(SLICE_B0_BUILD)/6_final.odb $(SLICE_B0_BUILD)/6_final.spef
	$(call slice_b0_run,flow/tlb_slice/eco_b0_clock_estimate.tcl,eco_b0_clock_estimate)
