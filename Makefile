# alf_est build

SHELL := /bin/bash
ROOT  := $(CURDIR)
BUILD := build

.PHONY: all test
all: test

include $(sort $(wildcard mk/*.mk))
