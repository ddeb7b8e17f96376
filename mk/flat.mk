# Flat timing of the whole hierarchy

.PHONY: flat-timing flat-timing-bad flat-force

FLOW_HOME ?= /opt/orfs/flow

FLAT_DIR := build/flat
FLAT_BAD := $(FLAT_DIR)/bad

# Inputs
# Point the work folders at a newer build, or name the files one by one. With
# FLAT_TOP_SPEF=none the top's nets carry no parasitics, and every session fails
# after it has reported.
FLAT_PART_WORK ?= $(PART_WORK)
FLAT_TOP_WORK ?= $(TOP_BUILD)
FLAT_PART_NETLIST ?= $(FLAT_PART_WORK)/results/asap7/rke_part/$(PART_VARIANT)/6_final.v
FLAT_PART_SPEF ?= $(FLAT_PART_WORK)/results/asap7/rke_part/$(PART_VARIANT)/6_final.spef
FLAT_TOP_NETLIST ?= $(FLAT_TOP_WORK)/results/asap7/rke_top/$(TOP_VARIANT)/6_final.v
FLAT_TOP_SPEF ?= $(FLAT_TOP_WORK)/results/asap7/rke_top/$(TOP_VARIANT)/6_final.spef
FLAT_COPIES ?= u_part0 u_part1 u_part2 u_part3 u_part4 u_part5 u_part6 u_part7
FLAT_PART_SPEFS ?= $(foreach copy,$(FLAT_COPIES),$(copy) $(FLAT_PART_SPEF))
FLAT_TOP_REPORT ?= build/signoff/rke_top/report.json
FLAT_PART_REPORT ?= build/signoff/rke_part/report.json
FLAT_MARGIN_PS ?= 10

# Libraries
# The partition flow's corner lists hold the cells and the fakeram views. The
# top flow's lists also hold the partition's view, which flat timing must not read.
FLAT_VARS ?= $(FLAT_PART_WORK)/objects/asap7/rke_part/base/vars.sh
flat-libs = $(shell FLOW_HOME=$(FLOW_HOME) bash -c 'source $(FLAT_VARS) && echo $$$(1)_LIB_FILES' 2> /dev/null)
FLAT_LIBS_SS = $(call flat-libs,SLOW)
FLAT_LIBS_FF = $(call flat-libs,FAST)

# Sessions
# Each session loads about 360,000 instances and takes about 6 GB, so at most
# two run at once.
FLAT_MODES ?= func capture shift
FLAT_CORNERS ?= SS FF
FLAT_THREADS ?= 4
FLAT_JOBS ?= 2
FLAT_TIMEOUT ?= 3600
FLAT_SESSIONS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(mode)_$(corner)/flat.log))

flat-mode = $(firstword $(subst _, ,$(1)))
flat-corner = $(lastword $(subst _, ,$(1)))

# Run one session of the script
# $(1) mode, $(2) corner, $(3) folder, $(4) log, $(5) further variables
define flat-session
	@mkdir -p $(3)
	@test -f $(FLAT_VARS) || echo "flat: no $(FLAT_VARS), so no Liberty list"
	@set -o pipefail; RKE_MODE=$(1) RKE_CORNER=$(2) RKE_SDC=constraints/rke_top.$(1).sdc \
	  RKE_LIBS="$(FLAT_LIBS_$(2))" RKE_TOP_NETLIST=$(FLAT_TOP_NETLIST) RKE_PART_NETLIST=$(FLAT_PART_NETLIST) \
	  RKE_PART_SPEFS="$(FLAT_PART_SPEFS)" RKE_TOP_SPEF=$(FLAT_TOP_SPEF) RKE_OUT=$(3) \
	  RKE_TOP_REPORT=$(FLAT_TOP_REPORT) RKE_PART_REPORT=$(FLAT_PART_REPORT) RKE_MARGIN_PS=$(FLAT_MARGIN_PS) $(5) \
	  /usr/bin/time -f "flat-resources seconds=%e max_rss_kb=%M" timeout $(FLAT_TIMEOUT) \
	  sta -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl 2>&1 | tee $(4) | sed -u 's/^/$(1) $(2): /'
endef

$(FLAT_DIR)/%/flat.log: flat-force
	$(call flat-session,$(call flat-mode,$*),$(call flat-corner,$*),$(@D),$@)

flat-force:

# Tabulate the sessions
# A session that printed no summary line gets a row that says so, and fails.
FLAT_COLUMNS := mode corner status setup_wns_ps setup_tns_ps setup_violations hold_wns_ps hold_tns_ps hold_violations \
  inside_setup_wns_ps crossing_setup_wns_ps top_setup_wns_ps inside_hold_wns_ps crossing_hold_wns_ps top_hold_wns_ps \
  signoff_top_setup_ps signoff_top_hold_ps signoff_part_setup_ps signoff_part_hold_ps top_parasitics untimed \
  seconds max_rss_kb

define flat-table
	@echo "$(FLAT_COLUMNS)" | tr ' ' ',' > $(FLAT_DIR)/flat_timing.csv
	@for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    log=$(FLAT_DIR)/$${mode}_$${corner}/flat.log; \
	    awk -v columns="$(FLAT_COLUMNS)" -v mode=$$mode -v corner=$$corner ' \
	      /^flat-summary |^flat-resources / { for (i = 2; i <= NF; i++) { split($$i, pair, "="); value[pair[1]] = pair[2] } } \
	      END { \
	        if (!("status" in value)) { value["mode"] = mode; value["corner"] = corner; value["status"] = "no summary" } \
	        count = split(columns, names, " "); \
	        for (i = 1; i <= count; i++) printf "%s%s", (names[i] in value ? value[names[i]] : ""), (i < count ? "," : "\n") \
	      }' $$log >> $(FLAT_DIR)/flat_timing.csv 2> /dev/null \
	    || echo "$$mode,$$corner,no log" >> $(FLAT_DIR)/flat_timing.csv; \
	  done; \
	done
endef

flat-timing:
	@mkdir -p $(FLAT_DIR)
	@echo "flat: $(words $(FLAT_SESSIONS)) sessions, $(FLAT_JOBS) at a time, $(FLAT_THREADS) threads each"
	@$(MAKE) --no-print-directory -k -j $(FLAT_JOBS) $(FLAT_SESSIONS); echo $$? > $(FLAT_DIR)/sessions.rc
	$(flat-table)
	@column -s, -t $(FLAT_DIR)/flat_timing.csv
	@grep -H '^flat: FAIL' $(FLAT_SESSIONS) 2> /dev/null || true
	@if [ "$$(cat $(FLAT_DIR)/sessions.rc)" != 0 ] || [ "$$(cut -d, -f3 $(FLAT_DIR)/flat_timing.csv | grep -cvx -e status -e pass)" != 0 ]; then \
	  echo "flat: FAILED, see $(FLAT_DIR)/flat_timing.csv and the logs beside it"; exit 1; \
	fi
	@echo "flat: every session passed, see $(FLAT_DIR)/flat_timing.csv"

# Bad inputs
# Each case must fail and name its fault in the log, so that a session which
# cannot run at all does not count as having caught it.
# $(1) case, $(2) text that the log must hold, $(3) further variables
define flat-expect-fail
	@echo "flat-bad: $(1)"
	@mkdir -p $(FLAT_BAD)/$(1)
	@if $(MAKE) --no-print-directory FLAT_MODES=func FLAT_CORNERS=SS $(3) $(FLAT_BAD)/$(1)/flat.log > /dev/null 2>&1; then \
	  echo "flat-bad: $(1) passed a bad input, see $(FLAT_BAD)/$(1)/flat.log"; exit 1; \
	elif ! grep -q -F "$(2)" $(FLAT_BAD)/$(1)/flat.log; then \
	  echo "flat-bad: $(1) failed without saying \"$(2)\", see $(FLAT_BAD)/$(1)/flat.log"; exit 1; \
	fi
	@echo "flat-bad: $(1) failed as it must: $$(grep -m 1 -F "$(2)" $(FLAT_BAD)/$(1)/flat.log)"
endef

$(FLAT_BAD)/%/flat.log: flat-force
	$(call flat-session,func,SS,$(@D),$@)

FLAT_VIEW_SS ?= $(PART_VIEWS)/rke_part_SS.lib
FLAT_TRUNCATED_SPEFS = $(foreach copy,$(FLAT_COPIES),$(copy) \
  $(if $(filter u_part5,$(copy)),tests/cases/flat_timing_truncated.spef,$(FLAT_PART_SPEF)))

flat-timing-bad:
	$(call flat-expect-fail,missing_spef,u_part5 has no SPEF,FLAT_COPIES="$(filter-out u_part5,$(FLAT_COPIES))")
	$(call flat-expect-fail,missing_netlist,no top netlist,FLAT_TOP_NETLIST=$(FLAT_BAD)/missing_netlist/rke_top.v)
	$(call flat-expect-fail,partition_view,a Liberty view of rke_part is loaded,FLAT_LIBS_SS="$(FLAT_LIBS_SS) $(FLAT_VIEW_SS)")
	$(call flat-expect-fail,truncated_spef,FAIL u_part5:,FLAT_PART_SPEFS="$(FLAT_TRUNCATED_SPEFS)")
	@echo "flat-bad: every case failed on its bad input"
