# Sign-off of every level and the project's own checks

SIGNOFF_PARTITIONS := ifd_lane ifd_decision ifd_lane_rounding ifd_decision_sticky
SIGNOFF_TOPS       := ifd_top ifd_top_respin
SIGNOFF_LEVELS     := $(SIGNOFF_PARTITIONS) $(SIGNOFF_TOPS)
OWN_CHECKS     := flat_timing view_compare scan_shift four_state_sim state_assertions targets negative_tests
OWN_CHECKS     += top_ir top_ir_respin layers_lane layers_decision layers_top
CHECK_LOGS     := $(CURDIR)/build/checks/logs

own_check_flat_timing    := sta -exit -no_init scripts/flat_timing.tcl
own_check_view_compare   := env VIEW_COMPARE_JOBS=3 sta -exit -no_init scripts/view_compare.tcl
own_check_scan_shift     := scripts/scan_shift
own_check_four_state_sim := scripts/four_state_sim
own_check_state_assertions := scripts/state_assertions
own_check_targets        := scripts/targets.py
own_check_negative_tests := scripts/negative_tests
own_check_top_ir         := openroad -no_init -no_splash -threads 2 -exit scripts/top_ir.tcl
own_check_top_ir_respin  := env TOP_IR_REVISION=respin openroad -no_init -no_splash -threads 2 -exit scripts/top_ir.tcl

# Base and respin layers through M1, one comparison a level
layer_compare = $(PYTHON_EXE) scripts/layer_compare.py build/$(1)/6_final.gds build/$(2)/6_final.gds \
  --top $(1) --report build/$(2)/reports/layer_compare.txt
own_check_layers_lane     := $(call layer_compare,ifd_lane,ifd_lane_rounding)
own_check_layers_decision := $(call layer_compare,ifd_decision,ifd_decision_sticky)
own_check_layers_top      := $(call layer_compare,ifd_top,ifd_top_respin)

.PHONY: signoff own-checks signoff-partitions signoff-tops own-checks-run signoff-summary \
  $(SIGNOFF_LEVELS:%=signoff-%) $(SIGNOFF_LEVELS:%=record-%) $(OWN_CHECKS:%=check-%)

# Run a command with its output shown and logged, and keep its exit status for the summary
define logged
	@mkdir -p $(CHECK_LOGS)
	@echo "signoff: $(1): $(2)"
	@{ $(2) 2>&1; echo $$? > $(CHECK_LOGS)/$(1).status; } | tee $(CHECK_LOGS)/$(1).log
endef

# The rounding respin of the lane, a script on its routed database
.PHONY: eco-rounding
eco-rounding: rounding-views

# Build and sign off in an order that overlaps the top's build with the partitions' sign-off: both
# partitions, then the top's build beside both respins and the partitions' runs, then the respin top,
# then both tops' runs and the project's own checks, four at a time, since each keeps its own work folder
signoff:
	@rm -f $(CHECK_LOGS)/*.status
	@$(MAKE) -j2 --no-print-directory -f $(firstword $(MAKEFILE_LIST)) views-lane views-decision
	@$(MAKE) -j4 --no-print-directory -f $(firstword $(MAKEFILE_LIST)) signoff-phase-2
	@$(MAKE) -j1 --no-print-directory -f $(firstword $(MAKEFILE_LIST)) respin-top-layout respin-top-views
	@$(MAKE) -j4 --no-print-directory -f $(firstword $(MAKEFILE_LIST)) signoff-tops
	@$(MAKE) -j4 --no-print-directory -f $(firstword $(MAKEFILE_LIST)) own-checks-run
	@$(MAKE) -j1 --no-print-directory -f $(firstword $(MAKEFILE_LIST)) signoff-summary SUMMARY="$(SIGNOFF_LEVELS:%=signoff_%) $(SIGNOFF_LEVELS:%=record_%) $(OWN_CHECKS)"

# The top's build, both respins and the runs of all four partitions. A respin's run waits for its ECO,
# and the top's timing ECO for both respins' views.
.PHONY: signoff-phase-2 build-top build-respins
signoff-phase-2: build-top signoff-partitions
build-top: build-top-route build-respins
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) views LEVEL=ifd_top
.PHONY: build-top-route
build-top-route:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) route LEVEL=ifd_top
build-respins:
	@$(MAKE) -j2 --no-print-directory -f $(firstword $(MAKEFILE_LIST)) rounding-views sticky-views
signoff-ifd_lane_rounding signoff-ifd_decision_sticky record-ifd_lane_rounding record-ifd_decision_sticky: build-respins

own-checks:
	@rm -f $(CHECK_LOGS)/*.status
	@$(MAKE) -j4 --no-print-directory -f $(firstword $(MAKEFILE_LIST)) own-checks-run
	@$(MAKE) -j1 --no-print-directory -f $(firstword $(MAKEFILE_LIST)) signoff-summary SUMMARY="$(OWN_CHECKS)"

# Partitions before the tops, since a top's levels check reads its partitions' runs. Each run
# records its figures in runs/signoff.csv.
# The two tops run side by side on more cores, since DRC takes most of their time.
signoff_jobs_ifd_top        := 6
signoff_jobs_ifd_top_respin := 6
# The partitions run beside the top's build, so each takes two jobs
signoff_jobs_ifd_lane             := 2
signoff_jobs_ifd_decision         := 2
signoff_jobs_ifd_lane_rounding    := 2
signoff_jobs_ifd_decision_sticky  := 2
signoff-partitions: $(SIGNOFF_PARTITIONS:%=signoff-%) $(SIGNOFF_PARTITIONS:%=record-%)
signoff-tops: $(SIGNOFF_TOPS:%=signoff-%) $(SIGNOFF_TOPS:%=record-%)
own-checks-run: $(OWN_CHECKS:%=check-%)

# Each level's whole run applies the release bars, so an open item fails it. Sign-off writes the
# record only in a run of its own and compares a release's figures with it, so a partial run of the
# checks that give the figures records them beside the whole run; it ends long before the whole
# run's record check.
record_checks := timing,layout,bench
$(SIGNOFF_LEVELS:%=signoff-%): signoff-%:
	$(call logged,signoff_$*,signoff run signoff/$*.toml -j $(or $(signoff_jobs_$*),3) --release --out build/signoff/$*)
$(SIGNOFF_LEVELS:%=record-%): record-%:
	$(call logged,record_$*,signoff run signoff/$*.toml -j 2 --only $(record_checks) --record --out build/signoff/record/$*)

$(OWN_CHECKS:%=check-%): check-%:
	$(call logged,$*,$(own_check_$*))

# Fail if any run failed or left no status
signoff-summary:
	@failed=0; \
	for name in $(SUMMARY); do \
	  if [ "$$(cat $(CHECK_LOGS)/$$name.status 2>/dev/null)" = "0" ]; then echo "signoff: $$name passed"; \
	  else echo "signoff: $$name FAILED (log $(CHECK_LOGS)/$$name.log)"; failed=1; fi; \
	done; \
	exit $$failed
