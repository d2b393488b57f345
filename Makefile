SHELL := /bin/bash
BUILD ?= build
PYTHON ?= python3

include tools/tools.mk
include $(sort $(wildcard mk/*.mk))

.PHONY: test
test: $(TEST_TARGETS)
