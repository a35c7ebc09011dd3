# ---------------------------------------------------------------------------
# Makefile
# Wooler-TLB build, test and sign-off entry points
# ---------------------------------------------------------------------------

SHELL := /bin/bash
BUILD ?= build

.PHONY: all ci test signoff model
all: ci

-include tools/tools.mk
-include tb/tb.mk
-include model/model.mk
-include flow/flow.mk
