# Respin top on the frozen top

RESPIN_TOP_BASE    ?= $(CURDIR)/build/ifd_top
RESPIN_TOP_BUILD   ?= $(CURDIR)/build/ifd_top_respin
RESPIN_TOP_CONFIG  ?= signoff/ifd_top_respin.toml
RESPIN_TOP_SIGNOFF ?= build/signoff/ifd_top_respin
RESPIN_TOP_THREADS ?= $(THREADS_ifd_top)
RESPIN_TOP_SDC     := $(RESPIN_TOP_BUILD)/constraints/ifd_top_func.sdc

# Views of the respun partitions, as rounding-views and sticky-views write them
RESPIN_TOP_GDS  := $(ROUNDING_BUILD)/6_final.gds $(STICKY_BUILD)/6_final.gds
RESPIN_TOP_LEFS := $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef \
  $(ROUNDING_BUILD)/ifd_lane.lef $(STICKY_BUILD)/ifd_decision.lef

.PHONY: respin-top-patch respin-top-db respin-top-gds respin-top-layout respin-top-views respin-top-signoff

# Patch copies of the RTL, the top bench and the mode SDCs
respin-top-patch:
	@rm -rf $(RESPIN_TOP_BUILD)/rtl $(RESPIN_TOP_BUILD)/tb $(RESPIN_TOP_BUILD)/constraints
	@mkdir -p $(RESPIN_TOP_BUILD)/rtl $(RESPIN_TOP_BUILD)/tb $(RESPIN_TOP_BUILD)/constraints
	@cp -r $(CURDIR)/rtl/common $(CURDIR)/rtl/lane $(CURDIR)/rtl/decision $(CURDIR)/rtl/top $(RESPIN_TOP_BUILD)/rtl/
	@cp $(CURDIR)/tb/ifd_top_tb.sv $(RESPIN_TOP_BUILD)/tb/
	@cp $(CURDIR)/constraints/ifd_top_func.sdc $(CURDIR)/constraints/ifd_top_shift.sdc $(RESPIN_TOP_BUILD)/constraints/
	patch -p1 --forward --fuzz=0 --no-backup-if-mismatch -d $(RESPIN_TOP_BUILD) < eco/rounding/ifd_lane.patch
	patch -p1 --forward --fuzz=0 --no-backup-if-mismatch -d $(RESPIN_TOP_BUILD) < eco/sticky/ifd_decision.patch
	patch -p1 --forward --fuzz=0 --no-backup-if-mismatch -d $(RESPIN_TOP_BUILD) < eco/sticky/ifd_top_tb.patch
	patch -p1 --forward --fuzz=0 --no-backup-if-mismatch -d $(RESPIN_TOP_BUILD) < eco/respin_top/ifd_top_sdc.patch

# Copy the base top's database, DEF and synthesized netlist unchanged
respin-top-db:
	@mkdir -p $(RESPIN_TOP_BUILD)
	@$(STAGE) respin-top-db $(RESPIN_TOP_BUILD)/6_final.odb $(RESPIN_TOP_BUILD)/logs/6_db.log \
	  $(RESPIN_TOP_BASE)/6_final.odb $(RESPIN_TOP_BASE)/6_final.def $(RESPIN_TOP_BASE)/1_synth.v -- \
	  cp -v $(RESPIN_TOP_BASE)/6_final.odb $(RESPIN_TOP_BASE)/6_final.def $(RESPIN_TOP_BASE)/1_synth.v $(RESPIN_TOP_BUILD)/

# Stream the base top's DEF as the base flow does, with the respun partitions' GDS
respin-top-gds: respin-top-db rounding-gds sticky-gds
	@$(STAGE) respin-top-gds $(RESPIN_TOP_BUILD)/6_final.gds $(RESPIN_TOP_BUILD)/logs/6_gds.log \
	  $(RESPIN_TOP_BUILD)/6_final.def flow/gds.sh $(RESPIN_TOP_GDS) $(RESPIN_TOP_LEFS) -- \
	  env PARTITION_GDS="$(RESPIN_TOP_GDS)" flow/gds.sh ifd_top $(RESPIN_TOP_BUILD) $(RESPIN_TOP_LEFS)

# Everything that the respin top's sign-off reads
respin-top-layout: respin-top-patch respin-top-gds rounding-views sticky-views

# Hand-off views. The netlist, wires and LEF are the base top's, while the Liberty of each corner is
# written by the base views' script with the respun partitions' Liberty and the patched SDC.
respin-top-views: respin-top-layout rounding-views sticky-views
	@$(STAGE) respin-top-copy $(RESPIN_TOP_BUILD)/6_final.spef $(RESPIN_TOP_BUILD)/logs/7_copy.log \
	  $(RESPIN_TOP_BUILD)/6_final.odb $(RESPIN_TOP_BASE)/6_final.v $(RESPIN_TOP_BASE)/6_final.spef $(RESPIN_TOP_BASE)/ifd_top.lef -- \
	  cp -v $(RESPIN_TOP_BASE)/6_final.v $(RESPIN_TOP_BASE)/ifd_top.lef $(RESPIN_TOP_BASE)/6_final.spef $(RESPIN_TOP_BUILD)/
	@pids=""; for view in $(VIEW_NAMES); do \
	  corner=$${view#shift_}; mode=$(view_mode); sdc=$(RESPIN_TOP_BUILD)/constraints/ifd_top_$$mode.sdc; \
	  libs="$(ROUNDING_BUILD)/ifd_lane_$$view.lib $(STICKY_BUILD)/ifd_decision_$$view.lib"; \
	  $(STAGE) respin-top-views-$$view $(RESPIN_TOP_BUILD)/ifd_top_$$view.lib $(RESPIN_TOP_BUILD)/logs/7_views_$$view.log \
	    $(RESPIN_TOP_BUILD)/6_final.odb $(RESPIN_TOP_BUILD)/6_final.spef $$sdc $$libs \
	    flow/views.tcl flow/view_derates.tcl flow/clock_tools.tcl -- \
	    env LEVEL=ifd_top BUILD_DIR=$(RESPIN_TOP_BUILD) SDC_FILE=$$sdc PARTITION_LIBS="$$libs" \
	      VIEW_CORNER=$$corner VIEW_MODE=$$mode VIEW_KEEP_LEF=1 \
	      openroad -exit -no_init -threads $(RESPIN_TOP_THREADS) flow/views.tcl & pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; exit $$status
	@cp $(RESPIN_TOP_BUILD)/constraints/ifd_top_func.sdc $(RESPIN_TOP_BUILD)/constraints/ifd_top_shift.sdc $(RESPIN_TOP_BUILD)/

# Sign-off of the respin top and the base-layer comparison, both run before the result is judged
respin-top-signoff: respin-top-layout
	@mkdir -p $(RESPIN_TOP_BUILD)/reports
	@status=0; \
	signoff run $(RESPIN_TOP_CONFIG) -j 4 --out $(RESPIN_TOP_SIGNOFF) || status=1; \
	$(PYTHON_EXE) scripts/layer_compare.py $(RESPIN_TOP_BASE)/6_final.gds $(RESPIN_TOP_BUILD)/6_final.gds \
	  --top ifd_top --report $(RESPIN_TOP_BUILD)/reports/layer_compare.txt || status=1; \
	exit $$status
