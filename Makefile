# Encaustic-TRE implementation

SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD := build

help:
	@echo "make model     run the Murphi models and the reference model tests"
	@echo "make sim       run the top-level testbench"
	@echo "make place     lanes and aligner through placement, then the top"
	@echo "make handoff   views of every level for the chip, REVISION=a or b"
	@echo "make ci        what CI runs"

include $(sort $(wildcard mk/*.mk))

.PHONY: help
