.DEFAULT_GOAL := place

include flow/flow.mk
include flow/gating.mk
include tb/bench.mk
include formal/model.mk
include formal/removal.mk
include formal/gating.mk
include flow/handoff.mk
include flow/signoff.mk
include flow/analysis.mk

.PHONY: ci

# the checks that run at every landing
ci:
	bash ci/check.sh
