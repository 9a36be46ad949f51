# Telluride-MTSE

PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 4
export PDK_ROOT FLOW_HOME

.DEFAULT_GOAL := synth

include $(sort $(wildcard tools/*.mk))
