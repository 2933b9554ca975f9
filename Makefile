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
include scripts/views.mk
include scripts/area.mk
include eco/eco.mk
include eco/layout.mk

.PHONY: all
all: final-aoi_tracker final-svendborg_aoi final-svendborg_aoi_eco

# the release: every level to GDS, the sign-off command at each level, the
# partition first, then the project's own checks, then the same for the
# metal-only fix on the top; -k so that one miss does not hide the others
.PHONY: signoff
signoff:
	$(MAKE) -k final-aoi_tracker signoff-aoi_tracker final-svendborg_aoi signoff-svendborg_aoi own-checks; status=$$?; \
	$(MAKE) -k eco-src synth-svendborg_aoi_eco final-svendborg_aoi_eco signoff-svendborg_aoi_eco own-checks-eco || status=1; \
	exit $$status

# hand-off views of both levels from the final layouts (scripts/views.mk);
# the chip's delivered GDS, with seal ring and fill, is build/svendborg_aoi/final.gds
.PHONY: views
views: views-aoi_tracker views-svendborg_aoi
