# Brampton-IFD implementation flow

LEVEL ?= ifd_lane
override LEVEL := $(patsubst ifd_ifd_%,ifd_%,ifd_$(LEVEL))

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

.DEFAULT_GOAL := all

# Threads are pinned for each level, since the router's result depends on the count. Both partitions
# run side by side on a 15-core machine; the top runs beside the partitions' sign-off.
THREADS_ifd_lane     := 6
THREADS_ifd_decision := 6
THREADS_ifd_top      := 8
THREADS  := $(THREADS_$(LEVEL))
BUILD    ?= $(CURDIR)/build/$(LEVEL)
SDC_FILE ?= $(CURDIR)/constraints/$(LEVEL)_func.sdc
STAGE    := $(CURDIR)/flow/stage.sh

# RTL of each level
RTL_DIRS_ifd_lane     := common lane
RTL_DIRS_ifd_decision := common decision
RTL_DIRS_ifd_top      := common lane decision top
RTL_FILES := $(sort $(foreach dir,$(RTL_DIRS_$(LEVEL)),$(wildcard $(CURDIR)/rtl/$(dir)/*.sv)))

# Partition views that the top is placed with
PARTITIONS := ifd_lane ifd_decision
PARTITIONS_ifd_top := $(PARTITIONS)
PARTITION_VIEWS_ifd_top := $(foreach part,$(PARTITIONS),$(foreach view,.lef _slow.lib _typical.lib _fast.lib _slow_latency.txt,$(CURDIR)/build/$(part)/$(part)$(view)) $(CURDIR)/build/$(part)/6_final.gds)
PARTITION_VIEWS := $(PARTITION_VIEWS_$(LEVEL))

# Synthesis by ORFS. DONT_USE_CELLS goes on the command line because the platform overwrites it.
# DFFHQx4 is barred since it has no scan twin. SLVT is kept out of mapping, because ABC spent it on
# 43% of the lane's cells, and placement repair swaps it in only where a path needs it.
SYNTH_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_SL
ORFS_RESULTS := $(BUILD)/orfs/results/asap7/$(LEVEL)/base
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(LEVEL)/config.mk \
  WORK_HOME=$(BUILD)/orfs \
  NUM_CORES=$(THREADS) \
  SDC_FILE=$(SDC_FILE) \
  DONT_USE_CELLS="$(SYNTH_DONT_USE)"

# Physical stages in OpenROAD
OPENROAD := env LEVEL=$(LEVEL) BUILD_DIR=$(BUILD) SDC_FILE=$(SDC_FILE) THREADS=$(THREADS) \
  openroad -exit -no_init -threads $(THREADS)
STAGE_INPUTS := $(CURDIR)/flow/setup.tcl $(wildcard $(CURDIR)/flow/$(LEVEL)/*.tcl) $(SDC_FILE) $(PARTITION_VIEWS)

.PHONY: synth floorplan pdn global-place place reports abstract cts route eco final views all check check-test place-all synth-all clean

synth:
	@mkdir -p $(BUILD)
	@$(STAGE) synth $(ORFS_RESULTS)/1_2_yosys.v $(BUILD)/logs/1_synth.log \
	  $(RTL_FILES) $(SDC_FILE) flow/common.mk flow/$(LEVEL)/config.mk flow/synth.tcl -- \
	  sh -c '$(ORFS) clean_synth && $(ORFS) $(ORFS_RESULTS)/1_2_yosys.v'
	@cmp -s $(ORFS_RESULTS)/1_2_yosys.v $(BUILD)/1_synth.v || cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD)/1_synth.v
	@grep -A3 "Chip area for top module\|Number of cells" $(BUILD)/orfs/reports/asap7/$(LEVEL)/base/synth_stat.txt | tail -4

floorplan: synth
	@$(STAGE) floorplan $(BUILD)/2_floorplan.odb $(BUILD)/logs/2_floorplan.log \
	  $(BUILD)/1_synth.v flow/floorplan.tcl flow/macro_place.tcl flow/scan_swap.tcl $(STAGE_INPUTS) -- \
	  $(OPENROAD) flow/floorplan.tcl

pdn: floorplan
	@$(STAGE) pdn $(BUILD)/2_pdn.odb $(BUILD)/logs/2_pdn.log \
	  $(BUILD)/2_floorplan.odb flow/pdn.tcl $(STAGE_INPUTS) -- \
	  $(OPENROAD) flow/pdn.tcl

global-place: pdn
	@$(STAGE) global-place $(BUILD)/3_gpl.odb $(BUILD)/logs/3_gpl.log \
	  $(BUILD)/2_pdn.odb flow/global_place.tcl $(STAGE_INPUTS) -- \
	  $(OPENROAD) flow/global_place.tcl

place: global-place
	@$(STAGE) place $(BUILD)/3_place.odb $(BUILD)/logs/3_place.log \
	  $(BUILD)/3_gpl.odb flow/detail_place.tcl flow/spares.tcl flow/scan_stitch.tcl flow/scan_reorder.tcl $(STAGE_INPUTS) -- \
	  $(OPENROAD) flow/detail_place.tcl
	@$(MAKE) -j1 --no-print-directory reports abstract LEVEL=$(LEVEL)

reports:
	@$(STAGE) reports $(BUILD)/reports/metrics.txt $(BUILD)/logs/3_reports.log \
	  $(BUILD)/3_place.odb flow/report.tcl $(STAGE_INPUTS) -- \
	  $(OPENROAD) flow/report.tcl
	@$(STAGE) image $(BUILD)/reports/placement.png $(BUILD)/logs/3_image.log \
	  $(BUILD)/3_place.odb flow/image.tcl -- \
	  env BUILD_DIR=$(BUILD) QT_QPA_PLATFORM=offscreen openroad -gui -no_init flow/image.tcl
	@cat $(BUILD)/reports/metrics.txt

# Partitions only: views that the top places as macros
abstract:
ifneq ($(LEVEL),ifd_top)
	@$(STAGE) abstract $(BUILD)/$(LEVEL)_placed.lib $(BUILD)/logs/3_abstract.log \
	  $(BUILD)/3_place.odb flow/abstract.tcl $(STAGE_INPUTS) -- \
	  $(OPENROAD) flow/abstract.tcl
endif

# Clock tree, routing and final views
BACKEND_INPUTS := $(CURDIR)/flow/setup_corners.tcl $(CURDIR)/flow/clock_tools.tcl $(wildcard $(CURDIR)/flow/$(LEVEL)/*.tcl) $(SDC_FILE) $(PARTITION_VIEWS)
MACRO_LEFS_ifd_lane     := $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef
MACRO_LEFS_ifd_decision := $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
MACRO_LEFS_ifd_top      := $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(foreach part,$(PARTITIONS),$(CURDIR)/build/$(part)/$(part).lef)
PARTITION_GDS_ifd_top   := $(foreach part,$(PARTITIONS),$(CURDIR)/build/$(part)/6_final.gds)

cts: place
	@$(STAGE) cts $(BUILD)/4_cts.odb $(BUILD)/logs/4_cts.log \
	  $(BUILD)/3_place.odb flow/cts.tcl flow/clock_build.tcl flow/spare_leaves.tcl flow/scan_reorder.tcl $(BACKEND_INPUTS) -- \
	  $(OPENROAD) flow/cts.tcl

route: cts
	@$(STAGE) route $(BUILD)/5_2_route.odb $(BUILD)/logs/5_route.log \
	  $(BUILD)/4_cts.odb flow/route.tcl $(BACKEND_INPUTS) -- \
	  $(OPENROAD) flow/route.tcl

# Repair what the extracted wires show, in a session of its own after the extraction. A second round
# on the first round's wires repairs what the reroute moved back, or copies the database. The top's
# rounds also time the respun partitions' views, since the respin top keeps every top cell.
RESPIN_VIEWS_ifd_top := $(foreach corner,slow fast,$(CURDIR)/build/ifd_lane_rounding/ifd_lane_$(corner).lib \
  $(CURDIR)/build/ifd_decision_sticky/ifd_decision_$(corner).lib)
RESPIN_VIEWS := $(RESPIN_VIEWS_$(LEVEL))

eco: route
	@$(STAGE) eco-extract $(BUILD)/5_2_route.spef $(BUILD)/logs/5_3_extract.log \
	  $(BUILD)/5_2_route.odb flow/eco_extract.tcl -- \
	  env ECO_INPUT=5_2_route $(OPENROAD) flow/eco_extract.tcl
	@$(STAGE) eco $(BUILD)/5_3_eco.odb $(BUILD)/logs/5_3_eco.log \
	  $(BUILD)/5_2_route.odb $(BUILD)/5_2_route.spef flow/eco.tcl flow/eco_route.tcl flow/eco_clock.tcl flow/clock_build.tcl flow/spares_topup.tcl $(BACKEND_INPUTS) $(RESPIN_VIEWS) -- \
	  env ECO_INPUT=5_2_route ECO_OUTPUT=5_3_eco RESPIN_VIEWS="$(RESPIN_VIEWS)" $(OPENROAD) flow/eco.tcl
	@grep "^ECO:" $(BUILD)/logs/5_3_eco.log
	@$(STAGE) eco-extract-2 $(BUILD)/5_3_eco.spef $(BUILD)/logs/5_4_extract.log \
	  $(BUILD)/5_3_eco.odb flow/eco_extract.tcl -- \
	  env ECO_INPUT=5_3_eco $(OPENROAD) flow/eco_extract.tcl
	@$(STAGE) eco-2 $(BUILD)/5_4_eco.odb $(BUILD)/logs/5_4_eco.log \
	  $(BUILD)/5_3_eco.odb $(BUILD)/5_3_eco.spef flow/eco.tcl flow/eco_route.tcl flow/eco_clock.tcl flow/clock_build.tcl flow/spares_topup.tcl $(BACKEND_INPUTS) $(RESPIN_VIEWS) -- \
	  env ECO_INPUT=5_3_eco ECO_OUTPUT=5_4_eco RESPIN_VIEWS="$(RESPIN_VIEWS)" $(OPENROAD) flow/eco.tcl || \
	  { echo "ECO: the second round stopped (log $(BUILD)/logs/5_4_eco.log), so the first round's database is kept"; \
	    cp $(BUILD)/5_3_eco.odb $(BUILD)/5_4_eco.odb; }
	@grep "^ECO:" $(BUILD)/logs/5_4_eco.log || true

final: eco
	@$(STAGE) final $(BUILD)/6_final.odb $(BUILD)/logs/6_final.log \
	  $(BUILD)/5_4_eco.odb flow/final.tcl flow/final_swap.py flow/final_write.tcl $(BACKEND_INPUTS) -- \
	  sh -c '$(OPENROAD) flow/final.tcl && openroad -python -exit flow/final_swap.py $(BUILD) && $(OPENROAD) flow/final_write.tcl'
	@grep "^Final:" $(BUILD)/logs/6_final.log
	@$(STAGE) gds $(BUILD)/6_final.gds $(BUILD)/logs/6_gds.log \
	  $(BUILD)/6_final.def flow/gds.sh $(PARTITION_GDS_$(LEVEL)) -- \
	  env PARTITION_GDS="$(PARTITION_GDS_$(LEVEL))" flow/gds.sh $(LEVEL) $(BUILD) $(MACRO_LEFS_$(LEVEL))
	@$(STAGE) final-image $(BUILD)/reports/routed.png $(BUILD)/logs/6_image.log \
	  $(BUILD)/6_final.odb flow/image.tcl -- \
	  env BUILD_DIR=$(BUILD) IMAGE_DB=6_final.odb IMAGE_NAME=routed.png QT_QPA_PLATFORM=offscreen openroad -gui -no_init flow/image.tcl
	@cat $(BUILD)/reports/final_metrics.txt

# LEF, netlist and SPEF come with final; Liberty is written one corner and mode a session, the six side
# by side. The top's views are for chip integration, the partitions' also for the top's own flow.
VIEW_NAMES := slow typical fast shift_slow shift_typical shift_fast
view_mode = $$(case $$view in shift_*) echo shift;; *) echo func;; esac)
views: final
	@pids=""; for view in $(VIEW_NAMES); do \
	  corner=$${view#shift_}; mode=$(view_mode); \
	  $(STAGE) views-$$view $(BUILD)/$(LEVEL)_$$view.lib $(BUILD)/logs/7_views_$$view.log \
	    $(BUILD)/6_final.odb $(BUILD)/6_final.spef $(CURDIR)/constraints/$(LEVEL)_$$mode.sdc \
	    flow/views.tcl flow/view_derates.tcl flow/clock_tools.tcl \
	    $(foreach part,$(PARTITIONS_$(LEVEL)),$(CURDIR)/build/$(part)/$(part)_$$view.lib) -- \
	    env LEVEL=$(LEVEL) BUILD_DIR=$(BUILD) SDC_FILE=$(CURDIR)/constraints/$(LEVEL)_$$mode.sdc THREADS=$(THREADS) \
	      VIEW_CORNER=$$corner VIEW_MODE=$$mode openroad -exit -no_init -threads $(THREADS) flow/views.tcl & \
	  pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; exit $$status
	@cp constraints/$(LEVEL)_func.sdc constraints/$(LEVEL)_shift.sdc $(BUILD)/

# Every level to GDS, partitions first
all:
	$(MAKE) -j2 --no-print-directory views-lane views-decision
	$(MAKE) -j2 --no-print-directory rounding-views sticky-views
	$(MAKE) --no-print-directory views LEVEL=ifd_top

.PHONY: views-lane views-decision
views-lane views-decision:
	$(MAKE) --no-print-directory views LEVEL=ifd_$(@:views-%=%)

# Floorplan targets on the placed database
check:
	env LEVEL=$(LEVEL) BUILD_DIR=$(BUILD) openroad -exit -no_init scripts/check_floorplan.tcl

# The check must fail on a copy of the database with one macro moved and turned
check-test:
	env BUILD_DIR=$(BUILD) openroad -exit -no_init scripts/move_macro.tcl
	@if env LEVEL=$(LEVEL) BUILD_DIR=$(BUILD) CHECK_DB=$(BUILD)/check_test/moved_macro.odb \
	    openroad -exit -no_init scripts/check_floorplan.tcl; then \
	  echo "check-test: the check passed a moved macro"; exit 1; \
	else \
	  echo "check-test: the check failed on the moved macro, as it must"; \
	fi

synth-all:
	$(MAKE) -j2 --no-print-directory synth-lane synth-decision
	$(MAKE) --no-print-directory synth LEVEL=ifd_top

place-all:
	$(MAKE) -j2 --no-print-directory place-lane place-decision
	$(MAKE) --no-print-directory place LEVEL=ifd_top

.PHONY: synth-lane synth-decision place-lane place-decision
synth-lane synth-decision:
	$(MAKE) --no-print-directory synth LEVEL=ifd_$(@:synth-%=%)

place-lane place-decision:
	$(MAKE) --no-print-directory place LEVEL=ifd_$(@:place-%=%)

clean:
	rm -rf $(BUILD)

include scripts/signoff.mk
include scripts/handoff.mk
include eco/eco.mk
include eco/sticky/sticky.mk
include eco/respin_top.mk
