.DEFAULT_GOAL := place

include flow/flow.mk
include tb/bench.mk
include formal/model.mk

.PHONY: ci

# the checks that run at every landing
ci:
	bash ci/check.sh
