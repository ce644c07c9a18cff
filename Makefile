# every result is rebuilt from committed files into build/
BUILD ?= build
THREADS ?= 8
LANES ?= 1
export BUILD THREADS LANES

.PHONY: all tech synth place bench unit model early check-floorplan ci clean

all: place

include tech/tech.mk
include tools/tools.mk
include flow/flow.mk

clean:
	rm -rf $(BUILD)/*
