# Encapsulation template table

SHELL := /bin/bash
.DEFAULT_GOAL := help
export TMPDIR := /tmp

BUILD ?= build
THREADS ?= 4

-include model/model.mk
-include tb/tb.mk
-include flow/flow.mk

help:
	@echo "make test      lock, design and bench checks at both levels, unit tests"
	@echo "make model     protocol model checks (outside CI)"
	@echo "make place     both levels through placement"
	@echo "make signoff   every level to GDS and the sign-off command"
.PHONY: help
