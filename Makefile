# Jackstay-RDO build

# Recipes run in bash with pipefail, so that a check piped into tee fails
# its recipe.
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= $(or $(PYTHON_EXE),python3)
OPENROAD ?= openroad
# Runs repeat exactly only at a fixed thread count.
NUM_CORES := 8
RUN ?= base

LANE_RTL ?= $(shell $(PYTHON) scripts/rtl_files.py rdo_lane)
TOP_RTL ?= $(shell $(PYTHON) scripts/rtl_files.py rdo_top)
LANE_RTL := $(LANE_RTL)
TOP_RTL := $(TOP_RTL)

LANE := build/flow-lane/$(RUN)
TOP := build/flow-top/$(RUN)
LANE_VIEW_SOURCE ?= 6_final
LANE_VIEW_STAGE = $(if $(filter 3_place,$(LANE_VIEW_SOURCE)),place,$(if $(filter 4_cts,$(LANE_VIEW_SOURCE)),cts,finish))
LANE_VIEWS ?= $(LANE)/views-$(LANE_VIEW_SOURCE)

# DFFHQx4 has no scan twin, and the platform overwrites DONT_USE_CELLS unless
# it comes from the command line. Scan flops and clock gates are barred from
# mapping in synthesis and may be resized after it.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES)
ORFS_LANE = $(ORFS) DESIGN_CONFIG=flow/rdo_lane/config.mk LANE_RTL="$(LANE_RTL)" \
  WORK_HOME=$(LANE) RESULTS_DIR=$(LANE)/results LOG_DIR=$(LANE)/logs \
  REPORTS_DIR=$(LANE)/reports OBJECTS_DIR=$(LANE)/objects
# The lane's layout comes from the run whose views the top reads.
LANE_GDS ?= $(LANE)/results/6_final.gds
ORFS_TOP = $(ORFS) DESIGN_CONFIG=flow/rdo_top/config.mk TOP_RTL="$(TOP_RTL)" LANE_VIEWS=$(LANE_VIEWS) LANE_GDS=$(LANE_GDS) \
  WORK_HOME=$(TOP) RESULTS_DIR=$(TOP)/results LOG_DIR=$(TOP)/logs \
  REPORTS_DIR=$(TOP)/reports OBJECTS_DIR=$(TOP)/objects

.PHONY: cts-lane global-route-lane route-lane eco-lane finish-lane cts-top global-route-top route-top eco-top finish-top
.PHONY: all ci test-model signoff-function signoff-lane-function signoff-top-function synth-lane floorplan-lane global-place-lane place-lane views-lane check-lane \
  synth-top floorplan-top global-place-top place-top check-top ci-flow clean FORCE
all: finish-top

# Stages rerun when the content of their inputs changes, not their dates.
# Each stage keeps a hash of its inputs, the previous stage's hash among
# them, and rewrites it only when it differs.
file_hash = $(shell cat $(1) /dev/null | sha1sum | cut -c1-16)
text_hash = $(shell echo '$(1)' | sha1sum | cut -c1-16)
# the part of a config.mk before its first stage heading, and one stage
config_part = $(shell awk -v want='$(2)' 'BEGIN { keep = 1; mark = sprintf("%c ", 35) } substr($$0, 1, 2) == mark && substr($$0, 3) ~ /^(synthesis|floorplan|placement|clock tree|routing|eco|finishing)$$/ { keep = (substr($$0, 3) == want) } keep' $(1) | sha1sum | cut -c1-16)

define stamp
	@mkdir -p $(dir $(1))
	@echo $(2) | cmp -s - $(1) || echo $(2) > $(1)
endef

FLOORPLAN_LIB := flow/lib/floorplan.tcl flow/lib/scan.tcl

# lane
LANE_SYNTH_HASH = $(call file_hash,$(LANE_RTL) flow/lib/synth.tcl flow/rdo_lane/flow.sdc constraints/rdo_lane.func.sdc)$(call config_part,flow/rdo_lane/config.mk,synthesis)$(call text_hash,$(SYNTH_DONT_USE))
LANE_FLOORPLAN_HASH = $(LANE_SYNTH_HASH)$(call file_hash,flow/rdo_lane/die.tcl flow/rdo_lane/floorplan.tcl flow/rdo_lane/pdn.tcl $(FLOORPLAN_LIB))$(call config_part,flow/rdo_lane/config.mk,floorplan)$(call text_hash,$(LAYOUT_DONT_USE))
LANE_place_HASH = $(LANE_PLACE_HASH)
LANE_PLACE_HASH = $(LANE_FLOORPLAN_HASH)$(call file_hash,flow/rdo_lane/chains.tcl flow/lib/supplies.tcl flow/lib/fanout.tcl)$(call config_part,flow/rdo_lane/config.mk,placement)

$(LANE)/synth.hash: FORCE
	$(call stamp,$@,$(LANE_SYNTH_HASH))
$(LANE)/floorplan.hash: FORCE
	$(call stamp,$@,$(LANE_FLOORPLAN_HASH))
$(LANE)/place.hash: FORCE
	$(call stamp,$@,$(LANE_PLACE_HASH))

$(LANE)/synth.done: $(LANE)/synth.hash
	$(ORFS_LANE) DONT_USE_CELLS="$(SYNTH_DONT_USE)" clean_synth
	$(ORFS_LANE) DONT_USE_CELLS="$(SYNTH_DONT_USE)" synth
	$(PYTHON) scripts/vt_share.py --name rdo_lane $(LANE)/results/1_2_yosys.v | tee $(LANE)/reports/cells_synth.txt
	touch $@

$(LANE)/floorplan.done: $(LANE)/floorplan.hash $(LANE)/synth.done
	$(ORFS_LANE) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" do-floorplan
	touch $@

$(LANE)/global_place.done: $(LANE)/place.hash $(LANE)/floorplan.done
	$(ORFS_LANE) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

$(LANE)/place.done: $(LANE)/global_place.done
	$(ORFS_LANE) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(OPENROAD) -no_init -exit -python scripts/vt_share.py --name rdo_lane --max-slvt 35 \
	  $(LANE)/results/3_place.odb | tee $(LANE)/reports/cells_place.txt
	touch $@

# Abstract of the lane for the top: a LEF, and one Liberty view a corner,
# each written in a session of its own. They come from the finished lane,
# or from an earlier stage (LANE_VIEW_SOURCE = 3_place or 4_cts) so that
# the top can start before the lane is routed.
LANE_VIEWS_HASH = $(LANE_$(LANE_VIEW_STAGE)_HASH)$(call file_hash,flow/lib/views.tcl)$(call text_hash,$(LANE_VIEW_SOURCE))

# Views given on the command line are taken as they are.
ifeq ($(origin LANE_VIEWS),command line)
$(LANE_VIEWS)/done:
	test -f $@
else
$(LANE_VIEWS)/views.hash: FORCE
	$(call stamp,$@,$(LANE_VIEWS_HASH))

$(LANE_VIEWS)/done: $(LANE_VIEWS)/views.hash $(LANE)/$(LANE_VIEW_STAGE).done
	rm -f $(LANE_VIEWS)/rdo_lane.lef $(LANE_VIEWS)/rdo_lane_*.lib
	for corner in slow fast typical; do \
	  $(ORFS_LANE) VIEW_CORNER=$$corner VIEWS_DIR=$(LANE_VIEWS) VIEW_SOURCE=$(LANE_VIEW_SOURCE) \
	    RUN_SCRIPT=flow/lib/views.tcl RUN_LOG_NAME_STEM=views_$$corner run || exit 1; \
	  test -f $(LANE_VIEWS)/rdo_lane_$$corner.lib || exit 1; \
	done
	test -f $(LANE_VIEWS)/rdo_lane.lef
	touch $@
endif

# Clock tree, global and detailed routing, then fill, the final report and
# the GDS.
LANE_cts_HASH = $(LANE_CTS_HASH)
LANE_finish_HASH = $(LANE_FINISH_HASH)
LANE_CTS_HASH = $(LANE_PLACE_HASH)$(call file_hash,flow/lib/clock.tcl flow/lib/clock_pre.tcl flow/lib/clock_post.tcl flow/lib/scan.tcl flow/lib/scan_leaf.tcl flow/rdo_lane/clock_post.tcl flow/rdo_lane/flow_tree.sdc)$(call config_part,flow/rdo_lane/config.mk,clock tree)
LANE_ROUTE_HASH = $(LANE_CTS_HASH)$(call file_hash,flow/lib/route_repair.tcl flow/rdo_lane/global_route.tcl flow/rdo_lane/route_rc.tcl)$(call config_part,flow/rdo_lane/config.mk,routing)
LANE_ROUTE_FIX_HASH = $(LANE_ROUTE_HASH)$(call file_hash,flow/lib/route_fix.tcl flow/lib/clock_split.tcl flow/lib/fanout.tcl)
LANE_ECO_HASH = $(LANE_ROUTE_FIX_HASH)$(call file_hash,flow/lib/eco.tcl flow/lib/eco_swaps.tcl flow/lib/eco_route.tcl flow/rdo_lane/eco.sdc)$(call config_part,flow/rdo_lane/config.mk,eco)
LANE_FINISH_HASH = $(LANE_ECO_HASH)$(call config_part,flow/rdo_lane/config.mk,finishing)

$(LANE)/cts.hash: FORCE
	$(call stamp,$@,$(LANE_CTS_HASH))
$(LANE)/route.hash: FORCE
	$(call stamp,$@,$(LANE_ROUTE_HASH))
$(LANE)/eco.hash: FORCE
	$(call stamp,$@,$(LANE_ECO_HASH))
$(LANE)/finish.hash: FORCE
	$(call stamp,$@,$(LANE_FINISH_HASH))

$(LANE)/cts.done: $(LANE)/cts.hash $(LANE)/place.done
	$(ORFS_LANE) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" do-cts
	touch $@

$(LANE)/global_route.done: $(LANE)/route.hash $(LANE)/cts.done
	$(ORFS_LANE) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" do-5_1_grt
	cp $(LANE)/results/5_1_grt.odb $(LANE)/results/5_1_0_grt.odb
	touch $@

# Clock leaves split and long wires buffered on the global routes. The step
# reads 5_1_0_grt.odb and writes 5_1_grt.odb, so it can run again.
$(LANE)/route_fix.hash: FORCE
	$(call stamp,$@,$(LANE_ROUTE_FIX_HASH))

$(LANE)/route_fix.done: $(LANE)/route_fix.hash $(LANE)/global_route.done
	$(ORFS_LANE) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" RUN_SCRIPT=flow/lib/route_fix.tcl RUN_LOG_NAME_STEM=5_1_1_route_fix run
	touch $@

$(LANE)/route.done: $(LANE)/route_fix.done
	$(ORFS_LANE) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# Layer RC of the lane's estimates from global routing on
# (flow/rdo_lane/route_rc.tcl, committed): the global routes of a routed lane
# against the ECO's extraction of its detailed route. Not part of the build;
# this target writes the file again from the lane's last run.
.PHONY: lane-route-rc
lane-route-rc:
	test -f $(LANE)/results/5_1_grt.odb && test -f $(LANE)/results/5_4_eco_0.spef
	$(ORFS_LANE) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" NET_RC_DB=5_1_grt.odb \
	  NET_RC_SPEF=$(LANE)/results/5_4_eco_0.spef NET_RC_OUT=$(LANE)/reports/net_rc.csv \
	  RUN_SCRIPT=flow/lib/net_rc.tcl RUN_LOG_NAME_STEM=net_rc run
	$(PYTHON) scripts/fit_layer_rc.py $(LANE)/reports/net_rc.csv --layers M2 M3 M4 M5 \
	  --vias V1 V2 V3 V4 --out flow/rdo_lane/route_rc.tcl \
	  --note "lane run $(RC_RUN): global routes of 5_1_grt.odb against the extraction of its detailed route"

# The ECO reads 5_3_fillcell.odb and writes 5_route.odb, so it can run again.
$(LANE)/eco.done: $(LANE)/eco.hash $(LANE)/route.done
	rm -f $(LANE)/results/5_4_eco.ok $(LANE)/results/5_4_eco.apart
	$(ORFS_LANE) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" RUN_SCRIPT=flow/lib/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run
	if test -f $(LANE)/results/5_4_eco.apart; then \
	  $(ORFS_LANE) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" RUN_SCRIPT=flow/lib/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco_route run && \
	  $(ORFS_LANE) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" ECO_PHASE=report RUN_SCRIPT=flow/lib/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_report run; \
	fi
	test -f $(LANE)/results/5_4_eco.ok
	touch $@

$(LANE)/finish.done: $(LANE)/finish.hash $(LANE)/eco.done
	$(ORFS_LANE) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" do-finish
	$(ORFS_LANE) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" do-gds
	$(OPENROAD) -no_init -exit -python scripts/vt_share.py --name rdo_lane --max-slvt 35 \
	  $(LANE)/results/6_final.odb | tee $(LANE)/reports/cells_final.txt
	touch $@

synth-lane: $(LANE)/synth.done
floorplan-lane: $(LANE)/floorplan.done
global-place-lane: $(LANE)/global_place.done
place-lane: $(LANE)/place.done
views-lane: $(LANE_VIEWS)/done
cts-lane: $(LANE)/cts.done
global-route-lane: $(LANE)/global_route.done
route-lane: $(LANE)/route.done
eco-lane: $(LANE)/eco.done
finish-lane: $(LANE)/finish.done

check-lane: $(LANE)/global_place.done
	$(OPENROAD) -no_init -exit -python scripts/check_floorplan.py --level lane \
	  --config flow/rdo_lane/config.mk $(LANE)/results/3_3_place_gp.odb
	$(ORFS_LANE) CHECK_ODB=$(LANE)/results/3_3_place_gp.odb \
	  RUN_SCRIPT=scripts/check_constraints.tcl RUN_LOG_NAME_STEM=check_constraints run

# top
TOP_SYNTH_HASH = $(call file_hash,$(TOP_RTL) flow/lib/synth.tcl flow/rdo_top/flow.sdc constraints/rdo_top.func.sdc)$(call config_part,flow/rdo_top/config.mk,synthesis)$(call text_hash,$(SYNTH_DONT_USE))
TOP_FLOORPLAN_HASH = $(TOP_SYNTH_HASH)$(call file_hash,$(wildcard $(LANE_VIEWS)/*.lef $(LANE_VIEWS)/*.lib) flow/rdo_top/die.tcl flow/rdo_top/floorplan.tcl flow/rdo_top/pdn.tcl flow/rdo_top/pdn_clip.tcl flow/rdo_top/fastroute.tcl $(FLOORPLAN_LIB))$(call config_part,flow/rdo_top/config.mk,floorplan)$(call text_hash,$(LAYOUT_DONT_USE))
TOP_PLACE_HASH = $(TOP_FLOORPLAN_HASH)$(call file_hash,flow/rdo_top/chains.tcl flow/lib/supplies.tcl)$(call config_part,flow/rdo_top/config.mk,placement)

$(TOP)/synth.hash: FORCE
	$(call stamp,$@,$(TOP_SYNTH_HASH))
$(TOP)/floorplan.hash: FORCE $(LANE_VIEWS)/done
	$(call stamp,$@,$(TOP_FLOORPLAN_HASH))
$(TOP)/place.hash: FORCE $(LANE_VIEWS)/done
	$(call stamp,$@,$(TOP_PLACE_HASH))

# The top's netlist has rdo_lane as a black box, so its synthesis does not
# wait for the lane. The database is made with the lane views.
$(TOP)/synth.done: $(TOP)/synth.hash
	$(ORFS_TOP) DONT_USE_CELLS="$(SYNTH_DONT_USE)" clean_synth
	$(ORFS_TOP) DONT_USE_CELLS="$(SYNTH_DONT_USE)" $(TOP)/results/1_2_yosys.v
	$(PYTHON) scripts/vt_share.py --name rdo_top $(TOP)/results/1_2_yosys.v | tee $(TOP)/reports/cells_synth.txt
	touch $@

$(TOP)/floorplan.done: $(TOP)/floorplan.hash $(TOP)/synth.done
	$(ORFS_TOP) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" do-1_synth do-floorplan
	touch $@

$(TOP)/global_place.done: $(TOP)/place.hash $(TOP)/floorplan.done
	$(ORFS_TOP) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

$(TOP)/place.done: $(TOP)/global_place.done
	$(ORFS_TOP) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(OPENROAD) -no_init -exit -python scripts/vt_share.py --name rdo_top --max-slvt 35 \
	  $(TOP)/results/3_place.odb | tee $(TOP)/reports/cells_place.txt
	touch $@

TOP_CTS_HASH = $(TOP_PLACE_HASH)$(call file_hash,flow/lib/clock.tcl flow/lib/clock_pre.tcl flow/lib/clock_balance.tcl flow/rdo_top/clock_pre.tcl flow/rdo_top/clock.tcl flow/rdo_top/clock_inputs.tcl flow/rdo_top/flow_tree.sdc)$(call config_part,flow/rdo_top/config.mk,clock tree)
TOP_ROUTE_HASH = $(TOP_CTS_HASH)$(call file_hash,flow/rdo_top/global_route.tcl flow/rdo_top/route_repair.tcl)$(call config_part,flow/rdo_top/config.mk,routing)
TOP_ECO_HASH = $(TOP_ROUTE_HASH)$(call file_hash,flow/lib/eco.tcl flow/lib/eco_swaps.tcl flow/lib/eco_route.tcl flow/lib/clock_split.tcl)$(call config_part,flow/rdo_top/config.mk,eco)
TOP_FINISH_HASH = $(TOP_ECO_HASH)$(call file_hash,flow/rdo_top/final.tcl)$(call config_part,flow/rdo_top/config.mk,finishing)

$(TOP)/cts.hash: FORCE $(LANE_VIEWS)/done
	$(call stamp,$@,$(TOP_CTS_HASH))
$(TOP)/route.hash: FORCE $(LANE_VIEWS)/done
	$(call stamp,$@,$(TOP_ROUTE_HASH))
$(TOP)/eco.hash: FORCE $(LANE_VIEWS)/done
	$(call stamp,$@,$(TOP_ECO_HASH))
$(TOP)/finish.hash: FORCE $(LANE_VIEWS)/done
	$(call stamp,$@,$(TOP_FINISH_HASH))

$(TOP)/cts.done: $(TOP)/cts.hash $(TOP)/place.done
	$(ORFS_TOP) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" do-cts
	touch $@

$(TOP)/global_route.done: $(TOP)/route.hash $(TOP)/cts.done
	$(ORFS_TOP) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" do-5_1_grt
	touch $@

$(TOP)/route.done: $(TOP)/global_route.done
	$(ORFS_TOP) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

$(TOP)/eco.done: $(TOP)/eco.hash $(TOP)/route.done
	rm -f $(TOP)/results/5_4_eco.ok $(TOP)/results/5_4_eco.apart
	$(ORFS_TOP) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" RUN_SCRIPT=flow/lib/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run
	if test -f $(TOP)/results/5_4_eco.apart; then \
	  $(ORFS_TOP) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" RUN_SCRIPT=flow/lib/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco_route run && \
	  $(ORFS_TOP) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" ECO_PHASE=report RUN_SCRIPT=flow/lib/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_report run; \
	fi
	test -f $(TOP)/results/5_4_eco.ok
	touch $@

$(TOP)/finish.done: $(TOP)/finish.hash $(TOP)/eco.done $(LANE_GDS)
	$(ORFS_TOP) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" do-finish
	$(ORFS_TOP) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" do-gds
	$(OPENROAD) -no_init -exit -python scripts/vt_share.py --name rdo_top --max-slvt 35 \
	  $(TOP)/results/6_final.odb | tee $(TOP)/reports/cells_final.txt
	touch $@

synth-top: $(TOP)/synth.done
floorplan-top: $(TOP)/floorplan.done
global-place-top: $(TOP)/global_place.done
place-top: $(TOP)/place.done
cts-top: $(TOP)/cts.done
global-route-top: $(TOP)/global_route.done
route-top: $(TOP)/route.done
eco-top: $(TOP)/eco.done
finish-top: $(TOP)/finish.done

# The top is checked once legalized: global placement leaves a few repair
# buffers where it inserted them, which can be in the notch.
check-top: $(TOP)/place.done
	$(OPENROAD) -no_init -exit -python scripts/check_floorplan.py --level top \
	  --config flow/rdo_top/config.mk $(TOP)/results/3_place.odb
	$(ORFS_TOP) CHECK_ODB=$(TOP)/results/3_place.odb \
	  RUN_SCRIPT=scripts/check_constraints.tcl RUN_LOG_NAME_STEM=check_constraints run

# The flow's part of CI: the lane through global placement with its checks,
# and the early sign-off of the lane on that database and of the top on its
# netlist.
ci-flow: check-lane $(TOP)/synth.done check-xprop check-cost-path
	signoff run signoff/rdo_lane.toml --early $(LANE)/results/3_3_place_gp.odb
	signoff run signoff/rdo_top.toml --early $(TOP)/results/1_2_yosys.v

# CI: the model's own tests, the testbench at MULTIPLIERS = 6, the function
# checks of both levels (lock, design, testbench, coverage and mutants), then
# the flow's part.
SIGNOFF_CI := build/signoff-ci

test-model:
	python3 -m pytest -q model/tests

# The testbench at MULTIPLIERS = 6, where RDOQ sets the 8x8 rate of 64
# cycles: the sustained runs, and function runs of every size. A run listed
# in tb/pending, when there is one, is printed as open.
.PHONY: bench-multipliers
bench-multipliers:
	$(PYTHON) scripts/bench_at.py --multipliers 6 --jobs 4 --work build/bench-m6 $(if $(wildcard tb/pending),--pending tb/pending) \
	  "+test=sustained +seed=13" "+test=workload +seed=5" "+test=kept4x4 +seed=6" "+test=sizes +seed=1" \
	  "+test=groups +seed=3"

# Proofs that two surviving lane mutants change no level or rate: valid of
# rdo_quant_decide stuck at 1, and the gt1 prefetch without stage_valid[1].
.PHONY: formal-mutants
FORMAL_WORK ?= build/formal
formal-mutants:
	$(PYTHON) tests/formal/decide_mutant.py --work $(FORMAL_WORK) decide-valid prefetch-valid

# CI runs these side by side: two sign-off runs of 3 cores, the flow's 8 and
# the bench at MULTIPLIERS = 6, whose build is one compile for most of its
# time.
signoff-function: signoff-lane-function signoff-top-function

signoff-lane-function:
	signoff run signoff/rdo_lane.toml -j 3 --only lock,design,bench,coverage,mutants --out $(SIGNOFF_CI)/rdo_lane

signoff-top-function:
	signoff run signoff/rdo_top.toml -j 3 --only lock,design,bench,coverage,mutants --out $(SIGNOFF_CI)/rdo_top

ci: test-model formal-mutants
	mkdir -p $(SIGNOFF_CI)
	$(MAKE) bench-multipliers > $(SIGNOFF_CI)/bench-multipliers.log 2>&1 & bench=$$!; \
	$(MAKE) signoff-lane-function > $(SIGNOFF_CI)/lane-function.log 2>&1 & lane=$$!; \
	$(MAKE) signoff-top-function > $(SIGNOFF_CI)/top-function.log 2>&1 & top=$$!; \
	$(MAKE) ci-flow > $(SIGNOFF_CI)/flow.log 2>&1 & flow=$$!; \
	status=0; \
	for job in bench:$$bench lane:$$lane top:$$top flow:$$flow; do \
	  wait $${job#*:} || { echo "$${job%%:*} failed"; status=1; }; \
	done; \
	tail -n 25 $(SIGNOFF_CI)/bench-multipliers.log $(SIGNOFF_CI)/lane-function.log $(SIGNOFF_CI)/top-function.log $(SIGNOFF_CI)/flow.log; \
	exit $$status

clean:
	rm -rf $(LANE) $(TOP)

FORCE:

# The project's own checks of what sign-off does not measure: scan shift
# through every chain of each finished level, no control output of rdo_top
# unknown after reset, and a lane's cost in the decision register within 5
# cycles. The grant wait of two cycles is the specification's and is added
# to the measured register stages.
.PHONY: check-scan-lane check-scan-top check-xprop check-cost-path check-own

check-scan-lane: $(LANE)/finish.done
	$(PYTHON) scripts/scan_shift.py --level lane --work $(LANE)/checks/scan $(LANE)/results/6_final.odb

check-scan-top: $(TOP)/finish.done $(LANE)/finish.done
	$(PYTHON) scripts/scan_shift.py --level top --lane-netlist $(LANE)/results/6_final.odb \
	  --work $(TOP)/checks/scan $(TOP)/results/6_final.odb

check-xprop:
	$(PYTHON) scripts/xcheck.py --work build/checks/xprop

check-cost-path: $(TOP)/synth.done $(LANE)/synth.done
	$(PYTHON) scripts/cost_path.py --grant-wait 2 --lane-netlist $(LANE)/results/1_2_yosys.v \
	  --work $(TOP)/checks/cost $(TOP)/results/1_2_yosys.v

check-own: check-scan-lane check-scan-top check-xprop check-cost-path

# Clock tree figures at each corner (insertion, port-register skew, slew)
# and flat timing across the four lanes and the top in both modes, one
# session a mode and corner.
STA ?= sta
FLAT := build/flat/$(RUN)
.PHONY: clock-tree-lane clock-tree-top flat-timing

clock-tree-lane: $(LANE)/finish.done
	status=0; for corner in slow fast typical; do \
	  CLOCK_ODB=$(LANE)/results/6_final.odb CLOCK_SPEF=$(LANE)/results/6_final.spef CLOCK_CORNER=$$corner \
	    $(OPENROAD) -no_init -exit scripts/clock_tree.tcl > $(LANE)/reports/clock_tree_$$corner.txt 2>&1 || status=1; \
	  tail -n 22 $(LANE)/reports/clock_tree_$$corner.txt; \
	done; exit $$status

clock-tree-top: $(TOP)/finish.done
	status=0; for corner in slow fast typical; do \
	  CLOCK_ODB=$(TOP)/results/6_final.odb CLOCK_SPEF=$(TOP)/results/6_final.spef CLOCK_CORNER=$$corner \
	  LANE_VIEWS=$(LANE_VIEWS) \
	    $(OPENROAD) -no_init -exit scripts/clock_tree.tcl > $(TOP)/reports/clock_tree_$$corner.txt 2>&1 || status=1; \
	  tail -n 22 $(TOP)/reports/clock_tree_$$corner.txt; \
	done; exit $$status

flat-timing: $(LANE)/finish.done $(TOP)/finish.done
	mkdir -p $(FLAT)
	status=0; for mode in func shift; do for corner in slow fast; do \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner PYTHON=$(PYTHON) \
	  LANE_NETLIST=$(LANE)/results/6_final.v LANE_SPEF=$(LANE)/results/6_final.spef \
	  TOP_NETLIST=$(TOP)/results/6_final.v TOP_SPEF=$(TOP)/results/6_final.spef \
	  BOUNDARY_SPEF=$(FLAT)/boundary.spef \
	    $(STA) -no_init -no_splash -threads 2 -exit scripts/flat_timing.tcl > $(FLAT)/$${mode}_$${corner}.txt 2>&1 || status=1; \
	  grep -E '^(func|shift) |^FAIL|^FLAT TIMING' $(FLAT)/$${mode}_$${corner}.txt; \
	done; done; exit $$status

# The whole build and sign-off: both levels to GDS with the lane's final
# views, the sign-off runs, lane first, and the project's own checks of the
# layout. Every step runs, and the target fails if any of them failed.
.PHONY: signoff
signoff: finish-lane views-lane finish-top
	status=0; \
	signoff run signoff/rdo_lane.toml || status=1; \
	signoff run signoff/rdo_top.toml || status=1; \
	$(MAKE) -k check-own clock-tree-lane clock-tree-top flat-timing || status=1; \
	exit $$status

# Bump feed points of the top's grid, committed in signoff/rdo_top.bumps.toml
bumps-top: $(TOP)/floorplan.done
	$(OPENROAD) -no_init -exit -python scripts/bump_sources.py $(TOP)/results/2_floorplan.odb \
	  --out signoff/rdo_top.bumps.toml
