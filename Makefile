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
include tb/overload.mk
include signoff/signoff.mk
-include scripts/checks.mk
include scripts/bank_reset.mk
include scripts/views.mk
include scripts/area.mk

.PHONY: all
all: final-aoi_tracker final-svendborg_aoi

# the release: every level to GDS, the sign-off command at each level, the
# partition first, then the project's own checks; -k so that one miss does
# not hide the others
.PHONY: signoff
signoff:
	$(MAKE) -k final-aoi_tracker signoff-aoi_tracker final-svendborg_aoi signoff-svendborg_aoi own-checks

# hand-off views of both levels from the final layouts (scripts/views.mk);
# the chip's delivered GDS, with seal ring and fill, is build/svendborg_aoi/final.gds
.PHONY: views
views: views-aoi_tracker views-svendborg_aoi
