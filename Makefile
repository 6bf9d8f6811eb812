# Shaddock-NCE build. Stage targets live in mk/*.mk.

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
JOBS ?= 8
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp

.PHONY: all ci signoff clean

all: ci

include $(sort $(wildcard mk/*.mk))
