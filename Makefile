# Kitwe-ROV: the rasterizer-ordered write interlock

LEVELS := rov_slice rov_ticket rov_top

.PHONY: all test model model-test signoff

all: test

include model/model.mk
include flow/flow.mk
include scripts/checks.mk
