# chip build: every result is rebuilt from committed files
.DEFAULT_GOAL := all
SHELL := /bin/bash
BUILD ?= build
THREADS ?= 8
LEVELS := aoi_tracker svendborg_aoi

include tools/tools.mk
include flow/aoi_tracker/rules.mk
include flow/svendborg_aoi/rules.mk
include tb/bench.mk
include signoff/signoff.mk

.PHONY: all
all: final-aoi_tracker final-svendborg_aoi
