# Selfheal-RKE build

SHELL := /bin/bash
export TMPDIR := /tmp

# OpenROAD-flow-scripts: the flow's vars.sh, which the scripted sessions
# source, takes the current folder when FLOW_HOME is not in the environment
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

.PHONY: all help
all: help

help:
	@echo "make sim-part sim-top    run the benches in Verilator"
	@echo "make model               run the Murphi models (outside CI)"
	@echo "make part-place          partition flow through placement"
	@echo "make top-place           top flow through placement"
	@echo "make signoff             both levels to GDS, every sign-off run and own check"
	@echo "make ci                  what .ci/run runs"

# Build folders of the two levels, read by every file below
PART_WORK ?= $(CURDIR)/build/part
TOP_BUILD ?= $(CURDIR)/build/top

# Finished variant of the partition: eco3 after its three timing ECO rounds,
# eco2 or eco after the second or first, or base as the flow left it
PART_VARIANT ?= eco3

# Finished variant of the top: eco after the scripted ECO stage on the routed
# database (make top-eco), or base as the flow leaves it
TOP_VARIANT ?= eco

include $(sort $(wildcard mk/*.mk))
