export THREADS ?= 8

.PHONY: all synth floorplan place ci-flow clean-flow

all: place

include flow/flow.mk

include project.mk
