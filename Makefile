# alf_est build

SHELL := /bin/bash
ROOT  := $(CURDIR)
BUILD := build

.PHONY: all test
all: test
test: ci

include $(sort $(wildcard mk/*.mk))
