export THREADS ?= 8

.PHONY: all synth floorplan place cts groute route eco-repair final ci-flow clean-flow

all: place

include flow/flow.mk
include flow/views.mk

FINAL_V := $(RUN_DIR)/views/$(DESIGN).v
include flow/checks/checks.mk

include project.mk
