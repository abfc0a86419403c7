# Revision A: full outline, 51% starting utilization
include $(dir $(lastword $(MAKEFILE_LIST)))common.mk

export REVISION = a
export FLOW_VARIANT ?= a
