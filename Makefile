.DEFAULT_GOAL := place
include flow/flow.mk
