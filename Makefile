# Shaddock-NCE build. Stage targets live in mk/*.mk.

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
JOBS ?= 8

.PHONY: all ci signoff clean

all: ci

include $(sort $(wildcard mk/*.mk))
