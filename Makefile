# ==============================================================================
# Makefile : tile and cluster flow from RTL through placement
# ==============================================================================
SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c
.DELETE_ON_ERROR:

THREADS      := 8
OPENROAD     := openroad -exit -no_init -no_splash -threads $(THREADS)
PYTHON_EXE   ?= python3

# A stage writes its own log, and its wall time to build/stage_times.txt;
# on failure the log's tail is shown.
run_stage     = scripts/timed_stage.sh $(1) $(OPENROAD) -log $(1) $(2) > $(1).out 2>&1 || { tail -n 20 $(1).out; exit 1; }

TILE         := build/emu_tile
CLUSTER      := build/emu_cluster
STAMPS       := build/stamps

TILE_SOURCES    ?= $(sort $(wildcard models/*.sv models/*.v)) $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/tile/*.sv))
CLUSTER_SOURCES ?= $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/cluster/*.sv))

# The platform overwrites DONT_USE_CELLS, so it is given here. DFFHQx4 has no
# scan twin, so it is barred and every flop maps to DFFHQN, swapped to SDFH.
# Synthesis maps to LVT alone: given SLVT, ABC put a third of the tile's cells
# in it for the same area. Placement repair may still use SLVT.
DONT_USE     := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
SYNTH_DONT_USE := $(DONT_USE) *_ASAP7_75t_SL

# ORFS runs serially (-j 1): its synthesis rule makes 1_2_yosys.v and
# 1_2_yosys.sdc as two targets of one recipe, so under a parallel make
# (make -j 3 test) two Yosys runs can write the same files at once.
ORFS          = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(THREADS) \
                DONT_USE_CELLS='$(SYNTH_DONT_USE)'

.PHONY: all ci-flow tile tile-synth tile-floorplan tile-pdn tile-scan tile-global-place \
        tile-place tile-views tile-picture tile-check tile-check-bad cluster cluster-synth \
        cluster-floorplan cluster-pdn cluster-scan cluster-global-place cluster-place \
        cluster-picture flow-checks-bad clean FORCE

all: tile cluster

# ==============================================================================
# Content stamps
# ==============================================================================

# A stamp is rewritten only when its file's content changes, so a stage runs
# again for an edit and not for a touch.
define write_stamp
	@mkdir -p $(@D)
	@new=$$(mktemp $@.XXXXXX); md5sum $* > $$new; if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

stamp = $(addprefix $(STAMPS)/,$(addsuffix .md5,$(1)))

$(STAMPS)/%.md5: FORCE
	$(write_stamp)

# The tile's views are built files, so their stamps wait for them.
TILE_VIEWS   := $(TILE)/emu_tile.lef $(TILE)/emu_tile_SS.lib

$(call stamp,$(TILE_VIEWS)): $(STAMPS)/%.md5: % FORCE
	$(write_stamp)

TILE_SDC     := constraints/port_drive.sdc constraints/emu_tile_flow.sdc constraints/flow_scan_enable.sdc
CLUSTER_SDC  := constraints/port_drive.sdc constraints/emu_cluster_flow.sdc constraints/cluster_flow_scan_enable.sdc
LIBRARIES    := flow/scripts/libraries.tcl

# ==============================================================================
# Tile
# ==============================================================================
tile: tile-place tile-views tile-check tile-picture

ci-flow: tile-global-place flow-checks-bad

tile-synth: $(TILE)/1_synth.odb

$(TILE)/1_synth.odb: $(call stamp,$(TILE_SOURCES) flow/emu_tile/config.mk)
	@mkdir -p $(TILE)/logs
	rm -rf $(TILE)/orfs
	$(ORFS) DESIGN_CONFIG=flow/emu_tile/config.mk WORK_HOME=$(TILE)/orfs \
	    VERILOG_FILES='$(TILE_SOURCES)' synth > $(TILE)/logs/1_synth.log 2>&1 \
	    || { tail -n 40 $(TILE)/logs/1_synth.log; tail -n 40 $(TILE)/orfs/logs/asap7/*/base/1_*.log; exit 1; }
	cp $(TILE)/orfs/results/asap7/emu_tile/base/1_2_yosys.v $(TILE)/synth.v
	cp $(TILE)/orfs/reports/asap7/emu_tile/base/synth_stat.txt $(TILE)/synth_stat.txt
	cp $(TILE)/orfs/results/asap7/emu_tile/base/1_synth.odb $@

tile-floorplan: $(TILE)/2_floorplan.odb

$(TILE)/2_floorplan.odb: $(TILE)/1_synth.odb $(call stamp,flow/scripts/tile_floorplan.tcl $(LIBRARIES))
	$(call run_stage,$(TILE)/logs/2_floorplan.log,flow/scripts/tile_floorplan.tcl)

tile-pdn: $(TILE)/3_pdn.odb

$(TILE)/3_pdn.odb: $(TILE)/2_floorplan.odb $(call stamp,flow/scripts/tile_pdn.tcl)
	$(call run_stage,$(TILE)/logs/3_pdn.log,flow/scripts/tile_pdn.tcl)

tile-scan: $(TILE)/4_scan.odb

$(TILE)/4_scan.odb: $(TILE)/3_pdn.odb $(call stamp,flow/scripts/tile_scan.tcl flow/scripts/scan_swap.tcl)
	$(call run_stage,$(TILE)/logs/4_scan.log,flow/scripts/tile_scan.tcl)

tile-global-place: $(TILE)/5_1_global_place.odb

$(TILE)/5_1_global_place.odb: $(TILE)/4_scan.odb \
                              $(call stamp,flow/scripts/tile_global_place.tcl flow/scripts/flow_checks.tcl $(LIBRARIES) $(TILE_SDC))
	$(call run_stage,$(TILE)/logs/5_1_global_place.log,flow/scripts/tile_global_place.tcl)

tile-place: $(TILE)/5_place.odb

$(TILE)/5_place.odb: $(TILE)/5_1_global_place.odb $(call stamp,flow/scripts/tile_place.tcl flow/scripts/stitch_scan.tcl flow/scripts/placed_reports.tcl)
	$(call run_stage,$(TILE)/logs/5_place.log,flow/scripts/tile_place.tcl)

tile-views: $(TILE_VIEWS)

$(TILE_VIEWS) &: $(TILE)/5_place.odb \
        $(call stamp,flow/scripts/write_tile_views.tcl flow/scripts/tile_abstract.tcl flow/scripts/flow_checks.tcl $(LIBRARIES) constraints/emu_tile_flow.sdc)
	$(call run_stage,$(TILE)/logs/6_views.log,flow/scripts/write_tile_views.tcl)

tile-picture: $(TILE)/emu_tile_placed.png

$(TILE)/emu_tile_placed.png: $(TILE)/5_place.odb flow/scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DB=$< PICTURE_FILE=$@ PICTURE_POWER=false PICTURE_DENSITY=false PICTURE_RESOLUTION=0.25 \
	    openroad -no_init -no_splash -threads $(THREADS) -gui -exit flow/scripts/layout_picture.tcl \
	    > $(TILE)/logs/picture.log 2>&1
	test -s $@

# ==============================================================================
# Cluster
# ==============================================================================
cluster: cluster-place cluster-picture

cluster-synth: $(CLUSTER)/1_synth.odb

$(CLUSTER)/1_synth.odb: $(call stamp,$(TILE_VIEWS) $(CLUSTER_SOURCES) flow/emu_cluster/config.mk)
	@mkdir -p $(CLUSTER)/logs
	rm -rf $(CLUSTER)/orfs
	$(ORFS) DESIGN_CONFIG=flow/emu_cluster/config.mk WORK_HOME=$(CLUSTER)/orfs \
	    VERILOG_FILES='$(CLUSTER_SOURCES)' synth > $(CLUSTER)/logs/1_synth.log 2>&1 \
	    || { tail -n 40 $(CLUSTER)/logs/1_synth.log; tail -n 40 $(CLUSTER)/orfs/logs/asap7/*/base/1_*.log; exit 1; }
	cp $(CLUSTER)/orfs/results/asap7/emu_cluster/base/1_2_yosys.v $(CLUSTER)/synth.v
	cp $(CLUSTER)/orfs/reports/asap7/emu_cluster/base/synth_stat.txt $(CLUSTER)/synth_stat.txt
	cp $(CLUSTER)/orfs/results/asap7/emu_cluster/base/1_synth.odb $@

cluster-floorplan: $(CLUSTER)/2_floorplan.odb

$(CLUSTER)/2_floorplan.odb: $(CLUSTER)/1_synth.odb $(call stamp,flow/scripts/cluster_floorplan.tcl $(LIBRARIES))
	$(call run_stage,$(CLUSTER)/logs/2_floorplan.log,flow/scripts/cluster_floorplan.tcl)

cluster-pdn: $(CLUSTER)/3_pdn.odb

$(CLUSTER)/3_pdn.odb: $(CLUSTER)/2_floorplan.odb $(call stamp,flow/scripts/cluster_pdn.tcl)
	$(call run_stage,$(CLUSTER)/logs/3_pdn.log,flow/scripts/cluster_pdn.tcl)

cluster-scan: $(CLUSTER)/4_scan.odb

$(CLUSTER)/4_scan.odb: $(CLUSTER)/3_pdn.odb $(call stamp,flow/scripts/cluster_scan.tcl flow/scripts/scan_swap.tcl)
	$(call run_stage,$(CLUSTER)/logs/4_scan.log,flow/scripts/cluster_scan.tcl)

cluster-global-place: $(CLUSTER)/5_1_global_place.odb

$(CLUSTER)/5_1_global_place.odb: $(CLUSTER)/4_scan.odb \
                                 $(call stamp,flow/scripts/cluster_global_place.tcl flow/scripts/flow_checks.tcl $(LIBRARIES) $(CLUSTER_SDC))
	$(call run_stage,$(CLUSTER)/logs/5_1_global_place.log,flow/scripts/cluster_global_place.tcl)

cluster-place: $(CLUSTER)/5_place.odb

$(CLUSTER)/5_place.odb: $(CLUSTER)/5_1_global_place.odb $(call stamp,flow/scripts/cluster_place.tcl flow/scripts/placed_reports.tcl \
        flow/scripts/stitch_scan.tcl flow/scripts/stitch_column_scan.tcl flow/scripts/bus_repeaters.tcl flow/scripts/dangling_ties.tcl)
	$(call run_stage,$(CLUSTER)/logs/5_place.log,flow/scripts/cluster_place.tcl)

cluster-picture: $(CLUSTER)/emu_cluster_placed.png

$(CLUSTER)/emu_cluster_placed.png: $(CLUSTER)/5_place.odb flow/scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DB=$< PICTURE_FILE=$@ PICTURE_POWER=false PICTURE_DENSITY=true PICTURE_RESOLUTION=1.0 \
	    openroad -no_init -no_splash -threads $(THREADS) -gui -exit flow/scripts/layout_picture.tcl \
	    > $(CLUSTER)/logs/picture.log 2>&1
	test -s $@

# ==============================================================================
# Tile floorplan and scan check
# ==============================================================================
tile-check: $(TILE)/5_place.odb
	$(call run_stage,$(TILE)/logs/check_tile.log,scripts/checks/check_tile.tcl)

# The check must reject a copy of the placed tile with a memory turned to MX,
# a port on the east edge and a chain cut from its scan output, and name all
# three faults.
BAD_TILE_FAULTS := is MX, not R0 or MY|is not on M4 at the west edge|chain 1 does not start

tile-check-bad: $(TILE)/5_place.odb
	$(call run_stage,$(TILE)/logs/check_tile_bad.log,scripts/checks/make_bad_tile.tcl)
	! CHECK_DB=$(TILE)/check_bad.odb $(OPENROAD) -log $(TILE)/logs/check_tile_bad_run.log \
	    scripts/checks/check_tile.tcl > /dev/null
	test $$(grep -cE '^FAIL .*($(BAD_TILE_FAULTS))' $(TILE)/logs/check_tile_bad_run.log) -eq 3

# The flow's own checks must stop an unmatched name, an unconstrained
# endpoint, an unconnected supply and an illegal macro.
flow-checks-bad: $(TILE)/4_scan.odb
	$(call run_stage,$(TILE)/logs/flow_checks_bad.log,scripts/checks/flow_checks_bad.tcl)
	grep '^caught' $(TILE)/logs/flow_checks_bad.log

clean:
	rm -rf $(TILE) $(CLUSTER) $(STAMPS)

# ==============================================================================
# Tests on every landing
# ==============================================================================
SIGNOFF_OUT  := build/signoff

.PHONY: test model-test function-signoff verify-scripts early-signoff band-straighten-test

test: model-test function-signoff verify-scripts band-straighten-test ci-flow tile-check tile-check-bad early-signoff

model-test:
	cd model && python3 -m pytest -q -p no:cacheprovider test_model.py

function-signoff:
	signoff run signoff/emu_cluster.toml --only lock,design,bench,coverage,mutants \
	    --out $(SIGNOFF_OUT)/function_cluster -j $(THREADS)
	signoff run signoff/emu_tile.toml --only lock,design,bench \
	    --out $(SIGNOFF_OUT)/function_tile -j $(THREADS)

verify-scripts:
	scripts/verify/latency.sh
	scripts/verify/latency.sh -b
	scripts/verify/reset_x.sh
	scripts/verify/reset_x.sh -b

# band_straighten.tcl on drawn crossings, one of them blocked by another
# net, which must be left as it was.
band-straighten-test:
	$(OPENROAD) flow/scripts/band_straighten_test.tcl

early-signoff: $(TILE)/5_place.odb $(CLUSTER)/1_synth.odb
	signoff run signoff/emu_tile.toml --early $(TILE)/5_place.odb --out $(SIGNOFF_OUT)/early_tile -j $(THREADS)
	signoff run signoff/emu_cluster.toml --early $(CLUSTER)/synth.v --out $(SIGNOFF_OUT)/early_cluster -j $(THREADS)

# ==============================================================================
# Clock tree onwards
# ==============================================================================
include flow/backend.mk
include flow/cluster_backend.mk
include flow/handoff.mk

# ==============================================================================
# Sign-off of both levels
# ==============================================================================
# Builds both levels to GDS and their views, runs sign-off on each level,
# whole and recorded in runs/signoff.csv, and the project's own layout
# checks. The cluster is placed on CLUSTER_THREADS cores while the tile's
# flow runs on THREADS; its tree and route wait for the routed tile's
# views (CLUSTER_EARLY = 0) and run on CLUSTER_ROUTE_THREADS cores, while
# the tile's sign-off runs on TILE_SIGNOFF_THREADS (the cluster's detailed
# route is the chain's longest step). The cluster's
# sign-off and the layout checks then run side by side. Run r34 built the
# cluster's tree on the global-routed tile's views, whose insertion is
# 42 ps over the routed tile's at SS, and flat timing then missed hold by
# 32.1 ps at SS from the tiles' port registers into the column. Stage
# times go to build/stage_times.txt, and each step's make output to
# build/signoff_chain_*.log. The target fails if any step did.
.PHONY: signoff layout-checks

CLUSTER_THREADS       := 7
CLUSTER_ROUTE_THREADS := 12
TILE_SIGNOFF_THREADS  := 3
SIGNOFF_ARGS          :=

signoff:
	@mkdir -p build
	$(MAKE) tile-views
	$(MAKE) tile-backend > build/signoff_chain_tile.log 2>&1 & \
	tile=$$!; cluster_rc=0; tile_rc=0; \
	$(MAKE) cluster-place THREADS=$(CLUSTER_THREADS) > build/signoff_chain_cluster.log 2>&1 || cluster_rc=$$?; \
	wait $$tile || tile_rc=$$?; \
	tail -n 5 build/signoff_chain_tile.log build/signoff_chain_cluster.log; \
	test $$tile_rc -eq 0 && test $$cluster_rc -eq 0
	$(MAKE) tile-signoff SIGNOFF_ARGS=--record THREADS=$(TILE_SIGNOFF_THREADS) > build/signoff_chain_tile_signoff.log 2>&1 & \
	tile=$$!; cluster_rc=0; \
	$(MAKE) cluster-backend THREADS=$(CLUSTER_ROUTE_THREADS) >> build/signoff_chain_cluster.log 2>&1 || cluster_rc=$$?; \
	wait $$tile || true; \
	tail -n 3 build/signoff_chain_tile_signoff.log build/signoff_chain_cluster.log; \
	test $$cluster_rc -eq 0
	$(MAKE) cluster-signoff SIGNOFF_ARGS=--record > build/signoff_chain_cluster_signoff.log 2>&1 & \
	signoff=$$!; \
	$(MAKE) layout-checks > build/signoff_chain_layout_checks.log 2>&1 || true; \
	wait $$signoff || true
	grep -h "^SIGNOFF" build/signoff/emu_tile/*.log build/signoff/emu_cluster/*.log 2>/dev/null || true
	test "$$(python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["verdict"])' build/signoff/emu_tile/report.json)" = PASS
	test "$$(python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["verdict"])' build/signoff/emu_cluster/report.json)" = PASS
	test -s build/layout_checks.txt && ! grep -q '^FAIL' build/layout_checks.txt

# The checks read the final databases as they stand and never start a flow
# stage; a missing file fails its check.
layout-checks:
	scripts/layout_checks.sh
