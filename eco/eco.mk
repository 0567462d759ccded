# Lane rounding respin on the routed lane

ROUNDING_BASE  ?= $(CURDIR)/build/ifd_lane
ROUNDING_BUILD ?= $(CURDIR)/build/ifd_lane_rounding
ROUNDING_SDC   := $(CURDIR)/constraints/ifd_lane_func.sdc
ROUNDING_LEF   := $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef
ROUNDING_RTL   := $(sort $(wildcard $(CURDIR)/rtl/common/*.sv $(CURDIR)/rtl/lane/*.sv))
ROUNDING_COPY  := $(patsubst $(CURDIR)/%,$(ROUNDING_BUILD)/%,$(ROUNDING_RTL))

.PHONY: rounding-patch rounding-eco rounding-final rounding-gds rounding-views rounding-signoff

ROUNDING_RESULTS := $(ROUNDING_BUILD)/orfs/results/asap7/ifd_lane/base
ROUNDING_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/ifd_lane/config.mk \
  WORK_HOME=$(ROUNDING_BUILD)/orfs \
  NUM_CORES=$(THREADS) \
  SDC_FILE=$(ROUNDING_SDC) \
  DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
  VERILOG_FILES="$(ROUNDING_COPY)"

# Patch a copy of the lane RTL and synthesize it as the lane's own synthesis does
rounding-patch:
	@rm -rf $(ROUNDING_BUILD)/rtl
	@mkdir -p $(ROUNDING_BUILD)/rtl
	@cp -r $(CURDIR)/rtl/common $(CURDIR)/rtl/lane $(ROUNDING_BUILD)/rtl/
	patch -p1 --forward --fuzz=0 --no-backup-if-mismatch -d $(ROUNDING_BUILD) < eco/rounding/ifd_lane.patch
	@$(STAGE) rounding-synth $(ROUNDING_BUILD)/1_synth.v $(ROUNDING_BUILD)/logs/1_synth.log \
	  $(ROUNDING_COPY) $(ROUNDING_SDC) flow/common.mk flow/ifd_lane/config.mk flow/synth.tcl -- \
	  sh -c '$(ROUNDING_ORFS) clean_synth && $(ROUNDING_ORFS) $(ROUNDING_RESULTS)/1_2_yosys.v && \
	    cp $(ROUNDING_RESULTS)/1_2_yosys.v $(ROUNDING_BUILD)/1_synth.v'

# Rewire the routed lane, route the change and write the respin's database, DEF and netlist
rounding-eco: rounding-patch
	@$(STAGE) rounding-eco $(ROUNDING_BUILD)/6_final.odb $(ROUNDING_BUILD)/logs/6_eco.log \
	  $(ROUNDING_BASE)/6_final.odb $(ROUNDING_BASE)/6_final.def $(ROUNDING_BASE)/6_final.v $(ROUNDING_BASE)/6_final.spef \
	  eco/rounding/eco.py eco/pin_access.py eco/rounding/hold_plan.json eco/hold_check.py flow/setup_corners.tcl \
	  flow/ifd_lane/settings.tcl $(ROUNDING_SDC) constraints/ifd_lane_shift.sdc -- \
	  env LEVEL=ifd_lane BASE_DB=$(ROUNDING_BASE)/6_final.odb OUT_DIR=$(ROUNDING_BUILD) \
	    HOLD_PLAN=$(CURDIR)/eco/rounding/hold_plan.json SDC_FILE=$(ROUNDING_SDC) THREADS=$(THREADS) \
	    openroad -python -exit -no_init -threads $(THREADS) eco/rounding/eco.py
	@grep -E "^(ECO|HOLD):" $(ROUNDING_BUILD)/logs/6_eco.log

# Extract the respin and time it at both corners
rounding-final: rounding-eco
	@$(STAGE) rounding-final $(ROUNDING_BUILD)/6_final.spef $(ROUNDING_BUILD)/logs/6_final.log \
	  $(ROUNDING_BUILD)/6_final.odb eco/rounding/final.py flow/setup_corners.tcl $(ROUNDING_SDC) -- \
	  env LEVEL=ifd_lane BUILD_DIR=$(ROUNDING_BUILD) SDC_FILE=$(ROUNDING_SDC) THREADS=$(THREADS) \
	    openroad -python -exit -no_init -threads $(THREADS) eco/rounding/final.py
	@cat $(ROUNDING_BUILD)/reports/final_metrics.txt

rounding-gds: rounding-final
	@$(STAGE) rounding-gds $(ROUNDING_BUILD)/6_final.gds $(ROUNDING_BUILD)/logs/6_gds.log \
	  $(ROUNDING_BUILD)/6_final.def flow/gds.sh -- \
	  flow/gds.sh ifd_lane $(ROUNDING_BUILD) $(ROUNDING_LEF)

# Liberty of three corners, LEF and the mode SDCs of the respin
rounding-views: rounding-gds
	@pids=""; for view in $(VIEW_NAMES); do \
	  corner=$${view#shift_}; mode=$(view_mode); sdc=$(CURDIR)/constraints/ifd_lane_$$mode.sdc; \
	  $(STAGE) rounding-views-$$view $(ROUNDING_BUILD)/ifd_lane_$$view.lib $(ROUNDING_BUILD)/logs/7_views_$$view.log \
	    $(ROUNDING_BUILD)/6_final.odb $(ROUNDING_BUILD)/6_final.spef $$sdc flow/views.tcl flow/view_derates.tcl flow/clock_tools.tcl -- \
	    env LEVEL=ifd_lane BUILD_DIR=$(ROUNDING_BUILD) SDC_FILE=$$sdc THREADS=$(THREADS) VIEW_CORNER=$$corner VIEW_MODE=$$mode \
	      openroad -exit -no_init -threads $(THREADS) flow/views.tcl & pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; exit $$status
	@cp constraints/ifd_lane_func.sdc constraints/ifd_lane_shift.sdc $(ROUNDING_BUILD)/

# Sign-off of the respin and the base-layer comparison, both run before the result is judged
rounding-signoff: rounding-views
	@mkdir -p $(ROUNDING_BUILD)/reports
	@status=0; \
	signoff run signoff/ifd_lane_rounding.toml -j $(THREADS) --out build/signoff/ifd_lane_rounding || status=1; \
	$(PYTHON_EXE) scripts/layer_compare.py $(ROUNDING_BASE)/6_final.gds $(ROUNDING_BUILD)/6_final.gds \
	  --top ifd_lane --report $(ROUNDING_BUILD)/reports/layer_compare.txt || status=1; \
	exit $$status
