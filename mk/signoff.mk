# Whole sign-off from a clean checkout

.PHONY: signoff signoff-part signoff-top bumps

# Whole runs write to build/signoff/NAME, where the top's run finds the
# partition's verdict; runs of some checks only get folders of their own.
SIGNOFF_OUT := build/signoff-only
SIGNOFF_JOBS ?= 8
SIGNOFF_PART_VARS = -D part_work=$(PART_WORK) -D part_variant=$(PART_VARIANT)
SIGNOFF_VARS = $(SIGNOFF_PART_VARS) -D part_views=$(PART_VIEWS) -D top_work=$(TOP_BUILD) -D top_variant=$(TOP_VARIANT)

# Bump feed points for the top's IR runs, from its power grid
bumps: signoff/rke_top.bumps.toml

signoff/rke_top.bumps.toml: $(TOP_RESULTS)/2_floorplan.odb scripts/bump_sources.tcl
	RKE_FLOW=$(CURDIR)/flow RKE_ODB=$(TOP_RESULTS)/2_floorplan.odb RKE_OUT=$@ \
	  openroad -exit -no_init -no_splash -threads 2 scripts/bump_sources.tcl

# Partition: the whole run, then power and IR in shift mode
signoff-part: part-views part-image
	signoff run signoff/rke_part.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_PART_VARS)
	signoff run signoff/rke_part_shift.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_PART_VARS) --only power,ir \
	  --out $(SIGNOFF_OUT)/rke_part_shift

# Top on the routed partition's views
signoff-top: signoff-part
	$(MAKE) --no-print-directory top-$(if $(filter eco,$(TOP_VARIANT)),eco,final) top-image TOP_PART_VIEWS=$(TOP_ROUTED_VIEWS)
	$(MAKE) --no-print-directory bumps TOP_PART_VIEWS=$(TOP_ROUTED_VIEWS)
	signoff run signoff/rke_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_VARS)
	signoff run signoff/rke_top_shift.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_VARS) --only power,ir \
	  --out $(SIGNOFF_OUT)/rke_top_shift

# Every level, then the project's own checks and flat timing, then the
# hand-off views
signoff: signoff-part signoff-top
	$(MAKE) --no-print-directory -k checks flat-timing TOP_PART_VIEWS=$(TOP_ROUTED_VIEWS)
	$(MAKE) --no-print-directory views
	@echo "signoff: every run and check finished; verdicts in build/signoff and $(SIGNOFF_OUT), views in $(VIEWS_DIR)"
