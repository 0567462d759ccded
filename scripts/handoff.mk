# Hand-off to chip integration

BUILD_ROOT ?= $(CURDIR)/build
HANDOFF    ?= $(BUILD_ROOT)/handoff

# Refuse an empty folder name, since each level's folder is cleared before it is filled
ifeq ($(strip $(HANDOFF)),)
$(error handoff: HANDOFF must name the hand-off folder)
endif

HANDOFF_LEVELS    := ifd_lane ifd_decision ifd_top
HANDOFF_REVISIONS := base respin
HANDOFF_CORNERS   := slow typical fast
HANDOFF_MODES     := func shift
SIGNOFF_CORNERS   := SS TT FF

# Base build folders and their sign-off runs
LAYOUT_base_ifd_lane      ?= $(BUILD_ROOT)/ifd_lane
LAYOUT_base_ifd_decision  ?= $(BUILD_ROOT)/ifd_decision
LAYOUT_base_ifd_top       ?= $(BUILD_ROOT)/ifd_top
SIGNOFF_base_ifd_lane     ?= $(BUILD_ROOT)/signoff/ifd_lane
SIGNOFF_base_ifd_decision ?= $(BUILD_ROOT)/signoff/ifd_decision
SIGNOFF_base_ifd_top      ?= $(BUILD_ROOT)/signoff/ifd_top

# Respin build folders, sign-off runs and layer comparisons, named as in eco/eco.mk (lane),
# eco/sticky/sticky.mk (decision) and eco/respin_top.mk (top)
LAYOUT_respin_ifd_lane      ?= $(BUILD_ROOT)/ifd_lane_rounding
LAYOUT_respin_ifd_decision  ?= $(BUILD_ROOT)/ifd_decision_sticky
LAYOUT_respin_ifd_top       ?= $(BUILD_ROOT)/ifd_top_respin
SIGNOFF_respin_ifd_lane     ?= $(BUILD_ROOT)/signoff/ifd_lane_rounding
SIGNOFF_respin_ifd_decision ?= $(BUILD_ROOT)/signoff/ifd_decision_sticky
SIGNOFF_respin_ifd_top      ?= $(BUILD_ROOT)/signoff/ifd_top_respin
COMPARE_respin_ifd_lane     ?= $(LAYOUT_respin_ifd_lane)/reports/layer_compare.txt
COMPARE_respin_ifd_decision ?= $(LAYOUT_respin_ifd_decision)/reports/layer_compare.txt
COMPARE_respin_ifd_top      ?= $(LAYOUT_respin_ifd_top)/reports/layer_compare.txt

# Views of a build folder and reports of a sign-off run
handoff_layout_files = 6_final.odb 6_final.gds 6_final.v 6_final.spef $(1).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_shift_$(corner).lib $(1)_$(corner)_latency.txt) \
  $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc)
handoff_report_files = report.json power/power.log \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(SIGNOFF_CORNERS),timing/$(mode)/$(corner)/setup.rpt timing/$(mode)/$(corner)/hold.rpt))

# Partition views that the top's sign-off run must have read
handoff_partition_views = $(foreach part,ifd_lane ifd_decision,$(LAYOUT_$(1)_$(part))/6_final.gds \
  $(LAYOUT_$(1)_$(part))/$(part).lef $(foreach corner,$(HANDOFF_CORNERS),$(LAYOUT_$(1)_$(part))/$(part)_$(corner).lib))

# Parts of a target name, handoff-REVISION-LEVEL, for use in its recipe
handoff_key      = $(subst -,_,$*)
handoff_revision = $(firstword $(subst -, ,$*))
handoff_level    = $(lastword $(subst -, ,$*))
handoff_name     = $(handoff_revision) $(handoff_level)
handoff_layout   = $(LAYOUT_$(handoff_key))
handoff_signoff  = $(SIGNOFF_$(handoff_key))
handoff_compare  = $(COMPARE_$(handoff_key))
handoff_folder   = $(HANDOFF)/$(handoff_revision)/$(handoff_level)
handoff_sources  = $(addprefix $(handoff_layout)/,$(call handoff_layout_files,$(handoff_level)))
handoff_reports  = $(addprefix $(handoff_signoff)/,$(handoff_report_files)) \
  $(if $(filter respin,$(handoff_revision)),$(handoff_compare))
handoff_digested = $(handoff_layout)/6_final.odb $(handoff_layout)/6_final.gds \
  $(if $(filter ifd_top,$(handoff_level)),$(call handoff_partition_views,$(handoff_revision)))

# A respin level without a build folder has not been built. Every other level must be complete.
HANDOFF_TARGETS  := $(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(HANDOFF_LEVELS),handoff-$(revision)-$(level)))
HANDOFF_UNBUILT  := $(foreach level,$(HANDOFF_LEVELS),$(if $(wildcard $(LAYOUT_respin_$(level))),,handoff-respin-$(level)))
HANDOFF_COLLECT  := $(filter-out $(HANDOFF_UNBUILT),$(HANDOFF_TARGETS))

.PHONY: handoff $(HANDOFF_TARGETS)

# Collect every level past a failure, then fail if any level failed
handoff:
	@echo "handoff: from $(BUILD_ROOT) into $(HANDOFF)"
	@rm -f $(HANDOFF)/COMPLETE
	@$(MAKE) -k --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(HANDOFF_TARGETS)
	@echo "collected from $(BUILD_ROOT): $(HANDOFF_COLLECT:handoff-%=%)" > $(HANDOFF)/COMPLETE
	@echo "not built: $(or $(HANDOFF_UNBUILT:handoff-%=%),none)" >> $(HANDOFF)/COMPLETE
	@echo "handoff: complete in $(HANDOFF)"

$(HANDOFF_UNBUILT): handoff-%:
	@rm -rf $(handoff_folder)
	@mkdir -p $(handoff_folder)
	@echo "no respin build folder $(handoff_layout)" > $(handoff_folder)/NOT_BUILT
	@echo "handoff: $(handoff_name): not built, no folder $(handoff_layout)"

$(HANDOFF_COLLECT): handoff-%:
	@echo "handoff: $(handoff_name): checking $(handoff_layout) and $(handoff_signoff)"
	@rm -rf $(handoff_folder)

# Name every missing or empty view
	@failed=0; \
	for file in $(handoff_sources) $(handoff_reports); do \
	  if [ ! -s $$file ]; then echo "handoff: $(handoff_name): missing $$file"; failed=1; fi; \
	done; \
	exit $$failed

# Refuse views written from an earlier database or GDS. The SPEF and the GDS are left out of the
# date test: the final stage extracts before its swap session writes the database, and the GDS stage
# is skipped when the DEF's content is unchanged, so both can be older and still current.
	@failed=0; \
	for file in $(filter-out %/6_final.gds %/6_final.spef,$(handoff_sources)); do \
	  if [ $$file -ot $(handoff_layout)/6_final.odb ]; then \
	    echo "handoff: $(handoff_name): $$file is older than $(handoff_layout)/6_final.odb"; failed=1; \
	  fi; \
	done; \
	for file in $(filter-out $(handoff_signoff)/%,$(handoff_reports)); do \
	  if [ $$file -ot $(handoff_layout)/6_final.gds ]; then \
	    echo "handoff: $(handoff_name): $$file is older than $(handoff_layout)/6_final.gds"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# The sign-off run lists the digest of every file it read, so a run of another database is refused
	@failed=0; \
	for file in $(handoff_digested); do \
	  digest=$$(sha256sum $$file | cut -c1-64); \
	  if ! grep -q "\"$$digest\"" $(handoff_signoff)/report.json; then \
	    echo "handoff: $(handoff_name): sign-off run $(handoff_signoff) did not read $$file"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# Copy the views under the level's name
	@mkdir -p $(handoff_folder)/signoff/power
	@for file in $(handoff_sources); do \
	  name=$$(basename $$file | sed "s/^6_final/$(handoff_level)/"); \
	  cp $$file $(handoff_folder)/$$name; \
	  echo "$$name $$file" >> $(handoff_folder)/SOURCES; \
	done

# Copy the sign-off reports and the layer comparison
	@cp $(handoff_signoff)/report.json $(handoff_folder)/signoff/
	@cp $(handoff_signoff)/power/power.log $(handoff_folder)/signoff/power/
	@cp -r $(handoff_signoff)/timing $(handoff_folder)/signoff/
	@echo "signoff $(handoff_signoff)" >> $(handoff_folder)/SOURCES
	$(if $(filter respin,$(handoff_revision)),@cp $(handoff_compare) $(handoff_folder)/layer_compare.txt)
	$(if $(filter respin,$(handoff_revision)),@echo "layer_compare.txt $(handoff_compare)" >> $(handoff_folder)/SOURCES)

# List the digests and say what the level's sign-off concluded
	@cd $(handoff_folder) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@echo "handoff: $(handoff_name): $$(wc -l < $(handoff_folder)/SHA256SUMS) files in $(handoff_folder)," \
	  "sign-off verdict $$(grep -o '"verdict": *"[A-Z]*"' $(handoff_signoff)/report.json | cut -d'"' -f4)"
