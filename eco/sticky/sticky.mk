# Decision sticky-bit respin on the routed decision

STICKY_BASE    ?= $(CURDIR)/build/ifd_decision
STICKY_BUILD   ?= $(CURDIR)/build/ifd_decision_sticky
STICKY_CONFIG  ?= signoff/ifd_decision_sticky.toml
STICKY_SIGNOFF ?= $(CURDIR)/build/signoff/ifd_decision_sticky
STICKY_THREADS ?= $(THREADS_ifd_decision)
STICKY_SDC     := $(CURDIR)/constraints/ifd_decision_func.sdc
STICKY_LEF     := $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
STICKY_RTL     := $(sort $(wildcard $(CURDIR)/rtl/common/*.sv $(CURDIR)/rtl/decision/*.sv))
STICKY_COPY    := $(patsubst $(CURDIR)/%,$(STICKY_BUILD)/%,$(STICKY_RTL))

.PHONY: sticky-patch sticky-eco sticky-final sticky-gds sticky-views sticky-signoff

STICKY_RESULTS := $(STICKY_BUILD)/orfs/results/asap7/ifd_decision/base
STICKY_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/ifd_decision/config.mk \
  WORK_HOME=$(STICKY_BUILD)/orfs \
  NUM_CORES=$(STICKY_THREADS) \
  SDC_FILE=$(STICKY_SDC) \
  DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
  VERILOG_FILES="$(STICKY_COPY)"

# Patch copies of the decision RTL and bench, and synthesize the RTL as the decision's own synthesis does
sticky-patch:
	@rm -rf $(STICKY_BUILD)/rtl $(STICKY_BUILD)/tb
	@mkdir -p $(STICKY_BUILD)/rtl $(STICKY_BUILD)/tb
	@cp -r $(CURDIR)/rtl/common $(CURDIR)/rtl/decision $(STICKY_BUILD)/rtl/
	@cp $(CURDIR)/tb/ifd_decision_tb.sv $(STICKY_BUILD)/tb/
	patch -p1 --forward --fuzz=0 --no-backup-if-mismatch -d $(STICKY_BUILD) < eco/sticky/ifd_decision.patch
	patch -p1 --forward --fuzz=0 --no-backup-if-mismatch -d $(STICKY_BUILD) < eco/sticky/ifd_decision_tb.patch
	@$(STAGE) sticky-synth $(STICKY_BUILD)/1_synth.v $(STICKY_BUILD)/logs/1_synth.log \
	  $(STICKY_COPY) $(STICKY_SDC) flow/common.mk flow/ifd_decision/config.mk flow/synth.tcl -- \
	  sh -c '$(STICKY_ORFS) clean_synth && $(STICKY_ORFS) $(STICKY_RESULTS)/1_2_yosys.v && \
	    cp $(STICKY_RESULTS)/1_2_yosys.v $(STICKY_BUILD)/1_synth.v'

# Rewire the spares of the routed decision, route the change and write the database, DEF and netlist
sticky-eco: sticky-patch
	@$(STAGE) sticky-eco $(STICKY_BUILD)/6_final.odb $(STICKY_BUILD)/logs/6_eco.log \
	  $(STICKY_BASE)/6_final.odb eco/sticky/eco.py eco/pin_access.py flow/setup_corners.tcl flow/ifd_decision/settings.tcl $(STICKY_SDC) -- \
	  env LEVEL=ifd_decision BASE_DB=$(STICKY_BASE)/6_final.odb OUT_DIR=$(STICKY_BUILD) \
	    SDC_FILE=$(STICKY_SDC) THREADS=$(STICKY_THREADS) \
	    openroad -python -exit -no_init -threads $(STICKY_THREADS) eco/sticky/eco.py
	@grep "^ECO:" $(STICKY_BUILD)/logs/6_eco.log

# Extract the respin and time it at both corners
sticky-final: sticky-eco
	@$(STAGE) sticky-final $(STICKY_BUILD)/6_final.spef $(STICKY_BUILD)/logs/6_final.log \
	  $(STICKY_BUILD)/6_final.odb eco/sticky/final.py flow/setup_corners.tcl $(STICKY_SDC) -- \
	  env LEVEL=ifd_decision BUILD_DIR=$(STICKY_BUILD) SDC_FILE=$(STICKY_SDC) THREADS=$(STICKY_THREADS) \
	    openroad -python -exit -no_init -threads $(STICKY_THREADS) eco/sticky/final.py
	@cat $(STICKY_BUILD)/reports/final_metrics.txt

sticky-gds: sticky-final
	@$(STAGE) sticky-gds $(STICKY_BUILD)/6_final.gds $(STICKY_BUILD)/logs/6_gds.log \
	  $(STICKY_BUILD)/6_final.def flow/gds.sh -- \
	  flow/gds.sh ifd_decision $(STICKY_BUILD) $(STICKY_LEF)

# Liberty of three corners in both modes, LEF and the mode SDCs of the respin
sticky-views: sticky-gds
	@pids=""; for view in $(VIEW_NAMES); do \
	  corner=$${view#shift_}; mode=$(view_mode); sdc=$(CURDIR)/constraints/ifd_decision_$$mode.sdc; \
	  $(STAGE) sticky-views-$$view $(STICKY_BUILD)/ifd_decision_$$view.lib $(STICKY_BUILD)/logs/7_views_$$view.log \
	    $(STICKY_BUILD)/6_final.odb $(STICKY_BUILD)/6_final.spef $$sdc flow/views.tcl flow/view_derates.tcl flow/clock_tools.tcl -- \
	    env LEVEL=ifd_decision BUILD_DIR=$(STICKY_BUILD) SDC_FILE=$$sdc THREADS=$(STICKY_THREADS) VIEW_CORNER=$$corner VIEW_MODE=$$mode \
	      openroad -exit -no_init -threads $(STICKY_THREADS) flow/views.tcl & pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; exit $$status
	@cp constraints/ifd_decision_func.sdc constraints/ifd_decision_shift.sdc $(STICKY_BUILD)/

# Sign-off of the respin and the base-layer comparison, both run before the result is judged
sticky-signoff: sticky-views
	@mkdir -p $(STICKY_BUILD)/reports
	@status=0; \
	signoff run $(STICKY_CONFIG) -j $(STICKY_THREADS) --out $(STICKY_SIGNOFF) || status=1; \
	$(PYTHON_EXE) scripts/layer_compare.py $(STICKY_BASE)/6_final.gds $(STICKY_BUILD)/6_final.gds \
	  --top ifd_decision --report $(STICKY_BUILD)/reports/layer_compare.txt || status=1; \
	exit $$status
