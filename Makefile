# Kinvara-LZC

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

.DEFAULT_GOAL := place
include $(sort $(wildcard flow/make/*.mk))
