# Store queue block: top-level targets

SHELL := /bin/bash
ROOT := $(abspath .)
BUILD := build

.PHONY: all
all: place

include $(sort $(wildcard mk/*.mk))
