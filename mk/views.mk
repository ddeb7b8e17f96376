# Hand-off views

.PHONY: views views-part views-top

VIEWS_DIR ?= $(CURDIR)/build/views
VIEWS_PART := $(VIEWS_DIR)/rke_part
VIEWS_TOP := $(VIEWS_DIR)/rke_top
VIEWS_LOGS := $(VIEWS_DIR)/logs
VIEWS_WORK := $(VIEWS_DIR)/work
VIEWS_CORNERS := SS TT FF
VIEWS_MODES := func capture shift

# Libraries of each corner
# The partition flow's lists hold the cells and the fakeram views. The top
# takes the same cells and the partition's view of the corner.
views-libs = $(or $(shell $(MAKE) -s --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/part/config.mk \
  RKE_ROOT=$(CURDIR) WORK_HOME=$(VIEWS_WORK) print-$(1) | sed 's/^[A-Z_]*: //'),$(error views: no $(1) in the partition flow))
VIEWS_PART_LIBS = RKE_LIBS_SS="$(call views-libs,SLOW_LIB_FILES)" \
  RKE_LIBS_TT="$(call views-libs,RKE_TYPICAL_LIB_FILES)" RKE_LIBS_FF="$(call views-libs,FAST_LIB_FILES)"
VIEWS_TOP_LIBS = RKE_LIBS_SS="$(call views-libs,WC_NLDM_LIB_FILES) $(PART_VIEWS)/rke_part_SS.lib" \
  RKE_LIBS_TT="$(call views-libs,TC_NLDM_LIB_FILES) $(PART_VIEWS)/rke_part_TT.lib" \
  RKE_LIBS_FF="$(call views-libs,BC_NLDM_LIB_FILES) $(PART_VIEWS)/rke_part_FF.lib"

# Inputs and views of each level
VIEWS_PART_INPUTS = $(addprefix $(PART_FINISHED)/6_final.,odb spef gds v) $(PART_VIEWS)/rke_part.lef \
  $(foreach corner,$(VIEWS_CORNERS),$(PART_VIEWS)/rke_part_$(corner).lib)
VIEWS_TOP_INPUTS = $(addprefix $(TOP_FINISHED)/6_final.,odb spef gds v) \
  $(foreach corner,$(VIEWS_CORNERS),$(PART_VIEWS)/rke_part_$(corner).lib)
views-files = $(addprefix $(VIEWS_DIR)/$(1)/$(1),.gds .lef .v $(foreach corner,$(VIEWS_CORNERS),_$(corner).lib _$(corner).spef) \
  $(foreach mode,$(VIEWS_MODES),.$(mode).sdc))

# Stop on a missing or empty input, or on parasitics older than their database
# $(1) inputs, $(2) results folder
define views-inputs
for file in $(1); do \
	  test -s $$file || { echo "views: no input $$file"; exit 1; }; \
	done; \
	if [ $(2)/6_final.odb -nt $(2)/6_final.spef ]; then \
	  echo "views: $(2)/6_final.spef is older than its database"; exit 1; \
	fi
endef

# Run an OpenROAD session with its log in the views folder
# Each session waits for VIEWS_FREE_GB of available memory first, because the
# flows of other builds may share the machine.
# $(1) script, $(2) log name, $(3) environment settings
VIEWS_FREE_GB ?= 8

define views-session
while [ $$(free -g | awk '/^Mem:/ {print $$7}') -lt $(VIEWS_FREE_GB) ]; do \
	  echo "views: waiting for $(VIEWS_FREE_GB) GB of free memory"; sleep 60; \
	done; \
	echo "views: $(2)"; \
	( export RKE_FLOW=$(CURDIR)/flow RKE_ROOT=$(CURDIR) $(3) && \
	  /usr/bin/time -f "views: $(2) took %e s, %M kB at most" \
	  openroad -exit -no_init -no_splash -threads 4 $(1) ) 2>&1 | tee $(VIEWS_LOGS)/$(2).log | grep -E "^(rke|views): "; \
	test $${PIPESTATUS[0]} -eq 0 || { tail -20 $(VIEWS_LOGS)/$(2).log; echo "views: $(2) FAILED"; false; }
endef

# Show what was written, and stop on a missing or empty view
define views-list
for file in $(1); do \
	  test -s $$file || { echo "views: $$file is missing or empty"; exit 1; }; \
	  printf "views: %11d  %s\n" $$(stat -c %s $$file) $$file; \
	done
endef

# Both levels, one session at a time
views:
	$(MAKE) --no-print-directory views-part
	$(MAKE) --no-print-directory views-top

# Partition
# Its LEF, Liberty and clock-to-output spreads are those that part-views
# wrote for the top. The kit's
# extraction rules have a single corner, so the final parasitics are copied
# once for each corner's name rather than extracted again.
views-part:
	@echo "views: rke_part from $(PART_FINISHED)"
	rm -rf $(VIEWS_PART) && mkdir -p $(VIEWS_PART) $(VIEWS_LOGS)
	@$(call views-inputs,$(VIEWS_PART_INPUTS),$(PART_FINISHED))
	cp $(PART_FINISHED)/6_final.gds $(VIEWS_PART)/rke_part.gds
	cp $(PART_FINISHED)/6_final.v $(VIEWS_PART)/rke_part.v
	cp $(PART_VIEWS)/rke_part.lef $(VIEWS_PART)/rke_part.lef
	for corner in $(VIEWS_CORNERS); do \
	  cp $(PART_VIEWS)/rke_part_$$corner.lib $(VIEWS_PART)/rke_part_$$corner.lib && \
	  cp $(PART_VIEWS)/rke_part_$$corner.spreads $(VIEWS_PART)/rke_part_$$corner.spreads && \
	  cp $(PART_FINISHED)/6_final.spef $(VIEWS_PART)/rke_part_$$corner.spef || exit 1; \
	done
	@for mode in $(VIEWS_MODES); do \
	  $(call views-session,$(CURDIR)/scripts/write_mode_sdc.tcl,rke_part_sdc_$$mode, \
	    RKE_CORNERS="$(VIEWS_CORNERS)" $(VIEWS_PART_LIBS) RKE_ODB=$(PART_FINISHED)/6_final.odb \
	    RKE_SPEF=$(PART_FINISHED)/6_final.spef RKE_SDC=$(CURDIR)/constraints/rke_part.$$mode.sdc \
	    RKE_OUT=$(VIEWS_PART)/rke_part.$$mode.sdc) || exit 1; \
	done
	@$(call views-list,$(call views-files,rke_part))

# Top
# The Liberty views are written from the top's flow SDC, which defines every
# clock and leaves the test inputs free, with the partition's view of the
# same corner for its eight copies. The parasitics are copied as for the
# partition.
views-top:
	@echo "views: rke_top from $(TOP_FINISHED)"
	rm -rf $(VIEWS_TOP) $(VIEWS_WORK)/rke_top && mkdir -p $(VIEWS_TOP) $(VIEWS_LOGS) $(VIEWS_WORK)/rke_top
	@$(call views-inputs,$(VIEWS_TOP_INPUTS),$(TOP_FINISHED))
	cp $(TOP_FINISHED)/6_final.gds $(VIEWS_TOP)/rke_top.gds
	cp $(TOP_FINISHED)/6_final.v $(VIEWS_TOP)/rke_top.v
	for corner in $(VIEWS_CORNERS); do \
	  cp $(TOP_FINISHED)/6_final.spef $(VIEWS_TOP)/rke_top_$$corner.spef || exit 1; \
	done
	@for corner in $(VIEWS_CORNERS); do \
	  $(call views-session,$(CURDIR)/scripts/write_top_views.tcl,rke_top_views_$$corner, \
	    RKE_VIEW_CORNER=$$corner $(VIEWS_TOP_LIBS) RKE_ODB=$(TOP_FINISHED)/6_final.odb \
	    RKE_SPEF=$(TOP_FINISHED)/6_final.spef RKE_SDC=$(CURDIR)/flow/top/flow.sdc TOP_ROOT=$(CURDIR) \
	    RKE_VIEWS=$(VIEWS_TOP) RKE_WORK=$(VIEWS_WORK)/rke_top) || exit 1; \
	done
	@for mode in $(VIEWS_MODES); do \
	  $(call views-session,$(CURDIR)/scripts/write_mode_sdc.tcl,rke_top_sdc_$$mode, \
	    RKE_CORNERS="$(VIEWS_CORNERS)" $(VIEWS_TOP_LIBS) RKE_ODB=$(TOP_FINISHED)/6_final.odb \
	    RKE_SPEF=$(TOP_FINISHED)/6_final.spef RKE_SDC=$(CURDIR)/constraints/rke_top.$$mode.sdc \
	    RKE_OUT=$(VIEWS_TOP)/rke_top.$$mode.sdc) || exit 1; \
	done
	@$(call views-list,$(call views-files,rke_top))
