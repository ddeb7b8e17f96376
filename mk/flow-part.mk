# Partition flow

.PHONY: part-eco3 part-synth part-floorplan part-gpl part-place part-check part-check-bad part-early \
  part-cts part-grt part-route part-final part-eco part-eco2 part-views part-image

FLOW_HOME ?= /opt/orfs/flow

# Keep the build folder absolute, because ORFS runs in its own directory and
# every stage key holds the path.
override PART_WORK := $(abspath $(PART_WORK))

PART_RESULTS := $(PART_WORK)/results/asap7/rke_part/base
PART_REPORTS := $(PART_WORK)/reports/asap7/rke_part/base
PART_OBJECTS := $(PART_WORK)/objects/asap7/rke_part/base
PART_KEYS := $(PART_RESULTS)/keys
PART_LOGS := $(PART_WORK)/make

# Every stage runs on a fixed thread count, because the placer and router give other results on another count
PART_THREADS := 8

# The platform sets DONT_USE_CELLS itself, so the full list goes on the command line.
# DFFHQx4 has no scan twin, and leaving it out maps every flop to DFFHQN.
PART_SETTINGS := DESIGN_CONFIG=$(CURDIR)/flow/part/config.mk RKE_ROOT=$(CURDIR) \
  WORK_HOME=$(PART_WORK) FLOW_VARIANT=base NUM_CORES=$(PART_THREADS) \
  'DONT_USE_CELLS=*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*'
PART_ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) $(PART_SETTINGS)

PART_FILE_LISTS := rtl/common/files.f rtl/part/files.f
PART_RTL = $(PART_FILE_LISTS) $(shell sed -e 's@//.*@@' -e 's@\#.*@@' $(PART_FILE_LISTS) 2>/dev/null)
PART_SYNTH_INPUTS = $(PART_RTL) $(wildcard flow/synth/*) constraints/rke_part.flow.sdc flow/part/config.mk
PART_FLOORPLAN_INPUTS = flow/part/pins.tcl flow/part/macros.tcl flow/part/pdn.tcl flow/part/scan_replace.tcl \
  flow/lib/setup.tcl flow/lib/floorplan.tcl flow/lib/eco.tcl
PART_GPL_INPUTS = flow/part/scan_stitch.tcl flow/part/check_gpl.tcl flow/part/report_timing.tcl \
  constraints/rke_part.func.sdc constraints/rke_part.capture.sdc constraints/rke_part.shift.sdc
PART_PLACE_INPUTS = flow/part/report_timing.tcl flow/lib/report.tcl
PART_CTS_INPUTS = flow/part/layout.mk flow/part/cts_pre.tcl flow/part/cts_post.tcl flow/lib/clock.tcl flow/lib/scan.tcl \
  constraints/rke_part.flow.sdc
PART_GRT_INPUTS = flow/part/grt_post.tcl
PART_ROUTE_INPUTS = flow/part/layout.mk
PART_FINAL_INPUTS = flow/part/layout.mk constraints/rke_part.func.sdc constraints/rke_part.capture.sdc \
  constraints/rke_part.shift.sdc
PART_VIEWS_INPUTS = flow/part/views.tcl flow/lib/views.tcl constraints/rke_part.flow.sdc
PART_VIEWS := $(PART_WORK)/views

# Run a partition stage unless its inputs, settings and previous stage are unchanged
# $(1) stage, $(2) inputs, $(3) previous stage, $(4) commands
define part-stage
$(call flow-stage,$(1),$(2),$(3),$(4),$(PART_KEYS),$(PART_LOGS),$(PART_SETTINGS))
endef

# Run an OpenROAD script in the flow's environment
# $(1) script, $(2) log name, $(3) environment settings
PART_OPENROAD = $(PART_ORFS) vars >/dev/null && \
  ( source $(PART_OBJECTS)/vars.sh && export RKE_FLOW=$(CURDIR)/flow $(3) && \
    openroad -exit -no_init -no_splash -threads $(PART_THREADS) $(1) ) 2>&1 | tee $(PART_REPORTS)/$(2).log; \
  test $${PIPESTATUS[0]} -eq 0

part-synth:
	$(call part-stage,synth,$(PART_SYNTH_INPUTS),, \
	  $(PART_ORFS) do-yosys-canonicalize do-yosys do-1_synth && \
	  grep -E "Chip area|cells$$" $(PART_REPORTS)/synth_stat.txt | tail -3)
	@grep -E "Chip area|cells$$" $(PART_REPORTS)/synth_stat.txt | tail -3

part-floorplan: part-synth
	$(call part-stage,floorplan,$(PART_FLOORPLAN_INPUTS),synth, \
	  $(PART_ORFS) do-floorplan)

part-gpl: part-floorplan
	$(call part-stage,gpl,$(PART_GPL_INPUTS),floorplan, \
	  $(PART_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp && \
	  for sdc in flow func capture shift; do \
	    $(call PART_OPENROAD,$(CURDIR)/flow/part/check_gpl.tcl,check_gpl_$$sdc, \
	      RKE_ODB=$(PART_RESULTS)/3_3_place_gp.odb RKE_SDC=$(CURDIR)/constraints/rke_part.$$sdc.sdc) || exit 1; \
	  done && \
	  $(call PART_OPENROAD,$(CURDIR)/flow/part/report_timing.tcl,timing_gpl, \
	    RKE_ODB=$(PART_RESULTS)/3_3_place_gp.odb RKE_SDC=$(CURDIR)/constraints/rke_part.func.sdc RKE_STAGE=gpl))
	@grep -E "^rke: (cells|util|setup|hold)" $(PART_REPORTS)/timing_gpl.log

part-place: part-gpl
	$(call part-stage,place,$(PART_PLACE_INPUTS),gpl, \
	  $(PART_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc && \
	  $(call PART_OPENROAD,$(CURDIR)/flow/part/report_timing.tcl,timing_place, \
	    RKE_ODB=$(PART_RESULTS)/3_place.odb RKE_SDC=$(CURDIR)/constraints/rke_part.func.sdc RKE_STAGE=place))
	@grep -E "^rke: (cells|util|setup|hold)" $(PART_REPORTS)/timing_place.log

part-check: part-place
	@$(call PART_OPENROAD,$(CURDIR)/scripts/check_floorplan.tcl,check_floorplan, \
	  RKE_ODB=$(PART_RESULTS)/3_place.odb)

# Show that the floorplan check fails on a database that breaks its rules,
# and names the fault
PART_CHECK = $(call PART_OPENROAD,$(CURDIR)/scripts/check_floorplan.tcl,check_floorplan_bad, \
  RKE_ODB=$(PART_RESULTS)/3_place.odb RKE_BREAK=$(CURDIR)/tests/cases/$(1).tcl)

part-check-bad: part-place
	$(call checks-expect-fail,floorplan_chain_cut,does not reach scan_out,$(call PART_CHECK,floorplan_chain_cut))
	$(call checks-expect-fail,floorplan_macro_turned,macro u_key0.u_macro is R180,$(call PART_CHECK,floorplan_macro_turned))
	$(call checks-expect-fail,floorplan_pins_swapped,is out of the engine's order,$(call PART_CHECK,floorplan_pins_swapped))

part-early: part-place
	signoff run signoff/rke_part.toml --early $(PART_RESULTS)/3_place.odb

# Clock tree, then repair against it at both corners
part-cts: part-place
	$(call part-stage,cts,$(PART_CTS_INPUTS),place, \
	  $(PART_ORFS) do-4_1_cts do-4_cts && \
	  $(call PART_OPENROAD,$(CURDIR)/flow/part/report_timing.tcl,timing_cts, \
	    RKE_ODB=$(PART_RESULTS)/4_cts.odb RKE_SDC=$(CURDIR)/constraints/rke_part.flow.sdc RKE_STAGE=cts))
	@grep -E "^rke: (hung|.* clocked|before|after)" $(PART_WORK)/logs/asap7/rke_part/base/4_1_cts.log
	@grep -E "^rke: (cells|util|setup|hold)" $(PART_REPORTS)/timing_cts.log

# Global route, judged before detailed routing
part-grt: part-cts
	$(call part-stage,grt,$(PART_GRT_INPUTS),cts, \
	  $(PART_ORFS) do-5_1_grt)
	@grep -E "^rke: (cells|util|setup|hold)|^Total " $(PART_WORK)/logs/asap7/rke_part/base/5_1_grt.log | tail -12

part-route: part-grt
	$(call part-stage,route,$(PART_ROUTE_INPUTS),grt, \
	  $(PART_ORFS) do-5_2_route)
	@grep -E "Number of violations|Total wire length" $(PART_WORK)/logs/asap7/rke_part/base/5_2_route.log | tail -3

# Time a finished database in every mode at both corners, and show the figures
# $(1) results folder, $(2) stage name
define part-mode-timing
for mode in flow func capture shift; do \
	  $(call PART_OPENROAD,$(CURDIR)/flow/part/report_timing.tcl,timing_$(2)_$$mode, \
	    RKE_ODB=$(1)/6_final.odb RKE_SPEF=$(1)/6_final.spef \
	    RKE_SDC=$(CURDIR)/constraints/rke_part.$$mode.sdc RKE_STAGE=$(2)_$$mode) || exit 1; \
	done
endef

define part-mode-summary
@for mode in flow func capture shift; do \
	  echo "$$mode:"; grep -E "^rke: (cells|util|setup|hold)" $(PART_REPORTS)/timing_$(1)_$$mode.log; \
	done
endef

# Fill, final database, extraction, netlist and GDS, then each mode at both corners
part-final: part-route
	$(call part-stage,final,$(PART_FINAL_INPUTS),route, \
	  $(PART_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report && \
	  $(PART_ORFS) do-gds && \
	  $(call part-mode-timing,$(PART_RESULTS),final))
	$(call part-mode-summary,final)

# Timing ECO on the finished partition, written as variant eco
# The script's repair step works on the finished database and stops after
# global routing, and the flow's own steps route and finish it. Its finishing
# step then buffers what the new wires leave over the slew limit and closes
# setup by threshold-voltage swaps, which leave the wires as they are. The
# variant keeps its key, logs and ORFS folders apart, so that the base results
# stay as they are.
PART_ECO_INPUTS = flow/part/eco.tcl flow/lib/setup.tcl flow/lib/report.tcl flow/lib/timing_eco.tcl flow/lib/route_eco.tcl flow/part/layout.mk flow/part/report_timing.tcl \
  constraints/rke_part.flow.sdc constraints/rke_part.func.sdc constraints/rke_part.capture.sdc \
  constraints/rke_part.shift.sdc $(PART_RESULTS)/keys/final
PART_ECO_RESULTS := $(PART_WORK)/results/asap7/rke_part/eco

# Folders of an ECO variant, for every stage that runs on it
# $(1) target, $(2) variant
define part-variant-folders
$(1): private PART_SETTINGS := $(subst FLOW_VARIANT=base,FLOW_VARIANT=$(2),$(PART_SETTINGS))
$(1): private PART_ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) $(subst FLOW_VARIANT=base,FLOW_VARIANT=$(2),$(PART_SETTINGS))
$(1): private PART_OBJECTS := $(PART_WORK)/objects/asap7/rke_part/$(2)
$(1): private PART_REPORTS := $(PART_WORK)/reports/asap7/rke_part/$(2)
$(1): private PART_KEYS := $(PART_WORK)/results/asap7/rke_part/$(2)/keys
$(1): private PART_LOGS := $(PART_WORK)/logs/asap7/rke_part/$(2)
endef

$(eval $(call part-variant-folders,part-eco,eco))
part-eco: part-final
	$(call part-stage,eco,$(PART_ECO_INPUTS),, \
	  mkdir -p $(PART_REPORTS) && \
	  $(call PART_OPENROAD,$(CURDIR)/flow/part/eco.tcl,eco_repair, \
	    RKE_ECO_STEP=repair RKE_ODB=$(PART_RESULTS)/6_final.odb RKE_SPEF=$(PART_RESULTS)/6_final.spef) && \
	  $(PART_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc \
	    do-6_final.sdc do-6_report && \
	  violations=$$(grep -o "Number of violations = [0-9]*" $(PART_LOGS)/5_2_route.log | tail -1 | grep -o "[0-9]*$$") && \
	  echo "eco: detailed routing left $$violations violations" && test "$$violations" -eq 0 && \
	  { $(call PART_OPENROAD,$(CURDIR)/flow/part/eco.tcl,eco_finish, \
	      RKE_ECO_STEP=finish RKE_ODB=$(PART_ECO_RESULTS)/6_final.odb RKE_SPEF=$(PART_ECO_RESULTS)/6_final.spef) || \
	    { test -f $(PART_ECO_RESULTS)/6_1_fill-failed.odb && \
	      $(call PART_OPENROAD,$(CURDIR)/flow/part/eco.tcl,eco_reroute, \
	        RKE_ECO_STEP=reroute RKE_ODB=$(PART_ECO_RESULTS)/6_1_fill-failed.odb \
	        RKE_SPEF=$(PART_ECO_RESULTS)/6_final.spef); }; } && \
	  $(PART_ORFS) do-6_report && \
	  $(PART_ORFS) do-gds && \
	  $(call part-mode-timing,$(PART_ECO_RESULTS),eco))
	@grep -E "^rke: (repair|finish|after|cells|lowered|moved|destroyed|detailed|wires|[0-9]+ nets)" \
	  $(PART_REPORTS)/eco_repair.log $(PART_REPORTS)/eco_finish.log $$(ls $(PART_REPORTS)/eco_reroute.log 2>/dev/null)
	$(call part-mode-summary,eco)

# Second timing ECO round on variant eco's routed database, written as variant
# eco2: flow/part/eco2.tcl sizes the failing setup paths where every wire
# that it leaves keeps its extracted parasitics, repairs hold, routes the
# changed cells' nets and writes the filled database. A routing that leaves
# markers is finished by the first round's reroute step. Once the flow's own
# steps have extracted it, its swap step closes what the new wires left by
# threshold-voltage swaps, and the flow writes the final report, netlist,
# parasitics and GDS again.
PART_ECO2_INPUTS = flow/part/eco2.tcl flow/part/eco.tcl flow/lib/setup.tcl flow/lib/report.tcl flow/lib/timing_eco.tcl \
  flow/lib/route_eco.tcl flow/part/layout.mk flow/part/report_timing.tcl constraints/rke_part.flow.sdc \
  constraints/rke_part.func.sdc constraints/rke_part.capture.sdc constraints/rke_part.shift.sdc $(PART_ECO_RESULTS)/keys/eco
PART_ECO2_RESULTS := $(PART_WORK)/results/asap7/rke_part/eco2

$(eval $(call part-variant-folders,part-eco2,eco2))
part-eco2: part-eco
	$(call part-stage,eco2,$(PART_ECO2_INPUTS),, \
	  mkdir -p $(PART_REPORTS) $(PART_ECO2_RESULTS) && \
	  cp $(PART_ECO_RESULTS)/6_final.sdc $(PART_ECO2_RESULTS)/6_final.sdc && \
	  { $(call PART_OPENROAD,$(CURDIR)/flow/part/eco2.tcl,eco2, \
	      RKE_ECO_STEP=size RKE_ODB=$(PART_ECO_RESULTS)/6_final.odb RKE_SPEF=$(PART_ECO_RESULTS)/6_final.spef) || \
	    { test -f $(PART_ECO2_RESULTS)/6_1_fill-failed.odb && \
	      $(call PART_OPENROAD,$(CURDIR)/flow/part/eco.tcl,eco_reroute, \
	        RKE_ECO_STEP=reroute RKE_ODB=$(PART_ECO2_RESULTS)/6_1_fill-failed.odb \
	        RKE_SPEF=$(PART_ECO_RESULTS)/6_final.spef); }; } && \
	  $(PART_ORFS) do-6_report && \
	  $(call PART_OPENROAD,$(CURDIR)/flow/part/eco2.tcl,eco2_swap, \
	    RKE_ECO_STEP=swap RKE_ODB=$(PART_ECO2_RESULTS)/6_final.odb RKE_SPEF=$(PART_ECO2_RESULTS)/6_final.spef) && \
	  $(PART_ORFS) do-6_report && \
	  $(PART_ORFS) do-gds && \
	  $(call part-mode-timing,$(PART_ECO2_RESULTS),eco2))
	@grep -E "^rke: (eco2|after|cells|wires|[0-9]+ (nets|threshold)|detailed|no access)" \
	  $(PART_REPORTS)/eco2.log $$(ls $(PART_REPORTS)/eco_reroute.log 2>/dev/null) $(PART_REPORTS)/eco2_swap.log
	$(call part-mode-summary,eco2)

# Third timing ECO round on variant eco2's routed database, written as
# variant eco3: flow/part/eco3.tcl splits the clock leaves and the data net
# over their slew limits, delays the capture clock of the registers that
# still miss setup, repairs hold, routes the new cells' nets and writes the
# filled database. Once the flow has extracted that, its hold step repairs
# hold on the extracted wires and routes again, and its swap step closes any
# setup miss left by threshold-voltage swaps. A routing that leaves markers
# is finished by the first round's reroute step. The flow writes the final
# report, netlist, parasitics and GDS after each step.
PART_ECO3_INPUTS = flow/part/eco3.tcl flow/part/eco.tcl flow/lib/setup.tcl flow/lib/report.tcl flow/lib/timing_eco.tcl \
  flow/lib/route_eco.tcl flow/lib/clock.tcl flow/part/layout.mk flow/part/report_timing.tcl constraints/rke_part.flow.sdc \
  constraints/rke_part.func.sdc constraints/rke_part.capture.sdc constraints/rke_part.shift.sdc $(PART_ECO2_RESULTS)/keys/eco2
PART_ECO3_RESULTS := $(PART_WORK)/results/asap7/rke_part/eco3

$(eval $(call part-variant-folders,part-eco3,eco3))
# One routed step of the round, finished by the reroute step if it leaves markers
# $(1) step, $(2) database, $(3) parasitics
part-eco3-step = { $(call PART_OPENROAD,$(CURDIR)/flow/part/eco3.tcl,eco3_$(1), \
	    RKE_ECO_STEP=$(1) RKE_ODB=$(2) RKE_SPEF=$(3)) || \
	  { test -f $(PART_ECO3_RESULTS)/6_1_fill-failed.odb && \
	    $(call PART_OPENROAD,$(CURDIR)/flow/part/eco.tcl,eco3_$(1)_reroute, \
	      RKE_ECO_STEP=reroute RKE_ODB=$(PART_ECO3_RESULTS)/6_1_fill-failed.odb RKE_SPEF=$(3)); }; }

part-eco3: part-eco2
	$(call part-stage,eco3,$(PART_ECO3_INPUTS),, \
	  mkdir -p $(PART_REPORTS) $(PART_ECO3_RESULTS) && \
	  cp $(PART_ECO2_RESULTS)/6_final.sdc $(PART_ECO3_RESULTS)/6_final.sdc && \
	  $(call part-eco3-step,mend,$(PART_ECO2_RESULTS)/6_final.odb,$(PART_ECO2_RESULTS)/6_final.spef) && \
	  $(PART_ORFS) do-6_report && \
	  cp $(PART_ECO3_RESULTS)/6_final.spef $(PART_ECO3_RESULTS)/6_mend.spef && \
	  cp $(PART_ECO3_RESULTS)/6_final.odb $(PART_ECO3_RESULTS)/6_mend.odb && \
	  $(call part-eco3-step,hold,$(PART_ECO3_RESULTS)/6_mend.odb,$(PART_ECO3_RESULTS)/6_mend.spef) && \
	  $(PART_ORFS) do-6_report && \
	  $(call PART_OPENROAD,$(CURDIR)/flow/part/eco3.tcl,eco3_swap, \
	    RKE_ECO_STEP=swap RKE_ODB=$(PART_ECO3_RESULTS)/6_final.odb RKE_SPEF=$(PART_ECO3_RESULTS)/6_final.spef) && \
	  $(PART_ORFS) do-6_report && \
	  $(PART_ORFS) do-gds && \
	  $(call part-mode-timing,$(PART_ECO3_RESULTS),eco3))
	@grep -E "^rke: (eco3|after|cells|wires|clock leaf|data net|leaf|setup end|[0-9]+ (nets|threshold)|detailed|no access)" \
	  $(PART_REPORTS)/eco3_*.log
	$(call part-mode-summary,eco3)

# Finished variant that later stages take (PART_VARIANT, set in the Makefile)
# The views of an ECO variant go beside its results, so that the base views stay.
ifeq ($(filter base eco eco2 eco3,$(PART_VARIANT)),)
$(error PART_VARIANT is base, eco, eco2 or eco3, not $(PART_VARIANT))
endif
PART_FINISHED := $(PART_WORK)/results/asap7/rke_part/$(PART_VARIANT)
PART_FINISH_STAGE := $(if $(filter base,$(PART_VARIANT)),final,$(PART_VARIANT))
ifneq ($(PART_VARIANT),base)
PART_VIEWS := $(PART_FINISHED)/views
$(eval $(call part-variant-folders,part-views,$(PART_VARIANT)))
endif

# Timing views for the top, one corner a session
# The SDC keeps both clocks and leaves the test inputs free, so the top sees the
# arcs of every mode. Its driving cells are dropped, because the timing model
# would count the driver's delay into every arc.
part-views: part-$(PART_FINISH_STAGE)
	$(call part-stage,views,$(PART_VIEWS_INPUTS),$(PART_FINISH_STAGE), \
	  mkdir -p $(PART_VIEWS) $(PART_REPORTS) && \
	  grep -v set_driving_cell constraints/rke_part.flow.sdc > $(PART_VIEWS)/rke_part.views.sdc && \
	  for corner in SS TT FF; do \
	    $(call PART_OPENROAD,$(CURDIR)/flow/part/views.tcl,views_$$corner, \
	      RKE_ODB=$(PART_FINISHED)/6_final.odb RKE_SPEF=$(PART_FINISHED)/6_final.spef \
	      RKE_SDC=$(PART_VIEWS)/rke_part.views.sdc RKE_VIEWS=$(PART_VIEWS) RKE_VIEW_CORNER=$$corner) || exit 1; \
	  done)
	@ls -l $(PART_VIEWS)/rke_part.lef $(PART_VIEWS)/rke_part_*.lib

# Layout picture for the documents
part-image: doc/images/rke_part.png

doc/images/rke_part.png: $(PART_FINISHED)/6_final.odb flow/part/image.tcl
	@mkdir -p doc/images
	RKE_ODB=$(PART_FINISHED)/6_final.odb RKE_PNG=$(CURDIR)/$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -no_splash -threads 4 flow/part/image.tcl
	@ls -l $@
