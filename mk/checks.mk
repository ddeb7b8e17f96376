# Project checks beyond sign-off

.PHONY: checks checks-bad check-four-state check-four-state-part check-four-state-top check-scan-flush \
  check-scan-flush-top check-chains check-chains-part check-chains-top check-slvt check-slvt-part check-slvt-top \
  check-hold-buffers check-hold-buffers-part check-hold-buffers-top check-utilization check-channels \
  check-idle-power check-clock-slew check-clock-slew-part check-clock-slew-top

FLOW_HOME ?= /opt/orfs/flow

CHECKS_DIR := build/checks
CHECKS_BAD := $(CHECKS_DIR)/bad

# Databases
# The checks judge the final databases. CHECKS_STAGE=3_place runs them on the
# placed ones while the flow is still short of routing.
CHECKS_STAGE ?= 6_final
CHECKS_PART_BASE = $(PART_WORK)/results/asap7/rke_part/$(PART_VARIANT)
CHECKS_TOP_BASE = $(TOP_BUILD)/results/asap7/rke_top/$(if $(filter 6_final,$(CHECKS_STAGE)),$(TOP_VARIANT),base)
CHECKS_PART_ODB ?= $(CHECKS_PART_BASE)/$(CHECKS_STAGE).odb
CHECKS_TOP_ODB ?= $(CHECKS_TOP_BASE)/$(CHECKS_STAGE).odb
CHECKS_PART_SPEF ?= $(CHECKS_PART_BASE)/6_final.spef
CHECKS_TOP_SPEF ?= $(CHECKS_TOP_BASE)/6_final.spef
CHECKS_PART_CHAINS ?= $(PART_WORK)/reports/asap7/rke_part/base/scan_chains.txt
CHECKS_TOP_CHAINS ?= $(TOP_BUILD)/reports/scan_chains.txt

CHECKS_OPENROAD = FLOW_HOME=$(FLOW_HOME) RKE_FLOW=$(CURDIR)/flow openroad -exit -no_init -no_splash -threads 2
CHECKS_MACRO_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_128x64.lib
CHECKS_MACRO_MODELS = rtl/macros/fakeram7_64x256.sv rtl/macros/fakeram7_128x64.sv

# Run a check with its log in build/checks
# $(1) log name, $(2) command
define checks-run
	@mkdir -p $(CHECKS_DIR)
	@set -o pipefail; ( $(2) ) 2>&1 | grep -v -e '^\[INFO' -e '^\[WARNING STA-1212' | tee $(CHECKS_DIR)/$(1).log
endef

# Netlists and cell models for simulation
CHECKS_PART_NETLIST = $(CHECKS_DIR)/rke_part_$(CHECKS_STAGE).v
CHECKS_TOP_NETLIST = $(CHECKS_DIR)/rke_top_$(CHECKS_STAGE).v

$(CHECKS_DIR)/asap7_cells.v: scripts/asap7_cell_models.py
	@mkdir -p $(CHECKS_DIR)
	FLOW_HOME=$(FLOW_HOME) python3 scripts/asap7_cell_models.py $@

$(CHECKS_PART_NETLIST): $(CHECKS_PART_ODB) scripts/write_netlist.tcl
	@mkdir -p $(CHECKS_DIR)
	RKE_ODB=$(CHECKS_PART_ODB) RKE_NETLIST=$@ $(CHECKS_OPENROAD) scripts/write_netlist.tcl

$(CHECKS_TOP_NETLIST): $(CHECKS_TOP_ODB) scripts/write_netlist.tcl
	@mkdir -p $(CHECKS_DIR)
	RKE_ODB=$(CHECKS_TOP_ODB) RKE_NETLIST=$@ $(CHECKS_OPENROAD) scripts/write_netlist.tcl

# Four-state simulation
# FOUR_STATE_SOURCE=netlist runs the same benches on the netlists of the
# chosen stage with the kit's cell models.
FOUR_STATE_SOURCE ?= rtl
CHECKS_RTL = $(shell sed -e 's@//.*@@' -e 's@\#.*@@' $(1))
ifeq ($(FOUR_STATE_SOURCE),netlist)
FOUR_STATE_PART_FILES ?= $(CHECKS_PART_NETLIST) $(CHECKS_DIR)/asap7_cells.v $(CHECKS_MACRO_MODELS)
FOUR_STATE_TOP_FILES ?= $(CHECKS_TOP_NETLIST) $(FOUR_STATE_PART_FILES)
else
FOUR_STATE_PART_FILES ?= $(call CHECKS_RTL,rtl/common/files.f rtl/macros/files.f rtl/part/files.f)
FOUR_STATE_TOP_FILES ?= $(call CHECKS_RTL,rtl/common/files.f rtl/macros/files.f rtl/part/files.f rtl/top/files.f)
endif

check-four-state: check-four-state-part check-four-state-top

check-four-state-part: $(FOUR_STATE_PART_FILES)
	$(call checks-run,four_state_part,python3 scripts/check_four_state.py --timeout 300 \
	  --bench tests/four_state/rke_part_x_tb.sv --top rke_part_x_tb --out $(CHECKS_DIR)/four_state_part \
	  $(FOUR_STATE_PART_FILES))

check-four-state-top: $(FOUR_STATE_TOP_FILES)
	$(call checks-run,four_state_top,python3 scripts/check_four_state.py --timeout 600 \
	  --bench tests/four_state/rke_top_x_tb.sv --top rke_top_x_tb --out $(CHECKS_DIR)/four_state_top \
	  $(FOUR_STATE_TOP_FILES))

# Scan flush through the partition's chains
check-scan-flush: $(CHECKS_PART_NETLIST) $(CHECKS_DIR)/asap7_cells.v
	$(call checks-run,scan_flush_part,python3 scripts/check_scan_flush.py --netlist $(CHECKS_PART_NETLIST) \
	  --chains $(CHECKS_PART_CHAINS) --count 16 --bench tests/scan_flush/rke_part_scan_tb.sv \
	  --top rke_part_scan_tb --out $(CHECKS_DIR)/scan_flush_part $(CHECKS_DIR)/asap7_cells.v $(CHECKS_MACRO_MODELS))

# Scan flush through the top's own chains
# The partitions are simulated as a port-only stub with every output low, so
# that the top's netlist runs without their cells. check-scan-flush covers
# their chains.
CHECKS_PART_STUB = tests/scan_flush/rke_part_stub.sv

check-scan-flush-top: $(CHECKS_TOP_NETLIST) $(CHECKS_DIR)/asap7_cells.v
	$(call checks-run,scan_flush_top,echo "scan flush: u_part0 to u_part7 are the port-only stub $(CHECKS_PART_STUB)"; \
	  python3 scripts/check_scan_flush.py --netlist $(CHECKS_TOP_NETLIST) \
	  --chains $(CHECKS_TOP_CHAINS) --count 8 --bench tests/scan_flush/rke_top_scan_tb.sv \
	  --top rke_top_scan_tb --out $(CHECKS_DIR)/scan_flush_top $(CHECKS_DIR)/asap7_cells.v $(CHECKS_PART_STUB))

# Chain count, order and balance, and the hand-off chain tables
check-chains: check-chains-part check-chains-top

check-chains-part:
	$(call checks-run,chains_part,RKE_LEVEL=part RKE_ODB=$(CHECKS_PART_ODB) RKE_CHAINS=$(CHECKS_PART_CHAINS) \
	  RKE_CSV=$(CHECKS_DIR)/chains_part.csv RKE_OTHER_CSV=$(CHECKS_DIR)/chains_top.csv \
	  $(CHECKS_OPENROAD) scripts/check_chains.tcl)

check-chains-top: check-chains-part
	$(call checks-run,chains_top,RKE_LEVEL=top RKE_ODB=$(CHECKS_TOP_ODB) RKE_CHAINS=$(CHECKS_TOP_CHAINS) \
	  RKE_CSV=$(CHECKS_DIR)/chains_top.csv RKE_OTHER_CSV=$(CHECKS_DIR)/chains_part.csv \
	  $(CHECKS_OPENROAD) scripts/check_chains.tcl)

# Cell figures at each level
check-slvt: check-slvt-part check-slvt-top

check-slvt-part:
	$(call checks-run,slvt_part,RKE_DESIGN=$(CHECKS_PART_ODB) $(CHECKS_OPENROAD) scripts/check_slvt.tcl)

check-slvt-top:
	$(call checks-run,slvt_top,RKE_DESIGN=$(CHECKS_TOP_ODB) $(CHECKS_OPENROAD) scripts/check_slvt.tcl)

# Hold repair names its buffers hold<n>. Add the patterns of any ECO buffers here.
CHECKS_HOLD_PATTERNS ?= hold*

check-hold-buffers: check-hold-buffers-part check-hold-buffers-top

check-hold-buffers-part:
	$(call checks-run,hold_buffers_part,RKE_ODB=$(CHECKS_PART_ODB) RKE_HOLD_PATTERNS="$(CHECKS_HOLD_PATTERNS)" \
	  $(CHECKS_OPENROAD) scripts/check_hold_buffers.tcl)

check-hold-buffers-top:
	$(call checks-run,hold_buffers_top,RKE_ODB=$(CHECKS_TOP_ODB) RKE_HOLD_PATTERNS="$(CHECKS_HOLD_PATTERNS)" \
	  $(CHECKS_OPENROAD) scripts/check_hold_buffers.tcl)

# Floorplan figures
check-utilization:
	$(call checks-run,utilization_part,RKE_ODB=$(CHECKS_PART_ODB) $(CHECKS_OPENROAD) scripts/check_utilization.tcl)

check-channels:
	$(call checks-run,channels_top,RKE_ODB=$(CHECKS_TOP_ODB) $(CHECKS_OPENROAD) scripts/check_channels.tcl)

# Idle power against the paced run
# Both power runs simulate the partition bench's paced run on the final
# netlist, one over its paced window and one over its idle window.
CHECKS_IDLE_POWER_DIR := $(CHECKS_DIR)/idle_power

# The script runs even after a failed power run, so that it names the cause,
# and the folders are removed first so that no earlier report is judged.
check-idle-power:
	$(call checks-run,idle_power_part,rm -rf $(CHECKS_IDLE_POWER_DIR)/paced $(CHECKS_IDLE_POWER_DIR)/idle; \
	  signoff run signoff/rke_part_paced.toml --only power --out $(CHECKS_IDLE_POWER_DIR)/paced -j 4 \
	    -D part_work=$(PART_WORK) -D part_variant=$(PART_VARIANT); \
	  signoff run signoff/rke_part_idle.toml --only power --out $(CHECKS_IDLE_POWER_DIR)/idle -j 4 \
	    -D part_work=$(PART_WORK) -D part_variant=$(PART_VARIANT); \
	  python3 scripts/check_idle_power.py --paced $(CHECKS_IDLE_POWER_DIR)/paced/report.json \
	    --idle $(CHECKS_IDLE_POWER_DIR)/idle/report.json)

# Clock-tree slew on the routed databases, each mode at both corners
CHECKS_PART_MODES = func constraints/rke_part.func.sdc capture constraints/rke_part.capture.sdc \
  shift constraints/rke_part.shift.sdc
CHECKS_TOP_MODES = func constraints/rke_top.func.sdc capture constraints/rke_top.capture.sdc \
  shift constraints/rke_top.shift.sdc

check-clock-slew: check-clock-slew-part check-clock-slew-top

check-clock-slew-part:
	$(call checks-run,clock_slew_part,RKE_ODB=$(CHECKS_PART_BASE)/6_final.odb RKE_SPEF=$(CHECKS_PART_SPEF) \
	  RKE_MODES="$(CHECKS_PART_MODES)" RKE_MACRO_LIBS="$(CHECKS_MACRO_LIBS)" \
	  $(CHECKS_OPENROAD) scripts/check_clock_slew.tcl)

# @CORNER@ stands for SS or FF in the partition views.
check-clock-slew-top:
	$(call checks-run,clock_slew_top,RKE_ODB=$(CHECKS_TOP_BASE)/6_final.odb RKE_SPEF=$(CHECKS_TOP_SPEF) \
	  RKE_MODES="$(CHECKS_TOP_MODES)" RKE_MACRO_LIBS="$(PART_VIEWS)/rke_part_@CORNER@.lib" \
	  $(CHECKS_OPENROAD) scripts/check_clock_slew.tcl)

# Clock latency and skew by clock, mode and corner, a report without a limit
.PHONY: report-clock-latency report-clock-latency-part report-clock-latency-top
report-clock-latency: report-clock-latency-part report-clock-latency-top

report-clock-latency-part:
	$(call checks-run,clock_latency_part,RKE_ODB=$(CHECKS_PART_BASE)/6_final.odb RKE_SPEF=$(CHECKS_PART_SPEF) \
	  RKE_MODES="$(CHECKS_PART_MODES)" RKE_MACRO_LIBS="$(CHECKS_MACRO_LIBS)" RKE_OUT=$(CHECKS_DIR)/latency_part \
	  $(CHECKS_OPENROAD) scripts/report_clock_latency.tcl)

report-clock-latency-top:
	$(call checks-run,clock_latency_top,RKE_ODB=$(CHECKS_TOP_BASE)/6_final.odb RKE_SPEF=$(CHECKS_TOP_SPEF) \
	  RKE_MODES="$(CHECKS_TOP_MODES)" RKE_MACRO_LIBS="$(PART_VIEWS)/rke_part_@CORNER@.lib" RKE_OUT=$(CHECKS_DIR)/latency_top \
	  $(CHECKS_OPENROAD) scripts/report_clock_latency.tcl)

# Every check, carrying on past a failure so that each one reports
CHECKS_TARGETS := check-four-state-part check-four-state-top check-scan-flush check-scan-flush-top check-chains-part \
  check-chains-top check-slvt-part check-slvt-top check-hold-buffers-part check-hold-buffers-top check-utilization \
  check-channels check-idle-power check-clock-slew-part check-clock-slew-top

checks:
	@failed=""; \
	for target in $(CHECKS_TARGETS); do \
	  echo "checks: $$target"; \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks: FAILED$$failed"; exit 1; fi; \
	echo "checks: every check passed"

# Bad inputs
# Each check runs once on an input that breaks its rule. It must fail, and its
# log must name the fault, so that a check which cannot run at all does not
# count as having caught it.
# $(1) case, $(2) text that the log must hold, $(3) command
define checks-expect-fail
	@mkdir -p $(CHECKS_BAD)
	@echo "checks-bad: $(1)"
	@if ( $(3) ) > $(CHECKS_BAD)/$(1).log 2>&1; then \
	  echo "checks-bad: $(1) passed a bad input, see $(CHECKS_BAD)/$(1).log"; exit 1; \
	elif ! grep -q -F "$(2)" $(CHECKS_BAD)/$(1).log; then \
	  echo "checks-bad: $(1) failed without saying \"$(2)\", see $(CHECKS_BAD)/$(1).log"; exit 1; \
	fi; \
	echo "checks-bad: $(1) failed as it must: $$(grep -m 1 -F "$(2)" $(CHECKS_BAD)/$(1).log)"
endef

CHECKS_BAD_PART_FILES = $(addprefix $(CHECKS_BAD)/four_state/,$(call CHECKS_RTL,rtl/common/files.f rtl/macros/files.f rtl/part/files.f))

checks-bad: $(CHECKS_PART_ODB) $(CHECKS_TOP_ODB) $(CHECKS_PART_CHAINS) $(CHECKS_TOP_CHAINS) $(CHECKS_DIR)/asap7_cells.v
	@echo "checks-bad: copying the RTL with tests/cases/check_four_state_reset.patch applied"
	rm -rf $(CHECKS_BAD)/four_state
	mkdir -p $(CHECKS_BAD)/four_state
	cp -r rtl $(CHECKS_BAD)/four_state/
	patch -p1 -d $(CHECKS_BAD)/four_state < tests/cases/check_four_state_reset.patch
	$(call checks-expect-fail,four_state_reset,alarm is x,python3 scripts/check_four_state.py \
	  --bench tests/four_state/rke_part_x_tb.sv --top rke_part_x_tb --out $(CHECKS_BAD)/four_state_part \
	  $(CHECKS_BAD_PART_FILES))
	@echo "checks-bad: writing the partition netlist with tests/cases/check_scan_flush_cut.tcl applied"
	RKE_ODB=$(CHECKS_PART_ODB) RKE_NETLIST=$(CHECKS_BAD)/rke_part_cut.v RKE_BREAK=tests/cases/check_scan_flush_cut.tcl \
	  $(CHECKS_OPENROAD) scripts/write_netlist.tcl > $(CHECKS_BAD)/rke_part_cut.log 2>&1
	$(call checks-expect-fail,scan_flush_cut,pattern never seen,python3 scripts/check_scan_flush.py \
	  --netlist $(CHECKS_BAD)/rke_part_cut.v --chains $(CHECKS_PART_CHAINS) --count 16 \
	  --bench tests/scan_flush/rke_part_scan_tb.sv --top rke_part_scan_tb --out $(CHECKS_BAD)/scan_flush_part \
	  $(CHECKS_DIR)/asap7_cells.v $(CHECKS_MACRO_MODELS))
	@echo "checks-bad: writing the top netlist with tests/cases/check_scan_flush_top_cut.tcl applied"
	RKE_ODB=$(CHECKS_TOP_ODB) RKE_NETLIST=$(CHECKS_BAD)/rke_top_cut.v RKE_CHAINS=$(CHECKS_TOP_CHAINS) \
	  RKE_BREAK=tests/cases/check_scan_flush_top_cut.tcl $(CHECKS_OPENROAD) scripts/write_netlist.tcl \
	  > $(CHECKS_BAD)/rke_top_cut.log 2>&1
	$(call checks-expect-fail,scan_flush_top_cut,chain 5: pattern never seen,python3 scripts/check_scan_flush.py \
	  --netlist $(CHECKS_BAD)/rke_top_cut.v --chains $(CHECKS_TOP_CHAINS) --count 8 \
	  --bench tests/scan_flush/rke_top_scan_tb.sv --top rke_top_scan_tb --out $(CHECKS_BAD)/scan_flush_top \
	  $(CHECKS_DIR)/asap7_cells.v $(CHECKS_PART_STUB))
	$(call checks-expect-fail,chains_unbalanced,longest chain,RKE_LEVEL=part RKE_ODB=$(CHECKS_PART_ODB) \
	  RKE_CHAINS=$(CHECKS_PART_CHAINS) RKE_CSV=$(CHECKS_BAD)/chains_unbalanced.csv \
	  RKE_BREAK=tests/cases/check_chains_unbalanced.tcl $(CHECKS_OPENROAD) scripts/check_chains.tcl)
	$(call checks-expect-fail,chains_shuffled,um on average,RKE_LEVEL=part RKE_ODB=$(CHECKS_PART_ODB) \
	  RKE_CHAINS=$(CHECKS_PART_CHAINS) RKE_CSV=$(CHECKS_BAD)/chains_shuffled.csv \
	  RKE_BREAK=tests/cases/check_chains_shuffled.tcl $(CHECKS_OPENROAD) scripts/check_chains.tcl)
	@echo "checks-bad: writing the partition netlist with tests/cases/check_slvt_swapped.tcl applied"
	RKE_ODB=$(CHECKS_PART_ODB) RKE_NETLIST=$(CHECKS_BAD)/rke_part_slvt.v RKE_BREAK=tests/cases/check_slvt_swapped.tcl \
	  $(CHECKS_OPENROAD) scripts/write_netlist.tcl > $(CHECKS_BAD)/rke_part_slvt.log 2>&1
	$(call checks-expect-fail,slvt_swapped,is over 28.0%,RKE_DESIGN=$(CHECKS_BAD)/rke_part_slvt.v RKE_TOP=rke_part \
	  $(CHECKS_OPENROAD) scripts/check_slvt.tcl)
	$(call checks-expect-fail,hold_buffers_padded,hold buffers are,RKE_ODB=$(CHECKS_PART_ODB) \
	  RKE_BREAK=tests/cases/check_hold_buffers_padded.tcl $(CHECKS_OPENROAD) scripts/check_hold_buffers.tcl)
	$(call checks-expect-fail,utilization_crowded,is not within,RKE_ODB=$(CHECKS_PART_ODB) \
	  RKE_BREAK=tests/cases/check_utilization_crowded.tcl $(CHECKS_OPENROAD) scripts/check_utilization.tcl)
	$(call checks-expect-fail,channels_wide,allowed 0 to,RKE_ODB=$(CHECKS_TOP_ODB) \
	  RKE_BREAK=tests/cases/check_channels_wide.tcl $(CHECKS_OPENROAD) scripts/check_channels.tcl)
	$(call checks-expect-fail,idle_power_busy,over the limit of 15.0%,python3 scripts/check_idle_power.py \
	  --paced tests/cases/check_idle_power_busy/paced/report.json \
	  --idle tests/cases/check_idle_power_busy/idle/report.json)
	$(call checks-expect-fail,clock_slew_unrouted,has no routed nets,RKE_ODB=$(PART_WORK)/results/asap7/rke_part/base/3_place.odb \
	  RKE_SPEF=$(CHECKS_PART_SPEF) RKE_MODES="$(CHECKS_PART_MODES)" RKE_MACRO_LIBS="$(CHECKS_MACRO_LIBS)" \
	  $(CHECKS_OPENROAD) scripts/check_clock_slew.tcl)
	$(call checks-expect-fail,grid_strap_clash,would come within the M7 spacing of grid_strap_clash,\
	  RKE_ODB=$(CHECKS_TOP_ODB) $(CHECKS_OPENROAD) tests/cases/grid_strap_clash.tcl)
	@echo "checks-bad: every check failed on its bad input"

# Chain and phase description for the hand-off
# Both levels' tables, as scripts/check_chains.tcl writes them from the final
# databases, in one file.
.PHONY: doc-chains
doc-chains: check-chains
	{ echo "# Chain and phase description, written by make doc-chains (scripts/check_chains.tcl) from $(notdir $(CHECKS_PART_ODB)) of rke_part and $(notdir $(CHECKS_TOP_ODB)) of rke_top"; \
	  cat $(CHECKS_DIR)/chains_part.csv; tail -n +2 $(CHECKS_DIR)/chains_top.csv; } > doc/scan_chains.csv
	@echo "doc/scan_chains.csv: $$(grep -c -v '^#' doc/scan_chains.csv) lines"
