# build folder, a link to a cache outside the checkout
BUILD ?= build
THREADS ?= 8

include tools/tools.mk
-include flow/bank.mk
-include flow/top.mk
-include model/murphi/model.mk

.PHONY: all test sim synth place signoff clean

all: place

clean:
	rm -rf $(BUILD)/*
