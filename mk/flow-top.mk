# Top flow targets

# Keep the build folder absolute, because ORFS runs in its own directory and
# every stage key holds the path.
override TOP_BUILD := $(abspath $(TOP_BUILD))

TOP_RESULTS := $(TOP_BUILD)/results/asap7/rke_top/base
ifeq ($(filter base eco,$(TOP_VARIANT)),)
$(error TOP_VARIANT is base or eco, not $(TOP_VARIANT))
endif
TOP_FINISHED := $(TOP_BUILD)/results/asap7/rke_top/$(TOP_VARIANT)
TOP_PART_RESULTS := $(PART_FINISHED)

# Partition views
# The top is placed on views of the placed partition until the partition's
# routed views exist. Select those with TOP_PART_VIEWS=$(TOP_ROUTED_VIEWS).
TOP_ROUTED_VIEWS := $(PART_VIEWS)
TOP_PLACED_VIEWS := $(TOP_BUILD)/part-views-placed
TOP_PART_VIEWS ?= $(TOP_PLACED_VIEWS)
TOP_PART_GDS = $(if $(filter $(TOP_ROUTED_VIEWS),$(TOP_PART_VIEWS)),$(TOP_PART_RESULTS)/6_final.gds)

# ORFS on the top, pinned to a fixed thread count, since a run repeats
# exactly only at the same count
TOP_THREADS := 8
# DFFHQx4 has no scan twin, so it is barred here, where the platform's own
# list cannot overwrite it.
TOP_SETTINGS = DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
	WORK_HOME=$(TOP_BUILD) NUM_CORES=$(TOP_THREADS) PART_VIEWS=$(TOP_PART_VIEWS) PART_GDS=$(TOP_PART_GDS) \
	'DONT_USE_CELLS=*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*'
TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) $(TOP_SETTINGS)
TOP_KEYS := $(TOP_RESULTS)/keys
TOP_LOGS := $(TOP_BUILD)/make

# Run a top stage unless its inputs, settings and previous stage are unchanged
# $(1) stage, $(2) inputs, $(3) previous stage, $(4) commands
define top-stage
$(call flow-stage,$(1),$(2),$(3),$(4),$(TOP_KEYS),$(TOP_LOGS),$(TOP_SETTINGS))
endef

.PHONY: top-part-views top-part-views-placed top-synth top-floorplan top-check top-check-bad top-place top-early
.PHONY: top-cts top-grt top-route top-final top-eco-route top-eco top-image

# Views of the placed partition
# The database is copied first, because the partition's flow may rewrite it
# during the run.
TOP_PART_PLACED ?= $(PART_WORK)/results/asap7/rke_part/base/3_place.odb
TOP_PART_LIB_LIST = $(MAKE) -s -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/part/config.mk RKE_ROOT=$(CURDIR) \
	WORK_HOME=$(TOP_PLACED_VIEWS)/work

top-part-views-placed:
	@echo "Writing placed partition views from $(TOP_PART_PLACED)"
	mkdir -p $(TOP_PLACED_VIEWS)
	cp $(TOP_PART_PLACED) $(TOP_PLACED_VIEWS)/rke_part_placed.odb
	grep -v set_driving_cell constraints/rke_part.flow.sdc > $(TOP_PLACED_VIEWS)/rke_part_views.sdc
	for view in SLOW:SS FAST:FF; do \
	  list=$${view%%:*}; corner=$${view##*:}; \
	  echo "Partition view $$corner"; \
	  libs=$$($(TOP_PART_LIB_LIST) print-$${list}_LIB_FILES | sed 's/^[A-Z_]*: //'); \
	  VIEW_CORNER=$$corner VIEW_DIR=$(TOP_PLACED_VIEWS) VIEW_LIB_FILES="$$libs" \
	    PART_ODB=$(TOP_PLACED_VIEWS)/rke_part_placed.odb VIEW_SDC=$(TOP_PLACED_VIEWS)/rke_part_views.sdc \
	    openroad -exit -no_splash -threads 4 flow/top/part_views.tcl > $(TOP_PLACED_VIEWS)/view_$$corner.log 2>&1 \
	    || { tail -20 $(TOP_PLACED_VIEWS)/view_$$corner.log; exit 1; }; \
	done
	@ls -l $(TOP_PLACED_VIEWS)/rke_part.lef $(TOP_PLACED_VIEWS)/rke_part_SS.lib $(TOP_PLACED_VIEWS)/rke_part_FF.lib

# Views of the routed partition
# Each corner is written in its own session, because with several corners
# loaded every view gets the slow clock-to-output. The views are timed from
# the partition's flow SDC without its set_driving_cell lines, so that the
# driver's delay is not counted into every arc.
TOP_VIEW_WORK := $(TOP_ROUTED_VIEWS)/work
TOP_VIEW_RESULTS := $(TOP_VIEW_WORK)/results/asap7/rke_part/abstract
TOP_VIEW_ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/part/config.mk RKE_ROOT=$(CURDIR) \
	WORK_HOME=$(TOP_VIEW_WORK) FLOW_VARIANT=abstract NUM_CORES=4 \
	'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)'

top-part-views: $(TOP_PART_RESULTS)/6_final.odb $(TOP_PART_RESULTS)/6_final.spef
	@echo "Writing partition views to $(TOP_ROUTED_VIEWS)"
	mkdir -p $(TOP_VIEW_RESULTS)
	ln -sf $(TOP_PART_RESULTS)/6_final.odb $(TOP_VIEW_RESULTS)/6_final.odb
	ln -sf $(TOP_PART_RESULTS)/6_final.spef $(TOP_VIEW_RESULTS)/6_final.spef
	grep -v set_driving_cell constraints/rke_part.flow.sdc > $(TOP_VIEW_RESULTS)/6_final.sdc
	for view in slow:SS typical:TT fast:FF; do \
	  corner=$${view%%:*}; name=$${view##*:}; \
	  echo "Partition view $$name from corner $$corner"; \
	  $(TOP_VIEW_ORFS) CORNERS=$$corner do-generate_abstract || exit 1; \
	  cp $(TOP_VIEW_RESULTS)/rke_part_$$corner.lib $(TOP_ROUTED_VIEWS)/rke_part_$$name.lib; \
	done
	cp $(TOP_VIEW_RESULTS)/rke_part.lef $(TOP_ROUTED_VIEWS)/rke_part.lef

# Stage inputs
TOP_FILE_LISTS := rtl/common/files.f rtl/top/files.f
TOP_RTL = $(TOP_FILE_LISTS) $(shell sed -e 's@//.*@@' -e 's@\#.*@@' $(TOP_FILE_LISTS) 2>/dev/null)
TOP_SYNTH_INPUTS = $(TOP_RTL) constraints/rke_top.func.sdc constraints/rke_top.procs.tcl flow/top/flow.sdc flow/top/config.mk \
	$(TOP_PART_VIEWS)/rke_part_SS.lib
TOP_FLOORPLAN_INPUTS = flow/top/floorplan.tcl flow/top/scan_replace.tcl flow/top/macros.tcl flow/top/pins.tcl \
	flow/top/pdn.tcl flow/top/pdn_post.tcl flow/top/grid_procs.tcl flow/lib/wires.tcl flow/lib/setup.tcl $(TOP_PART_VIEWS)/rke_part.lef
TOP_PLACE_INPUTS = flow/top/scan_stitch.tcl flow/top/report.tcl $(TOP_PART_VIEWS)/rke_part_FF.lib
TOP_CTS_INPUTS = flow/top/cts_pre.tcl flow/top/cts_post.tcl flow/lib/scan.tcl
TOP_GRT_INPUTS = flow/top/grt_post.tcl flow/lib/report.tcl
TOP_FINAL_INPUTS = flow/top/final.tcl
TOP_ECO_PROCS = flow/top/eco_procs.tcl flow/lib/wires.tcl flow/lib/timing_eco.tcl flow/lib/route_eco.tcl flow/lib/clock.tcl flow/lib/report.tcl flow/lib/setup.tcl
# The ECO stage takes the spreads of the views' clock-to-output arcs off their min delays
TOP_VIEW_SPREADS = $(TOP_PART_VIEWS)/rke_part_SS.spreads $(TOP_PART_VIEWS)/rke_part_FF.spreads
TOP_ECO_ROUTE_INPUTS = flow/top/eco.tcl flow/top/reroute.tcl $(TOP_ECO_PROCS) $(TOP_VIEW_SPREADS) $(TOP_KEYS)/final
TOP_ECO_INPUTS = flow/top/eco_repair.tcl flow/top/repair_procs.tcl flow/top/reroute.tcl $(TOP_ECO_PROCS) $(TOP_VIEW_SPREADS) \
	$(TOP_BUILD)/results/asap7/rke_top/eco_route/keys/eco_route

# Synthesis with the partition as a black box
top-synth:
	$(call top-stage,synth,$(TOP_SYNTH_INPUTS),, \
	  $(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth)
	@grep -E "cells$$|rke_part$$" $(TOP_BUILD)/reports/asap7/rke_top/base/synth_stat.txt

# Floorplan, partitions, pins and grid
top-floorplan: top-synth
	$(call top-stage,floorplan,$(TOP_FLOORPLAN_INPUTS),synth, \
	  $(TOP_ORFS) do-floorplan)

# Pin sides of the floorplan
TOP_CHECK = RKE_FLOW=$(CURDIR)/flow RKE_ODB=$(TOP_RESULTS)/2_floorplan.odb \
	openroad -exit -no_init -no_splash -threads 4 $(CURDIR)/scripts/check_top_floorplan.tcl

top-check: top-floorplan
	@mkdir -p $(TOP_LOGS)
	@set -o pipefail; $(TOP_CHECK) 2>&1 | tee $(TOP_LOGS)/check_floorplan.log

# Show that the check fails on a floorplan that breaks its rules
top-check-bad: top-floorplan
	$(call checks-expect-fail,top_floorplan_scan_pin_north,port p5_scan_in[0] is on the north edge, \
	  RKE_BREAK=$(CURDIR)/tests/cases/top_floorplan_scan_pin_north.tcl $(TOP_CHECK))

# Placement and its figures
top-place: top-floorplan
	$(call top-stage,place,$(TOP_PLACE_INPUTS),floorplan, \
	  $(TOP_ORFS) do-place)
	@cat $(TOP_BUILD)/reports/place.figures

# Clock tree and repair
top-cts: top-place
	$(call top-stage,cts,$(TOP_CTS_INPUTS),place, \
	  $(TOP_ORFS) do-cts)

# Global route
top-grt: top-cts
	$(call top-stage,grt,$(TOP_GRT_INPUTS),cts, \
	  $(TOP_ORFS) do-5_1_grt)

# Detailed route and fill
top-route: top-grt
	$(call top-stage,route,/dev/null,grt, \
	  $(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	@grep -E "Number of violations|Total wire length" $(TOP_BUILD)/logs/asap7/rke_top/base/5_2_route.log | tail -3

# Final database, report and GDS
top-final: top-route
	$(call top-stage,final,$(TOP_FINAL_INPUTS),route, \
	  $(TOP_ORFS) do-finish && $(TOP_ORFS) do-gds)

# Placement and routing ECO on the finished top, in two steps
# flow/top/eco.tcl swaps threshold voltages on the routed top's failing setup
# paths, balances the AXI tree in shift mode, adds repeaters and clock leaf
# buffers, delays the partition clock pins, repairs hold on the placement
# estimate of the nets it changes, routes them and writes variant eco_route.
# Both steps time hold from each partition output's earliest path, which the
# views' one delay an arc leaves out: the views stage writes each arc's spread.
# flow/top/eco_repair.tcl then times that routed variant on its own
# extraction, as sign-off does, mends what is left and writes variant eco.
# The flow's own steps write each variant's final report, netlist,
# parasitics and GDS.
TOP_ECO_ROUTE_RESULTS := $(TOP_BUILD)/results/asap7/rke_top/eco_route
TOP_ECO_RESULTS := $(TOP_BUILD)/results/asap7/rke_top/eco

# One ECO round on a routed variant of the top, written as a new variant
# The round's OpenROAD sessions run in the new variant's ORFS environment
# with RKE_ODB and RKE_SPEF naming the earlier variant's final database and
# parasitics; the flow's own steps then write the variant's final report,
# netlist, parasitics and GDS.
# $(1) new variant, $(2) inputs, $(3) earlier variant's results folder,
# $(4) the sessions, $(5) further variables for them
define top-eco-round
	$(call flow-stage,$(1),$(2),, \
	  mkdir -p $(TOP_BUILD)/reports/asap7/rke_top/$(1) $(TOP_BUILD)/results/asap7/rke_top/$(1) && \
	  cp $(3)/6_final.sdc $(TOP_BUILD)/results/asap7/rke_top/$(1)/6_final.sdc && \
	  $(TOP_ORFS) FLOW_VARIANT=$(1) vars >/dev/null && \
	  ( source $(TOP_BUILD)/objects/asap7/rke_top/$(1)/vars.sh && export RKE_FLOW=$(CURDIR)/flow \
	      RKE_ODB=$(3)/6_final.odb RKE_SPEF=$(3)/6_final.spef $(5) && \
	    $(4) ) 2>&1 | tee $(TOP_BUILD)/reports/asap7/rke_top/$(1)/eco.log && \
	  test $${PIPESTATUS[0]} -eq 0 && \
	  $(TOP_ORFS) FLOW_VARIANT=$(1) do-6_report && $(TOP_ORFS) FLOW_VARIANT=$(1) do-gds, \
	  $(TOP_BUILD)/results/asap7/rke_top/$(1)/keys,$(TOP_LOGS),$(TOP_SETTINGS) FLOW_VARIANT=$(1))
	@grep -E "^rke: " $(TOP_BUILD)/reports/asap7/rke_top/$(1)/eco.log
endef

TOP_ECO_SESSION = openroad -exit -no_init -no_splash -threads $(TOP_THREADS) $(CURDIR)/flow/top

# A route that leaves markers or stops is finished by flow/top/reroute.tcl
# in a session of its own, on the database that the round kept.
# $(1) variant, $(2) its results folder, $(3) the round's script
define top-eco-sessions
rm -f $(2)/6_1_fill-failed.odb && { $(TOP_ECO_SESSION)/$(3) || \
	    { test -f $(2)/6_1_fill-failed.odb && \
	      RKE_ODB=$(2)/6_1_fill-failed.odb \
	      RKE_MARKERS=$(TOP_BUILD)/reports/asap7/rke_top/$(1)/eco_route_drc.rpt \
	      $(TOP_ECO_SESSION)/reroute.tcl; }; }
endef

top-eco-route: top-final
	$(call top-eco-round,eco_route,$(TOP_ECO_ROUTE_INPUTS),$(TOP_RESULTS), \
	  $(call top-eco-sessions,eco_route,$(TOP_ECO_ROUTE_RESULTS),eco.tcl))

top-eco: top-eco-route
	$(call top-eco-round,eco,$(TOP_ECO_INPUTS),$(TOP_ECO_ROUTE_RESULTS), \
	  $(call top-eco-sessions,eco,$(TOP_ECO_RESULTS),eco_repair.tcl))

# Early sign-off on the placed database
top-early: top-place
	@echo "Early sign-off of rke_top"
	signoff run signoff/rke_top.toml --early $(TOP_RESULTS)/3_place.odb

# Layout picture
# KLayout draws it in batch from a DEF of the database and the LEF views,
# because the partitions have no layout in the top's GDS until their routed
# views are used. The database is not rebuilt here, so that a picture can be
# drawn from any stage (TOP_IMAGE_ODB).
TOP_IMAGE_ODB ?= $(TOP_FINISHED)/6_final.odb
TOP_IMAGE := doc/images/rke_top.png
TOP_KLAYOUT := $(FLOW_HOME)/platforms/asap7/KLayout

top-image: flow/top/image.py flow/top/image_def.tcl
	@test -f $(TOP_IMAGE_ODB) || { echo "No database $(TOP_IMAGE_ODB): run the flow first"; exit 1; }
	@echo "Drawing $(TOP_IMAGE) from $(TOP_IMAGE_ODB)"
	mkdir -p doc/images $(TOP_BUILD)/image
	IMAGE_ODB=$(TOP_IMAGE_ODB) IMAGE_DEF=$(TOP_BUILD)/image/rke_top.def \
	  openroad -exit -no_splash -threads 4 flow/top/image_def.tcl > $(TOP_BUILD)/image/def.log 2>&1
	lefs=$$($(TOP_ORFS) -s print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed 's/^[A-Z_]*: //' | tr '\n' ' '); \
	klayout -b -r flow/top/image.py -rd def_file=$(TOP_BUILD)/image/rke_top.def \
	  -rd lyt=$(TOP_KLAYOUT)/asap7.lyt -rd "lefs=$$lefs" -rd png=$(TOP_IMAGE) -rd width=1600 -rd height=680
	@size=$$(stat -c %s $(TOP_IMAGE)); echo "$(TOP_IMAGE): $$size bytes"; \
	  test $$size -lt 307200 || { echo "$(TOP_IMAGE) is over 300 kB"; exit 1; }
