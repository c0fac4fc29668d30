# Hand-off views of A0 and B0

HANDOFF_DIR ?= build/handoff
CLUSTER_B0_BUILD ?= build/tlb_cluster_b0
HANDOFF_CORNERS := ss tt ff

# Files of one revision as source:destination pairs, from the top's build, the slice's build, the slice's views
# and the ending of the SDC names.
handoff_files = \
  $(1)/6_final.gds:gds/tlb_cluster.gds $(2)/6_final.gds:gds/tlb_slice.gds \
  $(1)/6_final.v:netlist/tlb_cluster.v $(2)/6_final.v:netlist/tlb_slice.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)/6_final.spef:spef/tlb_cluster_$(corner).spef \
    $(2)/6_final.spef:spef/tlb_slice_$(corner).spef) \
  $(foreach level,tlb_cluster tlb_slice,$(foreach mode,func shift,constraints/$(level)$(4).$(mode).sdc:sdc/$(level).$(mode).sdc)) \
  $(3)/tlb_slice.lef:slice_abstract/tlb_slice.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(3)/tlb_slice_$(corner).lib:slice_abstract/tlb_slice_$(corner).lib)

HANDOFF_A0 = $(call handoff_files,$(CLUSTER_BUILD),$(SLICE_BUILD),$(SLICE_VIEWS),)
HANDOFF_B0 = $(call handoff_files,$(CLUSTER_B0_BUILD),$(SLICE_B0_BUILD),$(SLICE_B0_VIEWS),_b0)

# The B0 SDCs source the A0 ones by their path in the checkout. Their copies take the A0 text in place of that
# line, so that they read from any folder.
handoff_flatten = awk '$$1 == "source" && $$2 ~ /^constraints\// { \
  file = $$2; print "\# " $$0; \
  while ((status = (getline line < file)) > 0) print line; \
  if (status < 0) { print "cannot read " file > "/dev/stderr"; exit 1 } \
  close(file); next } { print }'

# Check, copy and list one revision: its name, its files, its views folder and what that folder's SOURCE must read.
# Every input is checked before anything is copied, so that one run lists all that is missing.
define handoff_copy
	@echo "handoff $(1): checking inputs"; failed=0; \
	for file in $(sort $(foreach pair,$(2),$(firstword $(subst :, ,$(pair))))); do \
	  if [ ! -s $$file ]; then echo "handoff $(1): missing or empty: $$file"; failed=1; fi; \
	done; \
	if ! grep -qx '$(4)' $(3)/SOURCE 2>/dev/null; then \
	  echo "handoff $(1): $(3) does not hold the views of the routed slice ($(3)/SOURCE must read '$(4)')"; failed=1; \
	fi; \
	git rev-parse --short HEAD > /dev/null || { echo "handoff $(1): no commit to list in the manifest"; failed=1; }; \
	if [ $$failed = 1 ]; then echo "handoff $(1): FAIL"; exit 1; fi
	@rm -rf $(HANDOFF_DIR)/$(1); \
	for pair in $(2); do \
	  file=$${pair%%:*}; copy=$(HANDOFF_DIR)/$(1)/$${pair#*:}; \
	  mkdir -p $$(dirname $$copy) || exit 1; \
	  case $$copy in \
	    *.sdc) $(handoff_flatten) $$file > $$copy ;; \
	    *) cp $$file $$copy ;; \
	  esac || { echo "handoff $(1): FAIL copying $$file"; exit 1; }; \
	  echo "handoff $(1): $$file -> $$copy"; \
	done
	@commit=$$(git rev-parse --short HEAD) && changes=$$(git status --porcelain) \
	  || { echo "handoff $(1): FAIL reading the commit"; exit 1; }; \
	cd $(HANDOFF_DIR)/$(1) && { \
	  echo "# tlb_cluster hand-off, revision $(1)"; \
	  if [ -z "$$changes" ]; then echo "# commit $$commit, tree clean"; \
	  else echo "# commit $$commit, tree dirty:"; echo "$$changes" | sed 's/^/#   /'; fi; \
	  echo "# ASAP7 has one extraction rule set, so the ss, tt and ff SPEF of each level are copies of one extraction."; \
	  echo "# sha256 bytes file"; \
	  for file in $$(find . -type f ! -name MANIFEST -printf '%P\n' | sort); do \
	    sum=$$(sha256sum $$file) && size=$$(stat -c %s $$file) || exit 1; \
	    echo "$${sum%% *} $$size $$file"; \
	  done; \
	} > MANIFEST
	@echo "handoff $(1): $$(grep -vc '^#' $(HANDOFF_DIR)/$(1)/MANIFEST) files in $(HANDOFF_DIR)/$(1), listed in MANIFEST"
endef

.PHONY: handoff handoff-a0 handoff-b0

# copy only, from what is built
handoff-a0:
	$(call handoff_copy,a0,$(HANDOFF_A0),$(SLICE_VIEWS),6_final)

handoff-b0:
	$(call handoff_copy,b0,$(HANDOFF_B0),$(SLICE_B0_VIEWS),b0 6_final)

# Build what is missing, in the order of the levels, then copy. The top of each revision reads its slice's views,
# and the B0 top starts from the routed A0 top.
handoff:
	$(MAKE) --no-print-directory slice-gds slice-abstract
	$(MAKE) --no-print-directory cluster-gds slice-b0-gds slice-b0-abstract
	$(MAKE) --no-print-directory cluster-b0-gds
	$(MAKE) --no-print-directory handoff-a0 handoff-b0
