MURPHI_DIR := $(dir $(lastword $(MAKEFILE_LIST)))

.PHONY: model model-mutants

model:
	$(MURPHI_DIR)run.sh

model-mutants:
	$(MURPHI_DIR)run.sh mutants
