# Telluride-MTSE

PDK_ROOT ?= /opt/pdk
THREADS ?= 4
export PDK_ROOT

.DEFAULT_GOAL := synth

include $(sort $(wildcard tools/*.mk))
