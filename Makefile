SHELL := /bin/bash
THREADS ?= 8
SIGNOFF_CONFIG := signoff/cullera_pb.toml
SIGNOFF_CI_CHECKS ?= lock,design,bench,mutants

.PHONY: all ci bench early model-py clean

all: place

include flow/flow.mk
include model/model.mk

bench:
	signoff run $(SIGNOFF_CONFIG) --only design,bench --out build/signoff/bench

early: $(BUILD_DIR)/5_global_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/5_global_place.odb --out build/signoff/early

model-py:
	python3 -m pytest -q model/test_pb_model.py
	python3 model/pb_schedule.py

ci:
	bash scripts/ci.sh

clean:
	rm -rf build/cullera_pb build/signoff build/model

# the layout picture in runs/, from the placed database
runs/layout_place.png: $(BUILD_DIR)/6_place.odb flow/picture.tcl
	env QT_QPA_PLATFORM=offscreen BUILD_DIR=$(BUILD_DIR) openroad -no_init -no_splash -exit flow/picture.tcl
	convert $(BUILD_DIR)/picture.png -resize 1200x -colors 64 $@
